Protocol model
==============

The slot, present-map, terminator-map and credit protocol between the transport, the ingress
writer, head staging and the value read decides the order of the link, so it is model-checked in
Murphi before its RTL is written. Two models cover it. ``models/haboob_messages.m`` holds the
messages between the transport and the engine, and ``models/haboob_pipeline.m`` holds the path from
the ingress write to the free, cycle by cycle. Both run at the smallest size at which requests
collide: 2 peers, 4 slots standing for 64, and a credit limit of at most 4, so the credit window
wraps around the whole buffer. Index values are not modelled. The select may pop any live head
that is not a terminator, which covers every index order.

``make model`` builds both verifiers in ``build/model/`` with 4 threads and fails on any error, on
a violated liveness property and on a run past five minutes. It runs outside CI.

Message model
-------------

The transport takes a credit, gives the next sequence slot to the next element of its stream (a
key or the terminator) and may send its assigned slots in any order. It may run ahead into the
next collective as far as its credits reach, and a stream may be a terminator alone. The engine
follows the Haboob-SRE interface, sections Credits and Commit, and the specification's reorder
state. A credit message carries limit minus held minus occupied whenever that is above zero,
acceptance looks at the window and the claimed map only, and the reorder state keeps claimed,
present and terminator maps. A key's value write completes at any later step. Software commits a
limit change at any time and a change of the peer set between the transport's collectives, at
most twice in a run, and every configuration keeps at least one peer enabled.

An element that the engine does not expect is an error: a slot that is claimed or outside the
window, a fetched slot of another collective, and a merge out of stream order. Every slot carries
the collective and stream position of its element for these checks.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - held + occupied never exceeds the slots, a grant never takes held + occupied above the
       effective limit, the transport's credits plus its unsent slots equal held, occupied equals
       the claimed slots, no element is sent to a claimed slot
   * - data
     - every key is merged once, in stream order, into its own collective, and the collective ends
       on the terminator that follows the last key
   * - order
     - no slot of the next collective is fetched during the current one
   * - deadlock
     - from every reachable state the last collective can still end (liveness)

Sizes: 2 peers, 4 slots, limits 1 to 4, staging of 3, 2 collectives, at most 1 key per stream,
2 commits. A first run with 2 keys per stream and 3 collectives was stopped after 31 minutes at
211 million states, and 1 key with 3 collectives had not finished after 2 minutes, so the model
was cut to these sizes. Runs with more than one key per stream are left to the pipeline model.

Pipeline model
--------------

One rule firing is one core_clk cycle. In each cycle the transport may offer one element, and the
select stalls, pops a key or ends the collective. Then, from the registered state of the cycle:

- the pop record of the previous pop reads its value bank and frees its slot, and an end record
  frees every live peer's terminator slot and clears the stopped flags
- each bank completes the head of its 2-entry write queue unless the pop record reads that bank,
  and the completed write sets the slot's present bit
- each peer issues a key queue read when the slot at its fetch pointer is present, it is not
  stopped and staged keys plus reads in flight are fewer than 3, and the read lands in staging
  one cycle later (refill latency 3 from the pop)
- a fetched slot whose terminator bit is set in the terminator map stops the peer
- an accepted key joins the write queue of bank slot modulo 2, and an element is offered only
  when that queue has room at the start of the cycle

Sizes: 2 peers, 4 slots, 2 banks (so the peers collide on both), 3 collectives, at most 3 keys
per stream, both peers enabled. The checks are a value read only after its write, no free of a
free slot, frees in slot order, no write to a free slot, staged slots always present, no fetch
of a slot of the next collective (DR-04), and liveness as above.

What is left out
----------------

- index values, equal-key runs, the run wait and the egress credit (a stall may happen in any cycle)
- the combine lanes and egress
- core and ring resets, the ring and the commit handshake timing (a commit reaches the core at any
  step)
- dropped elements, duplicates and peers of PEERS and above (a transport that follows the rules
  never causes them, so any drop is an error)
- configuration changes in the pipeline model, and the 4-entry ingress FIFO and landing register
  (an accepted element is written in its own cycle)
- the credit message delay (the transport holds the credit in the step that grants it, and in the
  pipeline model a freed slot returns its credit in the cycle of the free, earlier than the RTL)
- more than 2 peers. With 16 peers the reads can keep one bank busy for many cycles, which the
  2-bank model cannot show. It only delays the writes, because a peer whose next slot waits for
  its write runs out of heads and the select then stops popping.

Decisions
---------

These rules were needed to make the models pass and must stand in the specification.

1. A commit that reaches the core while it is idle applies to the next collective to start, and
   that may be a collective whose elements the transport has already sent. A change of the peer
   set is therefore committed only after the out_last of the previous collective has left egress,
   and the transport sends nothing of the next collective until COMMIT_COUNT has advanced. A
   commit that only changes limits may be made at any time. The Haboob-SRE interface, section
   Transport rules, allows the commit earlier, once the previous collective has started, because
   the core is not idle from that collective's first fetch to its end. The model does not cover
   that earlier point.
2. The transport sends nothing for a disabled peer. Credits that it holds stay held, so a
   re-enable grants only the limit minus held minus occupied.
3. The stopped flag is set when the read of a slot whose terminator-map bit is set is issued, not
   when the terminator bit returns from the key queue.
4. A slot is freed by the pop record in the cycle that issues its value read. Its credit leaves
   no earlier, so the next write of that slot always follows the read.
5. in_ready counts the bank write queue as it stands at the start of the cycle, before that
   cycle's write completes.
6. Frees are in slot order. A pop frees the peer's free pointer, and an end record frees one
   terminator of each live peer.

Results
-------

The runs were made with ``make model`` (rumur 2025.02.02, 4 threads, the verifier compiled with
``cc -std=c11 -O2 -mcx16``).

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - rules fired
     - time
   * - haboob_messages
     - no error
     - 2,084,251
     - 11,127,224
     - 68 s
   * - haboob_pipeline
     - no error
     - 377,676
     - 1,983,572
     - 19 s

Each model was also run once with a rule broken on purpose. The broken copies are kept in
``build/model/`` only.

.. list-table::
   :header-rows: 1

   * - copy
     - broken rule
     - result
     - states
   * - messages_old_credit
     - the earlier credit rule: limit - held - occupied granted after reset and at a commit that
       raises or enables, plus a pending count of freed slots
     - write of out-of-range value into held (8 credits for 4 slots)
     - 18,944
   * - messages_nodrain
     - a peer-set change committed as soon as the transport has sent its previous collective
     - key of another collective staged
     - 4,624
   * - pipeline_term_pointer
     - one terminator pointer per peer instead of the terminator map
     - key of the next collective staged
     - 1,196

Bench cases
-----------

Each counterexample is a case for the testbench (run ``+test=config`` for the first two and
``+test=terminators`` for the third). Peers are numbered as in the trace.

Commit at idle (decision 1)
  Both peers enabled, limit 64. Commit peer 1 disabled and let it apply while the engine is idle.
  Peer 0 takes its credits and prepares its collective 0 stream, a terminator alone in slot 0,
  but does not send it yet. Commit peer 1 enabled. Peer 1 sends its collective 1 terminator in
  slot 0. With the second commit issued before the out_last of collective 0, it applies at once
  and peer 1's terminator is fetched into collective 0 before peer 0's terminator arrives. The
  case must follow decision 1: peer 0 sends its terminator, the case waits for the out_last of
  collective 0 before the second commit and for COMMIT_COUNT before peer 1 sends. Collective 0
  then ends with peer 0 alone, collective 1 with both peers, and the dropped counter stays zero.

Disable and re-enable with credits outstanding
  Disable peer 1 and commit while the engine is idle, before peer 1 takes its credits, then
  enable it and commit again. Both peers send a collective that is a terminator alone, and the
  collective ends. The earlier rule grants peer 1 its limit at the re-enable and then also
  returns the reset grant and the freed slot, 8 credits for 4 slots (at full size, more than 64).
  The transport model must assert held plus buffered never above the limit after each credit
  message.

Terminators back to back (DR-04)
  The select does not pop during the case. Cycle by cycle:

  1. peer 0 key, slot 0, collective 0
  2. peer 0 key, slot 1
  3. peer 0 terminator, slot 2
  4. peer 0 key, slot 3, collective 1
  5. peer 1 key, slot 0, collective 0
  6. peer 1 terminator, slot 1
  7. peer 1 terminator, slot 2, collective 1 (an empty stream)
  8. no transfer
  9. no transfer

  With one terminator pointer, the terminator of cycle 7 overwrites the pointer before the fetch
  of peer 1 reaches slot 1, and the read of slot 2 is issued in cycle 9. With the terminator map,
  peer 1 stops after slot 1. Collective 0 must end with the keys of slots 0 and 1 of peer 0 and
  slot 0 of peer 1, and collective 1 with peer 0's slot 3 key and an empty stream of peer 1.
