# ------------------------------------------------------------------
# recovery.mk    Release 1.2: power recovery ECO on release 1.1
# ------------------------------------------------------------------

RECOVERY_DIR     := $(BUILD)/recovery
RECOVERY_PNR     := $(RECOVERY_DIR)/pnr
RECOVERY_PATCHES := $(ECO_PATCHES) eco/recovery/rtl.patch $(wildcard eco/recovery/tb.patch eco/recovery/model.patch)
RECOVERY_LIST    := $(RECOVERY_DIR)/rtl.f
RECOVERY_SYNTH   := $(RECOVERY_DIR)/synth/$(DESIGN_TOP).v

.PHONY: recovery-sources recovery-synth

ifeq ($(LAYOUT_FROZEN),)

# ------------------------------------------------------------------
# Patched copies
# ------------------------------------------------------------------

# Release 1.1's patches first, then this ECO's, each exactly.
$(RECOVERY_DIR)/sources.stamp: FORCE
	$(call stamp,$(wildcard rtl/* tb/* model/*) $(RECOVERY_PATCHES),)

$(RECOVERY_LIST): $(RECOVERY_DIR)/sources.stamp
	rm -rf $(RECOVERY_DIR)/rtl $(RECOVERY_DIR)/tb $(RECOVERY_DIR)/model
	cp -r rtl tb model $(RECOVERY_DIR)/
	for patch in $(RECOVERY_PATCHES); do \
	  patch -d $(RECOVERY_DIR) -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	sed 's|^rtl/|$(RECOVERY_DIR)/rtl/|' $(RECOVERY_DIR)/rtl/files.f > $@

recovery-sources: $(RECOVERY_LIST)

# The whole twice-patched RTL by the release's own synthesis script: the
# reference of the equivalence proofs
recovery-synth: $(RECOVERY_LIST)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(RECOVERY_DIR)/synth RTL_FILELIST=$(RECOVERY_LIST)

endif

include eco/recovery/checks.mk
