#!/usr/bin/env python3
"""Cycle-level reference model of Kingcup-CLU.

The model takes the words on the west link cycle by cycle and returns every
assignment word and cluster word with the cycle in which it is on the east
edge. It refuses stimuli whose results would depend on undefined memory
contents, so every expected value it returns is fully determined.
"""

import argparse
import collections
import sys

TABLE_SIZE = 64
REGIONS = 16
SLOTS = 16
MEMORY_WORDS = 64
LANE_BITS = 32
LANES = 8

LATENCY = 28
STREAM_DELAY = 36
MIN_SPACING = 4
MIN_RESET = 2
LANE7_SETTLE = 24

HIT, LAST_HIT, CONFIG, EVENT_END = 0, 1, 2, 3
QUERY, WEIGHT, REGION_REGS, NO_TARGET = 0, 1, 2, 3
FULL_MASK = (1 << (LANES - 1)) - 1

ENERGY_MAX = (1 << 23) - 1
POSITION_SUM_MAX = (1 << 18) - 1
SUM_MODULUS = 1 << 32

UNSETTLED = "unsettled"

Word = collections.namedtuple("Word", "cycle rst_n hit_valid hit_type hit_data")


class ModelError(Exception):
    """The stimulus breaks a rule of the interface, so no result is defined."""


# Arithmetic

def rne(value, shift):
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        return quotient + 1
    return quotient


def sat(value, low, high):
    return max(low, min(value, high))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# Tables

def exp_entry(d):
    # floor(255 * 2^(-d/8) + 0.5) in integers: the largest n with
    # (2n - 1)^8 * 2^d <= 510^8. EXP[8] is an exact tie (127.5) and rounds up.
    n = 255
    while n > 0 and (2 * n - 1) ** 8 * 2 ** d > 510 ** 8:
        n -= 1
    return n


def recip_entry(i):
    divisor = 64 * i + 32
    return min(255, (2 * 65280 + divisor) // (2 * divisor))


EXP = [exp_entry(d) for d in range(TABLE_SIZE)]
RECIP = [recip_entry(i) for i in range(TABLE_SIZE)]


# Word layouts

def hit_word(f, energy, region, x, y):
    word = 0
    for j, feature in enumerate(f):
        word |= (feature & 0xFF) << (8 * j)
    return word | energy << 32 | region << 48 | x << 52 | y << 58


def config_word(target, lane, address, data):
    return (data & 0xFFFFFFFF) | address << 32 | lane << 38 | target << 41


def region_data(embed_shift, key_shift, score_shift, output_shift, threshold):
    return (embed_shift | key_shift << 4 | score_shift << 8
            | output_shift << 12 | threshold << 16)


def decode_hit(data):
    return {
        "f": [signed(field(data, 8 * j, 8), 8) for j in range(4)],
        "energy": field(data, 32, 16),
        "region": field(data, 48, 4),
        "x": field(data, 52, 6),
        "y": field(data, 58, 6),
    }


def decode_region(data):
    return {
        "embed_shift": field(data, 0, 4),
        "key_shift": field(data, 4, 4),
        "score_shift": field(data, 8, 4),
        "output_shift": field(data, 12, 4),
        "threshold": field(data, 16, 8),
    }


def pack_weights(embed, key, embed_bias, key_bias):
    """Return the four 256-bit weight words of a region (k = 0 to 3)."""
    words = [0, 0, 0, 0]
    for i in range(8):
        for j in range(4):
            words[0] |= (embed[i][j] & 0xFF) << (8 * (4 * i + j))
        for j in range(8):
            words[1 + i // 4] |= (key[i][j] & 0xFF) << (8 * (8 * (i % 4) + j))
    for n in range(8):
        words[3] |= (embed_bias[n] & 0xFFFF) << (16 * n)
        words[3] |= (key_bias[n] & 0xFFFF) << (16 * (n + 8))
    return words


def pack_queries(query):
    """Return the four 256-bit query words of a region (p = 0 to 3)."""
    words = [0, 0, 0, 0]
    for q in range(SLOTS):
        for d in range(8):
            words[d // 2] |= (query[q][d] & 0xFF) << (8 * (2 * q + d % 2))
    return words


def unpack_weights(words):
    byte = lambda word, n: signed(field(word, 8 * n, 8), 8)
    half = lambda word, n: signed(field(word, 16 * n, 16), 16)
    embed = [[byte(words[0], 4 * i + j) for j in range(4)] for i in range(8)]
    key = [[byte(words[1 + i // 4], 8 * (i % 4) + j) for j in range(8)] for i in range(8)]
    embed_bias = [half(words[3], n) for n in range(8)]
    key_bias = [half(words[3], n + 8) for n in range(8)]
    return embed, key, embed_bias, key_bias


def unpack_queries(words):
    return [[signed(field(words[d // 2], 8 * (2 * q + d % 2), 8), 8) for d in range(8)]
            for q in range(SLOTS)]


def assignment_word(energy, x, y, region, slot, confidence, event, index,
                    under, last, link_error):
    return (energy | x << 16 | y << 22 | region << 28 | slot << 32
            | confidence << 36 | event << 44 | index << 52 | under << 59
            | last << 60 | link_error << 61)


def cluster_word(cluster, energy, x_sum, y_sum, event, empty, last):
    return (cluster | energy << 8 | x_sum << 31 | y_sum << 49
            | (event & 7) << 67 | empty << 70 | last << 71)


# Hit arithmetic

def score_hit(f, weights, queries, regs, coverage=None):
    """Return (slot, confidence, under, details) for one hit."""
    cover = coverage if coverage is not None else collections.Counter()
    embed, key, embed_bias, key_bias = weights

    def rounding(stage, value, shift):
        if shift:
            remainder = value - ((value >> shift) << shift)
            if remainder == 1 << (shift - 1):
                cover[f"{stage}_tie_{'odd' if (value >> shift) & 1 else 'even'}"] += 1
        return rne(value, shift)

    e = []
    for i in range(8):
        a = embed_bias[i] + sum(embed[i][j] * f[j] for j in range(4))
        cover["embed_negative" if a < 0 else "embed_positive"] += 1
        rounded = rounding("embed", max(a, 0), regs["embed_shift"])
        cover["embed_clip" if rounded > 127 else "embed_max" if rounded == 127 else "embed_free"] += 1
        e.append(min(rounded, 127))

    k = []
    for i in range(8):
        c = key_bias[i] + sum(key[i][j] * e[j] for j in range(8))
        rounded = rounding("key", c, regs["key_shift"])
        cover[bound_label("key", rounded)] += 1
        k.append(sat(rounded, -128, 127))

    scores = []
    for q in range(SLOTS):
        u = sum(queries[q][d] * k[d] for d in range(8))
        rounded = rounding("score", u, regs["score_shift"])
        cover[bound_label("score", rounded)] += 1
        scores.append(sat(rounded, -128, 127))

    best = max(scores)
    slot = scores.index(best)
    if scores.count(best) > 1:
        cover["winner_tie"] += 1
        if slot:
            cover["winner_tie_not_slot0"] += 1
    if scores.count(best) == SLOTS:
        cover["scores_all_equal"] += 1
    distances = [best - s for s in scores]
    for distance in distances:
        cover["distance_clip" if distance > 63 else "distance_max" if distance == 63 else "distance_free"] += 1
    total = sum(EXP[min(distance, 63)] for distance in distances)
    confidence = RECIP[total >> 6]
    threshold = regs["threshold"]
    under = int(confidence < threshold)
    if confidence == threshold:
        cover["confidence_at_threshold"] += 1
    if confidence == threshold - 1:
        cover["confidence_below_threshold_by_one"] += 1
    for name in ("embed_shift", "key_shift", "score_shift"):
        cover[f"{name}_{regs[name]}"] += 1
    return slot, confidence, under, {"e": e, "k": k, "scores": scores, "total": total}


def bound_label(stage, value):
    if value > 127:
        return f"{stage}_sat_high"
    if value < -128:
        return f"{stage}_sat_low"
    if value == 127:
        return f"{stage}_max"
    if value == -128:
        return f"{stage}_min"
    return f"{stage}_free"


def output_sum(total, shift, cover, name):
    if shift:
        remainder = total - ((total >> shift) << shift)
        if remainder == 1 << (shift - 1):
            cover[f"output_tie_{'odd' if (total >> shift) & 1 else 'even'}"] += 1
    rounded = rne(total, shift)
    if rounded > POSITION_SUM_MAX:
        cover[f"{name}_sat"] += 1
    elif rounded == POSITION_SUM_MAX:
        cover[f"{name}_max"] += 1
    return sat(rounded, 0, POSITION_SUM_MAX)


# Cycle model

class Stream:
    def __init__(self, end_cycle, event, sums, output_shifts):
        self.end_cycle = end_cycle
        self.event = event
        self.sums = sums
        self.output_shifts = output_shifts


class KingcupModel:
    def __init__(self):
        self.weight_memory = [None] * MEMORY_WORDS
        self.query_memory = [None] * MEMORY_WORDS
        self.memory_writes = []
        self.asg = {}
        self.clu = {}
        self.coverage = collections.Counter()
        self._clear()

    def _clear(self):
        self.last_accepted = None
        self.event = 0
        self.index = 0
        self.drop_seen = False
        self.closing_cycles = []
        self.lanes = {QUERY: [0] * LANES, WEIGHT: [0] * LANES}
        self.masks = {QUERY: 0, WEIGHT: 0}
        self.regions = [decode_region(0) for _ in range(REGIONS)]
        self.sums = {}
        self.stream = None

    # Reset

    def _reset(self, cycle):
        self._finish_stream(None)
        for name, outputs in (("assignment", self.asg), ("cluster", self.clu)):
            late = [c for c in outputs if c > cycle]
            if late:
                self.coverage[f"reset_discards_{name}_words"] += 1
            for c in late:
                del outputs[c]

        # A lane 7 word that wrote shortly before the reset may or may not have
        # reached the memory, so its word becomes undefined until rewritten.
        for write_cycle, memory, address in self.memory_writes:
            if cycle - write_cycle < LANE7_SETTLE:
                memory[address] = UNSETTLED
                self.coverage["reset_after_recent_lane7"] += 1
        self.memory_writes = [w for w in self.memory_writes if cycle - w[0] < LANE7_SETTLE]

        if self.masks[QUERY] or self.masks[WEIGHT]:
            self.coverage["reset_mid_collection"] += 1
        if self.stream is not None or self.sums:
            self.coverage["reset_mid_event"] += 1
        self._clear()

    # Link words

    def step(self, cycle, hit_type, data):
        accepted = self.last_accepted is None or cycle - self.last_accepted >= MIN_SPACING
        self.coverage[f"type{hit_type}_{'accepted' if accepted else 'dropped'}"] += 1
        if accepted:
            self.last_accepted = cycle

        if hit_type in (HIT, LAST_HIT) and accepted:
            self._hit(cycle, data, hit_type == LAST_HIT)
        elif hit_type == CONFIG and accepted:
            self._configure(cycle, data)
        elif hit_type == CONFIG:
            if self.masks[QUERY] or self.masks[WEIGHT]:
                self.coverage["collection_cancelled"] += 1
            self.masks = {QUERY: 0, WEIGHT: 0}

        if hit_type in (LAST_HIT, EVENT_END):
            self._end_event(cycle)
        if not accepted:
            self.drop_seen = True

    def _configure(self, cycle, data):
        target = field(data, 41, 2)
        lane = field(data, 38, 3)
        address = field(data, 32, 6)
        value = field(data, 0, 32)
        self.coverage[f"target{target}"] += 1
        if target == REGION_REGS:
            self.regions[address & 0xF] = decode_region(value)
            return
        if target == NO_TARGET:
            return

        self.lanes[target][lane] = value
        if lane < LANES - 1:
            if self.masks[target] >> lane & 1:
                self.coverage["lane_repeated"] += 1
            self.masks[target] |= 1 << lane
            return
        memory = self.query_memory if target == QUERY else self.weight_memory
        if self.masks[target] == FULL_MASK:
            memory[address] = sum(v << (LANE_BITS * n) for n, v in enumerate(self.lanes[target]))
            self.memory_writes = [w for w in self.memory_writes if cycle - w[0] < LANE7_SETTLE]
            self.memory_writes.append((cycle, memory, address))
            self.coverage["memory_written"] += 1
        else:
            self.coverage["lane7_incomplete"] += 1
        self.masks[target] = 0

    def _region_words(self, memory, name, region, cycle):
        words = []
        for offset in range(4):
            word = memory[4 * region + offset]
            if word is None:
                raise ModelError(f"cycle {cycle}: hit in region {region} reads {name} word "
                                 f"{4 * region + offset}, never written since power-up")
            if word == UNSETTLED:
                raise ModelError(f"cycle {cycle}: hit in region {region} reads {name} word "
                                 f"{4 * region + offset}, written less than {LANE7_SETTLE} "
                                 "cycles before a reset")
            words.append(word)
        return words

    def _hit(self, cycle, data, last):
        hit = decode_hit(data)
        region = hit["region"]
        weights = unpack_weights(self._region_words(self.weight_memory, "weight", region, cycle))
        queries = unpack_queries(self._region_words(self.query_memory, "query", region, cycle))
        slot, confidence, under, _ = score_hit(hit["f"], weights, queries,
                                               self.regions[region], self.coverage)

        assignment_cycle = cycle + LATENCY
        cut_seen = any(closing < assignment_cycle for closing in self.closing_cycles)
        link_error = int(self.drop_seen or cut_seen)
        self.asg[assignment_cycle] = assignment_word(
            hit["energy"], hit["x"], hit["y"], region, slot, confidence,
            self.event, self.index, under, int(last), link_error)
        self.coverage["under" if under else "over"] += 1
        self.coverage["link_error_set" if link_error else "link_error_clear"] += 1
        if self.index == 127:
            self.coverage["index_wrap"] += 1
        self.index = (self.index + 1) % 128

        if not under:
            cluster = SLOTS * region + slot
            sums = self.sums.setdefault(cluster, [0, 0, 0])
            for n, weight in enumerate((1, hit["x"], hit["y"])):
                total = sums[n] + weight * hit["energy"]
                if total >= SUM_MODULUS:
                    self.coverage["sum_wrap"] += 1
                sums[n] = total % SUM_MODULUS

    def _end_event(self, cycle):
        self._finish_stream(cycle)
        shifts = [regs["output_shift"] for regs in self.regions]
        self.stream = Stream(cycle, self.event, self.sums, shifts)
        self.sums = {}
        if self.event == 255:
            self.coverage["event_wrap"] += 1
        self.event = (self.event + 1) % 256
        self.index = 0

    # Cluster stream

    def _emit_cluster(self, cycle, data):
        if cycle in self.clu:
            raise ModelError(f"internal: two cluster words in cycle {cycle}")
        self.clu[cycle] = data

    def _finish_stream(self, next_end):
        stream = self.stream
        if stream is None:
            return
        self.stream = None
        start = stream.end_cycle + STREAM_DELAY
        clusters = sorted(stream.sums)
        if not clusters:
            self._emit_cluster(start, cluster_word(0, 0, 0, 0, stream.event, 1, 1))
            self.coverage["stream_empty"] += 1
            return

        gap = None if next_end is None else next_end - stream.end_cycle
        if gap is not None and len(clusters) >= gap:
            sent = clusters[:gap - 1]
            closing = stream.end_cycle + 35 + gap
            self.closing_cycles.append(closing)
            self.coverage["stream_cut"] += 1
            if len(clusters) == gap:
                self.coverage["stream_cut_exact_fit"] += 1
        else:
            sent = clusters
            closing = None
            if gap is not None and len(clusters) == gap - 1:
                self.coverage["stream_full_tight"] += 1
            self.coverage["stream_full"] += 1

        for k, cluster in enumerate(sent):
            energy_sum, x_total, y_total = stream.sums[cluster]
            shift = stream.output_shifts[cluster // SLOTS]
            self.coverage[f"output_shift_{shift}"] += 1
            if energy_sum > ENERGY_MAX:
                self.coverage["energy_sat"] += 1
            x_sum = output_sum(x_total, shift, self.coverage, "x_sum")
            y_sum = output_sum(y_total, shift, self.coverage, "y_sum")
            last = int(closing is None and k == len(sent) - 1)
            self._emit_cluster(start + k, cluster_word(
                cluster, min(energy_sum, ENERGY_MAX), x_sum, y_sum, stream.event, 0, last))
        if closing is not None:
            self._emit_cluster(closing, cluster_word(0, 0, 0, 0, stream.event, 1, 1))

    # Whole run

    def run(self, stimulus):
        """Return (asg, clu): sorted lists of (cycle, data)."""
        words = [Word(*w) if not isinstance(w, Word) else w for w in stimulus]
        if len(words) < MIN_RESET or any(words[c].cycle != c or words[c].rst_n for c in range(MIN_RESET)):
            raise ModelError("the stimulus must start with rst_n low in cycles 0 and 1")

        previous = None
        reset_start = None
        for word in words:
            if previous is not None and word.cycle <= previous:
                raise ModelError(f"cycle {word.cycle}: stimulus cycles must ascend")
            if not (0 <= word.hit_type <= 3 and 0 <= word.hit_data < 1 << 64):
                raise ModelError(f"cycle {word.cycle}: hit_type or hit_data out of range")

            if reset_start is not None and (word.rst_n or word.cycle != previous + 1):
                if previous - reset_start + 1 < MIN_RESET:
                    raise ModelError(f"cycle {reset_start}: reset shorter than {MIN_RESET} cycles")
                reset_start = None
            previous = word.cycle

            if not word.rst_n:
                if reset_start is None:
                    reset_start = word.cycle
                    self._reset(word.cycle)
                if word.hit_valid:
                    self.coverage["word_during_reset"] += 1
                continue
            if word.hit_valid:
                self.step(word.cycle, word.hit_type, word.hit_data)

        if reset_start is not None and previous - reset_start + 1 < MIN_RESET:
            raise ModelError(f"cycle {reset_start}: reset shorter than {MIN_RESET} cycles")
        self._finish_stream(None)
        return sorted(self.asg.items()), sorted(self.clu.items())


def simulate(stimulus):
    model = KingcupModel()
    asg, clu = model.run(stimulus)
    return asg, clu, model.coverage


# Self-test

ASG_FIELDS = {"energy": (0, 16), "x": (16, 6), "y": (22, 6), "region": (28, 4),
              "slot": (32, 4), "confidence": (36, 8), "event": (44, 8), "index": (52, 7),
              "under": (59, 1), "last": (60, 1), "link_error": (61, 1)}
CLU_FIELDS = {"cluster": (0, 8), "energy": (8, 23), "x_sum": (31, 18), "y_sum": (49, 18),
              "event": (67, 3), "empty": (70, 1), "last": (71, 1)}


def pack(fields, **values):
    word = 0
    for name, value in values.items():
        low, width = fields[name]
        assert 0 <= value < 1 << width, name
        word |= value << low
    return word


def test_config(region, threshold, output_shift):
    """Words that load the hand-worked region: W_e[i][0] = 1, b_e[i] = i,
    W_k = identity, b_k = 0, Q[q][q] = 1 for q < 8 and zero otherwise."""
    embed = [[1, 0, 0, 0] for _ in range(8)]
    key = [[int(i == j) for j in range(8)] for i in range(8)]
    query = [[int(q == d) for d in range(8)] for q in range(SLOTS)]
    words = []
    for target, contents in ((WEIGHT, pack_weights(embed, key, list(range(8)), [0] * 8)),
                             (QUERY, pack_queries(query))):
        for offset, value in enumerate(contents):
            for lane in range(LANES):
                words.append(config_word(target, lane, 4 * region + offset,
                                         field(value, LANE_BITS * lane, LANE_BITS)))
    words.append(config_word(REGION_REGS, 0, region, region_data(1, 0, 0, output_shift, threshold)))
    return words


def show(value):
    if isinstance(value, (list, tuple)):
        return "[" + ", ".join(show(v) for v in value) + "]"
    if isinstance(value, int) and value > 0xFFFF:
        return f"0x{value:x}"
    return repr(value)


class SelfTest:
    def __init__(self):
        self.failures = 0
        self.checks = 0

    def equal(self, name, got, expected):
        self.checks += 1
        if got != expected:
            self.failures += 1
            print(f"FAIL {name}: got {show(got)}, expected {show(expected)}")

    def raises(self, name, stimulus):
        self.checks += 1
        try:
            simulate(stimulus)
        except ModelError as error:
            return str(error)
        self.failures += 1
        print(f"FAIL {name}: the model accepted an undefined stimulus")
        return None


def stimulus_from(words_by_cycle, resets=()):
    lines = [Word(0, 0, 0, 0, 0), Word(1, 0, 0, 0, 0)]
    low = {c for start, length in resets for c in range(start, start + length)}
    for cycle in sorted(set(words_by_cycle) | low):
        hit_type, data = words_by_cycle.get(cycle, (0, 0))
        lines.append(Word(cycle, int(cycle not in low), int(cycle in words_by_cycle), hit_type, data))
    return lines


def configured(regions, threshold=23, output_shift=1, start=2):
    words = {}
    cycle = start
    for region in regions:
        for data in test_config(region, threshold, output_shift):
            words[cycle] = (CONFIG, data)
            cycle += 4
    return words, cycle


def self_test():
    test = SelfTest()

    # Rounding and saturation
    for value, shift, expected in ((5, 1, 2), (7, 1, 4), (-5, 1, -2), (-7, 1, -4),
                                   (6, 2, 2), (10, 2, 2), (9, 2, 2), (11, 2, 3),
                                   (-6, 2, -2), (-10, 2, -2), (-11, 2, -3), (-9, 2, -2),
                                   (-37, 0, -37), (16384, 15, 0), (49152, 15, 2),
                                   (65535, 15, 2), (-16384, 15, 0), (-49152, 15, -2)):
        test.equal(f"rne({value}, {shift})", rne(value, shift), expected)
    test.equal("sat high", sat(300, -128, 127), 127)
    test.equal("sat low", sat(-129, -128, 127), -128)
    test.equal("sat inside", sat(-128, -128, 127), -128)

    # Table ends and the exact tie at EXP[8] = 127.5
    test.equal("EXP[0]", EXP[0], 255)
    test.equal("EXP[8]", EXP[8], 128)
    test.equal("EXP[63]", EXP[63], 1)
    test.equal("RECIP[0]", RECIP[0], 255)
    test.equal("RECIP[4]", RECIP[4], 227)
    test.equal("RECIP[63]", RECIP[63], 16)

    # Hand-worked hits with s_e = 1: a_i = f0 + i, so f0 = 10 gives
    # e = [5, 6, 6, 6, 7, 8, 8, 8] (ties at 11, 13, 15 and 17), scores equal e
    # in slots 0 to 7 and 0 elsewhere, m = 8 with the lowest winner slot 5,
    # S = 197 + 3 * 214 + 234 + 3 * 255 + 8 * 128 = 2862 and RECIP[44] = 23.
    # f0 = 12 gives e = [6, 6, 7, 8, 8, 8, 9, 10], slot 7, S = 2544, RECIP[39] = 26.
    weights = unpack_weights(pack_weights([[1, 0, 0, 0]] * 8,
                                          [[int(i == j) for j in range(8)] for i in range(8)],
                                          list(range(8)), [0] * 8))
    queries = unpack_queries(pack_queries([[int(q == d) for d in range(8)] for q in range(SLOTS)]))
    regs = decode_region(region_data(1, 0, 0, 1, 23))
    slot, confidence, under, details = score_hit([10, -3, 5, 0], weights, queries, regs)
    test.equal("hit A embedding", details["e"], [5, 6, 6, 6, 7, 8, 8, 8])
    test.equal("hit A sum", details["total"], 2862)
    test.equal("hit A result", (slot, confidence, under), (5, 23, 0))
    slot, confidence, under, details = score_hit([12, 0, 0, 0], weights, queries, regs)
    test.equal("hit B embedding", details["e"], [6, 6, 7, 8, 8, 8, 9, 10])
    test.equal("hit B result", (slot, confidence, under, details["total"]), (7, 26, 0, 2544))
    under = score_hit([10, 0, 0, 0], weights, queries, decode_region(region_data(1, 0, 0, 1, 24)))[2]
    test.equal("confidence one below the threshold", under, 1)

    # Stream with a drop-cut (g = 1) and an exact-fit cut (n = g = 2)
    words, cycle = configured([0])
    hit_a = hit_word([10, -3, 5, 0], 1001, 0, 3, 5)
    hit_b = hit_word([12, 0, 0, 0], 2000, 0, 4, 6)
    t = cycle + 40
    words.update({t: (HIT, hit_a), t + 4: (LAST_HIT, hit_b),
                  t + 8: (HIT, hit_a), t + 12: (HIT, hit_b), t + 16: (HIT, hit_a),
                  t + 20: (EVENT_END, 0), t + 21: (EVENT_END, 0), t + 24: (EVENT_END, 0),
                  t + 28: (HIT, hit_a), t + 32: (LAST_HIT, hit_b), t + 34: (EVENT_END, 0)})
    asg, clu, _ = simulate(stimulus_from(words))
    a = dict(energy=1001, x=3, y=5, region=0, slot=5, confidence=23)
    b = dict(energy=2000, x=4, y=6, region=0, slot=7, confidence=26)
    test.equal("assignment words", asg, [
        (t + 28, pack(ASG_FIELDS, **a, event=0, index=0)),
        (t + 32, pack(ASG_FIELDS, **b, event=0, index=1, last=1)),
        (t + 36, pack(ASG_FIELDS, **a, event=1, index=0)),
        (t + 40, pack(ASG_FIELDS, **b, event=1, index=1)),
        (t + 44, pack(ASG_FIELDS, **a, event=1, index=2)),
        (t + 56, pack(ASG_FIELDS, **a, event=4, index=0, link_error=1)),
        (t + 60, pack(ASG_FIELDS, **b, event=4, index=1, last=1, link_error=1)),
    ])
    # SX = 3003 and SY = 5005 at s_o = 1 are ties: 1501.5 rounds to 1502, 2502.5 to 2502.
    test.equal("cluster words", clu, [
        (t + 40, pack(CLU_FIELDS, cluster=5, energy=1001, x_sum=1502, y_sum=2502, event=0)),
        (t + 41, pack(CLU_FIELDS, cluster=7, energy=2000, x_sum=4000, y_sum=6000, event=0, last=1)),
        (t + 56, pack(CLU_FIELDS, event=1, empty=1, last=1)),
        (t + 57, pack(CLU_FIELDS, event=2, empty=1, last=1)),
        (t + 60, pack(CLU_FIELDS, event=3, empty=1, last=1)),
        (t + 68, pack(CLU_FIELDS, cluster=5, energy=1001, x_sum=1502, y_sum=2502, event=4)),
        (t + 69, pack(CLU_FIELDS, event=4, empty=1, last=1)),
        (t + 70, pack(CLU_FIELDS, event=5, empty=1, last=1)),
    ])

    # A cut without drops: four clusters and g = 4 send three words and the
    # closing word in t + 51, so the flag shows from assignment cycle t + 52.
    words, cycle = configured([0, 1])
    t = cycle + 40
    for n, hit in enumerate((hit_word([10, 0, 0, 0], 100, 0, 1, 1), hit_word([12, 0, 0, 0], 100, 0, 1, 1),
                             hit_word([10, 0, 0, 0], 100, 1, 1, 1))):
        words[t + 4 * n] = (HIT, hit)
    words[t + 12] = (LAST_HIT, hit_word([12, 0, 0, 0], 100, 1, 1, 1))
    words[t + 16] = (EVENT_END, 0)
    words[t + 20] = (HIT, hit_a)
    words[t + 24] = (LAST_HIT, hit_a)
    asg, clu, _ = simulate(stimulus_from(words))
    flags = [(c - t, field(d, 61, 1)) for c, d in asg]
    test.equal("cut link-error timing", flags[-2:], [(48, 0), (52, 1)])
    test.equal("cut stream", [(c - t, field(d, 0, 8), field(d, 70, 2)) for c, d in clu], [
        (48, 5, 0), (49, 7, 0), (50, 21, 0), (51, 0, 3), (52, 0, 3), (60, 5, 2)])

    # Reset: an assignment due in the reset's first cycle r is kept, one due
    # in r + 1 is not, and a word in the first cycle after the reset counts.
    words, cycle = configured([0])
    r = cycle + 100
    words.update({r - 28: (HIT, hit_a), r - 24: (LAST_HIT, hit_a), r: (HIT, hit_b),
                  r + 2: (HIT, hit_b)})
    asg, clu, _ = simulate(stimulus_from(words, resets=[(r, 2)]))
    # With every shift zero, e = [12 .. 19] and slot 7 wins with S = 1536 + 8 * 49,
    # so the confidence is RECIP[30] = 33.
    zero_shift = dict(energy=2000, x=4, y=6, region=0, slot=7, confidence=33)
    test.equal("reset", asg, [(r, pack(ASG_FIELDS, **a)),
                              (r + 30, pack(ASG_FIELDS, **zero_shift))])
    test.equal("reset stream", clu, [])

    # Refusals
    words, cycle = configured([0])
    words[cycle + 40] = (HIT, hit_word([1, 2, 3, 4], 5, 1, 0, 0))
    test.raises("unwritten region", stimulus_from(words))
    words, cycle = configured([0])
    words[cycle + 40] = (HIT, hit_a)
    test.raises("reset soon after lane 7", stimulus_from(words, resets=[(cycle + 10, 2)]))
    test.equal("reset 24 cycles after lane 7", len(simulate(
        stimulus_from(words, resets=[(cycle + 20, 2)]))[0]), 1)
    test.raises("one-cycle reset", stimulus_from(words, resets=[(cycle + 30, 1)]))

    print(f"self-test: {test.checks - test.failures} of {test.checks} checks passed")
    return 1 if test.failures else 0


def read_stimulus(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if set(line) == {"F"} or set(line) == {"f"}:
                break
            value = int(line, 16)
            control = field(value, 64, 8)
            words.append(Word(value >> 72, control >> 3 & 1, control & 1, control >> 1 & 3,
                              field(value, 0, 64)))
    return words


def main():
    parser = argparse.ArgumentParser(
        description="Cycle-level reference model of Kingcup-CLU.",
        epilog="Examples: python3 model/kingcup_model.py --self-test\n"
               "          python3 model/kingcup_model.py --stim tests/cases/random/stim.hex",
        formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--self-test", action="store_true",
                        help="run the built-in checks; exit 1 on a mismatch")
    parser.add_argument("--stim", help="stim.hex to run; prints the expected words")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.stim:
        asg, clu, _ = simulate(read_stimulus(args.stim))
        for cycle, data in asg:
            print(f"asg {cycle:8d} {data:016x}")
        for cycle, data in clu:
            print(f"clu {cycle:8d} {data:018x}")
        return 0
    parser.print_help()
    return 2


if __name__ == "__main__":
    sys.exit(main())
