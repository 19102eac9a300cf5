# Sacile-FID build

include tools/flow.mk

DESIGN = sacile_fid
BUILD = build/$(DESIGN)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MAIN_SDC = constraints/rate_a.sdc
MODE_SDC = constraints/rate_a.sdc constraints/rate_b.sdc constraints/scan_shift.sdc
SETTINGS = flow/settings.tcl

.PHONY: all synth floorplan global_place place picture ci ci-place ci-equivalence check-floorplan early clean FORCE

all: place picture check-floorplan

# A stage reruns when the content of its inputs changes, not their dates. Each stage
# depends on a stamp of sums that scripts/content_sum rewrites only when a sum differs.

# Synthesis
$(BUILD)/synth.sum: FORCE
	@mkdir -p $(BUILD)
	@scripts/content_sum $@ $(RTL) $(MAIN_SDC) $(SYNTHESIS_SCRIPT) tools/flow.mk

$(BUILD)/synth.v: $(BUILD)/synth.sum
	@echo "synth: $(DESIGN) at the rate A clock"
	$(call synthesize,$(DESIGN),$(RTL),$(MAIN_SDC),$(BUILD))
	@grep "FLOW-040" $(BUILD)/synth.log

synth: $(BUILD)/synth.v

# Floorplan, supply grid, pins and scan flops
FLOORPLAN_INPUTS = $(BUILD)/synth.v $(MAIN_SDC) $(SETTINGS) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl

$(BUILD)/floorplan.sum: FORCE $(BUILD)/synth.v
	@scripts/content_sum $@ $(FLOORPLAN_INPUTS)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sum
	@echo "floorplan: $(DESIGN)"
	$(call layout,flow/floorplan.tcl,$(BUILD))
	@grep "^floorplan:" $(BUILD)/floorplan.log

floorplan: $(BUILD)/floorplan.odb

# Global placement and scan stitching
GLOBAL_PLACE_INPUTS = $(BUILD)/floorplan.odb $(MAIN_SDC) $(SETTINGS) flow/global_place.tcl flow/scan_stitch.tcl

$(BUILD)/global_place.sum: FORCE $(BUILD)/floorplan.odb
	@scripts/content_sum $@ $(GLOBAL_PLACE_INPUTS)

$(BUILD)/global_place.odb: $(BUILD)/global_place.sum
	@echo "global_place: $(DESIGN)"
	$(call layout,flow/global_place.tcl,$(BUILD))
	@grep "^scan_stitch:" $(BUILD)/global_place.log

global_place: $(BUILD)/global_place.odb

# Repair and detailed placement
PLACE_INPUTS = $(BUILD)/global_place.odb $(MAIN_SDC) $(SETTINGS) flow/detail_place.tcl

$(BUILD)/place.sum: FORCE $(BUILD)/global_place.odb
	@scripts/content_sum $@ $(PLACE_INPUTS)

$(BUILD)/placed.odb: $(BUILD)/place.sum
	@echo "place: $(DESIGN)"
	$(call layout,flow/detail_place.tcl,$(BUILD))
	@grep -E "^(wns|tns)" $(BUILD)/detail_place.log

place: $(BUILD)/placed.odb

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
