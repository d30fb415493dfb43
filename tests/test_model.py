import filecmp
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_vectors
import masan_model as model

SAMPLE_DATA = (0, 1, 0x1800003, 0x40000020000006, (1 << 57) - 1, 0x155555555555555)
MEM = 2
RUN = model.RUNNING
HOLD = model.STALLED
ROOM = model.STALLED_WITH_ROOM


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
def mem_taps(script, start, clocks):
    """Clock cycles from the start edge: script maps a clock cycle to (stall, moves)."""
    pointers = list(start)
    runs = []
    for clock in range(clocks):
        stall, moves = script.get(clock, (RUN, {}))
        for lane, step in moves.items():
            pointers[lane] = (pointers[lane] + step) % 32
        runs.append((1, stall, tuple(pointers)))
    return runs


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
    runs = mem_taps(script, [1, 0, 0, 0, 0, 0, 0, 2], 20)
    recording = model.record(MEM, runs, stop_cycle=9)
    pad = 0x3 | 5 << 18 | 2 << 22
    assert recording.data == [
        0x1800003,                       # START_LO: tag 3, kind 0, domain 2, lane 0 = 1
        0x40840003,                      # START_HI: kind 1, lane 7 = 2 at payload bits 9:5
        0x4000A,                         # delta 2, lane 0 advance 1
        0x1000020000E,                   # delta 3, lane 1 advance 1, lane 7 advance 2
        0x40000020000006,                # pre, delta 1 to cycle 6, lane 3 advance 4
        0x40006,                         # delta 1 from cycle 6, lane 0 advance 1
        0x88000B,                        # STOP, delta 2
    ] + [pad] * 25
    assert recording.stop_clock == 15
    assert len(recording.words) == 32


def test_pre_advance_carries_at_most_seven():
    # 12 steps on lane 2 during the stall: 7, then 5 in the next cycle with room
    script = {clock: (HOLD, {2: 1}) for clock in range(5, 17)}
    script.update({17: (ROOM, {}), 18: (ROOM, {5: 1}), 19: (ROOM, {5: 1}), 20: (RUN, {5: 1})})
    runs = mem_taps(script, [0] * 8, 26)
    recording = model.record(MEM, runs, stop_cycle=6)
    assert recording.data[2:5] == [
        2 | 2 << 2 | 7 << 24 | 1 << 54,  # first pre-advance word, delta 2 to cycle 2
        2 | 5 << 24 | 1 << 33 | 1 << 54, # delta 0, lane 2 the rest, lane 5 one step
        2 | 2 << 33,                     # cycle 2, delta 0, lane 5 advance 2
    ]
    assert not recording.fault


def test_quiet_word():
    runs = [(3 + 65535 + 10, RUN, (0,) * 8)]
    recording = model.record(MEM, runs, stop_cycle=65535 + 5)
    assert recording.data[2] == 1 << 56 | 0xFFFF << 2 | 2
    assert recording.data[3] == 0x3 | 5 << 2 | 2 << 18 | 2 << 22


def test_fault_saturates():
    runs = mem_taps({4: (RUN, {6: 9})}, [0] * 8, 12)
    recording = model.record(MEM, runs, stop_cycle=4)
    assert recording.data[2] == 2 | 1 << 2 | 7 << 36 | 1 << 55
    assert recording.fault


# REPLAY
def generated_cases():
    for case in gen_vectors.CASES:
        domain, taps = case()
        taps.stop(15)
        yield domain, model.compress(taps.cycles), taps.stop_cycle


def recorded_view(recording):
    events = set(recording.event_cycles)
    return [(pointers, cycle in events) for cycle, pointers in enumerate(recording.domain_pointers)]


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
    runs = mem_taps({4: (RUN, {0: 1})}, start, 10)
    recording = model.record(MEM, runs, stop_cycle=5)
    late = [(6, RUN, (1,) + (0,) * 7), (30, RUN, (4,) + (0,) * 7)]
    result = model.replay(MEM, recording.words, late, ready_lag=4)
    stalls = [pins.stall for pins in result.pins[3:12]]
    assert stalls == [True] * 7 + [False, False]
    assert result.domain_view()[:2] == recorded_view(recording)[:2]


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
    assert len(result.domain_view()) < len(recorded_view(recording))


def test_replay_ends_at_end_of_data():
    domain, runs, stop_cycle = next(generated_cases())
    recording = model.record(domain, runs, stop_cycle)
    last_event = recording.event_cycles[-1]
    words = recording.words[:2 + len(recording.event_cycles)]
    result = model.replay(domain, words, runs)
    assert result.end_cause == model.END_OF_DATA
    assert len(result.domain_view()) == last_event + 1


def test_vectors_are_current(tmp_path):
    gen_vectors.main(tmp_path, verbose=False)
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in (ROOT / "tests" / "cases").glob("vector*.hex"))
    for name in names:
        assert filecmp.cmp(tmp_path / name, ROOT / "tests" / "cases" / name, shallow=False), name
