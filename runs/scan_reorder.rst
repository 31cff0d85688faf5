Scan chains rebuilt by clock-tree leaf
======================================

Release 1.0 carried 10,150 hold cells in its routed base, 8,142 of them on scan-in pins, because
its chains were stitched by location before the clock tree and 65% of their links joined flops on
different leaves of the tree (record Cells added by the layout and the scan-in hold padding). In
release 1.1 the clock tree hook builds the chains again by leaf, before the tree's setup and hold
repair. The RTL, the netlist, macros, pins, outline, constraints and clock periods are those of
release 1.0, and the synthesis, floorplan and placement databases of both releases are the same
byte for byte. The rebuilt base carries 195 hold cells on scan-in pins and 2,570 in all, and has
80,076 placed cells instead of 87,994.

Scheme
------

The rules are in the Haboob-SRE specification, section Scan, and the step is
``reorder_scan_chains`` in ``flow/scan_reorder.tcl``, called from ``flow/cts_post.tcl``. The
flops on one clock net are linked nearest first, the leaves follow the tree depth first with the
nearest child first, and the core order is cut into 16 chains of 1,019 or 1,020 flops. The paths
from the scan ports to the chains stay whole, so lengths and polarities are those of the
placement order, and the step fails if either changes. ``repair_design`` then buffers the new
long nets to the ports before the timing repair.

The scheme was reviewed before its first layout run by working it through release 1.0's
databases (design review, rows DR-29 to DR-32). The review found that the first version cut the
port paths after their first repeater, which would have inverted 9 of the 17 chains, and that the
chain rules were checked only on the placed design. Both were fixed before the run below.

Estimate
--------

The step was run in memory on release 1.0's ``4_cts.odb``, with its hold cells on scan-in pins
removed by the step itself. It gave 881 links between leaves out of 17,064, 711 of them between
sibling leaves under one parent buffer, and 47,136 um of Manhattan distance along the chains. The
release 1.0 record estimated about 630 scan-in hold cells at its 59% padding rate between leaves.
The cell report, run again on release 1.0's ``4_cts.odb`` with the links split by where their
clocks part, gave the rate by kind of link: at the clock tree stage 12% of the links between
siblings were padded (median hold skew 3.7 ps at FF) against 67% of the links between leaves that
part higher in the tree (12.4 ps). At those rates the tree order gives about
200 padded links.

Clock tree stage
----------------

One layout attempt, first run at commit a7739ef on a build whose synthesis and placement were
those of release 1.0. The release 1.1 run rebuilt it from a clean checkout and gave the same
routed DEF byte for byte. Figures from ``make cell-report`` on ``4_cts.odb`` (placement
estimates, fast corner) and from the flow's report after the repair.

=========================================== ============ ============
figure at 4_cts                             release 1.0  release 1.1
=========================================== ============ ============
scan links within one leaf                  5,903        16,183
links between sibling leaves                2,751        711
links between leaves parting higher up      8,410        170
padded scan links                           5,957        132
hold cells on scan-in pins                  5,965        141
hold cells in all                           7,381        1,539
buffers added by setup repair               522          664
placed cells without taps and fill          85,186       79,046
setup WNS at 1.0667 ns / 1.0256 ns (flow)   +46.4 / +5.3 +35.4 / +10.8
hold WNS (flow)                             +10.0        +10.0
=========================================== ============ ============

.. code-block:: text

   scan links at fast: 885 leaf drivers launch into the links, medians in um and ps
     group                     links distance     skew hold skew  SI hold  CLK->QN no cells    cells    slack
     same leaf                 16183     1.35     0.01     0.20     5.86    32.64    32.82     0.00    16.75
     sibling leaves              711     4.70    -0.02     3.62     5.66    34.66    35.40     0.00    17.87
     distant leaves              170     8.69    -0.05     7.12     5.43    35.76    40.41     0.00    20.80
     sibling leaves, padded       82     1.67     1.57     5.61     6.11    28.70    28.79    12.53    20.17
     distant leaves, padded       50     3.29     1.16    10.22     6.02    30.30    30.41    13.30    19.16

No link within a leaf was padded. The padded links between leaves are short ones whose launch flop
drives little (clock to QN 28.7 ps against 32.6 ps for the rest), so the hold skew of a sibling
pair (5.6 ps median) is enough to take them under the repair's 10 ps margin. The figures met the
targets with room, so the run went on to routing without a second attempt.

Repair after global route
-------------------------

The repair after global route inserted 1,031 hold buffers, against 2,769 in release 1.0. 54 of
them went to scan-in pins: 24 links were padded for the first time and 9 got a further cell.
Those 24 links had a median hold slack of 12.1 ps at the clock tree stage, just above the margin,
and lost it when the global-route parasitics replaced the placement estimates. 13 of them join
leaves that part higher in the tree, 8 join siblings and 3 lie within one leaf. The repair is
barred from the HB delay cells, so each of these is a plain buffer that gives more delay than the
link lacked (median slack 24 ps after it).

In the routed base, 156 links are padded, with 195 cells on 168 scan-in pins (133 HB cells from
the clock tree stage and 62 buffers). What remains is the hold skew between leaves, taken with a
short, lightly loaded link: 90 of the padded links join siblings, 63 join leaves that part higher
up, and 3 lie within one leaf.

The hold cells on other pins rose from 2,008 to 2,375. The flop D pins carry 772 HB cells and 859
buffers (744 and 513 in release 1.0), and the SRAM inputs 600 and 117 (657 and 77). These pins
are not on the chains. The buffers come from the repair after global route, whose starting point
differs from release 1.0's in the cells that the rebuild removed and added, and the repair's
choices change with it. This was not traced further.

Setup
-----

The base's worst setup slack is +69.8 ps against +70.1 ps in release 1.0, but the functional
mode lost 7.3 ps (+77.1 to +69.8 ps) while the shift mode gained 16.0 ps. The worst functional
path is in the FP32 accumulation loop of lane 3, from sum_raw[7] to accumulator[27]. The
accumulator's D pin also ends short paths, whose hold repair padded it with an HB2xp67 at the
clock tree stage and a BUFx2 after global route, 64.7 ps of the path. Release 1.0's worst path,
the same loop in lane 10, carried an HB1xp67 and a BUFx2 there, 45.8 ps. The loss comes from the
hold cells on the accumulator inputs, not from the chains, whose links are no functional path.
The second path, the FP32 add from the value read into lane 6's sum register, carries no hold
cell and stands 0.9 ps above the first. Why it lost against release 1.0's paths of that kind
(lane 5, +79.7 ps) was not traced.

The ECO revision keeps the base's cells, since its round touches none, and its worst paths at
1.0256 ns are the same two: +28.7 ps and +29.6 ps against +36.0 ps in release 1.0, a loss of
7.3 ps from the same cause.

.. code-block:: text

   release 1.1, func, SS:  0.0698 g_lane[3].u_lane.sum_raw[7]  -> g_lane[3].u_lane.accumulator[27]
                           0.0707 u_value_read.lane_value[108] -> g_lane[6].u_lane.sum_raw[19]
   release 1.0, func, SS:  0.0771 g_lane[10].u_lane.sum_raw[12] -> g_lane[10].u_lane.accumulator[24]
                           0.0797 g_lane[10].u_lane.sum_raw[12] -> g_lane[10].u_lane.accumulator[22]

Power
-----

The power at the workload fell by 0.14 mW in the base and 0.15 mW in the ECO revision, almost all
of it in the combinational part. Summed over the sign-off's power table of each instance, the
8,142 scan-in hold cells of release 1.0 took 0.206 mW, and the 195 of release 1.1 take 0.004 mW.
They are small delay cells, and each toggles only with its launch flop. The hold cells on other
pins take 0.461 mW against 0.331 mW in release 1.0, which gives back most of the saving. The
macros' 152.3 mW (base) do not change.

Release 1.0 against 1.1
-----------------------

Release 1.0 figures are from its release run (commit cfae95d, record Releases,
section Release 1.0) and its cell report. Release 1.1 figures are from the base and ECO revision of the
release 1.1 run (record Releases, section Release 1.1), by ``make
cell-report`` on the routed base where the row names no other source.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - release 1.0
     - release 1.1
     - target of release 1.1
   * - hold cells on scan-in pins
     - 8,142
     - 195
     - at most 1,000, met
   * - hold cells in all
     - 10,150
     - 2,570
     - at most 3,000, met
   * - placed standard cells (sign-off)
     - 87,994 (12,847 um2)
     - 80,076 (12,339 um2)
     - at most 81,000, met
   * - power at the workload, base (sign-off, TT)
     - 182.5 mW
     - 182.4 mW
     - lower, met by 0.14 mW
   * - combinational, sequential, clock, macro, base
     - 9.58, 13.62, 7.02, 152.31 mW
     - 9.46, 13.61, 7.01, 152.31 mW
     -
   * - power at the workload, ECO revision
     - 187.6 mW
     - 187.4 mW
     - lower, met by 0.15 mW
   * - combinational, sequential, clock, macro, ECO
     - 9.92, 14.12, 7.28, 156.24 mW
     - 9.79, 14.11, 7.27, 156.24 mW
     -
   * - setup slack at SS, both modes, base
     - +70.1 ps (shift; func +77.1)
     - +69.8 ps (func; shift +86.1)
     - positive, met; the functional mode's loss of 7.3 ps is traced above
   * - setup slack at SS, both modes, ECO revision
     - +36.0 ps (func)
     - +28.7 ps (func)
     - positive, met; the loss of 7.3 ps is the same path as the base's
   * - hold slack at FF, both modes
     - +6.0 ps
     - +5.7 ps
     - positive, met
   * - scan
     - 17 chains, 17,081 flops, flush passes
     - the same chains, ports and lengths; flush and read-out of every flop pass on both
       revisions, chain rules hold on both routed layouts
     - met
   * - static IR drop VDD, VSS, base and ECO
     - 1.87%, 2.60%; 1.93%, 2.67%
     - 1.86%, 2.60%; 1.92%, 2.67%
     - at most 3%, met
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, clean
     - met
   * - SLVT share
     - 3.15%
     - 3.97%
     - at most 28% (base), 32%, met
   * - utilisation
     - 53.5%
     - 52.6%
     - 54% +- 2, met
   * - equivalence
     - equiv and rtl pass; ECO netlist equal to the frozen netlist
     - the same
     - met
   * - ECO disturbance
     - 0 of 87,994 cells touched (limit 3,519)
     - 0 of 80,076 cells touched (limit 3,203)
     - at most 4%, met
   * - global route overflow, router DRC
     - 18 tracks, 0
     - 14 tracks, 0
     -
   * - routed wire length (sign-off)
     - 835,921 um
     - 808,927 um
     -

What was not checked
--------------------

Only one layout attempt was run, since it met every target. The extra hold buffers on flop D and
SRAM pins after global route were counted but not traced to their paths. The padded scan links
were not studied one by one beyond the medians above. The estimate of the scheme assumed the
padding rates of release 1.0, and the run came out at 156 padded links against about 200.
