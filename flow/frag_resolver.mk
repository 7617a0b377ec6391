# DESIGN
TOP_JSON := designs/frag_resolver.json
TOP_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(TOP_JSON)"))["files"]))')

# The top's own units and the wrappers that it shares with the lane, which
# is all that synthesis reads once the lane's Liberty gives its ports
TOP_SHARED_RTL := rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv
TOP_OWN_RTL := $(TOP_SHARED_RTL) $(filter-out $(LANE_RTL) $(TOP_SHARED_RTL),$(TOP_RTL))
TOP_BUILD := build/flow_top
TOP_THREADS := 4
TOP_CPUS ?= 8-11

# LANE VIEWS
# The lane's abstract and slow-corner Liberty, once the lane's flow has
# written them. Synthesis takes the lane's ports from its RTL before that.
TOP_LANE_VIEWS ?= build/flow_lane/views
TOP_LANE_LEF := $(TOP_LANE_VIEWS)/frag_lane.lef
TOP_LANE_LIB := $(wildcard $(TOP_LANE_VIEWS)/frag_lane_SS.lib)

# SYNTHESIS
TOP_PERIOD_PS := 889

# PLACEMENT
TOP_SDC := constraints/frag_resolver_func.sdc
TOP_PLACE_REPAIR_TIMING := 1
# The spine's logic is spread at 45% with routability on, which took the
# first global route's overflow from 27,607 to 18,386 on an 81 um spine.
# At 45% without routability the placer diverged (GPL-0305).
TOP_PLACE_DENSITY := 0.45
TOP_PLACE_ROUTABILITY := 1

export TOP_RTL TOP_OWN_RTL TOP_BUILD TOP_THREADS TOP_LANE_LEF TOP_LANE_LIB TOP_PERIOD_PS TOP_SDC \
  TOP_PLACE_REPAIR_TIMING TOP_PLACE_DENSITY TOP_PLACE_ROUTABILITY

TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_LOGS := $(TOP_BUILD)/logs
TOP_COMMON := flow/frag_resolver.mk flow/common/platform.tcl flow/top/libs.tcl
TOP_OPENROAD := taskset -c $(TOP_CPUS) openroad -no_init -no_splash -threads $(TOP_THREADS) -exit
TOP_YOSYS := taskset -c $(TOP_CPUS) yosys

# CONTENT STAMPS
# A stage reruns when the content of its inputs or its settings change,
# not their dates: the stamp is rewritten only when its sums differ.
define top_stamp
	@mkdir -p $(TOP_STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $(TOP_STAMPS)/$(1).new
	@if cmp -s $(TOP_STAMPS)/$(1).new $(TOP_STAMPS)/$(1).sum; then \
	  rm $(TOP_STAMPS)/$(1).new; \
	else \
	  mv $(TOP_STAMPS)/$(1).new $(TOP_STAMPS)/$(1).sum; echo "top $(1): inputs changed"; \
	fi
endef

# $(call top_run,stage,command): log and run time of one stage
define top_run
	@mkdir -p $(TOP_LOGS) $(TOP_BUILD)/reports $(TOP_BUILD)/synth
	@echo "top $(1): log in $(TOP_LOGS)/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(TOP_LOGS)/$(1).log 2>&1 || { tail -20 $(TOP_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(TOP_BUILD)/reports/run_times.txt
endef

.PHONY: top-synth top-floorplan top-pdn top-place top-picture top-early top-power-sources ci-top-synth

top-synth: $(TOP_BUILD)/synth/frag_resolver.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb

# SYNTHESIS
$(TOP_STAMPS)/synth.sum: FORCE
	$(call top_stamp,synth,$(if $(TOP_LANE_LIB),$(TOP_OWN_RTL),$(TOP_RTL)) $(TOP_LANE_LIB) \
	  flow/top/1_synth.tcl flow/common/platform.tcl,\
	  $(TOP_PERIOD_PS) $(TOP_LANE_LIB))

$(TOP_BUILD)/synth/frag_resolver.v: $(TOP_STAMPS)/synth.sum
	$(call top_run,1_synth,$(TOP_YOSYS) -c flow/top/1_synth.tcl)
	@grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(TOP_BUILD)/reports/synth_stat.txt | head -1

# FLOORPLAN
$(TOP_STAMPS)/floorplan.sum: $(TOP_BUILD)/synth/frag_resolver.v $(TOP_LANE_LEF) FORCE
	$(call top_stamp,floorplan,$< $(TOP_LANE_LEF) $(TOP_LANE_LIB) flow/top/2_floorplan.tcl $(TOP_COMMON) $(TOP_SDC))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sum
	$(call top_run,2_floorplan,$(TOP_OPENROAD) flow/top/2_floorplan.tcl)

# POWER GRID
$(TOP_STAMPS)/pdn.sum: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call top_stamp,pdn,$< flow/top/3_pdn.tcl flow/top/bumps.tcl $(TOP_COMMON))

$(TOP_BUILD)/3_pdn.odb: $(TOP_STAMPS)/pdn.sum
	$(call top_run,3_pdn,$(TOP_OPENROAD) flow/top/3_pdn.tcl)
	@cmp -s $(TOP_BUILD)/frag_resolver.power.toml signoff/frag_resolver.power.toml || \
	  echo "top 3_pdn: the supply bumps moved; run make top-power-sources"

# The committed list of supply bumps for signoff, from the latest grid
top-power-sources: $(TOP_BUILD)/3_pdn.odb
	cp $(TOP_BUILD)/frag_resolver.power.toml signoff/frag_resolver.power.toml

# PLACEMENT
$(TOP_STAMPS)/place.sum: $(TOP_BUILD)/3_pdn.odb FORCE
	$(call top_stamp,place,$< $(TOP_LANE_LIB) flow/top/4_place.tcl flow/top/scan.tcl \
	  flow/lane/scan_swap.tcl $(TOP_COMMON) $(TOP_SDC),$(TOP_PLACE_REPAIR_TIMING) $(TOP_PLACE_DENSITY) \
	  $(TOP_PLACE_ROUTABILITY) $(TOP_LAYER_ADJUSTMENT))

$(TOP_BUILD)/4_place.odb: $(TOP_STAMPS)/place.sum
	$(call top_run,4_place,$(TOP_OPENROAD) flow/top/4_place.tcl)
	@cat $(TOP_BUILD)/reports/place_slack.rpt

# PICTURE
# The placed top for the README, drawn from the DEF that placement writes
TOP_PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
top-picture: $(TOP_BUILD)/4_place.odb
	$(PYTHON_EXE) flow/top/picture.py $(TOP_BUILD)/4_place.def doc/frag_resolver_placed.png \
	  $(TOP_PLATFORM_LEF)/asap7_tech_1x_201209.lef $(TOP_PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(TOP_PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	  $(abspath $(TOP_LANE_LEF))

# CHECKS
top-early: $(TOP_BUILD)/4_place.odb
	signoff run signoff/frag_resolver.toml --early $< --out $(TOP_BUILD)/early_place

# Continuous integration synthesizes the top and holds its netlist and
# both modes' constraints to the limits.
ci-top-synth: $(TOP_BUILD)/synth/frag_resolver.v
	signoff run signoff/frag_resolver.toml --early $< --out $(TOP_BUILD)/early
