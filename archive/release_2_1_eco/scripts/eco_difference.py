#!/usr/bin/env python3
import argparse
import fnmatch
import glob
import gzip
import json
import os
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=]")
LIBERTY = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)|\bdirection\s*:\s*(\w+)")
REGISTER = re.compile(r"^(DFF|SDF)")
TIE = re.compile(r"^TIE(HI|LO)")
FAMILY = re.compile(r"^([A-Z]+\d*[A-Z]*\d*?)(xp\d+|x\d+p?\d*f?)?_ASAP7_75t_(R|L|SL)$")


class Failure(Exception):
    pass


def odb_name(token):
    """The name that OpenROAD gives an identifier of the netlist."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


# pin directions
def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                for kind, name, direction in LIBERTY.findall(line):
                    if kind == "cell":
                        cell, pin = name, None
                    elif kind:
                        pin = name
                    elif cell and pin:
                        directions[cell].setdefault(pin, direction)
    return directions


# structural Verilog as written by Yosys and by OpenROAD
class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.widths = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        for statement in statements:
            self.statement(statement, directions)
        for port in self.inputs:
            self.drivers[port] = ("port", port)
        for port in self.outputs:
            self.loads[port].append(("port", port))

    def statement(self, words, directions):
        if not words or words[0] in ("module", "endmodule"):
            return
        if words[0] in ("input", "output", "wire", "inout"):
            kind = words[0]
            rest = words[1:]
            bits = None
            if rest and rest[0] == "[":
                high, low = int(rest[1]), int(rest[3])
                bits = range(min(high, low), max(high, low) + 1)
                rest = rest[5:]
            for word in rest:
                if word == ",":
                    continue
                name = odb_name(word)
                names = [f"{name}[{bit}]" for bit in bits] if bits is not None else [name]
                self.widths[name] = (max(bits), min(bits)) if bits is not None else None
                if kind == "input":
                    self.inputs += names
                elif kind == "output":
                    self.outputs += names
                elif kind == "inout":
                    raise Failure(f"{self.path}: inout port {name} is not handled")
            return
        if words[0] == "assign":
            raise Failure(f"{self.path}: assign statements are not handled ({' '.join(words[:6])})")
        master, name = words[0], odb_name(words[1])
        if master not in directions:
            raise Failure(f"{self.path}: cell {master} of {name} is in no Liberty file")
        if words[2] != "(" or words[-1] != ")":
            raise Failure(f"{self.path}: cannot read the instance {name}")
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            if words[index] != "." or words[index + 2] != "(":
                raise Failure(f"{self.path}: cannot read a pin of {name}")
            pin = words[index + 1]
            depth = 0
            end = index + 2
            while True:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                if depth == 0:
                    break
                end += 1
            bits, vector = self.expression(words[index + 3:end], name)
            if pin not in directions[master]:
                raise Failure(f"{self.path}: {master} has no pin {pin} ({name})")
            direction = directions[master][pin]
            if vector:
                found = {f"{pin}[{len(bits) - 1 - position}]": bit for position, bit in enumerate(bits)}
            else:
                found = {pin: bits[0]}
            for pin_name, bit in found.items():
                pins[pin_name] = bit
                if bit is None:
                    continue
                if direction == "output":
                    if bit in self.drivers:
                        raise Failure(f"{self.path}: net {bit} has two drivers")
                    self.drivers[bit] = (name, pin_name)
                else:
                    self.loads[bit].append((name, pin_name))
            index = end + 1
        self.instances[name] = (master, pins)

    def expression(self, words, name):
        if not words:
            return [None], False
        if words[0] == "{":
            bits = []
            for word in self.split(words[1:-1]):
                bits += self.expression(word, name)[0]
            return bits, True
        if re.match(r"\d+'", words[0]):
            raise Failure(f"{self.path}: constant {words[0]} on {name} is not handled")
        base = odb_name(words[0])
        if len(words) == 4 and words[1] == "[":
            return [f"{base}[{words[2]}]"], False
        if len(words) == 1:
            width = self.widths.get(base)
            if width:
                return [f"{base}[{bit}]" for bit in range(width[0], width[1] - 1, -1)], True
            return [base], False
        raise Failure(f"{self.path}: cannot read the connection {' '.join(words)} of {name}")

    @staticmethod
    def split(words):
        parts, current = [], []
        for word in words:
            if word == ",":
                parts.append(current)
                current = []
            else:
                current.append(word)
        if current:
            parts.append(current)
        return parts

    def master(self, name):
        return self.instances[name][0]


def family(master):
    found = FAMILY.match(master)
    return found.group(1) if found else master


# constant value of a net through buffers and inverters, or None
def constant(netlist, net):
    inverted = 0
    for _ in range(16):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            return None
        master, pins = netlist.instances[driver[0]]
        if TIE.match(master):
            return int(master.startswith("TIEHI")) ^ inverted
        if re.match(r"^(BUF|HB)", master):
            net = pins.get("A")
        elif master.startswith("INV"):
            net = pins.get("A")
            inverted ^= 1
        else:
            return None
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--synthesized", help="synthesized netlist of the start, whose registers must not come out new")
    parser.add_argument("--liberty", nargs="*", help="Liberty files for pin directions")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="outputs that the layout drives and the RTL ties")
    parser.add_argument("--keep-buffers", action="store_true")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    liberty = options.liberty
    if not liberty:
        if "FLOW_HOME" not in os.environ:
            raise Failure("FLOW_HOME is not set, and no Liberty file is given")
        lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
        liberty = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_RVT_SS_*.lib*")
                         + glob.glob(f"{lib_dir}/asap7sc7p5t_*_LVT_SS_*.lib*")
                         + glob.glob(f"{lib_dir}/asap7sc7p5t_*_SLVT_SS_*.lib*")
                         + glob.glob(f"{lib_dir}/fakeregfile_*.lib"))
    if not liberty:
        raise Failure("no Liberty file found for the pin directions")
    directions = read_directions(liberty)
    patched = Netlist(options.patched, directions)
    start = Netlist(options.start, directions)
    print(f"patched: {len(patched.instances)} cells, start: {len(start.instances)} cells")

    def is_register(netlist, name):
        return bool(REGISTER.match(netlist.master(name)))

    def is_macro(netlist, name):
        return netlist.master(name).startswith("fakeregfile")

    def is_clock_gate(netlist, name):
        return netlist.master(name).startswith("ICG")

    # new registers
    new_registers = sorted(name for name in patched.instances
                           if is_register(patched, name) and name not in start.instances)
    for name in new_registers:
        master, pins = patched.instances[name]
        if master != "DFFHQNx1_ASAP7_75t_R":
            raise Failure(f"new register {name} is a {master}, which has no scan twin")
        if pins.get("CLK") != options.clock:
            raise Failure(f"new register {name} is clocked by {pins.get('CLK')}, not the ungated {options.clock}")
    for name in patched.instances:
        if (is_macro(patched, name) or is_clock_gate(patched, name)) and name not in start.instances:
            raise Failure(f"macro or clock gate {name} is not in the start netlist")
    if options.synthesized:
        with open(options.synthesized) as handle:
            synthesized = {odb_name(name) for name in re.findall(r"^\s*DFF\w+\s+(\\\S+|\w+)", handle.read(), re.M)}
        if not synthesized:
            raise Failure(f"{options.synthesized} holds no register")
        lost = [name for name in new_registers if name in synthesized]
        if lost:
            raise Failure(f"{len(lost)} registers of the start's synthesis are not in the start netlist, such as {lost[0]}")
    new_sources = set()
    for name in new_registers:
        new_sources.add(patched.instances[name][1]["QN"])
    print(f"new registers: {len(new_registers)}")

    # nets of the patched netlist whose fan-in reaches a new register
    reaches = {}

    def reaches_new(net):
        stack = [net]
        order = []
        while stack:
            current = stack.pop()
            if current in reaches:
                continue
            if current in new_sources:
                reaches[current] = True
                continue
            driver = patched.drivers.get(current)
            if driver is None or driver[0] == "port":
                reaches[current] = False
                continue
            inst = driver[0]
            if is_register(patched, inst) or is_macro(patched, inst) or is_clock_gate(patched, inst):
                reaches[current] = False
                continue
            inputs = [bit for pin, bit in patched.instances[inst][1].items()
                      if bit is not None and directions[patched.master(inst)].get(pin.split("[")[0]) != "output"]
            pending = [bit for bit in inputs if bit not in reaches]
            if pending:
                stack.append(current)
                order.append(current)
                stack.extend(pending)
                if len(order) > 10 * len(patched.drivers):
                    raise Failure(f"combinational loop near {current}")
                continue
            reaches[current] = any(reaches[bit] for bit in inputs)
        return reaches[net]

    # sinks: output ports, macro and clock gate inputs, and data inputs of
    # registers that the start netlist holds under the same name
    candidates = []
    for port in patched.outputs:
        if not any(fnmatch.fnmatchcase(port, pattern) for pattern in options.inserted):
            candidates.append(("port", port, port))
    for name, (master, pins) in patched.instances.items():
        if name in new_registers:
            continue
        if is_register(patched, name):
            candidates.append((name, "D", pins.get("D")))
        elif is_macro(patched, name) or is_clock_gate(patched, name):
            for pin, bit in pins.items():
                if directions[master].get(pin.split("[")[0]) == "input" and bit is not None:
                    candidates.append((name, pin, bit))

    def start_sink(inst, pin):
        """The start netlist's pin that stands for a sink of the patched one."""
        if inst == "port":
            driver = start.drivers.get(pin)
            if driver is None or driver[0] == "port":
                raise Failure(f"output {pin} has no driving cell in the start netlist")
            master, pins = start.instances[driver[0]]
            if not re.match(r"^BUF", master) or len(start.loads[pin]) != 1:
                raise Failure(f"output {pin} is not driven by a buffer of its own in the start netlist")
            return driver[0], "A", pins.get("A")
        if inst not in start.instances:
            raise Failure(f"{inst} is not in the start netlist")
        return inst, pin, start.instances[inst][1].get(pin)

    sinks = []
    for inst, pin, bit in candidates:
        if bit is None:
            continue
        now = reaches_new(bit)
        start_inst, start_pin, start_net = start_sink(inst, pin)
        was = constant(start, start_net) if start_net is not None else 0
        constant_now = constant(patched, bit)
        if constant_now is not None and was is None:
            raise Failure(f"{inst}/{pin} is constant in the patched netlist alone, which this script does not handle")
        if now or (was is not None and constant_now is None):
            reason = "reaches a new register" if now else f"tied to {was} in the start netlist"
            sinks.append({"sink": f"{inst}/{pin}" if inst != "port" else pin, "patched_net": bit,
                          "inst": start_inst, "pin": start_pin, "was": start_net, "reason": reason})
    print(f"sinks to reconnect: {len(sinks)}")
    for sink in sinks:
        print(f"  {sink['sink']}: {sink['reason']}, joins at {sink['inst']}/{sink['pin']}")

    # boundary: where a copied cone meets the start design
    start_names = set(start.instances)
    start_nets = set(start.drivers) | set(start.loads)
    net_map = {}
    attach = []
    cells = []
    new_nets = []

    # A new name keeps the brackets of a bus bit as part of the name, as the
    # netlist's escaped names do.
    def new_name(name, taken):
        candidate = options.prefix + re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)
        if candidate in taken:
            raise Failure(f"the new name {candidate} is taken in the start netlist")
        return candidate

    def boundary(net):
        driver = patched.drivers.get(net)
        if driver is None:
            raise Failure(f"net {net} has no driver in the patched netlist")
        inst, pin = driver
        if inst == "port":
            if net == options.clock:
                raise Failure(f"a data cone reaches the clock port {net}")
            if net not in start.inputs:
                raise Failure(f"input {net} is not a port of the start netlist")
            buffers = [load for load in start.loads[net] if load[0] != "port"]
            if len(buffers) != 1 or not re.match(r"^BUF", start.master(buffers[0][0])):
                raise Failure(f"input {net} does not feed a single input buffer in the start netlist")
            output = start.instances[buffers[0][0]][1].get("Y")
            if output is None:
                raise Failure(f"the input buffer of {net} drives nothing")
            return output
        if inst in new_registers:
            return None
        if is_register(patched, inst) or is_macro(patched, inst):
            if inst not in start.instances:
                raise Failure(f"{inst}, driving {net}, is not in the start netlist")
            start_pins = start.instances[inst][1]
            if pin not in directions[start.master(inst)] and pin.split("[")[0] not in directions[start.master(inst)]:
                raise Failure(f"{inst} has no pin {pin} in the start netlist")
            if start_pins.get(pin) is None:
                name = new_name(net, start_nets)
                attach.append({"inst": inst, "pin": pin, "net": name})
                new_nets.append(name)
                return name
            return start_pins[pin]
        if is_clock_gate(patched, inst):
            raise Failure(f"a data cone reaches the clock gate {inst}")
        return None

    # copies of the cones, from the sinks and the new registers' inputs
    # Buffers that synthesis put in to split fanout are left out unless asked
    # for, since the copy drives a few loads where the patched netlist drove
    # many. The one next to a start net stays, so that the start net gains a
    # single load.
    copied = {}
    bypassed = set()

    def buffer_driver(net):
        driver = patched.drivers.get(net)
        if driver is None or driver[0] == "port" or not re.match(r"^(BUF|HB)", patched.master(driver[0])):
            return None
        return driver[0]

    def source(net):
        if options.keep_buffers:
            return net
        chain = [net]
        while buffer_driver(chain[-1]):
            chain.append(patched.instances[buffer_driver(chain[-1])][1]["A"])
        last = patched.drivers.get(chain[-1])
        at_start = last is not None and (last[0] == "port" or (last[0] not in new_registers and (
            is_register(patched, last[0]) or is_macro(patched, last[0]))))
        kept = len(chain) - 2 if at_start and len(chain) > 1 else len(chain) - 1
        bypassed.update(buffer_driver(bit) for bit in chain[:kept])
        return chain[kept]

    def realize(net):
        stack = [source(net)]
        while stack:
            current = stack.pop()
            if current in net_map:
                continue
            mapped = boundary(current)
            if mapped is not None:
                net_map[current] = mapped
                continue
            name = new_name(current, start_nets)
            net_map[current] = name
            new_nets.append(name)
            inst = patched.drivers[current][0]
            if inst in new_registers or inst in copied:
                continue
            master, pins = patched.instances[inst]
            copied[inst] = new_name(inst, start_names)
            for pin, bit in pins.items():
                if bit is not None and source(bit) not in net_map:
                    stack.append(source(bit))

    def resolve(net):
        return net_map[source(net)]

    for name in new_registers:
        realize(patched.instances[name][1]["D"])
    for sink in sinks:
        realize(sink["patched_net"])
    for name in new_registers:
        qn = patched.instances[name][1]["QN"]
        if qn not in net_map:
            net_map[qn] = new_name(qn, start_nets)
            new_nets.append(net_map[qn])

    for inst, name in sorted(copied.items(), key=lambda item: item[1]):
        master, pins = patched.instances[inst]
        connections = {}
        for pin, bit in pins.items():
            if bit is None:
                continue
            output = directions[master].get(pin) == "output"
            connections[pin] = net_map[bit] if output else resolve(bit)
        cells.append({"name": name, "master": master, "source": inst, "pins": connections})
    registers = []
    for name in new_registers:
        master, pins = patched.instances[name]
        registers.append({"name": name, "master": master,
                          "pins": {"D": resolve(pins["D"]), "QN": net_map[pins["QN"]]}})
    for sink in sinks:
        sink["net"] = resolve(sink.pop("patched_net"))

    # loads that each net gets from the copy
    fanout = Counter()
    for cell in cells:
        for pin, net in cell["pins"].items():
            if directions[cell["master"]].get(pin) != "output":
                fanout[net] += 1
    for register in registers:
        fanout[register["pins"]["D"]] += 1
    for sink in sinks:
        fanout[sink["net"]] += 1

    # copied cells whose function and inputs a start cell already has
    signatures = {}
    for name, (master, pins) in start.instances.items():
        outputs = [pin for pin in pins if directions[master].get(pin) == "output"]
        if len(outputs) != 1 or is_register(start, name) or is_macro(start, name):
            continue
        inputs = tuple(sorted((pin, bit) for pin, bit in pins.items() if pin not in outputs))
        signatures.setdefault((family(master), inputs), pins[outputs[0]])
    duplicates = []
    for cell in cells:
        master = cell["master"]
        outputs = [pin for pin in cell["pins"] if directions[master].get(pin) == "output"]
        inputs = tuple(sorted((pin, bit) for pin, bit in cell["pins"].items() if pin not in outputs))
        if TIE.match(master):
            continue
        existing = signatures.get((family(master), inputs))
        if existing is not None:
            duplicates.append({"cell": cell["name"], "master": master, "start_net": existing})

    new_nets = sorted(set(new_nets))
    difference = {
        "patched": os.path.abspath(options.patched),
        "start": os.path.abspath(options.start),
        "clock": options.clock,
        "registers": registers,
        "cells": cells,
        "nets": new_nets,
        "attach": attach,
        "sinks": sinks,
        "duplicates": duplicates,
    }
    with open(options.output, "w") as handle:
        json.dump(difference, handle, indent=1)
        handle.write("\n")

    print(f"registers: {len(registers)}")
    for register in registers:
        print(f"  {register['name']}")
    print(f"cells: {len(cells)} ({', '.join(f'{count} {name}' for name, count in sorted(Counter(family(cell['master']) for cell in cells).items()))})")
    print(f"nets: {len(new_nets)} new, {len(attach)} start pins given a net")
    print(f"synthesis buffers left out: {len(bypassed)}")
    busiest = fanout.most_common(3)
    start_loads = Counter({net: count for net, count in fanout.items() if net in start_nets})
    print(f"most loads on a new net: {', '.join(f'{net} {count}' for net, count in busiest)}")
    print(f"start nets given loads: {len(start_loads)}, at most {max(start_loads.values(), default=0)} each")
    print(f"copied cells that repeat a start cell on the same inputs: {len(duplicates)}")
    for duplicate in duplicates:
        print(f"  {duplicate['cell']} ({duplicate['master']}) repeats the driver of {duplicate['start_net']}")
    print(f"difference: {options.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)
