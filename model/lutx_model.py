#!/usr/bin/env python3
import random

LUTI2 = 1
LUTI4 = 2
TBLWR = 3

KIND_TBLWR = "tblwr"
KIND_LOOKUP = "lookup"
KIND_ILLEGAL = "illegal"

VECTOR_BITS = 1024
TABLE_BITS = 512
SLICES = 4
LANES = 32

# (index bits, element bits) -> (vectors, segment width, segments)
SHAPES = {
    (2, 8): (4, 1024, 1),
    (2, 16): (4, 512, 2),
    (2, 32): (4, 256, 4),
    (4, 8): (2, 1024, 1),
    (4, 16): (4, 1024, 1),
    (4, 32): (4, 512, 2),
}

# uncontended timing, in clk edges
LATENCY = 6
READY_LATENCY = 5

# clk cycles for a ring write or a ring reset to reach the clk copies
COPY_CYCLES = 4

# an uncontended lookup whose operand is taken at edge n uses the lane enables in force
# after edge n+3
ENABLE_EDGES = 3

# ring
RING_STAGES = 7
TOP_REGISTERS = {0x00: 64, 0x01: 8}
SLICE_REGISTERS = {0x00: 0xFFFF, 0x01: 0xFFFF}


def make_op(opcode, esize=0, table=0, segment=0, tag=0, ignored=0):
    return ((opcode & 0xF) << 28) | ((esize & 3) << 26) | ((table & 1) << 25) \
        | ((segment & 3) << 23) | ((ignored & 0x7FFF) << 8) | (tag & 0xFF)


def fields(op):
    return {
        "opcode": (op >> 28) & 0xF,
        "esize": (op >> 26) & 3,
        "table": (op >> 25) & 1,
        "segment": (op >> 23) & 3,
        "tag": op & 0xFF,
    }


def shape(op):
    f = fields(op)
    index_bits = 2 if f["opcode"] == LUTI2 else 4
    element_bits = 8 << f["esize"]
    return index_bits, element_bits


def kind(op):
    f = fields(op)
    if f["opcode"] == TBLWR:
        return KIND_TBLWR
    if f["opcode"] not in (LUTI2, LUTI4):
        return KIND_ILLEGAL
    if f["esize"] == 3:
        return KIND_ILLEGAL
    vectors, segment_width, segments = SHAPES[shape(op)]
    if f["segment"] >= segments:
        return KIND_ILLEGAL
    return KIND_LOOKUP


def vmask(op):
    vectors, segment_width, segments = SHAPES[shape(op)]
    return (1 << vectors) - 1


def lanes_used(op):
    return 0x0000FFFF if vmask(op) == 0x3 else 0xFFFFFFFF


def expand(op, operand, table):
    """Result vectors of one lookup, before lane enables."""
    index_bits, element_bits = shape(op)
    vectors, segment_width, segments = SHAPES[(index_bits, element_bits)]
    segment = fields(op)["segment"]
    elements = VECTOR_BITS // element_bits
    index_mask = (1 << index_bits) - 1
    element_mask = (1 << element_bits) - 1
    data = 0
    for v in range(vectors):
        for e in range(elements):
            position = segment * segment_width + (v * elements + e) * index_bits
            k = (operand >> position) & index_mask
            element = (table >> (element_bits * k)) & element_mask
            data |= element << (VECTOR_BITS * v + element_bits * e)
    return data


def lane_position(slice_index, lane):
    return VECTOR_BITS * (lane // 8) + 256 * slice_index + 32 * (lane % 8)


def apply_lane_masks(data, masks):
    for s in range(SLICES):
        for lane in range(LANES):
            if not (masks[s] >> lane) & 1:
                data &= ~(0xFFFFFFFF << lane_position(s, lane))
    return data


def disabled_hit(op, mask):
    used = lanes_used(op)
    return (mask & used) != used


def clamp_register(node, address, value):
    if node == 0 and address == 0x00:
        return min(max(value, 1), 64)
    if node == 0 and address == 0x01:
        return min(max(value, 1), 16)
    return value & 0xFFFF


class Pipe:
    """Pairs operations with operands in order and executes each pair."""

    def __init__(self, masks=None):
        self.tables = [None, None]
        self.masks = list(masks) if masks else [0xFFFFFFFF] * SLICES
        self.illegal_ops = 0
        self.disabled_hits = [0] * SLICES
        self.beats = []

    def execute(self, op, operand):
        k = kind(op)
        if k == KIND_TBLWR:
            self.tables[fields(op)["table"]] = operand & ((1 << TABLE_BITS) - 1)
            return None
        if k == KIND_ILLEGAL:
            self.illegal_ops += 1
            return None
        table = self.tables[fields(op)["table"]]
        if table is None:
            raise ValueError("lookup of a table that has not been written")
        data = apply_lane_masks(expand(op, operand, table), self.masks)
        for s in range(SLICES):
            if disabled_hit(op, self.masks[s]):
                self.disabled_hits[s] += 1
        beat = (fields(op)["tag"], vmask(op), data)
        self.beats.append(beat)
        return beat

    def run(self, ops, operands):
        for op, operand in zip(ops, operands):
            self.execute(op, operand)
        return self.beats


def uncontended_beat_edge(operand_edge):
    """Edge after which the beat of an uncontended lookup is driven."""
    return operand_edge + LATENCY


def beat_allowed(grant_edges, beat_edge):
    """A beat driven after edge n+4, and sampled at edge n+5, needs a grant sampled at edge n."""
    return (beat_edge + 1 - READY_LATENCY) in grant_edges


def copy_window(change_time, period):
    """Times between which a clk copy changes after a ring write or the reset's edge m0+1.

    The copy changes at one of the clk edges in the window, so it is certain at every edge
    later than the start plus three periods.
    """
    return change_time, change_time + COPY_CYCLES * period


def refused_stream(refused, first, last, issue_limit=8):
    """Beats of a stream in which a lookup can issue at every edge from edge first on, with
    every grant high but the one sampled at edge refused, as pairs of the edge that samples
    the beat and the edge that issued its lookup.

    A lookup issued at edge e holds the result stage in the cycle after edge e+3. There it
    passes to the port if the grant sampled at edge e+1 was high and the overflow queue is
    empty with no read under way, and is otherwise written into the queue at edge e+4. A
    read starts in a cycle whose grant was sampled two edges before its end, while the queue
    holds entries and no write is made. A lookup issues at edge e only if the queue was empty
    after edge e-2, no write was made at edge e-1 and fewer than issue_limit lookups were
    waiting for their beats after edge e-1. A lookup stops waiting at the edge that loads its
    beat into the port register.
    """
    def grant(e):
        return e != refused

    count = 0
    reading = False
    delivering = False
    outstanding = 0
    issued = {}
    written = set()
    count_after = {first - 1: 0, first - 2: 0}
    beats = []
    queue = []
    for e in range(first, last + 1):
        # the cycle that ends at edge e
        result = issued.get(e - 4)
        bypass = result is not None and grant(e - 3) and count == 0 and not reading
        write = result is not None and not bypass
        read = grant(e - 2) and count > 0 and not write
        beat = bypass or reading
        if bypass:
            beats.append((e + 2, result))
        if reading:
            beats.append((e + 2, queue.pop(0)))
        may_issue = count_after[e - 2] == 0 and (e - 1) not in written and outstanding < issue_limit
        if may_issue:
            issued[e] = e

        # the edge
        if write:
            queue.append(result)
            written.add(e)
        count += int(write) - int(read)
        reading = read
        outstanding += int(may_issue) - int(delivering)
        delivering = beat
        count_after[e] = count
    return beats


def refusal_cost(refused, issue_limit=8):
    """Granted edges without a beat after the refused one, queued beats, then granted edges
    without a beat until the stream resumes, for one refused grant in a back-to-back stream."""
    beats = {sampled for sampled, issue in refused_stream(refused, refused - 40, refused + 60, issue_limit)}
    edge = refused + READY_LATENCY + 1
    counts = []
    for present in (False, True, False):
        count = 0
        while (edge in beats) == present:
            count += 1
            edge += 1
        counts.append(count)
    return tuple(counts)


def test_mode_copy(pin_samples, value, written_odd, reset_value):
    """A clk copy of a ring register after each clk edge with test_mode high.

    pin_samples holds ring_rst_n as sampled at successive clk edges. The copy takes its reset
    value at every edge that samples the pin low. At the first edge that samples it high it
    reloads the ring register if that register was written an odd number of times since the
    ring domain was last reset, and otherwise keeps the reset value.
    """
    copy = value
    previous_low = False
    result = []
    for pin in pin_samples:
        if not pin:
            copy = reset_value
        elif previous_low:
            copy = value if written_odd else reset_value
        result.append(copy)
        previous_low = not pin
    return result


def enables_edge(operand_edge):
    """Edge after which the lane enables that an uncontended lookup uses are read."""
    return operand_edge + ENABLE_EDGES


def slice_valid_edges(beat_edges):
    """Edges at which each slice's rs_valid is sampled high, from the edges at which beats are
    sampled at the port: the pin leads rf_res_valid by one cycle."""
    return [e - 1 for e in beat_edges]


def opd_ready(held, threshold):
    """rf_opd_ready in the cycle after an edge, from the operands held after it."""
    return held < threshold


def table_candidates(before, writes):
    """Contents a table may hold after a reset entry, given its contents before the writes
    paired ahead of the reset edge and not known to be done. Each may or may not have been
    done, so the table holds its old contents or those of any one of them."""
    result = [] if before is None else [before]
    for contents in writes:
        if contents not in result:
            result.append(contents)
    return result


def stream_schedule(op_edges, operand_edges):
    """Beat edges of a stream of lookups with every grant high and nothing queued.

    Pair k is uncontended when its operation is taken no later than its operand and every
    earlier pair was, so its beat is driven after operand edge + 6. The first pair that breaks
    this ends the schedule, because the specification then gives no exact figure.
    """
    beats = []
    for op_edge, operand_edge in zip(op_edges, operand_edges):
        if op_edge > operand_edge:
            break
        beats.append(uncontended_beat_edge(operand_edge))
    return beats


def ungranted_beats(grant_edges, beat_edges):
    """Beats that break the ready latency, as edges after which they are driven."""
    granted = set(grant_edges)
    return [b for b in beat_edges if not beat_allowed(granted, b)]


class RingNode:

    def __init__(self, index):
        self.index = index
        self.registers = dict(TOP_REGISTERS if index == 0 else SLICE_REGISTERS)
        self.framing_errors = 0
        self.phase = 0
        self.taken = False
        self.write = False
        self.address = 0
        self.value = 0
        self.data_high = 0

    def read(self, address, clk_values):
        if address in self.registers:
            return self.registers[address]
        if self.index == 0 and address in (0x02, 0x03, 0x04):
            return clk_values(0, address)
        if self.index > 0 and address == 0x02:
            return clk_values(self.index, address)
        if self.index > 0 and address == 0x03:
            return self.framing_errors
        return 0

    def step(self, byte, clk_values):
        if self.phase == 0:
            if byte == 0:
                return 0
            if not byte & 0x80:
                if self.index > 0:
                    self.framing_errors = min(self.framing_errors + 1, 0xFFFF)
                return byte
            hop = (byte >> 3) & 7
            done = (byte >> 2) & 1
            self.write = bool(byte & 0x40)
            self.taken = False
            self.phase = 1
            if done:
                return byte
            if hop == 0:
                self.taken = True
                return byte | 0x04
            return (byte & ~0x38) | ((hop - 1) << 3)
        if self.phase == 1:
            self.phase = 2
            self.address = byte
            if self.taken and not self.write:
                self.value = self.read(byte, clk_values)
            return byte
        if self.phase == 2:
            self.phase = 3
            self.data_high = byte
            if self.taken and not self.write:
                return (self.value >> 8) & 0xFF
            return byte
        self.phase = 0
        if self.taken and not self.write:
            return self.value & 0xFF
        if self.taken and self.address in self.registers:
            value = (self.data_high << 8) | byte
            self.registers[self.address] = clamp_register(self.index, self.address, value)
        return byte


class Ring:
    """Seven ring_clk stages: two input registers, the top node and four slice nodes."""

    def __init__(self, clk_values=None):
        self.clk_values = clk_values or (lambda node, address: 0)
        self.reset()
        self.inputs = [0, 0]

    def reset(self):
        self.nodes = [RingNode(i) for i in range(SLICES + 1)]
        self.outputs = [0] * (SLICES + 1)

    def step(self, byte):
        """One ring_clk edge. Returns the byte on ring_out after the edge."""
        arriving = [self.inputs[1]] + self.outputs[:-1]
        self.outputs = [node.step(b, self.clk_values) for node, b in zip(self.nodes, arriving)]
        self.inputs = [byte, self.inputs[0]]
        return self.outputs[-1]

    def run(self, stream):
        return [self.step(b) for b in stream]


def packet(write, hop, address, data=0, done=0, low=0):
    header = 0x80 | (0x40 if write else 0) | ((hop & 7) << 3) | ((done & 1) << 2) | (low & 3)
    return [header, address & 0xFF, (data >> 8) & 0xFF, data & 0xFF]


def random_operand(rng):
    return rng.getrandbits(VECTOR_BITS)


def random_table(rng, nonzero_bytes=False):
    if not nonzero_bytes:
        return rng.getrandbits(TABLE_BITS)
    value = 0
    for i in range(TABLE_BITS // 8):
        value |= rng.randrange(1, 256) << (8 * i)
    return value


def self_test():
    identity = 0
    for k in range(64):
        identity |= k << (8 * k)
    operand = 0
    for e in range(512):
        operand |= (e % 4) << (2 * e)
    data = expand(make_op(LUTI2, 0, 0, 0), operand, identity)
    for e in range(128):
        assert (data >> (8 * e)) & 0xFF == e % 4
    assert kind(make_op(LUTI2, 2, 0, 3)) == KIND_LOOKUP
    assert kind(make_op(LUTI4, 0, 0, 1)) == KIND_ILLEGAL
    assert kind(make_op(LUTI4, 3, 0, 0)) == KIND_ILLEGAL
    assert kind(make_op(0, 0, 0, 0)) == KIND_ILLEGAL
    assert kind(make_op(TBLWR, 3, 1, 3)) == KIND_TBLWR
    assert vmask(make_op(LUTI4, 0, 0, 0)) == 0x3
    assert stream_schedule([3, 4, 6], [3, 5, 5]) == [9, 11]
    assert ungranted_beats([10], [14, 15]) == [15]
    assert ungranted_beats([5], [uncontended_beat_edge(3)]) == []
    assert copy_window(100.0, 0.74) == (100.0, 100.0 + 4 * 0.74)
    assert refused_stream(None, 10, 60) == [(e + 7, e + 1) for e in range(9, 56)]
    assert refusal_cost(100) == (5, 5, 4)
    assert refusal_cost(100, issue_limit=6) == (5, 5, 4)
    beats = dict(refused_stream(100, 60, 140))
    assert [e for e in range(95, 125) if e not in beats] == [105, 106, 107, 108, 109, 110, 116, 117, 118, 119]
    assert [beats[e] for e in range(111, 116)] == list(range(99, 104)) and beats[120] == 114
    pins = [1, 1, 0, 0, 0, 1, 1]
    assert test_mode_copy(pins, 0x0FF0, False, 0xFFFF) == [0x0FF0, 0x0FF0] + [0xFFFF] * 5
    assert test_mode_copy([1, 0, 1, 1], 0x0FF0, True, 0xFFFF) == [0x0FF0, 0xFFFF, 0x0FF0, 0x0FF0]
    assert enables_edge(20) == 23 and slice_valid_edges([30, 31]) == [29, 30]
    assert opd_ready(63, 64) and not opd_ready(64, 64) and not opd_ready(1, 1)
    assert table_candidates(7, [9, 7, 11]) == [7, 9, 11]
    thresholds = [clamp_register(0, 0, v) for v in (0, 1, 64, 65, 0x80, 0x100, 0xFFFF)]
    assert thresholds == [1, 1, 64, 64, 64, 64, 64]
    limits = [clamp_register(0, 1, v) for v in (0, 0x11, 0x20, 100, 0xFFFF)]
    assert limits == [1, 16, 16, 16, 16]
    ring = Ring()
    out = ring.run(packet(0, 2, 0x00) + [0] * 8)
    assert out[6] == 0x80 | (0 << 3) | 0x04 and out[8:10] == [0xFF, 0xFF]
    ring = Ring()
    out = ring.run(packet(0, 0, 0x00) + [0x2A] + packet(0, 0, 0x01) + [0] * 8)
    assert out[10] == 0x2A and out[11] == 0x84 and out[13:15] == [0x00, 0x08]
    assert [n.framing_errors for n in ring.nodes[1:]] == [1, 1, 1, 1]
    rng = random.Random(1)
    pipe = Pipe()
    pipe.execute(make_op(TBLWR, 0, 1), random_table(rng))
    op = make_op(LUTI4, 2, 1, 1, 0x5A)
    tag, mask, data = pipe.execute(op, random_operand(rng))
    assert tag == 0x5A and mask == 0xF and data < (1 << 4096)
    print("model self-test passed")


if __name__ == "__main__":
    self_test()
