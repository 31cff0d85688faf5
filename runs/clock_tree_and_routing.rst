Clock tree and routing of the first netlist
===========================================

Runs: the flow from global placement to the final report, on a frozen copy of the first netlist
(69,462 cells) in a build folder of its own, 8 threads, OR_SEED 7, with the scripts committed at
1ba95d6. Each idea was judged at the clock tree or at global route before detailed routing. Timing
figures are the flow's own (placement or global-route estimates, extracted parasitics for the
final rows), in ps at 1.0667 and 1.0256 ns.

Hold repair
-----------

A hold margin of 50 ps on every path (C1, C6) ran hold repair into its buffer cap with 17,500
buffers and left -0.2 ps. The 50 ps that the value macros need is already in their Liberty, and
most of the hold work comes from the 2,167 scan-in pins. A 10 ps margin (C2) met hold with 11,304
buffers; allowing the kit's HB delay cells for the repair after the clock tree (C4) met it with
7,796 cells and gave the best setup. The stock platform bars those cells through its ``*xp*``
pattern, and the repair after global route bars them again, so that step still adds about 3,150
plain buffers.

Congestion over the value macros
--------------------------------

With the stock layer adjustments (G1) global route overflowed by 462 tracks, 549 of them on M6
before recovery, over the value macros where M6 is the only horizontal signal layer. Soft
blockages in the value channels (G2, G3) pushed the bank multiplexers above the macros and cost
45 ps at 1.0256 ns, so they were dropped. Lowering the M6 and M7 adjustment to 0.10 (G4) left 14
tracks after the first pass and kept the timing.

============ ================ =============== ============== ========= ================ =======
run          stage            1.0667 ns WNS   1.0256 ns WNS  hold WNS  overflow          util.
============ ================ =============== ============== ========= ================ =======
C1           clock tree       +45.8           +11.7          -0.2      n/a              58.4%
C2           clock tree       +52.7           +12.8          +10       n/a              57.3%
C4           clock tree       +61.3           +21.5          +10       n/a              56.5%
G1           global route     +45.6           +32.5          +8.1      636 then 462     57.0%
G2           global route     +17.8           -22.1          +10       810 then 324     57.5%
G3           global route     +20.5           -19.3          +10       68 then 15       57.6%
G4           global route     +62.5           +23.9          +6.3      14 then 33       57.1%
R2           global route     +33.6           +17.3          +10.1     21 then 12       57.1%
R2           final, extracted +60.1           +20.3          +6.4      n/a              57%
============ ================ =============== ============== ========= ================ =======

R2 ended with 89,089 cells (SLVT 3.4%) and three router markers, all M4 spacing between the edge
pins of back-to-back value macros, which stood 20 nm apart against a 24 nm rule because the macro
script abutted them on the site grid. The macro script now keeps 30 nm or more (commit 1e2beb0),
and the rebuilt base has no router marker.

A sign-off run limited to slack, electrical, clocks, sdc, constrained, exceptions, placement,
routing, antenna and grid passed on R2: setup +67.8 ps, hold +5.2 ps at FF, port skew 11.6 ps,
clock skew 49.9 ps, insertion 266 ps, clock slew 25 ps. Antenna is not applicable on ASAP7. An
earlier run (R1) had failed slack on one hold path from scan_in[13] by 1.7 ps; reading the
constraints again before the global-route repair, so that port budgets count from the built tree,
mended it.

Not run on these databases: drc, lvs, ir, power and gatesim. The flow's own drop estimate read 46%
worst case on VDD and 14% on VSS, against an average of 0.8%, and is followed up in the power grid
record.
