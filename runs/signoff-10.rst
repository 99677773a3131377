signoff-10: the top's clock leaves within the 70 ps clock limit
===============================================================

This run records the layouts of commit 28f6106, whose top clock tree keeps
every clock net within the constraints' 70 ps clock limit (design review
R38). It is one ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=14`` in a
worktree of that commit with an empty build folder, started at 04:32 UTC on
24 December 2026 and ended at 06:21 UTC (exit 0), after ``make
final-vision_array`` had built both layouts there at the pinned 8 threads
(04:19 to 04:30 UTC, synthesis at its default 4 threads): both whole sign-off
runs with ``--record``, the scan shift, reset X and revision checks, the
project's checks, the drop run with the FIFO SRAMs at 1.5 times their power,
and ``make handoff``. It is no release run: the release bars were not
applied, and no fresh clone was made. The figures below come from this run
unless a line names another.

What failed
-----------

On a rebuild of commit 85bcaa7's layouts on the same day (release 1.3's
scripts, the layouts at the pinned 8 threads, the partition synthesized at 8
threads instead of its default 4), sign-off's electrical check passed at the
top (19 of 19 items, ``signoff run --only electrical``), but the top's clock
nets broke the constraints' 70 ps clock limit, which that check does not
apply. The project's clock slew check (``make check-clock-slew``, commit
de2da8d) fails on that run's netlist and extraction:

.. code-block:: text

    clock slew vision_array func slow: 7227 clock network pins, worst 80.5 ps at clock_macro_buffer_18205_rclk_1/A, limit 70.0 ps; 290 over
      clock_macro_buffer_18205_rclk_1/A                              80.5 ps
      clkbuf_leaf_20_clock_leaf_13/A                                 80.3 ps
    FAIL: 290 clock network pins over the 70 ps limit
    clock slew vision_array func typical: 7227 clock network pins, worst 70.7 ps at clock_macro_buffer_18209_clk_1/A, limit 70.0 ps; 1 over
    FAIL: 1 clock network pins over the 70 ps limit
    clock slew vision_array func fast: 7227 clock network pins, worst 68.4 ps at clock_macro_buffer_18209_clk_1/A, limit 70.0 ps; 0 over
    PASS

The clock balance had stepped all fourteen of the top's leaf buffers down to
``BUFx8`` to hold the top's registers back to the partitions' latency, and
each then drove its leaf's 21 to 23 tree buffers, and on leaf 13 the clock
buffers of the two FIFO SRAMs' read clocks, with 70 to 82 ps of slew on the
layout's routed extraction. At TT the first buffer of the instruction
store's clock chain, which stood 45 um along the west feed, read 70.7 ps.

What changed
------------

* Commit de2da8d adds the clock slew check to the project's checks.
* Commit 28f6106 changes the top's clock tree: a step of the clock balance
  that leaves a clock net above 63 ps on the estimates is taken back, the
  delay chain below the spine has seven buffers instead of six, and a far
  SRAM clock pin's chain starts beside the leaf buffer that it taps. The
  balance left ten leaf buffers at ``BUFx10`` and four at ``BUFx12f``, with
  the groups within 12.8 ps of their target (16.5 ps before).

The partition's routed DEF and netlist equal those of the old scripts, byte
for byte (a build of commit 85bcaa7 in another worktree), and its sign-off
figures equal release 1.3's, wire length included.

Verdicts
--------

.. code-block:: text

    signoff run signoff/pe_cluster.toml -j 14 --record
    PASS  electrical   19 of 19 items passed, 106 s
    PASS  slack        36 of 36 items passed, 108 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_macs_per_cycle=16 bench_cycles=994 synth_cells=25937 die_area_um2=9540.1
      core_area_um2=9306.7 cell_area_um2=4435 wire_length_um=1.9589e+05 power_mw=18.619
      period_ns=1.25 setup_slack_ns=0.068144 hold_slack_ns=0.008348 timed_endpoints=18780
      exceptions=4 excepted_endpoints=0
    SIGNOFF PASS pe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

    signoff run signoff/vision_array.toml -j 14 --record
    PASS  electrical   19 of 19 items passed, 123 s
    PASS  slack        42 of 42 items passed, 127 s
    PASS  mutants      2 of 2 items passed, 396 s
    PASS  drc          3 of 3 items passed, 865 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: bench_macs_per_cycle=64 bench_pes_per_cluster=16 bench_cycles=1015 synth_cells=25177
      die_area_um2=61542 core_area_um2=60428 cell_area_um2=4798.8 wire_length_um=3.3262e+05
      power_mw=103.29 period_ns=1.25 setup_slack_ns=0.14467 hold_slack_ns=0.005931
      timed_endpoints=28478 exceptions=15 excepted_endpoints=718 max_delays_ns=1.25
      macs_per_pe_and_cycle=4
    SIGNOFF PASS vision_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check of the sign-off command passed at both levels (the lines above
are an excerpt). Both runs wrote runs/signoff.csv. The mutant check, without
``--release``, counts the extra benches too: 30 of 30 and 20 of 20 at each
level. The top's coverage is 771 of 771 lines and 469 of 469 branches with
them. The DRC deck ran on 36 of the partition's 98 windows and 130 of the
top's 646.

The worst paths at sign-off:

.. code-block:: text

    pe_cluster setup/func/SS   +68.1 ps  gen_group[3].gen_pe[2].u_pe.ex2_rdacc_low to ...u_pe.acc[22]/D
    pe_cluster hold/func/FF     +8.3 ps  scan_in[5] to u_line_store.gen_macro[1].half0[78]/SI
    vision_array setup/func/SS +144.7 ps instr_valid to u_instr_link.skid_words[75]/D
    vision_array hold/func/FF    +5.9 ps instr_valid to u_instr_link.write_slot[0]/D
    vision_array hold/func/SS   +30.3 ps pixel_data[41] to u_ingress_fifo.u_write.beat_data[41]/D
    pe_cluster ir  VDD 0.22 %, VSS 0.22 %  (at most 0.6 %)
    vision_array ir  VDD 0.89 % at u_cluster1, VSS 0.80 % at u_cluster3  (at most 1.4 %)

The top's hold slack at FF fell from +11.3 to +5.9 ps, on an input path from
``instr_valid`` into the instruction link, whose register hangs on leaf 0;
the cause was not traced.

Project checks
--------------

After the two sign-off runs the checks of ``make signoff`` ran in the same
make, and each passed:

.. code-block:: text

    scan shift of pe_cluster: 8 passed, 0 failed
    vision_array: 38 chains, 6491 scan flip-flops at the top and 4572 in each of 4 partitions
    scan shift of vision_array: 38 passed, 0 failed
    control outputs: PASS, known at 17858 checks over 5 core, 3 pixel and 2 register resets
    control outputs: PASS, known at 19644 checks over 5 core, 3 pixel and 2 register resets
    ID bench: 29 reads passed
    flat timing func slow: setup WNS +68.1 ps, TNS 0.0 ps, hold WNS +30.3 ps, TNS 0.0 ps
    flat timing func fast: setup WNS +332.2 ps, TNS 0.0 ps, hold WNS +10.1 ps, TNS 0.0 ps
    flat timing func typical: setup WNS +273.0 ps, TNS 0.0 ps, hold WNS +17.5 ps, TNS 0.0 ps
    flat timing shift slow: setup WNS +823.3 ps, TNS 0.0 ps, hold WNS +30.3 ps, TNS 0.0 ps
    flat timing shift fast: setup WNS +1018.5 ps, TNS 0.0 ps, hold WNS +10.9 ps, TNS 0.0 ps
    flat timing shift typical: setup WNS +949.2 ps, TNS 0.0 ps, hold WNS +18.8 ps, TNS 0.0 ps
    clock clk_core slow: insertion 326.8 ps (limit 595), skew 39.3 ps (limit 100)
    clock clk_core fast: insertion 210.6 ps (limit 595), skew 39.0 ps (limit 100)
    clock clk_core typical: insertion 252.3 ps (limit 595), skew 36.0 ps (limit 100)
    clock slew pe_cluster func slow: 5456 clock network pins, worst 52.8 ps at clkbuf_leaf_0_gen_group_0__gen_pe_1__u_pe__0203_/A, limit 70.0 ps; 0 over
    clock slew pe_cluster func fast: 5456 clock network pins, worst 38.4 ps at clkbuf_leaf_0__1355_/A, limit 70.0 ps; 0 over
    clock slew pe_cluster func typical: 5456 clock network pins, worst 42.5 ps at clkbuf_leaf_0__1355_/A, limit 70.0 ps; 0 over
    clock slew vision_array func slow: 7229 clock network pins, worst 66.3 ps at clkbuf_leaf_3_clock_leaf_9/A, limit 70.0 ps; 0 over
    clock slew vision_array func fast: 7229 clock network pins, worst 45.5 ps at u_instr_link.u_store.u_macro/clk, limit 70.0 ps; 0 over
    clock slew vision_array func typical: 7229 clock network pins, worst 50.8 ps at clock_feed_buffer_west/A, limit 70.0 ps; 0 over
    clock trunk pe_cluster: 98.1% of 3042.5 um on M5 and M6 (at least 95%)
    clock trunk vision_array: 97.2% of 2142.2 um on M6 and M7 (at least 95%)
    placed standard cells of all levels: 155838
    vision_array ir (FIFO SRAMs at 1.5 times their power)  VDD 0.89 % at u_cluster1, VSS 1.03 % at u_ingress_fifo.u_ram_high

``make handoff`` then built the views of both levels and passed every
check of them: the models' arcs against a timing run (1,648 values a corner
for the partition and 2,159 for the top, 0 failures), the derated reports
against sign-off's 8 worst slacks at each level (largest difference 0.00
ps), the constraints, the supply netlists and the GDS. Its flat derated
timing reads setup +67.2 ps at SS and hold +5.9 ps at FF.

The shift mode's clock slew figures equal the functional mode's at every
corner. The whole logs of the clock slew check are in
``runs/signoff-10/clock_slew.txt``, with those of the failing run above.

Against release 1.3
-------------------

Release 1.3's figures come from its run record (*release-1.3*); this run's
buffer and cell counts from ``make classify-buffers`` and ``make
count-units`` on its build (``runs/signoff-10/buffer_classes.txt`` and
``units.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3
     - signoff-10
   * - worst clock net slew at SS, top
     - 80.5 ps (the rebuild of commit 85bcaa7 above)
     - 66.3 ps
   * - setup slack at SS, partition and top
     - +68.1 ps, +116.9 ps
     - +68.1 ps, +144.7 ps
   * - hold slack at FF, partition and top
     - +8.3 ps, +11.3 ps
     - +8.3 ps, +5.9 ps
   * - flat setup and hold slack, every mode and corner
     - +68.1 ps, +10.1 ps
     - +68.1 ps, +10.1 ps
   * - flat clock insertion and skew
     - 327.6 ps (SS), 43.6 ps (FF) at most
     - 326.8 ps (SS), 39.3 ps (SS) at most
   * - power on the workload, partition and block
     - 18.62 mW, 103.29 mW
     - 18.62 mW, 103.29 mW
   * - cell area, top's own level
     - 4,802.4 um2
     - 4,798.8 um2
   * - hold and repair buffers, top's own level
     - 939 and 4,978
     - 806 and 4,980
   * - clock tree cells, top's own level
     - 354
     - 355
   * - placed standard cells of all levels
     - 155,968
     - 155,838
   * - clock trunk on its layers, top
     - 97.6% of 2,193 um
     - 97.2% of 2,142 um

The top's ECO stage added or resized four cells, three of them new buffers,
on nets over the slew or capacitance limit on the routed extraction, and
routed seven nets again; in release 1.3 it changed nothing.
