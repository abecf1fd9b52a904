Runs 18 and 19: release 1.2
===========================

Release 1.2 changes no RTL. It mends the ECO's stop in detailed routing that
every build of main met after release 1.1, adds spare cells for metal-only
changes, makes two builds of one commit byte-identical through the final
views, and releases the timing models written as tables over the clock's
transition. Runs 18 and 19 built commit 6384676, each from an empty folder in
a fresh clone by ``make -k signoff SIGNOFF_ARGS=--record``, at four threads
and eight for detailed routing and the ECO, side by side. They were started
from clones of 94afb39, whose files differ from 6384676's in
``flow/eco.tcl`` alone. While both were in global routing, the ECO of
94afb39 was seen to stop on the preview layout below, and both clones were
checked out at 6384676, so that every stage from the ECO on ran on
6384676's files and every stage before it on files that are the same in
both commits. ``signoff run signoff/nfu.toml --release`` ran from a worktree
of 6384676 next to the locked limits, on run 18's build folder, beside run
18's own sign-off run. Two earlier builds of 82a3d63 were stopped in detailed
routing, when its ECO was seen to lose hold (below).

Run 18 took 176 minutes and run 19 175, side by side with each other and,
until the ECO, with the probes below. Both made every target of ``make -k
signoff``: SIGNOFF PASS with 27 checks passed and ``signoff/pending`` empty,
and every check of the project's own passed (floorplan 58 of 58, SLVT 8.9%,
gated flops 94.2%, scan shift 8 of 8, check-views, slew margin, the reset X
check, the power ratios and the limb run of 525,481 cycles). The release run
took 49 minutes and ended in SIGNOFF PASS with 29 checks passed, ``lock`` and
``record`` among them.

The ECO stop
------------

Runs 16 and 17 (ed486a9) stopped in the ECO's detailed route::

    Completing 60% with 194 violations.
    Completing 70% with 194 violations.
    [ERROR DRT-1231] Pin u_ntt_engine.g_lane\[0\].u_lane.first_difference\[14\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_ntt_engine.g_lane\[0\].u_lane.u_butterfly.u_mul.u_reduce.m_high_3\[22\]$_DFF_P_/SE does not have access point

Run 16's ECO was replayed on its routed database up to the legalization, and
the database was written there. The ECO had placed, resized or swapped 420
cells: 24 clock leaf buffers moved 15 to 48 um to their registers, 2 buffers
ahead of far registers, 30 hold buffers and 364 threshold swaps. The two flops
and every cell within 3 um and one row of them had the same cell, place and
orientation before and after the legalization, so nothing that the ECO placed
landed beside the two pins. Each pin is one M1 shape from x = 0.211 to
1.250 um in the SDFHx1 cell, and the route stage's database gives each one
access point, at x = 1.215 um. Their nets are branches of the scan-enable
tree (net5773 with 49 pins and net5540 with 40), which the ECO did not
change.

Of the 420 cells, one lay under another net's wiring: the BUFx12
``clkbuf_3_6__f_u_stream_path.u_output_adder.cipher_clock``, moved 22.2 um,
was legalized under the V1 vias of four nets that kept their wires
(``net4026``, ``u_stream_path._4612_``, ``_8705_`` and ``_8707_``). The ECO
cleared the guides of every net that kept its wires, so that the router would
route only the changed nets, and a net without guides cannot be moved. The
194 violations left by the earlier retries (113 shorts) lay on these nets
(``net4026`` in 26) and on the rerouted clock nets of the moved buffers, which
had to reach BUFx12 pins under fixed wires. That is the first fault: cells
moved into the routed layout after routing.

The router's search and repair takes into a routing window every pin on which
an untouched net's wire ends inside it, and raises DRT-1231 when none of that
pin's access points lies inside the window (``FlexDRWorker::initNet_term``).
The access points themselves did not move: on the new layout (below) an
explicit ``pin_access`` gave every one of about 220,000 pins the preferred
access point of the routing stage, both on the routed database as it stood
and after the ECO's edits. The cause must then lie in where the router's
windows fall over long M1 pins such as the SE and SI pins of SDFHx1, for
instance where a wire ends on such a pin away from its one access point.
This was not traced further inside the router. The variants
below ran on run 16's routed database and parasitics, or on the new layout
(run 16's global placement carried through 82a3d63's placement, clock tree,
global route and routing, the same databases that runs 18 and 19 built), each
with the clock buffer moves taken out of the ECO.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Layout
     - ECO route
     - Result
   * - run 16
     - the nets whose pins changed and every net with M1, V1 or M2 shapes
       over a new, resized or moved cell (41 nets), the guides of the rest
       cleared
     - 81 violations at 60% of the first pass, then DRT-1231 on
       ``first_difference[14]/SE``
   * - run 16
     - as above, every net keeping its guides
     - 97 violations at 60%, then DRT-1231 on the same pin
   * - run 16
     - as the first, with ``-min_access_points 4``
     - 80 violations at 60%, then DRT-1231 on the same pin
   * - run 16
     - every signal net's wires taken off, new guides for all
     - clean after 4 passes, setup met, hold -6.77 ps (a scan hop whose clock
       branches were rerouted)
   * - run 16
     - every net but the 1,674 unchanged clock nets taken off
     - no DRT-1231 in the first two passes (10,894 and 699 violations), then
       stopped to free the machine
   * - new
     - as the first (22 nets)
     - 17 violations at 60%, then DRT-1231 on ``m_high_3[22]/SE``
   * - new
     - as the first with every scan-enable net (363 nets)
     - past both SE pins, then DRT-1231 in the third pass on
       ``u_stream_path.u_twiddle_gen.u_mont_mul.array_carry_1[105]/SI``
   * - new
     - every net but the 1,678 unchanged clock nets taken off
     - clean, setup met, hold -16.67 ps at a row buffer's write data
   * - new
     - the released ECO: hold already +3.91 ps against the 3 ps margin, so
       no hold buffer, no port-register or slew change, 317 threshold swaps
     - no net routed again; setup +9.02 ps and hold +3.91 ps on the extracted
       routes

A route of every net runs clean, as in the routing stage, but it undoes the
parasitics that the ECO's repairs were timed on, and hold fell by 10 to
20 ps. The ECO is therefore kept to what it must change. The fix has three
parts:

- ``flow/cts.tcl`` moves each clock leaf buffer that legalization left more
  than 15 um from its registers back among them, and gives each register more
  than 50 um from its clock driver a buffer halfway, right after the tree is
  built, so that the routing stage routes them. The ECO no longer moves cells
  into a routed layout.
- ``flow/eco.tcl`` repairs hold only where the extracted figures miss the
  block's 3 ps margin (then to the margin and the 3 ps reroute allowance, as
  before), and routes only when a pin changed. Threshold swaps change no wire.
  When it routes, every net with wires over a cell that it placed is routed
  again with the changed nets.
- If the router still stops with DRT-1231, the ECO takes the wires off that
  pin's net as well and routes again, up to five attempts. Runs 18 and 19
  routed nothing in the ECO, so this retry has not run in a build.

Spare cells
-----------

``flow/place.tcl`` adds 35 groups of spare cells after global placement, on a
7 x 5 grid of 25 um pitch over the core, and the repair's legalization places
them among the logic (specification, section *Spare cells*). Each group holds
two INVx2, two NAND2x1, two NOR2x1, an AOI22x1, a DFFHQNx1 and the TIELOx1
that ties their inputs low. The floorplan check counts them by kind, checks
their ties, open outputs and ``dont_touch`` gates and the spare registers'
clock, and samples every fourth row every 2 um for the farthest point from a
spare of each kind. On run 14's placed database (release 1.1), which has no
spares, it failed::

    FAIL  spare_count              0 tie, 0 inv, 0 nand2, 0 nor2, 0 aoi22, 0 dff in 35 groups; short: tie 0 of 35, inv 0 of 70, nand2 0 of 70, nor2 0 of 70, aoi22 0 of 35, dff 0 of 35
    FAIL  spare_ties               no spare cells
    FAIL  spare_spread             farthest point 0.0 um from a spare (no spares), limit 30.0 um, 8112 points

On the placement of the new flow (run 16's global placement, repaired by
82a3d63's ``flow/place.tcl``)::

    PASS  spare_count              35 tie, 70 inv, 70 nand2, 70 nor2, 35 aoi22, 35 dff in 35 groups
    PASS  spare_ties               6 kinds, gate inputs tied low, outputs open, gates dont_touch, flops free on clk
    PASS  spare_spread             farthest point 24.8 um from a spare (aoi22 at (103.1, 25.2)), limit 30.0 um, 8112 points

On run 18's ``final.odb`` the check passed with the same three lines, 58
of 58 items in all. The spares took nothing from the placed timing: the worst setup slack after
placement repair was +2.54 ps with and without them, and the global route's
overflow stayed 0. ``make picture-spares`` draws them on the final layout
(``runs/spares.png``: memories grey, tie cells black, INVx2 red, NAND2x1
orange, NOR2x1 yellow, AOI22x1 green, DFFHQNx1 blue).

.. image:: spares.png

Builds side by side
-------------------

Runs 18 and 19 gave the same file at every stage but one (MD5, first 12
digits; the SPEF files compared without their ``*DATE`` line):

.. list-table::
   :header-rows: 1

   * - File
     - Run 18
     - Run 19
   * - ``1_synth.v``
     - f6b3a2d652ef
     - f6b3a2d652ef
   * - ``2_scan.odb``
     - 006e5b4d415b
     - 006e5b4d415b
   * - ``3_floorplan.odb``
     - 6c76fd35610e
     - 6c76fd35610e
   * - ``4_pdn.odb``
     - d126884967fe
     - d126884967fe
   * - ``5_1_global.odb``
     - a8592a0a6d51
     - a8592a0a6d51
   * - ``5_place.odb``
     - b0a040c672ec
     - b0a040c672ec
   * - ``6_cts.odb``
     - 38cd8d1cb606
     - 38cd8d1cb606
   * - ``7_grt.odb``
     - 1e415d18710e
     - a90791815e8a
   * - ``8_route.odb``
     - 2fecb5a09315
     - 2fecb5a09315
   * - ``8_eco.odb``
     - 210f3a51e1b1
     - 210f3a51e1b1
   * - ``final.odb``
     - 9993327a2d96
     - 9993327a2d96
   * - ``final.def``
     - c3f54928781d
     - c3f54928781d
   * - ``final.v``
     - 1d8bc7f4487c
     - 1d8bc7f4487c
   * - ``final.gds``
     - 33aeccea215e
     - 33aeccea215e
   * - ``views/nfu.gds``
     - 33aeccea215e
     - 33aeccea215e
   * - ``views/nfu.lef``
     - 81c85576e95d
     - 81c85576e95d
   * - ``views/nfu.v``
     - 1d8bc7f4487c
     - 1d8bc7f4487c
   * - ``views/nfu_slow.lib``
     - af9476dc4a16
     - af9476dc4a16
   * - ``views/nfu_fast.lib``
     - 5294d50e8973
     - 5294d50e8973
   * - ``views/nfu_slow_min.lib``
     - 6185007ed586
     - 6185007ed586
   * - ``views/nfu_fast_min.lib``
     - 835a34b01da2
     - 835a34b01da2
   * - ``views/nfu_pins.csv``
     - 39f7bc991e18
     - 39f7bc991e18
   * - ``views/nfu_spares.csv``
     - a0273a52e504
     - a0273a52e504
   * - ``views/nfu_func.sdc``
     - 095befb63c5a
     - 095befb63c5a
   * - ``8_route.spef`` without ``*DATE``
     - 5c228b3085d1
     - 5c228b3085d1
   * - ``views/nfu_slow.spef`` without ``*DATE``
     - 0199abee16f9
     - 0199abee16f9
   * - ``views/nfu_fast.spef`` without ``*DATE``
     - 0199abee16f9
     - 0199abee16f9

``7_grt.odb`` differs in its bytes between the two builds, and differed in
each of the five global routes of the same ``6_cts.odb`` run for this release. Its DEF,
its routing guides, every pin's preferred access point and every net's type
and guide count were the same in both, and the routing stage made the same
``8_route.odb`` from each, so what differs is the database's own storage of
the same design. It was not traced further. The stage carries a command that
did not repeat in release 1.1 (``optimize_mirroring``) no longer, and the GDS
is now written without time stamps, so the views compare whole.

Timing models
-------------

``make check-views`` on run 18's views, which hold the hold and
clock-to-output arcs as tables over the clock's transition and the setup arcs
at an ideal clock edge. Slack in ps of the small top's model against the
block's own timing, worst by group (negative: the model is pessimistic):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, inputs / outputs (group)
     - Hold, inputs / outputs (group)
     - Most optimistic port in hold
     - Check
   * - SS
     - -0.86 / -18.49
     - -5.53 / -13.27
     - input ``cfg_req`` -1.47, output ``cfg_rdata[12]`` -9.47
     - passes
   * - FF
     - +1.37 / -12.20
     - -3.70 / -7.37
     - input ``cfg_req`` -0.90, output ``cfg_rdata[12]`` -5.51
     - passes

Against release 1.1's scalar models on run 14 (outputs' setup -41.99 ps at
SS, inputs' hold -14.84 ps), the tables read the block within 1.5 ps in
setup at the inputs and within 1.5 ps in hold at the closest input. The
outputs' setup stays 18.5 ps pessimistic at SS, since each clock-to-output
arc carries its output's whole derate share (integration notes, *Views*).
The most optimistic single port in setup is ``s_axis_tdata[34]`` at FF,
+2.24 ps. The check ran twice with the same figures: on the preview layout,
and on run 18's views.

Clock-port slew range
---------------------

``make slew-margin`` on run 18's final layout, worst slack in ps with the
clock ports at each end of the range and with the BUFx4 of the constraints
(written):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Low end
     - High end
     - Written
   * - ``func`` SS, setup
     - 9.02 (15 ps)
     - 8.98 (88 ps)
     - 9.02 (49.7 ps)
   * - ``func`` SS / TT / FF, hold
     - 22.99 / 13.88 / 3.91
     - 22.99 / 13.88 / 3.91
     - 22.99 / 13.88 / 3.91
   * - ``shift`` SS, setup
     - 6,561.76
     - 6,560.31
     - 6,558.57
   * - ``shift`` SS / TT / FF, hold
     - 30.61 / 18.95 / 6.78
     - 30.61 / 18.95 / 6.78
     - 30.61 / 18.95 / 6.78

Every check passed: setup 9.02 ps at SS against the 5 ps margin, and hold
3.91 ps at FF against 3 ps. The range moves setup at SS by 0.04 ps at most
and hold not at all. The hold figure is the one that the ECO found on the
extracted routes and left, since it met the margin. It is 2.5 ps below
release 1.1's 6.39 ps, which the ECO had repaired to 6 ps.

Worst paths
-----------

Worst path of each check in sign-off's own timing of run 18 (``--release``
run), slack in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Slack
     - From
     - To
   * - ``func`` SS, setup
     - +9.0
     - ``u_stream_path.u_output_adder.operand_product[41]``
     - ``u_stream_path.u_output_adder.partial[62]``
   * - ``func`` and ``shift`` SS, hold
     - +23.0
     - ``u_stream_path.u_load_path.product[11]``
     - ``u_stream_path.u_load_path.entries[299]``
   * - ``func`` FF, setup
     - +167.6
     - ``u_stream_path.u_stream_out.read_pointer``
     - ``m_axis_tdata[32]``
   * - ``func`` and ``shift`` FF, hold
     - +3.9
     - ``u_stream_path.u_stream_in.stage_data[13]``
     - ``u_stream_path.u_stream_in.spare_data[13]`` (a register of the
       stream input, not a spare cell)
   * - ``shift`` SS, setup
     - +6,559
     - ``rnd_valid``
     - ``u_sampler.beat_input.g_entry[0].high_gate.enable``
   * - ``shift`` FF, setup
     - +6,751
     - ``rnd_valid``
     - ``u_sampler.beat_input.g_entry[0].high_gate.enable``

The setup path at SS is a carry chain of the output adder, 17 gates between
the two registers. The hold path at FF is a register-to-register hop inside the
stream input, between two registers under different clock gates.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (release 1.1)
     - Run 18 (release 1.2)
   * - Setup, worst, SS
     - +10.1 ps
     - +9.0 ps
   * - Hold, worst, FF
     - +6.4 ps
     - +3.9 ps
   * - Port register skew at SS, clock pin slew at TT
     - 31.4 ps, 51.8 ps
     - 32.5 ps, 47.8 ps
   * - Worst slew, SS
     - 311 ps
     - 304 ps
   * - Static drop, VDD / VSS
     - 1.43% / 1.22%
     - 1.32% / 1.22%
   * - Placed cells (spare cells)
     - 63,385 (none)
     - 63,816 (315)
   * - Hold buffers after the tree, in all
     - 1,814, 1,861
     - 1,902, 1,909
   * - ECO: threshold swaps, nets rerouted
     - 375, 79
     - 317, 0
   * - SLVT share, gated flops
     - 9.0%, 94.6%
     - 8.9%, 94.2%
   * - Total power at TT, full load
     - 47.20 mW
     - 47.30 mW
   * - Power ratios, idle / quarter rate
     - 13.5% / 39.1%
     - 14.0% / 39.5%
   * - Sign-off, ``--release``
     - SIGNOFF PASS, 27; 29
     - SIGNOFF PASS, 27 (runs 18 and 19); 29 (49 minutes)

The hold slack is 2.5 ps lower because the ECO no longer repairs hold that
already meets the margin (see *The ECO stop*). The gated share falls by the
35 spare registers, which the free-running register tree clocks. The idle and
quarter-rate ratios rose by 0.5 and 0.4 point on a full load of 19.08 mW
against 18.98 mW; how much of that the spare registers' clock takes was not
measured apart. ``make power-ratios`` gave these figures in both runs.
