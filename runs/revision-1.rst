revision-1: the revision register and its tie cells
====================================================

This run built the top with the revision register ``ID`` of release 1.2
(specification, section Revision register). ``make final-pe_cluster`` and
then ``make final-vision_array``, each with ``NUM_CORES=3 SYNTH_THREADS=3``,
ran from an empty build folder in a working tree at the commit that adds the
tie pairs to the layout. The partition synthesized to the same netlist as
release 1.1, byte for byte. No whole sign-off run was made; the groups that
were run are listed below.

Synthesis
---------

Top only, own logic, ``build/vision_array/synth/counts.txt``. The figures
before are a synthesis of the parent commit with the same script and tool.

.. list-table::
   :header-rows: 1

   * - Count
     - Before
     - With ``ID``
   * - cells
     - 24,906
     - 24,911
   * - logic
     - 24,238
     - 24,334
   * - buffers
     - 659
     - 552
   * - tie cells
     - 2
     - 18
   * - SLVT cells
     - 357 (1.4%)
     - 316 (1.3%)
   * - worst slack, estimate
     - +46.5 ps
     - +33.2 ps

Each of the 16 tie cells drives its own net ``u_csr.revision[N]``, which the
read logic takes as an input (one or two pins each). The rest of the change
is synthesis choosing other structures elsewhere in the top.

Layout
------

The floorplan log reads ``ID ties: 16 kept, 0 partners added beside them``,
and its tie repair left the 16 cells under their names (``9 tie(s) keep
several loads, up to 2 on net u_csr.revision\[8\]``). The repair step after
global placement reads ``ID ties: 16 kept, 16 partners added beside them``.
In the final database every tie and ``_flip`` partner is placed, dont_touch,
and tied to ``VDD`` and ``VSS``. ``make check-revision-ties`` on the final DEF
(after the ECO, which changed nothing):

.. list-table::
   :header-rows: 1

   * - Bit
     - Tie cell
     - Pair centre (um)
     - Apart (um)
   * - 0
     - TIELO
     - 78.813, 18.495
     - 0.465
   * - 1
     - TIELO
     - 77.679, 20.385
     - 1.265
   * - 2
     - TIELO
     - 78.705, 20.655
     - 0.162
   * - 3
     - TIELO
     - 76.761, 17.415
     - 0.756
   * - 4
     - TIELO
     - 78.327, 15.255
     - 0.346
   * - 5
     - TIELO
     - 78.489, 14.715
     - 1.061
   * - 6
     - TIELO
     - 80.163, 7.425
     - 0.872
   * - 7
     - TIELO
     - 78.705, 9.315
     - 0.692
   * - 8
     - TIELO
     - 82.863, 12.015
     - 0.594
   * - 9
     - TIEHI
     - 79.137, 11.745
     - 0.291
   * - 10
     - TIELO
     - 81.783, 13.365
     - 0.346
   * - 11
     - TIELO
     - 78.597, 4.995
     - 0.886
   * - 12
     - TIEHI
     - 79.623, 3.105
     - 1.092
   * - 13
     - TIELO
     - 79.839, 9.315
     - 0.551
   * - 14
     - TIELO
     - 82.485, 10.665
     - 1.504
   * - 15
     - TIELO
     - 82.215, 12.825
     - 1.782

Every tie drives only ``u_csr.revision[N]``, as its one driver, and every
partner's output is open. The detailed route ended with 0 violations.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``signoff run signoff/vision_array.toml --only design,bench``
     - PASS, 14 and 16 items; the locked bench passes all 11 runs (the
       bench check runs only the design's own bench)
   * - ``--only coverage``, with the revision testbench as extra bench
     - PASS, 100% of 772 lines and 467 branches; the locked bench alone
       gives 99.9% and 99.8%, because it never reads 0x0F
   * - ``--only mutants``
     - PASS, 30 of 30 and 20 of 20 in control, also by the locked bench
       alone; no mutant was drawn in the read of ``ID``
   * - ``make check-id-rtl``, ``check-id-synth``, ``check-id``
     - BENCH PASS, 29 reads each, in 4, 7 and 8 seconds
   * - ``--only structure,slack,electrical`` on the final layout
     - PASS; setup +111.4 ps, hold +2.1 ps (FF, ``scan_in[3]`` into
       ``u_cluster0``)

Each check was also seen to fail:

* The testbench on a copy of the RTL with ``REVISION`` at 0x1201 printed
  ``register 0f expected 56411200, got 56411201`` and BENCH FAIL.
* ``make check-id`` on a copy of the final top netlist in which
  ``u_csr.revision[3]`` was moved from its tie cell to
  ``u_csr.u_revision3.tie.u_cell_flip``, as a metal change would move it,
  read 0x56411208 and failed. The same copy shows that the bit follows its
  tie cell through the routed netlist.
* ``make check-revision-ties`` failed on a copy of the final DEF with bit 3's
  partner 20 um away (``pair ... 19.244 um apart``), and on one with the
  bit's net moved to the partner (``drives no net``, partner output not
  open).
* Synthesis stopped with ``found 15 revision tie cells, not 16`` on a copy
  of the RTL with bit 15 assigned directly, and the layout script stopped
  with ``FLW-0080 No tie cell for bit 0 of ID`` on a netlist without them.

Not checked
-----------

No whole sign-off run was made, so DRC, LVS, equivalence, the ``rtl``
comparison, gate-level simulation, power and drop were not run on this
layout. The hold slack at FF fell from release 1.1's +4.3 ps to +2.1 ps, on
the same kind of path from a scan input into a partition. It stays
positive, the path lies far from the tie cells, and it was not traced
further. The revision testbench counts for coverage and mutants except at a
release, where only the locked bench counts. No metal-only change was made
on the layout itself; the flip was shown on the netlist alone.
