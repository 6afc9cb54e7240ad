# ============================================================================
# flow_slice.mk : atc_slice scan swap, floorplan, power grid and placement
# ============================================================================

SLICE_FLOW_DIR   := flow/atc_slice
SLICE_BUILD      := $(BUILD)/flow/atc_slice
SLICE_RESULTS    := $(SLICE_BUILD)/results
SLICE_REPORTS    := $(SLICE_BUILD)/reports
SLICE_LOGS       := $(SLICE_BUILD)/logs

# Inputs: the synthesized slice and its functional-mode constraints
SLICE_FLOW_NETLIST ?= $(BUILD)/syn/atc_slice/atc_slice.v
SLICE_FLOW_SDC     ?= constraints/atc_slice.func.sdc
SLICE_VT_TAGS      ?= L R SL

OPENROAD         ?= openroad
PYTHON_EXE       ?= python3
# Routing and placement give the same result only at the same thread count,
# so a run pins it (make signoff does)
SLICE_THREADS    ?= $(NUM_CORES)
SLICE_OPENROAD    = $(OPENROAD) -no_init -exit -threads $(SLICE_THREADS)

export FLOW_HOME
SLICE_ENV = SLICE_RESULT_DIR=$(SLICE_RESULTS) SLICE_REPORT_DIR=$(SLICE_REPORTS) \
            SLICE_NETLIST=$(SLICE_FLOW_NETLIST) SLICE_SDC="$(SLICE_FLOW_SDC)" \
            SLICE_VT_TAGS="$(SLICE_VT_TAGS)"

SLICE_SETUP = $(SLICE_FLOW_DIR)/setup.tcl flow/lib/flow_utils.tcl $(SLICE_FLOW_SDC) constraints/common.sdc

# Run one stage: script, input database (or none), log name, more settings
define slice_stage
	@mkdir -p $(SLICE_RESULTS) $(SLICE_REPORTS) $(SLICE_LOGS)
	@echo "atc_slice: $(3)"
	@start=$$(date +%s); \
	$(SLICE_ENV) $(4) $(if $(2),SLICE_INPUT_DB=$(2)) $(SLICE_OPENROAD) $(1) > $(SLICE_LOGS)/$(3).log 2>&1 \
	  || { tail -n 30 $(SLICE_LOGS)/$(3).log; exit 1; }; \
	echo "atc_slice: $(3) took $$(( $$(date +%s) - start )) s"
	@scripts/stage_log.sh $(SLICE_LOGS)/$(3).log
endef

SLICE_CHECK = $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: slice-floorplan slice-global-place slice-place slice-cts slice-grt slice-route slice-eco slice-final slice-gds \
        slice-views slice-place-views slice-tree-views slice-image check-floorplan \
        check-floorplan-selftest slice-eco-selftest ci-slice slice-clean

# ----------------------------------------------------------------------------
# Scan swap, floorplan, pins and power grid
# ----------------------------------------------------------------------------
$(SLICE_RESULTS)/1_scan.odb: $(SLICE_FLOW_NETLIST) $(SLICE_SETUP) $(SLICE_FLOW_DIR)/scan.tcl
	$(call slice_stage,$(SLICE_FLOW_DIR)/scan.tcl,,1_scan)

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_scan.odb $(SLICE_FLOW_DIR)/floorplan.tcl
	$(call slice_stage,$(SLICE_FLOW_DIR)/floorplan.tcl,$<,2_floorplan)

$(SLICE_RESULTS)/3_pins.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_FLOW_DIR)/pins.tcl
	$(call slice_stage,$(SLICE_FLOW_DIR)/pins.tcl,$<,3_pins)

$(SLICE_RESULTS)/4_pdn.odb: $(SLICE_RESULTS)/3_pins.odb $(SLICE_FLOW_DIR)/pdn.tcl
	$(call slice_stage,$(SLICE_FLOW_DIR)/pdn.tcl,$<,4_pdn)

slice-floorplan: $(SLICE_RESULTS)/4_pdn.odb

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(SLICE_RESULTS)/5_global_place.odb: $(SLICE_RESULTS)/4_pdn.odb $(SLICE_FLOW_DIR)/place_global.tcl \
                                     $(SLICE_FLOW_DIR)/scan_chains.tcl
	$(call slice_stage,$(SLICE_FLOW_DIR)/place_global.tcl,$<,5_global_place)

$(SLICE_RESULTS)/6_place.odb: $(SLICE_RESULTS)/5_global_place.odb $(SLICE_FLOW_DIR)/place_repair.tcl
	$(call slice_stage,$(SLICE_FLOW_DIR)/place_repair.tcl,$<,6_place)

slice-global-place: $(SLICE_RESULTS)/5_global_place.odb
slice-place: $(SLICE_RESULTS)/6_place.odb $(SLICE_BUILD)/atc_slice_place.png
	@cat $(SLICE_REPORTS)/6_place.setup.rpt | head -n 1

# ----------------------------------------------------------------------------
# Clock tree, routing and fill
# ----------------------------------------------------------------------------
# From the clock tree on, setup is repaired at the slow corner and hold at
# the fast one, in one session.
SLICE_TWO_CORNERS = SLICE_CORNERS="SS FF"

$(SLICE_RESULTS)/7_cts.odb: $(SLICE_RESULTS)/6_place.odb $(SLICE_FLOW_DIR)/cts.tcl flow/lib/scan_reorder.tcl
	$(call slice_stage,$(SLICE_FLOW_DIR)/cts.tcl,$<,7_cts,$(SLICE_TWO_CORNERS))

$(SLICE_RESULTS)/8_grt.odb: $(SLICE_RESULTS)/7_cts.odb $(SLICE_FLOW_DIR)/grt.tcl
	$(call slice_stage,$(SLICE_FLOW_DIR)/grt.tcl,$<,8_grt,$(SLICE_TWO_CORNERS))

$(SLICE_RESULTS)/9_route.odb: $(SLICE_RESULTS)/8_grt.odb $(SLICE_FLOW_DIR)/route.tcl
	$(call slice_stage,$(SLICE_FLOW_DIR)/route.tcl,$<,9_route)

SLICE_FINAL = $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.def $(SLICE_RESULTS)/6_final.v \
              $(SLICE_RESULTS)/6_final.spef $(SLICE_RESULTS)/6_final.sdc

# Timing repair by ECO on the routed database, from its extracted parasitics
$(SLICE_RESULTS)/9_route.spef: $(SLICE_RESULTS)/9_route.odb $(SLICE_FLOW_DIR)/extract.tcl
	$(call slice_stage,$(SLICE_FLOW_DIR)/extract.tcl,$<,10_extract,SLICE_SPEF_OUT=$@)

# The stage takes its edits, one a line, from the file that SLICE_ECO_EDITS
# names, if any.
SLICE_ECO_EDITS ?=

$(SLICE_RESULTS)/12_eco.odb: $(SLICE_RESULTS)/9_route.odb $(SLICE_RESULTS)/9_route.spef $(SLICE_FLOW_DIR)/eco.tcl \
                             flow/lib/eco_route.tcl $(SLICE_ECO_EDITS)
	$(call slice_stage,$(SLICE_FLOW_DIR)/eco.tcl,$<,12_eco,$(SLICE_TWO_CORNERS) SLICE_ECO_SPEF=$(SLICE_RESULTS)/9_route.spef SLICE_ECO_EDITS=$(SLICE_ECO_EDITS))

$(SLICE_FINAL) &: $(SLICE_RESULTS)/12_eco.odb $(SLICE_FLOW_DIR)/final.tcl
	$(call slice_stage,$(SLICE_FLOW_DIR)/final.tcl,$<,13_final)

slice-cts:   $(SLICE_RESULTS)/7_cts.odb
slice-grt:   $(SLICE_RESULTS)/8_grt.odb
slice-route: $(SLICE_RESULTS)/9_route.odb
slice-eco:   $(SLICE_RESULTS)/12_eco.odb
slice-final: $(SLICE_FINAL)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The DEF is streamed with the cells' layouts merged in. The SRAMs are the
# kit's abstract models and have no layout, so their cells stay empty.
SLICE_GDS_CELLS = $(foreach vt,$(SLICE_VT_TAGS),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_BUILD)/klayout.lyt: $(SLICE_RESULTS)/6_final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $@ \
	  --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_RESULTS)

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.def $(SLICE_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=atc_slice \
	  -rd in_def=$(SLICE_RESULTS)/6_final.def -rd in_files="$(SLICE_GDS_CELLS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_LOGS)/14_gds.log 2>&1 \
	  || { tail -n 20 $(SLICE_LOGS)/14_gds.log; rm -f $@; exit 1; }
	@! grep "^\[ERROR" $(SLICE_LOGS)/14_gds.log

slice-gds: $(SLICE_RESULTS)/6_final.gds

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# One session a corner, from the routed slice
SLICE_VIEWS = $(SLICE_RESULTS)/atc_slice.lef $(SLICE_RESULTS)/atc_slice_ss.lib $(SLICE_RESULTS)/atc_slice_ss.insertion \
              $(SLICE_RESULTS)/atc_slice_ss.hold_reference \
              $(SLICE_RESULTS)/atc_slice_tt.lib $(SLICE_RESULTS)/atc_slice_ff.lib $(SLICE_RESULTS)/atc_slice_ff.insertion \
              $(SLICE_RESULTS)/atc_slice_ff.hold_reference

$(SLICE_VIEWS) &: $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.spef $(SLICE_FLOW_DIR)/views.tcl
	$(call slice_stage,$(SLICE_FLOW_DIR)/views.tcl,$<,15_views_ss,SLICE_CORNER=SS)
	$(call slice_stage,$(SLICE_FLOW_DIR)/views.tcl,$<,15_views_tt,SLICE_CORNER=TT)
	$(call slice_stage,$(SLICE_FLOW_DIR)/views.tcl,$<,15_views_ff,SLICE_CORNER=FF)

# The placed slice's views, for the top's floorplan and placement
SLICE_PLACE_VIEW_DIR = $(SLICE_BUILD)/place_views
SLICE_PLACE_VIEWS    = $(SLICE_PLACE_VIEW_DIR)/atc_slice.lef $(SLICE_PLACE_VIEW_DIR)/atc_slice_ss.lib

$(SLICE_PLACE_VIEWS) &: $(SLICE_RESULTS)/6_place.odb $(SLICE_FLOW_DIR)/views.tcl
	$(call slice_stage,$(SLICE_FLOW_DIR)/views.tcl,$<,7_place_views,SLICE_CORNER=SS SLICE_VIEW_SOURCE=place SLICE_VIEW_DIR=$(SLICE_PLACE_VIEW_DIR))

# The globally routed slice's views, for the top's clock tree and routing
SLICE_TREE_VIEW_DIR = $(SLICE_BUILD)/tree_views
SLICE_TREE_VIEWS    = $(SLICE_TREE_VIEW_DIR)/atc_slice_ss.lib $(SLICE_TREE_VIEW_DIR)/atc_slice_ss.insertion \
                      $(SLICE_TREE_VIEW_DIR)/atc_slice_ss.hold_reference \
                      $(SLICE_TREE_VIEW_DIR)/atc_slice_ff.lib $(SLICE_TREE_VIEW_DIR)/atc_slice_ff.insertion \
                      $(SLICE_TREE_VIEW_DIR)/atc_slice_ff.hold_reference

$(SLICE_TREE_VIEWS) &: $(SLICE_RESULTS)/8_grt.odb $(SLICE_FLOW_DIR)/views.tcl
	$(call slice_stage,$(SLICE_FLOW_DIR)/views.tcl,$<,8_tree_views_ss,SLICE_CORNER=SS SLICE_VIEW_SOURCE=grt SLICE_VIEW_DIR=$(SLICE_TREE_VIEW_DIR))
	$(call slice_stage,$(SLICE_FLOW_DIR)/views.tcl,$<,8_tree_views_ff,SLICE_CORNER=FF SLICE_VIEW_SOURCE=grt SLICE_VIEW_DIR=$(SLICE_TREE_VIEW_DIR))

slice-views: $(SLICE_VIEWS)
slice-place-views: $(SLICE_PLACE_VIEWS)
slice-tree-views: $(SLICE_TREE_VIEWS)

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
SLICE_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,$(SLICE_VT_TAGS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x34.lef \
             $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

$(SLICE_BUILD)/atc_slice_place.png: $(SLICE_RESULTS)/6_place.odb flow/lib/layout_image.py
	$(PYTHON_EXE) flow/lib/layout_image.py $(SLICE_RESULTS)/6_place.def $@ $(SLICE_LEFS)

$(SLICE_BUILD)/atc_slice_final.png: $(SLICE_RESULTS)/6_final.def flow/lib/layout_image.py
	$(PYTHON_EXE) flow/lib/layout_image.py $(SLICE_RESULTS)/6_final.def $@ $(SLICE_LEFS)

slice-image: $(SLICE_BUILD)/atc_slice_place.png $(SLICE_BUILD)/atc_slice_final.png

# ----------------------------------------------------------------------------
# Floorplan and scan rules
# ----------------------------------------------------------------------------
# The starting utilization is held on the floorplan, the rest on both
# databases, and the chains on the placed one.
check-floorplan: $(SLICE_RESULTS)/4_pdn.odb $(SLICE_RESULTS)/5_global_place.odb
	CHECK_STAGE=floorplan CHECK_DB=$(SLICE_RESULTS)/4_pdn.odb $(SLICE_CHECK) \
	  | tee $(SLICE_REPORTS)/check_floorplan.floorplan.rpt | grep -v "^\[INFO"; exit $${PIPESTATUS[0]}
	CHECK_STAGE=placed CHECK_DB=$(SLICE_RESULTS)/5_global_place.odb $(SLICE_CHECK) \
	  | tee $(SLICE_REPORTS)/check_floorplan.placed.rpt | grep -v "^\[INFO"; exit $${PIPESTATUS[0]}

# The check must fail on a copy of the placed slice with one pin moved from
# the east edge to the north edge.
SLICE_SELFTEST = $(SLICE_BUILD)/selftest
check-floorplan-selftest: $(SLICE_RESULTS)/5_global_place.odb
	@mkdir -p $(SLICE_SELFTEST)
	MOVE_PIN_DB=$< MOVE_PIN_NAME=lkp_valid MOVE_PIN_OUT=$(SLICE_SELFTEST)/moved_pin.odb \
	  $(OPENROAD) -no_init -no_splash -exit scripts/move_pin.tcl > $(SLICE_SELFTEST)/move_pin.log 2>&1
	if CHECK_STAGE=placed CHECK_DB=$(SLICE_SELFTEST)/moved_pin.odb $(SLICE_CHECK) > $(SLICE_SELFTEST)/moved_pin.rpt 2>&1; then \
	  echo "selftest: the check passed a pin on the north edge"; exit 1; fi
	grep "^FAIL" $(SLICE_SELFTEST)/moved_pin.rpt
	@echo "selftest: the check fails on the moved pin, as it must"

# The ECO must stop on an edit of a missing cell and on a net left without a
# wire. The routed slice is read and not written back.
slice-eco-selftest: $(SLICE_RESULTS)/9_route.odb
	@mkdir -p $(SLICE_SELFTEST)
	$(SLICE_ENV) SLICE_REPORT_DIR=$(SLICE_SELFTEST) SLICE_INPUT_DB=$< SLICE_ECO_EDITS=tests/cases/eco_missing_cell.edits \
	  $(SLICE_OPENROAD) $(SLICE_FLOW_DIR)/eco_selftest.tcl > $(SLICE_SELFTEST)/eco_selftest.log 2>&1 \
	  || { tail -n 20 $(SLICE_SELFTEST)/eco_selftest.log; exit 1; }
	grep "^selftest:" $(SLICE_SELFTEST)/eco_selftest.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Synthesis, then the slice through global placement and its rules. Each
# stage stops on a constraint that matches nothing, an unconstrained
# endpoint or an open supply, and the check on an illegal macro.
ci-slice: synth-slice
	$(MAKE) slice-global-place check-floorplan check-floorplan-selftest

slice-clean:
	rm -rf $(SLICE_BUILD)
