Power grid at the bump sites
============================

Runs: the flow to the final database on the frozen outline in build folders of their own (the
last is the grid of commit below, 8 threads), then ``signoff --only grid,power,ir`` and
``--only drc`` on it with the bump feed points of ``scripts/bump_sources.py``.

The first whole sign-off dropped 9.48% on VDD and 6.25% on VSS, both at key queue 15 in the
north-east corner, and the flow's own estimate read 46% worst case on VDD. Its report named every
worst node at a key queue's centre. Over each key queue the macro grid had only one 0.12 um M5
strap a net, reaching M8 at a single crossing, while a key queue draws about 6.7 mW (its Liberty
power plus the specification's 1.5 mW, which the sign-off command adds). The rails, macro pins and
sources were not the cause. Two more faults were found on the way: 11 of the 39 bump sites had no
strap of their own net under them, and the M5 to M8 via stacks broke M6.W.2 (189 markers).

Fixes, all in the grid script: an M8 and M9 mesh laid from the bump pitch (M9 nine and M8 five
times a pitch, VSS half a strap pitch after VDD), M6 straps moved off the M8 straps, stacks of at
most four rows of cuts, and six M5 straps a net over each key queue.

========================== ============== ===============
figure                     first grid     bump grid
========================== ============== ===============
IR drop VDD                9.48%          1.88%
IR drop VSS                6.25%          2.59%
worst point                key queue 15   VSS at the south edge, 47 um below the first VSS bumps
M6.W.2 markers             189            0
setup WNS, 1.0667 ns       +65.9 ps       +64.4 ps (flow, extracted)
setup WNS, 1.0256 ns       +26.0 ps       +24.6 ps
hold WNS                   +5.2 ps        +6.4 ps
router markers             0              0
power                      182.7 mW       182.8 mW
========================== ============== ===============

The VSS margin is 0.41 points. A denser M8 read lower in the project's own estimates but was not
routed, since it puts M6 pairs every 3.6 um. The flow's own drop estimate still feeds the grid by
its default source model, not at the bumps, and reads 1.91% and 2.18%. The drc run judged 114 of
570 windows, and two more rule classes of the via stacks are set aside as ones that stock blocks
also break.
