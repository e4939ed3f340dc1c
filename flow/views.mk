# Hand-off views of a routed revision

VIEW_BUILD ?= build/srme
VIEW_NAME ?= srme
VIEWS ?= $(VIEW_BUILD)/views
VIEW_WORK ?= $(VIEW_BUILD)/views_work
VIEW_LOGS ?= $(VIEW_BUILD)/logs
VIEW_MARGIN_PS ?= 10

# Drivers on every data input for the port check. The first must be the constraints' own driver.
VIEW_CHECK_DRIVERS ?= sg13g2_buf_4 sg13g2_buf_1

# Liberty corners: kit views and the name of each model's library
VIEW_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_MASTER)_slow_1p08V_125C.lib
VIEW_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_DIR)/lib/$(SRAM_MASTER)_fast_1p32V_m55C.lib
VIEW_LIBS_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_MASTER)_typ_1p20V_25C.lib
VIEW_PVT_slow := slow_1p08V_125C
VIEW_PVT_typ := typ_1p20V_25C
VIEW_PVT_fast := fast_1p32V_m40C

# Data input transitions (ns) at which each corner's setup and hold are written. They span the edges that
# sg13g2_buf_1 to sg13g2_buf_16 give into 3 to 10 fF at that corner.
VIEW_SLEWS_slow := 0.020 0.050 0.080
VIEW_SLEWS_typ := 0.013 0.032 0.051
VIEW_SLEWS_fast := 0.009 0.021 0.033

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
  VIEW_LIBS="$(VIEW_LIBS_$(view_corner))"
$(VIEWS)/$(VIEW_NAME)_%.lib: $(VIEW_SOURCE) $(VIEW_SDCS) $(VIEW_LAYOUT) $(FLOW_DIR)/views_model.tcl
	$(VIEW_CASE_ENV) VIEW_PVT=$(VIEW_PVT_$(view_corner)) VIEW_SLEWS="$(VIEW_SLEWS_$(view_corner))" $(OPENROAD) -log $(VIEW_LOGS)/views_model_$*.log $(FLOW_DIR)/views_model.tcl

# Port timing flat and through the model with each driver, compared within the margin
VIEW_CHECK_ENV = VIEW_MARGIN_PS=$(VIEW_MARGIN_PS) VIEW_CHECK_DRIVERS="$(VIEW_CHECK_DRIVERS)"
$(VIEW_WORK)/$(VIEW_NAME)_flat_%.ports: $(VIEW_SOURCE) $(VIEW_SDCS) $(VIEW_LAYOUT) $(FLOW_DIR)/views_ports.tcl
	$(VIEW_CASE_ENV) $(VIEW_CHECK_ENV) VIEW_SIDE=flat $(OPENROAD) -log $(VIEW_LOGS)/views_ports_flat_$*.log $(FLOW_DIR)/views_ports.tcl

$(VIEW_WORK)/$(VIEW_NAME)_ports_%.txt: $(VIEW_WORK)/$(VIEW_NAME)_flat_%.ports $(VIEWS)/$(VIEW_NAME)_%.lib $(VIEW_LAYOUT) $(FLOW_DIR)/views_ports.tcl
	$(VIEW_CASE_ENV) $(VIEW_CHECK_ENV) VIEW_SIDE=model $(OPENROAD) -log $(VIEW_LOGS)/views_ports_model_$*.log $(FLOW_DIR)/views_ports.tcl

# Worst difference of each kind for every mode, corner and driver. A summary line of another form fails.
$(VIEW_WORK)/$(VIEW_NAME)_ports.txt: $(foreach case,$(VIEW_CASES),$(VIEW_WORK)/$(VIEW_NAME)_ports_$(case).txt)
	@{ echo "$(VIEW_NAME) Liberty models against flat timing with derates, worst difference model less flat (ps)"; \
	  printf "%-6s %-6s %-14s %-24s %-24s %-30s %-30s\n" mode corner driver setup hold clock_to_output_max clock_to_output_min; \
	  awk -v drivers=" $(VIEW_CHECK_DRIVERS) " ' \
	    $$1 == "summary" && NF == 12 && index(drivers, " " $$4 " ") { \
	      printf "%-6s %-6s %-14s %-24s %-24s %-30s %-30s\n", $$2, $$3, $$4, $$5 " " $$6, $$7 " " $$8, $$9 " " $$10, $$11 " " $$12; next } \
	    $$1 == "summary" { print "views: summary line not understood in " FILENAME ": " $$0 > "/dev/stderr"; status = 1 } \
	    END { exit status }' $^; } > $@.tmp
	@test $$(grep -c . $@.tmp) -eq $$(( $(words $^) * $(words $(VIEW_CHECK_DRIVERS)) + 2 )) || \
	  { echo "views: a port report lacks the summary line of a driver"; exit 1; }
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
