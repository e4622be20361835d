--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -5,6 +5,7 @@
 
 import argparse
 import copy
+import math
 import random
 import sys
 from pathlib import Path
@@ -13,7 +14,7 @@
 sys.path.insert(0, str(ROOT))
 
 from model.dmttx_model import (  # noqa: E402
-    ADDRESS_ID, ADDRESS_LAST_TONE, ADDRESS_OUT_GAIN, ADDRESS_PENDING_PROFILE,
+    ADDRESS_ID, ADDRESS_LAST_TONE, ADDRESS_OUT_GAIN, ADDRESS_OUT_MUTE, ADDRESS_PENDING_PROFILE,
     ADDRESS_PROFILE_STATUS, ADDRESS_STATUS, ADDRESS_TONE,
     STATUS_BITS, TONES, Lane, pack_symbol, symbol_bits, symbol_words,
     transmit_pair, map_symbol, beats, dac_symbol,
@@ -115,6 +116,7 @@
         self.alternatives = {}
         self.rules = {}
         self.free = set()
+        self.muted_pairs = 0
         self.sections = []
         self.options = ""
 
@@ -185,6 +187,16 @@
             symbol_a = self.lane.pop_symbol()
             symbol_b = self.lane.pop_symbol()
             assert (symbol_a.part, symbol_b.part) == ("A", "B")
+
+            # The testbench matches each pair that it sees at the DAC port
+            # with the oldest pair received, so a muted pair must be muted
+            # whole, and a core reset must drop its start before the next
+            # pair is sent.
+            if symbol_a.muted or symbol_b.muted:
+                assert symbol_a.muted and symbol_b.muted
+                self.muted_pairs += 1
+                continue
+            assert not self.muted_pairs
             events = {event.name for event in self.lane.events if event.symbol == symbol_b.index}
             form = B_SHORT if "SHORT" in events else B_LONG if "LONG" in events else B_WELL_FORMED
             steady = self.steady.get(symbol_a.index, False) and self.steady.get(symbol_b.index, False)
@@ -1664,12 +1676,280 @@
     return case
 
 
+# ----------------------------------------------------------------------------
+# Timing of the mute case by built size
+# ----------------------------------------------------------------------------
+
+# Core cycles by which a set is kept clear of the cycle in which a symbol
+# takes OUT_GAIN and MUTE, beyond the bounds of write_landing()
+MUTE_MARGIN = 4
+
+# Register cycles for which the mute case holds a register reset
+MUTE_REG_RESET = 6
+
+
+def mute_before_a(points):
+    """Delay from a pair's t0 to an OUT_MUTE write whose set lands at the
+    latest MUTE_MARGIN cycles before symbol A takes it. Symbol B of the pair
+    before took its value a slot earlier, so the pair is muted whole. At two
+    points it is 266."""
+    sample_a, _ = s10_sample_points(points)
+    _, late = write_landing()
+    return math.floor(sample_a - MUTE_MARGIN - late)
+
+
+def mute_after_b(points):
+    """Delay from a pair's t0 to an OUT_MUTE write whose set lands at the
+    earliest MUTE_MARGIN cycles after symbol B has taken its value, while B is
+    being sent. At two points it is 357."""
+    _, sample_b = s10_sample_points(points)
+    early, _ = write_landing()
+    return math.ceil(sample_b + MUTE_MARGIN - early)
+
+
+def mute_merge_delay(points):
+    """Delay from a pair's t0 to a write whose set is still crossing when
+    OUT_MUTE is written twice behind it, two register cycles apart. Sent on
+    its own, the first of them would land 6 to 8 register cycles after that
+    set, at the latest MUTE_MARGIN cycles before symbol A takes its value,
+    and the second would follow at least 6 register cycles later, well after
+    the take. At two points it is 176."""
+    sample_a, _ = s10_sample_points(points)
+    _, late = write_landing()
+    return math.floor(sample_a - MUTE_MARGIN - late - 8 * REG_NS / CORE_NS)
+
+
+def reset_write_landing():
+    """Earliest cycle, after the count of R_WAIT_CORE has run out, at which
+    a write held from the first cycle after a register reset of
+    MUTE_REG_RESET cycles can have cfg_load high.
+
+    The reset falls at the next falling clk_reg edge and rises
+    MUTE_REG_RESET falling edges later. The testbench takes an acknowledge
+    before the 9th rising edge after that as a fault, so the write is taken
+    at the 8th at the earliest, half a period after a falling edge. Its set
+    is sent at the edge after, and cfg_load follows after more than 2 core
+    cycles (interface datasheet, sections 5.2, 7.1 and 8.2).
+    """
+    ratio = REG_NS / CORE_NS
+    return (MUTE_REG_RESET + 7.5 + 1) * ratio + 2
+
+
+def mute_reset_delay(points):
+    """Delay from a pair's t0 to a register reset whose first write, of
+    OUT_MUTE, lands at the earliest MUTE_MARGIN cycles after symbol B of the
+    pair has taken its value. At two points it is 210."""
+    _, sample_b = s10_sample_points(points)
+    return max(0, math.ceil(sample_b + MUTE_MARGIN - reset_write_landing()))
+
+
+def would_clip(symbol):
+    return dac_symbol(symbol.samples, symbol.gain)[1]
+
+
+def case_mute(points=2):
+    """The output mute, timed for the built size: 'mute' at two points,
+    'mute4' at four.
+
+    The testbench pairs each received pair with the next pair that it sees
+    at the DAC port, and a pair must be sent whole. Every change of MUTE
+    therefore lands between the takes of two pairs, clear of the window of
+    write_landing(), and every muted stretch ends in a core reset, which
+    drops the starts of its pairs.
+    """
+    summary = "output mute set and cleared in traffic, across a profile switch and each reset alone"
+    if points == 2:
+        case = Case("mute", 16, summary)
+    else:
+        case = Case(f"mute{points}", 16, f"{summary}, timed for {points} points a cycle")
+        case.options = f" --points {points}"
+    rng = case.rng
+    full = uniform_profile(rng, 6, 400, 800)
+    sixteen = uniform_profile(rng, 4, 700, 1400)
+    case.prologue({1: full, 2: sixteen}, out_gain=240)
+    loud = 4095
+
+    def muted(profile, count, mark_first=False, extra_b=0):
+        """Pairs that the model mutes, returned with their output symbols."""
+        for i in range(2 * count):
+            mark = mark_first and i == 0
+            extra = extra_b if i % 2 else 0
+            case.symbol(case.words_for(profile, mark=mark, extra=extra), mark=mark, collect=False)
+        outputs = list(case.lane.outputs)
+        assert len(outputs) == 2 * count and all(symbol.muted for symbol in outputs)
+        case.collect()
+        return outputs
+
+    def core_reset(mute, sent=False):
+        """Core reset that cuts the last pair on the stream short at the DAC
+        port, and an OUT_MUTE write held from the first cycle after it. A
+        muted pair has no beats to count, so the stream times its cut from
+        the pair's t0. A partial symbol A is dropped with it."""
+        if sent:
+            case.go()
+            case.stream(S_WAIT_BEATS, len(case.dac) - 45)
+        else:
+            case.stream(S_WAIT_CYCLES, LATENCY[points] + symbol_cycles(points) // 2)
+            case.go()
+        case.command(R_WAIT_CORE_LOW)
+        for word in case.words_for(case.lane.active_profile)[:6]:
+            case.stream(S_WORD, 0, 0, 0, word)
+            case.lane.push(word)
+        case.stream(S_CORE_RESET, 60)
+        case.lane.core_reset()
+        case.muted_pairs = 0
+        case.command(R_WAIT_CORE_UP)
+        case.write(ADDRESS_OUT_MUTE, mute)
+        case.read(ADDRESS_OUT_MUTE)
+
+    # Register and read-back. Only bit 0 is kept, and the clear alone must
+    # send a set, since the traffic after it is sent.
+    case.section("register")
+    case.switch(1)
+    case.read(ADDRESS_OUT_MUTE)
+    case.write(ADDRESS_OUT_MUTE, 0xFFFFFFFF)
+    case.read(ADDRESS_OUT_MUTE)
+    case.settle()
+    case.write(ADDRESS_OUT_MUTE, 0xFFFFFFFE)
+    case.read(ADDRESS_OUT_MUTE)
+    case.settle()
+    case.go()
+    case.pairs_of(1, 1, mark_first=True)
+    case.wait_pairs()
+
+    # U3: a mute set and cleared while a set crosses is merged away, so no
+    # symbol of the sustained traffic around it is muted.
+    case.section("U3")
+    case.go()
+    case.pairs_of(1, 2)
+    case.command(R_WAIT_WORDS, count=case.words_sent)
+    case.command(R_WAIT_CORE, count=mute_merge_delay(points))
+    case.write(ADDRESS_LAST_TONE + 7, 100, count=QUICK)
+    case.write(ADDRESS_OUT_MUTE, 1, count=QUICK)
+    case.write(ADDRESS_OUT_MUTE, 0)
+    case.pairs_of(1, 2)
+
+    # U1 and U2: in the same traffic, a mute lands just before symbol A of a
+    # pair takes it, with OUT_GAIN written while it crosses. The pair before
+    # is sent whole, and symbol B of the second muted pair is long.
+    case.section("U1 before A")
+    words = [case.words_for(1), case.words_for(1)]
+    case.command(R_WAIT_WORDS, count=case.words_sent + len(words[0]) + len(words[1]))
+    case.command(R_WAIT_CORE, count=mute_before_a(points))
+    case.write(ADDRESS_OUT_MUTE, 1, count=QUICK)
+    case.write(ADDRESS_OUT_GAIN, loud)
+    for part in words:
+        case.symbol(part, collect=False)
+    assert all(symbol.muted for symbol in case.lane.outputs)
+    case.collect()
+    muted(1, 1, extra_b=1)
+    muted(1, 1)
+
+    # U5: a core reset with the mute set cuts a muted pair short. The mute
+    # is written again in the first cycle after it, and every symbol after
+    # the reset is muted, also at a gain that clips.
+    case.section("U5")
+    core_reset(1)
+    clipping = any(would_clip(symbol) for symbol in muted(1, 1, mark_first=True))
+
+    # U4: a muted marked symbol switches the profile.
+    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_READY | PROFILE_VALID | (1 << 4) | 1,
+              PROFILE_READY | PROFILE_VALID | PROFILE_OUTSTANDING | 0x77)
+    case.switch(2)
+    case.go()
+    outputs = muted(2, 2, mark_first=True)
+    clipping |= any(would_clip(symbol) for symbol in outputs)
+    assert clipping
+    case.command(R_WAIT_WORDS, count=case.words_sent)
+    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_VALID | (2 << 4) | 2,
+              PROFILE_VALID | PROFILE_OUTSTANDING | 0x77)
+    case.read_profile_status()
+
+    # Muted symbols raise LONG but never CLIP.
+    case.settle()
+    assert case.lane.status == status_mask("LONG"), case.lane.status
+    case.check_status()
+
+    # A core reset with the mute set, and a clear written in the first cycle
+    # after it. The pairs after it are sent, and clip.
+    case.section("unmute")
+    case.go()
+    muted(2, 1)
+    core_reset(0)
+    case.pairs_of(2, 2, mark_first=True)
+    case.wait_pairs()
+    case.settle()
+    assert case.lane.status == status_mask("CLIP"), case.lane.status
+    case.check_status()
+    case.write(ADDRESS_OUT_GAIN, 250)
+    case.settle()
+
+    # U1 and U2: a mute lands just after symbol B has taken its value, while
+    # B is being sent, and is cleared with a new OUT_GAIN written while the
+    # clear crosses. B is sent whole, and the next pair with the new gain.
+    case.section("U1 after B")
+    case.go()
+    case.pairs_of(2, 2)
+    case.command(R_WAIT_WORDS, count=case.words_sent)
+    case.command(R_WAIT_CORE, count=mute_after_b(points))
+    case.write(ADDRESS_OUT_MUTE, 1)
+    case.command(R_WAIT_REG, count=8)
+    case.write(ADDRESS_OUT_MUTE, 0, count=QUICK)
+    case.write(ADDRESS_OUT_GAIN, 300)
+    case.go()
+    case.pairs_of(2, 2)
+
+    # U6: a register reset with the mute set, while its pair is being sent
+    # and the next one is received. OUT_MUTE is read in the first cycle
+    # after it, and the defaults set clears the mute in the core.
+    case.section("U6")
+    case.command(R_WAIT_WORDS, count=case.words_sent)
+    case.command(R_WAIT_CORE, count=mute_after_b(points))
+    case.write(ADDRESS_OUT_MUTE, 1)
+    case.go()
+    case.register_reset(MUTE_REG_RESET)
+    case.read(ADDRESS_OUT_MUTE)
+    case.read(ADDRESS_OUT_GAIN)
+    case.pairs_of(2, 1)
+
+    # U7: a register reset while a pair crosses the IFFT, with a mute
+    # written in the first cycle after it. The next pairs wait for the write
+    # and are muted. The pending write after it keeps the set resent after
+    # the next core reset from being marked as defaults.
+    case.section("U7")
+    case.go()
+    case.pairs_of(2, 1)
+    case.command(R_WAIT_WORDS, count=case.words_sent)
+    case.command(R_WAIT_CORE, count=mute_reset_delay(points))
+    case.register_reset(MUTE_REG_RESET)
+    case.write(ADDRESS_OUT_MUTE, 1)
+    case.read(ADDRESS_OUT_MUTE)
+    case.switch(1)
+    case.go()
+    muted(2, 2)
+    core_reset(0)
+    case.pairs_of(1, 1, mark_first=True)
+
+    # U8: a core reset that cuts a sent pair short with the mute clear, and
+    # a mute written in the first cycle after it. Every symbol after the
+    # reset is muted.
+    case.section("U8")
+    case.pairs_of(1, 1)
+    core_reset(1, sent=True)
+    muted(1, 2, mark_first=True)
+    core_reset(0)
+    case.pairs_of(1, 1, mark_first=True)
+    assert not case.muted_pairs
+    case.finish()
+    return case
+
+
 # Cases that do not depend on the built size, and those that do
 CASE_BUILDERS = [case_workload, case_profiles, case_core_reset, case_reg_reset,
                  case_reset_tone, case_sparse, case_errors, case_events, case_flow, case_registers,
                  lambda: case_mixed("mixed_1", 11), lambda: case_mixed("mixed_2", 12),
                  case_scan_clocks]
-SIZED_BUILDERS = [case_meetings]
+SIZED_BUILDERS = [case_meetings, case_mute]
 POINTS_BUILT = (2, 4)
 
 
