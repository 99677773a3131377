spares-1: spare cell clusters at both levels
============================================

Both levels were built to GDS with the spare cell clusters of the
specification's section on spare cells, from commit 7616e6b, by one ``make
final-vision_array NUM_CORES=5 SYNTH_THREADS=4`` in an empty build folder on
21 December (21 minutes 31 seconds: synthesis, the partition to GDS and its
views, the top to GDS and the top's ECO stage). On that build ran ``make
check-scan``, ``make classify-buffers`` (``runs/spares-1/buffer_classes.txt``),
``make count-units`` (``runs/spares-1/units.txt``), the flow's routed timing
reports, and the sign-off command's slack group alone at each level (``signoff
run signoff/LEVEL.toml --only slack -j 4``), and ``make place-pe_cluster``,
whose 17 placed design checks passed. Release 1.1's
figures come from its run record and its buffer classification; its flow
report figures come from the routed timing reports of the same layout.

The partition has 57 clusters (three in each PE fence and nine outside the
fences) and the top 53 (45 on ``clk_core``, 6 on ``clk_pix`` and 2 on
``clk_reg``), 11 cells each. Both scan shift checks passed with the spare
flip-flops on the chains:

.. code-block:: text

    pe_cluster: 8 chains, 4572 scan flip-flops
    scan shift of pe_cluster: 8 passed, 0 failed
    vision_array: 38 chains, 6397 scan flip-flops at the top and 4572 in each of 4 partitions
    scan shift of vision_array: 38 passed, 0 failed

The slack group passed at both levels on the earlier build of 2a6caec (see
below); the record holds no slack group figures of the build of 7616e6b:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 232 s
    figures: period_ns=1.25 setup_slack_ns=0.062912 hold_slack_ns=0.009266
    PASS  slack        42 of 42 items passed, 368 s
    figures: period_ns=1.25 setup_slack_ns=0.10883 hold_slack_ns=0.002634

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - spares-1
     - Bar
   * - spare cells, partition
     - 0
     - 627, 2.03% of its placed cells
     - 1.5% to 3%
   * - spare cells, top's own level
     - 0
     - 583, 1.87%
     - 1.5% to 3%
   * - placed standard cells, partition (each of 4)
     - 30,255
     - 30,944
     -
   * - placed standard cells, top's own level
     - 30,547
     - 31,248
     -
   * - placed standard cells of all levels
     - 151,567
     - 155,024, of them 3,091 spare
     - reported against about 118,000
   * - hold buffers, partition
     - 1,620
     - 1,665
     - 1,700 at most
   * - hold buffers, top's own level
     - 722
     - 800
     - 1,870 at most
   * - repair buffers, partition
     - 2,789
     - 2,971 (+6.5%)
     - within 5%
   * - repair buffers, top's own level
     - 5,091
     - 5,103 (+0.2%)
     - within 5%
   * - setup slack at SS, partition, slack group
     - +66.4 ps
     - +62.9 ps
     - +56.4 ps at least
   * - hold slack at FF, partition, slack group
     - +9.2 ps
     - +9.3 ps
     - -0.8 ps at least
   * - setup slack at SS, top, slack group
     - +115.8 ps
     - +108.8 ps
     - +105.8 ps at least
   * - hold slack at FF, top, slack group
     - +4.3 ps
     - +2.6 ps
     - positive
   * - setup and hold slack, partition, flow's routed report
     - +55.4 ps, +11.5 ps
     - +46.5 ps, +10.8 ps
     - 10 ps below release 1.1 at most
   * - setup and hold slack, top, flow's routed report
     - +105.0 ps, +11.6 ps
     - +106.1 ps, +11.3 ps
     - 10 ps below release 1.1 at most
   * - tie cells that drive nothing, partition and top
     - 8, 6
     - 0, 0
     - none
   * - die area, partition and top
     - 9,540.1 um2, 61,541.6 um2
     - unchanged
     - 9,600 um2 and 62,000 um2 at most

The partition's repair buffers miss their bar by 43 (the bar allows 2,928).
Repair after placement added 2,071 buffers against release 1.1's 1,995, and
setup repair after the tree 145 against 54, 91 of them inverters of the logic
cones that it rebuilt, which release 1.1's repair did not do. Legalizing the
spare cells into the PE fences moved the logic around them: the total
displacement of detailed placement rose from 16,147 to 17,416 um. The spare
cells themselves are counted in no buffer class.

The counts move by a few percent with any small change. An earlier build of
commit 2a6caec, whose layout differed only in leaving the spare flip-flops'
scan inputs open until the restitch, gave 1,596 hold and 2,936 repair buffers
in the partition and 849 and 5,016 at the top, with the same 57 clusters in
the partition and 55 at the top. No change was tried to bring the partition's
repair buffers under the bar.

Not run
-------

* The sign-off command's other checks (drc, equiv, rtl, mutants and the rest)
  were not run, so this is no sign-off. The equivalence checks were not run
  either. The spare flip-flops are registers that the RTL does not have, and
  the checks are still to leave them out (see the design review).
* The distance of every register to the nearest spare of each kind was
  measured by a throwaway script, not by a check of the project. Its figures
  are in the specification's section on spare cells.
