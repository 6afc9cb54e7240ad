# ============================================================================
# rev2.mk : revision 2 of the top, laid out on the release's slice
# ============================================================================

REV2_ECO_DIR      := eco/rev2
REV2_DIR          := $(BUILD)/rev2
REV2_BUILD        := $(BUILD)/flow/hazel_atc_rev2
REV2_RESULTS      := $(REV2_BUILD)/results
REV2_REPORTS      := $(REV2_BUILD)/reports
REV2_LOGS         := $(REV2_BUILD)/logs
REV2_CONFIG       := signoff/hazel_atc_rev2.toml
REV2_SIGNOFF      := $(BUILD)/signoff/hazel_atc_rev2

.PHONY: rev2-image rev2-copy rev2-synth rev2-route rev2-db rev2-signoff rev2-signoff-run rev2-own rev2-own-measure rev2-own-verdicts \
        rev2-check-floorplan rev2-check-floorplan-selftest rev2-scan-shift rev2-xcheck rev2-check-tdisp-path rev2-handoff rev2-handoff-inputs \
        rev2-handoff-views rev2-handoff-copy rev2-handoff-manifest

# ----------------------------------------------------------------------------
# Patched copy of the RTL and testbench
# ----------------------------------------------------------------------------
# The release's rtl/ and tb/ stay as released. Each patch applies exactly
# (no fuzz) to a fresh copy, and names files of its own folder only.
REV2_PATCHES := $(REV2_ECO_DIR)/rtl.patch $(REV2_ECO_DIR)/tb.patch
REV2_COPY    := $(REV2_DIR)/patched

$(REV2_COPY): $(shell find rtl tb -type f) $(REV2_PATCHES)
	rm -rf $(REV2_DIR)/rtl $(REV2_DIR)/tb $@
	mkdir -p $(REV2_DIR)
	cp -r rtl tb $(REV2_DIR)/
	@for folder in rtl tb; do \
	  awk -v folder=$$folder '/^--- / { old = $$2; next } \
	    /^\+\+\+ / { for (name in paths) delete paths[name]; paths[old]; paths[$$2]; \
	      for (name in paths) { path = name; sub(/^[^\/]*\//, "", path); \
	        if (name != "/dev/null" && index(path, folder "/") != 1) { print FILENAME ": " name; bad = 1 } } } \
	    END { exit bad }' $(REV2_ECO_DIR)/$$folder.patch \
	  || { echo "rev2: $(REV2_ECO_DIR)/$$folder.patch names files outside $$folder/"; exit 1; }; \
	  patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch -r - -d $(REV2_DIR) < $(REV2_ECO_DIR)/$$folder.patch \
	  || { echo "rev2: $(REV2_ECO_DIR)/$$folder.patch does not apply"; exit 1; }; \
	done
	touch $@

rev2-copy: $(REV2_COPY)

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
# The release's top synthesis, settings and file order included, on the
# patched copy's files
REV2_SYN_DIR     := $(REV2_DIR)/syn
REV2_SYN_NETLIST := $(REV2_SYN_DIR)/hazel_atc.v
REV2_SYN_FILES    = $(REV2_DIR)/rtl/common/atc_pkg.sv \
                    $(filter-out %/atc_pkg.sv,$(sort $(wildcard $(REV2_DIR)/rtl/common/*.sv))) \
                    $(sort $(wildcard $(REV2_DIR)/rtl/top/*.sv)) $(sort $(wildcard $(REV2_DIR)/rtl/slice/*.sv))

$(REV2_SYN_DIR)/settings: FORCE
	@mkdir -p $(@D)
	@echo "MISS_ENTRIES=$(MISS_ENTRIES) SYN_VT=$(SYN_VT) SYN_PERIOD_PS=$(SYN_PERIOD_PS) SYN_GATE_MIN=$(SYN_GATE_MIN)" > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(REV2_SYN_NETLIST): $(REV2_COPY) syn/synth.tcl $(REV2_SYN_DIR)/settings
	SYN_DESIGN=hazel_atc SYN_OUT_DIR=$(@D) SYN_VT="$(SYN_VT)" SYN_PERIOD_PS=$(SYN_PERIOD_PS) \
	SYN_THREADS=$(SYN_THREADS) SYN_GATE_MIN=$(SYN_GATE_MIN) SYN_BLACKBOXES="atc_slice" \
	SYN_PARAMS="" SYN_FILES="$(strip $(REV2_SYN_FILES))" \
	$(YOSYS) -c $(SYN_SCRIPT) -l $(@D)/synth.log > /dev/null
	@cat $(@D)/cells.rpt

rev2-synth: $(REV2_SYN_NETLIST)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The release's top flow, stage for stage and with its settings, on the
# patched copy's synthesis, with results, reports and logs in the revision's
# own folder, with the clock gates' lead given to placement (budgets.tcl),
# each gate moved to its registers after global placement (place_global.tcl)
# and gated registers' delay stages ahead of their gate (cts.tcl).
# The slice is the release's. The top is built in two steps so
# that it can start on the slice's early views while the slice routes: up to
# detailed routing once the globally routed slice's views stand, then the
# rest once the routed slice's views stand. Both steps rebuild nothing of
# the slice, whose files this make has brought up to date first.
# Thread counts are pinned, since a stage repeats exactly only at the same
# count: runs F to I ran every stage to global routing on 6 threads, and
# detailed routing is set to 8.
REV2_THREADS       ?= 6
REV2_ROUTE_THREADS ?= 8
REV2_FLOW = TOP_BUILD=$(REV2_BUILD) TOP_FLOW_NETLIST=$(REV2_SYN_NETLIST) TOP_GATE_LEAD_PS=172 TOP_TREE_GATE_STAGES=1 TOP_GATES_AT_SINKS=1 TOP_SPLIT_RESPONSE_NETS=1 \
            TOP_THREADS=$(REV2_THREADS) TOP_ROUTE_THREADS=$(REV2_ROUTE_THREADS)

rev2-route: $(REV2_SYN_NETLIST) $(SLICE_PLACE_VIEWS) $(SLICE_TREE_VIEWS)
	$(MAKE) $(REV2_FLOW) $(REV2_RESULTS)/5_route.odb

rev2-db: rev2-route $(SLICE_VIEWS) $(SLICE_RESULTS)/6_final.gds
	$(MAKE) $(REV2_FLOW) top-final top-gds

# Layout pictures of the floorplan, the placed and the final top
rev2-image: rev2-db
	$(MAKE) $(REV2_FLOW) top-image

# ----------------------------------------------------------------------------
# Sign-off run
# ----------------------------------------------------------------------------
# The levels check reads the slice's sign-off run under build/signoff.
rev2-signoff-run: $(REV2_COPY) rev2-db
	set -o pipefail; $(SIGNOFF) run $(REV2_CONFIG) -j $(SIGNOFF_CORES) | tee $(BUILD)/signoff_hazel_atc_rev2.log

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
# The release's scripts on the revision's databases, netlists and sign-off
# run, with every output in the revision's folders. The slice's are the
# release's. The targets and flat timing are the release's phony rules with
# their inputs and folder given.
REV2_TARGETS = TARGETS_DIR=$(REV2_DIR)/targets TOP_DB=$(REV2_RESULTS)/6_final.odb \
               TOP_FINAL_NETLIST=$(REV2_RESULTS)/6_final.v TOP_SPEF=$(REV2_RESULTS)/6_final.spef \
               TOP_SIGNOFF_REPORT=$(REV2_SIGNOFF)/report.json 'BENCH_LOGS=$(REV2_SIGNOFF)/bench/run.*.log'

# Floorplan, pin and scan rules on the power grid's, the placed and the final
# database, the last with every routed wire, and the routed rules seen to
# fail on bad copies of the final database
rev2-check-floorplan:
	$(MAKE) $(REV2_FLOW) check-floorplan-top check-floorplan-top-final

rev2-check-floorplan-selftest:
	$(MAKE) $(REV2_FLOW) check-floorplan-top-final-selftest

# Scan shift through every chain; the chains and their lengths are traced
# from the revision's netlist
rev2-scan-shift:
	$(SCAN_SHIFT) --top hazel_atc --netlist $(REV2_RESULTS)/6_final.v --netlist $(SCAN_SLICE_NETLIST) \
	  --block atc_slice --verilator-option=-fno-dfg --work $(REV2_DIR)/scan_shift/hazel_atc

# Four-state run on the patched copy, in its own build folder
rev2-xcheck: $(REV2_COPY)
	bash scripts/xcheck.sh $(REV2_DIR)

# No combinational path from the TDISP port to the response ports
rev2-check-tdisp-path: $(REV2_SYN_NETLIST)
	CHECK_NETLIST=$< $(STA) -no_splash -exit scripts/check_tdisp_path.tcl 2>&1 | grep "^TDISP PATH"; exit $${PIPESTATUS[0]}

REV2_OWN_MEASURE = check-floorplan scan-shift-slice rev2-check-floorplan rev2-check-floorplan-selftest \
                   rev2-scan-shift rev2-xcheck rev2-check-tdisp-path

rev2-own-measure:
	@status=0; \
	$(MAKE) -k $(REV2_OWN_MEASURE) || status=1; \
	$(MAKE) -k $(REV2_TARGETS) target-slvt target-utilization target-channels targets-measure-clock targets-measure-flat || status=1; \
	exit $$status

rev2-own-verdicts:
	$(MAKE) -k $(REV2_TARGETS) TARGETS_MEASURE=no targets flat-timing

rev2-own: rev2-db
	@status=0; \
	$(MAKE) -k rev2-own-measure || status=1; \
	$(MAKE) -k rev2-own-verdicts || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Everything
# ----------------------------------------------------------------------------
# The slice to GDS and its sign-off beside the revision's top; then the
# top's sign-off run beside the own measurements, and the own verdicts. Make
# goes on past a failure, and the run fails at the end if any part did.
rev2-signoff:
	@status=0; \
	$(MAKE) -k -j3 $(SIGNOFF_SETTINGS) SIGNOFF_CORES=$(SIGNOFF_SLICE_JOBS) \
	  signoff-slice rev2-db || status=1; \
	$(MAKE) -k -j2 $(SIGNOFF_SETTINGS) SIGNOFF_CORES=$(SIGNOFF_TOP_JOBS) \
	  rev2-signoff-run rev2-own-measure || status=1; \
	$(MAKE) -k $(SIGNOFF_SETTINGS) rev2-own-verdicts || status=1; \
	echo "make rev2-signoff: $$( [ $$status = 0 ] && echo all parts passed || echo a part failed, see above)"; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The release's hand-off of the revision's database, into a folder of its
# own. The release's phony view rules are reused with their inputs given;
# the copy and the manifest are the revision's, since the release's name the
# release's netlist with supplies and its top-level checks.
REV2_HANDOFF_DIR  = $(BUILD)/handoff_rev2
REV2_HANDOFF_WORK = $(BUILD)/handoff_rev2_work
REV2_HANDOFF = $(REV2_TARGETS) HANDOFF_DIR=$(REV2_HANDOFF_DIR) HANDOFF_WORK=$(REV2_HANDOFF_WORK) \
               HANDOFF_TOP_GDS=$(REV2_RESULTS)/6_final.gds
REV2_TARGETS_DIR  = $(REV2_DIR)/targets
REV2_FLAT_SPEF    = $(REV2_TARGETS_DIR)/hazel_atc.joined.spef
REV2_FLAT_REPORT  = $(REV2_TARGETS_DIR)/flat_timing.rpt

rev2-handoff-inputs:
	@missing=0; \
	for file in $(SLICE_DB) $(REV2_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.gds $(REV2_RESULTS)/6_final.gds \
	    $(SLICE_FINAL_NETLIST) $(REV2_RESULTS)/6_final.v $(SLICE_RESULTS)/6_final_pg.v $(REV2_RESULTS)/6_final_pg.v \
	    $(subst %,ss,$(SLICE_SPEF)) $(REV2_RESULTS)/6_final.spef $(REV2_FLAT_SPEF) $(REV2_FLAT_SPEF).exit \
	    $(REV2_FLAT_REPORT) $(SLICE_SIGNOFF_REPORT) $(REV2_SIGNOFF)/report.json $(REV2_REPORTS)/check_floorplan.final.rpt; do \
	  test -s $$file || { echo "rev2-handoff: missing $$file"; missing=1; }; \
	done; \
	exit $$missing
	@test "$$(cut -d ' ' -f 1 $(REV2_FLAT_SPEF).exit)" = 0 || { echo "rev2-handoff: the join of $(REV2_FLAT_SPEF) failed"; exit 1; }

rev2-handoff:
	rm -rf $(REV2_HANDOFF_DIR) $(REV2_HANDOFF_WORK)
	mkdir -p $(addprefix $(REV2_HANDOFF_DIR)/,gds lef lib netlist spef sdc/source budgets pins flat_timing) $(REV2_HANDOFF_WORK)
	@status=0; \
	$(MAKE) --no-print-directory rev2-handoff-inputs || status=1; \
	[ $$status = 0 ] && { $(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) rev2-handoff-views || status=1; }; \
	$(MAKE) --no-print-directory rev2-handoff-manifest || status=1; \
	exit $$status

rev2-handoff-views: rev2-handoff-copy
	$(MAKE) --no-print-directory -k $(REV2_HANDOFF) handoff-gds handoff-top-views handoff-sdc handoff-pins handoff-budgets

rev2-handoff-copy:
	cp $(REV2_RESULTS)/6_final.gds $(REV2_HANDOFF_DIR)/gds/hazel_atc.gds
	cp $(SLICE_RESULTS)/6_final.gds $(REV2_HANDOFF_DIR)/gds/atc_slice.gds
	cp $(TOP_SLICE_VIEWS)/atc_slice.lef $(REV2_HANDOFF_DIR)/lef/atc_slice.lef
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(TOP_SLICE_VIEWS)/atc_slice_$$corner.lib $(REV2_HANDOFF_DIR)/lib/ || exit 1; \
	done
	cp $(SLICE_FINAL_NETLIST) $(REV2_HANDOFF_DIR)/netlist/atc_slice.v
	cp $(SLICE_RESULTS)/6_final_pg.v $(REV2_HANDOFF_DIR)/netlist/atc_slice_pg.v
	cp $(REV2_RESULTS)/6_final.v $(REV2_HANDOFF_DIR)/netlist/hazel_atc.v
	cp $(REV2_RESULTS)/6_final_pg.v $(REV2_HANDOFF_DIR)/netlist/hazel_atc_pg.v
	cp $(subst %,ss,$(SLICE_SPEF)) $(REV2_HANDOFF_DIR)/spef/atc_slice.spef
	cp $(REV2_RESULTS)/6_final.spef $(REV2_HANDOFF_DIR)/spef/hazel_atc.spef
	cp $(REV2_FLAT_SPEF) $(REV2_HANDOFF_DIR)/spef/hazel_atc.joined.spef
	cp constraints/common.sdc $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),constraints/$(level).$(mode).sdc)) \
	  $(REV2_HANDOFF_DIR)/sdc/source/
	cp $(REV2_FLAT_REPORT) $(REV2_TARGETS_DIR)/flat_*_*.*.rpt $(REV2_HANDOFF_DIR)/flat_timing/

# A row a file: view | file | source | checks | note (see manifest.py)
define REV2_HANDOFF_ROWS
GDS | gds/hazel_atc.gds | $(REV2_RESULTS)/6_final.gds | signoff/hazel_atc_rev2/drc + signoff/hazel_atc_rev2/lvs + report/gds_merge/$(REV2_HANDOFF_DIR)/gds/gds_merge.rpt | the SRAM cells are empty, as the kit has no SRAM layout
GDS | gds/atc_slice.gds | $(SLICE_RESULTS)/6_final.gds | signoff/atc_slice/drc + signoff/atc_slice/lvs | the SRAM cells are empty, as the kit has no SRAM layout
GDS | gds/gds_merge.rpt | $(REV2_RESULTS)/6_final.gds | report/gds_merge/$(REV2_HANDOFF_DIR)/gds/gds_merge.rpt |
LEF | lef/hazel_atc.lef | $(REV2_RESULTS)/6_final.odb | $(HANDOFF_UNCHECKED) |
LEF | lef/atc_slice.lef | $(TOP_SLICE_VIEWS)/atc_slice.lef | signoff/hazel_atc_rev2/macros/lef/atc_slice | each layer's obstruction covers the outline
$(foreach corner,$(HANDOFF_CORNERS),
Liberty | lib/hazel_atc_$(corner).lib | $(REV2_RESULTS)/6_final.odb | $(HANDOFF_UNCHECKED) | functional mode; $(HANDOFF_SRAM_NOTE)
Liberty | lib/atc_slice_$(corner).lib | $(TOP_SLICE_VIEWS)/atc_slice_$(corner).lib | signoff/hazel_atc_rev2/macros/liberty/atc_slice | functional mode; $(HANDOFF_SRAM_NOTE))
Netlist | netlist/hazel_atc.v | $(REV2_RESULTS)/6_final.v | none/written by the final stage from the database that the sign-off read |
Netlist | netlist/hazel_atc_pg.v | $(REV2_RESULTS)/6_final_pg.v | none/written by the final stage from the database that the sign-off read | with supply connections
Netlist | netlist/atc_slice.v | $(SLICE_FINAL_NETLIST) | none/written by the final stage from the database that the sign-off read |
Netlist | netlist/atc_slice_pg.v | $(SLICE_RESULTS)/6_final_pg.v | none/written by the final stage from the database that the sign-off read | with supply connections
SPEF | spef/hazel_atc.spef | $(REV2_RESULTS)/6_final.spef | none/the sign-off extracts its own | slice copies as blocks; one extraction serves every corner
SPEF | spef/atc_slice.spef | $(subst %,ss,$(SLICE_SPEF)) | none/the sign-off extracts its own | one extraction serves every corner
SPEF | spef/hazel_atc.joined.spef | $(REV2_FLAT_SPEF) | report/flat-spef/$(REV2_TARGETS_DIR)/logs/join_spef.log + report/flat-timing/$(REV2_FLAT_REPORT) | both levels, each net across a slice pin joined; no coupling between a top and a slice wire
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),
SDC | sdc/source/$(level).$(mode).sdc | constraints/$(level).$(mode).sdc | signoff/$(subst hazel_atc,hazel_atc_rev2,$(level))/sdc + signoff/$(subst hazel_atc,hazel_atc_rev2,$(level))/constrained | as committed; sources common.sdc and the sign-off's sdc.tcl for at_mean_arrival
SDC | sdc/$(level).$(mode).sdc | constraints/$(level).$(mode).sdc | none/written here by the timer from the committed SDC on the final database | budgets against one register's clock pin))
SDC | sdc/source/common.sdc | constraints/common.sdc | signoff/hazel_atc_rev2/sdc + signoff/atc_slice/sdc | port drive, load and derates of both levels
Budgets | budgets/atc_slice.budgets.csv | signoff/atc_slice.toml | signoff/atc_slice/sdc + signoff/atc_slice/slack | functional and shift mode
Pin order | pins/atc_slice.pins | $(SLICE_DB) | report/check-floorplan/$(SLICE_REPORTS)/check_floorplan.placed.rpt | the check ran on the placed database
Pin order | pins/hazel_atc.pins | $(REV2_RESULTS)/6_final.odb | report/rev2-check-floorplan/$(REV2_REPORTS)/check_floorplan.final.rpt | the check ran on the final database
Flat timing | flat_timing/flat_timing.rpt | $(REV2_FLAT_REPORT) | report/flat-timing/$(REV2_FLAT_REPORT) | boundary paths against their budgets; $(HANDOFF_SRAM_NOTE)
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(foreach kind,setup_paths hold_paths setup_ends hold_ends boundary_setup boundary_hold annotation,
Flat timing | flat_timing/flat_$(mode)_$(corner).$(kind).rpt | $(REV2_TARGETS_DIR)/flat_$(mode)_$(corner).$(kind).rpt | report/flat-timing/$(REV2_FLAT_REPORT)#$(mode)/$(corner) | $(mode) mode at $(corner))))
endef

rev2-handoff-manifest:
	$(file >$(REV2_HANDOFF_WORK)/manifest.rows,$(REV2_HANDOFF_ROWS))
	$(PYTHON_EXE) $(HANDOFF_SCRIPTS)/manifest.py --rows $(REV2_HANDOFF_WORK)/manifest.rows --handoff $(REV2_HANDOFF_DIR) \
	  --build $(BUILD) --signoff atc_slice=$(SLICE_SIGNOFF_REPORT) hazel_atc_rev2=$(REV2_SIGNOFF)/report.json \
	  --out $(REV2_HANDOFF_DIR)/MANIFEST
