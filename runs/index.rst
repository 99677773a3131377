Runs
====

Each row is one run of the flow on the committed scripts of its day. Slack is
at the slow corner with derates and uncertainty, from the stage's own timing
report. Overflow counts the global router's gcell edges over capacity.
Records of the runs that decided something follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - syn-1
     - ``pe_cluster``
     - synthesis
     - -32.7 (estimate)
     -
     - not timed
     -
     -
     - 25,681 cells, 4,900 um2 with the SRAMs
   * - syn-1
     - ``vision_array``
     - synthesis
     - +62.7 (estimate)
     -
     - not timed
     -
     -
     - 23,519 cells
   * - place-1
     - ``vision_array``
     - global placement, pin access
     -
     -
     -
     -
     - 92 pins without access
     -
   * - place-2
     - ``vision_array``
     - global route after placement
     -
     -
     -
     - 14,197
     -
     -
   * - place-3
     - ``pe_cluster``
     - detailed placement
     - +44.1
     - 0
     - not timed
     - 0
     -
     - 4,225 um2 cells, 60.6%
   * - place-3
     - ``vision_array``
     - detailed placement
     - +202.6
     - 0
     - not timed
     - 161
     -
     - 4,530 um2 top cells

   * - signoff-1
     - ``pe_cluster``
     - routed, sign-off
     - +47.0
     - 0
     - +15.1 (FF)
     - 0
     - 0
     - 4,874 um2 cells, 68.0%

   * - signoff-2
     - ``vision_array``
     - routed, sign-off
     - +113.2
     - 0
     - +16.0 (FF)
     - 0
     - 0
     - 78.8% with the partitions
   * - release-1.3, first run
     - ``pe_cluster``
     - routed, sign-off PASS with the release bars, clean checkout of 51786df
     - +68.1
     - 0
     - +8.3 (FF)
     -
     - 0
     - 4,435 um2 cells, 627 spare cells of 31,081
   * - release-1.3, first run
     - ``vision_array``
     - routed, ECO, sign-off FAIL on the record check alone (excepted
       endpoints 718 against signoff-8's 670), clean checkout of 51786df;
       stopped before the project checks
     - +116.9
     - 0
     - +11.3 (FF)
     -
     - 0
     - 4,802 um2 cells, 605 spare cells of 31,644
   * - signoff-9
     - ``pe_cluster``
     - whole sign-off with ``--record`` on the first run's layouts, PASS
     - +68.1
     - 0
     - +8.3 (FF)
     -
     - 0
     - 4,435 um2 cells
   * - signoff-9
     - ``vision_array``
     - whole sign-off with ``--record`` on the first run's layouts and the
       extra long bench, PASS
     - +116.9
     - 0
     - +11.3 (FF)
     -
     - 0
     - 4,802 um2 cells
   * - release-1.3
     - ``pe_cluster``
     - routed, sign-off PASS with the release bars, clean checkout of bceb41b
     - +68.1
     - 0
     - +8.3 (FF)
     -
     - 0
     - 4,435 um2 cells, 627 spare cells of 31,081
   * - release-1.3
     - ``vision_array``
     - routed, ECO (no change), sign-off PASS with the release bars, clean
       checkout of bceb41b
     - +116.9
     - 0
     - +11.3 (FF)
     -
     - 0
     - 4,802 um2 cells, 605 spare cells of 31,644
   * - signoff-10
     - ``pe_cluster``
     - routed, whole sign-off with ``--record``, PASS; layout unchanged
     - +68.1
     - 0
     - +8.3 (FF)
     -
     - 0
     - 4,435 um2 cells, 627 spare cells of 31,081
   * - signoff-10
     - ``vision_array``
     - routed, ECO (three buffers), whole sign-off with ``--record``, PASS;
       clock nets at most 66.3 ps (limit 70)
     - +144.7
     - 0
     - +5.9 (FF)
     -
     - 0
     - 4,799 um2 cells, 605 spare cells of 31,514

   * - signoff-3
     - ``pe_cluster``
     - routed, sign-off PASS
     - +48.0
     - 0
     - +17.7 (FF)
     - 0
     - 0
     - 4,877 um2 cells, 68.0%
   * - signoff-4
     - ``vision_array``
     - routed, ECO, sign-off without DRC
     - +92.6
     - 0
     - +15.8 (FF)
     - 0
     - not run (0 in signoff-2)
     - 78.8% with the partitions
   * - route-1
     - ``vision_array``
     - detailed route, not closed
     - not timed
     -
     - not timed
     - 65
     - 194
     - 24,906 top cells synthesized
   * - signoff-5
     - ``pe_cluster``
     - routed, sign-off PASS
     - +24.3
     - 0
     - +16.2 (FF)
     - 0
     - 0
     - 4,853 um2 cells, 67.7%
   * - signoff-5
     - ``vision_array``
     - routed, ECO (no change), sign-off PASS
     - +62.4
     - 0
     - +13.9 (FF)
     - 99 (global route)
     - 0
     - 79.5% with the partitions
   * - signoff-6
     - ``pe_cluster``
     - routed, sign-off PASS, clean checkout
     - +49.5
     - 0
     - +16.5 (FF)
     - 1 (global route)
     - 0
     - 4,897 um2 cells, 68.2%
   * - signoff-6
     - ``vision_array``
     - routed, ECO (one net routed again), sign-off PASS, clean checkout
     - +104.2
     - 0
     - +5.3 (FF)
     - 146 (global route)
     - 0
     - 79.2% with the partitions
   * - release-1.0
     - ``pe_cluster``
     - routed, sign-off PASS with the release bars, clean checkout of cae0144
     - +49.5
     - 0
     - +16.5 (FF)
     - 1 (global route)
     - 0
     - 4,897 um2 cells, 68.2%
   * - release-1.0
     - ``vision_array``
     - routed, ECO (one net routed again), sign-off PASS with the release
       bars, clean checkout of cae0144
     - +104.2
     - 0
     - +5.3 (FF)
     - 146 (global route)
     - 0
     - 79.2% with the partitions
   * - signoff-7
     - ``pe_cluster``
     - routed, sign-off PASS, recording run of release 1.1's layout changes
     - +66.4
     - 0
     - +9.2 (FF)
     - 8 (global route)
     - 0
     - 4,337 um2 cells, 62.1%
   * - signoff-7
     - ``vision_array``
     - routed, ECO, sign-off PASS, recording run of release 1.1's layout
       changes
     - +115.8
     - 0
     - +4.3 (FF)
     - 35 (global route)
     - 0
     - 77.7% with the partitions
   * - release-1.1
     - ``pe_cluster``
     - routed, sign-off PASS with the release bars, clean checkout of 21f7312
     - +66.4
     - 0
     - +9.2 (FF)
     - 8 (global route)
     - 0
     - 4,337 um2 cells, 62.1%
   * - release-1.1
     - ``vision_array``
     - routed, ECO, sign-off PASS with the release bars, clean checkout of
       21f7312
     - +115.8
     - 0
     - +4.3 (FF)
     - 35 (global route)
     - 0
     - 77.7% with the partitions
   * - revision-1
     - ``vision_array``
     - routed, ECO, with ``ID`` and its tie pairs; sign-off's structure,
       slack and electrical checks only
     - +111.4
     - 0
     - +2.1 (FF)
     -
     - 0 (router)
     -
   * - spares-1
     - ``pe_cluster``
     - routed with 57 spare cell clusters; slack group of sign-off on the
       earlier build of 2a6caec only
     - +62.9
     - 0
     - +9.3 (FF)
     - not read
     - not run
     - 627 spare cells, 2.03% of 30,944
   * - spares-1
     - ``vision_array``
     - routed with 53 spare cell clusters, ECO; slack group of sign-off on
       the earlier build of 2a6caec (55 clusters) only
     - +108.8
     - 0
     - +2.6 (FF)
     - not read
     - not run
     - 583 spare cells, 1.87% of 31,248
   * - eco-1
     - ``pe_cluster``
     - metal-only ECO variant ``rewire`` of release 1.1's layout, its sign-off
       groups PASS
     - +66.4
     - 0
     - +9.2 (FF)
     -
     - 0
     - cells of release 1.1, 2 nets rerouted
   * - eco-1
     - ``vision_array``
     - metal-only ECO variant ``tie`` of release 1.1's layout, its sign-off
       groups but the DRC PASS
     - +115.8
     - 0
     - +4.3 (FF)
     -
     -
     - cells of release 1.1, 2 nets rerouted
   * - signoff-8
     - ``pe_cluster``
     - sign-off, SIGNOFF PASS, recorded
     - +68.1
     - 0
     - +8.3 (FF)
     -
     - 0
     - 4,435 um2 cells, 627 spare cells of 31,081
   * - signoff-8
     - ``vision_array``
     - sign-off, SIGNOFF PASS, recorded
     - +109.6
     - 0
     - +1.0 (FF)
     -
     - 0
     - 4,724 um2 cells, 583 spare cells of 31,299
   * - eco-trial-1.2
     - ``pe_cluster``
     - metal-only ECO variant ``spare`` of signoff-8's layout, its sign-off
       groups PASS
     - +67.9
     - 0
     - +8.3 (FF)
     -
     - 0
     - cells of signoff-8, 3 nets rerouted
   * - eco-trial-1.2
     - ``vision_array``
     - metal-only ECO variant ``revision`` of signoff-8's layout, its
       sign-off groups PASS
     - +109.6
     - 0
     - +1.0 (FF)
     -
     - 0
     - cells of signoff-8, 1 net rerouted
   * - release-1.2, first run
     - ``pe_cluster``
     - routed, sign-off PASS with the release bars, clean checkout of 4fe33b7
     - +68.1
     - 0
     - +8.3 (FF)
     -
     - 0
     - 4,435 um2 cells, 627 spare cells of 31,081
   * - release-1.2, first run
     - ``vision_array``
     - routed, ECO, sign-off FAIL on the electrical check (slew of the
       ``test_mode`` net to ``u_cluster3``), clean checkout of 4fe33b7;
       stopped during the DRC; slack from a partial run on the working build
       of the same layout
     - +130.4
     - 0
     - +11.0 (FF)
     -
     - not run
     - 4,726 um2 cells, 583 spare cells of 31,259
   * - release-1.2
     - ``pe_cluster``
     - routed, sign-off PASS with the release bars, clean checkout of 98508ec
     - +68.1
     - 0
     - +8.3 (FF)
     -
     - 0
     - 4,435 um2 cells, 627 spare cells of 31,081
   * - release-1.2
     - ``vision_array``
     - routed, ECO with the routed slew repair, sign-off PASS with the release
       bars, clean checkout of 98508ec
     - +130.5
     - 0
     - +11.0 (FF)
     -
     - 0
     - 4,727 um2 cells, 583 spare cells of 31,262
   * - eco-trial-1.2
     - ``vision_array``
     - metal-only ECO variant ``revision`` of release 1.2's layout; frozen,
       electrical, slack, equiv, rtl, bench, routing and lvs PASS
     - +130.5
     - 0
     - +11.0 (FF)
     -
     - not run
     - cells of release 1.2, 1 net rerouted
The main figures of the last whole sign-off run of each level are kept in
runs/signoff.csv, which the sign-off command writes.

Records
-------

.. toctree::

   place-1
   place-2
   place-3
   signoff-1
   signoff-2
   signoff-3
   signoff-4
   route-1
   signoff-5
   signoff-6
   release-1.0
   signoff-7
   release-1.1
   revision-1
   spares-1
   eco-1
   signoff-8
   eco-trial-1.2
   release-1.2
   signoff-9
   release-1.3
   signoff-10
