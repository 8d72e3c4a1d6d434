# Revision C: BPM disable mask, a functional ECO on revision B's routed design

REVC_DIR := build/revc
REVC_SRC := $(REVC_DIR)/src
REVC_STAMPS := $(REVC_DIR)/stamps
# Patches to copies of rtl/, tb/ and model/, applied in this order
REVC_PATCHES := $(wildcard eco/revc_rtl.patch eco/revc_model.patch eco/revc_tb.patch)
REVC_ORIGINALS := $(wildcard rtl/*.sv tb/*.sv model/*.sv)

.PHONY: revc-sources

revc-sources: $(REVC_SRC)/applied

$(REVC_STAMPS)/src.sha256: FORCE
	$(call content_stamp,$(REVC_ORIGINALS) $(REVC_PATCHES) eco/revc.mk)

# Copy the released files and apply the patches, replacing the copies at once
$(REVC_SRC)/applied: $(REVC_STAMPS)/src.sha256
	@rm -rf $(REVC_SRC).new && mkdir -p $(REVC_SRC).new
	@cp -r rtl tb model $(REVC_SRC).new/
	@for patch_file in $(REVC_PATCHES); do \
	    echo "revc: applying $$patch_file"; \
	    patch -p1 -s --no-backup-if-mismatch -d $(REVC_SRC).new < $$patch_file \
	        || { echo "FAIL: $$patch_file does not apply to the released files"; exit 1; }; \
	done
	@rm -rf $(REVC_SRC) && mv $(REVC_SRC).new $(REVC_SRC)
	@cp $< $@
