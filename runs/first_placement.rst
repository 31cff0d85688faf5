First placement
===============

Run: ``make place`` at commit 36c3aff on the netlist of the first synthesis, 8 threads,
OR_SEED 7. Timing at SS with ideal clocks, 5% derates and 3% setup uncertainty, from placement
estimates of the wires.

The core came out at 281.934 x 177.12 um (aspect 1.592) and the die at 286.254 x 181.44 um. With
scan flops swapped in (17,097 of them, the six reset-synchroniser flops left plain) the cells take
11,520 um2, and cells, about 9,800 taps and macros fill 54.8% of the core. The value macros stand
as four back-to-back pairs from 25 um off the west edge, the key queues as eight mirrored pairs
with 7.74 um gaps for the north pins. Chains 0 to 15 hold 1,020 or 1,021 core_clk flops each and
chain 16 the 767 ring_clk flops.

Timing and congestion
---------------------

====================== ============ ============
figure                 1.0667 ns    1.0256 ns
====================== ============ ============
WNS                    -58.6 ps     -98.4 ps
TNS                    -246 ps      -1,022 ps
failing flop endpoints 13           23
====================== ============ ============

Every failing endpoint lies in one combine lane (g_lane[11]). The paths start at
``sum_exponent[0]``, a small scan flop that drives 34 fF with a 443 ps slew, so the cause is an
unrepaired fan-out, which the placement's repair step is meant to mend. On an earlier placement
of a slightly older netlist the select loop was the worst path, at -26 ps at 1.0256 ns.

Global routing after legalisation left 327 overflowed tracks (M6 277, M4 35, M2 13) at 25.5%
usage and 1.126 m of wire. The overflow sits over the east value pairs, where M6 is the only
horizontal signal layer across the macros, and in the middle band near y = 110 um.

Density per floorplan region stays below the plan's 60%: west band 28%, south row with its
channels 44%, east band 41%, middle band west half 52% and east half 40%, north row 20%.

What was not checked
--------------------

The cells on endpoints failing at 1.0256 ns were not counted in this run (DR-11); the layout
report of the own checks later counted 1,055 cells on 34 endpoints on a rebuilt placement of
the final RTL (889 in g_lane[11], 149 in the egress), above the 1,000 that the plan allows
before RTL freeze. The timing, density and overflow figures come from scripts outside the
repository, run on this placement.
