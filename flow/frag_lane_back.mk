# CLOCK TREE
# The tree is held to the specification's share of the clock budget
# inside the lane: 150 ps of insertion and 40 ps of skew.
# The back-end stages run on twelve threads (their results repeat at a
# fixed count). At eight, the tree and global route stages of lane run 22
# alone took 88 minutes.
LANE_BACK_THREADS := 12
# SLVT buffers throughout, and the strong buffer at the root too, since
# the root now stands at the clock pin and the port's driver sees only
# its input. Register leaves take 20 flops within 30 um. The clock gates
# are leaves of their own, in clusters of 8 within 25 um.
LANE_CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
LANE_CTS_BUFFERS := BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
LANE_CTS_ARGS := -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -macro_clustering_size 8 -macro_clustering_max_diameter 25
# The specification's clock-pin slew limit, which the tree must meet at
# SS. Each copy of a gate drives at most 16 registers within 20 um (half
# perimeter); copies of 24 registers along a chain reached 130 ps at TT.
LANE_CLOCK_SLEW_LIMIT := 60
LANE_CTS_CLOCK_GATE := ICGx5_ASAP7_75t_SL
LANE_CTS_GATE_SINKS := 16
LANE_CTS_GATE_SPAN := 20
# Longest clock wire without a buffer, in um: 40 keeps every tree pin
# within 55 ps at SS on placement parasitics.
LANE_CTS_MAX_WIRE := 40
# Leaf drivers clocked ahead of the 90th percentile of register arrivals
# get a BUFx2 for each 15 ps that they lie ahead: skew at SS fell from 150
# to 45 ps on the tree of lane run 11's placement, for 4,474 buffers.
LANE_CTS_BALANCE_BUFFER := BUFx2_ASAP7_75t_SL
LANE_CTS_BALANCE_STEP := 15
LANE_CTS_BALANCE_PERCENTILE := 90
LANE_SETUP_MARGIN := 0
# Sign-off times one corner a session, and the lane loses 4 to 6 ps of
# hold in flat timing at the top, so the flow repairs hold with a margin
# of 8 ps. At 20 ps every scan hop inside a gate's cluster failed
# (14,949 endpoints), and repair stopped at its buffer cap.
LANE_HOLD_MARGIN := 8
# The scan chains follow the clock-gate groups, so few shift paths need a
# hold buffer. The cap stops a runaway repair.
LANE_HOLD_BUFFER_PERCENT := 15
LANE_MAX_UTILIZATION := 85
# On the tree of lane run 15, hold repair took 5,719 BUFx2 (417 um2) and
# 2,662 HB4xp67 (272 um2) to the same slack, so the delay cells are freed
# for hold repair.
LANE_HOLD_DELAY_CELLS := */HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L
# Hold buffers below the ingress pins are legalized with this many free
# sites on either side.
LANE_INGRESS_HOLD_PADDING := 2

# ROUTING
# Repair on global routes goes after the worst fifth of the failing
# endpoints and keeps a smaller hold margin, to keep the stage short.
LANE_GROUTE_TNS_PERCENT := 20
# Setup repair on the global routes is off (see flow/lane/6_groute.tcl for the runs behind it).
LANE_GROUTE_SETUP_REPAIR := 0
LANE_GROUTE_HOLD_MARGIN := 5
LANE_MIN_ROUTING_LAYER := M2
LANE_MIN_CLOCK_LAYER := M4
# Between the payload {0,1} and ownership columns, and over payload bank
# 2, the macros leave only M5 and M6 to the nets that cross them, so
# those two layers keep their whole capacity. With 0.25 on every layer
# the lane overflowed by 8,729 there (M4 6,246, M2 1,741); with these, 77
# after one pass. Detailed routing then left most of its violations on
# M2, among the cells' pins, so M2 keeps less than half of its tracks for
# global routing: at 0.45 the same lane routed globally with no overflow
# and 55% of M2 in use.
LANE_LAYER_ADJUSTMENT := M2 0.45 M3 0.15 M4 0.15 M5 0 M6 0
# Over the ingress region of placement, routing used 75 to 90% of M3 to
# M6 and the router failed there, so global routing keeps 15% of M4 free
# there, and through-nets pass elsewhere. Vertical layers keep their
# capacity, since the pins' own nets drop on them: with 15% of M3 and M5
# kept free as well, the region overflowed by 247 after 30 rounds. M6 is
# left alone too, since the region adjustment wrapped its edges of zero
# capacity to 65,531 (GRT-0113).
LANE_INGRESS_ROUTE_ADJUSTMENT := M4 0.15
# The router's first ten passes take about 70 minutes on eight threads
# and leave about 1,500 violations. Left to its 64 passes it stalled near
# 900 from the twelfth pass on, at five minutes a pass, so the stage
# stops after its tenth.
LANE_ROUTE_ITERATIONS := 9

# ECO
# Repair on the extracted routed lane, with the margins that sign-off's
# own extraction leaves, and a buffer at every port that meets logic. The
# port buffer is the RVT BUFx2 of the port budgets, which also keeps the
# RVT implant layers that the placed lane's abstract lists.
# The route from the guides moved the worst paths by up to 40 ps against
# the ECO's repair in lane run 17, whose new nets had no wires in its
# timing, so setup is repaired with 15 ps to spare.
LANE_ECO_SETUP_MARGIN := 15
LANE_ECO_HOLD_MARGIN := 5
LANE_ECO_PORT_BUFFER := BUFx2_ASAP7_75t_R
# Buffer for loads that the extracted wires take over the slew limit
LANE_ECO_SLEW_BUFFER := BUFx12f_ASAP7_75t_L
# Slew is judged against 280 ps, 88% of the Liberty's 320 ps, at SS and
# FF alike: routed again whole from the guides, a scan-enable net that
# the ECO had met came out 10 ps over 320 ps at FF (lane run 17).
LANE_ECO_MAX_SLEW := 280
LANE_ECO_SIGNOFF_SLEW := 320
# Nets that mostly feed clock-gate enables are split into drivers of at
# most this many loads. The scan enable of the granule map's gate copies
# had 69 loads on one BUFx24 over 35 fF of wire.
LANE_ECO_ENABLE_FANOUT := 32
# The ECO's repair runs on its own four threads, and its results repeat
# at four. Its route is a whole route on the lane's eight.
LANE_ECO_THREADS := 4
# The lane's own route of run 17 reached no marker after its sixth pass.
LANE_ECO_ROUTE_ITERATIONS := 20

# Threshold-voltage round on the ECO's route. Routed again whole, the
# ECO's lane read -37.1 ps of setup at SS against the repair's +3.2 ps
# (lane run 17), so a last round swaps flavours only and keeps every wire,
# as the top's round does. A gate slowed for hold keeps this much setup
# slack (ps).
LANE_ECO_VT_SETUP_KEEP := 30
# A delay cell on a failing setup path takes a faster flavour only with
# this much hold slack (ps): HB4xp67 from LVT to SLVT takes about a third
# of its delay off.
LANE_ECO_VT_DELAY_HOLD_KEEP := 40
LANE_ECO_VT_ROUNDS := 4

# FINAL
LANE_ROUTED_SOURCE := 9_eco_vt
# One filler family for each threshold voltage, since the filler next to a
# cell must carry its implant.
LANE_FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
LANE_FINAL := $(LANE_BUILD)/final
# The slow view is written at this input transition (ps) on every input
# but the clock: the top must deliver it at every lane input pin at SS.
# Behind the top's 640 ps spine edge the lane's first cells ran twice as
# slow as in a view written at an ideal transition.
LANE_VIEW_INPUT_TRANSITION := 150
LANE_SIGNOFF_OUT := build/signoff/$(LANE_TOP)
LANE_SIGNOFF_JOBS := 8

export LANE_CTS_ROOT_BUFFER LANE_CTS_BUFFERS LANE_CTS_ARGS LANE_CLOCK_SLEW_LIMIT LANE_CTS_CLOCK_GATE LANE_CTS_GATE_SINKS LANE_CTS_GATE_SPAN LANE_CTS_MAX_WIRE LANE_CTS_BALANCE_BUFFER LANE_CTS_BALANCE_STEP LANE_CTS_BALANCE_PERCENTILE LANE_SETUP_MARGIN LANE_HOLD_MARGIN LANE_HOLD_BUFFER_PERCENT LANE_MAX_UTILIZATION LANE_HOLD_DELAY_CELLS LANE_INGRESS_HOLD_PADDING \
  LANE_GROUTE_TNS_PERCENT LANE_GROUTE_SETUP_REPAIR LANE_GROUTE_HOLD_MARGIN LANE_MIN_ROUTING_LAYER LANE_MIN_CLOCK_LAYER LANE_LAYER_ADJUSTMENT LANE_INGRESS_ROUTE_ADJUSTMENT LANE_ROUTE_ITERATIONS \
  LANE_ECO_SETUP_MARGIN LANE_ECO_HOLD_MARGIN LANE_ECO_PORT_BUFFER LANE_ECO_SLEW_BUFFER LANE_ECO_MAX_SLEW LANE_ECO_SIGNOFF_SLEW \
  LANE_ECO_ENABLE_FANOUT LANE_ECO_ROUTE_ITERATIONS LANE_ECO_VT_SETUP_KEEP LANE_ECO_VT_DELAY_HOLD_KEEP LANE_ECO_VT_ROUNDS LANE_ROUTED_SOURCE LANE_FILL_CELLS LANE_FINAL LANE_VIEW_INPUT_TRANSITION

LANE_BACK_COMMON := $(LANE_COMMON) flow/lane/back.tcl $(LANE_SDC)
LANE_BACK_OPENROAD := LANE_THREADS=$(LANE_BACK_THREADS) openroad -no_init -no_splash -threads $(LANE_BACK_THREADS) -exit
LANE_ECO_OPENROAD := LANE_THREADS=$(LANE_ECO_THREADS) openroad -no_init -no_splash -threads $(LANE_ECO_THREADS) -exit

.PHONY: lane-cts lane-groute lane-route lane-eco lane-eco-vt lane-final lane-final-views lane-signoff lane-picture

lane-cts: $(LANE_BUILD)/5_cts.odb
lane-groute: $(LANE_BUILD)/6_groute.odb
lane-route: $(LANE_BUILD)/7_route.odb
lane-eco: $(LANE_BUILD)/9_eco.odb
lane-eco-vt: $(LANE_BUILD)/9_eco_vt.odb
lane-final: $(LANE_FINAL)/$(LANE_TOP).gds

# CLOCK TREE
$(LANE_STAMPS)/cts.sum: $(LANE_BUILD)/4_place.odb FORCE
	$(call lane_stamp,cts,$< flow/lane/5_cts.tcl flow/lane/ingress.tcl $(LANE_BACK_COMMON),\
	  $(LANE_CTS_ROOT_BUFFER) $(LANE_CTS_BUFFERS) $(LANE_CTS_ARGS) $(LANE_CLOCK_SLEW_LIMIT) $(LANE_CTS_CLOCK_GATE) $(LANE_CTS_GATE_SINKS) $(LANE_CTS_GATE_SPAN) $(LANE_CTS_MAX_WIRE) $(LANE_CTS_BALANCE_BUFFER) $(LANE_CTS_BALANCE_STEP) $(LANE_CTS_BALANCE_PERCENTILE) $(LANE_SETUP_MARGIN) $(LANE_HOLD_MARGIN) $(LANE_HOLD_BUFFER_PERCENT) $(LANE_MAX_UTILIZATION) $(LANE_HOLD_DELAY_CELLS) $(LANE_INGRESS_HOLD_PADDING))

$(LANE_BUILD)/5_cts.odb: $(LANE_STAMPS)/cts.sum
	$(call lane_run,5_cts,$(LANE_BACK_OPENROAD) flow/lane/5_cts.tcl)
	@grep -E '^5_cts (SS|FF):' $(LANE_LOGS)/5_cts.log

# GLOBAL ROUTE
$(LANE_STAMPS)/groute.sum: $(LANE_BUILD)/5_cts.odb FORCE
	$(call lane_stamp,groute,$< flow/lane/6_groute.tcl flow/lane/ingress.tcl $(LANE_BACK_COMMON),\
	  $(LANE_MIN_ROUTING_LAYER) $(LANE_MIN_CLOCK_LAYER) $(LANE_MAX_ROUTING_LAYER) $(LANE_LAYER_ADJUSTMENT) \
	  $(LANE_INGRESS_ROUTE_ADJUSTMENT) $(LANE_SETUP_MARGIN) $(LANE_GROUTE_TNS_PERCENT) $(LANE_GROUTE_SETUP_REPAIR) $(LANE_GROUTE_HOLD_MARGIN) $(LANE_HOLD_BUFFER_PERCENT) $(LANE_MAX_UTILIZATION) $(LANE_HOLD_DELAY_CELLS) $(LANE_INGRESS_HOLD_PADDING))

$(LANE_BUILD)/6_groute.odb: $(LANE_STAMPS)/groute.sum
	$(call lane_run,6_groute,$(LANE_BACK_OPENROAD) flow/lane/6_groute.tcl)
	@grep -E '^6_groute (SS|FF):|Total overflow|Final congestion' $(LANE_LOGS)/6_groute.log | tail -6

# DETAILED ROUTE
$(LANE_STAMPS)/route.sum: $(LANE_BUILD)/6_groute.odb FORCE
	$(call lane_stamp,route,$< flow/lane/7_route.tcl $(LANE_COMMON),\
	  $(LANE_MIN_ROUTING_LAYER) $(LANE_MIN_CLOCK_LAYER) $(LANE_MAX_ROUTING_LAYER) $(LANE_ROUTE_ITERATIONS))

$(LANE_BUILD)/7_route.odb: $(LANE_STAMPS)/route.sum
	$(call lane_run,7_route,$(LANE_BACK_OPENROAD) flow/lane/7_route.tcl)
	@grep -E 'DRT-0199|violations' $(LANE_LOGS)/7_route.log | tail -2

# ECO
# Repair and the global route of the touched nets, then the detailed route
# in a stage of its own.
$(LANE_STAMPS)/eco.sum: $(LANE_BUILD)/7_route.odb FORCE
	$(call lane_stamp,eco,$< flow/lane/9_eco_rc.tcl flow/lane/9_eco.tcl flow/lane/ingress.tcl \
	  $(LANE_BACK_COMMON),$(LANE_ECO_THREADS) $(LANE_MIN_ROUTING_LAYER) $(LANE_MIN_CLOCK_LAYER) $(LANE_MAX_ROUTING_LAYER) \
	  $(LANE_LAYER_ADJUSTMENT) $(LANE_INGRESS_ROUTE_ADJUSTMENT) $(LANE_ECO_SETUP_MARGIN) $(LANE_ECO_HOLD_MARGIN) \
	  $(LANE_ECO_PORT_BUFFER) $(LANE_ECO_SLEW_BUFFER) $(LANE_ECO_MAX_SLEW) $(LANE_ECO_SIGNOFF_SLEW) $(LANE_ECO_ENABLE_FANOUT) \
	  $(LANE_HOLD_BUFFER_PERCENT) $(LANE_MAX_UTILIZATION) $(LANE_HOLD_DELAY_CELLS))

$(LANE_BUILD)/9_eco_groute.odb: $(LANE_STAMPS)/eco.sum
	$(call lane_run,9_eco_rc,$(LANE_ECO_OPENROAD) flow/lane/9_eco_rc.tcl)
	$(call lane_run,9_eco,$(LANE_ECO_OPENROAD) flow/lane/9_eco.tcl)
	@grep -E '^9_eco' $(LANE_LOGS)/9_eco.log

$(LANE_STAMPS)/eco_route.sum: $(LANE_BUILD)/9_eco_groute.odb FORCE
	$(call lane_stamp,eco_route,$< flow/lane/9_eco_route.tcl $(LANE_COMMON),\
	  $(LANE_BACK_THREADS) $(LANE_MIN_ROUTING_LAYER) $(LANE_MIN_CLOCK_LAYER) $(LANE_MAX_ROUTING_LAYER) \
	  $(LANE_ECO_ROUTE_ITERATIONS))

$(LANE_BUILD)/9_eco.odb: $(LANE_STAMPS)/eco_route.sum
	$(call lane_run,9_eco_route,$(LANE_BACK_OPENROAD) flow/lane/9_eco_route.tcl)
	@grep -E '^9_eco_route|DRT-0199' $(LANE_LOGS)/9_eco_route.log | tail -4

# THRESHOLD-VOLTAGE ROUND
$(LANE_STAMPS)/eco_vt.sum: $(LANE_BUILD)/9_eco.odb FORCE
	$(call lane_stamp,eco_vt,$< flow/lane/9_eco_vt_rc.tcl flow/lane/9_eco_vt.tcl flow/lane/ingress.tcl $(LANE_BACK_COMMON),\
	  $(LANE_ECO_THREADS) $(LANE_MIN_ROUTING_LAYER) $(LANE_MIN_CLOCK_LAYER) $(LANE_MAX_ROUTING_LAYER) $(LANE_LAYER_ADJUSTMENT) \
	  $(LANE_INGRESS_ROUTE_ADJUSTMENT) $(LANE_ECO_SETUP_MARGIN) $(LANE_ECO_HOLD_MARGIN) $(LANE_ECO_VT_SETUP_KEEP) $(LANE_ECO_VT_DELAY_HOLD_KEEP) $(LANE_ECO_VT_ROUNDS))

$(LANE_BUILD)/9_eco_vt.odb: $(LANE_STAMPS)/eco_vt.sum
	$(call lane_run,9_eco_vt_rc,$(LANE_ECO_OPENROAD) flow/lane/9_eco_vt_rc.tcl)
	$(call lane_run,9_eco_vt,$(LANE_ECO_OPENROAD) flow/lane/9_eco_vt.tcl)
	@grep -E '^9_eco_vt' $(LANE_LOGS)/9_eco_vt.log

# FINAL DATABASE, NETLIST AND PARASITICS
$(LANE_STAMPS)/final.sum: $(LANE_BUILD)/$(LANE_ROUTED_SOURCE).odb FORCE
	$(call lane_stamp,final,$< flow/lane/8_final.tcl $(LANE_BACK_COMMON),$(LANE_ROUTED_SOURCE) $(LANE_FILL_CELLS))

$(LANE_FINAL)/$(LANE_TOP).odb: $(LANE_STAMPS)/final.sum
	$(call lane_run,8_final,$(LANE_BACK_OPENROAD) flow/lane/8_final.tcl)
	@grep -E '^8_final (SS|FF):' $(LANE_LOGS)/8_final.log

# GDS
# The cells stay instances of the platform's layouts, streamed with the
# layer map of its technology file. The technology file is written next
# to the DEF, since KLayout finds its LEFs relative to the DEF's folder.
LANE_PLATFORM := $(FLOW_HOME)/platforms/asap7
LANE_GDS_LEFS := $(LANE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(LANE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(LANE_PLATFORM)/lef/fakeram_256x128.lef $(LANE_PLATFORM)/lef/fakeram_256x64.lef
LANE_CELL_GDS := $(foreach vt,L SL R,$(LANE_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(LANE_FINAL)/$(LANE_TOP).gds: $(LANE_FINAL)/$(LANE_TOP).odb
	$(call lane_run,8_gds_tech,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(LANE_PLATFORM)/KLayout/asap7.lyt --output $(LANE_FINAL)/$(LANE_TOP).lyt \
	  --lef-files $(LANE_GDS_LEFS) --reference-dir $(LANE_FINAL))
	$(call lane_run,8_gds,GDS_ALLOW_EMPTY='fakeram_.*' klayout -zz -rd design_name=$(LANE_TOP) \
	  -rd in_def=$(LANE_FINAL)/$(LANE_TOP).def -rd in_files="$(LANE_CELL_GDS)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(LANE_FINAL)/$(LANE_TOP).lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

# FINAL VIEWS
# One corner a session, from the SDC without its driving cell.
LANE_FINAL_VIEWS := $(LANE_FINAL)/$(LANE_TOP).lef \
  $(foreach corner,$(LANE_VIEW_CORNERS),$(LANE_FINAL)/$(LANE_TOP)_$(corner).lib)

lane-final-views: $(LANE_STAMPS)/final_views.done
$(LANE_STAMPS)/final_views.sum: $(LANE_FINAL)/$(LANE_TOP).odb FORCE
	$(call lane_stamp,final_views,$< flow/lane/8_views.tcl $(LANE_BACK_COMMON),$(LANE_VIEW_CORNERS) $(LANE_VIEW_INPUT_TRANSITION))

$(LANE_STAMPS)/final_views.done: $(LANE_STAMPS)/final_views.sum
	$(call lane_run,8_views_SS,LANE_VIEW_CORNER=SS $(LANE_BACK_OPENROAD) flow/lane/8_views.tcl)
	$(call lane_run,8_views_TT,LANE_VIEW_CORNER=TT $(LANE_BACK_OPENROAD) flow/lane/8_views.tcl)
	$(call lane_run,8_views_FF,LANE_VIEW_CORNER=FF $(LANE_BACK_OPENROAD) flow/lane/8_views.tcl)
	@touch $@

# SIGN-OFF
# The run takes most of an hour: start it with
# 'nohup make lane-signoff > build/signoff/frag_lane.out 2>&1 &' and read
# build/signoff/frag_lane/report.json.
lane-signoff: $(LANE_FINAL)/$(LANE_TOP).gds
	signoff run signoff/$(LANE_TOP).toml --out $(LANE_SIGNOFF_OUT) -j $(LANE_SIGNOFF_JOBS)

# PICTURE
lane-picture: doc/lane_routed.png
doc/lane_routed.png: $(LANE_FINAL)/$(LANE_TOP).gds flow/lane/picture.py
	$(PYTHON_EXE) flow/lane/picture.py $< $(LANE_PLATFORM)/KLayout/asap7.lyp $@
