Runs
====

Each run that decided something has a record beside this table. Timing is at
SS (0.63 V, 100 C) in ``func`` with placement parasitics and ideal clocks
unless the row or the record says otherwise. From run 7 on, timing is the
sign-off run's, on extracted parasitics with the built tree, and hold is the
worst over SS, TT and FF. Area is standard-cell area without the
memories.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - :doc:`r01_lane_count`
     - 0f835e2
     - synthesis, 2 and 1 lanes
     - not timed
     -
     -
     -
     -
     - 73,520 / 59,558
     -
   * - :doc:`r02_stitch_crash`
     - 9900462
     - global placement, repair crashed
     - -83 before repair
     - -2,055
     - not timed
     - not routed
     - not routed
     - 59,558
     - 9,093
   * - :doc:`r03_first_placement`
     - 9900462
     - placement repair, stopped at check_setup
     - -0.71
     - -0.71
     - not timed
     - not routed
     - not routed
     - see record
     - see record
   * - :doc:`r04_placement`
     - 6379333
     - placement repair
     - -0.71
     - -0.71
     - not timed
     - not routed
     - not routed
     - 59,010
     - 8,673
   * - :doc:`r05_placement_gates`
     - 1a0bfa7
     - placement repair
     - 0.00 (worst +3.30)
     - 0.00
     - not timed
     - not routed
     - not routed
     - 59,220
     - 8,686
   * - :doc:`r06_cts_grt`
     - 1a0bfa7 database
     - clock tree and global route
     - -23.1 after the tree, -65.4 on the routes
     - -3,892 and -12,846
     - -1.48 and -6.7 at FF
     - 0
     - not routed
     - about 69,200 (59,220 + 1,455 + 8,421 + 69)
     - not reported
   * - :doc:`r07_first_route`
     - 4510fe8 RTL, 86ffbdd flow
     - GDS and a whole sign-off run
     - -1.40 at sign-off
     - -1.40
     - +3.4 at sign-off
     - 0
     - 0 router, deck passed
     - 59,953 synthesized
     - 9,764 (sign-off)
   * - :doc:`r08_signoff`
     - 08bb358 RTL, f08ff4d flow
     - GDS, whole sign-off run, recorded
     - +4.3 at sign-off
     - 0
     - +5.6 at sign-off
     - 0
     - 0 router, deck passed
     - 59,995 synthesized
     - 9,727 (sign-off)
   * - :doc:`r09_closure`
     - 08bb358 RTL, 8d8026a flow
     - GDS from an empty folder, whole sign-off run, recorded
     - +5.2 at sign-off
     - 0
     - +3.9 at sign-off
     - 0
     - 0 router, deck passed
     - 59,995 synthesized, 63,042 placed
     - 9,295 (sign-off)
   * - :doc:`r10_release`, run 10
     - acdffa5, 73ad2e1 from global route
     - GDS from an empty folder, whole sign-off run
     - -2.8 at sign-off
     - -4.3
     - +2.9 at sign-off
     - 0
     - 0 router, deck passed
     - 59,995 synthesized
     - 9,318 (sign-off)
   * - :doc:`r10_release`, run 11
     - 1009530
     - GDS from an empty folder, whole sign-off run
     - -16.0 at sign-off
     - -207.4
     - +3.3 at sign-off
     - 0
     - 0 router, deck passed
     - 59,995 synthesized
     - 9,366 (sign-off)
   * - :doc:`r10_release`, run 12
     - 8529be3, 4fa76ea from the ECO
     - GDS from an empty folder, whole sign-off run, SIGNOFF PASS, recorded
     - +3.4 at sign-off
     - 0
     - +2.7 at sign-off
     - 0
     - 0 router, deck passed
     - 59,995 synthesized, 63,417 placed
     - 9,345 (sign-off)
   * - :doc:`r10_release`, run 13
     - 5cbf7da
     - stopped in global route (GRT-0228)
     - -56.5 on the first routes
     -
     -
     -
     -
     - 59,995 synthesized
     -
   * - :doc:`r14_release11`, run 14
     - d109efc
     - GDS from an empty folder, whole sign-off run, SIGNOFF PASS, recorded; release 1.1
     - +10.1 at sign-off
     - 0
     - +6.4 at sign-off
     - 0
     - 0 router, deck passed
     - 60,376 synthesized, 63,385 placed
     - 9,342 (sign-off)
   * - :doc:`r14_release11`, run 15
     - d109efc
     - GDS from an empty folder, whole sign-off run, SIGNOFF PASS; parted from run 14 at the clock tree
     - +9.5 at sign-off
     - 0
     - +5.9 at sign-off
     - 0
     - 0 router, deck passed
     - 60,376 synthesized, 63,382 placed
     - 9,342 (sign-off)
   * - :doc:`r14_release11`, runs 16 and 17
     - ed486a9
     - stopped in the ECO's detailed route (DRT-1231); byte-identical to each other through routing
     - -0.4 after the tree
     -
     -
     -
     -
     - 60,376 synthesized
     -
   * - :doc:`r18_release12`, preview
     - 82a3d63 to 6384676
     - run 16's global placement through the new placement, clock tree, routing, ECO and views; check-views and slew margin passed
     - +9.02 in the ECO's timing
     - 0
     - +3.91 in the ECO's timing
     - 0
     - 0 router
     - 63,267 placed before the tree
     -
   * - :doc:`r18_release12`, two builds
     - 82a3d63
     - stopped in detailed routing: the ECO of that commit had taken hold to -16.7 ps on the preview
     -
     -
     -
     - 0
     -
     - 60,376 synthesized
     -
   * - :doc:`r18_release12`, runs 18 and 19
     - 6384676
     - GDS from empty folders, whole sign-off run, SIGNOFF PASS, recorded; byte-identical; release 1.2
     - +9.0 at sign-off
     - 0
     - +3.9 at sign-off
     - 0
     - 0 router, deck passed
     - 60,376 synthesized, 63,816 placed
     - 9,388 (sign-off)
   * - :doc:`r20_release13`, run 20
     - 1e6cee1 to d643337
     - release 1.3 on run 18's ``final.odb``: patch on six spares, route of 18 nets on M2 to M4 in three attempts, GDS; whole sign-off run, SIGNOFF PASS, recorded
     - +9.0 at sign-off
     - 0
     - +3.9 at sign-off
     - 0
     - 0 router, deck passed
     - 60,387 synthesized, 63,816 placed
     - 9,388 (sign-off)
   * - :doc:`r20_release13`, run 21
     - 1e6cee1 to 1ed0d4b
     - release 1.2 rebuilt from an empty folder with the recorded checksums, SIGNOFF PASS; release 1.3 built on it byte-identical to run 20, SIGNOFF PASS and ``--release`` SIGNOFF PASS; release 1.3
     - +9.0 at sign-off
     - 0
     - +3.9 at sign-off
     - 0
     - 0 router, deck passed
     - 60,387 synthesized, 63,816 placed
     - 9,388 (sign-off)
   * - :doc:`r22_release14`, run 22
     - bac0292, then 4b89936
     - releases 1.2 and 1.3 rebuilt from an empty folder with their recorded checksums; release 1.4 on release 1.3's ``final.odb``: three pin moves, three nets routed on M2 to M4 in one attempt, GDS; whole sign-off run with ``scan_en`` timed in ``shift``, SIGNOFF PASS, recorded
     - +9.0 at sign-off
     - 0
     - +3.9 at sign-off
     - 0
     - 0 router, deck passed
     - 60,383 synthesized, 63,816 placed
     - 9,388 (sign-off)
   * - :doc:`r22_release14`, run 23
     - 4b89936 to 5b88f6d
     - releases 1.2, 1.3 and 1.4 from an empty folder to their views, byte-identical to run 22 but for the SPEF dates and ``7_grt.odb``; ``--release`` of release 1.4 on run 22's folder SIGNOFF PASS; release 1.4
     - +9.0 at sign-off
     - 0
     - +3.9 at sign-off
     - 0
     - 0 router, deck passed
     - 60,383 synthesized, 63,816 placed
     - 9,388 (sign-off)
