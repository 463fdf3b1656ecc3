core_clk trunk
==============

core_clk enters at the north pin (x 258.156 um, M5) and reaches the four lanes and the top through an H-tree that
the flow builds before any clock tree. Five LVT buffers form it, with five clock gates below: one in each lane
beside its clock pin, and the buffer region's gate in the spine channel. The branches are equal by construction,
so the four lane clock pins take core_clk together, and the top's own trees are built below its taps.

.. figure:: images/ecrins_spl_trunk.png

   The trunk over the finished quad: M7 blue, M6 orange, trunk buffers white, the buffer region's gate magenta,
   the core_clk pin red, lanes green and SRAMs yellow.

The root buffer under the pin drives one M7 wire down the centre to the spine channel. There the centre buffer
drives the two branch buffers, the buffer region's gate and the top's tap, and each branch buffer, midway
between two lanes, reaches their clock pins on M6. The four trunk nets have double width and spacing, stay on
M6 and M7 but at the pins, and timing repair leaves them and their buffers alone.

.. list-table:: Trunk buffers (release_9, 2fa7366)
   :header-rows: 1

   * - instance
     - cell
     - place (um)
   * - core_clk_trunk_root_buffer
     - BUFx12f_ASAP7_75t_L
     - 258.120, 144.720
   * - core_clk_trunk_centre_buffer
     - BUFx16f_ASAP7_75t_L
     - 259.902, 53.190
   * - core_clk_trunk_west_buffer, _east_buffer
     - BUFx12f_ASAP7_75t_L
     - 131.112 and 388.692, 53.190
   * - core_clk_top_tap_buffer
     - BUFx12f_ASAP7_75t_L behind three BUFx4_ASAP7_75t_L
     - 259.902, 53.730

The gated tree below the buffer region's gate spans all eight buffer SRAMs and comes out deeper than the top
tap's tree, so the flow puts delay buffers ahead of the top tap until both trees' leaves arrive together. Each
SRAM clock pin has a buffer of its own, fed two levels above its controller's flops, or three where the SRAM
would otherwise take its clock less than 30 ps ahead of the flops that write it and would still stay within 45 ps
of the gated tree's leaves at placement (routed SRAM clocks come 25 to 42 ps earlier). An SRAM whose clock then
still comes more than 25 ps before the mean arrival at the gated tree's leaf buffers is fed one level lower, from
the net above the leaf buffer nearest it, to keep the core_clk skew within its target. On release_9 this moved the
two tracker SRAMs, u_tx_buffer1, u_tx_buffer3 and u_rx_buffer1. Each gate's enable comes from a
flop beside it, and test_mode holds every gate open in scan shift.

.. list-table:: core_clk arrival in ps (release_9, 74a54c8, ``make trunk-latencies``)
   :header-rows: 1

   * - tap
     - slow, latest
     - fast, earliest
   * - root buffer output
     - 33.4
     - 14.7
   * - centre buffer output
     - 77.0
     - 38.7
   * - branch outputs, west and east
     - 139.9, 134.6
     - 77.7, 73.7
   * - lane clock pins
     - 167.6 to 175.1
     - 93.1 to 98.8
   * - lane gate outputs
     - 192.5 to 200.1
     - 104.5 to 110.2
   * - buffer region gate output
     - 106.3
     - 53.9
   * - top tap buffer output
     - 200.6
     - 100.6
   * - earliest sink
     - 315.8
     - 165.3
   * - latest sink
     - 389.4
     - 217.2

Against the specification's budgets, the lane gate outputs come at most 200.1 ps after the pin (260 ps), the
four lane clock pins lie within 7.5 ps (15 ps), and the latest sink arrives at 389.4 ps (595 ps). Each corner is
timed flat, with the lanes' netlists and parasitics, in a session of its own, under 5% early and late derates.
The earliest sink in the table is the sink with the earliest early arrival at each corner, a flop of lane 3's
receive FIFO at the slow corner and u_tx_buffer2's SRAM clock pin at the fast corner. The clock target check
(``make checks``) gives 68.1 ps of skew over all sinks at the slow corner, from a flop of lane 3's receive FIFO at
321.3 ps to the latest sink, within the 100 ps target and the 80 ps budget.
