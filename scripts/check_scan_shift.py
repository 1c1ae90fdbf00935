#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

from check_support import command_after_dashes, failure, run_logged, verdict
from netlist_cells import netlist_instances, open_text
from spare_list import check_listed_spares, lef_pins, read_spare_list

NAME = "check-scan-shift"
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_(R|L|SL)$")
SPARE = re.compile(r"^spare_(\d+)_[a-z]+\d+$")
SPARE_TIE = re.compile(r"^spare_(\d+)_tie\d+$")
PASSES_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
LATCH = re.compile(r"^DLL")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
DECLARATIONS = {"wire", "reg", "supply0", "supply1", "tri", "logic"}


def read_chains(path):
    # A chain line is followed by its flops in shift order, each with the polarity after it. An "inversions"
    # pair on the chain line overrides that polarity, for an inverting cell between the last flop and the port.
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) >= 2 and len(words) % 2 == 0:
                fields = dict(zip(words[2::2], words[3::2]))
                index = int(words[1])
                if "length" not in fields or index in chains:
                    raise ValueError(f"{path}:{number}: chain line without a length, or given twice")
                current = {"length": int(fields["length"]), "inversions": fields.get("inversions"), "flops": []}
                chains[index] = current
            elif current is not None and words[0] in ("inverted", "true") and len(words) >= 3:
                current["flops"].append((words[0] == "inverted", words[-1].replace("\\", "")))
            elif current is not None and words[0] == "latch":
                continue
            else:
                raise ValueError(f"{path}:{number}: not a line of a chain report")

    for index, chain in chains.items():
        if chain["flops"] and len(chain["flops"]) != chain["length"]:
            raise ValueError(f"chain {index}: length {chain['length']}, {len(chain['flops'])} flops listed")
        if chain["inversions"] is not None:
            chain["invert"] = int(chain["inversions"]) % 2
        elif chain["flops"]:
            chain["invert"] = int(chain["flops"][-1][0])
        else:
            raise ValueError(f"chain {index}: neither flops nor inversions given")
    return chains


def structure_problems(chains, instances, live=frozenset()):
    # spares are checked apart, so a listed spare of the netlist is neither unknown nor counted, but for a used spare
    # that serves as a scan flop
    spares = {name.replace("\\", "") for name, _ in instances if name.replace("\\", "").startswith("spare_")} - live
    scan_flops = {name.replace("\\", "") for name, master in instances if SCAN_FLOP.match(master)} - spares
    listed = [name for chain in chains.values() for _, name in chain["flops"] if name not in spares]
    problems = []
    if listed:
        repeated = len(listed) - len(set(listed))
        unknown = sorted(set(listed) - scan_flops)
        unlisted = sorted(scan_flops - set(listed))
        if repeated:
            problems.append(f"{repeated} flops listed twice")
        if unknown:
            problems.append(f"{len(unknown)} listed flops are no scan flops of the netlist, such as {unknown[0]}")
        if unlisted:
            problems.append(f"{len(unlisted)} scan flops in no chain, such as {unlisted[0]}")
    return len(scan_flops), problems


class Netlist:
    # a flat netlist: instances with their pin connections, ports and assignments

    def __init__(self, path):
        with open_text(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path
        self.instances = {}
        self.ports = {}
        self.assigns = []
        modules = 0
        while self.position < len(self.tokens):
            word = self.take()
            if word == "module":
                modules += 1
                if modules > 1:
                    raise ValueError(f"{path}: more than one module, a flat netlist is expected")
                self.skip_statement()
            elif word in ("input", "output", "inout"):
                for name in self.names_of_statement():
                    self.ports[name] = word
            elif word in DECLARATIONS:
                self.skip_statement()
            elif word == "assign":
                target = self.expression({"="})
                self.expect("=")
                source = self.expression({";"})
                self.expect(";")
                self.assigns.append((target, source))
            elif word == "endmodule":
                continue
            else:
                self.instance(word)

    def take(self):
        if self.position >= len(self.tokens):
            raise ValueError(f"{self.path}: the netlist ends inside a statement")
        self.position += 1
        return self.tokens[self.position - 1]

    def expect(self, token):
        word = self.take()
        if word != token:
            raise ValueError(f"{self.path}: '{token}' expected, '{word}' found near token {self.position}")

    def skip_statement(self):
        while self.take() != ";":
            pass

    def names_of_statement(self):
        names = []
        depth = 0
        while True:
            word = self.take()
            if word == ";":
                return names
            if word == "[":
                depth += 1
            elif word == "]":
                depth -= 1
            elif depth == 0 and word not in (",", "wire", "reg", "logic"):
                names.append(word.lstrip("\\"))

    def expression(self, ends):
        # tokens up to a closing token at the same depth, as one name without the escapes
        parts = []
        depth = 0
        while True:
            word = self.tokens[self.position] if self.position < len(self.tokens) else None
            if word is None:
                raise ValueError(f"{self.path}: the netlist ends inside an expression")
            if depth == 0 and word in ends:
                return "".join(parts)
            self.position += 1
            if word in ("(", "[", "{"):
                depth += 1
            elif word in (")", "]", "}"):
                depth -= 1
            parts.append(word.lstrip("\\"))

    def instance(self, master):
        name = self.take().lstrip("\\")
        if not re.match(r"^[A-Za-z_]", master):
            raise ValueError(f"{self.path}: statement starts with '{master}'")
        self.expect("(")
        pins = {}
        while True:
            word = self.take()
            if word == ")":
                break
            if word == ",":
                continue
            if word != ".":
                raise ValueError(f"{self.path}: {name} connects by position, not by pin name")
            pin = self.take().lstrip("\\")
            self.expect("(")
            net = self.expression({")"})
            self.expect(")")
            pins[pin] = net or None
        self.expect(";")
        self.instances[name] = (master, pins)


def port_of(net):
    return re.sub(r"\[\d+\]$", "", net)


def net_maps(netlist, pins):
    drivers = {}
    loads = {}
    for name, (master, connections) in netlist.instances.items():
        directions = pins.get(master)
        for pin, net in connections.items():
            if net is None:
                continue
            if directions is None or pin not in directions:
                drivers.setdefault(net, []).append((name, pin, "unknown"))
            elif directions[pin] in ("OUTPUT", "INOUT"):
                drivers.setdefault(net, []).append((name, pin, master))
            if directions is None or directions.get(pin, "INOUT") in ("INPUT", "INOUT"):
                loads.setdefault(net, []).append((name, pin, master))
    for target, source in netlist.assigns:
        drivers.setdefault(target, []).append(("assign", source, "assign"))
        loads.setdefault(source, []).append(("assign", target, "assign"))
    return drivers, loads


def spare_problems(netlist, pins, chains):
    # every spare on no chain, each of its inputs on a net that only a tie-low cell of its cluster drives
    drivers, loads = net_maps(netlist, pins)
    on_chain = {name: index for index, chain in chains.items() for _, name in chain["flops"]}
    spares = []
    problems = []
    for name, (master, connections) in sorted(netlist.instances.items()):
        if not name.startswith("spare_") or SPARE_TIE.match(name):
            continue
        match = SPARE.match(name)
        if not match:
            problems.append(f"{name} is named as a spare but not as spare_<cluster>_<function><n>")
            continue
        cluster = match.group(1)
        spares.append(name)
        directions = pins.get(master)
        if directions is None:
            problems.append(f"spare {name} is a {master}, which no LEF view describes")
            continue

        if name in on_chain:
            problems.append(f"spare {name} is on chain {on_chain[name]} in the chain report")
        reached = scan_path_reached(name, connections, directions, netlist, pins, loads)
        if reached:
            where = f" ({reached} is on chain {on_chain[reached]})" if reached in on_chain else ""
            problems.append(f"spare {name} is on a chain: it drives the scan path into {reached}{where}")

        for pin in sorted(pin for pin, direction in directions.items() if direction == "INPUT"):
            net = connections.get(pin)
            if net is None:
                problems.append(f"spare {name} is not tied: {pin} is unconnected")
                break
            sources = [f"port {net}" for port in [port_of(net), net]
                       if netlist.ports.get(port) in ("input", "inout")][:1]
            if "'" in net:
                sources.append(f"the constant {net}")
            tied = False
            for driver, driver_pin, driver_master in drivers.get(net, []):
                if driver == "assign":
                    sources.append(f"an assignment from {driver_pin}")
                    continue
                sources.append(f"{driver}/{driver_pin}")
                if SPARE_TIE.match(driver) and SPARE_TIE.match(driver).group(1) == cluster \
                        and driver_master.startswith("TIELO"):
                    tied = True
            if not tied or len(sources) != 1:
                problems.append(f"spare {name} is not tied: {pin} is on {net}, driven by "
                                f"{', '.join(sources) or 'nothing'}, not by a tie-low cell of cluster {cluster} alone")
                break
    return spares, problems


def listed_spare_problems(netlist, pins, chains, listed):
    # with the spare list: a used spare on its listed nets, and off the chains unless it is a flop on the scan
    # enable; a free one as without the list, with its outputs open
    drivers, loads = net_maps(netlist, pins)
    problems = [f"{name} is named as a spare but not as spare_<cluster>_<function><n>"
                for name in sorted(netlist.instances) if name.startswith("spare_") and not SPARE.match(name)]
    layout = {name: (master, {pin: net for pin, net in connections.items() if net})
              for name, (master, connections) in netlist.instances.items() if SPARE.match(name)}

    def sources(net):
        found = [(f"port {net}", None, None) for port in [port_of(net), net]
                 if netlist.ports.get(port) in ("input", "inout")][:1]
        if "'" in net:
            found.append((f"the constant {net}", None, None))
        for driver, driver_pin, driver_master in drivers.get(net, []):
            if driver == "assign":
                found.append((f"an assignment from {driver_pin}", None, None))
            else:
                found.append((f"{driver}/{driver_pin}", driver, driver_master))
        return found

    def others(net, owner):
        found = [f"port {net}" for port in [port_of(net), net] if netlist.ports.get(port) in ("output", "inout")][:1]
        for instance, pin, _ in loads.get(net, []) + drivers.get(net, []):
            if instance == "assign":
                found.append(f"an assignment to {pin}")
            elif instance != owner:
                found.append(f"{instance}/{pin}")
        return found

    used, free, found = check_listed_spares(listed, layout, pins, sources, others)
    problems += found
    live = set()
    for name in used:
        master, connections = layout[name]
        enable = [driver for driver, _, driver_master in drivers.get(connections.get("SE"), [])
                  if driver_master.startswith("TIELO")]
        if SCAN_FLOP.match(master) and connections.get("SE") and not enable:
            live.add(name)

    on_chain = {name: index for index, chain in chains.items() for _, name in chain["flops"]}
    for name in sorted(set(used + free) - live):
        master, connections = netlist.instances[name]
        if name in on_chain:
            problems.append(f"spare {name} is on chain {on_chain[name]} in the chain report")
        reached = scan_path_reached(name, connections, pins.get(master, {}), netlist, pins, loads)
        if reached:
            where = f" ({reached} is on chain {on_chain[reached]})" if reached in on_chain else ""
            problems.append(f"spare {name} is on a chain: it drives the scan path into {reached}{where}")
    return used, free, live, problems


def scan_path_reached(name, connections, directions, netlist, pins, loads):
    # scan input, lockup latch or scan port that an output of the spare reaches through buffers and inverters
    pending = [net for pin, net in connections.items() if net and directions.get(pin) == "OUTPUT"]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if port_of(net) == "scan_out" and netlist.ports.get("scan_out") == "output":
            return net
        for load, pin, master in loads.get(net, []):
            if load == "assign":
                pending.append(pin)
            elif pin == "SI" and SCAN_FLOP.match(master) or pin == "D" and LATCH.match(master):
                return load
            elif PASSES_THROUGH.match(master):
                outputs = pins.get(master, {})
                pending += [out for out_pin, out in netlist.instances[load][1].items()
                            if out and outputs.get(out_pin) == "OUTPUT"]
    return None


def output_bit(word, index):
    # unknown and high-impedance bits match neither value
    if word is None or index >= len(word):
        return None
    character = word[-1 - index]
    return int(character) if character in "01" else None


def matches(inputs, outputs, delay, invert):
    compared = 0
    for t in range(delay, len(outputs)):
        if outputs[t] is None or outputs[t] != inputs[t - delay] ^ invert:
            return False
        compared += 1
    return compared > 0


def measure(inputs, outputs, limit):
    for delay in range(0, limit + 1):
        for invert in (0, 1):
            if matches(inputs, outputs, delay, invert):
                return delay, invert
    return None


def main():
    parser = argparse.ArgumentParser(description="shifts random data through every scan chain of a netlist")
    parser.add_argument("--chains", required=True, help="chain report of the layout")
    parser.add_argument("--count", type=int, default=32, help="number of chains")
    parser.add_argument("--netlist", help="netlist or DEF, to count its scan flops")
    parser.add_argument("--lef", action="append", default=[], help="cell and macro views, for the pin directions")
    parser.add_argument("--macros", type=int, default=40, help="macros that must stay idle")
    parser.add_argument("--work", required=True, help="folder for the stimulus and the log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=64, help="cycles compared beyond twice the longest chain")
    parser.add_argument("--spares", help="spare list with the used spares of a metal change")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = command_after_dashes(args.command)
    if not command:
        return failure(NAME, "no simulator command")

    if not os.path.isfile(args.chains):
        return failure(NAME, f"no chain report {args.chains}")
    try:
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        return failure(NAME, str(error))
    if sorted(chains) != list(range(args.count)):
        return failure(NAME, f"chain report lists chains {sorted(chains)[:8]}..., not 0 to {args.count - 1}")
    lengths = [chains[index]["length"] for index in range(args.count)]
    if min(lengths) < 1:
        return failure(NAME, "a chain of no flops in the report")

    listed = None
    if args.spares:
        if not args.netlist or not args.lef or args.netlist.endswith((".def", ".def.gz")):
            return failure(NAME, "the spare list needs the Verilog netlist and the LEF views")
        try:
            listed = read_spare_list(args.spares)
            netlist = Netlist(args.netlist)
            pins = lef_pins(args.lef)
            used, free, live, spare_problems_found = listed_spare_problems(netlist, pins, chains, listed)
        except (OSError, ValueError) as error:
            return failure(NAME, str(error))

    scan_flops = None
    spares = []
    if args.netlist:
        try:
            instances = netlist_instances(args.netlist)
            scan_flops, problems = structure_problems(chains, instances, live if listed else frozenset())
        except (OSError, ValueError) as error:
            return failure(NAME, str(error))
        if problems:
            return failure(NAME, "; ".join(problems))
        if listed:
            spares = used + free
            if spare_problems_found:
                more = f" and {len(spare_problems_found) - 4} more" if len(spare_problems_found) > 4 else ""
                return failure(NAME, f"{'; '.join(spare_problems_found[:4])}{more}; {len(spares)} spares in the "
                                     f"netlist, {len(used)} used in the list")

        # spares need the connections, which only the Verilog netlist gives here
        if not listed and any(name.replace("\\", "").startswith("spare_") for name, _ in instances):
            if args.netlist.endswith((".def", ".def.gz")):
                return failure(NAME, f"{args.netlist} holds spares, whose ties are read from a Verilog netlist only")
            if not args.lef:
                return failure(NAME, "the netlist holds spares and no LEF view gives the pin directions")
            try:
                spares, problems = spare_problems(Netlist(args.netlist), lef_pins(args.lef), chains)
            except (OSError, ValueError) as error:
                return failure(NAME, str(error))
            if problems:
                more = f" and {len(problems) - 4} more" if len(problems) > 4 else ""
                return failure(NAME, f"{'; '.join(problems[:4])}{more}; {len(spares)} spares in the netlist")

    # the first pass fills every chain and the second reads all that the first put in
    longest = max(lengths)
    cycles = 2 * longest + args.margin
    generator = random.Random(args.seed)
    stimulus = [generator.getrandbits(args.count) for _ in range(cycles)]
    os.makedirs(args.work, exist_ok=True)
    stimulus_path = os.path.join(args.work, "stimulus.hex")
    with open(stimulus_path, "w") as handle:
        handle.writelines(f"{word:08x}\n" for word in stimulus)

    log = os.path.join(args.work, "simulation.log")
    status, text = run_logged(command + [f"+stimulus={os.path.abspath(stimulus_path)}", f"+cycles={cycles}"], log)
    outputs = [None] * cycles
    seen = 0
    for match in re.finditer(r"^scan: out (\d+) (\S+)$", text, re.MULTILINE):
        t = int(match.group(1))
        if 0 <= t < cycles:
            outputs[t] = match.group(2)
            seen += 1
    if seen != cycles or not re.search(rf"^scan: shifted {cycles} cycles", text, re.MULTILINE):
        return failure(NAME, f"the simulation gave {seen} of {cycles} cycles (exit {status}), see {log}")
    macros = set(re.findall(r"^scan: macro (\S+)$", text, re.MULTILINE))
    accesses = [(int(count), path) for count, path in re.findall(r"^scan: accesses (\d+) (\S+)$", text, re.MULTILINE)]
    accessed = sorted(path for count, path in accesses if count > 0)

    problems = []
    for index in range(args.count):
        length = chains[index]["length"]
        invert = chains[index]["invert"]
        inputs = [(word >> index) & 1 for word in stimulus]
        series = [output_bit(word, index) for word in outputs]
        if not matches(inputs, series, length, invert):
            found = measure(inputs, series, cycles - args.margin)
            if found:
                delay, inverted = found
                seen_as = f"shifts as {delay} flop{'' if delay == 1 else 's'}{' inverted' if inverted else ''}"
            else:
                seen_as = "shifts no data through"
            problems.append(f"chain {index} ({length} flops{' inverted' if invert else ''} in the report) {seen_as}")

    total = sum(lengths)
    figure = (f"{args.count} chains of {min(lengths)} to {max(lengths)} flops ({total} in all) over {cycles} cycles, "
              f"{len(macros)} macros watched, {len(accessed)} accessed")
    if scan_flops is not None:
        figure += f", {scan_flops} scan flops in the netlist"
    if listed:
        figure += (f", {len(spares)} spares as listed: {len(used)} used, {len(free)} free off the chains with every "
                   "input tied and every output open")
    elif spares:
        figure += f", {len(spares)} spares off the chains, every input tied"
    if problems:
        return failure(NAME, f"{'; '.join(problems[:4])}; {figure}, see {log}")
    if accessed:
        return failure(NAME, f"macro access while shifting at {accessed[0]}; {figure}")
    if len(macros) != args.macros or len(accesses) != args.macros:
        return failure(NAME, f"{len(macros)} macros seen, {args.macros} expected; {figure}")
    if scan_flops is not None and scan_flops != total:
        return failure(NAME, f"the chains hold {total} flops, the netlist {scan_flops}; {figure}")
    if status != 0:
        return failure(NAME, f"simulator exit {status}; {figure}, see {log}")
    return verdict(NAME, True, figure)


if __name__ == "__main__":
    sys.exit(main())
