diff --git a/model/make_cases.py b/model/make_cases.py
index c96549f..ec87232 100644
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -191,6 +191,8 @@ PLACEMENTS = {
     "rates": {0: Placement(2345, 6, 17, drift=2500.0), 1: Placement(6100, 2, 44, drift=-2100.0),
               2: Placement(1500, 9, 91, drift=2300.0), 3: Placement(9200, 4, 23, drift=-2600.0),
               4: Placement(8765, 3, 70, drift=-1800.0)},
+    "code_limits": {0: Placement(TAG, 11, 99), 1: Placement(TAG, 11, 199, drift=TWO_CODE_ENDS),
+                    2: Placement(TAG, 11, 299), 3: Placement(TAG, 2, 99), 4: Placement(TAG, 4, 199)},
 }
 
 # Carrier at rest for the first epoch after a channel's first start. The model's frequency word is minus the
@@ -213,6 +215,36 @@ RATES = {"rates": {t: ((RATE_DOWN, RATE_UP) if t % 2 == 0 else (RATE_UP, RATE_DO
 # largest move of a start fraction, 2^-12 chip
 NUDGE_LIMIT = 1 << 20
 
+# Start values at and past the code ends, for each start of a channel in turn: the start chip, the secondary
+# indices (E5a-I, E5a-Q, E5b-I, E5b-Q) and, where given, a start fraction that puts the first carry on the start
+# sample or five samples later. Each start reaches its next code end within a few samples, so the record of its
+# epoch shows where the chip and the indices went. The placements put the satellite on each code's last chip at
+# the first start, where a replica that goes to chip 0 and index 0 tracks it. An index at the top of its field
+# wrapped at the next step in release 1.2 too, so the indices past the end stop one below the top. The E5b-I index
+# has no value past its code's last chip, and an index past the end reads the same chip as a wrap where the code
+# begins with a 0 chip (E5a-Q of PRN 2 and 3, E5b-Q of PRN 4 and 5), so those indices stay on the last chip.
+# STEP picks for each code the first index whose step reads another chip than a wrap to 0 would, which is where a
+# wrap taken too early shows. Channel 1 runs on a fast replica through two code ends, and TWO_STEPS picks indices
+# whose second step also differs from the steps after a wrap to 0, because a wrong index register shows only there.
+Limit = collections.namedtuple("Limit", "chip indices fraction", defaults=(None,))
+AT_END = (19, 99, 3, 99)
+JUST_PAST = (20, 100, 3, 100)
+NEAR_TOP = (30, 126, 3, 126)
+STEP = "step"
+TWO_STEPS = "two steps"
+CARRY_AT_START = 0xFFFF0000
+CARRY_LATER = 0x40000000
+LIMITS = {"code_limits": {
+    0: [Limit(10230, AT_END), Limit(TAG, (20, 99, 3, 126), CARRY_LATER), Limit(TAG, STEP, CARRY_AT_START),
+        Limit(16383, STEP, CARRY_LATER)],
+    1: [Limit(16383, TWO_STEPS)],
+    2: [Limit(TAG, (20, 100, 3, 99)), Limit(10230, (30, 126, 3, 99), CARRY_LATER), Limit(TAG, STEP, CARRY_AT_START),
+        Limit(TAG, STEP, CARRY_LATER)],
+    3: [Limit(TAG, (30, 126, 3, 99)), Limit(16383, (20, 100, 3, 99), CARRY_AT_START),
+        Limit(TAG, STEP, CARRY_AT_START), Limit(TAG, STEP, CARRY_LATER)],
+    4: [Limit(TAG, JUST_PAST), Limit(10230, NEAR_TOP, CARRY_AT_START), Limit(16383, STEP, CARRY_LATER),
+        Limit(TAG, STEP, CARRY_AT_START)]}}
+
 
 # Values filled in after the first pass
 
@@ -265,6 +297,8 @@ class CaseCoverage(m.Coverage):
         self.second_ends = []
         self.rate_bit = [0] * m.NUM_TILES
         self.flipped = [None] * m.NUM_TILES
+        self.past_chip = []
+        self.past_index = []
 
     def watch(self, model):
         self.tiles = model.tiles
@@ -293,18 +327,44 @@ class CaseCoverage(m.Coverage):
     def rollover(self, channel, at_start, indices):
         super().rollover(channel, at_start, indices)
         self.ends[channel] += 1
+        codes = self.tiles[channel].secondary_codes()
         if self.ends[channel] == 2:
-            codes = self.tiles[channel].secondary_codes()
             for g, index in enumerate(indices):
                 after = m.secondary_index_step(index, g)
                 self.second_ends.append((channel, g, secondary_chip(codes[g], index, g)
                                          != secondary_chip(codes[g], after, g)))
 
+        # Release 1.2 stepped an index past the code's last chip on through the zero chips up to the top of its
+        # field, so the wrap to index 0 shows only where it reads another chip than that step does.
+        if self.tiles[channel].chip > m.CODE_LENGTH - 1:
+            self.past_chip.append((channel, at_start))
+        for g, index in enumerate(indices):
+            if index > m.SECONDARY_LENGTH[g] - 1:
+                stepped = (index + 1) % (1 << m.SECONDARY_WIDTH[g])
+                shown = secondary_chip(codes[g], m.secondary_index_step(index, g), g) \
+                    != secondary_chip(codes[g], stepped, g)
+                self.past_index.append((channel, g, at_start, shown))
+
 
 def secondary_chip(code, index, g):
     return (code >> index) & 1 if index < m.SECONDARY_LENGTH[g] else 0
 
 
+def step_indices(codes, twice=False):
+    """First index of each code whose step reads another chip than a wrap to 0; with twice, the step after it too."""
+    indices = []
+    for g, code in enumerate(codes):
+        last = m.SECONDARY_LENGTH[g] - 1
+        chips = [secondary_chip(code, i, g) for i in range(last + 1)]
+        steps = [i for i in range(last) if chips[i + 1] != chips[0]]
+        if twice:
+            steps = [i for i in steps if i + 2 <= last and chips[i + 2] != chips[1]] or steps
+        if not steps:
+            raise m.Refused(f"the {CODES[g]} secondary code has no step that a wrap to 0 would change")
+        indices.append(steps[0])
+    return tuple(indices)
+
+
 # Case
 
 def phase_track(frequency, rate, count):
@@ -387,6 +447,7 @@ class Case:
         self.placements = PLACEMENTS.get(name, {})
         self.turns = TURNS.get(name, {})
         self.rates = RATES.get(name, {})
+        self.limits = LIMITS.get(name, {})
         self.coverage = None
         self.enable = 0
 
@@ -568,6 +629,8 @@ class Case:
             self.turn_carrier(first, t, step)
         for t, rates in self.rates.items():
             self.set_rates(first, t, rates)
+        for t, limits in self.limits.items():
+            self.set_limits(t, limits)
 
     def turn_carrier(self, first, channel, step):
         """Set a channel's start phase and first carrier words so that its phase turns at a table boundary."""
@@ -654,6 +717,28 @@ class Case:
               f"units behind; the start fraction moves {move:+d} units, so that the lag moves a replica edge at "
               f"sample{'s' if len(changed) > 1 else ''} {samples} after the start")
 
+    def set_limits(self, channel, limits):
+        """Give a channel's starts, in turn, the start chip, secondary indices and fraction of its limits."""
+        configs = sorted((c for c in self.configs.values() if c.channel == channel and c.sample is not None),
+                         key=lambda c: c.sample)
+        if len(configs) < len(limits):
+            raise m.Refused(f"channel {channel} starts {len(configs)} times, fewer than its {len(limits)} limits")
+        for config, limit in zip(configs, limits):
+            if not 0 <= limit.chip <= m.TILE_MASKS[m.CODE_CHIP]:
+                raise m.Refused(f"start chip {limit.chip} of channel {channel} does not fit its register")
+            indices = limit.indices
+            if indices in (STEP, TWO_STEPS):
+                indices = step_indices(config.satellite.secondary, twice=indices == TWO_STEPS)
+            for g, index in enumerate(indices):
+                if not 0 <= index < 1 << m.SECONDARY_WIDTH[g]:
+                    raise m.Refused(f"{CODES[g]} start index {index} of channel {channel} does not fit its field")
+            config.values[m.CODE_CHIP] = limit.chip
+            config.values[m.SEC_START] = sum(index << m.SECONDARY_SHIFT[g] for g, index in enumerate(indices))
+            if limit.fraction is not None:
+                config.values[m.CODE_FRAC] = limit.fraction
+            print(f"  channel {channel}: start at sample {config.sample} on chip {limit.chip}, "
+                  f"secondary indices {'/'.join(str(index) for index in indices)}")
+
     def windows(self, reference):
         """Boundaries that fall inside the uncertainty window of a traffic operation."""
         early = m.schedule(self.ops, m.CORNERS[0])
@@ -1282,6 +1367,41 @@ def case_regmap():
     return case
 
 
+def case_code_limits():
+    channels = tuple(range(m.NUM_TILES))
+    case = Case("code_limits", 30000, 22, channels=channels)
+
+    # The tile's mutants sit in the last tile, so it tracks PRN 1, whose four secondary codes begin with a 1 chip
+    pool = satellites()
+    case.satellites = {t: pool[(t + 1) % m.NUM_TILES] for t in channels}
+    standard_setup(case, channels, 12, 1400)
+    b = {1: case.mark(case.next_valid(FIRST_TICK))}
+    for k in range(2, 10):
+        b[k], _ = case.boundary_after(b[k - 1])
+
+    # Restart every channel but channel 1 three times on new start values, one epoch off each time. Start values
+    # are read only at a start, so half of them are written while the channels still run.
+    long_run = 1 << 1
+    restarted = [t for t in channels if not (long_run >> t) & 1]
+    for stop in (2, 4, 6):
+        for t in restarted[:2]:
+            case.configure(t, cycle=b[stop - 1] + COLLECTION + 20, full=False)
+        case.set_enable(b[stop - 1] + COLLECTION + 20, long_run)
+        for t in restarted[2:]:
+            case.configure(t, cycle=b[stop] + COLLECTION + 20, full=False)
+        case.read(b[stop] + COLLECTION + 20, m.CHAN_RUNNING, expect=long_run)
+        case.set_enable(b[stop] + COLLECTION + 20, m.CHANNEL_MASK)
+        if case.settled() > b[stop + 1] - 100:
+            raise m.Refused(f"channels are not ready again before the boundary at cycle {b[stop + 1]}")
+
+    end = b[9] + 1600
+    case.read(end - 120, m.EPOCH_COUNT, expect=9)
+    case.read(end - 120, m.CHAN_RUNNING, expect=m.CHANNEL_MASK)
+    case.read(end - 120, m.UNDERRUN, expect=0)
+    case.trim(end)
+    return case
+
+
 def case_rates():
     channels = tuple(range(m.NUM_TILES))
     case = Case("rates", 20000, 21, channels=channels)
@@ -1320,6 +1440,8 @@ class Account:
         self.entries = [[set() for _ in range(4)] for _ in range(m.NUM_TILES)]
         self.rate_bit = (0, None, None)
         self.second_ends = [[] for _ in CODES]
+        self.past_chip = [0, 0]
+        self.past_index = [[0, 0] for _ in CODES]
 
     def add(self, name, coverage):
         self.runs.append(name)
@@ -1329,6 +1451,10 @@ class Account:
         for t, g, changed in coverage.second_ends:
             if changed:
                 self.second_ends[g].append((name, t))
+        for t, at_start in coverage.past_chip:
+            self.past_chip[at_start] += 1
+        for t, g, at_start, shown in coverage.past_index:
+            self.past_index[g][at_start] += shown
         for t, at_start, indices in coverage.rollovers:
             self.rollovers[t][at_start] += 1
             for g, index in enumerate(indices):
@@ -1368,6 +1494,13 @@ class Account:
         for g, code in enumerate(CODES):
             if not self.second_ends[g]:
                 gaps.append(f"no second code end after a start at which the {code} secondary chip changes")
+        for context, name in enumerate(CONTEXTS):
+            if not self.past_chip[context]:
+                gaps.append(f"no code end {name} from a chip past the last")
+            for g, code in enumerate(CODES):
+                if 1 << m.SECONDARY_WIDTH[g] > m.SECONDARY_LENGTH[g] and not self.past_index[g][context]:
+                    gaps.append(f"no code end {name} from an {code} index past the last chip, "
+                                f"at which the wrap changes the chip")
         if self.rate_bit[0] < RATE_BIT_SAMPLES:
             gaps.append(f"bit 1 of the carrier rate word decides {self.rate_bit[0]} table indices of a channel "
                         f"at most, fewer than {RATE_BIT_SAMPLES}")
@@ -1392,10 +1525,14 @@ class Account:
         count, name, t = self.rate_bit
         print(f"  carrier rate bit 1 decides at most {count} table indices of a channel"
               + (f", in {name} channel {t}" if count else ""))
+        print(f"  code ends from a chip past the last: {self.past_chip[0]} + {self.past_chip[1]}")
+        past = ", ".join(f"{code} {self.past_index[g][0]} + {self.past_index[g][1]}" for g, code in enumerate(CODES)
+                         if 1 << m.SECONDARY_WIDTH[g] > m.SECONDARY_LENGTH[g])
+        print(f"  code ends from an index past the last chip, where the wrap changes the chip: {past}")
 
 
 BUILDERS = [case_workload, case_two_channel, case_idle, case_ticks, case_backpressure, case_underrun,
-            case_enable, case_reset_core, case_reset_reg, case_regmap, case_rates]
+            case_enable, case_reset_core, case_reset_reg, case_regmap, case_rates, case_code_limits]
 
 
 def main():
diff --git a/model/olt_model.py b/model/olt_model.py
index 0319b5b..3422c0a 100644
--- a/model/olt_model.py
+++ b/model/olt_model.py
@@ -9,7 +9,8 @@ INTERVAL_MIN = 1400
 INTERVAL_RESET = 61380
 RING_WORDS = 1024
 RECORD_WORDS = 26
-ID_VALUE = 0x4F4C0100 + NUM_TILES
+REVISION = 2
+ID_VALUE = 0x4F4C0000 | REVISION << 8 | NUM_TILES
 CHANNEL_MASK = (1 << NUM_TILES) - 1
 
 M16 = 0xFFFF
@@ -260,9 +261,9 @@ def primary_codes(chip0_states):
 
 
 def secondary_index_step(index, g):
-    if index == SECONDARY_LENGTH[g] - 1:
+    if index >= SECONDARY_LENGTH[g] - 1:
         return 0
-    return (index + 1) & ((1 << SECONDARY_WIDTH[g]) - 1)
+    return index + 1
 
 
 # CORDIC and unwrap
@@ -406,7 +407,7 @@ class Tile:
     # per sample
 
     def advance_chip(self):
-        if self.chip == CODE_LENGTH - 1:
+        if self.chip >= CODE_LENGTH - 1:
             if self.coverage is not None:
                 self.coverage.rollover(self.index, self.starting, self.sec_index)
             self.chip = 0
@@ -415,7 +416,7 @@ class Tile:
                 self.r2[g] = self.regs[GEN_STATE + 4 * g + 1]
                 self.sec_index[g] = secondary_index_step(self.sec_index[g], g)
         else:
-            self.chip = (self.chip + 1) & 0x3FFF
+            self.chip += 1
             for g in range(4):
                 t1, t2 = TAPS[g]
                 self.r1[g] = lfsr_step(self.r1[g], t1)
diff --git a/model/test_model.py b/model/test_model.py
index f1c7bd9..fb86110 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -119,6 +119,97 @@ def test_prompt():
     expect_failure("replica one chip late", lambda: check(tracked_prompt(samples, replica_lag=1)))
 
 
+# Code ends from past the last chip or index
+
+class FrozenTile(m.Tile):
+    """Tile with the code end of releases 1.0 to 1.2, which wraps only from the last chip and index."""
+
+    def advance_chip(self):
+        if self.chip == m.CODE_LENGTH - 1:
+            self.chip = 0
+            for g in range(4):
+                self.r1[g] = self.regs[m.GEN_STATE + 4 * g]
+                self.r2[g] = self.regs[m.GEN_STATE + 4 * g + 1]
+                last = self.sec_index[g] == m.SECONDARY_LENGTH[g] - 1
+                self.sec_index[g] = 0 if last else (self.sec_index[g] + 1) % (1 << m.SECONDARY_WIDTH[g])
+        else:
+            self.chip = (self.chip + 1) & 0x3FFF
+            for g in range(4):
+                t1, t2 = m.TAPS[g]
+                self.r1[g] = m.lfsr_step(self.r1[g], t1)
+                self.r2[g] = m.lfsr_step(self.r2[g], t2)
+        self.history = [self.current_bits()] + self.history[:32]
+
+
+def first_carry(chip, indices, tile_class=m.Tile):
+    """Tile after the first sample of a start on a chip and secondary indices; the code NCO carries there."""
+    tile = tile_class(0)
+    last = m.states_at_chip(CHIP0, m.CODE_LENGTH - 1)
+    for g in range(4):
+        tile.regs[m.GEN_STATE + 4 * g] = CHIP0[g][0]
+        tile.regs[m.GEN_STATE + 4 * g + 1] = CHIP0[g][1]
+        tile.regs[m.GEN_STATE + 4 * g + 2] = last[g][0]
+        tile.regs[m.GEN_STATE + 4 * g + 3] = last[g][1]
+    tile.regs[m.CODE_FRAC] = 0xFFFF0000
+    tile.regs[m.CODE_CHIP] = chip
+    tile.regs[m.SEC_START] = sum(index << m.SECONDARY_SHIFT[g] for g, index in enumerate(indices))
+    tile.shadow = [0, 0, round(2 ** 32 / 6), 0]
+    tile.start()
+    tile.load()
+    tile.sample(0)
+    return tile
+
+
+def check_code_end(tile, chip, indices):
+    assert tile.chip == 0, f"start chip {chip} goes to chip {tile.chip} at its first carry"
+    for g in range(4):
+        assert (tile.r1[g], tile.r2[g]) == CHIP0[g], \
+            f"start chip {chip} leaves generator {g} off its chip-0 states after the first carry"
+        assert tile.sec_index[g] == 0, \
+            f"secondary index {indices[g]} of code {g} goes to {tile.sec_index[g]} at the code end"
+
+
+def test_code_limits():
+    print("code ends from past the last chip or index")
+    last_indices = [n - 1 for n in m.SECONDARY_LENGTH]
+    for chip in (m.CODE_LENGTH - 1, m.CODE_LENGTH, 16383):
+        check_code_end(first_carry(chip, last_indices), chip, last_indices)
+        print(f"  start chip {chip}: chip 0 and the chip-0 states at the first carry")
+    for chip in (m.CODE_LENGTH, 16383):
+        expect_failure(f"start chip {chip} under the rule of release 1.2",
+                       lambda: check_code_end(first_carry(chip, last_indices, FrozenTile), chip, last_indices))
+
+    # check every index from the last chip to the top of its field; E5b-I's 2 bits hold none past the last chip
+    tops = [(1 << w) - 1 for w in m.SECONDARY_WIDTH]
+    for offset in range(max(tops[g] - last_indices[g] for g in range(4)) + 1):
+        indices = [min(last_indices[g] + offset, tops[g]) for g in range(4)]
+        tile = first_carry(m.CODE_LENGTH - 1, indices)
+        check_code_end(tile, m.CODE_LENGTH - 1, indices)
+    print(f"  every secondary index from the last chip up to {'/'.join(str(t) for t in tops)}: "
+          f"index 0 at the code end")
+    just_past = [min(n, top) for n, top in zip(m.SECONDARY_LENGTH, tops)]
+    expect_failure("indices just past the last chip under the rule of release 1.2",
+                   lambda: check_code_end(first_carry(m.CODE_LENGTH - 1, just_past, FrozenTile),
+                                          m.CODE_LENGTH - 1, just_past))
+
+
+# Identification word
+
+def check_identification(word):
+    assert word >> 16 == 0x4F4C, f"project code 0x{word >> 16:04X}"
+    assert (word >> 8) & 0xFF == 2, f"revision field {(word >> 8) & 0xFF}"
+    assert word & 0xFF == m.NUM_TILES, f"tile count {word & 0xFF}"
+
+
+def test_identification():
+    print("identification word")
+    word = m.Model().read(m.ID)
+    check_identification(word)
+    print(f"  ID reads 0x{word:08X}: project code 0x4F4C, revision 2, {m.NUM_TILES} tiles")
+    expect_failure("identification word of releases 1.0 to 1.2",
+                   lambda: check_identification(0x4F4C0100 + m.NUM_TILES))
+
+
 # Unwrap on a phase ramp
 
 def test_unwrap():
@@ -237,12 +328,14 @@ def test_refusals():
 
 # Coverage account
 
-def coverage_gaps(mc, placement=None, turn=None, length=6000):
+def coverage_gaps(mc, placement=None, turn=None, length=6000, limit=None):
     case = mc.Case("coverage", length, 5, channels=(0,))
     if placement is not None:
         case.placements = {0: placement}
     if turn is not None:
         case.turns = {0: turn}
+    if limit is not None:
+        case.limits = {0: [limit]}
     mc.standard_setup(case, (0,), 4, 1400)
     case.mark(case.next_valid(300))
     case.build()
@@ -258,10 +351,26 @@ def test_coverage():
     # a run without a rollover
     gaps = coverage_gaps(mc)
     for gap in ("channel 0: no rollover mid-run", "channel 0: no rollover on the start sample",
-                "channel 0: no E5b-Q wrap on the start sample", "channel 1: no rollover mid-run"):
+                "channel 0: no E5b-Q wrap on the start sample", "channel 1: no rollover mid-run",
+                "no code end on the start sample from a chip past the last",
+                "no code end mid-run from an E5a-Q index past the last chip, at which the wrap changes the chip"):
         assert gap in gaps, f"the account misses the gap '{gap}'"
+    assert not [gap for gap in gaps if "E5b-I index past" in gap], "the account asks for an E5b-I index past 3"
     print(f"  run without a rollover: {len(gaps)} gaps, among them 'channel 0: no rollover mid-run'")
 
+    # a start past the last chip, and indices past the last chip but for E5b-I
+    gaps = coverage_gaps(mc, mc.Placement(mc.TAG, 11, 99), limit=mc.Limit(m.CODE_LENGTH, mc.JUST_PAST))
+    past = [gap for gap in gaps if "past the last" in gap]
+    assert past and all("mid-run" in gap for gap in past), f"the start past the code ends leaves {past}"
+    print("  start on chip 10230 with the indices past their codes: no such gap on the start sample")
+
+    # an index at the top of its field wraps under both rules, so it shows nothing
+    tops = tuple((1 << w) - 1 for w in m.SECONDARY_WIDTH)
+    gaps = coverage_gaps(mc, mc.Placement(mc.TAG, 11, 99), limit=mc.Limit(mc.TAG, tops))
+    assert "no code end on the start sample from an E5a-I index past the last chip, at which the wrap changes " \
+           "the chip" in gaps, "an index at the top of its range counts"
+    print("  indices at the top of their fields: not counted")
+
     # a rollover on the start sample with every secondary index on its last chip
     gaps = coverage_gaps(mc, mc.Placement(mc.TAG, 11, 199))
     for code in mc.CODES:
@@ -333,6 +442,8 @@ def test_rates():
 def main():
     test_tables()
     test_prompt()
+    test_code_limits()
+    test_identification()
     test_unwrap()
     test_cordic()
     test_refusals()
diff --git a/rtl/tile/code_nco.sv b/rtl/tile/code_nco.sv
index b9f156b..ba33cdc 100644
--- a/rtl/tile/code_nco.sv
+++ b/rtl/tile/code_nco.sv
@@ -65,7 +65,7 @@ module code_nco (
 
   // Step the fraction, and the chip on its carry
   assign {chip_advance, fraction_next} = {1'b0, fraction_now} + {1'b0, frequency_high_now};
-  assign chip_wrap = chip_now == LAST_CHIP;
+  assign chip_wrap = chip_now >= LAST_CHIP;
 
   always_comb begin
     chip_next = chip_now;
diff --git a/rtl/tile/secondary_code.sv b/rtl/tile/secondary_code.sv
index 9044893..e655ac6 100644
--- a/rtl/tile/secondary_code.sv
+++ b/rtl/tile/secondary_code.sv
@@ -35,8 +35,8 @@ module secondary_code #(
   assign chip_bit     = start ? start_bit : current;
   assign upcoming_now = start ? start_bit_next : upcoming;
 
-  // Wrap at the last chip, or at the top of the index range
-  assign index_next = (index_now == LAST) ? '0 : index_now + 1'b1;
+  // Wrap at the last chip, or at any index past it
+  assign index_next = (index_now >= LAST) ? '0 : index_now + 1'b1;
 
   // Step at the end of the primary code
   always_ff @(posedge clk_chip or negedge rst_n) begin
@@ -54,7 +54,7 @@ module secondary_code #(
 
   // Read 0 past the code length
   assign padded      = SPAN'(code);
-  assign index_ahead = (index == LAST) ? '0 : index + 1'b1;
+  assign index_ahead = (index >= LAST) ? '0 : index + 1'b1;
 
   // Follow the bit after the index every cycle. It trails a change of the
   // index by one cycle, which is safe because the next end of the primary
diff --git a/rtl/tile/secondary_lookup.sv b/rtl/tile/secondary_lookup.sv
index 3568ac1..75f1292 100644
--- a/rtl/tile/secondary_lookup.sv
+++ b/rtl/tile/secondary_lookup.sv
@@ -19,8 +19,8 @@ module secondary_lookup #(
   // Read 0 past the code length
   assign padded = SPAN'(code);
 
-  // Wrap at the last chip, or at the top of the index range
-  assign index_next    = (index == LAST) ? '0 : index + 1'b1;
+  // Wrap at the last chip, or at any index past it
+  assign index_next    = (index >= LAST) ? '0 : index + 1'b1;
   assign chip_bit      = padded[index];
   assign chip_bit_next = padded[index_next];
 
diff --git a/rtl/top/reg_block.sv b/rtl/top/reg_block.sv
index 7a2d149..bae9eff 100644
--- a/rtl/top/reg_block.sv
+++ b/rtl/top/reg_block.sv
@@ -58,7 +58,7 @@ module reg_block #(
   input  logic [NUM_TILES-1:0][31:0]    tile_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4F4C0100 + 32'(NUM_TILES);
+  localparam logic [31:0] ID_VALUE = 32'h4F4C0200 + 32'(NUM_TILES);
   localparam logic [16:0] INTERVAL_RESET = 17'd61380;
   localparam logic [16:0] INTERVAL_LEAST = 17'd1400;
 
diff --git a/tb/olt_bench_pkg.sv b/tb/olt_bench_pkg.sv
index 9bb91a1..a365920 100644
--- a/tb/olt_bench_pkg.sv
+++ b/tb/olt_bench_pkg.sv
@@ -46,7 +46,7 @@ package olt_bench_pkg;
   endfunction
 
   function automatic string case_file(input string file);
-    return {"tests/cases/", run_name(), "/", file};
+    return {"build/eco1/tests/cases/", run_name(), "/", file};
   endfunction
 
   // Check that a case file can be read
diff --git a/tests/netlist/reset_x_tb.sv b/tests/netlist/reset_x_tb.sv
index 47ed3cc..1f59965 100644
--- a/tests/netlist/reset_x_tb.sv
+++ b/tests/netlist/reset_x_tb.sv
@@ -144,7 +144,7 @@ module reset_x_tb;
     // Read the ID, write and read back a channel enable
     access(1'b0, 12'h000, 32'h0, data);
     $display("reset_x: ID reads %h", data);
-    if (data !== 32'h4F4C0100 + NUM_TILES)
+    if (data !== 32'h4F4C0200 + NUM_TILES)
       fail($sformatf("ID reads %h", data));
     access(1'b1, 12'h001, 32'h1, data);
     access(1'b0, 12'h001, 32'h0, data);
