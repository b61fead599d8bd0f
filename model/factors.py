# Factor program

import random
import sys

from machine import DeepBarMachine, DRIVE_FACTOR_SCALE, FACTOR_SCALE, inverse2

FACTOR_BITS = 18
FACTOR_LIMIT = 1 << (FACTOR_BITS - 1)
FLOAT_LIMIT = 1e-9
WORD_LIMIT = 1e-4
ZERO = ((0.0, 0.0), (0.0, 0.0))


class FactorRangeError(ValueError):
    pass


def product(first, second):
    return tuple(
        tuple(sum(first[r][i] * second[i][c] for i in range(2)) for c in range(2))
        for r in range(2)
    )


def apply(matrix, vector):
    return tuple(matrix[r][0] * vector[0] + matrix[r][1] * vector[1] for r in range(2))


def combine(first, second, sign=1.0):
    return tuple(tuple(first[r][c] + sign * second[r][c] for c in range(2)) for r in range(2))


def negated(matrix):
    return tuple(tuple(-value for value in row) for row in matrix)


# Blocks of T = R + L / h in loop currents
def system_blocks(machine):
    segments = machine.segments
    diagonal = []
    lower = []
    upper = []
    for k in range(segments):
        above = machine.resistance(k + 1) if k + 1 < segments else ZERO
        leakage = tuple(tuple(value / machine.step for value in row) for row in machine.leakage(k))
        diagonal.append(combine(combine(machine.resistance(k), above), leakage))
        lower.append(negated(machine.resistance(k)) if k > 0 else ZERO)
        upper.append(negated(above))
    return diagonal, lower, upper


# Block LU pivots D_k
def pivots(machine):
    diagonal, lower, upper = system_blocks(machine)
    result = [diagonal[0]]
    for k in range(1, machine.segments):
        correction = product(product(lower[k], inverse2(result[k - 1])), upper[k - 1])
        result.append(combine(diagonal[k], correction, -1.0))
    return result


class FactorSet:
    def __init__(self, own, above, lower, upper, drive):
        self.own = own
        self.above = above
        self.lower = lower
        self.upper = upper
        self.drive = drive

    @property
    def segments(self):
        return len(self.own)


# Float factors B, A, NL, NU and C
def factor_set(machine, pivot_list=None):
    diagonal, lower, upper = system_blocks(machine)
    if pivot_list is None:
        pivot_list = pivots(machine)
    segments = machine.segments
    own = []
    above = []
    forward = []
    backward = []
    for k in range(segments):
        inverse = inverse2(pivot_list[k])
        own.append(negated(product(inverse, machine.resistance(k))))
        if k < segments - 1:
            above.append(product(inverse, machine.resistance(k + 1)))
        else:
            above.append(ZERO)
        forward.append(negated(product(inverse, lower[k])))
        backward.append(negated(product(inverse, upper[k])))
    drive = apply(inverse2(pivot_list[-1]), machine.drive())
    return FactorSet(own, above, forward, backward, drive)


# Factor store contents in address order, 16k + i and then C
def factor_words(factors):
    words = []
    for k in range(factors.segments):
        for block in (factors.own[k], factors.above[k], factors.lower[k], factors.upper[k]):
            words += [round(value * FACTOR_SCALE) for row in block for value in row]
    words += [round(value * DRIVE_FACTOR_SCALE) for value in factors.drive]
    for address, word in enumerate(words):
        if not -FACTOR_LIMIT <= word < FACTOR_LIMIT:
            raise FactorRangeError(f"factor word {address} = {word} does not fit {FACTOR_BITS} bits")
    return words


def factors_from_words(words, segments):
    def block(address):
        return (
            (words[address] / FACTOR_SCALE, words[address + 1] / FACTOR_SCALE),
            (words[address + 2] / FACTOR_SCALE, words[address + 3] / FACTOR_SCALE),
        )

    own = [block(16 * k) for k in range(segments)]
    above = [block(16 * k + 4) for k in range(segments)]
    lower = [block(16 * k + 8) for k in range(segments)]
    upper = [block(16 * k + 12) for k in range(segments)]
    drive = (words[16 * segments] / DRIVE_FACTOR_SCALE, words[16 * segments + 1] / DRIVE_FACTOR_SCALE)
    return FactorSet(own, above, lower, upper, drive)


# Increment d from the factors, in floating point
def sweep(factors, currents, drive):
    segments = factors.segments
    branch = [
        tuple(currents[k][c] - (currents[k - 1][c] if k > 0 else 0.0) for c in range(2))
        for k in range(segments)
    ]
    history = []
    for k in range(segments):
        value = apply(factors.own[k], branch[k])
        if k < segments - 1:
            extra = apply(factors.above[k], branch[k + 1])
        else:
            extra = (factors.drive[0] * drive, factors.drive[1] * drive)
        history.append((value[0] + extra[0], value[1] + extra[1]))
    forward = [history[0]]
    for k in range(1, segments):
        extra = apply(factors.lower[k], forward[k - 1])
        forward.append((history[k][0] + extra[0], history[k][1] + extra[1]))
    increment = [None] * segments
    increment[-1] = forward[-1]
    for k in range(segments - 2, -1, -1):
        extra = apply(factors.upper[k], increment[k + 1])
        increment[k] = (forward[k][0] + extra[0], forward[k][1] + extra[1])
    return increment


# Increment d from numpy.linalg.solve of T d = -R j + c u
def direct_increment(machine, currents, drive):
    import numpy

    segments = machine.segments
    diagonal, lower, upper = system_blocks(machine)
    size = 2 * segments
    system = numpy.zeros((size, size))
    resistance = numpy.zeros((size, size))
    for k in range(segments):
        leakage = numpy.array(machine.leakage(k)) / machine.step
        system[2 * k:2 * k + 2, 2 * k:2 * k + 2] = diagonal[k]
        resistance[2 * k:2 * k + 2, 2 * k:2 * k + 2] = numpy.array(diagonal[k]) - leakage
        if k > 0:
            system[2 * k:2 * k + 2, 2 * k - 2:2 * k] = lower[k]
            resistance[2 * k:2 * k + 2, 2 * k - 2:2 * k] = lower[k]
        if k < segments - 1:
            system[2 * k:2 * k + 2, 2 * k + 2:2 * k + 4] = upper[k]
            resistance[2 * k:2 * k + 2, 2 * k + 2:2 * k + 4] = upper[k]
    state = numpy.array(currents, dtype=float).reshape(size)
    right = -resistance @ state
    right[-2:] += numpy.array(machine.drive()) * drive
    return numpy.linalg.solve(system, right).reshape(segments, 2)


# Largest error of the factor sweep against the direct solve, relative to the largest increment
def solve_error(machine, factors, trials=50, seed=1):
    generator = random.Random(seed)
    worst = 0.0
    for _ in range(trials):
        currents = [
            (generator.uniform(-1.0, 1.0), generator.uniform(-1.0, 1.0))
            for _ in range(machine.segments)
        ]
        drive = generator.uniform(-0.1, 0.1)
        expected = direct_increment(machine, currents, drive)
        found = sweep(factors, currents, drive)
        scale = abs(expected).max()
        error = max(abs(found[k][c] - expected[k][c]) for k in range(machine.segments) for c in range(2))
        worst = max(worst, error / scale)
    return worst


def largest_factor(words):
    return max(abs(word) for word in words)


def main():
    failed = False
    for segments in (4, 5, 6):
        machine = DeepBarMachine(segments)
        factors = factor_set(machine)
        words = factor_words(factors)
        exact_error = solve_error(machine, factors)
        word_error = solve_error(machine, factors_from_words(words, segments))
        print(
            f"S = {segments}: largest factor word {largest_factor(words[:16 * segments])}, "
            f"C = ({words[-2]}, {words[-1]}), "
            f"sweep error {exact_error:.2e} (float), {word_error:.2e} (18-bit words)"
        )
        if exact_error > FLOAT_LIMIT or word_error > WORD_LIMIT:
            print(f"S = {segments}: factors do not match the direct solve")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
