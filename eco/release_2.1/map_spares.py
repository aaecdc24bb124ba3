#!/usr/bin/env python3
"""ECO 2 mapping: find the reused nets of a patch by function in the release layout, give each gate and flop
of the patch a free spare of its function with the least total wire, stitch the new flop into its chain, check
the patched netlist's functions by simulation, and write the edit list, the record of spares and pins used and
the new chain list."""

import argparse
import glob
import itertools
import os
import random
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Design, Lef, Simulator, read_liberty_functions  # noqa: E402

SPARE_NAME = re.compile(r"^spare_(\d+)_(\w+)$")

# each function of the patch, with the spare cells that can take it: cell prefix and the cell pin of each
# function pin (a pin listed twice takes two cell pins)
REALISATIONS = {
    "INV": [("INVx1", {"A": ["A"]}, "Y")],
    "NAND2": [("NAND2x1", {"A": ["A"], "B": ["B"]}, "Y"), ("OAI22x1", {"A": ["A1", "A2"], "B": ["B1", "B2"]}, "Y")],
    "NOR2": [("NOR2x1", {"A": ["A"], "B": ["B"]}, "Y"), ("AOI22x1", {"A": ["A1", "A2"], "B": ["B1", "B2"]}, "Y")],
    "AOI22": [("AOI22x1", {"A1": ["A1"], "A2": ["A2"], "B1": ["B1"], "B2": ["B2"]}, "Y")],
    "OAI22": [("OAI22x1", {"A1": ["A1"], "A2": ["A2"], "B1": ["B1"], "B2": ["B2"]}, "Y")],
    "XOR2": [("XOR2x1", {"A": ["A"], "B": ["B"]}, "Y")],
    "BUF": [("BUFx4", {"A": ["A"]}, "Y")],
}
FUNCTIONS = {
    "INV": lambda v: ~v["A"],
    "NAND2": lambda v: ~(v["A"] & v["B"]),
    "NOR2": lambda v: ~(v["A"] | v["B"]),
    "AOI22": lambda v: ~((v["A1"] & v["A2"]) | (v["B1"] & v["B2"])),
    "OAI22": lambda v: ~((v["A1"] | v["A2"]) & (v["B1"] | v["B2"])),
    "XOR2": lambda v: v["A"] ^ v["B"],
    "BUF": lambda v: v["A"],
}
# a realisation other than the function's own cell costs this much wire (um) in the assignment
FOREIGN_COST = 4.0


def fail(message):
    print("map_spares: FAIL: " + message)
    sys.exit(1)


def read_patch(path):
    patch = {"use": [], "pin": [], "gate": [], "flop": [], "cut": [], "expect": []}
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].strip() if not line.lstrip().startswith("#") else ""
        if not text:
            continue
        kind, _, rest = text.partition(" ")
        if kind in ("use", "expect"):
            name, _, expression = rest.partition("=")
            if not expression.strip():
                fail("%s:%d: no expression" % (path, number))
            patch[kind].append((name.strip(), expression.strip()))
        elif kind == "pin":
            name, _, place = rest.partition("=")
            words = place.split()
            if len(words) != 2:
                fail("%s:%d: a pin is INSTANCE PIN" % (path, number))
            patch["pin"].append((name.strip(), words[0], words[1]))
        elif kind == "gate":
            words = rest.split()
            if len(words) < 3 or words[1] not in REALISATIONS:
                fail("%s:%d: unknown gate form" % (path, number))
            pins = dict(word.split("=", 1) for word in words[2:])
            patch["gate"].append((words[0], words[1], pins))
        elif kind == "flop":
            words = rest.split()
            pins = dict(word.split("=", 1) for word in words[3:])
            patch["flop"].append((words[0], words[1], int(words[2]), pins))
        elif kind == "cut":
            words = rest.split()
            if len(words) != 2:
                fail("%s:%d: a cut is PIN_NAME NET" % (path, number))
            patch["cut"].append((words[0], words[1]))
        else:
            fail("%s:%d: unknown statement %s" % (path, number, kind))
    return patch


def biased(generator, width, share):
    value = 0
    for bit in range(width):
        if generator.random() < share:
            value |= 1 << bit
    return value


class Mapper:
    def __init__(self, args):
        self.args = args
        self.design = Design(args.start)
        self.lef = Lef(args.lef)
        libraries = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
        if not libraries:
            fail("no Liberty file matches %s" % " ".join(args.liberty))
        self.functions, _ = read_liberty_functions(libraries)
        self.patch = read_patch(args.patch)
        self.width = args.patterns
        self.sim = Simulator(self.design, self.functions, width=self.width, seed=args.seed)
        self.mask = self.sim.mask
        self._bias_inputs()

    def _instance(self, name):
        if name in self.design.components:
            return name
        matches = [other for other in self.design.components if other.startswith(name + "$") or other == name]
        if len(matches) != 1:
            fail("register %s matches %d instances" % (name, len(matches)))
        return matches[0]

    def _bias_inputs(self):
        """Address bits above haddr[5] mostly low and the transfer controls mostly high, so that every
        register's decode and the reset are seen in both states often"""
        generator = random.Random(self.args.seed + 1)
        ports = self.design.ports
        for bit in range(2, 12):
            self.sim.values[ports["haddr[%d]" % bit]] = biased(generator, self.width, 0.5 if bit < 6 else 0.1)
        for name in ("hsel", "htrans[1]", "hready", "hresetn"):
            self.sim.values[ports[name]] = biased(generator, self.width, 0.8)
        for bit in range(10):
            self.sim.state[self._instance("u_ahb.addr_q[%d]" % bit)] = biased(generator, self.width,
                                                                             0.5 if bit < 4 else 0.1)
        self.sim.state[self._instance("u_ahb.write_q")] = biased(generator, self.width, 0.7)
        self.q_state = biased(generator, self.width, 0.5)

    def environment(self, names):
        mask = self.mask
        env = dict(names)
        env["P"] = lambda port: self.sim.value(self.design.ports[port])
        env["R"] = lambda register: self.sim.state_of(self._instance(register))
        env["A"] = lambda bit: self.sim.value(self.design.ports["haddr[%d]" % bit])
        env["AQ"] = lambda bit: self.sim.state_of(self._instance("u_ahb.addr_q[%d]" % bit))
        env["Q"] = self.q_state
        env["M"] = mask
        return env

    def evaluate(self, expression, names):
        return eval(expression, {"__builtins__": {}}, self.environment(names)) & self.mask

    # reused nets
    def find_nets(self, spare_centre):
        design = self.design
        excluded = set(design.ports.values())
        clock_like = re.compile(r"^(clknet|clk|hclk|scan|spare_)")
        signatures = {}
        defined = {}
        for name, expression in self.patch["use"]:
            value = self.evaluate(expression, defined)
            defined[name] = value
            if value in (0, self.mask):
                fail("use %s: %s is constant over the patterns" % (name, expression))
            signatures.setdefault(value, []).append(name)
        found = {name: [] for name, _ in self.patch["use"]}
        for net, pins in design.nets.items():
            if net in excluded or clock_like.match(net):
                continue
            driver = self.sim.drivers.get(net)
            if driver is None or driver[0] == "PIN":
                continue
            value = self.sim.value(net)
            if value in signatures:
                entry = design.components[driver[0]]
                distance = abs(entry["x"] - spare_centre[0]) + abs(entry["y"] - spare_centre[1])
                for name in signatures[value]:
                    found[name].append((len(pins) - 1, round(distance, 1), net))
        chosen = {}
        for name, expression in self.patch["use"]:
            if not found[name]:
                fail("use %s: no net of the release carries %s" % (name, expression))
            found[name].sort()
            chosen[name] = found[name][0][2]
            print("map_spares: use %-8s = %-10s (%d loads, %.1f um; %d candidates)"
                  % (name, chosen[name], found[name][0][0], found[name][0][1], len(found[name])))
        return chosen

    def spare_pool(self):
        pool = {}
        for name, entry in self.design.components.items():
            match = SPARE_NAME.match(name)
            if match:
                pool[name] = {"island": int(match.group(1)), "role": match.group(2), "master": entry["master"]}
        return pool

    def clock_of_flop(self, inst):
        net = self.design.pin_net.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            for other, pin in self.design.nets[net]:
                if other == "PIN":
                    return pin
            driver = None
            for other, pin in self.design.nets[net]:
                if other in self.design.components and pin in ("Y", "GCLK"):
                    driver = other
            if driver is None:
                return None
            master = self.design.components[driver]["master"]
            if master.startswith("ICG"):
                return None
            net = self.design.pin_net.get((driver, "A"))
        return None

    def position(self, inst, pin):
        return self.lef.pin_position(self.design, inst, pin)

    def run(self):
        design = self.design
        patch = self.patch
        pool = self.spare_pool()
        if not pool:
            fail("the release layout holds no spare cells")

        # the patch's place: the released pins that it cuts into
        pins = {}
        for name, inst, pin in patch["pin"]:
            inst = self._instance(inst)
            net = design.pin_net.get((inst, pin))
            if net is None:
                fail("pin %s: %s/%s has no net" % (name, inst, pin))
            pins[name] = (inst, pin, net)
        anchor = [self.position(inst, pin) for inst, pin, _ in pins.values()]
        centre = (sum(x for x, _ in anchor) / len(anchor), sum(y for _, y in anchor) / len(anchor))
        reused = self.find_nets(centre)

        # net name of each patch name
        net_of = dict(reused)
        net_of.update({name: net for name, (_, _, net) in pins.items()})
        new_nets = []
        for name, function, gate_pins in patch["gate"]:
            new_nets.append(gate_pins["Y"])
        for name, clock, chain, flop_pins in patch["flop"]:
            new_nets.append(flop_pins["QN"])
        for net in new_nets:
            if net in design.nets:
                fail("new net %s exists in the release" % net)
            net_of[net] = net

        def net_name(word):
            if word not in net_of:
                fail("%s is neither a reused net, a pin nor a gate output" % word)
            return net_of[word]

        # fixed pin positions of each net outside the patch
        fixed = {}
        for net in set(net_of.values()):
            points = []
            for inst, pin in design.nets.get(net, []):
                if inst == "PIN":
                    continue
                points.append(self.position(inst, pin))
            fixed[net] = points
        for name, (inst, pin, net) in pins.items():
            fixed[net] = [point for point in fixed[net] if point != self.position(inst, pin)]

        # items to place: gates and flops, each with its candidate spares
        items = []
        for name, function, gate_pins in patch["gate"]:
            inputs = {pin: net_name(word) for pin, word in gate_pins.items() if pin != "Y"}
            candidates = []
            for rank, (prefix, mapping, output) in enumerate(REALISATIONS[function]):
                for spare, entry in pool.items():
                    if entry["master"].startswith(prefix + "_") and entry["role"] != "flop":
                        candidates.append((spare, rank, mapping, output))
            items.append({"name": name, "function": function, "inputs": inputs, "output": net_name(gate_pins["Y"]),
                          "candidates": candidates})
        chains = self.read_chains()
        for name, clock, chain, flop_pins in patch["flop"]:
            candidates = [(spare, 0, {"D": ["D"]}, "QN") for spare, entry in pool.items()
                          if entry["role"] == "flop" and self.clock_of_flop(spare) == clock]
            if not candidates:
                fail("flop %s: no spare flop on %s" % (name, clock))
            items.append({"name": name, "function": "FLOP", "inputs": {"D": net_name(flop_pins["D"])},
                          "output": net_name(flop_pins["QN"]), "candidates": candidates, "chain": chain})

        # the cut pins join the nets that now drive them
        cut_load = {}
        for name, word in patch["cut"]:
            if name not in pins:
                fail("cut %s names no pin" % name)
            inst, pin, _ = pins[name]
            cut_load.setdefault(net_name(word), []).append(self.position(inst, pin))

        def placed_pins(choice):
            """pin positions of every net for a choice of spares"""
            points = {net: list(fixed.get(net, [])) + list(cut_load.get(net, [])) for net in set(net_of.values())}
            for item, (spare, rank, mapping, output) in zip(items, choice):
                points.setdefault(item["output"], []).append(self.position(spare, output))
                for pin, net in item["inputs"].items():
                    for cell_pin in mapping[pin]:
                        points.setdefault(net, []).append(self.position(spare, cell_pin))
            return points

        def cost(choice):
            total = 0.0
            for net, points in placed_pins(choice).items():
                if len(points) > 1:
                    xs = [x for x, _ in points]
                    ys = [y for _, y in points]
                    total += max(xs) - min(xs) + max(ys) - min(ys)
            total += sum(FOREIGN_COST for _, rank, _, _ in choice if rank)
            return total

        # greedy start in order, then moves and swaps while they save wire
        choice = []
        used = set()
        for index, item in enumerate(items):
            best = None
            for candidate in item["candidates"]:
                if candidate[0] in used:
                    continue
                trial = choice + [candidate]
                value = cost(trial)
                if best is None or value < best[0]:
                    best = (value, candidate)
            if best is None:
                fail("no free spare for %s (%s)" % (item["name"], item["function"]))
            choice.append(best[1])
            used.add(best[1][0])
        current = cost(choice)
        improved = True
        while improved:
            improved = False
            for index, item in enumerate(items):
                for candidate in item["candidates"]:
                    if candidate[0] in used:
                        continue
                    trial = list(choice)
                    trial[index] = candidate
                    value = cost(trial)
                    if value < current - 1e-6:
                        used.discard(choice[index][0])
                        used.add(candidate[0])
                        choice, current, improved = trial, value, True
            for first, second in itertools.combinations(range(len(items)), 2):
                a, b = choice[first], choice[second]
                if a[0] == b[0]:
                    continue
                swapped_a = [c for c in items[first]["candidates"] if c[0] == b[0]]
                swapped_b = [c for c in items[second]["candidates"] if c[0] == a[0]]
                if not swapped_a or not swapped_b:
                    continue
                trial = list(choice)
                trial[first], trial[second] = swapped_a[0], swapped_b[0]
                value = cost(trial)
                if value < current - 1e-6:
                    choice, current, improved = trial, value, True
        print("map_spares: %d gates and %d flops on spares, %.1f um of wire by half perimeter"
              % (len(patch["gate"]), len(patch["flop"]), current))
        self.items = items
        self.choice = choice
        self.pins = pins
        self.net_of = net_of
        self.new_nets = new_nets
        self.chains = chains
        self.pool = pool
        self.stitch()
        self.check_functions()
        self.write()

    def read_chains(self):
        chains = {}
        spares = []
        for line in open(self.args.chains):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "spare":
                spares.append(words)
                continue
            chains.setdefault(int(words[0]), []).append((int(words[1]), words[2], words[3]))
        for chain in chains.values():
            chain.sort()
        self.chain_spares = spares
        return chains

    def stitch(self):
        """Each new flop goes into its chain at the hop that costs the least wire"""
        design = self.design
        self.hops = []
        for item, (spare, _, _, _) in zip(self.items, self.choice):
            if item["function"] != "FLOP":
                continue
            members = self.chains.get(item["chain"])
            if not members:
                fail("chain %d is not in the chain list" % item["chain"])
            best = None
            for index in range(len(members) - 1):
                before = self._instance(members[index][1])
                after = self._instance(members[index + 1][1])
                hop_net = design.pin_net.get((after, "SI"))
                if hop_net is None:
                    fail("%s has no SI net" % after)
                source = self.position(before, "QN")
                sink = self.position(after, "SI")
                si = self.position(spare, "SI")
                qn = self.position(spare, "QN")
                added = (abs(source[0] - si[0]) + abs(source[1] - si[1]) + abs(qn[0] - sink[0]) + abs(qn[1] - sink[1])
                         - abs(source[0] - sink[0]) - abs(source[1] - sink[1]))
                if best is None or added < best[0]:
                    best = (added, index, before, after, hop_net)
            added, index, before, after, hop_net = best
            se_candidates = []
            for neighbour in (before, after):
                net = design.pin_net.get((neighbour, "SE"))
                point = self.position(neighbour, "SE")
                here = self.position(spare, "SE")
                se_candidates.append((abs(point[0] - here[0]) + abs(point[1] - here[1]), net))
            se_net = min(se_candidates)[1]
            self.hops.append({"item": item, "spare": spare, "chain": item["chain"], "index": index, "before": before,
                              "after": after, "hop_net": hop_net, "se_net": se_net, "added": added})
            print("map_spares: %s on %s joins chain %d between %s and %s (+%.1f um), SE from %s"
                  % (item["name"], spare, item["chain"], before, after, added, se_net))

    def check_functions(self):
        """simulate the patched netlist and compare with the patch's expectations"""
        values = {}
        names = {}
        for name, net in self.net_of.items():
            if net in self.design.nets:
                values[net] = self.sim.value(net)
        pending = list(zip(self.items, self.choice))
        for item, (spare, rank, mapping, output) in pending:
            if item["function"] == "FLOP":
                values[item["output"]] = ~self.q_state & self.mask
        for _ in range(len(pending) + 1):
            for item, _ in pending:
                if item["function"] == "FLOP" or item["output"] in values:
                    continue
                if all(net in values for net in item["inputs"].values()):
                    inputs = {pin: values[net] for pin, net in item["inputs"].items()}
                    values[item["output"]] = FUNCTIONS[item["function"]](inputs) & self.mask
        for item, _ in pending:
            if item["output"] not in values:
                fail("gate %s has an input that nothing drives" % item["name"])
        for name, net in self.net_of.items():
            names[name] = values.get(net, 0)
        failures = 0
        for net, expression in self.patch["expect"]:
            expected = self.evaluate(expression, names)
            got = values.get(self.net_of.get(net, net))
            if got is None:
                fail("expect %s names no net of the patch" % net)
            if expected in (0, self.mask):
                fail("expect %s: the patterns hold it constant" % net)
            if got != expected:
                failures += 1
                print("map_spares: expect %s: %d of %d patterns differ" % (net, bin(got ^ expected).count("1"),
                                                                           self.width))
            else:
                print("map_spares: expect %s: equal over %d patterns" % (net, self.width))
        if failures:
            fail("%d expectations not met" % failures)

    def write(self):
        design = self.design
        out = self.args.out
        os.makedirs(out, exist_ok=True)
        edits = []
        record = []
        touched = set()
        ties = set()
        for item, (spare, rank, mapping, output) in zip(self.items, self.choice):
            edits.append(("spare", spare))
            entry = design.components[spare]
            record.append("spare %s %s %s %s %.3f %.3f" % (spare, entry["master"], item["function"], item["name"],
                                                           entry["x"], entry["y"]))
        for net in self.new_nets:
            edits.append(("create", net))
            touched.add(net)
        for item, (spare, rank, mapping, output) in zip(self.items, self.choice):
            connections = [(cell_pin, net) for pin, net in item["inputs"].items() for cell_pin in mapping[pin]]
            connections.append((output, item["output"]))
            if item["function"] == "FLOP":
                hop = [h for h in self.hops if h["spare"] == spare][0]
                connections += [("SI", hop["hop_net"]), ("SE", hop["se_net"])]
            for cell_pin, net in connections:
                old = design.pin_net.get((spare, cell_pin))
                if old is not None:
                    if not old.startswith("spare_"):
                        fail("%s/%s is on %s, not a tie net" % (spare, cell_pin, old))
                    edits.append(("disconnect", spare, cell_pin))
                    ties.add(old)
                    touched.add(old)
                edits.append(("connect", spare, cell_pin, net))
                touched.add(net)
        for name, word in self.patch["cut"]:
            inst, pin, old = self.pins[name]
            new = self.net_of[word]
            edits.append(("disconnect", inst, pin))
            edits.append(("connect", inst, pin, new))
            touched.update((old, new))
            record.append("pin %s %s %s %s" % (inst, pin, old, new))
        for hop in self.hops:
            edits.append(("disconnect", hop["after"], "SI"))
            edits.append(("connect", hop["after"], "SI", hop["item"]["output"]))
            touched.update((hop["hop_net"], hop["item"]["output"], hop["se_net"]))
            record.append("pin %s SI %s %s" % (hop["after"], hop["hop_net"], hop["item"]["output"]))
            record.append("chain %d %s after %s before %s" % (hop["chain"], hop["spare"], hop["before"], hop["after"]))
        for tie in sorted(ties):
            edits.append(("tie", tie))
        for net in sorted(touched):
            record.append("net %s" % net)

        with open(os.path.join(out, "edits.txt"), "w") as handle:
            handle.write("# ECO 2 edits on release 2.0's final layout, written by eco/map_spares.py\n")
            for edit in edits:
                handle.write(" ".join(edit) + "\n")
        with open(os.path.join(out, "eco_list.txt"), "w") as handle:
            handle.write("# ECO 2: spares used (instance, cell, function, patch name, x, y), released pins cut into\n"
                         "# (instance, pin, old net, new net), chain changes and the touched nets; written by\n"
                         "# eco/map_spares.py\n")
            for line in record:
                handle.write(line + "\n")

        # chain list: the new flop in its chain, off the spare list
        with open(os.path.join(out, "scan_chains.txt"), "w") as handle:
            handle.write("# chain position instance clock\n")
            for chain in sorted(self.chains):
                members = [(name, clock) for _, name, clock in self.chains[chain]]
                for hop in self.hops:
                    if hop["chain"] == chain:
                        clock = self.clock_of_flop(hop["spare"])
                        members.insert(hop["index"] + 1, (hop["spare"], clock))
                for position, (name, clock) in enumerate(members):
                    handle.write("%d %d %s %s\n" % (chain, position, name, clock))
            used = {hop["spare"] for hop in self.hops}
            for words in self.chain_spares:
                if words[2] not in used:
                    handle.write(" ".join(words) + "\n")
        print("map_spares: %d edits, %d spares, %d released pins cut, %d touched nets, %d tie nets; written to %s"
              % (len(edits), len(self.items), len(self.patch["cut"]) + len(self.hops), len(touched), len(ties), out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="release final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files or patterns, for cell functions")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--chains", required=True, help="release chain list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    for path in [args.start, args.patch, args.chains] + args.lef:
        if not os.path.isfile(path):
            fail("missing input %s" % path)
    Mapper(args).run()
    print("map_spares: PASS")


if __name__ == "__main__":
    main()
