Buffer regions and early repairs
================================

Working builds after candidate_1 (3e77d07, run record Release 1.1 build), on the same synthesized netlists. Cells are counted
on the placed or finished DEFs by ``scripts/cell_kinds.py``, taps and fill left out; slacks are the flow's own
(slow corner, func mode) unless a sign-off run is named.

Buffer regions had no members
-----------------------------

The floorplan made one inclusive region per frame buffer and put its registers in it by name (run record Area recovery).
The scan stage then replaced every flop by a new scan flop, and the destroyed flop took its region membership
with it: in candidate_1's placed and finished databases all eight regions have no member. Release 1.1's quad was
therefore placed without regions, and area_1's reading of their effect (39,214 against 39,398 placed cells)
compares two placements that differ only in the order of the floorplan's work, not in a constraint.

Fix 709b6d3: the scan swap and the inverter absorption give the new cell the region of the one that it
replaces. With that, 3,760 registers stayed in their regions, and the regions were judged again:

.. list-table:: Quad with its buffer regions in force
   :header-rows: 1

   * - regions
     - placed cells
     - repair buffers at placement
     - worst setup
   * - none in force (candidate_1)
     - 39,060
     - 12,069
     - +36.4 ps in quad_signoff_6
   * - half columns (as committed at c7b3b24)
     - detailed placement failed: 66,044 sites short
     -
     -
   * - strips of 12 um beside each SRAM's pin edge, past its halo
     - 41,215
     - 14,005
     - -33.7 ps at placement, -58.1 ps at global route (the stage stops below -30 ps)

The global placer keeps other cells out of a region, so half-column regions left the rest of the top 68.4% of
what remained, and legalisation failed. In strips, the registers stood beside their SRAMs, and the paths that
then bound were the buffer controllers' answers to the centre within one cycle: u_rx_buffer0.head_valid through
the host receive arbiter into u_rx_buffer3.words_stored, across the die. The timing-driven placer without
regions keeps these registers between their SRAMs and the centre, which costs the SRAM read buses their length
but meets these paths. Commit 40a7536 takes the regions out of the floorplan.

Where the quad's repair buffers stand
-------------------------------------

Each repair buffer of candidate_1's finished quad traced back through other repair buffers to its driver
(3,607 drivers for 10,827 buffers):

.. list-table:: Largest repair buffer trees of candidate_1
   :header-rows: 1

   * - driver
     - repair buffers
   * - scan_en (port buffer, 6,610 scan enable pins)
     - 744
   * - u_rx_buffer3's SRAM read data (east end of the die)
     - 708
   * - u_rx_buffer0's SRAM read data (west end of the die)
     - 447
   * - lanes 0, 3, 1, 2 (outputs)
     - 289, 238, 149, 137
   * - u_rx_buffer2's SRAM read data
     - 123
   * - gates of the logic, about 3,500 drivers
     - the rest, mostly under 20 each

The receive SRAMs' read data run to head_data registers that the placer keeps near the centre (u_rx_buffer3's at
x = 185 to 205 um, its SRAM at 421 um), which is the bus that the regions were to shorten.

The placer's early repairs
--------------------------

The timing-driven global placer repairs slew, load and wire length at overflows of 0.3 and 0.18 and keeps what
it inserts. In candidate_1's globally placed quad that was 12,749 buffers (+38.8% of cell area), inserted on
rough places.

.. list-table:: Keeping the placer's repairs or not
   :header-rows: 1

   * - level and setting
     - finished cells
     - worst setup, worst hold (flow)
   * - lane, kept (release_2's lane, rebuilt at 1ec18b7)
     - 21,177 (1,451 repair buffers)
     - +47.9, +10.4 ps
   * - lane, none kept
     - 20,854 (960 repair buffers)
     - +85.4, +11.0 ps
   * - quad, kept (candidate_1)
     - 41,603
     - +36.4 ps in quad_signoff_6
   * - quad, none kept
     - 37,503 placed; stopped at global route
     - -94.9 ps at global route: u_host_tx_steering.beat_last into u_tx_buffer3.credit_due
   * - quad, kept below overflow 0.2
     - 41,852
     - +28.3, +9.2 ps

The lane has no long wires, and repairs on final places serve it better: 491 fewer repair buffers, and more
setup slack. The quad needs the early repairs, because without them the placer does not see the delay of the
wires from the host steering at the centre to the transmit buffers at the die's ends. Commit 52f6eb5 keeps no
early repair in the lane and leaves the quad as it was.
