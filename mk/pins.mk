# Pin compatibility of the ASAP7 grades

PIN_COMPAT_REFERENCE ?= views/asap7/sts_corr.lef
PIN_COMPAT_CANDIDATE ?= views/asap7_1g5/sts_corr.lef
PIN_COMPAT_TECH_LEF ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
PIN_COMPAT_DIR := $(CHECKS)/pin_compat
PIN_FAULT_DIR := $(PIN_COMPAT_DIR)/faults

.PHONY: pin-compat pin-compat-faults
pin-compat:
	@python3 scripts/pin_compat.py $(PIN_COMPAT_REFERENCE) $(PIN_COMPAT_CANDIDATE)

# The check on faulty copies of the reference. Exit status 1 is a difference and 2 an unreadable view, and a copy
# counts as caught only with its own status and its expected reason as the first one given.
pin-compat-faults:
	@rm -rf $(PIN_FAULT_DIR) && mkdir -p $(PIN_FAULT_DIR)/logs
	@python3 scripts/pin_faults.py $(PIN_COMPAT_REFERENCE) $(PIN_COMPAT_TECH_LEF) $(PIN_FAULT_DIR) \
	  >$(PIN_FAULT_DIR)/cases.txt
	@test -s $(PIN_FAULT_DIR)/cases.txt || { echo "pin compat faults: FAIL, no cases written"; exit 1; }
	@failed=0; while read -r name status expected; do \
	  log=$(PIN_FAULT_DIR)/logs/$$name.log; \
	  python3 scripts/pin_compat.py $(PIN_COMPAT_REFERENCE) $(PIN_FAULT_DIR)/$$name.lef >$$log 2>&1; result=$$?; \
	  case $$status in \
	    0) reason=$$(grep -m1 -F -- "$$expected" $$log) ;; \
	    1) reason=$$(grep -m1 '^pin compat: DIFF ' $$log) ;; \
	    *) reason=$$(grep -m1 '^pin compat: FAIL' $$log) ;; \
	  esac; \
	  if [ $$result = $$status ] && printf '%s\n' "$$reason" | grep -qF -- "$$expected"; then \
	    if [ $$status = 0 ]; then word=passed; else word=caught; fi; \
	    echo "pin compat faults: $$name $$word: $$(echo "$$reason" | sed 's/^pin compat: //' | cut -c1-160)"; \
	  else \
	    echo "pin compat faults: $$name NOT as expected (exit $$result, wanted $$status with '$$expected'): $$(tail -1 $$log)"; \
	    failed=1; \
	  fi; \
	done <$(PIN_FAULT_DIR)/cases.txt; \
	if [ $$failed = 0 ]; then echo "pin compat faults: PASS, $$(wc -l <$(PIN_FAULT_DIR)/cases.txt) cases"; \
	else echo "pin compat faults: FAIL"; exit 1; fi

# Each level's LEF pins and outline against its release 1.3 LEF (tests/pins), from the committed views or, with
# PINS_RELEASE_DIR, from views just built
PINS_RELEASE_DIR ?= views
.PHONY: pins-release pins-release-faults
pins-release: $(addprefix pins-release-,$(LEVELS))
define pins_release_rules
pins-release-$(1):
	@python3 scripts/pin_compat.py tests/pins/sts_corr_$(1)_release_1.3.lef $(PINS_RELEASE_DIR)/$(1)/sts_corr.lef
.PHONY: pins-release-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call pins_release_rules,$(level))))

# The same check on faulty copies of the ASAP7 reference
pins-release-faults:
	@$(MAKE) --no-print-directory PIN_COMPAT_REFERENCE=tests/pins/sts_corr_asap7_release_1.3.lef pin-compat-faults
