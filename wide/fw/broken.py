import sys

MBEND = 16
MODES = 0x2
MVD = 21
SHAPE_8X8 = 3
SUB_4X4 = 3


def drop_modes(word):
    if word >> 59 == MBEND and word & MODES:
        return word & ~MODES
    return None


def swap_sub_partitions(word):
    """The first 4x4 MVD of subMbPartIdx 1 or 2 takes the other index, so its vector is predicted for the
    wrong block and its record names it."""
    operand = word & 0xFF
    if word >> 59 != MVD or operand & 3 != SHAPE_8X8 or (operand >> 4) & 3 != SUB_4X4:
        return None
    index = operand >> 6
    if index not in (1, 2):
        return None
    return word ^ (3 << 6)


FAULTS = {"modes": drop_modes, "partition": swap_sub_partitions}


def main(source, target, fault="modes"):
    words = [int(line, 16) for line in open(source)]
    for index, word in enumerate(words):
        changed = FAULTS[fault](word)
        if changed is not None:
            words[index] = changed
            break
    else:
        print("no instruction for the fault %s in %s" % (fault, source))
        return 1
    with open(target, "w") as handle:
        handle.write("".join("%016x\n" % word for word in words))
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
