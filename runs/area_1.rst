Area recovery
=============

Release 1.0 placed 146,475 cells over all levels (four lanes of 25,585 and a quad of 44,135, taps and fill
left out), against the plan's 111,000. Counted by kind on its finished DEFs (``scripts/cell_kinds.py``), most of
the surplus was register output inverters, the quad's repair buffers and the quad's hold buffers. This record
follows each cause through the builds that decided the fix. Every build here is a working build of the flow as
committed at the time, from the same synthesized netlists as release 1.0, and the release build's figures are in
release_2.

.. list-table:: Finished cells by kind, release 1.0 (release_1, a38bc33)
   :header-rows: 1

   * - kind
     - spl_lane
     - ecrins_spl
   * - registers
     - 6,013
     - 6,610
   * - logic
     - 10,910
     - 12,785
   * - inverters
     - 6,101
     - 7,400
   * - repair buffers
     - 1,259
     - 11,594
   * - hold buffers
     - 618
     - 4,719
   * - port buffers
     - 390
     - 539
   * - clock tree
     - 292
     - 486
   * - cells without taps
     - 25,585
     - 44,135

Register output inverters
-------------------------

The kit's flops give only QN and synthesis keeps every register in its own polarity, so each register that logic
reads in its true value gets an inverter. In the lane 5,184 of 6,012 flops had one, and 4,001 of those fed
nothing but the register's own hold multiplexer, an AO32 with the true value on two inputs. Dropping the
polarity rule, the free register policy, area and effort goals and a second synthesis pass that rebuilt the logic
around the mapped flops all left 22,352 to 23,461 cells, because synthesis maps logic before registers.

The fix is a rewrite at the scan stage (``flow/common/absorb_inverters.tcl``), described in the specification's
Sizing section. On the lane it removed 4,106 inverters for 108 shared ones and the placed lane went from 24,717
to 20,725 cells, with setup +63.4 ps and hold +15.1 ps when finished. The placed lane proved equal to its RTL,
and a whole sign-off run of the lane with the rewrite and the new outline gave SIGNOFF PASS with 28 checks
(equiv, rtl, bench, gatesim and mutants among them). At the quad the rewrite removed 360 inverters for 73.

Outlines
--------

The finished lane with the rewrite had 4,040.7 um2 of cells and taps, 57.3% of the old core. A core of 2,376
sites put it at 58.4% once finished, so the lane takes 2,392 sites (129.168 by 54.27 um of core, 57.8% finished)
and the quad 10,216 sites, 551.88 by 157.14 um with channels of 7.99 um.

Buffer placement
----------------

Regions per lane column kept the frame buffers' registers above their lanes but pulled them to the column's
inner side, so regions per half column followed, each holding one buffer's registers beside its SRAM. The placed
quad then had the outer SRAMs' controllers beside them and about as many repair buffers (39,214 cells placed
against 39,398 without regions), since most repair buffers sit on the central units' nets and on the receive
SRAMs' read data into the host receive arbiter.

Correction: these regions had no member from the scan stage on, which replaced their registers by new scan
flops (run record Buffer regions and early repairs). The two placements compared here differ in the order of
the floorplan's work, not in a constraint. ``make long-buses`` on the placed quads:

.. list-table:: Long nets of the placed quad
   :header-rows: 1

   * - build
     - half-perimeter
     - nets of 100 um or more
     - nets of 200 um or more
     - longest drivers by total length
   * - release_1
     - 744.9 mm
     - 1,209
     - 18
     - logic into the tracker (38.2 mm), logic into u_tx_buffer1 (37.0 mm), lane pins
   * - working build at the SRAM clock change
     - 760.8 mm
     - 1,204
     - 6
     - logic into the tracker (46.0 mm), lane pins, logic into u_tx_buffer1 (27.0 mm)

A repair price at the tool's default instead of 20 kept 10,334 repair buffers at placement and finished the quad
at 43,542 cells, so the price stays.

Hold buffers
------------

``make hold-classes`` counts the quad's hold buffers by endpoint class. Each change was judged at the clock tree
stage and then finished.

.. list-table:: Quad hold buffers by class, finished
   :header-rows: 1

   * - build
     - SRAM inputs
     - lane pins
     - scan
     - other
     - total
   * - release_1
     - 1,743
     - 752
     - 1,568
     - 656
     - 4,719
   * - rewrite, regions and outlines
     - 1,179
     - 620
     - 1,576
     - 790
     - 4,165
   * - and lane north inputs at 30 ps, scan order by leaf
     - 1,604
     - 620
     - 159
     - 802
     - 3,185
   * - and SRAM clock one level higher where late
     - 603
     - 620
     - 167
     - 940
     - 2,330

Scan. The chains are now ordered at the clock tree stage from the latest leaf to the earliest
(``flow/common/scan_order.tcl``). On the same placed quad the scan class at the tree stage fell from 808 to 117,
and in the lane from 74 to 12.

Lane north inputs. The lane padded its rxb_, txb_, aff_ and cfg_ inputs with two hold buffers each, as if the quad
could change them right at the lane's mean clock arrival, while the quad drives them from its own registers across
the buffer band and times them against the lane's view. They now count from 30 ps after the arrival. The finished
lane went from 21,645 to 21,238 cells in a trial build, and the quad's lane-pin class stayed at 620.

phy_rx. The lane-pin class is the phy_rx inputs, whose capture registers sit about 150 ps down the lane's rx_clk
tree. Counting their least delay from the lane's rx_clk pin, as the quad counts it from its port, put 296 hold
buffers per lane on them inside the lane, against 72 inside and 155 at the quad before, so that change was
taken back and the class stays open.

SRAM inputs. Each SRAM clock already had a buffer of its own fed two levels above its controller's flops. Three
changes were tried at the tree stage. The SRAM pin on the feed net itself, without its buffer, gave 3,337 SRAM-input
buffers. Moving the feed up until the SRAM led its earliest writer by 30 ps (up to three levels) left 118, but the
SRAM branches loaded the upper tree nets and put the gated leaves at 440.5 ps instead of 384 ps, so the lane and
port paths took 2,453 buffers and setup failed by 16.8 ps. One level up, for the SRAMs that lead their writers by
less than 30 ps, is what the flow keeps: 548 SRAM-input buffers at the tree stage against 1,431, 603 finished.

Result
------

The working build with all of the above (the flow at f9a00ae) finished the lane at 21,177 cells (setup +47.9 ps,
hold +10.4 ps) and the quad at 40,965 (setup +46.7 ps between flops, hold +9.4 ps), 125,673 cells over all
levels, and `make checks` passed on it. release_2 rebuilt the same layouts byte for byte from a fresh clone, but
its quad failed sign-off on tie-cell slews, one scan input's hold and one DRC marker. The fixes for these changed
the quad's placement and with it the SRAM-input class, and a skew guard on the SRAM clock moves followed
(run record Release 1.1 build). The quad at 3e77d07 (candidate_1) has 41,603 cells, 126,311 over all levels,
311 over the 126,000 that release 1.1 aims at.

Not done: the quad's repair buffers (about 11,000) stay, because the host side and the register block cross the
die by plan and the repair margins are not changed. The phy_rx class stays at 620 quad buffers, and the host and
register input class (656 in release_1, 1,022 in candidate_1) was not worked on.
