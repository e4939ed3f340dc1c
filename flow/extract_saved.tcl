# Extraction of a saved layout
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/extract.tcl
read_db $::env(EXTRACT_ODB)
extract_corners $::env(EXTRACT_PREFIX)
