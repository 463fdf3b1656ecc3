# Ecrins-SPL

Ecrins-SPL is one quad of a SAS and SATA initiator's link and port layer, built in ASAP7 for 1.2 GHz at the slow
corner (SS, 0.63 V, 100 C). Four hardened lanes (`spl_lane`, instances `u_lane0` to `u_lane3`) sit along the south
edge in SerDes order, each between one SerDes lane and the top level. The top (`ecrins_spl`) holds a receive and a
transmit frame buffer per lane on eight 256x128 SRAMs, the STP affiliation tracker on two 256x64 SRAMs, the 64-bit
AXI4-Stream host ports and a 32-bit request and acknowledge register port on the north edge. Each lane runs SSP,
SMP and STP connections through expanders, or native SATA to a direct-attached drive, at one dword per cycle each
way.

![Placed quad of release 1.5: lanes green, SRAMs yellow, each lane's cluster in its own colour, the centre's cells orange and blue](doc/images/ecrins_spl_placed.png)

The picture is the placed quad of release 1.5 (release_10), coloured by cluster: lanes 0 to 3 green,
magenta, blue and red from west to east, and the centre's cells between lanes 1 and 2. `doc/images/` also holds
the routed quad and lane and the core_clk trunk over the floorplan.

## Targets and results

Release 1.5 is the current release. It repairs two faults of the lane's link layer at a BREAK (see Release 1.5
below). Its build, release_10, is a fresh clone at 7fb6eb1 with an empty build folder. The quad's first whole run
found one DRC marker, and the ECO stage that answers it (8484686) was pulled into the same clone, so the quad was
made again from its routed database, and the lane not at all. Its figures are those of 8484686: the lane's whole
run (lane_signoff_18, `--record`) and release run (lane_release_10), the quad's whole run (quad_signoff_22,
`--record`) and release run (quad_release_7), and `make checks`, `make handoff`, `make handoff-check`, `make
integration-check` and `make check-faults`, all on that build. The run record BREAK at the rate fill and across
the lane's CLOSE tells the build and runs.

Release 1.4 (release_9) is rebuilt by df2aa23, release 1.3 (release_8) by d641b1b, release 1.2 (release_6) by
11baac4, release 1.1 (release_4) by 022d37f and release 1.0 (release_1) by a38bc33. An earlier release rebuilt
from its own commit is compared with the testbench locked at its time, so its `signoff lock` item fails against
today's testbench, which has gained `link_drop`, while every other check reads that release's own files.

| target | specification | release 1.4 (release_9, 74a54c8) | release 1.5 (release_10, 8484686) |
|---|---|---|---|
| core_clk setup and hold at SS and FF, both modes | slack of 0 or more | lane +67.4 / +11.4 ps (lane_signoff_13); quad +60.2 / +7.3 ps (quad_signoff_17; hold into u_tx_buffer3's SRAM, whose model is typical only) | lane +76.4 / +11.1 ps (lane_signoff_18); quad +39.7 / +8.0 ps (quad_signoff_22; hold into u_tx_buffer0's SRAM, whose model is typical only) |
| worst setup between flops at the quad, flat | 0 or better, aiming at +19.9 ps | +55.1 ps (u_tx_buffer0.active_address[4] into u_tx_buffer0.words_held[8], func mode at SS) | +35.1 ps (u_tx_buffer0.frame_open into u_tx_buffer0.words_held[7], func mode at SS) |
| core_clk insertion to every sink | 595 ps | 389.4 ps | 409.0 ps |
| core_clk skew over both levels | 100 ps (budget 80 ps) | 68.1 ps (earliest u_lane3's receive FIFO read data at 321.3 ps) | 93.8 ps (earliest u_tx_buffer3's SRAM at 315.2 ps), over the budget |
| trunk delay to each gate output | 260 ps | 106.3 ps (buffer gate), 198.2 to 205.0 ps (lane gates) | 122.2 ps (buffer gate), 196.1 to 197.3 ps (lane gates) |
| the four lane clock pins | 175 ps, within 15 ps | 142.8 to 149.7 ps, spread 6.9 ps | 144.6 to 145.8 ps, spread 1.2 ps |
| lane core_clk sinks behind the lane gate | all but the link-state synchronizer | all but its 6 stages (2,339 of 2,345) | all but its 6 stages (2,343 of 2,349) |
| tx_clk insertion and skew | 595 ps, 100 ps | 274.7 ps, 15.3 ps | 287.2 ps, 25.8 ps |
| rx_clk insertion and skew | 350 ps, 80 ps | 150.7 to 150.9 ps, 7.3 ps | 148.7 to 149.0 ps, 4.6 ps |
| port budgets (SerDes 750 / 830 ps, host 330 ps, register 460 ps) | met | met in lane_signoff_13 and quad_signoff_17; quad and SerDes views: receive setup 637.4 ps, hold 24.1 ps, transmit setup 312.1 ps | met in lane_signoff_18 and quad_signoff_22; quad and SerDes views: receive setup 657.5 ps, hold 24.0 ps, transmit setup 349.9 ps |
| HOLD on the transmit bus after the watermark | 10 tx_clk cycles | asserted in the locked bench's sata_hold run, which passes at RTL and on the netlists | as in release 1.4 |
| host throughput | 7.6 bytes per core_clk cycle | 7.784 (locked bench, 20 of 20 items) | 7.784 (locked bench, 20 of 20 items) |
| lane utilisation | 58% | 57.8% (3,124.2 um2 of cells in 5,404.5 um2) | 57.9% (3,130.2 um2 of cells in 5,404.5 um2) |
| top channels | 12 um or less | 7.99 um | 7.99 um |
| SLVT share | 28% or less | 0% | 0% |
| routing layers | lane M1 to M5, top up to M7 | held | held |
| static IR drop per rail | 1% lane, 2% top, 3% together | 0.20% lane, 1.42% top | 0.18% lane, 1.42% top |
| lane cells | planned 24,000, ceiling 48,000 | 16,973 synthesized, 17,540 placed (17,360 and 180 spare cells), within the ceiling | 16,719 synthesized, 17,603 placed (17,423 and 180 spare cells), within the ceiling |
| top cells of its own | planned 28,500, ceiling 30,000 | 28,355 synthesized, 40,839 placed (40,503 and 336 spare cells) | 28,355 synthesized, 40,383 placed (40,047 and 336 spare cells) |
| placed cells over all levels, spares aside | 122,000 for release 1.3 | 109,943 | 109,739 |
| quad setup repair buffers | 5,729 for release 1.3 | 6,793 (missed, `signoff/pending`) | 6,363 (missed, `signoff/pending`) |
| outline (die area goals) | 5,415 um2 lane, 76,435 um2 quad | 5,414.2 and 76,434.9 um2 (120.798 by 44.82 um, 517.536 by 147.69 um), met in lane_signoff_15 and quad_signoff_19 | the same outlines, met in lane_signoff_18 and quad_signoff_22 |
| power at the workload (TT) | given per level | lane 7.86 mW; quad 112.4 mW with four lanes and ten SRAMs | lane 7.90 mW; quad 112.3 mW with four lanes and ten SRAMs |
| mutants caught | 26 of 30, control 14 of 20 | lane 26 of 30 (17 of 20); quad 25 of 30 (18 of 20), missed (`signoff/pending`) | lane 26 of 30 (17 of 20); quad 25 of 30 (18 of 20), missed (`signoff/pending`) |
| receive frame FIFO depth | 24 to 48 | 32 | 32 |

## Release 1.5

Release 1.5 repairs two faults of the lane's link layer, both met when the remote end's BREAK arrives as a
connection starts or ends. It was laid out once, as a new build from a clean checkout, and the quad's routed
database then took one ECO.

- A BREAK from the target in the first cycles after its OPEN_ACCEPT is answered on the rate fill of the slower
  connection. The transmit path keeps the slower rate of an entry that the BREAK's flush drops, as it already
  kept that entry's filler.
- A target's BREAK that crossed the lane's CLOSE is not answered and fails no frame, also when the lane's next
  OPEN is queued or on its way. The lane takes a BREAK as the OPEN's answer only 13 core_clk cycles after the
  OPEN's EOAF is reported sent, which covers every BREAK that arrived before the EOAF left phy_txL (interface
  document, Opening a connection).
- The quad's flow has an ECO stage on the routed database (`flow/top/eco.tcl`). It moves the cell under each
  sign-off DRC marker listed in `flow/top/eco_markers.txt` by an odd number of sites and lets the router mend its
  pins. release_10 had one marker, where the router's M1 wire lay 3 nm beside a cell pin's V0.

Both faults are cases of the data-flow bench's new run `link_break`, which fails on release 1.4's RTL (87 of 249
cases) and passes now (specification, Verification). The faults, their causes and the runs are in the run record
BREAK at the rate fill and across the lane's CLOSE.

## Release 1.4

Release 1.4 repairs the link layer where release 1.3 could lose or double data, hang a lane, or leave the two ends
of a link disagreeing, sets the frame FIFO depth from need, and restores the quad's routed hold margin. It was laid
out once, as a new build from a clean checkout.

- The idle-close timer no longer expires in the cycle in which it restarts, and holds while the lane's OPEN waits
  and while a frame arrives, so an OPEN answered later than IDLE_CLOSE carries its frame and long incoming frames
  are not cut by DONE.
- The wait for the answer to a frame or FIS counts from its end on phy_txL, so neither a slower connection's fill
  nor a drive's HOLD counts against TIMEOUT.
- A SATA start primitive followed by another yields two frames on m_axis, and the second FIS is answered by its own
  CRC, with R_IP while it arrives.
- A close-bit FIS sent in the device's own connection keeps the affiliation until its own answer, and one answered
  with R_ERR releases it at once.
- Received dwords are acted on in their order: nothing behind an incoming OPEN is taken until the OPEN has been
  answered or discarded, and a BREAK before the answer ends the request with the lane's BREAK.
- A received BREAK stops the lane's frames: nothing but the lane's BREAK follows the rest of the frame on the wire,
  entries queued behind it are dropped, and every frame the connection owes fails with 0x14, STP and SMP included.
- A native SATA lane sends SYNC after the first ALIGN pair from link up.
- Each frame FIFO side is reset by its own domain and learns of the other's reset from a synchronized flag, so no
  reset's assertion reaches another domain's logic except through a synchronizer.
- FRAME_FIFO_DEPTH is 32, as planned, in place of 48, which had been chosen to bring the lane near its first
  estimate of 24,000 cells. The lane's outline is derived again at 58% (120.798 by 44.82 um) and the quad's from it
  (517.536 by 147.69 um, 3.5 to 1).
- The quad's repair on the extracted routes keeps 8 ps of hold, its margin now given in ps like the flow's others.
  The lane now runs the same repair, and repairs its test controls' wires with their case analysis lifted.
- The lane abstract shows the lane's own wires inside the windows that it opens over each edge pin, so that the top
  lands no other net on them.

Each repair has a run of the data-flow bench that fails before it and passes after it (`link_timers`,
`link_order`, `link_start`, specification, Verification). The faults, their causes and the runs before and after
are in the run record Link-layer repairs and the depth-32 outline. ECO 1's patches and scripts are kept in
`eco/eco1` and run at 11baac4.

## Release 1.3

Release 1.2's quad spent a third of its own placed cells on no work of the function. Most of its 11,458 setup
repair buffers and its 509 mm of wire came from one-cycle paths between the centre and the frame buffer
controllers, which pulled the controllers' registers to the die's centre, away from their SRAMs. Release 1.3
changes the RTL, the floorplan and the flow together:

- Each lane's two frame buffers, with their SRAMs and every register of their controllers, form one cluster
  above that lane, and the host receive arbiter, host transmit steering, tracker, register block and clock and
  reset unit form the centre (specification, Clusters and the centre). Every crossing between a cluster and the
  centre has a flop at each end. The arbiter keeps a count of ready words per lane and grants from a flop, into a
  landing buffer of 7 beats at the centre, and each transmit buffer captures the steering's beat bus before any
  logic. A stage added on a crossing is taken out elsewhere on the same path, so every figure of the interface
  document, the credit timing included, is unchanged, and the locked bench passes as it is.
- ECO 1's fix is part of the RTL, and `link_drop` is in the locked testbench and the quad's bench list. The table
  of signals leaving gated regions is redone for the new structure at both levels (specification, Signals leaving
  gated regions), and an assertion (`crossing_edges_pass`) checks in every bench run that the buffer gate passes
  every edge at which a crossing carries a beat, grant or pulse.
- A new bench (`tests/dataflow`, run `rx_drop`) drops the last live link while granted words are in flight to the
  landing buffer, at each cycle offset from -2 to +8 around a grant, for each lane: 220 cases and 26,540 checks at RTL. It
  runs in CI at RTL and in `make checks` on the final netlists. A planted fault (the receive buffer's empty flag
  ignoring a word in flight) makes it fail, and the quad's sign-off configuration plants the same fault
  (`rx_empty_in_flight`).
- The floorplan finds each cluster's cells by query and writes them to `clusters.txt`. The outer clusters are held
  in regions between their SRAMs and the inner ones are left to the placer (run record Quad arranged by data
  flow).
- Spare cells stand at both levels in groups of twelve cells (NAND2, NOR2, INV, BUF, AND2, OR2, AOI21, OAI21, a
  flop and the three tie cells of their inputs), 216 cells in the lane and 384 in the quad, kept off the scan
  chains and named by the scan check (integration notes, Spare cells).
- The flow counts every port budget from the mean clock arrival at the port registers, as sign-off and the hand-off
  constraints do (review table DR-28).

Before and after, from release_6 (release 1.2) and release_8 (release 1.3), counted by `scripts/cell_kinds.py`,
`make repair-classes` and `make hold-classes` on the finished quad, and from the sign-off runs:

| figure | release 1.2 (release_6) | release 1.3 (release_8) |
|---|---|---|
| quad setup repair buffers | 11,458 | 6,820 |
| of which scan enable and test mode, ports, lane outputs, SRAM read data, crossing registers, other logic | 1,485, 103, 769, 1,044, 237, 7,820 | 388, 81, 861, 21, 319, 5,150 |
| quad hold buffers | 3,152 | 4,566 |
| of which SRAM inputs, lane input pins, scan, host, register and lane-output paths | 1,328, 620, 174, 1,030 | 2,471, 630, 235, 1,230 |
| quad routed wire (sign-off) | 508.9 mm | 517.1 mm |
| quad placed cells without taps | 42,110 | 40,694 (384 spare) |
| power at the workload, TT: lane | 10.11 mW | 10.13 mW |
| power at the workload, TT: quad with four lanes and ten SRAMs | 117.95 mW | 121.4 mW |
| power at the workload, TT: the quad's own cells | 18.2 mW | 21.6 mW |

The repair buffers on the SRAM read buses and on the logic once pulled to the centre are gone, but most of the
6,820 left are repeaters on the nets from the centre to the clusters and lanes, and the routed wire did not fall.
Hold buffers and the quad's own power rose, with the crossing registers and the SRAM clocks lowered for the skew
(run record Quad arranged by data flow).

The review of the change (findings C-1 to C-9) and the plan's own findings on it (DR-24 to DR-28), each with the
test or run that covers it and its result on release_8, are in the review table.

## Release 1.2

Release 1.1 could count one transmit word twice. With the other lanes down and empty, a frame that reached its
transmit buffer just as that lane's link fell was discarded, and the buffer region's clock gate held back the edge
that ended the buffer's credit and discard pulses, so the host got two credits and two TX_DISCARD counts for one
word (review table F-2). ECO 1 makes each transmit buffer's empty flag count a beat that arrives in the same cycle,
so the gate stays open until the pulses end. Every other signal that leaves a gated region is listed in the
specification (Signals leaving gated regions) with the reason why its gate cannot hold back an edge while it
matters.

ECO 1 was a script on release 1.1's finished quad, with the RTL fix and the bench run `link_drop` as patches that
make applied to a copy. Its patches, stage and sign-off configuration (`ecrins_spl_eco1`) are kept in `eco/eco1`,
outside the build and CI, and run at 11baac4, which rebuilds release 1.2. Its run record (ECO 1) stays here. The fix is now part of the RTL, and `link_drop` is in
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

- Release 1.5 is built as release_10, at 8484686. `spl_lane` gives SIGNOFF PASS in its whole run (lane_signoff_18, 27
  checks) and release run (lane_release_10, 28 checks). `ecrins_spl` gives SIGNOFF OPEN in its whole run
  (quad_signoff_22): every check passes but the mutant score, which is on the pending list. Its release run
  (quad_release_7) gives SIGNOFF FAIL on that score alone (30 checks pass, the record's figures among them). `make
  checks` (scan shift through every chain, four-state reset on the RTL and the netlists, 20 of 20 clock targets, flat
  timing in both modes at both corners, and the data-flow bench's rx_drop on the final netlists, 26,537 checks),
  `make handoff`, `make handoff-check` (22 checks), `make integration-check` and `make check-faults` (11 of 11 checks
  fail on their bad inputs) pass on the same build.
- Both link-layer faults that the release repairs are cases of the data-flow bench's link_break run, which fails
  on release 1.4's RTL (87 of 249 cases) and passes now (249 cases, 2,178 checks). The link-layer runs of release
  1.4 (link_timers, link_order, link_start) pass as before, and CI runs all four.
- The quad's worst hold at sign-off is +8.0 ps (8.045 ps, into u_tx_buffer0's SRAM, whose model is typical only, so
  the figure is an estimate), which meets the 8 ps margin that the routed repair keeps.
- The lane's hold at sign-off is +11.1 ps, and flat timing reads +9.4 ps of hold at the fast corner.
- Every clock target is met: core_clk skew 93.8 ps, insertion 409.0 ps, lane pins within 1.2 ps.
- Placed cells over all levels are 109,739 (goal 122,000), and flat setup between flops is +35.1 ps (aim +19.9 ps).
- Both outlines meet their die-area goals in lane_signoff_18 and quad_signoff_22.

Open:

- The quad catches 25 of the 30 mutants drawn over all modules, one short of 26 (control logic 18 of 20, met).
  Three survivors hold a clock gate open, one moves lane 3's receive FIFO level by two where no legal traffic
  reaches the watermark, and one moves lane 2's link_up by a cycle inside the core-reset hold-off. The locked
  testbench, which alone the check runs, cannot be extended (`signoff/pending`; run record BREAK at the rate fill
  and across the lane's CLOSE, Mutants). The quad's release run fails on it, since a release allows nothing open.
- The quad has 6,363 setup repair buffers against release 1.3's goal of 5,729 (`signoff/pending`).
- core_clk skew, 93.8 ps, meets the target of 100 ps but not the budget of 80 ps (specification, Clock plan).
  The earliest sink is u_tx_buffer3's SRAM clock pin, which the tree feeds ahead of the flops that write it
  (trunk plan).
- Hold buffers at the quad are 4,690, for the 8 ps margin.
- A stored word reaches m_axis four core_clk cycles later than in release 1.2, because every crossing between a
  cluster and the centre is registered at both ends (integration notes, Known limits).
- The data-flow bench's link-layer runs run at RTL only, and link_start resets only SAS lanes at full rate.
  link_break's crossing cases end one rx_clk cycle before the next OPEN's EOAF, so the 3.3 ns after it, in which
  the lane may also leave a BREAK unanswered, is not judged.
- The quad's ECO stage reads the sign-off DRC markers of release_10 from `flow/top/eco_markers.txt`. A build
  whose layout differs stops there until the list is brought up to date.
- The GDS stream and the lane's views follow file dates, not content as every stage of the layout does: in a fresh
  clone over a finished build, whose scripts are newer, they are made again, and the new GDS differs in its bytes,
  so the lane's sign-off must be run again before the quad's levels check accepts it (run record Link-layer repairs
  and the depth-32 outline, Die-area goals of the depth-32 outlines).
- The review findings of earlier releases that are listed and not fixed (G-1, G-2, G-7 and G-10) stay open as the
  review table gives them.

## Using the repository

The test command, which CI runs on every landing, is:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` groups at both levels, the frame
FIFO's unit test at every even depth from 24 to 48, the data-flow bench's five runs, the lane's flow through
placement (which fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), the equivalence of that placed netlist with the RTL, the floorplan and scan check, and
`signoff run --early` on both placed levels. With the quad's mutant score one short (`signoff/pending`), the
quad's run of these groups ends SIGNOFF PARTIAL with mutants open, which exits 0 as any listed open item does.
Where no copy of the specification's lock stands beside the checkout, as in CI, the `lock` group reports not
applicable and compares nothing; it passed (3 of 3 items) in lane_signoff_18 and quad_signoff_22. `.ci/run` passed
in a fresh clone with an empty HOME at 922f7b9 in 10 minutes.

| target | what it does |
|---|---|
| `make bench` | every run of the top-level testbench |
| `make bench-four-state` | the same runs in four-state simulation |
| `make fifo-test` | the frame FIFO at every even depth from 24 to 48 |
| `make dataflow-bench` | the data-flow bench's `rx_drop` run at RTL: link drops across the arbiter's grants on each lane |
| `make dataflow-link` | the data-flow bench's link-layer runs at RTL (`link_timers`, `link_order`, `link_start`, `link_break`), each with its own log; `make dataflow-run-NAME` runs one |
| `make dataflow-bench-netlist` | the same run on a netlist of the quad (`NETLIST`, `LANE_NETLIST`, the final netlists by default) |
| `make model` | the link and tracker Murphi models (outside CI, about 10 minutes) |
| `make lane-place`, `make top-place` | each level through placement |
| `make lane-finish`, `make lane-views`, `make top-finish` | clock trees, routing, the quad's ECO stage, fill, GDS and the lane's views |
| `make checks` | scan shift, four-state reset, clock target and flat timing checks |
| `make check-faults` | each of the project's own checks on a bad input from `tests/cases`, passing only if every check fails with its own message (needs a finished build and `make handoff`) |
| `make signoff` | every level from a clean checkout to GDS, sign-off of `spl_lane` and `ecrins_spl`, then `make checks`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, `SIGNOFF_JOBS` sets the sign-off's cores |
| `make handoff`, `make handoff-check` | the hand-off views of a finished build in `build/handoff`, and their check against the layouts |
| `make integration-check` | one quad's timing model and one SerDes view timed together at the slow and fast corners |
| `make phy-views` | the SerDes views in `views/phy` from the finished quad's south pins |
| `make trunk-latencies`, `make integration-figures` | the tables of the trunk plan and the integration notes from a finished build |
| `make hold-classes` | the hold buffers of a saved stage by endpoint class (`HOLD_LEVEL`, `HOLD_STAGE`) |
| `make repair-classes` | the finished quad's repair buffers by the class of the driver at the root of their tree |
| `make crossing-lengths` | the distance from launch to capture flop of each crossing between the clusters and the centre, on the finished quad |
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
