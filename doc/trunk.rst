core_clk trunk
==============

core_clk enters at the north pin (x 273.516 um, M5) and reaches the four lanes and the top through an H-tree that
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

.. list-table:: Trunk buffers (release_7, ce60711)
   :header-rows: 1

   * - instance
     - cell
     - place (um)
   * - core_clk_trunk_root_buffer
     - BUFx12f_ASAP7_75t_L
     - 273.510, 154.170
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
of the gated tree's leaves at placement (routed SRAM clocks come 25 to 42 ps earlier). Each gate's enable comes from
a flop beside it, and test_mode holds every gate open in scan shift.

.. list-table:: core_clk arrival in ps (release_7, ce60711, ``make trunk-latencies``)
   :header-rows: 1

   * - tap
     - slow, latest
     - fast, earliest
   * - root buffer output
     - 33.6
     - 14.8
   * - centre buffer output
     - 75.5
     - 38.3
   * - branch outputs, west and east
     - 140.3, 138.9
     - 78.8, 77.4
   * - lane clock pins
     - 175.3 to 176.9
     - 99.5 to 101.2
   * - lane gate outputs
     - 196.7 to 198.3
     - 109.6 to 111.2
   * - buffer region gate output
     - 117.9
     - 58.4
   * - top tap buffer output
     - 199.6
     - 100.0
   * - earliest sink (an SRAM clock pin)
     - 333.0
     - 172.6
   * - latest sink
     - 408.5
     - 224.7

Against the specification's budgets, the lane gate outputs come at most 198.3 ps after the pin (260 ps), the
four lane clock pins lie within 1.6 ps (15 ps), and the latest sink arrives at 408.5 ps (595 ps), 75.5 ps after
the earliest. Each corner is timed flat, with the lanes' netlists and parasitics, in a session of its own,
under 5% early and late derates.
