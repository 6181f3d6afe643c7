#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

SCAN_FLOP = "SDFHx1_ASAP7_75t_R"

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.S | re.M)
OUTPUT = re.compile(r"\boutput\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[[^\]]*\])?)\s*=\s*(\S+(?:\s*\[[^\]]*\])?)\s*;", re.M)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def read_outputs(paths):
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in MODULE.findall(text):
            outputs[name] = set(OUTPUT.findall(body))
    return outputs


def read_netlist(path, outputs):
    with open(path) as handle:
        text = handle.read()
    top = text.find(");")
    if not text.lstrip().startswith("module") or top < 0:
        sys.exit(f"FAIL {path} is not a netlist")
    body = text[top + 2:]

    instances = {}
    sinks = defaultdict(list)
    unknown = set()
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = net_name(name).lstrip("\\")
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net.strip() == "" or net.strip().startswith("{"):
                continue
            net = net_name(net)
            connections[pin] = net
            if master not in outputs:
                unknown.add(master)
            elif pin not in outputs[master]:
                sinks[net].append((name, pin))
        instances[name] = (master, connections)

    # an assign is a wire joining two nets
    for target, source in ASSIGN.findall(body):
        sinks[net_name(source)].append((None, net_name(target)))
    return instances, sinks, unknown


# The next stage of a chain is whatever SI pin or scan_out port the net reaches
# through buffers and inverters. Every other load is functional.
def next_stages(net, chain, instances, sinks):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == f"scan_out[{chain}]":
            found.append(("port", current, inversions))
        for instance, pin in sinks.get(current, []):
            if instance is None:
                pending.append((pin, inversions))
                continue
            master, connections = instances[instance]
            if master == SCAN_FLOP and pin == "SI":
                found.append(("flop", instance, inversions))
            elif re.match(r"(BUF|HB)", master) and pin == "A" and "Y" in connections:
                pending.append((connections["Y"], inversions))
            elif master.startswith("INV") and pin == "A" and "Y" in connections:
                pending.append((connections["Y"], inversions + 1))
    return found


# flops of one chain in order, the inversions from scan_in to scan_out, and
# what broke the chain if it did not reach its scan_out
def trace_chain(chain, instances, sinks):
    net = f"scan_in[{chain}]"
    order = []
    visited = set()
    inversions = 0
    while True:
        stages = next_stages(net, chain, instances, sinks)
        where = f"flop {len(order)}, {order[-1]}" if order else net
        if not stages:
            return order, inversions, f"ends after {where}"
        if len(stages) > 1:
            return order, inversions, f"forks after {where}, into {', '.join(stage[1] for stage in stages[:3])}"
        kind, name, extra = stages[0]
        inversions += extra
        if kind == "port":
            return order, inversions, None
        if name in visited:
            return order, inversions, f"reaches {name} a second time"
        order.append(name)
        visited.add(name)
        inversions += 1
        net = instances[name][1].get("QN")
        if net is None:
            return order, inversions, f"has {name} with QN open"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--plusargs", required=True)
    options = parser.parse_args()

    outputs = read_outputs(options.models)
    instances, sinks, unknown = read_netlist(options.netlist, outputs)
    if unknown:
        print(f"FAIL cells without a model: {' '.join(sorted(unknown)[:10])}")
        return 1

    flops = {name for name, (master, _) in instances.items() if master == SCAN_FLOP}
    print(f"netlist: {options.netlist}")
    print(f"scan flops: {len(flops)}")
    if not flops:
        print("FAIL no scan flops in the netlist")
        return 1

    # Balanced chains differ by one flop at most. An ECO that stitches new
    # flops into their nearest chains sets SCAN_SPREAD, the most by which the
    # longest chain may exceed the shortest.
    spread = int(os.environ.get("SCAN_SPREAD", "1"))

    failures = []
    chained = {}
    orders = []
    plusargs = []
    for chain in range(options.chains):
        order, inversions, broken = trace_chain(chain, instances, sinks)
        if not broken:
            orders.append(order)
        for name in order:
            if name in chained:
                failures.append(f"chain {chain} shares {name} with chain {chained[name]}")
            chained[name] = chain
        if broken:
            failures.append(f"chain {chain} {broken}")
            print(f"chain {chain:2d}: broken, {broken}")
            plusargs.append(f"+length{chain}=0")
            continue
        polarity = "inverting" if inversions % 2 else "true"
        print(f"chain {chain:2d}: {len(order)} flops, {polarity}, {order[0]} to {order[-1]}")
        plusargs.append(f"+length{chain}={len(order)}")
        plusargs.append(f"+invert{chain}={inversions % 2}")

    lengths = [len(order) for order in orders]
    if lengths and max(lengths) - min(lengths) > spread:
        failures.append(f"chains of {min(lengths)} to {max(lengths)} flops differ by more than {spread}")

    outside = flops - set(chained)
    if outside:
        failures.append(f"{len(outside)} scan flops on no chain, such as {sorted(outside)[0]}")

    with open(options.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"trace: pass, {options.chains} chains of {min(lengths)} to {max(lengths)} flops, {len(chained)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
