"""Two-antenna FFT output of up to four MBSFN areas received together."""

import cmath
import math

from chest_model import PILOT_SYMBOLS, TONES, ModelError, pack_tone, pilot_signs

FFT_SIZE = 2048
EDGE_TONES = (0, 1, 2, 3, TONES - 4, TONES - 3, TONES - 2, TONES - 1)

QPSK = [complex(i, q) / math.sqrt(2) for i in (-1, 1) for q in (-1, 1)]
QAM16 = [complex(i, q) / math.sqrt(10) for i in (-3, -1, 1, 3) for q in (-3, -1, 1, 3)]


class Transmitter:
    """One area on air: its own area ID, a few-tap channel per antenna and its modulation."""

    def __init__(self, rng, area_id, level, modulation, taps=4, spread=160, edge_gain=None):
        self.rng = rng
        self.area_id = area_id
        self.level = level
        self.constellation = QAM16 if modulation == "16qam" else QPSK
        self.paths = []
        for _ in range(2):
            delays = sorted(rng.randrange(spread) for _ in range(taps))
            delays[0] = 0
            gains = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) * math.exp(-delay / spread)
                     for delay in delays]
            scale = math.sqrt(sum(abs(gain) ** 2 for gain in gains))
            dopplers = [rng.uniform(-0.02, 0.02) for _ in delays]
            self.paths.append([(gain / scale, delay, doppler)
                               for gain, delay, doppler in zip(gains, delays, dopplers)])
        self.edges = {}
        if edge_gain:
            for antenna in range(2):
                for k in EDGE_TONES:
                    self.edges[antenna, k] = edge_gain * cmath.exp(2j * math.pi * rng.random())

    def response(self, antenna, symbol_time, count):
        paths = [(gain * cmath.exp(1j * doppler * symbol_time), delay)
                 for gain, delay, doppler in self.paths[antenna]]
        result = []
        for k in range(count):
            value = sum(gain * cmath.exp(-2j * math.pi * (k - TONES // 2) * delay / FFT_SIZE)
                        for gain, delay in paths)
            result.append(value * self.edges.get((antenna, k), 1.0))
        return result

    def symbols(self, subframe, symbol, mbsfn, count):
        values = [self.rng.choice(self.constellation) for _ in range(count)]
        if mbsfn and symbol in PILOT_SYMBOLS:
            offset = 1 if symbol == 6 else 0
            for m, (s_i, s_q) in enumerate(pilot_signs(self.area_id, subframe, symbol)):
                k = 2 * m + offset
                if k < count:
                    values[k] = complex(s_i, s_q) / math.sqrt(2)
        return values


def burst_tones(transmitters, subframe, symbol, mbsfn, count, symbol_time, amplitude, noise, rng):
    received = [[0j] * count for _ in range(2)]
    for transmitter in transmitters:
        sent = transmitter.symbols(subframe, symbol, mbsfn, count)
        for antenna in range(2):
            channel = transmitter.response(antenna, symbol_time, count)
            row = received[antenna]
            for k in range(count):
                row[k] += channel[k] * sent[k] * transmitter.level

    tones = []
    for k in range(count):
        parts = []
        for antenna in range(2):
            value = received[antenna][k] * amplitude
            value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
            parts.extend((round(value.real), round(value.imag)))
        # keep -32768 out, so that every least-squares value fits its 17 bits
        if max(abs(part) for part in parts) > 32767:
            raise ModelError(f"tone {k} of symbol {symbol} saturates 16 bits, lower the amplitude")
        tones.append(pack_tone(parts))
    return tones
