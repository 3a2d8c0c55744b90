# BOTEIN-MLTC model tests
import cmath
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / 'model'))
import mltc_model as model  # noqa: E402

STAGES = 14
UNIT = 2 * math.pi / 65536
STARTS = model.FRAME_START | model.FIRING_START
FIRING = model.FIRING_START
SPEC_ATAN = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]


# Helpers

def angle_difference(first, second):
    return (first - second + 32768) % 65536 - 32768


def to_complex(data):
    in_phase, quadrature = model.split_sample(data)
    return complex(in_phase, quadrature)


def from_complex(value):
    clip = lambda part: max(-32768, min(32767, round(part)))  # noqa: E731
    return model.pack_sample(clip(value.real), clip(value.imag))


def make_firing(flags=FIRING, tags=range(16), value=lambda line, sample: 0j, lines=16):
    samples = []
    for line, tag in zip(range(lines), tags):
        for sample in range(model.SAMPLES_PER_LINE):
            samples.append((tag, from_complex(value(line, sample))))
    tag, data = samples[0]
    samples[0] = (tag | flags, data)
    return samples


def make_line(tag, count=256, data=0x00010001):
    return [(tag, data)] * count


def firing_from_lines(lines, flags=FIRING):
    samples = [sample for line in lines for sample in line]
    tag, data = samples[0]
    samples[0] = (tag | flags, data)
    return samples


def whole_lines(tags=range(16)):
    return [make_line(tag) for tag in tags]


def pairs_for(samples, w_new, w_stored):
    return [model.pack_pair(w_new, w_stored)] * model.count_zones(samples)


# Tables and constants

def test_arctangent_table_matches_formula():
    assert list(model.ATAN) == SPEC_ATAN
    assert model.atan_table() == SPEC_ATAN


def test_gain_inverse():
    for stages in range(11, 17):
        assert model.gain_inverse(stages) == 39797
    assert model.cordic_gain(STAGES) == pytest.approx(1.6467602, abs=1e-6)


def test_sample_and_pair_packing():
    assert model.split_sample(0x80007FFF) == (-32768, 32767)
    assert model.pack_sample(-1, 1) == 0xFFFF0001
    assert model.split_pair(0xFFF001) == (4095, 1)
    assert model.pack_pair(2048, 4095) == 0x800FFF


# Vectoring CORDIC

def test_vector_phase_matches_atan2():
    rng = random.Random(3)
    worst = 0
    for _ in range(5000):
        magnitude = rng.uniform(2 ** 14, 2 ** 19)
        angle = rng.uniform(-math.pi, math.pi)
        c_re, c_im = round(magnitude * math.cos(angle)), round(magnitude * math.sin(angle))
        expected = math.atan2(c_im, c_re) / UNIT
        worst = max(worst, abs(angle_difference(model.vector_phase(c_re, c_im), round(expected))))

    # Allow the last step plus the rounding of every table entry
    assert worst <= 8


@pytest.mark.parametrize('c_re, c_im, expected', [
    (100000, 0, 0), (0, 100000, 16384), (-100000, 0, -32768), (0, -100000, -16384),
    (100000, 100000, 8192), (-100000, 100000, 24576), (-100000, -100000, -24576), (100000, -100000, -8192),
])
def test_vector_phase_quadrants(c_re, c_im, expected):
    assert abs(angle_difference(model.vector_phase(c_re, c_im), expected)) <= 8


def test_zero_rule():
    assert model.vector_phase(0, 0) == 0
    assert model.vector_phase(1, 0) != model.vector_phase(-1, 0)
    assert model.vector_phase(0, 1) != 0
    assert model.vector_phase(0, -1) != 0


def test_correlator_truncates_to_eight_bits():
    new = model.pack_sample(255, 255)
    stored = model.pack_sample(-32768, 12345)
    assert model.conjugate_product(new, stored) == (0, 0)
    assert model.conjugate_product(model.pack_sample(-1, 0), model.pack_sample(256, 0)) == (-1, 0)
    assert model.conjugate_product(model.pack_sample(512, 256), model.pack_sample(768, -256)) == (5, 5)


# Rotator

@pytest.mark.parametrize('stages', [11, 14, 16])
def test_rotator_matches_complex_multiplication(stages):
    rng = random.Random(stages)
    gain = model.cordic_gain(stages)
    for _ in range(3000):
        value = complex(rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        theta = rng.randint(-32768, 32767)
        x, y = model.rotate(model.pack_sample(int(value.real), int(value.imag)), theta, stages)
        expected = value * 4 * gain * cmath.exp(1j * theta * UNIT)

        # Allow the residual angle, the table rounding and one unit a stage
        angle_error = (model.ATAN[stages - 1] + stages / 2 + 1) * UNIT
        assert abs(complex(x, y) - expected) <= abs(expected) * angle_error + 2 * stages


def test_rotator_full_scale_stays_in_range():
    for data in (0x80008000, 0x7FFF7FFF, 0x80007FFF):
        for theta in range(-32768, 32768, 997):
            x, y = model.rotate(data, theta, 16)
            magnitude = abs(to_complex(data)) * 4 * model.cordic_gain(16)
            assert abs(complex(x, y)) == pytest.approx(magnitude, rel=0.01)


# Weighting

def test_weighting_rounds_half_up():
    assert model.weigh(1, 0, 1024, 0) == 1
    assert model.weigh(-1, 0, 1024, 0) == 0
    assert model.weigh(3, 0, 1024, 0) == 2
    assert model.weigh(-3, 0, 1024, 0) == -1


def test_weighting_saturates():
    assert model.weigh(32767, 4 * 32767 * 2, 4095, 9946) == 32767
    assert model.weigh(-32768, -4 * 32768 * 2, 4095, 9946) == -32768
    assert model.weigh(32767, 0, 2048, 0) == 32767
    assert model.weigh(-32768, 0, 2048, 0) == -32768


def test_weighting_matches_exact_arithmetic():
    rng = random.Random(5)
    for _ in range(5000):
        new = rng.randint(-32768, 32767)
        rotated = rng.randint(-300000, 300000)
        w_new = rng.randrange(4096)
        w_sc = model.scale_stored_weight(rng.randrange(4096), 39797)
        exact = Fraction(new * w_new, 2048) + Fraction(rotated * w_sc, 2 ** 15)
        expected = max(-32768, min(32767, math.floor(exact + Fraction(1, 2))))
        assert model.weigh(new, rotated, w_new, w_sc) == expected


def test_stored_weight_scaling():
    assert model.scale_stored_weight(4095, 39797) == 9946
    assert model.scale_stored_weight(2048, 39797) == 4974
    assert model.scale_stored_weight(0, 39797) == 0


# Partition

def echo(line, sample):
    return 8000 * cmath.exp(1j * 0.3 * sample)


def test_partition_without_partner():
    samples = make_firing(STARTS, value=lambda line, sample: complex(7 * sample - 900, 3 * line - 11))
    outputs = model.Partition(STAGES).run(samples, pairs_for(samples, 1024, 4095))
    assert len(outputs) == 8 * 256
    for (tag, data), (out_tag, out_data) in zip(samples, outputs):
        new = to_complex(data)
        assert out_tag == tag
        assert to_complex(out_data) == complex(math.floor(new.real / 2 + 0.5), math.floor(new.imag / 2 + 0.5))


def test_partition_aligns_stored_line():
    offset = 1.0
    stored = make_firing(STARTS, value=echo)
    new = make_firing(value=lambda line, sample: echo(line, sample) * cmath.exp(1j * offset))
    samples = stored + new
    pairs = pairs_for(samples, 0, 2048)
    outputs = model.Partition(STAGES).run(samples, pairs)[2048:]
    for index, (_, data) in enumerate(outputs):
        sample = index % 256
        target = echo(0, sample) * (1 if sample < 16 else cmath.exp(1j * offset))
        assert abs(to_complex(data) - target) < 0.02 * 8000


def test_partition_follows_phase_of_each_segment():
    phase = lambda sample: 0.02 * sample  # noqa: E731
    stored = make_firing(STARTS, value=echo)
    new = make_firing(value=lambda line, sample: echo(line, sample) * cmath.exp(1j * phase(sample)))
    samples = stored + new
    outputs = model.Partition(STAGES).run(samples, pairs_for(samples, 2048, 2048))[2048:2304]
    for sample in range(16, 256):
        expected_angle = phase(sample - sample % 16 - 8.5)
        value = to_complex(outputs[sample][1]) - to_complex(new[sample][1])
        assert abs(cmath.phase(value / echo(0, sample) * cmath.exp(-1j * expected_angle))) < 0.03


def test_partition_zero_sum_rotates_by_zero():
    def stored_value(line, sample):
        return 8000j if line >= 8 else 0j

    def new_value(line, sample):
        return complex(100, 200) if sample < 16 else 8000

    samples = make_firing(STARTS, value=stored_value) + make_firing(value=new_value)
    outputs = model.Partition(STAGES).run(samples, pairs_for(samples, 0, 2048))[2048:]
    assert model.Partition(STAGES).kinv == 39797
    for sample in range(16, 32):
        x, y = model.rotate(model.pack_sample(0, 8000), 0, STAGES)
        assert to_complex(outputs[sample][1]) == complex(model.weigh(0, x, 0, 4974), model.weigh(0, y, 0, 4974))
        assert abs(to_complex(outputs[sample][1]) - 8000j) < 20


@pytest.mark.parametrize('turn', [1, 1j, -1, -1j])
def test_partition_axis_sum_turns_next_segment(turn):
    def stored_value(line, sample):
        if line < 8:
            return 0j
        return 40 * 256 if sample < 16 else 8000

    def new_value(line, sample):
        return turn * 40 * 256 if sample < 16 else 0j

    samples = make_firing(STARTS, value=stored_value) + make_firing(value=new_value)
    partition = model.Partition(STAGES)
    outputs = partition.run(samples, pairs_for(samples, 0, 2048))[2048:]
    assert partition.axis_phases == 8
    for sample in range(16, 32):
        assert abs(to_complex(outputs[sample][1]) - 8000 * turn) < 20


def partner_present(samples_list, segments=False):
    if segments:
        results = model.run_partition([(samples, pairs_for(samples, 0, 2048)) for samples in samples_list], STAGES)
        outputs = results[-1]
    else:
        samples = [sample for samples in samples_list for sample in samples]
        outputs = model.Partition(STAGES).run(samples, pairs_for(samples, 0, 2048))
    return any(data != 0 for _, data in outputs[-2048:])


def constant_firing(flags=FIRING, lines=16):
    return make_firing(flags, value=lambda line, sample: 4000 + 0j, lines=lines)


def test_stored_lines_flag():
    assert partner_present([constant_firing(STARTS), constant_firing()])
    assert not partner_present([constant_firing(STARTS)])
    assert not partner_present([constant_firing(STARTS), constant_firing(STARTS)])
    assert not partner_present([constant_firing(STARTS), constant_firing(lines=11), constant_firing()])
    assert partner_present([constant_firing(STARTS), constant_firing(lines=11), constant_firing(), constant_firing()])
    assert partner_present([constant_firing(STARTS), constant_firing(lines=6), constant_firing()])


def test_reset_clears_partner():
    assert not partner_present([constant_firing(STARTS), constant_firing()], segments=True)
    assert partner_present([constant_firing(STARTS), constant_firing() + constant_firing()], segments=True)


def test_first_sample_after_reset_without_start():
    cut = constant_firing(STARTS)[:3 * 256 + 130]
    unflagged = constant_firing(flags=0)
    results = model.run_partition([(samples, pairs_for(samples, 1024, 2048))
                                   for samples in (cut, unflagged + constant_firing())], STAGES)
    assert len(results[1]) == 2 * 2048
    assert [tag for tag, _ in results[1][:2048:256]] == list(range(8))
    assert {data for _, data in results[1][:2048]} == {model.pack_sample(2000, 0)}
    assert all(data != model.pack_sample(2000, 0) for _, data in results[1][2048:])


def test_partition_checks_pair_count():
    samples = constant_firing(STARTS)
    assert model.count_zones(samples) == 256
    with pytest.raises(ValueError):
        model.Partition(STAGES).run(samples, pairs_for(samples, 0, 0)[:-1])
    with pytest.raises(ValueError):
        model.Partition(STAGES).run(samples, pairs_for(samples, 0, 0) + [0])


def test_partition_uses_pair_of_each_zone():
    samples = make_firing(STARTS, value=lambda line, sample: 1000 + 0j)
    pairs = [model.pack_pair(zone, 0) for zone in range(256)]
    outputs = model.Partition(STAGES).run(samples, pairs)
    for index, (_, data) in enumerate(outputs):
        zone = index // 16
        assert to_complex(data).real == math.floor(1000 * zone / 2048 + 0.5)


# Framer

def framed(samples):
    return model.frame_lane(samples)


def test_framer_passes_whole_firings():
    samples = firing_from_lines(whole_lines(), STARTS) + firing_from_lines(whole_lines())
    lane = framed(samples)
    assert lane.samples == samples
    assert lane.errors == []
    assert lane.firings == 2


def test_framer_pads_short_line():
    lines = whole_lines()
    lines[3] = lines[3][:200]
    lane = framed(firing_from_lines(lines, STARTS))
    assert len(lane.samples) == 4096
    assert lane.samples[3 * 256 + 200:4 * 256] == [(3, 0)] * 56
    assert [kind for _, kind in lane.errors] == ['short line']
    assert lane.firings == 1


def test_framer_drops_rest_of_long_line():
    lines = whole_lines()
    lines[5] = lines[5] + make_line(5, 4, 0x12345678)
    lane = framed(firing_from_lines(lines, STARTS))
    assert len(lane.samples) == 4096
    assert all(data != 0x12345678 for _, data in lane.samples)
    assert [kind for _, kind in lane.errors] == ['long line']


def test_framer_slips_at_cut_firing():
    lines = whole_lines()[:6] + [make_line(6, 77)]
    samples = firing_from_lines(lines, STARTS) + firing_from_lines(whole_lines())
    lane = framed(samples)
    assert lane.slip == 6 * 256 + 77
    assert len(lane.samples) == 6 * 256 + 77
    assert [kind for _, kind in lane.errors] == ['short line', 'missing lines']
    assert lane.firings == 0


def test_framer_cut_at_line_boundary():
    samples = firing_from_lines(whole_lines()[:10], STARTS) + firing_from_lines(whole_lines())
    lane = framed(samples)
    assert lane.slip == 10 * 256
    assert [kind for _, kind in lane.errors] == ['missing lines']


def test_framer_slips_at_sample_outside_firing():
    extra = make_line(15, 40, 0x0BAD0BAD)
    samples = firing_from_lines(whole_lines(), STARTS) + extra + firing_from_lines(whole_lines())
    lane = framed(samples)
    assert lane.slip == 4096
    assert len(lane.samples) == 4096
    assert [kind for _, kind in lane.errors] == ['no firing open']
    assert lane.firings == 1


def test_framer_waits_for_first_firing_start():
    samples = make_line(2, 100) + firing_from_lines(whole_lines(), STARTS)
    lane = framed(samples)
    assert len(lane.samples) == 4096
    assert lane.errors == []


def test_framer_resynchronization_discards_silently():
    framer = model.Framer()
    for index, (tag, data) in enumerate(firing_from_lines(whole_lines(), STARTS)):
        framer.accept(index, tag, data)
    assert framer.samples == [] and framer.errors == []
    framer.bus_idle()
    for index, (tag, data) in enumerate(firing_from_lines(whole_lines(), FIRING)):
        framer.accept(index, tag, data)
    assert len(framer.samples) == 4096 and framer.firings == 1


def test_frame_start_alone_starts_firing():
    samples = firing_from_lines(whole_lines(), model.FRAME_START)
    lane = framed(samples)
    assert lane.samples[0][0] == STARTS
    assert lane.firings == 1 and lane.errors == []


# Join

def test_join_remaps_tags():
    lanes = [firing_from_lines(whole_lines(), STARTS) for _ in range(4)]
    lanes[2] = firing_from_lines(whole_lines([0, 7] + list(range(2, 16))), STARTS)
    result = model.join_lanes(lanes)
    assert result.errors == [0, 0, 1, 0]
    assert [tag for tag, _ in result.samples[256:512]] == [1] * 256
    assert len(result.samples) == 4096


def test_join_reference_is_lane_zero():
    lanes = [firing_from_lines(whole_lines(), STARTS) for _ in range(4)]
    lanes[0] = firing_from_lines(whole_lines([0, 7] + list(range(2, 16))), STARTS)
    result = model.join_lanes(lanes)
    assert result.errors == [0, 1, 1, 1]
    assert result.samples[256][0] == 7


# Slips

def firings(count):
    return [firing_from_lines(whole_lines(), STARTS if index == 0 else FIRING) for index in range(count)]


def lanes_of(count, change=None):
    lanes = []
    for beam in range(4):
        lane = firings(count)
        if change is not None:
            change(beam, lane)
        lanes.append([sample for firing in lane for sample in firing])
    return lanes


def joined_starts(joined):
    return [(index, tag) for index, (tag, _) in enumerate(joined.samples) if model.is_firing_start(tag)]


def test_lanes_in_step_never_slip():
    framed, joined = model.frame_and_join(lanes_of(3))
    assert joined.slips == []
    assert len(joined.samples) == 3 * 4096
    assert [lane.firings for lane in framed] == [3] * 4


def test_lost_start_drops_that_firing():
    def lose(beam, lane):
        if beam == 1:
            tag, data = lane[1][0]
            lane[1][0] = (tag & model.LINE_MASK, data)
    framed, joined = model.frame_and_join(lanes_of(4, lose))
    assert joined.slips == [(4096, [None, 4096, None, None])]
    assert joined_starts(joined) == [(0, STARTS), (4096, STARTS), (8192, FIRING)]
    assert joined.samples[4097][1] == tuple(lane[2 * 4096 + 1][1] for lane in lanes_of(4))
    assert [len(lane.errors) for lane in framed] == [0, 1, 0, 0]


def test_extra_start_pads_firing_and_realigns():
    def gain(beam, lane):
        if beam == 2:
            tag, data = lane[1][5 * 256]
            lane[1][5 * 256] = (tag | FIRING, data)
    framed, joined = model.frame_and_join(lanes_of(4, gain))
    assert joined.slips == [(4096 + 5 * 256, [None, None, 4096 + 5 * 256, None])]
    assert joined.samples[4096 + 5 * 256:8192] == [(4, (0, 0, 0, 0))] * (3 * 1024 - 5 * 256 + 1024)
    assert joined_starts(joined) == [(0, STARTS), (4096, FIRING), (8192, STARTS), (12288, FIRING)]
    assert [len(lane.errors) for lane in framed] == [0, 0, 1, 0]


def test_samples_after_a_firing_give_up():
    # Forty samples after firing 0 may be a firing that lost its start and was cut, so no count places lane 3
    def extra(beam, lane):
        if beam == 3:
            lane[0].extend(make_line(15, 40, 0x0BAD0BAD))
    framed, joined = model.frame_and_join(lanes_of(3, extra))
    assert joined.slips == [(4096, [None, None, None, 4096])]
    assert joined_starts(joined) == [(0, STARTS)]
    assert len(joined.samples) == 4096


def test_whole_firing_after_a_dropped_sample_realigns():
    # A lost start whose firing is whole places the lane, as in test_lost_start_drops_that_firing; a firing
    # that lost its start and was cut in its first four lines gives up
    for length, starts in ((4096, [(0, STARTS), (4096, STARTS), (8192, FIRING), (12288, FIRING)]),
                           (300, [(0, STARTS)])):
        def lose(beam, lane):
            if beam == 1:
                tag, data = lane[1][0]
                lane[1][0] = (tag & model.LINE_MASK, data)
                lane[1] = lane[1][:length]
        framed, joined = model.frame_and_join(lanes_of(5, lose))
        assert joined_starts(joined) == starts


def test_start_on_last_sample_places_the_lane():
    # The firing that the start cuts is whole but for its last sample, so the lane goes on with the next firing
    def gain(beam, lane):
        if beam == 2:
            tag, data = lane[0][4095]
            lane[0][4095] = (tag | FIRING, data)
    framed, joined = model.frame_and_join(lanes_of(3, gain))
    assert joined.slips == [(4095, [None, None, 4095, None])]
    assert joined_starts(joined) == [(0, STARTS), (4096, STARTS), (8192, FIRING)]
    assert joined.samples[4095] == (15, (0, 0, 0, 0))


def test_cut_firing_discarded_after_a_stop_gives_up():
    # Lane 3 loses firing 1's start, and lane 1 discards its firing 1, which its source cut
    for length in (1, 300, 511):
        def change(beam, lane):
            if beam == 3:
                tag, data = lane[1][0]
                lane[1][0] = (tag & model.LINE_MASK, data)
            if beam == 1:
                lane[1] = lane[1][:length]
        framed, joined = model.frame_and_join(lanes_of(5, change))
        assert joined.slips == [(4096, [None, None, None, 4096])]
        assert joined_starts(joined) == [(0, STARTS)]
        assert len(joined.samples) == 4096


def test_cut_firing_after_an_own_early_start_gives_up():
    # Lane 1 cuts firing 1 after 3,700 samples, and firing 2 after a few
    for length in (1, 300, 511):
        def cut(beam, lane):
            if beam == 1:
                lane[1] = lane[1][:3700]
                lane[2] = lane[2][:length]
        framed, joined = model.frame_and_join(lanes_of(5, cut))
        assert joined_starts(joined) == [(0, STARTS), (4096, FIRING)]
        assert len(joined.samples) == 2 * 4096


def test_cut_firing_after_a_drop_gives_up():
    # Lane 1 cuts firing 1 after 3,700 samples, the other lanes are dropped as a firing behind, and lane 0
    # then discards its firing 2, which its source cut after 100 samples. With it whole they go on at firing 3.
    for length, starts in ((4096, [(0, STARTS), (4096, FIRING), (8192, STARTS), (12288, FIRING)]),
                           (100, [(0, STARTS), (4096, FIRING)])):
        def cut(beam, lane):
            if beam == 1:
                lane[1] = lane[1][:3700]
            if beam == 0:
                lane[2] = lane[2][:length]
        framed, joined = model.frame_and_join(lanes_of(5, cut))
        assert joined_starts(joined) == starts


def test_unsure_slips_on_every_lane_give_up():
    def cut(beam, lane):
        lane[1] = lane[1][:1]
        lane[2] = lane[2][:1]
    framed, joined = model.frame_and_join(lanes_of(6, cut))
    assert joined_starts(joined) == [(0, STARTS), (4096, FIRING)]
    assert len(joined.samples) == 2 * 4096


def test_cut_firing_never_realigns_back_to_back():
    def cut(beam, lane):
        if beam == 0:
            lane[1] = lane[1][:1000]
    framed, joined = model.frame_and_join(lanes_of(4, cut))
    assert len(joined.slips) == 1
    assert len(joined.samples) == 2 * 4096


def test_cut_in_first_four_lines_gives_up():
    for length in (1, 300, 1023):
        def cut(beam, lane):
            if beam == 1:
                lane[1] = lane[1][:length]
        framed, joined = model.frame_and_join(lanes_of(4, cut))
        assert joined.slips == [(4096 + length, [None, 4096 + length, None, None])]
        assert joined_starts(joined) == [(0, STARTS), (4096, FIRING)]
        assert len(joined.samples) == 2 * 4096


def test_extra_start_in_first_four_lines_gives_up():
    def gain(beam, lane):
        if beam == 2:
            tag, data = lane[1][3 * 256]
            lane[1][3 * 256] = (tag | FIRING, data)
    framed, joined = model.frame_and_join(lanes_of(4, gain))
    assert joined_starts(joined) == [(0, STARTS), (4096, FIRING)]
    assert len(joined.samples) == 2 * 4096


def test_cut_near_end_goes_on_two_firings_later():
    def cut(beam, lane):
        if beam == 1:
            lane[1] = lane[1][:3700]
    framed, joined = model.frame_and_join(lanes_of(5, cut))
    assert joined_starts(joined) == [(0, STARTS), (4096, FIRING), (8192, STARTS), (12288, FIRING)]
    assert joined.samples[8193][1] == tuple(lane[3 * 4096 + 1][1] for lane in lanes_of(5))


# Status counters

def test_error_counter_saturates_and_sticks():
    counter = model.ErrorCounter()
    assert counter.value == 0
    counter.update(0xFFFE)
    assert counter.value == 0x8000FFFE
    counter.update(5)
    assert counter.value == 0x8000FFFF
    counter.write(0x7FFFFFFF)
    assert counter.value == 0x8000FFFF
    counter.write(0x80000000)
    assert counter.value == 0


def test_error_counter_clear_and_error_together():
    counter = model.ErrorCounter()
    counter.update(9)
    counter.update(1, clear=True)
    assert counter.value == 0x80000001


def test_firing_counter_wraps():
    counter = model.FiringCounter()
    counter.update(0xFFFF)
    counter.update(2)
    assert counter.value == 1


def test_output_status_counts_stalls_and_waits():
    status = model.OutputStatus()
    assert status.value == 0
    for _ in range(3):
        status.update(stall=True)
    for _ in range(5):
        status.update(wait=True)
    status.update(stall=True, wait=True)
    assert status.value == 0x80000000 | (6 << 16) | 4


def test_output_status_saturates():
    status = model.OutputStatus()
    status.stall_count = 0xFFFE
    status.wait_count = 0x7FFE
    for _ in range(3):
        status.update(stall=True, wait=True)
    assert status.value == 0xFFFFFFFF


def test_output_status_clear_needs_bit_31():
    status = model.OutputStatus()
    status.update(stall=True, wait=True)
    status.write(0x7FFFFFFF)
    assert status.value == 0x80010001
    status.write(0x80000000)
    assert status.value == 0


def test_output_status_clear_then_count():
    status = model.OutputStatus()
    for _ in range(9):
        status.update(stall=True, wait=True)
    status.update(stall=True, wait=True, write=0x80000000)
    assert status.value == 0x80010001
    status.update(wait=True, write=0x80000000)
    assert status.value == 0x00010000


def test_output_status_sticky_outlasts_saturation():
    status = model.OutputStatus()
    status.stall_count = 0xFFFF
    status.update(stall=True)
    assert status.value == 0x8000FFFF
    status.update(stall=True, write=0x80000000)
    assert status.value == 0x80000001


def test_output_status_resets():
    status = model.OutputStatus()
    status.update(stall=True, wait=True)
    status.reset('pclk')
    assert status.value == 0x80010001
    status.reset('clk')
    assert status.value == 0


def test_output_status_trace():
    cycles = [(True, False, None)] * 4 + [(False, True, None)] * 2 + [(False, False, 0x80000000)]
    cycles += [(True, True, None)]
    assert model.count_output_status(cycles) == 0x80010001


@pytest.mark.parametrize('stall, latency, expected', [(1, 40, 89), (47, 40, 89), (48, 40, 90), (300, 40, 342),
                                                      (1, 42, 93), (50, 42, 94)])
def test_isolated_stall_wait(stall, latency, expected):
    assert model.isolated_stall_wait(stall, latency) == expected


# Weight broadcast

def test_broadcast_reads_tag_and_zone():
    table = [(0xAB << 24) | address * 0x10101 for address in range(256)]
    samples = firing_from_lines(whole_lines(range(15, -1, -1)), STARTS)
    pairs, reads, _ = model.broadcast_pairs(samples, table)
    assert len(pairs) == 256
    for zone_index, pair in enumerate(pairs):
        line, zone = divmod(zone_index, 16)
        assert pair == (((15 - line) << 4) | zone) * 0x10101
    assert [compound for _, _, compound in reads] == [True] * 128 + [False] * 128


def test_broadcast_applies_writes_in_order():
    table = [0] * 256
    samples = firing_from_lines(whole_lines(), STARTS) + firing_from_lines(whole_lines())
    writes = [(4096, 0x00, 0xFF123456), (10, 0x00, 0x000001)]
    pairs, _, final = model.broadcast_pairs(samples, table, writes)
    assert pairs[0] == 0
    assert pairs[256] == 0x123456
    assert final[0] == 0xFF123456


# Merger and top

def test_merger_packs_beams():
    outputs = [[(0x30, 0x11111111 * (beam + 1))] for beam in range(4)]
    assert model.merge_beats(outputs) == [(0x30, 0x44444444_33333333_22222222_11111111)]
    outputs[2] = [(0x31, 0)]
    with pytest.raises(ValueError):
        model.merge_beats(outputs)


def test_top_start_flags_on_first_beat_only():
    lanes = []
    for beam in range(4):
        value = lambda line, sample, beam=beam: complex(1000 * beam + sample, line)  # noqa: E731
        lanes.append(make_firing(STARTS, value=value) + make_firing(value=value))
    result = model.run_top(lanes, [model.pack_pair(2048, 2048)] * 256, STAGES)
    assert len(result.beats) == 4096
    flagged = [index for index, (tag, _) in enumerate(result.beats) if tag & STARTS]
    assert flagged == [0, 2048]
    assert result.beats[0][0] == STARTS and result.beats[2048][0] == FIRING
    assert result.status == [0] * 4 + [2] * 4
    for beam in range(4):
        assert model.split_sample(result.beats[5][1] >> (32 * beam))[0] == 1000 * beam + 5
