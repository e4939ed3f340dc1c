# Hand-off views of a routed revision

VIEW_BUILD ?= build/srme
VIEW_NAME ?= srme
VIEWS ?= $(VIEW_BUILD)/views
VIEW_WORK ?= $(VIEW_BUILD)/views_work
VIEW_LOGS ?= $(VIEW_BUILD)/logs
VIEW_MARGIN_PS ?= 10
VIEW_OPTIMISM_PS ?= 2

# Drivers on every data input for the port check. The first must be the constraints' own driver.
VIEW_CHECK_DRIVERS ?= sg13g2_buf_4 sg13g2_buf_1 sg13g2_buf_16

# Liberty corners: kit views and the name of each model's library
VIEW_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
VIEW_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
VIEW_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
VIEW_PVT_slow := slow_1p08V_125C
VIEW_PVT_typ := typ_1p20V_25C
VIEW_PVT_fast := fast_1p32V_m40C

# Table axes of each corner. The data inputs' transitions (ns) run from the edge that an sg13g2_buf_16 gives at
# a pin to the edge of an sg13g2_buf_1 into 78 fF, which is 0.5 ns at slow, and the clock pins' from a sharp edge
# to that of an sg13g2_buf_1 into 38 fF, which is 0.25 ns at slow. The points between are the kit's own table
# points, where the input buffers' delays bend. The loads (pF) run from none to the output buffers' second table
# point past 0.1 pF, with two points below 5 fF, where the flat delay bends at the port's own capacitance.
VIEW_SLEWS_slow := 0.020 0.0966 0.174 0.3294 0.500
VIEW_SLEWS_typ := 0.013 0.0966 0.174 0.330
VIEW_SLEWS_fast := 0.010 0.0966 0.174 0.210
VIEW_CLOCK_SLEWS_slow := 0.0 0.0966 0.174 0.250
VIEW_CLOCK_SLEWS_typ := 0.0 0.0966 0.165
VIEW_CLOCK_SLEWS_fast := 0.0 0.0966 0.105
VIEW_LOADS := 0.0 0.0025 0.005 0.0936 0.156

# Models for each mode at each corner. Scan shift ties scan_en and test_mode to 1, which would take their arcs out
# of the model, so its model and check leave those two ports free.
VIEW_MODES := func shift
VIEW_CORNERS := slow typ fast
VIEW_CASES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_FREE_func :=
VIEW_FREE_shift := scan_en test_mode
view_mode = $(firstword $(subst _, ,$*))
view_corner = $(lastword $(subst _, ,$*))

VIEW_LAYOUT := $(VIEWS)/$(VIEW_NAME).v $(VIEWS)/$(VIEW_NAME)_pg.v $(VIEWS)/$(VIEW_NAME).lef \
  $(foreach corner,slow typ fast,$(VIEWS)/$(VIEW_NAME)_$(corner).spef)
VIEW_SDCS := $(foreach mode,func shift,$(VIEWS)/$(VIEW_NAME)_$(mode).sdc)
VIEW_MODELS := $(foreach case,$(VIEW_CASES),$(VIEWS)/$(VIEW_NAME)_$(case).lib)
VIEW_CHECKS := $(VIEW_WORK)/$(VIEW_NAME)_pins.txt $(VIEW_WORK)/$(VIEW_NAME)_gds.txt $(VIEW_WORK)/$(VIEW_NAME)_antenna.txt \
  $(foreach mode,func shift,$(VIEW_WORK)/$(VIEW_NAME)_$(mode).readback) \
  $(VIEW_WORK)/$(VIEW_NAME)_ports.txt
VIEW_ENV = BUILD=$(VIEW_BUILD) VIEW_NAME=$(VIEW_NAME) VIEWS=$(VIEWS) VIEW_WORK=$(VIEW_WORK)

# Follow the routed database and stream by content. The views never name them as prerequisites, because make
# would then run the flow's own rules for them, and on copied files without the flow's stamps those rebuild the
# block from synthesis.
VIEW_SOURCE := $(VIEW_WORK)/source.sha256

.PHONY: views views_clean
.SECONDARY: $(foreach case,$(VIEW_CASES),$(VIEW_WORK)/$(VIEW_NAME)_flat_$(case).ports)

views: $(VIEWS)/$(VIEW_NAME).gds $(VIEW_LAYOUT) $(VIEW_SDCS) $(VIEW_MODELS) $(VIEW_CHECKS)
	@echo "views: $(VIEW_NAME) views in $(VIEWS) written and checked"

$(VIEW_SOURCE): FORCE
	@test -f $(VIEW_BUILD)/final.odb -a -f $(VIEW_BUILD)/final.gds || { echo "views: $(VIEW_BUILD)/final.odb or final.gds is missing"; exit 1; }
	@mkdir -p $(VIEWS) $(VIEW_WORK) $(VIEW_LOGS) $(VIEW_BUILD)/reports
	@sha256sum $(VIEW_BUILD)/final.odb $(VIEW_BUILD)/final.gds > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: $(VIEW_BUILD) has a new database or stream"; fi

$(VIEWS)/$(VIEW_NAME).gds: $(VIEW_SOURCE)
	cp $(VIEW_BUILD)/final.gds $@.tmp && mv $@.tmp $@

# Netlists, bare abstract and parasitics from one session, then the abstract's antenna data and obstruction
$(VIEW_LAYOUT) &: $(VIEW_SOURCE) $(FLOW_DIR)/views.tcl $(FLOW_DIR)/views_abstract.py $(FLOW_DIR)/common.tcl $(FLOW_DIR)/extract.tcl
	$(VIEW_ENV) $(OPENROAD) -log $(VIEW_LOGS)/views_layout.log $(FLOW_DIR)/views.tcl && \
	  $(VIEW_ENV) $(OPENROAD) -python -log $(VIEW_LOGS)/views_abstract.log $(FLOW_DIR)/views_abstract.py || { rm -f $(VIEW_LAYOUT); exit 1; }

# Each mode's constraints resolved on the routed tree, then read back alone in a session of their own
$(VIEWS)/$(VIEW_NAME)_%.sdc: constraints/srme_%.sdc $(VIEW_SOURCE) $(VIEW_LAYOUT) $(FLOW_DIR)/views_sdc.tcl $(FLOW_DIR)/common.tcl
	$(VIEW_ENV) VIEW_MODE=$* VIEW_SDC=$< VIEW_SDC_OUT=$@ $(OPENROAD) -log $(VIEW_LOGS)/views_sdc_$*.log $(FLOW_DIR)/views_sdc.tcl || { rm -f $@; exit 1; }

$(VIEW_WORK)/$(VIEW_NAME)_%.readback: $(VIEWS)/$(VIEW_NAME)_%.sdc
	$(VIEW_ENV) VIEW_MODE=$* VIEW_SDC=$< $(OPENROAD) -log $(VIEW_LOGS)/views_readback_$*.log $(FLOW_DIR)/views_sdc.tcl
	@touch $@

# One session per mode and corner, with only that corner loaded
VIEW_CASE_ENV = $(VIEW_ENV) VIEW_MODE=$(view_mode) VIEW_CORNER=$(view_corner) VIEW_FREE_PORTS="$(VIEW_FREE_$(view_mode))" \
  VIEW_LIBS="$(VIEW_LIBS_$(view_corner))" VIEW_SLEWS="$(VIEW_SLEWS_$(view_corner))" \
  VIEW_CLOCK_SLEWS="$(VIEW_CLOCK_SLEWS_$(view_corner))" VIEW_LOADS="$(VIEW_LOADS)"
$(VIEWS)/$(VIEW_NAME)_%.lib: $(VIEW_SOURCE) $(VIEW_SDCS) $(VIEW_LAYOUT) $(FLOW_DIR)/views_model.tcl
	$(VIEW_CASE_ENV) VIEW_PVT=$(VIEW_PVT_$(view_corner)) $(OPENROAD) -log $(VIEW_LOGS)/views_model_$*.log $(FLOW_DIR)/views_model.tcl

# Port timing flat and through the model with each driver, compared within the margin
VIEW_CHECK_ENV = VIEW_MARGIN_PS=$(VIEW_MARGIN_PS) VIEW_OPTIMISM_PS=$(VIEW_OPTIMISM_PS) VIEW_CHECK_DRIVERS="$(VIEW_CHECK_DRIVERS)"
$(VIEW_WORK)/$(VIEW_NAME)_flat_%.ports: $(VIEW_SOURCE) $(VIEW_SDCS) $(VIEW_LAYOUT) $(FLOW_DIR)/views_ports.tcl
	$(VIEW_CASE_ENV) $(VIEW_CHECK_ENV) VIEW_SIDE=flat $(OPENROAD) -log $(VIEW_LOGS)/views_ports_flat_$*.log $(FLOW_DIR)/views_ports.tcl

$(VIEW_WORK)/$(VIEW_NAME)_ports_%.txt: $(VIEW_WORK)/$(VIEW_NAME)_flat_%.ports $(VIEWS)/$(VIEW_NAME)_%.lib $(VIEW_LAYOUT) $(FLOW_DIR)/views_ports.tcl
	$(VIEW_CASE_ENV) $(VIEW_CHECK_ENV) VIEW_SIDE=model $(OPENROAD) -log $(VIEW_LOGS)/views_ports_model_$*.log $(FLOW_DIR)/views_ports.tcl

# Largest difference and largest optimism of each port group and kind for every mode, corner and source, over
# the tables' points or with a driver. A worst line of another form fails.
$(VIEW_WORK)/$(VIEW_NAME)_ports.txt: $(foreach case,$(VIEW_CASES),$(VIEW_WORK)/$(VIEW_NAME)_ports_$(case).txt)
	@{ echo "$(VIEW_NAME) Liberty models against flat timing with derates, model less flat (ps), and the largest optimism (ps)"; \
	  printf "%-6s %-6s %-14s %-22s %-20s %-26s %-26s\n" mode corner source group figure difference optimism; \
	  awk ' \
	    $$1 == "worst" && NF == 10 { \
	      printf "%-6s %-6s %-14s %-22s %-20s %-26s %-26s\n", $$2, $$3, $$4, $$5, $$6, $$7 " " $$8, $$9 " " $$10; count[FILENAME]++; next } \
	    $$1 == "worst" { print "views: worst line not understood in " FILENAME ": " $$0 > "/dev/stderr"; status = 1 } \
	    END { for (i = 1; i < ARGC; i++) if (!count[ARGV[i]]) { print "views: no worst line in " ARGV[i] > "/dev/stderr"; status = 1 } \
	      exit status }' $^; } > $@.tmp
	@mv $@.tmp $@ && cat $@

# Abstract and netlists against the database
$(VIEW_WORK)/$(VIEW_NAME)_pins.txt: $(VIEW_SOURCE) $(VIEW_LAYOUT) $(FLOW_DIR)/views_pins.tcl
	$(VIEW_ENV) $(OPENROAD) -log $@.log $(FLOW_DIR)/views_pins.tcl
	@mv $@.log $@

# Stream top cell and outline against the abstract
$(VIEW_WORK)/$(VIEW_NAME)_gds.txt: $(VIEWS)/$(VIEW_NAME).gds $(VIEWS)/$(VIEW_NAME).lef $(FLOW_DIR)/views_gds.py
	klayout -b -r $(FLOW_DIR)/views_gds.py -rd gds_file=$(VIEWS)/$(VIEW_NAME).gds -rd lef_file=$(VIEWS)/$(VIEW_NAME).lef > $@.log 2>&1; \
	  status=$$?; cat $@.log; test $$status -eq 0 && mv $@.log $@

# Antenna data of every signal pin recounted from the stream's wiring, the supply netlist and the kit's cell abstracts
$(VIEW_WORK)/$(VIEW_NAME)_antenna.txt: $(VIEWS)/$(VIEW_NAME).gds $(VIEWS)/$(VIEW_NAME).lef $(VIEWS)/$(VIEW_NAME)_pg.v $(FLOW_DIR)/views_antenna.py
	klayout -b -r $(FLOW_DIR)/views_antenna.py -rd gds_file=$(VIEWS)/$(VIEW_NAME).gds -rd lef_file=$(VIEWS)/$(VIEW_NAME).lef \
	  -rd netlist_file=$(VIEWS)/$(VIEW_NAME)_pg.v > $@.log 2>&1; \
	  status=$$?; grep -v '^views: .* cell pins) ' $@.log; test $$status -eq 0 && mv $@.log $@

views_clean:
	rm -rf $(VIEWS) $(VIEW_WORK)
