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

The picture shows the routed top of top sign-off 04 (top back 07's route, die 1004.8 x
364.0 um) on M4 to M7: the lanes' M6 straps and routing, the top's M7 straps over them,
and the spine's routing between the rows.

**The design is not signed off.** Both levels are placed, clock-tree built, detail-routed,
filled and streamed to GDS, and each has had a `signoff run` on that layout: the lane's
whole run (lane sign-off 06) and the top's run of every check but DRC and the mutants
(top sign-off 04, with LVS in a run of its own). Neither gives SIGNOFF PASS, and every
known failure stands in `signoff/pending` with its figure. The lane's layout is clean (no router marker, short or
open, the DRC deck and LVS pass); it misses setup by 9.4 ps on 26 endpoints and the slew
limit at FF on ten pins. The top that top sign-off 04 judged is top back 07's route
(commit 088f070, routed on lane run 15's views) after its threshold-voltage ECO and final
stage on the views of lane run 17 (commit 3d23914). `make` from this commit builds every
top stage on lane run 17's views.

## Targets and results

Each figure names the run that made it and the commit that the run built. The run records
are in `runs/`. Figures that rest on the abstract SRAM models (fakeram timing, power and
layout) are estimates, and every timing and power figure here includes them.

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| setup at SS, 5% OCV, 27 ps uncertainty | 889 ps period | lane -9.4 ps (sign-off, 26 endpoints); top +0.5 ps (sign-off on the lane's timing view); over both levels -148.8 ps (project's flat timing, into the lanes' trie inputs) | lane sign-off 06 (3d23914), top sign-off 04 (088f070 with 3d23914) | open |
| hold at FF and SS | no negative slack | lane +4.1 ps at FF; top -13.1 ps at FF (76 endpoints), SS and TT pass | lane sign-off 06 (3d23914), top sign-off 04 (088f070 with 3d23914) | open |
| ingress throughput, four lanes, random order | at least 0.99 beats per cycle | 0.9972 (RTL) | top sign-off 02 (c0a8ea0) | met |
| lane throughput | at least 0.5 lane beats per cycle | 0.8318 (RTL) | lane sign-off 06 (3d23914) | met |
| ingress port to lane input register | at most 5 cycles, equal for every lane | 4 cycles for the low half, 5 for the high half | top RTL (6d3e495) | met |
| lane credit return | at most 4 cycles | 4 cycles | top RTL (a55fcac) | met |
| clock insertion from the corner pin | at most 595 ps (150 ps in a lane) | 871.9 ps at SS over both levels (project's check); the lane alone 349.1 ps at SS (flow's report) | top sign-off 04 (088f070 with 3d23914), lane run 17 (3d23914) | open |
| clock skew over both levels | at most 100 ps (40 ps in a lane) | 93.8 ps at SS, 89.3 ps at TT and 88.3 ps at FF over both levels (project's check); the lane alone 45.0 ps at SS (flow's report) | top sign-off 04 (088f070 with 3d23914), lane run 17 (3d23914) | met over both levels, open in the lane |
| SLVT share | at most 28% of cells at each level | lane 11.51%, top 2.8% (project's check on the final databases) | lane run 17 (3d23914), top sign-off 04 (088f070 with 3d23914) | met |
| lane starting utilization | 53% | 53.87% (project's check) | lane run 17 (237560c) | met |
| plain channels between lanes | at most 12 um | 10.728 to 10.872 um (project's check) | top sign-off 04 (088f070) | met |
| routing layers | lane M1 to M6, top to M7, M8 and M9 for power | lane routed on M2 to M6, top on M2 to M7, both with no router marker, short or open (sign-off); the top's DRC deck not run | lane sign-off 06 (3d23914), top sign-off 04 (088f070) | met but for the top's DRC |
| static IR drop per rail | 3% (1% lane, 2% top) | lane 0.56% on VDD and 0.58% on VSS; top 1.71% on VDD and 1.99% on VSS (estimates, macros at 3.0 and 1.6 mW) | lane sign-off 06 (3d23914), top sign-off 04 (088f070 with 3d23914) | met |
| cells, estimates | lane 24,000, top 16,000 | lane 48,189, top 40,075 at synthesis | lane sign-off 06 (3d23914), top sign-off 04 (088f070) | see below |
| sign-off | SIGNOFF PASS at every level | lane: SIGNOFF FAIL on slack and electrical (routing and LVS fail only on pending rows that go); top: SIGNOFF FAIL on slack, clocks, electrical and levels, LVS passes, DRC not run (mutants passed in top sign-off 02 on the same RTL); every failure in `signoff/pending` | lane sign-off 06 (3d23914), top sign-off 04 (088f070 with 3d23914) | open |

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
- The lane's layout (lane run 17, lane sign-off 06): no router marker, short or open, the
  DRC deck passes (258 rules), LVS finds no short or open, hold passes (+4.1 ps at FF),
  clocks pass (clock-pin slew 32.2 ps at TT, port registers within 12.9 ps), IR 0.56% and
  0.58%. The floorplan keeps a gap in the ownership stack, hold repair uses the HB delay
  cells (2,991 against 6,451 BUFx2), hold buffers below the ingress pins are spread, the
  tree's leaf balance no longer delays a branch twice (skew 37.7 ps at SS after the tree),
  and the ECO routes the lane whole from its guides, then swaps threshold voltages only.
- The top's route (top back 07): with delay cells for hold at the ingress pins the top
  routes to no router marker in 16 passes (back 05 stopped at 24 markers and 5 shorts).
- On the top of top sign-off 04: setup, routing (no marker, short or open), LVS (no
  short or open among 74,355 nets), equivalence, RTL match, structure, crossings,
  placement, macros, grid, power, IR (estimates), corners, parasitics, SDC, constrained
  and exceptions pass.
- The top's VSS drop: M3 jumpers from the spine's outermost VSS rails to the next rail,
  added by the final stage on free tracks over fill (`runs/top_ir_vss.rst`).
- Threshold-voltage ECO stages at both levels (`make top-eco-vt`, `make lane-eco-vt`) that
  change no wire and fail when a cell moves or a net loses its wires.
- The project's scan shift passes at both levels on the netlists of lane sign-off 06 and
  top sign-off 04: the lane's 8 chains (14,929 flops) and the top's 72 chains with the
  lanes' (136,100 scan flops, lengths 413 to 2,323). SLVT share (lane 11.51%, top 2.81%),
  clock skew over both levels (93.8 ps at SS), channels (10.872 um) and lane starting
  utilization (53.87%) pass.

Open (the next work):
- Lane setup: -9.4 ps at SS on 26 endpoints, all from `pay_pair` to the enables of the
  gate copies in `u_aligner`, which the leaf balance clocks about 70 ps ahead of it. The
  threshold-voltage round cannot move those gates' clocks further without a hold miss on
  the registers behind them, so this needs a buffer and a route, or an earlier leaf for
  `pay_pair`.
- Lane slew: ten scan-enable pins of the granule map's gate copies reach 329.8 ps at FF
  against 320 ps, on one BUFx24 net of 69 loads that the ECO's whole route left longer.
- Top hold: -13.1 ps at FF on 76 endpoints (from -50.4 ps on 702), which the
  threshold-voltage ECO cannot mend without buffers.
- Top slew: 1,408 pins over 320 ps at SS (worst 583.4 ps), since the repair on global
  routes priced the first global route and the top was routed from a second one.
- Clocks: insertion over both levels 871.9 ps at SS against 595 ps (trunk about 520 ps,
  lane tree 349 ps against its 150 ps), clock-pin slew 152.3 ps at TT on 343 top pins,
  and one port register (`m_axis_tdata[395]`) 48.3 ps from the mean against 44.45 ps.
- Flat timing over both levels fails at SS by 148.8 ps: the lane's HB4xp67 hold buffers
  on its trie inputs take up to 272 ps at SS behind the top's edge at the lane pin, which
  arrives with 640 ps of slew (139 ps with the 71 ps edge that the lane's own run sees).
  The lane's timing view gives those pins scalar setup constraints written at an ideal
  input transition, so the top's sign-off on the view passes them. The lane must be
  repaired and characterized at the transition that the top delivers, and the top must
  meet its slew limit at the lane pins.
- Top DRC was not run on the top of top sign-off 04 (the deck takes about eight hours on
  this machine).
- `make signoff` has not been run from a clean checkout to its end. In this round's runs
  the lane took about two and a half hours from its floorplan to its final views and the
  top's back end about two and a half hours from its tree to its GDS, before sign-off.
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
| `make top-eco` | one round of timing repair on the routed top with its extraction, then an incremental route (not the final stage's source) |
| `make top-eco-vt` | threshold-voltage swaps for setup and hold on the routed top, no wire changed (the top's final stage takes it) |
| `make top-signoff` | the whole `signoff run` of the top |
| `make signoff` | both levels from a clean checkout to GDS on the lane's final views, `signoff` at both levels and the project's own checks; fails unless both levels give SIGNOFF PASS and every check passes (hours: run it with `nohup`) |
| `make model` | both Murphi models (outside CI) |
| `make checks-all` | the project's own checks: flat timing, clock insertion and skew, SLVT share, channels, scan shift, netlist four-state runs |

`build/` holds every result and is not part of the repository. Make it a link to a cache
folder if it should survive a new checkout.
