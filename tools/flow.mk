# Tool commands for the Makefile

THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Synthesis, with the design passed through the environment (tools/synth.tcl)
SYNTHESIS = gatesyn
SYNTHESIS_SCRIPT = tools/synth.tcl
synthesize = SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
	SYNTH_THREADS=$(THREADS) SYNTH_LIB_DIR=$(PLATFORM_DIR)/lib/NLDM \
	$(SYNTHESIS) $(SYNTHESIS_SCRIPT) > $(4)/synth.log 2>&1

# Place and route, running the OpenROAD scripts of flow/
PLACE_ROUTE = laypnr
layout = FLOW_BUILD=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PLACE_ROUTE) -threads $(THREADS) -no_splash -exit -log $(2)/$(notdir $(basename $(1))).log $(1) > /dev/null

# Pictures and anything the place-and-route tool does not draw
OPENROAD = openroad
picture = FLOW_BUILD=$(2) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -threads $(THREADS) -no_splash -exit $(1) > $(2)/$(notdir $(basename $(1))).log 2>&1
