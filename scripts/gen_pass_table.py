#!/usr/bin/env python3
# Gram pass table generator

import argparse
import sys
from itertools import combinations
from pathlib import Path

UNKNOWNS = 32
RHS = 32
MAX_LANES = 4
LOWER_BOUND = {2: 140, 3: 94, 4: 70}

# The 560 entries are unordered pairs {i, j}, i <= j <= 31, plus {i, 32}. Shifting every row and
# column by s modulo 32 (32 stays fixed) maps the entries of difference d onto themselves, so a
# few base passes developed over the shifts cover whole orbits of the triangle at once. A pass with
# rows (s, s + 16) takes an opposite pair of rows, and developing it over s = 0 .. 15 covers each
# pair once. The diagonal is split in halves: 16..31 comes with difference 16 on opposite rows,
# and 0..15 from a base with a diagonal column developed over s = 0 .. 15 only. The same base over
# s = 16 .. 31 minus its diagonal is regrouped by a small exact-cover search, which is what brings
# every lane count down to its bound. The column offsets are chosen so that every orbit is
# covered exactly once, and check() proves it for each table.


def pass_entries(row_a, row_b, cols):
    return {
        "row_a": row_a,
        "row_b": row_b,
        "col": list(cols),
        "valid_a": [True] * len(cols),
        "valid_b": [True] * len(cols),
    }


def shift(value, s):
    if value == RHS:
        return RHS
    return (value + s) % UNKNOWNS


def develop(row_offset, col_offsets, shifts):
    passes = []
    for s in shifts:
        cols = [shift(c, s) for c in col_offsets]
        passes.append(pass_entries(s, shift(row_offset, s), cols))
    return passes


def opposite(col_offsets, shifts=range(16)):
    return develop(16, col_offsets, shifts)


def cyclic(row_offset, col_offsets):
    return develop(row_offset, col_offsets, range(UNKNOWNS))


def entry(i, j):
    return (min(i, j), max(i, j))


# Entries of a base with a diagonal column, developed over s = 16..31 without the diagonal
def second_half(row_offset, col_offsets):
    edges = []
    for s in range(16, 32):
        b = (s + row_offset) % UNKNOWNS
        edges.append(entry(s, b))
        for c in col_offsets:
            edges += [entry(s, (s + c) % UNKNOWNS), entry(b, (s + c) % UNKNOWNS)]
    return edges


# Regroup a set of entries into passes by a depth-first exact cover
# Each pass takes two rows and up to LANES columns, and an unused lane entry counts
# against the waste allowance. The search is deterministic.
def regroup(edges, lanes, limit, waste_limit):
    edges = set(edges)
    adjacent = {}
    for u, v in edges:
        adjacent.setdefault(u, set()).add(v)
        adjacent.setdefault(v, set()).add(u)
    found = []

    def options(u, v):
        result = []
        for row, col in ((u, v), (v, u)):
            for other in sorted(adjacent[col]):
                if other == row:
                    continue
                common = sorted(x for x in adjacent[row] if x != col and x in adjacent[other])
                for extra in combinations(common, min(lanes - 1, len(common))):
                    result.append((2 * (lanes - 1 - len(extra)), row, other, (col,) + extra))
        return sorted(result)

    def search(waste):
        if not edges:
            return True
        if len(found) == limit:
            return False
        u, v = min(edges, key=lambda e: (len(adjacent[e[0]]) + len(adjacent[e[1]]), e))
        for cost, row_a, row_b, cols in options(u, v):
            if waste + cost > waste_limit:
                continue
            covered = [entry(row, col) for col in cols for row in (row_a, row_b)]
            for a, b in covered:
                edges.discard((a, b))
                adjacent[a].discard(b)
                adjacent[b].discard(a)
            p = pass_entries(row_a, row_b, list(cols) + [0] * (lanes - len(cols)))
            for lane in range(len(cols), lanes):
                p["valid_a"][lane] = False
                p["valid_b"][lane] = False
            found.append(p)
            if search(waste + cost):
                return True
            found.pop()
            for a, b in covered:
                edges.add((a, b))
                adjacent[a].add(b)
                adjacent[b].add(a)
        return False

    if not search(0):
        raise SystemExit(f"no regrouping of {len(edges)} entries into {limit} passes of {lanes} lanes")
    return found


def table_2():
    passes = []

    # Right-hand side, difference 16 and diagonal 16..31
    passes += opposite([32, 16])

    # Diagonal 0..15, each with the triangle (s, s+1, s+3) of differences 1, 2 and 3
    passes += develop(1, [0, 3], range(16))

    # Triangles (s, s+1, s+3) for s = 16..31, regrouped into 4-cycles
    passes += regroup(second_half(1, [3]), 2, 12, 0)

    # Differences 4, 12 and 5, 11 on opposite rows
    passes += opposite([4, 20])
    passes += opposite([5, 21])

    # Differences 6 to 10 and 13 to 15
    passes += cyclic(1, [7, 9])
    passes += cyclic(3, [13, 17])
    return passes


def table_3():
    passes = []

    # Right-hand side, difference 16, diagonal 16..31, differences 5, 11, 7 and 9
    passes += opposite([32, 16, 5])
    passes += opposite([21, 7, 23])

    # Diagonal 0..15 with halves of differences 1, 2, 3, 4 and 6
    passes += develop(2, [0, 6, 31], range(16))

    # Other halves of those differences, regrouped
    passes += regroup(second_half(2, [6, 31]), 3, 14, 4)

    # Differences 8, 10, 12, 13, 14 and 15
    passes += cyclic(2, [10, 14, 15])
    return passes


def table_4():
    passes = []

    # Right-hand side, difference 16, diagonal 16..31, differences 1 and 15
    passes += opposite([32, 16, 1, 17])

    # Differences 5, 11, 7 and 9
    passes += opposite([5, 21, 7, 23])

    # Differences 3 and 13 from the even rows only
    passes += opposite([3, 19, 29, 13], range(0, 16, 2))

    # Diagonal 0..15 with halves of the even differences 2 to 14
    passes += develop(2, [0, 6, 10, 14], range(16))

    # Other halves of the even differences, regrouped
    passes += regroup(second_half(2, [6, 10, 14]), 4, 14, 0)
    return passes


def check(lanes, passes):
    count = {}
    for index, p in enumerate(passes):
        if len(p["col"]) != lanes:
            raise SystemExit(f"LANES={lanes} pass {index}: {len(p['col'])} columns")
        if p["row_a"] == p["row_b"] or max(p["row_a"], p["row_b"]) >= UNKNOWNS:
            raise SystemExit(f"LANES={lanes} pass {index}: bad rows {p['row_a']}, {p['row_b']}")
        for lane, col in enumerate(p["col"]):
            for row, valid in ((p["row_a"], p["valid_a"][lane]), (p["row_b"], p["valid_b"][lane])):
                if valid:
                    key = entry(row, col)
                    count[key] = count.get(key, 0) + 1

    errors = 0
    for i in range(UNKNOWNS):
        for j in range(i, UNKNOWNS + 1):
            n = count.pop((i, j), 0)
            if n != 1:
                print(f"LANES={lanes}: entry {{{i}, {j}}} covered {n} times")
                errors += 1
    for key in count:
        print(f"LANES={lanes}: entry {key} is outside the triangle")
        errors += 1
    if errors:
        raise SystemExit(f"LANES={lanes}: {errors} coverage errors")
    if len(passes) < LOWER_BOUND[lanes]:
        raise SystemExit(f"LANES={lanes}: {len(passes)} passes is below the bound")


def padded(p):
    extra = MAX_LANES - len(p["col"])
    return (
        p["row_a"],
        p["row_b"],
        p["col"] + [0] * extra,
        [int(v) for v in p["valid_a"]] + [0] * extra,
        [int(v) for v in p["valid_b"]] + [0] * extra,
    )


def write_header(tables, path):
    lines = [
        "/* Gram pass table, generated by scripts/gen_pass_table.py */",
        "#ifndef DPD_PASS_TABLE_H",
        "#define DPD_PASS_TABLE_H",
        "",
        "typedef struct { unsigned char row_a, row_b; unsigned char col[4]; "
        "unsigned char valid_a[4], valid_b[4]; } dpd_pass_t;",
        "",
    ]
    for lanes, passes in tables.items():
        lines.append(f"#define DPD_PASSES_{lanes} {len(passes)}")
    for lanes, passes in tables.items():
        lines += ["", f"static const dpd_pass_t dpd_pass_table_{lanes}[DPD_PASSES_{lanes}] = {{"]
        for p in passes:
            row_a, row_b, col, valid_a, valid_b = padded(p)
            text = ", ".join(str(v) for v in col)
            va = ", ".join(str(v) for v in valid_a)
            vb = ", ".join(str(v) for v in valid_b)
            lines.append(f"  {{{row_a}, {row_b}, {{{text}}}, {{{va}}}, {{{vb}}}}},")
        lines.append("};")
    lines += ["", "#endif", ""]
    path.write_text("\n".join(lines))


def encode(p):
    row_a, row_b, col, valid_a, valid_b = padded(p)
    word = row_a
    word = (word << 5) | row_b
    for lane in reversed(range(MAX_LANES)):
        word = (word << 6) | col[lane]
    for lane in reversed(range(MAX_LANES)):
        word = (word << 1) | valid_a[lane]
    for lane in reversed(range(MAX_LANES)):
        word = (word << 1) | valid_b[lane]
    return word


def write_package(tables, path):
    lines = [
        "// Gram pass table, generated by scripts/gen_pass_table.py",
        "",
        "package dpd_pass_pkg;",
        "",
    ]
    for lanes, passes in tables.items():
        lines.append(f"  localparam int PASSES_{lanes} = {len(passes)};")
    lines += [
        "",
        "  typedef struct packed {",
        "    logic [4:0]      row_a;",
        "    logic [4:0]      row_b;",
        "    logic [3:0][5:0] col;",
        "    logic [3:0]      valid_a;",
        "    logic [3:0]      valid_b;",
        "  } pass_t;",
        "",
        "  function automatic int passes(input int lanes);",
        "    case (lanes)",
    ]
    for lanes, passes in tables.items():
        lines.append(f"      {lanes}: return PASSES_{lanes};")
    lines += [
        "      default: return 0;",
        "    endcase",
        "  endfunction",
    ]
    for lanes, passes in tables.items():
        lines += [
            "",
            f"  function automatic pass_t pass_{lanes}(input logic [7:0] index);",
            "    case (index)",
        ]
        for index, p in enumerate(passes):
            lines.append(f"      8'd{index}: return 42'h{encode(p):011x};")
        lines += [
            "      default: return '0;",
            "    endcase",
            "  endfunction",
        ]
    lines += [
        "",
        "  function automatic pass_t pass_entry(input int lanes, input logic [7:0] index);",
        "    case (lanes)",
    ]
    for lanes in tables:
        lines.append(f"      {lanes}: return pass_{lanes}(index);")
    lines += [
        "      default: return '0;",
        "    endcase",
        "  endfunction",
        "",
        "endpackage",
        "",
    ]
    path.write_text("\n".join(lines))


def main():
    root = Path(__file__).resolve().parent.parent
    parser = argparse.ArgumentParser(description="Write the Gram pass tables for 2 to 4 lanes")
    parser.add_argument("--header", type=Path, default=root / "model" / "pass_table.h")
    parser.add_argument("--package", type=Path, default=root / "rtl" / "dpd_pass_pkg.sv")
    args = parser.parse_args()

    tables = {}
    for lanes, build in ((2, table_2), (3, table_3), (4, table_4)):
        passes = build()
        check(lanes, passes)
        tables[lanes] = passes
        print(f"LANES={lanes}: {len(passes)} passes, bound {LOWER_BOUND[lanes]}, 560 entries once each")

    write_header(tables, args.header)
    write_package(tables, args.package)
    print(f"wrote {args.header} and {args.package}")


if __name__ == "__main__":
    sys.exit(main())
