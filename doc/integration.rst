Ecrins-SPL integration notes
============================

Ecrins-SPL is one quad of a SAS and SATA initiator link and port layer, a hard block of 555.3 by 157.14 um
in ASAP7 with four hardened lanes and ten SRAMs. The storage controller places four quads for its 16 ports,
each between a four-lane SerDes on its south side and the protocol engine on its north side. These notes tell
you what the block expects from its neighbours and what is delivered. The ports, registers and protocol are
specified in the interface document (Ecrins-SPL interface), and the design in the specification
(Ecrins-SPL specification).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - pin
     - insertion and skew inside the block
   * - core_clk
     - 833 ps
     - chip PLL
     - north edge, centre
     - at most 595 ps to every sink, skew 100 ps
   * - tx_clk
     - 1667 ps
     - SerDes transmit PLL, spread spectrum allowed
     - south edge
     - at most 595 ps, skew 100 ps
   * - rx_clk0 to rx_clk3
     - 1667 ps
     - recovered by SerDes lane L
     - south edge, at lane L
     - at most 350 ps, skew 80 ps

All clocks are asynchronous to each other, and the block synchronizes every crossing itself. core_clk's
insertion is capped so that you can balance it with the host-stream neighbours. Budgets on the ports count
from the mean clock arrival at the port registers. In scan shift every clock runs at 10 ns.

Resets
------

Each of core_rst_n, tx_rst_n and rx_rst_n0 to rx_rst_n3 is active low and may be asserted at any time,
asynchronously. Release it synchronously or not, because the block synchronizes each release in its own
domain. There is no required order between the resets. Assert all of them at power-up while the clocks run,
for at least four cycles of the slowest clock.

After core_rst_n is released, the host and register ports stay held off for at most 264 core_clk cycles while
the tracker clears its entries. Every lane then starts disabled. The host must take its transmit credit as
256 words per lane after each core reset. tx_rst_n takes all four lanes down while it is asserted, and
rx_rst_nL takes lane L down. The interface document states what each reset alone does.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south
     - phy_rxL and phy_txL buses in lane order from west to east, rx_clk0 to rx_clk3 with their lanes,
       tx_clk, tx_rst_n, rx_rst_n0 to rx_rst_n3
   * - north, centred
     - core_clk, core_rst_n, m_axis, s_axis, the register port, test_mode, scan_en, scan_in and scan_out

Every port meets a buffer inside the block before any lane pin. The block routes on layers up to M7.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block
     - left inside the block
   * - phy_rxL_* inputs
     - rx_clkL
     - 750 ps (data valid at the pins 750 ps after the clock)
     - 917 ps
   * - phy_txL_* outputs
     - tx_clk
     - 830 ps
     - 837 ps
   * - m_axis_*, s_axis_*
     - core_clk
     - 330 ps in and out
     - 503 ps
   * - reg_*
     - core_clk
     - 460 ps in and out
     - 373 ps

The block assumes neighbour drivers of BUFx2_ASAP7_75t_R strength and at least 4 fF on each output.

SerDes expectations
-------------------

The SerDes does the out-of-band sequence, speed negotiation, block coding, FEC and dword alignment. It raises
phy_rxL_ready only when lane L is aligned and drops it when the link is lost. It delivers one dword on each
rx_clkL cycle with phy_rxL_valid at full rate, and marks the dwords in any pattern at a lower rate. The block
drops ALIGN and NOTIFY itself, so the SerDes need not remove them.

On transmit the block drives phy_txL_valid in one tx_clk cycle of every 1, 2, 4 or 8, as the lane's rate
field sets, and inserts every ALIGN that SAS and SATA need. The SerDes must send each valid dword and nothing
in the other cycles. The HOLD flow control assumes at most 40 dwords of round trip through the SerDes and the
channel, from a dword on phy_txL to the answer on phy_rxL.

Host expectations
-----------------

Both host streams follow the valid and ready handshake of AXI4-Stream with 64-bit beats. The receive stream
interleaves the four lanes by m_axis_tid, so the host must reassemble frames per lane. The transmit stream
takes beats for any lane in any interleaving by s_axis_tdest, but the host may send a beat only against that
lane's credit, counted in 128-bit words and returned on s_axis_credit. The register port needs reg_req and its
fields held until reg_ack. The interface document gives every rule.

Black-box PHY views
-------------------

The SerDes is outside the block. For chip timing and connectivity the project delivers black-box views of it:
a Verilog module that carries the four lanes' phy ports, rx_clk0 to rx_clk3, tx_clk and the resets it drives,
and a Liberty model that states the clocks it generates and the timing of its side of the phy buses to match
the budgets above (its outputs valid 750 ps after rx_clkL, and its inputs needing 830 ps of the tx_clk
cycle before the capturing edge).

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
   * - top views
     - LEF, Liberty, netlist and SPEF of ecrins_spl
   * - constraints
     - SDC for func and shift at both levels
   * - PHY views
     - the black-box SerDes views above
   * - trunk plan
     - one page with the core_clk trunk and its measured tap latencies
   * - documents
     - the specification, the interface document, these notes, the design review and the protocol check

make builds every view from a clean checkout with the installed tools. Figures that rest on an abstract or
on a typical-only SRAM model are marked as estimates where they appear.
