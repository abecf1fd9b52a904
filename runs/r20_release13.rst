Runs 20 and 21: release 1.3
===========================

Release 1.3 is version 2 of the register map, made as a metal-only change of
release 1.2's final layout on its spare cells (specification, section
*Metal-only revision*). Run 20 developed the patch and the route on run 18's
build folder, whose ``final.odb`` is release 1.2's (MD5 9993327a2d96), and
ran the revision's whole sign-off there with ``--record``. Run 21 is the
release build: a fresh clone and an empty build folder, in which ``make gds``
rebuilt release 1.2 at commit 1e6cee1 and the clone was then checked out at
the later commits named below before the sign-off targets ran. The commits
after 1e6cee1 change no input of release 1.2's stages, so the stages that had
run stood, and make ran none of them again.

Run 21 went in four parts, at four threads and eight for detailed routing, beside
run 20's sign-off and the CI run below:

.. list-table::
   :header-rows: 1
   :widths: 14 14 42 30

   * - Part
     - Commit
     - Targets
     - Result
   * - 10:08 to 11:16
     - 1e6cee1
     - ``make gds``
     - release 1.2's stages, each with the recorded checksum
   * - 11:16 to 12:50
     - ec76d3a
     - ``make -k signoff``, and beside it ``make rev-views``
     - SIGNOFF PASS, 28 passed; every own check passed; the revision's
       patch, route, GDS and views
   * - 11:51 to 13:08
     - 3d4c0ea
     - ``make -k rev-signoff``
     - SIGNOFF PASS, 29 passed; every own check passed but the scan shift
       simulation, which stopped on a missing chain report
   * - 13:08 to 13:12
     - 1ed0d4b
     - ``make rev-check-final``
     - floorplan, SLVT, gating and scan shift (8 of 8 chains) passed,
       reading release 1.2's chain report

``signoff run signoff/nfu_rev.toml --release`` ran from 12:04 to 12:51 in a
worktree of 3d4c0ea beside the locked limits, on run 21's build folder, and
ended in SIGNOFF PASS with 30 checks passed, ``lock`` and ``record`` among
them. No file that the release run reads differs between 3d4c0ea and
1ed0d4b, which changes the Makefile alone.

Release 1.2 rebuilt
-------------------

Run 21 rebuilt release 1.2 with the checksums of runs 18 and 19 at every
stage: ``1_synth.v`` f6b3a2d652ef, ``5_place.odb`` b0a040c672ec,
``6_cts.odb`` 38cd8d1cb606, ``8_route.odb`` 2fecb5a09315, ``8_eco.odb``
210f3a51e1b1, ``final.odb`` 9993327a2d96, ``final.def`` c3f54928781d,
``final.v`` 1d8bc7f4487c and ``final.gds`` 33aeccea215e (MD5, first 12
digits). ``7_grt.odb`` differed in its bytes again (7ef4e857a9d5 against
1e415d18710e), as recorded for release 1.2, and the routing stage made the
same ``8_route.odb`` from it.

The gate-level patch
--------------------

The revised RTL was synthesized with the release's script from a patched
copy (60,387 cells against 60,376). That netlist is ``files.synth`` of the
revision, and sign-off's ``equiv`` proves the patched layout against it. The
logic that differs was found in release 1.2's netlist by the fan-in of the
changed registers:

- ``u_regs.table_index_q[6:0]`` load through the complementary enable nets
  ``u_regs._354_`` (write and 0x1C, or write, unlocked and 0x24) and
  ``u_regs._347_``.
- ``u_regs.error_q[0]`` through ``u_regs._697_`` (locked and write and 0x24)
  and ``cfg_err`` through ``u_regs._913_`` into ``u_regs._922_``.
- ``u_cfg_bridge_core.response_read_data[16]`` through ``u_regs._981_`` and
  ``[17]`` through ``u_regs._970_`` and ``place3942``.

``eco/patch.tcl`` made the difference on release 1.2's ``final.odb`` with six
spares and pin moves alone (``build/nfu_rev/reports/patch.rpt``)::

    Spares in use: 6
    spare                  cell                        x_um      y_um  drives         distance_um
    spare_nand2_1_2_0      NAND2x1_ASAP7_75t_L       39.150    59.670  u_regs._697_   1.5
    spare_nand2_1_2_1      NAND2x1_ASAP7_75t_L       39.420    60.480  u_regs._697_   1.5
    spare_aoi22_1_2_0      AOI22x1_ASAP7_75t_L       39.150    59.940  u_regs._785_   4.4
    spare_inv_1_2_0        INVx2_ASAP7_75t_L         38.934    60.210  u_regs._784_   4.8
    spare_aoi22_1_3_0      AOI22x1_ASAP7_75t_L       39.150    83.160  place3942      1.2
    spare_inv_1_3_0        INVx2_ASAP7_75t_L         38.718    83.430  place3942      1.2

Each spare came from the group whose tie cell is nearest the cell that its
logic drives (distance to that cell in the last column). The 14 loads of the
two enable nets moved to the new enable, ``u_regs._697_/C`` and
``u_regs._913_/B`` moved from the 0x24 decode to the new decode of either
address, ``u_regs._981_/B2`` moved from the 0x0_ decode to the 0x0C decode,
and ``place3942/A`` moved to the new bit 17. No cell was added, removed,
moved or resized, and 19 nets had their pins changed. The two old enable nets
kept their drivers and lost their loads.

The route of the changed nets
-----------------------------

The changed nets ran on M2 to M4, so the route was held to M2 to M4. It runs
in a scratch layout in which every other net is special, with its wires as
fixed shapes (``eco/route_scratch.tcl``), and the routed wires are copied
back into the patched database (``eco/route_merge.tcl``). In run 20 and run
21 the make target took three attempts.

Attempt 1 left one short, on the M2 track of a held wire that crosses the
pins of ``spare_aoi22_1_3_0``::

    violation type: Short
        srcs: net:u_sampler._7015_ net:rev_read_data_17_n
        bbox = (39.6220, 83.3400) - (39.6680, 83.3580) on Layer M2
    route: the held wire of u_sampler._7015_ blocks a routed net, route it in the next attempt

``u_sampler._7015_`` runs on M2 and M3 alone, so attempt 2 routed it as well
and the router ended with no violation. The merged layout's check with the
router's rule checker then found a corner spacing gap that the scratch route
had not seen, since the router does not hold a new wire to the corner of a
special net::

    violation type: Corner Spacing
        srcs: net:u_regs._462_ net:net4071
        bbox = (38.8130, 85.4460) - (38.8300, 85.4640) on Layer M2
    merge: a routed net meets a held wire at 38813 85446 38830 85464 on M2, kept out in the next attempt

Routing ``net4071`` again would have changed M5, where it also runs, so the
gap became a routing blockage of attempt 3's scratch layout. Attempt 3 ended
with no violation, and the merged layout's check found none around the
changed nets::

    [INFO DRT-0199]   Number of violations = 0.
    merge: 0 violations on the routed nets within 31115 56387 45331 87565, 0 against held wires

Two variants were dropped on the way. Routing the changed nets on the
patched database itself, with the other nets only set special, stopped in
the router's write-back (DRT-0300, preferred access point not found) and
would have dropped the held wires, since the router rewrites every net's wire
that is not fixed. Holding the held wires a half width long at each end, so
as to keep new wires off their corners, gave nine corner spacing gaps in
place of one.

What the route changed (``build/nfu_rev/reports/route_summary.rpt``)::

    Nets routed: 18
    Routing layers: M2 to M4
    Shapes of the routed nets by layer: M2 191 M3 197 M4 52 VIA12 123 VIA23 276 VIA34 101
    Routing violations: 0
    Held nets routed again, their wires blocking a routed net: 1 u_sampler._7015_

The DEF of the revision differs from release 1.2's in the wiring of 20 nets:
the 18 routed and the two old enable nets, which lost their loads and wires.
Every other net's routing is equal, line for line.

Masks
-----

``make rev-masks`` (``scripts/gds_xor.py``) XORs release 1.2's GDS with the
revision's layer by layer::

    M1         19/0    0.0034590000        17       0  (37.26000,59.57800;42.35400,85.41200)
    M2         20/0    0.9536580000       233       0  (33.10600,58.39200;43.33100,85.51800)
    V1         21/0    0.0239760000        74       0  (33.22800,58.96800;42.91200,85.51800)
    V2         25/0    0.1211760000       374       0  (33.12000,58.39200;43.32600,85.51800)
    M3         30/0    2.7565200000       232       0  (33.12000,58.38700;43.32600,85.56500)
    V3         35/0    0.0600480000       139       0  (33.15600,58.41600;43.29000,85.56000)
    M4         40/0    1.1784000000        62       0  (33.14500,58.41600;43.30100,85.56000)
    changed layers: M1, M2, V1, V2, M3, V3, M4

Every other layer, the base layers and V4 to M9 among them, reads 0. M1
changes where the M1 enclosure of an added or removed V1 via reaches past the
pin below it. The sign-off ``frozen`` check holds V4 to M9 and passed on
run 20's layout with ports, placement, base layers, clock tree, pins, pin
order and outline kept.

The new tests
-------------

The revision's bench adds the run ``index_lock`` and expects version 2 in
``CAPABILITY``. Two runs of release 1.2's bench wrote ``TABLE_INDEX`` during
pass 1 and expected it to be taken, which version 2 refuses
(``write of 0000003f to 0x1c ended with cfg_err`` in ``stress``), so the
revision's bench makes those writes before the pass. On release 1.2's RTL,
``index_lock`` ends ``BENCH FAIL`` with 10 errors (Verilator, the bench's
README build, one run)::

    ERROR t=111.300 ns cycle 125: CAPABILITY reads 00010041
    ERROR t=1076.300 ns cycle 1211: write of 0x1c ended with acknowledge, expected cfg_err
    ERROR t=1116.300 ns cycle 1256: register 0x1c reads 00000011, expected 0000002a (mask ffffffff)
    ERROR t=2521.300 ns cycle 2836: TABLE_INDEX write as pass 1 started ended with acknowledge, expected cfg_err
    nfu_tb: index_lock ended with 10 errors at 2816.889 ns
    BENCH FAIL

The same build of the committed patch's bench against ``rtl/`` of 1ed0d4b gave
the same ten errors again. On the revised RTL all eight runs end ``BENCH
PASS`` (32 s together), and in run 21's sign-off 12 of 12 bench items and 16
of 16 gate-level items passed, ``index_lock`` on both netlists among them. With
``pass1_start`` taken out of ``table_blocked`` in a copy of the revised RTL,
``index_lock`` fails on the write aimed at the cycle in which pass 1 starts
alone, so that case tests the start cycle apart from the lock.

Listed as weaknesses: the write aimed at the start cycle is timed from the
ports by constants derived at the sign-off period, since the bench may not
look inside the design, and its crossing cannot be seen at the ports; a
crossing one cycle longer or shorter moves both aimed writes alike and fails
one of them. The lock's natural end after a whole pass 1 is not reached in a
short run; the run ends the lock by a compute reset. A ``TABLE_INDEX`` write
during pass 2 is not tested.

Sign-off and the project's checks
---------------------------------

The revision's sign-off (run 21, ``signoff/nfu_rev.toml``) passed every
check, with the same figures as run 20 and as release 1.2 but for the
synthesized cell count:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (run 21)
     - Release 1.3 (run 21)
   * - Setup, SS, ``func``
     - +9.02 ps
     - +9.02 ps
   * - Hold, FF
     - +3.91 ps
     - +3.91 ps
   * - Port register skew at SS
     - 32.5 ps
     - 32.5 ps
   * - Clock pin slew at TT
     - 47.8 ps
     - 47.8 ps
   * - Static drop, ``VDD``
     - 1.32%
     - 1.32%
   * - Power at TT, full load
     - 47.30 mW
     - 47.30 mW
   * - Cells synthesized, placed
     - 60,376, 63,816
     - 60,387, 63,816
   * - Bench items on the RTL, on the netlists
     - 11, 14
     - 12, 16
   * - Mutants, control mutants
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.4%, 97.8%
     - 99.4%, 97.8%
   * - ``frozen``
     -
     - 17 of 17: 0 cells added, removed, resized or moved, 20 nets with new
       wiring
   * - Power ratios at TT, idle and quarter rate
     - 14.0%, 39.5%
     - 14.0%, 39.5%
   * - Limb time
     - 525,481 cycles
     - 525,481 cycles

The project's own checks on the revision passed: the floorplan check with
the six spares counted as in use (``in use: 2 aoi22, 2 nand2, 2 inv``), SLVT
8.9%, gated flops 94.2%, the reset X check on the revised RTL, check-views
(setup -0.86 ps at SS and +1.37 ps at FF by group, hold at every port at
least 0.90 ps below the block's), the slew margin in both modes at SS, TT and
FF (setup +9.02 ps, hold +3.91 ps as written), the power ratios and the limb
run. The floorplan check's new rule for spares in use was seen failing once,
on a copy of the revision's ``final.odb`` with ``spare_aoi22_1_3_0/B1`` put
back on its tie net (``spare_aoi22_1_3_0/B1 is in use but not driven by the
logic``), and the comparison of the LEF with release 1.2's failed on a LEF
with one line changed.

Views
-----

The revision's views were written by ``make rev-views``. Its LEF (MD5
81c85576e95d) and pin list (39f7bc991e18) are release 1.2's. The netlist,
both corners' Liberty pairs, the SPEF files, the GDS (ac835d44847d) and the
spare list are new. The spare list gains a ``state`` column with six
``used`` rows, and release 1.2's spare list stays byte for byte as runs 18
and 19 wrote it (a0273a52e504). The functional SDC of the views names a
different reference register for its port delays, since the mean clock
arrival moved by less than 0.01 ps.

Paths through the patched logic
-------------------------------

``make rev-spare-paths`` times the paths through the six spares at SS and FF
on the views' parasitics (``build/nfu_rev/reports/spare_paths_*.rpt``)::

    Worst paths through the spares in use, func mode, slow corner
    spare_aoi22_1_2_0/Y               268.5        166.1
    spare_nand2_1_2_1/Y               268.5      untimed
    spare_inv_1_2_0/Y                 268.5        190.7
    spare_nand2_1_2_0/Y               358.7      untimed
    spare_aoi22_1_3_0/Y               314.9        143.1
    spare_inv_1_3_0/Y                 314.9        143.1

    Worst paths through the spares in use, func mode, fast corner
    spare_aoi22_1_2_0/Y               558.8         81.1
    spare_inv_1_2_0/Y                 558.8         93.0
    spare_aoi22_1_3_0/Y               576.9         78.4

The worst setup path runs from the held address of the register crossing
(``u_cfg_bridge_cfg.request_address[4]``, bounded by a maximum delay of one
``clk`` period) through the decode, ``spare_nand2_1_2_1``,
``spare_aoi22_1_2_0`` and ``spare_inv_1_2_0`` to ``table_index_q[0]``, and
arrives at 601.0 ps against 869.5 ps. The worst hold path runs from
``table_low_q[17]`` through ``u_regs._970_``, the bit 17 spares and
``place3942`` to ``response_read_data[17]``. The two decode NANDs take only
the held address, whose hold the constraints do not time.

CI
--

A clean clone of 3d4c0ea passed ``.ci/run`` with ``HOME`` pointing at a
missing folder and no ``FLOW_HOME`` or ``PYTHON_EXE`` set, in 1,473 s beside
run 21, and a clean clone of 9e36139 passed it in 1,150 s; the revision's
bench ran in each beside the release's (``design`` and ``bench`` passed).

Not done or not checked
-----------------------

- The timing ECO's DRT-1231 retry in ``flow/eco.tcl`` still has not run in a
  build.
- The router's blind spot for the corner spacing of special nets was met
  once and worked round by the merged layout's check; its cause inside the
  router was not traced.
- ``TABLE_INDEX`` writes during pass 2 and a refused write that meets a
  reset are not tested by the new run.

