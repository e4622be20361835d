#!/usr/bin/env python3
# ============================================================================
# gen_mute_directed.py    directed cases of the output mute
# ============================================================================
"""Writes the directed cases of the output mute into tests/directed, for
tb/dmttx_mute_tb.sv: mute_directed.* at two points a cycle and
mute_directed4.* at four."""

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.dmttx_model import (  # noqa: E402
    ADDRESS_ID, ADDRESS_LAST_TONE, ADDRESS_OUT_GAIN, ADDRESS_OUT_MUTE, ADDRESS_PENDING_PROFILE,
    ADDRESS_PROFILE_STATUS, ADDRESS_STATUS, ADDRESS_TONE, SYMBOL_BEATS, TONES,
    Lane, beats, dac_symbol, pack_symbol, symbol_bits,
)

DIRECTED = ROOT / "tests" / "directed"

# ----------------------------------------------------------------------------
# File formats
# ----------------------------------------------------------------------------

# Register script: op, addr, data, mask, count (32 hex digits a line)
R_WRITE, R_READ, R_POLL, R_WAIT_REG = 0x01, 0x02, 0x03, 0x04
R_WAIT_CORE, R_REG_RESET, R_CORE_RELEASE = 0x05, 0x06, 0x08
R_SIGNAL, R_WAIT_EVENT, R_CORE_HOLD = 0x09, 0x0A, 0x11
R_WAIT_T0, R_WAIT_IDLE, R_WAIT_SENT = 0x20, 0x21, 0x22
R_TEST_MODE, R_REG_RELEASE = 0x23, 0x24
R_END = 0xFF

# Stream script: op, count, user, last, data (16 hex digits a line)
S_WORD, S_WAIT_EVENT, S_SIGNAL = 0x00, 0x01, 0x02
S_END = 0xFF

# Expected DAC slots: kind, first, data (20 hex digits a line)
K_SENT, K_MUTED, K_RESET, K_END = 0x0, 0x1, 0x2, 0xF

# Register write flags: the next request follows in the cycle after reg_ack,
# and a core release returns at once so that the next request meets the
# first clk_reg edge after it.
QUICK = 2
AT_ONCE = 1

PROFILE_READY = 1 << 10
PROFILE_LANDED = 1 << 9
PROFILE_OUTSTANDING = 1 << 8
PROFILE_VALID = 1 << 3
STATUS_ALL = 0x7F
STATUS_CLIP = 1 << 6
POLL_LIMIT = 200

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

# Latency from t0 to the first beat of symbol A (specification, section 7.3)
LATENCY = {2: 306, 4: 174}

# A symbol takes a set whose cfg_load is high 3 or more cycles before its
# first beat. Landings are kept MARGIN cycles clear of that bound.
TAKE_LEAD = 3
MARGIN = 4

CORE_NS = 0.8888
REG_NS = 10.0
RATIO = REG_NS / CORE_NS

REG_RESET_CYCLES = 6
CORE_RESET_CYCLES = 60
SHIFT_EDGES = 3200
CAPTURE_EDGES = 2
SETTLE_REG = 16


def request_window():
    """Core cycles from edge t0 + D to the request. The testbench waits for
    the falling core edge after t0 + D and raises reg_req at the next
    falling clk_reg edge."""
    return 0.5, 0.5 + RATIO


def accept_window():
    first, last = request_window()
    return first + RATIO / 2, last + RATIO / 2


def write_landing():
    """cfg_load of a write with no set in flight: sent at E+1, high after
    the 3rd clk_core edge that follows (+1)."""
    first, last = accept_window()
    return first + RATIO + 2, last + RATIO + 4


def follow_landing():
    """cfg_load of a write accepted at E+2 behind a write accepted at E. Its
    set goes out once the first set's handshake is idle, 6 to 8 register
    edges after the first send, and no later than its own E+8."""
    first, last = accept_window()
    return first + 7 * RATIO + 2, last + 10 * RATIO + 4


def reset_landing(cycles):
    """cfg_load of the defaults set after a register reset asserted at the
    request and held for the given falling clk_reg edges. The block leaves
    reset and sends at the 4th rising edge after the release (+1)."""
    first, last = request_window()
    return first + (cycles + 3.5) * RATIO + 2, last + (cycles + 4.5) * RATIO + 4


def reset_write_landing(cycles):
    """Earliest cfg_load of a write held from the first cycle after that
    reset, which follows the defaults set."""
    first, _ = reset_landing(cycles)
    return first + 6 * RATIO - 2, math.inf


# ----------------------------------------------------------------------------
# Profiles
# ----------------------------------------------------------------------------

class Profile:
    def __init__(self, orders, gains, last_tone):
        self.orders = list(orders)
        self.gains = list(gains)
        self.last_tone = last_tone


def uniform_profile(rng, order, low, high, last_tone=127):
    orders = [order] * TONES
    gains = [rng.randrange(low, high) for _ in range(TONES)]
    return Profile(orders, gains, last_tone)


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Directed:
    def __init__(self, points, seed):
        self.name = "mute_directed" if points == 2 else f"mute_directed{points}"
        self.options = "" if points == 2 else f" --points {points}"
        self.latency = LATENCY[points]
        self.symbol_cycles = 136 // points
        self.slot = 272 // points
        self.rng = random.Random(seed)
        self.lane = Lane()
        self.reg = []
        self.axis = []
        self.dac = []
        self.events = []
        self.pairs = 0
        self.run_pairs = 0
        self.run_muted_tail = []
        self.muted_minimum = 0
        self.sent_beats = 0
        self.next_event = 0
        self.gate_event = None
        self.gated_pairs = set()
        self.promised_gates = set()
        self.busy = None
        self.clip = False
        self.clips = {}
        self.muted_clips = 0
        self.sections = []

    def section(self, name):
        self.sections.append((name, self.pairs))

    # --- register script ---------------------------------------------------

    def command(self, op, addr=0, data=0, mask=0, count=0):
        self.reg.append((op, addr, data, mask, count))

    def write(self, addr, data, count=0):
        self.command(R_WRITE, addr, data, count=count)
        self.lane.write(addr, data)
        if addr == ADDRESS_STATUS and data & STATUS_CLIP:
            self.clip = False

    def read(self, addr, mask=0xFFFFFFFF):
        self.command(R_READ, addr, self.expected_read(addr), mask)

    def expected_read(self, addr):
        value = self.lane.read(addr)
        if addr == ADDRESS_STATUS:
            value = (value & ~STATUS_CLIP) | (STATUS_CLIP if self.clip else 0)
        return value

    def poll(self, addr, expected, mask):
        self.command(R_POLL, addr, expected, mask, POLL_LIMIT)
        if addr == ADDRESS_PROFILE_STATUS and mask & (PROFILE_LANDED | PROFILE_OUTSTANDING):
            self.lane.land()

    def settle(self):
        self.command(R_WAIT_REG, count=SETTLE_REG)
        self.lane.land()
        self.busy = None

    def wait_idle(self):
        """Every pair of the case so far has been received and has had all
        its beat slots."""
        self.command(R_WAIT_IDLE, count=self.pairs)
        self.busy = None

    def check_status(self):
        self.wait_idle()
        self.settle()
        self.read(ADDRESS_STATUS, STATUS_ALL)
        self.write(ADDRESS_STATUS, STATUS_ALL)
        self.read(ADDRESS_STATUS, STATUS_ALL)

    def event(self):
        number = self.next_event
        self.next_event += 1
        assert number < 64
        return number

    # --- stream script -----------------------------------------------------

    def stream(self, op, count=0, user=0, last=0, data=0):
        self.axis.append((op, count, user, last, data))

    def gate(self):
        """The stream stops at a pair boundary until the director releases it."""
        assert self.gate_event is None
        assert self.lane.held is None and self.lane.current is None
        self.gate_event = self.event()
        self.stream(S_WAIT_EVENT, self.gate_event)
        self.gated_pairs.add(self.pairs - 1)

    def release(self):
        self.command(R_SIGNAL, count=self.gate_event)
        self.gate_event = None

    def words_for(self, profile, mark=False):
        lane = self.lane
        orders = lane.tone_orders[profile]
        if mark:
            assert profile == lane.core_pending
            last_tone = lane.core_pending_last
        else:
            assert lane.active_valid and profile == lane.active_profile
            last_tone = lane.active_last
        values = [self.rng.getrandbits(6) for _ in range(TONES)]
        words = pack_symbol(values, orders, last_tone)
        bits = symbol_bits(orders, last_tone)
        if bits % 32 or not bits:
            tail = bits % 32
            words[-1] |= (self.rng.getrandbits(32) >> tail) << tail
        return words

    def symbol(self, words, mark=False):
        for i, word in enumerate(words):
            last = i == len(words) - 1
            user = mark and i == 0
            self.stream(S_WORD, 0, int(user), int(last), word)
            self.lane.push(word, last=last, user=user)
        self.collect()

    def send_pairs(self, profile, count, mark_first=False):
        for i in range(2 * count):
            mark = mark_first and i == 0
            self.symbol(self.words_for(profile, mark=mark), mark=mark)

    # --- output ------------------------------------------------------------

    def add_event(self, pair, part, gain=None, mute=None):
        """From symbol part (0 for A, 1 for B) of the pair on, the output
        takes the register values that the set carries."""
        position = 2 * pair + part
        assert position >= 2 * self.pairs, "an event must come before its pair is received"
        assert not self.events or position >= self.events[-1][0]
        gain = self.lane.out_gain if gain is None else gain
        mute = self.lane.out_mute if mute is None else mute
        self.events.append((position, gain, mute))

    def config(self, position):
        current = None
        for event_position, gain, mute in self.events:
            if event_position <= position:
                current = (gain, mute)
        assert current is not None
        return current

    def collect(self):
        while len(self.lane.outputs) >= 2:
            symbol_a = self.lane.pop_symbol()
            symbol_b = self.lane.pop_symbol()
            assert (symbol_a.part, symbol_b.part) == ("A", "B")
            muted_slots = 0
            for part, symbol in enumerate((symbol_a, symbol_b)):
                gain, mute = self.config(2 * self.pairs + part)
                samples, clipped = dac_symbol(symbol.samples, gain)
                if mute:
                    self.dac.extend((K_MUTED, 0, 0) for _ in range(SYMBOL_BEATS))
                    self.muted_clips += int(clipped)
                    muted_slots += SYMBOL_BEATS
                    continue
                self.clip |= clipped
                self.clips[(self.pairs, part)] = clipped
                for beat, word in enumerate(beats(samples)):
                    self.dac.append((K_SENT, int(beat == 0), word))
                self.sent_beats += SYMBOL_BEATS

            # Muted pairs after the last sent one of a run may be cut by the
            # core reset that ends it, so only the others count as certain.
            self.run_muted_tail.append(muted_slots)
            if muted_slots < 2 * SYMBOL_BEATS:
                self.muted_minimum += sum(self.run_muted_tail)
                self.run_muted_tail = []
            self.pairs += 1
            self.run_pairs += 1

    def end_run(self):
        """A core reset ends the run and drops the pairs in flight. Only muted
        pairs may be dropped, so every sent beat must be out before it."""
        self.dac.append((K_RESET, 0, self.run_pairs))
        self.run_pairs = 0
        self.run_muted_tail = []

    # --- timed changes -----------------------------------------------------

    def take_window(self, reference, pair, part):
        """Landing cycles, counted from the reference pair's t0, for which the
        given symbol is the first to take a set. Pairs start at least one slot
        apart, so the symbol before lies at least a symbol's cycles earlier.
        A first taker in the next pair must follow a gate after the reference
        pair, which the director opens only once the set has landed."""
        if pair == reference + 1:
            assert part == 0
            self.promised_gates.add(reference)
            previous = self.latency + self.symbol_cycles
            return previous - TAKE_LEAD + MARGIN, math.inf
        assert pair == reference
        sample = self.latency + self.symbol_cycles * part
        previous = sample - self.symbol_cycles
        return previous - TAKE_LEAD + MARGIN, sample - TAKE_LEAD - MARGIN

    def delay_for(self, reference, windows):
        """Delay D from t0 of the reference pair that puts every landing inside
        its window, for landing bounds given from edge t0 + D."""
        low = 0
        high = math.inf
        for (early, late), (first, last) in windows:
            low = max(low, math.ceil(first - early))
            if last != math.inf:
                high = min(high, math.floor(last - late))
        if high == math.inf:
            high = low + 16
        assert low <= high, f"no delay from pair {reference} fits {windows}"
        delay = (low + high) // 2

        # No set may be in flight when the write is accepted.
        accept_first, _ = accept_window()
        if self.busy is not None:
            busy_pair, busy_until = self.busy
            start = (reference - busy_pair) * self.slot + delay + accept_first
            assert start >= busy_until, f"timed change at pair {reference} meets the set before it"
        return delay

    def mark_busy(self, reference, delay, sends_after_accept):
        """Latest cycle, from the reference t0, at which the handshake of the
        last set sent is idle again, 8 register edges after its send edge."""
        _, accept_last = accept_window()
        self.busy = (reference, delay + accept_last + (sends_after_accept + 8) * RATIO)

    def timed_write(self, reference, target, addr, data):
        pair, part = target
        delay = self.delay_for(reference, [(write_landing(), self.take_window(reference, pair, part))])
        self.command(R_WAIT_T0, mask=reference, count=delay)
        self.write(addr, data)
        self.add_event(pair, part)
        self.mark_busy(reference, delay, 1)

    def timed_follow(self, reference, target, write, follow_target, follow):
        """A write, and a second one accepted two register edges later while
        the first set is in flight, so that it follows in the next set."""
        pair, part = target
        follow_pair, follow_part = follow_target
        windows = [(write_landing(), self.take_window(reference, pair, part)),
                   (follow_landing(), self.take_window(reference, follow_pair, follow_part))]
        delay = self.delay_for(reference, windows)
        self.command(R_WAIT_T0, mask=reference, count=delay)
        self.write(*write, count=QUICK)
        self.add_event(pair, part)
        self.write(*follow)
        self.add_event(follow_pair, follow_part)
        self.mark_busy(reference, delay, 10)

    def reset_window(self):
        """Edges from the release of a register reset to the acknowledge of a
        transfer held from the first cycle after it: the port opens at the 8th
        edge (+2), or at the 14th (+4) when the core has applied sequence bit 1."""
        return (15 << 16) | 19 if self.lane.core_sequence else (9 << 16) | 11

    def timed_register_reset(self, reference, target, write, follow_target):
        """A register reset whose defaults set lands before the target symbol,
        with a write held from the first cycle after it."""
        pair, part = target
        follow_pair, follow_part = follow_target
        windows = [(reset_landing(REG_RESET_CYCLES), self.take_window(reference, pair, part)),
                   (reset_write_landing(REG_RESET_CYCLES),
                    self.take_window(reference, follow_pair, follow_part))]
        delay = self.delay_for(reference, windows)
        self.command(R_WAIT_T0, mask=reference, count=delay)
        self.command(R_REG_RESET, mask=self.reset_window(), count=REG_RESET_CYCLES)
        self.lane.register_reset()
        self.add_event(pair, part)
        self.write(*write)
        self.add_event(follow_pair, follow_part)
        self.busy = None

    # --- quiet changes -----------------------------------------------------

    def quiet_write(self, addr, data):
        """A write with the stream stopped and every pair out, which the next
        pair takes whole."""
        assert self.gate_event is not None
        self.wait_idle()
        self.write(addr, data)
        self.add_event(self.pairs, 0)
        self.settle()

    def load_profile(self, number, profile):
        for tone in range(TONES):
            entry = ((profile.orders[tone] & 7) << 12) | (profile.gains[tone] & 0xFFF)
            self.write(ADDRESS_TONE + 128 * number + tone, entry, count=QUICK)
        self.write(ADDRESS_LAST_TONE + number, profile.last_tone, count=QUICK)

    def switch(self, number):
        """Pending write with the stream stopped. The next marked symbol uses it."""
        assert self.gate_event is not None
        self.poll(ADDRESS_PROFILE_STATUS, 0, PROFILE_OUTSTANDING)
        self.write(ADDRESS_PENDING_PROFILE, number)
        assert self.lane.pending_register == number
        self.poll(ADDRESS_PROFILE_STATUS, PROFILE_LANDED | (number << 4), PROFILE_LANDED | 0x70)

    def expect_active(self, number):
        self.poll(ADDRESS_PROFILE_STATUS, PROFILE_READY | PROFILE_VALID | (number << 4) | number,
                  PROFILE_READY | PROFILE_VALID | PROFILE_OUTSTANDING | 0x77)

    # --- files -------------------------------------------------------------

    def save(self, folder):
        assert not self.promised_gates - self.gated_pairs, "a timed change relies on a gate that is missing"
        folder.mkdir(parents=True, exist_ok=True)
        header = f"// Generated by tests/gen_mute_directed.py{self.options} from the reference model; do not edit.\n"
        with open(folder / f"{self.name}.reg", "w") as handle:
            handle.write(header)
            handle.write("// op addr data mask count\n")
            for op, addr, data, mask, count in self.reg:
                handle.write(f"{op:02x}00{addr:04x}{data:08x}{mask:08x}{count:08x}\n")
        with open(folder / f"{self.name}.axis", "w") as handle:
            handle.write(header)
            handle.write("// op count user,last data\n")
            for op, count, user, last, data in self.axis:
                handle.write(f"{op:02x}{count:04x}{(user << 1) | last:02x}{data:08x}\n")
        muted = sum(1 for kind, _, _ in self.dac if kind == K_MUTED)
        with open(folder / f"{self.name}.dac", "w") as handle:
            handle.write(header)
            handle.write(f"// {self.pairs} pairs with {self.sent_beats} beats sent and {muted} muted slots"
                         " (kind, first, data)\n")
            for kind, first, data in self.dac:
                handle.write(f"{kind:x}{first:03x}{data:016x}\n")
            minimum = self.muted_minimum + sum(self.run_muted_tail)
            totals = (self.pairs << 48) | (self.sent_beats << 24) | minimum
            handle.write(f"{K_END:x}000{totals:016x}\n")


# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------

def test_mode(case, profiles, core_first):
    """Mute and gain set, test modes, both resets, then the set-up again
    with a new pending profile."""
    number = 2 if core_first else 1
    case.switch(3 - number)
    case.quiet_write(ADDRESS_OUT_MUTE, 1)
    case.quiet_write(ADDRESS_OUT_GAIN, 777)
    case.read(ADDRESS_OUT_MUTE)
    case.wait_idle()
    case.command(R_TEST_MODE, mask=CAPTURE_EDGES, count=SHIFT_EDGES)
    case.end_run()
    case.lane.register_reset()
    case.lane.core_reset()
    case.clip = False

    if core_first:
        case.command(R_CORE_RELEASE)
        case.command(R_WAIT_CORE, count=CORE_RESET_CYCLES)
        case.command(R_REG_RELEASE, mask=case.reset_window())
        case.write(ADDRESS_OUT_GAIN, 180)
        case.poll(ADDRESS_PROFILE_STATUS, PROFILE_READY, PROFILE_READY)
        for number_loaded, profile in profiles.items():
            case.load_profile(number_loaded, profile)
    else:
        case.command(R_REG_RELEASE, mask=case.reset_window())
        for number_loaded, profile in profiles.items():
            case.load_profile(number_loaded, profile)
        case.read(ADDRESS_OUT_MUTE)
        case.read(ADDRESS_OUT_GAIN)
        case.command(R_CORE_RELEASE, count=AT_ONCE)
        case.write(ADDRESS_OUT_GAIN, 180)
        case.poll(ADDRESS_PROFILE_STATUS, PROFILE_READY, PROFILE_READY)
    case.read(ADDRESS_OUT_MUTE)
    case.read(ADDRESS_OUT_GAIN)
    case.read(ADDRESS_PENDING_PROFILE)
    case.read(ADDRESS_ID)
    case.busy = None
    case.add_event(case.pairs, 0)
    case.switch(number)


def build(points):
    case = Directed(points, 29)
    rng = case.rng
    full = uniform_profile(rng, 6, 400, 800)
    sixteen = uniform_profile(rng, 4, 700, 1400)
    profiles = {1: full, 2: sixteen}

    # Power-up: the tables are written while the core is held in reset.
    case.section("power-up")
    for number, profile in profiles.items():
        case.load_profile(number, profile)
    case.write(ADDRESS_OUT_GAIN, 240)
    case.read(ADDRESS_ID)
    case.read(ADDRESS_OUT_MUTE)
    case.command(R_CORE_RELEASE)
    case.poll(ADDRESS_PROFILE_STATUS, PROFILE_READY, PROFILE_READY)
    case.gate()
    case.add_event(0, 0)
    case.switch(1)

    # Mute and unmute inside pairs of sustained traffic. The unmute meets
    # two pairs that were received muted. Then a whole muted pair is
    # followed by a sent one in the next slot.
    case.section("inside pairs")
    case.release()
    first = case.pairs
    case.timed_write(first + 1, (first + 1, 1), ADDRESS_OUT_MUTE, 1)
    case.timed_write(first + 3, (first + 3, 1), ADDRESS_OUT_MUTE, 0)
    case.timed_write(first + 6, (first + 6, 0), ADDRESS_OUT_MUTE, 1)
    case.timed_write(first + 8, (first + 8, 0), ADDRESS_OUT_MUTE, 0)
    case.send_pairs(1, 10, mark_first=True)
    case.gate()
    case.read(ADDRESS_OUT_MUTE)
    case.check_status()

    # Profile switch under the mute. The marked pair is muted at a gain that
    # clips and raises no CLIP, and the pair after it is unmuted inside.
    case.section("muted switch")
    case.release()
    first = case.pairs
    case.timed_write(first + 1, (first + 1, 0), ADDRESS_OUT_MUTE, 1)
    case.send_pairs(1, 2)
    case.gate()
    case.wait_idle()
    case.switch(2)
    case.quiet_write(ADDRESS_OUT_GAIN, 4095)
    case.release()
    marked = case.pairs
    muted_clips = case.muted_clips
    case.send_pairs(2, 1, mark_first=True)
    case.gate()
    assert all(case.config(2 * marked + part)[1] for part in range(2))
    assert case.muted_clips > muted_clips, "the muted marked pair must clip if sent"
    case.check_status()
    case.expect_active(2)
    case.release()
    first = case.pairs
    case.timed_write(first, (first, 1), ADDRESS_OUT_MUTE, 0)
    case.send_pairs(2, 3)
    assert case.clips[(first, 1)], "symbol B after the unmute must clip"
    case.gate()
    case.check_status()

    # OUT_GAIN in flight behind an unmute: symbol B of the pair goes out at
    # the old gain, the next pair at the new one.
    case.section("gain behind unmute")
    case.release()
    first = case.pairs
    case.timed_write(first, (first, 0), ADDRESS_OUT_MUTE, 1)
    case.timed_follow(first + 2, (first + 2, 1), (ADDRESS_OUT_MUTE, 0),
                      (first + 3, 0), (ADDRESS_OUT_GAIN, 300))
    case.send_pairs(2, 3)
    case.gate()
    case.settle()
    case.release()
    case.send_pairs(2, 1)

    # OUT_GAIN first and the unmute in flight behind it: the first symbol
    # sent has the new gain.
    case.section("unmute behind gain")
    first = case.pairs
    case.timed_write(first, (first, 0), ADDRESS_OUT_MUTE, 1)
    case.timed_follow(first + 2, (first + 2, 1), (ADDRESS_OUT_GAIN, 500),
                      (first + 3, 0), (ADDRESS_OUT_MUTE, 0))
    case.send_pairs(2, 3)
    case.gate()
    case.settle()
    case.release()
    case.send_pairs(2, 2)
    case.gate()
    case.read(ADDRESS_OUT_GAIN)
    case.check_status()

    # Core reset with muted pairs in flight and part of a symbol received.
    # A write and the first stream word are held from the first cycle after
    # it, every symbol after it is muted, and an unmute inside a pair shows
    # the written gain on the pending profile.
    case.section("core reset")
    case.release()
    first = case.pairs
    case.timed_write(first + 1, (first + 1, 0), ADDRESS_OUT_MUTE, 1)
    case.send_pairs(2, 3)
    for word in case.words_for(2)[:6]:
        case.stream(S_WORD, 0, 0, 0, word)
        case.lane.push(word)
    words_done = case.event()
    reset_held = case.event()
    case.stream(S_SIGNAL, words_done)
    case.stream(S_WAIT_EVENT, reset_held)
    case.command(R_WAIT_EVENT, count=words_done)
    case.command(R_WAIT_SENT, count=case.sent_beats)
    case.command(R_CORE_HOLD)
    case.command(R_SIGNAL, count=reset_held)
    case.end_run()
    case.lane.core_reset()
    case.command(R_WAIT_CORE, count=CORE_RESET_CYCLES)
    case.command(R_CORE_RELEASE, count=AT_ONCE)
    case.write(ADDRESS_OUT_GAIN, 350)
    case.read(ADDRESS_OUT_MUTE)
    case.busy = None
    first = case.pairs
    case.add_event(first, 0)
    case.timed_write(first + 1, (first + 1, 1), ADDRESS_OUT_MUTE, 0)
    case.send_pairs(2, 3, mark_first=True)
    case.gate()
    case.expect_active(2)
    case.check_status()

    # Register reset during a muted pair: its defaults set unmutes symbol B
    # at the reset gain, and a gain written in the first cycle after the
    # reset reaches the next pair.
    case.section("register reset")
    case.release()
    first = case.pairs
    case.timed_write(first + 1, (first + 1, 0), ADDRESS_OUT_MUTE, 1)
    case.timed_register_reset(first + 4, (first + 4, 1), (ADDRESS_OUT_GAIN, 420), (first + 5, 0))
    case.read(ADDRESS_OUT_MUTE)
    case.read(ADDRESS_OUT_GAIN)
    case.read(ADDRESS_PENDING_PROFILE)
    case.send_pairs(2, 5)
    case.gate()

    # STATUS is cleared by the reset, so only the symbols sent after its
    # defaults set can show in it.
    case.clip = case.clips[(first + 4, 1)]
    case.settle()
    case.release()
    case.send_pairs(2, 2)
    case.gate()
    case.check_status()

    # Test modes with the mute set, then both resets, released register side
    # first and then core side first. The tables are written again, with a
    # write held from the first cycle after each reset where the port is
    # open.
    case.section("test mode, register released first")
    test_mode(case, profiles, core_first=False)
    case.release()
    first = case.pairs
    case.timed_write(first + 1, (first + 1, 1), ADDRESS_OUT_MUTE, 1)
    case.timed_write(first + 3, (first + 3, 1), ADDRESS_OUT_MUTE, 0)
    case.send_pairs(1, 6, mark_first=True)
    case.gate()
    case.expect_active(1)
    case.check_status()

    case.section("test mode, core released first")
    test_mode(case, profiles, core_first=True)
    case.release()
    first = case.pairs
    case.timed_write(first, (first, 0), ADDRESS_OUT_MUTE, 1)
    case.timed_write(first + 2, (first + 2, 1), ADDRESS_OUT_MUTE, 0)
    case.send_pairs(2, 4, mark_first=True)
    case.stream(S_END)
    case.expect_active(2)
    case.check_status()

    assert not [event for event in case.lane.events if event.name != "CLIP"], case.lane.event_names()
    case.command(R_END)
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the directed cases of the output mute.")
    parser.add_argument("--out", type=Path, default=DIRECTED)
    parser.add_argument("--points", type=int, choices=(2, 4), action="append",
                        help="built size, complex points a cycle (default both)")
    parser.add_argument("--sections", action="store_true", help="print the first pair of each section")
    args = parser.parse_args()
    for points in args.points or (2, 4):
        case = build(points)
        case.save(args.out)
        print(f"{case.name}: {len(case.reg)} commands, {len(case.axis)} stream entries, "
              f"{case.pairs} pairs, {case.sent_beats} beats sent")
        if args.sections:
            for name, pair in case.sections:
                print(f"  section {name} from pair {pair}")


if __name__ == "__main__":
    main()
