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


def via_names(text):
    if "\nVIAS " not in text:
        return {}
    start, end = sections(text, "VIAS")
    return net_entries(text[start:end])


def main():
    connected_path, scratch_path, changed_path, branch_path, trim_path, drc_path, out_path = sys.argv[1:8]
    connected = open(connected_path).read()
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
        branch = routed[name][routed[name].index("+ ROUTED") + len("+ ROUTED"):].rstrip().rstrip(";").rstrip()
        merged = entry[:-1].rstrip() + "\n      NEW" + branch + " ;\n"
        body = body.replace(entries[name], merged, 1)

    # vias that the router made
    new_vias = {name: entry for name, entry in via_names(scratch).items() if name not in via_names(connected)}
    if new_vias:
        sys.exit(f"splice: the router made vias of its own ({', '.join(sorted(new_vias))})")

    open(out_path, "w").write(connected[:start] + body + connected[end:])
    print(f"splice: {len(changed)} nets routed anew, {len(branches)} branches")


main()
