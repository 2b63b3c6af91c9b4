# Pujili-CORR build

# Sign-off levels and the kit of each; asap7_1g5 is the 1.4976 GHz grade of the ASAP7 block
LEVELS := asap7 ihp asap7_1g5
KIT_asap7 := asap7
KIT_ihp := ihp
KIT_asap7_1g5 := asap7
# A level's settings file sources its kit's, so both are inputs of every step
$(foreach level,$(LEVELS),$(eval SETTINGS_$(level) := $(sort flow/$(KIT_$(level)).tcl flow/$(level).tcl)))
BUILD := build

ALL_LEVELS := $(LEVELS)

include tools/flow.mk
include tools/timer.mk

# design inputs per level
RTL_COMMON := $(sort $(wildcard rtl/*.sv))
RTL_asap7 := $(RTL_COMMON) $(sort $(wildcard rtl/asap7/*.sv))
RTL_ihp := $(RTL_COMMON) $(sort $(wildcard rtl/ihp/*.sv))
RTL_asap7_1g5 := $(RTL_asap7)
$(foreach level,$(LEVELS),$(eval SDC_$(level) ?= constraints/sts_corr_$(level)_func.sdc))
$(foreach level,$(LEVELS),$(eval SHIFT_SDC_$(level) ?= constraints/sts_corr_$(level)_shift.sdc))

# steps of each stage, in order
STEPS_floorplan := 2_1_floorplan:floorplan 2_2_pins:pins 2_3_pdn:pdn 2_4_scan_swap:scan_swap
STEPS_place := 3_1_global_place:global_place 3_2_scan_stitch:scan_stitch 3_3_repair:repair 3_4_detail_place:detail_place
STEPS_cts := 4_1_clock_trunk:clock_trunk 4_2_clock_tree:clock_tree 4_3_clock_repair:clock_repair 4_4_shift_repair:shift_repair
STEPS_route := 5_1_global_route:global_route 5_2_route_repair:route_repair 5_3_detail_route:detail_route 5_4_antenna:antenna 5_5_eco:eco
STEPS_finish := 6_1_fill:fill 6_2_final:final
STAGES := floorplan place cts route finish
# Scripts that a step sources besides its own and the common ones
STEP_INPUTS_scan_stitch := flow/spares.tcl
CORNERS := slow typical fast

FLOW_COMMON := flow/common.tcl flow/design.tcl $(wildcard tools/hooks/*.tcl) tools/flow.mk

.PHONY: all synth $(STAGES) gds clocks equiv pictures FORCE
.DELETE_ON_ERROR:

all: gds clocks

# Write the sum of a step's inputs, and touch the file only when the sum changes
define update_sum
	@mkdir -p $(dir $(1)) $(dir $(1))logs
	@new=$$({ echo '$(2)'; sha256sum $(3); } | sha256sum | cut -c1-64) || exit 1; \
	if [ "$$new" != "$$(cat $(1) 2>/dev/null)" ]; then echo "$$new" >$(1).$$$$ && mv $(1).$$$$ $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

# synthesis of level $(1)
define synth_rules
$(BUILD)/$(1)/1_synth.sum: FORCE
	$$(call update_sum,$$@,$$(TOOL_VERSIONS) $$(RTL_$(1)),tools/synth.tcl flow/design.tcl $$(SETTINGS_$(1)) $$(RTL_$(1)) $$(SDC_$(1)))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sum
	@echo "$(1): synthesis"
	@$$(call synth_run,$(1))

$(1)-synth: $(BUILD)/$(1)/1_synth.v
.PHONY: $(1)-synth
endef

# layout step $(3) of level $(1), from the output $(2) of the step before
define step_rules
$(BUILD)/$(1)/$(3).sum: $(2) FORCE
	$$(call update_sum,$$@,$$(TOOL_VERSIONS),$(2) flow/$(4).tcl $$(STEP_INPUTS_$(4)) $$(SETTINGS_$(1)) $$(FLOW_COMMON) $$(SDC_$(1)) $$(SHIFT_SDC_$(1)))

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/$(3).sum
	@echo "$(1): $(4)"
	@$$(call layout_run,$(1),$(4))

$(1)-$(4): $(BUILD)/$(1)/$(3).odb
.PHONY: $(1)-$(4)
endef

# chain the steps of every stage of level $(1)
define level_rules
$(eval $(call synth_rules,$(1)))
$(eval previous := $(BUILD)/$(1)/1_synth.v)
$(foreach stage,$(STAGES),\
  $(foreach step,$(STEPS_$(stage)),\
    $(eval $(call step_rules,$(1),$(previous),$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step)))))\
    $(eval previous := $(BUILD)/$(1)/$(word 1,$(subst :, ,$(step))).odb))\
  $(eval $(1)-$(stage): $(previous))\
  $(eval .PHONY: $(1)-$(stage)))
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

synth: $(addsuffix -synth,$(LEVELS))
$(foreach stage,$(STAGES),$(eval $(stage): $(addsuffix -$(stage),$(LEVELS))))

# equivalence of the stitched netlist with the RTL
equiv: $(addsuffix -equiv,$(LEVELS))
$(foreach level,$(LEVELS),$(eval $(level)-equiv: $(BUILD)/$(level)/3_2_scan_stitch.odb ; @$$(call equiv_run,$(level))))
.PHONY: $(addsuffix -equiv,$(LEVELS))

# GDS of the final layout, the kit's cells as instances
gds: $(addsuffix -gds,$(LEVELS))
define gds_rules
$(BUILD)/$(1)/gds.sum: $(BUILD)/$(1)/6_2_final.odb FORCE
	$$(call update_sum,$$@,$(1),$(BUILD)/$(1)/6_2_final.def $(BUILD)/$(1)/6_2_final.stream scripts/stream_gds.py)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.sum
	@echo "$(1): gds"
	@STREAM_FILE=$(BUILD)/$(1)/6_2_final.stream DEF_FILE=$(BUILD)/$(1)/6_2_final.def GDS_FILE=$$@ \
	  klayout -zz -r scripts/stream_gds.py >$(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }

$(1)-gds: $(BUILD)/$(1)/final.gds
.PHONY: $(1)-gds
endef
$(foreach level,$(LEVELS),$(eval $(call gds_rules,$(level))))

# clock reports of level $(1) on step $(2), one session a corner, with the parasitics $(3) where given
clocks: $(addsuffix -clocks,$(LEVELS))
define clock_rules
$(BUILD)/$(1)/reports/$(2).clocks: $(BUILD)/$(1)/$(2).odb scripts/clock_report.tcl $$(SETTINGS_$(1)) flow/design.tcl $$(SDC_$(1))
	@echo "$(1): clock report on $(2)"
	@rm -f $$@; failed=0; for corner in $(CORNERS); do \
	  KIT=$(1) CORNER=$$$$corner DEF_FILE=$(BUILD)/$(1)/$(2).def SDC_FILE=$$(SDC_$(1)) \
	  SPEF_FILE=$(3) \
	  openroad -no_init -no_splash -exit scripts/clock_report.tcl >$(BUILD)/$(1)/logs/$(2).clocks_$$$$corner.log 2>&1 \
	  || failed=1; grep -E '^(clk|pclk|clock report)' $(BUILD)/$(1)/logs/$(2).clocks_$$$$corner.log >>$$@.part; \
	done; grep -E 'FAIL|ERROR' $$@.part; if [ $$$$failed = 0 ]; then mv $$@.part $$@; else rm -f $$@.part; exit 1; fi

$(1)-clocks: $(BUILD)/$(1)/reports/4_3_clock_repair.clocks $(BUILD)/$(1)/reports/6_2_final.clocks
.PHONY: $(1)-clocks
endef
$(foreach level,$(LEVELS),$(eval $(call clock_rules,$(level),4_3_clock_repair,)))
$(foreach level,$(LEVELS),$(eval $(call clock_rules,$(level),6_2_final,$(BUILD)/$(level)/6_2_final.spef)))

# pictures of the placed and routed layouts, and of the routed layout with its spare groups marked
pictures: $(foreach level,$(LEVELS),doc/images/$(level)_placed.png doc/images/$(level)_routed.png doc/images/$(level)_spares.png)
define picture_rules
$(BUILD)/$(1)/picture_$(3).sum: $(BUILD)/$(1)/$(2).odb FORCE
	$$(call update_sum,$$@,$(1) $(3),$(BUILD)/$(1)/$(2).def scripts/picture.tcl $$(SETTINGS_$(1)))

doc/images/$(1)_$(3).png: $(BUILD)/$(1)/picture_$(3).sum
	@echo "$(1): $(3) picture"
	@KIT=$(1) VIEW=$(3) DEF_FILE=$(BUILD)/$(1)/$(2).def IMAGE_FILE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit scripts/picture.tcl >$(BUILD)/$(1)/logs/picture_$(3).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/picture_$(3).log; exit 1; }
endef
$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level),3_4_detail_place,placed)))
$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level),6_2_final,routed)))
$(foreach level,$(LEVELS),$(eval $(call picture_rules,$(level),6_2_final,spares)))

clean:
	for level in $(LEVELS); do find $(BUILD)/$$level -mindepth 1 -maxdepth 1 ! -name scratch -exec rm -rf {} +; done
.PHONY: clean

-include $(sort $(wildcard mk/*.mk))
