# Release 1.5: each macro's clock gated by its own chip enable, a new stepping.
# The frozen rtl/, tb/ and model/ are copied and patched with late change 1's
# patches, late change 2's and then lp/rtl.patch, which adds the macros' clock
# gates (rtl/bpu_macro_clock_gate.sv). The stages are the Makefile's own with
# LEVEL=lp: synthesis of the patched copy with the grade's constraints
# (build/lp/synth), the flow of 1.3 with its spare stage, and the stage of
# flow/macro_gates.tcl in the clock tree, in build/lp-OUTLINE. The die, pins
# and M9 straps come out as those of the outline's 1.3 layout, which
# lp-kept-abstract checks.

LP := lp
LP_BUILD := $(BUILD)/$(LP)
LP_SRC := $(LP_BUILD)/src
LP_PATCHES := $(ECO2_PATCHES) lp/rtl.patch lp/bench.patch
LP_LAYOUT := $(BUILD)/$(LP)-$(OUTLINE)
LP_CONFIG_1ghz := signoff/$(DESIGN)-$(LP).toml
LP_CONFIG_900mhz := signoff/$(DESIGN)-$(LP)-900mhz.toml
LP_RUN_1ghz := $(LP)-$(OUTLINE)
LP_RUN_900mhz := $(LP)-900mhz-$(OUTLINE)

.PHONY: lp-source lp-synth lp-final lp-bench lp-early lp-signoff lp-kept-abstract lp-kept-pins lp-census lp-census-case

lp-source: $(LP_SRC)/applied.sha

# Patched copy of the frozen tree
$(LP_BUILD)/source.sha: FORCE
	$(call inputs,$(shell find rtl tb model -type f | sort) $(LP_PATCHES),)

$(LP_SRC)/applied.sha: $(LP_BUILD)/source.sha
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r rtl tb model $(LP_SRC)/
	for patch in $(LP_PATCHES); do patch -s -d $(LP_SRC) -p1 < $$patch || exit 1; done
	cp $< $@

lp-synth:
	$(MAKE) --no-print-directory synth LEVEL=$(LP)

lp-final:
	$(MAKE) --no-print-directory final OUTLINE=$(OUTLINE) LEVEL=$(LP)

# CI: the lock, design and bench checks of the 1.5 RTL
lp-bench: $(LP_SRC)/applied.sha
	signoff run $(LP_CONFIG_1ghz) --only lock,design,bench --out $(BUILD)/signoff/$(LP)-bench

# CI: the flow through placement of one outline, with the early run
lp-early:
	$(MAKE) --no-print-directory place OUTLINE=$(OUTLINE) LEVEL=$(LP)
	signoff run $(LP_CONFIG_1ghz) -D outline=$(OUTLINE) --early $(LP_LAYOUT)/placed.def

# Die, pins of all four edges and M9 straps as in the outline's 1.3 layout;
# the comparison must find the strap and the pin that
# tests/cases/moved_strap.tcl moves
lp-kept-abstract:
	$(MAKE) --no-print-directory spares-final
	$(MAKE) --no-print-directory lp-final
	tclsh flow/checks/kept_abstract.tcl $(SPARES_LAYOUT)/final.def $(LP_LAYOUT)/final.def \
	  > $(LP_LAYOUT)/kept_abstract.log || { grep MISS $(LP_LAYOUT)/kept_abstract.log | head; exit 1; }
	tail -1 $(LP_LAYOUT)/kept_abstract.log
	tclsh tests/cases/moved_strap.tcl $(LP_LAYOUT)/final.def $(LP_LAYOUT)/moved_strap.def
	! tclsh flow/checks/kept_abstract.tcl $(SPARES_LAYOUT)/final.def $(LP_LAYOUT)/moved_strap.def \
	  > $(LP_LAYOUT)/moved_strap.log
	grep -q 'MISS: pin be_redirect_valid differs' $(LP_LAYOUT)/moved_strap.log
	grep -q 'MISS: M9 strap .* is missing or moved' $(LP_LAYOUT)/moved_strap.log
	rm $(LP_LAYOUT)/moved_strap.def
	@echo "the kept abstract holds, and the check finds the moved strap and pin"

# Kept edges of the two 1.5 layouts (the fault case is kept-pins')
lp-kept-pins:
	$(MAKE) --no-print-directory lp-final OUTLINE=base
	$(MAKE) --no-print-directory lp-final OUTLINE=strip
	tclsh flow/checks/kept_pins.tcl $(BUILD)/$(LP)-base/final.def $(BUILD)/$(LP)-strip/final.def

# Spare census and reach of the routed 1.5 layout, and its list of spares
LP_CENSUS = OUTLINE=$(OUTLINE) NETLIST_AREA=$$(awk '/^floorplan /{for (i = 1; i < NF; i++) if ($$i == "cells") print $$(i + 1)}' \
  $(LP_LAYOUT)/floorplan.log) $(LAYOUT_QUERY) flow/checks/spares.tcl
lp-census: $(LP_LAYOUT)/final.def
	LAYOUT_DB=$(LP_LAYOUT)/final.odb SPARE_LIST=$(LP_LAYOUT)/spares.tsv $(LP_CENSUS) \
	  > $(LP_LAYOUT)/census.log 2>&1 || { grep MISS $(LP_LAYOUT)/census.log | head; tail -1 $(LP_LAYOUT)/census.log; exit 1; }
	grep '^spares' $(LP_LAYOUT)/census.log

# The census must find each fault of tests/cases/broken_spares.tcl
lp-census-case: $(LP_LAYOUT)/final.def
	LAYOUT_DB=$(LP_LAYOUT)/final.odb BROKEN_DB=$(LP_LAYOUT)/broken_spares.odb \
	  $(LAYOUT_QUERY) tests/cases/broken_spares.tcl > $(LP_LAYOUT)/broken_spares.log 2>&1
	! LAYOUT_DB=$(LP_LAYOUT)/broken_spares.odb SPARE_LIST=$(LP_LAYOUT)/broken_spares.tsv $(LP_CENSUS) \
	  > $(LP_LAYOUT)/broken_census.log 2>&1
	grep -q 'MISS: .* lies .* um from its nearest cluster, over 25 um' $(LP_LAYOUT)/broken_census.log
	grep -q 'MISS: 1 spare flops on ring_clk, fewer than 2' $(LP_LAYOUT)/broken_census.log
	grep -q 'MISS: spare_c[0-9]*_nand0/A is not on its cluster.s tie-high' $(LP_LAYOUT)/broken_census.log
	grep -q 'MISS: spare_c[0-9]*_xor is not dont_touch' $(LP_LAYOUT)/broken_census.log
	@echo "the census found each fault of the broken layout"

# Sign-off of release 1.5 in one outline at one clock (PART=1ghz, the grade's
# limits, or PART=900mhz, the 0.9 GHz part's), with the layout's own checks.
# The checks of the layout itself run with the 1.0 GHz run; each part gets its
# views.
LP_LAYOUT_CHECKS := targets-final targets-final-case scan-check views views-case reset-removal
LP_OWN_CHECKS := lp-kept-abstract lp-census lp-census-case lp-reset-check
lp-signoff: lp-final
	status=0; \
	$(SIGNOFF_RUN) $(LP_CONFIG_$(PART)) -D outline=$(OUTLINE) --record --out $(BUILD)/signoff/full-$(LP_RUN_$(PART)) \
	  || status=1; \
	if [ "$(PART)" = 1ghz ]; then \
	  for check in $(LP_LAYOUT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check OUTLINE=$(OUTLINE) LEVEL=$(LP) PART=1ghz || status=1; \
	  done; \
	  for check in $(LP_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check OUTLINE=$(OUTLINE) LEVEL= || status=1; \
	  done; \
	  for check in lp-gate-scan lp-gate-scan-case; do \
	    $(MAKE) --no-print-directory $$check OUTLINE=$(OUTLINE) LEVEL= GATE_NETLIST=$(LP_LAYOUT)/final.v || status=1; \
	  done; \
	  $(MAKE) --no-print-directory lp-reset-reach OUTLINE=$(OUTLINE) LEVEL= RESET_NETLIST=$(LP_LAYOUT)/final.v || status=1; \
	else \
	  for check in views views-case; do \
	    $(MAKE) --no-print-directory $$check OUTLINE=$(OUTLINE) LEVEL=$(LP) PART=900mhz || status=1; \
	  done; \
	fi; \
	exit $$status

# Own mutants of the gates, the gates' test enables and the four-state reset
# simulation of the 1.5 RTL
include lp/checks.mk

# Probe of the configuration crossing
include lp/crossing.mk

# Power by kind and unit, and the macros' access counts on the workload
include lp/power.mk

# The macros' clock arrivals against their flops, hold into them and the
# gates' enable checks, in 1.4.1 and 1.5
include lp/clocks.mk

# Port traces of the sign-off's surviving 1.5 mutants against the clean RTL
include lp/survivors.mk
