Haboob-SRE design review
========================

The plan was checked before design work against the requirements alone, by working concrete cases
through it. Every fault below was shown with a failing case and the plan was changed. Rows DR-01
to DR-13 come from the first review of the plan. Rows DR-14 to DR-19 come from a second review of
the changed plan. Row DR-20 was found by the four-state reset simulation of the synthesized
netlist, and rows DR-21 to DR-28 by reading the signed-off base. Rows from DR-29 on come from a
review of the scan chain rebuild by clock-tree leaf (release 1.1) before its first layout run,
worked on release 1.0's databases. Rows from DR-33 on come from a review of the plan for the
1.05 GHz speed grade (specification, section Speed grade at 1.05 GHz) before its first ECO round,
worked on release 1.1's routed base at 952.4 ps. Rows from DR-56 on come from a review of the
spare cells and the metal change of release 1.5, worked on the built databases. Rows from DR-61 on
come from a review of the twelve-peer derivative's specification, worked on its first routed build.
Rows from DR-66 on come from a review of the wide value memory derivative, worked on its routed
database after the spare stage, its first whole sign-off run and its hand-off views check.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - DR-01
     - A peer that has no index in this engine's range has nothing to mark as last, so it stays
       live without a head and the select never pops. When every peer is empty there is no
       element to carry out_last.
     - high
     - Terminators are elements of their own with no data. Every peer ends each collective with
       one, and they sort above every index.
     - bench run test=terminators, protocol model check (empty stream)
   * - DR-02
     - Enables written while a collective runs take effect at once. A newly enabled peer is
       granted credits whose elements are dropped, and a disabled peer's remaining elements are
       dropped, so the collective never ends.
     - high
     - Writes go to a pending copy, and a commit applies it at the next collective boundary.
     - bench run test=config, with the commit swept over 50 cycles either side of a collective's
       last pop (a change of the peer set only where the collective before the one it is meant
       for has started)
   * - DR-03
     - Disabling and enabling a peer again grants credits that the transport still holds, so it
       can hold 128 credits for 64 slots. After a core reset alone the engine restarts at slot 0
       while the transport goes on from its own sequence number.
     - high
     - The credit unit counts held and occupied slots per peer and grants only the difference to
       the limit. The transport clears its credits and sequence numbers with a core reset.
     - bench runs test=config and test=core_reset, protocol model check (limit change)
   * - DR-04
     - Refill reads the terminator's slot and then the next one before the terminator bit comes
       back, so a key of the next collective enters the current list.
     - medium
     - Terminator slots are recorded at ingress and fetch stops after one until the boundary.
     - bench run test=terminators, protocol model check (refill pipeline)
   * - DR-05
     - A lane that flushes subnormals gives 0x0000 where binary32 arithmetic gives 0x0001, for
       example 0x0081 plus 0x8080, or a lone 0x0001.
     - medium
     - Lanes add in IEEE binary32 with subnormals kept and round to nearest even, as the reference
       model does.
     - bench run test=fp
   * - DR-06
     - An 8-entry egress FIFO matches the 8-cycle loop from reservation to release, and the
       registered stall sees each freed entry one cycle late, so distinct keys pop 8 times in
       9 cycles.
     - medium
     - Nine entries, one more than the loop, and one more for each stage added on the release
       path.
     - bench run test=distinct
   * - DR-07
     - A counter read spans four ring cycles while the snapshot can change between bytes, so a
       counter can appear to go backwards.
     - low
     - The 32-bit value is latched when the address byte is decoded.
     - bench run test=ring
   * - DR-08
     - With an asynchronous assertion in_ready is still high at an edge where the landing register
       is already in reset, so a credit is spent on a lost element. A reset edge in the setup
       window can leave cr_valid high with a partly cleared cr_count.
     - medium
     - Assertion and release are both synchronised, and the ports go idle one edge before the
       logic enters reset and come back one edge after release.
     - bench runs test=core_reset, test=ring_reset and test=both_resets, four-state simulation
       after reset
   * - DR-09
     - A ring reset during back-to-back frames makes the node read a data byte as a command, and a
       data byte of 0x00 reads as hop count zero and executes a write.
     - medium
     - Frames are exactly six bytes followed by an idle cycle. A node resynchronises on idle,
       drops other bursts and waits for an idle cycle after reset.
     - bench runs test=ring and test=ring_reset
   * - DR-10
     - Reading the 65% output budget as including the launch clock latency makes in_ready fail
       once the tree is built.
     - medium
     - None needed in the budget, because port delays count from the mean clock arrival. Port
       registers are ungated, drive their pins directly and sit at the mean latency. Moving them
       to an early branch was not taken because it breaks the port skew rule.
     - clock tree run: port paths at 1.0667 and 1.0256 ns with propagated clocks, each port
       register's latency against the mean
   * - DR-11
     - At 975 MHz the FP32 loop, at 0 to 40 ps of slack, needs about 60 cells per adder stage over
       32 stages, which uses the whole 4% ECO allowance before the select or the ports get any.
     - medium
     - The base is synthesized and repaired at 1.0256 ns and signed off at 1.0667 ns. SLVT is held
       to 28%, and before RTL freeze fewer than 1,000 cells sit on endpoints failing at 1.0256 ns.
     - trial layout timing at 1.0256 ns: failing endpoints and their cells by unit, and each ECO
       round's touched instances against 4%
   * - DR-12
     - With the lanes in the east half of a 45 um middle band, local density there reaches 65 to
       86% while the outer bands stay near 15%, and the read data of all banks enters the same
       area.
     - medium
     - The lanes take the east half of the middle band and the east band, and every band is sized
       at no more than 60% local density.
     - placement run: density per region and global-route overflow
   * - DR-13
     - The cell estimate left out about 2,000 flops of storage, the taps and the SRAM hold
       buffers, so the outline came to 56 to 57% instead of 54%.
     - low
     - Estimates corrected to 12,000 flops and 8,500 to 9,000 um2. Only control state has a reset,
       and the outline is taken from the first synthesis with scan.
     - first synthesis with scan: flop count and cell area, then tap cells and hold buffers after
       the clock tree

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - DR-14
     - Credits were granted as events (at reset and at a commit that raises a limit or enables a
       peer) and returned one per freed slot, held back after a lowered limit. A limit lowered at
       one boundary and raised at the next while returns are still held back is granted at the
       commit and again when the held returns are released, so held plus occupied passes 64.
     - high
     - One level rule grants the limit less held and occupied whenever that is positive, one peer
       per cycle.
     - bench run test=config, protocol model check
   * - DR-15
     - Elements were dropped when their peer was outside the running collective. Early elements
       of the next collective, sent against credits the transport held, are then lost while the
       transport counts them as delivered, and that collective never ends. A duplicate whose
       original is still in a write queue passes a check on the present map.
     - high
     - Acceptance depends only on the window and a claimed map set at accept. Enable decides only
       whether a peer is fetched.
     - bench runs test=config and test=errors, protocol model check
   * - DR-16
     - With one terminator pointer per peer, a second short collective inside the same window
       overwrites the first terminator's slot, fetch runs past it and the next collective's keys
       join the current list.
     - high
     - A 64-bit terminator map per peer, and fetch stops after any slot whose bit is set.
     - bench run test=terminators, protocol model check
   * - DR-17
     - The ports were idled from the first stage of a two-flop synchroniser, which can be
       metastable, so a port valid can glitch at the reset edge.
     - medium
     - Three flops. The first drives only the second, the port hold is the second or third
       stage and the logic reset is the third. The minimum length is two rising edges.
     - bench runs test=core_reset, test=ring_reset and test=both_resets
   * - DR-18
     - Software could not tell whether a commit near a boundary was applied at that boundary or at
       the next, so a newly enabled peer's stream could fall into the wrong collective unseen.
     - medium
     - COMMIT_COUNT counts applied commits, and the transport holds back the first collective of a
       changed peer set until it advances.
     - bench run test=config
   * - DR-19
     - After a reset of one domain alone the core's active configuration and the ring's pending
       copy differ, and neither could be read, so a later commit could silently enable every peer.
     - medium
     - The active enables and limits are readable, and software writes the whole configuration
       again and commits after either reset alone.
     - bench runs test=config, test=core_reset and test=ring_reset

Found in verification
---------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - DR-20
     - Both resets released together after two edges each. The core synchronises an unknown
       commit request from the ring and loads an unknown configuration.
     - high
     - Power-up sequencing: with both resets asserted together, core_rst_n stays low until five
       ring_clk edges after ring_rst_n fell.
     - four-state reset simulation of the netlist, bench run test=both_resets

Found on the signed-off base
----------------------------

These came from reading the signed-off base revision, its bench and its records.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - DR-21
     - A change that adds a cycle in a lane or in egress passes every bench run, since no run
       measures the latency from a run's last pop to its sum.
     - medium
     - The bench times every run from its last pop, taken from a probe bound into the select, to
       its egress beat and fails above 8 cycles unless the run waited on out_ready. Worst 7
       cycles.
     - ``make check-latency`` (all twelve bench runs on the RTL); seen to fail with a bound of 6
   * - DR-22
     - The order in which peers with credits pending are served was free, so a mutant of the
       credit unit's round-robin pointer survived every bench run.
     - low
     - The Haboob-SRE interface fixes the order (round robin from the peer after the last message,
       peer 0 first after a core reset), and the bench checks it between collectives.
     - bench run test=config; the mutant (last_peer updated without a grant) now fails it
   * - DR-23
     - A mutant that ties the test enable of lane 5's accumulator clock gate high survives every
       bench run. It was argued equivalent with scan_mode and scan_en low, without proof.
     - low
     - Still unproved by a tool. The argument: with the gate always open, the accumulator also
       loads in each cycle without a valid sum, but the sum stage's registers only load with a
       valid element, so such a load writes the value of the last valid write again. A lane
       reads the accumulator only in the cycle after a valid write, and the first element after a
       reset starts a run. Three equivalence searches found no differing output and no proof:
       the whole block after both resets, with unset registers fixed (13.5 minutes) and chosen
       after the reset (19 minutes), and one lane in a wrapper that gives it the select's
       guarantees (8.5 minutes). Without the wrapper the lane alone is not equivalent: elements
       during a reset and a run continued in the next cycle, which the select never gives, make
       the outputs differ. A fourth search, on the same lane wrapper with registers free
       (``mode: settled`` in place of ``mode: reset`` in the lane's job file, run once outside
       make and not kept as a target), ended without an answer after 4 minutes: no relation
       between the registers was found, since the mutant's accumulator holds other values than
       the RTL's between runs. The mutant stays listed as a survivor.
     - ``make mutant-proof`` and ``make mutant-proof-lane`` (outside CI), mutation run of the
       sign-off
   * - DR-24
     - The workload figure added each collective's pops between its first and last result and
       left out the cycles between collectives.
     - medium
     - The figure is the sustained rate from the first result of the first collective to the last
       of the last, with the per-collective figure beside it: 784 and 790 pops per 1,000 cycles.
     - bench run test=workload
   * - DR-25
     - The specification held the estimate of about 50,000 cells as an open target, and an open
       item read the locked cell ceiling as a restatement of that estimate.
     - low
     - The estimate is no target. The specification gives each unit's measured cells against its
       estimate with the reason for the difference, and the locked figure is the ceiling to which
       synthesis is held.
     - synthesis with every module kept as a level (``tools/unit_sizes.tcl``): 70,614 cells,
       69,294 flat
   * - DR-26
     - About 10,000 hold cells, mostly at scan-in pins, some 15% of the synthesized cells, with
       no record of where they go or why.
     - low
     - Recorded by kind and by the pins they pad. The cause is the chain order across clock-tree
       leaves: chains are stitched before the tree, and links between leaves see about 13 ps of
       derated skew at FF. Release 1.0 kept them, since its tree and netlist were frozen for the
       ECO. Release 1.1 builds the chains again by leaf after the tree (DR-29 to DR-32).
     - record Cells added by the layout and the scan-in hold padding (``make cell-report``),
       record Scan chains rebuilt by clock-tree leaf
   * - DR-27
     - The README picture, drawn from the routed database, shows almost only wires, so the macro
       rows, the bands and the data flow cannot be read.
     - low
     - The README shows the placed base with the macros outlined and the cells coloured by unit;
       the routed picture stays in the run records.
     - ``make unit-picture``
   * - DR-28
     - The sign-off counts 10,638 of 72,866 timed endpoints under exceptions, and no record said
       which exception covers which.
     - low
     - A table of each exception with its mode, endpoints and reason. Most of the count is the
       reset pins in shift mode, where the scan_mode bypass takes them to every synchronous reset.
     - record Timing exceptions of the base (``make exception-table``)
   * - DR-29
     - The rebuild kept the net behind the first repeater of each scan_in path as the chain's head
       and removed the rest of the path. In 12 of 17 chains that repeater is a repair inverter, so
       9 chains changed polarity (chain 2: scan_in, two inverters, first SI became scan_in, one
       inverter, first SI) and 7 scan_in port buffers were removed, and no check failed.
     - high
     - The paths from scan_in to the first flop and from the last flop to scan_out stay whole. The
       last flop's output is moved only at a pin after an even number of inversions whose later
       nets feed nothing else. The step traces every chain before and after and fails if a length
       or polarity changed.
     - clock tree step (its log gives each chain's length and polarity), ``make check-chains``
       (a chain inverts exactly when its length is odd; seen to fail on a placed DEF with one head
       inverter of chain 2 made a buffer)
   * - DR-30
     - A clock-tree node that drives flops as well as other tree nodes was taken as a leaf, and
       the flops below its children were left off the chains. With one flop's clock moved onto
       clkbuf_leaf_1_core_clk, 4,796 SI pins were left open and the step reported no error. The
       tree of the block has no such node today.
     - medium
     - A node's own flops form one more child of it. The step fails unless the order holds every
       flop of the clock exactly once.
     - clock tree step, ``make check-chains`` and the scan shift check on both routed databases
   * - DR-31
     - The chain rules (lengths within one flop, one clock a chain, no end on a synchroniser's
       first stage, the reset synchronisers off the chains) were held only to the placed design,
       which CI checks before the rebuild. The delivered chains were held to none of them.
     - medium
     - ``make check-chains`` applies the floorplan check's chain rules, and the rule that
       inverters on a chain come in pairs, to the routed DEF of each revision in ``make signoff``.
     - ``make check-chains``
   * - DR-32
     - The specification's section Scan and the sign-off configuration's reason for the inserted
       scan ports said that the chains are stitched after global placement. The integration notes
       gave 16,317 core flops on the chains, where there are 16,314.
     - low
     - Both documents and the reason state the two stitches. The count is 16,314, as the listing
       of the chain order gives it.
     - scan chain order view (``make handoff``), scan shift check


Review of the speed grade
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - DR-33
     - Swapping the cells of failing paths does not fit the disturbance limit. At 952.4 ps, 7,734
       LVT cells drive a pin with negative setup slack, and the worst paths of the 578 failing
       endpoints alone hold 3,086 cells (17 to 30 a path). Swapping all 2,317 LVT cells among
       them leaves -23.4 ps on 73 endpoints, and an emulated round spent 2,586 of the 3,203 cells
       and still missed by 11.5 ps.
     - high
     - The repair's threshold swap chooses swaps by slack gained per cell (819 swaps, flops
       included), and only what it leaves under the 2 ps target is swapped path by path (65
       cells). Each step's count is reported.
     - ECO round record of the speed grade (877 cells touched), whole sign-off of
       ``signoff/haboob_fast.toml``
   * - DR-34
     - Paths that swaps cannot reach: after the emulated round the worst path,
       u_ingress.read_ptr[0] to u_regs.counter[31], held 22 SLVT cells of 25, and sizing stopped
       with setup unmet.
     - medium
     - The order of the steps was kept and the scan flops may take their SLVT twin, which closed
       the counter and lane paths in the round. Sizing of the scan flops stays barred (DR-38).
     - ECO round record, sign-off setup at SS in func
   * - DR-35
     - The 8 ps hold target rested on the offset of one endpoint. Over 29,200 endpoints the layout
       tool reads hold 12.8 ps below to 9.3 ps above sign-off (u_reorder.term[433]/SI: 31.2 against
       21.9 ps), so an endpoint repaired to 8 ps can fail sign-off.
     - medium
     - A margin of 10 ps was tried and padded 1,320 cells and cost 9.6 ps of setup, so it was not
       taken. The round pads only endpoints that miss 8 ps (5 cells), and the endpoints that it
       does not touch keep the hold that the base was signed off with. Sign-off times hold at FF
       on every endpoint.
     - ECO round record (hold step), sign-off hold at FF in both modes
   * - DR-36
     - Setup was judged against a flat 10.9 ps offset, but per endpoint the layout tool reads 0.9
       to 35.4 ps below sign-off, never above it. The stop rule had no target.
     - medium
     - The round aims at 2 ps in the layout tool and reports whether it met that target. Any
       endpoint at 0 ps or more there is positive at sign-off by the measured offsets.
     - ECO round record, sign-off setup at SS
   * - DR-37
     - The IR estimate was misworded: 2.67% scaled by 1.077 is 2.9%, not 2.8%.
     - low
     - The specification now gives the estimate from the measured change between the base and the
       975 MHz revision: about 197 mW and 2.8% on VSS.
     - sign-off power and IR checks of ``signoff/haboob_fast.toml``
   * - DR-38
     - Sizing or swapping a clock gate or clock buffer fails the frozen clock tree check, and
       u_ingress.g_queue[3].u_second_gate.u_icg/ENA still failed setup after the emulated round.
       A scan flop sized to another footprint would be placed again and reroute its clock leaf.
     - medium
     - The round holds the 1,241 clock tree cells, and the scan flops may take only their SLVT
       twin of the same size.
     - sign-off frozen check (clock_tree), ECO round record

Suspected items
---------------

These were raised without a failing case and stay listed until a test or run settles them.

.. list-table::
   :header-rows: 1
   :widths: 32 44 24

   * - item
     - status
     - test or run
   * - A late duplicate of a freed slot at limit 64 is taken as the next lap's element.
     - True by design and not detectable in the block. The interface forbids duplicates from
       the transport.
     - bench run test=errors (duplicates of claimed slots), protocol model check
   * - A duplicate arriving while the original's value write is queued passes the present check.
     - Fixed by the claimed map (DR-15).
     - bench run test=errors
   * - At a collective's start after reset every peer is at slot 0, so accesses burst on one bank
       and the in-order ingress FIFO blocks.
     - Open. Ingress slows but cannot lock up, because a queued write completes in any cycle
       without a read of its bank.
     - bench runs test=backpressure and test=workload (bank conflict counter)
   * - M6 and M8 straps both run horizontally and join only through the stacks where M5 crosses
       M8.
     - Open.
     - IR run: static drop per rail
   * - Collectives shorter than about 280 pops fall below 0.75 pops per cycle because of the list
       fill.
     - Accepted, no fix. The derived limit is 192 pops for the fill alone and about 240 with the
       boundary cycles. The requirement is measured on long collectives.
     - bench run test=workload (start-up cost)

Review of the collective summary
--------------------------------

The interface's summary, the RTL patch and the plan of the functional ECO were reviewed before
the first ECO database was signed off. The cycle-by-cycle cases (a protocol error at a
collective's first and last pop and at a missing-head insert, a collective with no run, two
one-peer collectives at the shortest spacing, a core reset in mid-collective and in the cycle of
the terminator's write, the egress store full at the terminator) showed no fault in the RTL: an
error found in select cycle s sets summary_error at the edge that ends cycle s+6, the terminator
of an end record in cycle t reads it in cycle t+6, and errors of a collective come at t-2 or
earlier while those of the next come at t+1 or later. The faults below are in the plan and its
checks.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - DR-39
     - The chain check requires core chains within one flop of each other and equal to the order
       meant at the clock tree, so every patched revision fails it once 38 flops join the
       nearest chains. Each flop added also flips its chain's polarity.
     - high
     - The ECO writes its own intended order (the base's with each new flop in place), the check
       of the patched revisions takes it with a spread of 40 flops, and the chain listing and
       SCANDEF are written from each database, so their polarities are the new ones. The
       specification's rule (the nearest chain) was kept rather than spreading the flops evenly.
     - ``make checks`` on the three patched databases with SCAN_INTENT and CHAIN_SPREAD; the
       check failed on the ECO database with a spread of 20 (chains 1,019 to 1,051) and against
       the base's intended order (chain 12 at position 269)
   * - DR-40
     - The nearest scan flop usually sits on another leaf than the nearest ungated leaf, which
       gives about 74 scan links between leaves. In the base such links have a median hold skew
       of 7.1 ps at FF and up to 24.2 ps. The first ECO database had error_delay[4] ahead of
       u_select.rec_valid with 31 ps of skew and 0.5 ps of hold.
     - medium
     - The leaf is chosen first, and the new flop goes ahead of the nearest flop on that same
       leaf.
     - functional ECO record (new flops, leaves and chains), sign-off hold at FF in shift
   * - DR-41
     - Simulation signatures can match wrongly. Constant nets of the patched counter equal tie
       nets of the base, so reuse would stop RUNS counting from bit 17 up.
     - medium
     - Nets that take one value in more than 98% of 16,384 patterns are never reused. Every
       reuse rests on simulation alone, and the whole database is proved equal to the patched
       netlist.
     - ``make equiv-summary``; the equivalence failed on a database with the cone of
       out_data[5] left out
   * - DR-42
     - Cells of the synthesized netlist are renamed or removed by the layout (847, such as the
       out_data load enable, now remap11028), and 47 reused nets have 2 to 22 equal copies in the
       routed base.
     - medium
     - Only nets whose synthesized driver still exists under its name in the routed netlist are
       reused, registers and ports first. Simulated are the two synthesized netlists, with the
       scan inputs absent. Extra loads on base nets are timed in the ECO's own reports and at
       sign-off.
     - functional ECO record, sign-off setup at SS
   * - DR-43
     - 801 cells are 1.0003% of 80,076, over the 1% limit.
     - low
     - The ECO's limit is 800 cells.
     - functional ECO record (598 cells)
   * - DR-44
     - The 975 MHz and 1.05 GHz configurations still started from the base and the frozen
       bench, so they would sign off revisions without the summary. Proved only against the
       patched netlist, which has no scan, a round would no longer show that it keeps the chains.
     - high
     - Both rounds start from haboob_summary's routed database, and their configurations take the
       patched netlist and bench. Each round is proved equal to the patched netlist and also,
       with the scan ports, to haboob_summary's routed netlist.
     - ``make equiv-eco equiv-eco-scan equiv-fast``, whole sign-off of both configurations
   * - DR-45
     - Three statements of the documents disagree with the change: the case files' terminator
       record carries zero, the change stays inside haboob_egress (the top's wiring changes too),
       and every pop reaches the store (only run ends and end records do).
     - low
     - Corrected in the Reference model and the specification.
     - reading of the documents
   * - DR-46
     - The requirements freeze function for the timing rounds, and the plan did not say on what
       basis the function changes.
     - low
     - The summary is a change of function asked for after release 1.2. It is its own revision
       (haboob_summary) with its own sign-off, and the timing rounds keep its function frozen.
     - frozen and equivalence checks of haboob_eco and haboob_fast against haboob_summary

Raised and not shown: the new sinks on the leaves of the out_data port registers could move their
latency by about 2.7 ps (the clocks check of the sign-off times the port registers against the
mean), new loads on base nets slow paths that the repair of the new paths does not see (the
sign-off's setup at SS covers them), and the patched synthesis reports 31 four-state warnings
against 9 in the frozen one, which were not traced.

Review of the macro clock gating
--------------------------------

The specification's plan of the macro clock gates, the RTL patch and the first layout runs of the
change were reviewed before the revision was signed off. The cases below showed no fault in the
RTL, because each macro acts only at an edge where its enable is high and the gate passes exactly
those edges. A read and a write of one key queue in the same cycle at different addresses both
pulse their clocks, and the read returns the old word. The same address cannot meet in one cycle:
a slot's key is written at the edge after its accept and becomes readable at that edge, so its
earliest fetch is one edge later. No fetch comes in the first cycle after a core reset, because
the reset clears the map of readable slots. The clock runs through reset, so every gate's latch
holds 0 at release. A value bank read while a write waits forces ce, the read wins the edge, and
the write goes at the next edge. In shift the gates pass the clock while every macro enable is low
through its ``!scan_en`` term, and in capture the gates follow the enables. The power arithmetic of
the specification holds against the Liberty. The faults below were in the layout change, its
script and the documents.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - DR-47
     - Every macro clock pin had a BUFx12f leaf buffer of its own. The first layout runs tapped
       each gate two or three levels higher in the tree, which left 40 leaf buffers and six
       buffers above them driving nothing and still switching. The frozen check of the clock tree
       failed with 48 removed or changed tree cells.
     - high
     - Each gate takes the place of its pin's leaf buffer: the buffer is removed and the gate
       placed where it stood, on the buffer's input net and its leaf net. The ECO fails if a
       macro pin does not sit alone on a leaf buffer. The 40 removed buffers are named in the
       frozen table with the reason.
     - ``signoff run --only frozen`` on haboob_power failed with 40 removed leaf buffers before
       they were named, and passes in the whole sign-off
   * - DR-48
     - Taps on shared tree nets loaded them with up to 19 fF (clknet_5_9_0_core_clk 1.6 to
       20.9 fF), and 6,372 other clock pins moved by more than 2 ps at SS, up to 28.8 ps. Hold at
       FF fell on a path that the change does not touch, and an egress port register moved 21 ps
       off the mean latency.
     - medium
     - Partly fixed by the placement of DR-47, which adds no tap. The ICGx8DC clock pin takes
       5.7 fF where the buffer took 2.3 fF, and six of the twelve parent nets also feed other
       leaves, so 1,944 other sinks still arrive more than 2 ps later at SS, at most 29 ps
       (leaf 341, egress port registers among them). The ECO reports every other clock sink's
       arrival before and after. Not done: an ICGx5, whose clock pin matches the buffer's, on
       the six shared parents, which would keep the other sinks and make those macros about
       24 ps later.
     - the other clock sinks line and ``7_power.sinks.tsv`` of the ECO record, the clocks check
       of the sign-off (port skew 21.5 ps, at most 53.3 ps)
   * - DR-49
     - The tap choice predicted the macros' arrival from estimated parasitics and missed the
       extracted arrival by up to 20 ps at SS and 13 ps at FF. The first run wrote its database
       with hold at -3.5 ps at FF into a key queue's raddr_in, and the script did not check its
       result.
     - medium
     - No prediction is needed once the gate replaces the leaf buffer. After the first route the
       extracted hold of every macro input is read, and the nets under 10 ps are opened to hold
       repair with every other net held. The ECO fails on any negative setup or hold slack after
       extraction, in either mode and at either corner.
     - after-extraction lines of the ECO record, hold at FF of the sign-off in both modes
   * - DR-50
     - At 1.05 GHz a key queue's read gate enable missed setup by 16.7 ps, where the same path
       into the macro's ren_in had +47.2 ps. The gate checks its enable about 60 ps earlier than
       the macro does: the gate's own delay and the ICG's setup (56 ps at SS).
     - medium
     - The specification states the cost. The gate now sits at the leaf level, which gives back
       the delay of the buffers above, and the 1.05 GHz round repairs the enable paths with the
       other endpoints.
     - endpoint classes and sign-off slack of haboob_fast
   * - DR-51
     - The specification and the RTL wrapper name ICGx2, whose slew into the 25 fF pin is about
       100 ps at TT and 120 ps at SS, against the clock slew that the sign-off allows. The
       database, the synthesized netlist and the specification named different cells.
     - low
     - The RTL keeps the project's clock-gate wrapper. The layout sizes the 40 macro gates to
       ICGx8DC, whose delay matches the replaced buffer's, and the specification says so.
       Equivalence takes the size change as the same function.
     - clocks check of the sign-off on haboob_power, ``make equiv-power``
   * - DR-52
     - The read and write clocks of queues 8 and 9 came from different nets, 46 to 50 ps apart
       at SS, while the specification said that both pulse at the same edge as before.
     - low
     - With the gates in the leaf buffers' places, 13 queues keep one parent net for both
       clocks, and queues 3, 9 and 12 keep the separate parents that they had before, within
       2.1 ps. No same-address read and write can meet, so the order does not matter. The
       specification was corrected.
     - macro arrival table of the ECO record
   * - DR-53
     - Equivalence holds scan_en at 0, so the test-enable wiring of the gates is never proved,
       and an enable that is high whenever the right one is also passes. The two macros of a
       bank share one ce net, so taking the partner's net cannot fail either.
     - low
     - The ECO traces every SE to the scan_en port through repeaters and fails on an odd number
       of inversions, and it connects ENA to the net of the macro's own enable pin. The failing
       demonstration of the equivalence takes another bank's ce.
     - ``make equiv-power`` and its failing demonstration in the record, the power figure of the
       sign-off
   * - DR-54
     - The power ECO timed at the flow's 975 MHz period, so its report lines were not at
       haboob_power's 937.5 MHz.
     - low
     - The ECO runs with the base period.
     - the ECO record
   * - DR-55
     - The mutation run of haboob_power leaves one survivor: the test enable of peer 2's key queue
       read gate stuck at 1. The macro clock then runs in every cycle, and the macro ignores an
       edge with ren_in low, so no port can show it.
     - low
     - No port can show it, so no test can catch it. An equivalence search of the whole block
       with scan held off found the designs different (exit 1) at that key queue's rclk, where
       the gate's enable is compared: with the macros as boxes the proof sees the macro pins and
       not the macro's own enable. A second search takes one key queue alone with the bench's
       behavioural model of the macro in place of its box, registers free and scan_en held low:
       it proves the mutant equal to the key queue (exit 0). The same search with a model that
       reads at every rclk edge whatever ren_in holds finds the designs different (exit 1), so
       the proof rests on the macro holding its read data while ren_in is low, as the macro's
       model does. The proof covers the key queue with that model, not the macro's layout or
       its Liberty, and holds with scan_en low only. The mutant stays listed as a survivor of
       the bench, proved equal in function.
     - ``make mutant-proof-macro`` (outside CI), ``make mutant-proof-queue`` (in CI), mutation run
       of the sign-off

Raised and not shown: the scan_en paths to the gates' test enables are untimed in both modes by
case analysis, as for every other clock gate.

Review of the spare cells and the metal change
----------------------------------------------

The spare cells of haboob_power, the metal change haboob_metal and the two timing rounds on it
were reviewed on their built databases, netlists and records. The mapped counter matches the RTL
patch in every case worked: the first terminator after a core reset carries 0, a terminator written
while the one before it waits on out_ready carries one more, 255 is followed by 0, and the core
reset (not the ring reset) clears the count at the edge that clears the store. The spare flops
keep their places on the chains, their pairs keep each chain's polarity, and all 66 sit on
ungated core_clk leaves. No round sized, swapped, moved or rewired a spare. The faults below are
in the checks, the records and the documents.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - DR-56
     - The mask check takes every layer named M or V followed by a number as a metal or via layer,
       so V0 and M1 pass. Two layouts that differ in one V0 shape give the mask list V0 with the
       base layers equal, and the check passes. V0 exists only inside the standard cells, M1 holds
       their pins and the grid's followpins, and the router draws M2 to M7 with V1 as its first
       via, so no metal change of this flow can need either of them.
     - low
     - Fixed in release 1.6. The mask check counts a layer as metal or via only from V1 up (M2 to
       M9 and V1 to V9), so V0, M1 and every layer below them are base layers, as the
       specification's step on the XOR says. The built pair keeps its mask list, V1 to M7. A copy
       of haboob_power's GDS with one V0 cut added fails the check (exit 1), where the check of
       release 1.5 passed it with the mask list V0.
     - ``make masks`` on haboob_power and haboob_metal, and ``make masks-demo``, which passes only
       when the check fails on the added V0 cut (record Findings of release 1.5)
   * - DR-57
     - The specification and both records say that only the nets whose pins changed are routed
       again, but the router also moves the wires of neighbouring nets. The spare insertion
       changed the routes of 54 nets with no changed pin, the egress port net out_data[88] among
       them, and the metal change those of four (net7849 and net8828 on the masked OA332 gates, and
       the scan links _001341_ and _001629_ between store entries). The sign-off's frozen check
       of haboob_metal counts 76 nets routed again where its record gives 72.
     - low
     - Fixed in release 1.6. No fix to the routing is needed, because the change stays in metal
       and via layers and the sign-off times every net. Both scripts compare every net's wires
       with the start after routing and name in their report the nets moved with no changed pin.
       The spare stage finds 251 nets changed, 54 of them without a changed pin, and the metal
       change 76, the sign-off's figure, with the four above. The specification says that the
       router may move a neighbour's wires to clear spacing. Both DEFs are byte for byte those of
       release 1.5.
     - nets whose wires differ lines of the spare stage's and the metal change's reports, the
       frozen figure nets_rerouted, and the sign-off's setup and hold of haboob_metal
   * - DR-58
     - The metal change's record gives the new paths a worst hold of 26.6 ps at FF and a worst setup
       of 252.0 ps at SS, but both come from old paths through unchanged pins of the bypass gates:
       u_egress.g_store[2].entry_data[34] through _094226_ to out_data[34] (hold), and
       u_egress.read_pointer[1] through _094232_ to out_data[37] (setup). On the extracted routed
       metal revision the new paths hold 35.7 ps at FF at the worst, in the count flop's own loop
       (spare_8_1_flop_0), and 51.0 ps into the store, with at least 384.9 ps of setup at SS. The
       store entries are not the tightest hold, as the specification expects.
     - low
     - Fixed in release 1.6. The script times the paths through the new nets
       (``metal_sequence_*``) in each mode and at each corner, and reports the worst into the
       count flops and into the store and output register apart, and the scan links from the
       count flops on their own. At FF the count loop of spare_8_1_flop_0 holds 35.6 ps (35.65 ps
       in the path listing) and the store 51.0 ps, in both modes. At SS the worst new path keeps
       330.6 ps of setup, from end_delay[2] through bit 40's field into out_data[40], which the
       review's 384.9 ps missed because its listing did not reach the output register. The scan
       link from spare_8_1_flop_0 to spare_8_1_flop_1 holds 18.8 ps at FF. The specification
       names the count loop as the shortest new path.
     - new paths and count flop scan links lines of the metal change's report, the sign-off's
       hold at FF in both modes
   * - DR-59
     - The specification says that of the nets carrying end_delay[2] the one with the most loads is
       taken. The script takes the net of the strongest repeater, with fewer loads breaking a tie:
       net6660 (BUFx16f, 33 loads before the change) rather than net6685 (BUFx6f, 49 loads), and
       for the inverse net14095 (BUFx6f, 2 loads), whose choice the specification does not give.
     - low
     - The specification states the script's rule for both polarities, with its reason (the flop's
       QN is too weak for the new loads).
     - anchors lines of the metal change's record
   * - DR-60
     - The interface says that with out_ready high a terminator written to the store no later than
       one edge after E1 is still sent. A terminator written ten edges before E1 behind three run
       elements, the first of them waiting in the output register, with out_ready high from edge
       E1 on, is lost: the runs are taken at E1, E1 + 1 and E1 + 2, and out_valid is low after
       E1 + 2. The sentence holds only where the store has been empty ahead of the terminator.
     - low
     - The interface gives the rule that the bench checks: a record taken at edge E1 + 2 or
       earlier leaves with the fields that it was written with, and every record still in egress
       after that edge is lost.
     - bench run test=core_reset (resets against a held terminator with one and two records to go
       and out_ready from E1 to E1 + 3)

Raised and not shown: the checked copy of the
equivalence drops a free spare flop whose loads are all SI pins, without checking that those flops'
SE pins are on the scan enable (in this build the loads of all 58 are). The four clusters used have
no flop, XOR2, XNOR2, OR2, AO22 or NAND2 left, so the nearest free spare flops are now in spare_7_1,
spare_8_0, spare_7_3 and spare_6_2, 52 to 67 um from the masked gates' mean place. The frozen table
of haboob_metal holds the grid's layers V7 to M9, but not its followpins and straps on M1, M2, M5
and M6 (the special nets of the two databases are identical in this build).

Review of the twelve-peer derivative
------------------------------------

The specification, interface and integration notes of haboob12 were worked against its RTL copy,
its routed database after the spare stage, the 975 MHz round and its hand-off views. The RTL,
the register map, the select list and the start-up rule hold at PEERS = 12 in every case worked.
The faults below are in the documents, the hand-off views and the checks of the targets.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - DR-61
     - The integration notes place the derivative's core_clk pin at x = 113.39 um in the second
       gap from the west, beside scan_en, scan_mode, core_rst_n and scan chains 4 to 7, with the
       ring pins in the third and fourth gaps. The routed derivative and its abstract have
       core_clk alone in the middle gap at x = 148.86 um on M5, as the specification gives. At
       113.34 um the routed block has core_rst_n, so a chip wired from the notes brings its clock
       to the reset pin. The ring pins share the fourth gap with chain 16 (183.95 to 201.18 um).
     - medium
     - The integration notes give core_clk at x = 148.86 um in the middle of the five gaps, alone,
       with scan_en, scan_mode and core_rst_n in the second gap beside chains 4 to 7, and the ring
       pins in the fourth gap beside chain 16.
     - north pins of the routed derivative's DEF and of its abstract (core_clk from 148.848 to
       148.872 um on M5)
   * - DR-62
     - The specification and the integration notes give the derivative's spare stage and timing
       from an earlier build: 28 clusters with 588 spares and 56 spare flops, core_clk chains of
       911 to 922 flops, 70,136 standard cells, setup slacks of +79.5 ps at 1,066.67 ps and
       +38.4 ps at 1,025.6 ps, a hold slack of +9.5 ps at FF, SLVT at 2.73% and a round limit of
       2,805 cells. The spare stage and the round of the routed derivative report 22 clusters
       of the 54 grid points, 462 spares, 44 spare flops, chains of 911 to 919 flops, 70,573
       standard cells, +83.7 ps and +42.6 ps of setup at SS, +9.8 ps of hold at FF, SLVT at
       4.72% (3,334 cells) and a limit of 2,822 cells. The own checks of haboob12 (54.18%
       utilisation, chains of 911 to 922, 70,114 cells) were also read from the earlier build.
     - medium
     - The own checks and layout report of haboob12 and haboob12_eco are run again on the current
       spare stage and round. The spare and timing paragraphs of the specification and the
       spare sentence of the integration notes then take that build's figures and name it. Every
       figure stays within its limit in both builds.
     - spare stage and round reports of the derivative, own checks of haboob12 and haboob12_eco
       in ``make signoff``
   * - DR-63
     - The README of the derivative's hand-off views is the 16-peer one. It describes the
       release 1.5 revisions, a 293.76 x 185.76 um outline with 24 SRAM macros, 52 M9 straps a
       net, and 693 spares in 33 clusters with 66 spare flops. The views beside it have a
       277.614 x 174.960 um outline, 20 macros, 50 VDD and 49 VSS straps, and 462 spares in 22
       clusters with 44 spare flops. Both derivative folders receive the same copy, because the
       views rule copies one README into every folder.
     - medium
     - The views rule of ``flow/eco.mk`` takes a README of the derivative for the folders
       haboob12 and haboob12_eco, with its outline, macros, straps, spares, pin gaps, the in_peer
       and cr_peer ranges and its two periods (1.0667 ns and 1.0256 ns).
     - ``make handoff``, README of both derivative folders
   * - DR-64
     - The derivative's targets of at most 88,000 cells and of 91.8 mW (haboob12) and 93.2 mW
       (haboob12_eco) at TT are held by no check. Its limits set 88,000 as the size setting,
       which the sign-off allows 1.5 times over, so a netlist of 120,000 cells passes, and neither
       configuration has a goal on power, so a derivative that draws 95 mW on its workload also
       passes.
     - low
     - Both derivative configurations carry goals on the synthesized cells (at most 88,000) and on
       the power of the sign-off's workload at TT (at most 91.8 mW for haboob12 and 93.2 mW for
       haboob12_eco), so the sign-off fails a derivative that misses either.
     - sign-off of haboob12 and haboob12_eco, run record of the derivative
   * - DR-65
     - The comment on the die goal in the derivative's limits says the outline comes from the
       16-peer block's placed area scaled by its cells. The specification and the layout setting
       size it from the derivative's own routed area (25,212 um2), which gives 277.614 x
       174.960 um.
     - low
     - None in the limits, which are the specification's locked copy and stay as they are. Only
       the comment misstates the derivation, and the goal it stands beside (at most 50,500 um2)
       is met by 48,571 um2. The specification, section Twelve-peer derivative, gives the
       derivation from the derivative's own routed area.
     - reading of the derivative's limits against its layout settings

Review of the wide value memory derivative
------------------------------------------

The specification, interface and integration notes of haboob_v256 were worked against its RTL
copy, the views of fakeram7_256x256, its routed database after the spare stage (with the flow's
extraction), its first whole sign-off run, its equivalence runs and the check of its hand-off
views. The value memory holds in every case worked. A bank serves one read or one write in each
cycle, the pop's read wins, and every read bit reaches its lane value register with at least
305.0 ps of setup slack at SS. The faults below are in the hand-off views, the sign-off
configuration, the power goal and one figure of the specification.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 29 22

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - DR-66
     - The hand-off timing model of haboob_v256 misses the block's own timing at scan_in[5]. With
       the constraints' driving cell at the slow corner the views check gives +6.41 ps of input
       setup and -6.26 ps of input hold against the 5 ps it allows, and the fast corner was not
       checked because the rule stopped there. The twelve-peer derivative missed the same check
       on the same port for the same cause (record Twelve-peer derivative, section Builds). The
       layout settings of haboob_v256 leave PORT_BUFFER_REACH_UM unset, and 13 inputs of the
       routed derivative reach their first cell over more than 50 um of wire (scan_in[16]
       94.0 um, scan_in[5] 83.5 um, scan_in[9] 66.9 um).
     - medium
     - Fixed in release 1.7. PORT_BUFFER_REACH_UM = 50 in ``flow/config_haboob_v256.mk``, as in
       the twelve-peer settings, and the derivative rebuilt from its clock tree on the frozen
       outline, then the spare stage. The views check then passes at both corners. The same run
       showed 18 bump feed points past the top ends of the M9 straps, which the abstract check
       failed, and the bump script now ends special wires flush.
     - views check of haboob_v256 at the slow and the fast corner (``make handoff``), and the
       distance from each input pin to its first cell on the rebuilt database
   * - DR-67
     - The sign-off of haboob_v256 measures no power and no IR drop, and its workload power goal
       has no figure. The locked limits of the level still give macro power for
       fakeram_256x128, which haboob_v256 does not hold, and both checks refuse an entry that is
       not a macro of the layout. The three pending rows call this a fault of the sign-off
       command, but the command refuses a configuration that names an absent macro, and the
       stand-in runs the same checks on an edited copy of the locked limits, so its figures are
       not those of the locked configuration. The specification's limits for haboob_v256 list the
       value macro as fakeram7_256x256 at 6.0 mW alone (section Wide value memory derivative).
     - medium
     - Fixed in release 1.7.1. The specification's limits for haboob_v256 now name only the
       macros the level holds (fakeregfile_64x64 at 1.5 mW and fakeram7_256x256 at 6.0 mW). The
       entry for fakeram_256x128 misstated the requirements, and the sign-off was right to
       refuse it. The three pending rows and the stand-in target are gone, and the power and IR
       checks of the level run in its own sign-off.
     - haboob_v256's power, IR and goal checks in its sign-off (``signoff run`` on
       ``signoff/haboob_v256.toml``, record in the run record of haboob_v256, section Power and
       IR)
   * - DR-68
     - The workload power goal of haboob_v256 (at most 93.2 mW, the figure of haboob_eco) is meant
       to show that the wide macros cost no more than the pairs. The view of fakeram7_256x256
       charges one access what one fakeram_256x128 access costs (1.345 pJ on each clock edge and
       128.9 uW of leakage), so removing four macro clock pins and four leakages lowers the
       figure by about 4.7 mW on the view alone, as the specification estimates. A derivative
       whose standard cells draw up to about 4.7 mW more than those of haboob_eco therefore still
       meets the goal.
     - low
     - Fixed in release 1.7 in the documents. The run record of haboob_v256 gives the workload
       power with the macros and the standard cells apart against haboob_eco, and the
       specification says that the goal is met on the kit's generated view and that the figure is
       an estimate.
     - power of the sign-off's workload for haboob_v256 and haboob_eco at TT, macros apart, in
       the run record of haboob_v256 (after DR-67)
   * - DR-69
     - The specification, section Wide value memory derivative, subsection Timing, gives the
       longest read wire as about 260 um, from bank 0 to the east edge of the core. In the
       routed derivative the read nets end at the bank mux and the lane value registers, which
       stand from x = 45.9 to 248.3 um. Bank 0's 256 read nets are 38.4 to 107.6 um long, bank 3's
       47.9 to 86.6 um, and those of banks 1 and 2 at most 63.0 and 28.0 um. The worst read path
       at SS keeps 305.0 ps of setup slack (bank 3 into lane_value[155]), and banks 0, 1 and 2 keep
       410.7, 420.3 and 311.2 ps, all on the flow's extraction of the spare stage.
     - low
     - Fixed in release 1.7. The subsection gives the routed read lengths and the read slack of
       each bank, with the build that made them, in place of the 260 um bound. Both rest on the
       typical-only view and are estimates.
     - setup paths through the rd_out pins of each bank at SS on the routed derivative, and the
       sign-off's setup at SS of haboob_v256

Not shown as faults: the behavioural model of fakeram7_256x256 holds rd_out on a write, while the
kit's model drives the old word (and ORs the new word into the array, so it cannot serve). The
design never uses rd_out after a write, because lane_value is taken only in the cycle after a read
and is qualified by lane_valid, so no bench result depends on it, but the bench's activity on the
read nets, and thus the power figure, is lower than a macro that drives rd_out on every access would
give. Hold repair put 476 hold cells ahead of the 1,024 wd_in pins and one ahead of a ce_in pin.
The own checks of haboob_v256 were not read on the reviewed build, because the layout report under
its check folder was that of the first build (core of 49,100 um2). They ran on the release build
(run record of haboob_v256).
