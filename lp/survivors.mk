# Port traces of the sign-off's surviving 1.5 mutants against the clean RTL

.PHONY: lp-survivors lp-survivors-case

LP_SURVIVORS := $(LP_BUILD)/survivors

# Name, patch and bench list of each mutant. The counter gate's mutant also
# runs without the edge check bound into the macro models, as the sign-off's
# bench does.
LP_SURVIVOR_MUTANTS := \
  counter_trailing_edge:tests/cases/lp_mutant_counter_trailing_edge.patch:bound \
  wait_epoch:tests/cases/lp_survivor_wait_epoch.patch:bound \
  ring_reset_stage1:tests/cases/lp_survivor_ring_reset_stage1.patch:bound \
  update_accept:tests/cases/lp_survivor_update_accept.patch:bound \
  counter_trailing_edge_unbound:tests/cases/lp_mutant_counter_trailing_edge.patch:unbound

LP_SURVIVOR_BOUND_LIST = $(LP_BENCH_LIST)
LP_SURVIVOR_UNBOUND_LIST = $(filter-out tests/bench/macro_clock_check.sv,$(LP_BENCH_LIST))

# A serial run of the simulator still keeps about two cores busy, so only two
# runs go side by side.
LP_SURVIVOR_JOBS := 2
LP_SURVIVOR_TIMEOUT := 600

# Transfers at the ports, notes, sub-test and run summaries, figures and the
# verdict. Two runs of the clean RTL give identical logs, so nothing is masked.
LP_PORT_LINES := ^[0-9]+ (Q|R|F|p|P|r|L2|T|W) |^(SUBTEST|FIGURE) |^BENCH (PASS|FAIL)|^  [^ ]|^[a-z_]+: [0-9]+ cycles, 

# One run: $(call LP_SURVIVOR_SIM,FOLDER,RUN,PERIOD), log and exit code in FOLDER
LP_SURVIVOR_SIM = timeout $(LP_SURVIVOR_TIMEOUT) $(call LP_BENCH_RUN,$(1)/bench.f,$(2),$(3),+verbose=2) \
  > $(1)/$(2)-$(3).log 2>&1; echo $$? > $(1)/$(2)-$(3).code

define LP_SURVIVOR_FUNCTIONS
prepare() { \
  local folder files; \
  folder=$(LP_SURVIVORS)/$$1; \
  rm -rf $$folder && mkdir -p $$folder && cp -r $(LP_SRC)/rtl $$folder/ || return 1; \
  if ! patch -s -d $$folder -p1 < $$2; then echo "$$1: $$2 does not apply"; return 1; fi; \
  sed "s#^$(LP_SRC)/rtl/#$$folder/rtl/#" $$3 > $$folder/bench.f; \
  files=$$(grep -c "^$$folder/rtl/" $$folder/bench.f); \
  if [ $$files -ne $(words $(LP_RTL_FILES)) ]; then echo "$$1: $$files of $(words $(LP_RTL_FILES)) RTL files in its list"; return 1; fi; \
}; \
verdict() { \
  local code edges bench_fail last; \
  code=$$(cat $${1%.log}.code 2>/dev/null); \
  if [ -z "$$code" ]; then outcome="did not run"; return 2; fi; \
  if [ $$code -eq 124 ]; then outcome="timed out after $(LP_SURVIVOR_TIMEOUT) s"; return 2; fi; \
  edges=$$(grep -Ec '$(LP_EDGE_ERROR)' $$1); \
  bench_fail=$$(grep -m1 '^BENCH FAIL' $$1 | cut -c1-100); \
  last=$$(tail -1 $$1); \
  if [ $$code -eq 0 ] && [ $$edges -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then outcome="passes"; return 0; fi; \
  if [ $$code -eq 1 ] && [ -n "$$bench_fail" ]; then outcome="fails, $$bench_fail ($$edges edge check errors)"; return 1; fi; \
  if [ $$code -eq 1 ] && [ $$edges -gt 0 ] && [ "$$last" = "BENCH PASS" ]; then \
    outcome="fails on $$edges edge check errors, bench passes"; return 1; \
  fi; \
  outcome="no verdict, exit $$code, last line: $$(printf '%s' "$$last" | cut -c1-80)"; \
  return 2; \
}; \
compare() { \
  awk -v pattern='$(LP_PORT_LINES)' -v clean=$$1 ' \
    BEGIN { \
      while ((got = getline line < clean) > 0) if (line ~ pattern) expected[++lines] = line; \
      if (got < 0) exit 2 } \
    { last_line = FNR } \
    $$0 !~ pattern { next } \
    { seen++; \
      if (seen > lines || expected[seen] != $$0) { print "differs at line " FNR ": " substr($$0, 1, 160); found = 1; exit } } \
    END { \
      if (got < 0 || found) exit; \
      if (seen < lines) { print "differs at line " last_line + 1 ": the log ends, the clean one goes on with " substr(expected[seen + 1], 1, 80); exit } \
      print "same" }' $$2; \
}
endef

lp-survivors: $(LP_SRC)/applied.sha
	rm -rf $(LP_SURVIVORS) && mkdir -p $(LP_SURVIVORS)/clean $(LP_SURVIVORS)/clean_unbound
	printf '%s\n' $(LP_SURVIVOR_BOUND_LIST) > $(LP_SURVIVORS)/clean/bench.f
	printf '%s\n' $(LP_SURVIVOR_UNBOUND_LIST) > $(LP_SURVIVORS)/clean_unbound/bench.f
	! grep -q macro_clock_check $(LP_SURVIVORS)/clean_unbound/bench.f
	@$(LP_SURVIVOR_FUNCTIONS); \
	for mutant in $(LP_SURVIVOR_MUTANTS); do \
	  name=$${mutant%%:*}; rest=$${mutant#*:}; \
	  prepare $$name $${rest%%:*} $(LP_SURVIVORS)/clean$$(test $${rest#*:} = bound || echo _unbound)/bench.f || exit 1; \
	done

# Every run, one per process
	for folder in clean clean_unbound $(foreach mutant,$(LP_SURVIVOR_MUTANTS),$(firstword $(subst :, ,$(mutant)))); do \
	  for run in $(LP_BENCH_RUNS); do \
	    for period in $(LP_PERIODS); do echo $(LP_SURVIVORS)/$$folder $$run $$period; done; \
	  done; \
	done > $(LP_SURVIVORS)/runs.txt
	xargs -P $(LP_SURVIVOR_JOBS) -n 3 sh -c '$(call LP_SURVIVOR_SIM,$$1,$$2,$$3)' simulate < $(LP_SURVIVORS)/runs.txt

# Clean runs must pass and show transfers
	@$(LP_SURVIVOR_FUNCTIONS); \
	status=0; \
	for folder in clean clean_unbound; do \
	  for run in $(LP_BENCH_RUNS); do \
	    for period in $(LP_PERIODS); do \
	      log=$(LP_SURVIVORS)/$$folder/$$run-$$period.log; \
	      verdict $$log || { echo "MISS: $$folder $$run at $$period ns: $$outcome, see $$log"; status=1; continue; }; \
	      grep -Eq '^[0-9]+ (Q|R|F|T) ' $$log || { echo "MISS: $$folder $$run at $$period ns: no transfer in $$log"; status=1; }; \
	    done; \
	  done; \
	done; \
	if [ $$status -eq 0 ]; then echo "every run passes on the clean RTL, with and without the bound edge check"; fi; \
	exit $$status

# Each mutant against the clean RTL
	@$(LP_SURVIVOR_FUNCTIONS); \
	status=0; \
	for mutant in $(LP_SURVIVOR_MUTANTS); do \
	  name=$${mutant%%:*}; rest=$${mutant#*:}; \
	  clean=$(LP_SURVIVORS)/clean$$(test $${rest#*:} = bound || echo _unbound); \
	  runs=0; differs=0; first_differ=; fails=0; first_fail=; unjudged=0; \
	  for run in $(LP_BENCH_RUNS); do \
	    for period in $(LP_PERIODS); do \
	      runs=$$((runs + 1)); \
	      log=$(LP_SURVIVORS)/$$name/$$run-$$period.log; \
	      verdict $$log; \
	      case $$? in \
	        1) fails=$$((fails + 1)); first_fail=$${first_fail:-"$$run at $$period ns, $$outcome"};; \
	        2) echo "MISS: $$name $$run at $$period ns: $$outcome, see $$log"; unjudged=$$((unjudged + 1)); status=1; continue;; \
	      esac; \
	      ports=$$(compare $$clean/$$run-$$period.log $$log); \
	      if [ -z "$$ports" ]; then echo "MISS: $$name $$run at $$period ns: no comparison"; unjudged=$$((unjudged + 1)); status=1; continue; fi; \
	      if [ "$$ports" != same ]; then differs=$$((differs + 1)); first_differ=$${first_differ:-"$$run at $$period ns, $$ports"}; fi; \
	      echo "$$name $$run $$period ns: $$ports; $$outcome"; \
	    done; \
	  done; \
	  if [ $$unjudged -gt 0 ]; then echo "MISS: $$name: $$unjudged of $$runs runs not compared"; \
	  elif [ $$differs -eq 0 ]; then echo "$$name: ports equal in all $$runs runs"; \
	  else echo "$$name: ports differ in $$differs of $$runs runs (first: $$first_differ)"; fi; \
	  if [ $$fails -gt 0 ]; then echo "$$name: fails $$fails of $$runs runs (first: $$first_fail)"; fi; \
	done; \
	exit $$status

# The comparison must find at the ports a mutant that the sign-off caught with
# ring. That run stops at its first failure, so its difference is the verdict.
# The case goes on until a transfer differs, which fills shows.
LP_SURVIVOR_CASE_PATCH := tests/cases/lp_survivor_case_l2_we.patch
LP_SURVIVOR_CASE_RUNS := ring fills

lp-survivors-case: $(LP_SRC)/applied.sha
	rm -rf $(LP_SURVIVORS)/case_clean && mkdir -p $(LP_SURVIVORS)/case_clean
	printf '%s\n' $(LP_SURVIVOR_BOUND_LIST) > $(LP_SURVIVORS)/case_clean/bench.f
	@$(LP_SURVIVOR_FUNCTIONS); \
	prepare case_l2_we $(LP_SURVIVOR_CASE_PATCH) $(LP_SURVIVORS)/case_clean/bench.f || exit 1; \
	for run in $(LP_SURVIVOR_CASE_RUNS); do \
	  for period in $(LP_PERIODS); do \
	    for folder in case_clean case_l2_we; do \
	      { $(call LP_SURVIVOR_SIM,$(LP_SURVIVORS)/$$folder,$$run,$$period); } & \
	    done; \
	    wait; \
	    verdict $(LP_SURVIVORS)/case_clean/$$run-$$period.log \
	      || { echo "MISS: $$run at $$period ns on the clean RTL: $$outcome"; exit 1; }; \
	    verdict $(LP_SURVIVORS)/case_l2_we/$$run-$$period.log; \
	    if [ $$? -eq 2 ]; then echo "MISS: case_l2_we $$run at $$period ns: $$outcome"; exit 1; fi; \
	    ports=$$(compare $(LP_SURVIVORS)/case_clean/$$run-$$period.log $(LP_SURVIVORS)/case_l2_we/$$run-$$period.log); \
	    if [ -z "$$ports" ]; then echo "MISS: case_l2_we $$run at $$period ns: no comparison"; exit 1; fi; \
	    echo "case_l2_we $$run $$period ns: $$ports; $$outcome"; \
	    if printf '%s\n' "$$ports" | grep -Eq '^differs at line [0-9]+: [0-9]+ (Q|R|F|p|P|r|L2|T|W) '; then \
	      echo "lp-survivors-case: the comparison finds the l2_we mutant in the transfers at the ports"; exit 0; \
	    fi; \
	  done; \
	done; \
	echo "MISS: no transfer of the l2_we mutant differs in $(LP_SURVIVOR_CASE_RUNS)"; \
	exit 1
