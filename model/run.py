"""Runs a stimulus through the model under several clock-phase assumptions."""

from .capture import Capture
from .receive import Receiver

RESULT_LATENCY = 2
EARLY = ("early", -4, 4)
LATE = ("late", 30, 30)
B_OFFSETS = (-3, 0, 3)

OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_WRITE_ERROR = 3
OP_READ_ERROR = 4
OP_WAIT = 5
OP_READ_IGNORE = 6


class CaseError(Exception):
    pass


def schedule(program, timing):
    """Word cycle (of direction A) at which each access takes effect.

    Accesses before the first wait are configuration (None). After a wait
    for index X, an access takes effect no earlier than X + first, and each
    access at least `step` word cycles after the one before it. The early
    timing takes the shortest access, the late one the longest; a stimulus
    must give the same result under both.
    """
    _, first, step = timing
    times = []
    floor = None
    current = None
    for item in program:
        if item[0] == "wait":
            floor = item[1]
            times.append(None)
            continue
        if floor is None:
            times.append(None)
            continue
        if current is None:
            current = floor + first
        else:
            current = max(current + step, floor + first)
        times.append(current)
    return times


def deskew_commits(program, times):
    """Override commits per direction: (word cycle, enable, select field)."""
    words = {"a": [0] * 6, "b": [0] * 6}
    commits = {"a": [], "b": []}
    for item, time in zip(program, times):
        if item[0] != "write":
            continue
        address, data = item[1], item[2]
        for name, base in (("a", 0x100), ("b", 0x180)):
            if base + 0x08 <= address < base + 0x20:
                word = (address - base - 0x08) // 4
                words[name][word] = data & (0xFFFFF if word == 5 else 0xFFFFFFFF)
            if address == base + 0x04 and data & 2:
                field = 0
                for index, value in enumerate(words[name]):
                    field |= value << (32 * index)
                commits[name].append((0 if time is None else time, data & 1, field))
    return commits


def simulate(stimulus, timing, b_offset):
    program = stimulus["program"]
    times = schedule(program, timing)
    commits = deskew_commits(program, times)
    receivers = {}
    for name in ("a", "b"):
        cfg = stimulus["cfg"][name]
        offset = b_offset if name == "b" else 0
        receiver = Receiver(cfg["skew"], cfg["width"], cfg["repair"])
        shifted = [(time - offset, enable, field) for time, enable, field in commits[name]]
        receiver.run(stimulus["words"][name], stimulus["sideband"][name], shifted)
        receivers[name] = receiver
    capture = Capture(receivers["a"], receivers["b"],
                      {name: (stimulus["cfg"][name]["width"], stimulus["cfg"][name]["repair"])
                       for name in ("a", "b")})
    results = {}
    events = []
    for name in ("a", "b"):
        offset = b_offset if name == "b" else 0
        for flit in receivers[name].flits:
            events.append((flit["start"] + offset, 0, name, "start", flit))
            events.append((flit["end"] + offset + RESULT_LATENCY, 1, name, "end", flit))
        # A flit dropped by the framing while synchronized is a lost original
        for drop in receivers[name].drops:
            if drop["sync"]:
                events.append((drop["time"] + offset + RESULT_LATENCY, 1, name, "drop", None))
        for time, number in receivers[name].count_events:
            events.append((time + offset, 3, name, "count", number))
        for time in receivers[name].sync_losses:
            events.append((time + offset, 3, name, "unsync", None))
    for index, (item, time) in enumerate(zip(program, times)):
        if item[0] == "wait":
            results[index] = (OP_WAIT, 0, item[1])
            capture.started = True
        elif time is None:
            results[index] = _access(capture, item)
        else:
            events.append((time, 2, "%06d" % index, "access", (index, item)))
    capture.started = True
    events.sort(key=lambda event: event[:3])
    position = 0
    while position < len(events):
        time, _, _, kind, payload = events[position]
        if kind == "end":
            group = []
            while (position < len(events) and events[position][0] == time
                   and events[position][3] == "end"):
                group.append((events[position][2], events[position][4]))
                position += 1
            capture.flit_ends(group)
            continue
        if kind == "start":
            capture.flit_start(events[position][2], payload)
        elif kind == "drop":
            capture.flit_dropped(events[position][2])
        elif kind == "count":
            capture.dirs[events[position][2]].count(payload)
        elif kind == "unsync":
            capture.dirs[events[position][2]].sync = False
        else:
            index, item = payload
            results[index] = _access(capture, item)
        position += 1
    results = [results[index] for index in range(len(program))]
    return capture, results, receivers


def _access(capture, item):
    kind, address = item[0], item[1]
    if kind == "write":
        okay, _ = capture.access(True, address, item[2])
        return (OP_WRITE if okay else OP_WRITE_ERROR, address, item[2])
    okay, value = capture.access(False, address)
    if kind == "read_ignore":
        if not okay:
            raise CaseError("ignored read of 0x%03x gets ERROR" % address)
        return (OP_READ_IGNORE, address, 0)
    return (OP_READ if okay else OP_READ_ERROR, address, value if okay else 0)


def expected(stimulus):
    """Expected outputs, checked to be the same under every timing assumption."""
    outcomes = []
    for timing in (EARLY, LATE):
        for b_offset in B_OFFSETS:
            capture, results, receivers = simulate(stimulus, timing, b_offset)
            outcome = {
                "trace_a": capture.dirs["a"].trace,
                "trace_b": capture.dirs["b"].trace,
                "triggers": capture.triggers,
                "csr": results,
            }
            outcomes.append((timing[0], b_offset, outcome, capture, receivers))
    reference = outcomes[1][2]
    for timing, b_offset, outcome, _, _ in outcomes:
        for key in reference:
            if outcome[key] != reference[key]:
                raise CaseError("%s differs with %s register timing and B offset %d"
                                % (key, timing, b_offset))
    return reference, outcomes[1][3], outcomes[1][4]
