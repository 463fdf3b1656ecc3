# Ecrins-SPL

Ecrins-SPL is one quad of a SAS and SATA initiator's link and port layer, built in ASAP7 for 1.2 GHz at the slow
corner (SS, 0.63 V, 100 C). Four hardened lanes (`spl_lane`, instances `u_lane0` to `u_lane3`) sit along the south
edge in SerDes order, each between one SerDes lane and the top level. The top (`ecrins_spl`) holds a receive and a
transmit frame buffer per lane on eight 256x128 SRAMs, the STP affiliation tracker on two 256x64 SRAMs, the 64-bit
AXI4-Stream host ports and a 32-bit request and acknowledge register port on the north edge. Each lane runs SSP,
SMP and STP connections through expanders, or native SATA to a direct-attached drive, at one dword per cycle each
way.

![Placed quad: lanes green, SRAMs yellow, cells blue, flops orange](doc/images/ecrins_spl_placed.png)

The picture is the placed quad at the 201-row lane outline (run quad_place_5). **The design is not signed off.**
Both levels are routed, streamed to GDS and pass most sign-off checks. The open items are listed under Status and
in `signoff/pending`.

## Targets and results

Each figure names the run that gave it. Runs on the 201-row lane outline are at commit f74b3a9 or 8d048dd, which
differ only in the quad's test_mode buffering. The RTL has not changed since 85e7dd7. Records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup and hold at SS and FF, both modes | slack of 0 or more | lane +32.4 / +12.8 ps; quad 0 / +11.3 ps | lane_route_3, quad_route_7 (extracted) |
| core_clk insertion to every sink | 595 ps | 403.9 ps | quad_route_7, `make clock-targets` |
| core_clk skew over both levels | 100 ps | 72.3 ps | quad_route_7 |
| trunk delay to each gate output | 260 ps | 110.2 ps (buffer gate), 201.8 to 211.7 ps (lane gates) | quad_route_7 |
| the four lane clock pins | within 15 ps | 150.3 to 160.1 ps, spread 9.8 ps | quad_route_7 |
| lane core_clk sinks behind the lane gate | all but the link-state synchronizer | all but its 6 stages (2,991 of 2,997) | quad_route_7 |
| tx_clk insertion and skew | 595 ps, 100 ps | 288.8 ps, 25.4 ps | quad_route_7 |
| rx_clk insertion and skew | 350 ps, 80 ps | 159.1 ps, 6.1 ps | quad_route_7 |
| port budgets (SerDes 750 / 830 ps, host 330 ps, register 460 ps) | met | constraints hold them; slack met in the quad's whole run | ecrins_spl.full (214-row outline) |
| HOLD on the transmit bus after the watermark | 10 tx_clk cycles | at most 6.9 ns (4.1 cycles) | bench test=sata_hold |
| host throughput | 7.6 bytes per core_clk cycle | 7.784 | bench test=workload |
| lane utilisation | 58% | 58.0% finished, 56.6% placed | lane_route_3, make ci |
| top channels | 12 um or less | 7.99 um | `make top-floorplan-check` |
| SLVT share | 28% or less | 0% | quad_route_7 |
| routing layers | lane M1 to M5, top up to M7 | held; sign-off's routing check passes at both levels | spl_lane.full, ecrins_spl.full (214-row outline) |
| static IR drop per rail | 1% lane, 2% top, 3% together | 0.19% lane, 1.8% top | spl_lane.full, ecrins_spl.full (214-row outline) |
| lane cells | planned 24,000 | 23,016 synthesized at FRAME_FIFO_DEPTH 48, 24,602 placed | make ci at f74b3a9 |
| top cells of its own | planned 15,000 | 26,653 synthesized, about 31,000 placed with 4,354 hold buffers | quad_route_7 |
| outline | about 3.5 to 1 | 555.336 x 157.14 um (87,265 um2, 3.53 to 1); lane 130.248 x 54.27 um | db24e7f |
| receive frame FIFO depth | 24 to 48 | 48, the nearest to the planned lane size | spl_pkg |


## Status

Closed at this commit:

- The specification, the interface document and the design review, with every finding (DR-1 to DR-23 and the
  second review's R2-1 to R2-6) covered by a bench run or a flow run. Both Murphi models pass (`make model`).
- The RTL of both levels, frozen at 85e7dd7. Later RTL changes need a reason from a report, a review or a failing
  test.
- All eleven bench runs pass on the RTL in Verilator and in four-state simulation, and in sign-off's gate
  simulation of the finished lane. Coverage is 98% of lines and branches.
- Both levels are placed, clock-tree built, routed with no router violation and streamed to GDS. The core_clk trunk
  is the planned H-tree on M6 and M7 (`doc/trunk.rst`). Every clock target of the specification is met (table
  above). No control output is unknown after any reset in four-state simulation of the RTL and of the
  synthesized netlists. Flat timing across the hierarchy passes in both modes at both corners on the 201-row
  layouts at 8d048dd (func, slow corner: setup 0 ps, where a lockup latch borrows, and hold +30.6 ps; fast corner:
  +74.4 and +11.3 ps). The scan shift simulation passes through every chain of both levels on the 214-row layouts.

Open (each stands in `signoff/pending`):

- Mutants are under the bar at both levels: 24 of 30 caught in the lane and 21 of 30 in the quad, against 26. The
  control-logic draw passes at both levels. The survivors are listed with their causes in the pending list.
- The lane's whole sign-off on the 214-row outline (spl_lane.full) failed structure and crossings, both since listed
  and passing on that layout, rtl, which compared a link-layer RTL that was reverted during the run, and mutants.
  On the 201-row outline (spl_lane.full2) every check that had ended at this commit passed, drc and rtl included;
  its mutants were still running.
- The quad's whole run on the 214-row outline (ecrins_spl.full) passed slack in both modes at both corners, lvs,
  routing, macros, static drop, bench and power. It failed structure, crossings, equiv and rtl on the configuration,
  which f74b3a9 and cf64605 settle (rtl and equiv pass with that configuration on the 201-row quad), and electrical
  on ten test_mode pins, which 8d048dd buffers. Its drc was still running at this commit, and its windows showed
  markers on the grid's M5 to M6 vias in the buffer band (V5.M6.AUX.2). The run on the 201-row quad
  (ecrins_spl.full2) was still in drc, timing and electrical.
- The top's own cell count is well above its planned 15,000 (table above). Roughly one inverter stands beside each of its
  6,590 flops, because the kit's scan flops have only an inverted output and every register keeps its polarity.
- The locked `cells` settings are twice the planned sizes, so the size check does not hold either level to its
  plan. The project reports its counts against the plan instead.

`make signoff` rebuilds every level from a clean checkout and runs the sign-off command and the project's checks.
It takes about two hours on this machine and has not yet been run whole from a clean checkout.

## Using the repository

The test command, which CI runs on every landing, is:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` groups at both levels, the frame
FIFO's unit test at every even depth from 24 to 48, the lane's flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the
equivalence of that placed netlist with the RTL, the floorplan and scan check, and `signoff run --early` on both
placed levels. It took 33 minutes on 15 cores shared with other runs.

| target | what it does |
|---|---|
| `make bench` | every run of the top-level testbench |
| `make bench-four-state` | the same runs in four-state simulation |
| `make fifo-test` | the frame FIFO at every even depth from 24 to 48 |
| `make model` | the link and tracker Murphi models (outside CI, about 10 minutes) |
| `make lane-place`, `make top-place` | each level through placement |
| `make lane-finish`, `make lane-views`, `make top-finish` | clock trees, routing, fill, GDS and the lane's views |
| `make checks` | scan shift, four-state reset, clock target and flat timing checks |
| `make signoff` | every level from a clean checkout to GDS, sign-off at each level, then `make checks` |
| `make pictures` | the layout pictures in `doc/images/` |

Outputs go to `build/`. Make it a link to a folder under /var/cache before the first build, so that a checkout
starts empty.

You need the sign-off command `signoff`, which is the project's sign-off, and Verilator, Yosys, OpenROAD, KLayout
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The team's synthesis, place-and-route, simulation
and equivalence tools, their versions and the step that each one runs are listed in `tools/README.rst`. `make model`
needs Debian's `rumur` package.

## Documents

| document | contents |
|---|---|
| `doc/spec.rst` | the specification: units, data flow, clocking, floorplan, power, scan, sizing and verification |
| `doc/interface.rst` | everything seen at the ports and registers, with the ordering rules |
| `doc/integration.rst` | notes for chip integration |
| `doc/trunk.rst` | the core_clk trunk plan and its measured tap latencies |
| `doc/design_review.rst` | the review findings, their fixes and the test or run that covers each |
| `doc/protocol_check.rst` | the Murphi models of the link and the tracker, and what they decided |
| `runs/table.rst` | every run of the flow that decided something, with its record |
| `signoff/pending` | every open item, with its figure and reason |
