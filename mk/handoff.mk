# Hand-off views

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CHECK_DIR := $(CHECKS)/handoff
HANDOFF_MODES := func shift
# Clock slew at the block's clock pins at which the views' insertion delay is also read
VIEW_CLOCK_SLEW_asap7 := 20
VIEW_CLOCK_SLEW_ihp := 0.2
VIEW_CLOCK_SLEW_asap7_1g5 := $(VIEW_CLOCK_SLEW_asap7)
# Constraints of each mode
$(foreach level,$(ALL_LEVELS),$(eval MODE_SDC_$(level)_func := $(SDC_$(level))))
$(foreach level,$(ALL_LEVELS),$(eval MODE_SDC_$(level)_shift := $(SHIFT_SDC_$(level))))

.PHONY: handoff handoff-sdc
handoff: $(addprefix handoff-,$(ALL_LEVELS))
handoff-sdc: $(foreach level,$(ALL_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK_DIR)/$(level)/sts_corr_$(mode).sdc))

# Stand-alone constraints of level $(1) in mode $(2), written by a timing session on the routed layout, with the
# session's own dump of the constraints that it held beside them
define handoff_sdc_rules
$(HANDOFF_CHECK_DIR)/$(1)/sts_corr_$(2).sdc: $(FINAL_DB_$(1)) $(FINAL_SPEF_$(1)) scripts/handoff_sdc.tcl \
    $(MODE_SDC_$(1)_$(2)) $$(SETTINGS_$(1)) flow/design.tcl
	@echo "$(1): stand-alone constraints of the $(2) mode"
	@mkdir -p $(HANDOFF_CHECK_DIR)/$(1)/logs
	@KIT=$(1) SDC_FILE=$(MODE_SDC_$(1)_$(2)) OUT_FILE=$$@.part DUMP_FILE=$(HANDOFF_CHECK_DIR)/$(1)/dump_$(2).sdc \
	  DEF_FILE=$(BUILD)/$(1)/6_2_final.def SPEF_FILE=$(FINAL_SPEF_$(1)) \
	  openroad -no_init -no_splash -exit scripts/handoff_sdc.tcl >$(HANDOFF_CHECK_DIR)/$(1)/logs/sdc_$(2).log 2>&1 \
	  || { grep -E '^HANDOFF' $(HANDOFF_CHECK_DIR)/$(1)/logs/sdc_$(2).log; exit 1; }
	@mv $$@.part $$@
endef
$(foreach level,$(ALL_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc_rules,$(level),$(mode)))))

# Timing netlist of level $(1) without filler, tap and end cap cells, and the physical netlist with them
define handoff_netlist_rules
$(HANDOFF_CHECK_DIR)/$(1)/sts_corr.v: $(FINAL_DB_$(1)) scripts/handoff_netlist.tcl
	@echo "$(1): hand-off netlists"
	@mkdir -p $(HANDOFF_CHECK_DIR)/$(1)/logs
	@DB_FILE=$(FINAL_DB_$(1)) OUT_DIR=$(HANDOFF_CHECK_DIR)/$(1) $(LAYOUT_SESSION) $(CHECK_THREADS) scripts/handoff_netlist.tcl \
	  >$(HANDOFF_CHECK_DIR)/$(1)/logs/netlist.log 2>&1 \
	  || { grep -E '^HANDOFF|ERROR|Error' $(HANDOFF_CHECK_DIR)/$(1)/logs/netlist.log; rm -f $$@; exit 1; }
	@grep -E '^HANDOFF NETLIST' $(HANDOFF_CHECK_DIR)/$(1)/logs/netlist.log | sed 's/^HANDOFF NETLIST: /$(1): /'
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call handoff_netlist_rules,$(level))))

# Read one mode's hand-off constraints of level $(1) in a fresh timing session, from the hand-off folder alone
handoff_read = KIT=$(1) HANDOFF_FOLDER=$(HANDOFF_DIR)/$(1) HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/sts_corr_$(2).sdc \
  DUMP_FILE=$(HANDOFF_CHECK_DIR)/$(1)/dump_$(2).sdc OUT_DUMP=$(HANDOFF_CHECK_DIR)/$(1)/read_$(2).sdc \
  sta -no_init -exit scripts/handoff_read.tcl >$(HANDOFF_CHECK_DIR)/$(1)/logs/read_$(2).log 2>&1

# GDS, LEF, Liberty at every corner, timing and physical netlists, SPEF and the stand-alone constraints of level $(1),
# in one folder, each mode's constraints then read from that folder alone
define handoff_rules
handoff-$(1): $(BUILD)/$(1)/final.gds views-$(1) $(HANDOFF_CHECK_DIR)/$(1)/sts_corr.v \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK_DIR)/$(1)/sts_corr_$(mode).sdc)
	@rm -rf $(HANDOFF_DIR)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(BUILD)/$(1)/final.gds $(HANDOFF_DIR)/$(1)/sts_corr.gds
	cp $(VIEWS_DIR)/$(1)/sts_corr.lef $(HANDOFF_DIR)/$(1)/
	cp $(foreach corner,$(VIEW_CORNERS_$(1)),$(VIEWS_DIR)/$(1)/sts_corr_$(corner).lib) $(HANDOFF_DIR)/$(1)/
	cp $(HANDOFF_CHECK_DIR)/$(1)/sts_corr.v $(HANDOFF_CHECK_DIR)/$(1)/sts_corr_physical.v $(HANDOFF_DIR)/$(1)/
	cp $(FINAL_SPEF_$(1)) $(HANDOFF_DIR)/$(1)/sts_corr.spef
	cp $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CHECK_DIR)/$(1)/sts_corr_$(mode).sdc) $(HANDOFF_DIR)/$(1)/
	@cd $(HANDOFF_DIR)/$(1) && sha256sum * >SHA256SUMS
	@echo "$(1): reading the hand-off constraints from $(HANDOFF_DIR)/$(1) alone"
	@failed=0; for mode in $(HANDOFF_MODES); do \
	  $$(call handoff_read,$(1),$$$$mode) || failed=1; \
	  grep -E '^HANDOFF READ' $(HANDOFF_CHECK_DIR)/$(1)/logs/read_$$$$mode.log | sed "s/^HANDOFF READ: /$(1) $$$$mode: /"; \
	done; \
	python3 scripts/view_clock.py $(VIEW_CLOCK_SLEW_$(1)) $(foreach corner,$(VIEW_CORNERS_$(1)),$(HANDOFF_DIR)/$(1)/sts_corr_$(corner).lib) \
	  >$(HANDOFF_CHECK_DIR)/$(1)/view_clock.txt || failed=1; sed 's|$(HANDOFF_DIR)/||' $(HANDOFF_CHECK_DIR)/$(1)/view_clock.txt; \
	if [ $$$$failed = 0 ]; then echo "$(1): hand-off views in $(HANDOFF_DIR)/$(1)"; else echo "$(1): hand-off check failed"; exit 1; fi
.PHONY: handoff-$(1)
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call handoff_rules,$(level))))

# Clock insertion delay that the hand-off Liberty gives at each corner, rising edge, at an ideal edge and at a slew of
# 20 ps (ASAP7) or 0.2 ns (IHP) at the clock pin
.PHONY: view-clock
view-clock: $(addprefix view-clock-,$(ALL_LEVELS))
define view_clock_rules
view-clock-$(1): views-$(1)
	@python3 scripts/view_clock.py $(VIEW_CLOCK_SLEW_$(1)) \
	  $(foreach corner,$(VIEW_CORNERS_$(1)),$(VIEWS_DIR)/$(1)/sts_corr_$(corner).lib)
.PHONY: view-clock-$(1)
endef
$(foreach level,$(ALL_LEVELS),$(eval $(call view_clock_rules,$(level))))

# The read check on faulty copies of IHP's functional-mode hand-off constraints, and on the physical netlist in
# place of the timing one: each must fail, with its reason
HANDOFF_FAULT_DIR := $(HANDOFF_CHECK_DIR)/faults
.PHONY: handoff-faults
handoff-faults: handoff-ihp
	@rm -rf $(HANDOFF_FAULT_DIR) && mkdir -p $(HANDOFF_FAULT_DIR)/logs
	@python3 scripts/handoff_faults.py $(HANDOFF_DIR)/ihp/sts_corr_func.sdc $(HANDOFF_FAULT_DIR) >$(HANDOFF_FAULT_DIR)/cases.txt
	@cp $(HANDOFF_DIR)/ihp/sts_corr_func.sdc $(HANDOFF_FAULT_DIR)/physical.sdc
	@echo "physical netlist: sts_corr_physical.v holds" >>$(HANDOFF_FAULT_DIR)/cases.txt
	@while read -r name expected; do \
	  netlist=$(HANDOFF_DIR)/ihp/sts_corr.v; \
	  if [ $$name = physical ]; then netlist=$(HANDOFF_DIR)/ihp/sts_corr_physical.v; fi; \
	  KIT=ihp HANDOFF_FOLDER=$(HANDOFF_DIR)/ihp HANDOFF_NETLIST=$$netlist HANDOFF_SDC=$(HANDOFF_FAULT_DIR)/$$name.sdc \
	    DUMP_FILE=$(HANDOFF_CHECK_DIR)/ihp/dump_func.sdc OUT_DUMP=$(HANDOFF_FAULT_DIR)/read_$$name.sdc \
	    sta -no_init -exit scripts/handoff_read.tcl >$(HANDOFF_FAULT_DIR)/logs/$$name.log 2>&1 & \
	done <$(HANDOFF_FAULT_DIR)/cases.txt; wait; failed=0; \
	while read -r name expected; do \
	  if grep -q '^HANDOFF READ: FAIL' $(HANDOFF_FAULT_DIR)/logs/$$name.log \
	     && grep -q "^HANDOFF READ: .*$$expected" $(HANDOFF_FAULT_DIR)/logs/$$name.log; then \
	    echo "handoff faults: $$name caught: $$(grep -m1 "^HANDOFF READ: .*$$expected" $(HANDOFF_FAULT_DIR)/logs/$$name.log | cut -c1-150)"; \
	  else echo "handoff faults: $$name NOT caught as '$$expected'"; failed=1; fi; \
	done <$(HANDOFF_FAULT_DIR)/cases.txt; exit $$failed
