core_clk trunk
==============

core_clk enters at the north pin (x 257.772 um, M5) and reaches the four lanes and the top through an H-tree that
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

.. list-table:: Trunk buffers (release_10, 8484686)
   :header-rows: 1

   * - instance
     - cell
     - place (um)
   * - core_clk_trunk_root_buffer
     - BUFx12f_ASAP7_75t_L
     - 257.742, 144.720
   * - core_clk_trunk_centre_buffer
     - BUFx16f_ASAP7_75t_L
     - 259.902, 53.190
   * - core_clk_trunk_west_buffer, _east_buffer
     - BUFx12f_ASAP7_75t_L
     - 131.112 and 388.692, 53.190
   * - core_clk_top_tap_buffer
     - BUFx12f_ASAP7_75t_L behind three BUFx4_ASAP7_75t_L
     - 259.902, 53.730

The gated tree below the buffer region's gate spans all eight buffer SRAMs and comes out deeper than the top tap's
tree, so the flow puts delay buffers ahead of the top tap until both trees' leaves arrive together. Each SRAM clock
pin has a buffer of its own, fed two levels above its controller's flops, or three where the SRAM would otherwise
take its clock less than 30 ps ahead of the flops that write it and would still stay within 45 ps of the gated
tree's leaves at placement (routed SRAM clocks come 25 to 42 ps earlier). An SRAM whose clock then still comes more
than 25 ps before the mean arrival at the gated tree's leaf buffers is fed one level lower, from the net above the
leaf buffer nearest it, to keep the core_clk skew within its target. On release_10 this moved the two tracker
SRAMs, u_tx_buffer1, u_tx_buffer2, u_rx_buffer1, u_rx_buffer2 and u_rx_buffer3. Each gate's enable comes from a
flop beside it, and test_mode holds every gate open in scan shift.

.. list-table:: core_clk arrival in ps (release_10, 8484686, ``make trunk-latencies``)
   :header-rows: 1

   * - tap
     - slow, latest
     - fast, earliest
   * - root buffer output
     - 33.3
     - 14.6
   * - centre buffer output
     - 74.8
     - 37.9
   * - branch outputs, west and east
     - 136.3, 137.0
     - 76.1, 76.5
   * - lane clock pins
     - 169.4 to 170.7
     - 95.6 to 96.5
   * - lane gate outputs
     - 190.5 to 191.8
     - 105.5 to 106.4
   * - buffer region gate output
     - 122.2
     - 60.2
   * - top tap buffer output
     - 202.7
     - 100.7
   * - earliest sink
     - 315.2
     - 162.9
   * - latest sink
     - 409.0
     - 228.4

Against the specification's budgets, the lane gate outputs come at most 191.8 ps after the pin (260 ps), the
four lane clock pins lie within 1.3 ps (15 ps), and the latest sink arrives at 409.0 ps (595 ps). Each corner is
timed flat, with the lanes' netlists and parasitics, in a session of its own, under 5% early and late derates.
The earliest sink in the table is the sink with the earliest early arrival at each corner, u_tx_buffer3's SRAM
clock pin at both corners. The clock target check (``make checks``) gives 93.8 ps of skew over all sinks at the
slow corner, from u_tx_buffer3's SRAM clock pin at 315.2 ps to the latest sink, a flop of u_rx_buffer0. That is
within the 100 ps target but 13.8 ps over the 80 ps budget.
