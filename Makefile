# Quogue-SRME block

SHELL := /bin/bash
.DEFAULT_GOAL := test

include flow/flow.mk
include tb/bench.mk
include scripts/checks.mk
include flow/views.mk
include eco/eco.mk
include flow/eco.mk
include formal/formal.mk

SIGNOFF_CONFIG := signoff/srme.toml
SIGNOFF_OUT := build/signoff
FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: test model-test cases-check function early ci

# Reference model and its committed vectors
model-test:
	python3 model/test_model.py

cases-check:
	python3 model/make_cases.py --check

# Bench, mutants and coverage through sign-off
function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/function

# The test command: model, vectors and the functional sign-off checks
test: model-test cases-check function

# Constraints and taps on the placed database
early: $(BUILD)/6_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/6_place.odb --out $(SIGNOFF_OUT)/early

# What continuous integration runs on every landing
ci: test place check_floorplan early

# Whole sign-off of both revisions: rebuild the base to GDS, write its views, apply the ECO to the base's
# database, write the ECO's views, run every check of the command on each, then the project's own checks and the
# worst paths of both revisions on the sign-off parasitics.
# The views run their timing sessions four at a time, at two threads each.
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
.PHONY: signoff release release-digests
signoff: final
	@status=0; \
	$(MAKE) views -j4 NUM_THREADS=2 || status=1; \
	$(MAKE) eco-copy eco_synth eco || status=1; \
	$(MAKE) views -j4 NUM_THREADS=2 VIEW_BUILD=build/srme_eco VIEW_NAME=srme_eco || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/srme || status=1; \
	signoff run signoff/srme_eco.toml -j $(NUM_THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/srme_eco || status=1; \
	$(MAKE) own-checks -k || status=1; \
	$(MAKE) eco-own-checks -k || status=1; \
	$(MAKE) worst-paths eco-worst-paths || status=1; \
	exit $$status

# The release bars on both revisions, after make signoff, and the layouts held to the release's digests
RELEASE_DIGESTS := runs/release_digests.txt
release:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) --release -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/srme_release || status=1; \
	signoff run signoff/srme_eco.toml --release -j $(NUM_THREADS) --out $(SIGNOFF_OUT)/srme_eco_release || status=1; \
	scripts/layout_digest build/srme/final.gds build/srme/final.def build/srme_eco/final.gds build/srme_eco/final.def \
	  > $(SIGNOFF_OUT)/release_digest.txt || status=1; \
	cat $(SIGNOFF_OUT)/release_digest.txt; \
	scripts/layout_digest --check $(RELEASE_DIGESTS) || status=1; \
	exit $$status

# The listing of the layouts just built, to commit as the release's digests
release-digests:
	@scripts/layout_digest --list build/srme/final.gds build/srme/final.def build/srme_eco/final.gds build/srme_eco/final.def
