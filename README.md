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

The picture shows the routed top of top sign-off 05 (top back 08's route, die 1004.8 x
364.0 um) on M4 to M7: the lanes' M6 straps and routing, the top's M7 straps over them,
and the spine's routing between the rows.

**The design is not signed off.** Both levels are placed, clock-tree built, detail-routed,
filled and streamed to GDS, and each has had a `signoff run` on that layout: the lane's
whole run (lane sign-off 08) and the top's run of every check but the mutants (top
sign-off 05, with LVS and DRC in runs of their own). Neither gives SIGNOFF PASS, and every
known failure stands in `signoff/pending` with its figure. The lane passes every check but
setup, which it misses by 0.7 ps on one scan-input path (lane run 18, commit f457afe), and
the record, which only a passing run writes. The
top that top sign-off 05 judged is top back 08's ECO route (commit e2ee362, routed on lane
run 17's views) after its threshold-voltage round and final stage on the views of lane run
18. Its setup misses by 157.8 ps at the end lanes' inputs, which the lane's views now show
as flat timing does. `make` from this commit builds the top on the lane's own final views.

## Targets and results

Each figure names the run that made it and the commit that the run built. The run records
are in `runs/`. Figures that rest on the abstract SRAM models (fakeram timing, power and
layout) are estimates, and every timing and power figure here includes them.

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| setup at SS, 5% OCV, 27 ps uncertainty | 889 ps period | lane -0.7 ps (sign-off, 1 endpoint, `scan_in[0]` in func); top -157.8 ps (sign-off, 131 endpoints, every one a lane input of the end lanes); over both levels -156.1 ps (project's flat timing, the same paths) | lane sign-off 08 (f457afe), top sign-off 05 (e2ee362 with f457afe) | open |
| hold at FF and SS | no negative slack | lane +5.0 ps at FF; top -13.5 ps at FF (7 endpoints), SS and TT pass; flat timing -13.5 ps at FF | lane sign-off 08 (f457afe), top sign-off 05 (e2ee362 with f457afe) | open |
| ingress throughput, four lanes, random order | at least 0.99 beats per cycle | 0.9972 (RTL) | top sign-off 02 (c0a8ea0) | met |
| lane throughput | at least 0.5 lane beats per cycle | 0.8318 (RTL) | lane sign-off 08 (f457afe) | met |
| ingress port to lane input register | at most 5 cycles, equal for every lane | 4 cycles for the low half, 5 for the high half | top RTL (6d3e495) | met |
| lane credit return | at most 4 cycles | 4 cycles | top RTL (a55fcac) | met |
| clock insertion from the corner pin | at most 595 ps (150 ps in a lane) | 869.1 ps at SS over both levels (project's check); the lane alone 348.7 ps at SS (flow's report) | top sign-off 05 (e2ee362 with f457afe), lane run 18 (f457afe) | open |
| clock skew over both levels | at most 100 ps (40 ps in a lane) | 106.0 ps at SS, 97.5 ps at TT and 100.1 ps at FF over both levels (project's check); the lane alone 44.4 ps at SS (flow's report) | top sign-off 05 (e2ee362 with f457afe), lane run 18 (f457afe) | open |
| SLVT share | at most 28% of cells at each level | lane 12.4% (flow's report), top 5.17% (project's check on the final database) | lane run 18 (f457afe), top sign-off 05 (e2ee362 with f457afe) | met |
| lane starting utilization | 53% | 53.87% (project's check) | lane run 17 (237560c) | met |
| plain channels between lanes | at most 12 um | 10.728 to 10.872 um (project's check) | top sign-off 04 (088f070) | met |
| routing layers | lane M1 to M6, top to M7, M8 and M9 for power | lane routed on M2 to M6, top on M2 to M7, both with no router marker, short or open, and the DRC deck passes at both levels (sign-off) | lane sign-off 08 (f457afe), top sign-off 05 (e2ee362) | met |
| static IR drop per rail | 3% (1% lane, 2% top) | lane 0.56% on VDD and 0.58% on VSS; top 1.716% on VDD and 2.001% on VSS (estimates, macros at 3.0 and 1.6 mW) | lane sign-off 08 (f457afe), top sign-off 05 (e2ee362 with f457afe) | open on the top's VSS |
| cells, estimates | lane 24,000, top 16,000 | lane 48,189, top 40,075 at synthesis (57,364 and 74,454 placed with buffers and the tree) | lane sign-off 08 (f457afe), top sign-off 05 (e2ee362) | see below |
| sign-off | SIGNOFF PASS at every level | lane: SIGNOFF FAIL on slack (-0.7 ps), every other check passes but the record, which takes only a passing run; top: SIGNOFF FAIL on slack, clocks, electrical, IR and levels, LVS and DRC pass in runs of their own (mutants passed in top sign-off 02 on the same RTL); every failure in `signoff/pending` | lane sign-off 08 (f457afe), top sign-off 05 (e2ee362 with f457afe) | open |

The lane maps to about twice the planned cells at `CONTEXTS` = 8: its registers alone (a
10-deep input buffer, a 2,048-bit granule map, the per-context carries and a four-beat row
buffer) come to about 14,900 flops. Fewer contexts save little (42,400 cells at 6) and
miss both throughput goals, so `CONTEXTS` stays at 8 (perf 01). The specification records
the corrected sizes, outline (225 x 126.9 um) and die (1004.8 x 364.0 um).

## What is closed and what is open

Closed:
- Specification, interface, review table and integration notes (`doc/`), with the policies
  defined as hosts that trim the fragments they keep.
- Python reference model and two Murphi models (`make model`, about 100 s each), and the
  bench cases generated from the model (`tests/cases/`).
- Full RTL of both levels, with self-checking benches written from the specification.
  Every bench run passes at both levels, also on the synthesized and final netlists
  (gatesim), coverage is above 99% of lines and branches at both levels and runs in CI,
  and the mutant bars are met (lane sign-off 06; top 93.3% and 95.0%, top sign-off 02).
  The top survivors that change no specified output are listed with their reasons in
  `tb/mutant_survivors.rst`.
- RTL freeze at commit 982df42 (the last RTL change, review case I). No sign-off run since
  has called for an RTL change. Review case H stays as the plan states it: a lane fed only
  from the dispatch queue at the link's peak pauses one cycle in 11, which the four-lane
  workload does not feel (0.9972 beats per cycle). Any later RTL change needs a reason from
  a report, a review or a failing test.
- The lane's layout (lane run 18, lane sign-off 08): no router marker, short or open, the
  DRC deck passes (258 rules), LVS finds no short or open, hold passes (+5.0 ps at FF),
  no pin is over the slew limit at any corner, clocks pass (clock-pin slew 33.0 ps at TT,
  port registers within 13.5 ps), IR 0.56% and 0.58%. The floorplan keeps a gap in the
  ownership stack, hold repair uses the HB delay cells, the tree's leaf balance delays no
  branch twice, and the ECO puts a port buffer ahead of every input that met a delay cell
  first (549 ports), splits clock-gate enable nets to 32 loads, repairs with placement
  estimates on its new nets, routes the lane whole from its guides and then swaps
  threshold voltages only.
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
- On the top of top sign-off 05: routing (no marker, short or open among 80,021 nets),
  LVS (no short or open among 80,023 nets), DRC (258 rules on 748 of 3,737 windows, no
  marker outside the rules that stock blocks break), equivalence, RTL match, structure, crossings, placement, macros, grid, power,
  corners, parasitics, SDC, constrained and exceptions pass.
- The top's VSS drop: M3 jumpers from the spine's outermost VSS rails to the next rail,
  added by the final stage on free tracks over fill (`runs/top_ir_vss.rst`).
- Threshold-voltage ECO stages at both levels (`make top-eco-vt`, `make lane-eco-vt`) that
  change no wire and fail when a cell moves or a net loses its wires.
- The project's scan shift passes at both levels on the netlists of lane sign-off 06 and
  top sign-off 04: the lane's 8 chains (14,929 flops) and the top's 72 chains with the
  lanes' (136,100 scan flops, lengths 413 to 2,323). On the netlists of lane run 18 and
  top sign-off 05 both pass again (the same 8 and 72 chains). SLVT share (top 5.17% on top sign-off 05), channels
  (10.872 um) and lane starting utilization (53.87%) pass.

Open (the next work):
- Top setup: -157.8 ps at SS on 131 endpoints, every one a lane input of the end lanes
  (`trie_data`, `cfg_timeout`, `trie_addr`, `trie_sel`). The last spine buffer of each
  path drives the input buffers of a lane in each row over about 50 fF and delivers over
  430 ps of slew, where the ECO had priced those nets under 280 ps on the route before its
  whole route. Behind the lane pin the lane's port buffer and hold delay cells follow. The
  spine's broadcast nets need a buffer per lane near the spine, repaired on the final
  route, and the lane's input hold budget needs a second look.
- Lane setup: -0.7 ps at SS on one path (`scan_in[0]` to its first scan flop's SI in func,
  through the port buffer and an HB4xp67 that hold repair placed for shift). The previous
  whole route of the same ECO had +12.4 ps there.
- Top hold: -13.5 ps at FF on 7 endpoints (`u_clk_control.word_data` to `trie_data`).
- Top slew: 491 pins over 320 ps at SS (worst 677.2 ps, at the input of one of the ECO's
  own load buffers). The ECO repairs on the route before its whole route, and the new
  route moves what it priced, so a last slew repair on the final route is needed.
- Clocks: insertion over both levels 869.1 ps at SS against 595 ps (trunk about 510 to 550
  ps to the lane pins, the lane's tree 349 ps against its 150 ps); skew over both levels
  106.0 ps at SS against 100 ps, since the whole route moved the trunk (lane clock pins
  39.1 ps apart, 21.7 ps before); clock-pin slew 83.3 ps at TT on 35 top pins; four egress
  port registers up to 47.1 ps early against 44.45 ps, on leaves that the ECO split.
- Top IR: the VSS drop reads 2.001% against 2% at the east end (lane 3), with 571.2 mW.
- `make signoff` has not been run from a clean checkout to its end. In this round's runs
  the lane's ECO and final stages took about an hour and a half and the top's ECO, whole
  route and final stages about two and a half hours, before sign-off.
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
| `make top-cts`, `top-groute`, `top-route`, `top-final`, `top-routed-picture` | top clock trunk and trees, routing, fill, GDS with the lanes merged, routed picture |
| `make lane-eco` | one round of timing repair on the routed lane with its extraction, then a whole route from the guides |
| `make lane-eco-vt` | threshold-voltage swaps on the ECO's route, no wire changed (the lane's final stage takes it) |
| `make top-eco` | one round on the routed top with its extraction (clock leaves split, lane-input buffers, slew, setup and hold repair, a fresh global route), then a whole route from the guides (the threshold-voltage round takes it) |
| `make top-eco-vt` | threshold-voltage swaps for setup and hold on the routed top, no wire changed (the top's final stage takes it) |
| `make top-signoff` | the whole `signoff run` of the top |
| `make signoff` | both levels from a clean checkout to GDS on the lane's final views, `signoff` at both levels and the project's own checks; fails unless both levels give SIGNOFF PASS and every check passes (hours: run it with `nohup`) |
| `make model` | both Murphi models (outside CI) |
| `make checks-all` | the project's own checks: flat timing, clock insertion and skew, SLVT share, channels, scan shift, netlist four-state runs |

`build/` holds every result and is not part of the repository. Make it a link to a cache
folder if it should survive a new checkout.
