# Tool names and command lines

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
THREADS ?= 4

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>&1 | head -1; $(LAYPNR) -version 2>&1 | head -1; $(EQCHECK) --version 2>&1 | head -1)

# synthesis of kit $(1)
synth_run = THREADS=$(THREADS) RTL_FILES="$(RTL_$(1))" SDC_FILE=$(SDC_$(1)) \
  $(GATESYN) tools/synth.tcl $(1) $(BUILD)/$(1) >$(BUILD)/$(1)/logs/1_synth.log 2>&1 \
  || { tail -30 $(BUILD)/$(1)/logs/1_synth.log; exit 1; }

# layout step $(2) of kit $(1)
layout_run = KIT=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=$(SDC_$(1)) SHIFT_SDC_FILE=$(SHIFT_SDC_$(1)) FLOW_HOOKS=tools/hooks \
  $(LAYPNR) -no_splash -exit -threads $(THREADS) flow/$(2).tcl >$(BUILD)/$(1)/logs/$(2).log 2>&1 \
  || { grep -E '^(FLOW:|\[ERROR|Error)' $(BUILD)/$(1)/logs/$(2).log | tail -30; exit 1; }

# equivalence of kit $(1)'s stitched netlist with the RTL, or of the netlist $(3) with working folder $(2)
equiv_run = RTL_FILES="$(RTL_$(1))" GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) THREADS=$(THREADS) \
  tclsh tools/equiv.tcl $(1) $(or $(2),$(BUILD)/$(1)) $(3)

# simulator for the project's own checks: the top module, then -f and a file list
POPPY ?= poppy
SIMULATOR = $(POPPY) sim -nospecify --threads $(THREADS) --top

# layout tool for the project's own scripts: a command that takes the thread count, then the script
LAYOUT_SESSION = $(LAYPNR) -no_splash -exit -threads
