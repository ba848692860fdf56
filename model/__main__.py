import argparse
import os
import sys

from .decode import decode_units
from .outputs import (read_stream_hex, read_words, coef_lines, record_lines, describe_record)


def compare(name, expected, actual, describe):
    mismatches = 0
    for index in range(max(len(expected), len(actual))):
        want = expected[index] if index < len(expected) else None
        got = actual[index] if index < len(actual) else None
        if want != got:
            mismatches += 1
            if mismatches <= 5:
                print("%s %d: expected %s, decoded %s" % (name, index, describe(want), describe(got)))
    return mismatches


def describe_pair(pair, record=True):
    if pair is None:
        return "nothing"
    last, word = pair
    if record:
        return "[last=%d %s]" % (last, describe_record(word))
    return "[last=%d %032x]" % (last, word)


def case_format(case):
    path = os.path.join(case, "info.txt")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) == 2 and words[0] == "format":
                    return words[1]
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model")
    commands = parser.add_subparsers(dest="command", required=True)
    decode = commands.add_parser("decode", help="decode stream.hex into expected result words")
    decode.add_argument("stream")
    decode.add_argument("--format", choices=("h264", "mpeg2", "raw"))
    decode.add_argument("--out", help="directory for coef.hex and rec.hex")
    decode.add_argument("--records", action="store_true", help="print the records")
    check = commands.add_parser("check", help="decode a case and compare with its coef.hex and rec.hex")
    check.add_argument("case")
    check.add_argument("--format", choices=("h264", "mpeg2", "raw"))
    check.add_argument("--flip-bit", type=int, help="invert this bit of the stream before decoding")
    arguments = parser.parse_args(argv)

    if arguments.command == "decode":
        output = decode_units(read_stream_hex(arguments.stream), arguments.format)
        if arguments.out:
            os.makedirs(arguments.out, exist_ok=True)
            with open(os.path.join(arguments.out, "coef.hex"), "w") as handle:
                handle.write("".join(line + "\n" for line in coef_lines(output.beats)))
            with open(os.path.join(arguments.out, "rec.hex"), "w") as handle:
                handle.write("".join(line + "\n" for line in record_lines(output.records)))
        if arguments.records:
            for last, word in output.records:
                print(("L " if last else "  ") + describe_record(word))
        print("units %d records %d beats %d" % (output.units, len(output.records), len(output.beats)))
        return 0

    units = read_stream_hex(os.path.join(arguments.case, "stream.hex"))
    if arguments.flip_bit is not None:
        flat = bytearray(b"".join(units))
        flat[arguments.flip_bit // 8] ^= 0x80 >> (arguments.flip_bit % 8)
        rebuilt = []
        start = 0
        for unit in units:
            rebuilt.append(bytes(flat[start:start + len(unit)]))
            start += len(unit)
        units = rebuilt
    stream_format = arguments.format or case_format(arguments.case)
    output = decode_units(units, stream_format)
    expected_records = read_words(os.path.join(arguments.case, "rec.hex"), 25)
    expected_beats = read_words(os.path.join(arguments.case, "coef.hex"), 33)
    bad = compare("record", expected_records, output.records, describe_pair)
    bad += compare("beat", expected_beats, output.beats, lambda pair: describe_pair(pair, False))
    print("%s: %d records, %d beats, %d mismatches" % (arguments.case, len(output.records), len(output.beats), bad))
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
