# Sacile-FID build

include tools/flow.mk

DESIGN = sacile_fid
BUILD = build/$(DESIGN)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MAIN_SDC = constraints/rate_a.sdc
MODE_SDC = constraints/rate_a.sdc constraints/rate_b.sdc constraints/scan_shift.sdc
SETTINGS = flow/settings.tcl

# Rate A period in ps
# The layout is closed at the 850 MHz grade and signs off at 800 MHz as well. The mode
# constraints read CLK_A_PERIOD, and a trial may give synthesis a period of its own.
CLK_A_PERIOD ?= 1176
SYNTH_CLK_A_PERIOD ?= $(CLK_A_PERIOD)
export CLK_A_PERIOD
SYNTH_PERIOD = $(BUILD)/synth_period.txt
LAYOUT_PERIOD = $(BUILD)/layout_period.txt

.PHONY: all synth floorplan global_place place path-classes picture ci ci-place ci-equivalence check-floorplan early clean FORCE \
	eco handoff timing-views handoff-check signoff signoff-scripts release record switch-timed switch-window switch-plans

all: place picture check-floorplan

# A stage reruns when the content of its inputs changes, not their dates. Each stage
# depends on a stamp of sums that scripts/content_sum rewrites only when a sum differs.

# Periods
# Each file changes only with its period, so that a new period reruns the stages after it.
$(SYNTH_PERIOD) $(LAYOUT_PERIOD): FORCE
	@mkdir -p $(BUILD)
	@echo $(if $(filter $(SYNTH_PERIOD),$@),$(SYNTH_CLK_A_PERIOD),$(CLK_A_PERIOD)) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Synthesis
$(BUILD)/synth.sum: FORCE $(SYNTH_PERIOD)
	@scripts/content_sum $@ $(RTL) $(MAIN_SDC) $(SYNTHESIS_SCRIPT) tools/flow.mk $(SYNTH_PERIOD)

$(BUILD)/synth.v: $(BUILD)/synth.sum
	@echo "synth: $(DESIGN) at a rate A period of $(SYNTH_CLK_A_PERIOD) ps"
	CLK_A_PERIOD=$(SYNTH_CLK_A_PERIOD) $(call synthesize,$(DESIGN),$(RTL),$(MAIN_SDC),$(BUILD))
	@grep "FLOW-040" $(BUILD)/synth.log

synth: $(BUILD)/synth.v

# Floorplan, supply grid, pins and scan flops
FLOORPLAN_INPUTS = $(BUILD)/synth.v $(MAIN_SDC) $(SETTINGS) $(LAYOUT_PERIOD) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl

$(BUILD)/floorplan.sum: FORCE $(BUILD)/synth.v $(LAYOUT_PERIOD)
	@scripts/content_sum $@ $(FLOORPLAN_INPUTS)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	@echo "floorplan: $(DESIGN)"
	$(call layout,flow/floorplan.tcl,$(BUILD))
	@grep "^floorplan:" $(BUILD)/floorplan.log

floorplan: $(BUILD)/floorplan.odb

# Global placement and scan stitching
GLOBAL_PLACE_INPUTS = $(BUILD)/floorplan.odb $(MAIN_SDC) $(SETTINGS) $(LAYOUT_PERIOD) flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl

$(BUILD)/global_place.sum: FORCE $(BUILD)/floorplan.odb $(LAYOUT_PERIOD)
	@scripts/content_sum $@ $(GLOBAL_PLACE_INPUTS)

$(BUILD)/global_place.odb: $(BUILD)/global_place.sum
	@echo "global_place: $(DESIGN)"
	$(call layout,flow/global_place.tcl,$(BUILD))
	@grep "^scan_stitch:" $(BUILD)/global_place.log

global_place: $(BUILD)/global_place.odb

# Repair and detailed placement
PLACE_INPUTS = $(BUILD)/global_place.odb $(MAIN_SDC) $(SETTINGS) $(LAYOUT_PERIOD) flow/detail_place.tcl

$(BUILD)/place.sum: FORCE $(BUILD)/global_place.odb $(LAYOUT_PERIOD)
	@scripts/content_sum $@ $(PLACE_INPUTS)

$(BUILD)/placed.odb: $(BUILD)/place.sum
	@echo "place: $(DESIGN)"
	$(call layout,flow/detail_place.tcl,$(BUILD))
	@grep -E "^(wns|tns)" $(BUILD)/detail_place.log

place: $(BUILD)/placed.odb

# Worst paths by class in every mode at SS and FF, on the placed design or PATHS_STAGE's
path-classes: $(BUILD)/placed.odb
	$(call layout,flow/path_classes.tcl,$(BUILD),path_classes_$(or $(PATHS_STAGE),placed))
	@grep "^path_classes:" $(BUILD)/path_classes_$(or $(PATHS_STAGE),placed).log

# Stages from the clock tree to the GDS
# Each stage starts from the database of the one before it and reruns, with all that
# follows, when that database or its own scripts change.
.PHONY: cts repair groute route antenna fill final gds layout-picture scan-capture scan-shift spare-check signoff-scripts signoff

CTS_INPUTS = $(BUILD)/placed.odb $(MODE_SDC) $(SETTINGS) $(LAYOUT_PERIOD) flow/cts.tcl
REPAIR_INPUTS = $(BUILD)/cts.odb $(MODE_SDC) $(SETTINGS) $(LAYOUT_PERIOD) flow/repair.tcl
GROUTE_INPUTS = $(BUILD)/repair.odb $(MODE_SDC) $(SETTINGS) $(LAYOUT_PERIOD) flow/groute.tcl
ROUTE_INPUTS = $(BUILD)/groute.odb $(SETTINGS) flow/route.tcl
ECO_INPUTS = $(BUILD)/route.odb $(MODE_SDC) $(SETTINGS) $(LAYOUT_PERIOD) flow/eco.tcl
ANTENNA_INPUTS = $(BUILD)/eco.odb $(SETTINGS) flow/antenna.tcl
FILL_INPUTS = $(BUILD)/antenna.odb $(SETTINGS) flow/fill.tcl
FINAL_INPUTS = $(BUILD)/fill.odb $(MODE_SDC) $(SETTINGS) $(LAYOUT_PERIOD) flow/final.tcl flow/clock_report.tcl

# Clock tree
$(BUILD)/cts.sum: FORCE $(BUILD)/placed.odb $(LAYOUT_PERIOD)
	@scripts/content_sum $@ $(CTS_INPUTS)

$(BUILD)/cts.odb: $(BUILD)/cts.sum
	@echo "cts: $(DESIGN)"
	$(call layout,flow/cts.tcl,$(BUILD))
	@grep -E "^cts: [0-9]|CTS-0901" $(BUILD)/cts.log

cts: $(BUILD)/cts.odb

# Timing repair in every mode at SS and FF
$(BUILD)/repair.sum: FORCE $(BUILD)/cts.odb $(LAYOUT_PERIOD)
	@scripts/content_sum $@ $(REPAIR_INPUTS)

$(BUILD)/repair.odb: $(BUILD)/repair.sum
	@echo "repair: $(DESIGN)"
	$(call layout,flow/repair.tcl,$(BUILD))
	@grep "^repair:" $(BUILD)/repair.log

repair: $(BUILD)/repair.odb

# Global route and repair on the routes
$(BUILD)/groute.sum: FORCE $(BUILD)/repair.odb $(LAYOUT_PERIOD)
	@scripts/content_sum $@ $(GROUTE_INPUTS)

$(BUILD)/groute.odb: $(BUILD)/groute.sum
	@echo "groute: $(DESIGN)"
	$(call layout,flow/groute.tcl,$(BUILD))
	@grep -E "^groute:|GRT-0096|overflow" $(BUILD)/groute.log | tail -8

groute: $(BUILD)/groute.odb

# Detailed route
$(BUILD)/route.sum: FORCE $(BUILD)/groute.odb
	@scripts/content_sum $@ $(ROUTE_INPUTS)

$(BUILD)/route.odb: $(BUILD)/route.sum
	@echo "route: $(DESIGN)"
	$(call layout,flow/route.tcl,$(BUILD))
	@grep -iE "violations" $(BUILD)/route.log | tail -3

route: $(BUILD)/route.odb

# Timing ECO on the extracted wires, which keeps the routed design where it meets timing
$(BUILD)/eco.sum: FORCE $(BUILD)/route.odb $(LAYOUT_PERIOD)
	@scripts/content_sum $@ $(ECO_INPUTS)

$(BUILD)/eco.odb: $(BUILD)/eco.sum
	@echo "eco: $(DESIGN)"
	$(call layout,flow/eco.tcl,$(BUILD))
	@grep "^eco:" $(BUILD)/eco.log

eco: $(BUILD)/eco.odb

# Antennas
$(BUILD)/antenna.sum: FORCE $(BUILD)/eco.odb
	@scripts/content_sum $@ $(ANTENNA_INPUTS)

$(BUILD)/antenna.odb: $(BUILD)/antenna.sum
	@echo "antenna: $(DESIGN)"
	$(call layout,flow/antenna.tcl,$(BUILD))
	@grep "^antenna:" $(BUILD)/antenna.log

antenna: $(BUILD)/antenna.odb

# Row fill
$(BUILD)/fill.sum: FORCE $(BUILD)/antenna.odb
	@scripts/content_sum $@ $(FILL_INPUTS)

$(BUILD)/fill.odb: $(BUILD)/fill.sum
	@echo "fill: $(DESIGN)"
	$(call layout,flow/fill.tcl,$(BUILD))

fill: $(BUILD)/fill.odb

# Final database, DEF, netlist and parasitics
$(BUILD)/final.sum: FORCE $(BUILD)/fill.odb $(LAYOUT_PERIOD)
	@scripts/content_sum $@ $(FINAL_INPUTS)

$(BUILD)/final.def: $(BUILD)/final.sum
	@echo "final: $(DESIGN)"
	$(call layout,flow/final.tcl,$(BUILD))
	@grep "^final:" $(BUILD)/final.log

final: $(BUILD)/final.def

# GDS: the routed DEF merged with the cells' layouts
$(BUILD)/final.gds: $(BUILD)/final.def
	@echo "gds: $(DESIGN)"
	$(call stream,$(BUILD)/final.def,$(DESIGN),$@,$(BUILD))

gds: $(BUILD)/final.gds

# Hand-off views: routed database, GDS, abstract, netlist and parasitics, for each mode and
# rate A period its constraints and a timing model at each corner, written one corner a
# run, and the rate-switch simulation of the netlist
# The 800 MHz set keeps the release names and the 850 MHz grade's set adds _850.
VIEW_BUILD ?= $(BUILD)
VIEW_SOURCE ?= .
HANDOFF = $(VIEW_BUILD)/handoff
VIEW_MODES = rate_a rate_b scan_shift
VIEW_CORNERS = ss ff
VIEW_PERIODS = 1250 1176
VIEW_NAME_1250 = $(DESIGN)
VIEW_NAME_1176 = $(DESIGN)_850
timing_view_set = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(VIEW_NAME_$(1))_$(mode)_$(corner).lib))
TIMING_VIEWS_1250 = $(call timing_view_set,1250)
TIMING_VIEWS_1176 = $(call timing_view_set,1176)
TIMING_VIEWS = $(TIMING_VIEWS_1250) $(TIMING_VIEWS_1176)
RESOLVED_SDC = $(foreach period,$(VIEW_PERIODS),$(foreach mode,$(VIEW_MODES),$(HANDOFF)/$(VIEW_NAME_$(period))_$(mode).sdc))
ABSTRACT = $(HANDOFF)/$(DESIGN).lef
HANDOFF_INPUTS = $(VIEW_BUILD)/final.odb $(VIEW_BUILD)/final.spef $(MODE_SDC) $(SETTINGS) flow/handoff.tcl

$(VIEW_BUILD)/handoff.sum: FORCE $(VIEW_BUILD)/final.def
	@scripts/content_sum $@ $(HANDOFF_INPUTS)

# Timing models
# Each run takes its period on its own command line. The make variable CLK_A_PERIOD
# feeds the layout's sums, so setting it for a sub-make would rebuild the layout.
$(TIMING_VIEWS_1250): VIEW_PERIOD = 1250
$(TIMING_VIEWS_1176): VIEW_PERIOD = 1176
VIEW_STEM = $(patsubst $(VIEW_NAME_$(VIEW_PERIOD))_%,%,$*)
VIEW_CORNER = $(lastword $(subst _, ,$(VIEW_STEM)))

$(TIMING_VIEWS) $(ABSTRACT): THREADS = 2
$(TIMING_VIEWS): $(HANDOFF)/%.lib: $(VIEW_BUILD)/handoff.sum
	@mkdir -p $(HANDOFF)
	CLK_A_PERIOD=$(VIEW_PERIOD) HANDOFF_VIEW=timing HANDOFF_NAME=$(VIEW_NAME_$(VIEW_PERIOD)) \
		HANDOFF_MODE=$(patsubst %_$(VIEW_CORNER),%,$(VIEW_STEM)) HANDOFF_CORNER=$(VIEW_CORNER) \
		$(call layout,flow/handoff.tcl,$(VIEW_BUILD),handoff_$*)
	@grep "^handoff:" $(VIEW_BUILD)/handoff_$*.log

# Resolved constraints, written by each mode's SS run
$(RESOLVED_SDC): $(HANDOFF)/%.sdc: $(HANDOFF)/%_ss.lib
	@test -s $@ || { echo "handoff: FAIL, $@ was not written"; exit 1; }

# Abstract, which does not depend on the clocks
$(ABSTRACT): $(VIEW_BUILD)/handoff.sum
	@mkdir -p $(HANDOFF)
	HANDOFF_VIEW=abstract $(call layout,flow/handoff.tcl,$(VIEW_BUILD),handoff_abstract)
	@grep "^handoff:" $(VIEW_BUILD)/handoff_abstract.log

timing-views: $(TIMING_VIEWS) $(RESOLVED_SDC) $(ABSTRACT)

handoff: $(VIEW_BUILD)/final.gds
	$(MAKE) -j 6 timing-views VIEW_BUILD=$(VIEW_BUILD)
	for view in odb def gds v spef; do cp $(VIEW_BUILD)/final.$$view $(HANDOFF)/$(DESIGN).$$view; done
	cp $(VIEW_BUILD)/scan_chains.txt $(HANDOFF)/$(DESIGN)_scan_chains.txt
	cp $(VIEW_BUILD)/scan_chain_order.txt $(HANDOFF)/$(DESIGN)_scan_chain_order.txt
	for period in $(SWITCH_PERIODS); do \
		SWITCH_OUT=$(abspath $(HANDOFF))/switch_$$period $(VIEW_SOURCE)/tests/switch/run.sh --clk-a-period $$period \
			--netlist $(HANDOFF)/$(DESIGN).v || exit 1; \
	done
	$(MAKE) --no-print-directory handoff-check VIEW_BUILD=$(VIEW_BUILD)
	$(if $(LEF_REFERENCE),$(MAKE) --no-print-directory lef-compare VIEW_BUILD=$(VIEW_BUILD))
	$(MAKE) --no-print-directory switch-timed VIEW_BUILD=$(VIEW_BUILD)
	@ls $(HANDOFF)

# Hand-off views read back at a stand-in top against the routed block, each mode, corner
# and rate A period in a run of its own. It reads the views that VIEW_BUILD holds and
# builds nothing first.
CHECK_RUNS = $(foreach period,$(VIEW_PERIODS),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),handoff-check-$(mode)-$(corner)-$(period))))
CHECK_LOGS = $(foreach run,$(subst -,_,$(CHECK_RUNS)),$(VIEW_BUILD)/$(run).log)
CHECK_PERIOD = $(word 3,$(subst -, ,$*))
CHECK_SETTINGS = CHECK_MODE=$(word 1,$(subst -, ,$*)) CHECK_CORNER=$(word 2,$(subst -, ,$*)) \
	CLK_A_PERIOD=$(CHECK_PERIOD) CHECK_NAME=$(VIEW_NAME_$(CHECK_PERIOD))
.PHONY: handoff-check lef-compare $(CHECK_RUNS)

$(CHECK_RUNS): THREADS = 2
$(CHECK_RUNS): handoff-check-%:
	$(CHECK_SETTINGS) $(call layout,flow/port_timing.tcl,$(VIEW_BUILD),port_timing_$(subst -,_,$*))
	$(CHECK_SETTINGS) $(call layout,flow/handoff_check.tcl,$(VIEW_BUILD),handoff_check_$(subst -,_,$*))

# Old logs are removed first, so that a run that stops early cannot show an earlier PASS.
handoff-check:
	@rm -f $(CHECK_LOGS); status=0; \
	$(MAKE) --no-print-directory -k -j 6 $(CHECK_RUNS) VIEW_BUILD=$(VIEW_BUILD) > /dev/null || status=1; \
	for log in $(CHECK_LOGS); do \
		grep -sh "^handoff_check:" $$log || echo "$$(basename $$log .log): no log"; \
		grep -sq "^handoff_check: PASS" $$log || status=1; \
	done; \
	exit $$status

# Abstract against a reference abstract, such as the last release's
lef-compare:
	@test -n "$(LEF_REFERENCE)" || { echo "lef-compare: FAIL, no reference abstract given (LEF_REFERENCE)"; exit 1; }
	python3 scripts/compare_lef.py $(LEF_REFERENCE) $(ABSTRACT)

# Pulse widths at the clock mux outputs against the constraints' bound, each mode, corner and
# rate A period in a run of its own, in the final database or, with CHECK_BUILD, another
CHECK_BUILD ?= $(BUILD)
PULSE_PERIODS = 1250 1176
PULSE_RUNS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach period,$(PULSE_PERIODS),pulse-width-$(mode)-$(corner)-$(period))))
.PHONY: pulse-width $(PULSE_RUNS)

$(PULSE_RUNS): THREADS = 2
$(PULSE_RUNS): pulse-width-%: $(CHECK_BUILD)/final.def
	PULSE_MODE=$(word 1,$(subst -, ,$*)) PULSE_CORNER=$(word 2,$(subst -, ,$*)) CLK_A_PERIOD=$(word 3,$(subst -, ,$*)) \
		$(call layout,flow/pulse_width.tcl,$(CHECK_BUILD),pulse_width_$(subst -,_,$*))

PULSE_JOBS ?= 6
pulse-width: $(CHECK_BUILD)/final.def
	@status=0; $(MAKE) --no-print-directory -j $(PULSE_JOBS) $(PULSE_RUNS) CHECK_BUILD=$(CHECK_BUILD) > /dev/null || status=1; \
	grep -h "^pulse_width:" $(foreach run,$(PULSE_RUNS),$(CHECK_BUILD)/$(subst -,_,$(run)).log); \
	exit $$status

# Clock arrival after extraction from the final database and from the final DEF read into
# a fresh database, in CHECK_BUILD
CLOCK_SOURCES = db def
CLOCK_EXTRACTION_RUNS = $(foreach source,$(CLOCK_SOURCES),clock-extraction-$(source))
.PHONY: clock-extraction $(CLOCK_EXTRACTION_RUNS)

$(CLOCK_EXTRACTION_RUNS): THREADS = 4
$(CLOCK_EXTRACTION_RUNS): clock-extraction-%: $(CHECK_BUILD)/final.def
	CLOCK_SOURCE=$* CLK_A_PERIOD=$(CLK_A_PERIOD) $(call layout,flow/clock_extraction.tcl,$(CHECK_BUILD),clock_extraction_$*)

clock-extraction:
	@status=0; $(MAKE) --no-print-directory -k -j 2 $(CLOCK_EXTRACTION_RUNS) CHECK_BUILD=$(CHECK_BUILD) > /dev/null || status=1; \
	for source in $(CLOCK_SOURCES); do \
		grep -sh "^clock_extraction:" $(CHECK_BUILD)/clock_extraction_$$source.log \
			|| { echo "clock_extraction: $$source: no result"; status=1; }; \
	done; \
	exit $$status

# Pulse widths of a clock mux trial: TRIAL_EDITS (flow/pulse_trial.tcl) applied to the final
# database of TRIAL_SOURCE and written to TRIAL_BUILD, where the changed nets' wires are
# estimated from the placement and every other net keeps its extracted wires
TRIAL_SOURCE ?= $(BUILD)
TRIAL_BUILD ?= $(BUILD)/trial
TRIAL_EDITS ?= none
.PHONY: pulse-trial

pulse-trial:
	@mkdir -p $(TRIAL_BUILD)
	TRIAL_SOURCE=$(TRIAL_SOURCE) TRIAL_EDITS="$(TRIAL_EDITS)" $(call layout,flow/pulse_trial.tcl,$(TRIAL_BUILD))
	@grep "^pulse_trial:" $(TRIAL_BUILD)/pulse_trial.log
	python3 scripts/merge_spef.py $(TRIAL_SOURCE)/final.spef $(TRIAL_BUILD)/estimate.spef \
		$(TRIAL_BUILD)/changed_nets.txt $(TRIAL_BUILD)/final.spef
	@rm -f $(TRIAL_BUILD)/estimate.spef
	$(MAKE) --no-print-directory pulse-width CHECK_BUILD=$(TRIAL_BUILD)

# Timed rate-switch simulation of the routed netlist, three seeds at SS with the late
# delays and three at FF with the early ones, each with clk_a at SWITCH_CLK_A_PERIOD ps,
# for each of the bench's plans in SWITCH_PLANS, on the hand-off's database (VIEW_BUILD).
# It needs only final.odb, final.spef and final.v, and writes a folder a run into
# SWITCH_SIMS. The window plan is left out by default, because on a design whose core
# can take the select before the mux it fails by design (make switch-window). On such a
# design the full plan's random changes can also land in the window and fail.
SWITCH_CLK_A_PERIOD ?= 1176
SWITCH_PLANS ?= full aimed
SWITCH_SEEDS = 1 2 3
SWITCH_JOBS ?= 4
SWITCH_SIMS ?= $(VIEW_BUILD)/sims
SWITCH_SS_RUNS = $(foreach plan,$(SWITCH_PLANS),$(foreach seed,$(SWITCH_SEEDS),switch-timed-$(plan)-ss-$(seed)))
SWITCH_FF_RUNS = $(foreach plan,$(SWITCH_PLANS),$(foreach seed,$(SWITCH_SEEDS),switch-timed-$(plan)-ff-$(seed)))
SWITCH_TIMED_RUNS = $(SWITCH_SS_RUNS) $(SWITCH_FF_RUNS)
.PHONY: switch-timed switch-window $(SWITCH_TIMED_RUNS)

$(VIEW_BUILD)/final_%.sdf: THREADS = 2
$(VIEW_BUILD)/final_%.sdf: $(VIEW_BUILD)/final.def $(MAIN_SDC) $(SETTINGS) flow/sdf.tcl
	SDF_CORNER=$* $(call layout,flow/sdf.tcl,$(VIEW_BUILD),sdf_$*)
	@grep "^sdf:" $(VIEW_BUILD)/sdf_$*.log

# Arguments: the run's name, the plan, the corner, the delays (min or max), the seed
# and the rate A period.
switch_timed = mkdir -p $(SWITCH_SIMS) && SIM_THREADS=1 SWITCH_OUT=$(abspath $(SWITCH_SIMS))/$(1) \
	$(VIEW_SOURCE)/tests/switch/run.sh --netlist $(abspath $(VIEW_BUILD))/final.v --sdf $(abspath $(VIEW_BUILD))/final_$(3).sdf \
	--delays $(4) --seed $(5) --clk-a-period $(6) --plan $(2) > $(SWITCH_SIMS)/$(1).log 2>&1
run_words = $(subst -, ,$*)

$(SWITCH_SS_RUNS): switch-timed-%: $(VIEW_BUILD)/final_ss.sdf
	$(call switch_timed,switch_timed_$(subst -,_,$*),$(word 1,$(run_words)),ss,max,$(word 3,$(run_words)),$(SWITCH_CLK_A_PERIOD))

$(SWITCH_FF_RUNS): switch-timed-%: $(VIEW_BUILD)/final_ff.sdf
	$(call switch_timed,switch_timed_$(subst -,_,$*),$(word 1,$(run_words)),ff,min,$(word 3,$(run_words)),$(SWITCH_CLK_A_PERIOD))

switch-timed:
	@status=0; $(MAKE) --no-print-directory -k -j $(SWITCH_JOBS) $(SWITCH_TIMED_RUNS) VIEW_BUILD=$(VIEW_BUILD) SWITCH_SIMS=$(SWITCH_SIMS) \
		SWITCH_CLK_A_PERIOD=$(SWITCH_CLK_A_PERIOD) SWITCH_PLANS="$(SWITCH_PLANS)" || status=1; \
	for run in $(subst -,_,$(SWITCH_TIMED_RUNS)); do \
		echo "$$run:"; \
		grep -sh "^\[switch\] \(PASS\|FAIL\):\|^\[switch\] shortest phase" $(SWITCH_SIMS)/$$run.log \
			|| { echo "$$run: no result"; status=1; }; \
	done; \
	exit $$status

# The window plan at both corners and both rate A periods, three seeds each, with each
# run's windows and the clearing edges that came before the hand-over
SWITCH_WINDOW_PERIODS = 1250 1176
SWITCH_WINDOW_RUNS = $(foreach corner,ss ff,$(foreach period,$(SWITCH_WINDOW_PERIODS),$(foreach seed,$(SWITCH_SEEDS),switch-window-$(corner)-$(period)-$(seed))))
SWITCH_WINDOW_SS_RUNS = $(filter switch-window-ss-%,$(SWITCH_WINDOW_RUNS))
SWITCH_WINDOW_FF_RUNS = $(filter switch-window-ff-%,$(SWITCH_WINDOW_RUNS))
.PHONY: $(SWITCH_WINDOW_RUNS)

$(SWITCH_WINDOW_SS_RUNS): switch-window-ss-%: $(VIEW_BUILD)/final_ss.sdf
	$(call switch_timed,switch_window_ss_$(subst -,_,$*),window,ss,max,$(word 2,$(run_words)),$(word 1,$(run_words)))

$(SWITCH_WINDOW_FF_RUNS): switch-window-ff-%: $(VIEW_BUILD)/final_ff.sdf
	$(call switch_timed,switch_window_ff_$(subst -,_,$*),window,ff,min,$(word 2,$(run_words)),$(word 1,$(run_words)))

switch-window:
	@status=0; $(MAKE) --no-print-directory -k -j $(SWITCH_JOBS) $(SWITCH_WINDOW_RUNS) VIEW_BUILD=$(VIEW_BUILD) \
		SWITCH_SIMS=$(SWITCH_SIMS) || status=1; \
	for run in $(subst -,_,$(SWITCH_WINDOW_RUNS)); do \
		echo "$$run:"; \
		grep -sh "^\[switch\] window [AB] to [AB], timed\|select windows, \|^\[switch\] FAIL  every RATE write\|^\[switch\] \(PASS\|FAIL\):" \
			$(SWITCH_SIMS)/$$run.log || { echo "$$run: no result"; status=1; }; \
	done; \
	exit $$status

# Every plan of the switch simulation without delays, on the RTL, the synthesized netlist
# and the routed netlist of VIEW_BUILD, at both rate A periods and three seeds each, with
# the benches of VIEW_SOURCE.
SWITCH_PLAN_DESIGNS = rtl synth final
SWITCH_PLAN_RUNS = $(foreach design,$(SWITCH_PLAN_DESIGNS),$(foreach plan,full aimed window reset,$(foreach period,$(SWITCH_WINDOW_PERIODS),$(foreach seed,$(SWITCH_SEEDS),switch-plan-$(design)-$(plan)-$(period)-$(seed)))))
.PHONY: switch-plans $(SWITCH_PLAN_RUNS)

plan_design = $(word 1,$(run_words))
$(SWITCH_PLAN_RUNS): switch-plan-%:
	@mkdir -p $(SWITCH_SIMS)
	SIM_THREADS=1 SWITCH_OUT=$(abspath $(SWITCH_SIMS))/plan_$(subst -,_,$*) $(VIEW_SOURCE)/tests/switch/run.sh \
		$(if $(filter rtl,$(plan_design)),,--netlist $(abspath $(VIEW_BUILD))/$(plan_design).v) \
		--plan $(word 2,$(run_words)) --clk-a-period $(word 3,$(run_words)) --seed $(word 4,$(run_words)) \
		> $(SWITCH_SIMS)/plan_$(subst -,_,$*).log 2>&1

switch-plans:
	@status=0; $(MAKE) --no-print-directory -k -j $(SWITCH_JOBS) $(SWITCH_PLAN_RUNS) VIEW_BUILD=$(VIEW_BUILD) \
		SWITCH_SIMS=$(SWITCH_SIMS) || status=1; \
	for run in $(subst -,_,$(patsubst switch-%,%,$(SWITCH_PLAN_RUNS))); do \
		echo "$$run: $$(grep -sh '^\[switch\] \(PASS\|FAIL\):' $(SWITCH_SIMS)/$$run.log || echo 'no result')"; \
		grep -sq '^\[switch\] PASS:' $(SWITCH_SIMS)/$$run.log || status=1; \
	done; \
	exit $$status

# Power profile of the last sign-off runs at both rate A clocks, from the power check's
# per-instance file and activity and the final netlist
PROFILE_LABEL ?= $(DESIGN)
.PHONY: power-profile
power-profile:
	@mkdir -p build/power_profile
	for config in $(CONFIGS); do \
		python3 scripts/power_profile.py --signoff build/signoff/$$config --layout $(BUILD) --label "$(PROFILE_LABEL), $$config" \
			--out-rst build/power_profile/$$config.rst --out-json build/power_profile/$$config.json || exit 1; \
	done

# Clock arrival at each SRAM's clock pin against the flops that launch its inputs and take
# its read word, and the SRAM paths' worst setup and hold, in both rate modes at SS and FF
.PHONY: sram-timing ir-bound
sram-timing: $(CHECK_BUILD)/final.def
	CLK_A_PERIOD=$(CLK_A_PERIOD) $(call layout,flow/sram_timing.tcl,$(CHECK_BUILD))
	@grep "^sram_timing:" $(CHECK_BUILD)/sram_timing.log

# Bound of the static IR drop: sign-off's power and IR checks on the final layout with every
# SRAM at the specification's accessed figure, from a configuration derived from each
# sign-off configuration at run time. It is not a sign-off configuration.
IR_BOUND_BUILD = build/ir_bound
# The specification's accessed SRAM is 4 mW at 800 MHz and 4.25 mW in the grade.
ir-bound: $(BUILD)/final.gds
	@mkdir -p $(IR_BOUND_BUILD)
	for config in $(CONFIGS); do \
		case $$config in *_850) figure=4.25 ;; *) figure=4.0 ;; esac; \
		derived=$(IR_BOUND_BUILD)/$${config}_ir_bound.toml; \
		sed -e "s/^macro_mw.fakeram_256x64 = .*/macro_mw.fakeram_256x64 = $$figure/" signoff/$$config.toml > $$derived; \
		grep -qx "macro_mw.fakeram_256x64 = $$figure" $$derived || { echo "ir-bound: FAIL, no SRAM figure set in $$derived"; exit 1; }; \
		signoff run $$derived --only power,ir -j 4 --out $(IR_BOUND_BUILD)/$$config > $(IR_BOUND_BUILD)/$$config.log 2>&1; \
		tail -n 1 $(IR_BOUND_BUILD)/$$config.log; \
		grep -q "SIGNOFF PARTIAL" $(IR_BOUND_BUILD)/$$config.log || exit 1; \
	done

# Lockstep simulation of the RTL against release 1.3's RTL with ECO 2, on every bench run,
# the switch plans and a register read cut by a core reset
.PHONY: lockstep
lockstep:
	SIM_THREADS=4 tests/lockstep/run.sh

# Picture of the routed layout, cells coloured by unit
# PICTURE_ECO_CELLS can name a file of instances, one a line, to mark them, and
# PICTURE_MARKED_LABEL gives their legend (ECO cells by default).
PICTURE_LEFS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef
PICTURE_INPUTS = $(BUILD)/final.def scripts/layout_picture.py $(PICTURE_ECO_CELLS)

$(BUILD)/picture.sum: FORCE $(BUILD)/final.def
	@scripts/content_sum $@ $(PICTURE_INPUTS)

$(BUILD)/final.png: $(BUILD)/picture.sum
	$(KLAYOUT_PYTHON) scripts/layout_picture.py --def $(BUILD)/final.def $(addprefix --lef ,$(PICTURE_LEFS)) \
		$(if $(PICTURE_ECO_CELLS),--eco-cells $(PICTURE_ECO_CELLS)) --title "$(DESIGN) routed layout" \
		--threads 2 --out $@

layout-picture: $(BUILD)/final.png

# Scan capture timing at SS and FF, register tree into core tree
scan-capture: $(BUILD)/final.def
	$(call layout,flow/scan_capture.tcl,$(BUILD))
	@grep "^scan_capture:" $(BUILD)/scan_capture.log
	@! grep -q "^scan_capture: FAIL" $(BUILD)/scan_capture.log

# Scan shift through every chain of the final netlist
scan-shift: $(BUILD)/final.def
	scripts/scan_shift.sh $(BUILD)/final.v $(BUILD)/scan_chains.txt

# Spare islands of the final database: their cells, ties, clocks, chains and reach
spare-check: $(BUILD)/final.def
	$(call layout,flow/spare_check.tcl,$(BUILD))
	@grep "^spares:" $(BUILD)/spare_check.log
	@grep -q "^spares: PASS" $(BUILD)/spare_check.log

# The project's own checks on one build: clock tree, SLVT share, utilization, scan shift,
# spare cells and scan capture, the rate-switch simulation of the RTL and both netlists at
# both rate A periods with the reset plan on the final netlist, the four-state reset
# simulation of the final netlist, and the pulse
# widths at the clock mux outputs at both periods. The argument is the build folder.
SWITCH_PERIODS = 1250 1176
project_checks = \
	echo "checks: $(1)"; \
	python3 scripts/check_clock_tree.py --report $(1)/clock_tree.rpt || status=1; \
	python3 scripts/check_slvt_share.py --def $(1)/final.def || status=1; \
	python3 scripts/check_utilization.py --def $(1)/floorplan.def --spares-from $(1)/global_place.def \
		--lef-dir $(PLATFORM_DIR)/lef || status=1; \
	python3 scripts/check_utilization.py --def $(1)/final.def --lef-dir $(PLATFORM_DIR)/lef --stage later || status=1; \
	scripts/scan_shift.sh $(1)/final.v $(1)/scan_chains.txt || status=1; \
	$(call layout,flow/spare_check.tcl,$(1)) || status=1; \
	grep "^spares:" $(1)/spare_check.log; \
	grep -q "^spares: PASS" $(1)/spare_check.log || status=1; \
	$(call layout,flow/scan_capture.tcl,$(1)) || status=1; \
	grep "^scan_capture:" $(1)/scan_capture.log; \
	! grep -q "^scan_capture: FAIL" $(1)/scan_capture.log || status=1; \
	for period in $(SWITCH_PERIODS); do \
		SWITCH_OUT=$(abspath $(1))/sims/switch_rtl_$$period tests/switch/run.sh --clk-a-period $$period || status=1; \
		SWITCH_OUT=$(abspath $(1))/sims/switch_synth_$$period tests/switch/run.sh --clk-a-period $$period \
			--netlist $(abspath $(1))/synth.v || status=1; \
		SWITCH_OUT=$(abspath $(1))/sims/switch_$$period tests/switch/run.sh --clk-a-period $$period \
			--netlist $(abspath $(1))/final.v || status=1; \
		SWITCH_OUT=$(abspath $(1))/sims/switch_reset_$$period tests/switch/run.sh --clk-a-period $$period \
			--plan reset --netlist $(abspath $(1))/final.v || status=1; \
	done; \
	RESET_OUT=$(abspath $(1))/sims/reset tests/reset/run.sh --netlist $(abspath $(1))/final.v || status=1; \
	$(MAKE) --no-print-directory pulse-width CHECK_BUILD=$(1) || status=1

PROJECT_CHECKS = status=0; $(call project_checks,$(BUILD))

signoff-scripts: $(BUILD)/final.def
	@$(PROJECT_CHECKS); exit $$status

# The whole sign-off run: the layout at 800 MHz and in the 850 MHz grade, the project's
# checks and the hand-off views, however each ends
# The checks and views run beside the sign-off runs, and their log follows at the end.
# RECORD=1 has the sign-off runs write their figures to runs/signoff.csv.
SIGNOFF_FLAGS = $(if $(RECORD),--record)
GRADE = $(DESIGN)_850
CONFIGS = $(DESIGN) $(GRADE)
CHECKS_LOG = build/checks.log
ALL_CHECKS = status=0; $(call project_checks,$(BUILD)); $(MAKE) handoff || status=1

signoff: $(BUILD)/final.gds $(BUILD)/final.png
	@status=0; \
	( $(ALL_CHECKS); exit $$status ) > $(CHECKS_LOG) 2>&1 & checks=$$!; \
	for config in $(CONFIGS); do signoff run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; done; \
	wait $$checks || status=1; cat $(CHECKS_LOG); \
	echo "checks and views: $$(grep -c ' FAIL\|FAIL:' $(CHECKS_LOG)) lines with FAIL, see $(CHECKS_LOG)"; exit $$status

# The same under the release bars, where an open item fails
# A release compares the figures with runs/signoff.csv, which a recording run writes.
release: $(BUILD)/final.gds $(BUILD)/final.png
	@status=0; \
	( $(ALL_CHECKS); exit $$status ) > $(CHECKS_LOG) 2>&1 & checks=$$!; \
	for config in $(CONFIGS); do signoff run signoff/$$config.toml --release || status=1; done; \
	wait $$checks || status=1; cat $(CHECKS_LOG); exit $$status

# Whole sign-off runs that write their figures to runs/signoff.csv, without the checks
record: $(BUILD)/final.gds
	for config in $(CONFIGS); do signoff run signoff/$$config.toml --record || exit 1; done

# Picture of the placed layout
$(BUILD)/placed.png: $(BUILD)/placed.odb flow/picture.tcl
	PICTURE_DEF=$(BUILD)/placed.def PICTURE_PNG=$@ $(call picture,flow/picture.tcl,$(BUILD))

picture: $(BUILD)/placed.png

# Floorplan and scan targets against the placed design and the settings
check-floorplan: $(BUILD)/placed.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/placed.def --settings $(SETTINGS) \
		--chains $(BUILD)/scan_chains.txt --lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# Continuous integration: the flow through global placement, then its gate in each mode
ci-place: $(BUILD)/global_place.odb
	@for sdc in $(MODE_SDC); do \
		GATE_SDC=$$sdc $(call layout,flow/gate.tcl,$(BUILD)) || exit 1; \
		cp $(BUILD)/gate.log $(BUILD)/gate_$$(basename $$sdc .sdc).log; \
		grep "^gate:" $(BUILD)/gate.log; \
		! grep -q "^gate: FAIL" $(BUILD)/gate.log || exit 1; \
	done

# Equivalence of the placed netlist with the RTL
ci-equivalence: $(BUILD)/placed.odb
	tools/equivalence.sh --out build/equivalence $(BUILD)/placed.odb $(RTL)

ci:
	scripts/ci.sh

# Early sign-off of the constraints and taps on the placed layout
early: $(BUILD)/placed.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/placed.def

clean:
	rm -rf $(BUILD)

FORCE:
