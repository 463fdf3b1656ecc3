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
     - 52 s
     - no error, every cover reached, every flipped choice breaks it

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

Each design choice that a decision rests on is a constant of the model. ``make model`` also runs the model
once with each choice flipped and passes only when that run stops on the expected error.

.. list-table:: Flipped design choices
   :header-rows: 1
   :widths: 30 36 34

   * - run
     - choice flipped
     - expected error
   * - release-on-close
     - release as soon as the close-bit FIS's connection ends (RELEASE_AFTER_ANSWER 0)
     - the ownership invariant that a lane keeps the affiliation while the device owes it a FIS
   * - ready-at-once
     - R_RDY whatever the watermark (READY_BELOW_WATERMARK 0)
     - receive buffer overflow
   * - rrdy-after-done
     - RRDY after the lane's CLOSE is an error (RRDY_AFTER_DONE_IGNORED 0)
     - unexpected RRDY
   * - no-give-way
     - the lane keeps waiting when the incoming OPEN has the higher address (LOSER_GIVES_WAY 0)
     - deadlock
   * - high-watermark
     - watermark at the full room (HOLD_WATERMARK 4)
     - receive buffer overflow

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

Tracker model
-------------

The tracker model (model/murphi/tracker.m) follows the RTL of the affiliation tracker register by register.
One rule is one core_clk cycle. In it, at most one of the requesters changes its request, and then every
register of the tracker takes its next value at the clock edge. Requests are held until they are answered,
so requests still meet at the arbiter in every order.

The model holds all of the tracker's tables: the state and address SRAMs, each lane's generation count and
sampled link_up, the flags of requests already accepted, the round-robin pointer, the sweep's counter and
pointer, and the counter of the clear after reset. The pipeline has the RTL's six steps.

.. list-table:: Pipeline
   :header-rows: 1
   :widths: 16 84

   * - step
     - what happens in its cycle
   * - accept
     - The round robin (lanes, register port, sweep) picks the first waiting request after the last one
       accepted. It is accepted unless it must stall
   * - read
     - Both SRAMs are read at the request's device
   * - capture
     - The SRAM outputs are captured into the modify step's registers
   * - modify
     - The affiliation is judged current or not against the owner's present count, and the answer and the
       new state word are decided. A lane request whose link_up fell on the way is cancelled here
   * - write
     - The new word is written, and the answer reaches the register block or is copied toward its lane
   * - answer
     - A lane's answer is on aff_ack, from registers beside that lane. An answer whose lane's link_up fell
       in the cycle before is dropped

The plan states stalls and no bypasses, and the model has exactly these two. A request waits while a write to
its device is in the read or the capture step, so that it reads the SRAM after that write. No request is
accepted while the modify step holds a write, because each SRAM has one port and that write uses it in the
next cycle. The first request in round-robin order waits out its own stall and is not passed by later ones.

A lane looks up or claims either device, and releases a device it holds. It loses its link in three steps
that may be any number of cycles apart: its reset clears its request and what it holds, then link_up falls,
then link_up rises once the tracker has sampled the low level. The register port writes a state word (valid
0 or 1) or an address word (0 or 1). valid stands for every configuration bit of the state word.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 36 16 48

   * - size
     - value
     - reason
   * - lanes
     - 2
     - the smallest number that can claim one device
   * - requesters
     - 4
     - two lanes, the register port and the sweep
   * - devices
     - 2 or 1
     - two devices show a request passing a write to another device
   * - generation count
     - 2 bits
     - stale counts of two earlier links can be stored at once
   * - address and configuration values
     - 2
     - a lost write reads the other value

Two configurations run. The first has two devices, and neither lane loses its link. The second has one device,
and both lanes lose their links at any time. Link loss with two devices is left out, because it ran past 34
million states without finishing in five minutes.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - property
     - how the model checks it
   * - ownership
     - No device is held by two lanes. A current affiliation belongs to a lane that holds it, or is being
       answered its claim, or is between its reset and the tracker's sample of its link_up fall. A release by
       the holder is always granted
   * - data
     - Every word read in the modify step equals the last word written to that device, counting the write
       in the write step. So no write is lost and no read sees an old word. A register write moves a whole
       64-bit word in one pass, so no entry is seen half written
   * - order
     - Operations take effect in the order in which they are accepted. Every answer matches the operation and
       device of the request that is waiting for it
   * - deadlock
     - The request chosen by the round robin waits at most 3 cycles. Every requester is chosen within one
       round, so every request is answered
   * - sweep
     - Once the sweep has passed every entry after the last link_up fall, no stale affiliation is stored
   * - reach
     - Covers for a granted claim, a claim refused for another owner, a stale affiliation claimed by the other
       lane, a register state write over a held entry, a stall behind a write to the same device, a request
       passing a write to another device, the SRAM port held for a write, a request cancelled by a link_up
       fall, an answer reaching a lane in reset and the sweep clearing a stale affiliation

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - configuration
     - states
     - rules fired
     - time, 4 threads
     - result
   * - two devices
     - 1,164,547
     - 2,533,491
     - 63 s
     - no error, every cover reached
   * - one device, link loss
     - 2,134,537
     - 9,286,859
     - 57 s
     - no error, every cover reached

Each design choice below was also flipped, one at a time, and ``make model`` requires the model to stop on
the error named.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - choice flipped
     - error found
   * - no stall for a write in the capture step
     - address read misses an earlier write (a look-up after a register address write)
   * - a register state write replaces the whole word
     - release of a held affiliation refused
   * - no cancel on a link_up fall, in the modify step and the answer copy
     - answer for a request the lane has not made
   * - link_up may fall faster than the sweep passes
     - no affiliation without its lane (a stale affiliation reads as current again)

Decisions
~~~~~~~~~

The decisions below are stated in the interface document (Ecrins-SPL interface), which is the authority.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - decision
   * - A register state write over an entry that lane 0 holds, with bit 5 clear
     - Lane 0 still holds the device, its release is refused and another lane's claim is granted, so two
       lanes hold it. A state write takes bits 4:0 (valid, protocol, rate) from the staging register and
       keeps the affiliation bits. Only lanes change an affiliation
   * - A claim is in the pipeline when its lane's link goes down, and the lane comes up and claims again
     - The old answer was taken for the new request. A lane request whose lane's link_up falls before its
       modify step is cancelled with no answer and no effect. An answer whose lane's link_up falls while it
       is copied beside the lane is dropped too, because without that the model finds the same fault one
       step later
   * - A claim reaches the modify step after the lane's reset but before its link_up fall
     - It is granted with the old count, which is stale once link_up falls. The answer reaches a lane in
       reset, which ignores it
   * - The owner's link goes down as often as its count has values
     - The count comes back to the value stored with an old affiliation, which reads as current again, and the
       device stays refused to every other lane. After each link_up fall the tracker sweeps all entries through
       the pipeline, one request of the sweep in each round of the round robin, and clears each affiliation
       that is not current. See the bound below
   * - A look-up follows a register address write to the same device by one or two cycles
     - It read the old address. The stall covers the read and the capture steps, and the single SRAM port
       holds off every request for the cycle before a write
   * - Requests wait while the first one in round-robin order stalls
     - The first one waits and the others are not accepted before it, so no request is passed indefinitely.
       A register command is answered within 40 cycles of its request once the clear has ended
   * - A register read command between the staging writes and a write command
     - A read command replaces the staging register. Write the staging register after the last read command
       and before the write command

The sweep needs 256 accepted sweep requests after the last link_up fall. In the worst case the sweep gets one
request in each round of six acceptances, and an acceptance comes at most 4 cycles after the previous one (2
cycles of stall, one for the SRAM port, one to accept), so the sweep ends within 6,144 cycles plus the
pipeline, about 6,200 cycles. link_up is a register, so it falls at most once every 2 cycles, which is fewer
than 3,100 falls in that time. The generation count has 16 bits and returns to a value only after 65,536
falls, so no stale affiliation can read as current. The model uses 2-bit counts and lets link_up fall only
when the next count value is not stored, which is what this bound gives the RTL.

Left out
~~~~~~~~

The tracker model leaves out register reads, which take the look-up path through the pipeline and write
nothing, lanes 2 and 3, whose requests enter the same round robin, link loss with two devices, and the
protocol and rate fields, for which valid stands. The address words start at a known value, while the SRAM
powers up unknown. The 16-bit bound above is argued, not checked. The delay of the lane's link-state chain
is left free, so any number of cycles can pass between a lane's reset and its link_up fall. The RTL registers
each lane's request, and link_up twice, at the tracker's edge. The model's lanes stand for those registers,
which is why the RTL frees a lane's accepted request one cycle after its answer rather than in the cycle of
the answer.

Counterexamples as tests
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - expected at the ports
   * - Two lanes send an STP frame for one device at the same time
     - Exactly one claim is granted. The other lane's frame waits, and fails with reason 0x15 if the first
       keeps the affiliation past the timeout
   * - A register state write (valid, protocol, rate) to a device that a lane holds, then an STP frame for
       it on another lane
     - TRK read state shows the affiliation unchanged. The other lane's claim is refused until the owner
       releases
   * - The register port writes a device's address, then at once an SSP frame for that device
     - The OPEN carries the new address, over a range of delays between the write and the frame
   * - A lane's link goes down while its STP frame is waiting for its claim, and comes up again
     - No affiliation is left for that lane. A new STP frame for the device on another lane is granted, and
       so is one on the same lane
   * - The owner of a device loses its link without a release
     - Another lane's claim is granted at once, and TRK read state shows bits 23:5 zero once the sweep has
       passed, within 6,200 cycles of the link_up fall
