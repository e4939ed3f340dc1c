# Formal checks (included by the top Makefile, outside make test and make ci)

FORMAL_DIR := build/formal
FORMAL_SBY := formal/mutant_11.sby

# The finish term of the register port's host side, mutant 11's replacement for it, and a replacement
# that must be caught: it loads host_rdata one host_clk cycle after host_ack rises.
HOST_PORT_FINISH := (state == Requesting) & ready & done
MUTANT_11_FINISH ?= ready & done
SANITY_FINISH := (state == Acknowledging) & ready & done

# Each task and the status that it must end with
MUTANT_11_TASKS := repeat:PASS value:PASS prove:PASS sanity:FAIL cover:PASS

.PHONY: prove-mutant-11

# Prove mutant 11 equal to the register port at the block's pins
prove-mutant-11:
	@mkdir -p $(FORMAL_DIR)
	python3 formal/substitute.py rtl/srme_host_port.sv $(FORMAL_DIR)/srme_host_port_mutant_11.sv \
	  'module srme_host_port (' 'module srme_host_port_mutant (' \
	  '$(HOST_PORT_FINISH)' '$(MUTANT_11_FINISH)'
	python3 formal/substitute.py rtl/srme_host_port.sv $(FORMAL_DIR)/srme_host_port_sanity.sv \
	  'module srme_host_port (' 'module srme_host_port_mutant (' \
	  '$(HOST_PORT_FINISH)' '$(SANITY_FINISH)'
	@status=0; \
	for check in $(MUTANT_11_TASKS); do \
	  task=$${check%%:*}; \
	  expected=$${check##*:}; \
	  echo "prove-mutant-11: running task $$task"; \
	  start=$$(date +%s); \
	  sby -f -d $(FORMAL_DIR)/$$task $(FORMAL_SBY) $$task > $(FORMAL_DIR)/$$task.log 2>&1; \
	  seconds=$$(( $$(date +%s) - start )); \
	  result=$$(cut -d' ' -f1 $(FORMAL_DIR)/$$task/status 2>/dev/null || echo NONE); \
	  if [ "$$result" = "$$expected" ]; then \
	    echo "prove-mutant-11: $$task $$result in $$seconds s, as expected"; \
	  else \
	    echo "prove-mutant-11: $$task $$result in $$seconds s, expected $$expected (see $(FORMAL_DIR)/$$task.log)"; \
	    status=1; \
	  fi; \
	  grep -h "summary: *\(engine_\|counterexample trace\|failed assertion\|cover trace\|reached\|unreached\)" \
	    $(FORMAL_DIR)/$$task.log | sed 's/^.*summary: */  /'; \
	done; \
	exit $$status
