"""Synthetic PUCCH format 0 and 1 signals for the model tests and the cases."""

import dataclasses
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_tables as tables  # noqa: E402
from lander_model import FORMAT0_CANDIDATES, pack_word  # noqa: E402

AMPLITUDE = 2000.0
SYMBOLS_PER_SLOT = 14


def base_sequence(group):
    phases = np.array(tables.BASE_PHASES[group], dtype=float)
    return np.exp(1j * np.pi * phases / 4)


def cover(nsf, occ, position):
    return np.exp(2j * np.pi * tables.cover_phase(nsf, occ, position) / nsf)


def format0_shift(uci, harq0, harq1, sr):
    """mcs that carries the bits, or None when nothing is sent."""
    for mcs, bits in FORMAT0_CANDIDATES[uci]:
        if bits == (harq0, harq1, sr):
            return mcs
    return None


def format1_symbol(uci, harq0, harq1):
    if uci == 1:
        return ((1 - 2 * harq0) + 1j * (1 - 2 * harq1)) / np.sqrt(2)
    return (1 - 2 * harq0) * (1 + 1j) / np.sqrt(2)


@dataclasses.dataclass
class Transmission:
    """What one user sends in one slot."""
    harq0: int = 0
    harq1: int = 0
    sr: int = 0
    dtx: bool = False
    gains: tuple = (1.0 + 0j, 1.0 + 0j)
    freq: float = 0.0
    drift: float = 0.0
    phase_noise: float = 0.0


class SlotSignal:
    """Resource grid of one slot: per (PRB, symbol) the 2 x 12 received samples."""

    def __init__(self, group, offsets, slot_number=0, amplitude=AMPLITUDE):
        self.group = group
        self.offsets = list(offsets)
        self.slot_number = slot_number
        self.amplitude = amplitude
        self.grid = {}

    def block(self, prb, symbol):
        return self.grid.setdefault((prb, symbol), np.zeros((2, 12), dtype=complex))

    def add_user(self, entry, transmission, rng=None):
        """Add the user's PUCCH over its symbols. A DTX user only claims its blocks.

        With phase_noise, the channel phase takes a random step of that standard
        deviation (radians) from each symbol to the next, drawn from rng.
        """
        wander = np.zeros(entry.count)
        if transmission.phase_noise > 0:
            wander = np.cumsum(rng.normal(0.0, transmission.phase_noise, size=entry.count))
        base = base_sequence(self.group)
        n = np.arange(12)
        dmrs_count = (entry.count + 1) // 2
        uci_count = entry.count // 2
        shift_bits = 0
        if entry.fmt == 0:
            shift_bits = format0_shift(entry.uci, transmission.harq0, transmission.harq1,
                                       transmission.sr)
        for m in range(entry.count):
            symbol = entry.first + m
            grid = self.block(entry.prb, symbol)
            if transmission.dtx or shift_bits is None:
                continue
            if entry.fmt == 0:
                value = 1.0
                shift = (entry.m0 + shift_bits + self.offsets[symbol]) % 12
            else:
                shift = (entry.m0 + self.offsets[symbol]) % 12
                if m % 2 == 0:
                    value = cover(dmrs_count, entry.occ, m // 2)
                else:
                    value = (format1_symbol(entry.uci, transmission.harq0, transmission.harq1)
                             * cover(uci_count, entry.occ, (m - 1) // 2))
            absolute = self.slot_number * SYMBOLS_PER_SLOT + symbol
            rotation = np.exp(2j * np.pi * (transmission.freq * absolute
                                            + 0.5 * transmission.drift * absolute ** 2)
                              + 1j * wander[m])
            sequence = np.exp(2j * np.pi * shift * n / 12) * base
            for a in range(2):
                grid[a] += (self.amplitude * transmission.gains[a] * value * rotation
                            * sequence)

    def beats(self, rng, noise=0.0, order=None, symbols=None):
        """Quantised blocks as [(prb, symbol, [12 tdata words])] in symbol order.

        PRB order within a symbol is ascending, or shuffled with order='random'.
        noise is the standard deviation of each I and Q part.
        """
        blocks = []
        for symbol in range(SYMBOLS_PER_SLOT) if symbols is None else symbols:
            prbs = sorted(prb for prb, l in self.grid if l == symbol)
            if order == "random":
                rng.shuffle(prbs)
            for prb in prbs:
                values = self.grid[(prb, symbol)]
                if noise > 0:
                    values = values + noise * (rng.standard_normal((2, 12))
                                               + 1j * rng.standard_normal((2, 12)))
                blocks.append((prb, symbol, quantise(values)))
        return blocks


def quantise(values):
    parts = []
    for part in (values.real, values.imag):
        parts.append(np.clip(np.round(part), -32768, 32767).astype(int))
    words = []
    for n in range(12):
        words.append(pack_word([(int(parts[0][0][n]), int(parts[1][0][n])),
                                (int(parts[0][1][n]), int(parts[1][1][n]))]))
    return words


def random_gains(rng, spread=0.3):
    """Two antenna gains around unit magnitude with random phases."""
    magnitudes = 1.0 + spread * (rng.random(2) - 0.5)
    phases = rng.random(2) * 2 * np.pi
    return tuple(complex(m * np.exp(1j * p)) for m, p in zip(magnitudes, phases))
