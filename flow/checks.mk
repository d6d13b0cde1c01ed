# Scan shift simulation and four-state simulation

CHECKS_DIR ?= $(BUILD)/checks
OPENROAD ?= openroad

# Scan shift simulation on the latest layout netlist
SCAN_DIR = $(CHECKS_DIR)/scan
SCAN_STAGE_DIR = $(BUILD)/$(DESIGN)
SCAN_DB = $(or $(lastword $(wildcard $(addprefix $(SCAN_STAGE_DIR)/,4_place.odb 5_cts.odb 5_groute.odb 5_route.odb 6_final.odb))),$(SCAN_STAGE_DIR)/4_place.odb)
SCAN_FINAL_NETLIST = $(wildcard $(SCAN_STAGE_DIR)/6_final.v)
SCAN_SOURCE = $(or $(SCAN_FINAL_NETLIST),$(SCAN_DB))
SCAN_NETLIST = $(or $(SCAN_FINAL_NETLIST),$(SCAN_DIR)/$(DESIGN).v)
SCAN_SIM = $(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --kit $(KIT)

# The netlist is written again on every run, because the database it comes from changes stage.
$(SCAN_DIR)/$(DESIGN).v: $(SCAN_DB) FORCE
	mkdir -p $(SCAN_DIR)
	printf 'read_db %s\nwrite_verilog %s\n' $(SCAN_DB) $@ > $(SCAN_DIR)/write_netlist.tcl
	$(OPENROAD) -exit -no_splash -threads $(THREADS) -log $(SCAN_DIR)/write_netlist.log $(SCAN_DIR)/write_netlist.tcl

.PHONY: scan-sim scan-sim-selftest
scan-sim: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@$(SCAN_SIM) --work $(SCAN_DIR)/run > $(SCAN_DIR)/scan_sim.log 2>&1; status=$$?; \
	  cat $(SCAN_DIR)/scan_sim.log; exit $$status

# The check must reject a copy in which the middle flop of chain 3 shifts from chain 5.
scan-sim-selftest: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_DIR)
	@if $(SCAN_SIM) --work $(SCAN_DIR)/selftest --break-si > $(SCAN_DIR)/scan_sim_selftest.log 2>&1; then \
	  echo "scan-sim-selftest: the broken copy passed"; exit 1; fi
	@grep -q '^MISS chain 3: scan_out\[3\] traces back to scan_in\[5\]' $(SCAN_DIR)/scan_sim_selftest.log \
	  && grep -q '^MISS chain 3: scan_out\[3\] does not return the pattern' $(SCAN_DIR)/scan_sim_selftest.log \
	  || { cat $(SCAN_DIR)/scan_sim_selftest.log; echo "scan-sim-selftest: expected misses not reported"; exit 1; }
	@grep -E '^(selftest|MISS)' $(SCAN_DIR)/scan_sim_selftest.log
	@echo "scan-sim-selftest: broken copy rejected"

# Scan reorder of the clock tree stage (flow/r2/scan_reorder.tcl) on a database with both trees
# The pass must go through on the real chains, then stop on a plan that drops a flop, on a plan
# whose last flop moves and on a netlist in which an SI of chain 3 is taken from chain 5.
SCAN_REORDER_DIR = $(CHECKS_DIR)/scan_reorder
SCAN_REORDER_DB ?= $(LAYOUT_DIR)/5_cts.odb
SCAN_REORDER_RUN = $(OPENROAD) -exit -no_splash -threads $(THREADS) $(SCAN_REORDER_DIR)/run.tcl
SCAN_REORDER_CASES = "drop_flop:chain 3 plan has 1" "swap_end:chain 3 plan ends on" \
  "cross_si:chain 3 traces back to port scan_in[5]"

.PHONY: scan-reorder-selftest
scan-reorder-selftest: $(SCAN_REORDER_DB)
	@mkdir -p $(SCAN_REORDER_DIR)
	@printf 'read_db %s\nset block [ord::get_db_block]\nset db [ord::get_db]\nsource flow/r2/scan_reorder.tcl\n' \
	  $(SCAN_REORDER_DB) > $(SCAN_REORDER_DIR)/run.tcl
	@$(SCAN_REORDER_RUN) > $(SCAN_REORDER_DIR)/good.log 2>&1 \
	  && grep '^scan_reorder: .* flops on 8 chains' $(SCAN_REORDER_DIR)/good.log \
	  || { tail -5 $(SCAN_REORDER_DIR)/good.log; echo "scan-reorder-selftest: the pass fails on the real chains"; exit 1; }
	@for case in $(SCAN_REORDER_CASES); do \
	  mutation=$${case%%:*}; expected=$${case#*:}; log=$(SCAN_REORDER_DIR)/$$mutation.log; \
	  if SCAN_REORDER_MUTATE=$$mutation $(SCAN_REORDER_RUN) > $$log 2>&1; then \
	    echo "scan-reorder-selftest: $$mutation passed"; exit 1; fi; \
	  grep -F "scan_reorder: $$expected" $$log \
	    || { tail -5 $$log; echo "scan-reorder-selftest: $$mutation stopped without the expected error"; exit 1; }; \
	done
	@echo "scan-reorder-selftest: bad chains rejected"

# Four-state simulation of the RTL and of the final layout netlist
FOURSTATE_DIR = $(CHECKS_DIR)/fourstate
FOURSTATE_NETLIST ?= $(BUILD)/$(DESIGN)/6_final.v
FOURSTATE_SIM = THREADS=$(THREADS) KIT=$(KIT) scripts/fourstate_sim.sh

.PHONY: fourstate fourstate-rtl fourstate-netlist fourstate-selftest fourstate-netlist-selftest

# fourstate takes the netlist only when it exists, while fourstate-netlist fails without it.
fourstate: fourstate-rtl $(if $(wildcard $(FOURSTATE_NETLIST)),fourstate-netlist)

fourstate-rtl:
	$(FOURSTATE_SIM) $(FOURSTATE_DIR)/run

fourstate-netlist:
	$(FOURSTATE_SIM) $(FOURSTATE_DIR)/netlist --netlist $(FOURSTATE_NETLIST)

# The check must report out_valid unknown once the skid buffers' valid flop has lost its reset.
fourstate-selftest:
	mkdir -p $(FOURSTATE_DIR)
	@if $(FOURSTATE_SIM) $(FOURSTATE_DIR)/selftest --drop-reset \
	    > $(FOURSTATE_DIR)/selftest.log 2>&1; then \
	  echo "fourstate-selftest: the copy without the reset passed"; exit 1; fi
	@grep -q '^X out_valid unknown' $(FOURSTATE_DIR)/selftest.log \
	  || { cat $(FOURSTATE_DIR)/selftest.log; echo "fourstate-selftest: out_valid not reported unknown"; exit 1; }
	@grep -E '^(X|fourstate)' $(FOURSTATE_DIR)/selftest.log
	@echo "fourstate-selftest: copy without the reset rejected"

# On the netlist, the check must report out_valid unknown once the flop behind it captures an unknown.
fourstate-netlist-selftest:
	mkdir -p $(FOURSTATE_DIR)
	@if $(FOURSTATE_SIM) $(FOURSTATE_DIR)/netlist-selftest --netlist $(FOURSTATE_NETLIST) --unknown-valid \
	    > $(FOURSTATE_DIR)/netlist-selftest.log 2>&1; then \
	  echo "fourstate-netlist-selftest: the copy with an unknown valid passed"; exit 1; fi
	@grep -q '^fourstate: D of .* tied to 1.bx' $(FOURSTATE_DIR)/netlist-selftest.log \
	  && grep -q '^X out_valid unknown' $(FOURSTATE_DIR)/netlist-selftest.log \
	  || { cat $(FOURSTATE_DIR)/netlist-selftest.log; echo "fourstate-netlist-selftest: out_valid not reported unknown"; exit 1; }
	@grep -E '^(X|fourstate)' $(FOURSTATE_DIR)/netlist-selftest.log
	@echo "fourstate-netlist-selftest: copy with an unknown valid rejected"
