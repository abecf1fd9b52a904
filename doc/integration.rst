Integration
===========

``nfu`` is delivered as an ASAP7 hard macro with its GDS, LEF, Liberty timing
models at SS and FF, the final netlist, the parasitics, the SDC of each mode
and its pin order. This document lists what you need to place and connect the
macro in a cluster. ``make views`` builds them from the final layout into
``build/nfu/views/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``nfu.gds``
     - Layout, with the memories as empty cells, since the kit draws no
       layout for them
   * - ``nfu.lef``
     - Abstract with pins, obstructions and the ``VDD`` and ``VSS`` pins on M9
   * - ``nfu_slow.lib``, ``nfu_fast.lib``
     - Timing models at SS and FF in ``func``, each written in a session with
       that corner alone
   * - ``nfu.v``
     - Final netlist without fill and tap cells
   * - ``nfu.spef``
     - Parasitics of the routed wires
   * - ``nfu_func.sdc``
     - The functional constraints as the models were written from
   * - ``nfu_pins.csv``
     - Pin order, edge by edge, with layer and position

The timing models are written without a driving cell on the inputs, so that
the chip's own drivers are timed at the top and not counted twice.

Placement and pins
------------------

The macro is a 3:2 rectangle with its long side east-west. Place it so that
its west edge faces the source of the HBM read-return bus and its north edge
faces the scratchpad.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - West
     - ``pt_in_data[287:0]``, ``pt_in_valid`` in the south band, and the random
       stream ``rnd_*`` above them
   * - East
     - ``pt_out_data[287:0]``, ``pt_out_valid``, each bit at the height of its
       input
   * - North
     - ``s_axis_*``, ``m_axis_*``
   * - South
     - Register port ``cfg_*``, clocks, resets and scan

The pins sit at two routing tracks on M4 and M6 on the east and west edges
and on M5 and M7 on the north and south edges. Each pass-through bit leaves on
the east edge at the height and layer where it enters on the west edge. The
outline is 179.82 x 119.88 um. Route nothing on M8 and M9
over the macro, since they carry its power mesh.

Clocks and resets
-----------------

``clk`` runs at 1.125 GHz and ``cfg_clk`` at 200 MHz, asynchronous to it.
Both resets are synchronous to their own clock and active low. Hold
``rst_n`` low for at least 32 ``clk`` cycles and ``cfg_rst_n`` for at least
4 ``cfg_clk`` cycles. Port budgets count from the mean clock arrival at the
macro's registers, which the Liberty models state as the clock insertion
delay.

Power
-----

The macro has one supply pair, ``VDD`` and ``VSS``, on an M8 and M9 mesh. Its
static IR drop was computed with the following feed model, which the chip team
must confirm: each rail has one micro-bump per 50 x 50 um of the die, feeding
the M9 straps under a 16 um pad. With 1.5 mW per memory and the workload's
cell power, the macro's own drop is 0.99% on ``VDD`` and 0.92% on ``VSS``.
With the power that the memories' Liberty views state it is 2.54% and 2.11%,
so the memories' real power must be confirmed. In a hierarchy the drop of the chip grid adds to the macro's, so
the chip's share must be budgeted against the same 2%.

Test
----

``scan_en`` high selects scan shift at up to 100 MHz on both clocks. The
memories are disabled while ``scan_en`` is high. ``scan_in[7:0]`` and
``scan_out[7:0]`` are the chains. Chains 0 to 6 are on ``clk`` with 1,406 or
1,407 flops each, and chain 7 is on ``cfg_clk`` with 95 flops. Each flop
inverts the shifted bit.
