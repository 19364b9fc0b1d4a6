# Modbury-SST test scenarios

"""Signals and beat streams for the Modbury-SST reference model and testbench.

The array is a 16-element uniform linear array with half-wavelength spacing.
Element i of a ray at elevation theta has the phase pi * i * sin(theta).
Direct bin b (0 to 127) points at elevation ``low + step * b`` degrees, and
mirrored bin 128 + b points at the negated elevation.

A ``Scenario`` names two rays (bins, amplitudes in ADC units, start phases in
radians, phase drift in radians per snapshot), the noise level, the seed of
the noise generator, the number of snapshots and the register writes made
before ``run``. The main calls are:

=================================== ==========================================
Call                                Result
=================================== ==========================================
``steering_table(amplitude)``       256 vectors of 16 (i, q) pairs, 8 bits
``snapshots(scenario)``             list of snapshots of 16 (i, q) pairs
``stream(scenario)``                list of stream items, see below
``feed(model, items)``              passes the beats of ``items`` to a model
``snapshot_beats(snapshot)``        four ingress beats of one snapshot
``register_write``, ``register_read``, ``steering_beats``, ``bist_start``
                                    configuration beats
=================================== ==========================================

A stream item is ``("beat", tuser, tlast, tdata)`` or ``("idle", cycles)``,
where an idle pauses the stream for that many ``desp_clk`` cycles. A beat
alone is the tuple ``(tuser, tlast, tdata)``. ``stream`` gives an optional
BIST run, the steering table, the register writes, ``run``, an idle of 1000
cycles and then the snapshots. Every value is deterministic: the noise comes
from a 32-bit linear congruential generator (``Lcg``) and the same scenario
always gives the same samples.
"""

import math
from dataclasses import dataclass, field

from modbury_model import (BINS, DIRECT_BINS, ELEMENTS, OP_BIST, OP_READ,
                           OP_STEERING, OP_WRITE, REG_CONTROL, sat)

ELEVATION_LOW = 2.0
ELEVATION_STEP = 0.5
RUN_IDLE = 1000
BIST_IDLE = 4000
DRAWS_PER_SNAPSHOT = 2 * ELEMENTS * 4


# Geometry

def bin_elevation(bin_, low=ELEVATION_LOW, step=ELEVATION_STEP):
    if not 0 <= bin_ < BINS:
        raise ValueError(f"bin {bin_} is out of range")
    elevation = low + step * (bin_ % DIRECT_BINS)
    return elevation if bin_ < DIRECT_BINS else -elevation


def phasors(elevation):
    u = math.sin(math.radians(elevation))
    return [complex(math.cos(math.pi * i * u), math.sin(math.pi * i * u))
            for i in range(ELEMENTS)]


def steering_vector(bin_, amplitude=120, low=ELEVATION_LOW, step=ELEVATION_STEP):
    if not 100 <= amplitude <= 127:
        raise ValueError("steering amplitude must lie in 100 to 127")
    return [(round(amplitude * z.real), round(amplitude * z.imag))
            for z in phasors(bin_elevation(bin_, low, step))]


def steering_table(amplitude=120, low=ELEVATION_LOW, step=ELEVATION_STEP):
    return [steering_vector(b, amplitude, low, step) for b in range(BINS)]


# Noise

class Lcg:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFF

    def next(self):
        self.state = (1664525 * self.state + 1013904223) & 0xFFFFFFFF
        return self.state

    def noise(self, rms):
        # Sum four uniform values for a roughly Gaussian shape with the given rms
        total = sum((self.next() >> 16) - 32768 for _ in range(4))
        return (rms * total) // 37837


# Scenario

@dataclass
class Scenario:
    direct_bin: int = 25
    mirror_bin: int = 153
    direct_amplitude: float = 600.0
    mirror_amplitude: float = 300.0
    direct_phase: float = 0.0
    mirror_phase: float = 1.0
    direct_drift: float = 0.02
    mirror_drift: float = -0.05
    noise: int = 10
    seed: int = 1
    count: int = 64 * 8
    gain: int = 1
    steering_amplitude: int = 120
    registers: list = field(default_factory=list)
    bist: bool = False


def snapshots(scenario, start=0, count=None):
    count = scenario.count if count is None else count
    rng = Lcg(scenario.seed)
    for _ in range(DRAWS_PER_SNAPSHOT * start):
        rng.next()
    direct = phasors(bin_elevation(scenario.direct_bin))
    mirror = phasors(bin_elevation(scenario.mirror_bin))
    result = []
    for t in range(start, start + count):
        sd = scenario.direct_amplitude * _rotation(scenario.direct_phase + scenario.direct_drift * t)
        sm = scenario.mirror_amplitude * _rotation(scenario.mirror_phase + scenario.mirror_drift * t)
        snapshot = []
        for i in range(ELEMENTS):
            x = sd * direct[i] + sm * mirror[i]
            re = round(x.real) + rng.noise(scenario.noise)
            im = round(x.imag) + rng.noise(scenario.noise)
            snapshot.append((sat(scenario.gain * re, 12), sat(scenario.gain * im, 12)))
        result.append(snapshot)
    return result


def _rotation(phase):
    return complex(math.cos(phase), math.sin(phase))


# Beats

def config_beat(opcode, address, data):
    return (1, 0, (opcode << 88) | ((address & 0xFFFFFF) << 64) | (data & ((1 << 64) - 1)))


def register_write(address, value):
    return config_beat(OP_WRITE, address, value)


def register_read(address):
    return config_beat(OP_READ, address, 0)


def bist_start():
    return config_beat(OP_BIST, 0, 0)


def steering_beats(table):
    beats = []
    for memory in range(4):
        for bin_ in range(BINS):
            data = 0
            for e in range(4):
                re, im = table[bin_][4 * memory + e]
                data |= ((re & 0xFF) | ((im & 0xFF) << 8)) << (16 * e)
            beats.append(config_beat(OP_STEERING, (memory << 8) | bin_, data))
    return beats


def snapshot_beats(snapshot):
    beats = []
    for k in range(4):
        data = 0
        for m in range(4):
            re, im = snapshot[4 * k + m]
            data |= ((re & 0xFFF) | ((im & 0xFFF) << 12)) << (24 * m)
        beats.append((0, int(k == 3), data))
    return beats


# Streams

def stream(scenario):
    items = []
    if scenario.bist:
        items.append(("beat",) + bist_start())
        items.append(("idle", BIST_IDLE))
    table = steering_table(scenario.steering_amplitude)
    items += [("beat",) + beat for beat in steering_beats(table)]
    items += [("beat",) + register_write(address, value)
              for address, value in scenario.registers]
    items.append(("beat",) + register_write(REG_CONTROL, 1))
    items.append(("idle", RUN_IDLE))
    for snapshot in snapshots(scenario):
        items += [("beat",) + beat for beat in snapshot_beats(snapshot)]
    return items


def feed(model, items):
    for item in items:
        if item[0] == "beat":
            model.beat(*item[1:])
        elif item[0] not in ("idle", "sync"):
            raise ValueError(f"unknown stream item {item[0]!r}")
    return model
