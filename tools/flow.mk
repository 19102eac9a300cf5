# Tool commands for the Makefile

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Synthesis, with the design passed through the environment (tools/synth.tcl)
SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = tools/synth.tcl
synthesize = SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_THREADS=$(THREADS) SYNTH_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM \
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) > $(4)/synth.log 2>&1

# Place and route, running the OpenROAD scripts of flow/; an optional third argument
# names the log, for runs of one script side by side
PLACE_ROUTE = laypnr
layout = FLOW_BUILD=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PLACE_ROUTE) -threads $(THREADS) -no_splash -exit \
	-log $(2)/$(if $(3),$(3),$(notdir $(basename $(1)))).log $(1) > /dev/null

# Pictures and anything the place-and-route tool does not draw
OPENROAD = openroad
picture = FLOW_BUILD=$(2) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -threads $(THREADS) -no_splash -exit $(1) > $(2)/$(notdir $(basename $(1))).log 2>&1

# GDS merge of the routed DEF with the cells' layouts, in KLayout with the platform's
# technology and the flow's merge script. The SRAM has no layout and stays a black box.
KLAYOUT = klayout
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
CELL_GDS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
stream = $(KLAYOUT_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
		--template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(4)/klayout.lyt \
		--lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
		$(PLATFORM_DIR)/lef/fakeram_256x64.lef --reference-dir $(4) > $(4)/stream.log 2>&1 && \
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz -rd design_name=$(2) -rd in_def=$(1) \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(3) \
		-rd tech_file=$(4)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py >> $(4)/stream.log 2>&1
