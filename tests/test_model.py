import filecmp
import shutil
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors
import masan_model as model

SAMPLE_DATA = (0, 1, 0x1800003, 0x40000020000006, (1 << 57) - 1, 0x155555555555555)
CPU, NOC, MEM = 0, 1, 2
RUN = model.RUNNING
HOLD = model.STALLED
ROOM = model.STALLED_WITH_ROOM
FULL = model.SOURCE_FULL
LOW = model.SOURCE_LOW
PAD_MEM = 0x3 | 5 << 18 | 2 << 22


# SEC-DED
def test_encode_by_hand():
    # data bit 0 sits at position 3, so c0 and c1 are set, and the parity bit makes three ones even
    assert model.encode(1) == 0x8600000000000001
    # data bit 4 sits at position 9, so c0 and c3
    assert model.encode(1 << 4) == 0x9200000000000010
    assert model.encode(0) == 0


@pytest.mark.parametrize("data", SAMPLE_DATA)
def test_every_single_bit_error_is_corrected(data):
    word = model.encode(data)
    assert model.decode(word).status == "clean"
    for bit in range(64):
        decoded = model.decode(word ^ (1 << bit))
        assert decoded.status == "corrected"
        assert decoded.bit == bit
        assert decoded.data == data


@pytest.mark.parametrize("data", SAMPLE_DATA[:3])
def test_every_double_bit_error_is_detected(data):
    word = model.encode(data)
    for first in range(64):
        for second in range(first + 1, 64):
            assert model.decode(word ^ (1 << first) ^ (1 << second)).status == "double"


# RECORD
def script_taps(script, start, clocks):
    """Clock cycles from the start edge: script maps a clock cycle to (source, moves)."""
    pointers = list(start)
    runs = []
    for clock in range(clocks):
        source, moves = script.get(clock, (RUN, {}))
        for lane, step in moves.items():
            pointers[lane] = (pointers[lane] + step) % 32
        runs.append((1, source, tuple(pointers)))
    return runs


def recorded_view(recording):
    events = set(recording.event_cycles)
    return [(pointers, cycle in events) for cycle, pointers in enumerate(recording.domain_pointers)]


def test_record_by_hand():
    # mem domain, lane 0 starts at 1 and lane 7 at 2. Domain cycle n is clock cycle n + 3
    # until the stall at clock cycles 9 to 11, and n + 6 after it.
    script = {
        5: (RUN, {0: 1}),                # cycle 2: lane 0 moves 1
        8: (RUN, {1: 1, 7: 2}),          # cycle 5: lanes 1 and 7
        9: (HOLD, {3: 2}),               # stalled, pending 2
        10: (HOLD, {3: 2}),              # stalled, pending 4 but no room yet
        11: (ROOM, {}),                  # room: pre-advance word
        13: (RUN, {0: 1}),               # cycle 7
    }
    runs = script_taps(script, [1, 0, 0, 0, 0, 0, 0, 2], 20)
    recording = model.record(MEM, runs, stop_cycle=9)
    assert recording.data == [
        0x1800003,                       # START_LO: tag 3, kind 0, domain 2, lane 0 = 1
        0x40840003,                      # START_HI: kind 1, lane 7 = 2 at payload bits 9:5
        0x4000A,                         # delta 2, lane 0 advance 1
        0x1000020000E,                   # delta 3, lane 1 advance 1, lane 7 advance 2
        0x40000020000006,                # pre, delta 1 to cycle 6, lane 3 advance 4
        0x40006,                         # delta 1 from cycle 6, lane 0 advance 1
        0x88000B,                        # STOP, delta 2
    ] + [PAD_MEM] * 25
    assert recording.close_kind == model.STOP
    assert recording.close_clock == 15
    assert len(recording.words) == 32
    assert len(recording.domain_pointers) == 9


def test_pre_advance_carries_at_most_seven():
    # 12 steps on lane 2 during the stall: 7, then 5 in the next cycle with room
    script = {clock: (HOLD, {2: 1}) for clock in range(5, 17)}
    script.update({17: (ROOM, {}), 18: (ROOM, {5: 1}), 19: (ROOM, {5: 1}), 20: (RUN, {5: 1})})
    runs = script_taps(script, [0] * 8, 26)
    recording = model.record(MEM, runs, stop_cycle=6)
    assert recording.data[2:5] == [
        2 | 2 << 2 | 7 << 24 | 1 << 54,  # first pre-advance word, delta 2 to cycle 2
        2 | 5 << 24 | 1 << 33 | 1 << 54, # delta 0, lane 2 the rest, lane 5 one step
        2 | 2 << 33,                     # cycle 2, delta 0, lane 5 advance 2
    ]
    assert not recording.fault


def test_room_lasts_to_the_end_of_the_stall():
    # once the FIFO had room, the stalled cycles that follow still take pre-advance words
    script = {5: (ROOM, {}), 6: (HOLD, {1: 4}), 7: (HOLD, {1: 1}), 8: (RUN, {})}
    runs = script_taps(script, [0] * 8, 14)
    recording = model.record(MEM, runs, stop_cycle=4)
    assert recording.data[2:4] == [
        2 | 2 << 2 | 4 << 21 | 1 << 54,  # pre-advance word for cycle 2, lane 1 advance 4
        2 | 1 << 21,                     # cycle 2, delta 0, lane 1 advance 1
    ]


def test_quiet_word():
    runs = [(3 + 65535 + 10, RUN, (0,) * 8)]
    recording = model.record(MEM, runs, stop_cycle=65535 + 5)
    assert recording.data[2] == 1 << 56 | 0xFFFF << 2 | 2
    assert recording.data[3] == 0x3 | 5 << 2 | 2 << 18 | 2 << 22


def test_fault_saturates():
    runs = script_taps({4: (RUN, {6: 9})}, [0] * 8, 12)
    recording = model.record(MEM, runs, stop_cycle=4)
    assert recording.data[2] == 2 | 1 << 2 | 7 << 36 | 1 << 55
    assert recording.fault


def drop_record():
    # the word of cycle 7 finds no free entry, cycles 7 to 10 are counted, cycle 11 has four free
    script = {
        5: (RUN, {0: 1}),                # cycle 2
        7: (LOW, {1: 1}),                # cycle 4, written
        9: (FULL, {}),                   # cycle 6, nothing to discard
        10: (FULL, {2: 1}),              # cycle 7, discarded
        11: (FULL, {2: 1}),
        12: (LOW, {}),
        13: (LOW, {3: 1}),
        14: (RUN, {}),                   # cycle 11, OVERFLOW
    }
    runs = script_taps(script, [0] * 8, 30)
    return runs, model.record(MEM, runs, stop_cycle=20, drop=True)


def test_drop_mode_overflow():
    runs, recording = drop_record()
    assert recording.data == [
        0x800003,                        # START_LO
        0x840003,                        # START_HI
        0x4000A,                         # cycle 2, lane 0 advance 1
        0x20000A,                        # cycle 4, lane 1 advance 1
        0x48C000F,                       # OVERFLOW on cycle 7 (delta 3), 4 cycles dropped
    ] + [PAD_MEM] * 27
    assert (recording.close_kind, recording.close_cycle, recording.close_clock) == (model.OVERFLOW, 7, 14)


def test_stop_while_dropping_is_not_written():
    script = {5: (FULL, {0: 1}), 6: (FULL, {}), 7: (RUN, {})}
    recording = model.record(MEM, script_taps(script, [0] * 8, 12), stop_cycle=3, drop=True)
    assert recording.data[2] == 0x3 | 2 << 2 | 3 << 18 | 2 << 22 | 2 << 24
    assert recording.data[3:] == [PAD_MEM] * 29


def test_stop_while_dropping_ends_the_count():
    # cycle 7 is discarded, the stop is seen on cycle 8, and four entries are free only on cycle 14
    script = {10: (FULL, {2: 1})}
    script.update({clock: (FULL, {}) for clock in range(11, 17)})
    recording = model.record(MEM, script_taps(script, [0] * 8, 24), stop_cycle=8, drop=True)
    marker = recording.data[2]
    assert (marker & 0x3, marker >> 18 & 0xF) == (3, model.OVERFLOW)
    assert marker >> 24 & (1 << 30) - 1 == 2
    assert recording.close_cycle == 7


def test_stall_in_drop_mode_is_refused():
    with pytest.raises(model.ModelError):
        model.record(MEM, script_taps({5: (HOLD, {})}, [0] * 8, 12), stop_cycle=4, drop=True)


# REPLAY
def generated_cases():
    for case in gen_vectors.CASES:
        domain, taps = case()
        taps.stop(gen_vectors.STOP_IDLE)
        yield domain, model.compress(taps.cycles), taps.stop_cycle


@pytest.mark.parametrize("domain, runs, stop_cycle", list(generated_cases())[:2])
def test_replay_with_unchanged_live_pointers(domain, runs, stop_cycle):
    recording = model.record(domain, runs, stop_cycle)
    result = model.replay(domain, recording.words, runs)
    assert result.end_cause == model.END_STOP
    assert result.domain_view() == recorded_view(recording)

    live = [pointers for _, pointers in model.expand(runs)]
    for clock, pins in enumerate(result.pins):
        if pins.force_en:
            current = live[min(clock, len(live) - 1)]
            assert not any(model.passed(forced, now) for forced, now in zip(pins.force_ptr, current))


def test_replay_holds_cycle_0_until_live_reaches_start():
    start = [3, 0, 0, 0, 0, 0, 0, 0]
    runs = script_taps({4: (RUN, {0: 1})}, start, 10)
    recording = model.record(MEM, runs, stop_cycle=5)
    late = [(6, RUN, (1,) + (0,) * 7), (30, RUN, (4,) + (0,) * 7)]
    result = model.replay(MEM, recording.words, late, ready_lag=4)
    held = result.pins[3:10]
    assert all(pins.stall and not pins.force_en and not pins.match for pins in held)
    assert not result.pins[10].stall and result.pins[10].force_en
    assert result.domain_view()[:2] == recorded_view(recording)[:2]


@pytest.mark.parametrize("stall_cycles", (1, 2, 5))
def test_replay_stall_keeps_later_events_on_their_cycles(stall_cycles):
    # events on cycles 3 to 8 (delta 1 each). The live lane 0 arrives late for the event of cycle 3,
    # so the domain is stalled, and every later event must still land on its recorded cycle.
    script = {clock: (RUN, {0: 1}) for clock in range(6, 12)}
    runs = script_taps(script, [0] * 8, 20)
    recording = model.record(MEM, runs, stop_cycle=12)
    lag = model.DEFAULT_READY_LAG
    late = script_taps({clock + stall_cycles - lag: (RUN, {0: 1}) for clock in range(6, 12)}, [0] * 8, 40)
    result = model.replay(MEM, recording.words, late)
    assert result.stalled == stall_cycles
    assert result.domain_view() == recorded_view(recording)


def test_lane_at_rest_with_a_full_queue_does_not_stall():
    # live 16 ahead of forced reads as passed, but only the lanes that a word moves are checked
    domain, runs, recording, live_runs, result = gen_vectors.build(gen_vectors.case_full_queue)
    held = [pins for pins in result.pins if pins.force_en and model.passed(pins.force_ptr[0], live_runs[-1][2][0])]
    assert held and result.stalled == 0
    assert result.domain_view() == recorded_view(recording)


def test_queue_full_before_cycle_0_holds_the_domain():
    # START 3 and live 19: a lead of 16 cannot be told from a lag of 16, so cycle 0 never comes
    runs = script_taps({4: (RUN, {1: 1})}, [3, 0, 0, 0, 0, 0, 0, 0], 10)
    recording = model.record(MEM, runs, stop_cycle=5)
    full = [(40, RUN, (19, 1, 0, 0, 0, 0, 0, 0))]
    result = model.replay(MEM, recording.words, full, overrun=0)
    assert result.end_clock < 0
    assert all(pins.stall and not pins.force_en for pins in result.pins[3:])


def test_pre_advance_word_takes_a_stalled_cycle():
    domain, runs, recording, live_runs, result = gen_vectors.build(gen_vectors.case_noc)
    stalls = [clock for clock, pins in enumerate(result.pins) if pins.stall]
    pres = sum(1 for value in recording.data if value & 3 != model.MARKER_TAG and value >> 54 & 1)
    assert len(stalls) == pres == 7
    for clock in stalls:
        assert result.pins[clock].force_ptr != result.pins[clock - 1].force_ptr
        assert not result.pins[clock].match


def test_replay_corrects_single_errors():
    domain, runs, stop_cycle = next(generated_cases())
    recording = model.record(domain, runs, stop_cycle)
    words = recording.words
    words[2] ^= 1 << 1
    words[7] ^= 1 << 62
    result = model.replay(domain, words, runs)
    assert result.corrected == 2
    assert result.domain_view() == recorded_view(recording)


def test_replay_ends_at_double_error():
    domain, runs, stop_cycle = next(generated_cases())
    recording = model.record(domain, runs, stop_cycle)
    words = recording.words
    words[5] ^= 0b11
    result = model.replay(domain, words, runs)
    assert result.end_cause == model.END_DOUBLE
    # the three event words ahead of the damaged one are still applied
    assert result.domain_view() == recorded_view(recording)[:recording.event_cycles[2] + 1]


def test_replay_ends_at_end_of_data():
    domain, runs, stop_cycle = next(generated_cases())
    recording = model.record(domain, runs, stop_cycle)
    last_event = recording.event_cycles[-1]
    words = recording.words[:2 + len(recording.event_cycles)]
    result = model.replay(domain, words, runs)
    assert result.end_cause == model.END_OF_DATA
    assert len(result.domain_view()) == last_event + 1


def test_replay_ends_at_overflow():
    runs, recording = drop_record()
    result = model.replay(MEM, recording.words, runs)
    assert result.end_cause == model.END_OVERFLOW
    assert result.domain_view() == recorded_view(recording)
    assert len(result.domain_view()) == 7


def test_replay_ends_at_error_marker():
    runs = script_taps({4: (RUN, {0: 1}), 6: (RUN, {0: 1})}, [0] * 8, 20)
    recording = model.record(MEM, runs, stop_cycle=8)
    data = recording.data[:4] + [model.marker_data(model.ERROR, MEM, 1, model.ERROR_AXI)]
    result = model.replay(MEM, [model.encode(value) for value in data], runs)
    assert result.end_cause == model.END_ERROR
    assert len(result.domain_view()) == 4


# END OF REPLAY IN ALL DOMAINS
def simple_replay(domain, moves, stop_cycle, damage=None):
    lanes = model.LANE_COUNT[domain]
    script = {clock: (RUN, {0: 1}) for clock in moves}
    runs = script_taps(script, [0] * lanes, stop_cycle + 20)
    recording = model.record(domain, runs, stop_cycle)
    words = recording.words
    if damage is not None:
        words[damage] ^= 0b101
    return recording, model.replay(domain, words, runs)


@pytest.mark.parametrize("kind", (model.PAD, model.START_LO, model.START_HI, 6, 15))
def test_foreign_marker_inside_a_record_is_dropped(kind):
    runs = script_taps({4: (RUN, {0: 1}), 6: (RUN, {0: 1}), 9: (RUN, {1: 2})}, [0] * 8, 20)
    recording = model.record(MEM, runs, stop_cycle=12)
    clean = model.replay(MEM, recording.words, runs)
    assert clean.end_cause == model.END_STOP

    # the marker's own delta, domain field and payload must not count
    foreign = model.marker_data(kind, CPU, 7, 0x155)
    data = recording.data[:3] + [foreign] + recording.data[3:]
    result = model.replay(MEM, [model.encode(value) for value in data], runs)
    assert result.end_cause == model.END_STOP
    assert result.applied == clean.applied
    assert result.pins == clean.pins


def test_double_error_ends_replay_in_every_domain():
    cpu_record, cpu = simple_replay(CPU, range(5, 80, 3), 90)
    noc_record, noc = simple_replay(NOC, range(5, 60, 4), 70, damage=6)
    assert noc.end_cause == model.END_DOUBLE
    end, (cpu_cut, noc_cut, mem_cut) = model.replay_all([cpu, noc, None], start_times=[0.0, 2000.0, 0.0])
    assert (end.domain, end.cause) == (NOC, model.END_DOUBLE)
    assert end.time == 2000.0 + noc.end_clock * model.PERIOD_PS[NOC]
    assert end.candidates == [(NOC, model.END_DOUBLE)]
    assert mem_cut is None and noc_cut is noc

    # cpu is exact up to the first of its clock cycles at or after the break, and ended from there
    assert cpu_cut.end_clock * model.PERIOD_PS[CPU] >= end.time > (cpu_cut.end_clock - 1) * model.PERIOD_PS[CPU]
    assert cpu_cut.pins[:cpu_cut.end_clock] == cpu.pins[:cpu_cut.end_clock]
    assert all(pins.ended for pins in cpu_cut.pins[cpu_cut.end_clock:])
    assert len(cpu_cut.pins) == cpu_cut.end_clock + model.END_TAIL_CYCLES
    assert cpu_cut.domain_view() == cpu.domain_view()[:len(cpu_cut.domain_view())]
    assert len(cpu_cut.domain_view()) < len(recorded_view(cpu_record))


def test_breaks_close_together_may_reach_status_in_either_order():
    cpu_record, cpu = simple_replay(CPU, range(5, 40, 3), 50)
    mem_record, mem = simple_replay(MEM, range(5, 40, 3), 60)
    cpu_end = cpu.end_clock * model.PERIOD_PS[CPU]
    reset = (cpu_end + 1000.0, MEM, model.END_RESET)
    end, cut = model.replay_all([cpu, None, mem], start_times=[0.0, 0.0, 0.0], breaks=[reset])
    assert (end.domain, end.cause) == (CPU, model.END_STOP)
    assert end.candidates == [(CPU, model.END_STOP), (MEM, model.END_RESET)]

    read_error = (cpu_end - 10000.0, CPU, model.END_READ_ERROR)
    end, cut = model.replay_all([cpu, None, mem], start_times=[0.0, 0.0, 0.0], breaks=[read_error])
    assert end.candidates == [(CPU, model.END_READ_ERROR)]
    assert cut[0].end_cause == model.END_READ_ERROR
    assert len(cut[0].domain_view()) < len(cpu.domain_view())


# VECTORS
def test_vectors_are_current(tmp_path):
    gen_vectors.main(tmp_path, verbose=False)
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in (ROOT / "tests" / "cases").glob("vector*.hex"))
    for name in names:
        assert filecmp.cmp(tmp_path / name, ROOT / "tests" / "cases" / name, shallow=False), name


def test_vectors_read_back():
    assert gen_vectors.check_files(ROOT / "tests" / "cases") == []


def corrupt(path, line, digit):
    lines = path.read_text().splitlines(keepends=True)
    text = lines[line]
    position = len(text.rstrip("\n")) - 1 - digit
    lines[line] = text[:position] + format(int(text[position], 16) ^ 1, "x") + text[position + 1:]
    path.write_text("".join(lines))


@pytest.mark.parametrize("name, line, digit, expected", [
    ("vector_1_replay.hex", 9, 16, "vector_1_replay.hex: differs"),       # one bit of an expected force_ptr
    ("vector_0_words.hex", 12, 3, "vector_0_words.hex: differs"),         # one data bit, check bits left
    ("vector_2_record.hex", 5, 0, "vector_2_words.hex: differs"),         # one tap bit of the record stimulus
    ("vectors.hex", 2, 8, "vector_1_record.hex: 73 lines, index says 72"),
])
def test_corrupted_vector_is_caught(tmp_path, name, line, digit, expected):
    cases = tmp_path / "cases"
    shutil.copytree(ROOT / "tests" / "cases", cases)
    corrupt(cases / name, line, digit)
    problems = gen_vectors.check_files(cases)
    assert any(problem.startswith(expected) for problem in problems), problems
