# SYNTHESIS
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
SYNTHESIS = gatesyn --run-record $(BUILD)/synth/run.json tools/synth.tcl
# synthesize: file list, output folder
synthesize = gatesyn --run-record $(2)/run.json tools/synth.tcl $(1) $(2)

# PLACE AND ROUTE
ROUTER_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
ROUTER = laypnr -exit -no_splash -threads $(THREADS)

# SIMULATION AND EQUIVALENCE
SIMULATOR = poppy
EQUIVALENCE = eqcheck
EQUIVALENCE_RUN = tools/equiv.sh

# The four tools must be on the path before any step runs.
TOOL_COMMANDS := gatesyn laypnr poppy eqcheck
.PHONY: tools-present
tools-present:
	@for tool in $(TOOL_COMMANDS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done; echo "tools present: $(TOOL_COMMANDS)"
