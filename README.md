# Ecrins-SPL

Ecrins-SPL is one quad of a SAS and SATA initiator's link and port layer, built in ASAP7 for 1.2 GHz at the slow
corner (SS, 0.63 V, 100 C). Four hardened lanes (`spl_lane`, instances `u_lane0` to `u_lane3`) sit along the south
edge in SerDes order, each between one SerDes lane and the top level. The top (`ecrins_spl`) holds a receive and a
transmit frame buffer per lane on eight 256x128 SRAMs, the STP affiliation tracker on two 256x64 SRAMs, the 64-bit
AXI4-Stream host ports and a 32-bit request and acknowledge register port on the north edge. Each lane runs SSP,
SMP and STP connections through expanders, or native SATA to a direct-attached drive, at one dword per cycle each
way.

![Placed quad: lanes green, SRAMs yellow, cells blue, flops orange](doc/images/ecrins_spl_placed.png)

The picture is the placed quad of release_4 (022d37f); ECO 1 adds four cells to it and moves none.
`doc/images/` also holds the routed quad and lane and the core_clk trunk over the floorplan.

## Targets and results

The commits after 11baac4 are release 1.3 work in progress (the top rearranged by data flow, ECO 1 in the RTL,
spare cells and one port-budget reference). Nothing after 11baac4 is signed off yet; the figures below are those
of releases 1.0 to 1.2 at the commits named with them.

Release 1.2 is the signed-off release: release 1.1 with ECO 1, a functional change made on release 1.1's
finished quad (run record ECO 1). Its build, release_6, is `make signoff SIGNOFF_FLAGS=--record` in a fresh clone
at 3b12af3 with an empty build folder, followed on the same build by the release runs of `spl_lane`,
`ecrins_spl` and `ecrins_spl_eco1`, `make checks`, `make eco-checks` (the project's checks on the ECO'd quad),
`make handoff`, `make handoff-check`, `make integration-check` and `make check-faults`. To save time, the recipe
of `make signoff` was stopped once the lane's whole run had passed, while the quad's whole run went on, and the
ECO's whole run and the release runs were started by hand with the recipe's own commands. The first release 1.2
build, release_5, passed every run but the ECO's release run, which a restart of the machine stopped and took
the build with it; release_6 repeats every step. Every commit after 3b12af3 changes only documents and run
records. The lane and the quad of release 1.1 rebuild byte for byte in release_6, so the release 1.1 figures
below also hold for them in release 1.2, and the release 1.2 column gives what ECO 1 changes. Release 1.1
(release_4) is rebuilt by 022d37f and release 1.0 (release_1) by a38bc33.

| target | specification | release 1.0 (release_1, a38bc33) | release 1.1 (release_4, 022d37f) | release 1.2 (release_6, ECO 1) |
|---|---|---|---|---|
| core_clk setup and hold at SS and FF, both modes | slack of 0 or more | lane +70.5 / +9.2 ps; quad 0.0 / +9.4 ps | lane +93.0 / +9.4 ps; quad +19.9 / +9.0 ps | quad +19.9 / +9.0 ps (ecrins_spl_eco1); lane as release 1.1 |
| worst setup between flops at the quad | +5.9 ps or better (release 1.0) | +5.9 ps | +19.9 ps (u_clock_reset.u_core_reset.second_stage into u_reg_block.lane_idle_close[62], flat timing in `make checks`) | +19.9 ps (flat timing in `make eco-checks`) |
| core_clk insertion to every sink | 595 ps | 379.7 ps | 406.1 ps | as release 1.1 (`make eco-checks`) |
| core_clk skew over both levels | 100 ps | 54.9 ps | 90.8 ps | as release 1.1 (`make eco-checks`) |
| trunk delay to each gate output | 260 ps | 110.9 ps (buffer gate), 209.5 to 212.8 ps (lane gates) | 110.3 ps (buffer gate), 208.1 to 208.7 ps (lane gates) | as release 1.1 |
| the four lane clock pins | within 15 ps | spread 3.3 ps | spread 0.6 ps | as release 1.1 |
| lane core_clk sinks behind the lane gate | all but the link-state synchronizer | all but its 6 stages (2,997 of 3,003) | all but its 6 stages | as release 1.1 |
| tx_clk insertion and skew | 595 ps, 100 ps | 324.1 ps, 41.4 ps | 315.8 ps, 31.2 ps | as release 1.1 |
| rx_clk insertion and skew | 350 ps, 80 ps | 157.7 ps, 6.7 ps | 156.7 ps, 7.5 ps | as release 1.1 |
| port budgets (SerDes 750 / 830 ps, host 330 ps, register 460 ps) | met | met; quad and SerDes views: receive setup 634.5 ps, hold 22.9 ps, transmit setup 308.5 ps | met in lane_signoff_7 and quad_signoff_10; quad and SerDes views: receive setup 627.4 ps, hold 23.1 ps, transmit setup 348.2 ps | met in ecrins_spl_eco1; quad and SerDes views as release 1.1; hand-off constraints counted from sign-off's reference, no violation in any mode or corner |
| HOLD on the transmit bus after the watermark | 10 tx_clk cycles | at most 6.9 ns (4.1 cycles) | unchanged RTL and bench | unchanged by ECO 1 |
| host throughput | 7.6 bytes per core_clk cycle | 7.784 | 7.784 (unchanged RTL and bench) | 7.784 (patched RTL, bench with link_drop) |
| lane utilisation | 58% | 58.1% | 57.2% | as release 1.1 |
| top channels | 12 um or less | 7.99 um | 7.99 um | as release 1.1 |
| SLVT share | 28% or less | 0% | 0% | 0% |
| routing layers | lane M1 to M5, top up to M7 | held | held in lane_signoff_7 and quad_signoff_10 | held |
| static IR drop per rail | 1% lane, 2% top, 3% together | 0.18% lane, 1.37% top | 0.19% lane, 1.62% top | as release 1.1 |
| lane cells | planned 24,000, ceiling 48,000 | 23,099 synthesized, 25,585 placed | 23,099 synthesized (19,101 after the scan stage), 20,854 placed | as release 1.1 |
| top cells of its own | planned 26,700, ceiling 30,000 | 26,653 synthesized, 44,135 placed | 26,653 synthesized (26,366 after the scan stage), 42,106 placed | 26,318 synthesized from the patched RTL (reference only; sign-off's count, as for the other columns), 42,110 placed (4 added) |
| placed cells over all levels | at most 126,000 for release 1.1 | 146,475 | 125,522 | 125,526 |
| outline (die area goals, ceilings) | 7,022 um2 lane, 86,723 um2 quad (release 1.1's outlines; 7,069 and 87,266 um2 before) | 130.248 x 54.27 um; 555.336 x 157.14 um | 129.384 x 54.27 um (7,021.7 um2); 551.88 x 157.14 um (86,722.4 um2, 3.51 to 1) | as release 1.1 |
| power at the workload (TT) | given per level | lane 9.92 mW; quad 118.05 mW with four lanes and ten SRAMs | lane 10.11 mW; quad 117.95 mW with four lanes and ten SRAMs (18.2 mW of its own cells) | as release 1.1 |
| mutants caught | 26 of 30, control 14 of 20 | lane 27 of 30 (17 of 20); quad 27 of 30 (18 of 20) | lane 27 of 30 (17 of 20); quad 27 of 30 (18 of 20) | quad 27 of 30 (18 of 20) with the patched RTL and bench |
| receive frame FIFO depth | 24 to 48 | 48 | 48 | 48 |

## Release 1.2

Release 1.1 could count one transmit word twice. With the other lanes down and empty, a frame that reached its
transmit buffer just as that lane's link fell was discarded, and the buffer region's clock gate held back the edge
that ended the buffer's credit and discard pulses, so the host got two credits and two TX_DISCARD counts for one
word (review table F-2). ECO 1 makes each transmit buffer's empty flag count a beat that arrives in the same cycle,
so the gate stays open until the pulses end. Every other signal that leaves a gated region is listed in the
specification (Signals leaving gated regions) with the reason why its gate cannot hold back an edge while it
matters.

ECO 1 was a script on release 1.1's finished quad, with the RTL fix and the bench run `link_drop` as patches that
make applied to a copy. Its patches, stage and sign-off configuration (`ecrins_spl_eco1`) stay at 11baac4, which
rebuilds release 1.2, and its run record (ECO 1) stays here. The fix is now part of the RTL, and `link_drop` is in
the locked testbench and the quad's bench list.

An earlier release rebuilt from its own commit is compared with the testbench locked at its time. Its `signoff
lock` item therefore fails against today's testbench, which has gained `link_drop`, while every other check
reads that release's own files.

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

Every release contains:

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

- Release 1.2 is signed off on release_6: SIGNOFF PASS at `spl_lane` in its whole run (lane_signoff_9, 27
  checks) and release run (lane_release_6, 28 checks), at `ecrins_spl` in its whole run (quad_signoff_12, 29
  checks) and release run (quad_release_4, 30 checks), and at `ecrins_spl_eco1` in its whole run (eco_signoff_3,
  30 checks, frozen and the ECO's own targets among them) and release run (eco_release_2, 31 checks). `make
  checks`, `make eco-checks` (the ECO'd netlist proved equal to the patched RTL, scan shift through all 30,532
  flops, four-state reset on the patched RTL and its netlists, 20 of 20 clock targets, flat timing in both modes
  at both corners), `make handoff`, `make handoff-check` (22 checks), `make integration-check` and `make
  check-faults` pass on the same build.
- ECO 1 closes the double count of a transmit word at a link loss: `link_drop` fails on release 1.1's RTL and
  netlists and passes on the patched RTL and the ECO'd netlists (run record ECO 1). ECO 1 adds 4 cells, rewires
  4, reroutes 12 nets and changes 18 drawn layers up to M6; setup and hold at every mode and corner are those of
  release 1.1 within 0.003 ps.
- The hand-off constraints count every port budget from the register that sign-off takes. On the ECO'd quad they
  show no violation in any mode or corner (worst setup 14.6 ps, hold 8.9 ps), which closes release 1.1's -36.4
  ps on scan_in[4] at the fast corner in shift mode.
- Placed cells over all levels: 125,526 (release 1.1 and four ECO cells) against the 126,000 of release 1.1.
- Every clock target of the requirements is met on the ECO'd quad, with the figures of release 1.1 (core_clk
  insertion 406.1 ps and skew 90.8 ps over both levels, trunk to the gate outputs 110.3 and 208.1 to 208.7 ps,
  lane clock pins within 0.6 ps, tx_clk 315.8 and 31.2 ps, rx_clk 156.7 and 7.5 ps).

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
- The lane's power at the workload rose from 9.92 to 10.11 mW in release 1.1, and the quad's worst static drop
  from 1.37% to 1.62% (limit 2%); no run separates the causes.
- Release 1.2's layouts were built with the flow's constraints counting the quad's tx_clk budgets from the
  tx_clk pin. The flow now counts every port budget from sign-off's register in each stage from the clock tree
  on, and the next full build is the first to do so.
- `link_drop` drops a link only by clearing the lane's enable, on one live SAS lane at full rate with SSP
  frames, behind an 8-cycle gap in the host stream, and checks TX_DISCARD as at most one count per frame, since
  the ports do not tell a discarded frame from a sent one. No run targets the receive buffer's head and
  reservation terms of its empty flag, which rely on the lane's reset leading its link_up, and a one- or
  two-cycle link drop lets a lane gate hold back the edges that would reload the lane's link reset, with no
  effect at the ports (review table G-1, G-2, G-7 and G-10).
- The ECO'd quad's equivalence ties the lanes' scan inputs low, as the RTL does; that a lane reads none of them
  with scan_en at 0 is proved on the placed lane, not on the final one.
- Three mutants survive the mutants check in all logic at each level (lane 11, 17 and 24; quad 11, 18 and 31,
  two of them clock gate enables held open), and five in control logic (lane 98, 107 and 109; quad 92 and 98),
  within the specification's 26 of 30 and 14 of 20 (review table M-7 to M-16). The ECO configuration's mutants,
  drawn from the patched RTL, catch 27 of 30 and 18 of 20.

## Using the repository

The test command, which CI runs on every landing, is:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` groups at both levels, the frame
FIFO's unit test at every even depth from 24 to 48, the data-flow bench, the lane's flow through placement (which
fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply),
the equivalence of that placed netlist with the RTL, the floorplan and scan check, and `signoff run --early` on
both placed levels. `.ci/run` passed in fresh clones with
an empty HOME at 5527351 in 18 minutes (release 1.1), at 6c0a87b in 26 minutes beside the release_5 sign-off
runs, and at 3b12af3 in 13 minutes beside the release_6 build, on 15 cores. The commits after 3b12af3 change
only documents and run records.

| target | what it does |
|---|---|
| `make bench` | every run of the top-level testbench |
| `make bench-four-state` | the same runs in four-state simulation |
| `make fifo-test` | the frame FIFO at every even depth from 24 to 48 |
| `make dataflow-bench` | the data-flow bench's `rx_drop` run at RTL: link drops across the arbiter's grants on each lane |
| `make dataflow-bench-netlist` | the same run on a netlist of the quad (`NETLIST`, `LANE_NETLIST`, the final netlists by default) |
| `make model` | the link and tracker Murphi models (outside CI, about 10 minutes) |
| `make lane-place`, `make top-place` | each level through placement |
| `make lane-finish`, `make lane-views`, `make top-finish` | clock trees, routing, fill, GDS and the lane's views |
| `make checks` | scan shift, four-state reset, clock target and flat timing checks |
| `make check-faults` | each of the project's own checks on a bad input from `tests/cases`, passing only if every check fails with its own message (needs a finished build and `make handoff`) |
| `make signoff` | every level from a clean checkout to GDS, sign-off of `spl_lane` and `ecrins_spl`, then `make checks`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_JOBS` sets the sign-off's cores |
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
