import dataclasses
import pathlib
import sys

import numpy as np
import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import float_model  # noqa: E402
import gen_cases  # noqa: E402
import gen_tables  # noqa: E402
import lander_model as model  # noqa: E402
import signals  # noqa: E402
from lander_model import CaseError, LoopState, Settings, UserEntry  # noqa: E402
from signals import Transmission  # noqa: E402

NOISE = 150.0
TURN = float(1 << 28)

# Frequency tracking limits, in turns per symbol, from slot 3 on
TRACKING_LIMIT = 0.0025
TRACKING_MEAN_LIMIT = 0.0012
FLOAT_FREQUENCY_LIMIT = 0.001


# Helpers

def report_fields(word):
    freq = (word >> 40) << 4
    if freq >= 1 << 27:
        freq -= 1 << 28
    return {
        "user": word & 63,
        "format": (word >> 10) & 1,
        "error": (word >> 11) & 1,
        "dtx": (word >> 12) & 1,
        "differential": (word >> 13) & 1,
        "harq0": (word >> 14) & 1,
        "harq1": (word >> 15) & 1,
        "sr": (word >> 16) & 1,
        "metric": (word >> 24) & 0xFFFF,
        "freq": freq / TURN,
    }


def wanted_bits(transmission):
    if transmission.dtx:
        return {"dtx": 1, "harq0": 0, "harq1": 0, "sr": 0}
    return {"dtx": 0, "harq0": transmission.harq0, "harq1": transmission.harq1,
            "sr": transmission.sr}


def decision_mismatches(decided, wanted):
    """Names of the fields in wanted that the decision does not match."""
    return sorted(name for name, value in wanted.items() if decided[name] != value)


def float_fields(decision):
    return {"dtx": decision.dtx, "harq0": decision.harq0, "harq1": decision.harq1,
            "sr": decision.sr, "differential": decision.differential}


def receive(rng, entry, transmission, slot_number=0, noise=NOISE):
    """Rows for the buffer and raw blocks of one user in one slot, with its group and offsets."""
    group = int(rng.integers(30))
    offsets = [int(value) for value in rng.integers(12, size=14)]
    grid = signals.SlotSignal(group, offsets, slot_number)
    grid.add_user(entry, transmission, rng)
    rows = {}
    blocks = {}
    for _, symbol, words in grid.beats(rng, noise=noise):
        blocks[symbol] = words
        ordinal = symbol - entry.first
        despread = model.despread_block(words, group, offsets[symbol], entry.m0, entry.fmt, ordinal)
        if entry.fmt == 1:
            rows[symbol] = despread[0]
        else:
            for w, word in enumerate(despread):
                rows[4 * ordinal + w] = word
    return rows, blocks, group, offsets


def detect_both(rng, entry, transmission, settings=Settings(), slot_number=0,
                state=LoopState(), float_state=(0.0, 0.0), noise=NOISE):
    rows, blocks, group, offsets = receive(rng, entry, transmission, slot_number, noise)
    word, new_state = model.detect_user(5, 0, rows, entry, settings, state)
    decision = float_model.decide(blocks, group, offsets, entry, settings, *float_state)
    return report_fields(word), new_state, decision


def format0_patterns(uci):
    patterns = [bits for _, bits in model.FORMAT0_CANDIDATES[uci]]
    if uci == 2:
        patterns.append(None)
    return patterns


# Tables

def test_package_matches_generator():
    assert gen_tables.PACKAGE_PATH.read_text() == gen_tables.package_text()


def test_table_values():
    assert gen_tables.DFT_COS[:4] == (256, 222, 128, 0)
    assert gen_tables.DFT_SIN[:4] == (0, -128, -222, -256)
    assert gen_tables.NCO_COS[0] == 4096 and gen_tables.NCO_SIN[256] == 4096
    assert gen_tables.NCO_COS[512] == -4096 and gen_tables.NCO_SIN[768] == -4096
    assert gen_tables.cover_value(2, 1, 1) == (-4096, 0)
    assert gen_tables.cover_value(3, 1, 1) == (-2048, 3547)
    assert gen_tables.cover_value(4, 3, 1) == (-4096, 0)
    assert gen_tables.cover_value(5, 1, 1) == (1266, 3896)
    assert gen_tables.cover_value(7, 7, 0) == (0, 0)
    assert len(gen_tables.BASE_PHASES) == 30
    assert all(len(row) == 12 for row in gen_tables.BASE_PHASES)


# Decisions

@pytest.mark.parametrize("uci", range(5))
@pytest.mark.parametrize("count", (1, 2))
def test_format0_decisions(uci, count):
    rng = np.random.default_rng(100 + 10 * uci + count)
    settings = Settings(dtx=500)
    for bits in format0_patterns(uci) * 2:
        entry = UserEntry(1, 0, int(rng.integers(275)), int(rng.integers(12)),
                          int(rng.integers(15 - count)), count, 0, uci)
        if bits is None:
            transmission = Transmission(dtx=True)
        else:
            transmission = Transmission(*bits, gains=signals.random_gains(rng))
        fields, _, decision = detect_both(rng, entry, transmission, settings)
        wanted = wanted_bits(transmission)
        assert decision_mismatches(fields, wanted) == []
        assert decision_mismatches(float_fields(decision), wanted) == []
        assert fields["differential"] == 0


def format1_transmission(rng, uci, dtx=False, **options):
    if uci == 2:
        bits = (0, 0, 1)
    else:
        bits = (int(rng.integers(2)), int(rng.integers(2)) if uci == 1 else 0, 0)
    return Transmission(*bits, dtx=dtx, gains=signals.random_gains(rng), **options)


def format1_entry(rng, count, occ, uci):
    return UserEntry(1, 1, int(rng.integers(275)), int(rng.integers(12)),
                     int(rng.integers(15 - count)), count, occ, uci)


@pytest.mark.parametrize("count", range(4, 15))
def test_format1_cover_and_count(count):
    rng = np.random.default_rng(200 + count)
    for occ in range(count // 2):
        for uci in range(3):
            for freq in (0.0, 0.003):
                entry = format1_entry(rng, count, occ, uci)
                transmission = format1_transmission(rng, uci, freq=freq)
                fields, state, decision = detect_both(rng, entry, transmission)
                wanted = wanted_bits(transmission)
                assert decision_mismatches(fields, wanted) == [], (occ, uci, freq)
                assert decision_mismatches(float_fields(decision), wanted) == []
                assert fields["differential"] == decision.differential == 0
                assert state.fresh == 0
                assert abs(fields["freq"] - decision.freq) < FLOAT_FREQUENCY_LIMIT

        entry = format1_entry(rng, count, occ, 0)
        fields, _, decision = detect_both(rng, entry, Transmission(dtx=True))
        assert fields["dtx"] == decision.dtx == 1


@pytest.mark.parametrize("uci", range(3))
def test_format1_differential_by_threshold(uci):
    rng = np.random.default_rng(300 + uci)
    modes = []
    for _ in range(12):
        count = int(rng.integers(8, 15))
        entry = format1_entry(rng, count, int(rng.integers(count // 2)), uci)
        transmission = format1_transmission(rng, uci, phase_noise=0.3)
        rows, blocks, group, offsets = receive(rng, entry, transmission)
        wanted = wanted_bits(transmission)
        for coherence in (128, 250):
            settings = Settings(coherence=coherence)
            word, _ = model.detect_user(5, 0, rows, entry, settings, LoopState())
            fields = report_fields(word)
            decision = float_model.decide(blocks, group, offsets, entry, settings)
            assert fields["differential"] == decision.differential
            assert decision_mismatches(fields, wanted) == []
            assert decision_mismatches(float_fields(decision), wanted) == []
            modes.append((coherence, fields["differential"]))
    assert all(mode == 0 for coherence, mode in modes if coherence == 128)
    assert sum(mode for coherence, mode in modes if coherence == 250) >= 9


@pytest.mark.parametrize("uci", (0, 1))
def test_format1_differential_on_wandering_phase(uci):
    rng = np.random.default_rng(400 + uci)
    modes = []
    for _ in range(16):
        entry = format1_entry(rng, 14, int(rng.integers(7)), uci)
        transmission = format1_transmission(rng, uci, phase_noise=0.7)
        fields, _, decision = detect_both(rng, entry, transmission)
        assert fields["differential"] == decision.differential
        assert decision_mismatches(fields, wanted_bits(transmission)) == []
        modes.append(fields["differential"])
    assert 0 < sum(modes) < len(modes)


def test_incomplete_user_keeps_state():
    entry = UserEntry(1, 1, 3, 0, 0, 14, 0, 0)
    state = LoopState(freq=1234, drift=-5, fresh=0)
    word, new_state = model.detect_user(9, 3, {}, entry, Settings(), state, complete=False)
    assert word == model.report_word(9, 3, 1, error=1)
    assert new_state == state


@pytest.mark.parametrize("fmt", (0, 1))
def test_saturated_bins_keep_the_decision(fmt):
    rng = np.random.default_rng(450 + fmt)
    saturated = 0
    for _ in range(8):
        if fmt:
            uci = int(rng.integers(3))
            entry = format1_entry(rng, 14, int(rng.integers(7)), uci)
            transmission = format1_transmission(rng, uci)
        else:
            uci = int(rng.integers(5))
            entry = UserEntry(1, 0, int(rng.integers(275)), int(rng.integers(12)),
                              int(rng.integers(13)), 2, 0, uci)
            patterns = format0_patterns(uci)
            bits = patterns[int(rng.integers(len(patterns)))] or (0, 0, 1)
            transmission = Transmission(*bits, gains=signals.random_gains(rng))
        transmission.gains = tuple(10 * gain for gain in transmission.gains)
        rows, blocks, group, offsets = receive(rng, entry, transmission)
        for words in blocks.values():
            bins = model.despread_bins(words, group)
            saturated += sum(max(abs(i), abs(q)) >= 32767 for antenna in bins for i, q in antenna)
        word, _ = model.detect_user(5, 0, rows, entry, Settings(dtx=500), LoopState())
        fields = report_fields(word)
        decision = float_model.decide(blocks, group, offsets, entry, Settings(dtx=500))
        wanted = wanted_bits(transmission)
        assert decision_mismatches(fields, wanted) == []
        assert decision_mismatches(float_fields(decision), wanted) == []
        # The loop's steps grow with the signal's power, so at this level
        # frequency and mode are not compared, only the decisions.
    assert saturated > 0


# Tracking

def track(freq, drift, seed, slots=8):
    """Reported, floating-point and true frequency after each slot of one user."""
    rng = np.random.default_rng(500 + seed)
    entry = UserEntry(1, 1, 10, 3, 0, 14, 2, 1)
    state = LoopState()
    float_state = (0.0, 0.0)
    history = []
    for slot_number in range(slots):
        transmission = format1_transmission(rng, 1, freq=freq, drift=drift)
        fields, state, decision = detect_both(rng, entry, transmission, slot_number=slot_number,
                                              state=state, float_state=float_state)
        float_state = (decision.freq, decision.drift)
        assert decision_mismatches(fields, wanted_bits(transmission)) == []
        true = freq + drift * (14 * slot_number + entry.first + entry.count - 1)
        history.append((fields["freq"], decision.freq, true))
    return history


def tracking_converged(history):
    errors = [abs(reported - true) for reported, _, true in history[3:]]
    return max(errors) < TRACKING_LIMIT and np.mean(errors) < TRACKING_MEAN_LIMIT


@pytest.mark.parametrize("freq, drift, seed", [(0.04, 1e-5, 1), (-0.015, -1e-5, 2),
                                               (0.012, 1e-6, 3)])
def test_tracking_across_slots(freq, drift, seed):
    history = track(freq, drift, seed)
    assert tracking_converged(history)
    assert all(abs(reported - floating) < FLOAT_FREQUENCY_LIMIT
               for reported, floating, _ in history)


def test_tracking_check_fails_on_a_wrong_frequency():
    history = track(0.04, 1e-5, 1)
    assert not tracking_converged([(reported, floating, true + 0.005)
                                   for reported, floating, true in history])


def test_fresh_state_starts_at_zero():
    rng = np.random.default_rng(600)
    entry = UserEntry(1, 1, 10, 3, 0, 14, 0, 0)
    transmission = format1_transmission(rng, 0)
    rows, _, _, _ = receive(rng, entry, transmission)
    stale = LoopState(freq=int(0.2 * TURN), drift=1000, fresh=1)
    word_fresh, _ = model.detect_user(0, 0, rows, entry, Settings(), stale)
    word_zero, _ = model.detect_user(0, 0, rows, entry, Settings(), LoopState())
    assert word_fresh == word_zero


# The comparison itself

def test_mismatch_is_reported():
    rng = np.random.default_rng(700)
    entry = format1_entry(rng, 14, 0, 1)
    transmission = format1_transmission(rng, 1)
    fields, _, _ = detect_both(rng, entry, transmission)
    wrong = wanted_bits(transmission)
    wrong["harq1"] ^= 1
    assert decision_mismatches(fields, wrong) == ["harq1"]


def test_case_check_reports_a_wrong_expectation(tmp_path):
    text = (gen_cases.CASES_DIR / "ring_reset.case").read_text()
    lines = text.splitlines()
    number = next(n for n, line in enumerate(lines) if line.startswith("EXPECT"))
    words = lines[number].split()
    words[3] = format(int(words[3], 16) ^ (1 << 14), "x")
    lines[number] = " ".join(words)
    bad = tmp_path / "bad.case"
    bad.write_text("\n".join(lines) + "\n")
    assert model.check_case(gen_cases.CASES_DIR / "ring_reset.case") == []
    assert len(model.check_case(bad)) == 1


def test_case_check_reports_a_wrong_window(tmp_path):
    text = (gen_cases.CASES_DIR / "ring_reset.case").read_text()
    reach = model.PIPELINE_WINDOWS["WRITE_REACH"]
    line = f"WINDOW WRITE_REACH {reach}\n"
    assert text.splitlines()[1:len(model.PIPELINE_WINDOWS) + 1] == [
        f"WINDOW {name} {value}" for name, value in model.PIPELINE_WINDOWS.items()]
    bad = tmp_path / "bad.case"
    bad.write_text(text.replace(line, f"WINDOW WRITE_REACH {reach + 1}\n"))
    assert len(model.check_case(bad)) == 1
    for wrong in (f"WINDOW WRITE_REACH {reach}x\n", f"WINDOW WRITE_BACK {reach}\n", "WINDOW WRITE_REACH\n"):
        bad.write_text(text.replace(line, wrong))
        with pytest.raises(CaseError, match="bad window line"):
            model.check_case(bad)


# Cycle model

def slot_commands(entries, slot_number, rng):
    case = gen_cases.Case(int(rng.integers(1 << 30)))
    case.entries = dict(entries)
    case.slot_number = slot_number
    case.slot(case.transmissions(entries))
    return [command for command in case.commands if command[0] != "SPACING"]


def configure(entries):
    return [("RING", 1, model.REGISTER_USER + user, entry.word(), 0)
            for user, entry in sorted(entries.items())]


def test_report_cycles():
    rng = np.random.default_rng(800)
    entries = {1: UserEntry(1, 1, 5, 0, 0, 4, 0, 0), 26: UserEntry(1, 0, 6, 0, 3, 1, 0, 0),
               63: UserEntry(1, 1, 7, 0, 10, 4, 1, 2)}
    result = model.simulate(configure(entries) + slot_commands(entries, 0, rng) + [("END", 1000)])
    offsets = [(offset, word & 63, last) for _, offset, word, last in result.expects]
    assert offsets == [(161, 1, 0), (160 + 3 * 112 + 2, 26, 0), (160 + 7 * 112 + 7, 63, 0),
                       (952, 0, 1)]


def test_back_to_back_slots_are_paced_by_the_sweep():
    rng = np.random.default_rng(801)
    entries = {3: UserEntry(1, 0, 8, 0, 0, 1, 0, 0)}
    commands = configure(entries)
    for slot_number in range(4):
        commands += slot_commands(entries, slot_number, rng)
    commands += [("SPACING", 2), ("SPACING", 3), ("END", 1000)]
    result = model.simulate(commands)
    assert result.spacings == {2: 896, 3: 896}
    assert [offset for _, offset, _, last in result.expects if last] == [952] * 4


def test_full_queue_holds_the_last_beat():
    rng = np.random.default_rng(802)
    entries = {user: UserEntry(1, 0, user, 0, 0, 1, 0, 2) for user in range(20)}
    commands = configure(entries) + [("HOLD", 0, 1, 1200)]
    commands += slot_commands(entries, 0, rng) + slot_commands(entries, 1, rng)
    result = model.simulate(commands + [("END", 2000)])
    markers = [(index, word) for index, _, word, last in result.expects if last]
    assert (markers[0][1] >> 24) & 0x7F == 5
    assert result.closes[1] - result.closes[0] == 1201


def test_ring_access_meeting_an_update_is_refused():
    entries = {2: UserEntry(1, 0, 8, 0, 0, 1, 0, 0), 9: UserEntry(1, 0, 9, 0, 0, 1, 0, 0)}
    case = gen_cases.Case(803)
    case.entries = dict(entries)
    missing = case.slot(case.transmissions(entries),
                        edit=lambda beats: [beat for beat in beats if beat[1] & 0x1FF != 9])
    assert missing
    slot = configure(entries) + case.commands
    with pytest.raises(CaseError, match="meets an update"):
        model.simulate(slot + [("RING", 0, model.REGISTER_STATUS, 0, None)])
    result = model.simulate(slot + [("WAIT",), ("RING", 0, model.REGISTER_STATUS, 0, 0)])
    assert result.rings[-1][4] == 4


def test_outcome_that_depends_on_ring_timing_is_refused():
    rng = np.random.default_rng(804)
    entries = {2: UserEntry(1, 0, 8, 0, 0, 1, 0, 0)}
    commands = configure(entries) + slot_commands(entries, 0, rng)
    commands += [("RING", 0, model.REGISTER_ID, 0, 0)] + slot_commands(entries, 1, rng)
    with pytest.raises(CaseError, match="timing"):
        model.simulate(commands + [("SPACING", 1), ("END", 1000)])


def test_use_follows_each_slot_to_its_marker():
    bench = model.Bench()
    block = bench.block
    old = UserEntry(1, 0, 8, 0, 0, 1, 0, 0)
    for user, entry in ((2, old), (3, UserEntry(0, 0, 9, 0, 0, 1, 0, 0))):
        assert block.register_access(1, model.REGISTER_USER + user, entry.word()) == (0, 0)

    # Slot 0 with user 2 in bank A, then an empty slot in bank B
    bench.offer(slot=0)
    for n in range(12):
        bench.beat(0, 8, 1 if n == 11 else 0)
    close = block.closes[0]
    block.register_access(1, model.REGISTER_USER + 2, dataclasses.replace(old, enable=0).word())
    block.register_access(1, model.REGISTER_USER + 3, UserEntry(1, 0, 9, 0, 0, 1, 0, 0).word())
    bench.offer(slot=0)
    bench.beat(0, 9, 1)

    # Bank A takes slot 2 at T + 920, ahead of slot 0's marker at T + 951
    bench.offer(slot=0)
    assert block.cycle == close + model.BANK_REUSE + 1
    moved = dataclasses.replace(old, enable=0, prb=10).word()
    assert block.in_use(2) and block.in_use(3)
    assert block.register_access(1, model.REGISTER_USER + 2, moved) == (1, 0)
    block.idle(close + model.MARKER_PUSH + 1 - block.cycle)
    assert not block.in_use(2) and block.in_use(3)
    assert block.register_access(1, model.REGISTER_USER + 2, moved) == (0, 0)


def test_core_reset_clears_the_block():
    rng = np.random.default_rng(805)
    entries = {2: UserEntry(1, 0, 8, 0, 0, 1, 0, 0)}
    commands = configure(entries) + slot_commands(entries, 0, rng)
    commands += [("IDLE", 100), ("CORE_RESET", 0), ("IDLE", 10),
                 ("RING", 0, model.REGISTER_ID, 0, 1), ("CORE_RESET", 1),
                 ("RING", 0, model.REGISTER_USER + 2, 0, 0), ("RING", 0, model.REGISTER_DTX, 0, 0),
                 ("END", 10)]
    result = model.simulate(commands)
    assert result.expects == []
    assert [ring[3:] for ring in result.rings[-3:]] == [(1, 0), (0, 0), (0, 64)]


# Cases

@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_case_file_is_current(name):
    text, _ = gen_cases.CASES[name]().text()
    assert (gen_cases.CASES_DIR / f"{name}.case").read_text() == text
