#!/usr/bin/env python3
"""Tables behind the flow's hold and slew margins, from the measurements of flow/measure.tcl on the tree stage's
database (placement estimate) and on the routed database with sign-off's and with the flow's parasitics, the scan
chain order, the hold buffer chains and both extractions' SPEF files at the slow corner."""

import argparse
import statistics
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"margins.py: {message}")


def read_table(path, columns):
    rows = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header[: len(columns)] != columns:
            fail(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            rows[fields[0]] = fields[1:]
    if not rows:
        fail(f"{path} has no rows")
    return rows


def registers(path):
    table = read_table(path, ["register", "leaf", "clock_arrival", "scd_hold", "d_hold", "scd_behind_hold_buffer"])
    try:
        return {name: (leaf, float(arrival), float(scd), float(d), behind == "1")
                for name, (leaf, arrival, scd, d, behind) in table.items()}
    except ValueError as error:
        fail(f"{path}: {error}")


def chains(path):
    order = defaultdict(list)
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 2 or not fields[0].isdigit():
                fail(f"{path}:{number}: unreadable line")
            order[fields[0]].append(fields[1])
    return order


def spef_caps(path):
    names = {}
    caps = {}
    unit = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, name = line.split()[1:3]
                unit = float(value) * {"PF": 1.0, "FF": 1e-3}[name.upper()]
            elif line.startswith("*D_NET"):
                _, net, cap = line.split()[:3]
                caps[names.get(net, net).replace("\\", "")] = float(cap) * unit
            elif line.startswith("*") and line[1:2].isdigit():
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
    if unit is None or not caps:
        fail(f"{path} has no capacitance unit or no nets")
    return caps


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True, help="measure.tcl on the tree stage, placement estimate")
    parser.add_argument("--signoff", required=True, help="measure.tcl on the routed layout, sign-off's parasitics")
    parser.add_argument("--flow", required=True, help="measure.tcl on the routed layout, the flow's parasitics")
    parser.add_argument("--chains", required=True, help="the scan chain order (reports/scan_chains.txt)")
    parser.add_argument("--hold-chains", required=True, help="hold buffer chains of the routed layout")
    parser.add_argument("--nets", required=True, help="routed length and span of the signal nets")
    parser.add_argument("--flow-spef", required=True, help="the flow's SPEF at the slow corner")
    parser.add_argument("--signoff-spef", required=True, help="sign-off's SPEF at the slow corner")
    parser.add_argument("--near", type=float, default=0.35,
                        help="ends whose hold slack behind the tree is below this count as near the margin (ns)")
    args = parser.parse_args()

    tree = registers(args.tree)
    routed = registers(args.signoff)
    flow = registers(args.flow)

    # hold buffer chains by the pins that they feed
    fed = defaultdict(int)
    for _, (driver, pins) in read_table(args.hold_chains, ["head", "driver", "pins_fed"]).items():
        fed[pins] += 1
    print(f"hold buffer chains: {sum(fed.values())}")
    for pins, count in sorted(fed.items(), key=lambda item: -item[1]):
        print(f"  feeding {pins}: {count}")

    # shift links by clock leaf
    links = {"one leaf": [], "two leaves": []}
    for order in chains(args.chains).values():
        for launch, capture in zip(order, order[1:]):
            if launch not in tree or capture not in tree or capture not in routed:
                fail(f"link {launch} -> {capture} is not in the measurements")
            kind = "one leaf" if tree[launch][0] == tree[capture][0] else "two leaves"
            links[kind].append((launch, capture))
    print("shift links (scan order):")
    for kind, pairs in links.items():
        behind = sum(1 for _, capture in pairs if routed[capture][4])
        skew = [(routed[c][1] - routed[l][1]) - (tree[c][1] - tree[l][1]) for l, c in pairs]
        loss = [tree[c][2] - routed[c][2] for _, c in pairs if tree[c][2] < args.near]
        line = f"  {kind}: {len(pairs)} links, {behind} behind a hold buffer; skew change 99% {percentile(skew, 0.99):.3f}" \
               f" max {max(skew):.3f} ns"
        if loss:
            line += f"; hold lost by {len(loss)} ends near the margin: 99% {percentile(loss, 0.99):.3f} max {max(loss):.3f} ns"
        print(line)
    d_loss = [tree[name][3] - routed[name][3] for name in tree if tree[name][3] < args.near and name in routed]
    if d_loss:
        print(f"  D pins near the margin: {len(d_loss)}, hold lost 99% {percentile(d_loss, 0.99):.3f} max {max(d_loss):.3f} ns")
    change = [routed[name][1] - tree[name][1] for name in tree if name in routed]
    print(f"clock arrival change at ff, routed less tree stage: 5% {percentile(change, 0.05):.3f}"
          f" 50% {percentile(change, 0.5):.3f} 95% {percentile(change, 0.95):.3f} ns")
    by_leaf = defaultdict(list)
    for name in tree:
        if name in routed:
            by_leaf[tree[name][0]].append(routed[name][1] - tree[name][1])
    spread = [max(values) - min(values) for values in by_leaf.values() if len(values) > 1]
    print(f"  within one leaf, {len(by_leaf)} leaves: spread 95% {percentile(spread, 0.95):.3f} max {max(spread):.3f} ns")

    # the flow's extraction against sign-off's
    for index, pin in ((2, "SCD"), (3, "D")):
        excess = [flow[name][index] - routed[name][index] for name in routed
                  if name in flow and routed[name][index] < 0.5]
        if excess:
            print(f"hold slack at {pin}, flow's extraction less sign-off's, {len(excess)} ends under 0.5 ns:"
                  f" 99% {percentile(excess, 0.99):.3f} max {max(excess):.3f} ns")
    flow_caps = spef_caps(args.flow_spef)
    signoff_caps = spef_caps(args.signoff_spef)
    nets = read_table(args.nets, ["net", "routed_um", "span_um"])
    print("capacitance at ss by routed length: nets, flow mean, sign-off mean (pF), ratio mean, 90%, max")
    for low, high in ((200, 400), (400, 600), (600, 900), (900, 1300), (1300, 1e9)):
        pairs = [(flow_caps[name], signoff_caps[name]) for name, (routed_um, _) in nets.items()
                 if low <= float(routed_um) < high and name in flow_caps and name in signoff_caps
                 and flow_caps[name] > 0]
        if not pairs:
            print(f"  {low}-{high:g}: no nets")
            continue
        ratios = [s / f for f, s in pairs]
        print(f"  {low}-{high:g} um: {len(pairs)}, {statistics.mean(f for f, _ in pairs):.3f},"
              f" {statistics.mean(s for _, s in pairs):.3f}, {statistics.mean(ratios):.3f},"
              f" {percentile(ratios, 0.9):.3f}, {max(ratios):.3f}")


if __name__ == "__main__":
    main()
