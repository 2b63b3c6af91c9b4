# Whole sign-off

SIGNOFF_DIR := $(BUILD)/signoff_all
SIGNOFF_THREADS ?= 12
# The layouts repeat exactly only at the thread count of the recorded run
SIGNOFF_LAYOUT_THREADS ?= 7
RECORD ?=
RELEASE ?=
# The command writes the record only in a run without the release bars, which compare against it
ifneq ($(and $(RECORD),$(RELEASE)),)
$(error give RECORD=1 and RELEASE=1 in separate runs: record first, commit runs/signoff.csv, then release)
endif

# Run one step into its log and record its verdict, so that make goes on with the others
# A step passes on exit 0, except a sign-off run, which passes only on SIGNOFF PASS and is OPEN on SIGNOFF OPEN.
define signoff_step
	@mkdir -p $(SIGNOFF_DIR)/logs
	@echo "signoff: $@ started"
	@start=$$(date +%s); \
	if ( $(1) ) >$(SIGNOFF_DIR)/logs/$@.log 2>&1; then result=PASS; else result=FAIL; fi; \
	verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)' $(SIGNOFF_DIR)/logs/$@.log | tail -1 | cut -d' ' -f2); \
	if [ -n "$$verdict" ] && [ $$result = PASS ]; then result=$$verdict; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$@ $$result $$seconds s" >$(SIGNOFF_DIR)/$@.result; \
	echo "signoff: $@ $$result in $$seconds s"; \
	if [ $$result != PASS ]; then grep -E 'FAIL|OPEN|ERROR|Error' $(SIGNOFF_DIR)/logs/$@.log | tail -n 25 | sed 's/^/    /'; fi
endef

# Steps, in order: layouts, feed points, the command on each level one at a time, then the project's own checks
SIGNOFF_STEPS := signoff-build \
  $(foreach level,$(ALL_LEVELS),signoff-sources-$(level)) \
  $(foreach level,$(ALL_LEVELS),signoff-run-$(level)) \
  $(foreach level,$(ALL_LEVELS),signoff-floorplan-$(level) signoff-clocks-$(level) signoff-scan-$(level) signoff-reset-$(level) \
    signoff-bench-sim-$(level) signoff-enable-faults-$(level) signoff-pair-$(level) signoff-scan-enable-$(level) signoff-cells-$(level)) \
  signoff-bench-bounds signoff-pin-compat signoff-pins-release signoff-result-faults

.PHONY: signoff power-sources $(SIGNOFF_STEPS)
signoff:
	@rm -rf $(SIGNOFF_DIR)
	@mkdir -p $(SIGNOFF_DIR)
	@start=$$(date +%s); \
	for step in $(SIGNOFF_STEPS); do $(MAKE) --no-print-directory $$step || exit 1; done; \
	echo "signoff: $(words $(SIGNOFF_STEPS)) steps in $$(( $$(date +%s) - start )) s"; \
	cat $(addprefix $(SIGNOFF_DIR)/,$(addsuffix .result,$(SIGNOFF_STEPS))) | sed 's/^/signoff:   /'; \
	passed=$$(cat $(SIGNOFF_DIR)/*.result | grep -c ' PASS '); \
	echo "$$passed of $(words $(SIGNOFF_STEPS)) steps passed"; \
	if [ $$passed -eq $(words $(SIGNOFF_STEPS)) ]; then echo "signoff: signed off"; else echo "signoff: not signed off"; exit 1; fi

# Every level from the checkout to GDS and the block views, side by side
signoff-build:
	$(call signoff_step,$(MAKE) --no-print-directory -j 2 THREADS=$(SIGNOFF_LAYOUT_THREADS) gds views)

# Each testbench run's use of its watchdog bounds at every level's periods, from the four-state testbench steps,
# and hung runs, each stopped by its watchdog
signoff-bench-bounds:
	$(call signoff_step,python3 scripts/bench_bounds.py $(CHECKS)/bench_sim $(LEVELS) \
	  && $(MAKE) --no-print-directory $(addprefix bench-hang-,$(LEVELS)))

# Built LEF views of the two ASAP7 grades
signoff-pin-compat:
	$(call signoff_step,$(MAKE) --no-print-directory PIN_COMPAT_REFERENCE=$(CHECKS)/views/asap7/sts_corr.lef \
	  PIN_COMPAT_CANDIDATE=$(CHECKS)/views/asap7_1g5/sts_corr.lef pin-compat)

# Each level's built LEF pins and outline against its release 1.3 LEF, and the check on faulty copies
signoff-pins-release:
	$(call signoff_step,$(MAKE) --no-print-directory PINS_RELEASE_DIR=$(CHECKS)/views pins-release pins-release-faults)

# The planted RESULT faults against every testbench run of each level, and the fault check's own bad inputs
signoff-result-faults:
	$(call signoff_step,$(MAKE) --no-print-directory result-faults result-faults-bad)

# Supply feed points where the chip's straps cross the block's top straps
# The file is generated from the routed grid and committed; a change to it shows in the checkout.
power-sources: $(addprefix power-sources-,$(LEVELS))
define sources_rules
power-sources-$(1): $(BUILD)/$(1)/6_2_final.odb scripts/power_sources.py
	python3 scripts/power_sources.py $(1) $(BUILD)/$(1)/6_2_final.def signoff/sts_corr_$(1).power.toml
.PHONY: power-sources-$(1)

signoff-sources-$(1):
	$$(call signoff_step,$(MAKE) --no-print-directory power-sources-$(1) && git diff --exit-code signoff/sts_corr_$(1).power.toml)
endef
$(foreach level,$(LEVELS),$(eval $(call sources_rules,$(level))))


# The sign-off command on each level, then the project's own checks of that level
define signoff_level_rules
signoff-run-$(1):
	$$(call signoff_step,signoff run signoff/sts_corr_$(1).toml -j $(SIGNOFF_THREADS) $(if $(RECORD),--record) $(if $(RELEASE),--release))

signoff-floorplan-$(1):
	$$(call signoff_step,KIT=$(1) DEF_FILE=$(BUILD)/$(1)/6_2_final.def \
	  CHAIN_FILE=$(BUILD)/$(1)/scan_chains.txt \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl && $(MAKE) --no-print-directory spare-faults-$(1))

signoff-clocks-$(1):
	$$(call signoff_step,$(MAKE) --no-print-directory $(1)-clocks && cat $(BUILD)/$(1)/reports/*.clocks)

signoff-scan-$(1):
	$$(call signoff_step,$(MAKE) --no-print-directory scan-shift-$(1))

signoff-reset-$(1):
	$$(call signoff_step,$(MAKE) --no-print-directory reset-xcheck-$(1)-rtl reset-xcheck-$(1)-synth reset-xcheck-layout-$(1))

signoff-bench-sim-$(1):
	$$(call signoff_step,$(MAKE) --no-print-directory bench-sim-$(1))

signoff-enable-faults-$(1):
	$$(call signoff_step,$(MAKE) --no-print-directory enable-faults-$(1))

signoff-pair-$(1):
	$$(call signoff_step,$(MAKE) --no-print-directory CHECK_THREADS=6 pair-$(1))

signoff-scan-enable-$(1):
	$$(call signoff_step,$(MAKE) --no-print-directory scan-enable-$(1))

signoff-cells-$(1):
	$$(call signoff_step,$(MAKE) --no-print-directory cell-count-$(1) && cat $(CELL_COUNT_DIR)/$(1).csv)
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call signoff_level_rules,$(level))))

# Power on the handset's own rate (a pulse every five cycles), from the bench's handset run, on each ASAP7 level
# Sign-off measures the workload run; this copy of the configuration names the handset run for the power check alone.
ASAP7_LEVELS := $(foreach level,$(ALL_LEVELS),$(if $(filter asap7,$(KIT_$(level))),$(level)))
$(foreach level,$(ALL_LEVELS),$(eval POWER_TOML_$(level) := signoff/sts_corr_$(or $(BASE_$(level)),$(level)).power.toml))
POWER_HANDSET_DIR := $(BUILD)/power_handset
.PHONY: power-handset
power-handset: $(addprefix power-handset-,$(ASAP7_LEVELS))
define power_handset_rules
power-handset-$(1): $(BUILD)/$(1)/6_2_final.odb
	@mkdir -p $(POWER_HANDSET_DIR)
	@cp signoff/sts_corr_$(1).toml $(POWER_HANDSET_DIR)/sts_corr_$(1)_handset.toml
	@printf '\n[power]\nworkload = "test=handset,pclk_ns=4.0"\n' >>$(POWER_HANDSET_DIR)/sts_corr_$(1)_handset.toml
	@signoff run $(POWER_HANDSET_DIR)/sts_corr_$(1)_handset.toml --only power -j 4 --out $(POWER_HANDSET_DIR)/$(1) \
	  >$(POWER_HANDSET_DIR)/$(1).log 2>&1; \
	line=$$$$(grep -E '^(PASS|FAIL|OPEN) +power ' $(POWER_HANDSET_DIR)/$(1).log); \
	figures=$$$$(python3 -c "import json; f = json.load(open('$(POWER_HANDSET_DIR)/$(1)/report.json'))['figures']; \
	  v = lambda k: f[k]['value'] if isinstance(f[k], dict) else f[k]; \
	  print('%.2f mW (registers %.2f, clock tree %.2f, logic %.2f, leakage %.3f), workload %.0f ns' % tuple(v(k) for k in \
	  ('power_mw', 'sequential_power_mw', 'clock_power_mw', 'combinational_power_mw', 'leakage_power_mw', 'workload_ns')))" 2>/dev/null); \
	echo "power handset: $(1) $$$${figures:-none}: $$$$line"; \
	case "$$$$line" in PASS*) test -n "$$$$figures" ;; *) exit 1 ;; esac
.PHONY: power-handset-$(1)
endef
$(foreach level,$(ASAP7_LEVELS),$(eval $(call power_handset_rules,$(level))))

# IR drop of each instance of a four-instance row, on each ASAP7 level
# The instance pitch is not a multiple of the chip's M7 strap pitch, so instance k meets the straps shifted by
# -k times the die width, modulo that pitch; each shift gets its feed points and a drop analysis of its own.
IR_ROW_DIR := $(BUILD)/ir_row
IR_ROW_INSTANCES := 1 2 3
.PHONY: ir-row
ir-row: $(addprefix ir-row-,$(ASAP7_LEVELS))
define ir_row_rules
ir-row-$(1): $(BUILD)/$(1)/6_2_final.odb scripts/power_sources.py
	@mkdir -p $(IR_ROW_DIR)/$(1)
	@width=$$$$(awk '/^DIEAREA/ {print $$$$7 / 1000; exit}' $(BUILD)/$(1)/6_2_final.def); \
	for k in $(IR_ROW_INSTANCES); do \
	  shift=$$$$(python3 -c "print(round((-$$$$k * $$$$width) % 21.6, 3))"); \
	  python3 scripts/power_sources.py $(or $(BASE_$(1)),$(1)) $(BUILD)/$(1)/6_2_final.def \
	    $(IR_ROW_DIR)/$(1)/instance$$$$k.power.toml $$$$shift \
	    >/dev/null || exit 1; \
	  sed "s|$(POWER_TOML_$(1))|$(IR_ROW_DIR)/$(1)/instance$$$$k.power.toml|" signoff/sts_corr_$(1).toml \
	    >$(IR_ROW_DIR)/$(1)/sts_corr_$(1)_instance$$$$k.toml || exit 1; \
	  grep -q instance$$$$k.power.toml $(IR_ROW_DIR)/$(1)/sts_corr_$(1)_instance$$$$k.toml || exit 1; \
	done; \
	for k in $(IR_ROW_INSTANCES); do \
	  signoff run $(IR_ROW_DIR)/$(1)/sts_corr_$(1)_instance$$$$k.toml --only ir -j 4 --out $(IR_ROW_DIR)/$(1)/instance$$$$k \
	    >$(IR_ROW_DIR)/$(1)/instance$$$$k.log 2>&1 & \
	done; wait; failed=0; \
	for k in $(IR_ROW_INSTANCES); do \
	  line=$$$$(grep -E '^(PASS|FAIL|OPEN) +ir ' $(IR_ROW_DIR)/$(1)/instance$$$$k.log); \
	  drop=$$$$(python3 -c "import json; print('%.2f%%' % json.load(open('$(IR_ROW_DIR)/$(1)/instance$$$$k/report.json'))['figures']['ir_drop_pct'])" 2>/dev/null); \
	  echo "ir row: $(1) instance $$$$k, straps shifted $$$$(sed -n 's/^# The chip.s straps are shifted by //p' $(IR_ROW_DIR)/$(1)/instance$$$$k.power.toml), drop $$$${drop:-none}: $$$$line"; \
	  case "$$$$line" in PASS*) ;; *) failed=1 ;; esac; \
	done; exit $$$$failed
.PHONY: ir-row-$(1)
endef
$(foreach level,$(ASAP7_LEVELS),$(eval $(call ir_row_rules,$(level))))
