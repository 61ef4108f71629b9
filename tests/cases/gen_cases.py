#!/usr/bin/env python3
"""Generates every NAME.in, NAME.out and NAME.reg in this folder, with expected values from the reference model."""

import math
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

import fwd_model  # noqa: E402

MASK64 = (1 << 64) - 1


def odds(value):
    """The 16-bit float nearest to value, ties to even."""
    if value <= 0:
        return 0
    mantissa, exponent = math.frexp(value)
    significand = mantissa * 512
    kept = math.floor(significand)
    rest = significand - kept
    if rest > 0.5 or (rest == 0.5 and kept & 1):
        kept += 1
    if kept == 512:
        kept = 256
        exponent += 1
    biased = exponent - 1 + 127
    if biased > 255:
        return 0xFFFF
    if biased < 1:
        return 0
    return (biased << 8) | (kept - 256)


def beat(tuser, tlast, tkeep, tdata):
    return (tuser, tlast, tkeep & 0xFF, tdata & MASK64)


def pack16(values):
    word = 0
    for position, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * position)
    return word


class ProfileSpec:
    """Profile contents in node order, as 16-bit floats."""

    def __init__(self, width, specials, transitions, emissions):
        self.width = width
        self.specials = specials
        self.transitions = transitions
        self.emissions = emissions


def random_profile(rng, width, delete_extend=(0.5, 0.99), emission_range=(0.05, 6.0), zero_fractions=False):
    nodes = 4 * width
    length = 150.0
    specials = [
        odds(length / (length + 1)),
        odds(1 / (length + 1)),
        odds(length / (length + 1)),
        odds(1 / (length + 1)),
        odds(0.5),
        odds(0.5),
        odds(length / (length + 1)),
        odds(2.0 / (nodes * (nodes + 1))),
    ]
    transitions = []
    for _ in range(nodes):
        transitions.append([
            odds(rng.uniform(0.55, 0.9)),
            odds(rng.uniform(0.02, 0.1)),
            odds(rng.uniform(0.05, 0.35)),
            odds(rng.uniform(0.3, 0.7)),
            odds(rng.uniform(0.3, 0.7)),
            odds(rng.uniform(0.05, 0.5)),
            odds(rng.uniform(*delete_extend)),
        ])
    low, high = math.log(emission_range[0]), math.log(emission_range[1])
    emissions = [[odds(math.exp(rng.uniform(low, high))) for _ in range(nodes)] for _ in range(20)]

    # zero exponent with a non-zero fraction is still zero
    if zero_fractions:
        for node in range(0, nodes, 3):
            transitions[node][rng.randrange(7)] = rng.randrange(1, 256)
        for code in range(0, 20, 4):
            emissions[code][rng.randrange(nodes)] = rng.randrange(1, 256)
    return ProfileSpec(width, specials, transitions, emissions)


def profile_packet(rng, spec, length=None):
    """Beats of a profile packet. length cuts or pads it to that many beats."""
    width = spec.width
    header = 0x01 | ((width - 1) << 8) | (rng.getrandbits(48) << 16)
    words = [header, pack16(spec.specials[0:4]), pack16(spec.specials[4:8])]
    for node in range(width):
        for lane in range(4):
            values = spec.transitions[lane * width + node]
            words.append(pack16(values[0:4]))
            words.append(pack16(values[4:7] + [rng.getrandbits(16)]))
    for code in range(20):
        for group in range((width + 7) // 8):
            for lane in range(4):
                row = []
                for node in range(8 * group, 8 * group + 8):
                    row.append(spec.emissions[code][lane * width + node] if node < width else rng.getrandbits(16))
                words.append(pack16(row[0:4]))
                words.append(pack16(row[4:8]))
    assert len(words) == fwd_model.profile_beats(width)
    if length is not None:
        words = words[:length] + [rng.getrandbits(64) for _ in range(length - len(words))]
    return [beat(1, index == len(words) - 1, 0xFF, word) for index, word in enumerate(words)]


def sequence_packet(rng, identifier, residues, last_keep=None, loose_sidebands=False):
    """Beats of a sequence packet. last_keep forces the tkeep of the last beat,
    whose residue count is then its number of set bits."""
    header = (identifier & 0xFFFFFFFF) | (rng.getrandbits(32) << 32)
    beats = [beat(0, 0, rng.getrandbits(8) if loose_sidebands else 0xFF, header)]
    codes = list(residues)
    if not codes and last_keep is None:
        return [beat(0, 1, 0xFF, header)]
    if last_keep is None:
        count = len(codes) % 8 or (8 if codes else 0)
        last_keep = (1 << count) - 1
    tail = bin(last_keep).count("1")
    body = codes[:len(codes) - tail] if tail else codes
    last = codes[len(codes) - tail:] if tail else []
    assert len(body) % 8 == 0
    for start in range(0, len(body), 8):
        data = sum(code << (8 * n) for n, code in enumerate(body[start:start + 8]))
        user = rng.getrandbits(1) if loose_sidebands else 0
        beats.append(beat(user, 0, rng.getrandbits(8) if loose_sidebands else 0xFF, data))

    # unused bytes of the last beat carry noise
    data = sum(code << (8 * n) for n, code in enumerate(last))
    data |= (rng.getrandbits(64) >> (8 * len(last)) << (8 * len(last))) & MASK64
    user = rng.getrandbits(1) if loose_sidebands else 0
    beats.append(beat(user, 1, last_keep, data))
    return beats


def header_only(rng, identifier, keep):
    header = (identifier & 0xFFFFFFFF) | (rng.getrandbits(32) << 32)
    return [beat(0, 1, keep, header)]


def end_of_batch(rng, tag, extra=0):
    beats = [beat(1, extra == 0, 0xFF, 0x02 | ((tag & 0xFFFFFFFF) << 32))]
    for index in range(extra):
        beats.append(beat(1, index == extra - 1, rng.getrandbits(8), rng.getrandbits(64)))
    return beats


def other_opcode(rng, opcode, length):
    words = [(rng.getrandbits(56) << 8) | opcode] + [rng.getrandbits(64) for _ in range(length - 1)]
    return [beat(1, index == length - 1, 0xFF, word) for index, word in enumerate(words)]


def random_residues(rng, length, rare=()):
    codes = []
    for _ in range(length):
        if rare and rng.random() < 0.25:
            codes.append(rng.choice(rare))
        else:
            codes.append(rng.randrange(20))
    return codes


class Stream:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.beats = []
        self.next_id = seed << 24
        self.cells = 0
        self.width = 1

    def profile(self, spec, length=None):
        self.beats += profile_packet(self.rng, spec, length)
        if length is None:
            self.width = spec.width

    def sequence(self, residues, last_keep=None, loose=False):
        self.next_id += 1
        self.beats += sequence_packet(self.rng, self.next_id, residues, last_keep, loose)
        self.cells += min(len(residues), fwd_model.SEQUENCE_LIMIT) * 4 * self.width

    def random_sequence(self, length, rare=()):
        self.sequence(random_residues(self.rng, length, rare))

    def end(self, extra=0):
        self.beats += end_of_batch(self.rng, self.rng.getrandbits(32), extra)


def write_case(name, stream):
    beats = stream.beats
    words = fwd_model.run_stream(beats)
    engine = fwd_model.Engine()
    engine.run(beats)
    counters = engine.counters()
    if counters.get("stalled", counters.get("hung")) or not all(engine.defined):
        raise SystemExit(f"{name}: the stream hangs or scores an undefined profile")

    with open(HERE / f"{name}.in", "w") as handle:
        handle.write(f"{len(beats):x}\n")
        for tuser, tlast, tkeep, tdata in beats:
            handle.write(f"{(tuser << 73) | (tlast << 72) | (tkeep << 64) | tdata:019x}\n")
    fwd_model.write_words(HERE / f"{name}.out", words)

    # register values once the stream has drained
    status = ((counters["width"] - 1) << 16) | (counters["profile_error"] << 1) | (counters["opcode_error"] << 2)
    registers = [
        counters["seq_count"],
        counters["residue_count"],
        counters["code_count"],
        counters["long_count"],
        counters["batch_count"],
        status,
        counters["run_cycles"] & 0xFFFFFFFF,
        stream.cells & 0xFFFFFFFF,
    ]
    with open(HERE / f"{name}.reg", "w") as handle:
        handle.write(f"{len(registers):x}\n")
        for value in registers:
            handle.write(f"{value:08x}\n")
    print(f"{name}: {len(beats)} beats, {len(words)} words, {counters['row_pairs']} row pairs, "
          f"{counters['run_cycles']} run cycles, {stream.cells} cells")
    return words, counters


def row_pairs(lengths):
    """Row pairs that the two slots take for one batch of these lengths."""
    queue = list(lengths)
    slots = [None, None]
    pairs = 0
    while True:
        for index in range(2):
            if slots[index] is not None and slots[index][0] >= slots[index][1]:
                slots[index] = None
        for index in range(2):
            if slots[index] is None and queue:
                slots[index] = [0, queue.pop(0)]
        if slots == [None, None]:
            return pairs
        pairs += 1
        for slot in slots:
            if slot is not None:
                slot[0] += 1


def balanced_lengths(rng, count, low, high):
    """Sequence lengths whose two slots finish close together."""
    lengths = [rng.randint(low, high) for _ in range(count - 1)]
    last = min(range(low, high + 1), key=lambda length: row_pairs(lengths + [length]))
    return lengths + [last]


def case_workload():
    stream = Stream(1)
    rng = stream.rng
    stream.profile(random_profile(rng, 64, delete_extend=(0.95, 1.0)))
    lengths = balanced_lengths(rng, 16, 100, 200)
    for length in lengths:
        stream.random_sequence(length)
    stream.end()
    write_case("workload", stream)
    print(f"workload: {sum(lengths) * 256 / (row_pairs(lengths) * 142):.3f} cells per cycle at best")


def case_stalls():
    stream = Stream(2)
    rng = stream.rng
    stream.profile(random_profile(rng, 16))
    for length in [40, 0, 75, 1, 33, 60, 12, 90, 8, 51, 27, 66]:
        stream.random_sequence(length, rare=(20, 77, 255))
        if rng.random() < 0.25:
            stream.end()
    stream.end()
    stream.profile(random_profile(rng, 8))
    for length in [55, 3, 41, 70, 20, 0, 38, 95, 16, 47, 29, 62]:
        stream.random_sequence(length)
    stream.end()

    # short packets on a small profile, where the input and the collector set the pace
    stream.profile(random_profile(rng, 1))
    for index in range(60):
        stream.random_sequence(rng.randint(0, 10), rare=(20, 200))
    stream.end()
    write_case("stalls", stream)


def case_hold_scope():
    stream = Stream(3)
    rng = stream.rng
    stream.profile(random_profile(rng, 4))
    for index in range(40):
        stream.random_sequence(rng.randint(1, 40))
        if index % 10 == 9:
            stream.end()
    write_case("hold_scope", stream)


def case_codes():
    stream = Stream(12)
    rng = stream.rng
    stream.profile(random_profile(rng, 2))
    for index in range(30):
        codes = []
        for _ in range(rng.randint(1, 40)):
            draw = rng.random()
            if draw < 0.5:
                codes.append(rng.choice((19, 20, 31, 32, 255)))
            elif draw < 0.6:
                codes.append(rng.randrange(20, 256))
            else:
                codes.append(rng.randrange(20))
        stream.sequence(codes)
    stream.end()
    write_case("codes", stream)


def case_batches():
    stream = Stream(4)
    rng = stream.rng
    stream.profile(random_profile(rng, 8))

    # batches of one, two and three
    for lengths in ([30], [20, 45], [12, 33, 25]):
        for length in lengths:
            stream.random_sequence(length)
        stream.end()

    # reload behind running and queued sequences
    for length in [40, 15, 30, 22, 9]:
        stream.random_sequence(length)
    stream.profile(random_profile(rng, 5))
    for length in [18, 27]:
        stream.random_sequence(length)
    stream.end()
    write_case("batches", stream)


def case_reload():
    stream = Stream(13)
    rng = stream.rng
    stream.profile(random_profile(rng, 6))

    # the last two of each batch finish into a stalled collector, then a reload
    for length in [25, 10, 35, 30]:
        stream.random_sequence(length)
    stream.end()
    stream.profile(random_profile(rng, 3))
    for length in [20, 26, 14]:
        stream.random_sequence(length)
    stream.end()
    stream.profile(random_profile(rng, 7))
    for length in [8, 19, 33, 31]:
        stream.random_sequence(length)
    stream.profile(random_profile(rng, 2))
    for length in [12, 40, 22]:
        stream.random_sequence(length)
    stream.end()
    write_case("reload", stream)


def first_rescale_row(spec, residues):
    """Row i at which E(i) first reaches 2^64, found from results alone."""
    for length in range(2, len(residues) + 1):
        stream = Stream(0)
        stream.profile(spec)
        stream.sequence(residues[:length])
        stream.end()
        tlast, word = fwd_model.run_stream(stream.beats)[0]
        if (word >> 32) & 0xFFFF:
            return length - 1
    raise SystemExit("rescale: the threshold is never crossed")


def case_rescale():
    rng = random.Random(5)
    spec = random_profile(rng, 2)
    for node in range(8):
        spec.emissions[5][node] = odds(2.0 ** rng.uniform(5.5, 6.5))
        spec.emissions[7][node] = odds(2.0 ** 100)
    climb = [5 if rng.random() < 0.8 else rng.randrange(20) for _ in range(80)]
    row = first_rescale_row(spec, climb)

    stream = Stream(5)
    stream.profile(spec)

    # each slot crosses at its row L and at row L-1, then takes another sequence
    for crossing in (row, row + 1):
        stream.sequence(climb[:crossing])
        stream.sequence(climb[:row] + random_residues(stream.rng, 60))
        stream.sequence(climb[:row + 3])
        stream.end()
        stream.sequence(climb[:row] + random_residues(stream.rng, 60))
        stream.sequence(climb[:crossing])
        stream.sequence(climb[:row - 1])
        stream.end()

    # a rescale in every row until the scale total saturates
    stream.sequence([7] * 1030)
    stream.sequence(climb)
    stream.end()
    words, _ = write_case("rescale", stream)
    print(f"rescale: threshold first crossed at row {row}, scale totals "
          + " ".join(str((word >> 32) & 0xFFFF) for tlast, word in words if not tlast))


def case_resets():
    stream = Stream(6)
    rng = stream.rng
    stream.profile(random_profile(rng, 2))
    for length in [5, 17, 9, 30, 12]:
        stream.random_sequence(length)
    stream.end()
    write_case("resets_small", stream)

    stream = Stream(7)
    rng = stream.rng
    stream.profile(random_profile(rng, 4))
    for index in range(30):
        stream.random_sequence(rng.randint(10, 60))
        if index % 6 == 5:
            stream.end()
    write_case("resets_traffic", stream)


def case_ring():
    stream = Stream(8)
    rng = stream.rng
    stream.profile(random_profile(rng, 1))
    stream.random_sequence(3072)
    for index in range(700):
        stream.random_sequence(1 if index % 2 == 0 else 8)
    stream.end()
    write_case("ring", stream)


def case_edges():
    stream = Stream(9)
    rng = stream.rng
    stream.profile(random_profile(rng, 1, zero_fractions=True))
    stream.beats += header_only(rng, 0xE0000001, 0xFF)
    stream.sequence([], last_keep=0x00)
    stream.sequence([rng.randrange(20)])
    for keep in [0x01, 0x03, 0x07, 0x0F, 0x1F, 0x3F, 0x7F, 0xFF, 0x00, 0x80, 0xA5, 0x5A, 0x10]:
        count = bin(keep).count("1")
        stream.sequence(random_residues(rng, 16 + count), last_keep=keep, loose=True)
    stream.beats += other_opcode(rng, 0x00, 1)
    stream.beats += other_opcode(rng, 0x03, 3)
    stream.end(extra=2)
    stream.beats += other_opcode(rng, 0xFF, 2)
    stream.beats += header_only(rng, 0xE0000002, 0x00)
    for length in [1, 2, 9, 23]:
        stream.random_sequence(length)
    stream.end()
    write_case("edges_a", stream)

    # short and long profile packets, then a complete one at W = 9
    stream = Stream(10)
    rng = stream.rng
    stream.profile(random_profile(rng, 2), length=100)
    stream.profile(random_profile(rng, 3), length=fwd_model.profile_beats(3) + 5)
    stream.profile(random_profile(rng, 9, zero_fractions=True))
    for length in [0, 1, 7, 8, 9, 50, 100, 64]:
        stream.random_sequence(length)
    stream.end()
    write_case("edges_b", stream)

    # a sequence past the ring limit beside one exactly at it
    stream = Stream(11)
    rng = stream.rng
    stream.profile(random_profile(rng, 1))
    stream.random_sequence(3100)
    stream.random_sequence(3072)
    stream.random_sequence(1)
    stream.end()
    write_case("edges_c", stream)


CASES = {
    "workload": case_workload,
    "stalls": case_stalls,
    "hold_scope": case_hold_scope,
    "codes": case_codes,
    "batches": case_batches,
    "reload": case_reload,
    "rescale": case_rescale,
    "resets": case_resets,
    "ring": case_ring,
    "edges": case_edges,
}


def main(names):
    for name in names or CASES:
        CASES[name]()


if __name__ == "__main__":
    main(sys.argv[1:])
