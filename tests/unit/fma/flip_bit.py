#!/usr/bin/env python3
# Vector file corrupter for the negative bench runs

import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: flip_bit.py INPUT OUTPUT VECTOR_NUMBER")
    source, target, number = sys.argv[1], sys.argv[2], int(sys.argv[3])

    # Flip bit 0 of the expected value of one vector, counting vectors from 1
    lines = open(source).read().splitlines()
    seen = 0
    for position, line in enumerate(lines):
        if line.startswith("//") or not line.strip():
            continue
        seen += 1
        if seen == number:
            fields = line.split()
            fields[-1] = f"{int(fields[-1], 16) ^ 1:08x}"
            lines[position] = " ".join(fields)
            print(f"vector {number}: expected value {line.split()[-1]} changed to {fields[-1]}")
            break
    else:
        raise SystemExit(f"FAIL {source} has fewer than {number} vectors")
    open(target, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
