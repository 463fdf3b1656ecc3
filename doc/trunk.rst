core_clk trunk
==============

core_clk enters at the north pin (x 273.612 um, M5) and reaches the four lanes and the top through an H-tree that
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

.. list-table:: Trunk buffers (release_8, d641b1b)
   :header-rows: 1

   * - instance
     - cell
     - place (um)
   * - core_clk_trunk_root_buffer
     - BUFx12f_ASAP7_75t_L
     - 273.564, 154.170
   * - core_clk_trunk_centre_buffer
     - BUFx16f_ASAP7_75t_L
     - 274.698, 62.910
   * - core_clk_trunk_west_buffer, _east_buffer
     - BUFx12f_ASAP7_75t_L
     - 137.322 and 412.074, 62.910
   * - core_clk_top_tap_buffer
     - BUFx12f_ASAP7_75t_L behind three BUFx4_ASAP7_75t_L
     - 274.698, 63.180

The gated tree below the buffer region's gate spans all eight buffer SRAMs and comes out deeper than the top
tap's tree, so the flow puts delay buffers ahead of the top tap until both trees' leaves arrive together. Each
SRAM clock pin has a buffer of its own, fed two levels above its controller's flops, or three where the SRAM
would otherwise take its clock less than 30 ps ahead of the flops that write it and would still stay within 45 ps
of the gated tree's leaves at placement (routed SRAM clocks come 25 to 42 ps earlier). An SRAM whose clock then
still comes more than 25 ps before the mean arrival at the gated tree's leaf buffers is fed one level lower, from
the net above the leaf buffer nearest it, to keep the core_clk skew within its target. On release_8 this moved the
four inner frame buffer SRAMs (u_tx_buffer1, u_tx_buffer2, u_rx_buffer1 and u_rx_buffer2) and the two tracker
SRAMs. Each gate's enable comes from a flop beside it, and test_mode holds every gate open in scan shift.

.. list-table:: core_clk arrival in ps (release_8, d641b1b, ``make trunk-latencies``)
   :header-rows: 1

   * - tap
     - slow, latest
     - fast, earliest
   * - root buffer output
     - 33.2
     - 14.6
   * - centre buffer output
     - 75.2
     - 38.1
   * - branch outputs, west and east
     - 138.9, 141.4
     - 78.0, 79.8
   * - lane clock pins
     - 174.0 to 178.1
     - 99.1 to 102.3
   * - lane gate outputs
     - 195.4 to 199.5
     - 109.1 to 112.3
   * - buffer region gate output
     - 114.2
     - 56.9
   * - top tap buffer output
     - 199.4
     - 99.9
   * - earliest sink (a frame buffer flop)
     - 328.2
     - 165.6
   * - latest sink
     - 415.6
     - 223.3

Against the specification's budgets, the lane gate outputs come at most 199.5 ps after the pin (260 ps), the
four lane clock pins lie within 4.1 ps (15 ps), and the latest sink arrives at 415.6 ps (595 ps). Each corner is
timed flat, with the lanes' netlists and parasitics, in a session of its own, under 5% early and late derates.
The earliest sink in the table is the sink with the earliest early arrival at each corner, a flop of u_tx_buffer2
at the slow corner and of u_rx_buffer1 at the fast corner. The skew over all sinks at the slow corner is 90.0 ps,
from u_tx_buffer3's SRAM clock pin at 325.6 ps to the latest sink (clock target check, ``make checks``), within
the 100 ps target but above the 80 ps budget.
