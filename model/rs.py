"""RS(198,194) over GF(2^8): systematic encoder and two-error Peterson decoder.

Symbol m of a codeword is the coefficient of x^(197 - m), so a codeword is a
list of 198 symbols in transmission order and its parity is symbols 194 to 197.
"""

from dataclasses import dataclass, field

from model import gf

N = 198
K = 194
PARITY = N - K
ROOTS = [gf.alpha_pow(j) for j in range(PARITY)]


def _generator():
    poly = [1]
    for root in ROOTS:
        product = poly + [0]
        for i, coefficient in enumerate(poly):
            product[i + 1] ^= gf.mul(coefficient, root)
        poly = product
    return poly


# Highest degree first, monic
GENERATOR = _generator()


def parity(message):
    if len(message) != K:
        raise ValueError("message must have %d symbols" % K)
    remainder = [0] * PARITY
    for symbol in message:
        feedback = symbol ^ remainder[0]
        remainder = remainder[1:] + [0]
        if feedback:
            for i in range(PARITY):
                remainder[i] ^= gf.mul(feedback, GENERATOR[i + 1])
    return remainder


def encode(message):
    return list(message) + parity(message)


def syndromes(word):
    if len(word) != N:
        raise ValueError("word must have %d symbols" % N)
    result = []
    for root in ROOTS:
        value = 0
        for symbol in word:
            value = gf.mul(value, root) ^ symbol
        result.append(value)
    return result


def locator(position):
    return gf.alpha_pow(N - 1 - position)


# Locator value to symbol position, for the positions of the shortened code only
_POSITION_OF_LOCATOR = {locator(m): m for m in range(N)}


@dataclass
class DecodeResult:
    syndromes: list
    bad: bool
    corrections: list = field(default_factory=list)
    word: list = field(default_factory=list)

    @property
    def corrected_count(self):
        return len(self.corrections)


def _uncorrectable(word, syndrome):
    return DecodeResult(syndrome, True, [], list(word))


def decode(word):
    """Bounded-distance decoding: corrects up to two symbol errors, else flags.

    A word is flagged when the syndromes fit no pattern of one or two errors
    inside positions 0 to 197. Within that rule the result is unique, so an
    implementation that differs from this one in any verdict is wrong.

    A flagged word comes back as received, except where the two-error locator
    has a single root inside positions 0 to 197: that symbol is changed by its
    error value all the same, as the interface document specifies.
    """
    word = list(word)
    s0, s1, s2, s3 = syndrome = syndromes(word)
    if not any(syndrome):
        return DecodeResult(syndrome, False, [], word)

    # Key equation, Peterson form for two errors
    determinant = gf.mul(s1, s1) ^ gf.mul(s0, s2)
    if determinant:
        lambda1 = gf.div(gf.mul(s1, s2) ^ gf.mul(s0, s3), determinant)
        lambda2 = gf.div(gf.mul(s1, s3) ^ gf.mul(s2, s2), determinant)
        if lambda1 == 0 or lambda2 == 0:
            return _uncorrectable(word, syndrome)
        locators = [x for x in _POSITION_OF_LOCATOR
                    if gf.mul(x, x) ^ gf.mul(lambda1, x) ^ lambda2 == 0]

        # Forney for t = 2: the denominator is lambda1 for both positions, and
        # the other root is lambda1 + X
        denominator_inverse = gf.inv(lambda1)
        corrections = []
        for x in locators:
            value = gf.mul(s1 ^ gf.mul(s0, lambda1 ^ x), denominator_inverse)
            corrections.append((_POSITION_OF_LOCATOR[x], value))
        if len(locators) != 2:
            for position, value in corrections:
                word[position] ^= value
            return DecodeResult(syndrome, True, [], word)
    else:
        # One error: S1 = e.X, S2 = e.X^2, S3 = e.X^3
        if s0 == 0 or s1 == 0:
            return _uncorrectable(word, syndrome)
        x = gf.div(s1, s0)
        if gf.mul(s2, x) != s3 or x not in _POSITION_OF_LOCATOR:
            return _uncorrectable(word, syndrome)
        corrections = [(_POSITION_OF_LOCATOR[x], s0)]

    corrections.sort()
    for position, value in corrections:
        word[position] ^= value
    return DecodeResult(syndrome, False, corrections, word)
