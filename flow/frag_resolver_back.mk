# INPUTS
# The placed top of TOP_BUILD and the lane's final views. TOP_BACK_BUILD
# moves the back end's results to another folder, and TOP_BACK_PLACED
# starts it from another placed database.
TOP_BACK_BUILD ?= $(TOP_BUILD)
TOP_BACK_PLACED ?= $(TOP_BUILD)/4_place.odb
TOP_BACK_LANE_VIEWS ?= build/flow_lane/final
TOP_BACK_LANE_GDS ?= build/flow_lane/final/frag_lane.gds
TOP_BACK_CPUS ?= 0-7
TOP_BACK_THREADS := 3

# CLOCK TREE
# The trunk is the specification's: SLVT buffers on M6 and M7 at most
# TOP_TRUNK_SPACING um apart, a buffer beside each lane's clock pin, and
# trees below the taps of the top's registers and below every clock gate.
TOP_TRUNK_BUFFER := BUFx16f_ASAP7_75t_SL
TOP_TRUNK_SPACING := 160
# The trunk's wires are three times the minimum width: the deck forbids even
# multiples on M4 to M7 (M6.W.3, seen on the double-width trunk of top back
# 05). Extraction reads them at single width, so wider ones gain nothing.
TOP_TRUNK_WIDTH := 3
# Each column's ungated registers get four taps, one for each spine side and
# column half: with one tap a column, its tree spread the top's registers
# over 180 ps and left long leaves at 150 ps of clock slew (top back 05).
TOP_REGISTER_TAP_SPLIT := 1
TOP_LANE_TAP_BUFFER := BUFx6f_ASAP7_75t_SL
TOP_CTS_CLOCK_GATE := ICGx2_ASAP7_75t_SL
# Copies of a clock gate, one for each part of at most this many registers,
# gained no skew at the tree (80.5 against 80.6 ps) and cost 15 ps of setup
# on the enables (top back 06), so none are made. Each gate still moves to
# the centre of its registers.
TOP_CTS_GATE_SINKS := 100000
TOP_CTS_ROOT_BUFFER := BUFx12f_ASAP7_75t_SL
TOP_CTS_BUFFERS := BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
# No non-default rule below the taps: the spine's horizontal layers are
# short of tracks, and the global router spent its iterations taking the
# tree builder's rules off one net at a time.
TOP_CTS_ARGS := -sink_clustering_size 30 -sink_clustering_max_diameter 40 -apply_ndr none
# The top's registers wait for the lane registers, some 200 ps after the
# lane pins, behind chains of small LVT buffers of about this delay each.
TOP_CTS_DELAY_BUFFER := BUFx2_ASAP7_75t_L
TOP_CTS_DELAY_STAGE_PS := 20
TOP_SETUP_MARGIN := 0
TOP_HOLD_MARGIN := 10
TOP_HOLD_BUFFER_PERCENT := 35
# Hold repair alone may use the delay cells, which the platform bars: the
# tree's hold repair took 4,317 HB4xp67 where it took 10,108 BUFx2, most
# of them behind the ingress pins, and the route then converged (top back
# 07). Hold buffers within TOP_HOLD_PADDING_WIDTH um of the west edge are
# padded a site a side before each legalization. Padded beside the lanes,
# the legalizer crashed.
TOP_HOLD_DELAY_CELLS := */HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L
TOP_HOLD_BUFFER_PADDING := 1
TOP_HOLD_PADDING_WIDTH := 40
TOP_MAX_UTILIZATION := 85

# ROUTING
# Signals route M2 to M7, and clock nets M6 and M7 only. Over the lanes the
# top has M7 only. With clocks on M2 to M7 the router took the trunk down to
# the thin layers, and the insertion at global route grew from 768 ps to
# 1,466 ps for 9% less overflow (top run 23).
TOP_MIN_ROUTING_LAYER := M2
TOP_MAX_ROUTING_LAYER := M7
TOP_MIN_CLOCK_LAYER := M6
# Horizontal demand in the spine is what limits the route: with the lane's
# reserve (M2 0.45, M3 and M4 0.15) the first pass overflowed by 100,000,
# mostly on M2, M4 and M6 around the egress stages of columns 1 and 2, and
# by 38,700 with these.
TOP_LAYER_ADJUSTMENT := M2 0.25 M3 0.05 M4 0.05 M5 0.05 M6 0.05 M7 0.05
# On the 108 um spine the router's own iterations clear the first pass's
# overflow (8,061) in about six minutes (top run 24).
TOP_GROUTE_ITERATIONS := 30
# The port buffer of test_mode, which feeds every lane, is moved to this
# height (um) inside the spine when the placer left it above or below the
# spine: there its net ran along a lane row's edge, where the lanes leave
# no horizontal track, and the global router crashed (flow/top/6_groute.tcl).
TOP_TEST_MODE_DRIVER_Y := 230
# Repair on global routes, with the placed cells locked, so that the router
# starts from met timing and the ECO on the routed top is left with little.
TOP_GROUTE_REPAIR := 1
TOP_GROUTE_REPAIR_DESIGN := 1
TOP_GROUTE_TNS_PERCENT := 100
TOP_GROUTE_HOLD_MARGIN := 5
# The first pass of the detailed route took 90 minutes with three threads
# under back 02's overflow and left 114,942 violations. Past 20 passes a
# route that has not converged is stopped, so that the stage ends.
TOP_ROUTE_ITERATIONS := 20
TOP_ROUTE_THREADS := 8

# ECO
# One round on the extracted routed top: split clock leaves, buffers at
# the lane inputs, slew repair on the routed wires, setup and hold repair,
# and a new global route. The top is then routed again whole from the
# ECO's guides. TOP_ROUTED_SOURCE is the database that the final
# stage takes: 7_eco_vt, 7_eco, or 7_route without a round.
TOP_ECO_HOLD_MARGIN := 5
# A clock leaf whose worst register clock pin is over this slew at SS (ps)
# is split in two. Sign-off holds clock pins to 60 ps at TT, and the SS slew
# of the top's leaves is 1.03 to 1.15 times the TT slew, so 55 ps at SS
# takes in every leaf that fails at TT with some margin.
TOP_ECO_CLOCK_SLEW := 55
# The lane's view is written at 150 ps of input transition at SS, so the
# top must deliver no more at a lane pin. A pin over this (ps) gets a buffer
# of its own beside it: the margin covers the route from the ECO's guides.
# The buffer has about the input capacitance of a BUFx2 (0.53 fF).
TOP_ECO_LANE_SLEW := 120
TOP_ECO_LANE_BUFFER := BUFx4_ASAP7_75t_L
# Slew on the routed wires is judged against this limit (ps) instead of
# the specification's 320 ps, and repair_design works to it too. The
# flow's extraction and sign-off's agree (1,415 and 1,408 pins over 320 ps
# at SS on back 07), but the top is routed again from the ECO's guides,
# and every net that the ECO touches gets a new route.
TOP_ECO_SLEW_LIMIT := 280
TOP_ECO_SLEW_BUFFER := BUFx12f_ASAP7_75t_L
# PATCH
# Rounds of repair on the extraction of the routed top, each keeping the
# guides of every net that it does not touch: clock leaves over
# TOP_PATCH_CLOCK_SLEW (ps at SS) are split once more, leaves whose port
# registers come earlier than TOP_PATCH_PORT_EARLY (ps) from the mean take
# a slower buffer flavour, slew is repaired to the round's limit, setup
# with the round's margin to spare for the new nets' routes, and hold with
# TOP_ECO_HOLD_MARGIN. Sign-off holds clock pins to 60 ps at TT, and the
# leaves over 60 ps at SS hold every pin that failed it in top sign-off 05
# (35 pins, worst 83.3 ps); it holds port registers to 44.45 ps from the
# mean, which leaves 9 ps for the flows' difference.
TOP_PATCH_CLOCK_SLEW := 60
TOP_PATCH_PORT_EARLY := 35
# The rounds, and each round's slew limit and setup margin (ps). The first
# round's route read the worst path 86 ps worse than its repair had left it,
# on long nets from the spine to lane buffers that had routed past their
# estimates, so the second round works to a tighter limit with more margin.
TOP_PATCH_ROUNDS := 1 2 3 4 5
TOP_PATCH_SLEW_LIMITS := 280 250 320 320 320
TOP_PATCH_SETUP_MARGINS := 15 25 25 25 25
# Rules that later rounds added, a word of 0 or 1 for each round. The first
# round split leaves that clock port registers too, which took some of
# them 50 ps earlier; the second round adds a buffer halfway to the loads
# over the slew limit on the extracted wires, and its route clears the
# wires of the nets with a non-default rule (TOP_PATCH_ROUTE_NDR).
TOP_PATCH_SPLIT_PORT_LEAVES := 1 0 0 0 0
TOP_PATCH_HALFWAY_BUFFERS := 0 1 1 1 1
TOP_PATCH_ROUTE_NDR := 0 1 1 1 1
# The third round reads the SDC after the extraction, so that the port
# delays count from the register at the mean arrival there; moves the
# registers of clock nets that mix leaf buffers and registers to a leaf;
# launches the configuration registers that drive the lanes earlier
# (useful skew, at most TOP_PATCH_EARLY_MAX ps and never earlier than the
# earliest sink of both levels plus TOP_PATCH_EARLY_GUARD ps, predicted
# with TOP_PATCH_EARLY_WIRE ps per um of new clock wire); repairs the
# lanes' inputs with TOP_PATCH_LANE_MARGINS ps more setup margin (on top of
# the SDC's TOP_PATCH_CLOCK_UNCERTAINTY); and scales the estimate of signal
# wires by TOP_PATCH_WIRE_SCALES. See flow/top/7_patch.tcl and
# flow/top/patch_rules.tcl.
TOP_PATCH_SDC_AFTER_SPEF := 0 0 1 1 1
TOP_PATCH_MIXED_REGISTERS := 0 0 1 1 1
TOP_PATCH_EARLY_LAUNCH := 0 0 1 0 0
TOP_PATCH_EARLY_MAX := 70
TOP_PATCH_EARLY_GUARD := 10
TOP_PATCH_EARLY_WIRE := 0.15
TOP_PATCH_LANE_MARGINS := 0 0 0 0 0
TOP_PATCH_CLOCK_UNCERTAINTY := 27
TOP_PATCH_WIRE_SCALES := 1 1 1 1 1
TOP_PATCH_LANE_CLOCK_DELAY := 0 0 1 1 1
TOP_PATCH_SETUP_REPAIRS := 1 1 0 0 0
# The fourth round gives each tap with early leaf buffers an early tap of
# its own (TOP_PATCH_EARLY_TAP_BUFFER, predicted TOP_PATCH_EARLY_TAP_PS ps
# ahead of the registers), and repairs the ingress inputs' hold with
# TOP_PATCH_INPUT_HOLDS ps more margin.
TOP_PATCH_EARLY_TAPS := 0 0 0 1 0
TOP_PATCH_EARLY_TAP_BUFFER := BUFx12f_ASAP7_75t_SL
TOP_PATCH_EARLY_TAP_PS := 72
TOP_PATCH_INPUT_HOLDS := 0 0 0 10 10
# The fifth round moves early taps whose registers come within
# TOP_ECO_VT_CLOCK_GUARD ps of the earliest other sink one stage later.
TOP_PATCH_LATER_EARLY_TAPS := 0 0 0 0 1
# After the fifth round the SDFHx1 registers that launch paths into the
# lanes' inputs with less than TOP_LAUNCH_SLACK ps of setup slack at SS take
# TOP_LAUNCH_REGISTER, and the nets of the cells that this moves are routed
# again (flow/top/7_launch.tcl).
TOP_LAUNCH_SOURCE := 7_patch5
TOP_LAUNCH_SLACK := 40
TOP_LAUNCH_REGISTER := SDFHx4
# The same stage takes hold buffers off the paths from the data inputs that
# miss TOP_ECO_VT_INPUT_SETUP_MARGIN ps of setup at SS, one for each input
# in each of at most TOP_LAUNCH_TRIM_PASSES passes, where every path through
# the buffer keeps TOP_HOLD_MARGIN plus TOP_LAUNCH_TRIM_GUARD ps of hold at
# both corners without it (flow/top/7_launch.tcl).
TOP_LAUNCH_TRIM_PASSES := 4
TOP_LAUNCH_TRIM_GUARD := 10
# A round that only changes threshold voltages keeps every wire: faster
# cells on failing setup paths, slower ones on failing hold paths where a
# cell keeps TOP_ECO_VT_SETUP_KEEP ps of setup slack. It starts from
# TOP_ECO_VT_SOURCE.
TOP_ECO_VT_SOURCE := 7_launch
TOP_ECO_VT_SETUP_KEEP := 30
TOP_ECO_VT_ROUNDS := 4
# The setup rounds take gates faster on paths with less than
# TOP_ECO_VT_SETUP_MARGIN ps of slack (TOP_SETUP_MARGIN elsewhere).
TOP_ECO_VT_SETUP_MARGIN := 10
# Paths from the data inputs are held to TOP_ECO_VT_INPUT_SETUP_MARGIN ps
# of setup slack in the same rounds, for the flat timing's later reference.
TOP_ECO_VT_INPUT_SETUP_MARGIN := 20
# Clock buffers' flavours in the same round (flow/top/7_eco_vt.tcl): early
# taps whose registers come within TOP_ECO_VT_CLOCK_GUARD ps of the earliest
# other sink go slower, and lanes' clock taps go slower until the lane's
# inputs have TOP_ECO_VT_CLOCK_LANE_TARGET ps of setup slack, where room
# allows.
TOP_ECO_VT_CLOCKS := 1
TOP_ECO_VT_CLOCK_GUARD := 5
TOP_ECO_VT_CLOCK_LANE_TARGET := 5
# A lane's latest register may come up to TOP_ECO_VT_CLOCK_LANE_ALLOWANCE
# ps (less the guard) after the latest other sink. Top back 20 allowed 10 ps
# for the configuration paths into lane 0, which the skew paid for; with
# the stronger launch registers the lanes keep their clocks.
TOP_ECO_VT_CLOCK_LANE_ALLOWANCE := 0
# Then the top's registers that come more than TOP_ECO_VT_SKEW_LIMIT (the
# specification's skew over both levels) less TOP_ECO_VT_SKEW_GUARD ps
# ahead of the latest sink go later by slower leaf buffers, where their
# setup and hold allow.
TOP_ECO_VT_SKEW_LIMIT := 100
TOP_ECO_VT_SKEW_GUARD := 10
TOP_ROUTED_SOURCE := 7_eco_vt

# FINAL
# Decap cells fill the long empty rows of the spine and the west column, and
# the fillers of each threshold voltage the small gaps: with fillers alone
# the top took 2.8 million of them, and 327,000 cells this way. Signals
# route from M2 up, so the decaps' M1 meets no wire.
TOP_FILL_CELLS := $(foreach size,10 6 4 2 1,$(foreach vt,L SL R,DECAPx$(size)_ASAP7_75t_$(vt))) \
  $(foreach vt,L SL R,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TOP_FINAL := $(TOP_BACK_BUILD)/final
TOP_SIGNOFF_OUT ?= build/signoff/frag_resolver
TOP_SIGNOFF_JOBS := 3

export TOP_BACK_BUILD TOP_BACK_PLACED TOP_BACK_LANE_VIEWS TOP_BACK_THREADS \
  TOP_TRUNK_BUFFER TOP_TRUNK_SPACING TOP_TRUNK_WIDTH TOP_REGISTER_TAP_SPLIT TOP_LANE_TAP_BUFFER TOP_CTS_CLOCK_GATE TOP_CTS_GATE_SINKS TOP_CTS_ROOT_BUFFER TOP_CTS_BUFFERS \
  TOP_CTS_ARGS TOP_CTS_DELAY_BUFFER TOP_CTS_DELAY_STAGE_PS TOP_SETUP_MARGIN TOP_HOLD_MARGIN TOP_HOLD_BUFFER_PERCENT TOP_HOLD_DELAY_CELLS TOP_HOLD_BUFFER_PADDING TOP_HOLD_PADDING_WIDTH \
  TOP_MAX_UTILIZATION TOP_MIN_ROUTING_LAYER TOP_MAX_ROUTING_LAYER TOP_MIN_CLOCK_LAYER TOP_LAYER_ADJUSTMENT TOP_GROUTE_ITERATIONS TOP_TEST_MODE_DRIVER_Y TOP_GROUTE_REPAIR TOP_GROUTE_REPAIR_DESIGN \
  TOP_GROUTE_TNS_PERCENT TOP_GROUTE_HOLD_MARGIN TOP_ROUTE_ITERATIONS TOP_ROUTE_THREADS TOP_ECO_HOLD_MARGIN TOP_ECO_CLOCK_SLEW TOP_ECO_LANE_SLEW TOP_ECO_LANE_BUFFER TOP_ECO_SLEW_LIMIT TOP_ECO_SLEW_BUFFER \
  TOP_PATCH_CLOCK_SLEW TOP_PATCH_PORT_EARLY TOP_PATCH_SLEW_LIMITS TOP_PATCH_SETUP_MARGINS TOP_PATCH_SPLIT_PORT_LEAVES TOP_PATCH_HALFWAY_BUFFERS TOP_PATCH_ROUTE_NDR TOP_PATCH_SDC_AFTER_SPEF TOP_PATCH_MIXED_REGISTERS \
  TOP_PATCH_EARLY_LAUNCH TOP_PATCH_EARLY_MAX TOP_PATCH_EARLY_GUARD TOP_PATCH_EARLY_WIRE TOP_PATCH_LANE_MARGINS TOP_PATCH_CLOCK_UNCERTAINTY TOP_PATCH_WIRE_SCALES TOP_PATCH_LANE_CLOCK_DELAY \
  TOP_PATCH_SETUP_REPAIRS TOP_PATCH_EARLY_TAPS TOP_PATCH_EARLY_TAP_BUFFER TOP_PATCH_EARLY_TAP_PS TOP_PATCH_INPUT_HOLDS TOP_PATCH_LATER_EARLY_TAPS TOP_LAUNCH_SOURCE TOP_LAUNCH_SLACK TOP_LAUNCH_REGISTER TOP_LAUNCH_TRIM_PASSES TOP_LAUNCH_TRIM_GUARD TOP_ECO_VT_SOURCE TOP_ECO_VT_SETUP_KEEP TOP_ECO_VT_ROUNDS TOP_ECO_VT_CLOCKS TOP_ECO_VT_CLOCK_GUARD \
  TOP_ECO_VT_CLOCK_LANE_TARGET TOP_ECO_VT_SKEW_LIMIT TOP_ECO_VT_SKEW_GUARD TOP_ECO_VT_INPUT_SETUP_MARGIN TOP_ECO_VT_SETUP_MARGIN TOP_ECO_VT_CLOCK_LANE_ALLOWANCE TOP_ROUTED_SOURCE TOP_FILL_CELLS TOP_FINAL

TOP_BACK_STAMPS := $(TOP_BACK_BUILD)/stamps
TOP_BACK_LOGS := $(TOP_BACK_BUILD)/logs
TOP_BACK_COMMON := flow/common/platform.tcl flow/top/back.tcl $(TOP_SDC) \
  $(wildcard $(TOP_BACK_LANE_VIEWS)/frag_lane_SS.lib $(TOP_BACK_LANE_VIEWS)/frag_lane_FF.lib)
TOP_BACK_OPENROAD := taskset -c $(TOP_BACK_CPUS) openroad -no_init -no_splash -threads $(TOP_BACK_THREADS) -exit

# $(call top_back_stamp,stage,files,settings): rewritten only when the
# content of the stage's inputs or its settings change. Each stamp names the
# settings that its stage reads, so this file is not one of the inputs.
define top_back_stamp
	@mkdir -p $(TOP_BACK_STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $(TOP_BACK_STAMPS)/$(1).new
	@if cmp -s $(TOP_BACK_STAMPS)/$(1).new $(TOP_BACK_STAMPS)/$(1).sum; then \
	  rm $(TOP_BACK_STAMPS)/$(1).new; \
	else \
	  mv $(TOP_BACK_STAMPS)/$(1).new $(TOP_BACK_STAMPS)/$(1).sum; echo "top $(1): inputs changed"; \
	fi
endef

# $(call top_back_run,stage,command): log and run time of one stage
define top_back_run
	@mkdir -p $(TOP_BACK_LOGS) $(TOP_BACK_BUILD)/reports
	@echo "top $(1): log in $(TOP_BACK_LOGS)/$(1).log"
	@start=$$(date +%s); \
	$(2) > $(TOP_BACK_LOGS)/$(1).log 2>&1 || { tail -20 $(TOP_BACK_LOGS)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(TOP_BACK_BUILD)/reports/run_times.txt
endef

.PHONY: top-cts top-groute top-route top-eco top-patch top-launch top-eco-vt top-final top-signoff top-routed-picture

top-cts: $(TOP_BACK_BUILD)/5_cts.odb
top-groute: $(TOP_BACK_BUILD)/6_groute.odb
top-route: $(TOP_BACK_BUILD)/7_route.odb
top-eco: $(TOP_BACK_BUILD)/7_eco.odb
top-final: $(TOP_FINAL)/frag_resolver.gds

# CLOCK TREE
$(TOP_BACK_STAMPS)/cts.sum: $(TOP_BACK_PLACED) FORCE
	$(call top_back_stamp,cts,$< flow/top/5_cts.tcl $(TOP_BACK_COMMON),\
	  $(TOP_TRUNK_BUFFER) $(TOP_TRUNK_SPACING) $(TOP_TRUNK_WIDTH) $(TOP_REGISTER_TAP_SPLIT) $(TOP_LANE_TAP_BUFFER) $(TOP_CTS_CLOCK_GATE) $(TOP_CTS_GATE_SINKS) $(TOP_CTS_ROOT_BUFFER) \
	  $(TOP_CTS_BUFFERS) $(TOP_CTS_ARGS) $(TOP_CTS_DELAY_BUFFER) $(TOP_CTS_DELAY_STAGE_PS) $(TOP_SETUP_MARGIN) \
	  $(TOP_HOLD_MARGIN) $(TOP_HOLD_BUFFER_PERCENT) $(TOP_MAX_UTILIZATION) $(TOP_HOLD_DELAY_CELLS) $(TOP_HOLD_BUFFER_PADDING) $(TOP_HOLD_PADDING_WIDTH))

$(TOP_BACK_BUILD)/5_cts.odb: $(TOP_BACK_STAMPS)/cts.sum
	$(call top_back_run,5_cts,$(TOP_BACK_OPENROAD) flow/top/5_cts.tcl)
	@grep -E '^5_cts (SS|FF):' $(TOP_BACK_LOGS)/5_cts.log

# GLOBAL ROUTE
$(TOP_BACK_STAMPS)/groute.sum: $(TOP_BACK_BUILD)/5_cts.odb FORCE
	$(call top_back_stamp,groute,$< flow/top/6_groute.tcl $(TOP_BACK_COMMON),\
	  $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) $(TOP_MIN_CLOCK_LAYER) $(TOP_LAYER_ADJUSTMENT) $(TOP_GROUTE_ITERATIONS) $(TOP_TEST_MODE_DRIVER_Y) $(TOP_GROUTE_REPAIR) $(TOP_GROUTE_REPAIR_DESIGN) \
	  $(TOP_SETUP_MARGIN) $(TOP_GROUTE_TNS_PERCENT) $(TOP_GROUTE_HOLD_MARGIN) $(TOP_HOLD_BUFFER_PERCENT) $(TOP_MAX_UTILIZATION) $(TOP_HOLD_DELAY_CELLS) $(TOP_HOLD_BUFFER_PADDING) $(TOP_HOLD_PADDING_WIDTH))

$(TOP_BACK_BUILD)/6_groute.odb: $(TOP_BACK_STAMPS)/groute.sum
	$(call top_back_run,6_groute,$(TOP_BACK_OPENROAD) flow/top/6_groute.tcl)
	@grep -E '^6_groute (SS|FF):|Total overflow|Final congestion' $(TOP_BACK_LOGS)/6_groute.log | tail -8

# DETAILED ROUTE
$(TOP_BACK_STAMPS)/route.sum: $(TOP_BACK_BUILD)/6_groute.odb FORCE
	$(call top_back_stamp,route,$< flow/top/7_route.tcl flow/top/back.tcl flow/common/platform.tcl,\
	  $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) $(TOP_MIN_CLOCK_LAYER) $(TOP_ROUTE_ITERATIONS) $(TOP_ROUTE_THREADS))

$(TOP_BACK_BUILD)/7_route.odb: $(TOP_BACK_STAMPS)/route.sum
	$(call top_back_run,7_route,$(TOP_BACK_OPENROAD) flow/top/7_route.tcl)
	@grep -E 'DRT-0199|violations' $(TOP_BACK_LOGS)/7_route.log | tail -2

# ECO
# Repair and the global route, then the detailed route in a stage of its
# own. Each extraction runs in a session of its own.
$(TOP_BACK_STAMPS)/eco.sum: $(TOP_BACK_BUILD)/7_route.odb FORCE
	$(call top_back_stamp,eco,$< flow/top/7_eco_rc.tcl flow/top/7_eco.tcl $(TOP_BACK_COMMON),\
	  $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) $(TOP_MIN_CLOCK_LAYER) $(TOP_LAYER_ADJUSTMENT) $(TOP_SETUP_MARGIN) \
	  $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_CLOCK_SLEW) $(TOP_ECO_LANE_SLEW) $(TOP_ECO_LANE_BUFFER) $(TOP_ECO_SLEW_LIMIT) \
	  $(TOP_ECO_SLEW_BUFFER) $(TOP_GROUTE_ITERATIONS) $(TOP_HOLD_BUFFER_PERCENT) $(TOP_MAX_UTILIZATION) $(TOP_HOLD_DELAY_CELLS))

$(TOP_BACK_BUILD)/7_eco_groute.odb: $(TOP_BACK_STAMPS)/eco.sum
	$(call top_back_run,7_eco_rc,TOP_RC_SOURCE=7_route $(TOP_BACK_OPENROAD) flow/top/7_eco_rc.tcl)
	$(call top_back_run,7_eco,$(TOP_BACK_OPENROAD) flow/top/7_eco.tcl)
	@grep -E '^7_eco' $(TOP_BACK_LOGS)/7_eco.log

$(TOP_BACK_STAMPS)/eco_route.sum: $(TOP_BACK_BUILD)/7_eco_groute.odb FORCE
	$(call top_back_stamp,eco_route,$< flow/top/7_eco_route.tcl flow/top/back.tcl flow/common/platform.tcl,\
	  $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) $(TOP_MIN_CLOCK_LAYER) $(TOP_ROUTE_ITERATIONS) $(TOP_ROUTE_THREADS))

$(TOP_BACK_BUILD)/7_eco.odb: $(TOP_BACK_STAMPS)/eco_route.sum
	$(call top_back_run,7_eco_route,$(TOP_BACK_OPENROAD) flow/top/7_eco_route.tcl)
	@grep -E '^7_eco_route|DRT-0199' $(TOP_BACK_LOGS)/7_eco_route.log | tail -4

# PATCH
# Repair on the extraction of the route before, the global route of the
# touched nets, then the detailed route, in TOP_PATCH_ROUNDS rounds. A
# route that stops on a pin without an access point (DRT-1231) is run
# again with that pin's net cleared too, up to TOP_PATCH_ROUTE_ATTEMPTS
# times (flow/top/route_attempts.sh).
TOP_PATCH_ROUTE_ATTEMPTS := 6
TOP_PATCH_SETTINGS = $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) $(TOP_MIN_CLOCK_LAYER) $(TOP_LAYER_ADJUSTMENT) \
  $(TOP_GROUTE_ITERATIONS) $(TOP_PATCH_CLOCK_SLEW) $(TOP_PATCH_PORT_EARLY) $(TOP_CTS_BUFFERS) $(TOP_PATCH_SLEW_LIMITS) \
  $(TOP_PATCH_SETUP_MARGINS) $(TOP_PATCH_SPLIT_PORT_LEAVES) $(TOP_PATCH_HALFWAY_BUFFERS) $(TOP_PATCH_SDC_AFTER_SPEF) $(TOP_PATCH_MIXED_REGISTERS) \
  $(TOP_PATCH_EARLY_LAUNCH) $(TOP_PATCH_EARLY_MAX) $(TOP_PATCH_EARLY_GUARD) $(TOP_PATCH_EARLY_WIRE) $(TOP_PATCH_LANE_MARGINS) $(TOP_PATCH_CLOCK_UNCERTAINTY) \
  $(TOP_PATCH_WIRE_SCALES) $(TOP_PATCH_LANE_CLOCK_DELAY) $(TOP_PATCH_SETUP_REPAIRS) $(TOP_PATCH_EARLY_TAPS) $(TOP_PATCH_EARLY_TAP_BUFFER) $(TOP_PATCH_EARLY_TAP_PS) \
  $(TOP_PATCH_INPUT_HOLDS) $(TOP_PATCH_LATER_EARLY_TAPS) $(TOP_ECO_VT_CLOCK_GUARD) $(TOP_CTS_DELAY_BUFFER) $(TOP_CTS_DELAY_STAGE_PS) $(TOP_ECO_LANE_SLEW) $(TOP_ECO_HOLD_MARGIN) $(TOP_HOLD_BUFFER_PERCENT) \
  $(TOP_MAX_UTILIZATION) $(TOP_HOLD_DELAY_CELLS) $(TOP_HOLD_BUFFER_PADDING) $(TOP_HOLD_PADDING_WIDTH)
TOP_PATCH_ROUTE_SETTINGS = $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) $(TOP_MIN_CLOCK_LAYER) \
  $(TOP_ROUTE_ITERATIONS) $(TOP_ROUTE_THREADS) $(TOP_PATCH_ROUTE_NDR)
top-patch: $(TOP_BACK_BUILD)/7_patch$(lastword $(TOP_PATCH_ROUNDS)).odb

# $(call top_patch_round,N,source): the rules of round N
define top_patch_round
$$(TOP_BACK_STAMPS)/patch$(1).sum: $$(TOP_BACK_BUILD)/$(2).odb FORCE
	$$(call top_back_stamp,patch$(1),$$< flow/top/7_eco_rc.tcl flow/top/7_patch.tcl flow/top/patch_rules.tcl $$(TOP_BACK_COMMON),$(1) $(2) $$(TOP_PATCH_SETTINGS))

$$(TOP_BACK_BUILD)/7_patch$(1)_groute.odb: $$(TOP_BACK_STAMPS)/patch$(1).sum
	$$(call top_back_run,7_patch$(1)_rc,TOP_RC_SOURCE=$(2) $$(TOP_BACK_OPENROAD) flow/top/7_eco_rc.tcl)
	$$(call top_back_run,7_patch$(1),TOP_PATCH_ROUND=$(1) TOP_PATCH_SOURCE=$(2) $$(TOP_BACK_OPENROAD) flow/top/7_patch.tcl)
	@grep -E '^7_patch$(1)' $$(TOP_BACK_LOGS)/7_patch$(1).log

$$(TOP_BACK_STAMPS)/patch$(1)_route.sum: $$(TOP_BACK_BUILD)/7_patch$(1)_groute.odb FORCE
	$$(call top_back_stamp,patch$(1)_route,$$< flow/top/7_patch_route.tcl flow/top/route_attempts.sh flow/top/back.tcl flow/common/platform.tcl,\
	  $(1) $$(TOP_PATCH_ROUTE_SETTINGS) $$(TOP_PATCH_ROUTE_ATTEMPTS))

$$(TOP_BACK_BUILD)/7_patch$(1).odb: $$(TOP_BACK_STAMPS)/patch$(1)_route.sum
	$$(call top_back_run,7_patch$(1)_route,flow/top/route_attempts.sh $$(TOP_PATCH_ROUTE_ATTEMPTS) \
	  $$(TOP_BACK_LOGS)/7_patch$(1)_route_attempt.log $$(TOP_BACK_BUILD)/7_patch$(1)_route_access.txt \
	  env TOP_PATCH_ROUND=$(1) $$(TOP_BACK_OPENROAD) flow/top/7_patch_route.tcl)
	@grep -E '^7_patch$(1)_route|DRT-0199' $$(TOP_BACK_LOGS)/7_patch$(1)_route_attempt.log | tail -4
endef
$(eval $(call top_patch_round,1,7_eco))
$(eval $(call top_patch_round,2,7_patch1))
$(eval $(call top_patch_round,3,7_patch2))
$(eval $(call top_patch_round,4,7_patch3))
$(eval $(call top_patch_round,5,7_patch4))

# LAUNCH REGISTERS
# The resizing, legalization and global route on the extraction of the
# fifth round, then the detailed route as in the patch rounds.
top-launch: $(TOP_BACK_BUILD)/7_launch.odb
$(TOP_BACK_STAMPS)/launch.sum: $(TOP_BACK_BUILD)/$(TOP_LAUNCH_SOURCE).odb FORCE
	$(call top_back_stamp,launch,$< flow/top/7_eco_rc.tcl flow/top/7_launch.tcl $(TOP_BACK_COMMON),\
	  $(TOP_LAUNCH_SOURCE) $(TOP_LAUNCH_SLACK) $(TOP_LAUNCH_REGISTER) $(TOP_LAUNCH_TRIM_PASSES) $(TOP_LAUNCH_TRIM_GUARD) \
	  $(TOP_HOLD_MARGIN) $(TOP_ECO_VT_INPUT_SETUP_MARGIN) $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) $(TOP_MIN_CLOCK_LAYER) \
	  $(TOP_LAYER_ADJUSTMENT) $(TOP_GROUTE_ITERATIONS))

$(TOP_BACK_BUILD)/7_launch_groute.odb: $(TOP_BACK_STAMPS)/launch.sum
	$(call top_back_run,7_launch_rc,TOP_RC_SOURCE=$(TOP_LAUNCH_SOURCE) $(TOP_BACK_OPENROAD) flow/top/7_eco_rc.tcl)
	$(call top_back_run,7_launch,$(TOP_BACK_OPENROAD) flow/top/7_launch.tcl)
	@grep -E '^7_launch' $(TOP_BACK_LOGS)/7_launch.log

$(TOP_BACK_STAMPS)/launch_route.sum: $(TOP_BACK_BUILD)/7_launch_groute.odb FORCE
	$(call top_back_stamp,launch_route,$< flow/top/7_launch_route.tcl flow/top/route_attempts.sh flow/top/back.tcl flow/common/platform.tcl,\
	  $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) $(TOP_MIN_CLOCK_LAYER) $(TOP_ROUTE_ITERATIONS) $(TOP_ROUTE_THREADS) $(TOP_PATCH_ROUTE_ATTEMPTS))

$(TOP_BACK_BUILD)/7_launch.odb: $(TOP_BACK_STAMPS)/launch_route.sum
	$(call top_back_run,7_launch_route,flow/top/route_attempts.sh $(TOP_PATCH_ROUTE_ATTEMPTS) \
	  $(TOP_BACK_LOGS)/7_launch_route_attempt.log $(TOP_BACK_BUILD)/7_launch_route_access.txt \
	  $(TOP_BACK_OPENROAD) flow/top/7_launch_route.tcl)
	@grep -E '^7_launch_route|DRT-0199' $(TOP_BACK_LOGS)/7_launch_route_attempt.log | tail -4

# THRESHOLD-VOLTAGE ROUND
top-eco-vt: $(TOP_BACK_BUILD)/7_eco_vt.odb
$(TOP_BACK_STAMPS)/eco_vt.sum: $(TOP_BACK_BUILD)/$(TOP_ECO_VT_SOURCE).odb FORCE
	$(call top_back_stamp,eco_vt,$< flow/top/7_eco_rc.tcl flow/top/7_eco_vt.tcl flow/top/patch_rules.tcl $(TOP_BACK_COMMON),\
	  $(TOP_ECO_VT_SOURCE) $(TOP_MIN_ROUTING_LAYER) $(TOP_MAX_ROUTING_LAYER) $(TOP_MIN_CLOCK_LAYER) $(TOP_LAYER_ADJUSTMENT) \
	  $(TOP_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_VT_SETUP_KEEP) $(TOP_ECO_VT_ROUNDS) \
	  $(TOP_ECO_VT_CLOCKS) $(TOP_ECO_VT_CLOCK_GUARD) $(TOP_ECO_VT_CLOCK_LANE_TARGET) $(TOP_ECO_VT_SKEW_LIMIT) $(TOP_ECO_VT_SKEW_GUARD) $(TOP_ECO_VT_INPUT_SETUP_MARGIN) $(TOP_ECO_VT_SETUP_MARGIN) $(TOP_ECO_VT_CLOCK_LANE_ALLOWANCE))

$(TOP_BACK_BUILD)/7_eco_vt.odb: $(TOP_BACK_STAMPS)/eco_vt.sum
	$(call top_back_run,7_eco_vt_rc,TOP_RC_SOURCE=$(TOP_ECO_VT_SOURCE) $(TOP_BACK_OPENROAD) flow/top/7_eco_rc.tcl)
	$(call top_back_run,7_eco_vt,$(TOP_BACK_OPENROAD) flow/top/7_eco_vt.tcl)
	@grep -E '^7_eco_vt' $(TOP_BACK_LOGS)/7_eco_vt.log

# FINAL DATABASE, NETLIST AND PARASITICS
$(TOP_BACK_STAMPS)/final.sum: $(TOP_BACK_BUILD)/$(TOP_ROUTED_SOURCE).odb FORCE
	$(call top_back_stamp,final,$< flow/top/8_final.tcl flow/top/pdn_patch.tcl $(TOP_BACK_COMMON),$(TOP_FILL_CELLS) $(TOP_ROUTED_SOURCE) \
	  $(TOP_ECO_CLOCK_SLEW) $(TOP_ECO_LANE_SLEW))

$(TOP_FINAL)/frag_resolver.odb: $(TOP_BACK_STAMPS)/final.sum
	$(call top_back_run,8_final,$(TOP_BACK_OPENROAD) flow/top/8_final.tcl)
	@grep -E '^8_final (SS|FF):' $(TOP_BACK_LOGS)/8_final.log

# GDS
# The platform's cell layouts and the lane's GDS are streamed in under the
# DEF, so that every lane instance carries the lane's own layout. The lane's
# GDS repeats the cells that it uses, which the merge adds to the same
# cells once more. The technology file lies next to the DEF, since KLayout
# finds the LEFs relative to the DEF's folder.
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_GDS_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL R,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(abspath $(TOP_LANE_LEF))
TOP_CELL_GDS := $(foreach vt,L SL R,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_FINAL)/frag_resolver.gds: $(TOP_FINAL)/frag_resolver.odb $(TOP_BACK_LANE_GDS)
	$(call top_back_run,8_gds_tech,$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(TOP_PLATFORM)/KLayout/asap7.lyt --output $(TOP_FINAL)/frag_resolver.lyt \
	  --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP_FINAL))
	$(call top_back_run,8_gds,GDS_ALLOW_EMPTY='fakeram_.*' taskset -c $(TOP_BACK_CPUS) klayout -zz \
	  -rd design_name=frag_resolver -rd in_def=$(TOP_FINAL)/frag_resolver.def \
	  -rd in_files="$(TOP_CELL_GDS) $(abspath $(TOP_BACK_LANE_GDS))" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(TOP_FINAL)/frag_resolver.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py)

# SIGN-OFF
# The whole run takes hours: start it with
# 'nohup make top-signoff > build/signoff/frag_resolver.out 2>&1 &'.
# TOP_SIGNOFF_ONLY names groups or checks for a partial run.
TOP_SIGNOFF_VARS := -D top_build=$(TOP_BACK_BUILD) -D lane_views=$(TOP_BACK_LANE_VIEWS) -D lane_lef=$(TOP_LANE_LEF) \
  -D lane_gds=$(TOP_BACK_LANE_GDS)
top-signoff: $(TOP_FINAL)/frag_resolver.gds
	taskset -c $(TOP_BACK_CPUS) signoff run signoff/frag_resolver.toml $(TOP_SIGNOFF_VARS) \
	  --out $(TOP_SIGNOFF_OUT) -j $(TOP_SIGNOFF_JOBS) $(if $(TOP_SIGNOFF_ONLY),--only $(TOP_SIGNOFF_ONLY))

# PICTURE
top-routed-picture: doc/frag_resolver_routed.png
doc/frag_resolver_routed.png: $(TOP_FINAL)/frag_resolver.gds flow/top/routed_picture.py
	$(PYTHON_EXE) flow/top/routed_picture.py $< $(TOP_PLATFORM)/KLayout/asap7.lyp $@
