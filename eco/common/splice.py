#!/usr/bin/env python3
"""Put the changed nets' wiring from the scratch routing into the connected DEF."""
import re
import sys


def sections(text, name):
    start = text.index(f"\n{name} ")
    end = text.index(f"\nEND {name}", start)
    return start, end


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


VIA = re.compile(r"VIA(\d)(\d)\w*")


def parse_path(text):
    """One routing statement as (layer, points, via, rect)."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    layer = tokens[0]
    points = []
    via = None
    rect = None
    index = 1
    while index < len(tokens):
        if tokens[index] == "(":
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            last = points[-1] if points else (None, None)
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            points.append((x, y))
            index = end + 1
        elif tokens[index] == "RECT":
            end = tokens.index(")", index)
            rect = " ".join(tokens[index:end + 1])
            index = end + 1
        elif VIA.fullmatch(tokens[index]):
            via = tokens[index]
            index += 1
        else:
            sys.exit(f"splice: unparsed routing word {tokens[index]} in: {text.strip()}")
    return layer, points, via, rect


def via_other(layer, via):
    low, high = VIA.fullmatch(via).groups()
    return f"M{high}" if layer == f"M{low}" else f"M{low}"


def path_points(layer, points, via):
    found = {(layer, x, y) for x, y in points}
    if via:
        found.add((via_other(layer, via), *points[-1]))
    return found


def format_path(layer, points, via, rect):
    words = [layer] + [f"( {x} {y} )" for x, y in points]
    if rect:
        words.append(rect)
    if via:
        words.append(via)
    return " ".join(words)


def on_segment(point, start, end):
    x, y = point
    (x1, y1), (x2, y2) = start, end
    if x1 == x2 == x:
        return min(y1, y2) < y < max(y1, y2)
    if y1 == y2 == y:
        return min(x1, x2) < x < max(x1, x2)
    return False


half = {}


def join_branch(old_routing, new_routing):
    """The branch's statements, each one starting on a point that the net's
    wiring already has, so that a reader joins the branch to it: segments
    turned to start at their known end, vias written from their known
    layer, in an order that reaches every statement. Where the branch meets
    an old segment between its ends, that segment is split there, which
    leaves its metal as it was. Returns the old and the new statements."""
    old = [parse_path(text) for text in old_routing]
    known = set()
    for layer, points, via, rect in old:
        known |= path_points(layer, points, via)

    def split_at(layer, point):
        for index, (old_layer, points, via, rect) in enumerate(old):
            if old_layer != layer or rect or len(points) != 2 or not on_segment(point, *points):
                continue
            old[index:index + 1] = [(layer, [points[0], point], None, None), (layer, [point, points[1]], via, None)]
            known.add((layer, *point))
            return True
        return False

    # A segment's end whose metal meets an old segment's, off its centre line
    # or past its end, moves onto that line: the metal that this adds lies
    # inside the two segments' own.
    def landing(layer, point):
        x, y = point
        for old_layer, points, via, rect in old:
            if old_layer != layer or rect or len(points) != 2:
                continue
            (x1, y1), (x2, y2) = points
            w = 2 * half[layer]
            if not (min(x1, x2) - w <= x <= max(x1, x2) + w and min(y1, y2) - w <= y <= max(y1, y2) + w):
                continue
            target = (min(max(x, min(x1, x2)), max(x1, x2)), min(max(y, min(y1, y2)), max(y1, y2)))
            if (layer, *target) in known or split_at(layer, target):
                return target
        return None

    pending = [parse_path(text) for text in new_routing]
    ordered = []
    while pending:
        chosen = None
        for attempt in ("known", "split"):
            for index, (layer, points, via, rect) in enumerate(pending):
                ends = [(layer, points[0], False)]
                if via and not rect and len(points) == 1:
                    ends.append((via_other(layer, via), points[0], False))
                if not via and not rect and len(points) == 2:
                    ends.append((layer, points[-1], True))
                for end_layer, point, turned in ends:
                    if (end_layer, *point) in known or (attempt == "split" and split_at(end_layer, point)):
                        chosen = (index, end_layer, points[::-1] if turned else points, via, rect)
                        break
                    if attempt == "split" and not via and not rect and len(points) == 2:
                        target = landing(end_layer, point)
                        if target:
                            moved = points[::-1] if turned else list(points)
                            moved[0] = target
                            chosen = (index, end_layer, moved, via, rect)
                            break
                if chosen:
                    break
            if chosen:
                break
        if not chosen:
            sys.exit(f"splice: a branch statement joins nothing that the net has: {format_path(*pending[0])}")
        index, layer, points, via, rect = chosen
        pending.pop(index)
        known |= path_points(layer, points, via)
        ordered.append(format_path(layer, points, via, rect))
    return [format_path(*statement) for statement in old], ordered


def via_names(text):
    if "\nVIAS " not in text:
        return {}
    start, end = sections(text, "VIAS")
    return net_entries(text[start:end])


def main():
    connected_path, scratch_path, changed_path, branch_path, trim_path, drc_path, tech_lef, out_path = sys.argv[1:9]
    layer = None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) > 1:
            layer = words[1]
        elif words[:1] == ["WIDTH"] and layer and layer not in half:
            half[layer] = float(words[1])
        elif words[:1] == ["END"] and words[1:] == [layer]:
            layer = None
    connected = open(connected_path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", connected)
    units = int(units.group(1)) if units else 1000
    for name in list(half):
        half[name] = max(1, int(round(half[name] * units / 2)))
    scratch = open(scratch_path).read()
    changed = open(changed_path).read().split()
    branches = [line.split()[0] for line in open(branch_path) if line.strip()]

    # The scratch session's violations name the held wires of a branched or
    # trimmed net too, where their special copies meet pins that the session
    # left off the net: a short with one of those pins, or a via's landing
    # pad that reads as too small without its pin. A trimmed net's pads count
    # so on M1 only, since a trim can leave a real stub above it. Any other
    # violation of such a net, and any violation of a net routed anew, is
    # real.
    trims = [line.split()[0] for line in open(trim_path) if line.strip()]
    kept_wires = branches + trims
    real = []
    for violation in open(drc_path).read().split("violation type:")[1:]:
        kind = violation.split("\n")[0].strip()
        sources = re.search(r"srcs:(.*)", violation).group(1).split()
        nets = [source[4:] for source in sources if source.startswith("net:")]
        layer = re.search(r"on Layer (\S+)", violation).group(1)
        if any(net in changed for net in nets):
            real.append(violation)
        elif any(net in kept_wires for net in nets):
            pin_short = kind == "Short" and len(nets) == 1 and len(sources) == 2
            pad = kind == "Min Area" and len(nets) == 1 and (layer == "M1" or nets[0] not in trims)
            if not (pin_short or pad):
                real.append(violation)
    if real:
        sys.exit(f"splice: {len(real)} routing violations on nets routed anew, branched or trimmed, "
                 f"first: {real[0].strip()}")

    start, end = sections(scratch, "NETS")
    routed = net_entries(scratch[start:end])
    start, end = sections(connected, "NETS")
    body = connected[start:end]
    entries = net_entries(body)

    for name in changed:
        if name not in routed or name not in entries:
            sys.exit(f"splice: net {name} missing from the scratch or the connected DEF")
        if "ROUTED" not in routed[name]:
            sys.exit(f"splice: net {name} was not routed")
        body = body.replace(entries[name], routed[name], 1)

    # a branch joins the net's own wiring, which stays as it was
    for name in branches:
        if name not in routed or "+ ROUTED" not in routed[name]:
            sys.exit(f"splice: branch of net {name} was not routed")
        entry = entries[name].rstrip()
        if not entry.endswith(";") or "+ ROUTED" not in entry:
            sys.exit(f"splice: net {name} has no wiring to branch from")
        branch = routed[name][routed[name].index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";")
        wiring = entry[entry.index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";")
        old_wiring, joined = join_branch(wiring.split("\n      NEW "), branch.split("\n      NEW "))
        merged = (entry[:entry.index("+ ROUTED")] + "+ ROUTED " + "\n      NEW ".join(old_wiring + joined) + " ;\n")
        body = body.replace(entries[name], merged, 1)

    # vias that the router made
    new_vias = {name: entry for name, entry in via_names(scratch).items() if name not in via_names(connected)}
    if new_vias:
        sys.exit(f"splice: the router made vias of its own ({', '.join(sorted(new_vias))})")

    open(out_path, "w").write(connected[:start] + body + connected[end:])
    print(f"splice: {len(changed)} nets routed anew, {len(branches)} branches")


main()
