Runs
====

Each row is one run of the flow at the slow corner (SS, 0.63 V, 100 C), with scan flops, clock gates, 5% derates and
the specification's uncertainty, and with ideal clocks because no clock tree is built yet. Hold, global-route
overflow and DRC are not measured before routing, so those columns are empty.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - design and flow
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - lane_place_1
     - spl_lane
     - 44b8b24
     - placement
     - -158.5
     - -22,954
     -
     -
     -
     - 2,901
     - lane_place_1.rst
   * - lane_place_2
     - spl_lane
     - 6a17a6a, flow 8f09a95
     - placement
     - 0.0
     - 0
     -
     -
     -
     - 3,028
     - lane_place_1.rst
   * - quad_place_1
     - ecrins_spl
     - 6a17a6a
     - placement
     - -399.2
     - -40,454
     -
     -
     -
     - 4,939
     - quad_place_1.rst
   * - quad_place_2
     - ecrins_spl
     - 6a17a6a, flow 31c078a
     - placement
     - 0.0
     - 0
     -
     -
     -
     - 5,130
     - quad_place_1.rst
   * - quad_place_3
     - ecrins_spl
     - dad5b77, flow 2d5146d
     - placement
     - -49.7
     - -82
     -
     -
     -
     - 5,236
     - quad_place_1.rst
   * - lane_place_3
     - spl_lane
     - dad5b77, flow 2d5146d
     - placement
     - 0.0
     - 0
     -
     -
     -
     - 3,053
     - lane_place_1.rst
   * - lane_place_4
     - spl_lane
     - bab3714, flow 2c4d36d (214 rows)
     - placement
     - 0.0
     - 0
     -
     -
     -
     - 3,973
     - lane_place_1.rst
   * - quad_place_4
     - ecrins_spl
     - bab3714, flow 2c4d36d (595 rows)
     - placement
     - 0.0
     - 0
     -
     -
     -
     - 5,457
     - quad_place_1.rst
