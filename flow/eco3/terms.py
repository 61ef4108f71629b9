"""Proves, on release 1.6's netlist with ECO 3's patch applied to it, that every register that the patch reaches takes
revision 1.3's next state (specification, ECO 3). While the APB side waits on a crossing (apb_state not idle) and
s_apb_psel or s_apb_penable is low, apb_state and request go to 0; in the wait for the acknowledge (apb_state[1]
set) the acknowledge counts only with both high; everything else keeps release 1.6's next state, and an ID read out
of reset sets s_apb_prdata[0]. Each cone is evaluated over every combination of its leaves, flip-flop outputs and
ports, with the cells' functions from the kit's Liberty.

usage: python3 flow/eco3/terms.py NETLIST [PATCH]    exit 1 on any claim that does not hold or any net that is not found
"""
import copy
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco2"))
from terms import Cone, Netlist  # noqa: E402

REGISTER_CELLS = ("SDF", "DFF")


def patched(netlist, path):
    """a copy of the netlist with the patch's pins moved, each checked against its old net"""
    result = copy.copy(netlist)
    result.instances = {name: (cell, dict(pins)) for name, (cell, pins) in netlist.instances.items()}
    touched = set()
    with open(path) as file:
        for line in file:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            if len(fields) != 4:
                raise KeyError(f"{path}: unreadable line '{line.strip()}'")
            name, pin, old, new = fields
            if name not in result.instances:
                raise KeyError(f"no instance {name}")
            pins = result.instances[name][1]
            found = pins.get(pin, "-")
            if found != old:
                raise KeyError(f"{name}/{pin} is on {found}, and the patch expects {old}")
            if new == "-":
                del pins[pin]
            else:
                pins[pin] = new
            touched |= {net for net in (old, new) if net != "-" and not net.startswith("spare_net_")}
    result.driver = {}
    for name, (cell, pins) in result.instances.items():
        for pin, net in pins.items():
            if result.functions.get(cell, {}).get(pin, (None,))[0] == "output":
                result.driver[net] = (name, pin)
    return result, touched


def reached_registers(netlist, nets):
    """the registers whose next state reads any of the nets, through combinational cells"""
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if netlist.functions.get(cell, {}).get(pin, (None,))[0] == "input":
                loads.setdefault(net, []).append((name, cell, pin))
    found, seen, todo = set(), set(), list(nets)
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, cell, pin in loads.get(net, []):
            if cell.startswith(REGISTER_CELLS):
                if pin == "D":
                    found.add(name)
                continue
            outputs = [other for other_pin, other in netlist.instances[name][1].items()
                       if netlist.functions.get(cell, {}).get(other_pin, (None,))[0] == "output"]
            todo.extend(outputs)
    return sorted(found)


def main():
    base = Netlist(sys.argv[1])
    new, touched = patched(base, sys.argv[2] if len(sys.argv) > 2 else "flow/eco3/patch.txt")
    failures = []

    def claim(text, holds):
        print(("holds: " if holds else "FAILS: ") + text)
        if not holds:
            failures.append(text)

    def qn(register):
        return base.instances[register][1]["QN"]

    ack = "u_apb._336_"
    psel = "s_apb_psel"
    penable = "s_apb_penable"
    state = [qn(f"u_apb.apb_state[{bit}]") for bit in range(2)]
    pready = qn("u_apb.s_apb_pready$_SDFF_PP0_")
    reset_sync = qn("u_apb_reset_sync.stage2_q")
    address = [f"s_apb_paddr[{bit}]" for bit in range(2, 12)]
    decode = [psel, penable, "s_apb_pwrite", pready, reset_sync, qn("u_apb.u_ack_sync.stage2_q")] + state + address

    # the tapped acknowledge
    cone = Cone(base, [ack])
    claim(f"{ack} is ack_pclk, the output of u_apb.u_ack_sync.stage2_q", cone.net(ack) == cone.q("u_apb.u_ack_sync.stage2_q"))

    # every register whose next state reads a net that the patch touched
    reached = reached_registers(new, touched)
    print(f"registers reached by the patch: {', '.join(reached)}")
    claim("the patch reaches the APB side's completion (s_apb_pready, request, apb_state[1])",
          {"u_apb.s_apb_pready$_SDFF_PP0_", "u_apb.apb_state[1]"} <= set(reached)
          and any(name.startswith("u_apb.request") for name in reached))

    changed = 0
    for name in reached:
        before = base.instances[name][1]["D"]
        after = new.instances[name][1]["D"]
        leaves = base.leaves(before) | new.leaves(after) | set(decode) | {ack}
        leaves.discard(ack)
        cone = Cone(base, [before], extra=sorted(leaves))
        values = cone.values
        waiting = cone.mask & ~values[state[1]]
        old = cone.net(before)
        completion = cone.q("u_apb.u_ack_sync.stage2_q") & values[psel] & values[penable]
        substituted = base.value(before, {**values, ack: completion}, {})
        intended = (waiting & substituted) | (cone.inverse(waiting) & old)
        if name.startswith(("u_apb.apb_state[", "u_apb.request$", "u_apb.request ")) or name == "u_apb.request":
            busy = cone.q("u_apb.apb_state[0]") | cone.q("u_apb.apb_state[1]")
            abandoned = busy & cone.inverse(values[psel] & values[penable])
            intended &= cone.inverse(abandoned)
        if name.startswith("u_apb.s_apb_prdata[0]"):
            idle = cone.inverse(cone.q("u_apb.apb_state[0]") | cone.q("u_apb.apb_state[1]"))
            setup = values[psel] & cone.inverse(cone.q("u_apb.s_apb_pready$_SDFF_PP0_")) & idle
            address_zero = cone.mask
            for net in address:
                address_zero &= cone.inverse(values[net])
            read_id = setup & cone.inverse(values["s_apb_pwrite"]) & address_zero & cone.q("u_apb_reset_sync.stage2_q")
            claim("release 1.6's s_apb_prdata[0] next state is 0 at an ID read out of reset", old & read_id == 0)
            intended = read_id | (cone.inverse(read_id) & intended)
        result = new.value(after, values, {})
        changed += result != old
        claim(f"{name} takes revision 1.3's next state", result == intended)
    claim("the patch changes some next state", changed > 0)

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
