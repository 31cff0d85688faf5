Speed grade at 1.05 GHz
=======================

Runs: ``make fast-endpoints fast equiv-fast handoff`` on a build folder whose routed base equals
the release 1.1 run's byte for byte, with the round script of commit cf6bdde less one report line
(the setup target's verdict), then ``signoff run signoff/haboob_fast.toml --record`` on its
database (22.3 minutes, 8 threads). The exploratory runs below used the same round
script (``flow/fast_eco.tcl``) or a script of the same steps, on the same base, before that
commit. All timing before sign-off is the layout tool's, on the base's extracted parasitics.

Failing endpoints before repair
-------------------------------

At 952.4 ps the routed base fails setup at SS in the functional mode on 578 endpoints. Nothing
fails hold at FF or SS, and the shift mode meets both checks (``make fast-endpoints``,
``build/flow/fast/base_endpoints.rpt``, classes by start and end of each endpoint's worst path).

.. code-block:: text

   func slow setup: 578 failing endpoints
     lane_loop        229 endpoints, worst -55.4 ps, total -4806.1 ps
     value_read       152 endpoints, worst -49.7 ps, total -2582.9 ps
     others_select    120 endpoints, worst -29.9 ps, total  -903.1 ps
     others_credit     40 endpoints, worst -35.3 ps, total  -717.6 ps
     others_counters   29 endpoints, worst -38.4 ps, total  -496.0 ps
     others_clock_gates 5 endpoints, worst -27.6 ps, total   -80.4 ps
     others             3 endpoints, worst  -1.5 ps, total    -4.2 ps
   func fast hold: 0 failing endpoints

No port path fails: ingress, credit return, egress, SRAM pins and the ring and scan ports have no
failing endpoint. The lane loop is sum_raw to accumulator inside each lane, the value read is
u_value_read.lane_value into a lane's first adder stage, and the others are the select list
insert, the credit window, the counter increments and three clock gate enables. The worst path,
lane 3's sum_raw[7] to accumulator[27], ends through hold12576 (HB2xp67) and hold13795 (BUFx2),
65.1 ps of its delay. The value read paths also pay up to 65 ps of clock skew, since the lanes'
value registers are clocked later than the lanes, and the tree is frozen.

Review
------

A review of the plan on the same base found six faults (DR-33 to DR-38 in the design review). The
plan swapped every cell on failing paths, which needed 7,734 swaps against the limit of 3,203,
and an emulated round spent 2,586 cells and still missed by 11.5 ps. It also rested its hold and
setup margins on one endpoint's offset to sign-off, misworded the IR estimate, and let a step size
clock gates. The round below follows the changed plan.

Round 1
-------

.. code-block:: text

   clock tree cells held: 1241
   hold branch: 48 hold cells with under 10 ps of setup slack removed
   after hold branch,     func slow: setup wns -49.7 tns -8777.7, hold wns 20.0 (ps)
   after hold branch,     func fast: setup wns 160.3, hold wns 1.0
   after threshold swaps, func slow: setup wns -6.8 tns -12.7
   path swaps: 65 cells on paths under 2 ps swapped to SLVT
   after path swaps,      func slow: setup wns 0.0 tns 0.0
   hold step: 5 cells added
   before routing, func slow: setup wns -0.0, hold wns 25.5; func fast: hold wns 8.4
   before routing, shift fast: hold wns 8.4
   nets routed again: 22
   touched cells, all rounds: 7 added, 3 resized, 819 threshold swaps, 0 moved, 48 removed,
     877 in all = 1.10% of 80076 base cells (limit 4%, 3203 cells)
   slvt share: 4.96% (3972 of 80035 cells), cap 32%
   after routing and extraction, func slow: setup wns 0.2, func fast: hold wns 8.4 (ps)

The 48 hold cells removed (22 HB1xp67, 3 HB2xp67, 15 BUFx2, 8 BUFx4) padded accumulator D pins of
lanes 3, 5, 6, 7, 10, 11 and 15, which also end the lane loop. Their removal gained 5.7 ps on the
worst path and left five of those pins at +1.0 ps hold at FF. The hold step padded them again with
five HB1xp67 cells, four of them on the short path's own branch (inputs A1, A2 and C1 of gates
ahead of the D pin) and one on lane 3's accumulator[16] D pin, whose setup has room. The repair's
threshold swap took 754 cells by slack gained per cell, scan flops among them (SDFHx1 to its SLVT
twin, same footprint), and the path swaps took 65 more. The two cells added during the swap step
are hold buffers that the repair put in after its own swaps. No cell moved, so only 22 nets, those
of the new cells and of the removed ones, were routed again. ``make equiv-fast`` proved the round's
netlist equal to the frozen netlist (exit 0).

Exploratory rounds
------------------

These ran before the committed script, on the same base, and were not used.

======================================================= ============ ======== ==============
variant                                                 cells        setup    note
======================================================= ============ ======== ==============
threshold swaps without flops, then sizing, buffering   532 swaps    -15.3 ps sizing and buffering changed nothing; buffering dropped the wires of 2,707 nets
threshold swaps with the SLVT scan flop                 777 swaps    -12.4 ps repair stopped on its cost of area
hold step at 10 ps                                      2,209        -9.6 ps 1,320 hold cells, setup lost to their padding
hold step at 8 ps, every end kept above it              1,358        +0.3 ps 477 hold cells, mostly on SRAM write data pins
setup target 8 ps                                       2,158        +8.1 ps 1,325 path swaps for 6 ps more
committed round (target 2 ps, only ends that miss 8 ps) 877          +0.2 ps
======================================================= ============ ======== ==============

The hold repair keeps slack in hand at ends that meet its margin narrowly unless told not to, so
an 8 ps margin added 477 cells where five endpoints missed it. The committed round pads only the
ends that miss. The 8 ps target of the path swaps bought 6 ps in the layout tool for 1,281 more
cells, and was not taken because the tool reads setup 0.9 to 35.4 ps below sign-off on every
endpoint.

Sign-off
--------

The whole run of ``signoff/haboob_fast.toml`` gave SIGNOFF PASS with 29 checks passed, frozen
(logic, pins, outline and clock tree against the base's routed DEF) among them. The layout tool's
+0.2 ps became +7.9 ps at sign-off on the same endpoint class.

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 295 s
   PASS  slack        36 of 36 items passed, 368 s
   PASS  power        4 of 4 items passed, 888 s
   PASS  ir           2 of 2 items passed, 1132 s
           drop/VDD 2.0556 % (at most 3), drop/VSS 2.8403 % (at most 3)
   PASS  drc          3 of 3 items passed, 1327 s
   SIGNOFF PASS haboob_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   worst setup, func SS: +7.9 ps at g_lane[13].u_lane.sum_raw[25]/D
   worst hold, FF (both modes): +5.7 ps at u_value_read.g_bank[2].u_low.u_ram/wd_in[50]

The own checks on the round's database passed (``make checks``): the scan shift through all 17
chains from the hand-off listing, the chain rules and the intended order, the four-state reset
run, utilisation 52.57% and SLVT 4.96%. ``make views-check`` held the grade's timing models to
its own timing within 0.43 ps and its abstract to its routed DEF.

The VSS drop of 2.84% is the closest figure to its limit. It follows the clock: power rose 5.6%
from the 975 MHz revision, almost all of it dynamic power of the macros and flops, while leakage
rose by 0.01 mW with 796 more SLVT cells.

Before and after
----------------

Sign-off figures of the release 1.1 run for the base and the 975 MHz revision, and of the run
above for the grade.

.. list-table::
   :header-rows: 1

   * - figure
     - base, 937.5 MHz
     - 975 MHz revision
     - speed grade, 1.05 GHz
   * - setup slack at SS (func)
     - +69.8 ps
     - +28.7 ps
     - +7.9 ps (-55.4 ps before the round, layout tool)
   * - hold slack at FF, both modes
     - +5.7 ps
     - +5.7 ps
     - +5.7 ps
   * - cells touched by ECO (limit 3,203)
     - n/a
     - 0
     - 877 (7 added, 3 resized, 819 swapped, 48 removed)
   * - SLVT share
     - 3.97%
     - 3.97%
     - 4.96%
   * - power at the workload (TT)
     - 182.4 mW
     - 187.4 mW
     - 197.9 mW
   * - combinational, sequential, clock, macro
     - 9.46, 13.61, 7.01, 152.31 mW
     - 9.79, 14.11, 7.27, 156.24 mW
     - 10.48, 15.16, 7.81, 164.42 mW
   * - leakage
     - 3.22 mW
     - 3.22 mW
     - 3.23 mW
   * - IR drop VDD, VSS
     - 1.86%, 2.60%
     - 1.92%, 2.67%
     - 2.06%, 2.84%
   * - DRC, LVS
     - 0, clean
     - 0, clean
     - 0, clean

What was not run: no second round was needed, so the chaining of rounds in ``flow/fast.mk`` has
run with one round only. The sign-off's hold at FF is the only check of the endpoints whose layout
hold reads above sign-off's (DR-35). It passed at +5.7 ps, the base's own figure.
