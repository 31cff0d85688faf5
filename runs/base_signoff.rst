Whole sign-off of the base on the bump-fed grid
===============================================

Run: ``signoff run signoff/haboob.toml --record`` at commit 6d0d97d, on the base rebuilt with the
frozen outline and the grid laid from the bump sites, both modes at SS, TT and FF, 14.5 minutes.
Every check passed. The run still ended FAIL because the rows of ir, drc and record in
signoff/pending had nothing left under them, and the command fails such a row; they were removed
in the next commit. The own checks (``make checks`` on 6_final) passed on the same database.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 220 s
   PASS  rtl          6 of 6 items passed, 222 s
   PASS  lvs          7 of 7 items passed, 284 s
   PASS  power        4 of 4 items passed, 456 s
   FAIL  ir           2 of 4 items passed, 629 s
           fail pending/drop/VDD: nothing fails under the pending row haboob:ir:drop/VDD: remove the row
   FAIL  drc          3 of 4 items passed, 633 s
           fail pending/rule/M6.W.2: nothing fails under the pending row haboob:drc:rule/M6.W.2: remove the row
   PASS  mutants      2 of 2 items passed, 659 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row haboob:record: remove the row

=========================== ======================= =========================
figure                      first whole run         this run
=========================== ======================= =========================
setup slack, SS             +72.5 ps                +70.1 ps
hold slack, FF              +5.1 ps                 +6.0 ps
IR drop VDD, VSS            9.48%, 6.25%            1.87%, 2.60%
drc markers                 189 (M6.W.2)            0
placed cells                89,432                  87,994
cell area                   13,006 um2              12,847 um2
utilisation                 57.5%                   53.5%
core                        280.96 x 174.96 um      289.44 x 181.44 um
power                       182.7 mW                182.5 mW
clock latency, skew         264 ps, 38 ps           267 ps, 38 ps
port skew, clock slew       15.8 ps, 23 ps          15.6 ps, 24 ps
=========================== ======================= =========================

Own checks on the same database: utilisation 53.54%, SLVT 3.15% of cells, core_clk skew 55.9 ps
and insertion 302.5 ps with every port register within 11.4 ps of the mean, ring_clk skew 1.6 ps,
the scan flush through all 17 chains, no unknown control output after reset, and 5 cells on the
one endpoint that fails at 1.0256 ns by the layout estimate (the extracted sign-off of the ECO
revision is the judge there).

Two mutants survive within the bars. One holds a clock gate's test enable at 1 on one lane's
accumulator; the accumulator then reloads the value it already holds, so no output shows it and
it is most likely equivalent, though not proved. The other keeps the credit unit's round-robin
pointer moving when no credit is granted, which changes only which of several peers with pending
credits is served first. The bench does not check the order in which peers are served, so that
survivor stays as a known weakness of the bench until a check of the round-robin order is added.

With those rows removed, the next whole run (commit e2fd53e, same database, 18.8 minutes) gave:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 821 s
   PASS  drc          3 of 3 items passed, 828 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS haboob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
