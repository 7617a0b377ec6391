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

The picture shows the routed top of top back 05 (commit c0a8ea0, die 1004.8 x 364.0 um),
whose wires top sign-off 03 kept, on M4 to M7: the lanes' M6 straps and routing, the
top's M7 straps over them, and the spine's routing between the rows.

**The design is not signed off.** Both levels are placed, clock-tree built, detail-routed,
filled and streamed to GDS, and each has had a `signoff run` on that layout: the lane's
whole run (lane sign-off 03) and the top's run of every check but DRC and the mutants
(top sign-off 03, in two parts). Neither gives SIGNOFF PASS, and every known failure
stands in `signoff/pending` with its figure. The top that top sign-off 03 judged is
back 05's route (commit c0a8ea0) after the threshold-voltage ECO and the edge-rail
jumpers of commits d3cb1d5 and 8e97876; `make` from this commit builds the newer tree of
top back 06 instead, whose route has not been taken to its end.

## Targets and results

Each figure names the run that made it and the commit that the run built. The run records
are in `runs/`. Figures that rest on the abstract SRAM models (fakeram timing, power and
layout) are estimates, and every timing and power figure here includes them.

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| setup at SS, 5% OCV, 27 ps uncertainty | 889 ps period | lane routed -32.2 ps (sign-off, 202 endpoints); top routed -49.7 ps (sign-off, 5 endpoints) after the threshold-voltage ECO | lane sign-off 03 (53eb385), top sign-off 03 (d3cb1d5) | open |
| hold at FF and SS | no negative slack | lane -1.1 ps at FF (one endpoint); top -50.4 ps at FF (702 endpoints), -1.1 ps at SS | lane sign-off 03 (53eb385), top sign-off 03 (d3cb1d5) | open |
| ingress throughput, four lanes, random order | at least 0.99 beats per cycle | 0.9972 (RTL) | top sign-off 02 (c0a8ea0) | met |
| lane throughput | at least 0.5 lane beats per cycle | 0.8318 (RTL) | lane sign-off 03 (53eb385) | met |
| ingress port to lane input register | at most 5 cycles, equal for every lane | 4 cycles for the low half, 5 for the high half | top RTL (6d3e495) | met |
| lane credit return | at most 4 cycles | 4 cycles | top RTL (a55fcac) | met |
| clock insertion from the corner pin | at most 595 ps (150 ps in a lane) | 881.3 ps at SS over both levels on the signed top (project's check, back 05's tree); 789.5 ps at global route on back 06's tree (flow's report); the lane alone 260.6 to 332.4 ps at SS | top sign-off 03 (d3cb1d5), top back 06 (907c592), lane run 15 (53eb385) | open |
| clock skew over both levels | at most 100 ps (40 ps in a lane) | 184.6 ps at SS on the signed top (project's check); 108.2 ps at global route on back 06's tree (flow's report); the lane alone 55 ps at SS (sign-off) | top sign-off 03 (d3cb1d5), top back 06 (907c592), lane sign-off 03 (53eb385) | open |
| SLVT share | at most 28% of cells at each level | lane 11.35%, top 1.68% (project's check on the final databases) | lane route 03 (53eb385), top sign-off 03 (d3cb1d5) | met |
| lane starting utilization | 53% | 53.83% (project's check) | lane 15 (53eb385) | met |
| plain channels between lanes | at most 12 um | 10.728 to 10.872 um (project's check) | top sign-off 03 (d3cb1d5) | met |
| routing layers | lane M1 to M6, top to M7, M8 and M9 for power | lane routed on M2 to M6 with 66 router markers left below its ingress pins; top routed on M2 to M7 with 24 markers and 5 shorts left, most at its west edge | lane route 03 (53eb385), top sign-off 03 (d3cb1d5) | open |
| static IR drop per rail | 3% (1% lane, 2% top) | lane 0.74% on VDD and 0.70% on VSS; top 1.06% on VDD and 1.05% on VSS with the edge-rail jumpers (estimates, macros at 3.0 and 1.6 mW) | lane sign-off 03 (53eb385), top sign-off 03 (d3cb1d5) | met |
| cells, estimates | lane 24,000, top 16,000 | lane 48,189, top 40,075 at synthesis | lane sign-off 03 (53eb385), top sign-off 02 (c0a8ea0) | see below |
| sign-off | SIGNOFF PASS at every level | lane: SIGNOFF FAIL, every failure in `signoff/pending`; top: SIGNOFF FAIL on every check but DRC, LVS and mutants (mutants passed in top sign-off 02 on the same RTL), every failure in `signoff/pending` | lane sign-off 03 (53eb385), top sign-off 03 (d3cb1d5) | open |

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
  Every bench run passes at both levels, also on the synthesized and final netlists of
  the routed top (gatesim), coverage is above 99% of lines and branches at both levels
  and runs in CI, and the mutant bars are met (top 93.3% and 95.0%, top sign-off 02). The
  top survivors that change no specified output are listed with their reasons in
  `tb/mutant_survivors.rst`. Review case I has its bench case, `ingress_release`.
- On the top of top sign-off 03: equivalence, RTL match, structure, crossings, placement,
  macros, grid, power, corners, parasitics, SDC, constrained and exceptions pass.
- The top's VSS drop: the spine's two outermost VSS rails lay on the lanes' halo line and
  got no via stack from the grid generator; M3 jumpers to the next VSS rail, added by the
  final stage on free tracks over fill, took VSS from 7.09% to 1.05% on back 05's top
  (`runs/top_ir_vss.rst`).
- A threshold-voltage ECO stage (`make top-eco-vt`) that changes no wire: on back 05's
  top it took sign-off's setup from -108.6 ps (47 endpoints) to -49.7 ps (5 endpoints)
  and the failing hold endpoints at FF from 1,015 to 702.
- The lane's clock-pin slew (34.7 ps at TT) and DRC deck pass on the routed lane (lane
  sign-off 03). Both levels reach GDS, the top with the eight lanes merged.
- The project's scan shift passes at both levels: the lane's 8 chains (14,929 flops) and
  the top's 72 chains with the lanes' (136,100 scan flops, lengths 413 to 2,323) on back
  05's netlist, from which the signed top differs only in threshold-voltage flavours.
- The project's channel and lane-utilization checks pass (10.872 um, 53.83%).

Open (the next work):
- Top hold: -50.4 ps at FF on 702 endpoints (-22.4 ps at TT), mostly a register's QN
  straight into the next register's SI or D in the egress entries, which needs buffers
  and so a route; top setup -49.7 ps at SS on 5 endpoints (`middle_high_beat[189]` to
  `lane_beat[1323]`).
- Top slew: 2,664 pins over 320 ps at SS on long spine nets. The flow's repair on global
  routes (`TOP_GROUTE_REPAIR_DESIGN`) buffers them (1,065 buffers on 647 nets in top back
  06), but no route with it has ended.
- The top's newer tree (top back 06: four register taps a column, a trunk three times the
  minimum width, which the deck requires) reads 108.2 ps of skew over both levels at
  global route against back 05's 181.1 ps, but its detailed route converged slowly
  (9,385 markers after five passes) and was stopped. Clock-pin slew (151.3 ps at TT) and
  port-register skew (77.8 ps against 44.45 ps) stand on back 05's tree.
- Clock insertion over both levels: 891.4 ps at SS in the flow's report on the signed
  top, against 595 ps. The extracted trunk reaches the lane pins at 518 to 547 ps (420 ps
  planned), since extraction reads its wide wires at single-width resistance, and the
  lane's own tree takes 260 to 332 ps (150 ps planned).
- Lane ECO: lane run 16 repairs setup to -9.7 ps and hold to +2.3 ps with no slew left,
  but its route shorts its new wires to the ones it held (9,052 shorts in lane sign-off
  04), so the final stage keeps the route of lane run 15 (setup -32.2 ps, hold -1.1 ps,
  66 router markers and 13 LVS shorts below the ingress pins, where 195 hold buffers pack
  the cells to 94%).
- Top DRC: with signoff 1.6d the deck held 8 GB but needed about eight hours on three
  jobs (41 of 687 windows in 30 minutes), so it has not covered the signed top.
- `make signoff` has not been run from a clean checkout to its end. RTL freeze is not
  declared: review case H (a queue-fed lane can pause one cycle in 11) is still open in
  the RTL.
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
| `make lane-eco`, `make top-eco` | one round of timing repair on the routed database with its extraction, then an incremental route (at neither level the final stage's source) |
| `make top-eco-vt` | threshold-voltage swaps for setup and hold on the routed top, no wire changed (the top's final stage takes it) |
| `make top-signoff` | the whole `signoff run` of the top |
| `make signoff` | both levels from a clean checkout to GDS on the lane's final views, `signoff` at both levels and the project's own checks; fails unless both levels give SIGNOFF PASS and every check passes (hours: run it with `nohup`) |
| `make model` | both Murphi models (outside CI) |
| `make checks-all` | the project's own checks: flat timing, clock insertion and skew, SLVT share, channels, scan shift, netlist four-state runs |

`build/` holds every result and is not part of the repository. Make it a link to a cache
folder if it should survive a new checkout.
