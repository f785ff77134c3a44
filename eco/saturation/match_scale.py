# Product scale of one lane: which saturation terms the base netlist computes
# Run by scripts/eco_net_match.py (make eco-net-match ECO=saturation).
LANES = {"0": "u_lane_0.", "1": "gen_lane_1.u_lane_1."}
prefix = LANES["0"]


def configure(options):
    global prefix
    prefix = LANES[options.get("lane", "0")]


def endpoints(instances):
    return [pins["D"] for master, name, pins in instances
            if master.startswith("sg13g2_sdfrbpq") and
            (name.startswith(prefix + "scaled_") or name.startswith(prefix + "round_"))]


def sources(register_q):
    named = {}
    for name, q in register_q.items():
        for base in ("product_i_6", "product_q_6", "shift_6"):
            if name.startswith(prefix + base + "["):
                named[(base, int(name[len(prefix + base) + 1:].split("]")[0]))] = q
    return named


# Products near each limit, with the fractions that decide the rounding,
# and values anywhere in range with their low bits forced
def near_limit(rng, shift):
    if rng.random() < 0.15:
        return rng.randrange(-(1 << 30), 1 << 30)
    centre = rng.choice([32767, 32768, -32768, -32769, 32766, -32767, 32769, -32770])
    fraction = rng.randrange(0, 1 << shift) if shift else 0
    if shift and rng.random() < 0.4:
        half = 1 << (shift - 1)
        fraction = rng.choice([0, half, half - 1, half + 1, (1 << shift) - 1])
    return max(-(1 << 30), min((1 << 30) - 1, centre * (1 << shift) + fraction))


def structured(rng, shift):
    limit = (1 << 30) >> shift
    value = rng.randrange(-limit, limit) if limit > 1 else rng.randrange(-1, 1)
    kind = rng.random()
    if kind < 0.4:
        value |= 0x7fff
    elif kind < 0.6:
        value &= ~0x7fff
    if rng.random() < 0.5:
        value ^= 1 << 15
    value = max(-limit, min(limit - 1, value))
    return value * (1 << shift) + (rng.randrange(0, 1 << shift) if shift else 0)


def draw(rng):
    shift = rng.randrange(32) if rng.random() < 0.3 else rng.randrange(16)
    pick = near_limit if rng.random() < 0.6 else structured
    return {"shift": shift, "i": pick(rng, shift), "q": pick(rng, shift)}


def assign(draw):
    bits = {}
    for component in "iq":
        product = draw[component] & ((1 << 31) - 1)
        for bit in range(31):
            bits[("product_%s_6" % component, bit)] = (product >> bit) & 1
    for bit in range(5):
        bits[("shift_6", bit)] = (draw["shift"] >> bit) & 1
    return bits


# Truncated value and rounding bit, as the product scale forms them
def split(product, shift):
    shifted = (product * 2) >> shift
    return shifted >> 1, shifted & 1


def targets():
    out = {}
    for component in "iq":
        def term(function, component=component):
            return lambda draw: function(*split(draw[component], draw["shift"]))
        positive_clamp = term(lambda value, rounding: value >= 32767)
        negative_clamp = term(lambda value, rounding: value < -32768)
        out["positive_clamp_" + component] = positive_clamp
        out["negative_clamp_" + component] = negative_clamp
        out["rounding_bit_" + component] = term(lambda value, rounding: rounding == 1)
        out["above_maximum_" + component] = term(lambda value, rounding: value >= 32768)
        out["saturated_" + component] = term(lambda value, rounding: not -32768 <= value + rounding <= 32767)
        # Each clamp, and what must be added to it to give saturation
        out["positive_saturated_given_clamp_" + component] = (
            term(lambda value, rounding: value + rounding > 32767), positive_clamp)
        out["negative_saturated_given_clamp_" + component] = (
            term(lambda value, rounding: value + rounding < -32768), negative_clamp)
        out["half_minimum_given_clamp_" + component] = (
            term(lambda value, rounding: value == -32769 and rounding == 1), negative_clamp)
        out["low_ones_given_clamp_" + component] = (
            term(lambda value, rounding: value & 0x7fff == 0x7fff), negative_clamp)
        out["bit_15_given_clamp_" + component] = (
            term(lambda value, rounding: (value >> 15) & 1 == 1), negative_clamp)
        out["upper_ones_given_candidate_" + component] = (
            term(lambda value, rounding: value >= -65536),
            term(lambda value, rounding: value < -32768 and value & 0xffff == 0x7fff))
    return out
