# Implementation flow through placement

BUILD ?= build/srme
# The layout repeats exactly only at one thread count, and every release is built at 8
NUM_THREADS ?= 8
FRAC_W ?= 6
TOP := srme
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
CLOCK_PERIOD_NS := 8.695
CORE_UTILIZATION := 0.52


# Floorplan: south region height, SRAM channel, gap between a lane's pairs (um)
SOUTH_HEIGHT := 380
SRAM_CHANNEL := 60
PAIR_GAP := 40

# Placement and routing layers
PLACE_DENSITY := 0.55
GPL_TIMING_DRIVEN ?= 0
MAX_WIRE_LENGTH ?= 400
MIN_ROUTING_LAYER := Metal2
MAX_ROUTING_LAYER := TopMetal1

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTER := RM_IHPSG13_1P_512x32_c2_bm_bist
SDC_FUNC := constraints/srme_func.sdc
SDC_SHIFT := constraints/srme_shift.sdc
FLOW_DIR := flow

export BUILD NUM_THREADS FRAC_W TOP RTL_FILES CLOCK_PERIOD_NS CORE_UTILIZATION
export SOUTH_HEIGHT SRAM_CHANNEL PAIR_GAP PLACE_DENSITY GPL_TIMING_DRIVEN MAX_WIRE_LENGTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PLATFORM_DIR SRAM_DIR SRAM_MASTER SDC_FUNC SDC_SHIFT FLOW_DIR
export LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export SRAM_LIB_SLOW := $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -exit -no_init -no_splash -threads $(NUM_THREADS)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
COMMON := $(FLOW_DIR)/common.tcl $(SDC_FUNC) $(SDC_SHIFT)

# Rewrite a stamp only when the hash of its inputs and settings changes, so stages follow content, not dates
define stamp
	@mkdir -p $(STAMPS) $(LOGS) $(REPORTS)
	@{ sha256sum $(1) | cut -d' ' -f1; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(notdir $@) changed"; fi
endef

# Run one stage, keep its log and time, and publish its output only on success
define run_stage
	@rm -f $@ $@.tmp
	@echo "flow: $(1) started"
	@start=$$(date +%s); $(2) && mv $@.tmp $@ && \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(REPORTS)/run_times.txt && \
	  echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"
endef

.PHONY: synth floorplan macros pdn place_global place cts grt route route_repair final check_floorplan flow_clean FORCE
FORCE:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
macros: $(BUILD)/3_macros.odb
pdn: $(BUILD)/4_pdn.odb
place_global: $(BUILD)/5_place_global.odb
place: $(BUILD)/6_place.odb
cts: $(BUILD)/7_cts.odb
grt: $(BUILD)/8_grt.odb
route: $(BUILD)/9_route.odb
route_repair: $(BUILD)/10_repair.odb
final: $(BUILD)/final.gds

$(STAMPS)/synth: FORCE
	$(call stamp,$(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc_delay.script $(LIB_SLOW) $(SRAM_LIB_SLOW),FRAC_W=$(FRAC_W) RTL=$(RTL_FILES))

$(BUILD)/1_synth.v: $(STAMPS)/synth
	$(call run_stage,synth,yosys -q -l $(LOGS)/1_synth.log -c $(FLOW_DIR)/synth.tcl)

$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	$(call stamp,$< $(COMMON) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/scan_replace.tcl,UTIL=$(CORE_UTILIZATION) THREADS=$(NUM_THREADS))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call run_stage,floorplan,$(OPENROAD) -log $(LOGS)/2_floorplan.log $(FLOW_DIR)/floorplan.tcl)

$(STAMPS)/macros: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< $(COMMON) $(FLOW_DIR)/macros.tcl,SOUTH=$(SOUTH_HEIGHT) CHANNEL=$(SRAM_CHANNEL) GAP=$(PAIR_GAP) THREADS=$(NUM_THREADS))

$(BUILD)/3_macros.odb: $(STAMPS)/macros
	$(call run_stage,macros,$(OPENROAD) -log $(LOGS)/3_macros.log $(FLOW_DIR)/macros.tcl)

$(STAMPS)/pdn: $(BUILD)/3_macros.odb FORCE
	$(call stamp,$< $(COMMON) $(FLOW_DIR)/pdn.tcl,THREADS=$(NUM_THREADS))

$(BUILD)/4_pdn.odb: $(STAMPS)/pdn
	$(call run_stage,pdn,$(OPENROAD) -log $(LOGS)/4_pdn.log $(FLOW_DIR)/pdn.tcl)

$(STAMPS)/place_global: $(BUILD)/4_pdn.odb FORCE
	$(call stamp,$< $(COMMON) $(FLOW_DIR)/place_global.tcl $(FLOW_DIR)/boundary.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/check_mode.tcl,SOUTH=$(SOUTH_HEIGHT) DENSITY=$(PLACE_DENSITY) TIMING=$(GPL_TIMING_DRIVEN) WIRE=$(MAX_WIRE_LENGTH) THREADS=$(NUM_THREADS))

$(BUILD)/5_place_global.odb: $(STAMPS)/place_global
	$(call run_stage,place_global,$(OPENROAD) -log $(LOGS)/5_place_global.log $(FLOW_DIR)/place_global.tcl && \
	  CHECK_ODB=$@.tmp CHECK_SDC=$(SDC_SHIFT) $(OPENROAD) -log $(LOGS)/5_place_global_shift.log $(FLOW_DIR)/check_mode.tcl)

$(STAMPS)/place: $(BUILD)/5_place_global.odb FORCE
	$(call stamp,$< $(COMMON) $(FLOW_DIR)/place.tcl,THREADS=$(NUM_THREADS))

$(BUILD)/6_place.odb: $(STAMPS)/place
	$(call run_stage,place,$(OPENROAD) -log $(LOGS)/6_place.log $(FLOW_DIR)/place.tcl)

$(STAMPS)/cts: $(BUILD)/6_place.odb FORCE
	$(call stamp,$< $(COMMON) $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/port_clocks.tcl $(FLOW_DIR)/clock_balance.tcl,THREADS=$(NUM_THREADS))

$(BUILD)/7_cts.odb: $(STAMPS)/cts
	$(call run_stage,cts,$(OPENROAD) -log $(LOGS)/7_cts.log $(FLOW_DIR)/cts.tcl)

$(STAMPS)/grt: $(BUILD)/7_cts.odb FORCE
	$(call stamp,$< $(COMMON) $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/antennas.tcl $(FLOW_DIR)/clock_balance.tcl,THREADS=$(NUM_THREADS))

$(BUILD)/8_grt.odb: $(STAMPS)/grt
	$(call run_stage,grt,$(OPENROAD) -log $(LOGS)/8_grt.log $(FLOW_DIR)/grt.tcl)

$(STAMPS)/route: $(BUILD)/8_grt.odb FORCE
	$(call stamp,$< $(COMMON) $(FLOW_DIR)/route.tcl $(FLOW_DIR)/antennas.tcl,THREADS=$(NUM_THREADS))

$(BUILD)/9_route.odb: $(STAMPS)/route
	$(call run_stage,route,$(OPENROAD) -log $(LOGS)/9_route.log $(FLOW_DIR)/route.tcl)

$(STAMPS)/route_repair: $(BUILD)/9_route.odb FORCE
	$(call stamp,$< $(COMMON) $(FLOW_DIR)/route_repair.tcl $(FLOW_DIR)/antennas.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/extract_saved.tcl $(FLOW_DIR)/clock_balance.tcl,THREADS=$(NUM_THREADS))

$(BUILD)/10_repair.odb: $(STAMPS)/route_repair
	$(call run_stage,route_repair,$(OPENROAD) -log $(LOGS)/10_repair.log $(FLOW_DIR)/route_repair.tcl)

$(STAMPS)/final: $(BUILD)/10_repair.odb FORCE
	$(call stamp,$< $(COMMON) $(FLOW_DIR)/final.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/report_corner.tcl,THREADS=$(NUM_THREADS))

$(BUILD)/final.odb: $(STAMPS)/final
	$(call run_stage,final,$(OPENROAD) -log $(LOGS)/11_final.log $(FLOW_DIR)/final.tcl)

# Stream the routed block with the kit's layer map and the cells' and SRAMs' layouts
$(STAMPS)/gds: $(BUILD)/final.odb FORCE
	$(call stamp,$(BUILD)/final.def $(FLOW_DIR)/stream.py,THREADS=$(NUM_THREADS))

$(BUILD)/final.gds: $(STAMPS)/gds
	$(call run_stage,gds,(klayout -b -zz -r $(FLOW_DIR)/stream.py -rd def_file=$(BUILD)/final.def -rd out_file=$@.tmp > $(LOGS)/12_gds.log 2>&1; status=$$?; grep '^stream' $(LOGS)/12_gds.log; exit $$status))

check_floorplan: $(BUILD)/6_place.odb
	openroad -no_init -no_splash -exit -log $(LOGS)/check_floorplan.log scripts/check_floorplan

flow_clean:
	rm -rf $(BUILD)/*.odb $(BUILD)/*.v $(BUILD)/final.* $(STAMPS) $(LOGS) $(REPORTS) $(BUILD)/objects
