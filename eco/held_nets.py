#!/usr/bin/env python3
"""Held-wires DEF for a metal-only ECO route, and the splice of its result.

hold: every net outside the changed list leaves NETS, and its wiring becomes routing
blockages of the same shapes, so that the detailed router routes only the changed nets
around wiring that stays exactly as it is. A net routed again whole keeps its pins and
loses its wiring. A net that only gains pins keeps its wiring as the shapes of one pin,
so that the router adds a branch from it to each new pin.
splice: the routed nets' entries of the scratch DEF replace theirs in the patched DEF,
and each branch is appended to its net's wiring.
wires: the routed nets' wiring of the scratch DEF as steps that a database session
replays onto its own nets."""

import argparse
import re
import sys

WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32}

# the kit's vias as (layer, x1, y1, x2, y2) around their origin, from its technology LEF
VIAS = {}


def read_vias(lef):
    text = open(lef).read()
    units = 1000
    for match in re.finditer(r"^VIA (\S+) .*?^END \1", text, re.M | re.S):
        shapes = []
        layer = None
        for line in match.group(0).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
                shapes.append((layer, x1, y1, x2, y2))
        VIAS[match.group(1)] = shapes


def sections(text, name):
    start = re.search(r"^%s \d+ ;\n" % name, text, re.M)
    end = re.search(r"^END %s\n" % name, text, re.M)
    if not start or not end:
        sys.exit("FAIL no %s section" % name)
    return start, end


def net_entries(body):
    """Each entry of a NETS section: (name, text from '- ' to ';')."""
    entries = []
    for match in re.finditer(r"^    - (\S+) (.*?;)\n", body, re.M | re.S):
        entries.append((match.group(1), match.group(0)))
    return entries


def point(token_x, token_y, last):
    x = last[0] if token_x == "*" else int(token_x)
    y = last[1] if token_y == "*" else int(token_y)
    return x, y


def wiring_rects(routing):
    """Regular wiring as rectangles (layer, x1, y1, x2, y2): each segment with its
    extensions, each via's three shapes and each RECT patch."""
    rects = []
    for statement in re.split(r"\s+NEW\s+", routing.strip()):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        if layer not in WIDTHS:
            sys.exit("FAIL wiring on layer %s" % layer)
        width = WIDTHS[layer]
        index = 1
        points = []
        last = (0, 0)
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) not in (2, 3):
                    sys.exit("FAIL point %s" % values)
                last = point(values[0], values[1], last)
                extension = int(values[2]) if len(values) == 3 else width // 2
                points.append((last, extension))
                index = close + 1
            elif token == "RECT":
                values = tokens[index + 2:index + 6]
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    sys.exit("FAIL patch %s" % statement)
                dx1, dy1, dx2, dy2 = (int(value) for value in values)
                x, y = last
                rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
                index += 7
            elif token in VIAS:
                x, y = last
                for via_layer, x1, y1, x2, y2 in VIAS[token]:
                    rects.append((via_layer, x + x1, y + y1, x + x2, y + y2))
                index += 1
            else:
                sys.exit("FAIL token %s in %s" % (token, statement))
        for (start, start_ext), (end, end_ext) in zip(points, points[1:]):
            (x1, y1), (x2, y2) = start, end
            if y1 == y2:
                low, high = sorted([(x1, start_ext), (x2, end_ext)])
                rects.append((layer, low[0] - low[1], y1 - width // 2, high[0] + high[1], y1 + width // 2))
            elif x1 == x2:
                low, high = sorted([(y1, start_ext), (y2, end_ext)])
                rects.append((layer, x1 - width // 2, low[0] - low[1], x1 + width // 2, high[0] + high[1]))
            else:
                sys.exit("FAIL diagonal segment in %s" % statement)
    return rects


def extended_pins(path):
    pins = {}
    for line in open(path):
        net, inst, pin = line.split()
        pins.setdefault(net, []).append((inst, pin))
    return pins


def hold(arguments):
    read_vias(arguments.tech_lef)
    text = open(arguments.patched_def).read()
    changed = set(open(arguments.changed).read().split())
    rerouted = set(open(arguments.rerouted).read().split())
    extended = extended_pins(arguments.extended)
    nets_start, nets_end = sections(text, "NETS")
    entries = net_entries(text[nets_start.end():nets_end.start()])
    missing = changed - {name for name, _ in entries}
    if missing:
        sys.exit("FAIL changed nets not in the DEF: %s" % " ".join(sorted(missing)))

    kept = []
    blockages = []
    taps = []
    held = 0
    for name, entry in entries:
        header, _, routing = entry.partition("+ ROUTED")
        routing = routing.rstrip().rstrip(";")
        if name in changed and (name in rerouted or not routing):
            kept.append(header.rstrip() + " ;\n" if routing else entry)
            continue
        rects = wiring_rects(routing) if routing else []
        if name in changed and name in extended:
            # the branch may start only on the layers that this pass routes
            metal = [rect for rect in rects if rect[0] in WIDTHS and int(rect[0][1:]) <= int(arguments.top_layer[1:])]
            shapes = "".join("\n        + LAYER %s ( %d %d ) ( %d %d )" % rect for rect in metal)
            taps.append("    - %s__tap + NET %s + DIRECTION INOUT + USE SIGNAL\n      + PORT%s\n"
                        "        + FIXED ( 0 0 ) N ;\n" % (name, name, shapes))
            pins = " ".join("( %s %s )" % pin for pin in extended[name])
            use = re.search(r"\+ USE (\w+)", header)
            kept.append("    - %s %s ( PIN %s__tap ) + USE %s ;\n" % (name, pins, name, use.group(1) if use else "SIGNAL"))
            # Above the pass's layers the net's wiring is left out: this pass routes
            # nothing there, and as blockage it would abut the net's own pin shapes.
            top = int(arguments.top_layer[1:])
            rects = [rect for rect in rects if rect not in metal and int(rect[0][1:]) < top]
        elif name in changed:
            sys.exit("FAIL %s changed, but neither routed again nor extended" % name)
        else:
            held += 1
        for rect in rects:
            blockages.append("    - LAYER %s RECT ( %d %d ) ( %d %d ) ;\n" % rect)

    body = text[:nets_start.start()] + "NETS %d ;\n" % len(kept) + "".join(kept) + text[nets_end.start():]

    # A held net's port would be a net of one pin beside its own wiring, which the router
    # reports as a short: the port's shapes become blockage too.
    pins_header = re.search(r"^PINS (\d+) ;\n", body, re.M)
    pins_end = re.search(r"^END PINS\n", body, re.M)
    routed_names = {name for name, _ in entries if name in changed}
    ports = []
    for match in re.finditer(r"^    - \S+ \+ NET (\S+) .*?;\n", body[pins_header.end():pins_end.start()], re.M | re.S):
        pin = match.group(0)
        if match.group(1) in routed_names or "+ USE POWER" in pin or "+ USE GROUND" in pin:
            ports.append(pin)
            continue
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", pin)
        if not place or place.group(3) != "N":
            sys.exit("FAIL port shape of %s" % match.group(1))
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", pin):
            blockages.append("    - LAYER %s RECT ( %d %d ) ( %d %d ) ;\n"
                             % (layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    body = body[:pins_header.start()] + "PINS %d ;\n" % (len(ports) + len(taps)) \
        + "".join(ports) + "".join(taps) + body[pins_end.start():]
    existing = re.search(r"^BLOCKAGES (\d+) ;\n(.*?)^END BLOCKAGES\n", body, re.M | re.S)
    if existing:
        count = int(existing.group(1)) + len(blockages)
        body = body[:existing.start()] + "BLOCKAGES %d ;\n" % count + existing.group(2) + "".join(blockages) \
            + "END BLOCKAGES\n" + body[existing.end():]
    else:
        anchor = re.search(r"^SPECIALNETS ", body, re.M)
        body = body[:anchor.start()] + "BLOCKAGES %d ;\n" % len(blockages) + "".join(blockages) \
            + "END BLOCKAGES\n\n" + body[anchor.start():]
    open(arguments.out, "w").write(body)
    print("held %d nets as %d blockage shapes; %d nets to route, %d of them as branches"
          % (held, len(blockages), len(kept), len(taps)))


def splice(arguments):
    text = open(arguments.patched_def).read()
    routed_text = open(arguments.routed_def).read()
    changed = set(open(arguments.changed).read().split())
    extended = extended_pins(arguments.extended)
    routed_start, routed_end = sections(routed_text, "NETS")
    routed = dict(net_entries(routed_text[routed_start.end():routed_end.start()]))
    missing = changed - set(routed)
    if missing:
        sys.exit("FAIL changed nets not in the routed DEF: %s" % " ".join(sorted(missing)))
    nets_start, nets_end = sections(text, "NETS")
    entries = net_entries(text[nets_start.end():nets_end.start()])
    body = []
    branches = 0
    for name, entry in entries:
        if name not in changed:
            body.append(entry)
            continue
        header, _, routing = routed[name].partition("+ ROUTED")
        if not routing:
            sys.exit("FAIL %s has no wiring in the routed DEF" % name)
        old_header, _, old_routing = entry.partition("+ ROUTED")
        if name in extended and old_routing:
            body.append(entry.rstrip().rstrip(";").rstrip() + "\n      NEW " + routing.strip().rstrip(";").rstrip() + " ;\n")
            branches += 1
        else:
            body.append(old_header.rstrip().rstrip(";").rstrip() + "\n      + ROUTED " + routing.strip() + "\n")
    open(arguments.out, "w").write(text[:nets_start.end()] + "".join(body) + text[nets_end.start():])
    print("spliced %d routed nets, %d of them branches" % (len(changed), branches))


def wires(arguments):
    """Writes the routed nets' wiring as plain steps for odb's wire encoder: net, path
    with its layer, point with an optional extension, via and rect (offsets from the
    last point)."""
    read_vias(arguments.tech_lef)
    text = open(arguments.routed_def).read()
    changed = set(open(arguments.changed).read().split())
    routed_start, routed_end = sections(text, "NETS")
    routed = dict(net_entries(text[routed_start.end():routed_end.start()]))
    missing = changed - set(routed)
    if missing:
        sys.exit("FAIL changed nets not in the routed DEF: %s" % " ".join(sorted(missing)))
    lines = []
    for name in sorted(changed):
        _, _, routing = routed[name].partition("+ ROUTED")
        routing = routing.rstrip().rstrip(";")
        if not routing.strip():
            sys.exit("FAIL %s has no wiring in the routed DEF" % name)
        lines.append("net %s" % name)
        for statement in re.split(r"\s+NEW\s+", routing.strip()):
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            if tokens[0] not in WIDTHS:
                sys.exit("FAIL wiring on layer %s" % tokens[0])
            lines.append("path %s" % tokens[0])
            index = 1
            last = (0, 0)
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    if len(values) not in (2, 3):
                        sys.exit("FAIL point %s" % values)
                    last = point(values[0], values[1], last)
                    lines.append("point %d %d%s" % (last + ((" " + values[2]) if len(values) == 3 else "",)))
                    index = close + 1
                elif token == "RECT":
                    if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        sys.exit("FAIL patch %s" % statement)
                    lines.append("rect %s" % " ".join(tokens[index + 2:index + 6]))
                    index += 7
                elif token in VIAS:
                    lines.append("via %s" % token)
                    index += 1
                else:
                    sys.exit("FAIL token %s in %s" % (token, statement))
    open(arguments.out, "w").write("\n".join(lines) + "\n")
    print("wrote the wiring of %d routed nets" % len(changed))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("top_layer")
    hold_parser.add_argument("tech_lef")
    hold_parser.add_argument("patched_def")
    hold_parser.add_argument("changed")
    hold_parser.add_argument("rerouted")
    hold_parser.add_argument("extended")
    hold_parser.add_argument("out")
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("patched_def")
    splice_parser.add_argument("routed_def")
    splice_parser.add_argument("changed")
    splice_parser.add_argument("extended")
    splice_parser.add_argument("out")
    wires_parser = commands.add_parser("wires")
    wires_parser.add_argument("tech_lef")
    wires_parser.add_argument("routed_def")
    wires_parser.add_argument("changed")
    wires_parser.add_argument("out")
    arguments = parser.parse_args()
    {"hold": hold, "splice": splice, "wires": wires}[arguments.command](arguments)


if __name__ == "__main__":
    main()
