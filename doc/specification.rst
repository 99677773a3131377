Vision processor array specification
====================================

The vision processor array is one column-parallel SIMD block of a stacked
automotive image sensor. Eight copies are tiled across the logic die, and each
copy serves 256 pixel columns. The block holds four copies of the partition
``pe_cluster`` (16 processing elements each, 64 in all) and a top level
``vision_array`` with the sequencer, the instruction store, the pixel ingress
FIFO, the line writer, the egress packer and the register port. It is built on
the ASAP7 PDK for a core clock of 800 MHz at the slow corner (SS, 0.63 V,
100 C) with 5% OCV and a 5% end-of-life aging derate.

The PE arithmetic, the morphology slices, flag masking and the compacted
instruction stream follow "Configurable 3D-integrated focal-plane cellular
sensor-processor array architecture", sections II.C, III.A and III.B. Ports
and registers are listed in the interface description. This document gives the behaviour that a program sees, the
structure that implements it, and the derivation of the main sizes and
budgets.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - partition
     - ``pe_cluster``
     - ``u_cluster0`` (west) to ``u_cluster3`` (east)
     - 16 PEs, operation fanout, line store (two ``fakeram_256x64``),
       line-write staging, capture register
   * - top
     - ``vision_array``
     - one
     - instruction link and store (``fakeram7_2048x39``), sequencer,
       decoder, broadcast stage, ingress FIFO (two ``fakeregfile_128x64``),
       line writer, egress packer, register port, control and status
       registers, reset synchronizers

The number of PEs per partition is the parameter ``PES`` of ``pe_cluster``
and is 16. It is the only value in the accepted range of 12 to 20 at which a
PE serves exactly four columns, a block serves 256 columns and a line-store
word holds one byte for each of eight PEs. Throughput is ``4 * PES``
multiply-accumulates per core cycle.

PE ``p`` of the block (0 to 63, west to east) is PE ``p mod 16`` of partition
``p / 16`` and serves pixel columns ``4p`` to ``4p + 3``. Column ``4p + s``
is the column in slot ``s`` of PE ``p``.

Processing element
------------------

Architectural state
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Width
     - Reset
     - Use
   * - ``R0`` to ``R3``
     - 8
     - 0
     - general registers
   * - ``X``
     - 8
     - 0
     - exchange register, read by the PEs at distance 1 and 2 on each side
   * - ``WR``
     - 8
     - 0
     - line-store write register, read by ``STORE``
   * - ``W``
     - 8
     - 0
     - morphology work register
   * - ``ACC``
     - 24
     - 0
     - signed accumulator
   * - ``F0``, ``F1``
     - 1 each
     - 0
     - flags, set by ``CMP``
   * - ``LUT``
     - 32
     - 0
     - morphology lookup table, one per partition, loaded by ``LUTLD``

Operands
~~~~~~~~

Every operation has an A operand and a B operand, both 8 bits.

A is selected by the 4-bit field ``srca``:

.. list-table::
   :header-rows: 1

   * - ``srca``
     - Name
     - A
   * - 0 to 3
     - ``R0`` to ``R3``
     - the register
   * - 4
     - ``X``
     - own exchange register
   * - 5
     - ``XW1``
     - ``X`` of PE ``p - 1``
   * - 6
     - ``XW2``
     - ``X`` of PE ``p - 2``
   * - 7
     - ``XE1``
     - ``X`` of PE ``p + 1``
   * - 8
     - ``XE2``
     - ``X`` of PE ``p + 2``
   * - 9
     - ``LS``
     - the PE's byte of the line-store word at ``lsaddr``
   * - 10
     - ``IMM``
     - ``imm``
   * - 11
     - ``W``
     - work register
   * - 12
     - ``WR``
     - write register
   * - 13 to 15
     -
     - 0

For PEs 0, 1, 62 and 63 the neighbours at distance 1 and 2 outside the block
are the ``exchange_*_in`` ports. Between partitions the exchange registers of
the two outermost PEs on each side cross the partition boundary.

B is ``imm`` when ``bimm`` is 1, else register ``R[breg]``.

For arithmetic, A and B are extended to 9 bits: sign-extended when ``signa``
(``signb``) is 1, zero-extended otherwise. The extended values are called
``A9`` and ``B9``.

Operations
~~~~~~~~~~

The result of an operation passes through the shifter and then either into
the accumulator or, through the saturation unit, into the destination
register ``dest``.

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Value ``v`` (signed, 24 bits)
     - Effect
   * - 0
     - ``NOP``
     -
     - none
   * - 1
     - ``MOV``
     - ``A9``
     - ``dest = sat(shift(v))``
   * - 2
     - ``ADD``
     - ``A9 + B9``
     - ``dest = sat(shift(v))``
   * - 3
     - ``SUB``
     - ``A9 - B9``
     - ``dest = sat(shift(v))``
   * - 4
     - ``AND``
     - ``A & B`` (8 bits, zero-extended)
     - ``dest = sat(shift(v))``
   * - 5
     - ``OR``
     - ``A | B``
     - ``dest = sat(shift(v))``
   * - 6
     - ``XOR``
     - ``A ^ B``
     - ``dest = sat(shift(v))``
   * - 7
     - ``MUL``
     - ``A9 * B9``
     - ``ACC = shift(v)``
   * - 8
     - ``MAC``
     - ``A9 * B9``
     - ``ACC = ACC + shift(v)``
   * - 9
     - ``MSU``
     - ``A9 * B9``
     - ``ACC = ACC - shift(v)``
   * - 10
     - ``LDACC``
     - ``A9``
     - ``ACC = shift(v)``
   * - 11
     - ``RDACC``
     - ``ACC``
     - ``dest = sat(shift(v))``
   * - 12
     - ``CMP``
     - 
     - ``F[dest[0]] = relation(A9, B9)``
   * - 13
     - ``MORPH``
     - 
     - ``dest = morph(A, B, W)``
   * - 14
     - ``OUT``
     - 
     - capture ``A`` and the output flag for egress
   * - 15
     - ``STORE``
     - 
     - line-store word at ``lsaddr`` = ``WR`` of its eight PEs
   * - 16
     - ``LUTLD``
     - 
     - byte ``dest[1:0]`` of ``LUT`` = ``imm``

``LUTLD`` exists only in the operation word. The sequencer issues it for the
``LUT`` instruction.

Accumulator arithmetic wraps at 24 bits. ``shift(v)`` is ``v << shamt`` when
``shr`` is 0 (bits above 24 are lost) and the arithmetic shift ``v >>> shamt``
when ``shr`` is 1, with ``shamt`` from 0 to 15.

``sat`` gives the byte written to ``dest``:

.. list-table::
   :header-rows: 1

   * - ``sat``
     - Mode
     - Byte
   * - 0
     - wrap
     - bits 7 to 0
   * - 1
     - unsigned 8-bit
     - the value clamped to 0 to 255
   * - 2
     - signed 8-bit
     - the value clamped to -128 to 127
   * - 3
     - signed 16-bit
     - the value clamped to -32768 to 32767, then bits 15 to 8 when ``bsel``
       is 1, else bits 7 to 0

``dest`` selects ``R0`` to ``R3`` (0 to 3), ``X`` (4), ``WR`` (5) or ``W`` (6).
A ``dest`` of 7 writes nothing.

``CMP`` compares ``A9`` and ``B9`` as signed 9-bit numbers, so the sign bits
decide between a signed and an unsigned comparison. The relation is the 3-bit
field ``{sat, bsel}``: 0 equal, 1 not equal, 2 less, 3 less or equal, 4
greater, 5 greater or equal, 6 true, 7 false.

``MORPH`` runs eight identical one-bit slices. Slice ``j`` (0 to 7) writes bit
``j`` of the result with ``LUT[i]``, where the 5-bit index ``i`` is
``{W[j], A[j], B[j], A[(j+7) mod 8], A[(j+1) mod 8]}`` (``W[j]`` is bit 4).
The result bypasses the shifter and the saturation unit.

Conditions and flag masking
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 3-bit field ``cond`` gives each operation a condition. The condition
passes when ``cond[2]`` is 0, or when ``F[cond[1]]`` differs from ``cond[0]``
(``cond`` 4 runs where ``F0`` is 1, 5 where ``F0`` is 0, 6 and 7 likewise
with ``F1``).

A PE whose condition fails is masked: it disables the clock gate of its
writeback registers for that operation, so none of its state changes. For
``OUT`` the condition does not mask, it gives the output flag. ``STORE`` and
``LUTLD`` ignore the condition, because the SRAMs have no byte write enable
and the lookup table is shared. A program that must keep a masked PE's byte
in the line store selects that byte into ``WR`` first.

Pipeline and result latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline is exposed. An operation issued in cycle ``c``, a cycle with
``array_stall_in`` at 0 or a forced cycle of ``WAIT`` or ``HALT``, is in the
decoder register in cycle ``d = c + 1``. It is in the PE operation register in
cycle ``d + 4``. The operand stage selects A and B into the operand register at
the end of ``d + 4``, EX1 (multiplier, ALU, comparator, morphology) registers
at the end of ``d + 5``, and EX2 (shifter, accumulator, saturation) writes back
at the end of ``d + 6``.

The latency of a result is the least distance in issue cycles at which a
later operation sees it:

.. list-table::
   :header-rows: 1

   * - Result
     - Read by
     - Latency
   * - ``R0`` to ``R3``, ``X``, ``W``, ``WR``, ``F0``, ``F1``
     - any operand, condition or neighbour
     - 3
   * - ``ACC``
     - ``MAC``, ``MSU``, ``RDACC``
     - 1
   * - ``WR``
     - ``STORE``
     - 5
   * - line-store word
     - ``LS`` operand
     - 1
   * - ``LUT``
     - ``MORPH``
     - 3

A program must leave at least these distances. A later operation issued
inside the distance sees the old value, but programs must not rely on that,
because the sequencer inserts NOPs (stalls) at any point and inserted NOPs
only lengthen the distances. With every distance respected, results do not
depend on stalls.

Line store
----------

Each partition holds two ``fakeram_256x64``. Macro 0 serves PEs 0 to 7 and
macro 1 PEs 8 to 15 of the partition, one byte each (PE ``8m + k`` of the
partition in bits ``8k + 7`` to ``8k``). The word address is ``4 * line +
slot``, where ``line`` is the ring position (0 to 63) and ``slot`` the column
slot (0 to 3). A ring position holds one 256-column image line.

Operations address lines relative to the line base (see Sequencer). The
decoder turns the relative address into the absolute ``lsaddr`` field of the
operation word.

Ingress
-------

Pixels arrive on ``clk_pix`` as 16 beats of ``pixel_data[127:0]`` per line,
with ``pixel_valid`` on every beat and ``pixel_first`` on the first. Byte
``i`` of beat ``b`` is column ``16b + i``. There is no backpressure.

The ingress FIFO is two ``fakeregfile_128x64`` side by side, written on
``clk_pix`` and read on ``clk_core``, eight lines of 16 entries. The write
side commits whole lines: it writes a line's beats at a local pointer, and
publishes its line pointer (Gray-coded, 4 bits) only after the 16th beat. A
line is admitted only if a whole line is free at its ``pixel_first``.

The write side drops beats and records the cause in a sticky bit of
``DROPS``:

.. list-table::
   :header-rows: 1

   * - Cause
     - Bit
     - Beats dropped
   * - FIFO full at ``pixel_first``
     - ``FULL``
     - the whole line
   * - ``pixel_first`` before the 16th beat
     - ``EARLY``
     - the line in progress; the new line starts with this beat
   * - a 17th beat without ``pixel_first``
     - ``LONG``
     - that beat and all beats up to the next ``pixel_first``
   * - a beat without ``pixel_first`` while no line is open (after a reset)
     - ``ORPHAN``
     - that beat and all beats up to the next ``pixel_first``

The cause is recorded on the first dropped beat, and the rest of the dropped
beats set nothing, so ``ORPHAN`` is seen only after a reset. After a line
dropped with ``FULL``, its later beats, a 17th beat included, set nothing, and
a ``pixel_first`` before its 16th beat opens the next line without ``EARLY``;
that line is dropped with ``FULL`` again if no line is free. The 16 beats
before a 17th have been committed and stay. A reset of either side empties the
FIFO and rewinds the write side, which then waits for the next ``pixel_first``.
The core side therefore only ever sees whole, aligned lines.

Every ``pixel_first`` opens a line number, whether its line is kept or not. The
write side counts the lines that it drops with ``FULL`` or ``EARLY`` since the
line that it committed last, and stores the count (16 bits, the width of the
line numbers) beside the next line that it commits. A beat dropped with
``LONG`` or ``ORPHAN`` opens no line and is not counted. The count is cleared
by a reset of either side.

Line writer
-----------

The line writer reads one beat per core cycle from the FIFO and sends it down
the broadcast path beside the operation word, to partition ``b / 4``, macro
``(b / 2) mod 2``, half ``b mod 2``. Each partition stages two beats per
macro. Once both halves of a macro are staged, its four words (slot 0 to 3)
are written in the next four cycles whose operation does not use the line
store. Byte ``k`` of the word for slot ``s`` is byte ``4 (k mod 4) + s`` of
half ``k / 4``. The partition reports each macro's fourth write on
``line_written``.

The line writer starts a line only when every macro that received a beat of
the previous line has reported it written, and the line is complete when all
eight have reported it. The count of complete lines ``lines`` starts at 0 after a core reset.
Line ``n`` is written to ring position ``n mod 64``.

Before it starts a line that carries a drop count ``d``, the line writer skips
``d`` line numbers, one every two cycles and under the same window rule as a
line. A skipped line counts as complete, writes nothing, and marks its ring
position lost until a later line is written there. Line ``n`` is therefore the
``n``-th line to open since the core reset in every block, wherever the drops
fell, so a line wait selects the same image row across the die and only the
dropped row is lost. The count has the range of the line numbers, so a run of
any length keeps the line numbers, the ring positions and every block alike.
The lines held in the FIFO at a reset of the pixel side are not counted, so
after a pixel reset the blocks select the same rows only if their FIFOs held
the same lines.

An operation uses the line store if it is ``STORE``, or if it reads A from
``LS``. NOP and ``LUTLD`` never use it.

Window
~~~~~~

``WINDOW`` (1 to 63; 0 acts as 1) gives how many lines a program reads:
the line base and the lines before it. The line writer starts line ``n``
only if ``n <= base - WINDOW + 64``, so it never overwrites a line inside the
window or a complete line that the program has not reached yet. When it cannot
write, the FIFO fills and the ingress drops lines with ``FULL``. After
``WINDOW`` is raised from W0 to W1, offsets W0 to W1 - 1 may read the line 64
later than the one they address until W1 - W0 line waits have passed, and
``LOST`` does not show it.

Sequencer
---------

Instruction formats
~~~~~~~~~~~~~~~~~~~

An instruction is 39 bits. Bit 38 is 0 for an operation and 1 for a control
instruction.

Operation (bit 38 is 0):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 37:34
     - ``opcode`` (0 to 15)
   * - 33:31
     - ``cond``
   * - 30:28
     - ``dest``
   * - 27:24
     - ``srca``
   * - 23:22
     - ``breg``
   * - 21
     - ``bimm``
   * - 20
     - ``signa``
   * - 19
     - ``signb``
   * - 18:15
     - ``shamt``
   * - 14
     - ``shr``
   * - 13:12
     - ``sat``
   * - 11
     - ``bsel``
   * - 10
     - ``lsinc``: step the line-store pointer after this operation
   * - 9:8
     - 0
   * - 7:0
     - ``imm``

Control (bit 38 is 1), with the code in bits 37:34:

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Fields
     - Action
     - Issue cycles
   * - 0
     - ``HALT``
     -
     - stop; clear ``RUN``
     - 1, then NOPs
   * - 1
     - ``WAIT``
     -
     - wait until line ``base + 1`` is complete, then ``base = base + 1``
     - 2 or more
   * - 2
     - ``LOOP``
     - 33 loop ``k``; 32:22 ``end``; 15:0 ``count``
     - run ``pc + 1`` to ``end`` ``count + 1`` times
     - 1
   * - 3
     - ``REPEAT``
     - 7:0 ``n``
     - issue the next instruction, which must be an operation, ``n + 1``
       times
     - 1, then ``n + 1``
   * - 4
     - ``SETLS``
     - 7:2 ``offset``; 1:0 ``slot``
     - set the line-store pointer
     - 1
   * - 5
     - ``NOPS``
     - 7:0 ``n``
     - issue ``n + 1`` NOPs
     - ``n + 1``
   * - 6
     - ``LUT``
     -
     - issue ``LUTLD`` for bytes 0 to 3 of the ``LUT`` register
     - 4
   * - 7 to 15
     -
     -
     - none
     - 1

Unused bits are 0. Every control instruction other than ``NOPS`` and ``LUT``
issues one NOP in its own cycle.

Loops
~~~~~

There are two hardware loops, 0 and 1. A loop body holds at least two
instructions (``end >= pc + 2``), and loop 1 must lie inside loop 0 with a
smaller ``end`` when both are active. A ``LOOP`` must not start a loop
that is still active, and ``LOOP 0`` must not start while loop 1 is active.
Loops have no overhead: the sequencer compares its fetch address with
``end``, and a ``LOOP`` takes effect when its word returns from the store,
which is why a body needs two instructions. A ``REPEAT`` and the operation
that it repeats are one unit, and neither may be a loop's last instruction.
A ``REPEAT`` followed by a control instruction repeats nothing.

Line-store pointer
~~~~~~~~~~~~~~~~~~

The pointer holds a line ``offset`` (0 to 63, lines back from the base) and a
``slot``. An operation with ``lsinc`` steps it after use: ``slot`` increases,
and from 3 it wraps to 0 while ``offset`` decreases by one (modulo 64), which
is the next word of the ring. Every issued operation with ``lsinc`` steps
it, whether or not it uses the line store, and so does each issue of a
repeated operation.
The decoder forms ``lsaddr = {(base - offset) mod 64, slot}``.

Line base
~~~~~~~~~

The line base ``base`` is a 16-bit count of lines, -1 after a core reset. It
changes only at a ``WAIT``, so a line that completes while a kernel runs never
moves the kernel's addresses. ``base mod 64`` is the ring position of the
current line. The instruction issued in the cycle in which a ``WAIT`` ends
already sees the new base.

A program reads and stores only at offsets below ``WINDOW``. A word that no
line and no ``STORE`` has written reads an undefined value.

Run, halt and start
~~~~~~~~~~~~~~~~~~~

Writing ``RUN`` to 1 while the sequencer is halted starts the program at
``START`` with both loops inactive and the pointer at 0. ``HALT`` clears
``RUN`` and halts. Writing ``RUN`` to 0 while a program runs pauses it through the
stall loop, and writing 1 again resumes it. ``STATUS`` shows running while a
started program has ``RUN`` at 1, halted before a start and after ``HALT``,
and neither while paused. A pause that meets the ``HALT`` lets the program
halt. Read ``STATUS``, and write ``RUN`` to 1 only if it shows neither running
nor halted.

The instruction link writes a word into the store only in a cycle without a
fetch, so a running program starves it except while the fetch queue is full.
Halt the program before you load code at or near the addresses that it runs.

Array lockstep
--------------

The eight blocks of the die exchange edge data every cycle, so their
sequencers issue the same operation in the same cycle. Every start, stall,
wait release and halt is therefore taken from ``array_stall_in`` alone.

Each block drives the registered request ``array_stall_out``. The chip returns
the OR of all requests on ``array_stall_in`` one core cycle later, to every
block alike. A request made in cycle ``t`` (the value registered at its end)
stalls the issue of cycle ``t + 2``. While ``array_stall_in`` is 1 the decoder
issues NOPs and the sequencer holds its state.

A block requests a stall while any of these holds:

* ``RUN`` is 0, or the block is halted;
* the sequencer has not yet fetched the instruction that it will issue;
* it is at a ``WAIT`` and line ``base + 1`` is not complete;
* the FIFO holds 4 lines or more and the window lets the line writer go on;
* fewer than two capture sets would be free after this cycle's issue.

``WAIT`` and ``HALT`` issue NOPs for their first two cycles whatever the stall
input says, so that the requests that they raise reach every block before any
block leaves them. A ``WAIT`` or ``HALT`` starts them in the cycle after the
instruction before it issues, even when ``array_stall_in`` is 1 then, and after
a ``WAIT`` in the cycle in which that ``WAIT`` ends. Otherwise it starts in its
first cycle with ``array_stall_in`` at 0. A ``WAIT`` ends in the first cycle
after those two in which ``array_stall_in`` is 0, and the next instruction
issues in that cycle. ``array_stall_out`` is 1 during and after a core reset
until the block runs.

Egress
------

``OUT`` captures the A byte and the output flag of every PE. The captures of
the four partitions reach the egress packer together, six cycles after the
decoder register (seven after issue), as one capture set with the line base at
issue.

The packer sends each set as a header beat and then the bytes of the flagged
PEs, compacted in PE order:

.. list-table::
   :header-rows: 1

   * - Beat
     - ``egress_data``
     - ``egress_keep``
   * - header
     - bits 63:0 the output flags (bit ``p`` for PE ``p``), bits 79:64 the
       line base, bit 80 ``LOST``, bits 127:81 zero
     - all ones
   * - data ``k``
     - stream bytes ``16k`` to ``16k + 15``, byte ``j`` in bits
       ``8j + 7`` to ``8j``, unused bytes zero
     - one bit per valid byte, from bit 0

``LOST`` is 1 when a ring position of the window at issue, lines ``base -
WINDOW + 1`` to ``base``, is marked lost by a dropped line, so the set's bytes
may come from an older line.

``egress_last`` marks the last beat of a set, which is the header itself when
no PE is flagged. A beat is transferred in a cycle with ``egress_valid`` and
``egress_ready`` both 1. Once raised, ``egress_valid`` stays 1 and the beat
stays unchanged until it is transferred.

Capture sets
~~~~~~~~~~~~

The packer holds four capture sets. The sequencer counts free sets: an ``OUT``
takes one at issue and the packer returns it after the last beat of that set.
The request of cycle ``t`` counts the sets that remain after that cycle's
issue, and the stall takes effect in ``t + 2``, so one more ``OUT`` can issue
in ``t + 1``. Requesting when fewer than two sets would remain keeps a set for
it. A capture reaches the packer seven cycles after issue, and the packer
offers its header seven cycles after that. A set returns in the cycle after
its last beat is taken, so a set of five beats returns twelve cycles after its
capture arrives. With ``egress_ready`` at 1, a loop of ``REPEAT 255; OUT`` with
every PE flagged streams 0.77 beats per cycle (1,540 beats in 2,000 cycles).
A set with no flagged PE is one header beat, and such sets leave about one
every 4.5 cycles, limited by the credit loop. These figures come from the
egress timing probe (``make probe-egress``).

Register port
-------------

The register port works on ``clk_reg`` with a four-phase handshake. The
requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until ``reg_ack``. ``reg_ack`` is 1 for one
``clk_reg`` cycle, with ``reg_rdata`` valid in that cycle for a read. The
requester then drops ``reg_req``, and the port takes no new request until it
has seen ``reg_req`` at 0.

The request crosses to ``clk_core`` as a toggle, the access is made to the
control and status registers there, and the acknowledge returns as a toggle.
The registers are listed in the interface description.

Revision register
-----------------

``ID`` (register 0x0F) tells software which block and which mask set it talks
to. It is read-only, and a write to it changes no register.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value in release 1.3
     - Encoding
   * - 31:16
     - block code
     - 0x5641
     - the letters ``VA`` in ASCII, fixed for this block
   * - 15:8
     - all-layer release
     - 0x13
     - major number in bits 15:12 and minor number in bits 11:8, so release
       1.3 is 0x13
   * - 7:0
     - metal revision
     - 0x00
     - 0 at each all-layer release, one more for each metal-only revision
       after it

Release 1.3 therefore reads 0x5641_1300.

A metal-only revision changes the metal and via layers and keeps every base
layer, so bits 15:0 must be set by wiring alone. Each of them is driven by a
tie cell of its own, ``TIEHIx1_ASAP7_75t_L`` for a 1 and
``TIELOx1_ASAP7_75t_L`` for a 0, through the module ``revision_tie``. Its
instance for bit N is ``u_csr.u_revisionN.tie.u_cell`` (for example
``u_csr.u_revision9.tie.u_cell``), and it drives the net
``u_csr.revision[N]`` and nothing else. Beside each of them the layout places
an unused tie cell of the other polarity with an open output, named after it
with the suffix ``_flip`` (``u_csr.u_revision9.tie.u_cell_flip``). To flip bit
N, you cut ``u_csr.revision[N]`` from the pin of its tie cell and join it
to the pin of the ``_flip`` cell. That is a change of M2 and V1 alone,
because the router reaches the tie pins from M2. Bits 31:16 change only at an
all-layer release, and synthesis builds them from shared constants.

Synthesis keeps the 16 tie cells and their nets, so that the read logic takes
each bit from its own cell. The layout marks the tie cells dont_touch before
the floorplan's tie repair, which would otherwise replace each tie cell by a
new one under another name, and places the ``_flip`` cells after global
placement, dont_touch as well, so that no repair or sizing removes or resizes
them. The cell centres of each pair must lie within 3 um of each other in the
final layout (``make check-revision-ties``).

A metal revision also sets the new value in ``REVISION`` of ``csr`` and in the
expected value of the revision testbench, so that the comparisons with the
RTL still hold. That testbench (``tb/vision_array_id_tb.sv``) resets the
block, reads ``ID`` and every other listed register through the register port
and compares them with their reset values, reads 0 at each unlisted number
one bit away from 0x0F, and reads every register again after writes to
``ID``. It runs in sign-off's coverage and mutant runs, on the synthesized
netlists in CI (``make check-id-synth``) and on the final netlist of the top
with the routed partitions (``make check-id``).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup uncertainty
     - Contents
   * - core
     - ``clk_core``
     - 1.25 ns
     - 40 ps
     - PEs, line store, sequencer, decoder, FIFO read side, egress, control
       registers
   * - pixel
     - ``clk_pix``
     - 5 ns
     - 150 ps
     - FIFO write side
   * - register port
     - ``clk_reg``
     - 20 ns
     - 600 ps
     - register-port handshake
   * - scan shift
     - all three, mode ``shift``
     - 10 ns
     - 300 ps
     - every scan chain

Hold uncertainty is 8 ps on every clock. The three functional clocks are
asynchronous to each other. Every crossing uses a Gray-coded pointer, a
toggle, or a reset synchronizer, behind the wrappers ``sync_cell`` and
``reset_sync``. Synchronizers into ``clk_core`` have three stages and those
into the slower clocks two.

Each domain has its own active-low reset port (``rst_core_n``, ``rst_pix_n``,
``rst_reg_n``), asserted asynchronously and released through a
``reset_sync`` in its domain. Every other flip-flop has a synchronous reset,
because the ASAP7 scan flip-flops have no asynchronous reset. Each partition
takes the synchronized core reset as ``reset_n``, registered once at the top.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - core
     - Everything on ``clk_core`` returns to its reset state, and the
       control registers with it. ``instr_ready`` is 0 and the link takes no
       word. ``array_stall_out`` is 1. The ingress write side is held in
       reset too, so the FIFO empties and a line in progress is dropped. The
       register port drops an access in flight.
   * - pixel
     - The write side rewinds and the core side empties the FIFO. A line that
       the line writer has started is abandoned, and its ring position is
       written again by the next line. The control registers keep their
       values.
   * - register port
     - The handshake on both sides returns to idle and an access in flight is
       dropped. The control registers keep their values.

A structure that spans two domains is reset from both resets, each
synchronized into its own side: the FIFO pointers and line state, and every
flip-flop of the register-port handshake. An access in flight when either
reset asserts is dropped. It may already have been made to the registers, but
it is never acknowledged or made again. The port takes the next request only
when both sides are out of reset, and a ``reg_req`` still held then starts a
new access.

Scan
~~~~

Scan is full scan with muxed-D scan flip-flops. Chains never mix clock
domains: each partition has 8 chains, and the top 4 core chains, 1 pixel chain
and 1 register-port chain. Reset synchronizer flip-flops are not scanned.
Clock gates are the PDK's integrated clock gates with ``scan_en`` on their test
enable. In mode ``shift``, ``scan_en`` and ``test_mode`` are 1, and in
``func`` they are 0.

Timing budgets
--------------

Every mode is timed at the slow and the fast corner with the same derates:
cells 1.10 late (5% OCV and 5% aging) and 0.92 early (5% OCV and the fast
corner's 3%), nets 1.05 late and 0.95 early. The SRAMs have a typical view
only, so they are derated 1.15 late and 0.87 early, which adds 10% for the
typical view. Data nets have a 120 ps transition limit, clock nets 70 ps, and
the fanout limit is 24.

Block ports
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Input delay (max)
     - Output delay (max)
     - Clock
   * - exchange
     - 438 ps
     - 375 ps
     - core
   * - instruction link
     - 560 ps
     - 560 ps
     - core
   * - array lockstep
     - 625 ps
     - 625 ps
     - core
   * - egress
     - 625 ps
     - 625 ps
     - core
   * - pixel ingress
     - 2.25 ns
     -
     - pixel
   * - register port
     - 8 ns
     - 8 ns
     - register
   * - any port in ``shift``
     - 3 ns
     - 3 ns
     - shift
   * - other ports in ``func``
     - 40%
     - 40%
     - their clock

Minimum delays are 0. Every port has a ``BUFx4_ASAP7_75t_L`` driver and a
10 fF load, and delays count from the mean clock arrival at the registers.

Partition ports
~~~~~~~~~~~~~~~

The exchange between partitions is a single-cycle path: exchange register,
output pin, channel, input pin, five-way select and operand register. Of the
1210 ps that remain after the setup uncertainty, the driving partition keeps
360 ps from its clock to the pin and the receiving partition 610 ps from the
pin to the operand register, which leaves 240 ps for the channel wire and the
clock skew between the two partitions. The partition's exchange outputs
therefore have an output delay of 850 ps and its inputs an input delay of
600 ps. Both are tighter than the block's 375 ps and 438 ps, as they must be,
because partitions 0 and 3 drive the block's exchange ports directly.

All other partition ports are registered on both sides at the top, so they get
500 ps in and 500 ps out. Flat timing across the hierarchy confirms every
partition budget.

Floorplan
---------

Partition
~~~~~~~~~

The first synthesis of ``pe_cluster`` (the run of 19 December in the run
table) gave 25,681 cells with an area of 3,496 um2, against the plan's
estimate of 26,000 cells. The two SRAMs (16.72 x 42.0 um each) add 1,404 um2.
At the starting utilization of 53%, cells and macros need a core of
(3,496 + 1,404) / 0.53 = 9,245 um2. With the core twice as tall as wide, this
gives a core of 68.15 x 136.35 um (9,292 um2, rounded to whole rows and
sites) and a die of 69.27 x 137.45 um. Since release 1.1 the partition starts
at 53.4%, because the PE's copies of its shift controls added 32 um2 of cells
and at 53% the die came to 9,611 um2, over its goal of 9,600 um2.

The PEs fill the north 95 um in two rows of eight, each PE in a fence of about
8 x 46 um. Even PEs form the north row and odd PEs the south row, both in
column order from west to east, so every PE has its neighbours at distance 1
and 2 within one PE pitch. The two SRAMs sit in the south part, macro 0
against the west edge and macro 1 against the east edge, mirrored so that
their pin edges face the centre column. The centre column between them holds
the partition input register, the group registers, the line-store control and
staging, and the capture register. The exchange pins sit on the west and east
edges beside PEs 0, 1, 14 and 15. The clock pin is at the middle of the south
edge, and the operation, line-write, capture, flag and scan pins share the
rest of the south edge on M5. Signals route on M1 to M6, and the power pins
are the M6 straps.

Top
~~~

The partitions stand west to east in column order along the north edge, with
channels of 6.48 um between them, which leaves room for the exchange wires
and their buffers within the 10 um limit. The south strip below them is
45.36 um high and holds the top's logic and the two FIFO SRAMs. A strip of the
planned 35 um overflowed global routing around the FIFO SRAMs.

The instruction store stands upright at the west end of the block, mirrored
so that its pins face east into the channel beside partition 0, with its
read-data pins at its south end next to the sequencer. The plan laid it on its
side along the south edge, but the router found no access to any pin of the
turned macro, because the macro's M4 obstruction covers its whole area and
its pins are on M4. The two FIFO SRAMs stand back to back under the channel
between partitions 2 and 3, pins facing outwards, and the pixel pins lie on
the north edge above that channel, so the pixel bus runs straight down it. In
front of each FIFO SRAM's pin edge, beyond its halo and the row end caps, a
lane of 2.16 um holds no cells, and an M5 obstruction covers the first 0.2 um
of the pin edge itself, so that the router reaches the pins along M4 from
outside rather than with vias from M5 over the SRAM, whose M4 reached into the
ends of its supply bars (run route-1). The
exchange pins are on the west and east edges at the height of the partitions'
exchange pins. All other pins are on the south edge.

The top's own logic synthesizes to 25,177 cells in release 1.3 (run
release-1.3), against the plan's estimate of 14,000. The egress packer takes
about two thirds of them, with its four capture sets of 576 bits and its
beat queue: by ``make count-units`` on release 1.3's layout, 17,031 of the
24,594 synthesized cells that the layout keeps, and 20,358 of the top's
31,644 placed cells. The count stays within the specification's size limit
for the top.

The die is 332.0 x 185.2 um: two margins of 1.08 um, the store (20.33 um),
four partitions (69.27 um each) and five channels of 6.48 um across, and the
partitions (137.45 um) over the south strip (45.36 um) upward. The fifth
channel, east of partition 3, holds the buffers of the east exchange ports,
which otherwise had no room beside the partition. The top routes on M1 to M7, and M8 and M9 carry power.

Clock tree
----------

The core tree has two levels. At the top, a spine on M6 and M7 runs from
``clk_core`` on the south edge along the row of partition clock pins, at the
middle of each partition's south edge, and to the top's own leaf buffers.
A buffer at the clock pin drives the spine north, where a branch buffer for
each side drives it along the pins, so that no driver sees more than half of
its 70 fF of wire. Registers that talk to each other then share most of their
clock path, and common-path pessimism removal recovers the derate on it.
Inside a partition, a trunk on M5 runs up the centre column from the clock pin
to a feed buffer for each row, which drives the row's M6 branch to the leaf
buffers and the row's clock gates. The gated and the free registers of a row
then share the feed buffer too. The trunk nets get their own layer range and a
non-default rule of double width and spacing, and the leaf nets route low, so
that at least 95% of the clock wire above the leaf buffers lies on M5 and M6
in the partition and on M6 and M7 at the top. In the partition the rule keeps
M3 at its own width, because M3 shapes must be rectangles and a wire that
tapers into a pin would join two widths in one shape.

Insertion delay and skew are measured at every corner as the spread of the
propagated clock arrivals without OCV derates, which the timing checks apply
on top. The limits are 595 ps of insertion from ``clk_core`` to any register
and 100 ps of skew across all core registers of the block, flat through the
hierarchy. They are shared out as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Insertion
     - Skew
   * - top, port to partition clock pin
     - 220 ps
     -
   * - partition, clock pin to register
     - 300 ps
     - 30 ps
   * - margin
     - 50 ps
     -
   * - total
     - 570 ps (limit 595 ps)
     - 100 ps

The project's clock check measures each analysis, late and early, on its own,
over the registers alone; SRAM clock pins are reported but not judged. A
trunk net is any clock net that drives no register or SRAM clock pin. The
starting utilization is held within one point of 53%, and the final
utilization is reported without a limit.

The top's own registers are balanced to the partitions' registers through the
partition clock-pin latency of its timing view. The views are written from
constraints without a driving cell on ``clk_core``, one corner per session,
because a driving cell adds about 25 ps to every arc and a session with
several corners gives the fast view the slow clock-to-output. The SRAM clock
pins hang on the register tree rather than on a tree of their own. Clock nets
have a 70 ps transition limit at every corner.

Below the spine, a chain of seven buffers holds the top's leaf buffers back
towards the partitions' latency, and the balancing of the leaves and clock
gates by cell size takes back any step that leaves a clock net above 63 ps
on the layout's estimates, the limit less the repairs' 10% slew margin. A
leaf buffer therefore stays large enough for its leaf's 21 to 23 tree
buffers. An SRAM clock pin more than 20 um from the tree hangs on a chain of
buffers, one every 50 um or so, whose first buffer stands beside the leaf
buffer whose feed it taps. The sign-off command's electrical check does not
apply the constraints' clock path limit, so the project's clock slew check
(``make check-clock-slew``) times each level's sign-off netlist on
sign-off's extraction, in each mode at each corner, and fails on any clock
network pin above 70 ps.

Repair and margins
------------------

The layout repairs slew, capacitance, fanout, setup and hold on estimated
parasitics before detailed routing, and hold once more after it. The top's
ECO stage then repairs slew and capacitance once more on the routed
extraction and routes the changed nets again, because detailed routing can
take a net a longer way than its global route (design review R35). The repair after global routing and the routed repair
judge the trees of ``scan_en`` and ``test_mode`` with their case analysis
lifted, since the timer gives a constant net no slew. Every margin
that these repairs keep is derived from the correlation of the flow's
estimates with sign-off on release 1.0's routed partition, path by path at SS
and FF (``make correlate-parasitics``, run record *release-1.1*). Sign-off
extracts the routed layout once, with the kit's rules and the platform's via
resistance, and times every corner with that extraction.

The estimates read the kit's extraction rules, not the platform's fitted
layer values alone. At the global route this moved the mean setup gap at SS
from -6.6 to -3.8 ps and the net capacitance from 1.120 to 1.042 times
sign-off's. The gap that remains has a spread, not an offset: at FF the
global-route estimate reads hold 5.2 ps better than sign-off at the 95th
percentile and up to 14.3 ps at the worst end, most of it at registers behind
clock gates.

.. list-table::
   :header-rows: 1

   * - Margin
     - Value
     - Derivation
   * - setup, after the clock tree and the global route
     - 40 ps
     - release 1.0's partition setup slack at SS of +49.5 ps, less the 10 ps
       that a release may give up
   * - setup at the top, after the clock tree and the global route
     - 80 ps
     - at 40 ps the top's input paths into the instruction link stayed at
       that aim, and sign-off read 95.7 ps, 20 ps under release 1.1's
       115.8 ps; at 80 ps it read 109.6 ps (run record *signoff-8*)
   * - hold, after the clock tree and the global route
     - 12 ps
     - the 95th percentile of the hold gap at FF (5.2 ps) plus the 6.5 ps
       that keep the partition within 10 ps of release 1.0's +16.5 ps
   * - hold at the SRAM inputs, on top of the clock's 8 ps
     - 2 ps
     - the estimate reads SRAM hold 6.8 ps worse than sign-off on average and
       at most 0.8 ps better
   * - hold, after detailed routing
     - 10 ps
     - read on the open tool's extraction with sign-off's rules, where the
       layout tool's timer differs from sign-off's by 2.6 ps at the 5th
       percentile, plus the 6.5 ps above
   * - slew and capacitance, every repair
     - 10%
     - the worst slew at sign-off stayed 7.5% under the 120 ps limit
       (111 ps on the scan enable at SS, release 1.1), and the worst
       capacitance uses a third of its limit; the routed repair at the top
       keeps the same margin on the layout tool's extraction

The hold gap is uneven, so a margin that covered its worst end everywhere
would pad most registers: at 20 ps before routing the partition took 4,487
hold buffers, against 1,549 at 12 ps (trial runs, run record *signoff-7*).
After detailed routing, the flow
extracts the layout with the kit's rules and the platform's via resistance
in the open tool, and brings the layout tool's own extraction to that
reading in two steps. First, the delay of each clock tree cell is scaled so
that the tree arrives at every cell as on the kit's rules, which moves a
launching and a capturing register on the same leaf alike. Then each
register's worst hold slack is read on both extractions, and its clock pin
takes the rest of the difference on top of the clock's hold uncertainty. The
layout tool repairs hold on its own extraction only where the calibrated
reading misses the 10 ps margin, and the calibration is taken off again.
Most of the gap lies in the clock tree (6.6 ps at the line store's clock
gates on the south feed), and when the clock pins took all of it, 66 of the
partition's 109 routed hold buffers went to scan inputs that met the margin
on the kit's rules (design review R33). Hold repair uses the
kit's hold buffers (``HB1xp67`` to ``HB4xp67``), which stay out of every
other repair.

Timing-driven placement weights nets by slack but keeps none of its own
buffers, because in release 1.0 it buffered every net for slew and timing
(4,879 buffers in the partition and 5,912 at the top). Repair after placement
then buffers only for the limits, and setup repair after the clock tree only
where slack is short of its margin. Setup repair sizes cells and adds
buffers, but keeps the synthesized logic cones, and after the tree also the
buffers of earlier repairs. With the spare clusters, rebuilding cones had
added 91 inverters to the partition, and at the top, after sizing alone had
met the margin, the repair after the tree replaced 466 buffers by 880
(design review R32). The layout tool's noise cures are off:
sign-off times without crosstalk and no limit asks for noise margins, and at
the top they had buffered about 2,900 nets over the partitions.

Margins at the top
~~~~~~~~~~~~~~~~~~

The top takes every margin above, because the settings of the flow that
hold them are shared by both levels and the top's own settings change none.
Its own correlation with sign-off was measured on release 1.1's routed top
(``runs/release-1.1/correlation_vision_array.txt``, run record
*release-1.1*, section Correlation with sign-off). A gap there is the flow's
slack less sign-off's at one endpoint, so sign-off's slack stays positive
where the flow's margin is at least the gap. At the standard cells and SRAM
inputs the gaps lie within the margins that the partition derived. The
partitions' inputs are the exception: the estimate reads their hold 10.3
ps better than sign-off on average at FF, with hardly any reading worse,
because sign-off's extraction puts the clock at the partitions' clock pins
later than the estimate does (13.1 ps later on the M6 and M7 spine at the
top's worst hold path). The routed repair calibrates only registers, so it
does not see this gap either. The partition's own gaps on the same release
(``runs/release-1.1/correlation_pe_cluster.txt``) are of the same size at
its standard cells (+6.3 ps at the 95th percentile, +17.4 ps at most), and
its SRAM inputs read worse than at sign-off on average.

.. list-table::
   :header-rows: 1

   * - Margin
     - Now
     - Gap at the top (mean, p95, max)
     - Top needs
   * - hold before routing, standard cells
     - 12 ps
     - +0.2, +2.6, +12.0 ps
     - 12 ps, as now
   * - hold before routing, SRAM inputs
     - 14 ps (12 ps and 2 ps of uncertainty)
     - +3.7, +10.7, +13.9 ps
     - 14 ps, as now
   * - hold before routing, partition inputs
     - 12 ps
     - +10.3, +15.8, +20.7 ps
     - 21 ps (12 ps and 9 ps of uncertainty), from release 1.2
   * - hold after detailed routing, partition inputs
     - 10 ps, not calibrated
     - +9.3, +12.9, +15.4 ps
     - 10 ps, calibrated per partition clock pin, from release 1.2
   * - hold after detailed routing, standard cells
     - 10 ps, calibrated per register
     - +0.1, +1.4, +9.2 ps
     - 10 ps, as now
   * - hold after detailed routing, SRAM inputs
     - 10 ps
     - +2.6, +5.7, +8.6 ps
     - 10 ps, as now
   * - setup before routing, standard cells
     - 40 ps
     - -2.5, +12.7, +37.1 ps at SS
     - 40 ps, as now
   * - setup after detailed routing, standard cells
     - 40 ps
     - -4.4, +3.0, +12.6 ps at SS
     - 13 ps, so 40 ps keeps 27 ps more

Hold gaps are at FF, the estimate is the global route's with the kit's
rules, and the routed gap is read on the layout tool's own extraction. The
partition inputs need their margin at the worst end of the gap, not at the
95th percentile as the partition's registers do, because the gap is an
offset that almost every input shares, and a margin on the 888 partition
inputs alone pads no register. From release 1.2 the top's flow therefore
gives the partitions' clock pins a hold uncertainty of 17 ps before routing
(``PARTITION_HOLD_UNCERTAINTY``, the clock's 8 ps and the 9 ps by which the
worst gap exceeds the 12 ps margin), and the repair after detailed routing
calibrates each partition clock pin as it does each register, on the open
tool's extraction with the kit's rules. The clock's hold uncertainty of
8 ps (``CLOCK_HOLD_UNCERTAINTY``) is the constraints' own and is not a margin
of the correlation. The top's setup slack at sign-off, +115.8 ps, leaves the
setup margins without effect in release 1.1.

Scan chain order
~~~~~~~~~~~~~~~~

A scan link has no logic, so its hold slack is the clock-to-output time less
the hold time and the skew between the two clock pins. Links within one clock
leaf see almost no skew. After the clock tree is built, the chains of each
clock are stitched again, leaf by leaf. The leaves are cut into one band per
chain from west to east, with equal numbers of flip-flops, and each band runs
north through its west half and back south through its east half, so that
each chain starts and ends near its scan pins on the south edge. Within a
leaf the flip-flops follow in nearest-neighbour order. The sequence of all
leaves is cut into chains of equal length, so a link crosses between leaves
only where a leaf ends: in the partition 288 of its 4,458 links cross,
at 280 leaves and 8 chains. No chain ends on the first stage of a
synchronizer. The chains keep the buffers that placement put on the scan
ports, so that a port's net never carries a flip-flop's output to logic. The
clock tree log holds the chain lengths that the scan check reads.

The netlist ties each scan output low through a port buffer, and the floorplan
gives that buffer a tie cell of its own. When the first stitch frees a scan
output, it removes the buffer and the tie cell behind it, so that no tie cell
is left driving nothing (8 in each partition and 6 at the top in release 1.1).

Spare cells
-----------

Both levels carry clusters of spare cells, so that a logic fix after masks
can be made by a change of the metal and via layers alone. Each cluster holds
11 cells, all of the LVT flavour that most gates of both netlists use:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Cells in a cluster
   * - ``inv``
     - ``INVx1``
     - 2
   * - ``nand2``
     - ``NAND2x1``
     - 1
   * - ``nor2``
     - ``NOR2x1``
     - 1
   * - ``andor``
     - ``AO21x1``
     - 1
   * - ``orand``
     - ``OA21x2``
     - 1
   * - ``xor2``
     - ``XOR2x2``
     - 1
   * - ``buf``
     - ``BUFx2``
     - 1
   * - ``flop``
     - ``SDFHx1``
     - 2
   * - ``tie``
     - ``TIELOx1``
     - 1

A spare cell is named ``spare_<cluster>_<kind>_<copy>``, with clusters
numbered from 0 at each level and copies from 0 within a cluster. Every input
of the spare gates and the D input of each spare flip-flop hang on the net
``spare_<cluster>_low`` of the cluster's tie cell, and the gate outputs are
left open. A spare flip-flop's scan input hangs on that net too, until the
scan restitch after the tree puts the flip-flop on a chain. The spare gates and the tie cells are ``dont_touch``, so no repair
or sizing takes them. The spare flip-flops are left free, because the clock
trunk, the tree and the scan restitch rewire their pins, and each of them
stops with ODB-0370 on a ``dont_touch`` instance.

Gate usage
~~~~~~~~~~

The mix follows the gate usage of the synthesized netlists (run spares-1,
25,939 cells in the partition and 24,906 at the top):

.. list-table::
   :header-rows: 1

   * - Gates
     - ``pe_cluster``
     - ``vision_array``
     - Spare
   * - inverters
     - 5,811
     - 7,040
     - ``INVx1``
   * - NAND2
     - 192
     - 143
     - ``NAND2x1``
   * - NOR2
     - 421
     - 255
     - ``NOR2x1``
   * - AND-OR, of which AO21
     - 9,062, 1,031
     - 6,893, 278
     - ``AO21x1``
   * - OR-AND, of which OA21
     - 1,483, 214
     - 1,902, 157
     - ``OA21x2``
   * - AOI and OAI
     - 259
     - 137
     -
   * - XOR2 and XNOR2
     - 495
     - 69
     - ``XOR2x2``
   * - buffers
     - 482
     - 659
     - ``BUFx2``
   * - flip-flops, of which ``DFFHQNx1``
     - 4,458, 4,298
     - 6,310, 6,275
     - ``SDFHx1``

Inverters are the most used gate at both levels, so each cluster has two.
Most AND-OR and OR-AND gates are the wide forms (AO32, AO331, OA332) from
which synthesis builds multiplexers. A wide spare serves a smaller function
only with its unused AND inputs tied high, and the clusters tie every input
low, so they take AO21 and OA21, the most used forms of three inputs. The
inverting forms are rare at both levels. An XOR2 with a spare inverter also
gives XNOR2. The flip-flops are ``SDFHx1``, the scan twin of ``DFFHQNx1``
that the scan swap gives almost every register of both levels.

Placement
~~~~~~~~~

Every register must lie within 15 um of a spare flip-flop on its own clock
and of a spare gate of each kind, measured between cell centres on the
legalized layout. The distance is taken along x plus y, the way a wire runs,
so the straight-line distance is within the limit as well.

The clusters are added right after the first global placement (the flow's
``POST_GLOBAL_PLACE_TCL``, ``flow/scripts/spare_cells.tcl``), when the
registers have their places and the PE fences still stand. The registers of
each clock are covered by diamonds of 12 um radius (``SPARE_RADIUS``), which
leaves 3 um for the spread of a cluster and for legalization, and a cluster
is placed at each diamond's centre. Its flip-flops stand in one row and its
gates and tie cell in the row above, both centred on that point. The centres
come from a 1 um grid over the registers. Of a greedy cover and four sweeps,
one from each side, drawn at radii from 11 to 12 um in steps of 0.25 um, the
cover with fewest clusters is kept, and of those the one with the smallest
radius.

A centre is open only where the cluster's footprint, its wider row by two
rows (2.70 by 0.54 um), stands at least 1 um (``SPARE_CLEARANCE``) from every
macro, partition and placement blockage. Legalization would otherwise split
the cluster to both sides of the obstacle: in run signoff-8 one top cluster
was centred over the ingress FIFO's two SRAMs, its gates ended at the left
edge and its flip-flop, buffer and XOR2 at the right, and a ``clk_pix``
register beside the right edge lay 24.8 um from five kinds of spare gate.
The grid spans the registers; a register that no open centre on it reaches,
as one that global placement left over a macro, also gets the grid's points
outside that span within its reach. The flow warns of a register that no
open centre reaches even so; neither level has one.

In the partition the registers of each PE are covered first, and its
clusters join the PE's fence group, so that legalization keeps them among the
PE's registers. Registers outside the fences that a PE's cluster already
reaches get no cluster of their own, and the rest get clusters outside the
fences. At the top the registers of ``clk_core``, ``clk_pix`` and ``clk_reg``
are covered one clock at a time, so that a cluster near the pixel or
register-port logic has its flip-flops on that logic's clock.

A spare flip-flop takes its clock from the clock port's net when it is added.
The partition's trunk, the top's spine and the tree builder then take it as a
sink of the leaf nearest it, and the scan restitch after the tree puts it on
the chains of its clock (see Scan chain order). Its scan enable is
``scan_en``. A spare flip-flop brought into use therefore needs no change of
clock or chain, and scan tests it.

Counts and distances
~~~~~~~~~~~~~~~~~~~~

The layout of run release-1.3 gives these counts, with placed cells counted
without fill and tap cells and with the spares (``make count-units``):

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Clusters
     - Spare cells
     - Placed cells
     - Spare share
     - Spare cell area
   * - ``pe_cluster``
     - 4,458
     - 57 (3 in each PE fence, 9 outside)
     - 627
     - 31,081
     - 2.02%
     - 83.1 um2, 1.9% of 4,435 um2
   * - ``vision_array``, own level
     - 6,400
     - 55 (47 on ``clk_core``, 6 on ``clk_pix``, 2 on ``clk_reg``)
     - 605
     - 31,644
     - 1.91%
     - 80.2 um2, 1.7% of 4,802 um2
   * - block
     -
     - 283
     - 3,113
     - 155,968
     - 2.00%
     -

The spares are part of each level's placed cells and of the block's total,
which stays measured against the requirement's 118,000 cells. ``make
count-units`` lists them as a unit of their own.

The largest straight-line distances from a register to the nearest spare
cell on the routed layouts of run release-1.3 (``make check-spares``, which
fails above 15 um):

.. list-table::
   :header-rows: 1

   * - Level and clock
     - Registers
     - Spare flip-flops
     - Flip-flop
     - Gate, worst kind
   * - ``pe_cluster``, ``clk_core``
     - 4,458
     - 114
     - 10.40 um
     - 11.48 um (``nand2``)
   * - ``vision_array``, ``clk_core``
     - 6,007
     - 94
     - 10.45 um
     - 11.98 um (``nand2``)
   * - ``vision_array``, ``clk_pix``
     - 304
     - 12
     - 9.59 um
     - 9.86 um (``andor``)
   * - ``vision_array``, ``clk_reg``
     - 89
     - 4
     - 9.49 um
     - 10.34 um (``buf``)

Power
-----

The block has one supply, VDD and VSS. The partition grid has M1 and M2
rails, M5 straps and M6 straps that are its supply pins. The top grid has
rails and straps in the south strip and the channels, M7 straps over the
whole block that reach the partitions' M6 pins, and an M8 and M9 mesh above
them. M8 and M9 carry no signals. Current runs sideways on M8 to the nearest
bump column of its rail, up to 20 um for the FIFO SRAMs and the middle of the
partitions, so the M8 straps stand 5.4 um apart for each rail and the M9
straps, on which the bumps land, 10.8 um. With both at 21.6 um the FIFO
SRAMs dropped 12.8 mV (run signoff-4), and with both at 10.8 um 9.4 mV (run
signoff-5). Over the SRAMs a macro grid adds M5 straps 1.08 um apart, which
tap the SRAMs' M4 supply bars, and M6 and M7 straps 2.7 um apart, which carry
that current up to M8.

The static IR drop limit of 2% is shared between the levels, because their
drops add: 0.6% inside the partition, from its M6 pins, and 1.4% at the top,
from the bumps to the partition pins and the top's cells. SRAM power is taken
as 4 mW per ``fakeram_256x64``, 6 mW for the ``fakeram7_2048x39`` and 3 mW per
``fakeregfile_128x64``. The SRAM views are abstract and typical only, so every
power and drop figure that rests on them is an estimate.

The bump pitch follows from the power density. The partition draws 18.0 mW
on the workload (run signoff-1), so the block draws about 4 x 18 mW plus the
top's own logic and SRAMs, about 100 mW in 0.060 mm2, or about 1.7 W/mm2,
which is 140 mA at 0.7 V. The top's share of 1.4% is 9.8 mV. A bump fed as a
pad-sized cluster of points on the M9 straps serves the square around it, and
its drop grows with the square of the pitch, so the pitch is kept to 40 um per
rail, with VDD and VSS offset by half a pitch. Each bump then carries about
3.7 mA. The sign-off drop check measures the result with these bumps as the
supply sources.
