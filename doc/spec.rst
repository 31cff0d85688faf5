Haboob-SRE specification
========================

Haboob-SRE is a sparse-union reduction engine for one quarter of an 800 Gb/s collective-offload
SmartNIC. In each collective up to sixteen peers send streams sorted by a 32-bit index. The engine
merges them into one union stream in index order, and where several peers send the same index it
sums their sixteen BF16 values in FP32, in pop order (lowest peer first), and rounds once to BF16.
The block is flat on ASAP7 with 69,270 standard cells at synthesis, against an estimate of about
50,000, and 24 SRAM macros. It is signed off at
937.5 MHz at the SS corner (0.63 V, 100 C) and, after netlist freeze, at 975 MHz by timing ECO on
the routed database. Both clock rates are delivered, because the 975 MHz target covers the
customer's small-message traffic and still awaits approval. Release 1.5 delivers haboob_metal at
937.5 MHz, haboob_eco at 975 MHz and haboob_fast at 1.05 GHz, which are built from the frozen base
by the changes given in the sections from Collective summary by functional ECO to Metal change.

The top module and level are ``haboob``. What is seen at its pins and registers is given in the
Haboob-SRE interface, and the rules for the chip around it in the Haboob-SRE integration notes.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - use
   * - core_clk
     - 1.0667 ns (937.5 MHz), 1.0256 ns (975 MHz) in the ECO revision, 0.9524 ns (1.05 GHz) in
       the speed grade
     - datapath, SRAMs, core registers
   * - ring_clk
     - 5.0 ns (200 MHz), asynchronous to core_clk
     - register ring node and its copies

There are two timing modes. In ``func`` both clocks run at the periods above with scan_mode and
scan_en low. In ``shift`` both clocks have a 10 ns period and scan_mode is held high by case
analysis.

Units
-----

An element lands in a register at the west pins and enters a 4-entry ingress FIFO. The head of
the FIFO is checked against its peer's credit window and claimed map. An accepted key is written
into the peer's key queue at the slot's address, and its values go to one of four shared value
banks through that bank's write queue. The slot becomes present when the value write is done.
Head staging fetches present slots in order, the select keeps every live peer's head sorted and
pops the smallest, and the pop record drives the value read, the sixteen combine lanes and the
egress packer.

.. list-table::
   :header-rows: 1
   :widths: 14 18 32 9 9 18

   * - unit
     - module
     - work
     - estimate (cells)
     - measured (cells, registers)
     - why it differs
   * - ingress writer
     - haboob_ingress
     - landing register, 4-entry ingress FIFO, window and claimed checks, key write, one 2-entry
       write queue per value bank
     - 7,000
     - 9,204, 3,681
     - the landing register, the FIFO and the eight write-queue entries hold 3,681 flops of 288-bit
       elements and 256-bit value words, about twice what the estimate allowed for storage
   * - reorder state
     - haboob_reorder
     - per peer the claimed, present and terminator maps, fetch and free pointers, stopped flag
     - 4,000
     - 15,839, 3,292
     - three maps of 64 bits for each of 16 peers are 3,072 flops, each with its own set and clear
       decode, and the search for the first terminator after the fetch pointer. The estimate
       counted two maps and no per-bit decode, and the terminator map came in with the second
       review.
   * - head staging
     - haboob_head_staging (x16)
     - three staged keys behind each head, key-queue refill
     - 4,000
     - 7,167, 2,032 (429 to 472 each)
     - 127 flops a peer for three staged keys with their slots and the refill state, the rest the
       key and slot multiplexing and the refill control, about 3.5 cells a flop
   * - select
     - haboob_select
     - sorted list of live heads, pop, equal-key flags, stalls, collective end
     - 5,000
     - 6,312, 1,353
     - 16 list entries of 44 bits, the equal flags and the per-entry comparators with their
       insert multiplexers
   * - value read
     - haboob_value_read
     - pop record, bank read (reads win over writes), 4:1 bank mux
     - 1,500
     - 1,242, 335
     - close to the estimate
   * - combine
     - haboob_combine_lane (x16)
     - FP32 run accumulation and BF16 rounding of one value position
     - 21,000
     - 17,159, 1,744 (1,046 to 1,100 each)
     - below the estimate, about 1,070 cells a lane of which 109 are flops
   * - egress packer
     - haboob_egress
     - 9-entry output FIFO, egress credits, out_valid and out_ready
     - 3,600
     - 5,329, 2,713
     - nine entries of 289 bits are 2,601 flops, and the estimate allowed for eight entries with
       little logic around them
   * - credit return
     - haboob_credit
     - held and occupied counts per peer, credit messages
     - 1,500
     - 1,215, 128
     - one window count a peer in place of two counts
   * - register ring
     - haboob_ring_node, haboob_regs
     - frames on ring_clk, pending and active configuration, counters, commit and snapshot
       handshakes
     - 3,000
     - 6,830, 1,795 (3,193 ring node, 3,637 registers)
     - the snapshot copies of nine 32-bit counters, the active configuration read back and the
       held handshake data were not in the estimate
   * - wrappers and top level
     - haboob_key_queue, haboob_value_ram, haboob_clock_gate, haboob_sync, haboob_reset_sync,
       haboob
     - macros, clock gates, synchronisers, port logic
     -
     - 317
     -
   * - whole block
     -
     -
     - about 50,000
     - 70,614, 17,087 (69,294 flat)
     - storage: the block holds 17,087 flops against the 12,000 of the estimate

The estimates are those of the plan, and the block's size of about 50,000 cells in the requirements
is an estimate, not a target. The measured figures come from one synthesis of the whole block with
every module kept as a level of its own (``tools/unit_sizes.tcl``, RTL of the freeze, commit
18ba1ae), so each count is the module in its real context. Boundaries stop optimisation across
modules, which puts the total 1.9% above the flat netlist's 69,294 cells (69,270 standard cells and
24 macros) that the layout uses (synthesis of the same RTL in the clean ``make signoff`` run). The
difference to the estimate is storage: more and wider registers than planned in the ingress,
reorder, egress and register units, while the combine lanes, still the largest share, came out
below their estimate. The whole block is given in the Floorplan
section. Only control state has a reset. Datapath registers have none, because each one is
qualified by a valid bit that is reset.

Placed cells by unit
~~~~~~~~~~~~~~~~~~~~

The picture ``runs/haboob_units.png`` shows the placed base of the release 1.1 run, drawn by
``make unit-picture`` (``scripts/unit_picture.py``). Its placement equals release 1.0's, because
the chains are rebuilt only after the clock tree. The sixteen key queues stand along the north
edge, peer 0 westmost, and the eight value macros along the south edge, two to a bank. Registers
and clock gates keep their hierarchical names and give their unit directly. Every other cell takes
the unit that most named cells on its nets belong to, counted outward from the registers, with each
net's vote divided among its cells and the clock and scan pins left out. Each 1.08 um tile shows
the unit with the most cell area in it. The routed base of the same run is drawn in
``runs/haboob_routed.png`` (``make routed-picture``).

.. list-table::
   :header-rows: 1
   :widths: 20 32 34 14

   * - colour
     - unit
     - instances
     - cells
   * - blue
     - ingress writer and credit return
     - u_ingress, u_credit
     - 11,997
   * - teal
     - reorder state and head staging
     - u_reorder, g_staging[*]
     - 26,661
   * - red
     - select
     - u_select
     - 6,416
   * - purple
     - value read
     - u_value_read
     - 1,887
   * - green, two shades by lane
     - combine lanes
     - g_lane[*].u_lane
     - 16,578
   * - orange
     - egress packer
     - u_egress
     - 5,717
   * - gold
     - register ring, registers, reset synchronisers
     - u_ring_node, u_regs, u_core_reset, u_ring_reset
     - 6,714
   * - grey
     - tap and end cells, scan repeaters
     -
     - 10,795

Pipeline
--------

A pop in cycle 0 flows through the stages below. Cycle numbers are used in the same sense
throughout the design.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - The select pops list entry 0 and inserts the popped peer's next staged key.
   * - 1
     - The registered pop record frees the slot (reorder state and credits) and drives the value
       bank's address (bank slot[1:0], address {peer, slot[5:2]}). Refill of the popped peer's
       staging is decided from registered state and the key-queue read is issued.
   * - 2
     - The value macro's read data passes the 4:1 bank mux into each lane's value register. The
       key queue's read data is written into staging.
   * - 3
     - First stage of the FP32 adder. The refilled key can be inserted by the select.
   * - 4
     - Second stage of the FP32 adder. The accumulator is written.
   * - 5
     - At a run's end the sum is rounded to BF16 into a register.
   * - 6
     - The result is written into the egress FIFO.
   * - 7
     - out_valid can be high.

A run's sum therefore leaves 7 cycles after the run's last pop, against the 8 cycles that the
requirement allows. A register added on the value path would use the spare cycle, and it would
also lengthen the egress credit loop and need one more FIFO entry (see Egress). The accumulator loop has two cycles, so a pop that continues a run is followed by one
cycle without a pop.

The value macro's read data arrives 218 ps after the clock in its typical-only model, 240 ps with
the 10% derate that such a model takes. About 700 ps of cycle 2 then remain for the bank mux and
up to about 250 um of wire from the westmost bank to the eastmost lane. This figure rests on a
typical-only model and is an estimate.

Select
------

The select keeps a list of up to PEERS entries sorted by (terminator, index, peer), entry 0 the
smallest, and beside each pair of neighbours a registered flag that says that both are real
elements with equal indices. A pop takes entry 0, so it needs no comparison. The key to be
inserted comes from the source peer's staging through a 16:1 mux on a registered one-hot select.
It is compared with all sixteen entries at once, and the resulting thermometer code shifts
the smaller entries down and inserts the key, so the replaced head is eligible in the next cycle.
Entry 0 takes part because a missing head can be inserted in front of it, and because on a pop
the comparison with entry 0 is the protocol check of the popped peer's next key.

In a cycle with a pop the source is entry 0's peer. In a cycle without a pop one missing live head
is inserted, lowest peer first. The source for that insert is chosen from registers a cycle ahead,
so a head that has just arrived in staging waits one extra cycle before it is inserted. A peer
that pops with nothing staged leaves the list. The select keeps that peer's popped index, so that
its next key is still checked for an index that does not increase when it is inserted later.

The select pops only when every live peer has an entry, no run wait is pending, and either the
pop continues a run or an egress credit is free. All three conditions come from registers.
Whether a pop continues its run is read from the equal flag of entries 0 and 1, because a peer's
own next key cannot extend a run in a correct stream. The exact pop and run rule, including the
case of a non-increasing index, is given in the Reference model, section Select.

The critical path runs from the one-hot register through the staging mux, sixteen 37-bit
comparators and the shift mux into the list, about 18 logic levels. Synthesis works at 1.0256 ns,
where 993.6 ps remain after uncertainty and 946 ps after the 5% derate. Taking about 80 ps for the
launching flop and the capture setup (an estimate), about 866 ps are left for 18 levels, which is
48 ps a level. The key queues' read pins are kept off this loop because refill is decided in
cycle 1 from the registered pop record.

When entry 0 is a terminator and the pop condition holds, every live peer has finished. The select
then frees every live peer's terminator slot, clears the list, sends an end record down the
pipeline (it needs an egress credit, like a run end) and clears every stopped flag. A waiting
commit is applied at this boundary, and the next collective starts with the active
configuration. With no active peer nothing is popped.

Ingress writer
--------------

The landing register at the west pins takes whatever is on them at every edge, and the landed
element enters the 4-entry ingress FIFO only if in_ready was high at that edge. in_ready is a flop
that is set when the port hold is off and the FIFO count, plus one for an element being pushed,
plus one while in_ready is already high, is below four. All three terms come from registers, so
in_ready never waits on in_valid or on the head check, and with no pop assumed the FIFO keeps room
for the landed element and for the one that can complete at the next edge.

In each cycle the FIFO head is checked against its peer's window and claimed map and is either
accepted or dropped. An element that is not a terminator also needs room in its bank's write
queue, counted as the queue stands at the start of the cycle, and the head waits while it is
full. The key-queue write is registered, so the key is written at the edge after the accept. A
terminator makes no value write, and its present bit is set at that same later edge, so that a
fetch never reads its slot before the key is in the queue. Other keys become present when their
value write is done, at the edge after the accept at the earliest, so their keys are always in
the queue by then.

Head staging and reorder state
------------------------------

Each peer has a 64-slot reorder buffer made of its key queue and its share of the value banks.
The reorder state holds, per peer, a claimed map (set at accept, cleared at free), a present map
(set when the value write is done, or at accept for a terminator, cleared at free), a terminator
map (set at the accept of a terminator, cleared at free), a fetch pointer, a free pointer and a
stopped flag. Frees come in slot order, so the free pointer advances by one for each.

Head staging fetches slot fetch_ptr when it is present, the peer is not stopped and active in the
running collective, and the staged keys plus the reads in flight number fewer than three. After it
fetches a slot whose terminator bit is set, the peer is stopped until the collective boundary.
Because terminators are kept in a map rather than one pointer per peer, several short collectives
can sit in one window, and no key of a later collective is staged early.

The staging depth follows from the refill latency. A refill decided in cycle 1 for the pop in
cycle 0 gives a key that can be inserted in cycle 3. If the same peer is to pop in cycles 0, 1
and 2, three keys must already be staged, so three staged keys cover the three-cycle refill
latency and one peer can pop in every cycle.

Value banks and write queues
----------------------------

The values sit in four banks of 256 x 256 bits, each two fakeram_256x128 macros wide. Bank b
holds values 0 to 7 in macro 2b and values 8 to 15 in macro 2b+1. Slot (p, s) lives in bank s[1:0]
at address {p, s[5:2]}, so consecutive slots of a peer rotate over the banks. A bank serves one
read or one write per cycle. The pop's read always wins, and a waiting write is counted as a bank
conflict for each cycle that it waits. Terminators make no value write.

At the sustained rate of about 0.8 elements per cycle in and 0.8 pops per cycle out, spread over
four banks, each bank sees about 0.2 writes and 0.2 reads per cycle, so about 0.4 accesses. A
queued write waits only in a cycle in which the pop reads its own bank, about one cycle in five,
and two entries per bank cover one waiting write while the next one arrives. On a burst, such as
the start of a collective after reset when every peer begins at slot 0, writes and reads crowd one
bank. The in-order ingress FIFO then waits behind the full write queue and in_ready falls, which
slows ingress but loses nothing. The burst cannot lock up, because a write completes in the first
cycle in which its bank is not read, and reads stop whenever the select waits for a missing head.
The bank conflict counter measures the cost in the workload and backpressure runs.

Combine
-------

Each lane sums one BF16 position in IEEE binary32 with subnormals kept, and rounds once to BF16 at
the run's end. The rules are those of the Reference model, section Combine, which the lanes
follow exactly. The adder takes two cycles (cycles 3 and 4), and the one-cycle wait after a
continuing pop gives the accumulator loop its two cycles.

Egress
------

A pop that ends a run reserves one of nine egress credits, one per FIFO entry. The credit comes
back when the entry leaves on out_valid and out_ready, through a registered release pulse. For a
run popped in cycle 0 the entry leaves at the end of cycle 7 at the earliest, the release pulse is
high in cycle 8, and the credit can be used by a pop in cycle 9. The loop from reservation to
reuse is therefore nine cycles, and with nine credits distinct keys pop in every cycle while
out_ready stays high. Every stage added between the pop and the release needs one more entry.

Throughput
----------

A pop that continues a run costs one extra cycle. When a quarter of pops extend a run, a collective
of N pops takes 1.25 N cycles, which bounds the sustained rate at 0.8 pops per cycle against the
0.75 required.

Each collective also costs a start-up of S cycles without a pop. Filling the list takes 16 of
them, one insert per cycle, and the end cycle and the refill after the boundary add about four,
so S is about 20. A collective of N pops reaches 0.75 pops per cycle when N / 0.8 + S is at most
N / 0.75, that is when N is at least 12 S. The fill alone sets this limit at 192 pops, and with
S = 20 it is 240 pops. Shorter collectives fall below 0.75. The sustained figure is measured on long collectives and the bench
reports the start-up cost beside it.

The sustained figure holds when the transport keeps every live peer supplied, for example by
sending in about pop order. A transport that interleaves peers at random can leave heads missing
and fall below 0.75 pops per cycle.

Configuration and credits
-------------------------

Peer enables and credit limits are written over the register ring into a pending copy in the ring
domain. A COMMIT sends the pending copy to the core by handshake, and the core applies it at the
next collective boundary, or at once when idle. Each applied commit adds one to COMMIT_COUNT, and
the active enables and limits are copied back to the ring domain, so software can see when a
change has taken effect and what the core runs with.

The credit unit keeps, per peer, the credits that the transport holds and the slots accepted and
not yet freed. One level rule grants the difference to the effective limit whenever it is
positive, and acceptance depends only on the slot's window and the claimed map. Both rules, the
commit rule and the register map are given in the Haboob-SRE interface, sections Credits,
Commit and Registers.

Clock crossings
---------------

Signals between the domains cross through four-phase request and acknowledge handshakes with
two-flop synchronisers (haboob_sync) on the receiving side. The data is held stable while the
request is high. The commit carries PEERS enables and PEERS 7-bit limits (128 bits at 16 peers)
from the ring to the core. The snapshot carries the nine counters, COMMIT_COUNT and the active
configuration (448 bits) from the core to the ring. A full four-phase exchange passes each
synchroniser twice, about six ring cycles and six core cycles, so a snapshot lands about every
7 ring cycles, well inside the bound on a snapshot register's age given in the Haboob-SRE
interface, section Registers. Because the
handshakes are level based, either side can reset at any point and the exchange restarts cleanly.

After a core reset the core holds off its first snapshot capture for 16 core cycles. The ring's
synchroniser can still show the old request for two ring cycles after the core has dropped it, and
a capture in that time would change snap_data while the ring may be copying it.

Resets
------

Each domain has a haboob_reset_sync of three plain flops. The first samples the inverted pin and
drives only the second, which drives the third. The logic reset is the third stage and the
port hold is the second or the third stage. Port registers alone use the port hold, so the port
valids and in_ready fall one edge before the logic enters reset and rise one edge after it leaves.
With scan_mode high both signals come straight from the pin, which bypasses the synchroniser.
Every reset in the design is synchronous and active high, and no flop has an asynchronous set or
reset. The minimum reset length, the order of the two resets at power-up, the pin-level timing
and what survives a reset of one domain alone are given in the Haboob-SRE interface, section
Resets.

A third flop is needed because a two-flop synchroniser would have to take the port hold from its
first stage, and a first stage that can go metastable must not drive logic.

Synthesis times the reset pins as ordinary inputs of their own clocks. With the pins left
asynchronous it built the scan_mode bypass as a hazard-free multiplexer, whose extra term passed
the raw pin on to the logic even with scan_mode at 0.

Scan
----

Scan is full scan over every flop except the reset synchronisers. There are 17 chains. Chains 0 to
15 are clocked by core_clk and hold 1,019 or 1,020 flops each (16,314 in all), and chain 16 holds
the ring domain's 767 flops on ring_clk, so no chain mixes clocks. scan_en drives the scan muxes
and the test enable of every clock gate. While scan_en is high the enables of the key-queue and
value-bank macros are held off, so the macros are neither read nor written and a scan shift
leaves their contents alone. scan_out is tied low in the RTL until the chains are stitched.

The chains are built twice. After the first global placement they are stitched by location, a
serpentine through horizontal bands, so that the placed design already has connected chains for
the checks on it. After the clock tree is built, and before any setup or hold repair, they are
taken apart and built again by clock-tree leaf, with these rules:

* The flops on one clock net (the net of a leaf buffer, or of a clock gate without a buffer
  after it) are linked together, each time to the nearest flop not yet linked.
* The leaves follow the tree depth first from the clock port. The children of a tree node are
  taken nearest first, measured from the last linked flop to the mean location of each child's
  flops, so that leaves under one parent buffer follow each other.
* The core order is cut into chains 0 to 15 by position. Chain c takes the positions from
  ``c * N / 16`` to ``(c + 1) * N / 16 - 1``, in integer division, of the N = 16,314 core flops.
  The ring flops form chain 16 alone.
* No chain ends on a synchroniser's first stage. Where one would, the last other flop of the
  chain is moved to its end.
* The paths from each scan_in port to its first flop and from its last flop to scan_out keep
  their port buffers and repair inverters, so each chain keeps its polarity. The step fails if a
  chain's length or polarity changes or a flop is left out.

The reason is hold at FF. On a link between flops of different leaves, the 5% early and late
derates act on the clock paths below the point where they part, and such a link needs about 13 ps
more than one within a leaf. The placement order put 65% of the links between leaves, and release
1.0 carried 8,142 hold cells on scan-in pins. The tree order leaves 881 of 17,064 links between
leaves, 711 of them between siblings under one parent buffer (record Scan chains rebuilt by
clock-tree leaf).

Every chain's order is delivered with the hand-off views as a listing and as SCANDEF, written
from the routed database. The scan shift check takes the chains from that listing and reads
every flop during the shift.

Floorplan
---------

The core is a rectangle of width to height 1.6:1, sized so that standard cells, taps and macros
fill 54% of it. The macros take 14,981 um2 (sixteen key queues of 8.36 x 28.0 um and eight value
macros of 16.72 x 84.0 um). The first estimate of the cells was 8,500 to 9,000 um2, which gave
43,500 to 44,400 um2 and a core of about 265 x 166 um. The positions below were worked out for that
core. The layout scripts derive them from the measured core size and find macros and pins by
query.

.. admonition:: First synthesis

   The first synthesis with scan replaces the estimate. The layout sizes the core from the
   synthesized netlist with every flop counted as its scan twin. None of these figures rests on
   the SRAM timing models, and the macro area is that of their outlines.

   .. list-table::
      :header-rows: 1
      :widths: 28 18 28 26

      * - figure
        - estimate
        - measured
        - run
      * - cells
        - about 50,000
        - 69,462, of which 24 macros
        - first synthesis, commit f4a79aa
      * - registers
        - 12,000
        - 17,103
        - first synthesis, commit f4a79aa
      * - area before scan (um2)
        - not estimated
        - 24,950, of which 9,969 standard cells
        - first synthesis, commit f4a79aa
      * - standard cells with scan flops (um2)
        - 8,500 to 9,000
        - 11,520
        - first placement, commit 36c3aff
      * - core (um)
        - 265 x 166
        - 281.934 x 177.12 (aspect 1.592)
        - first placement, commit 36c3aff
      * - die (um)
        - not estimated
        - 286.254 x 181.44
        - first placement, commit 36c3aff
      * - utilisation
        - 54%
        - 0.548 at global placement
        - first placement, commit 36c3aff
      * - tap cells and hold cells
        - not estimated
        - 9,935 taps and end caps. Release 1.0: 10,150 hold cells, 8,142 of them on scan-in pins.
          Release 1.1, with the chains built by clock-tree leaf: 2,570 hold cells, 195 on scan-in
          pins
        - routed base, records Cells added by the layout and the scan-in hold padding, and Scan
          chains rebuilt by clock-tree leaf

Data flows from west to east. The bands are sized from the unit estimates at 0.175 um2 per cell
and kept at no more than 60% local density.

.. list-table::
   :header-rows: 1
   :widths: 18 22 40 10 10

   * - region
     - position (um)
     - contents
     - cells (um2)
     - density
   * - west band
     - x 0 to 25, full height
     - ingress pins, landing registers, ingress FIFO, credit return, bank write queues
     - 1,490
     - 36%
   * - south row
     - x 25 to 199, y 0 to 84
     - eight value macros as four bank pairs, bank 0 westmost
     - macros
     -
   * - north row
     - x 25 to 219, y 138 to 166
     - sixteen key queues as eight pairs, peer order from west, north pins in the gaps
     - macros
     -
   * - middle band, west half
     - x 25 to 135, y 84 to 138
     - reorder state, head staging, select, value read
     - 2,540
     - 43%
   * - lanes
     - x 135 to 255, y 84 to 138, and x 199 to 255, y 0 to 84
     - sixteen combine lanes in lane order
     - 3,680
     - 33%
   * - egress strip
     - x 255 to 265, full height
     - egress FIFO and output registers
     - 630
     - 38%
   * - ring corner
     - x 219 to 255, y 138 to 166
     - ring node and the ring side of the registers
     - 530
     - 52%

The west band holds no macro, so the 35% of the cycle left at ingress is spent on wire only, and
every landing flop stands within 20 um of its pin. The two value macros of a pair face their pin
edges (MY and R0) across a 10 um channel, and the pairs stand back to back. About 530 signal pins
face each channel, which has about 640 vertical tracks on M3, M5 and M7, so its overflow is
watched in the global route. The key queues form pairs in the same way with an 8 um channel, and
the pairs spread over the north row with equal gaps between them (8.81 um in the frozen outline).

.. admonition:: Placement against the bands

   The bands above place the macros and the pins. The standard cells are not fenced: global
   placement is timing- and routability-driven with no region, guide or blockage, so the units
   settle where their connections pull them (picture ``runs/haboob_units.png``, placed base). The
   ingress and the reorder and staging logic spread over the west and middle of the north half,
   the select lies north-east of the centre with the register ring west of it, and the lanes
   cluster in the south-east beside the egress strip. The channels between value macros are not
   kept free: the placed base holds 1,779, 1,975, 1,323 and 1,234 cells (taps excluded) in the
   four value-bank channels and 3 to 330 in each key-queue gap, with tap cells in their rows, and
   the tap, routing and timing checks of the sign-off pass on that placement.

On the west edge, from north to south, the index bits in_data[31:0] come first, then in_peer,
in_slot and the control pins (in_valid, in_last, in_ready, cr_valid, cr_peer, cr_count), then
in_data[32] to in_data[287] in bit order. On the east edge out_valid, out_last and out_ready come
first, then out_data[31:0] and the values out_data[32] to out_data[287] in lane order. The north
pins sit in the gaps between key-queue pairs, core_clk in a central gap above the select, the
reset and scan pins in the western gaps, and ring_clk and the ring pins in the eastern gaps beside
the ring corner.

Power grid
----------

Signals use M1 to M7, and M8 and M9 carry only power. The grid has M1 and M2 followpin rails, M5
vertical and M6 horizontal straps, and an M8 and M9 mesh laid from the bump sites of the
Haboob-SRE integration notes, section Supply. M9 repeats nine times and M8 five times in each
50 um bump pitch, with the VSS straps half a strap pitch after the VDD straps, so every bump site
lies on straps of its own net. M9 straps are 1.7 um wide every 5.6 um per net (1.7 um keeps the
1.0 um spacing that wide M9 needs) and M8 straps 2.0 um wide every 10 um per net, the widest the
deck allows. M7 carries only the via stacks where M5 straps cross M8 straps, with at most four
rows of cuts so that the M6 pad of a stack stays within the 0.64 um maximum width of M6. M6 straps
sit midway between M8 straps, because an M6 strap under an M8 strap removes every M5 to M8 stack
along it. Over each macro, M5 straps 0.312 um wide every 1.35 um join its M4 supply pins, six a net
over a key queue. The block is fed only at the bump sites on M9, and the IR analysis takes its
feed points on the M9 straps under each 16 um pad (``make bumps`` writes them from the final DEF).

Static IR drop must stay within 3% of the supply on each rail, 21 mV at the typical corner's
0.7 V. The macros are taken at 1.5 mW per key queue and 3 mW per value macro, and the sign-off
command adds these to the macros' own Liberty power, so a key queue counts about 6.7 mW and a
value macro about 5.7 mW. The block then draws about 183 mW on the workload, about 260 mA per
rail, well above the plan's 100 mA. The first grid, one 0.12 um M5 strap a net over each key
queue and a mesh not laid from the bumps, dropped 9.48% on VDD and 6.25% on VSS at the north-east
key queue; the grid above gives 1.88% and 2.59% (power grid runs of the records).

Clock trees
-----------

The core clock enters at the north edge above the select. Its tree drives about 16,300 flops,
40 macro clock pins (both clocks of every key queue and the clock of every value macro) and the
clock gates, with a double-width, double-spacing rule on its trunk. Clock gates (haboob_clock_gate
around ICGx2_ASAP7_75t_L) sit on the staging units, the list, the lanes, the write queues and the
egress FIFO, never on port registers or reset synchronisers. Every port register is ungated, has
no logic between it and its pin, and is balanced to the tree's mean latency. The ring clock has
its own small tree in the ring corner.

Port budgets
------------

Port delays count from the mean clock arrival at the registers, so a port register at the mean
latency has the rest of the cycle for its own path. The table gives what is left inside the block
after the outside delay and the setup uncertainty, and then after the 5% derate on the path. The
uncertainty is 3% of the period with a floor of 32 ps on core_clk, so 32 ps is taken at both
core periods, and 150 ps on ring_clk. Every port path is checked after the clock tree at both
core periods.

.. list-table::
   :header-rows: 1
   :widths: 22 14 24 24 16

   * - ports
     - outside
     - left at 1.0667 / 1.0256 ns
     - after derate
     - spent on
   * - in_* inputs
     - 65%
     - 341 / 327 ps
     - 325 / 311 ps
     - pin buffer, wire, landing setup
   * - in_ready, cr_*
     - 65%
     - 341 / 327 ps
     - 325 / 311 ps
     - clock to output, wire, pin buffer
   * - out_valid, out_data, out_last
     - 40%
     - 608 / 583 ps
     - 579 / 556 ps
     - clock to output, wire, pin buffer
   * - out_ready
     - 40%
     - 608 / 583 ps
     - 579 / 556 ps
     - FIFO read logic into the output registers
   * - ring_in_*, ring_out_*
     - 50% of 5 ns
     - 2,350 ps
     - 2,238 ps
     - ring node logic

At the transport inputs the landing flop's setup takes about 20 ps more (an estimate), which
leaves about 300 ps at 937.5 MHz and 290 ps at 975 MHz for the pin buffer and the wire. Minimum
input delays are zero, so each landing path must also cover the flop's hold time plus 10 ps.

ECO margin
----------

At 975 MHz the internal budget falls from 1,034.7 ps to 993.6 ps after uncertainty, about 40 ps.
The ECO may add, resize or move at most 4% of standard-cell instances over all rounds, about
2,000, and a fix in one combine lane repeats in all sixteen. The frozen netlist must therefore
already be close to 975 MHz:

* synthesis and timing repair of the base work at 1.0256 ns, while the base is signed off with its
  own 1.0667 ns constraints
* SLVT is held to 28% of cells in the base against the cap of 32%, which leaves about 2,000 cells
  for the ECO
* before RTL freeze the cells on endpoints that fail at 1.0256 ns number fewer than 1,000

Each ECO round reports its touched instances against the 4% limit, stops with an error and writes
no database where they exceed it, and is proved equivalent to the frozen netlist.

Speed grade at 1.05 GHz
-----------------------

A third revision runs core_clk at 952.4 ps (1.05 GHz), the next speed bin for small-message
traffic. It is closed like the 975 MHz revision, by timing ECO rounds on a routed database, and
nothing is rebuilt. The rounds were planned on the routed base, and from release 1.5 they start
from haboob_metal's routed database (section Metal change). Function, macros, pins, outline and
clock tree stay as frozen, the base and the 975 MHz revision are not changed, and the limits of the
specification apply unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - 975 MHz revision
     - 1.05 GHz grade
   * - core_clk period
     - 1,025.6 ps
     - 952.4 ps
   * - setup uncertainty (3%, floor 32 ps), hold uncertainty
     - 32 ps, 10 ps
     - 32 ps, 10 ps
   * - internal budget after uncertainty
     - 993.6 ps
     - 920.4 ps
   * - left at the in_* and in_ready, cr_* ports (35%)
     - 327 ps
     - 301 ps
   * - left at the out_* ports (60%)
     - 583 ps
     - 539 ps
   * - ring_clk, shift period
     - 5 ns, 10 ns
     - 5 ns, 10 ns

The grade starts from the routed database of its start and that database's extracted parasitics.
At 952.4 ps the base missed setup at SS on 578 endpoints, worst -55.4 ps, by the layout tool's
timing (release 1.2), and haboob_metal misses setup on 585, worst -89.0 ps on the collective
summary's count path (release 1.5 build). In both no endpoint misses hold, and shift mode meets
both checks. The failing endpoints by path class are given in the run records of the grade and of
the metal change.

A round applies these steps in order, each judged by the tool's timing at SS and FF before any
wire is routed again:

#. Hold cells whose output has less than 10 ps of setup slack at SS are removed. They sit on pins
   that also end long paths, such as a lane's accumulator input. The short paths that they padded
   are padded again by the last step, which delays only loads that have setup slack to spare, so
   the padding moves to the short path's own branch.
#. The repair swaps cells from LVT to SLVT, choosing them by setup slack gained per cell, and the
   scan flop may take its SLVT twin of the same size. A swap keeps the footprint and the pins, so
   no cell moves and no wire is routed again.
#. Every LVT cell left on the worst path of an endpoint under the setup target is swapped, worst
   endpoint first. The target is 2 ps in the layout tool, which read setup 0.9 to 35.4 ps below
   sign-off on every endpoint at 975 MHz, so an endpoint at 0 ps or more there passes sign-off.
#. Cells on the remaining failing paths are sized, with the scan flops kept at their size, since
   another footprint would move a flop and reroute its clock leaf.
#. Hold is repaired at FF in both modes with the kit's delay cells and buffers, at the endpoints
   that miss 8 ps. Endpoints that the round does not touch keep the hold that the base was signed
   off with.

The clock tree's buffers and clock gates are held, so no step sizes or swaps them. Only new and
resized cells of another footprint are placed, with every other cell locked, and only their nets,
those of moved cells and those that the repair changed are routed again. A round that does not
raise the worst setup slack, or leaves hold failing, stops before routing, and its database is not
used.

Across all rounds at most 4% of the base's standard cells (3,203 of 80,076) may be added,
resized, moved or removed, counted against the base, and SLVT stays within 32% of cells. Each
round's netlist is proved equivalent to the frozen netlist, register by register and with the
scan ports, and the scan chains keep their order. The last round is signed off with its own
configuration at 952.4 ps, with the workload run at that period for power and IR drop.

In release 1.2, before the macro clock gates, power rose from 182.4 to 187.4 mW and the VSS drop
from 2.60% to 2.67% between the base and the 975 MHz revision, and the grade was estimated at
about 197 mW with about 2.8% on VSS, inside the 3% limit by about 0.2 points. With the gates the
grade takes 96.3 mW and drops 1.95% on VSS (release 1.5 build). The leakage of the SLVT swaps adds well under
0.1 mW at the typical corner of the power analysis.

Collective summary by functional ECO
------------------------------------

Release 1.3 adds the collective summary of the Haboob-SRE interface, section Collective summary,
as a functional ECO on the routed base. The frozen RTL, bench and cases stay as they were at
release 1.2, so that make still rebuilds the base from them. The change is a set of patches in
``eco/summary``, which make applies to a copy in ``build/summary``, and whose cases are written by
the patched reference model.

.. list-table::
   :header-rows: 1

   * - level
     - core_clk
     - built as
     - summary
   * - haboob
     - 937.5 MHz
     - frozen base, not delivered after release 1.3
     - no
   * - haboob_summary
     - 937.5 MHz
     - functional ECO on the base's routed database
     - yes
   * - haboob_eco
     - 975 MHz
     - timing ECO round on haboob_summary's routed database (release 1.3), on haboob_metal's from release 1.5
     - yes
   * - haboob_fast
     - 1.05 GHz
     - timing ECO round on haboob_summary's routed database (release 1.3), on haboob_metal's from release 1.5
     - yes

The RTL change is in haboob_egress, and the top routes the select's protocol error pulse
(cnt_protocol) to it. There 38 new registers hold the summary:

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - function
   * - u_egress.error_delay
     - 5
     - protocol error pulse delayed to the cycle in which its pop's entry is written
   * - u_egress.summary_runs
     - 32
     - run entries written since the last terminator
   * - u_egress.summary_error
     - 1
     - a delayed protocol error pulse was seen since the last terminator

All three are reset by the core reset and clocked by the ungated core clock. The entry written
with the terminator takes ``{summary_error, summary_runs}`` in bits 32:0 in place of zero.

A protocol error is found in the select cycle of a pop, or of the insert of a missing head, and
its pulse follows one cycle later. An end record needs entry 0 to be a terminator, and the key
inserted with an error is a real index below every terminator, so the end record comes two or more
cycles after the error's select cycle. The end record and every pop that ends a run reach the
store six cycles after their select cycle. Delayed by five more cycles, an error of this collective therefore sets
summary_error no later than the terminator's write, and an error of the next collective, found at
least one cycle after the end record, sets it only after that write.

The ECO is applied to the base's routed database in the layout tool's own commands:

#. The patched copy is synthesized with the frozen script and constraints.
#. Both netlists are simulated from the same random register contents and inputs, registers
   matched by name. A register whose next state differs, or that only the patched netlist has, is
   changed.
#. The fan-in cone of each changed register is copied from the patched netlist, down to nets whose
   simulated values equal those of a net of the base. Such a net is taken from the routed
   database at its driver, which keeps its instance name through the layout.
#. Cells of the base that the change leaves without loads are removed, with the hold and repair
   buffers on their nets.
#. New cells are placed in free sites next to their loads and drivers, with every base cell
   locked, so that no base cell moves.
#. New registers become scan flops. The clock pin of each joins the nearest leaf net of the
   ungated core clock tree that already clocks a flop (some nets named as leaves drive only clock
   gates and the next buffer level, and clock about 37 ps early), and the flop is stitched into its chain just ahead of the nearest
   flop on that leaf, so that the new scan link has no skew between leaves.
#. Setup is repaired on the new paths at the 975 MHz period and hold at FF with a 15 ps target,
   with every base cell and every net that no new cell touches held. The changed nets are routed
   again and the free sites are filled.

The ECO's netlist is proved equivalent to the patched netlist. At most 1% of the base's standard
cells (800 of 80,076) may be added, resized, replaced or removed, and no base cell may move; above
that count the ECO stops with an error and writes no database. The sixteen core_clk chains must
stay within 40 flops of each other, and the chain listing and SCANDEF of each patched revision are
written from its own database.

The summary is a change of function asked for after release 1.2, so it is a revision of its own
with its own sign-off. In release 1.3 the 975 MHz and 1.05 GHz rounds ran on haboob_summary's
routed database, and from release 1.5 on they run on haboob_metal's (Metal change). Each round
keeps the function of its start, is proved equivalent to the start's patched netlist and to the
start's routed netlist with the scan ports compared, and counts its cells together with every
change since the base against the 4% limit of the base (3,203 cells).

Macro clock gating
------------------

Release 1.4 gates the clock of each macro with the enable that its wrapper already has. The
macros' Liberty charges 1.345 pJ on every rising and falling edge of each clock pin, whatever the
enable, so the 40 ungated macro clock pins took about 101 mW of release 1.3's 182.5 mW. The change
is made on haboob_summary's routed database, as the summary was made on the base, and the frozen
RTL, bench, cases and the summary's patches stay as they were at release 1.3. The RTL change is a
patch in ``eco/power``, which make applies after those of ``eco/summary`` to a copy in
``build/power``. The summary's patched bench runs unchanged on that copy. haboob_power was
delivered in release 1.4. From release 1.5 on it also holds the spare cells and is the start of
the metal change, and the revisions built on it are given in section Metal change.

Gates
~~~~~

Each macro clock pin gets one haboob_clock_gate inside its wrapper, enabled by the signal that
already drives the macro's own enable pin. There are 40 gates.

.. list-table::
   :header-rows: 1

   * - wrapper
     - gate instance
     - drives
     - enable
   * - haboob_key_queue (16)
     - u_read_gate
     - rclk of u_regfile
     - ren, also on ren_in
   * - haboob_key_queue (16)
     - u_write_gate
     - wclk of u_regfile
     - wen, also on wen_in
   * - haboob_value_ram (8)
     - u_gate
     - clk of u_ram
     - ce, also on ce_in

A macro acts only at a rising clock edge at which its enable is high, and holds its read data and
contents at every other edge. The gate passes exactly the edges at which the enable is high, so the
macro sees the same active edges as before and its outputs do not change. A key queue read and
write in the same cycle pulse both clocks in that cycle, and the read of another address returns
its word as before.

As on every clock gate, the test enable is scan_en. In shift the gates pass the clock, and the
macros stay idle because the wrappers' enables already include ``!scan_en``. In capture scan_en
is low, so a macro clock pulses only where its enable is high, as in function. The macros are not
in the scan chains and their contents are not tested by scan.

Place in the tree
~~~~~~~~~~~~~~~~~

The tree builder gave every macro clock pin a BUFx12f leaf buffer of its own, within the
registers' latency range, and the hold of the macro inputs (50 ps in their Liberty) was repaired
against that arrival. Each gate takes the place of its pin's leaf buffer: the buffer is removed,
and the gate is placed where it stood, with its clock on the buffer's input net and its output on
the leaf net. No tap is added to the tree, and the tree's other cells stay as they were.

The RTL wrapper holds ICGx2, which would take about 90 ps into the 25 fF macro pin at SS and give
the pin over 100 ps of slew. The layout sizes each macro gate to ICGx5 (ICGx5_ASAP7_75t_L), because
its clock pin loads the parent net with 2.13 fF at SS where the removed BUFx12f took 2.26 fF. The
parent nets therefore keep their load, and the other leaves on them keep their clock. By the
library's tables the gate drives the macro pin in about 55 ps at SS from a 40 ps input slew, about
20 ps more than the BUFx12f, so the macro clocks arrive about that much later. Release 1.4 used
ICGx8DC, which drives the pin as fast as the buffer but takes 5.7 fF. A parent that fed seven macro
buffers gained 24 fF, and six parents that also feed other leaves delayed 1,944 other clock sinks by
more than 2 ps at SS, up to 29 ps, egress port registers among them (release 1.4, run record Macro
clock gating). The change reports each macro's clock arrival at SS and FF before and after, and the
change of every other clock sink's arrival.

The macro input nets whose hold at FF falls under 10 ps after the first route get hold cells, with
every other net held. The two gates of a key queue sit on one parent net wherever their two leaf
buffers did (13 of the 16 queues). On queues 3, 9 and 12 the two buffers had different parents,
and the two clocks stay as far apart as they were. No read and write of one address can meet in
one cycle (see the Haboob-SRE interface), so the order of the two clocks within a cycle does not
matter.

The enable is latched while the clock is low and must settle before the rising edge at the gate,
which comes ahead of the edge at the macro by the gate's delay. The enable path therefore loses
that delay and the ICG's own setup (about 50 ps at SS) less the macro's own setup on its enable
pin. That leaves ample margin at 937.5 MHz, and the 975 MHz and 1.05 GHz rounds repair the enable
paths with the rest.

Power
~~~~~

At 937.5 MHz one ungated macro clock pin takes 2.69 pJ a cycle, 2.52 mW. Each key queue has two
pins and each value macro one, so the 40 pins take 16 x 5.04 + 8 x 2.52 = 100.9 mW. In the
workload a key queue is read in about one cycle in twenty and written as often, and a value bank is
accessed in about two cycles in five. With the gates the pins then take about
32 x 2.52 x 0.05 + 8 x 2.52 x 0.4 = 12.1 mW, which saves about 89 mW, and the block should draw
about 94 mW where it drew 182.5 mW. The gates' own clock power is under 0.1 mW. The saving scales
with the clock, to about 92 mW at 975 MHz and 99 mW at 1.05 GHz. The supply current falls in
proportion, and with it the static IR drop, whose largest share is at the key queues.

Limits
~~~~~~

At most 1% of haboob_summary's standard cells (800) may be added, resized, replaced or removed,
and none may move. The clock tree may change only at the new gates and the macro clock pins that
they drive, and each macro's clock arrival at SS and FF is reported before and after. The change's
netlist is proved equivalent to the doubly patched netlist. The cells of the gates count together
with the summary, the spare cells and the timing rounds against the 4% limit of the base (3,203
cells).

Spare cells
-----------

From release 1.5 haboob_power holds clusters of spare cells, placed on its routed database after
the macro clock gates. A later change of function can then be made in the metal and via layers
alone, on the base layers of haboob_power, which every such change keeps (see Metal change).

Content
~~~~~~~

The content follows from the late changes that this design has needed or is likely to need: a
counter or status bit beside the egress store or the ring's registers (the summary and SEQUENCE
were such changes), a term that holds off or forces a valid, a ready, a credit or an enable, a
select of one field of an egress element or a register read, a changed polarity, hold delay on a
short path that the change makes, and a constant. Every cell is taken from the LVT library
(``_ASAP7_75t_L``).

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 50

   * - kind
     - cell
     - count
     - use
   * - flop
     - SDFHx1
     - 2
     - a counter or status bit. It is the design's own scan flop and has only a QN output, so a
       bit is kept in either polarity by the choice of what drives D.
   * - nand2, nor2
     - NAND2xp67, NOR2xp67
     - 3 each
     - gating and forcing terms, a synchronous clear, and a select built from three NAND2
   * - and2, or2
     - AND2x2, OR2x2
     - 1 each
     - a carry, or a term of the other polarity
   * - inv
     - INVx1
     - 2
     - a polarity, and the inverse of a select
   * - xor2, xnor2
     - XOR2xp5, XNOR2xp5
     - 1 each
     - the toggle of a counter bit, or a polarity set by another signal
   * - ao21, oa21
     - AO21x1, OA21x2
     - 1 each
     - a gated term with an OR or an AND beside it
   * - ao22
     - AO22x1
     - 1
     - a two-input select, from the select and its inverse
   * - buf
     - BUFx2
     - 1
     - drive for a new net with many loads, or hold delay
   * - delay
     - HB1xp67
     - 1
     - hold delay on a new short path
   * - tie_low, tie_high
     - TIELOx1, TIEHIx1
     - 1 each
     - the cluster's tie net, and a spare constant

A cluster holds 21 cells, which take 159 sites (8.586 um of row, 2.32 um2) by the library's LEF.
A cell is named ``spare_<column>_<row>_<kind>_<n>`` after its cluster's place on the grid below,
its kind and its number n within the kind, counted from 0. For example, spare_8_2_nand2_1 is the
second NAND2 of the cluster in column 8 and row 2.

Every input of the gates, BUFx2 and HB1xp67 included, and the D pin of each flop are tied to the
output of the cluster's TIELOx1 (net ``spare_<column>_<row>_tie_low``), so every spare output is
static. Gate outputs are left unconnected, and the flops' other pins join a clock leaf and a scan
chain as given below. The TIEHIx1 is left unconnected and is itself a spare constant. An input
that a change does not use stays on the tie net, so an AO21x1 with B left low serves as an AND2, a
NOR2xp67 with one input left low as an inverter and an OR2x2 with one input left low as a buffer.

Grid
~~~~

Cluster centres stand on a grid of 9 columns by 6 rows over the 293.76 x 185.76 um die, half a
pitch in from its edges. The pitch is 32.64 um in x and 30.96 um in y, so the centre of column i
and row j is at (16.32 + 32.64 i, 15.48 + 30.96 j) um, with i from 0 to 8 and j from 0 to 5.

A centre is dropped when it lies within 3 um of a macro's outline, or when no flop on an eligible
clock leaf (see Clock and scan) lies within 15 um of it, measured as the sum of the x and y
distances to the flop's origin. Such a centre stands in a macro channel, where the spare flops
would stretch a leaf net far. In the first insertion runs such clusters moved a leaf's other
sinks by up to 11 ps. The insertion fails when the remaining clusters hold more than 800 cells (1%
of the base's 80,076), which allows at most 38 clusters. In the release 1.5 build 33 of the 54
centres hold a cluster, with 693 cells and 66 flops.

The cells of a cluster are placed in the free sites nearest its centre. Fill is taken out first,
every other cell is locked while only the spares are legalised, and fill is put back after
routing. The insertion fails when any cell of the gated database has moved, changed its master or
gone.

Clock and scan
~~~~~~~~~~~~~~

The spare flops join the clock tree and the scan chains at insertion, so that a later change
touches neither. An eligible leaf is a leaf net of the ungated core_clk tree
(``clknet_leaf_<n>_core_clk``) that already clocks a flop and is not driven by a BUFx4, because
two more pins on a BUFx4 leaf moved its other sinks by 6.4 ps.

The clusters are taken in grid order, row 0 first and each row by column. For each cluster the
insertion picks the target flop, which is the flop nearest the cluster's first spare flop among
the flops of core chains 0 to 15 whose leaf is eligible and not yet taken by another cluster, and
whose chain holds at most 36 flops more than the shortest chain at that point. The two spare flops
are spliced into the target's chain just ahead of it: the net that fed the target's SI feeds spare
flop 0, whose QN feeds the SI of spare flop 1, whose QN feeds the target's SI. Both spare flops
take the target's clock leaf and scan enable net. Each leaf thus takes one cluster at most, the
two new scan links are within one leaf, and because each flop inverts from SI to QN the pair keeps
the chain's polarity. The insertion fails when a cluster finds no target or when the sixteen core
chains end more than 40 flops apart. In the release 1.5 build they hold 1,019 to 1,056 flops.

The insertion writes the new chain order, and the own checks of haboob_power and of every revision
built on it hold the routed chains to that order. The spare flops are shifted and read by the scan
shift check like every other flop. Each puts a clock pin of 0.46 fF at SS (0.54 fF at FF) on its
leaf, and the insertion reports the change of every other clock sink's arrival against the gated
database and against haboob_summary.

Routing and timing
~~~~~~~~~~~~~~~~~~

Only the nets whose pins changed are routed again (the scan net ahead of each target, the leaf and
the scan enable net), together with the three new nets of each cluster (tie, scan link and scan
output). The router may also move the wires of a neighbouring net to clear spacing, so the
insertion compares every net's wires with the start after routing and names in its report the
nets moved with no changed pin. Antenna violations are repaired in up to three passes. After extraction, setup and hold
must be met in func and shift at SS and FF, or the insertion fails.

A path built from spares must meet setup and hold with spares and routing alone, because a metal
change adds no cell. A spare flop sits on an ungated leaf, so where it feeds a register behind a
clock gate, whose clock arrives later, the short path may need the cluster's HB1xp67 or BUFx2.

Spare list and limits
~~~~~~~~~~~~~~~~~~~~~

The insertion writes the spare list, one line per spare with its cell name, master, kind, cluster
and place (x and y in um), and a list of the spare flops with the leaf, chain and flop that each
joined. Every spare carries the don't-touch attribute in the database. The timing rounds read the
spare list and hold every spare, used or free, as don't-touch, so no round sizes, swaps or removes
one. The spares are added cells, so they count together with the summary, the gates and the
timing rounds against the 4% limit of the base (3,203 cells).

The [frozen] table of haboob_power names the spares (``spare_*``) under except, with the reason,
beside the gates and the removed leaf buffers. That of haboob_metal keeps the base layers (the same
cells in the same places, fill included), the pins, the outline, the clock tree and the power
grid's own layers V7, M8, V8 and M9.

Metal change
------------

A metal change alters the function of a routed database that holds the spare cells by connecting
spares. No cell is added, removed, resized or moved, fill included, so the new revision differs from
the one it starts from only in metal and via layers, and every such revision keeps the base layers
of haboob_power. Release 1.5 makes the first, haboob_metal, which adds SEQUENCE to the terminator
(Haboob-SRE interface, section Collective summary). The 975 MHz and 1.05 GHz rounds then run on
haboob_metal's routed database.

.. list-table::
   :header-rows: 1
   :widths: 16 12 48 12 12

   * - level
     - core_clk
     - built as
     - SEQUENCE
     - delivered in 1.5
   * - haboob
     - 937.5 MHz
     - frozen base
     - no
     - no
   * - haboob_summary
     - 937.5 MHz
     - functional ECO on the base's routed database
     - no
     - no
   * - haboob_power
     - 937.5 MHz
     - macro clock gates, then spare cells, on haboob_summary's routed database
     - no
     - no
   * - haboob_metal
     - 937.5 MHz
     - metal change on haboob_power's routed database
     - yes
     - yes
   * - haboob_eco
     - 975 MHz
     - timing ECO round on haboob_metal's routed database
     - yes
     - yes
   * - haboob_fast
     - 1.05 GHz
     - timing ECO rounds on haboob_metal's routed database
     - yes
     - yes

Steps
~~~~~

A metal change takes these steps in order:

#. The function is written as a patch to the RTL in a folder of its own under ``eco/``, with the
   model and bench changes beside it. The build applies it after the patches of ``eco/summary``
   and ``eco/power`` to a copy (``build/metal`` for haboob_metal), and the copy's synthesis with the
   frozen script and constraints gives the reference netlist.
#. A script on the routed database that the change starts from (haboob_power's for haboob_metal)
   finds the registers and nets that the new logic reads and the gates whose inputs it replaces, by
   instance name and netlist structure, and stops where the structure is not the one expected. It
   takes spares of the chosen clusters, moves each input that it uses from the tie net to its new
   net, and moves the changed loads to the new drivers. A change takes only spares that no earlier
   change has used.
#. Only the nets whose pins changed are routed again. The router may also move the wires of a
   neighbouring net to clear spacing, so the script compares every net's wires with the start
   and names in its report the nets moved with no changed pin. Such nets stay in the metal and
   via layers and are timed like every other net. An antenna violation stops the change,
   because a diode would be a new cell. Every cell of the start, fill included, is compared by
   master, place and orientation, and the change stops when one was added, removed, resized or
   moved.
#. After extraction, setup and hold must be met in func and shift at SS and FF. The paths through
   the new nets are timed on their own in each mode and at each corner, and the worst slack into
   the new registers and into the other registers is reported apart. The slack of a pin would
   also cover old paths through the unchanged pins of a changed gate, so it is not used. The scan
   links from the new registers are reported as well, because their nets gain the new loads. A miss is fixed with spares and routing alone, by a spare nearer its loads, the
   cluster's HB1xp67 or BUFx2 in the path, or another route.
#. The routed netlist is proved equivalent to the reference netlist, register by register, with
   scan_en and scan_mode held low. A free spare flop has no partner in the reference netlist, so
   the checked copy leaves out each flop whose D is still on a tie net and joins its two scan
   links, and the check stops when such a flop drives anything other than an SI pin.
#. The GDS of the new revision is compared with that of its start by an XOR of every layer.
   Every layer that differs must be a routing metal or via layer (M2 to M9 or V1 to V9), and these
   layers are the mask list of the change. V0 and M1 lie inside the cells and under the rails'
   followpins, so they count as base layers. The sign-off's [frozen] table holds the base layers and the power grid's
   layers as well.
#. The timing rounds at 975 MHz and 1.05 GHz run on the new routed database as given in Speed
   grade at 1.05 GHz, with every spare held. Each is proved equivalent to the reference netlist
   and, with the scan ports compared, to the metal change's routed netlist.

The script writes the mapping of the change (each cell used, with its bit, function and master)
and the spares used and left in each cluster. haboob_metal has its own sign-off configuration with
the triply patched copy's design, bench and netlist, and the [frozen] table given in Spare cells.
Its chain listing and SCANDEF are written from its own database, and its chains keep the order of
haboob_power.

Sequence number
~~~~~~~~~~~~~~~

The patch in ``eco/metal`` adds the 8-bit register u_egress.summary_sequence to haboob_egress. The
egress's core reset clears it, and it advances by one in each cycle in which end_delay[2] is high,
which is the cycle in which a terminator is written to the store. The entry written with the
terminator takes ``{summary_sequence, summary_error, summary_runs}`` in bits 40:0 in place of
``{summary_error, summary_runs}``.

In haboob_power's netlist bits 40:33 of the written entry are lane 0's result bits 8:1 masked by
end_delay[2], because the summary keeps zero there. The script anchors the change at three places:

* end_delay[2]. The flop's QN carries its inverse. The repeaters behind QN give nets of both
  polarities, and for each polarity the net of the strongest repeater is taken, the one with fewer
  loads on a tie: e for end_delay[2] itself and e_n for its inverse. The flop's own QN is too weak
  for the new loads of e_n.
* The core reset r. It is the input of the NOR2 ahead of end_delay[2]'s D pin that is not
  end_delay[1]'s QN.
* The field bits. For bit 33 + i the QN of lane 0's result flop out_value[i + 1] carries the inverse
  of the result, v_n[i]. Apart from scan inputs it must have exactly two loads, each on a gate that
  takes v_n[i] and e in one OR group, which gives v_n[i] | e, the complement of the masked bit. One
  of these gates writes the eight store entries and the other feeds the output register's bypass,
  which loads a terminator straight from the write when the store is empty.

At each of the sixteen masked gates the v_n[i] pin moves to f_n[i], the complement of the new field
bit, and the e pin is tied low to the tie net of that bit's cluster. The store and the bypass then
both take the new field, so a terminator that passes an empty store carries SEQUENCE as well.

The count bit c[i] is kept true in its count flop, so that the flop's QN gives n[i] = !c[i]. The
carry is kept as its inverse u[i], with u[0] = e_n and u[i + 1] = u[i] | n[i]. The flop's D is !r &
!(n[i] xnor u[i]), which is !r & (c[i] ^ t[i]) with t[i] = !u[i], and the field's complement is
f_n[i] = (e & n[i]) | (e_n & v_n[i]). The new nets are named ``metal_sequence_<function>_<i>``.

.. list-table::
   :header-rows: 1
   :widths: 22 24 27 27

   * - net
     - function
     - bits 33, 35, 37, 39 (i even)
     - bits 34, 36, 38, 40 (i odd)
   * - n[i]
     - QN of the count flop
     - flop_0
     - flop_1
   * - sum
     - n[i] xnor u[i]
     - xnor2_0 on n[i] and u[i]
     - inv_0 gives t[i], then xor2_0 on n[i] and t[i]
   * - D of the count flop
     - !(r | sum)
     - nor2_0
     - nor2_1
   * - f_n[i]
     - (e & n[i]) | (e_n & v_n[i])
     - ao22_0
     - nand2_0 on e and n[i], nand2_1 on e_n and v_n[i], nand2_2 on both
   * - u[i + 1]
     - u[i] | n[i]
     - or2_0
     - nor2_2, then inv_1 (not for bit 40)

The four clusters nearest the mean place of the sixteen masked gates are used, measured from each
cluster's TIELOx1 as the sum of the x and y distances. Bits 33 and 34 take the nearest, bits 35
and 36 the next, then bits 37 and 38, and bits 39 and 40 the fourth. The change uses 14 spares in
each of the first three clusters and 12 in the fourth, 54 in all: 8 SDFHx1, 12 NAND2xp67,
11 NOR2xp67, 7 INVx1, and 4 each of XOR2xp5, XNOR2xp5, OR2x2 and AO22x1. The AND2x2, AO21x1,
OA21x2, BUFx2, HB1xp67 and TIEHIx1 of those clusters stay free, and so do one NOR2xp67 and one
INVx1 of the fourth.

The count flops sit on ungated leaves and the store entries behind clock gates, so the paths from
n[i] through the masked gates into the store were expected to be the shortest at FF. In
haboob_metal the shortest new path is the count flop's own loop instead, from n[i] through the
sum and clear gates back to D, and the tightest new setup path runs from e through the field's
select into the output register. The figures are in the record Findings of release 1.5.

Size parameter
--------------

PEERS sets the number of key queues, staging units and list entries. It may be 12 to 16 and is
planned at 16. The value banks, the lanes and the per-cycle throughput do not change with it.
The twelve-peer derivative haboob12 of release 1.6 is given in section Twelve-peer derivative.

.. admonition:: PEERS after the first synthesis

   PEERS stays 16. The exit criteria measure the sustained workload with 16 peers, and the
   memories of the requirements are sixteen key queues and eight value macros, 24 SRAMs. A trial
   synthesis with PEERS = 12 gave 60,644 cells (15,211 registers) against 69,462 cells (17,103
   registers) at 16 (first synthesis, commit f4a79aa), so twelve peers would not bring the block
   to the estimate either. The size table in the Units section gives each unit's cells against
   its estimate and the reason for the difference.

Twelve-peer derivative
----------------------

Release 1.6 adds haboob12, the block with PEERS = 12. Its RTL is the triply patched copy that
haboob_metal is built from (the patches of ``eco/summary``, ``eco/power`` and ``eco/metal``) with
the patch in ``derivative/haboob12``, which sets PEERS = 12 and changes nothing else. The collective
summary, SEQUENCE and the macro clock gates are therefore part of its RTL, and synthesis builds
them, where the 16-peer levels received them by changes on a routed database. The layout runs the
base's scripts and constraints on the derivative's own netlist, settings and build folder, and then
the spare stage of section Spare cells. haboob12_eco is the timing round at 975 MHz on haboob12's
routed database, run like the 975 MHz round of the 16-peer block and counted against haboob12's
own cells.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - level
     - core_clk
     - built as
   * - haboob12
     - 937.5 MHz
     - the derivative's RTL copy through the base's layout steps, then spare cells
   * - haboob12_eco
     - 975 MHz
     - timing ECO round on haboob12's routed database

The figures of this section come from the haboob12 build of the release 1.6 work, unless another
run is named. They are the flow's own figures, and the sign-off figures follow in the run record
of the derivative.

What PEERS changes
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - 16 peers
     - 12 peers
   * - key queues (fakeregfile_64x64), head staging units, credit windows
     - 16
     - 12
   * - select list entries and insert comparators
     - 16
     - 12
   * - staging mux into the select
     - 16:1
     - 12:1
   * - flops of the claimed, present and terminator maps
     - 3,072
     - 2,304
   * - macro clock gates
     - 40
     - 32
   * - value macros (fakeram_256x128), words used in each
     - 8, 256
     - 8, 192
   * - combine lanes
     - 16
     - 16
   * - port bits
     - 662
     - 662

The value banks, the lanes, egress, the cycle numbers of section Pipeline, the run latency and the
pop rate do not change. A value word's address is {peer, slot[5:2]}, so peers 0 to 11 use words 0
to 191 of each value macro, and words 192 to 255 are never written or read. The list fills with
twelve inserts, so by the rule of section Throughput the start-up S is about 16 cycles and a
collective reaches 0.75 pops per cycle from about 192 pops. This is an estimate, and the sustained
figure of the derivative's workload run follows in its run record. The select's critical path
keeps its shape with twelve comparators in place of sixteen. The ports keep their widths, and what
differs at the ports and registers, with the widths of the commit and snapshot handshakes, is
given in the Haboob-SRE interface, section Twelve-peer derivative.

Size
~~~~

The table compares the derivative with the triply patched 16-peer copy, both synthesized with every
module kept as a level of its own (``tools/unit_sizes.tcl``, release 1.6 work). Each count is the
module's own cells and registers over all its instances. Macros count in the last unit row.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - unit
     - 16 peers (cells, registers)
     - 12 peers (cells, registers)
     - change (cells, registers)
   * - ingress writer
     - 9,108, 3,681
     - 9,219, 3,677
     - +111, -4
   * - reorder state
     - 15,829, 3,292
     - 12,030, 2,472
     - -3,799, -820
   * - head staging
     - 7,326, 2,032
     - 5,414, 1,524
     - -1,912, -508
   * - select
     - 6,426, 1,353
     - 4,766, 1,029
     - -1,660, -324
   * - value read
     - 1,244, 335
     - 1,243, 335
     - -1, 0
   * - combine
     - 17,257, 1,744
     - 17,043, 1,744
     - -214, 0
   * - egress packer
     - 5,444, 2,759
     - 5,606, 2,759
     - +162, 0
   * - credit return
     - 1,221, 128
     - 931, 100
     - -290, -28
   * - register ring
     - 6,836, 1,795
     - 6,177, 1,603
     - -659, -192
   * - wrappers and top level, with the macros
     - 358, 14
     - 353, 14
     - -5, 0
   * - whole block
     - 71,049, 17,133
     - 62,782, 15,257
     - -8,267, -1,876

Each peer takes 469 registers: 205 in the reorder state (three 64-slot maps, two 6-bit pointers and
the stopped flag), 127 in its staging unit, 81 in the select, 48 in the register ring (its enable
and limit in the pending copy, the active configuration and both handshakes), 7 in the credit unit
and its key-queue write enable in the ingress. The changes of a few hundred cells in the ingress,
the lanes and egress, whose logic does not depend on PEERS, are the spread of synthesis. The flat
synthesis of the flow gives 61,090 cells, of which 20 are macros, and 15,257 registers, against
69,680 cells and 17,133 registers for the 16-peer copy, so the four peers removed take 12.3% of the
cells. The combine lanes stay the largest share.

Outline and macros
~~~~~~~~~~~~~~~~~~

The outline follows the rule of section RTL freeze on the derivative's own area. A first routed
build, with the core sized from the synthesized estimate (269.082 x 168.480 um), held 25,212 um2
of cells, taps and macros. With ROUTED_AREA_UM2 = 25212 in the derivative's layout settings, 54%
and 1.6:1 give a core of 273.294 x 170.640 um (aspect 1.602, on the site grid and whole 2.16 um
steps) and a die of 277.614 x 174.960 um, 48,571 um2. The derivative's die must stay within
50,500 um2. The 16-peer die is 293.76 x 185.76 um, 54,569 um2. The rebuilt derivative fills 54.0%
of its core (25,196 um2).

The macro script places the same rows by query. The twelve key queues stand along the north edge
in peer order as six mirrored pairs, with 18.99 um gaps between the pairs where the 16-peer block
has eight pairs and 8.81 um gaps. The pairs start at x = 27.16, 70.90, 114.64, 158.33, 202.07
and 245.75 um, and the row stands at y = 144.72 um. The eight value macros stand along the south
edge from x = 27.16 to 201.18 um, as in the 16-peer block. The block holds 20 macros against 24.

Pins
~~~~

The west and east edges keep the 16-peer order, with the credit return, the index, peer, slot and
control pins and then the values on the west edge, and egress on the east edge. The 313 west pins
stand about 0.54 um apart on the shorter edge, against 0.57 um. The north pins go into the gaps
between key-queue pairs. With five gaps for the seven groups of the 16-peer block, core_clk keeps
the middle gap to itself, above the select as at 16 peers, and on each side of it the two
neighbouring groups with the fewest pins share a gap. That joins scan_en, scan_mode and core_rst_n
with scan chains 4 to 7 on the west side, and the ring's inputs with its outputs on the east side.

.. list-table::
   :header-rows: 1
   :widths: 10 60 10 20

   * - gap
     - pins, west to east
     - count
     - x (um)
   * - 1
     - scan_in[3:0], scan_out[3:0]
     - 8
     - 53.53 to 69.28
   * - 2
     - scan_in[7:4], scan_out[7:4], scan_en, scan_mode, core_rst_n
     - 11
     - 96.92 to 113.34
   * - 3
     - core_clk
     - 1
     - 148.86
   * - 4
     - ring_clk, ring_rst_n, ring_in_valid, ring_in_data[7:0], ring_out_valid, ring_out_data[7:0],
       scan_in[16], scan_out[16]
     - 22
     - 183.95 to 201.18
   * - 5
     - scan_in[15:8], scan_out[15:8]
     - 16
     - 227.87 to 244.72

The derivative's layout settings set a port-buffer reach of 50 um. After the clock tree an input
whose nearest cell lies farther than that from its pin gets a BUFx2 just inside the pin, because
the hand-off timing model lumps a long input wire into the pin. A first build without it missed the
views check by 0.27 ps on scan_in[5] at FF (5.27 ps against the 5 ps allowed). In the haboob12 build
the setting buffers seven inputs: scan_in 2, 8, 9, 11, 12, 14 and 15.

Power grid, clock gates and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid is built by the same script, with its pitches taken from the 50 um bump pitch, on the bump
sites that fall on the derivative's die (Haboob-SRE integration notes, section Twelve-peer
derivative). The IR analysis takes its feed points from the derivative's own final DEF.

The macro clock gates are the wrapper's ICGx2, built by synthesis and placed by the layout, and the
tree builder drives each macro clock pin from a clock buffer of its own behind its gate. The ICGx5
that takes the place of a leaf buffer (section Macro clock gating) belongs to the 16-peer levels
alone.

The spare stage runs unchanged on the routed derivative. Its 9 x 6 grid spans the
277.614 x 174.960 um die at a pitch of 30.85 x 29.16 um. A centre needs an eligible flop within
15 um (section Spare cells, subsection Grid), so the count follows the placement. In the haboob12
build of release 1.6 a cluster of 21 cells stands at 22 of the 54 centres. These 462 spares stay under
the stage's limit of 800 and are 0.58% of the derivative's 79,070 placed instances (taps and
macros counted, fill left out). The 44 spare flops join the chains as in the 16-peer block, and
the sixteen core_clk chains then hold 911 to 919 flops.

The record sign-off runs of haboob12 and haboob12_eco (run record Twelve-peer derivative, section
Sign-off) give a worst static IR drop of 1.00% on VDD and 1.83% on VSS at 937.5 MHz, and 1.02% and
1.88% at 975 MHz. The workload draws 82.59 mW at TT at 937.5 MHz, 55.59 mW of it in the macros,
and 83.97 mW at 975 MHz. The macro figures rest on the power that Liberty and the specification
state for the SRAMs, so power and IR drop are estimates.

Timing
~~~~~~

In the same build the flow's timing after the spare stage gives a worst setup slack at SS of
+83.7 ps at 1,066.67 ps and +42.6 ps at 1,025.6 ps, and a worst hold slack of +9.8 ps at FF. The
975 MHz round of haboob12_eco found no failing endpoint and touched no cell, against its limit of
4% of 70,573 standard cells (2,822 cells), and SLVT stays at 4.72% of cells (3,334).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - record sign-off run
     - haboob12, 1.0667 ns
     - haboob12_eco, 1.0256 ns
   * - setup at SS, func
     - +95.6 ps
     - +54.5 ps
   * - setup at SS, shift
     - +275.7 ps
     - +275.7 ps
   * - hold at FF, func and shift
     - +7.2 ps
     - +7.2 ps

The worst setup path in func runs from u_value_read.lane_value[30] into lane 1's sum_raw[27], and
the worst hold path from scan_in[0] into the scan input of u_regs.counter[132]. Since the round
changed nothing, haboob12_eco has the same layout and differs only in its period.

Wide value memory derivative
----------------------------

Release 1.7 adds haboob_v256, the 16-peer block with each value bank in one fakeram7_256x256 macro,
256 bits wide, where the 16-peer levels hold a pair of fakeram_256x128. Its RTL is the triply
patched copy that haboob_metal is built from, with the patch in ``derivative/haboob_v256``, which
changes only the value memory and the macro list of the design description. As in haboob12, the
collective summary, SEQUENCE and the macro clock gates are part of its RTL and are built by
synthesis. The layout runs the base's scripts and constraints on the derivative's own netlist,
settings and build folder, and then the spare stage of section Spare cells. haboob_v256 is built and
signed off at 975 MHz only (``signoff/haboob_v256.toml``). It has no 937.5 MHz level and no timing
round.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - level
     - core_clk
     - built as
   * - haboob_v256
     - 975 MHz
     - the derivative's RTL copy through the base's layout steps, then spare cells

The specification's limits for haboob_v256 are those of the 16-peer block. The table gives those
that differ, and the die area, to which the outline below is held.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - limit
     - 16-peer block
     - haboob_v256
   * - core_clk period
     - 1.06667 ns, 1.02564 ns in haboob_eco
     - 1.02564 ns
   * - macro power for the IR analysis, value macro
     - 3.0 mW a fakeram_256x128
     - 6.0 mW a fakeram7_256x256
   * - die area
     - at most 54,600 um2
     - at most 54,600 um2
   * - workload power
     - no goal
     - at most 93.2 mW, the figure of haboob_eco

The figures of this section come from the haboob_v256 build of the release 1.7 work, unless another
run is named. They are the flow's own figures, and the sign-off figures follow in the run record of
haboob_v256.

What the memory change alters
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - item
     - triply patched 16-peer copy
     - haboob_v256
   * - value macro, size
     - fakeram_256x128, 16.72 x 84.0 um
     - fakeram7_256x256, 33.25 x 84.0 um
   * - value macros, area
     - 8, 11,236 um2
     - 4, 11,172 um2
   * - haboob_value_ram instances a bank
     - 2 (g_bank[b].u_low, g_bank[b].u_high), 128 bits each
     - 1 (g_bank[b].u_ram), 256 bits
   * - signal pins a value macro, pitch on its pin edge
     - 267, 0.288 um
     - 523, 0.144 um
   * - macro clock gates (key queues, value macros)
     - 40 (32, 8)
     - 36 (32, 4)
   * - macros in all
     - 24
     - 20

The wrapper haboob_value_ram takes the whole value word and holds one macro and its own clock gate
(u_gate, enable ce, test enable scan_en). haboob_value_read instantiates one wrapper a bank as
g_bank[b].u_ram, so the macro is u_value_read.g_bank[b].u_ram.u_ram. Value i of a slot sits in bits
16i + 15 down to 16i of the macro word. The bank's ce, we and address logic, the rule that the pop's
read wins and the queued write waits (wq_ready = ~read_bank), the bank select register bank_2 and
the bank mux are those of the 16-peer block, and so are a slot's bank and address (section Value
banks and write queues). The two macros of a pair always shared their enable, write enable and
address, so the wide macro acts as the pair did, and a bank still serves one read or one write in
each cycle. Bank conflicts, the write queues, the cycle numbers of section Pipeline and the pop
rate do not change.

The wide macro has all 523 signal pins on its west edge in M4, 0.144 um apart within each group,
which is every third M4 track where the narrow macro uses every sixth. From south to north they are
rd_out[0] to rd_out[255] (y 0.048 to 36.8 um within the macro), wd_in, addr_in, we_in, ce_in and clk
(y 83.7 um), with about 3 um between the groups. The macro obstructs M1 to M4 over its whole area.
Its Liberty view equals that of fakeram_256x128 except for the width and the area (2,751.883
against 1,375.941), so it has the same arcs, the same 1.345 pJ on each clock edge and the same
leakage. One access of the wide macro is therefore charged what one access of one narrow macro is
charged, half of what a pair costs, while the data pins are charged by the pin as before. These are
the kit's generated views and no real 256-bit macro, so every power figure that rests on them is an
estimate.

Size
~~~~

The table compares the derivative with the triply patched 16-peer copy, both synthesized with every
module kept as a level of its own (``tools/unit_sizes.tcl``, release 1.7 work). Each count is the
module's own cells and registers over all its instances. Macros count in the last unit row.

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - unit
     - triply patched copy (cells, registers)
     - haboob_v256 (cells, registers)
     - change (cells, registers)
   * - ingress writer
     - 9,108, 3,681
     - 9,196, 3,681
     - +88, 0
   * - reorder state
     - 15,829, 3,292
     - 15,848, 3,292
     - +19, 0
   * - head staging
     - 7,326, 2,032
     - 7,017, 2,032
     - -309, 0
   * - select
     - 6,426, 1,353
     - 6,450, 1,353
     - +24, 0
   * - value read
     - 1,244, 335
     - 1,243, 335
     - -1, 0
   * - combine
     - 17,257, 1,744
     - 17,061, 1,744
     - -196, 0
   * - egress packer
     - 5,444, 2,759
     - 5,309, 2,759
     - -135, 0
   * - credit return
     - 1,221, 128
     - 1,220, 128
     - -1, 0
   * - register ring
     - 6,836, 1,795
     - 6,843, 1,795
     - +7, 0
   * - wrappers and top level, with the macros
     - 358, 14
     - 338, 14
     - -20, 0
   * - whole block
     - 71,049, 17,133
     - 70,525, 17,133
     - -524, 0

The derivative has four macros and four clock gates fewer, and the same registers. The bank mux
is the same 256-bit AND-OR of four words in both, so the value read keeps its size. The other
changes, of up to a few hundred cells in units whose RTL is the same, are the spread of synthesis.
The flat synthesis of the flow gives 69,475 cells, of which 20 are macros (16 key queues and 4 value
macros), and 17,133 registers, against 69,680 cells and 17,133 registers for the 16-peer copy.

Outline and macros
~~~~~~~~~~~~~~~~~~

The outline follows the rule of section RTL freeze on the derivative's own area. The first routed
build, with the core sized from the synthesized estimate (49,100 um2), held 27,507 um2 of cells, taps
and macros (56.02%, layout report of its 6_final). With ROUTED_AREA_UM2 = 27507 in the derivative's
layout settings, 54% gives a core of 50,939 um2. At 1.6:1 its width is 285.5 um, 285.498 um on the
site grid, and its height 178.4 um, rounded to 179.280 um (83 steps of 2.16 um). The core is
therefore 285.498 x 179.280 um (aspect 1.592) and 51,184 um2, and with the 2.16 um margin the die is
289.818 x 183.600 um, 53,211 um2, within the 54,600 um2 of the limit. The 16-peer die is
293.76 x 185.76 um, 54,569 um2. The release build of the derivative fills 53.91% of its core with
the spare cells (27,592 um2, layout report of the own checks). The macros take 14,917 um2 against
14,981.

The macro script places the south row by query. The four wide macros stand in R0, pins to the west,
at the core's south edge from x = 27.16 um, the end of the 25 um west band, with 12 um between
them. Each pin edge thus faces a space of its own. Bank 0 faces the west band, where the write
queues that drive its wd_in stand, and banks 1 to 3 face 12 um channels. The macros stand at
x = 27.16, 72.41, 117.67 and 162.92 um, and the row ends at 196.17 um, where the 16-peer row of four
pairs ends at 201.18 um. A 12 um channel has about 770 vertical tracks on M3, M5 and M7 for the 523
pins on one side of it, where a 10 um channel of the 16-peer block has about 640 tracks for about 530
pins from both sides.

The sixteen key queues stand along the north edge in peer order as eight mirrored pairs, at
y = 153.36 um with 8.25 um gaps between the pairs (8.81 um in the 16-peer block). The pin script is
unchanged. The west and east edges keep their order, with the 313 west pins about 0.57 um apart, and
the north pins keep their seven gaps, with core_clk alone in the middle gap at x = 154.96 um. The
middle band between the value row and the key row is 67.2 um high, and the lanes have 91.5 um of
core width east of the value row.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid is built by the same script, with its pitches taken from the 50 um bump pitch, on the bump
sites that fall on the derivative's die (Haboob-SRE integration notes, section Wide value memory
derivative). They are 24 VDD and 15 VSS sites, as on the 16-peer die. The IR analysis feeds each rail
at the M9 straps under its bumps, 630 points for VDD and 405 for VSS, which ``make haboob_v256-bumps``
writes into ``signoff/haboob_v256_bumps.toml`` from the derivative's own final DEF.

The macro grid lays M5 straps 0.312 um wide every 1.35 um over every macro and joins them to its M4
supply rails and, through M6 and M7, to the M8 straps. Over each wide macro this gives 24 VDD and 25
VSS straps, where a narrow macro of the routed 16-peer base has 11 to 13 a net.

The specification charges each wide macro 6.0 mW for the IR analysis, the power of the pair that it
replaces on almost the same area (2,793 against 2 x 1,404 um2), and each key queue 1.5 mW. The
sign-off adds these to the macros' own Liberty power. The macros are thus charged 48 mW in all, as
in the 16-peer block, and each strap over a wide macro carries about what a strap over a narrow
macro carries. The Liberty part falls, because a bank has one clock pin and one leakage in place of
two. With a value bank accessed in about two cycles in five (section Macro clock gating, subsection
Power), a gated clock pin of a value macro takes about 2.62 x 0.4 = 1.05 mW at 975 MHz, so the four
pins that are gone save about 4.2 mW and the leakage about 0.5 mW. The workload should therefore draw
about 4.7 mW less than haboob_eco's 93.2 mW, an estimate that rests on the generated views. The
sign-off (record run of release 1.7.1, run record of haboob_v256) gives 88.58 mW on the workload
and a worst static IR drop of 1.23% on VDD and 2.34% on VSS, against the limit of 3% a rail. The
goal of 93.2 mW is met partly on the kit's generated view of the wide macro, which charges one
access what one narrow macro's access costs, so the figure is an estimate.

Timing
~~~~~~

The value read keeps the cycles of section Pipeline. In cycle 1 the registered pop record selects
the bank and drives its ce, we and address, and ce also enables the bank's clock gate. In cycle 2
the macro's read data passes the bank mux, an AND-OR of the four banks' words under the registered
one-hot bank_2, into the 256 lane_value registers of u_value_read, which feed the sixteen lanes.
At 1,025.6 ps a path has 993.6 ps after the setup uncertainty. The macro gives rd_out 218 ps after
its clock in the typical-only view, 240 ps with the 1.10 late derate that the constraints give every
fakeram and fakeregfile cell, which leaves about 750 ps for the wire, the mux, the 5% derate on
them and the register's setup.

All 256 read bits of a bank now leave one 36.8 um stretch at the south end of one macro's west edge,
in lane order from south to north, where a 16-peer bank splits them between the two macros of a pair
across one channel. The four pin edges stand at x = 27.16 to 162.92 um, so the four inputs of each
mux bit lie up to 136 um apart, and the lanes stand east of the row and above it. The read nets end
at the bank mux and the lane value registers, which the placer put between x = 45.9 and 248.3 um.
On the routed derivative after the spare stage (its second build, before the port buffers of its
release build), bank 0's 256 read nets are 38.4 to 107.6 um long, bank 3's 47.9 to 86.6 um, and
those of banks 1 and 2 at most 63.0 and 28.0 um. With the flow's extraction the worst read path of
each bank keeps 410.7, 420.3, 311.2 and 305.0 ps of setup slack at SS (banks 0 to 3). The macros obstruct only M1 to M4,
so read wires may cross them on M5 to M7, where M5 is shared with the macro grid's straps. The view
gives rd_out a fixed delay whatever its load, and only its output slew grows, so the timing of the
long read wires rests on their own RC and is an estimate.

The macro clock gates are the wrapper's ICGx2, built by synthesis and placed by the layout, and the
tree builder drives each of the 36 macro clock pins from a clock buffer of its own behind its gate,
as in haboob12. The ICGx5 of section Macro clock gating belongs to the 16-peer levels alone.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - flow's timing after the spare stage
     - 1,025.6 ps
     - 1,066.67 ps
   * - setup at SS, func
     - +33.1 ps
     - +74.7 ps
   * - setup at SS, shift
     - +90.7 ps
     -
   * - hold at FF, func and shift
     - +8.6 ps
     - +8.6 ps

The figures at 1,066.67 ps are those of the routed derivative before the spare stage, and show the
margin at the base clock, although no level is signed off there. SLVT takes 5.80% of the standard
cells (4,685 of 80,750) against the cap of 32%. The sign-off gives setup +42.7 ps at SS and
hold +8.5 ps at FF (record run of haboob_v256), and the worst setup path is named in its run record.

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

As on haboob12, inputs whose first cell lies more than 50 um from the pin get a BUFx2 at the pin
after the clock tree (PORT_BUFFER_REACH_UM = 50). Without it, the second build's hand-off model
missed the block's timing at scan_in[5] by 6.41 ps at SS against the 5 ps that the views check
allows (design review, DR-66). The release build buffers 13 inputs.

The scan chains are those of section Scan. Chains 0 to 15 hold the 16,360 core_clk flops, 1,022 or
1,023 each, and chain 16 the ring domain's 767 flops. The spare stage runs unchanged on the routed
derivative. Its 9 x 6 grid spans the 289.818 x 183.600 um die at a pitch of 32.20 x 30.60 um, and a
cluster of 21 cells stands at 34 of the 54 centres. These 714 spare cells stay under the stage's
limit of 800 and are 0.88% of the derivative's 80,750 standard cells (taps and fill left out). No cell
of the routed derivative moved. The 68 spare flops join the chains as in the 16-peer block, and the
sixteen core_clk chains then hold 1,022 to 1,033 flops, within the 40 flops that the stage allows
between them. Every other clock sink moved by at most 5.6 ps at SS. The chain listing and SCANDEF are
written from the derivative's own database.

Verification
~~~~~~~~~~~~

The patch changes no model, bench or case file. ``make haboob_v256-cases-check`` fails unless the
copy's cases, reference model and bench equal those of the triply patched copy, so the twelve bench
runs, the cases and the expected results are those of haboob_metal. The bench runs on the copy's RTL
and on its netlists with the behavioural model ``tb/models/fakeram7_256x256.v``, which is the narrow
model at 256 bits: an edge with ce_in and we_in high writes the word, an edge with ce_in high and
we_in low reads it, and rd_out holds at every other edge. ``make check-latency-haboob_v256`` measures
the run latency on the RTL with the pop probe. The workload gives 784 pops per 1,000
cycles against the 750 required (record run of haboob_v256).

Equivalence treats the 20 macros as boxes and compares them at their pins alone. The routed netlist,
with its scan chains, repair cells and spares, is proved equivalent to the derivative's synthesized
netlist register by register with scan_en and scan_mode held low (``make equiv-haboob_v256``). This
proves that every macro pin is driven and loaded as synthesis left it, but nothing about what a
macro does. What the macro does, the width and bit order of the value word through the wrapper and
the bank's read and write in each cycle rest on the model and on the bench. A word written and read
through the same permutation of its bits passes both. Against the copy's RTL, the placed netlist
(``make haboob_v256-equiv``) and the routed netlist (``make equiv-haboob_v256_rtl``) are proved
equivalent with registers free and the synthesis stages as hints, as the base's placed netlist is,
and the sign-off's own checks compare the synthesized netlist with the RTL.

RTL freeze
----------

The RTL is frozen at commit 18ba1ae, the last change to ``rtl/``. A later RTL change needs a reason
from a report, a review or a failing test, and is named in the run records.

The outline is frozen with it, from the first routed base (whole sign-off run of commit 1e2beb0,
layout report of the own checks). That base holds 89,432 placed cells with 13,006 um2 of cell
area, and cells, taps and macros take 28,271 um2. At 54% and 1.6:1 this gives a core of
289.44 x 181.44 um (aspect 1.595, on the site grid and whole 2.16 um steps) and a die of
293.76 x 185.76 um. The flow sizes the core from that area (the layout setting ROUTED_AREA_UM2),
and the rebuilt base fills 53.7% of it.

Verification and sign-off
-------------------------

The reference model, written in Python with binary32 arithmetic, gives the expected union for each
collective and writes the test cases, whose format is given in the Reference model, section Case
files. The self-checking testbench is written from this specification and the Haboob-SRE
interface by an engineer other than the RTL's author. The slot, present-map and credit protocol
between the transport, the ingress writer, head staging and the value read is checked in Murphi
by ``make model`` outside CI. Every bench run starts with the power-up sequence of the Haboob-SRE
interface, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - bench run
     - covers
   * - test=workload
     - 16 peers, long collectives, a quarter of pops extend a run, the transport two collectives
       ahead as in service. Prints ``FIGURE pops_per_kcycle N``, the sustained rate over the whole
       stream from the first result of the first collective to the last result of the last,
       boundaries and start-ups included (at least 750), ``FIGURE pops_per_kcycle_collective N``
       within collectives beside it, and the start-up cost, and gives the activity for power.
   * - test=distinct
     - all keys distinct with out_ready high, about 1,000 pops per 1,000 cycles after start-up and
       no egress stall
   * - test=backpressure
     - random out_ready, slots out of order within the window, bank conflicts, and runs that wait
       on out_ready next to runs that don't for the latency measurement below
   * - test=terminators
     - empty peers, all peers empty, one-element peers, back-to-back collectives with early
       elements, a peer's last three keys popped in consecutive cycles, several short collectives
       in one window
   * - test=config
     - enables and limits changed, commits swept over 50 cycles either side of a collective's last
       pop (for a change of the peer set only at points where the collective before the one it is
       meant for has started), COMMIT_COUNT and the active configuration read back, the transport
       model's credit bound, and the credit message order: between two collectives, limits set to
       the windows, one more credit for peer k, then one more for every peer with room, whose
       messages must follow round robin from the peer after k, one a cycle
   * - test=fp
     - binary32 and BF16 corner cases
   * - test=errors
     - non-increasing indices, peers from PEERS up, slots outside the window, duplicate slots
   * - test=ring
     - frames to this node and beyond, malformed bursts, ring reset at each byte position,
       counter reads under traffic
   * - test=core_reset
     - core reset alone in mid-traffic at minimum length, an access in the first allowed cycle
   * - test=ring_reset
     - ring reset alone in mid-traffic and mid-frame at minimum length
   * - test=both_resets
     - both resets together at the power-up minimum and overlapping, from random states and in each
       cycle of a commit and a snapshot handshake
   * - test=random
     - random collectives, configurations and backpressure (seed 7)

Run latency. The requirement bounds the cycles from a run's last pop to the egress beat that
carries its sum at 8, without egress backpressure (a bank conflict delays only a waiting ingress
write, never the pop's read, so it exempts nothing here). A pop is not visible at the ports, so the
bench takes it from a probe, ``tb/haboob_probe.sv``, bound by module name into the select
(``haboob_select``): each edge at which ``pop_go`` is high with ``list_equal[0]`` low ends a run,
and each edge with ``end_go`` high ends a collective. Records leave egress in the order of these
pops. For every run the bench counts the edges from the pop to the beat, and fails when that
exceeds 8 unless out_ready was low at some edge from the pop to the beat, or the beat came in the
edge after a beat that waited (it queued behind that one). Each bench run prints the number of
runs timed and waited, and ``FIGURE run_latency_cycles N``, the worst timed. The sign-off's bench
may not reach inside the design, so it runs without the probe and prints that the latency was not
measured; ``make check-latency`` runs all twelve bench runs on the RTL in the simulator with the
probe bound in and fails when a run fails, the probe is missing or no run was timed, first on the
frozen RTL, then on the doubly patched copy of haboob_power and last on the triply patched copy
that the delivered revisions are built from. The gate-level and mutation runs are flat and have
no select module, so the latency is measured on the RTL alone.

Sign-off is the ``signoff`` command with ``signoff/haboob.toml`` for the base revision,
``signoff/haboob_summary.toml`` for the functional ECO of the collective summary,
``signoff/haboob_power.toml`` for the macro clock gating and the spare cells,
``signoff/haboob_metal.toml`` for the metal change, ``signoff/haboob_eco.toml`` for the ECO
revision and ``signoff/haboob_fast.toml`` for the speed grade. All six include the same locked
limits. haboob_summary takes the patched copy's design, bench and netlist, haboob_power those of
the doubly patched copy, and the last three those of the triply patched copy. haboob_summary has a
[frozen] table against the base's routed database that names its new registers, haboob_power one
against haboob_summary's that names the gates, the macros, the removed leaf buffers and the
spares, haboob_metal one against haboob_power's that keeps the base layers (section Spare cells),
and the two timing revisions have one against haboob_metal's routed database and their own period
goals.

Each revision's hand-off views are checked against its routed database by ``make views-check``.
The timing model must agree with the block's own timing within 5 ps at the SS and FF corners on
every input's setup and hold time, every output's earliest and latest clock to output, and each
clock's earliest and latest tree latency. Both sides are timed with propagated clocks, no source
latency or uncertainty, no driving cell and the constraints' 4 fF on every output, and the model
takes the constraints' derates on its delay arcs. The 5 ps cover the interpolation of the model's
tables between their index points, which is the only difference expected between a model written
from the routed database and that database, and stay well below the 32 ps of setup uncertainty
that a core_clk path carries. The abstract must have the DEF's outline, pin names, pin layers, shapes and sides, obstruct
every shape of the routed layers, and hold the supply pins on M9 at every bump site of the
Haboob-SRE integration notes, section Supply.
