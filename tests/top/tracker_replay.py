#!/usr/bin/env python3
import argparse
import re
import sys

ONE = 1 << 24
LEAD = 89063


def replay(stamps, period, projected=False, delay=6000):
    numbers = sorted(stamps)
    anchor = numbers[0]
    instant = (stamps[anchor] << 24) + 10 * period - (LEAD << 24)
    index = anchor + 10
    first = anchor + 16
    age = outliers = 0
    history = {}
    results = []
    for number in numbers[1:]:
        # Instants due before the frame's header is taken. A frame of profile 0 takes about
        # 5,900 ticks on the link, so the instant of frame n + 10 is written before frame n.
        while (instant >> 24) <= stamps[number] + delay:
            history[index % 32] = instant >> 24
            instant += period
            index += 1
        shift_instant, shift_period = (3, 7) if age < 64 else (6, 13)
        age = min(age + 1, 255)
        if number - index >= 0:
            results.append((number, 'early', 0, period))
            continue
        if index - number > 32 or number - first < 0:
            results.append((number, 'stale', 0, period))
            continue
        if projected:
            recorded = (instant - (index - number) * period) >> 24
        else:
            recorded = history[number % 32]
        residual = stamps[number] - recorded - LEAD
        if abs(residual) > 256:
            outliers += 1
            results.append((number, 'outlier', residual, period))
            if outliers == 16:
                results.append((number, 'loss', residual, period))
                break
            continue
        outliers = 0
        instant += residual << (24 - shift_instant)
        period += residual << (24 - shift_period)
        results.append((number, 'tracked', residual, period))
    return results


def main():
    # The replay follows the tracked gears outside any window, which covers a run without steps.
    # With --projected it takes each residual against the current timeline and compares nothing.
    parser = argparse.ArgumentParser()
    parser.add_argument('log')
    parser.add_argument('image')
    parser.add_argument('from_us', type=float)
    parser.add_argument('--projected', action='store_true')
    parser.add_argument('--period', type=float, help='period kept at the anchor, instead of the logged one')
    options = parser.parse_args()

    frame_line = re.compile(r'^([\d.]+) us image %s: frame (\d+) stamp (\d+),' % options.image)
    tracker_line = re.compile(r'^([\d.]+) us image %s: tracker frame (\d+) code (\d) residual (-?\d+) '
                              r'instant [\d.]+ period ([\d.]+)' % options.image)
    logged = []
    bench = {}
    anchor = None
    period = None
    with open(options.log) as log:
        for line in log:
            match = frame_line.match(line)
            if match and float(match.group(1)) >= options.from_us:
                logged.append((int(match.group(2)), int(match.group(3))))
            match = tracker_line.match(line)
            if match and float(match.group(1)) >= options.from_us:
                number, code = int(match.group(2)), int(match.group(3))
                if code == 6 and anchor is not None:
                    break
                if code == 6:
                    anchor = number
                    since_anchor = len(logged) - 1 - [n for n, t in logged][::-1].index(number)
                    period = round(float(match.group(5)) * ONE)
                if anchor is not None:
                    bench[number] = (code, int(match.group(4)))
    if anchor is None:
        print('FAIL no anchor of image %s after %.3f us' % (options.image, options.from_us))
        return 1

    # The count after the anchor, up to the first gap. Frames of the old count that arrive after
    # FROM_US are left out by starting at the anchor's own stamp.
    stamps = {}
    for number, stamp in logged[since_anchor:]:
        stamps.setdefault(number, stamp)
    run = {}
    for number in range(anchor, anchor + 100000):
        if number not in stamps:
            break
        run[number] = stamps[number]
    numbers = sorted(run)
    mean = sum(numbers) / len(numbers)
    centre = sum(run.values()) / len(numbers)
    slope = sum((n - mean) * (run[n] - centre) for n in numbers) / sum((n - mean) ** 2 for n in numbers)
    deviation = max(abs(run[n] - centre - slope * (n - mean)) for n in numbers)
    if options.period is not None:
        period = round(options.period * ONE)
    print('anchor on frame %d, period kept %.5f ticks, %d frames' % (anchor, period / ONE, len(numbers)))
    print('stamps: %.4f ticks a frame, %.1f ticks at most off the straight line' % (slope, deviation))

    differ = 0
    for number, kind, residual, period_after in replay(run, period, options.projected):
        code, logged = bench.get(number, (None, None))
        compare = not options.projected and code is not None and kind != 'loss'
        if compare and logged != residual:
            differ += 1
        if (number - anchor) % 4 == 0 or kind in ('outlier', 'loss') or (compare and logged != residual):
            print('frame %5d %-8s residual %5d period %.4f%s' % (
                number, kind, residual, period_after / ONE,
                '' if not compare else '   bench code %d residual %d' % (code, logged)))
    if options.projected:
        return 0
    if differ:
        print('FAIL %d residuals differ from the bench' % differ)
        return 1
    print('PASS every residual of the bench replayed')
    return 0


if __name__ == '__main__':
    sys.exit(main())
