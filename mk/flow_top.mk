# ============================================================================
# flow_top.mk : hazel_atc floorplan, power grid and placement
# ============================================================================

TOP_FLOW_DIR    := flow/hazel_atc
TOP_BUILD       := $(BUILD)/flow/hazel_atc
TOP_RESULTS     := $(TOP_BUILD)/results
TOP_REPORTS     := $(TOP_BUILD)/reports
TOP_LOGS        := $(TOP_BUILD)/logs

# Inputs: the synthesized top with atc_slice as a black box, and the slice's
# abstract and slow-corner timing view
TOP_FLOW_NETLIST ?= $(BUILD)/syn/hazel_atc/hazel_atc.v
TOP_FLOW_SDC     ?= constraints/hazel_atc.func.sdc
TOP_SLICE_LEF    ?= $(BUILD)/flow/atc_slice/results/atc_slice.lef
TOP_SLICE_LIB    ?= $(BUILD)/flow/atc_slice/results/atc_slice_ss.lib
TOP_VT_TAGS      ?= L R SL

OPENROAD        ?= openroad
TOP_OPENROAD     = $(OPENROAD) -no_init -exit -threads $(NUM_CORES)

export FLOW_HOME
TOP_ENV = TOP_RESULT_DIR=$(TOP_RESULTS) TOP_REPORT_DIR=$(TOP_REPORTS) \
          TOP_NETLIST=$(TOP_FLOW_NETLIST) TOP_SDC="$(TOP_FLOW_SDC)" \
          TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIB=$(TOP_SLICE_LIB) TOP_VT_TAGS="$(TOP_VT_TAGS)"

TOP_VIEWS  = $(TOP_FLOW_NETLIST) $(TOP_FLOW_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_FLOW_DIR)/setup.tcl \
             flow/lib/flow_utils.tcl

# Run one stage: script, input database (or none), log name
define top_stage
	@mkdir -p $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS)
	@echo "hazel_atc: $(3)"
	@start=$$(date +%s); \
	$(TOP_ENV) $(if $(2),TOP_INPUT_DB=$(2)) $(TOP_OPENROAD) $(1) > $(TOP_LOGS)/$(3).log 2>&1 \
	  || { tail -n 30 $(TOP_LOGS)/$(3).log; exit 1; }; \
	echo "hazel_atc: $(3) took $$(( $$(date +%s) - start )) s"
	@! grep -h "^\[ERROR" $(TOP_LOGS)/$(3).log
endef

.PHONY: top-floorplan top-place top-image top-clean

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------
$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_VIEWS) $(TOP_FLOW_DIR)/floorplan.tcl $(TOP_FLOW_DIR)/pins.tcl \
                                  $(TOP_FLOW_DIR)/keepout.tcl $(TOP_FLOW_DIR)/check_slice_tracks.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/floorplan.tcl,,2_1_floorplan)

$(TOP_RESULTS)/2_2_pdn.odb: $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_FLOW_DIR)/pdn.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/pdn.tcl,$<,2_2_pdn)

top-floorplan: $(TOP_RESULTS)/2_2_pdn.odb

# ----------------------------------------------------------------------------
# Placement and placed timing
# ----------------------------------------------------------------------------
$(TOP_RESULTS)/3_3_place.odb: $(TOP_RESULTS)/2_2_pdn.odb $(TOP_FLOW_DIR)/place.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/place.tcl,$<,3_place)

top-place: $(TOP_RESULTS)/3_3_place.odb

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
$(TOP_REPORTS)/hazel_atc_placed.png: $(TOP_RESULTS)/3_3_place.odb $(TOP_FLOW_DIR)/image.tcl
	@mkdir -p $(TOP_LOGS)
	TOP_INPUT_DB=$< TOP_IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -gui \
	  $(TOP_FLOW_DIR)/image.tcl > $(TOP_LOGS)/image.log 2>&1 || { tail -n 20 $(TOP_LOGS)/image.log; exit 1; }
	@test -s $@ || { grep GUI- $(TOP_LOGS)/image.log; exit 1; }

$(TOP_REPORTS)/hazel_atc_floorplan.png: $(TOP_RESULTS)/2_2_pdn.odb $(TOP_FLOW_DIR)/image.tcl
	@mkdir -p $(TOP_LOGS)
	TOP_INPUT_DB=$< TOP_IMAGE=$@ TOP_IMAGE_GRID=1 QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -gui \
	  $(TOP_FLOW_DIR)/image.tcl > $(TOP_LOGS)/image_floorplan.log 2>&1 || { tail -n 20 $(TOP_LOGS)/image_floorplan.log; exit 1; }
	@test -s $@ || { grep GUI- $(TOP_LOGS)/image_floorplan.log; exit 1; }

top-image: $(TOP_REPORTS)/hazel_atc_placed.png $(TOP_REPORTS)/hazel_atc_floorplan.png

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/reports $(TOP_BUILD)/logs
