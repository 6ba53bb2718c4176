#!/usr/bin/env python3
"""Write the Kingcup-CLU testbench cases (tests/cases/NAME/{stim,asg,clu}.hex)."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from kingcup_model import (  # noqa: E402
    CONFIG, EVENT_END, EXP, HIT, LAST_HIT, LANES, LANE_BITS, NO_TARGET, QUERY,
    RECIP, REGION_REGS, REGIONS, SLOTS, WEIGHT, ModelError, Word, config_word,
    decode_region, field, hit_word, pack_queries, pack_weights, region_data,
    rne, score_hit, simulate, unpack_queries, unpack_weights)

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPO, "tests", "cases")
MAX_CYCLES = 12000
TAIL = 40
FRAME = 504
SLOT_RESULT_MASK = (0xFFF << 32) | (1 << 59)

RUNS = ["workload", "config_order", "spacing", "short_events", "back_to_back",
        "shift_swap", "reset_mid", "reset_random", "saturation", "random", "frame_ends"]


class GeneratorError(Exception):
    pass


# Region contents

def random_contents(rng, bias=4096):
    embed = [[rng.randint(-128, 127) for _ in range(4)] for _ in range(8)]
    key = [[rng.randint(-128, 127) for _ in range(8)] for _ in range(8)]
    embed_bias = [rng.randint(-bias, bias) for _ in range(8)]
    key_bias = [rng.randint(-bias, bias) for _ in range(8)]
    query = [[rng.randint(-128, 127) for _ in range(8)] for _ in range(SLOTS)]
    return pack_weights(embed, key, embed_bias, key_bias), pack_queries(query)


def random_features(rng):
    return [rng.randint(-128, 127) for _ in range(4)]


def smallest_shift(values, limit, fraction=0.03):
    for shift in range(16):
        outside = sum(1 for v in values if not -limit - 1 <= rne(v, shift) <= limit)
        if outside <= fraction * len(values):
            return shift
    return 15


def calibrate(rng, weight_words, query_words, output_shift, under_fraction=0.2, samples=64):
    """Pick the smallest shifts that keep nearly every stage off its limits,
    and a threshold that puts about under_fraction of random hits under it."""
    embed, key, embed_bias, key_bias = unpack_weights(weight_words)
    query = unpack_queries(query_words)
    features = [random_features(rng) for _ in range(samples)]

    a = [[max(embed_bias[i] + sum(embed[i][j] * f[j] for j in range(4)), 0) for i in range(8)]
         for f in features]
    embed_shift = smallest_shift([v for row in a for v in row], 127)
    e = [[min(rne(v, embed_shift), 127) for v in row] for row in a]
    c = [[key_bias[i] + sum(key[i][j] * row[j] for j in range(8)) for i in range(8)] for row in e]
    key_shift = smallest_shift([v for row in c for v in row], 127)
    k = [[max(-128, min(rne(v, key_shift), 127)) for v in row] for row in c]
    u = [sum(query[q][d] * row[d] for d in range(8)) for row in k for q in range(SLOTS)]
    score_shift = smallest_shift(u, 127)

    regs = {"embed_shift": embed_shift, "key_shift": key_shift, "score_shift": score_shift,
            "output_shift": output_shift, "threshold": 0}
    weights = unpack_weights(weight_words)
    confidences = sorted(score_hit(f, weights, query, regs)[1] for f in features)
    regs["threshold"] = confidences[int(under_fraction * len(confidences))]
    return regs


def regs_data(regs):
    return region_data(regs["embed_shift"], regs["key_shift"], regs["score_shift"],
                       regs["output_shift"], regs["threshold"])


# Scenario builder

class Scenario:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.words = {}
        self.cycle = 2
        self.lane7_cycles = []
        self.weight_words = {}
        self.query_words = {}
        self.regs = [decode_region(0) for _ in range(REGIONS)]
        self.differences = []
        self.mutations = []
        self.expectations = []
        self.goals = []

    # Link words

    def put(self, hit_type, data, gap=4, rst_n=1, valid=1):
        if self.cycle in self.words:
            raise GeneratorError(f"{self.name}: two words in cycle {self.cycle}")
        placed = self.cycle
        self.words[placed] = (rst_n, valid, hit_type, data)
        self.cycle += gap
        return placed

    def idle(self, cycles):
        self.cycle += cycles

    def noise(self):
        return self.rng.getrandbits(64)

    def config(self, target, lane, address, data, gap=4):
        # Ignored bits carry random values to show that they are ignored.
        word = config_word(target, lane, address, data) | self.rng.getrandbits(21) << 43
        if target == REGION_REGS:
            word |= self.rng.getrandbits(3) << 38 | self.rng.getrandbits(2) << 36
            word |= self.rng.getrandbits(8) << 24
        elif target == NO_TARGET:
            word |= self.rng.getrandbits(43)
        elif lane < LANES - 1:
            word |= self.rng.getrandbits(6) << 32
        if target in (QUERY, WEIGHT) and lane == LANES - 1:
            self.lane7_cycles.append(self.cycle)
        return self.put(CONFIG, word, gap)

    def filler(self, gap=4):
        return self.config(NO_TARGET, 0, 0, 0, gap)

    def lane(self, target, address, value, lane, gap=4):
        return self.config(target, lane, address, field(value, LANE_BITS * lane, LANE_BITS), gap)

    def write_memory(self, target, address, value, order=None, gap=4, between=None):
        """Send the eight lanes of a memory word; between(lane) may add words after a lane."""
        order = list(range(LANES)) if order is None else order
        for lane in order:
            self.lane(target, address, value, lane, gap)
            if between is not None:
                between(lane)
        if order[-1] == LANES - 1 and set(order[:-1]) >= set(range(LANES - 1)):
            (self.query_words if target == QUERY else self.weight_words)[address] = value

    def write_regs(self, region, regs, gap=4):
        self.regs[region] = dict(regs)
        return self.config(REGION_REGS, 0, region, regs_data(regs), gap)

    def load_region(self, region, weight_words, query_words, regs):
        for k, value in enumerate(weight_words):
            self.write_memory(WEIGHT, 4 * region + k, value)
        for p, value in enumerate(query_words):
            self.write_memory(QUERY, 4 * region + p, value)
        self.write_regs(region, regs)

    def load_random_regions(self, regions, output_shifts=(6, 9), under_fraction=0.2):
        for region in regions:
            weight_words, query_words = random_contents(self.rng)
            regs = calibrate(self.rng, weight_words, query_words,
                             self.rng.randint(*output_shifts), under_fraction)
            self.load_region(region, weight_words, query_words, regs)

    def hit(self, region, f=None, energy=None, x=None, y=None, last=False, gap=4):
        rng = self.rng
        data = hit_word(random_features(rng) if f is None else f,
                        rng.getrandbits(16) if energy is None else energy, region,
                        rng.getrandbits(6) if x is None else x,
                        rng.getrandbits(6) if y is None else y)
        return self.put(LAST_HIT if last else HIT, data, gap)

    def end(self, gap=4):
        return self.put(EVENT_END, self.noise(), gap)

    def reset(self, length=2, settled=True):
        if settled and self.lane7_cycles and self.cycle - self.lane7_cycles[-1] < 24:
            raise GeneratorError(f"{self.name}: reset at {self.cycle} too soon after a lane 7 word")
        for _ in range(length):
            if self.rng.random() < 0.5:
                self.put(self.rng.randint(0, 3), self.noise(), 1, rst_n=0)
            else:
                self.put(0, 0, 1, rst_n=0, valid=0)
        self.regs = [decode_region(0) for _ in range(REGIONS)]

    # Planning against the configuration that the scenario has written

    def region_config(self, region, weights=None, queries=None, regs=None):
        weight_words = [self.weight_words[4 * region + k] for k in range(4)]
        query_words = [self.query_words[4 * region + p] for p in range(4)]
        for address, value in (weights or {}).items():
            weight_words[address - 4 * region] = value
        for address, value in (queries or {}).items():
            query_words[address - 4 * region] = value
        return (unpack_weights(weight_words), unpack_queries(query_words),
                regs or self.regs[region])

    def predict(self, region, f, **changes):
        weights, queries, regs = self.region_config(region, **changes)
        return score_hit(f, weights, queries, regs)[:3]

    def contrasting_features(self, region, tries=2000, **changes):
        """Features whose result changes when the given configuration is applied."""
        for _ in range(tries):
            f = random_features(self.rng)
            if self.predict(region, f) != self.predict(region, f, **changes):
                return f
        return None

    def reachable(self, region, tries=2000):
        """Features that win each reachable slot of a region above its threshold."""
        found = {}
        for _ in range(tries):
            f = random_features(self.rng)
            slot, _, under = self.predict(region, f)
            if not under:
                found.setdefault(slot, f)
        return found

    # Checks

    def around(self, region, write, f=None, **changes):
        """A hit right before a write and the same hit right after it, which
        must differ because the write lies between them."""
        if f is None:
            f = self.contrasting_features(region, **changes)
            if f is None:
                raise GeneratorError(f"{self.name}: no hit shows the write in region {region}")
        data = hit_word(f, self.rng.getrandbits(16), region, self.rng.getrandbits(6),
                        self.rng.getrandbits(6))
        before = self.put(HIT, data)
        write()
        after = self.put(HIT, data)
        self.differences.append((before, after))
        return f

    def sensitive(self, description, edits, asg_cycles=(), clu_cycles=(), mask=SLOT_RESULT_MASK):
        """The listed outputs must change when the stimulus is edited as given,
        which shows that the case can catch the behaviour the edit imitates."""
        self.mutations.append((description, edits, asg_cycles, clu_cycles, mask))

    def expect(self, description, holds):
        """holds(asg, clu) gets the model's words by cycle and must be true."""
        self.expectations.append((description, holds))

    # Result

    def stimulus(self):
        lines = [Word(0, 0, 0, 0, 0), Word(1, 0, 0, 0, 0)]
        for cycle in sorted(self.words):
            rst_n, valid, hit_type, data = self.words[cycle]
            lines.append(Word(cycle, rst_n, valid, hit_type, data))
        return lines


def retarget(word, target):
    rst_n, valid, hit_type, data = word
    return rst_n, valid, hit_type, data & ~(3 << 41) | target << 41


def edited(scenario, edits):
    words = dict(scenario.words)
    for cycle, replacement in edits.items():
        if replacement is None:
            del words[cycle]
        else:
            words[cycle] = replacement
    lines = [Word(0, 0, 0, 0, 0), Word(1, 0, 0, 0, 0)]
    lines += [Word(c, *words[c]) for c in sorted(words)]
    return lines


def finish(scenario):
    """Run the model, apply the scenario's own checks and return the files' records."""
    lines = scenario.stimulus()
    asg, clu, coverage = simulate(lines)
    asg_at = dict(asg)
    clu_at = dict(clu)

    for before, after in scenario.differences:
        first, second = asg_at.get(before + 28), asg_at.get(after + 28)
        if first is None or second is None:
            raise GeneratorError(f"{scenario.name}: hits at {before} and {after} give no assignment")
        if (first ^ second) & SLOT_RESULT_MASK == 0:
            raise GeneratorError(f"{scenario.name}: hits at {before} and {after} do not differ")

    for description, edits, asg_cycles, clu_cycles, mask in scenario.mutations:
        try:
            other_asg, other_clu, _ = simulate(edited(scenario, edits))
        except ModelError as error:
            raise GeneratorError(f"{scenario.name}: edit '{description}' is undefined: {error}")
        other_asg, other_clu = dict(other_asg), dict(other_clu)
        changed = any((asg_at.get(c, 0) ^ other_asg.get(c, 0)) & mask for c in asg_cycles)
        changed |= any(clu_at.get(c) != other_clu.get(c) for c in clu_cycles)
        if not changed:
            raise GeneratorError(f"{scenario.name}: edit '{description}' changes nothing")

    for description, holds in scenario.expectations:
        if not holds(asg_at, clu_at):
            raise GeneratorError(f"{scenario.name}: the model breaks the expectation '{description}'")

    missing = [goal for goal in scenario.goals if not coverage[goal]]
    if missing:
        raise GeneratorError(f"{scenario.name}: not covered: {', '.join(missing)}")

    last = max([lines[-1].cycle] + [c for c, _ in asg] + [c for c, _ in clu])
    lines.append(Word(last + TAIL, 1, 0, 0, 0))
    if lines[-1].cycle > MAX_CYCLES:
        raise GeneratorError(f"{scenario.name}: {lines[-1].cycle} cycles is over {MAX_CYCLES}")
    return lines, asg, clu, coverage


# Scenarios

def build_workload(s):
    s.load_random_regions(range(REGIONS))
    for _ in range(6):
        for n in range(126):
            s.hit(s.rng.randrange(REGIONS), last=n == 125)
    s.goals = ["memory_written", "under", "over", "stream_full"]


def build_config_order(s):
    rng = s.rng
    s.load_random_regions(range(4))

    def some_hits(count, regions=range(4)):
        for _ in range(count):
            s.hit(rng.choice(regions))

    some_hits(6)

    # Weight word rewritten with its lanes between hits of the same region
    region, k = 1, rng.randrange(4)
    address = 4 * region + k
    new_weights = random_contents(rng)[0][k]
    f = s.contrasting_features(region, weights={address: new_weights})
    for lane in range(LANES - 1):
        s.lane(WEIGHT, address, new_weights, lane)
        s.hit(region)
    s.around(region, lambda: s.lane(WEIGHT, address, new_weights, 7), f)
    s.weight_words[address] = new_weights
    s.hit(region, last=True)

    # Query word with lanes out of order and one lane sent twice
    region, p = 2, rng.randrange(4)
    address = 4 * region + p
    new_queries = random_contents(rng)[1][p]
    f = s.contrasting_features(region, queries={address: new_queries})
    repeated = rng.randrange(LANES - 1)
    for _ in range(200):
        stale = rng.getrandbits(LANE_BITS)
        stale_word = new_queries & ~(0xFFFFFFFF << (32 * repeated)) | stale << (32 * repeated)
        if s.predict(region, f, queries={address: stale_word}) != \
                s.predict(region, f, queries={address: new_queries}):
            break
    order = [lane for lane in range(LANES - 1) if lane != repeated]
    rng.shuffle(order)
    for lane in order[:3]:
        s.lane(QUERY, address, new_queries, lane)
        s.hit(rng.choice([0, 2]))
    s.config(QUERY, repeated, address, stale)
    for lane in order[3:]:
        s.lane(QUERY, address, new_queries, lane)
    second_copy = s.lane(QUERY, address, new_queries, repeated)
    s.hit(region)
    s.around(region, lambda: s.lane(QUERY, address, new_queries, 7), f)
    s.query_words[address] = new_queries
    s.sensitive("the second copy of a lane is lost",
                {second_copy: retarget(s.words[second_copy], NO_TARGET)}, [s.cycle - 4 + 28])
    s.end()

    # Region registers rewritten between hits
    for region, change in ((3, "threshold"), (0, "score_shift"), (2, "embed_shift"), (1, "key_shift")):
        regs = dict(s.regs[region])
        f = None
        for _ in range(400):
            candidate = random_features(rng)
            slot, confidence, under = s.predict(region, candidate)
            new = dict(regs)
            if change == "threshold":
                new["threshold"] = confidence + 1 if not under else confidence
            else:
                new[change] = max(0, regs[change] + rng.choice([-2, -1, 1, 2]))
            if s.predict(region, candidate, regs=new) != (slot, confidence, under):
                f = candidate
                break
        if f is None:
            raise GeneratorError("config_order: no hit shows a register change")
        s.around(region, lambda: s.write_regs(region, new), f)
        s.hit(region)
        s.write_regs(region, regs)
        s.hit(region, last=rng.random() < 0.5)

    # Lane 7 with lane 6 missing writes nothing and clears the mask
    region, k = 3, rng.randrange(4)
    address = 4 * region + k
    new_weights = random_contents(rng)[0][k]
    f = s.contrasting_features(region, weights={address: new_weights})
    for lane in range(LANES - 2):
        s.lane(WEIGHT, address, new_weights, lane)
    placeholder = s.filler()
    incomplete = s.lane(WEIGHT, address, new_weights, 7)
    first = s.hit(region, f)
    s.lane(WEIGHT, address, new_weights, 6)
    s.lane(WEIGHT, address, new_weights, 7)
    second = s.hit(region, f)
    lane6 = s.words[placeholder][:3] + (config_word(WEIGHT, 6, address,
                                                    field(new_weights, 192, 32)),)
    s.sensitive("lane 7 writes with lane 6 missing", {placeholder: lane6}, [first + 28])
    s.sensitive("lane 7 keeps the mask", {incomplete: s.words[placeholder]}, [second + 28])
    s.write_memory(WEIGHT, address, new_weights, order=[7, 5, 3, 1, 0, 2, 4, 6, 7])
    s.hit(region, f)
    s.differences.append((second, s.cycle - 4))
    s.end()

    # Target 3 words inside a collection, one with lane 7 and the word's address
    region, k = 0, rng.randrange(4)
    address = 4 * region + k
    new_weights = random_contents(rng)[0][k]
    f = s.contrasting_features(region, weights={address: new_weights})
    for lane in range(LANES - 1):
        s.lane(WEIGHT, address, new_weights, lane)
    fake7 = s.put(CONFIG, config_word(NO_TARGET, 7, address, rng.getrandbits(32)))
    early = s.hit(region, f)
    stale_lane = rng.randrange(LANES - 1)
    stale = rng.getrandbits(32)
    fake = s.put(CONFIG, config_word(NO_TARGET, stale_lane, address, stale))
    s.write_regs(2, s.regs[2])
    s.lane(WEIGHT, address, new_weights, 7)
    late = s.hit(region, f)
    s.weight_words[address] = new_weights
    s.differences.append((early, late))
    s.sensitive("target 3 lane 7 writes", {fake7: retarget(s.words[fake7], WEIGHT)}, [early + 28])
    s.sensitive("target 3 lane replaces a lane", {fake: retarget(s.words[fake], WEIGHT)},
                [late + 28])
    for _ in range(6):
        s.filler()
        s.hit(rng.randrange(4))
    s.hit(0, last=True)

    # Lane 7 alone writes nothing; then a query word for the same address in reverse order
    region, p = 1, rng.randrange(4)
    address = 4 * region + p
    new_queries = random_contents(rng)[1][p]
    f = s.contrasting_features(region, queries={address: new_queries})
    s.lane(QUERY, address, new_queries, 7)
    alone = s.hit(region, f)
    s.write_memory(QUERY, address, new_queries, order=[6, 5, 4, 3, 2, 1, 0, 7])
    s.hit(region, f)
    s.differences.append((alone, s.cycle - 4))
    some_hits(10)
    s.end()
    s.goals = ["lane_repeated", "lane7_incomplete", "target3", "target2", "memory_written"]


def build_spacing(s):
    rng = s.rng
    s.load_random_regions(range(3))
    regions = range(3)

    # Clean hits whose assignments leave after the first drop but keep the flag low
    for _ in range(8):
        s.hit(rng.choice(regions))
    s.cycle -= 3
    s.hit(0, gap=4)                          # one cycle after the hit before: dropped
    for _ in range(3):
        s.hit(rng.choice(regions))

    # Gaps of 1, 2 and 3 cycles for every word type
    for gap in (1, 2, 3):
        s.hit(rng.choice(regions), gap=gap)
        s.hit(rng.choice(regions), gap=4)    # dropped
        s.hit(rng.choice(regions), gap=gap)
        s.end(gap=4)                         # dropped, still ends the event
        s.hit(rng.choice(regions), gap=gap)
        s.filler(gap=4)                      # dropped configuration
        s.hit(rng.choice(regions), gap=gap)
        s.hit(rng.choice(regions), last=True, gap=4)   # dropped last hit, still ends the event
        s.hit(rng.choice(regions))

    # Accepted A, dropped D one cycle later, B 3 after D and 4 after A is
    # accepted, and W 4 after D but 1 after B is dropped. Then the case of
    # the interface text: 4 after a dropped word and 5 after the accepted one.
    s.hit(0, gap=1)
    s.hit(1, gap=3)
    s.hit(2, gap=1)
    s.hit(0, gap=3)
    s.hit(1, gap=1)
    s.hit(2, gap=4)
    s.hit(0, last=True)

    # A dropped lane cancels its word; the lanes after it complete a mask that lacks it
    region, k = 1, rng.randrange(4)
    address = 4 * region + k
    new_weights = random_contents(rng)[0][k]
    f = s.contrasting_features(region, weights={address: new_weights})
    for lane in range(4):
        s.lane(WEIGHT, address, new_weights, lane, gap=4 if lane < 3 else 2)
    dropped = s.lane(WEIGHT, address, new_weights, 4, gap=2)
    for lane in range(4, LANES):
        s.lane(WEIGHT, address, new_weights, lane)
    cancelled = s.hit(region, f)
    s.sensitive("a dropped lane does not cancel", {dropped: None}, [cancelled + 28])
    s.write_memory(WEIGHT, address, new_weights)
    s.hit(region, f)
    s.differences.append((cancelled, s.cycle - 4))

    # A dropped target 3 word cancels the words collected for both memories
    region, k, p = 2, rng.randrange(4), rng.randrange(4)
    weight_address, query_address = 4 * region + k, 4 * region + p
    new_weights = random_contents(rng)[0][k]
    new_queries = random_contents(rng)[1][p]
    f = s.contrasting_features(region, weights={weight_address: new_weights},
                               queries={query_address: new_queries})
    for lane in range(LANES - 1):
        s.lane(WEIGHT, weight_address, new_weights, lane)
        s.lane(QUERY, query_address, new_queries, lane, gap=4 if lane < LANES - 2 else 3)
    dropped = s.filler()
    s.lane(WEIGHT, weight_address, new_weights, 7)
    s.lane(QUERY, query_address, new_queries, 7)
    cancelled = s.hit(region, f)
    s.sensitive("a dropped word keeps both masks", {dropped: None}, [cancelled + 28])
    s.hit(rng.choice(regions))

    # A dropped register word and a dropped lane 7 write nothing. Each is two
    # cycles late; the edit moves it to four cycles, where it is accepted.
    def moved(cycle):
        return {cycle: None, cycle + 2: s.words[cycle]}

    s.hit(0, gap=2)
    blocking = dict(s.regs[0], threshold=255)
    dropped = s.put(CONFIG, config_word(REGION_REGS, 0, 0, regs_data(blocking)), gap=6)
    kept = s.hit(0)
    s.sensitive("a dropped register word writes", moved(dropped), [kept + 28])
    s.hit(0, last=True)

    region, k = 0, rng.randrange(4)
    address = 4 * region + k
    new_weights = random_contents(rng)[0][k]
    f = s.contrasting_features(region, weights={address: new_weights})
    for lane in range(LANES - 1):
        s.lane(WEIGHT, address, new_weights, lane, gap=4 if lane < LANES - 2 else 2)
    dropped = s.lane(WEIGHT, address, new_weights, 7, gap=6)
    kept = s.hit(region, f)
    s.sensitive("a dropped lane 7 writes", moved(dropped), [kept + 28])
    s.hit(region, last=True)

    # Lone drops between events
    for _ in range(3):
        for _ in range(rng.randint(2, 6)):
            s.hit(rng.choice(regions))
        s.end(gap=rng.randint(1, 3))
        s.end()
        s.idle(rng.randint(0, 40))
    s.idle(40)
    s.goals = ["type0_dropped", "type1_dropped", "type2_dropped", "type3_dropped",
               "collection_cancelled", "link_error_set", "link_error_clear"]


def build_short_events(s):
    rng = s.rng
    s.load_random_regions(range(2))

    def event(hits, by_last=True, gap_after=4):
        for n in range(hits):
            s.hit(rng.randrange(2), last=by_last and n == hits - 1)
        if not by_last or hits == 0:
            s.end()
        s.idle(gap_after)

    # Empty events, one-hit events and a few hits, ended both ways
    for hits in (0, 0, 1, 1, 2, 3, 5, 0, 4, 1, 7):
        event(hits, by_last=rng.random() < 0.5, gap_after=rng.choice([0, 8, 40]))
    event(1, by_last=False)
    event(1, by_last=True)

    # Every hit under threshold
    saved = dict(s.regs[0])
    s.write_regs(0, dict(saved, threshold=255))
    event(4, by_last=True)
    event(3, by_last=False)
    s.write_regs(0, saved)

    # Threshold boundary: T equal to the confidence, one above it, one below it
    region = 1
    f = random_features(rng)
    confidence = s.predict(region, f)[1]
    saved = dict(s.regs[region])
    for threshold in (confidence, confidence + 1, confidence - 1, confidence):
        s.write_regs(region, dict(saved, threshold=threshold))
        s.hit(region, f, last=True)
        s.idle(4)
    s.write_regs(region, saved)

    # The event counter wraps at 256
    for _ in range(250):
        s.end()
    for n in range(12):
        event(n % 4, by_last=n % 2 == 0, gap_after=rng.choice([0, 12]))
    s.goals = ["event_wrap", "stream_empty", "confidence_at_threshold",
               "confidence_below_threshold_by_one", "under", "over"]


def distinct_hits(s, regions):
    """(region, features) pairs that reach distinct clusters, region by region."""
    found = []
    for region in regions:
        for slot, f in sorted(s.reachable(region).items()):
            found.append((16 * region + slot, region, f))
    return found


def build_back_to_back(s):
    rng = s.rng
    s.load_random_regions(range(REGIONS))
    targets = distinct_hits(s, range(REGIONS))
    if len(targets) < 126:
        raise GeneratorError(f"back_to_back: only {len(targets)} clusters reachable")

    # Two full events over 126 clusters each: the first streams all of its
    # words, the second is cut by a one-hit event and an empty event.
    for _ in range(2):
        chosen = rng.sample(targets, 126)
        for n, (_, region, f) in enumerate(chosen):
            s.hit(region, f, last=n == 125)
    _, region, f = targets[0]
    s.hit(region, f, last=True)
    s.end()
    s.idle(60)

    # Ends 1 to 5 cycles apart against n - 1, n and n + 1 touched clusters
    for gap in range(1, 6):
        for clusters in (gap - 1, gap, gap + 1):
            picks = rng.sample(targets, clusters)
            for n, (_, region, f) in enumerate(picks):
                s.hit(region, f, last=n == clusters - 1)
            if not picks:
                s.end()
            s.cycle += gap - 4
            s.end()
            s.idle(44)

    # A chain of dropped ends after a full stream
    for n, (_, region, f) in enumerate(rng.sample(targets, 8)):
        s.hit(region, f, last=n == 7)
    s.cycle -= 3
    for _ in range(3):
        s.end(gap=1)
    s.idle(3)
    s.hit(0, last=True)
    s.idle(60)

    # A dropped last hit and a dropped end 2 and 3 cycles after the last hit,
    # then a hit 4 cycles after it. That hit belongs to the event after next,
    # in the same bank, and looks up its touched flag in the edge where the
    # swap clears the bank. Its cluster was touched in the bank's previous
    # event, so a lookup that missed the clear would add those sums.
    for _ in range(2):
        picks = rng.sample(targets, 6)
        for _, region, f in picks:
            s.hit(region, f)
        s.cycle -= 2
        s.hit(rng.randrange(REGIONS), last=True, gap=1)
        s.end(gap=1)
        for n, (_, region, f) in enumerate(rng.sample(picks, 4) + rng.sample(targets, 4)):
            s.hit(region, f, last=n == 7)
        s.idle(60)
    s.goals = ["stream_cut", "stream_cut_exact_fit", "stream_full_tight", "stream_empty"]


def stream_words(clu, end):
    """(cluster, empty, last) of each word of the stream of the event that ended in cycle end."""
    words = []
    cycle = end + 36
    while cycle in clu:
        data = clu[cycle]
        words.append((field(data, 0, 8), field(data, 70, 1), field(data, 71, 1)))
        if words[-1][2]:
            break
        cycle += 1
    return words


def build_frame_ends(s):
    rng = s.rng
    s.load_random_regions(range(REGIONS), under_fraction=0.0)
    targets = distinct_hits(s, range(REGIONS))

    # Reload the region with the fewest reachable slots until 126 clusters can be hit
    for _ in range(8):
        if len(targets) >= 126:
            break
        counts = [sum(1 for cluster, _, _ in targets if cluster // SLOTS == r) for r in range(REGIONS)]
        region = counts.index(min(counts))
        s.load_random_regions([region], under_fraction=0.0)
        targets = [t for t in targets if t[1] != region] + distinct_hits(s, [region])
    if len(targets) < 126:
        raise GeneratorError(f"frame_ends: only {len(targets)} clusters reachable")
    s.idle(60)

    def full_frame():
        chosen = rng.sample(targets, 126)
        for n, (_, region, f) in enumerate(chosen):
            end = s.hit(region, f, last=n == 125)
        return end, sorted(cluster for cluster, _, _ in chosen)

    def expect_stream(description, end, words):
        s.expect(description, lambda asg, clu: stream_words(clu, end) == words)

    # A full frame ended by its last hit, then a one-hit event whose type 3
    # end takes the last slot of the next frame, so the ends are 504 apart
    full_end, clusters = full_frame()
    single_cluster, region, f = rng.choice(targets)
    single = s.hit(region, f)
    s.idle(FRAME - 8)
    single_end = s.end()
    expect_stream("the full event streams all 126 clusters", full_end,
                  [(cluster, 0, int(n == 125)) for n, cluster in enumerate(clusters)])
    expect_stream("the one-hit event streams its cluster", single_end, [(single_cluster, 0, 1)])
    s.sensitive("the one-hit event ends at its hit",
                {single: s.words[single][:2] + (LAST_HIT, s.words[single][3]), single_end: None},
                [], range(full_end + 36, full_end + 36 + 126))

    # The same pair with the hit of the second frame marked as its end, so
    # the ends are 4 cycles apart and the full event's stream is cut
    cut_end, clusters = full_frame()
    early_cluster, region, f = rng.choice(targets)
    early_end = s.hit(region, f, last=True)
    closing = cut_end + 35 + (early_end - cut_end)
    expect_stream("the cut stream sends three clusters and a closing word", cut_end,
                  [(cluster, 0, 0) for cluster in clusters[:3]] + [(0, 1, 1)])
    expect_stream("the early end streams its cluster", early_end, [(early_cluster, 0, 1)])

    # The next frame follows the rule again and shows the flag from the cycle
    # after the closing word
    after = [s.hit(region, f) for _, region, f in rng.sample(targets, 6)]
    s.cycle = early_end + FRAME
    s.end()
    clean = [c for c, word in s.words.items() if word[2] in (HIT, LAST_HIT) and c + 28 <= closing]
    s.expect(f"the {len(clean)} assignment words up to the closing word have the flag clear",
             lambda asg, clu: all(c + 28 in asg and not field(asg[c + 28], 61, 1) for c in clean))
    s.expect("the flag shows from the cycle after the closing word",
             lambda asg, clu: [field(asg[c + 28], 61, 1) for c in after] == [0, 1, 1, 1, 1, 1])
    s.idle(60)
    s.goals = ["stream_full", "stream_cut"]


def build_shift_swap(s):
    rng = s.rng
    regions = range(4)
    s.load_random_regions(regions, output_shifts=(5, 9), under_fraction=0.0)
    targets = distinct_hits(s, regions)

    def event_hits(count):
        for _, region, f in rng.sample(targets, count):
            s.hit(region, f, energy=rng.randint(20000, 65535), x=rng.randint(20, 63),
                  y=rng.randint(20, 63))

    def swap(region):
        regs = dict(s.regs[region])
        regs["output_shift"] = rng.choice([n for n in range(5, 10) if n != regs["output_shift"]])
        if rng.random() < 0.5:
            regs["threshold"] = max(0, regs["threshold"] - 10)
        return regs

    for round_number in range(6):
        event_hits(rng.randint(8, 16))

        # A placeholder before the end and the rewrites after it: swapping them
        # must change this event's cluster words.
        placeholders = [s.filler() for _ in range(2)]
        if round_number % 2:
            end = s.end()
        else:
            end = s.hit(rng.choice(regions), last=True)
        rewritten = rng.sample(list(regions), 2)
        edits = {}
        for placeholder, region in zip(placeholders, rewritten):
            cycle = s.write_regs(region, swap(region))
            edits[placeholder] = s.words[cycle]
            edits[cycle] = s.words[placeholder]
        stream = range(end + 36, end + 36 + 20)
        s.sensitive(f"rewrites after the end at {end} reach its stream", edits, [], stream)
        s.idle(rng.choice([0, 20, 60]))

    # An end by a dropped word, with the rewrite two cycles later still after it
    event_hits(10)
    s.cycle -= 2
    s.end(gap=2)
    region = rng.choice(regions)
    s.write_regs(region, swap(region))
    event_hits(6)
    s.end()
    s.idle(60)

    # Region 14 keeps its output shift while the other regions are rewritten
    # with the opposite bit 3. The edit turns the placeholder after those
    # writes into a region 14 write that takes their bit 3, which must change
    # the stream.
    weight_words, query_words = random_contents(rng)
    s.load_region(14, weight_words, query_words,
                  calibrate(rng, weight_words, query_words, 9, under_fraction=0.0))
    region_14 = distinct_hits(s, [14])
    for shift in (9, 6):
        s.write_regs(14, dict(s.regs[14], output_shift=shift))
        others = [5, 6, 7] if shift & 8 else [8, 9]
        for region in regions:
            s.write_regs(region, dict(s.regs[region], output_shift=rng.choice(others)))
        placeholder = s.filler()
        for _, region, f in region_14 + rng.sample(targets, 6):
            s.hit(region, f, energy=rng.randint(20000, 65535), x=rng.randint(20, 63),
                  y=rng.randint(20, 63))
        end = s.end()
        stray = dict(s.regs[14], output_shift=shift ^ 8)
        edit = {placeholder: (1, 1, CONFIG, config_word(REGION_REGS, 0, 14, regs_data(stray)))}
        s.sensitive(f"region 14 takes bit 3 of a later shift, end at {end}", edit, [],
                    range(end + 36, end + 36 + 12))
        s.idle(60)
    s.goals = ["stream_full"] + [f"output_shift_{n}" for n in range(5, 10)]


def showing_features(s, region, alternatives, tries=4000):
    """Features, few as possible, that together show every alternative set of
    region registers against the region's present registers."""
    rng = s.rng
    chosen = []
    missing = list(alternatives)
    while missing:
        wanted = missing[0]
        for _ in range(tries):
            scale = rng.choice([2, 8, 32, 128])
            f = [rng.randint(-scale, scale - 1) for _ in range(4)]
            if s.predict(region, f) != s.predict(region, f, regs=wanted):
                break
        else:
            raise GeneratorError(f"{s.name}: no hit in region {region} shows the registers {wanted}")
        chosen.append(f)
        result = s.predict(region, f)
        missing = [regs for regs in missing if s.predict(region, f, regs=regs) == result]
    return chosen


def build_reset_mid(s):
    rng = s.rng
    regions = range(3)
    s.load_random_regions(regions, output_shifts=(5, 8))
    targets = distinct_hits(s, regions)
    saved = [dict(s.regs[r]) for r in range(REGIONS)]

    def reload():
        for region in regions:
            s.write_regs(region, saved[region])

    # An event with many clusters whose stream runs into the reset
    for n, (_, region, f) in enumerate(rng.sample(targets, 30)):
        s.hit(region, f, last=n == 29)
    stream_start = s.cycle - 4 + 36

    # The next event, with half of a weight word collected, then the reset
    address = 4 * 2 + rng.randrange(4)
    new_weights = random_contents(rng)[0][address % 4]
    for lane in range(4):
        s.lane(WEIGHT, address, new_weights, lane)
    while s.cycle < stream_start + 8:
        s.hit(rng.choice(regions))
    s.reset()

    # A hit in the first cycle after the reset, more before the registers are
    # reloaded, and the rest of the weight word, which the reset has cancelled
    s.hit(rng.choice(regions))
    early_hits = [s.hit(rng.choice(regions)) for _ in range(5)]
    for lane in range(4, LANES):
        s.lane(WEIGHT, address, new_weights, lane)
    f = s.contrasting_features(2, weights={address: new_weights})
    cancelled = s.hit(2, f)
    resent = {cycle: (1, 1, CONFIG, config_word(WEIGHT, lane, address,
                                                field(new_weights, 32 * lane, 32)))
              for lane, cycle in enumerate(early_hits[:4])}
    s.sensitive("the reset keeps the lanes", resent, [cancelled + 28])
    s.hit(2, last=True)
    reload()
    for _ in range(10):
        s.hit(rng.choice(regions))
    s.hit(2, f, last=True)
    s.idle(60)

    # A reset during a stream, an end word in its first cycle after it
    for n, (_, region, f) in enumerate(rng.sample(targets, 20)):
        s.hit(region, f, last=n == 19)
    s.idle(36 + 6)
    s.reset()
    s.end()
    s.hit(0, last=True)
    reload()

    # An assignment due in the reset's first cycle is sent, one due a cycle later is not
    for _ in range(12):
        s.hit(rng.choice(regions))
    s.reset()
    s.hit(1)
    reload()
    for _ in range(6):
        s.hit(rng.choice(regions))
    s.hit(1, last=True)
    s.idle(23)
    s.reset()
    s.hit(0)
    reload()
    for _ in range(6):
        s.hit(rng.choice(regions))
    s.hit(1, last=True)
    s.idle(60)

    # A lane 7 write just before a reset; the word is rewritten before use
    address = 4 * 0 + rng.randrange(4)
    s.write_memory(WEIGHT, address, random_contents(rng)[0][address % 4])
    s.idle(6)
    s.reset(3, settled=False)
    for _ in range(6):
        s.hit(rng.choice([1, 2]))
    s.write_memory(WEIGHT, address, random_contents(rng)[0][address % 4])
    reload()
    for _ in range(8):
        s.hit(rng.choice(regions))
    s.hit(0, last=True)
    s.idle(60)

    # A query lane 7 four cycles before a reset. The lane 6 before it names a
    # word of region 1 in its ignored address bits, where a commit that
    # outlived the reset would land. Region 3 is never hit.
    victim = 4 * 1 + rng.randrange(4)
    address = 4 * 3 + rng.randrange(4)
    value = random_contents(rng)[1][address % 4]
    for lane in range(LANES - 2):
        s.lane(QUERY, address, value, lane)
    s.put(CONFIG, config_word(QUERY, 6, victim, field(value, 192, 32)))
    s.lane(QUERY, address, value, 7)
    s.reset(settled=False)
    reload()
    stray = value & ~(0xFFFFFFFF << 224) | field(value, 192, 32) << 224
    for _ in range(4):
        f = s.contrasting_features(1, queries={victim: stray})
        if f is None:
            raise GeneratorError("reset_mid: no hit shows a query write to region 1")
        s.hit(1, f)
        s.hit(rng.choice(regions))
    s.hit(1, last=True)
    s.idle(60)

    # A reset that lands while a hit reads the old sums of its cluster
    _, region, f = rng.choice(targets)
    s.hit(region, f)
    reading = s.hit(region, f)
    s.cycle = reading + 26
    s.reset()
    reload()
    for _ in range(4):
        s.hit(region, f)
    s.hit(rng.choice(regions), last=True)
    s.idle(60)

    # A query word and then a weight word as the last word of a configuration,
    # each followed by a reset exactly 24 cycles after its lane 7. The hits
    # after the reload must see the new word.
    for target, name in ((QUERY, "query"), (WEIGHT, "weight")):
        region = rng.choice(regions)
        address = 4 * region + rng.randrange(4)
        memory = s.query_words if target == QUERY else s.weight_words
        old = memory[address]
        weight_words, query_words = random_contents(rng)
        new = (query_words if target == QUERY else weight_words)[address % 4]
        s.write_memory(target, address, new)
        lane7 = s.cycle - 4
        s.cycle = lane7 + 24
        s.reset()
        reload()
        change = {"queries" if target == QUERY else "weights": {address: old}}
        checked = []
        for _ in range(4):
            f = s.contrasting_features(region, **change)
            if f is None:
                raise GeneratorError(f"reset_mid: no hit shows the {name} word {address}")
            checked.append(s.hit(region, f))
            s.hit(rng.choice(regions))
        s.hit(region, last=True)
        s.sensitive(f"the {name} word written 24 cycles before the reset is lost",
                    {lane7: retarget(s.words[lane7], NO_TARGET)}, [c + 28 for c in checked])
        s.idle(60)

    # Region registers of all 16 regions cleared by a reset
    # Every field is loaded nonzero and no region is written after the reset.
    # The tie layout keeps every stage off its limits at zero shifts, so a
    # stale field, or one field with a single bit set, changes some hit.
    weight_words, query_words = tie_region()
    stale = []
    for region in range(REGIONS):
        regs = {name: rng.randint(1, 15)
                for name in ("embed_shift", "key_shift", "score_shift", "output_shift")}
        regs["threshold"] = 255
        stale.append(regs)
        s.load_region(region, weight_words, query_words, regs)
    s.idle(24)
    s.reset()

    # Sums stay below 2^18 at s_o = 0, so any output shift shows in the stream
    for region in range(REGIONS):
        cleared = s.regs[region]
        alternatives = []
        for name in ("embed_shift", "key_shift", "score_shift"):
            alternatives += [dict(cleared, **{name: value})
                             for value in (1, 2, 4, 8, stale[region][name])]
        alternatives += [dict(cleared, threshold=value) for value in (32, 64, 128, 255)]
        for f in showing_features(s, region, alternatives):
            s.hit(region, f, energy=rng.randint(16, 255), x=rng.randint(1, 63),
                  y=rng.randint(1, 63))
    s.end()
    s.idle(60)

    s.goals = ["reset_mid_collection", "reset_mid_event", "reset_discards_cluster_words",
               "reset_discards_assignment_words", "reset_after_recent_lane7",
               "word_during_reset", "lane7_incomplete"]


class RandomTraffic:
    def __init__(self, scenario, regions, resets=False):
        self.s = scenario
        self.regions = list(regions)
        self.resets = resets
        self.event_hits = 0
        self.event_length = 4
        self.saved = {}

    def gap(self):
        return self.s.rng.choice([1, 2, 3]) if self.s.rng.random() < 0.05 else 4

    def reset(self, length=2):
        s = self.s
        if s.lane7_cycles:
            s.cycle = max(s.cycle, s.lane7_cycles[-1] + 24)
        s.reset(length)
        self.event_hits = 0
        kind = s.rng.random()
        if kind < 0.5:
            s.hit(s.rng.choice(self.regions), gap=self.gap())
        elif kind < 0.8:
            region = s.rng.choice(self.regions)
            s.write_regs(region, self.saved[region], gap=self.gap())
        else:
            s.end(gap=self.gap())

        # Reload the registers a few words later, or leave them at zero for a while
        if s.rng.random() < 0.75:
            for _ in range(s.rng.randint(0, 4)):
                self.hit()
            for region in self.regions:
                s.write_regs(region, self.saved[region], gap=self.gap())

    def memory_word(self):
        s, rng = self.s, self.s.rng
        region = rng.choice(self.regions)
        target = rng.choice([QUERY, WEIGHT])
        offset = rng.randrange(4)
        weight_words, query_words = random_contents(rng)
        value = (query_words if target == QUERY else weight_words)[offset]
        order = list(range(LANES - 1))
        roll = rng.random()
        if roll < 0.3:
            rng.shuffle(order)
        elif roll < 0.4:
            order.append(rng.randrange(LANES - 1))
            rng.shuffle(order)
        elif roll < 0.5:
            order.remove(rng.randrange(LANES - 1))
        mid_reset = self.resets and rng.random() < 0.3
        for n, lane in enumerate(order):
            if mid_reset and n == len(order) // 2:
                self.reset()
            s.lane(target, 4 * region + offset, value, lane, self.gap())
            if rng.random() < 0.3:
                self.hit()
        s.lane(target, 4 * region + offset, value, 7, self.gap())

    def hit(self):
        s, rng = self.s, self.s.rng
        self.event_hits += 1
        last = self.event_hits >= self.event_length
        s.hit(rng.choice(self.regions), last=last, gap=self.gap())
        if last:
            self.new_event()

    def new_event(self):
        self.event_hits = 0
        self.event_length = self.s.rng.choice([0, 1, 2, 3, 5, 8, 12, 20, 40])

    def run(self, until):
        s, rng = self.s, self.s.rng
        while s.cycle < until:
            roll = rng.random()
            if roll < 0.6:
                self.hit()
            elif roll < 0.66:
                s.end(gap=self.gap())
                self.new_event()
                if self.resets and rng.random() < 0.15:
                    s.idle(rng.randint(36, 44))
                    self.reset()
            elif roll < 0.72:
                region = rng.choice(self.regions)
                regs = dict(self.saved[region])
                if rng.random() < 0.5:
                    regs = {name: rng.randint(0, 15) for name in regs}
                    regs["threshold"] = rng.randint(0, 200)
                s.write_regs(region, regs, gap=self.gap())
            elif roll < 0.77:
                self.memory_word()
            elif roll < 0.80:
                s.filler(gap=self.gap())
            elif roll < 0.90:
                s.idle(rng.randint(1, 60))
            elif self.resets and roll < 0.92:
                self.reset()


def build_random(s, resets=False):
    regions = range(5)
    s.load_random_regions(regions, output_shifts=(4, 9))
    traffic = RandomTraffic(s, regions, resets)
    traffic.saved = {r: dict(s.regs[r]) for r in regions}
    if resets:
        traffic.run(6000)
        traffic.reset(7)
        traffic.run(10500)
        s.goals = ["reset_mid_collection", "reset_discards_cluster_words",
                   "reset_discards_assignment_words", "word_during_reset"]
    else:
        traffic.run(11000)
        s.goals = ["type0_dropped", "type2_dropped", "stream_cut", "lane_repeated",
                   "lane7_incomplete", "collection_cancelled"]
    s.end()
    s.idle(60)


def build_reset_random(s):
    build_random(s, resets=True)


def tie_region():
    """Contents that give k_d = f_d for d = 0..3 at zero shifts, so that every
    even slot scores u = -255 * f0 + f1 and every odd slot u = -255 * f2 + f3."""
    embed = [[int(j == i) for j in range(4)] for i in range(4)]
    embed += [[-int(j == i) for j in range(4)] for i in range(4)]
    key = [[0] * 8 for _ in range(8)]
    for row, source in ((0, 0), (1, 1), (2, 2), (3, 3), (4, 0), (6, 2)):
        key[row][source] = 1
        key[row][source + 4] = -1
    even = [-128, 1, 0, 0, -127, 0, 0, 0]
    odd = [0, 0, -128, 1, 0, 0, -127, 0]
    query = [odd if q % 2 else even for q in range(SLOTS)]
    return pack_weights(embed, key, [0] * 8, [0] * 8), pack_queries(query)


# Largest |u| that tie_features can give
TIE_LIMIT = 127 * 255 + 127


def tie_features(even_u, odd_u):
    features = []
    for u in (even_u, odd_u):
        n = round(u / 255)
        features += [-n, u - 255 * n]
    return features


def outcome(scores):
    best = max(scores)
    total = sum(EXP[min(best - score, 63)] for score in scores)
    return scores.index(best), RECIP[total >> 6]


def step_shows(scores, slots, step):
    """True when moving the score of any one of the slots by step changes the
    winner or the confidence."""
    expected = outcome(scores)
    return all(outcome(scores[:j] + [scores[j] + step] + scores[j + 1:]) != expected
               for j in slots)


def embed_round_region():
    """Contents where a_i = 32767 - 128 * (f0 + f1 + f2) + f3 in every row,
    k_i = 16 * e_i at zero key shift, and slot q < 8 scores k_q."""
    embed = [[-128, -128, -128, 1] for _ in range(8)]
    key = [[16 * int(i == j) for j in range(8)] for i in range(8)]
    query = [[int(q == d) for d in range(8)] for q in range(SLOTS)]
    return pack_weights(embed, key, [32767] * 8, [0] * 8), pack_queries(query)


def embed_features(target):
    """Features that give a_i = target in the embedding rounding region, or
    None when the target is out of reach."""
    offset = target - 32767
    steps = (offset + 64) // 128
    if not -384 <= -steps <= 381:
        return None
    features = []
    remaining = -steps
    for _ in range(3):
        part = max(-128, min(remaining, 127))
        features.append(part)
        remaining -= part
    return features + [offset - 128 * steps]


def embed_rounding_shows(s, region, f):
    """True when setting the rounded embedding of any row pair i, i + 4, or of
    all rows, to the other neighbour of a_i / 2^s changes the hit's result."""
    weights, queries, regs = s.region_config(region)
    embed, key, embed_bias, key_bias = weights
    slot, confidence, _, details = score_hit(f, weights, queries, regs)
    rounded = details["e"][0]
    floor = (embed_bias[0] + sum(embed[0][j] * f[j] for j in range(4))) >> regs["embed_shift"]
    other = floor + 1 if rounded == floor else floor

    # The embedding enters directly as the bias of zero weights at shift 0
    direct = dict(regs, embed_shift=0)
    zero_embed = [[0] * 4 for _ in range(8)]
    for rows in [(i, i + 4) for i in range(4)] + [tuple(range(8))]:
        e = [other if i in rows else rounded for i in range(8)]
        changed = score_hit([0] * 4, (zero_embed, key, e, key_bias), queries, direct)[:2]
        if changed == (slot, confidence):
            return False
    return True


def build_saturation(s):
    rng = s.rng
    extremes = [-128, -127, -1, 0, 1, 126, 127]

    def extreme(count):
        return [rng.choice(extremes) for _ in range(count)]

    def crafted(embed_shift, key_shift, score_shift, output_shift, threshold=0, bias=32767,
                query=None):
        embed = [extreme(4) for _ in range(8)]
        key = [extreme(8) for _ in range(8)]
        embed_bias = [rng.choice([-bias - 1, -bias // 2, 0, bias // 2, bias]) for _ in range(8)]
        key_bias = [rng.choice([-bias - 1, -bias // 2, 0, bias // 2, bias]) for _ in range(8)]
        query = query or [extreme(8) for _ in range(SLOTS)]
        regs = {"embed_shift": embed_shift, "key_shift": key_shift, "score_shift": score_shift,
                "output_shift": output_shift, "threshold": threshold}
        return pack_weights(embed, key, embed_bias, key_bias), pack_queries(query), regs

    # Regions: all shifts 0, all shifts 15, shifts of 1 for ties everywhere,
    # all-zero queries, and repeated query rows that tie in the maximum.
    base = extreme(8)
    tied_rows = [base if q in (5, 6, 12) else [-v for v in base] for q in range(SLOTS)]
    layouts = {
        0: crafted(0, 0, 0, 0),
        1: crafted(15, 15, 15, 15),
        2: crafted(1, 1, 1, 1, bias=255),
        3: crafted(4, 6, 6, 2, query=[[0] * 8 for _ in range(SLOTS)]),
        4: crafted(7, 8, 8, 3, query=tied_rows),
        5: crafted(8, 9, 9, 8),
    }
    for region, (weight_words, query_words, regs) in layouts.items():
        s.load_region(region, weight_words, query_words, regs)

    # The shift-15 region also gets rows that give exact ties at shift 15:
    # a bias of 16384 with zero weights (even) and a key bias of -16384 (odd).
    weights = list(unpack_weights(layouts[1][0]))
    weights[0][0] = [0, 0, 0, 0]
    weights[2][0] = 16384
    weights[1][0] = [0] * 8
    weights[3][0] = -16384
    s.write_memory(WEIGHT, 4 * 1 + 0, pack_weights(*weights)[0])
    s.write_memory(WEIGHT, 4 * 1 + 1, pack_weights(*weights)[1])
    s.write_memory(WEIGHT, 4 * 1 + 3, pack_weights(*weights)[3])

    # Hits with extreme and random features, a few hits per event
    def features():
        return extreme(4) if rng.random() < 0.6 else random_features(rng)

    def some_hits(count, region_choice):
        for n in range(count):
            s.hit(region_choice(), features(), energy=rng.choice([0, 1, 65535, rng.getrandbits(16)]),
                  x=rng.choice([0, 63, rng.getrandbits(6)]), y=rng.choice([0, 63, rng.getrandbits(6)]),
                  last=n == count - 1)
        s.idle(30)

    for _ in range(30):
        some_hits(rng.randint(3, 12), lambda: rng.randrange(6))

    # Odd sums at s_o = 1 for output ties both ways
    for x in (1, 3, 5, 7):
        f = features()
        s.hit(2, f, energy=rng.randrange(1, 65536, 2), x=x, y=x + 2)
    s.end()

    # Threshold boundary in the saturating region
    f = extreme(4)
    confidence = s.predict(5, f)[1]
    for threshold in (confidence, confidence + 1):
        s.write_regs(5, dict(s.regs[5], threshold=threshold))
        s.hit(5, f, last=True)
    s.write_regs(5, dict(s.regs[5], threshold=0))

    # A long event: 1049 full-scale hits on one cluster wrap SX and SY past 2^32
    # and hold the energy at its limit, while a few hits stay small.
    s.write_regs(5, dict(s.regs[5], output_shift=8))
    f = extreme(4)
    for n in range(1060):
        if n % 100 == 50:
            s.hit(3, f, energy=rng.getrandbits(10), x=rng.getrandbits(6), y=rng.getrandbits(6))
        else:
            s.hit(5, f, energy=65535, x=63, y=63)
    s.hit(1, f, energy=65535, x=63, y=63, last=True)
    s.idle(60)

    # Score rounding at every shift, in every slot. First all 16 slots hold
    # the same exact tie, so rounding any one of them up shows. Then one group
    # of eight slots holds a tie plus one lower bit and the other group sits
    # far enough below that rounding any one of the eight down moves the
    # confidence. Above shift 12 the scores span too little for the second
    # test. A quotient of -2 has every bit above its lowest one set, so a
    # sticky bit taken from the quotient shows too.
    weight_words, query_words = tie_region()
    regs = {"embed_shift": 0, "key_shift": 0, "score_shift": 0, "output_shift": 4, "threshold": 0}
    s.load_region(6, weight_words, query_words, regs)
    even_slots, odd_slots = range(0, SLOTS, 2), range(1, SLOTS, 2)

    def tie_hit(even_u, odd_u, slots, quotient, step):
        f = tie_features(even_u, odd_u)
        slot, confidence, _, details = score_hit(f, *s.region_config(6))
        scores = details["scores"]
        if (slot, confidence) != outcome(scores):
            raise GeneratorError(f"saturation: the winner rule disagrees with the model at {f}")
        if any(scores[j] != quotient for j in slots) or not step_shows(scores, slots, step):
            return None
        return f

    def sticky_hit(shift, low_bit, tested):
        for q in (0, -2, 2, 4, -4, 6, -6):
            for distance in range(2, 64):
                upper = (q << shift) + (1 << (shift - 1)) + (1 << low_bit)
                lower = (q + 1 - distance) << shift
                if max(abs(upper), abs(lower)) > TIE_LIMIT:
                    continue
                pair = (upper, lower) if tested is even_slots else (lower, upper)
                f = tie_hit(*pair, tested, q + 1, -1)
                if f is not None:
                    return f
        raise GeneratorError(f"saturation: no sticky test for bit {low_bit} at score shift {shift}")

    for shift in range(1, 16):
        s.write_regs(6, dict(regs, score_shift=shift))
        planned = []
        for q in (-2, 0, 2):
            tie = (q << shift) + (1 << (shift - 1))
            if abs(tie) <= TIE_LIMIT:
                f = tie_hit(tie, tie, range(SLOTS), q, 1)
                if f is None:
                    raise GeneratorError(f"saturation: the tie {tie} at score shift {shift} "
                                         "does not show")
                planned.append(f)
        for low_bit in range(shift - 1 if shift <= 12 else 0):
            planned += [sticky_hit(shift, low_bit, tested) for tested in (even_slots, odd_slots)]
        for n, f in enumerate(planned):
            s.hit(6, f, last=n == len(planned) - 1)
    s.idle(60)

    # Clipped table weights in every slot
    # Eight slots score 64 or more below the other eight, so S = 8 * 255 + 8
    # = 2048 lies on a step of the reciprocal table, and one clipped weight
    # read as anything but 1 moves the confidence.
    s.write_regs(6, dict(regs, score_shift=0))
    pairs = [pair for top, low in ((127, 63), (127, 64), (127, 0), (127, -128), (0, -64), (-64, -128))
             for pair in ((top, low), (low, top))]
    for n, pair in enumerate(pairs):
        f = tie_features(*pair)
        total = score_hit(f, *s.region_config(6))[3]["total"]
        if total != 2048:
            raise GeneratorError(f"saturation: scores {pair} give S = {total}")
        s.hit(6, f, last=n == len(pairs) - 1)
    s.idle(60)

    # Embedding rounding at every shift
    # All eight rows see the same a_i, and each e_i sets slot i alone, so
    # rounding any row pair i and i + 4 the wrong way moves the winner or the
    # confidence. a_i takes exact ties, one below and one above them, and the
    # tie plus each single lower bit, over quotients 0 to 2.
    weight_words, query_words = embed_round_region()
    regs = {"embed_shift": 1, "key_shift": 0, "score_shift": 0, "output_shift": 4, "threshold": 0}
    s.load_region(7, weight_words, query_words, regs)
    for shift in range(1, 16):
        s.write_regs(7, dict(regs, embed_shift=shift))
        half = 1 << (shift - 1)
        planned = []
        for quotient in range(3):
            remainders = [half] if shift == 1 else [half - 1, half, half + 1]
            if quotient % 2 == 0:
                remainders += [half + (1 << bit) for bit in range(1, shift - 1)]
            for remainder in remainders:
                f = embed_features((quotient << shift) + remainder)
                if f is not None:
                    planned.append(f)
        for n, f in enumerate(planned):
            if not embed_rounding_shows(s, 7, f):
                raise GeneratorError(f"saturation: embed rounding of {f} at shift {shift} "
                                     "does not show")
            s.hit(7, f, last=n == len(planned) - 1)
    s.idle(60)
    s.goals = [
        "embed_negative", "embed_clip", "embed_max", "embed_free", "embed_tie_even", "embed_tie_odd",
        "key_sat_high", "key_sat_low", "key_free", "key_tie_even", "key_tie_odd",
        "score_sat_high", "score_sat_low", "score_free", "score_tie_even", "score_tie_odd",
        "distance_clip", "distance_free", "winner_tie_not_slot0", "scores_all_equal",
        "output_tie_even", "output_tie_odd", "x_sum_sat", "y_sum_sat", "energy_sat", "sum_wrap",
        "index_wrap", "embed_shift_0", "embed_shift_15", "key_shift_0", "key_shift_15",
        "score_shift_0", "score_shift_15", "output_shift_0", "output_shift_15",
        "confidence_at_threshold", "confidence_below_threshold_by_one"]


BUILDERS = {name: globals()[f"build_{name}"] for name in RUNS}
SEEDS = {name: 0x6B10 + 17 * n for n, name in enumerate(RUNS)}


# Files

def render(lines, asg, clu):
    stim_text = "".join(f"{w.cycle:08X}{w.hit_valid | w.hit_type << 1 | w.rst_n << 3:02X}"
                        f"{w.hit_data:016X}\n" for w in lines) + "F" * 26 + "\n"
    asg_text = "".join(f"{c:08X}{d:016X}\n" for c, d in asg) + "F" * 24 + "\n"
    clu_text = "".join(f"{c:08X}{d:018X}\n" for c, d in clu) + "F" * 26 + "\n"
    return {"stim.hex": stim_text, "asg.hex": asg_text, "clu.hex": clu_text}


def generate(name):
    scenario = Scenario(name, SEEDS[name])
    BUILDERS[name](scenario)
    lines, asg, clu, coverage = finish(scenario)
    return render(lines, asg, clu), lines, asg, clu, coverage


def main():
    parser = argparse.ArgumentParser(
        description="Build the Kingcup-CLU test cases from fixed-seed scenarios and the "
                    "reference model, and write tests/cases/NAME/{stim,asg,clu}.hex.",
        epilog="Runs: " + ", ".join(RUNS) + "\n\n"
               "Every line is one record in hexadecimal and every file ends with a line of F\n"
               "digits. stim.hex holds {cycle[31:0], control[7:0], hit_data[63:0]} with control\n"
               "bit 0 hit_valid, bits 2:1 hit_type and bit 3 rst_n, asg.hex holds\n"
               "{cycle[31:0], asg_data[63:0]} and clu.hex {cycle[31:0], clu_data[71:0]}. The last\n"
               "stim.hex record is an idle cycle 40 cycles after the last expected output.\n\n"
               "Examples: python3 model/gen_cases.py\n"
               "          python3 model/gen_cases.py --run spacing --coverage\n"
               "          python3 model/gen_cases.py --check",
        formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", action="append", choices=RUNS,
                        help="build only this run (may be repeated)")
    parser.add_argument("-o", "--output", default=DEFAULT_OUTPUT,
                        help="case folder (default: tests/cases)")
    parser.add_argument("--check", action="store_true",
                        help="write nothing; exit 1 when a file differs from a fresh build")
    parser.add_argument("--coverage", action="store_true",
                        help="print the model's coverage counters of each run")
    args = parser.parse_args()

    stale = 0
    print(f"{'run':14s} {'cycles':>7s} {'words':>6s} {'asg':>6s} {'clu':>6s}")
    for name in args.run or RUNS:
        try:
            files, lines, asg, clu, coverage = generate(name)
        except (GeneratorError, ModelError) as error:
            print(f"error: {error}", file=sys.stderr)
            return 1
        words = sum(1 for w in lines if w.hit_valid and w.rst_n)
        print(f"{name:14s} {lines[-1].cycle:7d} {words:6d} {len(asg):6d} {len(clu):6d}")
        if args.coverage:
            for key in sorted(coverage):
                print(f"    {key:36s} {coverage[key]}")

        folder = os.path.join(args.output, name)
        for file_name, text in files.items():
            path = os.path.join(folder, file_name)
            if args.check:
                try:
                    with open(path) as handle:
                        same = handle.read() == text
                except FileNotFoundError:
                    same = False
                if not same:
                    print(f"{path} is out of date", file=sys.stderr)
                    stale += 1
            else:
                os.makedirs(folder, exist_ok=True)
                with open(path, "w") as handle:
                    handle.write(text)
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main())
