#!/usr/bin/env python3
import argparse
import dataclasses
import random
import sys
from collections import deque
from pathlib import Path

# SIZES
LANES = 8
FRAMES_PER_EPOCH = 800
EPOCHS_PER_SECOND = 75000      # the base grade, at 120 MHz
HEADER_BEATS = 4
CHANNEL_BEATS = 25
FORMAT_VERSION = 1
FIFO_DEPTH = 8
THRESH_RESET = 0x20
COUNT_MASK = (1 << 26) - 1
WORD_MASK = 0xFFFFFFFF

# HEADER FLAGS
FLAG_MISSING = 0x01
FLAG_RESYNC = 0x02
FLAG_DROPPED = 0x04
FLAG_BAD_BEAT = 0x08
FLAG_TIME_LOADED = 0x10
CARRIED_FLAGS = FLAG_MISSING | FLAG_RESYNC | FLAG_DROPPED

# STATUS BITS
STATUS_MISSING = 0x001
STATUS_RESYNC = 0x002
STATUS_DROP = 0x004
STATUS_BAD_BEAT = 0x008
STATUS_STICKY = 0x00F

# REGISTER MAP
ADDR_ID = 0x000
ADDR_CTRL = 0x004
ADDR_STATUS = 0x008
ADDR_STATION = 0x00C
ADDR_USER = 0x010
ADDR_SEC_LOAD = 0x014
ADDR_EPOCH_LOAD = 0x018
ADDR_SECONDS = 0x01C
ADDR_EPOCH = 0x020
ADDR_SEQUENCE = 0x024
ADDR_EVENTS0 = 0x028
ADDR_EVENTS1 = 0x02C
ADDR_COUNT_SECOND = 0x030
ADDR_THRESH_A = 0x100
ADDR_THRESH_B = 0x180
ADDR_COUNT_A = 0x200
ADDR_COUNT_B = 0x280

CTRL_ENABLE = 0x1
CTRL_COMMIT = 0x2
CTRL_TIME_LOAD = 0x4

# TIMING OF THE MODEL
# The model runs on the pin cycle k of the beats. An epoch decision for a bank
# frame whose channel 0 sample is on the pins in line k is made at clk edge
# k + 3, so register effects are placed on the same axis three edges early.
DECISION_DELAY = 3
FILL_LAG = 24               # last sample on the pins to buffer FULL
READ_LATENCY = 4            # issue (r0) to the FIFO (r4)
DROP_MARGIN = 20            # epoch start against a drained buffer going FREE
SAMPLE_GUARD = 12           # register sampled by the core against a write
MUST_MARGIN = 40            # last beat of a must frame before a core reset
END_MARGIN = 50             # last beat of a frame before the end of the run
APB_PERIOD_NS = 20.0
PCLK = 2.4                  # apb_pclk period in clk cycles at 120 MHz

# APB access in clk cycles from its setup phase: the core access and apb_pready
APB_EFFECT_MIN = 3
APB_EFFECT_MAX = 18
APB_END_MIN = 12
APB_END_MAX = 27
APB_WINDOW_PAD = 2
APB_CORE_SEES_RELEASE = 10  # the APB side still sees the core reset this long
BENCH_TIMEOUT = 300         # the bench allows 400 cycles from CYCLE to the end

WRITE_KINDS = ('WRITE', 'WRITE_ERR', 'WRITE_ANY')
RESET_KINDS = ('RST_CORE', 'RST_APB')


class ModelRefusal(Exception):
    pass


@dataclasses.dataclass
class Operation:
    cycle: int
    kind: str
    addr: int = 0
    data: int = 0
    expect: int = 0
    mask: int = WORD_MASK
    length: int = 0
    tolerant: bool = False
    comment: str = ''


@dataclasses.dataclass
class Frame:
    sequence: int
    kind: str
    beats: list


@dataclasses.dataclass
class Pins:
    valid_a: list
    phase_a: list
    data_a: list
    valid_b: list
    phase_b: list
    data_b: list
    pps: list
    ready: list

    def __len__(self):
        return len(self.pps)


@dataclasses.dataclass
class Result:
    frames: list
    ops: list
    timeline: list
    figures: dict


def code_table():
    table = []
    for threshold in range(256):
        row = bytearray(256)
        for byte in range(256):
            value = byte - 256 if byte & 0x80 else byte
            sign = 2 if value < 0 else 0
            row[byte] = sign | (1 if abs(value) >= threshold else 0)
        table.append(bytes(row))
    return table


CODES = code_table()


def pack_beat(codes, start):
    beat = 0
    for index in range(32):
        beat |= codes[start + index] << (2 * index)
    return beat


def header_beats(channels, seconds, number, sequence, station, flags, sets, user):
    length = 32 + 400 * channels
    words = [
        seconds & WORD_MASK,
        number & 0x1FFFF,
        sequence & WORD_MASK,
        station & WORD_MASK,
        length | (channels << 16) | (FORMAT_VERSION << 24),
        (flags & 0x1F) | ((sets & 0xFF) << 8),
        user & WORD_MASK,
        0,
    ]
    return [words[2 * k] | (words[2 * k + 1] << 32) for k in range(HEADER_BEATS)]


# APB TIMING WINDOWS
# The bench runs the accesses one after another on an asynchronous apb_pclk, so the
# model knows each access only to a window of core cycles. Every access is given
# a window here, and the model is run with accesses early, late and at random
# points in their windows. A result that differs between the runs is refused.

@dataclasses.dataclass
class Access:
    index: int
    op: Operation
    effect_lo: int
    effect_hi: int
    certain_error: bool
    racing: bool
    in_reset: list


# The upper bounds of an access hold apb_pclk cycles, so they grow with the
# apb_pclk period in clk cycles. With held set, an access due while an APB
# reset is armed or asserted starts at the first apb_pclk edge after the
# release, as the bench starts it. The base's vectors were made without it,
# so they take such an access as started when it was due.
def plan_accesses(ops, pclk=PCLK, held=False):
    core_resets = [(op.cycle, op.length) for op in ops if op.kind == 'RST_CORE']
    apb_resets = [(op.cycle, op.length) for op in ops if op.kind == 'RST_APB']
    scale = pclk / PCLK
    accesses = []
    end_lo = end_hi = -1e9
    for index, op in enumerate(ops):
        if op.kind in RESET_KINDS:
            continue
        start_lo = max(op.cycle, end_lo + pclk)
        start_hi = max(op.cycle, end_hi + pclk) + pclk
        for cycle, length in apb_resets if held else ():
            if start_hi >= cycle and start_lo <= cycle + pclk * (length + 1):
                if cycle <= start_lo <= cycle + pclk * length:
                    start_lo = cycle + pclk * (length + 1)
                start_hi = max(start_hi, cycle + pclk * (length + 2))
        effect_lo = start_lo + APB_EFFECT_MIN
        effect_hi = start_hi + APB_EFFECT_MAX * scale
        this_end_lo = start_lo + APB_END_MIN
        this_end_hi = start_hi + APB_END_MAX * scale
        certain_error = False
        racing = False
        in_reset = []
        for cycle, length in core_resets:
            if this_end_hi < cycle - 1 or start_lo > cycle + length + APB_CORE_SEES_RELEASE * scale:
                continue
            # An access already started when the core reset asserts completes before it or fails. One that
            # an APB reset holds back may start after it instead.
            after = start_hi > cycle if held else start_lo > cycle
            last = cycle + length + DECISION_DELAY if after else float('inf')
            in_reset.append((cycle - DECISION_DELAY - 1, last))
            if start_lo >= cycle + 1 and start_hi <= cycle + length:
                certain_error = True
                this_end_lo = start_lo + 2
            else:
                racing = True
        for cycle, length in apb_resets:
            release = cycle + pclk * (length + 1)
            if this_end_hi < cycle - 1 or start_lo > release:
                continue
            racing = True
            effect_hi = max(effect_hi, release + APB_EFFECT_MAX * scale)
            this_end_hi = max(this_end_hi, release + APB_END_MAX * scale)
        if this_end_hi - op.cycle > BENCH_TIMEOUT:
            raise ModelRefusal(f'{op.kind} at {op.cycle} may end {this_end_hi - op.cycle:.0f} cycles after its '
                               'cycle, too close to the bench time-out')
        if certain_error and racing:
            certain_error = False
        end_lo, end_hi = this_end_lo, this_end_hi
        lo = int(effect_lo) - DECISION_DELAY - APB_WINDOW_PAD
        hi = int(effect_hi + 0.999) - DECISION_DELAY + APB_WINDOW_PAD
        accesses.append(Access(index, op, lo, hi, certain_error, racing, in_reset))
    for access in accesses:
        kind = access.op.kind
        where = f'{kind} {access.op.addr:03x} at {access.op.cycle}'
        if kind in ('READ', 'WRITE') and (access.racing or access.certain_error):
            raise ModelRefusal(f'{where} meets a reset: use an _OK, _ANY or _ERR form')
    return accesses


def schedule(accesses, policy, rng):
    chosen = {}
    previous = -1e9
    for access in accesses:
        lo = max(access.effect_lo, int(previous) + 5)
        hi = max(access.effect_hi, lo)
        if policy == 'early':
            time, error = lo, False
        elif policy == 'late':
            time, error = hi, False
        else:
            time, error = rng.randint(lo, hi), access.racing and rng.random() < 0.5
        if access.certain_error or any(first <= time <= last for first, last in access.in_reset):
            error = True
        chosen[access.index] = (time, error)
        previous = time
    return chosen


# CORE DOMAIN

class Epoch:
    def __init__(self, number, seconds, sequence, start):
        self.number = number
        self.seconds = seconds
        self.sequence = sequence
        self.start = start
        self.flags = 0
        self.sets = 0
        self.kept = False
        self.buffer = None
        self.abandoned = False
        self.complete = None
        self.codes = None
        self.thresholds = None
        self.bad = False
        self.header = None
        self.data = None
        self.first_transfer = None
        self.last_transfer = None


class Registers:
    def __init__(self, channels):
        self.channels = channels
        self.enable = False
        self.commit = False
        self.time_load = False
        self.station = 0
        self.user = 0
        self.sec_load = 0
        self.epoch_load = 0
        self.seconds = 0
        self.epoch = 0
        self.sequence = 0
        self.status = 0
        self.drops = 0
        self.resyncs = 0
        self.missing = 0
        self.faults = 0
        self.count_second = 0
        self.thresholds = [[THRESH_RESET] * channels, [THRESH_RESET] * channels]
        self.snapshots = [[0] * channels, [0] * channels]
        self.changed = {}
        self.sampled = {}

    def note_change(self, key, time):
        sample = self.sampled.get(key)
        if sample is not None and time - sample <= SAMPLE_GUARD:
            raise ModelRefusal(f'{key} written at {time}, {time - sample} cycles after the core sampled it')
        self.changed[key] = time

    def sample(self, key, time):
        change = self.changed.get(key)
        if change is not None and time - change <= SAMPLE_GUARD:
            raise ModelRefusal(f'{key} sampled at {time}, {time - change} cycles after a write')
        self.sampled[key] = time


FREE, FILLING, FULL, DRAINING = 'FREE', 'FILLING', 'FULL', 'DRAINING'


class OutputPath:
    def __init__(self):
        self.credits = FIFO_DEPTH
        self.credit_return = 0
        self.flight = deque()
        self.fifo = deque()
        self.main = None
        self.skid = None
        self.slice_ready = True
        self.draining = None
        self.next_beat = 0

    def step(self, edge, ready):
        transferred = None
        incoming = self.fifo.popleft() if self.fifo and self.slice_ready else None
        if self.main is not None and ready:
            transferred = self.main
            self.main = None
        if self.main is None:
            if self.skid is not None:
                self.main, self.skid = self.skid, incoming
            else:
                self.main = incoming
        elif incoming is not None:
            self.skid = incoming
        self.slice_ready = self.skid is None
        self.credits += self.credit_return
        self.credit_return = 1 if incoming is not None else 0
        while self.flight and self.flight[0][0] <= edge:
            self.fifo.append(self.flight.popleft()[1])
        return transferred

    def issue(self, edge, total):
        if self.draining is None or self.credits == 0:
            return None
        beat = (self.draining, self.next_beat)
        self.flight.append((edge + READ_LATENCY, beat))
        self.credits -= 1
        self.next_beat += 1
        if self.next_beat == total:
            self.draining = None
            self.next_beat = 0
        return beat


class CoreRun:
    def __init__(self, channels, pins, ops, chosen, epochs_per_second):
        self.channels = channels
        self.epochs_per_second = epochs_per_second
        self.pins = pins
        self.ops = ops
        self.chosen = chosen
        self.frame_beats = HEADER_BEATS + 2 * channels * CHANNEL_BEATS
        self.reads = {}
        self.timeline = []
        self.kept = []
        self.resets = []
        self.last_header_words = {}
        self.reset_core()

    def reset_core(self):
        channels = self.channels
        self.regs = Registers(channels)
        self.counts = [[0] * channels, [0] * channels]
        self.committed = [[THRESH_RESET] * channels, [THRESH_RESET] * channels]
        self.sets = 0
        self.locked = False
        self.stopping = False
        self.expected = 0
        self.running = False
        self.epoch = None
        self.position = 0
        self.frame_epoch = None
        self.pending_edge = None
        self.pending_flags = 0
        self.next_sequence = 0
        self.pps_previous = 0
        self.buffers = [FREE, FREE]
        self.decisions = []
        self.freed = [None, None]
        self.full_events = []
        self.full_queue = deque()
        self.output = OutputPath()
        self.events = 0

    # APB ACCESS

    def access(self, op, time):
        regs = self.regs
        channels = self.channels
        addr = op.addr & 0xFFC
        write = op.kind in WRITE_KINDS
        data = op.data & WORD_MASK
        fixed = {
            ADDR_ID: lambda: channels | (FORMAT_VERSION << 8),
            ADDR_CTRL: lambda: int(regs.enable) | (int(regs.commit) << 1) | (int(regs.time_load) << 2),
            ADDR_STATUS: lambda: (regs.status | (int(self.running) << 8) | (int(self.locked) << 9)
                                  | (int(regs.commit) << 10) | (int(regs.time_load) << 11)),
            ADDR_STATION: lambda: regs.station,
            ADDR_USER: lambda: regs.user,
            ADDR_SEC_LOAD: lambda: regs.sec_load,
            ADDR_EPOCH_LOAD: lambda: regs.epoch_load,
            ADDR_SECONDS: lambda: regs.seconds,
            ADDR_EPOCH: lambda: regs.epoch,
            ADDR_SEQUENCE: lambda: regs.sequence,
            ADDR_EVENTS0: lambda: (regs.drops & 0xFFFF) | ((regs.resyncs & 0xFFFF) << 16),
            ADDR_EVENTS1: lambda: (regs.missing & 0xFFFF) | ((regs.faults & 0xFFFF) << 16),
            ADDR_COUNT_SECOND: lambda: regs.count_second,
        }
        block, channel = addr & 0xF80, (addr & 0x7F) >> 2
        if addr in fixed:
            value = fixed[addr]()
        elif block in (ADDR_THRESH_A, ADDR_THRESH_B, ADDR_COUNT_A, ADDR_COUNT_B) and channel < channels:
            stream = 0 if block in (ADDR_THRESH_A, ADDR_COUNT_A) else 1
            if block in (ADDR_THRESH_A, ADDR_THRESH_B):
                value = regs.thresholds[stream][channel]
            else:
                value = regs.snapshots[stream][channel]
        else:
            return 'error'
        if not write:
            return value
        if addr == ADDR_CTRL:
            regs.enable = bool(data & CTRL_ENABLE)
            regs.commit = regs.commit or bool(data & CTRL_COMMIT)
            regs.time_load = regs.time_load or bool(data & CTRL_TIME_LOAD)
        elif addr == ADDR_STATUS:
            regs.status &= ~(data & STATUS_STICKY & ~self.events)
        elif addr in (ADDR_STATION, ADDR_USER, ADDR_SEC_LOAD, ADDR_EPOCH_LOAD):
            name = {ADDR_STATION: 'station', ADDR_USER: 'user', ADDR_SEC_LOAD: 'sec_load',
                    ADDR_EPOCH_LOAD: 'epoch_load'}[addr]
            value = data & (0x1FFFF if addr == ADDR_EPOCH_LOAD else WORD_MASK)
            if value != getattr(regs, name):
                regs.note_change(name, time)
            setattr(regs, name, value)
        elif block in (ADDR_THRESH_A, ADDR_THRESH_B):
            stream = 0 if block == ADDR_THRESH_A else 1
            value = data & 0xFF
            if value != regs.thresholds[stream][channel]:
                regs.note_change(('threshold', stream, channel), time)
            regs.thresholds[stream][channel] = value
        return 0

    # EPOCH CONTROL

    def event(self, bit):
        self.regs.status |= bit
        self.events |= bit

    def snapshot(self):
        regs = self.regs
        regs.count_second = regs.seconds
        for stream in (0, 1):
            regs.snapshots[stream] = [count & COUNT_MASK for count in self.counts[stream]]
            self.counts[stream] = [0] * self.channels

    def abandon(self, epoch, k, cause):
        epoch.abandoned = True
        self.timeline.append((k, 'abandon', epoch.sequence, cause))
        if epoch.kept:
            if cause == 'disable' and epoch.flags & FLAG_RESYNC:
                raise ModelRefusal(f'ENABLE cleared at {k} abandons a resync epoch: the specification passes '
                                   'only its missing and dropped flags on')
            self.buffers[epoch.buffer] = FREE
            self.pending_flags |= epoch.flags & CARRIED_FLAGS

    def check_drop_margin(self, k, free):
        if not free:
            self.decisions.append(k)
            return
        if len(free) == 1:
            freed = self.freed[free[0]]
            if freed is not None and k - freed <= DROP_MARGIN:
                raise ModelRefusal(f'epoch start at {k} is {k - freed} cycles after buffer {free[0]} '
                                   'was drained: the drop decision is uncertain')

    def buffer_drained(self, buffer, k):
        self.freed[buffer] = k
        for decision in self.decisions:
            if 0 <= k - decision <= DROP_MARGIN:
                raise ModelRefusal(f'epoch start at {decision} is dropped {k - decision} cycles before buffer '
                                   f'{buffer} is drained: the drop decision is uncertain')

    def start_epoch(self, k, number, seconds, own, cause):
        regs = self.regs
        loaded = False
        if regs.time_load:
            regs.sample('sec_load', k)
            regs.sample('epoch_load', k)
            number = min(regs.epoch_load, self.epochs_per_second - 1)
            seconds = regs.sec_load
            regs.time_load = False
            loaded = True
        if regs.commit:
            regs.commit = False
            self.sets = (self.sets + 1) & 0xFFFF
            for stream in (0, 1):
                for channel in range(self.channels):
                    regs.sample(('threshold', stream, channel), k)
                self.committed[stream] = list(regs.thresholds[stream])
        epoch = Epoch(number, seconds & WORD_MASK, self.next_sequence, k)
        self.next_sequence = (self.next_sequence + 1) & WORD_MASK
        epoch.sets = self.sets
        epoch.thresholds = [list(self.committed[0]), list(self.committed[1])]
        flags = self.pending_flags | own | (FLAG_TIME_LOADED if loaded else 0)
        free = [buffer for buffer in (0, 1) if self.buffers[buffer] == FREE]
        self.check_drop_margin(k, free)
        if free:
            epoch.kept = True
            epoch.buffer = free[0]
            epoch.flags = flags
            epoch.codes = [[bytearray(FRAMES_PER_EPOCH) for _ in range(self.channels)] for _ in (0, 1)]
            self.buffers[epoch.buffer] = FILLING
            self.pending_flags = 0
        else:
            epoch.flags = flags
            self.pending_flags = (flags & CARRIED_FLAGS) | FLAG_DROPPED
            regs.drops += 1
            self.event(STATUS_DROP)
        before = regs.seconds
        regs.seconds = epoch.seconds
        regs.epoch = number
        regs.sequence = epoch.sequence
        if number == 0:
            self.snapshot()
            regs.count_second = before
        self.running = True
        self.epoch = epoch
        self.position = 0
        self.timeline.append((k, 'start', epoch.sequence, number, epoch.seconds, epoch.kept, cause, flags))
        return epoch

    def disable(self, k):
        if not self.running:
            raise ModelRefusal(f'ENABLE cleared at {k} before the first epoch: the specification does not say '
                               'whether the level counts end a second there')
        if self.position + 1 < FRAMES_PER_EPOCH:
            self.abandon(self.epoch, k, 'disable')
        self.snapshot()
        self.running = False
        self.epoch = None
        self.stopping = True
        self.pending_edge = None
        self.frame_epoch = None
        self.timeline.append((k, 'disable'))

    # The lock outlives the stop by one bank frame, whatever ENABLE does in
    # between, and the beats up to that frame start are judged against it.
    def unlock(self, k):
        self.locked = False
        self.stopping = False
        self.timeline.append((k, 'unlock'))

    def frame_start(self, k):
        if self.stopping:
            self.unlock(k)
            return False
        if not self.regs.enable:
            self.disable(k)
            return False
        edge = self.pending_edge is not None
        self.pending_edge = None
        if not self.running:
            self.frame_epoch = self.start_epoch(k, 0, self.regs.seconds, 0, 'first') if edge else None
            return True
        current = self.epoch
        position = self.position + 1
        if position < FRAMES_PER_EPOCH and not edge:
            self.position = position
            self.frame_epoch = current
            return True
        boundary = position == FRAMES_PER_EPOCH
        wrap = boundary and current.number == self.epochs_per_second - 1
        regs = self.regs
        if edge and wrap:
            self.frame_epoch = self.start_epoch(k, 0, current.seconds + 1, 0, 'wrap')
        elif edge:
            abandoned = current.number + 1 if boundary else current.number
            if not boundary:
                self.abandon(current, k, 'resync')
            step = 1 if abandoned >= self.epochs_per_second // 2 else 0
            regs.resyncs += 1
            self.event(STATUS_RESYNC)
            self.frame_epoch = self.start_epoch(k, 0, current.seconds + step, FLAG_RESYNC, 'resync')
        elif wrap:
            regs.missing += 1
            self.event(STATUS_MISSING)
            self.frame_epoch = self.start_epoch(k, 0, current.seconds + 1, FLAG_MISSING, 'missing')
        else:
            self.frame_epoch = self.start_epoch(k, current.number + 1, current.seconds, 0, 'next')
        return True

    def epoch_complete(self, epoch, k):
        epoch.complete = k
        if epoch.kept and not epoch.abandoned:
            self.full_events.append((k + FILL_LAG, epoch))
            self.kept.append(epoch)
            data = []
            for stream in (0, 1):
                for channel in range(self.channels):
                    codes = epoch.codes[stream][channel]
                    data.extend(pack_beat(codes, 32 * beat) for beat in range(CHANNEL_BEATS))
            epoch.data = data
            epoch.codes = None

    def beat(self, k):
        pins = self.pins
        valid_a, valid_b = pins.valid_a[k], pins.valid_b[k]
        if not (valid_a or valid_b):
            return
        channels = self.channels
        phase_a, phase_b = pins.phase_a[k], pins.phase_b[k]
        if not self.locked:
            if self.regs.enable and valid_a and valid_b and phase_a == phase_b and phase_a < channels:
                self.locked = True
                self.expected = phase_a
                self.timeline.append((k, 'lock', phase_a))
            else:
                return
        phase = self.expected
        bad = not (valid_a and valid_b and phase_a == phase and phase_b == phase)
        if bad:
            self.regs.faults += 1
            self.event(STATUS_BAD_BEAT)
        self.expected = (phase + LANES) % channels
        data_a, data_b = pins.data_a[k], pins.data_b[k]
        for lane in range(LANES):
            channel = (phase + lane) % channels
            if channel == 0 and not self.frame_start(k):
                return
            epoch = self.frame_epoch
            if epoch is None:
                continue
            if bad:
                epoch.bad = True
            else:
                thresholds = epoch.thresholds
                code_a = CODES[thresholds[0][channel]][(data_a >> (8 * lane)) & 0xFF]
                code_b = CODES[thresholds[1][channel]][(data_b >> (8 * lane)) & 0xFF]
                self.counts[0][channel] += code_a & 1
                self.counts[1][channel] += code_b & 1
                if epoch.codes is not None:
                    epoch.codes[0][channel][self.position] = code_a
                    epoch.codes[1][channel][self.position] = code_b
            if channel == channels - 1 and self.position == FRAMES_PER_EPOCH - 1:
                self.epoch_complete(epoch, k)

    def pps(self, k):
        level = self.pins.pps[k]
        edge = level and not self.pps_previous
        self.pps_previous = level
        if edge and self.regs.enable:
            if not self.locked:
                raise ModelRefusal(f'1PPS edge at {k} after ENABLE but before the lock')
            if self.stopping:
                raise ModelRefusal(f'1PPS edge at {k} after ENABLE but before the old lock has cleared')
            self.pending_edge = k
            self.timeline.append((k, 'edge'))

    # READ SIDE

    def output_step(self, k):
        edge = k + DECISION_DELAY
        ready_index = min(k + DECISION_DELAY - 1, len(self.pins) - 1)
        ready = self.pins.ready[ready_index] if edge <= len(self.pins) else 0
        while self.full_events and self.full_events[0][0] <= k:
            _, epoch = self.full_events.pop(0)
            self.buffers[epoch.buffer] = FULL
            self.full_queue.append(epoch)
        output = self.output
        transferred = output.step(edge, ready)
        if transferred is not None:
            epoch, index = transferred
            if index == 0:
                epoch.first_transfer = edge
            if index == self.frame_beats - 1:
                epoch.last_transfer = edge
        if output.draining is None and self.full_queue and output.next_beat == 0:
            epoch = self.full_queue.popleft()
            self.buffers[epoch.buffer] = DRAINING
            output.draining = epoch
            return
        issued = output.issue(edge, self.frame_beats)
        if issued is None:
            return
        epoch, index = issued
        regs = self.regs
        if index == 1:
            regs.sample('station', k)
            epoch.station = regs.station
        elif index == 3:
            regs.sample('user', k)
            epoch.header = header_beats(self.channels, epoch.seconds, epoch.number, epoch.sequence,
                                        epoch.station, epoch.flags | (FLAG_BAD_BEAT if epoch.bad else 0),
                                        epoch.sets, regs.user)
        if index == self.frame_beats - 1:
            self.buffers[epoch.buffer] = FREE
            self.buffer_drained(epoch.buffer, k)

    # MAIN LOOP

    def run(self):
        pins = self.pins
        total = len(pins)
        core_resets = {}
        for op in self.ops:
            if op.kind == 'RST_CORE':
                core_resets[op.cycle - 2] = op.cycle + op.length + 1
        effects = {}
        for index, (time, error) in self.chosen.items():
            effects.setdefault(time, []).append(index)
        reset_until = -1
        for k in range(total):
            if k in core_resets:
                self.resets.append(k + 2)
                self.last_header_words[k + 2] = (self.regs.station, self.regs.user)
                self.timeline.append((k + 2, 'core reset'))
                self.reset_core()
                reset_until = max(reset_until, core_resets[k])
            in_reset = k <= reset_until
            if not in_reset:
                self.output_step(k)
                self.pps(k)
                self.beat(k)
            # Accesses land after the cycle's beat, so that an epoch start takes a request
            # already pending and a W1C write leaves set a bit whose event came this cycle.
            for index in sorted(effects.get(k, ())):
                op = self.ops[index]
                if self.chosen[index][1] or in_reset:
                    self.reads[index] = 'error'
                else:
                    self.reads[index] = self.access(op, k)
            self.events = 0
        return self.collect(total)

    def collect(self, total):
        frames = []
        for epoch in self.kept:
            cut = [reset for reset in self.resets if reset > epoch.complete]
            if cut:
                reset_edge = cut[0] + 1
                must = epoch.last_transfer is not None and epoch.last_transfer < reset_edge - MUST_MARGIN
                if epoch.header is None:
                    # Never issued before the reset: the header takes the registers as they were then.
                    station, user = self.last_header_words[cut[0]]
                    epoch.header = header_beats(self.channels, epoch.seconds, epoch.number, epoch.sequence,
                                                station, epoch.flags | (FLAG_BAD_BEAT if epoch.bad else 0),
                                                epoch.sets, user)
            else:
                if epoch.last_transfer is None or epoch.last_transfer > total - END_MARGIN:
                    raise ModelRefusal(f'frame {epoch.sequence} (input complete at {epoch.complete}) is not '
                                       f'sent {END_MARGIN} cycles before the end of the run')
                must = True
            frames.append((epoch, 'must' if must else 'may'))
        return frames


class GoulburnFmtModel:
    def __init__(self, channels=16, scenarios=3, seed=1, epochs_per_second=EPOCHS_PER_SECOND, pclk=PCLK, held=False):
        if not 12 <= channels <= 16:
            raise ValueError('CHANNELS must be 12 to 16')
        # The epoch number has 17 bits and a level count 26.
        if not 2 <= epochs_per_second <= min(1 << 17, COUNT_MASK // FRAMES_PER_EPOCH):
            raise ValueError(f'{epochs_per_second} epochs a second do not fit the counters')
        self.channels = channels
        self.epochs_per_second = epochs_per_second
        self.pclk = pclk
        self.held = held
        self.scenarios = scenarios
        self.seed = seed

    def run(self, pins, ops):
        ops = sorted(ops, key=lambda op: op.cycle)
        accesses = plan_accesses(ops, self.pclk, self.held)
        rng = random.Random(self.seed)
        policies = ['early', 'late'] + ['random'] * self.scenarios
        outcomes = []
        for policy in policies:
            chosen = schedule(accesses, policy, rng)
            core = CoreRun(self.channels, pins, ops, chosen, self.epochs_per_second)
            frames = core.run()
            outcomes.append((policy, core, frames))
        return self.merge(pins, ops, accesses, outcomes)

    def merge(self, pins, ops, accesses, outcomes):
        reference_policy, reference, reference_frames = outcomes[0]

        def frame_list(frames):
            return [(epoch.sequence, tuple(epoch.header), tuple(epoch.data)) for epoch, _ in frames]

        expected = frame_list(reference_frames)
        kinds = [kind for _, kind in reference_frames]
        for policy, core, frames in outcomes[1:]:
            other = frame_list(frames)
            if other != expected:
                raise ModelRefusal(f'frames differ between APB timings ({reference_policy} and {policy}): '
                                   + describe_difference(expected, other))
            kinds = ['may' if 'may' in (a, b) else 'must' for a, b in zip(kinds, [kind for _, kind in frames])]
        resolved = []
        for op in ops:
            resolved.append(dataclasses.replace(op))
        for access in accesses:
            op = resolved[access.index]
            values = [core.reads[access.index] for _, core, _ in outcomes]
            where = f'{op.kind} {op.addr:03x} at {op.cycle}'
            if op.kind in ('READ', 'WRITE') and 'error' in values:
                raise ModelRefusal(f'{where} may see the core in reset')
            if op.kind in ('READ_ERR', 'WRITE_ERR'):
                if any(value != 'error' for value in values):
                    raise ModelRefusal(f'{where} may be served')
                continue
            if op.kind == 'WRITE' and any(value == 'error' for value in values):
                raise ModelRefusal(f'{where} may fail')
            # A tolerant read drops from its mask the bits that depend on APB timing.
            if op.kind in ('READ', 'READ_OK'):
                served = [value for value in values if value != 'error']
                if not served:
                    # Cut by the reset in every timing: a completed read can only hold a value that
                    # does not depend on the moment, so take it from a register file out of reset.
                    served = [CoreRun(self.channels, pins, [], {}, self.epochs_per_second).access(op, 0)]
                    if served[0] == 'error':
                        raise ModelRefusal(f'{where} has no value to expect')
                differ = 0
                for value in served[1:]:
                    differ |= value ^ served[0]
                if differ & op.mask:
                    if not op.tolerant:
                        raise ModelRefusal(f'{where} reads {served[0]:08x} or {served[1]:08x} depending on '
                                           'APB timing')
                    op.mask &= ~differ
                op.expect = served[0] & op.mask
        frames = [Frame(sequence, kind, list(header) + list(data))
                  for (sequence, header, data), kind in zip(expected, kinds)]
        figures = {}
        starts = [epoch.first_transfer for epoch, _ in reference_frames if epoch.first_transfer is not None]
        if len(starts) > 1:
            figures['frame_cycles'] = (starts[-1] - starts[0]) / (len(starts) - 1)
        figures['ready_pct'] = 100.0 * sum(pins.ready) / max(1, len(pins))
        timeline = sorted(reference.timeline, key=lambda item: item[0])
        for epoch, kind in reference_frames:
            timeline.append((epoch.first_transfer, 'frame', epoch.sequence, epoch.last_transfer, kind))
        return Result(frames, resolved, timeline, figures)


def describe_difference(first, second):
    if len(first) != len(second):
        return f'{len(first)} against {len(second)} frames'
    for (sequence, header, data), (other_sequence, other_header, other_data) in zip(first, second):
        if (sequence, header) != (other_sequence, other_header):
            return f'header of frame {sequence}'
        if data != other_data:
            beat = next(index for index, (a, b) in enumerate(zip(data, other_data)) if a != b)
            return f'data of frame {sequence}, beat {HEADER_BEATS + beat}'
    return 'frames'


# CASE FILES

GENERATED = '# generated by model/gen_cases.py, do not edit'


def content_lines(path):
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith('#'):
            yield line


def read_pins(path):
    columns = [[] for _ in range(8)]
    for line in content_lines(path):
        fields = line.split()
        if len(fields) != 8:
            raise ValueError(f'{path}: bad line "{line}"')
        values = [int(fields[0]), int(fields[1], 16), int(fields[2], 16), int(fields[3]),
                  int(fields[4], 16), int(fields[5], 16), int(fields[6]), int(fields[7])]
        for column, value in zip(columns, values):
            column.append(value)
    return Pins(*columns)


def write_pins(path, pins):
    lines = [GENERATED]
    for k in range(len(pins)):
        lines.append(f'{pins.valid_a[k]} {pins.phase_a[k]:x} {pins.data_a[k]:016x} '
                     f'{pins.valid_b[k]} {pins.phase_b[k]:x} {pins.data_b[k]:016x} '
                     f'{pins.pps[k]} {pins.ready[k]}')
    Path(path).write_text('\n'.join(lines) + '\n')


def format_op(op):
    if op.kind in RESET_KINDS:
        return f'{op.cycle} {op.kind} {op.length}'
    if op.kind in ('READ', 'READ_OK'):
        return f'{op.cycle} {op.kind} {op.addr:03x} {op.expect:08x} {op.mask:08x}'
    if op.kind in ('READ_ERR', 'READ_ANY'):
        return f'{op.cycle} {op.kind} {op.addr:03x}'
    return f'{op.cycle} {op.kind} {op.addr:03x} {op.data:08x}'


def parse_op(line):
    fields = line.split()
    cycle, kind = int(fields[0]), fields[1]
    if kind in RESET_KINDS:
        return Operation(cycle, kind, length=int(fields[2]))
    addr = int(fields[2], 16)
    if kind in ('READ', 'READ_OK'):
        return Operation(cycle, kind, addr, expect=int(fields[3], 16), mask=int(fields[4], 16))
    if kind in ('READ_ERR', 'READ_ANY'):
        return Operation(cycle, kind, addr)
    if kind in WRITE_KINDS:
        return Operation(cycle, kind, addr, data=int(fields[3], 16))
    raise ValueError(f'unknown operation "{line}"')


def write_ops(path, ops, notes=()):
    lines = [GENERATED]
    notes = sorted(notes)
    for op in ops:
        while notes and notes[0][0] < op.cycle:
            lines.append(f'# {notes.pop(0)[1]}')
        if op.comment:
            lines.append(f'# {op.comment}')
        lines.append(format_op(op))
    lines.extend(f'# {text}' for _, text in notes)
    Path(path).write_text('\n'.join(lines) + '\n')


def read_ops(path):
    return [parse_op(line) for line in content_lines(path)]


def write_frames(path, frames):
    lines = [GENERATED]
    for frame in frames:
        lines.append(f'FRAME {frame.sequence} {frame.kind}')
        last = len(frame.beats) - 1
        lines.extend(f'{int(index == last)} {beat:016x}' for index, beat in enumerate(frame.beats))
    Path(path).write_text('\n'.join(lines) + '\n')


def read_frames(path):
    frames = []
    for line in content_lines(path):
        fields = line.split()
        if fields[0] == 'FRAME':
            frames.append(Frame(int(fields[1]), fields[2], []))
        else:
            if not frames or len(fields) != 2:
                raise ValueError(f'{path}: bad line "{line}"')
            frames[-1].beats.append(int(fields[1], 16))
    return frames


def check_case(folder, channels, **figures):
    folder = Path(folder)
    pins = read_pins(folder / 'pins.txt')
    ops = read_ops(folder / 'ops.txt')
    frames = read_frames(folder / 'frames.txt')
    result = GoulburnFmtModel(channels, **figures).run(pins, ops)
    faults = []
    if len(result.frames) != len(frames):
        faults.append(f'{len(frames)} frames in the file, {len(result.frames)} from the model')
    for given, model in zip(frames, result.frames):
        if (given.sequence, given.kind, given.beats) != (model.sequence, model.kind, model.beats):
            faults.append(f'frame {given.sequence} differs')
    for given, model in zip(ops, result.ops):
        if given.kind in ('READ', 'READ_OK') and (given.expect & given.mask) != (model.expect & given.mask):
            faults.append(f'{format_op(given)}: the model reads {model.expect:08x} under mask {model.mask:08x}')
        if given.kind in ('READ', 'READ_OK') and given.mask & ~model.mask:
            faults.append(f'{format_op(given)}: bits {given.mask & ~model.mask:08x} are not certain')
    return faults, result


def main():
    parser = argparse.ArgumentParser(description='Goulburn-FMT reference model')
    parser.add_argument('cases', nargs='+', help='case folders to check (pins.txt, ops.txt, frames.txt)')
    parser.add_argument('--channels', type=int, default=16)
    parser.add_argument('--epochs-per-second', type=int, default=EPOCHS_PER_SECOND)
    parser.add_argument('--clk-ns', type=float, default=None, help='clk period of the bench (default 120 MHz)')
    parser.add_argument('--held', action='store_true', help='accesses due in an APB reset wait for its release')
    args = parser.parse_args()
    figures = dict(epochs_per_second=args.epochs_per_second, held=args.held,
                   pclk=PCLK if args.clk_ns is None else APB_PERIOD_NS / args.clk_ns)
    failed = 0
    for folder in args.cases:
        try:
            faults, result = check_case(folder, args.channels, **figures)
        except ModelRefusal as refusal:
            faults = [f'model refused: {refusal}']
        for fault in faults:
            print(f'{folder}: {fault}')
        print(f'{folder}: {"FAIL" if faults else "ok"}')
        failed += bool(faults)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
