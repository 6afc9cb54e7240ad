# ============================================================================
# targets.mk : own checks of the targets, and flat timing
# ============================================================================

TARGETS_DIR      ?= $(BUILD)/targets
TARGETS_RAW      ?= $(TARGETS_DIR)/raw
TARGETS_LOGS      = $(TARGETS_DIR)/logs
TARGETS_SCRIPTS  := scripts/targets
TARGETS_JUDGE     = $(PYTHON_EXE) $(TARGETS_SCRIPTS)/targets.py
TARGETS_OPENROAD  = $(OPENROAD) -no_init -no_splash -exit -threads 1

# With no, a verdict is given on the measurements already in TARGETS_RAW
TARGETS_MEASURE  ?= yes

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# A % in a SPEF name stands for the corner (ss, tt, ff). ASAP7 has one set
# of extraction rules, so one SPEF serves every corner.
SLICE_DB             ?= $(BUILD)/flow/atc_slice/results/6_final.odb
TOP_DB               ?= $(BUILD)/flow/hazel_atc/results/6_final.odb
SLICE_FLOORPLAN_DB   ?= $(BUILD)/flow/atc_slice/results/4_pdn.odb
SLICE_FINAL_NETLIST  ?= $(BUILD)/flow/atc_slice/results/6_final.v
TOP_FINAL_NETLIST    ?= $(BUILD)/flow/hazel_atc/results/6_final.v
SLICE_SPEF           ?= $(BUILD)/flow/atc_slice/results/6_final.spef
TOP_SPEF             ?= $(BUILD)/flow/hazel_atc/results/6_final.spef
SLICE_SIGNOFF_REPORT ?= $(BUILD)/signoff/atc_slice/report.json
TOP_SIGNOFF_REPORT   ?= $(BUILD)/signoff/hazel_atc/report.json
BENCH_LOGS           ?= $(BUILD)/signoff/hazel_atc/bench/run.*.log

# The SPEF that joins both levels, read by flat timing and the clock checks
FLAT_SPEF            = $(TARGETS_DIR)/hazel_atc.joined.spef

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
# From the Hazel-ATC requirements (Function, Clocks, Targets, Budgets). They
# are variables only so that the self-test can lower them.
SLVT_MAX_PCT         ?= 35
SLICE_UTIL_PCT       ?= 54
SLICE_UTIL_TOLERANCE ?= 0.5
CHANNEL_MAX_UM       ?= 12
IR_DROP_MAX_PCT      ?= 2
HIT_LATENCY_MAX      ?= 11
LOOKUP_RATE_MIN      ?= 2.0
INVAL_DONE_MAX       ?= 600
INVAL_AFTER_MAX      ?= 10
SETUP_UNCERTAINTY_PS ?= 30
HOLD_UNCERTAINTY_PS  ?= 8

# Skew targets from the specification's section on clock skew: the four
# slice clock pins, and each slice copy's registers against the spine's and
# against the spine's registers that exchange data with it. Clock slew is
# held to the constraints' clock-path limit and to the sign-off's ASAP7
# figure at the typical corner.
CLOCK_SKEW_MAX_PS    ?= 30
CLOCK_PIN_SKEW_MAX_PS ?= 10
CLOCK_SLEW_MAX_PS    ?= 60
CLOCK_SLEW_CORNER    ?= tt

# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------
# One tool run: environment and command, raw file, log. Its exit status is
# written beside the raw file, where the verdict reads it, so that a crash
# fails the check and never stops make before the verdict.
define target_measure
	@mkdir -p $(dir $(2)) $(TARGETS_LOGS)
	@rm -f $(2) $(2).exit
	@echo "targets: measuring $(notdir $(2))"
	@$(1) > $(3) 2>&1; echo "$$? $(3)" > $(2).exit
endef

TARGETS_LEVELS         := atc_slice hazel_atc

.PHONY: targets target-slvt target-utilization target-channels target-clock-skew target-clock-slew \
        target-ir target-bench flat-timing flat-spef targets-measure-clock targets-measure-flat targets-selftest \
        targets-placed-views targets-placed flat-timing-placed targets-selftest-placed

# ----------------------------------------------------------------------------
# All targets
# ----------------------------------------------------------------------------
# Every check runs, whatever the others give, and the run fails if one does
TARGET_CHECKS  = target-slvt target-utilization target-channels target-clock-skew target-clock-slew \
                 target-ir target-bench
TARGET_REPORTS = slvt_share slice_utilization top_channels clock_skew clock_slew ir_drop bench_bounds

targets:
	@rm -f $(foreach report,$(TARGET_REPORTS),$(TARGETS_DIR)/$(report).rpt)
	@status=0; $(MAKE) --no-print-directory -k $(TARGET_CHECKS) || status=1; \
	echo "targets: verdicts"; \
	for check in $(TARGET_REPORTS); do \
	  tail -n 1 $(TARGETS_DIR)/$$check.rpt 2>/dev/null || echo "FAIL $$check no report"; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# SLVT share
# ----------------------------------------------------------------------------
target-slvt:
ifeq ($(TARGETS_MEASURE),yes)
	$(call target_measure,TARGET_DB=$(SLICE_DB) TARGET_RAW=$(TARGETS_RAW)/flavours.atc_slice.raw \
	  $(TARGETS_OPENROAD) $(TARGETS_SCRIPTS)/cell_flavours.tcl,\
	  $(TARGETS_RAW)/flavours.atc_slice.raw,$(TARGETS_LOGS)/flavours.atc_slice.log)
	$(call target_measure,TARGET_DB=$(TOP_DB) TARGET_RAW=$(TARGETS_RAW)/flavours.hazel_atc.raw \
	  $(TARGETS_OPENROAD) $(TARGETS_SCRIPTS)/cell_flavours.tcl,\
	  $(TARGETS_RAW)/flavours.hazel_atc.raw,$(TARGETS_LOGS)/flavours.hazel_atc.log)
endif
	@$(TARGETS_JUDGE) --report $(TARGETS_DIR)/slvt_share.rpt slvt_share \
	  --slice-raw $(TARGETS_RAW)/flavours.atc_slice.raw --top-raw $(TARGETS_RAW)/flavours.hazel_atc.raw \
	  --limit-pct $(SLVT_MAX_PCT)

# ----------------------------------------------------------------------------
# Starting slice utilization and channels at the top
# ----------------------------------------------------------------------------
target-utilization:
ifeq ($(TARGETS_MEASURE),yes)
	$(call target_measure,TARGET_DB=$(SLICE_FLOORPLAN_DB) TARGET_RAW=$(TARGETS_RAW)/floorplan.atc_slice.raw \
	  $(TARGETS_OPENROAD) $(TARGETS_SCRIPTS)/floorplan_figures.tcl,\
	  $(TARGETS_RAW)/floorplan.atc_slice.raw,$(TARGETS_LOGS)/floorplan.atc_slice.log)
endif
	@$(TARGETS_JUDGE) --report $(TARGETS_DIR)/slice_utilization.rpt slice_utilization \
	  --raw $(TARGETS_RAW)/floorplan.atc_slice.raw --target-pct $(SLICE_UTIL_PCT) \
	  --tolerance-pct $(SLICE_UTIL_TOLERANCE)

target-channels:
ifeq ($(TARGETS_MEASURE),yes)
	$(call target_measure,TARGET_DB=$(TOP_DB) TARGET_RAW=$(TARGETS_RAW)/floorplan.hazel_atc.raw \
	  $(TARGETS_OPENROAD) $(TARGETS_SCRIPTS)/floorplan_figures.tcl,\
	  $(TARGETS_RAW)/floorplan.hazel_atc.raw,$(TARGETS_LOGS)/floorplan.hazel_atc.log)
endif
	@$(TARGETS_JUDGE) --report $(TARGETS_DIR)/top_channels.rpt top_channels \
	  --raw $(TARGETS_RAW)/floorplan.hazel_atc.raw --limit-um $(CHANNEL_MAX_UM)

# ----------------------------------------------------------------------------
# Clock arrivals and slews
# ----------------------------------------------------------------------------
# One sta session a level, mode and corner, on the final netlists and
# extracted parasitics. The slice is read alone, the top flat with its four
# copies on the joined SPEF that flat timing reads, so that the two agree.
# The functional mode's measurements keep the plain file name.
CLOCK_SKEW_CORNERS := ss ff
CLOCK_SLEW_CORNERS := ss tt ff
CLOCK_MODES        := func shift

clock_raw = $(TARGETS_RAW)/clock.$(1).$(if $(filter func,$(2)),,$(2).)$(3).raw
CLOCK_SPEF_atc_slice = $(subst %,ss,$(SLICE_SPEF))
CLOCK_SPEF_hazel_atc = $(FLAT_SPEF)

define clock_session
targets-clock-$(1)-$(2)-$(3): $$(if $$(filter hazel_atc,$(1)),$$(FLAT_SPEF))
	$$(call target_measure,TARGET_LEVEL=$(1) TARGET_MODE=$(2) TARGET_CORNER=$(3) \
	  TARGET_SLICE_NETLIST=$$(SLICE_FINAL_NETLIST) TARGET_TOP_NETLIST=$$(TOP_FINAL_NETLIST) \
	  TARGET_SPEF=$$(CLOCK_SPEF_$(1)) TARGET_SDC=constraints/$(1).$(2).sdc TARGET_RAW=$$(call clock_raw,$(1),$(2),$(3)) \
	  $$(STA) -no_splash -exit -threads 1 $$(TARGETS_SCRIPTS)/clock_tree.tcl,\
	  $$(call clock_raw,$(1),$(2),$(3)),$$(TARGETS_LOGS)/clock.$(1).$(2).$(3).log)
endef
$(foreach level,$(TARGETS_LEVELS),$(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),\
  $(eval $(call clock_session,$(level),$(mode),$(corner))))))

targets-measure-clock: $(foreach level,$(TARGETS_LEVELS),$(foreach mode,$(CLOCK_MODES),\
                         $(foreach corner,$(CLOCK_SLEW_CORNERS),targets-clock-$(level)-$(mode)-$(corner))))

ifeq ($(TARGETS_MEASURE),yes)
target-clock-skew target-clock-slew: targets-measure-clock
endif

target-clock-skew:
	@$(TARGETS_JUDGE) --report $(TARGETS_DIR)/clock_skew.rpt clock_skew \
	  --raw-dir $(TARGETS_RAW) --corners $(CLOCK_SKEW_CORNERS) --limit-ps $(CLOCK_SKEW_MAX_PS) \
	  --pin-limit-ps $(CLOCK_PIN_SKEW_MAX_PS)

target-clock-slew:
	@$(TARGETS_JUDGE) --report $(TARGETS_DIR)/clock_slew.rpt clock_slew \
	  --raw-dir $(TARGETS_RAW) --corners $(CLOCK_SLEW_CORNERS) --modes $(CLOCK_MODES) \
	  --sdc $(wildcard constraints/*.sdc) --limit-ps $(CLOCK_SLEW_MAX_PS) --limit-corner $(CLOCK_SLEW_CORNER)

# ----------------------------------------------------------------------------
# IR drop over both levels, from the sign-off runs
# ----------------------------------------------------------------------------
target-ir:
	@$(TARGETS_JUDGE) --report $(TARGETS_DIR)/ir_drop.rpt ir_drop \
	  --slice-report $(SLICE_SIGNOFF_REPORT) --top-report $(TOP_SIGNOFF_REPORT) --limit-pct $(IR_DROP_MAX_PCT)

# ----------------------------------------------------------------------------
# Testbench bounds
# ----------------------------------------------------------------------------
target-bench:
	@$(TARGETS_JUDGE) --report $(TARGETS_DIR)/bench_bounds.rpt bench_bounds --logs '$(BENCH_LOGS)' \
	  --latency-max $(HIT_LATENCY_MAX) --rate-min $(LOOKUP_RATE_MIN) --inval-max $(INVAL_DONE_MAX) \
	  --after-max $(INVAL_AFTER_MAX)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One SPEF of the whole design, joined from the top's and the slice's: each
# copy's nets under its instance, and each net across a slice pin as one
# network from its driver to its loads. ASAP7 has one extraction, so the
# joined SPEF serves every corner.
FLAT_SLICE_COPIES ?= u_slice0 u_slice1 u_slice2 u_slice3

$(FLAT_SPEF): $(subst %,ss,$(TOP_SPEF)) $(subst %,ss,$(SLICE_SPEF)) $(TARGETS_SCRIPTS)/join_spef.py
	$(call target_measure,$(PYTHON_EXE) $(TARGETS_SCRIPTS)/join_spef.py --top $(subst %,ss,$(TOP_SPEF)) \
	  --slice $(subst %,ss,$(SLICE_SPEF)) --slice-design atc_slice --instances $(FLAT_SLICE_COPIES) --out $@,\
	  $@,$(TARGETS_LOGS)/join_spef.log)

# The join alone, with its verdict line
flat-spef: $(FLAT_SPEF)
	@tail -n 1 $(TARGETS_LOGS)/join_spef.log
	@test "$$(cut -d ' ' -f 1 $(FLAT_SPEF).exit)" = 0

# One sta session a mode and corner, each a few minutes at 1 thread
FLAT_MODES   := func shift
FLAT_CORNERS := ss ff
FLAT_CLOCKS  ?= propagated

define flat_session
targets-flat-$(1)-$(2): $$(FLAT_SPEF)
	$$(call target_measure,FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SLICE_NETLIST=$$(SLICE_FINAL_NETLIST) \
	  FLAT_TOP_NETLIST=$$(TOP_FINAL_NETLIST) FLAT_SPEF=$$(FLAT_SPEF) FLAT_SDC=constraints/hazel_atc.$(1).sdc \
	  FLAT_SETUP_UNCERTAINTY_PS=$$(SETUP_UNCERTAINTY_PS) FLAT_HOLD_UNCERTAINTY_PS=$$(HOLD_UNCERTAINTY_PS) \
	  FLAT_CLOCKS=$$(FLAT_CLOCKS) \
	  FLAT_RAW=$$(TARGETS_RAW)/flat.$(1).$(2).raw FLAT_REPORT_BASE=$$(TARGETS_DIR)/flat_$(1)_$(2) \
	  $$(STA) -no_splash -exit -threads 1 $$(TARGETS_SCRIPTS)/flat_timing.tcl,\
	  $$(TARGETS_RAW)/flat.$(1).$(2).raw,$$(TARGETS_LOGS)/flat.$(1).$(2).log)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_session,$(mode),$(corner)))))

targets-measure-flat: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),targets-flat-$(mode)-$(corner)))

ifeq ($(TARGETS_MEASURE),yes)
flat-timing: targets-measure-flat
endif

flat-timing:
	@$(TARGETS_JUDGE) --report $(TARGETS_DIR)/flat_timing.rpt flat_timing --raw-dir $(TARGETS_RAW) \
	  --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --slice-toml signoff/atc_slice.toml \
	  --signoff-report $(TOP_SIGNOFF_REPORT)

# ----------------------------------------------------------------------------
# Placed inputs
# ----------------------------------------------------------------------------
# Netlists and estimated SPEF of the placed levels, and the placed slice's
# views, so that the checks can run ahead of routing: make targets-placed-views,
# then make -j4 targets-placed flat-timing-placed. Their figures rest on
# estimated parasitics and no clock tree, so flat timing takes ideal clocks
# there and fails as an estimate.
TARGETS_PLACED_DIR = $(BUILD)/targets/dev
PLACED_SLICE_DB   ?= $(BUILD)/flow/atc_slice/results/6_place.odb
PLACED_TOP_DB     ?= $(BUILD)/flow/hazel_atc/results/3_3_place.odb
PLACED_VIEWS       = $(TARGETS_PLACED_DIR)/views

TARGETS_PLACED_SETTINGS = TARGETS_DIR=$(TARGETS_PLACED_DIR) SLICE_DB=$(PLACED_SLICE_DB) TOP_DB=$(PLACED_TOP_DB) \
  SLICE_FINAL_NETLIST=$(TARGETS_PLACED_DIR)/atc_slice.v TOP_FINAL_NETLIST=$(TARGETS_PLACED_DIR)/hazel_atc.v \
  SLICE_SPEF=$(TARGETS_PLACED_DIR)/atc_slice.spef TOP_SPEF=$(TARGETS_PLACED_DIR)/hazel_atc.spef \
  FLAT_CLOCKS=ideal

targets-placed flat-timing-placed targets-selftest-placed: %-placed:
	$(MAKE) --no-print-directory $* $(TARGETS_PLACED_SETTINGS)

targets-placed-views:
	@mkdir -p $(PLACED_VIEWS) $(TARGETS_PLACED_DIR)/logs
	PLACED_DB=$(PLACED_SLICE_DB) PLACED_SDC=constraints/atc_slice.func.sdc \
	  PLACED_SPEF=$(TARGETS_PLACED_DIR)/atc_slice.spef PLACED_NETLIST=$(TARGETS_PLACED_DIR)/atc_slice.v \
	  $(TARGETS_OPENROAD) $(TARGETS_SCRIPTS)/placed_views.tcl > $(TARGETS_PLACED_DIR)/logs/views.atc_slice.log 2>&1
	for corner in SS TT FF; do \
	  SLICE_VIEW_SOURCE=place SLICE_VIEW_DIR=$(PLACED_VIEWS) SLICE_RESULT_DIR=$(PLACED_VIEWS) \
	  SLICE_REPORT_DIR=$(PLACED_VIEWS) SLICE_INPUT_DB=$(PLACED_SLICE_DB) SLICE_SDC=constraints/atc_slice.func.sdc \
	  SLICE_CORNER=$$corner $(TARGETS_OPENROAD) flow/atc_slice/views.tcl \
	  > $(TARGETS_PLACED_DIR)/logs/views.$$corner.log 2>&1 || exit 1; \
	done
	PLACED_DB=$(PLACED_TOP_DB) PLACED_SDC=constraints/hazel_atc.func.sdc PLACED_SLICE_LIB=$(PLACED_VIEWS)/atc_slice_ss.lib \
	  PLACED_SPEF=$(TARGETS_PLACED_DIR)/hazel_atc.spef PLACED_NETLIST=$(TARGETS_PLACED_DIR)/hazel_atc.v \
	  $(TARGETS_OPENROAD) $(TARGETS_SCRIPTS)/placed_views.tcl > $(TARGETS_PLACED_DIR)/logs/views.hazel_atc.log 2>&1

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# Each check is fed a bad input and must fail on it: a lowered limit, a
# doctored copy of a measurement, log or report, a missing database, a
# database that crashes the tool, a line that can't be read. The costly
# measurements are taken from TARGETS_RAW, so make targets and flat-timing
# must have run with the same settings.
TARGETS_SELFTEST = $(TARGETS_DIR)/selftest
TARGETS_BAD      = $(TARGETS_SELFTEST)/inputs

# A case: its name, make arguments, and the outcome that it must give
# (figure: a FAIL on the figure; error: a FAIL on the input; pass: a PASS,
# the control that shows a doctored input to be sound apart from its fault)
define target_case
	@mkdir -p $(TARGETS_SELFTEST)/$(1)
	@$(MAKE) --no-print-directory $(2) TARGETS_DIR=$(TARGETS_SELFTEST)/$(1) > $(TARGETS_SELFTEST)/$(1).log 2>&1; \
	status=$$?; \
	verdict=$$(grep -E "^(PASS|FAIL) " $(TARGETS_SELFTEST)/$(1).log | tail -n 1); \
	case "$(3):$$status:$$verdict" in \
	  pass:0:PASS*|figure:[1-9]*:FAIL*) \
	    case "$$verdict" in *" error: "*) ;; *) echo "selftest: $(1) as it must: $$verdict"; exit 0;; esac;; \
	  error:[1-9]*:FAIL*" error: "*) echo "selftest: $(1) as it must: $$verdict"; exit 0;; \
	esac; \
	echo "selftest: $(1) should give $(3), gave status $$status: $$verdict"; exit 1
endef

# A copy of the even clock set with one file doctored by awk: the lines
# that match a condition get a new value, the arrivals of a sink (600 ps, as
# if 100 ps late) or the slew of a pin
define clock_doctored
	rm -rf $(TARGETS_BAD)/$(1) && cp -r $(TARGETS_BAD)/clock_even $(TARGETS_BAD)/$(1) && \
	awk '$(3) { if ($$1 == "sink") { $$4 = $$5 = "600.00" } else { $$3 = "$(4)" } } { print }' \
	  $(TARGETS_BAD)/clock_even/$(2) > $(TARGETS_BAD)/$(1)/$(2)
endef

# The join's cases use a small hand-written pair of two slice copies
TARGETS_JOIN_CASE = TOP_SPEF=tests/cases/join_top.spef FLAT_SLICE_COPIES="u_slice0 u_slice1"

targets-selftest:
	@rm -rf $(TARGETS_SELFTEST)
	@mkdir -p $(TARGETS_BAD)
	$(PYTHON_EXE) $(TARGETS_SCRIPTS)/bad_inputs.py --raw $(TARGETS_RAW) --out $(TARGETS_BAD) \
	  --bench-logs '$(BENCH_LOGS)'
	$(call target_case,slvt_limit,target-slvt SLVT_MAX_PCT=1,figure)
	$(call target_case,slvt_missing_db,target-slvt SLICE_DB=$(TARGETS_BAD)/missing.odb,error)
	$(call target_case,slvt_bad_db,target-slvt TOP_DB=$(TARGETS_BAD)/not_a_database.odb,error)
	$(call target_case,utilization_target,target-utilization SLICE_UTIL_PCT=60,figure)
	$(call target_case,channels_limit,target-channels CHANNEL_MAX_UM=2,figure)
	$(call target_case,clock_skew_even,target-clock-skew TARGETS_MEASURE=no TARGETS_RAW=$(TARGETS_BAD)/clock_even,pass)
	@$(call clock_doctored,clock_copy_late,clock.hazel_atc.ss.raw,$$1 == "sink" && $$2 ~ /^u_slice2\// && $$3 == "register")
	$(call target_case,clock_skew_late_slice,target-clock-skew TARGETS_MEASURE=no TARGETS_RAW=$(TARGETS_BAD)/clock_copy_late,figure)
	@name=$$(awk '$$1 == "boundary" { print $$2; exit }' $(TARGETS_BAD)/clock_even/clock.hazel_atc.ff.raw); \
	$(call clock_doctored,clock_boundary_late,clock.hazel_atc.ff.raw,$$1 == "sink" && $$2 == "'"$$name"'")
	$(call target_case,clock_skew_boundary,target-clock-skew TARGETS_MEASURE=no TARGETS_RAW=$(TARGETS_BAD)/clock_boundary_late,figure)
	$(call target_case,clock_skew_truncated,target-clock-skew TARGETS_MEASURE=no TARGETS_RAW=$(TARGETS_BAD)/clock_truncated,error)
	$(call target_case,clock_slew_even,target-clock-slew TARGETS_MEASURE=no TARGETS_RAW=$(TARGETS_BAD)/clock_even,pass)
	$(call target_case,clock_slew_slow_pin,target-clock-slew TARGETS_MEASURE=no TARGETS_RAW=$(TARGETS_BAD)/clock_slow_pin,figure)
	@$(call clock_doctored,clock_shift_slow_pin,clock.hazel_atc.shift.ss.raw,$$1 == "slew" && !done++,90.00)
	$(call target_case,clock_slew_shift_pin,target-clock-slew TARGETS_MEASURE=no TARGETS_RAW=$(TARGETS_BAD)/clock_shift_slow_pin,figure)
	@cp -r $(TARGETS_BAD)/clock_even $(TARGETS_BAD)/clock_no_shift
	@rm $(TARGETS_BAD)/clock_no_shift/clock.hazel_atc.shift.tt.raw*
	$(call target_case,clock_slew_missing_mode,target-clock-slew TARGETS_MEASURE=no TARGETS_RAW=$(TARGETS_BAD)/clock_no_shift,error)
	$(call target_case,ir_within,target-ir SLICE_SIGNOFF_REPORT=$(TARGETS_BAD)/ir_slice_within.json TOP_SIGNOFF_REPORT=$(TARGETS_BAD)/ir_top.json,pass)
	$(call target_case,ir_sum,target-ir SLICE_SIGNOFF_REPORT=$(TARGETS_BAD)/ir_slice.json TOP_SIGNOFF_REPORT=$(TARGETS_BAD)/ir_top.json,figure)
	$(call target_case,ir_missing,target-ir SLICE_SIGNOFF_REPORT=$(TARGETS_BAD)/missing.json TOP_SIGNOFF_REPORT=$(TARGETS_BAD)/ir_top.json,error)
	$(call target_case,ir_no_slices,target-ir SLICE_SIGNOFF_REPORT=$(TARGETS_BAD)/ir_slice_within.json TOP_SIGNOFF_REPORT=$(TARGETS_BAD)/ir_top_no_slices.json,error)
	$(call target_case,bench_latency,target-bench BENCH_LOGS='$(TARGETS_BAD)/bench_latency/*.log',figure)
	$(call target_case,bench_unreadable,target-bench BENCH_LOGS='$(TARGETS_BAD)/bench_unreadable/*.log',error)
	$(call target_case,flat_within,flat-timing TARGETS_MEASURE=no TARGETS_RAW=$(TARGETS_BAD)/flat_within TOP_SIGNOFF_REPORT=$(TARGETS_BAD)/timing_top.json,pass)
	$(call target_case,flat_budget,flat-timing TARGETS_MEASURE=no TARGETS_RAW=$(TARGETS_BAD)/flat_budget TOP_SIGNOFF_REPORT=$(TARGETS_BAD)/timing_top.json,figure)
	$(call target_case,flat_output_hold,flat-timing TARGETS_MEASURE=no TARGETS_RAW=$(TARGETS_BAD)/flat_output_hold TOP_SIGNOFF_REPORT=$(TARGETS_BAD)/timing_top.json,figure)
	$(call target_case,flat_crashed,flat-timing TARGETS_MEASURE=no TARGETS_RAW=$(TARGETS_BAD)/flat_crashed TOP_SIGNOFF_REPORT=$(TARGETS_BAD)/timing_top.json,error)
	@cp -r $(TARGETS_BAD)/flat_within $(TARGETS_BAD)/flat_partial
	@sed -i -e 's/^annotation_partial .*/annotation_partial 1/' -e 's|^end$$|partial u_slice0/lkp_valid_driver/Y 1\nend|' \
	  $(TARGETS_BAD)/flat_partial/flat.func.ss.raw
	$(call target_case,flat_partial_parasitics,flat-timing TARGETS_MEASURE=no TARGETS_RAW=$(TARGETS_BAD)/flat_partial TOP_SIGNOFF_REPORT=$(TARGETS_BAD)/timing_top.json,error)
	$(call target_case,join_sound,flat-spef $(TARGETS_JOIN_CASE) SLICE_SPEF=tests/cases/join_slice.spef,pass)
	$(call target_case,join_open_port,flat-spef $(TARGETS_JOIN_CASE) SLICE_SPEF=tests/cases/join_slice_open_port.spef,error)
	@echo "selftest: every check fails on its bad input"
