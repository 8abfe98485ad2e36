# HAND-OFF

# The views that chip integration takes, for both levels, gathered in one
# folder with a manifest. Each view comes from the flow's own targets, so
# stages whose inputs have not changed are reused.
HANDOFF ?= build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_TILE := $(HANDOFF)/cpr_tile
HANDOFF_TOP := $(HANDOFF)/cpr_top

# The top layout handed off and the suffix of its flow's targets (gds-top,
# final-top, views-top). Another layout of the top, such as the ECO's, is
# handed off into another folder by setting these, with the power runs
# pointed at its netlist. The records name HANDOFF_GOAL as the target of
# the files made here, and the manifest gives HANDOFF_NOTE below its title.
HANDOFF_LAYOUT ?= $(CHECKED_TOP)
HANDOFF_FLOW ?= top
HANDOFF_GOAL ?= handoff
HANDOFF_NOTE ?=
TILE_HANDOFF_WORK := $(TILE)/handoff
TOP_HANDOFF_WORK := $(HANDOFF_LAYOUT)/handoff

# $(call handoff_record,FILE,SOURCE,TARGET)
handoff_record = $(PYTHON) scripts/handoff_record.py $(HANDOFF) $(1) --source '$(2)' --target $(3)

# $(call handoff_copy,FILE,SOURCE,TARGET): FILE under $(HANDOFF) is a copy of
# SOURCE, which the flow's TARGET makes.
define handoff_copy
$(HANDOFF)/$(1): $(2) | handoff-begin
	@mkdir -p $$(@D)
	cp $$< $$@
	@$$(call handoff_record,$$@,$(2),$(3))
HANDOFF_FILES += $(HANDOFF)/$(1)
endef

.PHONY: handoff handoff-begin
handoff-begin:
	@mkdir -p $(HANDOFF)
	@rm -f $(HANDOFF)/MANIFEST.txt

# TOP VIEWS

# The top's LEF and its Liberty at each corner, one corner a session and
# from constraints without a driving cell, as the tile's are written. The
# session times the outputs again at the index points of the extracted
# model, and scripts/model_tables.py writes those values into the Liberty.
TOP_TILE_LIB_TT ?= $(TILE)/views/cpr_tile_TT.lib
TOP_TILE_SPEF_TT ?= $(TILE)/views/cpr_tile_TT.spef
export TOP_TILE_LIB_TT

$(TOP)/final/cpr_top.spef: $(TOP)/final/cpr_top.odb ;

# $(call top_views,BUILD_DIR): the views of the routed top in BUILD_DIR.
# The scripts find that folder in TOP_BUILD_DIR, which is set in the recipe
# because a target's variable would reach the stages that make runs first
# as its prerequisites.
define top_views
$(1)/views/%.stamp: $(1)/final/cpr_top.odb $(1)/final/cpr_top.spef $$(TOP_TILE_LIB) $$(TOP_TILE_LIB_TT) \
    $$(TOP_TILE_LIB_FF) FORCE
	@$$(call hash_inputs,$(1)/final/cpr_top.odb $(1)/final/cpr_top.spef $$(TOP_SDC) $$(TOP_SETTINGS) \
	  $$(TOP_SRAM_LIBS) $$(TOP_TILE_LIB) $$(TOP_TILE_LIB_TT) $$(TOP_TILE_LIB_FF) flow/common/corners.tcl \
	  flow/common/views.tcl flow/top/views.tcl scripts/model_tables.py,$$(TOOL_VERSIONS))

$(1)/views/cpr_top_%.lib: export VIEW_CORNER = $$*
$(1)/views/cpr_top_%.lib: export PYTHON := $(PYTHON)
$(1)/views/cpr_top_%.lib: $(1)/views/%.stamp
	export TOP_BUILD_DIR=$(1) && $$(call pnr_stage,flow/top/views.tcl,$(1)/logs/8_views_$$*.log)
	@grep -h "^views " $(1)/logs/8_views_$$*.log

.PRECIOUS: $(1)/views/%.stamp

$(1)/views/cpr_top.lef: $(1)/final/cpr_top.odb flow/top/abstract.tcl
	export TOP_BUILD_DIR=$(1) && $$(call pnr_stage,flow/top/abstract.tcl,$(1)/logs/8_abstract.log)
endef

$(eval $(call top_views,$(TOP)))

.PHONY: views-top
views-top: $(TOP)/views/cpr_top.lef $(foreach corner,SS TT FF,$(TOP)/views/cpr_top_$(corner).lib)

# COPIES

$(eval $(call handoff_copy,cpr_tile/cpr_tile.gds,$(TILE)/final/cpr_tile.gds,gds-tile))
$(eval $(call handoff_copy,cpr_tile/cpr_tile.lef,$(TILE)/views/cpr_tile.lef,route-tile))
$(eval $(call handoff_copy,cpr_tile/cpr_tile_physical.v,$(TILE)/final/cpr_tile.v,route-tile))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,cpr_tile/cpr_tile_$(corner).lib,$(TILE)/views/cpr_tile_$(corner).lib,views-tile))\
  $(eval $(call handoff_copy,cpr_tile/cpr_tile_$(corner).spef,$(TILE)/views/cpr_tile_$(corner).spef,views-tile)))

# The kit has one set of extraction rules, so the top's three SPEF files are
# the final stage's one extraction.
$(eval $(call handoff_copy,cpr_top/cpr_top.gds,$(HANDOFF_LAYOUT)/final/cpr_top.gds,gds-$(HANDOFF_FLOW)))
$(eval $(call handoff_copy,cpr_top/cpr_top.lef,$(HANDOFF_LAYOUT)/views/cpr_top.lef,views-$(HANDOFF_FLOW)))
$(eval $(call handoff_copy,cpr_top/cpr_top_physical.v,$(HANDOFF_LAYOUT)/final/cpr_top.v,final-$(HANDOFF_FLOW)))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,cpr_top/cpr_top_$(corner).lib,$(HANDOFF_LAYOUT)/views/cpr_top_$(corner).lib,views-$(HANDOFF_FLOW)))\
  $(eval $(call handoff_copy,cpr_top/cpr_top_$(corner).spef,$(HANDOFF_LAYOUT)/final/cpr_top.spef,final-$(HANDOFF_FLOW))))

# NETLISTS WITHOUT PHYSICAL CELLS

$(HANDOFF_TILE)/cpr_tile.v: export NETLIST_DB = $(TILE)/final/cpr_tile.odb
$(HANDOFF_TILE)/cpr_tile.v: export NETLIST_OUT = $@
$(HANDOFF_TILE)/cpr_tile.v: $(TILE)/final/cpr_tile.odb scripts/logic_netlist.tcl | handoff-begin
	@mkdir -p $(@D)
	$(call pnr_stage,scripts/logic_netlist.tcl,$(TILE)/logs/9_logic_netlist.log)
	@grep -h "^logic netlist" $(TILE)/logs/9_logic_netlist.log
	@$(call handoff_record,$@,scripts/logic_netlist.tcl on $(NETLIST_DB),$(HANDOFF_GOAL))

$(HANDOFF_TOP)/cpr_top.v: export NETLIST_DB = $(HANDOFF_LAYOUT)/final/cpr_top.odb
$(HANDOFF_TOP)/cpr_top.v: export NETLIST_OUT = $@
$(HANDOFF_TOP)/cpr_top.v: $(HANDOFF_LAYOUT)/final/cpr_top.odb scripts/logic_netlist.tcl | handoff-begin
	@mkdir -p $(@D)
	$(call pnr_stage,scripts/logic_netlist.tcl,$(HANDOFF_LAYOUT)/logs/9_logic_netlist.log)
	@grep -h "^logic netlist" $(HANDOFF_LAYOUT)/logs/9_logic_netlist.log
	@$(call handoff_record,$@,scripts/logic_netlist.tcl on $(NETLIST_DB),$(HANDOFF_GOAL))

HANDOFF_FILES += $(HANDOFF_TILE)/cpr_tile.v $(HANDOFF_TOP)/cpr_top.v

# CONSTRAINTS BY MODE

# The modes' constraints with the budgets' reference registers named, so
# that they need no procedure of the sign-off command. Each copy is read back on the routed
# layout, and every port's slack at every corner must equal what the
# project's own constraints give.
$(HANDOFF_TILE)/cpr_tile_%.sdc: export HANDOFF_DB = $(TILE)/final/cpr_tile.odb
$(HANDOFF_TOP)/cpr_top_%.sdc: export HANDOFF_DB = $(HANDOFF_LAYOUT)/final/cpr_top.odb
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(HANDOFF_TILE)/cpr_tile_%.sdc: export HANDOFF_SPEF_$(corner) = $(TILE)/views/cpr_tile_$(corner).spef)\
  $(eval $(HANDOFF_TOP)/cpr_top_%.sdc: export HANDOFF_SPEF_$(corner) = $(HANDOFF_LAYOUT)/final/cpr_top.spef))
$(HANDOFF_TOP)/cpr_top_%.sdc: export HANDOFF_LIBS_SS = $(TOP_SRAM_LIBS) $(TOP_TILE_LIB)
$(HANDOFF_TOP)/cpr_top_%.sdc: export HANDOFF_LIBS_TT = $(TOP_SRAM_LIBS) $(TOP_TILE_LIB_TT)
$(HANDOFF_TOP)/cpr_top_%.sdc: export HANDOFF_LIBS_FF = $(TOP_SRAM_LIBS) $(TOP_TILE_LIB_FF)

# $(call handoff_sdc,DESIGN,MODE,WORK_DIR)
define handoff_sdc
@mkdir -p $(3) $(HANDOFF)/$(1)/checks
HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_SDC_OUT=$(3)/$(1)_$(2).sdc HANDOFF_SUMMARY=$(3)/sdc_$(2)_project.txt \
  $(PNR) scripts/handoff_sdc.tcl > $(3)/sdc_$(2)_project.log 2>&1 || { tail -n 20 $(3)/sdc_$(2)_project.log; false; }
@grep -h "budgets count from" $(3)/sdc_$(2)_project.log
HANDOFF_SDC=$(3)/$(1)_$(2).sdc HANDOFF_SUMMARY=$(3)/sdc_$(2)_handoff.txt \
  $(PNR) scripts/handoff_sdc.tcl > $(3)/sdc_$(2)_handoff.log 2>&1 || { tail -n 20 $(3)/sdc_$(2)_handoff.log; false; }
$(PYTHON) scripts/compare_port_slack.py --reference $(3)/sdc_$(2)_project.txt \
  --candidate $(3)/sdc_$(2)_handoff.txt --report $(3)/sdc_$(2).txt
cp $(3)/$(1)_$(2).sdc $@
cp $(3)/sdc_$(2).txt $(HANDOFF)/$(1)/checks/sdc_$(2).txt
@$(call handoff_record,$@,scripts/handoff_sdc.tcl on constraints/$(1)_$(2).sdc,$(HANDOFF_GOAL))
@$(call handoff_record,$(HANDOFF)/$(1)/checks/sdc_$(2).txt,scripts/compare_port_slack.py,$(HANDOFF_GOAL))
endef

$(HANDOFF_TILE)/cpr_tile_%.sdc: constraints/cpr_tile_%.sdc $(TILE)/final/cpr_tile.odb \
    $(foreach corner,$(HANDOFF_CORNERS),$(TILE)/views/cpr_tile_$(corner).spef) scripts/handoff_sdc.tcl \
    scripts/compare_port_slack.py | handoff-begin
	$(call handoff_sdc,cpr_tile,$*,$(TILE_HANDOFF_WORK))

$(HANDOFF_TOP)/cpr_top_%.sdc: constraints/cpr_top_%.sdc $(HANDOFF_LAYOUT)/final/cpr_top.odb \
    $(HANDOFF_LAYOUT)/final/cpr_top.spef $(TOP_TILE_LIB) $(TOP_TILE_LIB_TT) $(TOP_TILE_LIB_FF) \
    scripts/handoff_sdc.tcl scripts/compare_port_slack.py | handoff-begin
	$(call handoff_sdc,cpr_top,$*,$(TOP_HANDOFF_WORK))

HANDOFF_FILES += $(foreach mode,func shift,$(HANDOFF_TILE)/cpr_tile_$(mode).sdc $(HANDOFF_TOP)/cpr_top_$(mode).sdc)

# SCAN CHAINS

SCAN_DESCRIPTION := scripts/scan_description.py scripts/scan_shift.py scripts/scan_shift_top.py

$(HANDOFF_TILE)/cpr_tile_scan.txt: $(TILE)/reports/scan_chains.txt $(TILE)/final/cpr_tile.v \
    constraints/cpr_tile_func.sdc constraints/cpr_tile_shift.sdc $(SCAN_DESCRIPTION) | handoff-begin
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_description.py --design cpr_tile --chains $(TILE)/reports/scan_chains.txt \
	  --netlist $(TILE)/final/cpr_tile.v --func-sdc constraints/cpr_tile_func.sdc \
	  --shift-sdc constraints/cpr_tile_shift.sdc --out $@
	@$(call handoff_record,$@,scripts/scan_description.py on $(TILE)/reports/scan_chains.txt,$(HANDOFF_GOAL))

$(HANDOFF_TOP)/cpr_top_scan.txt: $(HANDOFF_LAYOUT)/reports/scan_chains.txt $(HANDOFF_LAYOUT)/final/cpr_top.v \
    $(TILE)/reports/scan_chains.txt $(TOP_TILE_NETLIST) constraints/cpr_top_func.sdc \
    constraints/cpr_top_shift.sdc $(SCAN_DESCRIPTION) | handoff-begin
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_description.py --design cpr_top --chains $(HANDOFF_LAYOUT)/reports/scan_chains.txt \
	  --netlist $(HANDOFF_LAYOUT)/final/cpr_top.v --tile-chains $(TILE)/reports/scan_chains.txt \
	  --tile-netlist $(TOP_TILE_NETLIST) --func-sdc constraints/cpr_top_func.sdc \
	  --shift-sdc constraints/cpr_top_shift.sdc --out $@
	@$(call handoff_record,$@,scripts/scan_description.py on $(HANDOFF_LAYOUT)/reports/scan_chains.txt,$(HANDOFF_GOAL))

HANDOFF_FILES += $(HANDOFF_TILE)/cpr_tile_scan.txt $(HANDOFF_TOP)/cpr_top_scan.txt

# TOP LEF AGAINST ITS LAYOUT

# Sign-off judges the tile's LEF where the top places it, but not the top's
# own. Pins must match the routed DEF to the database unit, and the
# obstructions must cover every shape of the layout.
LEF_TOLERANCE := 0

$(HANDOFF_TOP)/checks/lef_against_def.txt: $(HANDOFF_LAYOUT)/views/cpr_top.lef $(HANDOFF_LAYOUT)/final/cpr_top.def \
    $(TOP_TILE_LEF) $(TOP_SRAM_LEFS) scripts/compare_lef_def.py | handoff-begin
	@mkdir -p $(@D) $(TOP_HANDOFF_WORK)
	$(PYTHON) scripts/compare_lef_def.py --lef $(HANDOFF_LAYOUT)/views/cpr_top.lef \
	  --def $(HANDOFF_LAYOUT)/final/cpr_top.def \
	  --tech-lef $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	  $(foreach vt,R L SL,--cell-lef $(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	  $(foreach lef,$(TOP_SRAM_LEFS) $(TOP_TILE_LEF),--cell-lef $(lef)) \
	  --tolerance $(LEF_TOLERANCE) --report $(TOP_HANDOFF_WORK)/lef_against_def.txt \
	  --pin-map $(TOP_HANDOFF_WORK)/pins.txt
	cp $(TOP_HANDOFF_WORK)/lef_against_def.txt $@
	cp $(TOP_HANDOFF_WORK)/pins.txt $(HANDOFF_TOP)/cpr_top_pins.txt
	@$(call handoff_record,$@,scripts/compare_lef_def.py,$(HANDOFF_GOAL))
	@$(call handoff_record,$(HANDOFF_TOP)/cpr_top_pins.txt,scripts/compare_lef_def.py,$(HANDOFF_GOAL))

HANDOFF_FILES += $(HANDOFF_TOP)/checks/lef_against_def.txt

# TOP LIBERTY AGAINST FLAT TIMING

# Every port's setup and hold, and every output's latest and earliest
# change, from the clock edge at the pin: once from the Liberty model in a
# wrapper, once flat from both routed netlists and their parasitics. Both
# sides see the same cells, wires and derates, so only the model's tables
# can part them. The tolerance is a fifth of the 10 ps hold uncertainty.
LIBERTY_TOLERANCE := 2.0

$(TOP_HANDOFF_WORK)/wrapper.v: $(HANDOFF_LAYOUT)/final/cpr_top.v scripts/port_wrapper.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/port_wrapper.py $< --module cpr_top --out $@

$(TOP_HANDOFF_WORK)/flat_%.txt: export PORT_SIDE = flat
$(TOP_HANDOFF_WORK)/flat_%.txt: export PORT_CORNER = $*
$(TOP_HANDOFF_WORK)/flat_%.txt: export PORT_TABLE = $@
$(TOP_HANDOFF_WORK)/flat_%.txt: export PORT_CLOCKS = $(TOP_HANDOFF_WORK)/clock_arrival_$*.txt
$(TOP_HANDOFF_WORK)/flat_%.txt: export PORT_TOP_NETLIST = $(HANDOFF_LAYOUT)/final/cpr_top.v
$(TOP_HANDOFF_WORK)/flat_%.txt: export PORT_TOP_SPEF = $(HANDOFF_LAYOUT)/final/cpr_top.spef
$(TOP_HANDOFF_WORK)/flat_%.txt: export PORT_TILE_NETLIST = $(TOP_TILE_NETLIST)
$(TOP_HANDOFF_WORK)/flat_%.txt: export PORT_TILE_SPEF = $(TOP_TILE_SPEF_$*)
$(TOP_HANDOFF_WORK)/flat_%.txt: $(HANDOFF_LAYOUT)/final/cpr_top.v $(HANDOFF_LAYOUT)/final/cpr_top.spef \
    $(TOP_TILE_NETLIST) $(TOP_TILE_SPEF_SS) $(TOP_TILE_SPEF_TT) $(TOP_TILE_SPEF_FF) scripts/port_timing.tcl
	@mkdir -p $(@D)
	$(call pnr_stage,scripts/port_timing.tcl,$(TOP_HANDOFF_WORK)/flat_$*.log)

$(TOP_HANDOFF_WORK)/model_%.txt: export PORT_SIDE = model
$(TOP_HANDOFF_WORK)/model_%.txt: export PORT_CORNER = $*
$(TOP_HANDOFF_WORK)/model_%.txt: export PORT_TABLE = $@
$(TOP_HANDOFF_WORK)/model_%.txt: export PORT_MODEL = $(HANDOFF_LAYOUT)/views/cpr_top_$*.lib
$(TOP_HANDOFF_WORK)/model_%.txt: export PORT_WRAPPER = $(TOP_HANDOFF_WORK)/wrapper.v
$(TOP_HANDOFF_WORK)/model_%.txt: $(HANDOFF_LAYOUT)/views/cpr_top_%.lib $(TOP_HANDOFF_WORK)/wrapper.v \
    scripts/port_timing.tcl
	$(call pnr_stage,scripts/port_timing.tcl,$(TOP_HANDOFF_WORK)/model_$*.log)

$(HANDOFF_TOP)/checks/liberty_against_flat_%.txt: $(TOP_HANDOFF_WORK)/flat_%.txt $(TOP_HANDOFF_WORK)/model_%.txt \
    scripts/compare_port_timing.py | handoff-begin
	@mkdir -p $(@D)
	$(PYTHON) scripts/compare_port_timing.py --flat $(TOP_HANDOFF_WORK)/flat_$*.txt \
	  --model $(TOP_HANDOFF_WORK)/model_$*.txt --corner $* --tolerance $(LIBERTY_TOLERANCE) \
	  --report $(TOP_HANDOFF_WORK)/liberty_against_flat_$*.txt
	cp $(TOP_HANDOFF_WORK)/liberty_against_flat_$*.txt $@
	cp $(TOP_HANDOFF_WORK)/clock_arrival_$*.txt $(HANDOFF_TOP)/checks/clock_arrival_$*.txt
	@$(call handoff_record,$@,scripts/compare_port_timing.py,$(HANDOFF_GOAL))
	@$(call handoff_record,$(HANDOFF_TOP)/checks/clock_arrival_$*.txt,scripts/port_timing.tcl,$(HANDOFF_GOAL))

HANDOFF_FILES += $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/checks/liberty_against_flat_$(corner).txt)

.SECONDARY: $(TOP_HANDOFF_WORK)/wrapper.v $(foreach corner,$(HANDOFF_CORNERS),\
  $(TOP_HANDOFF_WORK)/flat_$(corner).txt $(TOP_HANDOFF_WORK)/model_$(corner).txt)

# POWER

# The power runs name the corners they cover in POWER_CORNERS, and give each
# session's report, log, activity and window by corner and workload. Until
# they cover more than one corner, their single corner and files stand in.
HANDOFF_POWER_CORNERS ?= SS TT
power_report ?= $(POWER)/$(2).power.rpt
power_log ?= $(POWER)/$(2).power.log
power_activity ?= $(POWER)/$(2).pins.saif
power_window ?= $(POWER)/$(2).window

# The tile's own sessions read one copy's activity from the same runs, and
# each top session gives every copy's power. Both tables and the check of
# the tile alone against its copy come with the reports. The runs must read
# the netlist and parasitics of the layout handed off, which a hand-off of
# another layout without the power variables would not.
HANDOFF_POWER_INPUTS := $(HANDOFF_LAYOUT)/final/cpr_top.v $(HANDOFF_LAYOUT)/final/cpr_top.spef

.PHONY: handoff-power
handoff-power: views-tile $(HANDOFF_LAYOUT)/final/cpr_top.odb | handoff-begin
	@test "$(POWER_TOP_NETLIST) $(POWER_TOP_SPEF)" = "$(HANDOFF_POWER_INPUTS)" || \
	  { echo "power: the runs read $(POWER_TOP_NETLIST) and $(POWER_TOP_SPEF), not $(HANDOFF_POWER_INPUTS)"; false; }
	$(MAKE) power-workloads
	$(PYTHON) scripts/handoff_power.py --required $(HANDOFF_POWER_CORNERS) \
	  $(foreach corner,$(POWER_CORNERS),$(foreach workload,$(POWER_WORKLOADS),--run $(corner) $(workload) \
	    $(call power_report,$(corner),$(workload)) $(call power_log,$(corner),$(workload)) \
	    $(call power_activity,$(corner),$(workload)) $(call power_window,$(corner),$(workload))) \
	    --table $(corner) tiles $(POWER)/$(corner)/tiles.txt) \
	  --root $(HANDOFF) --out $(HANDOFF_TOP)/power --target power-workloads
	$(PYTHON) scripts/handoff_power.py --design cpr_tile --required $(HANDOFF_POWER_CORNERS) \
	  $(foreach workload,$(POWER_WORKLOADS),--copy $(workload) $(call tile_power_copy,,$(workload))) \
	  $(foreach corner,$(POWER_CORNERS),$(foreach workload,$(POWER_WORKLOADS),--run $(corner) $(workload) \
	    $(call tile_power_report,$(corner),$(workload)) $(call tile_power_log,$(corner),$(workload)) \
	    $(call tile_power_activity,$(corner),$(workload)) $(call power_window,$(corner),$(workload))) \
	    --check $(corner) power_against_top $(POWER_TILE)/$(corner)/power.txt) \
	  --root $(HANDOFF) --out $(HANDOFF_TILE)/power --checks $(HANDOFF_TILE)/checks --target power-workloads

HANDOFF_POWER_FILES := $(HANDOFF_TOP)/power/power.txt $(HANDOFF_TILE)/power/power.txt \
  $(foreach design,$(HANDOFF_TOP) $(HANDOFF_TILE),$(foreach workload,$(POWER_WORKLOADS),\
    $(design)/power/$(workload).pins.saif \
    $(foreach corner,$(HANDOFF_POWER_CORNERS),$(design)/power/$(workload)_$(corner).power.rpt))) \
  $(foreach corner,$(HANDOFF_POWER_CORNERS),$(HANDOFF_TOP)/power/tiles_$(corner).txt \
    $(HANDOFF_TILE)/checks/power_against_top_$(corner).txt)

# MANIFEST

# Every file that make expects must be there with its record.
handoff: $(HANDOFF_FILES) handoff-power
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF) $(if $(HANDOFF_NOTE),--note '$(HANDOFF_NOTE)' )\
	  --expect $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES) $(HANDOFF_POWER_FILES))
