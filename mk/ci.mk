# ============================================================================
# ci.mk : the checks that run on every landing
# ============================================================================

CI_DIR     := $(BUILD)/ci
SIGNOFF    ?= signoff

.PHONY: ci ci-bench ci-rev2-bench ci-coverage ci-early ci-own ci-mutants-slice ci-mutants-top

# The mutant runs come first, since they take longest and make starts the
# prerequisites in this order: the top's takes eight threads, the slice's four.
ci: ci-mutants-top ci-mutants-slice ci-bench ci-coverage ci-slice ci-early ci-own ci-rev2-bench

# ----------------------------------------------------------------------------
# Lock, design and bench at both levels
# ----------------------------------------------------------------------------

ci-bench:
	$(SIGNOFF) run signoff/atc_slice.toml --only lock,design,bench --out $(CI_DIR)/slice_bench
	$(SIGNOFF) run signoff/hazel_atc.toml --only lock,design,bench --out $(CI_DIR)/top_bench

# Revision 2 on the patched copy of the RTL and testbench
ci-rev2-bench: rev2-copy
	$(SIGNOFF) run signoff/hazel_atc_rev2.toml --only lock,design,bench --out $(CI_DIR)/rev2_bench

# ----------------------------------------------------------------------------
# Line and branch coverage at both levels, from RTL freeze on
# ----------------------------------------------------------------------------

ci-coverage:
	$(SIGNOFF) run signoff/atc_slice.toml --only coverage -j 2 --out $(CI_DIR)/slice_coverage
	$(SIGNOFF) run signoff/hazel_atc.toml --only coverage -j 2 --out $(CI_DIR)/top_coverage

# ----------------------------------------------------------------------------
# Mutants at both levels
# ----------------------------------------------------------------------------

ci-mutants-slice:
	$(SIGNOFF) run signoff/atc_slice.toml --only mutants -j 4 --out $(CI_DIR)/slice_mutants

ci-mutants-top:
	$(SIGNOFF) run signoff/hazel_atc.toml --only mutants -j 8 --out $(CI_DIR)/top_mutants

# ----------------------------------------------------------------------------
# Constraints held to the limits before routing
# ----------------------------------------------------------------------------

# The slice on its placed database, the top on its synthesized netlist
ci-early: ci-slice synth-top
	$(SIGNOFF) run signoff/atc_slice.toml --early $(SLICE_RESULTS)/5_global_place.odb --out $(CI_DIR)/slice_early
	$(SIGNOFF) run signoff/hazel_atc.toml --early $(SYN_TOP_NETLIST) --out $(CI_DIR)/top_early

# ----------------------------------------------------------------------------
# Own checks, each seen to fail once on its bad input
# ----------------------------------------------------------------------------

ci-own: synth-top
	$(MAKE) xcheck check-tdisp-path check-tdisp-path-selftest stage-log-selftest
