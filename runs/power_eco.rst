Macro clock gating
==================

Runs: ``make power-synth power equiv-power eco equiv-eco equiv-eco-scan fast equiv-fast`` on the
rebuilt haboob_summary (section Leaf choice and macro nets, release 1.4, of the functional ECO's
record), then ``signoff run --record`` on haboob_power, haboob_fast, haboob_summary and haboob_eco
(6 threads each) at commit bf5902e. The clean run of release 1.4 (runs table and the release
record) rebuilt the five databases from an empty build folder. Timing before sign-off is the
layout tool's, on extracted parasitics, at 937.5 MHz unless a period is named.

Patch and netlist
-----------------

The doubly patched copy synthesizes with the frozen script to 69,599 cells and 17,125 registers,
against 69,666 and 17,125 for haboob_summary's netlist. It holds 140 ICGx2 where the summary's
netlist holds 100: the 40 new gates, each on one macro clock pin, with its enable on the net of
the macro's own enable pin (``scripts/power_gates.py``, which fails on the summary's netlist with
40 pins not driven by a gate). The summary's patched bench passed on the copy unchanged
(``signoff run --only lock,design,bench,coverage,mutants``): 16 of 16 bench items, coverage
within the bars, 29 of 30 mutants caught and 20 of 20 in control logic, the survivor being the
test enable of peer 2's read gate (design review, DR-55). ``make check-latency`` on the copy:
worst 7 cycles over 10,687 runs timed in the twelve bench runs.

Attempts
--------

Four runs of ``flow/power_eco.tcl`` led to the one kept. Each was judged on the extracted macro
clock arrivals and hold at FF:

.. list-table::
   :header-rows: 1

   * - run
     - gate and clock input
     - macro arrival change at SS
     - hold at FF, layout tool
   * - 1
     - ICGx2 beside the macro, tap up to three levels up by estimated arrival
     - +10 to +46 ps
     - -3.5 ps
   * - 2
     - ICGx5, tap chosen at both corners from extracted driver arrivals
     - -29 to +23 ps
     - +4.0 ps
   * - 3
     - as 2, gates moved again after a first route by the measured error
     - up to 57 ps
     - -11.6 ps
   * - 4, kept
     - ICGx8DC in place of the macro pin's own leaf buffer, hold repair of macro inputs after a
       first route
     - +8.4 to +27.7 ps
     - +9.6 ps

The estimate missed the routed gate wires by up to 20 ps, and taps on shared trunk nets moved
other sinks (design review, DR-48 and DR-49), so the tap choice was dropped. Every macro clock
pin had a BUFx12f leaf buffer of its own (DR-47), and the kept run puts each gate in its place.

Database
--------

``build/flow/power/7_power.rpt``:

.. code-block:: text

   start, func slow: setup wns 25.3 tns 0.0, hold wns 29.4 (ps)
   start, func fast: setup wns 197.7 tns 0.0, hold wns 8.4 (ps)
   gates added: 40, each in place of its macro pin's leaf buffer
   test enables of the gates traced to scan_en with even inversion
   nets routed again: 104
   macro input nets under 10 ps of hold after the first route: 47
   hold cells added on macro inputs: 48
   touched cells: 88 added, 0 resized, 0 threshold swaps, 0 moved, 40 removed, 128 in all = 0.16% of 80346 start cells (limit 800)
   after routing and extraction, func slow: setup wns 25.3 tns 0.0, hold wns 29.4 (ps)
   after routing and extraction, func fast: setup wns 198.1 tns 0.0, hold wns 9.6 (ps)
   macro clock arrival at the slow corner: largest change 27.7 ps
   other clock sinks: 1944 of 17125 moved by more than 2 ps at the slow corner, largest change 29.0 ps slow, 7.7 ps fast

The 40 gates (ICGx8DC) stand where the 40 removed leaf buffers (BUFx12f) stood, legalised with
every other cell locked, so no cell of haboob_summary moved. The 48 cells of the hold repair are
delay cells and buffers on the 47 macro input nets whose extracted hold at FF fell under 10 ps.
128 touched cells are 0.16% of haboob_summary, against the limit of 800. Each macro's clock
arrival before and after (``7_power.arrivals.tsv``, late at SS and early at FF, ps):

.. code-block:: text

   macro pin                   SS before  after  change   FF before  after  change
   g_staging[0] kq rclk, wclk      255.9  272.2   +16.3       133.9  138.4    +4.5
   g_staging[1] kq rclk, wclk      255.6  272.3   +16.7       133.7  138.5    +4.8
   g_staging[2] kq rclk, wclk      252.2  266.4   +14.2       131.0  134.1    +3.1
   g_staging[3] kq rclk            274.7  290.0   +15.3       141.2  145.1    +3.9
   g_staging[3] kq wclk            275.3  286.1   +10.8       140.6  142.9    +2.3
   g_staging[4..5] kq              272.6  286.6   +13.0 to +14.0  139.4  142.6   +2.4 to +3.2
   g_staging[6..7] kq              286.8  298.8   +11.3 to +11.7  151.0  153.7   +2.2 to +2.4
   g_staging[8..10] kq             277.0  293.5   +14.8 to +15.6  145.4  149.4   +2.8 to +3.5
   g_staging[11] kq                290.2  303.2   +12.9 to +13.0  150.3  152.8   +2.5
   g_staging[12] kq rclk           290.0  316.5   +26.5       150.2  156.0    +5.8
   g_staging[12] kq wclk           291.9  306.3   +14.4       151.7  154.9    +3.2
   g_staging[13..15] kq            289.6  318.7   +26.7 to +27.7  149.9  157.7   +5.9 to +6.6
   g_bank[0] low, high             250.6  262.5   +9.1 to +10.1   127.9  132.4   +2.6 to +3.3
   g_bank[1] low, high             263.0  281.5   +16.6 to +18.4  134.2  139.1   +3.6 to +4.8
   g_bank[2] low, high             249.6  263.2   +8.4 to +9.7    128.7  133.9   +1.7 to +2.0
   g_bank[3] low, high             254.9  266.7   +10.8 to +11.5  133.1  136.2   +2.5 to +2.9

The gate's clock pin takes 5.7 fF against the buffer's 2.3 fF. clknet_6_27__f_core_clk fed seven
of the removed buffers and gains 24 fF, which makes queues 12 to 15 the latest; it also feeds
leaf 341, whose 23 sinks (egress out_data port registers among them) arrive up to 29 ps later.
Six of the twelve parent nets feed other leaves, and 1,944 other sinks moved by more than 2 ps at
SS (``7_power.sinks.tsv``). The enable paths into the gates keep at least 92 ps of setup at SS
(u_reorder.fetch_ptr[90] into a read gate, ``7_power.enable.rpt``).

Equivalence
-----------

``make equiv-power`` proved the database's netlist equal to the doubly patched netlist, register
by register, with scan_en and scan_mode held low (exit 0). A copy of the database with the
enable of u_value_read.g_bank[0].u_low's gate taken from bank 1's ce net failed the same check
with exit 1, naming that gate's data and enable inputs as the points that differ (not
committed).

The two macros of a bank share one ce net, so the partner's net could not show a fault (DR-53).
``make equiv-eco``, ``equiv-eco-scan`` and ``equiv-fast`` proved both rounds equal to the doubly
patched netlist and, scan ports included, to haboob_power's routed netlist (exit 0 each).

Sign-off
--------

``signoff run --record`` on each configuration, 6 threads, on the databases above (the clean run
of release 1.4 repeats them). All four gave SIGNOFF PASS with 29 checks. The frozen check of
haboob_power found no change of pins, outline or clock tree beyond what its except list names
(the 40 gates, the 24 macros and the 40 removed leaf buffers), and none of those names went
unused. Equivalence covered 17,165 registers and 3,416 macro inputs.

.. code-block:: text

   haboob_power
   setup/func/SS  0.045525 ns, u_egress.summary_runs[0]$_DFF_P_/QN to u_egress.summary_runs[31]$_DFF_P_/D
   hold/func/FF   0.006422 ns, u_ingress.kq_wen[14]$_DFF_P_/QN to g_staging[14].u_staging.u_key_queue.u_regfile/wen_in
   hold/shift/FF  0.009282 ns, u_egress.g_store[0].entry_data[171]$_DFF_P_/QN to u_egress.g_store[0].entry_data[164]$_DFF_P_/SI
   port_skew/func/SS/core_clk 0.021487 ns (at most 0.053334), u_egress.out_data[20]$_DFFE_PP_/CLK
   slew/func/TT 36.092 ps (at most 60); 0 of 17125 pins over
   drop/VDD 0.98486 %, drop/VSS 1.779 % (at most 3)
   total 91.74 mW on the run test=workload, mode func, corner TT

Power by group on the workload at TT, and the macros' own instance power from the sign-off's
``power/instances.tsv`` (the 1.5 mW per key queue and 3 mW per value macro of the specification
come on top in the macro group):

.. list-table::
   :header-rows: 1

   * - figure
     - haboob_summary
     - haboob_power
   * - total
     - 182.5 mW
     - 91.7 mW
   * - macros
     - 152.3 mW
     - 62.1 mW
   * - 16 key queues, instance power
     - 82.9 mW
     - 5.7 mW
   * - 8 value macros, instance power
     - 21.5 mW
     - 8.4 mW
   * - 40 macro clock gates
     - n/a
     - 0.11 mW
   * - clock
     - 7.0 mW
     - 6.5 mW
   * - sequential
     - 13.7 mW
     - 13.7 mW
   * - combinational
     - 9.5 mW
     - 9.5 mW
   * - leakage
     - 3.2 mW
     - 3.2 mW
   * - static IR drop VDD / VSS
     - 1.86% / 2.60%
     - 0.98% / 1.78%

The key queues' internal power fell from 80.8 to 3.6 mW and the value macros' from 20.3 to
7.2 mW. Against 2.52 mW a clock pin, that puts a key queue clock at about one active cycle in 23
and a value macro clock at about one in three, close to the specification's estimate of one in
twenty and two in five. The saving, 90.8 mW, is 50% of the block. The clock group fell by 0.5 mW
with the 40 leaf buffers. The worst drop moved from a key queue's supply pins to the clock tree.

Rounds on the new base
----------------------

At 1,025.6 ps the 975 MHz round found -15.8 ps on the count path (summary_runs), resized three of
its cells and routed 8 nets again (-1.2 ps in the layout tool). At 952.4 ps the speed grade's round
removed 49 hold cells on pins with under 10 ps of setup, made 1,328 threshold swaps (636 of them
on paths under 2 ps), resized 20 cells and added 5 hold cells, 1,406 cells in all (+1.7 ps in the
layout tool after routing). The enable paths of the
gates did not limit either round.

.. list-table::
   :header-rows: 1

   * - figure
     - 975 MHz, release 1.3
     - 975 MHz, release 1.4
     - 1.05 GHz, release 1.3
     - 1.05 GHz, release 1.4
   * - cells touched, summary, gates and round, against the base
     - 599 of 3,203
     - 716 of 3,203
     - 1,450 of 3,203
     - 2,111 of 3,203
   * - setup at SS, sign-off
     - +21.6 ps
     - +19.3 ps
     - +8.7 ps
     - +10.0 ps
   * - hold at FF, sign-off
     - +4.6 ps
     - +6.4 ps
     - +5.8 ps
     - +6.4 ps
   * - SLVT share
     - 4.02%
     - 4.01%
     - 5.00%
     - 5.66%
   * - power (workload, TT)
     - 187.5 mW
     - 93.2 mW
     - 198.0 mW
     - 96.3 mW
   * - IR drop VDD / VSS
     - 1.92% / 2.68%
     - 1.02% / 1.84%
     - 2.06% / 2.84%
     - 1.09% / 1.95%

The speed grade's round touches more cells than in release 1.3 (1,406 against 863), most of them
threshold swaps, and its SLVT share rises to 5.66%, within the cap of 32%.

Gate size and spare cells, release 1.5
--------------------------------------

Runs: ``make power equiv-power`` in the release 1.5 build (commits 59fd44c to c7107ca, layout steps
with the scripts of commit 6defbad), ``make checks`` on haboob_power, and ``signoff run --record``
on it on the working tree that became commits 6defbad to 3c2f8b5, 7 threads, beside the run of haboob_eco. ``make power`` now runs two stages
on haboob_summary's routed database, the gate stage (``flow/power_eco.tcl``, files
``7_power_gates.*``) and the spare stage (``flow/spares.tcl``, files ``7_power.*``). The doubly
patched netlist is the one of release 1.4. Commit 96da600 later made the gate stage stop over its
cell limit and the spare stage stop on any cell added beside the spares. Both stages were run again
in the same build folder with the scripts of commit 96da600 and wrote the same DEFs byte for byte.

Clock trace of the gate size
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.4 each ICGx8DC clock pin took 5.7 fF on a parent net where the removed BUFx12f had
taken 2.3 fF, and 1,944 clock sinks outside the macros arrived more than 2 ps later at SS, up to
29 ps. Commit 6fba732 sizes the gates to ICGx5, whose clock pin takes 2.13 fF at SS against the
buffer's 2.26 fF, and leaves the rest of the stage as it was. The gate stage's report
(``build/flow/power/7_power_gates.rpt``):

.. code-block:: text

   gates added: 40, each in place of its macro pin's leaf buffer
   repair held to the enable paths: 36 nets free, 79105 cells held
   repair cells added: 12
   nets routed again: 116
   macro input nets under 10 ps of hold after the first route: 158
   hold cells added on macro inputs: 161
   touched cells: 213 added, 0 resized, 0 threshold swaps, 0 moved, 40 removed, 253 in all = 0.31% of 80346 start cells (limit 800)
   after routing and extraction, func slow: setup wns 25.3 tns 0.0, hold wns 29.4 (ps)
   after routing and extraction, func fast: setup wns 197.7 tns 0.0, hold wns 9.6 (ps)
   macro clock arrival at the slow corner: largest change 23.4 ps
   other clock sinks: 0 of 17125 moved by more than 2 ps and 0 by more than 5 ps at the slow corner, largest change 1.7 ps slow, 2.0 ps fast

Every clock sink outside the macros keeps its clock. The 43 sinks that the stage lists as moved
(``7_power_gates.sinks.tsv``), egress out_data registers among them, all arrive earlier, by 1.0 to
1.7 ps at SS and 0.7 to 2.0 ps at FF, because the ICGx5 pin loads their parents slightly less than
the buffer did.

The macro clocks pay for it. The ICGx5 drives the macro pin more slowly than the buffer, and every
macro clock arrives 19.9 to 23.4 ps later at SS and 7.4 to 9.4 ps later at FF than in
haboob_summary (``7_power_gates.arrivals.tsv``), the key queues by +19.9 to +21.5 ps and the value
macros by +20.8 to +23.4 ps at SS. The later clock at FF takes as much hold from every macro input,
so 158 macro input nets fell under 10 ps after the first route and took 161 hold cells. The repair
held to the enable paths added 12 hold buffers on the 36 nets that it may change, where release
1.4's added none (its 88 added cells were the 40 gates and 48 hold cells). In all the stage adds 120 HB1xp67, 43 HB2xp67 and
10 BUFx2 beside the 40 gates. The enable paths keep at least 123.1 ps of setup at SS
(u_reorder.fetch_ptr[90] into queue 15's read gate) and 83.0 ps of hold at FF
(``7_power_gates.enable.rpt``). Before routing, the estimate read -2.8 ps of setup from out_ready to
out_data[274], a path that the gates do not touch, on the estimated wires of the clock nets that
gained gate pins. After routing and extraction, setup and hold are the start's in every mode and
corner, except hold at FF, which rises from 8.4 to 9.6 ps.

The layout report and the sign-off figures below are of haboob_power after the spare stage, since
neither was run on the gate stage alone.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4, ICGx8DC
     - release 1.5, ICGx5
   * - other clock sinks moved by more than 2 ps at SS
     - 1,944 of 17,125
     - 0 of 17,125
   * - largest change of another sink, SS / FF
     - 29.0 / 7.7 ps
     - 1.7 / 2.0 ps
   * - macro clock arrival change, SS
     - +8.4 to +27.7 ps
     - +19.9 to +23.4 ps
   * - macro clock arrival change, FF
     - +1.7 to +6.6 ps
     - +7.4 to +9.4 ps
   * - macro input nets under 10 ps of hold after the first route
     - 47
     - 158
   * - hold cells on macro inputs
     - 48
     - 161
   * - cells of the repair held to the enable paths
     - 0
     - 12
   * - worst enable path setup at SS
     - 92 ps
     - 123.1 ps
   * - touched cells (limit 800)
     - 128
     - 253
   * - core_clk skew, layout report
     - 70.5 ps
     - 54.5 ps
   * - port registers from the mean latency, layout report
     - within 34.8 ps
     - within 11.3 ps
   * - core_clk port skew at SS, sign-off
     - 21.5 ps
     - 15.8 ps
   * - hold at FF, sign-off
     - +6.4 ps
     - +7.3 ps

The layout report's skew and port spread are back at haboob_summary's 55.9 ps and 11.3 ps, the skew
slightly below it.

Spare stage
~~~~~~~~~~~

The spare stage places 33 clusters of 21 cells in the gaps of the gated database (Haboob-SRE
specification, section Spare cells). ``build/flow/power/7_power.rpt``:

.. code-block:: text

   clusters: 33 of 54 grid points, pitch 32.64 x 30.96 um, 21 cells each, 693 cells in all
   spare flops: 66, each pair at most 27.8 um from the flop whose leaf and chain it joins
   core_clk chains with the spare flops: 1019 to 1056 flops
   nets routed again: 98, new nets: 99
   spare cells added: 693, no cell of the start moved, resized or removed
   slvt share: 3.97% (3224 of 81212 cells), cap 32%
   after routing and extraction, func fast: setup wns 197.7 tns 0.0, hold wns 8.9 (ps)
   after routing and extraction, shift fast: setup wns 499.5 tns 0.0, hold wns 8.9 (ps)
   other clock sinks: largest change 4.8 ps at SS against the gated revision
   other clock sinks against the summary revision: 17125 compared outside the macros, 0 moved by more than 5 ps, largest 4.8 ps at SS

From release 1.6 the stage also compares every net's wires with the start. Its rerun on the same
gated database at 4 threads wrote the same DEF byte for byte and added these lines (record
Findings of release 1.5):

.. code-block:: text

   nets whose wires differ from the start: 251, 54 of them with no changed pin
     _001344_ _002213_ _002960_ _004004_ _004006_ _004064_
     ...
     net7734 net7768 net8656 net9768 net10054 out_data[88]

Setup is unchanged and hold at FF falls from 9.6 to 8.9 ps in both modes. The core chains hold
1,019 to 1,056 flops, against 1,019 to 1,052 in haboob_summary. The 99 new nets are three a cluster
(tie, scan link and scan output), and the 98 nets routed again are those whose pins changed. The
router also moved the wires of 54 nets whose pins did not change, the egress port net out_data[88]
among them, so 251 nets differ from the start (design review, DR-57). Eight clusters put their flops on the leaf of a port register and
just ahead of it in its chain (u_egress.out_data[278], [147], [127], [13], [208] and [271], and
u_ingress.land_data[49] and [213]), and the layout report still gives the port registers within
11.3 ps of the mean. Where the spares stand and which of them the metal change uses is in the
record Sequence number by metal change.

``make checks`` on haboob_power shifted all 17 chains (17,185 flops) and read every flop, held the
chains to the stage's intended order, and gave 52.81% utilisation and 3.97% SLVT. ``make
equiv-power`` proved the database's netlist equal to the doubly patched netlist with the 66 free
spare flops left out of the checked copy (exit 0). The failing demonstration of release 1.4 was not
repeated. With the summary and the gates, the spares bring the count against the base to 1,534 of
3,203 cells (588 + 253 + 693), which the timing rounds add to.

``signoff run signoff/haboob_power.toml --record``:

.. code-block:: text

   SIGNOFF PASS haboob_power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   setup/func/SS  0.045552 ns, u_egress.summary_runs[0]$_DFF_P_/QN to u_egress.summary_runs[31]$_DFF_P_/D
   hold/func/FF   0.00731 ns, u_ingress.g_queue[0].first_data[208]$_DFF_P_/QN to u_value_read.g_bank[0].u_high.u_ram/wd_in[80]
   hold/shift/FF  0.00824 ns, u_ingress.land_data[50]$_DFF_P_/QN to u_ingress.land_last$_DFF_P_/SI
   port_skew/func/SS/core_clk 0.015841 ns (at most 0.053334), u_credit.cr_peer[2]$_DFFE_PP_/CLK at 0.2837, mean 0.2679
   drop/VDD 0.98471 %, drop/VSS 1.7796 % (at most 3)
   total 91.75 mW on the run test=workload, mode func, corner TT

The frozen check against haboob_summary allows 170 changes of the clock tree, as many as the 40
gates, the 40 removed leaf buffers, the 24 macros and the 66 spare flops, and found no change of
pins or outline and no name of its except list unused. It counts 873 cells added and 40 removed,
where the two stages report 213 and 693 added. The difference of 33, one a cluster, was not traced.
Power is 91.75 mW against 91.74 mW in release 1.4, the macros 62.1 mW as before.

Open
----

- The macro clocks arrive 19.9 to 23.4 ps later at SS than in haboob_summary (8.4 to 27.7 ps with
  release 1.4's ICGx8DC), which costs the paths from rd_out and rdata_out that much setup, and 7.4
  to 9.4 ps later at FF, which the 161 hold cells on macro inputs make up for.
- The survivor of the mutation run (DR-55) is proved equal in function only in one key queue with
  the macro's behavioural model (``make mutant-proof-queue``, exit 0, and exit 1 with a model that
  reads without ren_in). The proof covers that model, not the macro's Liberty or layout, and holds
  with scan_en low only. The search of the whole block, with the macros as boxes, still finds the
  clock enable different at the macro pin.
- Nothing keeps a spare flop off a port register's leaf, and the spare stage only reports the change
  of the other sinks' arrival (largest 4.8 ps at SS) without a limit on it.
- The frozen check counts 33 fewer added cells than the two stages report, not traced.
