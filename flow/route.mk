# Clock tree, routing, fill and GDS

KLAYOUT ?= klayout
ROUTE_RUN = TECH_TCL=$(TECH)/tech.tcl DESIGN_DIR=$(LAYOUT_DIR) SDC_FILE=$(FUNC_SDC) THREADS=$(THREADS) \
  $(OPENROAD) -exit -no_splash -threads $(THREADS)

$(eval $(call content_stamp,cts,flow/cts.tcl flow/clock_tree.tcl flow/clock_balance.tcl $(FUNC_SDC) $(STAMPS)/place.sha256))
$(eval $(call content_stamp,groute,flow/ports.tcl flow/clock_leaves.tcl flow/route_common.tcl flow/groute.tcl $(STAMPS)/cts.sha256))
$(eval $(call content_stamp,route,flow/route.tcl $(STAMPS)/groute.sha256))
$(eval $(call content_stamp,eco,flow/eco.tcl flow/eco_apply.tcl $(STAMPS)/route.sha256))
$(eval $(call content_stamp,final,flow/final.tcl flow/stream_gds.py $(STAMPS)/eco.sha256))

$(LAYOUT_DIR)/5_cts.odb: $(STAMPS)/cts.sha256 | $(LAYOUT_DIR)/4_place.odb
	mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	$(ROUTE_RUN) -log $(LAYOUT_DIR)/logs/5_cts.log flow/cts.tcl

$(LAYOUT_DIR)/5_groute.odb: $(STAMPS)/groute.sha256 | $(LAYOUT_DIR)/5_cts.odb
	$(ROUTE_RUN) -log $(LAYOUT_DIR)/logs/5_ports.log flow/ports.tcl
	$(ROUTE_RUN) -log $(LAYOUT_DIR)/logs/5_leaves.log flow/clock_leaves.tcl
	$(ROUTE_RUN) -log $(LAYOUT_DIR)/logs/5_groute.log flow/groute.tcl

$(LAYOUT_DIR)/5_route.odb: $(STAMPS)/route.sha256 | $(LAYOUT_DIR)/5_groute.odb
	$(ROUTE_RUN) -log $(LAYOUT_DIR)/logs/5_route.log flow/route.tcl

$(LAYOUT_DIR)/5_eco.odb: $(STAMPS)/eco.sha256 | $(LAYOUT_DIR)/5_route.odb
	$(ROUTE_RUN) -log $(LAYOUT_DIR)/logs/5_eco.log flow/eco.tcl
	$(ROUTE_RUN) -log $(LAYOUT_DIR)/logs/5_eco_apply.log flow/eco_apply.tcl

$(LAYOUT_DIR)/6_final.odb: $(STAMPS)/final.sha256 | $(LAYOUT_DIR)/5_eco.odb
	$(ROUTE_RUN) -log $(LAYOUT_DIR)/logs/6_final.log flow/final.tcl
	$(KLAYOUT) -zz -rd tech_file=$(TECH)/asap7.lyt -rd def_file=$(LAYOUT_DIR)/6_final.def \
	  -rd cell_gds="$(wildcard $(TECH)/asap7sc7p5t_28_*_220121a.gds)" -rd top=$(DESIGN) \
	  -rd out_file=$(LAYOUT_DIR)/6_final.gds -r flow/stream_gds.py \
	  > $(LAYOUT_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/6_gds.log; exit 1; }

$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.odb

.PHONY: cts groute route eco final
cts: $(LAYOUT_DIR)/5_cts.odb
groute: $(LAYOUT_DIR)/5_groute.odb
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/5_eco.odb
final: $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/6_final.gds

# Picture of the final layout, every routing layer drawn
.PHONY: picture
picture: final
	$(PYTHON) scripts/routed_image.py $(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/reports/6_final.png --tech-dir $(TECH)

# Placed cells by origin: synthesis, clock tree, hold, port and repair buffers
.PHONY: cell-report
cell-report: final
	@DESIGN_DIR=$(LAYOUT_DIR) $(OPENROAD) -exit -no_splash scripts/cell_report.tcl > $(LAYOUT_DIR)/reports/cell_report.txt; \
	  status=$$?; sed -n '/^origin /,$$p' $(LAYOUT_DIR)/reports/cell_report.txt; exit $$status

# pix_clk insertion, skew and clock slew at every corner, on the latest of the final and the clock tree
# database. Shift is timed with the kit's clock gates mended as sign-off mends them (scripts/views_tech.py),
# since OpenSTA passes no rising edge through a gate held open.
CLOCK_REPORT = TECH_TCL=$(TECH)/tech.tcl SDC_FILE=$(FUNC_SDC) $(OPENROAD) -exit -no_splash -threads $(THREADS) \
  scripts/clock_report.tcl
CLOCK_REPORT_MODES ?= func
CLOCK_REPORT_SDC_func = $(FUNC_SDC)
CLOCK_REPORT_SDC_shift = constraints/mce_shift.sdc

CLOCK_REPORT_DIR ?= $(LAYOUT_DIR)

.PHONY: clock-report clock-report-selftest
clock-report:
	@database=$$(ls -t $(CLOCK_REPORT_DIR)/6_final.odb $(CLOCK_REPORT_DIR)/5_cts.odb 2>/dev/null | head -1); \
	test -n "$$database" || { echo "clock-report: neither 6_final.odb nor 5_cts.odb exists"; exit 1; }; \
	spef=""; \
	if [ "$$database" = "$(CLOCK_REPORT_DIR)/6_final.odb" ]; then \
	  spef=$(CLOCK_REPORT_DIR)/6_final.spef; test -f $$spef || { echo "clock-report: $$spef is missing"; exit 1; }; \
	fi; \
	mkdir -p $(CLOCK_REPORT_DIR)/logs $(CLOCK_REPORT_DIR)/reports; status=0; \
	for mode in $(CLOCK_REPORT_MODES); do \
	  tech=$(TECH)/tech.tcl; sdc=$(FUNC_SDC); suffix=; \
	  if [ $$mode = shift ]; then \
	    tech=$(CLOCK_REPORT_DIR)/clock_report_liberty/tech.tcl; sdc=$(CLOCK_REPORT_SDC_shift); suffix=_shift; \
	    $(PYTHON) scripts/views_tech.py $(TECH)/tech.tcl $(CLOCK_REPORT_DIR)/clock_report_liberty > /dev/null || exit 1; \
	  elif [ $$mode != func ]; then echo "clock-report: unknown mode $$mode"; exit 1; fi; \
	  for corner in SS TT FF; do \
	    log=$(CLOCK_REPORT_DIR)/logs/clock_report$${suffix}_$$corner.log; \
	    DATABASE=$$database SPEF=$$spef CORNER=$$corner MODE=$$mode REPORT=$(CLOCK_REPORT_DIR)/reports/clock_report$${suffix}_$$corner.rpt \
	      TECH_TCL=$$tech SDC_FILE=$$sdc $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/clock_report.tcl \
	      > $$log 2>&1 || status=1; \
	    grep -q '^pix_clk at' $$log || { tail -5 $$log; status=1; }; \
	    sed -n '/^pix_clk at/,$$p' $$log; \
	  done; \
	done; \
	exit $$status

# With limits of 10 ps the check must fail at SS and name both misses, and with a clock slew limit of
# 10 ps at TT name that miss.
clock-report-selftest:
	@database=$$(ls -t $(LAYOUT_DIR)/6_final.odb $(LAYOUT_DIR)/5_cts.odb 2>/dev/null | head -1); \
	test -n "$$database" || { echo "clock-report-selftest: neither 6_final.odb nor 5_cts.odb exists"; exit 1; }; \
	mkdir -p $(LAYOUT_DIR)/logs; log=$(LAYOUT_DIR)/logs/clock_report_selftest.log; \
	if DATABASE=$$database CORNER=SS INSERTION_LIMIT_PS=10 SKEW_LIMIT_PS=10 $(CLOCK_REPORT) > $$log 2>&1; then \
	  echo "clock-report-selftest: limits of 10 ps passed"; exit 1; fi; \
	grep -q '^FAIL insertion' $$log && grep -q '^FAIL skew' $$log \
	  || { echo "clock-report-selftest: the misses were not reported"; tail -5 $$log; exit 1; }; \
	grep '^FAIL' $$log; echo "clock-report-selftest: limits of 10 ps rejected"; \
	log=$(LAYOUT_DIR)/logs/clock_report_slew_selftest.log; \
	if DATABASE=$$database CORNER=TT CLOCK_SLEW_LIMIT_PS=10 $(CLOCK_REPORT) > $$log 2>&1; then \
	  echo "clock-report-selftest: a clock slew limit of 10 ps passed"; exit 1; fi; \
	grep -q '^FAIL clock pin slew' $$log || { echo "clock-report-selftest: the slew miss was not reported"; tail -5 $$log; exit 1; }; \
	grep '^FAIL' $$log; echo "clock-report-selftest: a clock slew limit of 10 ps rejected"
