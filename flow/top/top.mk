# TOP

TOP := build/cpr_top
# A run on stand-in tile views gives a folder of its own as TOP.
export TOP_BUILD_DIR = $(TOP)
TOP_SDC := constraints/cpr_top_func.sdc
TOP_SETTINGS := flow/top/settings.tcl flow/common/kit.tcl flow/common/stage.tcl tools/tools.mk \
  $(wildcard $(FLOW_HOOKS)/*.tcl)

# The tile is one hardened view, from its own flow. The shift test and
# flat timing read its routed netlist and parasitics too. Each can point at
# a copy, so that a top run leaves the tile's flow alone.
TOP_TILE_LEF ?= $(TILE)/views/cpr_tile.lef
TOP_TILE_LIB ?= $(TILE)/views/cpr_tile_SS.lib
TOP_TILE_LIB_FF ?= $(TILE)/views/cpr_tile_FF.lib
TOP_TILE_GDS ?= $(TILE)/final/cpr_tile.gds
TOP_TILE_NETLIST ?= $(TILE)/final/cpr_tile.v
TOP_TILE_SPEF_SS ?= $(TILE)/views/cpr_tile_SS.spef
TOP_TILE_SPEF_FF ?= $(TILE)/views/cpr_tile_FF.spef
export TOP_TILE_LEF TOP_TILE_LIB TOP_TILE_LIB_FF TOP_TILE_NETLIST TOP_TILE_SPEF_SS TOP_TILE_SPEF_FF

TOP_SRAM_LIBS := $(ASAP7)/lib/NLDM/fakeram7_128x64.lib $(ASAP7)/lib/NLDM/fakeram_256x64.lib
TOP_SRAM_LEFS := $(ASAP7)/lef/fakeram7_128x64.lef $(ASAP7)/lef/fakeram_256x64.lef

# Every RTL file but the tile's own, with the common ones first.
TOP_COMMON_RTL := rtl/cpr_pkg.sv rtl/cpr_clock_gate.sv
TOP_RTL := $(TOP_COMMON_RTL) $(filter-out $(TILE_RTL),$(sort $(wildcard rtl/*.sv)))

# SYNTHESIS

$(TOP)/synth/files.f: FORCE
	@$(call write_if_changed,$(TOP_RTL))

# The top is synthesized against the timing view of the release 2.0 tile,
# so that a new tile layout leaves the top's netlist, and with it its pin
# placement, as 2.0 had them. The layout stages read the tile's own views.
TOP_SYNTHESIS_TILE_LIB := flow/top/cpr_tile_2_0_SS.lib

$(TOP)/synth.stamp: $(TOP)/synth/files.f FORCE
	@$(call hash_inputs,$(TOP_RTL) $(TOP)/synth/files.f $(TOP_SDC) $(SYNTHESIS_SCRIPT) \
	  $(TOP_SRAM_LIBS) $(TOP_SYNTHESIS_TILE_LIB) flow/common/kit.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(TOP)/synth/cpr_top.v: $(TOP)/synth.stamp $(TOP)/synth/files.f
	$(call synthesize,cpr_top,$(TOP)/synth/files.f,$(TOP_SDC),$(TOP)/synth,\
	  $(foreach lib,$(TOP_SRAM_LIBS) $(TOP_SYNTHESIS_TILE_LIB),-lib $(lib)))
	@grep -h "FLOW-040\|FLOW-046" $(TOP)/synth/synth.log
	@cat $(TOP)/synth/vt.rpt

# FLOORPLAN

$(TOP)/floorplan.stamp: $(TOP)/synth/cpr_top.v $(TOP_TILE_LEF) $(TOP_TILE_LIB) FORCE
	@$(call hash_inputs,$(TOP)/synth/cpr_top.v $(TOP_SDC) $(TOP_SETTINGS) $(TOP_TILE_LEF) \
	  $(TOP_TILE_LIB) $(TOP_SRAM_LEFS) $(TOP_SRAM_LIBS) flow/top/floorplan.tcl \
	  flow/top/macros.tcl flow/top/pins.tcl flow/top/pins_2_x.tsv flow/top/grid.tcl,$(TOOL_VERSIONS))

$(TOP)/2_1_floorplan.odb: $(TOP)/floorplan.stamp
	$(call pnr_stage,flow/top/floorplan.tcl,$(TOP)/logs/2_1_floorplan.log)
	@grep -h "^Die\|^Channel\|^Strip\|^pins:" $(TOP)/logs/2_1_floorplan.log

$(TOP)/scan.stamp: $(TOP)/2_1_floorplan.odb FORCE
	@$(call hash_inputs,$(TOP)/2_1_floorplan.odb $(TOP_SDC) $(TOP_SETTINGS) $(TOP_TILE_LIB) \
	  $(TOP_SRAM_LIBS) flow/top/scan.tcl flow/common/scan_swap.tcl,$(TOOL_VERSIONS))

$(TOP)/2_2_scan.odb: $(TOP)/scan.stamp
	$(call pnr_stage,flow/top/scan.tcl,$(TOP)/logs/2_2_scan.log)
	@grep -h "^scan swap" $(TOP)/logs/2_2_scan.log

# PLACEMENT

$(TOP)/global_place.stamp: $(TOP)/2_2_scan.odb FORCE
	@$(call hash_inputs,$(TOP)/2_2_scan.odb $(TOP_SDC) $(TOP_SETTINGS) $(TOP_TILE_LIB) \
	  $(TOP_SRAM_LIBS) flow/top/global_place.tcl flow/top/regions.tcl,$(TOOL_VERSIONS))

$(TOP)/3_1_global_place.odb: $(TOP)/global_place.stamp
	$(call pnr_stage,flow/top/global_place.tcl,$(TOP)/logs/3_1_global_place.log)

# Spare islands by the control logic, and the list of spare instances.
$(TOP)/spares.stamp: $(TOP)/3_1_global_place.odb FORCE
	@$(call hash_inputs,$(TOP)/3_1_global_place.odb $(TOP_SDC) $(TOP_SETTINGS) $(TOP_TILE_LIB) \
	  $(TOP_SRAM_LIBS) flow/top/spares.tcl flow/common/spares.tcl,$(TOOL_VERSIONS))

$(TOP)/3_1_spares.odb: $(TOP)/spares.stamp
	$(call pnr_stage,flow/top/spares.tcl,$(TOP)/logs/3_1_spares.log)
	@grep -h "^spares" $(TOP)/logs/3_1_spares.log

$(TOP)/reports/spares.tsv: $(TOP)/3_1_spares.odb ;

$(TOP)/reports/spares_place.tsv: $(TOP)/3_2_place.odb ;

$(TOP)/place.stamp: $(TOP)/3_1_spares.odb FORCE
	@$(call hash_inputs,$(TOP)/3_1_spares.odb $(TOP_SDC) $(TOP_SETTINGS) $(TOP_TILE_LIB) \
	  $(TOP_SRAM_LIBS) flow/top/place.tcl flow/common/spares.tcl,$(TOOL_VERSIONS))

$(TOP)/3_2_place.odb: $(TOP)/place.stamp
	$(call pnr_stage,flow/top/place.tcl,$(TOP)/logs/3_place.log)
	@sed -n '/^timing of 3_2_place/,/^cells /p' $(TOP)/logs/3_place.log
	@grep -h "^own cells" $(TOP)/logs/3_place.log

# SCAN STITCHING

$(TOP)/stitch.stamp: $(TOP)/3_2_place.odb FORCE
	@$(call hash_inputs,$(TOP)/3_2_place.odb $(TOP)/reports/spares.tsv $(TOP)/reports/spares_place.tsv $(TOP_SDC) $(TOP_SETTINGS) $(TOP_TILE_LIB) \
	  $(TOP_SRAM_LIBS) flow/top/stitch.tcl flow/common/scan_stitch.tcl,$(TOOL_VERSIONS))

$(TOP)/3_3_stitch.odb: $(TOP)/stitch.stamp
	$(call pnr_stage,flow/top/stitch.tcl,$(TOP)/logs/3_3_stitch.log)
	@grep -h "^scan chain" $(TOP)/logs/3_3_stitch.log
	@sed -n '/^timing of 3_3_stitch/,/^cells /p' $(TOP)/logs/3_3_stitch.log

$(TOP)/3_3_stitch.v $(TOP)/reports/scan_chains.txt: $(TOP)/3_3_stitch.odb ;

# CLOCK TREE

TOP_CORNER_SETTINGS := $(TOP_SETTINGS) flow/common/corners.tcl $(TOP_TILE_LIB_FF) constraints/cpr_top_shift.sdc

$(TOP)/cts.stamp: $(TOP)/3_3_stitch.odb $(TOP_TILE_LIB_FF) FORCE
	@$(call hash_inputs,$(TOP)/3_3_stitch.odb $(TOP_SDC) $(TOP_CORNER_SETTINGS) $(TOP_TILE_LIB) \
	  $(TOP_SRAM_LIBS) $(TOP)/reports/spares.tsv $(TOP)/reports/spares_place.tsv flow/top/cts.tcl \
	  flow/common/spares.tcl,$(TOOL_VERSIONS))

$(TOP)/reports/spares_tree.tsv: $(TOP)/4_1_cts.odb ;

$(TOP)/4_1_cts.odb: $(TOP)/cts.stamp
	$(call pnr_stage,flow/top/cts.tcl,$(TOP)/logs/4_1_cts.log)
	@grep -h "^clock \|^4_1_" $(TOP)/logs/4_1_cts.log

# ROUTING

$(TOP)/global_route.stamp: $(TOP)/4_1_cts.odb FORCE
	@$(call hash_inputs,$(TOP)/4_1_cts.odb $(TOP_SDC) $(TOP_CORNER_SETTINGS) $(TOP_TILE_LIB) \
	  $(TOP_SRAM_LIBS) $(TOP)/reports/spares.tsv $(TOP)/reports/spares_place.tsv \
	  $(TOP)/reports/spares_tree.tsv flow/top/timing.tcl flow/top/global_route.tcl \
	  flow/common/spares.tcl flow/common/recover.tcl,$(TOOL_VERSIONS))

$(TOP)/reports/spares_route.tsv: $(TOP)/5_1_grt.odb ;

$(TOP)/5_1_grt.odb: $(TOP)/global_route.stamp
	$(call pnr_stage,flow/top/global_route.tcl,$(TOP)/logs/5_1_grt.log)
	@grep -h "^5_1_\|^recover\|GRT-9010\|overflow" $(TOP)/logs/5_1_grt.log

$(TOP)/route.stamp: $(TOP)/5_1_grt.odb FORCE
	@$(call hash_inputs,$(TOP)/5_1_grt.odb $(TOP_SDC) $(TOP_SETTINGS) $(TOP_TILE_LIB) \
	  $(TOP_SRAM_LIBS) flow/top/route.tcl,$(TOOL_VERSIONS))

$(TOP)/5_2_route.odb: $(TOP)/route.stamp
	$(call pnr_stage,flow/top/route.tcl,$(TOP)/logs/5_2_route.log)
	@grep -h "DRT-0199\|^route:" $(TOP)/logs/5_2_route.log | tail -n 2

# REPAIR AFTER ROUTING

# The last misses, on the extracted wires of the routed top.
$(TOP)/repair_routed.stamp: $(TOP)/5_2_route.odb FORCE
	@$(call hash_inputs,$(TOP)/5_2_route.odb $(TOP_SDC) $(TOP_CORNER_SETTINGS) $(TOP_TILE_LIB) \
	  $(TOP_SRAM_LIBS) flow/top/timing.tcl flow/common/hold_trim.tcl flow/top/repair_routed.tcl,$(TOOL_VERSIONS))

$(TOP)/5_3_repair.odb: $(TOP)/repair_routed.stamp
	$(call pnr_stage,flow/top/repair_routed.tcl,$(TOP)/logs/5_3_repair.log)
	@grep -h "^5_3_\|^repair after routing\|DRT-0199\|^route:" $(TOP)/logs/5_3_repair.log | tail -n 5

# FINAL

$(TOP)/final.stamp: $(TOP)/5_3_repair.odb FORCE
	@$(call hash_inputs,$(TOP)/5_3_repair.odb $(TOP_SDC) $(TOP_CORNER_SETTINGS) $(TOP_TILE_LIB) \
	  $(TOP_SRAM_LIBS) flow/top/timing.tcl flow/top/final.tcl,$(TOOL_VERSIONS))

$(TOP)/final/cpr_top.odb: $(TOP)/final.stamp
	$(call pnr_stage,flow/top/final.tcl,$(TOP)/logs/6_final.log)
	@grep -h "^final \|^Design area\|^cells " $(TOP)/logs/6_final.log

$(TOP)/final/cpr_top.def $(TOP)/final/cpr_top.v: $(TOP)/final/cpr_top.odb ;

# GDS

# The cells', the tile's and the SRAMs' layouts are merged into the routed
# DEF. The kit ships no layout of either SRAM, so both stay empty cells
# with their LEF pins.
$(TOP)/final/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt $(TOP_TILE_LEF)
	@mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(TOP_SRAM_LEFS) $(TOP_TILE_LEF) --reference-dir $(TOP)/final

$(TOP)/final/cpr_top.gds: export GDS_ALLOW_EMPTY = fakeram.*
$(TOP)/final/cpr_top.gds: $(TOP)/final/cpr_top.def $(TOP)/final/klayout.lyt $(TOP_TILE_GDS)
	$(PIN_CPUS) klayout -zz -rd design_name=cpr_top -rd in_def=$(TOP)/final/cpr_top.def \
	  -rd in_files="$(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_TILE_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP)/final/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/logs/6_gds.log 2>&1 || { tail -n 20 $(TOP)/logs/6_gds.log; false; }
	@grep -h "ERROR\|Error\|WARNING" $(TOP)/logs/6_gds.log || true

# PICTURE

# The display settings need the viewer, which -gui starts off screen.
$(TOP)/cpr_top.png: export PICTURE_DEF = $(TOP)/final/cpr_top.def
$(TOP)/cpr_top.png: export PICTURE_FILE = $@
$(TOP)/cpr_top.png: export QT_QPA_PLATFORM = offscreen
$(TOP)/cpr_top.png: $(TOP)/final/cpr_top.def flow/top/picture.tcl
	$(PIN_CPUS) openroad -gui -threads $(THREADS) -no_init -no_splash -exit flow/top/picture.tcl \
	  > $(TOP)/logs/6_picture.log 2>&1 || { tail -n 20 $(TOP)/logs/6_picture.log; false; }

# FLAT TIMING

# The routed top with the tile's routed netlist and parasitics in each
# copy, one corner a session.
$(TOP)/logs/7_flat_%.log: export FLAT_CORNER = $*
$(TOP)/logs/7_flat_%.log: $(TOP)/final/cpr_top.odb $(TOP_TILE_NETLIST) flow/top/flat.tcl
	$(call pnr_stage,flow/top/flat.tcl,$@.new)
	@mv $@.new $@
	@grep -h "^flat " $@

.PHONY: synth-top floorplan-top place-top stitch-top cts-top global-route-top route-top final-top \
  gds-top picture-top flat-top clean-top

synth-top: $(TOP)/synth/cpr_top.v
floorplan-top: $(TOP)/2_2_scan.odb
place-top: $(TOP)/3_2_place.odb
stitch-top: $(TOP)/3_3_stitch.odb
cts-top: $(TOP)/4_1_cts.odb
global-route-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_2_route.odb
final-top: $(TOP)/final/cpr_top.odb
gds-top: $(TOP)/final/cpr_top.gds
picture-top: $(TOP)/cpr_top.png
flat-top: $(TOP)/logs/7_flat_SS.log $(TOP)/logs/7_flat_FF.log

clean-top:
	rm -rf $(TOP)

# TOP SCAN SHIFT

# Random bits shifted through all nine chains of the stitched netlist, with
# the tile as its routed netlist and the SRAMs as their simulation models.
TOP_SHIFT_NETLIST ?= $(TOP)/3_3_stitch.v
TOP_SHIFT_CHAINS ?= $(TOP)/reports/scan_chains.txt
TOP_SHIFT_DIR ?= $(TOP)/shift

.PHONY: shift-top
shift-top: $(TOP_SHIFT_CHAINS) $(TOP_SHIFT_NETLIST) $(TOP_TILE_NETLIST)
	$(PYTHON) scripts/scan_shift_top.py --chains $(TOP_SHIFT_CHAINS) --netlist $(TOP_SHIFT_NETLIST) \
	  --tile-netlist $(TOP_TILE_NETLIST) --memory-models sim/fakeram7_128x64.sv sim/fakeram_256x64.sv \
	  --cell-models $(ASAP7)/verilog/stdcell --out $(TOP_SHIFT_DIR)
	$(call simulate_netlist,$(TOP_SHIFT_DIR)/files.f,scan_shift_tb,$(TOP_SHIFT_DIR)/simulation.log)
	@grep -h "^scan shift" $(TOP_SHIFT_DIR)/simulation.log

# The pin table of the drop-in outline, from the routed 2.2 top of its
# rebuild. It is committed, and written again only by hand.
PIN_TABLE_SOURCE ?= $(REBUILD)/e866a6f/build/cpr_top_2_2/final/cpr_top.def

.PHONY: pin-table-top
pin-table-top:
	$(PYTHON) scripts/pin_table.py $(PIN_TABLE_SOURCE) --out flow/top/pins_2_x.tsv
