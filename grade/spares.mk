# Release 1.3, the tapeout database: the grade's layouts with spare cell
# clusters. The stages are the Makefile's own with LEVEL=spares, which takes
# the grade's netlist and constraints, adds flow/spares.tcl to placement and
# builds in build/spares-OUTLINE; the die, pins and M9 straps come out as
# those of the outline's 1.2 layout, which spares-kept-abstract checks.

SPARES := spares
SPARES_CONFIG := signoff/$(DESIGN)-$(SPARES).toml
SPARES_LAYOUT := $(BUILD)/$(SPARES)-$(OUTLINE)

.PHONY: spares-final spares-signoff spares-kept-abstract spares-kept-pins spares-census spares-census-case \
  spares-bench spares-early tapeout-database

spares-final:
	$(MAKE) --no-print-directory final OUTLINE=$(OUTLINE) LEVEL=$(SPARES)

# Sign-off of release 1.3 in one outline, with the layout's own checks
spares-signoff: spares-final
	status=0; \
	$(SIGNOFF_RUN) $(SPARES_CONFIG) -D outline=$(OUTLINE) --record --out $(BUILD)/signoff/full-$(SPARES)-$(OUTLINE) || status=1; \
	for check in targets-final targets-final-case scan-check views views-case reset-removal; do \
	  $(MAKE) --no-print-directory $$check OUTLINE=$(OUTLINE) LEVEL=$(SPARES) || status=1; \
	done; \
	for check in spares-kept-abstract spares-census spares-census-case grade-reset-check; do \
	  $(MAKE) --no-print-directory $$check OUTLINE=$(OUTLINE) || status=1; \
	done; \
	exit $$status

# The die, the pins of all four edges and the M9 straps are those of the
# outline's 1.2 layout; the comparison must find the strap and the pin that
# tests/cases/moved_strap.tcl moves
spares-kept-abstract:
	$(MAKE) --no-print-directory grade-final
	$(MAKE) --no-print-directory spares-final
	tclsh flow/checks/kept_abstract.tcl $(GRADE_LAYOUT)/final.def $(SPARES_LAYOUT)/final.def \
	  > $(SPARES_LAYOUT)/kept_abstract.log || { grep MISS $(SPARES_LAYOUT)/kept_abstract.log | head; exit 1; }
	tail -1 $(SPARES_LAYOUT)/kept_abstract.log
	tclsh tests/cases/moved_strap.tcl $(SPARES_LAYOUT)/final.def $(SPARES_LAYOUT)/moved_strap.def
	! tclsh flow/checks/kept_abstract.tcl $(GRADE_LAYOUT)/final.def $(SPARES_LAYOUT)/moved_strap.def \
	  > $(SPARES_LAYOUT)/moved_strap.log
	grep -q 'MISS: pin be_redirect_valid differs' $(SPARES_LAYOUT)/moved_strap.log
	grep -q 'MISS: M9 strap .* is missing or moved' $(SPARES_LAYOUT)/moved_strap.log
	rm $(SPARES_LAYOUT)/moved_strap.def
	@echo "the kept abstract holds, and the check finds the moved strap and pin"

# Kept edges of the two 1.3 layouts (the fault case is kept-pins')
spares-kept-pins:
	$(MAKE) --no-print-directory spares-final OUTLINE=base
	$(MAKE) --no-print-directory spares-final OUTLINE=strip
	tclsh flow/checks/kept_pins.tcl $(BUILD)/$(SPARES)-base/final.def $(BUILD)/$(SPARES)-strip/final.def

# Spare census and reach of the routed layout, and the list of spares
# (build/spares-OUTLINE/spares.tsv). The netlist's area is the one that the
# floorplan counted for the starting utilization.
SPARES_NETLIST_AREA = $$(awk '/^floorplan /{for (i = 1; i < NF; i++) if ($$i == "cells") print $$(i + 1)}' $(SPARES_LAYOUT)/floorplan.log)
SPARES_CENSUS = OUTLINE=$(OUTLINE) NETLIST_AREA=$(SPARES_NETLIST_AREA) $(LAYOUT_QUERY) flow/checks/spares.tcl
spares-census: $(SPARES_LAYOUT)/final.def
	LAYOUT_DB=$(SPARES_LAYOUT)/final.odb SPARE_LIST=$(SPARES_LAYOUT)/spares.tsv $(SPARES_CENSUS) \
	  > $(SPARES_LAYOUT)/census.log 2>&1 || { grep MISS $(SPARES_LAYOUT)/census.log | head; tail -1 $(SPARES_LAYOUT)/census.log; exit 1; }
	grep '^spares' $(SPARES_LAYOUT)/census.log

# The census must find each fault of tests/cases/broken_spares.tcl
spares-census-case: $(SPARES_LAYOUT)/final.def
	LAYOUT_DB=$(SPARES_LAYOUT)/final.odb BROKEN_DB=$(SPARES_LAYOUT)/broken_spares.odb \
	  $(LAYOUT_QUERY) tests/cases/broken_spares.tcl > $(SPARES_LAYOUT)/broken_spares.log 2>&1
	! LAYOUT_DB=$(SPARES_LAYOUT)/broken_spares.odb SPARE_LIST=$(SPARES_LAYOUT)/broken_spares.tsv $(SPARES_CENSUS) \
	  > $(SPARES_LAYOUT)/broken_census.log 2>&1
	grep -q 'MISS: .* lies .* um from its nearest cluster, over 25 um' $(SPARES_LAYOUT)/broken_census.log
	grep -q 'MISS: 1 spare flops on ring_clk, fewer than 2' $(SPARES_LAYOUT)/broken_census.log
	grep -q 'MISS: spare_c[0-9]*_nand0/A is not on its cluster.s tie-high' $(SPARES_LAYOUT)/broken_census.log
	grep -q 'MISS: spare_c[0-9]*_xor is not dont_touch' $(SPARES_LAYOUT)/broken_census.log
	@echo "the census found each fault of the broken layout"

# CI: the lock and design checks of the 1.3 configuration, and its flow
# through placement with the early run
spares-bench: $(ECO_SRC)/applied.sha
	signoff run $(SPARES_CONFIG) --only lock,design --out $(BUILD)/signoff/$(SPARES)-bench

spares-early:
	$(MAKE) --no-print-directory place OUTLINE=$(OUTLINE) LEVEL=$(SPARES)
	signoff run $(SPARES_CONFIG) -D outline=$(OUTLINE) --early $(SPARES_LAYOUT)/placed.def

# The tapeout database: a metal-only change starts only from 1.3 layouts whose
# DEF and netlist are those that the layout record holds. TAPEOUT_LEVEL=lp
# builds and checks release 1.5's in the same way.
TAPEOUT_LEVEL ?= $(SPARES)
TAPEOUT_LAYOUT = $(BUILD)/$(TAPEOUT_LEVEL)-$(OUTLINE)
tapeout-database:
	$(MAKE) --no-print-directory final OUTLINE=$(OUTLINE) LEVEL=$(TAPEOUT_LEVEL)
	grep '  build/$(TAPEOUT_LEVEL)-$(OUTLINE)/' $(LAYOUT_HASHES) | sed 's#  build/#  $(BUILD)/#' > $(TAPEOUT_LAYOUT)/record.sha256
	test -s $(TAPEOUT_LAYOUT)/record.sha256
	sha256sum --check --strict $(TAPEOUT_LAYOUT)/record.sha256
	@echo "$(TAPEOUT_LAYOUT) is the database of the masks"

# Removal slack of the rst_n and ring_rst_n releases with no input delay, in
# the session of each corner's timing model, into reset_removal.txt of the
# layout that LEVEL and OUTLINE select (LEVEL=spares for release 1.3). It reads
# the views' parasitics and model constraints but never builds them, so that it
# writes nothing else into the layout's folder.
RESET_REMOVAL := $(FINAL_DIR)/reset_removal.txt
RESET_CORNERS := ss tt ff
.PHONY: reset-removal
reset-removal:
	for file in $(FINAL_DIR)/final.odb $(VIEWS_DIR)/func_views.sdc \
	  $(foreach corner,$(RESET_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef); do \
	  test -s $$file || { echo "$$file is missing: build the layout and its views first"; exit 1; }; \
	done
	echo "# Generated by flow/reset_removal.tcl (make reset-removal) from $(FINAL_DIR)/final.odb and $(VIEWS_DIR): worst removal slack (ps)" \
	  > $(RESET_REMOVAL)
	for corner in $(RESET_CORNERS); do \
	  log=$$(START=$(FINAL_DIR)/final.odb VIEWS=$(VIEWS_DIR) SDC=$(VIEWS_DIR)/func_views.sdc CORNER=$$corner \
	    $(LAYOUT_QUERY) flow/reset_removal.tcl 2>&1) \
	    || { printf '%s\n' "$$log" | tail -5; rm $(RESET_REMOVAL); exit 1; }; \
	  printf '%s\n' "$$log" | grep '^removal ' >> $(RESET_REMOVAL); \
	done
	test $$(grep -c '^removal ' $(RESET_REMOVAL)) -eq 6 || { echo "reset-removal: not six figures"; rm $(RESET_REMOVAL); exit 1; }
	cat $(RESET_REMOVAL)
