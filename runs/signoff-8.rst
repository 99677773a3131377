signoff-8: release 1.2's spares, revision register and buffers at their causes
==============================================================================

This run records the figures of release 1.2 before its release run: ``make
signoff``'s steps with ``SIGNOFF_ARGS=--record SIGNOFF_CORES=10``, on layouts
that ``make final-vision_array NUM_CORES=8`` built from the committed scripts
of commit 894aa69, in a working build (not a fresh clone). The steps ran one
after the other: the partition's sign-off, the top's sign-off, the scan, reset
X, revision and project checks, the drop run with the FIFO SRAMs at 1.5 times
their power, and ``make handoff``. The clean release run from a fresh clone
was not made in this session.

The layouts carry the spare cell clusters (specification, section Spare
cells), the revision register ``ID`` with its 16 tie pairs (section Revision
register), and the partitions' input hold margin at the top that the top's
correlation derived (section Margins at the top).

Causes
------

The first builds with spares and ``ID`` missed four of the release's figures.
Each was traced to its cause on the layouts, and each fix has a row in the
design review:

* The partition's sign-off read 120.6 ps of slew at SS at the three leaf
  buffers of the line store's read gate, over the 120 ps limit. The clock
  balance had stepped that gate down to ``ICGx1``, and the spare clusters
  beside the line store had moved its leaf buffers 17 um away. A clock gate
  that drives buffers now never takes ``ICGx1`` (R31).
* The partition's repair buffers came to 2,968, over their bar of 2,928.
  Setup repair after the tree had rebuilt 169 logic cones with 91 new
  inverters, which release 1.1's repair had not done. At the top, setup
  repair after the tree reached its aim by sizing alone (+118.8 ps) and then
  replaced 466 buffers by 880, which took the top's repair buffers to 5,421,
  over their bar of 5,346. Setup repair now keeps the logic cones, and after
  the tree also the earlier buffers (R32).
* With the earlier buffers kept, sign-off read the top's setup slack at
  95.7 ps, 20 ps under release 1.1's 115.8 ps, on the input paths into the
  instruction link, which the repair had left at its 40 ps aim. Setup repair
  at the top now aims at 80 ps, which took the top's sign-off setup slack to
  109.6 ps.
* The partition's hold buffers came to 1,707, over their bar of 1,700. The
  routed hold repair had given each register's clock pin the whole gap
  between the layout tool's extraction and the kit's rules at the register's
  worst input. Most of that gap lay in the clock tree (6.6 ps at the line
  store's clock gates on the south feed), so scan links between registers on
  one leaf failed falsely. On the kit's rules, 66 of the 109 routed hold
  buffers went to inputs that already met the 10 ps margin. The clock tree's
  cells are now scaled to arrive as on the kit's rules first (R33).

Each fix was judged on its own build from the same synthesized netlists,
pinned at 4 or 8 threads, with ``make classify-buffers`` and the sign-off
command's slack group:

.. list-table::
   :header-rows: 1

   * - Build
     - Partition hold, repair buffers
     - Top hold, repair buffers
     - Sign-off setup and hold, top
   * - spares and ``ID`` merged, ICG floor
     - 1,714, 2,968
     - 767, 5,421
     - not run
   * - logic cones kept
     - 1,701, 2,889
     - not built
     - not run
   * - and earlier buffers kept in setup repair
     - 1,707, 2,894
     - not built
     - not run
   * - and routed hold calibrated on the clock tree
     - 1,688, 2,894
     - 847, 5,057
     - +95.7 ps, +10.0 ps
   * - and the top's setup aim at 80 ps (this run)
     - 1,688, 2,894
     - 777, 5,060
     - +109.6 ps, +1.0 ps

The buffer classes and the unit count of this build are in
``runs/signoff-8/``.

Two other settings were tried on the top's clock tree stage alone and
dropped: setup repair limited to sizing, unbuffering and swaps
(``-sequence``) still rebuilt 1,391 buffers, and a repair of a few cells at a
time left the stage 62 ps short. A partition input hold uncertainty of 8 ps
in place of 17 ps did not change the top's rebuild of 880 buffers, so the
margin of R30 was not its cause.

Results
-------

Partition
~~~~~~~~~

.. code-block:: text

    signoff run signoff/pe_cluster.toml -j 10 --record
    PASS  slack        36 of 36 items passed, 199 s
    PASS  electrical   19 of 19 items passed, 197 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  mutants      2 of 2 items passed, 676 s
    PASS  drc          3 of 3 items passed, 737 s
    PASS  faults       8 of 8 items passed, 140 s
    figures: bench_macs_per_cycle=16 bench_cycles=994 synth_cells=25937 die_area_um2=9540.1
      core_area_um2=9306.7 cell_area_um2=4435 wire_length_um=1.9589e+05 power_mw=18.619
      period_ns=1.25 setup_slack_ns=0.068144 hold_slack_ns=0.008348 timed_endpoints=18780
    SIGNOFF PASS pe_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Top
~~~

.. code-block:: text

    signoff run signoff/vision_array.toml -j 10 --record
    PASS  slack        42 of 42 items passed, 231 s
    PASS  electrical   19 of 19 items passed, 197 s
    PASS  mutants      2 of 2 items passed, 1296 s
    PASS  drc          3 of 3 items passed, 2523 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_macs_per_cycle=64 bench_pes_per_cluster=16 bench_cycles=1015 synth_cells=24904
      die_area_um2=61542 core_area_um2=60428 cell_area_um2=4724.3 wire_length_um=3.3164e+05
      power_mw=103.25 period_ns=1.25 setup_slack_ns=0.10961 hold_slack_ns=0.000975
      timed_endpoints=28110 exceptions=15 excepted_endpoints=670
    SIGNOFF PASS vision_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Against release 1.1
-------------------

Release 1.1's figures come from its run record; this run's from the sign-off
reports, ``make classify-buffers`` and ``make count-units`` on this build.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - signoff-8
     - Bar of release 1.2
   * - partition setup, hold slack at sign-off
     - +66.4 ps, +9.2 ps
     - +68.1 ps, +8.3 ps
     - +56.4 ps and -0.8 ps at least, positive
   * - top setup, hold slack at sign-off
     - +115.8 ps, +4.3 ps
     - +109.6 ps, +1.0 ps
     - +105.8 ps and -5.7 ps at least, positive
   * - partition power on the workload
     - 18.50 mW
     - 18.62 mW (+0.6%)
     - 18.87 mW at most
   * - block power on the workload
     - 102.66 mW
     - 103.25 mW (+0.6%)
     - 104.71 mW at most
   * - cell area, partition and top's own level
     - 4,337 um2, 4,652 um2
     - 4,435 um2, 4,724 um2
     -
   * - spare cell area, share of the cell area
     - none
     - 83.1 um2 (1.9%), 77.3 um2 (1.6%)
     -
   * - hold buffers, partition and top
     - 1,620, 722
     - 1,688, 777
     - 1,700 and 1,870 at most
   * - repair buffers, partition and top
     - 2,789, 5,091
     - 2,894 (+3.8%), 5,060 (-0.6%)
     - within 5%
   * - spare cells, partition and top
     - none
     - 627 of 31,081 (2.0%), 583 of 31,299 (1.9%)
     - 1.5% to 3%
   * - placed standard cells of all levels
     - 151,567
     - 155,623, of them 3,091 spare
     - reported against about 118,000 (+31.9%)
   * - die, partition and block
     - 9,540.1 um2, 61,541.6 um2
     - 9,540.1 um2, 61,541.6 um2
     - 9,600 and 62,000 um2 at most
   * - static drop, partition and top (VDD)
     - 0.22%, 0.88%
     - 0.22%, 0.89%
     -
   * - mutants killed, both levels
     - 100%
     - 100%
     -

The top's worst hold ends are the partitions' scan and broadcast inputs. The
layout tool read them at +8.9 ps after its routed hold repair; the top's ECO
stage then routed ``clock_branch_west`` again for one routing violation that
detailed routing had left, and that clock net's new route moved the west
partitions' clock, so sign-off read +1.0 ps. The ECO stage does not repair
hold after it reroutes a clock net (listed below).

Project checks
--------------

After the two sign-off runs the checks of ``make signoff`` ran. The scan
shift check passed through every chain, with the spare flip-flops on them:

.. code-block:: text

    pe_cluster: 8 chains, 4572 scan flip-flops
    scan shift of pe_cluster: 8 passed, 0 failed
    vision_array: 38 chains, 6397 scan flip-flops at the top and 4572 in each of 4 partitions
    scan shift of vision_array: 38 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-8
   * - scan shift through every chain
     - PASS, 8 of 8 and 38 of 38
   * - reset X check, four runs
     - PASS after commit ec69141 (see below)
   * - revision testbench on the final netlists
     - PASS, 29 reads
   * - flat timing, every mode and corner
     - PASS, setup +68.1 ps, hold +1.5 ps (release 1.1: +66.0 ps, +4.3 ps)
   * - flat reading of the parasitics
     - PASS at SS, TT and FF
   * - clock trunk on its layers
     - PASS, 98.1% and 97.0%
   * - floorplan targets
     - PASS at both levels
   * - revision tie pairs
     - PASS, 16 pairs at most 1.026 um apart
   * - spare distance, partition
     - PASS, at most 10.40 um to a spare flip-flop and 11.48 um to a spare
       gate (``nand2``)
   * - spare distance, top
     - **FAIL** on ``clk_pix``: ``u_ingress_fifo.u_write.beat_data[1]`` lies
       24.7 to 24.8 um from the nearest spare ``inv``, ``nand2``, ``nor2``,
       ``andor`` and ``orand``
   * - flat core clock insertion and skew
     - PASS at SS, 345.5 ps and 57.7 ps, and at FF, 226.3 ps and 57.8 ps
       (limits 595 ps and 100 ps; release 1.1: 326.0 ps at SS, 42.0 ps of
       skew at FF); TT not finished
   * - placed count check, drop with the FIFO SRAMs at 1.5 times their
       power, ``make handoff``
     - not finished when this record was written

The spare distance, trunk, floorplan target and revision tie figures come
from the same checks run beside the recording run's own into a folder of
their own (``CHECKS_DIR=build/checks8b``), on the same DEF files. The top's
failure is one cluster, ``spare_49``: legalization split it across 24 um,
with one flip-flop, its ``xor2`` and its ``buf`` at x = 263 to 265 um
beside ``beat_data[1]`` and its other eight cells at x = 237 to 241 um. The
cluster script places a cluster's cells together, but nothing in the flow
holds them together through legalization; the distance check found the
split. The partition's clusters stay together (every register within
11.5 um). The fix is open.

Not run or not checked
----------------------

* The run used a working build, not a fresh clone, and the release run with
  ``--release`` was not made in this session.
* The first pass of the checks after the two sign-off runs stopped at the
  reset X check, which compiled the RTL without a model of the revision
  register's tie cells. Commit ec69141 gave it the kit's cell models, and
  the checks were run again from there (``make check-scan check-id
  project-checks ir-sensitivity``, the scan shift check being up to date),
  followed by ``make handoff``.
* The spare distance check fails at the top (above), so not every project
  check passes in this run.
* The flat clock check at TT, the placed count check, the drop run with the
  FIFO SRAMs at 1.5 times their power and ``make handoff`` had not finished
  when this record was written. The placed count comes from ``make count-units``
  on the same build (``runs/signoff-8/units.txt``), and the buffer classes
  from ``make classify-buffers`` (``runs/signoff-8/buffer_classes.txt``).
* The DRC deck ran on its draw of windows.
* The top's ECO stage routed ``clock_branch_west`` again and repaired no
  hold after it, which left the top at +1.0 ps of hold (open item in the
  README).
* Checking out release 1.1's commit 21f7312 and building it was not repeated
  in this session.
