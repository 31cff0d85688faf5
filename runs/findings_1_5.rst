Findings of release 1.5
=======================

Runs: the spare stage (``flow/spares.tcl``) and the metal change (``flow/metal_eco.tcl``) with the
scripts of release 1.6, each run once at 4 threads through the flow's ``run`` target on its start
database of the release 1.5 build, then ``make metal masks-demo equiv-metal-demo equiv-metal
model-test-metal``. The DEFs of release 1.5 were copied beforehand and compared byte for byte.
Timing is the layout tool's on extracted parasitics at 937.5 MHz. The sign-off command was not run,
because neither DEF changed.

.. list-table::
   :header-rows: 1

   * - file
     - against release 1.5
   * - ``build/flow/power/7_power.def``
     - equal byte for byte
   * - ``build/flow/metal/8_metal.def``
     - equal byte for byte
   * - ``7_power.v``, ``7_power.spef``, ``8_metal.v``, ``8_metal.spef``, ``8_metal.mapping.tsv``
     - equal byte for byte
   * - ``7_power.gds``, ``8_metal.gds``
     - equal record by record apart from the date fields of the library and cell headers
   * - ``masks.txt``
     - equal byte for byte

Before the stages were run by hand, one ``make masks-demo`` also rebuilt the functional ECO, the gate
stage and the spare stage with the scripts of release 1.5, at the flow's 8 threads, because their
build files were a few milliseconds older than their inputs. Their DEFs were again equal to those
of release 1.5.

Mask check from V1 up (DR-56)
-----------------------------

The mask check took every layer whose name is M or V and a number as a metal or via layer, so a
change in V0 or M1, which lie inside the cells and under the rails, passed as metal-only. The check
now counts only M2 to M9 and V1 to V9 as metal or via layers. ``make masks-demo`` adds one V0 cut
(0.018 um square at the die centre) to a copy of haboob_power's GDS and passes only when the check
fails on that pair:

.. code-block:: text

   18/0	V0 drawing	1	base
   masks: none
   base and kept layers: differ
   mask layers: not a metal-only change: 18/0 (V0 drawing) differs in 1 places
   mask check on one added V0 cut: exit 1

.. list-table::
   :header-rows: 1

   * - pair
     - release 1.5 check
     - release 1.6 check
   * - haboob_power and haboob_metal
     - exit 0, masks V1 to M7
     - exit 0, masks V1 to M7
   * - haboob_power and its copy with one V0 cut
     - exit 0, masks V0
     - exit 1, V0 a base layer

Nets moved by the router (DR-57)
--------------------------------

Both stages destroy the wires of the nets whose pins changed and route them again, and the records
counted only those. The router also moves neighbouring wires to clear spacing. Both scripts now
read every signal net's wires from the database before the change and after routing, compare
them, and name the nets that differ without a changed pin. Spare stage (``7_power.rpt``):

.. code-block:: text

   nets routed again: 98, new nets: 99
   nets whose wires differ from the start: 251, 54 of them with no changed pin
     _001344_ _002213_ _002960_ _004004_ _004006_ _004064_
     ...
     net7734 net7768 net8656 net9768 net10054 out_data[88]

Metal change (``8_metal.rpt``):

.. code-block:: text

   nets routed: 72
   nets whose wires differ from the start: 76, 4 of them with no changed pin
     _001341_ _001629_ net7849 net8828

The figures are those of the review, and 76 is the count of the sign-off's frozen check of
haboob_metal. No routing was changed, because the moved wires stay in the metal and via layers and
every net is timed.

New paths of the metal change (DR-58)
-------------------------------------

The script of release 1.5 took the worst pin slack of the loads behind the changed gates, and a
pin's slack also covers old paths through the unchanged pins of those gates. Its 252.0 ps of setup
and 26.6 ps of hold came from such old paths. The script now searches the paths through the new
nets (``metal_sequence_*``) in func and shift at SS and FF, and gives the worst into the count flops
and into the store and output registers apart. The scan links from the count flops keep their pins,
but their nets gained the new loads, so they are reported on their own.

.. code-block:: text

   new paths, func slow: worst setup slack into the count flops 429.2 ps, u_egress.end_delay[2]$_DFF_P_/QN to spare_8_3_flop_1/D
   new paths, func slow: worst setup slack into the store and output 330.6 ps, u_egress.end_delay[2]$_DFF_P_/QN to u_egress.out_data[40]$_DFFE_PP_/D, 80 ends in all
   new paths, func fast: worst hold slack into the count flops 35.6 ps, spare_8_1_flop_0/QN to spare_8_1_flop_0/D
   new paths, func fast: worst hold slack into the store and output 51.0 ps, spare_8_2_flop_0/QN to u_egress.g_store[0].entry_data[33]$_DFF_P_/D, 80 ends in all
   count flop scan links, func fast: worst hold slack 18.8 ps, spare_8_1_flop_0/QN to spare_8_1_flop_1/SI, 8 ends

.. list-table::
   :header-rows: 1

   * - figure, func mode
     - release 1.5 script
     - review
     - release 1.6 script
   * - worst new hold at FF
     - 26.6 ps (old path to out_data[34])
     - 35.7 ps, count loop
     - 35.6 ps, count loop of spare_8_1_flop_0
   * - worst new hold into the store at FF
     - not given
     - 51.0 ps
     - 51.0 ps
   * - worst new setup at SS
     - 252.0 ps (old path to out_data[37])
     - at least 384.9 ps
     - 330.6 ps, into out_data[40]
   * - scan link hold at FF
     - not given
     - not given
     - 18.8 ps

The review's 35.7 ps is the path listing's 35.65 ps, which the script rounds to 35.6. The
review's 384.9 ps came from the listing of release 1.5, which ended at the store and did not reach
the output register. The path from end_delay[2] through bit 40's NAND2 select and the read path
into out_data[40] keeps 330.6 ps. Shift mode gives the same hold, and its setup is set by its
10 ns period.

Failing equivalence of haboob_metal
-----------------------------------

The failing copy of release 1.5 (the store loads of bits 33 and 34 crossed) ended without an answer
(exit 2). The checker pairs the count flops with the reference's summary_sequence registers by what
they feed, and a fault there breaks that pairing. The same held for two faults behind the count
flops tried here by hand, each on haboob_metal's checked netlist:

.. list-table::
   :header-rows: 1

   * - copy of the checked netlist
     - exit
   * - field bits 33 and 34 crossed at the read path gates (OA332x1)
     - 2, registers without partner
   * - bit 33's read path gate on metal_sequence_sum_0
     - 2, registers without partner
   * - count flops named after summary_sequence[0] to [7]
     - 0
   * - named, and bits 33 and 34 crossed at the read path gates
     - 1, out_data[33] and out_data[34] differ

``make equiv-metal-demo`` (``tools/equiv_demo.mk``) runs the last two and passes only on exit 0 and
then exit 1. ``make equiv-metal`` on the rerun database still proves haboob_metal equal to the
triply patched netlist (exit 0).

Model tests of the triply patched copy
--------------------------------------

``make model-test-metal`` runs the patched model's tests on the copy's own case files (29 passed).
With one digit of the last record of the copy's ``sequence.hex`` changed, test_case_file[sequence]
failed and make stopped (1 failed, 28 passed). The file was then restored.

Not run or unchecked
--------------------

- The sign-off of haboob_power and haboob_metal was not run again, and the later levels were not
  rebuilt, because the DEFs are unchanged.
- The new failure branches of the metal change's timing (no new net, no timed path through the new
  nets, a count flop without exactly one scan load) were not made to fire.
- ``make equiv-metal`` itself still ends without an answer (exit 2) on a fault behind the count
  flops. It fails such a change but does not name the difference. Naming the count flops after
  the reference's registers in its checked copy would give exit 1, as the demonstration shows,
  but that step is not part of it.
- The wire comparison reads the database's wire encoding, so a net routed again along the same
  shapes counts as unchanged, as it does in the DEF.
