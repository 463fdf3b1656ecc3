# Ecrins-SPL

Ecrins-SPL is one quad of a SAS and SATA initiator's link and port layer, built in ASAP7 for 1.2 GHz at the slow
corner (SS, 0.63 V, 100 C). Four hardened lanes (`spl_lane`, instances `u_lane0` to `u_lane3`) sit along the south
edge in SerDes order, each between one SerDes lane and the top level. The top (`ecrins_spl`) holds a receive and a
transmit frame buffer per lane on eight 256x128 SRAMs, the STP affiliation tracker on two 256x64 SRAMs, the 64-bit
AXI4-Stream host ports and a 32-bit request and acknowledge register port on the north edge. Each lane runs SSP,
SMP and STP connections through expanders, or native SATA to a direct-attached drive, at one dword per cycle each
way.

![Placed quad: lanes green, SRAMs yellow, cells blue, flops orange](doc/images/ecrins_spl_placed.png)

The picture is the placed quad of the flow at 3e77d07 (candidate_1). `doc/images/` also holds the routed quad
and lane and the core_clk trunk over the floorplan.

## Targets and results

Release 1.0 (a38bc33, release_1) is the signed-off release. Release 1.1 takes cells that do no work of the
function out of both levels (run records Area recovery and Release 1.1 build) and is not yet made: its lane is
signed off, and its quad is built and judged but has no release run yet. The table gives both. Release 1.1's lane
figures come from release_2, the clean-clone build at 538c27f (lane_signoff_5, lane_release_2), whose lane stages
are the same at 3e77d07. Its quad figures come from candidate_1, the quad at 3e77d07 built from the same lane and
placed stages in a working build (quad_signoff_6, `make checks` on candidate_1).

| target | specification | release 1.0 (release_1) | release 1.1 (release_2 lane, candidate_1 quad) |
|---|---|---|---|
| core_clk setup and hold at SS and FF, both modes | slack of 0 or more | lane +70.5 / +9.2 ps; quad 0.0 / +9.4 ps | lane +58.2 / +8.7 ps; quad +36.4 / +3.7 ps |
| worst setup between flops at the quad | +5.9 ps or better (release 1.0) | +5.9 ps | +35.2 ps (u_lane3's registered credit into u_tx_buffer3.credit_due; flow timing, flat timing +35.6 ps) |
| core_clk insertion to every sink | 595 ps | 379.7 ps | 396.8 ps |
| core_clk skew over both levels | 100 ps | 54.9 ps | 93.5 ps |
| trunk delay to each gate output | 260 ps | 110.9 ps (buffer gate), 209.5 to 212.8 ps (lane gates) | 108.3 ps (buffer gate), 206.9 to 208.7 ps (lane gates) |
| the four lane clock pins | within 15 ps | spread 3.3 ps | spread 1.8 ps |
| lane core_clk sinks behind the lane gate | all but the link-state synchronizer | all but its 6 stages (2,997 of 3,003) | all but its 6 stages |
| tx_clk insertion and skew | 595 ps, 100 ps | 324.1 ps, 41.4 ps | 278.1 ps, 27.3 ps |
| rx_clk insertion and skew | 350 ps, 80 ps | 157.7 ps, 6.7 ps | 157.9 ps, 8.7 ps |
| port budgets (SerDes 750 / 830 ps, host 330 ps, register 460 ps) | met | met; quad and SerDes views: receive setup 634.5 ps, hold 22.9 ps, transmit setup 308.5 ps | met in lane_signoff_5 and quad_signoff_6; quad and SerDes views: receive setup 637.7 ps, hold 23.8 ps, transmit setup 378.9 ps |
| HOLD on the transmit bus after the watermark | 10 tx_clk cycles | at most 6.9 ns (4.1 cycles) | unchanged RTL and bench |
| host throughput | 7.6 bytes per core_clk cycle | 7.784 | 7.784 |
| lane utilisation | 58% | 58.1% | 57.4% (57.8% with taps) |
| top channels | 12 um or less | 7.99 um | 7.99 um |
| SLVT share | 28% or less | 0% | 0% (0 of 126,311 cells) |
| routing layers | lane M1 to M5, top up to M7 | held | held in lane_signoff_5, quad_signoff_6 |
| static IR drop per rail | 1% lane, 2% top, 3% together | 0.18% lane, 1.37% top | 0.21% lane, 1.41% top |
| lane cells | planned 24,000, ceiling 48,000 | 23,099 synthesized, 25,585 placed | 23,099 synthesized (19,101 after the scan stage), 21,177 placed |
| top cells of its own | planned 26,700, ceiling 30,000 | 26,653 synthesized, 44,135 placed | 26,653 synthesized (26,366 after the scan stage), 41,603 placed |
| placed cells over all levels | at most 126,000 for release 1.1 | 146,475 | 126,311 (open, see Status) |
| outline (die area goals, ceilings) | 7,069 um2 lane, 87,266 um2 quad | 130.248 x 54.27 um; 555.336 x 157.14 um | 129.384 x 54.27 um (7,021.7 um2); 551.88 x 157.14 um (86,722.4 um2, 3.51 to 1) |
| mutants caught | 26 of 30, control 14 of 20 | lane 27 of 30 (17 of 20); quad 27 of 30 (18 of 20) | lane 27 of 30 (17 of 20); quad 27 of 30 (18 of 20) |
| receive frame FIFO depth | 24 to 48 | 48 | 48 |

## Release 1.1, in progress

Release 1.1 removes cells that do no work of the function, found by counting release 1.0's finished cells by kind
(review table, findings after release A-1 to A-3; run record Area recovery):

- The scan stage takes each register's output inverter into the gates that read it, where each reader has an
  inverting twin, and the placed netlist is proved equal to the RTL (`flow/common/absorb_inverters.tcl`;
  specification, Sizing). The lane loses 4,106 inverters for 108 shared ones.
- The lane's outline follows its smaller cell area at 58% (129.384 by 54.27 um), and the quad's with it
  (551.88 by 157.14 um).
- Each frame buffer's registers are placed in the half of its lane's column that holds its SRAM.
- Scan chains are ordered at the clock tree stage from the latest tree leaf to the earliest, so that the SI hops
  need no hold buffers (`flow/common/scan_order.tcl`).
- The lane's north inputs are budgeted from 30 ps after its mean clock arrival, so their hold padding is placed
  once, at the quad, which times them against the lane's view.
- An SRAM whose clock arrives too late for the flops that write it is fed one tree level higher, within the
  skew over all sinks.
- Each tie-cell load at the quad gets its own tie cell.

release_2, `make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8` in a fresh clone at 538c27f, signed the lane off
(lane_signoff_5, SIGNOFF PASS with 27 checks; lane_release_2, SIGNOFF PASS with 28 checks and the record's 16
figures within 2%) and `make checks` passed on it, but its quad failed sign-off (quad_signoff_5) on nine tie-cell
slews, 0.2 ps of hold at one scan input and one DRC marker. The fixes (fb2eed5, ad15307, 3e77d07) changed only the
quad, and candidate_1 is the quad at 3e77d07 built from release_2's lane: 41,603 cells of its own without taps
(3,289 hold buffers), 126,311 placed over all levels. `make checks` passes on candidate_1 (scan shift through all
30,532 flops, four-state reset on RTL and netlists, 20 of 20 clock targets, flat timing in both modes at both
corners), and so do `make handoff-check` (20 checks), `make integration-check` and `make check-faults` (9 cases).

What release 1.1 still needs: a quad without the via-on-M1 marker that sign-off's DRC draws (see Status), the
quad's release run, and the whole build again from a fresh clone at the final commit, whose layouts the stages'
content sums should reproduce byte for byte (a rebuild of the quad at ad15307 in release_2's folder gave the same
DEF, netlist and SPEF as a working build).

## Release 1.0

Release 1.0 is the design at a38bc33 as built by `make signoff` in a fresh clone with an empty build folder
(release_1). Its whole runs give SIGNOFF PASS at `spl_lane` (lane_signoff_4) and `ecrins_spl` (quad_signoff_4),
its release runs give SIGNOFF PASS at both (lane_release_1, 28 checks; quad_release_1, 30 checks), and `make
checks`, `make handoff`, `make handoff-check`, `make integration-check` and `make check-faults` pass on the same
build. a38bc33 rebuilds it.

Both releases contain:

- the RTL of both levels (`rtl/`), the top-level testbench (`tb/`, a locked copy), the reference model (`model/`)
  and the unit and check benches (`tests/`);
- the constraints of both levels for the func and shift modes (`constraints/`), which sign-off reads;
- the floorplan, power grid, core_clk trunk, clock trees and closure scripts (`flow/`), with the tool hooks in
  `tools/`;
- the sign-off configurations and the locked limits (`signoff/`), and the run records (`runs/`);
- the SerDes black-box views for integration (`views/phy/`);
- the documents (`doc/`): specification, interface, integration notes, trunk plan, design review and protocol
  check.

The hand-off views are built, not committed: `make handoff` writes the GDS of both levels (the quad with its lanes
merged), their LEF abstracts with supply pins, Liberty models of both levels at the slow, typical and fast corners,
the final netlists with and without supply pins, the SPEF of both levels (ASAP7's extraction has one corner, so
one SPEF serves all three), and resolved SDC files for each level, mode and corner. `make handoff-check` compares
them with the layouts they come from.

## Status

Closed at this commit:

- The lane of release 1.1 is signed off (lane_signoff_5, lane_release_2), with 21,177 placed cells against
  25,585, setup +58.2 ps and hold +8.7 ps, and mutants at 27 of 30 (17 of 20 in control logic).
- The quad of candidate_1 passes 27 of the 29 checks of its whole run (quad_signoff_6): setup +36.4 ps, hold
  +3.7 ps, slews and loads, crossings, equivalence, bench, gatesim, mutants (27 of 30, control 18 of 20), IR drop
  1.41%, LVS and routing. It fails drc on one via-on-M1 marker (rule V0.M1.AUX.3 at 219.21, 93.28, beside a repair
  buffer) in the 180 windows drawn, where the router reported none, and levels, because the working build had
  streamed the lane's GDS again after the lane's run (the same layout with other time stamps), so no lane run had
  judged that file. release_2's quad had one marker of the same rule elsewhere.
- Every clock target of the requirements is met on candidate_1 (`make checks`): core_clk insertion 396.8 ps,
  skew 93.5 ps over both levels, trunk to the gate outputs 108.3 and 206.9 to 208.7 ps, lane clock pins within
  1.8 ps, tx_clk 278.1 and 27.3 ps, rx_clk 157.9 and 8.7 ps.
- RTL and bench are unchanged since release 1.0 (the bench is a locked copy).

Open:

- Release 1.1 is not made: the quad's whole run on candidate_1 fails drc (one V0.M1.AUX.3 marker that the router
  does not report) and levels (the lane's GDS re-streamed in the working build), the quad has no release run, and
  the final commit has not been built from a fresh clone.
- The release 1.1 target of 126,000 placed cells over all levels is missed by 311 (126,311 on candidate_1, listed
  in `signoff/pending`). The quad's SRAM-input hold buffers (1,520) vary with the placement, and the SRAM clock
  moves that remove most of them are held back where they would take core_clk skew over 100 ps.
- The quad's hold buffers on phy_rx lane pins (620) stay: the capture registers sit about 150 ps down the lane's
  rx_clk tree, and counting their budget from the lane's pin instead cost more buffers inside the lane (run
  record Area recovery). The host and register input class (1,022) was not worked on.
- The quad keeps about 11,000 repair buffers, mostly on the host side and the register block's nets, which cross
  the die by plan.
- The lane's power at the workload rose from 9.92 to 10.11 mW; no run separates the causes.
- Five control-logic mutants survive with the current bench (lane 98, 107, 109; quad 92, 98), and three mutants of
  the quad survive the mutants check in all logic (two clock gate enables held open, one link-state preset), as
  in release 1.0 (review table M-7 to M-16).


## Using the repository

The test command, which CI runs on every landing, is:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` groups at both levels, the frame
FIFO's unit test at every even depth from 24 to 48, the lane's flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the
equivalence of that placed netlist with the RTL, the floorplan and scan check, and `signoff run --early` on both
placed levels. `.ci/run` passed in fresh clones with an empty HOME at 6428e02 in 23 minutes, at ad15307 in 24 minutes
and at 824eae4 in 23 minutes, on 15 cores beside other runs; the commits after 824eae4 change only documents and
run records.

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
| `make signoff` | every level from a clean checkout to GDS, sign-off at each level, then `make checks`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_JOBS` sets the sign-off's cores |
| `make handoff`, `make handoff-check` | the hand-off views of a finished build in `build/handoff`, and their check against the layouts |
| `make integration-check` | one quad's timing model and one SerDes view timed together at the slow and fast corners |
| `make phy-views` | the SerDes views in `views/phy` from the finished quad's south pins |
| `make trunk-latencies`, `make integration-figures` | the tables of the trunk plan and the integration notes from a finished build |
| `make hold-classes` | the hold buffers of a saved stage by endpoint class (`HOLD_LEVEL`, `HOLD_STAGE`) |
| `make long-buses` | the placed quad's long nets by the bus or unit that drives them |
| `make pictures`, `make pictures-routed`, `make trunk-picture` | the layout pictures in `doc/images/` |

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
