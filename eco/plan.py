"""Functional patch of the routed slice top"""

import argparse
import sys

from netlist import ASSIGN, Evaluator, Netlist, Patterns, kit_liberty, odb_name, read_liberty

ROUTER = "u_router_stage2."
PORTS = 8
CLUSTERS = 4
ENTRY_W = 29
ROUTE_LO = 4
HEAD_BIT = 28
COUNTER = ROUTER + "refusal_count_q"
SCAN_PINS = ("SI", "SE")


def register_key(name):
    return name.split("$")[0]


class Design:
    """A netlist with its evaluator and register lookup"""

    def __init__(self, path, cells, patterns):
        self.netlist = Netlist(path, "pea_slice")
        self.cells = cells
        self.registers = {}
        for name, (cell, pins) in self.netlist.instances.items():
            if self.is_register(cell):
                self.registers[register_key(name)] = name
        self.evaluator = Evaluator(self.netlist, cells, patterns, self.leaf_key)
        self.mask = patterns.mask

    def is_register(self, cell):
        info = self.cells.get(cell)
        return bool(info and info["sequential"] and "QN" in info["pins"] and "D" in info["pins"])

    def leaf_key(self, name, cell, pin):
        if self.is_register(cell):
            return ("register", register_key(name), pin)
        return ("pin", name, pin)

    def evaluate(self):
        self.evaluator.rebuild()
        self.value = self.evaluator.evaluate()
        self.signature = {}
        for net, value in self.value.items():
            self.signature.setdefault(value, []).append(net)

    def register(self, key):
        name = self.registers.get(key)
        if name is None:
            return 0
        return ~self.value[self.netlist.instances[name][1]["QN"]] & self.mask

    def nets_of(self, value):
        return self.signature.get(value, []), self.signature.get(~value & self.mask, [])

    def pin_net(self, name, pin):
        return self.netlist.instances[name][1].get(pin)


class Patch:
    """Cells, nets and load moves, applied to the base netlist in place"""

    def __init__(self, design):
        self.design = design
        self.cells = {}
        self.moves = []
        self.count = 0

    def net(self, label):
        self.count += 1
        return "eco_%s_%d" % (label, self.count)

    def cell(self, master, pins, label="guard", name=None):
        self.count += 1
        name = name or "eco_%s_%d" % (label, self.count)
        self.cells[name] = (master, dict(pins))
        self.design.netlist.instances[name] = (master, dict(pins))
        return name

    def move(self, instance, pin, net):
        pins = self.design.netlist.instances[instance][1]
        self.moves.append((instance, pin, pins[pin], net))
        pins[pin] = net

    def functional_loads(self, net):
        return [(name, pin) for name, pin in self.design.evaluator.loads.get(net, [])
                if pin not in SCAN_PINS and name not in self.cells and not self.scan_only(name)]

    # Buffers on a shift path only
    def scan_only(self, name, depth=0):
        cell, pins = self.design.netlist.instances[name]
        if not cell.startswith("BUF") or depth > 8:
            return False
        loads = self.design.evaluator.loads.get(pins.get("Y"), [])
        return bool(loads) and all(pin in SCAN_PINS or self.scan_only(load, depth + 1) for load, pin in loads)


def fanout_reach(design, start, depth):
    seen = set()
    frontier = [start]
    for _ in range(depth):
        following = []
        for net in frontier:
            for name, pin in design.evaluator.loads.get(net, []):
                cell, pins = design.netlist.instances[name]
                if design.cells.get(cell, {}).get("sequential", True):
                    continue
                for out_pin, out_net in pins.items():
                    if design.evaluator.direction(design.cells[cell], out_pin) == "output" and out_net not in seen:
                        seen.add(out_net)
                        following.append(out_net)
        frontier = following
    return seen


def cut_nets(design, value, depth=4):
    positive, negative = design.nets_of(value)
    candidates = [(net, True) for net in positive] + [(net, False) for net in negative]
    candidates = [(net, polarity) for net, polarity in candidates if net in design.evaluator.driver]
    roots = []
    for net, polarity in candidates:
        inside = any(net in fanout_reach(design, other, depth) for other, _ in candidates if other != net)
        if not inside:
            roots.append((net, polarity))
    return roots


class Guard:
    """The guard's request gating, built on the base netlist"""

    def __init__(self, design, patch, counters):
        self.design = design
        self.patch = patch
        self.guarded = {}
        self.unguarded = {}
        self.hold_high = {}
        self.hold_low = {}
        for k in range(CLUSTERS):
            self.guarded[k] = patch.net("guarded")
            self.unguarded[k] = patch.net("unguarded")
            patch.cell("NOR2x1_ASAP7_75t_L", {"A": counters[k][0], "B": counters[k][1], "Y": self.guarded[k]})
            patch.cell("OR2x2_ASAP7_75t_L", {"A": counters[k][0], "B": counters[k][1], "Y": self.unguarded[k]})

            # Decode guarded with each read pointer value straight from the flops
            # The base's route multiplexers sit behind the pointers' buffer trees,
            # so the guard terms are built from the slot flops instead. Both
            # terms take the pointer flop's own output, one gate deep, because
            # the pointer is the last of the guard's inputs to settle: a chain
            # of five gates from it (an inverter, OR3, OA22, AND4 and another
            # inverter ahead of the gating cell) took 0.24 ns once routed and
            # left the allocator's clock-gate enables 66 ps short at SS.
            read_low = self.read_low(k)
            self.hold_high[k] = patch.net("hold")
            self.hold_low[k] = patch.net("hold")
            patch.cell("OR2x2_ASAP7_75t_L", {"A": self.unguarded[k], "B": read_low, "Y": self.hold_high[k]})
            patch.cell("NAND2x1_ASAP7_75t_L", {"A": self.guarded[k], "B": read_low, "Y": self.hold_low[k]})

    def slot_nets(self, i, o):
        buffer = ROUTER + "g_input[%d].u_buffer." % i
        nets = []
        for slot in range(2):
            name = self.design.registers[buffer + "slot_q[%d]" % (slot * ENTRY_W + ROUTE_LO + o)]
            nets.append(self.design.pin_net(name, "QN"))
        return nets

    # The read pointer's inverted output: low while the front entry is slot 1
    def read_low(self, i):
        name = self.design.registers[ROUTER + "g_input[%d].u_buffer.read_q" % i]
        return self.design.pin_net(name, "QN")

    # Choose one net that carries the whole route bit, or else both slot outputs
    def route_cut(self, i, o, value):
        slots = self.slot_nets(i, o)
        users = set()
        for net in slots:
            users |= {name for name, pin in self.patch.functional_loads(net)}
        forward = set()
        for net in slots:
            for reached in fanout_reach(self.design, net, 3) | {net}:
                for load, pin in self.patch.functional_loads(reached):
                    forward.add(load)
        for net, polarity in cut_nets(self.design, value):
            cone = self.cone_cells(net, 3) & forward
            if users <= cone and all(self.closed(name, cone, net) for name in cone):
                return [(net, polarity)], (net, polarity)
        return [(net, False) for net in slots], None

    def cone_cells(self, net, depth):
        cells = set()
        frontier = [net]
        for _ in range(depth):
            following = []
            for item in frontier:
                driver = self.design.evaluator.driver.get(item)
                if not driver:
                    continue
                cell, pins = self.design.netlist.instances[driver[0]]
                if self.design.cells[cell]["sequential"]:
                    continue
                cells.add(driver[0])
                following += [n for p, n in pins.items() if p != driver[1]]
            frontier = following
        return cells

    # Every output of a cone cell stays inside the cone or is the cut itself
    def closed(self, name, cone, cut):
        cell, pins = self.design.netlist.instances[name]
        for pin, net in pins.items():
            if self.design.evaluator.direction(self.design.cells[cell], pin) != "output" or net == cut:
                continue
            if any(load not in cone for load, _ in self.patch.functional_loads(net)):
                return False
        return True

    # High while guarded input k holds a head for output o
    # hold_high is low while k is guarded and reads slot 1, hold_low while it
    # is guarded and reads slot 0, and the slot outputs are inverted.
    def hold_term(self, k, o):
        low, high = self.slot_nets(k, o)
        term = self.patch.net("held")
        self.patch.cell("OAI22x1_ASAP7_75t_L", {"A1": self.hold_high[k], "A2": high, "B1": self.hold_low[k], "B2": low, "Y": term})
        return term

    def build(self):
        routes = route_bits(self.design)
        plans = {}
        for (i, o), value in sorted(routes.items()):
            plans[i, o] = self.route_cut(i, o, value)
        self.whole = sum(1 for plan in plans.values() if plan[1])
        for o in range(PORTS):
            # Output o is blocked while any guarded input holds a head for it
            # The gating cells of inverted route bits take the blocked net
            # itself, and only a true route bit needs the inverter.
            terms = [self.hold_term(k, o) for k in range(CLUSTERS)]
            blocked = self.patch.net("blocked")
            self.patch.cell("OR4x2_ASAP7_75t_L", {"A": terms[0], "B": terms[1], "C": terms[2], "D": terms[3], "Y": blocked})
            open_net = None
            for i in range(PORTS):
                if (i, o) not in plans:
                    continue
                for net, polarity in plans[i, o][0]:
                    if polarity and open_net is None:
                        open_net = self.patch.net("open")
                        self.patch.cell("INVx2_ASAP7_75t_L", {"A": blocked, "Y": open_net})
                    self.gate(net, polarity, i, open_net, blocked)

    # Route bit and allow: heads of other inputs lose the output while it is blocked
    def gate(self, net, polarity, i, open_net, blocked):
        loads = self.patch.functional_loads(net)
        if not loads:
            return
        gated = self.patch.net("route")
        if i < CLUSTERS and polarity:
            self.patch.cell("OA21x2_ASAP7_75t_L", {"A1": open_net, "A2": self.guarded[i], "B": net, "Y": gated})
        elif i < CLUSTERS:
            self.patch.cell("AO21x2_ASAP7_75t_L", {"A1": blocked, "A2": self.unguarded[i], "B": net, "Y": gated})
        elif polarity:
            self.patch.cell("AND2x2_ASAP7_75t_L", {"A": open_net, "B": net, "Y": gated})
        else:
            self.patch.cell("OR2x2_ASAP7_75t_L", {"A": blocked, "B": net, "Y": gated})
        for name, pin in loads:
            self.patch.move(name, pin, gated)


def route_bits(design):
    mask = design.mask
    reg = design.register
    routes = {}
    for i in range(PORTS):
        buffer = ROUTER + "g_input[%d].u_buffer." % i
        read = reg(buffer + "read_q")
        for o in range(PORTS):
            if i >= CLUSTERS and o >= CLUSTERS:
                continue
            low = reg(buffer + "slot_q[%d]" % (ROUTE_LO + o))
            high = reg(buffer + "slot_q[%d]" % (ENTRY_W + ROUTE_LO + o))
            routes[i, o] = ((read & high) | (~read & low)) & mask
    return routes


def compare(base, patched):
    differ = []
    for key, name in patched.registers.items():
        other = base.registers.get(key)
        if other is None:
            differ.append((key, "new"))
            continue
        want = patched.value.get(patched.pin_net(name, "D"))
        have = base.value.get(base.pin_net(other, "D"))
        if want != have:
            differ.append((key, "differs"))
    for bit in patched.netlist.port_bits(patched.netlist.outputs):
        if patched.value.get(bit) != base.value.get(bit):
            differ.append((bit, "port"))
    return differ


class Copier:
    """Copy a net's fan-in cone from the patched netlist, down to nets that the base already has"""

    def __init__(self, base, patched, patch):
        self.base = base
        self.patched = patched
        self.patch = patch
        self.done = {}
        self.inputs = set(base.netlist.port_bits(base.netlist.inputs))

    def copy(self, net):
        if net in self.done:
            return self.done[net]
        value = self.patched.value[net]
        positive, negative = self.base.nets_of(value)
        positive = [candidate for candidate in positive if candidate in self.base.evaluator.driver or candidate in self.inputs]
        if positive:
            self.done[net] = sorted(positive, key=self.preference)[0]
            return self.done[net]
        name, pin = self.patched.evaluator.driver[net]
        cell, pins = self.patched.netlist.instances[name]
        if cell == ASSIGN:
            self.done[net] = self.copy(pins["A"])
            return self.done[net]
        if self.patched.is_register(cell):
            key = register_key(name)
            flop = self.base.registers[key]
            self.done[net] = self.base.pin_net(flop, "QN")
            return self.done[net]
        if negative and not cell.startswith("INV"):
            result = self.patch.net("copy")
            source = sorted(negative, key=self.preference)[0]
            self.patch.cell("INVx1_ASAP7_75t_R", {"A": source, "Y": result}, label="copy")
            self.done[net] = result
            return result
        connections = {}
        for other_pin, other_net in pins.items():
            if other_pin == pin:
                continue
            connections[other_pin] = self.copy(other_net)
        result = self.patch.net("copy")
        connections[pin] = result
        self.patch.cell(cell, connections, label="copy")
        self.done[net] = result
        return result

    def preference(self, net):
        driver = self.base.evaluator.driver.get(net)
        cell = self.base.netlist.instances[driver[0]][0] if driver else ""
        return (cell.startswith(("BUF", "INV")) or net.startswith("net"), net)


# Gates whose outputs lost every load
# They stay in place, so that no start cell is removed, and only their
# dangling wires go.
def dead_gates(design, patch, loaded):
    design.evaluator.rebuild()
    dead = []
    for name, (cell, pins) in design.netlist.instances.items():
        info = design.cells.get(cell)
        if info is None or info["sequential"] or name in patch.cells:
            continue
        outputs = [net for pin, net in pins.items() if design.evaluator.direction(info, pin) == "output"]
        if outputs and all(net in loaded and not design.evaluator.loads.get(net) for net in outputs):
            dead.append(name)
    return dead


def write_tcl(path, patch, removed, new_registers, changed_registers, counts):
    with open(path, "w") as stream:
        stream.write("# Generated by eco/plan.py from the base and the patched netlist\n")
        stream.write("set eco_new_registers {%s}\n" % " ".join("{%s}" % odb_name(name) for name in new_registers))
        stream.write("set eco_changed_registers {%s}\n" % " ".join("{%s}" % odb_name(name) for name in changed_registers))
        stream.write("set eco_cells {\n")
        for name, (master, pins) in patch.cells.items():
            pairs = " ".join("%s {%s}" % (pin, odb_name(net)) for pin, net in sorted(pins.items()))
            stream.write("  {{%s} %s {%s}}\n" % (odb_name(name), master, pairs))
        stream.write("}\n")
        final = {}
        for instance, pin, old, new in patch.moves:
            first = final.get((instance, pin), (old, new))[0]
            final[instance, pin] = (first, new)
        stream.write("set eco_moves {\n")
        for (instance, pin), (old, new) in final.items():
            stream.write("  {{%s} %s {%s} {%s}}\n" % (odb_name(instance), pin, odb_name(old), odb_name(new)))
        stream.write("}\n")
        stream.write("set eco_dead {%s}\n" % " ".join("{%s}" % odb_name(name) for name in removed))
        for key, value in counts.items():
            stream.write("set eco_count_%s %d\n" % (key, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    print("plan: reading the cell functions")
    cells = kit_liberty()
    cells.update(read_liberty(args.lib))
    # Use wide patterns, because an AXI clock enable that differs from the AXI
    # reset only in rare states matched it on 512 patterns.
    patterns = Patterns(width=32768)
    print("plan: reading %s and %s" % (args.base, args.patched))
    base = Design(args.base, cells, patterns)
    patched = Design(args.patched, cells, patterns)
    base.evaluate()
    patched.evaluate()
    loaded = {net for net, loads in base.evaluator.loads.items() if loads}
    before = compare(base, patched)
    print("plan: %d registers or ports differ and %d registers are new before the patch" % (
        len([kind for key, kind in before if kind != "new"]), len([kind for key, kind in before if kind == "new"])))

    # Add the new registers under their synthesized names
    patch = Patch(base)
    new_registers = [key for key, kind in before if kind == "new" and key.startswith((ROUTER, "u_axi_slave."))]
    print("plan: new registers: %s" % " ".join(new_registers))
    outputs = {}
    for key in new_registers:
        name = patched.registers[key]
        outputs[key] = patch.net("q")
        patch.cell("SDFHx1_ASAP7_75t_L", {"QN": outputs[key]}, name=name)
        base.registers[key] = name
    counters = {k: [outputs[COUNTER + "[%d]" % (2 * k + bit)] for bit in range(2)] for k in range(CLUSTERS)}
    base.evaluator.rebuild()
    base.evaluate()

    # Gate the route bits that the allocator sees
    print("plan: gating the route bits")
    guard = Guard(base, patch, counters)
    guard.build()
    base.evaluate()
    middle = compare(base, patched)
    gating = len(patch.cells)
    print("plan: %d cells so far, %d route bits gated whole, %d registers or ports differ" % (gating, guard.whole, len(middle)))

    # Copy the cones of new and changed registers
    copier = Copier(base, patched, patch)
    changed = []
    for key, kind in middle:
        if kind == "port" or not key.startswith((ROUTER, "u_axi_slave.")):
            continue
        name = patched.registers[key]
        size = len(patch.cells)
        net = copier.copy(patched.pin_net(name, "D"))
        print("plan: copied %d cells for %s" % (len(patch.cells) - size, key))
        flop = base.registers[key]
        if flop not in patch.cells:
            changed.append(flop)
            patch.move(flop, "D", net)
        else:
            patch.cells[flop][1]["D"] = net
            base.netlist.instances[flop][1]["D"] = net
        base.evaluator.rebuild()
        base.evaluate()
    after = compare(base, patched)
    print("plan: %d cells after the cone copy" % len(patch.cells))
    unrelated = [key for key, kind in after if not key.startswith((ROUTER, "u_axi_slave.", "scan_out"))]
    left = [(key, kind) for key, kind in after if key.startswith((ROUTER, "u_axi_slave."))]
    if unrelated:
        print("plan: %d registers outside the router and the AXI slave differ from the patched netlist; "
              "the base was not synthesized by the same flow (first: %s)" % (len(unrelated), unrelated[0]))
    if left:
        for key, kind in left[:20]:
            print("plan: still differs: %s (%s)" % (key, kind))
        sys.exit("plan: FAIL, %d router or AXI registers differ after the patch" % len(left))

    dead = dead_gates(base, patch, loaded)
    counts = {"added": len(patch.cells), "dead": len(dead), "moves": len(patch.moves)}
    print("plan: %d cells added (%d flops), %d pins moved, %d gates left without loads" % (
        counts["added"], len(new_registers), counts["moves"], counts["dead"]))
    write_tcl(args.out, patch, dead, [base.registers[key] for key in new_registers], changed, counts)
    print("plan: wrote %s" % args.out)


if __name__ == "__main__":
    main()
