eco-trial-1.2: the metal-only ECO stage on copies of release 1.2's layouts
==========================================================================

These trials prove the metal-only ECO stage (integration notes, section
Metal-only changes) on copies of the layouts of run *signoff-8*, one change
at each level. They are trials on copies and are not released; the first
functional metal-only ECO will be a release of its own.

Release 1.2's partition is byte for byte signoff-8's, so the partition's
trial holds for the release as it stands. The top's layout changed after
signoff-8 (design review R34 and R35), and its trial was repeated on release
1.2's own top layout in part (section Top trial on release 1.2's layout,
at the end).

.. list-table::
   :header-rows: 1

   * - Variant
     - Patch
     - Change
   * - ``pe_cluster_spare``
     - ``eco/pe_cluster_spare``
     - inputs A and B of the spare NAND2 ``spare_20_nand2_0`` moved from its
       cluster's tie net ``spare_20_low`` to the nets
       ``gen_group[3].gen_pe[2].u_pe._1214_`` and ``_1227_`` (two AND2
       outputs of PE 14 beside it), output left open
   * - ``vision_array_revision``
     - ``eco/vision_array_revision``
     - bit 0 of ``ID`` moved from the low tie ``u_csr.u_revision0.tie.u_cell``
       to the high tie ``u_cell_flip`` beside it, with ``REVISION`` at
       ``16'h1201`` in ``rtl/csr.v`` and the ``ID`` testbench's expected value
       at ``0x5641_1201`` in the source patch

Both patches route on M2 and M3. The stages (``make eco-pe_cluster ECO=spare
NUM_CORES=4`` and ``make eco-vision_array ECO=revision NUM_CORES=2
SYNTH_THREADS=2``) ran at commit 4de9cbd's patches on signoff-8's build, and
each variant's sign-off groups ran one at a time, each into its own folder
(``make eco-signoff-LEVEL``, 4 threads), beside signoff-8's own runs.

The stage
---------

.. code-block:: text

    pe_cluster_spare
    Patch: 4 operations on 3 nets, routed on M2-M3
    Held 32108 nets with 623687 shapes
    Detailed route: 0 violations on the changed nets, 34886 between held nets
    Net gen_group\[3\].gen_pe\[2\].u_pe._1214_: 3 pins, 1.93 um of wire
    Net gen_group\[3\].gen_pe\[2\].u_pe._1227_: 3 pins, 2.79 um of wire
    Net spare_20_low: 16 pins, 4.14 um of wire
    Whole layout: 0 routing violations
    Wiring faults: 0

    vision_array_revision
    patched rtl/csr.v into build/vision_array/eco_revision/source/rtl/csr.v
    patched tb/vision_array_id_tb.sv into build/vision_array/eco_revision/source/tb/vision_array_id_tb.sv
    Patch: 2 operations on 1 nets, routed on M2-M3
    Held 32114 nets with 714968 shapes
    Detailed route: 0 violations on the changed nets, 41604 between held nets
    Net u_csr.revision\[0\]: 2 pins, 0.38 um of wire
    Whole layout: 0 routing violations
    Wiring faults: 0

The top's variant was synthesized again from the patched RTL and proved equal
to it by the synthesis flow's equivalence check before its layout was
patched. The violations between held nets are
those of the held wiring as special wiring, which is not merged into shapes;
the whole spliced layout is checked again with its nets as ordinary nets.

Verdicts
--------

Each group ran with ``signoff run signoff/LEVEL_NAME.toml --only GROUP -j 4
--out build/signoff/LEVEL_NAME.GROUP``:

.. list-table::
   :header-rows: 1

   * - Group
     - ``pe_cluster_spare``
     - ``vision_array_revision``
   * - ``frozen``
     - PASS, 19 of 19, 134 s
     - PASS, 19 of 19, 169 s
   * - ``equiv``
     - PASS, 6 of 6, 50 s
     - PASS, 6 of 6, 59 s
   * - ``rtl``
     - PASS, 7 of 7, 295 s
     - PASS, 6 of 6, 155 s
   * - ``routing``
     - PASS, 6 of 6, 198 s
     - PASS, 6 of 6, 322 s
   * - ``lvs``
     - PASS, 7 of 7, 72 s
     - PASS, 7 of 7, 576 s
   * - ``slack``
     - PASS, 36 of 36, 339 s
     - PASS, 42 of 42, 440 s
   * - ``electrical``
     - PASS, 19 of 19, 381 s
     - PASS, 19 of 19, 460 s
   * - ``bench``
     - PASS, 11 of 11, 44 s
     - PASS, 16 of 16, 106 s, with the patched revision testbench as
       its extra bench
   * - ``drc``
     - PASS, 3 of 3, 930 s
     - PASS, 3 of 3, 5,759 s

The top's ``equiv`` and ``rtl`` compare the variant with the RTL of the
source patch, through the variant's design file and resynthesized netlist.

``[frozen]`` against the released DEF, keeping ``base_layers``, ``pins``,
``pin_order``, ``outline``, ``clock_tree`` and the wires of V3 and every
layer above it:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``pe_cluster_spare``
     - ``vision_array_revision``
   * - ``cells_added``
     - 0
     - 1
   * - ``cells_removed``
     - 0
     - 1
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 3
     - 1
   * - setup and hold slack at sign-off
     - +67.9 ps, +8.3 ps (signoff-8: +68.1 ps, +8.3 ps)
     - +109.6 ps, +1.0 ps (signoff-8: the same)
   * - wire length, vias
     - 195,887.5 um, 333,561 (signoff-8: 195,886.8 um, 333,560)
     - 331,638.1 um, 378,039 (signoff-8: 331,638.3 um, 378,037)
   * - DRC markers of the stock rules, not judged
     - 23,463 (signoff-8: 23,463)
     - 171,843 (signoff-8: 171,843)

At the top the check counts one cell added and one removed, though no cell
was placed, moved or taken out: the check's placement dumps of the released
and the patched DEF are equal, and the netlists differ only in which of bit
0's two tie cells drives ``u_csr.revision[0]``.

Revision testbench
------------------

``make eco-id-vision_array ECO=revision`` ran the revision testbench with the
patched expected value on the variant's patched RTL and on its netlist (the
partition's routed netlist and the variant's top netlist):

.. code-block:: text

    ID testbench on the rtl design
    ID bench: 29 reads passed
    BENCH PASS
    ID testbench on the final design
    ID bench: 29 reads passed
    BENCH PASS

The released testbench, which expects ``0x5641_1200``, fails on the
variant's netlist, so the bit is flipped by the metal change alone:

.. code-block:: text

    ERROR at 1725.804 ns: after reset: register 0f expected 56411200, got 56411201
    ERROR at 5085.804 ns: after writes to ID: register 0f expected 56411200, got 56411201
    BENCH FAIL: 2 errors

Flat checks
-----------

``make eco-checks-LEVEL`` ran the flat timing check with each variant in
place of its released level (the variant's timing run and signoff-8's whole
run of the other level), the flat clock check, and the trunk-layer, spare
distance and, at the top, revision tie checks on the variant's DEF:

.. list-table::
   :header-rows: 1

   * - Check
     - ``pe_cluster_spare``
     - ``vision_array_revision``
   * - flat timing, func and shift at SS, TT and FF
     - PASS, 6 of 6
     - PASS, 6 of 6
   * - clock trunk on its layers
     - PASS, 98.1% of 3,042.5 um on M5 and M6 (signoff-8: the same)
     - PASS, 97.0% of 2,381.3 um on M6 and M7 (signoff-8: the same)
   * - revision ties, bit 0 flipped
     -
     - PASS: ``u_cell_flip`` drives ``u_csr.revision[0]``, ``u_cell``'s
       output is open, the pair 0.556 um apart
   * - flat clock check at SS
     - PASS, insertion 345.5 ps, skew 57.7 ps
     - PASS, insertion 345.5 ps, skew 57.7 ps
   * - flat clock check at FF and TT, spare distance check
     - not finished when this record was written
     - not finished when this record was written

Without ``REVISION_FLIPPED``, the revision tie check fails on the top's
variant, as it must (``u_cell`` drives no net, ``u_cell_flip``'s output is
open). The spare distance check fails on signoff-8's top itself (run record
*signoff-8*), and the top's variant keeps that placement.

Not run or not checked
----------------------

* Each variant ran only the groups in the table. ``lock``, ``design``,
  ``coverage``, ``mutants``, ``gatesim``, ``power``, ``ir``, ``levels`` and the
  scan shift check were not run on either variant.
* The partition holds no revision register, so the revision testbench ran
  on the top's variant alone.
* The DRC deck ran on its draw of windows, as in every run of the sign-off
  command.
* The partition's variant keeps the partition's abstract; its timing views
  for the top were not written, and the top was not signed off with it in
  place. The flat checks read it with the released top.
* Neither variant is released. The patches stay in ``eco/`` as the proving
  trials of release 1.2.

Top trial on release 1.2's layout
---------------------------------

The same top patch was applied to the working build of commit 98508ec,
whose final DEF files equal those of the release run (run record
*release-1.2*), with ``make eco-vision_array ECO=revision NUM_CORES=4``
after ``scripts/eco.mk`` had been made to build a variant again when its
released layout changes (commit 76a6ece; before it, make kept a variant of
an earlier layout, whose ``[frozen]`` check failed against the new DEF, and
that run was discarded). The stage:

.. code-block:: text

    Patch: 2 operations on 1 nets, routed on M2-M3
    Held 32077 nets with 714571 shapes
    Detailed route: 0 violations on the changed nets, 41078 between held nets
    Net u_csr.revision\[0\]: 2 pins, 1.62 um of wire
    Whole layout: 0 routing violations
    Wiring faults: 0

The resynthesized netlist of the patched RTL was proved equal to it, as
before. Each group ran with ``signoff run signoff/vision_array_revision.toml
--only GROUP -j 4``, beside the release run:

.. list-table::
   :header-rows: 1

   * - Group
     - ``vision_array_revision`` on release 1.2's layout
   * - ``frozen``
     - PASS, 19 of 19, 155 s: cells added 1, removed 1, resized 0, moved 0,
       nets rerouted 1
   * - ``electrical``
     - PASS, 19 of 19, 390 s
   * - ``slack``
     - PASS, 42 of 42, 546 s: setup +130.5 ps, hold +11.0 ps (release 1.2:
       the same)
   * - ``equiv``
     - PASS, 6 of 6, 71 s
   * - ``rtl``
     - PASS, 6 of 6, 171 s
   * - ``bench``
     - PASS, 16 of 16, 71 s, with the patched revision testbench as its
       extra bench
   * - ``routing``
     - PASS, 6 of 6, 490 s
   * - ``lvs``
     - PASS, 7 of 7, 656 s

``make eco-id-vision_array ECO=revision`` passed on the variant's patched RTL
and on its netlist (29 reads each, ``ID`` at ``0x5641_1201``), and the
released testbench failed on the variant's netlist with the same two errors
as on signoff-8's (``register 0f expected 56411200, got 56411201``).

Not run on release 1.2's top layout: the DRC group (it passed on
signoff-8's layout in 5,759 s at 4 threads, more than the time left beside
the release run), and the flat timing, flat clock, trunk, spare distance
and revision tie checks of ``make eco-checks-vision_array``.

