Reference model
===============

The reference model (``model/haboob_model.py``) computes what the engine sends at egress for
each collective. It works at the level of whole collectives and has no notion of cycles, slots,
credits, banks or the register ring. Its inputs are the active configuration and the stream of
every active peer, and its output is the union stream that ends with one terminator. It is plain
Python 3.11 with numpy, and every addition is done in numpy's binary32 type so that rounding and
subnormals follow IEEE 754 exactly.

Select
------

A stream is a list of elements (a 32-bit index and sixteen BF16 values) that ends with exactly
one terminator. The model keeps one head per active peer and repeats the following step until
every head is a terminator:

#. The head with the smallest key (terminator bit, index, peer) is popped, and the peer's next
   element becomes its head.
#. The pop ends its run unless the smallest of the other heads, taken before the popped peer's
   replacement, has the same index and is not a terminator.
#. The popped values enter the run's accumulators. When the pop ends the run, one output element
   is written with the rounded sums and the index of that last pop.

The collective then ends with one output terminator. With no active peer nothing is popped and
nothing is sent. Disabled peers have no stream, and a stream for an inactive peer is refused.

A peer whose indices do not increase is a protocol error, counted at each pop whose peer's next
element is not a terminator and has an index less than or equal to the popped index. The element
is still merged by the rule above. Because the run decision looks only at the other heads, the
popped peer's smaller replacement can join the open run. For streams 0: (5, 3), 1: (1, 5, 9) and
2: (3, 5, 7) the pops are 1, 3, 5 (peer 0), 3 (peer 0), 5, 5, 7, 9. The outputs are indices
1, 3, 3, 5, 7 and 9, where the second 3 holds the sum of both values of peer 0, and one protocol
error is counted.

Combine
-------

Each of the sixteen lanes sums its value position over the run, in pop order, so the lowest peer
comes first within a run of equal indices.

* A BF16 value is widened exactly to binary32 (the value in bits 31:16, zeros below).
* The first element of a run loads the accumulator without an addition, so a lone -0 stays -0.
* Each later element is added in binary32, round to nearest even, with subnormals kept.
* Any NaN result, including +inf plus -inf, is replaced by 0x7FC00000.
* At the end of the run the sum is rounded once to BF16, nearest even. A sum that rounds past the
  largest finite value gives infinity, and a NaN gives 0x7FC0.

The helpers ``bf16_to_f32``, ``f32_to_bf16``, ``f32_add``, ``float_to_bf16`` and ``bf16_value``
give the same operations on single values.

Counters
--------

The model counts the following for each collective, and ``Engine`` adds them up over a case.

=================  ==================  =====================================================
model counter      register            counts
=================  ==================  =====================================================
elements           CNT_ELEMENTS        elements of the active streams, terminators included
pops               CNT_POPS            pops, terminators excluded
runs               CNT_RUNS            run results written to egress
collectives        CNT_COLLECTIVES     collective ends
protocol_errors    CNT_PROTOCOL        pops whose peer's next index does not increase
=================  ==================  =====================================================

The elements counter assumes that nothing is dropped. Stall, bank conflict and drop counters
depend on timing and are left to the testbench.

Collective summary
------------------

The revisions of release 1.3 are verified with the model as patched by the functional ECO of the
Haboob-SRE specification, section Collective summary by functional ECO. The patched model ends
each collective with a terminator that carries the summary of the Haboob-SRE interface, section
Collective summary. Bits 31:0 hold the collective's runs counter modulo 2^32, and bit 32 is 1 when
its protocol_errors counter is above zero. All other bits are zero, so a collective whose peers
all sent a terminator alone still ends with an all-zero terminator. The type 4 record of a case
file holds this word in bits 287:0. The model has no notion of resets, so the testbench accounts
for a core reset itself. The patched generator adds to errors a step back at a collective's first
pop and one at its second last pop (whose smaller key is then the last pop), with a collective of
lone terminators after every collective. It adds to config nine short collectives of peer 11
alone, which the testbench sends back to back.

Case files
----------

The testbench reads its data from ``tests/cases/NAME.hex`` with ``$readmemh``. Every line is one
296-bit record written as 74 hexadecimal digits, most significant first. The files hold nothing
but records.

=========  ===========================================================================
bits       contents
=========  ===========================================================================
295:292    record type
291:288    peer (types 1 and 2, zero otherwise)
287:0      element for types 1 and 3, configuration for type 5, the summary for type 4 in
           the patched copy, zero otherwise
=========  ===========================================================================

An element has its index in bits 31:0 and BF16 value i in bits 32+16i+15 down to 32+16i.

======  =====================================================================================
type    record
======  =====================================================================================
1       input element of the given peer
2       input terminator of the given peer
3       expected output element
4       expected output terminator, which closes the collective
5       configuration: enable mask in bits 15:0, limit of peer p in bits 16+7p+6 down to 16+7p
15      end of the case
======  =====================================================================================

A collective is an optional configuration record, then its input records, then its expected
outputs ending with one type 4 record. The configuration is the active configuration for that
collective and the ones after it until the next type 5 record. Before the first one the reset
configuration holds (all peers enabled, limit 64). The testbench must commit it so that it is
applied at the collective boundary before the collective's first element is fetched. Every active
peer's inputs end with exactly one terminator, and disabled peers have no inputs. Within one peer
the inputs are in stream order. Across peers they follow the pop order loosely (each record is
moved by up to eight positions at random), and a peer's terminator comes shortly after its last
element, so a testbench that sends them in file order keeps every peer supplied. The testbench
may also reorder them across peers or send later collectives early, as long as each peer's order
is kept.

Cases
-----

``python3 model/gen_cases.py`` writes every case from fixed seeds and prints the table below. The
files are committed together with the generator. ``python3 -m pytest model`` checks the arithmetic
and the select rule on hand-worked vectors, checks that every committed file is exactly what the
generator writes, and replays each file through the model.

=============  =======  ======  ===========  =====  =====  ===============
case           records  kB      collectives  pops   runs   protocol errors
=============  =======  ======  ===========  =====  =====  ===============
workload       7,822    587     3            4,440  3,330  0
distinct       4,018    301     1            2,000  2,000  0
backpressure   1,806    135     2            1,404  367    0
terminators    2,475    186     12           1,147  1,123  0
config         3,189    239     12           1,815  1,183  0
fp             1,652    124     2            1,448  169    0
errors         987      74      5            562    339    15
random         3,959    297     12           2,823  985    0
=============  =======  ======  ===========  =====  =====  ===============

The cases contain the following data.

workload
   Three collectives of 1,480 pops from all sixteen peers, in which exactly a quarter of the pops
   extend a run (runs of one to four peers). Values are gradient-like, normally distributed with
   a scale between 1e-4 and 10 per lane, and one value in ten is zero. At one pop per cycle the
   list fill of about 16 cycles is about 1% of a collective.

distinct
   One collective of 2,000 pops whose indices are all distinct across the peers.

backpressure
   Two collectives of about 700 pops with runs of one to sixteen peers, so that run ends and long
   runs alternate while the testbench varies out_ready.

terminators
   One peer empty, every peer empty, a peer with one element, six short collectives back to back
   (zero to three elements per peer, some with every peer empty), a peer whose only three keys are
   the smallest of the collective, a peer whose last three keys pop one after another in the
   middle of a collective, and one run that holds all sixteen peers.

config
   Twelve collectives with configuration records: peer 3 disabled, peers 3 and 9 disabled, both
   enabled again, every limit lowered to 8, limits of 1 to 4, limits raised back to 64, mixed
   limits of 16 to 64, peers 12 to 15 disabled, peer 6 alone with limit 5, peer 14 added with
   limit 1, and the reset configuration again.

fp
   One collective of corner vectors, one vector per lane, grouped into runs by their length. It
   contains the finding DR-05 of the design review (0x0081 plus 0x8080 gives 0x0001), single
   subnormal runs, cancellation into the subnormal range, ties to even, overflow to infinity in
   the addition and in the final rounding, NaN inputs with other payloads, +inf plus -inf,
   signed zeros, order-dependent sums and 32 runs of eight to sixteen values whose magnitudes
   range from 1e-30 to 1e30. A second collective holds 160 runs of random length with many
   subnormals, values near overflow, infinities and NaNs.

errors
   A repeated index, a step back inside a run (the example above), a step back below keys that
   have already been popped, a step back just before the terminator, and a collective in which
   four peers each step back three times.

random
   Twelve collectives of random size (some with every peer empty), random enable masks and limits
   of 1 to 64 on about half of them, runs of one to sixteen peers, and a few special values.

Peers numbered PEERS or above, slots outside the window, duplicate slots, out_ready patterns,
commit timing and resets are stimulus of the testbench and are not part of the case files.
