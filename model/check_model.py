# self-check of the reference model against exact arithmetic and a hand-worked result order
import random
import sys
from fractions import Fraction

import fwd_model

SEED = 2024
PAIRS = 60000
PROFILES = 40


def decode(value):
    if isinstance(value, Fraction):
        return value
    if value >> 8 == 0:
        return Fraction(0)
    return Fraction(256 + (value & 0xFF), 256) * Fraction(2) ** ((value >> 8) - 127)


def encode(value):
    if value == 0:
        return 0
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    kept = round(value / Fraction(2) ** (exponent - 8))
    if kept == 512:
        kept = 256
        exponent += 1
    if exponent + 127 > 255:
        return 0xFFFF
    if exponent + 127 < 1:
        return 0
    return ((exponent + 127) << 8) | (kept - 256)


def reference_fmul(a, b):
    if a >> 8 == 0 or b >> 8 == 0:
        return 0
    return encode(decode(a) * decode(b))


def reference_fadd(a, b):
    if a >> 8 == 0:
        return b if b >> 8 else 0
    if b >> 8 == 0:
        return a
    return encode(decode(a) + decode(b))


def reference_scale(x, r):
    if x >> 8 <= r:
        return 0
    return encode(decode(x) / 2 ** r)


def operand_pairs(rng):
    for _ in range(PAIRS):
        a = rng.randrange(0x10000)
        choice = rng.randrange(4)
        if choice == 0:
            b = rng.randrange(0x10000)
        elif choice == 1:
            b = ((a >> 8) + rng.randrange(-11, 12)) % 256 << 8 | rng.randrange(256)
        elif choice == 2:
            b = (254 - (a >> 8) + rng.randrange(-3, 4)) % 256 << 8 | rng.randrange(256)
        else:
            b = rng.choice([0x0000, 0x00FF, 0x0100, 0x7F00, 0xFFFF, 0xFF00, 0x01FF]) ^ rng.choice([0, 0, 1])
        yield a, b


def check_operators(rng):
    failures = 0
    for a, b in operand_pairs(rng):
        for name, model, reference, operands in (
            ("fmul", fwd_model.fmul, reference_fmul, (a, b)),
            ("fadd", fwd_model.fadd, reference_fadd, (a, b)),
            ("scale", fwd_model.scale, reference_scale, (a, 64 * (b & 1))),
        ):
            if model(*operands) != reference(*operands):
                failures += 1
                if failures <= 5:
                    print(f"{name}{operands}: model {model(*operands):#06x}, exact {reference(*operands):#06x}")
    return failures


# random profile, stream packing and a plain Forward
def random_profile(rng, width, boost):
    nodes = 4 * width
    transitions = []
    for _ in range(nodes):
        leave = [rng.random() + 0.05 for _ in range(3)]
        total = sum(leave) + 0.1
        insert_to_match = rng.uniform(0.1, 0.9)
        delete_to_match = rng.uniform(0.05, 0.5)
        values = [x / total for x in leave] + [insert_to_match, 1 - insert_to_match, delete_to_match, 1 - delete_to_match]
        transitions.append([encode(Fraction(x)) for x in values])
    emissions = [[encode(Fraction(rng.uniform(0.05, 4.0) * boost)) for _ in range(nodes)] for _ in range(20)]
    specials = [encode(Fraction(x)) for x in (0.95, 0.05, 0.9, 0.1, 0.5, 0.5, 0.95, 2.0 / (nodes * (nodes + 1)))]
    return transitions, emissions, specials


def pack(values):
    return sum((value & 0xFFFF) << (16 * field) for field, value in enumerate(values))


def profile_packet(width, transitions, emissions, specials):
    beats = [(1, 0, 0, 0x01 | (width - 1) << 8), (1, 0, 0, pack(specials[0:4])), (1, 0, 0, pack(specials[4:8]))]
    for node in range(width):
        for lane in range(4):
            values = transitions[lane * width + node]
            beats += [(1, 0, 0, pack(values[0:4])), (1, 0, 0, pack(values[4:7]))]
    for code in range(20):
        for word in range((width + 7) // 8):
            for lane in range(4):
                values = [emissions[code][lane * width + n] if n < width else 0xABCD for n in range(8 * word, 8 * word + 8)]
                beats += [(1, 0, 0, pack(values[0:4])), (1, 0, 0, pack(values[4:8]))]
    beats[-1] = (1, 1, 0, beats[-1][3])
    return beats


def pack8(codes):
    return sum(code << (8 * n) for n, code in enumerate(codes))


def sequence_packet(identifier, residues):
    beats = [(0, int(not residues), 0, identifier)]
    for start in range(0, len(residues), 8):
        chunk = residues[start:start + 8]
        last = start + 8 >= len(residues)
        beats.append((0, int(last), (1 << len(chunk)) - 1 if last else 0xFF, pack8(chunk)))
    return beats


def plain_forward(width, transitions, emissions, specials, residues):
    nodes = 4 * width
    t = [[decode(v) for v in values] for values in transitions]
    tNN, tNB, tJJ, tJB, tEJ, tEC, tCC, tBM = (decode(v) for v in specials)
    match = [Fraction(0)] * nodes
    insert = [Fraction(0)] * nodes
    delete = [Fraction(0)] * nodes
    n, j, c = Fraction(1), Fraction(0), Fraction(0)
    b = tNB
    for code in residues:
        odds = [decode(emissions[code][k]) if code < 20 else Fraction(1) for k in range(nodes)]
        new_match = []
        for k in range(nodes):
            into = b * tBM
            if k:
                p = k - 1
                into += match[p] * t[p][0] + insert[p] * t[p][3] + delete[p] * t[p][5]
            new_match.append(odds[k] * into)
        insert = [match[k] * t[k][1] + insert[k] * t[k][4] for k in range(nodes)]
        delete = [Fraction(0)]
        for k in range(1, nodes):
            delete.append(new_match[k - 1] * t[k - 1][2] + delete[k - 1] * t[k - 1][6])
        match = new_match
        end = sum(match)
        n = n * tNN
        j = j * tJJ + end * tEJ
        c = c * tCC + end * tEC
        b = n * tNB + j * tJB
    return c


def exact_operators():
    saved = (fwd_model.fmul, fwd_model.fadd, fwd_model.scale)
    fwd_model.fmul = lambda a, b: decode(a) * decode(b)
    fwd_model.fadd = lambda a, b: decode(a) + decode(b)
    fwd_model.scale = lambda x, r: decode(x) / 2 ** r
    return saved


def check_recurrence(rng):
    failures = 0
    for case in range(PROFILES):
        width = rng.randint(1, 3)
        boost = 2.0 ** 30 if case % 4 == 3 else 1.0
        profile = random_profile(rng, width, boost)
        if boost > 1:
            residues = [rng.randrange(20) for _ in range(6)]
        else:
            residues = [rng.randrange(22) for _ in range(rng.randint(1, 7))]
        expected = plain_forward(width, *profile, residues)
        packet = profile_packet(width, *profile)

        # lane split and carries in exact arithmetic
        saved = exact_operators()
        try:
            exact = fwd_model.Profile()
            exact.load(packet, True)
            c, total = fwd_model.score(exact, residues)
        finally:
            fwd_model.fmul, fwd_model.fadd, fwd_model.scale = saved
        if c * 2 ** total != expected:
            failures += 1
            print(f"case {case}: exact split recurrence differs from the plain Forward")

        # rounded model within the rounding bound of its longest chain
        rounded = fwd_model.Profile()
        rounded.load(packet, True)
        c, total = fwd_model.score(rounded, residues)
        depth = len(residues) * (8 * width + 16) + 2 * width + 4
        bound = (1 + Fraction(1, 512)) ** depth - 1
        if expected == 0 or abs(decode(c) * 2 ** total / expected - 1) > bound:
            failures += 1
            print(f"case {case}: rounded score {c:#06x} x 2^{total} against {float(expected):.6g}")
        if boost > 1 and total == 0:
            failures += 1
            print(f"case {case}: no rescale with boosted emissions")
    return failures


def check_order():
    rng = random.Random(SEED)
    width = 1
    beats = profile_packet(width, *random_profile(rng, width, 1.0))
    lengths = [5, 1, 1, 0, 3]
    for identifier, length in enumerate(lengths):
        beats += sequence_packet(identifier, [1] * length)
    beats += [(1, 1, 0, 0x02 | 0xAAAA << 32)]
    beats += [(1, 0, 0, 0x7E), (1, 1, 0, 0)]
    beats += sequence_packet(5, [2, 3])
    beats += [(1, 0, 0, 0x02 | 0xBBBB << 32), (1, 1, 0, 0x02)]
    engine = fwd_model.Engine()
    words = engine.run(beats)
    order = [(tlast, data & 0xFFFFFFFF) for tlast, data in words]
    expected = [(0, 1), (0, 2), (0, 3), (0, 0), (0, 4), (1, 0xAAAA), (0, 5), (1, 0xBBBB)]
    counters = engine.counters()
    if order != expected or counters["row_pairs"] != 8 or not counters["opcode_error"] or words[2][1] >> 32:
        print(f"result order {order}, counters {counters}")
        return 1
    return 0


def main():
    rng = random.Random(SEED)
    failures = {
        "operators": check_operators(rng),
        "recurrence": check_recurrence(rng),
        "order": check_order(),
    }
    for name, count in failures.items():
        print(f"{name}: {'pass' if count == 0 else f'{count} failures'}")
    sys.exit(1 if any(failures.values()) else 0)


if __name__ == "__main__":
    main()
