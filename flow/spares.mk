# Spare cells on release 1.3's routed database (release 1.4)
# Release 1.3's layout and design stay as they are. The stage adds clusters of spare cells with all
# other cells locked, routes the tie nets, and then fills, extracts and streams as before.

SPARE_DIR = $(BUILD)/mce_spare
SPARE_RUN = TECH_TCL=$(TECH)/tech.tcl DESIGN_DIR=$(SPARE_DIR) START_DIR=$(ECO_DIR) SDC_FILE=$(FUNC_SDC) \
  THREADS=$(THREADS) $(OPENROAD) -exit -no_splash -threads $(THREADS)

# Largest Manhattan distance from a register to the nearest spare of each kind (specification, Spare cells)
SPARES_REACH_UM = 18

$(eval $(call content_stamp,spares_layout,flow/spares.tcl flow/spares_mix.tcl scripts/wide_wires.tcl flow/route_common.tcl $(STAMPS)/eco1_final.sha256))
$(eval $(call content_stamp,spares_final,flow/final.tcl flow/stream_gds.py $(STAMPS)/spares_layout.sha256))

$(SPARE_DIR)/5_eco.odb: $(STAMPS)/spares_layout.sha256 | $(ECO_DIR)/6_final.odb
	mkdir -p $(SPARE_DIR)/logs $(SPARE_DIR)/reports
	$(SPARE_RUN) -log $(SPARE_DIR)/logs/5_eco.log flow/spares.tcl

$(SPARE_DIR)/6_final.odb: $(STAMPS)/spares_final.sha256 | $(SPARE_DIR)/5_eco.odb
	$(SPARE_RUN) -log $(SPARE_DIR)/logs/6_final.log flow/final.tcl
	$(KLAYOUT) -zz -rd tech_file=$(TECH)/asap7.lyt -rd def_file=$(SPARE_DIR)/6_final.def \
	  -rd cell_gds="$(wildcard $(TECH)/asap7sc7p5t_28_*_220121a.gds)" -rd top=$(DESIGN) \
	  -rd out_file=$(SPARE_DIR)/6_final.gds -r flow/stream_gds.py \
	  > $(SPARE_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(SPARE_DIR)/logs/6_gds.log; exit 1; }

$(SPARE_DIR)/6_final.gds: $(SPARE_DIR)/6_final.odb

.PHONY: spares-layout spares-final
spares-layout: $(SPARE_DIR)/5_eco.odb
spares-final: eco1-source $(SPARE_DIR)/6_final.odb $(SPARE_DIR)/6_final.gds

# Sign-off of release 1.4
SIGNOFF_SPARES = signoff run signoff/mce_spares.toml -j $(THREADS) -D build=$(BUILD)

# The project's own checks on release 1.4, which has release 1.3's design
SPARE_CHECKS_DIR = $(CHECKS_DIR)/spares
SPARE_OWN_CHECKS = spares-vt spares-scan-sim spares-fourstate-rtl spares-fourstate-netlist spares-clock-report \
  spares-clock-activity spares-check-floorplan spares-utilization spares-check-ports check-spares \
  check-spares-selftest
SPARE_LAYOUT_REPORTS = spares-picture spares-cell-report spares-register-slack

.PHONY: $(SPARE_OWN_CHECKS) $(SPARE_LAYOUT_REPORTS)

spares-vt:
	$(PYTHON) scripts/vt_report.py $(wildcard $(SPARE_DIR)/[5-9]_*.odb $(SPARE_DIR)/6_final.v $(SPARE_DIR)/6_final.gds)

spares-scan-sim:
	@$(MAKE) --no-print-directory scan-sim SCAN_STAGE_DIR=$(SPARE_DIR) SCAN_DIR=$(SPARE_CHECKS_DIR)/scan

spares-fourstate-rtl: $(ECO_DESIGN_JSON)
	DESIGN_JSON=$(ECO_DESIGN_JSON) $(FOURSTATE_SIM) $(SPARE_CHECKS_DIR)/fourstate/run

spares-fourstate-netlist: $(ECO_DESIGN_JSON)
	DESIGN_JSON=$(ECO_DESIGN_JSON) $(FOURSTATE_SIM) $(SPARE_CHECKS_DIR)/fourstate/netlist --netlist $(SPARE_DIR)/6_final.v

spares-clock-report:
	@$(MAKE) --no-print-directory clock-report LAYOUT_DIR=$(SPARE_DIR)

spares-clock-activity: $(ECO_DESIGN_JSON)
	DESIGN_JSON=$(ECO_DESIGN_JSON) $(CLOCK_ACTIVITY) $(SPARE_CHECKS_DIR)/clock_activity/run

spares-check-floorplan:
	DESIGN_DIR=$(SPARE_DIR) DATABASE=$(SPARE_DIR)/6_final.odb $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

# Starting utilization is release 1.2's: both later releases keep its floorplan and scan netlist.
spares-utilization:
	@$(MAKE) --no-print-directory utilization

spares-check-ports: $(TECH)/tech.tcl
	DATABASE=$(SPARE_DIR)/6_final.odb $(CHECK_PORTS)

# Spare cells: every listed spare placed, tied within its cluster, open at its output, off every clock
# and chain, dont_touch, and within reach of every register
CHECK_SPARES = SPARES_LIST=$(SPARE_DIR)/reports/5_spares_cells.rpt SPARES_REACH_UM=$(SPARES_REACH_UM) \
  $(OPENROAD) -exit -no_splash scripts/check_spares.tcl

check-spares:
	DATABASE=$(SPARE_DIR)/6_final.odb $(CHECK_SPARES)

# Summary line that the check prints before its verdict, pass or fail
SPARES_SUMMARY = ^check-spares: [0-9]+ registers, [0-9]+ of [0-9]+ listed cells found, [0-9]+ misses$$

# The check must reject a copy with one spare of each fault (scripts/check_spares_mutate.tcl), and
# release 1.3's layout, which has none. Each run must end in the summary and FAIL, so that a Tcl error
# part way through is never taken for a rejection.
check-spares-selftest:
	@mkdir -p $(SPARE_CHECKS_DIR)
	DATABASE=$(SPARE_DIR)/6_final.odb BAD_DATABASE=$(SPARE_CHECKS_DIR)/spares_bad.odb \
	  $(OPENROAD) -exit -no_splash -log $(SPARE_CHECKS_DIR)/spares_mutate.log scripts/check_spares_mutate.tcl > /dev/null
	@log=$(SPARE_CHECKS_DIR)/check_spares_bad.log; \
	if DATABASE=$(SPARE_CHECKS_DIR)/spares_bad.odb $(CHECK_SPARES) > $$log 2>&1; then \
	  echo "check-spares-selftest: the bad copy passed"; exit 1; fi; \
	for expected in 'MISS spares_c000_nand2_0/Y is not open' 'MISS spares_c001_flop_0/CLK is on the clock net' \
	    'MISS spares_c002_bufx4_0 (BUFx4f_ASAP7_75t_R) is not in the layout' 'MISS spares_c003_inv_1 is not dont_touch' \
	    'MISS spares_c004_flop_0 is on a scan chain' 'um from the nearest flop spare, over 18 um'; do \
	  grep -qF -- "$$expected" $$log || { cat $$log; echo "check-spares-selftest: '$$expected' not reported"; exit 1; }; \
	done; \
	grep -qE '$(SPARES_SUMMARY)' $$log && tail -n 1 $$log | grep -qx 'check-spares: FAIL' \
	  || { cat $$log; echo "check-spares-selftest: no summary and FAIL for the bad copy"; exit 1; }; \
	grep -E '^(MISS|check-spares)' $$log; echo "check-spares-selftest: bad copy rejected"
	@log=$(SPARE_CHECKS_DIR)/check_spares_release13.log; listed=$(SPARE_DIR)/reports/5_spares_cells.rpt; \
	if DATABASE=$(ECO_DIR)/6_final.odb $(CHECK_SPARES) > $$log 2>&1; then \
	  echo "check-spares-selftest: release 1.3's layout passed"; exit 1; fi; \
	count=$$(grep -c '^spares_c' $$listed); \
	missing=$$(grep -cE '^MISS spares_c[0-9]+_[a-z0-9_]+ \([A-Za-z0-9_]+\) is not in the layout$$' $$log); \
	[ "$$count" -gt 0 ] && [ "$$missing" -eq "$$count" ] \
	  || { tail -n 20 $$log; echo "check-spares-selftest: $$missing of $$count missing spares reported on release 1.3"; exit 1; }; \
	for expected in 'MISS spares_c000_tie (TIELOx1_ASAP7_75t_R) is not in the layout' \
	    'MISS no placed spare of kind tie' 'MISS no placed spare of kind flop'; do \
	  grep -qxF -- "$$expected" $$log || { tail -n 20 $$log; echo "check-spares-selftest: '$$expected' not reported"; exit 1; }; \
	done; \
	grep -qE '$(SPARES_SUMMARY)' $$log && grep -qF " 0 of $$count listed cells found" $$log \
	  && tail -n 1 $$log | grep -qx 'check-spares: FAIL' \
	  || { tail -n 20 $$log; echo "check-spares-selftest: no summary and FAIL for release 1.3's layout"; exit 1; }; \
	grep -E '^(MISS no placed|check-spares)' $$log; \
	echo "check-spares-selftest: release 1.3's layout rejected, $$missing missing spares reported"

spares-picture: spares-final
	$(PYTHON) scripts/routed_image.py $(SPARE_DIR)/6_final.def $(SPARE_DIR)/reports/6_final.png --tech-dir $(TECH)
	$(PYTHON) scripts/spares_image.py $(SPARE_DIR)/6_final.def $(SPARE_DIR)/reports/5_spares_cells.rpt \
	  $(SPARE_DIR)/reports/spares.png --tech-dir $(TECH)

# Setup slack at the registers, which sets how much a next-state fix with spares may add
spares-register-slack: spares-final
	TECH_TCL=$(TECH)/tech.tcl DATABASE=$(SPARE_DIR)/6_final.odb SDC_FILE=$(FUNC_SDC) SPEF=$(SPARE_DIR)/6_final.spef \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/register_slack.tcl | grep '^register-slack'

spares-cell-report: spares-final
	@DESIGN_DIR=$(SPARE_DIR) $(OPENROAD) -exit -no_splash scripts/cell_report.tcl > $(SPARE_DIR)/reports/cell_report.txt; \
	  status=$$?; sed -n '/^origin /,$$p' $(SPARE_DIR)/reports/cell_report.txt; exit $$status

# Metal-only trial on a scratch copy of release 1.4, judged by frozen base layers, routing, antennas,
# DRC and LVS
TRIAL_DIR = $(BUILD)/mce_spare_trial
TRIAL_CHECKS = frozen,routing,antenna,drc,lvs

$(eval $(call content_stamp,spares_trial,flow/spares_trial.tcl flow/route_common.tcl scripts/wide_wires.tcl flow/stream_gds.py $(STAMPS)/spares_final.sha256))

$(TRIAL_DIR)/6_final.odb: $(STAMPS)/spares_trial.sha256 | $(SPARE_DIR)/6_final.odb
	mkdir -p $(TRIAL_DIR)/logs $(TRIAL_DIR)/reports
	TECH_TCL=$(TECH)/tech.tcl DESIGN_DIR=$(TRIAL_DIR) START_DIR=$(SPARE_DIR) THREADS=$(THREADS) \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) -log $(TRIAL_DIR)/logs/trial.log flow/spares_trial.tcl
	$(KLAYOUT) -zz -rd tech_file=$(TECH)/asap7.lyt -rd def_file=$(TRIAL_DIR)/6_final.def \
	  -rd cell_gds="$(wildcard $(TECH)/asap7sc7p5t_28_*_220121a.gds)" -rd top=$(DESIGN) \
	  -rd out_file=$(TRIAL_DIR)/6_final.gds -r flow/stream_gds.py \
	  > $(TRIAL_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(TRIAL_DIR)/logs/6_gds.log; exit 1; }

.PHONY: spares-trial
spares-trial: spares-final $(TRIAL_DIR)/6_final.odb
	@grep -E '^(connection|router|wide)' $(TRIAL_DIR)/reports/trial.rpt
	signoff run signoff/mce_spares_trial.toml -j $(THREADS) -D build=$(BUILD) --only $(TRIAL_CHECKS) \
	  --out $(SIGNOFF_DIR)/mce_spares_trial
