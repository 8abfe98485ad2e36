# TOP

TOP := build/cpr_top
TOP_SDC := constraints/cpr_top_func.sdc
TOP_SETTINGS := flow/top/settings.tcl flow/common/kit.tcl flow/common/stage.tcl tools/tools.mk \
  $(wildcard $(FLOW_HOOKS)/*.tcl)

# The tile is one hardened view, from its own flow.
TOP_TILE_LEF ?= $(TILE)/views/cpr_tile.lef
TOP_TILE_LIB ?= $(TILE)/views/cpr_tile_SS.lib
export TOP_TILE_LEF TOP_TILE_LIB

TOP_SRAM_LIBS := $(ASAP7)/lib/NLDM/fakeram7_128x64.lib $(ASAP7)/lib/NLDM/fakeram_256x64.lib
TOP_SRAM_LEFS := $(ASAP7)/lef/fakeram7_128x64.lef $(ASAP7)/lef/fakeram_256x64.lef

# Every RTL file but the tile's own, with the common ones first.
TOP_COMMON_RTL := rtl/cpr_pkg.sv rtl/cpr_clock_gate.sv
TOP_RTL := $(TOP_COMMON_RTL) $(filter-out $(TILE_RTL),$(sort $(wildcard rtl/*.sv)))

# SYNTHESIS

$(TOP)/synth/files.f: FORCE
	@$(call write_if_changed,$(TOP_RTL))

$(TOP)/synth.stamp: $(TOP)/synth/files.f $(TOP_TILE_LIB) FORCE
	@$(call hash_inputs,$(TOP_RTL) $(TOP)/synth/files.f $(TOP_SDC) $(SYNTHESIS_SCRIPT) \
	  $(TOP_SRAM_LIBS) $(TOP_TILE_LIB) flow/common/kit.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(TOP)/synth/cpr_top.v: $(TOP)/synth.stamp $(TOP)/synth/files.f
	$(call synthesize,cpr_top,$(TOP)/synth/files.f,$(TOP_SDC),$(TOP)/synth,\
	  $(foreach lib,$(TOP_SRAM_LIBS) $(TOP_TILE_LIB),-lib $(lib)))
	@grep -h "FLOW-040\|FLOW-046" $(TOP)/synth/synth.log
	@cat $(TOP)/synth/vt.rpt

# FLOORPLAN

$(TOP)/floorplan.stamp: $(TOP)/synth/cpr_top.v $(TOP_TILE_LEF) $(TOP_TILE_LIB) FORCE
	@$(call hash_inputs,$(TOP)/synth/cpr_top.v $(TOP_SDC) $(TOP_SETTINGS) $(TOP_TILE_LEF) \
	  $(TOP_TILE_LIB) $(TOP_SRAM_LEFS) $(TOP_SRAM_LIBS) flow/top/floorplan.tcl \
	  flow/top/macros.tcl flow/top/pins.tcl flow/top/grid.tcl,$(TOOL_VERSIONS))

$(TOP)/2_1_floorplan.odb: $(TOP)/floorplan.stamp
	$(call pnr_stage,flow/top/floorplan.tcl,$(TOP)/logs/2_1_floorplan.log)
	@grep -h "^Die\|^Channel\|^Strip" $(TOP)/logs/2_1_floorplan.log

$(TOP)/scan.stamp: $(TOP)/2_1_floorplan.odb FORCE
	@$(call hash_inputs,$(TOP)/2_1_floorplan.odb $(TOP_SDC) $(TOP_SETTINGS) $(TOP_TILE_LIB) \
	  $(TOP_SRAM_LIBS) flow/top/scan.tcl flow/common/scan_swap.tcl,$(TOOL_VERSIONS))

$(TOP)/2_2_scan.odb: $(TOP)/scan.stamp
	$(call pnr_stage,flow/top/scan.tcl,$(TOP)/logs/2_2_scan.log)
	@grep -h "^scan swap" $(TOP)/logs/2_2_scan.log

# PLACEMENT

$(TOP)/place.stamp: $(TOP)/2_2_scan.odb FORCE
	@$(call hash_inputs,$(TOP)/2_2_scan.odb $(TOP_SDC) $(TOP_SETTINGS) $(TOP_TILE_LIB) \
	  $(TOP_SRAM_LIBS) flow/top/place.tcl flow/top/regions.tcl,$(TOOL_VERSIONS))

$(TOP)/3_2_place.odb: $(TOP)/place.stamp
	$(call pnr_stage,flow/top/place.tcl,$(TOP)/logs/3_place.log)
	@sed -n '/^timing of 3_2_place/,/^cells /p' $(TOP)/logs/3_place.log
	@grep -h "^own cells" $(TOP)/logs/3_place.log

.PHONY: synth-top floorplan-top place-top clean-top

synth-top: $(TOP)/synth/cpr_top.v
floorplan-top: $(TOP)/2_2_scan.odb
place-top: $(TOP)/3_2_place.odb

clean-top:
	rm -rf $(TOP)
