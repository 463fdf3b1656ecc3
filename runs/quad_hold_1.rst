Quad hold buffers by endpoint class
===================================

The quad built at e71baf2 carries 4,354 hold buffers, about a tenth of its cells. They are the cells that
repair_timing names hold<N>, and their number equals the sum of the repair's reports of inserted hold buffers: 7 and 3,122 at the clock tree
stage, 45 and 1,180 at global route. scripts/hold_buffer_classes.tcl follows each of them through logic to the
endpoints that it feeds, takes the worst fast-corner early path through the buffer to each endpoint, and gives the
buffer the first class that any of its endpoints falls in: an SRAM input, a lane input pin, a crossing (launch and
capture clocks differ), a scan path (an SI pin, a lockup latch or a scan port), or other. It runs in the
place-and-route tool with the environment of a back-end stage, plus HOLD_DB (a saved stage), HOLD_SPEF (optional,
else placement estimates) and HOLD_OUT (a table, with the counts beside it). It prints its progress and the counts,
and stops with an error when the database it is given does not exist.

Cause
-----

The fast-corner paths were read on the clock tree stage's database with its hold buffers taken out again
(remove_buffers), which leaves 1,869 endpoints under the 15 ps hold margin of the repair.

Each SRAM takes its clock from a BUFx6f of its own, fed two tree levels above the flops nearest its clock pin. That
buffer and the 25 fF pin cost about as much as the two tree levels, so at the fast corner the SRAM clocks arrived
at 187 to 229 ps against 197 to 221 ps at the gated tree's flops, and with the 5% derates a late SRAM clock met an
early flop clock at about the same time. The write data then met the SRAM's 50 ps of hold only with a buffer on
nearly every wd_in bit (912 endpoints, most between 0 and 15 ps of slack). The tracker's address SRAM was worst,
because no row reaches its clock pin between the SRAM columns and its buffer stands 44 um away in the spine
channel::

    204.7 ^ u_reg_block.staging[20]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    285.6 v u_tracker.u_address_sram.u_macro/wd_in[20] (fakeram_256x64)
    220.7 ^ u_tracker_u_address_sram_u_macro_clock_buffer/Y (BUFx6f_ASAP7_75t_L)
    258.1 ^ u_tracker.u_address_sram.u_macro/clk (fakeram_256x64)
     50.0   library hold time
    -17.1   slack (VIOLATED)

The other classes do not come from the SRAM schedule:

- Scan paths are SI hops between neighbouring flops on different leaves, often from the top tap's tree into the
  gated tree (u_tracker.modify_state[5] at 204.0 ps into u_tx_buffer1.pending_data[3]/SI at 246.7 ps, -16.5 ps).
  An SDFH gives QN 35 ps after its clock at the fast corner, so any hop whose capture clock is more than about
  10 ps later than its launch clock misses the margin. The skew is within the tree's 40 ps bound.
- The lane pins are the phy_rx inputs. The lane's fast view asks 41 ps of hold at phy_rx_data against its rx_clk
  pin, because the lane budgets these inputs from its own registers' mean clock arrival, while the quad budgets
  them from the port, where rx_clkL arrives after 6 ps. With a least input delay of 0 ps, as the specification
  sets, each of the 38 inputs of a lane needs about 60 ps (-44.0 ps before repair).
- Other is mostly host and register port inputs (s_axis_tdata, reg_wdata, reg_addr), whose least input delay of
  0 ps counts from the register at the mean arrival, early-derated, against registers later than the mean and
  late-derated (-78.6 ps at the slow corner on reg_wdata[23]). The lanes' outputs into the tracker and register
  block come next, 5 ps short of the margin (lane clock to aff_dev 175.9 ps at the fast corner).
- No hold buffer serves a crossing, because the only crossing at the quad (core_clk into tx_clk) has no hold check.

Fix
---

The fix tried feeds each SRAM's clock buffer three levels above the flops nearest its clock pin instead of two
(flow/top/cts.tcl at c4495cf; taken back afterwards, see `On the final lane`_). The SRAM clocks then arrive at 168 to 202 ps at the fast corner, ahead of the gated tree's flops. Setup
into the SRAMs kept at least 119 ps, and reads out of them at least 45 ps.

The longer SRAM branches load the level-three nets (63.5 fF of wire on clknet_3_2_0__08127_, which feeds five
SRAMs), so the gated tree's flops moved about 18 ps later and the top tap's delay chain stopped 17.6 ps short of
them. That costs scan and port paths some of the gain. Three variants were built at the clock tree stage and
rejected. A twin of the level-three buffer on the same input, carrying only the SRAM branches, tightened the gated
tree to 391 to 401 ps at the slow corner, but its SRAM paths shared less of the tree with their flops and took
3,931 hold buffers, and 3,281 with the twin one level higher. A fifth delay buffer on the top tap took 2,452, with
setup at -73.0 ps.

Results
-------

Both builds started from the placed database and lane views of e71baf2, and the clock tree stage used the same
flow but for the line above. The baseline's clock tree stage, built again, gave the same counts and slacks as
e71baf2. Global route's repair did not: the same stage inputs gave 4,354 and 4,311 buffers when finished, and the
fix gave 3,787 and 3,790. Slack is the flow's own timing with both corners loaded, on placement estimates at the
clock tree stage and on the extraction when finished.

.. list-table:: Hold buffers by class
   :header-rows: 1

   * - class
     - e71baf2, tree
     - fix, tree
     - e71baf2, finished
     - baseline again, finished
     - fix, finished
   * - SRAM inputs
     - 1,082
     - 31
     - 1,218
     - 1,204
     - 164
   * - lane pins
     - 616
     - 616
     - 616
     - 616
     - 616
   * - crossings
     - 0
     - 0
     - 0
     - 0
     - 0
   * - scan paths
     - 824
     - 924
     - 1,452
     - 1,433
     - 1,607
   * - other
     - 607
     - 576
     - 1,068
     - 1,058
     - 1,400
   * - total
     - 3,129
     - 2,147
     - 4,354
     - 4,311
     - 3,787
   * - setup WNS, slow (ps)
     - -48.7
     - -48.2
     - 0.0
     - 0.0
     - 0.0
   * - setup TNS, slow (ps)
     - -421.7
     - -390.9
     - 0
     - 0
     - 0
   * - worst hold slack (ps)
     - 14.6
     - 14.7
     - 11.3
     - 11.2
     - 9.3

The second build of the fix finished at -0.2 ps of setup and +6.1 ps of hold. Its worst setup path is an input,
m_axis_tready to u_host_rx_arbiter.m_axis_tdata[3]$_DFFE_PP_/D, which had +12.7 to +14.5 ps in the baseline: the
port's delay counts from the mean core_clk arrival, which the later gated tree moved out. At the tree stage before
repair, fast-corner hold read -57.1 ps (TNS -13,300) at e71baf2 and -62.7 ps (TNS -15,681) with the fix. The latest
core_clk sink moved from 428.8 to 436.0 ps at the slow corner. Both finished builds of the fix routed with no
violations.

So the fix removes about 570 hold buffers (13%) and leaves the finished quad with less setup and hold margin than
before. It is a proposal, not a closed change: the load that the SRAM branches put on the gated tree has to come
off the tree's own nets without losing the common path that the SRAM shares with its flops.

On the final lane
-----------------

The lane was rebuilt after the change to its answer timer, and the quad's route stage now repairs setup at a
higher area price. On that design both clock plans were finished from the same placed quad, and their hold
buffers were counted by the same script on the finished databases.

.. list-table::
   :header-rows: 1

   * - class
     - SRAM feed two levels up
     - SRAM feed three levels up
   * - SRAM inputs
     - 1,487
     - 659
   * - lane pins
     - 752
     - 752
   * - scan paths
     - 1,430
     - 1,920
   * - other
     - 750
     - 1,890
   * - total
     - 4,419
     - 5,221
   * - worst setup between flops, slow (ps)
     - +25.4
     - -8.4
   * - worst hold, fast (ps)
     - +11.5
     - +12.6

The three-level feed still removes most SRAM buffers, but the later gated tree costs more scan and port buffers
than it saves, and the hold repair then put five buffers on the lane 0 receive path that missed setup by 8.4 ps.
A scripted ECO that took back one of those buffers closed that path (+17.7 ps) without any hold loss, but the
design would still carry 802 more hold buffers. The SRAM clock buffers therefore stay fed two levels above their
flops, and the finished quad has 4,419 hold buffers, of which 1,487 serve SRAM inputs. Moving the SRAM clocks
ahead without delaying the gated tree (a branch of their own from the buffer gate, or a shorter SRAM buffer
chain) is the next step for this class, and the lane pin class needs the lane to budget its phy_rx hold from its
rx_clk pin.

The release build (release_1, a38bc33) repairs setup at placement and after the tree with a 40 ps margin at a
higher area price, which the steering's paths into the transmit buffers needed. Counted the same way on its
finished database with its extraction, it carries 4,719 hold buffers: 1,743 on SRAM inputs, 752 on lane pins,
1,568 on scan paths and 656 elsewhere.

The 0.0 ps setup slack
----------------------

The sign-off's setup slack of 0.0 ps in func mode at the slow corner is a lockup latch that borrows. In the
finished e71baf2 quad, timed with both corners' views and its extraction, the path runs from
u_tx_buffer3.write_data[127]$_DFFE_PP_ across the die to u_lane0_lockup_3/D (DLLx1, open while core_clk is low),
where the end of the top's segment of chain 3 enters lane 0. The latch borrows 189.6 ps of the 392.7 ps it may,
and hands the time to its output, which reaches only u_lane0/scan_in, a false path in func mode. The sign-off run
ecrins_spl.diag shows the same path with 184.8 ps borrowed, and the rebuilt baseline with 185.5 ps. The worst path
between flops is u_host_tx_steering.beat_last$_DFF_P_ to u_tx_buffer3.words_unread[8]$_DFF_P_/D, at +11.2 ps in
the flow's timing of the finished e71baf2 quad and +16.0 ps in ecrins_spl.diag.

Not checked
-----------

- Sign-off did not run on the fix. Its slacks are the flow's figures only, and one build misses setup by 0.2 ps.
- The variation of global route's repair was seen on two builds of each flow only.
- Shift mode was not timed. The flow repairs hold in func mode only, and the SI hops see the same clocks in shift.
- The lane pin class needs a change in the lane (hold on the phy_rx inputs counted from its rx_clk pin), and the
  port and scan classes follow from the tree's skew and the derates. None of them was changed here.
