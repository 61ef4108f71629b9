import re
import sys


def fail(message):
    sys.exit(f"scan_shift: FAIL: {message}")


def read_directions(models):
    outputs = {}
    module = None
    for line in open(models):
        found = re.match(r"\s*module\s+(\w+)", line)
        if found:
            module = found.group(1)
            outputs[module] = set()
        found = re.match(r"\s*output\s+(?:\[[^]]*\]\s*)?(\w+)", line)
        if found and module:
            outputs[module].add(found.group(1))
    return outputs


def cone(netlist, models, pruned):
    outputs = read_directions(models)
    text = open(netlist).read()
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        fail(f"{netlist} is not one flat module")
    start = text.find(";", text.find("module ")) + 1
    stop = text.rfind("endmodule")
    if start <= 0 or stop < 0:
        fail(f"{netlist} has no module")
    statements = text[start:stop].split(";")

    # drivers of each net
    driver = {}
    for index, statement in enumerate(statements):
        words = statement.split()
        if not words or words[0] in ("input", "output", "wire", "inout"):
            continue
        if words[0] == "assign":
            found = re.match(r"\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", statement, re.S)
            if not found:
                fail(f"unparsed statement: {statement.strip()[:80]}")
            driver[found.group(1)] = (index, [found.group(2)])
            continue
        cell = words[0]
        pins = re.findall(r"\.(\w+)\(\s*(.*?)\s*\)", statement)
        if not pins:
            continue
        if cell.startswith("ICG"):
            cell_outputs = {"GCLK"}
        elif cell.startswith("fake"):
            cell_outputs = {"rd_out"}
        elif cell in outputs:
            cell_outputs = outputs[cell]
        else:
            fail(f"no model for cell {cell}")

        # with scan_en at 1 neither a flip-flop's D nor a clock gate's ENA is read
        skipped = {"D"} if cell.startswith("SDFH") else {"ENA"} if cell.startswith("ICG") else set()
        inputs = [net for pin, net in pins if pin not in cell_outputs and pin not in skipped]
        for pin, net in pins:
            if pin in cell_outputs:
                driver[net] = (index, inputs)

    # Verilog keeps nets and instances in one name space, and simulators reject a clash
    nets = set()
    names = set()
    for statement in statements:
        words = statement.split()
        if words and words[0] in ("input", "output", "wire", "inout"):
            nets.add(words[-1])
        elif len(words) > 1 and words[0] != "assign":
            names.add(words[1])
    clashes = sorted(nets & names)
    if clashes:
        fail(f"{netlist}: instances named like a net: {' '.join(clashes[:5])}")

    # input cone of scan_out
    pending = [net for net in driver if re.match(r"scan_out(\[\d+\])?$", net)]
    if len(pending) != 8:
        fail(f"{netlist}: {len(pending)} driven scan_out bits, expected 8")
    kept = set()
    seen = set(pending)
    while pending:
        net = pending.pop()
        if net not in driver:
            continue
        index, inputs = driver[net]
        kept.add(index)
        for source in inputs:
            if source not in seen:
                seen.add(source)
                pending.append(source)

    with open(pruned, "w") as output:
        output.write(text[:start])
        for index, statement in enumerate(statements[:-1]):
            words = statement.split()
            if index in kept or (words and words[0] in ("input", "output", "wire", "inout")):
                output.write(statement + ";")
        output.write("\nendmodule\n")
    flops = sum(1 for index in kept if statements[index].split()[0].startswith("SDFH"))
    print(f"scan_shift: {len(kept)} cells kept in the cone of scan_out, {flops} scan flip-flops")
    return flops


def check(log, flops):
    rows = [line.split() for line in open(log)]
    if not rows or any(len(row) != 2 or len(row[0]) != 8 or len(row[1]) != 8 for row in rows):
        fail(f"{log} is empty or unreadable")
    window = 256
    total = 0
    errors = []
    for chain in range(8):
        sent = "".join(row[0][7 - chain] for row in rows)
        seen = "".join(row[1][7 - chain] for row in rows)
        inverted = sent.translate(str.maketrans("01", "10"))

        # a chain of n flip-flops returns bit t at cycle t + n
        match = None
        for length in range(len(rows) - window + 1):
            for parity, expected in ((0, sent), (1, inverted)):
                if seen[length:] == expected[: len(rows) - length]:
                    match = (length, parity)
                    break
            if match:
                break
        if match is None:
            unknown = sum(bit not in "01" for bit in seen[-window:])
            errors.append(f"chain {chain} delivers no shifted pattern ({unknown} of the last {window} bits unknown)")
            continue
        length, parity = match
        total += length
        note = "" if parity == length % 2 else ", parity differs from the flip-flop count"
        print(f"scan_shift: chain {chain}: {length} flip-flops, {'inverting' if parity else 'non-inverting'}{note}")
    if not errors and total != flops:
        errors.append(f"chains hold {total} flip-flops, the netlist has {flops} scan flip-flops")
    for error in errors:
        print(f"scan_shift: {error}")
    if errors:
        fail(f"{len(errors)} chain errors")
    print(f"scan_shift: {len(rows)} shift cycles, {total} flip-flops on 8 chains")


if __name__ == "__main__":
    if sys.argv[1] == "cone":
        cone(*sys.argv[2:5])
    elif sys.argv[1] == "check":
        check(sys.argv[2], int(sys.argv[3]))
    else:
        fail(f"unknown command {sys.argv[1]}")
