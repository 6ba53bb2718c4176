diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -22,7 +22,7 @@
 
 RUNS = ["workload", "config_order", "spacing", "short_events", "back_to_back",
         "shift_swap", "reset_mid", "reset_random", "saturation", "random", "frame_ends",
-        "link_clear"]
+        "link_clear", "zero_energy"]
 
 
 class GeneratorError(Exception):
@@ -97,6 +97,7 @@
         self.differences = []
         self.mutations = []
         self.expectations = []
+        self.old_rule_checks = []
         self.goals = []
 
     # Link words
@@ -244,6 +245,11 @@
         """holds(asg, clu) gets the model's words by cycle and must be true."""
         self.expectations.append((description, holds))
 
+    def old_rule_differs(self, description, asg_cycles=(), clu_cycles=()):
+        """The listed outputs must change under the rule of releases 1.1 to 2.0,
+        in which a hit with energy zero touches its cluster."""
+        self.old_rule_checks.append((description, asg_cycles, clu_cycles))
+
     # Result
 
     def stimulus(self):
@@ -296,6 +302,16 @@
         if not changed:
             raise GeneratorError(f"{scenario.name}: edit '{description}' changes nothing")
 
+    if scenario.old_rule_checks:
+        old_asg, old_clu, _ = simulate(lines, zero_energy_touches=True)
+        old_asg, old_clu = dict(old_asg), dict(old_clu)
+        for description, asg_cycles, clu_cycles in scenario.old_rule_checks:
+            changed = any(asg_at.get(c) != old_asg.get(c) for c in asg_cycles)
+            changed |= any(clu_at.get(c) != old_clu.get(c) for c in clu_cycles)
+            if not changed:
+                raise GeneratorError(f"{scenario.name}: the old rule gives the same words for "
+                                     f"'{description}'")
+
     for description, holds in scenario.expectations:
         if not holds(asg_at, clu_at):
             raise GeneratorError(f"{scenario.name}: the model breaks the expectation '{description}'")
@@ -1630,6 +1646,193 @@
                "cut_removed_at_clear_plus_3", "stream_cut", "link_error_set", "link_error_clear"]
 
 
+def stream_energies(clu, end):
+    """Energy field of each cluster in the stream of the event that ended in cycle end."""
+    energies = {}
+    cycle = end + 36
+    while cycle in clu and not field(clu[cycle], 70, 1):
+        energies[field(clu[cycle], 0, 8)] = field(clu[cycle], 8, 23)
+        if field(clu[cycle], 71, 1):
+            break
+        cycle += 1
+    return energies
+
+
+def build_zero_energy(s):
+    # The bench holds twelve runs at most and ECO 1 took the last free one, so
+    # this run starts with the short_events scenario word for word, from its
+    # seed, and ECO 2's design file names it in place of short_events. The
+    # zero energy sections follow the last stream of that part.
+    s.rng.seed(SEEDS["short_events"])
+    build_short_events(s)
+    host_goals = s.goals
+    s.idle(60)
+    boundary = s.cycle
+    host_words = dict(s.words)
+
+    def same_host(asg, clu):
+        _, _, host_asg, host_clu, _ = generate("short_events")
+        return ({c: w for c, w in s.words.items() if c < boundary} == host_words
+                and sorted((c, d) for c, d in asg.items() if c < boundary) == host_asg
+                and sorted((c, d) for c, d in clu.items() if c < boundary) == host_clu)
+
+    s.expect("the run starts with short_events", same_host)
+
+    rng = s.rng
+    s.load_random_regions([2, 3], under_fraction=0.0)
+    for region in (2, 3):
+        s.write_regs(region, dict(s.regs[region], threshold=0))
+    targets = distinct_hits(s, range(4))
+    if len(targets) < 20:
+        raise GeneratorError(f"zero_energy: only {len(targets)} clusters reachable")
+
+    def under_features(region):
+        for _ in range(2000):
+            f = random_features(rng)
+            if s.predict(region, f)[2]:
+                return f
+        raise GeneratorError(f"zero_energy: no hit under threshold in region {region}")
+
+    def stream_cycles(end, count):
+        return range(end + 36, end + 37 + count)
+
+    def expect_stream(description, end, energies):
+        s.expect(description, lambda asg, clu: stream_energies(clu, end) == energies
+                 and field(clu.get(end + 36 + len(energies) - 1, 0), 71, 1))
+
+    def expect_flags(description, hits, flag):
+        s.expect(description, lambda asg, clu: all(
+            field(asg[h + 28], 61, 1) == flag for h in hits))
+
+    # Zero energies mixed with others at the full rate, over the four regions.
+    # Regions 0 and 1 put about a fifth of their hits under threshold.
+    for length in (30, 24, 30):
+        for n in range(length):
+            energy = 0 if n == length - 1 or rng.random() < 0.35 else rng.getrandbits(16)
+            end = s.hit(rng.randrange(4), energy=energy, last=n == length - 1)
+        s.old_rule_differs(f"mixed event ended at {end}", clu_cycles=stream_cycles(end, length))
+    s.idle(60)
+
+    # One cluster hit with energy zero before and after a nonzero hit, and
+    # the table's other rows. The clusters hold full-scale sums from two
+    # events before, in the same bank, so a zero hit that set the touched flag
+    # would make the nonzero hit after it add to those stale sums.
+    (c, region_c, f_c), (e, region_e, f_e), (d, region_d, f_d), (g, region_g, f_g) = \
+        rng.sample(targets, 4)
+    s.hit(region_c, f_c, energy=65535, x=63, y=63)
+    s.hit(region_e, f_e, energy=65535, x=63, y=63, last=True)
+    s.idle(40)
+    s.hit(region_g, f_g, last=True)
+    s.idle(40)
+    s.hit(region_c, f_c, energy=0)
+    s.hit(region_c, f_c, energy=5, x=3, y=7)
+    s.hit(region_c, f_c, energy=0)
+    s.hit(region_e, f_e, energy=5, x=9, y=1)
+    s.hit(region_e, f_e, energy=0)
+    s.hit(region_d, f_d, energy=0)
+    s.hit(0, under_features(0), energy=0)
+    end = s.hit(region_g, f_g, energy=300, last=True)
+    expect_stream("zero hits around a nonzero hit leave its sums alone", end,
+                  {c: 5, e: 5, g: 300})
+    s.old_rule_differs("a cluster reached only by a zero hit", clu_cycles=stream_cycles(end, 4))
+    s.idle(60)
+
+    # Events whose only hits have energy zero send the empty word, and a
+    # type 1 hit with energy zero ends its event.
+    for n, (_, region, f) in enumerate(rng.sample(targets, 4)):
+        end = s.hit(region, f, energy=0, last=n == 3)
+    s.expect("zero hits alone send the empty word", lambda asg, clu, end=end:
+             stream_words(clu, end) == [(0, 1, 1)])
+    s.old_rule_differs("zero hits alone", clu_cycles=stream_cycles(end, 4))
+    s.idle(8)
+    _, region, f = rng.choice(targets)
+    end = s.hit(region, f, energy=0, last=True)
+    s.expect("a zero last hit alone sends the empty word", lambda asg, clu, end=end:
+             stream_words(clu, end) == [(0, 1, 1)] and field(asg[end + 28], 60, 1))
+    s.idle(8)
+    for region in (0, 1, 0):
+        s.hit(region, under_features(region), energy=0)
+    end = s.end()
+    s.expect("zero hits under threshold send the empty word", lambda asg, clu, end=end:
+             stream_words(clu, end) == [(0, 1, 1)])
+    s.idle(60)
+
+    # An early end that only the old rule cuts: four clusters reached by
+    # nonzero hits, two more only by zero hits, and the next end at g = 5.
+    # Then six and two at g = 5, which both rules cut, where the two lowest
+    # clusters are the zero ones and are never sent now.
+    s.filler()
+    picks = rng.sample(targets, 6)
+    for _, region, f in picks[4:]:
+        s.hit(region, f, energy=0)
+    for n, (_, region, f) in enumerate(picks[:4]):
+        end = s.hit(region, f, last=n == 3, gap=5 if n == 3 else 4)
+    s.end()
+    after = [s.hit(rng.randrange(2, 4)) for _ in range(4)]
+    s.hit(rng.randrange(2, 4), last=True)
+    s.expect("four clusters and g = 5 are sent whole", lambda asg, clu, end=end:
+             len(stream_words(clu, end)) == 4 and end + 40 not in clu)
+    s.old_rule_differs("the old rule cuts the early end", clu_cycles=stream_cycles(end, 5))
+    expect_flags("no cut, so the flag stays clear", after, 0)
+    s.old_rule_differs("the old rule sets the flag", asg_cycles=[h + 28 for h in after])
+    s.idle(60)
+
+    picks = sorted(rng.sample(targets, 8))
+    for _, region, f in picks[:2]:
+        s.hit(region, f, energy=0)
+    for n, (_, region, f) in enumerate(picks[2:]):
+        end = s.hit(region, f, last=n == 5, gap=5 if n == 5 else 4)
+    s.end()
+    sent = [(cluster, 0, 0) for cluster, _, _ in picks[2:6]] + [(0, 1, 1)]
+    s.expect("both rules cut six clusters at g = 5", lambda asg, clu, end=end:
+             stream_words(clu, end) == sent)
+    s.old_rule_differs("the old rule sends the zero clusters", clu_cycles=stream_cycles(end, 5))
+    s.idle(40)
+    s.filler()
+    s.idle(20)
+
+    # A reset while zero hits are in flight. The hits after it reach the same
+    # clusters, which the reset has cleared.
+    picks = rng.sample(targets, 3)
+    for n in range(10):
+        _, region, f = picks[n % 3]
+        s.hit(region, f, energy=0 if n % 2 else rng.getrandbits(16))
+    saved = [dict(s.regs[region]) for region in range(4)]
+    s.idle(8)
+    s.reset()
+    s.hit(picks[0][1], picks[0][2], energy=0)
+    for region in range(4):
+        s.write_regs(region, saved[region])
+    s.hit(picks[0][1], picks[0][2], energy=0)
+    s.hit(picks[1][1], picks[1][2], energy=0)
+    s.hit(picks[1][1], picks[1][2], energy=77)
+    end = s.hit(picks[2][1], picks[2][2], energy=0, last=True)
+    expect_stream("after the reset only the nonzero hit touches", end, {picks[1][0]: 77})
+    s.old_rule_differs("zero hits after the reset", clu_cycles=stream_cycles(end, 3))
+    s.idle(60)
+
+    # Energies with exactly one bit set, each alone in its cluster, so that
+    # a detector input read as zero loses that cluster's word.
+    picks = rng.sample(targets, 16)
+    cycles = []
+    for bit, (_, region, f) in enumerate(picks):
+        cycles.append(s.hit(region, f, energy=1 << bit, last=bit == 15))
+    end = cycles[-1]
+    expect_stream("every single-bit energy reaches its cluster", end,
+                  {cluster: 1 << bit for bit, (cluster, _, _) in enumerate(picks)})
+    for bit, cycle in enumerate(cycles):
+        rst_n, valid, hit_type, data = s.words[cycle]
+        s.sensitive(f"energy bit {bit} read as zero",
+                    {cycle: (rst_n, valid, hit_type, data & ~(0xFFFF << 32))},
+                    [], stream_cycles(end, 16))
+    s.idle(60)
+    s.goals = host_goals + [
+        "zero_energy_over", "zero_energy_under", "zero_energy_last", "zero_energy_untouched",
+        "zero_energy_touched", "touch_after_zero_energy", "stream_empty_after_zero_energy",
+        "cut_decided_by_zero_energy", "reset_discards_zero_energy", "stream_cut"] + [
+        f"energy_bit_{bit}" for bit in range(16)]
+
+
 BUILDERS = {name: globals()[f"build_{name}"] for name in RUNS}
 SEEDS = {name: 0x6B10 + 17 * n for n, name in enumerate(RUNS)}
 
diff -ruN a/model/kingcup_model.py b/model/kingcup_model.py
--- a/model/kingcup_model.py
+++ b/model/kingcup_model.py
@@ -263,15 +263,20 @@
 # Cycle model
 
 class Stream:
-    def __init__(self, end_cycle, event, sums, output_shifts):
+    def __init__(self, end_cycle, event, sums, output_shifts, zero_clusters=()):
         self.end_cycle = end_cycle
         self.event = event
         self.sums = sums
         self.output_shifts = output_shifts
+        self.zero_clusters = set(zero_clusters) - set(sums)
 
 
 class KingcupModel:
-    def __init__(self):
+    """zero_energy_touches=True gives the rule of releases 1.1 to 2.0, in
+    which a hit with energy zero touches its cluster."""
+
+    def __init__(self, zero_energy_touches=False):
+        self.zero_energy_touches = zero_energy_touches
         self.weight_memory = [None] * MEMORY_WORDS
         self.query_memory = [None] * MEMORY_WORDS
         self.memory_writes = []
@@ -293,6 +298,8 @@
         self.masks = {QUERY: 0, WEIGHT: 0}
         self.regions = [decode_region(0) for _ in range(REGIONS)]
         self.sums = {}
+        self.zero_clusters = set()
+        self.zero_assignments = []
         self.stream = None
 
     # Reset
@@ -319,6 +326,8 @@
             self.coverage["reset_mid_collection"] += 1
         if self.stream is not None or self.sums:
             self.coverage["reset_mid_event"] += 1
+        if any(c > cycle for c in self.zero_assignments):
+            self.coverage["reset_discards_zero_energy"] += 1
         self._clear()
 
     # Link words
@@ -418,20 +427,40 @@
             self.coverage["index_wrap"] += 1
         self.index = (self.index + 1) % 128
 
-        if not under:
-            cluster = SLOTS * region + slot
-            sums = self.sums.setdefault(cluster, [0, 0, 0])
-            for n, weight in enumerate((1, hit["x"], hit["y"])):
-                total = sums[n] + weight * hit["energy"]
-                if total >= SUM_MODULUS:
-                    self.coverage["sum_wrap"] += 1
-                sums[n] = total % SUM_MODULUS
+        cluster = SLOTS * region + slot
+        energy = hit["energy"]
+        if energy == 0:
+            self._zero_energy(cluster, under, last, assignment_cycle)
+        if under or not (energy or self.zero_energy_touches):
+            return
+        if energy and energy & (energy - 1) == 0:
+            self.coverage[f"energy_bit_{energy.bit_length() - 1}"] += 1
+        if cluster in self.zero_clusters and cluster not in self.sums:
+            self.coverage["touch_after_zero_energy"] += 1
+        sums = self.sums.setdefault(cluster, [0, 0, 0])
+        for n, weight in enumerate((1, hit["x"], hit["y"])):
+            total = sums[n] + weight * energy
+            if total >= SUM_MODULUS:
+                self.coverage["sum_wrap"] += 1
+            sums[n] = total % SUM_MODULUS
+
+    def _zero_energy(self, cluster, under, last, assignment_cycle):
+        cover = self.coverage
+        cover["zero_energy_under" if under else "zero_energy_over"] += 1
+        if last:
+            cover["zero_energy_last"] += 1
+        if under:
+            return
+        cover["zero_energy_touched" if cluster in self.sums else "zero_energy_untouched"] += 1
+        self.zero_clusters.add(cluster)
+        self.zero_assignments.append(assignment_cycle)
 
     def _end_event(self, cycle):
         self._finish_stream(cycle)
         shifts = [regs["output_shift"] for regs in self.regions]
-        self.stream = Stream(cycle, self.event, self.sums, shifts)
+        self.stream = Stream(cycle, self.event, self.sums, shifts, self.zero_clusters)
         self.sums = {}
+        self.zero_clusters = set()
         if self.event == 255:
             self.coverage["event_wrap"] += 1
         self.event = (self.event + 1) % 256
@@ -496,12 +525,13 @@
         self.stream = None
         start = stream.end_cycle + STREAM_DELAY
         clusters = sorted(stream.sums)
+        gap = None if next_end is None else next_end - stream.end_cycle
+        self._cover_old_rule(stream, gap)
         if not clusters:
             self._emit_cluster(start, cluster_word(0, 0, 0, 0, stream.event, 1, 1))
             self.coverage["stream_empty"] += 1
             return
 
-        gap = None if next_end is None else next_end - stream.end_cycle
         if gap is not None and len(clusters) >= gap:
             sent = clusters[:gap - 1]
             closing = stream.end_cycle + 35 + gap
@@ -530,6 +560,16 @@
         if closing is not None:
             self._emit_cluster(closing, cluster_word(0, 0, 0, 0, stream.event, 1, 1))
 
+    def _cover_old_rule(self, stream, gap):
+        if not stream.zero_clusters:
+            return
+        touched = len(stream.sums)
+        old_touched = touched + len(stream.zero_clusters)
+        if not touched:
+            self.coverage["stream_empty_after_zero_energy"] += 1
+        if gap is not None and (touched >= gap) != (old_touched >= gap):
+            self.coverage["cut_decided_by_zero_energy"] += 1
+
     # Whole run
 
     def run(self, stimulus):
@@ -569,8 +609,8 @@
         return sorted(self.asg.items()), sorted(self.clu.items())
 
 
-def simulate(stimulus):
-    model = KingcupModel()
+def simulate(stimulus, zero_energy_touches=False):
+    model = KingcupModel(zero_energy_touches)
     asg, clu = model.run(stimulus)
     return asg, clu, model.coverage
 
@@ -833,6 +873,77 @@
                [cut_flags(50, [25], reset=53, with_clear=flag)[0] for flag in (True, False)],
                [[(3, 0)], [(3, 1)]])
 
+    # Hits with energy zero, the interface's table row by row, one event
+    # each 60 cycles apart. Hit A reaches cluster 5 and B cluster 7. The
+    # region word before the last event puts every hit of region 0 under.
+    def zero_run(layout, regions=(0,), zero_energy_touches=False):
+        words, cycle = configured(list(regions))
+        t = cycle + 40
+        for offset, word in layout.items():
+            words[t + offset] = word
+        asg, clu, _ = simulate(stimulus_from(words), zero_energy_touches)
+        return [(c - t, d) for c, d in asg], [(c - t, d) for c, d in clu]
+
+    def a_with(energy, x=2, y=4, region=0):
+        return hit_word([10, -3, 5, 0], energy, region, x, y)
+
+    def b_with(energy, x=2, y=4, region=0):
+        return hit_word([12, 0, 0, 0], energy, region, x, y)
+
+    table = {0: (HIT, a_with(0)), 4: (EVENT_END, 0),
+             60: (HIT, a_with(0, 9, 9)), 64: (HIT, a_with(5)), 68: (EVENT_END, 0),
+             120: (HIT, a_with(5)), 124: (HIT, a_with(0, 9, 9)), 128: (EVENT_END, 0),
+             180: (HIT, a_with(0x8000, 1, 1)), 184: (EVENT_END, 0),
+             236: (CONFIG, config_word(REGION_REGS, 0, 0, region_data(1, 0, 0, 1, 255))),
+             240: (HIT, a_with(0)), 244: (EVENT_END, 0)}
+    empty = [pack(CLU_FIELDS, event=n, empty=1, last=1) for n in range(5)]
+    five = [pack(CLU_FIELDS, cluster=5, energy=5, x_sum=5, y_sum=10, event=n, last=1) for n in range(3)]
+    test.equal("zero energy table", zero_run(table)[1], [
+        (40, empty[0]), (104, five[1]), (164, five[2]),
+        (220, pack(CLU_FIELDS, cluster=5, energy=0x8000, x_sum=0x4000, y_sum=0x4000, event=3, last=1)),
+        (280, empty[4])])
+    test.equal("zero energy table, old rule", zero_run(table, zero_energy_touches=True)[1], [
+        (40, pack(CLU_FIELDS, cluster=5, event=0, last=1)), (104, five[1]), (164, five[2]),
+        (220, pack(CLU_FIELDS, cluster=5, energy=0x8000, x_sum=0x4000, y_sum=0x4000, event=3, last=1)),
+        (280, empty[4])])
+
+    # A zero type 1 hit ends its event, and zero hits keep their assignment
+    # words and count for the hit index.
+    layout = {0: (HIT, a_with(0)), 4: (HIT, b_with(7)), 8: (LAST_HIT, a_with(0)), 12: (HIT, b_with(0))}
+    asg, clu = zero_run(layout)
+    a_zero = dict(energy=0, x=2, y=4, region=0, slot=5, confidence=23)
+    b_zero = dict(energy=0, x=2, y=4, region=0, slot=7, confidence=26)
+    test.equal("zero energy assignment words", asg, [
+        (28, pack(ASG_FIELDS, **a_zero, event=0, index=0)),
+        (32, pack(ASG_FIELDS, **dict(b_zero, energy=7), event=0, index=1)),
+        (36, pack(ASG_FIELDS, **a_zero, event=0, index=2, last=1)),
+        (40, pack(ASG_FIELDS, **b_zero, event=1, index=0))])
+    test.equal("zero energy assignment words, old rule",
+               zero_run(layout, zero_energy_touches=True)[0], asg)
+    test.equal("zero type 1 hit", clu, [
+        (44, pack(CLU_FIELDS, cluster=7, energy=7, x_sum=7, y_sum=14, event=0, last=1))])
+
+    # The interface's cut example: clusters 5, 7, 21 and 23 get nonzero hits,
+    # 37 and 39 only zero hits, and the next end follows at g = 5. A hit
+    # after the closing word shows the flag.
+    layout = {0: (HIT, a_with(0, region=2)), 4: (HIT, b_with(0, region=2)),
+              8: (HIT, a_with(1)), 12: (HIT, b_with(1)), 16: (HIT, a_with(1, region=1)),
+              20: (LAST_HIT, b_with(1, region=1)), 25: (EVENT_END, 0), 36: (LAST_HIT, a_with(1))}
+    ones = [pack(CLU_FIELDS, cluster=cluster, energy=1, x_sum=1, y_sum=2)
+            for cluster in (5, 7, 21, 23)]
+    asg, clu = zero_run(layout, regions=(0, 1, 2))
+    test.equal("cut decided by zero hits", clu, [
+        (56, ones[0]), (57, ones[1]), (58, ones[2]), (59, ones[3] | 1 << 71),
+        (61, pack(CLU_FIELDS, event=1, empty=1, last=1)),
+        (72, pack(CLU_FIELDS, cluster=5, energy=1, x_sum=1, y_sum=2, event=2, last=1))])
+    old_asg, old_clu = zero_run(layout, regions=(0, 1, 2), zero_energy_touches=True)
+    test.equal("cut decided by zero hits, old rule", old_clu, [
+        (56, ones[0]), (57, ones[1]), (58, ones[2]), (59, ones[3]),
+        (60, pack(CLU_FIELDS, empty=1, last=1)), (61, pack(CLU_FIELDS, event=1, empty=1, last=1)),
+        (72, pack(CLU_FIELDS, cluster=5, energy=1, x_sum=1, y_sum=2, event=2, last=1))])
+    test.equal("flag after the cut decided by zero hits", [field(d, 61, 1) for _, d in asg][-1], 0)
+    test.equal("flag after the cut, old rule", [field(d, 61, 1) for _, d in old_asg][-1], 1)
+
     # Refusals
     words, cycle = configured([0])
     words[cycle + 40] = (HIT, hit_word([1, 2, 3, 4], 5, 1, 0, 0))
