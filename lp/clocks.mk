# Macro clock report

# The outline's 1.4.1 and 1.5 layouts at the 1.0 GHz part's constraints, one
# session per layout and mode, and the placed 1.5 layout for the gates'
# enable checks. The layouts are taken as make final left them and never
# rebuilt here.
MACRO_CLOCKS_DIR := $(LP_LAYOUT)/macro_clocks
MACRO_CLOCKS_REPORT := $(LP_LAYOUT)/macro_clocks.txt
MACRO_CLOCKS_ECO2 := $(BUILD)/$(ECO2)-$(OUTLINE)$(RELEASE_VARIANT_$(OUTLINE))
MACRO_CLOCKS_CONSTRAINTS := constraints/1ghz
MACRO_CLOCKS_RUN = CONSTRAINTS=$(MACRO_CLOCKS_CONSTRAINTS) SDC=$(MACRO_CLOCKS_CONSTRAINTS)/func.sdc \
  $(LAYOUT_QUERY) flow/macro_clocks.tcl

# One session: $(call MACRO_CLOCKS_SESSION,RELEASE,MODE,DATABASE,SPEF,NAME)
define MACRO_CLOCKS_SESSION
	STEP=figures RELEASE=$(1) MODE=$(2) START=$(3) $(if $(4),SPEF=$(4)) FIGURES=$(MACRO_CLOCKS_DIR)/$(1)_$(5).txt \
	  $(MACRO_CLOCKS_RUN) > $(MACRO_CLOCKS_DIR)/$(1)_$(5).log 2>&1 \
	  || { grep MISS $(MACRO_CLOCKS_DIR)/$(1)_$(5).log | head; tail -1 $(MACRO_CLOCKS_DIR)/$(1)_$(5).log; exit 1; }
endef

.PHONY: macro-clocks macro-clocks-case

macro-clocks:
	@for file in $(MACRO_CLOCKS_ECO2)/final.odb $(MACRO_CLOCKS_ECO2)/final.spef \
	  $(LP_LAYOUT)/final.odb $(LP_LAYOUT)/final.spef $(LP_LAYOUT)/placed.odb; do \
	  test -s $$file || { echo "$$file is missing: build the layout first"; exit 1; }; \
	done
	rm -rf $(MACRO_CLOCKS_DIR) $(MACRO_CLOCKS_REPORT) && mkdir -p $(MACRO_CLOCKS_DIR)
	$(call MACRO_CLOCKS_SESSION,1.4.1,func,$(MACRO_CLOCKS_ECO2)/final.odb,$(MACRO_CLOCKS_ECO2)/final.spef,func)
	$(call MACRO_CLOCKS_SESSION,1.4.1,shift,$(MACRO_CLOCKS_ECO2)/final.odb,$(MACRO_CLOCKS_ECO2)/final.spef,shift)
	$(call MACRO_CLOCKS_SESSION,1.5,func,$(LP_LAYOUT)/final.odb,$(LP_LAYOUT)/final.spef,func)
	$(call MACRO_CLOCKS_SESSION,1.5,shift,$(LP_LAYOUT)/final.odb,$(LP_LAYOUT)/final.spef,shift)
	$(call MACRO_CLOCKS_SESSION,1.5,func,$(LP_LAYOUT)/placed.odb,,placed)
	STEP=report FIGURES=$(MACRO_CLOCKS_DIR) OUTLINE=$(OUTLINE) REPORT=$(MACRO_CLOCKS_REPORT) \
	  $(MACRO_CLOCKS_RUN) > $(MACRO_CLOCKS_DIR)/report.log 2>&1 \
	  || { grep MISS $(MACRO_CLOCKS_DIR)/report.log | head; tail -1 $(MACRO_CLOCKS_DIR)/report.log; exit 1; }
	grep '^summary' $(MACRO_CLOCKS_REPORT)

# The report must stop on the 1.4.1 layout taken for a 1.5 one, whose macros
# have no gates, and on figures of the 1.5 layout that lack one macro's hold
# in shift mode
MACRO_CLOCKS_CASE := $(MACRO_CLOCKS_DIR)/case
macro-clocks-case:
	@test -s $(MACRO_CLOCKS_ECO2)/final.odb || { echo "$(MACRO_CLOCKS_ECO2)/final.odb is missing: build the layout first"; exit 1; }
	@test -s $(MACRO_CLOCKS_REPORT) || { echo "$(MACRO_CLOCKS_REPORT) is missing: run make macro-clocks first"; exit 1; }
	rm -rf $(MACRO_CLOCKS_CASE) && mkdir -p $(MACRO_CLOCKS_CASE)/figures
	! STEP=figures RELEASE=1.5 MODE=func START=$(MACRO_CLOCKS_ECO2)/final.odb SPEF=$(MACRO_CLOCKS_ECO2)/final.spef \
	  FIGURES=$(MACRO_CLOCKS_CASE)/1.5_func.txt $(MACRO_CLOCKS_RUN) > $(MACRO_CLOCKS_CASE)/ungated.log 2>&1
	grep -m1 '^MISS: ' $(MACRO_CLOCKS_CASE)/ungated.log
	test $$(grep -c '^MISS: u_[a-z0-9_]*\.u_macro is clocked by .*, not by a clock gate of its own$$' \
	  $(MACRO_CLOCKS_CASE)/ungated.log) -eq 16
	test ! -e $(MACRO_CLOCKS_CASE)/1.5_func.txt
	cp $(MACRO_CLOCKS_DIR)/*.txt $(MACRO_CLOCKS_CASE)/figures/
	grep -v '^hold_shift u_l2_way3\.u_macro ' $(MACRO_CLOCKS_DIR)/1.5_shift.txt > $(MACRO_CLOCKS_CASE)/figures/1.5_shift.txt
	! STEP=report FIGURES=$(MACRO_CLOCKS_CASE)/figures OUTLINE=$(OUTLINE) REPORT=$(MACRO_CLOCKS_CASE)/macro_clocks.txt \
	  $(MACRO_CLOCKS_RUN) > $(MACRO_CLOCKS_CASE)/report.log 2>&1
	grep '^MISS: ' $(MACRO_CLOCKS_CASE)/report.log
	grep -q '^MISS: release 1.5 has no hold_shift of u_l2_way3.u_macro$$' $(MACRO_CLOCKS_CASE)/report.log
	test ! -e $(MACRO_CLOCKS_CASE)/macro_clocks.txt
	@echo "the report stops on the 1.4.1 layout's ungated macros and on the missing hold figure"
