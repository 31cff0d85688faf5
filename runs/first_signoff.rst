First whole sign-off
====================

Run: ``signoff run signoff/haboob.toml`` on the routed base of commit 1e2beb0 (the first outline,
core 280.962 x 174.96 um), both modes at SS, TT and FF, 20.5 minutes. 26 checks passed, ir, drc and
record failed, and frozen, antenna, rebuilt, levels and faults did not apply.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 325 s
   PASS  slack        36 of 36 items passed, 348 s
   PASS  lvs          7 of 7 items passed, 452 s
   PASS  power        4 of 4 items passed, 735 s
   PASS  gatesim      24 of 24 items passed, 760 s
   PASS  routing      6 of 6 items passed, 792 s
   FAIL  ir           0 of 2 items passed, 914 s
           fail drop/VDD: 9.4794 % (at most 3), 66.4 mV at g_staging[15].u_staging.u_key_queue.u_regfile (273.964, 162.96)
           fail drop/VSS: 6.2464 % (at most 3), 43.7 mV at g_staging[15].u_staging.u_key_queue.u_regfile (273.964, 162.96)
   FAIL  drc          3 of 4 items passed, 922 s
           fail rule/M6.W.2: 189 of 'Max. vertical width of M6 : 640nm' at (88.86, 112.16) in haboob, ...
   ERROR record       0 of 1 items passed, 0 s

========================== ===================== ===========================================
figure                     value                 note
========================== ===================== ===========================================
setup slack, func SS       +72.5 ps              at 1.0667 ns; shift +160 ps
hold slack, func FF        +5.1 ps               SS +13.1 ps
clock latency, skew        264 ps, 38 ps         port skew 15.8 ps, clock slew 23 ps
power                      182.7 mW              macros 152.3 mW, workload of 6,730 ns
placed cells, cell area    89,432, 13,006 um2    utilisation 57.5%
coverage                   99.7% lines, 98.4%    branches
mutants                    96.7%, 95.0%          all modules, control logic
router markers             0
drc markers                189                   plus 50,200 of the classes that stock blocks show
========================== ===================== ===========================================

The drop is worst at the north-east key queue, the corner farthest from where the grid was fed.
This run gave the checker neither block pins nor the bump sites as sources, and the M8/M9 mesh
was not laid out from the bump pitch. The macro power is the macros' Liberty power plus the
specification's 1.5 mW per key queue and 3 mW per value macro, which the sign-off command adds to
it; the macros' own Liberty power is therefore counted as well. The M6.W.2 markers lie in the
power grid's M6 straps and their via stacks. Both are followed up in the power grid record.

The utilisation of 57.5% against the 54% of the requirements came from the clock tree, repair
and hold buffers added after the floorplan's estimate, and led to the frozen outline of the
specification, section RTL freeze.
