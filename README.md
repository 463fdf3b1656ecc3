# Ecrins-SPL

Ecrins-SPL is one quad of a SAS and SATA initiator's link and port layer, built in ASAP7 for 1.2 GHz at the slow
corner (SS, 0.63 V, 100 C). Four hardened lanes (`spl_lane`, instances `u_lane0` to `u_lane3`) sit along the south
edge in SerDes order, each between one SerDes lane and the top level. The top (`ecrins_spl`) holds a receive and a
transmit frame buffer per lane on eight 256x128 SRAMs, the STP affiliation tracker on two 256x64 SRAMs, the 64-bit
AXI4-Stream host ports and a 32-bit request and acknowledge register port on the north edge. Each lane runs SSP,
SMP and STP connections through expanders, or native SATA to a direct-attached drive, at one dword per cycle each
way.

![Placed quad: lanes green, SRAMs yellow, cells blue, flops orange](doc/images/ecrins_spl_placed.png)

The picture is the placed quad at the 201-row lane outline (run quad_place_5); `doc/images/` also holds the
routed lane and quad. **The quad is not signed off.** The lane gives SIGNOFF PASS. Both levels are routed, streamed
to GDS and pass every check of timing and layout in their whole sign-off runs, and the quad stays open on its
mutants (25 of 30 caught against 26). The open items are listed under Status and in `signoff/pending`.

## Targets and results

Each figure names the run that gave it. The layouts of lane_signoff_2 and quad_signoff_3 were rebuilt from a clean
checkout at 47f03f4 by `make signoff`, and give the same flow figures as lane_route_3 and quad_route_7 (8d048dd),
since only the bench, documents and sign-off configuration changed between them. The RTL has not changed since
85e7dd7. Records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup and hold at SS and FF, both modes | slack of 0 or more | lane +36.6 / +11.5 ps; quad 0.0 / +10.1 ps | lane_signoff_2, quad_signoff_3 |
| core_clk insertion to every sink | 595 ps | 403.9 ps | `make checks` on the quad_signoff_3 layouts |
| core_clk skew over both levels | 100 ps | 72.3 ps | `make checks` |
| trunk delay to each gate output | 260 ps | 110.2 ps (buffer gate), 201.8 to 211.7 ps (lane gates) | `make checks` |
| the four lane clock pins | within 15 ps | 150.3 to 160.1 ps, spread 9.8 ps | `make checks` |
| lane core_clk sinks behind the lane gate | all but the link-state synchronizer | all but its 6 stages (2,991 of 2,997) | `make checks` |
| tx_clk insertion and skew | 595 ps, 100 ps | 288.8 ps, 25.4 ps | `make checks` |
| rx_clk insertion and skew | 350 ps, 80 ps | 159.1 ps, 6.1 ps | `make checks` |
| port budgets (SerDes 750 / 830 ps, host 330 ps, register 460 ps) | met | constraints hold them; slack met in both whole runs | lane_signoff_2, quad_signoff_3 |
| HOLD on the transmit bus after the watermark | 10 tx_clk cycles | at most 6.9 ns (4.1 cycles) | bench test=sata_hold |
| host throughput | 7.6 bytes per core_clk cycle | 7.784 | bench test=workload |
| lane utilisation | 58% | 58.0% finished, 56.6% placed | lane_signoff_2, make ci |
| top channels | 12 um or less | 7.99 um | `make top-floorplan-check` |
| SLVT share | 28% or less | 0% (0 of 144,640 cells) | `make checks` |
| routing layers | lane M1 to M5, top up to M7 | held; sign-off's routing check passes at both levels | lane_signoff_2, quad_signoff_3 |
| static IR drop per rail | 1% lane, 2% top, 3% together | 0.17% lane, 1.89% top | lane_signoff_2, quad_signoff_3 |
| lane cells | planned 24,000 | 23,052 synthesized at FRAME_FIFO_DEPTH 48, 25,453 placed with taps and buffers | lane_signoff_2 |
| top cells of its own | planned 15,000 | 26,653 synthesized, 42,828 placed with taps, 4,354 hold buffers and the clock tree | quad_signoff_3 |
| outline | about 3.5 to 1 | 555.336 x 157.14 um (87,265 um2, 3.53 to 1); lane 130.248 x 54.27 um | db24e7f |
| receive frame FIFO depth | 24 to 48 | 48, the nearest to the planned lane size | spl_pkg |


## Status

The figures below come from `make signoff SIGNOFF_FLAGS=--record`, run whole in a fresh clone at 47f03f4 with an
empty build folder (runs lane_signoff_2 and quad_signoff_3, and `make checks` at its end), and from the lane's whole
run at d8d772a (lane_signoff_3). The lane is signed off; the quad is not.

Closed at this commit:

- The specification, the interface document and the design review, with every finding (DR-1 to DR-23 and the
  second review's R2-1 to R2-6) covered by a bench run or a flow run. Both Murphi models pass (`make model`).
- The RTL of both levels, frozen at 85e7dd7. Later RTL changes need a reason from a report, a review or a failing
  test.
- All eleven bench runs pass on the RTL in Verilator and in four-state simulation, and in sign-off's gate
  simulation of both finished levels. Coverage is 98% of lines and branches.
- `make signoff` ran whole from a clean checkout at 47f03f4. On this machine, shared with other runs, it rebuilt
  both levels to GDS and the lane's views in 7 minutes, and the lane's whole sign-off took 52 minutes, the quad's
  102 and `make checks` 14, and `make signoff` ended without error.
- The lane is signed off: its whole run from a clean checkout at d8d772a gives SIGNOFF PASS with 27 checks
  passed (lane_signoff_3), mutants included (26 of 30). Setup and hold in both modes at both corners, drc, lvs,
  routing, grid, static drop, electrical, clocks, crossings, equiv and rtl pass.
- The quad's whole run from that clean checkout gives SIGNOFF OPEN with 27 checks passed (quad_signoff_3): setup
  and hold in both modes at both corners, drc, lvs, routing, macros, grid, static drop, electrical, clocks,
  crossings, equiv and rtl pass. Its two open checks were mutants and levels. Levels passes on the lane's PASS at
  d8d772a, together with the bench and the netlist simulations with this commit's bench (build/signoff/ecrins_spl.tb
  in quad_signoff_3). Mutants stay open (below).
- Every clock target of the specification is met (table above), the scan shift simulation passes through the 6
  lane chains and the 9 quad chains (30,504 flops), no control output is unknown after any reset in four-state
  simulation of the RTL and of the synthesized netlists, and flat timing across the hierarchy passes in both modes
  at both corners (func, slow corner: setup 0 ps, where a lockup latch borrows, and hold +30.6 ps; fast corner:
  +74.4 and +11.3 ps).

Open:

- The quad's mutants are under the bar: 25 of 30 caught against 26 (control draw 15 of 20 against 14). The five
  survivors change junk after CONT, hold two clock gate enables open where every register behind them is idle or in
  reset, preset one lane's link state so that link_up falls one cycle early while the ports are held off, or move
  one lane's credit pulses by a cycle, which no document fixes. This stands in `signoff/pending`, and the quad is
  not signed off.
- The answer timeout starts when an OPEN is queued in the lane's transmit FIFO, not when it leaves. Behind a slow
  connection's frame an OPEN waited about 700 cycles, so at a TIMEOUT of 500 the connection failed with BREAK
  before its OPEN was sent. The specification does not say where the timeout starts; the errors run sets TIMEOUT to
  4000 for that step. This is a weakness found by a test after RTL freeze, and is not yet fixed.
- The top's own cell count is well above its planned 15,000 (table above). Roughly one inverter stands beside each
  of its 6,590 flops, because the kit's scan flops have only an inverted output and every register keeps its
  polarity.
- The locked `cells` settings are twice the planned sizes, so the size check does not hold either level to its
  plan. The project reports its counts against the plan instead (rows spl_lane_cells_limit and
  ecrins_spl_cells_limit in `signoff/pending`).

## Using the repository

The test command, which CI runs on every landing, is:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` groups at both levels, the frame
FIFO's unit test at every even depth from 24 to 48, the lane's flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the
equivalence of that placed netlist with the RTL, the floorplan and scan check, and `signoff run --early` on both
placed levels. It took 24 minutes at d8d772a on 15 cores shared with other runs.

| target | what it does |
|---|---|
| `make bench` | every run of the top-level testbench |
| `make bench-four-state` | the same runs in four-state simulation |
| `make fifo-test` | the frame FIFO at every even depth from 24 to 48 |
| `make model` | the link and tracker Murphi models (outside CI, about 10 minutes) |
| `make lane-place`, `make top-place` | each level through placement |
| `make lane-finish`, `make lane-views`, `make top-finish` | clock trees, routing, fill, GDS and the lane's views |
| `make checks` | scan shift, four-state reset, clock target and flat timing checks |
| `make check-faults` | each of the project's own checks on a bad input from `tests/cases`, passing only if every check fails with its own message (needs a finished build and `make handoff`) |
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
