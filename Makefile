# Pujili-CORR build

KITS := asap7 ihp
BUILD := build

include tools/flow.mk

# design inputs per kit
RTL_COMMON := $(sort $(wildcard rtl/*.sv))
RTL_asap7 := $(RTL_COMMON) $(sort $(wildcard rtl/asap7/*.sv))
RTL_ihp := $(RTL_COMMON) $(sort $(wildcard rtl/ihp/*.sv))
SDC_asap7 ?= constraints/sts_corr_asap7_func.sdc
SDC_ihp ?= constraints/sts_corr_ihp_func.sdc
SHIFT_SDC_asap7 ?= constraints/sts_corr_asap7_shift.sdc
SHIFT_SDC_ihp ?= constraints/sts_corr_ihp_shift.sdc

# steps of each stage, in order
STEPS_floorplan := 2_1_floorplan:floorplan 2_2_pins:pins 2_3_pdn:pdn 2_4_scan_swap:scan_swap
STEPS_place := 3_1_global_place:global_place 3_2_scan_stitch:scan_stitch 3_3_repair:repair 3_4_detail_place:detail_place
STEPS_cts := 4_1_clock_trunk:clock_trunk 4_2_clock_tree:clock_tree 4_3_clock_repair:clock_repair 4_4_shift_repair:shift_repair
STEPS_route := 5_1_global_route:global_route 5_2_route_repair:route_repair 5_3_detail_route:detail_route 5_4_antenna:antenna
STEPS_finish := 6_1_fill:fill 6_2_final:final
STAGES := floorplan place cts route finish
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

# synthesis of kit $(1)
define synth_rules
$(BUILD)/$(1)/1_synth.sum: FORCE
	$$(call update_sum,$$@,$$(TOOL_VERSIONS) $$(RTL_$(1)),tools/synth.tcl flow/design.tcl flow/$(1).tcl $$(RTL_$(1)) $$(SDC_$(1)))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.sum
	@echo "$(1): synthesis"
	@$$(call synth_run,$(1))

$(1)-synth: $(BUILD)/$(1)/1_synth.v
.PHONY: $(1)-synth
endef

# layout step $(3) of kit $(1), from the output $(2) of the step before
define step_rules
$(BUILD)/$(1)/$(3).sum: $(2) FORCE
	$$(call update_sum,$$@,$$(TOOL_VERSIONS),$(2) flow/$(4).tcl flow/$(1).tcl $$(FLOW_COMMON) $$(SDC_$(1)) $$(SHIFT_SDC_$(1)))

$(BUILD)/$(1)/$(3).odb: $(BUILD)/$(1)/$(3).sum
	@echo "$(1): $(4)"
	@$$(call layout_run,$(1),$(4))

$(1)-$(4): $(BUILD)/$(1)/$(3).odb
.PHONY: $(1)-$(4)
endef

# chain the steps of every stage of kit $(1)
define kit_rules
$(eval $(call synth_rules,$(1)))
$(eval previous := $(BUILD)/$(1)/1_synth.v)
$(foreach stage,$(STAGES),\
  $(foreach step,$(STEPS_$(stage)),\
    $(eval $(call step_rules,$(1),$(previous),$(word 1,$(subst :, ,$(step))),$(word 2,$(subst :, ,$(step)))))\
    $(eval previous := $(BUILD)/$(1)/$(word 1,$(subst :, ,$(step))).odb))\
  $(eval $(1)-$(stage): $(previous))\
  $(eval .PHONY: $(1)-$(stage)))
endef
$(foreach kit,$(KITS),$(eval $(call kit_rules,$(kit))))

synth: $(addsuffix -synth,$(KITS))
$(foreach stage,$(STAGES),$(eval $(stage): $(addsuffix -$(stage),$(KITS))))

# equivalence of the stitched netlist with the RTL
equiv: $(addsuffix -equiv,$(KITS))
$(foreach kit,$(KITS),$(eval $(kit)-equiv: $(BUILD)/$(kit)/3_2_scan_stitch.odb ; @$$(call equiv_run,$(kit))))
.PHONY: $(addsuffix -equiv,$(KITS))

# GDS of the final layout, the kit's cells as instances
gds: $(addsuffix -gds,$(KITS))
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
$(foreach kit,$(KITS),$(eval $(call gds_rules,$(kit))))

# clock reports of kit $(1) on step $(2), one session a corner, with the parasitics $(3) where given
clocks: $(addsuffix -clocks,$(KITS))
define clock_rules
$(BUILD)/$(1)/reports/$(2).clocks: $(BUILD)/$(1)/$(2).odb scripts/clock_report.tcl flow/$(1).tcl flow/design.tcl $$(SDC_$(1))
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
$(foreach kit,$(KITS),$(eval $(call clock_rules,$(kit),4_3_clock_repair,)))
$(foreach kit,$(KITS),$(eval $(call clock_rules,$(kit),6_2_final,$(BUILD)/$(kit)/6_2_final.spef)))

# pictures of the placed and routed layouts
pictures: $(foreach kit,$(KITS),doc/images/$(kit)_placed.png doc/images/$(kit)_routed.png)
define picture_rules
$(BUILD)/$(1)/picture_$(3).sum: $(BUILD)/$(1)/$(2).odb FORCE
	$$(call update_sum,$$@,$(1) $(3),$(BUILD)/$(1)/$(2).def scripts/picture.tcl flow/$(1).tcl)

doc/images/$(1)_$(3).png: $(BUILD)/$(1)/picture_$(3).sum
	@echo "$(1): $(3) picture"
	@KIT=$(1) VIEW=$(3) DEF_FILE=$(BUILD)/$(1)/$(2).def IMAGE_FILE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit scripts/picture.tcl >$(BUILD)/$(1)/logs/picture_$(3).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/picture_$(3).log; exit 1; }
endef
$(foreach kit,$(KITS),$(eval $(call picture_rules,$(kit),3_4_detail_place,placed)))
$(foreach kit,$(KITS),$(eval $(call picture_rules,$(kit),6_2_final,routed)))

clean:
	for kit in $(KITS); do find $(BUILD)/$$kit -mindepth 1 -maxdepth 1 ! -name scratch -exec rm -rf {} +; done
.PHONY: clean

-include $(sort $(wildcard mk/*.mk))
