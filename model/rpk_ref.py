#!/usr/bin/env python3
"""Reference line encoder of PESSAC-RPK and generator of the bench's line vectors."""

import argparse
import random
import sys

MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1

CODE_ZERO = 0x0
CODE_REPEAT = 0x1
CODE_DELTA8 = 0x2
CODE_DELTA16 = 0x3
CODE_DELTA32 = 0x4
CODE_LOST = 0xE
CODE_RAW = 0xF

# width, code and granules of each delta code, narrowest first
DELTA_CODES = ((8, CODE_DELTA8, 1), (16, CODE_DELTA16, 2), (32, CODE_DELTA32, 3))

CODE_NAMES = {
    CODE_ZERO: "ZERO",
    CODE_REPEAT: "REPEAT",
    CODE_DELTA8: "DELTA8",
    CODE_DELTA16: "DELTA16",
    CODE_DELTA32: "DELTA32",
    CODE_LOST: "LOST",
    CODE_RAW: "RAW",
}


def split_words(line):
    return [(line >> (64 * i)) & MASK64 for i in range(8)]


def join_words(words):
    line = 0
    for i, word in enumerate(words):
        line |= (word & MASK64) << (64 * i)
    return line


def to_signed64(value):
    value &= MASK64
    return value - (1 << 64) if value >> 63 else value


def cut_granules(stream, length):
    return [(stream >> (128 * g)) & MASK128 for g in range(length)]


def delta_fits(deltas, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return all(low <= to_signed64(d) <= high for d in deltas)


def encode(line, base_candidates=2, poison=False):
    """Return (code, length, granules) of a 512-bit line."""
    if not 1 <= base_candidates <= 3:
        raise ValueError("base_candidates must be 1 to 3")
    if poison:
        return CODE_RAW, 4, cut_granules(line, 4)
    if line == 0:
        return CODE_ZERO, 0, []
    words = split_words(line)
    if all(word == words[0] for word in words):
        return CODE_REPEAT, 1, [words[0]]

    for width, code, length in DELTA_CODES:
        for candidate in range(base_candidates):
            base = words[candidate]
            deltas = [(word - base) & MASK64 for word in words]
            if not delta_fits(deltas, width):
                continue
            stream = base
            for i, delta in enumerate(deltas):
                stream |= (delta & ((1 << width) - 1)) << (64 + width * i)
            return code, length, cut_granules(stream, length)

    return CODE_RAW, 4, cut_granules(line, 4)


def decode(code, granules):
    """Rebuild a line from its code and granules, as the host does."""
    stream = 0
    for g, granule in enumerate(granules):
        stream |= granule << (128 * g)
    if code == CODE_ZERO:
        return 0
    if code == CODE_REPEAT:
        return join_words([stream & MASK64] * 8)
    for width, delta_code, _ in DELTA_CODES:
        if code == delta_code:
            base = stream & MASK64
            words = []
            for i in range(8):
                delta = (stream >> (64 + width * i)) & ((1 << width) - 1)
                if delta >> (width - 1):
                    delta -= 1 << width
                words.append(base + delta)
            return join_words(words)
    if code == CODE_RAW:
        return stream
    raise ValueError(f"no line for code {code:#x}")


# line generation

def delta_line(rng, width, base_index=0, boundary=None):
    """Words within width bits of word base_index, at least one of them needing the width."""
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    narrow = (1 << (width // 2 - 1)) if width > 8 else 1
    base = rng.getrandbits(64)
    deltas = [rng.randint(low, high) for _ in range(8)]
    deltas[base_index] = 0
    wide = rng.choice([i for i in range(8) if i != base_index])
    if boundary is not None:
        deltas[wide] = boundary
    elif abs(deltas[wide]) < narrow:
        deltas[wide] = high if rng.getrandbits(1) else low
    return join_words([(base + d) & MASK64 for d in deltas])


def shifted_base_line(rng, width, base_index):
    """A line that fits width only from candidate base_index, and one width wider from below it."""
    high = (1 << (width - 1)) - 1
    base = rng.getrandbits(64)
    deltas = [rng.randint(-(high // 2), high // 2) for _ in range(8)]
    deltas[base_index] = 0
    # word 0 (and word 1 for candidate 2) lie at opposite ends of the range of the base
    deltas[0] = high
    if base_index == 2:
        deltas[1] = -high - 1
    deltas[base_index + 1] = -high
    return join_words([(base + d) & MASK64 for d in deltas])


def generate_lines(seed, count):
    rng = random.Random(seed)
    lines = [0]

    # repeated words, including the sign bit set
    for _ in range(count // 10):
        word = rng.getrandbits(64) | 1
        if rng.getrandbits(1):
            word |= 1 << 63
        lines.append(join_words([word] * 8))

    # deltas from candidate 0, inside and at both ends of each width
    for width, _, _ in DELTA_CODES:
        low = -(1 << (width - 1))
        high = (1 << (width - 1)) - 1
        for boundary in (low, high, None, None):
            lines.append(delta_line(rng, width, 0, boundary))
        for _ in range(count // 10):
            lines.append(delta_line(rng, width, 0))

    # one past either end of a width moves the line to the next code
    for width, _, _ in DELTA_CODES:
        for boundary in (-(1 << (width - 1)) - 1, 1 << (width - 1)):
            lines.append(delta_line(rng, width, 0, boundary))

    # deltas that wrap around 2**64
    for width, _, _ in DELTA_CODES:
        base = MASK64 - rng.randint(0, 3)
        words = [(base + rng.randint(1, (1 << (width - 1)) - 1)) & MASK64 for _ in range(8)]
        words[0] = base
        lines.append(join_words(words))

    # lines that only a higher candidate makes narrow
    for width in (8, 16):
        for base_index in (1, 2):
            for _ in range(count // 40):
                lines.append(shifted_base_line(rng, width, base_index))

    # incompressible lines fill the rest
    while len(lines) < count:
        lines.append(rng.getrandbits(512))

    return lines[:count]


def write_vectors(out, lines, base_candidates, command):
    out.write(f"// generated by {command}\n")
    out.write("// one vector a line: code[3:0], length[3:0], granules[511:0], line[511:0]\n")
    for line in lines:
        code, length, granules = encode(line, base_candidates)
        stream = 0
        for g, granule in enumerate(granules):
            stream |= granule << (128 * g)
        value = (code << 1028) | (length << 1024) | (stream << 512) | line
        out.write(f"{value:0258x}\n")


def check_vectors(path):
    """Re-encode every vector of a file written by generate and count the mismatches."""
    failures = 0
    base_candidates = None
    with open(path) as vectors:
        header = vectors.readline()
        if header.startswith("// generated by") and "--base-candidates" in header:
            base_candidates = int(header.split("--base-candidates")[1].split()[0])
        if base_candidates is None:
            print(f"FAIL {path}: no generator line with --base-candidates")
            return 1
        count = 0
        for number, text in enumerate(vectors, start=2):
            text = text.strip()
            if not text or text.startswith("//"):
                continue
            value = int(text, 16)
            line = value & ((1 << 512) - 1)
            stream = (value >> 512) & ((1 << 512) - 1)
            code, length, granules = encode(line, base_candidates)
            expected = 0
            for g, granule in enumerate(granules):
                expected |= granule << (128 * g)
            if (value >> 1028, (value >> 1024) & 0xF, stream) != (code, length, expected):
                failures += 1
                print(f"FAIL {path}:{number}: expected code {code:#x} length {length}")
            count += 1
    if count == 0:
        print(f"FAIL {path}: no vectors")
        failures += 1
    return failures


def self_check(seed, count):
    rng = random.Random(seed)
    failures = 0

    def expect(condition, message):
        nonlocal failures
        if not condition:
            failures += 1
            print(f"FAIL {message}")

    # each code at its documented width and layout
    for base_candidates in (1, 2, 3):
        expect(encode(0, base_candidates)[:2] == (CODE_ZERO, 0), "zero line")
        word = 0x0123456789ABCDEF
        code, length, granules = encode(join_words([word] * 8), base_candidates)
        expect((code, length, granules) == (CODE_REPEAT, 1, [word]), "repeat granule is {64'h0, word0}")
        raw = rng.getrandbits(512)
        code, length, granules = encode(raw, base_candidates, poison=True)
        expect((code, length) == (CODE_RAW, 4) and decode(code, granules) == raw, "poisoned line is raw")

    for width, code, length in DELTA_CODES:
        low = -(1 << (width - 1))
        high = (1 << (width - 1)) - 1
        base = rng.getrandbits(64)
        deltas = [0, low, high, 1, -1, 0, 2, -2]
        line = join_words([(base + d) & MASK64 for d in deltas])
        got = encode(line, 1)
        expect(got[:2] == (code, length), f"width {width} at both ends gives {CODE_NAMES[code]}")
        stream = base
        for i, d in enumerate(deltas):
            stream |= (d & ((1 << width) - 1)) << (64 + width * i)
        expect(got[2] == cut_granules(stream, length), f"width {width} stream layout")
        expect(stream >> (64 + 8 * width) == 0, f"width {width} zero above the stream")
        for outside in (low - 1, high + 1):
            deltas_out = list(deltas)
            deltas_out[3] = outside
            line_out = join_words([(base + d) & MASK64 for d in deltas_out])
            expect(encode(line_out, 1)[0] != code, f"width {width} rejects delta {outside}")

    # candidate order: narrowest width first, then lowest candidate
    for width, code, _ in DELTA_CODES[:2]:
        for base_index in (1, 2):
            line = shifted_base_line(rng, width, base_index)
            for base_candidates in (1, 2, 3):
                got = encode(line, base_candidates)[0]
                if base_candidates > base_index:
                    expect(got == code, f"candidate {base_index} of {base_candidates} gives width {width}")
                else:
                    expect(got > code, f"candidate {base_index} is out of reach with {base_candidates}")

    # every encoding decodes to its line and has the right number of granules
    for line in generate_lines(seed, count) + [rng.getrandbits(512) for _ in range(count)]:
        for base_candidates in (1, 2, 3):
            code, length, granules = encode(line, base_candidates)
            expect(len(granules) == length, "granule count matches length")
            expect(decode(code, granules) == line, f"round trip of {line:#x} with {base_candidates}")

    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    generate = commands.add_parser("generate", help="write line vectors with expected results")
    generate.add_argument("--base-candidates", type=int, choices=(1, 2, 3), required=True)
    generate.add_argument("--seed", type=int, default=1)
    generate.add_argument("--count", type=int, default=320)
    generate.add_argument("--out", required=True)

    encode_one = commands.add_parser("encode", help="encode one line given in hex")
    encode_one.add_argument("line")
    encode_one.add_argument("--base-candidates", type=int, choices=(1, 2, 3), default=2)
    encode_one.add_argument("--poison", action="store_true")

    check = commands.add_parser("check", help="check the encoder against its own decoder")
    check.add_argument("--seed", type=int, default=1)
    check.add_argument("--count", type=int, default=320)
    check.add_argument("vectors", nargs="*", help="vector files to check against the encoder")

    arguments = parser.parse_args()

    if arguments.command == "generate":
        command = ("python3 model/rpk_ref.py generate"
                   f" --base-candidates {arguments.base_candidates}"
                   f" --seed {arguments.seed} --count {arguments.count}"
                   f" --out {arguments.out}")
        lines = generate_lines(arguments.seed, arguments.count)
        with open(arguments.out, "w") as out:
            write_vectors(out, lines, arguments.base_candidates, command)
        return 0

    if arguments.command == "encode":
        code, length, granules = encode(int(arguments.line, 16), arguments.base_candidates, arguments.poison)
        print(f"code {CODE_NAMES[code]} ({code:#x}) length {length}")
        for g, granule in enumerate(granules):
            print(f"granule {g} {granule:032x}")
        return 0

    failures = self_check(arguments.seed, arguments.count)
    for path in arguments.vectors:
        failures += check_vectors(path)
    print(f"{'FAIL' if failures else 'PASS'} reference model, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
