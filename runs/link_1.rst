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
