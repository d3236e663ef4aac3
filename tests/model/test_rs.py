import unittest

from model import gf, rs
from model.prng import Xorshift


def corrupt(codeword, errors):
    word = list(codeword)
    for position, value in errors.items():
        word[position] ^= value
    return word


def random_codeword(generator):
    return rs.encode([generator.below(256) for _ in range(rs.K)])


def nearby_error_patterns(syndrome):
    """Every pattern of one or two symbol errors in positions 0 to 197 with these
    syndromes, found by search over positions rather than by the key equation."""
    s0, s1, s2, s3 = syndrome
    locators = [rs.locator(m) for m in range(rs.N)]
    found = []
    for m, x in enumerate(locators):
        if s0 and gf.mul(s0, x) == s1 and gf.mul(s1, x) == s2 and gf.mul(s2, x) == s3:
            found.append({m: s0})
    for m1 in range(rs.N):
        x1 = locators[m1]
        for m2 in range(m1 + 1, rs.N):
            x2 = locators[m2]
            e2 = gf.div(s1 ^ gf.mul(s0, x1), x1 ^ x2)
            e1 = s0 ^ e2
            if e1 == 0 or e2 == 0:
                continue
            x1_2 = gf.mul(x1, x1)
            x2_2 = gf.mul(x2, x2)
            if gf.mul(e1, x1_2) ^ gf.mul(e2, x2_2) != s2:
                continue
            if gf.mul(e1, gf.mul(x1_2, x1)) ^ gf.mul(e2, gf.mul(x2_2, x2)) != s3:
                continue
            found.append({m1: e1, m2: e2})
    return found


def parity_for_syndromes(target):
    """Values on the four parity symbols whose syndromes are target."""
    locators = [rs.locator(m) for m in range(rs.K, rs.N)]
    rows = [[gf.alpha_pow(gf.log(x) * j) for x in locators] + [target[j]] for j in range(rs.PARITY)]
    for column in range(rs.PARITY):
        pivot = next(r for r in range(column, rs.PARITY) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = gf.inv(rows[column][column])
        rows[column] = [gf.mul(v, scale) for v in rows[column]]
        for r in range(rs.PARITY):
            if r != column and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [a ^ gf.mul(factor, b) for a, b in zip(rows[r], rows[column])]
    return [rows[r][rs.PARITY] for r in range(rs.PARITY)]


class EncoderTest(unittest.TestCase):
    def test_generator_roots(self):
        self.assertEqual(rs.GENERATOR, [0x01, 0x0F, 0x36, 0x78, 0x40])
        for root in rs.ROOTS:
            value = 0
            for coefficient in rs.GENERATOR:
                value = gf.mul(value, root) ^ coefficient
            self.assertEqual(value, 0)

    def test_codewords_have_zero_syndromes(self):
        generator = Xorshift(1)
        for _ in range(50):
            self.assertEqual(rs.syndromes(random_codeword(generator)), [0, 0, 0, 0])

    def test_last_message_symbol_gives_generator_remainder(self):
        # A single 1 in symbol 193 is x^4, whose remainder mod g is g minus x^4
        message = [0] * (rs.K - 1) + [1]
        self.assertEqual(rs.parity(message), rs.GENERATOR[1:])

    def test_linearity(self):
        generator = Xorshift(2)
        a = [generator.below(256) for _ in range(rs.K)]
        b = [generator.below(256) for _ in range(rs.K)]
        summed = rs.encode([x ^ y for x, y in zip(a, b)])
        self.assertEqual(summed, [x ^ y for x, y in zip(rs.encode(a), rs.encode(b))])


class DecoderTest(unittest.TestCase):
    def test_no_error(self):
        codeword = random_codeword(Xorshift(3))
        result = rs.decode(codeword)
        self.assertFalse(result.bad)
        self.assertEqual(result.corrections, [])
        self.assertEqual(result.word, codeword)

    def test_one_error_every_position(self):
        generator = Xorshift(4)
        codeword = random_codeword(generator)
        for position in range(rs.N):
            value = generator.between(1, 255)
            result = rs.decode(corrupt(codeword, {position: value}))
            self.assertFalse(result.bad, position)
            self.assertEqual(result.corrections, [(position, value)])
            self.assertEqual(result.word, codeword)

    def test_two_errors(self):
        generator = Xorshift(5)
        codeword = random_codeword(generator)
        edges = [(0, 1), (0, 197), (196, 197), (190, 193), (193, 194), (189, 190)]
        randoms = [tuple(sorted(generator.sample(range(rs.N), 2))) for _ in range(300)]
        for positions in edges + randoms:
            errors = {p: generator.between(1, 255) for p in positions}
            result = rs.decode(corrupt(codeword, errors))
            self.assertFalse(result.bad, positions)
            self.assertEqual(result.corrections, sorted(errors.items()))
            self.assertEqual(result.word, codeword)

    def test_marker_and_parity_errors(self):
        generator = Xorshift(6)
        codeword = random_codeword(generator)
        for positions in ((190,), (191,), (192,), (193,), (194,), (197,), (191, 195), (192, 193)):
            errors = {p: generator.between(1, 255) for p in positions}
            result = rs.decode(corrupt(codeword, errors))
            self.assertFalse(result.bad)
            self.assertEqual(result.word, codeword)

    def test_three_errors_statistics(self):
        generator = Xorshift(2024)
        trials = 2000
        flagged = 0
        miscorrected = 0
        for _ in range(trials):
            codeword = random_codeword(generator)
            errors = {p: generator.between(1, 255) for p in generator.sample(range(rs.N), 3)}
            received = corrupt(codeword, errors)
            result = rs.decode(received)
            if result.bad:
                flagged += 1
                self.assertLessEqual(sum(1 for a, b in zip(result.word, received) if a != b), 1)
                continue
            miscorrected += 1
            self.assertNotEqual(result.word, codeword)
            self.assertEqual(rs.syndromes(result.word), [0, 0, 0, 0])
            self.assertLessEqual(sum(1 for a, b in zip(result.word, received) if a != b), 2)

        # A word lands in a decoding sphere with about the spheres' share of the space
        sphere = 1 + rs.N * 255 + rs.N * (rs.N - 1) // 2 * 255 * 255
        expected = sphere / 256 ** 4
        self.assertAlmostEqual(miscorrected / trials, expected, delta=0.03)
        self.assertEqual((flagged, miscorrected), (1402, 598))

    def test_bounded_distance_by_search(self):
        generator = Xorshift(7)
        for errors_per_word in [2] * 10 + [3] * 30 + [4] * 10 + [5] * 10:
            codeword = random_codeword(generator)
            errors = {p: generator.between(1, 255) for p in generator.sample(range(rs.N), errors_per_word)}
            result = rs.decode(corrupt(codeword, errors))
            patterns = nearby_error_patterns(result.syndromes)
            self.assertLessEqual(len(patterns), 1)
            if patterns:
                self.assertFalse(result.bad)
                self.assertEqual(dict(result.corrections), patterns[0])
            else:
                self.assertTrue(result.bad)

    def test_error_outside_shortened_code_is_flagged(self):
        # Parity of e.x^k for k > 197 has the syndromes of one error at a position
        # that the shortened code does not have
        for degree in (198, 200, 254):
            message_shift = [0] * (rs.K + degree - rs.N + 1)
            message_shift[0] = 0x37
            remainder = [0] * rs.PARITY
            for symbol in message_shift + [0] * rs.PARITY:
                feedback = remainder[0]
                remainder = remainder[1:] + [symbol]
                if feedback:
                    for i in range(rs.PARITY):
                        remainder[i] ^= gf.mul(feedback, rs.GENERATOR[i + 1])
            word = [0] * rs.K + remainder
            syndrome = rs.syndromes(word)
            x = gf.alpha_pow(degree)
            self.assertEqual(syndrome[1], gf.mul(syndrome[0], x))
            self.assertTrue(rs.decode(word).bad, degree)

    def test_flagged_word_with_one_locator_root(self):
        # One error inside the code and the syndromes of a second one at
        # position 198 or 199, laid on the parity: the locator has one root
        # inside, and that symbol is corrected although the word is flagged
        generator = Xorshift(11)
        for trial in range(20):
            codeword = random_codeword(generator)
            inside = generator.below(rs.K)
            value = generator.between(1, 255)
            outside = gf.alpha_pow(255 - 1 - trial % 2)
            outside_value = generator.between(1, 255)
            target = [gf.mul(outside_value, gf.alpha_pow(gf.log(outside) * j)) for j in range(rs.PARITY)]
            received = corrupt(codeword, {inside: value})
            for offset, delta in enumerate(parity_for_syndromes(target)):
                received[rs.K + offset] ^= delta
            result = rs.decode(received)
            self.assertTrue(result.bad)
            self.assertEqual(result.corrected_count, 0)
            self.assertEqual(result.word[inside], codeword[inside])
            changed = [m for m in range(rs.N) if result.word[m] != received[m]]
            self.assertEqual(changed, [inside])

    def test_all_zero_syndrome_but_one(self):
        word = [0] * rs.N
        word[0] = 1
        self.assertFalse(rs.decode(word).bad)
        for index in range(4):
            syndrome = [0, 0, 0, 0]
            syndrome[index] = 1
            self.assertEqual(nearby_error_patterns(syndrome), [])
