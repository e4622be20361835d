#!/usr/bin/env python3
# ============================================================================
# gen_latency_directed.py    directed case of the pair latency
# ============================================================================
"""Writes the directed case of the pair latency for tb/dmttx_latency_tb.sv
into the folder given by --out. The case is the same at both sizes, because
the expected beats do not depend on the points a cycle."""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.dmttx_model import (  # noqa: E402
    ADDRESS_LAST_TONE, ADDRESS_OUT_GAIN, ADDRESS_TONE, SYMBOL_BEATS, TONES,
    Lane, effective_order, pack_symbol, symbol_bits,
)

NAME = "latency_directed"

# ----------------------------------------------------------------------------
# File formats
# ----------------------------------------------------------------------------

# Commands, 16 hex digits a line: op[63:56] and
#   write   addr[47:32] data[31:0]
#   switch  profile[2:0]
#   symbol  flags[55:48] profile[47:40] last tone[39:32] words[31:16] wait[15:0]
#   status  expected STATUS[31:0]
C_WRITE, C_SWITCH, C_CORE_RELEASE, C_SYMBOL, C_IDLE, C_STATUS = 0x01, 0x02, 0x03, 0x04, 0x05, 0x06
C_END = 0xFF

F_MARK = 1 << 0
F_PART_B = 1 << 1
F_BOUND = 1 << 2
F_SPACING = 1 << 3
F_IDLE = 1 << 4
F_LAST_BIT = 1 << 5

# Stream words, 16 hex digits a line: user[33] last[32] data[31:0]
# Expected beats, 20 hex digits a line: kind[79:76] first[64] data[63:0],
# closed by an entry of kind K_END that holds the number of pairs
K_BEAT, K_END = 0x0, 0xF

OUT_GAIN = 240
WAIT_SHORT = 45
WAIT_LONG = 200

# ----------------------------------------------------------------------------
# Profiles
# ----------------------------------------------------------------------------


class Profile:
    def __init__(self, name, orders, gains, last_tone):
        self.name = name
        self.orders = list(orders)
        self.gains = list(gains)
        self.last_tone = last_tone

    @property
    def last_loaded(self):
        """LAST_TONE is the profile's last loaded tone."""
        return self.last_tone > 0 and effective_order(self.orders[self.last_tone]) > 0


def junk(rng):
    """Table entries that the last tone must hide."""
    return [rng.randrange(1, 8) for _ in range(TONES)], [rng.randrange(0, 4096) for _ in range(TONES)]


def light(rng, name, loaded, last_tone):
    """Tones given as {tone: order}, junk above the last tone and in tone 0,
    and order 0 (or code 7, mapped as 0) below it where not loaded."""
    orders, gains = junk(rng)
    for tone in range(1, last_tone + 1):
        orders[tone] = loaded.get(tone, rng.choice((0, 7)))
        gains[tone] = rng.randrange(2500, 4096) if tone in loaded else rng.randrange(0, 4096)
    return Profile(name, orders, gains, last_tone)


def heavy(rng, name):
    orders = [6] * TONES
    gains = [rng.randrange(400, 800) for _ in range(TONES)]
    return Profile(name, orders, gains, 127)


def profiles(rng):
    return {
        1: light(rng, "tones 1-5", {1: 1, 2: 6, 3: 3, 4: 5, 5: 4}, 5),
        2: light(rng, "tones 1-3", {1: 6, 2: 2, 3: 6}, 3),
        3: light(rng, "no tone", {}, 0),
        4: light(rng, "tones 58-62", {58: 6, 59: 6, 60: 6, 61: 5, 62: 6}, 62),
        5: light(rng, "tones 1-4 and 127", {1: 6, 2: 6, 3: 6, 4: 6, 127: 1}, 127),
        6: heavy(rng, "64-QAM"),
        7: light(rng, "tones 1-9", {tone: 6 for tone in range(1, 9)} | {9: 4}, 9),
        0: light(rng, "tone 1", {1: 6}, 1),
    }


# Profile 0 is the core's pending profile after a reset, so its tone writes
# are refused until another profile has landed. It is loaded later.
LATE_PROFILES = (0,)

# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------


class Case:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.lane = Lane()
        self.profiles = profiles(self.rng)
        self.commands = []
        self.axis = []
        self.dac = []
        self.pairs = []
        self.section_name = ""

    def command(self, op, value=0):
        self.commands.append((op << 56) | value)

    def write(self, addr, data):
        self.command(C_WRITE, (addr << 32) | data)
        self.lane.write(addr, data)

    def load(self, numbers):
        for number in numbers:
            profile = self.profiles[number]
            for tone in range(TONES):
                entry = ((profile.orders[tone] & 7) << 12) | (profile.gains[tone] & 0xFFF)
                self.write(ADDRESS_TONE + 128 * number + tone, entry)
            self.write(ADDRESS_LAST_TONE + number, profile.last_tone)

    def switch(self, number):
        """The bench waits for no change outstanding, writes the pending
        profile and waits until it has landed."""
        self.command(C_SWITCH, number)
        assert self.lane.set_pending(number), f"pending write of profile {number} refused"
        self.lane.land()

    def idle(self):
        self.command(C_IDLE)

    def words(self, number, zero=False):
        profile = self.profiles[number]
        if zero:
            values = [0] * TONES
        else:
            values = [self.rng.getrandbits(6) for _ in range(TONES)]
        words = pack_symbol(values, profile.orders, profile.last_tone)
        bits = symbol_bits(profile.orders, profile.last_tone)
        if bits % 32 or not bits:
            tail = bits % 32
            words[-1] |= (self.rng.getrandbits(32) >> tail) << tail
        return words

    def symbol(self, part_b, mark=False, wait=0, zero=False, latency=False, spacing=False):
        """With latency the pair's first prefix beat is reported from the
        offer of B's last word, and held to the bound unless B itself
        switches the profile, because that mark restarts the mapper's table
        reads. Every pair whose profile B has LAST_TONE as its last loaded
        tone is held to the limit from the last bit of B that the mapper
        reads, idle or not."""
        lane = self.lane
        number = lane.core_pending if mark else lane.active_profile
        assert mark or lane.active_valid
        switching = mark and lane.change_flag
        profile = self.profiles[number]
        words = self.words(number, zero)
        flags = ((F_MARK * mark) | (F_PART_B * part_b) | (F_IDLE * latency)
                 | (F_BOUND * (latency and not switching)) | (F_SPACING * spacing)
                 | (F_LAST_BIT * (part_b and profile.last_loaded)))
        self.command(C_SYMBOL, (flags << 48) | (number << 40) | (profile.last_tone << 32)
                     | (len(words) << 16) | wait)
        for i, word in enumerate(words):
            last = i == len(words) - 1
            user = mark and i == 0
            self.axis.append((int(user) << 33) | (int(last) << 32) | word)
            lane.push(word, last=last, user=user)
        return number, flags

    def pair(self, mark_a=False, mark_b=False, wait_b=0, zero=False, latency=False, spacing=False,
             switch_b=None):
        """One pair. With latency the lane is idle first."""
        if latency:
            self.idle()
        number_a, _ = self.symbol(False, mark=mark_a, zero=zero)
        if switch_b is not None:
            self.switch(switch_b)
        number_b, flags = self.symbol(True, mark=mark_b, wait=wait_b, zero=zero, latency=latency,
                                      spacing=spacing)
        self.collect()
        latency_use = "bound" if flags & F_BOUND else "shown" if flags & F_IDLE else "-"
        self.pairs.append((self.section_name, number_a, number_b, mark_a, mark_b, wait_b, zero,
                           latency_use, spacing, bool(flags & F_LAST_BIT)))

    def run(self, count, mark_first=False, mark_b_every=0, latency_first=True):
        """Pairs back to back. Every pair after the first must start one
        output slot after the one before."""
        for i in range(count):
            mark_b = bool(mark_b_every) and i % mark_b_every == mark_b_every - 1
            self.pair(mark_a=mark_first and i == 0, mark_b=mark_b,
                      latency=latency_first and i == 0, spacing=i > 0)

    def collect(self):
        symbol_a = self.lane.pop_symbol()
        symbol_b = self.lane.pop_symbol()
        assert self.lane.pop_symbol() is None
        assert (symbol_a.part, symbol_b.part) == ("A", "B")
        for symbol in (symbol_a, symbol_b):
            assert not symbol.muted and len(symbol.beats) == SYMBOL_BEATS
            for beat, word in enumerate(symbol.beats):
                self.dac.append((int(beat == 0), word))

    def section(self, name):
        self.section_name = name

    def save(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        header = "// Generated by tests/gen_latency_directed.py from the reference model; do not edit.\n"
        with open(folder / f"{NAME}.cmd", "w") as handle:
            handle.write(header)
            handle.write("// op and fields\n")
            for command in self.commands:
                handle.write(f"{command:016x}\n")
        with open(folder / f"{NAME}.axis", "w") as handle:
            handle.write(header)
            handle.write("// user, last, data\n")
            for entry in self.axis:
                handle.write(f"{entry:016x}\n")
        with open(folder / f"{NAME}.dac", "w") as handle:
            handle.write(header)
            handle.write(f"// {len(self.pairs)} pairs, first and data of each beat\n")
            for first, word in self.dac:
                handle.write(f"{K_BEAT:x}{first:03x}{word:016x}\n")
            handle.write(f"{K_END:x}000{len(self.pairs):016x}\n")
        with open(folder / f"{NAME}.txt", "w") as handle:
            handle.write(header.replace("// ", ""))
            handle.write("pair  section                profiles  marks  B wait  zero  latency  spacing"
                         "  last bit\n")
            for index, (section, number_a, number_b, mark_a, mark_b, wait_b, zero, latency, spacing,
                        last_bit) in enumerate(self.pairs):
                marks = ("A" if mark_a else "-") + ("B" if mark_b else "-")
                handle.write(f"{index:4d}  {section:21s}  {number_a} {number_b}       {marks}     {wait_b:6d}"
                             f"  {'yes' if zero else 'no':4s}  {latency:7s}"
                             f"  {'yes' if spacing else 'no':7s}  {'held' if last_bit else '-'}\n")
            for number, profile in sorted(self.profiles.items()):
                handle.write(f"profile {number}: {profile.name}, last tone {profile.last_tone}, "
                             f"{symbol_bits(profile.orders, profile.last_tone)} bits, "
                             f"last tone {'loaded' if profile.last_loaded else 'not loaded'}\n")

# ----------------------------------------------------------------------------
# Case
# ----------------------------------------------------------------------------


def build():
    case = Case(36)

    # Tables written with the core held in reset
    case.load([number for number in case.profiles if number not in LATE_PROFILES])
    case.write(ADDRESS_OUT_GAIN, OUT_GAIN)
    case.command(C_CORE_RELEASE)

    # One idle pair a profile, B offered at once
    case.section("profile sweep")
    for number in (1, 0, 2, 3, 4, 7, 5, 6):
        if number in LATE_PROFILES:
            case.load([number])
        case.switch(number)
        case.pair(mark_a=True, latency=True)

    # Light pairs after two heavy ones, on the frames that those wrote. The
    # pair that switches is not held to the slot, because the restart of
    # the mapper's reads at its mark is not part of the schedule.
    case.section("light after heavy")
    case.pair(spacing=True)
    case.pair(switch_b=1)
    case.pair(mark_a=True)
    case.pair(spacing=True)

    # B after a wait, and marks without a change outstanding
    case.section("waits and marks")
    case.pair(wait_b=WAIT_SHORT, latency=True)
    case.pair(wait_b=WAIT_LONG, latency=True)
    case.pair(mark_b=True, latency=True)
    case.pair(mark_a=True, mark_b=True, latency=True)
    case.pair(mark_a=True, mark_b=True, wait_b=WAIT_SHORT, latency=True)
    case.switch(2)
    case.pair(mark_a=True, wait_b=WAIT_SHORT, latency=True)
    case.switch(1)
    case.pair(mark_a=True, wait_b=WAIT_SHORT, latency=True)

    # Symbols of zero bits
    case.section("zero bits")
    case.pair(zero=True, latency=True)
    case.switch(2)
    case.pair(mark_a=True, zero=True, latency=True)

    # Light and heavy in one pair, both orders
    case.section("mixed pairs")
    case.switch(6)
    case.pair(mark_a=True, latency=True)
    case.pair(latency=True, switch_b=1, mark_b=True)
    case.pair(latency=True, switch_b=6, mark_b=True)
    case.pair(latency=True, switch_b=2, mark_b=True)
    case.pair(latency=True, switch_b=4, mark_b=True)

    # Sustained traffic on each light profile, then the heavy one
    case.section("sustained")
    for number in (0, 1, 2, 3, 4, 7, 5, 6):
        case.switch(number)
        case.run(6, mark_first=True, mark_b_every=3)

    # Longer stretches without marks on B, in which symbol B's word is
    # offered early and held while the pair waits for its output slot
    case.section("sustained, held B")
    for number in (0, 2, 1, 4, 6):
        case.switch(number)
        case.run(8, mark_first=True)

    case.section("end")
    case.idle()
    case.command(C_STATUS, case.lane.status)
    case.command(C_END)
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the directed case of the pair latency.")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    case = build()
    case.save(args.out)
    print(f"{NAME}: {len(case.commands)} commands, {len(case.axis)} stream words, "
          f"{len(case.pairs)} pairs, {len(case.dac)} beats")


if __name__ == "__main__":
    main()
