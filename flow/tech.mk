# Technology set-up

KIT ?= $(FLOW_HOME)/platforms/asap7
TECH = $(BUILD)/tech

TECH_KIT_FILES = \
  $(foreach corner,SS TT FF,$(foreach vt,RVT LVT, \
    $(KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib.gz \
    $(KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
    $(KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib.gz \
    $(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib \
    $(KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz)) \
  $(foreach ram,fakeram7_256x32 fakeram7_2048x39 fakeram7_64x28,$(KIT)/lib/NLDM/$(ram).lib $(KIT)/lef/$(ram).lef) \
  $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef $(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(KIT)/setRC.tcl $(KIT)/rcx_patterns.rules $(KIT)/KLayout/asap7.lyt $(KIT)/KLayout/asap7.lyp

$(eval $(call content_stamp,tech,flow/tech.sh flow/tech.mk $(TECH_KIT_FILES)))

$(TECH)/tech.tcl: $(STAMPS)/tech.sha256
	flow/tech.sh $(TECH)

.PHONY: tech
tech: $(TECH)/tech.tcl
