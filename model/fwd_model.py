import sys

ONE = 0x7F00
LARGEST = 0xFFFF
RESCALE = 64
RESCALE_LEVEL = 0xBF00
SCALE_LIMIT = 65535
SEQUENCE_LIMIT = 3072
OPCODE_PROFILE = 0x01
OPCODE_BATCH = 0x02
RESIDUE_CODES = 20
COUNTER_MASK = 0xFFFFFFFF


def _product_table():
    table = []
    for high in range(256, 512):
        for low in range(256, 512):
            product = high * low
            shift = 9 if product >= 1 << 17 else 8
            kept = product >> shift
            rest = product - (kept << shift)
            half = 1 << (shift - 1)
            if rest > half or (rest == half and kept & 1):
                kept += 1
            if kept == 512:
                kept = 256
                shift += 1
            table.append(((shift - 8) << 8) | (kept - 256))
    return table


# rounded significand product, exponent step above bit 8
PRODUCT = _product_table()


def fmul(a, b):
    if a < 0x100 or b < 0x100:
        return 0
    result = (((a >> 8) + (b >> 8) - 127) << 8) + PRODUCT[((a & 0xFF) << 8) | (b & 0xFF)]
    if result > LARGEST:
        return LARGEST
    if result < 0x100:
        return 0
    return result


def fadd(a, b):
    if a < 0x100:
        return b if b >= 0x100 else 0
    if b < 0x100:
        return a
    if a < b:
        a, b = b, a
    distance = (a >> 8) - (b >> 8)
    if distance > 9:
        return a

    # align, add and round to nearest even
    total = ((256 + (a & 0xFF)) << distance) + 256 + (b & 0xFF)
    shift = distance if total < 1 << (9 + distance) else distance + 1
    kept = total >> shift
    rest = total - (kept << shift)
    half = 1 << (shift - 1)
    if rest > half or (rest == half and kept & 1):
        kept += 1
    if kept == 512:
        kept = 256
        shift += 1
    exponent = (b >> 8) + shift
    if exponent > 255:
        return LARGEST
    return (exponent << 8) | (kept - 256)


def scale(x, r):
    if x >> 8 <= r:
        return 0
    return x - (r << 8)


def profile_beats(width):
    return 3 + 8 * width + 160 * ((width + 7) // 8)


class Profile:
    def __init__(self):
        self.width = 1
        self.specials = [0] * 8
        self.transitions = [[[0] * 8 for node in range(64)] for lane in range(4)]
        self.emissions = [[[0] * 64 for lane in range(4)] for code in range(RESIDUE_CODES)]
        self.products = [0] * 4
        self.complete = False
        self.error = False
        self._columns = None

    def _fill(self, words):
        self.specials[0:4] = next(words)
        self.specials[4:8] = next(words)

        # transitions, with Q and the lane products formed on the way
        running = [ONE] * 4
        for node in range(self.width):
            for lane in range(4):
                stored = self.transitions[lane][node]
                stored[0:4] = next(words)
                stored[4:7] = next(words)[0:3]
                stored[7] = fmul(running[lane], stored[5])
                running[lane] = fmul(running[lane], stored[6])
                if node == self.width - 1:
                    self.products[lane] = running[lane]

        # emissions
        for code in range(RESIDUE_CODES):
            for word in range((self.width + 7) // 8):
                for lane in range(4):
                    stored = self.emissions[code][lane]
                    stored[8 * word:8 * word + 4] = next(words)
                    stored[8 * word + 4:8 * word + 8] = next(words)

    def load(self, beats, ended):
        self.width = ((beats[0][3] >> 8) & 0x3F) + 1
        self._columns = None
        expected = profile_beats(self.width)
        words = ([(beat[3] >> (16 * field)) & 0xFFFF for field in range(4)] for beat in beats[1:expected])
        try:
            self._fill(words)
        except StopIteration:
            pass
        self.complete = len(beats) >= expected
        if ended and len(beats) != expected:
            self.error = True

    def columns(self):
        if self._columns is None:
            width = self.width
            nodes = [(lane, node) for lane in range(4) for node in range(width)]
            values = [[self.transitions[lane][node][field] for lane, node in nodes] for field in range(8)]
            ones = [ONE] * (4 * width)
            odds = [[self.emissions[code][lane][node] for lane, node in nodes] for code in range(RESIDUE_CODES)]
            odds += [ones] * (256 - RESIDUE_CODES)
            self._columns = (values, odds)
        return self._columns


def score(profile, residues):
    width = profile.width
    nodes = 4 * width
    (tMM, tMI, tMD, tIM, tII, tDM, tDD, Q), odds_by_code = profile.columns()
    tNN, tNB, tJJ, tJB, tEJ, tEC, tCC, tBM = profile.specials
    products = profile.products
    owner = [k // width for k in range(nodes)]

    # row 0
    match = [0] * nodes
    insert = [0] * nodes
    delete = [0] * nodes
    carry = [0] * 4
    n = ONE
    j = 0
    c = 0
    beta = fmul(tNB, tBM)
    total = 0
    r = 0

    for code in residues:
        odds = odds_by_code[code]

        # match and insert
        new_match = [fmul(odds[0], beta)]
        for k in range(1, nodes):
            p = k - 1
            s = fadd(fmul(match[p], tMM[p]), fmul(insert[p], tIM[p]))
            s = fadd(s, fmul(delete[p], tDM[p]))
            s = fadd(s, fmul(carry[owner[p]], Q[p]))
            s = fadd(s, beta)
            new_match.append(fmul(odds[k], s))
        new_insert = [fadd(fmul(m, t), fmul(i, u)) for m, t, i, u in zip(match, tMI, insert, tII)]
        # scale by 0 leaves every operator output unchanged, so only rescaled rows are passed through it
        if r:
            new_match = [scale(value, r) for value in new_match]
            new_insert = [scale(value, r) for value in new_insert]

        # local delete, lane exits and end partials
        new_delete = [0] * nodes
        exits = []
        partials = []
        for first in range(0, nodes, width):
            last = first + width - 1
            d = 0
            e = new_match[first]
            for k in range(first, last):
                d = fadd(fmul(new_match[k], tMD[k]), fmul(d, tDD[k]))
                new_delete[k + 1] = d
                e = fadd(e, new_match[k + 1])
            exits.append(fadd(fmul(new_match[last], tMD[last]), fmul(d, tDD[last])))
            partials.append(e)
        carry = [0]
        for lane in range(3):
            carry.append(fadd(exits[lane], fmul(carry[lane], products[lane])))
        end = fadd(fadd(partials[0], partials[1]), fadd(partials[2], partials[3]))

        # special states
        n = scale(fmul(n, tNN), r)
        j = fadd(scale(fmul(j, tJJ), r), fmul(end, tEJ))
        c = fadd(scale(fmul(c, tCC), r), fmul(end, tEC))
        beta = fmul(fadd(fmul(n, tNB), fmul(j, tJB)), tBM)
        total = min(total + r, SCALE_LIMIT)

        match = new_match
        insert = new_insert
        delete = new_delete
        r = RESCALE if end >= RESCALE_LEVEL else 0

    return c, total


class Sequence:
    def __init__(self, identifier):
        self.identifier = identifier
        self.residues = []
        self.ended = False


class Engine:
    def __init__(self):
        self.profile = Profile()
        self.outputs = []
        self.defined = []
        self.residues = 0
        self.codes = 0
        self.long = 0
        self.results = 0
        self.batches = 0
        self.opcode_error = False

        # A row pair is counted for every step between boundaries with at least one slot occupied, an empty
        # slot and a length-0 sequence included. Each adds 2W + 14 run cycles at the W then loaded.
        self.row_pairs = 0
        self.run_cycles = 0

        # set when the stream ends while a slot still waits for input, so later results never leave
        self.stalled = False

    def counters(self):
        return {
            "seq_count": self.results & COUNTER_MASK,
            "residue_count": self.residues & COUNTER_MASK,
            "code_count": self.codes & COUNTER_MASK,
            "long_count": self.long & COUNTER_MASK,
            "batch_count": self.batches & COUNTER_MASK,
            "profile_error": self.profile.error,
            "opcode_error": self.opcode_error,
            "width": self.profile.width,
            "row_pairs": self.row_pairs,
            "run_cycles": self.run_cycles,
            "stalled": self.stalled,
        }

    def _packets(self, beats):
        packet = []
        for beat in beats:
            packet.append(beat)
            if beat[1]:
                yield packet, True
                packet = []
        if packet:
            yield packet, False

    def _unpack(self, beats):
        queue = []
        for packet, ended in self._packets(beats):
            tuser, _, _, tdata = packet[0]
            if tuser:
                opcode = tdata & 0xFF
                if opcode == OPCODE_PROFILE:
                    queue.append(("profile", packet, ended))
                elif opcode == OPCODE_BATCH:
                    queue.append(("batch", tdata >> 32, True))
                else:
                    self.opcode_error = True
                continue

            sequence = Sequence(tdata & 0xFFFFFFFF)
            arrived = []
            for _, last, keep, data in packet[1:]:
                count = bin(keep & 0xFF).count("1") if last else 8
                arrived.extend((data >> (8 * byte)) & 0xFF for byte in range(count))
            if len(arrived) > SEQUENCE_LIMIT:
                self.long += 1
            sequence.residues = arrived[:SEQUENCE_LIMIT]
            sequence.ended = ended or len(arrived) > SEQUENCE_LIMIT
            self.residues += len(sequence.residues)
            self.codes += sum(1 for code in sequence.residues if code >= RESIDUE_CODES)
            queue.append(("sequence", sequence, ended))
        return queue

    def _finish(self, slot):
        sequence = slot["sequence"]
        c, total = score(self.profile, sequence.residues)
        self.outputs.append((0, (c << 48) | (total << 32) | sequence.identifier))
        self.defined.append(slot["defined"])
        self.results += 1

    def run(self, beats):
        queue = self._unpack(beats)
        head = 0
        slots = [None, None]
        while True:
            # finish
            for index in range(2):
                slot = slots[index]
                if slot is None or slot["rows"] < len(slot["sequence"].residues):
                    continue
                if not slot["sequence"].ended:
                    self.stalled = True
                    return self.outputs
                self._finish(slot)
                slots[index] = None

            # end-of-batch words and profile loads
            while slots == [None, None] and head < len(queue) and queue[head][0] != "sequence":
                kind, item, ended = queue[head]
                head += 1
                if kind == "batch":
                    self.outputs.append((1, item & 0xFFFFFFFF))
                    self.defined.append(True)
                    self.batches += 1
                    continue
                self.profile.load(item, ended)
                if not ended:
                    self.stalled = True
                    return self.outputs

            # sequence headers
            for index in range(2):
                if slots[index] is not None:
                    continue
                if head == len(queue):
                    self.stalled = slots != [None, None]
                    return self.outputs
                if queue[head][0] == "sequence":
                    sequence = queue[head][1]
                    defined = self.profile.complete or not sequence.residues
                    slots[index] = {"sequence": sequence, "rows": 0, "defined": defined}
                    head += 1

            # row pair
            self.row_pairs += 1
            self.run_cycles += 2 * self.profile.width + 14
            for slot in slots:
                if slot is not None and slot["rows"] < len(slot["sequence"].residues):
                    slot["rows"] += 1


def run_stream(beats):
    return Engine().run(beats)


def read_beats(path):
    with open(path) as handle:
        words = [line.split("//")[0].strip() for line in handle]
    words = [word for word in words if word]
    count = int(words[0], 16)
    beats = []
    for word in words[1:count + 1]:
        value = int(word, 16)
        beats.append(((value >> 73) & 1, (value >> 72) & 1, (value >> 64) & 0xFF, value & ((1 << 64) - 1)))
    if len(beats) != count:
        raise ValueError(f"{path}: {count} beats announced, {len(beats)} found")
    return beats


def write_words(path, words):
    with open(path, "w") as handle:
        handle.write(f"{len(words):x}\n")
        for tlast, tdata in words:
            handle.write(f"{(tlast << 64) | tdata:017x}\n")


def main(arguments):
    if len(arguments) != 2:
        sys.exit("usage: fwd_model.py NAME.in NAME.out")
    write_words(arguments[1], run_stream(read_beats(arguments[0])))


if __name__ == "__main__":
    main(sys.argv[1:])
