# ============================================================================
# test_gen_cases.py    the case generator against the committed cases
# ============================================================================

import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases as g  # noqa: E402

EXTENSIONS = ("reg", "axis", "dac")


def same_files(case, folder):
    case.save(folder)
    for extension in EXTENSIONS:
        name = f"{case.name}.{extension}"
        assert (folder / name).read_bytes() == (CASES / name).read_bytes(), name


def starts(case):
    return {name: (reg, axis) for name, _, reg, axis in case.sections}


def masked(entries, ops, field):
    """Entries with one field cleared for the given ops. A hold in S10 takes
    an event number, so every later event number moves by one."""
    return [entry[:field] + (None,) + entry[field + 1:] if entry[0] in ops else entry
            for entry in entries]


# Committed cases
@pytest.mark.parametrize("builder", g.CASE_BUILDERS + [lambda builder=builder: builder(2)
                                                         for builder in g.SIZED_BUILDERS + g.POINTS_BUILDERS],
                         ids=lambda builder: builder().name)
def test_two_points_byte_for_byte(builder, tmp_path):
    same_files(builder(), tmp_path)


@pytest.mark.parametrize("builder", g.SIZED_BUILDERS + g.POINTS_BUILDERS, ids=lambda builder: builder(4).name)
def test_four_points_byte_for_byte(builder, tmp_path):
    case = builder(4)
    assert case.name.endswith("4")
    same_files(case, tmp_path)


@pytest.mark.parametrize("builder", g.SIZED_BUILDERS, ids=lambda builder: builder(4).name + "_1250")
def test_grade_byte_for_byte(builder, tmp_path, monkeypatch):
    monkeypatch.setattr(g, "CORE_NS", 0.8)
    case = builder(4)
    g.mark_grade(case, 0.8, "_1250")
    same_files(case, tmp_path)


# Writes requested as the register reset falls
@pytest.mark.parametrize("builder", [lambda: g.case_meetings(2), lambda: g.case_meetings(4),
                                     g.case_reset_write],
                         ids=lambda builder: builder().name)
def test_reset_writes_not_accepted(builder):
    """A TONE write of a reset step leaves the table as loaded for the pairs
    after it."""
    case = builder()
    steps = [(addr, data) for op, _, addr, data, _, _ in case.reg if op == g.R_RESET_WRITE]
    tones = [(addr - g.ADDRESS_TONE, data) for addr, data in steps if addr >= g.ADDRESS_TONE]
    assert tones
    for offset, data in tones:
        profile, tone = offset >> 7, offset & 0x7F
        loaded = (case.profiles[profile].orders[tone], case.profiles[profile].gains[tone])
        assert ((data >> 12) & 7, data & 0xFFF) != loaded
        assert (case.lane.tone_orders[profile][tone], case.lane.tone_gains[profile][tone]) == loaded


def test_reset_write_case_covers_each_register():
    case = g.case_reset_write()
    steps = [addr for op, _, addr, _, _, _ in case.reg if op == g.R_RESET_WRITE]
    kinds = {g.ADDRESS_TONE if addr >= g.ADDRESS_TONE else addr for addr in steps}
    assert kinds == {g.ADDRESS_OUT_MUTE, g.ADDRESS_OUT_GAIN, g.ADDRESS_PENDING_PROFILE, g.ADDRESS_TONE}
    assert case.lane.event_names() == [] and not case.muted_pairs


# Marks across final groups
def final_group(last_tone):
    return max(1, last_tone >> 2)


@pytest.mark.parametrize("points", g.POINTS_BUILT)
def test_final_switch_groups(points, monkeypatch):
    """Marked switches between four final groups, each way, idle and in
    sustained traffic, and re-marks onto a new final group that are held to
    the output slot."""
    marks = []
    symbol = g.Case.symbol

    def recording(case, words, mark=False, **options):
        index = case.lane.symbol_count
        paused = case.paused
        before = final_group(case.lane.active_last) if case.lane.active_valid else None
        symbol(case, words, mark=mark, **options)
        if mark:
            marks.append((case.lane.active_profile, before, final_group(case.lane.active_last),
                          paused, case.steady[index]))

    monkeypatch.setattr(g.Case, "symbol", recording)
    case = g.case_final_switch(points)
    assert case.name == ("final_switch" if points == 2 else f"final_switch{points}")

    # every switched-to profile ends at its last loaded tone
    for number in {profile for profile, _, _, _, _ in marks}:
        profile = case.profiles[number]
        assert profile.orders[profile.last_tone] != 0
        assert not any(profile.orders[profile.last_tone + 1:])
    switches = [(before, after, paused) for profile, before, after, paused, _ in marks
                if before is not None and before != after and profile in range(1, 6)]
    assert {after for _, after, _ in switches} == {1, 8, 15, 31}
    for paused in (True, False):
        kinds = {("heavy" if before == 31 else "light", "heavy" if after == 31 else "light")
                 for before, after, idle in switches if idle == paused}
        assert kinds == {("light", "heavy"), ("heavy", "light"), ("light", "light")}, paused

    # re-marks of one profile onto a new final group, in both directions
    steady = [(before, after) for _, before, after, _, held in marks if held and before != after]
    assert any(after > before for before, after in steady)
    assert any(after < before for before, after in steady)
    assert not case.lane.events and not case.muted_pairs


# Delays by size
def test_delays():
    assert g.s10_delays(2) == ([250] + list(range(268, 284)) + [300, 320]
                               + list(range(336, 352)) + [370])
    assert g.s10_delays(4) == ([118] + list(range(136, 152)) + [168, 154]
                               + list(range(170, 186)) + [204])
    assert g.r8_delays(2) == list(range(30, 150, 4))
    assert g.r8_delays(4) == list(range(94, 214, 4))
    early, late = g.write_landing()
    assert (round(early, 2), round(late, 2)) == (18.88, 32.13)
    assert g.s10_sample_points(2) == (303, 371)
    assert g.s10_sample_points(4) == (171, 205)


@pytest.mark.parametrize("points", g.POINTS_BUILT)
def test_s10_bounds(points):
    delays = g.s10_delays(points)
    sample_a, sample_b = g.s10_sample_points(points)
    _, late = g.write_landing()
    assert [g.s10_outcome(points, d) for d in (delays[0], delays[17], delays[18], delays[35])] == \
        ["new", "A old, B new", "A old, B new", "old"]
    for window, sample in ((delays[1:17], sample_a), (delays[19:35], sample_b)):
        assert window == list(range(window[0], window[0] + 16))
        assert window[0] <= sample - late and window[-1] >= sample - 20


# The pair after a trial
@pytest.mark.parametrize("points", g.POINTS_BUILT)
def test_s10_holds(points):
    case = g.case_meetings(points)
    first, last = starts(case)["S10"], starts(case)["T5"]
    reg = case.reg[first[0]:last[0]]
    axis = case.axis[first[1]:last[1]]
    writes = [i for i, entry in enumerate(reg) if entry[0] == g.R_WRITE]
    held = [d for d in g.s10_delays(points) if not g.s10_next_pair_clear(points, d)]
    assert points == 2 or held
    signals = []
    for trial, (index, delay) in enumerate(zip(writes, g.s10_delays(points))):
        assert reg[index - 1] == (g.R_WAIT_CORE, 0, 0, 0, 0, delay)
        follows = reg[index + 1] if index + 1 < len(reg) else None
        if delay in held:
            # The director signals right after the write.
            assert follows[0] == g.R_SIGNAL
            signals.append(follows[5])
        else:
            assert follows is None or follows[0] != g.R_SIGNAL
    assert len(signals) == len(held)
    # The stream waits for that signal between the last word of the trial
    # pair and the first word of the next pair.
    for number in signals:
        index = axis.index((g.S_WAIT_EVENT, number, 0, 0, 0))
        assert axis[index - 1][0] == g.S_WORD and axis[index - 1][3] == 1
        assert axis[index + 1][0] == g.S_WORD
    # Every pair after a trial is clear of the write, or is held.
    _, late = g.write_landing()
    sample_a, _ = g.s10_sample_points(points)
    for delay in g.s10_delays(points):
        assert delay in held or delay + late + g.REG_NS / g.CORE_NS <= sample_a + g.slot_cycles(points)


# Four points against two
def test_four_points_against_two():
    """The cases differ in the waits of S10 and R8, in the holds of S10, and
    in the event numbers after the first hold. The expected beats are the
    same, save that a held pair is not judged as a steady pair."""
    two, four = g.case_meetings(2), g.case_meetings(4)
    s2, s4 = starts(two), starts(four)
    assert two.reg[:s2["S10"][0]] == four.reg[:s4["S10"][0]]
    assert two.axis[:s2["S10"][1]] == four.axis[:s4["S10"][1]]
    reg_events = (g.R_SIGNAL, g.R_WAIT_EVENT)
    for name, end in (("T5", "R8"), ("R8", "R10"), ("R10", None)):
        reg2 = two.reg[s2[name][0]:s2[end][0] if end else None]
        reg4 = four.reg[s4[name][0]:s4[end][0] if end else None]
        assert masked(reg2, reg_events, 5) == masked(reg4, reg_events, 5), name
        axis2 = masked(two.axis[s2[name][1]:s2[end][1] if end else None], (g.S_WAIT_EVENT,), 1)
        axis4 = masked(four.axis[s4[name][1]:s4[end][1] if end else None], (g.S_WAIT_EVENT,), 1)
        if name == "R8":
            waits2 = [entry[1] for entry in axis2 if entry[0] == g.S_WAIT_CYCLES]
            waits4 = [entry[1] for entry in axis4 if entry[0] == g.S_WAIT_CYCLES]
            assert waits2 == g.r8_delays(2) and waits4 == g.r8_delays(4)
            axis2 = masked(axis2, (g.S_WAIT_CYCLES,), 1)
            axis4 = masked(axis4, (g.S_WAIT_CYCLES,), 1)
        assert axis2 == axis4, name
    s10_2 = [e for e in two.reg[s2["S10"][0]:s2["T5"][0]] if e[0] not in (g.R_WAIT_CORE, g.R_SIGNAL)]
    s10_4 = [e for e in four.reg[s4["S10"][0]:s4["T5"][0]] if e[0] not in (g.R_WAIT_CORE, g.R_SIGNAL)]
    assert s10_2 == s10_4
    assert len(two.dac) == len(four.dac)
    differ = [i for i, (a, b) in enumerate(zip(two.dac, four.dac)) if a != b]
    held = sum(1 for d in g.s10_delays(4) if not g.s10_next_pair_clear(4, d))
    assert len(differ) == held
    for i in differ:
        (word2, first2, marks2, kind2), (word4, first4, marks4, kind4) = two.dac[i], four.dac[i]
        assert (word2, first2, kind2) == (word4, first4, kind4)
        assert marks2 ^ marks4 == 1 << 6
