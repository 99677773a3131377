Design review
=============

The implementation plan was reviewed against the requirements before any
design work. Each finding below is a failing case that the review worked
through, with the fix that the specification now carries and the testbench
run or flow run that covers it. Bench tests are named as in ``+test=NAME``; a
run of the bench may list several tests, split by commas, which run in turn
from a reset of all domains.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Each block decided its own stalls, so a block that left a line wait one
       cycle later than its neighbour read the neighbour's exchange value of
       another operation, and every seam between blocks computed wrong
       columns.
     - serious
     - Array lockstep: a registered ``array_stall_out`` and the chip's OR on
       ``array_stall_in`` one cycle later. Every start, stall, wait release
       and halt is taken from ``array_stall_in``, and local conditions
       request early enough to cover the two-cycle latency.
     - ``stalls`` (random requests of other blocks, results equal the
       vectors)
   * - R2
     - One staging register per partition and one slot per beat: with
       back-to-back beats, macro 1's beats overwrote macro 0's staged bytes,
       and the last writes landed after the line was counted complete.
     - serious
     - Two-beat staging per macro, beats travel without a slot, staged words
       are written in free slots, and a line is complete only after its 32nd
       write reaches the SRAM.
     - ``linestore`` (line store used in nearly every slot while lines
       stream back to back)
   * - R3
     - ``pixel_first`` is not stored, so a reset mid-line, an early
       ``pixel_first`` or a dropped beat shifted every later line for good.
     - serious
     - Whole-line commit on the write side, admission with 16 free entries,
       rewind and drop with a sticky cause bit.
     - ``ingress_errors``
   * - R4
     - Capture sets were checked at issue but filled eight cycles later, so
       back-to-back output operations overran the sets.
     - serious
     - Credit counter in the sequencer, taken at issue and returned after
       the set is sent; four sets, derived in the specification.
     - ``backpressure``
   * - R5
     - A reset of one side of the register port replayed the last access or
       gave a phantom acknowledge.
     - serious
     - Every handshake flip-flop is reset from both resets, each
       synchronized into its own side; an access in flight is dropped.
     - ``resets``
   * - R6
     - The line base moved while a kernel ran, and a stalled program's lines
       were overwritten without a status bit.
     - serious
     - The line base changes only at a line wait; the line writer never
       overwrites a line inside the window, so the FIFO backs up and drops
       whole lines with ``FULL``.
     - ``stalls`` (stalls inside kernels), ``backpressure`` (egress held
       until lines drop)
   * - R7
     - Instruction-link credits after a core reset depended on when the
       sender left reset.
     - serious
     - Level output ``instr_ready``, 0 in reset; the sender counts no credits
       while it is 0 and sets the full count when it sees 1.
     - ``resets`` (core reset with words in the skid buffer, sender released
       later)
   * - R8
     - The rotated instruction store and the FIFO SRAMs did not fit the
       south strip as first drawn.
     - serious
     - Store from the west end to about x = 170 um, FIFO SRAMs east of it
       under the channel between partitions 2 and 3.
     - top floorplan and placement run, floorplan check in CI
   * - R13
     - The fix of R8 failed at the first top placement: lying on its side,
       the instruction store's 92 M4 pins had no access point for the
       router, because the macro's M4 obstruction covers its whole area.
     - serious
     - The store stands upright at the west end, pins facing east, read-data
       pins at its south end beside the sequencer. The partitions move
       26.8 um east, and the south strip grows to 45.36 um, because 36 um
       overflowed global routing around the FIFO SRAMs.
     - top placement run (pin access and grid checks), floorplan check in CI
   * - R9
     - Flat skew with derated arrivals could not close at 100 ps.
     - serious
     - Skew and insertion measured without OCV derates at every corner, top
       trunk as one spine along the partition clock pins, budget of 220 ps
       top and 300 ps partition.
     - signoff-1 and signoff-2: partition skew 22.8 ps and latency 192 ps,
       top registers balanced to the partition registers at about 290 ps;
       the flat check of skew across both levels is a project script
   * - R10
     - Partition views carried the clock port's driving cell, so the top was
       balanced 25 ps wrong.
     - serious
     - Partition views written from an SDC without a driving cell on
       ``clk_core``, one corner per session; insertion budget 570 ps.
     - partition views written one corner a session from constraints
       without a driving cell on ``clk_core``; the top run signoff-2 used
       them, and flat timing across the levels is a project script
   * - R11
     - ``PES`` below 16 overflows the line-store address map.
     - serious
     - ``PES`` stays at 16; the size estimate is corrected instead.
     - first synthesis of both levels
   * - R12
     - The SRAM early derate left out the fast corner's 3%.
     - minor
     - SRAMs derated 0.87 early and 1.15 late.
     - the constraints, read by the sign-off timing check
   * - R14
     - A program with a window of 8 lines that needs 80 cycles a line, fed a
       line every 64 cycles, fills the ring until the window holds the line
       writer. The FIFO then passes its threshold, the stall request holds
       every sequencer short of the line wait that would move the window, and
       all blocks hang until a reset. A long halt with pixels streaming does
       the same, because the run command cannot take effect.
     - serious
     - The FIFO-threshold request is raised only while the window lets the
       line writer go on. When the window holds it, the program runs, and
       lines drop at the ingress with ``FULL``.
     - ``overrun``
   * - R15
     - Two blocks see the same line with nearly full FIFOs. One keeps it and
       the other drops it, and the second block's next complete line is the
       following one. From then on the blocks process different rows and
       every exchange at their seam mixes rows, until a reset. An early
       ``pixel_first`` in one block does the same.
     - serious
     - Every ``pixel_first`` opens a line number. The write side stores the
       count of dropped lines beside the next committed line, and the line
       writer skips that many numbers and marks their ring positions lost.
       The header bit ``LOST`` shows a set whose window holds a lost line.
     - ``dropped``
   * - R16
     - A core reset shorter than one ``clk_reg`` period clears the register
       side's toggle and held fields only at the next ``clk_reg`` edge. A core
       side that leaves reset before that edge sees the old toggle and makes
       the last access again.
     - serious
     - The core side of the register port stays in reset until the register
       side has left reset, through a three-stage synchronizer, so the
       register side has been clocked in reset first. The same holds for the
       ingress FIFO.
     - ``short_resets``
   * - R17
     - A ``reset_n`` pulse of one cycle at the partition, after an operation
       that wrote nothing, leaves R0 to R3, X, W, WR, ACC, F0 and F1 as they
       were. Their clock gate takes a registered enable, so it is closed in
       the cycle of the reset. The top's synchronizer always gives longer
       resets, so no test through the top showed it.
     - serious
     - The gate opens while ``reset_n`` is low, and the registered enable
       resets to 0.
     - partition bench, ``resets_any`` (one-cycle resets anywhere); fails on
       the RTL before the fix
   * - R18
     - With the FIFO SRAMs at their estimated power, the top's static drop
       was 1.34% against its share of 1.4%, so 6% more SRAM power would fail
       it. The current of each SRAM ran to the M8 straps through the core
       grid's M6 and M7 straps, 5.4 and 10.8 um apart, and sideways on M8 up
       to 20 um to the bumps.
     - serious
     - M6 and M7 straps 2.7 um apart in the SRAMs' macro grid, and M8 straps
       5.4 um apart over the whole block.
     - signoff-6 (drop check) and the drop run with the FIFO SRAMs at 1.5
       times their power
   * - R19
     - The partition's setup slack at SS fell from +48.0 to +24.3 ps. The
       worst paths end at accumulators behind each PE's write clock gate,
       whose clock parted from the launching registers' clock at the spine
       buffer, so the derates applied to two separate feed buffers.
     - minor
     - The clock gates hang on their row's feed buffer, so the common clock
       path reaches one buffer further.
     - signoff-6 (slack check at SS)
   * - R20
     - Hold repair kept 25 ps past every hold check at every corner, for a
       correlation gap that only some registers show, and the partition took
       6,796 hold buffers and the top 7,484.
     - serious
     - Margins derived from the correlation of the flow's estimates with
       sign-off: 12 ps before routing, 2 ps more at the SRAM inputs, and a
       repair after detailed routing on each register's calibrated reading,
       to 10 ps.
     - signoff-7 (hold check at FF and the buffer classification);
       release-1.1
   * - R21
     - The scan chains were stitched by location before the clock tree, so
       most links crossed between leaves and about 27,000 hold buffers sat on
       scan links.
     - serious
     - The chains are stitched again after the tree, leaf by leaf, and cross
       between leaves only where a leaf ends.
     - signoff-7 (scan shift check through every chain); release-1.1
   * - R22
     - The don't-use list barred the kit's hold buffers with the other
       ``xp`` cells, so every hold fix was a chain of ``BUFx2`` and
       ``BUFx4``.
     - minor
     - Hold repair alone takes ``HB1xp67`` to ``HB4xp67``.
     - signoff-7 (buffer classification); release-1.1
   * - R23
     - Timing-driven placement kept its own buffers on every net it timed
       (4,879 in the partition, 5,912 at the top), most on paths that met.
     - serious
     - Placement keeps none. Repair after placement buffers for the limits
       and setup repair after the tree aims at 40 ps of slack.
     - signoff-7 (slack at SS and the buffer classification);
       release-1.1
   * - R24
     - The layout tool's noise cures buffered about 2,900 of the top's nets
       over the partitions, for crosstalk that no check or limit covers.
     - minor
     - The cures are off. Crosstalk stays unchecked and is listed as open.
     - signoff-7 (buffer classification); release-1.1
   * - R25
     - ``ex2_shr`` and ``ex2_rdacc`` drove about 48 and 43 loads in every PE
       through rebuffer trees, at the start of the partition's worst setup
       path.
     - minor
     - Four copies of ``ex2_shr``, each driving half of one bit reversal of a
       single right shifter, and two of ``ex2_rdacc``.
     - partition and top benches, coverage and mutants; signoff-7;
       release-1.1; since then the partition's faults check, with each copy
       that the mutants missed stuck at 0 and at 1
   * - R26
     - After routing, the layout tool's own extraction read the hold of
       registers behind the partition's south clock gates up to 15 ps better
       than sign-off's, so a partition at +2.3 ps looked like +10.6 ps.
     - serious
     - The routed repair reads each register on the open tool's extraction
       with the kit's rules and the platform's via resistance, as sign-off
       extracts, and repairs where that reading misses 10 ps.
     - signoff-7 (hold check at FF); release-1.1
   * - R27
     - The partition's trunk rule gave M3 a wide wire that tapers into each
       pin, and a taper joins a wide and a narrow wire in one shape, which
       the kit's rule that M3 shapes be rectangles forbids. After the
       changes above, one such shape on ``clock_feed_south`` failed the
       routing check.
     - minor
     - The trunk rule keeps M3 at its own width; M2 and M4 stay wide.
     - signoff-7 (routing check); release-1.1

ECO readiness
-------------

Release 1.2 adds spare cells, a revision register that metal can change and
a metal-only ECO stage (specification, sections Spare cells and Revision
register; integration notes, section Metal-only changes). The review of that
change worked through the five failing cases E1 to E5. The rows R28 to R35
are the other changes that moved the design in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Spare flip-flops kept from repair by ``dont_touch`` stop the build,
       because the partition's trunk rule reconnects every ``clk_core`` sink,
       the scan restitch after the tree rewires every scan input and the
       top's ECO stage moves clock sinks, and each stops on a ``dont_touch``
       instance.
     - serious
     - Only the spare gates and the tie cells are ``dont_touch``. The spare
       flip-flops are free, take their clock from the nearest leaf and sit on
       that clock's scan chains.
     - spares-1 (both levels to GDS, scan shift check through 8 and 38
       chains); signoff-8 (scan shift check through every chain)
   * - E2
     - The PE fences stay exclusive until before the tree, so legalization
       pushes spares out of them and the upper PE registers end about 45 um
       from a spare flip-flop. At the top, spare flip-flops on ``clk_core``
       alone leave the ``clk_pix`` and ``clk_reg`` logic with none.
     - serious
     - Each PE's clusters join its fence group. Top clusters near
       ``clk_pix`` and ``clk_reg`` logic carry flip-flops on those clocks.
       The distance is measured after legalization.
     - ``make check-spares`` (at most 15 um per level and clock, fails on
       release 1.1's layouts, which have no spares); spares-1; signoff-8,
       where the partition passed and the top failed on one cluster that
       legalization split (R34); release-1.2, where both levels pass
   * - E3
     - The placed netlist comparison refuses a spare flip-flop as an unread
       register, a revision bit flipped by metal with the RTL left alone fails
       the variant's ``rtl`` and ``equiv`` checks, and the locked testbench
       never reads register 0x0F.
     - serious
     - The project's comparisons leave the spare cells out with a written
       reason. A functional patch carries its RTL and test change and is
       compared with the resynthesized RTL. The revision testbench reads
       ``ID``.
     - CI (placed comparison with the spares left out, revision testbench on
       the synthesized netlists); revision-1 (the testbench fails on a wrong
       value); eco-trial-1.2 (top variant's ``rtl`` and ``equiv``)
   * - E4
     - The router moves neighbouring nets and clock trunks, so a ``[frozen]``
       table with base layers, pins, outline and clock tree alone passes a
       one-bit change that moved a trunk off its layers.
     - serious
     - The changed nets are routed with every other net held. ``[frozen]``
       also keeps the wires of V3 and every layer above. The trunk-layer,
       flat timing and flat clock checks run on each variant.
     - eco-1 (stage on release 1.1's layouts); eco-trial-1.2 (both levels'
       proving changes, ``[frozen]`` with the layers kept, trunk and flat
       clock checks)
   * - E5
     - Taking the size as built for the bar and showing the spares apart
       would let a release with about 3,000 spares read on target while 31%
       above the requirement's 118,000 cells.
     - serious
     - 118,000 stays the figure. The spares are counted in the placed total
       and also shown apart, and the miss stays listed unit by unit.
     - spares-1 and signoff-8 (``make count-units``, placed count against
       118,000 with the spares)
   * - R28
     - A fix found after masks could not be shown in the block, because it
       had no revision that metal can change (no metal-programmable
       revision).
     - serious
     - The read-only register ``ID`` at register number 0x0F, with each of
       bits 15:0 on its own tie cell and a tie of the other polarity beside
       it.
     - revision-1; CI (revision testbench); signoff-8 (revision testbench on
       the final netlist, revision tie check)
   * - R29
     - Release 1.1 left 8 tie cells in each partition and 6 at the top that
       drove nothing, behind the port buffers of freed scan outputs.
     - minor
     - The tie cell goes with the port buffer that it fed.
     - spares-1 (no tie cell drives nothing)
   * - R30
     - The top's correlation with sign-off read the hold of the partitions'
       inputs up to 20.7 ps better than sign-off, because the estimate puts
       the clock at the partitions' clock pins early.
     - serious
     - The partitions' clock pins take 17 ps of hold uncertainty before
       routing, and the routed hold repair calibrates them as it does each
       register.
     - release-1.1 (top correlation); signoff-8 (hold check at FF)
   * - R31
     - The clock balance stepped the line store's read gate down to
       ``ICGx1``, and with spare clusters beside the line store its three
       leaf buffers, 17 um away, saw 120.6 ps of slew at SS against the
       120 ps limit.
     - minor
     - A clock gate that drives buffers never takes ``ICGx1``.
     - signoff-8 (electrical check)
   * - R32
     - With the spare clusters, setup repair after the tree rebuilt 169 logic
       cones of the partition with 91 new inverters, and at the top replaced
       466 buffers by 880 after sizing alone had met its aim. The repair
       buffers rose 6.5% over release 1.1's at both levels.
     - minor
     - Setup repair keeps the synthesized logic cones, and after the tree
       also the buffers of earlier repairs. Setup repair at the top aims at
       80 ps, since with the buffers kept its input paths into the
       instruction link stayed at the 40 ps aim and sign-off read 95.7 ps.
     - signoff-8 (buffer classification, slack check at SS)
   * - R33
     - The routed hold repair gave each register's clock pin the whole gap
       between the layout tool's extraction and the kit's rules at the
       register's worst input. Most of that gap lay in the clock tree, so
       scan links between registers on the same leaf failed falsely, and 66
       of the partition's 109 routed hold buffers went to inputs that met
       the margin.
     - minor
     - The clock tree's cells are first scaled to arrive as on the kit's
       rules, and only the rest of the gap goes onto the clock pins.
     - signoff-8 (hold check at FF and the buffer classification)
   * - R34
     - A spare cluster centred over the ingress FIFO's two SRAMs was split
       by legalization to both sides of them, 24 um apart, and a ``clk_pix``
       register beside the right edge lay 24.8 um from five kinds of spare
       gate (signoff-8, spare distance check at the top).
     - serious
     - A cluster's centre keeps its footprint 1 um clear of every macro,
       partition and placement blockage, and a register that no open centre
       on the grid over the registers reaches gets the grid's points beyond
       it within its reach.
     - ``make check-spares`` on the working build of the change (top at
       most 12.43 um, partition unchanged at 11.48 um); release-1.2
   * - R35
     - The first release run of 1.2 failed the top's electrical check: the
       net from a repair buffer to ``u_cluster3/test_mode`` read 139.2 ps of
       slew at SS, against 120 ps. The functional constraints hold
       ``test_mode`` constant, the timer gives a constant net no slew, and
       power recovery after global routing had shrunk the tree, so no repair
       saw it; release 1.1 and signoff-8 met the limit by their routes alone.
     - serious
     - The repair after global routing lifts the case analysis of
       ``test_mode`` as it did that of ``scan_en``. That alone did not mend
       the net, whose global route met the limit and whose detailed route
       went round the FIFO SRAMs, so the top's ECO stage now repairs slew and
       capacitance on the routed extraction, with both test inputs' case
       analysis lifted, and routes the changed nets again.
     - release-1.2 (electrical check at the top)
   * - R36
     - A run of 256 or more lines dropped with ``EARLY`` or ``FULL`` shifted
       a block's line numbers by 256 for good, since the count stored beside
       the committed line had 8 bits: after ten kept lines and 256 dropped
       ones, the next kept line became line 10 rather than 266. Two blocks
       whose runs differed then selected rows 256 apart at every line wait
       until a core reset.
     - serious
     - The drop count, its entries beside the committed lines and the line
       writer's count of numbers left to skip have the 16 bits of the line
       numbers.
     - ``dropped`` (runs of 256 and 300 ``EARLY`` lines, each followed by
       the numbering check)
   * - R37
     - A reset of one side of the register port asserted during an access.
       The other side's reset synchronizer cleared at once, so the reset
       reached the synchronous resets of ``csr_req``, ``csr_write``,
       ``csr_addr`` and ``csr_wdata`` at a time unrelated to ``clk_core``
       while the control registers stayed out of reset. A split capture
       could make a write land, with some data bits cleared, on a
       lower-numbered register: a write of 0x21 to ``WINDOW`` as 0x01 to
       ``CTRL``, which starts a halted program. A core reset in the cycle of
       an acknowledge could likewise give ``reg_ack`` 1 with part of
       ``reg_rdata`` cleared.
     - serious
     - Only the request bit, the acknowledge and the handshake's state take
       a reset from the other side. The held fields, the core side's fields
       and its read data load without a reset, and ``reg_rdata`` takes its
       reset through a two-stage synchronizer on ``clk_reg``, so an access
       is made whole or not at all and an acknowledge carries whole data.
       The ingress FIFO's read side takes the write side's reset the same
       way and is left as it is: each bit of its split first capture keeps
       its value from before the assertion or clears, and the line writer
       reads only ``read_flush`` and whether ``read_lines`` is zero (the
       drop count has no reset). It therefore takes the step that it would
       take with the assertion one edge later, or none, and a line that it
       starts then is abandoned before a beat is sent, since ``read_flush``
       is 1 from the next edge for at least three cycles.
     - Not testable in the bench: a cycle-based run resets every flip-flop
       in the same edge. The argument in this row and the crossing entries
       of the sign-off configuration; ``resets``, ``short_resets``,
       ``register_reset`` and ``restart`` pass on the changed port
   * - R38
     - The top's clock leaves broke the 70 ps clock limit. The balancing of
       the leaves by cell size held the top's registers back to the
       partitions' latency by stepping all fourteen leaf buffers down to
       ``BUFx8``, which then drove their leaves' 21 to 23 tree buffers with
       up to 80.5 ps of slew at SS on sign-off's extraction: 290 clock pins
       over the limit at SS, and at TT the first buffer of the instruction
       store's clock chain, 45 um along the west feed, at 70.7 ps. The
       sign-off command's electrical check passed, since it does not apply
       the constraints' clock path limit.
     - serious
     - A balancing step that leaves a clock net above 63 ps on the layout's
       estimates is taken back, the delay chain below the spine has seven
       buffers instead of six, and a far SRAM pin's clock chain starts
       beside the leaf buffer that it taps. The project's clock slew check
       times each level's sign-off netlist against the limit in each mode at
       each corner.
     - ``make check-clock-slew``, which fails on the layouts of commit
       85bcaa7 (290 pins at SS, 1 at TT); run signoff-10
