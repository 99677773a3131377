Vision processor array integration
==================================

The vision processor array is one column-parallel SIMD block of the stacked
image sensor's logic die. Eight copies stand in a row from west to east, and
each serves 256 of the die's 2,048 pixel columns with 64 processing elements
in four partitions. In every core cycle a block passes the exchange registers
of its two outermost PEs on each side to its neighbours, and all eight blocks
issue the same operation in the same cycle, held together by a stall request
that the chip combines. You place the blocks, join their exchange ports, close
the stall loop and the core clock across the row, and feed power to the M9
straps of each block.

The behaviour behind the ports is given in the *Vision processor array
specification*, and the ports, registers and handshakes in the *Vision
processor array interface*. A figure of the layout names the run that made it,
as in the run table. The figures of the current layout come from run
signoff-10 and are collected in the table of figures near the end.

Outline and pins
----------------

The block is about 332.0 x 185.2 um (specification, section Floorplan). The
instruction store stands upright at its west end. The partitions
``u_cluster0`` to ``u_cluster3`` stand west to east along the north edge, and
a strip along the south edge holds the top's own logic and the two FIFO SRAMs.
Signals are routed on M1 to M7. M8 and M9 carry power only, and the M9 straps
are the supply pins of the block. The exact outline and pin shapes are in the LEF
abstract of the hand-off.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Track pitch
     - Position
   * - west
     - ``exchange_west_in``, ``exchange_west_out``
     - 32
     - M4 or M6
     - 0.048 um (M4), 0.064 um (M6)
     - level with the exchange pins of ``u_cluster0``, which lie beside its
       two PE rows
   * - east
     - ``exchange_east_in``, ``exchange_east_out``
     - 32
     - M4 or M6
     - 0.048 um (M4), 0.064 um (M6)
     - level with the exchange pins of ``u_cluster3``, in the same band as
       the west pins
   * - north
     - ``pixel_data``, ``pixel_valid``, ``pixel_first``
     - 130
     - M7
     - 0.064 um
     - within 12 um of the middle of the channel between ``u_cluster2`` and
       ``u_cluster3``
   * - south
     - every other signal port
     - 350
     - M7
     - 0.064 um
     - east of the instruction store, up to 1 um short of the east end of the
       core, with ``clk_core`` fixed under the middle of the row of partitions
   * - face
     - ``VDD``, ``VSS``
     - straps
     - M9
     - 10.8 um for each rail
     - over the whole block

The track pitches are those of the routing grid of the kit. The pin placer takes
every pin onto a track of its layer and chooses its place within the region
above. Wires from the west pins cross the instruction store on M6, because the
M4 obstruction of the store covers its whole area.

Exchange between neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The exchange ports are the only ports that join one block to another. Connect
them bit for bit:

.. list-table::
   :header-rows: 1

   * - Port of the west block
     - Carries
     - Port of the east block
   * - ``exchange_east_out[7:0]``
     - ``X`` of PE 63 of the west block
     - ``exchange_west_in[7:0]``
   * - ``exchange_east_out[15:8]``
     - ``X`` of PE 62 of the west block
     - ``exchange_west_in[15:8]``
   * - ``exchange_east_in[7:0]``
     - ``X`` of PE 0 of the east block
     - ``exchange_west_out[7:0]``
   * - ``exchange_east_in[15:8]``
     - ``X`` of PE 1 of the east block
     - ``exchange_west_out[15:8]``

The west and east pins are placed separately and are not mirror images of
each other. ``exchange_east_out[3]`` of one block and
``exchange_west_in[3]`` of the next may stand at different heights and on
different layers. Compare the two edges in the LEF abstract before you abut
two blocks, and leave a channel between them where the pins do not meet.

The west inputs of the westmost block and the east inputs of the eastmost
block have no neighbour. The specification gives them no value, and programs
read whatever you drive there as the exchange registers beyond the edge of the
array (operands ``XW1``, ``XW2``, ``XE1`` and ``XE2``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Drives
   * - core
     - ``clk_core``
     - 1.25 ns (800 MHz)
     - PEs, line store, sequencer, FIFO read side, egress, control registers
   * - pixel
     - ``clk_pix``
     - 5 ns
     - FIFO write side
   * - register port
     - ``clk_reg``
     - 20 ns
     - register-port handshake
   * - scan shift
     - all three ports
     - 10 ns
     - every scan chain

The three functional clocks are asynchronous to each other. All crossings are
synchronized inside the block, and the clocks need no phase relation.
``clk_pix`` runs continuously. A line reaches the core side two ``clk_pix``
edges after its last beat.

``clk_core`` must reach all eight blocks together, because neighbours exchange
data each cycle and the stall loop spans the row. Inside the block a spine
on M6 and M7 runs from the pin to the partition clock pins and the top's leaf
buffers, and a trunk on M5 and M6 climbs each partition. The insertion delay
from the pin to the registers and the skew across the block are measured
without derates (specification, section Clock tree), and their limits and the
values of the current layout are in the table of figures. Because the blocks
are copies of one layout, equal arrival at their ``clk_core`` pins gives equal
arrival at their registers, apart from on-chip variation.

Port timing
-----------

Every port budget counts from the mean clock arrival at the block's registers,
not from the clock pin. A register of the chip that drives or samples a block
port must therefore see its clock at that mean arrival. The input delay is the
time that the chip may take from its clock edge to the input pin, and the
output delay is the time that the chip needs after the output pin before its
next edge. Minimum delays are 0. The handshakes behind these ports are
described in the interface description, section Handshakes.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input delay
     - Output delay
   * - exchange
     - ``exchange_*``
     - core
     - 438 ps
     - 375 ps
   * - instruction link
     - ``instr_*``
     - core
     - 560 ps
     - 560 ps
   * - array lockstep
     - ``array_stall_in``, ``array_stall_out``
     - core
     - 625 ps
     - 625 ps
   * - egress
     - ``egress_*``
     - core
     - 625 ps
     - 625 ps
   * - pixel ingress
     - ``pixel_*``
     - pixel
     - 2.25 ns
     -
   * - register port
     - ``reg_*``
     - register port
     - 8 ns
     - 8 ns
   * - test ports in mode ``func``
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - the clock of each chain
     - 40% of the period
     - 40% of the period
   * - every port in mode ``shift``
     -
     - shift
     - 3 ns
     - 3 ns

The block was timed with a ``BUFx4_ASAP7_75t_L`` driving each input, the
clock ports included, and a load of 10 fF on each output. Drive the inputs at
least that strongly and keep the load of each output within 10 fF. The reset
ports are asynchronous and need no timing relation to any clock.

Timing of the exchange seam
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The exchange between two blocks is a single-cycle path, in both directions,
from the exchange register of an outermost PE of one block to the operand
register of a PE of the other. It has the core period less the setup
uncertainty of 40 ps, which is 1210 ps.

The budgets of the table bound each block's part of that path. An output delay
of 375 ps leaves the driving block 1210 - 375 = 835 ps from its mean clock
arrival to its exchange outputs. An input delay of 438 ps leaves the receiving
block 1210 - 438 = 772 ps from its exchange inputs to its register. Together
these come to 1607 ps, more than the cycle, so the block budgets alone do not
close the seam. Time the seam at the chip level, with the Liberty views of the
hand-off or flat with the routed netlists and SPEF of both levels.

The partitions hold tighter budgets, and these show what the seam can spend.
The driving partition reaches its exchange pin within 360 ps of its clock, and
the receiving partition needs 610 ps from its pin to the operand register
(specification, section Partition ports). That leaves 1210 - 360 - 610 =
240 ps for four parts together:

* the route in the driving block from ``u_cluster3`` to its east pins
* the wire between the two blocks
* the route in the receiving block from its west pins across the instruction
  store to ``u_cluster0``
* the clock skew between the two blocks

No run has reported the two routes inside the blocks on their own.

The budgets count from the mean arrival of each block. They therefore assume
that the registers of the neighbour see the clock at the same time, which is
zero skew between blocks. Because the exchange runs both ways, skew in either direction
costs setup on one path and hold on the other. The minimum delays of 0 cover
hold only while the receiving block's clock is not later than the driving
block's.

Array lockstep
~~~~~~~~~~~~~~

The chip registers the OR of the eight ``array_stall_out`` requests and
returns it on ``array_stall_in`` to every block in the same cycle. There must
be exactly one register stage, because a request made in cycle ``t`` stalls
the issue of cycle ``t + 2`` in every block (specification, section Array
lockstep). The OR must gather the requests of the whole row within the
output delay of ``array_stall_out``.

A pause of the row, ``RUN`` written to 0 in every block, that meets the
``HALT`` lets the blocks halt, and a write of ``RUN`` 1 to a block then starts
that block alone at ``START``. Read ``STATUS`` in every block, and write
``RUN`` to 1 only if each shows neither running nor halted.

Resets
------

Each domain has its own active-low reset port, asserted asynchronously and
released through a synchronizer in its domain. Every other flip-flop resets
synchronously, because the kit's scan flip-flops have no asynchronous reset.
Keep each clock running while its reset is asserted and until the
synchronizers have released.

.. list-table::
   :header-rows: 1

   * - Port
     - Released after
     - Also holds in reset
   * - ``rst_core_n``
     - 3 ``clk_core`` edges, and one more for the partitions
     - the FIFO write side and the register port
   * - ``rst_pix_n``
     - 2 ``clk_pix`` edges
     - the FIFO read side
   * - ``rst_reg_n``
     - 2 ``clk_reg`` edges
     - the core side of the register port

You can assert and release the three resets in any order. A structure that
spans two domains leaves reset only after both of its resets have passed their
synchronizers, the side of the slower clock first. The register port therefore
takes a request once ``rst_core_n`` and ``rst_reg_n`` are both released. The
FIFO's write side leaves reset once ``rst_pix_n`` is released and the core
side is out of reset; after ``rst_core_n`` alone, that is at the second
``clk_pix`` edge after the core side, three ``clk_core`` edges after
``rst_core_n`` rises. A ``pixel_first`` at the next ``clk_pix`` edge starts a
line that is taken, and a beat before it is lost without a cause bit.
What each reset does alone is given in the interface description, section
Reset of one domain.

Across the array, release ``rst_core_n`` and ``rst_pix_n`` of all eight
blocks together, between two lines, and start the pixel stream with
``pixel_first`` after the synchronizers have released. Every block numbers
the lines that open after its core reset, so only then does a line wait select
the same image row in every block (specification, section Line writer). Beats
that arrive while the write side is in reset are lost. If the stream is in the
middle of a line when the write side leaves reset, the rest of that line is
dropped and sets ``ORPHAN`` in ``DROPS``.

After a core reset ``array_stall_out`` stays 1 until the block runs. The row
therefore starts when the last block has ``CTRL.RUN`` written to 1, and every
block starts in the same cycle.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The top's grid is built as
follows:

.. list-table::
   :header-rows: 1

   * - Layer
     - Extent
     - Width
     - Pitch for each rail
   * - M1, M2 rails
     - south strip and channels, along the cell rows
     - 0.018 um
     - 0.54 um
   * - M5 straps
     - south strip and channels
     - 0.12 um
     - 2.7 um
   * - M6 straps
     - south strip and channels
     - 0.288 um
     - 5.4 um
   * - M7 straps
     - whole block, down to the partitions' M6 supply pins
     - 0.544 um
     - 10.8 um
   * - M8 straps
     - whole block
     - 1.6 um
     - 5.4 um
   * - M9 straps, the supply pins
     - whole block
     - 1.6 um
     - 10.8 um
   * - M5 stripes over the SRAMs
     - instruction store and FIFO SRAMs, tapping their M4 supply bars
     - 0.12 um
     - 1.08 um
   * - M6 stripes over the SRAMs
     - instruction store and FIFO SRAMs
     - 0.288 um
     - 2.7 um
   * - M7 stripes over the SRAMs
     - instruction store and FIFO SRAMs, joined to M8
     - 0.544 um
     - 2.7 um

Inside each partition, M1 and M2 rails, M5 straps 2.7 um apart and M6 straps
5.4 um apart form the grid, and the M6 straps are its supply pins.

Bumps
~~~~~

The sign-off measures the drop with bumps on the M9 straps as its supply
sources, and your bumps must feed the block at the same places. Each bump
feeds its strap at five points, 4 um apart along the 16 um of its pad and
centred on the bump.

.. list-table::
   :header-rows: 1

   * - Rail
     - Columns (x of the strap)
     - Rows (y of the bump centre)
     - Bumps
   * - ``VDD``
     - 7, from 29.28 um to 288.48 um, 43.2 um apart
     - 5, from 12.6 um to 172.6 um, 40 um apart
     - 35 (175 points)
   * - ``VSS``
     - 8, from 5.08 um to 307.48 um, 43.2 um apart
     - 5, from 12.6 um to 172.6 um, 40 um apart
     - 40 (200 points)

A column stands on every fourth strap of its rail. The ``VDD`` column at
245.28 um stands over the west FIFO SRAM and the ``VSS`` column at 264.28 um
just east of the east one. The worst drop is in the middle of the partitions,
about 20 um from the nearest column of each rail.

Static drop
~~~~~~~~~~~

The static drop limit of 2% is shared between the levels, because their drops
add:

.. list-table::
   :header-rows: 1

   * - Level
     - Measured from
     - Share
   * - partition
     - its M6 supply pins
     - 0.6%
   * - top
     - the bump points to the partition pins and the top's cells
     - 1.4%
   * - chip
     - ahead of the bump points
     - none

The two levels of the block take the whole 2%, and the sign-off treats the
bump points as ideal sources. Any static drop in the bumps, the package or a
redistribution layer comes on top of the block's figures and must be budgeted
by the chip. The FIFO SRAMs' power is an estimate (see SRAM macros), so the
top's drop was also checked with them at 1.5 times that power.

Scan and test inputs
--------------------

Scan is full scan with muxed-D scan flip-flops, and a chain never mixes clock
domains. The block has 38 chains on ``scan_in`` and ``scan_out``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
     - Clock port
   * - 0 to 31
     - 8 in each partition, partition ``q`` at bits ``8q`` to ``8q + 7``
     - ``clk_core``
   * - 32 to 35
     - the top's core logic
     - ``clk_core``
   * - 36
     - the FIFO write side
     - ``clk_pix``
   * - 37
     - the register port
     - ``clk_reg``

Since release 1.1 the chains are stitched after the clock tree, clock leaf
by clock leaf (specification, section Scan chain order). The leaves of one
clock are cut into bands from west to east, one chain each, and the chains of
a clock differ in length by one flip-flop at most. Each chain runs north and
back, and starts and ends near the south edge. Reset
synchronizer flip-flops are not on any chain. No run record gives the chain
lengths yet. ``make check-scan`` writes those of the current layout to
``build/checks/scan/vision_array.lengths``.

To shift the chains:

#. Hold ``rst_core_n``, ``rst_pix_n`` and ``rst_reg_n`` at 1.
#. Set ``scan_en`` to 1.
#. Clock all three clock ports at a period of 10 ns or more. One shift clock
   on all three serves, and so do three separate ones.
#. Change ``scan_in`` no later than 3 ns after a rising edge, and sample
   ``scan_out`` in the last 3 ns before the next one.

A chain of ``L`` flip-flops shows the first bit shifted in after ``L`` rising
edges. The scan flip-flops pass their data on from their inverting output, so
that bit comes out inverted when ``L`` is odd. The constraints have two modes,
``func`` and ``shift``, and no mode of their own for capture.

Tie the test inputs as follows:

.. list-table::
   :header-rows: 1

   * - Input
     - In operation
     - In scan shift
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 0
   * - ``scan_in[37:0]``
     - driven by the test controller, or 0 where it has none
     - the shift data

``test_mode`` is a reserved input and must be tied low. Nothing inside the
block reads it, because the muxed-D scan flip-flops and the clock gates need
only ``scan_en``. Its level does not change the shift.

SRAM macros
-----------

The block uses three of the ASAP7 kit's fake SRAM macros. The kit gives each a
LEF abstract with its pins on M4 and a Liberty view at the typical corner
only, without power figures and without a layout.

.. list-table::
   :header-rows: 1

   * - Macro
     - In each block
     - Use
     - Power taken by the sign-off
   * - ``fakeram_256x64``
     - 8, two in each partition
     - line store
     - 4 mW each
   * - ``fakeram7_2048x39``
     - 1
     - instruction store
     - 6 mW
   * - ``fakeregfile_128x64``
     - 2
     - ingress FIFO
     - 3 mW each

At each corner the SRAMs are timed from their typical view, derated 1.15 late
and 0.87 early. The following figures rest on these views and are estimates:

* the timing of every path into and out of an SRAM
* every power figure, which takes the SRAM power of the table above
* every static drop figure, which follows from that power and from the SRAMs'
  abstract supply bars

The merged GDS holds each SRAM as an empty cell of its name, because the kit
has no layout for them. The DRC of a level sees nothing inside their
outlines.

Figures of the current layout
-----------------------------

The figures come from run signoff-10 (commit 28f6106), one ``make signoff
SIGNOFF_ARGS=--record`` without the release bars, whose top clock tree keeps
the 70 ps clock limit. Release 1.3 (commit bceb41b) is the last release run;
its figures and those of earlier releases are in their run records.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - sign-off verdict
     - SIGNOFF PASS at both levels
     - PASS, PASS
   * - die area of the block
     - 62,000 um2 at most
     - 61,541.6 um2
   * - setup slack at SS, derated
     - 0 ps or more
     - +68.1 ps partition, +144.7 ps top
   * - hold slack at FF, derated
     - 0 ps or more
     - +8.3 ps partition, +5.9 ps top
   * - flat timing across both levels, every mode and corner
     - 0 ps or more
     - setup +68.1 ps, hold +10.1 ps
   * - core clock insertion, flat, without derates
     - 595 ps
     - 326.8 ps at most (SS)
   * - core clock skew, flat, without derates
     - 100 ps
     - 39.3 ps at most (SS)
   * - clock net slew, every mode and corner
     - 70 ps
     - 52.8 ps partition, 66.3 ps top, at most (SS)
   * - clock wire above the leaf buffers on its trunk layers
     - 95% or more
     - 98.1% of 3,043 um partition, 97.2% of 2,142 um top
   * - static drop, partition, ``VDD``
     - 0.6%
     - 0.22%
   * - static drop, top
     - 1.4%
     - 0.89% ``VDD``, 0.80% ``VSS``, at the middle of the partitions
   * - static drop, top, FIFO SRAMs at 1.5 times their power
     - 1.4%
     - 0.89% ``VDD``, 1.03% ``VSS`` at the east FIFO SRAM (``make ir-sensitivity``)
   * - power on the workload, estimate
     -
     - 18.6 mW partition, 103.3 mW block
   * - DRC, LVS
     - clean
     - 0 and LVS passes at both levels

Limits of the kit's checks
--------------------------

The sign-off command runs the DRC deck on a draw of windows of each die: 36 of
the partition's 98 and 130 of the top's 646 in the release 1.3 run and in
signoff-10. Further draws on release 1.1's GDS files, listed in the run
record *release-1.1* (section Extra DRC draws), took 89 of the partition's 98
windows and 298 of the top's 646 together; none were made on the GDS files of
release 1.3 or signoff-10, and windows that no draw took were not checked.

The sign-off's ASAP7 decks have no antenna rules and no device-level LVS
(*Vision processor array*, section Open items). No antenna check was therefore
run at either level, and the LVS of the table above is not device-level. Both
checks are left to the chip, and neither can cover the SRAMs, which have no
layout in the kit.

Hand-off
--------

``make signoff`` ends with ``make handoff``, which writes the views of each
level from its final database under ``build/handoff/LEVEL/`` and checks each
of them:

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Check
   * - ``LEVEL.gds``
     - the merged GDS, the top's with the partitions merged in
     - outline, top cell and the partitions' cells are read back
   * - ``LEVEL.lef``
     - the abstract: pins, obstructions by layer, supply pins
     - loads with the netlist, Liberty and SPEF into a fresh timing session
   * - ``LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models, each written in a session with one corner; the top's
       covers the whole block with its partitions inside
     - every arc agrees with a timing run on the netlist and SPEF within 1%
       or 0.5 ps
   * - ``LEVEL.v``, ``LEVEL_supply.v``
     - the routed netlist, without and with supply pins
     - every supply pin of the second is tied
   * - ``LEVEL_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics at each corner, copied from sign-off's extraction of the
       final layout
     - loads with the netlist, and is no older than the final layout
   * - ``LEVEL_MODE_CORNER.sdc``
     - the constraints of ``func`` and ``shift`` at each corner, with every
       port delay resolved to a number, so that they need no other file
     - every object matches, and every port's slack equals that under the
       committed constraints

The derated setup and hold reports at SS and FF, for both modes, each level
and flat across the hierarchy, and the clock trunk report of each level, with
the wire of every clock net above the leaf buffers by layer, are written to
``build/handoff/reports``. The models leave out the ``set_max_delay`` of the
three reset ports, which a timing model cannot hold, and the pulse-width and
period arcs are not compared. Each level's derated reports are timed as
sign-off times, on its parasitics and libraries, and ``make handoff`` fails
where their worst setup or hold slack of a mode and corner differs from
sign-off's by more than 1 ps. The flat reports have no sign-off run to compare
with.

Metal-only changes
------------------

Once a block has gone to masks, a fix is made by a change of its metal and
via layers alone, with cells that are already placed. From release 1.2 both
levels carry spare cells for this, and the register ``ID`` (register number
0x0F) returns the metal revision in its bits 7:0, which starts at 0 with each
all-layer release and can be changed by metal. A metal-only change is made as an ECO variant of the released
layout: the released routed database, the committed RTL and the scripts stay
as they are, so that make still rebuilds the release, and the variant is a
layout of its own beside it.

To request a change, name the level, the function to change and the test
that shows it, and the metal revision that the change brings. The block team
writes the change as a patch under ``eco/LEVEL_NAME/``, builds the variant and
signs it off with its own configuration ``signoff/LEVEL_NAME.toml``, and you
receive the variant's GDS, DEF and netlist with the new revision in ``ID``.
A change that needs a cell that no spare cluster within reach holds, or a
change of the clock tree or the pins, cannot be made by metal.

Spare cells and the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level carries clusters of spare cells over its standard-cell area, so
that every register lies within 15 um of a spare flip-flop on its own clock
and of a spare gate of each kind (``make check-spares`` reports the
distances). In the partition, three clusters sit in each PE's fence and nine
outside the fences. At the top, clusters near the ``clk_pix`` and ``clk_reg``
logic carry flip-flops on those clocks, and the rest on ``clk_core``. The
specification derives the mix and the placement (section Spare cells). Each
cluster holds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Copies
   * - ``inv``
     - ``INVx1_ASAP7_75t_L``
     - 2
   * - ``nand2``
     - ``NAND2x1_ASAP7_75t_L``
     - 1
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - 1
   * - ``andor``
     - ``AO21x1_ASAP7_75t_L``
     - 1
   * - ``orand``
     - ``OA21x2_ASAP7_75t_L``
     - 1
   * - ``xor2``
     - ``XOR2x2_ASAP7_75t_L``
     - 1
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - 1
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``, on the clock of the registers around it and on
       its scan chain
     - 2
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``, driving the net ``spare_CLUSTER_low``
     - 1

The inputs of the spare gates and the data input of each spare flip-flop
hang on the cluster's tie net, and the gate outputs are open. The spare
cells' places are in the released DEF.

The register ``ID`` (register number 0x0F) reads ``0x5641_1300`` in release
1.3: the block code ``0x5641`` in bits 31:16, the all-layer release ``0x13``
in bits 15:8 and the metal revision ``0x00`` in bits 7:0. Bit N of 15:0 is
driven by the tie cell ``u_csr.u_revisionN.tie.u_cell``, and the unused tie
cell of the other polarity, ``u_csr.u_revisionN.tie.u_cell_flip``, stands
within 3 um of it. Read ``ID`` after reset to tell which metal revision a
part carries.

Patch
~~~~~

A patch folder holds up to three files:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``patch.txt``
     - the connection changes, one operation a line
   * - ``source.patch``
     - for a change of function only: the change of the RTL and of the test
       that checks it, as a patch for ``patch -p1`` against the repository
   * - ``revision_flipped.txt``
     - the bits of ``ID`` that the patch moves to the partner tie cell

The operations of ``patch.txt`` are applied in their order. Names are those
of the routed netlist, with or without the DEF's backslashes before brackets.

.. list-table::
   :header-rows: 1

   * - Line
     - Effect
   * - ``layers LOW HIGH``
     - the routing layers of the changed nets, ``M2 M3`` unless given
   * - ``net NAME``
     - creates an empty net
   * - ``disconnect INSTANCE PIN``
     - takes the pin off its net
   * - ``connect INSTANCE PIN NET``
     - puts a free pin on the net

Every net that an operation names or leaves is a changed net, and only the
changed nets are routed again. A spare gate is brought into use by
disconnecting its inputs from the tie cell of its cluster and connecting them
and its output to the nets of the fix. Spare cells are named
``spare_CLUSTER_KIND_COPY``, with the kinds ``inv``, ``nand2``, ``nor2``,
``andor``, ``orand``, ``xor2``, ``buf``, ``flop`` and ``tie``. A spare
flip-flop already takes the clock of the registers around it and sits on their
scan chain, so it needs neither a clock nor a chain change. A bit of the metal
revision is flipped by moving its net from its tie cell to the unused tie cell
of the other polarity placed beside it.

Building a variant
~~~~~~~~~~~~~~~~~~

You build the variant NAME of a level with::

    make eco-pe_cluster ECO=NAME
    make eco-vision_array ECO=NAME

The released layout ``build/LEVEL/final/LEVEL.def`` must be there
(``make final-LEVEL``). The stage works in ``build/LEVEL/eco_NAME`` and ends
with the variant's ``LEVEL.def``, ``LEVEL.gds`` and ``LEVEL.v`` there:

#. A source patch is applied to copies of the files that it changes, under
   ``source/``. The level is synthesized again from the patched RTL into
   ``synth/`` and proved equal to it, and ``design.json`` is the level's design
   file with the patched copies in place of the committed files.
#. The router reads the released DEF and applies the operations. It moves the
   wires of any signal net that it sees, whatever their wire type, so every
   net that the patch does not change is held as special wiring, an obstacle
   that it leaves in place. The changed nets lose their wires and are routed
   on the patch's layers alone. A routing violation on a changed net stops the
   stage.
#. The wiring of the changed nets is spliced into a copy of the released DEF,
   whose other lines stay as they were.
#. The whole patched layout is checked again with its nets as ordinary nets,
   against the routing rules and for opens, dead ends and loops, and any fault
   stops the stage. The netlist is then written.
#. The GDS is streamed in the variant's own flow folder, where the layout's
   technology file finds the LEF files, and merged with the cells' GDS as in
   the release.

Sign-off of a variant
~~~~~~~~~~~~~~~~~~~~~

A variant's configuration includes the level's locked limits and its shared
settings (``signoff/LEVEL.common.toml``), names the variant's DEF and GDS, and
has a ``[frozen]`` table against the released DEF. It keeps ``base_layers``
(the same cells in the same places), ``pins``, ``pin_order``, ``outline`` and
``clock_tree``, and the wires of every layer that the patch does not use. With
the patch on M2 and M3 these are V3 and every layer above it up to ``Pad``, so
that the clock trunks on M5 to M7 and the power grid cannot move unseen. The
router reaches pins from M2, so M1, V1 and V2 can take new vias and pin
shapes. For a change of function, the configuration's ``design`` and
``files.synth`` name the variant's ``design.json`` and resynthesized
netlist, and its benches the patched tests, so that ``equiv`` and ``rtl``
compare the layout with the new RTL.

You run the sign-off groups of a variant, each in a run and a folder of its
own (``build/signoff/LEVEL_NAME.GROUP``), and the project's trunk-layer, flat
timing and flat clock checks with the variant in place of the released level,
with::

    make eco-signoff-vision_array ECO=NAME
    make eco-checks-vision_array ECO=NAME
    make eco-id-vision_array ECO=NAME

The last runs the revision testbench on the variant's RTL and netlist, with
the bench's patched copy where the source patch changes it. The flat checks
of a variant also run the spare distance check and, at the top, the revision
tie check with the bits that ``revision_flipped.txt`` in the patch folder
names as flipped.

The groups are ``frozen``, ``equiv``, ``rtl``, ``routing``, ``lvs``,
``slack``, ``electrical``, ``bench`` and ``drc``, the DRC last
(``ECO_SIGNOFF_CHECKS``). The flat checks read the variant's timing run and
the other level's whole sign-off run under ``build/signoff``, and write their
logs to ``build/checks/LEVEL_NAME``. The ``[frozen]`` figures
``cells_added``, ``cells_moved``, ``cells_resized`` and ``nets_rerouted``
show how far a variant departs from the release. A variant of the partition
changes the partition's timing but not its abstract, and the top's timing
views of it are not written by the stage.
