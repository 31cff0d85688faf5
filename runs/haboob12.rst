Twelve-peer derivative
======================

haboob12 is the block with PEERS = 12, built from the derivative's RTL copy by the base's
synthesis and layout steps and then the spare stage, and haboob12_eco is the 975 MHz timing round
on its routed database (Haboob-SRE specification, section Twelve-peer derivative). Its cells and
registers by unit against the 16-peer netlist are given in the specification, section Twelve-peer
derivative, subsection Size.

Runs: ``make haboob12-synth`` to ``haboob12-final``, ``haboob12-routed-picture``, ``haboob12``,
``haboob12-eco``, ``equiv-haboob12``, ``equiv-haboob12_eco``, ``equiv-haboob12_eco-scan`` and
``handoff`` in the working tree of the release 1.6 work, the own checks and the cell report on
both databases (``build/checks/haboob12``), then ``signoff run --record`` on
``signoff/haboob12.toml`` and ``signoff/haboob12_eco.toml``, side by side on 5 threads each, on
the content of commit 9500b71. Timing before sign-off is the layout tool's, on extracted
parasitics at the end of the flow. The figures below are those of this build unless another
build is named.

Floorplan and outline
---------------------

The core is sized from ROUTED_AREA_UM2 = 25212, the area of cells, taps and macros of the first
routed build, at 54% and 1.6:1 (specification, section Twelve-peer derivative, subsection Outline
and macros). The floorplan and macro steps report:

.. code-block:: text

   core sizing: cells 10090.2 um2, port buffers 48.0, macros 14044.8, taps 8634 (251.8 um2)
   core sizing: 273.294 x 170.640 um, utilisation 0.524
   macros: value row 27.16 to 201.26 um, key row at y 144.72 with 18.99 um gaps

The die is 277.614 x 174.960 um (48,571 um2, limit 50,500). The layout report of the own checks
gives 54.21% utilisation (25,280 of 46,635 um2) after the spare stage. The picture shows the routed
block before the spare stage, from ``6_final.def``, with the signal and clock wires drawn over the
cells and the supply straps and fill left out (``make haboob12-routed-picture``). North is up, the
twelve key queues stand along the north edge in six pairs, and the eight value macros along the
south edge.

.. image:: haboob12_routed.png

Placement and routing
---------------------

Global placement ended at an overflow of 0.0999 with 635,931 um of HPWL, and detailed placement
at 53.4% utilisation. Global routing left 18 gcell edges over their adjusted capacity by one
track each, all with free tracks, as the 16-peer base left 14. The detailed router reported no
violation and no antenna violation, and the routed signal wires measure 705,775 um (sign-off).

.. code-block:: text

   [INFO GRT-9010] 18 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.
   4_cts period 1066.67 ps: setup wns 51.7 tns 0.0, hold wns 10.0 tns 0.0 (ps)
   5_1_grt period 1066.67 ps: setup wns 74.4 tns 0.0, hold wns 10.0 tns 0.0 (ps)
   6_final period 1066.67 ps: setup wns 83.7 tns 0.0, hold wns 9.8 tns 0.0 (ps)
   6_final period 1025.60 ps: setup wns 42.6 tns 0.0, hold wns 9.8 tns 0.0 (ps)

After the clock tree the port buffer step placed a BUFx2 at seven scan inputs whose first cell
lay farther than 50 um from the pin (``port buffers: 7 inputs farther than 50 um from their first
cell``): scan_in 2, 8, 9, 11, 12, 14 and 15.

Clock tree
----------

The tree builder placed 1,398 clock buffers on core_clk and 44 on ring_clk. The layout report of
the own checks, on estimated wires, gives:

.. code-block:: text

   clock core_clk: 14659 sinks, 1398 tree cells, insertion delay 225.8 to 318.5 ps, mean 282.1 ps, skew 92.7 ps
   PASS clock core_clk: skew 92.7 ps, insertion delay 282.1 ps, port registers within 16.4 ps of the mean
   PASS clock ring_clk: skew 4.8 ps, insertion delay 184.0 ps, port registers within 1.9 ps of the mean

The sign-off, on extracted parasitics at SS, gives a core_clk skew of 50.2 ps, a mean arrival of
252.4 ps and port registers within 14.3 ps. The 16-peer haboob_metal has a layout report skew of
54.5 ps with 1,063 tree cells. Section Clock skew of the layout report traces both figures to their
sinks.

Hold cells
----------

The cell report (``make cell-report`` with the part ``paths``, ``reports/cells_fast.log`` and
``paths_fast_shift.log``) traces every hold cell of haboob12 to the worst hold path that it pads
at FF, in func and shift. All 1,448 cells were traced, and no cell is tighter in shift. The
16-peer column is the same report on the 16-peer base's routed database of the release 1.6 build,
whose DEF equals release 1.5's.

.. list-table::
   :header-rows: 1

   * - class
     - haboob12 (delay cells, buffers)
     - worst and median slack (ps)
     - 16-peer base
   * - input port
     - 585 (568, 17)
     - 10.30, 17.18
     - 973
   * - macro input
     - 458 (323, 135)
     - 15.56, 30.15
     - 719
   * - register to register
     - 267 (60, 207)
     - 13.73, 25.56
     - 712
   * - scan link
     - 138 (108, 30)
     - 14.04, 20.81
     - 166
   * - all
     - 1,448
     -
     - 2,570

Of the register to register cells, 133 capture in u_ingress and 43 in u_egress, and the rest
spread over fourteen lanes, u_regs, u_select and u_value_read
(``build/checks/haboob12/reports/hold_paths_fast.tsv``). The largest groups are 128 cells between
the ingress queue's second_data and first_data registers (522 in the 16-peer base), 65 between a
lane's sum_load and accumulator (73) and 553 on in_data (901). Why these paths need fewer cells in
the derivative was not traced.

Spare cells
-----------

The spare stage ran unchanged on ``6_final.odb`` (``build/flow/haboob12/spares/7_spares.rpt``):

.. code-block:: text

   clusters: 22 of 54 grid points, pitch 30.85 x 29.16 um, 21 cells each, 462 cells in all
   spare flops: 44, each pair at most 71.7 um from the flop whose leaf and chain it joins
   core_clk chains with the spare flops: 911 to 919 flops
   spare cells added: 462, no cell of the start moved, resized or removed
   slvt share: 4.72% (3334 of 70573 cells), cap 32%
   nets whose wires differ from the start: 160, 28 of them with no changed pin
   other clock sinks: largest change 9.5 ps at SS against the gated revision

The 462 spares are 0.58% of the 79,070 placed instances (taps and macros counted, fill left
out). A centre needs an eligible flop within 15 um (specification, section Spare cells), so the
number of clusters follows the placement. The build before the pin change had 28 clusters with
588 spares on the same grid. Setup at SS stays at +83.7 ps through the stage, and hold at FF at
+9.8 ps. The clock sink comparison is against the routed start, which the script names the gated
revision. The largest change of a clock sink other than the spare flops is 9.5 ps at SS.

Round at 975 MHz
----------------

At 1,025.6 ps haboob12 meets setup at both corners, so the round touched no cell
(``build/flow/haboob12_eco/7_eco_round.rpt``):

.. code-block:: text

   base func at 1025.6 ps slow: setup wns 42.6 ps, hold wns 29.9 ps
   base func at 1025.6 ps fast: setup wns 213.5 ps, hold wns 9.8 ps
   spare cells held: 462
   the base meets 1025.6 ps at both corners, so the round touches nothing
   touched cells, functional change and round against the base: 0 added, 0 resized, 0 moved, 0 removed, 0 in all = 0.00% of 70573 standard cells (limit 4%, 2822 cells)

Its DEF and netlist equal those of haboob12 byte for byte. Its SPEF differs only in the
numbering of the name map, and its GDS in the date fields of the headers.

Equivalence and views
---------------------

``make equiv-haboob12`` and ``make equiv-haboob12_eco`` proved each routed netlist equal to the
derivative's synthesized netlist, register by register with scan_en and scan_mode held low, and
``make equiv-haboob12_eco-scan`` proved the round equal to haboob12's routed netlist with the scan
ports (exit 0 each, 20 macros compared at their pins). The sign-off's equiv and rtl checks proved
15,311 next states and 2,840 macro inputs equal to the synthesized netlist and to the RTL.

``make handoff`` wrote both hand-off folders. ``make views-check`` held each timing model to the
block's own timing at SS and FF, with and without the constraints' driving cell, and every figure
stayed within 5 ps. The largest difference is 2.16 ps, the input setup of scan_in[4] at SS with
the driving cell. The abstract check found every VDD and VSS feed point on the pin (50 VDD and 49
VSS M9 straps, 18 and 15 bump sites). The timing tables were made again from the same views into
a scratch folder and came out the same.

Own checks
----------

``make checks`` on both databases (``build/checks/haboob12/7_spares`` and ``7_eco``, the same
figures in each) shifted every chain and read out every flop against the chain listing of the
hand-off views, held the chains to their rules and the intended order, and found no unknown
control output after reset:

.. code-block:: text

   PASS scan shift: 17 chains, 15295 flops, 1902 bits through each, every flop read in 975 cycles
   scan: 17 chains, core chains 911 to 919 flops, ring chain 671 flops, 6 reset synchroniser flops, chains 0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14, 16 inverted
   PASS chain rules
   PASS reset unknowns: 0 in 600 core and 120 ring cycles from edge E1 + 2 of a 2-edge reset
   PASS utilisation: 54.21% (25280 of 46635 um2), target 54% +- 2
   PASS slvt share: 4.72% (3334 of 70573 cells), limit 28%

The run-latency check (``scripts/bench_latency.py`` with the arguments of ``make
check-latency-haboob12``) ran the copy's twelve bench runs with the pop probe:

.. code-block:: text

   PASS latency (build/haboob12/design.json): worst 7 cycles from a run's last pop to its sum at egress, bound 8, over 11253 runs timed in 12 bench runs

The sign-off's workload run gives 795 pops per 1,000 cycles over the whole stream (4,439 pops in
5,583 cycles) and 799 within collectives, with a start-up of 81 cycles, and the distinct-key run
1,000 pops per 1,000 cycles.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS haboob12: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS  0.095578 ns, u_value_read.lane_value[30]$_DFF_P_/QN to g_lane[1].u_lane.sum_raw[27]$_DFF_P_/D
   hold/func/FF   0.007222 ns, scan_in[0] to u_regs.counter[132]$_DFF_P_/SI
   setup/shift/SS 0.27571 ns, core_rst_n to g_lane[14].u_lane.sum_valid$_DFF_P_/D
   slew/func/SS   0 pins over; worst rebuffer8604/Y 0.2455 ns (at most 0.32)
   drop/VDD 0.99957 %, drop/VSS 1.8263 % (at most 3)
   total 82.59 mW on the run test=workload, mode func, corner TT

   ERROR frozen       0 of 1 items passed, 17 s
           error run: frozen.start is the final layout itself
   setup/func/SS  0.054509 ns, u_value_read.lane_value[30]$_DFF_P_/QN to g_lane[1].u_lane.sum_raw[27]$_DFF_P_/D
   drop/VDD 1.0233 %, drop/VSS 1.8843 % (at most 3)
   total 83.97 mW on the run test=workload +period_ns=1.0256, mode func, corner TT
   SIGNOFF FAIL haboob12_eco (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

haboob12 is signed off at 937.5 MHz. haboob12_eco passed every other check at 975 MHz but is not
signed off, because its frozen check cannot run. The round changed nothing, so its final DEF is
the start database that ``[frozen]`` names, and the sign-off does not compare a layout with
itself. The 16-peer rounds of releases 1.0 and 1.1 also touched no cell and passed the frozen
check, and section Frozen check of the round traces why.

The item now stands in ``signoff/pending`` as a fault of the command (``haboob12_eco:frozen``), so
a later run of the configuration ends SIGNOFF OPEN while the round touches nothing. ``make
haboob12-eco-frozen`` stands in for it and passes only while the two DEFs are equal, which they
are. It covers the frozen items only in that case, since an equal DEF keeps logic, pins, outline
and clock tree, and it fails once the round changes the layout. Given a copy of the start DEF
with its die origin moved by one database unit, and then a start that does not exist, it failed
both times (not committed):

.. code-block:: text

   PASS frozen: haboob12_eco's routed DEF equals build/flow/haboob12/spares/7_spares.def byte for byte
   FAIL frozen: haboob12_eco's routed DEF differs from /tmp/7_spares_moved.def, so the round changed the layout and the sign-off's frozen check applies
   FAIL frozen: no /tmp/7_spares_none.def

The bench, coverage and mutation checks ran on the derivative's copy in both runs, with 29 of 30
mutants caught and 19 of 20 in control logic.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - haboob12, 937.5 MHz
     - haboob12_eco, 975 MHz
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL, frozen
   * - setup at SS, func and shift
     - +95.6 ps, +275.7 ps
     - +54.5 ps, +275.7 ps
   * - hold at FF, both modes
     - +7.2 ps
     - +7.2 ps
   * - power at the workload, TT
     - 82.59 mW (55.59 mW in the macros)
     - 83.97 mW
   * - IR drop VDD, VSS
     - 1.00%, 1.83%
     - 1.02%, 1.88%
   * - cells touched by the round
     - n/a
     - 0 of 70,573 (limit 2,822)
   * - router and deck violations
     - 0, 0
     - 0, 0

Builds
------

The derivative was built four times. The first build took its core from the synthesized estimate
(269.082 x 168.480 um) and held 25,212 um2 of cells, taps and macros when routed, which became
ROUTED_AREA_UM2. The second, at the outline from that area, missed the views check by 0.27 ps on
scan_in[5] at FF with the constraints' driving cell (5.27 ps against 5 ps), because 83 um of port
wire lay ahead of its first cell and the timing model lumps that wire into the pin. The setting
PORT_BUFFER_REACH_UM = 50, for the derivative alone, buffers such inputs at the pin. The third
build placed the north pins by the first gap rule, which put core_clk in the second gap,
25 um west of the die's centre. ``flow/pins.tcl`` now keeps core_clk alone in the middle gap, and
the fourth build is the one signed off here.

.. list-table::
   :header-rows: 1

   * - figure
     - second build
     - third build
     - fourth build
   * - core, die (um)
     - 273.294 x 170.640, 277.614 x 174.960
     - the same
     - the same
   * - port buffers
     - none
     - inputs beyond 50 um, count not recorded
     - seven, scan_in 2, 8, 9, 11, 12, 14 and 15
   * - core_clk pin
     - second gap
     - x = 113.39 um, second gap
     - x = 148.86 um, alone in the middle gap
   * - views check, scan inputs at FF
     - 5.27 ps on scan_in[5], limit 5
     - not recorded
     - passed, largest 2.07 ps at scan_in[4]

The specification and the integration notes carried the spare and timing figures of a build
before the pin change (design review, DR-62). Its reports were overwritten, and whether it was the
second or the third build is not recorded.

.. list-table::
   :header-rows: 1

   * - figure
     - build before the pin change
     - fourth build
   * - spare clusters, spares, spare flops
     - 28, 588, 56
     - 22, 462, 44
   * - core_clk chains
     - 911 to 922 flops
     - 911 to 919 flops
   * - standard cells, round limit
     - 70,136, 2,805
     - 70,573, 2,822
   * - flow setup at SS, 1,066.67 and 1,025.6 ps
     - +79.5 ps, +38.4 ps
     - +83.7 ps, +42.6 ps
   * - flow hold at FF
     - +9.5 ps
     - +9.8 ps
   * - SLVT share
     - 2.73%
     - 4.72%

The 16-peer levels were rebuilt in a copy of the build with the derivative's script changes, and
all six DEFs equal those of release 1.5 byte for byte.

Clock skew of the layout report
-------------------------------

The layout report's core_clk skew of 92.7 ps is a real spread of the built tree over the sinks that
the report counts. It is not an error of the wire estimate, since the same sinks spread 91.5 ps on
the flow's extracted parasitics. The report takes every pin behind the tree's buffers and clock
gates as a sink, so its 14,659 sinks are the 14,627 register clock pins and the 32 macro clock
pins. The sign-off counts the register clock pins only, and on extracted parasitics these spread
50.2 ps in the layout tool, the sign-off's own figure.

The earliest sinks are the value macros. Each macro clock pin is driven by a BUFx12f of its own
behind the wrapper's ICGx2, and the value read gates hang from leaves of the upper tree, so
u_value_read.g_bank[0].u_low's clock passes six cells, the gate included, where a register clock
passes seven to nine. The eight value macro pins arrive at 215.6 to 234.9 ps and the 24 key queue
pins at 244.8 to 282.6 ps, extracted. The earliest register clock pins are egress out_data port
registers and two spare flops on clkbuf_leaf_550_core_clk (BUFx6f, 14 sinks, 35.5 um) at 256.9 ps,
and the sign-off names the same out_data[107] as its earliest port register. The latest are
registers of g_lane[9] (accumulator and sum_load, 304.7 to 307.1 ps), each alone on a BUFx4 leaf
below u_accumulator_gate or u_align_gate. The subtrees of these two gates carry nets of 146.8 and
165.5 um (clknet_2_1__f__017085_ and clknet_0__017102_) with 72 and 79 ps of slew at SS.

The estimate moves single sinks by -13.3 to +21.3 ps against the extraction (+9.7 ps on average
over the register clock pins). Its latest sinks are spare_7_5_flop_0 and _1 at 318.5 ps, on
clkbuf_leaf_567_core_clk (BUFx8, 22 sinks, 107.8 um routed), the leaf that the spare stage joined
them to. The estimate puts 20.5 ps on that leaf's wire and the extraction 10.3 ps, which places
them at 299.4 ps. The estimate also narrows the spread of the other registers from 48.2 to 33.7 ps,
so its total agrees with the extraction only because other sinks end the range. Reading the flow's
wire settings (``flow/rc.tcl``) after the platform's changed no arrival.

In haboob_metal the gate stage of release 1.5 put an ICGx5 in place of each macro pin's leaf
buffer, which made the macro clocks about 20 ps later (record Macro clock gating, section Clock
trace of the gate size). Its macro pins then set both ends of its 54.5 ps, 8.2 ps below its earliest
register and 20.3 ps above its latest, around a register spread of 26.0 ps. The derivative's
92.7 ps splits into 33.7 ps of registers and port registers, 12.9 ps of the two spare flops above
them and 46.1 ps of the value macros below them. Of the 38.2 ps between the two reports, 17.6 ps
come from the macros, 12.9 ps from the spare flops and 7.7 ps from the registers. On extracted
wires and at sign-off the derivative's register clock pins spread 13.6 and 15.7 ps more than
haboob_metal's. The derivative's macros are timed with these arrivals at sign-off, which passes
setup and hold.

Arrival at SS (max rise, ps), earliest to latest, with the spread. The sign-off columns are the
sign-off's per-pin arrivals in the release 1.6 build, on its own extraction:

.. list-table::
   :header-rows: 1

   * - sinks
     - haboob12, estimate
     - haboob12, extracted
     - haboob12, sign-off
     - haboob_metal, estimate
     - haboob_metal, extracted
     - haboob_metal, sign-off
   * - counted by the report
     - 14,659: 225.8 to 318.5 (92.7)
     - 215.6 to 307.1 (91.5)
     - not counted
     - 16,461: 283.0 to 337.5 (54.5)
     - 271.8 to 313.1 (41.4)
     - not counted
   * - macro clock pins
     - 32: 225.8 to 297.1 (71.3)
     - 215.6 to 282.6 (67.0)
     - not counted
     - 40: 283.0 to 337.5 (54.5)
     - 271.8 to 313.1 (41.4)
     - not counted
   * - register clock pins
     - 14,627: 271.9 to 318.5 (46.6)
     - 256.9 to 307.1 (50.2)
     - 238.2 to 288.4 (50.2)
     - 16,421: 291.2 to 317.2 (26.0)
     - 273.6 to 310.2 (36.6)
     - 253.5 to 288.0 (34.5)
   * - of these, other registers
     - 13,980: 271.9 to 305.6 (33.7)
     - 258.9 to 307.1 (48.2)
     - 240.4 to 288.4 (48.0)
     - 15,752: 291.2 to 317.2 (26.0)
     - 273.6 to 310.2 (36.6)
     - 253.5 to 288.0 (34.5)
   * - of these, port registers
     - 603: 273.3 to 298.4 (25.1)
     - 256.9 to 286.2 (29.3)
     - 238.2 to 265.7 (27.5)
     - 603: 292.1 to 313.9 (21.8)
     - 277.4 to 304.6 (27.2)
     - 256.4 to 283.8 (27.4)
   * - of these, spare flops
     - 44: 273.5 to 318.5 (45.1)
     - 257.1 to 299.4 (42.3)
     - 238.3 to 276.8 (38.5)
     - 66: 292.4 to 315.0 (22.6)
     - 275.8 to 297.5 (21.7)
     - 255.8 to 277.0 (21.2)
   * - clock gate pins, counted by neither
     - 124: 158.5 to 241.7
     - 152.4 to 230.2
     - not listed
     - 140: 160.9 to 274.2
     - 147.7 to 251.7
     - not listed

The latest and the earliest 1% of the report's sinks (147 each) are, estimated and extracted:

.. list-table::
   :header-rows: 1

   * - end
     - estimate
     - extracted
   * - earliest
     - 28 macro pins (every value macro), 109 registers (46 in g_lane[0]), 8 port registers, 2 spare
       flops
     - 28 macro pins, 79 registers, 36 port registers (u_ingress, u_egress and u_ring_node), 4 spare
       flops
   * - latest
     - 137 registers (65 in u_ingress, 26 in g_lane[14]), 5 port registers, 4 spare flops, the
       wclk of g_staging[11]
     - 140 registers (50 in u_ingress, 28 in g_lane[9]), 3 port registers, 4 spare flops

The trace ran in the layout tool on ``build/flow/haboob12/spares/7_spares.odb`` and
``build/flow/metal/8_metal.odb`` of the release 1.6 build, with the SS libraries, the functional
constraints and the clock walk of the layout report, once with the report's estimate and once
with the SPEF beside each database. The trace script and its per-sink tables are not committed.

.. code-block:: text

   read_db 7_spares.odb
   read_liberty ...                      (CHECK_LIBS of scripts/checks.mk)
   source $FLOW_HOME/platforms/asap7/setRC.tcl
   read_sdc constraints/haboob_func.sdc  (CORE_PERIOD_PS 1025.6, clock_tree_built 1)
   estimate_parasitics -placement        (or: read_spef 7_spares.spef)
   get_property $pin arrival_max_rise    (each sink, its leaf's input and output)

The estimate reproduced the report's line exactly (225.8 to 318.5 ps, 14,659 sinks). The SPEF left
781 drivers unannotated in haboob12 and 1,048 in haboob_metal, all spare cell outputs, tie outputs
and unused macro outputs, none of them on a clock net. The sign-off's arrivals lie 15.2 to 22.7 ps
below the flow's extraction read this way, 20.0 ps on average, and that offset was not traced. Why
the tree builder leaves each gated macro clock one buffer deep was not traced either, and no layout
step was run again. The FF corner, the early (min) arrivals and ring_clk were not traced. The
flow's clock tree settings say that the tree holds the macro clock pins within the registers'
latency range, but the value macros arrive 41.3 ps before the earliest register in the derivative
and 23.9 ps before it in the 16-peer base (extracted).

Frozen check of the round
-------------------------

The check judges content, not paths. With ``[frozen] start`` naming a byte copy of haboob12's
``7_spares.def`` under another folder, the check stopped in 10 s with the same "frozen.start is the
final layout itself". The round's DEF and its start are written by the same ``write_def`` of the
layout tool, from databases that hold the same layout, so the two files are equal byte for byte.

The rounds of releases 1.0 and 1.1 named the flow's own ``6_final.def`` as the start. The flow's
final stage begins that file with a comment line that names the layout tool and its version, and
the round's ``write_def`` in a script session writes no such line. On the current 16-peer base, a
DEF written again from ``6_final.odb`` in a script session differs from the flow's ``6_final.def``
by that first line alone (diff of 2 lines). The two DEFs of 1.0 and 1.1 therefore differed in one
comment line while the layout was the same, and the check compared them and passed. The 1.0 and
1.1 builds were not rebuilt for this, so the claim rests on the writers being the same at those
commits (``flow/eco.tcl`` at 31a650d writes ``7_eco.def`` with ``write_def`` in a script session,
as now).

The round reads haboob12's database, ``7_spares.odb``, and naming that database as the start was
tried next. The check then stopped with ``openroad exited with 1: Error: incompatible database
schema revision 0.139 > 0.129``: the sign-off's own OpenROAD is older than the layout tool that
wrote the database, which the machine's notes also say (give the sign-off DEF, not the database).
So the configuration keeps the DEF start, the row stays in ``signoff/pending`` with these two
traced causes as its reason, and ``make haboob12-eco-frozen`` stays as the stand-in. Adding a
comment line to either file to make the bytes differ would pass the check without any new
evidence, and was not done.

At release 1.7.1 the check was tried again with the same sign-off version (1.6d), by ``signoff run
-j 2 --only frozen signoff/haboob12_eco.toml`` on the dev build of the same DEFs. It stopped in
8 s with the same "frozen.start is the final layout itself", so the row stands.

Not run or open
---------------

- haboob12_eco is not signed off. Its frozen check ends with an error because the round touched
  nothing and its final DEF equals its start byte for byte, and the start's database cannot be read
  by the check (section Frozen check of the round). The other 28 checks passed, the item is pending
  as a fault of the command, and ``make haboob12-eco-frozen`` stands in.
- The record runs had no goal on synthesized cells or power. The figures meet the targets (61,070
  cells at most 88,000, 82.59 mW at most 91.8 and 83.97 mW at most 93.2), but the goals added by
  DR-64 have not yet run.
- ``make haboob12-equiv``, the placed netlist against the RTL, last ran on a placement of an
  earlier build. The routed netlist of the fourth build is proved equal to the synthesized
  netlist, and that to the RTL by the sign-off.
- The sign-off's DRC deck ran on 101 of the die's 504 windows. 53,255 markers in 14 rules that
  stock blocks also break were not judged.
- The layout report's core_clk skew of 92.7 ps is the built tree's, 91.5 ps on extracted wires. It
  counts the 32 macro clock pins, which arrive up to 41.3 ps before the earliest register, and the
  register clock pins alone spread 50.2 ps, the sign-off's figure (section Clock skew of the layout
  report). The layout report still counts the macro clock pins in its skew and still estimates the
  wires of a routed database.
- Mutant survivors, reasoned and not proved on haboob12: the test enable of peer 2's key queue read
  gate tied high (proved harmless only on one 16-peer key queue, design review DR-55), and peer 2's
  ``fetch && !scan_en`` stuck at 1, which reads the macro every cycle while the read data is used
  only after a fetch, so no port shows it.
