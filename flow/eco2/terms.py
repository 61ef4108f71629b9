"""Proves, on release 1.5's netlist, the functions of the nets that ECO 2 taps and the patched next states of the
registers that revision 1.2 changes (specification, ECO 2). Each cone is evaluated over every combination of its
leaves, flip-flop outputs and ports, with the cells' functions from the kit's Liberty.

usage: python3 flow/eco2/terms.py NETLIST    exit 1 on any claim that does not hold or any net that is not found
"""
import glob
import gzip
import os
import re
import sys

LIBRARY = os.environ["FLOW_HOME"] + "/platforms/asap7/lib/NLDM"


def liberty_functions():
    functions = {}
    for path in sorted(glob.glob(LIBRARY + "/asap7sc7p5t_*_TT_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 3000]
                head = head[:head.find("timing")] if "timing" in head else head
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", head)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            functions[match.group(1)] = pins
    return functions


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1 & ", expression)


class Netlist:
    def __init__(self, path):
        self.functions = liberty_functions()
        with open(path) as file:
            text = file.read()
        self.instances = {}
        self.driver = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
            cell, name, connections = match.groups()
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net.strip().lstrip("\\") for pin, net in
                    re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]\.\$]+)\s*\)", connections)}
            self.instances[name.lstrip("\\")] = (cell, pins)
            for pin, net in pins.items():
                if self.functions.get(cell, {}).get(pin, (None,))[0] == "output":
                    self.driver[net] = (name.lstrip("\\"), pin)

    def combinational(self, net):
        if net not in self.driver:
            return False
        name, pin = self.driver[net]
        cell = self.instances[name][0]
        return not cell.startswith(("SDF", "DFF", "ICG", "DHL", "DLL")) and self.functions[cell][pin][1] is not None

    def inputs(self, net):
        cell, pins = self.instances[self.driver[net][0]]
        return [(pin, other) for pin, other in pins.items() if self.functions[cell].get(pin, (None,))[0] == "input"]

    def leaves(self, net, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return set()
        seen.add(net)
        if not self.combinational(net):
            return {net}
        found = set()
        for _, other in self.inputs(net):
            found |= self.leaves(other, seen)
        return found

    def value(self, net, values, cache):
        if net in values:
            return values[net]
        if net not in cache:
            name, pin = self.driver[net]
            cell = self.instances[name][0]
            pins = {pin_name: self.value(other, values, cache) for pin_name, other in self.inputs(net)}
            cache[net] = eval(python_expression(self.functions[cell][pin][1]), {}, pins) & values["mask"]
        return cache[net]


class Cone:
    """truth tables, as integers, over every combination of the leaves of some nets"""

    def __init__(self, netlist, nets, extra=()):
        self.netlist = netlist
        for net in nets:
            if net not in netlist.driver:
                raise KeyError(f"no driver of {net}")
        leaves = sorted(set().union(*(netlist.leaves(net) for net in nets)) | set(extra))
        if len(leaves) > 24:
            raise KeyError(f"{len(leaves)} leaves under {', '.join(nets)}, more than the tables hold")
        size = 1 << len(leaves)
        self.mask = (1 << size) - 1
        self.values = {"mask": self.mask}
        for index, leaf in enumerate(leaves):
            block = 1 << index
            pattern, width = ((1 << block) - 1) << block, 2 * block
            while width < size:
                pattern |= pattern << width
                width *= 2
            self.values[leaf] = pattern
        self.cache = {}
        print(f"cone of {len(nets)} nets: {len(leaves)} leaves")

    def net(self, name):
        return self.netlist.value(name, self.values, self.cache)

    def q(self, register):
        """the stored value of a flip-flop, which drives its QN"""
        cell, pins = self.netlist.instances[register]
        return self.mask & ~self.values[pins["QN"]]

    def inverse(self, value):
        return self.mask & ~value


def main():
    netlist = Netlist(sys.argv[1])
    failures = []

    def claim(text, holds):
        print(("holds: " if holds else "FAILS: ") + text)
        if not holds:
            failures.append(text)

    # ID bits 0 and 1, on pclk
    cone = Cone(netlist, ["u_apb._1811_", "u_apb._1809_"])
    reset = cone.q("u_apb_reset_sync.stage2_q") ^ cone.mask
    idle = cone.inverse(cone.q("u_apb.apb_state[0]") | cone.q("u_apb.apb_state[1]"))
    setup = cone.net("s_apb_psel") & cone.inverse(cone.q("u_apb.s_apb_pready$_SDFF_PP0_")) & idle
    address_zero = cone.mask
    for bit in range(2, 12):
        address_zero &= cone.inverse(cone.net(f"s_apb_paddr[{bit}]"))
    strobe = setup & cone.inverse(cone.net("s_apb_pwrite")) & address_zero
    claim("u_apb._1728_ is the complement of the APB setup decode", cone.net("u_apb._1728_") == cone.inverse(setup))
    claim("_3_ is the APB reset", cone.net("_3_") == reset)
    read_high = cone.inverse(cone.net("u_apb._1728_") | cone.net("u_apb._1732_") | cone.net("u_apb._1695_"))
    strobe_n = cone.inverse(read_high & cone.net("u_apb._1697_") & cone.net("u_apb._1719_"))
    claim("NAND3(NOR3(_1728_, _1732_, _1695_), _1697_, _1719_) is the complement of the ID read strobe",
          strobe_n == cone.inverse(strobe))
    old_0, old_1 = cone.net("u_apb._1811_"), cone.net("u_apb._1809_")
    claim("release 1.5's s_apb_prdata[0] next state is 1 at an ID read out of reset", strobe & ~reset & ~old_0 == 0)
    claim("release 1.5's s_apb_prdata[1] next state is 0 at an ID read", strobe & old_1 == 0)
    new_0 = old_0 & strobe_n
    new_1 = old_1 | cone.inverse(strobe_n | cone.net("_3_"))
    claim("the patched s_apb_prdata[0] next state is 0 at an ID read and unchanged elsewhere",
          new_0 & strobe == 0 and (new_0 ^ old_0) & ~strobe == 0)
    claim("the patched s_apb_prdata[1] next state is 1 at an ID read out of reset and unchanged elsewhere",
          strobe & ~reset & ~new_1 & cone.mask == 0 and (new_1 ^ old_1) & ~(strobe & ~reset) == 0)

    # STATUS bit 4, on core_clk
    cone = Cone(netlist, ["u_apb._1338_", "u_apb._1870_"])
    select = [cone.q(f"u_apb.request_select[{bit}]") for bit in range(3)]
    status = cone.inverse(select[0] | select[1] | select[2])
    claim("u_apb._2372_, _2371_ and _2370_ are the complements of request_select[0], [1] and [2]",
          [cone.net(name) for name in ("u_apb._2372_", "u_apb._2371_", "u_apb._2370_")] == [cone.inverse(s) for s in select])
    claim("u_apb._1338_, the counters' bit 4 by request_select, is 0 when STATUS is selected",
          cone.net("u_apb._1338_") & status == 0)
    capture = cone.net("net4472")
    hold = cone.q("u_apb.snapshot[4]")
    next_state = cone.net("u_apb._1870_")
    claim("u_apb.snapshot[4] takes u_apb._1338_ at a capture and holds otherwise",
          next_state == (capture & cone.net("u_apb._1338_")) | (cone.inverse(capture) & hold))

    # profile_good's taps, on core_clk
    cone = Cone(netlist, ["load_busy", "ev_profile_error", "net5221"])
    claim("load_busy is u_unpack.load_busy", cone.net("load_busy") == cone.q("u_unpack.load_busy$_SDFFE_PP0P_"))
    claim("ev_profile_error is u_unpack.ev_profile_error",
          cone.net("ev_profile_error") == cone.q("u_unpack.ev_profile_error$_SDFF_PP0_"))
    claim("net5221 is the core reset", cone.net("net5221") == cone.inverse(cone.q("u_core_reset_sync.stage2_q")))

    # load_start: the RTL's next state of load_busy is (load_start | load_busy) & ~finish & ~reset, and release 1.5
    # forms it in one OA21. Its whole cone is too wide to tabulate, so the claim is structural.
    cone = Cone(netlist, ["net3901", "u_seq._3468_"])
    claim("net3901 is a buffered copy of u_seq._3468_", cone.net("net3901") == cone.net("u_seq._3468_"))
    busy_next = netlist.instances["u_unpack.load_busy$_SDFFE_PP0P_"][1]["D"]
    cell, pins = netlist.instances[netlist.driver[busy_next][0]]
    claim("u_unpack.load_busy's next state is OA21(net3901, load_busy, finish and reset)",
          cell.startswith("OA21x") and pins["A1"] == "net3901" and pins["A2"] == "load_busy")

    if failures:
        print(f"terms: FAIL, {len(failures)} claims do not hold")
        sys.exit(1)
    print("terms: PASS")


if __name__ == "__main__":
    try:
        main()
    except KeyError as error:
        print(f"terms: FAIL, {error}")
        sys.exit(1)
