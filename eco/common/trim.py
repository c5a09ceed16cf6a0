#!/usr/bin/env python3
"""Trim the wires of nets that lost pins in the change, in the connected DEF.

A net that lost pins and has wires above the ECO's top layer keeps its
wiring but for the pieces that served only the lost pins: pieces are taken
off from those pins back to the last branch point, as long as they lie at
or below the top layer. Anything else stops the ECO.

Usage: trim.py TECH_LEF TOP_LAYER CONNECTED_DEF TRIM_NETS TRIM_PINS
"""
import re
import sys


def layer_widths(lef_path):
    widths = {}
    order = []
    layer = None
    for line in open(lef_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and words[:1] == ["TYPE"] and words[1] == "ROUTING":
            order.append(layer)
        elif layer and words[:1] == ["WIDTH"] and layer in order and layer not in widths:
            widths[layer] = float(words[1])
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
    return widths, order


def net_entries(body):
    entries = {}
    name = None
    lines = []
    for line in body.splitlines(keepends=True):
        if line.startswith("    - "):
            name = line.split()[1]
            lines = [line]
        elif name is not None:
            lines.append(line)
        if name is not None and line.rstrip().endswith(";"):
            entries[name] = "".join(lines)
            name = None
    return entries


class Piece:
    """One routing statement: its text, the boxes of metal it holds, and its
    kind: a wire, a via, or a patch (a rectangle that only adds area)."""

    def __init__(self, text, boxes, kind):
        self.text = text
        self.boxes = boxes
        self.kind = kind


def parse_piece(text, half, upper):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    points = []
    boxes = []
    index = 1
    last = None
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
            index = end + 1
        elif token == "RECT":
            end = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:end])
            x, y = points[-1]
            boxes.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            index = end + 1
        elif token in ("MASK", "STYLE"):
            index += 2
        elif re.fullmatch(r"VIA\d+\w*", token):
            x, y = points[-1]
            top = upper[layer]
            boxes.append((layer, x - half[layer], y - half[layer], x + half[layer], y + half[layer]))
            boxes.append((top, x - half[top], y - half[top], x + half[top], y + half[top]))
            index += 1
        else:
            sys.exit(f"trim: unparsed routing word {token} in: {text.strip()}")
    if len(points) == 1 and not boxes:
        x, y = points[0]
        boxes.append((layer, x - half[layer], y - half[layer], x + half[layer], y + half[layer]))
    kind = "via" if any(re.fullmatch(r"VIA\d+\w*", token) for token in tokens) else "wire"
    if "RECT" in tokens and len(points) == 1:
        kind = "patch"
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        w = half[layer]
        boxes.append((layer, min(x1, x2) - w, min(y1, y2) - w, max(x1, x2) + w, max(y1, y2) + w))
    return Piece(text, boxes, kind)


def touch(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def component(start, neighbours, alive):
    seen = {start}
    front = [start]
    while front:
        node = front.pop()
        for other in neighbours[node]:
            if other in alive and other not in seen:
                seen.add(other)
                front.append(other)
    return seen


def main():
    tech_lef, top_layer, def_path, nets_path, pins_path = sys.argv[1:6]
    widths, order = layer_widths(tech_lef)
    units = 1000
    text = open(def_path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    half = {layer: max(1, int(round(width * units / 2))) for layer, width in widths.items()}
    upper = dict(zip(order, order[1:]))
    top_index = order.index(top_layer)

    trims = [line.split() for line in open(nets_path) if line.strip()]
    pins = {}
    for line in open(pins_path):
        net, use, pin, layer, *box = line.split()
        pins.setdefault(net, []).append((use, pin, (layer, *(int(value) for value in box))))

    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[start:end]
    entries = net_entries(body)
    for name, *lost in trims:
        entry = entries[name]
        head, routed = entry.split("+ ROUTED", 1)
        routed = routed.rstrip().rstrip(";")
        pieces = [parse_piece(piece, half, upper) for piece in routed.split("\n      NEW ")]
        neighbours = [set() for _ in pieces]
        for i, first in enumerate(pieces):
            for j in range(i + 1, len(pieces)):
                if any(touch(a, b) for a in first.boxes for b in pieces[j].boxes):
                    neighbours[i].add(j)
                    neighbours[j].add(i)

        def touching(pin_box):
            return {i for i, piece in enumerate(pieces) if any(touch(pin_box, box) for box in piece.boxes)}

        kept = set()
        dropped = set()
        for use, pin, box in pins.get(name, []):
            (kept if use == "KEEP" else dropped).update(touching(box))
        if not kept:
            sys.exit(f"trim: net {name} reaches none of its kept pins")
        alive = set(range(len(pieces)))
        every = component(next(iter(kept)), neighbours, alive)
        if not (kept | dropped) <= every:
            sys.exit(f"trim: net {name} is not one piece of metal as read here; nothing trimmed")

        # Take off what served only the lost pins, working out from them: a
        # piece on a lost pin, a wire or via left with one neighbour (patches
        # aside), a via left with nothing on one of its layers, and a patch
        # left on nothing. Every removal keeps the kept pins joined.
        def solid(i):
            return {j for j in neighbours[i] & alive if pieces[j].kind != "patch"}

        def loose(i):
            piece = pieces[i]
            if i in dropped:
                return True
            if piece.kind == "patch":
                return not solid(i)
            if len(solid(i)) <= 1:
                return True
            if piece.kind == "via":
                for layer in {box[0] for box in piece.boxes}:
                    mine = [box for box in piece.boxes if box[0] == layer]
                    if not any(touch(a, b) for j in solid(i) for a in mine for b in pieces[j].boxes):
                        return True
            return False

        removed = set()
        work = sorted(dropped - kept)
        while work:
            i = work.pop()
            if i not in alive or i in kept or not loose(i):
                continue
            rest = alive - {i}
            if not component(next(iter(kept)), neighbours, rest) >= kept:
                continue
            alive.discard(i)
            removed.add(i)
            work.extend(sorted(neighbours[i] & alive))
        if not component(next(iter(kept)), neighbours, alive) >= kept:
            sys.exit(f"trim: net {name} would come apart")
        for i in removed:
            for box in pieces[i].boxes:
                if order.index(box[0]) > top_index:
                    sys.exit(f"trim: net {name} would lose wire on {box[0]}, above {top_layer}")
        if not removed:
            sys.exit(f"trim: nothing to take off net {name}")
        for use, pin, box in pins.get(name, []):
            if use == "DROP" and touching(box) & alive:
                sys.exit(f"trim: net {name} keeps metal on the pin {pin} that it lost")
        kept_text = [pieces[i].text.strip() for i in range(len(pieces)) if i in alive]
        new_entry = head + "+ ROUTED " + "\n      NEW ".join(kept_text) + " ;\n"
        body = body.replace(entry, new_entry, 1)
        print(f"trim: {name} loses {len(removed)} of {len(pieces)} pieces, for {len(lost)} pins")

    open(def_path, "w").write(text[:start] + body + text[end:])


main()
