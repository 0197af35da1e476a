"""Output slacks of the hand-off constraints against sign-off's own.

usage: compare_slacks.py SIGNOFF_TSV HANDOFF_SLACKS

SIGNOFF_TSV is the timing table that sign-off writes for one mode and corner,
HANDOFF_SLACKS the port table of the hand-off read-back for the same level,
mode and corner. Prints each output's setup and hold slack from both and the
difference (hand-off minus sign-off), then the range of the differences.
Exits 1 when a file is missing or a line is not understood, or when an
output has a slack in one file and not in the other.
"""

import sys


def signoff_slacks(path):
    slacks = {}
    with open(path) as source:
        for line in source:
            words = line.rstrip("\n").split("\t")
            if words[0] != "slack":
                continue
            if len(words) < 7:
                sys.exit(f"compare_slacks: cannot read '{line.strip()}' in {path}")
            side, check, value, endpoint = words[1], words[2], words[4], words[5]
            if check not in ("output setup", "output hold"):
                continue
            key = (endpoint, side)
            slacks[key] = min(slacks.get(key, float("inf")), float(value))
    if not slacks:
        sys.exit(f"compare_slacks: no output slack in {path}")
    return slacks


def handoff_slacks(path, outputs):
    slacks = {}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) != 3:
                sys.exit(f"compare_slacks: cannot read '{line.strip()}' in {path}")
            port = words[0]
            if port not in outputs:
                continue
            for side, value in zip(("max", "min"), words[1:]):
                if value != "INF":
                    slacks[(port, side)] = float(value)
    return slacks


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    signoff = signoff_slacks(sys.argv[1])
    outputs = {port for port, _ in signoff}
    handoff = handoff_slacks(sys.argv[2], outputs)

    missing = sorted(set(signoff) ^ set(handoff))
    for port, side in missing:
        where = "sign-off" if (port, side) in signoff else "the hand-off table"
        print(f"compare_slacks: {port} {side} has a slack only in {where}")

    differences = []
    print(f"{'output':24s} {'side':4s} {'sign-off':>10s} {'hand-off':>10s} {'diff':>8s}")
    for key in sorted(set(signoff) & set(handoff)):
        difference = handoff[key] - signoff[key]
        differences.append(difference)
        print(f"{key[0]:24s} {key[1]:4s} {signoff[key]:10.4f} {handoff[key]:10.4f} {difference:+8.4f}")
    if not differences:
        sys.exit("compare_slacks: no output in both files")
    for side in ("max", "min"):
        values = [handoff[key] - signoff[key] for key in set(signoff) & set(handoff) if key[1] == side]
        if values:
            print(f"{side}: {len(values)} outputs, hand-off minus sign-off from {min(values):+.4f} to {max(values):+.4f} ns")
    sys.exit(1 if missing else 0)


if __name__ == "__main__":
    main()
