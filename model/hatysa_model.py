"""Bit-exact transaction-level reference model of Hatysa-EQ."""

import random
from dataclasses import dataclass

ELEMENTS = 16
BINS = 64
PAIRS = 8
BLOCK_BEATS = BINS * PAIRS
TAP_LATENCY = 10
PRODUCT_FLAG_EDGE = 8
TAP_FLAG_EDGE = 11
SATURATED = 1 << 9
FRAMING_HOLDOFF = 16
POWER_REFERENCE = 11
UNITY = 0x4000
ZERO = (0, 0)

STOPPED = "stopped"
STARTING = "starting"
RUNNING = "running"

DROP_BLOCK = "drop"
START_BLOCK = "start"
INTEGRATION_BLOCK = "integration"


# Arithmetic

def sat16(value):
    return max(-32768, min(32767, value))


def saturates(value):
    return value != sat16(value)


def round_shift(value, shift):
    """Arithmetic right shift with half-up rounding."""
    half = 1 << (shift - 1) if shift > 0 else 0
    return (value + half) >> shift


def own_contribution(w, x):
    """conj(w) x, scale 2^-25."""
    return (w[0] * x[0] + w[1] * x[1], w[0] * x[1] - w[1] * x[0])


def residual(s, w, x):
    own = own_contribution(w, x)
    r = tuple(((s[k] << 14) - own[k]) >> 14 for k in range(2))
    for value in r:
        assert -(1 << 17) <= value < (1 << 17), "residual exceeds 18 bits"
    return r


def product(x, r):
    """x conj(r), scale 2^-22."""
    p = (x[0] * r[0] + x[1] * r[1], x[1] * r[0] - x[0] * r[1])
    for value in p:
        assert -(1 << 30) <= value < (1 << 30), "product exceeds 31 bits"
    return p


def scaled_product(x, s, w, shift):
    p = product(x, residual(s, w, x))
    return tuple(sat16(round_shift(value, shift)) for value in p)


def scale_saturates(value, shift):
    """x = value / 2^shift saturates when x >= 32767.5 or x < -32768.

    The negative limit is tested before rounding, so x in [-32768.5, -32768)
    counts although it rounds to -32768.
    """
    return round_shift(value, shift) > 32767 or value >> shift < -32768


def product_saturates(x, s, w, shift):
    p = product(x, residual(s, w, x))
    return any(scale_saturates(value, shift) for value in p)


def accumulate(x, s, w, c, shift):
    p_scaled = scaled_product(x, s, w, shift)
    return tuple(sat16(c[k] + p_scaled[k]) for k in range(2))


def tap_update(w, c, total_shift):
    return tuple(sat16(w[k] + round_shift(c[k], total_shift)) for k in range(2))


def tap_saturates(w, c, total_shift):
    """w + inc lies outside 16 bits in I or Q."""
    return any(saturates(w[k] + round_shift(c[k], total_shift)) for k in range(2))


def beam_power(s):
    return (s[0] * s[0] + s[1] * s[1]) >> 9


def power_average(average, power):
    return average + ((power - average) >> 3)


def step_exponent(average):
    if average == 0:
        return 0
    return max(0, average.bit_length() - 1 - POWER_REFERENCE)


def total_shift(step, exponent):
    return min(step + exponent, 31)


# Configuration image

@dataclass(frozen=True)
class Config:
    start: int = 0
    shift: int = 0
    step: int = 0
    integration: int = 0
    mask: int = 0

    @classmethod
    def from_image(cls, image):
        return cls(
            start=image & 1,
            shift=(image >> 1) & 0x1F,
            step=(image >> 6) & 0xF,
            integration=(image >> 10) & 0x3F,
            mask=(image >> 16) & 0xFFFF,
        )

    def image(self):
        return (self.start
                | self.shift << 1
                | self.step << 6
                | self.integration << 10
                | self.mask << 16)

    def masked(self, element):
        return (self.mask >> element) & 1 == 1


def config_image(start=1, shift=0, step=0, integration=0, mask=0):
    return Config(start, shift, step, integration, mask).image()


# Events and outputs

@dataclass(frozen=True)
class Image:
    cycle: int
    value: int


@dataclass(frozen=True)
class Beat:
    cycle: int
    first: bool
    x0: tuple
    x1: tuple
    s: tuple


@dataclass(frozen=True)
class Reset:
    cycle: int


@dataclass(frozen=True)
class TapBeat:
    cycle: int
    first: bool
    tap0: tuple
    tap1: tuple


@dataclass
class Block:
    kind: str
    config: Config
    first: bool = False
    update: bool = False


EVENT_ORDER = {Reset: 0, Beat: 1, Image: 2}


class HatysaModel:
    """One core and its memory. Events must come in cycle order.

    Memory contents are unknown at power-up and after a reset that cuts a
    write short, so they are filled from a seeded random source.
    """

    def __init__(self, memory_seed=0):
        self.random = random.Random(memory_seed)
        self.memory = [[self._unknown_word() for _ in range(BINS)]
                       for _ in range(ELEMENTS)]
        self.recent_writes = []
        self.taps = []
        self.cycle = None
        self.last_beat_cycle = None
        self.product_saturations = 0
        self.tap_saturations = 0
        self._clear_core()

    def _unknown_word(self):
        return tuple(self.random.randint(-32768, 32767) for _ in range(4))

    def _clear_core(self):
        self.state = STOPPED
        self.in_frame = False
        self.position = 0
        self.holdoff_end = None
        self.pending = Config()
        self.active = Config()
        self.block = None
        self.block_index = 0
        self.restart = False
        self.seed = False
        self.framing_error = False
        self.updates = 0
        self.sum = ZERO
        self.power = [0] * BINS
        self.exponent = [0] * BINS
        self.saturation_sets = []
        self.saturation_clears = []

    def _advance(self, cycle):
        assert self.cycle is None or cycle >= self.cycle, "events out of order"
        if cycle != self.cycle:
            self.running_before_edge = self.state == RUNNING
            self.withdrawn_on_edge = False
        self.cycle = cycle

    # Inputs

    def reset(self, cycle):
        """rst_n low at rising edge `cycle`."""
        self._advance(cycle)
        self.taps = [tap for tap in self.taps if tap.cycle < cycle]

        # A word whose write edge the reset reaches is left unknown
        for write_cycle, element, bin_index in self.recent_writes:
            if write_cycle + TAP_LATENCY >= cycle:
                self.memory[element][bin_index] = self._unknown_word()
        self.recent_writes = []
        self.last_beat_cycle = None
        self._clear_core()

    def ring_reset(self, cycle):
        """The core sees the ring node in reset at rising edge `cycle`.

        An engine that was not running before the edge drops its pending image,
        since the image may come from the node's state before its first reset.
        A running engine keeps it. Like an image, this acts after the beats of
        the same edge.
        """
        self._advance(cycle)
        if self.running_before_edge:
            return
        self.pending = Config()
        self.withdrawn_on_edge = True

        # The clear counts as a copy of an all-zero image, which sets the
        # restart flag. An image copied on the same edge is lost.
        self.restart = True

    def copy_image(self, cycle, value):
        """Configuration image copied into the pending register at edge `cycle`."""
        self._advance(cycle)
        if not self.withdrawn_on_edge:
            self.pending = Config.from_image(value)
        if not self.pending.start:
            self.restart = True

    def beat(self, cycle, first, x0, x1, s):
        """Beat accepted at edge `cycle`. Returns its tap beat, if any."""
        self._advance(cycle)
        assert self.last_beat_cycle is None or cycle > self.last_beat_cycle
        self.last_beat_cycle = cycle

        if not self.in_frame:
            if not first:
                return None
            if self.holdoff_end is not None and cycle <= self.holdoff_end:
                return None
            self.in_frame = True
            self.position = 0
        elif bool(first) != (self.position == 0):
            self._framing_error(cycle)
            return None

        position = self.position
        self.position = (position + 1) % BLOCK_BEATS
        if position == 0:
            self._begin_block(cycle)
        tap = self._process(cycle, position, x0, x1, s)
        if position == BLOCK_BEATS - 1:
            self._end_block()
        return tap

    def run(self, events):
        for event in sorted(events, key=lambda e: (e.cycle, EVENT_ORDER[type(e)])):
            if isinstance(event, Reset):
                self.reset(event.cycle)
            elif isinstance(event, Image):
                self.copy_image(event.cycle, event.value)
            else:
                self.beat(event.cycle, event.first, event.x0, event.x1, event.s)
        return list(self.taps)

    # Blocks

    def _begin_block(self, cycle):
        pending = self.pending
        if not pending.start:
            self.state = STOPPED
            self.block_index = 0
            self.block = Block(DROP_BLOCK, self.active)
            return

        if self.state != RUNNING or self.restart:
            self.state = STARTING
            self.restart = False
            self.active = pending
            self.framing_error = False
            self.updates = 0
            self.saturation_clears.append(cycle + 1)
            self.block_index = 0
            self.seed = True
            self.block = Block(START_BLOCK, self.active)
            return

        if self.block_index == 0:
            self.active = pending
        length = self.active.integration + 1
        self.block = Block(INTEGRATION_BLOCK, self.active,
                           first=self.block_index == 0,
                           update=self.block_index == length - 1)

    def _end_block(self):
        block = self.block
        if block.kind == START_BLOCK:
            self.state = RUNNING
            self.block_index = 0
        elif block.kind == INTEGRATION_BLOCK:
            self.seed = False
            if block.update:
                self.updates = (self.updates + 1) & 0xFFFF
                self.block_index = 0
            else:
                self.block_index += 1
        self.block = None

    def _framing_error(self, cycle):
        self.framing_error = True
        self.in_frame = False
        self.holdoff_end = cycle + FRAMING_HOLDOFF
        if self.state == RUNNING:
            self.block_index = 0
        self.block = None

    # Beat processing

    def _process(self, cycle, position, x0, x1, s):
        block = self.block
        if block.kind == DROP_BLOCK:
            return None
        bin_index, pair = divmod(position, PAIRS)
        elements = (2 * pair, 2 * pair + 1)
        config = block.config

        # Start block, masked elements written as zero
        if block.kind == START_BLOCK:
            taps = []
            for element in elements:
                w = ZERO if config.masked(element) else (UNITY, 0)
                self._write(cycle, element, bin_index, w, ZERO)
                taps.append(w)
            return self._emit(cycle, position == 0, taps)

        # Beam power on the first beat of the bin
        if pair == 0:
            self.sum = tuple(s)
            power = beam_power(self.sum)
            if self.seed:
                self.power[bin_index] = power
            else:
                self.power[bin_index] = power_average(self.power[bin_index], power)
            self.exponent[bin_index] = step_exponent(self.power[bin_index])

        taps = []
        for element, x in zip(elements, (x0, x1)):
            # A masked word takes the zero tap sent, so that the memory always
            # holds what the filter bank holds, also after a block cut short.
            if config.masked(element):
                if block.update:
                    self._write(cycle, element, bin_index, ZERO, ZERO)
                taps.append(ZERO)
                continue
            word = self.memory[element][bin_index]
            w = word[0:2]
            c = ZERO if block.first else word[2:4]
            if product_saturates(tuple(x), self.sum, w, config.shift):
                self.product_saturations += 1
                self._saturation(cycle + PRODUCT_FLAG_EDGE)
            c = accumulate(tuple(x), self.sum, w, c, config.shift)
            if block.update:
                n = total_shift(config.step, self.exponent[bin_index])
                if tap_saturates(w, c, n):
                    self.tap_saturations += 1
                    self._saturation(cycle + TAP_FLAG_EDGE)
                w = tap_update(w, c, n)
                c = ZERO
            self._write(cycle, element, bin_index, w, c)
            taps.append(w)

        if block.update:
            return self._emit(cycle, position == 0, taps)
        return None

    def _write(self, cycle, element, bin_index, w, c):
        self.memory[element][bin_index] = tuple(w) + tuple(c)
        self.recent_writes = [entry for entry in self.recent_writes
                              if entry[0] + TAP_LATENCY >= cycle]
        self.recent_writes.append((cycle, element, bin_index))

    def _emit(self, cycle, first, taps):
        tap = TapBeat(cycle + TAP_LATENCY, first, tuple(taps[0]), tuple(taps[1]))
        self.taps.append(tap)
        return tap

    # Saturation flag

    def _saturation(self, edge):
        """A kept product or tap saturated, setting the flag at rising edge `edge`."""
        self.saturation_sets.append(edge)

        # Only the latest set and clear up to the current edge matter from now on
        past_clears = [clear for clear in self.saturation_clears if clear <= self.cycle]
        if past_clears:
            latest = max(past_clears)
            self.saturation_clears = [clear for clear in self.saturation_clears if clear >= latest]
            self.saturation_sets = [entry for entry in self.saturation_sets if entry > latest]
        past_sets = [entry for entry in self.saturation_sets if entry <= self.cycle]
        if len(past_sets) > 1:
            self.saturation_sets = [max(past_sets)] + [entry for entry in self.saturation_sets
                                                         if entry > self.cycle]

    def saturated(self, cycle=None):
        """Bit 9 after rising edge `cycle`, or once every beat has left the pipeline.

        A set on the edge of a clear is lost, so the flag reads 1 only when its
        latest set comes after its latest clear.
        """
        def latest(edges):
            return max((edge for edge in edges if cycle is None or edge <= cycle), default=None)

        last_set = latest(self.saturation_sets)
        last_clear = latest(self.saturation_clears)
        return last_set is not None and (last_clear is None or last_set > last_clear)

    # Status

    def status(self, cycle=None):
        start_due = self.pending.start and (self.state == STOPPED or self.restart)
        starting = self.state == STARTING or start_due
        return ((self.state == RUNNING)
                | int(bool(starting)) << 1
                | int(self.framing_error) << 2
                | (self.block_index & 0x3F) << 3
                | int(self.saturated(cycle)) << 9
                | (self.updates & 0xFFFF) << 16)
