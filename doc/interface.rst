Interface
=========

This document gives everything that can be seen at the ports of ``nfu`` and
through its register map. A testbench can be written from it alone, together
with the arithmetic in the specification (see *Specification*, sections
*Arithmetic* and *Transform and data order*).

All 32-bit residues at the ports are unsigned. Every multi-coefficient word
places coefficient 0 in the least significant 32 bits.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Compute clock, 1.125 GHz (888.889 ps)
   * - ``rst_n``
     - in
     - 1
     - clk
     - Compute reset, active low, synchronous
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock, 200 MHz, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - cfg_clk
     - Configuration reset, active low, synchronous
   * - ``s_axis_tdata``
     - in
     - 128
     - clk
     - Input stream data
   * - ``s_axis_tuser``
     - in
     - 3
     - clk
     - Input beat kind (table below)
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - Last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - Input beat taken when high with ``s_axis_tvalid``
   * - ``m_axis_tdata``
     - out
     - 128
     - clk
     - Output stream data, four residues
   * - ``m_axis_tuser``
     - out
     - 3
     - clk
     - Output beat kind (5 or 6)
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - Last beat of a result row
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - Output beat taken when high with ``m_axis_tvalid``
   * - ``rnd_data``
     - in
     - 128
     - clk
     - Random beat from the seeded expander
   * - ``rnd_first``
     - in
     - 1
     - clk
     - Marks beat 0 of each replay
   * - ``rnd_valid``
     - in
     - 1
     - clk
     - Random beat valid
   * - ``rnd_ready``
     - out
     - 1
     - clk
     - Random beat taken when high with ``rnd_valid``
   * - ``pt_in_data``
     - in
     - 288
     - clk
     - Pass-through bus in (west)
   * - ``pt_in_valid``
     - in
     - 1
     - clk
     - Pass-through valid in
   * - ``pt_out_data``
     - out
     - 288
     - clk
     - Pass-through bus out (east), two cycles later
   * - ``pt_out_valid``
     - out
     - 1
     - clk
     - Pass-through valid out
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - Register access request
   * - ``cfg_we``
     - in
     - 1
     - cfg_clk
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - cfg_clk
     - Byte address of a 32-bit register
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - One-cycle acknowledge that ends an access
   * - ``cfg_err``
     - out
     - 1
     - cfg_clk
     - Valid with ``cfg_ack``: the access was not carried out
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - Read data, valid with ``cfg_ack``
   * - ``cfg_irq``
     - out
     - 1
     - cfg_clk
     - Interrupt, level, active high
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs

The streams follow the AXI4-Stream handshake. A beat is transferred on a
rising edge of ``clk`` where valid and ready are both high. Once valid is high,
the sender must hold the beat and valid until it is taken. The block never
waits for ready before it raises ``m_axis_tvalid``, and never makes
``s_axis_tready`` or ``rnd_ready`` depend on the same cycle's valid.

``scan_en``, ``scan_in`` and ``scan_out`` are used only in scan shift mode.
``scan_out`` is low in functional mode before scan insertion.

Beat kinds
----------

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 50

   * - TUSER
     - Kind
     - Direction
     - Packet
   * - 0
     - Twiddle header
     - in
     - 4 beats, TLAST on beat 3
   * - 1
     - Twiddle table
     - in
     - 64 beats, TLAST on beat 63
   * - 2
     - Noise row (pass 2 input)
     - in
     - 64 beats, TLAST on beat 63
   * - 3
     - Ciphertext row
     - in
     - 64 beats, TLAST on beat 63
   * - 4
     - Product row
     - in
     - 64 beats, TLAST on beat 63
   * - 5
     - Pass 1 result
     - out
     - 64 beats, TLAST on beat 63
   * - 6
     - Pass 2 result
     - out
     - 64 beats, TLAST on beat 63
   * - 7
     - Reserved
     -
     - Always an unexpected kind

The block frames packets by counting beats. A beat whose TLAST differs from its
place in the packet sets ``ERROR.tlast``, and the beat is used as if TLAST were
correct. A beat discarded for its kind (see *Pass 2 schedule*) has no TLAST
check.

Both bits are set when the beat leaves the block's input register for its
queue, not at its transfer. In pass 2 a beat can wait there behind the
ciphertext and product beats of a row until the row's transform has finished,
so the bit can be set up to 1,060 ``clk`` cycles after the beat's transfer
while ``m_axis_tready`` stays high, and later while it is low. The longest
wait is in a pass 2 of one row, whose ciphertext and product beats follow its
noise row at once.

Every input residue (header constants, twiddles, noise, ciphertext and product
coefficients) may be any 32-bit value. The block takes it modulo q.

Twiddle header
~~~~~~~~~~~~~~

The header is 16 words of 32 bits. Word i is bits 32(i mod 4)+31 to 32(i mod 4)
of beat i div 4.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Word
     - Name
     - Content
   * - 0
     - control
     - Bits 4:0 ``k`` (17 to 31). Bits 9:8 ``passes``: 1 for pass 1 only, 2 for
       pass 2 only, 3 for pass 1 followed by pass 2. Bits 23:16 ``first_row``,
       the first pass 2 row (0 to 255). Other bits are ignored.
   * - 1
     - V
     - Lift constant. 2^64 mod q gives plain residues in pass 1.
   * - 2
     - C0
     - Montgomery form of the pass 2 base factor (ψ^-255 for a transform)
   * - 3 to 10
     - C1 to C8
     - Montgomery form of the bit factors (ψ^2, ψ^4, ..., ψ^256)
   * - 11 to 15
     -
     - Ignored

A value X is in Montgomery form when it holds x·2^32 mod q. The header is
refused, with ``ERROR.config`` set, when ``k`` is outside 17 to 31, ``passes``
is 0, or ``passes`` includes pass 1 and ``first_row`` is not 0. A refused
header is consumed together with the twiddle table that follows it, and no
pass starts.

Twiddle table
~~~~~~~~~~~~~

The table holds the 256 twiddles Z_0 to Z_255 of the row transform in
Montgomery form. Beat j holds Z_4j to Z_4j+3, Z_4j in bits 31:0. The block
stores them in its twiddle memory as 128 words of two twiddles. Z_0 is never
used.

Noise, ciphertext and product rows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beat i of a row holds coefficients 4i to 4i+3 of that row, coefficient 4i in
bits 31:0. A noise row p holds the pass 1 outputs at position p of every pass
1 row, in the order of the pass 1 rows (the scratchpad's transpose). A
ciphertext or product row p holds the coefficients at the positions 256p to
256p+255 of the bit-reversed 2^16-point order, which is the order of the pass 2
result row p.

Result rows
~~~~~~~~~~~

Pass 1 row n1 carries, at position p, frequency brv8(p) of column n1 (the row
transform's bit-reversed order). Pass 2 row p carries, at position p', the sum
of the transformed noise, the ciphertext and the product at 2^16-point position
256p + p', modulo q. Every output residue is below q.

Operation
---------

A limb is run as follows:

1. Load the sampler table over the register port (see *Registers*) and set
   ``FLOOD_WIDTH``. Set ``CONTROL.run``.
2. Send a twiddle header and the twiddle table. The header fixes ``k`` and the
   constants for the passes that it starts.
3. Pass 1, if selected, starts after the table. The block takes exactly 65,536
   random beats and sends 256 pass 1 result rows (row n1 = 0 to 255). During
   pass 1 the input stream is held (``s_axis_tready`` low).
4. Pass 2, if selected, starts when pass 1 has sent its last row, or after the
   table when pass 1 is not selected. The block takes the noise, ciphertext
   and product rows in the schedule below and sends the pass 2 result rows
   ``first_row`` to 255.
5. When the last result row of the last selected pass has been sent, the block
   is idle and takes the next header.

A header is taken only while the block is idle and ``CONTROL.run`` is 1. The
block is idle when no pass is active and every result row has been sent, so the
twiddle memory is never written while a transform runs. ``CONTROL.run`` is read
only while the block is idle, so a header whose first beat has been taken runs
with its table and its passes to the end. While ``run`` is 0 the idle block
takes no beat of any kind.

A header that arrives during a pass 1 that is not followed by pass 2, or after
the last input beat of pass 2, is held (``s_axis_tready`` stays low) until the
block is idle. During a limb that runs pass 2, offer the next header only after
the last input beat of pass 2. A header offered earlier is taken at the start
of pass 2 and discarded as an unexpected kind, so its limb is lost.

Random stream
~~~~~~~~~~~~~

Random beat j of a replay (j = 0 to 65,535) gives sample j. Bits 63:0 are the
uniform value u of the table walk, bit 64 is the sign, bits 124:65 are the
flooding value, and bits 127:125 are unused. Sample j becomes coefficient n2 =
j mod 256 of pass 1 row n1 = j div 256.

At the start of every pass 1 the block takes and discards random beats until
one with ``rnd_first`` high, and uses that beat as sample 0. When it discards
any beat it sets ``ERROR.rnd_align``. ``DISCARD_COUNT`` is cleared at each
pass 1 start and counts up while beats are discarded. A beat with ``rnd_first`` high at any other place in the
pass also sets ``ERROR.rnd_align`` and is used as the next sample. The block
takes random beats only during pass 1 (``rnd_ready`` is low at other times).

Pass 2 schedule
~~~~~~~~~~~~~~~

Let the pass run rows f = ``first_row`` to 255 and let D = 2 ×
``BUTTERFLY_LANES`` (2 in this block, which has one lane). N_p is the 64-beat noise row p. CP_p
is the 128 beats of ciphertext row p and product row p, interleaved beat by
beat: ciphertext beat 0, product beat 0, ciphertext beat 1, and so on. The
input stream of the pass must be, in this order::

    N_f, N_f+1, ..., N_f+D-1,
    CP_f, N_f+D, CP_f+1, N_f+D+1, ..., CP_255-D, N_255,
    CP_256-D, ..., CP_255

with the rows beyond 255 left out where the pass has fewer than D rows.

The schedule cannot deadlock. Each lane has two row buffers. Noise row p is
loaded into a buffer of lane (p - f) mod ``BUTTERFLY_LANES`` that holds no
undrained result, and CP_p drains the result of row p from that lane's buffer.
The first D noise rows fill the D buffers. From then on N_p+D follows CP_p,
which has already emptied the buffer that N_p+D needs, so every noise beat
offered can be taken once the beats before it have been processed. CP_p needs
only the transform of row p, which needs only N_p and the earlier rows, all of
which precede it. Every stall therefore waits on work inside the block or on
``m_axis_tready``, never on a later input beat.

The block may take the first few beats of CP_p into its input queue before
the transform of row p has finished, and then holds the rest. Once that
transform has finished and while ``m_axis_tready`` stays high, it takes the
beats of CP_p at one beat per cycle, so a source that offers a whole row only
after the transform delivers the 128 beats in 128 cycles plus at most 8
cycles of start-up.

A beat of another kind than the schedule expects is taken and discarded, and
sets ``ERROR.kind``. The schedule does not advance. During pass 1, while the
block is not idle between passes, and from the last input beat of pass 2 until
the block is idle, the input stream is held.

Output stream
~~~~~~~~~~~~~

Each result row is 64 beats of TUSER 5 (pass 1) or 6 (pass 2), in row order,
TLAST on beat 63. In pass 2 each output beat needs the ciphertext and product
beats of the same index. Back-pressure on ``m_axis_tready`` stalls the block
and never loses data.

Rates
~~~~~

A lane transforms a row in 1,024 cycles, so with no stalls from outside a
result row is sent every 1,024 / ``BUTTERFLY_LANES`` cycles in both passes
once the pipeline is full. This block has one lane (``CAPABILITY`` bits 3:0),
which gives one row every 1,024 cycles. With two lanes they start 512 cycles
apart.

Pass-through
~~~~~~~~~~~~

``pt_out_data`` and ``pt_out_valid`` give ``pt_in_data`` and ``pt_in_valid``
exactly two ``clk`` cycles later, in every cycle. A word taken at edge n leaves
with ``pt_out_valid`` high at edge n + 2. The data registers are loaded only
with a valid word, so ``pt_out_data`` holds the last valid word while
``pt_out_valid`` is low. The pass-through does not depend on the register map,
on ``rst_n`` or on the rest of the block, and it has no reset. Its valid bits
are known from the second ``clk`` edge after ``pt_in_valid`` is known.

Registers
---------

Registers are 32 bits wide at byte addresses that are multiples of 4. Bits not
listed read 0 and ignore writes, except that ``FLOOD_WIDTH`` judges the whole
written value (see below). An access to any other address ends with
``cfg_err`` high, writes nothing and reads 0.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``CAPABILITY``
     - RO
     - 0x0002_0041
     - 3:0 butterfly lanes (1), 7:4 sampler lanes (4), 23:16 version (2;
       1 in release 1.2)
   * - 0x04
     - ``CONTROL``
     - RW
     - 0
     - 0 ``run``: the block may take a header
   * - 0x08
     - ``FLOOD_WIDTH``
     - RW
     - 60
     - 5:0 flooding width w, 1 to 60
   * - 0x0C
     - ``STATUS``
     - RO
     - 0x1
     - 0 ``idle``, 1 ``pass1``, 2 ``pass2``, 3 ``tables_locked``, 24:16
       result rows sent in the current or last pass (0 to 256). ``idle`` is 0
       from the first beat of a header until the block is idle again.
   * - 0x10
     - ``ERROR``
     - W1C
     - 0
     - 0 ``table_refused``, 1 ``kind``, 2 ``tlast``, 3 ``rnd_align``, 4
       ``config``
   * - 0x14
     - ``EVENT``
     - W1C
     - 0
     - 0 ``pass1_done``, 1 ``pass2_done``
   * - 0x18
     - ``IRQ_ENABLE``
     - RW
     - 0
     - 4:0 enable for the ``ERROR`` bits, 9:8 enable for the ``EVENT`` bits
   * - 0x1C
     - ``TABLE_INDEX``
     - RW
     - 0
     - 6:0 sampler table entry. Writes are refused while the tables are
       locked (version 2)
   * - 0x20
     - ``TABLE_LOW``
     - RW
     - 0
     - Bits 31:0 of the next table entry
   * - 0x24
     - ``TABLE_HIGH``
     - WO
     -
     - Writing stores {data, ``TABLE_LOW``} as entry ``TABLE_INDEX`` of all four
       sampler tables and increments ``TABLE_INDEX`` (127 wraps to 0). Reads 0.
   * - 0x28
     - ``DISCARD_COUNT``
     - RO
     - 0
     - 16:0 random beats discarded at the last pass 1 start, counted up
       during the discard (saturates at 0x1FFFF)

``FLOOD_WIDTH`` and the sampler tables are read by a pass at its start. A
write to ``FLOOD_WIDTH`` whose 32-bit value is 0 or more than 60 is refused
(0x41, for example, although its bits 5:0 hold 1): the register keeps its
value, ``ERROR.config`` is set and the access ends with ``cfg_err``. A
write to ``TABLE_HIGH`` while ``STATUS.tables_locked`` is set is refused: no
table changes, ``TABLE_INDEX`` keeps its value, ``ERROR.table_refused`` is set
and the access ends with ``cfg_err``. ``tables_locked`` is set from the start
of pass 1 until its last table walk has ended. A table write that meets the
start of pass 1 in the same cycle is refused.

In version 2 of the register map a write to ``TABLE_INDEX`` is locked with the
tables in the same way. While ``STATUS.tables_locked`` is set, or in the cycle
in which pass 1 starts, it is refused as a ``TABLE_HIGH`` write is:
``TABLE_INDEX`` keeps its value, ``ERROR.table_refused`` is set and the access
ends with ``cfg_err``. A host then learns at the first write of a table load
that the tables are locked. Reads of ``TABLE_INDEX`` are the same in both
versions.

Where a write meets the block's own update of a register, the outcome is
this. A ``FLOOD_WIDTH`` write carried out in the cycle in which pass 1 starts
applies from the next pass. A bit of ``ERROR`` or ``EVENT`` that the block
sets in the cycle of its write-one-to-clear stays set.

``EVENT.pass1_done`` and ``EVENT.pass2_done`` are set when a pass has sent its
last result row. ``cfg_irq`` is high while any bit of ``ERROR`` or ``EVENT``
is set together with its enable in ``IRQ_ENABLE``. It follows the registers
by up to 4 ``cfg_clk`` cycles.

Releases
~~~~~~~~

Three releases of the block exist. They differ only as the table gives, and
``CAPABILITY.version`` tells release 1.2 from the later two.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Release
     - ``CAPABILITY``
     - Difference
   * - 1.2
     - 0x0001_0041
     - A write to ``TABLE_INDEX`` is always carried out. ``rst_n`` clears the
       pass-through's valid bits, as in release 1.3.
   * - 1.3
     - 0x0002_0041
     - A write to ``TABLE_INDEX`` is refused while the tables are locked, as
       above. ``rst_n`` clears the pass-through's valid bits: counting from
       the first ``clk`` edge that samples ``rst_n`` low, ``pt_out_valid`` is
       low from edge 4, and every word taken from edge 3 to the second edge
       after the first that samples ``rst_n`` high is lost (N + 1 words for a
       reset of N cycles). A metal-only revision of release 1.2's layout.
   * - 1.4
     - 0x0002_0041
     - The register map of release 1.3, and the pass-through carries on
       through ``rst_n`` as above. A metal-only revision of release 1.3's
       layout.

Register port protocol
~~~~~~~~~~~~~~~~~~~~~~

The host raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``
and holds all four until it sees ``cfg_ack`` high. ``cfg_ack`` is high for one
``cfg_clk`` cycle, and ``cfg_rdata`` and ``cfg_err`` are valid in that cycle
only. ``cfg_rdata`` has no meaning with the acknowledge of a write. In the
next cycle the host may lower ``cfg_req`` or keep it high with the next
access. An access takes about 6 ``cfg_clk`` cycles, because it crosses to
the compute clock and back. ``cfg_rst_n`` also resets the host, which keeps
``cfg_req`` low while ``cfg_rst_n`` is low, and a request after the reset is a
new access.

``cfg_err`` high means that the access was not carried out, for one of these
reasons:

- the address is not in the register map;
- a refused write to ``FLOOD_WIDTH`` or ``TABLE_HIGH``, or in version 2 to
  ``TABLE_INDEX``;
- the compute domain was in reset while the access was open.

A compute reset returns every register to its reset value, ``TABLE_INDEX``
and ``TABLE_LOW`` included. After an access that ended with ``cfg_err``
because of a compute reset, the host therefore writes again the registers that
it needs, and restarts a table load from its ``TABLE_INDEX`` write. A read that
ends with ``cfg_err`` returns 0.

Resets
------

Both resets are active low and synchronous to their own clock. Each must stay
low for at least its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 32 ``clk`` cycles
     - Clears the compute domain: every register of the map to its reset
       value, any pass in progress and the compute side of the register
       crossing. The memories keep their contents, so the sampler tables
       survive. An open register access ends with ``cfg_err``. The
       pass-through carries on.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - Clears the configuration side of the register crossing and
       ``cfg_irq``. An access in flight in the compute domain completes there,
       and its acknowledge is dropped. The registers and the datapath are not
       affected.

``rst_n`` passes through three register stages before it reaches the
control registers of each unit. From the fourth ``clk`` edge after ``rst_n``
falls until at least the fourth edge after it rises, ``s_axis_tready``,
``rnd_ready`` and ``m_axis_tvalid`` are low, so no stream transfer is taken
while the logic behind it is in reset. Beats taken in the
three cycles after ``rst_n`` falls are lost with the rest of the pass. From the
first ``cfg_clk`` edge that samples ``cfg_rst_n`` low, and while it stays low,
``cfg_ack`` and ``cfg_irq`` are low.

A register access may meet a reset in any cycle. The outcomes are:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``rst_n`` while an access is open
     - The access ends with ``cfg_err``, or with a normal acknowledge if the
       compute side had already completed it. Read data with a normal
       acknowledge is the value read before the reset.
   * - An access started while ``rst_n`` is low
     - Ends with ``cfg_err`` once the reset has been seen, within 4
       ``cfg_clk`` cycles, or within 7 if it starts in the first three
       ``cfg_clk`` cycles after ``cfg_rst_n`` rises, while the configuration
       side leaves its own reset.
   * - ``cfg_rst_n`` while an access is open
     - The access is abandoned, with no acknowledge. A write may have taken
       effect. A ``TABLE_HIGH`` write may have advanced ``TABLE_INDEX``, so the
       host reads or rewrites ``TABLE_INDEX`` before it repeats the write.
   * - First access after either reset
     - Taken normally. After ``rst_n`` it may end with ``cfg_err`` if it
       started within 4 ``cfg_clk`` cycles of the rising edge of ``rst_n``.

After a compute reset in the middle of pass 1, the expander keeps its place in
the replay. The next pass 1 realigns to ``rnd_first`` as described under
*Random stream*, so later limbs get the same noise as before.
