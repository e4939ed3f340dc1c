# ECO revision srme_eco (included by the top Makefile)

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_TREES   := model rtl tb
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-copy eco-model-test eco-cases eco-function eco-test

# Copy the frozen sources and apply every patch
# A patch must meet exactly the file version named on its index line, so that any change of the frozen
# base stops the copy here instead of applying at an offset. Make the patches with git diff --full-index.
eco-copy:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -R $(ECO_TREES) $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	@test -n "$(ECO_PATCHES)" || { echo "eco-copy: no patch in eco/"; exit 1; }
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-copy: checking the files under $$patch"; \
	  awk '/^diff --git /{ if (path != "") print path, blob; path = substr($$3, 3); blob = "none" } \
	       /^index /{ split($$2, blobs, "[.][.]"); blob = blobs[1] } \
	       END { if (path != "") print path, blob; else print "none none" }' $$patch | \
	  while read path blob; do \
	    case $$blob in \
	      none) echo "eco-copy: $$patch names a file without an index line"; exit 1 ;; \
	      *[!0]*) ;; \
	      *) continue ;; \
	    esac; \
	    case $$(git hash-object $(ECO_SRC)/$$path) in \
	      $$blob*) ;; \
	      *) echo "eco-copy: $$path is not the version that $$patch was made against"; exit 1 ;; \
	    esac; \
	  done || exit 1; \
	  echo "eco-copy: applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done
	@echo "eco-copy: $(ECO_SRC) holds the ECO revision's sources"

# Self-test of the patched model, the base cases with Vd at 0, and the committed ECO cases
eco-model-test: eco-copy
	cd $(ECO_SRC)/model && python3 test_model.py
	cd $(ECO_SRC)/model && python3 make_cases.py --check --cases $(CURDIR)/tests/cases
	cd $(ECO_SRC)/model && python3 make_cases.py --eco --check --cases $(CURDIR)/tests/cases/eco

# Write the ECO cases again after a change of eco/model.patch
eco-cases: eco-copy
	cd $(ECO_SRC)/model && python3 make_cases.py --eco --cases $(CURDIR)/tests/cases/eco

# Functional sign-off checks of the ECO revision on the patched sources
ECO_SIGNOFF_CONFIG := signoff/srme_eco.toml

eco-function: eco-copy
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(NUM_THREADS) --out build/signoff/eco-function

eco-test: eco-model-test
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_THREADS) \
	  --out build/signoff/eco-test
