# Releases 1.2 to 1.5 rebuilt from their own scripts and compared with the committed DEF checksums

RELEASE_LAYOUTS = $(DESIGN) mce_eco mce_spare mce_eco2
RELEASE_CHECKSUMS = flow/release_defs.sha256
DEF_CHECKSUM = scripts/def_checksum.sh $(RELEASE_CHECKSUMS)

.PHONY: signoff-r15 signoff-r15-compare signoff-r15-selftest def-checksums
signoff-r15: final
	@status=0; $(MAKE) eco1-synth eco1-final spares-final eco2-synth eco2-final || status=1; \
	$(MAKE) signoff-r15-compare || status=1; \
	exit $$status

signoff-r15-compare:
	@status=0; for layout in $(RELEASE_LAYOUTS); do \
	  $(DEF_CHECKSUM) $$layout $(BUILD)/$$layout/6_final.def || status=1; done; \
	exit $$status

# Release 1.3's DEF under release 1.2's name must fail.
signoff-r15-selftest:
	@if $(DEF_CHECKSUM) $(DESIGN) $(BUILD)/mce_eco/6_final.def; then \
	  echo "signoff-r15-selftest: release 1.3's DEF passed as release 1.2's"; exit 1; fi
	@echo "signoff-r15-selftest: release 1.3's DEF rejected as release 1.2's"

# Written once from a build that is known good, and committed
def-checksums:
	@{ sed -n '1,/^# rebuild/p' $(RELEASE_CHECKSUMS); \
	  for layout in $(RELEASE_LAYOUTS); do \
	    echo "$$layout $$(sed '1,/^UNITS /d' $(BUILD)/$$layout/6_final.def | sha256sum | cut -d' ' -f1)"; done; \
	} > $(RELEASE_CHECKSUMS).new && mv $(RELEASE_CHECKSUMS).new $(RELEASE_CHECKSUMS)
