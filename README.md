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

The picture shows the routed top of top sign-off 13 (top back 22), on the RTL before commit
3b51f22 and the 225 x 126.9 um lane (die 1004.8 x 364.0 um), on M4 to M7: the lanes' M6
straps and routing, the top's M7 straps over them, and the spine's routing between the
rows.

**The design is not signed off.** The present RTL (d57a96b) differs from the RTL that
last passed sign-off at both levels (c4fb341 and 20988c2) by these mends, each with a
bench test that fails on the earlier RTL:
- A beat after the fragment that completes its datagram is dropped as late.
- Final fragments that end inside an 8-byte granule are kept byte by byte, with four slots
  per context for such granules. Under BSD and Linux a slot holds any number of owners,
  under BSD-right three with different starts. The slot limit is met only by a fifth
  partly present granule or a fourth BSD-right owner (see the open items).
- A `first` beat that meets a context whose windows are still before its completion check
  is taken speculatively, and its events are decided where its windows meet the context.
  A beat past 2 KB that waits for those windows defers the context's timeout.
- An APB access set up just after `rst_n` rises waits for the `clk` side.

For timing, the ownership unit's row compares for its bank hazards are formed a cycle
ahead, the selects of the decision's old words and of the input buffer's head are one-hot
flags, the granule map writes a window's granules in the cycle after its issue (its readers
add the pending ones), a skid register stands behind the aligner, the slot check takes two
cycles and a slot settles in three. The aligner keeps separate copies of the window index
for the ownership unit (inverted) and for the slot lookup (Gray-coded), since synthesis
merges equal registers. The lane bench runs with the RTL's assertions, which
check each of these in every run.

The lane's outline is 248.5 x 132.3 um for the four slots, and the die 1,098.8 x 374.8 um
(top run 25, `runs/top_25_new_die.rst`: floorplan, grid, supply bumps and placement on the
placed views of lane run 26, -26.0 ps at SS as an estimate). The present RTL has been laid
out through the lane's global route, not further. Lane run 27a (`runs/lane_27_gray_copy.rst`,
d57a96b) reads -87.3 ps at SS at placement, -122.2 ps after the tree and -290.3 ps after the
global route (TNS -342.5 ns, no overflow), worst from the context register's fan-out into
the slot selects. Lane run 26 (1ee22ab), whose two copies synthesis had merged into one
register, read -760.2 ps there (`runs/lane_26_window_copies.rst`). The last layouts that
finished are of earlier RTL: lane run 23 (ae3b09e) routed in detail, which failed lane
sign-off 11, and lane run 19 (c4fb341), which passed lane sign-off 10. Lane run 24
(5c6679b with the ECO stage of 11a4674) stopped in its ECO's whole route when its machine
was replaced. The top has not been built past placement on the present RTL, and its build
takes about eight hours.

## Targets and results

Each figure names the run that made it and the commit that the run built. The run records
are in `runs/`. Figures that rest on the abstract SRAM models (fakeram timing, power and
layout) are estimates, and every timing and power figure here includes them. Layout
figures at c4fb341 and 20988c2 are of the earlier RTL and the 126.9 um lane.

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| setup at SS, 5% OCV, 27 ps uncertainty | 889 ps period | lane +15.2 ps (sign-off); top +11.5 ps (sign-off); over both levels +0.7 ps (project's flat timing, an ingress input); present RTL: lane -87.3 ps at placement, -122.2 ps after the tree and -290.3 ps after the global route (flow's report), not routed in detail; top -26.0 ps at placement on placed lane views (flow's report); RTL with two slots: lane +15.0 ps after the ECO's repair on the extracted detailed route, before the run was lost | lane sign-off 10 (c4fb341), top sign-off 13 (20988c2 with c4fb341); lane run 27a (d57a96b), top run 25 (6447c98 on lane run 26's views), lane run 24 (5c6679b, 11a4674) | met on the earlier RTL; open on the present RTL |
| hold at FF and SS | no negative slack | lane +5.0 ps at FF; top +5.0 ps at FF, +10.8 ps at TT, +18.0 ps at SS; flat timing +5.0 ps at FF in func and in shift, +18.0 ps at SS in both; RTL with two slots: lane +5.3 ps at FF after the ECO's repair (flow's report); present RTL: lane -11.8 ps at FF after the global route (flow's report, before any ECO) | lane sign-off 10 (c4fb341), top sign-off 13 (20988c2 with c4fb341); lane run 24 (5c6679b, 11a4674), lane run 27a (d57a96b) | met on the earlier RTL; open on the present RTL (not signed off) |
| ingress throughput, four lanes, random order | at least 0.99 beats per cycle | 0.9956 (RTL; 0.9967 at 5c6679b with two slots, 0.9972 at 3d86676 before the aligner's skid register) | top bench, workload run (CI at 6f912db) | met; below the earlier figures (see the open items) |
| ingress throughput, four lanes, datagrams of 2 to 6 fragments in random order | at least 0.99 beats per cycle | 0.9937 (RTL) | top bench, fragmented run (CI at 6f912db) | met |
| lane throughput | at least 0.5 lane beats per cycle | 0.8333 (RTL) | lane bench, workload run (CI at 6f912db) | met |
| ingress port to lane input register | at most 5 cycles, equal for every lane | 4 cycles for the low half, 5 for the high half | top RTL (6d3e495) | met |
| lane credit return | at most 4 cycles | 4 cycles | top RTL (a55fcac) | met |
| clock insertion from the corner pin | at most 595 ps (150 ps in a lane) | 921.3 ps at SS, 759.2 ps at TT and 674.5 ps at FF over both levels (project's check); the lane alone 348.7 ps at SS (flow's report) | top sign-off 13 (20988c2 with c4fb341), lane run 19 (c4fb341) | open |
| clock skew over both levels | at most 100 ps (40 ps in a lane) | 98.5 ps at SS, 93.6 ps at TT and 96.4 ps at FF over both levels (project's check; 116.6, 101.5 and 101.7 ps on top back 20); the lane alone 44.4 ps at SS (flow's report) | top sign-off 13 (20988c2 with c4fb341), top sign-off 12 (47c6829 with c4fb341), lane run 19 (c4fb341) | met over both levels; the lane's own share is exceeded |
| SLVT share | at most 28% of cells at each level | lane 12.4% (flow's report), top 6.83% (project's check on the final database) | lane run 19 (c4fb341), top sign-off 13 (20988c2 with c4fb341) | met |
| lane starting utilization | 53% | 53.19% at 248.5 x 132.3 um (floorplan report) | lane run 27a (d57a96b) | met (the project's check allows 1 point) |
| plain channels between lanes | at most 12 um | at most 10.872 um (project's check) | top sign-off 13 (20988c2 with c4fb341) | met |
| routing layers | lane M1 to M6, top to M7, M8 and M9 for power | lane routed on M2 to M6, top on M2 to M7, both with no router marker, short or open (sign-off); the DRC deck passes at both levels (the top's on 748 of its 3,737 windows) | lane sign-off 10 (c4fb341), top sign-off 13 (20988c2 with c4fb341) | met |
| static IR drop per rail | 3% (1% lane, 2% top) | lane 0.56% on VDD and 0.58% on VSS; top 1.47% on VDD and 1.56% on VSS (estimates, macros at their Liberty power, at least the requirements' 3.0 and 1.6 mW, 572.5 mW in all) | lane sign-off 10 (c4fb341), top sign-off 13 (20988c2 with c4fb341) | met |
| cells, estimates | lane 24,000, top 16,000 | lane 62,060 at synthesis (51,356 with two slots), top 39,953 at synthesis (57,364 and 77,565 with buffers and the tree at the end of the earlier RTL's layouts, 63,448 in the present RTL's lane after placement) | lane run 27a (d57a96b), lane run 24 (5c6679b), top run 25 (6447c98), lane sign-off 10 (c4fb341), top sign-off 13 (20988c2 with c4fb341) | see below |
| sign-off | SIGNOFF PASS at every level | lane: SIGNOFF PASS (28 checks; frozen, antenna, rebuilt, levels, faults and record not applicable as the command reports them); top: SIGNOFF PASS in one whole run (29 checks; frozen, antenna, rebuilt, faults and record not applicable as the command reports them) | lane sign-off 10 (c4fb341), top sign-off 13 (20988c2 with c4fb341) | met on the earlier RTL; open on the present RTL (lane sign-off 11 of lane run 23 failed on setup, slew and port buffers; the present RTL is laid out only to placement; the top is not built) |

The lane maps to about two and a half times the planned cells at `CONTEXTS` = 8: its
registers alone (a 10-deep input buffer, a 2,048-bit granule map, the per-context carries
and a four-beat row buffer) come to about 14,900 flops. Fewer contexts save little (42,400
cells at 6) and miss both throughput goals, so `CONTEXTS` stays at 8 (perf 01).

## What is closed and what is open

Closed:
- Specification, interface, review table, models note and integration notes (`doc/`),
  with the policies defined as hosts that trim the fragments they keep.
- Python reference model and two Murphi models (`make model`, about 100 s each), and the
  bench cases generated from the model (`tests/cases/`).
- RTL of both levels, with self-checking benches written from the specification. On the
  RTL of d57a96b every bench run passes at both levels (12 lane runs, also with the RTL's
  assertions enabled, and 12 top runs; CI at 6f912db). Coverage is 99.70% of lines and
  99.37% of branches in the lane, 99.68% and 99.07% at the top (CI at 6f912db). The mutant
  check catches 29 of 30 in the lane (control 20 of 20 with one set aside) and 24 of 30 at
  the top (80%, below its 26, control 17 of 20; see the open items). The survivors that
  change no specified output are listed with their reasons in `tb/mutant_survivors.rst`.
- On the earlier RTL both levels passed sign-off: the lane in lane sign-off 10 (lane run
  19, c4fb341) and the top in top sign-off 13 (top back 22, 20988c2 with c4fb341), each
  SIGNOFF PASS in one whole run. The methods that closed them (the lane's ECO and
  threshold-voltage round, the top's ECO, patch rounds, useful skew, launch registers and
  final stage) are in the flow and described in their run records.
- The project's scan shift, SLVT share, channel and utilization checks passed on those
  databases (72 top chains with the lanes', 136,100 scan flops).

Open (the next work):
- The lane on the present RTL: lane run 27a reaches the global route at -290.3 ps at SS
  (d57a96b; see its record for both builds and paths). Two causes are named there and
  neither is mended: the slot fields of the window's context are selected from about 1,400
  flops in the lookup's cycle, and the global route stage repairs slew before its last
  whole route, so new long routes stay unrepaired. Routability-driven placement (lane run
  27b) did not help after the tree. The detailed route, ECO and threshold-voltage rounds,
  views and the lane's sign-off follow once the global route is near closure. On the RTL
  before the four slots, lane run 24 (5c6679b) had met setup after its tree (+0.5 ps) and
  its ECO's repair reached +15.0 ps on the extracted route before the run was lost. The
  top's tree and routes, its views and `make signoff` wait on closing the lane.
- The top's mutant check catches 24 of 30 (80%) against the 26 it needs (CI at 6f912db,
  `signoff/pending`). Five survivors change no output, and the command does not try to
  prove that at the top's size; they are listed in `tb/mutant_survivors.rst`. One, lane 0's
  BSD-right flag of slot 0 held at 1 while a window waits in the ownership stage, is a real
  gap: the bench case added for it (a BSD-right second owner behind a walk in lane 0) does
  not make the window wait there, so no case reaches it yet. A new case for a second owner
  in the fourth slot (lane 5) catches a mutant that this RTL newly draws.
- The top bench's runs take 34.7 s of simulation in all (CI at 6f912db, fourteen jobs),
  under the 40 s that the sign-off command asks for.
- The top bench's workload figure is 0.9956 on the present RTL, against 0.9967 with two
  slots per context and 0.9972 before the aligner's skid register. It meets the 0.99
  target but is below the figures stated before. The slot check's second cycle and the
  longer settle are the likely cause of the step from 0.9967, which was not traced. The
  RTL without the skid read 0.9972 and -21.8 ps at placement against -3.2 ps with it (a
  trial build that was not taken to the tree; lane run 24's record).
- The top on the present RTL: built to placement only (top run 25), on the placed views of
  lane run 26, whose RTL differs from the present one only in the lane's copy registers.
  Its floorplan, grid and supply bumps (`signoff/frag_resolver.power.toml`, generated by
  `make top-power-sources`) are of the 1,098.8 x 374.8 um die. The tree, routes and
  sign-off must be made on the lane's final views, then `make signoff` from a clean
  checkout.
- The slot limit (specification, *Final fragments that end inside a granule*) remains, and
  it is a miss: the host completes some datagrams that the lane closes with FRAGLIMIT. A
  context keeps four slots. A window meets the limit when it ends inside a fifth partly
  present granule (or, under BSD, BSD-right and Linux, inside a whole granule with one owner
  while all four slots are taken), or when under BSD-right it would leave a fourth owner,
  with a fourth start, in a granule. Over 20,000 random sets per policy of two to four final
  fragments that end at different bytes the model meets no limit. Over 20,000 sets of five
  to eight it meets the limit in 1 set under first and last (0.005%), 50 under BSD and
  Linux (0.25%) and 22 under BSD-right (0.11%), all at the first condition, and the host
  completes 1, 23 (BSD), 21 (Linux) and 13 (BSD-right) of them. An exact host result for
  any number of partial granules needs byte counts and owners for every granule, which the
  memory plan (two 256 x 64 ownership SRAMs of 16-bit records, payload SRAMs without a
  write mask) cannot hold. The specification gives the cost in flops under each policy
  (6,144 under first and last, 14,336 under BSD and Linux, up to 131,072 bits under
  BSD-right, per lane). Fragment sets that the host completes and the lane closes with
  FRAGLIMIT (five partial granules under first, a BSD window that takes nothing from a
  whole granule while the slots are full, a fourth BSD-right owner) stand in the model's
  self-test as limit cases, which record this miss. The four slots cost about 7,000 cells at synthesis against two
  (61,433 against 51,356), and the lane grew from 225 to 248.5 um.
- The review of the policy-dependent slot limit (`doc/design_review.rst`, cases S to U)
  was made by reading the plan, the model and the RTL; its fragment sets were not
  simulated. The review of four slots (cases V to Y) ran the model on exhaustive and
  random sets and did not read or run the RTL; the benches check the RTL against the
  model.
- The lane's four-state reset run prints failed assertions of the ownership unit's one-hot
  old-word selects, which compare unknown macro words in Icarus; the run passes on its own
  checks, and these assertion messages are not examined by it.
- Clock insertion over both levels: 921.3 ps at SS, 759.2 ps at TT and 674.5 ps at FF
  against 595 ps (project's check on top back 22, earlier RTL). The lane's own tree takes
  about 250 to 350 ps against its 150 ps share, and the trunk reaches the lane pins at
  567.3 to 603.0 ps at SS against its 420 ps share
  (`runs/clock_insertion_lane_cts_03.rst`). The kit's extraction rules hold one wire width
  for each layer, so the trunk's wide wires are extracted at the minimum width's
  resistance, in the flow and in `signoff` alike.
- The threshold-voltage round's own corner report can read far below the true slack after
  its setup rounds (-1916 ps on top back 20, where a new session read the true slack); its
  corner lines after the setup rounds are not relied on.
- `make signoff` 01 from a clean checkout (35f2839, earlier RTL, `runs/make_signoff_01.rst`):
  the lane gave SIGNOFF PASS, the top SIGNOFF FAIL (setup -69.5 ps at SS, hold -4.1 ps at
  FF, one port register 62.1 ps from the mean, 40 to 43 slew pins), and the project's flat
  timing and clock checks failed; its items stand in `signoff/pending`.
- The lane and the top are about twice their cell estimates (see the targets table).

## Using the repository

Tools: the installed `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD and OpenSTA, the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME`,
Verilator, Icarus Verilog, Python 3, KLayout (pictures), and rumur for `make model`.

Test command (what CI runs): `bash tests/ci.sh`. It checks the lock, the reference model,
the four-state reset runs of both levels, the lane bench with the RTL's assertions enabled
(`tests/assert/frag_lane_assert.sh`), `signoff run --only lock,design,bench,coverage,mutants`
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
