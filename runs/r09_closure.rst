Run 9: closure from an empty build folder
=========================================

Run 8 ended with only the static drop failing, on limits that charged every
memory its Liberty power plus 1.5 mW. The limits now charge the Liberty power
alone (3.2 mW for a table or twiddle memory, 6.2 mW for a row buffer) and hold
the die to 21,600 um2. Run 9 takes each remaining class of miss to its cause:
the memories' grid, the hold repair, the idle power and the place of the row
buffers. Trials were judged at the clock tree and global route in folders of
their own. The release build was then made by ``make -k signoff`` in a fresh
clone with an empty build folder.

Static drop
-----------

A memory's M4 supply pins were reached only where the core's M5 straps crossed
them, once or twice over a row buffer 8.36 um wide. The new grid gives every
memory straps of its own (M5 at 1.08 um, M6 at 2.16 um and M7 at 4.32 um
pitch), sized in *Specification*, section *Power*.

.. list-table::
   :header-rows: 1

   * - Layout
     - Memory power
     - ``VDD``
     - ``VSS``
   * - Run 8
     - Liberty plus 1.5 mW each
     - 2.54%
     - 2.11%
   * - Run 8's layout with the new grid
     - Liberty
     - 1.64%
     - 1.25%
   * - Trial with the new grid and floorplan, routed
     - Liberty
     - 1.37%
     - 1.24%
   * - Run 9
     - Liberty
     - 1.80%
     - 1.32%

Global routing kept no overflow with the denser straps. ``scripts/ir_check.tcl``
(1.5 mW per memory) leaves ``make signoff``, since sign-off's own ``ir`` now
judges the limit on the larger Liberty power.

Row buffers of the one lane
---------------------------

Run 8 placed the pair for two lanes, one buffer at x = 76.5 um and one flush
with the east edge. Its placement put the logic that drives both buffers'
pins around (150, 66) um, 73 um from the west buffer. The floorplan now
centres the pair under the twiddle memory on the plan's 60 um lane pitch, at
x = 97.6 and 149.3 um, 22 um from the east edge.

Hold repair
-----------

Run 8's tree added 8,099 hold buffers. Counted on its clock-tree database at
FF, 5,822 of 9,931 scan hops joined flops under different clock gates, and
4,201 of the buffers sat between a flop and the next scan input. The arrival
spread inside one branch was small (median 1.4 ps, widest 45.5 ps), so the
cause was the chain order, not the branches themselves.

- The stitcher groups each clock's flops by the gate above them, splits a
  group where its flops lie more than 8 um apart and runs the chain cluster
  by cluster. Hops between gates fell from 5,822 to 280, and the chain wire
  grew 39%.
- With that order a tree of BUFx12 still added 4,287 buffers. Removing them on
  a copy and timing the misses at FF gave 715 input-port endpoints (the locked
  minimum input delay is 0 ps from the mean clock arrival), 428 memory inputs
  (50 ps of hold in the kit's view) and 49 scan inputs.
- ``-balance_levels`` changed nothing (8,099 again). Hold repair may now use
  the kit's HB delay cells, which give such paths 20 to 40 ps in one cell.

.. list-table::
   :header-rows: 1

   * - Tree, on the trial placement unless noted
     - Hold buffers
     - Setup WNS after the tree (ps)
     - Ungated clock buffers, TT (mW)
   * - Run 8, BUFx12, location order (run 8's placement)
     - 8,099
     - 0
     - 1.85
   * - BUFx12, gate order
     - 4,287
     - 0
     - 1.94
   * - BUFx4 to BUFx12, gate order
     - 4,235
     - -0.30
     -
   * - BUFx4 to BUFx12 with leaves at 30% of their limit
     - 3,880
     - 0
     - 1.46
   * - BUFx12, gate order, delay cells
     - 1,692
     - -1.54
     - 1.94
   * - Leaves at 30%, gate order, delay cells (the flow)
     - 1,550
     - 0
     - 1.46
   * - Run 9
     - 1,758
     - -0.84
     - 1.44

The power column is the TT power of the clock buffers above every gate,
timed with placement parasitics, the part of the tree that runs in idle. For
run 8 it reads 1.85 mW against sign-off's 1.80 mW on its final layout.

Run 9's clock-tree database, by ``make clock-spread``: clock arrival at FF
from 148 to 188 ps on ``clk``, spread inside a branch median 1.4 ps and
widest 30.5 ps, 258 scan hops across branches against 5,822, and 1,758 hold
buffers against 8,099.

Global route crash
------------------

The tree of BUFx4 to BUFx12 had been dropped after global routing stopped in
its incremental reroute (GRT-0228, an edge usage of 65,535 against 3,300, a
16-bit count gone below zero). Global route now routes every net again after
its repair, which costs about 15 s. Run on this session's mixed tree, the old
incremental script did not stop (overflow 0, 114 cells added), so the crash
was not reproduced and its cause inside the router is not known.

Clock pin slew
--------------

The routed trial failed sign-off's ``clocks`` check at TT: 74.9 ps on eight
clock pins of the stream output's entry registers, against 60 ps. Their leaf
buffers stood 35 to 46 um from their registers, because the branch points of
the gated trees of the stream input and output fell on the sampler memories
and legalization pushed the buffers beside them. The ECO now moves each clock
leaf buffer over 15 um from its loads to their centre before its repairs, and
routes the moved buffers' nets again. On a copy of the trial, 13 buffers
moved, the router left no violation, and ``clocks`` passed 16 of 16. Placing
the branch points clear of the memories in the tree step itself
(``-obstruction_aware``) was not tried.

Release build
-------------

The release build ran ``make -k signoff SIGNOFF_ARGS=--record`` in a fresh
clone with an empty build folder, at eight threads for detailed routing and
the ECO and four elsewhere. It was made in three parts, and every stage ran
once on its own inputs. The first part, at commit fa274ad, went from
synthesis to the extracted routes in 59 minutes and was stopped as the ECO
began, when the clock leaf buffers' slew was found on the trial. The second,
at eb79b57 with that ECO step, took 65 minutes to the whole sign-off run and
the own checks, and its sign-off run failed port skew on one register and the
FF slew of one net (SIGNOFF FAIL, 25 passed, failed ``clocks``,
``electrical`` and ``record``). The third, at 5fa33d5 and 8d8026a (the port
register delay, the slew rounds and the pending list), redid the ECO and
everything after it in 64 minutes. No input of a stage before the ECO
changed between the three commits.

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
     - 60,002 cells
     - 9,939 flops, 197 clock gates
   * - Placement repair
     - 0 (worst +1.98)
     - not timed
     -
     - 54% utilization
   * - Clock tree and repair
     - -0.84
     - +7.47
     - tree 1,467, setup 35, hold 1,758
     -
   * - Global route, first routes
     - -58.99
     - -4.63
     -
     - overflow 0
   * - Global route after repair
     - -28.21
     - +1.85
     - 141
     - overflow 0
   * - Detailed route
     - -14.50 on the extracted routes
     - -2.93
     -
     - 0 violations, 18 min at eight threads
   * - ECO
     - +5.13
     - +4.02
     - 17 hold buffers, 1 clock buffer; 96 threshold swaps, 4 upsized drivers, 6 clock buffers moved
     - 45 nets rerouted, 0 violations
   * - Sign-off
     - +5.2 (``func``, SS)
     - +3.9 (FF)
     -
     - 63,042 placed cells, 367 mm of wire, 0 router violations

Sign-off
--------

The third part's sign-off run, with ``--record``:

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 324 s
         fail slew/func/FF: 14 pins over; worst u_stream_path._38003_/A1 0.3224 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 325 s
   PASS  clocks       16 of 16 items passed, 960 s
   PASS  ir           2 of 2 items passed, 1399 s
   PASS  drc          3 of 3 items passed, 1739 s
   SIGNOFF OPEN nfu (not signed off): 26 passed; open: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` has nothing to compare in a clone outside the project's own folder,
and ``record`` wrote ``runs/signoff.csv`` in this run. Worst paths, as the
tool printed them:

.. list-table::
   :header-rows: 1

   * - Item
     - Slack (ns)
     - Path
   * - setup/func/SS
     - 0.005183
     - ``u_stream_in.u_header0_gate.enable`` to ``tw_data[51]``
   * - setup/func/FF
     - 0.18103
     - ``s_axis_tvalid`` to the enable of ``u_stage_high_gate``
   * - hold/func/SS
     - 0.014561
     - ``passes[1]`` to ``generator_arm``
   * - hold/func/FF
     - 0.003933
     - lane ``first_sum[9]`` to ``wdata_in[9]`` of row buffer 0
   * - setup/shift/SS
     - 6.569
     - ``rnd_valid`` to a beat-input gate enable
   * - setup/shift/FF
     - 6.7573
     - the same
   * - hold/shift/SS
     - 0.014561
     - as in ``func``
   * - hold/shift/FF
     - 0.003933
     - as in ``func``

Port skew at SS is 40.6 ps (limit 44.4 ps) after the ECO's delay of
``out_valid``, clock pin slew at TT 49.6 ps (limit 60 ps), drop 1.80% on
``VDD`` and 1.32% on ``VSS``, both at the lane's registers east of the east
row buffer. Total power at TT is 47.05 mW, of which the memories' Liberty
views give 28.22 mW.

Own checks
----------

The same ``make -k signoff`` ran the project's own scripts on the final
layout. Every one passed except the read-back of the timing models.

.. list-table::
   :header-rows: 1

   * - Script
     - Run 8
     - Run 9
   * - Floorplan and scan targets
     - 55 of 55
     - 55 of 55
   * - SLVT share
     - 6.9%
     - 8.2% (5,177 of 63,042 cells)
   * - Flops behind clock gates
     - 94.6%
     - 94.6% (9,398 of 9,939)
   * - Scan shift
     - 8 of 8 chains
     - 8 of 8 chains
   * - Reset X simulation
     - passed
     - passed
   * - Idle power against full load
     - 14.9% (2.92 of 19.62 mW)
     - 13.5% (2.54 of 18.83 mW)
   * - Quarter rate against full load
     - 39.9% (7.83 of 19.62 mW)
     - 39.1% (7.35 of 18.83 mW)
   * - Limb time
     - 525,481 cycles
     - 525,481 cycles
   * - View read-back
     - not run
     - failed: the models read input setup slack 15.6 ps (SS) and 11.7 ps
       (FF) better than the block, against the script's 5 ps

The idle ratio now has 1.5 points of margin. The quarter rate has 0.9, short
of the point that was aimed at: the lighter tree lowered quarter-rate power by
0.48 mW, but full load fell by 0.80 mW as well, with the fewer hold buffers and the lighter tree. The
view read-back fails because ``write_timing_model`` drops every derate from
the models' check arcs. Both SPEF files are equal, since the kit has one set
of extraction rules.

Left for the next run
---------------------

- The FF slew of net5289 (98 loads, 322.4 ps against 320 ps on 14 loads).
  Upsizing its driver to BUFx24 left it 2.4 ps over, and splitting it on the
  routed database left 21 routing violations near the west row buffer. A
  fanout limit in the placement repair would split such nets before routing.
- Branch points of the gated trees that fall on memories. The ECO moves their
  leaf buffers back; ``clock_tree_synthesis -obstruction_aware`` was not
  tried.
- The ECO reads the out_valid register's clock 15 ps later than sign-off at
  SS, so its port-skew step keeps a 15 ps margin. The cause was not found.
- Synthesis gives different netlists from run to run with the same cell
  counts, so a second build from an empty folder would land a little away
  from these figures.
- The GRT-0228 crash of the incremental reroute was not reproduced, and
  its cause is not known.
