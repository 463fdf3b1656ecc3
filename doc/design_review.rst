Design review
=============

The plan was reviewed against the requirements alone, and each finding was worked through a concrete case.
A second review added six cases (R2-1 to R2-6). Every fix below is part of the specification and the
interface document. Bench runs are named by their test argument (test=workload and so on), and flow runs by
the step that measures them. The last column gives the result on the RTL at 85e7dd7 and on the layouts
built from it. All eleven bench runs pass under the simulator from random, zero and all-ones register
contents, in four-state simulation, and in the sign-off bench check. The frame FIFO test, both Murphi models
and the model self-test pass.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 26 18 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - A reset on one side of a frame FIFO leaves the other side's pointer in place, so stale dwords are
       read again.
     - serious
     - Each FIFO is reset as one unit: each side learns of a reset of the other from its synchronized active
       flag, and neither side moves data until both are active again.
     - test=resets
     - passes
   * - DR-2
     - A transmit frame cut by link down is joined to the next frame, and reserved receive room is never
       returned.
     - serious
     - Link down is signalled to both buffers, which abort or discard and return credit and reservations.
     - test=link_updown
     - passes
   * - DR-3
     - A device stays affiliated to a lane that lost its link, and the state SRAM is unknown after power-up.
     - serious
     - 256-entry clear after core reset with ports held off, per-lane generation counts, and a sweep of stale
       affiliations.
     - test=stp, tracker model, model self-test, four-state simulation
     - passes: test=stp, both tracker model configurations, model self-test, four-state bench, and the
       reset-state simulation of the RTL and the netlists
   * - DR-4
     - At depth 24 the Gray wrap from 47 to 0 changes three bits, so the other side can read a wrong
       pointer.
     - serious
     - Pointers use the middle 2N codes of a Gray sequence at any even depth.
     - tests/fifo at every even depth from 24 to 48
     - passes at all 13 depths
   * - DR-5
     - A 64-bit tracker entry written in two halves can be used torn by an OPEN between the writes.
     - serious
     - 64-bit staging register, so each entry is written and read whole in one pipeline pass.
     - test=reg_race
     - passes
   * - DR-6
     - One stalled lane drops s_axis_tready and starves or deadlocks the other three.
     - serious
     - Per-lane credit on s_axis_credit, and tready never drops for one lane.
     - test=stall
     - passes
   * - DR-7
     - At a lower rate nothing marks which tx_clk cycles carry a dword.
     - serious
     - phy_txL_valid and phy_rxL_valid with a per-lane rate field.
     - test=quarter_rate
     - passes
   * - DR-8
     - A drive's HOLD reaches the transmit path only through its FIFO, so 32 or more dwords follow it.
     - serious
     - The received HOLD is synchronized straight into tx_clk and HOLDA follows within 20 dwords.
     - test=sata_hold
     - passes, at most 7 FIS dwords after the remote HOLD
   * - DR-9
     - An SMP response arrives with no room reserved and is lost when m_axis is stalled.
     - serious
     - SMP is opened only after the receive buffer reserves room for the largest response.
     - test=smp
     - passes
   * - DR-10
     - An RVT trunk misses the 260 ps gate-output target for the outer lanes.
     - serious
     - LVT trunk and gates, 12 fF per gate, budgets of 175 ps to the lane pin and 230 ps to the gate output.
     - flow run: first clock tree, trunk measurement
     - passes on the 201-row quad at 8d048dd: 150.3 to 160.1 ps to the lane pins (spread 9.8 ps), 201.8 to
       211.7 ps to the lane gate outputs, 110.2 ps to the buffer gate, all 20 clock targets met
   * - DR-11
     - The lane's gate-enable register was an ungated sink, which the requirements do not allow.
     - serious
     - The enable is the last stage of the link-state chain, and the lane reset is a gated register.
     - test=link_updown, ungated-sink listing of the placed lane
     - passes: test=link_updown, and the clock-target check finds every lane core_clk sink behind the gate
       except the six link-state stages
   * - DR-12
     - The HOLD count left out an ALIGN pair in progress and the wait for a transmit slot.
     - lesser
     - The request bypasses the link layer and transmit FIFO, 8 cycles at full rate with the qualifier.
     - test=sata_hold, test=quarter_rate
     - passes
   * - DR-13
     - The gate-enable window was overstated at 430 ps.
     - lesser
     - Window corrected to about 250 ps, with the enable straight from the flop.
     - flow run: clock tree timing of the enables
     - passes: every path meets setup, the gate enables included, in the whole sign-off of both levels
       (lane_signoff_3, quad_signoff_3: slack 36 of 36 and 39 of 39) and in the flat timing of the same
       layouts
   * - DR-14
     - The buffer-region gate had no close condition.
     - lesser
     - It closes only when every link is down and every buffer is empty.
     - test=link_updown
     - passes
   * - DR-15
     - Centre-spread spectrum on rx_clk builds about 12 dwords of backlog in the receive FIFO.
     - lesser
     - Depth and watermark account for it.
     - test=spread
     - passes
   * - DR-16
     - With maximum SSP frames the host receive stream can carry at most 7.85 bytes per cycle.
     - lesser
     - The arbiter forwards chunks as they arrive.
     - test=workload (FIGURE host_bytes_per_cycle)
     - passes, 7.784 bytes per cycle against 7.6
   * - DR-17
     - Unused credit was not returned at close, and the tracker pipeline's stall or bypass was unstated.
     - lesser
     - Both stated, reservations returned at the end of every connection.
     - test=smp, test=stp, tracker model
     - passes: test=smp, test=stp, tracker model
   * - DR-18
     - A held register request could be written twice.
     - lesser
     - One request answered by one reg_ack pulse, with the hold rule of R2-6.
     - test=reg_race
     - passes
   * - DR-19
     - 130 by 55 um gives 58.7%, and the die width left no edge margin.
     - lesser
     - Outline set from synthesis, 555.3 by 157.14 um with 5.2 um edge margins and lanes 54.27 um tall.
     - flow run: utilisation and channel check of the placed design
     - passes: the 201-row lane finishes at 58.0%, and both floorplan checks pass with 7.99 um channels
   * - DR-20
     - The ten SRAMs' 1,252 inputs need about 6,300 hold buffers if fixed by buffering alone.
     - lesser
     - SRAM clock pins about 50 ps early within the skew target, remaining buffers counted in the top.
     - flow run: hold repair count after the top's clock tree
     - passes: hold is met at the slow and fast corners with 4,354 hold buffers in the 201-row quad, against
       the 6,300 estimate, and the core_clk skew over both levels is 72.3 ps. The size check counts the
       synthesized netlist (26,653 top cells), so these buffers are not in it. With them the top has about
       31,000 cells against its ceiling of 30,000, or 42,828 with taps (quad_signoff_3)
   * - DR-21
     - set_max_delay -datapath_only is not the timer's option.
     - lesser
     - -ignore_clock_latency with set_false_path -hold.
     - flow run: constraint check through global placement
     - passes: early sign-off constraint, exception and SDC checks on both placed levels
   * - DR-22
     - The drop along a lane's M5 straps between the top's M6 connections was counted at neither level.
     - lesser
     - M6 straps over the lanes at 12 um or less, and the lane's analysis fed only at those crossings.
     - flow run: static drop at both levels
     - passes: 0.17% in the lane's whole sign-off (lane_signoff_3) and 13.3 mV (1.89% against 2%) in the
       quad's (quad_signoff_3)
   * - DR-23
     - A watermark that ignores the four-dword assembly register adds 3 cycles to the HOLD path.
     - lesser
     - The watermark counts every dword accepted.
     - test=sata_hold
     - passes
   * - R2-1
     - A lane whose link is down at core reset gets no clock edge, so it is never reset and may claim a
       device.
     - serious
     - core_rst_n presets the link-state chain and the buffer-gate enable open and sets the lane reset
       register, then the normal link-down sequence closes the gate.
     - test=resets (core reset with lane 2 down), four-state simulation
     - passes, and the four-state reset-state simulation passes
   * - R2-2
     - Frames queued before a link loss are sent to the next drive attached, and their credit is lost.
     - serious
     - On link down every queued frame and the rest of an arriving one are discarded, with credit returned
       for each word, the steering's drops included.
     - test=link_updown, model self-test
     - passes, model self-test passes
   * - R2-3
     - Frames with an odd number of beats gain the host one beat of credit each until the buffer overflows.
     - serious
     - Credit counted in 128-bit words on both sides, a lone last beat spends a whole word, 256 words after
       core reset.
     - test=stall (many odd frames, then a full stalled lane), model self-test
     - passes, model self-test passes
   * - R2-4
     - The receive watermark can put HOLD into an outgoing SSP frame.
     - serious
     - The HOLD request is qualified in a core_clk register with an STP or SATA frame being received, 8 of
       10 cycles.
     - test=stall (SSP receive with m_axis stalled, no HOLD in SAS asserted)
     - passes
   * - R2-5
     - A connection slower than the link gets no rate matching and overruns the expander.
     - serious
     - Connection rate per connection from the OPEN, and ALIGN fill of the unused slots.
     - test=quarter_rate (STP to a slower device), HOLD bound at that rate
     - passes, with the fill checked in connections opened by either end
   * - R2-6
     - A one-cycle register request during reset is lost and the requester hangs.
     - serious
     - reg_req and its fields are held until reg_ack, a request during reset is served after it, and an
       interrupted write may be performed again.
     - test=resets (request in the first cycle after release and across core reset)
     - passes

Findings after RTL freeze
-------------------------

Two kinds of finding came after the RTL was frozen at 85e7dd7. A bench step found a fault in the answer timer,
which is the one RTL change since (the timer now starts when the OPEN's EOAF leaves). The sign-off mutants check
left five mutants of the quad alive, and each got a written rule and a test at the ports. A sixth row covers a
mutant of the new timer term. Mutants are named by what they change, and the verdicts come from the sign-off
mutants check of the release build (quad_signoff_4, 27 of 30 caught).

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 26 18 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F-1
     - The answer timeout of an OPEN starts when the OPEN is queued in the transmit FIFO. Behind the tail of a
       slower connection's frame an OPEN waited about 700 cycles, so at a TIMEOUT of 500 the connection failed
       with BREAK before its OPEN was sent.
     - serious
     - The transmit path reports each EOAF to core_clk, and the answer timer stays in restart while an OPEN
       is queued. The window from EOAF to BREAK is in the specification and the reference model.
     - test=errors (lane 0 with an empty FIFO, lane 1 behind a slow frame, both at TIMEOUT 500), test=reg_race
       (lanes 2 and 3)
     - passes; the errors run fails on the RTL before the fix
   * - M-1
     - The junk scrambler advances in every slot, so the dwords after CONT change.
     - test gap
     - The specification fixes the junk sequence after CONT, and the reference model produces it.
     - every run that sends CONT compares each junk dword on every lane; the remote ends send junk that looks
       like primitives
     - caught
   * - M-2
     - A lane's clock gate enable is held at 1, so the lane's clock runs while its link is down.
     - test gap
     - The specification states when each gate passes an edge. Assertions in the gate and in the link-state
       block check it at every edge of every run.
     - every run (assertions fire on a copy with the enable tied to 1)
     - not caught by the mutants check, whose mutant simulation leaves assertions out; nothing behind the gate
       moves while it is in reset, so no port shows it
   * - M-3
     - The buffer region's clock gate enable is held at 1.
     - test gap
     - As M-2, with assertions in the clock and reset block.
     - every run (as M-2)
     - not caught by the mutants check, as M-2
   * - M-4
     - A lane's link-state chain is preset with its first stage low, so link_up falls one cycle earlier after
       core reset.
     - test gap
     - The specification gives the cycle at which link_up changes after each event, as seen at the register
       port.
     - test=link_updown (enable changes on every lane, reads on both sides of the stated cycle)
     - not caught: the one-cycle change lies inside the reset hold-off, where the register port does not
       answer
   * - M-5
     - A lane's receive turn is not reset with the link, so its credit pulses come one cycle later.
     - test gap
     - The interface document gives the credit latency at the ports, with the turn phase that sets it.
     - test=link_updown (exact credit latency on every lane)
     - caught
   * - M-6
     - The new timer term loses its state qualifier, so an OPEN is timed from when it is queued again.
     - test gap
     - F-1's window.
     - test=errors, test=reg_race (the window on all four lanes)
     - caught

The release runs (lane_release_1, quad_release_1) left five of the 20 control-logic mutants alive at each level.
Each was worked through at the ports. Six got a rule and a test, and four change only values that no port
shows, for the reason given. The verdicts come from the mutants checks of tests_1 (the bench at 5135da1 on the
release build's netlists).

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 26 18 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - M-7
     - The transmit path takes the next entry's connection rate during a frame's CRC and end slots, so after a
       BREAK from the remote end the CRC, EOF and BREAK of a slower connection go out one slot apart.
     - test gap
     - The fill of a slower connection lasts until the lane has sent CLOSE or BREAK, also after the remote end
       closed or broke first (interface document, Connection rate). The remote end checks the pattern until then.
     - test=errors (lane 1, BREAK inside a frame at a quarter of the rate)
     - caught
   * - M-8
     - The copy of the primitive that closes a CONT run clears the run, so when the drive lifts HOLD for one
       slot the lane sends HOLDA three times in a row instead of going on with CONT.
     - test gap
     - A run that is due again after its closing copy goes on with CONT, and no SATA primitive other than ALIGN
       is sent three times in a row (interface document, CONT). Checked on every lane in every run.
     - test=sata_hold (HOLD lifted for one slot on all four lanes)
     - caught
   * - M-9
     - The primitive decoder's class output changes in cycles without a valid input.
     - none
     - No fix needed. Every reader of the class qualifies it with the valid bit, and every valid input assigns
       the class afresh.
     - traced transmit logs of test=quarter_rate and test=errors are the same as without the mutant
     - survives, not visible at the ports
   * - M-10
     - core_rst_n no longer resets a lane's transmit FIFO directly.
     - none while core_clk runs
     - No fix needed while core_clk runs. The link reset follows within one core_clk cycle and resets the
       transmit path before the next tx_clk edge, and it is released after core_rst_n. With core_clk stopped
       during reset the FIFO would keep its entries, a case that the documents leave open and the bench
       cannot make.
     - traced transmit logs of test=resets are the same as without the mutant
     - survives, not visible at the ports with core_clk running
   * - M-11
     - A pending affiliation release is not cleared by link down, so after link up the lane asks the tracker
       to release a device that it no longer owns.
     - minor
     - The tracker refuses the request and no state changes. Only the first OPEN after link up leaves one
       tracker round trip later, and no document states that latency.
     - test=link_updown shows a one-slot shift from an all-ones start only
     - survives, timing only, no rule to test
   * - M-12
     - Lane 0's transmit FIFO leaves full low for the write that fills it, so the write overwrites the oldest
       unsent entry.
     - test gap
     - Frames leave intact when the transmit FIFO fills. New stimulus: replies queue behind a long frame at an
       eighth of the rate until the FIFO is full, and the scoreboard compares every dword.
     - test=workload
     - caught
   * - M-13
     - The receive FIFO's load ignores whether the write side was seen active.
     - none
     - No fix needed. Whenever the write side is seen inactive, its word count is seen as zero and the read
       count is zero, so nothing is available and the term never decides a load.
     - all eleven runs pass with the mutant
     - survives, not visible at the ports
   * - M-14
     - The host receive arbiter may change lanes after every beat, splitting a buffer word on m_axis.
     - test gap
     - Lanes change only after a chunk of one buffer word (interface document, Receive stream). Checked on
       every m_axis beat of every run.
     - every run, test=workload first
     - caught
   * - M-15
     - A lane's frame assembly loads its older word from a stale newer word at a frame's first dwords.
     - none
     - No fix needed. The changed word reaches only entries whose data is marked not valid, which no reader
       uses.
     - all eleven runs pass with the mutant
     - survives, not visible at the ports
   * - M-16
     - Lane 2's connection rate follows the transmit FIFO's head in every slot, so a BREAK queued behind a
       frame's tail speeds up the tail's EOF and the BREAK.
     - test gap
     - As M-7. New stimulus: a frame at a quarter of the rate cut with BREAK, the BREAK right behind its tail.
     - test=workload
     - caught

Findings after release
----------------------

Release 1.0 was read as a block owner reads a layout before a respin, counting its cells by kind on the
finished DEFs. 146,475 cells were placed over all levels against the plan's 111,000, and three causes stood out.
Each was worked at its cause for release 1.1, built as release_4 at 022d37f. The run records Area recovery,
Buffer regions and early repairs, and Release 1.1 build give the figures before and after.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 26 18 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - A-1
     - Nearly every flop has an inverter on QN, about 32,800 cells over all levels (22%). The kit's flops give
       only QN, every register keeps its polarity by name, and synthesis maps the logic before the registers,
       so the hold multiplexers of enabled registers (above all the frame FIFOs' storage) read the true value
       through an inverter.
     - minor
     - The scan stage takes a register's inverter into its readers where each has an inverting twin (AO22 to
       OAI22 and kin), with complemented inputs from existing or shared inverters. Equivalence is proved on the
       placed netlist.
     - lane and quad equivalence, sign-off equiv and rtl checks, scan shift check, four-state reset check
     - fixed at the lane, placed inverters 6,101 to 2,178; the quad keeps most of its own (7,400 to 7,127),
       whose readers have no inverting twin (release_4)
   * - A-2
     - The top's buffer controllers crowd toward the die's centre while six of the ten SRAMs stand outside
       them, so SRAM-side buses cross the die.
     - minor
     - Regions were tried: their registers had left them at the scan stage, which now keeps them. In force,
       half-column regions failed legalisation, and strips beside the SRAM pins took more repair buffers and
       missed setup at global route, on the controllers' one-cycle answers to the centre. The quad is placed
       without regions; the lane keeps none of the placer's repairs on rough places.
     - make long-buses on the placed quad, quad setup and hold in sign-off; run record Buffer regions and
       early repairs
     - not fixed at its cause: the SRAM read buses still cross toward the centre, and the quad's repair
       buffers stay (11,594 to 11,458, release_4)
   * - A-3
     - The quad carries 4,719 hold buffers: scan hops between clock leaves, SRAM inputs, phy_rx lane pins,
       and host and register inputs.
     - minor
     - Scan chains are ordered at the clock tree stage by leaf, from the latest leaf to the earliest, so
       each hop between leaves runs into an earlier clock. The lane's north inputs are budgeted from 30 ps
       after its mean clock arrival, so their padding is placed once, at the quad. An SRAM whose clock
       arrives less than 30 ps ahead of its earliest writer takes its clock one tree level higher. The
       phy_rx class keeps its buffers (run record).
     - make hold-classes at the tree stage and finished
     - quad hold buffers 4,719 to 3,152 and lane 618 to 90 (release_4); phy_rx and host and register
       classes open

Findings after release 1.1
--------------------------

After release 1.1 a fault was found in the transmit buffer's empty flag (F-2), and ECO 1 changes that flag alone.
Every signal that leaves a gated region was then worked through in the RTL with that change, against the gate
timing of the specification (Clock plan, Signals leaving gated regions), one row per class (G-1 to G-13). Cycle n
is the cycle after edge n, and a lane's link_up falls at edge L. A run is named only where it brings a gate to
close while that signal is in use.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 26 18 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - F-2
     - With lanes 0 to 2 down and empty and lane 3 up and idle, the steering forwards a descriptor for lane 3 in
       cycle k-1 and lane 3's link_up falls at edge k, so beat_valid is 1 in cycle k with the link down. The
       buffer discards the beat and sets credit_due and discard_due at edge k+1. Its empty flag, registered at
       edge k+1 from cycle k, does not count the arriving beat, so with steering_busy 0 in cycle k+1 the enable
       clears at edge k+2 and the gate holds back edge k+3. credit_return and discard_frame, set at edge k+2,
       stay 1 for two cycles, and the ungated steering and register block count two credits and two TX_DISCARD
       for one word.
     - serious
     - ECO 1: the transmit buffer's empty flag counts a beat that arrives in the current cycle, so the enable
       stays 1 at edge k+2 and edge k+3 clears both pulses.
     - test=link_drop
     - passes on the ECO 1 RTL (make eco-bench); fails on release 1.1's at offset -3 on every lane, with 257
       credit words and TX_DISCARD up by 2 (make eco-bench-base)
   * - G-1
     - Receive buffer head (head_valid, head_beat, head_beat_last, head_beat_upper, head_beat_bad, head_second)
       into the host receive arbiter. No failing case: head_valid follows the two read stages, and all three
       count against the empty flag, so the state two edges before any cycle with head_valid is busy and every
       head_take meets an edge that passes.
     - none
     - None needed.
     - the argument; no run targets it
     - no change
   * - G-2
     - Receive buffer rxb_credit_ack and rxb_hold into the lane. No failing case: an acknowledge needs link_up and
       rxb_credit_req in the cycle before it, so the buffer gate passes the edge that clears it. The link reset
       clears rxb_credit_req at edge L-1, so no acknowledge meets a lane edge that is held back, and both ends
       drop their reservations on link down. rxb_hold is 0 whenever the empty flag is 1.
     - none
     - None needed.
     - the argument; no run targets it
     - no change
   * - G-3
     - Receive buffer level_words into the register block (RX_LEVEL). No failing case: it is registered with the
       empty flag from the same state, so it reads 0 whenever the gate can close.
     - none
     - None needed.
     - the argument; no run reads RX_LEVEL while the gate is closed
     - no change
   * - G-4
     - Both buffers' empty flags into the clock and reset unit. No failing case: they hold 1 while the gate is
       closed, and a host beat (through steering_busy) or a lane's dword or request (through link_up, 1 in the
       cycle before any lane output changes) opens the gate before the region must take it.
     - none
     - None needed.
     - every run closes the gate after core reset; test=smp and test=resets take every link down mid-run;
       test=link_drop closes it behind single beats; buffer_gate_closes_when_idle and buffer_gate_opens_when_busy
       check the enable timing
     - no change
   * - G-5
     - Transmit buffer credit_return into the steering and discard_frame into the register block. F-2 on
       release 1.1. With ECO 1 no failing case: credit_due and discard_due grow only from held words and frames,
       which the empty flag counts, or from a beat taken in the current cycle, which the flag now counts and
       steering_busy covers a cycle ahead, so the gate passes the edge after every pulse.
     - serious (F-2)
     - ECO 1 (F-2).
     - test=link_drop for a beat that meets the link's fall; test=smp for held words (every link lost while
       lane 0's transmit buffer holds FISes, credit and TX_DISCARD checked with every link down)
     - fixed by ECO 1; test=link_drop and test=smp pass on its RTL (make eco-bench)
   * - G-6
     - Transmit buffer txb_valid, txb_data, txb_sof and txb_eof into the lane. No failing case: txb_valid is 1
       only after a cycle with link_up 1, which makes the buffer gate pass the next edge, and the buffer clears it
       at the first edge after link_up falls, which passes. The lane's txb_ready is cleared by its link reset at
       edge L-1.
     - none
     - None needed.
     - test=link_updown (lane 1 loses its link mid-frame while sending, lane 3 with FISes queued in its
       buffer)
     - no change
   * - G-7
     - Lane ``rxb_`` dwords, rxb_credit_req, rxb_credit_release and txb_ready into the buffers, and rxb_valid,
       rxb_eof and rxb_status into the register block's bad-frame event. No failing case: a lane output changes
       only at an edge that its gate passes, after a cycle with link_up 1, which also makes the buffer gate pass
       the next edge. The link reset at edges L-1 and L clears every valid, request and ready before edge L+1 is
       held back, so no dword reaches the receive buffer in cycle L-1, which its empty flag would not count.
     - none
     - None needed.
     - test=link_updown (lane 1 loses its link mid-frame in each direction, lane 3 in the middle of a FIS
       from its drive)
     - no change
   * - G-8
     - Lane aff_req, aff_op and aff_dev into the tracker. No failing case: aff_req is dropped at the lane edge
       after aff_ack, which passes while link_up is 1, and the tracker samples the lane's request again only two
       cycles after aff_ack. The link reset clears aff_req at edge L-1, and the tracker cancels a request whose
       lane's link_up fell.
     - none
     - None needed.
     - the argument and the rule of the interface document (Lane handshakes); no run drops a link while a
       request waits
     - no change
   * - G-9
     - Lane ``sts_`` pulses (sts_frame_rx, sts_crc_err, sts_open_reject, sts_abort, sts_invalid, sts_fail, and the
       transmit path's sts_frame_tx and sts_hold_tx) and levels into the register block. No failing case: each
       pulse is a register loaded at every edge, so it lasts one cycle while link_up is 1, and the link reset
       clears it at edge L-1, the transmit path's through its core-side reset synchronizer. No pulse waits at a
       held-back edge to be counted twice.
     - none
     - None needed.
     - test=smp checks an idle lane's counters across its link loss; no run puts a pulse in the cycles just
       before a gate closes
     - no change
   * - G-10
     - The lane core reset register's link_reset_n into the rx_clk and tx_clk sides (receive path, transmit
       path, both FIFOs). No failing case: it falls at edge L-2 and holds both sides in reset while the gate is
       closed. Weakness: when the first delay stage sees the link down for only one or two cycles, which link_ok
       low for one rx_clk cycle can give, the held-back edges are the ones that would load link_up's term. With
       the first stage low after edge a alone, link_reset_n is 0 only in cycle a+1, the core is reset at edge a+2
       and runs edge a+3, and the gate holds back edge a+4 with link_reset_n at 1. With two cycles the core is
       reset at edges a+2 and a+3 and edges a+4 and a+5 are held back. Every lane output is then still at its
       reset value, and the receive and transmit paths stay in reset through their own synchronizers while
       link_up is 0, so no port shows it.
     - none
     - None needed. A drop of three cycles or more holds the reset through the whole closure.
     - test=link_updown and test=resets (phy_txL_valid checked 0 while a lane is down); no run makes a drop
       shorter than three cycles
     - no change, weakness listed
   * - G-11
     - Lane FIFO crossings (the receive FIFO's read_code and read_active into rx_clk, the transmit FIFO's
       write_code, write_active and storage into tx_clk). No failing case: each FIFO is reset as one unit on
       link_reset_n, the gated side at edges L-1 and L, so its code and active flag are 0 while the other side is
       held in reset, and neither side moves data until both announce themselves active again.
     - none
     - None needed.
     - test=resets, test=link_updown (as DR-1)
     - no change
   * - G-12
     - Lane receive_smp, hold_request and break_flush into their rx_clk and tx_clk synchronizers. No failing case:
       levels that the link reset clears at edge L-1, while their readers are held in reset.
     - none
     - None needed.
     - the argument; no run targets it
     - no change
   * - G-13
     - The lane's core reset synchronizer (gated) into the link-state chain's synchronizer and delay stages
       (ungated). No failing case: core_rst_n asserts it without a clock edge, and while it is low the delay
       stages are preset to 1, so the gate passes every edge from the second after core_rst_n is asserted and the
       synchronizer gets the two edges it needs to release.
     - none
     - None needed.
     - test=resets (core reset with lane 2 down, as R2-1); lane_gate_closes_on_link_down and
       lane_gate_opens_on_link_up check the gate timing
     - no change

Findings on the data-flow change
--------------------------------

The arrangement of the top by data flow (specification, Clusters and the centre) was reviewed as written in the
specification before its RTL, apart from its writing, against the requirements, the plan, the interface
document and the RTL of release 1.2. Concrete cases were worked through cycle by cycle: host receive throughput
with four lanes active, the transmit credit timing at the ports, the buffer gate across a link drop with beats
in flight both ways, and the cell budget. Cycle n is the cycle after edge n.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 26 18 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C-1
     - With 6 landing places and a grant every other cycle, a grant's places show free 6 and 7 cycles after
       it, so the grant that needs both goes out 7 cycles after the first. Grants go out at 3, 5, 7, 10, 12, 14,
       17, and m_axis carries 6 beats in 7 cycles, about 6.8 bytes a cycle on the workload against the goal of
       7.6.
     - serious
     - LANDING_BEATS = 7, with the 7-cycle return of places derived in the specification.
     - test=workload (FIGURE host_bytes_per_cycle)
     - fixed
   * - C-2
     - Cluster regions over each lane's whole column repeat the half-column regions that failed detailed
       placement 66,044 sites short (run record Buffer regions and early repairs), and the tracker SRAMs with
       their halos leave the centre no placeable width between the columns.
     - serious
     - The inner lanes' SRAM pairs stand on their columns' outer sides, which leaves the centre the middle of the
       band. The outer clusters are held in regions of 84 um between their SRAMs, and the inner ones, whose SRAMs
       face each other across 40 um, by the placer alone.
     - legal detailed placement and the repair buffer count at placement (run record Quad arranged by data flow)
     - fixed; regions for every cluster missed setup by 190 ps (dataflow_c)
   * - C-3
     - The Clock plan still closed the buffer gate on "no beat in the host transmit steering", which now covers
       only the handshake and beat register cycles. A descriptor discarded as the last link falls then raises
       credit_return while two edges are held back, and the steering counts three credits for one word.
     - serious
     - The Clock plan states the steering's busy as the handshake cycle, the beat register cycle and the two
       after, as the RTL has it, and an assertion checks that the gate passes every edge at which a crossing
       carries a beat, grant or pulse.
     - test=link_drop; assertion crossing_edges_pass in every run, which fails on link_drop at 500 ns with the
       steering's busy cut back to two cycles
     - fixed
   * - C-4
     - The gate arithmetic counted one edge short: state in cycle s keeps the gate open from edge s+4, not s+3.
       With the last dword reaching an idle receive buffer two cycles before link_up falls, one edge is held
       back while the dword's state is being written. Nothing leaves the region at that edge, but the
       specification did not argue it, and the word_ready row claimed three cycles of state where a one-dword
       frame gives one.
     - moderate
     - The numbers are corrected, and the enable also reads link_up one cycle late (link_up_taken), so link_up
       covers every edge until the last dword's state does.
     - the argument; rx_drop in the data-flow bench drops the last link at every offset around a grant
     - fixed
   * - C-5
     - The added cells were understated: the landing buffer's read multiplexer and the lane select into it were
       left out, and the Levels table still planned 26,700 cells.
     - minor
     - The count is taken from synthesis: 28,494 cells with 7 landing places, 1,841 more than release 1.1, and
       the Levels table plans 28,500.
     - make top-synth; sign-off size check
     - fixed
   * - C-6
     - The specification carried neither the placed-cell goal of 122,000 nor the halving of the quad's repair
       buffers, and it did not say whether spare cells count.
     - minor
     - Both goals are stated, with spare cells counted apart.
     - placed cells and repair buffers counted at placement and in the release run record
     - fixed in the specification
   * - C-7
     - Spare cells with tied inputs and open outputs meet sign-off's structure, equivalence and constraint
       checks, and a spare flop's clock pin was not specified.
     - moderate
     - The spare flop's D is tied and its clock is on core_clk (behind the lane gate in a lane), so it is an
       ordinary endpoint; no two inputs of a spare cell share a tie net. Sign-off's checks need no entry for
       the spares, and the scan check names the spare flops off the chains.
     - the whole and release sign-off runs of release_8 at both levels; make checks (scan check)
     - fixed
   * - C-8
     - Wording: the read that follows a head word was said to wait for its last beat to leave, against the
       5-cycle word period; "grant" also names the receive reservation and aff_grant; the transmit buffer has
       its own landing_data; the data-flow bench's place in CI was not stated.
     - minor
     - The text is corrected, the transmit buffer's signal is renamed read_dwords, and CI runs the data-flow
       bench at RTL.
     - none needed
     - fixed
   * - C-9
     - Found by the data-flow bench: a receive buffer whose empty flag drops grant_taken and send_valid alone
       still passes rx_drop and the assertions, because head_valid holds until the cycle before the last beat
       is sent and the enable's three cycles of delay cover the edge that clears send_valid. Those two terms
       are redundant, so a fault in them alone is not caught.
     - minor
     - None needed in the design. The planted fault removes head_valid as well, and the specification's row
       says which term carries the rule.
     - rx_drop in make dataflow-bench; faults rx_empty_in_flight and rx_empty_in_flight_bench_checks
     - listed

The plan's findings on the change
---------------------------------

The plan's own review of the change gave five findings (DR-24 to DR-28). Their results are those of release 1.3's
build, release_8 at d641b1b.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 26 18 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-24
     - Per-lane queues of beats at the arbiter, about 1,072 stored bits, would take the top to about 31,000
       cells against its ceiling of 30,000.
     - serious
     - The data stays in the clusters. The arbiter counts each lane's ready words and grants from a flop, and
       the granted beats land in one buffer of 7 beats at the centre, shared by the four lanes.
     - sign-off size check of the quad; placed cells over all levels
     - 28,355 cells synthesized (28,344 in the size check) of 30,000 in quad_signoff_14; the placed-cell goal
       of 122,000 is missed at 123,530 and listed in the pending list
   * - DR-25
     - An input register at the transmit buffer and a capture flop for credit_return at the centre would move
       the credit pulse of a one-word frame from 10 or 11 cycles after its last beat to 12 or 13.
     - serious
     - A stage added on a crossing is taken out elsewhere on the same path. credit_return comes one cycle
       earlier in the transmit buffer and is captured in the steering (credit_taken).
     - test=link_updown (exact credit latency on every lane), unchanged in the locked bench
     - passes in quad_signoff_14 (bench, 20 of 20) and on the netlists (gatesim)
   * - DR-26
     - The buffer gate can hold back one edge while a transmit buffer's credit and discard pulses are high, so
       one word is counted twice (F-2).
     - serious
     - ECO 1's fix in the RTL, and the gate stays open until every beat and pulse between the region and
       ungated logic has been taken; every signal leaving a gated region is argued in the specification
       (Signals leaving gated regions).
     - test=link_drop; rx_drop in the data-flow bench; assertion crossing_edges_pass in every bench run
     - passes at RTL and on release_8's netlists; rx_drop fails on its planted fault (rx_empty_in_flight)
   * - DR-27
     - Spare flops with tied inputs sit on no chain, so the scan check fails, and spares are not function.
     - moderate
     - Spares are counted apart from the function's cells, kept off the chains and named by the scan check with
       that reason.
     - make checks (scan check); make check-faults (scan-spare)
     - passes on release_8
   * - DR-28
     - The flow and the hand-off counted the quad's tx_clk ports from the tx_clk pin and sign-off from the
       lockup latch, so scan_in[4] read -36.4 ps of hold at the fast corner in shift mode.
     - moderate
     - One reference, the mean clock arrival at the port registers, in the flow's constraints at both levels
       and in the hand-off.
     - make handoff-check: the hand-off constraints timed on each level's extracted database in every mode and
       corner
     - passes on release_8 (22 checks); scan_in[4]'s hold is met by 121.0 ps at the fast corner in shift mode
