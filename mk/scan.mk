# ============================================================================
# scan.mk : scan shift simulation of the final netlists
# ============================================================================

SCAN_SLICE_NETLIST ?= $(BUILD)/flow/atc_slice/results/6_final.v
SCAN_TOP_NETLIST   ?= $(BUILD)/flow/hazel_atc/results/6_final.v
SCAN_KIT_MODELS    ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_THREADS       ?= $(NUM_CORES)
SCAN_BUILD         := $(BUILD)/scan_shift

SCAN_SHIFT = python3 scripts/scan_shift/scan_shift.py --kit $(SCAN_KIT_MODELS) --threads $(SCAN_THREADS)

.PHONY: scan-shift-slice scan-shift-top scan-shift-selftest

# ----------------------------------------------------------------------------
# Flush through every chain
# ----------------------------------------------------------------------------

scan-shift-slice:
	$(SCAN_SHIFT) --top atc_slice --netlist $(SCAN_SLICE_NETLIST) --work $(SCAN_BUILD)/atc_slice

# The slices are verilated once as a block and placed four times
scan-shift-top:
	$(SCAN_SHIFT) --top hazel_atc --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_SLICE_NETLIST) \
	  --block atc_slice --verilator-option=-fno-dfg --work $(SCAN_BUILD)/hazel_atc

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The check must fail on a copy of the slice with one SI moved to another
# chain and one SE tied low. The second fault leaves the chain whole, so only
# the simulation can find it.
SCAN_SELFTEST = $(SCAN_BUILD)/selftest

scan-shift-selftest:
	@mkdir -p $(SCAN_SELFTEST)
	python3 scripts/scan_shift/cell_models.py --kit $(SCAN_KIT_MODELS) --output $(SCAN_SELFTEST)/cells.v
	python3 scripts/scan_shift/break_chain.py --netlist $(SCAN_SLICE_NETLIST) --models $(SCAN_SELFTEST)/cells.v \
	  --models scripts/scan_shift/sram_models.v --output $(SCAN_SELFTEST)/atc_slice_broken.v
	if $(SCAN_SHIFT) --top atc_slice --netlist $(SCAN_SELFTEST)/atc_slice_broken.v \
	     --work $(SCAN_SELFTEST)/run > $(SCAN_SELFTEST)/run.log 2>&1; then \
	  echo "selftest: the check passed the broken slice"; exit 1; fi
	grep "^FAIL\|^SCAN SHIFT" $(SCAN_SELFTEST)/run.log
	grep -qE "^FAIL chain 1: [0-9]+ (samples differ|unknown samples)" $(SCAN_SELFTEST)/run.log \
	  || { echo "selftest: the simulation missed the moved SI"; exit 1; }
	grep -qE "^FAIL chain 3: [0-9]+ (samples differ|unknown samples)" $(SCAN_SELFTEST)/run.log \
	  || { echo "selftest: the simulation missed the SE tied low"; exit 1; }
	@echo "selftest: the check fails on both faults, as it must"
