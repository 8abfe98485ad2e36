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

# The repair messages in the stage logs, by the reason each gives, for the
# cell accounting of the top.
REPAIR_MESSAGES := tools/repair_messages.tsv

# Versions go into the stage stamps, so a new tool reruns its stages.
TOOL_VERSIONS = $(shell gatesyn --version; laypnr --version)

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR[,-lib LIBERTY -blackbox MODULE ...])
synthesize = mkdir -p $(4) && $(SYNTHESIS) $(SYNTHESIS_SCRIPT) $(1) $(2) $(3) $(4) $(5) \
  > $(4)/synth.log 2>&1 || { tail -n 20 $(4)/synth.log; false; }

# $(call pnr_stage,SCRIPT,LOG)
pnr_stage = mkdir -p $(dir $(2)) && $(PNR) $(1) > $(2) 2>&1 || { tail -n 20 $(2); false; }

# SIMULATION

# A gate-level run without delays: the cells' specify blocks are left out.
# $(call simulate_netlist,FILE_LIST,TOP,LOG)
simulate_netlist = $(SIMULATOR) sim -f $(1) --top $(2) -nospecify --threads $(THREADS) --seed 1 > $(3) 2>&1 \
  || { grep -v "warning" $(3) | tail -n 20; false; }

# The simulator's Verilator front end, for the netlist workloads and both
# decision latency runs. The scripts read the command from VERILATE.
VERILATE := $(SIMULATOR) verilate
export VERILATE

# Its version goes into the activity stamp, so a new simulator rebuilds the
# netlist model.
VERILATE_VERSION = $(shell poppy --version; poppy verilate --version)

# EQUIVALENCE

comma := ,
space := $(subst ,, )

# $(call equivalence_reference,TOP,SOURCES,REMOVED_PORTS,LIBERTY,OUT_FILE)
equivalence_reference = mkdir -p $(dir $(5)) && $(PIN_CPUS) gatesyn ref --top $(1) --lib $(4) \
  $(foreach port,$(3),--remove-port $(port)) --findings $(5).findings -o $(5) $(2) > $(5).log 2>&1 \
  || { tail -n 20 $(5).log; false; }

# The checker refuses symbolic links and inputs in its working folder, so it
# runs in the real folder with its inputs in in/. Only exit 0 is a pass: 2
# means no answer, which can hide a real difference.
# $(call equivalence_check,DESIGN,WORK_DIR,LIBERTY_FILES), with the job
# template tools/eqcheck/DESIGN.yaml
equivalence_check = mkdir -p $(2)/out && \
  sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(foreach lib,$(3),'$(lib)'))|" \
    -e 's|@THREADS@|$(THREADS)|' tools/eqcheck/$(1).yaml > $(2)/job.yaml && \
  cd $$(realpath $(2)) && { $(EQUIVALENCE) --config job.yaml > out/run.log 2>&1; status=$$?; \
    grep -h "Verdict" out/run.log; exit $$status; }

.PHONY: eqcheck-tile
eqcheck-tile: equivalence-tile

# A run of the RTL bench in four states, with plusargs.
# $(call simulate_rtl,FILE_LIST,TOP,PLUSARGS,LOG)
simulate_rtl = $(SIMULATOR) sim -f $(1) --top $(2) $(3) > $(4) 2>&1 \
  || { grep -v "warning" $(4) | tail -n 20; false; }

# A timed run of the bench with one SDF-annotated netlist scope beside RTL.
# The script holds the simulator's options and reads its messages.
TIMED_SIMULATE := $(PIN_CPUS) tools/timed_sim.sh
TIMED_SIMULATOR_VERSION = $(shell poppy --version)

# The kit's model of the clock gate and scan flops, read in place.
KIT_SEQUENTIAL_MODEL = -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
