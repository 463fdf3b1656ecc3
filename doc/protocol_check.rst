Ecrins-SPL protocol check
=========================

Two Murphi models check the protocols that the lanes and the tracker share before their RTL is written. The
link model covers the messages between a lane and the remote end of its link. The tracker model covers the
tracker's read-modify-write pipeline cycle by cycle. Both are run by ``make model``, outside CI, with the
Debian package rumur. Each verifier is compiled with ``-O2 -mcx16``, uses four threads and must finish
within five minutes. A run fails on a failed assertion or invariant, a deadlock, a cover that is never
reached, or the time limit.

Link model
----------

The link model (model/murphi/link.m) has two lanes. Each lane is joined to its remote end by one message
channel in each direction. The remote end of a lane is an expander port, behind which sit an SSP target, the
expander's SMP target and one STP device. The STP device is reachable through both lanes, as behind a wide
port, so that it can open a connection on either lane. An abstract tracker holds the device's affiliation
owner. Each lane has a receive buffer that grants reservations and is read by the host at any time.

A message is one primitive, or one whole SAS frame. A FIS is sent as SATA_SOF, data dwords and SATA_EOF, so
that HOLD can fall between its dwords. Every message that a state does not expect is an error, so each
crossing of two messages has to be resolved in the model before it passes.

The host work of each lane is a short fixed script of frames. The model runs two scripts, each as its own
start state.

.. list-table:: Host scripts
   :header-rows: 1
   :widths: 12 44 44

   * - script
     - lane 0
     - lane 1
   * - 0
     - SSP frame with the close bit, then STP FIS with the close bit
     - STP FIS with the close bit to the same device
   * - 1
     - three STP FISes, the last with the close bit
     - SMP request

Each SSP frame is answered later by a response frame that the target sends in a connection it opens. Each
STP FIS is answered by one FIS from the device, in the same connection or in one the device opens. The device
may close a connection before it answers. Each end may pause a FIS it receives with HOLD.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 40 12 48

   * - size
     - value
     - reason
   * - lanes
     - 2
     - the smallest number that can claim one device
   * - channel depth, messages
     - 3
     - two crossing messages and a reply
   * - data dwords in a FIS
     - 2
     - HOLD can arrive between them
   * - receive buffer room, units
     - 4
     - one SAS frame or one dword a unit
   * - HOLD watermark, units
     - 2
     - leaves the channel depth and the late dword as reserve
   * - dwords the device may send after HOLD leaves the lane
     - 1
     - stands for the reaction time of the remote end
   * - SSP credit held, frames
     - 1
     - one RRDY outstanding in each direction

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - property
     - how the model checks it
   * - ownership
     - An open STP connection, seen from either end, belongs to the lane that holds the affiliation. A lane
       keeps the affiliation while the device owes it a FIS. Only the owner releases
   * - data
     - Every frame and FIS carries a number. Each receiver checks that it is the next one, so a lost,
       duplicated or reordered frame fails. In the final state every frame sent has been received
   * - credit and room
     - No SSP frame arrives without an RRDY. An SSP or SMP frame lands only in reserved room. The receive
       buffer never holds more than its room, reservations included. In the final state every reservation
       has been returned
   * - flow control
     - HOLD is sent only while a FIS is received
   * - deadlock
     - Every state other than the final one has a next state
   * - reach
     - Covers for both kinds of OPEN collision, two lanes claiming the device, the device opening on the lane
       without the affiliation, a lane OPEN refused because the device is busy, two X_RDY at once, HOLD in
       each direction, a reservation granted after its need has gone, and an RRDY left unused at CLOSE

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time, 4 threads
     - result
   * - link
     - 5,886,701
     - 31,398,481
     - 58 s
     - no error, every cover reached

Decisions
~~~~~~~~~

Each decision below was forced by a counterexample of an earlier version of the model, or is the reason the
model passes. They are stated in the interface document (Ecrins-SPL interface), which is the authority.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - decision
   * - The device closes a connection before it answers the FIS that carried the close bit, then opens again
       with the answer
     - With a release as soon as that connection closed, every lane answered the device with
       OPEN_REJECT(05) and the answer was lost. The lane now keeps the affiliation after a close-bit FIS
       until it has received the device's next FIS, and releases when the connection carrying that FIS
       ends. A close-bit FIS that fails releases at once. The host sets the close bit only on a FIS after
       which one FIS from the device is still due
   * - The target sends RRDY while the lane's DONE and CLOSE are on their way
     - The lane ignores RRDY once it has sent DONE, also while CLOSE is outstanding. The remote end is
       modelled the same way, because the lane's RRDY can cross the target's DONE
   * - The lane's RRDY crosses the target's DONE
     - The credit stays unused and its reservation is returned when the connection ends
   * - The device sends a second FIS while the receive buffer is at its watermark
     - With R_RDY sent at once, the reserve above the watermark covered only one FIS and the buffer
       overflowed. The lane answers X_RDY with R_RDY only while the watermark is low, in STP as in native
       SATA
   * - The watermark is passed by a dword and HOLD leaves later
     - The buffer overflowed when HOLD could wait behind other work. HOLD is raised in the step in which
       the watermark is seen
   * - HOLD arrives after the lane has sent SATA_EOF, and HOLDA arrives after the lane has dropped HOLD
     - Both are ignored, and so is R_IP after SATA_EOF
   * - Both ends send X_RDY
     - The lane gives way, receives the device's FIS and then sends X_RDY again
   * - The lane's OPEN meets an incoming OPEN
     - The higher source address wins at both ends. The loser answers the winner's OPEN and sends its own
       again after that connection closes. Both orders are reached, and neither deadlocks
   * - The device opens on the lane without the affiliation
     - That lane answers OPEN_REJECT(05), and the device tries again, reaching the owner
   * - A lane's STP OPEN meets the device opening on the other lane
     - The expander refuses the lane's OPEN, and the frame fails with the reason received, since failed
       frames are not retried. The host sees reason 0x05 or 0x02 for this race
   * - An incoming SSP OPEN is refused at the timeout while the reservation request is still held
     - The lane returns the late reservation at once
   * - HOLD and R_IP took the last slot of a channel that a reply needed
     - Both ends deadlocked with both channels full. The model keeps one slot of each channel for replies.
       In the RTL the lane takes every received dword in its receive cycle whatever its transmit side is
       doing, and replies (ACK, R_RDY, R_OK, HOLDA, CLOSE) wait as pending requests to the transmit side

The watermark was also set one unit higher as a bad input, and the model then reports the receive buffer
overflow. The release on close was put back the same way, and the model reports the ownership invariant.

Left out
~~~~~~~~

The model checks the order of messages, not time. It leaves out timeouts and BREAK, the idle-close time,
NAK, R_ERR and CRC errors, link down and the generation count, the device look-up (it always succeeds),
connection rate and ALIGN fill, CONT, more than one credit or unanswered frame in each direction, an STP
frame for a second device, and native SATA, whose framing is the same as inside an STP connection. Frame
lengths are abstract. The bounds of 10 transmit slots for HOLD and 20 dwords for HOLDA are timing, checked
by the testbench runs sata_hold and quarter_rate.

Counterexamples as tests
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - expected at the ports
   * - SSP, the target sends RRDY right after the lane's DONE
     - The connection closes normally, no failure, RX_LEVEL returns to 0
   * - SSP, the lane's RRDY crosses the target's DONE
     - One reservation returned at the end of the connection, RX_LEVEL returns to 0
   * - STP close-bit FIS, the device closes before answering, then opens with its FIS on the same lane
     - OPEN_ACCEPT, the FIS delivered with the device index, and only then the release. Another lane's
       claim in the gap is refused
   * - Two lanes claim the device, and it opens first on the lane without the affiliation
     - OPEN_REJECT(05) there and OPEN_ACCEPT on the owner
   * - STP or native SATA with m_axis stalled, two FISes back to back from the drive
     - HOLD in the first, no R_RDY to the second X_RDY until rxb_hold falls, nothing lost
   * - Incoming SSP OPEN while the receive buffer cannot reserve
     - OPEN_REJECT(02) at the timeout, and RX_LEVEL returns to 0 once m_axis drains
   * - X_RDY collision inside an STP connection
     - The lane receives first, then sends its FIS. Both FISes are delivered once and in order
