# ============================================================================
# flow_top.mk : hazel_atc scan swap, floorplan, power grid and placement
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
# The placed slice's views serve the floorplan and placement, the globally
# routed slice's views the clock tree and routing, and the routed slice's
# views the ECO, the final timing, the GDS and sign-off.
TOP_PLACE_VIEWS  ?= $(BUILD)/flow/atc_slice/place_views
TOP_TREE_VIEWS   ?= $(BUILD)/flow/atc_slice/tree_views
TOP_SLICE_VIEWS  ?= $(BUILD)/flow/atc_slice/results
TOP_SLICE_LEF    ?= $(TOP_PLACE_VIEWS)/atc_slice.lef
TOP_SLICE_LIB    ?= $(TOP_PLACE_VIEWS)/atc_slice_ss.lib
TOP_VT_TAGS      ?= L R SL

OPENROAD        ?= openroad
TOP_THREADS     ?= $(NUM_CORES)
TOP_OPENROAD     = $(OPENROAD) -no_init -exit -threads $(TOP_THREADS)
# Detailed routing may run on a thread count of its own
TOP_ROUTE_THREADS ?= $(TOP_THREADS)

export FLOW_HOME
TOP_ENV = TOP_RESULT_DIR=$(TOP_RESULTS) TOP_REPORT_DIR=$(TOP_REPORTS) \
          TOP_NETLIST=$(TOP_FLOW_NETLIST) TOP_SDC="$(TOP_FLOW_SDC)" \
          TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_VIEWS=$(TOP_PLACE_VIEWS) TOP_VT_TAGS="$(TOP_VT_TAGS)"

TOP_VIEWS  = $(TOP_FLOW_NETLIST) $(TOP_FLOW_SDC) $(TOP_SLICE_LEF) $(TOP_SLICE_LIB) $(TOP_FLOW_DIR)/setup.tcl \
             flow/lib/flow_utils.tcl

# Run one stage: script, input database (or none), log name, settings, and
# a thread count if not TOP_THREADS
define top_stage
	@mkdir -p $(TOP_RESULTS) $(TOP_REPORTS) $(TOP_LOGS)
	@echo "hazel_atc: $(3)"
	@start=$$(date +%s); \
	$(TOP_ENV) $(4) $(if $(2),TOP_INPUT_DB=$(2)) $(if $(5),$(OPENROAD) -no_init -exit -threads $(5),$(TOP_OPENROAD)) $(1) > $(TOP_LOGS)/$(3).log 2>&1 \
	  || { tail -n 30 $(TOP_LOGS)/$(3).log; exit 1; }; \
	echo "hazel_atc: $(3) took $$(( $$(date +%s) - start )) s"
	@scripts/stage_log.sh $(TOP_LOGS)/$(3).log
endef

TOP_CHECK = $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: top-floorplan top-ir-estimate top-global-place top-place top-cts top-grt top-route top-eco top-final top-gds top-image top-clean check-floorplan-top check-floorplan-top-selftest \
        check-floorplan-top-final check-floorplan-top-final-selftest

# ----------------------------------------------------------------------------
# Scan swap, floorplan and power grid
# ----------------------------------------------------------------------------
$(TOP_RESULTS)/1_scan.odb: $(TOP_VIEWS) $(TOP_FLOW_DIR)/scan.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/scan.tcl,,1_scan)

$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_RESULTS)/1_scan.odb $(TOP_FLOW_DIR)/floorplan.tcl $(TOP_FLOW_DIR)/pins.tcl \
                                  $(TOP_FLOW_DIR)/keepout.tcl $(TOP_FLOW_DIR)/check_slice_tracks.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/floorplan.tcl,$<,2_1_floorplan)

$(TOP_RESULTS)/2_2_pdn.odb: $(TOP_RESULTS)/2_1_floorplan.odb $(TOP_FLOW_DIR)/pdn.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/pdn.tcl,$<,2_2_pdn)

top-floorplan: $(TOP_RESULTS)/2_2_pdn.odb

# Static drop estimate on the grid, from each slice copy's power in its own
# sign-off run, to judge the grid before placement
TOP_SLICE_MW ?= 56.75

top-ir-estimate: $(TOP_RESULTS)/2_2_pdn.odb
	$(call top_stage,$(TOP_FLOW_DIR)/ir_estimate.tcl,$<,2_3_ir_estimate,TOP_SLICE_MW=$(TOP_SLICE_MW))
	@grep -E "^(Net|Worstcase IR drop|Percentage drop)" $(TOP_LOGS)/2_3_ir_estimate.log

# ----------------------------------------------------------------------------
# Placement and placed timing
# ----------------------------------------------------------------------------
# The placed, tree and globally routed top are repaired against the slice
# port budgets (budgets.tcl), the routed top against the views alone.
TOP_BUDGET_FILES = $(TOP_FLOW_DIR)/budgets.tcl

# The clock gates' lead over their registers once the tree is built, given
# to the placement stages (budgets.tcl), and the tree's delay stages of gated
# registers ahead of their gate (cts.tcl); the release's flow uses neither.
TOP_GATE_LEAD_PS     ?= 0
TOP_TREE_GATE_STAGES ?= 0
# Clock gates moved to the median of their registers after global placement
# (place_global.tcl); the release's flow leaves them where the placer put them
TOP_GATES_AT_SINKS   ?= 0
# Slice response data pins buffered once for each port before global
# placement (place_global.tcl); the release's flow does not
TOP_SPLIT_RESPONSE_NETS ?= 0
# Slices whose response buffers are fenced during global placement, as
# slice index and box in um (place_global.tcl); the release's flow fences
# none
TOP_RESPONSE_FENCES ?=
# Timing-driven global placement that keeps none of its repairs
# (place_global.tcl); the release's flow keeps them
TOP_VIRTUAL_PLACE_REPAIR ?= 0
# Response data buffers by port held through global placement
# (place_global.tcl); the release's flow has none
TOP_HOLD_SPLIT_BUFFERS ?= 0

$(TOP_RESULTS)/3_1_global_place.odb: $(TOP_RESULTS)/2_2_pdn.odb $(TOP_FLOW_DIR)/place_global.tcl \
                                     $(TOP_FLOW_DIR)/scan_chains.tcl $(TOP_BUDGET_FILES)
	$(call top_stage,$(TOP_FLOW_DIR)/place_global.tcl,$<,3_1_global_place,TOP_BUDGETS=1 TOP_PLACE_GATE_LEAD=$(TOP_GATE_LEAD_PS) TOP_PLACE_GATES_AT_SINKS=$(TOP_GATES_AT_SINKS) TOP_PLACE_SPLIT_RESPONSE_NETS=$(TOP_SPLIT_RESPONSE_NETS) TOP_PLACE_RESPONSE_FENCES="$(TOP_RESPONSE_FENCES)" TOP_PLACE_TIMING_VIRTUAL=$(TOP_VIRTUAL_PLACE_REPAIR) TOP_PLACE_HOLD_SPLIT_BUFFERS=$(TOP_HOLD_SPLIT_BUFFERS))

# Repair in a session of its own, as the global placement's session left
# scan_en unbuffered
$(TOP_RESULTS)/3_3_place.odb: $(TOP_RESULTS)/3_1_global_place.odb $(TOP_FLOW_DIR)/place_repair.tcl $(TOP_BUDGET_FILES)
	$(call top_stage,$(TOP_FLOW_DIR)/place_repair.tcl,$<,3_3_place,TOP_BUDGETS=1 TOP_PLACE_GATE_LEAD=$(TOP_GATE_LEAD_PS))

top-global-place: $(TOP_RESULTS)/3_1_global_place.odb
top-place: $(TOP_RESULTS)/3_3_place.odb

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# ----------------------------------------------------------------------------
# Clock trees, routing and fill
# ----------------------------------------------------------------------------
# From the clock tree on, setup is repaired at the slow corner and hold at
# the fast one, in one session, with the slice's view of each corner.
TOP_TWO_CORNERS = TOP_CORNERS="SS FF" TOP_SLICE_VIEWS=$(TOP_TREE_VIEWS) TOP_BUDGETS=1
TOP_SLICE_TREE  = $(TOP_TREE_VIEWS)/atc_slice_ss.insertion $(TOP_TREE_VIEWS)/atc_slice_ff.lib \
                  $(TOP_TREE_VIEWS)/atc_slice_ss.hold_reference $(TOP_TREE_VIEWS)/atc_slice_ff.hold_reference

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_3_place.odb $(TOP_FLOW_DIR)/cts.tcl $(TOP_FLOW_DIR)/clock_balance.tcl $(TOP_SLICE_TREE) \
                          flow/lib/scan_reorder.tcl $(TOP_BUDGET_FILES)
	$(call top_stage,$(TOP_FLOW_DIR)/cts.tcl,$<,4_cts,$(TOP_TWO_CORNERS) TOP_TREE_GATE_STAGES=$(TOP_TREE_GATE_STAGES))

$(TOP_RESULTS)/5_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW_DIR)/grt.tcl $(TOP_FLOW_DIR)/clock_balance.tcl $(TOP_BUDGET_FILES)
	$(call top_stage,$(TOP_FLOW_DIR)/grt.tcl,$<,5_grt,$(TOP_TWO_CORNERS))

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_grt.odb $(TOP_FLOW_DIR)/route.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/route.tcl,$<,5_route,TOP_SLICE_VIEWS=$(TOP_TREE_VIEWS),$(TOP_ROUTE_THREADS))

# The ECO and the final stage time the slices by their routed views.
TOP_ECO_VIEWS = $(TOP_SLICE_VIEWS)/atc_slice_ss.lib $(TOP_SLICE_VIEWS)/atc_slice_ff.lib \
                $(TOP_SLICE_VIEWS)/atc_slice_ss.hold_reference $(TOP_SLICE_VIEWS)/atc_slice_ff.hold_reference

$(TOP_RESULTS)/5_route.spef: $(TOP_RESULTS)/5_route.odb $(TOP_FLOW_DIR)/extract.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/extract.tcl,$<,5_extract,TOP_SLICE_VIEWS=$(TOP_TREE_VIEWS) TOP_SPEF_OUT=$@)

# The ECO takes its edits, one a line, from the file that TOP_ECO_EDITS
# names, if any.
TOP_ECO_EDITS ?=

$(TOP_RESULTS)/5_eco.odb: $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.spef $(TOP_FLOW_DIR)/eco.tcl $(TOP_ECO_VIEWS) \
                          $(TOP_FLOW_DIR)/slice_clock_balance.tcl flow/lib/eco_route.tcl $(TOP_BUDGET_FILES) $(TOP_ECO_EDITS)
	$(call top_stage,$(TOP_FLOW_DIR)/eco.tcl,$<,5_eco,TOP_CORNERS="SS FF" TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) TOP_BUDGETS=1 TOP_ECO_SPEF=$(TOP_RESULTS)/5_route.spef TOP_ECO_EDITS=$(TOP_ECO_EDITS))

TOP_FINAL = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v \
            $(TOP_RESULTS)/6_final.spef $(TOP_RESULTS)/6_final.sdc

$(TOP_FINAL) &: $(TOP_RESULTS)/5_eco.odb $(TOP_FLOW_DIR)/final.tcl
	$(call top_stage,$(TOP_FLOW_DIR)/final.tcl,$<,6_final,TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS))

top-cts:   $(TOP_RESULTS)/4_cts.odb
top-grt:   $(TOP_RESULTS)/5_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-eco:   $(TOP_RESULTS)/5_eco.odb
top-final: $(TOP_FINAL)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The slices' layout comes from their own GDS, by the slice's abstract.
TOP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
           $(foreach vt,$(TOP_VT_TAGS),$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
           $(TOP_SLICE_VIEWS)/atc_slice.lef
TOP_GDS_CELLS = $(foreach vt,$(TOP_VT_TAGS),$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                $(TOP_SLICE_VIEWS)/6_final.gds

$(TOP_BUILD)/klayout.lyt: $(TOP_RESULTS)/6_final.def
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $@ \
	  --lef-files $(TOP_LEFS) --reference-dir $(TOP_RESULTS)

# The placed top holds the placed slice's abstract, which must equal the
# routed slice's.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/klayout.lyt $(TOP_SLICE_VIEWS)/6_final.gds \
                            $(TOP_SLICE_VIEWS)/atc_slice.lef
	@cmp $(TOP_SLICE_LEF) $(TOP_SLICE_VIEWS)/atc_slice.lef \
	  || { echo "the routed slice's abstract differs from the placed slice's"; exit 1; }
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=hazel_atc \
	  -rd in_def=$(TOP_RESULTS)/6_final.def -rd in_files="$(TOP_GDS_CELLS)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOGS)/7_gds.log 2>&1 \
	  || { tail -n 20 $(TOP_LOGS)/7_gds.log; rm -f $@; exit 1; }
	@! grep "^\[ERROR" $(TOP_LOGS)/7_gds.log

top-gds: $(TOP_RESULTS)/6_final.gds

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

$(TOP_REPORTS)/hazel_atc_final.png: $(TOP_RESULTS)/6_final.odb $(TOP_FLOW_DIR)/image.tcl
	@mkdir -p $(TOP_LOGS)
	TOP_INPUT_DB=$< TOP_IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -gui \
	  $(TOP_FLOW_DIR)/image.tcl > $(TOP_LOGS)/image_final.log 2>&1 || { tail -n 20 $(TOP_LOGS)/image_final.log; exit 1; }
	@test -s $@ || { grep GUI- $(TOP_LOGS)/image_final.log; exit 1; }

top-image: $(TOP_REPORTS)/hazel_atc_placed.png $(TOP_REPORTS)/hazel_atc_floorplan.png $(TOP_REPORTS)/hazel_atc_final.png

# ----------------------------------------------------------------------------
# Floorplan and scan rules
# ----------------------------------------------------------------------------
# The floorplan rules on the power grid's database, and again with the
# placed cells
check-floorplan-top: $(TOP_RESULTS)/2_2_pdn.odb $(TOP_RESULTS)/3_3_place.odb
	CHECK_STAGE=floorplan CHECK_DB=$(TOP_RESULTS)/2_2_pdn.odb CHECK_REPORT_DIR=$(TOP_REPORTS) $(TOP_CHECK) \
	  | tee $(TOP_REPORTS)/check_floorplan.floorplan.rpt | grep -v "^\[INFO"; exit $${PIPESTATUS[0]}
	CHECK_STAGE=placed CHECK_DB=$(TOP_RESULTS)/3_3_place.odb CHECK_REPORT_DIR=$(TOP_REPORTS) $(TOP_CHECK) \
	  | tee $(TOP_REPORTS)/check_floorplan.placed.rpt | grep -v "^\[INFO"; exit $${PIPESTATUS[0]}

# The check must fail on a copy of the placed top with one cell moved into
# the keep-out's halo, and on one whose first two slice chains are crossed.
TOP_SELFTEST = $(TOP_BUILD)/selftest
check-floorplan-top-selftest: $(TOP_RESULTS)/3_3_place.odb
	@mkdir -p $(TOP_SELFTEST)
	MOVE_CELL_DB=$< MOVE_CELL_OUT=$(TOP_SELFTEST)/moved_cell.odb \
	  $(OPENROAD) -no_init -no_splash -exit $(TOP_FLOW_DIR)/move_cell.tcl > $(TOP_SELFTEST)/move_cell.log 2>&1
	if CHECK_STAGE=placed CHECK_DB=$(TOP_SELFTEST)/moved_cell.odb CHECK_REPORT_DIR=$(TOP_SELFTEST) $(TOP_CHECK) \
	    > $(TOP_SELFTEST)/moved_cell.rpt 2>&1; then \
	  echo "selftest: the check passed a cell in the keep-out's halo"; exit 1; fi
	grep "^FAIL" $(TOP_SELFTEST)/moved_cell.rpt
	@echo "selftest: the check fails on the moved cell, as it must"
	CROSS_CHAIN_DB=$< CROSS_CHAIN_OUT=$(TOP_SELFTEST)/crossed_chain.odb \
	  $(OPENROAD) -no_init -no_splash -exit $(TOP_FLOW_DIR)/cross_chain.tcl > $(TOP_SELFTEST)/cross_chain.log 2>&1
	if CHECK_STAGE=placed CHECK_DB=$(TOP_SELFTEST)/crossed_chain.odb CHECK_REPORT_DIR=$(TOP_SELFTEST) $(TOP_CHECK) \
	    > $(TOP_SELFTEST)/crossed_chain.rpt 2>&1; then \
	  echo "selftest: the check passed a slice chain continued behind another slice"; exit 1; fi
	grep "^FAIL" $(TOP_SELFTEST)/crossed_chain.rpt
	@echo "selftest: the check fails on the crossed chains, as it must"

# The same rules on the final database, where they also read every signal
# wire: none on M1 to M5 over the keep-out, none above the top's layers
check-floorplan-top-final: $(TOP_RESULTS)/6_final.odb
	CHECK_STAGE=placed CHECK_DB=$< CHECK_REPORT_DIR=$(TOP_REPORTS) $(TOP_CHECK) \
	  | tee $(TOP_REPORTS)/check_floorplan.final.rpt | grep -v "^\[INFO"; exit $${PIPESTATUS[0]}

# The check must fail on a copy of the final top with an M3 wire across the
# keep-out, and on one with an M8 signal wire.
check-floorplan-top-final-selftest: $(TOP_RESULTS)/6_final.odb
	@mkdir -p $(TOP_SELFTEST)
	WIRE_DB=$< WIRE_OUT_KEEPOUT=$(TOP_SELFTEST)/wire_in_keepout.odb WIRE_OUT_LAYER=$(TOP_SELFTEST)/wire_on_m8.odb \
	  $(OPENROAD) -no_init -no_splash -exit $(TOP_FLOW_DIR)/wire_in_keepout.tcl > $(TOP_SELFTEST)/wires.log 2>&1
	@for copy in wire_in_keepout wire_on_m8; do \
	  if CHECK_STAGE=placed CHECK_DB=$(TOP_SELFTEST)/$$copy.odb CHECK_REPORT_DIR=$(TOP_SELFTEST) $(TOP_CHECK) \
	      > $(TOP_SELFTEST)/$$copy.rpt 2>&1; then \
	    echo "selftest: the check passed $$copy"; exit 1; fi; \
	  grep "^FAIL" $(TOP_SELFTEST)/$$copy.rpt; \
	done
	@echo "selftest: the check fails on both bad copies, as it must"

top-clean:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/reports $(TOP_BUILD)/logs
