# ECO 2 in metal alone on release 1.4's routed database (release 1.5)
# Release 1.4's layout, and the scripts of releases 1.2 to 1.4, stay as they are. ECO 2 patches a copy of
# the RTL and bench after ECO 1's patches, synthesizes it for the changed registers' cones, and connects
# spare gates of release 1.4 by a scripted metal-only stage.

ECO2_DIR = $(BUILD)/mce_eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_DESIGN_JSON = $(ECO2_SRC)/design.json
ECO2_START = $(BUILD)/mce_spare
ECO2_RUN = TECH_TCL=$(TECH)/tech.tcl DESIGN_DIR=$(ECO2_DIR) START_DIR=$(ECO2_START) SDC_FILE=$(FUNC_SDC) \
  THREADS=$(THREADS) $(OPENROAD) -exit -no_splash -threads $(THREADS)

# Patched copy: ECO 1's patches, then ECO 2's
$(eval $(call content_stamp,eco2_source,flow/eco2_source.sh eco/rtl.patch eco/tb.patch eco/rtl2.patch eco/tb2.patch design.json $(RTL_FILES) $(ECO_BENCH_FILES)))

$(ECO2_DESIGN_JSON): $(STAMPS)/eco2_source.sha256
	PYTHON=$(PYTHON) flow/eco2_source.sh $(ECO2_SRC)

# Synthesis of the patched RTL, for the changed cones
ECO2_SYNTH_RTL = $(addprefix $(ECO2_SRC)/,$(SYNTH_RTL))

$(eval $(call content_stamp,eco2_synth,flow/synth.tcl flow/synth.mk $(STAMPS)/eco2_source.sha256 $(STAMPS)/tech.sha256,$(SYNTH_ARGS) $(ABC_SCRIPT) $(ABC_DELAY_PS) $(UNIT_STAT)))

$(ECO2_DIR)/1_synth.v: $(STAMPS)/eco2_synth.sha256 $(TECH)/tech.tcl | $(ECO2_DESIGN_JSON)
	mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	TECH_TCL=$(TECH)/tech.tcl SYNTH_DIR=$(ECO2_DIR) ABC_DELAY_PS=$(ABC_DELAY_PS) THREADS=$(THREADS) \
	  SYNTH_FILES="$(ECO2_SYNTH_RTL)" SYNTH_INCLUDES="$(addprefix -I ,$(RTL_INCLUDES))" \
	  SYNTH_ARGS="$(SYNTH_ARGS)" ABC_SCRIPT="$(ABC_SCRIPT)" UNIT_STAT=$(UNIT_STAT) \
	  yosys -c flow/synth.tcl -q -l $(ECO2_DIR)/logs/1_synth.log

# Equivalence reference: release 1.4's reference (ECO 1's, flow/eco1.mk) with only the D cones of the
# bus slave's state, hreadyout, hresp and hrdata registers taken from the new synthesis. ECO 1's cells in
# that reference carry the prefix eco_reference., which this step renames eco1_reference. first, so that
# no name of ECO 1's cones meets one of ECO 2's.
ECO2_REGISTERS = $(foreach bit,0 1 2 3 4 5,u_ahb.state_q[$(bit)]_reg) hreadyout_reg hresp_reg \
  $(foreach bit,$(shell seq 0 31),hrdata[$(bit)]_reg)

$(ECO2_DIR)/1_reference.v: $(ECO2_DIR)/1_synth.v $(ECO_DIR)/1_reference.v scripts/eco_reference.py
	sed 's/eco_reference\./eco1_reference./g' $(ECO_DIR)/1_reference.v > $(ECO2_DIR)/1_release14_reference.v
	$(PYTHON) scripts/eco_reference.py $(ECO2_DIR)/1_release14_reference.v $(ECO2_DIR)/1_synth.v $@ \
	  --registers $(foreach register,$(ECO2_REGISTERS),'$(register)')

.PHONY: eco2-source eco2-synth
eco2-source: $(ECO2_DESIGN_JSON)
eco2-synth: $(ECO2_DIR)/1_synth.v $(ECO2_DIR)/1_reference.v

# Metal-only stage on release 1.4's final database, then fill (none is added), extraction and GDS as for
# the earlier layouts
$(eval $(call content_stamp,eco2_layout,flow/eco2.tcl flow/spares_mix.tcl scripts/wide_wires.tcl flow/route_common.tcl $(STAMPS)/spares_final.sha256))
$(eval $(call content_stamp,eco2_final,flow/final.tcl flow/stream_gds.py $(STAMPS)/eco2_layout.sha256))

$(ECO2_DIR)/5_eco.odb: $(STAMPS)/eco2_layout.sha256 | $(ECO2_START)/6_final.odb
	mkdir -p $(ECO2_DIR)/logs $(ECO2_DIR)/reports
	$(ECO2_RUN) -log $(ECO2_DIR)/logs/5_eco.log flow/eco2.tcl

$(ECO2_DIR)/6_final.odb: $(STAMPS)/eco2_final.sha256 | $(ECO2_DIR)/5_eco.odb
	$(ECO2_RUN) -log $(ECO2_DIR)/logs/6_final.log flow/final.tcl
	$(KLAYOUT) -zz -rd tech_file=$(TECH)/asap7.lyt -rd def_file=$(ECO2_DIR)/6_final.def \
	  -rd cell_gds="$(wildcard $(TECH)/asap7sc7p5t_28_*_220121a.gds)" -rd top=$(DESIGN) \
	  -rd out_file=$(ECO2_DIR)/6_final.gds -r flow/stream_gds.py \
	  > $(ECO2_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(ECO2_DIR)/logs/6_gds.log; exit 1; }

$(ECO2_DIR)/6_final.gds: $(ECO2_DIR)/6_final.odb

.PHONY: eco2-layout eco2-final
eco2-layout: $(ECO2_DIR)/5_eco.odb
eco2-final: eco2-source $(ECO2_DIR)/6_final.odb $(ECO2_DIR)/6_final.gds

# Sign-off of release 1.5
SIGNOFF_ECO2 = signoff run signoff/mce_eco2.toml -j $(THREADS) -D build=$(BUILD)

# The project's own checks on release 1.5
ECO2_CHECKS_DIR = $(CHECKS_DIR)/eco2
ECO2_OWN_CHECKS = eco2-vt eco2-scan-sim eco2-fourstate-rtl eco2-fourstate-netlist eco2-clock-report \
  eco2-clock-activity eco2-check-floorplan eco2-utilization eco2-check-ports check-spares-used \
  check-spares-used-selftest
ECO2_LAYOUT_REPORTS = eco2-picture eco2-cell-report eco2-paths eco2-net-diff

.PHONY: $(ECO2_OWN_CHECKS) $(ECO2_LAYOUT_REPORTS)

eco2-vt:
	$(PYTHON) scripts/vt_report.py $(wildcard $(ECO2_DIR)/[5-9]_*.odb $(ECO2_DIR)/6_final.v $(ECO2_DIR)/6_final.gds)

eco2-scan-sim:
	@$(MAKE) --no-print-directory scan-sim SCAN_STAGE_DIR=$(ECO2_DIR) SCAN_DIR=$(ECO2_CHECKS_DIR)/scan

eco2-fourstate-rtl: $(ECO2_DESIGN_JSON)
	DESIGN_JSON=$(ECO2_DESIGN_JSON) $(FOURSTATE_SIM) $(ECO2_CHECKS_DIR)/fourstate/run

eco2-fourstate-netlist: $(ECO2_DESIGN_JSON)
	DESIGN_JSON=$(ECO2_DESIGN_JSON) $(FOURSTATE_SIM) $(ECO2_CHECKS_DIR)/fourstate/netlist --netlist $(ECO2_DIR)/6_final.v

eco2-clock-report:
	@$(MAKE) --no-print-directory clock-report LAYOUT_DIR=$(ECO2_DIR)

eco2-clock-activity: $(ECO2_DESIGN_JSON)
	DESIGN_JSON=$(ECO2_DESIGN_JSON) $(CLOCK_ACTIVITY) $(ECO2_CHECKS_DIR)/clock_activity/run

eco2-check-floorplan:
	DESIGN_DIR=$(ECO2_DIR) DATABASE=$(ECO2_DIR)/6_final.odb $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

# Starting utilization is release 1.2's: every later release keeps its floorplan and scan netlist.
eco2-utilization:
	@$(MAKE) --no-print-directory utilization

eco2-check-ports: $(TECH)/tech.tcl
	DATABASE=$(ECO2_DIR)/6_final.odb $(CHECK_PORTS)

eco2-picture: eco2-final
	$(PYTHON) scripts/routed_image.py $(ECO2_DIR)/6_final.def $(ECO2_DIR)/reports/6_final.png --tech-dir $(TECH)

eco2-cell-report: eco2-final
	@DESIGN_DIR=$(ECO2_DIR) $(OPENROAD) -exit -no_splash scripts/cell_report.tcl > $(ECO2_DIR)/reports/cell_report.txt; \
	  status=$$?; sed -n '/^origin /,$$p' $(ECO2_DIR)/reports/cell_report.txt; exit $$status

# Slack of the changed bus registers and the used spares' slew and load, one corner a session, on release
# 1.5 and on release 1.4 for comparison
eco2-paths: eco2-final
	@for corner in SS TT FF; do \
	  for layout in $(ECO2_START) $(ECO2_DIR); do \
	    used=; [ $$layout = $(ECO2_DIR) ] && used=SPARES_USED=$(ECO2_DIR)/reports/5_spares_used.rpt; \
	    env TECH_TCL=$(TECH)/tech.tcl CORNER=$$corner DATABASE=$$layout/6_final.odb SDC_FILE=$(FUNC_SDC) \
	      SPEF=$$layout/6_final.spef $$used \
	      $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/eco2_paths.tcl \
	      > $(ECO2_DIR)/reports/eco2_paths_$${corner}_$$(basename $$layout).rpt || exit 1; \
	    grep -E '^eco2-(paths: [A-Z]+ worst|spare)' $(ECO2_DIR)/reports/eco2_paths_$${corner}_$$(basename $$layout).rpt \
	      | sed "s|^|$$(basename $$layout): |"; \
	  done; \
	done

# Nets whose pins or wires differ from release 1.4's, to set against the sign-off command's nets_rerouted
eco2-net-diff: eco2-final
	$(PYTHON) scripts/def_net_diff.py $(ECO2_START)/6_final.def $(ECO2_DIR)/6_final.def \
	  --list $(ECO2_DIR)/reports/eco2_net_diff.txt

# Masks of the metal respin: the GDS layers whose drawn shapes differ from release 1.4's, with every
# placed cell required to be the same. The self-test compares releases 1.3 and 1.4, whose placed cells
# differ by the spares, and must fail.
GDS_LAYER_DIFF = $(PYTHON) scripts/gds_layer_diff.py --top $(DESIGN) --lyt $(TECH)/asap7.lyt

.PHONY: eco2-mask-diff eco2-mask-diff-selftest
eco2-mask-diff: eco2-final
	$(GDS_LAYER_DIFF) $(ECO2_START)/6_final.gds $(ECO2_DIR)/6_final.gds > $(ECO2_DIR)/reports/eco2_mask_diff.txt; \
	  status=$$?; cat $(ECO2_DIR)/reports/eco2_mask_diff.txt; exit $$status

eco2-mask-diff-selftest:
	@mkdir -p $(ECO2_CHECKS_DIR); log=$(ECO2_CHECKS_DIR)/mask_diff_selftest.log; \
	if $(GDS_LAYER_DIFF) $(ECO_DIR)/6_final.gds $(ECO2_START)/6_final.gds > $$log 2>&1; then \
	  cat $$log; echo "eco2-mask-diff-selftest: releases 1.3 and 1.4 passed"; exit 1; fi; \
	grep -q 'FAIL, the placed cells differ' $$log || { cat $$log; echo "eco2-mask-diff-selftest: no failure reported"; exit 1; }; \
	grep -E 'placed cells|FAIL' $$log; echo "eco2-mask-diff-selftest: releases 1.3 and 1.4 rejected"
