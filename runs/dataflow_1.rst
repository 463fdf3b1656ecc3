Quad arranged by data flow
==========================

Release 1.1's run records traced most of the quad's 11,458 setup repair buffers and its 509 mm of wire to
one-cycle paths between the centre and the frame buffer controllers. The RTL of 459ea45 registers every
crossing between a lane's cluster and the centre at both ends (specification, Clusters and the centre), so the
placement was worked again around it. Each run below is a working build of that RTL with release 1.2's lane,
placed by ``make top-place`` and, where it is given, finished by ``make top-finish``. Repair and hold buffers are
counted by ``scripts/cell_kinds.py`` as release 1.1's records counted them, and cells are counted without taps.

Placement runs
--------------

.. list-table:: Quad placements of the cluster RTL
   :header-rows: 1

   * - run
     - floorplan
     - placer's early repairs
     - placed cells
     - repair buffers
     - HPWL
     - finished
   * - release 1.2 (release_6)
     - release 1.1, no regions
     - kept
     - 38,747
     - 11,725
     - 493.0 mm
     - 42,106 cells, 11,458 repair, 3,152 hold
   * - dataflow_a
     - release 1.1, no regions
     - kept
     - 39,264
     - 10,875
     - 477.5 mm
     -
   * - dataflow_b
     - release 1.1, no regions
     - none
     - 36,319
     - 7,798
     - 447.7 mm
     - 40,390 cells, 7,483 repair, 3,721 hold; setup +19.9, hold +4.1 ps (flow)
   * - dataflow_c
     - SRAM pairs facing across each cluster, clusters held in regions between them
     - none
     - 37,922
     - 9,495
     - 573.1 mm
     - stopped: -190.2 ps at placement
   * - dataflow_d
     - the same, no regions
     - none
     - 35,367
     - 6,888
     - 499.6 mm
     - 38,518 cells, 7,109 repair, 2,403 hold; setup +20.3, hold +7.7 ps (flow)
   * - dataflow_e
     - as dataflow_d, placement density 0.65 in place of 0.45
     - none
     - 36,335
     - 7,918
     - 441.6 mm
     -
   * - dataflow_f
     - as dataflow_d, with BUFx2 and BUFx3 barred from the placement's repairs
     - none
     - 36,554
     - 8,134
     - 506.3 mm
     -

The placer's early repairs, kept since release 1.1 because the placer did not otherwise see the wires from the
steering to the transmit buffers (run record Buffer regions and early repairs), are no longer needed: every
crossing is a flop at each end, so the placement stage's repairs on final places serve the quad as they serve
the lane (dataflow_b against dataflow_a, 3,077 fewer repair buffers).

In dataflow_c each cluster was held in a region between its two SRAMs, with its cells found by query in the
floorplan (the registers named under its two buffers, then logic that reaches only them, about 3,400 cells a
cluster). Legalisation then moved cells up to 73 um and raised the wire length by 10%, because the repair buffers
that the clusters' nets needed are not region members and had to stand outside, and the lane to cluster paths
(u_lane1/txb_ready into u_tx_buffer1.frames_ready) missed by 190 ps. With no regions (dataflow_d) the clusters
still gather at their SRAMs' pins, since nothing pulls their registers toward the centre any more, and the run
is the best of the series. The floorplan keeps the query and writes each cluster's cells to clusters.txt, from
which the placed picture is coloured.

A denser placement (dataflow_e) shortens the wires but takes more repair buffers, and barring the smallest
buffers (dataflow_f) does not lengthen the repeaters' reach enough to save any. Most of the placement's repair
buffers are load_slew repeaters that the first repair_design puts on long wires, about one for each 35 um: the
crossings themselves (the 64-bit receive beats and transmit beats of four lanes, half of them 100 um or more), the
register block's configuration and status to the four lanes, and scan_en.

The placed picture, coloured by cluster, is ``doc/images/ecrins_spl_placed.png``.

Spare cells, port reference and the setup repair
------------------------------------------------

The spare groups and the flow's port-budget reference (specification, Spare cells; integration notes, Port
budgets) were then added to both levels, and the quad was built again on the data-flow floorplan (working build
work1). Its setup repair at placement took a different course and inserted 3,393 buffers where dataflow_d's took
1,851, and the finished quad had 9,989 repair buffers. The count moves by thousands between placements that differ
only a little, because the repair's buffering pass is kept or taken back as a whole. The repair of setup at
placement therefore no longer buffers (``repair_timing -skip_buffering``): the long wires already have their
repeaters from repair_design, and sizing, threshold swaps and logic rebuilds reach the 40 ps margin alone.

.. list-table:: Setup repair at the quad's placement (working builds, same floorplan and netlist)
   :header-rows: 1

   * - run
     - setup repair
     - buffers inserted by it
     - repair buffers placed
     - worst setup at placement
   * - work1
     - margin 40 ps, with buffering
     - 3,393
     - 9,981
     - +11.4 ps
   * - try_m20, try_m10
     - margins 20 and 10 ps, with buffering
     - 3,381 and 3,225
     - 10,007 and 9,865
     - +12.6 and +11.8 ps
   * - try2_m20
     - margin 40 ps, no buffering
     - 1,230 (the closing steps)
     - 7,770
     - +32.1 ps

On try2_m20's finished quad the flow read +17.1 ps of setup and +1.6 ps of hold, and a sign-off timing run on
the same settings (quad_work2_timing) read +11.6 and +8.2 ps. Sign-off's extraction has read up to 5 ps less hold
than the flow's on this quad, so the routed repair now keeps 8 ps of hold in hand where it kept none.

The lane's sign-off run on work1 (lane_work1) then failed drc with two V0.M1.AUX.3 markers, at (8.72, 45.49) and
(105.70, 45.22) um, each inside a spare AOI21 or OAI21 whose three inputs shared the group's one tie net. The
router had joined the three pins on M1. Each group now has three tie nets (two TIELO and a TIEHI) and no cell has
two inputs on one net, and the lane's drc passes (lane_work3_drc). Groups are twelve cells, and the grids became
6 by 3 in the lane and 12 by 9 in the quad to stay near 1% of the placed cells.

Outer clusters in regions
-------------------------

In the first release 1.3 build the placer, with no region, moved most of the cells of lanes 0 and 3's clusters
about 100 um toward the centre, away from their SRAMs (the inner clusters stayed between theirs). The floorplan
therefore holds the outer clusters in regions of 84 um between their SRAMs and leaves the inner ones to the placer
(try3, then ce60711). The finished quad then had 40,656 cells without taps (384 spare) and closed in the flow at
+16.4 ps of setup and +7.4 ps of hold.

Static drop at release_7
------------------------

The quad's whole run on release_7 at ce60711 (quad_signoff_13, first attempt) passed every check that it reached
but one::

    FAIL  ir           1 of 2 items passed, 1870 s
            fail drop/VSS: 2.0443 % (at most 2), 14.3 mV at clkbuf_4_5__f__09126_ (133.164, 118.26)

The drop is local: the 37 points over 12 mV lie in one row segment from x 132.6 um, where lane 0's transmit SRAM
and its 2 um halo cut the row. The quad's M5 straps came every 10.8 um, the one at 132.3 um fell in the halo and
was dropped, so the segment reached the grid only through its rails, 10.5 um away at the next strap, and a clock
buffer and two hold buffers stood at its end. The quad's M5 straps now come every 5.4 um, as the lane's do
(5013120), which leaves no row end more than about 5 um from a strap. The run was stopped, the release clone was
moved to 5013120, and only the quad's stages ran again (the lane's files were not touched). The rebuilt quad has
39,375 cells without taps (384 spare), 6,700 repair buffers and 3,290 hold buffers, and closes in the flow at -0.0
ps of setup (a lockup latch that borrows; TNS 0) and +10.2 ps of hold.

The machine that ran release_7 then stopped and took its build folder with it. The lane's whole and release runs
on release_7 (lane_signoff_10 and lane_release_7) had given SIGNOFF PASS, but no file of them is left, and no
figure of release_7 stands in the documents.

Core clock skew
---------------

On the rebuilt quad at 5013120, ``make clock-targets`` missed one target::

    clock targets: core_clk skew                         106.1 ps  limit  100.0 ps  FAIL  earliest 312.7 at u_tx_buffer1.u_sram.u_macro/clk

The latest sink, u_rx_buffer0.head_high, came at 418.8 ps, 33 ps behind the mean of the gated tree's leaves,
because the outer clusters now lie at the die's ends. Each frame buffer SRAM takes its clock through a buffer of
its own fed two tree levels above its controller's flops, so that its inputs meet their 50 ps of hold, and the
inner lanes' SRAMs, close to the gate, came 73 ps ahead of the gated leaves' mean. The clock tree stage now feeds
an SRAM whose estimated clock still comes more than 25 ps before that mean one level lower, from the net above
the leaf buffer nearest it (d641b1b). On release_8 it lowered the SRAMs of u_rx_buffer1, u_rx_buffer2,
u_tx_buffer1 and u_tx_buffer2, whose routed clocks moved to 347.0 to 352.4 ps, and the skew came to 90.0 ps
(earliest sink u_tx_buffer3's SRAM at 325.6 ps, latest 415.6 ps).

The move costs hold margin on those SRAMs' inputs. The quad's hold buffers rose from 3,290 at 5013120 to 4,566
(``make hold-classes`` on the finished quad), all of the rise on SRAM inputs (1,245 to 2,471), 398 to 447 on each
lowered frame buffer SRAM against 34 to 295 on the others. The step also lowered the tracker's two SRAMs (189 and
79 hold buffers). They hang on the top tap, whose delay chain is inserted after this step and moves them about 87
ps later, so the step judges them too early; whether they needed the move was not checked. A move of less than a whole tree level (one small delay buffer) would
have kept the skew below 100 ps with fewer hold buffers; it was not tried, because each try needs a new release
build.

Release 1.3 build, release_8
----------------------------

release_8 is a fresh clone at d641b1b with an empty build folder. One script ran, on that build: ``make -j 2
lane-finish lane-views`` (04:45 to 04:47), then the lane's whole run ``signoff run signoff/spl_lane.toml -j 5
--record`` (lane_signoff_11, 04:47 to 05:25) beside ``make top-finish`` (04:47 to 04:55), ``make clock-targets`` and
``make flat-timing``; then the quad's whole run ``signoff run signoff/ecrins_spl.toml -j 8 --record``
(quad_signoff_14, 05:25 to 06:18) beside the lane's release run (lane_release_8, ``--release -j 4 --out
build/signoff/spl_lane.release``); then the quad's release run (quad_release_5, ``--release -j 8 --out
build/signoff/ecrins_spl.release``, from 06:18) beside ``make checks``, ``make handoff``, ``make handoff-check``,
``make integration-check`` and ``make check-faults``. These are the steps of ``make signoff SIGNOFF_FLAGS=--record``
and of the release.

The lane and the quad sign off in their whole runs::

    PASS  mutants      2 of 2 items passed, 2236 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS spl_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 80 s
    SIGNOFF PASS ecrins_spl: 30 passed; not applicable: frozen, antenna, rebuilt, record

The quad's worst setup is 0.0 ps at the slow corner in func mode, at the lockup latch u_lane2_lockup_0, which
borrows, and its worst hold +1.5 ps at the fast corner, from u_tx_buffer0.write_data[119] into its SRAM. Between
flops, the flat timing script of b488b7c on release_8's netlists and parasitics reads +15.0 ps, from
u_lane0/u_link_state.link_delay[3] into u_rx_buffer0.assembly[30] (func mode, slow corner). The static drop is
1.31% on VDD and 1.43% on VSS. Mutants: 26 of 30 at the quad (survivors 10, 18, 21 and 30) and 18 of 20 in
control logic (93 and 98); the lane's 27 of 30 and 17 of 20 are those of release 1.2. Both planted faults of the
data-flow bench are caught: rx_empty_in_flight ("dataflow-bench: rx_drop FAIL") and
rx_empty_in_flight_bench_checks, with the RTL's assertions off ("was never taken by the receive buffer").

The release runs pass with the record's figures::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS spl_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

    PASS  faults       2 of 2 items passed, 96 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ecrins_spl: 31 passed; not applicable: frozen, antenna, rebuilt

The project's checks on the same build, from the script's log::

    06:52:28 make checks rc=0
    06:52:35 make handoff rc=0
    06:52:47 make handoff-check rc=0
    06:52:47 make integration-check rc=0
    06:55:38 make check-faults rc=0
    07:15:14 quad release rc=0

``make clock-targets`` passes its 20 targets, with core_clk insertion 415.6 ps and skew 90.0 ps. The scan check
shifts every chain at both levels and names the spare flops off them (18 in the lane, 32 in the quad), the
data-flow bench on the final netlists passes its 220 drop cases with 26,537 checks, ``make handoff-check`` passes
22 checks, and ``make check-faults`` sees each of its 11 checks fail on its bad input. ``make handoff``,
``make handoff-check``, ``make integration-check``, the scan check and ``make integration-figures`` had first
been run on the same build between 05:08 and 05:23 for the documents, so the script's runs found the hand-off
views and the scan simulations up to date and judged them again.

Before and after
~~~~~~~~~~~~~~~~

Release 1.2's quad is release 1.1's with ECO 1's four cells, so its buffer counts were taken from a rebuild of
release 1.1's quad at 11baac4 (the same counts as release_4's finished quad, 11,458 and 3,152). Cells are counted
by ``scripts/cell_kinds.py`` without taps, repair buffers by the class of the driver at the root of their tree
(``make repair-classes``; release 1.2 has no clusters, so its logic is one class) and hold buffers by endpoint
class (``make hold-classes``). Wire, area and power are the sign-off runs' figures.

.. list-table:: Quad, release 1.2 against release 1.3
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 (release_8)
   * - synthesized cells (sign-off)
     - 26,318
     - 28,355
   * - placed cells without taps
     - 42,110
     - 40,694 (384 spare)
   * - registers
     - 6,610
     - 7,641
   * - repair buffers
     - 11,458
     - 6,820
   * - of which scan enable and test mode
     - 1,485
     - 388
   * - of which host and register ports
     - 103
     - 81
   * - of which lane outputs
     - 769
     - 861
   * - of which SRAM read data
     - 1,044
     - 21
   * - of which crossing registers
     - 237
     - 319
   * - of which other logic
     - 7,820
     - 5,150 (782 in the clusters, 4,368 at the centre)
   * - hold buffers
     - 3,152
     - 4,566
   * - of which SRAM inputs
     - 1,328
     - 2,471
   * - of which lane input pins
     - 620
     - 630
   * - of which scan
     - 174
     - 235
   * - of which host, register and lane-output paths
     - 1,030
     - 1,230
   * - routed wire (sign-off)
     - 508.9 mm
     - 517.1 mm
   * - cell area (sign-off)
     - 5,749 um2
     - 6,148 um2
   * - power at the workload, TT
     - 117.95 mW
     - 121.4 mW
   * - of which the quad's own cells
     - 18.2 mW
     - 21.6 mW
   * - static drop, worst rail
     - 1.62%
     - 1.43%

The lane keeps its RTL. It gains 216 spare cells (21,021 placed cells without taps against 20,854) and its power
at the workload is 10.13 mW (10.11 mW).

The repair buffers fell by 4,638: 1,023 on the SRAM read buses, whose head registers now stand beside their
SRAMs, 1,097 on scan enable and test mode, and 2,670 on the other logic. The 4,368 at the centre are mostly
load_slew repeaters (3,686) on the nets that leave it for the clusters and lanes. The routed wire did not fall.
The crossings' beat buses run 110 um (receive) and 154 um (transmit) on average from launch to capture flop
(``make crossing-lengths``), because the landing buffer and the steering at the centre serve all four lanes, but
no run separates the wire by kind. The quad's own power rose by 3.4 mW, with 1,031 more registers (crossing
registers and the landing buffer) and 1,414 more hold buffers; no run separates those causes either.
The own-cell figure of release 1.3 is the sum over the quad's own instances in the power
check's instance table (``power/instances.tsv``), SRAMs and lanes aside.
