eco-1: the metal-only ECO stage on copies of release 1.1
========================================================

This run proves the metal-only ECO stage of release 1.2 (integration notes,
section Metal-only changes) before the layouts of release 1.2 exist. Each
level's stage ran on a copy of release 1.1's routed layout, from the build of
the run *release-1.1*, with a trial patch that changes connections but not the
function, since release 1.1 has neither spare cells nor the ``ID`` register:

.. list-table::
   :header-rows: 1

   * - Variant
     - Patch
     - Operations
   * - ``pe_cluster_rewire``
     - ``eco/pe_cluster_rewire``
     - pin A2 of ``gen_group[1].gen_pe[2].u_pe._2636_`` moved from the output
       of the repair buffer ``load_slew22313`` to its input net
   * - ``vision_array_tie``
     - ``eco/vision_array_tie``
     - the D input of ``u_egress_packer.pack_position[10]``, tied low, moved
       from its own tie cell to that of ``pack_position[11]``, which leaves
       the first tie cell unused

Both patches route on M2 and M3. The stage (``make eco-pe_cluster ECO=rewire``
and ``make eco-vision_array ECO=tie``) and each variant's sign-off groups
(``make eco-signoff-LEVEL``), one run and one folder each, ran at commit
2fcb53e with 4 threads for the partition and 3 for the top, and the flat
checks (``make eco-checks-LEVEL``) on one thread beside them. The top's
sign-off groups ran one at a time.

Holding the other nets
----------------------

The stage holds every net that the patch does not change as special wiring,
so that the router treats it as an obstacle and cannot move it. In the first
session the router's closing check then reported 34,403 violations in the
partition (corner spacing, end of line and minimum area), none of them on a
changed net: the held wiring is not merged into shapes as special wiring, so
each segment is judged alone. The stage therefore counts only the violations
that touch a changed net, and checks the whole spliced layout again in a
fresh session with its nets as ordinary nets:

.. code-block:: text

    pe_cluster_rewire
    Patch: 2 operations on 2 nets, routed on M2-M3
    Held 31739 nets with 608475 shapes
    Detailed route: 0 violations on the changed nets, 34403 between held nets
    Whole layout: 0 routing violations
    Wiring faults: 0

    vision_array_tie
    Patch: 2 operations on 2 nets, routed on M2-M3
    Held 31800 nets with 708310 shapes
    Detailed route: 0 violations on the changed nets, 41002 between held nets
    Whole layout: 0 routing violations
    Wiring faults: 0

The stage took 47 s for the partition and 107 s for the top, GDS included.
The spliced DEF differs from the released one in the two changed nets' lines
alone.

The checks were seen to fail. The whole-layout check on a partition DEF with
the pin moved and both nets' released wiring kept found 2 routing violations
and 2 wiring faults and stopped the stage. A ``[frozen]`` table that also
kept M2 and M3 failed on the partition variant with 2 changes on each layer,
and an unknown layer name there is refused. A source patch that does not
apply to the committed files stops the stage.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Group
     - ``pe_cluster_rewire``
     - ``vision_array_tie``
   * - ``frozen``
     - PASS, 19 of 19, 107 s
     - PASS, 19 of 19, 110 s
   * - ``equiv``
     - PASS, 6 of 6, 47 s
     - PASS, 6 of 6, 38 s
   * - ``rtl``
     - PASS, 7 of 7, 309 s
     - PASS, 6 of 6, 116 s
   * - ``routing``
     - PASS, 6 of 6, 199 s
     - PASS, 6 of 6, 375 s
   * - ``lvs``
     - PASS, 7 of 7, 89 s
     - PASS, 7 of 7, 506 s
   * - ``slack``
     - PASS, 36 of 36, 343 s
     - PASS, 42 of 42, 420 s
   * - ``electrical``
     - PASS, 19 of 19, 307 s
     -
   * - ``bench``
     - PASS, 11 of 11, 47 s
     - not run
   * - ``drc``
     - PASS, 3 of 3, 757 s
     -

The ``[frozen]`` tables keep ``base_layers``, ``pins``, ``pin_order``,
``outline``, ``clock_tree`` and every layer from V3 to ``Pad``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pe_cluster_rewire``
     - ``vision_array_tie``
   * - ``cells_added``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - 0
   * - ``nets_rerouted``
     - 2
     - 2

Against release 1.1
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pe_cluster`` 1.1
     - ``pe_cluster_rewire``
     - ``vision_array`` 1.1
     - ``vision_array_tie``
   * - setup slack, SS
     - +66.4 ps
     - +66.4 ps
     - +115.8 ps
     - +115.8 ps
   * - hold slack, FF
     - +9.2 ps
     - +9.2 ps
     - +4.3 ps
     - +4.3 ps
   * - wire length
     - 189,655.121 um
     - 189,655.139 um
     - 332,966.118 um
     - 332,967.252 um
   * - vias
     - 325,745
     - 325,747
     - 374,555
     - 374,556
   * - wire on M4 to M7
     - equal
     - equal
     - equal
     - equal
   * - DRC markers of the stock rules, not judged
     - 22,871
     - 22,871
     -
     -

Flat checks
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - ``pe_cluster_rewire``
     - ``vision_array_tie``
   * - flat timing, func at SS
     - PASS, setup +66.4 ps, hold +22.1 ps
     -
   * - flat timing, func at FF
     - PASS, setup +301.7 ps, hold +9.2 ps
     -

Not run or not checked
----------------------

* The trials that release 1.2 names were not run, because its layouts were
  not built: a spare gate of the partition with its inputs on two nets and
  its output open, and bit 0 of the top's metal revision moved from its tie
  cell to the unused one of the other polarity, with the RTL at metal
  revision 1 and the ``ID`` test's expected value changed.
* Neither trial changes the function, so neither has a source patch. The
  functional path was run up to the design check: a comment-only patch of
  ``rtl/csr.v`` was applied to a copy, and the sign-off command's ``lock`` and
  ``design`` checks passed on the design file that names it.
* The top's ``bench`` group was not run: its design file and RTL are those of
  release 1.1, on which the release run passed it.
* Each variant ran only the groups listed. ``levels``, ``gatesim``, power,
  drop and the scan shift check were not run on either.
* The DRC deck ran on its draw of windows (36 of the partition's 98).
* A variant of the partition keeps the partition's abstract, but its timing
  views for the top were not written.
