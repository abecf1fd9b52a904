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

On the revised RTL all eight runs end ``BENCH PASS`` (32 s together). With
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
