# POWER BREAKDOWN

# The routed tile and top in one workload at SS, cell by cell, summed by
# class and by unit. The layouts and the activity are this build's own by
# default, and can be pointed at another build's, with that release's own
# constraints.
BREAKDOWN ?= $(POWER)/breakdown
BREAKDOWN_LABEL ?= $(CHECKED_RELEASE)
BREAKDOWN_LEVELS ?= tile top
BREAKDOWN_CORNER := SS
BREAKDOWN_WORKLOAD ?= acquisition
BREAKDOWN_TILE_NETLIST ?= $(POWER_TILE_NETLIST)
BREAKDOWN_TILE_SPEF ?= $(POWER_TILE_SPEF_SS)
BREAKDOWN_TOP_NETLIST ?= $(POWER_TOP_NETLIST)
BREAKDOWN_TOP_SPEF ?= $(POWER_TOP_SPEF)
BREAKDOWN_TILE_SDC ?= constraints/cpr_tile_func.sdc
BREAKDOWN_TOP_SDC ?= constraints/cpr_top_func.sdc
BREAKDOWN_ACTIVITY ?= $(POWER)
BREAKDOWN_COPY ?=
BREAKDOWN_BESIDE ?=

breakdown_run = $(BREAKDOWN_ACTIVITY)/$(BREAKDOWN_WORKLOAD)
breakdown_scripts = scripts/power_breakdown.tcl scripts/power_breakdown.py scripts/saif_tile.py \
  scripts/saif_pins.py scripts/power_ratios.py

breakdown_inputs_tile = $(BREAKDOWN_TILE_NETLIST) $(BREAKDOWN_TILE_SPEF) $(BREAKDOWN_TILE_SDC) \
  $(BREAKDOWN_TOP_NETLIST) $(breakdown_run).saif
breakdown_inputs_top = $(BREAKDOWN_TILE_NETLIST) $(BREAKDOWN_TILE_SPEF) $(BREAKDOWN_TOP_NETLIST) \
  $(BREAKDOWN_TOP_SPEF) $(BREAKDOWN_TOP_SDC) $(breakdown_run).pins.saif

$(BREAKDOWN)/%.stamp: $(breakdown_run).saif FORCE
	@$(call hash_inputs,$(breakdown_inputs_$*) $(breakdown_scripts),\
	  $(BREAKDOWN_CORNER) $(BREAKDOWN_COPY) $(TOOL_VERSIONS))

# $(call breakdown_session,LEVEL,ACTIVITY)
breakdown_session = export BREAKDOWN_LEVEL=$(1) POWER_CORNER=$(BREAKDOWN_CORNER) BREAKDOWN_DIR=$(BREAKDOWN)/$(1) \
  TILE_NETLIST=$(BREAKDOWN_TILE_NETLIST) TILE_SPEF=$(BREAKDOWN_TILE_SPEF) \
  TOP_NETLIST=$(BREAKDOWN_TOP_NETLIST) TOP_SPEF=$(BREAKDOWN_TOP_SPEF) \
  TILE_SDC=$(BREAKDOWN_TILE_SDC) TOP_SDC=$(BREAKDOWN_TOP_SDC) BREAKDOWN_ACTIVITY=$(2); \
  $(call pnr_stage,scripts/power_breakdown.tcl,$(BREAKDOWN)/$(1)/breakdown.log)

# The tile reads one copy's activity, cut from the top's run as the tile's
# own power session does it: the busiest copy unless BREAKDOWN_COPY names one.
$(BREAKDOWN)/tile/instances.tsv: $(BREAKDOWN)/tile.stamp
	@mkdir -p $(@D)
	$(PYTHON) scripts/saif_tile.py $(breakdown_run).saif $(BREAKDOWN_TOP_NETLIST) $(BREAKDOWN_TILE_NETLIST) \
	  $(@D)/activity.pins.saif $(if $(BREAKDOWN_COPY),--copy '$(BREAKDOWN_COPY)') --record $(@D)/activity.copy
	$(call breakdown_session,tile,$(@D)/activity.pins.saif)

$(BREAKDOWN)/top/instances.tsv: $(BREAKDOWN)/top.stamp
	$(call breakdown_session,top,$(breakdown_run).pins.saif)

# BREAKDOWN_BESIDE names another run's breakdown folder, whose figures a
# symbol at a time are printed beside this run's.
$(BREAKDOWN)/%/breakdown.txt: $(BREAKDOWN)/%/instances.tsv $(if $(BREAKDOWN_BESIDE),$(BREAKDOWN_BESIDE)/%/breakdown.txt)
	$(PYTHON) scripts/power_breakdown.py $(BREAKDOWN)/$* --level $* --label '$(BREAKDOWN_LABEL)' \
	  --tile-netlist $(BREAKDOWN_TILE_NETLIST) --top-netlist $(BREAKDOWN_TOP_NETLIST) \
	  --log $(breakdown_run).log --window $(breakdown_run).window \
	  $(if $(BREAKDOWN_BESIDE),--beside $(BREAKDOWN_BESIDE)/$*/breakdown.json) --report $@

.PRECIOUS: $(BREAKDOWN)/%.stamp

.PHONY: power-breakdown
power-breakdown: $(foreach level,$(BREAKDOWN_LEVELS),$(BREAKDOWN)/$(level)/breakdown.txt)
