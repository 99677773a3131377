release-1.1: both levels with the release bars, buffers cut at their causes
===========================================================================

Release 1.1 is commit 21f7312. It was built by one ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_CORES=11`` in a fresh clone of that commit
with an empty build folder, started at 03:08 UTC on 21 December 2026 and
ended at 07:09 UTC (241 minutes): synthesis, both layouts to GDS at 4
threads, the top's ECO stage, both whole sign-off runs with the release bars,
the scan shift and reset X checks, the project's checks, the drop run with
the FIFO SRAMs at 1.5 times their power, and ``make handoff``. With
``--release`` the sign-off command compares each level's figures with those
that the recording run signoff-7 wrote to runs/signoff.csv, and fails on any
open item. The figures below come from this run unless a line names another.

Every figure equals signoff-7's. The final DEF files of both levels are
byte for byte those of signoff-7's working build, and the GDS files differ
only in their time stamps (compared cell by cell with KLayout's layout
comparison). The commits between a62acd3, whose layouts signoff-7 signed off,
and 21f7312 changed documents and the project's floorplan check only.

Verdicts
--------

.. code-block:: text

    signoff run signoff/pe_cluster.toml -j 11 --release
    PASS  slack        36 of 36 items passed, 244 s
    PASS  mutants      2 of 2 items passed, 773 s
    PASS  drc          3 of 3 items passed, 828 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_macs_per_cycle=16 bench_cycles=994 synth_cells=25937 die_area_um2=9540.1
      core_area_um2=9306.7 cell_area_um2=4337 wire_length_um=1.8966e+05 power_mw=18.504
      period_ns=1.25 setup_slack_ns=0.066435 hold_slack_ns=0.009232 timed_endpoints=18552
      exceptions=4 excepted_endpoints=0
    SIGNOFF PASS pe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/vision_array.toml -j 11 --release
    PASS  slack        42 of 42 items passed, 316 s
    PASS  mutants      2 of 2 items passed, 862 s
    PASS  drc          3 of 3 items passed, 2535 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_macs_per_cycle=64 bench_pes_per_cluster=16 bench_cycles=1015 synth_cells=24899
      die_area_um2=61542 core_area_um2=60428 cell_area_um2=4652 wire_length_um=3.3297e+05
      power_mw=102.66 period_ns=1.25 setup_slack_ns=0.11578 hold_slack_ns=0.004276
      timed_endpoints=27898 exceptions=15 excepted_endpoints=670 max_delays_ns=1.25
      macs_per_pe_and_cycle=4
    SIGNOFF PASS vision_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"release": true`` and list no check as not run. Every
check of the sign-off command passed at both levels; frozen, rebuilt and
faults have nothing listed, the kit has no antenna rules, and the partition
holds no hardened block for the levels check. The record check compared 16
figures of the partition and 19 of the top with signoff-7's, and each was
equal.

Release 1.1 against release 1.0
-------------------------------

The issue's bars are in the last column. Release 1.0's figures come from its
run record (*release-1.0*) and its buffer classification
(``runs/release-1.0/buffer_classes.txt``); release 1.1's buffer figures from
``make classify-buffers`` on this run's build (``runs/release-1.1/buffer_classes.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - release 1.1
     - Change
     - Bar
   * - sign-off verdict, release bars
     - PASS, PASS
     - PASS, PASS
     -
     - PASS at both levels
   * - hold buffers, partition
     - 6,796
     - 1,620
     - -76.2%
     - 1,700 at most
   * - hold buffers, top's own level
     - 7,484
     - 722
     - -90.4%
     - 1,870 at most
   * - repair buffers, partition
     - 6,562
     - 2,789
     - -57.5%
     - a quarter fewer
   * - repair buffers, top's own level
     - 10,306
     - 5,091
     - -50.6%
     - a quarter fewer
   * - placed standard cells, partition (each of 4)
     - 38,301
     - 30,255
     - -21.0%
     -
   * - placed standard cells, top's own level
     - 42,496
     - 30,547
     - -28.1%
     -
   * - placed standard cells of all levels
     - 195,700
     - 151,567
     - -22.6%
     - reported against about 118,000
   * - synthesized cells of all levels
     - 128,179
     - 128,647
     - +0.4%
     -
   * - power on the workload, partition
     - 18.66 mW
     - 18.50 mW
     - -0.8%
     - below 18.66 mW
   * - power on the workload, block
     - 103.3 mW
     - 102.66 mW
     - -0.6%
     - below 103.3 mW
   * - cell area, partition
     - 4,897.2 um2
     - 4,337.0 um2
     - -11.4%
     -
   * - cell area, top's own level
     - 5,567.3 um2
     - 4,652.0 um2
     - -16.4%
     -
   * - leakage at sign-off's power corner, partition
     - 0.289 mW
     - 0.290 mW
     - +0.6%
     -
   * - leakage at sign-off's power corner, top's own level
     - 0.424 mW
     - 0.416 mW
     - -1.8%
     -
   * - setup slack at SS, partition
     - +49.5 ps
     - +66.4 ps
     - +16.9 ps
     - falls by 10 ps at most, stays positive
   * - hold slack at FF, partition
     - +16.5 ps
     - +9.2 ps
     - -7.3 ps
     - falls by 10 ps at most, stays positive
   * - setup slack at SS, top
     - +104.2 ps
     - +115.8 ps
     - +11.6 ps
     - falls by 10 ps at most, stays positive
   * - hold slack at FF, top
     - +5.3 ps
     - +4.3 ps
     - -1.0 ps
     - falls by 10 ps at most, stays positive
   * - flat setup slack, every mode and corner
     - +49.5 ps
     - +66.4 ps
     - +16.9 ps
     - falls by 10 ps at most, stays positive
   * - flat hold slack, every mode and corner
     - +13.9 ps
     - +9.2 ps
     - -4.7 ps
     - falls by 10 ps at most, stays positive
   * - die, partition and block
     - 9,550.9 um2, 61,571.6 um2
     - 9,540.1 um2, 61,541.6 um2
     -
     - 9,600 um2 and 62,000 um2 at most
   * - hand-off derated reports against sign-off
     - up to 12 ps apart
     - 0.00 ps at both levels
     -
     - within 1 ps

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - release-1.1
   * - sign-off verdict with the release bars
     - SIGNOFF PASS at both levels
     - PASS, PASS
   * - setup at SS, 0.63 V, 100 C, derated, 1.25 ns
     - 0 ps or more
     - +66.4 ps partition, +115.8 ps top
   * - hold at FF, derated
     - 0 ps or more
     - +9.2 ps partition (``stage2_data[116]`` into the line store), +4.3 ps
       top (``scan_in[10]`` into ``u_cluster1``)
   * - flat timing across both levels, every mode and corner
     - 0 ps or more
     - setup +66.4 ps, hold +9.2 ps
   * - multiply-accumulates per core cycle
     - 64, at least 48
     - 64 (top bench ``workload``)
   * - outline, partition and block
     - 9,600 um2 and 62,000 um2 at most
     - 9,540.1 um2 (69.3 x 137.6 um), 61,541.6 um2 (332.3 x 185.2 um)
   * - placed instances of both levels
     - about 118,000
     - 151,567 standard cells and 11 SRAMs; 128,647 synthesized (open item)
   * - partition cells, synthesized
     - 26,000 planned
     - 25,937
   * - top cells, own logic, synthesized
     - 14,000 planned
     - 24,899 (open item)
   * - clock trunk above the leaf buffers on M5-M6 (partition), M6-M7 (top)
     - 95% or more
     - 97.6% of 2,976 um partition, 97.1% of 2,343 um top
   * - flat core clock insertion, skew, without derates
     - 595 ps, 100 ps
     - 326.0 ps (SS), 42.0 ps (FF) at most
   * - SLVT share of cells
     - 35% at most
     - 4.0% partition, 1.8% top
   * - partition clock skew, latency at SS
     - 30 ps, 300 ps
     - 24.4 ps, 197.5 ps
   * - static IR drop, partition
     - 0.6%
     - 0.22% ``VDD``, 0.22% ``VSS``
   * - static IR drop, top
     - 1.4%
     - 0.88% ``VDD`` (``u_cluster1``), 0.79% ``VSS`` (``u_cluster3``)
   * - static IR drop, top, FIFO SRAMs at 1.5 times their power
     - 1.4%
     - 0.88% ``VDD``, 1.04% ``VSS`` at the east FIFO SRAM (``make ir-sensitivity``)
   * - DRC
     - clean
     - 0 markers outside the classes that stock blocks break, in the windows
       that the deck ran on (see Extra DRC draws and Not run)
   * - LVS
     - clean
     - passes at both levels; metal and vias traced to the cells' pins, no
       device extraction (see Not run)
   * - line and branch coverage of the RTL
     - 90%
     - 100%, 100% at both levels
   * - mutants caught
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 20 of 20 at both levels
   * - power on the workload, estimate
     -
     - 18.50 mW partition, 102.66 mW block

Project checks
--------------

.. code-block:: text

    scan shift of pe_cluster: 8 passed, 0 failed
    scan shift of vision_array: 38 passed, 0 failed
    control outputs: PASS, known at 17858 checks over 5 core, 3 pixel and 2 register resets
    control outputs: PASS, known at 19644 checks over 5 core, 3 pixel and 2 register resets
    flat timing func slow: setup WNS +66.4 ps, TNS 0.0 ps, hold WNS +22.1 ps, TNS 0.0 ps
    flat timing func fast: setup WNS +301.7 ps, TNS 0.0 ps, hold WNS +9.2 ps, TNS 0.0 ps
    flat timing func typical: setup WNS +235.4 ps, TNS 0.0 ps, hold WNS +14.4 ps, TNS 0.0 ps
    flat timing shift slow: setup WNS +902.4 ps, TNS 0.0 ps, hold WNS +27.2 ps, TNS 0.0 ps
    flat timing shift fast: setup WNS +1081.2 ps, TNS 0.0 ps, hold WNS +10.3 ps, TNS 0.0 ps
    flat timing shift typical: setup WNS +1018.2 ps, TNS 0.0 ps, hold WNS +19.0 ps, TNS 0.0 ps
    clock clk_core slow: insertion 326.0 ps (limit 595), skew 32.7 ps (limit 100)
    clock clk_core fast: insertion 211.3 ps (limit 595), skew 42.0 ps (limit 100)
    clock clk_core typical: insertion 252.4 ps (limit 595), skew 38.4 ps (limit 100)
    clock trunk pe_cluster: 97.6% of 2975.6 um on M5 and M6 (at least 95%)
    clock trunk vision_array: 97.1% of 2343.2 um on M6 and M7 (at least 95%)
    starting utilization pe_cluster: 53.5% (25938 cells and macros, 4975.5 um2)
    SLVT share pe_cluster: 4.0% of 30255 cells (3.4% of their area)
    SLVT share vision_array: 1.8% of 30547 cells (1.0% of their area)
    channels vision_array: widest 6.50 um (at most 10 um)
    placed standard cells of all levels: 151567
    synthesized standard cells of all levels: 128647

The reset X check ran four benches and passed each; the two ``control
outputs`` lines above are their two distinct results, each printed twice. The
flat parasitics check passed at SS, TT and FF.
``make ir-sensitivity`` ran the top's power and drop checks with 5.9 mW added
to each FIFO SRAM, 1.5 times its 5.8 mW (a partial run, no sign-off):

.. code-block:: text

    PASS  ir           2 of 2 items passed, 664 s
      drop/VDD 0.87986 % (at most 1.4), 6.16 mV at u_cluster1 (138.396, 113.484)
      drop/VSS 1.0434 % (at most 1.4), 7.3 mV at u_ingress_fifo.u_ram_high.u_macro (246.838, 17.664)
    figures: power_mw=108.46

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
    clock trunk pe_cluster clk_core: 73 nets, 97.6% of 2975.6 um on M5 and M6, 335 leaf nets with 5154.3 um, 0 partition clock pins
    clock trunk vision_array clk_core: 38 nets, 97.1% of 2343.2 um on M6 and M7, 285 leaf nets with 5364.8 um, 4 partition clock pins
    clock trunk vision_array clk_pix: 5 nets, 98.9% of 292.2 um on M6 and M7, 17 leaf nets with 422.6 um, 0 partition clock pins
    clock trunk vision_array clk_reg: 2 nets, 98.5% of 60.6 um on M6 and M7, 8 leaf nets with 106.8 um, 0 partition clock pins

The largest difference between a model's arc and the timing run is +0.86 ps
on a 474 ps clock-to-output of the partition at SS (``capture_data[18]``),
and +0.84 ps on a 423 ps one of the top at TT (``exchange_west_out[15]``).
Each level's SPEF views are sign-off's extraction of this run, and the
derated reports, timed as sign-off times, give sign-off's worst setup and hold
slack at every mode at SS and FF, with no difference at two decimals
(``runs/release-1.1/handoff_*_signoff.log``; release 1.0's reports, on the
layout tool's extraction, were up to 12 ps apart). Worst slacks
(``runs/release-1.1/derated_summary.txt`` gives every report, and
``derated_worst_paths.txt`` the worst setup and hold paths across the levels
in full):

.. code-block:: text

    derated pe_cluster_func_slow setup: WNS +66.4 ps      hold: WNS +22.1 ps
    derated pe_cluster_func_fast setup: WNS +259.3 ps     hold: WNS +9.2 ps
    derated vision_array_func_slow setup: WNS +115.8 ps   hold: WNS +27.2 ps
    derated vision_array_func_fast setup: WNS +321.8 ps   hold: WNS +4.3 ps
    derated flat_func_slow setup: WNS +66.0 ps            hold: WNS +22.0 ps
    derated flat_func_fast setup: WNS +321.7 ps           hold: WNS +4.3 ps
    derated flat_shift_slow setup: WNS +895.9 ps          hold: WNS +22.0 ps
    derated flat_shift_fast setup: WNS +1078.2 ps         hold: WNS +4.3 ps

The flat derated reports have no sign-off run to compare with; their worst
hold, +4.3 ps, is the top's path from ``scan_in[10]`` into ``u_cluster1``,
as at the top's own sign-off. The views, by size:

.. list-table::
   :header-rows: 1

   * - View
     - ``pe_cluster``
     - ``vision_array``
   * - merged GDS
     - 48.7 MB
     - 107.1 MB
   * - LEF abstract
     - 0.1 MB
     - 0.1 MB
   * - Liberty, slow, typical, fast
     - 1.1 MB each
     - 1.5, 1.5 and 1.4 MB
   * - routed netlist, without and with supplies
     - 7.6 MB, 10.7 MB
     - 4.0 MB, 9.3 MB
   * - SPEF, each of three corners
     - 54.5 MB
     - 65.9 MB
   * - SDC, func and shift at each corner (6 files)
     - 0.1 MB each
     - 0.2 MB each

Placed count by unit
--------------------

``make count-units`` (commit 689c0d3, after this release) counts each level's
placed standard cells by RTL unit. A cell that keeps a unit's instance name
belongs to that unit; synthesis leaves most logic cells unnamed, and layout
names its buffers by the step that added them, so each such cell counts for
the unit that most of its loads belong to. It ran on this run's final DEF
files and synthesized netlists (``runs/release-1.1/units.txt``):

.. code-block:: text

    == pe_cluster: 30255 placed standard cells
    unit                                placed  from synthesis   hold  repair  clock
    PE (u_pe)                            26023           23195    597    1939    292
    u_line_store                          2425            1382    787     207     49
    pe_cluster, own registers             1390             727    236     384     43
    (to output ports)                      408             149      0     259      0
    (no load)                                8               0      0       8      0
    u_capture_gate                           1               1      0       0      0
    all units                            30255           25454   1620    2797    384
    347 unnamed cells have loads in more than one unit and count for the unit with most; layout removed 483 cells of synthesis
    note: 0 cells on a loop and 8 without a load
    == vision_array: 30547 placed standard cells
    unit                                placed  from synthesis   hold  repair  clock
    u_egress_packer                      20193           16975    216    2775    227
    u_broadcast                           2460            1575     21     828     36
    u_sequencer                           1866            1693     15     142     16
    u_ingress_fifo                        1661             803    228     604     26
    u_line_writer                         1060             915      7     127     11
    u_instr_link                          1039             603    221     203     12
    (to partition inputs)                  864             623      2     234      5
    u_reg_port                             628             508      7      99     14
    (to output ports)                      452             172      3     277      0
    u_csr                                  292             260      1      26      5
    u_core_reset                             9               5      0       4      0
    u_reg_reset                              7               3      1       3      0
    (no load)                                6               0      0       6      0
    u_pix_reset                              6               3      0       3      0
    vision_array, own registers              4               4      0       0      0
    all units                            30547           24142    722    5331    352
    1271 unnamed cells have loads in more than one unit and count for the unit with most; layout removed 757 cells of synthesis
    note: 0 cells on a loop and 6 without a load

Each partition counts four times and the top once: 151,567 in all. The 64
PEs take 104,092 cells (1,626 each, 1,450 of them from synthesis), the four
line stores 9,700, the partitions' own registers and port logic 7,228, the
egress packer 20,193 and the rest of the top 10,354. The partitions are at
the plan's 26,000 cells in synthesis (25,937), and layout adds 4,318 to each;
the top's own logic synthesizes to 24,899 against 14,000 planned, and the
egress packer alone to 16,975 of the 24,142 that the layout keeps. The repair
column counts every other cell that layout added, gate copies and tie cells
included, so it comes out a little above the buffer classification's repair
buffers (2,797 against 2,789 in the partition, 5,331 against 5,091 at the
top). The cells without a load are tie cells (``TIELOx1``) whose nets
reach nothing, 8 in each partition and 6 at the top, which the layout keeps
at the cost of their area and leakage.

Correlation with sign-off
-------------------------

``make correlate-parasitics`` (commit 19d6cf5, after this release) measured
the flow's estimates and extraction against sign-off on this run's build,
endpoint by endpoint at SS and FF, at both levels with
``CORRELATE_JOBS=3`` (``runs/release-1.1/correlation_vision_array.txt`` and
``correlation_pe_cluster.txt``). The clone that made this run is no longer
on the machine, and sign-off's timing scripts name its folder. The correlation
therefore read the build through links in a folder of its own: the
layouts, sign-off's extraction and endpoint slacks and the partition's
timing views are this run's files, and the two timing scripts of each level
are copies in which the clone's folder is replaced by an export of 21f7312.
The partition's figures equal those of signoff-7's correlation
(``runs/signoff-7/correlation.txt``), whose layout this run repeated byte for
byte. Each case is now also split by the kind of endpoint.

A gap is the flow's slack less sign-off's at one endpoint, so a positive gap
means that the flow reads the endpoint better than sign-off. The rows that
decide the margins are hold at FF and setup at SS, on the global-route
estimate with the kit's rules (the last repair before routing) and on the
layout tool's own extraction of the routed layout (``6_final.spef``, the
extraction that the routed repair works on):

.. list-table::
   :header-rows: 1

   * - Endpoints, check, parasitics
     - Top: mean, p95, max (ps)
     - Partition: mean, p95, max (ps)
   * - standard cells, hold, estimate
     - +0.2, +2.6, +12.0 (12,578)
     - +0.8, +6.3, +17.4 (8,939)
   * - SRAM inputs, hold, estimate
     - +3.7, +10.7, +13.9 (212)
     - -4.9, -0.2, +6.5 (148)
   * - partition inputs, hold, estimate
     - +10.3, +15.8, +20.7 (888)
     -
   * - standard cells, hold, routed
     - +0.1, +1.4, +9.2
     - +0.9, +6.6, +12.8
   * - SRAM inputs, hold, routed
     - +2.6, +5.7, +8.6
     - -6.9, -3.8, -2.4
   * - partition inputs, hold, routed
     - +9.3, +12.9, +15.4
     -
   * - standard cells, setup, estimate
     - -2.5, +12.7, +37.1 (12,597)
     - -4.3, +1.6, +36.2 (8,939)
   * - standard cells, setup, routed
     - -4.4, +3.0, +12.6
     - -4.3, +2.0, +13.1
   * - SRAM and partition inputs, setup, estimate
     - +9.3 and +7.4 at most
     - +4.0 at most

On sign-off's own extraction the layout tool's timer reads no standard cell,
SRAM or partition input of the top more than 0.9 ps better than sign-off.
The output ports read up to 60 ps worse than sign-off at both levels even
there, and never better, which is on the safe side for both checks.

The partition inputs are the only endpoints whose gap is an offset rather
than a spread: 95% of them read at least 1.0 ps better in the estimate than
at sign-off. Sign-off's worst hold of the top, +4.3 ps from ``scan_in[10]``
into ``u_cluster1/scan_in[2]``, lies among them. A path report in the
correlation's timing session of that path at FF (a one-off, on the
global-routed layout with the estimate, and on the final layout with
sign-off's extraction) shows the difference in the capture clock, on the
spine from ``clk_core`` to the partition's clock pin:

.. list-table::
   :header-rows: 1

   * - Stage to ``u_cluster1/clk_core``
     - Estimate (ps)
     - Sign-off's extraction (ps)
   * - ``clock_root`` (``BUFx24``)
     - 18.9
     - 17.6
   * - ``clock_branch_buffer_west`` (``BUFx24``)
     - 24.3
     - 28.0
   * - ``clock_spine_buffer_west`` (``BUFx16f``)
     - 21.7
     - 29.7
   * - wire to the pin
     - 2.7
     - 5.3
   * - arrival at the clock pin
     - 69.9
     - 83.0

The branch and spine stages on M6 and M7 and the wire to the pin take 14.4
ps more in sign-off's extraction and the root buffer 1.3 ps less, while the
data arrives within 2 ps of the estimate's. The fit of
the top's layers to sign-off's extraction gives M6 and M7 1.168 and 1.130
times the platform's capacitance, where the partition's M6 fits at 0.625
times. The routed repair calibrates only registers, so it leaves the
partition inputs at the estimate's reading. The flow's own report after
detailed routing, on the open tool's extraction with the kit's rules, already
names them as the thinnest:

.. code-block:: text

    Routed hold: 6227 of 6300 registers read worse by the kit's rules, by up to 8.1
    Routed hold: worst slack 2.6 by the kit's rules
      2.6 at u_cluster1/scan_in[2]
      3.0 at u_cluster3/scan_in[4]
      3.4 at u_cluster0/exchange_west_in[8]

The specification (section Repair and margins) derives the top's margins
from these figures. No flow setting was changed.

Faults on the shift-control copies
----------------------------------

The partition's sign-off configuration plants a fault in each copy of the
PE's shift controls that the mutant draws of this run did not reach
(commit 1d8fc23, after this release, on RTL and benches equal to 21f7312's).
Each patch under ``tests/faults`` holds one copy stuck at 0 or at 1 in every
PE, and the faults check requires the partition's testbench to fail on it.
``signoff run signoff/pe_cluster.toml --only faults -j 3`` caught all eight:

.. code-block:: text

    signoff run signoff/pe_cluster.toml --only faults -j 3 --out build/signoff/pe_faults
    PASS  faults       8 of 8 items passed, 203 s
    SIGNOFF PARTIAL pe_cluster (not signed off): 1 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - Copy
     - Stuck at 0
     - Stuck at 1
   * - ``ex2_shr_source_low``
     - caught, 7 of 8 runs fail
     - caught, 8 of 8 runs fail
   * - ``ex2_shr_source_high``
     - caught, 8 of 8 runs fail
     - caught, 8 of 8 runs fail
   * - ``ex2_shr_result_high``
     - caught, 8 of 8 runs fail
     - caught, 8 of 8 runs fail
   * - ``ex2_rdacc_low``
     - caught, 7 of 8 runs fail
     - caught, 8 of 8 runs fail

With ``ex2_shr_source_low`` or ``ex2_rdacc_low`` stuck at 0 the workload run
passes and the seven others fail. Every other fault fails all eight runs.
The two copies that the draws reached, ``ex2_shr_result_low`` stuck at 0
and ``ex2_rdacc_high`` stuck at 1, were caught by the run ``resets_any`` of
this release's mutant check.

Extra DRC draws
---------------

The sign-off command's DRC runs the kit's deck on a draw of windows: 36 of the
partition's 98 and 130 of the top's 646 in the release run. On GDS files with
the same content (those of signoff-7's working build, which KLayout's layout
comparison finds identical to this run's, cell by cell), ``signoff run --only
drc --seed N`` drew other windows, 4 threads a run for the partition and 3 or
4 for the top:

.. list-table::
   :header-rows: 1

   * - Level
     - Draw
     - Windows
     - Verdict of the drc check
   * - ``pe_cluster``
     - release run
     - 36 of 98
     - pass, 0 markers outside the stock classes
   * - ``pe_cluster``
     - ``--seed 2`` to ``11``
     - 36 of 98 each
     - pass in each of the ten
   * - ``vision_array``
     - release run
     - 130 of 646
     - pass, 0 markers outside the stock classes
   * - ``vision_array``
     - ``--seed`` 2, 3, 5, 6 and 7
     - 130 of 646 each
     - pass in each of the five

These partial runs are no sign-off and add to the release run only the
windows that they drew. Together, counted afterwards with ``make drc-windows``
on all the draws of each level, they took 89 of the partition's 98 windows
(release 1.0: 76, in four draws) and 298 of the top's 646 (release 1.0:
227, in four draws), as ``runs/release-1.1/drc_windows.txt`` gives draw by
draw. No draw with ``--seed 4`` was made at the top. The other windows were
not checked.

Release 1.0 from its commit
---------------------------

A fresh clone of cae0144 with an empty build folder ran ``make
final-vision_array`` (synthesis, both layouts to GDS and the top's ECO stage)
on 21 December, in 12 minutes at 4 threads. Its final DEF files of both
levels are byte for byte those of the release 1.0 run, and its GDS files
differ from them only in their time stamps (KLayout's layout comparison finds
them identical, and finds release 1.1's partition GDS different). The sign-off
runs, checks and hand-off of release 1.0 were not repeated.

Not run
-------

* DRC ran on the windows named above only, as the sign-off command draws
  them. The kit's decks have no antenna rules.
* LVS: the kit has no device-level LVS deck. The sign-off command traced the
  GDS's metal and vias to the cells' pins at both levels, took the SRAMs as
  black boxes with their LEF pins, and did not look inside ``pe_cluster``
  at the top.
* Crosstalk is not analysed: the layout tool's noise cures are off
  (specification, section Repair and margins), and no sign-off check or
  limit covers it.
* The partition's comparison of the RTL with the synthesized netlist is no
  full proof: 226 of its 13,705 compare points (``ex2_value`` bits of the
  PEs) rest on 64 random runs of 20,000 cycles, which found no difference;
  the final netlist is proved equal to the synthesized one. Both levels'
  comparisons hold ``scan_en`` at 0 and leave the scan outputs out,
  as the command's notes say. The project's scan check shifted through every
  chain of both levels (above); equivalence with ``scan_en`` at 1 was not
  checked.
* The mutant runs drew faults on two of the six copies of the PE's shift
  controls (``ex2_shr_result_low`` and ``ex2_rdacc_high``) and caught both;
  faults on the other four were not drawn. They were planted and caught
  after the release (section Faults on the shift-control copies).
* The partition's control mutants: 94 drawn mutants were set aside by the
  command's rule, without proof, and drawn again, since each changes only a
  RAM's idle pins, unused reads, the order of words or scan mode.
* Timing and power of the SRAMs rest on their abstract and typical-only
  views, and are estimates; power leaves glitches out.
* The release run measured no correlation of the flow's estimates with
  sign-off. It was measured afterwards at both levels on this run's build,
  with copies of sign-off's timing scripts (section Correlation with
  sign-off).
* No second release run of 1.1 was made, so the repeatability of this one
  rests on the record comparison with signoff-7 and on the equal DEF files.
