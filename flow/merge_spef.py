#!/usr/bin/env python3
"""Merge an extracted SPEF with estimated parasitics for stale nets.

Usage: merge_spef.py EXTRACTED ESTIMATED STALE_NETS OUTPUT [ROUTED ROUTED_NETS]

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

ROUTED is the resizer's global-route estimate (estimate_parasitics
-global_routing -spef_file, the same format as ESTIMATED), and ROUTED_NETS
lists the stale nets that have a global route: each of them takes its
network from ROUTED where that network joins every pin that the net's
*CONN section names, and from ESTIMATED otherwise.

Exits non-zero on any line it cannot place, and when a stale net is in
neither source.
"""
import sys


def unescape(name):
    return name.replace("\\", "")


def read_networks(path):
    """Each net's lines (D_NET to END) of an estimate, by unescaped name;
    checks the resistance unit and the RES lines."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    nets = {}
    unit_ok = False
    current = None
    section = None
    for line in lines:
        if line.startswith("*R_UNIT"):
            unit_ok = line.split()[1:] == ["1", "KOHM"]
            if not unit_ok:
                sys.exit(f"merge_spef: estimate R_UNIT not 1 KOHM: {line}")
        if line.startswith("*D_NET"):
            current = unescape(line.split()[1])
            nets[current] = []
            section = None
        if current is None:
            continue
        if line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
            section = None
        elif section == "res" and line.strip():
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"merge_spef: unparsed RES line in {path}: {line}")
            line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * 1000.0:.6g}"
        nets[current].append(line)
        if line.startswith("*END"):
            current = None
    if not unit_ok:
        sys.exit(f"merge_spef: no R_UNIT in {path}")
    return nets


def joins_every_pin(network):
    """Whether every pin of the net's *CONN section ends a resistor."""
    pins = set()
    nodes = set()
    section = None
    for line in network:
        if line.startswith("*CONN"):
            section = "conn"
            continue
        if line.startswith("*RES"):
            section = "res"
            continue
        if line.startswith("*CAP") or line.startswith("*END"):
            section = None
            continue
        fields = line.split()
        if section == "conn" and len(fields) >= 2 and fields[0] in ("*I", "*P"):
            pins.add(unescape(fields[1]))
        elif section == "res" and len(fields) == 4:
            nodes.add(unescape(fields[1]))
            nodes.add(unescape(fields[2]))
    return len(pins) < 2 or pins <= nodes


def main():
    if len(sys.argv) not in (5, 7):
        sys.exit(__doc__)
    extracted, estimated, stale_file, output = sys.argv[1:5]
    with open(stale_file) as handle:
        stale = {unescape(line.strip()) for line in handle if line.strip()}
    routed_networks = {}
    routed_names = set()
    if len(sys.argv) == 7:
        routed_networks = read_networks(sys.argv[5])
        with open(sys.argv[6]) as handle:
            routed_names = {unescape(line.strip()) for line in handle if line.strip()}
        if not routed_names <= stale:
            sys.exit(f"merge_spef: {len(routed_names - stale)} routed nets not in the stale list, "
                     f"first {sorted(routed_names - stale)[:3]}")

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

    # estimated networks of the stale nets: the global-route estimate where
    # it joins every pin, the placement estimate otherwise
    placed_networks = read_networks(estimated)
    taken = 0
    routed_taken = 0
    routed_short = 0
    for name in sorted(stale):
        network = None
        if name in routed_names:
            network = routed_networks.get(name)
            if network is not None and joins_every_pin(network):
                routed_taken += 1
            else:
                network = None
                routed_short += 1
        if network is None:
            network = placed_networks.get(name)
        if network is None:
            continue
        taken += 1
        found.add(name)
        out.extend(network)
        out.append("")
    missing = stale - found
    if missing:
        sys.exit(f"merge_spef: {len(missing)} stale nets in neither source, first {sorted(missing)[:3]}")
    with open(output + ".tmp", "w") as handle:
        handle.write("\n".join(out))
        handle.write("\n")
    import os
    os.replace(output + ".tmp", output)
    print(f"merge_spef: {kept} nets extracted, {dropped} stale dropped, {taken} estimated "
          f"({routed_taken} on their global routes, {routed_short} of the routed list on the "
          f"placement estimate for a pin without route), "
          f"{grounded} coupling capacitances to stale nets grounded")


if __name__ == "__main__":
    main()
