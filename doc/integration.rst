Integration
===========

``nfu`` is delivered as an ASAP7 hard macro, one for each of the chip's
eight compute clusters, with its GDS, LEF, Liberty timing models at SS and FF,
the final netlist, the parasitics, the functional constraints and its pin
list. Release 1.4 (build inputs of commit 5b88f6d) is signed off. It is a
metal-only revision of release 1.3 (build inputs of commit 1ed0d4b), itself a
metal-only revision of release 1.2 (commit 6384676). Both earlier releases
are signed off as well, with ``scan_en`` timed in ``shift`` as for release
1.4, whose ``scan_en`` tree is theirs. Releases 1.3 and 1.4 are described under
their own headings, and the measured figures and open items are listed at the
end, under *Results* and *Open items*.

Views
-----

``make views`` builds the views from the final layout into
``build/nfu/views/``, and ``make check-views`` reads them back.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``nfu.gds``
     - Layout, with the kit's cell layouts merged under the routed design and
       the layer numbers of the kit's KLayout technology. The memories are
       empty cells, since the kit draws no layout for them.
   * - ``nfu.lef``
     - Abstract with the signal pins, obstructions and the ``VDD`` and
       ``VSS`` pins on M9
   * - ``nfu_slow.lib``, ``nfu_fast.lib``
     - Timing models in ``func`` at SS (0.63 V, 100 C) and FF (0.77 V, 0 C),
       each written in a session of its own with that corner's cells and
       parasitics alone, with the greatest clock-to-output delays: read them
       for setup (``read_liberty -max``)
   * - ``nfu_slow_min.lib``, ``nfu_fast_min.lib``
     - The same models with the least clock-to-output delays: read them for
       hold (``read_liberty -min``). Their check arcs equal those of the
       greatest models.
   * - ``nfu.v``
     - Final netlist without fill and tap cells
   * - ``nfu_slow.spef``, ``nfu_fast.spef``
     - Parasitics of the routed wires, one file for each corner
   * - ``nfu_func.sdc``
     - The functional constraints that the models were written from, without
       the driving cell on the inputs
   * - ``nfu_pins.csv``
     - Every signal pin with its direction, edge, layer and position, in the
       order that the floorplan's pin script placed them
   * - ``nfu_spares.csv``
     - Every spare cell with its cell, orientation and place (section
       *Spare cells*)

Read each corner's two models in one timing session, the greatest for the
late and the least for the early analysis, for example in OpenSTA::

    read_liberty -max nfu_slow.lib
    read_liberty -min nfu_slow_min.lib

A reader that takes one library a corner should take the greatest model for
setup and the least for hold, in two runs.

``make check-views`` reads the LEF in OpenROAD and checks every signal pin
against the pin list (edge, place, layer and direction) and the ``VDD`` and
``VSS`` pins for M9. It then loads each corner's two models in OpenSTA as
above, in a small top that sets the specification's port budgets around the
macro, and compares the slack of each port with the block's own timing on
that corner's SPEF. The model's worst setup slack of the inputs and of the
outputs may be at most 5 ps above the block's, and its hold slack at each
input and each output at most 5 ps above the block's at that port. The check
reads the GDS no further than its header.

Keep in mind what the views rest on:

- The kit has one extraction rule set, so both SPEF files hold the same
  parasitics, and the corners differ only in the cell models.
- The memories have typical-corner views only. The block is timed with a
  10% derate on them, so every figure through a memory is an estimate.
- ``write_timing_model`` sets every derate aside, so the view script
  measures what the 5% on-chip variation and the memories' 10% take from
  each port's slack inside the block and adds it to the model. Each setup and
  hold arc gets its input's share, less the part that the derates move the
  budget's reference register. Each clock-to-output arc gets its output's
  whole share. Apply your own derates at the top as usual. A top that derates
  the clock-to-output arcs counts part of their share twice, so the outputs'
  setup slack reads a few picoseconds worse than the block's own.
- ``write_timing_model`` gives each output one clock-to-output arc, at its
  greatest delay, which read up to 164 ps (SS) and 95 ps (FF) too much hold
  slack at the outputs in release 1.0. The least model moves each arc by the
  earliest derated arrival at that output less the latest underated one. A
  top that derates these arcs as well reads the outputs' hold a few
  picoseconds pessimistic.
- The clock port's transition moves the insertion delay of the tree, by
  about 20 ps at SS across the range, and ``write_timing_model`` writes
  scalar arcs. The view script therefore times the block with an ideal clock
  edge and at both ends of the clock-port slew range of the specification
  (section *Clock-port slew range and margins*). Each hold arc is a table over
  the clock's transition, and each clock-to-output arc a table over the
  clock's transition and the output load, with the two ends as rows, so that
  a top reads them at the transition that it delivers. The setup arcs are
  scalar and taken with the ideal edge, the earliest capture in the range.
  In the small top of ``make check-views`` (a BUFx4 on the clock, about 50 ps
  at SS), run 18 read the inputs' worst setup slack 0.86 ps below the block's
  at SS and 1.37 ps above it at FF, the outputs' worst setup slack 18.5 ps
  (SS) and 12.2 ps (FF) below, and the hold slack of every port at least
  1.47 ps (SS) and 0.90 ps (FF) below the block's at that port.
- A variant with the setup arcs as tables over the range as well read the
  inputs' setup slack 9.7 ps (SS) and 5.7 ps (FF) above the block's own on
  release 1.0's layout, against -0.3 and +1.7 ps with the ideal edge. Its
  cause was not found, so that variant is not used, and a reader that
  interpolates setup arcs over the clock's transition should expect the same
  weakness.
- Release 1.1's models were scalar, taken at the range's ends, and read the
  outputs' setup up to 42 ps pessimistic at SS. About 14 ps of that came from
  a fault of its view script, mended in this release.
- The timing models are written without a driving cell on the inputs, so
  that your own drivers are timed at the top and not counted twice.
- The models give the least and the greatest clock arrival at the macro's
  registers, not their mean, which the port budgets count from.

Placement and pins
------------------

The macro is a 3:2 rectangle of 179.82 x 119.88 um with its long side
east-west. Place it so that its west edge faces the source of the HBM
read-return bus and its north edge faces the scratchpad.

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
the east edge at the height and layer where it enters on the west edge. Route
nothing on M8 and M9 over the macro, since they carry its power mesh.

Spare cells
-----------

The layout carries 315 spare cells for metal-only changes, in 35 groups on a
grid of 25 um pitch over the core (specification, section *Spare cells*).
Every point of the standard-cell rows lies within 30 um of a spare of each
kind.

.. list-table::
   :header-rows: 1
   :widths: 25 20 15 40

   * - Instances
     - Cell
     - Count
     - State
   * - ``spare_inv_C_R_0``, ``_1``
     - INVx2_ASAP7_75t_L
     - 70
     - input tied low, output open, ``dont_touch``
   * - ``spare_nand2_C_R_0``, ``_1``
     - NAND2x1_ASAP7_75t_L
     - 70
     - inputs tied low, output open, ``dont_touch``
   * - ``spare_nor2_C_R_0``, ``_1``
     - NOR2x1_ASAP7_75t_L
     - 70
     - inputs tied low, output open, ``dont_touch``
   * - ``spare_aoi22_C_R_0``
     - AOI22x1_ASAP7_75t_L
     - 35
     - inputs tied low, output open, ``dont_touch``
   * - ``spare_dff_C_R_0``
     - DFFHQNx1_ASAP7_75t_L
     - 35
     - data tied low, clocked by ``clk`` from the register tree, output open
   * - ``spare_tie_C_R``
     - TIELOx1_ASAP7_75t_L
     - 35
     - drives its group's inputs, ``dont_touch``

C and R are the group's column (0 to 6, west to east) and row (0 to 4, south
to north). ``nfu_spares.csv`` in the views lists every spare with its cell,
orientation and place. To use a spare, disconnect the inputs that you need from
the group's tie net, connect them and the output to the changed logic, and
route only the nets that you changed. The spare registers are clock sinks of
the tree and are timed like any other register, so a change that uses one
keeps the tree as it is. A spare register has no reset and no scan, so give it
a synchronous reset through a spare gate where the change needs one.

Release 1.3
-----------

Release 1.3 is version 2 of the register map, made on release 1.2's layout by
metal and via changes alone (specification, section *Metal-only revision*).
It differs from release 1.2 in two places of the register map (interface,
section *Registers*):

- A write to ``TABLE_INDEX`` while ``STATUS.tables_locked`` is set, or in the
  cycle in which pass 1 starts, is refused as a ``TABLE_HIGH`` write is.
- ``CAPABILITY`` reads 0x0002_0041 (version 2), where release 1.2 reads
  0x0001_0041.

``make rev-route rev-gds rev-views`` builds it in ``build/nfu_rev/`` from
release 1.2's ``build/nfu/final.odb``, and ``make rev-signoff`` signs it off.
Its views are the same files as release 1.2's under ``build/nfu_rev/views/``.
The LEF and the pin list are equal to release 1.2's, so the chip's
floorplan and its abstract need no change, and only the GDS, netlist,
parasitics and timing models are new.

Six spares are in use, and the other 309 stay tied:

.. list-table::
   :header-rows: 1
   :widths: 26 24 18 32

   * - Spare
     - Cell
     - Place (um)
     - Function
   * - ``spare_nand2_1_2_0``
     - NAND2x1_ASAP7_75t_L
     - 39.150, 59.670
     - address is not 0x1C
   * - ``spare_nand2_1_2_1``
     - NAND2x1_ASAP7_75t_L
     - 39.420, 60.480
     - address is 0x1C or 0x24
   * - ``spare_aoi22_1_2_0``
     - AOI22x1_ASAP7_75t_L
     - 39.150, 59.940
     - no ``TABLE_INDEX`` load
   * - ``spare_inv_1_2_0``
     - INVx2_ASAP7_75t_L
     - 38.934, 60.210
     - ``TABLE_INDEX`` load
   * - ``spare_aoi22_1_3_0``
     - AOI22x1_ASAP7_75t_L
     - 39.150, 83.160
     - read data bit 17, inverted
   * - ``spare_inv_1_3_0``
     - INVx2_ASAP7_75t_L
     - 38.718, 83.430
     - read data bit 17

The spares left are 68 ``inv``, 68 ``nand2``, 70 ``nor2``, 33 ``aoi22``, 35
``dff`` and 35 ``tie``. ``nfu_spares.csv`` of the revision has a last column
``state`` that reads ``used`` or ``free``. Groups 1_2 and 1_3 have no
``aoi22`` left, so the next change near the register map takes one from a
neighbouring group.

The masks that differ between release 1.2's GDS and release 1.3's, from a
layer-by-layer XOR of the two files (``make rev-masks``), all lie within
(33.1, 58.4) to (43.4, 85.6) um:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Changed area (um2)
     - Polygons
     - Cause
   * - M1
     - 0.0035
     - 17
     - V1 enclosures that reach past their pins
   * - V1
     - 0.024
     - 74
     - pin vias of the rerouted nets
   * - M2
     - 0.954
     - 233
     - rerouted nets
   * - V2
     - 0.121
     - 374
     - rerouted nets
   * - M3
     - 2.757
     - 232
     - rerouted nets
   * - V3
     - 0.060
     - 139
     - rerouted nets
   * - M4
     - 1.178
     - 62
     - rerouted nets

Every base layer and every layer from V4 up is unchanged, so a chip that
carries release 1.2 takes release 1.3 with new M1 to M4 and V1 to V3 masks.

Release 1.4
-----------

Release 1.4 is release 1.3 with a pass-through that carries on through a
compute reset, made on release 1.3's layout by metal and via changes alone
(specification, section *Metal-only revision*). In releases 1.2 and 1.3 a
compute reset of the block stops the read returns of the units east of it and
loses every word offered during the reset. In release 1.4 every word leaves
two cycles after it is taken, whatever ``rst_n`` does, and ``pt_out_valid``
is no longer held low during ``rst_n`` (interface, sections *Pass-through*
and *Releases*). The register map and ``CAPABILITY`` are release 1.3's.

``make rev2-route rev2-gds rev2-views`` builds it in ``build/nfu_rev2/`` from
release 1.3's ``build/nfu_rev/final.odb``, and ``make rev2-signoff`` signs it
off. The LEF and the pin list are equal to release 1.2's, and only the GDS,
netlist, parasitics and timing models are new. No spare is used, so the six
of release 1.3 stay in use and the other 309 stay tied.

The change moves three pins of two gates in the pass-through, at about
(20, 9) and (37, 9) um, and routes three nets again on M2 to M4. The masks
that differ between release 1.3's GDS and release 1.4's (``make rev2-masks``)
all lie within (1.8, 2.8) to (55.0, 12.9) um:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Layer
     - Changed area (um2)
     - Polygons
     - Cause
   * - V1
     - 0.0016
     - 5
     - pin vias of the moved pins and rerouted nets
   * - M2
     - 1.021
     - 41
     - rerouted nets
   * - V2
     - 0.024
     - 74
     - rerouted nets
   * - M3
     - 0.325
     - 59
     - rerouted nets
   * - V3
     - 0.018
     - 42
     - rerouted nets
   * - M4
     - 0.959
     - 21
     - rerouted nets

Every base layer, M1 and every layer from V4 up are release 1.3's, so a chip
that carries release 1.3 takes release 1.4 with new V1 to V3 and M2 to M4
masks, and one that carries release 1.2 takes both changes with new M1 to M4
and V1 to V3 masks.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 1.125 GHz (888.889 ps)
     - 100 MHz
   * - ``cfg_clk``
     - 200 MHz (5 ns), asynchronous to ``clk``
     - 100 MHz

Deliver ``clk`` and ``cfg_clk`` at the macro's pins with a transition within
the range that the block is built for: 15 to 88 ps at SS, 10 to 60 ps at TT
and 8 to 46 ps at FF. The block meets its limits at both ends of the range
with margins of its own, at least 5 ps of setup at SS and 3 ps of hold at
every corner with the constraints as written; both are derived in
*Specification*, section *Clock-port slew range and margins*, and measured
by ``make slew-margin``.

The macro was timed with 27 ps of setup and 8 ps of hold uncertainty, 5%
on-chip variation, a BUFx4 driving every input and 5 fF on every output. The
table gives the delay outside the macro that each port group was timed with,
counted from the mean clock arrival at the macro's registers. An input may
arrive that late after the clock edge, and an output leaves that much of the
period to the receiver. Hold was checked with no delay outside. The reasons
for each budget are in *Specification*, section *Timing budgets*.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Ports
     - Clock
     - Delay outside in ``func``
   * - ``s_axis_*``, ``m_axis_*``
     - ``clk``
     - 490 ps
   * - ``rnd_*``
     - ``clk``
     - 360 ps
   * - ``pt_in_*``, ``pt_out_*``
     - ``clk``
     - 400 ps
   * - ``rst_n``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 400 ps
   * - ``cfg_*`` except ``cfg_clk``
     - ``cfg_clk``
     - 2.5 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - 2.5 ns
   * - ``scan_en``
     -
     - held at 0, timed in ``shift``

In ``shift`` every port has 3.0 ns outside on each side, ``scan_en``
included (see *Test*).

Resets
------

Both resets are synchronous to their own clock and active low. They may be
applied together in any order. What each one clears, and how a register
access that meets a reset ends, is given in *Interface*, section *Resets*.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Clock
     - Minimum length
   * - ``rst_n``
     - ``clk``
     - 32 cycles (28.4 ns)
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 4 cycles (20 ns)

Test
----

Every flop is a scan flop. ``scan_en`` high selects scan shift at up to
100 MHz on both clocks, and the memories are disabled while it is high.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Clock
     - Chains
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - Chains 0 to 6, compute side, 1,406 or 1,407 flops each
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``cfg_clk``
     - Chain 7, configuration side
   * - ``scan_en``
     - ``clk``
     - Shift enable, 0 in functional mode

``scan_en`` is timed in ``shift`` like the other ports, with 3.0 ns outside
on each side of ``clk``, to the scan-enable pin of every scan flop and the test
enable of every clock gate (10,136 pins), and across to the ``cfg_clk`` flops
of chain 7, since both clocks shift in phase. Change it between the last shift
and the capture edge, and between the capture edge and the next shift, no
earlier than the mean clock arrival at the registers after the edge before,
and at least 1.29 ns before the mean arrival of the edge that must see it.
Both figures are under *Results*.

The chains never mix clocks. Each flop inverts the shifted bit, so a chain of
odd length returns the inverse of what it was given. The length of each chain
in the delivered layout is under *Results*.

Power
-----

The macro has one supply pair, ``VDD`` and ``VSS``, on an M8 and M9 mesh, and
the LEF gives both pins on M9. Its static drop was computed with a bump model
that you must confirm for the chip. In that model each rail has one
micro-bump in every square of about 50 x 50 um of the die (4 x 2 squares, so
8 bumps a rail), with the ``VDD`` and ``VSS`` bumps half a pitch apart, each
feeding the M9 straps under a 16 um pad. ``make bumps`` writes these feed points from the
grid. In a hierarchy the drop of the chip grid adds to the macro's, so your
share must be budgeted against the same 2% per rail.

Power was measured at TT with the activity of the bench's workload run, which
keeps the block at its full row rate. The figures are under *Results*. The
power of the memories comes from the kit's Liberty views and is an estimate.

Memories
--------

With its one butterfly lane the block holds seven memories of 128 words of
64 bits. Their roles are given in *Specification*, section *Memories*, and
their timing and power rest on the kit's typical-only views.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Macro
     - Count
     - Instances
   * - fakeram7_128x64, single port
     - 4
     - ``u_sampler.g_lane[0..3].walk_lane.table_memory.u_macro``, sampler
       tables
   * - fakeram7_128x64, single port
     - 1
     - ``u_ntt_engine.u_twiddle.u_macro``, twiddle table
   * - fakeregfile_128x64, one read and one write port
     - 2
     - ``u_ntt_engine.g_lane[0].u_lane.g_buffer[0..1].u_buffer.u_macro``, row
       buffers

Results
-------

The figures below, and those under *Open items*, are release 1.4's, from
run 22, described in the run record *Runs 22 and 23: release 1.4*. Releases
1.2 and 1.3 gave the same figures in their own runs (18, 19 and 21), since
the paths through release 1.3's spares have at least 268 ps of setup slack
at SS and 78 ps of hold slack at FF (``make rev-spare-paths``) and release
1.4 changes two gates of the pass-through alone. Timing is on the extracted
parasitics with the built clock tree.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Run 22
   * - Worst setup slack, SS, both modes
     - no negative slack; 5 ps of the block's own margin
     - +9.0 ps (``func``)
   * - Worst hold slack, SS, TT and FF, both modes
     - no negative slack; 3 ps of the block's own margin
     - +3.9 ps (FF)
   * - Worst slack with either end of the clock-port slew range
     - no negative slack
     - setup +9.0 ps (SS), hold +3.9 ps (FF)
   * - Port register skew from the mean arrival at SS
     - 44.4 ps in ``func``, 500 ps in ``shift``
     - 32.5 ps in ``func``, 34.7 ps in ``shift``
   * - ``scan_en`` in ``shift``, worst setup and hold slack
     - no negative slack at any of the 10,136 enable pins
     - setup +5.71 ns (SS), hold +93.0 ps (SS) and +39.0 ps (FF)
   * - ``scan_en`` settle time before the mean clock arrival
     -
     - 1.29 ns (SS), 0.77 ns (FF)
   * - Clock pin slew at TT
     - 60 ps
     - 47.8 ps
   * - Mean clock arrival at the registers, ``clk``
     -
     - 292.8 ps (SS), 215.7 ps (TT), 171.9 ps (FF)
   * - Mean clock arrival at the registers, ``cfg_clk``
     -
     - 126.7 ps (SS), 93.7 ps (TT), 74.9 ps (FF)
   * - Standard-cell power at TT, full load
     -
     - 19.08 mW
   * - Standard-cell power at TT, quarter rate
     - 40% of full load
     - 7.53 mW (39.5%)
   * - Standard-cell power at TT, idle
     - 15% of full load
     - 2.68 mW (14.0%)
   * - Total power at TT, full load, from sign-off
     -
     - 47.30 mW, of which the memories' Liberty views give 28.22 mW
   * - Static drop with the memories' Liberty power
     - 2% per rail
     - 1.32% ``VDD``, 1.22% ``VSS``
   * - DRC, LVS and routing
     - no violation
     - passed, 0 router violations
   * - Scan chain lengths
     - 1,406 or 1,407 on ``clk``
     - 1,407 flops in chains 0 and 1, 1,406 in chains 2 to 6 and 95 in
       chain 7, and all eight shift in simulation
   * - Spare cells
     - every row point within 30 um of each kind
     - 315 cells in 35 groups, 6 in use, every row point within 24.8 um of a
       spare of each kind
   * - Timing models against the block
     - 5 ps of model optimism: setup by group, hold at each port
     - setup -0.9 ps (SS) and +1.4 ps (FF) by group; hold at every port at
       least 0.9 ps below the block's

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Run 22
     - What it means for you
   * - Pessimism of the timing models
     - outputs' worst setup slack 18.5 ps (SS) and 12.2 ps (FF) below the
       block's; hold within 1.5 ps at the closest input and 5.5 to 9.5 ps
       below at the closest output
     - Each clock-to-output arc carries its output's whole derate share.
       Where an output misses by less than this, time it from the block's
       own netlist and SPEF.
   * - Hold margin
     - 3.91 ps at FF against the block's 3 ps
     - Met with 0.9 ps to spare, below release 1.1's 6.4 ps, since the last
       stage adds hold buffers only where the margin is missed.
   * - Memory power
     - 3.2 mW for each fakeram7_128x64 and 6.2 mW for each
       fakeregfile_128x64 from the kit's Liberty, 28.2 mW in all, against
       1.5 mW each in the plan
     - An estimate. The memories' real power must be confirmed. The grid
       meets 2% on the larger Liberty figures.
   * - Bump model
     - 8 bumps a rail as described under *Power*
     - An assumption. Confirm it for the chip's bump array.
   * - Memory timing
     - typical-only views, timed with a 10% derate
     - An estimate. Recheck the paths through the memories once views at SS
       and FF are available.
   * - Memory layout
     - empty cells in ``nfu.gds``
     - Your DRC and LVS must take the memories as cells without layout.
