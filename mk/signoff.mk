# ============================================================================
# signoff.mk : both levels to GDS, sign-off and own checks
# ============================================================================

SIGNOFF_CORES ?= 8
SIGNOFF_DIR   := $(BUILD)/signoff

# Thread counts of a whole run, pinned so that it repeats: the slice's flow
# and the top's flow overlap (the top places and builds its tree on the
# slice's early views while the slice routes), and the slice's sign-off runs
# beside the top's detailed routing, so the three are set to share the
# machine's 15 cores for most of the run; the top's sign-off leaves room
# for the own measurements beside it (scan shift on four threads).
SIGNOFF_SLICE_THREADS ?= 8
SIGNOFF_TOP_THREADS   ?= 12
SIGNOFF_SLICE_JOBS    ?= 3
SIGNOFF_TOP_JOBS      ?= 10
SIGNOFF_SETTINGS = SLICE_THREADS=$(SIGNOFF_SLICE_THREADS) TOP_THREADS=$(SIGNOFF_TOP_THREADS) \
                   SCAN_THREADS=4 SYN_THREADS=4

.PHONY: signoff signoff-slice signoff-top signoff-own signoff-own-measure signoff-own-verdicts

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
# What the sign-off command doesn't measure: floorplan and scan rules (the
# top's also on its routed wires), the scan shift through every chain, the
# four-state check, the TDISP path, the targets and flat timing. The
# measurements need only the final databases; the verdicts of IR drop, the
# bench bounds and flat timing read the top's sign-off run as well.
OWN_MEASURE = check-floorplan check-floorplan-top check-floorplan-top-final check-floorplan-top-final-selftest \
              scan-shift-slice scan-shift-top xcheck check-tdisp-path \
              target-slvt target-utilization target-channels targets-measure-clock targets-measure-flat

signoff-own: $(SLICE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds
	@status=0; \
	$(MAKE) -k signoff-own-measure || status=1; \
	$(MAKE) -k signoff-own-verdicts || status=1; \
	exit $$status

signoff-own-measure:
	$(MAKE) -k $(OWN_MEASURE)

signoff-own-verdicts:
	$(MAKE) -k targets flat-timing TARGETS_MEASURE=no

# ----------------------------------------------------------------------------
# Everything
# ----------------------------------------------------------------------------
# First both levels to GDS side by side, with the slice's sign-off as soon as
# its GDS stands; then the top's sign-off beside the own measurements; then
# the own verdicts. Make goes on past a failure (-k), and the run fails at the
# end if any part did.
signoff:
	@status=0; \
	$(MAKE) -k -j3 $(SIGNOFF_SETTINGS) SIGNOFF_CORES=$(SIGNOFF_SLICE_JOBS) \
	  signoff-slice $(TOP_RESULTS)/6_final.gds || status=1; \
	$(MAKE) -k -j2 $(SIGNOFF_SETTINGS) SIGNOFF_CORES=$(SIGNOFF_TOP_JOBS) \
	  signoff-top signoff-own-measure || status=1; \
	$(MAKE) -k $(SIGNOFF_SETTINGS) signoff-own-verdicts || status=1; \
	echo "make signoff: $$( [ $$status = 0 ] && echo all parts passed || echo a part failed, see above)"; \
	exit $$status
