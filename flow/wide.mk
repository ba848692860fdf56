# DERIVATIVE vld_wide
# The derivative is built in a run folder, build/wide/run, that stands in for the project's root. Its flow/
# and constraints/ are the released files with the whole files of wide/flow and wide/constraints laid over
# them, tools/, scripts/ and the Makefile are copies of the project's, the sources link to the derivative's
# tree, and build/ links to build/wide/build. The released Makefile's recipes then run there unchanged, with
# their stamps and logs under build/wide/build, and release builds stay as they are.
WIDE := $(BUILD)/wide
WIDE_SRC := $(WIDE)/src
WIDE_RUN := $(WIDE)/run
WIDE_DESIGN := $(WIDE)/design.json
WIDE_STAMPS := $(WIDE)/stamps
WIDE_LOGS := $(WIDE)/logs
WIDE_TOP := vld_wide
WIDE_SOURCES := rtl tb model tests fw design.json tools/bench_sim.sh wide tests/cases/wide
WIDE_LINKS := rtl tb model tests fw design.json
WIDE_FOLDERS := flow constraints tools scripts

# Paths inside the run folder, where build/ is the derivative's. The hand-off views take the top's name, the
# bumps of its sign-off configuration at the project's root and the drop maps that its own checks draw.
WIDE_VARS = SYNTH_NETLIST=build/synth/$(WIDE_TOP).v UPF=constraints/$(WIDE_TOP).upf \
    SIGNOFF_OUT=build/signoff/$(WIDE_TOP) THREADS=$(THREADS) ROUTE_THREADS=$(ROUTE_THREADS) \
    TOP=$(WIDE_TOP) VIEWS_CONFIG=$(CURDIR)/signoff/$(WIDE_TOP).toml VIEWS_IR=build/checks/ir_maps
WIDE_MAKE = $(MAKE) --no-print-directory -C $(WIDE_RUN) $(WIDE_VARS)
WIDE_FLOW := $(WIDE)/build/flow

.PHONY: wide-source wide-design wide-run wide-synth wide-upf wide-floorplan wide-pdn wide-scan wide-place wide-timing
.PHONY: wide-cts wide-route wide-eco wide-finish wide-placed-checks wide-test-check-floorplan wide-equiv wide-early wide-checks
.PHONY: wide-signoff wide-picture wide-views wide-handoff wide-test-check-views
.PHONY: wide-ci wide-clean

# wide_stage: name, input files, result, command
# As run_stage, with stamps and logs in the derivative's own folder.
define wide_stage
	@mkdir -p $(WIDE_STAMPS) $(WIDE_LOGS)
	@sum=$$(sha256sum $(2) | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(3) ] && [ "$$sum" = "$$(cat $(WIDE_STAMPS)/$(1) 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(WIDE_STAMPS)/$(1); \
	    start=$$(date +%s); \
	    if $(4) > $(WIDE_LOGS)/$(1).log 2>&1; then \
	        echo "$$sum" > $(WIDE_STAMPS)/$(1); \
	        echo "$(1): done in $$(( $$(date +%s) - start )) s, log $(WIDE_LOGS)/$(1).log"; \
	    else \
	        tail -20 $(WIDE_LOGS)/$(1).log; \
	        echo "$(1): failed after $$(( $$(date +%s) - start )) s, log $(WIDE_LOGS)/$(1).log"; \
	        exit 1; \
	    fi; \
	fi
endef

# TREE AND DESIGN FILE
# The block's sources with the derivative's committed files laid over them. The derivative's flow
# files reach the run folder, not the tree, so they do not count here.
WIDE_SOURCE_FILES = $(shell git ls-files $(WIDE_SOURCES) | grep -Ev '^wide/(flow|constraints)/')

# The tree is written beside the old one and takes its place only where it differs, so that a run
# reading the old tree loses it for no longer than a rename.
wide-source:
	$(call wide_stage,wide_source,$(WIDE_SOURCE_FILES) scripts/wide_source.sh scripts/eco_source.sh flow/wide.mk,\
	    $(WIDE_SRC)/design.json,{ scripts/wide_source.sh $(WIDE_SRC).next && \
	      if diff -rq $(WIDE_SRC).next $(WIDE_SRC) > /dev/null 2>&1; then rm -rf $(WIDE_SRC).next; \
	      else rm -rf $(WIDE_SRC).old; { [ ! -d $(WIDE_SRC) ] || mv $(WIDE_SRC) $(WIDE_SRC).old; } && \
	          mv $(WIDE_SRC).next $(WIDE_SRC) && rm -rf $(WIDE_SRC).old; fi; })
	@grep -E '^(eco_source|wide_source):' $(WIDE_LOGS)/wide_source.log | tail -2

# Sign-off reads the tree through a design file whose paths count from the project's root.
wide-design: wide-source
	@python3 scripts/eco_design.py $(WIDE_SRC) $(WIDE_DESIGN)

# RUN FOLDER
# Copies are made again on every call, the Makefile among them, and a file is replaced only where its
# content differs, so that a run under way keeps its scripts. The derivative's files replace released ones
# of the same name.
wide-run:
	@[ -f $(WIDE_SRC)/design.json ] || { echo "wide-run: no derivative tree in $(WIDE_SRC) (make wide-source)"; exit 1; }
	@mkdir -p $(WIDE)/build $(WIDE_RUN)
	@for name in $(WIDE_LINKS); do ln -sfn ../src/$$name $(WIDE_RUN)/$$name; done
	@ln -sfn ../build $(WIDE_RUN)/build
	@cmp -s Makefile $(WIDE_RUN)/Makefile || cp -p Makefile $(WIDE_RUN)/Makefile
	@for folder in $(WIDE_FOLDERS); do \
	    rm -rf $(WIDE_RUN)/.stage && mkdir -p $(WIDE_RUN)/.stage $(WIDE_RUN)/$$folder || exit 1; \
	    cp -pr $$folder/. $(WIDE_RUN)/.stage/ || exit 1; \
	    [ ! -d wide/$$folder ] || cp -pr wide/$$folder/. $(WIDE_RUN)/.stage/ || exit 1; \
	    ( cd $(WIDE_RUN)/.stage && find . -type f ) | while read -r file; do \
	        mkdir -p $$(dirname $(WIDE_RUN)/$$folder/$$file); \
	        cmp -s $(WIDE_RUN)/.stage/$$file $(WIDE_RUN)/$$folder/$$file || cp -p $(WIDE_RUN)/.stage/$$file $(WIDE_RUN)/$$folder/$$file; \
	    done; \
	    ( cd $(WIDE_RUN)/$$folder && find . -type f ) | while read -r file; do \
	        [ -f $(WIDE_RUN)/.stage/$$file ] || rm -f $(WIDE_RUN)/$$folder/$$file; \
	    done; \
	done; rm -rf $(WIDE_RUN)/.stage

# SYNTHESIS AND UPF
wide-synth: wide-source wide-run
	@$(WIDE_MAKE) synth

# The UPF names every clamp of the derivative's synthesized netlist; it is committed with its generator.
wide-upf: wide-synth
	python3 wide/flow/write_upf.py $(WIDE)/build/synth/$(WIDE_TOP).v wide/constraints/$(WIDE_TOP).upf

# LAYOUT
# Each stage is the released recipe of the same name, run in the run folder.
WIDE_STAGES := floorplan pdn scan place timing cts route eco finish

$(addprefix wide-,$(WIDE_STAGES)): wide-%: wide-source wide-run
	@$(WIDE_MAKE) $*

# CHECKS OF THE PLACED DESIGN
# The floorplan and scan targets of the derivative's outline and macros, the timing step on every mode,
# and each check seen to fail on its bad input.
WIDE_PLACED_CHECKS := timing check-floorplan test-timing-check test-timing-unmatched test-supply-check

wide-placed-checks: wide-source wide-run
	@$(WIDE_MAKE) place
	@status=0; \
	for target in $(WIDE_PLACED_CHECKS); do $(WIDE_MAKE) $$target || status=1; done; \
	$(MAKE) --no-print-directory wide-test-check-floorplan || status=1; \
	exit $$status

# The derivative's bad floorplan (tests/cases/wide/floorplan_bad.def) has a die of 1.6 to 1, a microcode
# macro whose pins face its neighbour's back at 13 um, a context macro turned by 90 degrees, and a fence
# east of the die's centre. The check must fail on each.
WIDE_BAD_FLOORPLAN := outline/die arrangement/pins arrangement/microcode arrangement/context/even macros/orientation arrangement/always-on

wide-test-check-floorplan: wide-run
	@mkdir -p $(WIDE_LOGS)
	@( cd $(WIDE_RUN) && python3 flow/check_floorplan.py tests/cases/floorplan_bad.def ) > $(WIDE_LOGS)/check_floorplan_bad.log 2>&1; \
	if [ $$? -eq 0 ]; then echo "wide-test-check-floorplan FAIL: the check passed the bad floorplan"; exit 1; fi; \
	status=0; \
	for item in $(WIDE_BAD_FLOORPLAN); do \
	    grep -q "^FAIL $$item" $(WIDE_LOGS)/check_floorplan_bad.log || { echo "wide-test-check-floorplan FAIL: no failure of $$item"; status=1; }; \
	done; \
	[ $$status -ne 0 ] || echo "wide-test-check-floorplan PASS: the check failed the bad floorplan on $(WIDE_BAD_FLOORPLAN), as expected"; \
	exit $$status

# EQUIVALENCE
# The placed netlist with its scan chains stitched, against the derivative's RTL.
wide-equiv: wide-source wide-run
	@$(WIDE_MAKE) equiv-place

# EARLY SIGN-OFF
# Constraints and taps of the placed DEF in every mode.
WIDE_SIGNOFF := $(WIDE)/signoff

wide-early: wide-design wide-place
	signoff run signoff/$(WIDE_TOP).toml --early $(WIDE_FLOW)/place.def --out $(WIDE_SIGNOFF)/early -j $(THREADS)

# OWN CHECKS
# The project's own checks on the derivative's layout, run in the run folder, so that the netlists,
# layouts, gate-level benches, firmware images and cases are the derivative's. One check alone, for the
# faults of its sign-off: make wide-check-NAME.
wide-checks: wide-run
	@$(WIDE_MAKE) checks

wide-check-%: wide-run
	@$(WIDE_MAKE) $*

# HAND-OFF VIEWS
# The released view scripts on the derivative's final layout, into build/wide/build/handoff. The drop maps
# are those that its own checks drew last, which make wide-signoff draws again from its own run first.
wide-views: wide-finish
	@$(WIDE_MAKE) views-only

wide-handoff: wide-views
	@$(WIDE_MAKE) check-views

# The derivative's bad views (tests/cases/wide/bad_views.txt) must fail as the released ones do.
wide-test-check-views: wide-source wide-run
	@$(WIDE_MAKE) test-check-views

# PICTURE
# The derivative's final placement with the registers coloured by unit and the macros outlined, for its
# floorplan note.
wide-picture: wide-finish
	QT_QPA_PLATFORM=offscreen klayout -zz -rd def_file=$(WIDE_FLOW)/final.def -rd "lef_files=$(PICTURE_LEFS)" \
	    -rd out_file=doc/placement_wide.png -rd width=800 -r flow/unit_picture.py

# SIGN-OFF
# The derivative from its tree to GDS, its whole sign-off, the drop maps of that run and the hand-off views,
# then its own checks, the check of the views among them. Every part runs, and any failing fails the target.
WIDE_SIGNOFF_FLAGS ?=

wide-signoff: wide-design wide-finish
	@status=0; mkdir -p $(WIDE_LOGS); \
	signoff run signoff/$(WIDE_TOP).toml --out $(WIDE)/build/signoff/$(WIDE_TOP) -j $(THREADS) $(WIDE_SIGNOFF_FLAGS) \
	    > $(WIDE_LOGS)/signoff.log 2>&1 || status=1; \
	cat $(WIDE_LOGS)/signoff.log; \
	$(WIDE_MAKE) ir_maps || status=1; \
	$(MAKE) --no-print-directory wide-views || status=1; \
	$(MAKE) --no-print-directory wide-checks || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Lock, design and bench of the derivative's sign-off, its flow through global placement with the checks
# of the placed design, the proof of the placed netlist and the early sign-off.
wide-ci: wide-design
	@status=0; \
	signoff run signoff/$(WIDE_TOP).toml --only lock,design,bench --out $(WIDE_SIGNOFF)/ci -j $(THREADS) || status=1; \
	for target in wide-placed-checks wide-equiv wide-early; do $(MAKE) --no-print-directory $$target || status=1; done; \
	exit $$status

wide-clean:
	rm -rf $(WIDE)

# DRC DRAWS
# The drc check judges a draw of 74 of the die's 368 windows in a run, weighted toward the windows that hold
# the most, and --seed draws others. With the draw of a run without a seed, these seeds together judged every
# window of the release 2.0 layout (runs/release_2.0.rst, DRC windows). Each draw runs with its own output
# folder, WIDE_DRC_LANES side by side at two cores each (about 16 minutes a draw); the target fails if a draw
# fails, or if scripts/drc_windows.py finds a window that no draw judged.
WIDE_DRC_SEEDS := 4 17 26 32 34 38 55 58 60 68 96 106 109 140 142 150 151 155 159 163 173 175 183 193 203 207 215 \
    235 236 237 251 269 273 295 296 306 308 310 311 315 318 327
WIDE_DRC_LANES ?= 4
WIDE_DRC_DRAWS := $(WIDE)/build/signoff/drc_draws
# The draws to run; the window tally always reads all of them. A part may be run apart from the rest.
WIDE_DRC_RUN ?= default $(WIDE_DRC_SEEDS)

.PHONY: wide-drc-draws
wide-drc-draws: wide-design wide-finish
	@mkdir -p $(WIDE_DRC_DRAWS) $(WIDE_LOGS); status=0; \
	printf '%s\n' $(WIDE_DRC_RUN) | xargs -P $(WIDE_DRC_LANES) -I{} sh -c \
	    'if [ {} = default ]; then seed=; else seed="--seed {}"; fi; \
	     signoff run signoff/$(WIDE_TOP).toml --only drc $$seed --out $(WIDE_DRC_DRAWS)/{} -j 2 > $(WIDE_LOGS)/drc_draw_{}.log 2>&1; \
	     code=$$?; echo "draw {}: $$(grep -E "^ *(PASS|FAIL) +drc" $(WIDE_LOGS)/drc_draw_{}.log)"; exit $$code' || status=1; \
	python3 scripts/drc_windows.py --gds $(WIDE_FLOW)/vld.gds --def $(WIDE_FLOW)/final.def --lef $(DRC_MACRO_LEFS) \
	    --require-all -- $(addprefix $(WIDE_DRC_DRAWS)/,default $(WIDE_DRC_SEEDS)) > $(WIDE_LOGS)/drc_windows.log 2>&1 || status=1; \
	grep -v ' 74 windows: ' $(WIDE_LOGS)/drc_windows.log; \
	exit $$status
