include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD := build
export FLOW_HOME ?= /opt/orfs/flow
THREADS := 4
ROUTE_THREADS ?= $(THREADS)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
MODES := func sleep shift

# The RTL list comes from design.json unless RTL_LIST names another list.
RTL_LIST ?= $(BUILD)/synth/rtl_files.txt

FLOW_COMMON := flow/config.tcl flow/domains.tcl
SYNTH_NETLIST := $(BUILD)/synth/vld.v

# The top module names the hand-off views and their files. The derivative's run folder is given its own.
TOP := vld

.PHONY: all lanes picture netlist equiv-synth equiv-place upf synth floorplan pdn scan place timing cts route eco finish views views-only handoff check-views test-check-views signoff check-floorplan test-check-floorplan test-timing-check test-timing-unmatched test-supply-check signoff-early ci clean

all: place check-floorplan

# STAGE STAMPS
# A stage runs again only when the sha256 of its inputs' content differs from its stamp, or its result is missing.
# run_stage: name, input files, result, command
define run_stage
	@mkdir -p $(STAMPS) $(LOGS)
	@sum=$$(sha256sum $(2) | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(3) ] && [ "$$sum" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(STAMPS)/$(1); \
	    start=$$(date +%s); \
	    if $(4) > $(LOGS)/$(1).log 2>&1; then \
	        echo "$$sum" > $(STAMPS)/$(1); \
	        echo "$(1): done in $$(( $$(date +%s) - start )) s, log $(LOGS)/$(1).log"; \
	    else \
	        tail -20 $(LOGS)/$(1).log; \
	        echo "$(1): failed after $$(( $$(date +%s) - start )) s, log $(LOGS)/$(1).log"; \
	        exit 1; \
	    fi; \
	fi
endef

# SYNTHESIS
# The list from design.json is written on every call and replaced only when its content differs.
synth:
	@mkdir -p $(BUILD)/synth
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(BUILD)/synth/rtl_files.new
	@cmp -s $(BUILD)/synth/rtl_files.new $(BUILD)/synth/rtl_files.txt || mv $(BUILD)/synth/rtl_files.new $(BUILD)/synth/rtl_files.txt
	@rm -f $(BUILD)/synth/rtl_files.new
	$(call run_stage,synth,$$(cat $(RTL_LIST)) $(RTL_LIST) tools/synth.tcl tools/tools.mk flow/config.tcl constraints/vld_func.sdc,$(SYNTH_NETLIST),$(SYNTHESIS) $(RTL_LIST) $(BUILD)/synth)
	@grep -E '^(cells|registers|area|worst slack)' $(BUILD)/synth/results.txt

# LANE COUNTS
# Synthesis at four and at eight coefficient lanes, for the size record; the RTL's default is eight.
lanes: synth
	@for lanes in 4 8; do \
	    mkdir -p $(BUILD)/lanes$$lanes; \
	    COEF_LANES=$$lanes $(call synthesize,$(RTL_LIST),$(BUILD)/lanes$$lanes) > $(LOGS)/lanes$$lanes.log 2>&1 || \
	        { tail $(LOGS)/lanes$$lanes.log; exit 1; }; \
	    echo "COEF_LANES $$lanes: $$(grep -E '^(cells|registers|area)' $(BUILD)/lanes$$lanes/results.txt | tr '\n' ' ')"; \
	done

# LAYOUT
floorplan: synth
	$(call run_stage,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) constraints/vld_func.sdc,$(BUILD)/flow/floorplan.def,$(ROUTER) flow/floorplan.tcl)
	@grep -E '^floorplan:' $(LOGS)/floorplan.log

pdn: floorplan
	$(call run_stage,pdn,$(BUILD)/flow/floorplan.odb flow/pdn.tcl $(FLOW_COMMON),$(BUILD)/flow/pdn.odb,$(ROUTER) flow/pdn.tcl)
	@grep -E '^(pdn|supply)' $(LOGS)/pdn.log

scan: pdn
	$(call run_stage,scan,$(BUILD)/flow/pdn.odb flow/scan.tcl $(FLOW_COMMON),$(BUILD)/flow/scan.odb,$(ROUTER) flow/scan.tcl)
	@grep -E '^(scan|supply)' $(LOGS)/scan.log

place: scan
	$(call run_stage,place,$(BUILD)/flow/scan.odb flow/place.tcl flow/scan.tcl $(FLOW_COMMON) constraints/vld_func.sdc,$(BUILD)/flow/place.def,$(ROUTER) flow/place.tcl)
	@grep -E '^(place|scan|supply)|^Design area|^worst slack|^tns' $(LOGS)/place.log

# Timing of the placed design in each mode at the slow corner.
timing: place
	@for mode in $(MODES); do \
	    MODE=$$mode STAGE=place $(ROUTER) flow/timing.tcl > $(LOGS)/timing_$$mode.log 2>&1 || { tail $(LOGS)/timing_$$mode.log; exit 1; }; \
	    grep '^timing' $(LOGS)/timing_$$mode.log; \
	done

cts: place
	$(call run_stage,cts,$(BUILD)/flow/place.odb flow/cts.tcl $(FLOW_COMMON) constraints/vld_func.sdc,$(BUILD)/flow/cts.def,$(ROUTER) flow/cts.tcl)
	@grep -E '^cts:|^worst slack|^tns' $(LOGS)/cts.log

route: cts
	$(call run_stage,route,$(BUILD)/flow/cts.odb flow/route.tcl $(FLOW_COMMON) constraints/vld_func.sdc,$(BUILD)/flow/route.def,ROUTE_THREADS=$(ROUTE_THREADS) $(ROUTER) flow/route.tcl)
	@grep -E '^route:|^worst slack|^tns' $(LOGS)/route.log

# The last violations are mended on the routed database; with none left it passes the layout on as it is.
eco: route
	$(call run_stage,eco_shift,$(BUILD)/flow/route.odb flow/eco.tcl $(FLOW_COMMON) constraints/vld_shift.sdc,$(BUILD)/flow/eco_shift.odb,MODE=shift ROUTE_THREADS=$(ROUTE_THREADS) $(ROUTER) flow/eco.tcl)
	@grep -E '^eco:' $(LOGS)/eco_shift.log
	$(call run_stage,eco,$(BUILD)/flow/eco_shift.odb flow/eco.tcl $(FLOW_COMMON) constraints/vld_func.sdc,$(BUILD)/flow/eco.odb,MODE=func ROUTE_THREADS=$(ROUTE_THREADS) $(ROUTER) flow/eco.tcl)
	@grep -E '^eco:' $(LOGS)/eco.log

finish: eco
	$(call run_stage,finish,$(BUILD)/flow/eco.odb flow/finish.tcl flow/def2gds.py flow/layout_image.py $(FLOW_COMMON),$(BUILD)/flow/vld.gds,$(ROUTER) flow/finish.tcl)
	@grep -E '^finish:' $(LOGS)/finish.log

# PICTURE
# The final placement with the registers coloured by unit and the macros outlined, for the README.
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(foreach tag,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64,$(LEF_DIR)/$(macro).lef)

picture: finish
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(BUILD)/flow/final.def -rd "lef_files=$(PICTURE_LEFS)" \
	    -rd out_file=doc/placement.png -rd width=800 -r flow/unit_picture.py

# HAND-OFF VIEWS
# Liberty and parasitics for each corner in a session of its own, from the functional constraints without
# driving cells, then the top level's constraints for each mode. Every view is named after the top.
HANDOFF ?= $(BUILD)/handoff
VIEWS_WORK ?= $(HANDOFF)_work
VIEW_CORNERS := SS TT FF
# VIEWS_DB and VIEWS_GDS name the layout, the level's final one unless the derivative's run sets them.
VIEWS_DB ?= $(BUILD)/flow/final.odb
VIEWS_DEF ?= $(BUILD)/flow/final.def
VIEWS_GDS ?= $(BUILD)/flow/vld.gds
# The supply pins stand under the bumps of the level's sign-off configuration. The IR maps are the
# committed ones of the release run unless a level draws its own.
VIEWS_CONFIG ?= signoff/$(TOP).toml
VIEWS_IR ?= doc/ir
VIEWS_SDC = $(VIEWS_WORK)/$(TOP)_views.sdc
VIEWS_RUN = VIEWS_TOP=$(TOP) VIEWS_CONFIG=$(VIEWS_CONFIG) HANDOFF=$(HANDOFF) VIEWS_WORK=$(VIEWS_WORK) VIEWS_DB=$(VIEWS_DB) $(ROUTER)

views: finish views-only

views-only:
	@rm -rf $(HANDOFF) $(VIEWS_WORK)
	@mkdir -p $(HANDOFF)/ir $(VIEWS_WORK) $(LOGS)
	@grep -v '^set_driving_cell' constraints/vld_func.sdc > $(VIEWS_SDC)
	@start=$$(date +%s); \
	for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner $(VIEWS_RUN) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 || { tail $(LOGS)/views_$$corner.log; exit 1; }; \
	    grep '^views:' $(LOGS)/views_$$corner.log; \
	done; \
	for mode in $(MODES); do \
	    MODE=$$mode $(VIEWS_RUN) flow/views_sdc.tcl > $(LOGS)/views_$$mode.log 2>&1 || { tail $(LOGS)/views_$$mode.log; exit 1; }; \
	    grep '^views:' $(LOGS)/views_$$mode.log; \
	done; \
	echo "views: done in $$(( $$(date +%s) - start )) s"
	@cp $(VIEWS_GDS) $(HANDOFF)/$(TOP).gds
	@$(MAKE) --no-print-directory handoff-upf
	@cp $(VIEWS_IR)/ir_VDD_AON.png $(VIEWS_IR)/ir_VDD_SW.png $(VIEWS_IR)/ir_VSS.png $(HANDOFF)/ir/
	@ls $(HANDOFF) $(HANDOFF)/ir

handoff: views
	@$(MAKE) --no-print-directory check-views
	@$(MAKE) --no-print-directory upf-check

# Each corner's timing model against the block's own timing at that corner; the abstract, the GDS and the
# supply netlist against the final DEF.
# Views older than the final layout were made from another database, and fail.
# check_views_run: hand-off folder, work folder
check_views_run = for file in $(VIEWS_DB) $(VIEWS_DEF) $(1)/$(TOP).lef; do \
	    [ -f $$file ] || { echo "check_views FAIL: missing $$file"; exit 1; }; \
	done; \
	[ ! $(VIEWS_DB) -nt $(1)/$(TOP).lef ] || { echo "check_views FAIL: $(1) is older than $(VIEWS_DB)"; exit 1; }; \
	for corner in $(VIEW_CORNERS); do \
	    CHECK_CORNER=$$corner CHECK_DB=$(VIEWS_DB) CHECK_SPEF=$(1)/$(TOP)_$$corner.spef \
	    CHECK_SDC=$(VIEWS_SDC) CHECK_OUT=$(2) timeout $(CHECK_TIMEOUT) $(ROUTER) scripts/check_views.tcl \
	    > $(2)/timing_$$corner.log 2>&1 || { tail -3 $(2)/timing_$$corner.log; echo "check_views FAIL: no block timing at $$corner"; exit 1; }; \
	done; \
	python3 scripts/check_views.py --top $(TOP) \
	    $(foreach corner,$(VIEW_CORNERS),--liberty $(1)/$(TOP)_$(corner).lib $(2)/timing_$(corner).txt) \
	    --abstract $(1)/$(TOP).lef $(VIEWS_DEF) $(VIEWS_CONFIG) --gds $(1)/$(TOP).gds $(VIEWS_DEF) \
	    --supplies $(1)/$(TOP)_pg.v $(VIEWS_DEF) > $(2)/check.log; \
	status=$$?; grep -E 'FAIL' $(2)/check.log | head -40; grep -Ev 'FAIL' $(2)/check.log; exit $$status

check-views:
	@mkdir -p $(VIEWS_WORK)/check
	@$(call check_views_run,$(HANDOFF),$(VIEWS_WORK)/check)

# The bad views of tests/cases/bad_views.txt: the slow model stands as the fast one, a pin leaves its edge,
# a bump loses its supply pin, M7 loses its obstruction, a flop its layout and a clamp its always-on supply.
# Each must fail.
test-check-views:
	@rm -rf $(VIEWS_WORK)/bad && mkdir -p $(VIEWS_WORK)/bad/check
	@python3 scripts/check_views.py --top $(TOP) --edit tests/cases/bad_views.txt $(HANDOFF) $(VIEWS_WORK)/bad
	@if ( $(call check_views_run,$(VIEWS_WORK)/bad,$(VIEWS_WORK)/bad/check) ) > $(VIEWS_WORK)/bad/run.log 2>&1; then \
	    echo "test-check-views FAIL: the check passed tests/cases/bad_views.txt"; exit 1; \
	fi; \
	status=0; \
	for expected in 'FAIL timing FF .* clock-to-output' 'FAIL abstract pin s_axis_tready' 'FAIL abstract supply VDD_AON' \
	    'FAIL abstract obstruction M7' 'FAIL gds merged' 'FAIL supply netlist'; do \
	    grep -q "$$expected" $(VIEWS_WORK)/bad/check/check.log || { echo "test-check-views FAIL: no '$$expected'"; status=1; }; \
	done; \
	[ $$status -eq 0 ] && echo "test-check-views PASS: the check failed every bad view of tests/cases/bad_views.txt, as expected"; \
	exit $$status

# SIGN-OFF
# The block from synthesis to GDS, its hand-off views, the whole sign-off in every mode and the project's own
# checks. The derivative vld_wide follows, from its tree to GDS, with its sign-off and own checks, after the
# block so that no two whole sign-offs share the machine's memory. Every part runs, and any failing fails the
# target. The hand-off's IR maps are then replaced by those of this run's drop data.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv, for a run whose figures are to be committed.
SIGNOFF_OUT := $(BUILD)/signoff/vld
SIGNOFF_FLAGS ?=

signoff: finish picture views
	@status=0; mkdir -p $(LOGS); \
	signoff run signoff/vld.toml --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_FLAGS) > $(LOGS)/signoff_vld.log 2>&1 \
	    || status=1; \
	cat $(LOGS)/signoff_vld.log; \
	$(MAKE) --no-print-directory checks || status=1; \
	cp $(CHECKS)/ir_maps/ir_VDD_AON.png $(CHECKS)/ir_maps/ir_VDD_SW.png $(CHECKS)/ir_maps/ir_VSS.png \
	    $(HANDOFF)/ir/ || status=1; \
	$(MAKE) --no-print-directory wide-signoff WIDE_SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" || status=1; \
	exit $$status

# DRC DRAWS
# The drc check judges a draw of 50 of the die's 247 windows in a run, and --seed draws others. The seeds were
# chosen on release 1.3's layout, from the windows that 139 seeds draw there, to judge as many windows as
# they can with the draw of a run without a seed (runs/release_1.3.rst, DRC windows). Each draw runs with its
# own output folder, DRC_LANES side by side at two cores each (about 16 minutes a draw); the target fails if a
# draw fails, or if scripts/drc_windows.py finds a window that no draw judged.
DRC_SEEDS := 1 2 4 6 10 13 16 18 35 36 50 69 70 72 76 91 117 121 123 128 129 131 132 134 145 148 149 150 156 186 187 188 190 216 219 228 245 291 327 353
DRC_LANES ?= 4
DRC_DRAWS := $(BUILD)/signoff/drc_draws
DRC_MACRO_LEFS := $(foreach macro,fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64,$(LEF_DIR)/$(macro).lef)

.PHONY: drc-draws
drc-draws: finish
	@mkdir -p $(DRC_DRAWS) $(LOGS); status=0; \
	printf '%s\n' default $(DRC_SEEDS) | xargs -P $(DRC_LANES) -I{} sh -c \
	    'if [ {} = default ]; then seed=; else seed="--seed {}"; fi; \
	     signoff run signoff/vld.toml --only drc $$seed --out $(DRC_DRAWS)/{} -j 2 > $(LOGS)/drc_draw_{}.log 2>&1; \
	     code=$$?; echo "draw {}: $$(grep -E "^ *(PASS|FAIL) +drc" $(LOGS)/drc_draw_{}.log)"; exit $$code' || status=1; \
	python3 scripts/drc_windows.py --gds $(BUILD)/flow/vld.gds --def $(BUILD)/flow/final.def --lef $(DRC_MACRO_LEFS) \
	    --require-all -- $(addprefix $(DRC_DRAWS)/,default $(DRC_SEEDS)) > $(LOGS)/drc_windows.log 2>&1 || status=1; \
	grep -v ' 50 windows: ' $(LOGS)/drc_windows.log; \
	exit $$status

# NETLISTS AND EQUIVALENCE
netlist: place
	$(call run_stage,netlist,$(BUILD)/flow/place.odb flow/netlist.tcl flow/config.tcl,$(BUILD)/flow/place_without_scan_outputs.v,STAGE=place $(ROUTER) flow/netlist.tcl)

equiv-synth: synth
	$(EQUIVALENCE_RUN) $(SYNTH_NETLIST) $(BUILD)/equiv/synth

# The placed netlist has scan stitched: scan_en is held at 0 and the scan outputs leave the proof.
equiv-place: netlist
	$(EQUIVALENCE_RUN) $(BUILD)/flow/place_without_scan_outputs.v $(BUILD)/equiv/place scan

# UPF
# The RTL's power intent, from the synthesized netlist: it names every clamp by its RTL path. The hand-off's
# UPF is written from the final layout (scripts/upf.mk).
upf: synth
	python3 flow/write_upf.py $(SYNTH_NETLIST) constraints/vld.upf

# CHECKS
check-floorplan: place
	python3 flow/check_floorplan.py --floorplan $(BUILD)/flow/floorplan.def $(BUILD)/flow/place.def

# The bad case must fail, so the check is seen to catch it. Its die is larger than the frozen outline.
test-check-floorplan:
	@mkdir -p $(LOGS)
	@if python3 flow/check_floorplan.py tests/cases/floorplan_bad.def > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	    cat $(LOGS)/check_floorplan_bad.log; echo "check-floorplan passed a bad floorplan"; exit 1; \
	elif ! grep -q '^FAIL outline/die' $(LOGS)/check_floorplan_bad.log; then \
	    cat $(LOGS)/check_floorplan_bad.log; echo "check-floorplan failed the bad floorplan, but not on its die"; exit 1; \
	else \
	    grep FAIL $(LOGS)/check_floorplan_bad.log; echo "check-floorplan failed the bad floorplan, as expected"; \
	fi

# Constraints that leave axil_clk out must stop the timing step.
test-timing-check: place
	@if MODE=func STAGE=place SDC=tests/cases/timing_no_axil_clock.sdc $(ROUTER) flow/timing.tcl > $(LOGS)/timing_bad.log 2>&1; then \
	    echo "timing passed constraints without axil_clk"; exit 1; \
	else \
	    grep -m1 'check_setup reports' $(LOGS)/timing_bad.log; echo "timing failed the bad constraints, as expected"; \
	fi

# A constraint whose query matches nothing must stop the timing step.
test-timing-unmatched: place
	@if MODE=func STAGE=place SDC=tests/cases/timing_unmatched.sdc $(ROUTER) flow/timing.tcl > $(LOGS)/timing_unmatched.log 2>&1; then \
	    echo "timing passed a constraint that matches nothing"; exit 1; \
	else \
	    grep -m1 'matches nothing:' $(LOGS)/timing_unmatched.log; echo "timing failed the unmatched constraint, as expected"; \
	fi

# A cell with an open supply pin must stop the count.
test-supply-check: pdn
	@if $(ROUTER) tests/cases/open_supply.tcl > $(LOGS)/supply_bad.log 2>&1; then \
	    echo "the supply count passed an open pin"; exit 1; \
	else \
	    grep -m1 'supply pins left open' $(LOGS)/supply_bad.log; echo "the supply count failed the open pin, as expected"; \
	fi

signoff-early: place
	signoff run signoff/vld.toml --early $(BUILD)/flow/place.def --out $(BUILD)/signoff/early -j $(THREADS)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(STAMPS) $(LOGS)

include scripts/checks.mk
include scripts/upf.mk
include flow/wide.mk

# CONTINUOUS INTEGRATION
# Every step runs, and the summary counts them. Generated files must equal what their generators write.
CI_STEPS := tools-present model-test fw-check generated signoff-ci place timing check-floorplan test-check-floorplan \
    test-timing-check test-timing-unmatched test-supply-check equiv-place signoff-early unit-benches \
    bench-random-start bench-long

# UNIT BENCHES AND A RANDOM START
# The unit benches of the front end, the coefficient unit and the motion-vector unit, each in its own
# folder. Both scripts run to the end and print every failure.
.PHONY: unit-benches bench-random-start
unit-benches:
	@status=0; \
	UNIT_BUILD=$(BUILD)/unit tb/unit/run_frontend.sh || status=1; \
	UNIT_BUILD=$(BUILD)/unit tb/unit/run_coef_mv.sh || status=1; \
	exit $$status

# The bench's thirteenth run, outside the sign-off's twelve for its length: an 8K P slice of one skip run
# of 69,632 macroblocks and LOOP counts above 65,535 (about two million cycles).
.PHONY: bench-long
bench-long:
	BENCH_BUILD=$(BUILD)/bench_long tb/run.sh long_counts

# Every flop and memory of the bench starts at a random value, and the checks must stay quiet until the
# first reset. The seeds are fixed, so that a failure can be repeated. With the checks of
# tests/cases/bad_random_start.diff, which do not wait for a reset, seed 3 fails in the stream FIFO, 18 in
# the coefficient unit and 32 in the table engine.
# The bench is compiled without optimization, which takes a fifth of the time for these short runs.
RANDOM_START_SEEDS := 3 18 32
bench-random-start:
	@status=0; build=; \
	for seed in $(RANDOM_START_SEEDS); do \
	    echo "random start, seed $$seed"; \
	    MAKEFLAGS=OPT_FAST=-O0 BENCH_BUILD=$(BUILD)/random_start BENCH_SEED=$$seed \
	        BENCH_PLUSARGS=+verilator+rand+reset+2 tb/run.sh $$build resets || status=1; \
	    build=--no-build; \
	done; \
	exit $$status

.PHONY: model-test fw-check generated signoff-ci

# The derivative's function and flow checks run beside the other steps, and count as two more.
# The derivative's tree is written once before its two steps start, since both read it.
ci:
	@mkdir -p $(LOGS); \
	$(MAKE) --no-print-directory wide-design > $(LOGS)/wide_design.log 2>&1 || cat $(LOGS)/wide_design.log; \
	( $(MAKE) --no-print-directory wide-function-ci > $(LOGS)/wide_function_ci.log 2>&1; \
	  echo $$? > $(LOGS)/wide_function_ci.status ) & \
	( $(MAKE) --no-print-directory wide-flow-ci > $(LOGS)/wide_flow_ci.log 2>&1; echo $$? > $(LOGS)/wide_flow_ci.status ) & \
	passed=0; failed=0; failures=; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "== $$step passed in $$(( $$(date +%s) - start )) s"; \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; echo "== $$step FAILED"; \
	    fi; \
	done; \
	wait; \
	for step in wide-function-ci wide-flow-ci; do \
	    name=$$(echo $$step | tr - _); \
	    echo "== $$step"; cat $(LOGS)/$$name.log; \
	    if [ "$$(cat $(LOGS)/$$name.status 2>/dev/null)" = 0 ]; then \
	        passed=$$((passed + 1)); echo "== $$step passed"; \
	    else \
	        failed=$$((failed + 1)); failures="$$failures $$step"; echo "== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed$${failures:+:$$failures}"; \
	[ $$failed -eq 0 ]

model-test:
	python3 -m unittest discover -s tests -p 'test_model.py'

fw-check:
	$(MAKE) -C fw check test-check

generated:
	@mkdir -p $(LOGS)
	python3 -m model.streamgen --all > $(LOGS)/streamgen.log 2>&1 || { tail $(LOGS)/streamgen.log; exit 1; }
	python3 -m fw.asm --all > $(LOGS)/asm.log 2>&1 || { tail $(LOGS)/asm.log; exit 1; }
	python3 -m fw.cases > $(LOGS)/fw_cases.log 2>&1 || { tail $(LOGS)/fw_cases.log; exit 1; }
	python3 -m fw.isa_case > $(LOGS)/isa_case.log 2>&1 || { tail $(LOGS)/isa_case.log; exit 1; }
	@changed=$$(git status --porcelain -- fw tests/cases); \
	if [ -n "$$changed" ]; then echo "generated files differ from their generators:"; echo "$$changed"; exit 1; fi; \
	echo "generated files equal their generators"

signoff-ci:
	signoff run signoff/vld.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci -j $(THREADS)

# DERIVATIVE vld_wide
# The lock, design, bench, coverage and mutants of its sign-off; in its tree, the model's self-test (which
# writes every case again and compares it with the tree's), the firmware check with its failing-input test,
# the motion-vector unit's bench and the extra bench. Every part runs, and any failing fails the step.
.PHONY: wide-function-ci wide-flow-ci wide-model-test wide-fw-check wide-unit-bench
wide-function-ci: wide-design
	@status=0; \
	signoff run signoff/vld_wide.toml --only lock,design,bench,coverage,mutants --out $(WIDE)/signoff/ci -j $(THREADS) \
	    || status=1; \
	for target in wide-model-test wide-fw-check wide-unit-bench wide-extra-bench; do \
	    echo "== $$target"; $(MAKE) --no-print-directory $$target || { status=1; echo "== $$target FAILED"; }; \
	done; \
	exit $$status

wide-model-test: wide-source
	cd $(WIDE_SRC) && python3 -m unittest discover -s tests -p 'test_model.py'

wide-fw-check: wide-source
	$(MAKE) --no-print-directory -C $(WIDE_SRC)/fw check test-check

wide-unit-bench: wide-source
	cd $(WIDE_SRC) && UNIT_BUILD=$(CURDIR)/$(WIDE)/unit tb/unit/run_mv.sh 2

# The extra bench: the locked bench's runs with the cases of the mends of release 2.0.1 added to six of them.
.PHONY: wide-extra-bench
wide-extra-bench: wide-source
	cd $(WIDE_SRC) && BENCH_BUILD=$(CURDIR)/$(WIDE)/extra_bench tb/run.sh --extra

# Its flow through placement with the checks of the placed design and their failing inputs, the proof of
# the placed netlist against its RTL, and the early sign-off of the placed DEF.
wide-flow-ci: wide-design
	@status=0; \
	for target in wide-placed-checks wide-equiv wide-early; do \
	    echo "== $$target"; $(MAKE) --no-print-directory $$target || { status=1; echo "== $$target FAILED"; }; \
	done; \
	exit $$status
