"""Graft plan of the release 1.5 change.

The patched RTL, synthesized with the release settings, is read beside the
release synthesis. Registers and clock gates that only the patched netlist
has are new; eco/r15_changes.txt names those whose inputs the patch changes.
The combinational cones that feed their inputs are copied from the patched
netlist, back to registers, clock gates, pads, macros and kept modules that
both netlists have. The plan is applied by eco/functional.tcl to the
layout, and by this script to the release synthesis for the proof that the
change is complete (apply-netlist).

usage: graft.py plan NEW_NETLIST OLD_NETLIST CHANGES LIBERTY... > PLAN
       graft.py apply-netlist PLAN OLD_NETLIST OUT
"""

import re
import sys

PREFIX = "eco15_"
CLOCK_PINS = {"CLK", "RESET_B"}
GATE_LIKE_PINS = {"CLK", "SCE"}


def liberty_outputs(paths):
    outputs = {}
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if re.match(r"\s*direction\s*:\s*\"?output", line) and cell and pin:
                outputs[cell].add(pin)
            match = re.match(r"\s*bus\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
    return outputs


def read_top(path, top="cinnabar"):
    text = open(path).read()
    start = re.search(r"^module %s\b" % top, text, re.M).start()
    end = text.index("endmodule", start)
    body = text[start:end]
    header, rest = body.split(");", 1)
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;]+);", rest, re.M):
        for name in match.group(3).split(","):
            ports[name.strip()] = match.group(1)
    insts = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(rest):
        master, name, pins = match.groups()
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)?\s*\)", pins):
            if pin.group(2) is not None:
                connections[pin.group(1)] = pin.group(2).strip()
        insts[name.lstrip("\\")] = (master, connections)
    return ports, insts, text


def plain(name):
    return name.lstrip("\\").strip()


def is_register(master):
    return re.match(r"sg13g2_(s?dfr|dl)", master) is not None


def is_gate(master):
    return re.match(r"sg13g2_s?lgcp", master) is not None


def is_logic(master):
    return master.startswith("sg13g2_") and not is_register(master) and not is_gate(master) \
        and "IOPad" not in master


def module_of(name):
    return name.rsplit("/", 1)[0] if "/" in name else ""


class Design:
    def __init__(self, path, outputs):
        self.ports, self.insts, self.text = read_top(path)
        self.outputs = outputs
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.insts.items():
            outs = outputs.get(master)
            for pin, net in connections.items():
                net = plain(net)
                if outs is not None and pin in outs:
                    self.driver[net] = (name, pin)
                elif outs is None and master not in outputs:
                    # kept modules: direction from their module header
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, inst, pin):
        return plain(self.insts[inst][1][pin])


def kept_module_outputs(text):
    outputs = {}
    for match in re.finditer(r"^module (\w+)\((.*?)\);(.*?)endmodule", text, re.M | re.S):
        name, _, body = match.groups()
        if name == "cinnabar":
            continue
        outs = set()
        for decl in re.finditer(r"^\s*output\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for port in decl.group(2).split(","):
                outs.add(port.strip())
        outputs[name] = outs
    return outputs


def read_changes(path, names):
    import fnmatch
    changes = []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        pattern, pin = line.split()[:2]
        found = sorted(name for name in names if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]")))
        if not found:
            sys.exit("graft: %s matches nothing" % pattern)
        changes += [(name, pin) for name in found]
    return changes


def make_plan(new_path, old_path, changes_path, liberty_paths):
    outputs = liberty_outputs(liberty_paths)
    new_text = open(new_path).read()
    for module, outs in kept_module_outputs(new_text).items():
        outputs[module] = outs
    new = Design(new_path, outputs)
    old = Design(old_path, outputs)
    # kept-module pins: bus pins are connected bit by bit in the netlist
    for design in (new, old):
        for name, (master, connections) in design.insts.items():
            if master in outputs and not master.startswith("sg13g2_") and "IOPad" not in master \
                    and not master.startswith("RM_"):
                for pin, net in connections.items():
                    if pin in outputs[master]:
                        design.driver[plain(net)] = (name, pin)

    added = [name for name, (master, _) in new.insts.items()
             if (is_register(master) or is_gate(master)) and name not in old.insts]
    changed = read_changes(changes_path, new.insts)
    for inst, pin in changed:
        if inst not in new.insts or inst not in old.insts:
            sys.exit("graft: %s is not in both netlists" % inst)

    cone = {}
    net_map = {}
    lines = []

    def boundary(net):
        if net in net_map:
            return net_map[net]
        if net in ("1'b0", "1'b1") or net.startswith("1'b"):
            sys.exit("graft: constant %s in a cone" % net)
        source = new.driver.get(net)
        if source is None:
            sys.exit("graft: net %s has no driver in the patched netlist" % net)
        inst, pin = source
        master = new.insts[inst][0]
        if inst in added:
            result = ("new", PREFIX + re.sub(r"[^\w]", "_", net))
        elif is_logic(master) and not master.startswith("sg13g2_tie"):
            result = ("new", PREFIX + re.sub(r"[^\w]", "_", net))
            if inst not in cone:
                cone[inst] = master
                for in_pin, in_net in new.insts[inst][1].items():
                    if in_pin not in outputs.get(master, set()):
                        boundary(plain(in_net))
        elif master.startswith("sg13g2_tie"):
            result = ("new", PREFIX + re.sub(r"[^\w]", "_", net))
            cone[inst] = master
        else:
            if inst not in old.insts or old.insts[inst][0] != master and not (
                    is_register(master) and is_register(old.insts[inst][0])):
                sys.exit("graft: cone source %s (%s) is not in the release netlist" % (inst, master))
            result = ("at", inst, pin)
        net_map[net] = result
        return result

    def like(inst, pin):
        """an existing cell in the same module whose pin shares the net"""
        net = new.net(inst, pin)
        candidates = [name for name, other_pin in new.loads.get(net, [])
                      if other_pin == pin and name in old.insts and name not in added]
        if not candidates:
            driver = new.driver.get(net)
            if driver and driver[0] in old.insts:
                return ("at",) + driver
            sys.exit("graft: no existing cell shares %s of %s" % (pin, inst))
        scope = module_of(inst)
        candidates.sort(key=lambda name: (not name.startswith(scope + "/") and not name.startswith(scope + "."),
                                          -len(common_prefix(name, inst)), name))
        return ("at", candidates[0], pin)

    for inst in added:
        master, connections = new.insts[inst]
        lines.append("inst %s %s" % (inst, master))
    for inst in added:
        master, connections = new.insts[inst]
        for pin, net in sorted(connections.items()):
            net = plain(net)
            if pin in outputs.get(master, set()):
                ref = ("new", PREFIX + re.sub(r"[^\w]", "_", net))
                net_map[net] = ref
            elif (is_register(master) and pin in CLOCK_PINS or is_gate(master) and pin in GATE_LIKE_PINS) \
                    and not (new.driver.get(net, ("",))[0] in added):
                ref = like(inst, pin)
            else:
                continue
            lines.append(connection_line("pin", inst, pin, ref))
    for inst in added:
        master, connections = new.insts[inst]
        for pin, net in sorted(connections.items()):
            net = plain(net)
            if pin in outputs.get(master, set()):
                continue
            if (is_register(master) and pin in CLOCK_PINS or is_gate(master) and pin in GATE_LIKE_PINS) \
                    and not (new.driver.get(net, ("",))[0] in added):
                continue
            lines.append(connection_line("pin", inst, pin, boundary(net)))
    for inst, pin in changed:
        lines.append(connection_line("rewire", inst, pin, boundary(new.net(inst, pin))))

    cells = []
    for inst, master in sorted(cone.items()):
        cells.append("inst %s%s %s" % (PREFIX, inst, master))
        for pin, net in sorted(new.insts[inst][1].items()):
            net = plain(net)
            if pin in outputs.get(master, set()):
                ref = ("new", PREFIX + re.sub(r"[^\w]", "_", net))
                if net_map.get(net, ref) != ref:
                    sys.exit("graft: %s driven twice" % net)
            else:
                ref = boundary(net)
            cells.append(connection_line("pin", PREFIX + inst, pin, ref))
    return ["# graft plan: %d registers and gates added, %d logic cells copied, %d pins changed"
            % (len(added), len(cone), len(changed))] + lines + cells


def common_prefix(a, b):
    size = 0
    while size < min(len(a), len(b)) and a[size] == b[size]:
        size += 1
    return a[:size]


def connection_line(kind, inst, pin, ref):
    if ref[0] == "new":
        return "%s %s %s new %s" % (kind, inst, pin, ref[1])
    return "%s %s %s at %s %s" % (kind, inst, pin, ref[1], ref[2])


def verilog_name(name):
    return name if re.match(r"^[A-Za-z_]\w*$", name) else "\\" + name + " "


def apply_netlist(plan_path, old_path, out_path):
    ports, insts, text = read_top(old_path)
    masters = {}
    pins = {}
    rewires = {}
    new_nets = set()
    for line in open(plan_path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "inst":
            masters[words[1]] = words[2]
            pins[words[1]] = {}
            continue
        kind, inst, pin, how = words[:4]
        if how == "new":
            net = words[4]
            new_nets.add(net)
        else:
            net = plain(insts[words[4]][1][words[5]])
        if kind == "pin":
            pins[inst][pin] = net
        else:
            rewires[(inst, pin)] = net

    start = re.search(r"^module cinnabar\b", text, re.M).start()
    end = text.index("endmodule", start)
    body = text[start:end]
    for (inst, pin), net in rewires.items():
        pattern = re.compile(r"(^\s*\w+\s+%s\s*\(.*?\.%s\()([^()]*)(\))" % (re.escape(verilog_name(inst)), pin),
                             re.M | re.S)
        body, count = pattern.subn(lambda m: m.group(1) + verilog_name(net) + m.group(3), body, count=1)
        if count != 1:
            sys.exit("graft: pin %s of %s not found" % (pin, inst))
    declarations = "".join("  wire %s;\n" % verilog_name(net) for net in sorted(new_nets))
    cells = []
    for inst, master in masters.items():
        connections = ",\n".join("    .%s(%s)" % (pin, verilog_name(net)) for pin, net in sorted(pins[inst].items()))
        cells.append("  %s %s (\n%s\n  );\n" % (master, verilog_name(inst), connections))
    body = body.replace(");", ");\n" + declarations, 1)
    open(out_path, "w").write(text[:start] + body + "".join(cells) + text[end:])


if __name__ == "__main__":
    if sys.argv[1] == "plan":
        print("\n".join(make_plan(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])))
    elif sys.argv[1] == "apply-netlist":
        apply_netlist(sys.argv[2], sys.argv[3], sys.argv[4])
    else:
        sys.exit(__doc__)
