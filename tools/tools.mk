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
