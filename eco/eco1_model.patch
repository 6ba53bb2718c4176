diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -21,7 +21,8 @@
 SLOT_RESULT_MASK = (0xFFF << 32) | (1 << 59)
 
 RUNS = ["workload", "config_order", "spacing", "short_events", "back_to_back",
-        "shift_swap", "reset_mid", "reset_random", "saturation", "random", "frame_ends"]
+        "shift_swap", "reset_mid", "reset_random", "saturation", "random", "frame_ends",
+        "link_clear"]
 
 
 class GeneratorError(Exception):
@@ -1420,6 +1421,215 @@
         "confidence_at_threshold", "confidence_below_threshold_by_one"]
 
 
+def build_link_clear(s):
+    rng = s.rng
+    regions = range(7)
+    s.load_random_regions(regions, under_fraction=0.0)
+    targets = distinct_hits(s, regions)
+    if len(targets) < 48:
+        raise GeneratorError(f"link_clear: only {len(targets)} clusters reachable")
+
+    def clear(gap=4):
+        return s.filler(gap)
+
+    def some_hits(count, last=False):
+        return [s.hit(rng.choice(regions), last=last and n == count - 1) for n in range(count)]
+
+    def at(cycle):
+        if cycle < s.cycle:
+            raise GeneratorError(f"link_clear: cycle {cycle} is already behind {s.cycle}")
+        s.cycle = cycle
+
+    def expect_flags(description, flags):
+        s.expect(description, lambda asg, clu, flags=dict(flags): all(
+            c + 28 in asg and field(asg[c + 28], 61, 1) == flag for c, flag in flags.items()))
+
+    # Clear in mid-traffic after a drop. The hits before it keep their drop
+    # part although seven of their assignment words leave after it.
+    s.idle(60)
+    s.hit(rng.choice(regions), gap=2)
+    s.hit(rng.choice(regions), gap=2)
+    before = some_hits(10)
+    c = clear()
+    after = some_hits(10, last=True)
+    expect_flags("hits before the mid-traffic clear keep the drop part", {h: 1 for h in before})
+    expect_flags("hits from c + 4 after the mid-traffic clear", {h: 0 for h in after})
+    s.sensitive("the mid-traffic clear is ignored", {c: retarget(s.words[c], REGION_REGS)},
+                [h + 28 for h in after], mask=1 << 61)
+    s.idle(60)
+
+    # A drop in c + 1, c + 2 or c + 3 sets the flag again for the hit in c + 4
+    for k, kind in ((1, HIT), (2, CONFIG), (3, EVENT_END)):
+        some_hits(2)
+        clear(gap=k)
+        if kind == HIT:
+            s.hit(rng.choice(regions), gap=4 - k)
+        elif kind == CONFIG:
+            s.write_regs(0, s.regs[0], gap=4 - k)
+        else:
+            s.end(gap=4 - k)
+        flagged = some_hits(3)
+        clear()
+        clean = some_hits(3, last=True)
+        expect_flags(f"drop in c + {k}", {flagged[0]: 1, clean[0]: 0})
+        s.idle(60)
+
+    # Drops 1 to 4 cycles before a clear, then the table's case of a hit in
+    # c - 4 after a drop in c - 7, and drops in c - 3 to c - 1 together
+    for k in (1, 2, 3, 4):
+        some_hits(2)
+        s.hit(rng.choice(regions), gap=max(4 - k, 1))
+        s.hit(rng.choice(regions), gap=k)
+        clear()
+        clean = some_hits(2, last=True)
+        expect_flags(f"drop in c - {k}", {clean[0]: 0})
+        s.idle(60)
+    some_hits(2)
+    s.hit(rng.choice(regions), gap=1)
+    s.hit(rng.choice(regions), gap=3)
+    late = s.hit(rng.choice(regions))
+    clear()
+    clean = some_hits(2)
+    expect_flags("hit in c - 4 after a drop in c - 7", {late: 1, clean[0]: 0})
+    s.hit(rng.choice(regions), gap=1)
+    for _ in range(3):
+        s.hit(rng.choice(regions), gap=1)
+    clear()
+    clean = some_hits(2, last=True)
+    expect_flags("drops in c - 3 to c - 1", {clean[0]: 0})
+    s.idle(60)
+
+    # Clear while a stream is sent. A drop before it shows the clear, and
+    # the stream must be the same without it.
+    s.hit(rng.choice(regions), gap=2)
+    s.hit(rng.choice(regions), gap=2)
+    s.end()
+    chosen = rng.sample(targets, 16)
+    for n, (_, region, f) in enumerate(chosen):
+        end = s.hit(region, f, last=n == 15)
+    at(end + 36 + 5)
+    c = clear()
+    clean = some_hits(12, last=True)
+    s.expect("the stream around the clear is complete",
+             lambda asg, clu, end=end, clusters=sorted(t[0] for t in chosen): stream_words(clu, end)
+             == [(cluster, 0, int(n == 15)) for n, cluster in enumerate(clusters)])
+
+    def same_stream(asg, clu, end=end, c=c):
+        other = dict(simulate(edited(s, {c: None}))[1])
+        return all(clu.get(cycle) == other.get(cycle) for cycle in range(end + 36, end + 52))
+
+    s.expect("the clear leaves the stream alone", same_stream)
+    expect_flags("hits after the clear in the stream", {h: 0 for h in clean})
+    s.idle(60)
+
+    # Clears around a cut. Event one touches six clusters and event two ends
+    # four cycles later, so the closing word is in w = t_n + 35. The clear
+    # goes to w - distance, and the hits are placed so that their assignment
+    # words land on the listed cycles relative to the clear.
+    def cut_case(distance, flags):
+        clear()
+        s.idle(8)
+        for n, (_, region, f) in enumerate(rng.sample(targets, 6)):
+            s.hit(region, f, last=n == 5)
+        last_end = s.hit(rng.choice(regions), last=True)
+        closing = last_end + 35
+        c = closing - distance
+        planned = {c + offset - 28: flag for offset, flag in flags.items()}
+        for h in sorted(planned):
+            if h < c:
+                at(h)
+                s.hit(rng.choice(regions))
+        at(c)
+        clear()
+        for h in sorted(planned):
+            if h > c:
+                at(h)
+                s.hit(rng.choice(regions))
+        s.hit(rng.choice(regions), last=True)
+        s.expect(f"closing word in cycle {closing}",
+                 lambda asg, clu, closing=closing: field(clu.get(closing, 0), 70, 2) == 3)
+        expect_flags(f"closing word at c{distance:+d}, assignment words at "
+                     + ", ".join(f"c{offset:+d}" for offset in flags), planned)
+        removed = [c + offset for offset, flag in flags.items() if not flag and offset > distance]
+        if removed:
+            s.sensitive(f"the clear at {c} is ignored", {c: retarget(s.words[c], REGION_REGS)},
+                        removed, mask=1 << 61)
+        s.idle(60)
+
+    cut_case(1, {-2: 0, 2: 1, 6: 0})
+    cut_case(1, {-1: 0, 3: 0})
+    cut_case(2, {2: 0, 6: 1})
+    cut_case(2, {-1: 0, 3: 1})
+    cut_case(5, {3: 0, 7: 1})
+    cut_case(0, {2: 1, 6: 0})
+    cut_case(-20, {-2: 1, 2: 1, 6: 0})
+    cut_case(-20, {-1: 1, 3: 0})
+    cut_case(-20, {1: 1, 5: 0})
+
+    # A clear while a stream is sent, and a later end cuts that stream
+    clear()
+    s.idle(8)
+    for n, (_, region, f) in enumerate(rng.sample(targets, 48)):
+        first_end = s.hit(region, f, last=n == 47)
+    some_hits(8)
+    at(first_end + 37)
+    clear()
+    at(first_end + 44)
+    s.hit(rng.choice(regions), last=True)
+    closing = first_end + 44 + 35
+    at(closing - 31)
+    shown = some_hits(3, last=True)
+    s.expect("the later end cuts the stream", lambda asg, clu, closing=closing:
+             field(clu.get(closing, 0), 70, 2) == 3 and closing - 1 in clu)
+    expect_flags("flag from the cycle after the closing word", dict(zip(shown, (0, 1, 1))))
+    s.idle(60)
+
+    # A dropped target 3 word clears nothing
+    clear()
+    s.hit(rng.choice(regions), gap=2)
+    clear(gap=2)
+    flagged = some_hits(3)
+    clear()
+    clean = some_hits(2, last=True)
+    expect_flags("hits after a dropped target 3 word", {h: 1 for h in flagged})
+    expect_flags("hits after the clear that follows it", {h: 0 for h in clean})
+    s.idle(60)
+
+    # A clear as the first word after a reset, and after the next reset a
+    # clear that follows a drop within the first few words
+    saved = [dict(regs) for regs in s.regs]
+    s.hit(rng.choice(regions), gap=2)
+    s.hit(rng.choice(regions))
+    s.idle(40)
+    s.reset()
+    clear()
+    for region in regions:
+        s.write_regs(region, saved[region])
+    clean = some_hits(6, last=True)
+    expect_flags("hits after a clear that was the first word after a reset", {h: 0 for h in clean})
+    s.idle(60)
+
+    s.reset()
+    s.write_regs(0, saved[0], gap=2)
+    s.write_regs(0, saved[0], gap=2)
+    flagged = s.hit(0)
+    clear()
+    for region in regions:
+        s.write_regs(region, saved[region])
+    clean = some_hits(4, last=True)
+    expect_flags("hit between the drop and the clear after the reset", {flagged: 1})
+    expect_flags("hits after the clear after the reset", {h: 0 for h in clean})
+    s.idle(60)
+    s.goals = ["clear_accepted", "clear_dropped", "clear_first_after_reset", "clear_removes_drop",
+               "clear_removes_cut", "clear_during_stream", "clear_between_hit_and_assignment",
+               "hit_at_clear_plus_4", "drop_at_clear_plus_1", "drop_at_clear_plus_2",
+               "drop_at_clear_plus_3", "drop_at_clear_minus_1", "drop_at_clear_minus_2",
+               "drop_at_clear_minus_3", "drop_at_clear_minus_4", "closing_at_clear_plus_0",
+               "closing_at_clear_plus_1", "closing_at_clear_plus_2", "cut_kept_at_clear_plus_1",
+               "cut_kept_at_clear_plus_2", "cut_kept_at_clear_plus_3",
+               "cut_removed_at_clear_plus_3", "stream_cut", "link_error_set", "link_error_clear"]
+
+
 BUILDERS = {name: globals()[f"build_{name}"] for name in RUNS}
 SEEDS = {name: 0x6B10 + 17 * n for n, name in enumerate(RUNS)}
 
diff -ruN a/model/kingcup_model.py b/model/kingcup_model.py
--- a/model/kingcup_model.py
+++ b/model/kingcup_model.py
@@ -285,7 +285,10 @@
         self.event = 0
         self.index = 0
         self.drop_seen = False
+        self.last_drop = None
         self.closing_cycles = []
+        self.clear_cycles = []
+        self.pending_flags = []
         self.lanes = {QUERY: [0] * LANES, WEIGHT: [0] * LANES}
         self.masks = {QUERY: 0, WEIGHT: 0}
         self.regions = [decode_region(0) for _ in range(REGIONS)]
@@ -302,6 +305,7 @@
                 self.coverage[f"reset_discards_{name}_words"] += 1
             for c in late:
                 del outputs[c]
+        self._settle_flags()
 
         # A lane 7 word that wrote shortly before the reset may or may not have
         # reached the memory, so its word becomes undefined until rewritten.
@@ -320,10 +324,19 @@
     # Link words
 
     def step(self, cycle, hit_type, data):
-        accepted = self.last_accepted is None or cycle - self.last_accepted >= MIN_SPACING
+        first = self.last_accepted is None
+        accepted = first or cycle - self.last_accepted >= MIN_SPACING
         self.coverage[f"type{hit_type}_{'accepted' if accepted else 'dropped'}"] += 1
         if accepted:
             self.last_accepted = cycle
+        if self.clear_cycles and 0 < cycle - self.clear_cycles[-1] < MIN_SPACING:
+            self.coverage[f"drop_at_clear_plus_{cycle - self.clear_cycles[-1]}"] += 1
+
+        if hit_type == CONFIG and field(data, 41, 2) == NO_TARGET:
+            if not accepted:
+                self.coverage["clear_dropped"] += 1
+            elif first:
+                self.coverage["clear_first_after_reset"] += 1
 
         if hit_type in (HIT, LAST_HIT) and accepted:
             self._hit(cycle, data, hit_type == LAST_HIT)
@@ -338,6 +351,7 @@
             self._end_event(cycle)
         if not accepted:
             self.drop_seen = True
+            self.last_drop = cycle
 
     def _configure(self, cycle, data):
         target = field(data, 41, 2)
@@ -349,6 +363,7 @@
             self.regions[address & 0xF] = decode_region(value)
             return
         if target == NO_TARGET:
+            self._clear_flag(cycle)
             return
 
         self.lanes[target][lane] = value
@@ -389,14 +404,16 @@
         slot, confidence, under, _ = score_hit(hit["f"], weights, queries,
                                                self.regions[region], self.coverage)
 
+        # Bit 61 holds the drop part for now. The cut part waits for the clear
+        # words up to three cycles before the assignment word, see _settle_flags.
         assignment_cycle = cycle + LATENCY
-        cut_seen = any(closing < assignment_cycle for closing in self.closing_cycles)
-        link_error = int(self.drop_seen or cut_seen)
         self.asg[assignment_cycle] = assignment_word(
             hit["energy"], hit["x"], hit["y"], region, slot, confidence,
-            self.event, self.index, under, int(last), link_error)
+            self.event, self.index, under, int(last), int(self.drop_seen))
+        self.pending_flags.append((cycle, assignment_cycle))
+        if self.clear_cycles and cycle - self.clear_cycles[-1] == MIN_SPACING:
+            self.coverage["hit_at_clear_plus_4"] += 1
         self.coverage["under" if under else "over"] += 1
-        self.coverage["link_error_set" if link_error else "link_error_clear"] += 1
         if self.index == 127:
             self.coverage["index_wrap"] += 1
         self.index = (self.index + 1) % 128
@@ -420,6 +437,51 @@
         self.event = (self.event + 1) % 256
         self.index = 0
 
+    # Link-error flag
+
+    def _clear_flag(self, cycle):
+        self.coverage["clear_accepted"] += 1
+        if self.drop_seen:
+            self.coverage["clear_removes_drop"] += 1
+        if self.last_drop is not None and cycle - self.last_drop <= MIN_SPACING:
+            self.coverage[f"drop_at_clear_minus_{cycle - self.last_drop}"] += 1
+        self.drop_seen = False
+        self.clear_cycles.append(cycle)
+
+    def _cut_part(self, assignment_cycle, clears):
+        return int(any(closing < assignment_cycle
+                       and not any(closing <= c + 1 and c + 3 <= assignment_cycle for c in clears)
+                       for closing in self.closing_cycles))
+
+    def _settle_flags(self):
+        cover = self.coverage
+        for hit_cycle, assignment_cycle in self.pending_flags:
+            if assignment_cycle not in self.asg:
+                continue
+            cut = self._cut_part(assignment_cycle, self.clear_cycles)
+            self.asg[assignment_cycle] |= cut << 61
+            link_error = field(self.asg[assignment_cycle], 61, 1)
+            cover["link_error_set" if link_error else "link_error_clear"] += 1
+
+            # Coverage of the cycle edges
+            if not cut and self._cut_part(assignment_cycle, []):
+                cover["clear_removes_cut"] += 1
+            for c in self.clear_cycles:
+                if hit_cycle < c < assignment_cycle:
+                    cover["clear_between_hit_and_assignment"] += 1
+                others = [other for other in self.clear_cycles if other != c]
+                if assignment_cycle - c in (1, 2, 3) and self._cut_part(assignment_cycle, others):
+                    cover[f"cut_{'kept' if cut else 'removed'}_at_clear_plus_"
+                          f"{assignment_cycle - c}"] += 1
+        self.pending_flags = []
+
+        for c in self.clear_cycles:
+            if c in self.clu:
+                cover["clear_during_stream"] += 1
+            for closing in self.closing_cycles:
+                if 0 <= closing - c <= 4:
+                    cover[f"closing_at_clear_plus_{closing - c}"] += 1
+
     # Cluster stream
 
     def _emit_cluster(self, cycle, data):
@@ -503,6 +565,7 @@
         if reset_start is not None and previous - reset_start + 1 < MIN_RESET:
             raise ModelError(f"cycle {reset_start}: reset shorter than {MIN_RESET} cycles")
         self._finish_stream(None)
+        self._settle_flags()
         return sorted(self.asg.items()), sorted(self.clu.items())
 
 
@@ -702,6 +765,74 @@
                               (r + 30, pack(ASG_FIELDS, **zero_shift))])
     test.equal("reset stream", clu, [])
 
+    # Clear word against drops: c is the clear, and each case lists the
+    # flag of the assignment word of every hit in hit order.
+    clear = (CONFIG, config_word(NO_TARGET, 0, 0, 0))
+    dropped_clear = (CONFIG, config_word(NO_TARGET, 5, 9, 0x1234))
+
+    def drop_flags(layout, resets=()):
+        words, cycle = configured([0])
+        c = cycle + 60
+        for offset, word in layout.items():
+            words[c + offset] = word
+        asg = dict(simulate(stimulus_from(words, [(c + r, n) for r, n in resets]))[0])
+        return [field(asg[c + offset + LATENCY], 61, 1)
+                for offset, word in sorted(layout.items())
+                if word[0] in (HIT, LAST_HIT) and c + offset + LATENCY in asg]
+
+    hit = (HIT, hit_a)
+    test.equal("hit at c + 4 after a drop before c", drop_flags(
+        {-24: hit, -22: hit, -8: hit, 0: clear, 4: hit}), [0, 1, 0])
+    for k in (1, 2, 3):
+        test.equal(f"drop at c + {k}", drop_flags({-4: hit, 0: clear, k: hit, 4: hit}), [0, 1])
+    test.equal("drops at c - 3 to c - 1", drop_flags(
+        {-4: hit, -3: hit, -2: hit, -1: hit, 0: clear, 4: hit}), [0, 0])
+    test.equal("hit before the clear keeps its drop part", drop_flags(
+        {-8: hit, -7: hit, -4: hit, 0: clear, 4: hit}), [0, 1, 0])
+    test.equal("dropped target 3 word", drop_flags(
+        {-8: hit, -6: hit, -4: clear, -2: dropped_clear, 0: hit, 4: clear, 8: hit}),
+        [0, 1, 0])
+
+    # Clear after a reset in c - 2: as the first word, and as the word
+    # that a drop after the reset is measured from
+    test.equal("clear as the first word after a reset", drop_flags(
+        {-60: hit, -59: hit, -56: hit, 0: clear, 4: hit}, resets=[(-2, 2)]), [0, 1, 0])
+    test.equal("drop after a clear that follows a reset", drop_flags(
+        {0: clear, 2: hit, 4: hit, 8: clear, 12: hit}, resets=[(-2, 2)]), [1, 0])
+
+    # Clear word against the cut above, whose closing word is in t + 51
+    def cut_flags(clear_cycle, hits, reset=None, with_clear=True):
+        words, cycle = configured([0, 1])
+        t = cycle + 40
+        for n, data in enumerate((hit_word([10, 0, 0, 0], 100, 0, 1, 1),
+                                  hit_word([12, 0, 0, 0], 100, 0, 1, 1),
+                                  hit_word([10, 0, 0, 0], 100, 1, 1, 1))):
+            words[t + 4 * n] = (HIT, data)
+        words[t + 12] = (LAST_HIT, hit_word([12, 0, 0, 0], 100, 1, 1, 1))
+        words[t + 16] = (EVENT_END, 0)
+        if with_clear:
+            words[t + clear_cycle] = clear
+        for offset in hits:
+            words[t + offset] = (HIT, hit_a)
+        resets = [] if reset is None else [(t + reset, 2)]
+        asg, clu, _ = simulate(stimulus_from(words, resets))
+        flags = [(c - t - clear_cycle, field(d, 61, 1)) for c, d in asg if c > t + LATENCY + 16]
+        return flags, clu
+
+    test.equal("closing word in c + 1, up to c + 2",
+               cut_flags(50, [20, 24, 28])[0], [(-2, 0), (2, 1), (6, 0)])
+    test.equal("closing word in c + 1, from c + 3", cut_flags(50, [21, 25])[0], [(-1, 0), (3, 0)])
+    test.equal("closing word in c + 2, up to c + 2", cut_flags(49, [23, 27])[0], [(2, 0), (6, 1)])
+    test.equal("closing word in c + 2, from c + 3", cut_flags(49, [20, 24])[0], [(-1, 0), (3, 1)])
+    test.equal("earlier closing word, up to c + 2",
+               cut_flags(80, [50, 54, 58])[0], [(-2, 1), (2, 1), (6, 0)])
+    test.equal("earlier closing word, from c + 3", cut_flags(80, [51, 55])[0], [(-1, 1), (3, 0)])
+    test.equal("clear leaves the cut stream alone", cut_flags(49, [20])[1],
+               cut_flags(49, [20], with_clear=False)[1])
+    test.equal("reset settles the flag with the clear",
+               [cut_flags(50, [25], reset=53, with_clear=flag)[0] for flag in (True, False)],
+               [[(3, 0)], [(3, 1)]])
+
     # Refusals
     words, cycle = configured([0])
     words[cycle + 40] = (HIT, hit_word([1, 2, 3, 4], 5, 1, 0, 0))
