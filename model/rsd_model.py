import argparse
import sys
from dataclasses import dataclass, field

FIELD_POLY = 0x11D
INTERLEAVES = 8
COLUMNS = 255
DATA_BYTES = 239
PARITY_BYTES = 16
GROUP_BYTES = INTERLEAVES * COLUMNS
LOCATOR_TERMS = 15
EVALUATOR_TERMS = 14
JOINT_MAX_LENGTH = 14
SINGLE_MAX_LENGTH = 8
HANDOFF_WORDS = 28
RESULT_UNCORRECTABLE = 15

# FIELD TABLES
EXP = [0] * 510
LOG = [0] * 256
_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= FIELD_POLY
for _power in range(255, 510):
    EXP[_power] = EXP[_power - 255]
del _value, _power


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inv(a):
    # The inverse of zero is taken as zero, as the error value rule expects.
    if a == 0:
        return 0
    return EXP[255 - LOG[a]]


def gf_pow_alpha(exponent):
    return EXP[exponent % 255]


def poly_eval_at_power(coefficients, exponent):
    """Sum of coefficients[i] * alpha^(exponent * i)."""
    total = 0
    for i, c in enumerate(coefficients):
        if c:
            total ^= EXP[(LOG[c] + exponent * i) % 255]
    return total


# SYNDROMES
# One product table per syndrome index: HORNER[i][s] = s * alpha^(i+1).
HORNER = [[gf_mul(s, gf_pow_alpha(i + 1)) for s in range(256)] for i in range(PARITY_BYTES)]


def codeword_syndromes(codeword):
    syndromes = []
    for i in range(PARITY_BYTES):
        table = HORNER[i]
        s = 0
        for y in codeword:
            s = table[s] ^ y
        syndromes.append(s)
    return syndromes


def split_group(group):
    if len(group) != GROUP_BYTES:
        raise ValueError(f"group has {len(group)} bytes, expected {GROUP_BYTES}")
    return [list(group[l::INTERLEAVES]) for l in range(INTERLEAVES)]


def group_syndromes(group):
    return [codeword_syndromes(codeword) for codeword in split_group(group)]


# ENCODER
def _generator():
    g = [1]
    for i in range(1, PARITY_BYTES + 1):
        root = gf_pow_alpha(i)
        product = g + [0]
        for k in range(len(g)):
            product[k + 1] ^= gf_mul(g[k], root)
        g = product
    return g


GENERATOR = _generator()


def encode(message):
    if len(message) != DATA_BYTES:
        raise ValueError(f"message has {len(message)} bytes, expected {DATA_BYTES}")
    parity = [0] * PARITY_BYTES
    for m in message:
        feedback = m ^ parity[0]
        parity = parity[1:] + [0]
        if feedback:
            for k in range(PARITY_BYTES):
                parity[k] ^= gf_mul(feedback, GENERATOR[k + 1])
    return list(message) + parity


def build_group(codewords):
    if len(codewords) != INTERLEAVES:
        raise ValueError("a group needs eight codewords")
    group = bytearray(GROUP_BYTES)
    for l, codeword in enumerate(codewords):
        if len(codeword) != COLUMNS:
            raise ValueError("a codeword has 255 bytes")
        group[l::INTERLEAVES] = bytes(codeword)
    return group


def random_group(rng):
    codewords = [encode([rng.randrange(256) for _ in range(DATA_BYTES)]) for _ in range(INTERLEAVES)]
    return build_group(codewords)


def inject_errors(group, errors):
    """Return a copy of group with errors, a dict (interleave, column) -> value, XORed in."""
    damaged = bytearray(group)
    for (l, j), value in errors.items():
        damaged[INTERLEAVES * j + l] ^= value
    return damaged


def burst_errors(rng, first_column, width, interleaves=range(INTERLEAVES), zero_chance=0.0):
    errors = {}
    for j in range(first_column, first_column + width):
        for l in interleaves:
            if zero_chance and rng.random() < zero_chance:
                continue
            errors[(l, j)] = rng.randrange(1, 256)
    return errors


def random_errors(rng, counts):
    """counts[l] errors in interleave l, at positions drawn independently per interleave."""
    errors = {}
    for l, count in enumerate(counts):
        for j in rng.sample(range(COLUMNS), count):
            errors[(l, j)] = rng.randrange(1, 256)
    return errors


def solve_linear(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = next((r for r in range(column, size) if rows[r][column]), None)
        if pivot is None:
            raise ValueError("singular system")
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = gf_inv(rows[column][column])
        rows[column] = [gf_mul(v, scale) for v in rows[column]]
        for r in range(size):
            factor = rows[r][column]
            if r != column and factor:
                rows[r] = [a ^ gf_mul(factor, b) for a, b in zip(rows[r], rows[column])]
    return [rows[i][size] for i in range(size)]


def errors_for_syndromes(interleave, syndromes, columns):
    """Errors at 16 distinct columns of one interleave that produce the given syndromes."""
    if len(set(columns)) != PARITY_BYTES:
        raise ValueError("need 16 distinct columns")
    matrix = [[gf_pow_alpha((COLUMNS - 1 - j) * (i + 1)) for j in columns] for i in range(PARITY_BYTES)]
    values = solve_linear(matrix, syndromes)
    return {(interleave, j): v for j, v in zip(columns, values) if v}


# LOCATOR RECURSION
@dataclass
class Recursion:
    locator: list
    length: int
    overflow: bool
    skipped: int = 0
    zero: int = 0
    updated: int = 0
    lengthened: int = 0

    def cycles(self, gf_mults):
        update_cost = 1 + -(-LOCATOR_TERMS // gf_mults)
        lengthen_cost = 1 + -(-2 * LOCATOR_TERMS // gf_mults)
        return self.skipped + self.zero + update_cost * self.updated + lengthen_cost * self.lengthened


def berlekamp_massey(sequences):
    """Multi-sequence recursion over sequences[l][n], n = 0..15, in (n, l) order."""
    locator = [1] + [0] * (LOCATOR_TERMS - 1)
    length = 0
    result = Recursion(locator, 0, False)
    auxiliary = [([1] + [0] * (LOCATOR_TERMS - 1), -1, 0) for _ in sequences]

    for n in range(PARITY_BYTES):
        for l, syndromes in enumerate(sequences):
            if n < length:
                result.skipped += 1
                continue

            discrepancy = 0
            for i in range(min(n, LOCATOR_TERMS - 1) + 1):
                discrepancy ^= gf_mul(locator[i], syndromes[n - i])
            if discrepancy == 0:
                result.zero += 1
                continue

            # Terms shifted past x^14 have no register to land in, so they are
            # dropped and only flagged.
            previous, position, previous_length = auxiliary[l]
            shift = n - position
            new_length = max(length, previous_length + shift)
            updated = list(locator)
            for i, b in enumerate(previous):
                if b == 0:
                    continue
                if i + shift < LOCATOR_TERMS:
                    updated[i + shift] ^= gf_mul(discrepancy, b)
                else:
                    result.overflow = True

            if new_length > length:
                scale = gf_inv(discrepancy)
                auxiliary[l] = ([gf_mul(c, scale) for c in locator], n, length)
                length = new_length
                result.lengthened += 1
            else:
                result.updated += 1
            locator = updated

    result.locator = locator
    result.length = length
    return result


def root_columns(locator):
    """Columns j whose search point alpha^(j+1) is a root of locator."""
    return [j for j in range(COLUMNS) if poly_eval_at_power(locator, j + 1) == 0]


def evaluator(syndromes, locator, terms=EVALUATOR_TERMS):
    omega = [0] * terms
    for k in range(terms):
        total = 0
        for i in range(min(k, LOCATOR_TERMS - 1) + 1):
            total ^= gf_mul(syndromes[k - i], locator[i])
        omega[k] = total
    return omega


def error_value(locator, omega, column):
    exponent = column + 1
    if poly_eval_at_power(locator, exponent) != 0:
        return 0
    odd = 0
    for i in range(1, LOCATOR_TERMS, 2):
        if locator[i]:
            odd ^= EXP[(LOG[locator[i]] + exponent * i) % 255]
    numerator = 0
    for k, c in enumerate(omega):
        if c:
            numerator ^= EXP[(LOG[c] + exponent * (k + 1)) % 255]
    return gf_mul(numerator, gf_inv(odd))


# GROUP DECODE
@dataclass
class GroupResult:
    received: bytes
    output: bytes
    syndromes: list
    joint: Recursion
    joint_roots: int
    accepted: bool
    singles: list
    single_roots: list
    locators: list
    evaluators: list
    counts: list
    uncorrectable: bool
    error_values: list = field(repr=False)
    bytes_corrected: int = 0

    @property
    def fallback(self):
        return not self.accepted

    @property
    def flags(self):
        return int(self.uncorrectable) | int(self.fallback) << 1

    @property
    def last_result(self):
        value = 0
        for l, count in enumerate(self.counts):
            value |= count << (4 * l)
        return value

    def solve_cycles(self, gf_mults=16):
        if not 16 <= gf_mults <= 32:
            raise ValueError("GF_MULTS is 16 to 32")
        joint_searched = not self.joint.overflow and self.joint.length <= JOINT_MAX_LENGTH
        cycles = 2 + self.joint.cycles(gf_mults)
        cycles += 128 if joint_searched else 0
        if self.accepted:
            cycles += INTERLEAVES * EVALUATOR_TERMS
        else:
            cycles += sum(single.cycles(gf_mults) for single in self.singles)
            cycles += 128
            cycles += INTERLEAVES * SINGLE_MAX_LENGTH
        return cycles + HANDOFF_WORDS

    def handoff(self):
        return handoff_words(self.locators, self.evaluators)


def handoff_words(locators, evaluators):
    """Coefficient set words: Lambda_l,(w+1) in words 0..13, Omega_l,w in words 14..27."""
    words = []
    for w in range(LOCATOR_TERMS - 1):
        words.append(sum(locators[l][w + 1] << (8 * l) for l in range(INTERLEAVES)))
    for w in range(EVALUATOR_TERMS):
        words.append(sum(evaluators[l][w] << (8 * l) for l in range(INTERLEAVES)))
    return words


def decode_group(received, evaluator_terms=EVALUATOR_TERMS):
    if not 1 <= evaluator_terms <= EVALUATOR_TERMS:
        raise ValueError("the evaluator has 1 to 14 terms")
    received = bytes(received)
    syndromes = group_syndromes(received)

    # joint locator
    joint = berlekamp_massey(syndromes)
    joint_roots = -1
    accepted = False
    if not joint.overflow and joint.length <= JOINT_MAX_LENGTH:
        joint_roots = len(root_columns(joint.locator))
        accepted = joint_roots == joint.length

    # fallback
    singles = []
    single_roots = []
    if accepted:
        locators = [joint.locator] * INTERLEAVES
        counts = [joint.length] * INTERLEAVES
        uncorrectable = False
    else:
        locators = []
        counts = []
        for l in range(INTERLEAVES):
            single = berlekamp_massey([syndromes[l]])
            roots = -1
            if not single.overflow and single.length <= SINGLE_MAX_LENGTH:
                roots = len(root_columns(single.locator))
            singles.append(single)
            single_roots.append(roots)
            locators.append(single.locator)
            counts.append(single.length if roots == single.length else RESULT_UNCORRECTABLE)
        uncorrectable = RESULT_UNCORRECTABLE in counts

    # evaluators and error values
    evaluators = [evaluator(syndromes[l], locators[l], evaluator_terms) for l in range(INTERLEAVES)]
    values = [[error_value(locators[l], evaluators[l], j) for l in range(INTERLEAVES)] for j in range(COLUMNS)]

    # correction
    output = bytearray(received)
    corrected = 0
    if not uncorrectable:
        for j in range(COLUMNS):
            for l in range(INTERLEAVES):
                if values[j][l]:
                    output[INTERLEAVES * j + l] ^= values[j][l]
                    corrected += 1

    return GroupResult(
        received=received,
        output=bytes(output),
        syndromes=syndromes,
        joint=joint,
        joint_roots=joint_roots,
        accepted=accepted,
        singles=singles,
        single_roots=single_roots,
        locators=locators,
        evaluators=[omega + [0] * (EVALUATOR_TERMS - evaluator_terms) for omega in evaluators],
        counts=counts,
        uncorrectable=uncorrectable,
        error_values=values,
        bytes_corrected=corrected,
    )


# HEX FILES
def read_hex(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            try:
                values.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex value: {line.strip()!r}") from None
    return values


def main(argv=None):
    parser = argparse.ArgumentParser(description="Decode the groups of a byte-per-line hex file.")
    parser.add_argument("input", help="hex file, 2040 bytes per group")
    parser.add_argument("--output", help="write the corrected bytes to this hex file")
    args = parser.parse_args(argv)

    data = read_hex(args.input)
    if len(data) % GROUP_BYTES:
        sys.exit(f"{args.input}: {len(data)} bytes is not a whole number of groups")

    corrected = []
    print("group flags last_result T16 T32 bytes_corrected")
    for g in range(len(data) // GROUP_BYTES):
        result = decode_group(data[g * GROUP_BYTES:(g + 1) * GROUP_BYTES])
        corrected.extend(result.output)
        print(f"{g:5d} {result.flags:5d} {result.last_result:08x} {result.solve_cycles(16):4d} "
              f"{result.solve_cycles(32):4d} {result.bytes_corrected:5d}")

    if args.output:
        with open(args.output, "w") as handle:
            handle.writelines(f"{b:02x}\n" for b in corrected)


if __name__ == "__main__":
    main()
