Cells added by the layout and the scan-in hold padding
======================================================

The routed base holds 87,994 placed standard cells against 69,270 in the synthesized netlist, and
10,150 of the added cells are hold cells, 14.7% of the synthesized count. Four fifths of the hold
cells pad scan-in pins. They are needed because the chains are stitched by location before the
clock tree is built, so 65% of the chain links join flops on different leaves of the tree, and
on such a link the 5% derates give the hold check 10 to 13 ps of skew at the fast corner.

Runs at commit a91edc5, on ``build/flow/results/asap7/haboob/base/6_final.odb`` and its
``6_final.spef``. This database is the base on the bump grid, built at commit 6d0d97d, which
signed off. ``4_cts.odb`` is timed from placement estimates, as the repair after the clock tree
saw it. The release run (commit cfae95d, record Releases, section Release 1.0) made the
final-database report again on its own rebuilt base and gave the same figures.

.. code-block:: text

   make cell-report
   make cell-report REPORT_DB=build/flow/results/asap7/haboob/base/4_cts.odb REPORT_DIR=build/checks/reports/4_cts
   make cell-report REPORT_DB=build/flow/results/asap7/haboob/base/3_place.odb REPORT_DIR=build/checks/reports/3_place CELL_PARTS=cells

The script ``scripts/cell_additions.tcl`` reads the database, the synthesized netlist
``build/flow/synth/haboob.v``, the Liberty of one corner and the layout constraints
(``haboob_flow.sdc``). Its logs and a table of the links for each corner (``links_fast.tsv``,
``links_slow.tsv``) stay in the report folder, ``build/checks/reports``.

Cells added after synthesis
---------------------------

Cells are matched to the synthesized netlist by name. Of the 69,270 synthesized cells (10,100
um2), 1,011 were removed by the repairs (unbuffering, rebuilt cones and the two tie cells). Of the
68,259 kept, 17,081 were swapped to scan flops, 11,155 were resized and 1,797 changed threshold
only. The names do not tell whether a resize was made for setup, slew or hold. The added cells are
sorted by the names that the flow's steps give them. The clock tree step repairs setup, then hold
with the kit's HB delay cells allowed. The repair after global route is barred from the HB cells,
so each hold cell that it adds is a plain buffer.

============================================ ========= ========== ====== ================
cells (instance names)                       placement clock tree final  final area (um2)
============================================ ========= ========== ====== ================
tap cells (``TAP_*``)                        1,817     1,817      1,817  53.0
end caps (``PHY_EDGE_ROW_*``)                8,118     8,118      8,118  236.7
tie cells                                    1,522     1,522      1,522  66.6
port buffers (``input*``, ``output*``)       651       651        651    50.1
clock tree buffers (``clkbuf_*``)            0         1,141      1,141  238.9
repair buffers and inverters (``rebuffer*``) 5,721     5,598      5,589  466.6
slew repair buffers (``load_slew*``)         80        68         120    10.8
rebuilt logic (``remap*``)                   0         416        562    63.5
hold delay cells (``hold*``, HB)             0         7,336      7,335  473.9
hold buffers (``hold*``, BUF)                0         45         2,815  210.4
other                                        0         0          0      0
added logic cells                            7,974     16,777     19,735 1,580.7
placed cells without taps and fill           76,830    85,186     87,994 12,847.2
decap cells (``FILLER_*``, DECAP)            0         0          85,684 19,019.8
fill cells (``FILLER_*``, FILLER)            0         0          50,953 1,057.4
============================================ ========= ========== ====== ================

The columns are ``3_place.odb``, ``4_cts.odb`` and ``6_final.odb``. The final count of placed
cells and its area equal the sign-off's figures (87,994 cells, 12,847 um2). Taps and end caps are
not counted as logic, and fill and decap cells are counted apart.

Hold cells by the pins that they pad
------------------------------------

Each hold cell is followed forward through buffers, inverters and other hold cells to the pins
that it reaches. A cell that reaches pins of several classes is counted under the first class
in the table's order. 71 scan-in cells also reach functional loads, because they sit on a
launch flop's QN net ahead of its other loads.

============ ======== ======= ===== =========== =============
pins padded  HB cells buffers pins  cells a pin most on a pin
============ ======== ======= ===== =========== =============
scan-in (SI) 5,928    2,214   6,638 1.23        3
SRAM inputs  657      77      974   1.05        2
other flop D 744      513     776   1.64        4
output ports 0        0       0     0           0
logic inputs 6        11      109   1.33        2
============ ======== ======= ===== =========== =============

After the clock tree the scan-in pins held 5,929 HB cells and 36 buffers on 5,960 pins, one cell
a pin. The repair after global route added 2,178 buffers on scan-in pins. It raised the padded
pins to 6,638 and put a second or third cell on 1,481 links. Of the padded scan-in pins, 6,629
are chain links and 9 are chain heads behind the scan_in ports.

Cause of the scan-in padding
----------------------------

Every link from the QN of one scan flop to the SI of the next was traced (17,064 links and 17
chain heads) and given a hold check at each corner. Each link records the leaf driver of each
flop's clock pin (a leaf buffer, or the clock gate where no buffer follows it) and the early
clock arrival at both flops. The skew column is the difference of those early arrivals. The hold
skew column is the capture clock's late arrival, less the reconvergence credit (CRPR), less the
launch clock's early arrival, which is what the hold check uses. Medians, fast corner, extracted
parasitics:

.. code-block:: text

   scan links at fast: 885 leaf drivers launch into the links, medians in um and ps
     group                     links distance     skew hold skew  SI hold  CLK->QN no cells    cells    slack
     padded                     6629     2.27     0.55    13.24     6.01    29.96    30.19    15.62    20.79
     direct                    10435     2.21    -0.02     0.53     5.90    34.13    35.24     0.00    17.41
     same leaf                  5903     1.40    -0.00     0.28     5.99    32.51    32.98     0.00    16.74
     other leaf                11161     3.46     0.00    10.11     5.90    32.71    33.93    12.59    20.24
     same leaf, padded             2     1.30     0.62     1.00     6.36    28.29    28.38    11.53    22.57
     other leaf, padded         6627     2.27     0.55    13.24     6.01    29.96    30.19    15.62    20.79

The leaf decides it. 2 of the 5,903 links within one leaf were padded, against 6,627 of the
11,161 links between leaves (59%). The tree itself is well balanced. Between neighbours on
different leaves the early arrivals differ by a median of 2.0 ps (largest 14.8 ps). The hold
check still sees a median of 10.1 ps on such links, because the 5% early and late derates act
on the clock path beyond the point where the two flops' clocks part. Within one leaf that point
is the leaf buffer, and the credit for the shared path is 23.2 ps. Between leaves it lies higher
in the tree, and the credit falls to 11.4 ps. Distance plays no part: padded and direct links
are both about 2.2 um long.

A direct QN to SI wire at the fast corner delivers 30 to 35 ps, almost all of it the flop's
clock to QN. On the median padded link the requirement is made of the following parts.

========================================== =========== ===========
part (fast corner, median)                 padded link direct link
========================================== =========== ===========
SI hold time of SDFHx1                     6.0 ps      5.9 ps
hold uncertainty (constraints)             10.0 ps     10.0 ps
hold skew, derates beyond the shared clock 13.2 ps     0.5 ps
requirement at sign-off                    29.2 ps     16.4 ps
repair margin (``HOLD_SLACK_MARGIN``)      10.0 ps     10.0 ps
requirement of the repair                  39.2 ps     26.4 ps
direct QN to SI delay                      30.2 ps     35.2 ps
========================================== =========== ===========

The padded links are short by about 9 ps against the repair's target, so one HB1xp67 (15.6 ps
median) serves most of them. 5,148 links got one cell, 1,466 got two and 15 got three. Their
launch flops are also slightly faster (clock to QN 30.0 ps against 34.1 ps on direct links)
because their QN nets carry less load. The SI hold time is small and is not the cause.

The chain order comes from the stitching, which runs after the first global placement, before
the tree. It orders the core flops in a serpentine through four horizontal bands about 45 um
high and by x within a band. A leaf drives about 19 flops in a small cluster, so a chain that
sweeps along a band leaves and re-enters leaves at two of every three links.

Removing each padded link's hold cell delay from its slack gives an estimate of the link without
padding. This ignores the change of load. At the fast corner 2,032 of the 6,629 padded links
would then fail the sign-off's hold check, 3,787 would pass it but fall short of the 10 ps repair
margin, and 810 would keep 10 ps or more. Those 810 were padded on estimated wires, at the clock
tree or after global route, and gained slack at extraction.

The fast corner sets most of the padding. At the slow corner the direct path is about twice as
long (clock to QN 66.5 ps on direct links), while the hold skew of a padded link grows to 23.9 ps
and the SI hold time to 10.1 ps. Without their cells 1,333 padded links would fall short of the
margin at SS and 183 would fail, against 5,819 and 2,032 at FF. The padded links keep a median
slack of 54.3 ps at SS.

Recovery
--------

Release 1.1 builds the chains again by clock-tree leaf after the tree, before its hold repair,
which removes the links between distant leaves that caused this padding. Its rebuilt base carries
195 hold cells on scan-in pins and 2,570 hold cells in all, against 8,142 and 10,150 here. The
scheme, the clock tree stage figures and the comparison with this base are in the record Scan
chains rebuilt by clock-tree leaf.

What was not checked
--------------------

The categories follow instance names and masters. A resize made by the hold repair (192 after
global route, by its log) is not told apart from one made for setup. The estimate of a link
without padding subtracts cell delays and leaves the wire and load changes aside. No layout was
rebuilt for this record. The ring chain (766 links, 7% padded) is included in the link figures
and was not studied apart.
