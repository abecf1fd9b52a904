Run 7: first full pass to GDS
=============================

Commit 4510fe8 registers the stream handshake inputs (run 6 found them
failing by 23 to 65 ps after the clock tree) and launches the flow's free
``scan_en`` at the mean clock arrival. The flow of commit 86ffbdd and its
successors was run from synthesis to GDS in ``build/nfu``: placement and the
clock tree at four threads, detailed routing and the ECO at eight.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells added
     - Notes
   * - Placement repair
     - 0 (worst +0.43)
     - not timed
     -
     - 54% utilization, 11,216 um2
   * - Clock tree and repair
     - -4.19
     - +7.12
     - tree 1,471, setup 83, hold 8,313
     - 59% utilization
   * - Global route, first routes
     - -65.75
     - -1.73
     -
     - overflow 0
   * - Global route after repair
     - -27.78
     - -3.75
     - 444
     - overflow 0, 12,215 um2
   * - Detailed route
     - -12.59 (TNS -30.74)
     - -0.80
     -
     - 0 violations, 0 antenna nets, 15 min at eight threads
   * - ECO on the extracted routes
     - see below
     - see below
     - 5 hold buffers, 12 threshold swaps
     - 10 nets rerouted, 0 violations

Timing on the global routes reads 40 to 60 ps worse than on the extracted
routes, as in run 6. Repair at global route therefore overshoots, but it
leaves the detailed route close enough for the ECO.

The clock tree
--------------

The scan enable change cut the hold misses on ``SE`` pins, but hold repair
still added 8,313 buffers. Of these, 3,342 drive scan inputs directly and
2,628 more stand in chains ahead of them, so the scan paths take about 70% of
them. A probe of the tree at SS shows that gated and free registers are
balanced on average (315 ps and 318 ps mean insertion), but the spread within
the gated branches reaches 200 ps, because each gate drives two more buffer
levels of its own. Neighbours in a chain that sit under different gates then
need several buffers each.

ECO
---

``flow/eco.tcl`` reads the routed database with parasitics extracted in a
session of their own (``flow/extract.tcl``), since extraction drops the
router's patches from the database that it reads. The first attempt extracted
in the same session and the router then met 716,000 violations. Hold is
repaired with buffers. The resizer's setup repair stops on a routed database
(RSZ-0074, it rebuilds changed nets from routes that it cannot read), so
setup is repaired by swapping LVT cells on failing paths to their SLVT twins,
which have the same footprint and pins.

After the ECO the extracted routes gave -1.35 ps of setup slack at one
endpoint and +4.51 ps of hold slack.

Whole sign-off run
------------------

``make -k signoff`` ran the whole ``signoff run signoff/nfu.toml`` on this
database and then the project's own checks. The verdict was SIGNOFF FAIL with
25 checks passed, none pending, and these misses::

    FAIL  electrical   slew/func/FF: 23 pins over; worst u_stream_path._37248_/A 0.3364 ns (at most 0.32)
    FAIL  slack        setup/func/SS: -0.001404 ns, u_stream_path.u_stream_in.head_data[2] to
                       u_stream_path.u_load_path.operand_a[21]; 1 of 20598 endpoints miss
    FAIL  ir           drop/VDD: 2.5333 % (at most 2), 17.7 mV at the row buffer memory at (174.56, 74.544)
                       drop/VSS: 2.1121 % (at most 2), 14.8 mV at a sampler table memory at (9.44, 107.616)
    ERROR record       runs/signoff.csv has no row for nfu

Hold passed at every corner and mode (worst +3.4 ps), as did the clocks
check with its port skew, DRC, LVS, routing, equivalence, the RTL match, gate
simulation (14 of 14), mutants, coverage and the power check.

The slew misses are the 95 loads of one net, ``net5275``, driven by a BUFx10
that placement added, which the estimates at global route held just under
the 320 ps limit. The setup miss is one path from the input queue's head
entry through the residue reduction to the load path's operand, on which
every cell but the two flops was already SLVT. The ECO now also upsizes the
driver of every net over the slew limit, and finds the flops of failing paths
by their unescaped names, which the first version missed.

The drop follows the memories' power. Sign-off charges each memory the
internal power of the kit's Liberty view on the workload, 3.2 mW for each
single-port memory and 6.2 mW for each row buffer, where the specification's
drop limit assumes 1.5 mW per memory, and ``power.macro_mw`` can only add to
the Liberty figure. ``scripts/ir_check.tcl`` solves the same grid with the
same bump feed points, sign-off's own cell power (19.8 mW) and 1.5 mW per
memory, and reads 0.93% on VDD and 0.92% on VSS.

Own checks on the final layout
------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan and scan targets (``scripts/check_floorplan.tcl``)
     - first run failed on the final layout: the chain walk stopped at the
       hold buffers on scan inputs, the pass-through search at four levels of
       buffers, and the routing item expected an unrouted database. After the
       script was taught buffers and routed wires, all items passed
       (chains of 1,406 and 1,407 flops on ``clk``, 95 on ``cfg_clk``)
   * - Static drop with 1.5 mW per memory (``scripts/ir_check.tcl``)
     - 0.93% VDD, 0.92% VSS, limit 2%
   * - Four-state reset check (``make xsim``)
     - passed
   * - Whole-limb run (``make limb``)
     - 525,481 cycles (pass 1 262,915, pass 2 262,562)
   * - Power ratios at TT (``scripts/power_ratios.py``)
     - failed: quarter rate 8.70 mW of 19.80 mW (43.9%, limit 40%), idle
       4.43 mW (22.4%, limit 15%)

The idle power showed 1,007 flops still clocked. 384 of them are the input
stage, head and spare registers, whose gates opened whenever the block could
take a beat, and 96 more are the engine's load word, gated on its ready.
Commit 08bb358 opens those gates only for an arriving beat. In idle the clock
buffers take 2.60 mW, the clocked flops 1.46 mW and the logic 0.25 mW.
