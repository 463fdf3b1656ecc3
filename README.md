# Ecrins-SPL

Ecrins-SPL is one quad of a SAS and SATA initiator's link and port layer, built in ASAP7 for 1.2 GHz at the slow
corner (SS, 0.63 V, 100 C). Four hardened lanes (`spl_lane`, instances `u_lane0` to `u_lane3`) sit along the south
edge in SerDes order, each between one SerDes lane and the top level. The top (`ecrins_spl`) holds a receive and a
transmit frame buffer per lane on eight 256x128 SRAMs, the STP affiliation tracker on two 256x64 SRAMs, the 64-bit
AXI4-Stream host ports and a 32-bit request and acknowledge register port on the north edge. Each lane runs SSP,
SMP and STP connections through expanders, or native SATA to a direct-attached drive, at one dword per cycle each
way.

![Placed quad: lanes green, SRAMs yellow, cells blue, flops orange](doc/images/ecrins_spl_placed.png)

The picture is the placed quad of the release build (release_1, a38bc33). `doc/images/` also holds the routed
quad and lane and the core_clk trunk over the floorplan.

## Targets and results

Each figure names the run that gave it. The release build is release_1: `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=8` in a fresh clone at a38bc33, whose whole sign-off runs are lane_signoff_4 and quad_signoff_4, and
whose `make checks`, `make handoff`, `make handoff-check`, `make integration-check` and `make check-faults` ran on
the same build. The commits after a38bc33 change only the documents, the run records, `runs/signoff.csv`, the bench
and the equivalence check's netlist script, none of which the layouts read, and the stages' input lists in the make
files, which decide when a stage runs again and not what it does (a rebuild at 746e98f gave the same quad layout,
runs/repeat_1). tests_1 is the bench, coverage, gatesim and mutants
checks of both levels with the bench at 5135da1 on the same layouts (runs/tests_1). Records are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| core_clk setup and hold at SS and FF, both modes | slack of 0 or more | lane +70.5 / +9.2 ps; quad 0.0 / +9.4 ps | lane_signoff_4, quad_signoff_4 |
| worst setup between flops at the quad | slack of 0 or more | +5.9 ps (the 0.0 ps above is a lockup latch that borrows into a scan path) | quad_signoff_4 |
| core_clk insertion to every sink | 595 ps | 379.7 ps | `make checks`, release_1 |
| core_clk skew over both levels | 100 ps | 54.9 ps | `make checks`, release_1 |
| trunk delay to each gate output | 260 ps | 110.9 ps (buffer gate), 209.5 to 212.8 ps (lane gates) | `make checks`, release_1 |
| the four lane clock pins | within 15 ps | 157.5 to 160.8 ps, spread 3.3 ps | `make checks`, release_1 |
| lane core_clk sinks behind the lane gate | all but the link-state synchronizer | all but its 6 stages (2,997 of 3,003) | `make checks`, release_1 |
| tx_clk insertion and skew | 595 ps, 100 ps | 324.1 ps, 41.4 ps | `make checks`, release_1 |
| rx_clk insertion and skew | 350 ps, 80 ps | 157.7 ps, 6.7 ps | `make checks`, release_1 |
| port budgets (SerDes 750 / 830 ps, host 330 ps, register 460 ps) | met | met in both whole runs; quad and SerDes views timed together: receive setup 634.5 ps, hold 22.9 ps, transmit setup 308.5 ps | lane_signoff_4, quad_signoff_4, `make integration-check` |
| HOLD on the transmit bus after the watermark | 10 tx_clk cycles | at most 6.9 ns (4.1 cycles) | bench test=sata_hold |
| host throughput | 7.6 bytes per core_clk cycle | 7.784 | bench test=workload |
| lane utilisation | 58% | 58.1% | lane_signoff_4 |
| top channels | 12 um or less | 7.99 um | `make top-floorplan-check` |
| SLVT share | 28% or less | 0% (0 of 146,475 cells) | `make checks`, release_1 |
| routing layers | lane M1 to M5, top up to M7 | held; the routing check passes at both levels | lane_signoff_4, quad_signoff_4 |
| static IR drop per rail | 1% lane, 2% top, 3% together | 0.18% lane, 1.37% top | lane_signoff_4, quad_signoff_4 |
| lane cells | planned 24,000, ceiling 48,000 | 23,099 synthesized, 25,585 placed with taps and buffers | lane_signoff_4 |
| top cells of its own | planned 26,700, ceiling 30,000 | 26,653 synthesized, 44,135 placed with taps, 4,719 hold buffers and the clock tree | quad_signoff_4 |
| outline (die area goals) | 7,069 um2 lane, 87,266 um2 quad | 130.248 x 54.27 um (7,068.6 um2); 555.336 x 157.14 um (87,265.5 um2, 3.53 to 1) | lane_signoff_4, quad_signoff_4 |
| mutants caught | 26 of 30, control 14 of 20 | lane 27 of 30 (17 of 20); quad 27 of 30 (18 of 20), with the bench at 5135da1; 15 of 20 at both with the release's bench | tests_1; lane_release_1, quad_release_1 |
| receive frame FIFO depth | 24 to 48 | 48, the nearest to the planned lane size | spl_pkg |

## Release 1.0

Release 1.0 is the design at a38bc33 as built by `make signoff` in a fresh clone with an empty build folder
(release_1). Both levels are signed off: the whole sign-off runs of that build give SIGNOFF PASS at
`spl_lane` and at `ecrins_spl`, and `make checks`, `make handoff` and `make handoff-check` pass on the same
build. The release bars, which `signoff run --release` applies after the whole runs since it compares every
figure with `runs/signoff.csv`, pass at both levels on the same build: SIGNOFF PASS at `spl_lane` with 28 checks
(lane_release_1) and at `ecrins_spl` with 30 checks (quad_release_1), each with the record's 16 figures within
their tolerances, and the quad's levels check reading the lane's release verdict. After the release the bench gained
the checks of the review table's M-7 to M-16 (up to 5135da1), and tests_1 ran the bench, coverage, gatesim and
mutants checks with it at both levels on the release build's netlists (all pass). What stays open is listed
under Status.

It contains:

- the RTL of both levels (`rtl/`), the top-level testbench (`tb/`), the reference model (`model/`) and the unit
  and check benches (`tests/`);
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

- Both levels are signed off and released. The release build's whole runs give SIGNOFF PASS at spl_lane
  (lane_signoff_4, 27 checks passed) and at ecrins_spl (quad_signoff_4, 29 checks passed), its release runs
  give SIGNOFF PASS at both (lane_release_1, 28 checks; quad_release_1, 30 checks), and `make checks` passes on
  the same build: the scan shift through the 6 lane chains and the 9 quad chains (30,532 flops), no control
  output unknown after any reset in four-state simulation of the RTL and of the finished netlists, every clock
  target (20 of 20), and flat timing across the hierarchy in both modes at both corners (func, slow corner:
  setup 0.0 ps where a lockup latch borrows, hold +34.4 ps; fast corner: +128.3 and +10.4 ps).
- The answer timeout of an OPEN now counts from the OPEN's EOAF on the wire. This is the one RTL change since the
  freeze at 85e7dd7, made for the fault that the errors run found; that run's step at a TIMEOUT of 500 fails on the
  old RTL and passes now, and the window from EOAF to BREAK is checked on all four lanes.
- The quad's five survivors among the 30 mutants drawn over all modules, as they stood before the freeze
  findings, each have a written rule and a test at the ports or an assertion in every bench run (review table,
  findings after RTL freeze). The release runs left five control-logic survivors at each level. Five of these
  ten now have a rule in the interface document and a check in the bench that fails on them, and the other five
  change nothing at the ports, for reasons given in the review table (M-7 to M-16). With the bench at 5135da1
  the mutants check passes at 27 of 30 at both levels, and in control logic at 17 of 20 (lane) and 18 of 20
  (quad), on the release build's netlists (tests_1), where bench, coverage and gatesim pass too.
- The hand-off views build and agree with the layouts (`make handoff-check`, 20 checks: models within 3 ps,
  abstracts within 1 nm, resolved SDC with the same slacks as sign-off's), one quad and one SerDes view meet the
  receive and transmit budgets at both corners (`make integration-check`), and each own check fails on its bad
  input (`make check-faults`, 9 cases).
- A rebuild reproduces the release layouts (runs/repeat_1): the quad's stages now count the lane's timing
  models among their inputs (746e98f), and the working build then redid the quad from its floorplan to the
  release build's final netlist and DEF byte for byte. The placement once listed as not repeatable had been made
  with an older lane model.
- The top is planned at its synthesized size with a breakdown by unit (specification, Sizing), and the locked
  cell ceilings (twice the plan, size ratio 1.0) and die area goals are met.

Open:

- Five control-logic mutants survive with the bench at 5135da1 (lane 98, 107, 109; quad 92, 98). Four change
  values that no port reads. The fifth (review table M-11) delays a lane's first OPEN after link up by one
  tracker round trip, which no stated latency rule covers. The lane's transmit FIFO flush with core_clk stopped
  during reset (M-10) is not simulated, because the bench clocks never stop.
- The bench's eleven runs take 38.1 s alone and about 40 s beside another run, at the sign-off command's 40 s
  guide (tests_1).
- Three mutants of the quad survive the mutants check, which passes at 27 of 30. Two hold a clock gate's enable
  open while everything behind the gate is idle or in reset, and the assertions that catch them in every bench run
  are left out of the mutant simulation. The third presets a lane's link-state chain so that link_up falls a
  cycle early inside the reset hold-off, where the register port does not answer. None changes anything at the
  ports.
- The quad carries 4,719 hold buffers (runs/quad_hold_1). Feeding the SRAM clocks from higher in the tree removed
  most SRAM-input buffers but cost more scan and port buffers and setup, so it was taken back. The lane's phy_rx
  hold budget counts from its registers while the quad counts from its port, which costs about 60 ps of buffering
  on each of those inputs.


## Using the repository

The test command, which CI runs on every landing, is:

    make ci

It runs the sign-off command's `lock`, `design`, `bench`, `coverage` and `mutants` groups at both levels, the frame
FIFO's unit test at every even depth from 24 to 48, the lane's flow through placement (which fails on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), the
equivalence of that placed netlist with the RTL, the floorplan and scan check, and `signoff run --early` on both
placed levels. `.ci/run` passed in fresh clones with an empty HOME at 532758f in 23 minutes and at 7d63603 (the
bench with the checks of tests_1) in 19 minutes, on 15 cores with no other run beside it.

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
