#!/usr/bin/env python3
"""Damaged run-time copies of the views, for views-fails."""
import argparse
import re
import sys


def lef(source, target):
    """tap_elem0_i[0] moved to Metal3 and snap_valid renamed."""
    text = open(source).read()
    pin = re.search(r"^  PIN tap_elem0_i\[0\]\n.*?^  END tap_elem0_i\[0\]\n", text, re.M | re.S)
    moved = pin.group(0).replace("LAYER Metal2 ;", "LAYER Metal3 ;")
    text = text[:pin.start()] + moved + text[pin.end():]
    text, count = re.subn(r"^(  (?:PIN|END) )snap_valid$", r"\1snap_valid_n", text, flags=re.M)
    if moved == pin.group(0) or count != 2:
        sys.exit("damage: the LEF has no Metal2 pin tap_elem0_i[0] or no pin snap_valid")
    open(target, "w").write(text)


def lef_strap(source, target):
    """The first VDD strap moved into the VSS pin."""
    text = open(source).read()
    vdd = re.search(r"^  PIN VDD\n(?:(?!^  END VDD).)*?^( +RECT [^\n]*\n)", text, re.M | re.S)
    if not vdd:
        sys.exit("damage: the LEF has no VDD strap")
    strap = vdd.group(1)
    text = text[:vdd.start(1)] + text[vdd.end(1):]
    vss = re.search(r"^  PIN VSS\n(?:(?!^  END VSS).)*?^ +LAYER TopMetal1 ;\n", text, re.M | re.S)
    if not vss:
        sys.exit("damage: the LEF has no VSS pin on TopMetal1")
    text = text[:vss.end()] + strap + text[vss.end():]
    open(target, "w").write(text)


def gds(source, target):
    """A TopMetal2 rectangle over the middle of the block."""
    import klayout.db as db
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    box = top.bbox()
    centre = box.center()
    top.shapes(layout.layer(134, 0)).insert(db.Box(centre.x - 5000, centre.y - 5000, centre.x + 5000, centre.y + 5000))
    layout.write(target)


def liberty(source, target):
    """One nanosecond more setup at every snap_sum_i input."""
    text = open(source).read()

    def later(match):
        return re.sub(r'values\("([-\d.]+)"\)', lambda value: f'values("{float(value.group(1)) + 1.0:.5f}")',
                      match.group(0))

    pin = re.compile(r'^    pin\("snap_sum_i\[\d+\]"\) \{\n.*?^    \}\n', re.M | re.S)
    setup = re.compile(r'^      timing\(\) \{\n(?:(?!^      \}).)*?timing_type : setup_rising;.*?^      \}\n', re.M | re.S)
    text, count = pin.subn(lambda block: setup.sub(later, block.group(0)), text)
    if count != 16 or text.count("setup_rising") != open(source).read().count("setup_rising"):
        sys.exit(f"damage: {count} snap_sum_i pins in the Liberty, not 16")
    open(target, "w").write(text)


def netlist(source, target):
    """The first sg13g2_buf_1 instance left out."""
    text = open(source).read()
    text, count = re.subn(r"^ sg13g2_buf_1 .*?\);\n", "", text, count=1, flags=re.M | re.S)
    if count != 1:
        sys.exit("damage: no sg13g2_buf_1 in the netlist")
    open(target, "w").write(text)


def netlist_swap(source, target):
    """The A inputs of the first two sg13g2_buf_1 instances swapped."""
    text = open(source).read()
    buffers = list(re.finditer(r"^ sg13g2_buf_1 \S+ \(\.A\((.*?)\),$", text, re.M))
    if len(buffers) < 2 or buffers[0].group(1) == buffers[1].group(1):
        sys.exit("damage: no two sg13g2_buf_1 instances with different inputs")
    first, second = buffers[:2]
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
            + text[second.end(1):])
    open(target, "w").write(text)


def sdc(source, target):
    """snap_valid renamed in the snapshot port group."""
    text = open(source).read()
    damaged = text.replace("get_ports {snap_valid ", "get_ports {snap_valid_n ", 1)
    if damaged == text:
        sys.exit("damage: the SDC has no snap_valid in a port group")
    open(target, "w").write(damaged)


def sdc_delay(source, target):
    """The snapshot -max input delay set to 0."""
    text = open(source).read()
    damaged, count = re.subn(r"^(set_input_delay -clock clk -max )\S+( \$snap_inputs)$", r"\g<1>0.0\2", text, flags=re.M)
    if count != 1:
        sys.exit("damage: the SDC has no single -max input delay on $snap_inputs")
    open(target, "w").write(damaged)


def pin_order(source, target):
    """snap_elem0_i[0] and snap_elem0_i[1] swapped."""
    lines = open(source).read().split("\n")
    first = lines.index("south snap_elem0_i[0]")
    lines[first], lines[first + 1] = lines[first + 1], lines[first]
    open(target, "w").write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    views = {"lef": lef, "lef-strap": lef_strap, "gds": gds, "liberty": liberty, "netlist": netlist,
             "netlist-swap": netlist_swap, "sdc": sdc, "sdc-delay": sdc_delay, "pin-order": pin_order}
    parser.add_argument("view", choices=views)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()
    views[args.view](args.source, args.target)


if __name__ == "__main__":
    main()
