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

The picture shows the routed top of top back 05 (commit c0a8ea0, die 1004.8 x 364.0 um) on
M4 to M7: the lanes' M6 straps and routing, the top's M7 straps over them, and the spine's
routing between the rows.

**The design is not signed off.** Both levels are placed, clock-tree built, detail-routed,
filled and streamed to GDS, and each has had a `signoff run` on that layout: the lane's
whole run (lane sign-off 03) and the top's run of every check but DRC and LVS (top
sign-off 02). Neither gives SIGNOFF PASS. No ECO has landed on either routed database,
and every known failure stands in `signoff/pending` with its figure.

## Targets and results

Each figure names the run that made it and the commit that the run built. The run records
are in `runs/`. Figures that rest on the abstract SRAM models (fakeram timing, power and
layout) are estimates, and every timing and power figure here includes them.

| target | specification | measured | run (commit) | state |
|---|---|---|---|---|
| setup at SS, 5% OCV, 27 ps uncertainty | 889 ps period | lane routed -32.2 ps (sign-off, 202 endpoints); top routed -108.6 ps (sign-off, 47 endpoints), both before any ECO | lane sign-off 03 (53eb385), top sign-off 02 (c0a8ea0) | open |
| hold at FF and SS | no negative slack | lane -1.1 ps at FF (one endpoint); top -60.8 ps at FF (1,015 endpoints) | lane sign-off 03 (53eb385), top sign-off 02 (c0a8ea0) | open |
| ingress throughput, four lanes, random order | at least 0.99 beats per cycle | 0.9972 (RTL) | top sign-off 02 (c0a8ea0) | met |
| lane throughput | at least 0.5 lane beats per cycle | 0.8318 (RTL) | lane sign-off 03 (53eb385) | met |
| ingress port to lane input register | at most 5 cycles, equal for every lane | 4 cycles for the low half, 5 for the high half | top RTL (6d3e495) | met |
| lane credit return | at most 4 cycles | 4 cycles | top RTL (a55fcac) | met |
| clock insertion from the corner pin | at most 595 ps (150 ps in a lane) | 891.4 ps at SS over both levels on the routed top with the lane's route 02 view (flow's report); the lane alone 315.0 to 376.0 ps at SS | top back 05 (c0a8ea0), lane route 03 (53eb385) | open |
| clock skew over both levels | at most 100 ps (40 ps in a lane) | 210.4 ps at SS over both levels (flow's report); sign-off's top-level skew 167.3 ps; the lane alone 61.0 ps at SS | top back 05, top sign-off 02 (c0a8ea0), lane route 03 (53eb385) | open |
| SLVT share | at most 28% of cells at each level | lane 11.35%, top 1.27% (project's check on the final databases) | lane route 03 (53eb385), top back 05 (c0a8ea0) | met |
| lane starting utilization | 53% | 53.83% (project's check) | lane 15 (53eb385) | met |
| plain channels between lanes | at most 12 um | 10.728 to 10.872 um (project's check) | top back 05 (c0a8ea0) | met |
| routing layers | lane M1 to M6, top to M7, M8 and M9 for power | lane routed on M2 to M6 with 66 router markers left below its ingress pins; top routed on M2 to M7 with 24 markers left at its west edge | lane route 03 (53eb385), top back 05 (c0a8ea0) | open |
| static IR drop per rail | 3% (1% lane, 2% top) | lane 0.74% on VDD and 0.70% on VSS; top VDD 1.47%, VSS not computed in top sign-off 02 (estimates, macros at 3.0 and 1.6 mW) | lane sign-off 03 (53eb385), top sign-off 02 (c0a8ea0) | lane met, top open |
| cells, estimates | lane 24,000, top 16,000 | lane 48,189, top 40,075 at synthesis | lane sign-off 03 (53eb385), top sign-off 02 (c0a8ea0) | see below |
| sign-off | SIGNOFF PASS at every level | lane: SIGNOFF FAIL, every failure in `signoff/pending`; top: SIGNOFF FAIL on every check but DRC and LVS, every failure in `signoff/pending`, DRC and LVS not run on the routed top | lane sign-off 03 (53eb385), top sign-off 02 (c0a8ea0) | open |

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
  and runs in CI, and the mutant bars are met (top 93.3% and 95.0%). The top survivors
  that change no specified output are listed with their reasons in
  `tb/mutant_survivors.rst`. Review case I (a beat offered in the first cycle after
  `rst_n`) has its bench case, `ingress_release`, which fails on the fault.
- The top's equivalence, RTL match, structure, crossings, placement, macros, grid, power,
  corners, parasitics, SDC, constrained and exceptions checks pass on the routed top (top
  sign-off 02).
- The lane's clock-pin slew (34.7 ps at TT against 60 ps) and the DRC deck pass on the
  routed lane (lane sign-off 03).
- Both levels reach GDS: the lane with its LEF and one Liberty view a corner, the top
  with the eight lanes merged.
- The top routes: a 108 um spine, routability-driven placement and scan chains in
  clock-group order took the first global route's overflow from 29,082 to 8,061 and the
  hold buffers from 18,362 to 6,956; the router's own iterations clear the rest, and the
  detailed route ends with 24 markers (top runs 23 and 24, top back 05).
- The project's flat timing across both levels runs on the routed top with the lanes'
  parasitics, in both modes, and fails where the slack is negative (see below).

Open (the next work):
- ECO on both routed databases. The scripted ECO stages (`make lane-eco`, `make top-eco`)
  repair well before their route: the lane to +3.4 ps setup and +5.0 ps hold, the top
  from -108.6 ps to 0.0 ps setup and from -60.8 ps to +5.0 ps hold at FF, on their own
  extraction. The lane's incremental route stopped on pins that lost their access point
  (DRT-1231); the top's met it three times, each time on another scan-enable pin, and
  was stopped after 40 minutes without converging, so neither ECO has landed in a final
  database.
- Top timing: setup -108.6 ps at SS and hold -60.8 ps at FF, 2,702 pins over the slew
  limit on long spine nets, clock-pin slew 151.4 ps on the egress entries' leaf, and the
  east-edge port registers 77.8 ps from the mean clock arrival.
- Clock insertion and skew: the trunk reaches the lane pins at 518 to 547 ps at SS once
  extracted, so the whole design reads 891 ps of insertion and 210 ps of skew against
  595 ps and 100 ps. The lane's own tree now spans 315 to 376 ps (61 ps of skew), twice
  its 150 ps share. The lane's new views (lane run 15) arrive about 85 ps later than the
  ones the top was balanced to, so the top's tree must be built again on them.
- Lane routing and LVS: 66 router markers and 13 LVS shorts remain in a spot of about
  4 x 3 um below the ingress pins (1,473 and 53 before lane run 15).
- Top routing: 24 markers, most among the ingress pins at the west edge, and six at a
  turn of the column 1 trunk's double-width wire.
- Top DRC and LVS have not run on the routed top. On the globally routed top sign-off's
  own process reached 41.5 GB at deck window 77 of 687 and was stopped by the kernel
  (top sign-off 01), so the run was left out on this 47 GB machine.
- Top IR on VSS was not computed in top sign-off 02 (a feed point lay beyond its strap,
  fixed since); VDD drops 1.47% against the top's 2%.
- Flat timing across both levels (project's check on both levels' final netlists, with
  the flow's extraction of the top and of lane route 02 read for each lane instance):
  in `func` setup -108.6 ps (TNS -7.2 ns) and hold -45.6 ps at SS, hold -60.8 ps at FF;
  in `shift` setup +288.0 ps and hold -47.8 ps at SS. The project's clock check over both
  levels reads 881.3 ps of insertion and 184.6 ps of skew at SS (654.1 ps and 150.5 ps at
  FF). The scan shift simulation passes on the lane's final netlist (8 chains, 14,929
  flops); the top's had not ended when this round stopped.
- `make signoff` has not been run from a clean checkout to its end. RTL freeze is not
  declared: the runs above call for flow and ECO work, and review case H (a queue-fed lane
  can pause one cycle in 11) is still open in the RTL.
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
| `make lane-eco`, `make top-eco` | one round of timing repair on the routed database with its extraction, then an incremental route (at neither level the final stage's source yet) |
| `make top-signoff` | the whole `signoff run` of the top |
| `make signoff` | both levels from a clean checkout to GDS on the lane's final views, `signoff` at both levels and the project's own checks; fails unless both levels give SIGNOFF PASS and every check passes (hours: run it with `nohup`) |
| `make model` | both Murphi models (outside CI) |
| `make checks-all` | the project's own checks: flat timing, clock insertion and skew, SLVT share, channels, scan shift, netlist four-state runs |

`build/` holds every result and is not part of the repository. Make it a link to a cache
folder if it should survive a new checkout.
