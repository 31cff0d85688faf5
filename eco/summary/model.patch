diff --git a/model/gen_cases.py b/model/gen_cases.py
index 3cd526b..df1a4a5 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -225,6 +225,24 @@ def config():
         lengths = [rng.choice([1, 1, 1, 2, 3]) for _ in range(runs)]
         lengths = [min(n, len(active)) for n in lengths]
         case.add(streams_from_runs(rng, active, random_indices(rng, runs), lengths, gradient_values), setting)
+
+    # peer 11 alone, short collectives with and without protocol errors in turn, so that the
+    # testbench can send them back to back
+    alone = Config(1 << 11, limits())
+    groups = [
+        (1, 2, 3),
+        (5, 3, 8),
+        (10, 11, 12),
+        (20, 21, 22, 16),
+        (),
+        (30, 31, 29),
+        (40,),
+        (50, 45),
+        (60, 61),
+    ]
+    for position, indices in enumerate(groups):
+        streams = {11: [Element(i, gradient_values(rng)) for i in indices] + [TERMINATOR]}
+        case.add(streams, alone if position == 0 else None)
     return case
 
 
@@ -311,27 +329,33 @@ def errors():
     def stream(*indices):
         return [Element(i, gradient_values(rng)) for i in indices] + [TERMINATOR]
 
+    # every peer sends its terminator alone after each collective, so that an error flag
+    # carried into the next collective shows
+    def add(streams):
+        case.add(streams)
+        case.add({p: [TERMINATOR] for p in ALL_PEERS})
+
     # index repeated by peer 2
     streams = {p: stream(10 + p, 100 + p) for p in ALL_PEERS}
     streams[2] = stream(10, 20, 20, 30)
     streams[5] = stream(20, 25)
-    case.add(streams)
+    add(streams)
 
     # peer 0 steps back inside a run
     streams = {p: stream(1000 + p) for p in ALL_PEERS}
     streams[0] = stream(5, 3)
     streams[1] = stream(5)
-    case.add(streams)
+    add(streams)
 
     # peer 4 steps back below keys already popped
     streams = {p: stream(60 + p, 70 + p, 200 + p) for p in ALL_PEERS}
     streams[4] = stream(100, 50, 150)
-    case.add(streams)
+    add(streams)
 
     # a step back just before the terminator
     streams = {p: stream(300, 400) for p in ALL_PEERS}
     streams[8] = stream(300, 400, 350)
-    case.add(streams)
+    add(streams)
 
     # random steps back on a few peers
     streams = streams_from_runs(rng, ALL_PEERS, random_indices(rng, 240, 0, 4096),
@@ -342,7 +366,18 @@ def errors():
             spot = rng.randrange(1, len(body))
             body[spot] = Element(max(0, body[spot - 1].index - rng.randint(0, 40)), body[spot].values)
         streams[peer] = body + [TERMINATOR]
-    case.add(streams)
+    add(streams)
+
+    # peer 3 steps back at the first pop of the collective
+    streams = {p: stream(100 + p, 200 + p) for p in ALL_PEERS}
+    streams[3] = stream(50, 40, 300)
+    add(streams)
+
+    # one peer steps back at the second last pop, so its smaller key is the last pop
+    for peer in (12, 0, 7, 15):
+        streams = {p: stream(10 + p) for p in ALL_PEERS}
+        streams[peer] = stream(10 + peer, 900, 800)
+        add(streams)
     return case
 
 
diff --git a/model/haboob_model.py b/model/haboob_model.py
index 0e78ec4..2599a14 100644
--- a/model/haboob_model.py
+++ b/model/haboob_model.py
@@ -83,6 +83,12 @@ class Element:
 TERMINATOR = Element(last=True)
 
 
+# the output terminator carries RUNS in bits 31:0 and ERROR in bit 32
+
+def summary(runs, error):
+    return Element(runs & INDEX_MASK, (int(error),) + (0,) * (LANES - 1), last=True)
+
+
 @dataclass(frozen=True)
 class Config:
     enable: int = (1 << PEERS) - 1
@@ -175,7 +181,7 @@ def merge(config, streams, peers=PEERS):
             counters.runs += 1
             accumulator = None
 
-    result.outputs.append(TERMINATOR)
+    result.outputs.append(summary(counters.runs, counters.protocol_errors > 0))
     counters.collectives = 1
     return result
 
@@ -205,10 +211,8 @@ def pack_element(element):
 
 
 def unpack_element(word, last=False):
-    if last:
-        return TERMINATOR
     values = tuple((word >> (32 + 16 * lane)) & 0xFFFF for lane in range(LANES))
-    return Element(word & INDEX_MASK, values)
+    return Element(word & INDEX_MASK, values, last)
 
 
 def pack_config(config):
@@ -239,7 +243,7 @@ def case_records(collectives):
                 lines.append(record(RECORD_INPUT, peer, pack_element(element)))
         for element in outputs:
             if element.last:
-                lines.append(record(RECORD_OUTPUT_TERMINATOR))
+                lines.append(record(RECORD_OUTPUT_TERMINATOR, 0, pack_element(element)))
             else:
                 lines.append(record(RECORD_OUTPUT, 0, pack_element(element)))
     lines.append(record(RECORD_END))
diff --git a/model/test_model.py b/model/test_model.py
index 8b45803..71ad3bf 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -3,7 +3,7 @@ import pytest
 import gen_cases
 from haboob_model import (
     LANES, TERMINATOR, Config, Element, Engine, bf16_to_f32, case_records, f32_add,
-    f32_to_bf16, merge, parse_case, streams_of,
+    f32_to_bf16, merge, pack_element, parse_case, streams_of, summary,
 )
 
 
@@ -16,7 +16,7 @@ def run_of(*terms):
     for peer, value in enumerate(terms):
         streams[peer] = [Element(1, lane0(value)), TERMINATOR]
     outputs = merge(Config(), streams).outputs
-    assert len(outputs) == 2 and outputs[-1] == TERMINATOR
+    assert len(outputs) == 2 and outputs[-1] == summary(1, False)
     return outputs[0].values[0]
 
 
@@ -88,7 +88,7 @@ def test_three_peers_with_protocol_error():
     assert result.pop_order == [(1, 1), (2, 3), (0, 5), (0, 3), (1, 5), (2, 5), (2, 7), (1, 9)]
     assert [(e.index, e.values[0]) for e in result.outputs[:-1]] == [
         (1, one), (3, half), (3, 0x4040), (5, 0x4090), (7, four), (9, two)]
-    assert result.outputs[-1] == TERMINATOR
+    assert result.outputs[-1] == summary(6, True)
     counters = result.counters
     assert (counters.pops, counters.runs, counters.collectives, counters.protocol_errors) == (8, 6, 1, 1)
 
@@ -101,6 +101,30 @@ def test_empty_streams():
         merge(Config(0b11), {0: [TERMINATOR]})
 
 
+# collective summary
+
+def test_summary_fields():
+    assert pack_element(summary(3, True)) == (1 << 32) | 3
+    assert pack_element(summary((1 << 32) + 5, False)) == 5
+    assert summary(0, False) == TERMINATOR
+
+
+def test_summary_per_collective():
+    clean = {p: [TERMINATOR] for p in range(16)}
+    clean[0] = [Element(4, lane0(0x3F80)), Element(9, lane0(0x3F80)), TERMINATOR]
+    clean[1] = [Element(4, lane0(0x4000)), TERMINATOR]
+
+    # peer 2 holds the smallest key and repeats it, an error at the first pop
+    faulty = dict(clean)
+    faulty[2] = [Element(1, lane0(0x3F80)), Element(1, lane0(0x3F80)), TERMINATOR]
+
+    empty = {p: [TERMINATOR] for p in range(16)}
+    engine = Engine()
+    ends = [engine.run(streams).outputs[-1] for streams in (clean, faulty, clean, empty)]
+    assert ends == [summary(2, False), summary(4, True), summary(2, False), summary(0, False)]
+    assert engine.counters.runs == 8 and engine.counters.protocol_errors == 1
+
+
 # case files
 
 @pytest.mark.parametrize("build", [
@@ -120,3 +144,4 @@ def test_case_file(build):
         if config is not None:
             engine.configure(config)
         assert engine.run(streams_of(inputs)).outputs == outputs
+        assert outputs[-1].last and outputs[-1].index == len(outputs) - 1
