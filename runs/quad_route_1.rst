First quad clock trunk and route
================================

The quad's core_clk trunk is an H-tree of LVT buffers. A root buffer under the north pin drives a centre buffer in
the spine channel, which drives one branch buffer midway between each pair of lane clock pins, the buffer region's
gate and the top's own tap. The trunk nets have double width and spacing and are held to M6 and M7. The trees below
the gate, below the top tap, and of tx_clk and rx_clk0 to rx_clk3 are built on those nets alone, so the trunk is not
buffered again.

The first tree left 347 ps of core_clk skew and missed hold by 105 ps. The SRAM clock pins had been hung on the net
one level above their controllers' leaf buffers, and each pin loads 25 fF, so two SRAMs on one such net gave it slews
of 266 ps::

    [WARNING CTS-0915] ... The worst is at clknet_4_3__f__08127_: slews of 266 and 252 ps, a pulse of 414 ps.

Each SRAM now has a clock buffer of its own beside its clock pin, fed two levels above its controllers, which puts
it about one buffer ahead of their flops. The latest register then came 360 ps after the pin instead of 473 ps.

The gated tree spans every buffer column and came out 85 ps deeper than the top tap's tree, which the clock
target script read as 113 ps of skew over all core_clk sinks. The tap is now delayed by LVT buffers until its
leaves meet the gated ones (three buffers, 295 to 383 ps against 380 ps).

Routing failed in two ways before it closed. The lane's abstract put one M5 obstruction over the whole lane, its
edge pins included, and the quad's router stopped near 3,300 violations, all on the lanes' north and south edges.
A script now cuts a window around each edge pin out of the abstract's obstructions (0c12dfd), which left 9, then
one once the windows reached past the wire ends. That last one lay between the two tracker SRAMs, which abutted: a
wire to the upper SRAM's corner pin broke the wide-metal spacing to the lower one's obstruction. They now stand four
rows apart (ae9a852). Routing and finishing also read their constraints with ideal clocks until a9d1418.

.. list-table:: Before and after, on a clean copy of the repository
   :header-rows: 1

   * - run
     - change
     - core_clk latest sink (ps)
     - router violations
     - setup WNS (ps)
     - worst hold slack (ps)
   * - quad_route_1
     - first tree, SRAMs on leaf parents
     - 473
     - not routed
     - -100.9 before repair
     - -104.9 before repair
   * - quad_route_2
     - SRAM clock buffers, lane abstract as written
     - 366
     - 3,348
     - 0
     - timed on global routes
   * - quad_route_3
     - pin windows in the lane abstract
     - 366
     - 1
     - 0
     - 2.8
   * - quad_route_4
     - tracker SRAMs apart, top tap delayed
     - 383
     - 0
     - 0
     - 12.7

quad_route_4 is extracted at the slow and fast corners, with its worst setup slack at +38.4 ps. Its trunk measured
143.3, 143.1, 143.0 and 142.9 ps to the four lane clock pins at the slow corner with the late derate, and 115.3 ps
to the buffer region gate's output. The hold repair after the tree added 3,609 buffers, most of them on the host
and register port inputs and at the lane boundaries. The quad's own sign-off had not run on these layouts when
this was written. quad_route_5 in the run table is the same flow built in the repository at ae9a852.

The whole sign-off of quad_route_5 failed electrical on one net. test_mode reached the four lanes, the gates and
the reset logic through one port buffer, because repair passes over nets under case analysis::

    fail slew/func/SS: 10 pins over; worst u_lane3/test_mode 0.5815 ns (at most 0.3199), u_lane2/test_mode 0.537 ns

Placement now repairs once more with the case analysis of test_mode and scan_en lifted, cutting wires at 150 um
and keeping 30% of each slew limit in hand (8d048dd). Lifting it alone was not enough, since the routed wires read
up to 366 ps where the placement estimate had passed. The quad around the 201-row lane (quad_route_7) then had no
slew, load or fanout violation after routing.

.. list-table:: The quad around the 201-row lane
   :header-rows: 1

   * - run
     - change
     - router violations
     - worst hold slack (ps)
     - slew violations
     - lane pin spread (ps)
     - core_clk skew (ps)
   * - quad_route_6
     - lane and quad band at 201 rows (db24e7f)
     - 0
     - 7.2
     - 2
     - 7.1
     -
   * - quad_route_7
     - test control wires repaired (8d048dd)
     - 0
     - 11.3
     - 0
     - 9.8
     - 72.3
