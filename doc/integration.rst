Ecrins-SPL integration notes
============================

Ecrins-SPL is one quad of a SAS and SATA initiator link and port layer, a hard block of 517.536 by 147.69 um in
ASAP7 with four hardened lanes and ten SRAMs. The storage controller places four quads for its 16 ports, each
between a four-lane SerDes on its south side and the protocol engine on its north side. These notes give you what
you need to place and connect the four quads. The ports, registers and protocol are specified in the interface
document (Ecrins-SPL interface), and the design in the specification (Ecrins-SPL specification).

Release 1.5 keeps the floorplan of release 1.4, which arranges the top by data flow as release 1.3 does. Each
lane's cluster, its two frame buffers with their SRAMs, stands above that lane, and the centre between the clusters
holds the host ports' logic, the tracker, the register block and the clock and reset unit (specification, Clusters
and the centre, and Floorplan). The frame FIFOs hold 32 entries in place of release 1.3's 48, and the lane's
outline and the quad's are derived from that depth. Release 1.5 changes only the lane's RTL, in how a lane answers
a BREAK (interface document, Opening a connection), so the outline and the lanes' places are those of release 1.4,
while the pin placer has moved most pins of both edges. The pins sit beside the quad's M5 straps, which come every
5.4 um (see PHY views).

Every figure below that was measured names its source. Most come from the release 1.5 build, called release_10
below, begun at 7fb6eb1 and finished with the quad's ECO stage at 8484686. They were taken on the finished build
with ``make integration-figures`` (pin map, supply pins and scan chains), ``make checks`` (scan chains and clock
targets), ``make handoff`` (port reference registers and mean clock arrivals), ``make handoff-check`` (the hand-off
constraints timed on the quad) and ``make integration-check`` (the SerDes and quad timed together). The quad's
power and static drop are sign-off's figures and are given with their runs.

Placement
---------

Place each quad in orientation R0, with its south edge against its SerDes and its north edge towards the
protocol engine. Lane 0 is then at the west end and lane 3 at the east end, in the SerDes's lane order, and the
SerDes abstract (below), generated from the same DEF, faces the quad pin for pin. A mirrored quad would reverse
the lane order against the SerDes, and the views do not cover that.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - value
   * - size
     - 517.536 by 147.69 um (76,434.9 um2), origin at the south-west corner
   * - lanes
     - u_lane0 to u_lane3 at x 5.184, 134.016, 262.800 and 391.584 um, y 3.24 um, each 120.798 by 44.82 um
   * - rows
     - 547 rows of 0.27 um from the south edge to the north edge, 0.108 um inside the west and east edges
   * - layers used by the quad
     - M1 to M7 over the whole outline
   * - abstract
     - ``ecrins_spl.lef`` of the hand-off, which blocks M1 to M7 over the outline except the M5 pin windows

The chip routes over a quad only on M8 and M9. No pin lies on the west or east edge. Two quads side by side
have not been checked for DRC across their common edge, so leave a channel between neighbours unless the chip's
DRC of the abutted pair is clean. The quad's DRC was run on the quad alone, so any halo around it is set by the
chip's own rules.

Pins
----

Every signal pin is a 0.024 by 0.084 um shape on M5 that touches the south or the north edge. The table gives the
centre x of each pin, or the range of a bus, as read from the DEF of release_10 by
``make integration-figures``. The bits of a bus are not in bit order along the edge, so take the exact place of
each bit from the hand-off abstract or from the SerDes abstract, which ``make phy-views`` regenerates from the
same DEF.

.. list-table:: South edge, M5, x in um
   :header-rows: 1

   * - port
     - dir
     - bits
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - rx_clk0 to rx_clk3
     - in
     - 1
     - 34.188
     - 163.020
     - 291.756
     - 420.588
   * - phy_rxL_data
     - in
     - 32
     - 34.860 to 50.124
     - 163.884 to 178.956
     - 292.620 to 307.692
     - 421.452 to 436.524
   * - phy_rxL_k
     - in
     - 4
     - 50.796 to 51.084
     - 179.820 to 180.108
     - 308.556 to 308.844
     - 437.388 to 437.676
   * - phy_rxL_valid
     - in
     - 1
     - 52.140
     - 180.588
     - 309.324
     - 438.156
   * - phy_rxL_ready
     - in
     - 1
     - 59.532
     - 188.364
     - 317.100
     - 446.316
   * - rx_rst_n0 to rx_rst_n3
     - in
     - 1
     - 63.084
     - 191.436
     - 320.652
     - 449.484
   * - phy_txL_data
     - out
     - 32
     - 69.228 to 78.060
     - 198.060 to 206.892
     - 326.316 to 335.628
     - 455.628 to 464.460
   * - phy_txL_valid
     - out
     - 1
     - 70.092
     - 198.924
     - 327.756
     - 456.012
   * - phy_txL_k
     - out
     - 4
     - 72.396 to 89.964
     - 201.228 to 218.220
     - 329.964 to 346.956
     - 458.796 to 475.788

tx_clk (x 261.612 um) and tx_rst_n (x 261.132 um) sit on the south edge between lanes 1 and 2. The pins come in
the same order along the edge in every lane, but their places within the lane differ slightly from lane to lane,
because the pin placer sets each lane's pins on its own.

.. list-table:: North edge, M5
   :header-rows: 1

   * - port
     - dir
     - bits
     - x (um)
   * - scan_in[8:0]
     - in
     - 9
     - 207.180 to 310.284
   * - m_axis_tdata
     - out
     - 64
     - 219.852 to 235.884
   * - m_axis_tkeep
     - out
     - 8
     - 225.804 to 235.692
   * - m_axis_tready
     - in
     - 1
     - 233.004
   * - m_axis_tvalid
     - out
     - 1
     - 233.100
   * - m_axis_tlast
     - out
     - 1
     - 233.292
   * - m_axis_tuser
     - out
     - 1
     - 233.484
   * - m_axis_tid
     - out
     - 2
     - 234.444 to 234.540
   * - reg_wdata
     - in
     - 32
     - 239.628 to 266.700
   * - reg_req
     - in
     - 1
     - 241.548
   * - reg_ack
     - out
     - 1
     - 242.220
   * - reg_rdata
     - out
     - 32
     - 244.716 to 287.532
   * - scan_out[8:0]
     - out
     - 9
     - 254.220 to 264.396
   * - core_clk
     - in
     - 1
     - 257.772
   * - reg_irq
     - out
     - 1
     - 264.780
   * - reg_we
     - in
     - 1
     - 266.796
   * - reg_addr
     - in
     - 12
     - 266.988 to 281.004
   * - s_axis_tdata
     - in
     - 64
     - 269.196 to 362.124
   * - s_axis_tready
     - out
     - 1
     - 270.540
   * - s_axis_tvalid
     - in
     - 1
     - 270.636
   * - s_axis_credit
     - out
     - 4
     - 271.020 to 277.260
   * - s_axis_tlast
     - in
     - 1
     - 271.116
   * - s_axis_tdest
     - in
     - 2
     - 271.212 to 271.404
   * - core_rst_n
     - in
     - 1
     - 272.364
   * - test_mode
     - in
     - 1
     - 276.684
   * - scan_en
     - in
     - 1
     - 288.588
   * - s_axis_tkeep
     - in
     - 8
     - 352.908 to 362.220
   * - s_axis_tuser
     - in
     - 1
     - 360.012

The pin placer sets the north pins within the interval that the floorplan gives each group, and their places
follow the netlist and the floorplan, so take them from this release's abstract. A bus may spread over much of
its interval (scan_in and s_axis_tdata each span about 100 um).

Every port meets a buffer inside the quad before any lane pin.

Clocks
------

All clocks are asynchronous to each other, and the quad synchronizes every crossing itself. The insertion is
given from the clock pin to the registers, latest at the slow corner with the 5% late derate and earliest at the
fast corner with the 5% early derate.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - pin
     - insertion, measured
     - skew, measured
   * - core_clk
     - 833 ps
     - chip PLL
     - north, x 257.772 um
     - latest 409.0 ps
     - 93.8 ps at the slow corner
   * - tx_clk
     - 1667 ps
     - SerDes transmit PLL, spread spectrum allowed
     - south, x 261.612 um
     - latest 287.2 ps
     - 25.8 ps
   * - rx_clk0 to rx_clk3
     - 1667 ps
     - recovered by SerDes lane L
     - south, with lane L
     - latest 149.0 ps
     - 4.6 ps

The insertion and skew figures come from the clock target check (``make checks``) on release_10, read flat with
the lanes' parasitics at the slow corner. The core_clk skew runs from u_tx_buffer3's SRAM clock pin at 315.2 ps to
the latest sink, a flop of u_rx_buffer0, at 409.0 ps. It is within the specification's 100 ps target but 13.8 ps
over its 80 ps budget. The earliest core_clk arrival at the fast corner is 162.9 ps, also at u_tx_buffer3's SRAM
clock pin (``make trunk-latencies``).

The host-stream and register neighbours balance their core_clk against the mean arrival at the quad's own
registers, from which those port budgets count. ``make handoff`` gives it on release_10:

.. list-table:: Mean core_clk arrival at the quad's own registers (7,643 registers, midway between early and late)
   :header-rows: 1

   * - corner
     - mean arrival
   * - slow
     - 327.5 ps
   * - fast
     - 193.7 ps

The quad has no flop of its own on tx_clk or rx_clk0 to rx_clk3, because every register of those domains is in a
lane. Its only tx_clk registers are the three lockup latches of the tx_clk scan chain, from which the tx_clk port
budgets count (see Port budgets). Its core_clk trunk is described in the core_clk trunk document.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - pin
     - domain
     - what it resets
   * - core_rst_n
     - north, x 272.364 um
     - core_clk
     - register block, tracker, frame buffers, host logic, every lane's core logic, and every lane's link
   * - tx_rst_n
     - south, x 261.132 um
     - tx_clk
     - transmit path and transmit FIFO of every lane, and every lane's link
   * - rx_rst_n0 to rx_rst_n3
     - south, with lane L
     - rx_clkL
     - receive path and receive FIFO of lane L, and lane L's link

Each reset is active low, may be asserted at any time without regard to its clock, and is released inside the
quad through a two-flop synchronizer of its own domain. The resets may be released in any order and at any time.
A dual-clock FIFO is reset as one unit from either side, and neither side moves data until both sides are out of
reset. At power-up, assert all of them while the clocks run and hold them for at least 16 tx_clk cycles, as the
reset check does (a shorter pulse is not checked). After core_rst_n is released, the host and register ports
stay held off for at most 264 core_clk cycles while the tracker clears. The interface document states what each
reset alone does.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the quad (max, min)
     - counted from
   * - phy_rxL_* inputs
     - rx_clkL
     - 750 ps, 0 ps (data valid 750 ps after the clock)
     - the rx_clkL edge at the quad's pin
   * - phy_txL_* outputs
     - tx_clk
     - 830 ps, 0 ps
     - the tx_clk arrival at one of the quad's tx_clk lockup latches
   * - m_axis_*, s_axis_*
     - core_clk
     - 330 ps, 0 ps, in and out
     - the mean core_clk arrival at the quad's own flops
   * - reg_*
     - core_clk
     - 460 ps, 0 ps, in and out
     - the mean core_clk arrival at the quad's own flops
   * - scan_in, scan_out
     - each chain's clock
     - a tenth of the period
     - as the ports of that clock

Sign-off and the hand-off constraints count each budget from the clock pin of the quad's register whose arrival is
nearest the mean arrival of that clock's flops and latches, each taken midway between early and late with the lanes
and SRAMs left out, and choose that register at each corner. The quad's only tx_clk registers are the lockup
latches u_lane1_lockup_4, u_lane2_lockup_4 and u_lane3_lockup_4, and the phy_txL, scan_in[4] and scan_out[4]
budgets count from one of them, about 250 ps down the tx_clk tree at the slow corner. rx_clk0 to rx_clk3 reach no
register of the quad, and their budgets count from the clock edge at the pin. The layout flow counts from the same
kind of register in every stage from the clock tree on, so that it repairs the port paths that sign-off judges. Its
stages hold the slow and fast corners together, so the flow takes the register whose worst distance from its
corner's mean is least, and each stage summary names the register of every clock. For tx_clk that is one of the
three lockup latches, where release 1.2's flow counted from the tx_clk pin. Before the clock tree, with ideal
clocks, every budget counts from its clock's pin as before. The neighbour's drivers are taken as BUFx2_ASAP7_75t_R,
and each output as loaded with 4 fF. The clock uncertainty is 25 ps on core_clk and 50 ps on the other clocks for
setup, and 10 ps for hold.

Hand-off constraints
--------------------

The hand-off holds one SDC file for each level, mode and corner (``ecrins_spl_MODE_CORNER.sdc`` and
``spl_lane_MODE_CORNER.sdc``, for func and shift at slow, typical and fast). Each is written from the sign-off
constraints read on the finished layout at that corner, with every delay as a number. Every port delay of a clock
that reaches a register of the level carries a ``-reference_pin`` on the register described under Port budgets,
and the comment at the head of the file names that register for each clock with its arrival. Time each corner
with its own file, because the register and its arrival change with the corner. The hand-off takes both levels
from the build's own final layouts.

.. list-table:: Quad port reference registers, the same in both modes (make handoff on release_10)
   :header-rows: 1

   * - corner
     - core_clk register
     - arrival (mean)
     - tx_clk register
     - arrival (mean)
   * - slow
     - u_reg_block.counter[503]
     - 327.5 ps (327.5 ps)
     - u_lane1_lockup_4
     - 245.8 ps (257.1 ps)
   * - typical
     - u_host_tx_steering.dropping[0]
     - 241.6 ps (241.6 ps)
     - u_lane1_lockup_4
     - 185.5 ps (194.1 ps)
   * - fast
     - u_reg_block.counter[520]
     - 193.7 ps (193.7 ps)
     - u_lane1_lockup_4
     - 151.3 ps (158.2 ps)

The lockup latches are open while tx_clk is low. Their mean is therefore taken at the falling edge, and it lies
6.9 to 11.3 ps above the rising arrival at the chosen latch. Sign-off extracts the layout afresh, so its register
may differ from the flow's, and its choice on release_10 is not given here. On the flow's extraction of release_10
the three latches take tx_clk within 0.4 ps of each other at the slow corner (261.4 to 261.8 ps, ``make
checks``), which bounds the shift in the tx_clk budgets that the choice makes. The core_clk register may differ
from sign-off's for the same reason.

``make handoff-timing``, which ``make handoff-check`` runs, times each level with each of its hand-off files on
the level's own finished database and SPEF, one session for each mode and corner, and fails on any negative setup
or hold slack. The quad passes at every mode and corner:

.. list-table:: Worst slack of the quad under its hand-off constraints (make handoff-check on release_10)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - 35.1 ps
     - 27.9 ps
   * - func
     - typical
     - 145.6 ps
     - 20.3 ps
   * - func
     - fast
     - 205.5 ps
     - 9.4 ps
   * - shift
     - slow
     - 4532.1 ps
     - 27.9 ps
   * - shift
     - typical
     - 4664.2 ps
     - 20.3 ps
   * - shift
     - fast
     - 4738.9 ps
     - 9.4 ps

In func mode the worst setup at every corner is on core_clk paths, and in shift mode on tx_clk paths (path
groups of ``make handoff-check``). The endpoints of these paths have not been reported on release_10.

The worst hold is on core_clk paths in both modes. With the same files, the worst tx_clk hold is 91.2, 59.0 and
40.8 ps at the slow, typical and fast corners (tx_clk group of ``make handoff-check``). No path report from
scan_in[4] has been made on release_10, so the hold from scan_in[4] into u_lane0, which release 1.1's hand-off
missed while it counted the tx_clk budgets from the tx_clk pin, is covered here only by the tx_clk group's worst
hold above. The lane's hand-off files pass the same check, with a worst setup of 69.1 ps and a worst hold of
11.0 ps over all modes and corners.

Supplies and grid
-----------------

.. list-table:: Supply pins (release_10)
   :header-rows: 1

   * - net
     - layer
     - stripes
     - width
     - pitch
     - centres
   * - VDD
     - M7
     - 24
     - 0.288 um
     - 21.6 um
     - x 5.892 to 502.692 um, full height
   * - VSS
     - M7
     - 24
     - 0.288 um
     - 21.6 um
     - x 5.508 to 502.308 um, full height

The supply is 0.63 V at the slow corner. Connect every M7 stripe to your M8 straps. The quad's static drop
figures cover the quad alone, so the drop in your grid down to the M7 stripes comes on top of them. The limits are
2% in the top, 1% in a lane and 3% together.

.. list-table:: Static drop and power at the bench's workload (release_10)
   :header-rows: 1

   * - figure
     - value
     - run
   * - static drop in the top
     - 1.42% (VSS), 0.99% (VDD)
     - quad_signoff_22
   * - static drop in a lane
     - 0.18% (VSS), 0.16% (VDD)
     - lane_signoff_18
   * - power of the quad
     - 112.3 mW
     - quad_signoff_22
   * - of which the top's own cells
     - 21.4 mW
     - quad_signoff_22 (its power check's clock, sequential and combinational groups, SRAMs and lanes aside)
   * - of which each lane
     - 7.90 mW
     - lane_signoff_18
   * - of which the SRAMs, by difference
     - about 59.3 mW
     - quad_signoff_22 and lane_signoff_18

Scan
----

test_mode and scan_en are both 0 in functional mode and both 1 in scan shift, where every clock runs at 10 ns.
In shift, test_mode holds every clock gate open and every reset synchronizer released, so the resets may stay
at any value. scan_en drives a buffer tree inside the quad. Each chain stays in one clock domain, and the
core_clk chains and the tx_clk chain pass through the four lanes with a lockup latch at each join.

.. list-table:: Chains (release_10, 25,755 flops)
   :header-rows: 1

   * - chain
     - clock
     - length
     - lockup latches
     - scan_out
   * - 0
     - core_clk
     - 4,220
     - 4
     - true
   * - 1 and 3
     - core_clk
     - 4,225 each
     - 4
     - inverted
   * - 2
     - core_clk
     - 4,221
     - 4
     - inverted
   * - 4
     - tx_clk
     - 1,520
     - 3
     - true
   * - 5 to 8
     - rx_clk0 to rx_clk3
     - 1,836 each
     - 0
     - true

A core_clk chain holds 1,896 (chain 0) or 1,897 flops of the quad's own and one segment of each lane, in order
u_lane0 to u_lane3. The tx_clk chain holds the four lanes' tx_clk segments, and chain 5 + L is lane L's rx_clk
segment. An inverted chain gives at scan_out the complement of the bit shifted in at scan_in. The figures come
from the scan check (``make checks``) on release_10, which shifts a random pattern through every chain of the
finished netlist and passes, and ``make integration-figures`` gives the same lengths and polarities. Only shift
is timed and simulated, and capture is not. The spare flops (Spare cells, below) are plain flops on no chain, and
the scan check lists them as spares (28 in the quad's own logic and 15 in each lane).

Spare cells
-----------

Both levels carry spare cells for metal-only changes. The placement stage adds them after global placement, one
group of twelve cells at each point of a regular grid over the core, and legalization then places them among the
other cells. A grid point that falls on a macro with its 2 um halo, on a placement blockage or outside the rows
gets no group. In a lane every group stays within 1.5 um of its point. The quad's 28 groups stand in four grid
columns above the lanes, two in the centre on either side of the tracker SRAMs and one between the SRAMs of each of
the clusters of lanes 0 and 3, and the clusters of lanes 1 and 2 get none, because their points fall on SRAM halos.
The cells of those two clusters are held in placement regions (cluster0 and cluster3), and legalization pushes the
spares out of them. The 14 groups of the centre therefore stay at their points, while the 14 of the two clusters
end at the regions' edges: groups 00, 04, 08 and 12 together below cluster0 (x 60 to 69 um, y 55 um), groups 03,
07, 11 and 15 together below cluster3 (x 447 to 457 um, y 55 um), and groups 16, 20 and 24, and 19, 23 and 27, each
split between the west and east edges of its region near the north edge (x 27 and 103 um, and x 414 and 490 um).
These places come from the placement stage of release_10, and release_9 has the same pattern. Every build of the
same floorplan puts the same groups at the same points.

.. list-table:: Spare groups
   :header-rows: 1

   * - level
     - grid, columns by rows
     - grid pitch
     - groups
     - spare cells
   * - spl_lane, in each lane
     - 5 by 3
     - 24.1 by 14.9 um
     - 15
     - 180
   * - ecrins_spl, the quad's own
     - 12 by 11
     - 43.1 by 13.4 um
     - 28
     - 336

The spares are 1.05% of the lane's placed cells and 0.96% of the quad's (placement stage of release_10), 1,056
cells over the quad and its four lanes, and the placement report counts them apart from the function's cells.
Each group holds one cell of each kind below, named ``spare_NN_KIND``. NN numbers the groups from 00 at the
south-west point, west to east along each grid row and then row by row to the north. All cells are RVT.

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - kind
     - cell
     - connections
   * - tie, tie_second, tie_high
     - TIELOx1, TIELOx1, TIEHIx1
     - each drives one of the group's tie nets, ``spare_NN_tie_lo``, ``spare_NN_tie_lo_second`` and
       ``spare_NN_tie_hi``
   * - nand2, nor2, and2, or2
     - NAND2x1, NOR2x1, AND2x2, OR2x2
     - A on spare_NN_tie_lo, B on spare_NN_tie_lo_second, Y open
   * - inv, buf
     - INVx2, BUFx2
     - A on spare_NN_tie_lo, Y open
   * - aoi21, oai21
     - AOI21x1, OAI21x1
     - A1, A2 and B on the three tie nets in that order, Y open
   * - flop
     - DFFHQNx1
     - D on spare_NN_tie_lo, CLK on the clock tree, QN open

Every input but the flop's clock is on a tie net, no two inputs of one cell share a net, and every output is
open. With all three inputs of an AOI21 or OAI21 on one net, the router joined the pins on M1 and left a
V0.M1.AUX.3 marker inside the cell. The flop has no scan input
and sits on no scan chain, so a change may use it without breaking a chain. In a lane its clock is core_clk behind
the lane's clock gate, and in the quad it is core_clk from the top tap, the tree of the quad's own registers. The
tree builder balances the spare flops with the other registers, so a register added on core_clk needs no new clock
route, while one on another clock has its clock pin moved to that clock's tree. Every spare cell and tie net is
under dont_touch, which keeps repair from sizing or removing them.

To make a metal-only change with the spares, find the groups nearest the logic to change. The placement stage lists
every spare cell with its legalized place in ``build/LEVEL/reports/spares.txt``. The later stages move some of them
a little (on release_10, 96 of the quad's 336 spare cells by up to 4.1 um and 3 of a lane's 180 by up to 0.3 um),
so take the places from the final DEF. Away from the macros, every point of a lane's core lies within half a grid
pitch of a group in each direction (12.1 by 7.5 um). In the quad that holds only in the centre (21.6 by 6.7 um),
and a change in a lane cluster must take the groups at the cluster's edges or in the centre. Lift the dont_touch of
the cells and tie nets that you rewire, take their inputs off the tie net and connect them, and connect the
outputs. Inputs that the change does not use stay on the tie net, and a tie cell may stay with no load. Route only
the changed nets, and keep every other net's wiring. Such a change leaves the cells and their places as they are
and changes only metal and vias, which sign-off's frozen check holds with base_layers kept.

Sign-off needs no entry for the spares. On layouts with them in place, its structure, equiv, rtl, crossings,
placement, electrical, slack, clocks, constrained and gatesim checks pass at both levels in the whole runs of
release_10 (lane_signoff_18 and quad_signoff_22).

PHY views
---------

``views/phy/`` holds views of one four-lane SerDes, ``serdes_x4``, for chip timing and connectivity.
``scripts/phy_views.py`` generates the Verilog, Liberty and LEF views from the quad's south pins, and the views
in the repository were regenerated by ``make phy-views`` from release_10's DEF. The pins of ``serdes_x4.lef``
follow the quad's south pins of release 1.5 (see Pins). Regenerate the views from your own build's DEF if it
differs from the release.
``serdes_x4.sdc`` is written by hand.

.. list-table::
   :header-rows: 1

   * - view
     - what it models
   * - ``serdes_x4.v``
     - A black box with the 38 ports that meet the quad's south edge, under the quad's names: rx_clk0 to
       rx_clk3, tx_clk, rx_rst_n0 to rx_rst_n3, tx_rst_n and the phy_rxL buses as outputs, and the phy_txL
       buses as inputs
   * - ``serdes_x4.lib``
     - The receive buses launched by rx_clkL at their pins, latest 750 ps and earliest 0 ps after the rising
       edge, and the transmit buses taken by tx_clk with a setup of 830 ps and a hold of 0 ps, with 4 fF on
       each input and output transitions near those of a BUFx2_ASAP7_75t_R
   * - ``serdes_x4.lef``
     - A block as wide as the quad and 120 um high, with its north-edge pins on M5 at the x of the quad's south
       pins in SerDes order, and M1 to M7 blocked below a strip of 0.5 um along the north edge
   * - ``serdes_x4.sdc``
     - The clocks at the SerDes pins: tx_clk and rx_clk0 to rx_clk3 at 1667 ps, with the quad's uncertainties

The views take the resets of the south edge (tx_rst_n and rx_rst_n0 to rx_rst_n3) as driven by the SerDes, for
example from its PLL lock and its receivers' lock. If your reset controller drives them instead, leave those
SerDes pins open. The Liberty arcs count from the SerDes's own clock pins, which abut the quad's clock pins. They
state the receive budgets exactly as the quad's constraints do, and they time the transmit buses pin to pin, where
the quad's constraints count the transmit budgets from a tx_clk lockup latch (see Port budgets). The views leave
out the serial lines, the reference clock, the SerDes's configuration and status, its supplies and its real size,
and they give the resets no timing. Spread spectrum on tx_clk and rx_clkL is not modelled. Replace them with the
vendor's views, which must meet the same arcs, before chip sign-off.

``make integration-check`` joins one quad and one SerDes pin to pin, reads the quad's hand-off Liberty model
(``QUAD_LIB_slow`` and ``QUAD_LIB_fast``, by default the hand-off's ``ecrins_spl_slow.lib`` and
``ecrins_spl_fast.lib``) with the SerDes model, and times every bit of the receive and transmit buses of each
lane at the slow and fast corners, one session a corner. It fails on any negative slack, on a bus bit that is
not timed, or on a missing model. On the hand-off models of release_10 it passes:

.. list-table:: Worst slack over the four lanes (``make integration-check``, release_10)
   :header-rows: 1

   * - bus
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - receive, phy_rxL into the quad
     - 657.5 ps
     - 92.6 ps
     - 775.5 ps
     - 24.0 ps
   * - transmit, phy_txL into the SerDes
     - 349.9 ps
     - 348.9 ps
     - 546.2 ps
     - 200.1 ps

ECO 1
-----

Release 1.2 was release 1.1 with ECO 1, a change made on release 1.1's finished quad. Each transmit buffer's
empty flag counts a beat that arrives in the same cycle, so a transmit word is no longer counted twice when a
lane's link falls just as a frame for it reaches its buffer (run record ECO 1). Releases 1.3 to 1.5 carry the fix
in their RTL (specification, Signals leaving gated regions), so the hand-off now takes the quad's own final build, as
it takes the lane's.

Known limits
------------

The list below holds for release 1.5.

- The quad's mutants check is open in its whole run of release_10 (quad_signoff_22). It catches 25 of 30 mutants
  in all logic, below the 85% that it requires, while the control-logic score (18 of 20) is met. Three survivors
  hold a clock-gate enable open, lane 3's (9) or the buffer region's (21 and 29), and only keep a clock running
  on logic that is idle or in reset. One moves lane 3's receive FIFO level, as its write side sees it, by two (10),
  which no legal traffic brings near the watermark or to full. One moves lane 2's link_up fall by one cycle inside
  the core-reset hold-off (18), where no register can be read. The control-logic survivors are a frame assembly's
  older word (97) and the link layer's BREAK hold-off counter held at its top (99), which the data-flow bench's
  link_order run catches. The lane's mutants check passes in lane_signoff_18 with 26 of 30 caught, and three
  control-logic mutants survive there (94, 98 and 108).
- A stored word reaches m_axis four core_clk cycles later than in release 1.2, because every crossing between a
  lane's cluster and the centre is registered at both ends (specification, Clusters and the centre). No port
  figure of the interface document bounds that latency.
- The quad carries 4,690 hold buffers on release_10 (4,749 on release_9, 4,566 on release_8, 3,152 in releases 1.1
  and 1.2), counted by cell kind on the final DEF. Their classes have not been counted on release_10 or release_9.
  On release_8 they were 2,471 on SRAM inputs, 630 on lane input pins (627 of them phy_rx pins), 235 on scan paths
  and 1,230 on host, register and lane-output paths (``make hold-classes HOLD_LEVEL=ecrins_spl
  HOLD_STAGE=8_finish``). The SRAM class grew from release 1.2's 1,328 because on release_8 the tree stage fed the
  four inner frame buffer SRAMs and the two tracker SRAMs one level lower to keep the core_clk skew within its
  target, and their later clocks cost hold margin on their inputs. Those six SRAMs carried 1,989 of the 2,471, and
  each phy_rx input four to six hold buffers at the quad, because its capture register sits about 150 ps down the
  lane's rx_clk tree.
- A rebuild reproduces the release layouts: the run record Repeatability of the layout stages rebuilt release
  1.1's quad from its floorplan to its final netlist byte for byte, and the lane's stages agree over three builds.
  A placement once thought not to repeat had been made with an older lane timing model, which the quad's stages
  did not count among their inputs before 746e98f.
- The SRAMs are fakeram models with a typical view only, timed with a 10% derate in place of 5%. Figures that
  rest on them are estimates.
- Only the functional and scan shift modes are constrained and timed. Scan capture is not.
- The PHY views are stand-ins that carry the budgets, not a SerDes. Abutment of two quads, and of a quad with
  the SerDes abstract, has not been checked for DRC.
- The static drop of the chip grid above M7 is not in the quad's figures.

Deliverables
------------

.. list-table::
   :header-rows: 1

   * - item
     - content
   * - GDS
     - ecrins_spl with the four lanes merged, and spl_lane alone
   * - lane abstract and timing model
     - LEF and Liberty of spl_lane
   * - quad views
     - LEF, Liberty at three corners, netlist and SPEF of ecrins_spl
   * - constraints
     - SDC for func and shift at both levels
   * - PHY views
     - the SerDes views above
   * - trunk plan
     - the core_clk trunk document, with its measured tap latencies
   * - documents
     - the specification, the interface document, these notes, the design review and the protocol check
