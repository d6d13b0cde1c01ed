BUILD ?= build
THREADS ?= 8
DESIGN = mce

STAMPS = $(BUILD)/stamps
PYTHON ?= $(or $(PYTHON_EXE),python3)

.DELETE_ON_ERROR:
.PHONY: FORCE

# Content stamps. $(STAMPS)/NAME.sha256 holds one hash over the content of the files given (and any settings in
# the third argument), and is rewritten only when that hash changes. A stage depends on its stamp, so it reruns
# when its inputs change in content, whatever their dates (scripts/content_stamp.sh).
define content_stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@scripts/content_stamp.sh $$@ '$(3)' $(2)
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

# Landing checks: bench, coverage and mutants on release 2.0's patched copy and its four-state simulation,
# release 2.0's flow through placement, then constraints, taps, macros and the grid judged on its placed
# database, and the other configurations' benches. The function checks run beside the flow to placement,
# to keep CI under 20 minutes.
.PHONY: ci
ci:
	@mkdir -p $(SIGNOFF_DIR); $(MAKE) r2-source || exit 1; \
	$(SIGNOFF_R2) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/ci-r2-function \
	  > $(SIGNOFF_DIR)/ci-r2-function.log 2>&1 & function=$$!; \
	status=0; $(MAKE) r2-fourstate-rtl || status=1; \
	$(MAKE) r2-place r2-vt r2-check-floorplan r2-check-floorplan-selftest || status=1; \
	wait $$function || status=1; cat $(SIGNOFF_DIR)/ci-r2-function.log; exit $$status
	$(MAKE) r2-utilization || grep -q '^r2-utilization ' signoff/pending
	$(SIGNOFF_R2) --early $(R2_DIR)/4_place.odb --out $(SIGNOFF_DIR)/ci-early
	$(SIGNOFF_R2) --only placement,macros,grid -D stage=4_place --out $(SIGNOFF_DIR)/ci-layout
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_DIR)/ci-function
	$(MAKE) eco1-source
	$(SIGNOFF_ECO) --only lock,design,bench --out $(SIGNOFF_DIR)/ci-eco1-function
	$(SIGNOFF_SPARES) --only lock,design --out $(SIGNOFF_DIR)/ci-spares-function
	$(MAKE) eco2-source
	$(SIGNOFF_ECO2) --only lock,design,bench --out $(SIGNOFF_DIR)/ci-eco2-function

# Full sign-off of release 2.0: its own layout to the GDS and, beside it, releases 1.2 to 1.5 rebuilt from
# their own scripts with each DEF compared against its checksum (release 1.5's final database is also the
# start of release 2.0's [frozen] table), then the sign-off command and the project's own checks on
# release 2.0. Every step runs, and any failure fails the target.
.PHONY: signoff signoff-eco2 signoff-r12 signoff-r13 signoff-r14
signoff:
	@status=0; mkdir -p $(SIGNOFF_DIR); \
	$(MAKE) tech r2-source eco1-source eco2-source || exit 1; \
	( $(MAKE) r2-final > $(SIGNOFF_DIR)/r2_build.log 2>&1; echo $$? > $(SIGNOFF_DIR)/r2_build.status ) & \
	$(MAKE) signoff-r15 || status=1; \
	wait; tail -5 $(SIGNOFF_DIR)/r2_build.log; \
	[ "$$(cat $(SIGNOFF_DIR)/r2_build.status)" = 0 ] || { echo "signoff: release 2.0's build failed"; status=1; }; \
	$(SIGNOFF_R2) --out $(SIGNOFF_DIR)/$(DESIGN)_r2 || status=1; \
	for target in $(R2_OWN_CHECKS) $(R2_LAYOUT_REPORTS); do \
	  $(MAKE) $$target || status=1; done; \
	exit $$status

# Sign-off of release 1.5 with its own checks
signoff-eco2: final
	@status=0; mkdir -p $(SIGNOFF_DIR); \
	$(MAKE) eco1-synth eco1-final spares-final eco2-synth eco2-final || status=1; \
	$(SIGNOFF_ECO2) --out $(SIGNOFF_DIR)/$(DESIGN)_eco2 || status=1; \
	for target in $(ECO2_OWN_CHECKS) $(ECO2_LAYOUT_REPORTS); do \
	  $(MAKE) $$target || status=1; done; \
	exit $$status

# Sign-off of the earlier releases and the project's own checks on them
OWN_CHECKS = vt scan-sim fourstate-rtl fourstate-netlist clock-report clock-activity clock-activity-selftest check-floorplan utilization
LAYOUT_REPORTS = picture cell-report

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
