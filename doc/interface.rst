Ecrins-SPL interface
====================

Ecrins-SPL is one quad of a SAS and SATA initiator link and port layer. Four lanes (spl_lane, instances
u_lane0 to u_lane3) connect to a four-lane SerDes on the south side. The top (ecrins_spl) holds a receive
and a transmit frame buffer per lane, the STP affiliation tracker, the host streams and the register port on
the north side. This document states everything you can observe at the ports and registers of ecrins_spl,
so that you can write a testbench or a host driver from it. The lane ports are given at the end for
integrators.

A lane runs SSP, SMP and STP connections through expanders, or native SATA to a direct-attached drive. The
host sends and receives whole frames. The block adds and removes the framing primitives, the CRC and the
scrambling, opens and closes connections, and applies SAS credit and SATA flow control.

Top ports
---------

Lane L is 0 to 3. A dword port carries bytes in wire order, with data[7:0] first on the wire.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - port
     - dir
     - clock
     - function
   * - core_clk
     - in
     -
     - Core clock, 833 ps
   * - tx_clk
     - in
     -
     - Transmit clock of all four lanes, 1667 ps, spread spectrum
   * - rx_clk0 to rx_clk3
     - in
     -
     - Recovered receive clock of lane L, 1667 ps
   * - core_rst_n, tx_rst_n, rx_rst_n0 to rx_rst_n3
     - in
     - async
     - Domain resets, active low
   * - test_mode, scan_en
     - in
     -
     - Both 0 in functional mode, both 1 in scan shift
   * - scan_in[8:0], scan_out[8:0]
     - in, out
     - chain
     - Bits 3:0 core_clk chains, bit 4 the tx_clk chain, bits 8:5 the rx_clk0 to rx_clk3 chains
   * - phy_rxL_data[31:0], phy_rxL_k[3:0]
     - in
     - rx_clkL
     - Received dword, k[i] marks byte i as a control character
   * - phy_rxL_valid
     - in
     - rx_clkL
     - The dword is taken in this cycle
   * - phy_rxL_ready
     - in
     - rx_clkL
     - The SerDes has the link up (out-of-band sequence and speed negotiation done, dwords aligned)
   * - phy_txL_data[31:0], phy_txL_k[3:0]
     - out
     - tx_clk
     - Transmitted dword
   * - phy_txL_valid
     - out
     - tx_clk
     - This cycle carries a dword
   * - m_axis_tdata[63:0], m_axis_tkeep[7:0], m_axis_tlast, m_axis_tid[1:0], m_axis_tuser, m_axis_tvalid
     - out
     - core_clk
     - Host receive stream, frames to the host
   * - m_axis_tready
     - in
     - core_clk
     - Host receive stream ready
   * - s_axis_tdata[63:0], s_axis_tkeep[7:0], s_axis_tlast, s_axis_tdest[1:0], s_axis_tuser, s_axis_tvalid
     - in
     - core_clk
     - Host transmit stream, frames from the host
   * - s_axis_tready
     - out
     - core_clk
     - Host transmit stream ready
   * - s_axis_credit[3:0]
     - out
     - core_clk
     - Bit L pulses for one cycle for each transmit credit word returned to lane L
   * - reg_req, reg_we, reg_addr[11:0], reg_wdata[31:0]
     - in
     - core_clk
     - Register request, write enable, byte address, write data
   * - reg_ack, reg_rdata[31:0]
     - out
     - core_clk
     - Register acknowledge (one cycle) and read data, valid with reg_ack
   * - reg_irq
     - out
     - core_clk
     - Interrupt, level, active high

The scan outputs are tied to 0 in the RTL and are connected by scan insertion.

Clocks and resets
-----------------

The clocks core_clk, tx_clk and rx_clk0 to rx_clk3 are asynchronous to each other. Each reset is active low,
is asserted asynchronously and is released inside the block through a two-flop synchronizer in its own
domain. Every other register is reset synchronously.

A lane's link is up when all of these hold: phy_rxL_ready is 1, the lane's enable bit is 1, and none of the
lane's resets is asserted. Every reset therefore ends in link down on the lanes that it reaches, and the
block then behaves as described in `Link down and link up`_.

.. list-table:: What each reset alone does
   :header-rows: 1
   :widths: 16 44 40

   * - reset
     - logic reset
     - effect at the ports
   * - core_rst_n
     - Register block (every register to its reset value, so every lane is disabled), tracker (then
       cleared, see `Tracker`_), both frame buffers of every lane, host stream logic, every lane's core
       logic, and through link down every lane's receive and transmit path
     - While asserted and until the tracker clear ends: s_axis_tready, m_axis_tvalid, s_axis_credit,
       reg_ack and reg_irq are 0. The host's transmit credit is again 256 words per lane, and credit
       pulses not yet seen are lost. phy_txL_valid is 0 while each lane is down.
   * - tx_rst_n
     - Transmit path and transmit frame FIFO of all four lanes, and link down on all four lanes
     - phy_txL_valid is 0 on every lane while asserted and until the lanes are up again. The host ports
       and registers work normally.
   * - rx_rst_nL
     - Receive path and receive frame FIFO of lane L, and link down on lane L
     - phy_rxL is ignored while asserted. Lane L goes down. Other lanes are not affected.

No port accepts a transfer while the logic behind it is in reset. phy_rxL dwords are ignored while lane L's
link is down. The host ports and the register port are held off (s_axis_tready, m_axis_tvalid and reg_ack
stay 0) from the assertion of core_rst_n until the tracker clear has ended, at most 264 core_clk cycles after
core_rst_n rises. A dual-clock frame FIFO is reset as one unit whichever side's reset is asserted, so it
passes on no dword that it held before the reset.

Register port hold rule
~~~~~~~~~~~~~~~~~~~~~~~

You start an access by raising reg_req with reg_we, reg_addr and reg_wdata. Hold all four stable until
reg_ack is 1 for one cycle, then drive reg_req low for at least one cycle before the next access. reg_rdata
is valid in the reg_ack cycle of a read. A request that is present during core reset is served after the
reset and the tracker clear end. A write interrupted by core_rst_n is performed after the reset, and it may
also have taken effect before it. Because the reset clears the staging register, a TRK_CMD write served
after a reset uses zeros, so after a core reset you write the staging register again before you repeat a
tracker write.

Dword bus and primitives
------------------------

Each lane's SerDes buses carry one dword per cycle at full rate. At a lower rate, set by the lane's rate
field, phy_txL_valid is high in one cycle of every 2, 4 or 8, evenly spaced from the first slot after
link up, and each such cycle is a transmit slot. The receive path takes a dword in every cycle in which phy_rxL_valid is 1, whatever the rate
field, so the SerDes may mark received dwords in any pattern.

.. list-table:: Rate field (cfg_rate)
   :header-rows: 1

   * - code
     - name
     - slots
     - line rate
     - OPEN rate field
   * - 0
     - full
     - every cycle
     - 24G SAS (22.5 Gbit/s)
     - 0xC
   * - 1
     - half
     - 1 in 2
     - 12G SAS
     - 0xB
   * - 2
     - quarter
     - 1 in 4
     - 6G SAS or SATA
     - 0xA
   * - 3
     - eighth
     - 1 in 8
     - 3G SAS or SATA
     - 0x9

1.5 Gbit/s (rate field 0x8) is not supported.

A primitive is a dword with k = 4'b0001. Bytes are listed first byte first, so the dword is {b3, b2, b1, b0}
and ALIGN is data 0x7B4A4ABC. SATA and STP primitives begin with K28.3 (0x7C) and SAS primitives with
K28.5 (0xBC).

.. list-table:: Primitive codes
   :header-rows: 1
   :widths: 18 20 62

   * - primitive
     - bytes 0 to 3
     - use
   * - ALIGN
     - BC 4A 4A 7B
     - Deletable. Sent in pairs for clock compensation and to fill slots at a slower connection rate
   * - NOTIFY
     - BC 1F 1F 1F
     - Deletable. Never sent, dropped on receive
   * - SOF
     - BC 30 30 30
     - Start of a SAS frame
   * - EOF
     - BC 31 31 31
     - End of a SAS frame
   * - SOAF
     - BC 32 32 32
     - Start of an address frame
   * - EOAF
     - BC 33 33 33
     - End of an address frame
   * - OPEN_ACCEPT
     - BC 40 40 40
     - Connection accepted
   * - OPEN_REJECT
     - BC 41 41 RR
     - Connection rejected, RR is the reason (table below)
   * - CLOSE
     - BC 42 42 42
     - Close a connection
   * - DONE
     - BC 43 43 43
     - No more frames from this end
   * - RRDY
     - BC 44 44 44
     - One SSP frame credit
   * - CREDIT_BLOCKED
     - BC 45 45 45
     - No further credit in this connection
   * - ACK
     - BC 46 46 46
     - SSP frame received good
   * - NAK
     - BC 47 47 47
     - SSP frame received with a CRC error
   * - BREAK
     - BC 48 48 48
     - End a connection at once
   * - AIP
     - BC 49 49 49
     - Arbitration in progress (an expander is working on the OPEN)
   * - X_RDY
     - 7C B5 57 57
     - SATA transmitter has a frame
   * - R_RDY
     - 7C 95 4A 4A
     - SATA receiver is ready for a frame
   * - R_IP
     - 7C B5 55 55
     - SATA frame reception in progress
   * - R_OK
     - 7C B5 35 35
     - SATA frame received good
   * - R_ERR
     - 7C B5 56 56
     - SATA frame received with an error
   * - SATA_SOF
     - 7C B5 37 37
     - Start of a FIS
   * - SATA_EOF
     - 7C B5 D5 D5
     - End of a FIS
   * - WTRM
     - 7C B5 58 58
     - Transmitter waits for the frame status
   * - SYNC
     - 7C 95 B5 B5
     - SATA idle
   * - HOLD
     - 7C AA D5 D5
     - Pause the frame
   * - HOLDA
     - 7C AA 95 95
     - HOLD acknowledge
   * - CONT
     - 7C AA 99 99
     - The previous primitive continues
   * - DMAT
     - 7C B5 36 36
     - DMA terminate. Never sent, ignored on receive

.. list-table:: OPEN_REJECT reasons
   :header-rows: 1

   * - RR
     - reason
   * - 01
     - no destination
   * - 02
     - retry
   * - 03
     - protocol not supported
   * - 04
     - connection rate not supported
   * - 05
     - STP resources busy

Any other dword with a k bit set is an invalid character. It is counted, and inside a frame it ends the
frame with the protocol-error status. A dword with k = 0 outside a frame is ignored.

The receive path drops ALIGN and NOTIFY before anything else looks at the stream, so they may appear
anywhere, inside frames included. In SATA framing, CONT means that the last primitive before it continues
until the next primitive other than ALIGN, NOTIFY and CONT, and every k = 0 dword in between is discarded.

The transmitter sends two ALIGNs at the start of every block of 256 transmit slots, counted from the first
slot after its reset ends. When it has nothing else to send it sends ALIGN in SAS operation and SYNC in SATA
framing (native SATA, and inside an STP connection). In SATA framing, when the same primitive would be sent
in more than two slots in a row, it is sent twice, then CONT, then scrambled junk dwords until a different
dword is due. A receiver must not depend on the junk content, which the Ecrins-SPL specification gives in
section Junk after CONT. ALIGN pairs do not break a CONT run.
Because a receiver discards every k = 0 dword after CONT, a CONT run that a frame dword follows (a FIS resumed
after HOLD or HOLDA) ends with one more copy of the run's primitive, for example HOLDA, HOLDA, CONT, junk,
HOLDA, then the next FIS dword. The lane ends its own runs this way and expects the remote end to do the
same. When the run's primitive is due again in the slot after that closing copy (HOLD from the remote end
lifted for a single slot), the run goes on with CONT at once, so the lane never sends a SATA primitive three
times in a row, ALIGN aside.

Scrambler and CRC
-----------------

Every frame dword, the CRC dword included, is scrambled, and so is the junk after CONT. Primitives are never
scrambled. Scrambling and CRC belong to the link layer in SATA (Design Choices for FPGA based SoCs When Adding
a SATA Storage, section 2.2, Link layer), and the CRC is computed before scrambling, so it cannot be checked
on the scrambled stream (An Open-Source SATA Core for Virtex-4 FPGAs, section III.A, Physical Layer Design).

The scrambler is a 16-bit Galois register for x^16 + x^15 + x^13 + x^4 + 1. For each output bit, the bit
out is state[15], then state becomes (state << 1) & 0xFFFF, XORed with 0xA011 when the bit out was 1.
A dword is 32 output bits, the first in bit 0. The state is set to 0xFFFF at every SOF, SATA_SOF and SOAF,
and the first dword after it (the first frame dword) is XORed with the first output. The scrambler advances
only on frame dwords, so primitives inside a frame (ALIGN, HOLD, HOLDA, CONT) do not advance it. Junk is
taken from a second register of the same kind, which frames never reseed, so junk does not advance the
frame scrambler, and a receiver neither descrambles nor counts it.

The CRC is CRC-32 with polynomial 0x04C11DB7, not reflected. Each dword is taken as the 32-bit value
{b3, b2, b1, b0} (phy data[31:0]) and fed bit 31 first. For each bit, the feedback is remainder[31] XOR the
data bit, the remainder shifts left one place, and it is XORed with the polynomial when the feedback was 1.

.. list-table:: CRC variants
   :header-rows: 1

   * - frames
     - seed
     - sent as
   * - SATA FIS (native SATA and STP)
     - 0x52325032
     - the remainder
   * - SAS frames (SSP, SMP) and address frames
     - 0xFFFFFFFF
     - the remainder inverted (XOR 0xFFFFFFFF)

A receiver recomputes the CRC over the descrambled frame dwords and compares it with the descrambled CRC
dword.

.. list-table:: Worked values (computed by the reference model)
   :header-rows: 1

   * - case
     - value
   * - first four scrambler dwords from 0xFFFF
     - 0xC2D2768D, 0x1F26B368, 0xA508436C, 0x3452D354
   * - SATA CRC of the five dwords 0x00EC8027, 0, 0, 0, 0
     - 0x0BFF3CFC
   * - the same FIS scrambled, CRC included
     - 0xC23EF6AA, 0x1F26B368, 0xA508436C, 0x3452D354, 0x8A559502, 0xB0E582E7
   * - SAS CRC of six zero dwords
     - 0x045383C5

Frames
------

SAS frames
~~~~~~~~~~

An SSP or SMP frame is sent as SOF, the frame dwords, the CRC dword and EOF. The frame dwords are the frame
exactly as the host supplies it (for SSP the 24-byte frame header and the information unit). Byte 4n of the
frame is bits 7:0 of frame dword n. Frames are whole dwords. A frame cut short by a received BREAK ends with
the inverted CRC of the dwords sent and EOF (see `Closing a connection`_).

Address frames
~~~~~~~~~~~~~~

An OPEN address frame is SOAF, seven scrambled dwords (28 bytes) and EOAF.

.. list-table:: OPEN address frame
   :header-rows: 1
   :widths: 20 80

   * - bytes
     - content
   * - 0
     - bit 7 initiator (1 when the lane sends it), bits 6:4 protocol (1 SMP, 2 SSP, 3 STP), bits 3:0 frame
       type (1 OPEN)
   * - 1
     - bits 3:0 connection rate (0x9 3G, 0xA 6G, 0xB 12G, 0xC 22.5G), bits 7:4 zero
   * - 2 and 3
     - initiator connection tag. The lane sends the device index in byte 2 and zero in byte 3
   * - 4 to 11
     - destination SAS address, most significant byte in byte 4
   * - 12 to 19
     - source SAS address, most significant byte in byte 12
   * - 20 to 23
     - zero
   * - 24 to 27
     - SAS CRC over bytes 0 to 23

For example, an STP OPEN from source 0x500605B000000100 to destination 0x5000C50012345678 at 22.5G with
device index 7 has the frame dwords 0x00070CB1, 0x00C50050, 0x78563412, 0xB0050650, 0x00010000, 0x00000000
and the CRC 0xE6AA989E. Scrambled, the seven dwords are 0xC2D57A3C, 0x1FE3B338, 0xDD5E777E, 0x8457D504,
0x8A549502, 0xBB1ABE1B and 0x1CFC2FA3. The reference model checks these values.

SATA FIS framing
~~~~~~~~~~~~~~~~

A FIS is sent as SATA_SOF, the FIS dwords, the CRC dword and SATA_EOF, in a handshake of primitives
(Design Choices for FPGA based SoCs When Adding a SATA Storage, section 2.2, Link layer).

1. The transmitter sends X_RDY until it receives R_RDY. The lane, as receiver, answers X_RDY with R_RDY only
   while its receive buffer is below the watermark (see `HOLD and HOLDA`_), in STP as in native SATA.
2. It sends SATA_SOF, the FIS dwords, the CRC and SATA_EOF. The receiver sends R_IP from SATA_SOF onward.
3. The transmitter sends WTRM until it receives R_OK (good CRC) or R_ERR (bad CRC or protocol error).
4. Both ends return to SYNC. The lane, as transmitter, sends SYNC until the remote end sends SYNC or X_RDY
   before it sends X_RDY for another FIS. A remote transmitter may send X_RDY after a single SYNC, so the
   lane, as receiver, acts on every primitive it receives, however short.

While a frame is in flight, either end can pause it with HOLD (see `HOLD and HOLDA`_).

Frame sizes
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - frame
     - largest, CRC excluded
   * - SSP
     - 1,048 bytes (262 dwords)
   * - SMP
     - 1,032 bytes (258 dwords)
   * - FIS (STP, native SATA)
     - 8,196 bytes (2,049 dwords)

A received frame longer than its largest size is ended with the protocol-error status, and the rest of it up
to its EOF is discarded. A frame with no dword besides its CRC, or a start primitive followed by another start
primitive, is delivered as one dword with the protocol-error status. Every start primitive therefore yields
exactly one frame on the host stream.

Connections
-----------

A lane with its native-SATA bit clear runs SAS. It opens a connection for each host frame that is not for
the connection already open, and it accepts connections opened by targets. A lane with the bit set runs
native SATA and never sends, accepts or answers an address frame.

Device look-up and STP affiliation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before an SSP or SMP OPEN, the lane looks up the frame's device index at the tracker. The tracker returns the
device's SAS address and rate, and refuses an invalid entry. Before an STP OPEN, the lane claims the device's
affiliation at the tracker, which grants it only when the entry is valid and no other lane holds it. A claim
of an entry that is not valid fails at once with reason 0x10. A claim refused because another lane holds the
device is repeated every 64 core_clk cycles, and the frame fails with reason 0x15 at the first refusal after
TIMEOUT cycles from the lane's first claim for it.

A lane holds at most one affiliation and keeps it across connections. A drive usually closes the connection
before it answers a FIS, and opens a new one for its answer, which only the affiliated lane accepts. The
lane therefore releases the affiliation in one of these ways:

- After an STP FIS with the close bit has been answered with R_OK, the lane keeps the affiliation until it
  has received the device's next FIS, in the same connection or in one that the device opens. It releases the
  affiliation when the connection that carried that FIS ends. A close-bit FIS sent before that connection
  ends starts the wait for the device's next FIS again.
- A close-bit STP frame that fails, R_ERR included, releases the affiliation at once.
- When the host sends an STP frame for another device, the lane releases the first affiliation and then
  claims the second. While a release waits for the device's FIS, the frame for the other device waits too.
- When the lane's link goes down, the affiliation is lost without a release, because the lane's generation
  count advances.

Set the close bit only on a FIS after which exactly one FIS from the device is still due. Send a frame for
another device on the same lane only after such a close-bit FIS has been answered, or when no FIS from the
first device is due. A FIS that the device sends after the release is refused with OPEN_REJECT(05) on every
lane and is lost.

Opening a connection
~~~~~~~~~~~~~~~~~~~~

The lane sends an OPEN address frame with its own SAS address as the source and the device's address as the
destination. The connection rate is the slower of the lane's rate and the device's rate. The lane then waits
for the answer.

.. list-table:: Answers to an OPEN
   :header-rows: 1
   :widths: 26 74

   * - received
     - outcome
   * - OPEN_ACCEPT
     - The connection is open
   * - OPEN_REJECT(RR)
     - The frame fails with reason RR. There is no automatic retry
   * - AIP
     - Ignored. The lane keeps waiting
   * - an OPEN address frame
     - A collision, resolved below
   * - nothing before the timeout
     - The lane sends BREAK and the frame fails with reason 0x11
   * - BREAK
     - The frame fails with reason 0x14

The timeout for an OPEN counts from the OPEN's EOAF on phy_txL, not from when the lane queued the frame, so an
OPEN that waits behind a frame of a slower connection still gets its full time. In the same way, a BREAK that
arrives on phy_rxL before the OPEN's EOAF has left phy_txL is not the OPEN's answer and is not answered, such as
one that crossed the lane's CLOSE of the connection before. A BREAK that arrives less than 3.3 ns after the EOAF
may be treated in the same way, because the lane sees the two buses through different clock domains, and no
remote end can answer that soon. A later one is the OPEN's answer.

When nothing answers, BREAK leaves phy_txL more than TIMEOUT + 12 and at most TIMEOUT + 14 + 3S core_clk cycles
after the EOAF, where S is the lane's slot spacing in core_clk cycles (2 at full rate, 4 at half rate), with
tx_clk at half the core_clk frequency.

When an OPEN address frame arrives while the lane waits for the answer to its own, the two source addresses
are compared as unsigned 64-bit numbers. When the incoming source address is higher, the lane gives way. It
handles the incoming OPEN as if it were idle and sends its own OPEN again after that connection closes.
Otherwise it discards the incoming OPEN and keeps waiting, because the other end gives way. Equal addresses
make the lane give way.

An incoming OPEN address frame with a bad CRC is counted as a CRC error and ignored. A good one is answered
as follows, in this order of checks.

.. list-table:: Incoming OPEN
   :header-rows: 1
   :widths: 40 60

   * - condition
     - answer
   * - destination is not the lane's own SAS address
     - OPEN_REJECT(01)
   * - protocol is SMP
     - OPEN_REJECT(03)
   * - connection rate faster than the lane's rate, or below 0x9
     - OPEN_REJECT(04)
   * - STP, and the source is not the device the lane is affiliated with
     - OPEN_REJECT(05)
   * - STP from the affiliated device
     - OPEN_ACCEPT at once
   * - SSP
     - OPEN_ACCEPT once the receive buffer has reserved room for one frame, or OPEN_REJECT(02) if it has not
       done so before the timeout

When the receive buffer has room, the reservation for an SSP OPEN is made within the first 4 cycles of the
timeout, so the OPEN is accepted at any TIMEOUT of 4 or more. A BREAK that arrives after an incoming OPEN
and before the lane's answer ends the request, and the lane answers with BREAK.

A connection serves the host frames of its protocol and device. An STP connection, opened by either end,
serves the affiliated device, and an incoming SSP connection serves no host frame. Frames received in a
connection carry its protocol and device index on the host stream, and device index 0xFF in an incoming SSP
connection.

SSP
~~~

In an SSP connection the lane sends a frame only against credit. Each RRDY received gives one frame of
credit, and each frame sent uses one. The credit starts at 0 when the connection opens. A frame waits for
credit for as long as the target gives none, and the lane opens a new connection for it after each idle close.
The lane may send further frames before the ACK or NAK of earlier ones, up to eight unanswered frames. ACK and
NAK answer the frames in the order sent. A NAK makes that frame fail with reason 0x12. After CREDIT_BLOCKED
the lane expects no further RRDY in that connection. An RRDY received after the lane has sent DONE, also while
its CLOSE is outstanding, is ignored, because the target's RRDY can cross the lane's DONE. The target may send
RRDY, ACK and NAK between the dwords of a frame of its own, and the lane acts on each of them there as it
would between frames.

The lane gives credit to the target in the same way. For each reservation of room for one largest frame
that the receive buffer grants, the lane sends one RRDY, and it holds up to two such credits at a time. Each
SSP frame received uses one credit, and the lane asks for a new reservation after it. The lane answers each
received frame with ACK when its CRC is good and NAK otherwise. A frame that ends in a protocol error is
answered with NAK, which may leave before the frame's EOF. Every received frame, good or bad, is delivered to
the host. A credit that the target leaves unused when it sends DONE stays unused, and its reservation is
returned when the connection ends.

SMP
~~~

The lane looks up the device, asks the receive buffer to reserve room for one largest frame, and sends the
OPEN only once the reservation is granted. After OPEN_ACCEPT it sends the request frame. The target answers
with one response frame and no credit or ACK is exchanged. After the response the lane sends CLOSE, and the
connection ends when CLOSE has been sent and received. The response uses the reservation. A reservation that
is not used is returned when the connection ends.

STP
~~~

Inside an STP connection, FISes move with SATA framing as in native SATA. When both ends send X_RDY at once,
the lane gives way. It answers with R_RDY and receives the device's FIS. After that FIS it sends X_RDY
again, and the wait for R_RDY counts from then.

Native SATA
~~~~~~~~~~~

A lane that runs native SATA exchanges FISes with SATA framing as soon as its link is up, idling with SYNC.
It does not use the tracker. Collisions of X_RDY are resolved as in STP. Received FISes carry device index
0xFF.

Closing a connection
~~~~~~~~~~~~~~~~~~~~

In SSP and STP connections the lane sends DONE once every frame it sent has been answered (ACK or NAK, or
R_OK or R_ERR), no frame is being received, and one of these holds:

- it has sent a frame whose descriptor has the close bit set,
- the next frame from the host needs another connection,
- it has received DONE and has no frame queued for this connection,
- it has received CREDIT_BLOCKED and has no credit left (a frame still queued goes in a new connection),
- neither end has sent a frame for the idle-close time.

The lane sends DONE within 100 core_clk cycles of the condition. The idle-close time counts from the opening
of the connection and starts again at each RRDY, ACK or NAK that the lane receives. A frame sent or received
counts as activity for its whole length.

After DONE the lane sends no more frames. Once DONE has been both sent and received, it sends CLOSE, and the
connection ends when CLOSE has been both sent and received. When DONE or CLOSE is not received within the
timeout, the lane sends BREAK and the connection ends. The wait for DONE counts TIMEOUT from the lane's own
DONE, and the wait for CLOSE from its own CLOSE.

Whenever the lane sends BREAK, on a timeout or in answer to the remote end's, the entries that it had queued
behind the frame being sent (a DONE, RRDY or CLOSE, an answer to an OPEN, the start of a next frame) are
dropped, so the BREAK follows the rest of that frame directly. A dropped frame fails with the connection's
unanswered frames.

A BREAK received in a connection ends it at once. The lane answers with BREAK, and nothing but that BREAK
follows the rest of a frame that it is sending. A frame being received is delivered with the aborted status.
A frame being sent when the BREAK arrives, and each sent frame still unanswered, fails with reason 0x14, in
SSP, STP and SMP alike. Once the lane has received CLOSE and queued its own, a BREAK from the remote end
crosses that CLOSE and is not answered. Unused receive reservations are returned at the end of every
connection.

Connection rate
~~~~~~~~~~~~~~~

The connection rate is taken from the OPEN that the lane sent or accepted. When it is d codes slower than the
lane's rate, the lane sends one dword other than ALIGN in the first slot of every group of 2^d transmit
slots and ALIGN in the other slots of the group. The fill starts with the slot after the lane sends
OPEN_ACCEPT. After an OPEN_ACCEPT that the lane receives, it starts no later than the first dword other than
ALIGN that the lane sends, so the lane sends only ALIGN until the fill has started. The fill ends when the
lane has sent CLOSE or BREAK, also when the remote end has closed or broken the connection first, so the rest of
a frame that the lane is sending and the CLOSE or BREAK that the lane sends in answer keep to the fill. The
groups are counted from the start of each block of 256 slots, so the first group of a block begins with the
ALIGN pair and carries no other dword.

HOLD and HOLDA
~~~~~~~~~~~~~~

HOLD is used only with SATA framing. An SSP or SMP frame is never paused and is protected by its credit or
reservation alone.

The receive buffer raises its watermark (rxb_hold) while its free room, counting reservations as used, is
below 32 words of 128 bits. While a FIS is being received and the watermark is raised, the lane sends HOLD
until the watermark falls, then R_IP. HOLD or HOLDA takes the place of R_IP, and when both are due the lane
sends HOLD. The lane raises HOLD as soon as the watermark is seen, whatever its transmit side is doing. The
first HOLD appears on phy_txL at most 10 tx_clk cycles after the
first core_clk edge at which u_laneL.rxb_hold is 1, at full rate. At a lower rate the bound is 10 transmit
slots, and in a connection d codes slower than the lane 10 groups of 2^d slots. The lane's own receive FIFO
raises HOLD in the same way. The watermark leaves 128 dwords of room, enough for the 10 dwords of this
bound, the 20 dwords the remote end may send after HOLD, the lane's receive path and 40 dwords of round
trip through the SerDes and the channel.

When the remote end sends HOLD while the lane is sending a FIS, the lane sends at most 20 further FIS dwords
(data or CRC) after the HOLD arrives on phy_rxL, and then sends HOLDA until the remote end sends something
other than HOLD. It then continues the FIS. When the lane runs out of FIS dwords in the middle of a FIS, it
sends HOLD until more are available, and when the remote end does the same while the lane receives a FIS,
the lane answers HOLDA.

A HOLD or R_IP that arrives after the lane has sent SATA_EOF is ignored, and so is a HOLDA that arrives
after the lane has gone back from HOLD to R_IP. Both can cross the lane's own change on the link.

Failures
~~~~~~~~

A host frame that cannot be sent or is refused fails. It is discarded (its credit is returned as for any
frame), the lane's failure register records its device index and reason, and the lane's failure interrupt
is set. A frame that fails is never retried by the block.

.. list-table:: Failure reasons
   :header-rows: 1
   :widths: 16 84

   * - reason
     - cause
   * - 0x01 to 0x05
     - OPEN_REJECT received, with that reason
   * - 0x10
     - The tracker entry is not valid
   * - 0x11
     - Timeout waiting for an answer (OPEN, R_RDY, ACK or NAK, R_OK or R_ERR, SMP response). The lane
       sends BREAK
   * - 0x12
     - NAK received
   * - 0x13
     - R_ERR received
   * - 0x14
     - BREAK received
   * - 0x15
     - The STP affiliation was not granted before the timeout
   * - 0x16
     - The frame's protocol does not match the lane (native SATA frame on a SAS lane or the reverse)

In native SATA, a timeout returns the lane to SYNC instead of sending BREAK. The wait for the answer to a frame
or FIS counts from its EOF or SATA_EOF on phy_txL, as the wait for an OPEN's answer counts from its EOAF (see
`Opening a connection`_).

Link down and link up
~~~~~~~~~~~~~~~~~~~~~

link_up of lane L follows the link condition of `Clocks and resets`_ and is visible in the lane's status
register. It falls at most 10 core_clk cycles plus one rx_clkL cycle after the condition fails, and rises at
most as long after it holds again. While the link is down the lane's receive path, transmit path and core
logic are held in reset, and phy_txL_valid is 0.

When the link goes down:

- any connection is lost without CLOSE, and the affiliation is lost,
- frames already whole in the receive buffer are still delivered, and the frame that the link drop cuts is
  delivered with tuser set (aborted),
- the transmit buffer discards every queued frame and the rest of any frame still arriving, returns one
  credit pulse for each word discarded, and counts the frames discarded,
- frames whose descriptor beat arrives while the link is down are dropped and counted by the steering, with
  their credit returned,
- the link-change interrupt is set.

Failed frames are not reported for frames discarded on link down. After the link comes up, the lane starts
idle and takes the next frame whose descriptor arrives after link_up rises.

Host streams
------------

Both streams carry frames of 64-bit beats. The first beat of a frame is a descriptor, and tlast marks the
last beat. Payload beat k carries frame dwords 2k (tdata[31:0]) and 2k+1 (tdata[63:32]), so tdata[7:0] is the
first byte. tkeep is 8'hFF on every beat except the last, which has 8'h0F (one dword) or 8'hFF. A frame has
at least one payload beat. The CRC is never on the host streams.

.. list-table:: Descriptor beat
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - protocol: 0 SSP, 1 SMP, 2 STP, 3 native SATA
   * - 15:8
     - device index (tracker entry)
   * - 16
     - close: end the connection after this frame, and for STP release the affiliation as given in
       `Device look-up and STP affiliation`_ (transmit only, ignored for SMP and native SATA)
   * - 63:17, 7:2
     - zero

Receive stream (m_axis)
~~~~~~~~~~~~~~~~~~~~~~~

The receive stream carries frames from the four lanes, interleaved. The arbiter changes lanes only after a chunk
of one buffer word, which holds two beats of a frame paired from the descriptor on (beats 0 and 1, 2 and 3, and
so on) or a frame's lone last beat. m_axis_tid names the lane on every beat, and a frame's beats arrive in order
for its lane, so you reassemble frames per tid. m_axis_tuser is 1 on the last beat of a bad frame (CRC error,
aborted or protocol error) and 0 on every other beat. Frames are forwarded as they arrive, so a frame's
descriptor can appear before its end is received. The standard valid and ready handshake applies, and
m_axis_tready may be held low for any time. The receive descriptor carries the protocol of the connection
or lane that the frame arrived in (2 for a FIS in an STP connection, 3 on a native-SATA lane) and the device
index, with bit 16 zero.

Transmit stream (s_axis)
~~~~~~~~~~~~~~~~~~~~~~~~

s_axis_tdest names the lane of every beat, and you may interleave beats of different lanes in any way. The
beats of each lane form that lane's frames in order. s_axis_tuser is ignored and must be 0. s_axis_tready
drops only while the steering itself is busy, never because of one lane. A descriptor-only frame is dropped
by the steering and counted.

A lane takes an SSP or SMP frame only when the whole frame is in its transmit buffer, because a SAS frame
cannot be paused. It starts an STP or native-SATA FIS when the whole FIS or 32 words of it are in the buffer.

Transmit credit
~~~~~~~~~~~~~~~

Credit is counted per lane in words of 128 bits (two beats). You start with 256 words per lane after core
reset. The beats of a frame pair up into words from the descriptor on (beats 0 and 1, 2 and 3, and so on),
so a frame of b beats, descriptor included, uses ceil(b/2) words and a lone last beat uses a whole word. You
may send beat 2j of a frame for lane L only while you hold at least one word of lane L's credit, and that beat
spends it. s_axis_credit[L] pulses once for each word returned. Every word you spend is returned exactly
once, whether the frame is sent, fails, is discarded on link down or is dropped by the steering, so a lane
that is idle and empty has returned all 256 words.

Credit timing
~~~~~~~~~~~~~

A word's pulse on s_axis_credit[L] comes 4 core_clk cycles after the transmit buffer frees the word, so you
can size your credit loop on it. The buffer frees a word of a frame that the lane sends when it reads the
word's second half for the lane, and it frees the words of a frame that it discards on link down at once.
Pulses leave one per cycle, so when several words fall due together the later ones wait in order. At the
ports the latency shows as follows, counted from the cycle of a beat's handshake (s_axis_tvalid and
s_axis_tready both 1) to the cycle in which s_axis_credit[L] is 1, with no other pulse of the lane pending.

.. list-table:: Credit latency at the ports
   :header-rows: 1
   :widths: 50 50

   * - case
     - latency
   * - a word that the steering drops, because lane L is down when the frame's descriptor arrives
     - 3 cycles after the handshake of the word's first beat
   * - a frame of one word (the descriptor and one payload beat) for lane L while the lane is up and idle
       and its buffer is empty
     - 10 cycles after the handshake of the last beat, or 11 when that handshake comes an odd number of
       cycles after the reg_ack of the LANE_CTRL write that set enable, while the link has stayed up since

The lane takes dwords from its transmit buffer only in every other core_clk cycle, in a phase that starts
afresh each time the lane's link comes up, which is why the second case depends on that parity.

Registers
---------

Registers are 32 bits at word-aligned byte addresses. reg_addr[1:0] must be 0. An access to an unmapped
address is acknowledged, reads 0 and writes nothing. Bits outside a register's fields read 0, and writes to
them are ignored. reg_ack follows reg_req within 8 core_clk cycles, except for a write to TRK_CMD, which is
acknowledged when the tracker operation is complete (within 64 cycles once the tracker clear has ended).

.. list-table:: Access types
   :header-rows: 1

   * - type
     - meaning
   * - RW
     - read and write
   * - RO
     - read only, writes ignored
   * - W1C
     - read, and each bit written 1 is cleared. An event in the same cycle as the clear leaves the bit set
   * - CNT
     - event counter, 16 bits in bits 15:0, stops at 0xFFFF, a write of any value clears it. An event in the
       same cycle as the clear is counted after it

.. list-table:: Global registers
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - address
     - name
     - type
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x53504C01
     - Block identifier and version
   * - 0x004
     - IRQ_STATUS
     - W1C
     - 0
     - Bit L: link_up of lane L changed. Bit 4+L: a frame of lane L failed. Bit 8+L: lane L passed a frame
       with a bad status to its receive buffer. Bit 12+L: frames of lane L were discarded on link down or
       dropped by the steering
   * - 0x008
     - IRQ_ENABLE
     - RW
     - 0
     - Bits 15:0 enable the matching IRQ_STATUS bits. reg_irq is 1 while any enabled status bit is 1
   * - 0x00C
     - TIMEOUT
     - RW
     - 0x00001000
     - Bits 23:0: answer timeout in core_clk cycles, counted as given in `Failures`_ and
       `Closing a connection`_
   * - 0x010
     - IDLE_CLOSE
     - RW
     - 0x00000100
     - Bits 15:0: idle-close time in core_clk cycles (see `Closing a connection`_). Set it above the time
       your targets take to give their first RRDY after OPEN_ACCEPT. A shorter time, 0 and 1 always, closes
       every connection that the lane opens before its frame is sent
   * - 0x020
     - TRK_STAGE_LO
     - RW
     - 0
     - Staging register, bits 31:0 of a tracker entry
   * - 0x024
     - TRK_STAGE_HI
     - RW
     - 0
     - Staging register, bits 63:32
   * - 0x028
     - TRK_CMD
     - RW
     - 0
     - Bits 7:0 device index, bits 9:8 operation (0 read address, 1 write address, 2 read state, 3 write
       state). A write performs the operation. A read returns the last value written
   * - 0x02C
     - TRK_GEN
     - RO
     - 0x00010001
     - Bits 15:0 generation count of lane 0, bits 31:16 of lane 1
   * - 0x030
     - TRK_GEN_HI
     - RO
     - 0x00010001
     - Bits 15:0 generation count of lane 2, bits 31:16 of lane 3

IRQ_STATUS reads 0 when the register port first answers after core reset. Only changes of link_up after the
tracker clear has ended set bit L, so a lane that is down at reset sets no bit.

Lane L's registers are at 0x100 + 0x40 x L plus the offset below.

.. list-table:: Lane registers
   :header-rows: 1
   :widths: 10 16 8 10 56

   * - offset
     - name
     - type
     - reset
     - fields
   * - 0x00
     - LANE_CTRL
     - RW
     - 0
     - Bit 0 enable, bit 1 native SATA, bits 3:2 rate (cfg_rate). Change bits 3:1 only while enable is 0
   * - 0x04
     - LANE_SAS_LO
     - RW
     - 0
     - Own SAS address bits 31:0. Change only while enable is 0
   * - 0x08
     - LANE_SAS_HI
     - RW
     - 0
     - Own SAS address bits 63:32
   * - 0x0C
     - LANE_STATUS
     - RO
     - 0
     - Bit 0 link_up, bits 7:4 lane state (table below)
   * - 0x10
     - LANE_FAIL
     - RO, CNT
     - 0
     - Bits 7:0 device index and bits 15:8 reason of the latest failure, bits 31:16 number of failures
       (stops at 0xFFFF). The device index is the one in the failed frame's descriptor, in native SATA too.
       A write of any value clears the whole register
   * - 0x14
     - FRAME_RX
     - CNT
     - 0
     - Frames delivered to the receive buffer, any status
   * - 0x18
     - FRAME_TX
     - CNT
     - 0
     - Frames sent (EOF or SATA_EOF sent)
   * - 0x1C
     - CRC_ERR
     - CNT
     - 0
     - Frames and address frames received with a CRC error
   * - 0x20
     - OPEN_REJECT
     - CNT
     - 0
     - OPEN_REJECT received
   * - 0x24
     - ABORT
     - CNT
     - 0
     - Frames received with the aborted or protocol-error status
   * - 0x28
     - HOLD_TX
     - CNT
     - 0
     - Runs of HOLD sent on phy_txL. A run goes on through ALIGN, CONT and junk, and ends at any other
       dword
   * - 0x2C
     - INVALID
     - CNT
     - 0
     - Invalid characters received
   * - 0x30
     - STEER_DROP
     - CNT
     - 0
     - Frames dropped by the steering
   * - 0x34
     - TX_DISCARD
     - CNT
     - 0
     - Frames discarded by the transmit buffer on link down (a frame cut by link down counts once). A frame
       that has failed and whose rest the lane is still discarding when the link goes down is counted here
       as well
   * - 0x38
     - TX_LEVEL
     - RO
     - 0
     - Bits 8:0: credit words spent by the host and not yet returned
   * - 0x3C
     - RX_LEVEL
     - RO
     - 0
     - Bits 8:0: receive buffer words in use, reservations included

.. list-table:: Lane state (LANE_STATUS bits 7:4, sts_state)
   :header-rows: 1

   * - code
     - state
   * - 0
     - link down
   * - 1
     - idle (SAS, no connection)
   * - 2
     - tracker look-up or claim
   * - 3
     - OPEN sent, waiting for the answer
   * - 4
     - connection open
   * - 5
     - closing (DONE or CLOSE sent)
   * - 6
     - BREAK sent
   * - 7
     - native SATA

Tracker
-------

The tracker keeps 256 device entries, one per device index. Each entry has a 64-bit SAS address and a 64-bit
state word, written and read whole through the staging register.

.. list-table:: State word
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 0
     - valid
   * - 2:1
     - protocol of the device (0 SSP, 1 SMP, 2 STP, 3 native SATA)
   * - 4:3
     - the device's rate, coded as cfg_rate
   * - 5
     - affiliated
   * - 7:6
     - owner lane of the affiliation
   * - 23:8
     - owner's generation count when the affiliation was claimed
   * - 63:24
     - zero

An affiliation is current when bit 5 is 1 and bits 23:8 equal the owner lane's present generation count. An
entry whose affiliation is not current reads as free to every lane. Each lane's generation count is 16 bits,
is 1 after core reset and advances by one each time that lane's link_up falls. After each fall the tracker
sweeps all 256 entries through its pipeline and clears every affiliation that is not current. The sweep ends
within 6,200 core_clk cycles of the last fall, long before a count can wrap.

.. list-table:: Operations
   :header-rows: 1
   :widths: 24 76

   * - operation
     - effect and answer
   * - look-up (lane)
     - Granted when the entry is valid. Returns the address and rate
   * - claim (lane)
     - Granted when the entry is valid and its affiliation is not current or is already the requesting
       lane's. A grant writes bits 23:5 with the lane and its generation count.
       Returns the address and rate
   * - release (lane)
     - Granted, and bit 5 cleared, when the affiliation is current and the lane's own. Otherwise no change
   * - read address (register)
     - Copies the entry's address into the staging register
   * - read state (register)
     - Copies the entry's state word into the staging register, with bits 23:5 zero when the affiliation
       is not current
   * - write address (register)
     - Writes the staging register into the entry's address
   * - write state (register)
     - Writes staging bits 4:0 (valid, protocol, rate) into the entry and keeps its affiliation bits.
       Only lanes change an affiliation

A read command replaces the whole staging register. Write the staging register after the last read command
and before the write command that uses it.

After core reset the tracker writes 0 into all 256 state words, taking 256 core_clk cycles, and serves no
request until it is done. The address words are not cleared, so write a device's address before you set its
valid bit.

Where requests meet
-------------------

The tracker serves the four lanes and the register port through one read-modify-write pipeline. Each
operation is atomic and sees the result of every operation accepted before it, whatever the device index.
Requests are accepted in round-robin order over lanes 0 to 3, the register port and the sweep, starting
after the requester last accepted, and take effect in the order accepted. A request that must wait for a
write to its own device is not passed by the requests after it. Which of two simultaneous requests is
accepted first depends on the round-robin position, which you cannot see at the ports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - Two lanes claim one STP device
     - Exactly one is granted. Which one is free. The other repeats its claim and fails with reason 0x15 if
       the first keeps the affiliation past the timeout
   * - The device closes before answering a close-bit FIS
     - The lane keeps the affiliation, accepts the device's OPEN with its FIS, delivers the FIS and releases
       when that connection ends. Another lane's claim in the gap is refused
   * - The device opens on a lane without the affiliation
     - That lane answers OPEN_REJECT(05), and the device reaches the owner
   * - A lane's STP OPEN meets the device opening on another lane of a wide port
     - The expander refuses the lane's OPEN, and the frame fails with reason 0x05 or 0x02 like any refused
       OPEN. You send it again
   * - A lane and the register port on one entry
     - The lane's operation sees the entry either wholly before or wholly after the register write, never
       part of it. A connection already open keeps the address it was opened with
   * - A register state write over an entry a lane holds
     - Valid, protocol and rate change, and the affiliation stays with the lane until it releases it. Clearing
       valid makes later look-ups and claims fail, but not the lane's release
   * - A lane's link goes down while it holds an affiliation
     - The affiliation reads as free from the first tracker operation accepted after link_up falls
   * - OPEN collision
     - The higher source address wins. The loser answers the winner's OPEN and sends its own again after
       that connection closes
   * - Two X_RDY at once (SATA framing)
     - The lane gives way and receives first
   * - A credit pulse and a beat for the same lane in one cycle
     - Independent. The pulse adds a word and the beat spends one
   * - A write to IRQ_STATUS or a counter in the cycle of an event
     - The event is kept (W1C) or counted after the clear (CNT)
   * - A register request during core reset
     - Served after the reset and the tracker clear
   * - core_rst_n during a register access
     - No reg_ack for it before the reset. The request is served after the reset, and a write may take
       effect twice
   * - Any reset during traffic
     - The affected lanes go down as described in `Link down and link up`_. After tx_rst_n or rx_rst_nL,
       frames already whole in the lane's receive buffer are still delivered, and the frame that the link
       drop cuts is delivered with tuser set. After core_rst_n, no dword or beat from before the reset is
       delivered, except the end of a frame already on m_axis, which is aborted

Lane ports for integrators
--------------------------

The lane spl_lane is placed four times as u_lane0 to u_lane3 with no parameter override. Its number comes from
lane_id[1:0], tied at the top. The SerDes ports run on its south edge and every other port on its north edge.
Ports marked "added" extend the lane's base list.

.. list-table::
   :header-rows: 1
   :widths: 30 6 10 54

   * - port
     - dir
     - clock
     - function
   * - core_clk, tx_clk, rx_clk
     - in
     -
     - Clocks
   * - core_rst_n, tx_rst_n, rx_rst_n
     - in
     - async
     - Domain resets
   * - test_mode, scan_en
     - in
     -
     - Test controls
   * - scan_in[5:0], scan_out[5:0]
     - in, out
     - chain
     - Bits 3:0 core_clk chains, bit 4 tx_clk, bit 5 rx_clk
   * - lane_id[1:0]
     - in
     - static
     - Lane number
   * - phy_rx_data[31:0], phy_rx_k[3:0], phy_rx_valid, phy_rx_ready
     - in
     - rx_clk
     - As phy_rxL at the top
   * - phy_tx_data[31:0], phy_tx_k[3:0], phy_tx_valid
     - out
     - tx_clk
     - As phy_txL at the top
   * - link_up
     - out
     - core_clk
     - Last stage of the link-state chain (the lane clock gate's enable)
   * - rxb_valid, rxb_data[31:0]
     - out
     - core_clk
     - One received frame dword, descrambled, CRC removed
   * - rxb_sof, rxb_eof
     - out
     - core_clk
     - First and last dword of a frame (both on a one-dword frame)
   * - rxb_status[1:0]
     - out
     - core_clk
     - With rxb_eof: 0 good, 1 CRC error, 2 aborted, 3 protocol error
   * - rxb_proto[1:0], rxb_dev[7:0]
     - out
     - core_clk
     - With rxb_sof: protocol and device index (0xFF when unknown)
   * - rxb_hold
     - in
     - core_clk
     - Receive buffer at or past its watermark (level)
   * - rxb_credit_req
     - out
     - core_clk
     - Held until rxb_credit_ack: reserve room for one largest frame (66 words)
   * - rxb_credit_ack
     - in
     - core_clk
     - One cycle: reservation made
   * - rxb_credit_release
     - out
     - core_clk
     - One cycle: return one unused reservation
   * - txb_valid, txb_ready, txb_data[31:0], txb_sof, txb_eof
     - in, out
     - core_clk
     - Transmit frames, two descriptor dwords (txb_sof on the first) then the payload (txb_eof on the last)
   * - aff_req, aff_op[1:0], aff_dev[7:0]
     - out
     - core_clk
     - Tracker request, held until aff_ack. aff_op 0 look-up, 1 claim, 2 release
   * - aff_ack, aff_grant, aff_addr[63:0], aff_rate[1:0]
     - in
     - core_clk
     - One-cycle answer with grant, address and rate
   * - cfg_enable, cfg_sata, cfg_rate[1:0], cfg_sas_addr[63:0]
     - in
     - core_clk
     - From LANE_CTRL and LANE_SAS
   * - cfg_timeout[23:0], cfg_idle_close[15:0]
     - in
     - core_clk
     - Added. From TIMEOUT and IDLE_CLOSE
   * - sts_state[3:0]
     - out
     - core_clk
     - Lane state, coded as in LANE_STATUS
   * - sts_frame_rx, sts_frame_tx, sts_crc_err, sts_open_reject, sts_abort, sts_hold_tx
     - out
     - core_clk
     - One-cycle event pulses for the lane counters
   * - sts_invalid
     - out
     - core_clk
     - Added. One-cycle pulse per invalid character
   * - sts_fail, sts_fail_reason[7:0], sts_fail_dev[7:0]
     - out
     - core_clk
     - Added. One-cycle pulse per failed frame, with its reason and device index

Lane handshakes
~~~~~~~~~~~~~~~

``rxb_`` has no ready. The receive buffer takes every dword, because SAS frames arrive only into reserved room
and SATA frames are paused by HOLD. rxb_valid is high for at most one cycle in two.

``txb_`` moves a dword in each cycle in which txb_valid and txb_ready are both 1. Descriptor dword 0 is
descriptor bits 31:0 and dword 1 bits 63:32. The transmit buffer presents a frame only under the rule of
`Transmit stream (s_axis)`_.

aff_req, aff_op and aff_dev are held stable until aff_ack. In the cycle after aff_ack the lane either drops
aff_req or presents a new request. aff_grant, aff_addr and aff_rate are one bus shared by the four lanes and
are valid only in the cycle of that lane's aff_ack. aff_addr is zero when the entry is not valid. aff_op 3 is
served as a look-up. A request still waiting when the lane's link_up falls is cancelled without an answer
and has no effect. A claim that the tracker serves after the lane's reset but before its link_up falls is
granted with the old generation count, so it is stale once link_up falls, and the lane ignores aff_ack while
it is in reset.

rxb_credit_req is held until rxb_credit_ack and is low for at least one cycle after it. The buffer acknowledges
when its free room, less its reservations, is at least 66 words. Each SSP or SMP frame delivered on ``rxb_`` uses
one reservation. STP and native SATA frames use none. A reservation granted after its need has gone (an
incoming SSP OPEN already refused at the timeout) is returned at once with rxb_credit_release.

The ``cfg_`` inputs are static while a connection is open. The ``sts_`` pulses are one core_clk cycle each and may
occur in any cycle.

In the lane, core_rst_n presets the link-state chain to 1, so the lane clock gate is open, and asserts the
lane's core reset. After core_rst_n is released the chain follows the link condition, so a lane whose link
is down at reset is reset first and then its gate closes.
