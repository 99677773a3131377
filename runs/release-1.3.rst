release-1.3: line numbers after long drop runs and resets that keep register accesses whole
===========================================================================================

Release 1.3 is commit bceb41b. It was built by one ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_CORES=14`` in a fresh clone of that commit
with an empty build folder, started at 06:23 UTC on 22 December 2026 and
ended at 08:06 UTC (103 minutes, exit 0): synthesis, both layouts
to GDS at the pinned 8 threads, the top's ECO stage, both whole sign-off
runs with the release bars, the scan shift, reset X and revision checks, the
project's checks, the drop run with the FIFO SRAMs at 1.5 times their power,
and ``make handoff``. With ``--release`` the sign-off command compares each
level's main figures with those that the recording run signoff-9 wrote to
runs/signoff.csv, within 2%, and fails on any open item. The figures below
come from this run unless a line names another.

What changed
------------

Two faults of the top's RTL, found against the interface description, are
mended, each with a row in the design review:

* The drop count that the FIFO's write side stores beside each committed
  line, the read side's copy and the line writer's count of numbers left to
  skip had 8 bits, so a run of 256 or more dropped lines shifted every later
  line number by 256 until a core reset. They now have the 16 bits of the
  line numbers (commit eb93946, R36). The locked top testbench's test
  ``dropped`` adds runs of 256 and 300 ``EARLY`` lines; it failed on release
  1.2's RTL with "LINES 85, expected 341" and passes now.
* A reset of one side of the register port reached the other side's
  synchronous resets at once, at a time unrelated to that side's clock. In
  the edge of an access the core side's fields could split, and a write land
  with some data bits cleared on a lower-numbered register; in the edge of an
  acknowledge ``reg_rdata`` could be partly cleared. Only the request bit,
  the acknowledge and the handshake's state now take the other side's reset;
  the held fields, the core side's fields and its read data load without a
  reset, and ``reg_rdata`` resets through a two-stage synchronizer on
  ``clk_reg`` (commit e04474b, R37). The FIFO's read side has the same
  pattern and is left as it is, with the argument in R37. The crossing
  entries of the sign-off configuration state the assertion of these resets
  as well as their release.

``ID`` reads ``0x5641_1300`` (commit 51786df). The extra bench
``tb/vision_array_long_tb.sv`` (commit c5b9953) answers the two mutants that
survived the top's own bench, and runs/signoff.csv holds signoff-9's record
of these layouts (commit bceb41b; run record *signoff-9*, which also
records the first release run of 51786df and its failed record check).

The partition's RTL did not change, and its layout did not either: its
synthesized netlist is the same file as a synthesis of release 1.2's commit
98508ec gives, and its sign-off figures equal release 1.2's, wire length
included. Both levels' final DEF files equal those that the first release
run of 51786df built in another fresh clone.

Verdicts
--------

.. code-block:: text

    signoff run signoff/pe_cluster.toml -j 14 --release
    PASS  slack        36 of 36 items passed, 90 s
    PASS  mutants      2 of 2 items passed, 158 s
    PASS  drc          3 of 3 items passed, 248 s
    PASS  faults       8 of 8 items passed, 65 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_macs_per_cycle=16 bench_cycles=994 synth_cells=25937 die_area_um2=9540.1
      core_area_um2=9306.7 cell_area_um2=4435 wire_length_um=1.9589e+05 power_mw=18.619
      period_ns=1.25 setup_slack_ns=0.068144 hold_slack_ns=0.008348 timed_endpoints=18780
      exceptions=4 excepted_endpoints=0
    SIGNOFF PASS pe_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/vision_array.toml -j 14 --release
    PASS  crossings    10 of 10 items passed, 62 s
    PASS  slack        42 of 42 items passed, 96 s
    PASS  mutants      2 of 2 items passed, 395 s
            note: survivor 8 (all): rtl/reg_port.v:122: u_reg_port.rdata_reset_chain[1] stuck at 1
            note: survivor 9 (all): rtl/line_writer.v:78: u_line_writer.drops_left[12] stuck at 0 in 'drops_left <= drops_left - 16'd1;'
    PASS  drc          3 of 3 items passed, 754 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_macs_per_cycle=64 bench_pes_per_cluster=16 bench_cycles=1015 synth_cells=25177
      die_area_um2=61542 core_area_um2=60428 cell_area_um2=4802.4 wire_length_um=3.3324e+05
      power_mw=103.29 period_ns=1.25 setup_slack_ns=0.11688 hold_slack_ns=0.011255
      timed_endpoints=28478 exceptions=15 excepted_endpoints=718 max_delays_ns=1.25
      macs_per_pe_and_cycle=4
    SIGNOFF PASS vision_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"release": true`` and list no check as not run. Every
check of the sign-off command passed at both levels (the lines above are an
excerpt). The record check compared 16 figures of the partition and 19 of
the top with signoff-9's. At a release the mutant check counts the design's
own bench only: the top's caught 28 of 30 drawn mutants (bar 26) and 20 of
20 in control logic. The two survivors are caught by the extra bench
``tb/vision_array_long_tb.sv``, which the recording run signoff-9 counted
(30 of 30). The crossing check found 128 crossings of the drop count (64 in
release 1.2), all of the listed ``qualified`` scheme.

The worst paths at sign-off:

.. code-block:: text

    pe_cluster setup/func/SS   +68.1 ps  gen_group[3].gen_pe[2].u_pe.ex2_rdacc_low to ...u_pe.acc[22]/D
    pe_cluster hold/func/FF     +8.3 ps  scan_in[5] to u_line_store.gen_macro[1].half0[78]/SI
    vision_array setup/func/SS +116.9 ps egress_ready to u_egress_packer.queue_level[3]/D
    vision_array hold/func/FF   +11.3 ps u_egress_packer.queue[7][34]/QN to u_egress_packer.queue[7][17]/SI
    pe_cluster ir  VDD 0.22 %, VSS 0.22 %  (at most 0.6 %)
    vision_array ir  VDD 0.89 % at u_cluster1, VSS 0.80 % at u_cluster3  (at most 1.4 %)
    pe_cluster coverage  lines 225 of 225, branches 118 of 118
    vision_array coverage  99.9 % of lines, 99.8 % of branches by its own bench (the ID read)

The DRC deck ran on 36 of the partition's 98 windows and 130 of the top's
646, with 0 markers outside the classes that stock blocks break.

Release 1.3 against release 1.2
-------------------------------

Release 1.2's figures come from its run record (*release-1.2*); release
1.3's buffer and cell counts from ``make classify-buffers`` and ``make
count-units`` on the first release run's build of commit 51786df, whose DEF
files equal this run's (``runs/release-1.3/buffer_classes.txt`` and
``units.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2
     - release 1.3
     - Change
   * - setup slack at SS, partition and top
     - +68.1 ps, +130.5 ps
     - +68.1 ps, +116.9 ps
     - 0, -13.6 ps
   * - hold slack at FF, partition and top
     - +8.3 ps, +11.0 ps
     - +8.3 ps, +11.3 ps
     - 0, +0.3 ps
   * - flat setup and hold slack, every mode and corner (project check)
     - +68.1 ps, +10.1 ps
     - +68.1 ps, +10.1 ps
     - 0, 0
   * - power on the workload, partition and block
     - 18.62 mW, 103.25 mW
     - 18.62 mW, 103.29 mW
     - 0, +0.04%
   * - cell area, top's own level
     - 4,726.5 um2
     - 4,802.4 um2, of it 80.2 um2 (1.7%) spare cells
     - +1.6%
   * - top's own cells, synthesized
     - 24,904
     - 25,177
     - +273
   * - hold and repair buffers, partition
     - 1,688 and 2,894
     - 1,688 and 2,894
     - 0
   * - hold and repair buffers, top's own level
     - 747 and 5,053
     - 939 and 4,978
     - +192, -75
   * - spare cells, top's own level
     - 583 of 31,262 placed (1.86%), 53 clusters
     - 605 of 31,644 placed (1.91%), 55 clusters
     -
   * - largest distance from a register to a spare flip-flop and to a spare
       gate of each kind, top
     - 11.34 and 12.43 um
     - 10.45 and 11.98 um
     -
   * - placed standard cells of all levels
     - 155,586, of them 3,091 spare cells
     - 155,968, of them 3,113 spare cells
     - +0.2%
   * - static drop, top
     - 0.89% ``VDD``, 0.80% ``VSS``
     - 0.89% ``VDD``, 0.80% ``VSS``
     -

The top's hold buffers rose by 192, most of them on inputs of the egress
packer (238 to 350) and of the ingress FIFO (221 to 269); the packer's RTL
did not change, and the cause was not traced.

Project checks
--------------

After the two sign-off runs the checks of ``make signoff`` ran in the same
make, and each passed:

.. code-block:: text

    pe_cluster: 8 chains, 4572 scan flip-flops
    scan shift of pe_cluster: 8 passed, 0 failed
    vision_array: 38 chains, 6491 scan flip-flops at the top and 4572 in each of 4 partitions
    scan shift of vision_array: 38 passed, 0 failed
    control outputs: PASS, known at 17858 checks over 5 core, 3 pixel and 2 register resets
    control outputs: PASS, known at 19644 checks over 5 core, 3 pixel and 2 register resets
    ID bench: 29 reads passed
    flat timing func slow: setup WNS +68.1 ps, TNS 0.0 ps, hold WNS +31.3 ps, TNS 0.0 ps
    flat timing func fast: setup WNS +314.8 ps, TNS 0.0 ps, hold WNS +10.1 ps, TNS 0.0 ps
    flat timing func typical: setup WNS +245.7 ps, TNS 0.0 ps, hold WNS +17.5 ps, TNS 0.0 ps
    flat timing shift slow: setup WNS +792.7 ps, TNS 0.0 ps, hold WNS +31.6 ps, TNS 0.0 ps
    flat timing shift fast: setup WNS +1007.5 ps, TNS 0.0 ps, hold WNS +11.3 ps, TNS 0.0 ps
    flat timing shift typical: setup WNS +930.8 ps, TNS 0.0 ps, hold WNS +18.8 ps, TNS 0.0 ps
    clock clk_core slow: insertion 327.6 ps (limit 595), skew 41.4 ps (limit 100)
    clock clk_core fast: insertion 209.7 ps (limit 595), skew 43.6 ps (limit 100)
    clock clk_core typical: insertion 251.2 ps (limit 595), skew 40.5 ps (limit 100)
    clock trunk pe_cluster: 98.1% of 3042.5 um on M5 and M6 (at least 95%)
    clock trunk vision_array: 97.6% of 2192.7 um on M6 and M7 (at least 95%)
    starting utilization pe_cluster: 53.5% (25938 cells and macros, 4975.5 um2)
    SLVT share pe_cluster: 2.7% of 31081 cells (2.3% of their area)
    SLVT share vision_array: 1.9% of 31644 cells (1.0% of their area)
    channels vision_array: widest 6.50 um (at most 10 um)
    spare cells of pe_cluster: 627 in 57 clusters, inv 114, nand2 57, nor2 57, andor 57, orand 57, xor2 57, buf 57, flop 114, tie 57
    spare cells of vision_array: 605 in 55 clusters, inv 110, nand2 55, nor2 55, andor 55, orand 55, xor2 55, buf 55, flop 110, tie 55
    PASS: spare cells of pe_cluster
    PASS: spare cells of vision_array
      pairs at most 0.972 um apart, limit 3.0 um
    PASS: every bit of ID has its own tie cell with a partner beside it
    placed standard cells of all levels: 155968
    spare cells of all levels: 3113, counted in the placed standard cells
    placed standard cells against the specification's about 118000: +37968 (+32.2%), spares included
    synthesized standard cells of all levels: 128925

The reset X check ran four benches and passed each; the two ``control
outputs`` lines are their two distinct results. The flat parasitics check
passed at SS, TT and FF. The spare distance check's largest distances per
clock are in the specification (section Spare cells).

``make ir-sensitivity`` ran the top's power and drop checks with each FIFO
SRAM at 1.5 times its power (a partial run, no sign-off):

.. code-block:: text

    PASS  power        5 of 5 items passed, 182 s
    PASS  ir           2 of 2 items passed, 294 s
      drop/VDD 0.88586 % (at most 1.4), 6.2 mV at u_cluster1 (138.396, 113.484)
      drop/VSS 1.0264 % (at most 1.4), 7.19 mV at u_ingress_fifo.u_ram_high.u_macro (246.838, 17.664)
    figures: power_mw=109.09

Hand-off
--------

``make handoff`` ran last in the same ``make signoff``, and every check of
its views passed:

.. code-block:: text

    liberty pe_cluster slow: 1648 values compared, 2 pulse and period arcs left out, 0 failures (tolerance 0.5 ps or 1%)
    liberty pe_cluster typical: 1648 values compared, 2 pulse and period arcs left out, 0 failures (tolerance 0.5 ps or 1%)
    liberty pe_cluster fast: 1648 values compared, 2 pulse and period arcs left out, 0 failures (tolerance 0.5 ps or 1%)
    signoff pe_cluster: 8 worst slacks compared, largest difference 0.00 ps, 0 over 1.0 ps
    liberty vision_array slow: 2159 values compared, 6 pulse and period arcs left out, 0 failures (tolerance 0.5 ps or 1%)
    liberty vision_array typical: 2159 values compared, 6 pulse and period arcs left out, 0 failures (tolerance 0.5 ps or 1%)
    liberty vision_array fast: 2159 values compared, 6 pulse and period arcs left out, 0 failures (tolerance 0.5 ps or 1%)
    signoff vision_array: 8 worst slacks compared, largest difference 0.00 ps, 0 over 1.0 ps
    constraints vision_array func fast: 1085 port slacks compared, largest difference -0.001 ps, 0 failures
    clock trunk pe_cluster clk_core: 71 nets, 98.1% of 3042.5 um on M5 and M6, 371 leaf nets with 5252.4 um, 0 partition clock pins
    clock trunk vision_array clk_core: 30 nets, 97.6% of 2192.7 um on M6 and M7, 301 leaf nets with 5536.7 um, 4 partition clock pins
    clock trunk vision_array clk_pix: 2 nets, 98.4% of 137.1 um on M6 and M7, 17 leaf nets with 334.6 um, 0 partition clock pins
    clock trunk vision_array clk_reg: 2 nets, 98.3% of 58.4 um on M6 and M7, 5 leaf nets with 116.8 um, 0 partition clock pins

Each level's SPEF views are sign-off's extraction of this run, and the
derated reports give sign-off's worst setup and hold slack at every mode at
SS and FF, with no difference at two decimals
(``runs/release-1.3/handoff_*_signoff.log``). The flat derated reports
(``runs/release-1.3/derated_summary.txt``) have no sign-off run to compare
with:

.. code-block:: text

    derated flat_func_slow setup: WNS +67.2 ps      hold: WNS +31.3 ps
    derated flat_func_fast setup: WNS +329.5 ps     hold: WNS +10.2 ps
    derated flat_shift_slow setup: WNS +792.8 ps    hold: WNS +31.3 ps
    derated flat_shift_fast setup: WNS +1007.6 ps   hold: WNS +10.2 ps

Release 1.2's flat derated reports read the same worst func slack (+67.2 ps
setup, +10.2 ps hold). The trunk reports are in ``runs/release-1.3/``.

CI
--

``.ci/run`` from a fresh clone of bceb41b with no HOME set, beside the
release run's project checks, passed in 355 s. The commits after it add
records and documents.

Not run or not checked
----------------------

* The register port's split captures, and the FIFO read side's, are argued
  in design review R37 and not simulated: a cycle-based bench resets every
  flip-flop in one edge.
* Drop runs of 8,192 lines and more (bits 13 to 15 of the count) are not
  simulated; the extra bench runs 4,400.
* The DRC deck ran on its draw of windows (36 of 98 and 130 of 646), and no
  further draws were made on this release's GDS files. The kit has no
  antenna rules, and LVS traces metal and vias to the cells' pins without
  device extraction.
* Crosstalk is not checked: the layout tool's noise cures are off, and no
  sign-off check covers it.
* The ECO trials ran on release 1.2's layouts (run record *eco-trial-1.2*)
  and were not repeated on this release's.
* The cause of the top's 192 further hold buffers was not traced.
