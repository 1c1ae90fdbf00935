#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys

from check_support import command_after_dashes, failure, run_logged, verdict
from netlist_cells import netlist_instances

NAME = "check-scan-shift"
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_(R|L|SL)$")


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


def structure_problems(chains, instances):
    scan_flops = {name.replace("\\", "") for name, master in instances if SCAN_FLOP.match(master)}
    listed = [name for chain in chains.values() for _, name in chain["flops"]]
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
    parser.add_argument("--macros", type=int, default=40, help="macros that must stay idle")
    parser.add_argument("--work", required=True, help="folder for the stimulus and the log")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=64, help="cycles compared beyond twice the longest chain")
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

    scan_flops = None
    if args.netlist:
        try:
            scan_flops, problems = structure_problems(chains, netlist_instances(args.netlist))
        except (OSError, ValueError) as error:
            return failure(NAME, str(error))
        if problems:
            return failure(NAME, "; ".join(problems))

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
