#!/usr/bin/env python3
# ============================================================================
# gen_cases.py    testbench case generator from the reference model
# ============================================================================

import argparse
import copy
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.dmttx_model import (  # noqa: E402
    ADDRESS_ID, ADDRESS_LAST_TONE, ADDRESS_OUT_GAIN, ADDRESS_OUT_MUTE, ADDRESS_PENDING_PROFILE,
    ADDRESS_PROFILE_STATUS, ADDRESS_STATUS, ADDRESS_TONE,
    STATUS_BITS, TONES, Lane, pack_symbol, symbol_bits, symbol_words,
    transmit_pair, map_symbol, beats, dac_symbol,
)

CASES = ROOT / "tests" / "cases"

# ----------------------------------------------------------------------------
# File formats
# ----------------------------------------------------------------------------

# Register script: op, rule, addr, data, mask, count (32 hex digits a line).
R_WRITE, R_READ, R_POLL = 0x01, 0x02, 0x03
R_WAIT_REG, R_WAIT_CORE = 0x04, 0x05
R_REG_RESET, R_CORE_RESET, R_CORE_RELEASE = 0x06, 0x07, 0x08
R_SIGNAL, R_WAIT_EVENT, R_WAIT_PAIRS, R_WAIT_WORDS = 0x09, 0x0A, 0x0B, 0x0C
R_WAIT_CORE_LOW, R_WAIT_CORE_UP, R_MEASURE = 0x0D, 0x0E, 0x0F
R_CATCH, R_CORE_HOLD, R_RESET_WRITE, R_RETRY, R_STATUS_MEET = 0x10, 0x11, 0x12, 0x13, 0x14
R_READ_CHOICE, R_READ_PICK, R_READ_STATES = 0x15, 0x16, 0x17

# Rules between a symbol with two outcomes and the last such symbol before it
RULE_FREE, RULE_SAME, RULE_ORDERED = 0, 1, 2
R_END = 0xFF

# Stream script: op, count, user, last, data (16 hex digits a line).
S_WORD, S_WAIT_EVENT, S_SIGNAL, S_CORE_RESET = 0x00, 0x01, 0x02, 0x03
S_WAIT_PAIRS, S_WAIT_CYCLES, S_WAIT_BEATS = 0x04, 0x05, 0x06
S_END = 0xFF

# Form of symbol B, given on the first beat of each pair.
B_WELL_FORMED, B_SHORT, B_LONG = 0, 1, 2

# Flags of a register transfer: acknowledged while the core is still in
# reset, and followed by the next request without an idle cycle.
DURING_CORE_RESET = 1
QUICK = 2

PROFILE_READY = 1 << 10
PROFILE_LANDED = 1 << 9
PROFILE_OUTSTANDING = 1 << 8
PROFILE_VALID = 1 << 3
STATUS_ALL = 0x7F
POLL_LIMIT = 200

# Tone 1 of profile 1 in the scan run (order 4, gain 1500), as the testbench
# writes it in scan shift
SCAN_TONE = 0x45DC


def status_mask(*names):
    mask = 0
    for name in names:
        mask |= 1 << STATUS_BITS[name]
    return mask


# ----------------------------------------------------------------------------
# Profiles
# ----------------------------------------------------------------------------

class Profile:
    def __init__(self, orders, gains, last_tone):
        self.orders = list(orders)
        self.gains = list(gains)
        self.last_tone = last_tone

    @property
    def words(self):
        return symbol_words(self.orders, self.last_tone)


# Tone 0 is loaded too, although it must never carry bits.
def uniform_profile(rng, order, low=500, high=1000, last_tone=127):
    orders = [6] + [order] * (TONES - 1)
    gains = [rng.randrange(low, high) for _ in range(TONES)]
    return Profile(orders, gains, last_tone)


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, summary):
        self.name = name
        self.summary = summary
        self.rng = random.Random(seed)
        self.lane = Lane()
        self.profiles = {}
        self.reg = []
        self.axis = []
        self.dac = []
        self.pairs = 0
        self.next_event = 0
        self.words_sent = 0
        self.paused = True
        self.last_well_formed = False
        self.steady = {}
        self.alternatives = {}
        self.rules = {}
        self.free = set()
        self.muted_pairs = 0
        self.sections = []
        self.options = ""

    def section(self, name):
        """Marks where a section of the case starts: the index of its first
        pair, for reading a trace (--sections), and its first entries in the
        register and stream scripts."""
        self.sections.append((name, self.pairs, len(self.reg), len(self.axis)))

    # --- register script ---------------------------------------------------

    def command(self, op, addr=0, data=0, mask=0, count=0, rule=0):
        self.reg.append((op, rule, addr, data, mask, count))

    def write(self, addr, data, count=0, model=True):
        self.command(R_WRITE, addr, data, count=count)
        if model:
            self.lane.write(addr, data)

    def read(self, addr, mask=0xFFFFFFFF, expected=None):
        if expected is None:
            expected = self.lane.read(addr)
        self.command(R_READ, addr, expected, mask)

    def poll(self, addr, expected, mask, limit=POLL_LIMIT):
        self.command(R_POLL, addr, expected, mask, limit)
        if addr == ADDRESS_PROFILE_STATUS and mask & (PROFILE_LANDED | PROFILE_OUTSTANDING):
            self.lane.land()

    # Used after the traffic has drained, so that the last set has landed
    # and its sequence bit is back in PROFILE_STATUS.
    def settle(self):
        self.command(R_WAIT_REG, count=16)
        self.lane.land()

    def read_profile_status(self):
        self.read(ADDRESS_PROFILE_STATUS)

    def check_status(self, clear=True):
        self.read(ADDRESS_STATUS, STATUS_ALL)
        if clear:
            self.write(ADDRESS_STATUS, STATUS_ALL)
            self.read(ADDRESS_STATUS, STATUS_ALL)

    def event(self):
        number = self.next_event
        self.next_event += 1
        return number

    # --- stream script -----------------------------------------------------

    def stream(self, op, count=0, user=0, last=0, data=0):
        self.axis.append((op, count, user, last, data))
        if op == S_WORD:
            self.words_sent += 1
        elif op != S_SIGNAL:
            self.paused = True

    def go(self):
        """Director releases the stream at this point."""
        number = self.event()
        self.command(R_SIGNAL, count=number)
        self.stream(S_WAIT_EVENT, number)

    def collect(self):
        """Move finished pairs to the expected beats, with the form of symbol B."""
        while len(self.lane.outputs) >= 2:
            symbol_a = self.lane.pop_symbol()
            symbol_b = self.lane.pop_symbol()
            assert (symbol_a.part, symbol_b.part) == ("A", "B")

            # The testbench matches each pair that it sees at the DAC port
            # with the oldest pair received, so a muted pair must be muted
            # whole, and a core reset must drop its start before the next
            # pair is sent.
            if symbol_a.muted or symbol_b.muted:
                assert symbol_a.muted and symbol_b.muted
                self.muted_pairs += 1
                continue
            assert not self.muted_pairs
            events = {event.name for event in self.lane.events if event.symbol == symbol_b.index}
            form = B_SHORT if "SHORT" in events else B_LONG if "LONG" in events else B_WELL_FORMED
            steady = self.steady.get(symbol_a.index, False) and self.steady.get(symbol_b.index, False)
            tag = (int(steady) << 2) | form
            for symbol in (symbol_a, symbol_b):
                marks = (self.rules.get(symbol.index, 0) << 8) | (int(symbol.index in self.free) << 10)
                if symbol is symbol_a:
                    marks |= tag << 4
                for word, first in zip(symbol.beats, symbol.first):
                    self.dac.append((word, first, marks if first else 0, 0))
                for word, first in zip(self.alternatives.get(symbol.index, []), symbol.first):
                    self.dac.append((word, first, 0, 1))
            self.pairs += 1

    def words_for(self, profile_number, extra=0, drop=0, payload=None, mark=False):
        """Words of one symbol as the core will map it: a marked symbol with
        the pending profile's last tone, any other with the active one's."""
        lane = self.lane
        orders = lane.tone_orders[profile_number]
        if mark:
            assert profile_number == lane.core_pending
            last_tone = lane.core_pending_last
        elif lane.active_valid:
            assert profile_number == lane.active_profile
            last_tone = lane.active_last
        else:
            last_tone = self.profiles[profile_number].last_tone
        values = payload or [self.rng.getrandbits(6) for _ in range(TONES)]
        words = pack_symbol(values, orders, last_tone)
        # Padding bits after the last tone are random on the wire.
        bits = symbol_bits(orders, last_tone)
        if bits % 32 or not bits:
            tail = bits % 32
            words[-1] |= (self.rng.getrandbits(32) >> tail) << tail
        words = words + [self.rng.getrandbits(32) for _ in range(extra)]
        if drop:
            words = words[:max(1, len(words) - drop)]
        return words

    def symbol(self, words, mark=False, gaps=None, user_late=None, collect=True):
        """One symbol on the stream and in the model.

        A well-formed symbol that follows a well-formed one without a pause,
        and does not switch profile, is steady. A pair of steady symbols must
        start one output slot after the previous pair.
        """
        index = self.lane.symbol_count
        steady = (not self.paused and self.last_well_formed and not any(gaps or [])
                  and not (mark and self.lane.change_outstanding))
        for i, word in enumerate(words):
            last = i == len(words) - 1
            user = (mark and i == 0) or (user_late is not None and i == user_late)
            gap = gaps[i] if gaps else 0
            self.stream(S_WORD, gap, int(user), int(last), word)
            self.lane.push(word, last=last, user=user)
        errors = {event.name for event in self.lane.events if event.symbol == index}
        self.last_well_formed = self.lane.symbol_count > index and not errors & {"SHORT", "LONG"}
        self.steady[index] = steady and self.last_well_formed
        self.paused = False
        if collect:
            self.collect()

    def pairs_of(self, profile_number, count, mark_first=False, gap=None):
        for i in range(2 * count):
            mark = mark_first and i == 0
            words = self.words_for(profile_number, mark=mark)
            gaps = [gap() for _ in words] if gap else None
            self.symbol(words, mark=mark, gaps=gaps)

    def wait_pairs(self):
        self.command(R_WAIT_PAIRS, count=self.pairs)

    def register_reset(self, cycles):
        """Register reset; the next transfer is held from the first cycle after it.

        The port opens at the 8th edge (+2), or at the 14th (+4) when the
        core has applied sequence bit 1, and the acknowledge follows.
        """
        window = (15 << 16) | 19 if self.lane.core_sequence else (9 << 16) | 11
        self.command(R_REG_RESET, mask=window, count=cycles)
        self.lane.register_reset()

    def reset_write(self, addr, data, cycles):
        """Register reset whose pin falls as a write is requested. The write
        is not accepted, and the next transfer is held from the first cycle
        after the reset, with the window of register_reset()."""
        window = (15 << 16) | 19 if self.lane.core_sequence else (9 << 16) | 11
        self.command(R_RESET_WRITE, addr, data, window, cycles)
        self.lane.reset_write(addr, data)

    # --- profiles ----------------------------------------------------------

    def load_profile(self, number, profile, during_reset=False):
        self.profiles[number] = profile
        flag = (DURING_CORE_RESET if during_reset else 0) | QUICK
        for tone in range(TONES):
            entry = ((profile.orders[tone] & 7) << 12) | (profile.gains[tone] & 0xFFF)
            self.write(ADDRESS_TONE + 128 * number + tone, entry, count=flag)
        self.write(ADDRESS_LAST_TONE + number, profile.last_tone, count=flag)

    def switch(self, number):
        """Pending write, wait for it to land; the next marked symbol uses it.

        It waits for the traffic already queued first, because a mark in that
        traffic would otherwise meet the new pending profile.
        """
        self.wait_pairs()
        self.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
        self.write(ADDRESS_PENDING_PROFILE, number)
        self.poll(ADDRESS_PROFILE_STATUS, PROFILE_LANDED | (number << 4), PROFILE_LANDED | 0x70)
        self.read_profile_status()

    # --- start and end -----------------------------------------------------

    def prologue(self, profiles, out_gain=None):
        """Power-up, with the tone tables written during the core reset."""
        for number, profile in profiles.items():
            self.load_profile(number, profile, during_reset=True)
        if out_gain is not None:
            self.write(ADDRESS_OUT_GAIN, out_gain, count=DURING_CORE_RESET)
        self.read(ADDRESS_ID)
        self.command(R_CORE_RELEASE)
        self.poll(ADDRESS_PROFILE_STATUS, PROFILE_READY, PROFILE_READY)
        self.read_profile_status()

    def finish(self):
        self.stream(S_END)
        self.wait_pairs()
        self.settle()
        self.check_status()
        self.read_profile_status()
        self.command(R_END)

    # --- output ------------------------------------------------------------

    def save(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        header = (f"// Generated by tests/gen_cases.py{self.options} from the reference model; do not edit.\n"
                  f"// {self.name}: {self.summary}\n")
        with open(folder / f"{self.name}.reg", "w") as handle:
            handle.write(header)
            handle.write("// op addr data mask count\n")
            for op, rule, addr, data, mask, count in self.reg:
                handle.write(f"{op:02x}{rule:02x}{addr:04x}{data:08x}{mask:08x}{count:08x}\n")
        with open(folder / f"{self.name}.axis", "w") as handle:
            handle.write(header)
            handle.write("// op count user,last data\n")
            for op, count, user, last, data in self.axis:
                handle.write(f"{op:02x}{count:04x}{(user << 1) | last:02x}{data:08x}\n")
        with open(folder / f"{self.name}.dac", "w") as handle:
            handle.write(header)
            handle.write(f"// {len(self.dac)} beats, {self.pairs} pairs; kind, form of B, first, data\n")
            for word, first, marks, kind in self.dac:
                handle.write(f"{kind:x}{marks | int(first):03x}{word:016x}\n")
            handle.write("f" + "0" * 19 + "\n")


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload():
    case = Case("workload", 1, "64-QAM on every tone, one pair idle then 17 pairs back to back")
    full = uniform_profile(case.rng, 6)
    case.prologue({1: full}, out_gain=240)
    case.switch(1)
    case.go()
    case.pairs_of(1, 1, mark_first=True)
    case.wait_pairs()
    case.command(R_MEASURE, count=case.pairs)
    case.go()
    case.pairs_of(1, 17)
    case.finish()
    return case


def case_profiles():
    case = Case("profiles", 2, "marked switches, refused writes, last tone and order code 7")
    rng = case.rng
    full = uniform_profile(rng, 6)
    sixteen = Profile([0] + [4] * 125 + [2, 2], [0] + [rng.randrange(800, 1600) for _ in range(127)], 127)
    sixteen.orders[0] = 5
    assert sixteen.words == 16 and full.words == 24
    mixed = Profile([rng.randrange(8) for _ in range(TONES)],
                    [rng.randrange(300, 1500) for _ in range(TONES)], 90)
    mixed.orders[3] = 7
    spare = uniform_profile(rng, 3, 1000, 2000)
    case.prologue({1: full, 5: sixteen, 3: mixed, 6: spare}, out_gain=200)

    # A pending write right behind another is refused until that one has
    # landed. Before the first mark no profile is active, so a landed
    # pending profile can still be replaced.
    case.write(ADDRESS_PENDING_PROFILE, 5, count=QUICK)
    case.write(ADDRESS_PENDING_PROFILE, 1)
    case.read(ADDRESS_PENDING_PROFILE)
    case.check_status()
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_LANDED | (5 << 4), PROFILE_LANDED | 0x70)
    case.write(ADDRESS_PENDING_PROFILE, 1)
    case.read(ADDRESS_PENDING_PROFILE)
    case.read(ADDRESS_STATUS, STATUS_ALL)
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_LANDED | (1 << 4), PROFILE_LANDED | 0x70)
    case.read_profile_status()
    case.go()
    case.pairs_of(1, 2, mark_first=True)

    # refused pending write, then refused tone writes to active and pending
    case.wait_pairs()
    case.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
    case.write(ADDRESS_PENDING_PROFILE, 5)
    case.write(ADDRESS_PENDING_PROFILE, 3)
    case.read(ADDRESS_PENDING_PROFILE)
    case.read(ADDRESS_STATUS, status_mask("PEND_REFUSED", "TONE_REFUSED"))
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_LANDED | (5 << 4), PROFILE_LANDED | 0x70)
    case.read_profile_status()
    case.write(ADDRESS_TONE + 128 * 1 + 10, 0x6FFF)
    case.read(ADDRESS_STATUS, status_mask("PEND_REFUSED", "TONE_REFUSED"))
    case.write(ADDRESS_TONE + 128 * 5 + 20, 0x1123)
    case.check_status()

    # switch on symbol B, between profiles of 24 and 16 words, after two
    # unmarked pairs that must still use the active profile
    case.go()
    case.pairs_of(1, 2)
    case.symbol(case.words_for(1))
    case.symbol(case.words_for(5, mark=True), mark=True)
    case.pairs_of(5, 2)

    # mark with no change outstanding
    case.wait_pairs()
    case.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
    case.read_profile_status()
    case.go()
    case.pairs_of(5, 1, mark_first=True)
    case.wait_pairs()
    case.read_profile_status()

    # A new last tone of the active profile waits for the next mark.
    case.write(ADDRESS_LAST_TONE + 5, 100)
    case.settle()
    case.read_profile_status()
    case.go()
    case.pairs_of(5, 1)
    case.pairs_of(5, 1, mark_first=True)
    case.pairs_of(5, 1)
    case.wait_pairs()
    case.write(ADDRESS_LAST_TONE + 5, 127)
    case.go()
    case.pairs_of(5, 1, mark_first=True)

    # profile 1 is neither active nor pending now, so it can be rewritten
    for tone in range(1, TONES, 9):
        case.write(ADDRESS_TONE + 128 * 1 + tone, (rng.randrange(7) << 12) | rng.randrange(4096))
    case.read(ADDRESS_STATUS, STATUS_ALL)
    case.switch(1)
    case.go()
    case.pairs_of(1, 1, mark_first=True)

    # last tone 90 with order code 7
    case.switch(3)
    case.go()
    case.pairs_of(3, 2, mark_first=True)

    # last tone of a profile that is not in use, then switch to it
    case.wait_pairs()
    case.write(ADDRESS_LAST_TONE + 6, 40)
    case.profiles[6].last_tone = 40
    case.read(ADDRESS_LAST_TONE + 6)
    case.switch(6)
    case.go()
    case.symbol(case.words_for(3))
    case.symbol(case.words_for(6, mark=True), mark=True)
    case.pairs_of(6, 1)
    case.finish()
    return case


def case_core_reset():
    case = Case("core_reset", 3, "core reset alone in mid-traffic, then each port in its first cycle")
    rng = case.rng
    full = uniform_profile(rng, 6)
    sixteen = uniform_profile(rng, 4, 700, 1400)
    case.prologue({1: full, 2: sixteen}, out_gain=180)
    case.switch(1)
    case.go()
    case.pairs_of(1, 2, mark_first=True)

    # A received pair in the IFFT and a partial pair are both dropped.
    # A garbage word is on the bus during the reset and just after it.
    case.stream(S_WAIT_PAIRS, case.pairs)
    case.symbol(case.words_for(1), collect=False)
    case.symbol(case.words_for(1), collect=False)
    partial = case.words_for(1)
    for word in partial[:10]:
        case.stream(S_WORD, 0, 0, 0, word)
        case.lane.push(word)
    case.stream(S_CORE_RESET, 150, 1, 0, 0)
    case.lane.core_reset()
    case.command(R_WAIT_CORE_LOW)
    case.write(ADDRESS_LAST_TONE + 7, 55, count=DURING_CORE_RESET)
    case.command(R_WAIT_CORE_UP)
    case.read(ADDRESS_ID)
    for word in partial[10:13]:
        case.stream(S_WORD, 0, 0, 0, word)
        case.lane.push(word)
    case.pairs_of(1, 2, mark_first=True)
    case.wait_pairs()
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_VALID, PROFILE_VALID | PROFILE_OUTSTANDING)
    case.read_profile_status()
    case.read(ADDRESS_LAST_TONE + 7)
    case.read(ADDRESS_OUT_GAIN)

    # The active profile is lost, and symbol A after the reset uses the
    # pending one. The marked word meets the first cycle after the reset.
    case.switch(2)
    case.go()
    case.stream(S_WAIT_PAIRS, case.pairs)
    for word in case.words_for(1)[:5]:
        case.stream(S_WORD, 0, 0, 0, word)
        case.lane.push(word)
    case.stream(S_WAIT_CYCLES, 20)
    case.stream(S_CORE_RESET, 120, 0, 0, 0)
    case.lane.core_reset()
    case.command(R_WAIT_CORE_LOW)
    case.command(R_WAIT_CORE_UP)
    case.write(ADDRESS_LAST_TONE + 6, 33)
    case.pairs_of(2, 2, mark_first=True)
    case.read(ADDRESS_LAST_TONE + 6)

    # With the stream paused, the state between the reset and the first mark
    # is seen: no active profile, the pending one landed again.
    case.wait_pairs()
    case.command(R_CORE_RESET, count=80)
    case.lane.core_reset()
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_READY | PROFILE_LANDED, PROFILE_READY | PROFILE_LANDED)
    case.read_profile_status()
    case.write(ADDRESS_OUT_GAIN, 150)
    case.settle()
    case.read_profile_status()
    case.go()
    case.pairs_of(2, 1, mark_first=True)
    case.wait_pairs()
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_VALID, PROFILE_VALID | PROFILE_OUTSTANDING)
    case.read_profile_status()

    # A reset in the middle of a pair's output cuts it short; the rest of
    # its beats are skipped.
    case.wait_pairs()
    case.go()
    case.stream(S_WAIT_PAIRS, case.pairs)
    case.pairs_of(2, 1)
    case.stream(S_WAIT_BEATS, len(case.dac) - 45)
    case.stream(S_CORE_RESET, 60, 0, 0, 0)
    case.lane.core_reset()
    case.pairs_of(2, 1, mark_first=True)
    case.finish()
    return case


def case_reset_tone():
    case = Case("reset_tone", 14, "tone writes to profile 0 between a core reset and the first mark")
    rng = case.rng
    four = uniform_profile(rng, 4, 700, 1400)
    case.prologue({2: four}, out_gain=200)

    # First mark after power-up on profile 0. Profile 0 is the core's pending
    # profile after power-up, so its tone writes are refused until another
    # pending profile has landed.
    zero = uniform_profile(rng, 6, 400, 900)
    case.switch(2)
    case.load_profile(0, zero)
    case.read(ADDRESS_STATUS, STATUS_ALL)

    # Before the first mark no profile is active, so profile 0 may replace
    # the landed one.
    case.write(ADDRESS_PENDING_PROFILE, 0)
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_LANDED, PROFILE_LANDED | 0x70)
    case.read_profile_status()
    case.go()
    case.pairs_of(0, 2, mark_first=True)

    def rewrite_low_tones():
        for tone in range(36):
            order = rng.randrange(1, 7)
            gain = rng.randrange(1000, 1800)
            case.write(ADDRESS_TONE + tone, (order << 12) | gain, count=QUICK)

    # The copy can still show the state from before the reset, so the poll
    # waits for no profile active and profile 2 landed again.
    def after_reset():
        case.command(R_WAIT_CORE_LOW)
        case.command(R_WAIT_CORE_UP)
        case.poll(ADDRESS_PROFILE_STATUS, PROFILE_READY | PROFILE_LANDED | (2 << 4),
                  PROFILE_READY | PROFILE_LANDED | PROFILE_VALID | 0x70)

        # neither write refused
        rewrite_low_tones()
        case.read(ADDRESS_STATUS, STATUS_ALL)
        case.write(ADDRESS_PENDING_PROFILE, 0)
        case.read(ADDRESS_STATUS, STATUS_ALL)

        case.poll(ADDRESS_PROFILE_STATUS, PROFILE_LANDED, PROFILE_LANDED | 0x70)
        case.read_profile_status()
        case.go()
        case.pairs_of(0, 2, mark_first=True)

    # core reset with profile 2 active, in the middle of a pair
    case.switch(2)
    case.go()
    case.pairs_of(2, 2, mark_first=True)
    case.stream(S_WAIT_PAIRS, case.pairs)
    case.symbol(case.words_for(2), collect=False)
    for word in case.words_for(2)[:6]:
        case.stream(S_WORD, 0, 0, 0, word)
        case.lane.push(word)
    case.stream(S_CORE_RESET, 100, 0, 0, 0)
    case.lane.core_reset()
    after_reset()

    # core reset with profile 0 active and profile 2 pending
    case.switch(2)
    case.go()
    case.pairs_of(0, 1)
    case.stream(S_WAIT_PAIRS, case.pairs)
    for word in case.words_for(0)[:9]:
        case.stream(S_WORD, 0, 0, 0, word)
        case.lane.push(word)
    case.stream(S_CORE_RESET, 40, 0, 0, 0)
    case.lane.core_reset()
    after_reset()
    case.finish()
    return case


def case_reg_reset():
    case = Case("reg_reset", 4, "register reset alone in mid-traffic, active and pending profiles kept")
    rng = case.rng
    mixed = Profile([0] + [rng.choice([2, 4, 6]) for _ in range(127)],
                    [rng.randrange(900, 1400) for _ in range(TONES)], 90)
    full = uniform_profile(rng, 6, 900, 1400)
    case.prologue({3: mixed, 1: full})
    case.switch(3)
    case.go()
    case.pairs_of(3, 1, mark_first=True)
    case.pairs_of(3, 5)

    # The reset lands during the third pair; the first request meets the
    # first cycle after it.
    case.command(R_WAIT_WORDS, count=case.words_sent - 5 * 2 * mixed.words)
    case.register_reset(8)
    case.read(ADDRESS_PENDING_PROFILE)
    case.read(ADDRESS_OUT_GAIN)
    case.read(ADDRESS_LAST_TONE + 3)
    case.read(ADDRESS_STATUS, STATUS_ALL)
    case.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
    case.read_profile_status()
    case.wait_pairs()

    # An outstanding change survives the reset and lands at the next mark.
    case.switch(1)
    case.go()
    case.pairs_of(3, 4)
    case.command(R_WAIT_WORDS, count=case.words_sent - 3 * 2 * mixed.words)
    case.register_reset(6)
    case.read(ADDRESS_PENDING_PROFILE)
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_LANDED, PROFILE_LANDED)
    case.write(ADDRESS_LAST_TONE + 5, 50)
    case.settle()
    case.read_profile_status()
    case.wait_pairs()
    case.go()
    case.pairs_of(1, 2, mark_first=True)

    # Two accepted pending writes leave the core on sequence bit 0, so the
    # port opens earlier after this third reset.
    case.wait_pairs()
    case.switch(3)
    case.go()
    case.pairs_of(3, 1, mark_first=True)
    case.switch(1)
    case.go()
    case.pairs_of(1, 1, mark_first=True)
    case.pairs_of(1, 3)
    assert case.lane.core_sequence == 0
    case.command(R_WAIT_WORDS, count=case.words_sent - 2 * 2 * full.words)
    case.register_reset(10)
    case.read(ADDRESS_OUT_GAIN)
    case.read(ADDRESS_LAST_TONE + 1)
    case.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
    case.read_profile_status()

    # A core event after a reset would make the status reads above depend on timing.
    assert not case.lane.events, case.lane.event_names()
    case.finish()
    return case


def case_sparse():
    case = Case("sparse", 5, "BPSK, spread, sparse, empty and short-range profiles")
    rng = case.rng
    bpsk = uniform_profile(rng, 1, 2000, 4000)
    spread = Profile([0] * TONES, [rng.randrange(3000, 4096) for _ in range(TONES)], 127)
    spread.orders[1] = spread.orders[127] = 1
    sparse = Profile([0] * TONES, [rng.randrange(1000, 4096) for _ in range(TONES)], 127)
    for tone in rng.sample(range(1, TONES), 12):
        sparse.orders[tone] = rng.randrange(1, 7)
    empty = Profile([rng.choice([0, 7]) for _ in range(TONES)], [rng.randrange(4096) for _ in range(TONES)], 127)
    low = Profile([6] * TONES, [rng.randrange(800, 1600) for _ in range(TONES)], 33)
    case.prologue({1: bpsk, 2: spread, 3: sparse, 4: empty, 5: low}, out_gain=400)
    for number in (1, 2, 3, 4, 5):
        case.switch(number)
        case.go()
        case.pairs_of(number, 2, mark_first=True)

    # one-word profiles: long symbols A, repeat marks and gaps before the word
    for number in (2, 4):
        case.switch(number)
        case.go()
        case.pairs_of(number, 1, mark_first=True)
        case.symbol(case.words_for(number, extra=1))
        case.symbol(case.words_for(number), gaps=[30])
        case.symbol(case.words_for(number, extra=2), gaps=[5, 0, 0])
        case.symbol(case.words_for(number))
        case.symbol(case.words_for(number), mark=True)
        case.symbol(case.words_for(number), gaps=[3])
        case.symbol(case.words_for(number, mark=True), mark=True, gaps=[12])
        case.symbol(case.words_for(number))
        case.pairs_of(number, 2, gap=lambda: rng.choice([0, 1, 7]))

    # profile 0 is free once another profile is active and pending
    case.wait_pairs()
    zero = uniform_profile(rng, 2, 1500, 3000)
    case.load_profile(0, zero)
    case.switch(0)
    case.go()
    case.pairs_of(0, 1, mark_first=True)
    case.finish()
    return case


def _coherent_profile(gain):
    return Profile([0] + [6] * 127, [0] + [gain] * 127, 127)


# Payload 36 puts every 64-QAM tone on the corner point (7, 7).
CORNER = [36] * TONES


def _pair_flags(profile, payload_a, payload_b, out_gain):
    points_a, _, _ = map_symbol(pack_symbol(payload_a, profile.orders, 127), profile.orders, profile.gains, 127)
    points_b, _, _ = map_symbol(pack_symbol(payload_b, profile.orders, 127), profile.orders, profile.gains, 127)
    result = transmit_pair(points_a, points_b, out_gain)
    return result.sat1, result.sat2, result.clip_a or result.clip_b


def case_errors():
    case = Case("errors", 6, "short and long symbols and late marks")
    rng = case.rng
    full = uniform_profile(rng, 6, 400, 800)
    spread = Profile([0] * TONES, [rng.randrange(3000, 4096) for _ in range(TONES)], 127)
    spread.orders[1] = spread.orders[127] = 1
    case.prologue({1: full, 2: spread}, out_gain=240)
    case.switch(1)
    case.go()
    case.pairs_of(1, 1, mark_first=True)

    segments = [
        lambda: (case.symbol(case.words_for(1, drop=6)), case.symbol(case.words_for(1))),
        lambda: (case.symbol(case.words_for(1)), case.symbol(case.words_for(1)[:1])),
        lambda: (case.symbol(case.words_for(1, drop=4)), case.symbol(case.words_for(1, drop=7))),
        lambda: (case.symbol(case.words_for(1, extra=3)), case.symbol(case.words_for(1))),
        lambda: (case.symbol(case.words_for(1)), case.symbol(case.words_for(1, extra=1))),
        lambda: (case.symbol(case.words_for(1), user_late=3), case.symbol(case.words_for(1))),
        lambda: (case.symbol(case.words_for(1, drop=22)), case.symbol(case.words_for(1))),
        lambda: (case.symbol(case.words_for(1)), case.symbol(case.words_for(1, drop=22))),
    ]
    for body in segments:
        case.go()
        body()
        case.wait_pairs()
        case.settle()
        case.check_status()

    # long symbol B on a one-word profile
    case.switch(2)
    case.go()
    case.pairs_of(2, 1, mark_first=True)
    case.symbol(case.words_for(2))
    case.symbol(case.words_for(2, extra=1))
    case.wait_pairs()
    case.settle()
    case.check_status()

    # Long marked symbols that switch profile, whose length the ingress
    # cannot know ahead, with and without a pause before the dropped words:
    # symbol A on the full profile, then symbol B back on the one-word profile.
    for pause in (0, 100):
        case.switch(1)
        case.go()
        words = case.words_for(1, mark=True, extra=2)
        case.symbol(words, mark=True, gaps=[0] * (len(words) - 2) + [pause, 0])
        case.symbol(case.words_for(1))
        case.wait_pairs()
        case.settle()
        case.check_status()

        case.switch(2)
        case.go()
        case.symbol(case.words_for(1))
        case.symbol(case.words_for(2, mark=True, extra=1), mark=True, gaps=[0, pause])
        case.wait_pairs()
        case.settle()
        case.check_status()
    case.finish()
    return case


def case_events():
    case = Case("events", 9, "every status event twice, clamps at both passes and the DAC")
    rng = case.rng
    full = uniform_profile(rng, 6, 400, 800)
    sat1 = _coherent_profile(4095)
    sat2 = _coherent_profile(1000)
    assert _pair_flags(sat1, CORNER, CORNER, 10) == (True, True, False)
    assert _pair_flags(sat2, CORNER, CORNER, 10) == (False, True, False)
    case.prologue({1: full, 2: sat1, 3: sat2}, out_gain=240)
    case.switch(1)
    case.go()
    case.pairs_of(1, 1, mark_first=True)

    # The cleared status is read again once any merged event has settled.
    def quiet_check():
        case.wait_pairs()
        case.settle()
        case.check_status()
        case.settle()
        case.read(ADDRESS_STATUS, STATUS_ALL)

    # Each event is raised twice with a clear between, so that its crossing
    # is seen to return and to carry a second event.
    for _ in range(2):
        case.go()
        case.symbol(case.words_for(1, drop=5))
        case.symbol(case.words_for(1))
        quiet_check()

    # two events of one kind close together are merged into one setting
    case.go()
    for _ in range(2):
        case.symbol(case.words_for(1, drop=4))
        case.symbol(case.words_for(1))
    quiet_check()
    for extra_a, extra_b in ((2, 0), (0, 2)):
        case.go()
        case.symbol(case.words_for(1, extra=extra_a))
        case.symbol(case.words_for(1, extra=extra_b))
        quiet_check()

    # the trailing words of a long symbol arrive after the mapper has finished it
    case.go()
    words = case.words_for(1, extra=2)
    case.symbol(words, gaps=[0] * (len(words) - 2) + [80, 3])
    case.symbol(case.words_for(1))
    quiet_check()

    # clamps in each pass at a low output gain
    case.write(ADDRESS_OUT_GAIN, 10)
    for number in (2, 2, 3, 3):
        if case.lane.core_pending != number:
            case.switch(number)
        case.go()
        case.symbol(case.words_for(number, payload=CORNER, mark=True), mark=True)
        case.symbol(case.words_for(number, payload=CORNER))
        quiet_check()

    # clip at the DAC alone, then gains that clip nothing
    case.switch(1)
    for gain in (4095, 4000, 1, 700):
        case.write(ADDRESS_OUT_GAIN, gain)
        case.go()
        case.pairs_of(1, 1, mark_first=(gain == 4095))
        quiet_check()

    # Symbol A runs short at its last tones and symbol B at its second group,
    # so the second SHORT is raised while the first one crosses. SHORT is
    # cleared as soon as it is seen, and the second event must set it again.
    short = status_mask("SHORT")
    case.go()
    case.command(R_CATCH, ADDRESS_STATUS, short, short, POLL_LIMIT)
    case.symbol(case.words_for(1, drop=1))
    case.symbol(case.words_for(1, drop=23))
    case.wait_pairs()
    case.settle()
    case.read(ADDRESS_STATUS, STATUS_ALL)
    case.check_status()
    case.finish()
    return case


def case_flow():
    case = Case("flow", 7, "source gaps, starvation and DAC idle between pairs")
    rng = case.rng
    full = uniform_profile(rng, 6)
    case.prologue({1: full}, out_gain=240)
    case.switch(1)
    case.go()

    def light():
        return rng.choice([0, 0, 0, 1, 2, 5])

    case.pairs_of(1, 2, mark_first=True, gap=light)
    for pause_at in (3, 20):
        words = case.words_for(1)
        gaps = [0] * len(words)
        gaps[pause_at] = 600
        case.symbol(words, gaps=gaps)
        case.symbol(case.words_for(1), gaps=[light() for _ in words])
    case.stream(S_WAIT_CYCLES, 900)
    case.pairs_of(1, 1)
    case.stream(S_WAIT_CYCLES, 300)
    case.pairs_of(1, 3, gap=lambda: rng.choice([0, 1]))
    words = case.words_for(1)
    case.symbol(words, gaps=[0] * (len(words) - 1) + [400])
    case.symbol(case.words_for(1), gaps=[250] + [0] * (len(words) - 1))
    case.finish()
    return case


def case_registers():
    case = Case("registers", 8, "every register, unused addresses and bits, write-one-to-clear")
    rng = case.rng
    full = uniform_profile(rng, 6)
    case.prologue({1: full})
    used = [ADDRESS_ID, ADDRESS_PENDING_PROFILE, ADDRESS_PROFILE_STATUS, ADDRESS_STATUS, ADDRESS_OUT_GAIN]
    used += [ADDRESS_LAST_TONE + p for p in range(8)]

    def read_all():
        for address in used:
            case.read(address)

    read_all()
    for p in range(8):
        case.write(ADDRESS_LAST_TONE + p, 0xFFFFFF80 | (p * 13 + 40))
    case.write(ADDRESS_OUT_GAIN, 0xFFFFFFFF)
    read_all()
    case.write(ADDRESS_LAST_TONE + 1, 127)
    case.write(ADDRESS_OUT_GAIN, 0xABC)
    case.write(ADDRESS_ID, 0)
    case.write(ADDRESS_PROFILE_STATUS, 0xFFFFFFFF)
    read_all()

    # unused addresses, among them every single-bit neighbour of a used one
    unused = {0x0001, 0x0006, 0x0007, 0x000F, 0x0018, 0x001F, 0x0800, 0x0FFF, 0x1400, 0x7FFF, 0xFFFF}
    for address in used + [ADDRESS_TONE]:
        for bit in range(16):
            other = address ^ (1 << bit)
            if other not in used and not ADDRESS_TONE <= other < ADDRESS_TONE + 1024:
                unused.add(other)
    for address in sorted(unused):
        case.write(address, 0x5A5A5A5A ^ address)
        case.read(address, expected=0)
    read_all()

    # write-one-to-clear, with two refusals as the source of set bits
    case.write(ADDRESS_OUT_GAIN, 300)
    case.switch(1)
    case.go()
    case.pairs_of(1, 1, mark_first=True)
    case.wait_pairs()
    case.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
    case.write(ADDRESS_PENDING_PROFILE, 2)
    case.write(ADDRESS_PENDING_PROFILE, 3)
    case.write(ADDRESS_TONE + 128 * 1 + 1, 0x1111)
    case.read(ADDRESS_STATUS, STATUS_ALL)
    case.write(ADDRESS_STATUS, 0)
    case.read(ADDRESS_STATUS, STATUS_ALL)
    case.write(ADDRESS_STATUS, 1 << STATUS_BITS["PEND_REFUSED"])
    case.read(ADDRESS_STATUS, STATUS_ALL)
    case.write(ADDRESS_STATUS, 1 << STATUS_BITS["TONE_REFUSED"])
    case.read(ADDRESS_STATUS, STATUS_ALL)
    case.read(ADDRESS_TONE + 128 * 3 + 7)

    case.write(ADDRESS_OUT_GAIN, 37)
    case.go()
    case.pairs_of(1, 1)
    case.finish()
    return case


def case_reset_write():
    case = Case("reset_write", 17, "writes requested as the register reset falls, none of them accepted")
    rng = case.rng
    full = uniform_profile(rng, 6, 400, 800)
    sixteen = uniform_profile(rng, 4, 700, 1400)
    eight = uniform_profile(rng, 2, 1500, 3000)
    case.prologue({1: full, 2: sixteen, 3: eight})
    case.switch(1)
    case.go()
    case.pairs_of(1, 1, mark_first=True)

    # Idle lane. The transfer held from the first cycle after each reset is
    # a read, and the pairs after it show that the write was not accepted.
    # OUT_GAIN keeps its reset value throughout, so the defaults set of every
    # reset changes nothing in the core.
    case.wait_pairs()
    case.reset_write(ADDRESS_OUT_MUTE, 1, 8)
    case.read(ADDRESS_OUT_MUTE)
    case.read(ADDRESS_STATUS, STATUS_ALL)
    case.go()
    case.pairs_of(1, 1)

    case.wait_pairs()
    case.reset_write(ADDRESS_OUT_GAIN, 4095, 8)
    case.read(ADDRESS_OUT_GAIN)
    case.go()
    case.pairs_of(1, 1)

    case.wait_pairs()
    case.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
    case.reset_write(ADDRESS_PENDING_PROFILE, 2, 8)
    case.read_profile_status()
    case.read(ADDRESS_PENDING_PROFILE)
    case.go()
    case.pairs_of(1, 1, mark_first=True)

    # Profile 3 is neither active nor pending, so the tone write would be
    # taken if the port were open. The pair after the switch maps tone 9 as
    # loaded.
    case.wait_pairs()
    case.reset_write(ADDRESS_TONE + 128 * 3 + 9, (1 << 12) | 4000, 8)
    case.read(ADDRESS_STATUS, STATUS_ALL)
    case.switch(3)
    case.go()
    case.pairs_of(3, 1, mark_first=True)

    # Sustained traffic on profile 3, with the same writes one after another,
    # each once the first pair of its block of eight has been taken. Every
    # pair is sent at the reset value of OUT_GAIN, and each block's mark
    # keeps profile 3.
    case.wait_pairs()
    case.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
    case.go()
    writes = [(ADDRESS_OUT_MUTE, 1, ADDRESS_OUT_MUTE),
              (ADDRESS_OUT_GAIN, 4095, ADDRESS_OUT_GAIN),
              (ADDRESS_PENDING_PROFILE, 2, ADDRESS_PROFILE_STATUS),
              (ADDRESS_TONE + 128 * 2 + 20, (3 << 12) | 3900, ADDRESS_STATUS)]
    for address, data, check in writes:
        taken = case.words_sent + 2 * eight.words
        case.pairs_of(3, 1, mark_first=True)
        case.pairs_of(3, 7)
        case.command(R_WAIT_WORDS, count=taken)
        case.reset_write(address, data, 8)
        case.read(check, STATUS_ALL if check == ADDRESS_STATUS else 0xFFFFFFFF)
    case.pairs_of(3, 2)
    case.wait_pairs()
    case.read_profile_status()

    # Profile 2 was named by the lost pending write and holds the lost tone
    # write. It is switched to only now, and maps tone 20 as loaded.
    case.switch(2)
    case.go()
    case.pairs_of(2, 1, mark_first=True)
    case.finish()
    return case


def random_profile(rng):
    orders = [rng.choice([0, 1, 2, 3, 4, 5, 6, 6, 6, 7]) for _ in range(TONES)]
    gains = [rng.randrange(200, 1400) for _ in range(TONES)]
    last_tone = rng.choice([127, 127, 127, rng.randrange(1, 127)])
    return Profile(orders, gains, last_tone)


def case_mixed(name, seed):
    """Random switches, gaps, long symbols and register traffic.

    Short symbols are left to the errors case, so that a fault in their
    pacing does not hide the rest.
    """
    case = Case(name, seed, "random profile switches, gaps, long symbols and register traffic")
    rng = case.rng
    profiles = {number: random_profile(rng) for number in rng.sample(range(8), 5)}
    case.prologue(profiles, out_gain=rng.randrange(150, 400))
    numbers = sorted(profiles)
    active = rng.choice(numbers)
    case.switch(active)
    case.go()
    case.pairs_of(active, 1, mark_first=True)

    def gap():
        return rng.choice([0, 0, 0, 0, 1, 3, rng.randrange(40)])

    for _ in range(14):
        action = rng.choice(["pairs", "switch", "switch", "long", "gain", "tones", "mark", "status", "last"])
        if action == "pairs":
            case.go()
            case.pairs_of(active, rng.randrange(1, 3), gap=gap)
        elif action == "switch":
            target = rng.choice([n for n in numbers if n != active])
            case.wait_pairs()
            case.switch(target)
            case.go()
            case.pairs_of(active, rng.randrange(2))
            if rng.random() < 0.5:
                case.symbol(case.words_for(active))
                case.symbol(case.words_for(target, mark=True), mark=True)
            else:
                case.pairs_of(target, 1, mark_first=True, gap=gap)
            active = target
        elif action == "long":
            case.go()
            case.symbol(case.words_for(active, extra=rng.randrange(1, 4)))
            case.symbol(case.words_for(active, extra=rng.randrange(2)),
                        user_late=0 if rng.random() < 0.5 else None)
        elif action == "gain":
            case.wait_pairs()
            case.write(ADDRESS_OUT_GAIN, rng.randrange(1, 600))
            case.go()
            case.pairs_of(active, 1)
        elif action == "tones":
            case.wait_pairs()
            case.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
            target = rng.choice([n for n in numbers if n != active])
            for tone in rng.sample(range(TONES), 12):
                case.write(ADDRESS_TONE + 128 * target + tone,
                           (rng.randrange(8) << 12) | rng.randrange(200, 1400), count=QUICK)
            case.write(ADDRESS_TONE + 128 * active + rng.randrange(TONES), 0x6FFF)
        elif action == "mark":
            case.wait_pairs()
            case.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
            case.go()
            case.pairs_of(active, 1, mark_first=True)
        elif action == "status":
            case.wait_pairs()
            case.settle()
            case.check_status()
        elif action == "last":
            target = rng.choice([n for n in numbers if n != active])
            case.wait_pairs()
            case.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
            last_tone = rng.randrange(1, 128)
            case.write(ADDRESS_LAST_TONE + target, last_tone)
            case.profiles[target].last_tone = last_tone
    case.finish()
    return case


def case_scan_clocks():
    """Func part of the scan run. The testbench writes tone word 0 of
    profile 1 before it, in capture and in shift, with only tone 1 loaded."""
    case = Case("scan_clocks", 13, "pairs on tone 1 of profile 1, written by the testbench in scan shift")
    orders = [0] * TONES
    gains = [0] * TONES
    orders[1] = SCAN_TONE >> 12
    gains[1] = SCAN_TONE & 0xFFF
    case.profiles[1] = Profile(orders, gains, 1)
    for tone in range(4):
        case.lane.write(ADDRESS_TONE + 128 + tone, SCAN_TONE if tone == 1 else 0)
    case.write(ADDRESS_LAST_TONE + 1, 1, count=DURING_CORE_RESET | QUICK)
    case.write(ADDRESS_OUT_GAIN, 240, count=DURING_CORE_RESET)
    case.read(ADDRESS_ID)
    case.command(R_CORE_RELEASE)
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_READY, PROFILE_READY)
    case.read_profile_status()
    case.switch(1)
    case.go()
    case.pairs_of(1, 2, mark_first=True)
    case.finish()
    return case


# Gaps before a marked word, in core cycles, that step across the cycle in
# which a set lands
GAP_SWEEP = [0, 8] + list(range(12, 28)) + [36]


# ----------------------------------------------------------------------------
# Timing of the OUT_GAIN sweep (case S10) by built size
# ----------------------------------------------------------------------------

# Latency from t0 to dac_first of symbol A (specification, section 7.3), and
# the lead with which OUT_GAIN is taken before dac_first (interface
# datasheet, section 4)
LATENCY = {2: 306, 4: 174}
GAIN_LEAD = 3

# The bench's clocks (specification, section 8.1), in ns
CORE_NS = 0.8888
REG_NS = 10.0


def symbol_cycles(points):
    """Cycles between the dac_first of symbols A and B: 34 beats, one every
    4/POINTS cycles (interface datasheet, section 4)."""
    return 34 * 4 // points


def slot_cycles(points):
    """Cycles between the starts t0 of two pairs (specification, section 7.2)."""
    return 272 // points


def write_landing():
    """Bounds, in core cycles after the count of R_WAIT_CORE has run out, of
    the cycle in which an OUT_GAIN write of the next command has cfg_load high.

    The director waits for the next falling clk_reg edge (0 to one register
    period) and raises reg_req there. The write is taken at the next rising
    edge E (half a period), and its set is sent at E+1 (one period; no set is
    in flight during the sweep), interface datasheet, section 5.2. cfg_load
    is high after the 3rd clk_core edge that follows the send edge, +1 for the
    crossing (section 7.1), which is more than 2 and at most 4 cycles.
    """
    ratio = REG_NS / CORE_NS
    return 0.5 * ratio + ratio + 2, ratio + 0.5 * ratio + ratio + 4


def s10_sample_points(points):
    """Cycles after t0 before which a set must land for symbols A and B to
    take it: a set with cfg_load in cycle L applies to a symbol whose
    dac_first is in cycle L + 3 or later."""
    sample_a = LATENCY[points] - GAIN_LEAD
    return sample_a, sample_a + symbol_cycles(points)


def s10_delays(points):
    """Delays from the trial pair's last word (t0) to the OUT_GAIN write.

    Two windows of 16 consecutive delays end 20 cycles before the sample
    points of symbols A and B. Each holds the delay at which its symbol
    changes outcome for any landing time from 19 cycles to the slowest of
    write_landing(), with 3 cycles to spare at that end, whatever the phase
    of clk_reg. Four delays outside the windows fix each outcome: one
    before A's window (both symbols take the new gain), two between the
    windows (A the old, B the new) and one after B's window (both the old).
    At two points these are the delays 250, 268 to 283, 300, 320, 336 to 351
    and 370.
    """
    sample_a, sample_b = s10_sample_points(points)
    window_a = list(range(sample_a - 35, sample_a - 19))
    window_b = list(range(sample_b - 35, sample_b - 19))
    return ([window_a[0] - 18] + window_a + [window_a[-1] + 17, window_b[0] - 16]
            + window_b + [window_b[-1] + 19])


def r8_delays(points):
    """Stream waits of the LONG sweep (case R8), after the event that the
    director signals as it starts the register reset.

    The extra word of symbol B, which raises LONG, is taken at t0 + 1, and t0
    comes 256/POINTS cycles after the pair's first word, because the mapper
    spends 128/POINTS cycles on each symbol of the empty profile. The waits
    place that word 158 to 274 cycles after the event at every size, so that
    the sweep crosses the cycle at which the register block leaves reset. At
    two points they are 30 to 146.
    """
    taken = range(158, 278, 4)
    return [cycle - 256 // points for cycle in taken]


def s10_outcome(points, delay):
    """The outcome that the datasheet's bounds give a trial pair: 'new',
    'A old, B new', 'old', or None where it depends on the phase of clk_reg."""
    early, late = write_landing()
    sample_a, sample_b = s10_sample_points(points)
    first, last = delay + early, delay + late
    if last <= sample_a:
        return "new"
    if first > sample_a and last <= sample_b:
        return "A old, B new"
    if first > sample_b:
        return "old"
    return None


def s10_next_pair_clear(points, delay):
    """Whether the pair sent after a trial pair takes the new gain without
    waiting for the write: its start is at least one slot after the trial
    pair's t0, so its symbol A samples the gain no earlier than
    sample_a + slot. The write must land a full register period before that,
    which covers the bench's cycle references (its word count and the sample
    point are each good to a cycle). Where it does not, the stream holds that
    pair until the write has
    been acknowledged, after which the set lands within one register period
    and 4 core cycles, long before the held pair's own latency has run."""
    _, late = write_landing()
    sample_a, _ = s10_sample_points(points)
    return delay + late + REG_NS / CORE_NS <= sample_a + slot_cycles(points)


def case_meetings(points=2):
    """The meeting case, timed for the built size: 'meetings' at two points,
    'meetings4' at four."""
    if points == 2:
        case = Case("meetings", 15, "requests that meet at the profile state, the status bits and the resets")
    else:
        case = Case(f"meetings{points}", 15, "requests that meet at the profile state, the status bits "
                    f"and the resets, timed for {points} points a cycle")
        case.options = f" --points {points}"
    rng = case.rng
    sixteen = uniform_profile(rng, 4, 700, 1400)
    eight = uniform_profile(rng, 2, 1500, 3000)
    empty = Profile([0] * TONES, [0] * TONES, 127)
    full = uniform_profile(rng, 6, 400, 800)
    other = uniform_profile(rng, 4, 1500, 2500)
    assert other.words == sixteen.words
    case.prologue({1: sixteen, 2: eight, 3: empty, 4: full, 5: other}, out_gain=220)
    refused = status_mask("PEND_REFUSED")

    # P2: landed change with a profile active
    case.switch(1)
    case.go()
    case.pairs_of(1, 1, mark_first=True)
    case.switch(2)
    case.write(ADDRESS_PENDING_PROFILE, 4)
    case.read(ADDRESS_PENDING_PROFILE)
    case.read(ADDRESS_STATUS, STATUS_ALL)
    case.settle()
    case.read_profile_status()
    case.check_status()
    case.go()
    case.pairs_of(2, 1, mark_first=True)

    # P4: pending write right after the mark, refused until the copy shows it
    case.wait_pairs()
    case.switch(1)
    case.go()
    words = case.words_for(1, mark=True)
    case.symbol(words, mark=True)
    case.command(R_WAIT_WORDS, count=case.words_sent - len(words) + 1)
    case.command(R_RETRY, ADDRESS_PENDING_PROFILE, 2, 1, 12)
    case.lane.write(ADDRESS_PENDING_PROFILE, 2)
    case.lane.status |= refused
    case.symbol(case.words_for(1))
    case.read(ADDRESS_STATUS, STATUS_ALL)
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_LANDED | (2 << 4), PROFILE_LANDED | 0x70)
    case.check_status()
    case.go()
    case.pairs_of(2, 1, mark_first=True)

    # P4 after a core reset: the write meets a copy that may still show no
    # profile active, and is accepted either way
    case.wait_pairs()
    case.command(R_CORE_RESET, count=80)
    case.lane.core_reset()
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_READY | PROFILE_LANDED | (2 << 4),
              PROFILE_READY | PROFILE_LANDED | PROFILE_VALID | 0x70)
    case.go()
    words = case.words_for(2, mark=True)
    case.symbol(words, mark=True)
    case.command(R_WAIT_WORDS, count=case.words_sent - len(words) + 1)
    case.command(R_WAIT_CORE, count=24)
    case.write(ADDRESS_PENDING_PROFILE, 1)
    case.read(ADDRESS_PENDING_PROFILE)
    case.read(ADDRESS_STATUS, STATUS_ALL)
    case.symbol(case.words_for(2))
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_LANDED | (1 << 4), PROFILE_LANDED | 0x70)
    case.read_profile_status()
    case.go()
    case.pairs_of(1, 1, mark_first=True)

    # T3: tone writes right behind the pending write that names their profile.
    # The model applies the set at once and would refuse them, so they go to
    # its table directly.
    case.wait_pairs()
    case.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
    case.write(ADDRESS_PENDING_PROFILE, 2, count=QUICK)
    for tone, order, gain in ((1, 4, 3900), (2, 2, 120)):
        entry = (order << 12) | gain
        case.write(ADDRESS_TONE + 128 * 2 + tone, entry, count=QUICK, model=False)
        case.lane.tone_orders[2][tone] = order
        case.lane.tone_gains[2][tone] = gain
    case.read(ADDRESS_STATUS, STATUS_ALL)
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_LANDED | (2 << 4), PROFILE_LANDED | 0x70)
    case.go()
    case.pairs_of(2, 1, mark_first=True)

    # M3 between marks: a last tone of the active profile waits for the next
    # mark, and raises no change
    case.wait_pairs()
    case.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
    case.write(ADDRESS_LAST_TONE + 2, 70)
    case.settle()
    case.read_profile_status()
    case.go()
    case.pairs_of(2, 1)
    case.pairs_of(2, 1, mark_first=True)
    case.wait_pairs()
    case.read_profile_status()

    # R6: a write requested as rst_reg_n falls is not accepted. A TONE write
    # there leaves the table as loaded, and profile 4 is mapped with it.
    case.wait_pairs()
    case.reset_write(ADDRESS_TONE + 128 * 4 + 5, (3 << 12) | 3000, 8)
    case.read(ADDRESS_STATUS, STATUS_ALL)
    case.read_profile_status()
    case.reset_write(ADDRESS_OUT_GAIN, 300, 8)
    case.read(ADDRESS_OUT_GAIN)
    case.read(ADDRESS_LAST_TONE + 2)
    case.read(ADDRESS_STATUS, STATUS_ALL)
    case.switch(4)
    case.go()
    case.pairs_of(4, 1, mark_first=True)

    # R4: a core reset right behind an event. The event may be lost, and
    # the reset sets no bit.
    case.wait_pairs()
    case.switch(3)
    case.go()
    case.pairs_of(3, 1, mark_first=True)
    case.stream(S_WAIT_PAIRS, case.pairs)
    case.symbol(case.words_for(3), collect=False)
    case.symbol(case.words_for(3, extra=1), collect=False)
    case.stream(S_CORE_RESET, 40)
    case.lane.core_reset()
    case.command(R_WAIT_CORE_LOW)
    case.command(R_WAIT_CORE_UP)
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_READY | PROFILE_LANDED | (3 << 4),
              PROFILE_READY | PROFILE_LANDED | PROFILE_VALID | 0x70)
    case.settle()
    case.read(ADDRESS_STATUS, STATUS_ALL & ~status_mask("LONG"))
    case.write(ADDRESS_STATUS, STATUS_ALL)
    case.read(ADDRESS_STATUS, STATUS_ALL)
    case.go()
    case.pairs_of(3, 1, mark_first=True)

    # R8: an event raised and crossed while the register block is in reset
    # is lost
    case.wait_pairs()
    number = case.event()
    case.command(R_SIGNAL, count=number)
    case.register_reset(40)
    case.stream(S_WAIT_EVENT, number)
    case.stream(S_WAIT_CYCLES, 60)
    case.symbol(case.words_for(3, extra=1))
    case.symbol(case.words_for(3))
    assert case.lane.status == status_mask("LONG")
    case.lane.status = 0
    case.read(ADDRESS_STATUS, STATUS_ALL)
    case.wait_pairs()
    case.settle()
    case.read(ADDRESS_STATUS, STATUS_ALL)

    # S2 and S3: writes and reads of STATUS swept across the edge at which
    # LONG is set, eight trials of one pair each
    first = case.event()
    for _ in range(7):
        case.event()
    case.command(R_STATUS_MEET, ADDRESS_STATUS, 0, status_mask("LONG"), first)
    for trial in range(8):
        case.stream(S_WAIT_EVENT, first + trial)
        case.symbol(case.words_for(3))
        case.symbol(case.words_for(3, extra=1))
    case.lane.status = 0
    case.read(ADDRESS_STATUS, STATUS_ALL)

    # M1, M2 and M4: a pending write swept across a repeated mark on symbol A.
    # The mark takes the old profile (primary) or the new one (alternative),
    # symbol B follows it, and later trials may only move to the new one.
    case.switch(1)
    case.go()
    case.pairs_of(1, 1, mark_first=True)
    old, new = 1, 5
    for trial, gap in enumerate(GAP_SWEEP):
        case.wait_pairs()
        case.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
        alternative = copy.deepcopy(case.lane)
        number = case.event()
        case.command(R_SIGNAL, count=number)
        case.command(R_WRITE, ADDRESS_PENDING_PROFILE, new)
        case.stream(S_WAIT_EVENT, number)
        words_a = case.words_for(old, mark=True)
        words_b = case.words_for(old)
        case.symbol(words_a, mark=True, gaps=[gap] + [0] * (len(words_a) - 1), collect=False)
        case.symbol(words_b, collect=False)
        case.lane.write(ADDRESS_PENDING_PROFILE, new)
        alternative.write(ADDRESS_PENDING_PROFILE, new)
        alternative.push_symbol(words_a, user=True)
        alternative.push_symbol(words_b)
        index_a, index_b = (symbol.index for symbol in case.lane.outputs[-2:])
        for symbol in alternative.outputs[-2:]:
            case.alternatives[symbol.index] = symbol.beats
        case.rules[index_a] = RULE_ORDERED if trial else RULE_FREE
        case.rules[index_b] = RULE_SAME
        case.collect()
        case.wait_pairs()
        case.settle()
        alternative.land()
        case.command(R_READ_CHOICE, ADDRESS_PROFILE_STATUS, case.lane.read(ADDRESS_PROFILE_STATUS),
                     0xFFFFFFFF, alternative.read(ADDRESS_PROFILE_STATUS))
        case.go()
        case.pairs_of(new, 1, mark_first=True)
        case.wait_pairs()
        case.settle()
        case.read_profile_status()
        case.read(ADDRESS_STATUS, STATUS_ALL)
        old, new = new, old

    # M3: a last tone of the active profile swept across a repeated mark.
    # Last tones 127 and 121 both take 16 words at order 4.
    case.wait_pairs()
    case.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
    active = case.lane.active_profile
    last_tone = case.lane.core_pending_last
    for trial, gap in enumerate(GAP_SWEEP):
        last_tone = 121 if last_tone == 127 else 127
        case.wait_pairs()
        alternative = copy.deepcopy(case.lane)
        number = case.event()
        case.command(R_SIGNAL, count=number)
        case.command(R_WRITE, ADDRESS_LAST_TONE + active, last_tone)
        case.stream(S_WAIT_EVENT, number)
        words_a = case.words_for(active, mark=True)
        words_b = case.words_for(active)
        case.symbol(words_a, mark=True, gaps=[gap] + [0] * (len(words_a) - 1), collect=False)
        case.symbol(words_b, collect=False)
        case.lane.write(ADDRESS_LAST_TONE + active, last_tone)
        alternative.write(ADDRESS_LAST_TONE + active, last_tone)
        alternative.push_symbol(words_a, user=True)
        alternative.push_symbol(words_b)

        # An unmarked pair keeps the last tone that the mark took.
        words = [case.words_for(active), case.words_for(active)]
        for part in words:
            case.symbol(part, collect=False)
            alternative.push_symbol(part)
        outputs = case.lane.outputs[-4:]
        for symbol, other_symbol in zip(outputs, alternative.outputs[-4:]):
            case.alternatives[symbol.index] = other_symbol.beats
            case.rules[symbol.index] = RULE_SAME
        case.rules[outputs[0].index] = RULE_ORDERED if trial else RULE_FREE
        case.collect()
        case.wait_pairs()
        case.settle()
        case.read_profile_status()
        case.go()
        case.pairs_of(active, 1, mark_first=True)

    # S10: OUT_GAIN swept across the starts of symbols A and B. Every beat of
    # a symbol takes one gain, and B never takes an older one than A. The
    # delays and the hold of the pair after each trial come from the built
    # size (s10_delays and s10_next_pair_clear).
    case.section("S10")
    case.wait_pairs()
    gains = (150, 260)
    delays = s10_delays(points)
    fixed = [s10_outcome(points, delay) for delay in delays[:1] + delays[17:19] + delays[-1:]]
    assert fixed == ["new", "A old, B new", "A old, B new", "old"], fixed
    for trial, delay in enumerate(delays):
        gain = gains[trial % 2]
        case.wait_pairs()
        case.go()
        words = [case.words_for(active), case.words_for(active)]
        for part in words:
            case.symbol(part, collect=False)
        case.command(R_WAIT_WORDS, count=case.words_sent)
        case.command(R_WAIT_CORE, count=delay)
        case.command(R_WRITE, ADDRESS_OUT_GAIN, gain)
        if not s10_next_pair_clear(points, delay):
            number = case.event()
            case.command(R_SIGNAL, count=number)
            case.stream(S_WAIT_EVENT, number)
        for symbol in case.lane.outputs[-2:]:
            samples, _ = dac_symbol(symbol.samples, gain)
            case.alternatives[symbol.index] = beats(samples)
        index_a, index_b = (symbol.index for symbol in case.lane.outputs[-2:])
        case.rules[index_a] = RULE_FREE
        case.rules[index_b] = RULE_ORDERED
        case.lane.write(ADDRESS_OUT_GAIN, gain)
        case.collect()
        case.pairs_of(active, 1)
    case.wait_pairs()
    case.read(ADDRESS_OUT_GAIN)

    case.section("T5")
    # T5: a tone write to the new pending profile while symbol A is marked
    # without bit 9. Those pairs are judged by their form alone, and the next
    # mark takes the new profile with the tone written.
    case.wait_pairs()
    case.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
    old = case.lane.active_profile
    new = 5 if old == 1 else 1
    for gap in (14, 18, 22):
        tone = gap // 4
        gain = case.lane.tone_gains[new][tone] ^ 0x400
        number = case.event()
        case.command(R_SIGNAL, count=number)
        case.command(R_WRITE, ADDRESS_PENDING_PROFILE, new, count=QUICK)
        case.command(R_WRITE, ADDRESS_TONE + 128 * new + tone, (4 << 12) | gain, count=QUICK)
        case.stream(S_WAIT_EVENT, number)
        words = [case.words_for(old, mark=True), case.words_for(old)]
        case.symbol(words[0], mark=True, gaps=[gap] + [0] * (len(words[0]) - 1), collect=False)
        case.symbol(words[1], collect=False)
        for symbol in case.lane.outputs[-2:]:
            case.free.add(symbol.index)
        case.collect()
        case.lane.write(ADDRESS_PENDING_PROFILE, new)
        case.lane.tone_gains[new][tone] = gain
        case.wait_pairs()
        case.settle()
        case.read(ADDRESS_STATUS, STATUS_ALL)
        case.go()
        case.pairs_of(new, 1, mark_first=True)
        case.wait_pairs()
        case.settle()
        case.read_profile_status()
        old, new = new, old

    # R6 for a pending write: requested as rst_reg_n falls, it is not
    # accepted and no set carries it to the core
    case.wait_pairs()
    case.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
    old = case.lane.active_profile
    new = 5 if old == 1 else 1
    case.command(R_RESET_WRITE, ADDRESS_PENDING_PROFILE, new, (9 << 16) | 19, 8)
    case.lane.reset_write(ADDRESS_PENDING_PROFILE, new)
    case.read(ADDRESS_PENDING_PROFILE)
    case.settle()
    case.read_profile_status()
    case.go()
    case.pairs_of(old, 1, mark_first=True)

    # R5: register reset with a pending write in flight. PROFILE_STATUS shows
    # whether the core took the set (primary) or not, and the next mark maps
    # with the profile that it shows.
    for delay in (0, 1, 2):
        case.wait_pairs()
        case.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
        old = case.lane.active_profile
        new = 5 if old == 1 else 1
        alternative = copy.deepcopy(case.lane)
        case.command(R_WRITE, ADDRESS_PENDING_PROFILE, new, count=QUICK)
        if delay:
            case.command(R_WAIT_REG, count=delay)
        case.command(R_REG_RESET, mask=(9 << 16) | 19, count=8)
        case.lane.write(ADDRESS_PENDING_PROFILE, new)
        case.lane.register_reset()
        alternative.register_reset()
        case.command(R_READ_PICK, ADDRESS_PROFILE_STATUS, case.lane.read(ADDRESS_PROFILE_STATUS),
                     0x7FF, alternative.read(ADDRESS_PROFILE_STATUS))
        case.read(ADDRESS_STATUS, STATUS_ALL)
        case.go()
        for mark in (True, False):
            part = case.words_for(new, mark=mark)
            case.symbol(part, mark=mark, collect=False)
            alternative.push_symbol(part, user=mark)
        for symbol, other_symbol in zip(case.lane.outputs[-2:], alternative.outputs[-2:]):
            case.alternatives[symbol.index] = other_symbol.beats
            case.rules[symbol.index] = RULE_SAME
        case.collect()
        case.wait_pairs()
        case.settle()
        alternative.land()
        case.command(R_READ_CHOICE, ADDRESS_PROFILE_STATUS, case.lane.read(ADDRESS_PROFILE_STATUS),
                     0x7FF, alternative.read(ADDRESS_PROFILE_STATUS))

        # Both outcomes come back together at the next switch.
        case.write(ADDRESS_PENDING_PROFILE, new)
        case.poll(ADDRESS_PROFILE_STATUS, PROFILE_LANDED | (new << 4), PROFILE_LANDED | 0x70)
        case.go()
        case.pairs_of(new, 1, mark_first=True)

    # S4: PROFILE_STATUS read back to back through a core reset and the first
    # mark after it. Bits 6:0 always come from one snapshot.
    case.wait_pairs()
    case.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
    active = case.lane.active_profile
    pending = 5 if active == 1 else 1
    case.switch(pending)
    before = case.lane.read(ADDRESS_PROFILE_STATUS)
    number = case.event()
    case.command(R_SIGNAL, count=number)
    case.command(R_READ_STATES, ADDRESS_PROFILE_STATUS, before, (60 << 16) | 0x7F, pending << 4)
    case.stream(S_WAIT_EVENT, number)
    case.stream(S_WAIT_CYCLES, 40)
    case.stream(S_CORE_RESET, 200)
    case.lane.core_reset()
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_READY | PROFILE_LANDED | (pending << 4),
              PROFILE_READY | PROFILE_LANDED | PROFILE_VALID | 0x70)
    number = case.event()
    case.command(R_SIGNAL, count=number)
    case.command(R_READ_STATES, ADDRESS_PROFILE_STATUS, pending << 4, (40 << 16) | 0x7F,
                 pending | PROFILE_VALID | (pending << 4))
    case.stream(S_WAIT_EVENT, number)
    case.stream(S_WAIT_CYCLES, 100)
    case.pairs_of(pending, 1, mark_first=True)
    case.wait_pairs()
    case.settle()
    case.read_profile_status()

    # R8: LONG raised at swept times before a register reset ends. Its bit
    # is lost (primary) while the crossing ends in the reset and set
    # (alternative) once it ends after, and later trials never lose it again.
    case.section("R8")
    case.wait_pairs()
    case.switch(3)
    case.go()
    case.pairs_of(3, 1, mark_first=True)
    for trial, delay in enumerate(r8_delays(points)):
        case.wait_pairs()
        number = case.event()
        case.command(R_SIGNAL, count=number)
        case.register_reset(20)
        case.read(ADDRESS_ID)
        case.stream(S_WAIT_EVENT, number)
        case.stream(S_WAIT_CYCLES, delay)
        case.symbol(case.words_for(3))
        case.symbol(case.words_for(3, extra=1))
        case.wait_pairs()
        case.settle()
        case.command(R_READ_PICK, ADDRESS_STATUS, 0, STATUS_ALL, status_mask("LONG"),
                     rule=RULE_ORDERED if trial else RULE_FREE)
        case.write(ADDRESS_STATUS, STATUS_ALL)
        case.lane.status = 0
    case.read(ADDRESS_STATUS, STATUS_ALL)

    case.section("R10")
    # R10: core reset after a register reset, with no pending write between.
    # Profile 0 is loaded first, so that only its last tone of 0 keeps every
    # tone at zero.
    case.wait_pairs()
    case.load_profile(0, uniform_profile(rng, 6, 400, 800))
    case.read(ADDRESS_STATUS, STATUS_ALL)
    case.register_reset(6)
    case.read(ADDRESS_ID)
    case.command(R_CORE_RESET, count=60)
    case.lane.core_reset()
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_READY, PROFILE_READY)
    case.settle()
    case.read_profile_status()
    case.go()
    case.pairs_of(0, 1, mark_first=True)
    case.wait_pairs()
    case.settle()
    case.read_profile_status()

    # R2 and R9: a write just before the core leaves reset, and another
    # while the set is resent after it
    case.write(ADDRESS_PENDING_PROFILE, 1)
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_LANDED | (1 << 4), PROFILE_LANDED | 0x70)
    for early, late in ((180, 260), (330, 150)):
        case.wait_pairs()
        case.command(R_CORE_HOLD)
        case.lane.core_reset()
        case.command(R_WAIT_REG, count=12)
        case.write(ADDRESS_OUT_GAIN, early, count=DURING_CORE_RESET | QUICK)
        case.command(R_CORE_RELEASE)
        case.write(ADDRESS_OUT_GAIN, late, count=QUICK)
        case.poll(ADDRESS_PROFILE_STATUS, PROFILE_READY | PROFILE_LANDED | (1 << 4),
                  PROFILE_READY | PROFILE_LANDED | PROFILE_VALID | 0x70)
        case.settle()
        case.read(ADDRESS_OUT_GAIN)
        case.go()
        case.pairs_of(1, 1, mark_first=True)
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Timing of the mute case by built size
# ----------------------------------------------------------------------------

# Core cycles by which a set is kept clear of the cycle in which a symbol
# takes OUT_GAIN and MUTE, beyond the bounds of write_landing()
MUTE_MARGIN = 4

# Register cycles for which the mute case holds a register reset
MUTE_REG_RESET = 6


def mute_before_a(points):
    """Delay from a pair's t0 to an OUT_MUTE write whose set lands at the
    latest MUTE_MARGIN cycles before symbol A takes it. Symbol B of the pair
    before took its value a slot earlier, so the pair is muted whole. At two
    points it is 266."""
    sample_a, _ = s10_sample_points(points)
    _, late = write_landing()
    return math.floor(sample_a - MUTE_MARGIN - late)


def mute_after_b(points):
    """Delay from a pair's t0 to an OUT_MUTE write whose set lands at the
    earliest MUTE_MARGIN cycles after symbol B has taken its value, while B is
    being sent. At two points it is 357."""
    _, sample_b = s10_sample_points(points)
    early, _ = write_landing()
    return math.ceil(sample_b + MUTE_MARGIN - early)


def mute_merge_delay(points):
    """Delay from a pair's t0 to a write whose set is still crossing when
    OUT_MUTE is written twice behind it, two register cycles apart. Sent on
    its own, the first of them would land 6 to 8 register cycles after that
    set, at the latest MUTE_MARGIN cycles before symbol A takes its value,
    and the second would follow at least 6 register cycles later, well after
    the take. At two points it is 176."""
    sample_a, _ = s10_sample_points(points)
    _, late = write_landing()
    return math.floor(sample_a - MUTE_MARGIN - late - 8 * REG_NS / CORE_NS)


def reset_write_landing():
    """Earliest cycle, after the count of R_WAIT_CORE has run out, at which
    a write held from the first cycle after a register reset of
    MUTE_REG_RESET cycles can have cfg_load high.

    The reset falls at the next falling clk_reg edge and rises
    MUTE_REG_RESET falling edges later. The testbench takes an acknowledge
    before the 9th rising edge after that as a fault, so the write is taken
    at the 8th at the earliest, half a period after a falling edge. Its set
    is sent at the edge after, and cfg_load follows after more than 2 core
    cycles (interface datasheet, sections 5.2, 7.1 and 8.2).
    """
    ratio = REG_NS / CORE_NS
    return (MUTE_REG_RESET + 7.5 + 1) * ratio + 2


def mute_reset_delay(points):
    """Delay from a pair's t0 to a register reset whose first write, of
    OUT_MUTE, lands at the earliest MUTE_MARGIN cycles after symbol B of the
    pair has taken its value. At two points it is 210."""
    _, sample_b = s10_sample_points(points)
    return max(0, math.ceil(sample_b + MUTE_MARGIN - reset_write_landing()))


def would_clip(symbol):
    return dac_symbol(symbol.samples, symbol.gain)[1]


def case_mute(points=2):
    """The output mute, timed for the built size: 'mute' at two points,
    'mute4' at four.

    The testbench pairs each received pair with the next pair that it sees
    at the DAC port, and a pair must be sent whole. Every change of MUTE
    therefore lands between the takes of two pairs, clear of the window of
    write_landing(), and every muted stretch ends in a core reset, which
    drops the starts of its pairs.
    """
    summary = "output mute set and cleared in traffic, across a profile switch and each reset alone"
    if points == 2:
        case = Case("mute", 16, summary)
    else:
        case = Case(f"mute{points}", 16, f"{summary}, timed for {points} points a cycle")
        case.options = f" --points {points}"
    rng = case.rng
    full = uniform_profile(rng, 6, 400, 800)
    sixteen = uniform_profile(rng, 4, 700, 1400)
    case.prologue({1: full, 2: sixteen}, out_gain=240)
    loud = 4095

    def muted(profile, count, mark_first=False, extra_b=0):
        """Pairs that the model mutes, returned with their output symbols."""
        for i in range(2 * count):
            mark = mark_first and i == 0
            extra = extra_b if i % 2 else 0
            case.symbol(case.words_for(profile, mark=mark, extra=extra), mark=mark, collect=False)
        outputs = list(case.lane.outputs)
        assert len(outputs) == 2 * count and all(symbol.muted for symbol in outputs)
        case.collect()
        return outputs

    def core_reset(mute, sent=False):
        """Core reset that cuts the last pair on the stream short at the DAC
        port, and an OUT_MUTE write held from the first cycle after it. A
        muted pair has no beats to count, so the stream times its cut from
        the pair's t0. A partial symbol A is dropped with it."""
        if sent:
            case.go()
            case.stream(S_WAIT_BEATS, len(case.dac) - 45)
        else:
            case.stream(S_WAIT_CYCLES, LATENCY[points] + symbol_cycles(points) // 2)
            case.go()
        case.command(R_WAIT_CORE_LOW)
        for word in case.words_for(case.lane.active_profile)[:6]:
            case.stream(S_WORD, 0, 0, 0, word)
            case.lane.push(word)
        case.stream(S_CORE_RESET, 60)
        case.lane.core_reset()
        case.muted_pairs = 0
        case.command(R_WAIT_CORE_UP)
        case.write(ADDRESS_OUT_MUTE, mute)
        case.read(ADDRESS_OUT_MUTE)

    # Register and read-back. Only bit 0 is kept, and the clear alone must
    # send a set, since the traffic after it is sent.
    case.section("register")
    case.switch(1)
    case.read(ADDRESS_OUT_MUTE)
    case.write(ADDRESS_OUT_MUTE, 0xFFFFFFFF)
    case.read(ADDRESS_OUT_MUTE)
    case.settle()
    case.write(ADDRESS_OUT_MUTE, 0xFFFFFFFE)
    case.read(ADDRESS_OUT_MUTE)
    case.settle()
    case.go()
    case.pairs_of(1, 1, mark_first=True)
    case.wait_pairs()

    # U3: a mute set and cleared while a set crosses is merged away, so no
    # symbol of the sustained traffic around it is muted.
    case.section("U3")
    case.go()
    case.pairs_of(1, 2)
    case.command(R_WAIT_WORDS, count=case.words_sent)
    case.command(R_WAIT_CORE, count=mute_merge_delay(points))
    case.write(ADDRESS_LAST_TONE + 7, 100, count=QUICK)
    case.write(ADDRESS_OUT_MUTE, 1, count=QUICK)
    case.write(ADDRESS_OUT_MUTE, 0)
    case.pairs_of(1, 2)

    # U1 and U2: in the same traffic, a mute lands just before symbol A of a
    # pair takes it, with OUT_GAIN written while it crosses. The pair before
    # is sent whole, and symbol B of the second muted pair is long.
    case.section("U1 before A")
    words = [case.words_for(1), case.words_for(1)]
    case.command(R_WAIT_WORDS, count=case.words_sent + len(words[0]) + len(words[1]))
    case.command(R_WAIT_CORE, count=mute_before_a(points))
    case.write(ADDRESS_OUT_MUTE, 1, count=QUICK)
    case.write(ADDRESS_OUT_GAIN, loud)
    for part in words:
        case.symbol(part, collect=False)
    assert all(symbol.muted for symbol in case.lane.outputs)
    case.collect()
    muted(1, 1, extra_b=1)
    muted(1, 1)

    # U5: a core reset with the mute set cuts a muted pair short. The mute
    # is written again in the first cycle after it, and every symbol after
    # the reset is muted, also at a gain that clips.
    case.section("U5")
    core_reset(1)
    clipping = any(would_clip(symbol) for symbol in muted(1, 1, mark_first=True))

    # U4: a muted marked symbol switches the profile.
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_READY | PROFILE_VALID | (1 << 4) | 1,
              PROFILE_READY | PROFILE_VALID | PROFILE_OUTSTANDING | 0x77)
    case.switch(2)
    case.go()
    outputs = muted(2, 2, mark_first=True)
    clipping |= any(would_clip(symbol) for symbol in outputs)
    assert clipping
    case.command(R_WAIT_WORDS, count=case.words_sent)
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_VALID | (2 << 4) | 2,
              PROFILE_VALID | PROFILE_OUTSTANDING | 0x77)
    case.read_profile_status()

    # Muted symbols raise LONG but never CLIP.
    case.settle()
    assert case.lane.status == status_mask("LONG"), case.lane.status
    case.check_status()

    # A core reset with the mute set, and a clear written in the first cycle
    # after it. The pairs after it are sent, and clip.
    case.section("unmute")
    case.go()
    muted(2, 1)
    core_reset(0)
    case.pairs_of(2, 2, mark_first=True)
    case.wait_pairs()
    case.settle()
    assert case.lane.status == status_mask("CLIP"), case.lane.status
    case.check_status()
    case.write(ADDRESS_OUT_GAIN, 250)
    case.settle()

    # U1 and U2: a mute lands just after symbol B has taken its value, while
    # B is being sent, and is cleared with a new OUT_GAIN written while the
    # clear crosses. B is sent whole, and the next pair with the new gain.
    case.section("U1 after B")
    case.go()
    case.pairs_of(2, 2)
    case.command(R_WAIT_WORDS, count=case.words_sent)
    case.command(R_WAIT_CORE, count=mute_after_b(points))
    case.write(ADDRESS_OUT_MUTE, 1)
    case.command(R_WAIT_REG, count=8)
    case.write(ADDRESS_OUT_MUTE, 0, count=QUICK)
    case.write(ADDRESS_OUT_GAIN, 300)
    case.go()
    case.pairs_of(2, 2)

    # U6: a register reset with the mute set, while its pair is being sent
    # and the next one is received. OUT_MUTE is read in the first cycle
    # after it, and the defaults set clears the mute in the core.
    case.section("U6")
    case.command(R_WAIT_WORDS, count=case.words_sent)
    case.command(R_WAIT_CORE, count=mute_after_b(points))
    case.write(ADDRESS_OUT_MUTE, 1)
    case.go()
    case.register_reset(MUTE_REG_RESET)
    case.read(ADDRESS_OUT_MUTE)
    case.read(ADDRESS_OUT_GAIN)
    case.pairs_of(2, 1)

    # U7: a register reset while a pair crosses the IFFT, with a mute
    # written in the first cycle after it. The next pairs wait for the write
    # and are muted. The pending write after it keeps the set resent after
    # the next core reset from being marked as defaults.
    case.section("U7")
    case.go()
    case.pairs_of(2, 1)
    case.command(R_WAIT_WORDS, count=case.words_sent)
    case.command(R_WAIT_CORE, count=mute_reset_delay(points))
    case.register_reset(MUTE_REG_RESET)
    case.write(ADDRESS_OUT_MUTE, 1)
    case.read(ADDRESS_OUT_MUTE)
    case.switch(1)
    case.go()
    muted(2, 2)
    core_reset(0)
    case.pairs_of(1, 1, mark_first=True)

    # U8: a core reset that cuts a sent pair short with the mute clear, and
    # a mute written in the first cycle after it. Every symbol after the
    # reset is muted.
    case.section("U8")
    case.pairs_of(1, 1)
    core_reset(1, sent=True)
    muted(1, 2, mark_first=True)
    core_reset(0)
    case.pairs_of(1, 1, mark_first=True)
    assert not case.muted_pairs
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Final groups across marks
# ----------------------------------------------------------------------------

def loaded_to(rng, last_tone, orders, low=600, high=1400):
    """Profile whose last tone is its last loaded tone."""
    profile = Profile([0] * TONES, [rng.randrange(low, high) for _ in range(TONES)], last_tone)
    for tone in range(1, last_tone + 1):
        profile.orders[tone] = orders(tone)
    return profile


# Last tones of the QPSK profile for the re-marks in sustained traffic, by
# built size. The second tone of each pair is written to LAST_TONE and marked
# on symbol A with no change outstanding, so the pair is held to the output
# slot. Its restart of the tone-table reads leaves only a few cycles of that
# slot, so a slower restart shows as a late pair.
REMARK_TONES = {2: ((119, 127), (127, 123), (123, 127)),
                4: ((95, 111), (111, 107), (107, 111))}


def case_final_switch(points=2):
    """Marked switches between profiles that end in different final groups,
    both ways, on an idle lane and in sustained traffic, then re-marks of one
    profile with a new last tone, timed for the built size: 'final_switch' at
    two points, 'final_switch4' at four. The case does not depend on the core
    period."""
    summary = "marked switches between final groups 1, 8, 15 and 31, idle and in sustained traffic, and re-marks"
    if points == 2:
        case = Case("final_switch", 18, summary)
    else:
        case = Case(f"final_switch{points}", 18, f"{summary}, timed for {points} points a cycle")
        case.options = f" --points {points}"
    rng = case.rng
    two = loaded_to(rng, 2, lambda tone: 6)
    five = loaded_to(rng, 5, lambda tone: 4)
    mixed = loaded_to(rng, 33, lambda tone: rng.randrange(1, 7))
    sixteen = loaded_to(rng, 62, lambda tone: 4)
    full = loaded_to(rng, 127, lambda tone: 6, 400, 800)
    remark_last = REMARK_TONES[points][0][1]
    qpsk = loaded_to(rng, remark_last, lambda tone: 2)
    profiles = {1: two, 2: five, 3: mixed, 4: sixteen, 5: full, 6: qpsk}
    case.prologue(profiles, out_gain=220)

    # Idle lane. Each switch is marked on symbol A, or on symbol B after a
    # symbol A on the profile before it.
    case.section("idle")
    case.switch(5)
    case.go()
    case.pairs_of(5, 2, mark_first=True)
    for number, on_b in ((2, False), (3, False), (1, True), (4, False), (5, True),
                         (3, True), (2, True), (5, False), (1, False), (4, True), (2, False)):
        before = case.lane.active_profile
        case.switch(number)
        case.go()
        if on_b:
            case.symbol(case.words_for(before))
            case.symbol(case.words_for(number, mark=True), mark=True)
            case.pairs_of(number, 2)
        else:
            case.pairs_of(number, 3, mark_first=True)

    # Sustained traffic. Two pairs on the active profile lead into each
    # switch, and three pairs follow it back to back.
    case.section("sustained")
    for number, on_b in ((5, False), (1, False), (3, True), (5, True), (4, False), (2, True),
                         (1, False), (4, True), (5, False), (3, False), (2, False)):
        before = case.lane.active_profile
        case.switch(number)
        case.go()
        case.pairs_of(before, 2)
        if on_b:
            case.symbol(case.words_for(before))
            case.symbol(case.words_for(number, mark=True), mark=True)
            case.pairs_of(number, 3)
        else:
            case.pairs_of(number, 4, mark_first=True)

    # New last tones of the active profile in sustained traffic
    case.section("last tone")
    case.switch(6)
    case.go()
    case.pairs_of(6, 1, mark_first=True)
    for start, end in REMARK_TONES[points]:
        if case.lane.active_last != start:
            case.wait_pairs()
            case.write(ADDRESS_LAST_TONE + 6, start)
            case.settle()
            case.go()
            case.pairs_of(6, 2, mark_first=True)
        case.wait_pairs()
        case.write(ADDRESS_LAST_TONE + 6, end)
        case.settle()
        case.go()
        case.pairs_of(6, 2)
        case.pairs_of(6, 1, mark_first=True)
        case.pairs_of(6, 2)
    case.read(ADDRESS_LAST_TONE + 6)
    case.finish()
    return case


# Cases that do not depend on the built size, and those that do
CASE_BUILDERS = [case_workload, case_profiles, case_core_reset, case_reg_reset,
                 case_reset_tone, case_sparse, case_errors, case_events, case_flow, case_registers,
                 lambda: case_mixed("mixed_1", 11), lambda: case_mixed("mixed_2", 12),
                 case_scan_clocks, case_reset_write]
SIZED_BUILDERS = [case_meetings, case_mute]

# Cases that depend on the built size but not on the core period
POINTS_BUILDERS = [case_final_switch]
POINTS_BUILT = (2, 4)


def mark_grade(case, period, suffix):
    """Names a case timed for a grade's core period, and says so in its header."""
    if period is not None:
        case.options += f" --period {period:g}"
        case.summary += f", at a core period of {period:g} ns"
    if suffix:
        case.options += f" --suffix {suffix}"
        case.name += suffix


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", type=Path, default=CASES)
    parser.add_argument("--points", type=int, choices=POINTS_BUILT, default=2,
                        help="built size, complex points a cycle (default 2)")
    parser.add_argument("--sections", action="store_true",
                        help="print the first pair of each marked section")
    parser.add_argument("--period", type=float,
                        help="core period in ns of a grade, for which the sized cases are timed (default 0.8888)")
    parser.add_argument("--suffix", default="",
                        help="appended to the names of the cases written, such as _1250 for a grade")
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    global CORE_NS
    if args.period is not None:
        CORE_NS = args.period
    builders = CASE_BUILDERS + [lambda builder=builder: builder(args.points)
                                for builder in SIZED_BUILDERS + POINTS_BUILDERS]
    for builder in builders:
        case = builder()
        if args.names and case.name not in args.names:
            continue
        mark_grade(case, args.period, args.suffix)
        case.save(args.out)
        print(f"{case.name}: {len(case.reg)} commands, {len(case.axis)} stream entries, "
              f"{len(case.dac)} beats, {case.pairs} pairs")
        if args.sections:
            for name, pair, _, _ in case.sections:
                print(f"  section {name} from pair {pair}")


if __name__ == "__main__":
    main()
