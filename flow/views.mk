# Hand-off views of the final layout

VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
STA ?= sta

# DATABASE= (with GDS=, DEF= and, when it is extracted, SPEF=) builds the views from another database,
# and VIEWS_HOME= puts them, their logs and reports elsewhere.
ifdef DATABASE
VIEW_DATABASE = $(DATABASE)
VIEW_SPEF = $(SPEF)
VIEW_GDS = $(GDS)
VIEW_DEF = $(DEF)
else
VIEW_DATABASE = $(LAYOUT_DIR)/6_final.odb
VIEW_SPEF = $(LAYOUT_DIR)/6_final.spef
VIEW_GDS = $(LAYOUT_DIR)/6_final.gds
VIEW_DEF = $(LAYOUT_DIR)/6_final.def
endif
VIEWS_HOME ?= $(LAYOUT_DIR)
VIEWS_DIR = $(VIEWS_HOME)/views
VIEWS_LOGS = $(VIEWS_HOME)/logs
VIEWS_REPORTS = $(VIEWS_HOME)/reports
VIEWS_SELFTEST = $(VIEWS_REPORTS)/views_selftest

VIEWS_ENV = TECH_TCL=$(TECH)/tech.tcl VIEWS_DIR=$(VIEWS_DIR) REPORTS_DIR=$(VIEWS_REPORTS) \
  DATABASE=$(VIEW_DATABASE) SPEF=$(VIEW_SPEF)
VIEWS_RUN = $(VIEWS_ENV) $(OPENROAD) -exit -no_splash -threads $(THREADS)

.PHONY: views check-views check-views-lef check-views-sdc check-views-lib
.PHONY: views-selftest check-views-lef-selftest check-views-sdc-selftest check-views-lib-selftest

# Each timing view is written in a session of its own, with one corner and one mode loaded.
views: $(VIEW_DATABASE) $(VIEW_GDS) $(VIEW_DEF) $(VIEW_SPEF)
	@test -n "$(VIEW_GDS)" -a -n "$(VIEW_DEF)" || { echo "views: DATABASE= needs GDS= and DEF= too"; exit 1; }
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS) $(VIEWS_REPORTS)
	cp $(VIEW_GDS) $(VIEWS_DIR)/$(DESIGN).gds
	@if [ -n "$(VIEW_SPEF)" ]; then \
	  for corner in $(VIEW_CORNERS); do cp $(VIEW_SPEF) $(VIEWS_DIR)/$(DESIGN)_$$corner.spef || exit 1; done; \
	else echo "views: no SPEF given, so no SPEF views and timing on the placement estimate"; fi
	$(VIEWS_RUN) -log $(VIEWS_LOGS)/views_layout.log scripts/views_layout.tcl
	$(PYTHON) scripts/views_lef.py $(VIEWS_REPORTS)/views_abstract.lef $(TECH)/asap7_tech_1x_201209.lef $(VIEWS_DIR)/$(DESIGN).lef
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  echo "views: $$mode mode at $$corner"; \
	  CORNER=$$corner MODE=$$mode SDC_FILE=constraints/$(DESIGN)_$$mode.sdc \
	    $(VIEWS_RUN) -log $(VIEWS_LOGS)/views_$${mode}_$$corner.log flow/views.tcl > /dev/null \
	    || { tail -5 $(VIEWS_LOGS)/views_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@for corner in $(VIEW_CORNERS); do \
	  echo "views: Liberty model at $$corner"; \
	  CORNER=$$corner $(VIEWS_RUN) -log $(VIEWS_LOGS)/views_model_$$corner.log scripts/views_model.tcl > /dev/null \
	    || { tail -5 $(VIEWS_LOGS)/views_model_$$corner.log; exit 1; }; \
	done
	@$(PYTHON) scripts/vt_report.py $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).gds > $(VIEWS_DIR)/$(DESIGN)_vt.txt; \
	  status=$$?; cat $(VIEWS_DIR)/$(DESIGN)_vt.txt; exit $$status
	$(MAKE) --no-print-directory check-views

# Checks of the views, each run even when another fails
check-views:
	@status=0; \
	for target in check-views-lef check-views-sdc check-views-lib; do \
	  $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

check-views-lef:
	$(PYTHON) scripts/check_views_lef.py $(VIEWS_DIR)/$(DESIGN).lef --def $(VIEW_DEF) --netlist $(VIEWS_DIR)/$(DESIGN).v

# The stand-alone SDC must give the signed-off port slacks, to 0.1 ps, in a fresh session.
check-views-sdc:
	@status=0; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  log=$(VIEWS_LOGS)/check_views_sdc_$${mode}_$$corner.log; \
	  CORNER=$$corner VIEW_SDC=$(VIEWS_DIR)/$(DESIGN)_$${mode}_$$corner.sdc FIGURES=$(VIEWS_REPORTS)/views_ports_$${mode}_$$corner.txt \
	    $(VIEWS_RUN) -log $$log scripts/check_views_sdc.tcl > /dev/null || status=1; \
	  grep -E '^(FAIL|check-views-sdc|$(DESIGN)_)' $$log || { echo "check-views-sdc: no result in $$log"; status=1; }; \
	done; done; \
	exit $$status

# The model of each corner in a wrapper against the block at the same ports, at most 40 ps optimistic
# and 5 ps pessimistic.
check-views-lib:
	@status=0; \
	for corner in $(VIEW_CORNERS); do \
	  report=$(VIEWS_REPORTS)/check_views_lib_$$corner.rpt; \
	  TECH_TCL=$(TECH)/tech.tcl CORNER=$$corner MODEL=$(VIEWS_DIR)/$(DESIGN)_$$corner.lib \
	    WRAPPER=$(VIEWS_REPORTS)/views_wrapper.v VIEW_SDC=$(VIEWS_DIR)/$(DESIGN)_func_$$corner.sdc \
	    FIGURES=$(VIEWS_REPORTS)/views_ports_func_$$corner.txt \
	    $(STA) -no_splash -exit -threads $(THREADS) scripts/check_views_lib.tcl > $$report 2>&1 || status=1; \
	  grep -q '^check-views-lib: .* PASS' $$report || status=1; \
	  sed -n '/^port /,$$p' $$report; \
	done; \
	exit $$status

# Each check must reject a broken copy of its view and name what was broken.
views-selftest: check-views-lef-selftest check-views-sdc-selftest check-views-lib-selftest

check-views-lef-selftest:
	@mkdir -p $(VIEWS_SELFTEST)
	$(PYTHON) scripts/check_views_mutate.py lef $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_SELFTEST)/$(DESIGN).lef
	@log=$(VIEWS_SELFTEST)/check_views_lef.log; \
	if $(PYTHON) scripts/check_views_lef.py $(VIEWS_SELFTEST)/$(DESIGN).lef --def $(VIEW_DEF) \
	    --netlist $(VIEWS_DIR)/$(DESIGN).v > $$log 2>&1; then \
	  echo "check-views-lef-selftest: the broken copy passed"; exit 1; fi; \
	grep -q '^MISS in_valid is a port of the netlist without a pin' $$log \
	  && grep -q '^MISS VDD is on M8, not M9 alone' $$log \
	  && grep -q '^MISS no obstruction on M6' $$log \
	  || { cat $$log; echo "check-views-lef-selftest: expected misses not reported"; exit 1; }; \
	grep '^MISS' $$log; echo "check-views-lef-selftest: broken copy rejected"

check-views-sdc-selftest:
	@mkdir -p $(VIEWS_SELFTEST)
	$(PYTHON) scripts/check_views_mutate.py sdc $(VIEWS_DIR)/$(DESIGN)_func_SS.sdc $(VIEWS_SELFTEST)/$(DESIGN)_func_SS.sdc
	@log=$(VIEWS_SELFTEST)/check_views_sdc.log; \
	if CORNER=SS VIEW_SDC=$(VIEWS_SELFTEST)/$(DESIGN)_func_SS.sdc FIGURES=$(VIEWS_REPORTS)/views_ports_func_SS.txt \
	    $(VIEWS_RUN) -log $$log scripts/check_views_sdc.tcl > /dev/null; then \
	  echo "check-views-sdc-selftest: the broken copy passed"; exit 1; fi; \
	grep -q '^FAIL line 1 sources another file' $$log \
	  && grep -q '^FAIL in_data\[0\] max slack' $$log \
	  || { tail -5 $$log; echo "check-views-sdc-selftest: expected misses not reported"; exit 1; }; \
	grep '^FAIL' $$log; echo "check-views-sdc-selftest: broken copy rejected"

check-views-lib-selftest:
	@mkdir -p $(VIEWS_SELFTEST)
	$(PYTHON) scripts/check_views_mutate.py lib $(VIEWS_DIR)/$(DESIGN)_SS.lib $(VIEWS_SELFTEST)/$(DESIGN)_SS.lib
	@log=$(VIEWS_SELFTEST)/check_views_lib.log; \
	if TECH_TCL=$(TECH)/tech.tcl CORNER=SS MODEL=$(VIEWS_SELFTEST)/$(DESIGN)_SS.lib \
	    WRAPPER=$(VIEWS_REPORTS)/views_wrapper.v VIEW_SDC=$(VIEWS_DIR)/$(DESIGN)_func_SS.sdc \
	    FIGURES=$(VIEWS_REPORTS)/views_ports_func_SS.txt \
	    $(STA) -no_splash -exit -threads $(THREADS) scripts/check_views_lib.tcl > $$log 2>&1; then \
	  echo "check-views-lib-selftest: the model with a scaled arc passed"; exit 1; fi; \
	grep -q '^FAIL out_valid max' $$log \
	  || { tail -5 $$log; echo "check-views-lib-selftest: expected miss not reported"; exit 1; }; \
	grep '^FAIL' $$log; echo "check-views-lib-selftest: model with a scaled arc rejected"
