# Tools of the flow. Everything outside tools/ goes through these variables.
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

SYNTH ?= gatesyn
ROUTER ?= laypnr
SIMULATOR ?= poppy
EQUIVALENCE ?= eqcheck

# synthesis: $(SYNTH_RUN) LEVEL OUTPUT_DIR SOURCES..
SYNTH_RUN = env THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) $(SYNTH) tools/synth.tcl

# layout: $(ROUTER_RUN) SCRIPT, with LEVEL and BUILD_DIR in the environment
ROUTER_RUN = env PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER) -exit -no_splash -threads $(THREADS)

TOOL_VERSIONS = $(SYNTH) --version; $(ROUTER) -version; $(SIMULATOR) --version; $(EQUIVALENCE) --version
