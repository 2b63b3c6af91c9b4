# Project checks

CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 4

# The tool setup gives SIMULATOR, a command that takes the top module, then -f and a file list, and
# LAYOUT_SESSION, a command that takes the thread count, then a script
require_simulator = $(if $(strip $(SIMULATOR)),,$(error no simulator command: the tool setup in tools/ must set SIMULATOR))

# Latest netlist of each level's layout, and the chains stitched into it
$(foreach level,$(ALL_LEVELS),$(eval LAYOUT_NETLIST_$(level) ?= \
  $$(firstword $$(wildcard $(BUILD)/$(level)/6_2_final.v) $(BUILD)/$(level)/3_2_scan_stitch.v)))
$(foreach level,$(ALL_LEVELS),$(eval CHAIN_FILE_$(level) ?= $(BUILD)/$(level)/scan_chains.txt))

.PHONY: checks scan-shift reset-xcheck reset-xcheck-layout bench-sim enable-faults
checks: scan-shift reset-xcheck bench-sim enable-faults

# Cell models
# The ASAP7 models exist for RVT alone, so each threshold gets a run-time copy under its own cell names.
ASAP7_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
IHP_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Each ASAP7 level writes its own list and copies, so that steps of two levels can run side by side.
define asap7_cell_rules
$(CHECKS)/cells/$(1).f: mk/checks.mk
	@mkdir -p $(CHECKS)/cells/$(1)
	@rm -f $$@.new
	@for vt in L R SL; do \
	  for model in $(ASAP7_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v $(ASAP7_CELL_MODELS)/empty.v; do \
	    copy=$(CHECKS)/cells/$(1)/$$$$(basename $$$$model .v)_$$$$vt.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$$$vt/g" $$$$model >$$$$copy || exit 1; \
	    echo $(abspath $(CHECKS))/cells/$(1)/$$$$(basename $$$$copy) >>$$@.new; \
	  done; \
	done
	@mv $$@.new $$@
endef
$(foreach level,$(ALL_LEVELS),$(if $(filter asap7,$(KIT_$(level))),$(eval $(call asap7_cell_rules,$(level)))))

define ihp_cell_rules
$(CHECKS)/cells/$(1).f: mk/checks.mk
	@mkdir -p $(CHECKS)/cells
	@for model in $(IHP_CELL_MODELS)/sg13g2_udp.v $(IHP_CELL_MODELS)/sg13g2_stdcell.v; do \
	  test -r $$$$model || { echo "missing $$$$model"; exit 1; }; \
	  echo $$$$model; \
	done >$$@
endef
$(foreach level,$(ALL_LEVELS),$(if $(filter ihp,$(KIT_$(level))),$(eval $(call ihp_cell_rules,$(level)))))

# Scan shift through every chain of the layout's netlist
scan-shift: $(addprefix scan-shift-,$(ALL_LEVELS))
define scan_shift_rules
scan-shift-$(1): $(CHECKS)/cells/$(1).f
	$$(require_simulator)
	@SIMULATOR="$$(SIMULATOR)" tclsh scripts/scan_shift.tcl $(1) $$(LAYOUT_NETLIST_$(1)) $$(CHAIN_FILE_$(1)) \
	  $(CHECKS)/cells/$(1).f $(CHECKS)/scan_shift/$(1)
.PHONY: scan-shift-$(1)
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call scan_shift_rules,$(level))))

# Four-state reset on the RTL and the synthesized netlist of each level
reset-xcheck: $(foreach level,$(ALL_LEVELS),reset-xcheck-$(level)-rtl reset-xcheck-$(level)-synth)
reset-xcheck-layout: $(addprefix reset-xcheck-layout-,$(ALL_LEVELS))
define reset_xcheck_rules
reset-xcheck-$(1)-rtl: $(CHECKS)/cells/$(1).f
	$$(require_simulator)
	@SIMULATOR="$$(SIMULATOR)" tclsh scripts/reset_xcheck.tcl $(1) rtl $(CHECKS)/cells/$(1).f \
	  $(CHECKS)/reset_xcheck/$(1)_rtl $$(RTL_$(1))

reset-xcheck-$(1)-synth: $(CHECKS)/cells/$(1).f
	$$(require_simulator)
	@SIMULATOR="$$(SIMULATOR)" tclsh scripts/reset_xcheck.tcl $(1) synth $(CHECKS)/cells/$(1).f \
	  $(CHECKS)/reset_xcheck/$(1)_synth $(BUILD)/$(1)/1_synth.v

reset-xcheck-layout-$(1): $(CHECKS)/cells/$(1).f
	$$(require_simulator)
	@SIMULATOR="$$(SIMULATOR)" tclsh scripts/reset_xcheck.tcl $(1) layout $(CHECKS)/cells/$(1).f \
	  $(CHECKS)/reset_xcheck/$(1)_layout $$(LAYOUT_NETLIST_$(1))
.PHONY: reset-xcheck-$(1)-rtl reset-xcheck-$(1)-synth reset-xcheck-layout-$(1)
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call reset_xcheck_rules,$(level))))

# Testbench runs on the RTL of each level in the four-state simulator
bench-sim: $(addprefix bench-sim-,$(ALL_LEVELS))
define bench_sim_rules
bench-sim-$(1): $(CHECKS)/cells/$(1).f
	$$(require_simulator)
	@SIMULATOR="$$(SIMULATOR)" tclsh scripts/bench_sim.tcl $(1) $(CHECKS)/cells/$(1).f \
	  $(CHECKS)/bench_sim/$(1) designs/sts_corr_$(1).json
.PHONY: bench-sim-$(1)
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call bench_sim_rules,$(level))))

# Each testbench run's use of its watchdog bounds at the periods of every level, from the logs of bench-sim: no use
# may pass 80% of its bound. BENCH_BOUNDS_RST=FILE also writes the table for the verification plan.
.PHONY: bench-bounds
bench-bounds: bench-sim
	@python3 scripts/bench_bounds.py $(CHECKS)/bench_sim $(LEVELS) $(if $(BENCH_BOUNDS_RST),--rst $(BENCH_BOUNDS_RST))

# Hung runs at each level's periods, each of which must stop on the watchdog that its pacing names
.PHONY: bench-hang
bench-hang: $(addprefix bench-hang-,$(ALL_LEVELS))
define bench_hang_rules
bench-hang-$(1): $(CHECKS)/cells/$(1).f
	$$(require_simulator)
	@rm -rf $(CHECKS)/bench_hang/$(1)
	@SIMULATOR="$$(SIMULATOR)" python3 scripts/bench_hang.py $(1) $(CHECKS)/cells/$(1).f $(CHECKS)/bench_hang/$(1) \
	  designs/sts_corr_$(1).json
.PHONY: bench-hang-$(1)
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call bench_hang_rules,$(level))))

# Each clock gate's enable held at 0 against the testbench, in the four-state simulator
enable-faults: $(addprefix enable-faults-,$(ALL_LEVELS))
define enable_faults_rules
enable-faults-$(1): $(CHECKS)/cells/$(1).f
	$$(require_simulator)
	@SIMULATOR="$$(SIMULATOR)" python3 scripts/enable_faults.py $(CHECKS)/cells/$(1).f \
	  $(CHECKS)/enable_faults/$(1) designs/sts_corr_$(1).json $$(if $$(ENABLE_RUNS),--runs $$(ENABLE_RUNS))
.PHONY: enable-faults-$(1)
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call enable_faults_rules,$(level))))

# Block views and the two-instance timing, from each level's routed database
VIEWS_DIR := $(CHECKS)/views
PAIR_DIR := $(CHECKS)/pair
VIEW_CORNERS_asap7 := ss tt ff
VIEW_CORNERS_ihp := slow typ fast
VIEW_CORNERS_asap7_1g5 := $(VIEW_CORNERS_asap7)
# Name under which the two-instance files of pair/ know a level
$(foreach level,$(ALL_LEVELS),$(eval PAIR_LEVEL_$(level) := $(level)))
$(foreach level,$(ALL_LEVELS),$(eval FINAL_DB_$(level) ?= $(BUILD)/$(level)/6_2_final.odb))
$(foreach level,$(ALL_LEVELS),$(eval FINAL_SPEF_$(level) ?= $(BUILD)/$(level)/6_2_final.spef))
$(foreach level,$(ALL_LEVELS),$(eval FINAL_NETLIST_$(level) ?= $(BUILD)/$(level)/6_2_final.v))

.PHONY: views views-commit pair
views: $(addprefix views-,$(ALL_LEVELS))
views-commit: $(addprefix views-commit-,$(ALL_LEVELS))
pair: $(addprefix pair-,$(ALL_LEVELS))

# One layout session of script $(1) for level $(2), logged to $(3), with the settings $(4)
check_session = @mkdir -p $(dir $(3)) && KIT=$(2) $(4) \
  $(LAYOUT_SESSION) $(CHECK_THREADS) $(1) >$(3) 2>&1 \
  || { grep -E '^(VIEWS|PAIR)|ERROR|Error' $(3) | tail -20; echo "failed, see $(3)"; exit 1; }

define view_rules
$(VIEWS_DIR)/$(1)/sts_corr.lef: $(FINAL_DB_$(1)) scripts/views.tcl
	@echo "$(1): LEF"
	$$(call check_session,scripts/views.tcl,$(1),$(VIEWS_DIR)/$(1)/logs/lef.log,\
	  VIEW=lef DB_FILE=$(FINAL_DB_$(1)) OUT_DIR=$(VIEWS_DIR)/$(1))

$(VIEWS_DIR)/$(1)/sts_corr_%.lib: $(FINAL_DB_$(1)) scripts/views.tcl pair/corners.tcl $(SDC_$(1)) \
    $(TIMER_SETTINGS)
	@echo "$(1): Liberty view at $$*"
	$$(call check_session,scripts/views.tcl,$(1),$(VIEWS_DIR)/$(1)/logs/$$*.log,\
	  VIEW=$$* DB_FILE=$(FINAL_DB_$(1)) OUT_DIR=$(VIEWS_DIR)/$(1) SDC_FILE=$(SDC_$(1)) \
	  SPEF_FILE=$(FINAL_SPEF_$(1)) TIMER_SETTINGS=$(TIMER_SETTINGS))

views-$(1): $(VIEWS_DIR)/$(1)/sts_corr.lef $(foreach corner,$(VIEW_CORNERS_$(1)),$(VIEWS_DIR)/$(1)/sts_corr_$(corner).lib)
.PHONY: views-$(1)

# Copy the views just built over the committed ones, which sign-off compares with the next build
views-commit-$(1): views-$(1)
	@mkdir -p views/$(1)
	cp $(VIEWS_DIR)/$(1)/sts_corr.lef $(foreach corner,$(VIEW_CORNERS_$(1)),$(VIEWS_DIR)/$(1)/sts_corr_$(corner).lib) views/$(1)/
.PHONY: views-commit-$(1)

$(PAIR_DIR)/$(1)/slack_flat_%.txt: $(FINAL_DB_$(1)) scripts/pair_compare.tcl pair/sts_corr_pair.v \
    pair/sts_corr_pair_$(PAIR_LEVEL_$(1)).sdc pair/sts_corr_pair_$(PAIR_LEVEL_$(1))_inside.sdc pair/corners.tcl $(TIMER_SETTINGS)
	@echo "$(1): flat timing of two instances at $$*"
	$$(call check_session,scripts/pair_compare.tcl,$(1),$(PAIR_DIR)/$(1)/logs/flat_$$*.log,\
	  MODE=flat CORNER=$$* OUT_DIR=$(PAIR_DIR)/$(1) NETLIST_FILE=$(FINAL_NETLIST_$(1)) SPEF_FILE=$(FINAL_SPEF_$(1)) \
	  PAIR_LEVEL=$(PAIR_LEVEL_$(1)) TIMER_SETTINGS=$(TIMER_SETTINGS))

$(PAIR_DIR)/$(1)/slack_model_%.txt: $(VIEWS_DIR)/$(1)/sts_corr_%.lib scripts/pair_compare.tcl pair/sts_corr_pair.v \
    pair/sts_corr_pair_$(PAIR_LEVEL_$(1)).sdc pair/corners.tcl $(TIMER_SETTINGS)
	@echo "$(1): timing of two instances from the Liberty view at $$*"
	$$(call check_session,scripts/pair_compare.tcl,$(1),$(PAIR_DIR)/$(1)/logs/model_$$*.log,\
	  MODE=model CORNER=$$* OUT_DIR=$(PAIR_DIR)/$(1) VIEW_DIR=$(VIEWS_DIR)/$(1) PAIR_LEVEL=$(PAIR_LEVEL_$(1)) \
	  TIMER_SETTINGS=$(TIMER_SETTINGS))

pair-$(1): $(foreach corner,$(VIEW_CORNERS_$(1)),$(PAIR_DIR)/$(1)/slack_flat_$(corner).txt $(PAIR_DIR)/$(1)/slack_model_$(corner).txt)
	@KIT=$(1) MODE=compare OUT_DIR=$(PAIR_DIR)/$(1) $(LAYOUT_SESSION) 1 scripts/pair_compare.tcl \
	  >$(PAIR_DIR)/$(1)/logs/compare.log 2>&1; status=$$$$?; grep -E '^PAIR' $(PAIR_DIR)/$(1)/logs/compare.log; exit $$$$status
.PHONY: pair-$(1)
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call view_rules,$(level))))

# Scan enable paths in the shift mode on the routed layout, one session a corner
SCAN_ENABLE_DIR := $(CHECKS)/scan_enable
.PHONY: scan-enable
scan-enable: $(addprefix scan-enable-,$(ALL_LEVELS))
define scan_enable_rules
scan-enable-$(1): $(FINAL_DB_$(1)) scripts/scan_enable.tcl $(SHIFT_SDC_$(1))
	@mkdir -p $(SCAN_ENABLE_DIR)
	@failed=0; for corner in slow fast; do \
	  KIT=$(1) CORNER=$$$$corner DEF_FILE=$(BUILD)/$(1)/6_2_final.def SPEF_FILE=$(FINAL_SPEF_$(1)) SDC_FILE=$(SHIFT_SDC_$(1)) \
	  openroad -no_init -no_splash -exit scripts/scan_enable.tcl >$(SCAN_ENABLE_DIR)/$(1)_$$$$corner.txt 2>&1 || failed=1; \
	  grep -E '^scan enable' $(SCAN_ENABLE_DIR)/$(1)_$$$$corner.txt; \
	done; exit $$$$failed
.PHONY: scan-enable-$(1)
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call scan_enable_rules,$(level))))

# Placed cells after each layout step
CELL_COUNT_DIR := $(CHECKS)/cell_count
.PHONY: cell-count
cell-count: $(addprefix cell-count-,$(ALL_LEVELS))
define cell_count_rules
cell-count-$(1): $(FINAL_DB_$(1)) scripts/cell_count.tcl
	@mkdir -p $(CELL_COUNT_DIR)
	@tclsh scripts/cell_count.tcl $(1) $(BUILD)/$(1) $(CELL_COUNT_DIR)/$(1).csv | grep -v counting
.PHONY: cell-count-$(1)
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call cell_count_rules,$(level))))

# The planted RESULT faults of tests/faults, each applied to its own copy of the sources, against every testbench
# run of a level in the four-state simulator: each fault must end at least one run on the testbench's own BENCH FAIL
# line. result-faults-bad gives the check two bad inputs, an equivalent rewrite and a fault that only breaks
# compilation, and passes only when the check fails on each of them.
RESULT_FAULTS := $(sort $(wildcard tests/faults/result_*.patch))
RESULT_FAULTS_BAD := tests/cases/result_fault_equivalent.patch tests/cases/result_fault_syntax.patch
.PHONY: result-faults result-faults-bad
result-faults: $(addprefix result-faults-,$(LEVELS))
define result_fault_rules
result-faults-$(1): $(CHECKS)/cells/$(1).f
	$$(require_simulator)
	@test -n "$(RESULT_FAULTS)" || { echo "result faults: no tests/faults/result_*.patch"; exit 2; }
	@SIMULATOR="$$(SIMULATOR)" python3 scripts/result_faults.py $(1) $(CHECKS)/cells/$(1).f \
	  $(CHECKS)/result_faults/$(1) designs/sts_corr_$(1).json . $(RESULT_FAULTS)
.PHONY: result-faults-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call result_fault_rules,$(level))))

result-faults-bad: $(CHECKS)/cells/asap7.f
	$(require_simulator)
	@for patch in $(RESULT_FAULTS_BAD); do \
	  SIMULATOR="$(SIMULATOR)" python3 scripts/result_faults.py asap7 $(CHECKS)/cells/asap7.f \
	    $(CHECKS)/result_faults_bad/$$(basename $$patch .patch) designs/sts_corr_asap7.json . $$patch \
	    >$(CHECKS)/result_faults_bad.$$(basename $$patch .patch).log 2>&1; status=$$?; \
	  sed 's/^/  /' $(CHECKS)/result_faults_bad.$$(basename $$patch .patch).log; \
	  if [ $$status -eq 1 ] && grep -q '^RESULT FAULTS FAIL' $(CHECKS)/result_faults_bad.$$(basename $$patch .patch).log; then \
	    echo "result faults bad: the check refused $$patch"; \
	  else echo "result faults bad: FAIL, the check did not refuse $$patch (exit $$status)"; exit 1; fi; \
	done

# The spare check of the floorplan check on faulty copies of a level's DEF, the routed one unless SPARE_FAULTS_DEF
# names another
SPARE_FAULTS_DEF ?=
.PHONY: spare-faults
spare-faults: $(addprefix spare-faults-,$(LEVELS))
define spare_fault_rules
spare-faults-$(1):
	@python3 scripts/spare_faults.py $(1) $$(or $$(SPARE_FAULTS_DEF),$(BUILD)/$(1)/6_2_final.def) \
	  $(BUILD)/$(1)/scan_chains.txt $(CHECKS)/spare_faults/$(1)
.PHONY: spare-faults-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call spare_fault_rules,$(level))))

# ASAP7 DRC windows over more seeds
# Sign-off's drc check draws 36 of the die's 120 windows for each seed. drc-seeds-<level> runs it alone for each
# seed of DRC_SEEDS, and drc-windows-<level> lists which folders drew each window, the level's whole sign-off
# folder included, and fails while any window is drawn by none.
DRC_SEEDS ?= $(shell seq 2 21)
DRC_SEED_DIR := $(BUILD)/drc_seeds
DRC_SEED_JOBS ?= 4
ASAP7_BASE_LEVELS := $(foreach level,$(LEVELS),$(if $(filter asap7,$(KIT_$(level))),$(level)))
define drc_seed_rules
drc-seeds-$(1):
	@bash scripts/drc_seeds.sh $(1) $(DRC_SEED_DIR)/$(1) $(DRC_SEED_JOBS) $(DRC_SEEDS)

drc-windows-$(1):
	@$$$${PYTHON_EXE:-python3} scripts/drc_windows.py --cols 10 --rows 12 --def $(BUILD)/$(1)/6_2_final.def \
	  $(BUILD)/signoff/sts_corr_$(1) $(addprefix $(DRC_SEED_DIR)/$(1)/seed,$(DRC_SEEDS))
.PHONY: drc-seeds-$(1) drc-windows-$(1)
endef
$(foreach level,$(ASAP7_BASE_LEVELS),$(eval $(call drc_seed_rules,$(level))))
