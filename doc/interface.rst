Vision processor array interface
================================

This is what you see at the ports and in the registers of ``vision_array``
and of its partition ``pe_cluster``. The behaviour behind it is in the
specification. Every port is sampled or driven on the rising edge of its
clock.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk_core``
     - in
     - 1
     -
     - south
     - core clock, 800 MHz
   * - ``clk_pix``
     - in
     - 1
     -
     - south
     - pixel clock, 200 MHz
   * - ``clk_reg``
     - in
     - 1
     -
     - south
     - register-port clock, 50 MHz
   * - ``rst_core_n``, ``rst_pix_n``, ``rst_reg_n``
     - in
     - 1 each
     - asynchronous
     - south
     - active-low resets of the three domains
   * - ``exchange_west_in``
     - in
     - 16
     - core
     - west
     - ``X`` of the PEs at distance 1 (bits 7:0) and 2 (15:8) to the west
   * - ``exchange_west_out``
     - out
     - 16
     - core
     - west
     - ``X`` of PE 0 (bits 7:0) and PE 1 (15:8)
   * - ``exchange_east_in``
     - in
     - 16
     - core
     - east
     - ``X`` of the PEs at distance 1 (bits 7:0) and 2 (15:8) to the east
   * - ``exchange_east_out``
     - out
     - 16
     - core
     - east
     - ``X`` of PE 63 (bits 7:0) and PE 62 (15:8)
   * - ``instr_data``
     - in
     - 39
     - core
     - south
     - instruction word
   * - ``instr_valid``
     - in
     - 1
     - core
     - south
     - ``instr_data`` holds a word
   * - ``instr_credit``
     - out
     - 1
     - core
     - south
     - one pulse for each word written into the store
   * - ``instr_ready``
     - out
     - 1
     - core
     - south
     - 0 while the core domain is in reset
   * - ``array_stall_out``
     - out
     - 1
     - core
     - south
     - registered stall request
   * - ``array_stall_in``
     - in
     - 1
     - core
     - south
     - OR of the requests of all blocks, one cycle later
   * - ``egress_data``
     - out
     - 128
     - core
     - south
     - egress beat
   * - ``egress_keep``
     - out
     - 16
     - core
     - south
     - valid bytes of the beat
   * - ``egress_last``
     - out
     - 1
     - core
     - south
     - last beat of a capture set
   * - ``egress_valid``
     - out
     - 1
     - core
     - south
     - a beat is offered
   * - ``egress_ready``
     - in
     - 1
     - core
     - south
     - the receiver takes the beat
   * - ``reg_req``
     - in
     - 1
     - register
     - south
     - access request, held until ``reg_ack``
   * - ``reg_write``
     - in
     - 1
     - register
     - south
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - register
     - south
     - register number
   * - ``reg_wdata``
     - in
     - 32
     - register
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - register
     - south
     - one-cycle acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - register
     - south
     - read data, valid with ``reg_ack``
   * - ``pixel_data``
     - in
     - 128
     - pixel
     - north
     - 16 pixels, byte ``i`` is column ``16b + i`` of beat ``b``
   * - ``pixel_valid``
     - in
     - 1
     - pixel
     - north
     - ``pixel_data`` holds a beat
   * - ``pixel_first``
     - in
     - 1
     - pixel
     - north
     - first beat of a line
   * - ``scan_en``
     - in
     - 1
     - shift
     - south
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - shift
     - south
     - test mode
   * - ``scan_in``
     - in
     - 38
     - shift
     - south
     - chain inputs: 0 to 31 partitions (8 each, partition ``q`` from
       ``8q``), 32 to 35 core, 36 pixel, 37 register port
   * - ``scan_out``
     - out
     - 38
     - shift
     - south
     - chain outputs, numbered as ``scan_in``

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``reset_n``
     - in
     - 1
     - synchronous active-low reset
   * - ``exchange_west_in``, ``exchange_east_in``
     - in
     - 16 each
     - neighbour exchange registers, as at the top
   * - ``exchange_west_out``
     - out
     - 16
     - ``X`` of PE 0 (7:0) and PE 1 (15:8)
   * - ``exchange_east_out``
     - out
     - 16
     - ``X`` of PE 15 (7:0) and PE 14 (15:8)
   * - ``op_word``
     - in
     - 44
     - operation word from the broadcast register
   * - ``line_data``
     - in
     - 128
     - staged beat
   * - ``line_valid``
     - in
     - 1
     - ``line_data`` holds a beat for this partition
   * - ``line_macro``
     - in
     - 1
     - target macro
   * - ``line_half``
     - in
     - 1
     - target half of the macro's staging
   * - ``line_index``
     - in
     - 6
     - ring position of the line
   * - ``line_written``
     - out
     - 2
     - one-cycle pulse per macro after its fourth word write
   * - ``capture_data``
     - out
     - 128
     - byte ``i`` is the ``OUT`` byte of PE ``i``
   * - ``capture_flags``
     - out
     - 16
     - output flags
   * - ``capture_valid``
     - out
     - 1
     - the capture register holds a new capture
   * - ``flag_any``
     - out
     - 2
     - OR of ``F0`` (bit 0) and of ``F1`` (bit 1) over the 16 PEs
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chains

The operation word is registered at the partition's input, again beside each
group of four PEs, and in each PE. ``line_*`` travels with the same stages.
Partition ``q`` receives the beats ``4q`` to ``4q + 3`` of a line.

Operation word
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 43:39
     - ``opcode`` (0 to 16)
   * - 38:36
     - ``cond``
   * - 35:33
     - ``dest``
   * - 32:29
     - ``srca``
   * - 28:27
     - ``breg``
   * - 26
     - ``bimm``
   * - 25
     - ``signa``
   * - 24
     - ``signb``
   * - 23:20
     - ``shamt``
   * - 19
     - ``shr``
   * - 18:17
     - ``sat``
   * - 16
     - ``bsel``
   * - 15:8
     - ``imm``
   * - 7:0
     - ``lsaddr``: ring position (7:2) and slot (1:0)

A NOP is all zeros.

Control and status registers
----------------------------

``reg_addr`` is a register number. Unlisted numbers read 0 and ignore writes.
Reserved bits read 0.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ``CTRL``
     - RW
     - 0 ``RUN``
     - 0
     - run request; cleared by ``HALT``
   * - 0x01
     - ``START``
     - RW
     - 10:0
     - 0
     - start address of the program
   * - 0x02
     - ``LOAD``
     - RW
     - 10:0
     - 0
     - store address of the next link word; steps by one for each word
   * - 0x03
     - ``LUT``
     - RW
     - 31:0
     - 0
     - lookup table for the ``LUT`` instruction
   * - 0x04
     - ``WINDOW``
     - RW
     - 5:0
     - 1
     - lines that the program reads
   * - 0x05
     - ``STATUS``
     - RO
     - 0 running, 1 halted, 2 at a line wait; 31:16 line base
     - 0x FFFF 0002
     - sequencer state
   * - 0x06
     - ``DROPS``
     - RW1C
     - 0 ``FULL``, 1 ``EARLY``, 2 ``LONG``, 3 ``ORPHAN``
     - 0
     - sticky ingress drop causes
   * - 0x07
     - ``FLAGS``
     - RO
     - 0 any ``F0``, 1 any ``F1``
     - 0
     - OR of the flags of all 64 PEs
   * - 0x08
     - ``LINES``
     - RO
     - 15:0
     - 0
     - count of complete lines, skipped lines included
   * - 0x0F
     - ``ID``
     - RO
     - 31:16 block code, 15:8 all-layer release, 7:0 metal revision
     - 0x 5641 1300
     - revision of the block (specification, section Revision register)

Handshakes
----------

Instruction link
~~~~~~~~~~~~~~~~

The sender holds a credit count. While ``instr_ready`` is 0 it sends nothing
and counts nothing. When it sees ``instr_ready`` at 1 after a 0, it sets the
count to 4, the depth of the skid buffer. It sends a word by raising
``instr_valid`` for one cycle with the word on ``instr_data``, which costs a
credit, and it gets a credit back for each cycle with ``instr_credit`` at 1.
The block writes the words into the store in order at ``LOAD``, which steps
by one for each word, and pulses ``instr_credit`` in the cycle after each
write. A word sent without a credit is lost.

Register port
~~~~~~~~~~~~~

The port takes a request, while it is idle, at the second rising ``clk_reg``
edge at which ``reg_req`` is 1, and samples ``reg_write``, ``reg_addr`` and
``reg_wdata`` at that edge. Later changes before ``reg_ack`` have no
effect. An access takes about five ``clk_reg`` cycles. ``reg_rdata`` carries the read
value in the cycle of ``reg_ack`` and 0 for a write, and holds its value
between acknowledges.

Egress
~~~~~~

A beat moves in a cycle with ``egress_valid`` and ``egress_ready`` at 1. Once
``egress_valid`` is 1 it stays 1, and the beat stays unchanged, until the beat
moves. ``egress_ready`` may be 0 for any time. The block then stalls the array
when its capture sets run short, and lines drop at the ingress when the ring
fills.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - instruction store
     - sequencer fetch and link write in one cycle
     - The fetch wins. The word waits in the skid buffer for a cycle without
       a fetch, and its credit returns only after the write.
   * - line-store port
     - an operation that uses the line store and a staged word write
     - The operation wins. The word is written in the next cycle whose
       operation does not use the line store.
   * - line ring
     - line writer and the program's window
     - The line writer waits while the next line would overwrite the window
       or an unread line. The FIFO fills and whole lines drop with ``FULL``.
       The stall request of a FIFO with 4 lines or more is not raised then,
       so the program runs on to the line wait that moves the window.
   * - line numbers
     - a line dropped in one block and kept in another
     - Each keeps the number that ``pixel_first`` opened. The block that
       dropped it skips the number and marks the ring position lost, so a
       line wait selects the same row in every block.
   * - capture sets
     - an ``OUT`` and full capture sets
     - The block requests a stall early enough that an ``OUT`` never issues
       without a free set. No capture is lost or repeated.
   * - ``CTRL.RUN``
     - ``HALT`` and a register write in one cycle
     - ``HALT`` wins and ``RUN`` reads 0.
   * - ``LOAD``
     - a register write and a link word in one cycle
     - The register write wins. The word is written at the old address.
   * - ``DROPS``
     - a new drop event and a write of 1 to clear the same bit
     - The event wins and the bit stays 1.
   * - array stall
     - requests of several blocks
     - The chip's OR stalls every block in the same cycle, two cycles after
       the first request.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - During reset
     - First cycles after it ends
   * - ``rst_core_n``
     - ``instr_ready`` 0 and link words ignored; ``array_stall_out`` 1;
       ``egress_valid`` 0; the FIFO is empty and the pixel side drops what
       arrives; a register access in flight is dropped without an
       acknowledge; every control register returns to its reset value.
     - ``reg_rdata`` is 0 from the third ``clk_reg`` edge after the reset
       asserts until the next acknowledge. ``instr_ready`` rises once the
       three-stage synchronizer releases, and the sender may then send a
       word in the first cycle in which it sees 1.
       The register port takes a request once both of its sides are out of
       reset. The FIFO's write side leaves the reset at the second
       ``clk_pix`` edge after the core side does, three ``clk_core`` edges
       after ``rst_core_n`` rises. A ``pixel_first`` at the next ``clk_pix``
       edge starts a line that is taken; a beat before it is lost without a
       cause bit.
   * - ``rst_pix_n``
     - The write side rewinds and the core side empties the FIFO. A line that
       the line writer has started is abandoned, and its ring position is
       written again by the next line. Control registers keep their values.
     - Beats that arrive while the write side is still in reset are lost
       without a cause bit. The beats that follow without ``pixel_first`` set
       ``ORPHAN``. The first line that starts with ``pixel_first`` is taken.
   * - ``rst_reg_n``
     - ``reg_ack`` 0; both sides of the handshake return to idle and an access
       in flight is dropped. It may already have been made to the registers,
       but it is never acknowledged or made again. Control registers keep
       their values.
     - ``reg_rdata`` is 0 from the third ``clk_reg`` edge after the reset
       asserts until the next acknowledge. A request held during
       the reset, or raised in the first cycle after it, is taken once both
       sides are out of reset, as a new access.
