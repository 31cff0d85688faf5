ECO round at 975 MHz
====================

Run: ``make eco`` at commit 6d0d97d on the routed base, then
``signoff run signoff/haboob_eco.toml --record``. The round reads the base's final database and
extracted parasitics, times it at 1025.6 ps in both modes at the slow and fast corners, and
repairs only what fails.

The base was repaired to the 975 MHz period before sign-off (the specification, section ECO
margin), so it already meets 1025.6 ps and the round changes nothing.

.. code-block:: text

   base func at 1025.6 ps slow: setup wns 26.4 ps, hold wns 22.9 ps
   base func at 1025.6 ps fast: setup wns 192.6 ps, hold wns 6.9 ps
   the base meets 1025.6 ps at both corners, so the round touches nothing
   touched cells: 0 added, 0 resized, 0 moved, 0 removed, 0 in all = 0.00% of 87994 standard cells (limit 4%, 3519 cells)
   slvt share: 3.15% (2769 of 87994 cells), cap 32%

================================ ==========================
figure                           ECO revision
================================ ==========================
touched instances                0 of 87,994 (limit 3,519)
SLVT share                       3.15% (cap 32%)
setup slack, SS, 1.0256 ns       +36.0 ps (sign-off)
hold slack, FF                   +6.0 ps
frozen figures                   0 added, removed, resized, moved; 0 nets rerouted
IR drop VDD, VSS                 1.93%, 2.67%
power                            187.6 mW at 1.0256 ns
drc, router markers              0, 0
================================ ==========================

The repair path of the script was tried once on a development base at 985 ps, a period the base
misses: it resized 59 cells (0.07%), added and moved none, rerouted 216 nets with no router marker
and took setup from -13.4 ps to +0.2 ps. That run needed no hold repair, so the hold branch of the
script has not run.

The setup uncertainty of the ECO revision is the specification's 32 ps floor, since 3% of
1025.6 ps is 30.8 ps. Both corners take the one extraction of the kit's single RC rule set.

The whole run of ``signoff/haboob_eco.toml`` (17.3 minutes) passed 27 checks, frozen among them,
and failed power and ir: the power check wants the workload at the revision's own period, and the
configuration had left the bench at the base's 1.0667 ns. With the workload at 1.0256 ns a run of
``--only power,ir`` passed both (commit e2fd53e). A second whole run (commit 9113498, 15 minutes) then passed 29 checks, power and ir
among them, and failed only record, because the first run had not recorded power_mw.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 316 s
   PASS  slack        36 of 36 items passed, 272 s
   FAIL  power        3 of 4 items passed, 554 s
           fail period/core_clk: the workload test=workload runs core_clk at 1.066 ns, and the mode func signs it off at 1.0256 ns
   SIGNOFF FAIL haboob_eco (not signed off): 27 passed; failed: power, ir
   (after the fix, --only power,ir)
   PASS  ir           2 of 2 items passed, 727 s

.. code-block:: text

   (second whole run)
   PASS  frozen       4 of 4 items passed, 273 s
   FAIL  record       15 of 16 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
   SIGNOFF FAIL haboob_eco (not signed off): 29 passed; failed: record

Rounds in the release run
-------------------------

The release run (commit cfae95d, record Releases, section Release 1.0) rebuilt the base and ran
the round again. It is the only round so far.

===================================== ============================================
figure                                round 1, release run
===================================== ============================================
touched instances                     0 added, resized, moved or removed of 87,994
                                      (0.00%, limit 4% or 3,519)
SLVT share                            3.15% (2,769 cells), cap 32%
equivalence with the frozen netlist   proved, register by register with the scan
                                      ports (``make equiv-eco``, exit 0)
sign-off                              SIGNOFF PASS, ``signoff/haboob_eco.toml``,
                                      30 checks, frozen among them
setup slack SS, hold slack FF         +36.0 ps, +6.0 ps
===================================== ============================================

.. code-block:: text

   touched cells: 0 added, 0 resized, 0 moved, 0 removed, 0 in all = 0.00% of 87994 standard cells (limit 4%, 3519 cells)
   slvt share: 3.15% (2769 of 87994 cells), cap 32%
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register
   SIGNOFF PASS haboob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The raised clock awaits the customer's approval, so both revisions stay buildable from the same
commit: ``make signoff`` builds the base and the ECO revision, and the hand-off views of each, in
one run.

Release 1.1
-----------

The release 1.1 run (commit 7fdf180, record Releases, section Release 1.1) ran the same round on
the base rebuilt with the chains in clock-tree order. The base meets 1.0256 ns in the flow's
timing (setup +17.8 ps at SS, hold +8.4 ps at FF), so the round again touches no cell, and the
sign-off of the ECO revision gives setup +28.7 ps at SS and hold +5.7 ps at FF.

.. code-block:: text

   touched cells: 0 added, 0 resized, 0 moved, 0 removed, 0 in all = 0.00% of 80076 standard cells (limit 4%, 3203 cells)
   slvt share: 3.97% (3176 of 80076 cells), cap 32%
   equivalence of the ECO netlist with the frozen netlist: exit 0
   SIGNOFF PASS haboob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
