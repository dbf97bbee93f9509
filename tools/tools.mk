# COMMANDS
SYNTHESIS := gatesyn
LAYOUT := laypnr -no_init -no_splash -threads $(THREADS) -exit
EQUIVALENCE := eqcheck
SIMULATOR := poppy
TOOL_COMMANDS := gatesyn laypnr eqcheck poppy

# KIT
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export PLATFORM_DIR

# SYNTHESIS
# $(call synthesize,TOP,SDC,OUT,FILES,BLACKBOXES,MACRO_LIBS)
synthesize = mkdir -p $(3) && \
  SYNTH_TOP='$(1)' SYNTH_SDC='$(2)' SYNTH_OUT='$(3)' SYNTH_FILES='$(4)' \
  SYNTH_BLACKBOXES='$(5)' SYNTH_MACRO_LIBS='$(6)' SYNTH_THREADS=$(THREADS) \
  $(SYNTHESIS) tools/synth.tcl > $(3)/synth.log 2>&1 || (tail -40 $(3)/synth.log; exit 1)

# LAYOUT
# The router's hold repair pads ends that meet the hold margin narrowly, against coupling that
# sign-off does not time. -hold_missed_only keeps to the margin.
HOLD_REPAIR_OPTIONS := -hold_missed_only

# $(call layout,LEVEL,SCRIPT,LOG)
# Only the command: the Makefile decides what a failed stage leaves. An ECO's folder (LEVEL_eco) takes
# its level's constraints.
layout = RESULTS_DIR=$(BUILD)/$(1) REPORTS_DIR=$(BUILD)/$(1)/reports NETLIST=$(BUILD)/$(1)/1_synth.v \
  SDC_FILE=constraints/$(patsubst %_eco,%,$(1)).sdc NUM_THREADS=$(THREADS) HOLD_REPAIR_OPTIONS='$(HOLD_REPAIR_OPTIONS)' \
  $(LAYOUT) -log $(BUILD)/$(1)/$(3).log $(2) > /dev/null

# EQUIVALENCE
# $(call equivalence,LEVEL,TOP,FILES,NETLIST[,WORK]): the job runs in LEVEL's folder, under WORK if given
# eqcheck refuses inputs in its working folder and paths through links, so the job runs in the
# real build folder with its inputs one folder below.
equivalence = BUILD=$(BUILD) tools/eqcheck.sh '$(1)' '$(2)' '$(3)' '$(4)' $(THREADS) $(5)

# CELLS BY UNIT
# $(call unit_sizes,TOP,SDC,OUT,FILES,BLACKBOXES,FLAT_COUNTS,BORDERS)
unit_sizes = mkdir -p $(3) && \
  SYNTH_TOP='$(1)' SYNTH_SDC='$(2)' SYNTH_OUT='$(3)' SYNTH_FILES='$(4)' \
  SYNTH_BLACKBOXES='$(5)' SYNTH_MACRO_LIBS= SYNTH_THREADS=$(THREADS) UNIT_SIZES_FLAT='$(6)' \
  UNIT_SIZES_BORDERS='$(7)' \
  $(SYNTHESIS) tools/unit_sizes.tcl > $(3)/synth.log 2>&1 || (tail -40 $(3)/synth.log; exit 1)
