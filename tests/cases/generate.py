#!/usr/bin/env python3
# BOTEIN-MLTC case generator
import math
import random
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))
import mltc_model as model  # noqa: E402

CASES = ROOT / 'tests' / 'cases'
PACKAGE = ROOT / 'rtl' / 'common' / 'mltc_pkg.sv'
UNCHECKED = 0xFFFFFFFF
INCREASING = list(range(16))
REVERSED = list(range(15, -1, -1))
STARTS = model.FRAME_START | model.FIRING_START
FIRING = model.FIRING_START
UNFLAGGED = 0

# Writes must stay clear of reads that use the word, measured in admitted samples
WRITE_LEAD = 256
WRITE_SETTLE = 1024


# Package constants

def read_package(path):
    text = path.read_text()
    constants = {}
    for name, value in re.findall(r'localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;', text):
        constants[name] = int(value)
    arctangent = {int(index): int(value) for index, value in
                  re.findall(r"^\s*(\d+)\s*:\s*arctangent\s*=\s*16'd(\d+)\s*;", text, re.M)}
    default = re.search(r"default\s*:\s*arctangent\s*=\s*16'd(\d+)", text)
    constants['ATAN'] = [arctangent.get(index, int(default.group(1)) if default else None)
                         for index in range(16)]
    return constants


def check_package(constants):
    stages = constants.get('ROTATOR_STAGES')
    problems = []
    if stages is None or not 11 <= stages <= 16:
        problems.append(f'ROTATOR_STAGES {stages} is outside 11 to 16')
    if constants['ATAN'] != list(model.ATAN) or model.atan_table() != list(model.ATAN):
        problems.append(f'arctangent table {constants["ATAN"]} differs from {list(model.ATAN)}')
    expected = {'VECTOR_ITERATIONS': model.VECTOR_ITERATIONS}
    if stages:
        expected['GAIN_INVERSE'] = model.gain_inverse(stages)
    for name, value in expected.items():
        if constants.get(name) != value:
            problems.append(f'{name} {constants.get(name)} differs from {value}')
    return problems


# Deterministic signal helpers

SINE_STEPS = 1024
SINE = [round(math.sin(2 * math.pi * step / SINE_STEPS) * 2 ** 20) / 2 ** 20
        for step in range(SINE_STEPS)]


def turn(phase):
    step = phase % SINE_STEPS
    return complex(SINE[(step + SINE_STEPS // 4) % SINE_STEPS], SINE[step])


def noise(rng):
    return sum(rng.random() for _ in range(4)) - 2.0


def clip16(value):
    return max(-32768, min(32767, round(value)))


def sample_pair(value):
    return clip16(value.real), clip16(value.imag)


# Echo data

class EchoField:
    def __init__(self, name, beam, peak=16000.0, noise_level=40.0, kinds=None):
        self.name = name
        self.beam = beam
        self.peak = peak
        self.noise_level = noise_level
        self.kinds = kinds
        self.cache = {}

    def looks(self, position):
        if position not in self.cache:
            self.cache[position] = self._make(position)
        return self.cache[position]

    def _make(self, position):
        rng = random.Random(f'{self.name}/{self.beam}/{position}')
        envelope = self.peak * (0.6 + 0.4 * rng.random())
        carrier = rng.randrange(SINE_STEPS)
        carrier_step = 60 + rng.randrange(40)
        offset = rng.randrange(SINE_STEPS)
        slope = rng.uniform(-1.0, 1.0)
        wobble = rng.randrange(SINE_STEPS)
        wobble_step = 5 + rng.randrange(10)
        contrast = 0.85 + 0.3 * rng.random()

        # Make a speckle line and its second look
        speckle = complex(noise(rng), noise(rng))
        new, stored = [], []
        for sample in range(model.SAMPLES_PER_LINE):
            speckle = 0.75 * speckle + 0.4 * complex(noise(rng), noise(rng))
            base = envelope * speckle * turn(carrier + carrier_step * sample)
            wander = round(40 * SINE[(wobble + wobble_step * sample) % SINE_STEPS])
            drift = offset + round(slope * sample) + wander
            new.append(sample_pair(base * contrast * turn(drift)
                                   + self.noise_level * complex(noise(rng), noise(rng))))
            stored.append(sample_pair(base + self.noise_level * complex(noise(rng), noise(rng))))
            envelope = envelope * 0.993 + 2.0

        # Override segments
        if self.kinds:
            for segment in range(model.SAMPLES_PER_LINE // model.SEGMENT_SAMPLES):
                kind = self.kinds(position, segment)
                if kind != 'echo':
                    shape_segment(kind, new, stored, segment, rng)
        return new, stored


# Axis of the correlation sum and its sign for each axis kind
AXIS_TURNS = {
    'no_turn': (True, 1),
    'half_turn': (True, -1),
    'quarter_turn': (False, 1),
    'minus_quarter_turn': (False, -1),
}


def shape_segment(kind, new, stored, segment, rng):
    first = segment * model.SEGMENT_SAMPLES
    span = range(first, first + model.SEGMENT_SAMPLES)
    full_scale = (-32768, -32767, 32767)
    for sample in span:
        if kind == 'zero':
            new[sample] = stored[sample] = (0, 0)
        elif kind == 'zero_new':
            new[sample] = (0, 0)
        elif kind == 'zero_stored':
            stored[sample] = (0, 0)
        elif kind == 'tiny':
            new[sample] = (rng.randrange(256), rng.randrange(256))
        elif kind == 'tiny_both':
            new[sample] = (rng.randrange(256), rng.randrange(256))
            stored[sample] = (rng.randrange(256), rng.randrange(256))
        elif kind == 'aligned':
            stored[sample] = new[sample]
        elif kind == 'full':
            new[sample] = (rng.choice(full_scale), rng.choice(full_scale))
            stored[sample] = (rng.choice(full_scale), rng.choice(full_scale))
        elif kind == 'full_positive':
            new[sample] = stored[sample] = (32767, 32767)
        elif kind == 'full_negative':
            new[sample] = stored[sample] = (-32768, -32768)
        elif kind == 'full_mixed':
            new[sample] = (32767, -32768)
            stored[sample] = (rng.choice(full_scale), rng.choice(full_scale))

    # Pair each stored sample with its negative so that the correlation sums cancel
    if kind == 'cancel':
        for sample in range(first, first + model.SEGMENT_SAMPLES, 2):
            stored_i = 256 * rng.choice([-1, 1]) * rng.randrange(1, 128)
            stored_q = 256 * rng.randrange(-127, 128)
            stored[sample] = (stored_i, stored_q)
            stored[sample + 1] = (-stored_i, -stored_q)
            new[sample + 1] = new[sample]

    # Keep one component of each sample pair zero after truncation, so that one sum is exactly zero
    if kind in AXIS_TURNS:
        on_real, sign = AXIS_TURNS[kind]
        for sample in span:
            stored_i = rng.choice([-1, 1]) * rng.randrange(1, 128)
            new_value = sign * (1 if stored_i > 0 else -1) * rng.randrange(1, 128)
            stored[sample] = (256 * stored_i + rng.randrange(256), rng.randrange(256))
            if on_real:
                new[sample] = (256 * new_value + rng.randrange(256), rng.randrange(256))
            else:
                new[sample] = (rng.randrange(256), 256 * new_value + rng.randrange(256))


# Stimulus builders

def make_firing(field, index, tags, flags):
    lines = []
    for line in range(model.LINES_PER_FIRING):
        new, stored = field.looks(model.COMPOUND_LINES * index + line)
        values = new if line < model.COMPOUND_LINES else stored
        lines.append([(tags[line], model.pack_sample(*value)) for value in values])
    tag, data = lines[0][0]
    lines[0][0] = (tag | flags, data)
    return lines


def flatten(lines):
    return [sample for line in lines for sample in line]


def random_weight(rng):
    roll = rng.random()
    if roll < 0.06:
        return 0
    if roll < 0.12:
        return 4095
    return rng.randrange(4096)


def random_pair(rng):
    return model.pack_pair(random_weight(rng), random_weight(rng))


EXTREME_PAIRS = [(4095, 4095), (0, 0), (4095, 0), (0, 4095), (2048, 2048), (4095, 2048)]


def extreme_pair(rng, zone):
    if zone % 4 == 3:
        return random_pair(rng)
    return model.pack_pair(*EXTREME_PAIRS[zone % len(EXTREME_PAIRS)])


def random_table(rng):
    return [(rng.randrange(256) << 24) | random_pair(rng) for _ in range(model.TABLE_WORDS)]


# File output

def write_hex(path, words, digits):
    if any(not 0 <= word < 16 ** digits for word in words):
        raise SystemExit(f'{path}: a word does not fit in {digits} digits')
    path.write_text(''.join(f'{word:0{digits}x}\n' for word in words))
    return path.stat().st_size


def sample_words(samples, width=32):
    return [(tag << width) | data for tag, data in samples]


# Partition cases

def beam_case(name, stages, field, firings, cuts=None, pairs='random', idle=0, tags=INCREASING, gap=0,
              interval=None, root='beam'):
    started = time.monotonic()
    rng = random.Random(f'{name}/pairs')

    # Build the segments, cutting firings short where asked
    cuts = cuts or {}
    segments = []
    firing = 0
    for flags_list in firings:
        samples = []
        for flags in flags_list:
            firing_samples = flatten(make_firing(field, firing, tags, flags))
            samples += firing_samples[:cuts.get(firing, len(firing_samples))]
            firing += 1
        zones = model.count_zones(samples)
        if pairs == 'extremes':
            weights = [extreme_pair(rng, zone) for zone in range(zones)]
        else:
            weights = [random_pair(rng) for _ in range(zones)]
        segments.append((samples, weights))

    # Run the model
    partition = model.Partition(stages)
    results = []
    for samples, weights in segments:
        partition.reset()
        results.append(partition.run(samples, weights))

    # Write the files
    inputs = [sample for samples, _ in segments for sample in samples]
    weights = [pair for _, pairs_list in segments for pair in pairs_list]
    outputs = [output for result in results for output in result]
    if len(segments) > 1:
        restart = [len(segments[0][0]), len(segments[0][1]), len(results[0])]
    else:
        restart = [UNCHECKED] * 3
    meta = [len(inputs), len(weights), len(outputs), *restart, stages, idle, gap]
    if interval is not None:
        meta.append(interval)
    folder = CASES / root / name
    folder.mkdir(parents=True, exist_ok=True)
    size = write_hex(folder / 'in.hex', sample_words(inputs), 10)
    size += write_hex(folder / 'wt.hex', weights, 6)
    size += write_hex(folder / 'out.hex', sample_words(outputs), 10)
    size += write_hex(folder / 'meta.hex', meta, 8)
    print(f'{folder.relative_to(CASES)}: {len(inputs)} inputs, {len(weights)} zones, {len(outputs)} outputs, '
          f'reset at {meta[3]:x}, {partition.zero_phases} zero-sum segments with a partner, '
          f'{partition.axis_phases} with one sum zero, '
          f'{partition.saturated} saturated components, {size} bytes, '
          f'{time.monotonic() - started:.1f} s', flush=True)
    return size


def beam_cases(stages):
    plain = [FIRING] * 3
    size = 0

    size += beam_case('workload', stages, EchoField('beam/workload', 0), [[STARTS] + [FIRING] * 7])
    size += beam_case('bubbles', stages, EchoField('beam/bubbles', 0), [[STARTS] + plain[:2]], idle=30)

    # Zero, tiny, cancelling and axis segments in firing 1, mostly followed by an echo segment that shows
    # their phase, then strong aligned echoes in firing 2
    zero_kinds = ['zero', 'echo', 'zero_new', 'echo', 'quarter_turn', 'echo', 'zero_stored', 'aligned',
                  'tiny', 'echo', 'half_turn', 'echo', 'tiny_both', 'cancel', 'echo', 'minus_quarter_turn',
                  'echo', 'cancel', 'no_turn', 'echo']

    def zero_shape(position, segment):
        if position < 8:
            return 'echo'
        if position < 16:
            return zero_kinds[(position + segment) % len(zero_kinds)]
        return 'aligned'

    field = EchoField('beam/zero', 0, kinds=zero_shape)
    size += beam_case('zero', stages, field, [[STARTS] + plain[:2]])

    extreme_kinds = ['full', 'full_positive', 'full_negative', 'full_mixed', 'echo']

    def extreme_shape(position, segment):
        return extreme_kinds[(position * 3 + segment) % len(extreme_kinds)]

    field = EchoField('beam/extremes', 0, peak=30000.0, kinds=extreme_shape)
    size += beam_case('extremes', stages, field, [[STARTS] + plain[:2]], pairs='extremes')

    # Reset in the store half of firing 1, then restart with a firing that carries no start flag. A line
    # counter that kept its value of 11 through the reset would clear the stored-lines flag late and never
    # set it, so firing 3 would lose its partner.
    size += beam_case('reset_store', stages, EchoField('beam/reset_store', 0),
                      [[STARTS, FIRING], [UNFLAGGED, FIRING]], cuts={1: 11 * 256 + 37}, idle=10)

    # Reset in the compound half of firing 1 with the flag set, then restart without frame_start
    size += beam_case('reset_compound', stages, EchoField('beam/reset_compound', 0),
                      [[STARTS, FIRING], [FIRING, FIRING]], cuts={1: 3 * 256 + 130}, idle=10)

    # Cut the store half of firing 1 with an early firing start, so that firing 2 has no partner
    size += beam_case('frames', stages, EchoField('beam/frames', 0), [[STARTS, FIRING, FIRING, STARTS, FIRING]],
                      cuts={1: 11 * 256 + 90}, idle=10, tags=REVERSED)

    # Cut firing 1 right after line 7, with a few bubbles before the next start. The stored-lines flag stays
    # set, so firing 2 compounds with the store half of firing 0 again. Firing 2 then stops one sample short
    # of its end, which leaves the flag clear, and firings 3 and 4 must both go without a partner.
    size += beam_case('store_cut', stages, EchoField('beam/store_cut', 0), [[STARTS] + [FIRING] * 4],
                      cuts={1: 8 * 256, 2: 16 * 256 - 1, 3: 256, 4: 256}, gap=3)

    # Three whole firings at the firing interval of 195 us, 22,427 cycles at 8.695 ns
    size += beam_case('interval', stages, EchoField('beam/interval', 0), [[STARTS, FIRING, FIRING]],
                      interval=22427)
    size += beam_negative_cases(stages)
    return size


def beam_negative_cases(stages):
    short = {0: 300, 1: 300, 2: 300}
    size = 0

    # Space firings of 300 samples 310 cycles apart, so that firing 2 still gives outputs after firing 3 starts
    size += beam_case('interval_overlap', stages, EchoField('beam/interval_overlap', 0), [[STARTS, FIRING, FIRING]],
                      cuts=short, interval=310, root='beam_negative')

    # Ask for starts 200 cycles apart, which firings of 300 samples cannot keep
    size += beam_case('interval_late', stages, EchoField('beam/interval_late', 0), [[STARTS, FIRING, FIRING]],
                      cuts=short, interval=200, root='beam_negative')
    return size


# Top cases

def lane_firings(name, count, flags, tags=INCREASING, first=0):
    fields = [EchoField(f'top/{name}', beam) for beam in range(model.BEAMS)]
    return [[make_firing(fields[beam], first + index, tags, flags[index]) for index in range(count)]
            for beam in range(model.BEAMS)]


def check_writes(result, writes):
    positions = model.lane_write_positions(result.framed[0], writes)
    effective = 0
    for position, address, _ in positions:
        used = [read for read, read_address, compound in result.reads if compound and read_address == address]
        close = [read for read in used if position - WRITE_LEAD <= read <= position + WRITE_SETTLE]
        if close:
            raise SystemExit(f'write to word {address:#x} lands near its read at admitted sample {close[0]}')
        effective += any(read > position for read in used)
    return effective


def top_case(name, stages, table, segments, writes=()):
    started = time.monotonic()
    folder = CASES / 'top' / name
    folder.mkdir(parents=True, exist_ok=True)
    size = write_hex(folder / 'weights.hex', table, 8)
    meta = [len(segments)]
    report = []

    for index, (firings, reset_index) in enumerate(segments):
        lanes = [flatten(line for firing in lane for line in firing) for lane in firings]
        segment_writes = writes if index == 0 else ()
        result = model.run_top(lanes, table, stages, segment_writes)
        lengths = {len(lane.samples) for lane in result.framed}
        if len(lengths) != 1:
            raise SystemExit(f'top/{name} segment {index}: framed lane lengths {sorted(lengths)} differ')
        effective = check_writes(result, segment_writes)
        table = result.table

        # Write the segment
        for beam, lane in enumerate(lanes):
            size += write_hex(folder / f'seg{index}_lane{beam}.hex', sample_words(lane), 10)
        size += write_hex(folder / f'seg{index}_beats.hex', sample_words(result.beats, 128), 34)
        status = result.status if reset_index is None else [UNCHECKED] * 8
        size += write_hex(folder / f'seg{index}_status.hex', status, 8)
        meta += [UNCHECKED if reset_index is None else reset_index, len(result.beats), 0, 0]
        errors = [word & 0xFFFF for word in result.status[:4]]
        text = (f'seg{index} {"/".join(str(len(lane)) for lane in lanes)} samples, {len(result.beats)} beats, '
                f'errors {errors}, firings {result.status[4:]}')
        if reset_index is not None:
            text += ', status unchecked'
        if segment_writes:
            text += f', {len(segment_writes)} writes ({effective} change later beats)'
        report.append(text)

    words = [(sample << 64) | (address << 32) | data for sample, address, data in writes]
    size += write_hex(folder / 'writes.hex', words, 24)
    size += write_hex(folder / 'meta.hex', meta, 8)
    print(f'top/{name}: ' + '; '.join(report) + f'; {size} bytes, {time.monotonic() - started:.1f} s', flush=True)
    return size


def framing_firings():
    flags = [STARTS, FIRING, FIRING]
    lanes = lane_firings('framing', 3, flags)
    rng = random.Random('top/framing/faults')

    # Lane 1: short compound line
    lanes[1][0][3] = lanes[1][0][3][:200]

    # Lane 2: long line of 260 samples
    tag = lanes[2][0][5][0][0]
    for _ in range(4):
        lanes[2][0][5].append((tag, model.pack_sample(rng.randrange(-9000, 9000), rng.randrange(-9000, 9000))))

    # Lane 3: misnumbered line, then samples after the firing has closed
    lanes[3][1][2] = [((tag & ~model.LINE_MASK) | 12, data) for tag, data in lanes[3][1][2]]
    lanes[3][0].append([(15, model.pack_sample(1000 + sample, -sample)) for sample in range(40)])

    # Lane 2: early firing start in line 6 of firing 1
    lanes[2][1] = lanes[2][1][:6] + [lanes[2][1][6][:77]]

    # Lane 0: misnumbered compound line and short store line in firing 2
    lanes[0][2][4] = [((tag & ~model.LINE_MASK) | 9, data) for tag, data in lanes[0][2][4]]
    lanes[0][2][12] = lanes[0][2][12][:100]
    return lanes


def reverse_writes(rng):
    writes = []
    for firing in range(2):
        for step in range(4):
            index = firing * 4096 + 2560 + 64 * step
            address = ((15 - rng.randrange(8)) << 4) | rng.randrange(16)
            writes.append((index, address, (rng.randrange(256) << 24) | random_pair(rng)))

    # Store-half words in the reversed sweep
    for index in (700, 5000):
        address = (rng.randrange(8) << 4) | rng.randrange(16)
        writes.append((index, address, (rng.randrange(256) << 24) | random_pair(rng)))
    return sorted(writes)


def top_cases(stages):
    size = 0
    rng = random.Random('top/tables')

    size += top_case('workload', stages, random_table(rng),
                     [(lane_firings('workload', 8, [STARTS] + [FIRING] * 7), None)])
    size += top_case('stalls', stages, random_table(rng),
                     [(lane_firings('stalls', 3, [STARTS, FIRING, FIRING]), None)])
    size += top_case('skew', stages, random_table(rng),
                     [(lane_firings('skew', 3, [STARTS, FIRING, STARTS]), None)])
    size += top_case('framing', stages, random_table(rng), [(framing_firings(), None)])

    table = random_table(rng)
    writes = reverse_writes(random.Random('top/reverse/writes'))
    size += top_case('reverse', stages, table,
                     [(lane_firings('reverse', 3, [STARTS, FIRING, FIRING], tags=REVERSED), None)], writes)

    # Reset in the compound half of firing 1, then a firing without frame_start
    reset_index = 4096 + 3 * 256 + 100
    table = random_table(rng)
    writes = [(reset_index - 8, (12 << 4) | 3, 0x5A000000 | random_pair(rng))]
    size += top_case('reset_clk', stages, table,
                     [(lane_firings('reset_clk', 2, [STARTS, FIRING]), reset_index),
                      (lane_firings('reset_clk', 2, [FIRING, FIRING], first=2), None)], writes)

    table = random_table(rng)
    writes = [(index, ((8 + rng.randrange(8)) << 4) | rng.randrange(16), random_pair(rng))
              for index in (3000, 6500, 9000)]
    size += top_case('reset_apb', stages, table,
                     [(lane_firings('reset_apb', 3, [STARTS, FIRING, FIRING]), None)], writes)
    return size


def main():
    started = time.monotonic()
    constants = read_package(PACKAGE)
    problems = check_package(constants)
    if problems:
        for problem in problems:
            print(f'package mismatch: {problem}', file=sys.stderr)
        return 1
    stages = constants['ROTATOR_STAGES']
    print(f'rotator stages {stages}, gain inverse {model.gain_inverse(stages)}, '
          f'arctangent table matches the package', flush=True)

    size = beam_cases(stages)
    size += top_cases(stages)
    print(f'cases written: {size} bytes in {time.monotonic() - started:.1f} s', flush=True)
    return 0


if __name__ == '__main__':
    sys.exit(main())
