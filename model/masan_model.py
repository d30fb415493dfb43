from dataclasses import dataclass, field, replace

# DOMAINS AND WORD FORMAT
DOMAIN_NAMES = ("cpu", "noc", "mem")
LANE_COUNT = (12, 12, 8)
PERIOD_PS = (833.3, 1250.0, 1000.0)
MAX_LANES = 12

MARKER_TAG = 3
START_LO = 0
START_HI = 1
STOP = 2
OVERFLOW = 3
ERROR = 4
PAD = 5
CLOSING_KINDS = (STOP, OVERFLOW, ERROR)

# ERROR payload bits
ERROR_REGION_FULL = 1
ERROR_AXI = 2
ERROR_END_OF_DATA = 4

# END_CAUSE codes of STATUS
END_STOP = 0
END_OVERFLOW = 1
END_ERROR = 2
END_DOUBLE = 3
END_RESET = 4
END_READ_ERROR = 5
END_OF_DATA = 6
END_CAUSE_OF_KIND = {STOP: END_STOP, OVERFLOW: END_OVERFLOW, ERROR: END_ERROR}

POINTER_MODULUS = 32
PASS_WINDOW = 16
MAX_ADVANCE = 7
PRE_THRESHOLD = 4
QUIET_DELTA = 65535
OVERFLOW_LIMIT = (1 << 30) - 1
BURST_WORDS = 32
OUTPUT_REGISTERS = 3
FIRST_DOMAIN_CYCLE = 3          # clock cycle of domain cycle 0, counted from the start edge
DEFAULT_READY_LAG = 5           # age in clock cycles of the tap that the readiness check sees
END_FALL_CYCLES = 8             # cycles of a domain, counted from the break's arrival in mclk
END_TAIL_CYCLES = 16            # ended cycles given after a break, enough for any domain
END_ORDER_WINDOW_PS = 5000.0    # breaks closer than this may reach STATUS in either order

# source state of a clock cycle in record
RUNNING = 0
STALLED = 1
STALLED_WITH_ROOM = 2           # the FIFO has more than WATERMARK free entries
SOURCE_FULL = 3                 # drop mode: no free entry, the word of this cycle is discarded
SOURCE_LOW = 4                  # drop mode: one to three free entries


class ModelError(Exception):
    pass


# GRAY CODE AND LANE BUSES
def to_gray(value):
    return value ^ (value >> 1)


def from_gray(gray):
    value = 0
    while gray:
        value ^= gray
        gray >>= 1
    return value


def pack_lanes(pointers, width=5):
    bus = 0
    for lane, pointer in enumerate(pointers):
        bus |= (pointer & ((1 << width) - 1)) << (width * lane)
    return bus


def unpack_lanes(bus, lanes, width=5):
    return tuple((bus >> (width * lane)) & ((1 << width) - 1) for lane in range(lanes))


def passed(forced, live):
    return 1 <= (forced - live) % POINTER_MODULUS <= PASS_WINDOW


# SEC-DED (64,57)
DATA_POSITIONS = tuple(position for position in range(1, 64) if position & (position - 1))
CHECK_MASKS = tuple(
    sum(1 << bit for bit, position in enumerate(DATA_POSITIONS) if position >> check & 1)
    for check in range(6)
)


def parity(value):
    return bin(value).count("1") & 1


def encode(data):
    if data >> 57:
        raise ModelError(f"data wider than 57 bits: {data:#x}")
    word = data
    for check, mask in enumerate(CHECK_MASKS):
        word |= parity(data & mask) << (57 + check)
    return word | parity(word) << 63


@dataclass
class Decoded:
    data: int
    status: str                 # "clean", "corrected" or "double"
    bit: int = -1               # word bit that was corrected


def decode(word):
    syndrome = 0
    for check, mask in enumerate(CHECK_MASKS):
        syndrome |= (parity(word & mask) ^ (word >> (57 + check) & 1)) << check
    odd = parity(word)
    if syndrome == 0 and not odd:
        return Decoded(word & ((1 << 57) - 1), "clean")
    if not odd:
        return Decoded(word & ((1 << 57) - 1), "double")
    if syndrome == 0:
        bit = 63
    elif syndrome & (syndrome - 1) == 0:
        bit = 57 + syndrome.bit_length() - 1
    else:
        bit = DATA_POSITIONS.index(syndrome)
    corrected = word ^ (1 << bit)
    return Decoded(corrected & ((1 << 57) - 1), "corrected", bit)


# WORD FIELDS
@dataclass
class Word:
    tag: int
    delta: int
    advances: tuple = (0,) * MAX_LANES
    pre: bool = False
    fault: bool = False
    quiet: bool = False
    kind: int = -1
    domain: int = -1
    payload: int = 0

    @property
    def is_marker(self):
        return self.tag == MARKER_TAG


def event_data(tag, delta, advances=(), pre=False, fault=False, quiet=False):
    if not 0 <= delta <= QUIET_DELTA:
        raise ModelError(f"delta out of range: {delta}")
    data = tag | delta << 2
    for lane, advance in enumerate(advances):
        if not 0 <= advance <= MAX_ADVANCE:
            raise ModelError(f"advance out of range: {advance}")
        data |= advance << (18 + 3 * lane)
    return data | int(pre) << 54 | int(fault) << 55 | int(quiet) << 56


def marker_data(kind, domain, delta=0, payload=0):
    if not 0 <= delta <= QUIET_DELTA or payload >> 30:
        raise ModelError(f"marker field out of range: delta {delta}, payload {payload:#x}")
    return MARKER_TAG | delta << 2 | kind << 18 | domain << 22 | payload << 24


def start_payloads(pointers):
    padded = tuple(pointers) + (0,) * (MAX_LANES - len(pointers))
    return pack_lanes(padded[:6]), pack_lanes(padded[6:])


def parse(data):
    tag = data & 3
    delta = data >> 2 & 0xFFFF
    if tag == MARKER_TAG:
        return Word(tag, delta, kind=data >> 18 & 0xF, domain=data >> 22 & 3,
                    payload=data >> 24 & OVERFLOW_LIMIT)
    advances = tuple(data >> (18 + 3 * lane) & 7 for lane in range(MAX_LANES))
    return Word(tag, delta, advances, pre=bool(data >> 54 & 1),
                fault=bool(data >> 55 & 1), quiet=bool(data >> 56 & 1))


# STIMULUS
def expand(runs):
    for count, source, pointers in runs:
        for _ in range(count):
            yield source, pointers


def compress(cycles):
    runs = []
    for source, pointers in cycles:
        if runs and runs[-1][1] == source and runs[-1][2] == pointers:
            runs[-1][0] += 1
        else:
            runs.append([1, source, pointers])
    return [tuple(run) for run in runs]


# RECORD
@dataclass
class Recording:
    domain: int
    data: list                  # 57-bit data of every word in DRAM order, PAD included
    domain_pointers: list       # live pointers of each domain cycle before the closing marker's cycle
    event_cycles: list          # domain cycle of each event word
    close_kind: int             # STOP or OVERFLOW
    close_cycle: int            # domain cycle on which the closing marker stands
    close_clock: int            # clock cycle (from the start edge) in which the record closed
    fault: bool = False

    @property
    def words(self):
        return [encode(value) for value in self.data]


def record(domain, runs, stop_cycle, drop=False):
    """Words that one domain writes into its DRAM region.

    runs holds (count, source, pointers) from the clock cycle that begins at
    the start edge. pointers are the binary live pointers that the domain's
    logic uses in those clock cycles. source is the state of the domain's
    record FIFO (skid buffer for mem) in them: RUNNING, STALLED or
    STALLED_WITH_ROOM for the stall output in stall mode, RUNNING,
    SOURCE_LOW or SOURCE_FULL in drop mode. The stop request is seen on
    domain cycle stop_cycle.
    """
    lanes = LANE_COUNT[domain]
    allowed = (RUNNING, SOURCE_LOW, SOURCE_FULL) if drop else (RUNNING, STALLED, STALLED_WITH_ROOM)
    if stop_cycle < 1:
        raise ModelError("stop must be seen after cycle 0")
    data = []
    domain_pointers = []
    event_cycles = []
    reference = None
    next_cycle = 0
    last_position = 0
    fault_seen = False
    room = False
    drop_first = None
    drop_delta = 0
    dropped_cycles = 0

    def close(kind, cycle, clock, delta, payload=0):
        data.append(marker_data(kind, domain, delta, payload))
        data.extend([marker_data(PAD, domain)] * (-len(data) % BURST_WORDS))
        return Recording(domain, data, domain_pointers[:cycle], event_cycles, kind, cycle, clock,
                         fault_seen)

    for clock, (source, live) in enumerate(expand(runs)):
        if len(live) != lanes:
            raise ModelError(f"clock {clock}: {len(live)} pointers for {lanes} lanes")
        if source not in allowed:
            raise ModelError(f"clock {clock}: source state {source} in {'drop' if drop else 'stall'} mode")
        if clock < FIRST_DOMAIN_CYCLE:
            if source != RUNNING:
                raise ModelError(f"clock {clock}: source state {source} before cycle 0")
            continue

        # stalled cycle
        if source in (STALLED, STALLED_WITH_ROOM):
            if next_cycle == 0:
                raise ModelError(f"clock {clock}: record stall before cycle 0")
            pending = [(live[lane] - reference[lane]) % POINTER_MODULUS for lane in range(lanes)]
            if max(pending) > 16:
                raise ModelError(f"clock {clock}: pending movement over 16")
            room |= source == STALLED_WITH_ROOM
            if room and max(pending) >= PRE_THRESHOLD:
                advances = [min(step, MAX_ADVANCE) for step in pending]
                data.append(event_data(domain, next_cycle - last_position, advances, pre=True))
                last_position = next_cycle
                reference = tuple((reference[lane] + advances[lane]) % POINTER_MODULUS
                                  for lane in range(lanes))
            continue

        # domain cycle
        cycle = next_cycle
        next_cycle += 1
        room = False
        domain_pointers.append(tuple(live))
        if cycle == 0:
            low, high = start_payloads(live)
            data.append(marker_data(START_LO, domain, 0, low))
            data.append(marker_data(START_HI, domain, 0, high))
            reference = tuple(live)
            continue

        # in drop mode, discarded cycles are counted up to the stop, and the marker waits for four free entries
        if drop_first is not None:
            if source == RUNNING:
                return close(OVERFLOW, drop_first, clock, drop_delta, min(dropped_cycles, OVERFLOW_LIMIT))
            if cycle <= stop_cycle:
                dropped_cycles += 1
            continue

        advances = []
        fault = False
        for lane in range(lanes):
            step = (live[lane] - reference[lane]) % POINTER_MODULUS
            if step > MAX_ADVANCE:
                step = MAX_ADVANCE
                fault = True
            advances.append(step)
        stopping = cycle == stop_cycle
        moving = any(advances)
        quiet = not moving and cycle - last_position == QUIET_DELTA
        if source == SOURCE_FULL and (stopping or moving or quiet):
            drop_first = cycle
            drop_delta = cycle - last_position
            dropped_cycles = 1
            continue
        if stopping:
            return close(STOP, cycle, clock, cycle - last_position)
        if moving:
            data.append(event_data(domain, cycle - last_position, advances, fault=fault))
            fault_seen |= fault
            event_cycles.append(cycle)
            last_position = cycle
            reference = tuple(live)
        elif quiet:
            data.append(event_data(domain, QUIET_DELTA, quiet=True))
            last_position = cycle

    raise ModelError("stimulus ended before the record closed")


# REPLAY
@dataclass
class Pins:
    stall: bool
    match: bool
    force_en: bool
    force_ptr: tuple            # binary forced pointers, None where the value is not defined
    domain_cycle: int = -1      # domain cycle of this clock cycle, -1 when stalled or not running
    ended: bool = False         # replay has ended on or before this clock cycle


ENDED_PINS = Pins(False, False, False, None, ended=True)
IDLE_PINS = Pins(False, False, False, None)


@dataclass
class Replay:
    domain: int
    pins: list = field(default_factory=list)
    end_clock: int = -1
    end_cause: int = -1
    corrected: int = 0
    applied: int = 0
    stalled: int = 0

    def domain_view(self):
        """(force_ptr, match) of every domain cycle before the end."""
        return [(pin.force_ptr, pin.match) for pin in self.pins if pin.domain_cycle >= 0]


def replay(domain, words, live_runs, ready_lag=DEFAULT_READY_LAG, arrival=None, tail=END_TAIL_CYCLES,
           overrun=4096):
    """Pins of one domain in replay, one entry per clock cycle from the start edge.

    words are the 64-bit words of the domain's region as stored. live_runs
    holds (count, source, pointers) like the runs of record (source is
    ignored): the binary live pointers tapped in each clock cycle. The first
    entry also holds before the start edge, and the last one holds for up to
    overrun clock cycles after the stream while replay has not ended. After
    the last word the ring steering adds an end-of-data ERROR marker with
    delta 1. The decision for clock cycle k sees the tap of clock cycle
    k - ready_lag, and ready_lag None leaves readiness out. arrival, if
    given, is the first clock cycle whose decision may use each word after
    START_HI.
    """
    lanes = LANE_COUNT[domain]
    result = Replay(domain)
    decoded = [decode(word) for word in words]
    result.corrected = sum(item.status == "corrected" for item in decoded)
    parsed = [parse(item.data) for item in decoded]
    if len(parsed) < 2 or any(item.status == "double" for item in decoded[:2]):
        raise ModelError("record does not begin with readable START words")
    if not parsed[0].is_marker or (parsed[0].kind, parsed[1].kind) != (START_LO, START_HI):
        raise ModelError("record does not begin with START_LO and START_HI")
    start = unpack_lanes(parsed[0].payload, 6) + unpack_lanes(parsed[1].payload, 6)
    forced = list(start[:lanes])

    # Other markers after START_HI are dropped at the scheduler's entry with their delta
    kept = [index for index, (item, word) in enumerate(zip(decoded, parsed))
            if index < 2 or item.status == "double" or not word.is_marker or word.kind in CLOSING_KINDS]
    if arrival is not None:
        arrival = [arrival[index - 2] for index in kept[2:] if index - 2 < len(arrival)]
    decoded = [decoded[index] for index in kept]
    parsed = [parsed[index] for index in kept]

    live_cycles = [pointers for _, pointers in expand(live_runs)]
    if not live_cycles:
        raise ModelError("no live pointers")

    def live_at(clock):
        return live_cycles[min(max(clock, 0), len(live_cycles) - 1)]

    def blocked(advances, live):
        if ready_lag is None:
            return False
        return any(advances[lane] and passed((forced[lane] + advances[lane]) % POINTER_MODULUS,
                                             live[lane]) for lane in range(lanes))

    queue_index = 2
    next_cycle = 0
    last_position = 0
    for clock in range(len(live_cycles) + overrun):
        if clock < FIRST_DOMAIN_CYCLE:
            result.pins.append(IDLE_PINS)
            continue
        if result.end_clock >= 0:
            if clock >= result.end_clock + tail:
                break
            result.pins.append(ENDED_PINS)
            continue

        live = live_at(clock - (ready_lag or 0))
        stall = True
        match = False

        if next_cycle == 0:
            # force_en rises with cycle 0, so the cycles held before it force nothing
            if ready_lag is None or not any(passed(forced[lane], live[lane]) for lane in range(lanes)):
                stall = False
            else:
                result.stalled += 1
                result.pins.append(Pins(True, False, False, None))
                continue
        elif queue_index >= len(parsed):
            if last_position + 1 == next_cycle:
                result.end_clock, result.end_cause = clock, END_OF_DATA
            else:
                stall = False
        elif arrival is None or clock - OUTPUT_REGISTERS >= arrival[queue_index - 2]:
            item = decoded[queue_index]
            word = parsed[queue_index]
            due = last_position + word.delta
            if item.status == "double":
                # the word's delta cannot be trusted, so replay ends once it is the next word
                result.end_clock, result.end_cause = clock, END_DOUBLE
            elif due < next_cycle:
                raise ModelError(f"word {queue_index} is due on cycle {due}, already passed")
            elif due > next_cycle:
                stall = False
            elif word.is_marker:
                result.end_clock, result.end_cause = clock, END_CAUSE_OF_KIND[word.kind]
                if word.kind == ERROR and word.payload & ERROR_END_OF_DATA:
                    result.end_cause = END_OF_DATA
            elif word.tag != domain:
                raise ModelError(f"word {queue_index}: tag {word.tag} in domain {domain}")
            elif word.quiet:
                stall = False
                last_position = due
                queue_index += 1
            elif not blocked(word.advances, live):
                for lane in range(lanes):
                    forced[lane] = (forced[lane] + word.advances[lane]) % POINTER_MODULUS
                last_position = due
                queue_index += 1
                result.applied += 1
                if not word.pre:
                    stall = False
                    match = True

        if result.end_clock == clock:
            result.pins.append(ENDED_PINS)
            continue
        cycle_here = -1
        if stall:
            result.stalled += 1
        else:
            cycle_here = next_cycle
            next_cycle += 1
        result.pins.append(Pins(stall, match, True, tuple(forced), cycle_here))

    return result


# END OF REPLAY IN ALL DOMAINS
@dataclass
class ReplayEnd:
    time: float                 # ps from the common time origin
    domain: int                 # END_DOMAIN of the first break
    cause: int                  # END_CAUSE of the first break
    candidates: list            # (domain, cause) pairs that STATUS may hold


def replay_all(replays, start_times, breaks=(), periods=PERIOD_PS, window=END_ORDER_WINDOW_PS):
    """First break of a replay and each domain's pins cut at it.

    replays holds a Replay for each domain, or None for a domain that never
    starts. start_times gives the time in ps of each domain's start edge.
    breaks lists (time, domain, cause) events from outside the schedulers: a
    reset of one domain alone (END_RESET) or an error response on R
    (END_READ_ERROR, domain of axi_rid). Pins of every domain are exact up to
    the first break. From the first clock cycle of a domain that begins at or
    after it, the domain's pins are marked ended for END_TAIL_CYCLES cycles.
    They must fall within END_FALL_CYCLES cycles of the domain after the break
    reaches mclk, which takes at most one cycle of the breaking domain and
    three mclk cycles (4.25 ns from noc), so at most 14 cycles of any domain.
    """
    events = list(breaks)
    for domain, result in enumerate(replays):
        if result is not None and result.end_clock >= 0:
            events.append((start_times[domain] + result.end_clock * periods[domain], domain,
                           result.end_cause))
    if not events:
        raise ModelError("replay never ends")
    events.sort(key=lambda event: (event[0], event[1]))
    first_time, first_domain, first_cause = events[0]
    end = ReplayEnd(first_time, first_domain, first_cause,
                    [(domain, cause) for time, domain, cause in events if time - first_time < window])

    cut = []
    for domain, result in enumerate(replays):
        if result is None:
            cut.append(None)
            continue
        clock = 0
        while start_times[domain] + clock * periods[domain] < first_time:
            clock += 1
        if result.end_clock >= 0 and result.end_clock <= clock:
            cut.append(result)
            continue
        pins = result.pins[:clock] + [ENDED_PINS] * END_TAIL_CYCLES
        cut.append(replace(result, pins=pins, end_clock=clock, end_cause=first_cause))
    return end, cut
