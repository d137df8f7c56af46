# Continuous integration: make ci, included by the Makefile

CI_DIR := build/ci
CI_CHECKS := --only lock,design,bench,coverage,mutants
CI_BAD_FLOORPLAN := tests/cases/floorplan_bad_lane.def

# ci_step NAME,COMMAND: one step, its output in its own log, its outcome in the results
define ci_step
@start=$$(date +%s); \
  if ( $(2) ) > $(CI_DIR)/$(1).log 2>&1; then result=PASS; else result=FAIL; tail -40 $(CI_DIR)/$(1).log; fi; \
  echo "$$result $(1) ($$(( $$(date +%s) - start )) s)" | tee -a $(CI_DIR)/results
endef

# The sign-off checks of the two levels and the lane's flow use separate output
# folders, so they run side by side; each flow stage keeps its own thread count.
CI_STEPS := ci-checks-sju ci-checks-sju-lane ci-flow-lane ci-flow-top ci-floorplan-rejects ci-bench-probes
.PHONY: ci ci-start $(CI_STEPS)

ci: ci-start
	@$(MAKE) --no-print-directory -k -j $(words $(CI_STEPS)) $(CI_STEPS) || true
	@passed=$$(grep -c '^PASS' $(CI_DIR)/results); failed=$$(grep -c '^FAIL' $(CI_DIR)/results); \
	  echo; sort -k2 $(CI_DIR)/results; echo "$$passed passed, $$failed failed"; \
	  test $$failed -eq 0 && test $$passed -eq 11

ci-start:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && touch $(CI_DIR)/results

ci-checks-sju:
	$(call ci_step,checks_sju,signoff run signoff/sju.toml $(CI_CHECKS))

ci-checks-sju-lane:
	$(call ci_step,checks_sju_lane,signoff run signoff/sju_lane.toml $(CI_CHECKS))

ci-flow-lane:
	$(call ci_step,place_sju_lane,$(MAKE) --no-print-directory place-lane)
	$(call ci_step,early_sju_lane,signoff run signoff/sju_lane.toml --early $(LANE)/5_place.odb)
	$(call ci_step,floorplan_sju_lane,$(OPENROAD_PYTHON) scripts/check_floorplan.py sju_lane $(LANE)/5_place.odb)

ci-flow-top:
	$(call ci_step,synth_sju,$(MAKE) --no-print-directory synth-top)
	$(call ci_step,early_sju,signoff run signoff/sju.toml --early $(TOP)/1_synth.v)

# The floorplan check must reject a lane with a turned macro and a join pin on the north
# edge: it exits 1, not by a crash, and names both faults.
ci-floorplan-rejects:
	$(call ci_step,floorplan_rejects_bad_lane, \
	  $(OPENROAD_PYTHON) scripts/check_floorplan.py sju_lane $(CI_BAD_FLOORPLAN) > $(CI_DIR)/floorplan_bad.out 2>&1; \
	  status=$$?; cat $(CI_DIR)/floorplan_bad.out; test $$status -eq 1 && \
	  grep -q '^FAIL macro_orientation: .*u_rf_a.u_macro R90' $(CI_DIR)/floorplan_bad.out && \
	  grep -q '^FAIL pin_sides: .*join_valid on north' $(CI_DIR)/floorplan_bad.out)

# The bench's probes inside the design (the 11-cycle bound, the lanes' static pins), which
# sign-off's bench may not carry, with their negative runs
ci-bench-probes:
	$(call ci_step,bench_probes,$(MAKE) --no-print-directory bench-probes)
	$(call ci_step,latency_bad,$(MAKE) --no-print-directory latency-bad)
	$(call ci_step,static_pins_bad,$(MAKE) --no-print-directory static-pins-bad)
