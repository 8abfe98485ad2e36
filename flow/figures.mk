# FIGURES

# Figures of both levels that sign-off does not measure. Each target reads the
# latest layout files and reruns every time.
FIGURES ?= build/figures

# A metal-only change keeps the floorplan and placement of its base, so
# those figures always read the stages of the top's own build.
FIGURES_TILE_NETLIST ?= $(TILE)/final/cpr_tile.v
FIGURES_TOP_NETLIST ?= $(CHECKED_TOP)/final/cpr_top.v
FIGURES_TILE_FLOORPLAN ?= $(TILE)/2_1_floorplan.def
FIGURES_TOP_FLOORPLAN ?= $(TOP)/2_1_floorplan.def
FIGURES_TOP_PLACED ?= $(TOP)/3_2_place.def
FIGURES_TILE_REPORT ?= build/signoff/cpr_tile/report.json
FIGURES_TOP_REPORT ?= $(CHECKED_SIGNOFF)/report.json
FIGURES_TOP_LAYOUT ?= $(FIGURES_TOP_NETLIST:.v=.def)

SLVT_LIMIT := 35
GATED_LIMIT := 92
TILE_UTILIZATION := 58
CHANNEL_LIMIT := 12
IR_TILE_SHARE := 0.5
IR_TOP_SHARE := 2.5
IR_TOTAL := 3

FIGURES_CELL_LEFS := $(foreach vt,R L SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: figures figure-vt figure-gating figure-floorplan figure-ir figure-ir-typical
figures: figure-vt figure-gating figure-floorplan figure-ir figure-ir-typical

figure-vt:
	@mkdir -p $(FIGURES)
	@set -o pipefail; $(PIN_CPUS) $(PYTHON) scripts/vt_share.py --tile $(FIGURES_TILE_NETLIST) \
	  --top $(FIGURES_TOP_NETLIST) --limit $(SLVT_LIMIT) | tee $(FIGURES)/vt_share.txt

figure-gating:
	@mkdir -p $(FIGURES)
	@set -o pipefail; $(PIN_CPUS) $(PYTHON) scripts/gated_flops.py --tile $(FIGURES_TILE_NETLIST) \
	  --top $(FIGURES_TOP_NETLIST) --limit $(GATED_LIMIT) \
	  $(foreach lib,$(call kit_liberty,SS) $(TOP_SRAM_LIBS) $(TOP_TILE_LIB),--liberty $(lib)) \
	  | tee $(FIGURES)/gated_flops.txt

figure-floorplan:
	@mkdir -p $(FIGURES)
	@set -o pipefail; $(PIN_CPUS) $(PYTHON) scripts/floorplan_figures.py \
	  --tile-floorplan $(FIGURES_TILE_FLOORPLAN) --top-floorplan $(FIGURES_TOP_FLOORPLAN) \
	  --top-placed $(FIGURES_TOP_PLACED) --utilization $(TILE_UTILIZATION) --channel $(CHANNEL_LIMIT) \
	  $(foreach lef,$(FIGURES_CELL_LEFS) $(TOP_SRAM_LEFS) $(TOP_TILE_LEF),--lef $(lef)) \
	  | tee $(FIGURES)/floorplan.txt

# The shares hold at SS, sign-off's corner. TT comes from its own runs and is
# reported, not judged.
figure-ir:
	@mkdir -p $(FIGURES)
	@set -o pipefail; $(PYTHON) scripts/ir_drop_levels.py --tile-report $(FIGURES_TILE_REPORT) \
	  --top-report $(FIGURES_TOP_REPORT) --tile-share $(IR_TILE_SHARE) --top-share $(IR_TOP_SHARE) \
	  --total $(IR_TOTAL) --corner SS --top-layout $(FIGURES_TOP_LAYOUT) | tee $(FIGURES)/ir_drop.txt

figure-ir-typical: $(SIGNOFF_TOP_TT)/report.json
	@mkdir -p $(FIGURES)
	@set -o pipefail; $(PYTHON) scripts/ir_drop_levels.py --tile-report $(SIGNOFF_TILE_TT)/report.json \
	  --top-report $(SIGNOFF_TOP_TT)/report.json --tile-share $(IR_TILE_SHARE) --top-share $(IR_TOP_SHARE) \
	  --total $(IR_TOTAL) --corner TT --information --top-layout $(FIGURES_TOP_LAYOUT) \
	  | tee $(FIGURES)/ir_drop_TT.txt

# FLAT TIMING

# Both routed netlists, the top's parasitics and the tile's on each copy, one
# mode and corner a session: setup at SS, hold at FF, and the clock at SS.
FLAT_TOP_SPEF ?= $(CHECKED_TOP)/final/cpr_top.spef
FLAT_SESSIONS := func_SS shift_SS func_FF shift_FF
INSERTION_LIMIT := 595
SKEW_LIMIT := 100

flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

# The port budgets count from the mean clock arrival at the top's own
# registers, which the sign-off command's at_mean_arrival picks in the constraints. In a flat
# session the mean covers the tiles' 30,000 registers too, and at FF it
# picked a tile register 43 ps after the top's own mean, so flat timing reads
# the constraints with the top's reference registers named, as the hand-off
# writes them from the top alone (scripts/handoff_sdc.tcl, all three
# corners).
FLAT_SDC_DIR ?= $(CHECKED_TOP)/flat_sdc
FLAT_SDC_DB ?= $(CHECKED_TOP)/final/cpr_top.odb
$(FLAT_SDC_DIR)/cpr_top_%.sdc: export HANDOFF_DB = $(FLAT_SDC_DB)
$(foreach corner,SS TT FF,\
  $(eval $(FLAT_SDC_DIR)/cpr_top_%.sdc: export HANDOFF_SPEF_$(corner) = $(FLAT_TOP_SPEF)))
$(FLAT_SDC_DIR)/cpr_top_%.sdc: export HANDOFF_LIBS_SS = $(TOP_SRAM_LIBS) $(TILE)/views/cpr_tile_SS.lib
$(FLAT_SDC_DIR)/cpr_top_%.sdc: export HANDOFF_LIBS_TT = $(TOP_SRAM_LIBS) $(TILE)/views/cpr_tile_TT.lib
$(FLAT_SDC_DIR)/cpr_top_%.sdc: export HANDOFF_LIBS_FF = $(TOP_SRAM_LIBS) $(TILE)/views/cpr_tile_FF.lib
$(FLAT_SDC_DIR)/cpr_top_%.sdc: constraints/cpr_top_%.sdc $(FLAT_SDC_DB) $(FLAT_TOP_SPEF) \
    $(foreach corner,SS TT FF,$(TILE)/views/cpr_tile_$(corner).lib) scripts/handoff_sdc.tcl
	@mkdir -p $(@D)
	HANDOFF_SDC=$< HANDOFF_SDC_OUT=$@.new HANDOFF_SUMMARY=$(@D)/sdc_$*.txt \
	  $(PNR) scripts/handoff_sdc.tcl > $(@D)/sdc_$*.log 2>&1 || { tail -n 20 $(@D)/sdc_$*.log; false; }
	@grep -h "budgets count from" $(@D)/sdc_$*.log
	@mv $@.new $@

.PHONY: flat-timing $(FLAT_SESSIONS:%=flat-timing-%)
flat-timing: $(FLAT_SESSIONS:%=flat-timing-%)

$(FLAT_SESSIONS:%=flat-timing-%): flat-timing-%: $(FLAT_SDC_DIR)/cpr_top_func.sdc $(FLAT_SDC_DIR)/cpr_top_shift.sdc
	@mkdir -p $(FIGURES) && rm -f $(FIGURES)/flat_$*.txt
	@FLAT_MODE=$(call flat_mode,$*) FLAT_CORNER=$(call flat_corner,$*) \
	  FLAT_CHECK=$(if $(filter SS,$(call flat_corner,$*)),setup,hold) FLAT_CLOCK=$(if $(filter func_SS,$*),1,0) \
	  FLAT_TOP_NETLIST=$(FIGURES_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_TILE_NETLIST=$(FIGURES_TILE_NETLIST) FLAT_TILE_SPEF=$(TOP_TILE_SPEF_$(call flat_corner,$*)) \
	  FLAT_SDC=$(FLAT_SDC_DIR)/cpr_top_$(call flat_mode,$*).sdc \
	  FLAT_INSERTION_LIMIT=$(INSERTION_LIMIT) FLAT_SKEW_LIMIT=$(SKEW_LIMIT) \
	  FLAT_REPORT=$(FIGURES)/flat_$*.rpt FLAT_SUMMARY=$(FIGURES)/flat_$*.txt \
	  $(PNR) scripts/flat_timing.tcl > $(FIGURES)/flat_$*.log 2>&1; status=$$?; \
	  if [ -s $(FIGURES)/flat_$*.txt ]; then cat $(FIGURES)/flat_$*.txt; else tail -n 10 $(FIGURES)/flat_$*.log; fi; \
	  if [ $$status -ne 0 ]; then echo "flat timing $*: exit $$status, see $(FIGURES)/flat_$*.log"; fi; \
	  exit $$status

# CELL ACCOUNTING

# Every own cell of the routed top by the reason it is there, from the
# stage layouts and logs of the top's flow, and the spare cells from the
# spare list. CELL_ACCOUNTING_STAGE stops at an earlier stage (3_3_stitch,
# say) in a build that has not reached the final layout; CELL_ACCOUNTING_DEF
# is then that stage's DEF.
CELL_ACCOUNTING_DEF ?= $(CHECKED_TOP)/final/cpr_top.def
CELL_ACCOUNTING_STAGE ?= 6_final

# A metal-only change adds no cell, so its layout is accounted against the
# base top's stages, with its own final log. The spares it connected stay in
# the spare row and are counted again as used, by their role.
CELL_ACCOUNTING_CHANGE = $(if $(filter-out $(TOP),$(CHECKED_TOP)),--final-log $(CHECKED_TOP)/logs/6_final.log) \
  $(if $(CHECKED_USED),--used $(CHECKED_USED))

# The hold buffers of a routed top are classed by the worst hold path
# through each at FF, on the top's netlist and SPEF with the tile's view.
HOLD_PATHS ?= $(FIGURES)/hold_paths_FF.tsv
CELL_ACCOUNTING_HOLD = $(if $(filter 6_final,$(CELL_ACCOUNTING_STAGE)),--hold-paths $(HOLD_PATHS))

.PHONY: hold-paths
hold-paths:
	@mkdir -p $(FIGURES)
	@HOLD_CORNER=FF HOLD_OUT=$(HOLD_PATHS) HOLD_TILE_VIEWS=$(TILE)/views HOLD_SDC=$(TOP_SDC) \
	  HOLD_TOP_NETLIST=$(FIGURES_TOP_NETLIST) HOLD_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  HOLD_REGISTERS=$(FIGURES)/hold_registers.tsv \
	  $(PNR) scripts/hold_paths.tcl > $(FIGURES)/hold_paths_FF.log 2>&1 || { tail -n 10 $(FIGURES)/hold_paths_FF.log; false; }
	@grep -h "hold paths" $(FIGURES)/hold_paths_FF.log

.PHONY: cell-accounting
cell-accounting: $(if $(filter 6_final,$(CELL_ACCOUNTING_STAGE)),hold-paths)
	@mkdir -p $(FIGURES)
	@set -o pipefail; $(PIN_CPUS) $(PYTHON) scripts/cell_accounting.py --build $(TOP) \
	  --final $(CELL_ACCOUNTING_DEF) --stage $(CELL_ACCOUNTING_STAGE) --spares $(TOP)/reports/spares.tsv \
	  $(CELL_ACCOUNTING_CHANGE) $(CELL_ACCOUNTING_HOLD) \
	  $(if $(filter 3_1_%,$(CELL_ACCOUNTING_STAGE)),,--spares $(TOP)/reports/spares_place.tsv) \
	  $(if $(filter 3_% 2_%,$(CELL_ACCOUNTING_STAGE)),,--spares $(TOP)/reports/spares_tree.tsv) \
	  $(if $(filter 4_% 3_% 2_%,$(CELL_ACCOUNTING_STAGE)),,--spares $(TOP)/reports/spares_route.tsv) \
	  --messages $(REPAIR_MESSAGES) | tee $(FIGURES)/cell_accounting.txt

# ROUTER SESSIONS

# $(call figure_session,SCRIPT,NAME) runs a script in the router with its
# summary in $(FIGURES)/NAME.txt and its log in $(FIGURES)/NAME.log. The
# summary is shown when there is one, else the end of the log.
figure_session = mkdir -p $(FIGURES) && rm -f $(FIGURES)/$(2).txt; \
  $(PNR) $(1) > $(FIGURES)/$(2).log 2>&1; status=$$?; \
  if [ -s $(FIGURES)/$(2).txt ]; then cat $(FIGURES)/$(2).txt; else tail -n 10 $(FIGURES)/$(2).log; fi; \
  if [ $$status -ne 0 ]; then echo "$(2): exit $$status, see $(FIGURES)/$(2).log"; fi; \
  exit $$status

# CLOCK BUDGET

# Shares of the flat insertion at SS, counting the late derate as the limit
# does. The tile is measured alone and flat, the top only flat.
CLOCK_TOP_SHARE := 320
CLOCK_TILE_SHARE := 230
CLOCK_SESSIONS := tile_SS tile_FF flat_SS flat_FF

.PHONY: clock-budget $(CLOCK_SESSIONS:%=clock-budget-%)
clock-budget: $(CLOCK_SESSIONS:%=clock-budget-%)

$(CLOCK_SESSIONS:%=clock-budget-%): clock-budget-%:
	@export CLOCK_LEVEL=$(call flat_mode,$*) CLOCK_CORNER=$(call flat_corner,$*) \
	  CLOCK_TOP_SHARE=$(CLOCK_TOP_SHARE) CLOCK_TILE_SHARE=$(CLOCK_TILE_SHARE) \
	  CLOCK_INSERTION_LIMIT=$(INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(SKEW_LIMIT) \
	  CLOCK_TOP_NETLIST=$(FIGURES_TOP_NETLIST) CLOCK_TOP_SPEF=$(FLAT_TOP_SPEF) CLOCK_TOP_SDC=$(TOP_SDC) \
	  CLOCK_TILE_NETLIST=$(FIGURES_TILE_NETLIST) CLOCK_TILE_SPEF=$(TOP_TILE_SPEF_$(call flat_corner,$*)) \
	  CLOCK_TILE_SDC=$(TILE_SDC) CLOCK_SUMMARY=$(FIGURES)/clock_budget_$*.txt; \
	  $(call figure_session,scripts/clock_budget.tcl,clock_budget_$*)

# RISK PATHS

# The worst flat path of each group on the decision loop, the symbol
# broadcast, the enables, the control cones and the STATUS.jump flag: setup
# at SS and hold at FF.
# The tile's control cones are timed on the tile alone too, as a fix inside
# the tile is signed off.
RISK_SESSIONS := SS FF

.PHONY: risk-paths $(RISK_SESSIONS:%=risk-paths-%) $(RISK_SESSIONS:%=risk-paths-tile-%)
risk-paths: $(RISK_SESSIONS:%=risk-paths-%) $(RISK_SESSIONS:%=risk-paths-tile-%)

$(RISK_SESSIONS:%=risk-paths-%): risk-paths-%:
	@export RISK_CORNER=$* RISK_CHECK=$(if $(filter SS,$*),setup,hold) \
	  RISK_TOP_NETLIST=$(FIGURES_TOP_NETLIST) RISK_TOP_SPEF=$(FLAT_TOP_SPEF) RISK_SDC=$(TOP_SDC) \
	  RISK_TILE_NETLIST=$(FIGURES_TILE_NETLIST) RISK_TILE_SPEF=$(TOP_TILE_SPEF_$*) \
	  RISK_SUMMARY=$(FIGURES)/risk_paths_$*.txt RISK_REPORT=$(FIGURES)/risk_paths_$*.rpt; \
	  $(call figure_session,scripts/risk_paths.tcl,risk_paths_$*)

$(RISK_SESSIONS:%=risk-paths-tile-%): risk-paths-tile-%:
	@export RISK_LEVEL=tile RISK_CORNER=$* RISK_CHECK=$(if $(filter SS,$*),setup,hold) \
	  RISK_TILE_NETLIST=$(FIGURES_TILE_NETLIST) RISK_TILE_SPEF=$(TOP_TILE_SPEF_$*) RISK_SDC=$(TILE_SDC) \
	  RISK_SUMMARY=$(FIGURES)/risk_paths_tile_$*.txt RISK_REPORT=$(FIGURES)/risk_paths_tile_$*.rpt; \
	  $(call figure_session,scripts/risk_paths.tcl,risk_paths_tile_$*)

# FIX BUDGET

# The delay that a two-gate fix from a spare island adds to a control cone,
# from the kit's Liberty and wire RC at SS, and the hold of a spare flop at
# FF against the levels' hold uncertainty. The drivers and sinks are those
# of every control cone of the routed levels, each cone with its setup
# slack at SS. With BUDGET_LEVELS empty the run times the script's own list
# of drivers instead, whose summary is kept in runs/.
BUDGET_SDCS ?= $(TOP_SDC) $(TILE_SDC)
BUDGET_LEVELS ?= tile top
BUDGET_TILE_DB ?= $(TILE)/final/cpr_tile.odb
BUDGET_TILE_SPEF ?= $(TOP_TILE_SPEF_SS)
BUDGET_TILE_SETTINGS ?= flow/tile/settings.tcl
BUDGET_TOP_DB ?= $(CHECKED_TOP)/final/cpr_top.odb
BUDGET_TOP_SPEF ?= $(FLAT_TOP_SPEF)
BUDGET_TOP_TILE_LIB ?= $(TOP_TILE_LIB)
BUDGET_TOP_SETTINGS ?= flow/top/settings.tcl

.PHONY: fix-budget fix-budget-cones-tile fix-budget-cones-top
fix-budget: $(BUDGET_LEVELS:%=fix-budget-cones-%)
	@export BUDGET_DIR=$(FIGURES)/fix_budget BUDGET_SUMMARY=$(FIGURES)/fix_budget.txt \
	  BUDGET_SDCS="$(BUDGET_SDCS)" BUDGET_CONES="$(BUDGET_LEVELS:%=$(FIGURES)/control_cones_%.tsv)"; \
	  $(call figure_session,scripts/fix_budget.tcl,fix_budget)

fix-budget-cones-tile: CONES_LAYOUT = CONES_DB=$(BUDGET_TILE_DB) CONES_SPEF=$(BUDGET_TILE_SPEF) \
  CONES_SETTINGS=$(BUDGET_TILE_SETTINGS)
fix-budget-cones-top: CONES_LAYOUT = CONES_DB=$(BUDGET_TOP_DB) CONES_SPEF=$(BUDGET_TOP_SPEF) \
  CONES_SETTINGS=$(BUDGET_TOP_SETTINGS) TOP_TILE_LIB=$(BUDGET_TOP_TILE_LIB)

fix-budget-cones-tile fix-budget-cones-top: fix-budget-cones-%:
	@rm -f $(FIGURES)/control_cones_$*.tsv; \
	  export CONES_LEVEL=$* $(CONES_LAYOUT) CONES_OUT=$(FIGURES)/control_cones_$*.tsv \
	  CONES_SUMMARY=$(FIGURES)/control_cones_$*.txt; \
	  $(call figure_session,scripts/control_cones.tcl,control_cones_$*)
