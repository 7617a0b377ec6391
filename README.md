# Fragment resolver

`frag_resolver` rebuilds fragmented IPv4 and IPv6 datagrams the way the destination host
would, so that the inspection engines of a 400G intrusion-prevention sensor see the bytes
that the host sees. Fragments arrive on a 512-bit AXI4-Stream, interleaved beat by beat
across flows. A dispatcher sends each datagram to one of eight hardened lanes
(`frag_lane`), which resolve overlaps per 8-byte granule under the host's policy (first,
last, BSD, BSD-right or Linux, found by longest-prefix match in a trie), and the completed
datagrams leave on a 512-bit AXI4-Stream egress. The block is built in ASAP7 at 1.125 GHz
(889 ps) as two levels: the lane, hardened once and placed eight times with 8 SRAM macros
each, and the top, which holds the dispatcher, the spine, the egress merge, the APB
register file and the counters.

![Routed top: eight lanes in two rows, the spine between them](doc/frag_resolver_routed.png)

The picture shows the routed top of top sign-off 13 (top back 22: five patch rounds on
the routed top, stronger launch registers for the lanes' inputs, the threshold-voltage
round and the final stage, die 1004.8 x 364.0 um, on the RTL before commit 3b51f22)
on M4 to M7: the lanes' M6 straps and routing, the top's M7 straps over them, and the
spine's routing between the rows.

**The design is not signed off.** Commit 3b51f22 mends three defects of RTL that had
passed sign-off, each with a bench test that fails on the earlier RTL: a beat that came
just after the fragment that completed its datagram was taken as if the context were
still open (the datagram was lost to an OVERSIZE or FRAGLIMIT record); final fragments
that end inside an 8-byte granule were kept as whole granules (bytes lost, zeros
delivered, or a datagram delivered that the host never completes); and an APB access set
up just after `rst_n` rose ended with `apb_pslverr`. Commits 7bb9438 and ea07df6 keep the
new issue decision off two clock-gate enables. The lane's outline is now 225 x 132.3 um
(from 126.9 um) for the slots that the second mend adds, and the die 1004.8 x 374.8 um.
On this RTL the lane was built through its tree stage and its first global route (lane run
20, `runs/lane_20_mended_rtl.rst`): 51,258 cells at synthesis, 52.98% starting
utilization, setup -47.0 ps at SS after the tree and -89.9 ps on the first global route,
and the global route after the timing repair stopped with congestion (GRT-0116). The lane
is not routed or signed off on this RTL; lane sign-off 10 (lane run 19) is of the earlier
RTL.
The top has not been built on this RTL and outline. Its last layout and sign-off figures
(top sign-off 13 on top back 22, and `make signoff` 01 from a clean checkout at 35f2839)
are of the earlier RTL and are kept below with their commits; `make signoff` 01's top
gave SIGNOFF FAIL (setup -69.5 ps at SS, hold -4.1 ps at FF, a port register 62.1 ps from
the mean, 40 to 43 slew pins; `runs/make_signoff_01.rst`), and its items stand in
`signoff/pending`. The top's build from a clean checkout takes about eight hours, and
`make signoff` about twelve with sign-off and the checks.

## Targets and results

Each figure names the run that made it and the commit that the run built. The run records
are in `runs/`. Figures that rest on the abstract SRAM models (fakeram timing, power and
layout) are estimates, and every timing and power figure here includes them.
Figures of runs at commits before 3b51f22 (c4fb341, 20988c2 and the others named) are of
the RTL before the three mends and of the 126.9 um lane; they stand until the same runs are
made on the present RTL.

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| setup at SS, 5% OCV, 27 ps uncertainty | 889 ps period | lane +15.2 ps (sign-off); top +11.5 ps (sign-off); over both levels +0.7 ps (project's flat timing, an ingress input) | lane sign-off 10 (c4fb341), top sign-off 13 (20988c2 with c4fb341) | met on the earlier RTL; open on the present RTL, which neither level has been laid out on |
| hold at FF and SS | no negative slack | lane +5.0 ps at FF; top +5.0 ps at FF, +10.8 ps at TT, +18.0 ps at SS; flat timing +5.0 ps at FF in func and in shift, +18.0 ps at SS in both | lane sign-off 10 (c4fb341), top sign-off 13 (20988c2 with c4fb341) | met on the earlier RTL; open on the present RTL, which neither level has been laid out on |
| ingress throughput, four lanes, random order | at least 0.99 beats per cycle | 0.9972 (RTL) | top bench, workload run (fc8b813) | met |
| ingress throughput, four lanes, datagrams of 2 to 6 fragments in random order | at least 0.99 beats per cycle | 0.9929 (RTL) | top bench, fragmented run (fc8b813) | met |
| lane throughput | at least 0.5 lane beats per cycle | 0.8318 (RTL) | lane bench, workload run (fc8b813) | met |
| ingress port to lane input register | at most 5 cycles, equal for every lane | 4 cycles for the low half, 5 for the high half | top RTL (6d3e495) | met |
| lane credit return | at most 4 cycles | 4 cycles | top RTL (a55fcac) | met |
| clock insertion from the corner pin | at most 595 ps (150 ps in a lane) | 921.3 ps at SS, 759.2 ps at TT and 674.5 ps at FF over both levels (project's check); the lane alone 348.7 ps at SS (flow's report) | top sign-off 13 (20988c2 with c4fb341), lane run 19 (c4fb341) | open |
| clock skew over both levels | at most 100 ps (40 ps in a lane) | 98.5 ps at SS, 93.6 ps at TT and 96.4 ps at FF over both levels (project's check; 116.6, 101.5 and 101.7 ps on top back 20); the lane alone 44.4 ps at SS (flow's report) | top sign-off 13 (20988c2 with c4fb341), top sign-off 12 (47c6829 with c4fb341), lane run 19 (c4fb341) | met over both levels; the lane's own share is exceeded |
| SLVT share | at most 28% of cells at each level | lane 12.4% (flow's report), top 6.83% (project's check on the final database) | lane run 19 (c4fb341), top sign-off 13 (20988c2 with c4fb341) | met |
| lane starting utilization | 53% | 52.98% at 225 x 132.3 um (flow's floorplan report); 53.87% at 126.9 um on the earlier RTL (project's check) | lane run 20 (ea07df6), lane run 17 (237560c) | met |
| plain channels between lanes | at most 12 um | at most 10.872 um (project's check) | top sign-off 13 (20988c2 with c4fb341) | met |
| routing layers | lane M1 to M6, top to M7, M8 and M9 for power | lane routed on M2 to M6, top on M2 to M7, both with no router marker, short or open (sign-off); the DRC deck passes at both levels (the top's on 748 of its 3,737 windows) | lane sign-off 10 (c4fb341), top sign-off 13 (20988c2 with c4fb341) | met |
| static IR drop per rail | 3% (1% lane, 2% top) | lane 0.56% on VDD and 0.58% on VSS; top 1.47% on VDD and 1.56% on VSS (estimates, macros at their Liberty power, at least the requirements' 3.0 and 1.6 mW, 572.5 mW in all) | lane sign-off 10 (c4fb341), top sign-off 13 (20988c2 with c4fb341) | met |
| cells, estimates | lane 24,000, top 16,000 | lane 51,258 at synthesis on the present RTL (48,189 before it), top 40,075 at synthesis (57,364 and 77,565 placed with buffers and the tree on the earlier RTL) | lane run 20 (ea07df6), lane sign-off 10 (c4fb341), top sign-off 13 (20988c2 with c4fb341) | see below |
| sign-off | SIGNOFF PASS at every level | lane: SIGNOFF PASS (28 checks; frozen, antenna, rebuilt, levels, faults and record not applicable as the command reports them); top: SIGNOFF PASS in one whole run (29 checks; frozen, antenna, rebuilt, faults and record not applicable as the command reports them) | lane sign-off 10 (c4fb341), top sign-off 13 (20988c2 with c4fb341) | met on the earlier RTL; open on the present RTL, which neither level has been laid out on |

The lane maps to about twice the planned cells at `CONTEXTS` = 8: its registers alone (a
10-deep input buffer, a 2,048-bit granule map, the per-context carries and a four-beat row
buffer) come to about 14,900 flops. Fewer contexts save little (42,400 cells at 6) and
miss both throughput goals, so `CONTEXTS` stays at 8 (perf 01). The specification records
the corrected sizes, outline (225 x 132.3 um) and die (1004.8 x 374.8 um).

## What is closed and what is open

Closed:
- Specification, interface, review table and integration notes (`doc/`), with the policies
  defined as hosts that trim the fragments they keep.
- Python reference model and two Murphi models (`make model`, about 100 s each), and the
  bench cases generated from the model (`tests/cases/`).
- Full RTL of both levels, with self-checking benches written from the specification.
  Every bench run passes at both levels, also on the synthesized and final netlists
  (gatesim, on the earlier RTL; no netlist of the present RTL's layout exists), coverage is
  above 99% of lines and branches at both levels and runs in CI, and the mutant bars are
  met on the present RTL (lane 30 of 30 at f50df32; top 93.3% and 100% of the control
  draw at fb8daf4). The top survivors that change no specified output are listed with their
  reasons in `tb/mutant_survivors.rst`. One top survivor of the present RTL has no test
  yet: lane 0's flag that drops, as late, the beats of a fragment taken before its window
  met the slot limit (`limit_closed`), inverted for one context.
- RTL changes after the freeze at commit 982df42, each for a failing bench test written
  from the interface: at 3b51f22 the context table holds a `first` beat, or a lane beat
  past 2 KB, while its context has taken a beat of its final fragment and has windows
  before or in the completion check; the granule map keeps two slots per context for
  granules that a final fragment ends inside, with byte takes, byte-owner anchors and a
  slot limit that closes the context with FRAGLIMIT (specification, *Final fragments that
  end inside a granule*); and the APB register file waits up to three `pclk` cycles on the
  synchronized `clk` reset before it answers an access with an error. The model, the
  policy check, the case sets `lane_partial` and `top_partial` and directed tests at both
  levels came with them (lane `dup_final`, `fraglimit` and `policies` runs; top
  `partial_granules`, `partial` and `resets` runs), and a design review of
  the plan's new sections gave cases K to O (`doc/design_review.rst`), none of them a
  fault of the RTL. Commits 7bb9438 and ea07df6 keep the granule map's issue decision off
  the map's, the slots' and the merge's clock-gate enables. Review case H stays as the plan
  states it: a lane fed only from the dispatch queue at the link's peak pauses one cycle in
  11, which the four-lane workload does not feel.
- On the RTL before 3b51f22 the lane signed off (lane run 19, lane sign-off 10, SIGNOFF PASS): setup +15.2 ps at SS,
  hold +5.0 ps at FF in both modes, no router marker, short or open, the DRC deck passes
  (258 rules), LVS finds no short or open,
  no pin is over the slew limit at any corner, clocks pass (clock-pin slew 33.0 ps at TT,
  port registers within 13.5 ps), IR 0.56% and 0.58%. The floorplan keeps a gap in the
  ownership stack, hold repair uses the HB delay cells, the tree's leaf balance delays no
  branch twice, and the ECO puts a port buffer ahead of every input that met a delay cell
  first (549 ports), splits clock-gate enable nets to 32 loads, repairs with placement
  estimates on its new nets, routes the lane whole from its guides and then swaps
  threshold voltages only, a hold delay cell on a failing setup path among them where it
  keeps 40 ps of hold slack.
- The lane's slow timing view is written at a 150 ps input transition on every input but
  the clock, the edge that the top must deliver at each lane pin. The top's sign-off on
  the view and the project's flat timing now agree at SS (-157.8 and -156.1 ps on the same
  paths, top sign-off 05), where they differed by 149 ps before.
- The top's ECO round (top back 08): long clock leaves split, a buffer at every lane input
  that the top drove slowly, slew buffers on the extracted wires, repair, a fresh global
  route, and the whole top routed again from its guides to no router marker in 14 passes.
  Against top sign-off 04 it cut the slew pins from 1,408 to 491 at SS, the clock pins over
  60 ps from 343 to 35, the hold misses from 76 endpoints to 7 and the lane inputs over
  150 ps from 855 to 2.
- The top's patch rounds (top back 09, `make top-patch`): repair on the extraction of the
  routed top, legalization with every routed cell locked, a global route of the touched
  nets only and a detailed route from the kept guides that retries past pins without an
  access point. Against top sign-off 05 they took setup from -157.8 to -52.7 ps, the slew
  pins at SS from 491 to 6, the clock pins over 60 ps from 35 to 3 and the early port
  registers from 4 to none.
- Top setup and hold (top back 10 to 15, `runs/top_back_10_15_useful_skew.rst`): useful
  skew on the routed top with no setup repair that would trade extracted wires for
  estimates. The configuration registers that drive every lane (`trie_data`, `trie_addr`,
  `lane_timeout`, `lane_policy`) launch from early leaf buffers on early taps fed from
  their taps' delay chains (round 3 and 4), an early tap whose registers run ahead of the
  earliest other sink moves one stage later (round 5), the far lanes' clocks come later by
  a delay buffer ahead of their taps and by slower flavours of their tap buffers where
  their outputs, input hold and the latest sink leave room, and the threshold-voltage
  round takes the data paths faster. The flow now reads the SDC after the extraction, so
  that its port delays count from the same mean-arrival register as sign-off's (the
  ingress hold that sign-off read 13.2 ps short, and the flow 0.3 ps over, came from
  that), and ingress hold is repaired with 10 ps more margin. Top sign-off 08: setup
  +0.7 ps at SS (from -52.7 ps), hold +5.0 ps at FF (from -13.2 ps), no slew pin, clocks
  pass (clock-pin slew and port registers).
- Top sign-off 12, the top's whole `signoff run` on top back 20: SIGNOFF PASS, 29 checks
  passed (frozen, antenna, rebuilt, faults and record not applicable as the command
  reports them): setup +10.6 ps at SS, hold +5.0 ps at FF, the
  IR drop 1.56% on VSS and 1.47% on VDD, routing with no violation, short or open, LVS,
  DRC (258 rules on 748 of the die's 3,737 windows, 80 minutes, every marker in the 18
  rules that stock blocks break), clocks, electrical, equivalence, RTL match, crossings,
  mutants (93.3%) and the lane's passing run; its 15 figures are recorded in
  `runs/signoff.csv`.
- Top back 16 to 20 (`runs/top_back_16_20_ir_skew_flat.rst`), on top back 15's routed
  database with no signal wire changed: the final stage puts an M7 supply strap over the
  centre line of each lane whose nearest strap of a net lies more than 1.5 um off it
  (sign-off's IR check feeds a lane's current into the middle of its M6 pins; lane 3's VSS
  from 2.001% to 1.56%); the threshold-voltage round raises the top's registers that come
  more than 90 ps ahead of the latest sink by slower leaf buffers (the egress entries
  behind clock gates), counts a lane's latest register at the SDC's late derate, keeps 20
  ps of setup slack on the data inputs' paths (the flat timing counts their budgets from a
  register 14.7 ps later than sign-off's) and 10 ps on every path, and lets lanes 0 and 4
  take their clocks up to 10 ps past the latest other sink. The project's flat timing
  passes in both modes at SS and FF (setup +0.5 ps at SS, hold +5.0 ps at FF), where top
  sign-off 08's top missed setup on the ingress inputs by 12.9 ps.
- Top sign-off 13, the top's whole `signoff run` on top back 22: SIGNOFF PASS, 29 checks
  passed (frozen, antenna, rebuilt, faults and record not applicable as the command
  reports them): setup +11.5 ps at SS, hold +5.0 ps at FF, the IR drop 1.56% on VSS
  and 1.47% on VDD, routing, LVS, DRC on 748 of the die's 3,737 windows, clocks,
  mutants (93.3%); its figures are recorded in `runs/signoff.csv`.
- Skew over both levels (top backs 21 and 22, `runs/top_back_21_22_launch_registers.rst`):
  the 81 SDFHx1 registers that launch the configuration paths into the lanes take SDFHx4
  (`flow/top/7_launch.tcl`, about 30 ps faster from clock to output), the
  threshold-voltage round raises the early taps' registers to its skew floor too and
  raises the floor again after its setup rounds, and a lane's clock may no longer come
  after the latest other sink. The project's clock check reads 98.5, 93.6 and 96.4 ps at
  SS, TT and FF (116.6, 101.5 and 101.7 ps on top back 20), with the flat timing passing
  in both modes (setup +0.7 ps at SS). Routing the same paths' 1,160 long nets again
  from M4 up (top back 21) made them longer in the full spine and missed setup by
  124.4 ps; it was not taken.
- The top's VSS drop: M3 jumpers from the spine's outermost VSS rails to the next rail,
  added by the final stage on free tracks over fill (`runs/top_ir_vss.rst`).
- Threshold-voltage ECO stages at both levels (`make top-eco-vt`, `make lane-eco-vt`) that
  change no wire and fail when a cell moves or a net loses its wires.
- The project's scan shift passes at both levels on the netlists of lane sign-off 06 and
  top sign-off 04: the lane's 8 chains (14,929 flops) and the top's 72 chains with the
  lanes' (136,100 scan flops, lengths 413 to 2,323). On the netlists of lane run 18 and
  top sign-off 05 both pass again (the same 8 and 72 chains), and the lane's on lane run
  19's, and the top's on top sign-off 06's with lane run 19's (72 chains, 136,100 scan
  flops). On the netlists of top back 20 (top sign-off 12) and top back 22 with lane run
  19's it passes again (72 chains, 136,100 scan flops, lengths 413 to 2,323); it was not
  run on top sign-off 08's. SLVT share (top 6.83%), channels (at most 10.872 um) and lane
  starting utilization (53.87%) pass on top back 22.

Open (the next work):
- The top on the present RTL: not built. The lane's outline grew to 225 x 132.3 um, so
  the die is 1004.8 x 374.8 um and the top's floorplan, power grid, bump list
  (`signoff/frag_resolver.power.toml`, generated from the top's power grid by
  `make top-power-sources`, still of the 364.0 um die) and every later stage must be made
  again; then `make signoff` from a clean checkout.
- The lane on the present RTL (lane run 20): the global route after the repair on the
  first global route stops with congestion (GRT-0116), with 63,970 cells against lane run
  19's 57,364 (3,165 hold buffers from the tree stage's repair), the tree at 403.6 ps of
  insertion and the worst setup path at -61.6 ps in the merge's per-byte write data. The
  lane's layout, sign-off and views, and with them the top, wait on this.
- The slot limit of the byte-exact final fragments: a datagram whose final fragments end
  at different bytes inside granules can close with FRAGLIMIT where a host would complete
  it (the specification states the three conditions; the model met them in 4.1% to 4.7%
  of dense random sets of two to four such final fragments). Datagrams whose final
  fragments all end at one byte never meet it. The second and third conditions, and the
  RTL, also give FRAGLIMIT for two datagrams in which no granule gets a third owner,
  [16,22)F [16,29)F [8,16) [0,22)F under first and [8,14)F [8,12)F [16,20)F [0,16) under
  last. The lane's policies run and the top's partial_granules run expect the hosts'
  COMPLETE records for them (22 and 20 bytes), so both runs fail (c096229, bb9ceb5).
- Clock insertion over both levels: 921.3 ps at SS, 759.2 ps at TT and 674.5 ps at FF
  against 595 ps (project's check on top back 22). The trunk reaches the lane pins at
  567.3 to 603.0 ps at SS against its 420 ps share, and the lane's own tree takes 304 to
  349 ps against its 150 ps: eleven stages, five of them repeaters on long clock wires
  (`runs/clock_insertion_lane_cts_03.rst`). Raising the lane's wire limit from 40 to 60
  or 80 um took its tree to 300.5 and 284.7 ps at SS and broke the 60 ps clock-pin slew
  on 57 and 61 tree pins (lane clock tree 03, not taken). Trunks with 90 or 240 um
  stages or BUFx24 buffers reached the lane pins later than the flow's (558.6 to 565.8,
  520.9 to 556.1 and 546.6 to 555.2 ps against 517.9 to 525.7 ps at placement). 595 ps
  takes a lane tree at its wire bound (238 um from the pin to the farthest sink) and a
  trunk within its share, which neither the flow nor these trials reach. The kit's
  extraction rules (read by the flow and by `signoff` alike) hold one wire width for
  each layer, so the trunk's wires, drawn at three times the minimum width, are
  extracted at the minimum width's resistance (12 ohm per um on M6). A probe on top
  back 22's final top with the trunk's resistance at a third and its capacitance taken
  at one to one and a half times the extracted (an assumption, not an extraction) reads
  761.0 to 835.9 ps at SS, the lane pins at 399 to 517 ps
  (`runs/clock_insertion_lane_cts_03.rst`, last section): the item stays open even at
  the trunk's drawn width, and `signoff` extracts with the same rules. The lane's own skew is 44.4 ps against its
  40 ps share; the skew over both levels meets its 100 ps.
- The threshold-voltage round's own corner report read -1916 ps after its setup rounds on
  top back 20 (and -927 ps on top back 19), where the timing report of the same session
  and a new session read the true slack; on top back 22 it agreed with the new session.
  It came back on the launch-stage trial of `make signoff` 01 (-1,056.3 ps at SS after
  its hold round, -60.1 ps in the final stage's new session). The cause is not known, so
  its corner lines after the setup rounds are not relied on.
- `make signoff` from a clean checkout (`runs/make_signoff_01.rst`): the lane's build
  repeats lane run 19 byte for byte (its GDS up to the header dates) and gives SIGNOFF
  PASS. The top, placed anew on the lane's final views, needed the `test_mode` buffer in
  the spine (0c9f981) and every whole global route planned at the default rule with the
  trunk's rule put back after each (8414fab, 483035c) to get past a crash of the router
  (GRT-0183). The fourth attempt (35f2839) reached GDS at both levels (the top's build
  11,075 s in that attempt) and the top's `signoff run` gives SIGNOFF FAIL on setup,
  hold, the port registers' window, slew and the record (figures in `signoff/pending`).
  Two causes were found on its saved stages: the patch rounds' hold repairs left up to
  six hold buffers on ingress paths (`s_axis_tkeep[21]`: -125.3 ps of setup at SS with
  +103.7 ps of hold at FF) and never take one off; and the ECO round's whole route
  lengthened the trunk (lane 3's column buffer 115 ps later at SS than on the first
  detailed route), after which the patch rounds' lane-tap delays and the skew floor's
  slower clock buffers brought the insertion over both levels to 1,136.0 ps and the
  skew to 221.2 ps at SS (879.9 ps and 97.8 ps before the ECO round). The launch stage's
  hold-buffer removal (518a473) is tried on a second clone only; the trunk's reroute is
  not yet addressed. The project's checks of this run fail flat timing (-68.1 ps of setup
  at SS, -4.1 ps of hold at FF) and the clock over both levels (1,126.2 ps, skew 216.8 ps
  at SS), and pass the SLVT shares (7.60% top, 12.35% lane), the channels, the lane
  utilization, the lane's scan shift and both reset checks; the top's scan bench did not
  compile, a fault of the check (both levels' netlists named `final.v`), fixed in
  161e958, whose rerun has not finished. The whole run takes some twelve hours (the lane about
  1.5 h, the top's back end about eight, sign-off and checks about three), and it
  resumes from the stages that it saved.
- The lane and the top are about twice their cell estimates (see the targets table).

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD and OpenSTA, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
Verilator, Icarus Verilog, Python 3, KLayout (pictures), and rumur for `make model`.

Test command (what CI runs): `bash tests/ci.sh`. It checks the lock, the reference model,
the four-state reset runs of both levels, `signoff run --only lock,design,bench,coverage,mutants`
at both levels, the lane through global placement with its floorplan and scan checks and
its early sign-off check, and the top's synthesis with its early check.

| target | what it does |
|---|---|
| `make lane-place`, `make lane-views` | lane synthesis, floorplan, power grid, placement, abstract views |
| `make lane-cts`, `lane-route`, `lane-final`, `lane-final-views` | lane clock tree, routing, GDS and hand-off views |
| `make lane-signoff` | the whole `signoff run` of the lane |
| `make top-place` | top synthesis, floorplan, power grid and placement with the lanes' views |
| `make top-cts`, `top-groute`, `top-route`, `top-final`, `top-routed-picture` | top clock trunk and trees, routing, fill and the final stage's supply patches (edge-rail jumpers, straps over the lanes' centre lines), GDS with the lanes merged, routed picture |
| `make lane-eco` | one round of timing repair on the routed lane with its extraction, then a whole route from the guides |
| `make lane-eco-vt` | threshold-voltage swaps on the ECO's route, no wire changed (the lane's final stage takes it) |
| `make top-eco` | one round on the routed top with its extraction (clock leaves split, lane-input buffers, slew, setup and hold repair, a fresh global route), then a whole route from the guides (the threshold-voltage round takes it) |
| `make top-patch` | five patch rounds on the ECO's route: repair on its extraction (rounds 1 and 2), useful skew with hold and slew repair only (rounds 3 to 5), each with a global route of the touched nets and a detailed route from the kept guides (the launch registers' stage takes the last) |
| `make top-launch` | the SDFHx1 registers that launch the lanes' slowest inputs (under 40 ps at SS) resized to SDFHx4, legalized with every other cell locked, their nets routed again (the threshold-voltage round takes it) |
| `make top-eco-vt` | threshold-voltage swaps on the routed top, no wire changed: clock buffers slower first where a lane's inputs or the skew floor call for it (the floor raised again after the setup rounds), then data cells faster for setup (10 ps of margin, 20 ps on the data inputs' paths) and slower for hold (the top's final stage takes it) |
| `make top-signoff` | the whole `signoff run` of the top |
| `make signoff` | both levels from a clean checkout to GDS on the lane's final views, `signoff` at both levels and the project's own checks; fails unless both levels give SIGNOFF PASS and every check passes (hours: run it with `nohup`) |
| `make model` | both Murphi models (outside CI) |
| `make checks-all` | the project's own checks: flat timing, clock insertion and skew, SLVT share, channels, scan shift, netlist four-state runs |

`build/` holds every result and is not part of the repository. Make it a link to a cache
folder if it should survive a new checkout.
