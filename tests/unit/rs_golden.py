#!/usr/bin/env python3
"""Generates the RS(198,194) unit test vectors for the decoder and encoder testbenches.

The expected decoder outcome comes from a bounded-distance search (every single position
and every pair of positions is tried against the syndromes), not from the key equation
that the RTL uses, so the two are independent.
"""

import argparse
import random

FIELD_POLYNOMIAL = 0x11D
SYMBOLS = 198
MESSAGE_SYMBOLS = 194
MARKER_FIRST = 190
PARITY_FIRST = 194

EXP = [0] * 510
LOG = [0] * 256
value = 1
for exponent in range(255):
    EXP[exponent] = value
    LOG[value] = exponent
    value <<= 1
    if value & 0x100:
        value ^= FIELD_POLYNOMIAL
for exponent in range(255, 510):
    EXP[exponent] = EXP[exponent - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def div(a, b):
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % 255]


def generator():
    poly = [1]
    for root in range(4):
        # multiply by (x + alpha^root), coefficients highest first
        shifted = poly + [0]
        scaled = [0] + [mul(c, EXP[root]) for c in poly]
        poly = [a ^ b for a, b in zip(shifted, scaled)]
    return poly


GENERATOR = generator()


def encode(message):
    remainder = [0, 0, 0, 0]
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        for k in range(4):
            remainder[k] ^= mul(feedback, GENERATOR[k + 1])
    return list(message) + remainder


def syndromes(word):
    result = []
    for j in range(4):
        s = 0
        for symbol in word:
            s = mul(s, EXP[j]) ^ symbol
        result.append(s)
    return result


def locator(position):
    return EXP[SYMBOLS - 1 - position]


def bounded_decode(word):
    """Returns (good, corrected word, symbols corrected) within distance two."""
    s = syndromes(word)
    if not any(s):
        return True, list(word), 0
    for p in range(SYMBOLS):
        x = locator(p)
        y = s[0]
        if y and mul(y, x) == s[1] and mul(y, mul(x, x)) == s[2] and mul(y, mul(x, mul(x, x))) == s[3]:
            fixed = list(word)
            fixed[p] ^= y
            return True, fixed, 1
    powers = [[1, x, mul(x, x), mul(x, mul(x, x))] for x in (locator(p) for p in range(SYMBOLS))]
    for p in range(SYMBOLS):
        x1 = powers[p][1]
        for q in range(p + 1, SYMBOLS):
            x2 = powers[q][1]
            y2 = div(s[1] ^ mul(s[0], x1), x1 ^ x2)
            y1 = s[0] ^ y2
            if y1 == 0 or y2 == 0:
                continue
            if mul(y1, powers[p][2]) ^ mul(y2, powers[q][2]) != s[2]:
                continue
            if mul(y1, powers[p][3]) ^ mul(y2, powers[q][3]) != s[3]:
                continue
            fixed = list(word)
            fixed[p] ^= y1
            fixed[q] ^= y2
            return True, fixed, 2
    return False, list(word), 0


def solve(matrix, vector):
    """Gaussian elimination over GF(2^8) for a square system."""
    size = len(vector)
    rows = [list(matrix[r]) + [vector[r]] for r in range(size)]
    for column in range(size):
        pivot = next(r for r in range(column, size) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = div(1, rows[column][column])
        rows[column] = [mul(v, scale) for v in rows[column]]
        for r in range(size):
            if r != column and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [a ^ mul(factor, b) for a, b in zip(rows[r], rows[column])]
    return [rows[r][size] for r in range(size)]


def flagged_output(word):
    """A flagged word as the interface document gives it: as received, unless the
    two-error locator has exactly one root among positions 0 to 197, whose symbol
    then takes its error value."""
    s, det, n1, n2 = peterson_terms(word)
    if not det or not n1 or not n2:
        return list(word)
    sigma1 = div(n1, det)
    sigma2 = div(n2, det)
    roots = [p for p in range(SYMBOLS)
             if mul(locator(p), locator(p)) ^ mul(sigma1, locator(p)) ^ sigma2 == 0]
    fixed = list(word)
    if len(roots) == 1:
        x = locator(roots[0])
        fixed[roots[0]] ^= div(s[1] ^ mul(s[0], sigma1 ^ x), sigma1)
    return fixed


def outside_pair(rng, codeword):
    """One error in the codeword and syndromes of a second one just beyond symbol 197.

    The second error is laid on the four parity symbols, so the locator has one root in
    positions 0 to 197 and the other at position 198 or 199, where a decoder working on
    groups of four would look if it did not stop at 197.
    """
    word = list(codeword)
    position = rng.randrange(MARKER_FIRST)
    word[position] ^= rng.randrange(1, 256)
    outside = EXP[255 - rng.choice([1, 2])]
    value = rng.randrange(1, 256)
    target = [mul(value, EXP[(LOG[outside] * j) % 255]) for j in range(4)]
    parity_locators = [locator(p) for p in range(PARITY_FIRST, SYMBOLS)]
    matrix = [[EXP[(LOG[x] * j) % 255] for x in parity_locators] for j in range(4)]
    for k, v in enumerate(solve(matrix, target)):
        word[PARITY_FIRST + k] ^= v
    return word


def peterson_terms(word):
    s = syndromes(word)
    det = mul(s[1], s[1]) ^ mul(s[0], s[2])
    n1 = mul(s[1], s[2]) ^ mul(s[0], s[3])
    n2 = mul(s[1], s[3]) ^ mul(s[2], s[2])
    return s, det, n1, n2


SPECIAL_POSITIONS = [0, SYMBOLS - 1] + list(range(MARKER_FIRST, SYMBOLS))


def error_positions(rng, count):
    positions = set()
    while len(positions) < count:
        if rng.random() < 0.3:
            positions.add(rng.choice(SPECIAL_POSITIONS))
        else:
            positions.add(rng.randrange(SYMBOLS))
    return sorted(positions)


def corrupt(rng, codeword, count):
    word = list(codeword)
    for p in error_positions(rng, count):
        word[p] ^= rng.randrange(1, 256)
    return word


def crafted(rng, codeword, kind):
    """Errors of three or more symbols that reach a chosen branch of the key equation."""
    for _ in range(20000):
        word = corrupt(rng, codeword, rng.choice([3, 4]))
        s, det, n1, n2 = peterson_terms(word)
        if kind == "det_zero" and det == 0 and any(s):
            return word
        if kind == "n1_zero" and det != 0 and n1 == 0:
            return word
        if kind == "n2_zero" and det != 0 and n2 == 0:
            return word
    raise RuntimeError("no pattern found for " + kind)


def random_message(rng, style):
    if style == "zero":
        return [0] * MESSAGE_SYMBOLS
    if style == "ones":
        return [0xFF] * MESSAGE_SYMBOLS
    return [rng.randrange(256) for _ in range(MESSAGE_SYMBOLS)]


def decoder_cases(rng, count):
    cases = []
    fixed_patterns = [
        [0], [SYMBOLS - 1], [0, SYMBOLS - 1], [MARKER_FIRST, PARITY_FIRST],
        [MARKER_FIRST + 3, SYMBOLS - 1], [PARITY_FIRST, PARITY_FIRST + 1],
        [PARITY_FIRST + 2, PARITY_FIRST + 3], [MARKER_FIRST + 1, MARKER_FIRST + 2],
        [0, 1, 2], [SYMBOLS - 3, SYMBOLS - 2, SYMBOLS - 1],
    ]
    for index in range(count):
        style = "zero" if index % 50 == 7 else "ones" if index % 50 == 23 else "random"
        codeword = encode(random_message(rng, style))
        fec = rng.random() >= 0.15
        if index < len(fixed_patterns):
            word = list(codeword)
            for p in fixed_patterns[index]:
                word[p] ^= rng.randrange(1, 256)
        elif index % 25 == 3:
            word = crafted(rng, codeword, "det_zero")
        elif index % 25 == 13:
            word = crafted(rng, codeword, "n1_zero")
        elif index % 25 == 18:
            word = crafted(rng, codeword, "n2_zero")
        elif index % 25 == 21:
            word = outside_pair(rng, codeword)
        else:
            errors = rng.choices([0, 1, 2, 3, 4], weights=[20, 25, 25, 18, 12])[0]
            word = corrupt(rng, codeword, errors)
        if fec:
            good, expected, corrected = bounded_decode(word)
            if not good:
                expected = flagged_output(word)
        else:
            good = not any(syndromes(word))
            expected = list(word)
            corrected = 0
        cases.append((fec, not good, corrected, word, expected))
    return cases


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--codewords", type=int, default=300)
    parser.add_argument("--decoder", required=True, help="decoder vector file to write")
    parser.add_argument("--encoder", required=True, help="encoder vector file to write")
    args = parser.parse_args()
    rng = random.Random(args.seed)

    # Decoder file: count (two bytes), then per codeword three flag bytes, received, expected
    cases = decoder_cases(rng, args.codewords)
    with open(args.decoder, "w") as out:
        out.write("%02x\n%02x\n" % (len(cases) & 0xFF, len(cases) >> 8))
        for fec, bad, corrected, word, expected in cases:
            for flag in (fec, bad, corrected):
                out.write("%02x\n" % int(flag))
            for symbol in word + expected:
                out.write("%02x\n" % symbol)

    # Encoder file: count (two bytes), then per codeword its 198 symbols
    messages = [random_message(rng, "zero" if k == 0 else "ones" if k == 1 else "random")
                for k in range(args.codewords)]
    with open(args.encoder, "w") as out:
        out.write("%02x\n%02x\n" % (len(messages) & 0xFF, len(messages) >> 8))
        for message in messages:
            codeword = encode(message)
            assert not any(syndromes(codeword))
            for symbol in codeword:
                out.write("%02x\n" % symbol)

    summary = {}
    for fec, bad, corrected, word, expected in cases:
        key = ("fec" if fec else "off", "bad" if bad else "good", corrected)
        summary[key] = summary.get(key, 0) + 1
    for key in sorted(summary):
        print("cases %s %s corrected %d: %d" % (key + (summary[key],)))


if __name__ == "__main__":
    main()
