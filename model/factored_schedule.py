#!/usr/bin/env python3
# =============================================================================
# factored_schedule.py : frame table of the factored update, with checker
# =============================================================================

import argparse
import sys
from collections import Counter, defaultdict

ORDER = 8
OUTPUTS = 4
FRAME_LIMIT = 120
LANES = ("lane0", "lane1")

# Issue to result, in cycles. A lane result is usable by an issue
# `latency` cycles after its own issue.
# Every unit takes its operands from registers through an operand register
# and writes its result to a register, which adds two cycles to the unit's
# own latency. The lane is 7 cycles from its ports, behind a stage that
# picks the word parts and normalizes U and one that registers the issue.
LATENCY = {
    "f": 11, "t": 11, "e": 11, "u_next": 11, "w_next": 11, "y": 11,
    "energy": 5, "cscale": 5, "fmul": 4, "fadd": 4, "cadd": 5, "recip": 7,
    "exponent": 1, "es_next": 3, "wexp_next": 3, "hold": 3, "u_track": 1, "w_track": 1,
    "config_read": 2, "config_write": 1, "enable": 1, "result": 1,
    "read": 2, "write": 1,
}

# Issues a cycle. SRAM ports count reads and writes together.
CAPACITY = {
    "lane0": 1, "lane1": 1, "fmul": 1, "fadd": 1, "cscale": 1, "cadd": 1, "recip": 1,
    "exponent": 1, "es_next": 1, "wexp_next": 1, "hold": 1, "u_track": 1, "w_track": 1,
    "enable": 1, "config_read": 1, "config_write": 1, "result": 1,
    "p_left": 1, "p_right": 1, "weights": 1,
}
SRAMS = ("p_left", "p_right", "weights")

# Each SRAM has a read register and one hold register, and a write register
# with one word of hold for a mirror that waits for its own port cycle.
READ_WORDS = 2
WRITE_WORDS = 2
READ_EARLY = 2

# A word read in cycle r is in its read register from r + READ_LEAD, where
# a lane issue of that cycle or later takes it.
READ_LEAD = 2
WRITE_SLIP = 2

# A write is issued in the cycle in which its last datum is usable, from
# the write register that collected the data. The register is held from
# its first datum.
WRITE_GAP = 0

# Units whose results accumulate inside the unit, so one frame may hold the
# work of one slot only.
ACCUMULATING = ("exponent",)


class Event:
    def __init__(self, name, unit, latency, half, deps=(), label=""):
        self.name = name
        self.unit = unit
        self.latency = latency
        self.half = half
        self.deps = list(deps)
        self.label = label or name
        self.cycle = None
        self.words = []
        self.word = None
        self.group = None
        self.kind = "lane" if unit == "lane" else "scalar"
        self.job = None


class Job:
    def __init__(self, name, half, segment):
        self.name = name
        self.half = half
        self.segment = segment
        self.issues = []
        self.reads = []
        self.writes = []


def memory_of(block_col):
    return "p_left" if block_col < 2 else "p_right"


def p_word(row, col):
    return (memory_of(col), "P%d%d" % (row, col))


def u_words(i, j):
    row, col = i // 2, j // 2
    if row == col:
        return [p_word(row, row)]
    return [p_word(row, col), p_word(col, row)]


def w_word(i):
    return ("weights", "W%d" % i)


# -----------------------------------------------------------------------------
# Operations of one SAMPLE update
# -----------------------------------------------------------------------------

class Update:
    def __init__(self):
        self.events = {}
        self.jobs = []

    def add(self, event):
        assert event.name not in self.events, event.name
        self.events[event.name] = event
        return event

    def lane(self, job, role, offset, name, pass_name, deps, words, label, group=None):
        event = self.add(Event(name, "lane", LATENCY[pass_name], job.half, deps, label))
        event.words = words
        event.group = group
        event.job = job
        job.issues.append((role, offset, event))
        return event

    def close(self, job, write_deps=None):
        words = []
        for _, _, issue in job.issues:
            for word in issue.words:
                if word not in words:
                    words.append(word)
        for memory, word, version in words:
            read = self.add(Event("read.%s.%s" % (job.name, word), memory, LATENCY["read"],
                                  job.half, label="read %s (%s)" % (word, version)))
            read.kind = "read"
            read.word = (memory, word)
            read.version = version
            read.job = job
            read.uses = [issue for _, _, issue in job.issues
                         if (memory, word, version) in issue.words]
            job.reads.append(read)
        for (memory, word), deps in (write_deps or {}).items():
            write = self.add(Event("write.%s.%s" % (job.name, word), memory, LATENCY["write"],
                                   job.half, deps, "write %s" % word))
            write.kind = "write"
            write.word = (memory, word)
            write.job = job
            job.writes.append(write)
        self.jobs.append(job)


def build_sample():
    update = Update()
    add = update.add

    # configuration and write-back enable
    config_read = add(Event("config_read", "config_read", LATENCY["config_read"], 1,
                            label="read lambda, ilam, es, ul, wexp, wl, threshold"))
    config_read.kind = "read"
    config_read.word = ("config", "state")
    config_read.version = "old"
    add(Event("enable", "enable", LATENCY["enable"], 1, ["config_read"],
              "below_threshold, writeback_enable"))

    # f = U^H x, one job per block column
    f_result = {}
    for col in range(4):
        job = Job("f%d" % col, 1, "f")
        for role, j in (("A", 2 * col), ("B", 2 * col + 1)):
            for k in range(max(j, 1)):
                words = [w + ("old",) for w in u_words(k, j)] if k < j else []
                if j == 0:
                    label = "f0 = x0"
                elif k == 0:
                    label = "f%d = x%d + conj(u0%d) x0" % (j, j, j)
                else:
                    label = "f%d += conj(u%d%d) x%d" % (j, k, j, k)
                issue = update.lane(job, role, k, "f%d.%d" % (j, k), "f", ["config_read"],
                                    words, label, group="f%d" % j)
            f_result[j] = issue.name
        update.close(job)

    def diagonal_read(j):
        col = j // 2
        return "read.f%d.P%d%d" % (col, col, col)

    # energy, alpha chain, reciprocals, d', v, g
    for j in range(ORDER):
        alpha = "alpha%d" % j if j else "config_read"
        add(Event("energy%d" % j, "cscale", LATENCY["energy"], 1, [f_result[j]],
                  "energy%d = |f%d|^2" % (j, j)))
        add(Event("a%d" % j, "fmul", LATENCY["fmul"], 1, ["energy%d" % j, diagonal_read(j)],
                  "a%d = d%d energy%d" % (j, j, j)))
        add(Event("alpha%d" % (j + 1), "fadd", LATENCY["fadd"], 1, [alpha, "a%d" % j],
                  "alpha%d = alpha%d + a%d" % (j + 1, j, j)))
        add(Event("inv%d" % j, "recip", LATENCY["recip"], 1, ["alpha%d" % (j + 1)],
                  "inv%d = 1/alpha%d" % (j, j + 1)))
        add(Event("v%d" % j, "cscale", LATENCY["cscale"], 1, [f_result[j], diagonal_read(j)],
                  "v%d = d%d f%d" % (j, j, j)))
        add(Event("dm%d.0" % j, "fmul", LATENCY["fmul"], 1, [diagonal_read(j), alpha],
                  "d%d alpha%d" % (j, j)))
        add(Event("dm%d.1" % j, "fmul", LATENCY["fmul"], 1, ["dm%d.0" % j, "inv%d" % j],
                  "held%d = d%d alpha%d inv%d" % (j, j, j, j)))
        add(Event("dm%d.2" % j, "fmul", LATENCY["fmul"], 1, ["dm%d.1" % j, "config_read"],
                  "forgot%d = held%d ilam" % (j, j)))
        add(Event("d_next%d" % j, "hold", LATENCY["hold"], 1, ["dm%d.1" % j, "dm%d.2" % j],
                  "d'%d hold select" % j))
    for j in range(1, ORDER):
        add(Event("g%d" % j, "cscale", LATENCY["cscale"], 1, ["inv%d" % (j - 1), f_result[j]],
                  "g%d = inv%d conj(f%d)" % (j, j - 1, j)))

    # t = u v, one job per block of U
    for col in range(4):
        for row in range(col + 1):
            job = Job("t%d%d" % (row, col), 1, "t")
            if row == col:
                i, j = 2 * row, 2 * row + 1
                update.lane(job, "A", 0, "t%d%d" % (i, j), "t", ["v%d" % j],
                            [w + ("old",) for w in u_words(i, j)],
                            "t%d%d = u%d%d v%d" % (i, j, i, j, j))
            else:
                for role, j in (("A", 2 * col), ("B", 2 * col + 1)):
                    for offset, i in enumerate((2 * row, 2 * row + 1)):
                        update.lane(job, role, offset, "t%d%d" % (i, j), "t", ["v%d" % j],
                                    [w + ("old",) for w in u_words(i, j)],
                                    "t%d%d = u%d%d v%d" % (i, j, i, j, j))
            update.close(job)

    # partial gains along each row, taps and the exponent of U'
    tap = {}
    gain = {}
    for i in range(ORDER - 1):
        b = "v%d" % i
        for j in range(i + 1, ORDER):
            tap[i, j] = b
            add(Event("b%d.%d" % (i, j), "cadd", LATENCY["cadd"], 1, [b, "t%d%d" % (i, j)],
                      "b%d += t%d%d" % (i, i, j)))
            b = "b%d.%d" % (i, j)
        gain[i] = b
    gain[ORDER - 1] = "v%d" % (ORDER - 1)
    for (i, j), b in tap.items():
        add(Event("pair%d%d" % (i, j), "exponent", LATENCY["exponent"], 1, [b, "g%d" % j],
                  "es' max with tap%d%d g%d" % (i, j, j)))
    add(Event("es_next", "es_next", LATENCY["es_next"], 1,
              ["config_read"] + ["pair%d%d" % key for key in tap], "es' limit and sat_e"))

    # k and the exponent of W'
    for i in range(ORDER):
        add(Event("k%d" % i, "cscale", LATENCY["cscale"], 1, ["inv%d" % (ORDER - 1), gain[i]],
                  "k%d = inv7 gain%d" % (i, i)))

    # e = d - W^H x
    e_result = {}
    for pair in range(OUTPUTS // 2):
        job = Job("e%d" % pair, 1, "e")
        for role, c in (("A", 2 * pair), ("B", 2 * pair + 1)):
            for i in range(ORDER):
                issue = update.lane(job, role, i, "e%d.%d" % (c, i), "e", ["config_read"],
                                    [w_word(i) + ("old",)],
                                    "e%d %s conj(W%d%d) x%d" % (c, "= d%d -" % c if i == 0 else "-=",
                                                                i, c, i),
                                    group="e%d" % c)
            e_result[c] = issue.name
        update.close(job)
    add(Event("wexp_next", "wexp_next", LATENCY["wexp_next"], 1,
              ["config_read"] + ["k%d" % i for i in range(ORDER)] + list(e_result.values()),
              "wexp' from wl, wexp, k and e"))

    # U' = U - tap g, written back high and low halves with D'
    u_next = []
    for row in range(4):
        for col in range(row, 4):
            job = Job("u%d%d" % (row, col), 1, "u_next")
            if row == col:
                i, j = 2 * row, 2 * row + 1
                issue = update.lane(job, "A", 0, "u'%d%d" % (i, j), "u_next",
                                    [tap[i, j], "g%d" % j, "es_next"],
                                    [w + ("old",) for w in u_words(i, j)],
                                    "u'%d%d = u%d%d - tap%d%d g%d" % (i, j, i, j, i, j, j))
                writes = {p_word(row, row): [issue.name, "d_next%d" % i, "d_next%d" % j, "enable"]}
                u_next.append(issue.name)
            else:
                names = []
                for role, j in (("A", 2 * col), ("B", 2 * col + 1)):
                    for offset, i in enumerate((2 * row, 2 * row + 1)):
                        issue = update.lane(job, role, offset, "u'%d%d" % (i, j), "u_next",
                                            [tap[i, j], "g%d" % j, "es_next"],
                                            [w + ("old",) for w in u_words(i, j)],
                                            "u'%d%d = u%d%d - tap%d%d g%d" % (i, j, i, j, i, j, j))
                        names.append(issue.name)
                u_next += names
                writes = {word: names + ["enable"] for word in u_words(2 * row, 2 * col)}
            update.close(job, writes)

    # W' = W + k e^H, one word a job
    w_next = []
    for i in range(ORDER):
        job = Job("w%d" % i, 2, "w_next")
        names = []
        for role, cols in (("A", (0, 1)), ("B", (2, 3))):
            for offset, c in enumerate(cols):
                issue = update.lane(job, role, offset, "w'%d%d" % (i, c), "w_next",
                                    ["k%d" % i, e_result[c], "wexp_next"], [w_word(i) + ("old",)],
                                    "W'%d%d = W%d%d + k%d conj(e%d)" % (i, c, i, c, i, c))
                names.append(issue.name)
        w_next += names
        update.close(job, {w_word(i): names + ["enable"]})

    # y = W'^H z from the stored W'
    y_result = []
    for pair in range(OUTPUTS // 2):
        job = Job("y%d" % pair, 2, "y")
        for role, c in (("A", 2 * pair), ("B", 2 * pair + 1)):
            for i in range(ORDER):
                issue = update.lane(job, role, i, "y%d.%d" % (c, i), "y", ["wexp_next"],
                                    [w_word(i) + ("new",)],
                                    "y%d %s conj(W'%d%d) z%d" % (c, "+=" if i else "=", i, c, i),
                                    group="y%d" % c)
            y_result.append(issue.name)
        update.close(job)

    # new ul and wl, configuration write and result
    add(Event("u_track", "u_track", LATENCY["u_track"], 2, u_next, "ul' from U' write data"))
    add(Event("w_track", "w_track", LATENCY["w_track"], 2, w_next, "wl' from W' write data"))
    config_write = add(Event("config_write", "config_write", LATENCY["config_write"], 2,
                             ["es_next", "wexp_next", "u_track", "w_track", "enable"],
                             "write es', ul', wexp', wl'"))
    config_write.kind = "write"
    config_write.word = ("config", "state")
    add(Event("result", "result", LATENCY["result"], 2, y_result + ["enable"],
              "push y, header and saturation flag"))
    return update


# -----------------------------------------------------------------------------
# List scheduler
# -----------------------------------------------------------------------------

def window(half, length):
    return (half - 1) * length, half * length - 2


# Writes and the write-back tracking follow the lane pipeline and may take
# the boundary cycle. The result may leave in the next frame, because the
# lanes' results pass straight to the result stage.
LATE = ("u_track", "w_track", "config_write")


def late(unit, kind):
    return (kind == "write" and unit in SRAMS) or unit in LATE


def limit(event, length):
    high = window(event.half, length)[1]
    if event.name == "result":
        return high + length
    if late(event.unit, event.kind):
        return high + 1
    return high


class Scheduler:
    def __init__(self, update, length, ignore=()):
        self.update = update
        self.length = length
        self.ignore = set(ignore)
        self.count = Counter()
        self.mode = {}

    def ready(self, name):
        event = self.update.events[name]
        return event.cycle + event.latency

    def free(self, claims, unit, cycle, capacity=1):
        key = (unit, cycle % self.length)
        return self.count[key] + claims[key] < capacity

    def items(self):
        members = {}
        items = []
        for job in self.update.jobs:
            items.append(job)
            for _, _, issue in job.issues:
                members[issue.name] = job
            for event in job.reads + job.writes:
                members[event.name] = job
        for event in self.update.events.values():
            if event.name not in members:
                items.append(event)
                members[event.name] = event
        return items, members

    def run(self):
        items, members = self.items()
        writers = {}
        for job in self.update.jobs:
            for write in job.writes:
                writers[write.word] = job
        preds = {}
        for item in items:
            found = set()
            for event in self.member_events(item):
                for dep in event.deps:
                    if members[dep] is not item:
                        found.add(members[dep])
                for memory, word, version in event.words:
                    if version == "new":
                        found.add(writers[(memory, word)])
            preds[item] = found
        latest = self.latest_starts(items, preds)
        done = set()
        pending = list(items)
        while pending:
            ready = [item for item in pending if preds[item] <= done]
            item = min(ready, key=lambda it: (latest[it], pending.index(it)))
            if not self.place(item, writers):
                self.failed = item.name
                return False
            done.add(item)
            pending.remove(item)
        return True

    def member_events(self, item):
        if isinstance(item, Job):
            return [issue for _, _, issue in item.issues] + item.writes
        return [item]

    # Latest start of each item from its own window and those of its
    # consumers. The ready item with the earliest latest start is placed
    # first, at its earliest free cycle.
    def latest_starts(self, items, preds):
        succ = defaultdict(set)
        for item in items:
            for producer in preds[item]:
                succ[producer].add(item)

        def finish(item):
            if isinstance(item, Event):
                return item.latency
            span = max(offset + issue.latency for _, offset, issue in item.issues)
            return span + (WRITE_GAP + LATENCY["write"] if item.writes else 0)

        def own(item):
            if isinstance(item, Event):
                return limit(item, self.length)
            span = max(offset for _, offset, _ in item.issues)
            bound = window(item.half, self.length)[1] - span
            if item.writes:
                bound = min(bound, limit(item.writes[0], self.length) - finish(item) + 1)
            return bound

        latest = {}

        def measure(item):
            if item not in latest:
                latest[item] = min([own(item)] + [measure(s) - finish(item) for s in succ[item]])
            return latest[item]

        for item in items:
            measure(item)
        return latest

    def place(self, item, writers):
        low, high = window(item.half, self.length)
        if isinstance(item, Event):
            high = limit(item, self.length)
            earliest = max([low] + [self.ready(d) for d in item.deps
                                    if (item.name, d) not in self.ignore])
            for cycle in range(earliest, high + 1):
                if self.free(Counter(), item.unit, cycle, CAPACITY[item.unit]):
                    item.cycle = cycle
                    self.count[(item.unit, cycle % self.length)] += 1
                    return True
            return False
        earliest = low
        for role, offset, issue in item.issues:
            internal = set(e.name for _, _, e in item.issues)
            for dep in issue.deps:
                if dep not in internal:
                    earliest = max(earliest, self.ready(dep) - offset)
        for start in range(earliest, high + 1):
            for lanes in (LANES, LANES[::-1]):
                claims = self.try_job(item, start, dict(zip("AB", lanes)), writers)
                if claims is not None:
                    self.count.update(claims)
                    for _, _, issue in item.issues:
                        self.mode[issue.cycle % self.length] = (item.half, item.segment)
                    return True
        return False

    def try_job(self, job, start, lanes, writers):
        claims = Counter()
        low, high = window(job.half, self.length)
        mode = (job.half, job.segment)
        for role, offset, issue in job.issues:
            cycle = start + offset
            if cycle > high or not self.free(claims, lanes[role], cycle):
                return None
            if self.mode.get(cycle % self.length, mode) != mode:
                return None
            claims[(lanes[role], cycle % self.length)] += 1
            issue.cycle = cycle
            issue.unit_placed = lanes[role]

        # reads as late as the first use allows, earlier on a busy port
        for read in sorted(job.reads, key=lambda r: min(u.cycle for u in r.uses)):
            memory, word = read.word
            need = min(min(u.cycle for u in read.uses) - READ_LEAD, high)
            last = max(u.cycle for u in read.uses)
            floor = max(low, need - READ_EARLY)
            if read.version == "new":
                write = [w for w in writers[read.word].writes if w.word == read.word][0]
                floor = max(floor, write.cycle + LATENCY["write"])
            for cycle in range(need, floor - 1, -1):
                if not self.free(claims, memory, cycle):
                    continue
                if not all(self.free(claims, "buffer." + memory, c, READ_WORDS)
                           for c in range(cycle + READ_LEAD, last + 1)):
                    continue
                claims[(memory, cycle % self.length)] += 1
                for c in range(cycle + READ_LEAD, last + 1):
                    claims[("buffer." + memory, c % self.length)] += 1
                read.cycle = cycle
                break
            else:
                return None

        # writes once the word is complete, a cycle later on a busy port
        for write in job.writes:
            memory, word = write.word
            earliest = max(self.ready(d) for d in write.deps) + WRITE_GAP
            first = min(self.ready(d) for d in write.deps if self.update.events[d].unit == "lane")
            for cycle in range(earliest, min(earliest + WRITE_SLIP, limit(write, self.length) + 1)):
                if not self.free(claims, memory, cycle):
                    continue
                if not all(self.free(claims, "wbuf." + memory, c, WRITE_WORDS)
                           for c in range(first, cycle + 1)):
                    continue
                claims[(memory, cycle % self.length)] += 1
                for c in range(first, cycle + 1):
                    claims[("wbuf." + memory, c % self.length)] += 1
                write.cycle = cycle
                break
            else:
                return None
        return claims


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

# The table is what the checker sees: one row an issue, read or write, with
# its unit, absolute cycle (ph1 from 0, ph2 from the frame length),
# latency, operands and words.
def table_of(update):
    rows = []
    for event in update.events.values():
        unit = getattr(event, "unit_placed", event.unit)
        rows.append(dict(name=event.name, unit=unit, cycle=event.cycle, latency=event.latency,
                         deps=list(event.deps), words=list(event.words), group=event.group,
                         kind=event.kind, word=event.word, half=event.half,
                         version=getattr(event, "version", None), label=event.label,
                         segment=event.job.segment if event.job else None,
                         job=event.job.name if event.job else None))
    return rows


# The other kinds reuse cycles and units of the SAMPLE's own table, so a
# frame with any pair of kinds holds no more than two SAMPLE halves.
def other_kinds(rows):
    by_name = {row["name"]: row for row in rows}

    def at(name, new_name, label, deps=()):
        row = dict(by_name[name])
        row.update(name=new_name, label=label, deps=list(deps), words=[], group=None)
        return row

    config_read = at("config_read", "config_read", "read configuration")
    writes = [at(row["name"], row["name"], "write initial " + row["word"][1])
              for row in rows if row["kind"] == "write" and row["unit"] in SRAMS]
    return {
        "SET_LAMBDA": [config_read,
                       at("inv0", "ilam", "ilam = 1/lambda"),
                       at("config_write", "config_write", "write lambda, ilam", ["ilam"]),
                       at("result", "result", "push configuration", ["config_read"])],
        "SET_THRESHOLD": [at("config_write", "config_write", "write threshold"),
                          at("result", "result", "push configuration")],
        "RESET_MATRIX": writes + [
            at("config_write", "config_write", "write es, ul, wexp, wl initial"),
            at("result", "result", "push configuration")],
        "READ_CONFIG": [config_read,
                        at("result", "result", "push configuration", ["config_read"])],
    }


# -----------------------------------------------------------------------------
# Checker
# -----------------------------------------------------------------------------

def check(rows, length):
    errors = []
    by_name = {row["name"]: row for row in rows}

    def fold(cycle):
        return cycle % length

    # frame length
    if length > FRAME_LIMIT:
        errors.append("frame of %d cycles exceeds %d" % (length, FRAME_LIMIT))

    # issue windows, boundary cycle free of issues
    for row in rows:
        if row["cycle"] is None:
            errors.append("%s has no cycle" % row["name"])
            continue
        low = (row["half"] - 1) * length
        high = low + length - 2
        if row["name"] == "result":
            high += length
        elif late(row["unit"], row["kind"]):
            high += 1
        if not low <= row["cycle"] <= high:
            errors.append("%s at %d outside its window (%d to %d)"
                          % (row["name"], row["cycle"], low, high))
    if errors:
        return errors

    # operands
    for row in rows:
        for dep in row["deps"]:
            producer = by_name[dep]
            ready = producer["cycle"] + producer["latency"]
            if ready > row["cycle"]:
                errors.append("%s at %d needs %s, ready at %d"
                              % (row["name"], row["cycle"], dep, ready))

    # sums over consecutive issues of one lane
    groups = defaultdict(list)
    for row in rows:
        if row["group"]:
            groups[row["group"]].append(row)
    for group, issues in groups.items():
        issues.sort(key=lambda r: int(r["name"].split(".")[1]))
        for before, after in zip(issues, issues[1:]):
            if after["unit"] != before["unit"] or after["cycle"] != before["cycle"] + 1:
                errors.append("sum %s breaks between %s and %s" % (group, before["name"], after["name"]))

    # issue rates, folded onto one frame
    load = Counter()
    for row in rows:
        if row["unit"] in CAPACITY:
            load[(row["unit"], fold(row["cycle"]))] += 1
    for (unit, cycle), count in sorted(load.items()):
        if count > CAPACITY[unit]:
            errors.append("%s has %d issues in cycle %d" % (unit, count, cycle))

    # both lanes work for one slot and one pass in a cycle
    modes = defaultdict(set)
    for row in rows:
        if row["kind"] == "lane":
            modes[fold(row["cycle"])].add((row["half"], row["segment"]))
    for cycle, found in sorted(modes.items()):
        if len(found) > 1:
            errors.append("lanes run %s in cycle %d" % (sorted(found), cycle))

    # words: each lane use is served by the latest read of that word at
    # most one cycle after the issue, with the version the pass expects
    reads = defaultdict(list)
    writes = defaultdict(list)
    for row in rows:
        if row["kind"] == "read" and row["unit"] in SRAMS:
            reads[row["word"]].append(row)
        if row["kind"] == "write" and row["unit"] in SRAMS:
            writes[row["word"]].append(row)
    live = defaultdict(list)
    for row in rows:
        for memory, word, version in row["words"]:
            served = [r for r in reads[(memory, word)] if r["cycle"] <= row["cycle"] - READ_LEAD]
            if not served:
                errors.append("%s at %d: no read of %s" % (row["name"], row["cycle"], word))
                continue
            read = max(served, key=lambda r: r["cycle"])
            written = [w for w in writes[(memory, word)] if w["cycle"] < read["cycle"]]
            got = "new" if written else "old"
            if got != version:
                errors.append("%s at %d reads %s %s, needs %s"
                              % (row["name"], row["cycle"], got, word, version))
            live[read["name"]].append(row["cycle"])
    occupancy = Counter()
    for name, uses in live.items():
        read = by_name[name]
        for cycle in range(read["cycle"] + READ_LEAD, max(uses) + 1):
            occupancy[(read["unit"], fold(cycle))] += 1
    for (memory, cycle), count in sorted(occupancy.items()):
        if count > READ_WORDS:
            errors.append("%s holds %d read words in cycle %d" % (memory, count, cycle))

    # writes: data complete, write register not overfilled
    pending = Counter()
    for word, items in writes.items():
        for write in items:
            ready = max(by_name[d]["cycle"] + by_name[d]["latency"] for d in write["deps"])
            if write["cycle"] < ready + WRITE_GAP:
                errors.append("%s at %d, data ready at %d" % (write["name"], write["cycle"], ready))
            first = min(by_name[d]["cycle"] + by_name[d]["latency"] for d in write["deps"]
                        if by_name[d]["kind"] == "lane")
            for cycle in range(first, write["cycle"] + 1):
                pending[(write["unit"], fold(cycle))] += 1
    for (memory, cycle), count in sorted(pending.items()):
        if count > WRITE_WORDS:
            errors.append("%s holds %d write words in cycle %d" % (memory, count, cycle))

    # accumulating units hold one slot's work per frame
    for unit in ACCUMULATING:
        frames = set(row["cycle"] // length for row in rows if row["unit"] == unit)
        if len(frames) > 1:
            errors.append("%s used in frames %s by one update" % (unit, sorted(frames)))

    errors += hazards(rows, 2 * length)
    return errors


# Accesses of one update and of the next update of the same state, which
# the sequencer starts `spacing` cycles later. Every read of the next
# update must follow this update's writes, and every write of the next
# update must follow this update's reads.
def hazards(rows, spacing):
    found = []
    access = defaultdict(lambda: ([], []))
    for row in rows:
        if row["word"] is None:
            continue
        access[row["word"]][0 if row["kind"] == "read" else 1].append(row)
    for word, (reads, writes) in access.items():
        for write in writes:
            for read in reads:
                if read["cycle"] + spacing <= write["cycle"]:
                    found.append("next %s at %d reads %s before this write at %d"
                                 % (read["name"], read["cycle"] + spacing, word[1], write["cycle"]))
                if write["cycle"] + spacing <= read["cycle"]:
                    found.append("next %s at %d writes %s before this read at %d"
                                 % (write["name"], write["cycle"] + spacing, word[1], read["cycle"]))
    return found


def check_kinds(rows, length):
    errors = []
    sample = set((row["unit"], row["cycle"]) for row in rows)
    for kind, table in other_kinds(rows).items():
        by_name = {row["name"]: row for row in table}
        for row in table:
            if (row["unit"], row["cycle"]) not in sample:
                errors.append("%s uses %s in cycle %d outside the SAMPLE's table"
                              % (kind, row["unit"], row["cycle"]))
            for dep in row["deps"]:
                ready = by_name[dep]["cycle"] + by_name[dep]["latency"]
                if ready > row["cycle"]:
                    errors.append("%s %s at %d needs %s, ready at %d"
                                  % (kind, row["name"], row["cycle"], dep, ready))
    return errors


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def half_name(cycle, length):
    return ("ph1", "ph2", "next")[min(cycle // length, 2)]


def print_table(rows, length):
    print("%5s  %-12s  %-4s  %s" % ("cycle", "unit", "half", "operation"))
    order = sorted(rows, key=lambda r: (r["cycle"] % length, r["unit"], r["cycle"]))
    for row in order:
        print("%5d  %-12s  %-4s  %s" % (row["cycle"] % length, row["unit"],
                                        half_name(row["cycle"], length), row["label"]))


def segments(rows, length):
    lines = []
    jobs = defaultdict(list)
    for row in rows:
        if row["kind"] == "lane":
            jobs[row["job"]].append(row)
    spans = []
    for job, issues in jobs.items():
        first = min(r["cycle"] for r in issues)
        last = max(r["cycle"] for r in issues)
        lanes = "".join(sorted(set(r["unit"][-1] for r in issues)))
        spans.append((first % length, last % length, issues[0]["segment"],
                      half_name(first, length), job, lanes, len(issues)))
    spans.sort()
    merged = []
    for span in spans:
        if (merged and merged[-1][2] == span[2] and merged[-1][3] == span[3]
                and span[0] <= merged[-1][1] + 1):
            head = merged[-1]
            merged[-1] = (head[0], max(head[1], span[1]), head[2], head[3],
                          head[4] + " " + span[4], "".join(sorted(set(head[5] + span[5]))),
                          head[6] + span[6])
        else:
            merged.append(span)
    for first, last, segment, half, names, lanes, count in merged:
        lines.append("%3d-%-3d  %-6s  %-4s  lanes %-2s  %3d  %s"
                     % (first, last, segment, half, lanes, count, names))
    return lines


def scalar_spans(rows, length):
    lines = []
    units = defaultdict(list)
    for row in rows:
        if row["kind"] == "scalar" and row["unit"] not in ("lane",):
            units[row["unit"]].append(row["cycle"])
    for unit, cycles in sorted(units.items()):
        spans = []
        for cycle in sorted(cycles):
            if spans and cycle == spans[-1][1] + 1:
                spans[-1][1] = cycle
            else:
                spans.append([cycle, cycle])
        text = ", ".join("%d" % a if a == b else "%d-%d" % (a, b) for a, b in spans)
        lines.append("%-12s %3d  %s" % (unit, len(cycles), text))
    return lines


def memory_lines(rows, length):
    lines = []
    words = defaultdict(list)
    for row in rows:
        if row["unit"] in SRAMS and row["kind"] in ("read", "write"):
            words[(row["unit"], row["word"][1])].append(row)
    for (memory, word), items in sorted(words.items()):
        text = []
        for row in sorted(items, key=lambda r: r["cycle"]):
            text.append("%s %s %d%s" % (row["job"], "r" if row["kind"] == "read" else "w",
                                        row["cycle"] % length,
                                        "" if row["cycle"] < 2 * length else "+"))
        lines.append("%-8s %-4s %s" % (memory, word, ", ".join(text)))
    return lines


def critical_path(rows, end):
    by_name = {row["name"]: row for row in rows}
    reads = defaultdict(list)
    writes = defaultdict(list)
    for row in rows:
        if row["kind"] == "read" and row["unit"] in SRAMS:
            reads[row["word"]].append(row)
        if row["kind"] == "write" and row["unit"] in SRAMS:
            writes[row["word"]].append(row)

    def producers(row):
        found = [(by_name[d], by_name[d]["cycle"] + by_name[d]["latency"]) for d in row["deps"]]
        if row["group"]:
            index = int(row["name"].split(".")[1])
            if index:
                before = by_name["%s.%d" % (row["name"].split(".")[0], index - 1)]
                found.append((before, before["cycle"] + 1))
        for memory, word, version in row["words"]:
            served = [r for r in reads[(memory, word)] if r["cycle"] <= row["cycle"] - READ_LEAD]
            read = max(served, key=lambda r: r["cycle"])
            if version == "new":
                found.append((read, read["cycle"] - 1))
        if row["kind"] == "read" and row.get("version") == "new":
            for write in writes[row["word"]]:
                found.append((write, write["cycle"] + 1))
        if row["kind"] == "write" and row["unit"] in SRAMS:
            found = [(p, ready + WRITE_GAP) for p, ready in found]
        return found

    path = []
    row = by_name[end]
    while True:
        found = producers(row)
        if not found:
            path.append((row, None))
            break
        producer, ready = max(found, key=lambda item: item[1])
        path.append((row, row["cycle"] - ready))
        if producer["half"] != row["half"]:
            break
        row = producer
    return path[::-1]


def margins(rows, length):
    by_name = {row["name"]: row for row in rows}

    def ready(name):
        return by_name[name]["cycle"] + by_name[name]["latency"]

    lane_u = [r for r in rows if r["segment"] == "u_next" and r["kind"] == "lane"]
    lane_w = [r for r in rows if r["segment"] == "w_next" and r["kind"] == "lane"]
    taps = max(ready(r["name"]) for r in rows if r["unit"] in ("cadd",))
    writes_w = [r for r in rows if r["kind"] == "write" and r["unit"] == "weights"]
    reads_y = [r for r in rows if r["kind"] == "read" and r["job"] and r["job"].startswith("y")]
    last_pair = min(
        (min(y["cycle"] for y in reads_y if y["word"] == w["word"]) - w["cycle"] - 1,
         w["word"][1], w["cycle"] + 1)
        for w in writes_w)
    p_writes = [r for r in rows if r["kind"] == "write" and r["unit"] in ("p_left", "p_right")]
    p_reads = [r for r in rows if r["kind"] == "read" and r["unit"] in ("p_left", "p_right")]
    all_writes = [r for r in rows if r["kind"] == "write" and r["unit"] in SRAMS]
    result = [
        ("f7", ready("f7.6"), "energy7", by_name["energy7"]["cycle"]),
        ("alpha8", ready("alpha8"), "inv7 (reciprocal)", by_name["inv7"]["cycle"]),
        ("inv7", ready("inv7"), "last k", max(by_name["k%d" % i]["cycle"] for i in range(8))),
        ("last partial gain", taps, "es'", by_name["es_next"]["cycle"]),
        ("es'", ready("es_next"), "first U' issue", min(r["cycle"] for r in lane_u)),
        ("d'", max(ready("d_next%d" % j) for j in range(8)), "first diagonal write",
         min(r["cycle"] for r in p_writes if r["word"][1][1] == r["word"][1][2])),
        ("wexp'", ready("wexp_next"), "first W' issue", min(r["cycle"] for r in lane_w)),
        ("W' word %s written" % last_pair[1], last_pair[2], "its first y read",
         last_pair[2] + last_pair[0]),
        ("last y", max(ready(r["name"]) for r in rows if r["group"] in ("y0", "y1", "y2", "y3")),
         "result push", by_name["result"]["cycle"]),
        ("config write", ready("config_write"), "next same-state config read",
         by_name["config_read"]["cycle"] + 2 * length),
        ("last P write", max(r["cycle"] for r in p_writes) + 1, "next same-state P read",
         min(r["cycle"] for r in p_reads) + 2 * length),
        ("last SRAM write", max(r["cycle"] for r in all_writes) + 1, "frame end",
         2 * length),
    ]
    return result


def summary(rows, length):
    issues = [r for r in rows if r["kind"] == "lane"]
    per_lane = Counter(r["unit"] for r in issues)
    print("frame %d cycles (%d issue cycles and a boundary cycle), limit %d"
          % (length, length - 1, FRAME_LIMIT))
    print("lanes %d issues (lane0 %d, lane1 %d), %.1f%% of %d lane cycles, %.1f%% of %d issue cycles"
          % (len(issues), per_lane["lane0"], per_lane["lane1"],
             100.0 * len(issues) / (2 * length), 2 * length,
             100.0 * len(issues) / (2 * (length - 1)), 2 * (length - 1)))
    print()
    print("unit          ops  occupancy")
    units = Counter(r["unit"] for r in rows if r["unit"] in CAPACITY)
    for unit in sorted(units):
        print("%-12s %4d  %5.1f%%" % (unit, units[unit], 100.0 * units[unit] / length))
    print()
    print("lane segments (frame cycle, pass, half, lanes, issues, jobs)")
    for line in segments(rows, length):
        print("  " + line)
    print()
    print("scalar and control units (absolute cycle, ph2 from %d)" % length)
    for line in scalar_spans(rows, length):
        print("  " + line)
    print()
    print("SRAM accesses (frame cycle, + for the next frame)")
    for line in memory_lines(rows, length):
        print("  " + line)
    print()
    print("dependency margins (absolute cycles)")
    for producer, ready, consumer, needs in margins(rows, length):
        print("  %-22s %5d  %-28s %5d  margin %d" % (producer, ready, consumer, needs,
                                                     needs - ready))
    print()
    # ph1 path to the last value that ph2 takes, then ph2 path to the result
    by_name = {row["name"]: row for row in rows}
    carried = {}
    for row in rows:
        if row["half"] == 2:
            for dep in row["deps"]:
                if by_name[dep]["half"] == 1:
                    carried[dep] = min(carried.get(dep, row["cycle"]), row["cycle"])
    last = max(carried, key=lambda d: by_name[d]["cycle"] + by_name[d]["latency"])
    ready = by_name[last]["cycle"] + by_name[last]["latency"]
    for title, end in (("critical path of ph1", last), ("path of ph2", "result")):
        print("%s (absolute cycle, margin to its producer)" % title)
        for row, margin in critical_path(rows, end):
            print("  %5d  %-12s %-40s %s" % (row["cycle"], row["unit"], row["label"],
                                              "" if margin is None else margin))
        if end == last:
            print("  %s ready at %d, first taken in ph2 at %d, slack %d cycles"
                  % (last, ready, carried[last], carried[last] - ready))
        print()


def main():
    parser = argparse.ArgumentParser(description="Frame table of the factored update")
    parser.add_argument("--length", type=int, help="frame length to try (default: least that fits)")
    parser.add_argument("--bad", action="store_true",
                        help="let the scheduler ignore the operand alpha8 of inv7")
    parser.add_argument("--no-table", action="store_true", help="print the summary only")
    args = parser.parse_args()

    ignore = [("inv7", "alpha8")] if args.bad else []
    issues = sum(len(job.issues) for job in build_sample().jobs)
    lengths = [args.length] if args.length else range((issues + 1) // 2 + 1, FRAME_LIMIT + 1)
    for length in lengths:
        update = build_sample()
        scheduler = Scheduler(update, length, ignore)
        if scheduler.run():
            break
    else:
        print("FAIL no frame up to %d cycles holds the update (%s not placed)"
              % (lengths[-1], scheduler.failed))
        return 1

    rows = table_of(update)
    errors = check(rows, length) + check_kinds(rows, length)
    if not args.no_table:
        print_table(rows, length)
        print()
    summary(rows, length)
    print("hazards with the next same-state update one frame later: %d, so the hold rule stays"
          % len(hazards(rows, length)))
    if errors:
        for error in errors:
            print("ERROR " + error)
        print("FAIL violations: %d, frame of %d cycles" % (len(errors), length))
        return 1
    print("PASS frame of %d cycles, every check met" % length)
    return 0


if __name__ == "__main__":
    sys.exit(main())
