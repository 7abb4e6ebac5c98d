# VERIFICATION OF 1.1
# The 1.0 targets of the Makefile's verification section, on the patched RTL and bench. This file is
# read before that section, so the section's lists (FILTER_TAPS, BENCH_RUNS, FOUR_STATE_RUNS) appear in
# recipes only.
SAT_VERIFY := $(SAT)/verify
SAT_RUNS := sat_lanes sat_limits sat_gaps sat_step sat_flight sat_refresh sat_ring_reset sat_core_reset sat_off sat_take

.PHONY: sat-bench sat-filter-compare sat-filter-compare-bad sat-bench-four-state sat-bench-random sat-xcheck sat-take-bad

# BENCH, MUTANTS AND COVERAGE
sat-bench: $(SAT)/rtl.done $(SAT)/tb.done
	@mkdir -p $(SAT_VERIFY)
	signoff run signoff/$(DESIGN)_sat.toml --only lock,design,bench,mutants,coverage -j 8 --out build/signoff/sat_bench > $(SAT_VERIFY)/bench.log 2>&1 \
	  || { grep -E '^(FAIL|ERROR)|^ +(fail|error)' $(SAT_VERIFY)/bench.log; exit 1; }
	@grep -E '^(PASS|N/A|SIGNOFF)|survivor' $(SAT_VERIFY)/bench.log

# FILTER COMPARISON
# out_clip is compared in every cycle as well as the samples.
$(SAT_VERIFY)/filter.f: $(SAT)/rtl.done $(SAT)/tb.done
	@mkdir -p $(@D)
	printf '%s\n' $(SAT)/tb/dpc_model_pkg.sv $(SAT)/rtl/dpc_lane.sv $(SAT)/rtl/dpc_filter.sv $(SAT)/tests/filter_compare_tb.sv > $@

sat-filter-compare: $(SAT_VERIFY)/filter.f
	@for taps in $(FILTER_TAPS); do \
	  $(call simulate,$<,filter_compare_tb,TAPS=$$taps,+seed=1,$(SAT_VERIFY)/filter_t$$taps.log); \
	  tail -1 $(SAT_VERIFY)/filter_t$$taps.log | grep -q '^BENCH PASS' || { echo "filter comparison failed at TAPS=$$taps"; tail -3 $(SAT_VERIFY)/filter_t$$taps.log; exit 1; }; \
	  echo "TAPS=$$taps: BENCH PASS"; \
	done

# The broken copy qualifies each lane's clip with valid_q[4], one edge late (design review E1), and the
# comparison must fail on out_clip at every tap count.
sat-filter-compare-bad: $(SAT_VERIFY)/filter.f
	@mkdir -p $(SAT_VERIFY)/bad
	sed 's/assign out_clip = sat_q && valid_q\[3\];/assign out_clip = sat_q \&\& valid_q[4];/' $(SAT)/rtl/dpc_lane.sv > $(SAT_VERIFY)/bad/dpc_lane.sv
	@cmp -s $(SAT)/rtl/dpc_lane.sv $(SAT_VERIFY)/bad/dpc_lane.sv && { echo "the clip qualification was not found"; exit 1; } || true
	sed 's|^$(SAT)/rtl/dpc_lane.sv|$(SAT_VERIFY)/bad/dpc_lane.sv|' $< > $(SAT_VERIFY)/bad/filter.f
	@for taps in $(FILTER_TAPS); do \
	  $(call simulate,$(SAT_VERIFY)/bad/filter.f,filter_compare_tb,TAPS=$$taps,+seed=1,$(SAT_VERIFY)/bad/filter_t$$taps.log); \
	  if tail -1 $(SAT_VERIFY)/bad/filter_t$$taps.log | grep -q '^BENCH PASS'; then echo "the comparison passed a late clip at TAPS=$$taps"; exit 1; fi; \
	  grep -q '^MISMATCH clip' $(SAT_VERIFY)/bad/filter_t$$taps.log || { echo "the comparison failed for another cause at TAPS=$$taps"; tail -3 $(SAT_VERIFY)/bad/filter_t$$taps.log; exit 1; }; \
	  grep -m1 'BENCH FAIL' $(SAT_VERIFY)/bad/filter_t$$taps.log; \
	done

# BENCH RUNS OUTSIDE SIGN-OFF
$(SAT_VERIFY)/bench.f: $(SAT)/rtl.done $(SAT)/tb.done $(wildcard models/*.sv)
	@mkdir -p $(@D)
	printf '%s\n' models/*.sv $(SAT_RTL) $(SAT)/tb/dpc_model_pkg.sv $(SAT)/tb/nukus_dpc_tb.sv > $@

$(SAT_VERIFY)/bench_sram.f: $(SAT_VERIFY)/bench.f
	{ cat $<; echo $(SAT)/tb/dpc_sram_watch.sv; } > $@

sat-bench-four-state: $(SAT_VERIFY)/bench_sram.f
	@for entry in $(FOUR_STATE_RUNS) $(SAT_RUNS) saturation; do run=$${entry%%:*}; seed=1; case $$entry in *:*) seed=$${entry#*:};; esac; \
	  $(call simulate,$<,nukus_dpc_tb,,+test=$$run +seed=$$seed +sram_rule,$(SAT_VERIFY)/four_state_$$run.$$seed.log); \
	  tail -1 $(SAT_VERIFY)/four_state_$$run.$$seed.log | grep -q '^BENCH PASS' || { echo "$$run seed $$seed failed in four states"; tail -3 $(SAT_VERIFY)/four_state_$$run.$$seed.log; exit 1; }; \
	  echo "$$run seed $$seed in four states: BENCH PASS"; \
	done

sat-bench-random: $(SAT_VERIFY)/bench.f
	@for run in $(BENCH_RUNS) $(SAT_RUNS); do for seed in 1 2; do \
	  $(call simulate_random,$<,nukus_dpc_tb,$$seed,+test=$$run +seed=$$seed,$(SAT_VERIFY)/random_$$run.$$seed.log); \
	  tail -1 $(SAT_VERIFY)/random_$$run.$$seed.log | grep -q '^BENCH PASS' || { echo "$$run from random start $$seed failed"; tail -3 $(SAT_VERIFY)/random_$$run.$$seed.log; exit 1; }; \
	  echo "$$run from random start $$seed: BENCH PASS"; \
	done; done

# The broken copy lets a clearing take win over a clip on the same edge, and the take edge run must fail.
sat-take-bad: $(SAT_VERIFY)/bench.f
	@mkdir -p $(SAT_VERIFY)/bad
	sed 's/end else if (st_clip) begin/end else if (st_clip \&\& !(cfg_take \&\& cfg_hold_q.sat_clear)) begin/' $(SAT)/rtl/dpc_ring.sv > $(SAT_VERIFY)/bad/dpc_ring.sv
	@cmp -s $(SAT)/rtl/dpc_ring.sv $(SAT_VERIFY)/bad/dpc_ring.sv && { echo "the set of the saturation flag was not found"; exit 1; } || true
	sed 's|^$(SAT)/rtl/dpc_ring.sv|$(SAT_VERIFY)/bad/dpc_ring.sv|' $< > $(SAT_VERIFY)/bad/bench.f
	@$(call simulate,$(SAT_VERIFY)/bad/bench.f,nukus_dpc_tb,,+test=sat_take,$(SAT_VERIFY)/bad/take.log) || true
	@if tail -1 $(SAT_VERIFY)/bad/take.log | grep -q '^BENCH PASS'; then echo "the bench passed a clear that wins over a clip"; exit 1; fi
	@grep -q '^MISMATCH register.*SATURATED' $(SAT_VERIFY)/bad/take.log || { echo "the bench failed for another cause"; tail -3 $(SAT_VERIFY)/bad/take.log; exit 1; }
	@grep -m1 'BENCH FAIL' $(SAT_VERIFY)/bad/take.log

# UNKNOWN OUTPUTS
# The check of scripts/checks.mk, given the patched RTL.
sat-xcheck: RTL = $(SAT_RTL)
sat-xcheck: $(SAT)/rtl.done $(CHECK_MODELS) tests/xcheck_tb.sv
	@mkdir -p $(SAT_VERIFY)
	@$(call xcheck,$(SAT_VERIFY)/xcheck,)
