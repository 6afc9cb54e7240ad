# ============================================================================
# checks.mk : own checks of targets that signoff does not measure
# ============================================================================

.PHONY: check-tdisp-path check-tdisp-path-selftest xcheck stage-log-selftest

STA ?= sta

# No combinational path from the TDISP port to the response ports
check-tdisp-path: $(BUILD)/syn/hazel_atc/hazel_atc.v
	CHECK_NETLIST=$< $(STA) -no_splash -exit scripts/check_tdisp_path.tcl 2>&1 | grep "^TDISP PATH"; exit $${PIPESTATUS[0]}

# The check must fail on a netlist with a buffer from tdisp_valid to a response
check-tdisp-path-selftest:
	if CHECK_NETLIST=tests/cases/tdisp_comb_path.v $(STA) -no_splash -exit scripts/check_tdisp_path.tcl > $(BUILD)/tdisp_selftest.log 2>&1; then \
	  echo "selftest: the check passed a path from tdisp_valid"; exit 1; fi
	grep "^TDISP PATH FAIL" $(BUILD)/tdisp_selftest.log
	@echo "selftest: the check fails on the bad netlist, as it must"

# Four-state run: no control output unknown after reset
xcheck:
	bash scripts/xcheck.sh

# ----------------------------------------------------------------------------
# Flow stage logs: an error line fails a stage unless the stage handled it
# ----------------------------------------------------------------------------
stage-log-selftest:
	scripts/stage_log.sh tests/cases/stage_log/handled.log
	@echo "selftest: an error that the stage names as handled passes"
	@for case in unhandled other_handled; do \
	  if scripts/stage_log.sh tests/cases/stage_log/$$case.log; then \
	    echo "selftest: the check passed $$case.log"; exit 1; fi; \
	  echo "selftest: $$case.log fails, as it must"; \
	done
