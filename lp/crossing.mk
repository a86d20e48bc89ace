# Configuration crossing of the 1.5 RTL, measured by a probe beside the bench

.PHONY: lp-crossing lp-crossing-case

LP_CROSSING = $(LP_BUILD)/crossing
LP_CROSSING_PROBE := tests/bench/config_crossing_probe.sv
LP_CROSSING_RUNS := ring resets reset_sweep handshake_resets stress
LP_CROSSING_FIGURES := config_write_ns config_ring_reset_ns config_reload_ns config_leaks

# One bench run with the probe as a second top: crossing_run LIST RUN PERIOD LOG.
# The probe prints its figures after the bench's last line.
define LP_CROSSING_FUNCTIONS
crossing_run() { \
  local code last; \
  $(call LP_BENCH_RUN,$$1,$$2,$$3,--top config_crossing_probe) > $$4 2>&1; \
  code=$$?; \
  last=$$(grep -Ev '^(PROBE |COUNT config_|FIGURE config_)' $$4 | tail -1); \
  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "$$2 at $$3 ns: BENCH PASS"; return 0; fi; \
  echo "MISS: $$2 at $$3 ns: exit $$code, see $$4"; \
  { grep -m1 '^BENCH FAIL' $$4 || echo "$$last"; } | cut -c1-200; \
  return 1; \
}
endef

# Worst of each figure over the logs of one period ($(1)), against the
# interface's bound of 16 clk and 3 ring_clk cycles (ring period 10 ns).
# Leaks are summed over the runs.
LP_CROSSING_JUDGE = awk -v period=$(1) -v figures='$(LP_CROSSING_FIGURES)' ' \
  BEGIN { bound = 16 * period + 3 * 10; kinds = split(figures, name, " ") } \
  FNR == 1 { run = FILENAME; sub(/^.*\//, "", run); sub(/-[0-9.]+\.log$$/, "", run) } \
  /^FIGURE config_/ { \
    if (NF != 3 || $$3 !~ /^[0-9]+(\.[0-9]+)?$$/) { print "MISS: " period " ns: " run ": unparsed line: " $$0; failed = 1; next } \
    runs[$$2]++; \
    if ($$2 == "config_leaks") { worst[$$2] += $$3; next } \
    if (!($$2 in worst) || $$3 + 0 > worst[$$2] + 0) { worst[$$2] = $$3; where[$$2] = run } } \
  /^COUNT config_/ { count[$$2] += $$3 } \
  END { \
    for (i = 1; i <= kinds; i++) { \
      figure = name[i]; \
      if (!(figure in worst)) { print "MISS: " period " ns: no run gives " figure; failed = 1; continue } \
      if (figure == "config_leaks") { \
        line = period " ns: " figure " " worst[figure] " in all, runs " runs[figure]; \
        if (worst[figure] > 0) { print "MISS: " line; failed = 1 } else print line; \
        continue } \
      line = sprintf("%s ns: %s %s worst, in %s, runs %d, bound %.3f", period, figure, worst[figure], where[figure], runs[figure], bound); \
      if (worst[figure] + 0 > bound) { print "MISS: " line; failed = 1 } else print line } \
    printf "%s ns: %d writes, %d ring resets, %d core reset reloads and %d rounds seen\n", period, \
      count["config_writes"], count["config_ring_resets"], count["config_reloads"], count["config_rounds"]; \
    exit failed }' $(2)

lp-crossing: $(LP_SRC)/applied.sha
	mkdir -p $(LP_CROSSING) && rm -f $(LP_CROSSING)/*.log
	printf '%s\n' $(LP_BENCH_LIST) $(LP_CROSSING_PROBE) > $(LP_CROSSING)/bench.f
	@$(LP_CROSSING_FUNCTIONS); \
	status=0; \
	for period in $(LP_PERIODS); do \
	  for run in $(LP_CROSSING_RUNS); do \
	    crossing_run $(LP_CROSSING)/bench.f $$run $$period $(LP_CROSSING)/$$run-$$period.log || status=1; \
	  done; \
	  $(call LP_CROSSING_JUDGE,$$period,$(foreach run,$(LP_CROSSING_RUNS),$(LP_CROSSING)/$(run)-$$period.log)) || status=1; \
	done; \
	exit $$status

# The probe must report a leak on a copy of the RTL whose ring node takes the
# ring reset into its select alone and commits a write at its data byte, in the
# runs known to hit it, and the judgement must report those leaks. On a
# doctored log it must also report a write figure over its bound and a missing
# figure.
LP_CROSSING_CASE = $(LP_CROSSING)/case
LP_CROSSING_MUTANT := tests/cases/ring_select_only.patch
LP_CROSSING_LEAK_RUNS := reset_sweep:1.111 handshake_resets:1.0

lp-crossing-case: $(LP_SRC)/applied.sha
	rm -rf $(LP_CROSSING_CASE) && mkdir -p $(LP_CROSSING_CASE)
	cp -r $(LP_SRC) $(LP_CROSSING_CASE)/src
	patch -s -d $(LP_CROSSING_CASE)/src -p1 < $(LP_CROSSING_MUTANT)
	printf '%s\n' $(subst $(LP_SRC)/,$(LP_CROSSING_CASE)/src/,$(LP_BENCH_LIST)) $(LP_CROSSING_PROBE) > $(LP_CROSSING_CASE)/bench.f
	@$(LP_CROSSING_FUNCTIONS); \
	for case in $(LP_CROSSING_LEAK_RUNS); do \
	  run=$${case%%:*}; period=$${case#*:}; log=$(LP_CROSSING_CASE)/$$run-$$period.log; \
	  crossing_run $(LP_CROSSING_CASE)/bench.f $$run $$period $$log; \
	  grep -m1 '^PROBE leak' $$log | cut -c1-200; \
	  grep -q '^FIGURE config_leaks [1-9][0-9]*$$' $$log || { echo "the probe reports no leak in $$run at $$period ns"; exit 1; }; \
	  if $(call LP_CROSSING_JUDGE,$$period,$$log) > $$log.judged; then echo "the judgement passed $$run at $$period ns"; exit 1; fi; \
	  grep '^MISS: .* config_leaks [1-9]' $$log.judged || { echo "the judgement reports no leak in $$run at $$period ns"; exit 1; }; \
	done
	awk '$$2 == "config_write_ns" { $$3 = 16 * 1.0 + 30 + 0.001 } $$2 == "config_reload_ns" { next } { print }' \
	  $(LP_CROSSING_CASE)/handshake_resets-1.0.log > $(LP_CROSSING_CASE)/doctored-1.0.log
	! $(call LP_CROSSING_JUDGE,1.0,$(LP_CROSSING_CASE)/doctored-1.0.log) > $(LP_CROSSING_CASE)/doctored.judged
	grep '^MISS: 1.0 ns: config_write_ns 46.001 worst, in doctored' $(LP_CROSSING_CASE)/doctored.judged
	grep '^MISS: 1.0 ns: no run gives config_reload_ns$$' $(LP_CROSSING_CASE)/doctored.judged
	@echo "lp-crossing-case: the probe and its judgement report the leaks, the figure over its bound and the missing figure"
