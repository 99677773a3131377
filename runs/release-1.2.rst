release-1.2: spare cells, a metal-programmable revision and a proved metal-only ECO stage
=========================================================================================

Release 1.2 is commit 98508ec. It was built by one ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_CORES=14`` in a fresh clone of that commit
with an empty build folder, started at 19:05 UTC on 21 December 2026 and
ended at 22:53 UTC (229 minutes, exit 0): synthesis, both layouts to GDS at
the pinned 8 threads, the top's ECO stage, both whole sign-off runs with the
release bars, the scan shift, reset X and revision checks, the project's
checks, the drop run with the FIFO SRAMs at 1.5 times their power, and
``make handoff``. With ``--release`` the sign-off command compares each
level's main figures with those that the recording run signoff-8 wrote to
runs/signoff.csv, within 2% (a slack within 2% of the period), and fails on
any open item. The figures below come from this run unless a line names
another.

The partition's layout is byte for byte signoff-8's: its final DEF equals
the one that signoff-8 signed off, and its sign-off figures equal
signoff-8's. The top's layout changed after signoff-8 with the two fixes
below, and its figures moved within the record check's bounds (setup
+130.5 ps against signoff-8's +109.6 ps, hold +11.0 ps against +1.0 ps).
A working build of the same commit, made before this run, gave final DEF
files equal to this run's; the buffer classes and the unit counts in
``runs/release-1.2/`` come from it.

Changes after signoff-8
-----------------------

Two faults of signoff-8's layouts were traced and fixed before this run,
each with a row in the design review:

* The spare distance check failed at the top: legalization had split a
  cluster centred over the ingress FIFO's two SRAMs to both sides of them,
  24 um apart, and a ``clk_pix`` register lay 24.8 um from five kinds of
  spare gate. A cluster's centre now keeps its footprint 1 um clear of every
  macro, partition and placement blockage, and a register that no open
  centre reaches on the grid over the registers gets the grid's points
  beyond it (commit 4fe33b7, R34). The partition's layout did not change.
* A first release run, of commit 4fe33b7, passed the partition (SIGNOFF
  PASS, 30 passed, record 16 of 16) and failed the top's electrical check:
  the net from a repair buffer to ``u_cluster3/test_mode`` read 139.2 ps of
  slew at SS against 120 ps, and the repair buffer's output 123.4 ps. Every
  other group of the top that had finished passed; the run was stopped
  during the top's DRC. The functional constraints hold ``test_mode``
  constant, so the timer gave its tree no slew, and its global route met the
  limit where detailed routing went round the FIFO SRAMs. The repair after
  global routing now lifts ``test_mode``'s case analysis as it did
  ``scan_en``'s (commit 2edb411), and the top's ECO stage repairs slew and
  capacitance on the routed extraction with both inputs' case analysis
  lifted, legalizes the new and resized cells with every other cell locked,
  and routes their nets again (commit 98508ec, R35). In this release it
  added 3 buffers and resized 3 cells on 7 nets.

Verdicts
--------

.. code-block:: text

    signoff run signoff/pe_cluster.toml -j 14 --release
    PASS  electrical   19 of 19 items passed, 270 s
    PASS  slack        36 of 36 items passed, 279 s
    PASS  mutants      2 of 2 items passed, 255 s
    PASS  drc          3 of 3 items passed, 797 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       8 of 8 items passed, 148 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_macs_per_cycle=16 bench_cycles=994 synth_cells=25937 die_area_um2=9540.1
      core_area_um2=9306.7 cell_area_um2=4435 wire_length_um=1.9589e+05 power_mw=18.619
      period_ns=1.25 setup_slack_ns=0.068144 hold_slack_ns=0.008348 timed_endpoints=18780
      exceptions=4 excepted_endpoints=0
    SIGNOFF PASS pe_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    signoff run signoff/vision_array.toml -j 14 --release
    PASS  electrical   19 of 19 items passed, 349 s
    PASS  slack        42 of 42 items passed, 362 s
    PASS  mutants      2 of 2 items passed, 846 s
    PASS  drc          3 of 3 items passed, 2194 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_macs_per_cycle=64 bench_pes_per_cluster=16 bench_cycles=1015 synth_cells=24904
      die_area_um2=61542 core_area_um2=60428 cell_area_um2=4726.5 wire_length_um=3.3159e+05
      power_mw=103.25 period_ns=1.25 setup_slack_ns=0.13053 hold_slack_ns=0.010971
      timed_endpoints=28110 exceptions=15 excepted_endpoints=670 max_delays_ns=1.25
      macs_per_pe_and_cycle=4
    SIGNOFF PASS vision_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"release": true`` and list no check as not run. Every
check of the sign-off command passed at both levels (the lines above are an
excerpt; the partition's 30 and the top's 30 passed checks include lock,
design, bench, coverage, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, lvs, corners, parasitics,
clocks, sdc, constrained and exceptions). The partition's faults check
planted its eight shift-control faults and the testbench caught each; the
top has none listed. The kit has no antenna rules, and the partition holds
no hardened block for the levels check. The record check compared 16
figures of the partition and 19 of the top with signoff-8's: the
partition's equal them, and the top's lie within the check's bounds.

The worst paths at sign-off:

.. code-block:: text

    pe_cluster setup/func/SS   +68.1 ps  gen_group[3].gen_pe[2].u_pe.ex2_rdacc_low to ...u_pe.acc[22]/D
    pe_cluster hold/func/FF     +8.3 ps  scan_in[5] to u_line_store.gen_macro[1].half0[78]/SI
    vision_array setup/func/SS +130.5 ps egress_ready to u_egress_packer.egress_keep[10]/D
    vision_array hold/func/FF   +11.0 ps u_egress_packer.store_data[1107]/QN to store_data[595]/SI
    pe_cluster ir  VDD 0.22 %, VSS 0.22 %  (at most 0.6 %)
    vision_array ir  VDD 0.89 % at u_cluster1, VSS 0.80 % at u_cluster3  (at most 1.4 %)
    pe_cluster coverage  lines 225 of 225, branches 118 of 118
    vision_array coverage  lines 771 of 772, branches 466 of 467 (rtl/csr.v:140, the ID read)
    mutants  30 of 30 and 20 of 20 at both levels

The top's coverage in this run counts its own testbench only, since the
sign-off command leaves extra benches out at a release: the one line and
branch left are the read of ``ID``, which the revision testbench covers (see
Project checks). The DRC deck ran on 36 of the partition's 98 windows and
130 of the top's 646, with 0 markers outside the classes that stock blocks
break (23,463 and 171,838 markers in those, not judged).

Release 1.2 against release 1.1
-------------------------------

The issue's bars are in the last column. Release 1.1's figures come from its
run record (*release-1.1*); release 1.2's buffer and cell counts from ``make
classify-buffers`` and ``make count-units`` on the working build whose DEF
files equal this run's (``runs/release-1.2/buffer_classes.txt`` and
``units.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - release 1.2
     - Change
     - Bar
   * - sign-off verdict, release bars
     - PASS, PASS
     - PASS, PASS
     -
     - PASS at both levels
   * - setup slack at SS, partition
     - +66.4 ps
     - +68.1 ps
     - +1.7 ps
     - falls by 10 ps at most, stays positive
   * - hold slack at FF, partition
     - +9.2 ps
     - +8.3 ps
     - -0.9 ps
     - falls by 10 ps at most, stays positive
   * - setup slack at SS, top
     - +115.8 ps
     - +130.5 ps
     - +14.7 ps
     - falls by 10 ps at most, stays positive
   * - hold slack at FF, top
     - +4.3 ps
     - +11.0 ps
     - +6.7 ps
     - falls by 10 ps at most, stays positive
   * - flat setup slack, every mode and corner (project check)
     - +66.4 ps
     - +68.1 ps
     - +1.7 ps
     - falls by 10 ps at most, stays positive
   * - flat hold slack, every mode and corner (project check)
     - +9.2 ps
     - +10.1 ps
     - +0.9 ps
     - falls by 10 ps at most, stays positive
   * - power on the workload, partition
     - 18.50 mW
     - 18.62 mW
     - +0.6%
     - 18.87 mW at most (+2%)
   * - power on the workload, block
     - 102.66 mW
     - 103.25 mW
     - +0.6%
     - 104.71 mW at most (+2%)
   * - cell area, partition
     - 4,337.0 um2
     - 4,435.0 um2, of it 83.1 um2 (1.9%) spare cells
     - +2.3%
     -
   * - cell area, top's own level
     - 4,652.0 um2
     - 4,726.5 um2, of it 77.3 um2 (1.6%) spare cells
     - +1.6%
     -
   * - hold buffers, partition
     - 1,620
     - 1,688
     - +4.2%
     - 1,700 at most
   * - hold buffers, top's own level
     - 722
     - 747
     - +3.5%
     - 1,870 at most
   * - repair buffers, partition
     - 2,789
     - 2,894
     - +3.8%
     - within 5% (2,928 at most)
   * - repair buffers, top's own level
     - 5,091
     - 5,053
     - -0.7%
     - within 5% (5,346 at most)
   * - spare cells, partition
     - none
     - 627 of 31,081 placed (2.02%), 57 clusters
     -
     - 1.5% to 3%
   * - spare cells, top's own level
     - none
     - 583 of 31,262 placed (1.86%), 53 clusters
     -
     - 1.5% to 3%
   * - largest distance from a register to a spare flip-flop and to a spare
       gate of each kind
     -
     - 10.40 and 11.48 um partition, 11.34 and 12.43 um top
     -
     - 15 um at most
   * - placed standard cells of all levels
     - 151,567
     - 155,586, of them 3,091 spare cells
     - +2.7%
     - reported against about 118,000 (+31.9%)
   * - synthesized cells of all levels
     - 128,647
     - 128,652
     - +5 (the revision register)
     -
   * - die, partition and block
     - 9,540.1 um2, 61,541.6 um2
     - 9,540.1 um2, 61,541.6 um2
     -
     - 9,600 and 62,000 um2 at most
   * - static drop, top
     - 0.88% ``VDD``, 0.79% ``VSS``
     - 0.89% ``VDD``, 0.80% ``VSS``
     -
     - 1.4% at most
   * - mutants caught, both levels
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     -
     - 26 of 30, 14 of 20

Project checks
--------------

After the two sign-off runs the checks of ``make signoff`` ran in the same
make. The scan shift check passed through every chain, with the spare
flip-flops on them, and the reset X check and the revision testbench on the
final netlists passed:

.. code-block:: text

    pe_cluster: 8 chains, 4572 scan flip-flops
    scan shift of pe_cluster: 8 passed, 0 failed
    vision_array: 38 chains, 6397 scan flip-flops at the top and 4572 in each of 4 partitions
    scan shift of vision_array: 38 passed, 0 failed
    control outputs: PASS, known at 17858 checks over 5 core, 3 pixel and 2 register resets
    control outputs: PASS, known at 19644 checks over 5 core, 3 pixel and 2 register resets
    ID testbench on the final design
    ID bench: 29 reads passed
    BENCH PASS
    flat timing func slow: setup WNS +68.1 ps, TNS 0.0 ps, hold WNS +31.3 ps, TNS 0.0 ps
    flat timing func fast: setup WNS +325.3 ps, TNS 0.0 ps, hold WNS +10.1 ps, TNS 0.0 ps
    flat timing func typical: setup WNS +259.3 ps, TNS 0.0 ps, hold WNS +17.5 ps, TNS 0.0 ps
    flat timing shift slow: setup WNS +895.3 ps, TNS 0.0 ps, hold WNS +32.4 ps, TNS 0.0 ps
    flat timing shift fast: setup WNS +1075.3 ps, TNS 0.0 ps, hold WNS +11.0 ps, TNS 0.0 ps
    flat timing shift typical: setup WNS +1011.8 ps, TNS 0.0 ps, hold WNS +18.8 ps, TNS 0.0 ps
    clock clk_core slow: insertion 326.6 ps (limit 595), skew 38.1 ps (limit 100)
    clock clk_core fast: insertion 210.5 ps (limit 595), skew 37.2 ps (limit 100)
    clock clk_core typical: insertion 252.1 ps (limit 595), skew 33.7 ps (limit 100)
    clock trunk pe_cluster: 98.1% of 3042.5 um on M5 and M6 (at least 95%)
    clock trunk vision_array: 97.3% of 2289.0 um on M6 and M7 (at least 95%)
    starting utilization pe_cluster: 53.5% (25938 cells and macros, 4975.5 um2)
    SLVT share pe_cluster: 2.7% of 31081 cells (2.3% of their area)
    SLVT share vision_array: 1.9% of 31262 cells (1.1% of their area)
    channels vision_array: widest 6.50 um (at most 10 um)
    spare cells of pe_cluster: 627 in 57 clusters, inv 114, nand2 57, nor2 57, andor 57, orand 57, xor2 57, buf 57, flop 114, tie 57
    spare cells of vision_array: 583 in 53 clusters, inv 106, nand2 53, nor2 53, andor 53, orand 53, xor2 53, buf 53, flop 106, tie 53
    PASS: spare cells of pe_cluster
    PASS: spare cells of vision_array
      pairs at most 1.483 um apart, limit 3.0 um
    PASS: every bit of ID has its own tie cell with a partner beside it
    placed standard cells of all levels: 155586
    spare cells of all levels: 3091, counted in the placed standard cells
    placed standard cells against the specification's about 118000: +37586 (+31.9%), spares included
    synthesized standard cells of all levels: 128652

The reset X check ran four benches and passed each; the two ``control
outputs`` lines are their two distinct results. The flat parasitics check
passed at SS, TT and FF. The spare distance check's largest distances per
clock are in the specification (section Spare cells); at the top they are
11.34 um to a spare flip-flop and 12.43 um to a spare gate (``buf``), within
15 um.

``make ir-sensitivity`` ran the top's power and drop checks with each FIFO
SRAM at 1.5 times its power (a partial run, no sign-off):

.. code-block:: text

    PASS  power        5 of 5 items passed, 318 s
    PASS  ir           2 of 2 items passed, 546 s
      drop/VDD 0.88543 % (at most 1.4), 6.2 mV at u_cluster1 (138.396, 113.484)
      drop/VSS 1.0451 % (at most 1.4), 7.32 mV at u_ingress_fifo.u_ram_high.u_macro (246.838, 17.664)
    figures: power_mw=109.05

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
    clock trunk vision_array clk_core: 34 nets, 97.3% of 2289.0 um on M6 and M7, 297 leaf nets with 5539.4 um, 4 partition clock pins
    clock trunk vision_array clk_pix: 3 nets, 98.4% of 195.5 um on M6 and M7, 15 leaf nets with 334.5 um, 0 partition clock pins
    clock trunk vision_array clk_reg: 2 nets, 98.5% of 42.8 um on M6 and M7, 5 leaf nets with 126.2 um, 0 partition clock pins

Each level's SPEF views are sign-off's extraction of this run, and the
derated reports give sign-off's worst setup and hold slack at every mode at
SS and FF, with no difference at two decimals
(``runs/release-1.2/handoff_*_signoff.log``). The flat derated reports
(``runs/release-1.2/derated_summary.txt``) have no sign-off run to compare
with:

.. code-block:: text

    derated flat_func_slow setup: WNS +67.2 ps      hold: WNS +31.3 ps
    derated flat_func_fast setup: WNS +338.6 ps     hold: WNS +10.2 ps
    derated flat_shift_slow setup: WNS +889.1 ps    hold: WNS +31.3 ps
    derated flat_shift_fast setup: WNS +1072.4 ps   hold: WNS +10.2 ps

Against release 1.1's flat derated reports (+66.0 ps setup, +4.3 ps hold),
setup is 1.2 ps and hold 5.9 ps better. The trunk reports are in
``runs/release-1.2/``.

ECO trials
----------

The proving trials of the ECO stage are in run record *eco-trial-1.2*. The
partition's trial ran on signoff-8's partition, which is byte for byte this
release's. The top's trial ran first on signoff-8's top and was repeated on
this release's top layout with the sign-off groups frozen, electrical,
slack, equiv, rtl, bench, routing and lvs and the revision testbench, each
of which passed; its DRC group and its flat checks ran on signoff-8's top
only.

Release 1.1 still builds
------------------------

A fresh clone of commit 21f7312 ran ``make final-vision_array`` at its own
default of 4 threads in 35 minutes on 21 December 2026, beside this work.
``make count-instances`` there gave release 1.1's counts:

.. code-block:: text

    level          copies  standard  of them flops  buffers  SRAMs    fill   taps  synthesized
    pe_cluster          4     30255           4458    10604      2   31233   1437        25937
    vision_array        1     30547           6310    13200      3   60243   6627        24899
    placed standard cells of all levels: 151567
    synthesized standard cells of all levels: 128647

The DEF files of release 1.1's run were not kept on this machine, so the
layouts were compared by these counts, not file by file, and that clone's
sign-off was not run.

CI
--

``.ci/run`` from a fresh clone of 4fe33b7 with an empty HOME and the locked
testbench passed in 887 s, beside other runs. The commits after it change
the global route's and the top's ECO stage's scripts, which CI does not run,
and the ECO stage's make rules, records and documents.

Not run or not checked
----------------------

* The recording run signoff-8 was made on layouts of commit 894aa69. The
  partition's layout has not changed since; the top's has (R34, R35), and
  no new recording run was made for it: the record check compared the
  top's figures with signoff-8's within its 2% bounds, and
  runs/signoff.csv still holds signoff-8's figures.
* The DRC deck ran on its draw of windows (36 of 98 and 130 of 646), and no
  further draws were made on this release's GDS files. The kit has no
  antenna rules, and LVS traces metal and vias to the cells' pins without
  device extraction.
* Crosstalk is not checked: the layout tool's noise cures are off, and no
  sign-off check covers it.
* The top's testbench alone leaves the read of ``ID`` uncovered at a
  release (771 of 772 lines); the revision testbench covers it and ran on
  the final netlists.
* The top's ECO trial on this release's layout did not run the DRC group
  or the flat checks (above).
* The ECO stage's routed repair at the top repairs no hold after it; the
  sign-off hold check passed after it (+11.0 ps).
