signoff-9: the record of release 1.3's layouts
==============================================

This run records the sign-off figures of release 1.3 before its release run.
A first release run, one ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_CORES=14`` in a fresh clone of commit 51786df with an empty build
folder, started at 05:22 UTC on 22 December 2026, built both layouts at the
pinned 8 threads and passed the partition's sign-off with the release bars
(SIGNOFF PASS, 30 passed, record 16 of 16). The top's sign-off failed its
record check alone, 29 checks passing:

.. code-block:: text

    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 718, recorded as 670 (within 0.02)
    SIGNOFF FAIL vision_array (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

runs/signoff.csv held signoff-8's figures of release 1.2's layouts. The two
RTL mends of release 1.3 (design review R36 and R37) widen the drop count,
whose crossing from ``clk_pix`` to ``clk_core`` went from 64 to 128 paths,
and change the register port's resets, so the endpoints under the
constraints' exceptions rose from 670 to 718 (+7.2%). The sign-off command
asks for a run with ``--record`` after such a change. The make stopped
there, before the project checks and the hand-off.

That run's mutant draw at the top also left two survivors for the design's
own bench, which at a release is the only bench counted (28 of 30 caught,
93.3%, against a bar of 85%): the line writer's count of numbers left to
skip with bit 12 stuck at 0 in its decrement, and ``reg_rdata``'s reset
synchronizer stuck at released. The extra bench ``tb/vision_array_long_tb.sv``
(commit c5b9953) answers both: a run of 4,400 lines dropped with ``EARLY``
and ``reg_rdata`` after a reset of each side. It fails on each mutant, and
on release 1.2's 8-bit count.

The recording run
-----------------

In the same clone, updated to commit c5b9953 (the extra bench; no RTL,
constraint or layout change after 51786df), the two whole sign-off runs ran
one after the other on the layouts that the first release run had built:

.. code-block:: text

    signoff run signoff/pe_cluster.toml -j 14 --record
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_macs_per_cycle=16 bench_cycles=994 synth_cells=25937 die_area_um2=9540.1 core_area_um2=9306.7
      cell_area_um2=4435 wire_length_um=1.9589e+05 power_mw=18.619 period_ns=1.25 setup_slack_ns=0.068144
      hold_slack_ns=0.008348 timed_endpoints=18780 exceptions=4 excepted_endpoints=0
    SIGNOFF PASS pe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    signoff run signoff/vision_array.toml -j 14 --record
    PASS  mutants      2 of 2 items passed, 352 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_macs_per_cycle=64 bench_pes_per_cluster=16 bench_cycles=1015 synth_cells=25177
      die_area_um2=61542 core_area_um2=60428 cell_area_um2=4802.4 wire_length_um=3.3324e+05
      power_mw=103.29 period_ns=1.25 setup_slack_ns=0.11688 hold_slack_ns=0.011255
      timed_endpoints=28478 exceptions=15 excepted_endpoints=718 max_delays_ns=1.25
      macs_per_pe_and_cycle=4
    SIGNOFF PASS vision_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs wrote runs/signoff.csv, committed in bceb41b. The partition's
figures equal signoff-8's and release 1.2's: its synthesized netlist is the
same file as release 1.2's (compared with a synthesis of commit 98508ec),
and its sign-off figures, wire length included, are equal. The top's
mutants, counted with the extra benches as a run without ``--release``
does, are 30 of 30 and 20 of 20 with no survivor; its coverage is 771 of
771 lines and 469 of 469 branches with them, and 99.9% and 99.8% by its own
bench alone.

The top's worst paths:

.. code-block:: text

    vision_array setup/func/SS +116.9 ps egress_ready to u_egress_packer.queue_level[3]/D
    vision_array hold/func/FF   +11.3 ps u_egress_packer.queue[7][34]/QN to u_egress_packer.queue[7][17]/SI
    vision_array ir  VDD 0.89 % at u_cluster1, VSS 0.80 % at u_cluster3  (at most 1.4 %)

Against release 1.2 the top's setup slack fell from +130.5 to +116.9 ps on
the same input path into the egress packer, its hold rose from +11.0 to
+11.3 ps, its cell area rose from 4,726.5 to 4,802.4 um2 (+1.6%) and its
block power from 103.25 to 103.29 mW. The scan, reset X, flat and hand-off
checks of these layouts are in the release run's record (*release-1.3*).
