# Own checks of the 1.5 RTL

.PHONY: lp-bench-sim lp-bench-sim-case lp-reset-reach lp-reset-reach-case lp-mutants lp-mutants-case lp-gate-scan lp-gate-scan-case lp-reset-check

# Locked testbench on the 1.5 RTL, with the model of the x4 clock gate
LP_RTL_FILES := $(patsubst build/%,$(BUILD)/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("lp/design.json"))["files"]))'))
LP_GATE_MODEL := tests/models/ICGx4_ASAP7_75t_L.sv
LP_BENCH_LIST = $(LP_RTL_FILES) $(LP_SRC)/tb/models/*.sv $(LP_GATE_MODEL) \
  $(addprefix $(LP_SRC)/,model/bpu_model.sv tb/bpu_program.sv tb/trumpeter_bpu_tb.sv) tests/bench/macro_clock_check.sv
LP_BENCH_RUNS := workload resets random_start reset_sweep handshake_resets redirects fills prefetch ring training stress

# The runs of fills and training that the testbench patch adds, also alone on
# a copy of the RTL built with the smallest queue depth
LP_DEPTH_RUNS := refill_write update_drain
LP_DEPTH16_SRC := $(LP_BUILD)/depth16/src

# Runs that set CONTROL.l2_disable and count the lookup reads at the L2 macros
LP_SWITCH_RUNS := resets random_start fills ring training

LP_BENCH_RUN = $(SIMULATE_SERIAL) -f $(1) --top trumpeter_bpu_tb +test=$(2) +period_ns=$(or $(3),1.0) $(4)

# The same RTL with each macro on the core clock, for the workload's figures
# without the gates (the edge check of tests/bench/macro_clock_check.sv
# expects gated clocks, so it stays out of those runs)
LP_UNGATED := $(LP_BUILD)/ungated
LP_UNGATED_SRC := $(LP_UNGATED)/src

$(LP_UNGATED_SRC)/applied.sha: $(LP_SRC)/applied.sha lp/without_gates.patch
	rm -rf $(LP_UNGATED_SRC) && mkdir -p $(LP_UNGATED)
	cp -r $(LP_SRC) $(LP_UNGATED_SRC)
	patch -s -d $(LP_UNGATED_SRC) -p1 < lp/without_gates.patch
	cat $^ | sha256sum > $@

# Every FIGURE line of the workload with the gates ($(2)) must equal the one
# without them ($(3)), at period $(1)
LP_WORKLOAD_COMPARE = awk -v period=$(1) -v gated=$(2) ' \
  /^FIGURE / { if (FILENAME == gated) with[$$2] = $$3; else without[$$2] = $$3 } \
  END { if (!("cycles" in with) || !("cycles" in without)) { print "MISS: " period " ns: a workload run gives no cycle count"; exit 1 } \
    for (name in without) if (!(name in with)) { print "MISS: " period " ns: no figure " name " with the gates"; failed = 1 } \
    for (name in with) { \
      if (with[name] != without[name]) { print "MISS: " period " ns: " name " " with[name] " with the gates, " without[name] " without"; failed = 1 } \
      else print "workload at " period " ns: " name " " with[name] ", equal without the gates" } \
    exit failed }' $(2) $(3)

LP_BENCH_SIM := $(LP_BUILD)/bench
LP_PERIODS := 1.0 1.111
$(LP_DEPTH16_SRC)/applied.sha: $(LP_SRC)/applied.sha
	rm -rf $(LP_DEPTH16_SRC) && mkdir -p $(dir $(LP_DEPTH16_SRC))
	cp -r $(LP_SRC) $(LP_DEPTH16_SRC)
	sed -i 's/^  parameter int FTQ_DEPTH = 32$$/  parameter int FTQ_DEPTH = 16/' $(LP_DEPTH16_SRC)/rtl/trumpeter_bpu.sv
	grep -q '^  parameter int FTQ_DEPTH = 16$$' $(LP_DEPTH16_SRC)/rtl/trumpeter_bpu.sv
	cp $< $@

lp-bench-sim: $(LP_SRC)/applied.sha $(LP_UNGATED_SRC)/applied.sha $(LP_DEPTH16_SRC)/applied.sha
	rm -rf $(LP_BENCH_SIM) && mkdir -p $(LP_BENCH_SIM)
	printf '%s\n' $(LP_BENCH_LIST) > $(LP_BENCH_SIM)/bench.f
	printf '%s\n' $(filter-out tests/bench/macro_clock_check.sv,$(subst $(LP_SRC)/,$(LP_UNGATED_SRC)/,$(LP_BENCH_LIST))) \
	  > $(LP_BENCH_SIM)/ungated.f
	printf '%s\n' $(subst $(LP_SRC)/,$(LP_DEPTH16_SRC)/,$(LP_BENCH_LIST)) > $(LP_BENCH_SIM)/depth16.f
	@status=0; \
	judge() { \
	  if [ $$1 -eq 0 ] && [ "$$(tail -1 $$2)" = "BENCH PASS" ]; then echo "$$3: BENCH PASS"; \
	  else echo "$$3: exit $$1, see $$2"; tail -3 $$2; status=1; fi; \
	}; \
	for run in $(LP_BENCH_RUNS); do \
	  $(call LP_BENCH_RUN,$(LP_BENCH_SIM)/bench.f,$$run) > $(LP_BENCH_SIM)/$$run.log 2>&1; \
	  judge $$? $(LP_BENCH_SIM)/$$run.log $$run; \
	  $(call LP_BENCH_RUN,$(LP_BENCH_SIM)/bench.f,$$run,1.111) > $(LP_BENCH_SIM)/$$run-1.111.log 2>&1; \
	  judge $$? $(LP_BENCH_SIM)/$$run-1.111.log "$$run at 1.111 ns"; \
	done; \
	for run in $(LP_DEPTH_RUNS); do \
	  for period in $(LP_PERIODS); do \
	    $(call LP_BENCH_RUN,$(LP_BENCH_SIM)/depth16.f,$$run,$$period) > $(LP_BENCH_SIM)/$$run-$$period-depth16.log 2>&1; \
	    judge $$? $(LP_BENCH_SIM)/$$run-$$period-depth16.log "$$run at $$period ns, FTQ_DEPTH 16"; \
	  done; \
	done; \
	for run in $(LP_SWITCH_RUNS); do \
	  grep -m1 '^SUBTEST l2_macro_reads: ' $(LP_BENCH_SIM)/$$run.log | sed "s/^SUBTEST/$$run:/" | grep . \
	    || { echo "$$run: no count of the L2 lookup reads"; status=1; }; \
	done; \
	for period in $(LP_PERIODS); do \
	  for variant in bench ungated; do \
	    $(SIMULATE_SERIAL) -f $(LP_BENCH_SIM)/$$variant.f --top trumpeter_bpu_tb +test=workload +period_ns=$$period \
	      > $(LP_BENCH_SIM)/workload-$$variant-$$period.log 2>&1; \
	    [ "$$(tail -1 $(LP_BENCH_SIM)/workload-$$variant-$$period.log)" = "BENCH PASS" ] \
	      || { echo "workload, $$variant, $$period ns: no BENCH PASS"; status=1; }; \
	  done; \
	  $(call LP_WORKLOAD_COMPARE,$$period,$(LP_BENCH_SIM)/workload-bench-$$period.log,$(LP_BENCH_SIM)/workload-ungated-$$period.log) || status=1; \
	done; \
	exit $$status

# The comparison must find a workload one cycle longer without the gates
lp-bench-sim-case:
	test -s $(LP_BENCH_SIM)/workload-ungated-1.0.log
	awk '/^FIGURE cycles / { $$3 = $$3 + 1 } { print }' $(LP_BENCH_SIM)/workload-ungated-1.0.log > $(LP_BENCH_SIM)/workload-longer.log
	! $(call LP_WORKLOAD_COMPARE,1.0,$(LP_BENCH_SIM)/workload-bench-1.0.log,$(LP_BENCH_SIM)/workload-longer.log) > $(LP_BENCH_SIM)/longer.log
	grep -q '^MISS: 1.0 ns: cycles [0-9]* with the gates, [0-9]* without' $(LP_BENCH_SIM)/longer.log
	@echo "the comparison finds the longer workload"

# No flop, latch or clock gate that a reset does not clear may have its data
# input reached by that reset's asynchronous assertion: in the 1.5 netlist
# after synthesis, or in RESET_NETLIST. The 1.4.1 netlist, whose ring reset
# selects the crossing's reset values itself, must fail with config_hold.
RESET_REACH = python3 flow/checks/reset_reach.py $(1) $(CELL_LIBERTY)
RESET_NETLIST ?= $(BUILD)/$(LP)/synth/$(DESIGN).v
lp-reset-reach: $(LP_SRC)/applied.sha
	$(MAKE) --no-print-directory synth LEVEL=$(LP)
	mkdir -p $(LP_BUILD)/reset_reach
	$(call RESET_REACH,$(RESET_NETLIST)) > $(LP_BUILD)/reset_reach/$(notdir $(patsubst %/,%,$(dir $(RESET_NETLIST)))).log 2>&1 \
	  || { grep MISS $(LP_BUILD)/reset_reach/$(notdir $(patsubst %/,%,$(dir $(RESET_NETLIST)))).log | head; \
	       tail -3 $(LP_BUILD)/reset_reach/$(notdir $(patsubst %/,%,$(dir $(RESET_NETLIST)))).log; exit 1; }
	grep '^reset ' $(LP_BUILD)/reset_reach/$(notdir $(patsubst %/,%,$(dir $(RESET_NETLIST)))).log

lp-reset-reach-case:
	$(MAKE) --no-print-directory eco2-synth LEVEL=
	mkdir -p $(LP_BUILD)/reset_reach
	$(call RESET_REACH,$(BUILD)/$(ECO2)/synth/$(DESIGN).v) > $(LP_BUILD)/reset_reach/case.log 2>&1; test $$? -eq 1
	grep -q 'MISS: u_config_sync.config_hold.* the u_ring_reset assertion reaches it' $(LP_BUILD)/reset_reach/case.log
	grep '^reset ' $(LP_BUILD)/reset_reach/case.log
	@echo "the check finds the ring reset at config_hold in the 1.4.1 netlist"

# Own mutants of the macros' clock gates, each to be killed by a bench run.
# Besides the bench's own failure, the gate's edge check ($error in
# rtl/bpu_macro_clock_gate.sv) kills a mutant. A run whose log has neither
# (a build error, a crash, a cut log) gives no verdict.
LP_MUTANTS := $(LP_BUILD)/mutants
LP_MUTANT_PATCHES := $(sort $(wildcard tests/cases/lp_mutant_*.patch))
LP_EDGE_ERROR := macro clock (gate|check) [A-Za-z0-9_.]+: the clock edge before [0-9]+ was (passed|blocked) against the chip enable

# A gate that is always open fails the edge check on every edge, so a log
# over 4,000 lines keeps its head and tail only, once the verdict is taken.
define LP_MUTANT_FUNCTIONS
bench_run() { \
  local code lines; \
  $(call LP_BENCH_RUN,$$1,$$2) > $$3 2>&1; \
  code=$$?; \
  edge_errors=$$(grep -Ec '$(LP_EDGE_ERROR)' $$3); \
  first_edge=$$(grep -m1 -Eo '$(LP_EDGE_ERROR)' $$3 | cut -c1-160); \
  bench_fail=$$(grep -m1 '^BENCH FAIL' $$3 | cut -c1-160); \
  lines=$$(wc -l < $$3); \
  if [ $$lines -gt 4000 ]; then \
    { head -n 2000 $$3; echo "[$$((lines - 2100)) lines left out]"; tail -n 100 $$3; } > $$3.cut && mv $$3.cut $$3; \
  fi; \
  if [ $$code -eq 0 ] && [ $$edge_errors -eq 0 ] && [ "$$(tail -1 $$3)" = "BENCH PASS" ]; then return 0; fi; \
  if [ $$code -ge 1 ] && [ $$code -le 127 ] && { [ -n "$$bench_fail" ] || [ $$edge_errors -gt 0 ]; }; then return 1; fi; \
  return 2; \
}; \
judge() { \
  local folder runs run; \
  folder=$(LP_MUTANTS)/$$2; \
  runs=$$(sed -n 's/^Runs: *//p' $$1); \
  if [ -z "$$runs" ]; then echo "$$2: no Runs line in $$1"; return 2; fi; \
  rm -rf $$folder && mkdir -p $$folder && cp -r $(LP_SRC)/rtl $$folder/ || return 2; \
  if ! patch -s -d $$folder -p1 < $$1; then echo "$$2: $$1 does not apply"; return 2; fi; \
  sed "s#^$(LP_SRC)/rtl/#$$folder/rtl/#" $(LP_MUTANTS)/bench.f > $$folder/bench.f; \
  for run in $$runs; do \
    bench_run $$folder/bench.f $$run $$folder/$$run.log; \
    case $$? in \
      1) if [ -n "$$bench_fail" ]; then \
           echo "$$2: killed by $$run ($$bench_fail; $$edge_errors edge check errors)"; \
         else \
           echo "$$2: killed by $$run ($$edge_errors edge check errors, first: $$first_edge)"; \
         fi; \
         return 0;; \
      2) echo "$$2: $$run gave no verdict, see $$folder/$$run.log"; return 2;; \
    esac; \
  done; \
  echo "$$2: survived $$runs"; \
  return 1; \
}
endef

# Every mutant must be killed, by runs that pass on the 1.5 RTL
lp-mutants: $(LP_SRC)/applied.sha
	@test -n "$(LP_MUTANT_PATCHES)" || { echo "no tests/cases/lp_mutant_*.patch"; exit 1; }
	rm -rf $(LP_MUTANTS) && mkdir -p $(LP_MUTANTS)/clean
	printf '%s\n' $(LP_BENCH_LIST) > $(LP_MUTANTS)/bench.f
	@$(LP_MUTANT_FUNCTIONS); \
	runs=$$(sed -n 's/^Runs: *//p' $(LP_MUTANT_PATCHES) | tr ' ' '\n' | sort -u); \
	for run in $$runs; do \
	  bench_run $(LP_MUTANTS)/bench.f $$run $(LP_MUTANTS)/clean/$$run.log \
	    || { echo "$$run does not pass on the 1.5 RTL, see $(LP_MUTANTS)/clean/$$run.log"; exit 1; }; \
	done; \
	echo "runs" $$runs "pass on the 1.5 RTL"; \
	result=0; \
	for patch in $(LP_MUTANT_PATCHES); do \
	  judge $$patch $$(basename $$patch .patch) || result=1; \
	done; \
	exit $$result

# The same judgement must report a patch that changes only a comment of the
# gate as a survivor
LP_MUTANT_CASE := $(LP_MUTANTS)/case

lp-mutants-case: $(LP_SRC)/applied.sha
	rm -rf $(LP_MUTANT_CASE) && mkdir -p $(LP_MUTANT_CASE)/a/rtl $(LP_MUTANT_CASE)/b/rtl
	printf '%s\n' $(LP_BENCH_LIST) > $(LP_MUTANTS)/bench.f
	cp $(LP_SRC)/rtl/bpu_macro_clock_gate.sv $(LP_MUTANT_CASE)/a/rtl/
	sed '1s#^// Clock gate of one SRAM macro\.#// Clock gate of a single SRAM macro.#' $(LP_SRC)/rtl/bpu_macro_clock_gate.sv \
	  > $(LP_MUTANT_CASE)/b/rtl/bpu_macro_clock_gate.sv
	! cmp -s $(LP_MUTANT_CASE)/a/rtl/bpu_macro_clock_gate.sv $(LP_MUTANT_CASE)/b/rtl/bpu_macro_clock_gate.sv
	{ echo "Comment only, no fault"; echo "Runs: workload"; \
	  cd $(LP_MUTANT_CASE) && diff -u a/rtl/bpu_macro_clock_gate.sv b/rtl/bpu_macro_clock_gate.sv; test $$? -eq 1; } \
	  > $(LP_MUTANT_CASE)/comment_only.patch
	@$(LP_MUTANT_FUNCTIONS); \
	judge $(LP_MUTANT_CASE)/comment_only.patch comment_only; \
	verdict=$$?; \
	if [ $$verdict -ne 1 ]; then echo "the comment-only patch was not reported as a survivor"; exit 1; fi; \
	echo "lp-mutants-case: the comment-only patch survives, as it must"

# Cell, load and test enable of each macro's clock gate in a netlist: the
# synthesis netlist of the 1.5 RTL by default, or
# GATE_NETLIST=build/lp-OUTLINE/final.v. The netlist is never built here.
GATE_NETLIST ?=
LP_GATE_NETLIST := $(or $(GATE_NETLIST),$(LP_BUILD)/synth/$(DESIGN).v)
LP_GATE_SCAN := $(LP_BUILD)/gate_scan/$(notdir $(patsubst %/,%,$(dir $(LP_GATE_NETLIST))))
LP_GATE_LIBERTY = $(CELL_LIBERTY) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
LP_GATE_CHECK = python3 flow/checks/macro_gate_scan.py $(1) $(LP_GATE_LIBERTY)

lp-gate-scan:
	@test -s $(LP_GATE_NETLIST) || { echo "$(LP_GATE_NETLIST) is missing: build it first"; exit 1; }
	@mkdir -p $(LP_GATE_SCAN)
	$(call LP_GATE_CHECK,$(LP_GATE_NETLIST)) > $(LP_GATE_SCAN)/check.log 2>&1 \
	  || { grep MISS $(LP_GATE_SCAN)/check.log | head -20; tail -1 $(LP_GATE_SCAN)/check.log; exit 1; }
	cat $(LP_GATE_SCAN)/check.log

# Each fault of tests/cases/broken_macro_gates.py, in a copy of its own, must
# be found at its gate and nowhere else
LP_GATE_FAULTS := enable:u_l2_gate5 tied:u_counter_gate2 inverted:u_l1_gate1 weak:u_l2_gate0 loaded:u_counter_gate3

lp-gate-scan-case:
	@test -s $(LP_GATE_NETLIST) || { echo "$(LP_GATE_NETLIST) is missing: build it first"; exit 1; }
	rm -rf $(LP_GATE_SCAN)/broken && mkdir -p $(LP_GATE_SCAN)/broken
	@for case in $(LP_GATE_FAULTS); do \
	  fault=$${case%%:*}; gate=$${case#*:}; copy=$(LP_GATE_SCAN)/broken/$$fault; \
	  python3 tests/cases/broken_macro_gates.py $(LP_GATE_NETLIST) $$copy.v $$fault $$gate || exit 1; \
	  if $(call LP_GATE_CHECK,$$copy.v) > $$copy.log 2>&1; then echo "the check passed the $$fault copy"; exit 1; fi; \
	  grep -q '^macro gates: FAIL, 1 misses' $$copy.log || { echo "the $$fault copy gave no single miss:"; tail -5 $$copy.log; exit 1; }; \
	  grep "^MISS: gate $$gate\.u_icg[ :]" $$copy.log || { echo "the $$fault copy's miss does not name $$gate"; exit 1; }; \
	  rm $$copy.v; \
	done
	@echo "the check found each broken gate of the copies of $(LP_GATE_NETLIST)"

# Four-state reset simulation of the 1.5 RTL; it must also fail on the queue
# valid whose reset tests/cases/reset_x_unreset_valid.patch removes. The list
# is tests/reset_x/files.f with the macro gate and its cell model added.
LP_RESET_X := $(LP_BUILD)/reset_x
lp-reset-check: $(LP_SRC)/applied.sha
	rm -rf $(LP_RESET_X) && mkdir -p $(LP_RESET_X)/fault
	sed -e 's#^rtl/#$(LP_SRC)/rtl/#' -e 's#^tb/#$(LP_SRC)/tb/#' \
	  -e 's#^\($(LP_SRC)/rtl/bpu_clock_gate\.sv\)$$#\1\n$(LP_SRC)/rtl/bpu_macro_clock_gate.sv#' $(RESET_X_FILES) > $(LP_RESET_X)/good.f
	echo $(LP_GATE_MODEL) >> $(LP_RESET_X)/good.f
	test $$(grep -c 'bpu_macro_clock_gate\.sv$$' $(LP_RESET_X)/good.f) -eq 1
	$(SIMULATE_SERIAL) -f $(LP_RESET_X)/good.f --top reset_x_tb > $(LP_RESET_X)/good.log 2>&1 \
	  || { tail -5 $(LP_RESET_X)/good.log; exit 1; }
	grep 'RESET-X PASS' $(LP_RESET_X)/good.log
	cp -r $(LP_SRC)/rtl $(LP_RESET_X)/fault/
	patch -s -d $(LP_RESET_X)/fault -p1 < tests/cases/reset_x_unreset_valid.patch
	sed 's#^$(LP_SRC)/rtl/#$(LP_RESET_X)/fault/rtl/#' $(LP_RESET_X)/good.f > $(LP_RESET_X)/fault.f
	! $(SIMULATE_SERIAL) -f $(LP_RESET_X)/fault.f --top reset_x_tb > $(LP_RESET_X)/fault.log 2>&1
	grep 'RESET-X FAIL' $(LP_RESET_X)/fault.log
	@echo "reset check of the 1.5 RTL passes, and fails on the deliberate fault"
