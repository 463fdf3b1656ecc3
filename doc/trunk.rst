core_clk trunk
==============

core_clk reaches the four lanes and the top through a trunk that the flow builds by hand before any clock tree.
The trunk is an H-tree of four LVT buffers on M6 and M7, with double width and spacing on every trunk net. Its
branches are equal by construction, so the four lane clock pins take core_clk at the same time, and the trees of
the top are built below its taps afterwards.

Structure
---------

The root buffer sits under the north core_clk pin and drives one net down the centre of the die to the spine
channel between the lanes and the buffer band. There the centre buffer drives the two branch buffers, the buffer
region's gate and the top's own tap. Each branch buffer stands midway between the clock pins of two lanes, so the
two wires from it are equally long.

.. list-table:: Trunk buffers in the finished quad
   :header-rows: 1

   * - buffer
     - cell
     - place (um)
     - drives
   * - core_clk_trunk_root_buffer
     - BUFx12f, LVT
     - 272.2, 154.2
     - the centre buffer
   * - core_clk_trunk_centre_buffer
     - BUFx16f, LVT
     - 278.9, 62.9
     - both branch buffers, the buffer region's gate and the top tap
   * - core_clk_trunk_west_buffer
     - BUFx12f, LVT
     - 140.6, 62.9
     - u_lane0 and u_lane1 core_clk pins
   * - core_clk_trunk_east_buffer
     - BUFx12f, LVT
     - 417.1, 62.9
     - u_lane2 and u_lane3 core_clk pins
   * - core_clk_top_tap_buffer
     - BUFx12f, LVT, after four BUFx4 delay buffers
     - 278.9, 63.2
     - the tree of the tracker, register block, host streams and the buffer gate's enable

The trunk nets are marked so that timing repair leaves them alone, and the flow places the trunk buffers from
the positions of the pins, so the same script serves any lane outline.

Taps
----

Each lane tree starts at the lane's own gate, beside its clock pin, and is built when the lane is built. The top
builds two trees of its own, one below the buffer region's gate and one below the top tap. The gated tree spans
all eight buffer columns and comes out deeper than the top tap's, so the flow delays the top tap by LVT buffers
until the leaves of both trees arrive together. The lanes' registers sit at about the same depth behind their
pins.

Each SRAM clock pin has a buffer of its own, fed two tree levels above the flops of its controller. The SRAM then
takes its clock about one buffer ahead of those flops, which helps its inputs meet their 50 ps of hold without a
buffer on each input. No SRAM pin loads a leaf of the tree, because each pin is 25 fF.

Measured latencies
------------------

The figures below come from the finished quad of run quad_route_7 (flow at 8d048dd, with the 201-row lane), at
the slow corner with extracted parasitics and the 5% late derate, as the project's clock target script
(``make clock-targets``) measures them.

.. list-table:: Trunk and tree latencies
   :header-rows: 1

   * - segment
     - measured
     - budget
     - target
   * - core_clk port to each lane clock pin
     - 150.3 to 160.1 ps, spread 9.8 ps
     - 175 ps, within 15 ps
     -
   * - port to the buffer region's gate output
     - 110.2 ps
     - 230 ps
     - 260 ps
   * - port to each lane gate's output
     - 201.8 to 211.7 ps
     - 230 ps
     - 260 ps
   * - port to the latest core_clk sink
     - 403.9 ps
     - 555 ps
     - 595 ps
   * - skew over all core_clk sinks, both levels
     - 72.3 ps
     - 80 ps
     - 100 ps
   * - tx_clk port to the latest sink, and skew
     - 288.8 ps, 25.4 ps
     - 550 ps, 80 ps
     - 595 ps, 100 ps
   * - rx_clkL port to the latest sink, and skew
     - 159.1 ps, 6.1 ps
     - 310 ps, 60 ps
     - 350 ps, 80 ps

The lane figures behind the lane clock pins come from the lane's own extraction, read into the quad by the
lane's parasitics, so they are not estimates.
