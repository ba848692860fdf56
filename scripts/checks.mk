CHECKS := $(BUILD)/checks
CHECK_MODELS := $(CHECKS)/models.f

# A run still going after this many seconds has failed.
CHECK_TIMEOUT := 1800
GATE_RUN = CHECK_TIMEOUT=$(CHECK_TIMEOUT) CHECK_MODELS=$(CHECK_MODELS) scripts/gate_run.sh

# The gate-level benches; a patched copy of the sources brings its own.
GATE_BENCHES ?= tests/gate
TIMING_RUN := timeout $(CHECK_TIMEOUT) $(ROUTER)

# LAYOUTS
# The final layout once the flow has written it, else the placed one.
FINAL_NETLIST ?= $(BUILD)/flow/final.v
FINAL_DEF ?= $(BUILD)/flow/final.def
FINAL_SPEF ?= $(BUILD)/flow/final.spef
CTS_DEF ?= $(BUILD)/flow/cts.def
PLACED_NETLIST := $(BUILD)/flow/place.v
PLACED_DEF := $(BUILD)/flow/place.def
SCAN_REPORT := $(LOGS)/place.log
LAYOUT_NETLIST = $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(PLACED_NETLIST))
LAYOUT_DEF = $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_DEF),$(PLACED_DEF))

# The clock tree exists from the CTS layout on. Before routing its wires are estimated.
CLOCK_DEF ?= $(firstword $(wildcard $(FINAL_DEF) $(CTS_DEF)) $(CTS_DEF))
CLOCK_SPEF ?= $(if $(and $(wildcard $(FINAL_SPEF)),$(filter $(FINAL_DEF),$(CLOCK_DEF))),$(FINAL_SPEF),)
CLOCK_LIMITS := clk 350 axil_clk 420

# The drop data of a whole sign-off run, given by its output folder.
SIGNOFF_OUT ?= $(BUILD)/signoff/vld
IR_FOLDER = $(SIGNOFF_OUT)/ir
# Sign-off takes the drop at the typical corner, whose supply is 0.7 V.
IR_SUPPLY := 0.7

.PHONY: checks reset4 scan_shift sleep_sim sleep_sim_synth isolation slvt_share clock_insertion timing_record ir_maps check-models
.PHONY: test-reset4 test-scan_shift test-sleep_sim test-isolation test-slvt_share test-clock_insertion test-timing_record
.PHONY: test-ir_maps test-checks

CHECK_NAMES := reset4 scan_shift sleep_sim isolation slvt_share clock_insertion timing_record ir_maps check-views \
    upf-check

# Every check runs, and the failed ones are named at the end.
# run_all: targets, summary name
run_all = failed=""; \
    for target in $(1); do $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; done; \
    if [ -n "$$failed" ]; then echo "$(2) FAIL:$$failed"; exit 1; fi; \
    echo "$(2) PASS: $(1)"

checks:
	@$(call run_all,$(CHECK_NAMES),checks)

# Each test-NAME passes only when NAME fails on its bad input from tests/cases/.
test-checks:
	@$(call run_all,$(addprefix test-,$(CHECK_NAMES)),test-checks)

# Cell models for the simulator are run-time copies of the kit's, made again on every call.
check-models:
	@scripts/cell_models.sh $(CHECKS)/cells || { echo "cell models FAIL"; exit 1; }
	@{ cat $(CHECKS)/cells/cells.f; ls tb/models/fake*.sv; } > $(CHECK_MODELS)

# A netlist older than its layout is stale. A layout older than synthesis or placement is named, since a
# run of the flow may be under way.
# fresh_layout: netlist, layout, check name
fresh_layout = for file in $(1) $(2); do [ -f $$file ] || { echo "$(3) FAIL: missing $$file"; exit 1; }; done; \
    [ ! $(2) -nt $(1) ] || { echo "$(3) FAIL: $(1) is older than $(2)"; exit 1; }; \
    for file in $(SYNTH_NETLIST) $(PLACED_DEF); do \
        [ ! $$file -nt $(2) ] || echo "$(3): note: $(2) is older than $$file"; \
    done; \
    echo "$(3): on $(1) and $(2)"

# RESET
# The synthesized netlist and the layout's.
reset4: check-models
	@status=0; \
	$(GATE_RUN) reset4 $(SYNTH_NETLIST) $(GATE_BENCHES)/reset_tb.sv reset_tb $(CHECKS)/reset4/synth || status=1; \
	$(GATE_RUN) reset4 $(LAYOUT_NETLIST) $(GATE_BENCHES)/reset_tb.sv reset_tb $(CHECKS)/reset4/layout || status=1; \
	[ -f $(FINAL_NETLIST) ] || echo "reset4: note: no final netlist $(FINAL_NETLIST) yet, the placed one stands in"; \
	exit $$status

# The clamp-enable flop behind pwr_iso_ack loses its reset and takes its own inverted output, so it keeps
# its unknown start through the reset.
test-reset4: check-models
	@mkdir -p $(CHECKS)/bad_reset4
	@python3 scripts/netlist.py edit $(SYNTH_NETLIST) tests/cases/bad_reset_iso_enable.txt $(CHECKS)/bad_reset4/vld.v
	@if $(GATE_RUN) reset4 $(CHECKS)/bad_reset4/vld.v $(GATE_BENCHES)/reset_tb.sv reset_tb $(CHECKS)/bad_reset4; then \
	    echo "test-reset4 FAIL: the check passed tests/cases/bad_reset_iso_enable.txt"; exit 1; \
	elif grep -q "pwr_iso_ack (0x) unknown" $(CHECKS)/bad_reset4/sim.log; then \
	    echo "test-reset4 PASS: the check failed tests/cases/bad_reset_iso_enable.txt on pwr_iso_ack, as expected"; \
	else \
	    echo "test-reset4 FAIL: the bad input failed, but not on pwr_iso_ack"; exit 1; \
	fi

# SCAN SHIFT
# Chain lengths come from the flow's stitch report, inversions from a trace of the netlist.
# scan_shift_run: netlist, layout, folder
scan_shift_run = $(call fresh_layout,$(1),$(2),scan_shift); mkdir -p $(3); \
    python3 scripts/netlist.py scan $(1) $(CHECK_MODELS) $(SCAN_REPORT) $(3)/chains.svh > $(3)/trace.log; \
    status=$$?; cat $(3)/trace.log; \
    $(GATE_RUN) scan_shift $(1) $(GATE_BENCHES)/scan_tb.sv scan_tb $(3) || status=1; \
    if [ $$status -ne 0 ]; then echo "scan_shift FAIL"; exit 1; fi

scan_shift: check-models
	@$(call scan_shift_run,$(LAYOUT_NETLIST),$(LAYOUT_DEF),$(CHECKS)/scan_shift)

# Flop 100 of chain 7 is taken out of the chain, whose path then reaches flop 101 directly, so the chain
# is one flop short of the flow's report.
test-scan_shift: check-models
	@mkdir -p $(CHECKS)/bad_scan_shift
	@python3 scripts/netlist.py edit $(LAYOUT_NETLIST) tests/cases/bad_scan_bypass.txt $(CHECKS)/bad_scan_shift/vld.v \
	    $(CHECK_MODELS)
	@if ( $(call scan_shift_run,$(CHECKS)/bad_scan_shift/vld.v,$(LAYOUT_DEF),$(CHECKS)/bad_scan_shift) ); then \
	    echo "test-scan_shift FAIL: the check passed tests/cases/bad_scan_bypass.txt"; exit 1; \
	elif grep -q "scan_shift: chain 7, .* [1-9][0-9]* wrong" $(CHECKS)/bad_scan_shift/sim.log; then \
	    echo "test-scan_shift PASS: the check failed tests/cases/bad_scan_bypass.txt on chain 7, as expected"; \
	else \
	    echo "test-scan_shift FAIL: the bad input failed, but not on chain 7"; exit 1; \
	fi

# SLEEP
# The switched domain is every cell on VDD_SW in the layout.
# sleep_sim_run: netlist, layout, folder
sleep_sim_run = $(call fresh_layout,$(1),$(2),sleep_sim); mkdir -p $(3); \
    python3 scripts/netlist.py sleep $(1) $(2) $(CHECK_MODELS) $(3)/sleep.svh || exit 1; \
    $(GATE_RUN) sleep_sim $(1) $(GATE_BENCHES)/sleep_tb.sv sleep_tb $(3) +case=tests/cases/short +image=fw/h264.hex

sleep_sim: check-models
	@$(call sleep_sim_run,$(LAYOUT_NETLIST),$(LAYOUT_DEF),$(CHECKS)/sleep_sim)

# The same bench on the synthesized netlist, with the domains taken from the hierarchy, to tell a fault of
# the layout from one of the design or the bench.
sleep_sim_synth: check-models
	@mkdir -p $(CHECKS)/sleep_sim_synth
	@python3 scripts/netlist.py sleep $(SYNTH_NETLIST) hierarchy $(CHECK_MODELS) $(CHECKS)/sleep_sim_synth/sleep.svh
	@$(GATE_RUN) sleep_sim $(SYNTH_NETLIST) $(GATE_BENCHES)/sleep_tb.sv sleep_tb $(CHECKS)/sleep_sim_synth \
	    +case=tests/cases/short +image=fw/h264.hex

# The clamp of m_axis_coef_tvalid has its enable tied open, so the switched domain's unknown reaches
# the port while asleep.
test-sleep_sim: check-models
	@mkdir -p $(CHECKS)/bad_sleep_sim
	@python3 scripts/netlist.py edit $(LAYOUT_NETLIST) tests/cases/bad_sleep_open_clamp.txt $(CHECKS)/bad_sleep_sim/vld.v
	@if ( $(call sleep_sim_run,$(CHECKS)/bad_sleep_sim/vld.v,$(LAYOUT_DEF),$(CHECKS)/bad_sleep_sim) ); then \
	    echo "test-sleep_sim FAIL: the check passed tests/cases/bad_sleep_open_clamp.txt"; exit 1; \
	elif grep -q "output m_axis_coef_tvalid unknown" $(CHECKS)/bad_sleep_sim/sim.log; then \
	    echo "test-sleep_sim PASS: the check failed tests/cases/bad_sleep_open_clamp.txt on m_axis_coef_tvalid, as expected"; \
	else \
	    echo "test-sleep_sim FAIL: the bad input failed, but not on m_axis_coef_tvalid"; exit 1; \
	fi

# ISOLATION
# The UPF against the synthesized netlist (domains by hierarchy), and against the final one with the DEF's
# supplies once the layout exists.
UPF := constraints/vld.upf

isolation: check-models
	@status=0; \
	python3 scripts/netlist.py isolation $(SYNTH_NETLIST) $(CHECK_MODELS) $(UPF) || status=1; \
	if [ -f $(FINAL_NETLIST) ]; then \
	    python3 scripts/netlist.py isolation $(FINAL_NETLIST) $(CHECK_MODELS) $(UPF) $(FINAL_DEF) || status=1; \
	else \
	    echo "isolation: note: no final netlist $(FINAL_NETLIST) yet, the synthesized one alone is checked"; \
	fi; \
	exit $$status

# The UPF loses the clamps that tests/cases/bad_isolation.txt names.
test-isolation: check-models
	@mkdir -p $(CHECKS)/bad_isolation
	@grep -v -F -f tests/cases/bad_isolation.txt $(UPF) > $(CHECKS)/bad_isolation/vld.upf
	@if python3 scripts/netlist.py isolation $(SYNTH_NETLIST) $(CHECK_MODELS) $(CHECKS)/bad_isolation/vld.upf \
	    > $(CHECKS)/bad_isolation/run.log; then \
	    echo "test-isolation FAIL: the check passed tests/cases/bad_isolation.txt"; exit 1; \
	elif grep -q "passes clamp u_aon/g_clamp\[5\]/u_clamp, which is not in the UPF" $(CHECKS)/bad_isolation/run.log; then \
	    echo "test-isolation PASS: the check failed tests/cases/bad_isolation.txt on g_clamp[5], as expected"; \
	else \
	    cat $(CHECKS)/bad_isolation/run.log; echo "test-isolation FAIL: the bad input failed, but not on g_clamp[5]"; exit 1; \
	fi

# SLVT SHARE
slvt_share:
	@[ -f $(FINAL_DEF) ] || echo "slvt_share: note: no final layout $(FINAL_DEF) yet, the placed one stands in"
	@python3 scripts/slvt_share.py $(firstword $(wildcard $(FINAL_DEF)) $(PLACED_DEF)) 32

# Four of ten logic cells are SLVT.
test-slvt_share:
	@if python3 scripts/slvt_share.py tests/cases/bad_slvt_share.def 32; then \
	    echo "test-slvt_share FAIL: the check passed tests/cases/bad_slvt_share.def"; exit 1; \
	else \
	    echo "test-slvt_share PASS: the check failed tests/cases/bad_slvt_share.def, as expected"; \
	fi

# CLOCK INSERTION
clock_insertion:
	@mkdir -p $(CHECKS)/clock_insertion
	@[ -f $(CLOCK_DEF) ] || { echo "clock_insertion FAIL: no clock tree layout $(CLOCK_DEF)"; exit 1; }
	@[ ! $(PLACED_DEF) -nt $(CLOCK_DEF) ] || echo "clock_insertion: note: $(CLOCK_DEF) is older than $(PLACED_DEF)"
	@[ -z "$(CLOCK_SPEF)" ] || [ ! $(CLOCK_DEF) -nt $(CLOCK_SPEF) ] || \
	    { echo "clock_insertion FAIL: $(CLOCK_SPEF) is older than $(CLOCK_DEF)"; exit 1; }
	@CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF=$(CLOCK_SPEF) CHECK_SDC=constraints/vld_func.sdc CHECK_LIMITS="$(CLOCK_LIMITS)" \
	    $(TIMING_RUN) scripts/clock_insertion.tcl > $(CHECKS)/clock_insertion/run.log 2>&1; status=$$?; \
	grep -E "^clock_insertion|Error" $(CHECKS)/clock_insertion/run.log; \
	if [ $$status -ne 0 ]; then \
	    grep -q "^clock_insertion FAIL" $(CHECKS)/clock_insertion/run.log || echo "clock_insertion FAIL: exit $$status"; \
	    exit 1; \
	fi

# clk reaches its register through 40 buffers, far over its cap, and of two axil_clk port registers one
# sits behind 16 buffers, so their spread is far over 5% of the period.
test-clock_insertion:
	@mkdir -p $(CHECKS)/bad_clock_insertion
	@if CHECK_VERILOG=tests/cases/bad_clock_insertion.v CHECK_TOP=clock_chain CHECK_SDC=tests/cases/bad_clock_insertion.sdc \
	    CHECK_LIMITS="$(CLOCK_LIMITS)" $(TIMING_RUN) scripts/clock_insertion.tcl \
	    > $(CHECKS)/bad_clock_insertion/run.log 2>&1; then \
	    grep "^clock_insertion" $(CHECKS)/bad_clock_insertion/run.log; \
	    echo "test-clock_insertion FAIL: the check passed tests/cases/bad_clock_insertion.v"; exit 1; \
	elif grep -q "clk: insertion .* over its cap" $(CHECKS)/bad_clock_insertion/run.log && \
	    grep -q "axil_clk: port register spread .* over its limit" $(CHECKS)/bad_clock_insertion/run.log; then \
	    grep "over its" $(CHECKS)/bad_clock_insertion/run.log; \
	    echo "test-clock_insertion PASS: the check failed tests/cases/bad_clock_insertion.v, as expected"; \
	else \
	    tail -5 $(CHECKS)/bad_clock_insertion/run.log; \
	    echo "test-clock_insertion FAIL: the bad input failed for another reason"; exit 1; \
	fi

# CLOCK GROUPS
# A report, not a check: clk's arrivals at SS by group of sinks (switched and always-on registers, macro
# clock pins, port registers) and axil_clk's, with the tree's paths to each group's earliest and latest
# sink, on the layout that clock_insertion reads. It stops with an error on a missing input.
.PHONY: clock-groups
clock-groups:
	@mkdir -p $(CHECKS)/clock_groups
	@[ -f $(CLOCK_DEF) ] || { echo "clock-groups: no clock tree layout $(CLOCK_DEF)"; exit 1; }
	@GROUPS_DEF=$(CLOCK_DEF) GROUPS_SPEF=$(CLOCK_SPEF) GROUPS_SDC=constraints/vld_func.sdc \
	    $(TIMING_RUN) scripts/clock_groups.tcl > $(CHECKS)/clock_groups/run.log 2>&1; status=$$?; \
	grep -v -E '^\[(INFO|WARNING)|^read |generated-by' $(CHECKS)/clock_groups/run.log > $(CHECKS)/clock_groups/report.txt; \
	sed -n '/^group:/,/^port registers by unit/p' $(CHECKS)/clock_groups/report.txt; \
	if [ $$status -ne 0 ] || ! grep -q "^clock_groups: done" $(CHECKS)/clock_groups/run.log; then \
	    echo "clock-groups: failed, $(CHECKS)/clock_groups/run.log"; exit 1; fi

# TIMING RECORD
# Setup paths at the slow corner and hold paths at the fast one, each in a session of its own, on the final
# database. The parasitics are the sign-off run's own for that corner when they are newer than the database,
# which gives the sign-off's slack, else the flow's final.spef (one set of extraction rules serves every
# corner), which read about 4 ps more setup delay on the worst path.
FINAL_ODB ?= $(BUILD)/flow/final.odb
RECORD_SECTIONS_slow := WORST SETUP PATHS,WORST SETUP PATH BETWEEN REGISTERS,BRANCH LOOP,CLOCK TREE,LIMIT
RECORD_SECTIONS_fast := BRANCH LOOP HOLD BUFFERS,WORST HOLD PATHS,CLOCK TREE

# timing_record_run: constraints, folder
timing_record_run = mkdir -p $(2); rm -f $(2)/*.txt; status=0; \
    for corner in slow fast; do \
        spef=$(SIGNOFF_OUT)/parasitics/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
        [ -f $$spef ] && [ ! $(FINAL_ODB) -nt $$spef ] || spef=$(FINAL_SPEF); \
        for file in $(FINAL_ODB) $$spef; do \
            [ -f $$file ] || { echo "timing_record FAIL: missing $$file"; exit 1; }; \
        done; \
        [ ! $(FINAL_ODB) -nt $$spef ] || { echo "timing_record FAIL: $$spef is older than $(FINAL_ODB)"; exit 1; }; \
        RECORD_CORNER=$$corner RECORD_DB=$(FINAL_ODB) RECORD_SPEF=$$spef RECORD_SDC=$(1) RECORD_OUT=$(2)/$$corner.txt \
            $(TIMING_RUN) scripts/timing_record.tcl > $(2)/$$corner.log 2>&1 || status=1; \
        grep -h -E "^timing_record|Error" $(2)/$$corner.log; \
    done; \
    [ $$status -eq 0 ] || { echo "timing_record FAIL"; exit 1; }; \
    $(call record_sections,$(RECORD_SECTIONS_slow),$(2)/slow.txt) || exit 1; \
    $(call record_sections,$(RECORD_SECTIONS_fast),$(2)/fast.txt) || exit 1; \
    cat $(2)/slow.txt $(2)/fast.txt > $(2)/record.txt

# record_sections: headings, record
record_sections = echo "$(1)" | tr ',' '\n' | while read -r section; do \
        grep -q "^$$section" $(2) || { echo "timing_record FAIL: $(2) has no section $$section"; exit 1; }; \
    done

timing_record:
	@$(call timing_record_run,constraints/vld_func.sdc,$(CHECKS)/timing_record)
	@sed -n '/^LIMIT/,$$p' $(CHECKS)/timing_record/slow.txt
	@echo "timing_record PASS: $(CHECKS)/timing_record/record.txt"

# The clamps are cut from timing, so the branch loop has no path into the microcode macros.
test-timing_record:
	@if ( $(call timing_record_run,tests/cases/timing_record_no_loop.sdc,$(CHECKS)/bad_timing_record) ); then \
	    echo "test-timing_record FAIL: the record passed tests/cases/timing_record_no_loop.sdc"; exit 1; \
	elif grep -q "branch loop: no setup path" $(CHECKS)/bad_timing_record/slow.log; then \
	    echo "test-timing_record PASS: the record failed tests/cases/timing_record_no_loop.sdc on the branch loop, as expected"; \
	else \
	    echo "test-timing_record FAIL: the bad input failed for another reason"; exit 1; \
	fi

# IR MAPS
ir_maps:
	@[ ! $(FINAL_DEF) -nt $(IR_FOLDER)/VDD_SW.voltage.csv ] || \
	    echo "ir_maps: note: the drop data in $(IR_FOLDER) is older than $(FINAL_DEF)"
	@python3 scripts/ir_maps.py --supply $(IR_SUPPLY) $(IR_FOLDER) $(CHECKS)/ir_maps

# VDD_SW holds a row whose voltage is not a number, and a folder with no drop data must fail too.
test-ir_maps:
	@if python3 scripts/ir_maps.py --supply $(IR_SUPPLY) tests/cases/bad_ir_voltage $(CHECKS)/bad_ir_maps; then \
	    echo "test-ir_maps FAIL: the maps passed tests/cases/bad_ir_voltage"; exit 1; \
	elif python3 scripts/ir_maps.py --supply $(IR_SUPPLY) $(CHECKS)/bad_ir_maps/no_data $(CHECKS)/bad_ir_maps; then \
	    echo "test-ir_maps FAIL: the maps passed a folder without drop data"; exit 1; \
	else \
	    echo "test-ir_maps PASS: the maps failed tests/cases/bad_ir_voltage and a folder without data, as expected"; \
	fi
