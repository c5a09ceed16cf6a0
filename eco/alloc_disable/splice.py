#!/usr/bin/env python3
"""Put the changed nets' wiring from the scratch routing into the connected DEF."""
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
    connected_path, scratch_path, changed_path, branch_path, drc_path, out_path = sys.argv[1:7]
    connected = open(connected_path).read()
    scratch = open(scratch_path).read()
    changed = open(changed_path).read().split()
    branches = [line.split()[0] for line in open(branch_path) if line.strip()]

    # The scratch session's violations name the held wires too, where their
    # special copies meet pins that the session left off them. A violation
    # on a net routed anew is real.
    violations = open(drc_path).read().split("violation type:")
    on_new = [v for v in violations[1:] if any(f"net:{name}\n" in v or f"net:{name} " in v for name in changed)]
    if on_new:
        sys.exit(f"splice: {len(on_new)} routing violations on nets routed anew, first:{on_new[0].rstrip()}")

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
