include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD := build
THREADS := 4
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
MODES := func sleep shift

# The RTL list comes from design.json unless RTL_LIST names another list.
RTL_LIST ?= $(BUILD)/synth/rtl_files.txt

FLOW_COMMON := flow/config.tcl flow/domains.tcl
SYNTH_NETLIST := $(BUILD)/synth/vld.v

.PHONY: all netlist equiv-synth equiv-place upf synth floorplan pdn scan place timing cts route finish check-floorplan test-check-floorplan test-timing-check test-supply-check signoff-early clean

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

# Later stages
cts route finish:
	@echo "$@: not written yet"; exit 1

# NETLISTS AND EQUIVALENCE
netlist: place
	$(call run_stage,netlist,$(BUILD)/flow/place.odb flow/netlist.tcl flow/config.tcl,$(BUILD)/flow/place_without_scan_outputs.v,STAGE=place $(ROUTER) flow/netlist.tcl)

equiv-synth: synth
	$(EQUIVALENCE_RUN) $(SYNTH_NETLIST) $(BUILD)/equiv/synth

# The placed netlist has scan stitched: scan_en is held at 0 and the scan outputs leave the proof.
equiv-place: netlist
	$(EQUIVALENCE_RUN) $(BUILD)/flow/place_without_scan_outputs.v $(BUILD)/equiv/place scan

# UPF
# Names every clamp of the synthesized netlist.
upf: synth
	python3 flow/write_upf.py $(SYNTH_NETLIST) constraints/vld.upf

# CHECKS
check-floorplan: place
	python3 flow/check_floorplan.py --floorplan $(BUILD)/flow/floorplan.def $(BUILD)/flow/place.def

# The bad case must fail, so the check is seen to catch it.
test-check-floorplan:
	@if python3 flow/check_floorplan.py tests/cases/floorplan_bad.def > $(LOGS)/check_floorplan_bad.log 2>&1; then \
	    cat $(LOGS)/check_floorplan_bad.log; echo "check-floorplan passed a bad floorplan"; exit 1; \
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
