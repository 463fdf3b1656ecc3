core_clk trunk
==============

core_clk enters the quad at the north pin (x 272.172 um, M5) and reaches the four lanes and the top through an
H-tree that the flow builds by hand before any clock tree. Five LVT buffers form the tree, and five clock gates
hang below it: one in each lane beside its clock pin, and the buffer region's gate in the spine channel. The
tree's branches are equal by construction, so the four lane clock pins take core_clk together, and the top's
own trees are built below its taps afterwards.

.. figure:: images/ecrins_spl_trunk.png

   The trunk over the finished quad built at e71baf2: M7 in blue, M6 in orange, lower layers in grey, trunk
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

.. list-table:: Trunk buffers (finished quad built at e71baf2)
   :header-rows: 1

   * - instance
     - cell
     - place (um)
     - drives
   * - core_clk_trunk_root_buffer
     - BUFx12f_ASAP7_75t_L
     - 272.160, 154.170
     - the centre buffer
   * - core_clk_trunk_centre_buffer
     - BUFx16f_ASAP7_75t_L
     - 278.856, 62.910
     - both branch buffers, the buffer region's gate and the top tap's delay chain
   * - core_clk_trunk_west_buffer
     - BUFx12f_ASAP7_75t_L
     - 140.616, 62.910
     - u_lane0 and u_lane1 core_clk pins
   * - core_clk_trunk_east_buffer
     - BUFx12f_ASAP7_75t_L
     - 417.096, 62.910
     - u_lane2 and u_lane3 core_clk pins
   * - core_clk_top_tap_buffer
     - BUFx12f_ASAP7_75t_L, after four BUFx4_ASAP7_75t_L
     - 278.856, 63.180
     - the tree of the tracker, register block, host streams and the buffer gate's enable

The gated tree below the buffer region's gate spans all eight buffer columns and comes out deeper than the top
tap's tree, so the flow delays the top tap by four LVT buffers until the leaves of both trees arrive together.
Each SRAM clock pin has a buffer of its own, fed two tree levels above its controller's flops, so the SRAM
takes its clock about one buffer early and its 25 fF pin loads no leaf.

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

The table gives the rising core_clk arrival at each tap of the finished quad built at e71baf2, read flat with
the lanes' netlists and parasitics under the quad's constraints. Each corner is a session of its own, and each
gives the latest arrival with the 5% late derate and the earliest with the 5% early derate. ``make
trunk-latencies BUILD=folder`` prints the same table from any finished build.

.. list-table:: core_clk arrival (ps)
   :header-rows: 1

   * - tap
     - slow, latest
     - slow, earliest
     - fast, latest
     - fast, earliest
   * - root buffer output
     - 34.1
     - 28.2
     - 17.5
     - 14.9
   * - centre buffer output
     - 78.8
     - 67.1
     - 46.6
     - 40.1
   * - west branch output
     - 149.2
     - 129.2
     - 97.2
     - 84.9
   * - east branch output
     - 141.9
     - 122.7
     - 91.3
     - 79.5
   * - lane 0 gate input
     - 185.7
     - 160.9
     - 122.9
     - 107.3
   * - lane 1 gate input
     - 182.7
     - 158.3
     - 119.9
     - 104.6
   * - lane 2 gate input
     - 175.0
     - 151.2
     - 113.8
     - 99.0
   * - lane 3 gate input
     - 175.1
     - 151.3
     - 113.9
     - 99.1
   * - lane 0 gate output
     - 207.0
     - 178.6
     - 134.7
     - 117.3
   * - lane 1 gate output
     - 204.0
     - 175.9
     - 131.7
     - 114.6
   * - lane 2 gate output
     - 196.2
     - 168.8
     - 125.6
     - 109.0
   * - lane 3 gate output
     - 196.3
     - 168.9
     - 125.7
     - 109.1
   * - buffer region gate output
     - 110.2
     - 93.7
     - 64.5
     - 55.5
   * - top tap buffer output
     - 230.4
     - 201.3
     - 131.8
     - 116.0
   * - earliest sink (u_rx_buffer3's SRAM clock pin)
     - 331.6
     - 287.7
     - 196.6
     - 171.8
   * - latest sink (a tracker flop)
     - 403.9
     - 350.5
     - 239.1
     - 208.3

A lane's gate stands about 25 ps of wire inside its clock pin at the slow corner. At the pins themselves the
flow's trunk report, which times the quad with the lane's timing view, gives 150.3 to 160.1 ps at the slow
corner, a spread of 9.8 ps, against the budget of 175 ps with the four within 15 ps. Every gate output is within
its 230 ps budget (207.0 ps at most), the latest sink is within 555 ps, and the skew over all sinks at the slow
corner is 72.3 ps against 80 ps.
