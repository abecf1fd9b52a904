Runs 14 to 17: release 1.1
===========================

Release 1.1 changes no RTL. It makes synthesis repeat, gives the timing models
least clock-to-output delays and tables over the clock's transition, checks
their hold against the block's, and closes the block with margins of its own
over a stated clock-port slew range. Runs 14 and 15 built commit d109efc, and
runs 16 and 17 commit ed486a9, each from an empty folder in a fresh clone by
``make -k signoff SIGNOFF_ARGS=--record``, at four threads and eight for
detailed routing and the ECO, two and two side by side. Runs 14 and 15 parted
at the clock tree, which led to the last fix of ed486a9 (below), whose other
changes from d109efc are in ``flow/views.tcl``. Three more pairs were stopped
early: 055d37a in synthesis, when the view script was seen to stop on its own
check of the clock ports' transition; ac5b888 in global route and e4c96ea at
the clock tree, when the view tests below and the first comparison of runs 14
and 15 found faults.

Release run
-----------

Run 14 took 175 minutes and run 15 170, side by side with each other and,
from the placement on, with the pairs of later commits. Both ended with every
target of ``make -k signoff`` made. ``signoff run signoff/nfu.toml --release``
then ran from a worktree of d109efc next to the locked limits, on run 14's
build folder, and ended in SIGNOFF PASS with 29 checks passed in 35 minutes,
``lock`` and ``record`` among them.

Synthesis that repeats
----------------------

Four syntheses of the RTL of release 1.0 were written out with ``write_rtlil``
after each step, two and two side by side. The designs were identical after
``read_slang``, after the coarse and the fine ``synth`` passes, after
``opt -purge`` and after ``splitnets``, and differed after ``rename -wire``
(which names each flop after its output): the same wires and cells, in another
order (every module's lines sort to the same text). Everything after it follows
that order: ``dfflibmap``, ABC and the enumerated names, so the netlists of
two runs had the same cell counts and different nets. Two more syntheses from
the RTLIL written before that pass, in fresh processes, gave one order, so the
order comes from state that the RTLIL does not hold; it was not traced further
inside Yosys. ``read_slang`` at one thread instead of four did not change it.

``flow/synth.tcl`` now sorts each module's wires and cells by name
(``write_rtlil -sort``) after ``rename -wire``, before ABC, before the
enumeration and before writing the netlist. Four syntheses from empty folders
then gave one netlist (MD5 f6b3a2d6...), two with ``read_slang`` at one thread
and two at four: 60,383 cells, 9,939 flops, 197 clock gates, 13.9% SLVT (the
release 1.0 netlist had 59,995 cells). The layout stages were run twice from
release 1.0's netlist through the clock tree, side by side at four threads:
every database from the scan swap to ``6_cts.odb`` was byte-identical.

Layout stages that repeat
-------------------------

Runs 14 and 15 gave byte-identical databases through ``5_place.odb`` and
parted at ``6_cts.odb``. Their clock tree logs were the same line for line up
to ``optimize_mirroring`` at the end of the stage, which mirrored 16,957 cells
in run 14 and 16,956 in run 15 (wirelength 319,024.9 against 319,025.4 um).
The stage was run twice more from run 14's ``5_place.odb`` with the database
written before and after that command: the two databases before it were
identical and the two after it differed, with the same two counts. So
``optimize_mirroring`` in this OpenROAD does not repeat from one input, and
commit ed486a9 takes it out after placement and after the clock tree, where it
gained 1.3% of wirelength. Runs 14 and 15 went on to sign-off on their two
layouts; their figures are under *The builds side by side*.

Timing models
-------------

The hold comparison that ``make check-views`` now makes, and the setup
comparison that it made before, on the release 1.0 layout (run 12) with four
kinds of model. Each figure is the model's slack in the small top less the
block's own, in ps, so a positive figure is optimism. Setup is the worst of the
group; hold is the most optimistic port.

.. list-table::
   :header-rows: 1

   * - Models
     - Setup, inputs, SS / FF
     - Setup, outputs, SS / FF
     - Hold, inputs, SS / FF
     - Hold, outputs, SS / FF
     - Check
   * - Release 1.0: one model a corner, greatest delays, ideal clock edge
     - -0.26 / +1.67
     - -5.68 / -8.03
     - +7.65 / +1.68
     - +164.36 / +94.82
     - fails: 590 (SS) and 431 (FF) ports above 5 ps
   * - Least model added, scalar arcs at the range's ends (d109efc, release 1.1)
     - +4.05 / +3.52
     - -40.82 / -21.15
     - -13.14 / -6.79
     - -11.49 / -6.26
     - passes
   * - Tables over the clock's transition for every arc
     - +9.65 / +5.66
     - -23.03 / -14.54
     - -1.68 / -1.18
     - -7.93 / -4.21
     - fails setup by group at SS and FF
   * - Tables for hold and delays, setup with an ideal edge, measurements
       after a reread of the parasitics (ac5b888)
     - -0.26 / not run
     - -31.74 / not run
     - -1.68 / not run
     - +2.03 / not run
     - passes at SS
   * - The same, every measurement before the reread (e4c96ea, on main)
     - -0.26 / +1.67
     - -17.50 / -12.43
     - -1.68 / -1.18
     - -9.58 / -5.52
     - passes

The release 1.0 models fail the new hold comparison, at the outputs by up to
164 ps, which the single clock-to-output arc at its greatest delay caused, and
at the inputs by up to 7.65 ps (``pt_in_valid``, SS): their arcs were taken
with an ideal clock edge, while the block's constraints put a BUFx4 on the
clock port, whose transition (about 50 ps at SS) lengthens the tree's first
stage. Scalar arcs at the range's ends are safe but read the outputs' setup up
to 40.8 ps pessimistic. Tables over the range read hold within 1.7 ps but the
inputs' setup 9.7 ps optimistic, which this project could not explain: the
input nets are short (0.87 fF on ``pt_in_valid`` against 1.16 fF of pin
capacitance in the model), so the driver's load is not the cause. Main now takes
tables for hold and for the clock-to-output arcs, and setup arcs with an ideal
edge; release 1.1 carries the scalar arcs at the range's ends, the only kind
that a whole build has made so far. On run 14's own layout its models read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, inputs / outputs (group)
     - Hold, inputs / outputs (group)
     - Most optimistic port in hold
     - Check
   * - SS
     - +4.56 / -41.99
     - -14.84 / -18.02
     - input ``scan_in[1]`` -13.78, output ``cfg_err`` -10.76
     - passes
   * - FF
     - +3.71 / -24.27
     - -7.24 / -8.81
     - input ``pt_in_data[287]`` -7.07, output ``cfg_rdata[12]`` -6.04
     - passes

Clock-port slew range
---------------------

``scripts/clock_slew_margin.tcl`` on the release 1.0 layout (run 12), with the
clock ports at each end of the range and with the BUFx4 of the constraints
(written). Worst slack in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Low end
     - High end
     - Written
   * - ``func`` SS, setup
     - 8.08 (15 ps)
     - 4.95 (88 ps)
     - 3.41 (51.7 ps)
   * - ``func`` SS, hold
     - 26.15
     - 26.15
     - 26.15
   * - ``func`` TT, hold
     - 14.99 (10 ps)
     - 13.25 (60 ps)
     - 12.54 (35.0 ps)
   * - ``func`` FF, hold
     - 3.85 (8 ps)
     - 2.65 (46 ps)
     - 2.70 (25.8 ps)
   * - ``shift`` SS, setup
     - 6,592.65
     - 6,591.23
     - 6,589.37
   * - ``shift`` SS / TT / FF, hold
     - 27.59 / 16.32 / 6.82
     - 27.59 / 16.32 / 6.82
     - 27.59 / 16.32 / 6.82

The written constraints are the worst case but for one: hold at FF with the
slow end, 0.05 ps below. The check failed on this layout, as it should, since
release 1.0 was not built for the margins: setup 3.41 ps against 5 ps, and hold
2.70 ps at FF against 3 ps.

On run 14, the release build, every check passed: the range costs nothing
there, and the margins hold with room.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Low end
     - High end
     - Written
   * - ``func`` SS, setup
     - 10.85 (15 ps)
     - 10.74 (88 ps)
     - 10.15 (52.1 ps)
   * - ``func`` SS / TT / FF, hold
     - 21.36 / 12.12 / 6.39
     - 21.36 / 12.12 / 6.39
     - 21.36 / 12.12 / 6.39
   * - ``shift`` SS, setup
     - 6,572.38
     - 6,570.93
     - 6,569.16
   * - ``shift`` SS / TT / FF, hold
     - 26.12 / 17.49 / 6.39
     - 26.12 / 17.49 / 6.39
     - 26.12 / 17.49 / 6.39

Run 15 read 9.46 ps of setup and 5.90 ps of hold as written, and passed too.

The builds side by side
-----------------------

Runs 14 and 15 (d109efc) from sign-off's figures; runs 16 and 17 (ed486a9)
stopped in the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
     - Runs 16 and 17
   * - Synthesized netlist
     - 60,376 cells, MD5 f6b3a2d6
     - the same file
     - the same file
   * - ``5_place.odb``
     - MD5 801de695
     - the same file
     - one file (MD5 9aad2060), no mirroring
   * - ``6_cts.odb`` and later
     - differ from run 15
     - differ from run 14
     - one file each through ``8_route.odb``; the SPEF alike but for its date
   * - Hold buffers (tree, global route, ECO)
     - 1,814 + 39 + 8
     - 1,814 + 39 + 2
     - 1,820 after the tree
   * - Placed cells
     - 63,385
     - 63,382
     -
   * - Setup at SS, ``func``
     - +10.15 ps
     - +9.46 ps
     -
   * - Hold at FF
     - +6.39 ps
     - +5.90 ps
     -
   * - Port register skew at SS
     - 31.4 ps
     - 32.2 ps
     -
   * - Clock pin slew at TT
     - 51.8 ps
     - 51.7 ps
     -
   * - Drop, ``VDD``
     - 1.43%
     - 1.43%
     -
   * - Power at TT, full load
     - 47.198 mW
     - 47.197 mW
     -
   * - Power ratios, idle / quarter
     - 13.5% / 39.1%
     - 13.5% / 39.1%
     -
   * - Sign-off
     - SIGNOFF PASS, 27 passed
     - SIGNOFF PASS, 27 passed
     - not reached
   * - Own checks (``make -k signoff``)
     - every one passed
     - every one passed
     - not reached

Runs 16 and 17 stopped in the ECO's detailed route on the same two pins,
``SE`` of ``u_lane.first_difference[14]`` and of
``u_lane.u_butterfly.u_mul.u_reduce.m_high_3[22]``, which had no access point
(DRT-1231). Neither flop was touched by the ECO. A retry was tried on a copy
of run 16's routed database: catch the stop, take the wires off the nets of
the pins that the router names (the two scan-enable nets here) and run global
and detailed routing again. The second attempt got past the pins, and after
64 iterations 194 violations remained (113 shorts, 60 end-of-line keep-outs,
11 spacing and 10 others), most of them between rerouted clock nets and
their neighbours, against none in runs 14 and 15. The ECO's own timing then
read setup +11.41 ps and hold +3.97 ps. A second try on the same copy took
the wires off every signal net after the stop and routed the whole block
again from fresh guides: pin access then passed, and after 64 iterations the
same 194 violations remained (the nets most often named: ``net4026`` 26
times, the clock leaf nets ``clknet_2_1__leaf_clk_regs`` 14 and
``clknet_2_2__leaf_clk_regs`` 12, and the supplies). So the fault lies in what
the ECO placed on this layout, not in how it reroutes, and neither retry is in
the flow: a build of ed486a9 or later stops in the ECO until this is mended.
The ECO's placement around those nets was not examined.

Worst paths
-----------

The worst path of each sign-off timing report of run 14, from the setup and
hold reports of ``signoff`` in ``func`` and ``shift``:

.. code-block:: text

   func SS setup: +10.1 ps (group clk), u_stream_path.modulus[9]$_SDFFE_PP0P_ -> u_stream_path.tw_data[59]$_DFF_P_
   func SS hold: +21.4 ps (group clk), u_stream_path.u_load_path.operand_a[22]$_DFFE_PP_ -> u_stream_path.u_load_path.operand_a[3]$_DFFE_PP_
   func FF setup: +152.7 ps (group clk), u_stream_path.u_stream_out.read_pointer$_SDFF_PP0_ -> m_axis_tdata[58]
   func FF hold: +6.4 ps (group clk), u_ntt_engine.g_lane[0].u_lane.write_count[2]$_SDFFE_PP0P_ -> u_ntt_engine.g_lane[0].u_lane.g_buffer[0].u_buffer.u_macro
   shift SS setup: +6571.1 ps (group clk), rnd_valid -> u_sampler.beat_input.g_entry[0].high_gate.enable$_SDFF_PP0_
   shift SS hold: +21.4 ps (group clk), u_stream_path.u_load_path.operand_a[22]$_DFFE_PP_ -> u_stream_path.u_load_path.operand_a[3]$_DFFE_PP_
   shift FF setup: +6753.8 ps (group clk), u_stream_path.u_stream_out.read_pointer$_SDFF_PP0_ -> m_axis_tdata[58]
   shift FF hold: +6.4 ps (group clk), u_ntt_engine.g_lane[0].u_lane.write_count[2]$_SDFFE_PP0P_ -> u_ntt_engine.g_lane[0].u_lane.g_buffer[0].u_buffer.u_macro

