# Factor fault margin

import argparse
import sys

import gen_vectors
import rotor_model

WORD_MASK = (1 << 18) - 1
LEAST_DIFFERING_WORDS = 100
LEAST_OPERAND_DIFFERENCE = 4


def faulted(word, bit, change):
    word &= WORD_MASK
    if change == "stuck0":
        return word & ~(1 << bit)
    if change == "stuck1":
        return word | (1 << bit)
    return word ^ (1 << bit)


# Run one case, with one bit of one factor word of partition 0 changed, and keep the flux operands
def run(scenario, fault=None):
    engine = rotor_model.RotorEngine()
    for words in gen_vectors.configuration(scenario).packets:
        engine.execute(words)
    partition = engine.partitions[0]
    if fault is not None:
        address, bit, change = fault
        partition.write_factor(address, faulted(partition.factor_words[address], bit, change))

    dac = []
    operands = []
    latched = (0, 0, 0)
    for counts in scenario.gates:
        dac.append(engine.step(latched))
        operands.append([rotor_model.opj(bar[-1][0]) for bar in partition.currents])
        latched = counts
    return dac, operands, engine.state_words()


def margin(scenario, fault):
    good_dac, good_operands, good_state = run(scenario)
    bad_dac, bad_operands, bad_state = run(scenario, fault)
    steps = [n for n, (good, bad) in enumerate(zip(good_dac, bad_dac)) if good != bad]
    operand_steps = []
    largest = 0
    for n, (good, bad) in enumerate(zip(good_operands, bad_operands)):
        difference = max(abs(x - y) for x, y in zip(good, bad))
        if difference:
            operand_steps.append(n)
        largest = max(largest, difference)
    states = [i for i in range(rotor_model.STATE_WORDS) if good_state[i] != bad_state[i]]
    return steps, operand_steps, largest, states


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("case")
    parser.add_argument("word", type=int)
    parser.add_argument("bit", type=int)
    parser.add_argument("change", choices=("stuck0", "stuck1", "invert"))
    options = parser.parse_args(arguments)

    scenario = next((item for item in gen_vectors.scenarios() if item.name == options.case), None)
    if scenario is None:
        print(f"no case {options.case}")
        return 2
    print(f"{options.case}: factor word {options.word}, bit {options.bit} {options.change}, "
          f"{len(scenario.gates)} steps")
    steps, operand_steps, largest, states = margin(scenario, (options.word, options.bit, options.change))

    # Report the DAC words and the partition's flux operands that differ
    first = steps[0] if steps else None
    print(f"  DAC words differing: {len(steps)} of {len(scenario.gates)}, first at step {first}")
    if operand_steps:
        print(f"  flux operand (j of segment 3, conductor 0, bits 31 to 14) differs in "
              f"{len(operand_steps)} steps from step {operand_steps[0]}, by up to {largest} LSB")
    else:
        print("  flux operand never differs")
    print(f"  final state words differing: {states}")

    if len(steps) < LEAST_DIFFERING_WORDS or largest < LEAST_OPERAND_DIFFERENCE:
        print(f"MARGIN FAIL: needs {LEAST_DIFFERING_WORDS} DAC words and {LEAST_OPERAND_DIFFERENCE} LSB")
        return 1
    print("MARGIN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
