signoff-5: both levels after the line numbering
================================================

Both levels were built again from an empty build folder: the partition from
the committed RTL (two builds gave the same DEF), the top with the pin-edge obstruction, the
pin lane and the M8 and M9 straps 10.8 um apart (run route-1). The ECO stage
found no clock net over 24 sinks and passed the routed top through.

Partition
---------

The first whole run of the partition passed every check but ``record``: its
layout differs from signoff-3's, which came from older RTL (25,776 cells
synthesized against 25,679), and the wire length moved by 2.6%:

.. code-block:: text

    FAIL  record       16 of 17 items passed, 0 s
            fail wire_length_um: 1.8605e+05, recorded as 1.8132e+05 (within 3.63e+03)

The run with ``--record`` then wrote the figures and passed:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 1776 s
    PASS  lvs          7 of 7 items passed, 195 s
    PASS  ir           2 of 2 items passed, 1036 s
    PASS  slack        36 of 36 items passed, 484 s
    PASS  mutants      2 of 2 items passed, 1856 s
    SIGNOFF PASS pe_cluster: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-5
   * - setup slack, SS
     - +48.0 ps
     - +24.3 ps
   * - hold slack, FF
     - +17.7 ps
     - +16.2 ps
   * - static drop, VDD
     - 0.22%
     - 0.22% (1.53 mV)
   * - power on the workload
     - 18.0 mW
     - 18.0 mW
   * - wire length
     - 181,322 um
     - 186,050 um
   * - mutants caught
     -
     - 29 of 30 (1 proved equivalent), 18 of 20 in control

The partition's draw left three survivors. Two are the line store's read
decode (``rtl/line_store.v`` line 24: ``opcode != 5'd16`` and ``opcode !=
5'd0`` stuck at 1). They change the partition only for a NOP or ``LUTLD``
word with ``srca`` 9, and the sequencer issues NOP as an all-zero word and
``LUTLD`` with ``srca`` 0, so no test through the top reaches them; only a
bench of the partition alone could. The third drops the reset
of one writeback flag of PE 1 (``ex2_acc_write``, ``rtl/pe.v`` line 250). In
reset that flag follows the decode of the NOP that EX1 holds, so it is 0 after
two cycles, and the reset synchronizer holds the partition's reset for
longer; no test through the top reaches it either. The test
``register_reset``, added for the reset of the PE registers, fails on a copy
of the RTL that drops the whole reset branch of those flags, but not on this
mutant (run ``signoff run signoff/pe_cluster.toml --only
lock,design,bench,coverage,mutants`` with it, same three survivors).

Top
---

The top's whole run, with ``--record`` since the top had no row in
runs/signoff.csv, passed every check after the partition's passing run:

.. code-block:: text

    PASS  routing      6 of 6 items passed, 653 s
    PASS  ir           2 of 2 items passed, 949 s
            drop/VDD: 1.3397 % (at most 1.4), 9.38 mV at u_ingress_fifo.u_ram_low.u_macro (257.379, 18.048)
            drop/VSS: 1.2659 % (at most 1.4), 8.86 mV at u_ingress_fifo.u_ram_high.u_macro (246.859, 17.664)
    PASS  mutants      2 of 2 items passed, 1690 s
    PASS  drc          3 of 3 items passed, 2694 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS vision_array: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-4
     - signoff-5
   * - setup slack, SS
     - +92.6 ps
     - +62.4 ps, ``egress_ready`` to the egress data register
   * - hold slack, FF
     - +15.8 ps
     - +13.9 ps, ``instr_data[25]`` to the instruction skid buffer
   * - static drop, VDD and VSS
     - 1.81%, 1.82%
     - 1.34%, 1.27%
   * - power on the workload, with the partitions
     - 100.6 mW
     - 100.7 mW
   * - top cells synthesized
     - 23,798
     - 24,899
   * - mutants caught
     - not run
     - 30 of 30 (1 more proved equivalent), 20 of 20 in control

The drop fell from 1.82% to 1.34% with the M8 and M9 straps at 10.8 um; a run
of ``--only power,ir`` on the same layout before the whole run gave 1.31% and
1.25%. The worst node is still at the FIFO SRAMs, so the margin of 0.06% is
thin: the next step there, if the SRAMs' power grows, is M6 and M7 stripes of
the macro grid over them. The sequencer's surviving mutant of earlier draws
(line 63) is now caught by the ``restart`` test. The ``register_reset`` test
was committed while this run's bench was building, so the run's plusargs
still had ``+test=kernel,morph`` for that entry.
