# ECO 1 on release 1.2's routed database
# The frozen design's RTL, bench and stage scripts stay as they are. The ECO patches a copy of the RTL and
# bench, synthesizes it as the equivalence reference, and edits the frozen 6_final.odb by script.

ECO_DIR = $(BUILD)/mce_eco
ECO_SRC = $(ECO_DIR)/src
ECO_DESIGN_JSON = $(ECO_SRC)/design.json
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
ECO_RUN = TECH_TCL=$(TECH)/tech.tcl DESIGN_DIR=$(ECO_DIR) START_DIR=$(LAYOUT_DIR) SDC_FILE=$(FUNC_SDC) \
  THREADS=$(THREADS) $(OPENROAD) -exit -no_splash -threads $(THREADS)

# Patched copy
$(eval $(call content_stamp,eco1_source,flow/eco1_source.sh eco/rtl.patch eco/tb.patch design.json $(RTL_FILES) $(ECO_BENCH_FILES)))

$(ECO_DESIGN_JSON): $(STAMPS)/eco1_source.sha256
	PYTHON=$(PYTHON) flow/eco1_source.sh $(ECO_SRC)

# Synthesis of the patched RTL, the equivalence reference
ECO_SYNTH_RTL = $(addprefix $(ECO_SRC)/,$(SYNTH_RTL))

$(eval $(call content_stamp,eco1_synth,flow/synth.tcl flow/synth.mk $(STAMPS)/eco1_source.sha256 $(STAMPS)/tech.sha256,$(SYNTH_ARGS) $(ABC_SCRIPT) $(ABC_DELAY_PS) $(UNIT_STAT)))

$(ECO_DIR)/1_synth.v: $(STAMPS)/eco1_synth.sha256 $(TECH)/tech.tcl | $(ECO_DESIGN_JSON)
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	TECH_TCL=$(TECH)/tech.tcl SYNTH_DIR=$(ECO_DIR) ABC_DELAY_PS=$(ABC_DELAY_PS) THREADS=$(THREADS) \
	  SYNTH_FILES="$(ECO_SYNTH_RTL)" SYNTH_INCLUDES="$(addprefix -I ,$(RTL_INCLUDES))" \
	  SYNTH_ARGS="$(SYNTH_ARGS)" ABC_SCRIPT="$(ABC_SCRIPT)" UNIT_STAT=$(UNIT_STAT) \
	  yosys -c flow/synth.tcl -q -l $(ECO_DIR)/logs/1_synth.log

# Equivalence reference
# Against the whole new synthesis, whose ABC run restructures logic far from the change, the proof of
# five registers in u_lane1.s6_a stayed undecided. The reference is therefore the frozen synthesis with
# the D cones of the registers that the patch changes taken from the new one: the new STATUS bit, read
# data bit 3 (the STATUS read) and hrdata bits 8 and 9 (the ID revision). A register left out would
# keep its old function there and fail the proof against the ECO layout.
ECO_REGISTERS = u_regs.table_reject_q_reg reg_rdata[3]_reg hrdata[8]_reg hrdata[9]_reg

$(ECO_DIR)/1_reference.v: $(ECO_DIR)/1_synth.v $(SYNTH_DIR)/1_synth.v scripts/eco_reference.py
	$(PYTHON) scripts/eco_reference.py $(SYNTH_DIR)/1_synth.v $(ECO_DIR)/1_synth.v $@ --registers $(foreach register,$(ECO_REGISTERS),'$(register)')

# Edits, placement of the new cells and routing of the touched nets on the frozen final database
$(eval $(call content_stamp,eco1_layout,flow/eco1.tcl flow/eco1_ports.tcl scripts/port_query.tcl scripts/wide_wires.tcl flow/route_common.tcl $(STAMPS)/final.sha256))
$(eval $(call content_stamp,eco1_final,flow/final.tcl flow/stream_gds.py $(STAMPS)/eco1_layout.sha256))

$(ECO_DIR)/5_eco.odb: $(STAMPS)/eco1_layout.sha256 | $(LAYOUT_DIR)/6_final.odb
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(ECO_RUN) -log $(ECO_DIR)/logs/5_eco.log flow/eco1.tcl

# Fill, views and extraction as for the frozen design
$(ECO_DIR)/6_final.odb: $(STAMPS)/eco1_final.sha256 | $(ECO_DIR)/5_eco.odb
	$(ECO_RUN) -log $(ECO_DIR)/logs/6_final.log flow/final.tcl
	$(KLAYOUT) -zz -rd tech_file=$(TECH)/asap7.lyt -rd def_file=$(ECO_DIR)/6_final.def \
	  -rd cell_gds="$(wildcard $(TECH)/asap7sc7p5t_28_*_220121a.gds)" -rd top=$(DESIGN) \
	  -rd out_file=$(ECO_DIR)/6_final.gds -r flow/stream_gds.py \
	  > $(ECO_DIR)/logs/6_gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/6_gds.log; exit 1; }

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb

.PHONY: eco1-source eco1-synth eco1-layout eco1-final
eco1-source: $(ECO_DESIGN_JSON)
eco1-synth: $(ECO_DIR)/1_synth.v $(ECO_DIR)/1_reference.v
eco1-layout: $(ECO_DIR)/5_eco.odb
eco1-final: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.gds

# Sign-off of the ECO
SIGNOFF_ECO = signoff run signoff/mce_eco1.toml -j $(THREADS) -D build=$(BUILD)

# The project's own checks on the ECO layout
ECO_CHECKS_DIR = $(CHECKS_DIR)/eco1
ECO_OWN_CHECKS = eco1-vt eco1-scan-sim eco1-fourstate-rtl eco1-fourstate-netlist eco1-clock-report \
  eco1-clock-activity eco1-check-floorplan eco1-utilization eco1-check-ports
ECO_LAYOUT_REPORTS = eco1-picture eco1-cell-report

.PHONY: $(ECO_OWN_CHECKS) $(ECO_LAYOUT_REPORTS) eco1-check-ports-frozen

eco1-vt: $(ECO_DIR)/1_synth.v
	$(PYTHON) scripts/vt_report.py $(wildcard $(ECO_DIR)/1_synth.v $(ECO_DIR)/[5-9]_*.odb $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.gds)

eco1-scan-sim:
	@$(MAKE) --no-print-directory scan-sim SCAN_STAGE_DIR=$(ECO_DIR) SCAN_DIR=$(ECO_CHECKS_DIR)/scan

eco1-fourstate-rtl: $(ECO_DESIGN_JSON)
	DESIGN_JSON=$(ECO_DESIGN_JSON) $(FOURSTATE_SIM) $(ECO_CHECKS_DIR)/fourstate/run

eco1-fourstate-netlist: $(ECO_DESIGN_JSON)
	DESIGN_JSON=$(ECO_DESIGN_JSON) $(FOURSTATE_SIM) $(ECO_CHECKS_DIR)/fourstate/netlist --netlist $(ECO_DIR)/6_final.v

eco1-clock-report:
	@$(MAKE) --no-print-directory clock-report LAYOUT_DIR=$(ECO_DIR)

eco1-clock-activity: $(ECO_DESIGN_JSON)
	DESIGN_JSON=$(ECO_DESIGN_JSON) $(CLOCK_ACTIVITY) $(ECO_CHECKS_DIR)/clock_activity/run

# The ECO moves no start cell, so the placed floorplan checks read the frozen 4_place.odb's successor: the
# ECO's final database, through the same script.
eco1-check-floorplan:
	DESIGN_DIR=$(ECO_DIR) DATABASE=$(ECO_DIR)/6_final.odb $(OPENROAD) -exit -no_splash -threads $(THREADS) scripts/check_floorplan.tcl

# Starting utilization is the frozen design's: the ECO keeps its floorplan and scan netlist.
eco1-utilization:
	@$(MAKE) --no-print-directory utilization

# Port isolation on the ECO layout, and on release 1.2's layout, where the check must fail and name
# in_ready (shared with the logic behind in_valid) and scan_in[0] (112 um from its pin). The check reads
# the TT Liberty files to judge each port's cell by its function.
CHECK_PORTS = TECH_TCL=$(TECH)/tech.tcl $(OPENROAD) -exit -no_splash scripts/check_ports.tcl

eco1-check-ports: $(TECH)/tech.tcl
	DATABASE=$(ECO_DIR)/6_final.odb $(CHECK_PORTS)

eco1-check-ports-frozen: $(TECH)/tech.tcl
	@mkdir -p $(ECO_CHECKS_DIR)
	@if DATABASE=$(LAYOUT_DIR)/6_final.odb $(CHECK_PORTS) \
	    > $(ECO_CHECKS_DIR)/check_ports_frozen.log 2>&1; then \
	  echo "eco1-check-ports-frozen: release 1.2's layout passed"; exit 1; fi
	@grep -q '^MISS output in_ready (shared' $(ECO_CHECKS_DIR)/check_ports_frozen.log \
	  && grep -q '^MISS input scan_in\[0\] (far' $(ECO_CHECKS_DIR)/check_ports_frozen.log \
	  || { cat $(ECO_CHECKS_DIR)/check_ports_frozen.log; echo "eco1-check-ports-frozen: the known misses were not reported"; exit 1; }
	@grep -E '^(MISS|check-ports)' $(ECO_CHECKS_DIR)/check_ports_frozen.log | tail -3
	@echo "eco1-check-ports-frozen: release 1.2's layout rejected"

eco1-picture: eco1-final
	$(PYTHON) scripts/routed_image.py $(ECO_DIR)/6_final.def $(ECO_DIR)/reports/6_final.png --tech-dir $(TECH)

eco1-cell-report: eco1-final
	@DESIGN_DIR=$(ECO_DIR) $(OPENROAD) -exit -no_splash scripts/cell_report.tcl > $(ECO_DIR)/reports/cell_report.txt; \
	  status=$$?; sed -n '/^origin /,$$p' $(ECO_DIR)/reports/cell_report.txt; exit $$status
