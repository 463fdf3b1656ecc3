Link-layer repairs and the depth-32 outline
===========================================

Release 1.3's RTL (b91bf44) lost or doubled data, hung a lane, or left the two ends of a link disagreeing in the
cases below, each with every clock at its rated period and every input legal by the interface document. Each
case became a run of the data-flow bench at the quad's ports before its repair (``link_timers``, ``link_order``
and ``link_start``, specification, Verification), and the repairs were laid out once, together with the frame
FIFO depth set from need and the routed hold margin restored.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - cause
     - repair
   * - DONE for idle time in the first cycle of a connection, or during a long incoming frame
     - The idle timer ran through OPEN_WAIT and through a frame's arrival, and DONE read its expiry in the cycle
       in which the timer restarted.
     - The expiry is masked in the restart cycle, as the answer timeout's is, and the timer is held in restart
       through OPEN_WAIT and while a frame is delivered. A claim retry read a pulse in the same way and is now
       formed from registers in CLAIM_WAIT.
   * - Answer timeout (0x11) for a frame or FIS answered at once, after a slow fill or a drive's HOLD
     - The answer timer restarted when the frame's last dword entered the transmit FIFO.
     - The transmit path returns a pulse at each frame end on phy_txL, and the timers stay in restart while a
       frame written into the FIFO has not ended on the wire.
   * - A SATA start primitive followed by another lost the second FIS and answered it
     - The one-dword frame left the framing in FRAMING_END, where no start was delivered, and the lane sent the
       cut frame's R_ERR while the second FIS arrived.
     - A start in FRAMING_END is delivered. The frame assembly gives the entry that closes a cut frame the class of
       the start that cut it, and the lane sends R_IP, not a status, after a cut frame.
   * - A close-bit FIS sent in the device's own connection lost the affiliation before its answer
     - The release due from the previous close-bit FIS was not withdrawn.
     - Committing a close-bit STP FIS clears the release due.
   * - A close-bit FIS answered with R_ERR kept the affiliation for ever
     - The release was armed on R_OK and R_ERR alike.
     - It is armed on R_OK only. R_ERR, a timeout or a BREAK while such a FIS is sent or awaits its status
       releases the affiliation at once.
   * - A primitive right behind an incoming OPEN was acted on before it
     - The OPEN decoder reports the OPEN three cycles after its EOAF, and the link layer took the dwords behind it
       meanwhile.
     - No received dword is taken while an OPEN is in the decoder or waits. A BREAK taken in the answer state, or
       in IDLE with a reject queued, goes to BREAKING, and a queued answer is dropped there.
   * - A received BREAK did not stop the lane's own frames, and STP and SMP frames went unreported
     - The host frame kept streaming, a frame could begin in the BREAK's cycle, the lane's BREAK waited for the
       frame's end, and only SSP frames counted as unanswered.
     - No frame begins in the BREAK's cycle and the frame being streamed stops. Every frame the connection still
       owes fails with 0x14. A flush level tells the transmit path to drop what is queued behind the frame on the
       wire up to the lane's BREAK, and a frame cut short ends with an inverted CRC and EOF. DONE and CLOSE
       queued before the BREAK are cleared.
   * - A native SATA lane at full rate sent a third ALIGN after link up
     - The filler reset to ALIGN and became SYNC only when the link layer's first filler entry reached the head
       of the transmit FIFO.
     - The transmit path takes the native-SATA setting through a synchronizer of its own and holds the
       protocol's idle filler until the link layer names one.
   * - A FIFO reset's assertion reached the link layer's state logic without a synchronizer
     - Each frame FIFO side's handshake reset synchronizer was cleared by the other side's reset, so
       transmit_ready and receive_valid fell between core_clk edges.
     - Each side is reset by its own domain alone and learns of the other's reset from its synchronized active
       flag; ready and valid come from registers on the reading side. The transmit path's event synchronizers
       are no longer cleared by tx_rst_n.

Each repair was made at its cause. The runs at RTL before and after, ``make dataflow-run-NAME`` with the same
binary flags (the RTL before is b91bf44's ``rtl/`` with this commit's bench)::

    before: bench: link_timers: 9 cases, 9 failed       bench: 989 checks, 24 errors      BENCH FAIL
    before: bench: link_order: 85 cases, 55 failed      bench: 1233 checks, 139 errors    BENCH FAIL
    before: bench: 18088 checks, 33 errors (link_start)                                     BENCH FAIL
    after:  link_timers 9 cases, 0 failed; link_order 85 cases, 0 failed; link_start 18,088 checks, 0 errors

In link_order, the case of a BREAK right after an ACK at a delay of 0 first failed on the repaired RTL too: the
remote end model, set to break with an RRDY still queued, sent that RRDY after its BREAK, took it as the end of
the exchange and answered the lane's BREAK with a second one, which broke the lane's next OPEN. The run now
drops the model's queued primitives with its BREAK; the case still fails on the RTL before the repair.

Some cases pass before the repair as well and guard rather than reproduce (tests/dataflow/README.rst, Limits).

Frame FIFO depth and outline
----------------------------

FRAME_FIFO_DEPTH went from 48 to the planned 32. The needs it serves (the spread-spectrum backlog of about 12
dwords and the pointer round trip) are met at 24, and 48 had been chosen only to bring the lane near its first
estimate of 24,000 cells. The trial build outline_a (depth 32 on release 1.3's RTL, release 1.3's outline) gave
the lane 16,483 synthesized cells and 3,034 um2 of cells, 44.7% of the old core. The new lane core, 2,233 sites by
166 rows, was split so that the quad, whose bands above the lanes are fixed by the SRAMs, keeps 3.5 to 1.

.. list-table:: Trial builds of the new outline (flow's figures at the slow and fast corners)
   :header-rows: 1

   * - build
     - content
     - lane setup / hold (ps)
     - quad setup / hold (ps)
     - notes
   * - outline_a
     - depth 32 on release 1.3's RTL, new outlines, quad's routed hold margin 8 ps
     - +27.6 / +13.4
     - 0.0 (lockup latches) / +12.8
     - sign-off slack, electrical and clocks pass on the quad, hold +12.0 ps; core_clk skew 58.3 ps; 20 of 20
       clock targets; flat timing passes
   * - outline_b
     - spare grids 5 by 3 (lane) and 12 by 11 (quad)
     - as outline_a
     - 0.0 / +8.4
     - spares 1.07% (lane) and 0.96% (quad) of placed cells
   * - trial
     - link-layer repairs without the BREAK flush and the cut-frame status
     - +31.8 / +8.6
     - +18.0 / +12.3
     - sign-off lane setup +40.3, hold +8.8 ps; quad repair buffers 7,114, hold buffers 5,176

Release 1.4 build
-----------------

release_9 is a fresh clone at 2f4a874 with an empty build folder. Both levels reached GDS in four minutes. The
lane's hold after detailed routing was 3.6 ps (flow), so 7628d63 gives the lane the quad's routed repair (setup
10 ps, hold 8 ps), which added 6 hold buffers and left hold at 15.0 ps. The lane's first whole sign-off run at
0283f7d then failed two checks::

    FAIL  electrical   11 of 13 items passed, 62 s
            fail slew/func/SS: 3 pins over; worst max_cap4433/A 0.323 ns (at most 0.32), max_cap4456/A 0.3225 ns (at most 0.32)
    FAIL  drc          3 of 4 items passed, 507 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (103.76, 19.04) in spl_lane; stock blocks have none

The three buffers are on the scan_en tree, which repair passes over while scan_en is held by case analysis. 2fa7366
repairs the lane's test controls with the case analysis lifted and a 30% slew margin, as the quad's placement
already did. The lane and then the quad were made again from their placement (the quad from the changed views);
the DRC marker, in the dense CRC logic, did not come back in the new routes. The SerDes abstract was regenerated
from the quad's DEF (0283f7d), since the south pins follow the outline and the netlist.

Mutants
-------

The repaired RTL changes the mutant draw at both levels. On release_9 the lane catches 26 of 30 (control 17 of 20),
with survivors 11, 18, 26 and 32, and the quad 25 of 30 (control 18 of 20), with survivors 9, 10, 18, 21 and 29,
one short of the specification's 26 (``signoff/pending``). Checks that catch lane mutant 32 (a native SATA lane's
third ALIGN) and a lost OPEN dword behind a cut slow frame were written into the testbench and passed every run,
but sign-off's lock check failed on them, because the testbench's run and top files are locked, and they were taken
out again. A check that long FISes arrive without HOLD while the host takes every beat was tried on quad mutant 10
with the check's mutated bench and passed on it, because the read pointer seen by the receive FIFO's write side
lags by its synchronizer, so the level shifted by two never reaches the watermark. The data-flow bench's link_start
run catches mutant 32, but that bench is not part of the check.

Sign-off runs
-------------

lane_signoff_13, ``signoff run signoff/spl_lane.toml -j 8 --record`` at 2fa7366, gave SIGNOFF PASS with 27 checks,
and lane_release_9 after it, with ``--release``, SIGNOFF PASS with 28 checks and the record's 16 figures within
their tolerances. The quad's first whole run (quad_signoff_15) was stopped after its lock check failed on two
testbench files that had been changed (see Mutants). The second (quad_signoff_16, at 6b5e3e9) failed LVS::

    FAIL  lvs          6 of 7 items passed, 398 s
            fail shorts: 2 shorts: _09699_ to _09747_ to net59818 to the inside of u_lane2, _07964_ to the inside of u_lane3

The abstract opens the lane's M5 obstruction over each edge pin, 0.1 um to each side and 0.25 um past its inner
end, so that the top's router can reach the pin. The lane's own wire into each pin runs inside that window, but the
abstract showed nothing there, and the top's router landed a via of lane 3's aff_op[0] net in the window of another
pin 3.6 um away, on that pin's wire. With the narrower pins of the 120.798 um lane, 249 of the 324 north pins stand
on neighbouring tracks. A window of only the pin's own width left 4,147 router violations at the top, one that
stops at the pin's end 33, and one that keeps the pin's width past its end 56. 74a54c8 instead shows the lane's
wires inside the windows: the pin's own net as more of the pin, any other net as an obstruction (851 shapes), and
the top routes clean. quad_signoff_17 at 74a54c8 then gave SIGNOFF OPEN, every check passing but mutants, which
is on the pending list::

    figures: bench_host_bytes_per_cycle=7.784 synth_cells=28355 die_area_um2=76435 core_area_um2=76403 cell_area_um2=6192.3 wire_length_um=5.1136e+05 power_mw=112.38 period_ns=0.833 setup_slack_ns=0.060242 hold_slack_ns=0.007336 timed_endpoints=35395 exceptions=14 excepted_endpoints=150 max_delays_ns=12.5
    SIGNOFF OPEN ecrins_spl (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, record

Its worst hold, +7.3 ps into u_tx_buffer3's SRAM (a typical-only model), is short of the 8 ps that the routed
repair keeps in the flow's own extraction (+8.2 ps); it is listed in ``signoff/pending``. ``make checks`` passed on
the same build: 20 of 20 clock targets (core_clk skew 68.1 ps), flat timing with +39.4 ps of setup at the slow
corner (+55.1 ps between flops) and +8.2 ps of hold at the fast corner, and rx_drop on the final netlists with
26,537 checks. ``make handoff`` and ``make integration-check`` passed. ``make handoff-check`` first failed on the
lane abstract's new pin shapes, and ``make check-faults`` on two planted faults that no longer failed their checks;
0426ecf teaches the abstract check the pin's own wires and gives the hand-off timing check a fault that fails on
this layout (core_clk's hold uncertainty at 40 ps, hold -21.8 ps). Both then passed (22 checks, 11 of 11 faults
caught). The quad's release run, quad_release_6 at 0fd18df, gave SIGNOFF FAIL on the mutant score alone, since a
release allows nothing open; its other 30 checks passed, the record's 16 figures among them.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (release_8)
     - release 1.4 (release_9)
   * - FRAME_FIFO_DEPTH
     - 48
     - 32
   * - lane synthesized cells
     - 23,099
     - 16,973
   * - lane outline
     - 129.384 by 54.27 um (7,021.7 um2)
     - 120.798 by 44.82 um (5,414.2 um2)
   * - quad outline
     - 551.88 by 157.14 um (86,722.4 um2)
     - 517.536 by 147.69 um (76,434.9 um2)
   * - placed cells over all levels, spares aside
     - 123,530
     - 109,943
   * - quad setup repair buffers
     - 6,820
     - 6,793
   * - quad hold buffers
     - 4,566
     - 4,749
   * - quad routed wire (sign-off)
     - 517.1 mm
     - 511.4 mm
   * - setup and hold at sign-off, lane
     - +93.3 / +8.5 ps
     - +67.4 / +11.4 ps
   * - setup and hold at sign-off, quad
     - 0.0 (lockup latch) / +1.5 ps
     - +60.2 / +7.3 ps
   * - core_clk skew
     - 90.0 ps
     - 68.1 ps
   * - power at the workload, TT: lane / quad
     - 10.13 / 121.4 mW
     - 7.86 / 112.4 mW
   * - mutants caught, lane / quad
     - 27 / 26 of 30
     - 26 / 25 of 30

Die-area goals of the depth-32 outlines
---------------------------------------

The specification's limits now give the depth-32 outlines in their comments and take them as the die-area goals:
at most 5,415 um2 for the lane and 76,435 um2 for the quad, in place of release 1.3's 7,022 and 86,723 um2. They
were copied into ``signoff/`` at 8d508e4, and both levels were signed off again on release_9's finished layouts
(74a54c8), in a clone at 8d508e4 over release_9's build folder, with no stage of the layout made again.

``make lane-finish lane-views top-finish`` in that clone streamed both GDS files and wrote the lane's views again,
because those two steps follow file dates rather than content, and a fresh clone's scripts are newer than the
build. The DEF, netlist and SPEF of both levels and every stage database stayed as they were, but the lane's new
GDS differs in its bytes from the one that lane_signoff_13 judged.

lane_signoff_14 (``signoff run signoff/spl_lane.toml -j 6 --record --out build/signoff/spl_lane.goals``) and
quad_signoff_18 (``-j 8 --record --out build/signoff/ecrins_spl.goals``) ran side by side. The lane gave SIGNOFF PASS
with 27 checks, its figures the same as lane_signoff_13's, and its goal met::

    PASS  goals        1 of 1 items passed, 0 s            (die_area_um2: 5414.2, at most 5415)

The quad met both goals (die_area_um2 76435, at most 76435; bench_host_bytes_per_cycle 7.784, at least 7.6) but
failed levels, because the lane's run that it reads stands in build/signoff/spl_lane, and that one had judged the
GDS before it was streamed again::

    FAIL  levels       0 of 1 items passed, 0 s
            fail spl_lane: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL ecrins_spl (not signed off): 28 passed; failed: levels; open: mutants; not applicable: frozen, antenna, rebuilt, record

Without the lanes' own runs it also counted the quad's power without them, 80.95 mW against 112.38 mW.

lane_signoff_15 (``signoff run signoff/spl_lane.toml -j 8 --record``, in the default folder) then judged the new GDS
and gave SIGNOFF PASS with 27 checks and the same figures, and quad_signoff_19 after it (``-j 12 --record``) gave
SIGNOFF OPEN with every check passing but mutants, which is on the pending list, as quad_signoff_17 did::

    PASS  levels       1 of 1 items passed, 0 s            (build/signoff/spl_lane/report.json says PASS)
    PASS  goals        2 of 2 items passed, 0 s            (die_area_um2: 76435, at most 76435)
    figures: bench_host_bytes_per_cycle=7.784 synth_cells=28355 die_area_um2=76435 core_area_um2=76403 cell_area_um2=6192.3 wire_length_um=5.1136e+05 power_mw=112.38 period_ns=0.833 setup_slack_ns=0.060242 hold_slack_ns=0.007336 timed_endpoints=35395 exceptions=14 excepted_endpoints=150 max_delays_ns=12.5
    SIGNOFF OPEN ecrins_spl (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, record

The quad's figures are those of quad_signoff_17, and ``runs/signoff.csv`` did not change. Both goals are met on
release_9's layouts: 5,414.2 of 5,415 um2 and 76,434.9 of 76,435 um2.
