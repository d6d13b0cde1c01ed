# Synthesis

SYNTH_DIR = $(BUILD)/$(DESIGN)
ABC_DELAY_PS ?= 1176

# RTL from design.json, or every file under rtl/ with the package first until it exists. Behavioural
# SRAM models are left out, because the macros are read from Liberty as black boxes.
ifneq ($(wildcard design.json),)
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
else
RTL_FILES ?= $(wildcard rtl/mce_pkg.sv) $(filter-out rtl/mce_pkg.sv,$(wildcard rtl/*.sv))
RTL_INCLUDES ?=
endif
SYNTH_RTL = $(filter-out models/%,$(RTL_FILES))

SYNTH_ARGS ?= -noabc
ABC_SCRIPT ?= strash; &get -n; &fraig -x; &put; scorr; dc2; dretime; strash; &get -n; &dch -f; &nf {D}; &put; upsize {D}; dnsize {D}; stime -p
UNIT_STAT ?= 1

$(eval $(call content_stamp,synth,flow/synth.tcl flow/synth.mk $(wildcard design.json) $(SYNTH_RTL) $(STAMPS)/tech.sha256,$(SYNTH_ARGS) $(ABC_SCRIPT) $(ABC_DELAY_PS) $(UNIT_STAT)))

$(SYNTH_DIR)/1_synth.v: $(STAMPS)/synth.sha256 $(TECH)/tech.tcl
	@test -n "$(SYNTH_RTL)" || { echo "no RTL files"; exit 1; }
	mkdir -p $(SYNTH_DIR)/logs $(SYNTH_DIR)/reports
	TECH_TCL=$(TECH)/tech.tcl SYNTH_DIR=$(SYNTH_DIR) ABC_DELAY_PS=$(ABC_DELAY_PS) THREADS=$(THREADS) \
	  SYNTH_FILES="$(SYNTH_RTL)" SYNTH_INCLUDES="$(addprefix -I ,$(RTL_INCLUDES))" \
	  SYNTH_ARGS="$(SYNTH_ARGS)" ABC_SCRIPT="$(ABC_SCRIPT)" UNIT_STAT=$(UNIT_STAT) \
	  yosys -c flow/synth.tcl -q -l $(SYNTH_DIR)/logs/1_synth.log

.PHONY: synth
synth: $(SYNTH_DIR)/1_synth.v
