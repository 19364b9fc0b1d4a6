#!/usr/bin/env python3
"""Merge an extracted SPEF with estimated parasitics for stale nets.

Usage: merge_spef.py EXTRACTED ESTIMATED STALE_NETS OUTPUT

EXTRACTED is OpenRCX's SPEF of the routed wiring (name map, R in ohm).
ESTIMATED is the resizer's placement estimate of every net
(estimate_parasitics -spef_file: literal names, R in kohm). STALE_NETS lists
one net name a line: the nets whose routed wiring no longer matches their
pins (made or changed by the ECO, or without wires). The output keeps the
extraction of every other net, drops the stale nets' extracted networks
(their coupling to kept nets turns into capacitance to ground on the kept
node), and takes the stale nets' networks from the estimate, with R in ohm.

OpenSTA's read_spef clears every net that its file leaves out, and an
incremental read of the estimate took the parasitics off coupled nets on a
trial, so both sources go into one file.

Exits non-zero on any line it cannot place, and when a stale net is in
neither source.
"""
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    extracted, estimated, stale_file, output = sys.argv[1:]
    with open(stale_file) as handle:
        stale = {unescape(line.strip()) for line in handle if line.strip()}

    with open(extracted) as handle:
        lines = handle.read().split("\n")
    # header and name map
    id_name = {}
    index = 0
    count = len(lines)
    while index < count and not lines[index].startswith("*D_NET"):
        line = lines[index]
        if line.startswith("*R_UNIT") and line.split()[1:] != ["1", "OHM"]:
            sys.exit(f"merge_spef: extraction R_UNIT not OHM: {line}")
        if line.startswith("*") and not line.startswith("*NAME_MAP"):
            fields = line.split()
            if len(fields) == 2 and fields[0][1:].isdigit():
                id_name[fields[0]] = fields[1]
        index += 1
    header_end = index
    stale_ids = {key for key, name in id_name.items() if unescape(name) in stale}

    def node_net(node):
        return node.split(":")[0]

    out = lines[:header_end]
    kept = 0
    dropped = 0
    grounded = 0
    found = set()
    section = None
    skip = False
    while index < count:
        line = lines[index]
        index += 1
        if line.startswith("*D_NET"):
            net = line.split()[1]
            name = id_name.get(net, net)
            skip = net in stale_ids or unescape(name) in stale
            if skip:
                dropped += 1
                found.add(unescape(name))
            else:
                kept += 1
            section = None
        if skip:
            continue
        if line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES") or line.startswith("*CONN") or line.startswith("*END"):
            section = None
        elif section == "cap":
            fields = line.split()
            if len(fields) == 4:
                if node_net(fields[2]) in stale_ids:
                    line = f"{fields[0]} {fields[1]} {fields[3]}"
                    grounded += 1
            elif len(fields) != 3 and line.strip():
                sys.exit(f"merge_spef: unparsed CAP line in {extracted}: {line}")
        out.append(line)

    # estimated networks of the stale nets
    taken = 0
    with open(estimated) as handle:
        est = handle.read().split("\n")
    unit_ok = False
    take = False
    section = None
    for line in est:
        if line.startswith("*R_UNIT"):
            unit_ok = line.split()[1:] == ["1", "KOHM"]
            if not unit_ok:
                sys.exit(f"merge_spef: estimate R_UNIT not 1 KOHM: {line}")
        if line.startswith("*D_NET"):
            name = unescape(line.split()[1])
            take = name in stale
            if take:
                taken += 1
                if name not in found:
                    found.add(name)
            section = None
        if not take:
            continue
        if line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
            section = None
        elif section == "res" and line.strip():
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"merge_spef: unparsed RES line in {estimated}: {line}")
            line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * 1000.0:.6g}"
        out.append(line)
        if line.startswith("*END"):
            out.append("")
            take = False
    if not unit_ok:
        sys.exit(f"merge_spef: no R_UNIT in {estimated}")
    missing = stale - found
    if missing:
        sys.exit(f"merge_spef: {len(missing)} stale nets in neither source, first {sorted(missing)[:3]}")
    with open(output + ".tmp", "w") as handle:
        handle.write("\n".join(out))
        handle.write("\n")
    import os
    os.replace(output + ".tmp", output)
    print(f"merge_spef: {kept} nets extracted, {dropped} stale dropped, {taken} estimated, "
          f"{grounded} coupling capacitances to stale nets grounded")


if __name__ == "__main__":
    main()
