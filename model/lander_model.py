"""Bit- and cycle-exact reference model of lander_pucch."""

import copy
import dataclasses
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_tables as tables  # noqa: E402

PHASE_MODULUS = 1 << 28


# Integer helpers

def sat(width, value):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return max(low, min(high, value))


def usat(width, value):
    return max(0, min((1 << width) - 1, value))


def wrap(width, value):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def unpack_word(word):
    """Four signed 16-bit fields of a beat or buffer word as [(i, q), (i, q)]."""
    fields = [wrap(16, (word >> (16 * k)) & 0xFFFF) for k in range(4)]
    return [(fields[0], fields[1]), (fields[2], fields[3])]


def pack_word(samples):
    word = 0
    for k, value in enumerate((samples[0][0], samples[0][1], samples[1][0], samples[1][1])):
        word |= (value & 0xFFFF) << (16 * k)
    return word


# User entry

@dataclasses.dataclass(frozen=True)
class UserEntry:
    enable: int = 0
    fmt: int = 0
    prb: int = 0
    m0: int = 0
    first: int = 0
    count: int = 0
    occ: int = 0
    uci: int = 0

    def word(self):
        return (self.enable | self.fmt << 1 | self.prb << 2 | self.m0 << 11 | self.first << 15
                | self.count << 19 | self.occ << 23 | self.uci << 26)

    @classmethod
    def from_word(cls, word):
        return cls(enable=word & 1, fmt=(word >> 1) & 1, prb=(word >> 2) & 0x1FF,
                   m0=(word >> 11) & 0xF, first=(word >> 15) & 0xF, count=(word >> 19) & 0xF,
                   occ=(word >> 23) & 0x7, uci=(word >> 26) & 0x7)

    def valid(self):
        if self.prb > 274 or self.m0 > 11 or self.first > 13 or self.first + self.count > 14:
            return False
        if self.fmt == 0:
            return 1 <= self.count <= 2 and self.uci <= 4
        return 4 <= self.count <= 14 and self.occ < self.count // 2 and self.uci <= 2

    def same_fields(self, other):
        """True when the entries differ at most in their enable."""
        return dataclasses.replace(self, enable=0) == dataclasses.replace(other, enable=0)


USER_ENTRY_MASK = (1 << 29) - 1


@dataclasses.dataclass(frozen=True)
class Settings:
    coherence: int = 128
    dtx: int = 64
    kp: int = 2
    ki: int = 5


@dataclasses.dataclass(frozen=True)
class LoopState:
    freq: int = 0
    drift: int = 0
    fresh: int = 1


# Despreader

def remove_base(samples, group):
    """Multiply x[a][n] by the conjugate base sequence times sqrt(2)."""
    result = []
    for antenna in samples:
        row = []
        for n, (xi, xq) in enumerate(antenna):
            # Groups 30 and 31 are outside the table and read as phase code 0 (-3).
            phi = tables.BASE_PHASES[group][n] if group < 30 else -3
            p = 1 if abs(phi) == 1 else -1
            q = 1 if phi > 0 else -1
            row.append((xi * p + xq * q, xq * p - xi * q))
        result.append(row)
    return result


def dft12(y):
    """z[a][k] of the specification's DFT, one list of 12 bins per antenna."""
    result = []
    for antenna in y:
        bins = []
        for k in range(12):
            acc_i = 0
            acc_q = 0
            for n, (yi, yq) in enumerate(antenna):
                c = tables.DFT_COS[(n * k) % 12]
                s = tables.DFT_SIN[(n * k) % 12]
                acc_i += yi * c - yq * s
                acc_q += yi * s + yq * c
            bins.append((sat(16, acc_i >> 10), sat(16, acc_q >> 10)))
        result.append(bins)
    return result


def block_samples(beats):
    """x[a][n] from the twelve tdata words of a block."""
    unpacked = [unpack_word(word) for word in beats]
    return [[unpacked[n][a] for n in range(12)] for a in range(2)]


def despread_bins(beats, group):
    return dft12(remove_base(block_samples(beats), group))


def candidate_energy(z, k):
    return (z[0][k][0] ** 2 + z[0][k][1] ** 2 + z[1][k][0] ** 2 + z[1][k][1] ** 2) >> 2


def despread_block(x, group, ncs, m0, fmt, symbol_ordinal=0):
    """Buffer words of one used block.

    x is the list of twelve tdata words, ncs the slot's offset ncs[l] for the
    block's symbol. Format 1 gives one word for row l. Format 0 gives four
    words for rows 4 * symbol_ordinal + w.
    """
    z = despread_bins(x, group)
    if fmt == 1:
        k = (m0 + ncs) % 12
        return [pack_word([z[0][k], z[1][k]])]
    words = []
    for w in range(4):
        low = candidate_energy(z, (m0 + 3 * w + ncs) % 12)
        high = candidate_energy(z, (m0 + 3 * w + 1 + ncs) % 12)
        words.append(low | high << 32)
    return words


# Lane

def remove_cover(sample, nsf, occ, position):
    cw, sw = tables.cover_value(nsf, occ, position)
    return [(sat(16, (zi * cw + zq * sw) >> 12), sat(16, (zq * cw - zi * sw) >> 12))
            for zi, zq in sample]


def derotate(sample, k):
    nc = tables.NCO_COS[k]
    ns = tables.NCO_SIN[k]
    return [(sat(16, (zi * nc + zq * ns) >> 12), sat(16, (zq * nc - zi * ns) >> 12))
            for zi, zq in sample]


def conjugate_product(previous, current, shift):
    """Sum over antennas of conj(previous) * current, each part shifted."""
    real = sum(pi * ci + pq * cq for (pi, pq), (ci, cq) in zip(previous, current))
    imag = sum(pi * cq - pq * ci for (pi, pq), (ci, cq) in zip(previous, current))
    return (real >> shift, imag >> shift)


def discriminator(previous, current):
    real, imag = conjugate_product(previous, current, 12)
    return (sat(20, real), sat(20, imag))


def loop_error(product, freq):
    k2 = ((2 * freq) % PHASE_MODULUS) >> 18
    return sat(18, (product[1] * tables.NCO_COS[k2] - product[0] * tables.NCO_SIN[k2]) >> 12)


def track_user(rows, entry, settings, state):
    """Run the lane over one format 1 user's rows.

    rows maps the absolute symbol l to its buffer word. Returns the derotated
    samples zd per ordinal and the frequency and drift after the slot.
    """
    count = entry.count
    dmrs_count = (count + 1) // 2
    uci_count = count // 2
    derotated = []
    phase = 0
    freq, drift = (0, 0) if state.fresh else (state.freq, state.drift)
    previous = None

    for m in range(count):
        z = unpack_word(rows[entry.first + m])
        if m % 2 == 0:
            zc = remove_cover(z, dmrs_count, entry.occ, m // 2)
        else:
            zc = remove_cover(z, uci_count, entry.occ, (m - 1) // 2)

        derotated.append(derotate(zc, phase >> 18))

        if m % 2 == 0 and m >= 2:
            error = loop_error(discriminator(previous, zc), freq)
            proportional = (error * 1024) >> settings.kp
            integral = (error * 1024) >> settings.ki
            freq = wrap(28, freq + drift + proportional)
            drift = wrap(28, drift + integral)

        if m % 2 == 0:
            previous = zc

        phase = (phase + freq) % PHASE_MODULUS

    return derotated, freq, drift


# Detector

def accumulate_format1(derotated):
    """H, U, Ed and D of the detector over one user's derotated samples."""
    channel = [[0, 0], [0, 0]]
    uci_sum = [[0, 0], [0, 0]]
    dmrs_energy = 0
    differential = [0, 0]
    for m, zd in enumerate(derotated):
        if m % 2 == 0:
            for a in range(2):
                channel[a][0] += zd[a][0]
                channel[a][1] += zd[a][1]
            dmrs_energy += sum(i * i + q * q for i, q in zd) >> 8
        else:
            for a in range(2):
                uci_sum[a][0] += zd[a][0]
                uci_sum[a][1] += zd[a][1]
            real, imag = conjugate_product(derotated[m - 1], zd, 12)
            differential[0] += real
            differential[1] += imag
    return channel, uci_sum, dmrs_energy, differential


def coherence_margin(channel, dmrs_energy, entry, settings):
    """256 Hs - COHERENCE_THRESHOLD Nd Ed, which is not negative for a coherent decision."""
    dmrs_count = (entry.count + 1) // 2
    channel_power = sum(i * i + q * q for i, q in channel) >> 8
    return 256 * channel_power - settings.coherence * dmrs_count * dmrs_energy


def decide_format1(derotated, entry, settings):
    """(harq0, harq1, sr, dtx, differential, metric) from the lane's samples."""
    channel, uci_sum, dmrs_energy, differential = accumulate_format1(derotated)
    coherent_sum = conjugate_product(channel, uci_sum, 12)
    coherent = coherence_margin(channel, dmrs_energy, entry, settings) >= 0
    s_i, s_q = coherent_sum if coherent else differential
    metric = usat(16, (abs(s_i) + abs(s_q)) >> 6)
    dtx = int(metric < settings.dtx)

    harq0 = harq1 = sr = 0
    if not dtx:
        if entry.uci == 0:
            harq0 = int(s_i + s_q < 0)
        elif entry.uci == 1:
            harq0 = int(s_i < 0)
            harq1 = int(s_q < 0)
        else:
            sr = 1
    return harq0, harq1, sr, dtx, int(not coherent), metric


FORMAT0_CANDIDATES = {
    0: ((0, (0, 0, 0)), (6, (1, 0, 0))),
    1: ((0, (0, 0, 0)), (3, (0, 1, 0)), (6, (1, 1, 0)), (9, (1, 0, 0))),
    2: ((0, (0, 0, 1)),),
    3: ((0, (0, 0, 0)), (6, (1, 0, 0)), (3, (0, 0, 1)), (9, (1, 0, 1))),
    4: ((0, (0, 0, 0)), (3, (0, 1, 0)), (6, (1, 1, 0)), (9, (1, 0, 0)),
        (1, (0, 0, 1)), (4, (0, 1, 1)), (7, (1, 1, 1)), (10, (1, 0, 1))),
}


def format0_energies(rows, count):
    """Es[mcs] for the stored candidates, summed over the user's symbols."""
    energies = {}
    for j in range(count):
        for w in range(4):
            word = rows[4 * j + w]
            for half, mcs in ((0, 3 * w), (1, 3 * w + 1)):
                energies[mcs] = energies.get(mcs, 0) + ((word >> (32 * half)) & 0xFFFFFFFF)
    return energies


def decide_format0(rows, entry, settings):
    energies = format0_energies(rows, entry.count)
    best_mcs, best_bits = None, None
    for mcs, bits in sorted(FORMAT0_CANDIDATES.get(entry.uci, ())):
        if best_mcs is None or energies[mcs] > energies[best_mcs]:
            best_mcs, best_bits = mcs, bits
    if best_mcs is None:
        return 0, 0, 0, 1, 0, 0
    metric = usat(16, energies[best_mcs] >> 12)
    dtx = int(metric < settings.dtx)
    harq0, harq1, sr = (0, 0, 0) if dtx else best_bits
    return harq0, harq1, sr, dtx, 0, metric


def report_word(user, tag, fmt, error=0, dtx=0, differential=0, harq0=0, harq1=0, sr=0,
                metric=0, freq_field=0):
    return (user | tag << 6 | fmt << 10 | error << 11 | dtx << 12 | differential << 13
            | harq0 << 14 | harq1 << 15 | sr << 16 | metric << 24 | freq_field << 40)


def marker_word(tag, error_reports, report_drops, beat_drops):
    return tag << 6 | 1 << 9 | error_reports << 16 | report_drops << 24 | beat_drops << 40


def detect_user(user, tag, rows, entry, settings, state, complete=True):
    """Report word and loop state after the slot for one enabled user.

    rows maps a buffer row to its word (absolute symbol for format 1, rows 0
    to 7 for format 0). state is a LoopState. An incomplete user gets an
    error report and keeps its state.
    """
    if not complete:
        return report_word(user, tag, entry.fmt, error=1), state
    if entry.fmt == 0:
        harq0, harq1, sr, dtx, differential, metric = decide_format0(rows, entry, settings)
        return report_word(user, tag, 0, dtx=dtx, differential=differential, harq0=harq0,
                           harq1=harq1, sr=sr, metric=metric), state
    derotated, freq, drift = track_user(rows, entry, settings, state)
    harq0, harq1, sr, dtx, differential, metric = decide_format1(derotated, entry, settings)
    word = report_word(user, tag, 1, dtx=dtx, differential=differential, harq0=harq0,
                       harq1=harq1, sr=sr, metric=metric,
                       freq_field=(freq % PHASE_MODULUS) >> 4)
    return word, LoopState(freq=freq, drift=drift, fresh=0)


# Cycle-level model of the block's ports

REGISTER_ID = 0x00
REGISTER_STATUS = 0x01
REGISTER_REPORT_DROPS = 0x02
REGISTER_BEAT_DROPS = 0x03
REGISTER_SLOT_COUNT = 0x04
REGISTER_COHERENCE = 0x08
REGISTER_DTX = 0x09
REGISTER_LOOP_GAINS = 0x0A
REGISTER_RESERVED = 0x0B
REGISTER_USER = 0x40

ID_VALUE = 0x4C500100

SWEEP_START = 24
SWEEP_CYCLES = 896
BANK_REUSE = 920
REPORT_PUSH = 159
GROUP_CYCLES = 112
MARKER_PUSH = 951
QUEUE_DEPTH = 16

# Pipeline windows of the SRAM enables and clock gates, in cycles from the
# last-RE handshake T, from an RE beat (WRITE_REACH) or in report words
# (QUEUE_WORDS), as the specification gives them in "Slot timing", "Report
# path" and "Memory enables and clock gates". Every case file carries this
# table, and the testbench judges the RTL by the case's copy.
PIPELINE_WINDOWS = {
    "READ_START": SWEEP_START,
    "GROUP_CYCLES": GROUP_CYCLES,
    "GROUP_READS": 112,
    "SWEEP_GROUPS": SWEEP_CYCLES // GROUP_CYCLES,
    "CONTEXT_FIRST": 25,
    "CONTEXT_LAST": 951,
    "WRITE_REACH": 18,
    "QUEUE_WORDS": QUEUE_DEPTH + 1,
}


class CaseError(Exception):
    """A case that the block cannot run as written, or whose outcome is not fixed."""


@dataclasses.dataclass
class Timing:
    """How the testbench spends cycles on commands whose length the documents leave open.

    ring_cycles is the whole length of a RING or RINGFWD. ring_effect is the
    earliest cycle, after the command starts, at which a request can reach
    the core, since its six bytes alone take 60 core cycles. CORE_RESET takes
    reset_command_cycles itself, and WAIT ends wait_extra cycles after the
    cycle that follows the last report. simulate() runs every case under two
    such timings and insists that the outcome is the same.
    """
    ring_cycles: int = 250
    ring_effect: int = 40
    reset_command_cycles: int = 1
    ring_reset_cycles: int = 1
    wait_extra: int = 0


@dataclasses.dataclass
class Bank:
    snapshot: int = 0
    complete: int = 0
    tag: int = 0
    last_close: object = None
    rows: dict = dataclasses.field(default_factory=dict)


@dataclasses.dataclass
class OpenSlot:
    bank: int
    group: int
    offsets: list
    tag: int
    next_symbol: list
    block: list = dataclasses.field(default_factory=list)
    block_user: int = 0


@dataclasses.dataclass
class Sweep:
    index: int
    close: int
    bank: int
    snapshot: int
    complete: int
    tag: int
    beat_drops: int
    pushes: dict = dataclasses.field(default_factory=dict)
    errors: int = 0
    drops: int = 0


class Block:
    """lander_pucch at its ports, cycle by cycle, driven the way the testbench drives it."""

    def __init__(self, timing=None):
        self.timing = timing or Timing()
        self.cycle = 0
        self.freq_sram = [0] * 64
        self.drift_sram = [0] * 64
        self.bank_rows = [dict(), dict()]
        self.reset_changes = []
        self.in_reset = False
        self.ring_in_reset = False
        self.holds = {}
        self.hold_windows = []
        self.closes = []
        self.outputs = []
        self.events = []
        self.slot_index = 0
        self.reset_core()

    # Reset

    def reset_core(self):
        self.users = [UserEntry()] * 64
        self.fresh = [1] * 64
        self.coherence = 128
        self.dtx = 64
        self.loop_gains = 0x52
        self.status = 0
        self.report_drops = 0
        self.beat_drops = 0
        self.slot_count = 0
        self.banks = [Bank(rows=self.bank_rows[0]), Bank(rows=self.bank_rows[1])]
        self.next_bank = 0
        self.open = None
        self.last_close = None
        self.slot_beat_drops = 0
        self.sweeps = []
        self.queue = []

    def core_running(self, cycle):
        running = True
        for start, level in self.reset_changes:
            if start <= cycle:
                running = bool(level)
        return running

    # Register file

    def enables(self):
        return sum(1 << u for u in range(64) if self.users[u].enable)

    def in_use(self, user):
        """Use runs per slot, from its strobe to its marker push.

        A bank can take its next strobe at T + 920, before the old slot's
        marker at T + 951, so the old slot's snapshot is kept with its sweep.
        """
        if self.open is not None and (self.banks[self.open.bank].snapshot >> user) & 1:
            return True
        return any((sweep.snapshot >> user) & 1 for sweep in self.sweeps)

    def settings(self):
        return Settings(coherence=self.coherence, dtx=self.dtx, kp=self.loop_gains & 0xF,
                        ki=(self.loop_gains >> 4) & 0xF)

    def note(self, kind, argument=None):
        self.events.append((self.cycle, kind, argument))

    def count_beat_drops(self, count):
        if count == 0:
            return
        self.beat_drops = min(0xFFFF, self.beat_drops + count)
        self.slot_beat_drops = min(0xFFFF, self.slot_beat_drops + count)
        self.status |= 2
        self.note("beat_drops")

    def register_access(self, write, address, data):
        """(error, read data) of one ring access made in the core."""
        if not self.core_running(self.cycle):
            return 1, 0
        if address >= REGISTER_USER and address < REGISTER_USER + 64:
            user = address - REGISTER_USER
            if not write:
                return 0, self.users[user].word()
            old = self.users[user]
            new = UserEntry.from_word(data & USER_ENTRY_MASK)
            if new == old:
                return 0, 0
            changes_fields = not new.same_fields(old)
            if changes_fields and (old.enable or self.in_use(user)):
                return 1, 0
            if new.enable and not new.valid():
                return 1, 0
            self.users[user] = new
            if changes_fields:
                self.fresh[user] = 1
            return 0, 0
        readable = {
            REGISTER_ID: ID_VALUE,
            REGISTER_STATUS: self.status,
            REGISTER_REPORT_DROPS: self.report_drops,
            REGISTER_BEAT_DROPS: self.beat_drops,
            REGISTER_SLOT_COUNT: self.slot_count,
            REGISTER_COHERENCE: self.coherence,
            REGISTER_DTX: self.dtx,
            REGISTER_LOOP_GAINS: self.loop_gains,
            REGISTER_RESERVED: 0,
        }
        if address not in readable:
            return 1, 0
        if not write:
            return 0, readable[address]
        if address in (REGISTER_ID, REGISTER_SLOT_COUNT):
            return 1, 0
        if address == REGISTER_STATUS:
            self.status &= ~data & 7
        elif address == REGISTER_REPORT_DROPS:
            self.report_drops = 0
        elif address == REGISTER_BEAT_DROPS:
            self.beat_drops = 0
        elif address == REGISTER_COHERENCE:
            self.coherence = data & 0xFF
        elif address == REGISTER_DTX:
            self.dtx = data & 0xFFFF
        elif address == REGISTER_LOOP_GAINS:
            self.loop_gains = data & 0xFF
        return 0, 0

    # Report path

    def reserved(self, cycle):
        """Markers reserved from the cycle after the last RE up to their push at T + 951."""
        return sum(1 for sweep in self.sweeps if sweep.close < cycle <= sweep.close + MARKER_PUSH)

    def report_ready(self, cycle):
        return not any(start <= cycle < end for start, end in self.hold_windows)

    # Slot handling

    def bank_free(self, bank, cycle):
        last = self.banks[bank].last_close
        return last is None or cycle >= last + BANK_REUSE

    def open_slot(self, word):
        bank = self.next_bank
        self.next_bank ^= 1
        offsets = [(word >> (4 * l)) & 0xF for l in range(14)]
        self.banks[bank].snapshot = self.enables()
        self.open = OpenSlot(bank=bank, group=(word >> 56) & 0x1F, offsets=offsets,
                             tag=(word >> 61) & 7,
                             next_symbol=[self.users[u].first for u in range(64)])
        self.note("strobe")

    def take_beat(self, data, user_bits, last):
        slot = self.open
        if slot is None:
            self.count_beat_drops(1)
            return
        if not slot.block:
            slot.block_user = user_bits
        slot.block.append(data)
        if len(slot.block) == 12:
            self.finish_block(slot)
            slot.block = []
        if last:
            self.count_beat_drops(len(slot.block))
            slot.block = []
            self.close_slot()

    def finish_block(self, slot):
        prb = slot.block_user & 0x1FF
        symbol = (slot.block_user >> 9) & 0xF
        bank = self.banks[slot.bank]
        owner = None
        if prb <= 274 and symbol <= 13:
            for u in range(64):
                if (bank.snapshot >> u) & 1 and self.users[u].prb == prb:
                    owner = u
                    break
        if owner is None:
            self.count_beat_drops(12)
            return
        entry = self.users[owner]
        in_range = entry.first <= symbol < entry.first + entry.count
        if not in_range or symbol != slot.next_symbol[owner]:
            self.count_beat_drops(12)
            return
        ordinal = symbol - entry.first
        words = despread_block(slot.block, slot.group, slot.offsets[symbol], entry.m0, entry.fmt,
                               ordinal)
        if entry.fmt == 1:
            bank.rows[(owner, symbol)] = words[0]
        else:
            for w, word in enumerate(words):
                bank.rows[(owner, 4 * ordinal + w)] = word
        slot.next_symbol[owner] += 1

    def close_slot(self):
        slot = self.open
        bank = self.banks[slot.bank]
        complete = 0
        for u in range(64):
            entry = self.users[u]
            if (bank.snapshot >> u) & 1 and slot.next_symbol[u] == entry.first + entry.count:
                complete |= 1 << u
        bank.complete = complete
        bank.tag = slot.tag
        bank.last_close = self.cycle
        self.last_close = self.cycle
        self.slot_count = (self.slot_count + 1) & 0xFFFF
        self.note("slot_count")
        self.sweeps.append(Sweep(index=self.slot_index, close=self.cycle, bank=slot.bank,
                                 snapshot=bank.snapshot, complete=complete, tag=slot.tag,
                                 beat_drops=self.slot_beat_drops))
        self.closes.append(self.cycle)
        for start, end in self.holds.pop(self.slot_index, []):
            self.hold_windows.append((self.cycle + start, self.cycle + end))
        self.slot_index += 1
        self.slot_beat_drops = 0
        self.open = None

    def start_sweep(self, sweep):
        """Settings copy at T + 24, which fixes every report of the slot.

        The loop state is written back here rather than after each group.
        Nothing can tell the difference, because the user is in use until the
        marker and a core reset sets every fresh bit.
        """
        self.note("settings_copy")
        settings = self.settings()
        bank = self.banks[sweep.bank]
        for u in range(64):
            if not (sweep.snapshot >> u) & 1:
                continue
            entry = self.users[u]
            complete = (sweep.complete >> u) & 1
            state = LoopState(self.freq_sram[u], self.drift_sram[u], self.fresh[u])
            if entry.fmt == 1:
                symbols = range(entry.first, entry.first + entry.count)
                rows = {l: bank.rows.get((u, l), 0) for l in symbols}
            else:
                rows = {r: bank.rows.get((u, r), 0) for r in range(4 * entry.count)}
            word, new_state = detect_user(u, sweep.tag, rows, entry, settings, state, complete)
            if new_state is not state:
                self.freq_sram[u] = new_state.freq
                self.drift_sram[u] = new_state.drift
                self.fresh[u] = 0
            group, index = divmod(u, 8)
            push = sweep.close + REPORT_PUSH + GROUP_CYCLES * group + index
            sweep.pushes[push] = (word, not complete)

    # One clock cycle

    def tick(self, slot_offer=None, beat_offer=None):
        """Run cycle self.cycle with the offered strobe and beat. Returns the handshakes."""
        cycle = self.cycle
        running = self.core_running(cycle)
        if not running:
            if not self.in_reset:
                self.reset_core()
                self.note("core_reset")
            self.in_reset = True
            self.cycle += 1
            return False, False
        self.in_reset = False

        # Every rule below reads the state at the start of the cycle, as the
        # registered ready flags do.
        occupancy = len(self.queue)
        reserved = self.reserved(cycle)
        last_ok = ((self.last_close is None or cycle >= self.last_close + SWEEP_CYCLES)
                   and occupancy + reserved <= QUEUE_DEPTH - 1)
        slot_ready = self.open is None and self.bank_free(self.next_bank, cycle)

        if occupancy and self.report_ready(cycle):
            word, last, index = self.queue.pop(0)
            self.outputs.append((cycle, word, last, index))

        for sweep in list(self.sweeps):
            if cycle == sweep.close + SWEEP_START:
                self.start_sweep(sweep)
            if cycle in sweep.pushes:
                word, error = sweep.pushes.pop(cycle)
                if error:
                    sweep.errors += 1
                    self.status |= 4
                    self.note("status")
                if occupancy + reserved <= QUEUE_DEPTH - 1:
                    self.queue.append((word, 0, sweep.index))
                else:
                    sweep.drops += 1
                    self.report_drops = min(0xFFFF, self.report_drops + 1)
                    self.status |= 1
                    self.note("report_drops")
            if cycle == sweep.close + MARKER_PUSH:
                self.queue.append((marker_word(sweep.tag, sweep.errors, sweep.drops,
                                               sweep.beat_drops), 1, sweep.index))
                self.sweeps.remove(sweep)
                self.note("marker")
        assert len(self.queue) <= QUEUE_DEPTH

        slot_handshake = slot_offer is not None and slot_ready
        beat_handshake = beat_offer is not None and (not beat_offer[2] or last_ok)
        if slot_handshake:
            self.open_slot(slot_offer)
        if beat_handshake:
            self.take_beat(*beat_offer)
        self.cycle += 1
        return slot_handshake, beat_handshake

    def idle(self, cycles):
        for _ in range(cycles):
            self.tick()

    def pending_reports(self):
        return bool(self.sweeps or self.queue)


# Case commands

RING_CONFLICTS = {
    REGISTER_STATUS: ("status", "report_drops", "beat_drops"),
    REGISTER_REPORT_DROPS: ("report_drops",),
    REGISTER_BEAT_DROPS: ("beat_drops",),
    REGISTER_SLOT_COUNT: ("slot_count",),
}
SETTING_REGISTERS = (REGISTER_COHERENCE, REGISTER_DTX, REGISTER_LOOP_GAINS)
WATCHDOG = 200000


@dataclasses.dataclass
class CaseResult:
    lines: list
    expects: list
    rings: list
    spacings: dict
    closes: list
    cycles: int


def hex_word(value):
    return format(value, "x")


class Bench:
    """Plays case commands into a Block the way the testbench does.

    A command starts in the cycle after the previous one ended, and a
    handshake in cycle c ends its command, so beats with gap 0 go one a cycle.
    CORE_RESET drives its level 200 ps after the next rising edge. That level
    is sampled at the edge after, and the reset takes effect (or ends) one
    cycle later, two cycles after the next command starts. With scan_mode
    high the level acts in the cycle in which it is driven, which is the
    cycle in which the next command starts.

    In scan mode every clock gate is open, so the block's function is defined
    only through its resets. A case therefore makes no stream or ring access
    while scan_mode is high, and changes scan_mode only while the block is
    idle and its reset inputs have passed the synchronizers.
    """

    def __init__(self, timing=None):
        self.block = Block(timing)
        self.timing = self.block.timing
        self.scan_mode = 0
        self.core_reset_command = None
        self.ring_reset_command = None
        self.trial = None

    def refuse_in_scan_mode(self, name):
        if self.scan_mode:
            self.fail(f"{name} while scan_mode is high")

    def change_scan_mode(self, level):
        block = self.block
        if level == self.scan_mode:
            self.fail(f"scan_mode is already {level}")
        if self.core_reset_command is not None and block.cycle < self.core_reset_command + 4:
            self.fail("scan_mode changes while a core reset level passes the synchronizer")
        if self.ring_reset_command is not None and block.cycle < self.ring_reset_command + 40:
            self.fail("scan_mode changes while a ring reset level passes the synchronizer")
        if block.open is not None or block.pending_reports():
            self.fail("scan_mode changes while a slot is open or reports are pending")
        self.scan_mode = level
        block.idle(self.timing.reset_command_cycles)

    def fail(self, message):
        raise CaseError(f"cycle {self.block.cycle}: {message}")

    def offer(self, slot=None, beat=None):
        """Hold the offers until each is handshaken."""
        start = self.block.cycle
        while slot is not None or beat is not None:
            if self.block.cycle - start > WATCHDOG:
                self.fail("offer never handshaken")
            slot_done, beat_done = self.block.tick(slot, beat)
            if slot_done:
                slot = None
            if beat_done:
                beat = None

    def beat(self, data, user_bits, last):
        closes_before = len(self.block.closes)
        self.offer(beat=(data, user_bits, 1 if last else 0))
        closed = len(self.block.closes) > closes_before
        if last == 1 and not closed:
            self.fail("beat marked last=1 found no open slot")
        if last == 2 and closed:
            self.fail("beat marked last=2 closed a slot")
        return closed

    def ring(self, write, address, data):
        block = self.block
        if block.ring_in_reset:
            self.fail("ring access while the ring is in reset")
        start = block.cycle
        block.idle(self.timing.ring_effect)
        running = block.core_running(block.cycle)
        user = address - REGISTER_USER if REGISTER_USER <= address < REGISTER_USER + 64 else None
        new_entry = UserEntry.from_word(data & USER_ENTRY_MASK)
        changes_fields = (user is not None and write
                          and not new_entry.same_fields(block.users[user]))
        in_use = block.in_use(user) if user is not None else None
        mark = len(block.events)
        error, value = block.register_access(write, address, data)
        while block.cycle < start + self.timing.ring_cycles:
            block.tick()
            if block.core_running(block.cycle) != running:
                self.fail("ring access meets a core reset")
            if changes_fields and running and block.in_use(user) != in_use:
                self.fail(f"write to user {user} meets a change of its use by a slot")
        kinds = {kind for _, kind, _ in block.events[mark:]}
        if "core_reset" in kinds:
            self.fail("ring access meets a core reset")
        if running and address in RING_CONFLICTS and kinds & set(RING_CONFLICTS[address]):
            self.fail(f"access to register {address:#x} meets an update of it")
        if running and write and address in SETTING_REGISTERS and "settings_copy" in kinds:
            self.fail(f"write to register {address:#x} meets a sweep start")
        return error, value

    def run(self, commands):
        block = self.block
        lines = [f"WINDOW {name} {value}" for name, value in PIPELINE_WINDOWS.items()]
        expects = []
        rings = []
        spacings = {}
        expect_slots = {}
        for command in commands:
            name = command[0]
            if name in ("SLOT", "BEAT", "SLOTBEAT", "RING", "RINGFWD", "RINGOVER", "RING_CORE_RESET",
                        "RINGBACK"):
                self.refuse_in_scan_mode(name)
            if (self.trial is None) != (name != "RINGBACK"):
                self.fail("RINGBACK must follow RING_CORE_RESET, and only it")
            if name == "SLOT":
                self.offer(slot=command[1])
                lines.append(f"SLOT {hex_word(command[1])}")
            elif name == "BEAT":
                _, gap, data, user_bits, last = command
                block.idle(gap)
                closed = self.beat(data, user_bits, last)
                lines.append(f"BEAT {gap} {hex_word(data)} {hex_word(user_bits)} {last}")
                if closed:
                    expect_slots[len(block.closes) - 1] = len(lines)
            elif name == "SLOTBEAT":
                _, word, data, user_bits = command
                self.offer(slot=word, beat=(data, user_bits, 0))
                lines.append(f"SLOTBEAT {hex_word(word)} {hex_word(data)} {hex_word(user_bits)}")
            elif name == "IDLE":
                block.idle(command[1])
                lines.append(f"IDLE {command[1]}")
            elif name == "RING":
                _, write, address, data = command[:4]
                error, value = self.ring(write, address, data)
                if len(command) > 4 and command[4] is not None and command[4] != error:
                    self.fail(f"ring access to {address:#x} gave error {error}, "
                              f"the case wants {command[4]}")
                rings.append((write, address, data, error, value))
                lines.append(f"RING {write} {hex_word(address)} {hex_word(data)} {error} "
                             f"{hex_word(value)}")
            elif name == "RINGFWD":
                _, hop, write, address, data = command
                if block.ring_in_reset:
                    self.fail("ring packet while the ring is in reset")
                if not 1 <= hop <= 7:
                    self.fail("forwarded hop count out of range")
                block.idle(self.timing.ring_cycles)
                lines.append(f"RINGFWD {hop} {write} {hex_word(address)} {hex_word(data)}")
            elif name == "RINGOVER":
                _, write, address, data, hop, other_write, other_address, other_data = command
                error, value = self.ring(write, address, data)
                rings.append((write, address, data, error, value))
                lines.append(f"RINGOVER {write} {hex_word(address)} {hex_word(data)} {error} "
                             f"{hex_word(value)} {hop} {other_write} {hex_word(other_address)} "
                             f"{hex_word(other_data)}")
            elif name == "RING_CORE_RESET":
                _, write, address, data, delay, width = command
                error, value = self.ring_core_reset(write, address, data, delay, width)
                rings.append((write, address, data, error, value))
                lines.append(f"RING_CORE_RESET {write} {hex_word(address)} {hex_word(data)} {error} "
                             f"{hex_word(value)} {delay} {width}")
                self.trial = (write, address, data)
            elif name == "RINGBACK":
                reset_value, written = self.ring_back()
                lines.append(f"RINGBACK {hex_word(reset_value)} {hex_word(written)}")
            elif name == "CORE_RESET":
                delay = 0 if self.scan_mode else 2
                block.reset_changes.append((block.cycle + delay + self.timing.reset_command_cycles,
                                            command[1]))
                self.core_reset_command = block.cycle
                block.idle(self.timing.reset_command_cycles)
                lines.append(f"CORE_RESET {command[1]}")
            elif name == "RING_RESET":
                block.ring_in_reset = not command[1]
                self.ring_reset_command = block.cycle
                block.idle(self.timing.ring_reset_cycles)
                lines.append(f"RING_RESET {command[1]}")
            elif name == "SCAN_MODE":
                self.change_scan_mode(command[1])
                lines.append(f"SCAN_MODE {command[1]}")
            elif name == "HOLD":
                _, index, start, end = command
                if index < len(block.closes):
                    self.fail("HOLD after its slot closed")
                block.holds.setdefault(index, []).append((start, end))
                lines.append(f"HOLD {index} {start} {end}")
            elif name == "WAIT":
                start = block.cycle
                while block.pending_reports():
                    if block.cycle - start > WATCHDOG:
                        self.fail("WAIT never ends")
                    block.tick()
                block.idle(self.timing.wait_extra)
                lines.append("WAIT")
            elif name == "SPACING":
                spacings[command[1]] = None
            elif name == "END":
                block.idle(command[1])
                if block.pending_reports():
                    self.fail("reports still pending at END")
                lines.append(f"END {command[1]}")
            elif name == "COMMENT":
                lines.append(f"# {command[1]}")
            else:
                self.fail(f"unknown command {name}")

        by_slot = {}
        for cycle, word, last, index in block.outputs:
            offset = cycle - block.closes[index]
            expects.append((index, offset, word, last))
            by_slot.setdefault(index, []).append(f"EXPECT {index} {offset} {hex_word(word)} {last}")
        for index in spacings:
            if index < 1 or index >= len(block.closes):
                self.fail(f"SPACING for slot {index} that has no predecessor")
            spacings[index] = block.closes[index] - block.closes[index - 1]
            by_slot.setdefault(index, []).append(f"SPACING {index} {spacings[index]}")
        for index in sorted(expect_slots, reverse=True):
            position = expect_slots[index]
            lines[position:position] = by_slot.get(index, [])
        return CaseResult(lines, expects, rings, spacings, list(block.closes), block.cycle)


    def ring_core_reset(self, write, address, data, delay, width):
        """A ring access with a core reset pulse near its acknowledge, on an idle block.

        The access is either made before the reset, and answered with its own
        status and data, or refused with an error. Either way the reset then
        puts every register back, so (error, read data) here is the first
        outcome, and the state after the command is the reset state.
        """
        block = self.block
        if block.ring_in_reset or self.scan_mode:
            self.fail("RING_CORE_RESET while the ring is in reset or in scan mode")
        if block.open is not None or block.pending_reports() or not block.core_running(block.cycle):
            self.fail("RING_CORE_RESET while a slot is open, reports are pending or the core is in reset")
        start = block.cycle
        block.idle(self.timing.ring_effect)
        error, value = block.register_access(write, address, data)
        fall = block.cycle + max(delay, 0)
        block.reset_changes.append((fall, 0))
        block.reset_changes.append((fall + width, 1))
        self.core_reset_command = fall + width
        while block.cycle < max(start + self.timing.ring_cycles, fall + width + 20):
            block.tick()
        return error, value

    def ring_back(self):
        """Read back the register of the last RING_CORE_RESET.

        Returns its reset value, which the read finds unless a write was made
        after the reset, and the value that such a write would leave. The
        state stays the reset state, so a case resets the core again before
        it relies on a register that the write may have changed.
        """
        write, address, data = self.trial
        self.trial = None
        probe = copy.deepcopy(self.block)
        error, reset_value = self.ring(0, address, 0)
        if error:
            self.fail(f"read-back of register {address:#x} refused")
        written = reset_value
        if write:
            error, _ = probe.register_access(1, address, data)
            if not error:
                written = probe.register_access(0, address, 0)[1]
        return reset_value, written


VARIANTS = (
    Timing(ring_cycles=250, ring_effect=40, reset_command_cycles=1, ring_reset_cycles=1,
           wait_extra=0),
    Timing(ring_cycles=2000, ring_effect=40, reset_command_cycles=0, ring_reset_cycles=20,
           wait_extra=1),
)


def simulate(commands):
    """Run a case under each timing variant and insist that the outcome is the same."""
    results = [Bench(timing).run(commands) for timing in VARIANTS]
    first = results[0]
    for other in results[1:]:
        for name in ("expects", "rings", "spacings"):
            ours = getattr(first, name)
            theirs = getattr(other, name)
            if ours != theirs:
                if isinstance(ours, list):
                    mismatch = next(((a, b) for a, b in zip(ours, theirs) if a != b),
                                    (len(ours), len(theirs)))
                else:
                    mismatch = (ours, theirs)
                raise CaseError(f"outcome depends on the testbench's timing ({name}): {mismatch}")
    return first


# Case files

def parse_case(text):
    """Commands of a case file, without the model's EXPECT and SPACING lines."""
    commands = []
    for line in text.splitlines():
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        name, arguments = words[0], words[1:]
        if name == "SLOT":
            commands.append(("SLOT", int(arguments[0], 16)))
        elif name == "BEAT":
            commands.append(("BEAT", int(arguments[0]), int(arguments[1], 16),
                             int(arguments[2], 16), int(arguments[3])))
        elif name == "SLOTBEAT":
            commands.append(("SLOTBEAT",) + tuple(int(word, 16) for word in arguments))
        elif name in ("IDLE", "CORE_RESET", "RING_RESET", "SCAN_MODE", "END"):
            commands.append((name, int(arguments[0])))
        elif name == "RING":
            commands.append(("RING", int(arguments[0]), int(arguments[1], 16),
                             int(arguments[2], 16), int(arguments[3])))
        elif name == "RINGFWD":
            commands.append(("RINGFWD", int(arguments[0]), int(arguments[1]), int(arguments[2], 16),
                             int(arguments[3], 16)))
        elif name == "RINGOVER":
            commands.append(("RINGOVER", int(arguments[0]), int(arguments[1], 16), int(arguments[2], 16),
                             int(arguments[5]), int(arguments[6]), int(arguments[7], 16),
                             int(arguments[8], 16)))
        elif name == "RING_CORE_RESET":
            commands.append(("RING_CORE_RESET", int(arguments[0]), int(arguments[1], 16),
                             int(arguments[2], 16), int(arguments[5]), int(arguments[6])))
        elif name == "RINGBACK":
            commands.append(("RINGBACK",))
        elif name == "HOLD":
            commands.append(("HOLD",) + tuple(int(word) for word in arguments))
        elif name == "WAIT":
            commands.append(("WAIT",))
        elif name == "SPACING":
            commands.append(("SPACING", int(arguments[0])))
        elif name == "EXPECT":
            continue
        elif name == "WINDOW":
            if len(arguments) != 2 or arguments[0] not in PIPELINE_WINDOWS or not arguments[1].isdigit():
                raise CaseError(f"bad window line '{line}'")
            continue
        else:
            raise CaseError(f"unknown command {name}")
    return commands


def case_lines(text):
    return [line for line in text.splitlines() if line.split("#", 1)[0].strip()]


def check_case(path):
    """Differences between a case file and what the model makes of its commands."""
    text = pathlib.Path(path).read_text()
    result = simulate(parse_case(text))
    ours = [line for line in result.lines if not line.startswith("#")]
    theirs = case_lines(text)
    return [(number, a, b) for number, (a, b) in enumerate(zip(theirs, ours)) if a != b] + (
        [] if len(ours) == len(theirs) else [(min(len(ours), len(theirs)), "length", len(ours))])


def main(arguments):
    failures = 0
    for path in arguments:
        differences = check_case(path)
        for number, theirs, ours in differences[:5]:
            print(f"{path}: line {number}: case has '{theirs}', model gives '{ours}'")
        failures += bool(differences)
        print(f"{path}: {'FAIL' if differences else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
