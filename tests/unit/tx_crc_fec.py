#!/usr/bin/env python3

import argparse
import random
import sys

from tx_reference import CHECK_VALUE, crc64_xz, flit_errors, word_bytes


def make_flits(count, seed):
    generator = random.Random(seed)
    flits = [bytes(240), bytes([0xFF] * 240), bytes([1] + [0] * 239), bytes([0] * 239 + [0x80])]
    while len(flits) < count:
        flits.append(bytes(generator.randrange(256) for _ in range(240)))
    return [flit + bytes(16) for flit in flits[:count]]


def read_model_flits(name):
    with open(name) as handle:
        words = [word_bytes(line) for line in handle if line.strip() and not line.startswith("//")]
    return [b"".join(words[index:index + 4]) for index in range(0, len(words) - 3, 4)]


def write_words(flits, name):
    with open(name, "w") as handle:
        for flit in flits:
            for word in range(4):
                handle.write(flit[64 * word:64 * word + 64][::-1].hex() + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["generate", "check"])
    parser.add_argument("--flits", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--input", required=True)
    parser.add_argument("--output")
    parser.add_argument("--corrupt", type=int, default=-1, help="flip one bit of this result byte before checking")
    parser.add_argument("--model", help="complete flits from the reference model; the check then wants them byte for byte")
    options = parser.parse_args()

    if crc64_xz(b"123456789") != CHECK_VALUE:
        sys.exit("reference CRC does not give the check value")

    expected = read_model_flits(options.model) if options.model else None
    flits = [flit[:240] + bytes(16) for flit in expected] if expected else make_flits(options.flits, options.seed)
    if options.action == "generate":
        write_words(flits, options.input)
        return

    with open(options.output) as handle:
        words = [word_bytes(line) for line in handle if line.strip()]
    if len(words) != 4 * len(flits):
        sys.exit("FAIL: %d words back for %d flits" % (len(words), len(flits)))
    failures = 0
    for index, flit in enumerate(flits):
        sent = bytearray(b"".join(words[4 * index:4 * index + 4]))
        if index == 0 and options.corrupt >= 0:
            sent[options.corrupt] ^= 0x01
        errors = flit_errors(bytes(sent))
        if sent[:240] != flit[:240]:
            errors.append("payload changed")
        if expected and bytes(sent) != expected[index]:
            errors.append("differs from the reference model's flit")
        if errors:
            failures += 1
            print("flit %d: %s" % (index, ", ".join(errors)))
    if failures:
        sys.exit("FAIL: %d of %d flits" % (failures, len(flits)))
    print("PASS: %d flits, CRC and all three codes" % len(flits))


if __name__ == "__main__":
    main()
