# Release 1.4: late change 2, the filter switch, made in the metal layers of
# each outline's 1.3 database with its spare cells. The frozen rtl/, tb/ and
# model/ are copied and patched with late change 1's patches and then late
# change 2's; the copy is synthesized with the frozen script and the grade's
# constraints, as the reference of the equivalence check.

ECO2 := eco2
PART ?= 1ghz
ECO2_BUILD := $(BUILD)/$(ECO2)
ECO2_SRC := $(ECO2_BUILD)/src
ECO2_PATCHES := eco/rtl.patch eco/bench.patch eco2/rtl.patch $(wildcard eco2/bench.patch)
ECO2_RTL_FILES := $(addprefix $(ECO2_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO2_SYNTH_DIR := $(ECO2_BUILD)/synth
ECO2_NETLIST := $(ECO2_SYNTH_DIR)/$(DESIGN).v

.PHONY: eco2-source eco2-synth

eco2-source: $(ECO2_SRC)/applied.sha
eco2-synth: $(ECO2_NETLIST)

# Patched copy of the frozen tree
$(ECO2_BUILD)/source.sha: FORCE
	$(call inputs,$(shell find rtl tb model -type f | sort) $(ECO2_PATCHES),)

$(ECO2_SRC)/applied.sha: $(ECO2_BUILD)/source.sha
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -s -d $(ECO2_SRC) -p1 < $$patch || exit 1; done
	cp $< $@

# Synthesis of the patched RTL with the frozen script and the grade's constraints
$(ECO2_SYNTH_DIR)/inputs.sha: $(ECO2_SRC)/applied.sha FORCE
	$(call inputs,$(ECO2_RTL_FILES) tools/synth.tcl tools/tools.mk constraints/$(GRADE)/func.sdc,)

$(ECO2_NETLIST): $(ECO2_SYNTH_DIR)/inputs.sha
	RTL_FILES="$(ECO2_RTL_FILES)" CONSTRAINTS=constraints/$(GRADE) $(SYNTHESIZE) $(DESIGN) $(ECO2_SYNTH_DIR) \
	  > $(ECO2_SYNTH_DIR)/synth.log 2>&1

# The metal-only change on one outline's 1.3 database. It starts only from a
# 1.3 rebuild that the layout record holds (make tapeout-database), maps the
# patch onto that layout's spares (flow/eco2_patch.py), makes the connections
# (flow/eco2.tcl), routes the touched nets with every other wire held
# (flow/eco2_route.tcl, on the fewest layers that route clean: up to M5, then
# M6, then M7) and splices their routes into the layout (flow/eco2_splice.py).
#
# A variant (ECO2_VARIANT=-NAME) is another choice of spares or routes for the
# same change: the patch takes the options that eco2/variants.mk gives it, its
# layout has a folder of its own and its touched nets must route clean with M5
# as the top. Without a variant, the rules of release 1.4 hold.
ECO2_VARIANT ?=
include eco2/variants.mk
ECO2_LAYOUT := $(BUILD)/$(ECO2)-$(OUTLINE)$(ECO2_VARIANT)
ECO2_START := $(BUILD)/$(SPARES)-$(OUTLINE)
ECO2_TOPS := $(if $(ECO2_VARIANT),M5,M5 M6 M7)
ECO2_PATCH_OPTIONS := $(ECO2_PATCH_OPTIONS$(ECO2_VARIANT))
ECO2_CONSTRAINTS := constraints/$(GRADE)

.PHONY: eco2-patch eco2-final
eco2-patch: $(ECO2_LAYOUT)/patch.tcl
eco2-final: $(ECO2_LAYOUT)/final.gds

# The list of the 1.3 layout's spares, written by its census into this folder,
# since the 1.3 sign-off that also writes it may not have run yet
$(ECO2_LAYOUT)/start.sha: FORCE
	$(MAKE) --no-print-directory tapeout-database OUTLINE=$(OUTLINE) LEVEL=
	$(call inputs,$(ECO2_START)/final.def $(ECO2_START)/final.odb $(ECO2_START)/floorplan.log flow/checks/spares.tcl,)

$(ECO2_LAYOUT)/start_spares.tsv: $(ECO2_LAYOUT)/start.sha
	LAYOUT_DB=$(ECO2_START)/final.odb SPARE_LIST=$@ OUTLINE=$(OUTLINE) NETLIST_AREA=$$(awk '/^floorplan /{for (i = 1; i < NF; i++) \
	  if ($$i == "cells") print $$(i + 1)}' $(ECO2_START)/floorplan.log) $(LAYOUT_QUERY) flow/checks/spares.tcl \
	  > $(ECO2_LAYOUT)/start_census.log 2>&1 || { grep MISS $(ECO2_LAYOUT)/start_census.log | head; rm -f $@; exit 1; }

$(ECO2_LAYOUT)/patch.sha: $(ECO2_LAYOUT)/start_spares.tsv FORCE
	$(call inputs,$(ECO2_START)/final.v $(ECO2_START)/final.def $(ECO2_LAYOUT)/start_spares.tsv flow/eco2_patch.py \
	  tests/scan/cell_models.py,$(ECO2_PATCH_OPTIONS))

$(ECO2_LAYOUT)/patch.tcl: $(ECO2_LAYOUT)/patch.sha
	python3 flow/eco2_patch.py $(ECO2_PATCH_OPTIONS) $(ECO2_START)/final.v $(ECO2_START)/final.def $(ECO2_LAYOUT)/start_spares.tsv $(ECO2_LAYOUT) \
	  $(CELL_LIBERTY) > $(ECO2_LAYOUT)/patch.log 2>&1 || { tail -5 $(ECO2_LAYOUT)/patch.log; exit 1; }
	grep -h '^cut\|^other terms\|^core copy\|^spares taken\|^simulation\|^edits' $(ECO2_LAYOUT)/patch.log

$(ECO2_LAYOUT)/edit.sha: $(ECO2_LAYOUT)/patch.tcl FORCE
	$(call inputs,$(ECO2_START)/final.odb $(ECO2_LAYOUT)/patch.tcl $(ECO2_LAYOUT)/changed_nets.txt \
	  $(ECO2_LAYOUT)/unwired_nets.txt flow/setup.tcl \
	  $(ECO2_CONSTRAINTS)/func.sdc tools/tools.mk $(LAYOUT_SETTINGS) flow/eco2.tcl,)

$(ECO2_LAYOUT)/eco2_edit.def: $(ECO2_LAYOUT)/edit.sha
	START=$(ECO2_START)/final.odb PATCH=$(ECO2_LAYOUT)/patch.tcl CHANGED=$(ECO2_LAYOUT)/changed_nets.txt \
	  UNWIRED=$(ECO2_LAYOUT)/unwired_nets.txt \
	  SDC=$(ECO2_CONSTRAINTS)/func.sdc CONSTRAINTS=$(ECO2_CONSTRAINTS) RESULTS=$(ECO2_LAYOUT) \
	  $(LAYOUT) flow/eco2.tcl > $(ECO2_LAYOUT)/edit.log 2>&1 || { tail -5 $(ECO2_LAYOUT)/edit.log; exit 1; }
	grep '^eco2:' $(ECO2_LAYOUT)/edit.log

# Each top layer in turn, until one routes with no violation
$(ECO2_LAYOUT)/route.sha: $(ECO2_LAYOUT)/eco2_edit.def FORCE
	$(call inputs,$(ECO2_LAYOUT)/eco2_edit.def $(ECO2_LAYOUT)/changed_nets.txt tools/tools.mk flow/eco2_route.tcl \
	  flow/eco2_splice.py,\
	  TOPS=$(ECO2_TOPS)$(if $(ECO2_AVOID), AVOID=$(ECO2_AVOID))$(if $(ECO2_REWIRE), REWIRE=$(ECO2_REWIRE)))

$(ECO2_LAYOUT)/eco2_route.def: $(ECO2_LAYOUT)/route.sha
	rm -f $@ $(ECO2_LAYOUT)/mask_top.txt
	for top in $(ECO2_TOPS); do \
	  rm -rf $(ECO2_LAYOUT)/route_$$top && mkdir -p $(ECO2_LAYOUT)/route_$$top; \
	  EDITED=$(ECO2_LAYOUT)/eco2_edit.def CHANGED=$(ECO2_LAYOUT)/changed_nets.txt ECO2_LAYERS=M2-$$top \
	    RESULTS=$(ECO2_LAYOUT)/route_$$top $(LAYOUT) flow/eco2_route.tcl > $(ECO2_LAYOUT)/route_$$top/route.log 2>&1 \
	    || { tail -5 $(ECO2_LAYOUT)/route_$$top/route.log; exit 1; }; \
	  grep '^eco2_route: call' $(ECO2_LAYOUT)/route_$$top/route.log | tail -1 | sed "s/^/top $$top: /"; \
	  if grep -q '^eco2_route: call .* leaves 0 violations' $(ECO2_LAYOUT)/route_$$top/route.log \
	    && python3 flow/eco2_splice.py --check $(ECO2_START)/final.def $(ECO2_LAYOUT)/route_$$top/eco2_route.def \
	      $(ECO2_LAYOUT)/changed_nets.txt $$top > $(ECO2_LAYOUT)/route_$$top/check.log; then \
	    cp $(ECO2_LAYOUT)/route_$$top/eco2_route.def $@; echo $$top > $(ECO2_LAYOUT)/mask_top.txt; break; \
	  fi; \
	done
	test -s $@ || { echo "the touched nets route clean on none of $(ECO2_TOPS)"; exit 1; }

# The spliced layout, its database and timing at every corner, and the GDS
$(ECO2_LAYOUT)/final.def: $(ECO2_LAYOUT)/eco2_route.def flow/eco2_splice.py flow/eco2_final.tcl flow/report.tcl
	python3 flow/eco2_splice.py $(ECO2_LAYOUT)/eco2_edit.def $(ECO2_LAYOUT)/eco2_route.def \
	  $(ECO2_LAYOUT)/changed_nets.txt $(ECO2_LAYOUT)/final.spliced.def
	cp $(ECO2_LAYOUT)/final.spliced.def $(ECO2_LAYOUT)/final.def
	RESULTS=$(ECO2_LAYOUT) $(LAYOUT_QUERY) flow/eco2_final.tcl > $(ECO2_LAYOUT)/final.log 2>&1 \
	  || { tail -5 $(ECO2_LAYOUT)/final.log; rm $@; exit 1; }
	for mode in func shift; do \
	  START=$(ECO2_LAYOUT)/final.odb MODE=$$mode SDC=$(ECO2_CONSTRAINTS)/func.sdc CONSTRAINTS=$(ECO2_CONSTRAINTS) \
	    RESULTS=$(ECO2_LAYOUT) $(LAYOUT) flow/report.tcl > $(ECO2_LAYOUT)/report_$$mode.log 2>&1 || { rm $@; exit 1; }; \
	done
	cat $(ECO2_LAYOUT)/final_timing_func.txt

$(ECO2_LAYOUT)/final.gds: $(ECO2_LAYOUT)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd layout_def=$< -rd gds_out=$@ -rd platform=$(PLATFORM_DIR) \
	  > $(ECO2_LAYOUT)/gds.log 2>&1 || { tail -5 $(ECO2_LAYOUT)/gds.log; exit 1; }

# The chain lengths and the netlist's area of the 1.3 layout, which 1.4 keeps
$(ECO2_LAYOUT)/scan_chains.txt: $(ECO2_LAYOUT)/final.def
	cp $(ECO2_START)/scan_chains.txt $@

# The sign-off entries that follow the layout: crossing of the spare flops, the
# frozen layers and the nets excepted for their V1 vias; the committed file
# must be the one that the change wrote. The generator must stop on a DEF
# whose excepted net has an M1 wire more.
ECO2_CHANGE_CONFIG := signoff/$(DESIGN)-$(ECO2)-$(OUTLINE)$(ECO2_VARIANT).change.toml
ECO2_CONFIG_ARGS = $(ECO2_LAYOUT)/crossing.toml $(ECO2_LAYOUT)/mask_top.txt $(OUTLINE) $(ECO2_START)/final.def
.PHONY: eco2-config eco2-config-check
eco2-config: $(ECO2_LAYOUT)/final.def
	python3 flow/eco2_config.py $(ECO2_CONFIG_ARGS) $(ECO2_LAYOUT)/final.def $(ECO2_CHANGE_CONFIG) $(ECO2_VARIANT)

eco2-config-check: $(ECO2_LAYOUT)/final.def
	python3 flow/eco2_config.py $(ECO2_CONFIG_ARGS) $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/change.toml $(ECO2_VARIANT) \
	  > $(ECO2_LAYOUT)/config.log
	cat $(ECO2_LAYOUT)/config.log
	cmp $(ECO2_LAYOUT)/change.toml $(ECO2_CHANGE_CONFIG) \
	  || { echo "$(ECO2_CHANGE_CONFIG) is not the one that the change wrote: run make eco2-config"; exit 1; }
	sed 's/"M1"/"M2"/' $(ECO2_CHANGE_CONFIG) > $(ECO2_LAYOUT)/change_broken.toml
	! cmp -s $(ECO2_LAYOUT)/change.toml $(ECO2_LAYOUT)/change_broken.toml
	python3 tests/cases/broken_def_m1.py $(ECO2_LAYOUT)/final.def $(ECO2_LAYOUT)/broken_m1.def
	! python3 flow/eco2_config.py $(ECO2_CONFIG_ARGS) $(ECO2_LAYOUT)/broken_m1.def $(ECO2_LAYOUT)/change_m1.toml \
	  > $(ECO2_LAYOUT)/config_m1.log 2>&1
	grep -q 'changes on a held layer other than by a V1 via: M1 ' $(ECO2_LAYOUT)/config_m1.log
	rm $(ECO2_LAYOUT)/broken_m1.def
	@echo "the committed sign-off entries are those that the change wrote, a changed copy is told apart, and an M1 wire stops the generator"

# Sign-off of release 1.4.1 in one outline at one clock (PART=1ghz, the grade's
# limits, or PART=900mhz, the 0.9 GHz part's), with the layout's own checks.
# The checks of the layout itself run with the 1.0 GHz run; each part gets its
# views.
ECO2_CONFIG_1ghz := signoff/$(DESIGN)-$(ECO2).toml
ECO2_CONFIG_900mhz := signoff/$(DESIGN)-$(ECO2)-900mhz.toml
ECO2_RUN_1ghz := $(ECO2)-$(OUTLINE)
ECO2_RUN_900mhz := $(ECO2)-900mhz-$(OUTLINE)
ECO2_LAYOUT_CHECKS := targets-final targets-final-case scan-check views views-case reset-removal
ECO2_OWN_CHECKS := eco2-config-check eco2-kept-abstract eco2-census eco2-census-case eco2-gds-layers eco2-gds-layers-case \
  eco2-reset-check
.PHONY: eco2-signoff
eco2-signoff: eco2-final $(ECO2_LAYOUT)/scan_chains.txt
	status=0; \
	$(SIGNOFF_RUN) $(ECO2_CONFIG_$(PART)) -D outline=$(OUTLINE) -D variant=$(ECO2_VARIANT) --record --out $(BUILD)/signoff/full-$(ECO2_RUN_$(PART)) \
	  || status=1; \
	if [ "$(PART)" = 1ghz ]; then \
	  for check in $(ECO2_LAYOUT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check OUTLINE=$(OUTLINE) LEVEL=$(ECO2) PART=1ghz || status=1; \
	  done; \
	  for check in $(ECO2_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check OUTLINE=$(OUTLINE) LEVEL= || status=1; \
	  done; \
	else \
	  for check in views views-case; do \
	    $(MAKE) --no-print-directory $$check OUTLINE=$(OUTLINE) LEVEL=$(ECO2) PART=900mhz || status=1; \
	  done; \
	fi; \
	exit $$status

# Die, pins of all four edges and M9 straps as in the outline's 1.3 layout
.PHONY: eco2-kept-abstract eco2-kept-pins
eco2-kept-abstract: $(ECO2_LAYOUT)/final.def
	tclsh flow/checks/kept_abstract.tcl $(ECO2_START)/final.def $(ECO2_LAYOUT)/final.def \
	  > $(ECO2_LAYOUT)/kept_abstract.log || { grep MISS $(ECO2_LAYOUT)/kept_abstract.log | head; exit 1; }
	tail -1 $(ECO2_LAYOUT)/kept_abstract.log

# Kept edges of the two 1.4.1 layouts (the fault case is kept-pins')
eco2-kept-pins:
	$(MAKE) --no-print-directory eco2-final OUTLINE=base ECO2_VARIANT=$(RELEASE_VARIANT_base)
	$(MAKE) --no-print-directory eco2-final OUTLINE=strip ECO2_VARIANT=$(RELEASE_VARIANT_strip)
	tclsh flow/checks/kept_pins.tcl $(BUILD)/$(ECO2)-base$(RELEASE_VARIANT_base)/final.def \
	  $(BUILD)/$(ECO2)-strip$(RELEASE_VARIANT_strip)/final.def

# Census of 1.4: the taken spares as the change connects them, the others as
# in 1.3, and the reach of the spares still free by cell. It must find each
# fault of tests/cases/broken_spares_eco2.tcl.
ECO2_CENSUS = OUTLINE=$(OUTLINE) NETLIST_AREA=$$(awk '/^floorplan /{for (i = 1; i < NF; i++) if ($$i == "cells") print $$(i + 1)}' \
  $(ECO2_START)/floorplan.log) TAKEN=$(ECO2_LAYOUT)/patch.tsv $(LAYOUT_QUERY) flow/checks/spares.tcl
.PHONY: eco2-census eco2-census-case
eco2-census: $(ECO2_LAYOUT)/final.def
	LAYOUT_DB=$(ECO2_LAYOUT)/final.odb SPARE_LIST=$(ECO2_LAYOUT)/spares.tsv $(ECO2_CENSUS) \
	  > $(ECO2_LAYOUT)/census.log 2>&1 || { grep MISS $(ECO2_LAYOUT)/census.log | head; tail -1 $(ECO2_LAYOUT)/census.log; exit 1; }
	grep '^spares' $(ECO2_LAYOUT)/census.log

eco2-census-case: $(ECO2_LAYOUT)/final.def
	LAYOUT_DB=$(ECO2_LAYOUT)/final.odb BROKEN_DB=$(ECO2_LAYOUT)/broken_spares.odb TAKEN=$(ECO2_LAYOUT)/patch.tsv \
	  $(LAYOUT_QUERY) tests/cases/broken_spares_eco2.tcl > $(ECO2_LAYOUT)/broken_spares.log 2>&1
	! LAYOUT_DB=$(ECO2_LAYOUT)/broken_spares.odb SPARE_LIST=$(ECO2_LAYOUT)/broken_spares.tsv $(ECO2_CENSUS) \
	  > $(ECO2_LAYOUT)/broken_census.log 2>&1
	grep -q 'MISS: spare_c[0-9]*_[a-z0-9]*/[A-Z0-9]* is on spare_c[0-9]*_\(high\|low\), not on .* as the change says' \
	  $(ECO2_LAYOUT)/broken_census.log
	grep -q 'MISS: spare_c[0-9]*_nand[01]/A is not on its cluster.s tie-high' $(ECO2_LAYOUT)/broken_census.log
	@echo "the census found each fault of the broken layout"

# Layer-by-layer comparison of the 1.4 GDS with the 1.3 GDS: every layer
# outside the mask set that the change's sign-off entries list, M1 and those
# below it included, unchanged; the changed layers printed. It must fail on
# copies of the 1.4 GDS with an M1 shape more (tests/cases/broken_gds_m1.py)
# and with one via less on the held cut layer above the top
# (tests/cases/broken_gds_via.py: a VIA56 where the top is M5).
ECO2_HELD_CUT = $$(sed -n 's/^M\([2-8]\)$$/\1/p' $(ECO2_LAYOUT)/mask_top.txt)5
.PHONY: eco2-gds-layers eco2-gds-layers-case
eco2-gds-layers: $(ECO2_LAYOUT)/final.gds
	klayout -zz -r flow/checks/gds_layers.py -rd start=$(ECO2_START)/final.gds -rd final=$(ECO2_LAYOUT)/final.gds \
	  -rd config=$(ECO2_CHANGE_CONFIG) > $(ECO2_LAYOUT)/gds_layers.log 2>&1 \
	  || { grep 'MISS\|FAIL\|gds_layers:' $(ECO2_LAYOUT)/gds_layers.log; tail -1 $(ECO2_LAYOUT)/gds_layers.log; exit 1; }
	grep 'mask set\|changed:\|unchanged' $(ECO2_LAYOUT)/gds_layers.log

eco2-gds-layers-case: $(ECO2_LAYOUT)/final.gds
	klayout -zz -r tests/cases/broken_gds_m1.py -rd gds=$(ECO2_LAYOUT)/final.gds -rd out=$(ECO2_LAYOUT)/broken_m1.gds \
	  > $(ECO2_LAYOUT)/broken_m1.log 2>&1
	! klayout -zz -r flow/checks/gds_layers.py -rd start=$(ECO2_START)/final.gds -rd final=$(ECO2_LAYOUT)/broken_m1.gds \
	  -rd config=$(ECO2_CHANGE_CONFIG) > $(ECO2_LAYOUT)/broken_gds_layers.log 2>&1
	grep -q 'MISS: M1 differs' $(ECO2_LAYOUT)/broken_gds_layers.log
	rm $(ECO2_LAYOUT)/broken_m1.gds
	cut=$(ECO2_HELD_CUT); test $$cut -ge 25; \
	klayout -zz -r tests/cases/broken_gds_via.py -rd gds=$(ECO2_LAYOUT)/final.gds -rd out=$(ECO2_LAYOUT)/broken_via.gds \
	  -rd cut=$$cut > $(ECO2_LAYOUT)/broken_via.log 2>&1 || { cat $(ECO2_LAYOUT)/broken_via.log; exit 1; }
	cat $(ECO2_LAYOUT)/broken_via.log
	! klayout -zz -r flow/checks/gds_layers.py -rd start=$(ECO2_START)/final.gds -rd final=$(ECO2_LAYOUT)/broken_via.gds \
	  -rd config=$(ECO2_CHANGE_CONFIG) > $(ECO2_LAYOUT)/broken_via_layers.log 2>&1
	grep -q "MISS: V$$(sed 's/^M//' $(ECO2_LAYOUT)/mask_top.txt) differs" $(ECO2_LAYOUT)/broken_via_layers.log
	rm $(ECO2_LAYOUT)/broken_via.gds
	@echo "the layer comparison finds the M1 shape and the missing via of the broken copies"

# The four-state reset simulation of late change 2's RTL; it must also fail on
# the queue valid whose reset tests/cases/reset_x_unreset_valid.patch removes
ECO2_RESET_X := $(ECO2_BUILD)/reset_x
.PHONY: eco2-reset-check
eco2-reset-check: $(ECO2_SRC)/applied.sha
	rm -rf $(ECO2_RESET_X) && mkdir -p $(ECO2_RESET_X)/fault
	sed -e 's#^rtl/#$(ECO2_SRC)/rtl/#' -e 's#^tb/#$(ECO2_SRC)/tb/#' $(RESET_X_FILES) > $(ECO2_RESET_X)/good.f
	$(SIMULATE) -f $(ECO2_RESET_X)/good.f --top reset_x_tb > $(ECO2_RESET_X)/good.log 2>&1 \
	  || { tail -5 $(ECO2_RESET_X)/good.log; exit 1; }
	grep -q 'RESET-X PASS' $(ECO2_RESET_X)/good.log
	cp -r $(ECO2_SRC)/rtl $(ECO2_RESET_X)/fault/
	patch -s -d $(ECO2_RESET_X)/fault -p1 < tests/cases/reset_x_unreset_valid.patch
	sed 's#^$(ECO2_SRC)/rtl/#$(ECO2_RESET_X)/fault/rtl/#' $(ECO2_RESET_X)/good.f > $(ECO2_RESET_X)/fault.f
	! $(SIMULATE) -f $(ECO2_RESET_X)/fault.f --top reset_x_tb > $(ECO2_RESET_X)/fault.log 2>&1
	grep -q 'RESET-X FAIL' $(ECO2_RESET_X)/fault.log
	@echo "reset check of late change 2's RTL passes, and fails on the deliberate fault"

# CI: the lock, design and bench checks of late change 2's patched copy, and
# its own mutants
.PHONY: eco2-bench
eco2-bench: $(ECO2_SRC)/applied.sha
	signoff run $(ECO2_CONFIG_1ghz) --only lock,design,bench --out $(BUILD)/signoff/$(ECO2)-bench

# Own mutants of the new logic, each killed by a bench run
include eco2/mutants.mk

# The gated-hit path at the grade's clock: the worst path through the cut in
# the routed 1.3 layout and through the gated drop in 1.4, each on its own
# extraction, into build/eco2-OUTLINE/gated_path.txt
.PHONY: eco2-gated-path
eco2-gated-path: $(ECO2_LAYOUT)/final.def
	cut=$$(sed -n 's/^cut: \([^ ]*\) .*/\1/p' $(ECO2_LAYOUT)/cut.txt); test -n "$$cut"; \
	for side in 1.3 1.4; do \
	  if [ $$side = 1.3 ]; then dir=$(ECO2_START); net=$$cut; else dir=$(ECO2_LAYOUT); net=eco2_drop; fi; \
	  START=$$dir/final.odb SPEF=$$dir/final.spef THROUGH=$$net SDC=$(ECO2_CONSTRAINTS)/func.sdc \
	    CONSTRAINTS=$(ECO2_CONSTRAINTS) $(LAYOUT_QUERY) flow/eco2_gated.tcl > $(ECO2_LAYOUT)/gated_$$side.log 2>&1 \
	    || { tail -3 $(ECO2_LAYOUT)/gated_$$side.log; exit 1; }; \
	done
	{ echo "# Generated by flow/eco2_gated.tcl (make eco2-gated-path): the gated-hit path at SS, 1.0 GHz"; \
	  for side in 1.3 1.4; do \
	    printf '%s %s\n' $$side "$$(grep -m1 'slack (' $(ECO2_LAYOUT)/gated_$$side.log)"; \
	    grep -m1 '^Startpoint' $(ECO2_LAYOUT)/gated_$$side.log; grep -m1 '^Endpoint' $(ECO2_LAYOUT)/gated_$$side.log; \
	  done; } > $(ECO2_LAYOUT)/gated_path.txt
	cat $(ECO2_LAYOUT)/gated_path.txt

# Reference for the removal figures: the outline's 1.3 layout read from its
# DEF, as 1.4's database is, with views' parasitics and removal slack at each
# corner (build/eco2-OUTLINE/def13/reset_removal.txt), so that the change's
# own effect is told apart from that of the database's source
ECO2_DEF13 := $(ECO2_LAYOUT)/def13
.PHONY: eco2-removal-reference
eco2-removal-reference: $(ECO2_LAYOUT)/final.def
	rm -rf $(ECO2_DEF13) && mkdir -p $(ECO2_DEF13)/views
	cp $(ECO2_START)/final.def $(ECO2_DEF13)/final.def
	: > $(ECO2_DEF13)/dont_touch.txt
	RESULTS=$(ECO2_DEF13) $(LAYOUT_QUERY) flow/eco2_final.tcl > $(ECO2_DEF13)/final.log 2>&1 || { tail -3 $(ECO2_DEF13)/final.log; exit 1; }
	START=$(ECO2_DEF13)/final.odb VIEWS=$(ECO2_DEF13)/views VIEW=parasitics CONSTRAINTS=$(ECO2_CONSTRAINTS) \
	  $(LAYOUT_QUERY) flow/views.tcl > $(ECO2_DEF13)/views.log 2>&1 || { tail -3 $(ECO2_DEF13)/views.log; exit 1; }
	for corner in tt ff; do cp $(ECO2_DEF13)/views/$(DESIGN)_ss.spef $(ECO2_DEF13)/views/$(DESIGN)_$$corner.spef; done
	echo "# Generated by flow/reset_removal.tcl (make eco2-removal-reference): the 1.3 layout read from its DEF" \
	  > $(ECO2_DEF13)/reset_removal.txt
	for corner in ss tt ff; do \
	  START=$(ECO2_DEF13)/final.odb VIEWS=$(ECO2_DEF13)/views SDC=$(ECO2_LAYOUT)/views/func_views.sdc CORNER=$$corner \
	    $(LAYOUT_QUERY) flow/reset_removal.tcl 2>&1 | grep '^removal ' >> $(ECO2_DEF13)/reset_removal.txt; \
	done
	test $$(grep -c '^removal ' $(ECO2_DEF13)/reset_removal.txt) -eq 6
	cat $(ECO2_DEF13)/reset_removal.txt
