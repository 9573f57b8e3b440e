"""Boundary register, TAP and pad cells as the RTL and the kit's pad Liberty
define them. The pad map and the BSDL take their boundary table from here.
What cannot be read raises BoundaryError."""

import re
from pathlib import Path


class BoundaryError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def module_text(path, name):
    if not Path(path).is_file():
        raise BoundaryError(f"missing RTL {path}")
    text = strip_comments(Path(path).read_text())
    match = re.search(rf"\bmodule\s+{name}\b(.*?)\bendmodule\b", text, re.S)
    if match is None:
        raise BoundaryError(f"{path}: no module {name}")
    return match.group(1)


def width_of(declaration):
    if not declaration:
        return 1, 0
    high, low = (int(value) for value in re.findall(r"\d+", declaration))
    if low != 0:
        raise BoundaryError(f"range [{high}:{low}] does not start at 0")
    return high + 1, low


def ports_of(text):
    ports = {}
    for direction, declaration, name in re.findall(
            r"\b(input|output|inout)\s+(?:wire|logic)?\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*(\w+)", text):
        ports[name] = {"direction": direction, "width": width_of(declaration)[0]}
    return ports


def signals_of(text):
    widths = {}
    for declaration, names in re.findall(r"^\s*logic\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([\w\s,]+);", text, re.M):
        for name in names.replace(",", " ").split():
            widths[name] = width_of(declaration)[0]
    return widths


def bits(reference, widths):
    """A net reference, name or name[i] or name[h:l], as a list of (name, bit), bit 0 first."""
    match = re.fullmatch(r"\s*(\w+)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?\s*", reference)
    if match is None:
        raise BoundaryError(f"unread net reference {reference.strip()}")
    name, high, low = match.groups()
    if high is None:
        if name not in widths:
            raise BoundaryError(f"net {name} has no declaration")
        if widths[name] == 1:
            return [(name, None)]
        return [(name, bit) for bit in range(widths[name])]
    if low is None:
        return [(name, int(high))]
    return [(name, bit) for bit in range(int(low), int(high) + 1)]


def instances(text, kind):
    found = {}
    for name, body in re.findall(rf"\b{kind}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\((.*?)\)\s*;", text, re.S):
        found[name] = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
    return found


def read_liberty(path):
    """Pad cells of a Liberty file: per cell, per pin, its simple attributes."""
    if not Path(path).is_file():
        raise BoundaryError(f"missing Liberty {path}")
    text = strip_comments(Path(path).read_text(errors="replace"))
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            brace = re.compile(r"[{}]").search(text, position)
            if brace is None:
                raise BoundaryError(f"{path}: cell {match.group(1)} is not closed")
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[match.end():position]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            # attributes of the pin itself, before its first inner group
            head = body[pin.end():]
            head = head[:re.search(r"[{}]", head).start()]
            pins[pin.group(1)] = {key: value.strip().strip('"')
                                  for key, value in re.findall(r"^\s*(\w+)\s*:\s*([^;]*);", head, re.M)}
        cells[match.group(1)] = pins
    if not cells:
        raise BoundaryError(f"{path}: no cells")
    return cells


def read_tap(path):
    text = module_text(path, "rlp_tap")
    codes = {}
    length = None
    for width, name, radix, value in re.findall(
            r"localparam\s+logic\s*\[\s*(\d+)\s*:\s*0\s*\]\s*INSTRUCTION_(\w+)\s*=\s*\d+'([bh])(\w+)\s*;", text):
        if length is not None and int(width) + 1 != length:
            raise BoundaryError(f"{path}: instruction codes of different widths")
        length = int(width) + 1
        codes[name] = format(int(value, 2 if radix == "b" else 16), f"0{length}b")
    if not codes:
        raise BoundaryError(f"{path}: no INSTRUCTION_ codes")
    match = re.search(r"localparam\s+logic\s*\[\s*31\s*:\s*0\s*\]\s*IDCODE\s*=\s*32'h(\w+)\s*;", text)
    if match is None:
        raise BoundaryError(f"{path}: no IDCODE")
    idcode = int(match.group(1), 16)
    match = re.search(r"state\s*==\s*CAPTURE_IR\s*\)\s*begin\s*instruction_shift\s*<=\s*\d+'b([01]+)\s*;", text)
    if match is None or len(match.group(1)) != length:
        raise BoundaryError(f"{path}: no Capture-IR value")
    capture = match.group(1)

    # register of each selection, from the tdo multiplexer, the bypass last
    widths = signals_of(text)
    selections = {}
    for select, expression in re.findall(r"assign\s+(select_\w+)\s*=\s*([^;]+);", text):
        names = re.findall(r"instruction\s*==\s*INSTRUCTION_(\w+)", expression)
        if not names or any(name not in codes for name in names):
            raise BoundaryError(f"{path}: unread selection {select}")
        selections[select] = names
    match = re.search(r"always_comb\s+begin\s*(if\s*\(\s*select_.*?)\bend\s*$", text, re.S | re.M)
    if match is None:
        raise BoundaryError(f"{path}: no data register multiplexer")
    registers = {}
    for select, source in re.findall(r"if\s*\(\s*(select_\w+)\s*\)\s*begin\s*data_out\s*=\s*([^;]+);", match.group(1)):
        if select not in selections:
            raise BoundaryError(f"{path}: {select} has no assign")
        source = source.strip()
        if source == "boundary_out":
            register = ("BOUNDARY", None)
        else:
            name = re.sub(r"\[\s*0\s*\]$", "", source)
            if name not in widths:
                raise BoundaryError(f"{path}: data register {name} has no declaration")
            register = (name, widths[name])
        for instruction in selections[select]:
            registers[instruction] = register
    default = re.search(r"else\s+begin\s*data_out\s*=\s*(\w+)\s*;", match.group(1))
    if default is None or widths.get(default.group(1)) != 1:
        raise BoundaryError(f"{path}: no one-bit default register")
    for name in codes:
        if name not in registers:
            registers[name] = ("BYPASS", 1)
    return {"length": length, "codes": codes, "idcode": idcode, "capture": capture,
            "registers": registers, "default": default.group(1)}


def read_boundary(bsr_path, top_path):
    """Cells of the boundary register, cell 0 first, each with its top port bit."""
    text = module_text(bsr_path, "rlp_bsr")
    ports = ports_of(text)
    widths = {name: port["width"] for name, port in ports.items()}
    widths.update(signals_of(text))
    if "cells" not in widths or "parallel" not in widths:
        raise BoundaryError(f"{bsr_path}: no cells or parallel vector")
    length = widths["cells"]

    # capture: parallel[i] is the value cell i captures
    captured = {}
    for target, source in re.findall(r"assign\s+(parallel\s*\[[^\]]*\])\s*=\s*([^;]+);", text):
        cells = [bit for _, bit in bits(target, widths)]
        sources = bits(source, widths)
        if len(cells) != len(sources):
            raise BoundaryError(f"{bsr_path}: widths differ in assign {target}")
        for cell, source_bit in zip(cells, sources):
            if cell in captured:
                raise BoundaryError(f"{bsr_path}: cell {cell} is assigned twice")
            captured[cell] = source_bit
    if sorted(captured) != list(range(length)):
        raise BoundaryError(f"{bsr_path}: parallel assigns cover {len(captured)} of {length} cells")

    # update stages: which cell each update bit takes
    updated = {}
    for target, source in re.findall(r"\b(update_\w+)\s*<=\s*(cells\s*\[[^\]]*\])\s*;", text):
        for (_, update_bit), (_, cell) in zip(bits(target, widths), bits(source, widths)):
            updated[(target, update_bit)] = cell

    # pad-side outputs: extest ? update : core
    driven = {}
    multiplexers = re.findall(r"assign\s+(\w+)\s*=\s*extest\s*\?\s*(\w+\s*(?:\[[^\]]*\])?)\s*:\s*(\w+)\s*;", text)
    if len(multiplexers) != len(re.findall(r"\bextest\s*\?", text)):
        raise BoundaryError(f"{bsr_path}: unread extest multiplexer")
    for target, update, core in multiplexers:
        for (name, bit), update_bit, core_bit in zip(bits(target, widths), bits(update, widths),
                                                       bits(core, widths)):
            if update_bit not in updated:
                raise BoundaryError(f"{bsr_path}: {update.strip()} is never updated")
            cell = updated[update_bit]
            if captured[cell] != core_bit:
                raise BoundaryError(f"{bsr_path}: cell {cell} drives {name} but captures {captured[cell]}")
            driven[cell] = (name, bit)

    # top level: boundary register pins, pads and TAP
    top = module_text(top_path, "cinnabar")
    top_ports = ports_of(top)
    top_widths = {name: port["width"] for name, port in top_ports.items()}
    top_widths.update(signals_of(top))
    bsr = instances(top, "rlp_bsr")
    if len(bsr) != 1:
        raise BoundaryError(f"{top_path}: {len(bsr)} instances of rlp_bsr")
    bsr_name, bsr_pins = next(iter(bsr.items()))
    net_of = {}
    for pin, net in bsr_pins.items():
        if pin not in widths:
            raise BoundaryError(f"{top_path}: {bsr_name} has no pin {pin}")
        pin_bits = bits(pin, widths)
        net_bits = bits(net, top_widths)
        if len(pin_bits) != len(net_bits):
            raise BoundaryError(f"{top_path}: {bsr_name}.{pin} and {net} differ in width")
        net_of.update(zip(pin_bits, net_bits))

    pads = {}
    for kind in ("rlp_pad_in", "rlp_pad_out", "rlp_pad_tri"):
        for name, pins in instances(top, kind).items():
            if "pad" not in pins or "core" not in pins:
                raise BoundaryError(f"{top_path}: {kind} {name} lacks pad or core")
            (port,) = bits(pins["pad"], top_widths)
            (core,) = bits(pins["core"], top_widths)
            pad = {"instance": name, "kind": kind, "port": port, "core": core}
            if kind == "rlp_pad_tri":
                (pad["enable"],) = bits(pins["enable"], top_widths)
            pads[name] = pad
    by_core = {pad["core"]: pad for pad in pads.values()}
    by_enable = {pad["enable"]: pad for pad in pads.values() if "enable" in pad}

    cells = []
    for cell in range(length):
        if cell not in driven:
            net = net_of.get(captured[cell])
            pad = by_core.get(net)
            if pad is None or pad["kind"] != "rlp_pad_in":
                raise BoundaryError(f"cell {cell} captures {captured[cell]}, which comes from no input pad")
            cells.append({"cell": cell, "port": pad["port"], "function": "input", "pad": pad["instance"]})
            continue
        net = net_of.get(driven[cell])
        if net in by_enable:
            pad = by_enable[net]
            cells.append({"cell": cell, "port": pad["port"], "function": "control", "pad": pad["instance"]})
        elif net in by_core and by_core[net]["kind"] in ("rlp_pad_out", "rlp_pad_tri"):
            pad = by_core[net]
            function = "output2" if pad["kind"] == "rlp_pad_out" else "output3"
            cells.append({"cell": cell, "port": pad["port"], "function": function, "pad": pad["instance"]})
        else:
            raise BoundaryError(f"cell {cell} drives {driven[cell]}, which reaches no output pad")
    for cell in cells:
        if cell["function"] == "output3":
            controls = [other["cell"] for other in cells
                        if other["function"] == "control" and other["pad"] == cell["pad"]]
            if len(controls) != 1:
                raise BoundaryError(f"cell {cell['cell']} has {len(controls)} control cells")
            cell["control"] = controls[0]

    # TAP pins, followed through their pads
    tap = instances(top, "rlp_tap")
    if len(tap) != 1:
        raise BoundaryError(f"{top_path}: {len(tap)} instances of rlp_tap")
    tap_pins = {}
    for pin in ("tck", "tms", "tdi", "trst_n", "tdo"):
        (net,) = bits(next(iter(tap.values()))[pin], top_widths)
        pad = by_core.get(net)
        if pad is None:
            raise BoundaryError(f"TAP pin {pin} reaches no pad")
        tap_pins[pin] = pad["port"][0]

    return {"cells": cells, "ports": top_ports, "pads": pads, "tap_pins": tap_pins}


def port_name(port):
    name, bit = port
    return name if bit is None else f"{name}[{bit}]"
