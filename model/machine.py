# Machine parameters

import math

STEP = 2.0e-6
BARS = 28
QUADRANTS = 4
BARS_PER_QUADRANT = 7
SEGMENTS = 4
ANGLES = 64
TABLE_DEPTH = 256
POLE_PAIRS = 3
BASE_FREQUENCY = 400.0
GATE_RANGE = 150
STEP_PERIOD = 150

# Rotor quantities use the units in which the air-gap flux is psi = sum m_b j_b,
# so inductances are in per-unit flux per per-unit current and resistances in
# the same units per second.

# Bar conductors
LAYER_LEAKAGE_SHAPE = ((1.0, 0.35), (0.35, 1.25))
BAR_TAPER = (0.55, 0.45)

# Air-gap coupling
BETA_AXIS_SHIFT = math.radians(1.0)


class MachineDesign:
    def __init__(self, name, bar_resistance, slot_leakage, top_leakage, coupling_harmonics):
        self.name = name
        self.bar_resistance = bar_resistance
        self.slot_leakage = slot_leakage
        self.top_leakage = top_leakage
        self.coupling_harmonics = coupling_harmonics


# Standard machine, leakage coefficient about 0.72
STANDARD = MachineDesign(
    "standard",
    bar_resistance=(11500.0, 17250.0),
    slot_leakage=175.0,
    top_leakage=((140.0, 40.0), (40.0, 180.0)),
    coupling_harmonics=((1, 1.6), (-5, 0.08), (7, 0.05)),
)

# Closed-slot machine with stronger coupling, leakage coefficient about 0.07
LOW_LEAKAGE = MachineDesign(
    "low_leakage",
    bar_resistance=(11500.0, 17250.0),
    slot_leakage=175.0,
    top_leakage=((37.5, 11.0), (11.0, 52.0)),
    coupling_harmonics=((1, 1.75), (-5, 0.08), (7, 0.05)),
)

# Stator
STATOR_INDUCTANCE = 0.84
STATOR_RESISTANCE = 0.03 * 2.0 * math.pi * BASE_FREQUENCY
RATED_FLUX = 1.0
PWM_PEAK_COUNT = 130

# Mechanics
INERTIA = 0.34
LOAD_TORQUE = 0.1
FRICTION = 0.005

# Tables
SATURATION_KNEE = 0.8
SATURATION_GAIN_AT_END = 1.9
SLOTTING_HARMONICS = ((12, 0.012, 0.0), (24, 0.005, 0.7))

# Fixed-point scales of the factor, parameter and table words
FACTOR_SCALE = 2 ** 24
DRIVE_FACTOR_SCALE = 2 ** 20
RESPONSE_SCALE = 2 ** 14
INVERSE_SCALE = 2 ** 12
COUPLING_SCALE = 2 ** 14
GAIN_SCALE = 2 ** 16
PARAMETER_NAMES = (
    "RS_H", "K00", "K01", "K10", "K11", "G00", "G01", "G10", "G11",
    "VA", "VB", "INV_J", "T_LOAD", "FRICTION", "ANGLE_GAIN",
    "GATE_RANGE", "STEP_PERIOD",
)


def signed_word(value, bits):
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise ValueError(f"{value} does not fit {bits} signed bits")
    return value


def fixed(value, scale, bits=18):
    return signed_word(round(value * scale), bits)


def inverse2(matrix):
    (a, b), (c, d) = matrix
    determinant = a * d - b * c
    return ((d / determinant, -b / determinant), (-c / determinant, a / determinant))


class DeepBarMachine:
    def __init__(self, segments=SEGMENTS, step=STEP, design=STANDARD):
        self.segments = segments
        self.step = step
        self.design = design
        start, slope = BAR_TAPER
        self.widths = [start + slope * (k + 0.5) / segments for k in range(segments)]
        self.boundary_widths = [start + slope * (k + 1) / segments for k in range(segments)]

    # Branch resistance of one segment, diagonal by conductor
    def resistance(self, k):
        share = sum(self.widths) / self.widths[k]
        resistance = self.design.bar_resistance
        return ((resistance[0] * share, 0.0), (0.0, resistance[1] * share))

    # Loop leakage, one slot layer below the top and the slot opening at the top
    def leakage(self, k):
        slot = self.design.slot_leakage
        if k < self.segments - 1:
            layer = slot / self.segments / self.boundary_widths[k]
            return tuple(tuple(layer * value for value in row) for row in LAYER_LEAKAGE_SHAPE)
        half_layer = 0.5 * slot / self.segments
        top = self.design.top_leakage
        return tuple(
            tuple(top[r][c] + half_layer * LAYER_LEAKAGE_SHAPE[r][c] for c in range(2))
            for r in range(2)
        )

    # Air-gap drive of the top loop, reciprocal to psi = sum m_b j_b
    def drive(self):
        return (-1.0 / self.step, 0.0)


# Coupling profile of one bar at electrical angle theta
def coupling(bar, theta, design=STANDARD):
    position = theta + 2.0 * math.pi * POLE_PAIRS * bar / BARS
    alpha = 0.0
    beta = 0.0
    for order, amplitude in design.coupling_harmonics:
        shift = BETA_AXIS_SHIFT if order == 1 else 0.0
        alpha += amplitude * math.cos(order * position)
        beta += amplitude * math.sin(order * position + shift)
    return alpha, beta


def coupling_word(alpha, beta):
    alpha_word = fixed(alpha, COUPLING_SCALE, 16)
    beta_word = fixed(beta, COUPLING_SCALE, 16)
    return ((alpha_word & 0xFFFF) << 16) | (beta_word & 0xFFFF)


# Coupling RAM contents of one quadrant, 448 words
def coupling_table(quadrant, design=STANDARD):
    words = []
    for local in range(BARS_PER_QUADRANT):
        bar = quadrant * BARS_PER_QUADRANT + local
        for index in range(ANGLES):
            words.append(coupling_word(*coupling(bar, 2.0 * math.pi * index / ANGLES, design)))
    return words


def coupling_from_word(word):
    alpha = (word >> 16) & 0xFFFF
    beta = word & 0xFFFF
    return alpha - ((alpha & 0x8000) << 1), beta - ((beta & 0x8000) << 1)


# Sum of m_b m_b^T over the cage, averaged over the table angles
def cage_coupling_sum(tables):
    total = [[0.0, 0.0], [0.0, 0.0]]
    for index in range(ANGLES):
        for table in tables:
            for local in range(BARS_PER_QUADRANT):
                alpha, beta = coupling_from_word(table[local * ANGLES + index])
                vector = (alpha / COUPLING_SCALE, beta / COUPLING_SCALE)
                for r in range(2):
                    for c in range(2):
                        total[r][c] += vector[r] * vector[c] / ANGLES
    return total


# Stator saturation gain against the summed flux magnitudes
def saturation_table():
    words = []
    for index in range(TABLE_DEPTH):
        flux = index / 64.0
        excess = max(0.0, flux - SATURATION_KNEE) / (255 / 64.0 - SATURATION_KNEE)
        gain = 1.0 + (SATURATION_GAIN_AT_END - 1.0) * excess * excess
        words.append(fixed(gain, GAIN_SCALE) & 0x3FFFF)
    return words


# Slotting gain against the electrical angle
def slotting_table():
    words = []
    for index in range(TABLE_DEPTH):
        angle = 2.0 * math.pi * index / TABLE_DEPTH
        gain = 1.0
        for order, amplitude, phase in SLOTTING_HARMONICS:
            gain += amplitude * math.cos(order * angle + phase)
        words.append(fixed(gain, GAIN_SCALE) & 0x3FFFF)
    return words


def stator_inductance():
    mutual = STATOR_INDUCTANCE * math.sin(BETA_AXIS_SHIFT)
    return ((STATOR_INDUCTANCE, mutual), (mutual, STATOR_INDUCTANCE))


# Air-gap response K = g sum m_b m_b^T, with g the drive factor of conductor 0
def air_gap_response(drive_factor, tables):
    total = cage_coupling_sum(tables)
    return tuple(tuple(drive_factor * value for value in row) for row in total)


# Volt-second gains for a DC link that gives rated flux at base frequency
def voltage_gains(gate_range=GATE_RANGE):
    omega = 2.0 * math.pi * BASE_FREQUENCY
    half_link = omega * RATED_FLUX * gate_range / PWM_PEAK_COUNT
    per_count = half_link / gate_range * STEP
    alpha_gain = per_count / 3.0 * 2 ** 22 * 2 ** 8
    beta_gain = per_count / math.sqrt(3.0) * 2 ** 22 * 2 ** 8
    return signed_word(round(alpha_gain), 18), signed_word(round(beta_gain), 18)


# Run-time parameter words in address order
def parameter_words(response):
    inductance = stator_inductance()
    response_words = [fixed(response[r][c], RESPONSE_SCALE) for r in range(2) for c in range(2)]
    response_quantized = (
        (response_words[0] / RESPONSE_SCALE, response_words[1] / RESPONSE_SCALE),
        (response_words[2] / RESPONSE_SCALE, response_words[3] / RESPONSE_SCALE),
    )
    transient_quantized = tuple(
        tuple(inductance[r][c] + response_quantized[r][c] for c in range(2)) for r in range(2)
    )
    inverse = inverse2(transient_quantized)
    alpha_gain, beta_gain = voltage_gains()
    words = [fixed(STATOR_RESISTANCE * STEP, 2 ** 20)]
    words += response_words
    words += [fixed(inverse[r][c], INVERSE_SCALE) for r in range(2) for c in range(2)]
    words += [alpha_gain, beta_gain]
    words.append(fixed(STEP / INERTIA, 2 ** 34))
    words.append(fixed(LOAD_TORQUE, 2 ** 14))
    words.append(fixed(FRICTION, 2 ** 20))
    words.append(fixed(BASE_FREQUENCY * STEP * 2 ** 26, 1))
    words += [GATE_RANGE, STEP_PERIOD]
    return words
