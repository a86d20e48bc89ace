# Late change 1, the L2 lookup switch, as an ECO on each outline's routed
# 1.0 database. The frozen rtl/, tb/ and model/ are copied and patched, the
# copy is synthesized with the frozen script, and flow/eco1.tcl edits the 1.0
# layout to the new netlist.

ECO := eco1
ECO_BUILD := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).v

.PHONY: eco-source eco-synth

eco-source: $(ECO_SRC)/applied.sha
eco-synth: $(ECO_NETLIST)

# Patched copy of the frozen tree
$(ECO_BUILD)/source.sha: FORCE
	$(call inputs,$(shell find rtl tb model -type f | sort) $(ECO_PATCHES),)

$(ECO_SRC)/applied.sha: $(ECO_BUILD)/source.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done
	cp $< $@

# Synthesis of the patched RTL with the frozen script and settings
$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_SRC)/applied.sha FORCE
	$(call inputs,$(ECO_RTL_FILES) tools/synth.tcl tools/tools.mk constraints/func.sdc,)

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	RTL_FILES="$(ECO_RTL_FILES)" $(SYNTHESIZE) $(DESIGN) $(ECO_SYNTH_DIR) > $(ECO_SYNTH_DIR)/synth.log 2>&1

# The ECO on one outline's routed 1.0 layout
ECO_LAYOUT := $(BUILD)/$(ECO)-$(OUTLINE)
ECO_LIBERTY = $(CELL_LIBERTY) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

.PHONY: eco-patch eco-layout eco-final
eco-patch: $(ECO_LAYOUT)/patch.tcl
eco-layout: $(ECO_LAYOUT)/eco1.odb
eco-final: $(ECO_LAYOUT)/final.gds

# Netlist edits from the routed 1.0 netlist to the patched one
$(ECO_LAYOUT)/patch.sha: $(LAYOUT_DIR)/final.def $(ECO_NETLIST) FORCE
	$(call inputs,$(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.v $(ECO_NETLIST) flow/eco_patch.py tests/scan/cell_models.py,)

$(ECO_LAYOUT)/patch.tcl: $(ECO_LAYOUT)/patch.sha
	python3 flow/eco_patch.py $(LAYOUT_DIR)/final.v $(LAYOUT_DIR)/final.def $(ECO_NETLIST) $@ \
	  $(ECO_LAYOUT)/patch.txt $(ECO_LIBERTY) > $(ECO_LAYOUT)/patch.log 2>&1 || { cat $(ECO_LAYOUT)/patch.log; exit 1; }
	cat $(ECO_LAYOUT)/patch.log

# Edits, placement, scan, routing and repair on the routed database
$(ECO_LAYOUT)/eco1.sha: $(ECO_LAYOUT)/patch.tcl FORCE
	$(call inputs,$(LAYOUT_DIR)/final.odb $(ECO_LAYOUT)/patch.tcl $(LAYOUT_COMMON) flow/eco1.tcl flow/scan.tcl,)

$(ECO_LAYOUT)/eco1.odb: $(ECO_LAYOUT)/eco1.sha
	START=$(LAYOUT_DIR)/final.odb PATCH=$(ECO_LAYOUT)/patch.tcl PATCH_REASONS=$(ECO_LAYOUT)/patch_reasons.tsv \
	  SDC=constraints/func.sdc RESULTS=$(ECO_LAYOUT) $(LAYOUT) flow/eco1.tcl > $(ECO_LAYOUT)/eco1.log 2>&1 \
	  || { tail -5 $(ECO_LAYOUT)/eco1.log; exit 1; }
	grep '^eco1:' $(ECO_LAYOUT)/eco1.log | tail -2

# Final layout of the ECO, reported and merged as the 1.0 layouts are
$(ECO_LAYOUT)/final.def: $(ECO_LAYOUT)/eco1.odb
	cp $(ECO_LAYOUT)/eco1.odb $(ECO_LAYOUT)/final.odb
	cp $(ECO_LAYOUT)/eco1.v $(ECO_LAYOUT)/final.v
	cp $(ECO_LAYOUT)/eco1.def $@
	for mode in func shift; do \
	  START=$(ECO_LAYOUT)/final.odb MODE=$$mode SDC=constraints/func.sdc RESULTS=$(ECO_LAYOUT) \
	    $(LAYOUT) flow/report.tcl > $(ECO_LAYOUT)/report_$$mode.log 2>&1 || exit 1; \
	done

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd layout_def=$< -rd gds_out=$@ -rd platform=$(PLATFORM_DIR) \
	  > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -5 $(ECO_LAYOUT)/gds.log; exit 1; }

# Sign-off of the ECO on one outline, with the layout's own checks. The
# committed except list must be the one that the ECO wrote.
.PHONY: eco-signoff eco-kept-pins eco-except
eco-signoff: eco-final
	status=0; \
	$(SIGNOFF_RUN) signoff/$(DESIGN)-$(ECO).toml -D outline=$(OUTLINE) --record --out $(BUILD)/signoff/full-$(ECO)-$(OUTLINE) || status=1; \
	cmp $(ECO_LAYOUT)/frozen_except.toml signoff/$(DESIGN)-$(ECO)-$(OUTLINE).except.toml \
	  || { echo "signoff/$(DESIGN)-$(ECO)-$(OUTLINE).except.toml differs from the ECO's list: run make eco-except"; status=1; }; \
	for check in targets-final targets-final-case scan-check views views-case; do \
	  $(MAKE) --no-print-directory $$check OUTLINE=$(OUTLINE) LEVEL=$(ECO) || status=1; \
	done; \
	exit $$status

# The except list into the sign-off configuration (committed, since the
# sign-off reads it from the checkout)
eco-except: $(ECO_LAYOUT)/eco1.odb
	cp $(ECO_LAYOUT)/frozen_except.toml signoff/$(DESIGN)-$(ECO)-$(OUTLINE).except.toml

# Kept edges of the two ECO layouts
eco-kept-pins:
	$(MAKE) --no-print-directory eco-final OUTLINE=base
	$(MAKE) --no-print-directory eco-final OUTLINE=strip
	tclsh flow/checks/kept_pins.tcl $(BUILD)/$(ECO)-base/final.def $(BUILD)/$(ECO)-strip/final.def

# CI: the function checks on the patched copy, and the early run of the
# ECO's layout of the base outline
.PHONY: eco-bench eco-early
eco-bench: $(ECO_SRC)/applied.sha
	signoff run signoff/$(DESIGN)-$(ECO).toml --only $(BENCH_CHECKS) --out $(BUILD)/signoff/$(ECO)-bench

eco-early: $(ECO_LAYOUT)/eco1.odb
	signoff run signoff/$(DESIGN)-$(ECO).toml -D outline=$(OUTLINE) --early $(ECO_LAYOUT)/eco1.def

# Four-state run of the patched bench's random_start run. In two states a
# read result that follows a cycle without ce is random data that never
# matches a tag, so a lookup split by a live copy of l2_disable passes; here it
# gives unknown queue data. The run must also fail on the RTL that
# tests/cases/eco1_live_disable.patch breaks.
ECO_FOUR_STATE := $(ECO_BUILD)/four_state
ECO_BENCH_LIST = $(ECO_RTL_FILES) $(wildcard $(ECO_SRC)/tb/models/*.sv) \
  $(addprefix $(ECO_SRC)/,model/bpu_model.sv tb/bpu_program.sv tb/trumpeter_bpu_tb.sv)
ECO_FOUR_STATE_RUN = $(SIMULATE) --threads 1 -f $(1) --top trumpeter_bpu_tb +test=random_start +period_ns=1.111

.PHONY: eco-four-state
eco-four-state: $(ECO_SRC)/applied.sha
	rm -rf $(ECO_FOUR_STATE) && mkdir -p $(ECO_FOUR_STATE)/fault
	printf '%s\n' $(ECO_BENCH_LIST) > $(ECO_FOUR_STATE)/good.f
	$(call ECO_FOUR_STATE_RUN,$(ECO_FOUR_STATE)/good.f) > $(ECO_FOUR_STATE)/good.log 2>&1 \
	  || { grep 'BENCH FAIL' $(ECO_FOUR_STATE)/good.log | head -3; exit 1; }
	grep -q '^BENCH PASS' $(ECO_FOUR_STATE)/good.log
	cp -r $(ECO_SRC)/rtl $(ECO_FOUR_STATE)/fault/
	patch -s -d $(ECO_FOUR_STATE)/fault -p1 < tests/cases/eco1_live_disable.patch
	sed 's#^$(ECO_SRC)/rtl/#$(ECO_FOUR_STATE)/fault/rtl/#' $(ECO_FOUR_STATE)/good.f > $(ECO_FOUR_STATE)/fault.f
	! $(call ECO_FOUR_STATE_RUN,$(ECO_FOUR_STATE)/fault.f) > $(ECO_FOUR_STATE)/fault.log 2>&1
	grep -q 'BENCH FAIL random_start .*unknown' $(ECO_FOUR_STATE)/fault.log
	@echo "four-state random_start passes on the patched RTL, and fails on the live copy of l2_disable"
