# TIMED TILE POWER

# One copy of the tile runs the acquisition workload as the routed netlist
# with its SDF, beside the RTL of the top and the other copies, and the
# router's power analysis reads that copy's activity with every glitch in
# it. A run without delays on the same bench gives the figure to compare.
# Each layout can come from another build.
TIMED ?= build/timed
TIMED_CORNER := SS
TIMED_TILE_NETLIST ?= $(TILE)/final/cpr_tile.v
TIMED_TILE_DB ?= $(TILE)/final/cpr_tile.odb
TIMED_TILE_SPEF ?= $(TILE)/views/cpr_tile_$(TIMED_CORNER).spef
TIMED_COPY ?= g_tile[6].u_tile
TIMED_BENCH ?= tb/cpr_top_tb.sv
TIMED_CASES ?= $(CHECKED_CASES)
TIMED_PLUSARGS ?= +test=workload +cases=$(TIMED_CASES)

# The spine registers launch the tile's inputs after their own clock tree,
# which the RTL top does not have. The inputs take 0.25 ns: later than the
# tile's latest clock arrival at SS (179 ps), so that hold is kept at every
# input flop, and earlier than the latest arrival that the constraints
# allow (520 ps after the tile's clock).
TIMED_INPUT_DELAY_NS ?= 0.25

# The bench holds both resets for its first 50 ns. A timing check that
# fails before then sees the start values arrive from time zero, which the
# reset replaces, so it is listed but does not fail the run.
TIMED_CHECKS_FROM_NS ?= 50

TIMED_RTL = $(call design_value,$(CHECKED_DESIGN),' '.join(d['files'])) sim/fakeram7_128x64.sv \
  sim/fakeram_256x64.sv $(TIMED_BENCH)

$(TIMED)/sdf.stamp: FORCE
	@$(call hash_inputs,$(TIMED_TILE_DB) $(TIMED_TILE_SPEF) constraints/cpr_tile_func.sdc \
	  scripts/timed_sdf.tcl,$(TIMED_CORNER) $(TOOL_VERSIONS))

$(TIMED)/cpr_tile_$(TIMED_CORNER).sdf: $(TIMED)/sdf.stamp
	export TIMED_DIR=$(TIMED) TIMED_CORNER=$(TIMED_CORNER) TIMED_TILE_DB=$(TIMED_TILE_DB) \
	  TIMED_TILE_SPEF=$(TIMED_TILE_SPEF); $(call pnr_stage,scripts/timed_sdf.tcl,$(TIMED)/sdf.log)
	@grep -h "^timed:\|STA-3198\|STA-3199" $(TIMED)/sdf.log

TIMED_SCRIPTS := scripts/timed_activity.sh scripts/timed_models.py scripts/gate_models.py scripts/timed_pins.py \
  scripts/saif_pins.py tools/timed_sim.sh
TIMED_SETTINGS = $(TIMED_COPY) $(TIMED_PLUSARGS) $(TIMED_INPUT_DELAY_NS) $(TIMED_CHECKS_FROM_NS) $(PERIOD_NS) $(TIMED_SIMULATOR_VERSION)

$(TIMED)/activity.stamp: FORCE
	@$(call hash_inputs,$(TIMED_TILE_NETLIST) $(TIMED_RTL) $(wildcard $(TIMED_CASES)/*) $(TIMED_SCRIPTS),$(TIMED_SETTINGS))

$(TIMED)/timed.pins.saif: $(TIMED)/activity.stamp $(TIMED)/cpr_tile_$(TIMED_CORNER).sdf
	TIMED_DIR=$(TIMED) TIMED_TILE_NETLIST=$(TIMED_TILE_NETLIST) TIMED_SDF=$(TIMED)/cpr_tile_$(TIMED_CORNER).sdf \
	  TIMED_COPY='$(TIMED_COPY)' TIMED_RTL='$(TIMED_RTL)' TIMED_PLUSARGS='$(TIMED_PLUSARGS)' \
	  TIMED_INPUT_DELAY_NS=$(TIMED_INPUT_DELAY_NS) TIMED_CHECKS_FROM_NS=$(TIMED_CHECKS_FROM_NS) TIMED_SIMULATE='$(TIMED_SIMULATE)' scripts/timed_activity.sh

$(TIMED)/power.txt: $(TIMED)/timed.pins.saif scripts/tile_power.tcl scripts/timed_power.py
	for run in timed zero_delay; do \
	  export WORKLOAD=$$run POWER_CORNER=$(TIMED_CORNER) POWER_DIR=$(TIMED)/$(TIMED_CORNER) \
	    TILE_NETLIST=$(TIMED_TILE_NETLIST) TILE_SPEF=$(TIMED_TILE_SPEF) TILE_ACTIVITY=$(TIMED)/$$run.pins.saif; \
	  $(call pnr_stage,scripts/tile_power.tcl,$(TIMED)/$(TIMED_CORNER)/$$run.power.log) || exit 1; done
	$(PYTHON) scripts/timed_power.py $(TIMED) --corner $(TIMED_CORNER) --report $@

.PHONY: timed-power-tile
timed-power-tile: $(TIMED)/power.txt
