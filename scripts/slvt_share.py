import re
import sys
from collections import Counter
from pathlib import Path

# Taps, fillers and decaps have no logic and stay out of the count. Macros are not cells.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")


def masters(path):
    text = Path(path).read_text()
    if path.endswith(".def"):
        section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
        if not section:
            raise ValueError(f"{path} has no COMPONENTS section")
        found = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
        if len(found) != int(section.group(1)):
            raise ValueError(f"{path}: {len(found)} components read against {section.group(1)} declared")
        return found
    body = re.sub(r"/\*.*?\*/|//[^\n]*", "", text, flags=re.S)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\(", body, re.M)


def main(argv):
    if len(argv) not in (1, 2):
        print("usage: slvt_share.py DEF_OR_NETLIST [LIMIT_PCT]")
        return 2
    limit = float(argv[1]) if len(argv) == 2 else 32.0
    try:
        names = masters(argv[0])
    except (OSError, ValueError) as error:
        print(f"slvt_share FAIL: {error}")
        return 1
    counts = Counter()
    physical = 0
    other = Counter()
    for name in names:
        match = CELL.match(name)
        if not match:
            other[name] += 1
        elif PHYSICAL.match(match.group(1)):
            physical += 1
        else:
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"slvt_share FAIL: no standard cells in {argv[0]}")
        return 1
    share = 100.0 * counts["SL"] / total
    print(f"slvt_share: {argv[0]}: {total} logic cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}; "
          f"left out: {physical} taps, fillers and decaps, {sum(other.values())} macros and others")
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"slvt_share {verdict}: SLVT {share:.1f}% of cells, limit {limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
