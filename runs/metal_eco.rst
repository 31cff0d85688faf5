Sequence number by metal change
===============================

Runs: ``make metal equiv-metal eco equiv-eco equiv-eco-scan fast-endpoints fast equiv-fast`` on
haboob_power's routed database of the release 1.5 build (record Macro clock gating, section Gate
size and spare cells, release 1.5), then ``make handoff``, ``make checks`` on each database and
``signoff run --record`` on haboob_metal, haboob_power, haboob_eco and haboob_fast, two at a time
on 7 threads each, on the working tree that became commits 6defbad to 3c2f8b5. The layout steps
ran with the scripts of commit 6defbad. The clean run of release 1.5 (record Releases,
section Release 1.5) rebuilt the same databases from its commit. Timing before sign-off is the layout
tool's, on extracted parasitics, at 937.5 MHz unless a period is named.

Spare cells
-----------

haboob_power holds 693 spare cells in 33 clusters of 21, placed after the macro clock gates
(Haboob-SRE specification, section Spare cells). The cluster centres stand on a grid of 9 columns
by 6 rows. Rows 3 and 4, between the key queues and the value macros, are full. Row 0 holds
clusters in columns 5 to 8, east of and between the value macros, rows 1 and 2 in those columns and
the west column, and row 5 only in the west column. The 21 centres left out lie over or beside the
macros, where the specification's rules drop them. The picture shows every spare of haboob_metal
over the whole die, north up, free spares in orange and those that the change uses in blue
(``make metal-picture``, drawn by ``scripts/region_picture.py`` from haboob_metal's DEF):

.. image:: metal_spares.png

The change takes the four clusters nearest the mean place of its sixteen masked gates, (272.5,
70.6) um beside the egress store: spare_8_2, spare_8_1, spare_7_2 and spare_8_3. It uses 54 of
their 84 cells, and 639 spares stay free (``build/flow/metal/8_metal.spares_used.tsv``). Each of
the four keeps its AND2x2, AO21x1, OA21x2, BUFx2, HB1xp67 and tie cells, and spare_8_3 also its
last NOR2xp67 and INVx1. No flop, XOR2, XNOR2, OR2, AO22 or NAND2 is left in them, so for a later
change at the egress store the nearest free spare flops are in spare_7_1, spare_8_0, spare_7_3 and
spare_6_2, 52 to 67 um from the masked gates (design review, section Review of the spare cells and
the metal change).

Patch and reference netlist
---------------------------

The patch in ``eco/metal`` adds the 8-bit count summary_sequence to haboob_egress (Haboob-SRE
specification, section Sequence number). The triply patched copy synthesizes with the frozen
script to 69,680 cells and 17,133 registers, against 69,599 and 17,125 for the doubly patched copy.
This netlist is the reference of the equivalence checks below.

The copy's bench checks SEQUENCE on every terminator against the case files and against its own
count, and it passed in the sign-off of haboob_metal. ``make check-latency`` on the copy gave a
worst of 7 cycles over 11,345 runs timed in the twelve bench runs. With the RTL patch left out of a
scratch copy, the terminators run failed where a terminator carried SEQUENCE 0 in place of 1. No
mutant of the sign-off's mutation run fell in the new count, so six mutants of it were made by
hand in scratch copies (reset dropped, a 7-bit count, run records counted, a store entry that reads
the live count, among them), and each failed at least one bench run in the simulator. The patched model's 29 tests pass on the copy (``make model-test-metal``), and fail with a
changed digit in the copy's ``sequence.hex``. None of
these scratch runs is committed.

Attempts
--------

Three runs of ``flow/metal_eco.tcl`` failed before the one kept:

#. The first stopped at its anchors with "reads result bit 1 without end_delay[2]". It had taken
   the nets behind end_delay[2]'s QN as the true polarity. The flop stores end_delay[2] itself,
   so its QN carries the inverse, and the masked gates read a net of the other side (net9596).
#. The second stopped on a fault in the script's own bookkeeping of the spares, before it changed
   the database.
#. The third mapped and routed the change and met timing in the layout tool, but the sign-off's
   electrical check failed on slew at SS. The script had taken the inverse of end_delay[2] from
   the flop's own QN, whose one load was a BUFx6f, and gave that net 10 more pins in four
   clusters:

   .. code-block:: text

      fail slew/func/SS: 12 pins over; worst spare_8_3_nand2_1/A 0.3448 ns (at most 0.32), spare_8_3_ao22_0/B1 0.3448 ns (at most 0.32)
      fail slew/shift/SS: 12 pins over; worst spare_8_3_nand2_1/A 0.3448 ns (at most 0.32), spare_8_3_ao22_0/B1 0.3448 ns (at most 0.32)
      SIGNOFF FAIL haboob_metal (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

   The record item failed only because that run had no ``--record`` and ``runs/signoff.csv`` had
   no row for haboob_metal yet.

The kept script takes each polarity from the net of its strongest repeater: end_delay[2] from
net6660 (BUFx16f) and its inverse from net14095, the output of the BUFx6f on the flop's QN. The
worst slew at SS is now 270.6 ps, on a macro gate's enable and not on a spare. The rounds had been
run once on the third database and were run again on the kept one.

Mapping
-------

``build/flow/metal/8_metal.rpt``:

.. code-block:: text

   anchors: end_delay[2] on 20 nets and its inverse on 7, reset net7237
   masked gates centred at (272.5, 70.6) um; clusters used: spare_8_2 spare_8_1 spare_7_2 spare_8_3
   end_delay[2] taken from net6660 (BUFx16f_ASAP7_75t_L), its inverse from net14095 (BUFx6f_ASAP7_75t_SL)
   spares used: 54 of 693 in 4 clusters
   nets routed: 72
   cells added, removed, resized or moved: none of 223549, fill included
   nets whose wires differ from the start: 76, 4 of them with no changed pin
     _001341_ _001629_ net7849 net8828

The last two lines come from the script of release 1.6, run again on the same start at 4 threads,
which wrote the same DEF byte for byte (record Findings of release 1.5).

Each field bit takes a count flop and its logic from one cluster (``8_metal.mapping.tsv``, cells
named after their cluster, ``spare_8_2_xnor2_0`` for example). The functions are those of the
specification: n is the flop's QN, the sum feeds the NOR2 with the core reset into D, f_n is the
complement of the new field bit and the carry goes to the next bit. Each bit had two masked gates,
one that writes the eight store entries and one that feeds the output register's read path
through an AO32x1. Their result pin moved to f_n and their end_delay[2] pin to the cluster's
tie-low net.

.. list-table::
   :header-rows: 1

   * - bit
     - cluster
     - count flop
     - sum
     - clear
     - f_n
     - carry
     - masked gates (store, read path)
   * - 33
     - spare_8_2
     - flop_0
     - xnor2_0
     - nor2_0
     - ao22_0
     - or2_0
     - _091035_, _094224_
   * - 34
     - spare_8_2
     - flop_1
     - inv_0, xor2_0
     - nor2_1
     - nand2_0, nand2_1, nand2_2
     - nor2_2, inv_1
     - _091036_, _094226_
   * - 35
     - spare_8_1
     - flop_0
     - xnor2_0
     - nor2_0
     - ao22_0
     - or2_0
     - _091037_, _094228_
   * - 36
     - spare_8_1
     - flop_1
     - inv_0, xor2_0
     - nor2_1
     - nand2_0, nand2_1, nand2_2
     - nor2_2, inv_1
     - _091038_, _094230_
   * - 37
     - spare_7_2
     - flop_0
     - xnor2_0
     - nor2_0
     - ao22_0
     - or2_0
     - _091039_, _094232_
   * - 38
     - spare_7_2
     - flop_1
     - inv_0, xor2_0
     - nor2_1
     - nand2_0, nand2_1, nand2_2
     - nor2_2, inv_1
     - _091040_, _094234_
   * - 39
     - spare_8_3
     - flop_0
     - xnor2_0
     - nor2_0
     - ao22_0
     - or2_0
     - _091041_, _094236_
   * - 40
     - spare_8_3
     - flop_1
     - inv_0, xor2_0
     - nor2_1
     - nand2_0, nand2_1, nand2_2
     - none
     - _091042_, _094238_

The store gates are NOR2x1 and the read path gates OA332x1. Of the 72 nets routed again, 46 are
new (``metal_sequence_*``) and 26 changed their pins. These are end_delay[2] (net6660, 8 pins more)
and its inverse (net14095, 10 more), the core reset (net7237, 8 more), the three end_delay[2] nets
that the masked gates left (net9596, net10289 and net6662), lane 0's eight result nets
(_000325_ to _000332_), each moved from its two masked gates to one spare, and in each cluster the
tie net and the two scan nets that the count flops now also drive. The router also moved the
wires of four neighbouring nets whose pins did not change (net7849, net8828, _001341_ and
_001629_), so 76 nets differ from the start, as the sign-off's frozen check counts (design review,
DR-57).

Timing
------

Worst slack before (haboob_power) and after (haboob_metal), both in ps, on extracted parasitics:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before
     - setup after
     - hold before
     - hold after
   * - func, SS
     - 25.3
     - 25.3
     - 29.4
     - 29.4
   * - func, FF
     - 197.7
     - 197.7
     - 8.9
     - 8.9
   * - shift, SS
     - 59.0
     - 59.0
     - 29.4
     - 29.4
   * - shift, FF
     - 499.5
     - 499.5
     - 8.9
     - 8.9

The script of release 1.5 took the worst pin slack over the D pins of the count flops and the
store and the AO32x1 inputs behind the read path gates, and gave 252.0 ps of setup at SS and
26.6 ps of hold at FF. A pin's slack covers every path through it, so both figures came from old
paths through unchanged pins of the read path gates (design review, DR-58). The script of release
1.6 times the paths through the new nets (``metal_sequence_*``) and, apart, the scan links from
the count flops, whose nets gained the new loads. Its lines from the rerun on the same start:

.. code-block:: text

   new paths, func slow: worst setup slack into the count flops 429.2 ps, u_egress.end_delay[2]$_DFF_P_/QN to spare_8_3_flop_1/D
   new paths, func slow: worst setup slack into the store and output 330.6 ps, u_egress.end_delay[2]$_DFF_P_/QN to u_egress.out_data[40]$_DFFE_PP_/D, 80 ends in all
   count flop scan links, func slow: worst setup slack 918.1 ps, spare_7_2_flop_1/QN to g_lane[3].u_lane.round_valid$_DFF_P_/SI, 8 ends
   new paths, func fast: worst hold slack into the count flops 35.6 ps, spare_8_1_flop_0/QN to spare_8_1_flop_0/D
   new paths, func fast: worst hold slack into the store and output 51.0 ps, spare_8_2_flop_0/QN to u_egress.g_store[0].entry_data[33]$_DFF_P_/D, 80 ends in all
   count flop scan links, func fast: worst hold slack 18.8 ps, spare_8_1_flop_0/QN to spare_8_1_flop_1/SI, 8 ends
   new paths, shift slow: worst setup slack into the count flops 579.9 ps, core_rst_n to spare_8_2_flop_1/D
   new paths, shift fast: worst hold slack into the count flops 35.6 ps, spare_8_1_flop_0/QN to spare_8_1_flop_0/D

The 80 ends are the D pins of the eight count flops, the 64 store entries and the eight out_data
registers of bits 33 to 40. The tightest new hold is the count flop's own loop and not the store,
which the specification had named as the short path to watch. The tightest new setup path runs
from end_delay[2] through bit 40's NAND2 select and the read path into out_data[40]. The path
listing of release 1.5 (``8_metal.paths.rpt``) ended at the store's D pins and gave 384.94 ps into
g_store[0].entry_data[40], which the review took as the least setup. Shift mode gives the same
hold, and its setup into the store and output (8,996.0 ps) is set by its 10 ns period.

Equivalence
-----------

``make equiv-metal`` proved haboob_metal's routed netlist equal to the triply patched netlist,
register by register, with scan_en and scan_mode held low (exit 0). The checked copy leaves out
the 58 spare flops whose D is still on a tie net and joins their scan links
(``tools/equiv_netlist.tcl``). Such a flop holds its tied D and feeds only the next flop's scan
input, which scan_en held low leaves unread, so it has no partner in the reference. Without that
step the checker gave no verdict (exit 2) and named the free spare flops as registers without a partner. ``make equiv-power`` proved
haboob_power equal to the doubly patched netlist in the same way, with its 66 free spare flops left
out (exit 0).

A copy of haboob_metal's database with the store loads of bits 33 and 34 crossed did not pass the
check, but it ended without a verdict (exit 2), not with the designs found different (exit 1). The
checker pairs the count flops with the reference's summary_sequence registers by their function,
and the crossing breaks that pairing. It listed 804 points that differ between the registers that
it could pair, out_data[33] and out_data[34] among them, and named out_data[33]'s register and the
AO32x1 and OAI21x1 cells ahead of out_data[33] and [34] as suspects. With both loads of each bit
crossed, the check again ended with exit 2 and named out_data[33] and [34]. Neither copy is
committed.

``make equiv-metal-demo`` gives the check a difference that it can name. Its copy of the checked
netlist names each count flop after its summary_sequence register, from the mapping, and is equal
so named (exit 0). With the field bits 33 and 34 crossed at the two read path gates it ends with
the designs different (exit 1), at the D pins of out_data[33] and out_data[34]. The same crossing
without the names, and bit 33's read path gate on metal_sequence_sum_0, each ended without an
answer (exit 2), so a fault behind the count flops makes ``make equiv-metal`` fail but not name
the difference.

``make equiv-eco``, ``equiv-eco-scan`` and ``equiv-fast`` proved both rounds equal to the triply
patched netlist and, scan ports included, to haboob_metal's routed netlist (exit 0 each).

Mask list
---------

``make masks`` compares the GDS of haboob_metal with that of haboob_power by an XOR of every layer
(``scripts/mask_layers.py``, ``build/flow/metal/masks.txt``, differences counted as shapes):

.. code-block:: text

   20/0	M2 drawing	2007	metal or via
   21/0	V1 drawing	320	metal or via
   25/0	V2 drawing	482	metal or via
   30/0	M3 drawing	1269	metal or via
   35/0	V3 drawing	379	metal or via
   40/0	M4 drawing	1222	metal or via
   45/0	V4 drawing	321	metal or via
   50/0	M5 drawing	907	metal or via
   55/0	V5 drawing	167	metal or via
   60/0	M6 drawing	494	metal or via
   65/0	V6 drawing	146	metal or via
   70/0	M7 drawing	219	metal or via
   masks: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   base and kept layers: equal

The mask list is the twelve layers V1 to M7. The base layers and the grid's own layers V7, M8, V8
and M9 are equal. A copy of haboob_power's GDS with one SDFHx1 moved by 0.054 um failed the same
comparison (exit 1, not committed), with the base layers listed as differing:

.. code-block:: text

   1/0	well drawing	1	base
   2/0	fin drawing	10	base
   11/0	Active drawing	26	base
   17/0	LISD drawing	54	base
   masks: V0 M1 V1 M2
   base layers: differ

The comparison of release 1.5 counted V0 and M1 as metal or via layers, so a change in V0 alone
passed it (design review, DR-56). From release 1.6 it counts only M2 to M9 and V1 to V9, and the
built pair keeps the mask list above. ``make masks-demo`` adds one V0 cut to a copy of
haboob_power's GDS and passes only when the check fails on that pair, which it does (exit 1,
"18/0 (V0 drawing) differs in 1 places"). The check of release 1.5 passed the same pair with the
mask list V0.

The chain listing and SCANDEF written from haboob_metal equal those of haboob_power except the
database line of the listing's header. ``make checks`` on haboob_metal shifted all 17 chains
(17,185 flops), held them to the intended order and gave a core_clk skew of 54.5 ps with the port
registers within 11.3 ps of the mean, as on haboob_power.

Sign-off
--------

``signoff run signoff/haboob_metal.toml --record`` on the working tree that became commits 6defbad to 3c2f8b5, 7 threads, beside the run of
haboob_fast. The frozen check against haboob_power found no change of the base layers, the pins,
the outline, the clock tree or the layers V7 to M9, and no cell added, removed, resized or moved.
Setup, hold and IR drop equal those of haboob_power, and the workload's power rises by 0.005 mW.

.. code-block:: text

   SIGNOFF PASS haboob_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup/func/SS  0.045552 ns, u_egress.summary_runs[0]$_DFF_P_/QN to u_egress.summary_runs[31]$_DFF_P_/D
   hold/func/FF   0.00731 ns, u_ingress.g_queue[0].first_data[208]$_DFF_P_/QN to u_value_read.g_bank[0].u_high.u_ram/wd_in[80]
   setup/shift/SS 0.078566 ns, core_rst_n to u_credit.window[55]$_DFF_P_/D
   hold/shift/FF  0.00824 ns, u_ingress.land_data[50]$_DFF_P_/QN to u_ingress.land_last$_DFF_P_/SI
   port_skew/func/SS/core_clk 0.015833 ns (at most 0.053334); 0 of 640 port registers over
   slew/func/SS   0 pins over; worst g_staging[15].u_staging.u_key_queue.u_write_gate.u_icg/ENA 0.2706 ns (at most 0.32)
   registers      17202 of 17202 registers' next states proved equal to the synthesised netlist
   macros         3416 of 3416 macro inputs proved equal to the synthesised netlist
   drop/VDD 0.98471 %, drop/VSS 1.7796 % (at most 3)
   total 91.76 mW on the run test=workload, mode func, corner TT

The bench, coverage and mutation checks ran on the triply patched copy. The one survivor is the
test enable of peer 2's key queue read gate, as in haboob_power (design review, DR-55).

Rounds on haboob_metal
----------------------

At 1,025.6 ps haboob_metal reads -15.8 ps on the count path (summary_runs[0] to summary_runs[31]),
as haboob_power did in release 1.4. The 975 MHz round resized three of its cells and routed 8 nets
again (-1.2 ps in the layout tool). At 952.4 ps haboob_metal fails setup on 585 endpoints
(``make fast-endpoints``, ``build/flow/fast/base_endpoints.rpt``):

.. code-block:: text

   func slow setup: 585 failing endpoints
     lane_loop           222 endpoints, worst   -55.2 ps, total   -4722.9 ps
     value_read          159 endpoints, worst   -49.7 ps, total   -2686.4 ps
     others_select       122 endpoints, worst   -29.5 ps, total    -882.6 ps
     others_credit        40 endpoints, worst   -36.8 ps, total    -747.0 ps
     others_counters      29 endpoints, worst   -37.7 ps, total    -502.2 ps
     others_clock_gates    5 endpoints, worst   -27.5 ps, total     -79.6 ps
     others                8 endpoints, worst   -89.0 ps, total    -183.9 ps
   func fast hold: 0 failing endpoints

The speed grade's round removed 48 hold cells, made 841 threshold swaps (70 of them on paths under
2 ps), resized 5 cells and added 9 (5 by its hold step), 903 cells in all, and ended at +0.9 ps in
the layout tool after routing (``build/flow/fast/8_1_round.rpt``). Both rounds held all 693 spares.
The sign-off runs of haboob_eco and haboob_fast (same working tree, 7 threads) gave SIGNOFF PASS with
29 checks, and their frozen checks against haboob_metal found no change of logic, pins, outline or
clock tree. Release 1.4's figures are those of the rounds on haboob_power (record Macro clock
gating, section Rounds on the new base).

.. list-table::
   :header-rows: 1

   * - figure
     - 975 MHz, release 1.4
     - 975 MHz, release 1.5
     - 1.05 GHz, release 1.4
     - 1.05 GHz, release 1.5
   * - start, layout tool, SS
     - -15.8 ps
     - -15.8 ps
     - not recorded
     - -89.0 ps, 585 endpoints
   * - cells touched by the round
     - 3
     - 3
     - 1,406
     - 903
   * - with the summary, gates and spares, against the base (limit 3,203)
     - 716
     - 1,534
     - 2,111
     - 2,426
   * - setup at SS, sign-off
     - +19.3 ps
     - +19.3 ps
     - +10.0 ps
     - +8.7 ps
   * - hold at FF, sign-off
     - +6.4 ps
     - +7.3 ps
     - +6.4 ps
     - +7.2 ps
   * - SLVT share
     - 4.01%
     - 3.97%
     - 5.66%
     - 5.00%
   * - power (workload, TT)
     - 93.2 mW
     - 93.2 mW
     - 96.3 mW
     - 96.3 mW
   * - IR drop VDD / VSS
     - 1.02% / 1.84%
     - 1.02% / 1.84%
     - 1.09% / 1.95%
     - 1.09% / 1.95%

The grade's round touches 903 cells, near release 1.3's 863 and well under release 1.4's 1,406,
and its SLVT share falls to 5.00%. The clock sinks that the ICGx8DC gates delayed in release 1.4 are
back in place, which fits the smaller round. No path-by-path comparison was made. Its worst setup
at sign-off is +8.7 ps, from u_value_read.lane_value[186] into lane 11's sum_raw[21]. Against the
base the grade now counts 2,426 cells (3.03%), the spares 693 of them, which leaves 777 cells of the
limit for later rounds. On the third attempt's database the same round took 848 cells (2,371
against the base), so the round's size moves by tens of cells with small changes of its start.

Not done or open
----------------

- The build was not made from a clean checkout, and its sign-off runs are those of this record, not
  a release run. Its layout steps ran with the scripts of commit 6defbad, before commit 96da600 made
  three of their notes stop the run (a used spare that is not free, a cell beside the spares, the
  gate stage over its cell limit). The stages were run again in the same build folder with the
  scripts of commit 96da600 and wrote DEFs of haboob_power, haboob_metal, haboob_eco and haboob_fast
  equal byte for byte to those signed off.
- ``make equiv-metal`` itself ends without a verdict (exit 2) on a fault behind the count flops.
  Only the copy of ``make equiv-metal-demo``, whose count flops carry the reference's names, is
  seen to end with a difference (exit 1).
- DR-56 to DR-58 are fixed in release 1.6 (record Findings of release 1.5). The sign-off of
  haboob_metal was not run again with those scripts, because the DEFs are unchanged.
- No mutant of the sign-off's mutation run falls in the count. The hand-made mutants ran outside
  CI and are not committed.
- The checked copy of the equivalence drops a free spare flop without checking that its SE pin is
  on the scan enable, and the frozen table of haboob_metal holds the grid's layers V7 to M9 but not
  its followpins and straps on M1, M2, M5 and M6 (design review, raised and not shown).
- ``make views-check`` is not among these runs, so the hand-off views of haboob_metal are checked
  only by the view writer's own check (``check.log`` in each folder).
