# ECO revision srme_eco on the routed base

ECO_BASE ?= build/srme
ECO_BUILD ?= build/srme_eco
ECO_RTL_DIR ?= $(ECO_SRC)/rtl
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LOGS := $(ECO_BUILD)/logs
ECO_REPORTS := $(ECO_BUILD)/reports

# Rewrite a stamp only when its inputs change, as the base flow does
define eco_stamp
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS) $(ECO_REPORTS)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs of $(notdir $@) changed"; fi
endef

.PHONY: eco eco_synth eco_layout

eco: eco_layout

# Synthesize the patched sources with the base revision's script
# The copy is made again first, unless another source folder is given.
eco_synth: $(if $(filter $(ECO_SRC)/rtl,$(ECO_RTL_DIR)),eco-copy)
	@$(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL_FILES="$$(ls $(ECO_RTL_DIR)/*.sv | sort | tr '\n' ' ')" synth

# The synthesis above runs this file again with BUILD at the ECO folder, where the base flow's own rules for
# final.odb and final.gds take these names
ifneq ($(BUILD),$(ECO_BUILD))

# Cone copy from the base netlist to the ECO netlist, as odb edits
$(ECO_STAMPS)/cones: $(ECO_BASE)/1_synth.v $(ECO_BASE)/final.odb eco_synth FORCE
	$(call eco_stamp,$(ECO_BASE)/1_synth.v $(ECO_BASE)/final.v $(ECO_BUILD)/1_synth.v $(FLOW_DIR)/eco_cones.py $(LIB_SLOW) $(SRAM_LIB_SLOW),)

$(ECO_BUILD)/eco_edits.tcl: $(ECO_STAMPS)/cones
	@mkdir -p $(ECO_REPORTS)
	python3 $(FLOW_DIR)/eco_cones.py --base $(ECO_BASE)/1_synth.v --eco $(ECO_BUILD)/1_synth.v --layout $(ECO_BASE)/final.v \
	  --liberty $(LIB_SLOW) $(SRAM_LIB_SLOW) --work $(ECO_BUILD)/objects --report $(ECO_REPORTS)/eco_cones.txt --area-map --spares spare_ --out $@.tmp
	@mv $@.tmp $@

# Edit, place, route and repair the base database
$(ECO_STAMPS)/layout: $(ECO_BASE)/final.odb $(ECO_BUILD)/eco_edits.tcl FORCE
	$(call eco_stamp,$(ECO_BASE)/final.odb $(ECO_BUILD)/eco_edits.tcl $(COMMON) $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/antennas.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/extract_saved.tcl $(FLOW_DIR)/report_corner.tcl,THREADS=$(NUM_THREADS))

$(ECO_BUILD)/final.odb: $(ECO_STAMPS)/layout
	@rm -f $@ $@.tmp
	@echo "eco: layout started"
	@start=$$(date +%s); \
	  BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) $(OPENROAD) -log $(ECO_LOGS)/eco.log $(FLOW_DIR)/eco.tcl && mv $@.tmp $@ && \
	  echo "eco $$(( $$(date +%s) - start )) s" >> $(ECO_REPORTS)/run_times.txt && \
	  echo "eco: layout done in $$(( $$(date +%s) - start )) s"

# Stream the ECO layout as the base is streamed
$(ECO_STAMPS)/gds: $(ECO_BUILD)/final.odb FORCE
	$(call eco_stamp,$(ECO_BUILD)/final.def $(FLOW_DIR)/stream.py,)

$(ECO_BUILD)/final.gds: $(ECO_STAMPS)/gds
	@rm -f $@ $@.tmp
	@mkdir -p $(ECO_LOGS)
	klayout -b -zz -r $(FLOW_DIR)/stream.py -rd def_file=$(ECO_BUILD)/final.def -rd out_file=$@.tmp > $(ECO_LOGS)/gds.log 2>&1 \
	  || { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	@grep '^stream' $(ECO_LOGS)/gds.log
	@mv $@.tmp $@

eco_layout: $(ECO_BUILD)/final.gds

endif
