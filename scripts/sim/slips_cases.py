# Stimulus of the slip bench
import argparse
import os
import sys

SAMPLE = 0
GAP = 1
UNTIL = 3
FIRING_SAMPLES = 4096
LINE_SAMPLES = 256
FIRING_START = 0x10
FRAME_START = 0x20
PAUSE = 3000

# Place lane 2's extra start at line 5 of firing 1
EXTRA_AT = FIRING_SAMPLES + 5 * LINE_SAMPLES

# Let sc_ready fall around the cycle in which lane 2's extra start reaches the join, counted from the first
# driven cycle. From cycle 5374 to 5404 the slip finds all four FIFOs holding samples, and the join drains them
# only after the stall, so that window is swept closely.
STALL_STARTS = sorted(set(range(5306, 5366, 10)) | set(range(5366, 5411, 2)))
STALL_CYCLES = 6000
STALL_GAP = 30

# One firing schedule: four firings back to back, a pause of 30,000 cycles, then three at the firing interval
FIRING_INTERVAL = 22425
BACK_TO_BACK = [80 + FIRING_SAMPLES * number for number in range(4)]
SCHEDULE = BACK_TO_BACK + [BACK_TO_BACK[-1] + FIRING_SAMPLES + 30000 + FIRING_INTERVAL * step for step in range(3)]
INTERVAL = [80 + FIRING_INTERVAL * number for number in range(5)]

# Five firings back to back, a pause of 30,000 cycles, then two at the firing interval
FIVE = [80 + FIRING_SAMPLES * number for number in range(5)]
FIVE_SCHEDULE = FIVE + [FIVE[-1] + FIRING_SAMPLES + 30000 + FIRING_INTERVAL * step for step in range(2)]

# Cuts of lane 1's second firing in the first 512 samples, and later ones
CUTS = [1, 100, 256, 300, 511]
LATE_CUTS = [1024, 2000, 3700]


def firing(number, flags=FIRING_START):
    return [(SAMPLE, index // LINE_SAMPLES | (flags if index == 0 else 0), number << 16 | index)
            for index in range(FIRING_SAMPLES)]


def gap(cycles):
    return [(GAP, 0, cycles)]


def until(cycle):
    return [(UNTIL, 0, cycle)]


def scheduled(starts, cut=None, cuts=(), lost=(), last_start=(), delay=(), at_once=()):
    # Offer firing n of every lane from its cycle in the schedule on, or as soon as the lane can after that.
    # Lane 1's source may send only the first samples of firing 1, and cuts maps (lane, firing) to the samples
    # that the source sends of it. lost lists the (lane, firing) that lose their start, last_start those whose
    # last sample carries a firing start, delay the lanes that offer firing 0 a cycle late, and at_once the
    # firings that every lane offers as soon as it can.
    cuts = dict(cuts)
    if cut is not None:
        cuts[(1, 1)] = cut
    lanes = []
    for lane in range(4):
        items = []
        for number, start in enumerate(starts):
            if lane in delay and number == 0:
                start += 1
            samples = firing(number, FIRING_START | FRAME_START if number == 0 else FIRING_START)
            if (lane, number) in lost:
                samples[0] = (SAMPLE, samples[0][1] & ~(FIRING_START | FRAME_START), samples[0][2])
            if (lane, number) in last_start:
                samples[-1] = (SAMPLE, samples[-1][1] | FIRING_START, samples[-1][2])
            samples = samples[:cuts.get((lane, number), FIRING_SAMPLES)]
            items += ([] if number in at_once else until(start)) + samples
        lanes.append(items)
    return lanes


def stop_start(late):
    # The last sample of lane 2's firing 0 carries a firing start, and lane 2 sends firing 1 in the next cycle.
    # The firing that the start cut is whole, so the start places the lane. The other lanes send firing 1 late
    # cycles after that sample, so 1 is the cycle after it, and 0 has lane 2 a cycle behind the others.
    lanes = plain(3)
    add_start(lanes, 2, FIRING_SAMPLES - 1)
    if late == 0:
        lanes[2] = gap(1) + lanes[2]
    for lane in (0, 1, 3):
        lanes[lane] = lanes[lane][:FIRING_SAMPLES] + (gap(late - 1) if late > 1 else []) + lanes[lane][FIRING_SAMPLES:]
    return lanes


def unsure_everywhere(stall):
    # Every lane sends firing 1 and firing 2 as their first sample alone, or cuts firing 1 after five samples
    # and sends firing 2 whole at once while sc_ready is low, so every lane takes an unsure slip
    if stall:
        cuts = {(lane, 1): 5 for lane in range(4)}
    else:
        cuts = {(lane, number): 1 for lane in range(4) for number in (1, 2)}
    return scheduled(FIVE_SCHEDULE, cuts=cuts, at_once=(1, 2, 3, 4))


def plain(count):
    lane = []
    for number in range(count):
        lane += firing(number, FIRING_START | FRAME_START if number == 0 else FIRING_START)
    return [list(lane) for _ in range(4)]


def paused(lanes, cycles):
    out = []
    for items in lanes:
        lane = []
        for first in range(0, len(items), FIRING_SAMPLES):
            lane += items[first:first + FIRING_SAMPLES] + gap(cycles)
        out.append(lane)
    return out


def add_start(lanes, lane, index):
    kind, tag, data = lanes[lane][index]
    lanes[lane][index] = (kind, tag | FIRING_START, data)


def drop_start(lanes, lane, index):
    kind, tag, data = lanes[lane][index]
    lanes[lane][index] = (kind, tag & ~(FIRING_START | FRAME_START), data)


def extra_start():
    lanes = plain(4)
    add_start(lanes, 2, EXTRA_AT)
    return lanes


def missing_start():
    lanes = plain(4)
    drop_start(lanes, 1, FIRING_SAMPLES)
    return lanes


def padding_slip():
    # Give lane 3 a short stray firing while the join pads after lane 2's slip
    lanes = extra_start()
    at = EXTRA_AT + 100
    stray = [(SAMPLE, FIRING_START, 99 << 16), (SAMPLE, 0, 99 << 16 | 1), (SAMPLE, FIRING_START, 98 << 16)]
    lanes[3] = lanes[3][:at] + stray + lanes[3][at:]
    return lanes


def saturated_count():
    lanes = plain(7)
    for number in (1, 2, 3):
        drop_start(lanes, 1, number * FIRING_SAMPLES)
    return lanes


def stall_slip():
    # Pause lane 2 just before its extra start, so that the others fill their FIFOs
    lanes = extra_start()
    lanes[2] = lanes[2][:EXTRA_AT - 1] + gap(STALL_GAP) + lanes[2][EXTRA_AT - 1:]
    return lanes


def align_slip():
    # Put a stray start on lane 3 just ahead of its firing 2 start, which the lanes go on with
    lanes = extra_start()
    at = 2 * FIRING_SAMPLES
    lanes[3] = lanes[3][:at] + [(SAMPLE, FIRING_START, 97 << 16)] + lanes[3][at:]
    return paused(lanes, 50)


def cases():
    """Return every case as (name, lanes, stalls, firings), where firings lists lane 0's firing number at each
    firing start that the join admits, or is None where the case does not check them."""
    listed = [
        ('plain', plain(4), [], [0, 1, 2, 3]),
        ('extra_start', extra_start(), [], None),
        ('extra_start_paused', paused(extra_start(), PAUSE), [], None),
        ('missing_start', missing_start(), [], None),
        ('missing_start_paused', paused(missing_start(), PAUSE), [], None),
        ('padding_slip', padding_slip(), [], None),
        ('saturated_count', saturated_count(), [], None),
        ('align_slip', align_slip(), [], None),
    ]
    for start in STALL_STARTS:
        listed.append(('stall_slip_%d' % start, stall_slip(), [(start, STALL_CYCLES)], None))

    # A cut in the first four lines gives up, and the lanes go on after the pause, or at firing 3 on the
    # firing interval. A cut that lacks at most about 512 samples goes on at firing 3.
    listed.append(('schedule', scheduled(SCHEDULE), [], list(range(7))))
    for cut in CUTS:
        listed.append(('cut_%d' % cut, scheduled(SCHEDULE, cut), [], [0, 1, 4, 5, 6]))
    for cut in LATE_CUTS:
        listed.append(('cut_%d' % cut, scheduled(SCHEDULE, cut), [],
                       [0, 1, 3, 4, 5, 6] if cut > FIRING_SAMPLES - 512 else [0, 1, 4, 5, 6]))
    listed.append(('cut_300_interval', scheduled(INTERVAL, 300), [], [0, 1, 3, 4]))

    # A firing start in the pin register or the queue as the lanes stop is kept. One passed on in the cycle of
    # the slip is emptied with its FIFO, and that firing is lost.
    listed.append(('stop_start', stop_start(1), [], [0, 1, 2]))
    listed.append(('stop_start_late', stop_start(3), [], [0, 1, 2]))
    listed.append(('stop_start_passed', stop_start(0), [], [0, 2]))

    # A lane that discards a firing cut in its first four lines gives up: lane 1 stopped by lane 3's lost start,
    # lane 1 after its own early start at 3,700 samples with firings back to back, and lane 2 dropped as a firing
    # behind after a start on its last sample of firing 0 while it was a cycle behind. The lanes go on at firing
    # 5, after the pause. A lane 2 that sends one sample of firing 1 takes its firing 2 start before the join
    # drops it, an unsure slip of the framer table.
    for cut in CUTS[:2] + CUTS[3:]:
        listed.append(('lost_cut_%d' % cut, scheduled(FIVE_SCHEDULE, cuts={(1, 1): cut}, lost={(3, 1)}), [],
                       [0, 5, 6]))
        listed.append(('slip_cut_%d' % cut, scheduled(FIVE_SCHEDULE, cuts={(1, 1): 3700, (1, 2): cut},
                                                      at_once=(1, 2, 3, 4)), [], [0, 1, 5, 6]))
    for cut in CUTS[1:2] + CUTS[3:]:
        listed.append(('drop_cut_%d' % cut, scheduled(FIVE_SCHEDULE, cuts={(2, 1): cut}, last_start={(2, 0)},
                                                      delay={2}), [], [0, 5, 6]))

    # Every lane takes an unsure slip, so every count saturates and none places a lane
    listed.append(('unsure_all', unsure_everywhere(False), [], [0, 1, 5, 6]))
    listed.append(('unsure_all_stall', unsure_everywhere(True), [(FIVE[1] + 5, 6000)], [0, 1, 5, 6]))
    return listed


def write_case(out, name, lanes, stalls, firings):
    folder = os.path.join(out, name)
    os.makedirs(folder, exist_ok=True)
    for lane, items in enumerate(lanes):
        with open(os.path.join(folder, 'lane%d.hex' % lane), 'w') as handle:
            handle.write('// %s lane %d, written by scripts/sim/slips_cases.py\n' % (name, lane))
            for kind, tag, data in items:
                handle.write('%010x\n' % (kind << 38 | tag << 32 | data))
    with open(os.path.join(folder, 'stalls.hex'), 'w') as handle:
        handle.write('// %s sc_ready stalls, written by scripts/sim/slips_cases.py\n' % name)
        for start, cycles in stalls:
            handle.write('%016x\n' % (start << 32 | cycles))
        if not stalls:
            handle.write('%016x\n' % 0)
    with open(os.path.join(folder, 'firings.hex'), 'w') as handle:
        handle.write('// %s firing numbers admitted, written by scripts/sim/slips_cases.py\n' % name)
        handle.write('%08x\n' % (0xFFFFFFFF if firings is None else len(firings)))
        for number in firings or []:
            handle.write('%08x\n' % number)


def main():
    parser = argparse.ArgumentParser(description='Write the lane and stall files of every slip case.')
    parser.add_argument('--out', required=True, help='directory that takes one folder a case')
    args = parser.parse_args()

    listed = cases()
    for name, lanes, stalls, firings in listed:
        write_case(args.out, name, lanes, stalls, firings)
    print('slips_cases: wrote %d cases to %s' % (len(listed), args.out), flush=True)
    return 0


if __name__ == '__main__':
    sys.exit(main())
