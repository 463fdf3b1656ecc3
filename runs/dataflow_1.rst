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
