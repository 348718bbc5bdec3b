#!/usr/bin/env python3
"""Derive the ECO patch for skipping zero count loads from the routed base
netlist and a synthesized netlist of the patched RTL, and write it as Tcl
lists for the layout script."""

import argparse
import copy
import re
import sys

from gates import Netlist, Simulation, read_cells

ENGINES = 3
LEVELS = 8
CLOSE = 43
NEXT = 51
SKIP_CLOSE = 35
SKIP_NEXT = 27
LEVEL = 59
KIND = 62
COUNT_BITS = 27
CONTROL_ADDRESS = 0x0008

AND2 = "AND2x2_ASAP7_75t_SL"
OR2 = "OR2x2_ASAP7_75t_SL"
OR3 = "OR3x1_ASAP7_75t_SL"
AND3 = "AND3x1_ASAP7_75t_SL"
NOR3 = "NOR3x1_ASAP7_75t_SL"
NAND3 = "NAND3x1_ASAP7_75t_SL"
NAND3_STRONG = "NAND3x2_ASAP7_75t_SL"
NOR2 = "NOR2x1_ASAP7_75t_SL"
NOR2_STRONG = "NOR2x2_ASAP7_75t_SL"
NOR3_STRONG = "NOR3x2_ASAP7_75t_SL"
NAND2 = "NAND2x1_ASAP7_75t_SL"
NAND2_STRONG = "NAND2x2_ASAP7_75t_SL"
AND2_STRONG = "AND2x4_ASAP7_75t_SL"
INV = "INVx1_ASAP7_75t_SL"
AO21 = "AO21x1_ASAP7_75t_SL"
OA21 = "OA21x2_ASAP7_75t_SL"
SELECT = "AO22x1_ASAP7_75t_SL"
SELECT_STRONG = "AO22x2_ASAP7_75t_SL"
TIE_LOW = "TIELOx1_ASAP7_75t_SL"
SCAN_FLOP = "SDFHx1_ASAP7_75t_L"
COPIES = 6
SELECT_LOADS = 8


def fail(message):
    sys.exit(f"derive: {message}")


class Patch:
    def __init__(self, base):
        self.base = base
        self.instances = []
        self.flops = []
        self.moves = []
        self.count = 0

    def net(self):
        self.count += 1
        return f"eco_n{self.count}"

    def add(self, master, inputs, label, output_pin=None):
        cells = self.base.cells
        if master not in cells:
            fail(f"no cell {master}")
        outputs = [pin for pin, (direction, _) in cells[master]["pins"].items() if direction == "output"]
        pin = output_pin or outputs[0]
        net = self.net()
        name = f"eco_{label}_{self.count}"
        self.instances.append({"name": name, "master": master, "pins": dict(inputs, **{pin: net})})
        return net

    def move(self, inst, pin, net):
        self.moves.append({"inst": inst, "pin": pin, "net": net})

    def apply(self):
        netlist = copy.copy(self.base)
        netlist.insts = dict(self.base.insts)
        for move in self.moves:
            master, pins = netlist.insts[move["inst"]]
            pins = dict(pins)
            pins[move["pin"]] = move["net"]
            netlist.insts[move["inst"]] = (master, pins)
        for item in self.instances + self.flops:
            netlist.insts[item["name"]] = (item["master"], {k: v for k, v in item["pins"].items() if v})
        netlist.driver, netlist.loads = {}, {}
        for name, (master, pins) in netlist.insts.items():
            for pin, net in pins.items():
                if netlist.is_output(master, pin):
                    netlist.driver[net] = (name, pin)
                else:
                    netlist.loads.setdefault(net, []).append((name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                netlist.driver[port] = ("<port>", port)
            else:
                netlist.loads.setdefault(port, []).append(("<port>", port))
        for left, right in netlist.assigns:
            netlist.loads.setdefault(right, []).append(("<assign>", left))
        return netlist


def flop_output(netlist, name):
    pins = netlist.insts[name][1]
    return pins.get("QN") or pins.get("Q")


def register(netlist, prefix, pattern):
    found = [name for name in netlist.insts if name.startswith(prefix) and re.fullmatch(pattern, name[len(prefix):])]
    if len(found) != 1:
        fail(f"{len(found)} registers match {prefix}{pattern}")
    return found[0]


def skip_logic(patch, rd, skip_run_qn, engine):
    # The count field meets the word's other terms only at the last gate, so
    # that the skip comes four gates after the cache's read data. Every gate
    # of the tree has the stronger drive, and the last two stages come in
    # three and six copies, so that no copy drives more than four gates (in
    # attempt r09b-e5 a single word term drove eight and each skip copy up to
    # seven).
    label = f"e{engine}_skip"
    groups = [patch.add(NOR3_STRONG, {"A": rd[b], "B": rd[b + 1], "C": rd[b + 2]}, label)
              for b in range(0, COUNT_BITS, 3)]
    nonzero = [patch.add(NAND3_STRONG, {"A": groups[g], "B": groups[g + 1], "C": groups[g + 2]}, label)
               for g in range(0, 9, 3)]
    level_zero = patch.add(NOR3_STRONG, {"A": rd[LEVEL], "B": rd[LEVEL + 1], "C": rd[LEVEL + 2]}, label)
    armed = patch.add(NOR2_STRONG, {"A": rd[KIND + 1], "B": skip_run_qn}, label)
    not_count_load = patch.add(NAND2_STRONG, {"A": armed, "B": rd[KIND]}, label)
    words = [patch.add(NOR2_STRONG, {"A": level_zero, "B": not_count_load}, label) for _ in range(3)]
    zeros = [patch.add(NOR3_STRONG, {"A": nonzero[0], "B": nonzero[1], "C": nonzero[2]}, label) for _ in range(3)]
    skips, inverted = [], []
    for copy in range(COPIES):
        zero, word = zeros[copy % 3], words[copy % 3]
        skips.append(patch.add(AND2_STRONG, {"A": zero, "B": word}, label))
        inverted.append(patch.add(NAND2_STRONG, {"A": zero, "B": word}, label))
    level_nonzero = patch.add(INV, {"A": level_zero}, label)
    return skips, inverted, level_nonzero


def outer_levels(patch, rd, level_nonzero, engine):
    label = f"e{engine}_outer"
    l0, l1, l2 = rd[LEVEL], rd[LEVEL + 1], rd[LEVEL + 2]
    outer = [level_nonzero,
             patch.add(OR2, {"A": l1, "B": l2}, label),
             patch.add(AO21, {"A1": l1, "A2": l0, "B": l2}, label),
             l2,
             patch.add(OA21, {"A1": l0, "A2": l1, "B": l2}, label),
             patch.add(AND2, {"A": l1, "B": l2}, label),
             patch.add(AND3, {"A": l0, "B": l1, "C": l2}, label)]
    close = [patch.add(AND2, {"A": rd[SKIP_CLOSE + j], "B": outer[j]}, label) for j in range(LEVELS - 1)]
    close.append(patch.add(TIE_LOW, {}, label))
    return close


def loop_patch(patch, base, engine, skip_run_qn):
    """Selects between the word's own exit decision and the skip's. The
    close and next fields are traced forward until they meet signals from
    outside the exit logic; the nets met there are selected, and the logic
    in front of each select is copied with the skip's fields in place of the
    word's."""
    prefix = f"g_column[{engine}].u_engine.u_sequencer."
    cache = base.insts[prefix + "u_cache.u_macro"][1]
    rd = [cache[f"rd_out[{b}]"] for b in range(64)]
    skips, inverted, level_nonzero = skip_logic(patch, rd, skip_run_qn, engine)
    skip_close = outer_levels(patch, rd, level_nonzero, engine)

    substitute = {rd[CLOSE + j]: skip_close[j] for j in range(LEVELS)}
    substitute.update({rd[NEXT + b]: rd[SKIP_NEXT + b] for b in range(8)})

    # nets of the exit logic's own registers, which copies may read
    own = set()
    for j in range(LEVELS):
        own.add(flop_output(base, register(base, prefix, rf"u_loop_stack\.g_level\[{j}\]\.count_one_q\$.*")))
    for name in ("running", "stop", "copy_write"):
        own.add(flop_output(base, register(base, prefix, rf"{name}\$.*")))
    simulation = Simulation(base, width=1)
    small = set(own)
    for name in simulation.order:
        inputs = base.inputs(name).values()
        if all(net in small or net.startswith("1'b") for net in inputs):
            small.update(base.outputs(name).values())

    # forward cone of the fields, in order
    cone = set(substitute)
    gates = []
    for name in simulation.order:
        if any(net in cone for net in base.inputs(name).values()):
            gates.append(name)
            cone.update(base.outputs(name).values())

    # One pass in order, started again after each select: a gate that mixes
    # a field-derived net with anything else selects its field-derived inputs.
    selected = set()
    while True:
        raw = set(substitute) - selected
        fixed = set(selected)
        conflict = None
        for name in gates:
            inputs = list(base.inputs(name).values())
            raw_in = [n for n in inputs if n in raw]
            outputs = base.outputs(name).values()
            if not raw_in:
                if any(n in fixed for n in inputs):
                    fixed.update(outputs)
                continue
            if all(n in raw or n in small or n.startswith("1'b") for n in inputs):
                raw.update(n for n in outputs if n not in selected)
                fixed.update(n for n in outputs if n in selected)
                continue
            conflict = raw_in
            break
        if conflict is None:
            ends = [n for n in raw if any(i.startswith("<") or not base.combinational(i)
                                          for i, _ in base.loads.get(n, []))]
            if not ends:
                break
            conflict = ends
        selected.update(conflict)

    # a select whose driver no longer reads any unselected field-derived net
    # is dropped: the selects in front of it already carry the skip
    for name in gates:
        for net in base.outputs(name).values():
            if net in selected and net not in substitute \
                    and not any(n in raw for n in base.inputs(name).values()):
                selected.discard(net)

    copies = {}

    def copy_of(net, whole=False):
        if net in substitute:
            return substitute[net]
        if net in selected:
            whole = True
        if not whole and net not in raw:
            return net
        if net in copies:
            return copies[net]
        inst, pin = base.driver[net]
        inputs = {p: copy_of(n) for p, n in base.inputs(inst).items()}
        copies[net] = patch.add(base.insts[inst][0], inputs, f"e{engine}_copy", output_pin=pin)
        return copies[net]

    # one select for every eight loads of a selected net, of the stronger drive
    # for two or more: in attempt r09b-e5 a select that drove sixteen loads
    # took 89 ps on the loop, and in r09b-e6 one of the weaker drive took 58 ps
    # with three
    choice = 0
    for net in sorted(selected):
        loads = list(base.loads.get(net, []))
        other = copy_of(net, whole=True)
        for first in range(0, len(loads), SELECT_LOADS):
            share = loads[first:first + SELECT_LOADS]
            master = SELECT_STRONG if len(share) > 1 else SELECT
            out = patch.add(master, {"A1": skips[choice], "A2": other, "B1": inverted[choice], "B2": net},
                            f"e{engine}_select")
            choice = (choice + 1) % COPIES
            for inst, pin in share:
                if inst.startswith("<"):
                    fail(f"selected net {net} reaches a port")
                patch.move(inst, pin, out)
    return rd, skips, inverted, selected, len(copies)


def roots(netlist, value, mask, target):
    """Nets that carry target or its inverse, nearest to the sources."""
    found = {net: False for net, v in value.items() if v == target}
    found.update({net: True for net, v in value.items() if v == target ^ mask})
    out = []
    for net, inverse in found.items():
        driver = netlist.driver.get(net)
        if not driver or driver[0].startswith("<"):
            continue
        if not any(n in found for n in netlist.inputs(driver[0]).values()):
            out.append((net, inverse))
    return sorted(out)


def engines_reached(netlist, net, depth=12):
    """The engines whose named cells (registers, clock gates, SRAMs) a net
    reaches through unnamed gates: a signature alone can match a net of
    another engine whose function the random states do not tell apart
    (on run r09b engine 1's block queue clock enable matched engine 2's
    count write of a level)."""
    seen, frontier, engines = {net}, [net], set()
    for _ in range(depth):
        following = []
        for each in frontier:
            for inst, _pin in netlist.loads.get(each, []):
                if inst.startswith("<"):
                    continue
                if "." in inst:
                    match = re.match(r"g_column\[(\d+)\]\.", inst)
                    engines.add(int(match.group(1)) if match else None)
                    continue
                for out in netlist.outputs(inst).values():
                    if out not in seen:
                        seen.add(out)
                        following.append(out)
        frontier = following
    return engines


def count_load_patch(patch, base, value, mask, engine, skips, inverted):
    """A skipped word loads no level, so the count load is gated with the
    skip. The skip needs a level above 0, which leaves level 0's load as
    it was."""
    # Gate the count load itself and not each level's count write. Repair
    # can fold a level's decode into a complex gate, as in the OA21 that
    # forms level 1's load enable on run r09, and then no net carries that
    # level's count write.
    prefix = f"g_column[{engine}].u_engine.u_sequencer."
    cache = base.insts[prefix + "u_cache.u_macro"][1]
    rd = [value[cache[f"rd_out[{b}]"]] for b in range(64)]
    state = {name: mask ^ value[flop_output(base, register(base, prefix, rf"{name}\$.*"))]
             for name in ("running", "stop")}
    execute = state["running"] & ~state["stop"] & mask
    target = execute & ~rd[KIND + 1] & rd[KIND] & mask
    ones = bin(target).count("1")
    if ones < 8:
        fail(f"engine {engine}: the count load is true in only {ones} of {mask.bit_length()} "
             f"drawn states; draw more (--width)")
    found = [(net, inverse) for net, inverse in roots(base, value, mask, target)
             if engines_reached(base, net) == {engine}]
    if not found:
        fail(f"engine {engine}: no net carries the count load")
    for index, (net, inverse) in enumerate(found):
        loads = list(base.loads.get(net, []))
        if inverse:
            out = patch.add(OR2, {"A": net, "B": skips[index % COPIES]}, f"e{engine}_load")
        else:
            out = patch.add(AND2, {"A": net, "B": inverted[index % COPIES]}, f"e{engine}_load")
        for inst, pin in loads:
            patch.move(inst, pin, out)
    return len(found)


def clock_enables(netlist, simulation, mask, flop):
    """Enables of the clock gates between a flop and its clock port."""
    net = netlist.insts[flop][1].get("CLK")
    enable, gates = mask, []
    while net:
        driver = netlist.driver.get(net)
        if not driver or driver[0].startswith("<"):
            break
        master, pins = netlist.insts[driver[0]]
        if master.startswith("ICG"):
            enable &= simulation.get(pins["ENA"])
            gates.append(driver[0])
            net = pins.get("CLK")
        else:
            ins = netlist.inputs(driver[0])
            net = ins.get("A") or ins.get("CLK")
    return enable, gates


def next_states(netlist, simulation, mask):
    out = {}
    for name, (master, pins) in netlist.insts.items():
        info = netlist.cells.get(master)
        if not info or not info["sequential"] or master.startswith("ICG"):
            continue
        enable, gates = clock_enables(netlist, simulation, mask, name)
        state_net = pins.get("QN") or pins.get("Q")
        state = simulation.get(state_net)
        if "QN" in pins:
            state ^= mask
        data = simulation.get(pins["D"]) if "D" in pins else 0
        out[name] = ((enable & data) | (~enable & state & mask), gates)
    return out


def macro_pins(netlist, simulation):
    out = {}
    for name, (master, pins) in netlist.insts.items():
        if master.startswith("fakeram"):
            for pin, net in pins.items():
                if not netlist.is_output(master, pin) and pin != "clk":
                    out[name + "/" + pin] = simulation.get(net)
    return out


class Support:
    """Registers, ports and macro pins behind each net, by name."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        stack, order = [net], []
        while stack:
            current = stack.pop()
            if current in self.memo:
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or driver[0].startswith("<") or not self.netlist.combinational(driver[0]):
                source = None if driver is None else driver[1] if driver[0] == "<port>" else driver[0]
                self.memo[current] = frozenset() if source is None else frozenset([source])
                continue
            inputs = [n for n in self.netlist.inputs(driver[0]).values() if not n.startswith("1'b")]
            missing = [n for n in inputs if n not in self.memo]
            if missing:
                stack.append(current)
                stack.extend(missing)
                continue
            self.memo[current] = frozenset().union(*(self.memo[n] for n in inputs))
        return self.memo[net]


def draw_states(base, reference, width, seed):
    """Random register states, with the rare cases that the ECO turns on
    forced in part of the columns: zero count fields with a count-load kind
    in the cache words, the CONTROL address in the register interface, and
    in another part the addresses of the other registers."""
    states = {"<port>scan_en": 0}
    for netlist in (base, reference):
        Simulation(netlist, width=width, seed=seed, states=states).run()
    mask = (1 << width) - 1
    quarter = width // 4
    zero_count = (1 << quarter) - 1
    count_load = (1 << (quarter // 2)) - 1
    control = zero_count << quarter
    registers = zero_count << (2 * quarter)
    for key in list(states):
        match = re.match(r".*u_sequencer\.u_cache\.u_macro/rd_out\[(\d+)\]$", key)
        if match:
            bit = int(match.group(1))
            if bit < COUNT_BITS:
                states[key] &= mask ^ zero_count
            elif bit == KIND:
                states[key] |= count_load
            elif bit == KIND + 1:
                states[key] &= mask ^ count_load
        match = re.match(r"u_csr\.address\[(\d+)\]\$.*/state$", key)
        if match:
            bit = int(match.group(1))
            if (CONTROL_ADDRESS >> bit) & 1:
                states[key] |= control
            else:
                states[key] &= mask ^ control
            if bit < 2 or bit > 5:
                states[key] &= mask ^ registers
    return states


def compare(base, reference, states, width):
    b = Simulation(base, width=width, states=states)
    r = Simulation(reference, width=width, states=states)
    vb, vr = b.run(), r.run()
    mask = b.mask
    nb, nr = next_states(base, b, mask), next_states(reference, r, mask)
    flops = [name for name in nr if name in nb and nb[name][0] != nr[name][0]]
    missing = [name for name in nr if name not in nb]
    mb, mr = macro_pins(base, b), macro_pins(reference, r)
    pins = [key for key in mr if key in mb and mb[key] != mr[key]]
    return flops, missing, pins, (b, r, vb, vr, nb, nr)


def braced(items):
    return " ".join("{" + str(item) + "}" for item in items)


def write_patch(path, patch):
    """The patch as Tcl lists, for the layout script."""
    with open(path, "w") as handle:
        handle.write("# generated by eco/layout/derive.py\n")
        handle.write("set patch_instances {\n")
        for item in patch.instances:
            pins = braced(value for pair in sorted(item["pins"].items()) for value in pair)
            handle.write(f"  {{{braced([item['name'], item['master']])} {{{pins}}}}}\n")
        handle.write("}\nset patch_flops {\n")
        for item in patch.flops:
            pins = braced(value for pair in sorted(item["pins"].items()) for value in pair)
            handle.write(f"  {{{braced([item['name'], item['master'], item['clock_gate']])} {{{pins}}}}}\n")
        handle.write("}\nset patch_moves {\n")
        for move in patch.moves:
            handle.write(f"  {{{braced([move['inst'], move['pin'], move['net']])}}}\n")
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="netlist of the base layout")
    parser.add_argument("reference", help="synthesized netlist of the patched RTL")
    parser.add_argument("patch", help="patch to write, as Tcl")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--width", type=int, default=4096)
    args = parser.parse_args()

    cells = read_cells(args.platform)
    base = Netlist(args.base, cells)
    reference = Netlist(args.reference, cells)
    new_flops = sorted(set(n for n in reference.insts if cells.get(reference.insts[n][0], {}).get("sequential")
                           and not reference.insts[n][0].startswith("ICG")) - set(base.insts))
    print(f"derive: base {len(base.insts)} instances, reference {len(reference.insts)}, "
          f"new registers {len(new_flops)}")
    states = draw_states(base, reference, args.width, 1)

    patch = Patch(base)
    scan_en = base.insts[next(n for n, (m, p) in base.insts.items() if m.startswith("SDF"))][1]["SE"]
    flop_nets = {}
    for name in new_flops:
        qn = patch.net()
        flop_nets[name] = qn
        patch.flops.append({"name": name, "master": SCAN_FLOP,
                            "pins": {"QN": qn, "D": None, "CLK": None, "SE": scan_en, "SI": None}})

    value = Simulation(base, width=args.width, states=states).run()
    mask = (1 << args.width) - 1
    for engine in range(ENGINES):
        skip_run = next(n for n in new_flops if n.startswith(f"g_column[{engine}].") and ".skip_run" in n)
        rd, skips, inverted, selected, copied = loop_patch(patch, base, engine, flop_nets[skip_run])
        gated = count_load_patch(patch, base, value, mask, engine, skips, inverted)
        print(f"derive: engine {engine}: {len(selected)} selects, {copied} copied gates, {gated} count loads gated")

    # the new registers' inputs and any other end that still differs, from
    # the reference's own gates wherever the patched base has no such net
    patched = patch.apply()
    flops, missing, pins, sims = compare(patched, reference, states, args.width)
    b, r, vb, vr, nb, nr = sims
    print(f"derive: {len(flops)} registers and {len(pins)} macro pins left to take from the reference")
    for name in flops[:40]:
        print("  left:", name)
    for key in pins[:20]:
        print("  left:", key)
    # Fail on a left register of an engine, because the derivation above
    # covers the engines and a copy of the reference's gates would only hide
    # a missed net (on run r09 such copies matched two draws and not a third).
    stray = [name for name in flops if name not in flop_nets and name.startswith("g_column[")]
    if stray:
        fail(f"{len(stray)} engine registers differ after the patch: {stray[:4]}")

    # nets are matched on two draws of states at once
    states_2 = draw_states(patched, reference, args.width, 2)
    b_2, r_2 = Simulation(patched, width=args.width, states=states_2), Simulation(reference, width=args.width,
                                                                                 states=states_2)
    b_2.run()
    r_2.run()
    wide = args.width
    mask_2 = (1 << (2 * wide)) - 1
    by_value = {}
    for net, driver in patched.driver.items():
        if net.startswith("1'b"):
            continue
        v = b.get(net) | (b_2.get(net) << wide)
        rank = (patched.insts[driver[0]][0].startswith("HB") if driver[0] in patched.insts else False,
                len(patched.loads.get(net, [])))
        for key, inverse in ((v, False), (v ^ mask_2, True)):
            by_value.setdefault(key, []).append((rank, net, inverse))
    support_base, support_reference = Support(patched), Support(reference)
    built = {}

    def rebuild(net):
        if net in built:
            return built[net]
        if net == "1'b0" or net == "1'b1":
            return net
        # a base net stands in for a reference net only with the same
        # function on both draws and the same registers and ports behind it
        v = r.get(net) | (r_2.get(net) << wide)
        for _, found, inverse in sorted(by_value.get(v, [])):
            if support_base.of(found) == support_reference.of(net):
                built[net] = patch.add(INV, {"A": found}, "ref") if inverse else found
                return built[net]
        inst, pin = reference.driver[net]
        if inst in flop_nets:
            built[net] = flop_nets[inst]
            return built[net]
        if not reference.combinational(inst):
            fail(f"reference net {net} comes from {inst}, which the base lacks")
        inputs = {p: rebuild(n) for p, n in reference.inputs(inst).items()}
        built[net] = patch.add(reference.insts[inst][0], inputs, "ref", output_pin=pin)
        return built[net]

    gates = {}
    for item in patch.flops:
        name = item["name"]
        ref_pins = reference.insts[name][1]
        item["pins"]["D"] = rebuild(ref_pins["D"])
        enable, ref_gates = clock_enables(reference, r, mask, name)
        inner = ref_gates[0] if ref_gates else None
        match = None
        if inner:
            target = r.get(reference.insts[inner][1]["ENA"])
            if inner in patched.insts and b.get(patched.insts[inner][1]["ENA"]) == target:
                match = inner
            else:
                for gate, (master, pins) in patched.insts.items():
                    if master.startswith("ICG") and "ENA" in pins and b.get(pins["ENA"]) == target:
                        match = gate
                        break
        if not match:
            fail(f"no clock gate of the base has the enable of {name}")
        item["clock_gate"] = match
        item["pins"]["CLK"] = patched.insts[match][1]["GCLK"]
        gates[name] = match
    for name in flops:
        if name in flop_nets:
            continue
        enable_b, gates_b = clock_enables(patched, b, mask, name)
        enable_r, gates_r = clock_enables(reference, r, mask, name)
        if enable_b != enable_r:
            fail(f"{name}: clock enable differs from the reference")
        d = patched.insts[name][1]["D"]
        patch.move(name, "D", rebuild(reference.insts[name][1]["D"]))
    if pins:
        fail(f"macro pins still differ: {pins[:4]}")

    patched = patch.apply()
    flops, missing, pins, _ = compare(patched, reference, states, args.width)
    if flops or missing or pins:
        fail(f"the patched base still differs: {len(flops)} registers, {len(missing)} missing, {len(pins)} pins; "
             f"{(flops + missing + pins)[:6]}")
    check_states = draw_states(patched, reference, args.width, 3)
    flops, missing, pins, _ = compare(patched, reference, check_states, args.width)
    print(f"derive: third draw of states: {len(flops)} registers and {len(pins)} macro pins differ")
    if flops or missing or pins:
        fail(f"the third draw differs: {(flops + missing + pins)[:8]}")

    masters = {}
    for item in patch.instances:
        masters[item["master"]] = masters.get(item["master"], 0) + 1
    print(f"derive: {len(patch.instances)} gates and {len(patch.flops)} registers added, "
          f"{len(patch.moves)} pins moved")
    for name in sorted(gates):
        print(f"derive: {name} behind {gates[name]}")
    write_patch(args.patch, patch)


if __name__ == "__main__":
    main()
