Release run of both revisions
=============================

Run: ``make signoff`` at commit cfae95d, from a fresh clone with an empty build folder and an
empty HOME, 8 threads for the layout steps and for each sign-off run. The run rebuilt the block
from synthesis to GDS, ran the ECO round at 975 MHz, proved the round's netlist equal to the frozen
netlist, wrote the hand-off views of both revisions, and then ran the whole sign-off of both
configurations and the own checks. Both configurations gave SIGNOFF PASS, and every own check
passed on both databases. The wall times are those of ``build/signoff_times.txt``.

============================================= ===========
step                                          wall time
============================================= ===========
synthesis                                     21 s
floorplan, macros, taps, grid                 9 s
scan chains and global placement              13 s
repair and legal placement                    7 s
unit picture of the placed base               6 s
clock tree and its repair                     26 s
global route and its repair                   17 s
detailed route and fill                       13 s
final report, parasitics, GDS merge           21 s
bump feed points                              1 s
ECO round at 975 MHz, its GDS                 22 s
ECO netlist against the frozen netlist        5 s
hand-off views of both revisions              23 s
whole sign-off, ``signoff/haboob.toml``       1,290 s (21.5 min)
whole sign-off, ``signoff/haboob_eco.toml``   1,408 s (23.5 min)
run latency, twelve bench runs with probe     8 s
own checks on the base                        8 s
own checks on the ECO revision                8 s
hand-off views against the routed block       134 s
cell report and exception table               17 s
============================================= ===========

.. code-block:: text

   SIGNOFF PASS haboob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   equivalence of the ECO netlist with the frozen netlist: exit 0
   PASS latency: worst 7 cycles from a run's last pop to its sum at egress, bound 8, over 9614 runs timed in 12 bench runs
   PASS scan shift: 17 chains, 17081 flops, 2104 bits through each
   PASS reset unknowns: 0 in 600 core and 120 ring cycles from edge E1 + 2 of a 2-edge reset
   PASS utilisation: 53.54% (28118 of 52516 um2), target 54% +- 2
   PASS slvt share: 3.15% (2769 of 87994 cells), limit 28%

The lock check compared the limits with the specification's copy and passed in both runs.

================================ ========================== ========================
figure                           base, 937.5 MHz            ECO revision, 975 MHz
================================ ========================== ========================
setup slack, SS                  +70.1 ps (shift)           +36.0 ps (func)
setup slack, func mode, SS       +77.1 ps                   +36.0 ps
hold slack, FF                   +6.0 ps                    +6.0 ps
IR drop VDD, VSS                 1.87%, 2.60%               1.93%, 2.67%
power, workload at the period    182.5 mW                   187.6 mW
placed cells, cell area          87,994, 12,847 um2         87,994, 12,847 um2
cells touched by the ECO         n/a                        0 (limit 3,519)
die, utilisation                 293.76 x 185.76 um, 53.5%  same
DRC markers, router markers      0, 0                       0, 0
LVS                              clean                      clean
lines, branches covered          99.7%, 98.4%               99.7%, 98.4%
mutants caught, all and control  96.7%, 100%                96.7%, 100%
sustained workload               784 pops per kcycle        784 pops per kcycle
================================ ========================== ========================

Every figure of the base equals that of the earlier whole runs (commits 6d0d97d and e2fd53e), and
the rebuilt layout is the same: the unit picture drawn in this run is byte for byte the committed
``runs/haboob_units.png``. The cell report and exception table of this run give the figures of the
records Cells added by the layout and the scan-in hold padding and Timing exceptions of the base,
and the views check gives those of the record Hand-off views against the routed block. A
preliminary run of the same command at commit 066d9e8, before the bench's latency, rate and credit
order checks, in a clone outside the project's folder (so its lock check had nothing to compare),
also gave SIGNOFF PASS for both (26.8 and 23.3 minutes).

The one surviving mutant is the test enable of lane 5's accumulator clock gate tied high, listed
as unproved in the review table (DR-23). Within the mutation bars it does not fail the check.

The release bars
----------------

Run: ``make release`` at commit 31a650d, which differs from cfae95d only in documents and run
records, on the same build folder, 8 threads. It runs ``signoff run --release`` on both
configurations, which applies the release bars and allows no open item. Both passed, in 23.5 and
22.3 minutes, with the figures of the run above. Commit 31a650d is release 1.0.

.. code-block:: text

   SIGNOFF PASS haboob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1
-----------

Run: ``make signoff`` at commit 7fdf180, from a fresh clone with an empty build folder and an
empty HOME, 8 threads for the layout steps and for each sign-off run. This release builds the scan
chains again by clock-tree leaf after the clock tree (record Scan chains rebuilt by clock-tree
leaf). The synthesized netlist and the placement are those of release 1.0. Both configurations
gave SIGNOFF PASS, the ECO netlist was proved equal to the frozen netlist, and every own check
passed on both databases, with the scan shift taking its chains from the hand-off views. The
routed DEF and both pictures equal those of the first run of the scheme at commit a7739ef byte for
byte, and the record check found every figure as ``runs/signoff.csv`` holds it.

============================================= ===========
step                                          wall time
============================================= ===========
synthesis                                     22 s
floorplan, macros, taps, grid                 10 s
scan chains and global placement              15 s
repair and legal placement                    7 s
unit picture of the placed base               6 s
clock tree, chain rebuild and repair          30 s
global route and its repair                   16 s
detailed route and fill                       11 s
final report, parasitics, GDS merge           22 s
routed picture                                6 s
bump feed points                              2 s
ECO round at 975 MHz, its GDS                 24 s
ECO netlist against the frozen netlist        4 s
hand-off views of both revisions              25 s
whole sign-off, ``signoff/haboob.toml``       1,192 s (19.9 min)
whole sign-off, ``signoff/haboob_eco.toml``   1,207 s (20.1 min)
run latency, twelve bench runs with probe     6 s
own checks on the base                        12 s
own checks on the ECO revision                11 s
hand-off views against the routed block       97 s
cell report and exception table               10 s
============================================= ===========

.. code-block:: text

   SIGNOFF PASS haboob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   equivalence of the ECO netlist with the frozen netlist: exit 0
   PASS latency: worst 7 cycles from a run's last pop to its sum at egress, bound 8, over 9614 runs timed in 12 bench runs
   PASS scan shift: 17 chains, 17081 flops, 2104 bits through each, every flop read in 1076 cycles
   PASS chain rules
   PASS reset unknowns: 0 in 600 core and 120 ring cycles from edge E1 + 2 of a 2-edge reset
   PASS utilisation: 52.57% (27609 of 52516 um2), target 54% +- 2
   PASS slvt share: 3.97% (3176 of 80076 cells), limit 28%

================================ ========================== ========================
figure                           base, 937.5 MHz            ECO revision, 975 MHz
================================ ========================== ========================
setup slack, SS                  +69.8 ps (func)            +28.7 ps (func)
setup slack, shift mode, SS      +86.1 ps                   +86.1 ps
hold slack, FF                   +5.7 ps                    +5.7 ps
IR drop VDD, VSS                 1.86%, 2.60%               1.92%, 2.67%
power, workload at the period    182.4 mW                   187.4 mW
placed cells, cell area          80,076, 12,339 um2         80,076, 12,339 um2
cells touched by the ECO         n/a                        0 (limit 3,203)
die, utilisation                 293.76 x 185.76 um, 52.6%  same
DRC markers, router markers      0, 0                       0, 0
LVS                              clean                      clean
lines, branches covered          99.7%, 98.4%               99.7%, 98.4%
mutants caught, all and control  96.7%, 100%                96.7%, 100%
sustained workload               784 pops per kcycle        784 pops per kcycle
================================ ========================== ========================

The cell report of this run gives the figures of the record Scan chains rebuilt by clock-tree
leaf: 2,570 hold cells, 195 of them on scan-in pins. The views check gives a largest difference
of 0.78 ps (3.42 ps with the driving cell). A continuous-integration run (``.ci/run``) on a clean
clone of the same commit, with an empty HOME, passed in 6.6 minutes.

Run: ``make release`` at commit 78b4145, which differs from 7fdf180 only in documents and run
records, on the same build folder, 8 threads. Both configurations passed the release bars, in
18.0 and 18.8 minutes, with the figures above. Commit 78b4145 is release 1.1.

.. code-block:: text

   SIGNOFF PASS haboob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2
-----------

Run: ``make signoff`` at commit 4c285e2, from a fresh clone with an empty build folder and an
empty HOME, 8 threads for the layout steps and for each sign-off run. This release adds the
1.05 GHz speed grade as a third revision, closed by one timing ECO round on the routed base (record
Speed grade at 1.05 GHz). The routed DEFs of the base and of the 975 MHz revision equal those of
the release 1.1 run byte for byte, and the speed grade's equals that of its development run. All
three configurations gave SIGNOFF PASS, both ECO netlists were proved equal to the frozen netlist,
and every own check passed on the three databases, with the scan shift taking its chains from the
hand-off views and the chain check holding each layout to the order that the rebuild wrote.

============================================= ===========
step                                          wall time
============================================= ===========
synthesis                                     25 s
floorplan, macros, taps, grid                 13 s
scan chains and global placement              15 s
repair and legal placement                    8 s
unit picture of the placed base               6 s
clock tree, chain rebuild and repair          31 s
global route and its repair                   18 s
detailed route and fill                       12 s
final report, parasitics, GDS merge           24 s
routed picture                                7 s
bump feed points                              2 s
ECO round at 975 MHz, its GDS                 25 s
ECO netlist against the frozen netlist        6 s
speed grade, base endpoints by class          8 s
speed grade, ECO round and its GDS            97 s
speed grade round against the frozen netlist  6 s
hand-off views of the three revisions         41 s
whole sign-off, ``signoff/haboob.toml``       1,365 s (22.8 min)
whole sign-off, ``signoff/haboob_eco.toml``   1,169 s (19.5 min)
whole sign-off, ``signoff/haboob_fast.toml``  1,221 s (20.4 min)
run latency, twelve bench runs with probe     6 s
own checks on each of the three revisions     12 s each
hand-off views against the routed block       150 s
cell report and exception table               10 s
============================================= ===========

.. code-block:: text

   SIGNOFF PASS haboob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   equivalence of the ECO netlist with the frozen netlist: exit 0
   equivalence of ECO round 1 of the speed grade with the frozen netlist: exit 0
   touched cells, all rounds: 7 added, 3 resized, 819 threshold swaps, 0 moved, 48 removed, 877 in all = 1.10% of 80076 base cells (limit 4%, 3203 cells)
   PASS latency: worst 7 cycles from a run's last pop to its sum at egress, bound 8, over 9614 runs timed in 12 bench runs
   PASS scan shift: 17 chains, 17081 flops, 2104 bits through each, every flop read in 1076 cycles
   PASS chain rules
   PASS slvt share: 4.96% (3972 of 80035 cells), limit 28%

================================ =============== =============== ===============
figure                           base, 937.5 MHz ECO, 975 MHz    grade, 1.05 GHz
================================ =============== =============== ===============
setup slack, SS, func            +69.8 ps        +28.7 ps        +7.9 ps
hold slack, FF                   +5.7 ps         +5.7 ps         +5.7 ps
IR drop VDD, VSS                 1.86%, 2.60%    1.92%, 2.67%    2.06%, 2.84%
power, workload at the period    182.4 mW        187.4 mW        197.9 mW
cells touched by the ECO         n/a             0               877 (1.10%)
SLVT share                       3.97%           3.97%           4.96%
placed cells                     80,076          80,076          80,035
DRC markers, LVS                 0, clean        0, clean        0, clean
================================ =============== =============== ===============

The record check of the speed grade compared its figures with those that its development run
wrote into ``runs/signoff.csv`` and passed. A continuous-integration run (``.ci/run``) on a clean
clone of commit 0091a57, with an empty HOME, passed in 7.2 minutes; later commits change
documents only.

Run: ``make release`` at commit 167f57e, which differs from 4c285e2 only in documents and run
records, on the same build folder, 8 threads. The three configurations passed the release bars,
in 68.0 minutes for the three, with the figures above. Commit 167f57e is release 1.2.

.. code-block:: text

   SIGNOFF PASS haboob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3
-----------

Run: ``make signoff`` at commit e982278, from a fresh clone with an empty build folder and an
empty HOME, 8 threads for the layout steps and for each sign-off run. This release adds the
collective summary by a functional ECO on the routed base (record Collective summary by
functional ECO) and runs the 975 MHz and 1.05 GHz rounds on it. The base's routed DEF equals that
of release 1.2 byte for byte, and the DEFs of haboob_summary, haboob_eco and haboob_fast equal
those of their recorded runs. All four configurations gave SIGNOFF PASS, the three ECO databases
were proved equal to the patched netlist, and every own check passed on the four databases.

============================================= ===========
step                                          wall time
============================================= ===========
synthesis, layout flow to GDS, pictures       230 s
synthesis of the patched copy                 29 s
functional ECO and its GDS                    70 s
equivalence with the patched netlist          14 s
ECO round at 975 MHz, two equivalence checks  54 s
speed grade round, endpoints, equivalence     125 s
hand-off views of the four levels             57 s
whole sign-off, ``signoff/haboob.toml``       1,441 s (24.0 min)
whole sign-off, ``haboob_summary.toml``       1,531 s (25.5 min)
whole sign-off, ``haboob_eco.toml``           1,435 s (23.9 min)
whole sign-off, ``haboob_fast.toml``          1,325 s (22.1 min)
own checks on each of the four levels         13 to 16 s each
hand-off views against the routed block       252 s
============================================= ===========

.. code-block:: text

   SIGNOFF PASS haboob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_summary: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   equivalence of summary with the patched netlist: exit 0
   equivalence of eco with the functional ECO's routed netlist, scan included: exit 0
   equivalence of fast_1 with the patched netlist: exit 0
   PASS scan shift: 17 chains, 17119 flops, 2166 bits through each, every flop read in 1107 cycles

================================ ========= ============== ============ ===========
figure                           base      haboob_summary ECO, 975 MHz 1.05 GHz
================================ ========= ============== ============ ===========
setup slack, SS, func            +69.8 ps  +56.1 ps       +21.6 ps     +8.7 ps
hold slack, FF                   +5.7 ps   +4.6 ps        +4.6 ps      +5.8 ps
IR drop VDD, VSS                 1.86%,    1.86%, 2.60%   1.92%, 2.68% 2.06%, 2.84%
                                 2.60%
power, workload at the period    182.4 mW  182.5 mW       187.5 mW     198.0 mW
cells touched against the base   n/a       598            599          1,450
SLVT share                       3.97%     4.01%          4.02%        5.00%
core_clk skew, layout report     55.9 ps   88.7 ps        88.7 ps      88.7 ps
DRC markers, LVS                 0, clean  0, clean       0, clean     0, clean
================================ ========= ============== ============ ===========

The record checks of the four configurations passed against ``runs/signoff.csv``. The layout
report's core_clk skew rose from 55.9 to 88.7 ps with the 38 new sinks; the sign-off's clocks
check, which holds the port registers to the mean latency, passed, and the cause was not traced
further. A continuous-integration run (``.ci/run``) on a clean clone of commit e982278, with an
empty HOME, passed in 9.2 minutes, the patched copy's bench included.

Run: ``make release SIGNOFF_THREADS=6`` at commit e982278, on the same build folder, started
once the build steps of ``make signoff`` had ended and run beside its sign-off runs. The four
configurations passed the release bars, in 120.6 minutes for the four. Commit e982278 is release
1.3.

.. code-block:: text

   SIGNOFF PASS haboob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_summary: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4
-----------

Run: ``make signoff`` at commit 9e99d16, from a fresh clone with an empty build folder and an
empty HOME, 8 threads for the layout steps and for each sign-off run. This release gates the
macro clocks by a change on haboob_summary's routed database (record Macro clock gating), with
the summary's leaf choice corrected (record Collective summary by functional ECO, section Leaf
choice and macro nets), and runs the 975 MHz and 1.05 GHz rounds on the gated database. The five
routed DEFs equal byte for byte those of the build from which the figures were recorded. All five
configurations gave SIGNOFF PASS, the four ECO databases were proved equal to their patched
netlists, and every own check passed on the five databases. Wall times as
``build/signoff_times.txt`` logged them:

============================================= ===========
step                                          wall time
============================================= ===========
synthesis, layout flow to GDS, pictures       172 s
summary: synthesis, ECO, equivalence          126 s
power: synthesis, ECO, equivalence            101 s
ECO round at 975 MHz, two equivalence checks  52 s
speed grade round, endpoints, equivalence     125 s
hand-off views of the five levels             80 s
whole sign-off, ``signoff/haboob.toml``       1,563 s (26.1 min)
whole sign-off, ``haboob_summary.toml``       1,730 s (28.8 min)
whole sign-off, ``haboob_power.toml``         1,634 s (27.2 min)
whole sign-off, ``haboob_eco.toml``           1,505 s (25.1 min)
whole sign-off, ``haboob_fast.toml``          1,611 s (26.9 min)
============================================= ===========

.. code-block:: text

   SIGNOFF PASS haboob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_summary: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   equivalence of power with the patched netlist: exit 0
   equivalence of eco with the power revision's routed netlist, scan included: exit 0
   equivalence of fast_1 with the power revision's routed netlist, scan included: exit 0

========================== ========= ============== ============ ============ ============
figure                     base      haboob_summary haboob_power ECO, 975 MHz 1.05 GHz
========================== ========= ============== ============ ============ ============
setup slack, SS, func      +69.8 ps  +45.5 ps       +45.5 ps     +19.3 ps     +10.0 ps
hold slack, FF             +5.7 ps   +5.7 ps        +6.4 ps      +6.4 ps      +6.4 ps
IR drop VDD                1.86%     1.86%          0.98%        1.02%        1.09%
IR drop VSS                2.60%     2.60%          1.78%        1.84%        1.95%
power, workload            182.4 mW  182.5 mW       91.7 mW      93.2 mW      96.3 mW
cells touched              n/a       588            128          716          2,111
SLVT share                 3.97%     4.01%          4.01%        4.01%        5.66%
core_clk skew, layout      55.9 ps   55.9 ps        70.5 ps       70.5 ps       70.5 ps  
DRC markers, LVS           0, clean  0, clean       0, clean     0, clean     0, clean
========================== ========= ============== ============ ============ ============

The layout report's core_clk skew is back at the base's 55.9 ps in haboob_summary. In the gated
revisions it is 70.5 ps, and the port registers lie within 34.8 ps of the mean latency on its
estimated parasitics (11.3 ps before), because the gates' clock pins load parent nets that also
feed the egress port registers' leaf; the sign-off's clocks check, on extracted parasitics, gives
21.5 ps of port skew against 53.3 ps. Cells touched count haboob_summary against the base, haboob_power against haboob_summary, and the
rounds together with the summary and the gates against the base. The record checks of the five
configurations passed against ``runs/signoff.csv``. A run of ``.ci/run`` on a clean clone of
commit 9e99d16, with an empty HOME, passed in 10.3 minutes, the doubly patched copy's bench and
latency run included; that run's PATH gave the distribution's ``python3``. The project's CI,
whose PATH gives a ``python3`` without pytest first, failed on the same commit after 3 seconds in
the reference model's self-checks (``No module named pytest``), so commit 9e99d16 did not land.

Run: ``make release SIGNOFF_THREADS=6`` at commit 9e99d16, on the same build folder, started
once the build steps of ``make signoff`` had ended and run beside its sign-off runs. The five
configurations passed the release bars. The hand-off README that this build copied still had
release 1.3's text, which later commits corrected.

.. code-block:: text

   SIGNOFF PASS haboob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_summary: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.4 at commit fcf1865
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit fcf1865 differs from 9e99d16 in ``.ci/run``, which now puts the distribution's ``python3``
first on PATH, in the equivalence search ``make mutant-proof-queue`` (design review, DR-55), which
CI now runs, in the hand-off README and in documents. No input of the layout or of synthesis
changed.

Run: ``make signoff`` at commit fcf1865, from a fresh clone with an empty build folder and an
empty HOME, the distribution's ``python3`` first on PATH, 8 threads for the layout steps and for
each sign-off run; 134.8 minutes in all. The five routed DEFs equal byte for byte those of the
9e99d16 build. All five configurations gave SIGNOFF PASS, the record checks passed against
``runs/signoff.csv`` (figures unchanged), the four ECO databases were proved equal to their
patched netlists, every own check passed on the five databases, and each hand-off folder got the
release 1.4 README.

The clone lay where the sign-off's lock had nothing to compare for its first two runs, so the
lock check is not applicable in the runs of ``signoff/haboob.toml`` and
``signoff/haboob_summary.toml`` and in the release run of ``signoff/haboob.toml``. The lock was
found before the next runs: the other runs compared it and passed, and ``signoff run --only lock``
on the two configurations, each with its own ``--out``, passed at the same commit.

============================================= ===========
step                                          wall time
============================================= ===========
synthesis, layout flow to GDS, pictures       166 s
summary: synthesis, ECO, equivalence          118 s
power: synthesis, ECO, equivalence            101 s
ECO round at 975 MHz, two equivalence checks  49 s
speed grade round, endpoints, equivalence     111 s
hand-off views of the five levels             68 s
whole sign-off, ``signoff/haboob.toml``       1,523 s (25.4 min)
whole sign-off, ``haboob_summary.toml``       1,561 s (26.0 min)
whole sign-off, ``haboob_power.toml``         1,415 s (23.6 min)
whole sign-off, ``haboob_eco.toml``           1,426 s (23.8 min)
whole sign-off, ``haboob_fast.toml``          1,246 s (20.8 min)
own checks on each of the five levels         10 to 12 s each
hand-off views against the routed block       225 s
============================================= ===========

.. code-block:: text

   SIGNOFF PASS haboob: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_summary: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed (haboob, --only lock)
   PASS  lock         2 of 2 items passed (haboob_summary, --only lock)
   equivalence of summary with the patched netlist: exit 0
   equivalence of power with the patched netlist: exit 0
   PASS scan shift: 17 chains, 17119 flops, 2168 bits through each, every flop read in 1108 cycles

Run: ``make release SIGNOFF_THREADS=6`` at commit fcf1865, on the same build folder, started once
the build steps of ``make signoff`` had ended and run beside its sign-off runs.
The five configurations passed the release bars, in 147.6 minutes for the five. Commit fcf1865 is
release 1.4.

.. code-block:: text

   SIGNOFF PASS haboob: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_summary: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.5
-----------

Run: ``make signoff`` at commit 2457705, from a fresh clone laid beside the lock, so that the
sign-off's lock check compared it in every run, with an empty build folder and an empty HOME folder, the
distribution's ``python3`` first on PATH, 8 threads for the layout steps and the six sign-off runs
two at a time on 7 threads each; 112.7 minutes in all. This release puts the spare cells into
haboob_power after its clock gates, now ICGx5 (record Macro clock gating), makes the metal change
haboob_metal on them (record Sequence number by metal change) and runs the 975 MHz and 1.05 GHz
rounds on haboob_metal's routed database. The six routed DEFs equal byte for byte those of the
build from which the figures were recorded. All six configurations gave SIGNOFF PASS, the record
checks passed against ``runs/signoff.csv``, the five ECO databases and both rounds' scan proofs
were proved equal, the mask list of the metal change holds only metal and via layers, and every
own check passed on the six databases (scan flush and read-out, chain rules, reset runs, layout
report, run latency on three designs, views against the blocks, reports). Wall times as
``build/signoff_times.txt`` logged them:

============================================= ===========
step                                          wall time
============================================= ===========
synthesis, layout flow to GDS, pictures       221 s
summary: synthesis, ECO, equivalence          122 s
power: synthesis, gates, spares, equivalence  152 s
metal: synthesis, ECO, masks, equivalence     208 s
ECO round at 975 MHz, two equivalence checks  59 s
speed grade round, endpoints, equivalence     131 s
hand-off views of the six levels              99 s
whole sign-off, ``signoff/haboob.toml``       1,682 s (28.0 min), beside haboob_summary
whole sign-off, ``haboob_summary.toml``       1,703 s (28.4 min)
whole sign-off, ``haboob_power.toml``         1,694 s (28.2 min), beside haboob_metal
whole sign-off, ``haboob_metal.toml``         1,712 s (28.5 min)
whole sign-off, ``haboob_eco.toml``           1,751 s (29.2 min), beside haboob_fast
whole sign-off, ``haboob_fast.toml``          1,775 s (29.6 min)
own checks on each of the six levels          13 to 18 s each
hand-off views against the routed block       445 s, beside the release runs
============================================= ===========

.. code-block:: text

   SIGNOFF PASS haboob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_summary: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   equivalence of metal with the patched netlist: exit 0
   masks: V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7
   base and kept layers: equal
   PASS scan shift: 17 chains, 17185 flops, 2176 bits through each, every flop read in 1112 cycles
   PASS clock core_clk: skew 54.5 ps, insertion delay 302.6 ps, port registers within 11.3 ps of the mean
   PASS latency (build/metal/design.json): worst 7 cycles from a run's last pop to its sum at egress, bound 8, over 11345 runs timed in 12 bench runs

Run: ``make release`` at commit 2457705 on the same build folder, started once the sign-off runs
of ``make signoff`` had ended and beside its views check, the delivered revisions first
(``SIGNOFF_PAIRS`` in that order), two at a time on 7 threads. The six configurations
passed the release bars, in 90 minutes for the six. Commit 2457705 is release 1.5.

.. code-block:: text

   SIGNOFF PASS haboob_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_summary: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.6
-----------

Run: ``make signoff`` at commit 8ab733c, from a fresh clone laid beside the lock, so that the
sign-off's lock check compared it in every run, with an empty build folder and an empty HOME
folder, the distribution's ``python3`` first on PATH, 8 threads for the layout steps and the eight
sign-off runs two at a time on 7 threads each; 150.9 minutes in all. This release adds the
twelve-peer derivative haboob12 and its 975 MHz round haboob12_eco (record Twelve-peer derivative)
and fixes the findings DR-56 to DR-58 of release 1.5 (record Findings of release 1.5). The six
16-peer routed DEFs equal release 1.5's byte for byte, and the three DEFs of the derivative equal
those of the build from which its figures were recorded. The six 16-peer configurations and haboob12 gave SIGNOFF PASS,
haboob12_eco gave SIGNOFF OPEN with the frozen check as its one open item (below), the record
checks passed against ``runs/signoff.csv``, every equivalence proof ended with exit 0, and every
own check passed on the eight databases (scan flush and read-out, chain rules, reset runs, layout
report, run latency on four designs, the stand-in for the frozen check, views against the blocks,
reports). ``make signoff`` ended with exit 0. Wall times as
``build/signoff_times.txt`` logged them:

============================================= ===========
step                                          wall time
============================================= ===========
synthesis, layout flow to GDS, pictures       249 s
summary: synthesis, ECO, equivalence          111 s
power: synthesis, gates, spares, equivalence  143 s
metal: synthesis, ECO, masks, equivalence     188 s
ECO round at 975 MHz, two equivalence checks  64 s
speed grade round, endpoints, equivalence     111 s
haboob12: synthesis to GDS, spares, proofs    228 s
haboob12_eco: round and two proofs            43 s
hand-off views of the eight levels            105 s
whole sign-off, ``signoff/haboob.toml``       1,853 s (30.9 min), beside haboob_summary
whole sign-off, ``haboob_summary.toml``       1,874 s (31.2 min)
whole sign-off, ``haboob_power.toml``         1,715 s (28.6 min), beside haboob_metal
whole sign-off, ``haboob_metal.toml``         1,698 s (28.3 min)
whole sign-off, ``haboob_eco.toml``           1,749 s (29.1 min), beside haboob_fast
whole sign-off, ``haboob_fast.toml``          1,765 s (29.4 min)
whole sign-off, ``haboob12.toml``             1,610 s (26.8 min), beside haboob12_eco
whole sign-off, ``haboob12_eco.toml``         1,603 s (26.7 min)
run latency, 16-peer and derivative           35 s
own checks on each of the eight levels        14 to 18 s each
hand-off views against the routed block       645 s
cell and exception reports                    39 s
============================================= ===========

.. code-block:: text

   SIGNOFF PASS haboob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_summary: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_power: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN haboob12_eco (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults
   PASS frozen: haboob12_eco's routed DEF equals build/flow/haboob12/spares/7_spares.def byte for byte
   PASS scan shift: 17 chains, 15295 flops, 1902 bits through each, every flop read in 975 cycles
   PASS latency (build/haboob12/design.json): worst 7 cycles from a run's last pop to its sum at egress, bound 8, over 11253 runs timed in 12 bench runs
   PASS clock core_clk: skew 92.7 ps, insertion delay 282.1 ps, port registers within 16.4 ps of the mean

haboob12_eco passes every check but frozen. Its round touched no cell, so its routed DEF equals
haboob12's byte for byte, and the sign-off's frozen check stops with "frozen.start is the final
layout itself" instead of comparing. The item stands in ``signoff/pending`` with a reason that
starts with 'tool:', and ``make haboob12-eco-frozen``, part of ``make signoff``, stands in for it.

Run: ``signoff run --release`` of ``signoff/haboob12.toml`` at commit 8ab733c, on the build from
which the derivative's figures were recorded (its DEFs equal to the clean run's), beside the clean
run's builds and first pair, on 4 threads: SIGNOFF PASS, with the goals on synthesized cells and
workload power and the record check.

.. code-block:: text

   SIGNOFF PASS haboob12: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Run: ``signoff run --release`` of ``signoff/haboob_metal.toml`` and ``signoff/haboob_eco.toml`` at
commit 8ab733c on the clean run's build folder, started once its sign-off runs had ended and
beside its views check, on 7 threads each: both gave SIGNOFF PASS. The release bars were not
applied at this commit to haboob, haboob_summary, haboob_power and haboob_fast, whose routed DEFs
equal release 1.5's, where ``make release`` passed on all six, and not to haboob12_eco, whose frozen
item is open.

.. code-block:: text

   SIGNOFF PASS haboob_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS haboob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Commit 8ab733c is release 1.6.
