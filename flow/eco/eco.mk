# ECO ON THE ROUTED TOP

# A functional change as a patch to the committed sources, applied to a
# copy here, and a layout stage on the routed top that make builds from the
# committed sources, which stay as they are. Release 1.1 made its estimate
# holdover so on the 1.0 top; that patch is now part of the sources, and
# the stage waits for the next change: ECO_PATCH names its patch and
# ECO_CONFIG its sign-off configuration, with the frozen items and goals of
# that change.
ECO := build/cpr_top_eco
ECO_SOURCE := $(ECO)/source
ECO_PATCH ?=
ECO_CONFIG ?=
ECO_COPIED := rtl tb model tests doc sim design.json
ECO_TOP_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))

$(ECO_SOURCE)/patch.stamp: FORCE
	@test -n "$(ECO_PATCH)" || { echo "ECO_PATCH must name the patch of the change"; false; }
	@$(call hash_inputs,$(ECO_PATCH) $(shell git ls-files $(ECO_COPIED)),)

$(ECO_SOURCE)/applied: $(ECO_SOURCE)/patch.stamp
	rm -rf $(ECO_SOURCE)/tree && mkdir -p $(ECO_SOURCE)/tree
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/tree/
	patch -s -p1 -d $(ECO_SOURCE)/tree < $(ECO_PATCH)
	rsync -a --delete $(ECO_SOURCE)/tree/ $(ECO_SOURCE)/files/
	@touch $@

$(ECO_SOURCE)/files/%: $(ECO_SOURCE)/applied ;

ECO_RTL := $(addprefix $(ECO_SOURCE)/files/,$(TOP_RTL))

# The design description of the patched copy, for sign-off.
$(ECO)/design.json: $(ECO_SOURCE)/applied scripts/eco_design.py
	$(PYTHON) scripts/eco_design.py $(ECO_SOURCE)/files/design.json --root $(ECO_SOURCE)/files --out $@

# SYNTHESIS

$(ECO)/synth/files.f: $(ECO_SOURCE)/applied
	@$(call write_if_changed,$(ECO_RTL))

$(ECO)/synth.stamp: $(ECO)/synth/files.f FORCE
	@$(call hash_inputs,$(ECO_RTL) $(ECO)/synth/files.f $(TOP_SDC) $(SYNTHESIS_SCRIPT) \
	  $(TOP_SRAM_LIBS) $(TOP_TILE_LIB) flow/common/kit.tcl tools/tools.mk,$(TOOL_VERSIONS))

$(ECO)/synth/cpr_top.v: $(ECO)/synth.stamp
	$(call synthesize,cpr_top,$(ECO)/synth/files.f,$(TOP_SDC),$(ECO)/synth,\
	  $(foreach lib,$(TOP_SRAM_LIBS) $(TOP_TILE_LIB),-lib $(lib)))
	@cat $(ECO)/synth/vt.rpt

# PLAN

# The cones whose function changed, from the committed and the patched synthesis.
ECO_LEFS := $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_SRAM_LEFS) $(TOP_TILE_LEF)
ECO_FUNCTIONS := $(foreach group,SIMPLE AO OA,$(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_211120.lib.gz) \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

$(ECO)/plan.tcl: $(TOP)/synth/cpr_top.v $(ECO)/synth/cpr_top.v scripts/eco_cones.py
	mkdir -p $(ECO)/reports
	$(PIN_CPUS) $(PYTHON) scripts/eco_cones.py $(TOP)/synth/cpr_top.v $(ECO)/synth/cpr_top.v \
	  $(foreach lef,$(ECO_LEFS),--lef $(lef)) $(foreach lib,$(ECO_FUNCTIONS),--liberty $(lib)) \
	  --words 65536 --plan $(ECO)/plan.json --report $(ECO)/reports/synthesized_difference.txt --tcl $@

# LAYOUT

# The edit ends with the incremental global route, so it takes the place of
# the global route stage, and the top's own route and final scripts run on
# its database unchanged.
ECO_SETTINGS := $(TOP_CORNER_SETTINGS) $(TOP_TILE_LIB) $(TOP_SRAM_LIBS) flow/top/timing.tcl \
  flow/common/scan_stitch.tcl flow/eco/eco.tcl
# The top's scripts find their folder in TOP_BUILD_DIR. It is set in the
# recipe, because a target's variable would reach the committed stages that make
# may run first as its prerequisites.
eco_stage = export TOP_BUILD_DIR=$(ECO) && $(call pnr_stage,$(1),$(2))

$(ECO)/edit.stamp: $(ECO)/plan.tcl $(TOP)/final/cpr_top.odb $(TOP)/reports/scan_chains.txt FORCE
	@$(call hash_inputs,$(ECO)/plan.tcl $(ECO)/synth/cpr_top.v $(TOP)/final/cpr_top.odb \
	  $(TOP)/reports/scan_chains.txt $(ECO_SETTINGS) flow/eco/edit.tcl,$(TOOL_VERSIONS))

$(ECO)/5_1_grt.odb: export ECO_START_DB = $(TOP)/final/cpr_top.odb
$(ECO)/5_1_grt.odb: export ECO_PLAN = $(ECO)/plan.tcl
$(ECO)/5_1_grt.odb: export ECO_CHAINS = $(TOP)/reports/scan_chains.txt
$(ECO)/5_1_grt.odb: $(ECO)/edit.stamp
	$(call eco_stage,flow/eco/edit.tcl,$(ECO)/logs/5_1_edit.log)
	@grep -h "^eco" $(ECO)/logs/5_1_edit.log

$(ECO)/reports/scan_chains.txt: $(ECO)/5_1_grt.odb ;

$(ECO)/route.stamp: $(ECO)/5_1_grt.odb FORCE
	@$(call hash_inputs,$(ECO)/5_1_grt.odb $(TOP_SDC) $(TOP_SETTINGS) $(TOP_TILE_LIB) \
	  $(TOP_SRAM_LIBS) flow/top/route.tcl,$(TOOL_VERSIONS))

$(ECO)/5_2_route.odb: $(ECO)/route.stamp
	$(call eco_stage,flow/top/route.tcl,$(ECO)/logs/5_2_route.log)
	@grep -h "DRT-0199\|^route:" $(ECO)/logs/5_2_route.log | tail -n 2

$(ECO)/final.stamp: $(ECO)/5_2_route.odb FORCE
	@$(call hash_inputs,$(ECO)/5_2_route.odb $(TOP_SDC) $(TOP_CORNER_SETTINGS) $(TOP_TILE_LIB) \
	  $(TOP_SRAM_LIBS) flow/top/timing.tcl flow/top/final.tcl,$(TOOL_VERSIONS))

$(ECO)/final/cpr_top.odb: $(ECO)/final.stamp
	$(call eco_stage,flow/top/final.tcl,$(ECO)/logs/6_final.log)
	@grep -h "^final \|^Design area\|^cells " $(ECO)/logs/6_final.log

$(ECO)/final/cpr_top.def $(ECO)/final/cpr_top.v $(ECO)/final/cpr_top.spef: $(ECO)/final/cpr_top.odb ;

# GDS AND PICTURE

# The same merge as the top's, with the technology file beside the ECO's
# DEF, since it finds the LEFs relative to the DEF.
$(ECO)/final/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt $(TOP_TILE_LEF)
	@mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(TOP_SRAM_LEFS) $(TOP_TILE_LEF) --reference-dir $(ECO)/final

$(ECO)/final/cpr_top.gds: export GDS_ALLOW_EMPTY = fakeram.*
$(ECO)/final/cpr_top.gds: $(ECO)/final/cpr_top.def $(ECO)/final/klayout.lyt $(TOP_TILE_GDS)
	$(PIN_CPUS) klayout -zz -rd design_name=cpr_top -rd in_def=$(ECO)/final/cpr_top.def \
	  -rd in_files="$(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_TILE_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(ECO)/final/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO)/logs/6_gds.log 2>&1 || { tail -n 20 $(ECO)/logs/6_gds.log; false; }
	@grep -h "ERROR\|Error\|WARNING" $(ECO)/logs/6_gds.log || true

$(ECO)/cpr_top.png: export PICTURE_DEF = $(ECO)/final/cpr_top.def
$(ECO)/cpr_top.png: export PICTURE_FILE = $@
$(ECO)/cpr_top.png: export QT_QPA_PLATFORM = offscreen
$(ECO)/cpr_top.png: $(ECO)/final/cpr_top.def flow/top/picture.tcl
	$(PIN_CPUS) openroad -gui -threads $(THREADS) -no_init -no_splash -exit flow/top/picture.tcl \
	  > $(ECO)/logs/6_picture.log 2>&1 || { tail -n 20 $(ECO)/logs/6_picture.log; false; }

# FLAT TIMING

$(ECO)/logs/7_flat_%.log: export FLAT_CORNER = $*
$(ECO)/logs/7_flat_%.log: $(ECO)/final/cpr_top.odb $(TOP_TILE_NETLIST) flow/top/flat.tcl
	$(call eco_stage,flow/top/flat.tcl,$@.new)
	@mv $@.new $@
	@grep -h "^flat " $@

.PHONY: eco-design eco-source synth-eco plan-eco edit-eco route-eco final-eco gds-eco picture-eco flat-eco
eco-source: $(ECO_SOURCE)/applied
eco-design: $(ECO)/design.json
synth-eco: $(ECO)/synth/cpr_top.v
plan-eco: $(ECO)/plan.tcl
edit-eco: $(ECO)/5_1_grt.odb
route-eco: $(ECO)/5_2_route.odb
final-eco: $(ECO)/final/cpr_top.odb
gds-eco: $(ECO)/final/cpr_top.gds
picture-eco: $(ECO)/cpr_top.png
flat-eco: $(ECO)/logs/7_flat_SS.log $(ECO)/logs/7_flat_FF.log

# PROJECT CHECKS

# The top's own checks, pointed at the ECO's layout and the patched bench.
ECO_FILES := $(ECO_SOURCE)/files
ECO_CASES := +cases=$(ECO_FILES)/tests/cases
ECO_POWER := POWER=$(ECO)/power POWER_TOP_NETLIST=$(ECO)/final/cpr_top.v POWER_TOP_SPEF=$(ECO)/final/cpr_top.spef \
  POWER_BENCH=$(ECO_FILES)/tb/cpr_top_tb.sv POWER_CASES=$(ECO_FILES)/tests/cases POWER_PLUSARGS=$(ECO_CASES)

.PHONY: project-checks-eco
project-checks-eco: $(ECO)/final/cpr_top.gds $(ECO)/design.json
	$(MAKE) shift-top TOP_SHIFT_NETLIST=$(ECO)/final/cpr_top.v TOP_SHIFT_CHAINS=$(ECO)/reports/scan_chains.txt \
	  TOP_SHIFT_DIR=$(ECO)/shift
	$(MAKE) four-state FOUR_STATE=$(ECO)/four_state FOUR_STATE_DESIGN=$(ECO)/design.json FOUR_STATE_RUNS="resets idle holdover" \
	  FOUR_STATE_BENCH=$(ECO_FILES)/tb/cpr_top_tb.sv FOUR_STATE_PLUSARGS=$(ECO_CASES)
	$(MAKE) check-floorplan-top CHECK_TOP_PLACED=$(ECO)/final/cpr_top.def CHECK_TOP_CHAINS=$(ECO)/reports/scan_chains.txt
	$(MAKE) flat-timing figure-ir FIGURES=$(ECO)/figures FIGURES_TOP_NETLIST=$(ECO)/final/cpr_top.v \
	  FLAT_TOP_SPEF=$(ECO)/final/cpr_top.spef FLAT_SDC_DIR=$(ECO)/flat_sdc FLAT_SDC_DB=$(ECO)/final/cpr_top.odb \
	  FIGURES_TOP_REPORT=build/signoff/cpr_top_eco/report.json
	$(MAKE) power-workloads toggle-check latency-netlist $(ECO_POWER) \
	  LATENCY_BENCH=$(ECO_FILES)/tb/cpr_latency_tb.sv

# HAND-OFF

# The hand-off's rules on the ECO's layout, in a folder of their own. The
# tile and its views are the committed tile's, and the power runs take the
# patched bench and cases, as the ECO's own checks do.
HANDOFF_ECO := build/handoff_eco
HANDOFF_ECO_NOTE = cpr_top is the ECO from $(ECO_PATCH) (sha256 $(shell sha256sum $(ECO_PATCH) | cut -c1-16)) \
  on the routed top, and cpr_tile is the tile that make builds.

$(eval $(call top_views,$(ECO)))

.PHONY: views-eco handoff-eco
views-eco: $(ECO)/views/cpr_top.lef $(foreach corner,SS TT FF,$(ECO)/views/cpr_top_$(corner).lib)

handoff-eco: $(ECO)/final/cpr_top.gds $(ECO_SOURCE)/applied
	$(MAKE) handoff HANDOFF=$(HANDOFF_ECO) HANDOFF_LAYOUT=$(ECO) HANDOFF_FLOW=eco HANDOFF_GOAL=$@ \
	  HANDOFF_NOTE="$(HANDOFF_ECO_NOTE)" $(ECO_POWER)

# SIGN-OFF

.PHONY: signoff-eco
signoff-eco: $(ECO)/final/cpr_top.gds $(ECO)/cpr_top.png $(ECO)/design.json
	@test -n "$(ECO_CONFIG)" || { echo "ECO_CONFIG must name the sign-off configuration of the change"; false; }
	@mkdir -p $(SIGNOFF_LOG)
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) | tee $(SIGNOFF_LOG)/cpr_top_eco.log
	@tail -n 1 $(SIGNOFF_LOG)/cpr_top_eco.log | grep -q "^SIGNOFF PASS"
