#!/usr/bin/env python3
# =============================================================================
# gen_engine_table.py : frame control table of the factored engine
# =============================================================================

import argparse
import re
import sys
from collections import defaultdict

import factored_schedule as fs

BUFFERS = 4
SRAM_INDEX = {"p_left": 0, "p_right": 1, "weights": 2}
PASS_CODE = {"f": 1, "t": 2, "e": 3, "u_next": 4, "w_next": 5, "y": 6}
FMUL_OP = {"a": 0, "dm0": 1, "dm1": 2, "dm2": 3}
SCALE_OP = {"energy": 0, "v": 1, "g": 2, "k": 3}

# Control fields, most significant first: name, width, count
FIELDS = [
    ("lane_pass", 3, 1),
    ("lane_valid", 1, 2), ("lane_i", 3, 2), ("lane_j", 3, 2),
    ("lane_first", 1, 2), ("lane_last", 1, 2),
    ("lane_rbuf_a", 2, 2), ("lane_rbuf_b", 2, 2), ("lane_wbuf_a", 2, 2), ("lane_wbuf_b", 2, 2),
    ("sram_read", 1, 3), ("sram_write", 1, 3), ("sram_half", 1, 3), ("sram_word", 3, 3),
    ("sram_rbuf", 2, 3), ("sram_wbuf", 2, 3),
    ("fmul_valid", 1, 1), ("fmul_op", 2, 1), ("fmul_j", 3, 1),
    ("fadd_valid", 1, 1), ("fadd_j", 3, 1),
    ("recip_valid", 1, 1), ("recip_j", 3, 1),
    ("scale_valid", 1, 1), ("scale_op", 2, 1), ("scale_j", 3, 1),
    ("cadd_valid", 1, 1), ("cadd_i", 3, 1), ("cadd_j", 3, 1),
    ("pair_valid", 1, 1), ("pair_i", 3, 1), ("pair_j", 3, 1),
    ("es_valid", 1, 1), ("wexp_valid", 1, 1),
    ("hold_valid", 1, 1), ("hold_j", 3, 1),
    ("config_write", 1, 1),
]


def schedule():
    issues = sum(len(job.issues) for job in fs.build_sample().jobs)
    for length in range((issues + 1) // 2 + 1, fs.FRAME_LIMIT + 1):
        update = fs.build_sample()
        if fs.Scheduler(update, length).run():
            rows = fs.table_of(update)
            errors = fs.check(rows, length) + fs.check_kinds(rows, length)
            if errors:
                raise SystemExit("frame table fails its checker: " + errors[0])
            return rows, length
    raise SystemExit("no frame holds the update")


def word_address(word):
    if word.startswith("W"):
        return int(word[1])
    row, col = int(word[1]), int(word[2])
    return 2 * row + (col & 1)


# Buffers are assigned to intervals of absolute cycles folded onto one frame.
def allocate(intervals, length, what):
    taken = defaultdict(set)
    result = {}
    for key, (start, stop) in sorted(intervals.items(), key=lambda item: item[1]):
        cycles = set(c % length for c in range(start, stop + 1))
        for index in range(BUFFERS):
            if not cycles & taken[(key[0], index)]:
                taken[(key[0], index)] |= cycles
                result[key] = index
                break
        else:
            raise SystemExit("%s: no free buffer for %s" % (what, key))
    return result


def build(rows, length):
    by_name = {row["name"]: row for row in rows}
    control = defaultdict(dict)

    def put(cycle, field, value, index=None):
        entry = control[cycle % length]
        key = field if index is None else (field, index)
        if key in entry and entry[key] != value:
            raise SystemExit("cycle %d: %s set twice" % (cycle % length, key))
        entry[key] = value

    # reads and their buffers
    reads = defaultdict(list)
    for row in rows:
        if row["kind"] == "read" and row["unit"] in fs.SRAMS:
            reads[row["word"]].append(row)

    lanes = [row for row in rows if row["kind"] == "lane"]
    served = {}
    last_use = defaultdict(int)
    for row in lanes:
        for memory, word, _ in row["words"]:
            read = max((r for r in reads[(memory, word)] if r["cycle"] <= row["cycle"] - fs.READ_LEAD),
                       key=lambda r: r["cycle"])
            served[(row["name"], word)] = read["name"]
            last_use[read["name"]] = max(last_use[read["name"]], row["cycle"])
    read_rows = [r for items in reads.values() for r in items]
    read_buffer = allocate({(r["unit"], r["name"]): (r["cycle"] + fs.READ_LEAD, last_use[r["name"]])
                            for r in read_rows}, length, "read")
    for r in read_rows:
        memory = SRAM_INDEX[r["unit"]]
        put(r["cycle"], "sram_read", 1, memory)
        put(r["cycle"], "sram_half", r["half"] - 1, memory)
        put(r["cycle"], "sram_word", word_address(r["word"][1]), memory)
        put(r["cycle"], "sram_rbuf", read_buffer[(r["unit"], r["name"])], memory)

    # writes and their buffers
    write_rows = [row for row in rows if row["kind"] == "write" and row["unit"] in fs.SRAMS]
    intervals = {}
    for w in write_rows:
        first = min(by_name[d]["cycle"] + by_name[d]["latency"] for d in w["deps"]
                    if by_name[d]["kind"] == "lane")
        intervals[(w["unit"], w["name"])] = (first - 1, w["cycle"])
    write_buffer = allocate(intervals, length, "write")
    target = {}
    for w in write_rows:
        memory = SRAM_INDEX[w["unit"]]
        index = write_buffer[(w["unit"], w["name"])]
        put(w["cycle"], "sram_write", 1, memory)
        put(w["cycle"], "sram_half", w["half"] - 1, memory)
        put(w["cycle"], "sram_word", word_address(w["word"][1]), memory)
        put(w["cycle"], "sram_wbuf", index, memory)
        for dep in w["deps"]:
            if by_name[dep]["kind"] == "lane":
                target[(dep, w["word"][1])] = index

    # lane issues
    for row in lanes:
        lane = int(row["unit"][-1])
        segment = row["segment"]
        name = row["name"]
        if segment == "f":
            j, i = map(int, re.match(r"f(\d)\.(\d)", name).groups())
            first, last = i == 0, i == max(j, 1) - 1
        elif segment == "t":
            i, j = map(int, re.match(r"t(\d)(\d)", name).groups())
            first = last = True
        elif segment == "e" or segment == "y":
            j, i = map(int, re.match(r"[ey](\d)\.(\d)", name).groups())
            first, last = i == 0, i == fs.ORDER - 1
        elif segment == "u_next":
            i, j = map(int, re.match(r"u'(\d)(\d)", name).groups())
            first = last = True
        else:
            i, j = map(int, re.match(r"w'(\d)(\d)", name).groups())
            first = last = True
        put(row["cycle"], "lane_pass", PASS_CODE[segment])
        put(row["cycle"], "lane_valid", 1, lane)
        put(row["cycle"], "lane_i", i, lane)
        put(row["cycle"], "lane_j", j, lane)
        put(row["cycle"], "lane_first", int(first), lane)
        put(row["cycle"], "lane_last", int(last), lane)
        words = [word for _, word, _ in row["words"]]
        if words:
            put(row["cycle"], "lane_rbuf_a", read_buffer[(row["words"][0][0],
                                                          served[(name, words[0])])], lane)
        if len(words) > 1:
            put(row["cycle"], "lane_rbuf_b", read_buffer[(row["words"][1][0],
                                                          served[(name, words[1])])], lane)
        if segment in ("u_next", "w_next"):
            put(row["cycle"], "lane_wbuf_a", target[(name, words[0])], lane)
            if len(words) > 1:
                put(row["cycle"], "lane_wbuf_b", target[(name, words[1])], lane)

    # scalar operations
    put(by_name["config_write"]["cycle"], "config_write", 1)
    for row in rows:
        if row["kind"] != "scalar" or row["unit"] in ("lane0", "lane1"):
            continue
        name, cycle = row["name"], row["cycle"]
        numbers = [int(n) for n in re.findall(r"\d", name)]
        if row["unit"] == "fmul":
            if name.startswith("a"):
                op, j = "a", numbers[0]
            else:
                op, j = "dm%d" % numbers[1], numbers[0]
            put(cycle, "fmul_valid", 1)
            put(cycle, "fmul_op", FMUL_OP[op])
            put(cycle, "fmul_j", j)
        elif row["unit"] == "fadd":
            put(cycle, "fadd_valid", 1)
            put(cycle, "fadd_j", numbers[0] - 1)
        elif row["unit"] == "recip":
            put(cycle, "recip_valid", 1)
            put(cycle, "recip_j", numbers[0])
        elif row["unit"] == "cscale":
            op = re.match(r"[a-z]+", name).group()
            put(cycle, "scale_valid", 1)
            put(cycle, "scale_op", SCALE_OP[op])
            put(cycle, "scale_j", numbers[0])
        elif row["unit"] == "cadd":
            put(cycle, "cadd_valid", 1)
            put(cycle, "cadd_i", numbers[0])
            put(cycle, "cadd_j", numbers[1])
        elif row["unit"] == "exponent":
            put(cycle, "pair_valid", 1)
            put(cycle, "pair_i", numbers[0])
            put(cycle, "pair_j", numbers[1])
        elif row["unit"] == "es_next":
            put(cycle, "es_valid", 1)
        elif row["unit"] == "wexp_next":
            put(cycle, "wexp_valid", 1)
        elif row["unit"] == "hold":
            put(cycle, "hold_valid", 1)
            put(cycle, "hold_j", numbers[0])

    y_ready = max(row["cycle"] + row["latency"] for row in lanes if row["segment"] == "y")
    constants = {
        "FRAME_CYCLES": length,
        "CONFIG_WRITE_CYCLE": by_name["config_write"]["cycle"] - length,
        "RESULT_DELAY": max(1, y_ready - (2 * length - 1)),
        "READ_BUFFERS": 1 + max(read_buffer.values()),
        "WRITE_BUFFERS": 1 + max(write_buffer.values()),
    }
    return control, constants


def field_value(entry, name, width, count):
    if count == 1:
        return "%d'd%d" % (width, entry.get(name, 0))
    return "{%s}" % ", ".join("%d'd%d" % (width, entry.get((name, index), 0))
                              for index in reversed(range(count)))


def emit(control, constants, length, out):
    lines = [
        "// " + "=" * 76,
        "// rls_factored_table_pkg.sv : frame control table of the factored engine",
        "// " + "=" * 76,
        "// Generated by model/gen_engine_table.py from the frame table of",
        "// model/factored_schedule.py. Do not edit.",
        "",
        "package rls_factored_table_pkg;",
        "",
    ]
    for name, value in constants.items():
        lines.append("  localparam int %-20s = %d;" % (name, value))
    lines += ["", "  typedef struct packed {"]
    for name, width, count in FIELDS:
        shape = "" if count == 1 else "[%d:0]" % (count - 1)
        bits = "" if width == 1 else "[%d:0]" % (width - 1)
        lines.append("    logic %s%s %s;" % (shape, bits, name))
    lines += ["  } frame_control_t;", "",
              "  function automatic frame_control_t frame_control(input logic [6:0] cycle);",
              "    frame_control_t row;",
              "    row = '0;",
              "    case (cycle)"]
    for cycle in range(length):
        entry = control.get(cycle, {})
        if not entry:
            continue
        lines.append("      7'd%d: begin" % cycle)
        for name, width, count in FIELDS:
            present = any(key == name or (isinstance(key, tuple) and key[0] == name) for key in entry)
            if present:
                lines.append("        row.%s = %s;" % (name, field_value(entry, name, width, count)))
        lines.append("      end")
    lines += ["      default: ;", "    endcase", "    return row;", "  endfunction", "",
              "endpackage", ""]
    out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Frame control table of the factored engine")
    parser.add_argument("--out", required=True, help="SystemVerilog package to write")
    args = parser.parse_args()
    rows, length = schedule()
    control, constants = build(rows, length)
    with open(args.out, "w") as out:
        emit(control, constants, length, out)
    print(" ".join("%s %d" % item for item in constants.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
