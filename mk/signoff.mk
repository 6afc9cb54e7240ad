# ============================================================================
# signoff.mk : both levels to GDS, sign-off and own checks
# ============================================================================

SIGNOFF_CORES ?= 8
SIGNOFF_DIR   := $(BUILD)/signoff

.PHONY: signoff signoff-slice signoff-top signoff-own

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
# The slice's run must stand under build/signoff before the top's, which
# reads its verdict for the levels check. A failing run does not stop the
# rest: each failure is reported at the end.
signoff-slice: $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)
	set -o pipefail; $(SIGNOFF) run signoff/atc_slice.toml -j $(SIGNOFF_CORES) | tee $(BUILD)/signoff_atc_slice.log

signoff-top: $(TOP_RESULTS)/6_final.gds
	set -o pipefail; $(SIGNOFF) run signoff/hazel_atc.toml -j $(SIGNOFF_CORES) | tee $(BUILD)/signoff_hazel_atc.log

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# What the sign-off command doesn't measure: floorplan and scan rules, the
# scan shift through every chain, the four-state check, the TDISP path,
# the targets and flat timing.
signoff-own: $(SLICE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds
	$(MAKE) -k check-floorplan check-floorplan-top scan-shift-slice scan-shift-top \
	  xcheck check-tdisp-path targets flat-timing

# ----------------------------------------------------------------------------
# Everything
# ----------------------------------------------------------------------------
signoff:
	@status=0; \
	$(MAKE) signoff-slice || status=1; \
	$(MAKE) signoff-top   || status=1; \
	$(MAKE) signoff-own   || status=1; \
	exit $$status
