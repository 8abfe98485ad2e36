# POWER

# The routed netlists run the bench's power workloads in the simulator once,
# and the router's power analysis reads that activity with the parasitics of
# both levels at each corner. The ratios are judged at SS, the
# specification's corner, and TT is reported beside it.
POWER ?= build/power
POWER_CORNERS := SS TT
POWER_JUDGED_CORNER := SS
POWER_TILE_NETLIST ?= $(TILE)/final/cpr_tile.v
POWER_TILE_SPEF_SS ?= $(TILE)/views/cpr_tile_SS.spef
POWER_TILE_SPEF_TT ?= $(TILE)/views/cpr_tile_TT.spef
POWER_TOP_NETLIST ?= $(CHECKED_TOP)/final/cpr_top.v
POWER_TOP_SPEF ?= $(CHECKED_TOP)/final/cpr_top.spef
POWER_WORKLOADS := acquisition tracking idle
POWER_BENCH ?= tb/cpr_top_tb.sv
POWER_CASES ?= $(CHECKED_CASES)
POWER_PLUSARGS ?= +cases=$(POWER_CASES)
POWER_SIM := TILE_NETLIST=$(POWER_TILE_NETLIST) TOP_NETLIST=$(POWER_TOP_NETLIST) ACTIVITY_DIR=$(POWER) \
  JOBS=$(THREADS) $(PIN_CPUS)

power_plusargs_acquisition := +test=workload
power_plusargs_tracking := +test=tracking
power_plusargs_idle := +test=idle

# The toggle check's probe sits in every tile copy of the same model, and its
# bind file names the tile netlist's operand nets. The probe is not traced,
# so the activity files are the same with it.
POWER_PROBE := $(POWER)/activity/operand_probe.sv

$(POWER_PROBE): $(POWER_TILE_NETLIST) scripts/toggle_check.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/toggle_check.py bind $(POWER_TILE_NETLIST) $@

$(POWER)/activity.stamp: $(POWER_PROBE) FORCE
	@$(call hash_inputs,$(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) sim/fakeram7_128x64.sv \
	  sim/fakeram_256x64.sv $(POWER_BENCH) scripts/netlist_activity_tb.sv $(POWER_PROBE) scripts/gate_models.py \
	  scripts/netlist_build.sh,$(VERILATE_VERSION))

$(POWER)/activity/obj/Vcpr_activity_tb: $(POWER)/activity.stamp
	$(POWER_SIM) scripts/netlist_build.sh cpr_activity_tb $(POWER)/activity $(POWER_BENCH) \
	  scripts/netlist_activity_tb.sv $(POWER_PROBE)

# The bench reads its cases from POWER_CASES, so a new case reruns the workload.
# The tracking run also writes the operand dump for the toggle check.
TOGGLE_WORKLOAD := tracking

$(POWER)/%.saif: $(POWER)/activity/obj/Vcpr_activity_tb scripts/workload_activity.sh scripts/saif_window.py \
    scripts/saif_pins.py $(wildcard $(POWER_CASES)/*)
	$(if $(filter $(TOGGLE_WORKLOAD),$*),OPERAND_DUMP=$(POWER)/$*.operands) $(POWER_SIM) \
	  scripts/workload_activity.sh $* $(power_plusargs_$*) $(POWER_PLUSARGS)

# The layouts are read, never made, from here: their own flows build them.
$(POWER)/%/analysis.stamp: FORCE
	@$(call hash_inputs,$(POWER_TILE_SPEF_$*) $(POWER_TOP_SPEF) scripts/workload_power.tcl \
	  scripts/power_ratios.py,$* $(TOOL_VERSIONS))

# Each corner writes its table whatever the outcome, and its stamp only on a
# pass. Only the judged corner fails on a ratio over its limit.
$(POWER)/%/power.pass: $(foreach workload,$(POWER_WORKLOADS),$(POWER)/$(workload).saif) $(POWER)/%/analysis.stamp
	for workload in $(POWER_WORKLOADS); do \
	  export WORKLOAD=$$workload POWER_CORNER=$* POWER_DIR=$(POWER)/$* POWER_ACTIVITY=$(POWER) \
	    TILE_NETLIST=$(POWER_TILE_NETLIST) TILE_SPEF=$(POWER_TILE_SPEF_$*) \
	    TOP_NETLIST=$(POWER_TOP_NETLIST) TOP_SPEF=$(POWER_TOP_SPEF); \
	  $(call pnr_stage,scripts/workload_power.tcl,$(POWER)/$*/$$workload.power.log) || exit 1; done
	$(PYTHON) scripts/power_ratios.py $(POWER)/$* --activity $(POWER) --corner $* \
	  $(if $(filter $(POWER_JUDGED_CORNER),$*),,--information) --report $(POWER)/$*/power.txt
	@touch $@

.PRECIOUS: $(POWER)/%/analysis.stamp

# Where each corner's report and log and each workload's activity lie, for
# the hand-off views: power_report(corner,workload) and the rest.
power_report = $(POWER)/$(1)/$(2).power.rpt
power_log = $(POWER)/$(1)/$(2).power.log
power_activity = $(POWER)/$(2).pins.saif
power_window = $(POWER)/$(2).window
tile_power_report = $(POWER_TILE)/$(1)/$(2).power.rpt
tile_power_log = $(POWER_TILE)/$(1)/$(2).power.log
tile_power_activity = $(POWER_TILE)/$(2).pins.saif
tile_power_copy = $(POWER_TILE)/$(2).copy

# TILE POWER

# The tile alone, one session a workload and corner as at the top, reads the
# activity of one copy from the same workload runs: by default the copy with
# the most toggles in the window. Every top session also reports each copy.
# The tile alone must come within POWER_TILE_TOLERANCE percent of the same
# copy in the top, from which only its ports' drivers and loads differ.
POWER_TILE := $(POWER)/tile
POWER_TILE_COPY ?=
POWER_TILE_TOLERANCE := 1.0

$(POWER_TILE)/copy.txt: FORCE
	@$(call write_if_changed,$(or $(POWER_TILE_COPY),busiest))

$(POWER_TILE)/%.pins.saif: $(POWER)/%.saif $(POWER_TILE)/copy.txt scripts/saif_tile.py scripts/saif_pins.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/saif_tile.py $< $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) $@ \
	  $(if $(POWER_TILE_COPY),--copy '$(POWER_TILE_COPY)') --record $(POWER_TILE)/$*.copy

$(POWER_TILE)/%/analysis.stamp: FORCE
	@$(call hash_inputs,$(POWER_TILE_SPEF_$*) constraints/cpr_tile_func.sdc scripts/tile_power.tcl \
	  scripts/tile_power.py,$* $(POWER_TILE_TOLERANCE) $(TOOL_VERSIONS))

$(POWER_TILE)/%/power.pass: $(foreach workload,$(POWER_WORKLOADS),$(POWER_TILE)/$(workload).pins.saif) \
    $(POWER_TILE)/%/analysis.stamp $(POWER)/%/power.pass
	for workload in $(POWER_WORKLOADS); do \
	  export WORKLOAD=$$workload POWER_CORNER=$* POWER_DIR=$(POWER_TILE)/$* \
	    TILE_NETLIST=$(POWER_TILE_NETLIST) TILE_SPEF=$(POWER_TILE_SPEF_$*) \
	    TILE_ACTIVITY=$(POWER_TILE)/$$workload.pins.saif; \
	  $(call pnr_stage,scripts/tile_power.tcl,$(POWER_TILE)/$*/$$workload.power.log) || exit 1; done
	$(PYTHON) scripts/tile_power.py --corner $* --top $(POWER)/$* --tile $(POWER_TILE)/$* --copies $(POWER_TILE) \
	  --activity $(POWER) --tolerance $(POWER_TILE_TOLERANCE) --report $(POWER_TILE)/$*/power.txt \
	  --copies-report $(POWER)/$*/tiles.txt
	@touch $@

.PRECIOUS: $(POWER_TILE)/%/analysis.stamp $(POWER_TILE)/%.pins.saif

# TOGGLE CHECK

# Every tile is judged over each stretch in which its tile_en is low, edge by
# edge, against the enable that gates each operand register at that edge.
# The rule is in the script's help.
$(POWER)/toggles.pass: $(POWER)/$(TOGGLE_WORKLOAD).saif $(POWER_TILE_NETLIST) scripts/toggle_check.py
	$(PYTHON) scripts/toggle_check.py judge $(POWER)/$(TOGGLE_WORKLOAD).operands $(POWER_TILE_NETLIST) \
	  --window $(POWER)/$(TOGGLE_WORKLOAD).window --activity $(POWER)/$(TOGGLE_WORKLOAD).saif \
	  --report $(POWER)/toggles.txt
	@touch $@

# The same check on small made-up dumps, one clean and others each with one
# fault, which needs neither a layout nor the simulator.
TOGGLE_CASES := build/toggle_cases

toggle-check-cases:
	$(PYTHON) scripts/toggle_check_cases.py $(TOGGLE_CASES)

.PHONY: power-workloads toggle-check toggle-check-cases latency-netlist
power-workloads: $(foreach corner,$(POWER_CORNERS),$(POWER)/$(corner)/power.pass $(POWER_TILE)/$(corner)/power.pass)
toggle-check: $(POWER)/toggles.pass

LATENCY_BENCH ?= tb/cpr_latency_tb.sv

latency-netlist:
	TOP_NETLIST=$(POWER_TOP_NETLIST) TILE_NETLIST=$(POWER_TILE_NETLIST) JOBS=$(THREADS) \
	  LATENCY_BENCH=$(LATENCY_BENCH) LATENCY_DIR=$(POWER)/latency \
	  $(PIN_CPUS) scripts/netlist_latency.sh 26
