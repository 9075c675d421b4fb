#!/usr/bin/env python3
"""Writes the scenario programs of the top-level testbench, with expected lines from the reference model."""

import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import cti_model as model  # noqa: E402

ENGINES = 8
OUTPUT = pathlib.Path(__file__).resolve().parent

# Program entries
OP_END = 0x00
OP_BEAT = 0x01
OP_EXPECT = 0x02
OP_LINE = 0x03
OP_SYNC = 0x04
OP_RESET = 0x05
OP_RELEASE = 0x06
OP_RING = 0x07
OP_RING_RESET = 0x08
OP_RING_RESET_DURING = 0x09
OP_VERIFY = 0x0A
OP_RING_WAIT = 0x0B
OP_L2 = 0x0C
OP_FRONT = 0x0D
OP_WAIT = 0x0E
OP_MEASURE = 0x0F
OP_SWEEP = 0x10
OP_LIMIT = 0x11
OP_RING_BACKPRESSURE = 0x12
OP_WAIT_EGRESS = 0x13
OP_WRITE_ACROSS_RESET = 0x14
OP_WRITE_AFTER_POWER_UP = 0x15

# Reset triggers
TRIGGER_NOW = 0
TRIGGER_ENGINE_BEATS = 1
TRIGGER_EGRESS_BEATS = 2
TRIGGER_CYCLES = 3

# Ring response checks and flags
CHECK_EXACT = 0
CHECK_NONE = 1
CHECK_COUNTER = 2
CHECK_LATCH_LOW = 3
CHECK_LATCH_HIGH = 4
CHECK_PASS = 5
FLAG_ERROR = 1
FLAG_ERROR_EITHER = 2
NO_BOUND = 0xFF

RING_READ = 0
RING_WRITE = 1
IDENTITY = 0xC710

# Ring cycles after rst_n rises within which a write can still be refused, after an isolated core reset
# and after one that fell inside an earlier reset's abort
REFUSAL_WINDOW_ISOLATED = 3
REFUSAL_WINDOW_INSIDE_ABORT = 4


def ring_word(op, address, hops=0):
    return (op << 14) | ((hops & 0x3F) << 8) | (address & 0xFF)


def counter_address(engine, faulted):
    return 0x80 + 2 * engine + int(faulted)


class Scenario:
    """One program: stimulus for the bench and what the model expects of it."""

    def __init__(self, name, seed, limit):
        self.name = name
        self.rng = random.Random(seed)
        self.lines = []
        self.engines = [model.EngineModel() for _ in range(ENGINES)]
        self.allocator = model.Allocator()
        self.uncertain_arenas = set()
        self.alternative = None
        self.last_header = {}
        self.next_instance = 1
        self.instances = 0
        self.add(OP_LIMIT, value=limit)

    def add(self, op, unit=0, argument=0, value=0, payload=0):
        word = (op << 568) | ((unit & 0xFF) << 560) | ((argument & 0xFFFF) << 544) | ((value & 0xFFFFFFFF) << 512) | (payload & model.MASK512)
        self.lines.append(f"{word:0144x}")

    # Stimulus and expectations

    def beat(self, engine, kind, data):
        self.add(OP_BEAT, engine, kind, payload=data)
        for result in self.engines[engine].take(kind, data):
            self.expect(engine, result)

    def expect(self, engine, result):
        if not result.defined:
            raise ValueError(f"{self.name}: instance {result.instance_id:#x} is outside the contract")
        status = result.status
        lines = []
        if status == model.STATUS_OK:
            answer, _ = self.allocator.request(result.arena, result.cluster.lines_needed)
            status = model.EGRESS_STATUS[answer]
            if status == model.STATUS_OK:
                lines = result.cluster.lines
        alternative = 0xF if self.alternative is None else self.alternative
        value = status | (alternative << 4) | (len(lines) << 8) | (result.arena << 16)
        self.add(OP_EXPECT, engine, result.instance_id, value)
        for line in lines:
            self.add(OP_LINE, payload=line)
        self.instances += 1

    def template(self, engine, slot, template_id, words):
        self.last_header[engine] = (slot, template_id)
        for kind, data in model.template_record(slot, template_id, words):
            self.beat(engine, kind, data)

    def instance(self, engine, slot, template_id, arena, exponent, lanes, instance_id=None):
        if instance_id is None:
            instance_id = self.new_instance_id()
        for kind, data in model.instance_record(slot, template_id, instance_id, arena, exponent, lanes):
            self.beat(engine, kind, data)
        return instance_id

    def new_instance_id(self):
        instance_id = self.next_instance
        self.next_instance = (self.next_instance + 1) & 0xFFFF
        return instance_id

    def sync(self, timeout_thousands=200):
        self.add(OP_SYNC, argument=timeout_thousands)

    # Register ring

    def ring_write(self, address, data, error=False, either=False, check=CHECK_EXACT):
        flags = (FLAG_ERROR if error else 0) | (FLAG_ERROR_EITHER if either else 0)
        self.add(OP_RING, check, ring_word(RING_WRITE, address), data & 0xFFFF, flags)
        if address < 0x80 and not error and not either:
            self.allocator.write_word(address, data)

    def ring_read(self, address, expected=0, check=CHECK_EXACT, error=False, either=False):
        flags = (FLAG_ERROR if error else 0) | (FLAG_ERROR_EITHER if either else 0)
        if address < 0x80 and not error:
            self.allocator.read_word(address)
        self.add(OP_RING, check, ring_word(RING_READ, address), (expected & 0xFFFF) << 16, flags)

    def ring_packet(self, word0, word1):
        self.add(OP_RING, CHECK_PASS, word0, word1 & 0xFFFF)

    def ring_wait(self):
        self.add(OP_RING_WAIT)

    def arena(self, arena, base, size, next_offset=0, enable=1, through=None):
        # Words 0 to 5 go to one shadow entry, whichever arena's addresses carry them
        shadow = arena if through is None else through
        words = (base & 0xFFFF, (base >> 16) & 0xFFFF, (base >> 32) & 0x3, size & 0xFFFF, (size >> 16) & 0xFF, next_offset & 0xFFFF)
        for word, data in enumerate(words):
            self.ring_write(8 * shadow + word, data)
        self.ring_write(8 * arena + 6, (next_offset >> 16) & 0xFF)
        self.ring_write(8 * arena + 7, enable)

    def verify(self, arena):
        value = 0
        if arena not in self.uncertain_arenas:
            value = (1 << 31) | self.allocator.arenas[arena].next
        self.add(OP_VERIFY, arena, value=value)
        self.ring_wait()

    def counters(self, engines=range(ENGINES)):
        for engine in engines:
            self.ring_read(counter_address(engine, False), check=CHECK_COUNTER)
            self.ring_read(counter_address(engine, True), check=CHECK_COUNTER)

    # Resets

    def core_reset(self, length=8, trigger=TRIGGER_NOW, engine=0, count=0, junk=False, eager=False, hold=False):
        value = (trigger << 28) | (engine << 24) | count
        self.add(OP_RESET, argument=length, value=value, payload=int(junk) | (int(eager) << 1) | (int(hold) << 2))
        for engine_model in self.engines:
            engine_model.reset()
        self.allocator.reset()
        self.uncertain_arenas.clear()

    def release(self):
        self.add(OP_RELEASE)

    def forget_core(self):
        for engine_model in self.engines:
            engine_model.reset()
        self.allocator.reset()
        self.uncertain_arenas.clear()

    def write_across_reset(self, arena, length, offset_ps, second_edge=1, first_length=0, first_phase_ps=0, gap=2, from_rise=False, read_wait=14, bound=None):
        # The model cannot know whether the write holds, so the arena must be written again before the model relies on it
        if gap + second_edge < 3:
            raise ValueError(f"{self.name}: a second word {second_edge} edges after a pivot {gap} edges away cannot be sent")
        bound = NO_BOUND if bound is None else bound
        plan = first_length | (first_phase_ps << 8) | (gap << 24) | (length << 32) | (offset_ps << 40) | (second_edge << 56) | (read_wait << 64) | (bound << 72) | (int(from_rise) << 80)
        self.add(OP_WRITE_ACROSS_RESET, arena, payload=plan)
        self.forget_core()

    def write_after_power_up(self, arena, ring_delay, rise_phase_ps, length, offset_ps, lead=0, read_wait=12):
        if not -9000 < offset_ps < 10000:
            raise ValueError(f"{self.name}: the core reset must fall within a ring cycle of the second word")
        plan = ring_delay | (rise_phase_ps << 8) | (length << 24) | ((offset_ps & 0xFFFF) << 32) | (read_wait << 48) | (lead << 56)
        self.add(OP_WRITE_AFTER_POWER_UP, arena, payload=plan)
        self.forget_core()

    def ring_reset(self, length=5, held=None, held_expected=0, held_check=CHECK_EXACT):
        word0, word1 = held if held is not None else (0, 0)
        self.add(OP_RING_RESET, argument=length, value=word0 | (word1 << 16), payload=held_expected | (held_check << 16))

    def ring_reset_during(self, word0, word1, delay, length=5, both_words=True):
        self.add(OP_RING_RESET_DURING, argument=word0, value=word1 | (delay << 16) | (length << 24), payload=int(both_words))

    # Port models

    def l2(self, drain_period=0, window=15, stalled=False, latency_check=False, eager=False):
        self.add(OP_L2, argument=drain_period, value=window | (int(stalled) << 8) | (int(latency_check) << 9) | (int(eager) << 10))

    def front(self, idle_percent=0, hold=False):
        self.add(OP_FRONT, argument=idle_percent, value=int(hold))

    def wait(self, cycles):
        self.add(OP_WAIT, value=cycles)

    def wait_egress(self, beats):
        self.add(OP_WAIT_EGRESS, value=beats)

    def write(self):
        self.add(OP_END)
        path = OUTPUT / f"{self.name}.hex"
        with open(path, "w") as handle:
            handle.write(f"// Generated by tests/cases/bench/make_bench_cases.py from model/cti_model.py; scenario {self.name}\n")
            handle.write("\n".join(self.lines))
            handle.write("\n")
        print(f"{path.relative_to(ROOT)}: {len(self.lines)} entries, {self.instances} instances")


# Templates and offsets

def random_triangle(rng):
    return model.triangle_indices(rng.randrange(128), rng.randrange(128), rng.randrange(128))


def make_template(rng, spans, centre=(0.0, 0.0, 0.0)):
    """128 vertex words spread over 2^span around the centre on each axis."""
    words = []
    for _ in range(model.VERTICES):
        position = [model.single_bits(centre[axis] + rng.uniform(-0.5, 0.5) * 2.0 ** spans[axis]) for axis in range(3)]
        words.append(model.vertex_word(*position, random_triangle(rng)))
    return words


def template_from_positions(rng, positions):
    return [model.vertex_word(*position, random_triangle(rng)) for position in positions]


def make_offsets(rng, spans):
    """FP16 offsets of up to 2^(span - 6) on each axis, with some exact zeros."""
    lanes = []
    for _ in range(model.VERTICES):
        halves = []
        for axis in range(3):
            limit = 2.0 ** min(spans[axis] - 6, 14)
            value = 0.0 if rng.random() < 0.05 else rng.uniform(-limit, limit)
            halves.append(model.half_bits(value))
        lanes.append(model.offset_lane(*halves))
    return lanes


def zero_offsets():
    return [0] * model.VERTICES


def with_lane(lanes, vertex, lane):
    lanes = list(lanes)
    lanes[vertex] = lane
    return lanes


def cluster_of(words, lanes, exponent):
    return model.build_cluster(words, lanes, 0, 0, exponent)


def box_of(words, lanes):
    """Lowest and highest sum on each axis, or None when a sum or an offset is not finite."""
    cluster = cluster_of(words, lanes, 0)
    if cluster.status in (model.STATUS_OFFSET, model.STATUS_SUM):
        return None
    columns = [[row[axis] for row in cluster.sums] for axis in range(3)]
    return [(min(column, key=model.fp32_to_fraction), max(column, key=model.fp32_to_fraction)) for column in columns]


def widths_at(box, exponent):
    """Axis widths on a grid, and whether the box fits the 32-bit range."""
    widths = []
    in_range = True
    for lowest, highest in box:
        low, low_overflow = model.float_to_fixed(lowest, exponent, "floor")
        high, high_overflow = model.float_to_fixed(highest, exponent, "ceil")
        widths.append((high - low).bit_length())
        in_range = in_range and not low_overflow and not high_overflow
    return widths, in_range


def exponents(box, accept, search=range(-128, 128)):
    return [exponent for exponent in search if accept(*widths_at(box, exponent))]


def exponent_for_widths(words, lanes, lowest, highest, rng):
    """A grid exponent that gives every axis a width from lowest to highest bits, or None."""
    box = box_of(words, lanes)
    if box is None:
        return None
    found = exponents(box, lambda widths, in_range: in_range and all(lowest <= width <= highest for width in widths), range(-60, 60))
    return rng.choice(found) if found else None


def exponent_for_total(words, lanes, total):
    box = box_of(words, lanes)
    found = exponents(box, lambda widths, in_range: in_range and max(widths) <= model.MAX_AXIS_WIDTH and sum(widths) == total)
    return found[0] if found else None


def exponent_for_lines(words, lanes):
    """Grid exponents of a good cluster for each line count N."""
    box = box_of(words, lanes)
    by_lines = {}
    for exponent in range(-60, 60):
        widths, in_range = widths_at(box, exponent)
        if in_range and max(widths) <= model.MAX_AXIS_WIDTH:
            by_lines.setdefault(model.lines_for_width(sum(widths)), exponent)
    return by_lines


def template_id_of(engine, slot, generation=0):
    return 0x1000 + 0x100 * generation + 0x10 * engine + slot


def spans_for(rng):
    base = rng.randrange(6, 16)
    return tuple(base + rng.randrange(0, 8) for _ in range(3))


class Library:
    """Templates loaded in each engine's slots."""

    def __init__(self, scenario):
        self.scenario = scenario
        self.slots = {}

    def load(self, engine, slot, template_id=None, spans=None, words=None):
        rng = self.scenario.rng
        if template_id is None:
            template_id = template_id_of(engine, slot)
        if words is None:
            spans = spans or spans_for(rng)
            words = make_template(rng, spans)
        self.slots[(engine, slot)] = (template_id, words, spans)
        self.scenario.template(engine, slot, template_id, words)

    def good_instance(self, engine, slot, arena, lowest=8, highest=16):
        """An instance of a loaded slot whose widths all lie in the range."""
        rng = self.scenario.rng
        template_id, words, spans = self.slots[(engine, slot)]
        for _ in range(20):
            lanes = make_offsets(rng, spans)
            exponent = exponent_for_widths(words, lanes, lowest, highest, rng)
            if exponent is not None:
                return self.scenario.instance(engine, slot, template_id, arena, exponent, lanes)
        raise RuntimeError(f"no grid exponent gives widths {lowest} to {highest} for engine {engine} slot {slot}")


def load_all_slots(scenario, library, engines=range(ENGINES), slots=range(model.SLOTS)):
    for engine in engines:
        for slot in slots:
            spans = spans_for(scenario.rng)
            while max(spans) - min(spans) > 7:
                spans = spans_for(scenario.rng)
            library.load(engine, slot, spans=spans)


def standard_arenas(scenario, arenas=(0, 1, 2, 3)):
    for arena in arenas:
        scenario.arena(arena, base=0x2_0000_0000 + (arena << 26) + 0x40 * arena, size=0x40000)
    scenario.ring_wait()


# Scenarios

def workload():
    scenario = Scenario("workload", seed=1, limit=400_000)
    library = Library(scenario)
    arenas = range(model.ARENAS)
    for arena in arenas:
        scenario.arena(arena, base=0x2_0000_0000 + (arena << 26) + 0x40 * arena, size=0x40000)
    load_all_slots(scenario, library)
    scenario.sync()

    scenario.add(OP_MEASURE, argument=0)
    rng = scenario.rng
    for _ in range(40):
        for engine in range(ENGINES):
            library.good_instance(engine, rng.randrange(model.SLOTS), rng.choice(arenas))
    scenario.sync()
    scenario.add(OP_MEASURE, argument=1)

    for arena in arenas:
        scenario.verify(arena)
    scenario.counters()
    scenario.write()


def faults():
    scenario = Scenario("faults", seed=2, limit=600_000)
    rng = scenario.rng
    library = Library(scenario)

    # Arena e holds exactly two planned clusters of engine e; arenas 8 to 10 are disabled, 9 with no room and 10 never set up
    spans = (10, 10, 10)
    plans = {}
    for engine in range(ENGINES):
        words = make_template(rng, spans)
        choices = {}
        while True:
            lanes = make_offsets(rng, spans)
            for lines, exponent in exponent_for_lines(words, lanes).items():
                choices.setdefault(lines, (exponent, lanes))
            plan = [(first, second, 30 - first) for first in choices for second in choices if 30 - first in choices and first + second > 30]
            if plan:
                break
        plans[engine] = (words, choices, rng.choice(plan))
        scenario.arena(engine, base=0x1_0000 * (engine + 1), size=30)
    scenario.arena(8, base=0x20_0000, size=0x1000, enable=0)
    scenario.arena(9, base=0x30_0000, size=0, enable=0)
    standard_arenas(scenario, (14, 15))
    for engine in range(ENGINES):
        library.load(engine, 0, words=plans[engine][0], spans=spans)
    scenario.sync()

    for engine in range(ENGINES):
        template_id, words, _ = library.slots[(engine, 0)]
        good_arena = 14 + engine % 2
        lanes = make_offsets(rng, spans)
        exponent = exponent_for_widths(words, lanes, 8, 16, rng)

        # Non-finite offsets on each axis and in several lanes, and unused lane bits that must not fault
        for axis, half in enumerate((0x7C00, 0xFE00, 0xFC00)):
            vertex = (37 * engine + 50 * axis) % model.VERTICES
            scenario.instance(engine, 0, template_id, good_arena, exponent, with_lane(lanes, vertex, lanes[vertex] | (half << (16 * axis))))
        library.good_instance(engine, 0, good_arena)
        vertex = (11 * engine) % model.VERTICES
        scenario.instance(engine, 0, template_id, good_arena, exponent, with_lane(lanes, vertex, lanes[vertex] | (0x7C00 << 48)))

        # Templates: empty slot, slot 3, another template id, and the template fault ahead of a NaN offset
        scenario.instance(engine, 1, template_id, good_arena, exponent, lanes)
        scenario.instance(engine, 3, template_id, good_arena, exponent, lanes)
        scenario.instance(engine, 0, template_id ^ 0x4000, good_arena, exponent, lanes)
        scenario.instance(engine, 2, template_id, good_arena, exponent, with_lane(lanes, 3, model.offset_lane(0x7E00, 0, 0)))
        library.good_instance(engine, 0, good_arena)

        # Non-finite sums on each axis, from infinite and NaN positions
        for axis, bad in enumerate((0x7F800000, 0x7FC00001, 0xFF800000)):
            broken = make_template(rng, spans)
            vertex = (29 * engine + 41 * axis) % model.VERTICES
            fields = list(model.split_vertex_word(broken[vertex]))
            fields[axis] = bad
            broken[vertex] = model.vertex_word(*fields)
            slot = 1 + axis % 2
            library.load(engine, slot, template_id=template_id_of(engine, slot, generation=axis + 1), words=broken, spans=spans)
            scenario.instance(engine, slot, library.slots[(engine, slot)][0], good_arena, 0, make_offsets(rng, spans))
        library.good_instance(engine, 0, good_arena)

        # An infinite offset on the infinite position reports the offset
        scenario.instance(engine, 2, library.slots[(engine, 2)][0], good_arena, 0, with_lane(zero_offsets(), vertex, model.offset_lane(0, 0, 0xFC00)))

        # Range: one axis of 17 bits, then a box outside the 32-bit range, and range ahead of a disabled arena
        box = box_of(words, lanes)
        seventeen = exponents(box, lambda widths, in_range: in_range and max(widths) == model.MAX_AXIS_WIDTH + 1)[0]
        for exponent_value, arena in ((seventeen, good_arena), (-40, good_arena), (-128, 8)):
            scenario.instance(engine, 0, template_id, arena, exponent_value, lanes)
        library.good_instance(engine, 0, good_arena)

        # Arena full: a cluster, a larger one refused, one that fills the arena exactly, and one more refused
        _, choices, (first, second, third) = plans[engine]
        for lines in (first, second, third, third):
            exponent_value, plan_lanes = choices[lines]
            scenario.instance(engine, 0, template_id, engine, exponent_value, plan_lanes)
        library.good_instance(engine, 0, good_arena)

        # Arena disabled, also with no room and never set up
        for arena in (8, 9, 10):
            scenario.instance(engine, 0, template_id, arena, exponent, lanes)
        library.good_instance(engine, 0, good_arena)

        # Stray data and offset beats are dropped and their credits returned
        for kind in (model.KIND_OFFSETS, model.KIND_TEMPLATE, model.KIND_OFFSETS):
            scenario.beat(engine, kind, rng.getrandbits(512))
        library.good_instance(engine, 0, good_arena)

    scenario.sync()
    for arena in list(range(ENGINES)) + [8, 9, 10, 14, 15]:
        scenario.verify(arena)
    scenario.counters()
    scenario.write()


def adder_templates(rng):
    """Templates whose sums are exact ties, carries into the exponent, cancellations and denormals on a one-ulp grid."""

    def near(start, step=2.0 ** -23, sign=1.0):
        return [model.single_bits(sign * (start + vertex * step)) for vertex in range(model.VERTICES)]

    ties = template_from_positions(rng, list(zip(near(1.0), near(2.0, 2.0 ** -22), near(1.0, sign=-1.0))))
    carry = template_from_positions(rng, list(zip([model.single_bits(2 - (vertex + 1) * 2.0 ** -23) for vertex in range(model.VERTICES)], near(1.5), near(1.0))))
    denormals = []
    for vertex in range(model.VERTICES):
        denormal = rng.randrange(1, 1 << 23) | (rng.randrange(2) << 31)
        normal = model.single_bits(rng.uniform(-1.0, 1.0) * 2.0 ** -118)
        denormals.append((denormal, normal if vertex % 3 else denormal, rng.randrange(1, 1 << 23)))
    return ties, carry, template_from_positions(rng, denormals)


def carry_template(rng, engine):
    """Positions and offsets whose sums round up into the next binade on every axis.

    Half the sums lie just below a power of two and round up after a one-place
    normalization, the other half are a power of two less a quarter or half ulp,
    which the adder normalizes by two places before rounding back up.
    """
    positions = []
    lanes = []
    for vertex in range(model.VERTICES):
        position = []
        halves = []
        for axis in range(3):
            kind = (vertex + axis + engine) % 4
            scale = 2 + (vertex // 4 + axis) % 7
            sign = -1.0 if kind % 2 else 1.0
            tie = (vertex // 16) % 2 == 0
            if kind < 2:
                value = 2.0 ** scale - 2.0 ** (scale - 24)
                offset = 2.0 ** (scale - 25) if tie else 3 * 2.0 ** (scale - 26)
            else:
                value = 2.0 ** scale
                offset = -(2.0 ** (scale - 25) if tie else 2.0 ** (scale - 26))
            position.append(model.single_bits(sign * value))
            halves.append(model.half_bits(sign * offset))
        positions.append(tuple(position))
        lanes.append(model.offset_lane(*halves))
    return template_from_positions(rng, positions), lanes


def lanes_of(x, y, z):
    return [model.offset_lane(x(vertex), y(vertex), z(vertex)) for vertex in range(model.VERTICES)]


def widths():
    scenario = Scenario("widths", seed=3, limit=600_000)
    rng = scenario.rng
    library = Library(scenario)
    standard_arenas(scenario, (0, 1))
    minus_one = model.half_bits(-1.0)

    for engine in range(ENGINES):
        arena = engine % 2

        # W = 48 and W = 24, where the triangle and vertex streams end lines on the same row
        spans = (12, 12, 12)
        library.load(engine, 0, spans=spans)
        template_id, words, _ = library.slots[(engine, 0)]
        for total in (48, 24, 48, 24):
            for attempt in range(40):
                lanes = make_offsets(rng, spans)
                exponent = exponent_for_total(words, lanes, total)
                if exponent is not None and len(set(cluster_of(words, lanes, exponent).widths)) == 1:
                    break
            else:
                raise RuntimeError(f"no cluster with W = {total}")
            scenario.instance(engine, 0, template_id, arena, exponent, lanes)

        # Ties to even on both signs, carries into the exponent, cancellation, and a sticky bit far below the guard bit
        ties, carry, denormals = adder_templates(rng)
        library.load(engine, 1, template_id=template_id_of(engine, 1, generation=1), words=ties)
        template_id = library.slots[(engine, 1)][0]
        scenario.instance(engine, 1, template_id, arena, -23, lanes_of(lambda v: 0x0001 | 0x8000 * (v % 3 == 0), lambda v: 0x0002 | 0x8000 * (v % 2), lambda v: 0x0001 | 0x8000 * (v % 5 == 0)))
        scenario.instance(engine, 1, template_id, arena, -23, lanes_of(lambda v: 0x0003, lambda v: 0x8006, lambda v: 0x0005))
        library.load(engine, 1, template_id=template_id_of(engine, 1, generation=2), words=carry)
        template_id = library.slots[(engine, 1)][0]
        scenario.instance(engine, 1, template_id, arena, -23, lanes_of(lambda v: 0x0001, lambda v: 0x8001 if v % 2 else 0x0001, lambda v: minus_one if v % 2 else model.half_bits(-(1 + 2.0 ** -10))))
        scenario.instance(engine, 1, template_id, arena, -23, lanes_of(lambda v: 0x8003, lambda v: model.half_bits(2.0 ** -14 + 2.0 ** -24), lambda v: minus_one))

        # Rounding carries into the exponent on every axis, after either normalization
        words, lanes = carry_template(rng, engine)
        library.load(engine, 1, template_id=template_id_of(engine, 1, generation=4), words=words)
        template_id = library.slots[(engine, 1)][0]
        scenario.instance(engine, 1, template_id, arena, exponent_for_widths(words, lanes, 8, 16, rng), lanes)

        # Denormal FP32 positions and sums, on the finest grid
        library.load(engine, 2, template_id=template_id_of(engine, 2, generation=1), words=denormals)
        template_id = library.slots[(engine, 2)][0]
        scenario.instance(engine, 2, template_id, arena, -128, zero_offsets())
        scenario.instance(engine, 2, template_id, arena, -127, lanes_of(lambda v: 0x8000, lambda v: 0, lambda v: 0x8000))

        # Denormal FP16 offsets on small positions, on every axis
        small = make_template(rng, (-6, -8, -4), centre=(0.001, -0.002, 0.0))
        library.load(engine, 1, template_id=template_id_of(engine, 1, generation=3), words=small)
        template_id = library.slots[(engine, 1)][0]
        lanes = [model.offset_lane(rng.choice((0, 0x8000)) | rng.randrange(1, 0x400), rng.randrange(1, 0x400), 0x8000 | rng.randrange(0x400)) for _ in range(model.VERTICES)]
        scenario.instance(engine, 1, template_id, arena, exponent_for_widths(small, lanes, 1, 16, rng), lanes)

        # W = 0: every sum on one grid point, also from +0 and -0
        point = (4.0 * (engine + 1), -8.0, 0.0)
        library.load(engine, 2, template_id=template_id_of(engine, 2, generation=2), words=template_from_positions(rng, [tuple(model.single_bits(value) for value in point)] * model.VERTICES))
        template_id = library.slots[(engine, 2)][0]
        scenario.instance(engine, 2, template_id, arena, 0, zero_offsets())
        scenario.instance(engine, 2, template_id, arena, -5, lanes_of(lambda v: 0x8000, lambda v: 0x8000 * (v % 2), lambda v: 0x8000 * (v % 3 == 1)))

        # The 16-bit edge: qhi - qlo of exactly 65535, then 131070, on a rotating axis
        edge = []
        for vertex in range(model.VERTICES):
            wide = 65535.0 if vertex == model.VERTICES - 1 else float(vertex * 511)
            values = [0.25 * vertex, -65535.0 + vertex, 0.5 * vertex]
            values[engine % 3] = wide
            edge.append(tuple(model.single_bits(value) for value in values))
        library.load(engine, 2, template_id=template_id_of(engine, 2, generation=3), words=template_from_positions(rng, edge))
        template_id = library.slots[(engine, 2)][0]
        scenario.instance(engine, 2, template_id, arena, 0, zero_offsets())
        scenario.instance(engine, 2, template_id, arena, -1, zero_offsets())

    # The grid exponent at its top
    positions = [(model.single_bits(2.0 ** 126 * (1 + vertex / 64)), model.single_bits(-(2.0 ** 127)), model.single_bits(2.0 ** 100)) for vertex in range(model.VERTICES)]
    library.load(7, 1, template_id=0x7FFF, words=template_from_positions(rng, positions))
    scenario.instance(7, 1, 0x7FFF, 1, 127, zero_offsets())

    scenario.sync()
    for arena in (0, 1):
        scenario.verify(arena)
    scenario.counters()
    scenario.write()


def reload():
    scenario = Scenario("reload", seed=4, limit=600_000)
    rng = scenario.rng
    library = Library(scenario)
    standard_arenas(scenario, (0, 1))
    load_all_slots(scenario, library)
    scenario.sync()

    for engine in range(ENGINES):
        arena = engine % 2

        # Reload of a slot, then an instance that still names the old template
        old_id = library.slots[(engine, 1)][0]
        library.good_instance(engine, 1, arena)
        library.load(engine, 1, template_id=template_id_of(engine, 1, generation=1), spans=(12, 12, 12))
        scenario.instance(engine, 1, old_id, arena, 0, zero_offsets())
        library.good_instance(engine, 1, arena)

        # Reload of a sibling slot in the same memory while the adder reads slot 0
        library.good_instance(engine, 0, arena)
        library.load(engine, 1, template_id=template_id_of(engine, 1, generation=2), spans=(11, 12, 13))
        library.good_instance(engine, 1, arena)
        library.good_instance(engine, 0, arena)

        # Reload of the same slot right behind its descriptor, with the adder still busy on the instance before
        library.good_instance(engine, 0, arena)
        old_id = library.slots[(engine, 1)][0]
        library.good_instance(engine, 1, arena)
        library.load(engine, 1, template_id=template_id_of(engine, 1, generation=3), spans=(13, 12, 11))
        library.good_instance(engine, 1, arena)
        scenario.instance(engine, 1, old_id, arena, 0, zero_offsets())

        # The same for slot 0, with two descriptors queued ahead of the reload
        for slot in (1, 0, 0):
            library.good_instance(engine, slot, arena)
        library.load(engine, 0, template_id=template_id_of(engine, 0, generation=4), spans=(12, 10, 12))
        library.good_instance(engine, 0, arena)

        # Reload of slot 2, in the other memory, during slot 0 instances
        library.good_instance(engine, 0, arena)
        library.load(engine, 2, template_id=template_id_of(engine, 2, generation=5), spans=(10, 14, 12))
        library.good_instance(engine, 2, arena)
        library.good_instance(engine, 0, arena)

        # Back-to-back reloads of both slots of one memory, then a slot that takes the other's template id
        library.load(engine, 0, template_id=template_id_of(engine, 0, generation=6), spans=(12, 12, 9))
        library.load(engine, 1, template_id=template_id_of(engine, 1, generation=6), spans=(9, 12, 12))
        library.good_instance(engine, 1, arena)
        library.good_instance(engine, 0, arena)
        library.load(engine, 0, template_id=template_id_of(engine, 1, generation=6), spans=(10, 10, 10))
        library.good_instance(engine, 0, arena)
        library.good_instance(engine, 1, arena)

        # A reload whose memory the adder is not reading yet, while a descriptor that names it waits behind the adder
        for busy_slot, waiting_slot in ((2, 1), (0, 2)):
            library.good_instance(engine, busy_slot, arena)
            library.good_instance(engine, waiting_slot, arena)
            library.load(engine, waiting_slot, template_id=template_id_of(engine, waiting_slot, generation=7 + busy_slot), spans=(12, 11, 12))
            library.good_instance(engine, waiting_slot, arena)

        # A header for slot 3 takes its data beats and loads nothing
        scenario.template(engine, 3, library.slots[(engine, 2)][0], make_template(rng, (12, 12, 12)))
        library.good_instance(engine, 2, arena)
        scenario.instance(engine, 3, library.slots[(engine, 2)][0], arena, 0, zero_offsets())

        # One engine at a time, so that its records arrive at the full rate and a reload lands while the adder reads
        scenario.sync()

    # Reloads while a descriptor that names the slot waits in the ingress. The L2 port stops after its 15 credits, so
    # each engine's first cluster of at least 16 lines keeps one bank pair, the second fills the other, the third stays
    # in staging, and the descriptor after them cannot start.
    for generation, slots in ((10, [engine % 2 for engine in range(ENGINES)]), (11, [2] * ENGINES)):
        scenario.l2(stalled=True)
        for engine in range(ENGINES):
            arena = engine % 2
            slot = slots[engine]
            for _ in range(3):
                library.good_instance(engine, rng.randrange(model.SLOTS), arena, lowest=12)
            library.good_instance(engine, slot, arena)
            library.load(engine, slot, template_id=template_id_of(engine, slot, generation), spans=(12, 13, 11))
            library.good_instance(engine, slot, arena)
        scenario.wait(2000)
        scenario.l2()
        scenario.sync()

    scenario.sync()
    for arena in (0, 1):
        scenario.verify(arena)
    scenario.counters()
    scenario.write()


def core_reset():
    scenario = Scenario("core_reset", seed=5, limit=400_000)
    rng = scenario.rng
    library = Library(scenario)
    scenario.l2(eager=True)

    def restart(engines=range(ENGINES), per_engine=3):
        # A whole template record of data beats with no header is dropped, so the slot of the last header stays empty
        stray_engine = rng.choice(list(engines))
        slot, template_id = scenario.last_header.get(stray_engine, (0, 0))
        for _ in range(model.TEMPLATE_BEATS):
            scenario.beat(stray_engine, model.KIND_TEMPLATE, rng.getrandbits(512))
        for _ in range(model.OFFSET_BEATS):
            scenario.beat(stray_engine, model.KIND_OFFSETS, rng.getrandbits(512))
        scenario.instance(stray_engine, slot, template_id, 0, 0, zero_offsets())

        # Held in reset: the first beats after it go as soon as the credits return
        for engine in engines:
            scenario.instance(engine, 0, 0x5555, 0, 0, zero_offsets())
            library.load(engine, 0, template_id=template_id_of(engine, 0, generation=rng.randrange(1, 8)), spans=(11 + engine % 3, 12, 13 - engine % 2))
        scenario.release()
        for arena in (0, 1):
            scenario.ring_read(8 * arena + 7, 0)
        for word in range(1, 7):
            scenario.ring_read(8 * 4 + word, 0)
        scenario.ring_write(8 * 2 + 6, 0)
        scenario.verify(0)
        scenario.counters()
        standard_arenas(scenario, (0, 1))
        for _ in range(per_engine):
            for engine in engines:
                library.good_instance(engine, 0, rng.randrange(2))

    standard_arenas(scenario, (0, 1))
    load_all_slots(scenario, library, slots=(0, 1))
    for _ in range(2):
        for engine in range(ENGINES):
            library.good_instance(engine, rng.randrange(2), rng.randrange(2))

    # In the middle of a template record
    scenario.core_reset(length=6, trigger=TRIGGER_ENGINE_BEATS, engine=0, count=20, junk=True, hold=True)
    restart()
    scenario.sync()

    # In the middle of an offsets record, during traffic on every engine
    for _ in range(3):
        for engine in range(ENGINES):
            library.good_instance(engine, 0, rng.randrange(2))
    scenario.core_reset(length=4, trigger=TRIGGER_ENGINE_BEATS, engine=3, count=17 + 9, junk=True, hold=True)
    restart()
    scenario.sync()

    # In the middle of a cluster on the egress, with lines still held by a slow L2 port
    scenario.l2(drain_period=7, eager=True)
    for _ in range(3):
        for engine in range(ENGINES):
            library.good_instance(engine, 0, rng.randrange(2))
    scenario.core_reset(length=12, trigger=TRIGGER_EGRESS_BEATS, count=23, junk=True, hold=True)
    restart()
    scenario.sync()
    scenario.l2(eager=True)

    # With every engine holding packed clusters behind a slow L2 port, so that each one has beats in flight at some reset
    for count in (70, 85, 100, 115):
        scenario.l2(drain_period=3, eager=True)
        for _ in range(4):
            for engine in range(ENGINES):
                library.good_instance(engine, 0, rng.randrange(2))
        scenario.core_reset(length=5, trigger=TRIGGER_EGRESS_BEATS, count=count, junk=True, hold=True)
        scenario.l2(eager=True)
        restart(per_engine=1)
        scenario.sync()

    # Idle, the shortest reset
    scenario.core_reset(length=4, hold=True)
    restart(engines=(0, 7), per_engine=2)
    scenario.sync()

    # Right after the first credits, before any record completes
    scenario.core_reset(length=5, trigger=TRIGGER_CYCLES, count=0, hold=True)
    for engine in range(ENGINES):
        library.load(engine, 0)
    scenario.release()
    scenario.core_reset(length=9, trigger=TRIGGER_ENGINE_BEATS, engine=5, count=2, junk=True, hold=True)
    restart(per_engine=2)
    scenario.sync()

    for arena in (0, 1):
        scenario.verify(arena)
    scenario.counters()
    scenario.write()


def ring_reset():
    scenario = Scenario("ring_reset", seed=6, limit=400_000)
    rng = scenario.rng
    library = Library(scenario)
    standard_arenas(scenario, (0, 1, 2))
    load_all_slots(scenario, library, slots=(0, 1))
    scenario.sync()

    # Core traffic throughout
    for _ in range(10):
        for engine in range(ENGINES):
            library.good_instance(engine, rng.randrange(2), rng.randrange(3))

    # Ring traffic with resets between accesses, inside them, and an access held ready across one
    scenario.ring_read(0x90, IDENTITY)
    scenario.ring_reset(length=5)
    scenario.ring_read(0x90, IDENTITY)
    scenario.ring_read(8 * 1 + 7, 1)
    scenario.ring_reset(length=4, held=(ring_word(RING_READ, 0x90), 0), held_expected=IDENTITY)
    scenario.ring_read(8 * 2 + 7, 1)
    for delay in range(4):
        scenario.ring_reset_during(ring_word(RING_READ, 8 * 1 + 0), 0, delay, length=4 + delay)
        scenario.ring_read(0x90, IDENTITY)
    scenario.ring_reset_during(ring_word(RING_READ, 0x82), 0, 0, length=5, both_words=False)
    scenario.ring_reset(length=6, held=(ring_word(RING_WRITE, 8 * 2 + 7), 1), held_expected=0)
    scenario.ring_reset_during(ring_word(RING_WRITE, 8 * 0 + 7), 1, 1, length=4)
    scenario.ring_reset(length=4, held=(ring_word(RING_READ, 8 * 0 + 7), 0), held_expected=1)

    # Packets for other nodes pass with one hop less, responses unchanged, unmapped addresses refused
    scenario.ring_packet(ring_word(RING_READ, 0x90, hops=1), 0)
    scenario.ring_packet(ring_word(RING_WRITE, 0x03, hops=63), 0xBEEF)
    scenario.ring_packet((2 << 14) | 0x12, 0x1234)
    scenario.ring_packet((3 << 14) | (1 << 13) | 0x7F, 0)
    scenario.ring_read(0x91, 0, error=True)
    scenario.ring_read(0xFF, 0, error=True)
    scenario.ring_write(0xA0, 0x5A5A, error=True)
    scenario.ring_write(0x90, 0x1111, either=True)
    scenario.ring_read(0x90, IDENTITY)
    scenario.add(OP_RING_BACKPRESSURE, value=1)
    for arena in (0, 1, 2):
        scenario.ring_read(8 * arena + 7, 1)
    scenario.ring_reset(length=4, held=(ring_word(RING_READ, 0x90), 0), held_expected=IDENTITY)
    scenario.add(OP_RING_BACKPRESSURE, value=0)
    scenario.sync()

    for arena in (0, 1, 2):
        scenario.verify(arena)
    scenario.counters()
    scenario.write()


def ring_writes_across_resets(scenario):
    # Phases come from their own generator, so that the rest of the scenario keeps its stimulus
    rng = random.Random(71)
    scenario.ring_wait()

    # A write to arena 0's enable whose words straddle a second core reset, which falls while the first
    # one's abort is still acknowledged. The phases cluster late in the ring cycle, where rst_n is often
    # still low when the second word is taken.
    for first_length in range(4, 8):
        for gap in (2, 3):
            for length in range(4, 8):
                for offset in (500, 2500, 4500, 6500, 7500, 8000, 8500, 9000, 9500, 9800):
                    scenario.write_across_reset(0, length, offset + rng.randrange(-100, 100), first_length=first_length, first_phase_ps=rng.randrange(10000), gap=gap, bound=REFUSAL_WINDOW_INSIDE_ABORT)

    # The first write after power-up, with a short core reset near the edge that takes its second word
    for ring_delay in (1, 2, 3):
        for lead in (0, 1, 2):
            for length in (4, 6, 7):
                for offset in (-1000, -500, -200, 0, 200, 500):
                    scenario.write_after_power_up(0, ring_delay, rng.randrange(10000), length, offset, lead=lead)

    # Second words on both sides of the refusal windows
    for length in range(4, 8):
        for second_edge in (2, 3, 4):
            for _ in range(3):
                scenario.write_across_reset(0, length, rng.randrange(10000), second_edge=second_edge, bound=REFUSAL_WINDOW_ISOLATED)
    for length in (4, 5):
        for gap in (1, 2, 3):
            for second_edge in (4, 5, 6):
                scenario.write_across_reset(0, length, rng.choice((rng.randrange(300), rng.randrange(9700, 10000), rng.randrange(10000))), second_edge=second_edge, first_length=rng.randrange(4, 8), first_phase_ps=rng.randrange(10000), gap=gap, bound=REFUSAL_WINDOW_INSIDE_ABORT)
    for gap in (1, 2):
        for second_edge in (2, 3, 4, 5):
            if gap + second_edge >= 3:
                scenario.write_across_reset(0, 4, rng.randrange(10000), second_edge=second_edge, first_length=rng.randrange(4, 8), first_phase_ps=rng.randrange(10000), gap=gap, from_rise=True, bound=REFUSAL_WINDOW_INSIDE_ABORT)


def ring_handshake_reset():
    scenario = Scenario("ring_handshake_reset", seed=7, limit=600_000)
    rng = scenario.rng
    library = Library(scenario)

    # A core reset of 4 cycles, shorter than one ring cycle, then of 25, at each point of a write's handshake
    scenario.add(OP_SWEEP, 3, argument=4, value=0 | (48 << 16) | (3 << 24))
    scenario.add(OP_SWEEP, 3, argument=25, value=1 | (16 << 16) | (9 << 24))
    ring_writes_across_resets(scenario)

    # The core still works
    standard_arenas(scenario, (0, 3))
    for engine in range(ENGINES):
        library.load(engine, 0)
    for _ in range(2):
        for engine in range(ENGINES):
            library.good_instance(engine, 0, rng.choice((0, 3)))
    scenario.sync()
    for arena in (0, 3):
        scenario.verify(arena)
    scenario.counters()
    scenario.write()


def backpressure():
    scenario = Scenario("backpressure", seed=8, limit=600_000)
    rng = scenario.rng
    library = Library(scenario)
    standard_arenas(scenario, (0, 1))
    load_all_slots(scenario, library, slots=(0, 1))
    scenario.sync()

    # Slow draining, then no credits at all until every engine and the front end have stopped
    scenario.l2(drain_period=5)
    for _ in range(4):
        for engine in range(ENGINES):
            library.good_instance(engine, rng.randrange(2), rng.randrange(2))
    scenario.wait_egress(40)
    scenario.l2(drain_period=5, stalled=True)
    scenario.wait(3000)
    scenario.l2()
    scenario.sync()

    # One credit at a time: each must bring a beat within the credit loop
    scenario.l2(window=1)
    for _ in range(3):
        for engine in range(ENGINES):
            library.good_instance(engine, rng.randrange(2), rng.randrange(2))
    scenario.wait_egress(10)
    scenario.l2(window=1, latency_check=True)
    scenario.sync()
    scenario.l2()

    # A front end that leaves gaps, with the L2 port a little slower than the block
    scenario.front(idle_percent=60)
    scenario.l2(drain_period=2)
    for _ in range(3):
        for engine in range(ENGINES):
            library.good_instance(engine, rng.randrange(2), rng.randrange(2))
    scenario.sync()
    scenario.front()
    scenario.l2()

    for arena in (0, 1):
        scenario.verify(arena)
    scenario.counters()
    scenario.write()


def arena():
    scenario = Scenario("arena", seed=9, limit=600_000)
    rng = scenario.rng
    library = Library(scenario)

    # Arena 5 starts just below 0x10000, so its next offset crosses the 16-bit boundary under grants
    scenario.arena(5, base=0x3_1234_5000, size=0x20000, next_offset=0xFF00)
    standard_arenas(scenario, (0,))
    load_all_slots(scenario, library, slots=(0, 1))
    scenario.sync()

    # Every engine on one arena at once, with latched reads of the entry under the grants
    scenario.front(hold=True)
    for _ in range(6):
        for engine in range(ENGINES):
            library.good_instance(engine, rng.randrange(2), 5)
    scenario.front()
    for _ in range(12):
        scenario.ring_read(8 * 5 + 0, 0x5000)
        scenario.ring_read(8 * 5 + 5, check=CHECK_LATCH_LOW)
        scenario.ring_read(8 * 5 + 6, check=CHECK_LATCH_HIGH)
    scenario.sync()
    scenario.verify(5)

    # Words 1 to 6 of any arena read the latch, and words 0 to 5 of any arena write the shadow
    scenario.ring_read(8 * 5 + 0, 0x5000)
    scenario.ring_read(8 * 2 + 1, 0x1234)
    scenario.ring_read(8 * 9 + 2, 0x3)
    scenario.ring_read(8 * 0 + 3, 0x0000)
    scenario.ring_read(8 * 15 + 4, 0x02)
    scenario.arena(6, base=0x0_8000_0040, size=0x300, through=11)

    # Latch reads between the shadow writes and the commit leave the shadow alone
    for word, data in enumerate((0x0040, 0x8000, 0x2, 0x0123, 0x00, 0x0004)):
        scenario.ring_write(8 * 12 + word, data)
    for address in (8 * 3 + 3, 8 * 12 + 4, 8 * 7 + 1, 8 * 12 + 2):
        scenario.ring_read(address, scenario.allocator.read_word(address))
    scenario.ring_write(8 * 12 + 6, 0)
    scenario.ring_write(8 * 12 + 7, 1)
    for word, data in ((2, 0xFFFC), (4, 0xFF00), (5, 0x0010)):
        scenario.ring_write(8 * 13 + word, data)
    scenario.ring_write(8 * 13 + 6, 0xFF00)
    scenario.ring_write(8 * 13 + 7, 0xFFFE)
    scenario.ring_read(8 * 11 + 7, 0)
    scenario.verify(6)
    scenario.verify(11)
    scenario.verify(12)
    scenario.verify(13)

    # A commit against grants: the new next offset takes over from one grant to the next
    scenario.arena(7, base=0x1_0000_0000, size=0x10000)
    for word, data in enumerate((0x0000, 0x0000, 0x1, 0x0000, 0x01, 0x8000)):
        scenario.ring_write(8 * 7 + word, data)
    scenario.ring_wait()
    for _ in range(8):
        for engine in range(4):
            library.good_instance(engine, rng.randrange(2), 7)
    scenario.wait(400)
    scenario.ring_write(8 * 7 + 6, 0)
    scenario.uncertain_arenas.add(7)

    # Enable cleared while requests arrive: each engine is granted up to a point and refused after it
    scenario.arena(8, base=0x2_0000_0000, size=0x10000)
    scenario.ring_wait()
    scenario.alternative = model.STATUS_DISABLED
    for _ in range(5):
        for engine in range(4, ENGINES):
            library.good_instance(engine, rng.randrange(2), 8)
    scenario.alternative = None
    scenario.wait(200)
    scenario.ring_write(8 * 8 + 7, 0)
    scenario.uncertain_arenas.add(8)

    # Counter clears under increments
    for engine in range(ENGINES):
        scenario.ring_write(counter_address(engine, False), 0)
    scenario.sync()
    for arena_index in (7, 8):
        scenario.verify(arena_index)
    for engine in range(4, ENGINES):
        library.good_instance(engine, 0, 8)
    scenario.sync()

    for engine in range(ENGINES):
        library.good_instance(engine, 0, 0)
    scenario.sync()
    scenario.counters()
    scenario.ring_write(counter_address(3, False), 0)
    scenario.ring_write(counter_address(5, True), 0)
    scenario.ring_wait()
    scenario.counters()
    for engine in range(ENGINES):
        scenario.ring_write(counter_address(engine, True), 0)
    scenario.ring_wait()
    scenario.counters()

    # Commits that move the next offset to a new region, and enable writes, while every engine asks for the arena
    scenario.arena(14, base=0x2_8000_0000, size=0xFFFFFF)
    scenario.ring_wait()
    for _ in range(24):
        for engine in range(ENGINES):
            library.good_instance(engine, rng.randrange(2), 14, lowest=1, highest=8)
    for region in range(1, 17):
        scenario.ring_write(8 * 14 + 6, region)
        scenario.ring_write(8 * 14 + 7, 1)
    scenario.uncertain_arenas.add(14)
    scenario.sync()
    scenario.verify(14)
    scenario.write()


def back_to_back():
    scenario = Scenario("back_to_back", seed=10, limit=400_000)
    rng = scenario.rng
    library = Library(scenario)

    # The last arena ends at the top of the address space, and the planned clusters fill it to its last line
    spans = (10, 10, 10)
    words = make_template(rng, spans)
    plan = []
    for _ in range(4):
        for engine in range(ENGINES):
            lanes = make_offsets(rng, spans)
            plan.append((engine, lanes, exponent_for_widths(words, lanes, 1, 9, rng)))
    total = sum(cluster_of(words, lanes, exponent).lines_needed for _, lanes, exponent in plan)
    scenario.arena(10, base=0x0_0001_0000, size=0x1000)
    scenario.arena(12, base=0x3_FFFF_F000, size=0x1000, next_offset=0x1000 - total)
    scenario.ring_wait()
    for engine in range(ENGINES):
        library.load(engine, 0, spans=spans, words=words)
    scenario.sync()

    # The engines at both ends of the die on one arena, with the narrowest clusters
    for _ in range(12):
        for engine in (0, 7):
            library.good_instance(engine, 0, 10, lowest=1, highest=3)
    scenario.sync()
    scenario.verify(10)

    # Each engine alone at the full ingress rate, so that its adder and packer overlap without gaps
    for engine in range(ENGINES):
        for _ in range(5):
            library.good_instance(engine, 0, 10, lowest=10, highest=16)
        scenario.sync()
    scenario.verify(10)

    # All engines released together on one arena
    scenario.front(hold=True)
    template_id = library.slots[(0, 0)][0]
    for engine, lanes, exponent in plan:
        scenario.instance(engine, 0, template_id_of(engine, 0), 12, exponent, lanes)
    scenario.front()
    scenario.sync()
    scenario.verify(12)
    scenario.counters()
    scenario.write()


SCENARIOS = {
    "workload": workload,
    "faults": faults,
    "widths": widths,
    "reload": reload,
    "core_reset": core_reset,
    "ring_reset": ring_reset,
    "ring_handshake_reset": ring_handshake_reset,
    "backpressure": backpressure,
    "arena": arena,
    "back_to_back": back_to_back,
}


def main(names):
    for name in names or SCENARIOS:
        SCENARIOS[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
