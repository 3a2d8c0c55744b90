# BOTEIN-MLTC reference model
import math
from dataclasses import dataclass, field

SAMPLES_PER_LINE = 256
LINES_PER_FIRING = 16
FIRING_SAMPLES = LINES_PER_FIRING * SAMPLES_PER_LINE
COMPOUND_LINES = 8
SEGMENT_SAMPLES = 16
BEAMS = 4
TABLE_WORDS = 256

FRAME_START = 0x20
FIRING_START = 0x10
LINE_MASK = 0x0F

VECTOR_ITERATIONS = 14
QUARTER_TURN = 16384
ATAN = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)

COUNT_LIMIT = 0xFFFF
STICKY = 0x80000000

STALL_LIMIT = 0xFFFF
WAIT_LIMIT = 0x7FFF
WAIT_SHIFT = 16


# Number formats

def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def split_sample(data):
    return wrap(data >> 16, 16), wrap(data & 0xFFFF, 16)


def pack_sample(in_phase, quadrature):
    return ((in_phase & 0xFFFF) << 16) | (quadrature & 0xFFFF)


def split_pair(pair):
    return (pair >> 12) & 0xFFF, pair & 0xFFF


def pack_pair(w_new, w_stored):
    return ((w_new & 0xFFF) << 12) | (w_stored & 0xFFF)


def is_firing_start(tag):
    return bool(tag & (FRAME_START | FIRING_START))


def line_tag(tag):
    return tag & LINE_MASK


def table_address(tag, zone):
    return (line_tag(tag) << 4) | zone


def sat16(value):
    return max(-32768, min(32767, value))


def atan_table(count=16):
    return [round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(count)]


def cordic_gain(stages):
    return math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(stages))


def gain_inverse(stages):
    return round(65536 / cordic_gain(stages))


# Correlator

def conjugate_product(new, stored):
    new_i, new_q = (value >> 8 for value in split_sample(new))
    stored_i, stored_q = (value >> 8 for value in split_sample(stored))
    return new_i * stored_i + new_q * stored_q, new_q * stored_i - new_i * stored_q


# Vectoring CORDIC

def vector_phase(c_re, c_im):
    c_re, c_im = wrap(c_re, 21), wrap(c_im, 21)

    # Apply the zero rule
    if c_re == 0 and c_im == 0:
        return 0

    # Fold into the right half plane
    if c_re >= 0:
        x, y, z = c_re, c_im, 0
    elif c_im >= 0:
        x, y, z = c_im, -c_re, QUARTER_TURN
    else:
        x, y, z = -c_im, c_re, -QUARTER_TURN

    # Drive y to zero
    for i in range(VECTOR_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        x, y, z = wrap(x, 24), wrap(y, 24), wrap(z, 16)
    return z


# Rotator

def rotate(stored, theta, stages):
    in_phase, quadrature = split_sample(stored)
    x, y, z = in_phase * 4, quadrature * 4, wrap(theta, 16)

    # Take out a quarter turn
    if z > QUARTER_TURN:
        x, y, z = -y, x, z - QUARTER_TURN
    elif z < -QUARTER_TURN:
        x, y, z = y, -x, z + QUARTER_TURN

    # Drive z to zero
    for i in range(stages):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN[i]
        x, y, z = wrap(x, 20), wrap(y, 20), wrap(z, 16)
    return x, y


# Gain compensation and weighting

def scale_stored_weight(w_stored, kinv):
    return (w_stored * kinv) >> 14


def weigh(new_value, rotated_value, w_new, w_sc):
    total = new_value * w_new * 16 + rotated_value * w_sc
    return sat16((total + 16384) >> 15)


# Partition

class Partition:
    def __init__(self, stages):
        self.stages = stages
        self.kinv = gain_inverse(stages)
        self.memory = [[0] * SAMPLES_PER_LINE for _ in range(LINES_PER_FIRING - COMPOUND_LINES)]
        self.zero_phases = 0
        self.axis_phases = 0
        self.saturated = 0
        self.reset()

    def reset(self):
        self.stored_valid = False
        self.partner = False

        # The first sample after reset is line index 0, sample 0, even without a firing start
        self.line = 0
        self.sample = 0
        self.phase = 0
        self.sum_re = 0
        self.sum_im = 0
        self.w_new = 0
        self.w_sc = 0

    def accept(self, tag, data, pairs):
        if is_firing_start(tag):
            self.line, self.sample = 0, 0
            self.partner = self.stored_valid and not tag & FRAME_START

        # Start of a line or zone
        if self.sample == 0:
            self.phase = 0
        if self.sample % SEGMENT_SAMPLES == 0:
            self.sum_re, self.sum_im = 0, 0
            try:
                w_new, w_stored = split_pair(next(pairs))
            except StopIteration:
                raise ValueError('fewer weight pairs than zones') from None
            self.w_new = w_new
            self.w_sc = scale_stored_weight(w_stored, self.kinv)

        output = None
        if self.line < COMPOUND_LINES:
            output = (tag, self._compound(data))
        else:
            self._store(data)

        # Advance the counters
        self.sample += 1
        if self.sample == SAMPLES_PER_LINE:
            self.sample = 0
            self.line = (self.line + 1) % LINES_PER_FIRING
        return output

    def _compound(self, new):
        stored = self.memory[self.line][self.sample] if self.partner else 0

        # Rotate and weigh
        rotated = rotate(stored, self.phase, self.stages)
        new_pair = split_sample(new)
        result = []
        for new_value, rotated_value in zip(new_pair, rotated):
            value = weigh(new_value, rotated_value, self.w_new, self.w_sc)
            self.saturated += value in (-32768, 32767)
            result.append(value)

        # Correlate for the next segment
        p_re, p_im = conjugate_product(new, stored)
        self.sum_re += p_re
        self.sum_im += p_im
        if self.sample % SEGMENT_SAMPLES == SEGMENT_SAMPLES - 1:
            self.phase = vector_phase(self.sum_re, self.sum_im)
            self.zero_phases += self.partner and self.sum_re == 0 and self.sum_im == 0
            self.axis_phases += self.partner and (self.sum_re == 0) != (self.sum_im == 0)
        return pack_sample(*result)

    def _store(self, data):
        slot = self.line - COMPOUND_LINES
        if slot == 0 and self.sample == 0:
            self.stored_valid = False
        self.memory[slot][self.sample] = data
        if slot == COMPOUND_LINES - 1 and self.sample == SAMPLES_PER_LINE - 1:
            self.stored_valid = True

    def run(self, samples, pairs):
        pairs = iter(pairs)
        outputs = []
        for tag, data in samples:
            output = self.accept(tag, data, pairs)
            if output is not None:
                outputs.append(output)
        if next(pairs, None) is not None:
            raise ValueError('more weight pairs than zones')
        return outputs


def run_partition(segments, stages):
    partition = Partition(stages)
    results = []
    for samples, pairs in segments:
        partition.reset()
        results.append(partition.run(samples, pairs))
    return results


def count_zones(samples):
    zones = 0
    sample = 0
    for tag, _ in samples:
        if is_firing_start(tag):
            sample = 0
        zones += sample % SEGMENT_SAMPLES == 0
        sample = (sample + 1) % SAMPLES_PER_LINE
    return zones


# Framer

RESYNC, WAIT_START, OPEN, CLOSED = 'resync', 'wait_start', 'open', 'closed'
ALIGN_SPREAD = 512
DISCARD_LIMIT = 8191
UNSURE_LINES = 4


@dataclass
class FramedLane:
    samples: list
    errors: list
    firings: int
    emitted: list
    slip: int = None


class Framer:
    def __init__(self):
        self.samples = []
        self.errors = []
        self.firings = 0
        self.resynchronize()

    def resynchronize(self):
        self.state = RESYNC
        self.lines = 0
        self.count = 0
        self.current_tag = 0
        self.overrun = False
        self.dropped_start = False
        self.discard_from = 0

    def position(self):
        """Return the samples of the open firing, or 0 between firings."""
        if self.state != OPEN:
            return 0
        return self.lines * SAMPLES_PER_LINE + self.count % SAMPLES_PER_LINE

    def bus_idle(self):
        if self.state == RESYNC:
            self.state = WAIT_START

    def realign(self):
        self.resynchronize()
        self.state = WAIT_START

    def _error(self, index, kind):
        self.errors.append((index, kind))

    def _emit(self, tag, data):
        self.samples.append((tag, data))
        self.count += 1
        if self.count == SAMPLES_PER_LINE:
            self.lines += 1
            if self.lines == LINES_PER_FIRING:
                self.firings += 1
                self.state = CLOSED

    def _pad_line(self):
        while self.count < SAMPLES_PER_LINE:
            self._emit(self.current_tag, 0)

    def _start_line(self, tag, data):
        self.count = 0
        self.current_tag = line_tag(tag)
        self.overrun = False
        self._emit(tag, data)

    def _open(self, tag, data):
        self.state = OPEN
        self.lines = 0
        if tag & FRAME_START:
            tag |= FIRING_START
        self._start_line(tag, data)

    def _drop_outside(self, index):
        # The dropped sample may begin a firing whose start was lost
        self._error(index, 'no firing open')
        self.state = WAIT_START
        self.discard_from = 1
        return 'slip'

    def accept(self, index, tag, data):
        """Frame one sample; return 'slip' when the lane may have gained or lost a firing, and 'unsure' for an
        early start that no count of discarded samples can place."""
        start = is_firing_start(tag)
        if self.state == RESYNC:
            return None
        if self.state == WAIT_START:
            if start:
                self._open(tag, data)
            return None

        # Stop a cut firing and drop its start
        if start:
            if self.state == OPEN:
                if self.count < SAMPLES_PER_LINE:
                    self._error(index, 'short line')
                if self.count == SAMPLES_PER_LINE or self.lines < LINES_PER_FIRING - 1:
                    self._error(index, 'missing lines')
                self.discard_from = self.position() + 1
                self.dropped_start = True
                return 'unsure' if self.lines < UNSURE_LINES else 'slip'
            self._open(tag, data)
            return None

        # Drop a sample outside a firing
        if self.state == CLOSED:
            return self._drop_outside(index)

        # End the line on a new tag
        if line_tag(tag) != self.current_tag:
            if self.count < SAMPLES_PER_LINE:
                self._error(index, 'short line')
                self._pad_line()
                if self.state == CLOSED:
                    return self._drop_outside(index)
            self._start_line(tag, data)
            return None

        # Drop the rest of a long line
        if self.count == SAMPLES_PER_LINE:
            if not self.overrun:
                self._error(index, 'long line')
                self.overrun = True
            return None
        self._emit(tag, data)
        return None


def frame_lane(samples):
    """Frame one lane on its own, up to its first slip."""
    framer = Framer()
    framer.bus_idle()
    emitted = []
    for index, (tag, data) in enumerate(samples):
        if framer.accept(index, tag, data) in ('slip', 'unsure'):
            return FramedLane(framer.samples, framer.errors, framer.firings, emitted, index)
        emitted.append(len(framer.samples))
    return FramedLane(framer.samples, framer.errors, framer.firings, emitted)


# Join

@dataclass
class JoinResult:
    samples: list
    errors: list
    slips: list = field(default_factory=list)


def next_start(lane, index):
    while index < len(lane) and not is_firing_start(lane[index][0]):
        index += 1
    return index


def unplaced(position, dropped_start, discarded):
    """Tell whether a firing start that ends a discarded firing at this position (modulo a firing) leaves the
    lane's count of discarded samples short by about a firing. After the lane's own early start, the start may
    also end a firing that the early start began."""
    if position % FIRING_SAMPLES == 0:
        return False
    if dropped_start:
        return discarded + 1 < UNSURE_LINES * SAMPLES_PER_LINE
    return position % FIRING_SAMPLES < UNSURE_LINES * SAMPLES_PER_LINE


def realign(lanes, pointers, positions=None, dropped=None):
    """Find the firing starts at which the lanes go on together after a slip, or None. positions gives each
    lane's position in the firing that it discards from its pointer on, and dropped the lanes that slipped at an
    early start."""
    positions = list(positions or [0] * len(lanes))
    dropped = list(dropped or [False] * len(lanes))
    starts = [next_start(lane, pointer) for lane, pointer in zip(lanes, pointers)]
    discarded = [start - pointer for start, pointer in zip(starts, pointers)]
    positions = [position + count for position, count in zip(positions, discarded)]
    while True:
        if any(start >= len(lane) for start, lane in zip(starts, lanes)) or max(discarded) >= DISCARD_LIMIT:
            return None
        if any(unplaced(positions[beam], dropped[beam], discarded[beam]) for beam in range(len(lanes))):
            return None
        most = max(discarded)
        behind = [beam for beam in range(len(lanes)) if discarded[beam] + ALIGN_SPREAD < most]
        if not behind:
            return starts

        # Drop the start and go on to the next one, measuring the firing that the lane then discards from it
        for beam in behind:
            resume = starts[beam] + 1
            starts[beam] = next_start(lanes[beam], resume)
            discarded[beam] += starts[beam] - resume
            positions[beam] = starts[beam] - resume + 1
            dropped[beam] = False


def frame_and_join(lanes):
    """Frame the four lanes in step and join them, realigning the lanes after a slip."""
    framers = [Framer() for _ in lanes]
    for framer in framers:
        framer.bus_idle()
    pointers = [0] * len(lanes)
    emitted = []
    joined = []
    errors = [0] * len(lanes)
    slips = []
    taken = [0] * len(lanes)
    position = 0
    sample = 0
    last_tag = 0
    fresh = False

    while True:
        # Frame the next sample of every lane. The lanes go in step, one sample a cycle, so the sample that
        # another lane takes beside a slip has been passed on, and the FIFOs empty it.
        slipped = [None] * len(lanes)
        unsure = False
        for beam, (framer, lane) in enumerate(zip(framers, lanes)):
            while len(framer.samples) <= taken[beam] and pointers[beam] < len(lane):
                index = pointers[beam]
                event = framer.accept(index, *lane[index])
                pointers[beam] += 1
                if beam == 0:
                    emitted.append(len(framer.samples))
                if event in ('slip', 'unsure'):
                    slipped[beam] = index
                    unsure = unsure or event == 'unsure'
                    break

        if any(index is not None for index in slipped):
            slips.append((len(joined), slipped))

            # Complete the firing with zero samples
            while position != 0:
                joined.append((last_tag, (0,) * len(lanes)))
                position = (position + 1) % (LINES_PER_FIRING * SAMPLES_PER_LINE)

            # Discard up to the next firing starts, and go on together. Give up after an unsure slip.
            positions = [framer.position() if index is None else framer.discard_from
                         for framer, index in zip(framers, slipped)]
            dropped = [index is not None and framer.dropped_start for framer, index in zip(framers, slipped)]
            starts = None if unsure else realign(lanes, pointers, positions, dropped)
            for beam, framer in enumerate(framers):
                del framer.samples[taken[beam]:]
                framer.realign()
            if starts is None:
                break
            pointers = list(starts)
            sample = 0
            fresh = True
            continue

        # Join one sample when every lane has one
        if any(len(framer.samples) <= taken[beam] for beam, framer in enumerate(framers)):
            break
        column = [framer.samples[taken[beam]] for beam, framer in enumerate(framers)]
        taken = [count + 1 for count in taken]
        reference = column[0][0]
        starts = [is_firing_start(tag) for tag, _ in column]
        if any(start != starts[0] for start in starts):
            raise ValueError(f'firing starts disagree at joined sample {len(joined)}')
        if starts[0]:
            sample = 0
            position = 0
            if fresh:
                reference |= FRAME_START
                fresh = False
        if sample == 0:
            for beam, (tag, _) in enumerate(column):
                errors[beam] += line_tag(tag) != line_tag(reference)
        joined.append((reference, tuple(data for _, data in column)))
        last_tag = line_tag(reference)
        sample = (sample + 1) % SAMPLES_PER_LINE
        position = (position + 1) % (LINES_PER_FIRING * SAMPLES_PER_LINE)

    emitted += [emitted[-1] if emitted else 0] * (len(lanes[0]) - len(emitted))
    framed = [FramedLane(framer.samples[:taken[beam]], framer.errors, framer.firings,
                         emitted if beam == 0 else [])
              for beam, framer in enumerate(framers)]
    return framed, JoinResult(joined, errors, slips)


def join_lanes(lanes):
    """Join four framed lanes."""
    samples = []
    errors = [0] * len(lanes)
    sample = 0
    for column in zip(*lanes):
        reference = column[0][0]
        if is_firing_start(reference):
            sample = 0
        if sample == 0:
            for beam, (tag, _) in enumerate(column):
                errors[beam] += line_tag(tag) != line_tag(reference)
        samples.append((reference, tuple(data for _, data in column)))
        sample = (sample + 1) % SAMPLES_PER_LINE
    return JoinResult(samples, errors)


# Weight broadcast

def broadcast_pairs(samples, table, writes=()):
    table = list(table)
    pending = sorted(writes)
    pairs = []
    reads = []
    line = 0
    sample = 0
    for position, (tag, _) in enumerate(samples):
        while pending and pending[0][0] <= position:
            _, address, data = pending.pop(0)
            table[address] = data
        if is_firing_start(tag):
            line, sample = 0, 0
        if sample % SEGMENT_SAMPLES == 0:
            address = table_address(tag, sample // SEGMENT_SAMPLES)
            pairs.append(table[address] & 0xFFFFFF)
            reads.append((position, address, line < COMPOUND_LINES))
        sample += 1
        if sample == SAMPLES_PER_LINE:
            sample = 0
            line = (line + 1) % LINES_PER_FIRING
    for _, address, data in pending:
        table[address] = data
    return pairs, reads, table


# Merger

def merge_beats(outputs):
    beats = []
    for column in zip(*outputs, strict=True):
        tags = {tag for tag, _ in column}
        if len(tags) != 1:
            raise ValueError(f'beat {len(beats)} has tags {sorted(tags)}')
        data = 0
        for beam, (_, value) in enumerate(column):
            data |= value << (32 * beam)
        beats.append((tags.pop(), data))
    return beats


# Status counters

class ErrorCounter:
    def __init__(self):
        self.count = 0
        self.sticky = False

    def update(self, errors=0, clear=False):
        if clear:
            self.count = 0
            self.sticky = False
        if errors:
            self.count = min(self.count + errors, COUNT_LIMIT)
            self.sticky = True

    def write(self, data):
        self.update(clear=bool(data & STICKY))

    @property
    def value(self):
        return (STICKY if self.sticky else 0) | self.count


class FiringCounter:
    def __init__(self):
        self.count = 0

    def update(self, firings=1):
        self.count = (self.count + firings) & 0xFFFF

    @property
    def value(self):
        return self.count


class OutputStatus:
    def __init__(self):
        self.reset()

    def reset(self, clock='clk'):
        # The register sits in the clk domain, so presetn alone keeps it
        if clock == 'clk':
            self.stall_count = 0
            self.wait_count = 0
            self.sticky = False

    def update(self, stall=False, wait=False, write=None):
        if write is not None and write & STICKY:
            self.stall_count = 0
            self.wait_count = 0
            self.sticky = False
        if stall:
            self.stall_count = min(self.stall_count + 1, STALL_LIMIT)
            self.sticky = True
        if wait:
            self.wait_count = min(self.wait_count + 1, WAIT_LIMIT)

    def write(self, data):
        self.update(write=data)

    @property
    def value(self):
        return (STICKY if self.sticky else 0) | (self.wait_count << WAIT_SHIFT) | self.stall_count


def count_output_status(cycles, status=None):
    status = status or OutputStatus()
    for cycle in cycles:
        status.update(*cycle)
    return status.value


def isolated_stall_wait(stall_cycles, latency):
    # A stall shorter than latency + 7 cycles still buffers every beat in flight, so it costs as much as
    # a stall of that length
    return max(stall_cycles, latency + 7) + latency + 2


# Top

@dataclass
class TopResult:
    beats: list
    status: list
    framed: list
    joined: list
    pairs: list
    reads: list
    table: list
    partitions: list = field(default_factory=list)


def lane_write_positions(framed_lane, writes):
    positions = []
    for index, address, data in writes:
        positions.append((framed_lane.emitted[index], address, data))
    return positions


def run_top(lanes, table, stages, writes=()):
    framed, joined = frame_and_join(lanes)

    # Broadcast the pairs
    positions = lane_write_positions(framed[0], writes)
    pairs, reads, table = broadcast_pairs(joined.samples, table, positions)

    # Compound each beam
    partitions = []
    outputs = []
    for beam in range(BEAMS):
        partition = Partition(stages)
        samples = [(tag, data[beam]) for tag, data in joined.samples]
        outputs.append(partition.run(samples, pairs))
        partitions.append(partition)
    beats = merge_beats(outputs)

    # Collect the status
    status = []
    for beam in range(BEAMS):
        counter = ErrorCounter()
        counter.update(len(framed[beam].errors) + joined.errors[beam])
        status.append(counter.value)
    for beam in range(BEAMS):
        counter = FiringCounter()
        counter.update(framed[beam].firings)
        status.append(counter.value)
    return TopResult(beats, status, framed, joined, pairs, reads, table, partitions)
