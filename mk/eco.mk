# Functional ECO: the RESULT register on the routed databases of release 1.2.1

# Patched copies of the RTL and of the testbench and model
ECO_SRC := $(BUILD)/eco_src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_COPIED := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv))

$(ECO_SRC)/sources.sum: FORCE
	$(call update_sum,$@,eco sources,$(ECO_COPIED) $(wildcard $(ECO_PATCHES)))

$(ECO_SRC)/sources.done: $(ECO_SRC)/sources.sum
	@echo "eco: applying $(ECO_PATCHES) to copies of rtl/ and tb/"
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  test -r $$patch || { echo "eco: missing $$patch"; exit 1; }; \
	  patch -p1 --no-backup-if-mismatch --forward --batch -d $(ECO_SRC) <$$patch >$(ECO_SRC)/logs/$$(basename $$patch).log \
	    || { cat $(ECO_SRC)/logs/$$(basename $$patch).log; echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/sources.done

# Synthesis of the patched RTL, the reference of each ECO level's equivalence
$(foreach level,$(ECO_LEVELS),$(eval RTL_$(level) := $(addprefix $(ECO_SRC)/,$(RTL_$(BASE_$(level))))))
$(foreach level,$(ECO_LEVELS),$(eval $(call synth_rules,$(level))))
$(foreach level,$(ECO_LEVELS),$(eval $(BUILD)/$(level)/1_synth.sum: $(ECO_SRC)/sources.done))

# Start of each ECO level: its base level's routed database, which must be release 1.2.1's
ECO_START_SUMS := eco/start.sha256
define eco_start_rules
$(BUILD)/$(1)/start.sha256: $(BUILD)/$(BASE_$(1))/final.gds $(BUILD)/$(BASE_$(1))/6_2_final.odb \
    $(CHECKS)/handoff/$(BASE_$(1))/sts_corr.v $(ECO_START_SUMS)
	@mkdir -p $(BUILD)/$(1)
	@python3 eco/start_check.py $(ECO_START_SUMS) $(BASE_$(1)) $(BUILD)/$(1)/start.sha256 \
	  gds=$(BUILD)/$(BASE_$(1))/final.gds spef=$(BUILD)/$(BASE_$(1))/6_2_final.spef \
	  physical=$(CHECKS)/handoff/$(BASE_$(1))/sts_corr_physical.v def=$(BUILD)/$(BASE_$(1))/6_2_final.def

$(1)-start: $(BUILD)/$(1)/start.sha256
.PHONY: $(1)-start
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_start_rules,$(level))))

# ECO steps of level $(1): patch and place, route the changed nets, splice, finish
# A cell whose pins the router can't reach without a violation is placed elsewhere in the next round.
ECO_SCRIPTS := eco/result_netlist.tcl eco/result_place.tcl eco/result_route.tcl eco/splice_def.py eco/violation_cells.py \
  eco/result_final.tcl
ECO_ROUNDS := 4
eco_session = KIT=$(1) BUILD_DIR=$(BUILD)/$(1) BASE_DIR=$(BUILD)/$(BASE_$(1)) SDC_FILE=$(SDC_$(1)) \
  SHIFT_SDC_FILE=$(SHIFT_SDC_$(1)) $(LAYOUT_SESSION) $(THREADS) eco/$(2).tcl >$(BUILD)/$(1)/logs/$(2).log 2>&1
eco_messages = grep -E '^(FLOW:|ECO:|\[ERROR|Error)' $(BUILD)/$(1)/logs/$(2).log | tail -$(3)

define eco_level_rules
$(BUILD)/$(1)/7_eco.sum: $(BUILD)/$(1)/start.sha256 $(BUILD)/$(BASE_$(1))/6_2_final.odb FORCE
	$$(call update_sum,$$@,$$(TOOL_VERSIONS),$(BUILD)/$(1)/start.sha256 $(ECO_SCRIPTS) $$(SETTINGS_$(1)) $$(FLOW_COMMON) \
	  $$(SDC_$(1)) $$(SHIFT_SDC_$(1)))

$(BUILD)/$(1)/6_2_final.odb: $(BUILD)/$(1)/7_eco.sum
	@rm -f $(BUILD)/$(1)/avoid.txt $(BUILD)/$(1)/6_2_final.*
	@for round in $$$$(seq $(ECO_ROUNDS)); do \
	  echo "$(1): patch and place, round $$$$round"; \
	  $$(call eco_session,$(1),result_place) || { $$(call eco_messages,$(1),result_place,30); exit 1; }; \
	  $$(call eco_messages,$(1),result_place,4); \
	  echo "$(1): route the changed nets"; \
	  if $$(call eco_session,$(1),result_route); then $$(call eco_messages,$(1),result_route,2); break; fi; \
	  $$(call eco_messages,$(1),result_route,2); \
	  test -s $(BUILD)/$(1)/reports/7_2_route.violations && test $$$$round -lt $(ECO_ROUNDS) || exit 1; \
	  python3 eco/violation_cells.py $(BUILD)/$(1)/reports/7_1_place.cells $(BUILD)/$(1)/reports/7_2_route.violations \
	    >>$(BUILD)/$(1)/avoid.txt || exit 1; \
	done
	@echo "$(1): splice the changed nets into the patched layout"
	@python3 eco/splice_def.py $(BUILD)/$(1)/7_1_place.def $(BUILD)/$(1)/7_2_route.def $(BUILD)/$(1)/changed_nets.txt \
	  $(BUILD)/$(1)/7_3_splice.def >$(BUILD)/$(1)/logs/splice.log 2>&1 || { cat $(BUILD)/$(1)/logs/splice.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/logs/splice.log
	@echo "$(1): check, extract and time"
	@$$(call eco_session,$(1),result_final) || { $$(call eco_messages,$(1),result_final,30); exit 1; }
	@$$(call eco_messages,$(1),result_final,3)
	@cp $(BUILD)/$(BASE_$(1))/scan_chains.txt $(BUILD)/$(1)/scan_chains.txt

$(1)-eco: $(BUILD)/$(1)/6_2_final.odb
.PHONY: $(1)-eco
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level_rules,$(level))))
$(foreach level,$(ECO_LEVELS),$(eval $(call gds_rules,$(level))))

# Clock report of each ECO level on its final layout, one session a corner
define eco_clock_rules
$(BUILD)/$(1)/reports/6_2_final.clocks: $(BUILD)/$(1)/6_2_final.odb scripts/clock_report.tcl $$(SETTINGS_$(1)) flow/design.tcl \
    $$(SDC_$(1))
	@echo "$(1): clock report on 6_2_final"
	@rm -f $$@; failed=0; for corner in $(CORNERS); do \
	  KIT=$(1) CORNER=$$$$corner DEF_FILE=$(BUILD)/$(1)/6_2_final.def SDC_FILE=$$(SDC_$(1)) \
	  SPEF_FILE=$(BUILD)/$(1)/6_2_final.spef \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl >$(BUILD)/$(1)/logs/6_2_final.clocks_$$$$corner.log 2>&1 \
	  || failed=1; grep -E '^(clk|pclk|clock report)' $(BUILD)/$(1)/logs/6_2_final.clocks_$$$$corner.log >>$$@.part; \
	done; grep -E 'FAIL|ERROR' $$@.part; if [ $$$$failed = 0 ]; then mv $$@.part $$@; else rm -f $$@.part; exit 1; fi

$(1)-clocks: $(BUILD)/$(1)/reports/6_2_final.clocks
.PHONY: $(1)-clocks
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_clock_rules,$(level))))

# Every build of the ECO levels also synthesizes the patched RTL, the netlist that sign-off proves the layout against
gds: $(foreach level,$(ECO_LEVELS),$(level)-gds $(level)-synth)
clocks: $(addsuffix -clocks,$(ECO_LEVELS))

# Checks that read the patched sources
$(foreach level,$(ECO_LEVELS),$(eval bench-sim-$(level) bench-hang-$(level) enable-faults-$(level) \
  reset-xcheck-$(level)-rtl: $(ECO_SRC)/sources.done))

# Pictures of the north band with the patch's cells and the nets it routed marked
define eco_picture_rules
$(BUILD)/$(1)/picture_eco.sum: $(BUILD)/$(1)/6_2_final.odb FORCE
	$$(call update_sum,$$@,$(1) eco,$(BUILD)/$(1)/6_2_final.def $(BUILD)/$(1)/changed_nets.txt scripts/picture.tcl $$(SETTINGS_$(1)))

doc/images/$(1)_north_band.png: $(BUILD)/$(1)/picture_eco.sum
	@echo "$(1): picture of the north band"
	@KIT=$(1) VIEW=eco DEF_FILE=$(BUILD)/$(1)/6_2_final.def CHANGED_NETS=$(BUILD)/$(1)/changed_nets.txt IMAGE_FILE=$$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/picture.tcl \
	  >$(BUILD)/$(1)/logs/picture_eco.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/picture_eco.log; exit 1; }
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_picture_rules,$(level))))
pictures: $(foreach level,$(ECO_LEVELS),doc/images/$(level)_north_band.png)

# Netlist patch on each base level's placed layout, proved equal to the patched RTL
define eco_ci_rules
$(BUILD)/$(1)/ci/patched.v: $(BUILD)/$(BASE_$(1))/3_2_scan_stitch.odb eco/result_netlist.tcl eco/result_ci.tcl
	@mkdir -p $(BUILD)/$(1)/ci/logs
	@echo "$(1): netlist patch on $(BASE_$(1))'s stitched layout"
	@KIT=$(1) BUILD_DIR=$(BUILD)/$(1)/ci BASE_DIR=$(BUILD)/$(BASE_$(1)) SDC_FILE=$(SDC_$(1)) SHIFT_SDC_FILE=$(SHIFT_SDC_$(1)) \
	  $(LAYOUT_SESSION) $(THREADS) eco/result_ci.tcl >$(BUILD)/$(1)/ci/logs/result_ci.log 2>&1 \
	  || { grep -E '^(FLOW:|ECO:|\[ERROR|Error)' $(BUILD)/$(1)/ci/logs/result_ci.log | tail -30; exit 1; }
	@grep -E '^(FLOW:|ECO:)' $(BUILD)/$(1)/ci/logs/result_ci.log

$(1)-patch-equiv: $(BUILD)/$(1)/ci/patched.v $(BUILD)/$(1)/1_synth.v
	@$$(call equiv_run,$(1),$(BUILD)/$(1),$(BUILD)/$(1)/ci/patched.v)
.PHONY: $(1)-patch-equiv
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_ci_rules,$(level))))

# Each ECO level's abstract against its base level's, but for the marker line that names the level, from the views
# just built or, with ECO_LEF_DIR=views, from the committed ones
ECO_LEF_DIR ?= $(VIEWS_DIR)
.PHONY: eco-lef
eco-lef: $(addprefix eco-lef-,$(ECO_LEVELS))
define eco_lef_rules
eco-lef-$(1): $(ECO_LEF_DIR)/$(1)/sts_corr.lef $(ECO_LEF_DIR)/$(BASE_$(1))/sts_corr.lef
	@mkdir -p $(CHECKS)/eco_lef
	@tail -n +2 $(ECO_LEF_DIR)/$(BASE_$(1))/sts_corr.lef >$(CHECKS)/eco_lef/$(BASE_$(1)).body
	@tail -n +2 $(ECO_LEF_DIR)/$(1)/sts_corr.lef >$(CHECKS)/eco_lef/$(1).body
	@if cmp -s $(CHECKS)/eco_lef/$(BASE_$(1)).body $(CHECKS)/eco_lef/$(1).body; then \
	  echo "eco lef: $(ECO_LEF_DIR)/$(1) equals the abstract of $(BASE_$(1)) but for its marker line"; \
	else echo "eco lef: FAIL, $(ECO_LEF_DIR)/$(1) differs from the abstract of $(BASE_$(1))"; exit 1; fi
.PHONY: eco-lef-$(1)
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_lef_rules,$(level))))

# Which windows of the die's grid of 10 by 12 sign-off's windowed DRC drew on an ASAP7 ECO level, and whether they
# hold every patch cell and every routed point of the changed nets; DRC_DIRS names sign-off output folders of more
# seeds (signoff run ... --only drc --seed N --out DIR), and by default the level's whole sign-off folder is read
DRC_DIRS ?=
define eco_drc_window_rules
$(1)-drc-windows:
	@$$$${PYTHON_EXE:-python3} scripts/drc_windows.py --cols 10 --rows 12 --def $(BUILD)/$(1)/6_2_final.def \
	  --changed-nets $(BUILD)/$(1)/changed_nets.txt $$(or $$(DRC_DIRS),$(BUILD)/signoff/sts_corr_$(1))
.PHONY: $(1)-drc-windows
endef
$(foreach level,$(filter asap7%,$(ECO_LEVELS)),$(eval $(call eco_drc_window_rules,$(level))))

# Each ECO level's routed DEF against its base level's, statement by statement: only the changed nets' wires, the
# patch cells and the fillers of the north band may differ, so every other wire, the clock tree's included, and
# every filler outside the band are as the base level left them
NORTH_BAND := $(shell sed -n 's/^set north_band \([0-9.]*\)$$/\1/p' flow/design.tcl)
define eco_frozen_wires_rules
$(1)-frozen-wires: $(BUILD)/$(1)/6_2_final.odb
	@test -n "$(NORTH_BAND)" || { echo "frozen wires: no north_band in flow/design.tcl"; exit 2; }
	python3 scripts/frozen_wires.py --north-band $(NORTH_BAND) --prefix eco_result_ $(BUILD)/$(BASE_$(1))/6_2_final.def \
	  $(BUILD)/$(1)/6_2_final.def $(BUILD)/$(1)/changed_nets.txt
.PHONY: $(1)-frozen-wires
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_frozen_wires_rules,$(level))))

# The frozen wires check on faulty copies of each ECO level's DEF: a clock wire, a filler south of the band, a logic
# cell and a special wire moved or removed, each of which must fail it, while the unchanged DEF passes
define eco_frozen_wires_fault_rules
$(1)-frozen-wires-faults: $(BUILD)/$(1)/6_2_final.odb
	@test -n "$(NORTH_BAND)" || { echo "frozen wires faults: no north_band in flow/design.tcl"; exit 2; }
	@rm -rf $(CHECKS)/frozen_wires_faults/$(1)
	python3 scripts/frozen_wires_faults.py --north-band $(NORTH_BAND) --prefix eco_result_ \
	  $(BUILD)/$(BASE_$(1))/6_2_final.def $(BUILD)/$(1)/6_2_final.def $(BUILD)/$(1)/changed_nets.txt \
	  $(CHECKS)/frozen_wires_faults/$(1)
.PHONY: $(1)-frozen-wires-faults
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_frozen_wires_fault_rules,$(level))))

# The planted RESULT faults of tests/faults, each applied to its own copy of the patched sources, against every
# testbench run of an ECO level in the four-state simulator: each fault must end at least one run on the testbench's
# own BENCH FAIL line. result-faults-bad gives the check two bad inputs, an equivalent rewrite and a fault that only
# breaks compilation, and passes only when the check fails on each of them.
RESULT_FAULTS := $(sort $(wildcard tests/faults/result_*.patch))
RESULT_FAULTS_BAD := tests/cases/result_fault_equivalent.patch tests/cases/result_fault_syntax.patch
.PHONY: result-faults result-faults-bad
result-faults: $(addprefix result-faults-,$(ECO_LEVELS))
define eco_result_fault_rules
result-faults-$(1): $(CHECKS)/cells/$(1).f $(ECO_SRC)/sources.done
	$$(require_simulator)
	@test -n "$(RESULT_FAULTS)" || { echo "result faults: no tests/faults/result_*.patch"; exit 2; }
	@SIMULATOR="$$(SIMULATOR)" python3 scripts/result_faults.py $(1) $(CHECKS)/cells/$(1).f \
	  $(CHECKS)/result_faults/$(1) designs/sts_corr_$(1).json $(ECO_SRC) $(RESULT_FAULTS)
.PHONY: result-faults-$(1)
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_result_fault_rules,$(level))))

result-faults-bad: $(CHECKS)/cells/asap7_eco.f $(ECO_SRC)/sources.done
	$(require_simulator)
	@for patch in $(RESULT_FAULTS_BAD); do \
	  SIMULATOR="$(SIMULATOR)" python3 scripts/result_faults.py asap7_eco $(CHECKS)/cells/asap7_eco.f \
	    $(CHECKS)/result_faults_bad/$$(basename $$patch .patch) designs/sts_corr_asap7_eco.json $(ECO_SRC) $$patch \
	    >$(CHECKS)/result_faults_bad.$$(basename $$patch .patch).log 2>&1; status=$$?; \
	  sed 's/^/  /' $(CHECKS)/result_faults_bad.$$(basename $$patch .patch).log; \
	  if [ $$status -eq 1 ] && grep -q '^RESULT FAULTS FAIL' $(CHECKS)/result_faults_bad.$$(basename $$patch .patch).log; then \
	    echo "result faults bad: the check refused $$patch"; \
	  else echo "result faults bad: FAIL, the check did not refuse $$patch (exit $$status)"; exit 1; fi; \
	done
