#!/usr/bin/env python3
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import goulburn_fmt_model as model  # noqa: E402
from goulburn_fmt_model import (  # noqa: E402
    ADDR_CTRL, ADDR_EPOCH_LOAD, ADDR_EVENTS0, ADDR_EVENTS1, ADDR_SEC_LOAD, ADDR_STATUS, CTRL_ENABLE,
    CTRL_TIME_LOAD, FLAG_DROPPED, FLAG_MISSING, FLAG_RESYNC, FLAG_TIME_LOADED, ModelRefusal, Operation, Pins,
)

failures = []


def check(name, condition, detail=''):
    print(f'{"ok  " if condition else "FAIL"} {name}{": " + detail if detail and not condition else ""}')
    if not condition:
        failures.append(name)


def stream(length, pulses, ready=None, seed=7):
    # 16 channels, a beat in every cycle, phases 0 and 8 from cycle 0
    rng = random.Random(seed)
    phase = [8 * (k % 2) for k in range(length)]
    pps = [0] * length
    for rise in pulses:
        for k in range(rise, rise + 20):
            pps[k] = 1
    ready = ready or [1] * length
    return Pins([1] * length, phase, [rng.getrandbits(64) for _ in range(length)],
                [1] * length, list(phase), [rng.getrandbits(64) for _ in range(length)], pps, ready)


def start_ops(seconds=None, epoch=None):
    ops = [Operation(0, 'RST_CORE', length=40), Operation(0, 'RST_APB', length=10)]
    control = CTRL_ENABLE
    if seconds is not None:
        ops += [Operation(60, 'WRITE', ADDR_SEC_LOAD, seconds), Operation(100, 'WRITE', ADDR_EPOCH_LOAD, epoch)]
        control |= CTRL_TIME_LOAD
    ops.append(Operation(140, 'WRITE', ADDR_CTRL, control))
    return ops


def header(frame):
    return [(frame.beats[index // 2] >> (32 * (index % 2))) & 0xFFFFFFFF for index in range(8)]


# CODES AND PACKING
samples = [0, -1, 31, 32, -32, -33, 127, -128]
codes = [model.CODES[32][value & 0xFF] for value in samples]
check('codes at threshold 32', codes == [0b00, 0b10, 0b00, 0b01, 0b11, 0b11, 0b01, 0b11], str(codes))
check('threshold 0 makes zero high', model.CODES[0][0] == 0b01)
check('threshold 129 makes -128 low', model.CODES[129][0x80] == 0b10 and model.CODES[128][0x80] == 0b11)
word = model.pack_beat(bytes(codes) + bytes(24), 0)
check('earliest sample in bits 1:0', word == 0xDF48, f'{word:x}')
word = model.pack_beat(bytes(16) + bytes([0b01]) + bytes(15), 0)
check('word 2k+1 in bits 63:32', word == 1 << 32, f'{word:x}')

# HEADER
beats = model.header_beats(16, 0x12345678, 74999, 5, 0xCAFEF00D, FLAG_MISSING | FLAG_TIME_LOADED, 0x103, 0x0BADBEEF)
check('header beats', beats == [0x000124F7_12345678, 0xCAFEF00D_00000005, 0x00000311_01101920,
                                0x00000000_0BADBEEF], ' '.join(f'{beat:016x}' for beat in beats))
beats = model.header_beats(12, 0, 0, 0, 0, 0, 0, 0)
check('header word 4 at 12 channels', beats[2] == 0x010C12E0, f'{beats[2]:x}')

# S+1 ON A RESYNC
# Time 74999 of second S is loaded and the first edge at 300 starts it, so the wrap frame starts at 1900.
seconds = 0x7FFFFFFF
# Early, epoch 74999 is abandoned. Late, it is sent and the wrap counts a missing second.
loaded = (0, [seconds, 74999, 0, 0, 0x01101920, FLAG_TIME_LOADED, 0, 0])
for name, rise, sequence, flags, before in (('one bank frame early', 1898, 1, FLAG_RESYNC, []),
                                            ('one bank frame late', 1902, 2, FLAG_MISSING | FLAG_RESYNC, [loaded])):
    pins = stream(rise + 1600 + 1200, [300, rise])
    result = model.GoulburnFmtModel(16, scenarios=0).run(pins, start_ops(seconds, 74999))
    frames = [(frame.sequence, header(frame)) for frame in result.frames]
    expected = before + [(sequence, [seconds + 1, 0, sequence, 0, 0x01101920, flags, 0, 0])]
    check(f'edge {name} gives S+1', frames == expected, str(frames))

# DROP
# Ready is low until 3400, so buffer 0 still drains when epoch 2 starts at 3500, and buffer 1 is filling.
length = 300 + 4 * 1600 + 1200
ready = [0] * 3400 + [1] * (length - 3400)
ops = start_ops() + [Operation(3600, 'READ', ADDR_EVENTS0)]
result = model.GoulburnFmtModel(16, scenarios=0).run(stream(length, [300], ready), ops)
frames = [(frame.sequence, header(frame)[5] & 0xFF) for frame in result.frames]
check('epoch 2 dropped', frames == [(0, 0), (1, 0), (3, FLAG_DROPPED)], str(frames))
check('drop counted', result.ops[-1].expect == 1, f'{result.ops[-1].expect:x}')

# UNCERTAIN DROP
# Releasing ready near 2700 lets buffer 0 go FREE within a few cycles of the epoch start at 3500,
# earlier it is kept and later dropped.
outcomes = []
for release in range(2600, 2820, 20):
    ready = [0] * release + [1] * (length - release)
    try:
        result = model.GoulburnFmtModel(16, scenarios=0).run(stream(length, [300], ready), start_ops())
        outcomes.append('kept' if result.frames[2].sequence == 2 else 'dropped')
    except ModelRefusal:
        outcomes.append('refused')
check('uncertain drop refused', outcomes[0] == 'kept' and outcomes[-1] == 'dropped' and 'refused' in outcomes,
      ' '.join(outcomes))

# STOP WINDOW
# ENABLE is cleared at 900 while the bank pauses, and the phase-0 beat at 924 stops the block. The old lock
# holds through a beat at phase 4 and until its next frame start at 1300, and both beats are faults.
rng = random.Random(9)
length = 1600
beats = dict([(k, 8 * (k % 2)) for k in range(16, 896)] + [(924, 0), (1100, 4)]
             + [(k, 12 - 8 * (k % 2)) for k in range(1300, 1400)])
valid = [int(k in beats) for k in range(length)]
phase = [beats.get(k, 0) for k in range(length)]
pps = [int(300 <= k < 320) for k in range(length)]
pins = Pins(valid, phase, [rng.getrandbits(64) for _ in range(length)], list(valid), list(phase),
            [rng.getrandbits(64) for _ in range(length)], pps, [1] * length)
ops = start_ops() + [Operation(900, 'WRITE', ADDR_CTRL, 0), Operation(960, 'READ', ADDR_STATUS),
                     Operation(1000, 'WRITE', ADDR_CTRL, CTRL_ENABLE), Operation(1040, 'READ', ADDR_EVENTS1),
                     Operation(1140, 'READ', ADDR_STATUS), Operation(1180, 'READ', ADDR_EVENTS1),
                     Operation(1440, 'READ', ADDR_STATUS), Operation(1480, 'READ', ADDR_EVENTS1)]
result = model.GoulburnFmtModel(16, scenarios=0).run(pins, ops)
reads = [op.expect for op in result.ops if op.kind == 'READ']
check('LOCKED held after the stop, faults in the window', reads == [0x200, 0, 0x208, 0x10000, 0x208, 0x20000],
      ' '.join(f'{value:x}' for value in reads))
events = [item[:3] if item[1] == 'lock' else item[:2] for item in result.timeline
          if item[1] in ('disable', 'unlock', 'lock')]
check('old lock cleared at its next frame start, new lock after it',
      [item[1] for item in events] == ['lock', 'disable', 'unlock', 'lock'] and events[-1] == (1301, 'lock', 4),
      str(events))

# APB TIMING
# A read of the sequence number across an epoch start depends on when the access lands.
ops = start_ops() + [Operation(1895, 'READ', model.ADDR_SEQUENCE)]
try:
    model.GoulburnFmtModel(16, scenarios=0).run(stream(4000, [300]), ops)
    check('read across an epoch start refused', False)
except ModelRefusal:
    check('read across an epoch start refused', True)

# 128 MHZ GRADE
# At 80,000 epochs a second a loaded 79,999 is sent as it is, and so is 80,000 or more as 79,999. With no
# edge at the wrap, the next frame is epoch 0 of S+1 with the missing flag.
grade = dict(scenarios=0, epochs_per_second=80000)
pins = stream(300 + 2 * 1600 + 1200, [300])
for load in (79999, 80000):
    result = model.GoulburnFmtModel(16, **grade).run(pins, start_ops(seconds, load))
    frames = [(frame.sequence, header(frame)[:2], header(frame)[5] & 0x1F) for frame in result.frames]
    expected = [(0, [seconds, 79999], FLAG_TIME_LOADED), (1, [seconds + 1, 0], FLAG_MISSING)]
    check(f'load {load} wraps after 79999 at 80,000 epochs', frames == expected, str(frames))

# An edge at 1000 abandons the loaded epoch, and the second steps from 40,000 on.
pins = stream(1000 + 1600 + 1200, [300, 1000])
for load, step in ((39999, 0), (40000, 1), (37500, 0)):
    result = model.GoulburnFmtModel(16, **grade).run(pins, start_ops(seconds, load))
    frames = [(frame.sequence, header(frame)[:2], header(frame)[5] & 0x1F) for frame in result.frames]
    expected = [(1, [seconds + step, 0], FLAG_RESYNC)]
    check(f'resync in epoch {load} at 80,000 epochs gives S+{step}', frames == expected, str(frames))
result = model.GoulburnFmtModel(16, scenarios=0).run(pins, start_ops(seconds, 37500))
frames = [(frame.sequence, header(frame)[:2]) for frame in result.frames]
check('resync in epoch 37500 at 75,000 epochs gives S+1', frames == [(1, [seconds + 1, 0])], str(frames))
try:
    model.GoulburnFmtModel(16, epochs_per_second=90000)
    check('90,000 epochs refused, a count would pass 26 bits', False)
except ValueError:
    check('90,000 epochs refused, a count would pass 26 bits', True)

print(f'{len(failures)} failed' if failures else 'model self-test passed')
sys.exit(1 if failures else 0)
