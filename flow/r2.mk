# Release 2.0: a new base layout, all layers, of release 1.5's function with each memory's clock gated
# Release 2.0 is built in its own folder. Where a stage is release 1.2's, its script is used as it stands
# (floorplan, scan, placement, global and detailed route, final); where a stage differs, its script is
# under flow/r2/. Release 1.2's scripts stay byte-identical, so releases 1.2 to 1.5 still rebuild exactly.

R2_DIR = $(BUILD)/mce_r2
R2_SRC = $(R2_DIR)/src
R2_DESIGN_JSON = $(R2_SRC)/design.json
R2_RUN = TECH_TCL=$(TECH)/tech.tcl DESIGN_DIR=$(R2_DIR) SDC_FILE=$(FUNC_SDC) THREADS=$(THREADS) \
  $(OPENROAD) -exit -no_splash -threads $(THREADS)

# Patched copy: ECO 1's patches, ECO 2's, then the memory clock gates
$(eval $(call content_stamp,r2_source,flow/r2/source.sh eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch eco/rtl3.patch eco/rtl4.patch eco/rtl5.patch design.json $(RTL_FILES) $(ECO_BENCH_FILES)))

$(R2_DESIGN_JSON): $(STAMPS)/r2_source.sha256
	PYTHON=$(PYTHON) flow/r2/source.sh $(R2_SRC)

# Synthesis of the patched RTL, with release 1.2's script and settings
R2_SYNTH_RTL = $(addprefix $(R2_SRC)/,$(SYNTH_RTL))

$(eval $(call content_stamp,r2_synth,flow/synth.tcl flow/synth.mk $(STAMPS)/r2_source.sha256 $(STAMPS)/tech.sha256,$(SYNTH_ARGS) $(ABC_SCRIPT) $(ABC_DELAY_PS) $(UNIT_STAT)))

$(R2_DIR)/1_synth.v: $(STAMPS)/r2_synth.sha256 $(TECH)/tech.tcl | $(R2_DESIGN_JSON)
	mkdir -p $(R2_DIR)/logs $(R2_DIR)/reports
	TECH_TCL=$(TECH)/tech.tcl SYNTH_DIR=$(R2_DIR) ABC_DELAY_PS=$(ABC_DELAY_PS) THREADS=$(THREADS) \
	  SYNTH_FILES="$(R2_SYNTH_RTL)" SYNTH_INCLUDES="$(addprefix -I ,$(RTL_INCLUDES))" \
	  SYNTH_ARGS="$(SYNTH_ARGS)" ABC_SCRIPT="$(ABC_SCRIPT)" UNIT_STAT=$(UNIT_STAT) \
	  yosys -c flow/synth.tcl -q -l $(R2_DIR)/logs/1_synth.log

# Floorplan, scan swap and placement with the chains stitched: release 1.2's scripts. The floorplan's
# core is set by the frame memories' length, so it, the macro places and the pins come out as release
# 1.5's; the [frozen] table of signoff/mce_r2.toml compares them.
$(eval $(call content_stamp,r2_floorplan,flow/floorplan.tcl flow/pdn.tcl $(STAMPS)/r2_synth.sha256 $(STAMPS)/tech.sha256))
$(eval $(call content_stamp,r2_scan,flow/scan.tcl $(STAMPS)/r2_floorplan.sha256))
$(eval $(call content_stamp,r2_place,flow/place.tcl scripts/layout_image.py $(FUNC_SDC) $(STAMPS)/r2_scan.sha256))

$(R2_DIR)/2_floorplan.odb: $(STAMPS)/r2_floorplan.sha256 | $(R2_DIR)/1_synth.v $(TECH)/tech.tcl
	mkdir -p $(R2_DIR)/logs $(R2_DIR)/reports
	$(R2_RUN) -log $(R2_DIR)/logs/2_floorplan.log flow/floorplan.tcl

$(R2_DIR)/3_scan.odb: $(STAMPS)/r2_scan.sha256 | $(R2_DIR)/2_floorplan.odb
	$(R2_RUN) -log $(R2_DIR)/logs/3_scan.log flow/scan.tcl

$(R2_DIR)/4_place.odb: $(STAMPS)/r2_place.sha256 | $(R2_DIR)/3_scan.odb
	$(R2_RUN) -log $(R2_DIR)/logs/4_place.log flow/place.tcl
	$(PYTHON) scripts/layout_image.py $(R2_DIR)/4_place.def $(R2_DIR)/reports/4_place.png --tech-dir $(TECH)

# Clock tree with the memory gates, the chain reorder by clock tap, then repair (flow/r2/cts.tcl)
$(eval $(call content_stamp,r2_cts,flow/r2/cts.tcl flow/clock_tree.tcl flow/r2/clock_balance.tcl flow/r2/scan_reorder.tcl $(FUNC_SDC) $(STAMPS)/r2_place.sha256))
# A buffer at every signal port, the leaf slew pass with the macro clock pins and the balancing pass last,
# then global route with repair (release 1.2's script)
$(eval $(call content_stamp,r2_groute,flow/r2/ports.tcl scripts/port_query.tcl flow/r2/clock_leaves.tcl flow/r2/clock_balance.tcl flow/route_common.tcl flow/groute.tcl $(STAMPS)/r2_cts.sha256))
$(eval $(call content_stamp,r2_route,flow/route.tcl $(STAMPS)/r2_groute.sha256))
# Hold buffers for the last endpoints under the hold target on the routed database, without Vt swaps or
# downsizing
$(eval $(call content_stamp,r2_fix,flow/r2/fix.tcl flow/r2/fix_apply.tcl scripts/wide_wires.tcl flow/r2/wide_wire_scan.tcl flow/route_common.tcl $(STAMPS)/r2_route.sha256))
# Spare clusters on the routed database, then fill, extraction and GDS (release 1.2's final script). The
# router names pins without an access point one iteration at a time, and the spare stage adds each to
# its pin file (reports/5_spares_access.txt), so it runs up to four times.
$(eval $(call content_stamp,r2_spares,flow/r2/spares.tcl flow/spares_mix.tcl scripts/wide_wires.tcl flow/r2/wide_wire_scan.tcl flow/route_common.tcl $(STAMPS)/r2_fix.sha256))
$(eval $(call content_stamp,r2_final,flow/final.tcl flow/stream_gds.py $(STAMPS)/r2_spares.sha256))

$(R2_DIR)/5_cts.odb: $(STAMPS)/r2_cts.sha256 | $(R2_DIR)/4_place.odb
	$(R2_RUN) -log $(R2_DIR)/logs/5_cts.log flow/r2/cts.tcl

$(R2_DIR)/5_groute.odb: $(STAMPS)/r2_groute.sha256 | $(R2_DIR)/5_cts.odb
	$(R2_RUN) -log $(R2_DIR)/logs/5_ports.log flow/r2/ports.tcl
	$(R2_RUN) -log $(R2_DIR)/logs/5_leaves.log flow/r2/clock_leaves.tcl
	$(R2_RUN) -log $(R2_DIR)/logs/5_groute.log flow/groute.tcl

$(R2_DIR)/5_route.odb: $(STAMPS)/r2_route.sha256 | $(R2_DIR)/5_groute.odb
	$(R2_RUN) -log $(R2_DIR)/logs/5_route.log flow/route.tcl

$(R2_DIR)/5_fix.odb: $(STAMPS)/r2_fix.sha256 | $(R2_DIR)/5_route.odb
	$(R2_RUN) -log $(R2_DIR)/logs/5_fix.log flow/r2/fix.tcl
	$(R2_RUN) -log $(R2_DIR)/logs/5_fix_apply.log flow/r2/fix_apply.tcl

$(R2_DIR)/5_eco.odb: $(STAMPS)/r2_spares.sha256 | $(R2_DIR)/5_fix.odb
	rm -f $(R2_DIR)/reports/5_spares_access.txt
	@for attempt in 1 2 3 4; do \
	  echo "spare stage, attempt $$attempt"; \
	  $(R2_RUN) -log $(R2_DIR)/logs/5_spares_$$attempt.log flow/r2/spares.tcl && exit 0; \
	  test -s $(R2_DIR)/reports/5_spares_access.txt || exit 1; \
	done; \
	echo "spare stage: pins without access after four attempts"; exit 1

$(R2_DIR)/6_final.odb: $(STAMPS)/r2_final.sha256 | $(R2_DIR)/5_eco.odb
	$(R2_RUN) -log $(R2_DIR)/logs/6_final.log flow/final.tcl
	$(KLAYOUT) -zz -rd tech_file=$(TECH)/asap7.lyt -rd def_file=$(R2_DIR)/6_final.def \
	  -rd cell_gds="$(wildcard $(TECH)/asap7sc7p5t_28_*_220121a.gds)" -rd top=$(DESIGN) \
	  -rd out_file=$(R2_DIR)/6_final.gds -r flow/stream_gds.py \
	  > $(R2_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(R2_DIR)/logs/6_gds.log; exit 1; }

$(R2_DIR)/6_final.gds: $(R2_DIR)/6_final.odb

.PHONY: r2-source r2-synth r2-floorplan r2-scan r2-place r2-cts r2-groute r2-route r2-fix r2-spares r2-final
r2-source: $(R2_DESIGN_JSON)
r2-synth: $(R2_DIR)/1_synth.v
r2-floorplan: $(R2_DIR)/2_floorplan.odb
r2-scan: $(R2_DIR)/3_scan.odb
r2-place: r2-source $(R2_DIR)/4_place.odb
r2-cts: $(R2_DIR)/5_cts.odb
r2-groute: $(R2_DIR)/5_groute.odb
r2-route: $(R2_DIR)/5_route.odb
r2-fix: $(R2_DIR)/5_fix.odb
r2-spares: $(R2_DIR)/5_eco.odb
r2-final: r2-source $(R2_DIR)/6_final.odb $(R2_DIR)/6_final.gds

# Sign-off of release 2.0
SIGNOFF_R2 = signoff run signoff/mce_r2.toml -j $(THREADS) -D build=$(BUILD)

# The project's own checks on release 2.0
R2_CHECKS_DIR = $(CHECKS_DIR)/r2
R2_OWN_CHECKS = r2-vt r2-scan-sim r2-fourstate-rtl r2-fourstate-netlist r2-clock-report r2-clock-activity \
  r2-check-floorplan r2-utilization r2-check-ports r2-check-spares check-spares-selftest power-table-selftest \
  r2-scan-reorder-selftest r2-stall-bench-selftest r2-upsample-bench-selftest r2-check-ports-selftest
R2_LAYOUT_REPORTS = r2-picture r2-cell-report r2-power-table

.PHONY: $(R2_OWN_CHECKS) $(R2_LAYOUT_REPORTS) r2-check-floorplan-selftest

r2-vt:
	$(PYTHON) scripts/vt_report.py $(wildcard $(R2_DIR)/1_synth.v $(R2_DIR)/[2-9]_*.odb $(R2_DIR)/6_final.v $(R2_DIR)/6_final.gds)

# Every chain shifts on the final netlist, after the reorder
r2-scan-sim:
	@$(MAKE) --no-print-directory scan-sim SCAN_STAGE_DIR=$(R2_DIR) SCAN_DIR=$(R2_CHECKS_DIR)/scan

r2-fourstate-rtl: $(R2_DESIGN_JSON)
	DESIGN_JSON=$(R2_DESIGN_JSON) $(FOURSTATE_SIM) $(R2_CHECKS_DIR)/fourstate/run

r2-fourstate-netlist: $(R2_DESIGN_JSON)
	DESIGN_JSON=$(R2_DESIGN_JSON) $(FOURSTATE_SIM) $(R2_CHECKS_DIR)/fourstate/netlist --netlist $(R2_DIR)/6_final.v

# Insertion, skew and slew with the memory clock pins among the sinks, at every corner, in func and shift
r2-clock-report:
	@$(MAKE) --no-print-directory clock-report CLOCK_REPORT_DIR=$(R2_DIR) CLOCK_REPORT_MODES="func shift"

r2-clock-activity: $(R2_DESIGN_JSON)
	DESIGN_JSON=$(R2_DESIGN_JSON) $(CLOCK_ACTIVITY) $(R2_CHECKS_DIR)/clock_activity/run

r2-check-floorplan:
	DESIGN_DIR=$(R2_DIR) $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

# The floorplan check must reject a copy of release 2.0's placed database with frame memory A mirrored and
# in_valid moved to the north edge, as release 1.2's self-test does.
r2-check-floorplan-selftest: $(R2_DIR)/4_place.odb
	mkdir -p $(R2_CHECKS_DIR)
	@if CHECK_MUTATE="mirror_macro move_pin" DESIGN_DIR=$(R2_DIR) $(OPENROAD) -exit -no_splash -threads $(THREADS) \
	    scripts/check_floorplan.tcl > $(R2_CHECKS_DIR)/check_floorplan_selftest.log 2>&1; then \
	  echo "r2-check-floorplan-selftest: the bad copy passed"; exit 1; fi
	@grep -q '^MISS u_filter.u_frame_a.u_ram is MX' $(R2_CHECKS_DIR)/check_floorplan_selftest.log \
	  && grep -q '^MISS u_filter.u_frame_a.u_ram has .* pins off the M4 tracks' $(R2_CHECKS_DIR)/check_floorplan_selftest.log \
	  && grep -q '^MISS in_valid (pixel_in) is on the north edge' $(R2_CHECKS_DIR)/check_floorplan_selftest.log \
	  || { echo "r2-check-floorplan-selftest: expected misses not reported"; exit 1; }
	@grep '^MISS' $(R2_CHECKS_DIR)/check_floorplan_selftest.log
	@echo "r2-check-floorplan-selftest: bad copy rejected"

r2-utilization:
	DESIGN_DIR=$(R2_DIR) $(OPENROAD) -exit -no_splash scripts/check_utilization.tcl

r2-check-ports: $(TECH)/tech.tcl
	DATABASE=$(R2_DIR)/6_final.odb $(CHECK_PORTS)

# The port check must reject a copy of release 2.0's global route database in which one input meets a
# logic gate with no buffer between, and must not name that input on the database itself. The copy
# takes the first input, by name, whose port buffer feeds one gate within the check's 10 um reach,
# so that the copy misses on the gate alone.
PORTS_SELFTEST_DB ?= $(R2_DIR)/5_groute.odb
PORTS_SELFTEST_DIR = $(R2_CHECKS_DIR)/ports_selftest

r2-check-ports-selftest: $(PORTS_SELFTEST_DB) $(TECH)/tech.tcl
	@mkdir -p $(PORTS_SELFTEST_DIR); mutate=$(PORTS_SELFTEST_DIR)/mutate.log; \
	TECH_TCL=$(TECH)/tech.tcl DATABASE=$(PORTS_SELFTEST_DB) BAD_DATABASE=$(PORTS_SELFTEST_DIR)/bad.odb \
	  $(OPENROAD) -exit -no_splash -log $$mutate scripts/check_ports_mutate.tcl > /dev/null \
	  || { tail -n 5 $$mutate; echo "r2-check-ports-selftest: no bad copy of $(PORTS_SELFTEST_DB)"; exit 1; }; \
	set -- $$(sed -n 's/^check-ports-mutate: input \([^ ]*\) meets \([^ ]*\) (\([^)]*\)),.*/\1 \2 \3/p' $$mutate); \
	[ $$# -eq 3 ] || { tail -n 5 $$mutate; echo "r2-check-ports-selftest: the bad copy names no port"; exit 1; }; \
	grep '^check-ports-mutate' $$mutate; \
	port=$$1; expected="MISS input $$1 (not a buffer): $$2 ($$3),"; \
	bad=$(PORTS_SELFTEST_DIR)/check_ports_bad.log; \
	if DATABASE=$(PORTS_SELFTEST_DIR)/bad.odb $(CHECK_PORTS) > $$bad 2>&1; then \
	  echo "r2-check-ports-selftest: the bad copy passed"; exit 1; fi; \
	grep -qF -- "$$expected" $$bad && tail -n 1 $$bad | grep -q '^check-ports: FAIL' \
	  || { grep -E '^(MISS|port query|check-ports)' $$bad; echo "r2-check-ports-selftest: '$$expected' not reported"; exit 1; }; \
	grep -F -- "MISS input $$port " $$bad; tail -n 1 $$bad; \
	good=$(PORTS_SELFTEST_DIR)/check_ports_good.log; \
	DATABASE=$(PORTS_SELFTEST_DB) $(CHECK_PORTS) > $$good 2>&1; \
	tail -n 1 $$good | grep -qE '^check-ports: (PASS|FAIL)' \
	  || { tail -n 5 $$good; echo "r2-check-ports-selftest: the check did not finish on $(PORTS_SELFTEST_DB)"; exit 1; }; \
	if grep -F -- "MISS input $$port " $$good; then \
	  echo "r2-check-ports-selftest: $$port reported on $(PORTS_SELFTEST_DB) itself"; exit 1; fi; \
	awk -v port="$$port" '$$1 == port || /^(port query|check-ports)/' $$good; \
	echo "r2-check-ports-selftest: bad copy rejected, $$port not reported on $(PORTS_SELFTEST_DB)"

r2-check-spares:
	DATABASE=$(R2_DIR)/6_final.odb SPARES_LIST=$(R2_DIR)/reports/5_spares_cells.rpt SPARES_REACH_UM=$(SPARES_REACH_UM) \
	  $(OPENROAD) -exit -no_splash scripts/check_spares.tcl

# The reorder pass on release 2.0's clock tree database, and its broken plans
r2-scan-reorder-selftest:
	@$(MAKE) --no-print-directory scan-reorder-selftest SCAN_REORDER_DB=$(R2_DIR)/5_cts.odb \
	  SCAN_REORDER_DIR=$(R2_CHECKS_DIR)/scan_reorder

r2-picture: r2-final
	$(PYTHON) scripts/routed_image.py $(R2_DIR)/6_final.def $(R2_DIR)/reports/6_final.png --tech-dir $(TECH)

r2-cell-report: r2-final
	@DESIGN_DIR=$(R2_DIR) $(OPENROAD) -exit -no_splash scripts/cell_report.tcl > $(R2_DIR)/reports/cell_report.txt; \
	  status=$$?; sed -n '/^origin /,$$p' $(R2_DIR)/reports/cell_report.txt; exit $$status

# Power table of the sign-off run (memories with their chip enable duty, clock network, registers, logic,
# hold buffers on scan inputs and the read data's loads), and against release 1.5's, whose table
# (runs/power_r15.json) comes from make power-table-r15 on release 1.5's sign-off run
POWER_TABLE = $(PYTHON) scripts/power_table.py --limits signoff/mce.limits.toml

.PHONY: power-table-r15 power-table-selftest
r2-power-table:
	$(POWER_TABLE) --run $(SIGNOFF_DIR)/$(DESIGN)_r2 --netlist $(R2_DIR)/6_final.v --label "Release 2.0" \
	  --json $(R2_DIR)/reports/power_r2.json --rst $(R2_DIR)/reports/power_r2.rst
	$(POWER_TABLE) --compare runs/power_r15.json $(R2_DIR)/reports/power_r2.json --rst $(R2_DIR)/reports/power_compare.rst
	@sed -n '1,/^Memories/p' $(R2_DIR)/reports/power_compare.rst

power-table-r15:
	$(POWER_TABLE) --run $(SIGNOFF_DIR)/$(DESIGN)_eco2 --netlist $(ECO2_DIR)/6_final.v --label "Release 1.5" \
	  --json $(ECO2_DIR)/reports/power_r15.json --rst $(ECO2_DIR)/reports/power_r15.rst

# Broken copies of a small run (a cut row, a missing row, a broken activity line, sums off the command's
# figures, an unknown cell or memory) must each stop the table.
power-table-selftest:
	$(PYTHON) scripts/power_table.py --selftest

# The stall bench of signoff/mce_r2.toml must fail on a copy whose lanes take the live table word for a
# held beat in place of the kept one. The sign-off command's coverage check is the one that runs the
# extra bench, so it judges the copy.
STALL_SELFTEST_DIR = $(R2_CHECKS_DIR)/stall_selftest
STALL_SELFTEST_LANE = $(STALL_SELFTEST_DIR)/mce_r2/src/rtl/mce_lane.sv

.PHONY: r2-stall-bench-selftest
r2-stall-bench-selftest:
	PYTHON=$(PYTHON) flow/r2/source.sh $(STALL_SELFTEST_DIR)/mce_r2/src
	@grep -q 's4_word <= read_done_q ? table_word : kept_word;' $(STALL_SELFTEST_LANE) \
	  || { echo "r2-stall-bench-selftest: the kept word select is not in $(STALL_SELFTEST_LANE)"; exit 1; }
	sed -i 's/s4_word <= read_done_q ? table_word : kept_word;/s4_word <= table_word;/' $(STALL_SELFTEST_LANE)
	@if signoff run signoff/mce_r2.toml -j $(THREADS) -D build=$(STALL_SELFTEST_DIR) --only coverage \
	    --out $(SIGNOFF_DIR)/r2-stall-selftest > $(STALL_SELFTEST_DIR)/selftest.log 2>&1; then \
	  cat $(STALL_SELFTEST_DIR)/selftest.log; echo "r2-stall-bench-selftest: the copy without the kept words passed"; exit 1; fi
	@grep -q 'run seed=[0-9]* of mce_stall_table_tb does not pass: BENCH FAIL.*MISMATCH' $(STALL_SELFTEST_DIR)/selftest.log \
	  || { cat $(STALL_SELFTEST_DIR)/selftest.log; echo "r2-stall-bench-selftest: no mismatch reported by the stall bench"; exit 1; }
	@grep 'mce_stall_table_tb' $(STALL_SELFTEST_DIR)/selftest.log
	@echo "r2-stall-bench-selftest: copy without the kept words rejected"

# Each case of the upsampler bench must fail on a copy without the part of the upsampler mend that it
# answers, and pass on the delivered copy: the first four cases without eco/rtl4.patch and eco/rtl5.patch,
# the grid outside the rules without eco/rtl5.patch alone. The bench runs on its own Verilator build
# here, one case a run, so that every case is seen to fail, where the sign-off command's coverage check
# names the first only. A case fails by a mismatch against the model or, for the grid outside the rules,
# by a stuck stream. Each copy is made afresh by flow/r2/source.sh, because a copy's design.json names
# the files inside that copy.
UPSAMPLE_SELFTEST_DIR = $(R2_CHECKS_DIR)/upsample_selftest
UPSAMPLE_CASES = reset vstep shortlines hstep
UPSAMPLE_RTL5_CASES = outside

.PHONY: r2-upsample-bench-selftest
r2-upsample-bench-selftest: $(R2_DESIGN_JSON)
	PYTHON=$(PYTHON) flow/r2/source.sh $(UPSAMPLE_SELFTEST_DIR)/without_rtl5
	patch --no-backup-if-mismatch -R --batch -s -d $(UPSAMPLE_SELFTEST_DIR)/without_rtl5 -p1 < eco/rtl5.patch
	PYTHON=$(PYTHON) flow/r2/source.sh $(UPSAMPLE_SELFTEST_DIR)/unmended
	patch --no-backup-if-mismatch -R --batch -s -d $(UPSAMPLE_SELFTEST_DIR)/unmended -p1 < eco/rtl5.patch
	patch --no-backup-if-mismatch -R --batch -s -d $(UPSAMPLE_SELFTEST_DIR)/unmended -p1 < eco/rtl4.patch
	THREADS=$(THREADS) PYTHON=$(PYTHON) scripts/bench_verilate.sh $(UPSAMPLE_SELFTEST_DIR)/unmended \
	  $(UPSAMPLE_SELFTEST_DIR)/unmended_bench mce_upsample_cases_tb tb/mce_upsample_cases_tb.sv
	THREADS=$(THREADS) PYTHON=$(PYTHON) scripts/bench_verilate.sh $(UPSAMPLE_SELFTEST_DIR)/without_rtl5 \
	  $(UPSAMPLE_SELFTEST_DIR)/without_rtl5_bench mce_upsample_cases_tb tb/mce_upsample_cases_tb.sv
	THREADS=$(THREADS) PYTHON=$(PYTHON) scripts/bench_verilate.sh $(R2_SRC) \
	  $(UPSAMPLE_SELFTEST_DIR)/mended_bench mce_upsample_cases_tb tb/mce_upsample_cases_tb.sv
	@status=0; for entry in $(addprefix unmended:,$(UPSAMPLE_CASES)) $(addprefix without_rtl5:,$(UPSAMPLE_RTL5_CASES)); do \
	  copy=$${entry%%:*}; case=$${entry#*:}; log=$(UPSAMPLE_SELFTEST_DIR)/$${copy}_$$case.log; \
	  $(UPSAMPLE_SELFTEST_DIR)/$${copy}_bench/bench +case=$$case +seed=1 > $$log 2>&1; \
	  if grep -q "^CASE $$case FAIL" $$log && grep -Eq "MISMATCH case $$case|STUCK case $$case" $$log; then \
	    echo "r2-upsample-bench-selftest: $$case fails on the copy $$copy: $$(grep -m1 -E 'MISMATCH|STUCK' $$log)"; \
	  else echo "r2-upsample-bench-selftest: $$case does not fail on the copy $$copy: $$(grep -m1 '^CASE' $$log)"; status=1; fi; \
	  $(UPSAMPLE_SELFTEST_DIR)/mended_bench/bench +case=$$case +seed=1 > $(UPSAMPLE_SELFTEST_DIR)/mended_$$case.log 2>&1; \
	  if grep -q "^CASE $$case PASS" $(UPSAMPLE_SELFTEST_DIR)/mended_$$case.log && grep -q '^BENCH PASS' $(UPSAMPLE_SELFTEST_DIR)/mended_$$case.log; then \
	    echo "r2-upsample-bench-selftest: $$case passes with the mend"; \
	  else echo "r2-upsample-bench-selftest: $$case does not pass with the mend"; status=1; fi; \
	done; exit $$status
