# Trumpeter-BPU build
#
#   make place OUTLINE=base|strip    the flow through detailed placement
#   make cts route                   the later stages, as they stand
#   make test                        what CI runs: sign-off's function checks, the flow and its checks
#   make ci                          the flow's part of it, on the base outline
#   make reset-check                 the four-state reset simulation and its deliberate fault
#   make kept-pins                   pins of the two outlines compared
#   make picture                     a PNG of the placed layout
#
# FTQ_DEPTH=N synthesizes another queue depth than the RTL's default.

DESIGN := trumpeter_bpu
FTQ_DEPTH ?=
OUTLINE ?= base
BUILD ?= build
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/$(OUTLINE)
NETLIST := $(SYNTH_DIR)/$(DESIGN).v

export DESIGN PLATFORM_DIR RTL_FILES OUTLINE

.DELETE_ON_ERROR:
.PHONY: test bench reset-check synth floorplan pdn place cts route ci early equivalence targets targets-case kept-pins picture FORCE

synth: $(NETLIST)
floorplan: $(LAYOUT_DIR)/floorplan.odb
pdn: $(LAYOUT_DIR)/pdn.odb
place: $(LAYOUT_DIR)/placed.odb
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb

# Stages rerun when the content of an input or a setting changes, not its
# date: each stage depends on a list of hashes that is rewritten only when it
# differs.
define inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call inputs,$(SYNTH_INPUTS),FTQ_DEPTH=$(FTQ_DEPTH))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(SYNTHESIZE) $(DESIGN) $(SYNTH_DIR) $(FTQ_DEPTH) > $(SYNTH_DIR)/synth.log 2>&1

# Layout stages, one folder for each outline
LAYOUT_COMMON := flow/setup.tcl constraints/func.sdc tools/tools.mk

$(LAYOUT_DIR)/floorplan.sha: $(NETLIST) FORCE
	$(call inputs,$(NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl,OUTLINE=$(OUTLINE))

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.sha
	NETLIST=$(NETLIST) SDC=constraints/func.sdc RESULTS=$(LAYOUT_DIR) \
	  $(LAYOUT) flow/floorplan.tcl > $(LAYOUT_DIR)/floorplan.log 2>&1

$(LAYOUT_DIR)/pdn.sha: $(LAYOUT_DIR)/floorplan.odb FORCE
	$(call inputs,$(LAYOUT_DIR)/floorplan.odb $(LAYOUT_COMMON) flow/pdn.tcl,)

$(LAYOUT_DIR)/pdn.odb: $(LAYOUT_DIR)/pdn.sha
	START=$(LAYOUT_DIR)/floorplan.odb SDC=constraints/func.sdc RESULTS=$(LAYOUT_DIR) \
	  $(LAYOUT) flow/pdn.tcl > $(LAYOUT_DIR)/pdn.log 2>&1

$(LAYOUT_DIR)/placed.sha: $(LAYOUT_DIR)/pdn.odb FORCE
	$(call inputs,$(LAYOUT_DIR)/pdn.odb $(LAYOUT_COMMON) flow/place.tcl flow/scan.tcl,)

$(LAYOUT_DIR)/placed.odb: $(LAYOUT_DIR)/placed.sha
	START=$(LAYOUT_DIR)/pdn.odb SDC=constraints/func.sdc RESULTS=$(LAYOUT_DIR) \
	  $(LAYOUT) flow/place.tcl > $(LAYOUT_DIR)/place.log 2>&1

$(LAYOUT_DIR)/cts.sha: $(LAYOUT_DIR)/placed.odb FORCE
	$(call inputs,$(LAYOUT_DIR)/placed.odb $(LAYOUT_COMMON) flow/cts.tcl,CTS_ARGS=$(CTS_ARGS))

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.sha
	START=$(LAYOUT_DIR)/placed.odb SDC=constraints/func.sdc RESULTS=$(LAYOUT_DIR) \
	  $(LAYOUT) flow/cts.tcl > $(LAYOUT_DIR)/cts.log 2>&1

$(LAYOUT_DIR)/route.sha: $(LAYOUT_DIR)/cts.odb FORCE
	$(call inputs,$(LAYOUT_DIR)/cts.odb $(LAYOUT_COMMON) flow/route.tcl,)

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/route.sha
	START=$(LAYOUT_DIR)/cts.odb SDC=constraints/func.sdc RESULTS=$(LAYOUT_DIR) \
	  $(LAYOUT) flow/route.tcl > $(LAYOUT_DIR)/route.log 2>&1

# What CI runs on every landing
test: bench reset-check ci

# The testbench and its mutants, by the sign-off command's function checks
BENCH_CHECKS ?= lock,design,bench,mutants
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

# The target checks must find each fault of tests/cases/broken_targets.tcl
targets-case: $(LAYOUT_DIR)/placed.odb
	LAYOUT_DB=$(LAYOUT_DIR)/placed.odb BROKEN_DB=$(LAYOUT_DIR)/broken.odb \
	  $(LAYOUT_QUERY) tests/cases/broken_targets.tcl > $(LAYOUT_DIR)/broken.log 2>&1
	! LAYOUT_DB=$(LAYOUT_DIR)/broken.odb $(LAYOUT_QUERY) flow/checks/targets.tcl > $(LAYOUT_DIR)/broken_targets.log 2>&1
	grep -q 'MISS: l2_pf_valid is on the east edge' $(LAYOUT_DIR)/broken_targets.log
	grep -q 'MISS: .* stands MX' $(LAYOUT_DIR)/broken_targets.log
	grep -q 'MISS: chain [0-9]* does not end' $(LAYOUT_DIR)/broken_targets.log
	@echo "the target checks found each fault of the broken layout"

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

# Picture of the placed layout
picture: $(LAYOUT_DIR)/placed.odb
	LAYOUT_DEF=$(LAYOUT_DIR)/placed.def PICTURE=$(LAYOUT_DIR)/placed.png PICTURE_RESOLUTION=0.2 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1
	convert $(LAYOUT_DIR)/placed.png -dither None -colors 8 -strip doc/layout_$(OUTLINE).png
