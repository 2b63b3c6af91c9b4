# Continuous integration

CI_DIR := build/ci
CI_LEVELS := $(LEVELS)
CI_FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CI_THREADS ?= 6
CI_JOBS ?= 6

# Every step of every level, none of them a file
CI_STEPS := $(foreach level,$(CI_LEVELS),ci-function-$(level) ci-place-$(level) ci-equiv-$(level) ci-early-$(level) ci-floorplan-$(level)) \
  $(foreach level,$(CI_LEVELS),ci-spare-faults-$(level)) \
  $(foreach level,$(CI_LEVELS),ci-bench-sim-$(level) ci-enable-faults-$(level) ci-bench-hang-$(level)) \
  $(foreach level,$(CI_LEVELS),ci-result-faults-$(level)) ci-result-faults-bad \
  ci-bench-bounds ci-pin-compat
.SECONDARY: $(CI_STEPS)

# Run one step into its log and record PASS or FAIL, so that make goes on with the others
define ci_step
	@mkdir -p $(CI_DIR)/logs
	@echo "ci: $@ started"
	@start=$$(date +%s); \
	if ( $(1) ) >$(CI_DIR)/logs/$@.log 2>&1; then result=PASS; else result=FAIL; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$@ $$result $$seconds s" >$(CI_DIR)/$@.result; \
	echo "ci: $@ $$result in $$seconds s"; \
	if [ $$result = FAIL ]; then tail -n 25 $(CI_DIR)/logs/$@.log | sed 's/^/    /'; fi
endef

# Run every step, the levels side by side, then count them
.PHONY: ci
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) $(CI_STEPS); \
	echo "ci: $(words $(CI_STEPS)) steps in $$(( $$(date +%s) - start )) s"; \
	cat $(CI_DIR)/*.result 2>/dev/null | sort | sed 's/^/ci:   /'; \
	passed=$$(cat $(CI_DIR)/*.result 2>/dev/null | grep -c ' PASS '); \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Lock, design and bench on the sources
ci-function-%:
	$(call ci_step,signoff run signoff/sts_corr_$*.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_THREADS) --out $(CI_DIR)/$*_function)

# Testbench runs in the four-state simulator
ci-bench-sim-%:
	$(call ci_step,$(MAKE) --no-print-directory bench-sim-$*)

# Each run's use of its watchdog bounds, from the logs of the four-state testbench runs of every level
ci-bench-bounds: $(foreach level,$(CI_LEVELS),ci-bench-sim-$(level))
	$(call ci_step,python3 scripts/bench_bounds.py $(CHECKS)/bench_sim $(CI_LEVELS))

# Hung runs, each stopped by its watchdog; after the testbench step, for the cell model list
ci-bench-hang-%: ci-bench-sim-%
	$(call ci_step,$(MAKE) --no-print-directory bench-hang-$*)

# The planted RESULT faults against the testbench, and the fault check's own bad inputs; after the testbench step,
# for the cell model list
ci-result-faults-%: ci-bench-sim-%
	$(call ci_step,$(MAKE) --no-print-directory result-faults-$*)
ci-result-faults-bad: ci-bench-sim-asap7
	$(call ci_step,$(MAKE) --no-print-directory result-faults-bad)

# Clock gate enables held at 0 against the testbench
# It follows the four-state testbench step, because both write the level's cell model list.
ci-enable-faults-%: ci-bench-sim-%
	$(call ci_step,$(MAKE) --no-print-directory enable-faults-$*)

# Flow through placement, scan stitched
ci-place-%:
	$(call ci_step,$(MAKE) --no-print-directory THREADS=$(CI_THREADS) $*-place)

# Stitched netlist against the RTL
ci-equiv-%: ci-place-%
	$(call ci_step,$(MAKE) --no-print-directory THREADS=$(CI_THREADS) $*-equiv)

# Constraints and taps on the placed design
ci-early-%: ci-place-%
	$(call ci_step,signoff run signoff/sts_corr_$*.toml --early $(BUILD)/$*/3_4_detail_place.def -j $(CI_THREADS) --out $(CI_DIR)/$*_early)

# Floorplan and scan targets on the placed design
ci-floorplan-%: ci-place-%
	$(call ci_step,KIT=$* DEF_FILE=$(BUILD)/$*/3_4_detail_place.def CHAIN_FILE=$(BUILD)/$*/scan_chains.txt openroad -no_init -no_splash -exit scripts/check_floorplan.tcl)

# Spare check of the floorplan check on faulty copies of the placed DEF
ci-spare-faults-%: ci-place-%
	$(call ci_step,$(MAKE) --no-print-directory SPARE_FAULTS_DEF=$(BUILD)/$*/3_4_detail_place.def spare-faults-$*)

# Committed LEF views: the two ASAP7 grades against each other, each level against its release 1.3 LEF, and the
# check on faulty copies of both references
ci-pin-compat:
	$(call ci_step,$(MAKE) --no-print-directory pin-compat && $(MAKE) --no-print-directory pin-compat-faults \
	  && $(MAKE) --no-print-directory pins-release && $(MAKE) --no-print-directory pins-release-faults)
