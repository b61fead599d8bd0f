# Rotor engine model

from collections import Counter

SEGMENTS = 4
QUADRANTS = 4
BARS_PER_QUADRANT = 7
ANGLES = 64
COUPLING_DEPTH = 512
TABLE_DEPTH = 256
PARAMETER_COUNT = 17
STATE_WORDS = 8
MASK32 = 0xFFFFFFFF

# Parameter addresses
RS_H = 0
K00 = 1
G00 = 5
VA = 9
VB = 10
INV_J = 11
T_LOAD = 12
FRICTION = 13
ANGLE_GAIN = 14
GATE_RANGE = 15
STEP_PERIOD = 16
PARAMETER_RESET = [0] * 15 + [150, 150]

# Packet types and reply status
WRITE_TABLE = 0x1
WRITE_FACTORS = 0x2
WRITE_PARAMS = 0x3
RUN = 0x4
STOP = 0x5
READ = 0x6
WRITE_STATE = 0x8
STATUS_OK = 0
STATUS_CHECKSUM = 1
STATUS_LENGTH = 2
STATUS_ADDRESS = 3
ALL_PARTITIONS = 15

# Count of clamps taken, by place, for the coverage of the vectors
clamp_counts = Counter()


def saturate(value, bits, place):
    high = (1 << (bits - 1)) - 1
    if value > high:
        clamp_counts[place] += 1
        return high
    if value < -high - 1:
        clamp_counts[place] += 1
        return -high - 1
    return value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - ((value >> (bits - 1)) << bits)


# Multiplier operands
def opj(value):
    return signed(value >> 14, 18)


def opd(value):
    return saturate(value >> 6, 18, "opd")


def opu(value):
    return saturate(value >> 17, 18, "opu")


def opi(value):
    return signed(value >> 6, 18)


def ope(value):
    return saturate(value >> 10, 18, "ope")


def opf(value):
    return saturate(value >> 10, 18, "opf")


def opw(value):
    return signed(value >> 14, 18)


def opn(value):
    return saturate(value >> 8, 18, "opn")


class PartitionFactors:
    def __init__(self, words, segments):
        def block(address):
            return ((words[address], words[address + 1]), (words[address + 2], words[address + 3]))

        self.segments = segments
        self.own = [block(16 * k) for k in range(segments)]
        self.above = [block(16 * k + 4) for k in range(segments)]
        self.lower = [block(16 * k + 8) for k in range(segments)]
        self.upper = [block(16 * k + 12) for k in range(segments)]
        self.drive = (words[16 * segments], words[16 * segments + 1])


def pair_product(row, operands):
    return row[0] * operands[0] + row[1] * operands[1]


# One bar of the partition step, updating its loop currents in place
def solve_bar(factors, currents, drive):
    segments = factors.segments

    # Form branch currents
    branch = []
    for k in range(segments):
        below = currents[k - 1] if k > 0 else (0, 0)
        branch.append(tuple(saturate(currents[k][c] - below[c], 32, "branch") for c in range(2)))
    operands = [(opj(value[0]), opj(value[1])) for value in branch]

    # Add history of own branch, branch above and drive
    drive_operand = opu(drive)
    history = []
    for k in range(segments):
        row = []
        for c in range(2):
            value = saturate(pair_product(factors.own[k][c], operands[k]) >> 10, 32, "own_history")
            if k < segments - 1:
                extra = pair_product(factors.above[k][c], operands[k + 1]) >> 10
                value = saturate(value + extra, 32, "above_history")
            else:
                extra = (factors.drive[c] * drive_operand) >> 11
                value = saturate(value + extra, 32, "drive_history")
            row.append(value)
        history.append(row)

    # Run forward pass
    forward = [history[0]]
    for k in range(1, segments):
        previous = (opd(forward[k - 1][0]), opd(forward[k - 1][1]))
        forward.append([
            saturate(history[k][c] + (pair_product(factors.lower[k][c], previous) >> 18), 32, "forward")
            for c in range(2)
        ])

    # Run back pass
    increment = [None] * segments
    increment[-1] = forward[-1]
    for k in range(segments - 2, -1, -1):
        following = (opd(increment[k + 1][0]), opd(increment[k + 1][1]))
        increment[k] = [
            saturate(forward[k][c] + (pair_product(factors.upper[k][c], following) >> 18), 32, "back")
            for c in range(2)
        ]

    # Update loop currents
    for k in range(segments):
        for c in range(2):
            currents[k][c] = saturate(currents[k][c] + increment[k][c], 32, "current")


class BarGroup:
    def __init__(self, segments=SEGMENTS):
        self.segments = segments
        self.factor_words = [0] * (16 * segments + 2)
        self.factors = PartitionFactors(self.factor_words, segments)
        self.reset()

    def reset(self):
        self.currents = [[[0, 0] for _ in range(self.segments)] for _ in range(BARS_PER_QUADRANT)]
        self.previous_linkage = [0] * BARS_PER_QUADRANT

    def write_factor(self, address, word):
        self.factor_words[address] = signed(word, 18)
        self.factors = PartitionFactors(self.factor_words, self.segments)

    # Solve seven bars and return the partition flux (alpha, beta)
    def step(self, couplings, stator_current):
        current_alpha, current_beta = stator_current
        flux = [0, 0]
        for bar in range(BARS_PER_QUADRANT):
            coupling_alpha, coupling_beta = couplings[bar]
            linkage = coupling_alpha * current_alpha + coupling_beta * current_beta
            drive = linkage - self.previous_linkage[bar]
            self.previous_linkage[bar] = linkage
            solve_bar(self.factors, self.currents[bar], drive)
            top = opj(self.currents[bar][-1][0])
            flux[0] += coupling_alpha * top
            flux[1] += coupling_beta * top
        return tuple(saturate(value >> 4, 32, "partition_flux") for value in flux)


def split_coupling(word):
    return signed(word >> 16, 16), signed(word, 16)


class RotorEngine:
    def __init__(self, segments=SEGMENTS):
        self.segments = segments
        self.coupling_tables = [[0] * COUPLING_DEPTH for _ in range(QUADRANTS)]
        self.saturation_table = [0] * TABLE_DEPTH
        self.slotting_table = [0] * TABLE_DEPTH
        self.partitions = [BarGroup(segments) for _ in range(QUADRANTS)]
        self.parameters = list(PARAMETER_RESET)
        self.reset()

    # Clear the engine state as a main reset does
    def reset(self):
        self.stator_flux = [0, 0]
        self.stator_current = [0, 0]
        self.flux = [0, 0]
        self.speed = 0
        self.angle = 0
        self.parameters = list(PARAMETER_RESET)
        for partition in self.partitions:
            partition.reset()

    def volt_seconds(self, gate_counts):
        window = self.parameters[GATE_RANGE] & 0x7FFF
        phase_a, phase_b, phase_c = (2 * count - window for count in gate_counts)
        alpha = saturate(2 * phase_a - phase_b - phase_c, 18, "alpha_voltage")
        beta = saturate(phase_b - phase_c, 18, "beta_voltage")
        return (
            saturate((self.parameters[VA] * alpha) >> 8, 32, "alpha_volt_seconds"),
            saturate((self.parameters[VB] * beta) >> 8, 32, "beta_volt_seconds"),
        )

    # Stator model, giving i(n) from the volt-seconds and psi(n-1)
    def stator_step(self, volt_seconds, angle):
        previous = self.stator_current
        previous_operands = (opi(previous[0]), opi(previous[1]))

        # Integrate stator flux
        flux = [
            saturate(
                self.stator_flux[c] + volt_seconds[c]
                - ((self.parameters[RS_H] * previous_operands[c]) >> 12),
                32, "stator_flux")
            for c in range(2)
        ]

        # Form transient EMF
        response = self.parameters[K00:K00 + 4]
        emf = [
            saturate(
                flux[c] - self.flux[c]
                + (pair_product(response[2 * c:2 * c + 2], previous_operands) >> 6),
                32, "emf")
            for c in range(2)
        ]

        # Solve with the transient inductance
        inverse = self.parameters[G00:G00 + 4]
        emf_operands = (ope(emf[0]), ope(emf[1]))
        raw = [
            saturate(pair_product(inverse[2 * c:2 * c + 2], emf_operands) >> 4, 24, "raw_current")
            for c in range(2)
        ]

        # Apply saturation gain
        magnitude = sum(saturate(abs(value), 32, "flux_magnitude") for value in flux)
        index = magnitude >> 16
        if index > TABLE_DEPTH - 1:
            clamp_counts["saturation_index"] += 1
            index = TABLE_DEPTH - 1
        gain = signed(self.saturation_table[index], 18)
        saturated = [saturate((gain * raw[c]) >> 16, 24, "saturated_current") for c in range(2)]

        # Apply slotting gain
        slot = signed(self.slotting_table[(angle >> 24) & 0xFF], 18)
        current = [saturate((slot * saturated[c]) >> 16, 24, "stator_current") for c in range(2)]

        self.stator_flux = flux
        self.stator_current = current
        return current

    # Interpolated couplings of the seven bars of one quadrant
    def couplings(self, quadrant, angle):
        index = (angle >> 26) & 0x3F
        fraction = (angle >> 16) & 0x3FF
        table = self.coupling_tables[quadrant]
        result = []
        for local in range(BARS_PER_QUADRANT):
            lower = split_coupling(table[local * ANGLES + index])
            upper = split_coupling(table[local * ANGLES + (index + 1) % ANGLES])
            result.append(tuple(
                lower[c] + (((upper[c] - lower[c]) * fraction) >> 10) for c in range(2)
            ))
        return result

    # Torque, speed and angle
    def mechanical_step(self, current):
        flux_operands = (opf(self.flux[0]), opf(self.flux[1]))
        current_operands = (opi(current[0]), opi(current[1]))
        torque = saturate(
            (flux_operands[0] * current_operands[1] - flux_operands[1] * current_operands[0]) >> 4,
            32, "torque")
        friction = (self.parameters[FRICTION] * opw(self.speed)) >> 12
        net = saturate(torque - self.parameters[T_LOAD] * 256 - friction, 32, "net_torque")
        self.speed = saturate(self.speed + ((self.parameters[INV_J] * opn(net)) >> 20), 32, "speed")
        advance = (self.parameters[ANGLE_GAIN] * opw(self.speed)) >> 8
        self.angle = (self.angle + advance) & MASK32
        return torque

    def dac_word(self, current, torque):
        operands = (opi(current[0]), opi(current[1]))
        fields = (
            saturate(current[0] >> 8, 16, "dac_ia"),
            saturate((56756 * operands[1] - 32768 * operands[0]) >> 18, 16, "dac_ib"),
            saturate(self.speed >> 16, 16, "dac_speed"),
            saturate(torque >> 10, 16, "dac_torque"),
        )
        word = 0
        for field in fields:
            word = (word << 16) | (field & 0xFFFF)
        return word

    # One model step from the gate counts latched at its start
    def step(self, gate_counts):
        angle = self.angle
        volt_seconds = self.volt_seconds(gate_counts)
        current = self.stator_step(volt_seconds, angle)
        total = [0, 0]
        for quadrant, partition in enumerate(self.partitions):
            flux = partition.step(self.couplings(quadrant, angle), current)
            total[0] += flux[0]
            total[1] += flux[1]
        self.flux = [saturate(value, 32, "flux_sum") for value in total]
        torque = self.mechanical_step(current)
        return self.dac_word(current, torque)

    # Engine state as read target 9
    def state_words(self):
        values = (
            self.stator_current[0], self.stator_current[1],
            self.flux[0], self.flux[1],
            self.stator_flux[0], self.stator_flux[1],
            self.speed, self.angle,
        )
        return [value & MASK32 for value in values]

    def write_state(self, address, value):
        if address == 6:
            self.speed = signed(value, 32)
        else:
            self.angle = value & MASK32

    # Execute one request packet on an idle engine and return its reply
    def execute(self, words):
        header = words[0]
        kind = (header >> 20) & 0xF
        target = (header >> 16) & 0xF
        length = (header >> 8) & 0xFF
        tag = header & 0xFF
        payload = words[1:1 + length]
        data = []
        if sum(words[:length + 2]) & MASK32:
            status = STATUS_CHECKSUM
        elif not self.length_fits(kind, length, payload):
            status = STATUS_LENGTH
        else:
            status, data = self.dispatch(kind, target, payload)
        reply = [(0x5A << 24) | (kind << 20) | (status << 16) | (len(data) << 8) | tag] + data
        reply.append(-sum(reply) & MASK32)
        return reply

    @staticmethod
    def length_fits(kind, length, payload):
        if length > 64 or len(payload) != length:
            return False
        if kind in (WRITE_TABLE, WRITE_FACTORS, WRITE_PARAMS, WRITE_STATE):
            return length >= 2
        if kind in (RUN, STOP):
            return length == 0
        if kind == READ:
            return length == 2
        return True

    def dispatch(self, kind, target, payload):
        start = payload[0] if payload else 0
        values = payload[1:]
        if kind == WRITE_TABLE and target < QUADRANTS + 2:
            table = self.table(target)
            if start + len(values) > len(table):
                return STATUS_ADDRESS, []
            table[start:start + len(values)] = values
            return STATUS_OK, []
        if kind == WRITE_FACTORS and (target < QUADRANTS or target == ALL_PARTITIONS):
            if start + len(values) > 16 * self.segments + 2:
                return STATUS_ADDRESS, []
            chosen = self.partitions if target == ALL_PARTITIONS else [self.partitions[target]]
            for partition in chosen:
                for offset, value in enumerate(values):
                    partition.write_factor(start + offset, value)
            return STATUS_OK, []
        if kind == WRITE_PARAMS and target == 0:
            if start + len(values) > PARAMETER_COUNT:
                return STATUS_ADDRESS, []
            for offset, value in enumerate(values):
                self.parameters[start + offset] = signed(value, 18)
            return STATUS_OK, []
        if kind == WRITE_STATE and target == 9:
            if start not in (6, 7) or start + len(values) > STATE_WORDS:
                return STATUS_ADDRESS, []
            for offset, value in enumerate(values):
                self.write_state(start + offset, value)
            return STATUS_OK, []
        if kind in (RUN, STOP) and target == 0:
            return STATUS_OK, []
        if kind == READ:
            return self.read(target, start, values[0])
        return STATUS_ADDRESS, []

    def table(self, target):
        if target < QUADRANTS:
            return self.coupling_tables[target]
        return self.saturation_table if target == QUADRANTS else self.slotting_table

    def read(self, target, start, count):
        if target < QUADRANTS + 2:
            source = self.table(target)
        elif target == 7:
            source = [value & MASK32 for value in self.parameters]
            source[GATE_RANGE] = self.parameters[GATE_RANGE] & 0x7FFF
            source[STEP_PERIOD] = self.parameters[STEP_PERIOD] & 0xFF
        elif target == 9:
            source = self.state_words()
        else:
            return STATUS_ADDRESS, []
        if not 1 <= count <= 64:
            return STATUS_LENGTH, []
        if start + count > len(source):
            return STATUS_ADDRESS, []
        return STATUS_OK, list(source[start:start + count])


# Run the engine over a gate-count sequence; step 0 sees the cleared timestamp
# The packets of requests[n] take effect at the start of step n. A RUN among them starts a new
# run after a STOP, so step n sees the cleared timestamp again.
def run(engine, gates, requests=None):
    words = []
    latched = (0, 0, 0)
    for n, counts in enumerate(gates):
        for packet in (requests or {}).get(n, ()):
            reply = engine.execute(packet)
            if (reply[0] >> 16) & 0xF != STATUS_OK:
                raise RuntimeError(f"request before step {n} refused: {reply[0]:08x}")
            if (packet[0] >> 20) & 0xF == RUN:
                latched = (0, 0, 0)
        words.append(engine.step(latched))
        latched = counts
    return words
