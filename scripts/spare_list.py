import re

from netlist_cells import open_text

HEADER = ["instance", "function", "cell", "flavour", "cluster", "x_um", "y_um", "orientation"]
USED_COLUMNS = ["release", "connections"]
SPARE_NAME = re.compile(r"^spare_(\d+)_([a-z]+)\d+$")
SPARE_TIE = re.compile(r"^spare_(\d+)_tie\d+$")
RELEASE = re.compile(r"^\d+\.\d+$")


def plain(name):
    # the DEF and the layout database escape brackets, the Verilog netlist does not
    return name.replace("\\", "")


def read_usage(name, release, text):
    # a used spare's release and its PIN=NET items, one space apart, each pin once
    if release and not RELEASE.match(release):
        raise ValueError(f"{name} has the release '{release}', not a number such as 1.3")
    if bool(release) != bool(text):
        raise ValueError(f"{name} has the release '{release}' and the connections '{text}'; a used spare needs both, "
                         "a free one neither")
    connections = {}
    for item in text.split(" ") if text else []:
        pin, equals, net = item.partition("=")
        if not equals or not pin or not net or pin in connections:
            raise ValueError(f"{name}: '{item}' is not a PIN=NET item of its own pin")
        connections[pin] = plain(net)
    return connections


def read_spare_list(path):
    # the list of release 1.2, or with the release and connections of each used spare
    with open(path, errors="replace") as handle:
        lines = handle.read().splitlines()
    header = lines[0].split(",") if lines else []
    if header not in (HEADER, HEADER + USED_COLUMNS):
        raise ValueError(f"{path} does not start with the header {','.join(HEADER + USED_COLUMNS)}")
    spares = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        if len(fields) != len(header):
            raise ValueError(f"{path}:{number} has {len(fields)} fields, not {len(header)}")
        row = dict(zip(header, fields))
        name = row["instance"]
        match = SPARE_NAME.match(name)
        if not match or match.group(1) != row["cluster"] or match.group(2) != row["function"]:
            raise ValueError(f"{path}:{number}: {name} does not name cluster {row['cluster']} and function "
                             f"{row['function']}")
        if name in spares:
            raise ValueError(f"{path}:{number}: {name} is listed twice")
        try:
            row["connections"] = read_usage(name, row.get("release", ""), row.get("connections", ""))
        except ValueError as error:
            raise ValueError(f"{path}:{number}: {error}") from None
        row["release"] = row.get("release", "")
        spares[name] = row
    if not spares:
        raise ValueError(f"{path} lists no spares")
    return spares


def lef_pins(paths):
    # signal pins of every cell and macro, with their directions
    pins = {}
    for path in paths:
        master = pin = None
        with open_text(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    pins[master] = {}
                elif master and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                    pins[master][pin] = "INOUT"
                elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[master][pin] = words[1]
                elif master and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    del pins[master][pin]
                    pin = None
                elif master and pin and words == ["END", pin]:
                    pin = None
    return pins


def read_def_nets(path, wanted):
    # pins of each net that holds a pin of a wanted instance; a port is ("PIN", name)
    nets = {}
    inside = found = False
    name = None
    members = []
    pins_open = False
    with open_text(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("NETS "):
                    inside = found = True
                continue
            if name is None or pins_open:
                words = line.split()
                if name is None:
                    if not words:
                        continue
                    if words[:2] == ["END", "NETS"]:
                        break
                    if words[0] != "-" or len(words) < 2:
                        raise ValueError(f"{path}: unparsed line in NETS: {line.strip()[:120]}")
                    name, members, pins_open = plain(words[1]), [], True
                    words = words[2:]
                index = 0
                while pins_open and index < len(words):
                    if words[index] in ("+", ";"):
                        pins_open = False
                    elif words[index] == "(" and index + 3 < len(words) and words[index + 3] == ")":
                        members.append((plain(words[index + 1]), plain(words[index + 2])))
                        index += 4
                    else:
                        raise ValueError(f"{path}: unparsed pins of net {name}: {line.strip()[:120]}")
            if line.rstrip().endswith(";"):
                if any(instance in wanted for instance, _ in members):
                    nets[name] = members
                name = None
                pins_open = False
    if not found:
        raise ValueError(f"{path}: no NETS section")
    if name is not None:
        raise ValueError(f"{path}: net {name} without its closing semicolon")
    return nets


def def_connectivity(nets, masters, pins):
    # pins of each spare, and the drivers and other pins of each net, as the checks of a list want them
    layout = {}
    for net, members in nets.items():
        for instance, pin in members:
            if instance.startswith("spare_"):
                layout.setdefault(instance, (masters.get(instance), {}))[1][pin] = net
    for instance in masters:
        if instance.startswith("spare_") and instance not in layout:
            layout[instance] = (masters[instance], {})

    def sources(net):
        found = []
        for instance, pin in nets.get(net, []):
            if instance == "PIN":
                found.append((f"port {pin}", None, None))
            elif pins.get(masters.get(instance), {}).get(pin, "INOUT") in ("OUTPUT", "INOUT"):
                found.append((f"{instance}/{pin}", instance, masters.get(instance)))
        return found

    def others(net, owner):
        return [f"port {pin}" if instance == "PIN" else f"{instance}/{pin}"
                for instance, pin in nets.get(net, []) if instance != owner]

    return layout, sources, others


def check_listed_spares(listed, layout, pins, sources, others):
    """Spares of a layout against the list: a used one on the listed nets, a free one tied to its own cluster's
    tie-low cells alone with its outputs open. Returns the used and free spares and the problems."""
    problems = []
    for name in sorted(set(listed) - set(layout)):
        problems.append(f"spare {name} is listed but not in the layout")
    for name in sorted(set(layout) - set(listed)):
        problems.append(f"spare {name} is in the layout but not listed")
    used = []
    free = []
    for name in sorted(set(listed) & set(layout)):
        master, connections = layout[name]
        row = listed[name]
        if master != row["cell"]:
            problems.append(f"spare {name} is a {master}, listed as a {row['cell']}")
            continue
        directions = pins.get(master)
        if directions is None:
            problems.append(f"spare {name} is a {master}, which no LEF view describes")
            continue
        tie = SPARE_TIE.match(name)
        if row["release"]:
            if not tie:
                used.append(name)
            problems += [f"used spare {name} does not match the list: {text}"
                         for text in connection_differences(directions, connections, row["connections"])]
            continue
        if tie:
            continue
        free.append(name)
        cluster = SPARE_NAME.match(name).group(1)
        for pin in sorted(pin for pin, direction in directions.items() if direction == "INPUT"):
            net = connections.get(pin)
            if net is None:
                problems.append(f"spare {name} is not tied: {pin} is unconnected")
                break
            drivers = sources(net)
            tied = [instance for _, instance, driver_master in drivers
                    if instance and SPARE_TIE.match(instance) and SPARE_TIE.match(instance).group(1) == cluster
                    and (driver_master or "").startswith("TIELO")]
            if not tied or len(drivers) != 1:
                problems.append(f"spare {name} is not tied: {pin} is on {net}, driven by "
                                f"{', '.join(text for text, _, _ in drivers) or 'nothing'}, not by a tie-low cell "
                                f"of cluster {cluster} alone")
                break
        for pin in sorted(pin for pin, direction in directions.items() if direction == "OUTPUT"):
            net = connections.get(pin)
            reached = others(net, name) if net else []
            if reached:
                problems.append(f"spare {name} is not open: {pin} is on {net}, which reaches "
                                f"{', '.join(reached[:3])}{' and more' if len(reached) > 3 else ''}")
                break
    return used, free, problems


def connection_differences(directions, connections, wanted):
    differences = []
    for pin in sorted(directions):
        net = connections.get(pin)
        if pin not in wanted:
            differences.append(f"{pin} is {'on ' + net if net else 'unconnected'}, the list names no net")
        elif net is None:
            differences.append(f"{pin} is unconnected, listed on {wanted[pin]}")
        elif net != wanted[pin]:
            differences.append(f"{pin} is on {net}, listed on {wanted[pin]}")
    differences += [f"the list names {pin}, which the cell has not" for pin in sorted(set(wanted) - set(directions))]
    return differences
