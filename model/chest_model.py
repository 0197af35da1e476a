"""Bit-exact reference model of Hyrax-CHEST, evaluated burst by burst."""

import copy
import functools

TONES = 1200
PILOTS = 600
GOLD_OFFSET = 1600
PILOT_SYMBOLS = (2, 6, 10)
CHIP_ID = 0x43480002
STATUS_FLAGS = 0x3F

# the two-area derivative chest2a
DERIVATIVE_ID = 0x43482001
DERIVATIVE_AREAS = 2

# replay boundaries may move by this much either way
REPLAY_MARGIN = 64
APB_SPAN = 40

# With B the cycle of the last tone of the burst that made a replay of n
# symbols due, area a sends its first combined tone in cycle B + 35 + a, and
# an fft_sop abandons the replay up to cycle B + 1200 n + 27. The outputs are
# silent from 4 cycles after the abandoning fft_sop on.
FIRST_TONE = 35
LAST_ABANDON = 27
ABANDON_SILENCE = 4

# cycles from a good burst's end to its commit, its snapshot and the empty
# snapshots of later pilot-10 ends behind it
COMMIT_DELAY = 10
SNAPSHOT_DELAY = 14
LATER_DELAY = 15

LENGTH, ORDER, MISSING, ABANDON, STRAY, OFF = (1 << bit for bit in range(6))

OPENING_PILOT = {3: 2, 4: 2, 5: 2, 7: 6, 8: 6, 9: 6, 11: 10}
REPLAY_OF = {3: "A", 4: "A", 5: "A", 7: "B", 8: "B", 9: "B", 11: "C"}
SLOT_OF = {3: 0, 4: 1, 5: 2, 7: 0, 8: 1, 9: 2, 11: 0}
CLOSED_BY = {6: "A", 10: "B"}


class ReplayPlan:
    def __init__(self, symbols, weights, pilots, early, late):
        self.symbols = symbols
        self.weights = weights
        self.pilots = pilots
        self.early = early
        self.late = late


REPLAYS = {
    "A": ReplayPlan((3, 4, 5), (3, 2, 1), (2, 6), "even", "odd"),
    "B": ReplayPlan((7, 8, 9), (3, 2, 1), (6, 10), "odd", "even"),
    "C": ReplayPlan((11,), (0,), (None, 10), "even", "even"),
}


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def unpack_tone(word):
    return tuple(signed(word >> (16 * part), 16) for part in range(4))


def pack_tone(parts):
    word = 0
    for index, part in enumerate(parts):
        if not -32768 <= part <= 32767:
            raise ModelError(f"tone component {part} does not fit 16 bits")
        word |= (part & 0xFFFF) << (16 * index)
    return word


# gold sequence

@functools.lru_cache(maxsize=None)
def gold_sequence(c_init, length):
    total = GOLD_OFFSET + length
    x1 = [0] * (total + 31)
    x1[0] = 1
    x2 = [(c_init >> bit) & 1 for bit in range(31)] + [0] * total
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    return tuple(x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET] for n in range(length))


def pilot_c_init(area_id, subframe, symbol):
    slot = 2 * subframe + (0 if symbol == 2 else 1)
    first = {2: 2, 6: 0, 10: 4}[symbol]
    return (1 << 9) * (7 * (slot + 1) + first + 1) * (2 * area_id + 1) + area_id


@functools.lru_cache(maxsize=None)
def pilot_signs(area_id, subframe, symbol):
    bits = gold_sequence(pilot_c_init(area_id, subframe, symbol), 2 * PILOTS + 60)
    return tuple((1 - 2 * bits[2 * m + 60], 1 - 2 * bits[2 * m + 61]) for m in range(PILOTS))


def pilot_tone(symbol, m):
    return 2 * m + (1 if symbol == 6 else 0)


# pilot estimate

def estimate_pilots(tones, signs, symbol, est_bits):
    ls = []
    for m in range(PILOTS):
        y0i, y0q, y1i, y1q = unpack_tone(tones[pilot_tone(symbol, m)])
        si, sq = signs[m]
        value = (y0i * si + y0q * sq, y0q * si - y0i * sq,
                 y1i * si + y1q * sq, y1q * si - y1i * sq)
        if max(value) > 65535 or min(value) < -65536:
            raise ModelError("least-squares value does not fit 17 bits")
        ls.append(value)

    shift = 19 - est_bits
    half = 1 << (18 - est_bits)
    words = []
    power = 0
    noise = 0
    for m in range(PILOTS):
        before = ls[max(m - 1, 0)]
        here = ls[m]
        after = ls[min(m + 1, PILOTS - 1)]
        word = []
        for part in range(4):
            smooth = before[part] + 2 * here[part] + after[part]
            curve = 2 * here[part] - before[part] - after[part]
            word.append(saturate((smooth + half) >> shift, est_bits))
            power += (here[part] >> 6) ** 2
            noise += (curve >> 8) ** 2
        words.append(tuple(word))
    return words, power, noise


# equalizer

def grid_address(k, pattern):
    if pattern == "even":
        return min((k + 1) // 2, PILOTS - 1)
    return k // 2


def interpolate(words, pattern):
    result = []
    previous = words[grid_address(0, pattern)]
    for k in range(TONES):
        current = words[grid_address(k, pattern)]
        result.append(tuple(a + b for a, b in zip(current, previous)))
        previous = current
    return result


def combine(tones, early, late, weight, est_bits):
    shift = est_bits - 3
    gain_shift = 2 * est_bits - 19
    words = []
    for k in range(TONES):
        y0i, y0q, y1i, y1q = unpack_tone(tones[k])
        if weight:
            h = [saturate((weight * e + (4 - weight) * l + 4) >> 3, est_bits)
                 for e, l in zip(early[k], late[k])]
        else:
            h = [saturate((4 * l + 4) >> 3, est_bits) for l in late[k]]
        h0i, h0q, h1i, h1q = h
        z_i = h0i * y0i + h0q * y0q + h1i * y1i + h1q * y1q
        z_q = h0i * y0q - h0q * y0i + h1i * y1q - h1q * y1i
        gain = h0i * h0i + h0q * h0q + h1i * h1i + h1q * h1q
        out_i = saturate((z_i + (1 << (shift - 1))) >> shift, 16)
        out_q = saturate((z_q + (1 << (shift - 1))) >> shift, 16)
        out_gain = min(max((gain + (1 << (gain_shift - 1))) >> gain_shift, 0), 0xFFFF)
        words.append((out_i & 0xFFFF) | (out_q & 0xFFFF) << 16 | out_gain << 32)
    return words


class Commit:
    def __init__(self, end, power, noise, subframe, called):
        self.end = end
        self.power = power
        self.noise = noise
        self.subframe = subframe
        self.called = called
        self.later = 0
        self.later_subframe = None
        self.committed = False
        self.taken = False

    def times(self):
        return (self.end + COMMIT_DELAY, self.end + SNAPSHOT_DELAY, self.end + LATER_DELAY)

    def behind(self, time):
        return time <= self.end + SNAPSHOT_DELAY


class AreaEstimator:
    def __init__(self, est_bits):
        self.est_bits = est_bits
        self.grid = [None, None]
        self.grid_tag = [None, None]
        self.epoch = 0
        self.reset()

    def reset(self):
        # grid SRAM contents survive, their tags go stale with the epoch
        self.shadow_id = 0
        self.shadow_enable = 0
        self.shadow_mask = 0x3FF
        self.pending = 0
        self.area_id = 0
        self.enable = 0
        self.mask = 0x3FF
        self.subframe = 0
        self.power = 0
        self.noise = 0
        self.good = 0
        self.snap_power = 0
        self.snap_noise = 0
        self.snap_subframe = 0
        self.snap_good = 0
        self.snapshots = 0
        self.symbols = 0
        self.pilots_added = 0
        self.pilot = None
        self.committing = None
        self.epoch += 1

    # the commit and snapshots of a good burst that come before cycle time,
    # and with events also the empty snapshots of that cycle, which go
    # before an end or frame in it
    def settle(self, time, events=True):
        commit = self.committing
        if commit is None:
            return
        commit_time, snapshot_time, later_time = commit.times()
        if commit_time < time and not commit.committed:
            commit.committed = True
            self.power += commit.power
            self.noise += commit.noise
            self.good += 1
            self.pilots_added = (self.pilots_added + 1) & 0xFFFF
        if snapshot_time < time and not commit.taken:
            commit.taken = True
            if commit.called:
                self.snapshot(commit.subframe)
        if later_time < time or (events and later_time == time):
            for _ in range(commit.later):
                self.snapshot(commit.later_subframe)
            self.committing = None

    def behind(self, time):
        return self.committing is not None and self.committing.behind(time)

    def change_times(self):
        return self.committing.times() if self.committing is not None else ()

    def frame(self, time, subframe):
        self.settle(time)
        if self.behind(time):
            self.committing.called = True
        elif self.good:
            self.snapshot(self.subframe)
        if self.pending:
            self.area_id = self.shadow_id
            self.enable = self.shadow_enable
            self.mask = self.shadow_mask
            self.pending = 0
        self.subframe = subframe
        self.epoch += 1

    def snapshot(self, subframe):
        self.snap_power = min(self.power, 0xFFFFFFFF)
        self.snap_noise = min(self.noise, 0xFFFFFFFF)
        self.snap_subframe = subframe
        self.snap_good = self.good
        self.snapshots = (self.snapshots + 1) & 0xFFFF
        self.power = 0
        self.noise = 0
        self.good = 0

    def pilot_start(self, symbol, subframe, bank):
        self.pilot = (symbol, subframe, bank) if self.enable else None

    def pilot_end(self, time, tones, good):
        if self.pilot is None:
            return
        symbol, subframe, bank = self.pilot
        self.pilot = None
        self.settle(time)
        if good:
            signs = pilot_signs(self.area_id, subframe, symbol)
            words, power, noise = estimate_pilots(tones, signs, symbol, self.est_bits)
            self.grid[bank] = words
            self.grid_tag[bank] = (self.epoch, symbol)
            if self.committing is not None:
                raise ModelError(f"good pilot {symbol} ends at cycle {time} while another commits")
            self.committing = Commit(time, power, noise, subframe, symbol == 10)
            return
        self.grid[bank] = None
        self.grid_tag[bank] = None
        if symbol != 10:
            return

        # the first pilot-10 end behind a good burst calls for its snapshot,
        # and each one after it gives an empty snapshot of a later subframe
        if not self.behind(time):
            self.snapshot(subframe)
        elif not self.committing.called:
            self.committing.called = True
        else:
            self.committing.later += 1
            self.committing.later_subframe = subframe

    def sending(self):
        return self.enable and (self.mask >> self.subframe) & 1

    def replay(self, name, bank, keep, slots):
        plan = REPLAYS[name]
        if not self.enable or not any(keep):
            return [None] * len(keep)

        # a replay may only read the pilots it was built from
        early_pilot, late_pilot = plan.pilots
        if self.grid_tag[bank] != (self.epoch, late_pilot):
            raise ModelError(f"replay {name} reads bank {bank} holding {self.grid_tag[bank]}")
        if early_pilot is not None and self.grid_tag[1 - bank] != (self.epoch, early_pilot):
            raise ModelError(f"replay {name} reads bank {1 - bank} holding {self.grid_tag[1 - bank]}")

        if not self.sending():
            return [None] * len(keep)
        late = interpolate(self.grid[bank], plan.late)
        early = interpolate(self.grid[1 - bank], plan.early) if early_pilot is not None else None
        words = []
        for index, weight in enumerate(plan.weights):
            if keep[index]:
                words.append(combine(slots[index], early, late, weight, self.est_bits))
            else:
                words.append(None)
        return words

    def write(self, offset, data):
        if offset == 0x00:
            self.shadow_id = data & 0xFF
        elif offset == 0x04:
            self.shadow_enable = data & 1
        elif offset == 0x08:
            self.shadow_mask = data & 0x3FF
        else:
            return
        self.pending = 1

    # a read may sample in any cycle from start to end, so the bits that a
    # step in between changes are masked
    def read_window(self, offset, start, end, extra_symbols=0):
        self.settle(start, events=False)
        value = self.read(offset, extra_symbols)
        mask = 0xFFFFFFFF
        for time in self.change_times():
            if start < time + 1 <= end:
                later = copy.copy(self)
                later.committing = copy.copy(self.committing)
                later.settle(time + 1, events=False)
                mask &= ~(value ^ later.read(offset, extra_symbols))
        return value & mask, mask

    def read(self, offset, extra_symbols=0):
        if offset == 0x00:
            return self.shadow_id
        if offset == 0x04:
            return self.shadow_enable
        if offset == 0x08:
            return self.shadow_mask
        if offset == 0x0C:
            return self.pending | self.enable << 1 | self.area_id << 8 | self.mask << 16
        if offset == 0x10:
            return self.snap_power
        if offset == 0x14:
            return self.snap_noise
        if offset == 0x18:
            return self.snap_subframe | self.snap_good << 4 | self.snapshots << 16
        if offset == 0x1C:
            return ((self.symbols + extra_symbols) & 0xFFFF) | self.pilots_added << 16
        return 0


class Replay:
    def __init__(self, name, due, count, words):
        self.name = name
        self.due = due
        self.words = words
        self.count = count
        self.end = due + TONES * self.count + REPLAY_MARGIN

    def windows(self):
        # symbol j starts between due + 1200 j and due + 1200 j + 64
        return [(self.due + TONES * j - REPLAY_MARGIN, self.due + TONES * j + 2 * REPLAY_MARGIN)
                for j in range(self.count + 1)]

    def clash(self, time, span):
        for low, high in self.windows():
            if time < high and time + span > low:
                return high
        return None

    # the last two cycles in which an fft_sop still abandons the replay
    def at_last_abandon(self, time):
        last = self.due + TONES * self.count + LAST_ABANDON
        return last - 1 <= time <= last

    def started_symbols(self, time):
        return sum(1 for j in range(self.count) if self.due + TONES * j + 2 * REPLAY_MARGIN <= time)


class Burst:
    def __init__(self, symbol, subframe, mbsfn, tones):
        self.symbol = symbol
        self.subframe = subframe
        self.mbsfn = mbsfn
        self.tones = tones


class Chest:
    def __init__(self, est_bits):
        if not 10 <= est_bits <= 14:
            raise ModelError(f"EST_BITS {est_bits} outside 10 to 14")
        self.est_bits = est_bits
        self.areas = [AreaEstimator(est_bits) for _ in range(4)]
        self.slot_data = [[0] * TONES for _ in range(3)]
        self.outputs = [[] for _ in range(4)]
        self.reset()

    def reset(self):
        self.ctrl_enable = 0
        self.flags = 0
        self.bursts_started = 0
        self.bursts_dropped = 0
        self.replays_run = 0
        self.replays_abandoned = 0
        self.late_bank = 0
        self.last_pilot = 0
        self.pilot_good = set()
        self.slot_valid = [0, 0, 0]
        self.buffered = None
        self.subframe = 0
        self.first_burst = True
        self.replay = None
        self.open = None
        for area in self.areas:
            area.reset()

    # replay resolution

    def _settle(self, time, span=0, cut=False, reason=""):
        replay = self.replay
        if replay is None:
            return
        if reason == "burst" and replay.at_last_abandon(time):
            self._abandon_last(time)
            return
        if cut or span:
            if replay.clash(time, span) is not None:
                raise ModelError(f"{reason} at cycle {time} is within {REPLAY_MARGIN} cycles of a "
                                 f"boundary of replay {replay.name} due at cycle {replay.due}")
        if time >= replay.end + REPLAY_MARGIN:
            self._complete()
        elif cut:
            self._cut(time, reason == "burst")

    # silent is the first cycle in which no combined tone leaves
    def _emit(self, replay, cut, silent=None):
        symbols = REPLAYS[replay.name].symbols
        for index in range(len(self.areas)):
            for place, (symbol, symbol_words) in enumerate(zip(symbols, replay.words[index])):
                if symbol_words is None:
                    continue
                first = replay.due + FIRST_TONE + index + TONES * place
                for tone, word in enumerate(symbol_words):
                    if silent is not None and first + tone >= silent:
                        break
                    self.outputs[index].append((word, tone == 0, cut, replay, symbol))

    def _sent_symbols(self, replay, index, time=None):
        count = 0
        for j, symbol_words in enumerate(replay.words[index]):
            if symbol_words is not None and (time is None or j < replay.started_symbols(time)):
                count += 1
        return count

    def _clear_slots(self, replay):
        for slot in range(replay.count):
            self.slot_valid[slot] = 0
        self.buffered = None

    def _complete(self):
        replay = self.replay
        self.replay = None
        self._emit(replay, False)
        for index, area in enumerate(self.areas):
            area.symbols = (area.symbols + self._sent_symbols(replay, index)) & 0xFFFF
        self.replays_run = (self.replays_run + 1) & 0xFFFF
        self._clear_slots(replay)

    def _cut(self, time, by_burst):
        replay = self.replay
        self.replay = None
        self._emit(replay, True)
        for index, area in enumerate(self.areas):
            area.symbols = (area.symbols + self._sent_symbols(replay, index, time)) & 0xFFFF
        if by_burst:
            self.flags |= ABANDON
            self.replays_abandoned = (self.replays_abandoned + 1) & 0xFFFF
            self._clear_slots(replay)

    # an abandon in the last cycles of the window is known to the cycle, so
    # the tones sent before the silence are expected exactly
    def _abandon_last(self, time):
        replay = self.replay
        self.replay = None
        self._emit(replay, False, time + ABANDON_SILENCE)
        for index, area in enumerate(self.areas):
            area.symbols = (area.symbols + self._sent_symbols(replay, index)) & 0xFFFF
        self.flags |= ABANDON
        self.replays_abandoned = (self.replays_abandoned + 1) & 0xFFFF
        self._clear_slots(replay)

    def _discard(self, missing):
        if missing and any(self.slot_valid):
            self.flags |= MISSING
        self.slot_valid = [0, 0, 0]
        self.buffered = None

    def _make_due(self, name, time):
        plan = REPLAYS[name]
        keep = [self.slot_valid[slot] for slot in range(len(plan.symbols))]
        if not all(keep):
            self.flags |= MISSING
        slots = [self.slot_data[slot] for slot in range(len(plan.symbols))]
        words = [area.replay(name, self.late_bank, keep, slots) for area in self.areas]
        self.replay = Replay(name, time, len(keep), words)

    # intake

    def sop(self, time, burst):
        self._settle(time, cut=True, reason="burst")
        if self.open is not None:
            raise ModelError("a burst starts while another is open")
        self.bursts_started = (self.bursts_started + 1) & 0xFFFF
        symbol = burst.symbol
        state = {"burst": burst, "kind": "drop"}

        if self.first_burst or burst.subframe != self.subframe:
            self.first_burst = False
            self.subframe = burst.subframe
            self.last_pilot = 0
            self.pilot_good = set()
            self._discard(True)
            for area in self.areas:
                area.frame(time, burst.subframe)

        if not self.ctrl_enable:
            self.flags |= OFF
        elif not burst.mbsfn or symbol < 2:
            pass
        elif symbol >= 12:
            self.flags |= ORDER
        elif symbol in PILOT_SYMBOLS:
            if symbol <= self.last_pilot:
                self.flags |= ORDER
                self._discard(False)
            else:
                self.last_pilot = symbol
                if self.buffered is not None and self.buffered != CLOSED_BY.get(symbol):
                    self._discard(True)
                bank = 1 - self.late_bank
                for area in self.areas:
                    area.pilot_start(symbol, burst.subframe, bank)
                state.update(kind="pilot", bank=bank)
        else:
            opening = OPENING_PILOT[symbol]
            if opening not in self.pilot_good or self.last_pilot != opening:
                self.flags |= ORDER
                self._discard(False)
            else:
                name = REPLAY_OF[symbol]
                if self.buffered is not None and self.buffered != name:
                    self._discard(True)
                self.buffered = name
                self.slot_valid[SLOT_OF[symbol]] = 0
                state.update(kind="data", slot=SLOT_OF[symbol])

        if state["kind"] == "drop":
            self.bursts_dropped = (self.bursts_dropped + 1) & 0xFFFF
        self.open = state

    def end(self, time, length):
        state = self.open
        self.open = None
        burst = state["burst"]
        symbol = burst.symbol
        good = length == TONES
        if not good:
            self.flags |= LENGTH
            if state["kind"] != "drop":
                self.bursts_dropped = (self.bursts_dropped + 1) & 0xFFFF
        tones = burst.tones[:TONES]

        # tone_end comes in the first cycle after the last tone
        if state["kind"] == "pilot":
            for area in self.areas:
                area.pilot_end(time + 1, tones, good)
            closes = CLOSED_BY.get(symbol)
            if good:
                self.late_bank = state["bank"]
                self.pilot_good.add(symbol)
                if closes is not None and self.buffered == closes:
                    if any(self.slot_valid):
                        self._make_due(closes, time)
                    else:
                        self.buffered = None
            elif closes is not None and self.buffered == closes:
                self._discard(True)
        elif state["kind"] == "data":
            self.slot_data[state["slot"]] = list(tones) + [0] * (TONES - len(tones))
            if good:
                self.slot_valid[state["slot"]] = 1
                if symbol == 11:
                    self._make_due("C", time)

    # resets

    def core_reset(self, time, remaining=0):
        self._settle(time, cut=True, reason="core reset")
        self.reset()

        # the rest of a cut burst arrives with no burst open
        if remaining:
            self.flags |= STRAY

    # register access

    def apb_write(self, time, address, data):
        self._settle(time)
        address &= 0xFFC
        if address == 0x004:
            self.ctrl_enable = data & 1
        elif address == 0x008:
            self.flags &= ~(data & STATUS_FLAGS)
        elif 0x100 <= address < 0x500:
            self.areas[(address >> 8) - 1].write(address & 0xFF, data)

    def apb_read(self, time, address):
        self._settle(time, span=APB_SPAN, reason="register read")
        address &= 0xFFC
        replay = self.replay
        mask = 0xFFFFFFFF
        if address == 0x000:
            return CHIP_ID, mask
        if address == 0x004:
            return self.ctrl_enable, mask
        if address == 0x008:
            return self.flags | (self.open is not None) << 8 | (replay is not None) << 9, mask
        if address == 0x00C:
            return self.bursts_started | self.bursts_dropped << 16, mask
        if address == 0x010:
            return self.replays_run | self.replays_abandoned << 16, mask
        if address == 0x014:
            good = sum(1 << index for index, pilot in enumerate(PILOT_SYMBOLS) if pilot in self.pilot_good)
            slots = sum(valid << slot for slot, valid in enumerate(self.slot_valid))
            value = (self.late_bank | self.last_pilot << 4 | slots << 8 | good << 11
                     | self.subframe << 16)
            if replay is not None:
                # slot bits may clear symbol by symbol while a replay runs
                mask &= ~(0x7 << 8)
                value &= mask
            return value, mask
        if 0x100 <= address < 0x500:
            index = (address >> 8) - 1
            extra = self._sent_symbols(replay, index, time) if replay is not None else 0
            return self.areas[index].read_window(address & 0xFF, time, time + APB_SPAN, extra)
        return 0, mask

    # the derivative holds areas 0 and 1 alone: the register blocks of areas
    # 2 and 3 read zero, as every unmapped address does
    @staticmethod
    def derivative_read(address, value, mask):
        address &= 0xFFC
        if address == 0x000:
            return DERIVATIVE_ID, 0xFFFFFFFF
        if 0x100 * (DERIVATIVE_AREAS + 1) <= address < 0x500:
            return 0, 0xFFFFFFFF
        return value, mask

    def finish(self):
        if self.open is not None:
            raise ModelError("the run ends inside a burst")
        for area in self.areas:
            area.settle(float("inf"))
        if self.replay is not None:
            self._complete()
