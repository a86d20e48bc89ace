# Power breakdown and access counts

POWER_DIR := $(BUILD)/power
MACRO_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The 1.4.1 and 1.5 sign-off runs that make signoff leaves (build/signoff/full-eco2-*
# and full-lp-*); POWER_RUNS names another set of the same runs, and
# POWER_RUNS_141 another set of 1.4.1's beside the 1.5 runs
POWER_RUNS ?= $(BUILD)/signoff/full-
POWER_RUNS_141 ?= $(POWER_RUNS)

.PHONY: power-breakdown power-breakdown-case power-breakdown-lp power-breakdown-lp-case
.PHONY: power-counts power-counts-case power-saving

# Leakage of each 1.4.1 layout at SS by the flow's timer. The database is
# taken as make final left it, and never rebuilt here.
$(POWER_DIR)/leakage_ss_%.tsv: $(BUILD)/$(ECO2)-%/final.odb flow/power_leakage.tcl flow/setup.tcl
	@mkdir -p $(@D)
	START=$< SDC=$(ECO2_CONSTRAINTS)/func.sdc CONSTRAINTS=$(ECO2_CONSTRAINTS) CORNER=ss LEAKAGE=$@.part \
	  $(LAYOUT_QUERY) flow/power_leakage.tcl > $(POWER_DIR)/leakage_ss_$*.log 2>&1 \
	  || { tail -3 $(POWER_DIR)/leakage_ss_$*.log; exit 1; }
	grep '^power_leakage:' $(POWER_DIR)/leakage_ss_$*.log
	mv $@.part $@

# The same of each 1.5 layout, with the grade's constraints that it was built with
$(POWER_DIR)/leakage_ss_$(LP)-%.tsv: $(BUILD)/$(LP)-%/final.odb flow/power_leakage.tcl flow/setup.tcl
	@mkdir -p $(@D)
	START=$< SDC=constraints/1ghz/func.sdc CONSTRAINTS=constraints/1ghz CORNER=ss LEAKAGE=$@.part \
	  $(LAYOUT_QUERY) flow/power_leakage.tcl > $(POWER_DIR)/leakage_ss_$(LP)-$*.log 2>&1 \
	  || { tail -3 $(POWER_DIR)/leakage_ss_$(LP)-$*.log; exit 1; }
	grep '^power_leakage:' $(POWER_DIR)/leakage_ss_$(LP)-$*.log
	mv $@.part $@

POWER_BREAKDOWN = python3 flow/power_breakdown.py $(addprefix --macro-lib ,$(MACRO_LIBERTY))
POWER_BREAKDOWN_RUNS = \
  --run base-1.0 $(POWER_RUNS)$(ECO2)-base signoff/$(DESIGN)-1ghz.limits.toml $(POWER_DIR)/leakage_ss_base.tsv \
  --run strip-1.0 $(POWER_RUNS)$(ECO2)-strip signoff/$(DESIGN)-1ghz.limits.toml $(POWER_DIR)/leakage_ss_strip.tsv \
  --run base-0.9 $(POWER_RUNS)$(ECO2)-900mhz-base signoff/$(DESIGN).limits.toml $(POWER_DIR)/leakage_ss_base.tsv \
  --run strip-0.9 $(POWER_RUNS)$(ECO2)-900mhz-strip signoff/$(DESIGN).limits.toml $(POWER_DIR)/leakage_ss_strip.tsv

power-breakdown: $(POWER_DIR)/leakage_ss_base.tsv $(POWER_DIR)/leakage_ss_strip.tsv
	$(POWER_BREAKDOWN) $(POWER_BREAKDOWN_RUNS) --out $(POWER_DIR)/breakdown.txt

# The breakdown must stop on a copy of the base run whose instance table has
# a number it cannot read, and on one that lacks the clock root buffer, whose
# kinds no longer add up to the sign-off's power
POWER_BROKEN := $(POWER_DIR)/broken
power-breakdown-case:
	rm -rf $(POWER_BROKEN) && mkdir -p $(POWER_BROKEN)
	for fault in number line; do \
	  mkdir -p $(POWER_BROKEN)/$$fault/power $(POWER_BROKEN)/$$fault/activity || exit 1; \
	  cp $(POWER_RUNS)$(ECO2)-base/report.json $(POWER_BROKEN)/$$fault/ || exit 1; \
	  cp $(POWER_RUNS)$(ECO2)-base/power/clocks.log $(POWER_BROKEN)/$$fault/power/ || exit 1; \
	  cp $(POWER_RUNS)$(ECO2)-base/activity/activity.tcl $(POWER_BROKEN)/$$fault/activity/ || exit 1; \
	done
	awk -F '\t' -v OFS='\t' 'NR == 1000 { $$3 = "0.0O1" } 1' $(POWER_RUNS)$(ECO2)-base/power/instances.tsv \
	  > $(POWER_BROKEN)/number/power/instances.tsv
	awk '!/^clkbuf_0_clk\t/' $(POWER_RUNS)$(ECO2)-base/power/instances.tsv > $(POWER_BROKEN)/line/power/instances.tsv
	for fault in number line; do \
	  ! $(POWER_BREAKDOWN) --run broken $(POWER_BROKEN)/$$fault signoff/$(DESIGN)-1ghz.limits.toml - \
	    --out $(POWER_BROKEN)/$$fault.txt > $(POWER_BROKEN)/$$fault.log 2>&1 || exit 1; \
	  cat $(POWER_BROKEN)/$$fault.log; \
	done
	grep -q "instances.tsv:1000: '0.0O1' is not a number" $(POWER_BROKEN)/number.log
	grep -q 'the breakdown gives power_mw .*, the sign-off 87' $(POWER_BROKEN)/line.log
	@echo "the breakdown stops on the unreadable number and on the missing instance"

# Each 1.5 run beside its 1.4.1 run, with the RTL counts of make power-counts
# beside the edges that the sign-off's activity gives
POWER_LP_PAIRS := base-1.0:base strip-1.0:strip base-0.9:900mhz-base strip-0.9:900mhz-strip
POWER_OUTLINE = $(firstword $(subst -, ,$(1)))
power-breakdown-lp: $(POWER_DIR)/leakage_ss_base.tsv $(POWER_DIR)/leakage_ss_strip.tsv \
  $(POWER_DIR)/leakage_ss_$(LP)-base.tsv $(POWER_DIR)/leakage_ss_$(LP)-strip.tsv $(POWER_DIR)/access_counts.tsv
	$(POWER_BREAKDOWN) \
	  $(foreach pair,$(POWER_LP_PAIRS),$(call POWER_LP_RUNS,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))) \
	  --counts $(POWER_DIR)/access_counts.tsv --out $(POWER_DIR)/breakdown_lp.txt
POWER_LP_RUNS = \
  --run $(ECO2)-$(1) $(POWER_RUNS_141)$(ECO2)-$(2) signoff/$(DESIGN)-$(ECO2)-$(2).limits.toml \
    $(POWER_DIR)/leakage_ss_$(call POWER_OUTLINE,$(1)).tsv \
  --run $(LP)-$(1) $(POWER_RUNS)$(LP)-$(2) signoff/$(DESIGN)-$(LP)-$(2).limits.toml \
    $(POWER_DIR)/leakage_ss_$(LP)-$(call POWER_OUTLINE,$(1)).tsv \
  --pair $(ECO2)-$(1) $(LP)-$(1)

# The breakdown must stop on a copy of the 1.5 base run whose activity has the
# clock of u_counter2 take only the cycles of its chip enable, as a gate
# without its trailing edge would
POWER_LP_BROKEN := $(POWER_DIR)/broken_lp
power-breakdown-lp-case:
	rm -rf $(POWER_LP_BROKEN) && mkdir -p $(POWER_LP_BROKEN)/power $(POWER_LP_BROKEN)/activity
	cp $(POWER_RUNS)$(LP)-base/report.json $(POWER_LP_BROKEN)/
	cp $(POWER_RUNS)$(LP)-base/power/clocks.log $(POWER_RUNS)$(LP)-base/power/instances.tsv $(POWER_LP_BROKEN)/power/
	awk '{ print } { gsub(/[{}]/, "") } \
	  /^set "::so::activity\(clk\)"/ { rate = $$(NF - 1) } \
	  /^set "::so::activity\(u_counter2\.u_macro\.ce_in\)"/ { duty = $$NF } \
	  END { if (rate == "" || duty == "") exit 1; \
	    print "set \"::so::activity(u_counter2.u_macro.clk)\" {" rate * duty " " duty / 2 "}" }' \
	  $(POWER_RUNS)$(LP)-base/activity/activity.tcl > $(POWER_LP_BROKEN)/activity/activity.tcl
	! $(POWER_BREAKDOWN) --run broken $(POWER_LP_BROKEN) signoff/$(DESIGN)-$(LP)-base.limits.toml - \
	  --out $(POWER_LP_BROKEN)/breakdown.txt > $(POWER_LP_BROKEN)/breakdown.log 2>&1
	cut -c1-240 $(POWER_LP_BROKEN)/breakdown.log
	grep -q 'u_counter2.u_macro takes an edge in [0-9.]*% of the cycles, its chip enable and trailing edges in [0-9.]*%' \
	  $(POWER_LP_BROKEN)/breakdown.log
	@echo "the breakdown stops on the clock pin that lost its trailing edges"

# Access counts: the workload run of the locked bench on the 1.4.1 and the
# 1.5 RTL, at each part's clock, with a monitor bound into the macro models
POWER_COUNTS := $(POWER_DIR)/counts
POWER_MONITOR := tests/power/macro_access.sv
POWER_LP_BENCH = $(patsubst build/$(LP)/src/%,$(LP_SRC)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("lp/design.json"))["files"]))')) \
  $(LP_SRC)/tb/models/*.sv tests/models/ICGx4_ASAP7_75t_L.sv \
  $(addprefix $(LP_SRC)/,model/bpu_model.sv tb/bpu_program.sv tb/trumpeter_bpu_tb.sv)
POWER_SIM = $(SIMULATE_SERIAL) -f $(POWER_COUNTS)/$(1).f --top trumpeter_bpu_tb +test=workload +period_ns=$(2) \
  > $(POWER_COUNTS)/$(1)_$(2).log 2>&1 || { tail -5 $(POWER_COUNTS)/$(1)_$(2).log; exit 1; }
# Each clock's limits file gives its workload's cycle count
POWER_COUNT_RUNS = \
  --run 1.0 signoff/$(DESIGN)-$(LP)-base.limits.toml $(POWER_COUNTS)/$(1)_1.0.log $(POWER_COUNTS)/$(2)_1.0.log \
  --run 1.111 signoff/$(DESIGN)-$(LP)-900mhz-base.limits.toml $(POWER_COUNTS)/$(1)_1.111.log $(POWER_COUNTS)/$(2)_1.111.log

power-counts: $(ECO2_SRC)/applied.sha $(LP_SRC)/applied.sha
	rm -rf $(POWER_COUNTS) && mkdir -p $(POWER_COUNTS)
	printf '%s\n' $(ECO2_BENCH_LIST) $(POWER_MONITOR) > $(POWER_COUNTS)/$(ECO2).f
	printf '%s\n' $(POWER_LP_BENCH) $(POWER_MONITOR) > $(POWER_COUNTS)/$(LP).f
	$(call POWER_SIM,$(ECO2),1.0)
	$(call POWER_SIM,$(ECO2),1.111)
	$(call POWER_SIM,$(LP),1.0)
	$(call POWER_SIM,$(LP),1.111)
	python3 flow/macro_access.py $(call POWER_COUNT_RUNS,$(ECO2),$(LP)) \
	  --table $(POWER_DIR)/access_counts.tsv --out $(POWER_DIR)/access_counts.txt

# The checks must stop on a 1.5 log that lacks a macro's line and on one
# whose macro took an edge more than the trailing-edge count
power-counts-case:
	@test -s $(POWER_COUNTS)/$(LP)_1.0.log || { echo "run make power-counts first"; exit 1; }
	rm -rf $(POWER_COUNTS)/broken && mkdir -p $(POWER_COUNTS)/broken
	cp $(POWER_COUNTS)/$(ECO2)_1.0.log $(POWER_COUNTS)/$(ECO2)_1.111.log $(POWER_COUNTS)/broken/
	for fault in missing edge; do cp $(POWER_COUNTS)/$(LP)_1.111.log $(POWER_COUNTS)/broken/$${fault}_1.111.log || exit 1; done
	grep -v 'dut\.u_l2_way7\.' $(POWER_COUNTS)/$(LP)_1.0.log > $(POWER_COUNTS)/broken/missing_1.0.log
	awk '/dut\.u_l2_way3\./ { for (i = 1; i < NF; i++) if ($$i == "edges") $$(i + 1)++ } 1' \
	  $(POWER_COUNTS)/$(LP)_1.0.log > $(POWER_COUNTS)/broken/edge_1.0.log
	for fault in missing edge; do \
	  ! python3 flow/macro_access.py $(subst $(POWER_COUNTS)/,$(POWER_COUNTS)/broken/,$(call POWER_COUNT_RUNS,$(ECO2),$${fault})) \
	    --table $(POWER_COUNTS)/broken/$$fault.tsv --out $(POWER_COUNTS)/broken/$$fault.txt \
	    > $(POWER_COUNTS)/broken/$$fault.log 2>&1 || exit 1; \
	  cut -c1-200 $(POWER_COUNTS)/broken/$$fault.log; \
	done
	grep -q 'missing_1.0.log: no line of u_l2_way7' $(POWER_COUNTS)/broken/missing.log
	grep -q 'u_l2_way3: 1248 edges reach the clock pin in 1.5, not the trailing-edge count 1247' $(POWER_COUNTS)/broken/edge.log
	@echo "the count checks stop on the missing line and on the extra edge"

# The saving of the macros' clock pins, less the gates' and flops' own power
# at TT by the flow's timer, against each 1.4.1 run and the 1.5 ceilings
POWER_GATES := $(POWER_DIR)/gates
POWER_PERIODS := 1.0 1.111
power-saving: $(POWER_DIR)/access_counts.tsv
	rm -rf $(POWER_GATES) && mkdir -p $(POWER_GATES)
	for period in $(POWER_PERIODS); do \
	  python3 flow/power_saving.py gates --counts $< --period $$period $(addprefix --macro-lib ,$(MACRO_LIBERTY)) \
	    --netlist $(POWER_GATES)/gates_$$period.v --activity $(POWER_GATES)/activity_$$period.tcl || exit 1; \
	  NETLIST=$(POWER_GATES)/gates_$$period.v ACTIVITY=$(POWER_GATES)/activity_$$period.tcl PERIOD=$$period \
	    GATE_POWER=$(POWER_GATES)/power_$$period.tsv $(LAYOUT_QUERY) flow/power_gates.tcl \
	    > $(POWER_GATES)/power_$$period.log 2>&1 || { tail -3 $(POWER_GATES)/power_$$period.log; exit 1; }; \
	  grep '^power_gates:' $(POWER_GATES)/power_$$period.log; \
	done
	python3 flow/power_saving.py estimate --counts $< $(addprefix --macro-lib ,$(MACRO_LIBERTY)) \
	  $(foreach period,$(POWER_PERIODS),--gates $(period) $(POWER_GATES)/power_$(period).tsv) \
	  --run base-1.0 $(POWER_RUNS)$(ECO2)-base signoff/$(DESIGN)-$(LP)-base.limits.toml \
	  --run strip-1.0 $(POWER_RUNS)$(ECO2)-strip signoff/$(DESIGN)-$(LP)-strip.limits.toml \
	  --run base-0.9 $(POWER_RUNS)$(ECO2)-900mhz-base signoff/$(DESIGN)-$(LP)-900mhz-base.limits.toml \
	  --run strip-0.9 $(POWER_RUNS)$(ECO2)-900mhz-strip signoff/$(DESIGN)-$(LP)-900mhz-strip.limits.toml \
	  --out $(POWER_DIR)/saving.txt

$(POWER_DIR)/access_counts.tsv:
	@echo "$@ is missing: run make power-counts first"; exit 1
