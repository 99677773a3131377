signoff-7: release 1.1's buffers cut at their causes
=====================================================

This run records the figures of the layout changes for release 1.1: ``make
signoff``'s steps with ``SIGNOFF_ARGS=--record``, on layouts that ``make
final-vision_array`` built at 4 threads from the committed scripts of commit
a62acd3, in the working build (not a fresh clone). The steps ran one after
the other: the partition's sign-off, the top's sign-off beside the
partition's hand-off views, the scan, reset X and project checks, the drop
run with the FIFO SRAMs at 1.5 times their power, and ``make handoff``. The
clean release run from a fresh clone was not made in this session.

Causes
------

``make classify-buffers`` on release 1.0's clean build (run record
*release-1.0*, ``runs/release-1.0/buffer_classes.txt``) showed where the
buffers came from. Timing-driven placement kept 4,879 buffers in each
partition and 5,912 at the top, for slew and timing on nets that met.
Hold repair, at 25 ps past every check, put 6,561 of the partition's 6,796
hold buffers in after the clock tree, 5,029 of them on paths to scan inputs,
and every one was a ``BUFx2`` or ``BUFx4``. At the top, the layout tool's
noise cures buffered 3,222 nets over the partitions after global routing.

``make correlate-parasitics`` on the same build (``runs/release-1.0/correlation.txt``)
measured the gap behind the margins, path by path at SS and FF. The
platform's layer values read the net capacitance 1.120 times sign-off's;
the kit's extraction rules read it 1.042 times. The hold gap at FF stays
5.2 ps at the 95th percentile and 14.3 ps at the worst end, mostly at
registers behind clock gates, and the layout tool's own extraction of the
routed layout read some of these up to 15 ps better than sign-off.

Changes
-------

Each change has a row in the design review (R20 to R27) and a derivation in
the specification (section Repair and margins):

* estimates from the kit's extraction rules, and no noise cures;
* timing-driven placement keeps no buffers, and setup repair after the tree
  aims at 40 ps;
* hold repair with the kit's hold buffers, 12 ps before routing, 2 ps more at
  the SRAM inputs, and a repair after detailed routing calibrated per register
  to the open tool's extraction with the kit's rules, to 10 ps;
* slew and capacitance margins of 10%;
* scan chains stitched again after the tree, leaf by leaf, keeping the
  buffers on the scan ports;
* four copies of ``ex2_shr`` and two of ``ex2_rdacc`` in every PE;
* the partition's trunk rule leaves M3 at its own width, and global routing
  keeps the trunk on M5 and M6;
* the partition's timing views for the top come from the open tool's
  extraction.

Trials
------

The margins were judged on partial runs in the working tree before this run,
each from the clock tree to global routing on the same placement:

.. list-table::
   :header-rows: 1

   * - Hold margin before routing
     - Partition hold buffers
     - Sign-off hold at FF, partition
   * - 5 ps
     - 1,503
     - +1.3 ps (routed, no routed repair)
   * - 10 ps
     - 1,553
     - not routed
   * - 12 ps
     - 1,549
     - +2.3 ps (routed, no routed repair), +8.4 ps with it
   * - 20 ps
     - 4,487
     - not routed

Three findings of the trials changed the flow:

* With the chains stitched again straight to the scan output ports, sign-off's
  equivalence check read ``capture_data[9]`` and SRAM write data of the
  partition as different from the synthesized netlist, while the team's
  equivalence tool proved the netlist equal to the RTL. The last flip-flop's
  output net, which also drives logic, reached the port without the port's
  buffer. With the port buffers kept, the check passes.
* The partition's routing check failed on three ``Rect Only`` markers on M3 of
  ``clock_feed_south``, where the trunk rule's wide M3 wire tapered into a
  pin. With M3 at its own width, 94.1% of the trunk wire stayed on M5 and M6,
  under the 95% target, until global routing kept the trunk on those layers
  (98.9%).
* The partition's timing model, written from the layout tool's extraction,
  gave the top's sign-off a hold requirement on the partition's scan inputs
  about 11 ps below that of a model on sign-off's parasitics.

Results
-------

Partition
~~~~~~~~~

.. code-block:: text

    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF PASS pe_cluster: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_macs_per_cycle=16 bench_cycles=994 synth_cells=25937 die_area_um2=9540.1
      core_area_um2=9306.7 cell_area_um2=4337 wire_length_um=1.8966e+05 power_mw=18.504
      period_ns=1.25 setup_slack_ns=0.066435 hold_slack_ns=0.009232 timed_endpoints=18552

Top
~~~

.. code-block:: text

    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        5 of 5 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS vision_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: bench_macs_per_cycle=64 bench_pes_per_cluster=16 bench_cycles=1015 synth_cells=24899
      die_area_um2=61542 core_area_um2=60428 cell_area_um2=4652 wire_length_um=3.3297e+05
      power_mw=102.66 period_ns=1.25 setup_slack_ns=0.11578 hold_slack_ns=0.004276

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0
     - signoff-7
   * - partition setup slack, SS, func
     - +49.5 ps
     - +66.4 ps
   * - partition hold slack, FF
     - +16.5 ps
     - +9.2 ps
   * - partition cell area
     - 4,897.2 um2
     - 4,337.0 um2
   * - partition power on the workload
     - 18.66 mW
     - 18.50 mW
   * - partition die
     - 9,550.9 um2
     - 9,540.1 um2
   * - partition static drop, VDD
     - 0.22%
     - 0.22%
   * - partition coverage, mutants
     - 100%, 100%; 30 of 30, 20 of 20
     - 100%, 100%; 30 of 30, 20 of 20
   * - top setup slack, SS, func
     - +104.2 ps
     - +115.8 ps
   * - top hold slack, FF
     - +5.3 ps
     - +4.3 ps
   * - top own cell area
     - 5,567.3 um2
     - 4,652.0 um2
   * - block power on the workload
     - 103.3 mW
     - 102.66 mW
   * - block die
     - 61,571.6 um2
     - 61,541.6 um2
   * - top static drop, VDD and VSS
     - 0.89%, 0.80%
     - 0.88%, 0.79%
   * - top coverage, mutants
     - 100%, 100%; 30 of 30, 20 of 20
     - 100%, 100%; 30 of 30, 20 of 20

The partition's hold slack falls by 7.3 ps, within the 10 ps that the release
allows; its worst hold ends are data inputs of the line store behind the
south clock gates, where the routed repair aimed at 10 ps on the open tool's
extraction and sign-off reads 9.2 ps. Setup gains 16.9 ps from the 40 ps
aim of the repairs. Power falls only 0.9%: the buffers went, but setup
repair after the tree resized 19,528 cells to keep its aim (2,743 up, 718
down and 16,067 to another threshold voltage), where release 1.0's resized
6,422 (1,572 up and 4,170 in voltage).

The top's worst hold ends are the partitions' scan inputs, timed by the
partition model. That model is now written from the extraction with the
kit's rules; on release 1.0's model, written from the layout tool's own
extraction, the same ends read about 11 ps better than a model on sign-off's
parasitics (hand-off check of release 1.0, -5.4 ps against +5.3 ps). The
top's hold slack falls by 1.0 ps.


Project checks
--------------

After the two sign-off runs, ``make check-scan check-xprop`` and ``make -j8
project-checks`` passed:

.. list-table::
   :header-rows: 1

   * - Check
     - release 1.0
     - signoff-7
   * - scan shift through every chain
     - 8 of 8, 38 of 38
     - 8 of 8, 38 of 38
   * - reset X check, four runs
     - pass
     - pass
   * - flat timing, every mode and corner
     - setup +49.5 ps, hold +13.9 ps
     - setup +66.4 ps, hold +9.2 ps
   * - flat core clock insertion, skew
     - 347.3 ps (SS), 58.7 ps (FF)
     - 326.0 ps (SS), 42.0 ps (FF)
   * - clock trunk on its layers
     - 97.3%, 96.7%
     - 97.6%, 97.1%
   * - SLVT share of cells
     - 3.0%, 2.4%
     - 4.0%, 1.8%
   * - widest channel at the top
     - 6.46 um
     - 6.50 um
   * - flat reading of the parasitics
     - pass
     - pass (3,023 top nets, 3,127 in each partition, 1,557 across an edge)

``make ir-sensitivity`` then gave 0.88% on ``VDD`` and 1.04% on ``VSS`` with the
FIFO SRAMs at 1.5 times their power (release 1.0: 0.89% and 1.02%), within
the top's 1.4%.

``make handoff`` built and checked every view of both levels. Each level's
SPEF views are now sign-off's extraction, and the derated reports, timed as
sign-off times, agree with sign-off's worst setup and hold slack at every
mode at SS and FF (largest difference 0.00 ps at both levels; the logs of
this comparison are in ``runs/signoff-7/``). The models agree with their
timing runs at every arc that is compared (1,648 values a corner in the
partition, 2,159 at the top, no failure). The flat derated reports, which
have no sign-off run to compare with, give setup +66.0 ps and hold +4.3 ps
at their worst.

Buffers
-------

From ``make classify-buffers`` on this run's layouts (``runs/signoff-7/buffer_classes.txt``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pe_cluster`` 1.0
     - ``pe_cluster`` signoff-7
     - ``vision_array`` 1.0
     - ``vision_array`` signoff-7
   * - placed cells, without fill and taps
     - 38,301
     - 30,255
     - 42,496
     - 30,547
   * - hold buffers
     - 6,796
     - 1,620
     - 7,484
     - 722
   * - hold buffers reaching a scan input
     - 5,029
     - 222
     - 7,088
     - 221
   * - repair buffers
     - 6,562
     - 2,789
     - 10,306
     - 5,091

Hold buffers fell by 76% in the partition and 90% at the top, and repair
buffers by 57% and 51%. Of the partition's 1,620 hold buffers, 584 sit on the
SRAM write data (4.6 on each of its 128 pins), whose clock pins hang one
buffer below the leaves, so the SRAMs capture about 45 ps after the registers
that launch their data.

The placed count of all levels is 151,567 standard cells and 11 SRAMs,
against about 118,000 in the specification and 195,700 in release 1.0.
Synthesis alone gives 128,647: four partitions of 25,937 and a top of 24,899,
whose plan was 14,000. The layout adds 4,318 cells to each partition: 1,620
hold buffers, 2,789 repair buffers (411 of them on ports) and 384 clock tree
cells, less the 482 buffers of the synthesized netlist that placement takes
out and the cells that repair rebuilds. It adds 5,648 to the top: 722 hold
buffers, 5,091 repair buffers (539 on ports) and 352 clock tree cells, less
the 659 buffers that placement takes out.

Not run
-------

* The clean release run of release 1.1, one ``make signoff
  SIGNOFF_ARGS=--release`` in a fresh clone, was not made. This run used the
  working build, and its layouts were made just before it.
* No further DRC draws (``signoff run --only drc --seed N``) were run on this
  run's GDS files; the deck ran on 36 of the partition's 98 windows and 130 of
  the top's 646, and ``make drc-windows`` was not run for them.
* The correlation was measured on the partition alone, on release 1.0's
  layout and on this run's (``runs/signoff-7/correlation.txt``); the top was
  not measured.
* Crosstalk is not analysed, now that the layout tool's noise cures are off.
* The partition's comparison of RTL and final netlist rests on 20,000 random
  cycles for 226 of its 13,705 compare points, and both levels' equivalence
  checks hold ``scan_en`` at 0.
* The mutant runs drew faults on two of the six copies of the PE's shift
  controls; faults on the other four were not drawn.
