#!/usr/bin/env python3
"""Writes the testbench cases of Hyrax-CHEST into tests/cases/."""

import argparse
import os
import pathlib
import random
import sys
import zlib

from chest_model import APB_SPAN, LAST_ABANDON, REPLAY_MARGIN, TONES, Burst, Chest, ModelError
from stimulus import Transmitter, burst_tones

ROOT = pathlib.Path(__file__).resolve().parent.parent

START_SPACING = 5000
FIRST_IDLE = 2000
SETTLE = 2 * REPLAY_MARGIN
EVENT_SPACING = 50
RESET_SPACING = 200
GAP_GUARD = 100
DRAIN = 6000
STRAY_MARGIN = 64

WRITE, READ, CORE_RESET, APB_RESET, BOTH_RESETS = 1, 2, 3, 4, 5

ID, CTRL, STATUS, BURSTS, REPLAY_COUNT, GRID = 0x000, 0x004, 0x008, 0x00C, 0x010, 0x014
AREA_ID, AREA_CTRL, SF_MASK, STATE, POWER, NOISE, SNAPSHOT, SYMBOLS = range(0, 0x20, 4)


def area_register(area, offset):
    return 0x100 * (area + 1) + offset


def spec(symbol, **options):
    return dict(symbol=symbol, **options)


class Case:
    def __init__(self, name, est_bits, area_ids, amplitude=4096.0, noise=40.0, edge_gain=None):
        self.name = name
        self.area_ids = list(area_ids)
        self.rng = random.Random(zlib.crc32(name.encode()))
        self.model = Chest(est_bits)
        self.amplitude = amplitude
        self.noise = noise
        self.edge_gain = edge_gain
        self.levels = (1.0, 0.8, 0.9, 0.7)
        self.modulations = ("qpsk", "16qam", "qpsk", "16qam")
        self.air = [self._transmitter(area, area_id) for area, area_id in enumerate(area_ids)]
        self.bursts = []
        self.tones = []
        self.events = []
        self.queue = []
        self.last_end = None
        self.last_length = 0
        self.cycles = 0

    def _transmitter(self, area, area_id):
        return Transmitter(self.rng, area_id, self.levels[area], self.modulations[area],
                           edge_gain=self.edge_gain)

    def on_air(self, area, area_id):
        self.air[area] = self._transmitter(area, area_id)

    # register traffic

    def write(self, address, data, offset=None):
        self.queue.append((WRITE, address, data, offset))

    def read(self, address, offset=None):
        self.queue.append((READ, address, 0, offset))

    def reset(self, kind, offset=None):
        self.queue.append((kind, 0, 0, offset))

    def configure(self, enables=(1, 1, 1, 1), masks=(0x3FF,) * 4):
        for area in range(4):
            self.write(area_register(area, AREA_ID), self.area_ids[area])
            self.write(area_register(area, AREA_CTRL), enables[area])
            self.write(area_register(area, SF_MASK), masks[area])
        self.write(CTRL, 1)

    def read_status(self, clear=True):
        self.read(STATUS)
        if clear:
            self.write(STATUS, 0x1F)
            self.read(STATUS)

    def read_counters(self):
        for address in (BURSTS, REPLAY_COUNT, GRID):
            self.read(address)

    # software reads SNAPSHOT before and after POWER and NOISE, so that a
    # failing case names a lost or extra snapshot first
    def read_snapshots(self, counted=False):
        offsets = (SNAPSHOT, POWER, NOISE, SNAPSHOT, SYMBOLS) if counted else (POWER, NOISE, SNAPSHOT, SYMBOLS)
        for area in range(4):
            for offset in offsets:
                self.read(area_register(area, offset))

    def read_state(self):
        for area in range(4):
            self.read(area_register(area, STATE))

    def read_all(self):
        for address in (ID, CTRL, STATUS, BURSTS, REPLAY_COUNT, GRID, 0x018, 0x0FC, 0x500, 0xFFC):
            self.read(address)
        for area in range(4):
            for offset in range(0, 0x24, 4):
                self.read(area_register(area, offset))

    # event placement

    def _encode_event(self, kind, burst, tone, offset, address=0, mask=0, data=0):
        if burst > 0xFFF or tone > 0xFFF or offset > 0xFFFF:
            raise ModelError(f"event of burst {burst} does not fit its fields")
        return (kind << 124 | burst << 112 | tone << 100 | offset << 84 | address << 64
                | mask << 32 | data)

    def _flush(self, sop):
        index = len(self.bursts)
        if self.last_end is None:
            base = 0
            time = SETTLE
        elif sop is None:
            base = self.last_end
            time = base + DRAIN
        else:
            base = self.last_end
            time = base + SETTLE
        model = self.model

        # an offset may place the first event inside the settling time
        for number, (kind, address, data, offset) in enumerate(self.queue):
            if offset is not None:
                time = base + offset if number == 0 else max(time, base + offset)
            if kind == READ:
                while model.replay is not None:
                    later = model.replay.clash(time, APB_SPAN)
                    if later is None:
                        break
                    time = later
            if sop is not None and time + APB_SPAN > sop - GAP_GUARD:
                raise ModelError(f"{self.name}: events before burst {index} do not fit their gap")

            mask = 0
            if kind == WRITE:
                model.apb_write(time, address, data)
            elif kind == READ:
                data, mask = model.apb_read(time, address)
            elif kind in (CORE_RESET, BOTH_RESETS):
                model.core_reset(time)
            self.events.append(self._encode_event(kind, index, 0xFFF, time - base, address, mask, data))
            self.cycles = max(self.cycles, time + APB_SPAN)
            time += RESET_SPACING if kind >= CORE_RESET else EVENT_SPACING
        self.queue = []

    # bursts

    def burst(self, symbol, subframe, length=TONES, idle=None, mbsfn=True, reset=None, write=None):
        if idle is None:
            idle = FIRST_IDLE if self.last_end is None else START_SPACING - self.last_length
        sop = idle if self.last_end is None else self.last_end + idle + 1
        self._flush(sop)
        index = len(self.bursts)
        if idle > 0xFFFF or length > 0xFFFF:
            raise ModelError(f"burst {index} does not fit its fields")

        tones = burst_tones(self.air, subframe, symbol, mbsfn, length, index, self.amplitude,
                            self.noise, self.rng)
        self.bursts.append(idle | length << 16 | symbol << 32 | subframe << 36 | int(mbsfn) << 40)
        self.tones.extend(tones)
        self.model.sop(sop, Burst(symbol, subframe, mbsfn, tones))
        end = sop + length - 1

        # a write inside the burst, which takes effect before the burst ends
        if write is not None:
            tone, address, data = write
            if not 0 <= tone <= length - APB_SPAN:
                raise ModelError(f"write at tone {tone} of burst {index} does not end inside it")
            self.model.apb_write(sop + tone, address, data)
            self.events.append(self._encode_event(WRITE, index, tone, 0, address, 0, data))

        if reset is not None:
            kind, tone = reset
            if not 16 <= tone <= length - STRAY_MARGIN:
                raise ModelError(f"reset at tone {tone} of burst {index} leaves the stray flag open")
            self.events.append(self._encode_event(kind, index, tone, 0))
            if kind in (CORE_RESET, BOTH_RESETS):
                self.model.core_reset(sop + tone, remaining=length - tone)
            else:
                self.model.end(end, length)
        else:
            self.model.end(end, length)
        self.last_end = end
        self.last_length = length
        self.cycles = max(self.cycles, end)

    def subframe(self, subframe, symbols=range(12), mbsfn=True, after=None):
        for item in symbols:
            options = dict(item) if isinstance(item, dict) else dict(symbol=item)
            symbol = options.pop("symbol")
            self.burst(symbol, subframe, mbsfn=mbsfn, **options)
            if after and symbol in after:
                after.pop(symbol)()

    # output

    def finish(self):
        self._flush(None)
        self.model.finish()
        self.cycles = max(self.cycles, self.last_end + DRAIN)
        outputs = self.model.outputs
        for area, words in enumerate(outputs):
            previous = None
            for word, sop, cut, replay, symbol in words:
                if cut and previous is not None and previous is not replay:
                    raise ModelError(f"{self.name}: area {area} has two cut replays back to back")
                previous = replay if cut else None
            if words and words[-1][2]:
                raise ModelError(f"{self.name}: area {area} ends on a cut replay")
        return [[word | symbol << 48 | int(sop) << 52 | int(cut) << 53
                 for word, sop, cut, replay, symbol in words] for words in outputs]

    # the derivative's reads of ID and of areas 2 and 3
    def derivative_events(self):
        events = []
        for event in self.events:
            if event >> 124 == READ:
                address = (event >> 64) & 0xFFF
                data, mask = Chest.derivative_read(address, event & 0xFFFFFFFF, (event >> 32) & 0xFFFFFFFF)
                event = event >> 64 << 64 | mask << 32 | data
            events.append(event)
        return events

    def save(self, folder, command):
        areas = self.finish()
        folder.mkdir(parents=True, exist_ok=True)
        counts = [len(self.bursts), len(self.tones)] + [len(words) for words in areas]
        counts += [len(self.events), 0]
        files = {
            "counts.hex": (counts, 8),
            "bursts.hex": (self.bursts, 16),
            "tones.hex": (self.tones, 16),
            "events.hex": (self.events, 32),
            "events_chest2a.hex": (self.derivative_events(), 32),
        }
        for area, words in enumerate(areas):
            files[f"area{area}.hex"] = (words, 16)
        for name, (values, digits) in files.items():
            text = "".join(f"{value:0{digits}x}\n" for value in values)
            (folder / name).write_text(text)
        (folder / "README").write_text(
            f"Generated by model/make_cases.py ({command}), do not edit.\n")
        size = sum((folder / name).stat().st_size for name in files)
        return counts, size


# cases

def case_workload(est_bits):
    case = Case("workload", est_bits, (1, 77, 158, 255))
    case.write(ID, 0)
    case.write(area_register(0, STATE), 0xFFFFFFFF)
    case.write(0x500, 0xFFFFFFFF)
    case.configure()
    for subframe in (1, 2, 3):
        case.subframe(subframe)
        case.read_snapshots()
        case.read_counters()
    case.read_all()
    return case


def case_order(est_bits):
    case = Case("order", est_bits, (12, 34, 56, 78))
    case.configure()

    # pilot 6 cut short by the sop of data symbol 7
    case.subframe(1, [0, 1, 2, 3, 4, 5, spec(6, length=1000), spec(7, idle=0), 8, 9, 13, 10, 11])
    case.read_status()

    # symbol 4 missing, its slot still holds the previous subframe's symbol
    case.subframe(2, [0, 1, 2, 3, 5, 6, 7, 8, 1, 9, 10, 11])
    case.read_status()
    case.read_counters()

    case.subframe(4, [0, 1, 2, 3], mbsfn=False)

    # data before its pilot, a data symbol inside replay A, pilot 6 again
    case.subframe(6, [0, 1, 3, 2, 3, 4, 5, 6, spec(7, idle=1799), 8, 9, 6, 10, 11])
    case.read_status()
    case.read_counters()

    case.subframe(7)
    case.read_all()
    return case


def case_length(est_bits):
    case = Case("length", est_bits, (200, 3, 99, 140))
    case.configure()

    case.subframe(1, [0, 1, 2, 3, 4, 5, spec(6, length=700), 7, 8, 9, 10, 11])
    case.read_status()
    case.read_snapshots()

    case.subframe(2, [0, 1, 2, spec(3, length=900), 4, spec(5, length=1700), 6, 7, 8, 9,
                      spec(10, length=1700), 11])
    case.read_status()
    case.read_snapshots()
    case.read_counters()

    case.subframe(3)
    case.subframe(6)
    case.read_all()
    return case


def case_config(est_bits):
    case = Case("config", est_bits, (5, 60, 130, 250))
    case.configure()

    def first_change():
        case.write(area_register(1, AREA_ID), 61)
        case.write(area_register(2, AREA_CTRL), 0)
        case.write(area_register(3, SF_MASK), 0x3FF & ~(1 << 7))
        case.read_state()

    def second_change():
        case.write(area_register(0, AREA_ID), 9)
        case.write(area_register(2, AREA_CTRL), 1)
        case.write(area_register(3, SF_MASK), 0x3FF)
        case.read_state()

    case.subframe(6, after={2: first_change})
    case.read_state()
    case.read_snapshots()

    case.on_air(1, 61)
    case.subframe(7, after={0: case.read_state, 2: second_change})
    case.read_snapshots()

    case.on_air(0, 9)
    case.subframe(8, after={0: case.read_state})
    case.read_all()
    return case


def case_edges(est_bits):
    case = Case("edges", est_bits, (0, 128, 200, 255), amplitude=2200.0, edge_gain=3.5)
    case.configure()
    case.subframe(1)
    case.read_snapshots()
    case.subframe(6)
    case.read_all()
    return case


def case_abandon(est_bits):
    case = Case("abandon", est_bits, (21, 42, 84, 168))
    case.configure()

    # pilot 10 inside replay A, writing the bank that A reads
    case.subframe(1, [0, 1, 2, 3, 4, 5, 6, spec(10, idle=1799), 11])
    case.read_status()
    case.read_counters()

    # symbol 11 inside the last symbol of replay B
    case.subframe(2, [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, spec(11, idle=2999)])
    case.read_status()

    # replay C cut by the next subframe
    case.subframe(3)
    case.subframe(6, [spec(0, idle=599)] + list(range(1, 12)))
    case.read_status()
    case.read_all()
    return case


def case_back_to_back(est_bits):
    case = Case("back_to_back", est_bits, (33, 66, 99, 132))
    case.configure()

    # pilot 6 in the cycle after the last tone of a good pilot 2
    case.subframe(1, [0, 1, 2, spec(6, idle=0), 7, 8, 9, 10, 11])
    case.read_status()
    case.read_snapshots()
    case.read_counters()

    # a long pilot 2 ended by the sop of pilot 6
    case.subframe(2, [0, 1, spec(2, length=1300), spec(6, idle=0), 7, 8, 9, 10, 11])
    case.read_status()
    case.read_snapshots()
    case.read_counters()

    # pilot 10 right after pilot 6, and symbol 11 right after pilot 10
    case.subframe(3, [0, 1, 2, 6, spec(10, idle=0), spec(11, idle=0)])
    case.read_status()
    case.read_snapshots()
    case.read_counters()

    # pilot 6 ended by a short pilot 2 of the next subframe, whose frame
    # snapshot records subframe 4
    case.subframe(4, [0, 1, 2, 6])
    case.subframe(5, [spec(2, idle=0, length=10), 6, 7, 8, 9, 10, 11],
                  after={2: case.read_snapshots})
    case.read_status()
    case.read_snapshots()
    case.read_counters()

    # a long pilot 6 ended by a pilot 10 of three tones, whose end still
    # takes the snapshot
    case.subframe(6, [0, 1, 2, spec(6, length=1300), spec(10, idle=0, length=3), 11])
    case.read_status()
    case.read_snapshots()
    case.read_counters()

    case.subframe(7)
    case.read_all()
    return case


def case_ends_short(est_bits):
    case = Case("ends_short", est_bits, (17, 51, 85, 119))
    case.configure()

    # pilot 10 of three tones right after a good pilot 6
    case.subframe(1, [2, 6, spec(10, idle=0, length=3)])
    case.read_snapshots(counted=True)
    case.read_counters()

    # pilot 6 of one tone right after a good pilot 2, then a good pilot 10
    case.subframe(2, [2, spec(6, idle=0, length=1)])
    case.read_snapshots(counted=True)
    case.subframe(2, [10])
    case.read_snapshots(counted=True)

    # pilot 10 of nine tones right after a good pilot 2
    case.subframe(3, [2, spec(10, idle=0, length=9)])
    case.read_status()
    case.read_snapshots(counted=True)
    case.read_counters()

    # pilot 10 of the next subframe, six tones long, right after a good pilot 6
    case.subframe(4, [2, 6])
    case.subframe(5, [spec(10, idle=0, length=6)])
    case.read_snapshots(counted=True)
    case.read_counters()

    # pilots whose sums pass 2^26 in each burst, so that every commit also
    # carries into the top part of the sums
    normal = case.amplitude
    case.amplitude = 7000.0
    case.subframe(6, [2, 6, 10])
    case.amplitude = normal
    case.subframe(6, [11])
    case.read_all()
    return case


def case_ends_three(est_bits):
    case = Case("ends_three", est_bits, (3, 96, 160, 224))
    case.configure()

    # three single-tone pilots, ending in three cycles in a row
    case.subframe(1, [spec(2, length=1), spec(6, idle=0, length=1), spec(10, idle=0, length=1)])
    case.read_snapshots(counted=True)

    # a good pilot 2, then two single-tone pilots
    case.subframe(2, [2, spec(6, idle=0, length=1), spec(10, idle=0, length=1)])
    case.read_snapshots(counted=True)
    case.read_counters()

    # good pilots 2 and 6 with a single-tone pilot 10 right behind, then
    # single-tone pilots 2 and 6 of the next subframe, one idle cycle apart
    case.subframe(3, [2, 6, spec(10, idle=0, length=1)])
    case.subframe(4, [spec(2, idle=1, length=1), spec(6, idle=1, length=1), 10])
    case.read_status()
    case.read_snapshots(counted=True)
    case.read_counters()

    # a good pilot 6, then the single-tone pilots 10 of its subframe and of
    # the next, ending in the two cycles after it
    case.subframe(5, [2, 6, spec(10, idle=0, length=1)])
    case.subframe(6, [spec(10, idle=0, length=1)])
    case.read_snapshots(counted=True)
    case.read_counters()

    case.subframe(7, [2, 6, 10, 11])
    case.read_all()
    return case


def case_ends_frame(est_bits):
    case = Case("ends_frame", est_bits, (9, 18, 27, 36))
    case.configure()

    # good pilot 10, then single-tone pilots 2, 6 and 10 of the next subframe
    case.subframe(1, [2, 6, 10])
    case.subframe(2, [spec(2, idle=0, length=1), spec(6, idle=0, length=1),
                      spec(10, idle=0, length=1)])
    case.read_snapshots(counted=True)
    case.read_counters()

    # good pilot 6, then pilots 2 and 10 of the next subframe, one tone each
    case.subframe(3, [2, 6])
    case.subframe(4, [spec(2, idle=0, length=1), spec(10, idle=0, length=1)])
    case.read_snapshots(counted=True)

    # with e the first cycle after the good pilot 6, pilot 10 of its
    # subframe ends in e + 2, and those of the next three subframes, each
    # the only burst of its subframe, in e + 3, e + 14 and e + 15
    case.subframe(5, [2, 6, spec(10, idle=0, length=2)])
    case.subframe(6, [spec(10, idle=0, length=1)])
    case.subframe(7, [spec(10, idle=10, length=1)])
    case.subframe(8, [spec(10, idle=0, length=1)])
    case.read_status()
    case.read_snapshots(counted=True)
    case.read_counters()

    # the next subframe's first burst in e + 14 and e + 15 after a good pilot 2
    case.subframe(9, [2])
    case.subframe(0, [spec(10, idle=14, length=1)])
    case.read_snapshots(counted=True)
    case.subframe(1, [2])
    case.subframe(2, [spec(10, idle=15, length=1)])
    case.read_snapshots(counted=True)

    case.subframe(3, [2, 6, 10, 11])
    case.read_all()
    return case


def case_ends_read(est_bits):
    case = Case("ends_read", est_bits, (11, 22, 44, 88))
    case.configure()

    # A good pilot 10 with the single-tone pilot 10 of the next subframe
    # right behind it commits 15 cycles after its last tone, and both
    # snapshots follow 4 and 5 cycles later. A read samples the registers 6
    # to 8 cycles after it starts, with the phase of pclk, which the idle
    # cycles before each good pilot move. The first read after each pair of
    # subframes, in another area each time, falls on or beside these steps.
    first_reads = [(SYMBOLS, 7), (SNAPSHOT, 7), (SYMBOLS, 8), (SNAPSHOT, 11), (SNAPSHOT, 12),
                   (SNAPSHOT, 13), (POWER, 11), (NOISE, 11), (POWER, 12), (NOISE, 12),
                   (POWER, 13), (NOISE, 13)]
    for step, (offset, start) in enumerate(first_reads):
        area = step % 4
        case.subframe(2 * step % 10, [spec(10, idle=START_SPACING - 1 + step)])
        case.subframe((2 * step + 1) % 10, [spec(10, idle=0, length=1)])
        case.read(area_register(area, offset), offset=start)
        case.read(area_register(area, SNAPSHOT))
        case.read_snapshots(counted=True)
    case.read_status()
    case.read_counters()

    case.subframe(6, [2, 6, 10, 11])
    case.read_all()
    return case


def case_disable_commit(est_bits):
    case = Case("disable_commit", est_bits, (13, 26, 39, 52))
    case.configure()

    def disable(area):
        return lambda: case.write(area_register(area, AREA_CTRL), 0)

    # read while the area is still disabled, then move the disable on
    def swap(on, off):
        def change():
            case.read_snapshots(counted=True)
            case.write(area_register(on, AREA_CTRL), 1)
            case.write(area_register(off, AREA_CTRL), 0)
        return change

    # area 1 disabled by the frame in the cycle after a good pilot 6
    case.subframe(1, [2, 6], after={2: disable(1)})
    case.subframe(2, [spec(2, idle=0), 6, 10], after={2: swap(1, 2)})

    # area 2 disabled by a frame 6 cycles after that good pilot 10, and
    # area 3 by one 13 cycles after a good pilot 6, both inside the commit
    case.subframe(3, [spec(2, idle=5), 6], after={2: swap(2, 3)})
    case.subframe(4, [spec(10, idle=12)])
    case.read_snapshots(counted=True)
    case.read_state()
    case.read_counters()

    # area 0 disabled long after its last good pilot, so that the frame's
    # snapshot rests on the totals alone
    case.write(area_register(3, AREA_CTRL), 1)
    case.subframe(5, [2], after={2: disable(0)})
    case.subframe(6, [2, 6, 10])
    case.read_snapshots(counted=True)
    case.read_state()

    case.write(area_register(0, AREA_CTRL), 1)
    case.subframe(7, [2, 6, 10, 11])
    case.read_all()
    return case


def case_disable_burst(est_bits):
    case = Case("disable_burst", est_bits, (14, 28, 42, 56))
    case.configure()

    # intake disabled in the middle of a good pilot 6, which completes and
    # makes replay A due, and the next burst is dropped
    case.subframe(1, [2, 3, 4, 5, spec(6, write=(600, CTRL, 0)), 7])
    case.read(CTRL)
    case.read_status()
    case.read_counters()
    case.read_snapshots(counted=True)

    # enabled again in the middle of a pilot 2 whose sop came while it was clear
    case.subframe(2, [spec(2, write=(600, CTRL, 1)), 3, 6, 7, 8, 9, 10, 11])
    case.read(CTRL)
    case.read_status()
    case.read_counters()
    case.read_snapshots(counted=True)

    # disabled in the middle of symbol 11, whose replay is still sent, and
    # every burst of the next subframe is dropped
    case.subframe(3, [2, 6, 10, spec(11, write=(300, CTRL, 0))])
    case.read_status()
    case.read_counters()
    case.subframe(4, [2, 6, 10])
    case.read_status()
    case.read_counters()
    case.read_snapshots(counted=True)

    case.write(CTRL, 1)
    case.subframe(5, [2, 6, 10, 11])
    case.read_all()
    return case


def case_off(est_bits):
    case = Case("off", est_bits, (19, 38, 57, 76))
    case.read(STATUS)

    # a pilot while the intake is disabled, then the other flags' clear and
    # the clear of off alone
    case.burst(2, 1)
    case.read(STATUS)
    case.read_counters()
    case.write(STATUS, 0x1F)
    case.read(STATUS)
    case.write(STATUS, 0x20)
    case.read(STATUS)

    # a data symbol of a subframe that is not MBSFN and a symbol 0, both while
    # disabled, then an APB reset, which leaves the flag, and a core reset
    case.burst(3, 1, mbsfn=False)
    case.read(STATUS)
    case.write(STATUS, 0x20)
    case.burst(0, 2)
    case.read(STATUS)
    case.read_counters()
    case.reset(APB_RESET)
    case.read(STATUS)
    case.reset(CORE_RESET)
    case.read(STATUS)
    case.read(BURSTS)

    # drops while enabled: symbols 0 and 1, a subframe that is not MBSFN, data
    # without its pilot, symbol 13 and a short pilot, none of which sets off
    case.configure()
    case.subframe(3, [0, 1, 2])
    case.read(STATUS)
    case.read_counters()
    case.subframe(4, [2, 3], mbsfn=False)
    case.read(STATUS)
    case.subframe(5, [3, 13, 2, spec(6, length=700), 7])
    case.read(STATUS)
    case.read_counters()
    case.write(STATUS, 0x1F)

    # disabled inside a pilot, which completes without the flag, so that only
    # the next burst sets it
    case.subframe(6, [2, spec(6, write=(600, CTRL, 0))])
    case.read(STATUS)
    case.burst(7, 6)
    case.read(STATUS)
    case.read_counters()
    case.write(STATUS, 0x3F)
    case.write(CTRL, 1)
    case.subframe(7, [2, 3, 4, 5, 6])
    case.read_all()
    return case


# An fft_sop in each of the last two cycles of a replay's window, which are
# the two cycles after the last tone read on chest2a, abandons the replay on
# both products. The abandoning burst is the next subframe's symbol 0.
def trail_case(name, est_bits, area_ids, symbols):
    case = Case(name, est_bits, area_ids)
    case.configure()
    count = 1 if symbols[-1] == 11 else 3
    last = TONES * count + LAST_ABANDON - 1
    for subframe, idle in ((1, last - 1), (2, last)):
        case.subframe(subframe, symbols)
        case.subframe(subframe + 1, [spec(0, idle=idle)])
        case.read_status()
        case.read_counters()
        case.read_snapshots()
    case.subframe(3, range(1, 12))
    case.read_all()
    return case


def reset_case(name, kind, est_bits):
    case = Case(name, est_bits, (7, 70, 170, 240))
    case.configure()
    case.subframe(1)

    def during_replay():
        case.reset(kind, offset=1800)
        case.read(CTRL)
        case.read(BURSTS)
        case.read_state()
        case.configure()

    case.subframe(2, after={6: during_replay})
    case.read_status()
    case.read_counters()

    case.subframe(3, [0, 1, 2, 3, 4, 5, spec(6, reset=(kind, 600))])
    case.read(CTRL)
    case.read_status()
    case.read_state()
    case.configure()
    case.subframe(3, [7, 8, 9, 10, 11])
    case.read_status()
    case.read_counters()

    case.subframe(6)
    case.read_all()
    return case


CASES = {
    "workload": case_workload,
    "order": case_order,
    "length": case_length,
    "config": case_config,
    "edges": case_edges,
    "abandon": case_abandon,
    "back_to_back": case_back_to_back,
    "ends_short": case_ends_short,
    "ends_three": case_ends_three,
    "ends_frame": case_ends_frame,
    "ends_read": case_ends_read,
    "disable_commit": case_disable_commit,
    "disable_burst": case_disable_burst,
    "off": case_off,
    "trail_three": lambda est_bits: trail_case("trail_three", est_bits, (23, 46, 92, 184), [2, 3, 4, 5, 6]),
    "trail_one": lambda est_bits: trail_case("trail_one", est_bits, (29, 58, 116, 232), [10, 11]),
    "reset_core": lambda est_bits: reset_case("reset_core", CORE_RESET, est_bits),
    "reset_apb": lambda est_bits: reset_case("reset_apb", APB_RESET, est_bits),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", help="case names, all cases by default")
    parser.add_argument("--est-bits", type=int, default=int(os.environ.get("EST_BITS", "10")))
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()

    names = args.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    total = 0
    print(f"{'case':<12}{'bursts':>8}{'cycles':>9}{'tones':>9}"
          f"{'area0':>8}{'area1':>8}{'area2':>8}{'area3':>8}{'events':>8}{'bytes':>10}")
    for name in names:
        command = f"python3 model/make_cases.py --est-bits {args.est_bits} {name}"
        try:
            case = CASES[name](args.est_bits)
            counts, size = case.save(args.out / name, command)
        except ModelError as error:
            print(f"error: {name}: {error}", file=sys.stderr)
            return 1
        total += size
        print(f"{name:<12}{counts[0]:>8}{case.cycles:>9}{counts[1]:>9}"
              + "".join(f"{count:>8}" for count in counts[2:6]) + f"{counts[6]:>8}{size:>10}")
    print(f"total {total} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
