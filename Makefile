SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must point at the folder that holds platforms/asap7)
endif
export FLOW_HOME
ASAP7 := $(FLOW_HOME)/platforms/asap7

PYTHON ?= python3

# The core clock period in ns, as the constraints and design.json give it:
# the benches and the scripts that run them take it from here.
PERIOD_NS := 0.8
export PERIOD_NS

# Liberty of one corner (SS, TT or FF), as flow/common/kit.tcl reads it.
kit_liberty = $(foreach vt,RVT LVT SLVT,$(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(foreach group,SIMPLE AO OA,$(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz))

# STAMPS

# A stage reruns when the content of its inputs changes, not their dates.
# Its stamp holds a hash of the input files and of the text in $(2), and is
# rewritten only when that hash changes.
hash_inputs = mkdir -p $(dir $@) && { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The same for a generated list: written only when its text changes.
write_if_changed = mkdir -p $(dir $@) && printf '%s\n' $(1) > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# TILE

TILE := build/cpr_tile
TILE_RTL := rtl/cpr_pkg.sv rtl/cpr_clock_gate.sv rtl/cpr_tile_ctrl.sv rtl/cpr_phase_rotator.sv \
  rtl/cpr_lane.sv rtl/cpr_lane_select.sv rtl/cpr_tile.sv
TILE_SDC := constraints/cpr_tile_func.sdc
TILE_SETTINGS := flow/tile/settings.tcl flow/common/kit.tcl flow/common/stage.tcl tools/tools.mk \
  $(wildcard $(FLOW_HOOKS)/*.tcl)

$(TILE)/synth/files.f: FORCE
	@$(call write_if_changed,$(TILE_RTL))

# The tile's ports through the bench's acquisition run, for synthesis to
# price switching by. The copy is the one the tile's power session reads.
TILE_ACTIVITY := $(TILE)/activity
TILE_ACTIVITY_SCOPE := cpr_tile_ports_tb/bench/dut/g_tile[6]/u_tile
TILE_POWER_WEIGHT := 0.5

$(TILE_ACTIVITY)/files.f: FORCE
	@$(call write_if_changed,$(call design_value,design.json,' '.join(d['files'])) \
	  sim/fakeram7_128x64.sv sim/fakeram_256x64.sv tb/cpr_top_tb.sv scripts/tile_ports_tb.sv $(KIT_SEQUENTIAL_MODEL))

$(TILE_ACTIVITY)/ports.stamp: $(TILE_ACTIVITY)/files.f FORCE
	@$(call hash_inputs,$(call design_value,design.json,' '.join(d['files'])) sim/fakeram7_128x64.sv \
	  sim/fakeram_256x64.sv tb/cpr_top_tb.sv scripts/tile_ports_tb.sv $(TILE_ACTIVITY)/files.f \
	  $(wildcard tests/cases/*),$(PERIOD_NS) $(VERILATE_VERSION))

$(TILE_ACTIVITY)/ports.vcd: $(TILE_ACTIVITY)/ports.stamp
	$(call simulate_rtl,$(TILE_ACTIVITY)/files.f,cpr_tile_ports_tb,+test=workload +cases=tests/cases \
	  +period_ns=$(PERIOD_NS) +vcd=$@,$(TILE_ACTIVITY)/ports.log)
	@grep -q "^BENCH PASS" $(TILE_ACTIVITY)/ports.log || { echo "tile port activity: the bench did not pass"; false; }

$(TILE)/synth.stamp: $(TILE)/synth/files.f $(TILE_ACTIVITY)/ports.vcd FORCE
	@$(call hash_inputs,$(TILE_RTL) $(TILE)/synth/files.f $(TILE_SDC) $(SYNTHESIS_SCRIPT) \
	  $(TILE_ACTIVITY)/ports.vcd flow/common/kit.tcl tools/tools.mk,$(TILE_POWER_WEIGHT) $(TOOL_VERSIONS))

$(TILE)/synth/cpr_tile.v: $(TILE)/synth.stamp $(TILE)/synth/files.f
	$(call synthesize,cpr_tile,$(TILE)/synth/files.f,$(TILE_SDC),$(TILE)/synth,\
	  -power $(TILE_POWER_WEIGHT) -activity $(TILE_ACTIVITY)/ports.vcd -scope '$(TILE_ACTIVITY_SCOPE)')
	@grep -h "FLOW-040\|FLOW-046" $(TILE)/synth/synth.log
	@cat $(TILE)/synth/vt.rpt

$(TILE)/floorplan.stamp: $(TILE)/synth/cpr_tile.v FORCE
	@$(call hash_inputs,$(TILE)/synth/cpr_tile.v $(TILE_SDC) $(TILE_SETTINGS) \
	  flow/tile/floorplan.tcl flow/tile/pins.tcl flow/tile/pdn.tcl,$(TOOL_VERSIONS))

$(TILE)/2_1_floorplan.odb: $(TILE)/floorplan.stamp
	$(call pnr_stage,flow/tile/floorplan.tcl,$(TILE)/logs/2_1_floorplan.log)
	@grep -h "^outline\|^pins" $(TILE)/logs/2_1_floorplan.log

$(TILE)/scan.stamp: $(TILE)/2_1_floorplan.odb FORCE
	@$(call hash_inputs,$(TILE)/2_1_floorplan.odb $(TILE_SDC) $(TILE_SETTINGS) \
	  flow/tile/scan.tcl flow/common/scan_swap.tcl,$(TOOL_VERSIONS))

$(TILE)/2_2_scan.odb: $(TILE)/scan.stamp
	$(call pnr_stage,flow/tile/scan.tcl,$(TILE)/logs/2_2_scan.log)
	@grep -h "^scan swap" $(TILE)/logs/2_2_scan.log

$(TILE)/global_place.stamp: $(TILE)/2_2_scan.odb FORCE
	@$(call hash_inputs,$(TILE)/2_2_scan.odb $(TILE_SDC) $(TILE_SETTINGS) \
	  flow/tile/global_place.tcl,$(TOOL_VERSIONS))

$(TILE)/3_1_global_place.odb: $(TILE)/global_place.stamp
	$(call pnr_stage,flow/tile/global_place.tcl,$(TILE)/logs/3_1_global_place.log)

# Spare islands by the control logic, and the list of spare instances.
$(TILE)/spares.stamp: $(TILE)/3_1_global_place.odb FORCE
	@$(call hash_inputs,$(TILE)/3_1_global_place.odb $(TILE_SDC) $(TILE_SETTINGS) \
	  flow/tile/spares.tcl flow/common/spares.tcl,$(TOOL_VERSIONS))

$(TILE)/3_1_spares.odb: $(TILE)/spares.stamp
	$(call pnr_stage,flow/tile/spares.tcl,$(TILE)/logs/3_1_spares.log)
	@grep -h "^spares" $(TILE)/logs/3_1_spares.log

$(TILE)/reports/spares.tsv: $(TILE)/3_1_spares.odb ;

$(TILE)/reports/spares_place.tsv: $(TILE)/3_2_place.odb ;

$(TILE)/place.stamp: $(TILE)/3_1_spares.odb FORCE
	@$(call hash_inputs,$(TILE)/3_1_spares.odb $(TILE_SDC) $(TILE_SETTINGS) \
	  flow/tile/place.tcl flow/common/spares.tcl,$(TOOL_VERSIONS))

$(TILE)/3_2_place.odb: $(TILE)/place.stamp
	$(call pnr_stage,flow/tile/place.tcl,$(TILE)/logs/3_place.log)
	@sed -n '/^timing of 3_2_place/,/^cells /p' $(TILE)/logs/3_place.log

$(TILE)/stitch.stamp: $(TILE)/3_2_place.odb FORCE
	@$(call hash_inputs,$(TILE)/3_2_place.odb $(TILE)/reports/spares.tsv $(TILE)/reports/spares_place.tsv \
	  $(TILE_SDC) $(TILE_SETTINGS) \
	  flow/tile/stitch.tcl flow/common/scan_stitch.tcl,$(TOOL_VERSIONS))

$(TILE)/3_3_stitch.odb: $(TILE)/stitch.stamp
	$(call pnr_stage,flow/tile/stitch.tcl,$(TILE)/logs/3_3_stitch.log)
	@grep -h "^scan chain" $(TILE)/logs/3_3_stitch.log

$(TILE)/3_3_stitch.v $(TILE)/reports/scan_chains.txt: $(TILE)/3_3_stitch.odb ;

TILE_CORNER_SETTINGS := $(TILE_SETTINGS) flow/common/corners.tcl constraints/cpr_tile_shift.sdc

$(TILE)/cts.stamp: $(TILE)/3_3_stitch.odb FORCE
	@$(call hash_inputs,$(TILE)/3_3_stitch.odb $(TILE_SDC) $(TILE_CORNER_SETTINGS) \
	  $(TILE)/reports/spares.tsv $(TILE)/reports/spares_place.tsv flow/tile/cts.tcl flow/common/spares.tcl,$(TOOL_VERSIONS))

$(TILE)/reports/spares_tree.tsv: $(TILE)/4_1_cts.odb ;

$(TILE)/4_1_cts.odb: $(TILE)/cts.stamp
	$(call pnr_stage,flow/tile/cts.tcl,$(TILE)/logs/4_1_cts.log)
	@grep -h "^4_1_\|CTS-0901" $(TILE)/logs/4_1_cts.log

$(TILE)/global_route.stamp: $(TILE)/4_1_cts.odb FORCE
	@$(call hash_inputs,$(TILE)/4_1_cts.odb $(TILE_SDC) $(TILE_CORNER_SETTINGS) \
	  flow/tile/global_route.tcl flow/common/recover.tcl flow/common/hold_trim.tcl,$(TOOL_VERSIONS))

$(TILE)/5_1_grt.odb: $(TILE)/global_route.stamp
	$(call pnr_stage,flow/tile/global_route.tcl,$(TILE)/logs/5_1_grt.log)
	@grep -h "^5_1_\|^recover\|GRT-9010\|overflow" $(TILE)/logs/5_1_grt.log

$(TILE)/route.stamp: $(TILE)/5_1_grt.odb FORCE
	@$(call hash_inputs,$(TILE)/5_1_grt.odb $(TILE_SDC) $(TILE_SETTINGS) \
	  flow/tile/route.tcl,$(TOOL_VERSIONS))

$(TILE)/5_2_route.odb: $(TILE)/route.stamp
	$(call pnr_stage,flow/tile/route.tcl,$(TILE)/logs/5_2_route.log)
	@grep -h "DRT-0199\|^route:" $(TILE)/logs/5_2_route.log | tail -n 2

$(TILE)/final.stamp: $(TILE)/5_2_route.odb FORCE
	@$(call hash_inputs,$(TILE)/5_2_route.odb $(TILE_SDC) $(TILE_SETTINGS) \
	  flow/tile/final.tcl,$(TOOL_VERSIONS))

$(TILE)/final/cpr_tile.odb: $(TILE)/final.stamp
	$(call pnr_stage,flow/tile/final.tcl,$(TILE)/logs/6_final.log)
	@grep -h "^Design area\|^cells " $(TILE)/logs/6_final.log

$(TILE)/final/cpr_tile.def $(TILE)/final/cpr_tile.v $(TILE)/views/cpr_tile.lef: $(TILE)/final/cpr_tile.odb ;

# VIEWS

$(TILE)/views/%.stamp: $(TILE)/final/cpr_tile.odb FORCE
	@$(call hash_inputs,$(TILE)/final/cpr_tile.odb $(TILE_SDC) $(TILE_CORNER_SETTINGS) \
	  flow/common/views.tcl flow/tile/views.tcl,$(TOOL_VERSIONS))

$(TILE)/views/cpr_tile_%.lib: export VIEW_CORNER = $*
$(TILE)/views/cpr_tile_%.lib: $(TILE)/views/%.stamp
	$(call pnr_stage,flow/tile/views.tcl,$(TILE)/logs/6_views_$*.log)
	@grep -h "^final " $(TILE)/logs/6_views_$*.log

$(TILE)/views/cpr_tile_%.spef: $(TILE)/views/cpr_tile_%.lib ;

.PRECIOUS: $(TILE)/views/%.stamp

# PLACED VIEWS

# Stand-ins with an ideal clock, written from the stitched placement for the
# top's CI run. They live in a folder of their own, never in views/.
TILE_PLACED_VIEWS ?= build/ci/cpr_tile_views

$(TILE_PLACED_VIEWS)/%.stamp: $(TILE)/3_3_stitch.odb FORCE
	@$(call hash_inputs,$(TILE)/3_3_stitch.odb $(TILE_SDC) $(TILE_SETTINGS) flow/common/corners.tcl \
	  flow/common/views.tcl flow/tile/placed_views.tcl,$(TOOL_VERSIONS))

$(TILE_PLACED_VIEWS)/cpr_tile_%.lib: export VIEW_CORNER = $*
$(TILE_PLACED_VIEWS)/cpr_tile_%.lib: export PLACED_VIEW_DIR = $(TILE_PLACED_VIEWS)
$(TILE_PLACED_VIEWS)/cpr_tile_%.lib: $(TILE_PLACED_VIEWS)/%.stamp
	$(call pnr_stage,flow/tile/placed_views.tcl,$(TILE_PLACED_VIEWS)/views_$*.log)
	@grep -h "^placed view" $(TILE_PLACED_VIEWS)/views_$*.log

$(TILE_PLACED_VIEWS)/cpr_tile.lef: $(TILE_PLACED_VIEWS)/cpr_tile_SS.lib ;

.PRECIOUS: $(TILE_PLACED_VIEWS)/%.stamp

# GDS

# The cells' GDS is merged into the routed DEF. KLayout finds the LEF files
# from the DEF's folder, so its technology file is written for that folder.
$(TILE)/final/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --reference-dir $(TILE)/final

$(TILE)/final/cpr_tile.gds: $(TILE)/final/cpr_tile.def $(TILE)/final/klayout.lyt
	$(PIN_CPUS) klayout -zz -rd design_name=cpr_tile -rd in_def=$(TILE)/final/cpr_tile.def \
	  -rd in_files="$(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TILE)/final/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TILE)/logs/6_gds.log 2>&1 || { tail -n 20 $(TILE)/logs/6_gds.log; false; }
	@grep -h "ERROR\|Error" $(TILE)/logs/6_gds.log || true

# PICTURE

$(TILE)/cpr_tile.png: export PICTURE_DEF = $(TILE)/final/cpr_tile.def
$(TILE)/cpr_tile.png: export PICTURE_FILE = $@
$(TILE)/cpr_tile.png: export QT_QPA_PLATFORM = offscreen
$(TILE)/cpr_tile.png: $(TILE)/final/cpr_tile.def flow/common/picture.tcl
	$(PIN_CPUS) openroad -threads $(THREADS) -no_init -no_splash -exit flow/common/picture.tcl \
	  > $(TILE)/logs/6_picture.log 2>&1 || { tail -n 20 $(TILE)/logs/6_picture.log; false; }

.PHONY: synth-tile floorplan-tile place-tile stitch-tile cts-tile global-route-tile route-tile views-tile \
  views-tile-placed gds-tile picture-tile check-floorplan-tile clean-tile

synth-tile: $(TILE)/synth/cpr_tile.v
floorplan-tile: $(TILE)/2_2_scan.odb
place-tile: $(TILE)/3_2_place.odb
stitch-tile: $(TILE)/3_3_stitch.odb
cts-tile: $(TILE)/4_1_cts.odb
global-route-tile: $(TILE)/5_1_grt.odb
route-tile: $(TILE)/final/cpr_tile.odb
views-tile: $(foreach corner,SS TT FF,$(TILE)/views/cpr_tile_$(corner).lib)
views-tile-placed: $(foreach corner,SS TT FF,$(TILE_PLACED_VIEWS)/cpr_tile_$(corner).lib)
gds-tile: $(TILE)/final/cpr_tile.gds
picture-tile: $(TILE)/cpr_tile.png

check-floorplan-tile: $(TILE)/2_1_floorplan.odb $(TILE)/3_2_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/tile/settings.tcl \
	  --utilization 0.58 --pin-layer M4 --clock-port clk --top-layer M5 \
	  --floorplan $(TILE)/2_1_floorplan.def --placed $(TILE)/3_2_place.def \
	  --tech-lef $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach vt,RVT LVT SLVT,--liberty $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

# SPARE CELL CHECKS

# The islands of the spare list on the stitched tile: contents, ties, scan
# chains, open outputs and the near and far rules. CHECK_TILE_SPARES takes
# a later DEF of the tile.
CHECK_TILE_SPARES ?= $(TILE)/3_3_stitch.def
TILE_SPARE_CELLS = --settings flow/tile/settings.tcl --chains $(TILE)/reports/scan_chains.txt \
  --spares $(TILE)/reports/spares.tsv --clock-port clk \
  $(foreach vt,R L SL,--lef $(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TILE_SPARE_INPUTS = $(TILE_SPARE_CELLS) --spares $(TILE)/reports/spares_place.tsv

# Logic depth and no-wire slack of each data-path stage of the synthesized
# tile, to compare a synthesis lever with the release before it.
.PHONY: logic-depth-tile
logic-depth-tile: $(TILE)/reports/logic_depth.txt

$(TILE)/reports/logic_depth.txt: $(TILE)/synth/cpr_tile.v scripts/logic_depth.tcl
	@mkdir -p $(@D)
	export DEPTH_NETLIST=$< DEPTH_REPORT=$@; $(call pnr_stage,scripts/logic_depth.tcl,$(TILE)/logs/logic_depth.log)

.PHONY: check-spares-tile check-spares-faults
check-spares-tile: $(TILE)/3_3_stitch.odb
	$(PIN_CPUS) $(PYTHON) scripts/check_spares.py $(TILE_SPARE_INPUTS) --placed $(CHECK_TILE_SPARES)

# The same on the routed tile, with the islands that the tree stage added
# for the clock gates it moved.
.PHONY: check-spares-tile-final
check-spares-tile-final: $(TILE)/final/cpr_tile.odb
	$(PIN_CPUS) $(PYTHON) scripts/check_spares.py $(TILE_SPARE_INPUTS) --spares $(TILE)/reports/spares_tree.tsv \
	  --placed $(TILE)/final/cpr_tile.def

# Bad copies of the tile's inputs, each of which must fail its own check,
# and a patched copy with its used list, which must pass. CI has the tile
# only up to stitching, so these copies start from the spare stage's own
# layout.
check-spares-faults: $(TILE)/3_3_stitch.odb
	$(PIN_CPUS) $(PYTHON) scripts/check_spares_faults.py $(TILE_SPARE_CELLS) \
	  --second-port rst --placed $(TILE)/3_1_spares.def --out $(TILE)/spare_faults

clean-tile:
	rm -rf $(TILE)

# TILE SCAN SHIFT

# Random bits shifted through both chains of the stitched netlist.
# TILE_SHIFT_NETLIST takes another netlist with the same chains.
TILE_SHIFT_NETLIST ?= $(TILE)/3_3_stitch.v

.PHONY: shift-tile
shift-tile: $(TILE)/reports/scan_chains.txt $(TILE_SHIFT_NETLIST)
	$(PYTHON) scripts/scan_shift.py --chains $(TILE)/reports/scan_chains.txt --netlist $(TILE_SHIFT_NETLIST) \
	  --cell-models $(ASAP7)/verilog/stdcell --out $(TILE)/shift
	$(call simulate_netlist,$(TILE)/shift/files.f,scan_shift_tb,$(TILE)/shift/simulation.log)
	@grep -h "^scan shift" $(TILE)/shift/simulation.log

# TILE EQUIVALENCE

# A netlist of the layout against the RTL, with scan_en held at 0 and the
# scan outputs left out of both. The default is the stitched placement;
# TILE_EQUIVALENCE_DB=$(TILE)/final/cpr_tile.odb checks the routed tile, and
# TILE_EQUIVALENCE_NETLIST takes a netlist written the same way.
TILE_EQUIVALENCE := $(TILE)/equivalence
TILE_EQUIVALENCE_DB ?= $(TILE)/3_3_stitch.odb
TILE_EQUIVALENCE_OWN := $(TILE_EQUIVALENCE)/$(notdir $(TILE_EQUIVALENCE_DB:.odb=.v))
TILE_EQUIVALENCE_NETLIST ?= $(TILE_EQUIVALENCE_OWN)

$(TILE_EQUIVALENCE)/in/reference.v: $(TILE_RTL)
	$(call equivalence_reference,cpr_tile,$(TILE_RTL),scan_out,$(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib,$@)

$(TILE_EQUIVALENCE_OWN): export NETLIST_DB = $(TILE_EQUIVALENCE_DB)
$(TILE_EQUIVALENCE_OWN): export NETLIST_DROP_PORTS = scan_out*
$(TILE_EQUIVALENCE_OWN): export NETLIST_OUT = $@
$(TILE_EQUIVALENCE_OWN): $(TILE_EQUIVALENCE_DB) flow/common/netlist_without_ports.tcl
	$(call pnr_stage,flow/common/netlist_without_ports.tcl,$(TILE_EQUIVALENCE)/netlist.log)

.PHONY: equivalence-tile
equivalence-tile: $(TILE_EQUIVALENCE)/in/reference.v $(TILE_EQUIVALENCE_NETLIST) $(TILE)/synth/cpr_tile.v
	rm -rf $(TILE_EQUIVALENCE)/in/stages $(TILE_EQUIVALENCE)/out
	cp -r $(TILE)/synth/stages $(TILE_EQUIVALENCE)/in/stages
	cp $(TILE_EQUIVALENCE_NETLIST) $(TILE_EQUIVALENCE)/in/candidate.v
	@echo "equivalence: $(TILE_EQUIVALENCE_NETLIST) against the RTL"
	@$(call equivalence_check,cpr_tile,$(TILE_EQUIVALENCE),$(call kit_liberty,SS))

# ALL

.PHONY: all
all: place-tile check-floorplan-tile views-tile gds-tile picture-tile

# TOP UNDER CHECK

# The project's checks and the hand-off read the routed top, its sign-off
# run and the design description of its sources. A metal-only change on
# that top is checked by pointing CHECKED_TOP at its build, with its list
# of used spares in CHECKED_USED.
CHECKED_TOP ?= $(TOP)
CHECKED_SIGNOFF ?= build/signoff/cpr_top
CHECKED_CONFIG ?= signoff/cpr_top.toml
CHECKED_DESIGN ?= design.json
CHECKED_USED ?=

# The bench's cases of a design description.
design_value = $(shell $(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); print($(2))" $(1))
design_cases = $(call design_value,$(1),d['bench']['data'][0])
CHECKED_CASES = $(call design_cases,$(CHECKED_DESIGN))

# The typical-corner power and drop runs (see TYPICAL CORNER), which the
# figures read.
SIGNOFF_TILE_TT := build/signoff/cpr_tile-tt
SIGNOFF_TOP_TT ?= $(CHECKED_SIGNOFF)-tt

-include flow/top/top.mk
-include flow/figures.mk
-include flow/power.mk
-include flow/breakdown.mk
-include flow/timed.mk
-include flow/handoff.mk
-include flow/eco/eco.mk
-include flow/eco/metal.mk

# FLOW RULES

# The placed tile must have no unconstrained endpoint and no constraint that
# matches nothing in either mode, legal placement and every supply pin on a net.
TILE_RULES_STAGE ?= 3_3_stitch
RULES_FAIL := unconstrained endpoints|STA-[0-9]+\] .* (not found|does nothing)

.PHONY: check-flow-tile
check-flow-tile: $(TILE)/$(TILE_RULES_STAGE).odb
	@for mode in func shift; do \
	  log=$(TILE)/logs/rules_$$mode.log; \
	  RULES_STAGE=$(TILE_RULES_STAGE) RULES_SDC=constraints/cpr_tile_$$mode.sdc \
	    $(PNR) flow/tile/rules.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  if grep -E '$(RULES_FAIL)' $$log | head -5 | grep .; then \
	    echo "flow rules fail in $$mode: see $$log"; exit 1; \
	  fi; \
	  echo "flow rules pass in $$mode"; \
	done

# The stitched top is held to the same rules, and also to a supply grid in
# one piece and to chains that keep to one clock each. A log that stops
# before its last line fails.
TOP_RULES_STAGE ?= 3_3_stitch

.PHONY: check-flow-top
check-flow-top: $(TOP)/$(TOP_RULES_STAGE).odb
	@mkdir -p $(TOP)/logs
	@for mode in func shift; do \
	  log=$(TOP)/logs/rules_$$mode.log; \
	  RULES_STAGE=$(TOP_RULES_STAGE) RULES_SDC=constraints/cpr_top_$$mode.sdc \
	    $(PNR) flow/top/rules.tcl > $$log 2>&1 || { tail -n 20 $$log; exit 1; }; \
	  if grep -E '$(RULES_FAIL)' $$log | head -5 | grep .; then \
	    echo "flow rules fail in $$mode: see $$log"; exit 1; \
	  fi; \
	  grep -q "^flow rules: done" $$log || { echo "flow rules end early in $$mode: see $$log"; exit 1; }; \
	  grep -h "^scan flops" $$log; \
	  echo "flow rules pass in $$mode"; \
	done

# TOP FLOORPLAN CHECK

# The specification's arrangement, channel, layer and scan targets, on the
# stitched top.
CHECK_TOP_PLACED ?= $(TOP)/3_3_stitch.def
CHECK_TOP_CHAINS ?= $(TOP)/reports/scan_chains.txt

# The 2.0 outline from the grade's own synthesis at 58% starting
# utilization: a tile die of 59.13 um square (3,496 um2) and a top of
# 317.034 x 253.530 um (80,378 um2), rounded up.
TOP_MAX_DIE_AREA := 80400
TILE_MAX_DIE_AREA := 3500

.PHONY: check-floorplan-top
check-floorplan-top: $(CHECK_TOP_PLACED) $(CHECK_TOP_CHAINS)
	$(PYTHON) scripts/check_floorplan_top.py --settings flow/top/settings.tcl \
	  --placed $(CHECK_TOP_PLACED) --chains $(CHECK_TOP_CHAINS) \
	  --tech-lef $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  --tile-lef $(TOP_TILE_LEF) $(foreach lef,$(TOP_SRAM_LEFS),--sram-lef $(lef)) \
	  $(foreach vt,RVT LVT SLVT,--liberty $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	  --max-channel 12 --top-layer M7 --tile-layer M5 --max-die-area $(TOP_MAX_DIE_AREA) --max-tile-area $(TILE_MAX_DIE_AREA) \
	  --tile-chains 2 --synchronizer-stage '*_sync.stage1*'

# TOP SPARE CELL CHECK

# The same checks of the top's islands, with the tile and SRAM views for
# the macros' pins.
CHECK_TOP_SPARES ?= $(TOP)/3_3_stitch.def

TOP_SPARE_INPUTS = --settings flow/top/settings.tcl --chains $(CHECK_TOP_CHAINS) \
  --spares $(TOP)/reports/spares.tsv --spares $(TOP)/reports/spares_place.tsv --clock-port clk --clock-port pclk \
  $(foreach vt,R L SL,--lef $(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --lef $(TOP_TILE_LEF) $(foreach lef,$(TOP_SRAM_LEFS),--lef $(lef))

.PHONY: check-spares-top check-spares-top-final
# The stitched top's islands were sited by the control registers, and the
# tree and repair later move and add the cones' drivers, so the stitched
# layout is measured from the registers, and the distances from the drivers
# are printed. The routed levels are judged from the drivers.
check-spares-top: $(CHECK_TOP_SPARES) $(CHECK_TOP_CHAINS) $(TOP)/reports/spares.tsv
	$(PIN_CPUS) $(PYTHON) scripts/check_spares.py $(TOP_SPARE_INPUTS) --placed $(CHECK_TOP_SPARES) --near-from registers

# The routed top, with the islands that the tree stage and global routing
# added. A patched top is checked against the list of the spares that its
# fix used, for example
#   make check-spares-top-final SPARES_TOP_FINAL=PATCHED.def SPARES_USED=USED.tsv
SPARES_TOP_FINAL ?= $(CHECKED_TOP)/final/cpr_top.def
SPARES_USED ?= $(CHECKED_USED)

#
# Measured from their drivers, three cones of the routed top lie beyond the
# near rule, and the base layers of 2.1 take no new island. The
# specification lists them as not fixable in metal alone, and the check
# reports them apart; a listed driver within reach fails as a stale entry.
SPARES_OUT_OF_REACH := flow/top/spares_out_of_reach.tsv

check-spares-top-final: $(SPARES_TOP_FINAL) $(CHECK_TOP_CHAINS) $(SPARES_USED) $(SPARES_OUT_OF_REACH)
	$(PIN_CPUS) $(PYTHON) scripts/check_spares.py $(TOP_SPARE_INPUTS) --spares $(TOP)/reports/spares_tree.tsv \
	  --spares $(TOP)/reports/spares_route.tsv --placed $(SPARES_TOP_FINAL) $(if $(SPARES_USED),--used $(SPARES_USED)) \
	  --out-of-reach $(SPARES_OUT_OF_REACH)

# The same copies of both routed levels with all their lists. A case whose
# check already fails on the level itself is reported as not shown.
.PHONY: check-spares-faults-final
check-spares-faults-final: $(TILE)/final/cpr_tile.odb $(TOP)/final/cpr_top.odb $(CHECK_TOP_CHAINS)
	$(PIN_CPUS) $(PYTHON) scripts/check_spares_faults.py $(TILE_SPARE_INPUTS) --spares $(TILE)/reports/spares_tree.tsv \
	  --second-port rst --placed $(TILE)/final/cpr_tile.def --out $(TILE)/spare_faults_final; \
	  tile=$$?; $(PIN_CPUS) $(PYTHON) scripts/check_spares_faults.py $(TOP_SPARE_INPUTS) \
	  --spares $(TOP)/reports/spares_tree.tsv --spares $(TOP)/reports/spares_route.tsv \
	  --second-port rst_n --placed $(TOP)/final/cpr_top.def --out $(TOP)/spare_faults_final && exit $$tile

# CONTINUOUS INTEGRATION

# The top synthesized with the tile as a black box without views, for an
# early check that needs no tile layout. CI checks the placed top instead.
$(TOP)/early/files.f: FORCE
	@$(call write_if_changed,$(TOP_RTL) rtl/cpr_tile.sv)

$(TOP)/early.stamp: $(TOP)/early/files.f FORCE
	@$(call hash_inputs,$(TOP_RTL) rtl/cpr_tile.sv $(TOP)/early/files.f $(TOP_SDC) \
	  $(SYNTHESIS_SCRIPT) $(TOP_SRAM_LIBS) flow/common/kit.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(TOP)/early/cpr_top.v: $(TOP)/early.stamp $(TOP)/early/files.f
	$(call synthesize,cpr_top,$(TOP)/early/files.f,$(TOP_SDC),$(TOP)/early,\
	  -blackbox cpr_tile $(foreach lib,$(TOP_SRAM_LIBS),-lib $(lib)))

.PHONY: synth-top-early ci
synth-top-early: $(TOP)/early/cpr_top.v

# The top through stitching on the tile's placed views, in a folder of its
# own, so that the top's real build and the tile's routed views stay as
# they are.
CI_TOP := build/ci/cpr_top
CI_TOP_VARIABLES := TOP=$(CI_TOP) TOP_TILE_LEF=$(TILE_PLACED_VIEWS)/cpr_tile.lef \
  TOP_TILE_LIB=$(TILE_PLACED_VIEWS)/cpr_tile_SS.lib TOP_TILE_LIB_FF=$(TILE_PLACED_VIEWS)/cpr_tile_FF.lib

.PHONY: stitch-top-ci check-floorplan-top-ci check-spares-top-ci check-flow-top-ci early-top-ci
stitch-top-ci: views-tile-placed
	$(MAKE) $(CI_TOP_VARIABLES) stitch-top

check-floorplan-top-ci: stitch-top-ci
	$(MAKE) $(CI_TOP_VARIABLES) check-floorplan-top

check-spares-top-ci: stitch-top-ci
	$(MAKE) $(CI_TOP_VARIABLES) check-spares-top

check-flow-top-ci: stitch-top-ci
	$(MAKE) $(CI_TOP_VARIABLES) check-flow-top

# The sign-off command's early run on the stitched top, with the tile's
# placed views in place of the routed ones.
early-top-ci: stitch-top-ci
	$(PIN_CPUS) signoff run signoff/cpr_top.toml --early $(CI_TOP)/3_3_stitch.def \
	  -D tile_views=$(TILE_PLACED_VIEWS) -j 3

ci:
	bash scripts/ci.sh

# RELEASES

# A release rebuilds from its own commit: make rebuild-release COMMIT=...
# checks it out into a worktree under build/rebuild and runs that release's
# own make signoff there from an empty build folder. Nothing of this
# checkout's make reaches it: the release reads its own tools include,
# constraints and limits. The rebuilds already under build/rebuild are linked
# into its build/rebuild, so that its drop-in check finds the release it
# replaces; its own layouts still start from nothing.
REBUILD := build/rebuild
COMMIT ?=
REBUILD_CPUS ?= 8-14

.PHONY: rebuild-release
rebuild-release:
	@test -n "$(COMMIT)" || { echo "COMMIT must name the release's commit"; false; }
	@commit=$$(git rev-parse --short=7 "$(COMMIT)^{commit}") && work=$(REBUILD)/$$commit && \
	  mkdir -p $(REBUILD) && { git worktree remove --force $$work 2> /dev/null || rm -rf $$work; } && \
	  git worktree prune && git worktree add --detach $$work $$commit && \
	  mkdir -p $$work/build/rebuild && \
	  for other in $(REBUILD)/*; do { test -d "$$other" && test "$$other" != "$$work" && \
	    ln -sfn "$$(realpath $$other)" $$work/build/rebuild/; } || true; done && \
	  echo "rebuild of $$commit in $$work, make signoff on cores $(REBUILD_CPUS)" && \
	  env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u PERIOD_NS -u THREADS CPUS=$(REBUILD_CPUS) \
	    taskset -c $(REBUILD_CPUS) $(MAKE) -C $$work signoff > $(REBUILD)/$$commit.log 2>&1; \
	  status=$$?; \
	  grep -h "^SIGNOFF \|^signoff run" $(REBUILD)/$$commit.log; \
	  echo "rebuild of $$commit: make signoff ended with $$status"; exit $$status

# DROP-IN

# The tile's and the top's LEF against those of the release they replace,
# rebuilt with make rebuild-release COMMIT=$(DROP_IN_RELEASE): outline, pin
# names, order and shapes. Against 2.2, whose top was the routed 2.1 top
# changed in metal alone, set DROP_IN_RELEASE=e866a6f,
# DROP_IN_TOP=build/cpr_top_2_2 and DROP_IN_VIEWS_GOAL=views-top-2-2.
DROP_IN_RELEASE ?= 1cb475b
DROP_IN_WORK = $(REBUILD)/$(shell git rev-parse --short=7 "$(DROP_IN_RELEASE)^{commit}")
DROP_IN_TOP ?= build/cpr_top
DROP_IN_VIEWS_GOAL ?= views-top

.PHONY: check-drop-in
check-drop-in: views-tile views-top
	@test -f $(DROP_IN_WORK)/$(DROP_IN_TOP)/final/cpr_top.odb || \
	  { echo "no rebuild of $(DROP_IN_RELEASE): make rebuild-release COMMIT=$(DROP_IN_RELEASE)"; false; }
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL CPUS=$(CPUS) $(MAKE) -C $(DROP_IN_WORK) $(DROP_IN_VIEWS_GOAL) \
	  > $(DROP_IN_WORK).views.log 2>&1
	@mkdir -p $(FIGURES)
	@set -o pipefail; { $(PYTHON) scripts/compare_lef.py --reference $(DROP_IN_WORK)/build/cpr_tile/views/cpr_tile.lef \
	  --candidate $(TILE)/views/cpr_tile.lef && \
	  $(PYTHON) scripts/compare_lef.py --reference $(DROP_IN_WORK)/$(DROP_IN_TOP)/views/cpr_top.lef \
	  --candidate $(CHECKED_TOP)/views/cpr_top.lef; } | tee $(FIGURES)/drop_in.txt

# SIGN-OFF

# Every level from RTL to GDS, the sign-off command on the tile and then on
# the top, and the project's own checks. A level that is open, with every
# item that failed on signoff/pending, lets the flow go on, so that the
# rest is still built and judged; only SIGNOFF PASS at both levels signs
# the release off, and the last step fails otherwise. SIGNOFF_FLAGS takes
# --record or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_LOG := build/signoff/make

.PHONY: signoff signoff-tile signoff-top project-checks
# The figures read the sign-off reports, so each level's own checks follow
# its sign-off.
signoff: signoff-top
	$(MAKE) project-checks check-drop-in
	$(MAKE) fix-budget metal-trial-check handoff
	@for level in cpr_tile cpr_top; do tail -n 1 $(SIGNOFF_LOG)/$$level.log; done
	@for level in cpr_tile cpr_top; do tail -n 1 $(SIGNOFF_LOG)/$$level.log | grep -q "^SIGNOFF PASS" || \
	  { echo "not signed off: $$level is open"; exit 1; }; done

signoff-tile: all
	@mkdir -p $(SIGNOFF_LOG)
	signoff run signoff/cpr_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) | tee $(SIGNOFF_LOG)/cpr_tile.log
	@tail -n 1 $(SIGNOFF_LOG)/cpr_tile.log | grep -q "^SIGNOFF PASS\|^SIGNOFF OPEN"

signoff-top: signoff-tile gds-top picture-top
	$(MAKE) check-bump-sources
	signoff run signoff/cpr_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) | tee $(SIGNOFF_LOG)/cpr_top.log
	@tail -n 1 $(SIGNOFF_LOG)/cpr_top.log | grep -q "^SIGNOFF PASS\|^SIGNOFF OPEN"

# The chains are shifted through the routed netlists here, with the tree,
# hold and repair buffers in them; CI shifts the stitched ones.
project-checks: all gds-top
	$(MAKE) shift-tile shift-top TILE_SHIFT_NETLIST=$(TILE)/final/cpr_tile.v TOP_SHIFT_NETLIST=$(CHECKED_TOP)/final/cpr_top.v \
	  TOP_SHIFT_CHAINS=$(CHECKED_TOP)/reports/scan_chains.txt TOP_SHIFT_DIR=$(CHECKED_TOP)/shift
	$(MAKE) four-state check-floorplan-tile check-floorplan-top check-spares-tile-final check-spares-top-final figures flat-timing \
	  power-workloads toggle-check latency-netlist cell-accounting clock-budget risk-paths
	LATENCY_DESIGN=$(CHECKED_DESIGN) bash scripts/decision_latency.sh

# BUMPS

# The top's grid is fed at the DSP's bumps, whose array is derived in the
# specification (IR drop). The feed points on the M9 straps are committed
# with the top's sign-off configuration and regenerated from the routed top.
BUMP_PITCH := 43.2
BUMP_PAD := 20
BUMP_SPACING := 2
BUMP_ORIGIN := 12.1 15.66
BUMP_SOURCES := signoff/cpr_top_bumps.toml

bump_sources = $(PIN_CPUS) $(PYTHON) scripts/bump_sources.py $(TOP)/final/cpr_top.def --pitch $(BUMP_PITCH) \
  --pad $(BUMP_PAD) --spacing $(BUMP_SPACING) --origin $(BUMP_ORIGIN) --out $(1)

.PHONY: bump-sources check-bump-sources
bump-sources: $(TOP)/final/cpr_top.def
	$(call bump_sources,$(BUMP_SOURCES))

# A grid change moves the straps, so the committed points must be the ones
# that the routed top gives now.
check-bump-sources: $(TOP)/final/cpr_top.def
	@mkdir -p $(TOP)/bumps
	@$(call bump_sources,$(TOP)/bumps/cpr_top_bumps.toml)
	@diff -q $(BUMP_SOURCES) $(TOP)/bumps/cpr_top_bumps.toml > /dev/null || \
	  { echo "$(BUMP_SOURCES) differs from the routed top's straps: run make bump-sources"; exit 1; }
	@echo "bump sources: $(BUMP_SOURCES) matches the routed top"

# TYPICAL CORNER

# Sign-off judges power and drop at SS. The same two checks at TT run from
# the same configurations with the corner changed. The top counts each tile
# copy with its tile's run's power only when that run passed in full, and a
# full tile run at TT fails its record, which holds SS figures; with the
# tile's power,ir run alone the top's drop left the tiles' 49 mW out. The
# top's typical run therefore names the tile's TT power in a configuration
# written here, which includes the top's own.
SIGNOFF_TOP_TT_CONFIG ?= $(CHECKED_SIGNOFF)_tt.toml
SIGNOFF_TYPICAL_JOBS ?= 4

$(SIGNOFF_TILE_TT)/report.json: $(TILE)/final/cpr_tile.def signoff/cpr_tile.toml
	$(PIN_CPUS) signoff run signoff/cpr_tile.toml -D corner=TT --only power,ir --out $(SIGNOFF_TILE_TT) \
	  -j $(SIGNOFF_TYPICAL_JOBS)

$(SIGNOFF_TOP_TT_CONFIG): $(SIGNOFF_TILE_TT)/report.json $(CHECKED_CONFIG)
	$(PYTHON) -c "import json, sys; power = json.load(open(sys.argv[1]))['figures']['power_mw']; \
	  print('# Written by make from ' + sys.argv[1] + '.'); print('include = \"' + sys.argv[2] + '\"'); \
	  print('[power]'); print('macro_mw.cpr_tile = %.6f' % power)" $< $(CHECKED_CONFIG) > $@.new && mv $@.new $@

$(SIGNOFF_TOP_TT)/report.json: $(SIGNOFF_TOP_TT_CONFIG) $(CHECKED_TOP)/final/cpr_top.def $(CHECKED_CONFIG) \
    $(BUMP_SOURCES)
	$(PIN_CPUS) signoff run $(SIGNOFF_TOP_TT_CONFIG) -D corner=TT -D tile_signoff=$(notdir $(SIGNOFF_TILE_TT)) \
	  --only power,ir --out $(SIGNOFF_TOP_TT) -j $(SIGNOFF_TYPICAL_JOBS)

.PHONY: signoff-typical
signoff-typical: $(SIGNOFF_TOP_TT)/report.json

# FOUR-STATE RESET CHECK

# The bench's reset, idle and holdover runs in a four-state simulation from unknown
# flops: an output that stays unknown after reset fails the bench's checks.
FOUR_STATE ?= build/four_state
FOUR_STATE_RUNS := resets idle holdover
FOUR_STATE_DESIGN ?= $(CHECKED_DESIGN)
FOUR_STATE_BENCH ?= tb/cpr_top_tb.sv
FOUR_STATE_PLUSARGS ?= +cases=$(call design_cases,$(FOUR_STATE_DESIGN))

$(FOUR_STATE)/files.f: FORCE
	@$(call write_if_changed,$(call design_value,$(FOUR_STATE_DESIGN),' '.join(d['files'])) \
	  sim/fakeram7_128x64.sv sim/fakeram_256x64.sv $(FOUR_STATE_BENCH) $(KIT_SEQUENTIAL_MODEL))

.PHONY: four-state
four-state: $(FOUR_STATE)/files.f
	@for run in $(FOUR_STATE_RUNS); do \
	  log=$(FOUR_STATE)/$$run.log; \
	  $(call simulate_rtl,$(FOUR_STATE)/files.f,cpr_top_tb,+test=$$run +seed=2 $(FOUR_STATE_PLUSARGS) +period_ns=$(PERIOD_NS),$$log); \
	  if grep -q "BENCH FAIL" $$log || ! grep -q "BENCH PASS" $$log; then \
	    echo "four-state $$run: fail, see $$log"; exit 1; \
	  fi; \
	  echo "four-state $$run: pass"; \
	done
