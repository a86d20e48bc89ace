# Release 1.2, the 1.0 GHz speed grade: a new implementation of the patched
# RTL of late change 1 in each outline, with the flow of 1.0 and the
# constraints of constraints/1ghz. The stages are the Makefile's own with
# LEVEL=1ghz, which gives the grade's netlist, constraints and folders
# (build/1ghz/synth, build/1ghz-OUTLINE); the die, pins and M9 straps come out
# as those of the outline's 1.1 layout, which grade-kept-abstract checks.

GRADE := 1ghz
GRADE_CONFIG := signoff/$(DESIGN)-$(GRADE).toml
GRADE_LAYOUT := $(BUILD)/$(GRADE)-$(OUTLINE)

.PHONY: grade-final grade-signoff grade-kept-abstract grade-kept-pins grade-reset-check grade-bench grade-early grade-survey

grade-final:
	$(MAKE) --no-print-directory final OUTLINE=$(OUTLINE) LEVEL=$(GRADE)

# Sign-off of the grade in one outline, with the layout's own checks
grade-signoff: grade-final
	status=0; \
	$(SIGNOFF_RUN) $(GRADE_CONFIG) -D outline=$(OUTLINE) --record --out $(BUILD)/signoff/full-$(GRADE)-$(OUTLINE) || status=1; \
	for check in targets-final targets-final-case scan-check views views-case; do \
	  $(MAKE) --no-print-directory $$check OUTLINE=$(OUTLINE) LEVEL=$(GRADE) || status=1; \
	done; \
	for check in grade-kept-abstract grade-reset-check; do \
	  $(MAKE) --no-print-directory $$check OUTLINE=$(OUTLINE) || status=1; \
	done; \
	exit $$status

# The die, the pins of all four edges and the M9 straps of the grade's layout
# are those of the outline's 1.1 layout; the comparison must find the strap
# and the south pin that tests/cases/moved_strap.tcl moves
grade-kept-abstract:
	$(MAKE) --no-print-directory eco-final OUTLINE=$(OUTLINE) LEVEL=
	$(MAKE) --no-print-directory grade-final
	tclsh flow/checks/kept_abstract.tcl $(ECO_LAYOUT)/final.def $(GRADE_LAYOUT)/final.def \
	  > $(GRADE_LAYOUT)/kept_abstract.log || { grep MISS $(GRADE_LAYOUT)/kept_abstract.log | head; exit 1; }
	tail -1 $(GRADE_LAYOUT)/kept_abstract.log
	tclsh tests/cases/moved_strap.tcl $(GRADE_LAYOUT)/final.def $(GRADE_LAYOUT)/moved_strap.def
	! tclsh flow/checks/kept_abstract.tcl $(ECO_LAYOUT)/final.def $(GRADE_LAYOUT)/moved_strap.def \
	  > $(GRADE_LAYOUT)/moved_strap.log
	grep -q 'MISS: pin be_redirect_valid differs' $(GRADE_LAYOUT)/moved_strap.log
	grep -q 'MISS: M9 strap .* is missing or moved' $(GRADE_LAYOUT)/moved_strap.log
	rm $(GRADE_LAYOUT)/moved_strap.def
	@echo "the kept abstract holds, and the check finds the moved strap and pin"

# East, west and north pins of the two grade layouts in the same place, south
# pins in the same order and offsets (the fault case is kept-pins')
grade-kept-pins:
	$(MAKE) --no-print-directory grade-final OUTLINE=base
	$(MAKE) --no-print-directory grade-final OUTLINE=strip
	tclsh flow/checks/kept_pins.tcl $(BUILD)/$(GRADE)-base/final.def $(BUILD)/$(GRADE)-strip/final.def

# The four-state reset simulation of the grade's function, the patched RTL;
# it must also fail on the queue valid whose reset
# tests/cases/reset_x_unreset_valid.patch removes
GRADE_RESET_X := $(BUILD)/$(GRADE)/reset_x
grade-reset-check: $(ECO_SRC)/applied.sha
	rm -rf $(GRADE_RESET_X) && mkdir -p $(GRADE_RESET_X)/fault
	sed -e 's#^rtl/#$(ECO_SRC)/rtl/#' -e 's#^tb/#$(ECO_SRC)/tb/#' $(RESET_X_FILES) > $(GRADE_RESET_X)/good.f
	$(SIMULATE) -f $(GRADE_RESET_X)/good.f --top reset_x_tb > $(GRADE_RESET_X)/good.log 2>&1 \
	  || { tail -5 $(GRADE_RESET_X)/good.log; exit 1; }
	grep -q 'RESET-X PASS' $(GRADE_RESET_X)/good.log
	cp -r $(ECO_SRC)/rtl $(GRADE_RESET_X)/fault/
	patch -s -d $(GRADE_RESET_X)/fault -p1 < tests/cases/reset_x_unreset_valid.patch
	sed 's#^$(ECO_SRC)/rtl/#$(GRADE_RESET_X)/fault/rtl/#' $(GRADE_RESET_X)/good.f > $(GRADE_RESET_X)/fault.f
	! $(SIMULATE) -f $(GRADE_RESET_X)/fault.f --top reset_x_tb > $(GRADE_RESET_X)/fault.log 2>&1
	grep -q 'RESET-X FAIL' $(GRADE_RESET_X)/fault.log
	@echo "reset check of the patched RTL passes, and fails on the deliberate fault"

# CI: the grade's lock and design checks, and its flow through placement of
# the base outline with the early run
grade-bench: $(ECO_SRC)/applied.sha
	signoff run $(GRADE_CONFIG) --only lock,design --out $(BUILD)/signoff/$(GRADE)-bench

grade-early:
	$(MAKE) --no-print-directory place OUTLINE=$(OUTLINE) LEVEL=$(GRADE)
	signoff run $(GRADE_CONFIG) -D outline=$(OUTLINE) --early $(GRADE_LAYOUT)/placed.def

# The outline's routed 1.1 layout timed with the grade's constraints, every
# corner in both modes: each failing end with its start and slack, into
# build/1ghz/survey/OUTLINE/survey_MODE.txt
GRADE_SURVEY := $(BUILD)/$(GRADE)/survey/$(OUTLINE)
grade-survey:
	$(MAKE) --no-print-directory eco-final OUTLINE=$(OUTLINE) LEVEL=
	mkdir -p $(GRADE_SURVEY)
	for mode in func shift; do \
	  START=$(ECO_LAYOUT)/final.odb CONSTRAINTS=constraints/$(GRADE) MODE=$$mode RESULTS=$(GRADE_SURVEY) \
	    $(LAYOUT) flow/grade/survey.tcl > $(GRADE_SURVEY)/survey_$$mode.log 2>&1 \
	    || { tail -3 $(GRADE_SURVEY)/survey_$$mode.log; exit 1; }; \
	done
	grep -h '^#' $(GRADE_SURVEY)/survey_func.txt $(GRADE_SURVEY)/survey_shift.txt
