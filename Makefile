BUILD ?= build
THREADS ?= 8
DESIGN = mce

STAMPS = $(BUILD)/stamps
PYTHON ?= $(or $(PYTHON_EXE),python3)

.DELETE_ON_ERROR:
.PHONY: FORCE

# Content stamps. $(STAMPS)/NAME.sha256 holds one hash over the content of the files given (and any settings in
# the third argument), and is rewritten only when that hash changes. A stage depends on its stamp, so it reruns
# when its inputs change in content, whatever their dates.
define content_stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.files
	@echo '$(3)' | cat $$@.files - | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

include flow/tech.mk flow/synth.mk
-include flow/layout.mk
include $(filter-out flow/tech.mk flow/synth.mk flow/layout.mk,$(wildcard flow/*.mk))

# Vt mix of every netlist, database and GDS built so far
VT_FILES = $(wildcard $(BUILD)/$(DESIGN)/1_synth.v $(BUILD)/$(DESIGN)/[2-9]_*.odb $(BUILD)/$(DESIGN)/6_final.v $(BUILD)/$(DESIGN)/6_final.gds)

.PHONY: vt
vt: $(BUILD)/$(DESIGN)/1_synth.v
	$(PYTHON) scripts/vt_report.py $(VT_FILES)

# Sign-off
SIGNOFF = signoff run signoff/$(DESIGN).toml -j $(THREADS) -D build=$(BUILD)
SIGNOFF_DIR = $(BUILD)/signoff

# Landing checks: bench and mutants on the RTL, the flow through placement,
# then constraints, taps, macros and the grid judged on the placed database
.PHONY: ci
ci:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ci-function
	$(MAKE) fourstate
	$(MAKE) place vt check-floorplan check-floorplan-selftest
	$(MAKE) utilization || grep -q '^utilization ' signoff/pending
	$(SIGNOFF) --early $(BUILD)/$(DESIGN)/4_place.odb --out $(SIGNOFF_DIR)/ci-early
	$(SIGNOFF) --only placement,macros,grid -D stage=4_place --out $(SIGNOFF_DIR)/ci-layout
	$(MAKE) eco1-source
	$(SIGNOFF_ECO) --only lock,design,bench --out $(SIGNOFF_DIR)/ci-eco1-function
	$(SIGNOFF_SPARES) --only lock,design --out $(SIGNOFF_DIR)/ci-spares-function
	$(MAKE) eco2-source
	$(SIGNOFF_ECO2) --only lock,design,bench --out $(SIGNOFF_DIR)/ci-eco2-function

# Full sign-off of release 1.5: release 1.2's layout, ECO 1 on it, the spare cells on that and ECO 2 in
# metal alone on those, each to the GDS, then the sign-off command and the project's own checks on
# release 1.5. Every step runs, and any failure fails the target.
OWN_CHECKS = vt scan-sim fourstate-rtl fourstate-netlist clock-report clock-activity clock-activity-selftest check-floorplan utilization
LAYOUT_REPORTS = picture cell-report

.PHONY: signoff signoff-r12 signoff-r13 signoff-r14
signoff: final
	@status=0; mkdir -p $(SIGNOFF_DIR); \
	$(MAKE) eco1-synth eco1-final spares-final eco2-synth eco2-final || status=1; \
	$(SIGNOFF_ECO2) --out $(SIGNOFF_DIR)/$(DESIGN)_eco2 || status=1; \
	for target in $(ECO2_OWN_CHECKS) $(ECO2_LAYOUT_REPORTS); do \
	  $(MAKE) $$target || status=1; done; \
	exit $$status

# Sign-off of the earlier releases and the project's own checks on them
signoff-r12: final
	@status=0; $(SIGNOFF) --out $(SIGNOFF_DIR)/$(DESIGN) || status=1; \
	for target in $(OWN_CHECKS) $(LAYOUT_REPORTS); do $(MAKE) $$target || status=1; done; \
	exit $$status

signoff-r14: final
	@status=0; mkdir -p $(SIGNOFF_DIR); \
	$(MAKE) eco1-synth eco1-final spares-final || status=1; \
	$(SIGNOFF_SPARES) --out $(SIGNOFF_DIR)/$(DESIGN)_spares || status=1; \
	for target in $(SPARE_OWN_CHECKS) $(SPARE_LAYOUT_REPORTS); do \
	  $(MAKE) $$target || status=1; done; \
	exit $$status

signoff-r13: final
	@status=0; $(MAKE) eco1-synth eco1-final || status=1; \
	$(SIGNOFF_ECO) --out $(SIGNOFF_DIR)/$(DESIGN)_eco1 || status=1; \
	for target in $(ECO_OWN_CHECKS) $(ECO_LAYOUT_REPORTS) eco1-check-ports-frozen; do $(MAKE) $$target || status=1; done; \
	exit $$status
