Specification
=============

``nfu`` is the noise-flooding and rerandomization unit of the FHE
accelerator. For each RNS limb it samples a Gaussian polynomial of 2^16
coefficients from a replayed random stream, floods each coefficient with wide
uniform noise, reduces it modulo the limb's prime q = 2^32 - 2^k + 1, takes its
negacyclic transform as two passes of 256-point row transforms, and adds the
result to a ciphertext row and a public-key product row. It is one flat ASAP7
hard macro running at 1.125 GHz. The chip carries eight of them, one per
compute cluster.

The ports, the register map and the stream formats are given in
*Interface*. This document gives the arithmetic, the data order, the
structure of the block and the physical plan.

Transform and data order
------------------------

Coefficient n of the noise polynomial is split as n = n1 + 256 n2. Pass 1
handles one column n1 per row. Its 256 inputs are the coefficients n2 = 0 to
255, sampled in that order, so random beat j of a limb becomes coefficient
(j div 256) + 256 (j mod 256).

Both passes run the same 256-point negacyclic transform. It is an in-place
Cooley-Tukey transform with natural-order input and bit-reversed output::

    idx = 1
    for len in 128, 64, 32, 16, 8, 4, 2, 1:
        for start in 0, 2 len, 4 len, ... below 256:
            z = Z[idx]
            idx = idx + 1
            for j in start .. start + len - 1:
                t = MontMul(a[j + len], z)
                a[j + len] = (a[j] - t) mod q
                a[j] = (a[j] + t) mod q

For a transform, Z_i = ψ512^brv8(i) in Montgomery form, where ψ is a
primitive 2^17-th root of unity mod q and ψ512 = ψ^256. brv8 reverses the
eight bits of its argument.

Pass 1 row n1 therefore holds, at position p, frequency brv8(p) of column n1.
The scratchpad transposes the pass 1 results without reordering, so pass 2
row p holds frequency brv8(p) of every column. As coefficient n1 of that row
is loaded it is multiplied by r^n1 with r = ψ^(2 brv8(p) - 255). This one
factor folds in the four-step twiddle and turns the cyclic second pass into a
negacyclic one, so one butterfly datapath and one twiddle table serve both
passes. The block builds r for each row as

    r = c0 · Π c_(b+1), over the set bits b of brv8(p),

from the header constants c0 = ψ^-255 and c_(b+1) = ψ^(2^(b+1)). Output
position 256 p + p' of pass 2 then holds coefficient brv16(256 p + p') of the
2^16-point transform A[K] = Σ a_n ψ^((2K+1) n), which is the usual
bit-reversed order. The ciphertext and product rows arrive in the same order,
so the adder needs no reorder buffer.

Of k = 17 to 31, only k = 20 and k = 30 make q prime. The datapath is exact
for every k, and transforms are tested at the two primes. For other k the
header constants and twiddles are arbitrary values, and the block still
computes the same formulas.

Arithmetic
----------

Reduction is Montgomery reduction with R = 2^32. Folding by 2^32 ≡ 2^k - 1
removes only 32 - k bits a step, so it cannot finish at k = 30. For k of 16 or
more, q^-1 ≡ 1 + 2^k mod 2^32, so the Montgomery quotient and its product with
q are shifts and adds:

    L = y mod 2^32
    m = -(L + (L << k)) mod 2^32
    t = (y + m q) / 2^32, with m q = (m << 32) - (m << k) + m
    REDC(y) = t - q if t ≥ q, else t

For y < q 2^32 the quotient t is below 2q, so one conditional subtraction
gives a result in [0, q). MontMul(a, b) = REDC(a b) = a b 2^-32 mod q holds
for any 32-bit a and any b < q.

Twiddles and header constants are held in Montgomery form (x 2^32 mod q), so
the data stays in normal form. Every input residue is first taken mod q with
one conditional subtraction, since any 32-bit value is below 2q.

Sampling and lifting
~~~~~~~~~~~~~~~~~~~~

A random beat gives u (bits 63:0), a sign (bit 64) and a 60-bit flooding value
(bits 124:65). The table walk finds the magnitude m as the number of entries
of T[0] to T[126] that are at most u, by a binary search of exactly seven
probes::

    pos = 0
    for b = 6 down to 0:
        if T[pos + 2^b - 1] ≤ u: pos = pos + 2^b
    m = pos

Entry 127 is never read. The signed sample is s = -m when the sign bit is set
and m otherwise. The flooding term f is the low w bits of the flooding value
read as a w-bit two's-complement number (w = ``FLOOD_WIDTH``, 1 to 60). The
61-bit sum x = s + f is lifted as y = x + (q << 29), which is non-negative and
below q 2^32, then reduced once, REDC(y) = x 2^-32 mod q, and multiplied by the
header constant V on the inter-pass multiplier, which is otherwise idle in
pass 1. With V = 2^64 mod q the pass 1 input is x mod q.

Adder
~~~~~

In pass 2 the output adder forms (noise + ciphertext + product) mod q. Each
input is below q after its conditional subtraction, so the sum is below 3q and
two conditional subtractions finish it. In pass 1 the transformed row passes
through unchanged.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Unit
     - Rate
     - Function
   * - Random input
     - 1 beat per sample
     - Takes exactly 65,536 beats per pass 1, realigns to ``rnd_first`` at
       each pass 1 start
   * - Sampler, 4 lanes
     - 4/7 sample per cycle
     - Each lane owns one table memory and interleaves two walks, so each walk
       probes every second cycle with the memory output registered. A walk is
       always 7 probes (14 cycles). Beat j goes to lane j mod 4, and results
       leave in beat order.
   * - Lift
     - 1 sample per cycle
     - Flooding, offset and one Montgomery reduction
   * - Stream input
     - ciphertext and product rows 1 beat per cycle, twiddle table 1 per 2
       cycles, noise rows 1 per 4 cycles
     - Registers every beat before it is decoded, then header, twiddle
       table, pass 2 schedule, kind and TLAST checks
   * - Factor generator
     - 1 factor per cycle
     - Builds r and its powers for each pass 2 row with its own multiplier
   * - Inter-pass multiply
     - 1 coefficient per cycle
     - On the load path of both passes
   * - NTT engine, ``BUTTERFLY_LANES`` = 1
     - 1 butterfly per cycle per lane
     - Each lane owns a ping-pong pair of row buffers and transforms a row in
       1,024 cycles. With two lanes they start 512 cycles apart.
   * - Output adder
     - 2 coefficients per cycle
     - Pass 2 sum, pass 1 pass-through
   * - Stream output
     - 1 beat per 2 cycles
     - Four residues per beat, TUSER and TLAST, from a two-entry queue whose
       data does not depend on ``m_axis_tready``
   * - Register port
     - one access per about 6 ``cfg_clk`` cycles
     - Four-phase crossing to the registers in the compute domain
   * - Pass-through
     - 1 word per cycle
     - Two register stages, exactly two cycles

Each modular multiply (the two butterflies, the factor generator and the
inter-pass multiply) is a pipeline of nine stages. It forms the 64-bit product
from four 16 x 16 partial-product arrays, then makes the Montgomery step and
the final subtraction. The stage rule below sets the depth. The lift uses the
six reduction stages alone.

The latencies that the pipeline is built from are these:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Step
     - Cycles
   * - Montgomery multiply, operands to product
     - 9
   * - Montgomery reduction alone (lift)
     - 6
   * - Butterfly, operands to both results
     - 10
   * - Lane, row buffer read to write
     - 14 (below the 64 that the butterfly order allows)
   * - Table walk, seven probes
     - 14
   * - Pass 1 start to the first lifted sample
     - 26
   * - Row transform in a lane
     - 1,024
   * - Input beat, port to input queue
     - 1
   * - Output row sent, to the sequencer
     - 1
   * - Register access, ``cfg_req`` to ``cfg_ack``
     - 5 to 7 ``cfg_clk`` cycles
   * - Pass-through
     - exactly 2

Each butterfly lane reads one word and writes one word of its working buffer
every cycle. A word holds two coefficients. For a stage with len of 2 or more,
the two words read on consecutive cycles hold coefficients x, x+1 and x+len,
x+len+1, which feed two butterflies that share a twiddle. For len = 1 each word
is one butterfly, and the two words of a pair use the two twiddles of one
twiddle word. The lanes share the single-port twiddle memory by time slots,
lane 0 on even cycles and lane 1 on odd ones. In natural butterfly order a
word written in one stage is read in the next stage at least 64 cycles later,
so the lane's read-to-write latency must stay below 64 cycles.

In the spare buffer of a lane the previous result is drained first, one word
per cycle, and the next row is then loaded, two coefficients per word. The
drain takes 128 cycles and the load 256, both inside the lane's 1,024-cycle
transform, so neither limits the row rate.

The rate of a pass is set by the lanes. With no stalls from outside, a
result row leaves every 1,024 / ``BUTTERFLY_LANES`` cycles, which is 1,024
cycles in this block. In pass 2 the input stream carries 192 beats a row (64
noise beats and 128 ciphertext and product beats), and the noise load takes
256 cycles through the inter-pass multiplier, so even with two lanes the
stream is busy only about 384 of every 512 cycles.

Pass and limb time
~~~~~~~~~~~~~~~~~~

A pass of 256 rows takes 256 × 1,024 cycles with one lane, plus the time to
fill and empty the pipeline. Pass 1 waits about 450 cycles for its first sampled row and about
1,200 cycles after its last row has been loaded for the last transform and
drain. Pass 2 row 0 needs the last coefficient of pass 1 row 255 back through
the scratchpad, so pass 2 can start only after pass 1 has sent its last row
and the scratchpad has transposed it. The twiddle memory is rewritten only
while the block is idle. A limb with both passes therefore takes about
524,288 cycles with one lane (262,144 with two), plus the fill, drain and
pass boundary, plus the scratchpad's turnaround. The whole-limb run of the
testbench (``make limb``) measures 525,481 cycles from the first header beat
to the last pass 2 beat with no scratchpad delay: 262,915 for pass 1 with its
header and table, 4 cycles from the last pass 1 beat to the first noise beat,
and 262,562 for pass 2. The last pass 1 result leaves 1,320 cycles before the
first pass 2 result, so the pass boundary costs about one row time.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 26 8 44

   * - Role
     - Macro
     - Count
     - Use
   * - Sampler table, one copy per lane
     - fakeram7_128x64 (single port)
     - 4
     - One read every cycle while sampling. Written from the register port
       with all four copies alike, only while the lanes are stopped.
   * - Row buffers, one ping-pong pair for each lane
     - fakeregfile_128x64 (one read and one write port)
     - 2
     - One row of 256 residues fills one memory. The roles of a pair swap at
       each transform start.
   * - Twiddle table
     - fakeram7_128x64 (single port)
     - 1
     - Read by both lanes in alternate cycles. Written from the twiddle packet
       only while the block is idle.

Every memory is instantiated through a wrapper (``sram_sp_128x64``,
``sram_1r1w_128x64``) that forces it off while ``scan_en`` is high. The kit
ships only an empty stub for fakeram7_128x64 and a model with other ports for
fakeregfile_128x64, so the project keeps its own behavioural models of both.
A read and a write of one address in the same cycle return the old data in
these models, and the design never relies on it. The memories have
typical-corner Liberty only. Timing through them carries a 10% derate, and
every figure that rests on them is an estimate.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Name
     - Kind
     - Value
   * - ``clk``
     - compute clock
     - 888.889 ps in ``func``, 10 ns in ``shift``
   * - ``cfg_clk``
     - configuration clock, asynchronous to ``clk``
     - 5 ns in ``func``, 10 ns in ``shift``
   * - ``func``
     - functional mode
     - ``scan_en`` = 0
   * - ``shift``
     - scan mode
     - both clocks at 100 MHz, ``scan_en`` timed as a port, so shift and
       capture are both timed

Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes, with 5%
on-chip variation on cells and nets and 10% on the memories. Setup is signed
off at SS (0.63 V, 100 C) and hold at SS and FF.

Clock-port slew range and margins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints drive ``clk`` and ``cfg_clk`` from a BUFx4, while the chip's
own tree delivers the clock. The block is built for a transition at its clock
ports anywhere in this range:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Corner
     - Low end
     - High end
     - BUFx4 of the constraints, release 1.0 layout
   * - SS
     - 15 ps
     - 88 ps
     - 51.7 ps
   * - TT
     - 10 ps
     - 60 ps
     - 35.0 ps
   * - FF
     - 8 ps
     - 46 ps
     - 25.8 ps

The high end is the clock-pin slew limit of 60 ps at TT that the block's own
registers are held to, taken as what the chip's tree delivers at the block's
clock ports at worst. It is carried
to SS and FF by the output transition of a BUFx12_ASAP7_75t_L at the load
where that gives 60 ps at TT (about 77 fF): 88 ps at SS and 46 ps at FF. The
low end is a BUFx12_ASAP7_75t_L at the smallest load of its table (5.76 fF):
15.1, 10.5 and 8.3 ps, rounded.

The block keeps margins of its own over the limits: at least 5 ps of setup
slack at SS and 3 ps of hold slack at SS, TT and FF, in both modes, with the
constraints as written, and no negative slack with either end of the range
at the clock ports. They are derived from two terms and a reserve.

- The range. Every register, and the register that each port budget counts
  from, lies below the first buffer of the tree, so a change of the port's
  transition moves them together, and what reaches a slack is the part that
  the early and late derates treat apart. On the release 1.0 layout the two
  ends moved the worst setup slack at SS by +4.7 and +1.5 ps, and the worst
  hold slack by 0 ps at SS, +2.5 and +0.7 ps at TT and +1.2 and -0.05 ps at
  FF, against the BUFx4 of the constraints. The one loss is 0.05 ps.
- The spread from build to build. Two builds of release 1.0's inputs ended
  1.5 ps apart in setup and in hold, since synthesis did not repeat. The two
  builds of release 1.1, whose synthesis repeats, parted at the clock tree
  (a placement command that does not repeat, since taken out) and ended
  0.7 ps apart in setup and 0.5 ps in hold. The two builds of release 1.2
  were byte-identical, so the term is now zero, and the margins keep the
  figures of release 1.1.
- A reserve of 4 ps of setup and 2 ps of hold for the chip's own timing of
  the block, which the project cannot run: a flat timing at the chip, with
  its own parasitic reduction at the ports and its own derates on the
  block's paths, reads the block's slacks apart from its own timing.

The two measured terms take under 1 ps of either margin; on the release
1.1 layout the range cost no slack at all. The flow's last stage, on the
extracted routes, swaps cells to SLVT until setup has the margin and 3 ps
more, which changes no wire. It adds hold buffers only where hold misses its
margin, and then repairs to the margin and 3 ps more, since the reroute of the
changed nets moves the slacks by a few picoseconds. ``make slew-margin`` times the
final layout at both ends of the range and with the constraints as written,
in both modes at SS, TT and FF, and fails where a margin or a slack is short.

The timing models are written for the same range: each hold arc and each
clock-to-output arc is a table over the clock's transition with the two ends
as its points, so that a top reads them at the transition that it delivers.
The setup arcs are taken with an ideal clock edge, which lies below the
range's fast end and gives the earliest capture. The models of release 1.1
were scalar, with setup arcs and least delays taken at the fast end and hold
arcs and greatest delays at the slow end.

Clock gates, synchronizers and memories are instantiated only through their
wrappers (``clock_gate``, ``sync_2ff`` and the two memory wrappers). Every
clock gate's test enable is ``scan_en``. Gate enables are registers at each
unit, one per group of at most 64 flops.

Both resets are synchronous and active low. The scan flops have no
asynchronous reset, so every reset in the RTL is synchronous. Each reset
passes through two registers in its own domain and one more in each unit.
Every clock gate of registers that have a reset is open while the unit's
reset is asserted, because a synchronous reset cannot reach a flop whose
clock is stopped. The held registers of the register crossing are the
exception: they have no reset, and their gates open only on their load
enable or ``scan_en``, so a reset of either domain never changes the data of
an access in flight.

Compute reset
~~~~~~~~~~~~~

A reset of the compute domain alone abandons any pass, clears every register
of the register map, and leaves the memories as they are. The pass-through
has no reset and carries on, since it is the cluster's read-return bus and the
units east of the block depend on it. The configuration side sees the compute domain in reset through a
two-register synchronizer and ends any open access with ``cfg_err``. The
compute side acts only on a rise of the request that it has seen after the
request was low since its own reset, so an access is never carried out twice.

The minimum length of ``rst_n`` is 32 ``clk`` cycles (28.4 ns). It must cover
the three reset registers, the enable register and gate of each unit and one
gated edge (6 cycles), and it must hold the in-reset indicator long enough for
the configuration side to sample it at least once through its synchronizer:
one ``cfg_clk`` period of 5 ns plus the synchronizer's setup window, about 6
ns or 7 ``clk`` cycles. 32 cycles cover both with a wide margin.

Configuration reset
~~~~~~~~~~~~~~~~~~~

A reset of the configuration domain alone clears the configuration side of
the crossing and ``cfg_irq``, and drops the request. An access that has
reached the compute domain completes there, and the compute side lowers its
acknowledge once it sees the request low. The configuration side starts no
new access until it sees that acknowledge low. The minimum length of
``cfg_rst_n`` is 4 ``cfg_clk`` cycles: two reset registers, one unit register
and one cycle to clear the request.

The resets may be applied together in any order. The stream ports take no
transfer while the logic behind them is in reset (see *Interface*, section
*Resets*).

Scan
~~~~

Every flop is a scan flop (SDFHx1), and the chains never mix clocks. The
block has 9,939 flops, 95 of them on ``cfg_clk``. The configuration-side
flops form chain 7 alone. The compute-side flops are split into chains 0 to
6 of equal length, 1,406 or 1,407 flops, so a pattern shifts in 1,407
cycles of 10 ns. Eight scan ports on each side fit the south edge beside the
register port and the clocks. The chains are
stitched after placement, by location, from the south edge and back, so that
both ends lie near the scan pins. No chain starts or ends on the first stage
of a synchronizer or a reset register. The scan flop has only an inverted
output, so each stage inverts the shifted bit.

Timing budgets
--------------

The period of 888.9 ps less 27 ps of uncertainty and about 5% of on-chip
variation leaves about 800 ps at SS for logic, wire and clock-to-output. One
16 x 16 partial-product array and its carry-propagate add come to about 870
ps after placement at SS, so no pipeline stage may hold more than the
compression of one 16 x 16 array to carry-save form, or one carry-propagate
add of up to 64 bits with at most two 3:2 levels ahead of it.

Port budgets count from the mean clock arrival at the registers. The locked
ones are the scratchpad streams (490 ps), the random stream (360 ps), the
pass-through ends (400 ps) and the register port (2.5 ns on ``cfg_clk``). The
project sets the others:

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Port
     - Budget in ``func``
     - Reason
   * - ``rst_n``
     - 400 ps on ``clk``
     - The reset controller is in the cluster, as far as the pass-through
       source, and the first reset register has the rest of the period.
   * - ``cfg_rst_n``
     - 2.5 ns on ``cfg_clk``
     - As the register port
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 400 ps on ``clk``
     - Scan ports reach the chip's test controller over the same distance as
       the pass-through. They carry no function in ``func``.
   * - ``scan_in[7]``, ``scan_out[7]``
     - 2.5 ns on ``cfg_clk``
     - Chain 7 holds the configuration-side flops, so its ports share the
       register port's budget.
   * - ``scan_en``
     - held at 0
     - Case analysis

In ``shift`` every port has 3.0 ns on each side, 30% of the shift period.
``scan_en`` has that budget too, on ``clk``. It is timed to the scan-enable
pin of every scan flop and the test enable of every clock gate, since the test
program changes it between the last shift and the capture, and back, with the
clocks running. Both clocks shift in phase, so the same budget also times it
to the ``cfg_clk`` flops of chain 7.

The pass-through has its input to stage 1 and stage 2 to output at about 460
ps each, and one full cycle from stage 1 to stage 2 across the block.

Floorplan
---------

The outline is a 3:2 rectangle with its long side east-west, sized from the
synthesized area at 54% utilization of standard cells and memories over the
core. The first estimate, with two lanes, nine memories, about 7,500 scan
flops and 50,000 cells, gave a core of about 165 x 110 um. The synthesized
block with one lane has seven memories of 2,368 um2 in all and 8,674 um2 of
standard cells after scan replacement (8,749 um2 with the registered stream
ports, 9,939 flops), so at 54% the core is 177.7 x 116.6 um inside a die of
179.8 x 119.9 um. The floorplan
script computes the outline from the netlist, so it follows the design.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Region
     - Place
     - Contents
   * - Pass-through band
     - south, full width, about 24 um high
     - Stage 1 within 20 um of the west edge, stage 2 within 20 um of the east
       edge. The bus runs straight, each bit at the same height on both
       edges.
   * - Sampler
     - west, above the band
     - Four table memories in two columns of two, pin edges facing a central
       channel that holds the four lanes
   * - Lift
     - between sampler and NTT
     - Flooding, lifting and the load multiplexer
   * - NTT
     - centre
     - Each lane between the two memories of its pair, pin edges facing the
       lane, on a lane pitch of 60 um. The lanes are centred in the region
       under the twiddle memory, which sits north of them.
   * - Input path
     - north, centre-west
     - Stream input, header registers, factor generator, inter-pass multiply
   * - Output
     - north-east
     - Output adder and stream output
   * - Control
     - south centre, above the band
     - Register port, crossing, sequencer

The memories' pins all lie on one edge (M4), so every memory is turned to face
the logic that it serves.

With one lane the pair is placed by the lane's data flow. Both row buffers
are read and written by the same lane logic, and the drained rows go north to
the output adder, so the pair is centred in the NTT region under the twiddle
memory, the pair spanning the lane pitch of 60 um. An earlier floorplan spread the pair across
the whole region, one buffer flush with the east edge. Placement then put the
lane's logic around x = 150 um, near the east buffer and the output, and left
the west buffer 73 um from the logic that its pins serve. Memories sit flush with the core edge or at least
15 um from it, so that no row beside a memory loses its taps. Each memory has
a halo with room for about five hold buffers on every input. The memories
block M1 to M4 only, so the pass-through may cross them on M6.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Pins
   * - West
     - ``pt_in_data``, ``pt_in_valid`` in the band, ``rnd_*`` above them
   * - East
     - ``pt_out_data``, ``pt_out_valid`` in the band, at the heights of their
       inputs
   * - North
     - ``s_axis_*``, ``m_axis_*``
   * - South
     - ``cfg_*``, ``clk``, ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``scan_*``

The 289 pass-through pins on each side sit at two-track spacing on M4 and M6
in turn. The pin script and the floorplan check share one pitch. At that
pitch the bus needs about 16 um of edge beside the power straps, which sets
the band's height of 24 um.

Power
~~~~~

The grid uses M1 and M2 rails, M5 and M6 straps, M7 straps, and an M8 and M9
mesh. Signals route on M1 to M7. Static IR drop must stay within 2% per rail
at TT with the full workload and 1.5 mW per memory. The feed points model the
chip's micro-bump array: each rail gets one bump per 50 x 50 um of the die,
fed over the M9 straps under a 16 um pad. *Integration* states this as an
assumption for the chip team to confirm.

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Layer
     - Width
     - Pitch of a rail
     - Use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - cell rails
   * - M5
     - 0.12 um
     - 5.4 um
     - core straps
   * - M6
     - 0.288 um
     - 5.4 um
     - core straps
   * - M7
     - 0.544 um
     - 10.8 um
     - core straps
   * - M8, M9
     - 1.6 um
     - 8.0 um
     - mesh, M9 carries the block's supply pins
   * - M5 over memories
     - 0.12 um
     - 1.08 um
     - crosses every M4 supply pin of a memory
   * - M6 over memories
     - 0.288 um
     - 2.16 um
     - ties the memory's M5 straps together
   * - M7 over memories
     - 0.544 um
     - 4.32 um
     - carries the memory's current to the M8 mesh

The memory straps are sized from the largest current. The kit's Liberty view
of a row buffer draws 6.2 mW on the workload (8.9 mA at 0.7 V), and a table
or twiddle memory 3.2 mW, both well above the 1.5 mW that the drop limit
assumes. A memory's M4 supply pins are 0.096 um wide at 0.768 um pitch for
each rail, so a row buffer (8.36 x 33.6 um) has 44 of each. The core's M5
straps alone cross such a memory once or twice, and all of its current then
flows through one or two strap segments and their vias. The memory straps
cross it seven times for each rail, which gives about 300 vias of each rail to
M4, so that each carries about 30 uA. Fifteen M6 straps and two M7 straps of
each rail then take the current to the mesh. A grid that meets 2% with the
Liberty figures also meets it at 1.5 mW per memory, since the static drop only
grows with current.

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that a small logic change after release can
be made in metal only. The changes that this block is likely to need are small:
a gate or two of control or register-map logic, an inversion or an extra term
on a clock gate's enable or a register's load enable, and a register or two.
The spares are grouped so that one group holds such a change.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 45

   * - Kind
     - Cell
     - Per group
     - Use
   * - ``inv``
     - INVx2
     - 2
     - an inversion, or the polarity of a spare register's QN
   * - ``nand2``
     - NAND2x1
     - 2
     - a term added to an enable, with ``nor2`` and ``inv`` any two-input function
   * - ``nor2``
     - NOR2x1
     - 2
     - as ``nand2``
   * - ``aoi22``
     - AOI22x1
     - 1
     - a two-way select or a sum of two products, such as a register-map field
   * - ``dff``
     - DFFHQNx1
     - 1
     - a register
   * - ``tie``
     - TIELOx1
     - 1
     - ties the group's inputs low

A group stands at each point of a grid of 25 um pitch over the core, 7 columns
by 5 rows (35 groups, 315 cells and about 33 um2, 0.16% of the core). A point
that falls on a memory or its halo moves to the nearest edge outside it. The
groups are added after global placement and legalized with the rest, so they
sit among the logic. Every input of a spare gate, and the data pin of the
spare register, is tied to its group's tie cell, and every output is left
open. The gates and tie cells are ``dont_touch``, so that no repair resizes,
moves into a path or removes them. The spare registers are left free, since
the tree builder stops on a ``dont_touch`` register, and are clocked by
``clk`` from the register tree, so that a change can use one as it stands.
No spare is on a scan chain, and none is part of the clock tree. Instances are
named ``spare_KIND_COLUMN_ROW_INDEX`` and ``spare_tie_COLUMN_ROW``.

Every point of the standard-cell rows lies within 30 um (Manhattan) of a spare
of each kind. Within a grid cell of 25.4 x 23.4 um the farthest point is 24.4 um
from the group at its centre, and the groups moved off the memories take up the
rest. A change wired to a spare 30 um away adds at most 60 um of wire, about
10 fF and 1.9 kOhm at the platform's average signal wire, or about 10 ps of wire
delay at the far end. That suits the control and register-map paths on
``cfg_clk`` and the registered enables. A change on a compute path with less
slack than that needs a spare nearer to it. The floorplan check counts the
spares by kind, confirms their ties, open outputs and ``dont_touch`` gates,
and measures the farthest point of the rows from a spare of each kind.

Metal-only revision
~~~~~~~~~~~~~~~~~~~

Release 1.3 is version 2 of the register map (interface, *Registers*), made
as a metal-only change of release 1.2's final layout. Every cell, the clock
tree, the scan chains, the pins and the fill stay where release 1.2 put them,
so the base-layer masks of release 1.2 are used again. The RTL, the model and
the bench of release 1.2 stay as they are in ``rtl/``, ``model/`` and
``tb/``, and ``make`` still rebuilds release 1.2 from them. The revision's
RTL and bench changes stand in ``eco/revision.patch``, which the make targets
apply to a copy in the build folder. The model has no register map, so it
needs no change.

The revised RTL is synthesized with the release's script, and that netlist
is the revision's reference for equivalence. The logic that differs is
small, and ``eco/patch.tcl`` makes it on spare cells:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Gates
   * - ``TABLE_INDEX`` load enable
     - Release 1.2 loads the index on a write to 0x1C, or on an unlocked
       write to 0x24, in the complementary nets ``u_regs._354_`` and
       ``u_regs._347_``. Two ``nand2`` spares form the decode of either
       address, an ``aoi22`` spare (used as a NAND of the unlocked write and
       that decode) and an ``inv`` spare form the new enable and its
       complement, and the enable's 14 loads move to them.
   * - ``ERROR.table_refused`` and ``cfg_err``
     - The refusal terms (``u_regs._697_`` and ``u_regs._913_``) take the
       decode of either address in place of the decode of 0x24.
   * - ``CAPABILITY`` bit 16
     - The read-data gate ``u_regs._981_`` takes the 0x0C decode in place
       of the 0x0_ decode, which drops the 0x00 term. No gate is used.
   * - ``CAPABILITY`` bit 17
     - An ``aoi22`` spare and an ``inv`` spare add the 0x00 decode to the
       bit, ahead of the buffer that feeds its read-data register.

Each spare is taken from the group nearest the cell that its logic drives:
the enable and refusal logic from group 1_2, next to the register map, and
the bit 17 logic from group 1_3, 1.2 um from the read-data buffer. Six
spares are used, and the rest stay tied.

Only the nets whose pins changed are routed again. They ran on M2 to M4 in
release 1.2, so the route is held to M2 to M4, and the revision changes the
masks of M1, V1, M2, V2, M3, V3 and M4. M1 changes only where the M1
enclosure of a V1 via that was added or removed reaches past the pin that it
lands on. Every layer from V4 up, and every base layer, is release 1.2's. The route
runs in a scratch copy of the layout in which every other net is a special
net with its wires as fixed shapes, so the router neither moves a held wire
nor looks for access to a held pin, which is where incremental routes on the
database itself stopped (DRT-1231). A held wire that leaves a used spare's
pin no access is named by the router's violation, and the next attempt routes
that net as well, if its wires lie on M2 to M4. The routed wires are then
copied into the patched layout, and the router's rule checker reads the
merged layout around the changed nets, where every wire is a regular one
again. The router does not hold a new wire to the corner spacing of a special
net's corner, so this check can find a gap that the route did not see, and
the next attempt keeps its new wires out of that gap with a routing blockage
in the scratch layout. The make target runs up to four attempts.
The sign-off configuration ``signoff/nfu_rev.toml`` keeps ports, placement,
base layers, clock tree, pins, pin order and outline against release 1.2's
``final.odb``, and holds the wires of V4 to M9 as they were.

Release 1.4 is a second metal-only change, made on release 1.3's final layout.
It takes the compute reset off the pass-through's two valid stages (interface,
*Pass-through*), so that a compute reset of the block no longer stops the
cluster's read returns. The RTL and bench change stands in
``eco/revision2.patch``, which the make targets apply to a copy after
``eco/revision.patch``. The synthesized RTL is four cells smaller (60,383
cells) and is the reference for equivalence.

No spare is needed, since each valid stage already loads through a gate whose
other inputs carry the reset. ``eco/patch2.tcl`` moves those inputs onto the
valid, which leaves each gate a buffer of it:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Change
   * - Stage 1 valid
     - ``u_pass_through._1161_`` is an AND3 of ``!rst_q``, ``!rst`` and
       ``pt_in_valid`` after its hold and input buffers. Its two reset inputs
       take ``pt_in_valid`` from between the hold buffer and the input buffer
       (``net7645``), because the net after the input buffer runs on M5 and M6
       and its route would change those masks. The falling output then comes
       one buffer earlier.
   * - Stage 2 valid
     - ``u_pass_through._1162_`` is an AND2 of the stage 1 valid and
       ``!rst_q``. The reset input takes the stage 1 valid.

The pass-through's reset register, its inverter of ``rst`` and the two gates
stay in place. The register still shifts in its scan chain, and neither its
output nor the inverter's drives functional logic. Four nets change their pins, and three of them
are routed again, on M2 to M4 with the route of release 1.3. The fourth is
the inverter's output, which keeps only its driver. The sign-off
configuration ``signoff/nfu_rev2.toml`` keeps ports, placement, base layers,
clock tree, pins, pin order and outline against release 1.3's ``final.odb``,
and holds the wires of V4 to M9 as they were.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Item
     - Plan
     - Measured by
   * - Placed cells
     - planned 50,000. Corrected after the first synthesis to about 60,000
       synthesized and 65,000 placed with one lane.
     - first synthesis, then placement
   * - Butterfly lanes
     - 1, because one lane (59,558 cells) comes nearer 50,000 than two
       (73,520 cells)
     - first synthesis
   * - SLVT share
     - at most 32% of cells
     - final netlist
   * - Flops behind clock gates
     - at least 90%
     - final netlist
   * - Power at TT
     - idle at most 15% of full load, quarter rate at most 40%
     - final netlist with extracted parasitics
   * - IR drop
     - 2% per rail
     - sign-off, first on the floorplan's grid
   * - Row pass
     - 1,024 cycles with one lane (row pass cycles times lanes at most 1,024)
     - the bench's workload run
