core_clk trunk
==============

core_clk enters the quad at the north pin (x 272.268 um, M5) and reaches the four lanes and the top through an
H-tree that the flow builds by hand before any clock tree. Five LVT buffers form the tree, and five clock gates
hang below it: one in each lane beside its clock pin, and the buffer region's gate in the spine channel. The
tree's branches are equal by construction, so the four lane clock pins take core_clk together, and the top's
own trees are built below its taps afterwards.

.. figure:: images/ecrins_spl_trunk.png

   The trunk over the release build (release_1, a38bc33): M7 in blue, M6 in orange, lower layers in grey, trunk
   buffers in white, the buffer region's gate in magenta and the core_clk pin in red. Lanes are outlined in
   green and SRAMs in yellow.

Structure
---------

The root buffer sits under the pin and drives one M7 wire down the centre of the die to the spine channel
between the lanes and the buffer band. There the centre buffer drives the two branch buffers, the buffer
region's gate and the top's tap. Each branch buffer stands midway between the clock pins of two lanes and
reaches them along M6 over the lanes' north edges. The four trunk nets (core_clk_trunk_root, _centre, _west
and _east) carry a rule of double width and spacing and are routed on M6 and M7, with lower layers only at the
pins. Timing repair leaves the trunk nets and buffers alone.

.. list-table:: Trunk buffers (release build, release_1, a38bc33)
   :header-rows: 1

   * - instance
     - cell
     - place (um)
     - drives
   * - core_clk_trunk_root_buffer
     - BUFx12f_ASAP7_75t_L
     - 272.268, 154.170
     - the centre buffer
   * - core_clk_trunk_centre_buffer
     - BUFx16f_ASAP7_75t_L
     - 276.372, 62.910
     - both branch buffers, the buffer region's gate and the top tap's delay chain
   * - core_clk_trunk_west_buffer
     - BUFx12f_ASAP7_75t_L
     - 138.132, 62.910
     - u_lane0 and u_lane1 core_clk pins
   * - core_clk_trunk_east_buffer
     - BUFx12f_ASAP7_75t_L
     - 414.612, 62.910
     - u_lane2 and u_lane3 core_clk pins
   * - core_clk_top_tap_buffer
     - BUFx12f_ASAP7_75t_L, after three BUFx4_ASAP7_75t_L
     - 276.372, 63.180
     - the tree of the tracker, register block, host streams and the buffer gate's enable

The gated tree below the buffer region's gate spans all eight buffer columns and comes out deeper than the top
tap's tree, so the flow adds LVT delay buffers ahead of the top tap until the leaves of both trees arrive
together. In the release build the tree stage added three (core_clk_top_delay1_buffer to
core_clk_top_delay3_buffer, placed at x 278.370 to 282.366 um beside the tap buffer), which moved the top tap's
leaves from 283.3 to 370.7 ps on the stage's estimates, against 384.3 ps below the buffer gate. Each SRAM clock
pin has a buffer of its own, fed two tree levels above its controller's flops, so the SRAM takes its clock about
one buffer early and its 25 fF pin loads no leaf.

.. list-table:: Clock gates
   :header-rows: 1

   * - gate
     - cell
     - enable
     - closed when
   * - u_laneL/u_link_state.u_gate.u_cell, one per lane
     - ICGx2_ASAP7_75t_L
     - last stage of the lane's link-state chain (link_up)
     - the lane's link is down
   * - u_clock_reset.u_buffer_gate.u_cell
     - ICGx2_ASAP7_75t_L
     - from the ungated clock and reset unit
     - every link is down and every frame buffer is empty

Each enable comes from a flop placed beside its gate. test_mode holds every gate open in scan shift.

Measured latencies
------------------

The table gives the rising core_clk arrival at each tap of the release build (release_1, a38bc33), read flat
with the lanes' netlists and parasitics under the quad's constraints by ``make trunk-latencies``. Each corner is
a session of its own, and each gives the latest arrival with the 5% late derate and the earliest with the 5%
early derate. The same target prints this table from any finished build (``make trunk-latencies
BUILD=folder``).

.. list-table:: core_clk arrival (ps)
   :header-rows: 1

   * - tap
     - slow, latest
     - slow, earliest
     - fast, latest
     - fast, earliest
   * - root buffer output
     - 34.0
     - 28.1
     - 17.5
     - 14.9
   * - centre buffer output
     - 77.8
     - 66.1
     - 45.9
     - 39.6
   * - west branch output
     - 148.5
     - 128.5
     - 96.9
     - 84.6
   * - east branch output
     - 151.6
     - 131.3
     - 99.8
     - 87.2
   * - lane 0 gate input
     - 183.3
     - 158.7
     - 120.9
     - 105.5
   * - lane 1 gate input
     - 182.7
     - 158.2
     - 120.3
     - 104.9
   * - lane 2 gate input
     - 185.3
     - 160.4
     - 122.6
     - 107.0
   * - lane 3 gate input
     - 186.1
     - 161.2
     - 123.4
     - 107.7
   * - lane 0 gate output
     - 204.5
     - 176.3
     - 132.7
     - 115.4
   * - lane 1 gate output
     - 203.9
     - 175.7
     - 132.1
     - 114.9
   * - lane 2 gate output
     - 206.4
     - 177.9
     - 134.3
     - 117.0
   * - lane 3 gate output
     - 207.2
     - 178.7
     - 135.2
     - 117.7
   * - buffer region gate output
     - 110.9
     - 94.3
     - 65.3
     - 56.3
   * - top tap buffer output
     - 203.3
     - 177.2
     - 115.7
     - 101.6
   * - earliest sink (u_tx_buffer1's SRAM clock pin)
     - 324.8
     - 281.5
     - 195.1
     - 170.2
   * - earliest flop (u_tx_buffer2.credit_due[4])
     - 343.1
     - 294.3
     - 204.9
     - 177.5
   * - latest sink (u_tracker.response_data[60])
     - 379.7
     - 327.6
     - 231.7
     - 201.3

A lane's gate stands about 25 ps of wire inside its clock pin at the slow corner. At the pins themselves the
flow's trunk report of the release build, which times the quad with the lane's timing view, gives 157.5 to
160.8 ps at the slow corner, a spread of 3.3 ps, against the budget of 175 ps with the four within 15 ps. The
clock target check (``make checks``) on the same build gives 110.9 ps to the buffer region's gate output and
209.5 to 212.8 ps to the lane gate outputs, within the 230 ps budget. The latest sink arrives at 379.7 ps, within
555 ps, and the skew over all sinks at the slow corner is 54.9 ps against 80 ps.
