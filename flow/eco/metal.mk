# METAL-ONLY FIX ON THE ROUTED TOP

# The budgeted AND term on one clock gate enable, made from the spare NAND2
# and inverter of the island nearest the enable's driver. B stays on the
# island's tie-high net, so the function is the released one. METAL_GATE
# names the clock gate.
METAL := build/cpr_top_metal
METAL_GATE ?= u_metric_history.u_report_gate.u_icg
METAL_SPARES := $(addprefix $(TOP)/reports/,spares.tsv spares_place.tsv spares_tree.tsv spares_route.tsv)

# As for the ECO, TOP_BUILD_DIR is set in the recipe, so that the
# committed stages keep their own folder.
metal_stage = export TOP_BUILD_DIR=$(METAL) && $(call pnr_stage,$(1),$(2))

# LAYOUT

$(METAL)/fix.stamp: $(TOP)/final/cpr_top.odb FORCE
	@$(call hash_inputs,$(TOP)/final/cpr_top.odb $(TOP)/final/cpr_top.spef $(METAL_SPARES) $(TOP_SDC) \
	  $(TOP_CORNER_SETTINGS) $(TOP_TILE_LIB) $(TOP_SRAM_LIBS) flow/top/timing.tcl flow/common/spares.tcl \
	  flow/eco/metal_fix.tcl,$(TOOL_VERSIONS) $(METAL_GATE))

# The fix takes the place of the repair after routing, so the top's final
# script reads its database unchanged.
$(METAL)/5_3_repair.odb: export METAL_START_DB = $(TOP)/final/cpr_top.odb
$(METAL)/5_3_repair.odb: export METAL_START_SPEF = $(TOP)/final/cpr_top.spef
$(METAL)/5_3_repair.odb: export METAL_SPARES := $(METAL_SPARES)
$(METAL)/5_3_repair.odb: export METAL_GATE := $(METAL_GATE)
$(METAL)/5_3_repair.odb: $(METAL)/fix.stamp
	$(call metal_stage,flow/eco/metal_fix.tcl,$(METAL)/logs/5_3_metal_fix.log)
	@grep -h "^metal fix\|DRT-0199\|^route:" $(METAL)/logs/5_3_metal_fix.log

$(METAL)/final.stamp: $(METAL)/5_3_repair.odb FORCE
	@$(call hash_inputs,$(METAL)/5_3_repair.odb $(TOP_SDC) $(TOP_CORNER_SETTINGS) $(TOP_TILE_LIB) \
	  $(TOP_SRAM_LIBS) flow/top/timing.tcl flow/top/final.tcl,$(TOOL_VERSIONS))

$(METAL)/final/cpr_top.odb: $(METAL)/final.stamp
	$(call metal_stage,flow/top/final.tcl,$(METAL)/logs/6_final.log)
	@grep -h "^final \|^Design area\|^cells " $(METAL)/logs/6_final.log

$(METAL)/final/cpr_top.def $(METAL)/final/cpr_top.v $(METAL)/final/cpr_top.spef: $(METAL)/final/cpr_top.odb ;

# GDS

# The technology file stands beside the fix's DEF, since it finds the
# LEFs relative to the DEF.
$(METAL)/final/klayout.lyt: $(ASAP7)/KLayout/asap7.lyt $(TOP_TILE_LEF)
	@mkdir -p $(dir $@)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(TOP_SRAM_LEFS) $(TOP_TILE_LEF) --reference-dir $(METAL)/final

$(METAL)/final/cpr_top.gds: export GDS_ALLOW_EMPTY = fakeram.*
$(METAL)/final/cpr_top.gds: $(METAL)/final/cpr_top.def $(METAL)/final/klayout.lyt $(TOP_TILE_GDS)
	$(PIN_CPUS) klayout -zz -rd design_name=cpr_top -rd in_def=$(METAL)/final/cpr_top.def \
	  -rd in_files="$(foreach vt,R L SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(TOP_TILE_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(METAL)/final/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(METAL)/logs/6_gds.log 2>&1 || { tail -n 20 $(METAL)/logs/6_gds.log; false; }
	@grep -h "ERROR\|Error\|WARNING" $(METAL)/logs/6_gds.log || true

.PHONY: metal-trial
metal-trial: $(METAL)/final/cpr_top.gds

# The trial's own sign-off: the groups that a metal-only change must pass.
# The trial carries the top's limits, whose power goal it cannot change, so
# power and the goals are left to the top's own run.
METAL_SIGNOFF_GROUPS := frozen,equiv,rtl,structure,slack,electrical,routing,lvs,placement,drc

.PHONY: metal-trial-check
metal-trial-check: metal-trial
	@mkdir -p $(SIGNOFF_LOG)
	signoff run signoff/cpr_top_metal_trial.toml --only $(METAL_SIGNOFF_GROUPS) --out build/signoff/cpr_top_metal_trial \
	  -j $(SIGNOFF_JOBS) | tee $(SIGNOFF_LOG)/cpr_top_metal_trial.log
	@! grep -q "^FAIL\|^ERROR" $(SIGNOFF_LOG)/cpr_top_metal_trial.log
	@tail -n 1 $(SIGNOFF_LOG)/cpr_top_metal_trial.log | grep -q "^SIGNOFF PARTIAL"

