First lane clock tree and route
===============================

The placed lane (dad5b77, 17,686 cells) took its clock trees first. Below the lane's gate the core_clk tree reached
its 2,296 registers in 180 to 184 ps, balanced against the six link-state flops ahead of the gate, and tx_clk and
rx_clk reached theirs in 120 and 136 ps. Clock slew at the registers stayed under 38 ps at the slow corner. Setup met
after the tree and hold repair at the fast corner added 578 buffers.

Global routing on M2 to M5 had no overflow, and setup and hold met there. Detailed routing then stopped with 184
violations that did not fall in a second call of the router. Every one lay on the lane's north edge::

    Violations left: 45 Short on M5, 44 Lef58EolKeepOut on M4, 23 Lef58SpacingEndOfLine on M4, 22 Min Area on M4, ...
      27 at ( 43.80 55.00 ) - ( 44.38 55.09 ): more nets than tracks
      25 at ( 92.38 55.00 ) - ( 93.02 55.09 ): pins or wires hemmed in by obstructions or supply wires

The places were those of the M5 supply straps (offset 0.6 um, pitch 5.4 um). The pins are placed in the floorplan,
before the grid, so straps were later drawn over and beside pins. Spreading the pins to every fourth M5 track
alone left 71 violations, all between pins and straps. Keeping each strap pair and 0.2 um either side free of pins
(2c4d36d) let the lane route with no violation in 10 s. With shorts left, extraction refuses the layout
(RCX-0577), so the routed lane could not be timed before the fix.

Two faults of the stages after placement were found on the way. Routing and finishing read the constraints before
the tree was declared built, so their repair and figures used ideal clocks (a9d1418). Extraction alone left the
timer on its estimates until the SPEF was read back, so the route figures repeated those of global routing
(2cd991b).

.. list-table:: Before and after, slow and fast corners
   :header-rows: 1

   * - run
     - placement
     - router violations
     - setup WNS (ps)
     - worst setup slack (ps)
     - worst hold slack (ps)
   * - lane_route_1
     - dad5b77, pins on straps
     - 184
     - not extracted
     -
     -
   * - lane_route_2
     - bab3714, pins clear of straps, 57.78 um band
     - 0
     - 0
     - 42.9
     - 12.9

lane_route_2 is the lane in ``build/spl_lane/final`` at 2cd991b, extracted, with 24,737 cells placed (53.3%) and
597 hold buffers from the tree stage. Its clock latencies at the slow corner, derates included, are 167 to 214 ps
on core_clk from the lane pin, 111 to 138 ps on tx_clk and 116 to 148 ps on rx_clk.

The whole sign-off of a preview of this lane (a clean copy at the earlier outline) passed placement, size, design,
lvs, equiv, grid, routing, electrical, parasitics, corners, slack in both modes, clocks, sdc and drc. It failed on
the configuration rather than the layout: lane_id is read by no lane logic, the crossings had no entries, and the
bench could not build without the SRAM macros. Antenna rules are not checked, because the kit has none.
