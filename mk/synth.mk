# ============================================================================
# synth.mk : Yosys synthesis of the slice and the top
# ============================================================================

SYN_DIR        := $(BUILD)/syn
SYN_SCRIPT     := syn/synth.tcl
SYN_THREADS    ?= 4
SYN_VT         ?= LVT RVT SLVT
SYN_PERIOD_PS  ?= 1000
SYN_GATE_MIN   ?= 8
YOSYS          ?= yosys

# Miss-tracker entries per slice, 8 to 24
MISS_ENTRIES   ?= 8

COMMON_RTL     := rtl/common/atc_pkg.sv $(filter-out rtl/common/atc_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SLICE_RTL      := $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL        := $(sort $(wildcard rtl/top/*.sv))

SYN_SLICE_NETLIST := $(SYN_DIR)/atc_slice/atc_slice.v
SYN_TOP_NETLIST   := $(SYN_DIR)/hazel_atc/hazel_atc.v

.PHONY: synth synth-slice synth-top FORCE

FORCE:

synth: synth-slice synth-top
synth-slice: $(SYN_SLICE_NETLIST)
synth-top: $(SYN_TOP_NETLIST)

# ----------------------------------------------------------------------------
# Settings stamp: a changed setting on the command line reruns synthesis
# ----------------------------------------------------------------------------

$(SYN_DIR)/%/settings: FORCE
	@mkdir -p $(@D)
	@echo "MISS_ENTRIES=$(MISS_ENTRIES) SYN_VT=$(SYN_VT) SYN_PERIOD_PS=$(SYN_PERIOD_PS) SYN_GATE_MIN=$(SYN_GATE_MIN)" > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# ----------------------------------------------------------------------------
# Slice: its own RTL and the shared wrappers
# ----------------------------------------------------------------------------

$(SYN_SLICE_NETLIST): $(SYN_SCRIPT) $(COMMON_RTL) $(SLICE_RTL) $(SYN_DIR)/atc_slice/settings
	SYN_DESIGN=atc_slice SYN_OUT_DIR=$(@D) SYN_VT="$(SYN_VT)" SYN_PERIOD_PS=$(SYN_PERIOD_PS) \
	SYN_THREADS=$(SYN_THREADS) SYN_GATE_MIN=$(SYN_GATE_MIN) SYN_BLACKBOXES="" \
	SYN_PARAMS="MISS_ENTRIES $(MISS_ENTRIES)" SYN_FILES="$(COMMON_RTL) $(SLICE_RTL)" \
	$(YOSYS) -c $(SYN_SCRIPT) -l $(@D)/synth.log > /dev/null
	@cat $(@D)/cells.rpt

# ----------------------------------------------------------------------------
# Top: atc_slice is a black box, read from its RTL for its ports alone
# ----------------------------------------------------------------------------

$(SYN_TOP_NETLIST): $(SYN_SCRIPT) $(COMMON_RTL) $(TOP_RTL) $(SLICE_RTL) $(SYN_DIR)/hazel_atc/settings
	SYN_DESIGN=hazel_atc SYN_OUT_DIR=$(@D) SYN_VT="$(SYN_VT)" SYN_PERIOD_PS=$(SYN_PERIOD_PS) \
	SYN_THREADS=$(SYN_THREADS) SYN_GATE_MIN=$(SYN_GATE_MIN) SYN_BLACKBOXES="atc_slice" \
	SYN_PARAMS="" SYN_FILES="$(COMMON_RTL) $(TOP_RTL) $(SLICE_RTL)" \
	$(YOSYS) -c $(SYN_SCRIPT) -l $(@D)/synth.log > /dev/null
	@cat $(@D)/cells.rpt
