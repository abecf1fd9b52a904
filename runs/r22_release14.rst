Runs 22 and 23: release 1.4
===========================

Release 1.4 mends two faults of release 1.3. A compute reset stopped the
pass-through and lost every word offered during it, and ``scan_en`` was never
timed on the signed-off layout. The first is a metal-only change of release
1.3's final layout (specification, section *Metal-only revision*). The second
is a change of ``constraints/shift.sdc`` and of sign-off alone.

Run 22 rebuilt releases 1.2 and 1.3 in a fresh clone of bac0292 from an empty
build folder (``make gds views rev-gds rev-views``), and release 1.4 was then
made and signed off on that build folder from the main checkout at 4b89936
(``make rev2-route rev2-gds rev2-views``, then ``make -k -j3 rev2-signoff
SIGNOFF_ARGS=--record``). Commit 5b88f6d then changed a comment of
``eco/patch2.tcl`` alone; ``make`` ran the patch again on run 22's folder and
wrote a byte-identical ``1_patch.odb``, and nothing after it. Run 23 built
all three again in a fresh clone of 4b89936, moved to 5b88f6d during release
1.2's detailed routing, from an empty folder (``make gds views rev-gds
rev-views rev2-gds rev2-views``, 01:56 to 03:37). Both ran at four threads and
eight for detailed routing.

The pass-through and the compute reset
--------------------------------------

The requirements make the pass-through the cluster's read-return bus, and a
compute reset of one block must not stop the read returns of the units east of
it. ``pass_through.sv`` cleared both valid stages while its registered reset
was high and loaded stage 1 with ``in_valid && !rst``. With ``pt_in_valid``
high in every cycle through a 32-cycle ``rst_n``, 33 words were lost and
nothing reported it. The bench could not see this, because it held
pass-through traffic back from the fall of ``rst_n`` until eight cycles after
its rise.

The fix loads both valid stages in every cycle with no reset (stage 1 from
``pt_in_valid``, stage 2 from stage 1). It stands in ``eco/revision2.patch``
with the bench change, which drops the hold-back and the check that
``pt_out_valid`` is low in reset and adds the run ``passthrough``. That run
offers words in every cycle and in bursts through six compute resets of 32,
32, 33, 40, 300 and 257 cycles, while idle and in passes 1 and 2, and checks
every word two cycles later and the count of words around each reset. It was
written from the interface by an author other than the RTL's.

On release 1.3's RTL with the new bench (a copy with ``eco/revision.patch``
and the bench part of ``eco/revision2.patch``), ``passthrough`` fails at the
first reset::

    t=528.889 ns: rst_n for 32 cycles while idle, steady traffic
    ERROR t=533.778 ns cycle 601: pt_out_valid 0, expected 1
    ERROR t=534.667 ns cycle 602: pt_out_valid 0, expected 1

``rows``, ``stress``, ``resets`` and ``realign`` fail there as well, since
their traffic now runs through their resets, and ``workload``, ``quarter``,
``idle`` and ``index_lock`` pass. On the revised RTL all nine runs pass
(25 s together), and the run's check was seen to fail on three altered copies
of the RTL: a valid cleared for one cycle after the reset, a third stage, and
both stage clock gates forced open.

The gate-level patch
--------------------

The revised RTL synthesizes to 60,383 cells, four fewer than release 1.3's.
In release 1.3's layout stage 1's valid register loads from
``u_pass_through._1161_``, an AND3 of ``!rst_q``, ``!rst`` and
``pt_in_valid``, and stage 2's from ``u_pass_through._1162_``, an AND2 of the
stage 1 valid and ``!rst_q``. ``eco/patch2.tcl`` moves the reset inputs onto
the valid of the same gate, so each gate becomes a buffer of its valid, with no
spare and no cell added:

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - Pin
     - From
     - To
   * - ``u_pass_through._1161_/A``
     - ``u_pass_through._0_``
     - ``net7645``
   * - ``u_pass_through._1161_/B``
     - ``u_pass_through._581_``
     - ``net7645``
   * - ``u_pass_through._1162_/B``
     - ``u_pass_through._0_``
     - ``u_pass_through.g_group[0].u_stage2_gate.enable``

The AND3's own valid input is on ``net333``, after the input buffer
``input333``. That net runs on M2 to M6, so a route of it would have changed
the M5 and M6 masks. ``net7645``, between the hold buffer ``hold7645`` and
the input buffer, carries the same value on M1 to M3. The path to stage 1
now skips the input buffer (19.2 ps at FF), and the hold buffer, which drives
two more pins and about 17 um more wire, became 17.6 ps slower, so the hold
check at stage 1 went from 49.6 to 48.6 ps at FF and its setup slack at FF
from 333.9 to 304.9 ps (views' parasitics of each release). The block's
worst hold stays elsewhere (+3.9 ps at FF, below).

Four nets changed their pins. The route of release 1.3 (``eco/route*.tcl``)
routed three of them in its first attempt on M2 to M4 with 0 violations; the
fourth, ``u_pass_through._581_``, keeps its driver alone and lost its wire.
The router's rule check on the merged layout found no violation on the
routed nets. Its box around them holds 18 markers between held nets (12
end-of-line keep-outs, 4 end-of-line spacings, one corner spacing and one
metal spacing), and the same check on release 1.3's ``final.odb`` in the
same box gives the same 18, so none comes from this change.

Masks
-----

``make rev2-masks`` compared release 1.3's GDS with release 1.4's. Every
base layer, M1 and every layer from V4 up are the same; the rest lie within
(1.8, 2.8) to (55.0, 12.9) um, in the pass-through band:

.. list-table::
   :header-rows: 1

   * - Layer
     - XOR area (um2)
     - Polygons
   * - V1
     - 0.0016
     - 5
   * - M2
     - 1.021
     - 41
   * - V2
     - 0.024
     - 74
   * - M3
     - 0.325
     - 59
   * - V3
     - 0.018
     - 42
   * - M4
     - 0.959
     - 21

scan_en in shift
----------------

``shift.sdc`` held ``scan_en`` at 1 by case analysis, and ``func.sdc`` holds
it at 0, so no path from it was timed on the signed-off layout in either
mode. The build stages bound it by a 5 ns maximum delay in ``func``, which
nothing reported on the final layout. ``shift.sdc`` now gives it the shift
budget of every port, 3.0 ns each side on ``clk``. ``func.sdc`` keeps its
case analysis, since it is an input of release 1.2's stages.

``scripts/scan_enable_timing.tcl`` (``make scan-enable``, ``rev2-scan-enable``)
requires a timed setup and hold check from ``scan_en`` at the SE pin of every
scan flop and clock gate, at SS and at FF on the views' parasitics, and gives
the settle time. On release 1.2's layout with release 1.3's ``shift.sdc`` it
fails, all 10,136 pins untimed; with the new one it passes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Worst setup (ps)
     - Worst hold (ps)
     - Settle before the edge (ps)
   * - SS
     - +5,712.6 (``u_stream_path.u_output_adder.u_noise_gate.u_cell/SE``)
     - +93.0
     - 1,287
   * - FF
     - +6,232.4
     - +39.0
     - 768

The same figures came on release 1.4's layout, whose ``scan_en`` tree is
release 1.2's. Sign-off's shift mode now times 52,268 endpoints, against
42,118 for release 1.3, and its worst shift setup is the ``scan_en`` path
above. The ``clocks`` check counts 9,844 port registers on ``clk`` in shift
(32.5 ps skew in ``func``, 34.7 ps in ``shift`` against 500 ps).

Sign-off of release 1.4
-----------------------

``make -k -j3 rev2-signoff SIGNOFF_ARGS=--record`` (run 22, 01:55 to 02:31):
SIGNOFF PASS, 29 passed, every own check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 21)
     - Release 1.4 (run 22)
   * - Setup, ``func`` SS
     - +9.02 ps
     - +9.02 ps
   * - Hold, FF
     - +3.91 ps
     - +3.91 ps
   * - Setup, ``shift`` SS
     - not timed from ``scan_en``
     - +5.71 ns (``scan_en``)
   * - ``frozen``
     - 17 of 17 against release 1.2
     - 17 of 17 against release 1.3, 0 cells added, removed, resized or
       moved, 4 nets rerouted
   * - Synthesized cells
     - 60,387
     - 60,383
   * - Bench, gatesim, mutants
     - 12, 16 items; 28 of 30, 18 of 20
     - 13, 18 items; 28 of 30, 18 of 20
   * - Power at TT, full, quarter, idle
     - 19.08, 7.53, 2.68 mW
     - 19.08, 7.53, 2.68 mW
   * - Static drop
     - 1.32% ``VDD``
     - 1.32% ``VDD``

The own checks: floorplan with the six spares of release 1.3 in use, SLVT
8.9%, gated flops 94.2%, scan shift 8 of 8 chains, the reset X simulation on
the revised RTL, the views read back (LEF MD5 81c85576e95d and pin list
39f7bc991e18 equal to release 1.2's), the slew margins in both modes, power
ratios 14.0% and 39.5%, the limb run (525,481 cycles), the mask XOR and the
``scan_en`` check.

Release 1.4's files in run 22 (MD5, first 12 digits): ``1_synth.v``
385f4fabbfdb, ``1_patch.odb`` b2074f5af239, ``final.odb`` a821103fd87b,
``final.def`` bf7a322083a3, ``final.v`` 64a7dca19609, ``final.gds``
de72a3358db8. Releases 1.2 and 1.3 in run 22 had their recorded checksums
(``final.odb`` 9993327a2d96 and a6925dd80bfd, GDS 33aeccea215e and
ac835d44847d), and ``7_grt.odb`` was 7ef4e857a9d5, as in run 21.

``signoff run signoff/nfu_rev2.toml --release`` ran from 02:58 to 03:43 in a
worktree of 254387f beside the locked limits, on run 22's build folder, and
ended in SIGNOFF PASS with 30 checks passed, ``lock`` and ``record`` (24 of
24) among them.

Run 23 repeated run 22
----------------------

Every file that run 23 wrote had run 22's checksum: release 1.2 from
``1_synth.v`` (f6b3a2d652ef) to ``final.odb`` (9993327a2d96) and its GDS,
release 1.3's ``1_patch.odb``, ``final.odb`` and GDS, and release 1.4's
``1_patch.odb`` (b2074f5af239), ``final.odb``, DEF, netlist and GDS. The
views of all three releases were byte-identical, the Liberty models and
spare lists included, and their SPEF files were equal but for the ``*DATE``
line. ``7_grt.odb`` differed in its bytes again (56262bff3629 against
7ef4e857a9d5), as recorded for release 1.2, with the same ``8_route.odb``
after it.

Releases 1.2 and 1.3 with the new shift.sdc
--------------------------------------------

``signoff run signoff/nfu_rev.toml`` on run 22's folder first ended in
SIGNOFF FAIL with 29 passed and ``record`` failed, since the recorded
figures were those of the old ``shift.sdc``::

    exceptions, 9, recorded as 10 (within 0.02)
    timed_endpoints, 52268, recorded as 42118 (within 842)

Both releases were then signed off with ``--record`` side by side (04:23 to
05:07): release 1.3 SIGNOFF PASS with 29 passed, release 1.2 SIGNOFF PASS
with 28 passed, each with setup +9.02 ps, hold +3.91 ps and ``shift`` setup
+5.71 ns from ``scan_en``. Their recorded rows now give 9 exceptions and
52,268 timed endpoints. Neither ran ``make signoff``'s own checks again; the
``scan_en`` check ran on release 1.2's layout with the figures above.
