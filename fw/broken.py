import sys

MBEND = 16
MODES = 0x2


def main(source, target):
    words = [int(line, 16) for line in open(source)]
    for index, word in enumerate(words):
        if word >> 59 == MBEND and word & MODES:
            words[index] = word & ~MODES
            break
    else:
        print("no MBEND with the intra mode flag in %s" % source)
        return 1
    with open(target, "w") as handle:
        handle.write("".join("%016x\n" % word for word in words))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
