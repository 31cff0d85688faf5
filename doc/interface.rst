Haboob-SRE interface
====================

The engine takes sixteen peer streams from the transport, returns credits to it as reorder slots
free, and sends the union stream to egress, all on core_clk. A register ring on ring_clk carries
the configuration and the counters. Every output comes straight from a flop with no logic between
flop and pin, and every port register is ungated. The transport inputs land in flops with no
logic before them.

Release 1.4 gates the macro clocks inside the block, and release 1.5 adds spare cells and makes a
metal change on them (Haboob-SRE specification, sections Macro clock gating, Spare cells and Metal
change). The ports, their budgets, the transfer rules and every cycle count below are those of
release 1.3. The one change seen at the ports is SEQUENCE, which haboob_metal, haboob_eco and
haboob_fast send in bits 40:33 of each terminator where earlier releases sent zero (section
Collective summary).

Ports
-----

Budgets are the outside share of the period, counted from the mean clock arrival at the block's
registers. Figures in parentheses are at 1.0667 ns and 1.0256 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 10 8 12 50

   * - name
     - direction
     - width
     - clock
     - budget
   * - core_clk
     - in
     - 1
     -
     - 1.0667 ns, 1.0256 ns in the ECO revision, 10 ns in shift
   * - ring_clk
     - in
     - 1
     -
     - 5.0 ns, 10 ns in shift
   * - core_rst_n
     - in
     - 1
     - asynchronous
     - active low, synchronised in the core domain
   * - ring_rst_n
     - in
     - 1
     - asynchronous
     - active low, synchronised in the ring domain
   * - in_valid
     - in
     - 1
     - core_clk
     - input delay 65% (693 / 667 ps)
   * - in_data
     - in
     - 288
     - core_clk
     - input delay 65%
   * - in_peer
     - in
     - 4
     - core_clk
     - input delay 65%
   * - in_slot
     - in
     - 6
     - core_clk
     - input delay 65%
   * - in_last
     - in
     - 1
     - core_clk
     - input delay 65%
   * - in_ready
     - out
     - 1
     - core_clk
     - output delay 65% (693 / 667 ps)
   * - cr_valid
     - out
     - 1
     - core_clk
     - output delay 65%
   * - cr_peer
     - out
     - 4
     - core_clk
     - output delay 65%
   * - cr_count
     - out
     - 7
     - core_clk
     - output delay 65%
   * - out_valid
     - out
     - 1
     - core_clk
     - output delay 40% (427 / 410 ps)
   * - out_data
     - out
     - 288
     - core_clk
     - output delay 40%
   * - out_last
     - out
     - 1
     - core_clk
     - output delay 40%
   * - out_ready
     - in
     - 1
     - core_clk
     - input delay 40% (427 / 410 ps)
   * - ring_in_valid
     - in
     - 1
     - ring_clk
     - input delay 50% (2,500 ps)
   * - ring_in_data
     - in
     - 8
     - ring_clk
     - input delay 50%
   * - ring_out_valid
     - out
     - 1
     - ring_clk
     - output delay 50% (2,500 ps)
   * - ring_out_data
     - out
     - 8
     - ring_clk
     - output delay 50%
   * - scan_en
     - in
     - 1
     -
     - 50% of the clock in both modes
   * - scan_mode
     - in
     - 1
     -
     - 50% of the clock in both modes, held low in func and high in shift
   * - scan_in
     - in
     - 17
     - chain 16 ring_clk, others core_clk
     - 50% of the clock in both modes
   * - scan_out
     - out
     - 17
     - chain 16 ring_clk, others core_clk
     - 50% of the clock in both modes

Minimum input delays are zero, and the hold uncertainty is 10 ps. The setup budgets inside the
block are derived in the Haboob-SRE specification, section Port budgets.

Elements and terminators
------------------------

An element is 288 bits. Bits 31:0 hold the index, and bits 32+16i+15 down to 32+16i hold BF16
value i (i from 0 to 15). in_slot is the element's sequence number modulo 64 within its peer.
A peer's elements may arrive in any slot order within its credit window, and its stream order is
slot order. Sequence numbers run on across collectives and restart at 0 only after a core reset.

A terminator has in_last high. in_data is ignored, but the terminator takes a slot and a credit
like an element. In each collective every active peer sends its elements in strictly increasing
index order and then exactly one terminator, so an empty stream is a terminator alone.

Transfers
---------

An ingress transfer completes at each rising edge of core_clk at which in_valid and in_ready are
both high. in_ready does not depend on in_valid in the same cycle, and the transport may raise or
drop in_valid in any cycle. in_peer values of PEERS and above are dropped and counted.

A credit message is one cycle with cr_valid high. It has no ready, and messages may come in
consecutive cycles. cr_count is 1 to 64 and cr_peer names the peer.

Egress uses the same rule as ingress. Once out_valid is high, out_valid, out_data and out_last
hold until a rising edge at which out_ready is high, except that a core reset drops out_valid
(see Resets). Each run gives one element, with the index of the run's last pop in bits 31:0 and
the sixteen sums rounded as given in the Reference model, section Combine. Every pop of a run has
the same index unless a protocol error let a smaller index join it. Runs leave in pop order, which
is ascending index order for correct streams. After the last run of a collective one terminator
is sent with out_last high. It carries the collective's summary (see Collective summary) in the
revisions of release 1.3 and later, and out_data zero in the frozen base of release 1.2 and
earlier. A collective with no active peer sends nothing, not even a terminator. Without bank conflicts or egress backpressure a run's element is presented
with out_valid at most 8 cycles after the run's last pop (7 in this design).

The order of pops and the end of each run follow the Reference model, section Select. A pop takes
the smallest head by (terminator, index, peer), and it ends its run unless the smallest of the
other live heads, taken before the popped peer's replacement, has the same index and is not a
terminator. A popped peer whose next key is a real index not above the popped one counts a
protocol error, and its element is still merged by the same rule.

Collective summary
------------------

The terminator of each collective tells the consumer how many runs the collective sent, whether a
protocol error was counted in it and how many terminators came before it, so that the stream can be
checked without the ring's counters. RUNS and ERROR are sent by haboob_summary, haboob_power,
haboob_metal, haboob_eco and haboob_fast, and SEQUENCE by haboob_metal, haboob_eco and haboob_fast.
haboob_summary and haboob_power send bits 40:33 as zero, and the frozen base haboob sends out_data
zero.

.. list-table::
   :header-rows: 1

   * - out_data bits
     - field
     - content
   * - 31:0
     - RUNS
     - run elements that egress took for this collective, modulo 2^32
   * - 32
     - ERROR
     - 1 when at least one protocol error was counted for this collective
   * - 40:33
     - SEQUENCE
     - terminators written to the egress store since the last core reset and before this one,
       modulo 256
   * - 287:41
     -
     - zero

A run element and a protocol error belong to the collective of the pop or insert that made them.
Run elements pass egress in pop order and the end record follows the last pop of its collective,
so RUNS counts the run elements written to the egress store after the previous terminator and
before this one, and it equals the rise of CNT_RUNS over the same span. A collective whose peers
all sent a terminator alone has RUNS zero. ERROR is 1 when CNT_PROTOCOL rose for a pop or a
missing-head insert of this collective, and a protocol error found at a collective's first or last
pop counts like any other.

SEQUENCE counts terminators. The first terminator written after a core reset carries 0 and each
later one carries one more than the terminator before it, 0 following 255. A collective with no
active peer sends no terminator and is not counted. Run elements are not changed by SEQUENCE and
carry their values in bits 287:32 as before.

All three fields are fixed in the cycle in which the terminator is written to the egress store, six
cycles after the select cycle of its end record. Egress backpressure therefore delays the
terminator but never changes it, and run elements of the next collective that are written while
the terminator waits are counted in the next summary. A core reset clears the store, the run count,
the error flag and the terminator count, so the terminator of a collective that the reset
interrupts is never sent, and the first summary after the reset counts only pops after it. The port
hold that precedes the reset by one cycle drops out_valid, so a terminator on out_data then is not
taken either. A record taken at the port at edge E1 + 2 of a core reset (see Resets) or earlier
leaves with the fields it was written with, and every record still in egress after that edge is
lost with the store. Every terminator taken after edge E1 + 2 was therefore written after that
reset, and the first of them carries SEQUENCE 0. A ring reset changes none of the fields.

Terminators leave egress in the order in which they are written, and between two core resets none
is dropped. At the port each terminator therefore carries one more than the terminator before it,
modulo 256, unless a core reset came between them, and then it carries 0. A core reset just after
a terminator with 255 reads as a wrap.

Where terminators can be lost beyond the port, a consumer that reads SEQUENCE s and then s' cannot
tell the two causes apart from SEQUENCE alone. Either (s' - s - 1) mod 256 terminators were lost,
or a core reset came between them and s' terminators after it were lost, in both cases give or
take a multiple of 256. The ring's counters, which a core reset clears, tell the two apart.

Credits
-------

Per peer p the core keeps held[p], the credits that the transport holds (0 to 64), and
occupied[p], the slots accepted and not yet freed (0 to 64). The effective limit L is limit[p]
when the peer is enabled in the active configuration and 0 otherwise.

* Whenever L - held[p] - occupied[p] is above zero the peer has that difference pending.
  One message per cycle goes to one peer with credits pending, with cr_count equal to its
  difference, and held[p] rises by cr_count at the same edge. The peer is chosen round robin: the
  first peer with credits pending after the peer of the last message, in ascending peer order
  with peer 0 after peer 15. After a core reset the search starts at peer 0. A peer with credits
  pending is therefore served before any other peer is served twice: at most 15 messages pass it.
  No message is sent while the core's port hold is active, and
  neither the hold nor a cycle without a message moves the round-robin position.
* An accept lowers held[p] by one and raises occupied[p] by one.
* A free lowers occupied[p] by one. The pop record frees a popped slot, and a collective end
  frees every live peer's terminator slot.

A lowered limit therefore holds returns back until held plus occupied is below the new limit.
An enabled peer with limit 0 is granted no credit, so a collective that needs more of its slots
than it holds never ends.
After a core reset held and occupied are zero, so every enabled peer is granted its limit, one
peer per cycle.

An element for peer p below PEERS with slot s is accepted when ((s - free_ptr[p]) mod 64) is less
than held[p] + occupied[p] and slot s is not claimed, where free_ptr[p] is the oldest slot not yet
freed. Enable plays no part in acceptance. A disabled peer's accepted elements wait in its buffer
until a collective in which it is active fetches them. Any other element is dropped and counted
in CNT_DROPPED (peer of PEERS or above, slot outside the window, slot already claimed), and a drop
leaves held unchanged. The values compared are those before the edge at which the element is
checked.

Register ring
-------------

The ring carries frames of exactly six consecutive valid bytes, and frames are separated by at
least one idle cycle (ring_in_valid low).

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - byte
     - contents
   * - B0
     - command, with bit 7 done, bit 6 write (1) or read (0) and bits 5:0 the hop count
   * - B1
     - register address
   * - B2 to B5
     - data, least significant byte first (B2 holds bits 7:0)

Bytes leave on ring_out one ring_clk cycle after they arrive. A node counts bytes from the last
idle cycle. For a frame with done low and hop count zero the node executes the access and sets
done. A read replaces B2 to B5 by the register's value, latched when B1 is decoded. A write is
executed at the idle cycle after B5, so a burst longer than six bytes writes nothing. For a frame
with done low and a hop count above zero the node forwards it with the count less one, and frames
with done high pass unchanged. A burst that is not six bytes long changes no register. It is
still forwarded, possibly with its hop count, done bit or data bytes changed, and the next node
drops it too. After its reset ends a node ignores ring_in and holds ring_out_valid low until it
has sampled an idle cycle at edge R1 + 3 or later (R1 as in section Resets). Unknown addresses
read 0. Writes to them or to read-only registers are ignored, and the frame is still marked done.

Registers
---------

Addresses are 8 bits and data 32 bits. Configuration registers hold the pending copy in the ring
domain. Registers marked snapshot are ring-domain copies of core state. A read returns core state
at most 16 ring cycles older than the ring_clk edge that decodes B1.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 16 44

   * - addr
     - name
     - access
     - reset
     - meaning
   * - 0x00
     - ID
     - RO
     - 0x48425331
     - block identifier
   * - 0x01
     - PEER_ENABLE
     - RW
     - (1 << PEERS) - 1
     - pending enables, bits from PEERS up read 0 and ignore writes
   * - 0x02
     - COMMIT
     - WO, RO
     - 0
     - a write with any data commits the pending copy. Bit 0 reads 1 from the COMMIT write
       until its handshake with the core completes, and 0 while a received commit waits in the
       core to be applied
   * - 0x03
     - COMMIT_COUNT
     - RO
     - 0
     - commits applied by the core (snapshot)
   * - 0x04
     - ACTIVE_ENABLE
     - RO
     - 0 until the first snapshot
     - active enables (snapshot)
   * - 0x10 + p
     - CREDIT_LIMIT[p]
     - RW
     - 64
     - pending limit of peer p in bits 6:0, bits 31:7 read 0. A written value above 64, compared
       over all 32 data bits, is stored as 64.
   * - 0x20 + p
     - ACTIVE_LIMIT[p]
     - RO
     - 0 until the first snapshot
     - active limit of peer p in bits 6:0, bits 31:7 read 0 (snapshot)
   * - 0x30
     - CNT_ELEMENTS
     - RO
     - 0
     - elements accepted, terminators included
   * - 0x31
     - CNT_POPS
     - RO
     - 0
     - pops, terminators excluded
   * - 0x32
     - CNT_RUNS
     - RO
     - 0
     - run results written to egress
   * - 0x33
     - CNT_COLLECTIVES
     - RO
     - 0
     - collective end records (a collective with no active peer has none)
   * - 0x34
     - CNT_HEAD_STALLS
     - RO
     - 0
     - cycles in which the list is not empty and a live peer has no list entry
   * - 0x35
     - CNT_EGRESS_STALLS
     - RO
     - 0
     - cycles in which every live peer has a list entry, no run wait is pending (the cycle after
       a pop that continues its run), entry 0 would end a run or the collective, and no egress
       credit is left
   * - 0x36
     - CNT_BANK_CONFLICTS
     - RO
     - 0
     - cycles in which a pop's value read takes a bank whose write queue holds a write, which
       then waits. There is one read per cycle, so at most one is counted per cycle.
   * - 0x37
     - CNT_DROPPED
     - RO
     - 0
     - elements and terminators dropped
   * - 0x38
     - CNT_PROTOCOL
     - RO
     - 0
     - protocol errors (non-increasing index)

Counters are 32 bits wide, wrap, live in the core domain and are cleared by a core reset. The pop,
stall, bank conflict, drop and protocol events are registered before they are counted, so these
counters change one core cycle after the event.

After a ring reset the snapshot registers (the counters, COMMIT_COUNT, ACTIVE_ENABLE and
ACTIVE_LIMIT) read 0 until the first snapshot copy, which lands within about six ring cycles of the
first ring_clk edge that samples ring_rst_n high. A counter read can therefore appear to go back
across a ring reset.

Commit
------

A COMMIT write sends the pending enables and limits to the core by handshake. The handshake
carries its own held copy, so register writes during it change only the pending copy. A COMMIT
written while one is in flight starts when the first handshake completes and carries the pending
copy of that moment. Further COMMIT writes while one waits are merged into it.

A commit that the core has received waits there until it is applied. It is applied at the first
edge at which it is waiting and either the collective's end record frees the terminators (the
boundary) or the core is idle. The core is idle when no peer has fetched a key since the last
boundary or reset. A fetch in the same cycle counts as started, so a commit never applies at the
edge of a collective's first fetch. A commit that reaches the core while another waits replaces
it. Each applied commit adds one to COMMIT_COUNT, so the count can advance once for several
COMMIT writes.
Grants for a newly enabled peer or a raised limit follow the credit rule from the edge at which
the commit is applied. A commit that changes the enables must never be applied while the next
collective's first keys are being fetched. The transport rule on COMMIT_COUNT ensures this,
because no element of a collective with a changed peer set is sent before its commit has been
applied.

Resets
------

Let E1 be the first rising edge of a domain's clock that samples its reset pin low, and R1 the
first that samples it high again. The pin must stay low for at least two rising edges of its own
clock (R1 no earlier than E1 + 2), and that clock must run throughout. Nothing else is needed to
clear the domain's pipelines and handshakes when that domain is reset alone. The core ports are
shown below, and the ring is alike with ring_clk and ring_out_valid.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - edge
     - effect
   * - E1 + 2
     - in_ready, cr_valid and out_valid are low after this edge
   * - E1 + 3
     - the logic holds its reset state after this edge
   * - R1 + 3
     - first normal update of the logic, and port registers may rise after this edge
   * - R1 + 4
     - the first transfer can complete

No port transfer completes from edge E1 + 3 to edge R1 + 3. An element on egress is lost when its
out_valid is dropped by the reset. With scan_mode high the pins act on the logic and the port
registers directly.

When both resets are asserted together, power-up included, core_rst_n must stay low until ring_clk
has had at least five rising edges after ring_rst_n fell, and for at least two core_clk edges.
The ring domain's handshake flops are unknown until the ring reset has acted, and the core
synchronises commit_req, so a core released earlier can take an unknown commit request and load
an unknown configuration.

A reset of one domain alone leaves the other domain running.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - state
     - core reset alone
     - ring reset alone
   * - active enables and limits
     - all PEERS enabled, limit 64
     - kept
   * - counters, COMMIT_COUNT
     - cleared
     - kept, copied to the ring at the next snapshot
   * - credits, reorder state, list, FIFOs
     - cleared, elements in flight are lost
     - kept, traffic goes on
   * - pending enables and limits
     - kept
     - all PEERS enabled, limit 64
   * - snapshot registers
     - kept until the first snapshot after the reset, which lands within 10 ring cycles of R1,
       brings the cleared values
     - read 0 until the first snapshot copy (see Registers)
   * - frames on the ring
     - pass as before
     - cut, the node waits for an idle cycle (see Register ring)
   * - commit in flight
     - applied after the reset unless the ring had seen it acknowledged, so possibly twice
     - applied whole or not at all, as COMMIT_COUNT shows

After a reset of either domain alone, software must write the whole configuration again and commit
it before the next collective. ACTIVE_ENABLE and ACTIVE_LIMIT show what the core runs with.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - pop read and queued write on one bank
     - The read wins. The write waits, is counted in CNT_BANK_CONFLICTS for each cycle that it
       waits, and its slot becomes present only when it is done.
   * - duplicate of a claimed slot
     - Dropped and counted in CNT_DROPPED. This covers a duplicate whose original is still in the
       write queue.
   * - duplicate of a freed slot
     - Cannot be told from the element of the next lap and is accepted if it lies in the window,
       which corrupts the stream. The transport must never send a duplicate.
   * - commit against a collective boundary
     - A commit that is waiting in the core during the cycle of the end record applies at that
       boundary. A later one applies at once while the core is idle, and otherwise at the next
       boundary. A commit whose first waiting cycle is that of the next collective's first fetch
       is therefore held until that collective ends.
   * - counter read against a snapshot update
     - The 32-bit value is latched when B1 is decoded, so all four bytes come from one snapshot.
   * - ring write against a commit handshake in flight
     - The write changes only the pending copy. A second COMMIT waits for the first to complete.
   * - ingress accept, free and credit message on one peer in one cycle
     - All take effect at one edge, so held falls by one and rises by cr_count, occupied is
       unchanged and free_ptr advances. The order is free. An element for the slot being freed is
       still claimed at its check and is dropped.
   * - refill fetch and ingress write to one key queue
     - They use separate ports and both proceed. They never address one slot in the same cycle,
       because a slot is fetched only after the edge at which its key was written.

Transport rules
---------------

The transport must keep these rules, and the testbench's transport model checks them.

* Send an element only against a credit held for its peer, so that the credits it holds plus the
  peer's elements buffered in the engine never exceed 64.
* Never send a duplicate slot.
* Send every active peer's stream in strictly increasing index order by slot with exactly one
  terminator per collective.
* Clear every credit and sequence number for this engine with a core reset, and restart each
  peer at slot 0 after it.
* Write a COMMIT that changes the peer set only once the collective before the one it is meant
  for has started (its first union element has left egress, or later), and hold back every element
  of the collective it is meant for until COMMIT_COUNT has advanced past the value read before the
  COMMIT. With no peer active, such a COMMIT may be written at once, and it applies at once. A
  commit that reaches an idle core applies to the next collective to start, so a commit written
  before the previous collective has started could land on that one instead. The protocol model
  check found this case.
* Write a COMMIT that changes the peer set only after every earlier COMMIT has been applied. A
  COMMIT that changes only limits may be written at any time.
* Send nothing for a disabled peer. Credits that it holds stay held, so a later enable grants
  only the limit less the credits held and the slots occupied.

Twelve-peer derivative
----------------------

haboob12 and haboob12_eco have PEERS = 12 (Haboob-SRE specification, section Twelve-peer
derivative). Their ports, budgets, transfers, collective summary, ring frames, commit rule and
resets are those given above, and every rule above that names PEERS holds with PEERS = 12. The
differences that this leaves are given below.

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - port
     - 16 peers
     - 12 peers
   * - in_peer
     - 0 to 15 can be accepted
     - 0 to 11 can be accepted, 12 to 15 are dropped and counted
   * - cr_peer
     - 0 to 15 with cr_valid high
     - 0 to 11 with cr_valid high

An element or terminator with in_peer 12 to 15 is dropped at the head of the ingress FIFO like any
other drop. It takes no slot and no credit, writes no key or value, leaves every held and occupied
count unchanged and adds one to CNT_DROPPED. Such a terminator ends no stream. in_ready does not
depend on in_peer, and in_peer keeps its four bits.

Credit messages name peers 0 to 11. The round robin takes peer 0 after peer 11, so at most 11
messages pass a peer with credits pending, and after a core reset the twelve enabled peers are
granted their limits in twelve consecutive cycles. cr_peer is loaded only with a message and has no
reset. While cr_valid is low it holds the peer of the last message, and before the first message
after power-up it can hold any value, 12 to 15 included, so cr_peer must be read only with cr_valid
high.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - addr
     - name
     - at 12 peers
   * - 0x00
     - ID
     - 0x48425331, the same as at 16 peers
   * - 0x01
     - PEER_ENABLE
     - reset 0x00000FFF. Bits 11:0 are the pending enables, and bits 31:12 read 0 and ignore
       writes.
   * - 0x04
     - ACTIVE_ENABLE
     - bits 11:0 are the active enables, and bits 31:12 read 0
   * - 0x10 to 0x1B
     - CREDIT_LIMIT[0] to [11]
     - as above
   * - 0x1C to 0x1F
     - none
     - read 0 and ignore writes, and the frame is still marked done
   * - 0x20 to 0x2B
     - ACTIVE_LIMIT[0] to [11]
     - as above
   * - 0x2C to 0x2F
     - none
     - read 0

The ID register does not tell the two blocks apart. After a ring reset PEER_ENABLE reads
0x00000FFF on haboob12 and 0x0000FFFF on the 16-peer block, and a write of 0xFFFFFFFF reads back
with only the bits of existing peers set. A core reset alone makes all twelve peers active with
limit 64, and a ring reset alone sets the same pending copy.

The commit and snapshot handshakes carry fields sized by PEERS. They keep their timing and their
rules, and the snapshot lands as often as at 16 peers. Bit positions are those of the handshake
data.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - handshake
     - bits at 16 peers
     - bits at 12 peers
     - layout at 12 peers
   * - commit
     - 128
     - 96
     - enable of peer p in bit p (11:0), limit of peer p in bits 12 + 7p + 6 down to 12 + 7p
       (95:12)
   * - snapshot
     - 448
     - 416
     - counter i (register 0x30 + i, i from 0 to 8) in bits 32i + 31 down to 32i (287:0),
       COMMIT_COUNT in 319:288, enable of peer p in bit 320 + p (331:320), limit of peer p in
       bits 332 + 7p + 6 down to 332 + 7p (415:332)

At 16 peers the snapshot holds the enables in bits 335:320 and the limits from bit 336 up, and the
commit holds the limits from bit 16 up.

Wide value memory derivative
----------------------------

haboob_v256 is the 16-peer block with one 256-bit value macro a bank (Haboob-SRE specification,
section Wide value memory derivative). Nothing changes at its ports or in its registers. Its ports,
their widths and budgets, the transfers, the collective summary with SEQUENCE, the ring frames, the
register map with its reset values, the commit and snapshot handshakes (128 and 448 bits), the
resets and the scan ports are those given above for 16 peers, and every rule above that names
PEERS holds with PEERS = 16. in_data and out_data keep their 288 bits, in_peer and cr_peer carry
peers 0 to 15, and PEER_ENABLE reads 0x0000FFFF after a ring reset.

The value memory is internal. A slot's values still go to bank slot[1:0] at address
{peer, slot[5:2]}, and a bank still serves one read or one write in each cycle with the pop's read
first, so the outcomes of section Where requests meet, CNT_BANK_CONFLICTS, in_ready, the credit
messages and the run latency are those of the 16-peer block. At its ports haboob_v256 behaves as
haboob_eco does, and like haboob_eco it is timed at a core_clk period of 1.0256 ns (975 MHz), at
which its port budgets apply.
