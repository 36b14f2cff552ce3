#!/usr/bin/env python3
import argparse
import bisect
import math
import random
import sys
import time
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import goulburn_fmt_model as model  # noqa: E402
from goulburn_fmt_model import (  # noqa: E402
    ADDR_CTRL, ADDR_STATUS, ADDR_STATION, ADDR_USER, ADDR_SEC_LOAD, ADDR_EPOCH_LOAD, ADDR_SECONDS,
    ADDR_EPOCH, ADDR_SEQUENCE, ADDR_EVENTS0, ADDR_EVENTS1, ADDR_COUNT_SECOND, ADDR_ID, ADDR_THRESH_A,
    ADDR_THRESH_B, ADDR_COUNT_A, ADDR_COUNT_B, CTRL_ENABLE, CTRL_COMMIT, CTRL_TIME_LOAD, FRAMES_PER_EPOCH,
    Operation, Pins,
)

APB_SPACING = 34        # keeps the bench's APB queue from backing up
PULSE_LENGTH = 40
START_OPS = 60          # first access after the resets at cycle 0
TAIL = 1000
MASK = 0xFFFFFFFF
COUNT_STAGES = (1, 8, 15)
WINDOW_STAGES = (2, 9, 14)
RUNS = ['sustained', 'phases', 'pps_missing', 'pps_displaced', 'beat_faults', 'drop', 'reset_core', 'reset_apb',
        'reset_bridge', 'apb', 'random_together', 'random_apb_first', 'random_core_first', 'pps_half', 'tag_reuse',
        'commit_repeat']
CORE_RESET_MIN = 32
APB_RESET_MIN = 8
APB_RESET_END = 22      # first apb_pclk cycle after a minimum APB reset, in clk cycles from its CYCLE
# Runs made for a random start state: the core reset and the APB reset of
# minimum length at these cycles, in place of the usual resets from cycle 0.
START_RESETS = {'random_together': (0, 0), 'random_apb_first': (30, 0), 'random_core_first': (0, 40)}
SIZED_RUNS = {'c12_split': 12, 'tag_reuse_c12': 12}  # runs of a build with a channel count of their own


def thresh_addr(stream, channel):
    return (ADDR_THRESH_A if stream == 0 else ADDR_THRESH_B) + 4 * channel


def count_addr(stream, channel):
    return (ADDR_COUNT_A if stream == 0 else ADDR_COUNT_B) + 4 * channel


class Case:
    def __init__(self, name, channels, figures, resync_edges=False):
        self.name = name
        self.channels = channels
        self.figures = figures
        self.epochs_per_second = figures['epochs_per_second']
        self.last_epoch = self.epochs_per_second - 1
        self.apb_scale = figures['pclk'] / model.PCLK
        self.resync_edges = resync_edges
        self.rng = random.Random(zlib.crc32(f'{name}/{channels}'.encode()))
        self.columns = [[] for _ in range(8)]
        self.ops = []
        self.notes = []
        self.beats = []
        self.frames = []
        self.bank_cycle = None
        self.bank_slot = 0
        self.bank_phase = 0
        self.apb_cursor = 0
        self.phase_cycle = []
        phase = 0
        while phase not in self.phase_cycle:
            self.phase_cycle.append(phase)
            phase = (phase + 8) % channels
        if name in START_RESETS:
            core, apb = START_RESETS[name]
            note = 'minimum resets from a random start state'
            self.op('RST_CORE', at=core, length=CORE_RESET_MIN, comment=note if core <= apb else '')
            self.op('RST_APB', at=apb, length=APB_RESET_MIN, comment=note if apb < core else '')
        else:
            self.op('RST_CORE', at=0, length=40, comment='both resets from cycle 0')
            self.op('RST_APB', at=0, length=10)
        self.apb_cursor = START_OPS

    # Delays set in clk cycles at 120 MHz that count apb_pclk cycles
    def apb_cycles(self, cycles):
        return math.ceil(cycles * self.apb_scale)

    # PINS

    def extend(self, length):
        columns = self.columns
        while len(columns[0]) < length:
            for column, value in zip(columns, (0, 0, 0, 0, 0, 0, 0, 1)):
                column.append(value)

    def idle(self, cycle, garbage=True):
        self.extend(cycle + 1)
        columns = self.columns
        rng = self.rng
        columns[0][cycle] = columns[3][cycle] = 0
        if garbage:
            columns[1][cycle] = rng.randrange(16)
            columns[2][cycle] = rng.getrandbits(64)
            columns[4][cycle] = rng.randrange(16)
            columns[5][cycle] = rng.getrandbits(64)

    def start_bank(self, cycle, phase=None):
        self.bank_cycle = cycle
        if phase is not None:
            self.bank_phase = phase

    def send(self, until, pause=()):
        channels = self.channels
        rng = self.rng
        columns = self.columns
        for cycle in range(self.bank_cycle, until):
            self.extend(cycle + 1)
            if cycle in pause:
                self.idle(cycle)
                continue
            slot = self.bank_slot
            self.bank_slot += 1
            if (slot + 1) * channels // 16 == slot * channels // 16:
                self.idle(cycle)
                continue
            phase = self.bank_phase
            columns[0][cycle] = columns[3][cycle] = 1
            columns[1][cycle] = columns[4][cycle] = phase
            columns[2][cycle] = rng.getrandbits(64)
            columns[5][cycle] = rng.getrandbits(64)
            self.beats.append((cycle, phase))
            if (channels - phase) % channels < 8:
                self.frames.append(cycle)
            self.bank_phase = (phase + 8) % channels
        self.bank_cycle = max(self.bank_cycle, until)

    def send_to_phase(self, cycle, phase):
        self.send(cycle)
        while True:
            self.send(self.bank_cycle + 1)
            if self.beats and self.beats[-1] == (self.bank_cycle - 1, phase):
                return self.bank_cycle - 1

    def frame_phase(self):
        channels = self.channels
        for step in range(len(self.phase_cycle)):
            phase = (self.bank_phase + 8 * step) % channels
            if (channels - phase) % channels < 8:
                return phase
        raise ValueError(f'{self.name}: no bank frame starts in a beat')

    def send_frames(self, count):
        while len(self.frames) < count:
            self.send(self.bank_cycle + 64)

    def stop_bank(self, cycle):
        # A bank frame that starts inside a beat ends the previous epoch in that beat.
        for beat_cycle, phase in self.beats:
            if beat_cycle == cycle and (self.channels - phase) % self.channels not in (0, 8):
                cycle += 1
        for index in range(cycle, len(self.columns[0])):
            self.idle(index, garbage=False)
        self.beats = [beat for beat in self.beats if beat[0] < cycle]
        self.frames = [frame for frame in self.frames if frame < cycle]
        self.bank_cycle = None

    def set_beat(self, cycle, valid_a=None, phase_a=None, valid_b=None, phase_b=None):
        columns = self.columns
        if valid_a is not None:
            columns[0][cycle] = valid_a
        if phase_a is not None:
            columns[1][cycle] = phase_a
        if valid_b is not None:
            columns[3][cycle] = valid_b
        if phase_b is not None:
            columns[4][cycle] = phase_b

    def pulse(self, cycle, length=PULSE_LENGTH, note=''):
        self.notes.append((cycle, f'{cycle}: tim_pps rises' + (f', {note}' if note else '')))
        self.extend(cycle + length + 1)
        if self.columns[6][cycle - 1]:
            raise ValueError(f'{self.name}: pulse at {cycle} overlaps the previous one')
        for index in range(cycle, cycle + length):
            self.columns[6][index] = 1

    def set_ready(self, start, stop, fraction=1.0):
        self.extend(stop)
        for cycle in range(start, stop):
            self.columns[7][cycle] = 1 if fraction >= 1.0 else int(self.rng.random() < fraction)

    # BANK FRAMES

    def frame_at(self, cycle):
        index = bisect.bisect_left(self.frames, cycle)
        if index >= len(self.frames):
            raise ValueError(f'{self.name}: no bank frame at or after {cycle}')
        return index

    def beat_with_phase(self, cycle, phase):
        for beat_cycle, beat_phase in self.beats:
            if beat_cycle >= cycle and beat_phase == phase:
                return beat_cycle
        raise ValueError(f'{self.name}: no phase {phase} beat after {cycle}')

    def on_time(self, cycle):
        return self.frames[self.frame_at(cycle) - 1] + 1

    def epoch_frame(self, first, epochs, frames=0):
        return self.frames[first + epochs * FRAMES_PER_EPOCH + frames]

    # OPERATIONS

    def op(self, kind, addr=0, data=0, at=None, length=0, mask=MASK, tolerant=False, comment='', exact=False):
        if kind in model.RESET_KINDS:
            cycle = at
        else:
            cycle = self.apb_cursor if at is None else max(at, self.apb_cursor)
            if exact and cycle != at:
                raise ValueError(f'{self.name}: {kind} wanted at {at} but the APB queue is busy until {cycle}')
            self.apb_cursor = cycle + APB_SPACING
        self.ops.append(Operation(cycle, kind, addr, data & MASK, 0, mask, length, tolerant, comment))
        return cycle

    def write(self, addr, data, **options):
        return self.op('WRITE', addr, data, **options)

    def read(self, addr, **options):
        return self.op('READ', addr, **options)

    def thresholds(self, values, **options):
        first = None
        for (stream, channel), value in values.items():
            cycle = self.write(thresh_addr(stream, channel), value, **options)
            first = cycle if first is None else first
            options.pop('comment', None)
            options.pop('at', None)
        return first

    def random_thresholds(self, count=None):
        channels = self.channels
        keys = [(stream, channel) for stream in (0, 1) for channel in range(channels)]
        if count is not None:
            keys = self.rng.sample(keys, count)
        special = [0, 1, 127, 128, 129, 255]
        values = {}
        for key in keys:
            values[key] = self.rng.choice(special) if self.rng.random() < 0.15 else self.rng.randrange(4, 110)
        return values

    # time loaded for the next epoch start, and the time and events read after an edge
    def load_time(self, second, number, begin, comment):
        self.write(ADDR_SEC_LOAD, second & MASK, at=begin + 300, comment=comment)
        self.write(ADDR_EPOCH_LOAD, number)
        self.write(ADDR_CTRL, CTRL_ENABLE | CTRL_TIME_LOAD)

    def read_time(self, begin, comment):
        self.read(ADDR_SECONDS, at=begin + 60, comment=comment)
        self.read(ADDR_EPOCH)
        self.read(ADDR_STATUS)
        self.read(ADDR_EVENTS0)
        self.read(ADDR_EVENTS1)
        self.write(ADDR_STATUS, 0xF)

    def read_counts(self, channels=None, **options):
        channels = range(self.channels) if channels is None else channels
        for stream in (0, 1):
            for channel in channels:
                self.read(count_addr(stream, channel), **options)
                options.pop('comment', None)
                options.pop('at', None)

    # OUTPUT

    def pins(self, length):
        self.extend(length)
        return Pins(*[column[:length] for column in self.columns])


def finish(case, length, folder):
    pins = case.pins(length)
    result = model.GoulburnFmtModel(case.channels, **case.figures).run(pins, case.ops)
    folder = Path(folder) / case.name
    folder.mkdir(parents=True, exist_ok=True)
    model.write_pins(folder / 'pins.txt', pins)
    model.write_ops(folder / 'ops.txt', result.ops, case.notes)
    model.write_frames(folder / 'frames.txt', result.frames)
    return result, pins


# RUNS

def run_sustained(case):
    rng = case.rng
    seconds = rng.getrandbits(32)
    case.start_bank(16)
    case.send(400)
    case.write(ADDR_STATION, rng.getrandbits(32), comment='station, user and the time, then enable')
    case.write(ADDR_USER, rng.getrandbits(32))
    case.write(ADDR_SEC_LOAD, seconds)
    case.write(ADDR_EPOCH_LOAD, case.last_epoch - 1)
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_TIME_LOAD)
    case.pulse(300, note='first edge')
    case.send(300 + 6 * 1600 + 400)
    first = case.frame_at(300)
    start = [case.epoch_frame(first, epoch) for epoch in range(6)]
    case.thresholds(case.random_thresholds(), at=start[0] + 40, comment='first threshold set, taken by epoch 1')
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT, at=start[1] - 400)
    case.pulse(case.on_time(start[2]), note='on time for the wrap')
    case.thresholds(case.random_thresholds(), at=start[2] + 40, comment='second threshold set, taken by epoch 3')
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT, at=start[3] - 400)
    case.stop_bank(start[5])
    case.read(ADDR_SEQUENCE, at=start[4] + 200, comment='state after the last epoch start')
    case.read(ADDR_EPOCH)
    case.read(ADDR_SECONDS)
    case.read(ADDR_STATUS)
    case.read(ADDR_EVENTS0)
    case.read(ADDR_EVENTS1)
    case.read(ADDR_COUNT_SECOND)
    case.read_counts(channels=[0, case.channels - 1])
    length = start[5] + 1700
    length -= length % 5
    ready = [1] * (length * 3 // 5) + [0] * (length * 2 // 5)
    rng.shuffle(ready)
    case.extend(length)
    case.columns[7][:length] = ready
    return length


def run_phases(case):
    rng = case.rng
    case.start_bank(16)
    case.send(2000)
    case.write(ADDR_STATION, rng.getrandbits(32), comment='first threshold set, committed by the first start')
    case.write(ADDR_USER, rng.getrandbits(32))
    case.write(ADDR_SEC_LOAD, rng.getrandbits(32))
    case.thresholds(case.random_thresholds())
    enable = case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT | CTRL_TIME_LOAD)
    positions = [('beat', phase, 0) for phase in case.phase_cycle]
    positions += [('gap', phase, 1) for phase in case.phase_cycle]
    positions.append(('gap', case.phase_cycle[0], 3))
    order = [positions[0]]
    rest = positions[1:]
    order += rest[1::2] + rest[0::2] if len(rest) > 2 else rest
    cycle = enable + 100
    count_reads_done = False
    last = len(order) - 1
    for stage, (where, phase, gap) in enumerate(order):
        method = 'first' if stage == 0 else ('resync' if stage % 2 else 'enable')
        if method == 'enable':
            case.write(ADDR_CTRL, 0, at=cycle - 340, comment=f'stage {stage}: restart by ENABLE')
            if stage == last:
                case.write(ADDR_SEC_LOAD, rng.getrandbits(32), at=cycle - 300)
                case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_TIME_LOAD, at=cycle - 200)
            else:
                case.write(ADDR_CTRL, CTRL_ENABLE, at=cycle - 200)
        edge = case.send_to_phase(cycle, phase)
        if where == 'gap':
            case.send(edge + 1 + gap, pause=set(range(edge + 1, edge + 1 + gap)))
            edge += 1 + gap // 2
        where = f'in a {gap}-cycle gap after' if where == 'gap' else 'on'
        case.pulse(edge, note=f'stage {stage}, {method} edge {where} a phase {phase} beat')
        case.send(edge + 8)
        first = case.frame_at(edge)
        begin = case.frames[first]
        if method == 'resync' and not count_reads_done:
            case.read(ADDR_COUNT_SECOND, at=begin + 40, comment=f'stage {stage}: counts of the second ended here')
            case.read_counts()
            case.read(ADDR_COUNT_SECOND)
            case.read(ADDR_STATUS)
            case.read(ADDR_EVENTS0)
            count_reads_done = True
        if stage < last:
            case.send_frames(first + FRAMES_PER_EPOCH + 1)
            cycle = case.epoch_frame(first, 1) + (200 if (stage + 1) % 2 else 420)
            continue
        case.send_frames(first + 3 * FRAMES_PER_EPOCH + 1)
        second = case.epoch_frame(first, 1)
        case.thresholds(case.random_thresholds(), at=second - 16 * APB_SPACING,
                        comment='second set, written across an epoch start')
        case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT)
        case.read(ADDR_SEQUENCE, at=case.epoch_frame(first, 2) + 100)
        case.read(ADDR_CTRL)
        case.read(ADDR_EVENTS0)
        return lock_sweep(case, first, 3)


def lock_sweep(case, first, epochs):
    rng = case.rng
    channels = case.channels
    # Steps of 5 reach every phase, and every restart moves the bank frames to other lanes.
    phases = [5 * step % channels for step in range(1, channels + 1)]
    for stage, phase in enumerate(phases):
        # shadow set and time for the next lock, then ENABLE cleared in mid-epoch
        case.send_frames(first + epochs * FRAMES_PER_EPOCH + 1)
        clear = case.epoch_frame(first, epochs) + 300
        case.write(ADDR_SEC_LOAD, rng.getrandbits(32), at=clear - 300,
                   comment=f'lock {stage}: next lock at phase {phase}')
        case.thresholds(case.random_thresholds(4))
        stop = stop_at_frame(case, clear)
        if stage in WINDOW_STAGES:
            restart = stop_window(case, stop, stage, phase)
            edge = case.apb_cursor + 60
        else:
            case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT | CTRL_TIME_LOAD, at=stop + 30, exact=True)
            restart = stop + 80
            case.start_bank(restart, phase)
            edge = restart + 120
        if stage in COUNT_STAGES:
            case.read(ADDR_COUNT_SECOND, comment=f'lock {stage}: counts of the second ended by ENABLE')
            case.read_counts()
            case.read(ADDR_COUNT_SECOND)
            edge = case.apb_cursor + 60
        case.send(edge)
        case.pulse(edge, note=f'lock {stage}: first edge after the lock at phase {phase}')
        case.send(edge + 8)
        first = case.frame_at(edge)
        epochs = 1

    # last stop, then counts of its second
    # The bank resumes at its own phase, so that every channel reaches its
    # first sample after the stop before the counts are read.
    case.send_frames(first + FRAMES_PER_EPOCH + 1)
    stop = stop_at_frame(case, case.epoch_frame(first, 1) + 300)
    case.read(ADDR_STATUS, at=stop + 20, comment='last stop: LOCKED held while the bank is idle')
    case.start_bank(stop + 100)
    case.send(stop + 460)
    case.stop_bank(stop + 460)
    case.read(ADDR_STATUS, at=stop + 130, comment='LOCKED cleared at the first frame start, no fault')
    case.read(ADDR_EVENTS1)
    case.read(ADDR_COUNT_SECOND, comment='counts of the last second, ended by ENABLE')
    case.read_counts()
    case.read(ADDR_COUNT_SECOND)
    return case.apb_cursor + TAIL


def stop_window(case, stop, stage, phase):
    # The old lock holds until its next frame start. The bank stays idle for
    # the first reads, sends one beat at the new phase, pauses again, and then
    # goes on, so that its next beat is the frame start that clears LOCKED.
    case.read(ADDR_STATUS, at=stop + 20, comment=f'lock {stage}: stop window, bank idle')
    case.write(ADDR_STATUS, 0x8)
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT | CTRL_TIME_LOAD)
    case.read(ADDR_STATUS)
    case.read(ADDR_EVENTS1)
    single = case.apb_cursor + 20
    case.start_bank(single, phase)
    case.send(single + 1)
    resume = single + 120
    case.send(resume, pause=set(range(single + 1, resume)))
    case.read(ADDR_STATUS, at=single + 30, comment=f'lock {stage}: one beat at phase {phase} inside the window')
    case.read(ADDR_EVENTS1)
    case.read(ADDR_STATUS, at=resume + 30, comment=f'lock {stage}: window closed, locked at phase {phase}')
    case.read(ADDR_EVENTS1)
    case.write(ADDR_STATUS, 0x8)
    return resume


def stop_at_frame(case, cycle):
    # The bank pauses while the write of ENABLE = 0 lands and then sends up to
    # one frame start, where the block stops. The bank stays idle after it, so
    # the next frame start of the old lock comes only when the bank resumes.
    case.write(ADDR_CTRL, 0, at=cycle, exact=True, comment='ENABLE cleared while the bank pauses')
    case.send(cycle - 4)
    case.send(cycle + 24, pause=set(range(cycle - 4, cycle + 24)))
    stop = case.send_to_phase(cycle + 24, case.frame_phase())
    case.stop_bank(stop + 1)
    return stop


def run_pps_missing(case):
    rng = case.rng
    seconds = rng.getrandbits(32)
    case.start_bank(16)
    case.send(800)
    case.write(ADDR_STATION, rng.getrandbits(32),
               comment=f'time {case.last_epoch - 1} loaded, thresholds committed at the start')
    case.write(ADDR_USER, rng.getrandbits(32))
    case.write(ADDR_SEC_LOAD, seconds)
    case.write(ADDR_EPOCH_LOAD, case.last_epoch - 1)
    case.thresholds(case.random_thresholds(8))
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_TIME_LOAD | CTRL_COMMIT)
    edge = case.apb_cursor + 60
    case.pulse(edge, note='first edge, then none at the wrap two epochs later')
    case.send(edge + 5 * 1600 + 100)
    first = case.frame_at(edge)
    start = [case.epoch_frame(first, epoch) for epoch in range(6)]
    case.read(ADDR_STATUS, at=start[2] + 40, comment='no 1PPS at the wrap: MISSING')
    case.read(ADDR_EVENTS1)
    case.read(ADDR_SECONDS)
    case.read(ADDR_EPOCH)
    case.write(ADDR_STATUS, 0x1)
    case.read(ADDR_STATUS)
    case.write(ADDR_SEC_LOAD, (seconds + 1) & MASK, comment=f'next start takes {case.last_epoch} of second S+1')
    case.write(ADDR_EPOCH_LOAD, case.last_epoch)
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_TIME_LOAD)
    case.read(ADDR_COUNT_SECOND, comment='every count of second S')
    case.read_counts()
    case.read(ADDR_COUNT_SECOND)
    case.pulse(case.on_time(start[4]), note='on time for the second wrap')
    case.read(ADDR_STATUS, at=start[4] + 40, comment='on-time edge at the second wrap, counts go on')
    case.read(ADDR_EVENTS1)
    case.read(ADDR_SECONDS)
    case.read(ADDR_COUNT_SECOND, comment='every count of second S+1')
    case.read_counts()
    case.read(ADDR_COUNT_SECOND)
    case.stop_bank(start[5])
    return start[5] + TAIL


def run_pps_displaced(case):
    rng = case.rng
    seconds = rng.getrandbits(32)
    case.start_bank(16)
    case.send(800)
    case.write(ADDR_STATION, rng.getrandbits(32), comment=f'first start takes epoch {case.last_epoch} of second S')
    case.write(ADDR_USER, rng.getrandbits(32))
    case.write(ADDR_SEC_LOAD, seconds)
    case.write(ADDR_EPOCH_LOAD, case.last_epoch)
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_TIME_LOAD)
    edge = case.apb_cursor + 60
    case.pulse(edge, note='first edge')
    case.send(edge + 3 * 1600)
    first = case.frame_at(edge)

    # one bank frame early: the last epoch abandoned, the new second is S+1
    wrap = first + FRAMES_PER_EPOCH
    case.pulse(case.frames[wrap - 1], note='one bank frame before the wrap')
    first = wrap - 1
    case.read_time(case.frames[first], 'edge one bank frame before the wrap')
    case.load_time(seconds + 1, case.last_epoch, case.frames[first] + 200, f'next start takes {case.last_epoch} of S+1')
    case.send(case.frames[first] + 4 * 1600)

    # one bank frame late: the wrap counts a missing second, epoch 0 is abandoned
    wrap = first + 2 * FRAMES_PER_EPOCH
    case.pulse(case.frames[wrap + 1], note='one bank frame after the wrap')
    first = wrap + 1
    case.read_time(case.frames[first], 'edge one bank frame after the wrap')
    case.load_time(seconds + 2, case.last_epoch, case.frames[first] + 200, f'next start takes {case.last_epoch} of S+2')
    case.send(case.frames[first] + 4 * 1600)

    # one cycle after the wrap: the last epoch is sent, only epoch 0 is discarded
    wrap = first + 2 * FRAMES_PER_EPOCH
    case.pulse(case.frames[wrap] + 1, note='one cycle after the wrap')
    first = case.frame_at(case.frames[wrap] + 1)
    case.read_time(case.frames[first], 'edge one cycle after the wrap')
    case.load_time(seconds + 3, case.last_epoch - 1, case.frames[first] + 200,
                   f'next start takes {case.last_epoch - 1} of S+3')
    case.send(case.frames[first] + 4 * 1600)

    # whole epoch early: the edge falls on the start of the last epoch
    boundary = first + 2 * FRAMES_PER_EPOCH
    case.pulse(case.frames[boundary], note='one epoch before the wrap')
    first = boundary
    case.read_time(case.frames[first], 'edge one epoch before the wrap')
    case.load_time(seconds + 4, case.last_epoch, case.frames[first] + 200, f'next start takes {case.last_epoch} of S+4')
    case.send(case.frames[first] + 4 * 1600)

    # a few cycles early: the last epoch abandoned
    wrap = first + 2 * FRAMES_PER_EPOCH
    case.pulse(case.frames[wrap] - 7, note='seven cycles before the wrap')
    first = case.frame_at(case.frames[wrap] - 7)
    case.read_time(case.frames[first], 'edge seven cycles before the wrap')

    # extra pulse inside the second
    extra = first + 300
    case.pulse(case.frames[extra] - 1, note='extra pulse inside the second')
    first = extra
    case.read_time(case.frames[first], 'extra pulse in the middle of the second')

    # one bank frame into the epochs on either side of the half second
    # A resync steps the second only when the abandoned epoch number is the half second or more.
    if case.resync_edges:
        half = case.epochs_per_second // 2
        for second, number in ((5, half - 1), (6, half)):
            begin = case.frames[first]
            case.load_time(seconds + second, half - 1, begin + 200, f'next start takes {half - 1} of S+{second}')
            epochs = 1 + number - (half - 1)
            case.send(begin + (epochs + 2) * 1600)
            first += epochs * FRAMES_PER_EPOCH + 1
            case.pulse(case.frames[first], note=f'one bank frame into epoch {number}')
            case.read_time(case.frames[first], f'edge one bank frame into epoch {number}')
    case.send(case.frames[first] + 2 * 1600)
    end = case.epoch_frame(first, 1)
    case.stop_bank(end)
    return end + TAIL


def run_pps_half(case):
    rng = case.rng
    seconds = rng.getrandbits(32)
    half = case.epochs_per_second // 2
    case.start_bank(16)
    case.send(800)
    case.write(ADDR_STATION, rng.getrandbits(32), comment=f'first start takes epoch {half - 2} of second S')
    case.write(ADDR_USER, rng.getrandbits(32))
    case.write(ADDR_SEC_LOAD, seconds)
    case.write(ADDR_EPOCH_LOAD, half - 2)
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_TIME_LOAD)
    edge = case.apb_cursor + 60
    case.pulse(edge, note='first edge')
    case.send(edge + 8)
    first = case.frame_at(edge)

    # edge on the first bank frame of the half-second epoch
    # The edge displaces the epoch that would start at its frame, so the second steps.
    first += 2 * FRAMES_PER_EPOCH
    case.send_frames(first + 2 * FRAMES_PER_EPOCH + 1)
    case.pulse(case.frames[first], note=f'on the first bank frame of epoch {half}')
    case.read_time(case.frames[first], f'edge on the first bank frame of epoch {half}, epoch 0 of S+1')
    case.read(ADDR_SECONDS, at=case.epoch_frame(first, 1) + 100, comment='epoch 1 of S+1')
    case.read(ADDR_EPOCH)
    case.load_time(seconds + 5, half - 2, case.epoch_frame(first, 1) + 200, f'next start takes {half - 2} of S+5')

    # edge on the first bank frame of the epoch before it: the second is kept
    first += 3 * FRAMES_PER_EPOCH
    case.send_frames(first + 2 * FRAMES_PER_EPOCH + 1)
    case.pulse(case.frames[first], note=f'on the first bank frame of epoch {half - 1}')
    case.read_time(case.frames[first], f'edge on the first bank frame of epoch {half - 1}, epoch 0 of S+5')
    case.read(ADDR_SECONDS, at=case.epoch_frame(first, 1) + 100, comment='epoch 1 of S+5')
    case.read(ADDR_EPOCH)
    case.read(ADDR_SEQUENCE)
    end = case.epoch_frame(first, 2)
    case.stop_bank(end)
    return end + TAIL


def resync_burst(case, held, frames, edges):
    # The epoch that starts at bank frame held runs its frames, then an edge
    # rises for each of the next bank frames. An edge rises in the cycle of
    # its frame's channel 0 sample, or earlier when the frame before starts
    # in the cycle before (at 12 channels), so that every edge follows a low
    # cycle and still picks its own frame.
    targets = list(range(held + frames, held + frames + edges))
    case.send_frames(targets[-1] + 2)
    cycles = []
    for index in reversed(targets):
        cycle = case.frames[index] if not cycles else min(case.frames[index], cycles[-1] - 2)
        if cycle <= case.frames[index - 1]:
            raise ValueError(f'{case.name}: no edge cycle for bank frame {index}')
        cycles.append(cycle)
    for number, cycle in enumerate(reversed(cycles)):
        case.pulse(cycle, length=1, note=f'edge {number + 1} of {edges} after {frames} bank frames')
        if case.frame_at(cycle) != targets[number]:
            raise ValueError(f'{case.name}: edge at {cycle} misses bank frame {targets[number]}')
    return targets[-1]


def tag_reuse_epoch(case, held, frames, edges, label):
    last = resync_burst(case, held, frames, edges)
    begin = case.frames[last]
    case.read(ADDR_STATUS, at=begin + 60, comment=f'{label}: {edges} resyncs, the last restart runs its epoch')
    case.read(ADDR_EVENTS0)
    case.read(ADDR_EVENTS1)
    case.read(ADDR_SEQUENCE)
    case.read(ADDR_EPOCH)
    case.write(ADDR_STATUS, 0xF)
    case.send_frames(last + FRAMES_PER_EPOCH + 1)
    return last + FRAMES_PER_EPOCH


# frames of the held epoch and edges after it, for each buffer in turn
TAG_REUSE_BURSTS = {'tag_reuse': [(64, 8), (64, 8)], 'tag_reuse_c12': [(64, 8), (16, 16)]}


def run_tag_reuse(case):
    rng = case.rng
    case.start_bank(16)
    case.send(800)
    case.write(ADDR_STATION, rng.getrandbits(32), comment='two epochs, so that each buffer holds an old frame')
    case.write(ADDR_USER, rng.getrandbits(32))
    case.thresholds(case.random_thresholds(8))
    enable = case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT)
    edge = case.beat_with_phase(enable + 100, 8)
    case.pulse(edge, note='first edge on a phase-8 beat')
    case.send(edge + 8)
    first = case.frame_at(edge)

    # Epoch 2 takes buffer 0 while buffer 1 drains, and the epoch after the
    # last restart takes buffer 1 while buffer 0 drains. Each runs until a
    # word of every channel completes in its last bank frame. The resyncs
    # that follow give its buffer to every restart, and the eighth brings
    # the buffer's tag back while the last of those words wait to be
    # written. At 12 channels the hold words are gone before the tag comes
    # back, so that run checks only that the restarts keep their own words.
    held = first + 2 * FRAMES_PER_EPOCH
    for frames, edges in TAG_REUSE_BURSTS[case.name]:
        held = tag_reuse_epoch(case, held, frames, edges, f'{frames} bank frames')
    end = case.frames[held]
    case.read(ADDR_SEQUENCE, at=end - 200, comment='before the last epoch ends')
    case.read(ADDR_EVENTS1)
    case.stop_bank(end)
    return end + TAIL


run_tag_reuse_c12 = run_tag_reuse


def run_beat_faults(case):
    rng = case.rng
    channels = case.channels
    case.start_bank(16)
    case.send(900)
    case.write(ADDR_STATION, rng.getrandbits(32), comment='beats bad in form while ENABLE lands: no lock, no count')
    case.write(ADDR_USER, rng.getrandbits(32))
    case.write(ADDR_SEC_LOAD, rng.getrandbits(32))
    case.write(ADDR_EPOCH_LOAD, case.last_epoch - 1)
    case.thresholds(case.random_thresholds(8))
    enable = case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_TIME_LOAD | CTRL_COMMIT)
    for cycle, phase in case.beats:
        if enable - 40 <= cycle < enable + 60:
            case.set_beat(cycle, phase_b=(phase + 4) % channels)
    lock_beat = case.beat_with_phase(enable + 60, case.phase_cycle[1])
    case.set_beat(lock_beat + 40, valid_b=0)
    edge = enable + 200
    case.read(ADDR_EVENTS1, at=edge - 60, comment='one fault after the lock, before the first edge')
    case.pulse(edge, note='first edge')
    case.send(edge + 8)
    first = case.frame_at(edge)
    case.send_frames(first + FRAMES_PER_EPOCH + 400)
    start = [case.epoch_frame(first, 0), case.epoch_frame(first, 1)]

    # last epoch but one: phase mismatch, one-sided valid on either stream
    mismatch = case.frames[first + 100]
    case.set_beat(mismatch, phase_b=8 % channels)
    one_sided = case.beat_with_phase(case.frames[first + 200], case.phase_cycle[1])
    case.set_beat(one_sided, valid_b=0)
    only_b = case.beat_with_phase(case.frames[first + 260], case.phase_cycle[0])
    case.set_beat(only_b, valid_a=0)

    # last epoch: fault in its start beat, unexpected phase, phase beyond the map
    case.set_beat(start[1], phase_a=case.phase_cycle[1], phase_b=case.phase_cycle[1])
    unexpected = case.frames[first + FRAMES_PER_EPOCH + 300]
    case.set_beat(unexpected, phase_a=4, phase_b=4)
    if channels < 16:
        high = case.frames[first + FRAMES_PER_EPOCH + 350]
        case.set_beat(high, phase_a=channels + 1, phase_b=channels + 1)
    case.read(ADDR_STATUS, at=start[1] + 700, comment='faults so far')
    case.read(ADDR_EVENTS1)
    case.write(ADDR_STATUS, 0x8)
    case.read(ADDR_STATUS)

    # gaps of several lengths in the last epoch and in the next, which is clean
    pause = set()
    position = start[1] + 900
    for length in (1, 2, 5, 17, 3, 1, 8):
        pause.update(range(position, position + length))
        position += length + 37
    position = start[1] + 1600 + 300
    for length in (2, 9, 1, 30):
        pause.update(range(position, position + length))
        position += length + 101
    case.send(position + 10, pause=pause)
    case.send_frames(first + 3 * FRAMES_PER_EPOCH + 1)
    start = [case.epoch_frame(first, epoch) for epoch in range(4)]
    case.pulse(case.on_time(start[2]), note='on time for the wrap')
    case.read(ADDR_COUNT_SECOND, at=start[2] + 40, comment='faulted samples are not counted')
    case.read_counts()
    case.read(ADDR_EVENTS1)
    case.read(ADDR_STATUS)

    # persistent phase jump agreed by both streams: every later beat is a fault
    jump = start[3] + 400
    case.send(jump)
    case.bank_phase = (case.bank_phase + 4) % channels
    case.notes.append((jump, f'{jump}: both streams jump by four phases and stay there'))
    gap = start[3] + 1100
    case.send(gap + 150, pause=set(range(gap, gap + 150)))
    case.read(ADDR_EVENTS1, at=gap + 10, exact=True, comment='faults counted up to the gap')
    case.write(ADDR_STATUS, 0x8)
    case.read(ADDR_STATUS)
    case.read(ADDR_STATUS, at=gap + 400, comment='faults again after the gap')

    # ENABLE cleared and set, a lock at the new phase and a first edge
    case.send_frames(first + 5 * FRAMES_PER_EPOCH + 400)
    clear = case.epoch_frame(first, 5) + 300
    case.write(ADDR_CTRL, 0, at=clear, exact=True, comment='ENABLE cleared and set to lock again')
    case.write(ADDR_CTRL, CTRL_ENABLE, at=clear + 150, exact=True)
    edge = clear + 400
    case.pulse(edge, note='first edge after the new lock')
    case.send(edge + 8)
    again = case.frame_at(edge)
    case.send_frames(again + FRAMES_PER_EPOCH + 1)
    case.read(ADDR_STATUS, at=case.epoch_frame(again, 1) - 200)
    case.read(ADDR_SEQUENCE)
    end = case.epoch_frame(again, 1)
    case.stop_bank(end)
    return end + TAIL


def run_drop(case):
    rng = case.rng
    case.start_bank(16)
    case.send(600)
    case.write(ADDR_STATION, rng.getrandbits(32), comment='ready held low until epochs are dropped')
    case.write(ADDR_USER, rng.getrandbits(32))
    case.thresholds(case.random_thresholds(4))
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT)
    edge = case.apb_cursor + 60
    case.pulse(edge, note='first edge')
    case.send(edge + 7 * 1600)
    first = case.frame_at(edge)
    start = [case.epoch_frame(first, epoch) for epoch in range(7)]
    release = start[3] + 100
    case.set_ready(0, release, 0.0)
    case.set_ready(release, start[6] + 1600, 0.7)
    case.read(ADDR_STATUS, at=start[3] + 200, comment='two epochs dropped')
    case.read(ADDR_EVENTS0)
    case.read(ADDR_SEQUENCE)
    case.write(ADDR_STATUS, 0x4)
    case.read(ADDR_STATUS)
    case.read(ADDR_SEQUENCE, at=start[5] + 100)
    case.read(ADDR_EVENTS0)
    case.stop_bank(start[6])
    return start[6] + 1500


def run_reset_core(case):
    rng = case.rng
    case.start_bank(16)
    case.send(900)
    case.write(ADDR_STATION, rng.getrandbits(32), comment='traffic before the first core reset')
    case.write(ADDR_USER, rng.getrandbits(32))
    case.thresholds(case.random_thresholds(8))
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT)
    edge = case.apb_cursor + 60
    case.pulse(edge, note='first edge')
    case.send(edge + 9 * 1600)
    first = case.frame_at(edge)
    start = [case.epoch_frame(first, epoch) for epoch in range(4)]
    reset = start[2] + 400
    case.op('RST_CORE', at=reset, length=32, comment='minimum core reset while frame 1 is on the stream')
    case.apb_cursor = reset + 32
    case.op('READ_OK', ADDR_ID, at=reset + 32, exact=True, comment='access in the first cycle after the reset')
    case.read(ADDR_CTRL)
    case.read(thresh_addr(0, 0))
    case.read(ADDR_SEQUENCE)
    case.read(ADDR_STATUS)
    case.read(ADDR_STATION)
    case.write(ADDR_STATION, rng.getrandbits(32), comment='enable again')
    case.write(ADDR_USER, rng.getrandbits(32))
    case.thresholds(case.random_thresholds(4))
    enable = case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT)
    edge = enable + 100
    case.pulse(edge, note='first edge')
    first = case.frame_at(edge)
    start = [case.epoch_frame(first, epoch) for epoch in range(4)]
    reset = start[2] + 1000
    case.op('RST_CORE', at=reset, length=150, comment='long core reset with accesses inside it')
    case.apb_cursor = reset + 40
    case.op('READ_ERR', ADDR_STATION, at=reset + 40, exact=True)
    case.op('WRITE_ERR', ADDR_USER, rng.getrandbits(32), at=reset + 80, exact=True)
    case.read(ADDR_USER, at=reset + 150 + 40, comment='registers cleared')
    case.read(ADDR_SEQUENCE)
    case.stop_bank(reset + 600)
    return reset + 700


def run_reset_apb(case):
    rng = case.rng
    case.start_bank(16)
    case.send(900)
    station = rng.getrandbits(32)
    user = rng.getrandbits(32)
    case.write(ADDR_STATION, station, comment='traffic that an APB reset must not touch')
    case.write(ADDR_USER, user)
    case.thresholds(case.random_thresholds(6))
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT)
    edge = case.apb_cursor + 60
    case.pulse(edge, note='first edge')
    case.send(edge + 4 * 1600)
    first = case.frame_at(edge)
    start = [case.epoch_frame(first, epoch) for epoch in range(4)]
    case.set_ready(0, start[3] + 2000, 0.8)
    reset = start[1] + 300
    case.read(ADDR_STATION, at=reset - 80, comment='minimum APB reset in the middle of frame 0')
    case.op('RST_APB', at=reset, length=8)
    case.apb_cursor = reset + case.apb_cycles(22)
    case.read(ADDR_STATION, at=case.apb_cursor, exact=True, comment='access in the first apb_pclk cycle after it')
    case.read(ADDR_USER)
    case.read(ADDR_CTRL)
    case.read(ADDR_SEQUENCE)
    case.read(thresh_addr(1, 3))
    reset = start[2] + 700
    case.op('RST_APB', at=reset, length=20, comment='longer APB reset during epoch 2')
    case.apb_cursor = reset + case.apb_cycles(52)
    case.read(ADDR_EVENTS0, at=case.apb_cursor, exact=True)
    case.write(thresh_addr(0, 5), 0x33)
    case.read(thresh_addr(0, 5))
    case.read(ADDR_STATUS)
    case.stop_bank(start[3])
    return start[3] + 1500


def run_reset_bridge(case):
    rng = case.rng
    case.start_bank(16)
    case.send(900)
    user = rng.getrandbits(32)
    case.write(ADDR_STATION, rng.getrandbits(32), comment='random start state with traffic')
    case.write(ADDR_USER, user)
    case.write(ADDR_SEC_LOAD, rng.getrandbits(32))
    case.write(ADDR_EPOCH_LOAD, rng.randrange(case.epochs_per_second))
    case.thresholds(case.random_thresholds(6))
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_TIME_LOAD | CTRL_COMMIT)
    edge = case.apb_cursor + 60
    case.pulse(edge, note='first edge')
    case.send(edge + 12 * 1600)
    case.set_ready(0, edge + 12 * 1600, 0.8)
    cycle = case.frame_at(edge)
    cycle = case.frames[cycle] + 120
    core_reset_seen = False
    for kind in ('apb', 'core', 'both'):
        for access in ('read', 'write'):
            for delay in range(24):
                note = f'{kind} reset {delay} cycles into a {access}'
                if access == 'read':
                    case.op('READ_OK', ADDR_ID, at=cycle, exact=True, comment=note)
                else:
                    data = user if kind == 'apb' else rng.getrandbits(32) | 1
                    case.op('WRITE_ANY', ADDR_USER, data, at=cycle, exact=True, comment=note)
                if kind in ('core', 'both'):
                    case.op('RST_CORE', at=cycle + delay, length=32)
                    core_reset_seen = True
                if kind in ('apb', 'both'):
                    case.op('RST_APB', at=cycle + delay, length=8)
                check = cycle + delay + 50
                case.apb_cursor = check
                case.read(ADDR_USER, at=check, exact=True, tolerant=True)
                if core_reset_seen:
                    user = 0
                cycle = check + 44
    case.read(ADDR_ID, at=cycle)
    case.read(ADDR_CTRL)
    case.stop_bank(cycle + 200)
    return cycle + 300


def run_apb(case, repeat=False):
    rng = case.rng
    channels = case.channels
    seconds = rng.getrandbits(32)
    case.start_bank(16)
    case.send(1200)
    case.pulse(200, length=500, note='high until 699, ENABLE is written inside the pulse')
    case.write(ADDR_STATION, rng.getrandbits(32), at=START_OPS, comment='ENABLE written while tim_pps is high')
    case.write(ADDR_USER, rng.getrandbits(32))
    case.write(ADDR_SEC_LOAD, seconds)
    case.write(ADDR_EPOCH_LOAD, case.last_epoch)
    case.thresholds(case.random_thresholds(4))
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_TIME_LOAD | CTRL_COMMIT, at=400, exact=True)
    case.read(ADDR_STATUS, at=560, comment='locked, not running, both requests pending')
    case.read(ADDR_CTRL)
    edge = 900
    case.pulse(edge, note='first edge')
    case.send(edge + 8 * 1600)
    first = case.frame_at(edge)
    start = [case.epoch_frame(first, epoch) for epoch in range(8)]

    # map holes and read-only registers during the last epoch
    case.op('READ_ERR', 0x034, at=start[0] + 60, comment='unmapped addresses and channels beyond the map')
    case.op('WRITE_ERR', 0x0FC, rng.getrandbits(32))
    case.op('READ_ERR', ADDR_THRESH_A + 4 * channels)
    case.op('WRITE_ERR', ADDR_THRESH_B + 4 * channels, 0x11)
    case.op('READ_ERR', ADDR_COUNT_B + 4 * channels)
    case.op('READ_ERR', 0x300)
    case.op('READ_ERR', 0xFFC)
    case.write(ADDR_ID, MASK, comment='writes to read-only registers are ignored')
    case.read(ADDR_ID)
    case.write(ADDR_SECONDS, rng.getrandbits(32))
    case.read(ADDR_SECONDS)
    case.write(ADDR_STATUS, 0xF00)
    case.read(ADDR_STATUS)
    case.write(count_addr(0, 0), MASK)
    case.read(count_addr(0, 0))
    case.write(ADDR_COUNT_SECOND, MASK)
    case.read(ADDR_COUNT_SECOND)
    case.pulse(case.on_time(start[1]), note='on time for the wrap')

    # epoch 0 of S+1: a threshold written without COMMIT, the time for the next start
    case.write(thresh_addr(0, 2), 200, at=start[1] + 400, comment='threshold without COMMIT, applied at epoch 3')
    case.read(thresh_addr(0, 2))
    case.write(ADDR_SEC_LOAD, (seconds + 1) & MASK)
    case.write(ADDR_EPOCH_LOAD, case.last_epoch)
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_TIME_LOAD)
    case.read(ADDR_COUNT_SECOND)
    case.pulse(case.on_time(start[3]), note='on time for the second wrap')

    # second boundary at epoch 3: count read across it, COMMIT just before it
    case.read(ADDR_COUNT_SECOND, at=start[3] - 140, exact=True, comment='count read across the second boundary')
    case.read(count_addr(0, 1), at=start[3] - 100, exact=True)
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT, at=start[3] - 50, exact=True, comment='COMMIT near the start')
    case.read(count_addr(0, 1), at=start[3] - 10, exact=True, tolerant=True)
    case.read(ADDR_COUNT_SECOND, at=start[3] + 40)
    case.read(count_addr(0, 1))
    case.read(ADDR_CTRL)

    # W1C while faults arrive every cycle
    stretch = start[4] + 500
    for cycle, phase in case.beats:
        if stretch <= cycle < stretch + 150:
            case.set_beat(cycle, phase_b=(phase + 4) % channels)
    case.write(ADDR_STATUS, 0x8, at=stretch + 40, exact=True, comment='BAD_BEAT cleared while faults arrive')
    case.read(ADDR_STATUS, at=stretch + 80, exact=True)
    case.read(ADDR_STATUS, at=stretch + 200)
    case.read(ADDR_EVENTS1)
    case.write(ADDR_STATUS, 0x8)
    case.read(ADDR_STATUS)
    # epoch 1: COMMIT pending, a write of 0 to it, a new request just after the start that takes it
    case.write(thresh_addr(1, 9 % channels), 3, at=start[4] + 200, comment='COMMIT requests around epoch 5')
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT, at=start[5] - 400)
    case.write(ADDR_CTRL, CTRL_ENABLE, at=start[5] - 300)
    case.read(ADDR_CTRL)
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT, at=start[5] + 4, exact=True)
    case.write(thresh_addr(1, 7), 90, at=start[5] + 60)
    case.read(ADDR_CTRL)

    case.read(ADDR_SEQUENCE, at=start[6] + 100)
    case.read(ADDR_EPOCH)
    case.read(ADDR_SECONDS)
    case.read(ADDR_CTRL)
    if not repeat:
        case.stop_bank(start[7])
        return start[7] + TAIL

    # COMMIT across the start of epoch 7, which a resync then abandons
    # The request is still up when the start takes the COMMIT. Only the
    # abandoned epoch shows which start took it, so the frame after the
    # resync carries one more set either way, and two more if the bridge
    # carries the write out again.
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT, at=start[7] - 10, exact=True,
               comment='COMMIT with no new threshold across the start of epoch 7')
    resync = start[7] + 100
    case.pulse(resync, note='resync, epoch 7 abandoned')
    case.send(resync + 1700)
    again = case.frame_at(resync)
    case.read(ADDR_CTRL, at=resync + 100)
    case.read(ADDR_STATUS)
    end = case.epoch_frame(again, 1)
    case.stop_bank(end)
    return end + TAIL


def run_commit_repeat(case):
    return run_apb(case, repeat=True)


def run_random_start(case):
    rng = case.rng
    seconds = rng.getrandbits(32)
    core, apb = START_RESETS[case.name]
    core_end = core + CORE_RESET_MIN
    apb_end = apb + case.apb_cycles(APB_RESET_END)
    if core_end >= apb_end:
        case.apb_cursor = core_end
        case.op('READ_OK', ADDR_ID, at=core_end, exact=True, comment='access in the first cycle after the core reset')
    else:
        case.apb_cursor = apb_end
        case.read(ADDR_ID, at=apb_end, exact=True, comment='access in the first apb_pclk cycle after the APB reset')
    for addr in (ADDR_CTRL, ADDR_STATUS, ADDR_STATION, ADDR_USER, ADDR_SEC_LOAD, ADDR_EPOCH_LOAD, ADDR_SECONDS,
                 ADDR_EPOCH, ADDR_SEQUENCE, ADDR_EVENTS0, ADDR_EVENTS1, ADDR_COUNT_SECOND):
        case.read(addr, comment='reset values' if addr == ADDR_CTRL else '')
    for stream in (0, 1):
        for channel in range(case.channels):
            case.read(thresh_addr(stream, channel))
    case.read_counts()

    # two epochs on the reset thresholds, with the counts of the first read after the wrap
    case.start_bank(case.apb_cursor)
    case.write(ADDR_STATION, rng.getrandbits(32), comment=f'first epoch {case.last_epoch}, then an on-time wrap')
    case.write(ADDR_USER, rng.getrandbits(32))
    case.write(ADDR_SEC_LOAD, seconds)
    case.write(ADDR_EPOCH_LOAD, case.last_epoch)
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_TIME_LOAD)
    edge = case.apb_cursor + 60
    case.pulse(edge, note='first edge')
    case.send(edge + 3 * 1600)
    first = case.frame_at(edge)
    start = [case.epoch_frame(first, epoch) for epoch in range(3)]
    case.pulse(case.on_time(start[1]), note='on time for the wrap')
    case.read(ADDR_COUNT_SECOND, at=start[1] + 40, comment='every count of second S')
    case.read_counts()
    case.read(ADDR_COUNT_SECOND)
    case.read(ADDR_SECONDS)
    case.read(ADDR_SEQUENCE)
    case.read(ADDR_STATUS)
    case.read(ADDR_EVENTS0)
    case.read(ADDR_EVENTS1)
    case.stop_bank(start[2])
    return start[2] + TAIL


run_random_together = run_random_apb_first = run_random_core_first = run_random_start


def run_c12_split(case):
    rng = case.rng
    seconds = rng.getrandbits(32)
    case.start_bank(16)
    case.send(800)
    case.write(ADDR_STATION, rng.getrandbits(32),
               comment=f'time {case.last_epoch - 1} loaded, thresholds committed at the start')
    case.write(ADDR_USER, rng.getrandbits(32))
    case.write(ADDR_SEC_LOAD, seconds)
    case.write(ADDR_EPOCH_LOAD, case.last_epoch - 1)
    case.thresholds(case.random_thresholds(8))
    enable = case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_TIME_LOAD | CTRL_COMMIT)
    edge = case.beat_with_phase(enable + 100, 8)
    case.pulse(edge, note='first edge on a phase-8 beat, so every epoch starts in lane 4')
    case.send(edge + 6 * 1600 + 100)
    first = case.frame_at(edge)
    if case.frames[first] != edge:
        raise ValueError(f'{case.name}: no bank frame in the beat of the edge')
    start = [case.epoch_frame(first, epoch) for epoch in range(6)]

    # new sets applied at the starts of the last epoch and of the wrap
    case.thresholds(case.random_thresholds(), at=start[0] + 40, comment=f'full set, applied by epoch {case.last_epoch}')
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT, at=start[1] - 300)
    case.thresholds(case.random_thresholds(), at=start[1] + 40, comment='full set, applied by the wrap')
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_COMMIT, at=start[2] - 300)
    case.pulse(case.on_time(start[2]), note='on time for the wrap')

    # second S ends at the wrap, then the last epoch of S+1 is loaded for a second wrap
    case.write(ADDR_SEC_LOAD, (seconds + 1) & MASK, at=start[2] + 40,
               comment=f'next start takes {case.last_epoch} of S+1')
    case.write(ADDR_EPOCH_LOAD, case.last_epoch)
    case.write(ADDR_CTRL, CTRL_ENABLE | CTRL_TIME_LOAD)
    case.read(ADDR_COUNT_SECOND, comment='every count of second S, which ended in lane 4')
    case.read_counts()
    case.read(ADDR_COUNT_SECOND)
    case.pulse(case.on_time(start[4]), note='on time for the second wrap')
    case.read(ADDR_COUNT_SECOND, at=start[4] + 40, comment='every count of second S+1, from lane 4 to lane 4')
    case.read_counts()
    case.read(ADDR_COUNT_SECOND)
    case.read(ADDR_SECONDS)
    case.read(ADDR_STATUS)
    case.read(ADDR_EVENTS1)
    case.stop_bank(start[5])
    return start[5] + TAIL


def main():
    parser = argparse.ArgumentParser(description='Generate the Goulburn-FMT bench cases')
    parser.add_argument('--channels', type=int, default=16)
    parser.add_argument('--epochs-per-second', type=int, default=model.EPOCHS_PER_SECOND)
    parser.add_argument('--clk-ns', type=float, default=None, help='clk period of the bench (default 120 MHz)')
    parser.add_argument('--held', action='store_true', help='accesses due in an APB reset wait for its release')
    parser.add_argument('--resync-edges', action='store_true',
                        help='add edges that resync on either side of the half second to pps_displaced')
    parser.add_argument('--out', default=str(Path(__file__).resolve().parent.parent / 'tests' / 'cases'))
    parser.add_argument('--only', nargs='*', default=None)
    parser.add_argument('--check', action='store_true', help='read the files back and check them with the model')
    args = parser.parse_args()
    figures = dict(epochs_per_second=args.epochs_per_second, held=args.held,
                   pclk=model.PCLK if args.clk_ns is None else model.APB_PERIOD_NS / args.clk_ns)
    failed = False
    for name in args.only or RUNS + list(SIZED_RUNS):
        begin = time.time()
        channels = SIZED_RUNS.get(name, args.channels)
        case = Case(name, channels, figures, args.resync_edges)
        try:
            length = globals()[f'run_{name}'](case)
            result, pins = finish(case, length, args.out)
        except model.ModelRefusal as refusal:
            print(f'{name}: model refused: {refusal}')
            failed = True
            continue
        folder = Path(args.out) / name
        sizes = ' '.join(f'{file}={(folder / file).stat().st_size // 1024}k'
                         for file in ('pins.txt', 'ops.txt', 'frames.txt'))
        kinds = ''.join('M' if frame.kind == 'must' else 'm' for frame in result.frames)
        print(f'{name}: {length} cycles, frames {kinds}, {sizes}, {time.time() - begin:.1f} s')
        if args.check:
            faults, _ = model.check_case(folder, channels, **figures)
            for fault in faults:
                print(f'{name}: {fault}')
            failed |= bool(faults)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
