# Match file whose registers the netlist lacks: eco_net_match.py must stop
def configure(options):
    pass


def endpoints(instances):
    return [pins["D"] for master, name, pins in instances if "D" in pins and name.startswith("u_lane_0.scaled_i_7[")]


def sources(register_q):
    return {(name, 0): q for name, q in register_q.items() if name.startswith("u_lane_0.no_such_register")}


def draw(rng):
    return {}


def assign(draw):
    return {}


def targets():
    return {}
