# Own mutants of late change 2, each to be killed by a bench run

ECO2_MUTANTS := $(ECO2_BUILD)/mutants
ECO2_MUTANT_PATCHES := $(sort $(wildcard tests/cases/eco2_mutant_*.patch))
ECO2_BENCH_LIST = $(ECO2_RTL_FILES) $(ECO2_SRC)/tb/models/*.sv \
  $(addprefix $(ECO2_SRC)/,model/bpu_model.sv tb/bpu_program.sv tb/trumpeter_bpu_tb.sv)
ECO2_MUTANT_SIM = $(SIMULATE) --threads 1 -f $(1) --top trumpeter_bpu_tb +test=$(2) +period_ns=1.0

# Shell functions for the recipes below. A mutant patch begins with its
# description and a line "Runs:" naming the bench runs that must kill it.
# bench_run FILES RUN LOG returns 0 on BENCH PASS, 1 on BENCH FAIL and 2 when
# the run gives neither (a build error, a crash or a cut log). judge PATCH
# NAME applies the patch to a copy of the patched RTL, prints one line and
# returns 0 when a run kills the mutant, 1 when it survives and 2 when it
# can't be judged.
define ECO2_MUTANT_FUNCTIONS
bench_run() { \
  local code; \
  $(call ECO2_MUTANT_SIM,$$1,$$2) > $$3 2>&1; \
  code=$$?; \
  if [ $$code -ne 0 ] && grep -q '^BENCH FAIL' $$3; then return 1; fi; \
  if [ $$code -eq 0 ] && [ "$$(tail -1 $$3)" = "BENCH PASS" ]; then return 0; fi; \
  return 2; \
}; \
judge() { \
  local folder runs run; \
  folder=$(ECO2_MUTANTS)/$$2; \
  runs=$$(sed -n 's/^Runs: *//p' $$1); \
  if [ -z "$$runs" ]; then echo "$$2: no Runs line in $$1"; return 2; fi; \
  rm -rf $$folder && mkdir -p $$folder && cp -r $(ECO2_SRC)/rtl $$folder/ || return 2; \
  if ! patch -s -d $$folder -p1 < $$1; then echo "$$2: $$1 does not apply"; return 2; fi; \
  sed "s#^$(ECO2_SRC)/rtl/#$$folder/rtl/#" $(ECO2_MUTANTS)/bench.f > $$folder/bench.f; \
  for run in $$runs; do \
    bench_run $$folder/bench.f $$run $$folder/$$run.log; \
    case $$? in \
      1) echo "$$2: killed by $$run ($$(grep -m1 '^BENCH FAIL' $$folder/$$run.log | cut -c1-160))"; return 0;; \
      2) echo "$$2: $$run gave no verdict, see $$folder/$$run.log"; return 2;; \
    esac; \
  done; \
  echo "$$2: survived $$runs"; \
  return 1; \
}
endef

.PHONY: eco2-mutants eco2-mutants-case

# Every mutant must be killed, by runs that pass on the patched RTL
eco2-mutants: $(ECO2_SRC)/applied.sha
	@test -n "$(ECO2_MUTANT_PATCHES)" || { echo "no tests/cases/eco2_mutant_*.patch"; exit 1; }
	rm -rf $(ECO2_MUTANTS) && mkdir -p $(ECO2_MUTANTS)/clean
	printf '%s\n' $(ECO2_BENCH_LIST) > $(ECO2_MUTANTS)/bench.f
	@$(ECO2_MUTANT_FUNCTIONS); \
	runs=$$(sed -n 's/^Runs: *//p' $(ECO2_MUTANT_PATCHES) | tr ' ' '\n' | sort -u); \
	for run in $$runs; do \
	  bench_run $(ECO2_MUTANTS)/bench.f $$run $(ECO2_MUTANTS)/clean/$$run.log \
	    || { echo "$$run does not pass on the patched RTL, see $(ECO2_MUTANTS)/clean/$$run.log"; exit 1; }; \
	done; \
	echo "runs" $$runs "pass on the patched RTL"; \
	result=0; \
	for patch in $(ECO2_MUTANT_PATCHES); do \
	  judge $$patch $$(basename $$patch .patch) || result=1; \
	done; \
	exit $$result

# The same judgement must report a patch that changes only a comment as a
# survivor. The patch is made here from the patched scanner.
ECO2_MUTANT_CASE := $(ECO2_MUTANTS)/case

eco2-mutants-case: $(ECO2_SRC)/applied.sha
	rm -rf $(ECO2_MUTANT_CASE) && mkdir -p $(ECO2_MUTANT_CASE)/a/rtl $(ECO2_MUTANT_CASE)/b/rtl
	printf '%s\n' $(ECO2_BENCH_LIST) > $(ECO2_MUTANTS)/bench.f
	cp $(ECO2_SRC)/rtl/bpu_scanner.sv $(ECO2_MUTANT_CASE)/a/rtl/
	sed '1s#^// Prefetch scanner\.#// Prefetch scanner of the block.#' $(ECO2_SRC)/rtl/bpu_scanner.sv \
	  > $(ECO2_MUTANT_CASE)/b/rtl/bpu_scanner.sv
	! cmp -s $(ECO2_MUTANT_CASE)/a/rtl/bpu_scanner.sv $(ECO2_MUTANT_CASE)/b/rtl/bpu_scanner.sv
	{ echo "Comment only, no fault"; echo "Runs: prefetch"; \
	  cd $(ECO2_MUTANT_CASE) && diff -u a/rtl/bpu_scanner.sv b/rtl/bpu_scanner.sv; test $$? -eq 1; } \
	  > $(ECO2_MUTANT_CASE)/comment_only.patch
	@$(ECO2_MUTANT_FUNCTIONS); \
	judge $(ECO2_MUTANT_CASE)/comment_only.patch comment_only; \
	verdict=$$?; \
	if [ $$verdict -ne 1 ]; then echo "the comment-only patch was not reported as a survivor"; exit 1; fi; \
	echo "eco2-mutants-case: the comment-only patch survives, as it must"
