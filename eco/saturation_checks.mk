.PHONY: sat-own-checks sat-check-floorplan sat-check-floorplan-broken

# OWN CHECKS OF VERSION 1.1
# The own checks of 1.0 run on the ECO layout with the same limits, each with its broken copy, and
# write under build/sat/own_checks. SAT_PREFILL_DEF must be set above the include of this file, since
# the floorplan rules take it as a prerequisite.
SAT_CHECKS := $(SAT)/own_checks
SAT_SIGNOFF := build/signoff/$(DESIGN)_sat

# FLOORPLAN
# The filled layout reads about 0.93 utilization, so the check reads the DEF written before the fill
# was put back. The broken copy has lane 3's sat_q moved down into lane 4's slice.
sat-check-floorplan: $(SAT_PREFILL_DEF)
	@mkdir -p $(SAT_CHECKS)
	@CHECK_DEF=$(SAT_PREFILL_DEF) openroad -no_splash -exit scripts/check_floorplan.tcl > $(SAT_CHECKS)/floorplan.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|[0-9]|utilization)' $(SAT_CHECKS)/floorplan.log || tail -5 $(SAT_CHECKS)/floorplan.log; exit $$status

SAT_BROKEN_DEF := $(SAT_CHECKS)/bad/sat_register_moved.def
$(SAT_BROKEN_DEF): $(SAT_PREFILL_DEF) tests/cases/sat_register_moved.tcl
	@mkdir -p $(@D)
	@CHECK_DEF=$(SAT_PREFILL_DEF) BROKEN_DEF=$@ openroad -no_splash -exit tests/cases/sat_register_moved.tcl \
	  > $(@D)/sat_register_moved.edit.log 2>&1 || { tail $(@D)/sat_register_moved.edit.log; exit 1; }

sat-check-floorplan-broken: $(SAT_BROKEN_DEF)
	@if CHECK_DEF=$< openroad -no_splash -exit scripts/check_floorplan.tcl > $(SAT_CHECKS)/bad/sat_register_moved.log 2>&1; then \
	  echo "the floorplan check passed a sat_q outside its slice"; exit 1; fi
	@grep -qE '^FAIL lane_slices: .*g_lane\\?\[3\\?\]\.u_lane\.sat_q' $(SAT_CHECKS)/bad/sat_register_moved.log \
	  || { echo "the floorplan check failed for another cause"; tail $(SAT_CHECKS)/bad/sat_register_moved.log; exit 1; }
	@grep '^FAIL' $(SAT_CHECKS)/bad/sat_register_moved.log

# CHECKS OF THE 1.0 RULES
# The clock tree and threshold voltage checks read the final DEF, the scan shift the final netlist,
# the load check the 1.1 views against the 1.1 sign-off, which must have read the same DEF, and the
# overflow measure the ECO database.
SAT_CHECK_VARIABLES = CHECK_LAYOUT=$(SAT_ROUTED_DEF) CHECK_NETLIST=$(SAT_FINAL_NETLIST) OWN_CHECKS=$(SAT_CHECKS) \
  $(SAT_HANDOFF_VARIABLES) LOAD_VIEWS=$(SAT_HANDOFF) LOAD_LAYOUT=$(SAT_ROUTED_DEF) LOAD_SIGNOFF=$(SAT_SIGNOFF) \
  LOAD_CHECKS=$(SAT_CHECKS)/load CONGESTION_DB=$(SAT_ROUTED)
SAT_RULE_CHECKS := sat-check-clock-tree sat-check-clock-tree-bad sat-check-vt sat-check-vt-bad sat-scan-shift sat-scan-shift-bad \
  sat-load-check sat-load-check-bad sat-congestion-final
.PHONY: $(SAT_RULE_CHECKS)

$(SAT_RULE_CHECKS): sat-%:
	@$(MAKE) --no-print-directory $* $(SAT_CHECK_VARIABLES)

# ALL OWN CHECKS
# Every check runs, and the summary counts them.
SAT_OWN_CHECKS := sat-check-floorplan sat-check-floorplan-broken $(SAT_RULE_CHECKS)

sat-own-checks:
	@passed=0; failed=0; for check in $(SAT_OWN_CHECKS); do \
	  echo "== $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed+1)); else failed=$$((failed+1)); echo "FAILED: $$check"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
