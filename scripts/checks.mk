# Project checks beyond sign-off

BUILD ?= build/srme
CHECK_OPENROAD := openroad -no_init -no_splash -exit
# Lane B's band as "bottom top" in um; empty takes it from lane B's placed SRAMs
LANE_B_BAND ?=

OWN_CHECKS := check-voltage-flops check-voltage-slack check-clock-slots clock-report clock-power check-tm2 scan-shift xcheck \
  check-pin-cap check-spare-ties wire-shapes

.PHONY: own-checks $(OWN_CHECKS)

own-checks: $(OWN_CHECKS)

check-voltage-flops:
	python3 scripts/check_voltage_flops $(BUILD)/1_synth.v
	python3 scripts/check_voltage_flops $(BUILD)/final.v

check-voltage-slack:
	BUILD=$(BUILD) $(CHECK_OPENROAD) scripts/check_voltage_slack

check-clock-slots:
	BUILD=$(BUILD) LANE_B_BAND="$(LANE_B_BAND)" $(CHECK_OPENROAD) scripts/check_clock_slots

clock-report:
	BUILD=$(BUILD) $(CHECK_OPENROAD) scripts/clock_report

# The clock tree's power by part, from the power check of the sign-off run in $(SIGNOFF_OUT)/srme
clock-power:
	BUILD=$(BUILD) POWER_DIR=$(SIGNOFF_OUT)/srme/power $(CHECK_OPENROAD) scripts/clock_power

check-tm2:
	python3 scripts/check_tm2 $(BUILD)/final.gds

scan-shift:
	BUILD=$(BUILD) python3 scripts/scan_shift_sim $(BUILD)/final.v

xcheck:
	BUILD=$(BUILD) python3 scripts/xcheck

check-pin-cap:
	BUILD=$(BUILD) $(CHECK_OPENROAD) scripts/check_pin_cap

check-spare-ties:
	BUILD=$(BUILD) $(CHECK_OPENROAD) scripts/check_spare_ties

# Nets that the extractor's wire ordering would split, although their wires are connected
wire-shapes:
	scripts/wire_shapes $(BUILD)/final.odb

# The worst setup and hold paths by stage, on the parasitics of the sign-off run in $(SIGNOFF_OUT)
# The report goes to $(BUILD)/reports/worst_paths.txt unless WORST_PATHS_OUT names another file
.PHONY: worst-paths eco-worst-paths

worst-paths:
	BUILD=$(BUILD) SPEF_DIR=$(SIGNOFF_OUT)/srme/parasitics WORST_PATHS_OUT=$(WORST_PATHS_OUT) $(CHECK_OPENROAD) scripts/worst_paths

# The ECO revision's own checks. The voltage reserve is the ECO's to spend and 12 of its spare flops are taken,
# so check_voltage_slack and check_clock_slots do not apply to it.
ECO_BUILD ?= build/srme_eco
ECO_OWN_CHECKS := eco-check-voltage-flops eco-clock-report eco-clock-power eco-check-tm2 eco-scan-shift eco-xcheck eco-gds-layers \
  eco-check-pin-cap eco-check-spare-ties eco-wire-shapes

.PHONY: eco-own-checks $(ECO_OWN_CHECKS)

eco-own-checks: $(ECO_OWN_CHECKS)

eco-check-voltage-flops:
	python3 scripts/check_voltage_flops $(ECO_BUILD)/1_synth.v
	python3 scripts/check_voltage_flops $(ECO_BUILD)/final.v

eco-clock-report:
	BUILD=$(ECO_BUILD) $(CHECK_OPENROAD) scripts/clock_report

eco-clock-power:
	BUILD=$(ECO_BUILD) POWER_DIR=$(SIGNOFF_OUT)/srme_eco/power $(CHECK_OPENROAD) scripts/clock_power

eco-check-tm2:
	python3 scripts/check_tm2 $(ECO_BUILD)/final.gds

eco-scan-shift:
	BUILD=$(ECO_BUILD) python3 scripts/scan_shift_sim $(ECO_BUILD)/final.v

eco-xcheck:
	BUILD=$(ECO_BUILD) python3 scripts/xcheck $$(ls build/eco/src/rtl/*.sv | sort)

eco-check-pin-cap:
	BUILD=$(ECO_BUILD) $(CHECK_OPENROAD) scripts/check_pin_cap

eco-check-spare-ties:
	BUILD=$(ECO_BUILD) $(CHECK_OPENROAD) scripts/check_spare_ties

eco-wire-shapes:
	scripts/wire_shapes $(ECO_BUILD)/final.odb

# Compare the two revisions' GDS layer by layer, and fail if a layer below Metal1 differs
eco-gds-layers:
	python3 scripts/gds_layers $(BUILD)/final.gds $(ECO_BUILD)/final.gds --threads 4 --expect-identical front-end \
	  --out $(ECO_BUILD)/reports/gds_layers.rst

# The ECO revision's worst paths, to $(ECO_BUILD)/reports/worst_paths.txt unless ECO_WORST_PATHS_OUT names another file
eco-worst-paths:
	BUILD=$(ECO_BUILD) SPEF_DIR=$(SIGNOFF_OUT)/srme_eco/parasitics WORST_PATHS_OUT=$(ECO_WORST_PATHS_OUT) $(CHECK_OPENROAD) \
	  scripts/worst_paths
