Lane at 201 rows
================

The finished lane of lane_route_2 fills 54.4% of its 130.032 by 57.78 um core (the sign-off's utilisation_pct),
against the specification's 58%. Its outline had been sized from a placement estimate of what the clock tree and
repair would add, and they added less: 4,061 um2 of cells against 3,976 um2 placed. This run takes the same RTL
and flow (HEAD at ce54d6a) through finishing with the core cut to 201 rows, 130.032 by 54.27 um, in a scratch
copy. Nothing else changed.

The lane placed at 56.6% and routed with no violation in 13 s. Timing is extracted at the slow and fast corners.

.. list-table:: 214 rows against 201 rows
   :header-rows: 1

   * - run
     - core (um)
     - placed
     - finished
     - router violations
     - worst setup slack (ps)
     - worst hold slack (ps)
     - hold buffers
   * - lane_route_2
     - 130.032 x 57.78
     - 53.3%
     - 54.4%
     - 0
     - 42.9
     - 12.9
     - 615
   * - lane_route_3
     - 130.032 x 54.27
     - 56.6%
     - 58.0%
     - 0
     - 32.4
     - 12.8
     - 590

Setup slack fell by 10.5 ps with the denser rows and hold stayed where repair put it. The finished figure counts
cells and taps over the core, without fill. The quad was not rebuilt around the shorter lane, and neither lane
was taken through the whole sign-off in this form, so the lane's own sign-off and the quad's floorplan, trunk and
routing at the new band height are unchecked.
