Collective summary by functional ECO
====================================

Runs: ``make summary-synth summary equiv-summary eco equiv-eco equiv-eco-scan fast equiv-fast
handoff`` on the routed base of the release 1.2 run (base DEF equal to it byte for byte), with the
scripts of commits d364fbb to 4cdd831, then ``signoff run --record`` on haboob_summary,
haboob_fast and haboob_eco (6 threads each). The clean run of release 1.3 (runs table and
the release record) rebuilt the same four databases from an empty build folder. All timing before
sign-off is the layout tool's, on extracted parasitics, at the 975 MHz period that the flow uses
unless a period is named.

Patch
-----

The patched copy synthesizes with the frozen script to 69,666 cells and 17,125 registers, against
69,294 and 17,087 in the frozen netlist (372 cells and 38 registers more; the sign-off counts
69,642 cells in it without its tie cells). Synthesis restructured more than the egress change:
its own estimate of the worst slack moved from -305.6 to -168.5 ps, so the two netlists agree
register by register but not gate by gate.

``scripts/eco_cones.py`` simulated both synthesized netlists on 16,384 random patterns and found
the endpoints whose function changed (``build/flow/summary/patch.rpt``):

.. code-block:: text

   changed endpoints: 335 (297 of frozen cells, 38 of new registers)
   cells copied from the patched netlist: 323
   patched nets taken from the frozen netlist: 211
     u_egress.error_delay[*]/D: 5
     u_egress.g_store[*].entry_data[*]/D: 264
     u_egress.out_data[*]/D: 33
     u_egress.summary_error/D: 1
     u_egress.summary_runs[*]/D: 32

These are exactly the registers that the RTL patch touches: bits 32:0 of the eight store entries
and of the output register, and the 38 new registers. The copied cones are the new entry write
multiplexer, the counter and flag logic, and the top of the output register's read multiplexer
for bits 32:0, which synthesis had merged with the old write data (100 INVx1, 40 AO32x1, 39
AO21x1, 23 OA22x2, 18 OA222x2, 15 OA332x1 and 88 others).

Database
--------

``flow/summary_eco.tcl`` applied the patch to the routed base (``build/flow/summary/7_summary.rpt``):

.. code-block:: text

   patch: 323 cells and 38 registers added, 297 endpoints reconnected
   dead cells removed: 159
   core_clk chains after the change: 1019 to 1050 flops
   after the patch, func slow: setup wns -252.7 tns -158054.3, hold wns -33.6 (ps)
   repair held to the new paths: 578 nets free, 78700 base cells held
   after setup repair, func slow: setup wns 8.4 tns 0.0, hold wns -33.6 (ps)
   hold cells added: 20
   before routing, func slow: setup wns 8.2 tns 0.0, hold wns 29.4 (ps)
   touched cells: 439 added, 0 resized, 0 threshold swaps, 0 moved, 159 removed, 598 in all = 0.75% of 80076 base cells
   after routing and extraction, func slow: setup wns -6.0 tns -6.0, hold wns 29.4 (ps)
   after routing and extraction, func fast: setup wns 194.4 tns 0.0, hold wns 7.3 (ps)

The 159 cells removed are the old cones of the same 297 endpoints (33 OA332x1, 33 AO32x1, 30
NOR2xp67, 22 INVx1, 22 AO21x1, 11 OAI21x1 and 8 repair buffers). The 439 added are the 323 copied
cells, the 38 scan flops (SDFHx1), 49 cells of the setup repair on the new paths (buffers and
sizes; the synthesized 32-bit count increment was a chain of 20 OR gates, 1,035 ps long, which
missed the 975 MHz period by 252.7 ps before the repair) and 29 hold cells (HB1xp67 26,
HB2xp67 1, HB4xp67 2). No base cell moved, was resized or swapped. The 598 cells are 0.75% of the
base, against the limit of 800.

New cells were placed at the mean place of what they connect to and legalised with every base cell
locked. The new flops and most new cells lie in the egress region beside the store, and the five
error delay flops near the select, where cnt_protocol comes from (orange: removed cells before,
added cells after; ``make summary-pictures``, drawn by ``scripts/region_picture.py`` from the
clean run's DEFs, x 150 to 293.8 um, y 95 to 140 um):

.. image:: summary_before.png

.. image:: summary_after.png

A few repair buffers stand outside the picture on long nets that the counter and the read
multiplexer drive.

Chains and clock leaves
-----------------------

Each new flop took the nearest leaf of the ungated core clock and went ahead of the nearest flop
of that leaf (``build/flow/summary/7_summary.new_flops.tsv``): leaves 318 (18 flops), 316 (9),
319 (3), 26 (2), 308 (2) and 306, 311, 313 and 411 (one each). Chain 9 took 31 flops of the
count and chain 14 its last, chain 8 the five error delay flops and chain 12 the error flag, so the
core chains run from 1,019 to 1,051 flops, within the target of 40. Chains 8, 9, 12 and 14 changed polarity. The first
database, stitched to the nearest flop whatever its leaf, had error_delay[4] ahead of
u_select.rec_valid on another leaf, with 31 ps of skew and 0.5 ps of hold at FF (DR-40).

The shortest paths into and out of each new flop at SS and FF (``scripts/skew_summary.py`` on
``7_summary.skew.rpt``; capture time includes the 10 ps hold uncertainty and the pessimism
removal):

.. code-block:: text

   fast: 76 paths, capture minus launch clock 16.4 to 66.5 ps, worst hold slack 14.9 ps
         (u_egress.error_delay[1] to u_regs.snap_data[399])
   slow: 76 paths, capture minus launch clock 31.4 to 112.8 ps, worst hold slack 41.7 ps

The scan shift of ``make checks`` shifts every chain with the new flops, and the chain rules pass
against the ECO's intended order with a spread of 40. The same check failed with a spread of 20
(chains 1,019 to 1,051) and against the base's intended order (chain 12 at position 269).

Equivalence
-----------

``make equiv-summary`` proved the database's netlist equal to the patched netlist, register by
register, with scan_en and scan_mode held low (exit 0, 14 s). With the reconnection of
out_data[5]'s data pin left out of the patch, the same check on the resulting database failed
(not committed):

.. code-block:: text

   Found difference for PO: u_egress.out_data[5]$_DFFE_PP_:data (index 0)
   diagnosis: suspect: _112841_ (AO32x1_ASAP7_75t_L) net _060682_, should be the golden's _055620_; a change here can mend all
   Verdict: NOT-EQUIVALENT (exit 1)

Sign-off
--------

``signoff run signoff/haboob_summary.toml --record``: SIGNOFF PASS, 29 checks passed. The frozen
check found no change of pins, outline or clock tree beyond the 38 new sinks, which its except
list names. Equivalence covered 17,125 registers and 3,416 macro inputs. The worst setup path at
SS is the new count itself:

.. code-block:: text

   setup/func/SS  0.056147 ns, u_egress.summary_runs[0]$_DFF_P_/QN to u_egress.summary_runs[31]$_DFF_P_/D
   hold/func/FF   0.004607 ns, u_ingress.g_queue[2].first_data[50]$_DFF_P_/QN to u_value_read.g_bank[2].u_low.u_ram
   port_skew/func/SS/core_clk 0.015945 ns (at most 0.053334); 0 of 640 port registers over
   drop/VDD 1.8597 %, drop/VSS 2.599 % (at most 3)
   total 182.5 mW on the run test=workload, mode func, corner TT

The first whole run, before the bench patch was final, failed only gatesim and mutants on a bench
that was being changed under it. The mutants of the final patched bench: 29 of 30 caught and 20 of
20 in control logic, the one survivor the lane-5 clock gate's scan enable, as in the frozen bench.

Timing rounds on the new base
-----------------------------

At 1,025.6 ps the 975 MHz round found -6.0 ps on the new count path, resized one of its cells and
routed 3 nets again (+0.9 ps). With the functional change it touches 598 + 1 cells, all counted as
added or removed against the base.

At 952.4 ps the speed grade's round started from 573 failing endpoints (578 on the release 1.2
base): the same lane, value read and select classes, plus 7 endpoints of the new count (worst
-79.2 ps). The round's steps closed it as before: 48 hold cells removed, threshold swaps (to
-4.9 ps), 58 path swaps (to +1.6 ps), 7 hold cells, +1.7 ps after routing.

.. list-table::
   :header-rows: 1

   * - figure
     - 975 MHz, release 1.2
     - 975 MHz, release 1.3
     - 1.05 GHz, release 1.2
     - 1.05 GHz, release 1.3
   * - start (layout tool, SS)
     - +17.8 ps (base)
     - -6.0 ps (haboob_summary)
     - -55.4 ps (base)
     - -79.2 ps (haboob_summary)
   * - cells touched by the round
     - 0
     - 1
     - 877
     - 863
   * - with the functional change, against the base
     - 0 of 3,203
     - 599 of 3,203
     - 877 of 3,203
     - 1,450 of 3,203
   * - setup at SS, sign-off
     - +28.7 ps
     - +21.6 ps
     - +7.9 ps
     - +8.7 ps
   * - hold at FF, sign-off
     - +5.7 ps
     - +4.6 ps
     - +5.7 ps
     - +5.8 ps
   * - SLVT share
     - 3.97%
     - 4.02%
     - 4.96%
     - 5.00%
   * - power (workload, TT)
     - 187.4 mW
     - 187.5 mW
     - 197.9 mW
     - 198.0 mW
   * - IR drop VDD / VSS
     - 1.92% / 2.67%
     - 1.92% / 2.68%
     - 2.06% / 2.84%
     - 2.06% / 2.84%

Each round was proved equal to the patched netlist (``make equiv-eco equiv-fast``, exit 0) and,
with its scan ports, to haboob_summary's routed netlist (``equiv-eco-scan``, ``equiv-fast_1-scan``,
exit 0).

What was not done: the new paths were repaired in the layout tool at the 975 MHz period only, so
the speed grade's round spends part of its cells on the count path; the reuse of base nets rests on
simulation and is proved only as a whole by the equivalence; the run latency is still measured on
the frozen RTL's bench with its probe, not on the patched copy.

Leaf choice and macro nets, release 1.4
---------------------------------------

Release 1.3's layout report gave core_clk a skew of 88.7 ps on haboob_summary against 55.9 ps on
the base, and hold at FF fell from +5.7 to +4.6 ps on a path that the change does not touch. Both
were traced on the release 1.3 databases in the layout tool, with the SPEF of each at both
corners (late arrival at SS, early at FF, both in ps).

The skew came from two new flops, u_egress.summary_runs[4] and [6], on
clknet_leaf_26_core_clk. That net is named as a leaf but clocks no register: it drives clock gates
and the next buffer level, and its edge comes about 37 ps ahead of every register's. The two flops
set the new minimum, and without them the skew is 55.9 ps again. 50 of the 414 ungated nets named
as leaves are of this kind, and the leaf choice took any of them. The load on leaf 318 (18 new
flops) was real, but its sinks stayed inside the base's range:

.. list-table::
   :header-rows: 1

   * - leaf
     - new flops
     - sinks
     - load fF
     - driver slew SS
     - mean arrival SS
     - mean arrival FF
   * - 26
     - 2
     - 0 to 2
     - 11.0 to 13.0
     - 18.4 to 20.2
     - 211.0 to 212.1
     - 110.9 to 111.3
   * - 316
     - 9
     - 16 to 25
     - 9.6 to 15.0
     - 25.4 to 36.3
     - 280.9 to 286.1
     - 147.0 to 149.2
   * - 318
     - 18
     - 18 to 36
     - 10.5 to 22.8
     - 27.2 to 52.0
     - 281.5 to 292.8
     - 147.1 to 151.7

The hold path was no clock effect: both clock ends moved by 0.02 ps, and the data path became
1.1 ps faster because its nets had been routed again. The ECO took every instance outside the
base's logic cells as new, and that list leaves the macros out, so all 4,922 nets on macro pins
were ripped up and routed again. The report's "nets routed again: 5605" was those and the 683
nets of new cells.

Two changes to ``flow/summary_eco.tcl`` fix these at their cause: a leaf must already clock a
flop, and macros are no new cells. The rebuilt haboob_summary (``make summary``, layout report of
``make checks`` on it):

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - release 1.3
     - release 1.4
   * - core_clk skew, layout report
     - 55.9 ps
     - 88.7 ps
     - 55.9 ps
   * - hold at FF, layout tool
     - 8.4 ps
     - 7.3 ps
     - 8.4 ps
   * - nets routed again
     - n/a
     - 5,605
     - 670
   * - flops on leaf 318
     - n/a
     - 18
     - 20
   * - touched cells
     - n/a
     - 598
     - 588
   * - core chains
     - 1,019 to 1,020
     - 1,019 to 1,051
     - 1,019 to 1,052

Leaf 318 took the two flops that had gone to leaf 26, as the next nearest. Its base sinks arrive
about 1 ps later than in release 1.3 and stay inside the range, so no load budget a leaf was
needed. The count path from summary_runs[0] to summary_runs[31] now reads -15.8 ps at the
975 MHz period in the layout tool (-6.0 ps in release 1.3), which the 975 MHz round repairs. The
sign-off figures of the rebuilt revision are in the release 1.4 record.
