# Hand-off views of the final layout, which is release 2.0's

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
VIEW_DATABASE = $(R2_DIR)/6_final.odb
VIEW_SPEF = $(R2_DIR)/6_final.spef
VIEW_GDS = $(R2_DIR)/6_final.gds
VIEW_DEF = $(R2_DIR)/6_final.def
endif
VIEWS_HOME ?= $(R2_DIR)
VIEWS_DIR = $(VIEWS_HOME)/views
VIEWS_LOGS = $(VIEWS_HOME)/logs
VIEWS_REPORTS = $(VIEWS_HOME)/reports
VIEWS_SELFTEST = $(VIEWS_REPORTS)/views_selftest

# Every timing view is timed with the kit's clock gates mended as sign-off mends them
# (scripts/views_tech.py), or scan shift would leave most registers untimed.
VIEWS_TECH = $(VIEWS_HOME)/liberty
VIEWS_ENV = TECH_TCL=$(VIEWS_TECH)/tech.tcl VIEWS_DIR=$(VIEWS_DIR) REPORTS_DIR=$(VIEWS_REPORTS) \
  DATABASE=$(VIEW_DATABASE) SPEF=$(VIEW_SPEF)
VIEWS_RUN = $(VIEWS_ENV) $(OPENROAD) -exit -no_splash -threads $(THREADS)
VIEW_PORT_SPEF = $(if $(VIEW_SPEF),$(VIEWS_REPORTS)/views_ports.spef)

# Early and late models for each mode and corner, as mode_corner
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
model_mode = $(firstword $(subst _, ,$(1)))
model_corner = $(lastword $(subst _, ,$(1)))

# Conditions of the model check besides the sign-off environment: every output at the top of the load
# index, and every input and clock behind each reference driver of the models
VIEW_CONDITIONS = load_92.16 driver_BUFx2_ASAP7_75t_R driver_BUFx12f_ASAP7_75t_R

# The model check of one mode and corner, given the model files in LATE_MODEL= and EARLY_MODEL=, in the
# sign-off environment or under the condition in the second argument
check_views_lib = TECH_TCL=$(VIEWS_TECH)/tech.tcl MODE=$(call model_mode,$(1)) CORNER=$(call model_corner,$(1)) \
  CONDITION=$(2) WRAPPER=$(VIEWS_REPORTS)/views_wrapper.v VIEW_SDC=$(VIEWS_DIR)/$(DESIGN)_$(1).sdc \
  FIGURES=$(VIEWS_REPORTS)/views_ports_$(1)$(if $(2),_$(2)).txt MODEL_FIGURES=$(VIEWS_REPORTS)/views_model_$(1).txt \
  INTERPOLATION=$(VIEWS_REPORTS)/views_model_$(1).rpt $(STA) -no_splash -exit -threads $(THREADS) scripts/check_views_lib.tcl

.PHONY: views views-eco2 views-spares views-eco1 views-frozen view-models check-views check-views-lef check-views-sdc check-views-lib
.PHONY: views-selftest check-views-lef-selftest check-views-sdc-selftest check-views-lib-selftest

# Each timing view is written in a session of its own, with one corner and one mode loaded.
views: $(VIEW_DATABASE) $(VIEW_GDS) $(VIEW_DEF) $(VIEW_SPEF)
	@test -n "$(VIEW_GDS)" -a -n "$(VIEW_DEF)" || { echo "views: DATABASE= needs GDS= and DEF= too"; exit 1; }
	rm -rf $(VIEWS_DIR) $(VIEWS_TECH)
	mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS) $(VIEWS_REPORTS)
	$(PYTHON) scripts/views_tech.py $(TECH)/tech.tcl $(VIEWS_TECH)
	cp $(VIEW_GDS) $(VIEWS_DIR)/$(DESIGN).gds
	@if [ -n "$(VIEW_SPEF)" ]; then \
	  for corner in $(VIEW_CORNERS); do cp $(VIEW_SPEF) $(VIEWS_DIR)/$(DESIGN)_$$corner.spef || exit 1; done; \
	else echo "views: no SPEF given, so no SPEF views and timing on the placement estimate"; fi
	$(VIEWS_RUN) -log $(VIEWS_LOGS)/views_layout.log scripts/views_layout.tcl
	DATABASE=$(VIEW_DATABASE) SPARES_FILE=$(VIEWS_DIR)/$(DESIGN)_spares.txt \
	  $(if $(VIEW_SPARES_USED),SPARES_USED=$(VIEW_SPARES_USED)) $(OPENROAD) -exit -no_splash -log $(VIEWS_LOGS)/views_spares.log scripts/views_spares.tcl | grep '^views:'
	$(PYTHON) scripts/views_lef.py $(VIEWS_REPORTS)/views_abstract.lef $(TECH)/asap7_tech_1x_201209.lef $(VIEWS_DIR)/$(DESIGN).lef
	$(if $(VIEW_SPEF),$(PYTHON) scripts/views_spef.py $(VIEW_SPEF) $(VIEW_PORT_SPEF))
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  echo "views: $$mode mode at $$corner"; \
	  CORNER=$$corner MODE=$$mode SDC_FILE=constraints/$(DESIGN)_$$mode.sdc PORT_SPEF=$(VIEW_PORT_SPEF) \
	  VIEW_CONDITIONS="$(VIEW_CONDITIONS)" $(VIEWS_RUN) -log $(VIEWS_LOGS)/views_$${mode}_$$corner.log flow/views.tcl > /dev/null \
	    || { tail -5 $(VIEWS_LOGS)/views_$${mode}_$$corner.log; exit 1; }; \
	done; done
	$(MAKE) --no-print-directory -j 2 view-models
	@$(PYTHON) scripts/vt_report.py $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).gds > $(VIEWS_DIR)/$(DESIGN)_vt.txt; \
	  status=$$?; cat $(VIEWS_DIR)/$(DESIGN)_vt.txt; exit $$status
	$(MAKE) --no-print-directory check-views

# The same views of release 1.5's, 1.4's, 1.3's and 1.2's layouts, on request
views-eco2: eco2-final
	$(MAKE) --no-print-directory views DATABASE=$(ECO2_DIR)/6_final.odb SPEF=$(ECO2_DIR)/6_final.spef \
	  GDS=$(ECO2_DIR)/6_final.gds DEF=$(ECO2_DIR)/6_final.def VIEWS_HOME=$(ECO2_DIR) \
	  VIEW_SPARES_USED=$(ECO2_DIR)/reports/5_spares_used.rpt

views-spares: spares-final
	$(MAKE) --no-print-directory views DATABASE=$(SPARE_DIR)/6_final.odb SPEF=$(SPARE_DIR)/6_final.spef \
	  GDS=$(SPARE_DIR)/6_final.gds DEF=$(SPARE_DIR)/6_final.def VIEWS_HOME=$(SPARE_DIR)

views-eco1: eco1-final
	$(MAKE) --no-print-directory views DATABASE=$(ECO_DIR)/6_final.odb SPEF=$(ECO_DIR)/6_final.spef \
	  GDS=$(ECO_DIR)/6_final.gds DEF=$(ECO_DIR)/6_final.def VIEWS_HOME=$(ECO_DIR)

views-frozen: final
	$(MAKE) --no-print-directory views DATABASE=$(LAYOUT_DIR)/6_final.odb SPEF=$(LAYOUT_DIR)/6_final.spef \
	  GDS=$(LAYOUT_DIR)/6_final.gds DEF=$(LAYOUT_DIR)/6_final.def VIEWS_HOME=$(LAYOUT_DIR)

# Liberty models of one mode and corner
# The block's own timing is swept at its ports, the models are written from it, and their inputs are
# anchored to the block behind reference drivers (scripts/views_anchor.tcl), two sessions at a time.
view-models: $(addprefix view-model-,$(VIEW_MODELS))

view-model-%:
	@echo "views: $(call model_mode,$*) models at $(call model_corner,$*)"
	@log=$(VIEWS_LOGS)/views_model_$*.log; \
	CORNER=$(call model_corner,$*) MODE=$(call model_mode,$*) PORT_SPEF=$(VIEW_PORT_SPEF) \
	  $(VIEWS_RUN) scripts/views_model.tcl > $$log 2>&1 \
	&& $(PYTHON) scripts/views_liberty.py $(VIEWS_REPORTS)/views_model_$*.txt $(VIEWS_REPORTS)/views_model_$*.frame.lib \
	  --late $(VIEWS_REPORTS)/views_model_$*_late.lib --early $(VIEWS_REPORTS)/views_model_$*_early.lib >> $$log 2>&1 \
	&& TECH_TCL=$(VIEWS_TECH)/tech.tcl CORNER=$(call model_corner,$*) MODEL_FIGURES=$(VIEWS_REPORTS)/views_model_$*.txt \
	  LATE_MODEL=$(VIEWS_REPORTS)/views_model_$*_late.lib EARLY_MODEL=$(VIEWS_REPORTS)/views_model_$*_early.lib \
	  WRAPPER=$(VIEWS_REPORTS)/views_wrapper.v VIEW_SDC=$(VIEWS_DIR)/$(DESIGN)_$*.sdc ANCHOR=$(VIEWS_REPORTS)/views_anchor_$*.txt \
	  $(STA) -no_splash -exit -threads $(THREADS) scripts/views_anchor.tcl >> $$log 2>&1 \
	&& $(PYTHON) scripts/views_liberty.py $(VIEWS_REPORTS)/views_model_$*.txt $(VIEWS_REPORTS)/views_model_$*.frame.lib \
	  --anchor $(VIEWS_REPORTS)/views_anchor_$*.txt --report $(VIEWS_REPORTS)/views_model_$*.rpt \
	  --late $(VIEWS_DIR)/$(DESIGN)_$*_late.lib --early $(VIEWS_DIR)/$(DESIGN)_$*_early.lib >> $$log 2>&1 \
	|| { grep -v STA-1212 $$log | tail -5; exit 1; }; \
	grep -E '^(views:|views_liberty:)' $$log | tail -2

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

# The models of each mode and corner in a wrapper against the block at every signal port, within the
# bounds that scripts/check_views_lib.tcl derives, in the sign-off environment and under each condition
check-views-lib:
	@status=0; \
	for model in $(VIEW_MODELS); do for condition in "" $(VIEW_CONDITIONS); do \
	  report=$(VIEWS_REPORTS)/check_views_lib_$$model$${condition:+_$$condition}.rpt; \
	  $(MAKE) --no-print-directory check-view-lib-$$model VIEW_CONDITION=$$condition > $$report 2>&1 || status=1; \
	  grep -q '^check-views-lib: .* PASS' $$report || status=1; \
	  grep -E '^(FAIL|largest|$(DESIGN) |check-views-lib)' $$report || { tail -5 $$report; status=1; }; \
	done; done; \
	exit $$status

check-view-lib-%:
	@LATE_MODEL=$(VIEWS_DIR)/$(DESIGN)_$*_late.lib EARLY_MODEL=$(VIEWS_DIR)/$(DESIGN)_$*_early.lib \
	  $(call check_views_lib,$*,$(VIEW_CONDITION))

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
	$(PYTHON) scripts/check_views_mutate.py lib $(VIEWS_DIR)/$(DESIGN)_func_SS_late.lib $(VIEWS_SELFTEST)/$(DESIGN)_func_SS_late.lib
	$(PYTHON) scripts/check_views_mutate.py lib-hold $(VIEWS_DIR)/$(DESIGN)_func_SS_early.lib $(VIEWS_SELFTEST)/$(DESIGN)_func_SS_early.lib
	@log=$(VIEWS_SELFTEST)/check_views_lib.log; \
	if LATE_MODEL=$(VIEWS_SELFTEST)/$(DESIGN)_func_SS_late.lib EARLY_MODEL=$(VIEWS_SELFTEST)/$(DESIGN)_func_SS_early.lib \
	    $(call check_views_lib,func_SS) > $$log 2>&1; then \
	  echo "check-views-lib-selftest: the broken models passed"; exit 1; fi; \
	grep -q '^FAIL out_valid setup' $$log \
	  && grep -q '^FAIL in_data\[0\] hold' $$log \
	  || { tail -5 $$log; echo "check-views-lib-selftest: expected misses not reported"; exit 1; }; \
	grep '^FAIL' $$log; echo "check-views-lib-selftest: broken models rejected"
	@log=$(VIEWS_SELFTEST)/check_views_lib_load_92.16.log; \
	if LATE_MODEL=$(VIEWS_SELFTEST)/$(DESIGN)_func_SS_late.lib EARLY_MODEL=$(VIEWS_SELFTEST)/$(DESIGN)_func_SS_early.lib \
	    $(call check_views_lib,func_SS,load_92.16) > $$log 2>&1; then \
	  echo "check-views-lib-selftest: the broken models passed at 92.16 fF"; exit 1; fi; \
	grep -q '^FAIL out_valid setup' $$log \
	  || { tail -5 $$log; echo "check-views-lib-selftest: out_valid not reported at 92.16 fF"; exit 1; }; \
	grep '^FAIL' $$log; echo "check-views-lib-selftest: broken models rejected at 92.16 fF"
