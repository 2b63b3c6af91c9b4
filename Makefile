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

# steps of each stage, in order
STEPS_floorplan := 2_1_floorplan:floorplan 2_2_pins:pins 2_3_pdn:pdn 2_4_scan_swap:scan_swap
STEPS_place := 3_1_global_place:global_place 3_2_scan_stitch:scan_stitch 3_3_repair:repair 3_4_detail_place:detail_place
STAGES := floorplan place

FLOW_COMMON := flow/common.tcl flow/design.tcl $(wildcard tools/hooks/*.tcl) tools/flow.mk

.PHONY: all synth $(STAGES) equiv pictures FORCE
.DELETE_ON_ERROR:

all: place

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
	$$(call update_sum,$$@,$$(TOOL_VERSIONS),$(2) flow/$(4).tcl flow/$(1).tcl $$(FLOW_COMMON) $$(SDC_$(1)))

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

# pictures of the placed layouts
pictures: $(foreach kit,$(KITS),doc/images/$(kit)_placed.png)
define picture_rules
$(BUILD)/$(1)/picture.sum: $(BUILD)/$(1)/3_4_detail_place.odb FORCE
	$$(call update_sum,$$@,$(1),$(BUILD)/$(1)/3_4_detail_place.def scripts/picture.tcl flow/$(1).tcl)

doc/images/$(1)_placed.png: $(BUILD)/$(1)/picture.sum
	@echo "$(1): picture"
	@KIT=$(1) DEF_FILE=$(BUILD)/$(1)/3_4_detail_place.def IMAGE_FILE=$$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -exit scripts/picture.tcl >$(BUILD)/$(1)/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1; }
endef
$(foreach kit,$(KITS),$(eval $(call picture_rules,$(kit))))

clean:
	for kit in $(KITS); do find $(BUILD)/$$kit -mindepth 1 -maxdepth 1 ! -name scratch -exec rm -rf {} +; done
.PHONY: clean

-include $(sort $(wildcard mk/*.mk))
