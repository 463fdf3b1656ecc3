Quad whole sign-off
===================

The first whole sign-off of the finished quad (quad_route_5: the 214-row lane, flow at ae9a852, layout of 08:51)
passed every check of timing and most of the layout: setup and hold in both modes at the slow and fast corners (39
items), clocks, constraints, parasitics, routing with no marker, macros, placement, lvs with the lanes' GDS merged
in, grid and static drop. The bench passed 19 of 19 runs, the netlist simulations 22 of 22, and power and coverage
passed. The worst static drop was 12.5 mV on VDD, 1.8% of the supply against the top's 2%.

Five checks failed. Electrical was the layout's own::

    FAIL  electrical   fail slew/func/SS: 10 pins over; worst u_lane3/test_mode 0.5815 ns (at most 0.3199)

test_mode reached the lanes, the gates and the reset logic through one buffer, because repair passes over nets under
case analysis. Placement now repairs those wires with the case lifted (8d048dd), and the quad built with it has no
slew, load or fanout violation. Structure, crossings, equiv and rtl failed on the configuration: eight unused host
stream bits not yet listed as unread, crossings without entries, and the lanes' scan inputs, which the layout stitches
into the chains while the RTL ties them to 0. Those were listed in f74b3a9 and cf64605. rtl also left
three registers of the register block's read data undecided.

The second run (ecrins_spl.full2) judges the quad around the 201-row lane with the test control fix (quad_route_7),
from a clean copy of the repository at 8d048dd with that build linked in.
