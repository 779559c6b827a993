#!/usr/bin/env python3
# Gram pass table generator

import argparse
import sys
from pathlib import Path

UNKNOWNS = 32
RHS = 32
MAX_LANES = 4
LOWER_BOUND = {2: 140, 3: 94, 4: 70}

# The 560 entries are unordered pairs {i, j}, i <= j <= 31, plus {i, 32}. Shifting every row and
# column by s modulo 32 (32 stays fixed) maps the entries of difference d onto themselves, so a
# few base passes developed over the shifts cover whole orbits of the triangle at once. A pass with
# rows (s, s + 16) takes an opposite pair of rows, and developing it over s = 0 .. 15 covers each
# pair once. The column offsets below are chosen so that every orbit comes out exactly once.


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


# Drop the diagonal entries that an earlier opposite-row pass already covers
def keep_low_diagonal(passes):
    for p in passes:
        for lane, col in enumerate(p["col"]):
            if col == p["row_a"] and col >= 16:
                p["valid_a"][lane] = False
    return passes


def entry(i, j):
    return (min(i, j), max(i, j))


# Split a graph of 48 edges into 4-cycles, each one pass of two rows and two columns
def four_cycles(edges):
    edges = set(edges)
    adjacent = {}
    for u, v in edges:
        adjacent.setdefault(u, set()).add(v)
        adjacent.setdefault(v, set()).add(u)
    found = []

    def search():
        if not edges:
            return True
        u, v = min(edges)
        for w in sorted(adjacent[v]):
            if w == u or entry(v, w) not in edges:
                continue
            for z in sorted(adjacent[u]):
                if z in (v, w) or entry(u, z) not in edges or entry(w, z) not in edges:
                    continue
                cycle = [entry(u, v), entry(v, w), entry(w, z), entry(z, u)]
                for e in cycle:
                    edges.discard(e)
                found.append(pass_entries(v, z, [u, w]))
                if search():
                    return True
                found.pop()
                edges.update(cycle)
        return False

    if not search():
        raise SystemExit("no 4-cycle decomposition of the remaining triangles")
    return found


def table_2():
    passes = []

    # Right-hand side, difference 16 and diagonal 16..31
    passes += opposite([32, 16])

    # Diagonal 0..15, each with the triangle (s, s+1, s+3) of differences 1, 2 and 3
    passes += develop(1, [0, 3], range(16))

    # Triangles (s, s+1, s+3) for s = 16..31, regrouped into 4-cycles
    rest = []
    for s in range(16, 32):
        rest += [entry(s, (s + 1) % 32), entry(s, (s + 3) % 32), entry((s + 1) % 32, (s + 3) % 32)]
    passes += four_cycles(rest)

    # Differences 4, 12 and 5, 11 on opposite rows
    passes += opposite([4, 20])
    passes += opposite([5, 21])

    # Differences 6 to 10 and 13 to 15
    passes += cyclic(1, [7, 9])
    passes += cyclic(3, [13, 17])
    return passes


def table_3():
    passes = []

    # Right-hand side, difference 16, diagonal 16..31, differences 1, 15, 2 and 14
    passes += opposite([32, 16, 1])
    passes += opposite([17, 2, 18])

    # Diagonal 0..15 and differences 3, 4, 7, 8 and 11
    passes += keep_low_diagonal(cyclic(3, [0, 7, 11]))

    # Differences 5, 6, 9, 10, 12 and 13
    passes += cyclic(1, [6, 10, 13])
    return passes


def table_4():
    passes = []

    # Right-hand side, difference 16, diagonal 16..31, differences 1 and 15
    passes += opposite([32, 16, 1, 17])

    # Differences 2, 14, 6 and 10
    passes += opposite([2, 18, 6, 22])

    # Differences 3 and 13 from the even rows only
    passes += opposite([3, 19, 29, 13], range(0, 16, 2))

    # Diagonal 0..15 and differences 4, 5, 7, 8, 9, 11 and 12
    passes += keep_low_diagonal(cyclic(4, [0, 9, 11, 12]))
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
