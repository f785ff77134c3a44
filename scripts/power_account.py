#!/usr/bin/env python3
"""Standard-cell power of the routed hatysa_eq block by unit, register group and clock branch."""
import argparse
import csv
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
LIBERTY = [os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
           os.path.join(KIT, "sg13g2_sram", "lib", SRAM + "_typ_1p20V_25C.lib")]
RUNS = ["workload", "idle", "masked8"]
SCOPE = "hatysa_eq_power_tb/bench/dut"
CLOCK_PORTS = ["clk", "ring_clk"]
NUMBER = r"[-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"
TOLERANCE = 0.005
MIN_ANNOTATED = 0.95

LANES = ["lane 0", "lane 1"]
BANKS = "bank ports"
CONTROL = "control and configuration"
RING = "ring"
SHARED = "shared"
SPARES = "spare cells"
UNITS = LANES + [BANKS, "snapshot port", "tap port", "beam power", CONTROL, RING, "scan ports"]
UNIT_PREFIXES = [
    ("u_lane_0.", "lane 0"),
    ("gen_lane_1.u_lane_1.", "lane 1"),
    ("u_bank_", BANKS),
    ("u_snapshot_port.", "snapshot port"),
    ("u_tap_port.", "tap port"),
    ("u_beam_power.", "beam power"),
    ("u_control.", CONTROL),
    ("u_core_config.", CONTROL),
    ("u_reset_sync.", CONTROL),
    ("u_ring_node.", RING),
]
OUTPUT_PORT_UNITS = [
    (re.compile(r"tap_"), "tap port"),
    (re.compile(r"snap_ready$"), "snapshot port"),
    (re.compile(r"ring_out_"), RING),
    (re.compile(r"scan_out\["), "scan ports"),
]

# Registers that Yosys named after a net of another scope. Each maps to the
# lane's own register, and the stage check below holds the mapping to its gate.
LANE_ALIASES = [
    (re.compile(r"u_encoder_i\.g_digit\.(high|middle)$"), "x_i_1"),
    (re.compile(r"u_encoder_q\.g_digit\.(high|middle)$"), "x_q_1"),
    (re.compile(r"u_own_contribution\.u_\w+\.g_row\.u_row_\w\.(negative|one|two)$"), "digits_2"),
    (re.compile(r"u_correlation\.u_\w+\.g_row\.u_row_\w\.(negative|one|two)$"), "digits_4"),
    (re.compile(r"tap_valid$"), "tap_valid_9"),
    (re.compile(r"write_enable$"), "write_enable_9"),
    (re.compile(r"read_select$"), "select_2"),
]
TOP_LANE_ALIASES = [
    (re.compile(r"bank_write_data$"), "write_data_9"),
    (re.compile(r"bank_write_address$"), "write_address_9"),
    (re.compile(r"lane_exponent_bin$"), "bin_7"),
    (re.compile(r"lane_read_select$"), "element_2"),
    (re.compile(r"lane_tap_element$"), "element_9"),
]
LANE_VALID_ALIAS = re.compile(r"g_gate\.u_control_gate\.enable$")
# A register named after a lane input is the snapshot port's edge-0 register
LANE_INPUTS = re.compile(r"(beat_\w+|x_i|x_q|s_i|s_q)$")
# Registers of the top level's own nets outside every gated domain, by the unit that drives the net
TOP_REGISTER_UNITS = {
    "image_copied": CONTROL,
    "request": CONTROL,
    "status": CONTROL,
    "status_toggle": CONTROL,
    "take_bin": CONTROL,
    "take_pair": CONTROL,
    "take_seed": CONTROL,
    "power_valid": "snapshot port",
    "tap_first": "tap port",
    "tap_valid": "tap port",
}


class AccountError(Exception):
    pass


def need(*paths):
    for path in paths:
        if not os.path.exists(path):
            raise AccountError(f"missing {path}")


# Liberty
def read_liberty(path):
    """Pin directions, output functions, clock pins and cell kind of every cell."""
    cells = {}
    stack = []
    cell = None
    header = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
    for line in open(path):
        opened = header.match(line)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(name, {"pins": {}, "functions": {}, "clocks": set(), "kind": "logic"})
            elif cell is not None and kind in ("ff", "latch", "statetable") and cell["kind"] == "logic":
                cell["kind"] = "register"
            line = line[opened.end():]
        set_value = attribute.match(line)
        if set_value and cell is not None and stack:
            key, value = set_value.groups()
            kind, name = stack[-1]
            pin_scope = kind in ("pin", "bus") and len(stack) == 3
            if key == "clock_gating_integrated_cell":
                cell["kind"] = "clock gate"
            elif pin_scope and key == "direction":
                cell["pins"][name] = value.strip()
            elif pin_scope and key == "function":
                cell["functions"][name] = value.strip()
            elif pin_scope and key == "clock" and value.strip() == "true":
                cell["clocks"].add(name)
        depth = line.count("{") - line.count("}")
        if depth > 0:
            raise AccountError(f"{path}: a group opens in a way that is not understood: {line.strip()[:80]}")
        for _ in range(max(0, -depth)):
            if not stack:
                raise AccountError(f"unbalanced braces in {path}")
            kind, name = stack.pop()
            if kind == "cell":
                cell = None
    if stack:
        raise AccountError(f"{path} ends inside {stack[-1][0]} {stack[-1][1]}")
    return cells


# Netlist
def read_netlist(path, library):
    """Instances, port directions and net connections of a flat netlist such as build/gate/final.v."""
    lines = open(path).read().split("\n")
    declaration = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;\s*$")
    instance_start = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)$")
    connection = re.compile(r"\.(\w+)\((\\\S+ |[^()]*?)\s*\)")
    ports = {}
    instances = {}
    number = 0
    while number < len(lines) and not lines[number].startswith("module "):
        if lines[number].strip():
            raise AccountError(f"{path} line {number + 1} is not understood: {lines[number][:80]}")
        number += 1
    while number < len(lines) and not lines[number].rstrip().endswith(");"):
        number += 1
    number += 1
    ended = False
    while number < len(lines):
        line = lines[number]
        number += 1
        if not line.strip():
            continue
        if line.strip() == "endmodule":
            ended = True
            break
        declared = declaration.match(line)
        if declared:
            kind, high, low, name = declared.groups()
            if kind != "wire":
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                for bit in bits:
                    ports[bit] = kind
            continue
        started = instance_start.match(line)
        if not started:
            raise AccountError(f"{path} line {number} is not understood: {line[:80]}")
        master, name, rest = started.groups()
        first = number
        statement = rest
        while not statement.rstrip().endswith(");"):
            if number >= len(lines):
                raise AccountError(f"{path} ends inside instance {name} (line {first})")
            statement += "\n" + lines[number]
            number += 1
        if master not in library:
            raise AccountError(f"{path} line {first}: {master} is in no Liberty file")
        pins = {}
        for pin, nets in connection.findall(statement):
            nets = nets.strip()
            if nets.startswith("{"):
                bits = [bit.strip() for bit in nets.strip("{}").split(",")]
            elif nets:
                bits = [nets]
            else:
                bits = []
            if pin not in library[master]["pins"]:
                raise AccountError(f"{path} line {first}: {master} has no pin {pin}")
            pins[pin] = [bit.lstrip("\\").strip() for bit in bits]
        consumed = re.sub(r"\s+", "", connection.sub("", statement))
        if consumed not in (");", ",);") and not re.fullmatch(r"(,)*\);", consumed):
            raise AccountError(f"{path} line {first}: connections of {name} are not understood")
        instances[name.lstrip("\\")] = (master, pins)
    if not ended:
        raise AccountError(f"{path} has no endmodule, so it is truncated")
    if not instances:
        raise AccountError(f"{path} has no instances")
    return ports, instances


def connectivity(ports, instances, library):
    drivers = {}
    loads = defaultdict(list)
    for port, direction in ports.items():
        if direction == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    for name, (master, pins) in instances.items():
        directions = library[master]["pins"]
        for pin, nets in pins.items():
            for net in nets:
                if directions[pin] == "output":
                    if net in drivers:
                        raise AccountError(f"net {net} has two drivers, {drivers[net]} and {name}/{pin}")
                    drivers[net] = (name, pin)
                elif directions[pin] == "input":
                    loads[net].append((name, pin))
                else:
                    raise AccountError(f"{master}/{pin} of {name} is {directions[pin]}, which is not followed")
    return drivers, loads


def output_nets(name, instances, library):
    master, pins = instances[name]
    return [net for pin, nets in pins.items() if library[master]["pins"][pin] == "output" for net in nets]


def name_unit(name):
    for prefix, unit in UNIT_PREFIXES:
        if name.startswith(prefix):
            return unit
    return None


# Clock network
def passes_clock(cell):
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if cell["kind"] != "logic" or len(inputs) != 1 or len(outputs) != 1:
        return False
    function = re.sub(r"[\s()]", "", cell["functions"].get(outputs[0], ""))
    return function in (inputs[0], f"!{inputs[0]}", f"{inputs[0]}'")


def trace_clocks(ports, instances, library, loads):
    """Clock cells with their root, level, role and upstream gate, and the clock leaf of every register."""
    network = {}
    leaves = {}
    for port in CLOCK_PORTS:
        if ports.get(port) != "input":
            raise AccountError(f"the netlist has no clock input {port}")
    frontier = [(port, port, 0, None) for port in CLOCK_PORTS]
    while frontier:
        net, root, level, gate = frontier.pop()
        for name, pin in loads[net]:
            if name == "port":
                raise AccountError(f"clock net {net} reaches the output port {pin}")
            master, pins = instances[name]
            cell = library[master]
            if cell["kind"] == "register" or master == SRAM:
                if pin not in cell["clocks"]:
                    raise AccountError(f"clock net {net} reaches {pin} of {name}, which is not a clock pin")
                if name in leaves:
                    raise AccountError(f"{name} is clocked twice, from {leaves[name]['net']} and {net}")
                leaves[name] = {"root": root, "gate": gate, "net": net, "level": level}
                continue
            if name in network:
                raise AccountError(f"clock cell {name} is reached twice")
            if cell["kind"] == "clock gate" and pin in cell["clocks"]:
                role = "gate"
            elif passes_clock(cell):
                role = "buffer"
            elif cell["kind"] == "logic" and "output" not in cell["pins"].values():
                role = "antenna diode"
            else:
                raise AccountError(f"clock net {net} reaches {pin} of {master} {name}, "
                                   "which is neither a buffer, an inverter nor a clock gate")
            driven = [out for out in output_nets(name, instances, library) if loads[out]]
            if role == "buffer" and not driven:
                role = "dummy load"
            elif role == "buffer" and name.startswith("delaybuf_"):
                role = "delay buffer"
            network[name] = {"root": root, "level": level + 1, "gate": gate, "role": role, "master": master}
            for out in driven:
                frontier.append((out, root, level + 1, name if role == "gate" else gate))
    return network, leaves


# Registers
def stem(name):
    return re.sub(r"\[\d+\]", "", name.split("$", 1)[0])


def gate_domain(gate, unit):
    if gate is None:
        return None
    # Gates split by the clock stage keep their name with a suffix (u_cell_1)
    lane_gate = re.search(r"g_(?:gate|tap_gates\.g_stage)\[(\d)\]\.u_(control|data|tap)_gate\.u_cell(_\d+)?$", gate)
    if unit in LANES and lane_gate:
        return f"{lane_gate.group(2)} {lane_gate.group(1)}"
    local = gate
    for prefix, _ in UNIT_PREFIXES:
        if gate.startswith(prefix):
            local = gate[len(prefix):]
    local = re.sub(r"^\d+\.", "", local)
    return re.sub(r"\.u_cell(_\d+)?$", "", re.sub(r"\[\d+\]", "[]", local))


def classify_register(name, leaf, gates):
    """Unit, group and clock domain of one register."""
    gate = leaf["gate"]
    gate_unit = gates[gate] if gate else None
    own = name_unit(name)
    local = name
    if own and own != CONTROL:
        prefix = next(prefix for prefix, unit in UNIT_PREFIXES if name.startswith(prefix))
        local = re.sub(r"^\d+\.", "", name[len(prefix):])
    group = stem(local)

    if gate_unit:
        unit = gate_unit
    elif own in LANES and LANE_INPUTS.fullmatch(group):
        unit = "snapshot port"
    elif own:
        unit = own
    elif leaf["root"] == "ring_clk":
        unit = RING
    elif group in TOP_REGISTER_UNITS:
        unit = TOP_REGISTER_UNITS[group]
    else:
        raise AccountError(f"register {name} belongs to no unit")

    if unit in LANES:
        aliases = LANE_ALIASES if own == unit else TOP_LANE_ALIASES if own is None else []
        for pattern, rtl_name in aliases:
            if pattern.search(group):
                group = rtl_name
                break
        if LANE_VALID_ALIAS.search(group):
            group = "valid_pipe"
        domain = gate_domain(gate, unit)
        # The read select is a control register in release 1.1 and a data register after it
        if group == "element_2" and domain and domain.startswith("data"):
            group = "select_2"
        stage = re.search(r"_(\d)$", group)
        if stage and domain and domain.split()[1] != stage.group(1):
            raise AccountError(f"lane register {name}, taken as {group}, is clocked by {gate}")
        # The saturation flags of release 1.4 take the free clock beside
        # stages 7 and 9 and carry no stage in their names
        if stage is None and group not in ("valid_pipe", "write_address_9", "saturated", "tap_saturated"):
            raise AccountError(f"lane register {name} has no stage in its name ({group})")
    elif unit != own and own is not None:
        group = f"{group} ({own})"
    domain = gate_domain(gate, unit) or f"{leaf['root']} ungated"
    return unit, group, domain


# Logic cones
CONTROL_PIPELINE = re.compile(r"(element|bin|shift|step|masked|start|update|first|fresh)_\d|valid_pipe|"
                              r"write_address_9|write_enable_9|tap_valid_9")
LANE_GROUP_ORDER = ["x_*_1", "s_*_1", "digits_2", "s_*_2", "residual_*_3", "tap_*_3", "cross_*_3", "digits_3",
                    "residual_*_4", "digits_4", "product_*_5", "product_*_6", "scaled_*_7", "accumulated_*_8",
                    "step_shift_8", "write_data_9", "tap_*_4 to 8", "cross_*_4 to 7", "control pipeline",
                    "clock gate enables"]


def lane_logic_group(group):
    """Row of a lane's logic for one register group: I and Q, sum and carry, and the plain pipelines together."""
    if CONTROL_PIPELINE.fullmatch(group):
        return "control pipeline"
    group = re.sub(r"_(sum|carry)_", "_", group)
    group = re.sub(r"_[iq]_(\d)$", r"_*_\1", group)
    group = group.replace("round_*_7", "scaled_*_7")
    if re.fullmatch(r"tap_\*_[4-8]", group):
        return "tap_*_4 to 8"
    if re.fullmatch(r"cross_\*_[4-7]", group):
        return "cross_*_4 to 7"
    return group


def attribute_logic(instances, library, loads, endpoints, clock_cells):
    """Sequential endpoints in the forward cone of every other cell, as a bit mask over their labels.

    endpoints maps registers, clock gates and SRAMs to a function of the pin that
    gives the label. A diode takes the cone of the net that it sits on."""
    labels = {}
    index = {}
    names = []

    def bit(label):
        if label not in index:
            index[label] = len(names)
            names.append(label)
        return 1 << index[label]

    def diode(name):
        return not output_nets(name, instances, library)

    def fanout(name):
        master, pins = instances[name]
        direction = "input" if diode(name) else "output"
        return [net for pin, nets in pins.items() if library[master]["pins"][pin] == direction for net in nets]

    def net_mask(net, pending):
        mask = 0
        for load, pin in loads[net]:
            if load == "port":
                mask |= bit(endpoints["port"](pin))
            elif load in endpoints:
                mask |= bit(endpoints[load](pin))
            elif load in clock_cells:
                raise AccountError(f"net {net} of the logic reaches the clock cell {load}")
            elif diode(load):
                continue
            elif load in labels:
                mask |= labels[load]
            else:
                pending.append(load)
        return mask

    for start in instances:
        if start in clock_cells or start in endpoints or start in labels:
            continue
        stack = [(start, False)]
        on_path = set()
        while stack:
            name, expanded = stack.pop()
            if name in labels:
                continue
            if not expanded:
                if name in on_path:
                    raise AccountError(f"combinational loop through {name}")
                on_path.add(name)
                stack.append((name, True))
                pending = []
                for net in fanout(name):
                    net_mask(net, pending)
                stack.extend((load, False) for load in pending)
                continue
            on_path.discard(name)
            mask = 0
            pending = []
            for net in fanout(name):
                mask |= net_mask(net, pending)
            if pending:
                raise AccountError(f"combinational loop through {name} and {pending[0]}")
            labels[name] = mask
    return labels, names


# OpenSTA runs
BANNER = re.compile(r"OpenSTA \S+ .*|License GPLv3.*|This is free software.*|under certain conditions.*|"
                    r"This program comes with ABSOLUTELY NO WARRANTY.*|Annotated \d+ pin activities\.")
POWER_ROW = rf"\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})"
POWER_HEADER = re.compile(r"\s*(Group\s+)?Internal\s+Switching\s+Leakage\s+Total|\s*Power\s+Power\s+Power\s+Power \(Watts\)"
                          r"|-+")
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]


def start_sta(run_name, vcd, netlist, spef, sdc, out):
    log = os.path.join(out, f"{run_name}.sta.log")
    environment = dict(os.environ, ACCOUNT_NETLIST=netlist, ACCOUNT_SPEF=spef, ACCOUNT_SDC=sdc, ACCOUNT_VCD=vcd,
                       ACCOUNT_SCOPE=SCOPE)
    handle = open(log, "w")
    try:
        process = subprocess.Popen(["sta", "-no_init", "-exit", "scripts/power_account.tcl"], stdout=handle,
                                   stderr=subprocess.STDOUT, cwd=ROOT, env=environment)
    except OSError as error:
        raise AccountError(f"sta: {error}")
    return process, handle, log


def read_sta_log(log):
    """Annotation counts, OpenSTA's groups and the power of every instance, each line accounted for."""
    result = {"annotation": {}, "groups": {}, "instances": {}, "count": None}
    section = "prelude"
    for number, line in enumerate(open(log).read().split("\n"), 1):
        text = line.strip()
        where = f"{log} line {number}"
        if not text:
            continue
        if text in ("ACCOUNT ANNOTATION", "ACCOUNT DESIGN", "ACCOUNT END"):
            section = text.split()[1].lower()
            continue
        marker = re.fullmatch(r"ACCOUNT INSTANCES (\d+)", text)
        if marker:
            section = "instances"
            result["count"] = int(marker.group(1))
            continue
        if text.startswith("Error") or text.startswith("Warning"):
            raise AccountError(f"sta says: {text} ({where})")
        if section == "prelude" and BANNER.fullmatch(text):
            continue
        if section == "annotation":
            counted = re.fullmatch(r"(\w+)\s+(\d+)", text)
            if counted:
                result["annotation"][counted.group(1)] = int(counted.group(2))
                continue
        if section in ("design", "instances") and POWER_HEADER.fullmatch(line):
            continue
        if section == "design":
            group = re.fullmatch(rf"(\w+){POWER_ROW}\s+[\d.]+%", line)
            if group and group.group(1) in GROUPS:
                result["groups"][group.group(1)] = [float(value) for value in group.groups()[1:]]
                continue
            if re.fullmatch(r"\s*[\d.]+%\s+[\d.]+%\s+[\d.]+%", line):
                continue
        if section == "instances":
            instance = re.fullmatch(rf"{POWER_ROW}\s+(\S+)", line)
            if instance:
                # OpenSTA escapes the brackets inside an instance name
                name = re.sub(r"\\(.)", r"\1", instance.group(5))
                if name in result["instances"]:
                    raise AccountError(f"{name} is reported twice ({where})")
                result["instances"][name] = [float(value) for value in instance.groups()[:4]]
                continue
        raise AccountError(f"unparsed line in {where}: {text[:100]}")
    if section != "end":
        raise AccountError(f"{log} stops before its end marker, in section {section}")
    missing = [group for group in GROUPS if group not in result["groups"]]
    if missing:
        raise AccountError(f"{log} has no {missing[0]} row in the design report")
    if result["count"] != len(result["instances"]):
        raise AccountError(f"{log} reports {len(result['instances'])} instances of {result['count']}")
    return result


def check_run(run_name, result, instances, vcd):
    pins = sum(result["annotation"].values())
    share = result["annotation"].get("vcd", 0) / pins if pins else 0.0
    if share < MIN_ANNOTATED:
        raise AccountError(f"only {share:.1%} of the pins of {run_name} are annotated from {vcd}")
    reported = set(result["instances"])
    if reported != set(instances):
        extra = sorted(reported - set(instances))[:1] or sorted(set(instances) - reported)[:1]
        raise AccountError(f"the instances of {run_name} differ from the netlist's, for example {extra[0]}")
    total = result["groups"]["Total"][3]
    summed = sum(power[3] for power in result["instances"].values())
    if total <= 0.0 or abs(summed - total) > TOLERANCE * total:
        raise AccountError(f"{run_name}: the instances add up to {summed * 1e3:.4f} mW, "
                           f"OpenSTA's total is {total * 1e3:.4f} mW")
    return share


# Account rows
CLOCK_ROLES = {"buffer": "buffers", "delay buffer": "delay buffers", "dummy load": "dummy loads",
               "antenna diode": "antenna diodes", "gate": "clock gates"}


def classify(ports, instances, library, loads):
    """Row key (section, unit, group, domain) of every standard cell, with the clock cells' details."""
    clock, leaves = trace_clocks(ports, instances, library, loads)
    gates = {}
    for name, cell in clock.items():
        if cell["role"] == "gate":
            gates[name] = name_unit(name) or (RING if cell["root"] == "ring_clk" else None)
            if gates[name] is None:
                raise AccountError(f"clock gate {name} belongs to no unit")

    # Spare cells have tied inputs and open outputs, and only leak. Those that
    # an ECO took drive nets and join the logic, and a cell that an ECO retired
    # onto the spares' ties only leaks as they do.
    def unused_spare(name):
        nets = [net for nets in instances[name][1].values() for net in nets if net]
        tied = all(re.fullmatch(r"spare_c\d+_tie(lo|hi)_\d+_net", net) for net in nets)
        return tied and (name.startswith("spare_") or bool(nets))

    keys = {name: ("logic", SPARES, "spare cells", "") for name in instances if unused_spare(name)}
    instances = {name: entry for name, entry in instances.items() if name not in keys}
    for name, cell in clock.items():
        owner = gates[cell["gate"]] if cell["gate"] else "trunk"
        if cell["role"] == "gate":
            owner = gates[name]
        domain = cell["root"]
        gate = name if cell["role"] == "gate" else cell["gate"]
        if owner in LANES:
            domain += f", {gate_domain(gate, owner).split()[0]} gates"
        keys[name] = ("clock", owner, CLOCK_ROLES[cell["role"]], domain)

    registers = {}
    endpoints = {}
    for name, (master, _) in instances.items():
        if library[master]["kind"] == "register":
            if name not in leaves:
                raise AccountError(f"register {name} has no clock from {' or '.join(CLOCK_PORTS)}")
            unit, group, domain = classify_register(name, leaves[name], gates)
            registers[name] = (unit, group, domain)
            keys[name] = ("register", unit, group, domain)
            label = (unit, lane_logic_group(group) if unit in LANES else "logic")
            endpoints[name] = lambda pin, label=label: label
        elif master == SRAM:
            endpoints[name] = lambda pin: (BANKS, "logic")
        elif library[master]["kind"] == "clock gate":
            if name not in gates:
                raise AccountError(f"clock gate {name} is not on a clock net")
            endpoints[name] = lambda pin, unit=gates[name]: (unit, "clock gate enables")
        elif library[master]["kind"] != "logic":
            raise AccountError(f"{master} {name} is of no known kind")

    def port_label(port):
        for pattern, unit in OUTPUT_PORT_UNITS:
            if pattern.match(port):
                return (unit, "logic")
        raise AccountError(f"output port {port} belongs to no unit")

    endpoints["port"] = port_label
    labels, names = attribute_logic(instances, library, loads, endpoints, set(clock))
    for name, mask in labels.items():
        reached = [names[bit] for bit in range(mask.bit_length()) if mask >> bit & 1]
        units = sorted({unit for unit, _ in reached}, key=UNITS.index)
        if not units:
            # A repair buffer whose loads were moved away can be left driving only
            # the antenna diodes that were placed for them
            sinks = [load for net in output_nets(name, instances, library) for load, _ in loads[net]]
            if "output" not in library[instances[name][0]]["pins"].values():
                keys[name] = ("logic", SHARED, "driving antenna diodes only", "")
                continue
            if sinks and all(load != "port" and "output" not in library[instances[load][0]]["pins"].values()
                             and library[instances[load][0]]["kind"] == "logic" for load in sinks):
                keys[name] = ("logic", SHARED, "driving antenna diodes only", "")
                continue
            raise AccountError(f"{instances[name][0]} {name} reaches no register, SRAM or output port")
        if len(units) > 1:
            group = " + ".join(units) if len(units) == 2 else "three or more units"
            keys[name] = ("logic", SHARED, group, "")
            continue
        groups = sorted({group for _, group in reached}, key=group_order)
        group = groups[0] if len(groups) == 1 else " + ".join(groups) if len(groups) == 2 else "three or more groups"
        keys[name] = ("logic", units[0], group, "")

    unclassified = [name for name, (master, _) in instances.items() if master != SRAM and name not in keys]
    if unclassified:
        raise AccountError(f"{len(unclassified)} cells are left unclassified, for example {unclassified[0]}")
    return keys, clock


def group_order(group):
    if group in LANE_GROUP_ORDER:
        return (LANE_GROUP_ORDER.index(group), group)
    return (len(LANE_GROUP_ORDER), group)


def row_order(key):
    section, unit, group, domain = key
    sections = ["clock", "register", "logic"]
    owners = ["trunk"] + UNITS + [SHARED, SPARES]
    roles = list(CLOCK_ROLES.values())
    if section == "clock":
        inner = (roles.index(group), domain)
    elif section == "register":
        stage = re.search(r"_(\d)$", group)
        inner = (int(stage.group(1)) if stage else 0 if group != "valid_pipe" else 10, group)
    else:
        parts = group.split(" + ")
        inner = (group_order(parts[0]), len(parts), group)
    return (sections.index(section), owners.index(unit), inner)


def add_rows(keys, powers):
    rows = {}
    for name, key in keys.items():
        row = rows.setdefault(key, {"cells": 0, **{run: 0.0 for run in RUNS}})
        row["cells"] += 1
        for run in RUNS:
            row[run] += powers[run][name][3]
    return rows


def collect(rows, pick):
    """Sum the rows whose key pick() maps to a new key, keeping the first-seen order."""
    result = {}
    for key, row in rows.items():
        target = pick(key)
        if target is None:
            continue
        total = result.setdefault(target, {"cells": 0, **{run: 0.0 for run in RUNS}})
        for field in ["cells"] + RUNS:
            total[field] += row[field]
    return result


# Report
def ratio(part, whole):
    return f"{part / whole:6.1%}" if whole >= 1e-7 else "-"


def table(title, label_names, items, total=True):
    """Fixed-width table of (labels, row) items with the usual power columns."""
    widths = [max([len(name)] + [len(labels[index]) for labels, _ in items] + [5])
              for index, name in enumerate(label_names)]
    head = "  ".join(name.ljust(width) for name, width in zip(label_names, widths))
    head += f"  {'cells':>6}  {'workload':>9}  {'idle':>9}  {'masked8':>9}  {'masked/':>7}  {'idle/':>7}"
    unit = "  ".join(" " * width for width in widths)
    unit += f"  {'':>6}  {'mW':>9}  {'mW':>9}  {'mW':>9}  {'workload':>7}  {'workload':>7}"
    lines = [title, "", head.rstrip(), unit.rstrip(), "-" * len(head)]

    def line(labels, row):
        text = "  ".join(label.ljust(width) for label, width in zip(labels, widths))
        return (f"{text}  {row['cells']:6d}  {row['workload'] * 1e3:9.4f}  {row['idle'] * 1e3:9.4f}  "
                f"{row['masked8'] * 1e3:9.4f}  {ratio(row['masked8'], row['workload']):>7}  "
                f"{ratio(row['idle'], row['workload']):>7}")

    for labels, row in items:
        lines.append(line(labels, row))
    if total:
        summed = {"cells": sum(row["cells"] for _, row in items)}
        summed.update({run: sum(row[run] for _, row in items) for run in RUNS})
        lines.append("-" * len(head))
        lines.append(line(["total"] + [""] * (len(label_names) - 1), summed))
    return lines + [""]


def csv_row(view, key, row):
    return [view, *key, row["cells"]] + [f"{row[run] * 1e3:.6f}" for run in RUNS] + [
        f"{row['masked8'] / row['workload']:.4f}" if row["workload"] > 0.0 else "",
        f"{row['idle'] / row['workload']:.4f}" if row["workload"] > 0.0 else ""]


def write_account(out, rows, clock, keys, instances, powers, results, shares, sources, seconds):
    report = []
    ordered = sorted(rows, key=row_order)
    cells_total = {run: results[run]["groups"]["Total"][3] - sum(powers[run][name][3] for name in instances
                                                                   if instances[name][0] == SRAM)
                   for run in RUNS}

    report.append("Standard-cell power of hatysa_eq at the typical corner (1.20 V, 25 C), by unit and group")
    report.append("")
    for label, path in sources:
        report.append(f"{label:9s} {path}")
    for run in RUNS:
        report.append(f"{run:9s} {shares[run]:.1%} of the pins annotated from the VCD")
    report.append(f"run time  {seconds:.0f} s")
    report.append("")

    # OpenSTA's groups
    report.append("OpenSTA groups (report_power), mW")
    report.append("")
    report.append(f"{'group':16s}" + "".join(f"{run:>11s}" for run in RUNS) + f"{'masked/':>9s}{'idle/':>9s}")
    report.append("-" * 67)
    for group in GROUPS:
        values = [results[run]["groups"][group][3] for run in RUNS]
        report.append(f"{group:16s}" + "".join(f"{value * 1e3:11.4f}" for value in values)
                      + f"{ratio(values[2], values[0]):>9s}{ratio(values[1], values[0]):>9s}")
    values = [cells_total[run] for run in RUNS]
    report.append(f"{'standard cells':16s}" + "".join(f"{value * 1e3:11.4f}" for value in values)
                  + f"{ratio(values[2], values[0]):>9s}{ratio(values[1], values[0]):>9s}")
    report.append("")

    # Units
    def unit_key(key):
        section, owner, group, domain = key
        kind = {"clock": "clock network", "register": "registers", "logic": "logic"}[section]
        return (owner, kind)

    units = collect({key: rows[key] for key in ordered}, unit_key)
    report += table("Units: clock network (trunk, gated branches and gates), registers and logic",
                    ["unit", "part"], list(units.items()))

    # Clock network
    clock_rows = {key: rows[key] for key in ordered if key[0] == "clock"}
    report += table("Clock network by part (trunk: ungated, from the ports to the gates and ungated leaves)",
                    ["part", "role", "root and gates"],
                    [((key[1], key[2], key[3]), row) for key, row in clock_rows.items()])
    by_level = {}
    by_master = {}
    for name, cell in clock.items():
        for target, key in ((by_level, (cell["root"], cell["level"])), (by_master, (cell["master"], cell["role"]))):
            row = target.setdefault(key, {"cells": 0, "buf_16": 0, **{run: 0.0 for run in RUNS}})
            row["cells"] += 1
            row["buf_16"] += cell["master"] == "sg13g2_buf_16"
            for run in RUNS:
                row[run] += powers[run][name][3]
    report += table("Clock network by level (stages from the port, a gate counting as a stage)",
                    ["root", "level", "buf_16"],
                    [((root, str(level), str(row["buf_16"])), row) for (root, level), row in sorted(by_level.items())])
    report += table("Clock network by master", ["master", "role"],
                    [((master, CLOCK_ROLES[role]), row) for (master, role), row in sorted(by_master.items())])

    # Registers
    lane_registers = collect({key: rows[key] for key in ordered if key[0] == "register" and key[1] in LANES},
                             lambda key: (key[2], key[3]))
    report += table("Lane registers by group, both lanes", ["group", "domain"], list(lane_registers.items()))
    domains = collect({key: rows[key] for key in ordered if key[0] == "register" and key[1] in LANES},
                      lambda key: (key[1], key[3].split()[0] if key[3][0].isalpha() else key[3]))
    report += table("Lane registers by kind of clock domain", ["unit", "domain"], list(domains.items()))
    others = [((key[1], key[2], key[3]), row) for key, row in ((key, rows[key]) for key in ordered)
              if key[0] == "register" and key[1] not in LANES]
    report += table("Registers of the other units by group", ["unit", "group", "domain"], others)

    # Logic
    lane_logic = collect({key: rows[key] for key in ordered if key[0] == "logic" and key[1] in LANES},
                         lambda key: (key[2],))
    report += table("Lane logic by the register group that it feeds, both lanes", ["group"],
                    sorted(lane_logic.items(), key=lambda item: row_order(("logic", LANES[0], item[0][0], ""))))
    per_lane = [((key[1], key[2]), rows[key]) for key in ordered if key[0] == "logic" and key[1] in LANES]
    report += table("Lane logic by lane and group", ["unit", "group"], per_lane)
    other_logic = [((key[1], key[2]), rows[key]) for key in ordered if key[0] == "logic" and key[1] not in LANES]
    report += table("Logic of the other units and shared logic", ["unit", "group"], other_logic)

    # SRAMs, apart from the account
    srams = [((name,), {"cells": 1, **{run: powers[run][name][3] for run in RUNS}})
             for name in sorted(instances) if instances[name][0] == SRAM]
    report += table("SRAMs (outside the standard-cell account)", ["instance"], srams)

    account_total = {run: sum(row[run] for row in rows.values()) for run in RUNS}
    report.append("Check: the rows against OpenSTA's total less the four SRAMs, mW")
    report.append("")
    for run in RUNS:
        report.append(f"{run:9s} rows {account_total[run] * 1e3:10.4f}  OpenSTA {cells_total[run] * 1e3:10.4f}")
    report.append("")

    text = "\n".join(report)
    with open(os.path.join(out, "power_account.txt"), "w") as handle:
        handle.write(text)
    with open(os.path.join(out, "power_account.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["view", "section", "unit", "group", "domain", "cells", "workload_mw", "idle_mw",
                         "masked8_mw", "masked8_per_workload", "idle_per_workload"])
        for key in ordered:
            writer.writerow(csv_row("account", key, rows[key]))
        for (root, level), row in sorted(by_level.items()):
            writer.writerow(csv_row("clock level", ("clock", root, f"level {level}", f"buf_16 {row['buf_16']}"), row))
        for (master, role), row in sorted(by_master.items()):
            writer.writerow(csv_row("clock master", ("clock", master, CLOCK_ROLES[role], ""), row))
        for labels, row in srams:
            writer.writerow(csv_row("sram", ("sram", BANKS, labels[0], ""), row))
    return account_total, cells_total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", default="build/flow/hatysa_eq", help="flow folder with final.spef")
    parser.add_argument("--gate", default="build/gate", help="folder with final.v and power/RUN.vcd")
    parser.add_argument("--out", default="build/account")
    parser.add_argument("--netlist", help="netlist instead of GATE/final.v")
    parser.add_argument("--vcd", action="append", default=[], metavar="RUN=FILE",
                        help="VCD of a run instead of GATE/power/RUN.vcd")
    args = parser.parse_args()
    os.chdir(ROOT)
    started = time.time()
    processes = []
    try:
        netlist = args.netlist or os.path.join(args.gate, "final.v")
        spef = os.path.join(args.flow, "final.spef")
        sdc = "constraints/hatysa_eq.func.sdc"
        given = dict(entry.split("=", 1) for entry in args.vcd)
        unknown = sorted(set(given) - set(RUNS))
        if unknown:
            raise AccountError(f"no run is called {unknown[0]}")
        vcds = {run: given.get(run, os.path.join(args.gate, "power", f"{run}.vcd")) for run in RUNS}
        need(netlist, spef, sdc, "scripts/power_account.tcl", *LIBERTY, *vcds.values())
        os.makedirs(args.out, exist_ok=True)

        # Three sta runs in parallel while the netlist is classified
        for run in RUNS:
            processes.append((run, *start_sta(run, vcds[run], netlist, spef, sdc, args.out)))
        library = {}
        for path in LIBERTY:
            library.update(read_liberty(path))
        ports, instances = read_netlist(netlist, library)
        _, loads = connectivity(ports, instances, library)
        keys, clock = classify(ports, instances, library, loads)

        results = {}
        shares = {}
        for run, process, handle, log in processes:
            try:
                code = process.wait(timeout=1800)
            except subprocess.TimeoutExpired:
                raise AccountError(f"sta for {run} ran past 30 minutes (log {log})")
            handle.close()
            if code != 0:
                raise AccountError(f"sta for {run} exited with {code} (log {log})")
            results[run] = read_sta_log(log)
            shares[run] = check_run(run, results[run], instances, vcds[run])
        processes = []

        powers = {run: results[run]["instances"] for run in RUNS}
        rows = add_rows(keys, powers)
        sources = [("netlist", netlist), ("SPEF", spef), ("SDC", sdc)] + [(run, vcds[run]) for run in RUNS]
        account_total, cells_total = write_account(args.out, rows, clock, keys, instances, powers, results, shares,
                                                   sources, time.time() - started)
        for run in RUNS:
            if abs(account_total[run] - cells_total[run]) > TOLERANCE * cells_total[run]:
                raise AccountError(f"{run}: the rows add up to {account_total[run] * 1e3:.4f} mW, OpenSTA's "
                                   f"standard cells to {cells_total[run] * 1e3:.4f} mW")
    except AccountError as error:
        for _, process, handle, _ in processes:
            process.kill()
            process.wait()
            handle.close()
        print(f"ACCOUNT FAIL: {error}")
        print(f"time {time.time() - started:.0f} s")
        return 1

    for run in RUNS:
        print(f"{run:9s} standard cells {cells_total[run] * 1e3:8.3f} mW in {len(rows)} rows "
              f"({account_total[run] / cells_total[run] - 1:+.3%} from OpenSTA)")
    print(f"report {os.path.join(args.out, 'power_account.txt')}, rows {os.path.join(args.out, 'power_account.csv')}")
    print(f"time {time.time() - started:.0f} s")
    print("ACCOUNT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
