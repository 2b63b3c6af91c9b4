# Hand-off views

HANDOFF_DIR := $(BUILD)/handoff

.PHONY: handoff
handoff: $(addprefix handoff-,$(KITS))

# GDS, LEF, Liberty at every corner, netlist, SPEF and the constraints of kit $(1), in one folder
define handoff_rules
handoff-$(1): $(BUILD)/$(1)/final.gds views-$(1)
	@rm -rf $(HANDOFF_DIR)/$(1)
	@mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(BUILD)/$(1)/final.gds $(HANDOFF_DIR)/$(1)/sts_corr.gds
	cp $(VIEWS_DIR)/$(1)/sts_corr.lef $(HANDOFF_DIR)/$(1)/
	cp $(foreach corner,$(VIEW_CORNERS_$(1)),$(VIEWS_DIR)/$(1)/sts_corr_$(corner).lib) $(HANDOFF_DIR)/$(1)/
	cp $(FINAL_NETLIST_$(1)) $(HANDOFF_DIR)/$(1)/sts_corr.v
	cp $(FINAL_SPEF_$(1)) $(HANDOFF_DIR)/$(1)/sts_corr.spef
	cp constraints/sts_corr_$(1)_func.sdc constraints/sts_corr_$(1)_shift.sdc $(HANDOFF_DIR)/$(1)/
	@cd $(HANDOFF_DIR)/$(1) && sha256sum * >SHA256SUMS && echo "$(1): hand-off views in $(HANDOFF_DIR)/$(1)"
.PHONY: handoff-$(1)
endef
$(foreach kit,$(KITS),$(eval $(call handoff_rules,$(kit))))
