BREAK at the rate fill and across the lane's CLOSE
==================================================

Release 1.4's RTL (df2aa23) broke two rules of the interface document when the remote end's BREAK arrived as a
connection started or ended. Both cases became a run of the data-flow bench, ``link_break`` (specification,
Verification), before their repair, and the repaired RTL was laid out once, as release 1.5 (release_10).

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - cause
     - repair
   * - The lane's BREAK left between the groups of the rate fill when the target broke in the first cycles after
       its OPEN_ACCEPT (interface document, Connection rate)
     - After the OPEN_ACCEPT the link layer writes a filler entry that carries the slower rate and counts that
       rate as sent. The BREAK's flush dropped the entry before it reached the head of the transmit FIFO in a
       slot, and the transmit path kept a dropped entry's filler but not its rate, so the BREAK went out at the
       lane rate.
     - The transmit path keeps the slower rate of a dropped entry (d522542). A dropped entry that speeds the
       connection up, a CLOSE or OPEN_REJECT, leaves the rate alone, because the fill ends only when the CLOSE or
       BREAK is sent.
   * - A target's BREAK that crossed the lane's CLOSE failed the next frame with 0x14, and the lane answered it,
       although that frame's OPEN had not left (interface document, Closing a connection)
     - OPEN_WAIT took any BREAK as the OPEN's answer, also while the OPEN was still in the transmit FIFO.
     - OPEN_WAIT takes BREAK only once the OPEN's EOAF has been reported sent (d522542), and then only 13 core_clk
       cycles after that report (7fb6eb1), as below.

The first repair of the second fault left a window. The link run's crossing cases found it: a BREAK that reached
phy_rxL in the last 9 ns before the next OPEN's EOAF left phy_txL was still taken as that OPEN's answer. Probes
of the link layer in the same run, on the four lanes at rates 0 to 3, gave the two latencies behind it:

.. list-table:: Latencies in the crossing cases (d522542, 80 cases)
   :header-rows: 1

   * - from
     - to
     - least
     - most
   * - BREAK on phy_rxL
     - the link layer's BREAK
     - 7.6 ns
     - 9.2 ns
   * - EOAF on phy_txL
     - the report of the OPEN sent
     - 0.8 ns before
     - 0.0 ns before

A hold-off of 13 cycles (10.8 ns) after the report covers every BREAK that arrived before the EOAF left, with
0.8 ns to spare, and also holds off one that arrives up to 3.3 ns after the EOAF, which no remote end can send in
answer to it. The interface document (Opening a connection) gives that bound.

``make dataflow-run-link_break`` with the same bench and flags on each RTL (``rtl/`` of the commit named, with
this release's bench)::

    df2aa23: bench: link_break: 249 cases, 87 failed    bench: 2109 checks, 217 errors    BENCH FAIL
             (22 of 168 cases after OPEN_ACCEPT, BREAK 0 to 4 rx_clk cycles after it; 65 of 81 crossing cases)
    d522542: bench: link_break: 249 cases, 18 failed    bench: 2160 checks, 55 errors     BENCH FAIL
             (0 of 168 after OPEN_ACCEPT; 18 of 81 crossing cases, BREAK 0.5 to 8.9 ns before the EOAF)
    7fb6eb1: bench: link_break: 249 cases, 0 failed     bench: 2178 checks, 0 errors      BENCH PASS (29 s)

A failing case at df2aa23, and one that d522542 still failed::

    BREAK after OPEN_ACCEPT, lane 0 rate 0, SSP at 1 codes slower, 1 rx_clk cycles: FAIL (1 errors), lane's BREAK 18.3 ns after the target's, in slot 47 of its block (groups of 2), 13 slots judged, sent BREAK@47, LANE_FAIL +1 reason 14
    BREAK crossing the lane's CLOSE, lane 3 rate 3, 84 rx_clk cycles after the target's CLOSE: FAIL (3 errors), BREAK 141.7 ns after the target's CLOSE, 104.2 ns after the second OPEN's SOAF left, 2.5 ns before its EOAF, second connection incomplete, 1 BREAK from the lane, LANE_FAIL +1, 25 slots of the first connection judged

With 7fb6eb1 the locked testbench's 12 runs and the data-flow bench's link_timers (9 cases), link_order (85
cases) and link_start (18,088 checks) pass at RTL as before. A sweep that ends at the EOAF
(``+break_margin=0``) put two BREAKs 0.2 and 0.3 ns after it, which the run's own guard reports; the lane left
both unanswered. The sweep therefore ends one rx_clk cycle ahead of the EOAF.

Trial build
-----------

The first repair (d522542) was laid out as a trial build from a fresh clone with an empty build folder, while
link_break was written. The lane's whole run there (lane_signoff_16) gave SIGNOFF FAIL on its mutant score alone,
25 of 30 against 26::

    FAIL  mutants      1 of 2 items passed, 765 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
            note: survivor 28 (all): rtl/lane/spl_link_layer.sv:618: u_link_layer.got_break inverted as the condition of 'if (got_break) begin', in the logic of u_link_layer.state_next

Mutant 28 inverts the closing state's BREAK condition, so that the lane ends every connection with BREAK in place
of CLOSE. On release 1.4's RTL the locked testbench caught it in its reg_race run only through the second fault:
the target's answering BREAK arrived while the lane's next OPEN was queued, and that frame failed. With the fault
repaired, the testbench accepts a connection that ends with BREAK when no frame is left unanswered. The quad's run on
the same build (quad_signoff_20, ``--out build/signoff/ecrins_spl.pre``) passed every check but levels, which read
the lane's FAIL, and record, and left the mutant score open as before, with setup +35.7 ps and hold +11.1 ps. The
trial's layouts were not used further once link_break had found the window above.

Release 1.5 build
-----------------

release_10 is a fresh clone at 7fb6eb1 with an empty build folder. Both levels reached GDS in five minutes, with
the flow's routed figures at +33.4 / +14.5 ps (lane) and +35.1 / +9.4 ps (quad), setup and hold.

lane_signoff_17 (``signoff run signoff/spl_lane.toml -j 8 --record``, at d4220a4) passed every check but mutants,
and that only on the pending row of the trial's miss: the final repair moved the draw, survivor 28 stays (now 29),
the third-ALIGN mutant is no longer drawn, and the lane catches 26 of 30 (control 17 of 20)::

    FAIL  mutants      2 of 3 items passed, 755 s
            fail pending/all: nothing fails under the pending row spl_lane:mutants:all: remove the row

7e7e97f removed the row, and lane_signoff_18 gave SIGNOFF PASS with 27 checks; lane_release_10 (``--release
--out build/signoff/spl_lane.release``) gave SIGNOFF PASS with 28 checks::

    figures: bench_host_bytes_per_cycle=7.784 synth_cells=16719 die_area_um2=5414.2 core_area_um2=5404.5 cell_area_um2=3130.2 wire_length_um=93302 power_mw=7.9021 period_ns=0.833 setup_slack_ns=0.076372 hold_slack_ns=0.011105 timed_endpoints=18467 exceptions=18 excepted_endpoints=578 max_delays_ns=12.5
    SIGNOFF PASS spl_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The quad's first whole run (quad_signoff_21, at e4db056) passed 28 checks, levels and goals among them, left mutants
open and failed drc on one marker::

    FAIL  drc          3 of 4 items passed, 1507 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (291.57, 67.09) in ecrins_spl; stock blocks have none

DRC marker and ECO
------------------

The marker sits on the A2 pin of an AOI21x1 (remap76255). The pin's centre line lies 3 nm off the M1 track at
x 291.573 um, and the router reached the pin with two V1 vias on that track and an M1 jog between them that covered
the cell's V0, with patches beside it, so the V0 saw an M1 wider than itself. One site is 1.5 M1 tracks, so moving
the cell by an odd number of sites puts the pin on a track or halfway between two. The ECO stage 7_eco
(``flow/top/eco.tcl``, 8484686) reads the markers from ``flow/top/eco_markers.txt``, moves the cell under each by
the nearest odd number of free sites, and lets the router mend the wire ends at the moved pins, keeping the nets'
wires and guides. On a copy of the routed quad, a first version that ripped up the cell's four nets and routed them
from new guides left two opens at other cells' pins ("more nets than tracks"); keeping the wires left none. The
cell moved one site west, the streamed GDS has no top-level M1 over the V0, and the flow's timing stayed at
+35.1 / +9.4 ps. ``make top-finish`` in the clone then made the quad again from its routed database.

quad_signoff_22 (``-j 6 --record``, at 8484686) and quad_release_7 (``-j 6 --release --out
build/signoff/ecrins_spl.release``) ran side by side on the finished quad. DRC passed in both, and the whole run
gave SIGNOFF OPEN with every check passing but the mutant score, which is on the pending list. The release run
gave SIGNOFF FAIL on that score alone, since a release allows nothing open::

    PASS  drc          3 of 3 items passed, 1655 s
    figures: bench_host_bytes_per_cycle=7.784 synth_cells=28355 die_area_um2=76435 core_area_um2=76403 cell_area_um2=6138 wire_length_um=5.1434e+05 power_mw=112.29 period_ns=0.833 setup_slack_ns=0.039681 hold_slack_ns=0.008045 timed_endpoints=35395 exceptions=14 excepted_endpoints=150 max_delays_ns=12.5
    SIGNOFF OPEN ecrins_spl (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, record
    SIGNOFF FAIL ecrins_spl (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, rebuilt

The ECO changed none of these figures from quad_signoff_21's. The worst hold, +8.0 ps (8.045 ps) into
u_tx_buffer0's SRAM, whose model is typical only, meets the 8 ps margin that the routed repair keeps, so the
pending row on it is gone. ``make checks``, ``make handoff``, ``make handoff-check`` (22 checks), ``make
integration-check``, ``make trunk-latencies``, ``make integration-figures`` and ``make check-faults`` passed on
the finished build, and their outputs are the same before and after the ECO. ``make check-faults`` first
reported the integration check as not catching its planted fault: the SerDes receive arc of 1400 ps, sized on
release_9's receive slack of 637.8 ps, left +8.4 ps on release_10's 657.5 ps. fe7737f plants 1600 ps, and the
check then fails at -192.5 ps, so all 11 checks fail on their bad inputs.

Mutants
-------

The lane's draw on release_10 catches 26 of 30 (control 17 of 20). Its survivors are 11 (a bit of the receive
input register's reset value, overwritten before use), 18 (the close bit of an STP FIS inverted), 27 (the
look-up's failure branch, which the next branch takes over) and 29, the closing state's BREAK condition of the
trial's mutant 28. The data-flow bench catches 29: with it applied to 7fb6eb1's RTL, link_timers fails 2 of 9
cases, link_order 7 of 85 and link_break 16 cases, every connection ending with the lane's BREAK. The check runs
the locked testbench alone, and the data-flow bench reads pins inside the quad, which a bench of the check may not,
so the catch does not count there.

The quad's draw is that of release 1.4, 25 of 30 over all modules with survivors 9, 10, 18, 21 and 29, and 18 of
20 in control logic. One control survivor is new, 99, which inverts the hold-off counter's decrement condition,
so that the counter stays at 15 and the lane never takes a BREAK as an OPEN's answer. link_order catches it (3 of
85 cases fail, the OPENs answered with BREAK ending in a timeout), and link_break does not, since none of its
cases answers an OPEN with BREAK.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (release_9)
     - release 1.5 (release_10)
   * - lane synthesized cells
     - 16,973
     - 16,719
   * - setup and hold at sign-off, lane
     - +67.4 / +11.4 ps
     - +76.4 / +11.1 ps
   * - setup and hold at sign-off, quad
     - +60.2 / +7.3 ps
     - +39.7 / +8.0 ps
   * - flat setup between flops, flat hold at the fast corner
     - +55.1 / +8.2 ps
     - +35.1 / +9.4 ps
   * - core_clk insertion and skew
     - 389.4 / 68.1 ps
     - 409.0 / 93.8 ps
   * - quad setup repair buffers
     - 6,793
     - 6,363
   * - quad hold buffers
     - 4,749
     - 4,690
   * - placed cells over all levels, spares aside
     - 109,943
     - 109,739
   * - quad routed wire (sign-off)
     - 511.4 mm
     - 514.3 mm
   * - power at the workload, TT: lane / quad
     - 7.86 / 112.4 mW
     - 7.90 / 112.3 mW
   * - mutants caught, lane / quad
     - 26 / 25 of 30
     - 26 / 25 of 30

The quad's own layout moved with the new lane: its pin placer moved 301 of the 310 south pins, the tree feeds a
different set of SRAMs one level lower, and core_clk skew rose to 93.8 ps, within the 100 ps target and over the
80 ps budget, with u_tx_buffer3's SRAM clock pin as the earliest sink at 315.2 ps. This was not worked on.

Not run or not checked
----------------------

- link_break's crossing sweep ends one rx_clk cycle ahead of the EOAF; the 3.3 ns after it, in which the lane may
  hold a BREAK off as well, is not judged.
- The latencies behind the hold-off were measured at RTL in the data-flow bench, not on the netlists.
- The ECO was checked by sign-off's DRC, which samples 156 of the die's 780 windows, the marker's window among them.
- The hold-buffer classes (``make hold-classes``) were not counted on release_10.
