Ecrins-SPL specification
========================

Ecrins-SPL is one quad of a SAS and SATA initiator link and port layer, built in ASAP7 to close at 1.2 GHz on
core_clk at the SS corner (0.63 V, 100 C). A storage controller uses four quads for its 16 ports. Each quad
sits between a four-lane SerDes to the south and the protocol engine to the north. It moves one dword per
lane per cycle each way (2.4 GB/s a lane) and 64 bits per core_clk cycle each way at the host.

The behaviour at the ports and registers is specified in the interface document (Ecrins-SPL interface). This
document covers the design behind it: levels and units, data flow, clocking, floorplan, power, scan,
sizing and verification.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - cell ceiling
   * - top
     - ecrins_spl
     - 1
     - 28,500 of its own, and ten SRAMs
     - 30,000
   * - lane partition
     - spl_lane
     - u_lane0 to u_lane3
     - 24,000
     - 48,000

The synthesized count of each level may reach its ceiling and no more. The top was first planned at 15,000
cells of its own and is planned from its synthesis report (see `Sizing`_). The lane is a hardened partition
placed four times, with no parameter override. Its number comes from the tied input lane_id[1:0].

The lane's ports are budgeted from the mean core_clk, tx_clk or rx_clk arrival at its own registers. The north
ports (``rxb_``, ``txb_``, ``aff_``, ``cfg_``, ``sts_``, link_up) have 400 ps each way, and their inputs change
no earlier than 30 ps after that arrival. The quad drives every north input from its own registers over the
buffer band, so these inputs reach the lane well after its registers' clock. The quad times them against the
lane's timing view, which holds the lane's own hold requirement, and so the hold padding of these paths is
placed once, at the quad, where both ends are known (run record Area recovery). The SerDes buses have 790 ps (phy_rx) and 870 ps (phy_tx) of their 1,667 ps period, and phy_rx inputs
may change at the arrival itself.

Units and data flow
-------------------

Each lane has three parts, one per clock domain.

.. list-table:: Lane units
   :header-rows: 1
   :widths: 22 14 64

   * - unit
     - clock
     - function
   * - receive path
     - rx_clk
     - Input register, elastic buffer that drops ALIGN and NOTIFY, primitive decode to a registered class with
       CONT handling, descrambler, CRC-32 check, write side of the receive frame FIFO, and the link_ok
       register of phy_rx_ready
   * - link and port layer
     - core_clk, gated
     - OPEN and CLOSE, collisions, SSP credit and ACK/NAK, SMP reservation, STP affiliation requests, SATA
       framing and R_RDY flow control, switching between SAS frames and tunnelled FISes, status pulses
   * - transmit path
     - tx_clk
     - Read side of the transmit frame FIFO, primitive insertion (ALIGN pairs, rate fill, CONT), CRC-32,
       scrambler, and an output register whose multiplexer selects HOLD or HOLDA directly
   * - link-state chain and clock gate
     - core_clk, ungated
     - Synchronizer of link_ok, four delay stages, the lane clock gate and the lane core reset register

The link and port layer serves a receive dword on even core_clk cycles and a transmit dword on odd ones, so
that a 1.2 GHz core keeps up with a 600 MHz dword stream each way. Its next connection and credit state is
computed in one cycle from the registered primitive class, with one-hot states and counters compared
against registered thresholds. The two frame FIFOs are flop based and cross rx_clk to core_clk and core_clk
to tx_clk. Their pointers use the middle 2N codes of a Gray sequence, so that every step, the wrap included,
changes one bit at any even depth N.

An incoming SSP OPEN waits in the answer state for a reservation, which passes through five registers: the
lane's wanted count, rxb_credit_req, the buffer's rxb_credit_ack, the lane's input register and its held
count. With room in the receive buffer, the answer is therefore decided 5 cycles after the lane enters that
state, or 6 when its last host frame was not SSP, because the connection's protocol, which sets the wanted
count, holds that frame's protocol through the first cycle in the state. The answer timer restarts in the
first cycle and its expiry is registered, so a timeout ends the wait no earlier than TIMEOUT + 2 cycles after
the entry, and the reservation wins at any TIMEOUT of 4 or more.

The OPEN decoder reports an OPEN three cycles after its EOAF. Until the OPEN has been answered or discarded,
also while it waits for the tracker or for room in the transmit FIFO, the link layer takes no received dword
behind it, so a primitive right behind an OPEN, a BREAK or an OPEN_REJECT among them, is acted on after it. The
receive FIFO holds those dwords meanwhile.

The lane's own OPEN is timed from its EOAF on phy_txL, not from its entry into the transmit FIFO, where it can
wait behind the tail of a frame of a slower connection. The transmit path reports the EOAF with a toggle that
crosses into core_clk through a two-flop synchronizer and a pulse register, and the answer timer stays in
restart while an OPEN written into the FIFO has not been reported. The BREAK that ends the wait then passes
through the state register, a transmit turn, the FIFO's pointer synchronizer, its output register, the slot
register and the bus register. With each synchronizer's phase of up to one cycle of its own clock, and tx_clk
at half the core_clk frequency, BREAK leaves phy_txL more than TIMEOUT + 12 and at most TIMEOUT + 14 + 3S
core_clk cycles after the EOAF. S is the slot spacing in core_clk cycles (2 at full rate, 4 at half rate), and
the bound includes the wait for a slot and an ALIGN pair that falls due first. At full rate and a TIMEOUT of
500 the window is 512 to 520 cycles. The testbench's errors run checks it on a full-rate lane with an empty FIFO
(514.3 cycles) and on a half-rate lane behind the tail of a slower frame (512.3 cycles, window 512 to 526), and
the reg_race run checks it on lanes 2 and 3 at full rate (512.3 cycles).

The wait for the answer to a frame or FIS counts from its EOF or SATA_EOF on phy_txL in the same way. The
transmit path returns a pulse at each frame end through the same kind of crossing, and the answer timer stays in
restart while a frame written into the FIFO has not ended on the wire, so neither the fill of a slower
connection nor a drive's HOLD counts against TIMEOUT.

.. list-table:: Top units
   :header-rows: 1
   :widths: 26 74

   * - unit
     - function
   * - receive buffer (four)
     - Writes dwords into its 256x128 SRAM four at a time, keeps frame boundaries and status, grants
       reservations, raises the watermark, closes a frame with the aborted status on link down, announces
       each word read into its head register and sends it when granted
   * - transmit buffer (four)
     - Captures the steering's beats, takes them two at a time into its 256x128 SRAM, feeds the lane dwords,
       returns credit per word, and discards everything on link down
   * - host receive arbiter
     - Counts each lane's ready words, grants them one SRAM word at a time, and sends the granted beats from
       its landing buffer onto m_axis, forwarding chunks as they arrive
   * - host transmit steering
     - Sends each s_axis beat to the lane that tdest names, and drops and counts frames for a lane that is down
   * - affiliation tracker
     - 256 device entries in two 256x64 SRAMs, one read-modify-write pipeline shared by four lanes, the
       register port and the stale-affiliation sweep
   * - register block
     - Register port, lane configuration, counters, interrupt and the 64-bit tracker staging register
   * - clock and reset unit
     - Buffer-region clock gate and its enable, and the top's reset synchronizers

Received dwords flow from phy_rxL through the lane's receive path and receive FIFO to the link layer, which
passes frame dwords on ``rxb_`` to the receive buffer. The buffer sends each word that the arbiter grants into
the arbiter's landing buffer, and the arbiter forwards it onto m_axis. Host beats flow
from s_axis through the steering into the transmit buffer, to the lane on ``txb_``, through the link layer and the
transmit FIFO to the transmit path and phy_txL. Requests to the tracker go on ``aff_``, configuration on ``cfg_``,
and events on ``sts_``.

The host receive stream carries the sum of four lanes. With maximum SSP frames, the framing, credit and ACK
primitives leave at most 7.85 bytes per cycle, against the specification's goal of 7.6, so the arbiter and
the SRAM ports must run without bubbles.

Clusters and the centre
~~~~~~~~~~~~~~~~~~~~~~~

The top is arranged by data flow. Each lane's cluster holds its receive and transmit buffers, their two SRAMs
and every register of both controllers, and stands above that lane. The centre holds the host receive arbiter,
the host transmit steering, the tracker with its two SRAMs, the register block and the clock and reset unit.
Every signal between a cluster and the centre leaves a flop on one side and enters a flop on the other, with at
most a load enable in front of the capture flop, so each crossing has a whole cycle for its wire. No decision
at one end waits on the other end in the same cycle.

.. list-table:: Crossings between a cluster L and the centre
   :header-rows: 1
   :widths: 18 40 42

   * - crossing
     - launch flop
     - capture flop
   * - word announce
     - u_rx_bufferL.read_stage1 (port word_ready)
     - u_host_rx_arbiter.ready_taken[L]
   * - grant
     - u_host_rx_arbiter.grant[L]
     - u_rx_bufferL.grant_taken
   * - receive beat
     - u_rx_bufferL.send_valid, head_low (port send_beat), send_last, send_upper, send_bad, send_lone
     - u_host_rx_arbiter.landed_valid[L], landed_beat[L], landed_last[L], landed_upper[L], landed_bad[L],
       landed_lone[L]
   * - receive level
     - u_rx_bufferL.level_words
     - u_reg_block.rx_level_taken[L]
   * - transmit beat
     - u_host_tx_steering.beat_valid[L], beat_data, beat_upper_valid, beat_last
     - u_tx_bufferL.beat_in_valid, beat_in_data, beat_in_upper, beat_in_last
   * - transmit credit
     - u_tx_bufferL.credit_return
     - u_host_tx_steering.credit_taken[L]
   * - transmit discard
     - u_tx_bufferL.discard_frame
     - u_reg_block.counter_event[L][8]
   * - empty flags
     - u_rx_bufferL.empty, u_tx_bufferL.empty
     - u_clock_reset.rx_empty_taken[L], u_clock_reset.tx_empty_taken[L]
   * - core reset
     - u_clock_reset.u_core_reset.second_stage
     - every register's synchronous reset, a gate in front of its flop like a load enable

The receive buffer prefetches one word at a time from its SRAM into its head register, as before, and
announces it with read_stage1, the cycle after the read issues. The arbiter counts each lane's announced words
that it has not yet granted (ready_words, 0 or 1, since a buffer issues its next read no earlier than the cycle
in which the head word's last beat moves to the send registers). It makes a word grant by flop, round robin from the lane after the last grant, when the stream
is enabled, no grant went out in the cycle before and the landing buffer has two free places. The count and
the announce captured in the same cycle both count, so a grant can leave two cycles after the announce, which
puts it at the buffer the cycle after the word reaches the head register. The buffer then sends the word from
its head register one beat per cycle: the low beat from head_low, then the high beat after head_high has moved
into head_low. A word whose frame ends in its first two dwords has one beat (send_lone). Word grants are at
least two cycles apart, so at most one beat lands in any cycle. In this section a grant is always the arbiter's
word grant, not a receive reservation or the tracker's aff_grant.

The landing buffer at the centre is shared by the four lanes and holds LANDING_BEATS = 7 beats, each with its
data, keep, last, user and lane. A landed beat goes into it the cycle after its capture, and the m_axis output
register takes its oldest beat whenever the output is free. Each grant reserves two places. A place is free again
when its beat leaves for the output register, or when a lone beat lands, for the place its word did not use. The
count of free places (landing_free) changes at the edge after either event. For a grant in cycle 3 of the table
below, the beats leave for the output register in cycles 7 and 8, their places show free in cycles 8 and 9, and
the next grant that needs both is decided in cycle 9 and goes out in cycle 10. Places come back 7 cycles after
the grant that held them, so with a grant every other cycle and two places each, 7 places keep m_axis at one
beat per cycle and 6 give at most 6 beats in 7 cycles (6.8 bytes a cycle on the workload, below the goal of
7.6).

.. list-table:: Receive word timing, in cycles after the read issues, with the landing buffer free
   :header-rows: 1

   * - cycle
     - event
   * - 1
     - read_stage1 (word announce)
   * - 2
     - ready_taken at the arbiter, grant decided
   * - 3
     - grant, and the word in the head register
   * - 4
     - grant_taken at the buffer
   * - 5, 6
     - send_valid with the low and the high beat
   * - 6, 7
     - landed_valid at the arbiter
   * - 7, 8
     - the beats in the landing buffer
   * - 8, 9
     - m_axis_tvalid with the beats

A received word therefore reaches m_axis four cycles later than in releases 1.0 to 1.2, 3.3 ns. The interface
document bounds no receive latency, so no port figure changes. A lane that is granted whenever it is ready sends
a word every five cycles (16 bytes), above its line rate of 2 bytes a cycle, and the four lanes together keep
the landing buffer fed at one beat a cycle.

The steering decides at s_axis itself. Its beat register, which launches the transmit beat, is loaded from
the port in the handshake cycle, with the lane's frame state and drop decision worked out from s_axis_tdest and
s_axis_tlast in that cycle. Each transmit buffer captures the beat bus in beat_in_valid, beat_in_data,
beat_in_upper and beat_in_last before any of its logic, so a beat reaches the buffer's logic two cycles after its
handshake, as it did through the steering's former input and beat registers. The steering's drop pulse, spent
word count and drop credit keep their cycles.

A transmit buffer raises credit_return in the cycle after it frees a word (two cycles after, in releases 1.0 to
1.2), and the steering captures it in credit_taken, so s_axis_credit still follows 4 cycles after the word is
freed. Every figure of the interface document's Credit timing section is therefore unchanged: a dropped word's
credit 3 cycles after its first beat, and a one-word frame's 10 or 11 cycles after its last beat. discard_frame
already entered a register of the register block with no logic in front of it and keeps its timing.

Junk after CONT
~~~~~~~~~~~~~~~

The transmit path takes the junk dwords that follow its CONT from a register of its own, of the same kind as
the frame scrambler (Ecrins-SPL interface, section Scrambler and CRC). The register is held at 0xFFFF while the
transmit path is in reset, which covers tx_rst_n and every link down of the lane, and frames never reseed it.
It steps by one dword in each slot that carries junk, and the dword sent is the output of the state after that
step. Junk dword n after a reset is therefore dword n of the scrambler sequence from 0xFFFF, where the first
dword of that sequence is dword 0, so the first three junk dwords are 0x1F26B368, 0xA508436C and 0x3452D354.
Slots that carry anything else, ALIGN pairs included, leave the register as it is, so the sequence runs on from
one CONT run to the next until the next reset. The reference model produces the same sequence.

The receive path discards every dword with k = 0 after CONT, whatever its value, also when it equals the data
of a primitive. The testbench compares every k = 0 dword that a lane sends after CONT with this sequence, and
its remote ends send junk in which every fifth dword carries the data of a primitive with k = 0.

Protocol references
~~~~~~~~~~~~~~~~~~~

The link layer follows the SATA link layer's division of work: framing with start and end primitives,
HOLD in both directions for flow control, CRC and scrambling of every frame dword (Design Choices for FPGA
based SoCs When Adding a SATA Storage, section 2.2, Link layer). The CRC is computed before scrambling, so
the SerDes's own CRC cannot be used (An Open-Source SATA Core for Virtex-4 FPGAs, section III.A, Physical
Layer Design). The link is up only when the SerDes reports the out-of-band sequence and speed negotiation
complete and the dwords aligned (SATA Host IP on Xilinx Kintex UltraScale+: Implementation, sections 3 and
4), which phy_rxL_ready carries. The polynomials, seeds, bit order and inversion are stated in the interface
document.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - reaches
   * - core_clk
     - 833 ps
     - chip PLL, north edge
     - every lane and the top
   * - tx_clk
     - 1667 ps
     - SerDes transmit PLL, south edge, spread spectrum
     - the transmit path of all four lanes
   * - rx_clk0 to rx_clk3
     - 1667 ps
     - recovered by lane L, south edge
     - the receive path of lane L

The clocks are asynchronous to each other. Every crossing is bounded with set_max_delay
-ignore_clock_latency and set_false_path -hold, and clock groups are never used, because a group removes the
bound. Setup uncertainty is 25 ps on core_clk and 50 ps on the others, and hold uncertainty 10 ps, in both
modes.

Each domain has its own reset, asserted asynchronously and released through a two-flop reset synchronizer.
Every other register resets synchronously, because ASAP7 has no scan flop with an asynchronous reset. A
dual-clock FIFO is reset as one unit. Each side is reset by its own domain's reset and the lane's link-down
reset, through a reset synchronizer of its own, and learns of a reset of the other side from that side's active
flag, which crosses through a two-flop synchronizer. Neither side moves data until both are active again, and
write_ready and read_valid come from registers on the side that reads them, so no reset reaches the logic of
another domain except through a synchronizer. tx_rst_n
serves all four lanes, so each lane derives a transmit-path reset of its own from its link-down reset.

The link-state chain is the link_ok register (rx_clk), a two-flop synchronizer into core_clk, and four delay
stages. cfg_enable and the synchronized transmit reset are combined in the delay stages. The last stage is
the lane gate's enable and link_up. The lane core reset is a gated register set while either end of the
chain shows the link down, so on link down the reset is asserted while the gate stays open four more cycles,
and on link up the gate opens before the reset is released. core_rst_n presets the chain to 1 and sets the
reset register, so a lane whose link is down at reset is reset and then closes its gate through the normal
sequence.

Link state cycles
~~~~~~~~~~~~~~~~~

From cfg_enable on, the chain is synchronous to core_clk, so a change of the enable bit reaches link_up in a
fixed number of cycles. LANE_STATUS bit 0 is link_up registered once in the register block, and a read takes
its value in the cycle before its reg_ack. Cycles below are counted on core_clk from the edge at which reg_ack
rises.

.. list-table:: Link state after each event
   :header-rows: 1
   :widths: 26 36 38

   * - event
     - link_up
     - seen at the register port
   * - LANE_CTRL write that sets or clears enable, with phy_rxL_ready held at 1
     - changes at the fifth edge after the write's reg_ack rises
     - a LANE_STATUS read whose reg_ack rises 7 or more cycles after the write's shows the new level, an
       earlier read the old one
   * - core_rst_n released
     - held at 1 until the lane's core reset synchronizer releases, then falls at the fourth edge after it,
       because cfg_enable is 0 after reset
     - inside the hold-off, so no read can see it. LANE_STATUS reads 0 after the hold-off until enable is set
   * - phy_rxL_ready low, rx_rst_nL or tx_rst_n
     - falls after the link_ok register and the two-flop synchronizer, within the bound of the interface
       document
     - no fixed cycle, because the synchronizer adds up to one cycle of phase

The testbench checks the first row on every lane, with reads on both sides of the seventh cycle after the write
for each direction, and the second row after its core reset in mid-traffic.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - at their periods
   * - shift
     - 1
     - 1
     - every clock at 10 ns

In shift mode test_mode holds every clock gate open and every reset synchronizer released.

Clock plan
~~~~~~~~~~

core_clk enters at the centre of the north edge and feeds a planned trunk, an H-tree on M6 and M7 with double
width and spacing, to four equal taps at the lane clock pins and to taps in the top. Each lane clock pin sits
at the centre of the lane's north edge. From the clock pin at (277.7, 157.1) to lane 0's pin at (70.3, 57.5) the
path is 207 um across and about 100 um down, about 300 um. Trunk buffers and the five clock gates are LVT,
and each gate drives at most 12 fF. The trunk as built, with its measured tap latencies, is described in the
core_clk trunk document.

Each lane has one gate, beside its core_clk pin, closed while its link is down. Only the link-state chain
stays on the ungated side. The buffer region (the eight frame buffers and their controllers) has one gate,
closed only when every link is down and every buffer is empty. The tracker, register block, host stream logic
and the buffer gate's enable are ungated.

Each gate latches its enable while core_clk is low, and the enable comes straight from a flop. A core_clk edge
therefore passes a gate exactly when the gate's enable or test_mode was 1 in the cycle before that edge.

- The lane gate's enable is the last of the four delay stages. When the first stage registers link down (the
  synchronized link_ok low, or cfg_enable 0) at a core_clk edge, the gate passes the next three edges and holds
  back the fourth and every later one. Once the first stage registers the link up again, edges pass from the
  fourth edge after it. core_rst_n presets the stages to 1, which opens the gate from the second edge after
  core_rst_n is asserted.
- The buffer gate's enable register samples the closing condition: no lane link up, every receive and transmit
  buffer empty and no beat in the host transmit steering. The edge after the one at which the register sees the
  condition is held back, and edges pass again from the edge after the one at which it sees the condition end.
  core_rst_n sets the register, so it opens this gate in the same way. Since the empty flags are captured at
  the centre before the enable reads them, the steering counts as busy from the handshake of a beat that it
  forwards until two cycles after the beat leaves its beat register, and a link_up counts for one cycle more
  than it lasts (see Signals leaving gated regions).

Assertions in the gate and in both enable blocks check these rules at every edge of every testbench run.
Synthesis ignores them.

.. list-table:: Clock budgets
   :header-rows: 1

   * - segment
     - budget
     - target
   * - core_clk port to each lane clock pin
     - 175 ps, the four within 15 ps
     -
   * - port to each gate output
     - 230 ps
     - 260 ps
   * - gate output to its sinks
     - 320 ps
     -
   * - port to any core_clk sink
     - 555 ps
     - 595 ps
   * - skew over all core_clk sinks, both levels
     - 80 ps
     - 100 ps
   * - tx_clk port to any sink, and skew
     - 550 ps, 80 ps
     - 595 ps, 100 ps
   * - rx_clkL port to any sink, and skew
     - 310 ps, 60 ps
     - 350 ps, 80 ps

The core_clk figures add up as 230 ps to the gate output plus 320 ps below it, about 550 ps, within the 555 ps
budget and 40 ps inside the target. An RVT trunk was estimated at 258 to 262 ps to the gate output, 271 to
277 ps with the 5% derate, which is why the trunk is LVT.

A gate enable is launched by a leaf flop at about 555 ps and checked at the gate's clock pin at about 180 ps
of the next cycle. With the 5% derate the window is 833 + 171 - 583 ps, less 70 ps of enable setup and
25 ps of uncertainty, or about 326 ps. After about 70 ps of clock-to-output about 250 ps are left for the
wire, so each enable comes straight from the chain's last flop, placed beside its gate.

The fakeram inputs need 50 ps of hold at every corner. Each SRAM clock pin takes its clock from a buffer of its
own, fed two tree levels above its controller's flops, so that its 1,252 inputs (data, address, write and chip
enables) need few hold buffers. The buffer and the 25 fF pin cost about as much as the two levels, so some SRAM
clocks still arrive with their writers rather than ahead of them. Once the trees are timed, an SRAM whose clock
arrives less than 30 ps before the earliest flop that writes it is therefore fed one level higher. A flop gives
its data about 35 ps after its clock at the fast corner, so a 30 ps lead leaves most inputs inside the 50 ps
of hold. Feeding higher still would load the upper tree nets with the SRAM branches and delay the whole gated
tree. A move is taken back where the SRAM would then come more than 45 ps ahead of the gated tree's leaves,
because routed SRAM clocks arrive 25 to 42 ps earlier than their placement estimates and the SRAM clock pins
count in the 100 ps of core_clk skew. With the outer clusters at the die's ends the gated tree's latest leaves
come about 30 ps behind its mean, so an SRAM whose clock is still estimated more than 25 ps ahead of that mean
is fed one level lower instead, from the net above the leaf buffer nearest it. This trades hold margin on its
inputs for skew (run record Quad arranged by data flow, Core clock skew). The hold buffers that remain on SRAM
inputs are counted in the top's size (run record Area recovery).

Signals leaving gated regions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ungated logic samples a gated region's outputs at every core_clk edge, so a gate may hold back an edge only while
those outputs are steady and nothing arrives that the region must take. The enable registered at edge e from the
condition in cycle e-1 (the cycle that ends at edge e) decides edge e+1. The buffer region's empty flags are
registers, and the clock and reset unit captures them before the enable reads them, so state that a flag counts
in cycle s keeps the gate open from edge s+4 on. Whatever the region must take at an earlier edge, or must still
clear after its state is idle, is covered by another term of the enable. The steering's busy covers the handshake
cycle of a forwarded beat, its beat register cycle and the two cycles after it. A lane's link_up counts in the
cycle it is 1 and, through link_up_taken in the clock and reset unit, in the cycle after, so a link_up of 1 in
cycle c keeps edges c+1 to c+2 passing. A lane gives the receive buffer its last dword no later than two cycles
before link_up falls (cycle x-2 for link_up first 0 in cycle x), so link_up covers edges up to x+2 and the state
of that dword, from cycle x-1, covers edges from x+3 on.

.. list-table:: Signals leaving gated regions
   :header-rows: 1
   :widths: 13 22 17 48

   * - source
     - signals
     - destinations
     - why no edge is held back while it matters
   * - receive buffer
     - word_ready (read_stage1)
     - host receive arbiter (ready_taken)
     - A one-cycle pulse in the cycle after a read issues. The word was counted in words_stored from the cycle
       after its last dword arrived, at least one cycle before the pulse, and then in the read stages and the
       head register. A dword that arrived in cycle t gives the pulse in cycle t+2 at the earliest, when link_up
       or the stored word keeps the edge that clears it passing, as above. The arbiter counts it once, in
       ready_taken, which is ungated.
   * - receive buffer
     - send_valid, send_beat, send_last, send_upper, send_bad, send_lone
     - host receive arbiter (landed registers)
     - send_valid is 1 for exactly the beats of a granted word. The word sits in the head register, which the
       empty flag counts, from before the grant arrives until the cycle before its last beat is sent, so the gate
       has seen the buffer busy for at least three cycles at the edge that ends each beat. The flag also counts
       grant_taken and send_valid, which head_valid already covers. A beat is therefore captured once and never repeated. The landed registers and the landing
       buffer are ungated.
   * - receive buffer
     - rxb_credit_ack, rxb_hold
     - lane
     - rxb_credit_ack lasts one cycle and needs link_up and rxb_credit_req in the cycle before it, so the buffer
       gate passes the edge that clears it and the lane gate the edge that takes it. The lane's link reset clears
       rxb_credit_req at the edge before link_up falls, and on link down both ends drop their reservations.
       rxb_hold is a level registered with the empty flag from the same state, so it is 0 while the gate is closed.
   * - receive buffer
     - level_words
     - register block (rx_level_taken, RX_LEVEL)
     - A level registered with the empty flag from the same state, so it reads 0 while the gate is closed.
   * - receive and transmit buffers
     - empty
     - clock and reset unit (rx_empty_taken, tx_empty_taken)
     - They are the gate's own inputs and hold 1 while it is closed. That stays true because every input that
       could change the region opens the gate first: a host beat through the steering's busy, a grant only for a
       word that the buffer holds, and a lane's dword or request through link_up, which is 1 in the cycle before
       any lane output changes.
   * - transmit buffer
     - credit_return, discard_frame
     - host transmit steering (credit_taken), register block (counter_event, TX_DISCARD and its interrupt)
     - One-cycle pulses per word and per frame from credit_due and discard_due, which grow from words and frames
       held, from a freed word, or from a beat taken while the link is down. A beat in beat_in_valid in cycle k
       was in the steering's beat register in cycle k-1 and accepted at s_axis in cycle k-2, and the steering's
       busy covers cycles k-2 to k+1, so edges k to k+3 pass. The empty flag counts beat_in_valid and all held
       state, which keeps edges from k+4 on passing, and it counts the pulses and their counters, so the edge that
       ends the last pulse passes too (DR-26, ECO 1).
   * - transmit buffer
     - txb_valid, txb_data, txb_sof, txb_eof
     - lane, which answers with txb_ready
     - The buffer reads only while link_up is 1 and clears txb_valid at the first edge after link_up falls, so
       txb_valid is 1 only after a cycle with link_up 1, which makes the buffer gate pass the next edge. The lane
       takes a dword with its registered txb_ready, which its link reset clears at the edge before link_up falls.
   * - host receive arbiter, host transmit steering (ungated, into the region)
     - grant, beat_valid, beat_data, beat_upper_valid, beat_last
     - receive buffer (grant_taken), transmit buffer (beat_in registers)
     - A grant goes only to a lane whose word has been announced and not yet granted, and that word keeps the
       buffer non-empty from at least three cycles before the grant until its last beat is sent, so the edge that
       captures the grant passes. A beat is covered by the steering's busy as above. An assertion in the top
       (crossing_edges_pass) checks at every edge of every testbench run that the buffer gate passes each edge at
       which a grant, a beat, a word announce, a sent beat, a credit or a discard pulse is 1 on a crossing.
   * - lane core
     - rxb_valid, rxb_data, rxb_sof, rxb_eof, rxb_status, rxb_proto, rxb_dev, rxb_credit_req,
       rxb_credit_release, txb_ready
     - receive and transmit buffers, register block (bad-frame event from rxb_valid, rxb_eof and rxb_status)
     - A lane output changes only at an edge that the lane gate passes, after a cycle with link_up 1, and that
       cycle also makes the buffer gate pass the next edge, where the buffers and the register block take it. The
       lane core reset register is loaded from the first delay stage, three stages ahead of link_up, so the core
       takes its link reset at the edge at which link_up falls and the one before, and every valid, request,
       ready and pulse is 0 while the gate is closed. No dword therefore reaches a receive buffer in the cycle
       before its link_up falls, which the buffer's empty flag does not count.
   * - lane core
     - aff_req, aff_op, aff_dev
     - affiliation tracker
     - aff_req is held until aff_ack and dropped at the lane edge after it, which passes while link_up is 1. The
       tracker looks at the lane's request again two cycles after aff_ack, when it samples aff_req from the cycle
       after the answer. The link reset clears aff_req at the edge before link_up falls, and the tracker cancels a
       request whose lane's link_up fell (Ecrins-SPL interface, section Lane handshakes).
   * - lane core, transmit path core side
     - sts_frame_rx, sts_crc_err, sts_open_reject, sts_abort, sts_invalid, sts_fail, sts_frame_tx, sts_hold_tx,
       and the levels sts_fail_reason, sts_fail_dev, sts_state
     - register block (counters, LANE_FAIL, LANE_STATUS, interrupt)
     - Each pulse is a register loaded at every edge, so it lasts one cycle while link_up keeps the next edge
       passing. The link reset clears the pulses at the edge before link_up falls, the transmit path's through
       its core-side reset synchronizer, so no pulse is left to be counted twice. The levels are steady while
       the gate is closed.
   * - lane core reset register
     - link_reset_n
     - receive path and receive FIFO write side (rx_clk), transmit path and transmit FIFO read side (tx_clk),
       through their reset synchronizers
     - It falls two edges before link_up, so it is 0 when the gate closes and holds both sides in reset for the
       whole closure. It rises at the first edge that the gate passes after link_up rises. When the first delay
       stage sees the link down for only one or two cycles, it is 1 again before the gate closes, and both sides
       then stay in reset through their own synchronizers while link_up is 0.
   * - receive FIFO read side, transmit FIFO write side
     - read_code and read_active into rx_clk, write_code, write_active and the storage into tx_clk
     - the other side of each FIFO
     - Each FIFO is reset as one unit on link_reset_n. The gated side takes its synchronous reset at the edges
       before the gate closes, so its code and active flag are 0 while the other side is held in reset, and
       neither side moves data until both have announced themselves active again.
   * - lane core
     - receive_smp, hold_request, break_flush
     - two-flop synchronizers into rx_clk and tx_clk
     - Levels that the link reset clears before the gate closes, while their readers are held in reset.
   * - lane core reset synchronizer
     - the lane's core reset
     - link_ok synchronizer and the four delay stages
     - core_rst_n asserts it without a clock edge, and while it is low the delay stages are preset to 1. The gate
       then passes every edge from the second after core_rst_n is asserted, so the synchronizer gets the two edges
       it needs to release.

link_up itself is the last delay stage, on the ungated side, and no port of the quad is driven from a gated
register.

Floorplan
---------

The lane's outline is set from the finished lane so that utilisation is 58%. With FRAME_FIFO_DEPTH at 32 the
lane finishes with about 17,000 cells and 3,100 um2 of cells and taps, which needs about 5,400 um2 of core. The
core is 2,233 sites by 166 rows of 0.27 um, 120.582 by 44.82 um, and the lane is 120.798 by 44.82 um
(5,414.2 um2), with 0.108 um at its west and east edges so that the rails stop short of the edge and the supply
pins stay on M5. Width and height are split so that four lanes side by side, under the quad's fixed bands, keep
the outline near 3.5 to 1.

.. list-table:: Outline, from the south edge
   :header-rows: 1

   * - band
     - height
     - content
   * - port strip
     - 3.24 um
     - rows for the top's buffers on the SerDes ports
   * - lanes
     - 44.82 um
     - u_lane0 to u_lane3 from west to east, in SerDes order
   * - spine channel
     - 8.1 um
     - core_clk and tx_clk spines
   * - buffer band
     - 84 um
     - each lane's two SRAMs and their controllers above that lane, tracker SRAMs at the centre
   * - north strip
     - 7.53 um
     - host stream and register port buffers, pin access
   * - total
     - 147.69 um (547 rows)
     -

The width is four lanes of 120.798 um, three channels of 7.99 um and two edge margins of 5.18 um, which is
517.536 um. The outline is therefore 517.536 by 147.69 um, 3.50 to 1, and 76,435 um2. Channels stay at
12 um or less.

.. list-table:: Macros
   :header-rows: 1

   * - memory
     - macro
     - size
     - count
     - place
   * - receive frame buffer
     - fakeram_256x128
     - 16.72 x 84 um
     - 4
     - west end of its lane's column (lanes 0, 1, 3), or 40 um west of the transmit buffer (lane 2), mirrored
       so its pins face east
   * - transmit frame buffer
     - fakeram_256x128
     - 16.72 x 84 um
     - 4
     - east end of its lane's column (lanes 0, 2, 3), or 40 um east of the receive buffer (lane 1), pins
       facing west
   * - tracker address and state
     - fakeram_256x64
     - 16.72 x 42 um
     - 2
     - stacked at the centre of the buffer band, between lanes 1 and 2

The SRAMs stand upright, because their 84 um height fills the buffer band and their pins lie on one long
edge on M4. Each lane's two buffer SRAMs face each other across the room for that lane's cluster: 79 um for
the outer lanes, whose pairs stand at their columns' ends, and 40 um (inner_cluster_width) for lanes 1 and 2,
whose pairs stand on their columns' outer sides. The centre then has the middle of the band, about 95 um
between lane 1's transmit SRAM and lane 2's receive SRAM, with the tracker pair at the die's centre. The
buffer band is sparsely used, because the aspect ratio and the SRAM height set it.

Each lane's cluster stands between its two SRAMs, above the lane, and the centre lies between the clusters
under the host and register pins. The floorplan script finds each cluster's cells by query: the registers
named under u_rx_bufferL and u_tx_bufferL, then every logic cell whose nets reach only that cluster's cells and
SRAMs, over three passes (about 3,400 cells a cluster), and writes them to clusters.txt. The clusters of lanes 0
and 3 are held in regions between their SRAMs (75 um wide, inside the halos), because with the placer alone they drifted about
100 um toward the centre. The inner clusters need no region: their SRAMs face each other across 40 um and the
placer keeps their cells there. Held in regions that narrow, the inner clusters left no room for the repair
buffers their nets needed, which then stood outside, and the quad lost 10% of wire length in legalisation and
missed setup by 190 ps at placement (run record Quad arranged by data flow). Every crossing between a cluster and
the centre is registered at both ends, so the long nets left are those crossings, each with a whole cycle of wire,
and the register block's configuration and status to the lanes.

Spare cells
~~~~~~~~~~~

Each level holds about 1% of its placed cells as spare cells for a metal-only change, in groups of one NAND2,
NOR2, INV, BUF, AND2, OR2, AOI21 and OAI21 and one flop, spread on a regular grid over the standard-cell area
after global placement, with two TIELO and one TIEHI cell, so that no two inputs of one cell share a tie net.
Their outputs are open, and they are kept from repair and resizing. The flop's D is tied and its clock is on
core_clk, behind the lane gate in a lane and on the top tap in the quad, so a change needs no clock route. The
grid is 6 by 3 points in a lane (18 groups, 216 cells) and 12 by 9 in the quad, where points on the lanes and
SRAMs take no group (32 groups, 384 cells). They are counted apart from the function's cells, the spare flops are
off the scan chains, and the scan check names them with that reason. Sign-off's checks take them with no entry
of their own. The integration notes say how a change uses them.

The SerDes buses and the rx and tx clocks are on the south edge in lane order from west to east. The host
streams, the register port and core_clk are on the north edge, centred. Each top port meets a buffer before
any lane pin. A lane has ``phy_rx_`` and ``phy_tx_`` on its south edge and every other port on its north edge.

Power
-----

Each lane has M1 and M2 rails and straps up to M5, and its supply pins are its M5 straps. The top has an M6
and M7 mesh over everything, M5 straps over the SRAMs to reach their M4 supply pins, and M6 straps over the
lanes at a pitch of 12 um or less that connect down to the lanes' M5. The lane's own drop analysis feeds its
M5 straps only where those M6 straps cross them, so that the drop along M5 is counted at the lane level.

Static drop is held to 1% inside a lane and 2% in the top, 3% together, because the drops of the two levels
add. The SRAMs count 3 mW each for the eight 256x128 and 1.5 mW each for the two 256x64, 27 mW in all.

Scan
----

Each level swaps its flops for scan flops after the floorplan and stitches chains by location after global
placement. A chain never crosses a clock domain.

.. list-table:: Chains
   :header-rows: 1

   * - level
     - scan_in and scan_out bits
     - chains
   * - spl_lane
     - [5:0]
     - [3:0] core_clk, [4] tx_clk, [5] rx_clk
   * - ecrins_spl
     - [8:0]
     - [3:0] core_clk, [4] tx_clk, [8:5] rx_clk0 to rx_clk3

At the top, top chain i of core_clk runs through the top's own core_clk segment i and chain i of every lane,
with a lockup latch at each join. The tx_clk chain runs through the top's tx_clk flops and the four lanes'
tx_clk chains. Each lane's rx_clk chain keeps a port pair of its own with the top's rx_clkL flops. scan_en
gets a buffer tree.

HOLD budget
-----------

A receive buffer passing its watermark must put HOLD on the transmit bus within 10 tx_clk cycles, because the
watermark leaves room for no more. The request bypasses the link layer and the transmit FIFO.

.. list-table::
   :header-rows: 1

   * - step
     - tx_clk cycles
   * - watermark register in the receive buffer, counting every dword accepted, the assembly register
       included, then the lane's rxb_hold input
     - 0.5 (one core_clk cycle)
   * - qualifier register in the lane (an STP or SATA FIS is being received)
     - 0.5
   * - two-flop synchronizer into tx_clk, with up to one cycle of phase
     - 3
   * - slot decision register of the transmit path
     - 1
   * - HOLD selected into the output register
     - 1
   * - the second dword of an ALIGN pair already begun
     - up to 2
   * - total
     - 8, within 10

At a lower rate the same path is held to 10 slots, because the reserve is counted in dwords. At quarter rate
the path is ready within 2 slots, waits at most one slot, and may meet an ALIGN pair, 5 slots in all. In a
rate-filled connection the bound is counted in groups of slots, and the first group of each block of 256
slots, which carries the ALIGN pair and nothing else, can add one group. The
lane's receive FIFO has a watermark of its own, which reaches HOLD through its own synchronizer from rx_clk.

A HOLD received from the remote end is synchronized from the receive path straight into tx_clk. The transmit
path then stops reading its FIFO and sends HOLDA within SATA's 20 dwords, which the FIFO's depth alone would
exceed. At full rate the FIS stops about 7 dwords after the HOLD arrives.

The watermark leaves 32 words (128 dwords) of room. The dwords that can arrive after it is raised are 10 for
the HOLD path, 20 that the remote end may send after HOLD, up to 40 in the lane's receive path (the FIFO at
its depth of 32 and the pipeline) and 40 for the round trip through the SerDes and the channel,
110 dwords in all.

Sizing
------

FRAME_FIFO_DEPTH is the depth of both frame FIFOs of a lane and the knob that moves the lane's size most. It
may be set, by its default value only, to any even value from 24 to 48. Below 24 a lane cannot hold full
rate. The receive FIFO must absorb the backlog of a centre-spread spectrum half-period on rx_clk, about 12
dwords at 2,300 ppm, and the round trip of its pointers through the two synchronizers. Both needs are met at
24, so the depth is set to 32, as planned, which leaves room for both and keeps the HOLD reserve in hand (see
`HOLD budget`_). A receive entry holds 47 bits and a transmit entry 40, so each step of two entries changes the
lane by about 325 cells. No logic is added to bring the lane to the 24,000 cells first estimated for it.

The lane synthesizes to 16,973 cells and the top to 28,355 cells of its own (`make lane-synth`,
`make top-synth`). ``scripts/size_breakdown.py`` counts them by unit, giving each logic cell the unit of the
nearest register or SRAM that it feeds (``--level lane`` for the lane). The scan stage then takes most
register output inverters into their readers (see below), and the last columns count the netlist that the
stage writes beside its database (``build/LEVEL/2_scan/LEVEL_absorbed.v``).

.. list-table:: Lane cells by unit
   :header-rows: 1

   * - unit
     - flops
     - output inverters
     - logic
     - synthesized
     - output inverters after the scan stage
     - cells after the scan stage
   * - receive frame FIFO
     - 1,688
     - 499
     - 2,623
     - 4,810
     - 335
     - 4,657
   * - receive path
     - 260
     - 175
     - 926
     - 1,361
     - 175
     - 1,352
   * - transmit frame FIFO
     - 1,457
     - 1,226
     - 2,468
     - 5,151
     - 259
     - 4,213
   * - transmit path
     - 296
     - 232
     - 1,464
     - 1,992
     - 232
     - 1,991
   * - link and port layer
     - 845
     - 603
     - 2,172
     - 3,620
     - 585
     - 3,626
   * - link state and glue
     - 13
     - 6
     - 20
     - 39
     - 6
     - 41
   * - total
     - 4,559
     - 2,741
     - 9,673
     - 16,973
     - 1,592
     - 15,880

.. list-table:: Top cells by unit (release 1.3 RTL)
   :header-rows: 1

   * - unit
     - flops
     - output inverters
     - logic
     - synthesized
     - output inverters after the scan stage
     - cells after the scan stage
   * - receive buffers (four)
     - 1,940
     - 1,605
     - 3,532
     - 7,077
     - 1,597
     - 7,075
   * - transmit buffers (four)
     - 2,112
     - 1,821
     - 4,236
     - 8,169
     - 1,806
     - 8,159
   * - affiliation tracker
     - 673
     - 624
     - 1,120
     - 2,417
     - 605
     - 2,398
   * - register block
     - 1,804
     - 1,523
     - 4,337
     - 7,664
     - 1,220
     - 7,392
   * - host receive arbiter
     - 864
     - 378
     - 1,142
     - 2,384
     - 98
     - 2,050
   * - host transmit steering
     - 181
     - 111
     - 257
     - 549
     - 111
     - 549
   * - clock and reset, glue
     - 16
     - 3
     - 76
     - 95
     - 3
     - 152
   * - total
     - 7,590
     - 6,065
     - 14,700
     - 28,355
     - 5,440
     - 27,775

Release 1.1's RTL synthesized to 26,653 cells (6,591 flops). The cluster arrangement adds the crossing
registers and the landing buffer and takes out the arbiter's skid register and the steering's input register. The plan was about 960
flops more: 276 landed bits and 483 landing-buffer bits (7 beats) at the arbiter, 268 beat_in bits in the transmit
buffers, 44 level and empty captures, and a few grant, announce and send flags, less 70 skid and 67 input
register bits. At two cells a plain capture bit and three an enabled bit, with the counters, that is about
2,100 cells. With the landing buffer at 7 beats the top synthesizes to 28,355 cells by the table above, 1,702
more than release 1.1 and within its ceiling of 30,000, with 999 more flops. The placed cells over all levels
are held to 122,000 or fewer, spare cells aside, and the quad's setup repair buffers to 5,729 or fewer, half of release 1.1's.

The first estimate of 15,000 for the top was low for two reasons. The flops and logic alone come to 20,757
cells, with about 2.1 logic cells for each register, most of them in the frame buffers' SRAM staging and the
register block's per-lane counters and status. The estimate also left out the inverter beside most flops.

Synthesis maps every register to a flop with only an inverted output (DFFHQN), because the kit's scan flop
(SDFH) has only QN and the scan swap replaces one with the other in place, and every register keeps its
polarity by name so that sign-off can pair it with the RTL. A register that logic reads in its true value
therefore gets an inverter on QN. Synthesis maps the logic before it maps the registers, so it never sees
that QN is free and the true value costs a cell. Most of these readers are the hold multiplexers of enabled
registers (``q & ~e | d & e``), above all the 2,784 storage bits of a lane's two frame FIFOs.

The scan stage (``flow/common/absorb_inverters.tcl``) removes such an inverter wherever every cell that reads
it is an AND-OR or OR-AND gate with an inverting twin of the same pins (AND2, OR2, AO21, AO22, OA21, OA22,
and AO32 with two equal inputs). Each reader becomes its twin with every input complemented: QN for the
register, and for each other input a net that already holds its complement or one new inverter. A register
is taken only if each new inverter it needs is shared with another register, which holds for the FIFO
storage, whose selects and write data are shared by whole rows and columns. The function of every net stays
the same, registers keep their names and polarity, and the placed netlist is proved equal to the RTL. On the
lane this removes 1,186 inverters for 93 new ones. The top gains less (360 for 73), because most of its
readers are AO32 gates with three different inputs in one product, whose twin exists only in a drive
strength that the flow bars, or have inputs of their own (SRAM read data) with no complement to share.

Verification
------------

The link protocol is model-checked before the link layer's RTL, in two Murphi models run by make model. Their
results and the decisions they forced are in the protocol check document. A
Python reference model follows the interface document and has a self-test (python3 model/selftest.py). The
frame FIFO has a unit test at every even depth from 24 to 48.

The top-level testbench is written from the interface document alone, by someone other than the RTL's author,
and tests the lanes where they stand. It has at most twelve runs.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - workload
     - Maximum-size SSP frames both ways on all four lanes. Prints FIGURE host_bytes_per_cycle (the lower
       direction's bytes per core_clk cycle at the host streams, goal 7.6) and gives the activity for power
   * - sata_hold
     - Native SATA with HOLD both ways, the 10-cycle HOLD and 20-dword HOLDA bounds asserted, watermark
       crossings aligned with ALIGN insertion
   * - stp
     - STP through an expander model, affiliation, two lanes on one device, owner link loss
   * - smp
     - SMP with m_axis stalled and the receive buffer nearly full
   * - errors
     - CRC errors, NAK, R_ERR, OPEN_REJECT reasons, invalid characters, BREAK, timeouts, OPEN collisions
   * - link_updown
     - Link down mid-frame in each direction, then clean frames and full credit, reset order at the gate, and
       the exact cycles of link_up and of credit pulses around enable changes on every lane
   * - resets
     - Each reset alone in mid-traffic, with a register access and a host beat in the first cycle after it
   * - stall
     - One lane held by HOLD or credit while the others keep full rate
   * - quarter_rate
     - Native SATA at quarter rate and an STP connection slower than the link, with rate fill
   * - reg_race
     - Register writes of tracker entries racing lane claims and look-ups on the same device
   * - spread
     - rx_clk with centre-spread spectrum at full rate
   * - link_drop
     - The last live link dropped at each cycle offset around a descriptor's handshake on each lane, with the
       host's credit words and the TX_DISCARD and STEER_DROP counts checked for every frame

Runs that the locked testbench does not hold are in a bench of their own in ``tests/dataflow``, which reuses
the testbench's models, adds scripted receive dwords in place of a remote end's, and judges at the quad's ports.
CI runs every run at RTL (``make dataflow-bench``, ``make dataflow-link``), and ``make checks`` runs rx_drop on
the final netlists as well (``make dataflow-bench-netlist``).

.. list-table:: Data-flow bench runs
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - rx_drop
     - On each lane in turn, with the other links down, the link drops while granted words are in flight to
       the landing buffer, at each cycle offset across a grant. Every frame reaches m_axis whole, or ended
       with tuser set as the interface document's Link down and link up section says, with no beat repeated or
       lost, and the lane's reservations and the host's transmit credit are counted exactly.
   * - link_timers
     - The idle-close and answer timers and the STP affiliation after a close-bit FIS: an OPEN answered just
       under, just over and well past IDLE_CLOSE, an incoming connection of long frames with valid gaps, a
       frame and two FISes answered at once after a slow fill or a drive's HOLD at TIMEOUT 300, a close-bit FIS
       sent in the device's own connection, and one answered with R_ERR.
   * - link_order
     - Received dwords acted on in their order: a SATA start primitive followed by another, OPENs that cross
       with OPEN_REJECT, OPEN_ACCEPT or BREAK right behind the target's EOAF, BREAK right after an incoming
       OPEN, and BREAK into a frame sent at a slower connection rate, into STP and SMP connections and right
       after an ACK.
   * - link_start
     - The transmit slots from link up on native SATA and SAS lanes at every rate, and each lane's receive reset
       and tx_rst_n asserted at four points inside a core_clk cycle in mid-traffic, then recovery. At RTL an
       assertion checks that the link layer's FIFO handshakes change only at core_clk edges.
   * - link_break
     - BREAK right after OPEN_ACCEPT in SSP and STP connections slower than the lane, with every transmit slot
       judged against the rate fill up to the lane's BREAK, and a target's CLOSE and BREAK that cross the
       lane's CLOSE while the OPEN for the next frame is queued or on its way, on lanes at every rate.
