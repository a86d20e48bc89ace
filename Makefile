# Trumpeter-BPU build
#
#   make place OUTLINE=base|strip    the flow through detailed placement
#   make cts route eco final         clock tree, routing, the ECO round and the GDS
#   make signoff [OUTLINE=...]       every level (1.0, 1.1, 1.2, 1.3, and 1.4.1 and 1.5 at both clocks) of both
#                                    outlines from a clean checkout, the sign-off command and the layout's own checks
#   make eco-final OUTLINE=...       late change 1 on the outline's routed layout
#   make eco-signoff OUTLINE=...     its sign-off and own checks
#   make final LEVEL=1ghz OUTLINE=.. the 1.0 GHz grade (release 1.2), a new implementation
#   make grade-signoff OUTLINE=...   its sign-off and own checks
#   make final LEVEL=spares OUTLINE= the grade with spare cells (release 1.3, the tapeout database)
#   make spares-signoff OUTLINE=...  its sign-off and own checks
#   make final LEVEL=eco2 OUTLINE=.. late change 2 in metal only on the 1.3 database (release 1.4)
#   make eco2-signoff OUTLINE=... PART=1ghz|900mhz  its sign-off at either part's limits, and own checks
#   make final LEVEL=lp OUTLINE=...  the macros' clocks gated (release 1.5), a new implementation
#   make lp-signoff OUTLINE=... PART=1ghz|900mhz  its sign-off at either part's limits, and own checks
#   make power-breakdown power-counts  power by kind and unit, and the macros' access counts
#   make power-breakdown-lp          the same for the 1.5 runs beside 1.4.1's
#   make macro-clocks OUTLINE=...    the macros' clock arrivals and the gates' enable slack, 1.4.1 and 1.5
#   make scan-check                  scan shift simulation of the final netlist
#   make targets-final               floorplan, scan and layer targets of the routed layout
#   make test                        what CI runs: sign-off's function checks, the flow and its checks
#   make ci                          the flow's part of it, on the base outline
#   make reset-check                 the four-state reset simulation and its deliberate fault
#   make kept-pins                   pins of the two outlines compared
#   make picture OUTLINE=base|strip  a PNG of the routed layout (LEVEL=eco1: of its ECO,
#                                    LEVEL=1ghz: of the grade, LEVEL=spares: of release 1.3)
#   make views [OUTLINE=base|strip]  hand-off views, of both 1.5 layouts for both parts by default
#                                    (LEVEL=lp PART=1ghz or 900mhz for one); VIEW_LEVEL=eco2 gives
#                                    release 1.4.1's, VIEW_LEVEL=spares
#                                    gives release 1.3's, VIEW_LEVEL=1ghz 1.2's, VIEW_LEVEL=eco1 1.1's,
#                                    and LEVEL= with OUTLINE a 1.0 layout's
#   make views-case                  the views read-back check on a broken copy
#
# FTQ_DEPTH=N synthesizes another queue depth than the RTL's default.

DESIGN := trumpeter_bpu
FTQ_DEPTH ?=
OUTLINE ?= base
BUILD ?= build
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The installed flow scripts' ASAP7 platform, where the kit's views lie
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

# The final layout that the checks, views and picture take: LEVEL=eco1 gives
# the ECO's layout of the outline, LEVEL=1ghz the 1.0 GHz grade's
LEVEL ?=
FINAL_DIR := $(BUILD)/$(if $(LEVEL),$(LEVEL)-)$(OUTLINE)$(if $(filter eco2,$(LEVEL)),$(ECO2_VARIANT))

# The 1.0 GHz grade (LEVEL=1ghz) is a new implementation of the patched RTL
# of late change 1 with the same flow, from its own constraints folder. Its
# synthesis, stages and final layout have folders of their own.
# Release 1.3 (LEVEL=spares) is the grade's netlist and constraints with spare
# cells added at placement: it shares the grade's synthesis.
GRADES := 1ghz spares
GRADE_OF_spares := 1ghz
ifneq ($(filter $(LEVEL),$(GRADES)),)
RTL_FILES := $(addprefix $(BUILD)/eco1/src/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
RTL_SOURCE := $(BUILD)/eco1/src/applied.sha
CONSTRAINTS := constraints/$(or $(GRADE_OF_$(LEVEL)),$(LEVEL))
export GRADE_SETTINGS := flow/grade/$(LEVEL).tcl
SYNTH_DIR := $(BUILD)/$(or $(GRADE_OF_$(LEVEL)),$(LEVEL))/synth
# The settings file of release 1.3 reads the grade's, and names the spare stage
ifeq ($(LEVEL),spares)
GRADE_SETTINGS_READ := flow/grade/1ghz.tcl
SPARE_STAGE := flow/spares.tcl
endif
LAYOUT_DIR := $(BUILD)/$(LEVEL)-$(OUTLINE)
else ifeq ($(LEVEL),lp)
# Release 1.5 (LEVEL=lp) is a new implementation of late change 2's RTL with
# the macros' clock gates (lp/rtl.patch), with the grade's constraints, the
# spare stage of 1.3 and the stage that drives the macros' gates from the
# clock tree
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("lp/design.json"))["files"]))')
RTL_SOURCE := $(BUILD)/lp/src/applied.sha
CONSTRAINTS := constraints/1ghz
export GRADE_SETTINGS := flow/grade/lp.tcl
GRADE_SETTINGS_READ := flow/grade/spares.tcl flow/grade/1ghz.tcl
SPARE_STAGE := flow/spares.tcl
MACRO_GATE_STAGE := flow/macro_gates.tcl
SYNTH_DIR := $(BUILD)/lp/synth
LAYOUT_DIR := $(BUILD)/lp-$(OUTLINE)
else
RTL_SOURCE :=
export GRADE_SETTINGS :=
CONSTRAINTS := constraints
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/$(OUTLINE)
endif
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

# Release 1.4 (LEVEL=eco2) is one layout for two parts: PART=1ghz takes the
# grade's constraints, PART=900mhz those of the 0.9 GHz part, for its views
ifeq ($(LEVEL),eco2)
PART ?= 1ghz
CONSTRAINTS := constraints$(if $(filter 900mhz,$(PART)),,/1ghz)
endif
# Release 1.5 is also one layout for the two parts, built with the grade's
# constraints whatever the part; PART=900mhz gives its views the 0.9 GHz
# part's constraints
ifeq ($(LEVEL),lp)
PART ?= 1ghz
VIEW_CONSTRAINTS := constraints$(if $(filter 900mhz,$(PART)),,/1ghz)
endif
VIEW_CONSTRAINTS ?= $(CONSTRAINTS)

export FLOW_HOME DESIGN PLATFORM_DIR RTL_FILES OUTLINE CONSTRAINTS

.DELETE_ON_ERROR:
.PHONY: test bench reset-check synth floorplan pdn place cts route eco final ci early equivalence targets targets-case kept-pins picture \
  signoff signoff-quick power-sources scan-check targets-final targets-final-case views FORCE

synth: $(NETLIST)
floorplan: $(LAYOUT_DIR)/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
place: $(LAYOUT_DIR)/placed.odb
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/eco.odb
ifeq ($(LEVEL),eco2)
final: eco2-final
else
final: $(LAYOUT_DIR)/final.gds
endif

# Stages rerun when the content of an input or a setting changes, not its
# date: each stage depends on a list of hashes that is rewritten only when it
# differs.
# The list is written under the shell's process number first, so that makes
# side by side never share a half-written list.
define inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS)/func.sdc

$(SYNTH_DIR)/inputs.sha: $(RTL_SOURCE) FORCE
	$(call inputs,$(SYNTH_INPUTS),FTQ_DEPTH=$(FTQ_DEPTH))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(SYNTHESIZE) $(DESIGN) $(SYNTH_DIR) $(FTQ_DEPTH) > $(SYNTH_DIR)/synth.log 2>&1

# Layout stages, one folder for each outline
LAYOUT_COMMON := flow/setup.tcl $(CONSTRAINTS)/func.sdc $(CONSTRAINTS)/shift.sdc tools/tools.mk $(LAYOUT_SETTINGS) $(GRADE_SETTINGS) $(GRADE_SETTINGS_READ)

$(LAYOUT_DIR)/floorplan.sha: $(NETLIST) FORCE
	$(call inputs,$(NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl,OUTLINE=$(OUTLINE))

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.sha
	NETLIST=$(NETLIST) SDC=$(CONSTRAINTS)/func.sdc RESULTS=$(LAYOUT_DIR) \
	  $(LAYOUT) flow/floorplan.tcl > $(LAYOUT_DIR)/floorplan.log 2>&1

$(LAYOUT_DIR)/pdn.sha: $(LAYOUT_DIR)/floorplan.odb FORCE
	$(call inputs,$(LAYOUT_DIR)/floorplan.odb $(LAYOUT_COMMON) flow/pdn.tcl,)

$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/pdn.sha
	START=$(LAYOUT_DIR)/floorplan.odb SDC=$(CONSTRAINTS)/func.sdc RESULTS=$(LAYOUT_DIR) \
	  $(LAYOUT) flow/pdn.tcl > $(LAYOUT_DIR)/pdn.log 2>&1

$(LAYOUT_DIR)/placed.sha: $(LAYOUT_DIR)/pdn.odb FORCE
	$(call inputs,$(LAYOUT_DIR)/pdn.odb $(LAYOUT_COMMON) flow/place.tcl flow/scan.tcl $(SPARE_STAGE),)

$(LAYOUT_DIR)/placed.odb: $(LAYOUT_DIR)/placed.sha
	START=$(LAYOUT_DIR)/pdn.odb SDC=$(CONSTRAINTS)/func.sdc RESULTS=$(LAYOUT_DIR) \
	  $(LAYOUT) flow/place.tcl > $(LAYOUT_DIR)/place.log 2>&1

$(LAYOUT_DIR)/cts.sha: $(LAYOUT_DIR)/placed.odb FORCE
	$(call inputs,$(LAYOUT_DIR)/placed.odb $(LAYOUT_COMMON) flow/cts.tcl $(MACRO_GATE_STAGE),CTS_ARGS=$(CTS_ARGS))

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.sha
	START=$(LAYOUT_DIR)/placed.odb SDC=$(CONSTRAINTS)/func.sdc RESULTS=$(LAYOUT_DIR) \
	  $(LAYOUT) flow/cts.tcl > $(LAYOUT_DIR)/cts.log 2>&1

$(LAYOUT_DIR)/route.sha: $(LAYOUT_DIR)/cts.odb FORCE
	$(call inputs,$(LAYOUT_DIR)/cts.odb $(LAYOUT_COMMON) flow/route.tcl,)

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/route.sha
	START=$(LAYOUT_DIR)/cts.odb SDC=$(CONSTRAINTS)/func.sdc RESULTS=$(LAYOUT_DIR) \
	  $(LAYOUT) flow/route.tcl > $(LAYOUT_DIR)/route.log 2>&1

# ECO round on the router's own extraction
$(LAYOUT_DIR)/eco.sha: $(LAYOUT_DIR)/route.odb FORCE
	$(call inputs,$(LAYOUT_DIR)/route.odb $(LAYOUT_DIR)/route.spef $(LAYOUT_COMMON) flow/eco.tcl,)

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.sha
	START=$(LAYOUT_DIR)/route.odb SPEF=$(LAYOUT_DIR)/route.spef SDC=$(CONSTRAINTS)/func.sdc RESULTS=$(LAYOUT_DIR) \
	  $(LAYOUT) flow/eco.tcl > $(LAYOUT_DIR)/eco.log 2>&1

# Final layout: the ECO round's database, DEF and netlist, and the GDS merged
# from the DEF with the kit's cell layouts
$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/eco.odb
	cp $(LAYOUT_DIR)/eco.odb $(LAYOUT_DIR)/final.odb
	cp $(LAYOUT_DIR)/eco.v $(LAYOUT_DIR)/final.v
	cp $(LAYOUT_DIR)/eco.def $@
	for mode in func shift; do \
	  START=$(LAYOUT_DIR)/final.odb MODE=$$mode SDC=$(CONSTRAINTS)/func.sdc RESULTS=$(LAYOUT_DIR) \
	    $(LAYOUT) flow/report.tcl > $(LAYOUT_DIR)/report_$$mode.log 2>&1 || exit 1; \
	done

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd layout_def=$< -rd gds_out=$@ -rd platform=$(PLATFORM_DIR) \
	  > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -5 $(LAYOUT_DIR)/gds.log; exit 1; }

# Sign-off of one outline, then the layout's own checks; every part runs, and
# the target fails if any part does. Without OUTLINE on the command line,
# every level: the twelve layouts are built (two at a time), compared with the
# layout record, and the sixteen sign-off runs (1.0, 1.1, 1.2 and 1.3 in both
# outlines, and 1.4 and 1.5 in both outlines at 1.0 and at 0.9 GHz) go
# SIGNOFF_JOBS at a time, each with its own checks. Each run records its figures in
# runs/signoff.csv.
OUTLINES := base strip
# A variant of late change 2 (eco2/variants.mk) that release 1.4.1 takes in
# place of an outline's 1.4 layout, as RELEASE_VARIANT_OUTLINE := -NAME. None
# passed every check with M5 as the top, so both outlines keep their 1.4
# layouts.
RELEASE_VARIANT_base :=
RELEASE_VARIANT_strip :=
SIGNOFF_OUT = $(BUILD)/signoff/full-$(OUTLINE)
SIGNOFF_JOBS ?= 2
SIGNOFF_RUNS := $(foreach outline,$(OUTLINES),signoff-run-$(outline) eco-signoff-run-$(outline) \
  grade-signoff-run-$(outline) spares-signoff-run-$(outline) eco2-signoff-run-$(outline) eco2-900mhz-signoff-run-$(outline) \
  lp-signoff-run-$(outline) lp-900mhz-signoff-run-$(outline))
LAYOUT_RUNS := $(foreach outline,$(OUTLINES),layouts-$(outline))

# A sign-off run reads runs/signoff.csv at its start and writes it whole at
# its end, so two runs side by side could lose each other's rows. The runs
# therefore take turns on one lock, while the layouts' own checks of one run
# go on beside the next run.
SIGNOFF_RUN = flock $(BUILD)/signoff.lock signoff run
.PHONY: layouts $(LAYOUT_RUNS) $(SIGNOFF_RUNS) layouts-as-before layouts-as-before-case layout-hashes
ifeq ($(origin OUTLINE),file)
signoff:
	status=0; \
	$(MAKE) --no-print-directory layouts || status=1; \
	$(MAKE) --no-print-directory layouts-as-before layouts-as-before-case || status=1; \
	$(MAKE) --no-print-directory -k -Orecurse -j $(SIGNOFF_JOBS) $(SIGNOFF_RUNS) || status=1; \
	$(MAKE) --no-print-directory eco-kept-pins || status=1; \
	$(MAKE) --no-print-directory grade-kept-pins || status=1; \
	$(MAKE) --no-print-directory spares-kept-pins || status=1; \
	$(MAKE) --no-print-directory eco2-kept-pins || status=1; \
	$(MAKE) --no-print-directory lp-kept-pins || status=1; \
	$(MAKE) --no-print-directory signoff-records || status=1; \
	exit $$status
else
signoff: final
	status=0; \
	$(SIGNOFF_RUN) signoff/$(DESIGN).toml -D outline=$(OUTLINE) --record --out $(SIGNOFF_OUT) || status=1; \
	for check in targets-final targets-final-case targets-case scan-check kept-pins views views-case; do \
	  $(MAKE) --no-print-directory $$check OUTLINE=$(OUTLINE) || status=1; \
	done; \
	exit $$status
endif

# The twelve layouts: synthesis of each level first, then each outline's
# chain of levels, the two outlines side by side (1.3 shares the grade's
# synthesis, and 1.4's synthesis is only the reference of its equivalence
# check)
layouts:
	$(MAKE) --no-print-directory synth LEVEL=
	$(MAKE) --no-print-directory eco-synth LEVEL=
	$(MAKE) --no-print-directory synth LEVEL=$(GRADE)
	$(MAKE) --no-print-directory eco2-synth LEVEL=
	$(MAKE) --no-print-directory synth LEVEL=$(LP)
	$(MAKE) --no-print-directory -j 2 $(LAYOUT_RUNS)

$(LAYOUT_RUNS): layouts-%:
	$(MAKE) --no-print-directory final OUTLINE=$* LEVEL=
	$(MAKE) --no-print-directory eco-final OUTLINE=$* LEVEL=
	$(MAKE) --no-print-directory final OUTLINE=$* LEVEL=$(GRADE)
	$(MAKE) --no-print-directory final OUTLINE=$* LEVEL=$(SPARES)
	$(MAKE) --no-print-directory final OUTLINE=$* LEVEL=$(ECO2)
	$(if $(RELEASE_VARIANT_$*),$(MAKE) --no-print-directory final OUTLINE=$* LEVEL=$(ECO2) ECO2_VARIANT=$(RELEASE_VARIANT_$*))
	$(MAKE) --no-print-directory final OUTLINE=$* LEVEL=$(LP)

$(filter signoff-run-%,$(SIGNOFF_RUNS)): signoff-run-%:
	$(MAKE) --no-print-directory signoff OUTLINE=$* LEVEL=

$(filter eco-signoff-run-%,$(SIGNOFF_RUNS)): eco-signoff-run-%:
	$(MAKE) --no-print-directory eco-signoff OUTLINE=$* LEVEL=

$(filter grade-signoff-run-%,$(SIGNOFF_RUNS)): grade-signoff-run-%:
	$(MAKE) --no-print-directory grade-signoff OUTLINE=$* LEVEL=

$(filter spares-signoff-run-%,$(SIGNOFF_RUNS)): spares-signoff-run-%:
	$(MAKE) --no-print-directory spares-signoff OUTLINE=$* LEVEL=

$(filter eco2-signoff-run-%,$(SIGNOFF_RUNS)): eco2-signoff-run-%:
	$(MAKE) --no-print-directory eco2-signoff OUTLINE=$* LEVEL= PART=1ghz ECO2_VARIANT=$(RELEASE_VARIANT_$*)

$(filter eco2-900mhz-signoff-run-%,$(SIGNOFF_RUNS)): eco2-900mhz-signoff-run-%:
	$(MAKE) --no-print-directory eco2-signoff OUTLINE=$* LEVEL= PART=900mhz ECO2_VARIANT=$(RELEASE_VARIANT_$*)

$(filter lp-signoff-run-%,$(SIGNOFF_RUNS)): lp-signoff-run-%:
	$(MAKE) --no-print-directory lp-signoff OUTLINE=$* LEVEL= PART=1ghz

$(filter lp-900mhz-signoff-run-%,$(SIGNOFF_RUNS)): lp-900mhz-signoff-run-%:
	$(MAKE) --no-print-directory lp-signoff OUTLINE=$* LEVEL= PART=900mhz

# Every run of make signoff has its rows in runs/signoff.csv
SIGNOFF_NAMES := $(foreach outline,$(OUTLINES),$(DESIGN)-$(outline) $(DESIGN)-eco1-$(outline) \
  $(DESIGN)-1ghz-$(outline) $(DESIGN)-spares-$(outline) $(DESIGN)-eco2-$(outline) $(DESIGN)-eco2-900mhz-$(outline) \
  $(DESIGN)-lp-$(outline) $(DESIGN)-lp-900mhz-$(outline))
.PHONY: signoff-records
signoff-records:
	@for name in $(SIGNOFF_NAMES); do \
	  grep -q "^$$name," runs/signoff.csv || { echo "runs/signoff.csv has no row of $$name"; exit 1; }; \
	done
	@echo "runs/signoff.csv holds the rows of $(words $(SIGNOFF_NAMES)) runs"

# The layouts as released: the DEF and netlist of each must have the content
# that runs/layouts.sha256 records (written by make layout-hashes from the
# release's layouts). The GDS is merged from the DEF. The comparison must fail
# on a 1.3 netlist with one line added.
LAYOUT_HASHES := runs/layouts.sha256
RECORDED_LEVELS := base strip eco1-base eco1-strip 1ghz-base 1ghz-strip spares-base spares-strip eco2-base eco2-strip lp-base lp-strip \
  $(foreach outline,$(OUTLINES),$(if $(RELEASE_VARIANT_$(outline)),eco2-$(outline)$(RELEASE_VARIANT_$(outline))))
RELEASED_LAYOUTS := $(foreach level,$(RECORDED_LEVELS),$(BUILD)/$(level)/final.def $(BUILD)/$(level)/final.v)
layouts-as-before:
	grep -v '^#' $(LAYOUT_HASHES) | sed 's#  build/#  $(BUILD)/#' | sha256sum --check --strict -
	@echo "the layouts are those of the layout record"

layouts-as-before-case:
	mkdir -p $(BUILD)/as_before_case
	{ cat $(BUILD)/spares-base/final.v; echo '// one line more'; } > $(BUILD)/as_before_case/final.v
	grep '  build/spares-base/final.v$$' $(LAYOUT_HASHES) | sed 's#  build/spares-base/#  $(BUILD)/as_before_case/#' > $(BUILD)/as_before_case/list.sha256
	test -s $(BUILD)/as_before_case/list.sha256
	! sha256sum --check --strict $(BUILD)/as_before_case/list.sha256 > $(BUILD)/as_before_case/check.log 2>&1
	grep -q 'final.v: FAILED' $(BUILD)/as_before_case/check.log
	@echo "the comparison finds the changed netlist"

layout-hashes:
	{ echo "# Generated by make layout-hashes: content of the released layouts (1.0, 1.1, 1.2,"; \
	  echo "# 1.3, the tapeout database, 1.4, its metal-only change, and 1.5, the stepping with"; \
	  echo "# the macros' clocks gated), which make layouts-as-before compares"; \
	  sha256sum $(RELEASED_LAYOUTS) | sed 's#  $(BUILD)/#  build/#'; } > $(LAYOUT_HASHES)

# Supply feed points of the outline's own straps, into its sign-off power
# section (committed, since the sign-off reads it from the checkout)
power-sources: $(LAYOUT_DIR)/final.def
	LAYOUT_DB=$(LAYOUT_DIR)/final.odb POWER_FILE=signoff/$(DESIGN)-$(OUTLINE).power.toml \
	  $(LAYOUT_QUERY) flow/bumps.tcl > $(LAYOUT_DIR)/bumps.log 2>&1 || { tail -3 $(LAYOUT_DIR)/bumps.log; exit 1; }

# Slack and electrical rules alone, between layouts
signoff-quick: final
	signoff run signoff/$(DESIGN).toml -D outline=$(OUTLINE) --only slack,electrical \
	  --out $(BUILD)/signoff/quick$(if $(filter-out base,$(OUTLINE)),-$(OUTLINE))

# What CI runs on every landing: the function checks of 1.0, the ECO's
# four-state run and early run, the grade's and 1.3's lock and design checks,
# the early run of 1.3 (the grade's flow with the spare stage), and for 1.5
# the bench checks, own simulations and mutants, the flow through placement
# of the base outline with its early run, and the gates' test enables. The
# bench, coverage and mutants of the patched copy (make eco-bench) only repeat
# checks on locked, unchanged sources, and run in the sign-off runs of 1.1,
# 1.2 and 1.3 that make signoff makes.
test: bench reset-check ci eco-four-state eco-early grade-bench spares-bench spares-early eco2-bench eco2-mutants \
  eco2-mutants-case lp-bench lp-bench-sim lp-bench-sim-case lp-mutants lp-mutants-case lp-reset-check lp-reset-reach \
  lp-reset-reach-case lp-crossing lp-crossing-case lp-survivors lp-survivors-case lp-early lp-gate-scan \
  lp-gate-scan-case

# The testbench and its mutants, by the sign-off command's function checks
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench:
	signoff run signoff/$(DESIGN).toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/bench

# Four-state reset simulation; it must also fail on the queue valid whose
# reset tests/cases/reset_x_unreset_valid.patch removes
RESET_X_FILES := tests/reset_x/files.f
reset-check:
	@mkdir -p $(BUILD)/reset_x
	$(SIMULATE) -f $(RESET_X_FILES) --top reset_x_tb > $(BUILD)/reset_x/good.log 2>&1 \
	  || { tail -5 $(BUILD)/reset_x/good.log; exit 1; }
	grep -q 'RESET-X PASS' $(BUILD)/reset_x/good.log
	rm -rf $(BUILD)/reset_x/fault && mkdir -p $(BUILD)/reset_x/fault
	cp -r rtl tb tests $(BUILD)/reset_x/fault/
	patch -s -d $(BUILD)/reset_x/fault -p1 < tests/cases/reset_x_unreset_valid.patch
	! (cd $(BUILD)/reset_x/fault && $(SIMULATE) -f $(RESET_X_FILES) --top reset_x_tb) > $(BUILD)/reset_x/fault.log 2>&1
	grep -q 'RESET-X FAIL' $(BUILD)/reset_x/fault.log
	@echo "reset check passes, and fails on the deliberate fault"

# Checks of a placed layout
# The flow itself stops on a constraint that matches nothing, an illegal macro,
# an unconnected supply or an unconstrained endpoint. CI adds the early
# sign-off run, equivalence with the RTL and the floorplan and scan targets.
ci: place early equivalence targets targets-case

early: $(LAYOUT_DIR)/placed.odb
	signoff run signoff/$(DESIGN).toml -D outline=$(OUTLINE) --early $(LAYOUT_DIR)/placed.def

equivalence: $(LAYOUT_DIR)/placed.odb
	$(call prove_equivalence,$(LAYOUT_DIR)/placed.v,$(SYNTH_DIR)/stages,$(realpath $(BUILD))/$(OUTLINE)/equivalence)

targets: $(LAYOUT_DIR)/placed.odb
	LAYOUT_DB=$(LAYOUT_DIR)/placed.odb $(LAYOUT_QUERY) flow/checks/targets.tcl > $(LAYOUT_DIR)/targets.log 2>&1 \
	  || { grep MISS $(LAYOUT_DIR)/targets.log | head -20; exit 1; }
	tail -1 $(LAYOUT_DIR)/targets.log

# The same targets on the routed layout, with its wires' layers
targets-final: $(FINAL_DIR)/final.def
	LAYOUT_DB=$(FINAL_DIR)/final.odb $(LAYOUT_QUERY) flow/checks/targets.tcl > $(FINAL_DIR)/targets_final.log 2>&1 \
	  || { grep MISS $(FINAL_DIR)/targets_final.log | head -20; exit 1; }
	tail -1 $(FINAL_DIR)/targets_final.log

# On the routed layout they must find each fault of
# tests/cases/broken_routed_targets.tcl
targets-final-case: $(FINAL_DIR)/final.def
	LAYOUT_DB=$(FINAL_DIR)/final.odb BROKEN_DB=$(FINAL_DIR)/broken_final.odb \
	  $(LAYOUT_QUERY) tests/cases/broken_routed_targets.tcl > $(FINAL_DIR)/broken_final.log 2>&1
	! LAYOUT_DB=$(FINAL_DIR)/broken_final.odb $(LAYOUT_QUERY) flow/checks/targets.tcl > $(FINAL_DIR)/broken_final_targets.log 2>&1
	grep -q 'MISS: [0-9]* of [0-9]* cells are SLVT' $(FINAL_DIR)/broken_final_targets.log
	grep -q 'MISS: utilization' $(FINAL_DIR)/broken_final_targets.log
	grep -q 'MISS: .* lies in the keep-out' $(FINAL_DIR)/broken_final_targets.log
	grep -q 'MISS: .* has a wire or via on M8' $(FINAL_DIR)/broken_final_targets.log
	@echo "the target checks found each fault of the broken routed layout"

# The target checks must find each fault of tests/cases/broken_targets.tcl
targets-case: $(LAYOUT_DIR)/placed.odb
	LAYOUT_DB=$(LAYOUT_DIR)/placed.odb BROKEN_DB=$(LAYOUT_DIR)/broken.odb \
	  $(LAYOUT_QUERY) tests/cases/broken_targets.tcl > $(LAYOUT_DIR)/broken.log 2>&1
	! LAYOUT_DB=$(LAYOUT_DIR)/broken.odb $(LAYOUT_QUERY) flow/checks/targets.tcl > $(LAYOUT_DIR)/broken_targets.log 2>&1
	grep -q 'MISS: l2_pf_valid is on the east edge' $(LAYOUT_DIR)/broken_targets.log
	grep -q 'MISS: .* stands MX' $(LAYOUT_DIR)/broken_targets.log
	grep -q 'MISS: chain [0-9]* does not end' $(LAYOUT_DIR)/broken_targets.log
	@echo "the target checks found each fault of the broken layout"

# Scan shift through every chain of the final netlist, with cell models made
# from the kit's Liberty; it must also fail on the netlist whose chain
# tests/cases/broken_scan_chain.py cuts
SCAN_DIR := $(FINAL_DIR)/scan
SCAN_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv \
  $(if $(filter lp,$(LEVEL)),tests/models/ICGx4_ASAP7_75t_L.sv)
CELL_LIBERTY = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_*.lib) \
  $(foreach group,INVBUF SIMPLE AO OA,$(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib.gz)))
SCAN_RUN = $(SIMULATE) $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(1) tests/scan/scan_shift_tb.sv --top scan_shift_tb \
  $$(awk '{printf "+chain%d=%d ", $$1, $$2}' $(FINAL_DIR)/scan_chains.txt) \
  +scan_flops=$$(grep -c '^ *SDFH' $(FINAL_DIR)/final.v)
scan-check: $(FINAL_DIR)/final.def
	@mkdir -p $(SCAN_DIR)
	python3 tests/scan/cell_models.py $(FINAL_DIR)/final.v $(SCAN_DIR)/cells.v $(CELL_LIBERTY) > $(SCAN_DIR)/models.log
	$(call SCAN_RUN,$(FINAL_DIR)/final.v) > $(SCAN_DIR)/good.log 2>&1 || { grep MISS $(SCAN_DIR)/good.log | head; tail -3 $(SCAN_DIR)/good.log; exit 1; }
	grep 'SCAN-SHIFT PASS' $(SCAN_DIR)/good.log
	python3 tests/cases/broken_scan_chain.py $(FINAL_DIR)/final.v $(SCAN_DIR)/broken.v > $(SCAN_DIR)/broken_netlist.log
	! $(call SCAN_RUN,$(SCAN_DIR)/broken.v) > $(SCAN_DIR)/broken.log 2>&1
	grep -q 'SCAN-SHIFT FAIL' $(SCAN_DIR)/broken.log
	@echo "scan shift passes, and fails on the cut chain"

# East, west and north pins of the two outlines in the same place, south
# pins in the same order and offsets; the comparison must find the pin that
# tests/cases/moved_pin.tcl moves
kept-pins:
	$(MAKE) place OUTLINE=base
	$(MAKE) place OUTLINE=strip
	tclsh flow/checks/kept_pins.tcl $(BUILD)/base/placed.def $(BUILD)/strip/placed.def
	LAYOUT_DB=$(BUILD)/strip/placed.odb MOVED_DEF=$(BUILD)/strip/moved_pin.def \
	  $(LAYOUT_QUERY) tests/cases/moved_pin.tcl > $(BUILD)/strip/moved_pin.log 2>&1
	! tclsh flow/checks/kept_pins.tcl $(BUILD)/base/placed.def $(BUILD)/strip/moved_pin.def > $(BUILD)/strip/moved_pin_check.log
	grep -q 'MISS: fetch_q_data\[73\] differs' $(BUILD)/strip/moved_pin_check.log

# Picture of the routed layout. It reads the DEF that make final leaves and
# stops if it is missing, so this target never rebuilds the layout. LEVEL=eco1
# marks the cells that the ECO added to the 1.0 layout (fill left out),
# LEVEL=1ghz the SLVT cells, LEVEL=spares the SLVT and spare cells (the list
# that make spares-census writes).
PICTURE_MARKS_eco1 = MARK_CELLS=$(FINAL_DIR)/eco_cells.tsv MARK_LABEL="ECO cells" PICTURE_TITLE="$(DESIGN) release 1.1"
PICTURE_MARKS_1ghz = MARK_SLVT=1 PICTURE_TITLE="$(DESIGN) release 1.2 (1.0 GHz)"
PICTURE_MARKS_spares = MARK_SLVT=1 MARK_CELLS=$(FINAL_DIR)/spares.tsv MARK_LABEL="spare cells" \
  PICTURE_TITLE="$(DESIGN) release 1.3 (1.0 GHz, spares)"
PICTURE_MARKS_eco2 = MARK_CELLS=$(FINAL_DIR)/patch.tsv MARK_LABEL="spares taken by late change 2" \
  PICTURE_TITLE="$(DESIGN) release 1.4 (metal-only change)"
PICTURE_MARKS_lp = MARK_CELLS=$(FINAL_DIR)/macro_gates.tsv MARK_LABEL="macro clock gates" \
  PICTURE_TITLE="$(DESIGN) release 1.5 (macro clocks gated)"
picture:
	@test -s $(FINAL_DIR)/final.def || { echo "$(FINAL_DIR)/final.def is missing: build the layout first"; exit 1; }
	$(if $(filter eco1,$(LEVEL)),python3 flow/eco_cells.py $(BUILD)/$(OUTLINE)/final.def $(FINAL_DIR)/final.def \
	  $(FINAL_DIR)/patch_reasons.tsv > $(FINAL_DIR)/eco_cells.tsv)
	$(if $(filter lp,$(LEVEL)),grep -o '^ *- u_[a-z0-9]*_gate[0-9]*\.u_icg ' $(FINAL_DIR)/final.def | awk '{print $$2}' \
	  > $(FINAL_DIR)/macro_gates.tsv && test $$(wc -l < $(FINAL_DIR)/macro_gates.tsv) -eq 16)
	LAYOUT_DEF=$(FINAL_DIR)/final.def PICTURE=$(FINAL_DIR)/final.png PICTURE_WIDTH=1200 $(PICTURE_MARKS_$(LEVEL)) \
	  QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit flow/picture.tcl > $(FINAL_DIR)/picture.log 2>&1
	grep '^picture:' $(FINAL_DIR)/picture.log || true
	convert $(FINAL_DIR)/final.png -dither None -colors 32 -strip \
	  doc/layout_$(if $(LEVEL),$(LEVEL)_)$(OUTLINE)$(if $(filter eco2,$(LEVEL)),$(ECO2_VARIANT)).png

# Hand-off views of the routed layout: abstract, netlist, GDS, and for each
# corner the parasitics and a timing model, for each mode the constraints as
# the timer writes them. They start from the database that make final leaves,
# and stop if it is missing, so this target never rebuilds the layout.
# The sessions are the single-threaded ones of the checks: the tool settings
# are an input of every stage, and a command line of their own would start the
# flow again from synthesis.
VIEWS_DIR := $(FINAL_DIR)/views$(if $(filter 900mhz,$(PART)),_900mhz)
VIEW_OUTLINES := base strip
VIEW_CORNERS := ss tt ff
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/final.v $(VIEWS_DIR)/final.gds \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef) \
  $(VIEWS_DIR)/$(DESIGN)_func.sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc
VIEW_RUN = START=$(FINAL_DIR)/final.odb VIEWS=$(VIEWS_DIR) CONSTRAINTS=$(VIEW_CONSTRAINTS) $(LAYOUT_QUERY) flow/views.tcl
VIEW_CHECK = LAYOUT_DEF=$(FINAL_DIR)/final.def openroad -no_splash -threads 1 -exit flow/checks/views.tcl

.PHONY: views-all views-case

# Without OUTLINE on the command line, both outlines of the level that
# VIEW_LEVEL names (release 1.5 by default)
ifeq ($(origin OUTLINE),file)
views: views-all
else
views: $(VIEW_FILES)
	VIEWS=$(VIEWS_DIR) $(VIEW_CHECK) > $(VIEWS_DIR)/check.log 2>&1 \
	  || { grep MISS $(VIEWS_DIR)/check.log; tail -3 $(VIEWS_DIR)/check.log; exit 1; }
	grep '^views: .* read back' $(VIEWS_DIR)/check.log
endif

VIEW_LEVEL ?= lp
VIEW_PARTS := $(if $(filter eco2 lp,$(VIEW_LEVEL)),1ghz 900mhz,1ghz)
VIEW_VARIANT = $(if $(filter eco2,$(VIEW_LEVEL)),ECO2_VARIANT=$(RELEASE_VARIANT_$(1)))
views-all:
	$(foreach outline,$(VIEW_OUTLINES),$(foreach part,$(VIEW_PARTS),$(MAKE) --no-print-directory views OUTLINE=$(outline) LEVEL=$(VIEW_LEVEL) PART=$(part) $(call VIEW_VARIANT,$(outline)) &&)) true

# The read-back check must find each fault of the copy of the views that
# tests/cases/broken_views.tcl breaks
VIEWS_BROKEN := $(VIEWS_DIR)_broken
views-case: $(VIEW_FILES)
	tclsh tests/cases/broken_views.tcl $(VIEWS_DIR) $(VIEWS_BROKEN) > $(VIEWS_BROKEN).log 2>&1
	! VIEWS=$(VIEWS_BROKEN) $(VIEW_CHECK) > $(VIEWS_BROKEN)/check.log 2>&1
	grep -q 'MISS: obstruction on LVTN, a layer of type implant' $(VIEWS_BROKEN)/check.log
	grep -q 'MISS: obstruction on M3 reaches into the keep-out' $(VIEWS_BROKEN)/check.log
	grep -q 'MISS: signal pin .* has a shape on M8' $(VIEWS_BROKEN)/check.log
	grep -q 'MISS: $(DESIGN)_ff: 1 abstract pins missing' $(VIEWS_BROKEN)/check.log
	@echo "the read-back check found each fault of the broken views"

$(FINAL_DIR)/final.odb:
	@echo "$@ is missing: run make final OUTLINE=$(OUTLINE) first"; exit 1

$(VIEWS_DIR):
	mkdir -p $@

$(VIEWS_DIR)/$(DESIGN)_ss.spef: $(FINAL_DIR)/final.odb flow/views.tcl | $(VIEWS_DIR)
	VIEW=parasitics $(VIEW_RUN) > $(VIEWS_DIR)/parasitics.log 2>&1 || { tail -5 $(VIEWS_DIR)/parasitics.log; exit 1; }

# The kit's extraction rules hold one set of wire values, so every corner's
# parasitics are the one extraction.
$(VIEWS_DIR)/$(DESIGN)_tt.spef $(VIEWS_DIR)/$(DESIGN)_ff.spef: $(VIEWS_DIR)/$(DESIGN)_ss.spef
	cp $< $@

# The timing models come from a copy of the functional constraints without
# the input driving cells, which the model would count into every arc.
$(VIEWS_DIR)/func_views.sdc: $(VIEW_CONSTRAINTS)/func.sdc flow/views_sdc.py | $(VIEWS_DIR)
	python3 flow/views_sdc.py $< $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_DIR)/func_views.sdc flow/views.tcl
	VIEW=$* SDC=$(VIEWS_DIR)/func_views.sdc $(VIEW_RUN) > $(VIEWS_DIR)/$*.log 2>&1 \
	  || { tail -5 $(VIEWS_DIR)/$*.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEW_CONSTRAINTS)/%.sdc $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) flow/views.tcl
	VIEW=$* $(VIEW_RUN) > $(VIEWS_DIR)/$*.log 2>&1 || { tail -5 $(VIEWS_DIR)/$*.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN).lef: $(FINAL_DIR)/final.odb flow/views.tcl | $(VIEWS_DIR)
	VIEW=abstract $(VIEW_RUN) > $(VIEWS_DIR)/abstract.log 2>&1 || { tail -5 $(VIEWS_DIR)/abstract.log; exit 1; }

$(VIEWS_DIR)/final.v $(VIEWS_DIR)/final.gds: $(VIEWS_DIR)/final.%: $(FINAL_DIR)/final.odb | $(VIEWS_DIR)
	test -s $(FINAL_DIR)/final.$* && test ! $(FINAL_DIR)/final.$* -ot $(FINAL_DIR)/final.odb
	cp $(FINAL_DIR)/final.$* $@

# Late change 1
include eco/eco1.mk

# Release 1.2, the 1.0 GHz speed grade
include grade/1ghz.mk

# Release 1.3, the tapeout database with spare cells
include grade/spares.mk

# Release 1.4, late change 2 in the metal layers of the 1.3 database
include eco2/eco2.mk

# Release 1.5, the macros' clocks gated, a new stepping
include lp/lp.mk
