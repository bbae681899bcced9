#!/usr/bin/env python3
"""Wiring of a metal-only change: trim, hold, route in a scratch design, splice.

prepare: from the edited DEF and the list of touched nets, writes the patched
DEF without the wiring of the nets to be routed again (and with the branches
to removed pins trimmed off the others), and a scratch DEF in which every
other wire is special wiring, so that the router can only add the new routes.
splice: puts the routes of the scratch design into the patched DEF.
"""

import argparse
import re
import sys

CUT_LAYERS = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"),
              "Via3": ("Metal3", "Metal4"), "Via4": ("Metal4", "Metal5"),
              "TopVia1": ("Metal5", "TopMetal1"), "TopVia2": ("TopMetal1", "TopMetal2")}
LOW_LAYERS = {"Metal1", "Metal2", "Metal3"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")


def fail(message):
    sys.exit(f"route_changes: {message}")


# DEF sections

def split_sections(text):
    """Returns the text before NETS, the net entries and the text after."""
    start = text.index("\nNETS ") + 1
    end = text.index("\nEND NETS", start) + 1
    body = text[start:end]
    first = body.index("\n") + 1
    entries = re.split(r"\n(?=    - )", body[first:].rstrip("\n"))
    return text[:start], entries, text[end:]


def entry_name(entry):
    return entry.split()[1]


def split_entry(entry):
    """Header (name, pins, properties) and the routing text after ROUTED."""
    match = re.search(r"\+ ROUTED ", entry)
    if not match:
        return entry.rstrip().rstrip(";").rstrip(), ""
    return entry[:match.start()].rstrip(), entry[match.end():].rstrip().rstrip(";").rstrip()


# Routing elements of a regular net: paths, vias and patches

def parse_routing(routing):
    elements = []
    for part in re.split(r"\bNEW\b", routing):
        tokens = part.strip()
        if not tokens:
            continue
        layer = tokens.split()[0]
        points = []
        last = None
        for x, y in POINT.findall(tokens):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            points.append(last)
        rest = POINT.sub(" ", tokens[len(layer):]).split()
        if "RECT" in tokens:
            numbers = [int(value) for value in re.search(r"RECT\s*\(([^)]*)\)", tokens).group(1).split()]
            x, y = points[0]
            elements.append({"kind": "rect", "layer": layer,
                             "box": (x + numbers[0], y + numbers[1], x + numbers[2], y + numbers[3]),
                             "text": tokens})
            continue
        if len(points) == 1 and rest:
            via = rest[-1]
            cut = re.match(r"(Via\d|TopVia\d)", via)
            if not cut:
                fail(f"unknown via {via}")
            bottom, top = CUT_LAYERS[cut.group(1)]
            elements.append({"kind": "via", "layer": layer, "point": points[0], "via": via,
                             "layers": (bottom, top), "text": tokens})
            continue
        if len(points) == 2 and rest in ([], ["TAPER"]):
            elements.append({"kind": "path", "layer": layer, "points": points, "text": tokens,
                             "taper": rest == ["TAPER"]})
            continue
        fail(f"unparsed routing element '{tokens}'")
    return elements


def element_layers(element):
    return element["layers"] if element["kind"] == "via" else (element["layer"],)


def on_path(point, path):
    (x0, y0), (x1, y1) = path
    x, y = point
    return min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1) and (x0 == x1 or y0 == y1)


def in_box(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def paths_meet(a, b):
    """Crossing or touching of two axis-parallel centre lines."""
    (ax0, ay0), (ax1, ay1) = a
    (bx0, by0), (bx1, by1) = b
    return (max(min(ax0, ax1), min(bx0, bx1)) <= min(max(ax0, ax1), max(bx0, bx1)) and
            max(min(ay0, ay1), min(by0, by1)) <= min(max(ay0, ay1), max(by0, by1)))


def touch_points(element, other, layer):
    """Points of element at which other touches it on layer (paths only)."""
    if other["kind"] == "via":
        return [other["point"]]
    if other["kind"] == "path":
        (x0, y0), (x1, y1) = element["points"]
        (u0, v0), (u1, v1) = other["points"]
        if x0 == x1:
            low, high = max(min(y0, y1), min(v0, v1)), min(max(y0, y1), max(v0, v1))
            return [(x0, low), (x0, high)]
        low, high = max(min(x0, x1), min(u0, u1)), min(max(x0, x1), max(u0, u1))
        return [(low, y0), (high, y0)]
    box = other["box"]
    (x0, y0), (x1, y1) = element["points"]
    if x0 == x1:
        return [(x0, max(min(y0, y1), box[1])), (x0, min(max(y0, y1), box[3]))]
    return [(max(min(x0, x1), box[0]), y0), (min(max(x0, x1), box[2]), y0)]


def touches(a, b, layer=None):
    common = set(element_layers(a)) & set(element_layers(b))
    if layer is not None:
        common &= {layer}
    if not common:
        return False
    kinds = (a["kind"], b["kind"])
    if kinds == ("via", "via"):
        return a["point"] == b["point"]
    if a["kind"] == "via" or b["kind"] == "via":
        via, other = (a, b) if a["kind"] == "via" else (b, a)
        if other["kind"] == "path":
            return on_path(via["point"], other["points"])
        return in_box(via["point"], other["box"])
    if kinds == ("path", "path"):
        return paths_meet(a["points"], b["points"])
    if a["kind"] == "rect" and b["kind"] == "rect":
        return not (a["box"][2] < b["box"][0] or b["box"][2] < a["box"][0] or
                    a["box"][3] < b["box"][1] or b["box"][3] < a["box"][1])
    path, rect = (a, b) if a["kind"] == "path" else (b, a)
    (x0, y0), (x1, y1) = path["points"]
    box = rect["box"]
    return not (max(x0, x1) < box[0] or box[2] < min(x0, x1) or max(y0, y1) < box[1] or box[3] < min(y0, y1))


def near_box(element, box, margin=600):
    """A via or path within margin of a patch, which may only abut its metal."""
    low_x, low_y, high_x, high_y = box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin
    if element["kind"] == "via":
        return in_box(element["point"], (low_x, low_y, high_x, high_y))
    (x0, y0), (x1, y1) = element["points"]
    return not (max(x0, x1) < low_x or high_x < min(x0, x1) or max(y0, y1) < low_y or high_y < min(y0, y1))


def touches_pin(element, pin_shapes, only=None):
    for layer, box in pin_shapes:
        if layer not in element_layers(element) or (only is not None and layer != only):
            continue
        if element["kind"] == "via" and in_box(element["point"], box):
            return True
        if element["kind"] == "path":
            (x0, y0), (x1, y1) = element["points"]
            if not (max(x0, x1) < box[0] or box[2] < min(x0, x1) or max(y0, y1) < box[1] or box[3] < min(y0, y1)):
                return True
        if element["kind"] == "rect":
            if not (element["box"][2] < box[0] or box[2] < element["box"][0] or
                    element["box"][3] < box[1] or box[3] < element["box"][1]):
                return True
    return False


def components(elements):
    count = len(elements)
    parent = list(range(count))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for i in range(count):
        for j in range(i + 1, count):
            if touches(elements[i], elements[j]):
                parent[root(i)] = root(j)
    return [root(index) for index in range(count)]


def trim(elements, kept_pins, removed_pins):
    """Drops the branches that end at no kept pin; shortens paths past their last contact.

    Patches count for nothing in these decisions: each goes with the via or
    path that it covers, and only when nothing else is left under it.
    """
    elements = [dict(element) for element in elements]
    changed = True
    while changed:
        changed = False
        for element in list(elements):
            at_pin = any(touches_pin(element, shapes) for shapes in kept_pins)
            others = [other for other in elements
                      if other is not element and other["kind"] != "rect" and touches(element, other)]
            if element["kind"] == "rect":
                near = [other for other in elements if other["kind"] != "rect" and near_box(other, element["box"])]
                if not near:
                    elements.remove(element)
                    changed = True
                continue
            if element["kind"] == "via":
                # a via is kept only while each of its two layers has a contact
                ends = [any(touches(element, other, layer) for other in others) or
                        any(touches_pin(element, shapes, layer) for shapes in kept_pins)
                        for layer in element["layers"]]
                if not all(ends):
                    elements.remove(element)
                    changed = True
                continue
            if at_pin:
                continue
            contacts = []
            for other in others:
                contacts.extend(touch_points(element, other, element["layer"]))
            (x0, y0), (x1, y1) = element["points"]
            if x0 == x1:
                span = [(x0, min(c[1] for c in contacts)), (x0, max(c[1] for c in contacts))] if contacts else None
            else:
                span = [(min(c[0] for c in contacts), y0), (max(c[0] for c in contacts), y0)] if contacts else None
            if span is None or span[0] == span[1]:
                elements.remove(element)
                changed = True
                continue
            if sorted(span) != sorted(element["points"]):
                element["points"] = span
                element["text"] = f"{element['layer']} ( {span[0][0]} {span[0][1]} ) ( {span[1][0]} {span[1][1]} )"
                changed = True
    for shapes in removed_pins:
        if any(touches_pin(element, shapes) for element in elements
               if not any(touches_pin(element, kept) for kept in kept_pins)):
            fail("a trimmed wire still reaches a removed pin")
    roots = set(components([element for element in elements if element["kind"] != "rect"]))
    if len(roots) != 1:
        fail(f"trimmed wiring falls into {len(roots)} pieces")
    for shapes in kept_pins:
        if not any(touches_pin(element, shapes) for element in elements):
            fail("trimmed wiring misses a kept pin")
    return elements


def write_routing(elements):
    lines = [element["text"] for element in elements]
    return "      + ROUTED " + "\n      NEW ".join(lines)


# Regular wiring as special wiring, with the same shapes

def layer_widths(lef_paths):
    widths = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*LAYER\s+(\S+)(.*?)\n\s*END\s+\1", text, re.S):
            width = re.search(r"\n\s*WIDTH\s+([\d.]+)", match.group(2))
            if width and "ROUTING" in match.group(2):
                widths[match.group(1)] = round(float(width.group(1)) * 1000)
    return widths


def rule_widths(head):
    rules = {}
    section = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", head, re.S)
    if section:
        for rule in re.finditer(r"- (\S+)(.*?);", section.group(1), re.S):
            rules[rule.group(1)] = {layer: int(width) for layer, width in
                                    re.findall(r"LAYER (\S+) WIDTH (\d+)", rule.group(2))}
    return rules


def special_routing(elements, widths, defaults):
    """Special wiring of the same shapes; a tapered path has the layer's own width."""
    parts = []
    for element in elements:
        layer = element["layer"]
        if element["kind"] == "via":
            x, y = element["point"]
            parts.append(f"{layer} 0 ( {x} {y} ) {element['via']}")
        elif element["kind"] == "path":
            width = defaults[layer] if element.get("taper") else widths[layer]
            if width % 2:
                fail(f"odd width {width} on {layer}")
            half = width // 2
            (x0, y0), (x1, y1) = element["points"]
            parts.append(f"{layer} {width} ( {x0} {y0} {half} ) ( {x1} {y1} {half} )")
        else:
            x0, y0, x1, y1 = element["box"]
            if (y1 - y0) % 2 == 0:
                middle = (y0 + y1) // 2
                parts.append(f"{layer} {y1 - y0} ( {x0} {middle} 0 ) ( {x1} {middle} 0 )")
            elif (x1 - x0) % 2 == 0:
                middle = (x0 + x1) // 2
                parts.append(f"{layer} {x1 - x0} ( {middle} {y0} 0 ) ( {middle} {y1} 0 )")
            else:
                # two strips one unit apart cover a patch with no even side
                width = y1 - y0 - 1
                for middle in (y0 + width // 2, y0 + width // 2 + 1):
                    parts.append(f"{layer} {width} ( {x0} {middle} 0 ) ( {x1} {middle} 0 )")
    return "      + ROUTED " + "\n      NEW ".join(parts)


# The list of touched nets from the edit step

def read_touched(path):
    nets = {}
    for line in open(path):
        words = line.split()
        if not words or words[0] != "net":
            continue
        pins = {}
        for word in words[2:]:
            fields = word.split(":")
            shapes = []
            for shape in fields[1:]:
                layer, *numbers = shape.split(",")
                shapes.append((layer, tuple(int(value) for value in numbers)))
            pins[fields[0].replace(chr(92), '')] = shapes
        nets[words[1]] = pins
    return nets


def def_name(name):
    plain = name.replace(chr(92), "")
    return plain.replace("[", "\\[").replace("]", "\\]")


def pin_key(entry_pin):
    inst, pin = entry_pin
    if inst == "PIN":
        return f"PIN/{pin}"
    return f"{inst.replace(chr(92), '')}/{pin}"


def prepare(args):
    text = open(args.edited).read()
    head, entries, tail = split_sections(text)
    start_text = open(args.start).read()
    _, start_entries, _ = split_sections(start_text)
    start_by_name = {entry_name(entry): entry for entry in start_entries}
    touched = read_touched(args.touched)
    wanted = {def_name(name): name for name in touched}
    widths = layer_widths(args.lef)
    rules = rule_widths(head)

    patched, held, jobs, report = [], [], [], []
    for entry in entries:
        name = entry_name(entry)
        header, routing = split_entry(entry)
        if name not in wanted:
            patched.append(entry)
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
            net_widths = dict(widths)
            if rule:
                net_widths.update(rules[rule.group(1)])
            special_header = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header)
            if routing:
                held.append(special_header + "\n" + special_routing(parse_routing(routing), net_widths, widths) + " ;")
            else:
                held.append(special_header + " ;")
            continue
        pins = touched[wanted[name]]
        old = start_by_name.get(name, "")
        _, old_routing = split_entry(old) if old else ("", "")
        old_elements = parse_routing(old_routing) if old_routing else []
        old_layers = {layer for element in old_elements for layer in element_layers(element)}
        old_pins = {pin_key(pin) for pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", split_entry(old)[0])} if old else set()
        new_pins = set(pins)
        gained = new_pins - old_pins
        removed = old_pins - new_pins
        if old_layers <= LOW_LAYERS:
            jobs.append(header + " ;")
            patched.append(header + " ;")
            report.append(f"route {name}: {len(old_elements)} elements on {' '.join(sorted(old_layers)) or 'none'} taken out, "
                          f"pins gained {' '.join(sorted(gained)) or '-'}, lost {' '.join(sorted(removed)) or '-'}")
            continue
        if gained:
            fail(f"{name} gains {sorted(gained)} but has wires on {sorted(old_layers - LOW_LAYERS)}")
        start_pins = {}
        for pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", split_entry(old)[0]):
            start_pins[pin_key(pin)] = None
        removed_shapes = [args_pin_shapes(args, name, pin) for pin in sorted(removed)]
        kept = trim(old_elements, list(pins.values()), removed_shapes)
        dropped = [element for element in old_elements
                   if element["text"] not in {kept_element["text"] for kept_element in kept}]
        dropped_layers = {layer for element in dropped for layer in element_layers(element)}
        if not dropped_layers <= LOW_LAYERS:
            fail(f"trimming {name} takes wire off {sorted(dropped_layers - LOW_LAYERS)}")
        routing_text = write_routing(kept)
        patched.append(header + "\n" + routing_text + " ;")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", header)
        held.append(re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", header) + "\n" +
                    special_routing(kept, widths if not rule else {**widths, **rules[rule.group(1)]}, widths) + " ;")
        report.append(f"trim {name}: lost {' '.join(sorted(removed))}, {len(old_elements) - len(kept)} of "
                      f"{len(old_elements)} elements changed or taken out, on {' '.join(sorted(dropped_layers))}")
    missing = set(wanted) - {entry_name(entry) for entry in entries}
    if missing:
        fail(f"touched nets missing from the DEF: {sorted(missing)}")

    with open(args.patched, "w") as out:
        out.write(head + f"NETS {len(patched)} ;\n" + "\n".join(patched) + "\n" + tail)

    # scratch design: power and every held wire special, the jobs regular
    special_start = head.index("\nSPECIALNETS ") + 1
    special_end = head.index("\nEND SPECIALNETS", special_start) + 1
    special_body = head[special_start:special_end]
    count = int(special_body.split()[1])
    special_entries = special_body[special_body.index("\n") + 1:]
    scratch_head = (head[:special_start] + f"SPECIALNETS {count + len(held)} ;\n" + special_entries +
                    "\n".join(held) + "\n" + head[special_end:])
    with open(args.scratch, "w") as out:
        out.write(scratch_head + f"NETS {len(jobs)} ;\n" + "\n".join(jobs) + "\n" + tail)
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


def args_pin_shapes(args, net, pin):
    """Shapes of a pin that has left the net, from the start's touched list."""
    for line in open(args.touched):
        words = line.split()
        if words and words[0] == "net":
            for word in words[2:]:
                fields = word.split(":")
                if fields[0].replace(chr(92), "") == pin:
                    return [(shape.split(",")[0], tuple(int(value) for value in shape.split(",")[1:]))
                            for shape in fields[1:]]
    fail(f"no shapes for the removed pin {pin} of {net}")


def splice(args):
    head, entries, tail = split_sections(open(args.patched).read())
    _, routed_entries, _ = split_sections(open(args.routed).read())
    routes = {}
    for entry in routed_entries:
        header, routing = split_entry(entry)
        if not routing:
            fail(f"{entry_name(entry)} was not routed")
        layers = {layer for element in parse_routing(routing) for layer in element_layers(element)}
        if not layers <= LOW_LAYERS:
            fail(f"{entry_name(entry)} was routed on {sorted(layers - LOW_LAYERS)}")
        routes[entry_name(entry)] = routing
    result = []
    for entry in entries:
        name = entry_name(entry)
        if name in routes:
            header, routing = split_entry(entry)
            if routing:
                fail(f"{name} is routed in both designs")
            entry = header + "\n      + ROUTED " + routes.pop(name) + " ;"
        result.append(entry)
    if routes:
        fail(f"routed nets missing from the patched DEF: {sorted(routes)}")
    with open(args.out, "w") as out:
        out.write(head + f"NETS {len(result)} ;\n" + "\n".join(result) + "\n" + tail)


def spef(args):
    """The start's extraction without the touched nets, its capacitance scaled."""
    touched = {def_name(name).replace(chr(92), "") for name in read_touched(args.touched)}
    text = open(args.spef).read()
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text[:text.index("*PORTS")] if "*PORTS" in text else text, re.M))
    sections = re.split(r"(?m)^(?=\*D_NET )", text)
    kept = [sections[0]]
    dropped = 0
    for section in sections[1:]:
        key = section.split()[1]
        name = names.get(key[1:], key) if key.startswith("*") else key
        if name.replace(chr(92), "") in touched:
            dropped += 1
            continue
        kept.append(section)
    result = "".join(kept)
    result = re.sub(r"(?m)^\*C_UNIT 1 PF", f"*C_UNIT {args.scale} PF", result)
    open(args.out, "w").write(result)
    print(f"spef: {dropped} touched nets left to the estimates")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--start", required=True, help="DEF of the start layout")
    step.add_argument("--edited", required=True, help="DEF after the connection changes")
    step.add_argument("--touched", required=True, help="touched nets from the edit step")
    step.add_argument("--lef", nargs="+", required=True, help="technology LEF")
    step.add_argument("--patched", required=True)
    step.add_argument("--scratch", required=True)
    step.add_argument("--report", required=True)
    step = commands.add_parser("spef")
    step.add_argument("--spef", required=True)
    step.add_argument("--touched", required=True)
    step.add_argument("--scale", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("splice")
    step.add_argument("--patched", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--out", required=True)
    args = parser.parse_args()
    {"prepare": prepare, "spef": spef, "splice": splice}[args.command](args)


if __name__ == "__main__":
    main()
