#!/usr/bin/env python3
"""Golden vectors for the bar_group unit testbench."""

import argparse
import random
from collections import Counter
from pathlib import Path

BARS = 7
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

clamps = Counter()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, bits, place):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        clamps[place] += 1
        return high
    if value < low:
        clamps[place] += 1
        return low
    return value


def current_operand(value):
    return value >> 14


def increment_operand(value):
    return clamp(value >> 6, 18, "opd")


def drive_operand(value):
    return clamp(value >> 17, 18, "opu")


def row_product(block, row, vector):
    return block[row][0] * vector[0] + block[row][1] * vector[1]


class Factors:
    """Factor words by address, read back as 2x2 blocks."""

    def __init__(self, segments, words):
        self.segments = segments
        self.words = words

    def block(self, segment, kind):
        base = 16 * segment + 4 * kind
        w = [self.words.get(base + i, 0) for i in range(4)]
        return ((w[0], w[1]), (w[2], w[3]))

    def drive(self):
        base = 16 * self.segments
        return (self.words.get(base, 0), self.words.get(base + 1, 0))


class Partition:
    def __init__(self, segments):
        self.segments = segments
        self.reset()

    def reset(self):
        self.current = [[[0, 0] for _ in range(self.segments)] for _ in range(BARS)]
        self.previous = [0] * BARS

    def step(self, factors, couplings, stator):
        segments = self.segments
        alpha_current = signed(stator >> 24, 24)
        beta_current = signed(stator, 24)
        flux = [0, 0]
        for bar in range(BARS):
            j = self.current[bar]
            alpha_coupling = signed(couplings[bar] >> 16, 16)
            beta_coupling = signed(couplings[bar], 16)

            # Branch currents
            branch = []
            for k in range(segments):
                below = j[k - 1] if k > 0 else [0, 0]
                branch.append([clamp(j[k][c] - below[c], 32, "branch") for c in range(2)])
            branch_operand = [[current_operand(b[c]) for c in range(2)] for b in branch]

            # History, own branch and branch above
            history = []
            for k in range(segments):
                own = factors.block(k, 0)
                r = [clamp((row_product(own, c, branch_operand[k])) >> 10, 32, "history") for c in range(2)]
                if k < segments - 1:
                    above = factors.block(k, 1)
                    r = [clamp(r[c] + (row_product(above, c, branch_operand[k + 1]) >> 10), 32, "history")
                         for c in range(2)]
                history.append(r)

            # Drive term at the air gap
            linkage = alpha_coupling * alpha_current + beta_coupling * beta_current
            drive = linkage - self.previous[bar]
            self.previous[bar] = linkage
            drive_term = drive_operand(drive)
            gain = factors.drive()
            history[-1] = [clamp(history[-1][c] + ((gain[c] * drive_term) >> 11), 32, "history")
                           for c in range(2)]

            # Forward pass
            forward = [history[0]]
            for k in range(1, segments):
                lower = factors.block(k, 2)
                operand = [increment_operand(forward[k - 1][c]) for c in range(2)]
                forward.append([clamp(history[k][c] + (row_product(lower, c, operand) >> 18), 32, "forward")
                                for c in range(2)])

            # Back pass
            increment = [None] * segments
            increment[-1] = forward[-1]
            for k in range(segments - 2, -1, -1):
                upper = factors.block(k, 3)
                operand = [increment_operand(increment[k + 1][c]) for c in range(2)]
                increment[k] = [clamp(forward[k][c] + (row_product(upper, c, operand) >> 18), 32, "back")
                                for c in range(2)]

            # Update
            for k in range(segments):
                j[k] = [clamp(j[k][c] + increment[k][c], 32, "update") for c in range(2)]

            # Flux products
            gap_operand = current_operand(j[-1][0])
            flux[0] += alpha_coupling * gap_operand
            flux[1] += beta_coupling * gap_operand

        psi = [clamp(f >> 4, 32, "flux") for f in flux]
        return ((psi[0] & MASK32) << 32) | (psi[1] & MASK32)


def random_factors(generator, segments, limit):
    words = {}
    for address in range(16 * segments + 2):
        words[address] = generator.randint(-limit, limit)
    return words


def growing_factors(generator, segments):
    # Large factors of alternating sign by segment make the ladder unstable,
    # so the currents run into saturation within a few hundred steps.
    words = {}
    for address in range(16 * segments + 2):
        sign = -1 if (address // 16) % 2 else 1
        words[address] = sign * generator.randint(120000, 131071)
    return words


def random_coupling(generator, extreme, step):
    if extreme:
        half = 0x7FFF if step % 2 else 0x8000
        return (half << 16) | half
    return generator.getrandbits(32)


def random_stator(generator, extreme, step):
    if extreme:
        half = 0x7FFFFF if step % 2 else 0x800000
        return (half << 24) | half
    return generator.getrandbits(48)


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--segments", type=int, default=4)
    parser.add_argument("--steps", type=int, default=24)
    parser.add_argument("--factor-limit", type=int, default=1 << 12)
    parser.add_argument("--extreme-every", type=int, default=0)
    parser.add_argument("--growth", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--stalls", action="store_true")
    parser.add_argument("--reset-step", type=int, default=-1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    segments = arguments.segments
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Load the factors once
    if arguments.growth:
        words = growing_factors(generator, segments)
    else:
        words = random_factors(generator, segments, arguments.factor_limit)
    factors = Factors(segments, words)
    write_hex(out / "factors.hex", [(a << 18) | (v & 0x3FFFF) for a, v in sorted(words.items())], 8)

    partition = Partition(segments)
    stimulus = []
    expected = []
    for step in range(arguments.steps):
        extreme = arguments.extreme_every > 0 and step % arguments.extreme_every == 0
        couplings = [random_coupling(generator, extreme, step) for _ in range(BARS)]
        stator = random_stator(generator, extreme, step)

        # Pick the word timing, late words in some steps
        stator_delay = generator.randint(1, 30)
        coupling_delay = generator.randint(1, 12)
        coupling_gap = generator.randint(0, 3)
        if arguments.stalls and step % 3 == 1:
            stator_delay = generator.randint(40, 70)
        if arguments.stalls and step % 3 == 2:
            coupling_gap = generator.randint(6, 12)
        reset_cycle = generator.randint(20, 100) if step == arguments.reset_step else 0
        poke_cycle = generator.randint(2, 100) if step % 4 == 3 else 0

        control = (poke_cycle << 40) | (reset_cycle << 24) | (coupling_gap << 16) | (coupling_delay << 8) | stator_delay
        stimulus.extend([control] + couplings + [stator])

        if reset_cycle:
            partition.reset()
            flux = 0
        else:
            flux = partition.step(factors, couplings, stator)
        currents = []
        for bar in range(BARS):
            for k in range(segments):
                j = partition.current[bar][k]
                currents.append(((j[1] & MASK32) << 32) | (j[0] & MASK32))
        expected.extend([flux] + currents)

    write_hex(out / "stimulus.hex", stimulus, 16)
    write_hex(out / "expected.hex", expected, 16)
    write_hex(out / "size.hex", [arguments.steps, segments], 8)

    kind = "growing" if arguments.growth else f"within +/-{arguments.factor_limit}"
    print(f"golden: {arguments.steps} steps, S = {segments}, factors {kind}, into {out}")
    for place in ["branch", "history", "forward", "back", "update", "opd", "opu", "flux"]:
        print(f"golden: clamps at {place}: {clamps[place]}")


if __name__ == "__main__":
    main()
