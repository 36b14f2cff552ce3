#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

FLAG_RESYNC = 0x02


def read_headers(path):
    headers = []
    beats = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith('#'):
            continue
        if fields[0] == 'FRAME':
            beats = []
            headers.append((int(fields[1]), beats))
        elif len(fields) == 2 and headers:
            beats.append(int(fields[1], 16))
        else:
            raise ValueError(f'{path}: bad line "{line}"')
    frames = []
    for sequence, beats in headers:
        if len(beats) < 3:
            raise ValueError(f'{path}: frame {sequence} has no header')
        frames.append((sequence, (beats[0] >> 32) & 0x1FFFF, beats[0] & 0xFFFFFFFF, (beats[2] >> 32) & 0x1F))
    return frames


# A wrap is the next sequence number at epoch 0 of the next second. A resync
# at the half second follows a frame of the epoch just below it, either at
# the start of the half second's epoch (the next sequence number) or one
# bank frame into it, which abandons that epoch and its sequence number.
def count(frames, epochs_per_second):
    last, half = epochs_per_second - 1, epochs_per_second // 2
    wraps = 0
    resyncs = []
    for before, after in zip(frames, frames[1:]):
        sequence, number, seconds, _ = before
        next_sequence, next_number, next_seconds, flags = after
        step = (next_seconds - seconds) & 0xFFFFFFFF
        if flags & FLAG_RESYNC:
            if number == half - 1 and next_sequence - sequence in (1, 2):
                resyncs.append(step)
        elif number == last and next_number == 0 and next_sequence == sequence + 1 and step == 1:
            wraps += 1
    return wraps, resyncs


def main():
    parser = argparse.ArgumentParser(description='Count the wraps and half-second resyncs in the bench cases')
    parser.add_argument('cases', help='folder of case folders')
    parser.add_argument('--epochs-per-second', type=int, required=True)
    args = parser.parse_args()
    last, half = args.epochs_per_second - 1, args.epochs_per_second // 2
    folders = sorted(path.parent for path in Path(args.cases).glob('*/frames.txt'))
    if not folders:
        print(f'count_epochs: no frames.txt under {args.cases}', file=sys.stderr)
        return 1
    total_wraps = total_resyncs = 0
    for folder in folders:
        wraps, resyncs = count(read_headers(folder / 'frames.txt'), args.epochs_per_second)
        steps = f' (seconds step {", ".join(str(step) for step in resyncs)})' if resyncs else ''
        print(f'{folder.name}: {wraps} wraps after epoch {last}, {len(resyncs)} resyncs at epoch {half}{steps}')
        total_wraps += wraps
        total_resyncs += len(resyncs)
    missing = []
    if total_wraps == 0:
        missing.append(f'no case wraps after epoch {last}')
    if total_resyncs == 0:
        missing.append(f'no case resyncs at epoch {half}')
    for text in missing:
        print(f'count_epochs: {text}', file=sys.stderr)
    return 1 if missing else 0


if __name__ == '__main__':
    sys.exit(main())
