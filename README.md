# Ecrins-SPL

Ecrins-SPL is one quad of a SAS and SATA initiator's link and port layer, built in ASAP7 for 1.2 GHz at the slow
corner (SS, 0.63 V, 100 C). Four hardened lanes (`spl_lane`, instances `u_lane0` to `u_lane3`) sit along the south
edge in SerDes order, each between one SerDes lane and the top level. The top (`ecrins_spl`) holds a receive and a
transmit frame buffer per lane on eight 256x128 SRAMs, the STP affiliation tracker on two 256x64 SRAMs, the 64-bit
AXI4-Stream host ports and a 32-bit request and acknowledge register port on the north edge. Each lane runs SSP,
SMP and STP connections through expanders, or native SATA to a direct-attached drive, at one dword per cycle each
way.

![Placed quad: lanes green, SRAMs yellow, cells blue, flops orange](doc/images/ecrins_spl_placed.png)

The picture is the placed quad of release_4 (022d37f). `doc/images/` also holds the routed quad and lane and
the core_clk trunk over the floorplan.

## Targets and results

Release 1.1 (022d37f, release_4) is the signed-off release. It takes cells that do no work of the function out of
both levels (run records Area recovery, Buffer regions and early repairs, and Release 1.1 build). release_4 is
`make lane-finish lane-views top-finish` in a fresh clone at 022d37f with an empty build folder, followed on the
same build by the whole runs with `--record` (lane_signoff_7, quad_signoff_10), the release runs (lane_release_4,
quad_release_2), `make checks`, `make handoff`, `make handoff-check`, `make integration-check` and `make
check-faults`. Every figure in the release 1.1 column comes from release_4. The commits after 022d37f change
only documents, run records, the recorded sign-off figures and the pending list. Release 1.0 (release_1) is rebuilt by a38bc33.

| target | specification | release 1.0 (release_1, a38bc33) | release 1.1 (release_4, 022d37f) |
|---|---|---|---|
| core_clk setup and hold at SS and FF, both modes | slack of 0 or more | lane +70.5 / +9.2 ps; quad 0.0 / +9.4 ps | lane +93.0 / +9.4 ps; quad +19.9 / +9.0 ps |
| worst setup between flops at the quad | +5.9 ps or better (release 1.0) | +5.9 ps | +19.9 ps (u_clock_reset.u_core_reset.second_stage into u_reg_block.lane_idle_close[62], flat timing in `make checks`) |
| core_clk insertion to every sink | 595 ps | 379.7 ps | 406.1 ps |
| core_clk skew over both levels | 100 ps | 54.9 ps | 90.8 ps |
| trunk delay to each gate output | 260 ps | 110.9 ps (buffer gate), 209.5 to 212.8 ps (lane gates) | 110.3 ps (buffer gate), 208.1 to 208.7 ps (lane gates) |
| the four lane clock pins | within 15 ps | spread 3.3 ps | spread 0.6 ps |
| lane core_clk sinks behind the lane gate | all but the link-state synchronizer | all but its 6 stages (2,997 of 3,003) | all but its 6 stages |
| tx_clk insertion and skew | 595 ps, 100 ps | 324.1 ps, 41.4 ps | 315.8 ps, 31.2 ps |
| rx_clk insertion and skew | 350 ps, 80 ps | 157.7 ps, 6.7 ps | 156.7 ps, 7.5 ps |
| port budgets (SerDes 750 / 830 ps, host 330 ps, register 460 ps) | met | met; quad and SerDes views: receive setup 634.5 ps, hold 22.9 ps, transmit setup 308.5 ps | met in lane_signoff_7 and quad_signoff_10; quad and SerDes views: receive setup 627.4 ps, hold 23.1 ps, transmit setup 348.2 ps |
| HOLD on the transmit bus after the watermark | 10 tx_clk cycles | at most 6.9 ns (4.1 cycles) | unchanged RTL and bench |
| host throughput | 7.6 bytes per core_clk cycle | 7.784 | 7.784 (unchanged RTL and bench) |
| lane utilisation | 58% | 58.1% | 57.2% |
| top channels | 12 um or less | 7.99 um | 7.99 um |
| SLVT share | 28% or less | 0% | 0% |
| routing layers | lane M1 to M5, top up to M7 | held | held in lane_signoff_7 and quad_signoff_10 |
| static IR drop per rail | 1% lane, 2% top, 3% together | 0.18% lane, 1.37% top | 0.19% lane, 1.62% top |
| lane cells | planned 24,000, ceiling 48,000 | 23,099 synthesized, 25,585 placed | 23,099 synthesized (19,101 after the scan stage), 20,854 placed |
| top cells of its own | planned 26,700, ceiling 30,000 | 26,653 synthesized, 44,135 placed | 26,653 synthesized (26,366 after the scan stage), 42,106 placed |
| placed cells over all levels | at most 126,000 for release 1.1 | 146,475 | 125,522 |
| outline (die area goals, ceilings) | 7,069 um2 lane, 87,266 um2 quad | 130.248 x 54.27 um; 555.336 x 157.14 um | 129.384 x 54.27 um (7,021.7 um2); 551.88 x 157.14 um (86,722.4 um2, 3.51 to 1) |
| power at the workload (TT) | given per level | lane 9.92 mW; quad 118.05 mW with four lanes and ten SRAMs | lane 10.11 mW; quad 117.95 mW with four lanes and ten SRAMs (18.2 mW of its own cells) |
| mutants caught | 26 of 30, control 14 of 20 | lane 27 of 30 (17 of 20); quad 27 of 30 (18 of 20) | lane 27 of 30 (17 of 20); quad 27 of 30 (18 of 20) |
| receive frame FIFO depth | 24 to 48 | 48 | 48 |

## Release 1.1

Release 1.1 removes cells that do no work of the function, found by counting release 1.0's finished cells by kind
(review table, findings after release A-1 to A-3):

- The scan stage takes each register's output inverter into the gates that read it, where each reader has an
  inverting twin, and the placed netlist is proved equal to the RTL (`flow/common/absorb_inverters.tcl`;
  specification, Sizing). The lane keeps 2,178 inverters of 6,101.
- The lane is repaired on its final places rather than on the placer's rough ones (run record Buffer regions and
  early repairs): 960 repair buffers against 1,259.
- The lane's outline follows its smaller cell area at 58% (129.384 by 54.27 um), and the quad's with it
  (551.88 by 157.14 um). The quad's frame buffer registers are placed without regions: regions were tried and
  failed legalisation or cost setup and buffers (same run record).
- Scan chains are ordered at the clock tree stage from the latest tree leaf to the earliest, so that the SI hops
  need no hold buffers (`flow/common/scan_order.tcl`).
- The lane's north inputs are budgeted from 30 ps after its mean clock arrival, so their hold padding is placed
  once, at the quad, which times them against the lane's view.
- An SRAM whose clock arrives too late for the flops that write it is fed one tree level higher, within 45 ps
  of the gated tree's leaves.
- Each tie-cell load at the quad gets its own tie cell, and the quad's last setup repair runs on the extracted
  routes with the port budgets counted from the extracted tree.

release_2, the first release 1.1 build (538c27f), signed the lane off but not the quad, and release_3 carried
the fixes that followed until the machine that ran it stopped during the quad's whole run (run record Release
1.1 build). release_4 then built every level again from a fresh clone at 022d37f. Its whole and release runs give
SIGNOFF PASS at both levels, and the quad's DEF is the same byte for byte as release_3's.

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

- Release 1.1 is signed off on release_4 (022d37f): SIGNOFF PASS at `spl_lane` in its whole run (lane_signoff_7,
  27 checks) and release run (lane_release_4, 28 checks), and at `ecrins_spl` in its whole run (quad_signoff_10,
  29 checks) and release run (quad_release_2, 30 checks). `make checks` (scan shift through all 30,532 flops,
  four-state reset on RTL and netlists, 20 of 20 clock targets, flat timing in both modes at both corners),
  `make handoff`, `make handoff-check` (20 checks), `make integration-check` and `make check-faults` pass on
  the same build.
- Placed cells over all levels: 125,522 against 146,475 in release 1.0 and the release 1.1 target of 126,000
  (lane 20,854 each, quad 42,106 of its own, taps left out).
- Setup and hold are met at both levels, in both modes and at both corners, with the flow's repair margins
  unchanged. The lane's worst setup path is u_link_layer.u_open_decode.source[3] into source_low_at_least
  (+93.0 ps). The quad's in sign-off is reg_wdata[18] into u_reg_block.request_data[18] (+19.9 ps within the
  register port's budget). Between flops, flat timing reads +19.9 ps, from u_clock_reset.u_core_reset.second_stage
  into u_reg_block.lane_idle_close[62], against +5.9 ps in release 1.0.
- Every clock target of the requirements is met (`make checks` on release_4): core_clk insertion 406.1 ps and skew
  90.8 ps over both levels, trunk to the gate outputs 110.3 and 208.1 to 208.7 ps, lane clock pins within 0.6 ps,
  tx_clk 315.8 and 31.2 ps, rx_clk 156.7 and 7.5 ps.
- RTL and bench are unchanged since release 1.0 (the bench is a locked copy).

Open:

- The quad keeps 11,458 repair buffers (11,594 in release 1.0). The frame buffer controllers still sit toward
  the die's centre and their SRAM buses cross toward it; regions that placed them beside their SRAMs failed
  legalisation or cost more buffers and missed setup at global route (run record Buffer regions and early
  repairs; review table A-2).
- The quad keeps most of its register output inverters (7,127 placed, 7,400 in release 1.0), because most of
  their readers have no inverting twin (specification, Sizing).
- Hold buffers by class at the quad, finished (`make hold-classes`): SRAM inputs 1,328, phy_rx lane pins 620,
  scan 174, host, register and lane-output paths 1,030, 3,152 in all against 4,719. The phy_rx class stays,
  because each capture register sits about 150 ps down the lane's rx_clk tree, and counting its budget from the
  lane's pin cost more buffers inside the lane (run record Area recovery). The host and register class was not
  worked on. SRAM-input buffers remain where a moved SRAM clock would take core_clk skew over 100 ps.
- The lane's power at the workload rose from 9.92 to 10.11 mW, and the quad's worst static drop from 1.37% to
  1.62% (limit 2%); no run separates the causes.
- Sign-off counts the tx_clk port budgets (phy_txL, scan_in[4], scan_out[4]) from the lockup latch
  u_lane3_lockup_4, about 300 ps down the quad's tx_clk tree, while the flow and the hand-off constraints count
  them from the tx_clk pin, since the quad has no tx_clk flop of its own. The SerDes interface is timed pin to pin
  by `make integration-check`, which passes. With the hand-off constraints of shift mode the quad reads -36.4 ps
  of hold on scan_in[4] at the fast corner (integration notes, Known limits).
- Three mutants survive the mutants check in all logic at each level (lane 11, 17 and 24; quad 11, 18 and 31,
  two of them clock gate enables held open), and five in control logic (lane 98, 107 and 109; quad 92 and 98),
  within the specification's 26 of 30 and 14 of 20 (review table M-7 to M-16).

## Using the repository

The test command, which CI runs on every landing, is:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` groups at both levels, the frame
FIFO's unit test at every even depth from 24 to 48, the lane's flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the
equivalence of that placed netlist with the RTL, the floorplan and scan check, and `signoff run --early` on both
placed levels. `.ci/run` passed in fresh clones with an empty HOME at 004b477 in 23 minutes, at 4717cc0 in 21
minutes and at 5527351 in 18 minutes, on 15 cores, the first two beside other runs. The commits after 5527351
change only documents and run records.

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
