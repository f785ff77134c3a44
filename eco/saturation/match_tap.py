# Tap update of one lane: which overflow terms the base netlist computes
# Run by scripts/eco_net_match.py (make eco-net-match ECO=saturation).
LANES = {"0": "u_lane_0.", "1": "gen_lane_1.u_lane_1."}
prefix = LANES["0"]
WORDS = (("tap_i_8", 16), ("tap_q_8", 16), ("accumulated_i_8", 16), ("accumulated_q_8", 16), ("step_shift_8", 5))


def configure(options):
    global prefix
    prefix = LANES[options.get("lane", "0")]


# Both lanes' write words are one register group, bank_write_data
def endpoints(instances):
    return [pins["D"] for master, name, pins in instances
            if master.startswith("sg13g2_sdfrbpq") and name.startswith("bank_write_data[")]


def sources(register_q):
    named = {}
    for name, q in register_q.items():
        for base, width in WORDS:
            if name.startswith(prefix + base + "["):
                named[(base, int(name[len(prefix + base) + 1:].split("]")[0]))] = q
        for base in ("start_8", "update_8"):
            if name.startswith(prefix + base + "$"):
                named[(base, 0)] = q
    return named


def increment(accumulated, shift):
    return ((accumulated * 2) >> shift) + 1 >> 1 if shift else accumulated


# Taps placed so that the update lands on or next to a limit
def draw(rng):
    shift = rng.randrange(32) if rng.random() < 0.3 else rng.randrange(12)
    out = {"shift": shift, "start_8": rng.random() < 0.2, "update_8": rng.random() < 0.6}
    for component in "iq":
        accumulated = rng.randrange(-32768, 32768)
        if rng.random() < 0.7:
            tap = rng.choice([32767, 32768, -32768, -32769, 32766, -32767]) \
                - increment(accumulated, shift) + rng.choice([0, 0, 1, -1])
            tap = max(-32768, min(32767, tap))
        else:
            tap = rng.randrange(-32768, 32768)
        out["tap_" + component] = tap
        out["accumulated_" + component] = accumulated
    return out


def assign(draw):
    bits = {}
    for component in "iq":
        for bit in range(16):
            bits[("tap_%s_8" % component, bit)] = (draw["tap_" + component] >> bit) & 1
            bits[("accumulated_%s_8" % component, bit)] = (draw["accumulated_" + component] >> bit) & 1
    for bit in range(5):
        bits[("step_shift_8", bit)] = (draw["shift"] >> bit) & 1
    bits[("start_8", 0)] = int(draw["start_8"])
    bits[("update_8", 0)] = int(draw["update_8"])
    return bits


def total(draw, component):
    return draw["tap_" + component] + increment(draw["accumulated_" + component], draw["shift"])


def targets():
    out = {}
    for component in "iq":
        out["saturated_" + component] = lambda draw, c=component: not -32768 <= total(draw, c) <= 32767
        out["above_" + component] = lambda draw, c=component: total(draw, c) > 32767
        out["below_" + component] = lambda draw, c=component: total(draw, c) < -32768
    out["update_not_start"] = lambda draw: draw["update_8"] and not draw["start_8"]
    return out
