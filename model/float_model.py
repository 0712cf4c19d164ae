"""Floating-point detector, used to check the fixed-point model's decisions."""

import dataclasses
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_tables as tables  # noqa: E402
from lander_model import FORMAT0_CANDIDATES, Settings, unpack_word  # noqa: E402

# Same scale as the fixed-point despreader: sqrt(2) from the base sequence,
# 256 from the twiddles and a shift of 10.
DESPREAD_SCALE = np.sqrt(2) * 256 / 1024
TURN = float(1 << 28)


@dataclasses.dataclass
class FloatDecision:
    harq0: int
    harq1: int
    sr: int
    dtx: int
    differential: int
    metric: float
    freq: float = 0.0
    drift: float = 0.0


def block_array(beats):
    """x[a][n] of twelve tdata words as a 2 x 12 complex array."""
    samples = [unpack_word(word) for word in beats]
    return np.array([[complex(*samples[n][a]) for n in range(12)] for a in range(2)])


def despread(beats, group):
    """z[a][k] with exact complex arithmetic."""
    x = block_array(beats)
    sequence = np.exp(1j * np.pi * np.array(tables.BASE_PHASES[group]) / 4)
    n = np.arange(12)
    kernel = np.exp(-2j * np.pi * np.outer(n, n) / 12)
    return (x * np.conj(sequence)) @ kernel * DESPREAD_SCALE


def cover(nsf, occ, position):
    return np.exp(2j * np.pi * tables.cover_phase(nsf, occ, position) / nsf)


def decide_format1(blocks, group, offsets, entry, settings=Settings(), freq=0.0, drift=0.0):
    """blocks maps absolute symbol l to its twelve tdata words. freq, drift in turns."""
    count = entry.count
    dmrs_count = (count + 1) // 2
    uci_count = count // 2
    phase = 0.0
    previous = None
    derotated = []
    for m in range(count):
        symbol = entry.first + m
        z = despread(blocks[symbol], group)[:, (entry.m0 + offsets[symbol]) % 12]
        if m % 2 == 0:
            zc = z * np.conj(cover(dmrs_count, entry.occ, m // 2))
        else:
            zc = z * np.conj(cover(uci_count, entry.occ, (m - 1) // 2))
        derotated.append(zc * np.exp(-2j * np.pi * phase))
        if m % 2 == 0 and m >= 2:
            product = np.sum(np.conj(previous) * zc) / 4096
            error = np.imag(product * np.exp(-4j * np.pi * freq))
            proportional = error * 1024 / 2 ** settings.kp / TURN
            integral = error * 1024 / 2 ** settings.ki / TURN
            freq = freq + drift + proportional
            drift = drift + integral
        if m % 2 == 0:
            previous = zc
        phase = phase + freq

    dmrs = derotated[0::2]
    uci = derotated[1::2]
    channel = np.sum(dmrs, axis=0)
    uci_sum = np.sum(uci, axis=0)
    dmrs_energy = sum(np.sum(np.abs(zd) ** 2) for zd in dmrs) / 256
    differential = sum(np.sum(np.conj(derotated[2 * v]) * derotated[2 * v + 1])
                       for v in range(uci_count)) / 4096
    channel_power = np.sum(np.abs(channel) ** 2) / 256
    coherent_sum = np.sum(np.conj(channel) * uci_sum) / 4096
    coherent = 256 * channel_power >= settings.coherence * dmrs_count * dmrs_energy
    s = coherent_sum if coherent else differential
    metric = (abs(s.real) + abs(s.imag)) / 64
    dtx = int(metric < settings.dtx)
    harq0 = harq1 = sr = 0
    if not dtx:
        if entry.uci == 0:
            harq0 = int(s.real + s.imag < 0)
        elif entry.uci == 1:
            harq0 = int(s.real < 0)
            harq1 = int(s.imag < 0)
        else:
            sr = 1
    return FloatDecision(harq0, harq1, sr, dtx, int(not coherent), metric, freq, drift)


def decide_format0(blocks, group, offsets, entry, settings=Settings()):
    energies = {}
    for m in range(entry.count):
        symbol = entry.first + m
        z = despread(blocks[symbol], group)
        for mcs, _ in FORMAT0_CANDIDATES[entry.uci]:
            k = (entry.m0 + mcs + offsets[symbol]) % 12
            energies[mcs] = energies.get(mcs, 0.0) + np.sum(np.abs(z[:, k]) ** 2) / 4
    best = min(energies, key=lambda mcs: (-energies[mcs], mcs))
    metric = energies[best] / 4096
    dtx = int(metric < settings.dtx)
    bits = dict(FORMAT0_CANDIDATES[entry.uci])[best]
    harq0, harq1, sr = (0, 0, 0) if dtx else bits
    return FloatDecision(harq0, harq1, sr, dtx, 0, metric)


def decide(blocks, group, offsets, entry, settings=Settings(), freq=0.0, drift=0.0):
    if entry.fmt == 0:
        return decide_format0(blocks, group, offsets, entry, settings)
    return decide_format1(blocks, group, offsets, entry, settings, freq, drift)
