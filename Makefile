SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk

ifeq ($(FLOW_HOME),)
  $(error FLOW_HOME must point at the folder that holds platforms/asap7)
endif
export FLOW_HOME
ASAP7 := $(FLOW_HOME)/platforms/asap7

PYTHON ?= python3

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

$(TILE)/synth.stamp: $(TILE)/synth/files.f FORCE
	@$(call hash_inputs,$(TILE_RTL) $(TILE)/synth/files.f $(TILE_SDC) $(SYNTHESIS_SCRIPT) \
	  flow/common/kit.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(TILE)/synth/cpr_tile.v: $(TILE)/synth.stamp $(TILE)/synth/files.f
	$(call synthesize,cpr_tile,$(TILE)/synth/files.f,$(TILE_SDC),$(TILE)/synth)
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

$(TILE)/place.stamp: $(TILE)/2_2_scan.odb FORCE
	@$(call hash_inputs,$(TILE)/2_2_scan.odb $(TILE_SDC) $(TILE_SETTINGS) \
	  flow/tile/place.tcl,$(TOOL_VERSIONS))

$(TILE)/3_2_place.odb: $(TILE)/place.stamp
	$(call pnr_stage,flow/tile/place.tcl,$(TILE)/logs/3_place.log)
	@sed -n '/^timing of 3_2_place/,/^cells /p' $(TILE)/logs/3_place.log

.PHONY: synth-tile floorplan-tile place-tile check-floorplan-tile clean-tile

synth-tile: $(TILE)/synth/cpr_tile.v
floorplan-tile: $(TILE)/2_2_scan.odb
place-tile: $(TILE)/3_2_place.odb

check-floorplan-tile: $(TILE)/2_1_floorplan.odb $(TILE)/3_2_place.odb
	$(PYTHON) scripts/check_floorplan.py --settings flow/tile/settings.tcl \
	  --utilization 0.58 --pin-layer M4 --clock-port clk --top-layer M5 \
	  --floorplan $(TILE)/2_1_floorplan.def --placed $(TILE)/3_2_place.def \
	  --tech-lef $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--lef $(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach vt,RVT LVT SLVT,--liberty $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

clean-tile:
	rm -rf $(TILE)

# ALL

.PHONY: all
all: place-tile check-floorplan-tile

-include flow/top/top.mk
