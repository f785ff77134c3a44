#!/usr/bin/env python3
"""Port slacks from the timing models against the flat routed block, at each corner."""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
SPEF = {"slow": "max", "fast": "min"}
TOLERANCE = 0.05
# The resets are bounded by set_max_delay -ignore_clock_latency in the flat
# block, while the model has the clock latency folded into its recovery arcs,
# so the two are not comparable and the resets are left out.
RESETS = {"rst_n", "ring_rst_n"}
CONDITIONS = {"slow": (1.08, 125.0), "fast": (1.32, -40.0)}
DIE_AREA_UM2 = 1722.24 * 1088.64


def header(corner, path):
    """Conditions, supplies and area of one model, as the chip's tools read them."""
    text = open(path).read()
    problems = []
    voltage, temperature = CONDITIONS[corner]
    for key, want in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        found = re.search(rf"^\s*{key}\s*:\s*([-0-9.]+)\s*;", text, re.M)
        if not found or abs(float(found.group(1)) - want) > 1e-6:
            problems.append(f"{key} is {found.group(1) if found else 'missing'}, not {want}")
    conditions = re.search(r"operating_conditions\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S)
    if not conditions:
        problems.append("no operating_conditions")
    else:
        body = conditions.group(2)
        for key, want in (("voltage", voltage), ("temperature", temperature)):
            found = re.search(rf"\b{key}\s*:\s*([-0-9.]+)\s*;", body)
            if not found or abs(float(found.group(1)) - want) > 1e-6:
                problems.append(f"operating_conditions {key} is {found.group(1) if found else 'missing'}, not {want}")
        if not re.search(rf"default_operating_conditions\s*:\s*{conditions.group(1)}\s*;", text):
            problems.append("no default_operating_conditions naming them")
    area = re.search(r"^\s*area\s*:\s*([0-9.]+)\s*;", text, re.M)
    if not area or abs(float(area.group(1)) - DIE_AREA_UM2) > 1.0:
        problems.append(f"area is {area.group(1) if area else 'missing or unterminated'}, not the die's {DIE_AREA_UM2:.3f}")
    for supply in ("VDD", "VSS"):
        if re.search(rf'\bpin\("{supply}"\)', text):
            problems.append(f"{supply} is a signal pin")
        if not re.search(rf'pg_pin\("{supply}"\)', text):
            problems.append(f"no pg_pin {supply}")
    for problem in problems:
        print(f"LIBERTY FAIL: {corner} model {path}: {problem}")
    return len(problems)


def wrapper(netlist, path):
    """A top module with the block's ports around one instance of the model."""
    text = open(netlist).read()
    module = re.search(r"^module hatysa_eq \((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"LIBERTY FAIL: no module hatysa_eq in {netlist}")
    ports = re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", module.group(2), re.M)
    names = [name for _, _, name in ports]
    with open(path, "w") as out:
        out.write(f"module hatysa_eq_model ({', '.join(names)});\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {width or ''}{name};\n")
        out.write(f"  hatysa_eq u_block ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")


def slacks(log, flat):
    text = open(log).read()
    if not re.search(r"^SLACK END$", text, re.M):
        sys.exit(f"LIBERTY FAIL: OpenSTA did not finish (log {log})")
    for error in re.findall(r"^Error.*$", text, re.M):
        sys.exit(f"LIBERTY FAIL: {error} (log {log})")
    if flat:
        for warning in re.findall(r"^Warning.*(?:not found|no valid objects).*$", text, re.M):
            sys.exit(f"LIBERTY FAIL: the standalone SDC does not fit the netlist: {warning} (log {log})")
    found = {}
    for port, side, value in re.findall(r"^SLACK (\S+) (max|min) (\S+)$", text, re.M):
        found[port, side] = None if value == "none" else float(value)
    return found


def clock_of(sdc):
    """The clock of each port delay in the standalone SDC."""
    text = open(sdc).read()
    groups = dict(re.findall(r"^set (\w+) \[get_ports \{(.*?)\}\]", text, re.M))
    clocks = {}
    for clock, objects in re.findall(r"^set_(?:input|output)_delay -clock (\w+) .*? (\S+|\[get_ports \{.*?\}\])$", text, re.M):
        patterns = groups.get(objects[1:], "") if objects.startswith("$") else objects[12:-2]
        for pattern in patterns.split():
            clocks[pattern] = clock
    return clocks


def period(port, clocks, periods):
    for pattern, clock in clocks.items():
        regex = re.escape(pattern).replace(r"\*", ".*")
        if re.fullmatch(regex, port) or re.fullmatch(regex, port.split("[")[0]):
            return periods[clock]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--lib", action="append", default=[], metavar="CORNER=FILE",
                        help="check this model in place of the view")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
    design = "hatysa_eq"
    netlist = os.path.join(args.views, f"{design}.v")
    sdc = os.path.join(args.views, f"{design}.func.sdc")
    models = {corner: os.path.join(args.views, f"{design}_{corner}.lib") for corner in SPEF}
    models.update(entry.split("=", 1) for entry in args.lib)
    for path in [netlist, sdc] + list(models.values()):
        if not os.path.exists(path):
            sys.exit(f"LIBERTY FAIL: missing {path}")
    top = os.path.join(args.out, "model_top.v")
    wrapper(netlist, top)

    # Flat and model sessions of both corners side by side
    sessions = {}
    for corner in SPEF:
        sram = os.path.join(os.environ.get("VIEW_DIR", "build/flow/sram_libs"), f"{SRAM}_{SRAM_CORNERS[corner]}.lib")
        flat = dict(CHECK_LIBS=sram, CHECK_NETLIST=netlist, CHECK_TOP=design,
                    CHECK_SPEF=os.path.join(args.views, f"{design}.{SPEF[corner]}.spef"))
        model = dict(CHECK_LIBS=models[corner], CHECK_NETLIST=top, CHECK_TOP="hatysa_eq_model")
        for kind, settings in (("flat", flat), ("model", model)):
            log = os.path.join(args.out, f"{kind}_{corner}.log")
            environment = dict(os.environ, CHECK_CORNER=corner, CHECK_SDC=sdc, **settings)
            with open(log, "w") as out:
                process = subprocess.Popen(["sta", "-no_init", "-exit", "scripts/views/check_liberty.tcl"],
                                           stdout=out, stderr=subprocess.STDOUT, env=environment)
            sessions[kind, corner] = (process, log)
    for (kind, corner), (process, log) in sessions.items():
        if process.wait(timeout=1800) != 0:
            sys.exit(f"LIBERTY FAIL: sta exited with {process.returncode} (log {log})")

    header_failures = sum(header(corner, models[corner]) for corner in SPEF)

    clocks = clock_of(sdc)
    periods = {name: float(value) for name, value in
               re.findall(r"^create_clock -name (\w+) -period (\S+)", open(sdc).read(), re.M)}
    failures = header_failures
    compared = 0
    for corner in SPEF:
        flat = slacks(sessions["flat", corner][1], True)
        model = slacks(sessions["model", corner][1], False)
        worst = {}
        for (port, side), expected in sorted(flat.items()):
            if expected is None or port.split("[")[0] in RESETS:
                continue
            limit = period(port, clocks, periods)
            if limit is None:
                print(f"LIBERTY FAIL: {port} is timed flat but has no clocked delay in {sdc}")
                failures += 1
                continue
            got = model.get((port, side))
            if got is None:
                print(f"LIBERTY FAIL: {corner} {port} {side}: no path in the model, flat slack {expected:.3f} ns")
                failures += 1
                continue
            compared += 1
            difference = got - expected
            if abs(difference) > TOLERANCE * limit:
                print(f"LIBERTY FAIL: {corner} {port} {side}: model slack {got:.3f} ns, flat {expected:.3f} ns, "
                      f"{abs(difference) / limit:.1%} of the period")
                failures += 1
            if side not in worst or abs(difference) > abs(worst[side][1]):
                worst[side] = (port, difference, limit)
        for side, label in (("max", "setup"), ("min", "hold")):
            if side in worst:
                port, difference, limit = worst[side]
                print(f"{corner} {label}: largest difference {difference:+.3f} ns at {port} "
                      f"({abs(difference) / limit:.1%} of its period)")
    if compared == 0:
        print("LIBERTY FAIL: no port path compared")
        failures += 1
    print(f"{compared} port slacks compared, within {TOLERANCE:.0%} of the clock period")
    print("LIBERTY PASS" if failures == 0 else f"LIBERTY FAIL: {failures} problems")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
