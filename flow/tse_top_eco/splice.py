#!/usr/bin/env python3
# ----------------------------------------------------------------------
# splice.py             Splice and check of the metal ECO's wiring
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

ROUTING_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
HELD_LAYERS = ["via3", "met4", "via4", "met5"]


class DefError(Exception):
    pass


# ----------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------

# Lines keep their own endings, so that an unchanged line is written back
# byte for byte.
def read_lines(path):
    with open(path, encoding="latin-1", newline="") as handle:
        return handle.readlines()


# Multi-line sections, from their opening line to their END line. ROW,
# TRACKS and other single-line statements open none.
def sections(lines):
    spans = {}
    opened = {}
    for index, line in enumerate(lines):
        if line[:1].isspace() or not line.strip():
            continue
        words = line.split()
        if words[0] == "END" and len(words) > 1 and words[1] in opened and words[1] != "DESIGN":
            spans[words[1]] = (opened.pop(words[1]), index + 1)
        else:
            opened[words[0]] = index
    return spans


def outside_sections(lines):
    inside = set()
    for first, last in sections(lines).values():
        inside.update(range(first, last))
    return [line for index, line in enumerate(lines) if index not in inside]


def net_entries(lines):
    spans = sections(lines)
    if "NETS" not in spans:
        raise DefError("no NETS section")
    first, end = spans["NETS"]
    last = end - 1
    entries = {}
    index = first + 1
    while index < last:
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        if not match:
            raise DefError(f"line {index + 1}: a net entry was expected")
        start = index
        while not lines[index].split() or lines[index].split()[-1] != ";":
            index += 1
            if index >= last:
                raise DefError(f"net {match.group(1)} has no end")
        entries[match.group(1)] = (start, index + 1)
        index += 1
    return entries


def entry_parts(lines, span):
    tokens = "".join(lines[span[0]:span[1]]).split()
    if tokens[-1] == ";":
        tokens = tokens[:-1]
    header, routing = [], []
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in ROUTING_KEYWORDS:
            end = index + 2
            while end < len(tokens) and not (tokens[end] == "+" and end + 1 < len(tokens)
                                            and tokens[end + 1] not in ROUTING_KEYWORDS):
                end += 1
            routing += tokens[index:end]
            index = end
        else:
            header.append(tokens[index])
            index += 1
    return header, routing


def connection_count(header):
    count = 0
    for token in header[2:]:
        if token == "+":
            break
        if token == "(":
            count += 1
    return count


def read_nets(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


# ----------------------------------------------------------------------
# Layers of vias and wires
# ----------------------------------------------------------------------

def via_layers(tech_lef, def_lines):
    vias = {}
    with open(tech_lef) as handle:
        text = handle.read()
    for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        vias[match.group(1)] = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", match.group(2), re.M))
    spans = sections(def_lines)
    if "VIAS" in spans:
        first, last = spans["VIAS"]
        body = "".join(def_lines[first + 1:last - 1])
        for entry in body.split(";"):
            tokens = entry.split()
            if len(tokens) < 2 or tokens[0] != "-":
                continue
            layers = set()
            for index, token in enumerate(tokens):
                if token == "LAYERS":
                    layers.update(tokens[index + 1:index + 4])
                elif token in ("RECT", "POLYGON"):
                    layers.add(tokens[index + 1])
            vias[tokens[1]] = layers
    return vias


# Every layer that a net's routing touches: the layer of each path and
# the layers of each via on it
def routing_layers(routing, vias):
    layers = set()
    unknown = set()
    index = 0
    while index < len(routing):
        token = routing[index]
        if token == "+":
            layers.add(routing[index + 2])
            index += 3
        elif token == "NEW":
            layers.add(routing[index + 1])
            index += 2
        elif token == "(":
            index = routing.index(")", index) + 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token in ("TAPER", "RECT", "VIRTUAL") or token in ORIENTATIONS:
            index += 1
        else:
            if token in vias:
                layers.update(vias[token])
            else:
                unknown.add(token)
            index += 1
    return layers, unknown


# ----------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------

def splice(arguments):
    changed = read_nets(arguments.nets)
    patched = read_lines(arguments.patched)
    routed = read_lines(arguments.routed)
    patched_entries = net_entries(patched)
    routed_entries = net_entries(routed)

    replacements = {}
    for name in changed:
        if name not in patched_entries:
            raise DefError(f"{name} is not in the patched DEF")
        if name not in routed_entries:
            raise DefError(f"{name} is not in the routed DEF")
        patched_header, patched_routing = entry_parts(patched, patched_entries[name])
        routed_header, routed_routing = entry_parts(routed, routed_entries[name])
        if patched_routing:
            raise DefError(f"{name} still has wiring in the patched DEF")
        if patched_header != routed_header:
            raise DefError(f"{name} has other connections or properties in the routed DEF")
        if not routed_routing and connection_count(routed_header) > 1:
            raise DefError(f"{name} has no wiring in the routed DEF")
        first, last = patched_entries[name]
        replacements[first] = (last, routed[slice(*routed_entries[name])])

    output = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, new_lines = replacements[index]
            output.extend(new_lines)
            index = last
        else:
            output.append(patched[index])
            index += 1
    with open(arguments.output, "w", encoding="latin-1", newline="") as handle:
        handle.writelines(output)
    print(f"splice: {len(replacements)} nets spliced into {arguments.output}")


# ----------------------------------------------------------------------
# Check against the start DEF
# ----------------------------------------------------------------------

def check(arguments):
    changed = set(read_nets(arguments.nets))
    start = read_lines(arguments.start)
    spliced = read_lines(arguments.spliced)
    faults = []

    # Everything outside NETS, COMPONENTS included
    start_spans = sections(start)
    spliced_spans = sections(spliced)
    for name in sorted(set(start_spans) | set(spliced_spans)):
        if name == "NETS":
            continue
        if name not in start_spans or name not in spliced_spans:
            faults.append(f"section {name} is in one DEF only")
        elif start[slice(*start_spans[name])] != spliced[slice(*spliced_spans[name])]:
            faults.append(f"section {name} differs")
    if outside_sections(start) != outside_sections(spliced):
        faults.append("statements outside the sections differ")

    # Held nets, connections and wiring
    start_entries = net_entries(start)
    spliced_entries = net_entries(spliced)
    held = 0
    for name, span in start_entries.items():
        if name in changed:
            continue
        if name not in spliced_entries:
            faults.append(f"held net {name} is missing")
            continue
        held += 1
        if start[slice(*span)] == spliced[slice(*spliced_entries[name])]:
            continue
        start_header, start_routing = entry_parts(start, span)
        spliced_header, spliced_routing = entry_parts(spliced, spliced_entries[name])
        if start_header != spliced_header:
            faults.append(f"held net {name} has other connections")
        if start_routing != spliced_routing:
            faults.append(f"held net {name} has other wiring")
        if start_header == spliced_header and start_routing == spliced_routing:
            faults.append(f"held net {name} is written differently")
    for name in spliced_entries:
        if name not in start_entries and name not in changed:
            faults.append(f"new net {name} is not a changed net")

    # Changed nets stay below the held layers, before and after
    vias = via_layers(arguments.tech_lef, spliced)
    held_layers = set(arguments.held_layers)
    used = set()
    for name in sorted(changed):
        if name not in spliced_entries:
            faults.append(f"changed net {name} is missing")
            continue
        header, routing = entry_parts(spliced, spliced_entries[name])
        if not routing and connection_count(header) > 1:
            faults.append(f"changed net {name} has no wiring")
        layers, unknown = routing_layers(routing, vias)
        used |= layers
        if unknown:
            faults.append(f"changed net {name} uses vias of no known definition: {' '.join(sorted(unknown))}")
        if layers & held_layers:
            faults.append(f"changed net {name} has shapes on {' '.join(sorted(layers & held_layers))}")
        if name in start_entries:
            start_layers, _ = routing_layers(entry_parts(start, start_entries[name])[1], vias)
            if start_layers & held_layers:
                faults.append(f"changed net {name} had shapes on {' '.join(sorted(start_layers & held_layers))} "
                              "in the start DEF, so those masks change")

    print(f"check: {held} held nets compared, {len(changed)} changed nets on {' '.join(sorted(used)) or 'no layer'}")
    for fault in faults[:50]:
        print(f"check: FAIL {fault}")
    if len(faults) > 50:
        print(f"check: FAIL and {len(faults) - 50} more")
    if faults:
        return 1
    print("check: PASS")
    return 0


# ----------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------

# Nets whose start wiring has a shape on a held layer. Rerouting one of
# them changes a held mask, so the patch must neither read nor move them.
def held(arguments):
    start = read_lines(arguments.start)
    vias = via_layers(arguments.tech_lef, start)
    held_layers = set(arguments.held_layers)
    entries = net_entries(start)
    names = []
    for name, span in entries.items():
        layers, unknown = routing_layers(entry_parts(start, span)[1], vias)
        if unknown:
            raise DefError(f"net {name} uses vias of no known definition: {' '.join(sorted(unknown))}")
        if layers & held_layers:
            names.append(name)
    with open(arguments.output, "w") as handle:
        handle.write("".join(f"{name}\n" for name in sorted(names)))
    print(f"held: {len(names)} of {len(entries)} nets have shapes on {' '.join(sorted(held_layers))}")


def main():
    parser = argparse.ArgumentParser(description="splice and check the wiring of a metal ECO")
    commands = parser.add_subparsers(dest="command", required=True)
    environment = os.environ.get

    splicing = commands.add_parser("splice", help="put the changed nets' wiring into the patched DEF")
    splicing.add_argument("--patched", default=environment("ECO_DEF"))
    splicing.add_argument("--routed", default=environment("ECO_ROUTE_DEF"))
    splicing.add_argument("--nets", default=environment("ECO_NETS"))
    splicing.add_argument("--output", default=environment("ECO_OUT"))

    checking = commands.add_parser("check", help="compare the spliced DEF with the start DEF")
    checking.add_argument("--start", default=environment("ECO_START_DEF"))
    checking.add_argument("--spliced", default=environment("ECO_OUT"))
    checking.add_argument("--nets", default=environment("ECO_NETS"))
    checking.add_argument("--tech-lef", default=os.path.join(
        environment("FLOW_HOME", ""), "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"))
    checking.add_argument("--held-layers", nargs="+", default=HELD_LAYERS)

    holding = commands.add_parser("held", help="list the nets with shapes on the held layers")
    holding.add_argument("--start", default=environment("ECO_START_DEF"))
    holding.add_argument("--output", default=environment("ECO_HELD"))
    holding.add_argument("--tech-lef", default=os.path.join(
        environment("FLOW_HOME", ""), "platforms/sky130hd/lef/sky130_fd_sc_hd.tlef"))
    holding.add_argument("--held-layers", nargs="+", default=HELD_LAYERS)

    arguments = parser.parse_args()
    missing = [name for name, value in vars(arguments).items() if value is None]
    if missing:
        parser.error(f"not given: {', '.join(missing)}")
    try:
        if arguments.command == "splice":
            splice(arguments)
            return 0
        if arguments.command == "held":
            held(arguments)
            return 0
        return check(arguments)
    except (DefError, OSError) as error:
        print(f"{arguments.command}: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
