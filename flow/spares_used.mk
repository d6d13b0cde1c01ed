# Spare check of a metal-only change that uses spares (release 1.5, ECO 2)

# check_spares.tcl and views_spares.tcl read SPARES_USED from the environment. It is kept out of every
# recipe's environment and passed only where a target asks for it, so that release 1.4's check-spares
# is never judged against a list by accident.
unexport SPARES_USED

SPARES_USED_DATABASE ?= $(ECO2_DIR)/6_final.odb
SPARES_USED_CHECKS_DIR = $(CHECKS_DIR)/spares_used

.PHONY: check-spares-used check-spares-used-selftest

# Every used spare wired exactly as the stage's list says, every free spare as in release 1.4, every tie
# net dont_touch, and every register within reach of a free spare of each kind
check-spares-used:
	DATABASE=$(SPARES_USED_DATABASE) SPARES_USED=$(or $(SPARES_USED),$(ECO2_DIR)/reports/5_spares_used.rpt) \
	  $(CHECK_SPARES)

# The check must pass a copy of release 1.4 with three spares of one cluster wired as its list says, and
# reject a copy with a used spare left on its tie, a free spare and a tie net without dont_touch, and a
# register out of reach of a free NAND2 (scripts/check_spares_used_mutate.tcl). An empty list, an
# unparsed line, an unknown spare and a wrong master must each stop it with an error.
check-spares-used-selftest:
	@mkdir -p $(SPARES_USED_CHECKS_DIR)
	DATABASE=$(SPARE_DIR)/6_final.odb SELFTEST_DIR=$(SPARES_USED_CHECKS_DIR) $(OPENROAD) -exit -no_splash \
	  -log $(SPARES_USED_CHECKS_DIR)/spares_used_mutate.log scripts/check_spares_used_mutate.tcl > /dev/null
	@log=$(SPARES_USED_CHECKS_DIR)/check_spares_used_good.log; \
	if ! DATABASE=$(SPARES_USED_CHECKS_DIR)/spares_used_good.odb SPARES_USED=$(SPARES_USED_CHECKS_DIR)/spares_used_good.rpt \
	    $(CHECK_SPARES) > $$log 2>&1; then \
	  cat $$log; echo "check-spares-used-selftest: the good copy failed"; exit 1; fi; \
	grep -qE '$(SPARES_SUMMARY)' $$log && tail -n 1 $$log | grep -qx 'check-spares: PASS' \
	  || { cat $$log; echo "check-spares-used-selftest: no summary and PASS for the good copy"; exit 1; }; \
	cat $$log; echo "check-spares-used-selftest: good copy passed"
	@log=$(SPARES_USED_CHECKS_DIR)/check_spares_used_bad.log; \
	if DATABASE=$(SPARES_USED_CHECKS_DIR)/spares_used_bad.odb SPARES_USED=$(SPARES_USED_CHECKS_DIR)/spares_used_bad.rpt \
	    $(CHECK_SPARES) > $$log 2>&1; then \
	  echo "check-spares-used-selftest: the bad copy passed"; exit 1; fi; \
	for expected in 'MISS spares_c042_nand2_0/B is on the tie net spares_c042_tie_lo, the list puts it on ' \
	    'MISS spares_c043_inv_1 is not dont_touch' 'MISS tie net spares_c044_tie_lo is not dont_touch' \
	    'um from the nearest free nand2 spare, over 18 um'; do \
	  grep -qF -- "$$expected" $$log || { cat $$log; echo "check-spares-used-selftest: '$$expected' not reported"; exit 1; }; \
	done; \
	grep -qE '$(SPARES_SUMMARY)' $$log && tail -n 1 $$log | grep -qx 'check-spares: FAIL' \
	  || { cat $$log; echo "check-spares-used-selftest: no summary and FAIL for the bad copy"; exit 1; }; \
	grep -E '^(MISS|check-spares)' $$log; echo "check-spares-used-selftest: bad copy rejected"
	@for case in 'empty:lists no used spare' 'unparsed:unparsed line' 'unknown_spare:lists spares_c999_inv_0, which' \
	    'unknown_master:gives spares_c041_inv_1 as INVx2_ASAP7_75t_R'; do \
	  name=$${case%%:*}; log=$(SPARES_USED_CHECKS_DIR)/check_spares_used_$$name.log; \
	  if DATABASE=$(SPARES_USED_CHECKS_DIR)/spares_used_good.odb SPARES_USED=$(SPARES_USED_CHECKS_DIR)/spares_used_$$name.rpt \
	      $(CHECK_SPARES) > $$log 2>&1; then \
	    echo "check-spares-used-selftest: the $$name list passed"; exit 1; fi; \
	  grep -qF -- "$${case#*:}" $$log || { cat $$log; echo "check-spares-used-selftest: the $$name list not reported"; exit 1; }; \
	  echo "check-spares-used-selftest: $$name list refused: $$(grep -o 'check-spares: .*' $$log)"; \
	done
