# HAND-OFF UPF
# The hand-off's power intent is written from the final netlist and DEF, with the flat netlist's names, and
# loaded against the hand-off's supply netlist by the project's own power-aware check. The committed UPF
# ($(UPF)) stays the RTL's power intent, which the isolation check reads.
HANDOFF_UPF := $(HANDOFF)/$(TOP).upf
HANDOFF_PG := $(HANDOFF)/$(TOP)_pg.v

.PHONY: handoff-upf upf-check test-upf-check

handoff-upf:
	@for file in $(FINAL_NETLIST) $(FINAL_DEF); do \
	    [ -f $$file ] || { echo "handoff-upf FAIL: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(HANDOFF)
	@python3 flow/write_upf.py --layout $(FINAL_NETLIST) $(FINAL_DEF) $(HANDOFF_UPF)

# A run that ends without its verdict line has failed, whatever its status.
# upf_check_run: UPF, log
upf_check_run = UPF_CHECK_NETLIST=$(HANDOFF_PG) UPF_CHECK_UPF=$(1) UPF_CHECK_TOP=$(TOP) \
    timeout $(CHECK_TIMEOUT) $(ROUTER) scripts/upf_check.tcl > $(2) 2>&1; status=$$?; \
    grep -q '^upf_check \(PASS\|FAIL\)' $(2) || { tail -5 $(2); echo "upf_check FAIL: no verdict, status $$status"; status=2; }

# The UPF and the supply netlist must both be written from the final layout.
upf-check:
	@mkdir -p $(CHECKS)/upf_check
	@for file in $(FINAL_DEF) $(HANDOFF_UPF) $(HANDOFF_PG); do \
	    [ -f $$file ] || { echo "upf_check FAIL: missing $$file"; exit 1; }; \
	    [ ! $(FINAL_DEF) -nt $$file ] || { echo "upf_check FAIL: $$file is older than $(FINAL_DEF)"; exit 1; }; \
	done
	@$(call upf_check_run,$(HANDOFF_UPF),$(CHECKS)/upf_check/run.log); \
	grep '^upf_check' $(CHECKS)/upf_check/run.log; \
	[ $$status -eq 0 ] && grep -q '^upf_check PASS' $(CHECKS)/upf_check/run.log

# Two bad inputs must fail: the RTL's UPF, whose hierarchical names the flat netlist lacks, and the
# hand-off's UPF edited by tests/cases/bad_upf.sed (a switched macro left out of PD_SW, a clamp left out of
# its strategy, the isolation signal by its RTL path, and a command that the check does not judge).
test-upf-check:
	@rm -rf $(CHECKS)/bad_upf && mkdir -p $(CHECKS)/bad_upf
	@[ -f $(HANDOFF_UPF) ] || { echo "test-upf-check FAIL: missing $(HANDOFF_UPF)"; exit 1; }
	@sed -f tests/cases/bad_upf.sed $(HANDOFF_UPF) > $(CHECKS)/bad_upf/$(TOP).upf
	@failed=0; \
	for case in rtl edited; do \
	    if [ $$case = rtl ]; then upf=$(UPF); else upf=$(CHECKS)/bad_upf/$(TOP).upf; fi; \
	    $(call upf_check_run,$$upf,$(CHECKS)/bad_upf/$$case.log); \
	    if [ $$status -eq 0 ]; then echo "test-upf-check FAIL: the check passed $$upf"; failed=1; fi; \
	    grep -q '^upf_check FAIL' $(CHECKS)/bad_upf/$$case.log || failed=1; \
	done; \
	for expected in \
	    "rtl|option -instance is not checked" \
	    "rtl|read_upf stops" \
	    "rtl|names elements that are not instances of the netlist: 1 (u_core)" \
	    "edited|not read past: invalid command name \"set_retention\"" \
	    "edited|whose primary supply is VDD_AON/VSS: 1 (u_core.u_fe.u_fifo.u_mem0.u_macro)" \
	    "edited|the isolation signal 'u_aon/u_power/clamp_enable' is not a net of the netlist" \
	    "edited|reaches u_aon.g_clamp[5].u_clamp.u_cell, which is not a clamp of the UPF"; do \
	    case=$${expected%%|*}; text=$${expected#*|}; \
	    grep -q -F -- "$$text" $(CHECKS)/bad_upf/$$case.log || { echo "test-upf-check FAIL: no '$$text' on the $$case UPF"; failed=1; }; \
	done; \
	if [ $$failed -ne 0 ]; then grep -h '^upf_check' $(CHECKS)/bad_upf/rtl.log $(CHECKS)/bad_upf/edited.log; exit 1; fi; \
	echo "test-upf-check PASS: the check failed the RTL's UPF and tests/cases/bad_upf.sed on every fault, as expected"
