# DESIGN
LANE_TOP := frag_lane
LANE_JSON := designs/frag_lane.json
LANE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LANE_JSON)"))["files"]))')
LANE_BUILD := build/flow_lane
LANE_THREADS := 8

# SYNTHESIS
LANE_PERIOD_PS := 889

# FLOORPLAN
# The specification's first outline of 195 x 110 um, scaled at its aspect
# ratio to the synthesized area, so that the top's die stays about three
# times as wide as tall.
# Four slots per context and their settle registers added 15% of cell area,
# 10,863 um2, and the lane grew in width to start at about 53%, which keeps
# the die closer to three times as wide as tall than growing it in height
# would.
LANE_WIDTH := 248.5
# The byte-exact slots of the granule map added 6% of cell area, which put the
# starting utilization at 56.9% at 126.9 um; the floorplan report's height
# for 53% was 132.27 um.
LANE_HEIGHT := 132.3
LANE_CORE_MARGIN := 1.08
LANE_MACRO_HALO := 2
LANE_UTILIZATION := 53
LANE_TAP_DISTANCE := 30
LANE_MOUTH_DEPTH := 6
# The upper ownership macro's lowest pin lay 48 nm above the lower one's M4
# obstruction when the two abutted, which left a spacing marker that no
# route could avoid (lane run 16). The stack keeps a gap between them.
LANE_STACK_GAP := 0.5
LANE_TRIE_MACROS := *trie*
# The ownership stack stands between the payload pairs, so that the
# per-granule decision reaches all four banks in one cycle: see runs/.
LANE_COLUMNS := trie payload01 ownership payload23

# PLACEMENT
LANE_PLACE_DENSITY := 0.65
# Routability-driven global placement, with the global route's layer
# adjustments, gained 48 ps at placement on lane run 27 but lost 26 ps at
# the global route, so it is off.
LANE_PLACE_ROUTABILITY := 0
LANE_PLACE_REPAIR_TIMING := 1
LANE_SCAN_STITCH := 1
LANE_SCAN_CHAINS := 8
LANE_SYNC_FIRST_STAGE := *stage1*
# Global placement holds cells within 14 um of the ingress pins (below
# them and to their west) to 45%, so that the pins' nets can fan out.
LANE_INGRESS_DEPTH := 14
LANE_INGRESS_DENSITY := 45
LANE_MAX_ROUTING_LAYER := M6

# CHECKS
# The floorplan is sized at 53% with the scan flops counted, and its
# starting utilization is held to that within one point. The placed lane,
# where the scan enable tree and the repairs add two to three points, is
# reported beside it.
LANE_UTILIZATION_TOLERANCE := 1
LANE_CHECK_DB := $(LANE_BUILD)/4_place.odb

# VIEWS
# The top starts from views of the placed lane until a routed one exists.
LANE_VIEW_SOURCE := 4_place
LANE_VIEW_CORNERS := SS TT FF

export LANE_TOP LANE_RTL LANE_BUILD LANE_THREADS LANE_PERIOD_PS LANE_WIDTH LANE_HEIGHT \
  LANE_CORE_MARGIN LANE_MACRO_HALO LANE_UTILIZATION LANE_TAP_DISTANCE LANE_MOUTH_DEPTH LANE_STACK_GAP \
  LANE_TRIE_MACROS LANE_COLUMNS LANE_PLACE_DENSITY LANE_PLACE_ROUTABILITY LANE_PLACE_REPAIR_TIMING LANE_SCAN_STITCH LANE_SCAN_CHAINS LANE_SYNC_FIRST_STAGE \
  LANE_INGRESS_DEPTH LANE_INGRESS_DENSITY LANE_MAX_ROUTING_LAYER LANE_UTILIZATION_TOLERANCE LANE_CHECK_DB LANE_VIEW_SOURCE

LANE_STAMPS := $(LANE_BUILD)/stamps
LANE_LOGS := $(LANE_BUILD)/logs
LANE_COMMON := flow/common/platform.tcl flow/common/openroad.tcl
LANE_SDC := constraints/frag_lane_func.sdc constraints/frag_lane_shift.sdc
LANE_OPENROAD := openroad -no_init -no_splash -threads $(LANE_THREADS) -exit

# CONTENT STAMPS
# A stage reruns when the content of its inputs or its settings change,
# not their dates: the stamp is rewritten only when its sums differ. Each
# stamp names the settings that its stage reads, so this file is not one
# of the inputs.
define lane_stamp
	@mkdir -p $(LANE_STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $(LANE_STAMPS)/$(1).new
	@if cmp -s $(LANE_STAMPS)/$(1).new $(LANE_STAMPS)/$(1).sum; then \
	  rm $(LANE_STAMPS)/$(1).new; \
	else \
	  mv $(LANE_STAMPS)/$(1).new $(LANE_STAMPS)/$(1).sum; echo "lane $(1): inputs changed"; \
	fi
endef

# $(call lane_run,stage,command): log and run time of one stage
define lane_run
	@mkdir -p $(LANE_LOGS) $(LANE_BUILD)/reports $(LANE_BUILD)/synth $(LANE_BUILD)/views
	@echo "lane $(1): log in $(LANE_LOGS)/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(LANE_LOGS)/$(1).log 2>&1 || { tail -20 $(LANE_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LANE_BUILD)/reports/run_times.txt
endef

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-views lane-early lane-checks \
  ci-flow FORCE
FORCE:

lane-synth: $(LANE_BUILD)/1_synth.v
lane-floorplan: $(LANE_BUILD)/2_floorplan.odb
lane-pdn: $(LANE_BUILD)/3_pdn.odb
lane-place: $(LANE_BUILD)/4_place.odb

# SYNTHESIS
$(LANE_STAMPS)/synth.sum: FORCE
	$(call lane_stamp,synth,$(LANE_RTL) flow/lane/1_synth.tcl flow/common/platform.tcl,$(LANE_TOP) $(LANE_PERIOD_PS))

$(LANE_BUILD)/1_synth.v: $(LANE_STAMPS)/synth.sum
	$(call lane_run,1_synth,yosys -c flow/lane/1_synth.tcl)
	@grep -E '^ +[0-9]+ +[0-9.E+]+ +cells$$' $(LANE_BUILD)/reports/synth_stat.txt | head -1

# FLOORPLAN
$(LANE_STAMPS)/floorplan.sum: $(LANE_BUILD)/1_synth.v FORCE
	$(call lane_stamp,floorplan,$< flow/lane/2_floorplan.tcl flow/utilization.tcl $(LANE_COMMON) $(LANE_SDC),\
	  $(LANE_WIDTH) $(LANE_HEIGHT) $(LANE_CORE_MARGIN) $(LANE_MACRO_HALO) $(LANE_TAP_DISTANCE) \
	  $(LANE_MOUTH_DEPTH) $(LANE_STACK_GAP) $(LANE_TRIE_MACROS) $(LANE_COLUMNS) $(LANE_UTILIZATION))

$(LANE_BUILD)/2_floorplan.odb: $(LANE_STAMPS)/floorplan.sum
	$(call lane_run,2_floorplan,$(LANE_OPENROAD) flow/lane/2_floorplan.tcl)

# POWER GRID
$(LANE_STAMPS)/pdn.sum: $(LANE_BUILD)/2_floorplan.odb FORCE
	$(call lane_stamp,pdn,$< flow/lane/3_pdn.tcl $(LANE_COMMON) $(LANE_SDC),$(LANE_MACRO_HALO))

$(LANE_BUILD)/3_pdn.odb: $(LANE_STAMPS)/pdn.sum
	$(call lane_run,3_pdn,$(LANE_OPENROAD) flow/lane/3_pdn.tcl)

# PLACEMENT
$(LANE_STAMPS)/place.sum: $(LANE_BUILD)/3_pdn.odb FORCE
	$(call lane_stamp,place,$< flow/lane/4_place.tcl flow/lane/4_place_repair.tcl flow/lane/scan_swap.tcl \
	  flow/lane/scan_stitch.tcl flow/lane/ingress.tcl flow/utilization.tcl $(LANE_COMMON) $(LANE_SDC),\
	  $(LANE_PLACE_DENSITY) $(LANE_PLACE_REPAIR_TIMING) $(LANE_SCAN_STITCH) $(LANE_SCAN_CHAINS) \
	  $(LANE_SYNC_FIRST_STAGE) $(LANE_INGRESS_DEPTH) $(LANE_INGRESS_DENSITY) \
	  $(LANE_PLACE_ROUTABILITY) $(if $(filter 1,$(LANE_PLACE_ROUTABILITY)),$(LANE_LAYER_ADJUSTMENT)))

$(LANE_BUILD)/4_place.odb: $(LANE_STAMPS)/place.sum
	$(call lane_run,4_place,$(LANE_OPENROAD) flow/lane/4_place.tcl)
	$(call lane_run,4_place_repair,$(LANE_OPENROAD) flow/lane/4_place_repair.tcl)

# ABSTRACT VIEWS
LANE_VIEWS := $(LANE_BUILD)/views/$(LANE_TOP).lef \
  $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_BUILD)/views/$(LANE_TOP)_$(corner).lib)

$(LANE_STAMPS)/views.sum: $(LANE_BUILD)/$(LANE_VIEW_SOURCE).odb FORCE
	$(call lane_stamp,views,$< flow/lane/views.tcl $(LANE_COMMON) $(LANE_SDC),$(LANE_VIEW_CORNERS))

lane-views: $(LANE_STAMPS)/views.done
$(LANE_STAMPS)/views.done: $(LANE_STAMPS)/views.sum
	$(call lane_run,views_SS,LANE_VIEW_CORNER=SS $(LANE_OPENROAD) flow/lane/views.tcl)
	$(call lane_run,views_TT,LANE_VIEW_CORNER=TT $(LANE_OPENROAD) flow/lane/views.tcl)
	$(call lane_run,views_FF,LANE_VIEW_CORNER=FF $(LANE_OPENROAD) flow/lane/views.tcl)
	@touch $@

# CHECKS
# Both modes' constraints on the placed lane, the floorplan and scan
# targets, and signoff's early checks.
lane-checks: $(LANE_BUILD)/4_place.odb
	$(call lane_run,check_sdc_func,LANE_MODE=func LANE_CHECK_SOURCE=4_place $(LANE_OPENROAD) flow/lane/check_sdc.tcl)
	$(call lane_run,check_sdc_shift,LANE_MODE=shift LANE_CHECK_SOURCE=4_place $(LANE_OPENROAD) flow/lane/check_sdc.tcl)
	$(call lane_run,check_utilization,CHECKS_DB=$(LANE_BUILD)/2_floorplan.odb CHECKS_UTILIZATION=$(LANE_UTILIZATION) \
	  CHECKS_UTILIZATION_TOLERANCE=$(LANE_UTILIZATION_TOLERANCE) CHECKS_MACRO_HALO=$(LANE_MACRO_HALO) \
	  $(LANE_OPENROAD) flow/checks/lane_utilization.tcl)
	@tail -2 $(LANE_LOGS)/check_utilization.log
	$(call lane_run,check_floorplan,$(LANE_OPENROAD) flow/check_floorplan.tcl)
	@tail -3 $(LANE_LOGS)/check_floorplan.log

lane-early: $(LANE_BUILD)/4_place.odb
	signoff run signoff/$(LANE_TOP).toml --early $(LANE_BUILD)/4_place.odb --out $(LANE_BUILD)/early

# Continuous integration places the lane without timing repair, which
# would take it past its time budget.
ci-flow:
	$(MAKE) lane-checks lane-early LANE_PLACE_REPAIR_TIMING=0
