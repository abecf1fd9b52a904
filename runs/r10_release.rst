Runs 10 to 13: the builds to release 1.0
========================================

Run 9 left one sign-off miss, the FF slew of one net of 98 loads, and the
timing models read the input paths up to 15.6 ps optimistic. Runs 10 to 13 are
four builds from empty folders, each by ``make -k signoff SIGNOFF_ARGS=--record``
in a fresh clone, at four threads and eight for detailed routing and the ECO.
Each one found the next miss. Where time allowed, a fix was tried on a copy of
the previous build's databases before it went into the next build.

Slew at FF
----------

The 98-load net was a buffer tree that placement repair built for a select of
the stream path, and its wire set the slew, so upsizing its driver to BUFx24
stopped 2 ps short. Placement repair now splits nets above 48 loads, and both
placement and global-route repair take slew to 10% under the limit. Repair's
own trees had reached 108 loads. Placement found 126 to 140 fanout violations
and added 148 to 173 buffers, and global route repaired 28 to 43 nets to the
margin. ``electrical`` passed in runs 10, 11 and 12, so its pending row went.

Run 10
------

Run 10 began at commit acdffa5. At global route it took commit 73ad2e1, which
kept that stage at the plain slew limit, and nothing before global route
changed. Sign-off failed three checks.

.. code-block:: text

   fail setup/func/SS: -0.002822 ns (at least 0), u_stream_path.modulus[1]$_SDFFE_PP0P_/QN to u_stream_path.u_stream_out.entry_data[92]$_DFFE_PP_/D; 2 of 20600 endpoints miss
   fail slew/func/TT: 65.852 ps (at most 60), u_pass_through.out_valid$_SDFF_PP0_/CLK; 1 of 9939 pins over
   fail pending/slew/*/FF: nothing fails under the pending row nfu:electrical:slew/*/FF: remove the row

The tree builder had hung the pass-through's lone ``out_valid`` register,
near the east edge, on a branch net 80.9 um from its BUFx12. The ECO now gives
each clock pin more than 50 um from its driver a BUFx4 of its own, halfway
along.

Run 11
------

Run 11, at commit 1009530, was the first with the derate shares in the timing
models and went through unchanged. Its clock tree step ended at -25.4 ps
(run 10: -3.4 ps), and sign-off read -16.0 ps of setup at SS on 27 endpoints,
again from ``modulus[1]``, through a chain of six repair buffers, into the
output adder. A second pass-through register, the stage-2 gate enable, hung
75.7 um from its driver and read 71.3 ps of clock pin slew at TT. The ECO's new
step buffers both registers on a copy.

Setup after the ECO
-------------------

Threshold swaps leave short paths whose cells are all SLVT. An ECO step that
upsized, on each failing path, the stage of the greatest delay was tried on
copies of both routed databases, and made things worse each time after the
reroute and extraction, so it is not in the flow.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup after swaps (ps)
     - Cells upsized
     - Nets rerouted
     - Router violations
     - Setup after the ECO (ps)
   * - Run 10
     - -2.67
     - 113, on paths within 3 ps
     - 207
     - 34, in the output adder
     - -44.64
   * - Run 11
     - -16.40
     - 123, on failing paths, each once
     - 234
     - 0
     - -76.72

The larger loss was in the global route. Its repair had reached -15.4 ps in
run 10 and -42.3 ps in run 11, but routing every net afresh after the repair
read -41.6 ps and -53.8 ps. Rerouting only the nets that the repair changed
(``-start_incremental``), as before run 9, read -35.9 ps on run 11's clock
tree without the GRT-0228 stop that had led to the fresh route, so run 13
took it. It stopped there (below), and the fresh route stands.

Timing models
-------------

``write_timing_model`` sets the SDC's derates aside while it works, so every arc
of a model was underated. The view script now times each port with the
derates and without them and adds the difference to the model. A setup or
hold arc gets its input's share less the part that the derates move the
budget's reference register, since the top counts the budgets from that
register's derated arrival. A clock-to-output arc gets its output's whole
share. The check on run 9's layout, and then on run 11's own views:

.. list-table::
   :header-rows: 1

   * - Group, worst port slack of the model less the block's (ps)
     - Run 9, before
     - Run 9, shares added
     - Run 11
     - Run 12
   * - Inputs, setup, SS
     - +15.60
     - -0.42
     - -5.38
     - -0.26
   * - Outputs, setup, SS
     - +9.44
     - -7.09
     - -6.79
     - -5.68
   * - Inputs, setup, FF
     - +11.73
     - +2.16
     - +1.81
     - +1.67
   * - Outputs, setup, FF
     - +1.65
     - -8.61
     - -8.44
     - -8.03

A top that derates the clock-to-output arcs counts part of the output share
twice, which is why the outputs read pessimistic. Each output has one arc, at
its greatest delay, so hold against an output reads too much slack at the top
(up to 164 ps at SS and 95 ps at FF in run 12). The integration notes say so.

Run 12: the release build
-------------------------

Run 12 began at commit 8529be3 in a fresh clone with an empty build folder.
The ECO script of that commit still held the setup upsizing, so commit 4fa76ea
took it out and was pulled into the clone while detailed routing ran, before
the ECO stage started. No input of a stage before the ECO differs between the
two commits, and every stage ran once. Its stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells added
     - Notes
   * - Synthesis
     - not timed
     - not timed
     - 59,995 cells
     - 9,939 flops
   * - Placement repair
     - 0
     - not timed
     - 170 buffers on 134 nets over 48 loads
     -
   * - Clock tree and repair
     - -14.49
     - +5.70
     - hold 1,705
     -
   * - Global route, repaired
     - -27.69
     -
     - 69 for slew and fanout, hold 55
     - estimate before the fresh route
   * - Global route, routed again
     - -39.40
     - +0.86
     -
     - overflow 0
   * - Detailed route
     - -19.71
     - -2.39
     -
     - 0 violations
   * - ECO
     - +3.30
     -
     - 1 clock reach buffer, hold 21
     - 74 threshold swaps, 4 leaf buffers moved, 1 driver upsized, 54 nets rerouted, 0 violations
   * - Sign-off
     - +3.4 (``func``)
     - +2.7 (``func``, FF)
     - 63,417 placed
     - SIGNOFF PASS, 27 checks passed

The tool's lines:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 510 s
   PASS  clocks       16 of 16 items passed, 1154 s
   PASS  electrical   13 of 13 items passed, 509 s
   PASS  ir           2 of 2 items passed, 1678 s
   PASS  drc          3 of 3 items passed, 1635 s
   SIGNOFF PASS nfu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no copy of the locked
limits beside it. The release run below compared them.

Worst paths, as the tool printed them:

.. list-table::
   :header-rows: 1

   * - Item
     - Slack (ns)
     - Path
   * - setup/func/SS
     - 0.003408
     - ``u_header0_gate.enable`` to ``u_load_path.operand_a[3]``
   * - setup/func/FF
     - 0.18888
     - ``m_axis_tready`` to ``u_stream_out.count[1]``
   * - hold/func/SS
     - 0.026153
     - sampler lane 3 ``position_q[2]`` to lane 2 ``position_q[0]`` scan input
   * - hold/func/FF
     - 0.002697
     - ``passes[0]`` to ``u_sequencer.state[4]``
   * - setup/shift/SS
     - 6.5889
     - ``rnd_valid`` to a beat-input gate enable
   * - hold/shift/FF
     - 0.002697
     - as in ``func``

Clock pin slew at TT was 57.9 ps (limit 60 ps), port register skew at SS
25.9 ps (limit 44.4 ps), the static drop 1.60% on ``VDD`` and 1.24% on
``VSS``, and total power at TT 47.15 mW, of which the memories' Liberty views
give 28.22 mW. By ``scripts/clock_spread.tcl`` on the clock-tree database,
the arrival at FF spread by at most 42.5 ps inside a branch (median 1.4 ps),
261 scan hops crossed branches, and the tree step added 1,705 hold buffers.

The project's own checks on run 12's layout all passed: floorplan and scan
targets 55 of 55, SLVT 8.6% (5,466 of 63,417 cells), 94.6% of flops behind
clock gates, all eight chains shifting in simulation, the four-state reset
check, the whole-limb run (525,481 cycles) and the views' read-back.

.. list-table::
   :header-rows: 1

   * - Standard-cell power at TT
     - Run 9
     - Run 10
     - Run 11
     - Run 12
   * - Full load (mW)
     - 18.83
     - 18.97
     - 18.98
     - 18.93
   * - Quarter rate
     - 39.1%
     - 39.3%
     - 39.2%
     - 39.1%
   * - Idle
     - 13.5%
     - 13.9%
     - 13.7%
     - 13.6%

The quarter rate stays 0.9 point under its limit, short of the one point
aimed at. The floor is the tree above the clock gates and about 540 ungated
control flops, which these runs did not change.

The whole ``make -k signoff`` of run 12 took 126 minutes, of which the
sign-off run took 31.

The release run was then made from the main checkout, where the locked
limits lie beside it, with its build folder pointed at run 12's and at commit
f5b9e73, whose build inputs are those of 4fa76ea. It took 32 minutes:

.. code-block:: text

   $ signoff run signoff/nfu.toml --release -j 4 --out build/signoff/release
   PASS  lock         2 of 2 items passed, 0 s
   SIGNOFF PASS nfu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run 13
------

Run 13, at commit 5cbf7da, put the incremental reroute in global route. On its
own tree, setup repair stopped at once inside the incremental route:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (295, 169) usage=65535 limit=3300

This is the stop that had led to the fresh route before run 9. It comes from
the router's incremental mode and depends on the tree, since the same script
ran clean on run 11's tree. Global route again routes every net afresh after
its repair, and the loss between the repaired estimate and the fresh routes
(12 to 26 ps in runs 10 to 12) stays, to be recovered by the ECO.
