diff -ruN a/model/lander_model.py b/model/lander_model.py
--- a/model/lander_model.py
+++ b/model/lander_model.py
@@ -88,6 +88,7 @@
     dtx: int = 64
     kp: int = 2
     ki: int = 5
+    clamp_limit: int = 0
 
 
 @dataclasses.dataclass(frozen=True)
@@ -197,6 +198,20 @@
     return sat(18, (product[1] * tables.NCO_COS[k2] - product[0] * tables.NCO_SIN[k2]) >> 12)
 
 
+def clamp_proportional(proportional, limit):
+    if limit == 0:
+        return proportional
+    bound = limit * 1024
+    return max(-bound, min(bound, proportional))
+
+
+def loop_update(error, freq, drift, settings):
+    """Frequency and drift after one loop update with error e."""
+    proportional = clamp_proportional((error * 1024) >> settings.kp, settings.clamp_limit)
+    integral = (error * 1024) >> settings.ki
+    return wrap(28, freq + drift + proportional), wrap(28, drift + integral)
+
+
 def track_user(rows, entry, settings, state):
     """Run the lane over one format 1 user's rows.
 
@@ -222,10 +237,7 @@
 
         if m % 2 == 0 and m >= 2:
             error = loop_error(discriminator(previous, zc), freq)
-            proportional = (error * 1024) >> settings.kp
-            integral = (error * 1024) >> settings.ki
-            freq = wrap(28, freq + drift + proportional)
-            drift = wrap(28, drift + integral)
+            freq, drift = loop_update(error, freq, drift, settings)
 
         if m % 2 == 0:
             previous = zc
@@ -366,7 +378,11 @@
 REGISTER_RESERVED = 0x0B
 REGISTER_USER = 0x40
 
-ID_VALUE = 0x4C500100
+# 0x0B, reserved in the base revision, holds the clamp limit
+REGISTER_CLAMP_LIMIT = REGISTER_RESERVED
+
+ID_VALUE = 0x4C500101
+CLAMP_LIMIT_MASK = 0x3FF
 
 SWEEP_START = 24
 SWEEP_CYCLES = 896
@@ -477,6 +493,7 @@
         self.coherence = 128
         self.dtx = 64
         self.loop_gains = 0x52
+        self.clamp_limit = 0
         self.status = 0
         self.report_drops = 0
         self.beat_drops = 0
@@ -513,7 +530,7 @@
 
     def settings(self):
         return Settings(coherence=self.coherence, dtx=self.dtx, kp=self.loop_gains & 0xF,
-                        ki=(self.loop_gains >> 4) & 0xF)
+                        ki=(self.loop_gains >> 4) & 0xF, clamp_limit=self.clamp_limit)
 
     def note(self, kind, argument=None):
         self.events.append((self.cycle, kind, argument))
@@ -556,7 +573,7 @@
             REGISTER_COHERENCE: self.coherence,
             REGISTER_DTX: self.dtx,
             REGISTER_LOOP_GAINS: self.loop_gains,
-            REGISTER_RESERVED: 0,
+            REGISTER_CLAMP_LIMIT: self.clamp_limit,
         }
         if address not in readable:
             return 1, 0
@@ -576,6 +593,8 @@
             self.dtx = data & 0xFFFF
         elif address == REGISTER_LOOP_GAINS:
             self.loop_gains = data & 0xFF
+        elif address == REGISTER_CLAMP_LIMIT:
+            self.clamp_limit = data & CLAMP_LIMIT_MASK
         return 0, 0
 
     # Report path
@@ -776,7 +795,7 @@
     REGISTER_BEAT_DROPS: ("beat_drops",),
     REGISTER_SLOT_COUNT: ("slot_count",),
 }
-SETTING_REGISTERS = (REGISTER_COHERENCE, REGISTER_DTX, REGISTER_LOOP_GAINS)
+SETTING_REGISTERS = (REGISTER_COHERENCE, REGISTER_DTX, REGISTER_LOOP_GAINS, REGISTER_CLAMP_LIMIT)
 WATCHDOG = 200000
 
 
diff -ruN a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -316,6 +316,20 @@
 }
 
 
+# Frequency steps and clamp limits of the slots after the boundary slot. The
+# first limit binds on both signs in about half of the updates, the largest
+# only on user 17, whose phase wanders. The last slot runs unclamped again.
+# User 60 joins fresh with a large offset, so that group 7 is clamped too.
+CLAMP_STEPS = {0: 0.004, 9: -0.004, 40: 0.003}
+CLAMP_LIMITS = (0x0A5, 0x0A5, 0x3FF, 0)
+CLAMP_USERS = {
+    60: (UserEntry(1, 1, 210, 3, 0, 14, 1, 0), 0.006, 0.0),
+}
+
+# The limit of this slot is written right after the previous slot's last RE,
+# so that it lands while that slot is swept.
+CLAMP_SWEEP_WRITE = 2
+
 BOUNDARY_THRESHOLD = 232
 BOUNDARY_USERS = {
     20: (UserEntry(1, 1, 120, 5, 0, 14, 3, 1), 1),
@@ -371,6 +385,38 @@
     case.add("SLOT", word)
     case.beats(beats)
     case.slot_number += 1
+
+    # Clamped loop after a frequency step, then released
+    case.configure({user: entry for user, (entry, _, _) in CLAMP_USERS.items()})
+
+    def stepped_users():
+        result = users()
+        for user, step in CLAMP_STEPS.items():
+            result[user].freq += step
+        result.update(case.transmissions(BOUNDARY_USERS))
+        for user, (_, freq, drift) in CLAMP_USERS.items():
+            result[user] = case.transmission(user, freq=freq, drift=drift)
+        return result
+
+    limit = 0
+    for number, wanted in enumerate(CLAMP_LIMITS):
+        if wanted != limit:
+            if number != CLAMP_SWEEP_WRITE:
+                case.add("WAIT")
+            case.ring(1, model.REGISTER_CLAMP_LIMIT, wanted, 0)
+            case.ring(0, model.REGISTER_CLAMP_LIMIT, 0, 0)
+            limit = wanted
+        case.slot(stepped_users())
+
+    # Limit bits, and a core reset that clears them
+    case.add("WAIT")
+    for value in (0xFFFFFEAA, 0x155):
+        case.ring(1, model.REGISTER_CLAMP_LIMIT, value, 0)
+        case.ring(0, model.REGISTER_CLAMP_LIMIT, 0, 0)
+    case.add("CORE_RESET", 0)
+    case.add("IDLE", 10)
+    case.add("CORE_RESET", 1)
+    case.ring(0, model.REGISTER_CLAMP_LIMIT, 0, 0)
     case.add("END", 1200)
     return case
 
@@ -723,6 +769,13 @@
     case.slot(case.transmissions(users))
     case.add("WAIT")
     case.ring(0, model.REGISTER_SLOT_COUNT, 0, 0)
+
+    # Ring reset between slots keeps the clamp limit
+    case.ring(1, model.REGISTER_CLAMP_LIMIT, 0x2AA, 0)
+    case.add("RING_RESET", 0)
+    case.add("IDLE", 40)
+    case.add("RING_RESET", 1)
+    case.ring(0, model.REGISTER_CLAMP_LIMIT, 0, 0)
     case.add("END", 100)
     return case
 
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -301,6 +301,260 @@
     assert word_fresh == word_zero
 
 
+# Proportional clamp
+
+def test_zero_limit_passes_prop_unchanged():
+    for proportional in (0, 1, -1, 1024, -1025, (1 << 27) - 1, -(1 << 27)):
+        assert model.clamp_proportional(proportional, 0) == proportional
+
+
+@pytest.mark.parametrize("limit", (1, 0xA5, 0x200, 0x3FF))
+def test_clamp_at_and_beyond_the_limit(limit):
+    bound = limit * 1024
+    for proportional, clamped in ((0, 0), (bound - 1, bound - 1), (bound, bound),
+                                  (bound + 1, bound), (-bound + 1, -bound + 1),
+                                  (-bound, -bound), (-bound - 1, -bound)):
+        assert model.clamp_proportional(proportional, limit) == clamped
+
+
+def test_clamp_of_the_most_negative_prop():
+    # e = -2**17 with kp = 0
+    most_negative = (-(1 << 17) * 1024) >> 0
+    assert most_negative == -(1 << 27)
+    assert model.clamp_proportional(most_negative, 0) == most_negative
+    assert model.clamp_proportional(most_negative, 1) == -1024
+    assert model.clamp_proportional(most_negative, 0x3FF) == -0x3FF * 1024
+    assert model.clamp_proportional(((1 << 17) - 1) * 1024, 0x3FF) == 0x3FF * 1024
+
+
+def test_clamp_leaves_drift_and_integral_alone():
+    error = -(1 << 17)
+    integral = (error * 1024) >> 5
+    clamped = model.loop_update(error, 1000, -7, Settings(kp=0, ki=5, clamp_limit=0x3FF))
+    assert clamped == (1000 - 7 - 0x3FF * 1024, -7 + integral)
+    free = model.loop_update(error, 1000, -7, Settings(kp=0, ki=5))
+    assert free == (1000 - 7 - (1 << 27), -7 + integral)
+
+    # kp applies before the clamp: e = 1000 with kp = 2 is 250 steps
+    assert model.loop_update(1000, 0, 0, Settings(clamp_limit=250))[0] == 250 * 1024
+    assert model.loop_update(1000, 0, 0, Settings(clamp_limit=249))[0] == 249 * 1024
+    assert model.loop_update(-1000, 0, 0, Settings(clamp_limit=249))[0] == -249 * 1024
+
+
+def test_clamp_limit_register():
+    block = model.Block()
+    limit = model.REGISTER_CLAMP_LIMIT
+    assert block.register_access(0, model.REGISTER_ID, 0) == (0, 0x4C500101)
+    assert block.register_access(0, limit, 0) == (0, 0)
+    for written, read in ((0xFFFFFFFF, 0x3FF), (0xFFFFFEAA, 0x2AA), (0x155, 0x155)):
+        assert block.register_access(1, limit, written) == (0, 0)
+        assert block.register_access(0, limit, 0) == (0, read)
+        assert block.settings().clamp_limit == read
+
+
+def test_core_reset_clears_the_clamp_limit():
+    commands = [("RING", 1, model.REGISTER_CLAMP_LIMIT, 0x3FF, 0),
+                ("RING", 0, model.REGISTER_CLAMP_LIMIT, 0, 0),
+                ("CORE_RESET", 0), ("IDLE", 10), ("CORE_RESET", 1),
+                ("RING", 0, model.REGISTER_CLAMP_LIMIT, 0, 0), ("END", 10)]
+    result = model.simulate(commands)
+    assert [ring[4] for ring in result.rings] == [0, 0x3FF, 0]
+
+
+# The limit is taken at sweep start
+
+def limit_write_commands(position):
+    """Two slots of users 2 and 61 at limit 0x40, and a write of 0 placed by position."""
+    case = gen_cases.Case(806)
+    entries = {2: UserEntry(1, 1, 8, 0, 0, 14, 0, 0), 61: UserEntry(1, 1, 9, 5, 0, 14, 2, 1)}
+    case.configure(entries)
+    case.ring(1, model.REGISTER_CLAMP_LIMIT, 0x40, 0)
+    for number in range(2):
+        word, group, offsets = case.slot_word()
+        beats = case.signal(case.transmissions(entries, freq=0.006), group, offsets)
+        case.add("SLOT", word)
+        case.beats(beats[:-1], last=0)
+        if position == ("before the last RE", number):
+            case.ring(1, model.REGISTER_CLAMP_LIMIT, 0, 0)
+        case.beats(beats[-1:])
+        case.slot_number += 1
+        if position == ("after the last RE", number):
+            case.ring(1, model.REGISTER_CLAMP_LIMIT, 0, 0)
+        if position == ("after the marker", number):
+            case.add("WAIT")
+            case.ring(1, model.REGISTER_CLAMP_LIMIT, 0, 0)
+    case.add("END", 1200)
+    return case.commands
+
+
+def slot_reports(result):
+    reports = {}
+    for index, _, word, last in result.expects:
+        reports.setdefault(index, []).append(word)
+    return reports
+
+
+def test_clamp_limit_write_applies_from_the_next_sweep():
+    before, after, marker, never = (
+        slot_reports(model.simulate(limit_write_commands(position)))
+        for position in (("before the last RE", 0), ("after the last RE", 0),
+                         ("after the marker", 0), None))
+
+    # A write that lands in the sweep of slot 0 acts as one after its marker
+    assert after == marker
+    assert after[0] == never[0] and after[1] != never[1]
+    assert before[0] != after[0]
+
+
+def test_clamp_limit_write_meeting_a_sweep_start_is_refused():
+    # A ring access that reached the core within 24 cycles of the last RE
+    # would race the copy, so the model refuses it rather than pick a side.
+    commands = limit_write_commands(("after the last RE", 0))
+    with pytest.raises(CaseError, match="write to register 0xb meets a sweep start"):
+        model.Bench(model.Timing(ring_effect=4)).run(commands)
+    model.Bench(model.Timing(ring_effect=24)).run(commands)
+
+
+# A wrong clamp in the model must change the tracking case's reports, since
+# the bench compares the RTL with those.
+
+exact_clamp = model.clamp_proportional
+CLAMP_MUTANTS = {
+    "absent": lambda p, limit: p,
+    "applied at zero limit only": lambda p, limit: p if limit else 0,
+    "bounds swapped": lambda p, limit: max(limit * 1024, min(-limit * 1024, p)) if limit else p,
+    "upper bound only": lambda p, limit: min(limit * 1024, p) if limit else p,
+    "lower bound only": lambda p, limit: max(-limit * 1024, p) if limit else p,
+    "one step low": lambda p, limit: exact_clamp(p, limit - 1) if limit else p,
+    "one step high": lambda p, limit: exact_clamp(p, limit + 1) if limit else p,
+    "upper bound one step high":
+        lambda p, limit: max(-limit * 1024, min(limit * 1024 + 1024, p)) if limit else p,
+    "lower bound one step low":
+        lambda p, limit: max(-limit * 1024 - 1024, min(limit * 1024, p)) if limit else p,
+    "half steps": lambda p, limit: max(-limit * 512, min(limit * 512, p)) if limit else p,
+    "bit 9 of the limit lost": lambda p, limit: exact_clamp(p, limit & 0x1FF),
+}
+
+
+def tracking_commands():
+    return model.parse_case((gen_cases.CASES_DIR / "tracking.case").read_text())
+
+
+def test_clamp_binds_in_the_tracking_case(monkeypatch):
+    # Upper binds, lower binds and free updates per limit
+    counts = {}
+
+    def counting(proportional, limit):
+        clamped = exact_clamp(proportional, limit)
+        row = counts.setdefault(limit, [0, 0, 0])
+        row[0 if clamped < proportional else 1 if clamped > proportional else 2] += 1
+        return clamped
+
+    monkeypatch.setattr(model, "clamp_proportional", counting)
+    model.Bench().run(tracking_commands())
+    upper, lower, free = counts[gen_cases.CLAMP_LIMITS[0]]
+    assert upper >= 10 and lower >= 10 and free >= 10
+    assert sum(counts[gen_cases.CLAMP_LIMITS[2]][:2]) >= 1
+    assert counts[0][:2] == [0, 0]
+
+
+@pytest.mark.parametrize("name", sorted(CLAMP_MUTANTS))
+def test_tracking_case_catches_a_wrong_clamp(name, monkeypatch):
+    monkeypatch.setattr(model, "clamp_proportional", CLAMP_MUTANTS[name])
+    assert model.check_case(gen_cases.CASES_DIR / "tracking.case")
+
+
+def test_tracking_case_catches_a_limit_that_stays_set():
+    commands = tracking_commands()
+    release = commands.index(("RING", 1, model.REGISTER_CLAMP_LIMIT, 0, 0))
+    kept = commands[:release] + commands[release + 2:]
+    results = [model.simulate(variant) for variant in (commands, kept)]
+    last = len(results[0].closes) - 1
+    reports = [[expect for expect in result.expects if expect[0] == last] for result in results]
+    assert reports[0] and reports[0] != reports[1]
+
+
+def sweep_write(commands):
+    """Slot whose sweep takes the CLAMP_LIMIT write after its last RE, with old and new limit."""
+    limit = 0
+    for number, command in enumerate(commands):
+        if command[:3] != ("RING", 1, model.REGISTER_CLAMP_LIMIT):
+            continue
+        previous = commands[number - 1]
+        if previous[0] == "BEAT" and previous[4] == 1:
+            closes = sum(1 for earlier in commands[:number]
+                         if earlier[0] == "BEAT" and earlier[4] == 1)
+            return closes - 1, limit, command[3] & model.CLAMP_LIMIT_MASK
+        limit = command[3] & model.CLAMP_LIMIT_MASK
+    raise AssertionError("no CLAMP_LIMIT write follows a last RE")
+
+
+def run_with_limits(commands, limit_of):
+    """Bench run in which limit_of(slot, user), unless None, replaces the user's limit."""
+    start_sweep = model.Block.start_sweep
+    detect_user = model.detect_user
+    swept = []
+
+    def start(block, sweep):
+        swept.append(sweep.index)
+        start_sweep(block, sweep)
+
+    def detect(user, tag, rows, entry, settings, state, complete):
+        limit = limit_of(swept[-1], user)
+        if limit is not None:
+            settings = dataclasses.replace(settings, clamp_limit=limit)
+        return detect_user(user, tag, rows, entry, settings, state, complete)
+
+    with pytest.MonkeyPatch.context() as patch:
+        patch.setattr(model.Block, "start_sweep", start)
+        patch.setattr(model, "detect_user", detect)
+        return model.Bench().run(commands)
+
+
+def user_reports(result):
+    return {(index, word & 63): word for index, _, word, last in result.expects if not last}
+
+
+def test_tracking_case_writes_the_limit_in_a_sweep():
+    commands = tracking_commands()
+    slot, old, new = sweep_write(commands)
+    assert old != new
+    exact = user_reports(run_with_limits(commands, lambda index, user: None))
+
+    # Either limit changes users of groups 0 and 7 in both slots
+    for index, other in ((slot, new), (slot + 1, old)):
+        changed = user_reports(run_with_limits(
+            commands, lambda swept, user: other if swept == index else None))
+        groups = {user // 8 for (number, user), word in changed.items()
+                  if number == index and word != exact[(number, user)]}
+        assert {0, 7} <= groups
+
+
+# Designs that take the written limit at the wrong time, as (0 for the swept
+# slot or 1 for the next, first group, last group, limit used)
+SWEEP_WRITE_MUTANTS = {
+    "applied at once": (0, 0, 7, "new"),
+    **{f"applied from group {group}": (0, group, 7, "new") for group in range(1, 8)},
+    **{f"old limit kept through group {group}": (1, 0, group, "old") for group in range(8)},
+}
+
+
+@pytest.mark.parametrize("name", sorted(SWEEP_WRITE_MUTANTS))
+def test_tracking_case_catches_a_limit_taken_mid_slot(name):
+    text = (gen_cases.CASES_DIR / "tracking.case").read_text()
+    commands = model.parse_case(text)
+    slot, old, new = sweep_write(commands)
+    later, first, last, which = SWEEP_WRITE_MUTANTS[name]
+    limit = new if which == "new" else old
+
+    def limit_of(index, user):
+        return limit if index == slot + later and first <= user // 8 <= last else None
+
+    result = run_with_limits(commands, limit_of)
+    passes = [line for line in result.lines if not line.startswith("#")] == model.case_lines(text)
+    assert not passes
+
+
 # The comparison itself
 
 def test_mismatch_is_reported():
