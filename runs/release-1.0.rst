release-1.0: both levels with the release bars, and the hand-off views
======================================================================

Release 1.0 is commit cae0144. It was built by one ``make signoff
SIGNOFF_ARGS=--release SIGNOFF_CORES=6`` in a fresh clone of that commit
with an empty build folder: synthesis, both layouts to GDS, the top's ECO
stage, both whole sign-off runs with the release bars, the scan shift and
reset X checks, the project's checks, the drop run with the FIFO SRAMs at 1.5
times their power, and ``make handoff``. With ``--release`` the sign-off
command compares each level's figures with those that signoff-6 recorded in
runs/signoff.csv, and fails on any open item. The figures below come from
that run unless a line names another. Every figure equals signoff-6's: the
flow repeats exactly at its fixed thread counts, and no file of the RTL, the
constraints or the layout's scripts and settings changed between 7e07933 and
cae0144.

Verdicts
--------

.. code-block:: text

    signoff run signoff/pe_cluster.toml -j 6 --release
    PASS  drc          3 of 3 items passed, 1097 s
    PASS  mutants      2 of 2 items passed, 1106 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_macs_per_cycle=16 bench_cycles=994 synth_cells=25820 die_area_um2=9550.9
      core_area_um2=9306.7 cell_area_um2=4897.2 wire_length_um=1.7837e+05 power_mw=18.661
      period_ns=1.25 setup_slack_ns=0.049502 hold_slack_ns=0.016501 timed_endpoints=18296
      exceptions=4 excepted_endpoints=0
    SIGNOFF PASS pe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/vision_array.toml -j 6 --release
    PASS  mutants      2 of 2 items passed, 2418 s
    PASS  drc          3 of 3 items passed, 3680 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_macs_per_cycle=64 bench_pes_per_cluster=16 bench_cycles=1015 synth_cells=24899
      die_area_um2=61572 core_area_um2=60458 cell_area_um2=5567.3 wire_length_um=3.4884e+05
      power_mw=103.31 period_ns=1.25 setup_slack_ns=0.10417 hold_slack_ns=0.005295
      timed_endpoints=27898 exceptions=15 excepted_endpoints=670 max_delays_ns=1.25
      macs_per_pe_and_cycle=4
    SIGNOFF PASS vision_array: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"release": true`` and list no check as not run. Every
check of the sign-off command passed at both levels; frozen, rebuilt and
faults have nothing listed, the kit has no antenna rules, and the partition
holds no hardened block for the levels check.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - release-1.0
   * - sign-off verdict with the release bars
     - SIGNOFF PASS at both levels
     - PASS, PASS
   * - setup at SS, 0.63 V, 100 C, derated, 1.25 ns
     - 0 ps or more
     - +49.5 ps partition, +104.2 ps top
   * - hold at FF, derated
     - 0 ps or more
     - +16.5 ps partition, +5.3 ps top (``scan_in[15]`` into ``u_cluster1``)
   * - flat timing across both levels, every mode and corner
     - 0 ps or more
     - setup +49.5 ps, hold +13.9 ps
   * - multiply-accumulates per core cycle
     - 64, at least 48
     - 64 (top bench ``workload``)
   * - outline, partition and block
     - 9,600 um2 and 62,000 um2 at most
     - 9,550.9 um2, 61,571.6 um2
   * - placed instances of both levels
     - about 118,000
     - 195,700 standard cells and 11 SRAMs; 128,179 synthesized (open item)
   * - partition cells, synthesized
     - 26,000 planned
     - 25,820
   * - top cells, own logic, synthesized
     - 14,000 planned
     - 24,899 (open item)
   * - clock trunk above the leaf buffers on M5-M6 (partition), M6-M7 (top)
     - 95% or more
     - 97.3% of 2,713 um, 96.7% of 2,340 um
   * - flat core clock insertion, skew, without derates
     - 595 ps, 100 ps
     - 347.3 ps (SS), 58.7 ps (FF) at most
   * - SLVT share of cells
     - 35% at most
     - 3.0% partition, 2.4% top
   * - partition clock skew, latency at SS
     - 30 ps, 300 ps
     - 26.3 ps, 195 ps
   * - static IR drop, partition
     - 0.6%
     - 0.22% ``VDD``, 0.22% ``VSS``
   * - static IR drop, top
     - 1.4%
     - 0.89% ``VDD`` (``u_cluster1``), 0.80% ``VSS`` (``u_cluster3``)
   * - static IR drop, top, FIFO SRAMs at 1.5 times their power
     - 1.4%
     - 0.89% ``VDD``, 1.02% ``VSS`` (``make ir-sensitivity``)
   * - DRC
     - clean
     - 0 markers outside the classes that stock blocks break, in the windows
       that the deck ran on (see Not run)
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
     - 18.7 mW partition, 103.3 mW block

Project checks
--------------

.. code-block:: text

    scan shift of pe_cluster: 8 passed, 0 failed
    scan shift of vision_array: 38 passed, 0 failed
    control outputs: PASS, known at 19644 checks over 5 core, 3 pixel and 2 register resets
    flat timing func slow: setup WNS +49.5 ps, TNS 0.0 ps, hold WNS +38.5 ps, TNS 0.0 ps
    flat timing func fast: setup WNS +298.9 ps, TNS 0.0 ps, hold WNS +13.9 ps, TNS 0.0 ps
    flat timing func typical: setup WNS +226.0 ps, TNS 0.0 ps, hold WNS +26.0 ps, TNS 0.0 ps
    flat timing shift slow: setup WNS +800.8 ps, TNS 0.0 ps, hold WNS +55.6 ps, TNS 0.0 ps
    flat timing shift fast: setup WNS +1028.8 ps, TNS 0.0 ps, hold WNS +16.8 ps, TNS 0.0 ps
    flat timing shift typical: setup WNS +949.0 ps, TNS 0.0 ps, hold WNS +32.5 ps, TNS 0.0 ps
    clock clk_core slow: insertion 347.3 ps (limit 595), skew 51.6 ps (limit 100)
    clock clk_core fast: insertion 229.8 ps (limit 595), skew 58.7 ps (limit 100)
    clock clk_core typical: insertion 272.1 ps (limit 595), skew 56.3 ps (limit 100)
    clock trunk pe_cluster: 97.3% of 2713.3 um on M5 and M6 (at least 95%)
    clock trunk vision_array: 96.7% of 2340.0 um on M6 and M7 (at least 95%)
    SLVT share pe_cluster: 3.0% of 38301 cells (2.4% of their area)
    SLVT share vision_array: 2.4% of 42496 cells (1.5% of their area)
    channels vision_array: widest 6.46 um (at most 10 um)
    placed standard cells of all levels: 195700
    synthesized standard cells of all levels: 128179

``make ir-sensitivity`` ran the top's power and drop checks with 5.9 mW added
to each FIFO SRAM, 1.5 times its 5.8 mW (a partial run, no sign-off):

.. code-block:: text

    PASS  ir           2 of 2 items passed, 524 s
      drop/VDD 0.88757 % (at most 1.4), 6.21 mV at u_cluster1 (138.444, 113.436)
      drop/VSS 1.0199 % (at most 1.4), 7.14 mV at u_ingress_fifo.u_ram_high.u_macro (246.955, 17.664)
    figures: power_mw=109.11

Hand-off
--------

``make handoff`` ran last in the same ``make signoff``, and every check of
its views passed:

.. code-block:: text

    liberty pe_cluster slow: 1648 values compared, 2 pulse and period arcs left out, 0 failures (tolerance 0.5 ps or 1%)
    liberty pe_cluster typical: 1648 values compared, 2 pulse and period arcs left out, 0 failures (tolerance 0.5 ps or 1%)
    liberty pe_cluster fast: 1648 values compared, 2 pulse and period arcs left out, 0 failures (tolerance 0.5 ps or 1%)
    liberty vision_array slow: 2159 values compared, 6 pulse and period arcs left out, 0 failures (tolerance 0.5 ps or 1%)
    liberty vision_array typical: 2159 values compared, 6 pulse and period arcs left out, 0 failures (tolerance 0.5 ps or 1%)
    liberty vision_array fast: 2159 values compared, 6 pulse and period arcs left out, 0 failures (tolerance 0.5 ps or 1%)
    clock trunk pe_cluster clk_core: 70 nets, 97.3% of 2713.3 um on M5 and M6, 282 leaf nets with 4855.3 um, 0 partition clock pins
    clock trunk vision_array clk_core: 31 nets, 96.7% of 2340.0 um on M6 and M7, 285 leaf nets with 5773.3 um, 4 partition clock pins
    clock trunk vision_array clk_pix: 5 nets, 98.6% of 331.6 um on M6 and M7, 16 leaf nets with 297.4 um, 0 partition clock pins
    clock trunk vision_array clk_reg: 2 nets, 98.5% of 28.7 um on M6 and M7, 7 leaf nets with 72.4 um, 0 partition clock pins

The largest difference between a model's arc and the timing run is +0.83 ps
on a 437 ps clock-to-output of the partition at SS (``capture_data[100]``),
and +0.70 ps on a 600 ps one of the top (``scan_out[14]``). The views, by
size:

.. list-table::
   :header-rows: 1

   * - View
     - ``pe_cluster``
     - ``vision_array``
   * - merged GDS
     - 50.4 MB
     - 114.9 MB
   * - LEF abstract
     - 0.1 MB
     - 0.1 MB
   * - Liberty, slow, typical, fast
     - 1.1 MB each
     - 1.5, 1.5 and 1.4 MB
   * - routed netlist, without and with supplies
     - 7.9 MB, 11.1 MB
     - 4.9 MB, 10.7 MB
   * - SPEF, each of three corners
     - 38.6 MB
     - 53.4 MB
   * - SDC, func and shift at each corner (6 files)
     - 0.1 MB each
     - 0.2 MB each

The derated reports use the layout tool's own extraction, one set of RC rules
for every corner, so their slacks differ from the sign-off's by up to 12 ps.
Worst slacks (runs/release-1.0/derated_summary.txt gives every report, and
derated_worst_paths.txt the worst setup and hold paths across the levels in
full):

.. code-block:: text

    derated pe_cluster_func_slow setup: WNS +37.5 ps      hold: WNS +52.0 ps
    derated pe_cluster_func_fast setup: WNS +264.7 ps     hold: WNS +21.3 ps
    derated vision_array_func_slow setup: WNS +103.3 ps   hold: WNS +57.0 ps
    derated vision_array_func_fast setup: WNS +323.8 ps   hold: WNS +19.4 ps
    derated flat_func_slow setup: WNS +37.5 ps            hold: WNS +52.0 ps
    derated flat_func_fast setup: WNS +323.8 ps           hold: WNS +19.4 ps
    derated flat_shift_slow setup: WNS +793.6 ps          hold: WNS +52.0 ps
    derated flat_shift_fast setup: WNS +1025.8 ps         hold: WNS +19.4 ps

The trunk reports are in runs/release-1.0/ as written.

Extra DRC draws
---------------

The sign-off command's DRC runs the kit's deck on a draw of windows: 36 of the
partition's 98 and 130 of the top's 646 in the release run. After it, on the
same GDS files, ``signoff run --only drc --seed N`` drew other windows:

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
     - ``--seed 2``, ``3``, ``4``
     - 36 of 98 each
     - pass, pass, pass
   * - ``vision_array``
     - release run
     - 130 of 646
     - pass, 0 markers outside the stock classes
   * - ``vision_array``
     - ``--seed 2``, ``3``, ``4``
     - 130 of 646 each
     - pass, pass, pass

These partial runs are no sign-off and add to the release run only the
windows that they drew. Together, counted afterwards with ``make drc-windows``
on the four draws of each level, they took 76 of the partition's 98 windows
and 227 of the top's 646. The other windows were not checked.

Not run
-------

* DRC ran on the windows named above only, as the sign-off command draws
  them. The kit's decks have no antenna rules.
* LVS: the kit has no device-level LVS deck. The sign-off command traced the
  GDS's metal and vias to the cells' pins at both levels, took the SRAMs as
  black boxes with their LEF pins, and did not look inside ``pe_cluster``
  at the top.
* The partition's comparison of RTL and final netlist is no full proof: 226
  of its 13,513 compare points rest on 20,000 random cycles. Both levels'
  equivalence checks hold ``scan_en`` at 0 and leave the scan outputs out,
  as the command's notes say. The project's scan check shifted through every
  chain of both levels (above); equivalence with ``scan_en`` at 1 was not
  checked.
* The partition's control mutants: 94 drawn mutants were set aside by the
  command's rule, without proof, and drawn again, since each changes only a
  RAM's idle pins, unused reads, the order of words or scan mode.
* Timing and power of the SRAMs rest on their abstract and typical-only
  views, and are estimates; power leaves glitches out.
* The flat parasitics check (``make check-flat-parasitics``) came after
  cae0144 and is not part of this run's ``make signoff``; it ran afterwards from
  commit f32b9ab on this run's sign-off files, and passed at SS, TT and FF:
  4,220 sampled nets inside the top and 3,929 inside each partition read
  their SPEF totals, and all 1,558 nets across a partition's edge lie
  between the top's part and the sum of the parts.
* No second release run was made, so the repeatability of this one rests on
  the record comparison with signoff-6.
