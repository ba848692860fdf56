# FUNCTIONAL ECO
# The frozen release's sources and database stay as they are. Every patch of eco/ is applied to a copy of
# the sources, the copy is synthesized, and its changed logic goes into the release's routed database.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_STAMPS := $(ECO)/stamps
ECO_LOGS := $(ECO)/logs
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := rtl tb model tests fw design.json tools/bench_sim.sh
ECO_SYNTH_NETLIST := $(ECO)/synth/vld.v
ECO_LIST := $(ECO)/synth/rtl_files.txt
ECO_FLOW := $(ECO)/flow
ECO_RUN = ECO_DIR=$(ECO) ROUTE_THREADS=$(ROUTE_THREADS) $(ROUTER)

.PHONY: eco-source eco-synth eco-points eco-patch eco-function eco-repair eco-layout eco-equiv eco-checks eco-clean

# eco_stage: name, input files, result, command
# As run_stage, with stamps and logs in the ECO's own folder.
define eco_stage
	@mkdir -p $(ECO_STAMPS) $(ECO_LOGS)
	@sum=$$(sha256sum $(2) | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(3) ] && [ "$$sum" = "$$(cat $(ECO_STAMPS)/$(1) 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(ECO_STAMPS)/$(1); \
	    start=$$(date +%s); \
	    if $(4) > $(ECO_LOGS)/$(1).log 2>&1; then \
	        echo "$$sum" > $(ECO_STAMPS)/$(1); \
	        echo "$(1): done in $$(( $$(date +%s) - start )) s, log $(ECO_LOGS)/$(1).log"; \
	    else \
	        tail -20 $(ECO_LOGS)/$(1).log; \
	        echo "$(1): failed after $$(( $$(date +%s) - start )) s, log $(ECO_LOGS)/$(1).log"; \
	        exit 1; \
	    fi; \
	fi
endef

# SOURCES
# Only committed files are copied. A patch that does not apply exactly, hunk for hunk and without fuzz,
# stops the stage.
ECO_SOURCE_FILES = $(shell git ls-files $(ECO_SOURCES))

eco-source:
	@[ -n "$(ECO_PATCHES)" ] || { echo "eco-source: no patch in eco/"; exit 1; }
	$(call eco_stage,eco_source,$(ECO_SOURCE_FILES) $(ECO_PATCHES) flow/eco.mk,$(ECO_SRC)/design.json,\
	    scripts/eco_source.sh $(ECO_SRC) "$(ECO_SOURCES)" $(ECO_PATCHES))
	@grep -E '^eco_source:' $(ECO_LOGS)/eco_source.log

# SYNTHESIS
# The patched copy with the project's own script and settings; the file list comes from its design.json.
eco-synth: eco-source
	@mkdir -p $(ECO)/synth
	@python3 -c 'import json, sys; print("\n".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/design.json"))["files"]))' \
	    $(ECO_SRC) > $(ECO_LIST).new
	@cmp -s $(ECO_LIST).new $(ECO_LIST) || mv $(ECO_LIST).new $(ECO_LIST)
	@rm -f $(ECO_LIST).new
	$(call eco_stage,eco_synth,$$(cat $(ECO_LIST)) $(ECO_LIST) tools/synth.tcl tools/tools.mk flow/config.tcl constraints/vld_func.sdc,\
	    $(ECO_SYNTH_NETLIST),$(call synthesize,$(ECO_LIST),$(ECO)/synth))
	@grep -E '^(cells|registers|area|worst slack)' $(ECO)/synth/results.txt

# CHANGED POINTS
# Clock gates of the new netlist take the names of the old gates that clock the same pins, and the proof
# of the two netlists, register by register, lists the compare points whose logic changed.
ECO_LIB_ARGS = $(shell tclsh <<< 'source flow/config.tcl; puts [join [concat $$slow_libs $$macro_libs] " "]' | sed 's/[^ ]*/--lib &/g')
ECO_GATES_NETLIST := $(ECO)/synth/vld_gates.v
EQUIVALENCE_NETLISTS := tools/equiv_netlists.sh

eco-points: eco-synth synth
	$(call eco_stage,eco_points,$(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_patch.py tools/equiv_netlists.sh,$(ECO)/points/points.txt,\
	    { python3 scripts/eco_patch.py gates --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) $(ECO_LIB_ARGS) --out $(ECO_GATES_NETLIST) && \
	      $(EQUIVALENCE_NETLISTS) $(SYNTH_NETLIST) $(ECO_GATES_NETLIST) $(ECO)/points points; })
	@grep -E '^eco_patch: clock gates|^equiv_netlists:' $(ECO_LOGS)/eco_points.log

# PATCH
# Rounds of plan, edit and proof on the release's database, until the edited netlist matches the new one.
ECO_PATCH_ROUNDS := 6

eco-patch: eco-points finish
	$(call eco_stage,eco_patch,$(BUILD)/flow/final.odb $(SYNTH_NETLIST) $(ECO_GATES_NETLIST) $(ECO)/points/points.txt \
	    scripts/eco_patch.py scripts/eco_patch.sh tools/sat.sh flow/eco_patch.tcl flow/eco_common.tcl $(FLOW_COMMON) $(EQUIVALENCE_NETLISTS),\
	    $(ECO)/patch/plan.tcl,scripts/eco_patch.sh $(ECO) $(ECO_PATCH_ROUNDS) "$(ROUTER)" $(EQUIVALENCE_NETLISTS))
	@grep -E '^eco(_patch)?: ' $(ECO_LOGS)/eco_patch.log

# LAYOUT
# The patch with placement and routing of the new cells, a repair pass for each mode in a session of its
# own (shift, then func), and the outputs.
ECO_FLOW_COMMON := $(FLOW_COMMON) flow/eco_common.tcl flow/eco_place.tcl

eco-function: eco-patch
	$(call eco_stage,eco_function,$(BUILD)/flow/final.odb $(ECO)/patch/plan.tcl $(ECO)/patch/patched.v \
	    flow/eco_function.tcl $(ECO_FLOW_COMMON),$(ECO_FLOW)/function.odb,$(ECO_RUN) flow/eco_function.tcl)
	@grep -E '^eco:' $(ECO_LOGS)/eco_function.log

eco-repair: eco-function
	$(call eco_stage,eco_repair_shift,$(ECO_FLOW)/function.odb flow/eco_repair.tcl $(ECO_FLOW_COMMON) constraints/vld_shift.sdc,\
	    $(ECO_FLOW)/repair_shift.odb,MODE=shift $(ECO_RUN) flow/eco_repair.tcl)
	@grep -E '^eco:' $(ECO_LOGS)/eco_repair_shift.log
	$(call eco_stage,eco_repair_func,$(ECO_FLOW)/repair_shift.odb flow/eco_repair.tcl $(ECO_FLOW_COMMON) constraints/vld_func.sdc,\
	    $(ECO_FLOW)/repair.odb,MODE=func $(ECO_RUN) flow/eco_repair.tcl)
	@grep -E '^eco:' $(ECO_LOGS)/eco_repair_func.log

eco-layout: eco-repair
	$(call eco_stage,eco_finish,$(ECO_FLOW)/repair.odb flow/eco_finish.tcl flow/def2gds.py $(ECO_FLOW_COMMON),$(ECO_FLOW)/vld.gds,\
	    $(ECO_RUN) flow/eco_finish.tcl)
	@grep -E '^eco:' $(ECO_LOGS)/eco_finish.log
	@for mode in $(MODES); do \
	    MODE=$$mode $(ECO_RUN) flow/eco_timing.tcl > $(ECO_LOGS)/eco_timing_$$mode.log 2>&1 || { tail $(ECO_LOGS)/eco_timing_$$mode.log; exit 1; }; \
	    grep '^eco: timing' $(ECO_LOGS)/eco_timing_$$mode.log; \
	done

# The ECO's placement against release 1.0's, for the README: added cells red, resized cells blue.
.PHONY: eco-picture
eco-picture: eco-layout
	QT_QPA_PLATFORM=offscreen klayout -zz -rd start_def=$(BUILD)/flow/final.def -rd def_file=$(ECO_FLOW)/final.def \
	    -rd "lef_files=$(PICTURE_LEFS)" -rd out_file=doc/placement_eco.png -rd width=800 -r flow/eco_picture.py

# PROOF OF THE PATCH
# The edited database before any layout change, and the final netlist, against the new netlist; all
# without the scan outputs and with scan_en held at 0.
eco-equiv: eco-layout
	@mkdir -p $(ECO)/equiv
	@python3 scripts/eco_patch.py strip $(ECO_GATES_NETLIST) $(ECO)/equiv/golden.v scan_out
	@python3 scripts/eco_patch.py strip $(ECO_FLOW)/patched.v $(ECO)/equiv/patched.v scan_out
	@python3 scripts/eco_patch.py strip $(ECO_FLOW)/final_logic.v $(ECO)/equiv/final.v scan_out
	$(EQUIVALENCE_NETLISTS) $(ECO)/equiv/golden.v $(ECO)/equiv/patched.v $(ECO)/equiv/patched_run scan
	$(EQUIVALENCE_NETLISTS) $(ECO)/equiv/golden.v $(ECO)/equiv/final.v $(ECO)/equiv/final_run scan

# SIGN-OFF DESIGN
# Sign-off reads the patched copy through a design file whose paths count from the project's root.
ECO_DESIGN := $(ECO)/design.json

eco-design: eco-source
	@python3 scripts/eco_design.py $(ECO_SRC) $(ECO_DESIGN)

# CHECKS AND VIEWS
# The project's own checks and the hand-off views on the ECO's layout, with their outputs in the ECO's
# folder. The gate-level benches are the patched copy's. The scan chains are those of the release's stitch
# report, since the patch adds no flop (the patch stage stops on one).
ECO_SIGNOFF_OUT := $(BUILD)/signoff/vld_eco
ECO_VARS = CHECKS=$(ECO)/checks FINAL_NETLIST=$(ECO_FLOW)/final.v FINAL_DEF=$(ECO_FLOW)/final.def \
    FINAL_SPEF=$(ECO_FLOW)/final.spef FINAL_ODB=$(ECO_FLOW)/final.odb CTS_DEF=$(ECO_FLOW)/final.def \
    SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) GATE_BENCHES=$(ECO_SRC)/tests/gate \
    HANDOFF=$(ECO)/handoff VIEWS_WORK=$(ECO)/handoff_work VIEWS_DB=$(ECO_FLOW)/final.odb \
    VIEWS_DEF=$(ECO_FLOW)/final.def VIEWS_GDS=$(ECO_FLOW)/vld.gds

.PHONY: eco-design eco-views eco-handoff

eco-checks: eco-source
	@$(MAKE) --no-print-directory checks $(ECO_VARS)

# One own check on the ECO's layout, for the faults of its sign-off: make eco-check-NAME.
eco-check-%:
	@$(MAKE) --no-print-directory $* $(ECO_VARS)

eco-views: eco-layout
	@$(MAKE) --no-print-directory views-only $(ECO_VARS)

eco-handoff: eco-views
	@$(MAKE) --no-print-directory check-views $(ECO_VARS)

eco-clean:
	rm -rf $(ECO)
