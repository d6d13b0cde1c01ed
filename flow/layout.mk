# Floorplan, scan and placement

LAYOUT_DIR = $(BUILD)/$(DESIGN)
FUNC_SDC ?= constraints/mce_func.sdc
OPENROAD ?= openroad
OPENROAD_RUN = TECH_TCL=$(TECH)/tech.tcl DESIGN_DIR=$(LAYOUT_DIR) SDC_FILE=$(FUNC_SDC) \
  $(OPENROAD) -exit -no_splash -threads $(THREADS)

$(eval $(call content_stamp,floorplan,flow/floorplan.tcl flow/pdn.tcl $(LAYOUT_DIR)/1_synth.v $(STAMPS)/tech.sha256))
$(eval $(call content_stamp,scan,flow/scan.tcl $(STAMPS)/floorplan.sha256))
$(eval $(call content_stamp,place,flow/place.tcl scripts/layout_image.py $(FUNC_SDC) $(STAMPS)/scan.sha256))

$(LAYOUT_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha256 | $(TECH)/tech.tcl
	mkdir -p $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	$(OPENROAD_RUN) -log $(LAYOUT_DIR)/logs/2_floorplan.log flow/floorplan.tcl

$(LAYOUT_DIR)/3_scan.odb: $(STAMPS)/scan.sha256 | $(LAYOUT_DIR)/2_floorplan.odb
	$(OPENROAD_RUN) -log $(LAYOUT_DIR)/logs/3_scan.log flow/scan.tcl

$(LAYOUT_DIR)/4_place.odb: $(STAMPS)/place.sha256 | $(LAYOUT_DIR)/3_scan.odb
	$(OPENROAD_RUN) -log $(LAYOUT_DIR)/logs/4_place.log flow/place.tcl
	$(PYTHON) scripts/layout_image.py $(LAYOUT_DIR)/4_place.def $(LAYOUT_DIR)/reports/4_place.png --tech-dir $(TECH)

.PHONY: floorplan scan place
floorplan: $(LAYOUT_DIR)/2_floorplan.odb
scan: $(LAYOUT_DIR)/3_scan.odb
place: $(LAYOUT_DIR)/4_place.odb

# Floorplan and scan targets on the placed design
CHECK_FLOORPLAN = DESIGN_DIR=$(LAYOUT_DIR) $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(LAYOUT_DIR)/4_place.odb
	$(CHECK_FLOORPLAN)

# The check must reject a copy with frame memory A mirrored about the x axis and in_valid moved to the north edge.
check-floorplan-selftest: $(LAYOUT_DIR)/4_place.odb
	mkdir -p $(LAYOUT_DIR)/logs
	@if CHECK_MUTATE="mirror_macro move_pin" $(CHECK_FLOORPLAN) > $(LAYOUT_DIR)/logs/check_floorplan_selftest.log 2>&1; then \
	  echo "check-floorplan-selftest: the bad copy passed"; exit 1; fi
	@grep -q '^MISS u_filter.u_frame_a.u_ram is MX' $(LAYOUT_DIR)/logs/check_floorplan_selftest.log \
	  && grep -q '^MISS u_filter.u_frame_a.u_ram has .* pins off the M4 tracks' $(LAYOUT_DIR)/logs/check_floorplan_selftest.log \
	  && grep -q '^MISS in_valid (pixel_in) is on the north edge' $(LAYOUT_DIR)/logs/check_floorplan_selftest.log \
	  || { echo "check-floorplan-selftest: expected misses not reported"; exit 1; }
	@grep '^MISS' $(LAYOUT_DIR)/logs/check_floorplan_selftest.log
	@echo "check-floorplan-selftest: bad copy rejected"

# Starting utilization against the specification's 53%
.PHONY: utilization
utilization: $(LAYOUT_DIR)/3_scan.odb
	DESIGN_DIR=$(LAYOUT_DIR) $(OPENROAD) -exit -no_splash scripts/check_utilization.tcl
