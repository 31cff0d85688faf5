--- a/model/haboob_model.py
+++ b/model/haboob_model.py
@@ -83,10 +83,14 @@
 TERMINATOR = Element(last=True)
 
 
-# the output terminator carries RUNS in bits 31:0 and ERROR in bit 32
+# the output terminator carries RUNS in bits 31:0, ERROR in bit 32 and SEQUENCE in bits 40:33
 
-def summary(runs, error):
-    return Element(runs & INDEX_MASK, (int(error),) + (0,) * (LANES - 1), last=True)
+SEQUENCE_MASK = 0xFF
+
+
+def summary(runs, error, sequence=0):
+    word = int(error) | (sequence & SEQUENCE_MASK) << 1
+    return Element(runs & INDEX_MASK, (word,) + (0,) * (LANES - 1), last=True)
 
 
 @dataclass(frozen=True)
@@ -138,7 +142,7 @@
 
 # select and combine
 
-def merge(config, streams, peers=PEERS):
+def merge(config, streams, peers=PEERS, sequence=0):
     active = check_streams(config, streams, peers)
     result = Collective()
     if not active:
@@ -181,7 +185,7 @@
             counters.runs += 1
             accumulator = None
 
-    result.outputs.append(summary(counters.runs, counters.protocol_errors > 0))
+    result.outputs.append(summary(counters.runs, counters.protocol_errors > 0, sequence))
     counters.collectives = 1
     return result
 
@@ -195,8 +199,9 @@
     def configure(self, config):
         self.config = config
 
+    # a new engine stands for a core reset, so its first terminator carries sequence 0
     def run(self, streams):
-        result = merge(self.config, streams, self.peers)
+        result = merge(self.config, streams, self.peers, self.counters.collectives)
         self.counters += result.counters
         return result
 
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -381,6 +381,22 @@
     return case
 
 
+def sequence():
+    case = CaseWriter("sequence", 1009)
+    rng = case.rng
+
+    # More collectives than SEQUENCE counts, each at most four runs, so that a whole collective
+    # fits in the egress store behind a held terminator. Up to two peers send one or two keys
+    # from a small range, and the others their terminator alone.
+    for _ in range(300):
+        streams = {p: [TERMINATOR] for p in ALL_PEERS}
+        for peer in rng.sample(ALL_PEERS, rng.randint(0, 2)):
+            indices = random_indices(rng, rng.randint(1, 2), 0, 8)
+            streams[peer] = [Element(i, gradient_values(rng)) for i in indices] + [TERMINATOR]
+        case.add(streams)
+    return case
+
+
 def random_case():
     case = CaseWriter("random", 1008)
     rng = case.rng
@@ -402,7 +418,7 @@
 def main():
     print(f"{'case':14}{'records':>9}{'bytes':>9}{'colls':>7}{'pops':>7}{'runs':>7}{'errors':>8}")
     CASES.mkdir(parents=True, exist_ok=True)
-    for build in (workload, distinct, backpressure, terminators, config, fp, errors, random_case):
+    for build in (workload, distinct, backpressure, terminators, config, fp, errors, sequence, random_case):
         path, records, size, counters = build().write()
         print(f"{path.stem:14}{records:9}{size:9}{counters.collectives:7}{counters.pops:7}"
               f"{counters.runs:7}{counters.protocol_errors:8}")
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -107,6 +107,8 @@
     assert pack_element(summary(3, True)) == (1 << 32) | 3
     assert pack_element(summary((1 << 32) + 5, False)) == 5
     assert summary(0, False) == TERMINATOR
+    assert pack_element(summary(7, True, 0xA5)) == (0xA5 << 33) | (1 << 32) | 7
+    assert pack_element(summary(0, False, 256 + 3)) == 3 << 33
 
 
 def test_summary_per_collective():
@@ -121,15 +123,28 @@
     empty = {p: [TERMINATOR] for p in range(16)}
     engine = Engine()
     ends = [engine.run(streams).outputs[-1] for streams in (clean, faulty, clean, empty)]
-    assert ends == [summary(2, False), summary(4, True), summary(2, False), summary(0, False)]
+    assert ends == [summary(2, False, 0), summary(4, True, 1), summary(2, False, 2), summary(0, False, 3)]
     assert engine.counters.runs == 8 and engine.counters.protocol_errors == 1
 
 
+def test_sequence_wraps():
+    empty = {p: [TERMINATOR] for p in range(16)}
+    engine = Engine()
+    ends = [engine.run(empty).outputs[-1] for _ in range(300)]
+    assert [pack_element(end) >> 33 for end in ends] == [n % 256 for n in range(300)]
+
+    # a collective with no active peer sends no terminator and takes no number
+    engine.configure(Config(0))
+    assert engine.run({}).outputs == []
+    engine.configure(Config())
+    assert engine.run(empty).outputs[-1] == summary(0, False, 300)
+
+
 # case files
 
 @pytest.mark.parametrize("build", [
     gen_cases.workload, gen_cases.distinct, gen_cases.backpressure, gen_cases.terminators,
-    gen_cases.config, gen_cases.fp, gen_cases.errors, gen_cases.random_case,
+    gen_cases.config, gen_cases.fp, gen_cases.errors, gen_cases.sequence, gen_cases.random_case,
 ])
 def test_case_file(build):
     case = build()
@@ -140,8 +155,9 @@
     assert path.stat().st_size < 600_000
 
     engine = Engine()
-    for config, inputs, outputs in parse_case(text):
+    for position, (config, inputs, outputs) in enumerate(parse_case(text)):
         if config is not None:
             engine.configure(config)
         assert engine.run(streams_of(inputs)).outputs == outputs
         assert outputs[-1].last and outputs[-1].index == len(outputs) - 1
+        assert pack_element(outputs[-1]) >> 33 == position % 256
