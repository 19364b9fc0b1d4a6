#!/usr/bin/env python3
# Activity between the ends of two SAIF files of one simulation

import re
import sys

NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)")


class Scopes:
    def __init__(self):
        self.depth = 0
        self.open = []

    def step(self, line):
        found = re.match(r"^\s*\(INSTANCE (\S+)", line)
        if found:
            self.open.append((found.group(1), self.depth))
        self.depth += line.count("(") - line.count(")")
        while self.open and self.open[-1][1] >= self.depth:
            self.open.pop()

    def key(self, net):
        return "/".join(name for name, _ in self.open) + "/" + net


def read(path):
    text = open(path).read().splitlines()
    duration = None
    nets = {}
    scopes = Scopes()
    for line in text:
        if line.strip().startswith("(DURATION"):
            duration = int(line.split()[1].rstrip(")"))
        found = NET.match(line)
        if found:
            nets[scopes.key(found.group(2))] = tuple(int(found.group(k)) for k in (3, 4, 5))
        scopes.step(line)
    if duration is None:
        sys.exit(f"SAIF WINDOW FAIL: {path} has no DURATION")
    return text, duration, nets


def main(start_path, end_path):
    _, start_duration, start_nets = read(start_path)
    lines, end_duration, end_nets = read(end_path)
    window = end_duration - start_duration
    if window <= 0:
        sys.exit("SAIF WINDOW FAIL: the end run is not longer than the start run")
    print(f"window of {window} ps", file=sys.stderr)
    scopes = Scopes()
    out = []
    for line in lines:
        if line.strip().startswith("(DURATION"):
            out.append(f"(DURATION {window})")
            continue
        found = NET.match(line)
        if found:
            key = scopes.key(found.group(2))
            before = start_nets.get(key, (0, 0, 0))
            t0, t1, tc = (max(0, end - begin) for end, begin in zip(end_nets[key], before))
            out.append(f"{found.group(1)}({found.group(2)} (T0 {t0}) (T1 {t1}) (TZ 0) (TX 0) (TB 0) (TC {tc}))")
        else:
            out.append(line)
        scopes.step(line)
    print("\n".join(out))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: saif_window.py START.saif END.saif")
    main(sys.argv[1], sys.argv[2])
