# THREADS AND CORES

# Every run takes four threads on four cores of its own.
THREADS := 4
CPUS ?= 4-7
PIN_CPUS := taskset -c $(CPUS)

export THREADS

# COMMANDS

SYNTHESIS := $(PIN_CPUS) gatesyn
SYNTHESIS_SCRIPT := tools/synth.tcl
PNR := $(PIN_CPUS) laypnr -threads $(THREADS) -no_init -no_splash -exit
SIMULATOR := $(PIN_CPUS) poppy
EQUIVALENCE := $(PIN_CPUS) eqcheck

FLOW_HOOKS := tools/hooks
export FLOW_HOOKS

# Versions go into the stage stamps, so a new tool reruns its stages.
TOOL_VERSIONS = $(shell gatesyn --version; laypnr --version)

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR[,-lib LIBERTY -blackbox MODULE ...])
synthesize = mkdir -p $(4) && $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(1) $(2) $(3) $(4) $(5) \
  > $(4)/synth.log 2>&1 || { tail -n 20 $(4)/synth.log; false; }

# $(call pnr_stage,SCRIPT,LOG)
pnr_stage = mkdir -p $(dir $(2)) && $(PNR) $(1) > $(2) 2>&1 || { tail -n 20 $(2); false; }
