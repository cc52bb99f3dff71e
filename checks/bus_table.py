# ============================================================================
# bus_table.py
# Bus plan measured from the routed top
# ============================================================================

# Run with openroad -python from the project root. BUS_TOP_ODB is the routed
# top, BUS_FLAT_DIR the folder of the flat timing logs (check-flat),
# BUS_TABLE the reStructuredText file written, BUS_RUN the run's name.

import collections
import heapq
import itertools
import os
import re
import sys

import odb


def fail(message):
    print(f"BUS TABLE FAIL: {message}")
    sys.exit(1)


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        fail(f"{name} is not set")
    return value


top_odb = setting("BUS_TOP_ODB")
flat_dir = setting("BUS_FLAT_DIR")
table_path = setting("BUS_TABLE")
run_name = setting("BUS_RUN")
for path in [top_odb, flat_dir]:
    if not os.path.exists(path):
        fail(f"missing input {path}")

# ----------------------------------------------------------------------------
# Buses
# ----------------------------------------------------------------------------
# members: station instances, which end a hop. repeaters: listed, but traced
# through. ends: extra pins at which a hop ends. starts: extra pins from which
# hops are traced forward. forward: trace from member outputs. flat: the bus's
# name in the flat timing report. fanin: the inputs of up to this many gate
# levels ahead of a station end hops too, which reaches through the west
# pair's data mux.
BUSES = [
    dict(name="shutter and dead time",
         members=[r"u_frame/shutter_pin\$", r"u_frame/g_shutter\[", r"u_frame/open_chain",
                  r"u_frame/open_captured", r"u_frame/masked_captured"],
         ends=[r"u_strip\d/shutter"], flat="shutter"),
    dict(name="detector reset tree",
         members=[r"u_reset_station\d/(stage|_\d+_)"],
         ends=[r"u_strip\d/rst_det_n"], forward=False, flat="detector reset tree"),
    dict(name="configuration bus",
         members=[r"u_east_config/", r"u_west_config/"], flat="configuration bus"),
    dict(name="trim bus",
         members=[r"u_west_trim_station/"], flat="trim bus"),
    dict(name="readout bus",
         members=[r"u_readout/station_", r"u_readout/east_read", r"u_readout/east_sweep",
                  r"u_readout/east_address"], fanin=3, flat="readout bus"),
    dict(name="status pulses",
         members=[r"u_status_station/"], flat="status pulses"),
    dict(name="u_strip1 to u_strip2 exchange",
         members=[], repeaters=[r"exchange_repeater"],
         starts=[r"u_strip1/east_\w+_out", r"u_strip2/west_\w+_out"],
         ends=[r"u_strip2/west_\w+_in", r"u_strip1/east_\w+_in"],
         flat="u_strip1 to u_strip2 exchange"),
    dict(name="scan chains",
         members=[r"scan_lockup"], scan=True, flat="scan chains"),
    dict(name="clk_det trunk",
         members=[r"clk_det_trunk_\d+_buffer"], forward=False, flat=None),
]

BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|clkinvlp|dlygate|dlymetal|clkdlybuf)\w*$")
NOT_DATA = {"CLK", "GATE", "GATE_N", "RESET_B", "SET_B", "SCD", "SCE", "DIODE", "DE"}

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------
db = odb.dbDatabase.create()
odb.read_db(db, top_odb)
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}

partitions = {}
for name, inst in instances.items():
    if inst.getMaster().getName() == "csc_strip":
        box = inst.getBBox()
        partitions[name] = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
if len(partitions) != 4:
    fail(f"{len(partitions)} csc_strip instances in {top_odb}, expected 4")

keepout = None
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer() is not None and box.getTechLayer().getName() == "met4":
        keepout = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
if keepout is None:
    fail("no met4 obstruction for the TSV keep-out")


def pin_name(pin):
    if isinstance(pin, odb.dbITerm):
        return f"{pin.getInst().getName()}/{pin.getMTerm().getName()}".replace("\\", "")
    return pin.getName()


def pin_point(pin):
    if isinstance(pin, odb.dbITerm):
        found, x, y = pin.getAvgXY()
        if found:
            return x, y
        box = pin.getInst().getBBox()
        return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    box = pin.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def pin_key(pin):
    return ("I" if isinstance(pin, odb.dbITerm) else "B", pin.getId())


# ----------------------------------------------------------------------------
# Routed wire graphs
# ----------------------------------------------------------------------------
Decoder = odb.dbWireDecoder
graphs = {}


def wire_graph(net):
    # The router writes each segment as a path of its own, so nodes are
    # joined by position and layer, and a point inside another segment of
    # its layer splits that segment.
    if net.getId() in graphs:
        return graphs[net.getId()]
    edges, layers, segments = collections.defaultdict(list), collections.Counter(), []
    wire = net.getWire()
    if wire is not None:
        decoder = Decoder()
        decoder.begin(wire)
        previous, layer = None, None
        while True:
            op = decoder.next()
            if op == Decoder.END_DECODE:
                break
            if op in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
                layer, previous = decoder.getLayer().getName(), None
            elif op in (Decoder.POINT, Decoder.POINT_EXT):
                point = decoder.getPoint()
                node = (point[0], point[1], layer)
                if previous is not None:
                    length = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    if length:
                        segments.append((previous, node, length))
                        layers[layer] += length
                previous = node
            elif op in (Decoder.VIA, Decoder.TECH_VIA) and previous is not None:
                via = decoder.getTechVia() if op == Decoder.TECH_VIA else decoder.getVia()
                bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
                node = (previous[0], previous[1], top if layer == bottom else bottom)
                edges[previous].append((node, 0))
                edges[node].append((previous, 0))
                layer, previous = node[2], node
    rows, columns = collections.defaultdict(list), collections.defaultdict(list)
    for first, second, length in segments:
        edges[first].append((second, length))
        edges[second].append((first, length))
        if first[1] == second[1]:
            rows[(first[2], first[1])].append((min(first[0], second[0]), max(first[0], second[0]), first, second))
        else:
            columns[(first[2], first[0])].append((min(first[1], second[1]), max(first[1], second[1]), first, second))

    # A via's landing can sit a fraction of a pitch off the wire that it
    # meets, so shapes of the net closer than half a micron are joined.
    reach = unit // 2
    row_keys, column_keys = collections.defaultdict(list), collections.defaultdict(list)
    for layer, y in rows:
        row_keys[layer].append(y)
    for layer, x in columns:
        column_keys[layer].append(x)
    buckets = collections.defaultdict(list)
    for node in list(edges):
        buckets[(node[2], node[0] // reach, node[1] // reach)].append(node)
    for node in list(edges):
        x, y, layer = node
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for other in buckets.get((layer, x // reach + dx, y // reach + dy), []):
                    gap = abs(other[0] - x) + abs(other[1] - y)
                    if other != node and gap <= reach:
                        edges[node].append((other, gap))
        for row_y in row_keys.get(layer, []):
            if abs(row_y - y) > reach:
                continue
            for low, high, first, second in rows[(layer, row_y)]:
                if low - reach < x < high + reach:
                    for end in (first, second):
                        step = abs(end[0] - x) + abs(row_y - y)
                        edges[node].append((end, step))
                        edges[end].append((node, step))
        for column_x in column_keys.get(layer, []):
            if abs(column_x - x) > reach:
                continue
            for low, high, first, second in columns[(layer, column_x)]:
                if low - reach < y < high + reach:
                    for end in (first, second):
                        step = abs(end[1] - y) + abs(column_x - x)
                        edges[node].append((end, step))
                        edges[end].append((node, step))
    graph = dict(edges=edges, layers=layers, segments=segments, distances={})
    graphs[net.getId()] = graph
    if edges:
        for pin in list(net.getITerms()) + list(net.getBTerms()):
            node_of(graph, pin)
    return graph


def node_of(graph, pin):
    # A pin joins every wire end on its shapes, since the router may reach
    # one pin at several places and the pin's metal carries the net between.
    key = ("pin",) + pin_key(pin)
    if key not in graph["edges"]:
        box = pin.getBBox()
        reach = unit // 2
        touching = [node for node in list(graph["edges"])
                    if node[0] != "pin" and box.xMin() - reach <= node[0] <= box.xMax() + reach
                    and box.yMin() - reach <= node[1] <= box.yMax() + reach]
        if not touching:
            x, y = pin_point(pin)
            nearest = min((node for node in graph["edges"] if node[0] != "pin"),
                          key=lambda node: abs(node[0] - x) + abs(node[1] - y))
            touching = [nearest]
        for node in touching:
            graph["edges"][key].append((node, 0))
            graph["edges"][node].append((key, 0))
        graph["distances"].clear()
    return key


def routed_length(net, driver, load):
    # Length along the routed tree from the driver's pin to one load's pin
    graph = wire_graph(net)
    if not graph["edges"]:
        return None
    source = node_of(graph, driver)
    target = node_of(graph, load)
    if source not in graph["distances"]:
        distance = {source: 0}
        order = itertools.count()
        queue = [(0, next(order), source)]
        while queue:
            length, _, node = heapq.heappop(queue)
            if length > distance.get(node, float("inf")):
                continue
            for neighbour, step in graph["edges"][node]:
                if length + step < distance.get(neighbour, float("inf")):
                    distance[neighbour] = length + step
                    heapq.heappush(queue, (length + step, next(order), neighbour))
        graph["distances"][source] = distance
    return graph["distances"][source].get(target)


def inside_partition(net):
    # Wire length of the net that lies more than 2 um inside a partition
    graph = wire_graph(net)
    margin = 2 * unit
    inside = 0
    for (x0, y0, _), (x1, y1, _), length in graph["segments"]:
        for (left, bottom, right, top) in partitions.values():
            if (min(x0, x1) < right - margin and max(x0, x1) > left + margin and
                    min(y0, y1) < top - margin and max(y0, y1) > bottom + margin):
                inside += length
    return inside


# ----------------------------------------------------------------------------
# Hops between stations
# ----------------------------------------------------------------------------
def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def loads_of(net):
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    loads += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return loads


def is_repeater(inst, bus):
    name = inst.getName().replace("\\", "")
    if any(re.match(pattern, name) for pattern in bus["members"]):
        return False
    return bool(BUFFER.match(inst.getMaster().getName()))


def trace_back(load, bus):
    # Nets from the root driver to this load, through repeaters
    chain = []
    pin = load
    while True:
        net = pin.getNet()
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            return None
        chain.append((net, driver, pin))
        if isinstance(driver, odb.dbITerm) and is_repeater(driver.getInst(), bus):
            inputs = [iterm for iterm in driver.getInst().getITerms() if iterm.isInputSignal()]
            if len(inputs) != 1:
                return None
            pin = inputs[0]
            continue
        return list(reversed(chain))


def trace_forward(pin, bus):
    ends = []
    stack = [pin]
    while stack:
        net = stack.pop().getNet()
        if net is None:
            continue
        for load in loads_of(net):
            if isinstance(load, odb.dbITerm):
                inst = load.getInst()
                if is_repeater(inst, bus):
                    stack += [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
                    continue
            ends.append(load)
    return ends


def member_of(inst, bus):
    name = inst.getName().replace("\\", "")
    return any(re.match(pattern, name) for pattern in bus["members"])


def station_group(name):
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"/bus_out$", "", name)


def all_pin_names(pattern):
    found = []
    prefix = pattern.split("/")[0]
    for name, inst in instances.items():
        if not re.fullmatch(prefix, name):
            continue
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            full = f"{name}/{iterm.getMTerm().getName()}"
            if re.fullmatch(pattern, full) or re.fullmatch(pattern + r"\[\d+\]", full):
                found.append(iterm)
    return found


def data_pin_names(master):
    names = set()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND") or mterm.getIoType() != "INPUT":
            continue
        names.add(mterm.getName())
    return names


def measure(bus):
    members = [inst for name, inst in instances.items() if member_of(inst, bus)]
    repeaters = [name for name, inst in instances.items()
                 if any(re.match(pattern, name) for pattern in bus.get("repeaters", []))]
    scan = bus.get("scan", False)

    # Ends of hops: member inputs, ends named, loads reached from members
    ends = {}
    for inst in members:
        for iterm in inst.getITerms():
            if iterm.getNet() is None or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            name = iterm.getMTerm().getName()
            if iterm.isInputSignal() and (name == "D" if scan else name not in NOT_DATA):
                ends[pin_key(iterm)] = iterm
                frontier = [iterm]
                for _ in range(bus.get("fanin", 0)):
                    gates = []
                    for pin in frontier:
                        chain = trace_back(pin, bus)
                        root = chain[0][1] if chain else None
                        if isinstance(root, odb.dbITerm) and not root.getInst().getMaster().isSequential() \
                                and root.getInst().getMaster().getName() != "csc_strip":
                            gates += [gate_input for gate_input in root.getInst().getITerms()
                                      if gate_input.isInputSignal() and gate_input.getNet() is not None]
                    for gate_input in gates:
                        ends[pin_key(gate_input)] = gate_input
                    frontier = gates
    for pattern in bus.get("ends", []):
        for iterm in all_pin_names(pattern):
            ends[pin_key(iterm)] = iterm
    sources = []
    if bus.get("forward", True):
        sources = [iterm for inst in members for iterm in inst.getITerms()
                   if iterm.isOutputSignal() and iterm.getNet() is not None]
    for pattern in bus.get("starts", []):
        sources += all_pin_names(pattern)
    for source in sources:
        for load in trace_forward(source, bus):
            if isinstance(load, odb.dbITerm):
                master_pin = load.getMTerm().getName()
                if scan and master_pin not in ("SCD", "D") and not master_pin.startswith("scan_in"):
                    continue
                if not scan and master_pin in NOT_DATA:
                    continue
                if not scan and load.getInst().getMaster().getName() == "csc_strip" and master_pin.startswith("scan"):
                    continue
            ends[pin_key(load)] = load

    hops = []
    broken = []
    layers = collections.Counter()
    counted = set()
    inside = 0
    for load in ends.values():
        chain = trace_back(load, bus)
        if not chain:
            continue
        lengths = [routed_length(net, driver, pin) for net, driver, pin in chain]
        if None in lengths:
            broken.append(pin_name(load))
            continue
        routed = sum(lengths)
        (x0, y0), (x1, y1) = pin_point(chain[0][1]), pin_point(load)
        manhattan = abs(x1 - x0) + abs(y1 - y0)
        hops.append(dict(start=pin_name(chain[0][1]), end=pin_name(load), routed=routed / unit,
                         manhattan=manhattan / unit, start_x=x0, end_x=x1))
        for net, _, _ in chain:
            if net.getId() in counted:
                continue
            counted.add(net.getId())
            layers.update(wire_graph(net)["layers"])
            inside += inside_partition(net)

    groups = collections.OrderedDict()
    for inst in sorted(members, key=lambda inst: inst.getName()):
        box = inst.getBBox()
        group = groups.setdefault(station_group(inst.getName().replace("\\", "")), [])
        group.append(((box.xMin() + box.xMax()) / 2 / unit, (box.yMin() + box.yMax()) / 2 / unit))
    return dict(hops=hops, broken=broken, layers=layers, inside=inside / unit, groups=groups, repeaters=repeaters)


# ----------------------------------------------------------------------------
# Flat timing reports
# ----------------------------------------------------------------------------
def flat_slacks(mode, corner):
    log = os.path.join(flat_dir, f"{mode}_{corner}.log")
    if not os.path.exists(log):
        fail(f"missing flat timing log {log}")
    slacks = {"setup": {}, "hold": {}}
    section = False
    with open(log) as stream:
        for line in stream:
            if re.match(r"^bus\s+setup \(ns\)\s+hold \(ns\)", line):
                section = True
                continue
            if section:
                if not line.strip():
                    break
                value = r"(-?\d+(?:\.\d+)?|unconstrained)"
                match = re.match(rf"^(.+?)\s+{value}\s+{value}$", line.rstrip())
                if not match:
                    fail(f"unparsed line in {log}: {line.rstrip()}")
                slacks["setup"][match.group(1)] = match.group(2)
                slacks["hold"][match.group(1)] = match.group(3)
    if not slacks["setup"]:
        fail(f"no bus section in {log}")
    return slacks


# Both checks at both corners, for each mode
corners = {"ss": "ss_100C_1v60", "ff": "ff_n40C_1v95"}
timing = {}
for mode in ("func", "shift"):
    for short, corner in corners.items():
        slacks = flat_slacks(mode, corner)
        for check in ("setup", "hold"):
            timing[(mode, check, short)] = slacks[check]


def slack_of(bus, key):
    if bus["flat"] is None:
        return "not timed"
    slacks = timing[key]
    if bus["flat"] not in slacks:
        fail(f"bus {bus['flat']} missing from the flat report ({', '.join(key)})")
    value = slacks[bus["flat"]]
    return value if value == "unconstrained" else f"{float(value):+.3f}"


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def longest_hop(hops):
    # The longest hop across the keep-out, or the longest of all if none crosses
    left, right = keepout[0] / unit, keepout[2] / unit
    crossing = [hop for hop in hops
                if min(hop["start_x"], hop["end_x"]) / unit < left and max(hop["start_x"], hop["end_x"]) / unit > right]
    return max(crossing or hops, key=lambda hop: hop["manhattan"]), bool(crossing)


results = []
for bus in BUSES:
    measured = measure(bus)
    if not measured["hops"]:
        fail(f"bus {bus['name']} has no hop in {top_odb}")
    results.append((bus, measured))
    longest = longest_hop(measured["hops"])
    print(f"{bus['name']:32s} {len(measured['groups']):3d} stations {len(measured['hops']):5d} hops "
          f"longest {longest[0]['routed']:8.1f} um routed, {longest[0]['manhattan']:8.1f} um ends, "
          f"{len(measured['broken'])} not traced {measured['broken'][:3]}")


def cell(text):
    return str(text).replace("\n", " ")


lines = [
    ".. " + "=" * 76,
    ".. bus_table.rst",
    ".. Generated by checks/bus_table.py (make bus-table), do not edit",
    ".. " + "=" * 76,
    "",
    f"The measured bus plan of {run_name} is given in the following table. Layers",
    "are those of the bus's routed wires, as a share of its wire length. A hop",
    "runs from a station, register or partition pin to the next one, through",
    "repeaters, and its detour is the routed length less the Manhattan distance",
    "of its ends. The longest hop across the keep-out's x range is given for",
    "each bus. A hop that also feeds other loads is measured along its own",
    "branch of the routed tree. Slacks are the flat",
    "check's in the functional mode, in ns, at both corners.",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "   :widths: 18 20 14 18 6 6 6 6 6",
    "",
    "   * - Bus",
    "     - Stations as built",
    "     - Layers",
    "     - Longest hop, routed / ends / detour (um)",
    "     - Setup, ss",
    "     - Setup, ff",
    "     - Hold, ss",
    "     - Hold, ff",
    "     - Wire in a partition (um)",
]
for bus, measured in results:
    groups = measured["groups"]
    if groups:
        count = sum(len(cells) for cells in groups.values())
        stations = f"{len(groups)} {'group' if len(groups) == 1 else 'groups'}, {count} {'cell' if count == 1 else 'cells'}"
    else:
        stations = "none"
    if measured["repeaters"]:
        stations += f", {len(measured['repeaters'])} repeaters"
    if measured["broken"]:
        stations += f" ({len(measured['broken'])} of {len(measured['broken']) + len(measured['hops'])} hops not traced)"
    total = sum(measured["layers"].values())
    layers = ", ".join(f"{layer} {100 * length / total:.0f}%"
                       for layer, length in sorted(measured["layers"].items())
                       if 100 * length / total >= 0.5) if total else "no wire"
    longest, crossing = longest_hop(measured["hops"])
    detour = longest["routed"] - longest["manhattan"]
    side = "" if crossing else " (no hop crosses the keep-out)"
    lines += [
        f"   * - {bus['name']}",
        f"     - {stations}",
        f"     - {layers}",
        f"     - {longest['routed']:.0f} / {longest['manhattan']:.0f} / {detour:.0f}, "
        f"{longest['start']} to {longest['end']}{side}",
        f"     - {slack_of(bus, ('func', 'setup', 'ss'))}",
        f"     - {slack_of(bus, ('func', 'setup', 'ff'))}",
        f"     - {slack_of(bus, ('func', 'hold', 'ss'))}",
        f"     - {slack_of(bus, ('func', 'hold', 'ff'))}",
        f"     - {measured['inside']:.0f}",
    ]

lines += [
    "",
    "The shutter row of the flat check covers the four",
    "station chains, not the dead-time chain. The clk_det trunk is a clock net",
    "and has no slack of its own.",
    "",
    f"The scan shift slacks of {run_name} are given in the following table (ns).",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "   :widths: 32 17 17 17 17",
    "",
    "   * - Bus",
    "     - Setup, ss",
    "     - Setup, ff",
    "     - Hold, ss",
    "     - Hold, ff",
]
for bus, measured in results:
    lines += [
        f"   * - {bus['name']}",
        f"     - {slack_of(bus, ('shift', 'setup', 'ss'))}",
        f"     - {slack_of(bus, ('shift', 'setup', 'ff'))}",
        f"     - {slack_of(bus, ('shift', 'hold', 'ss'))}",
        f"     - {slack_of(bus, ('shift', 'hold', 'ff'))}",
    ]

lines += [
    "",
    f"The stations as built in {run_name} are listed in the following table, with",
    "the mean position of each group's cells (um from the die's south-west corner).",
    "",
    ".. list-table::",
    "   :header-rows: 1",
    "   :widths: 25 45 10 10 10",
    "",
    "   * - Bus",
    "     - Station",
    "     - Cells",
    "     - x",
    "     - y",
]
for bus, measured in results:
    for group, cells in measured["groups"].items():
        x = sum(cell_x for cell_x, _ in cells) / len(cells)
        y = sum(cell_y for _, cell_y in cells) / len(cells)
        lines += [
            f"   * - {bus['name']}",
            f"     - {group}",
            f"     - {len(cells)}",
            f"     - {x:.0f}",
            f"     - {y:.0f}",
        ]
    if not measured["groups"]:
        lines += [f"   * - {bus['name']}", "     - none", "     - 0", "     - ..", "     - .."]

reset = next(measured for bus, measured in results if bus["name"] == "detector reset tree")
if not reset["groups"]:
    lines += [
        "",
        "No reset release station (u_reset_station0 to u_reset_station3) is",
        f"present in {run_name}, so its reset tree runs from the synchronizer to",
        "the partitions through buffers alone.",
    ]

os.makedirs(os.path.dirname(os.path.abspath(table_path)), exist_ok=True)
with open(table_path, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"BUS TABLE PASS: {len(results)} buses written to {table_path}")
