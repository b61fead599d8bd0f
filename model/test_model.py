# Reference model tests

import filecmp

import numpy
import pytest

import factors
import fault_margin
import gen_vectors
import machine
import packets
import rotor_model

CURRENT_SCALE = 2 ** 26
DECAY_STEPS = 50_000
DECAY_SAMPLE = 500
DECAY_TOLERANCE = 0.005
DEEP_BAR_STEPS = 50_000
DEEP_BAR_TOLERANCE = 0.02
EMF_STEP = 2.0 ** -12


def standard_bar():
    bar = machine.DeepBarMachine(rotor_model.SEGMENTS)
    words = factors.factor_words(factors.factor_set(bar))
    return bar, rotor_model.PartitionFactors(words, rotor_model.SEGMENTS)


def loop_matrices(bar):
    diagonal, lower, upper = factors.system_blocks(bar)
    size = 2 * bar.segments
    resistance = numpy.zeros((size, size))
    leakage = numpy.zeros((size, size))
    for k in range(bar.segments):
        block = numpy.array(bar.leakage(k))
        leakage[2 * k:2 * k + 2, 2 * k:2 * k + 2] = block
        resistance[2 * k:2 * k + 2, 2 * k:2 * k + 2] = numpy.array(diagonal[k]) - block / bar.step
        if k > 0:
            resistance[2 * k:2 * k + 2, 2 * k - 2:2 * k] = lower[k]
        if k < bar.segments - 1:
            resistance[2 * k:2 * k + 2, 2 * k + 2:2 * k + 4] = upper[k]
    return resistance, leakage


# Finding R1: free decay from 1% of full scale against the exact exponential
def test_free_decay_follows_exponential():
    bar, partition_factors = standard_bar()
    resistance, leakage = loop_matrices(bar)

    # Start with the same current in every loop, conductor 0 only
    initial = numpy.zeros(2 * bar.segments)
    initial[0::2] = 0.32
    currents = [[round(initial[2 * k] * CURRENT_SCALE), 0] for k in range(bar.segments)]

    # Decompose the continuous system for the exact solution
    rates, vectors = numpy.linalg.eig(-numpy.linalg.solve(leakage, resistance))
    weights = numpy.linalg.solve(vectors, initial)
    print(f"R1: slowest rotor time constant {-1e3 / rates.real.max():.2f} ms")

    worst = 0.0
    for n in range(1, DECAY_STEPS + 1):
        rotor_model.solve_bar(partition_factors, currents, 0)
        if n % DECAY_SAMPLE:
            continue
        exact = (vectors @ (weights * numpy.exp(rates * n * bar.step))).real
        found = numpy.array(currents, dtype=float).reshape(-1) / CURRENT_SCALE
        worst = max(worst, numpy.abs(found - exact).max() / initial.max())
    final = numpy.array(currents, dtype=float).reshape(-1) / CURRENT_SCALE
    print(f"R1: top loop {final[-2]:.5f} pu after {DECAY_STEPS} steps, "
          f"largest error {100 * worst:.3f}% of the initial current")
    assert final[-2] < 0.02 * initial.max()
    assert worst < DECAY_TOLERANCE


def unity_slotting_engine(design=machine.STANDARD):
    tables, factor_words, parameters = gen_vectors.machine_setup(design)
    tables = tables[:5] + [[1 << 16] * rotor_model.TABLE_DEPTH]
    engine = rotor_model.RotorEngine()
    writer = packets.PacketWriter()
    for target, words in enumerate(tables):
        writer.table(target, words)
    writer.factors(factor_words)
    writer.parameters(parameters)
    for words in writer.packets:
        engine.execute(words)
    return engine, tables


# Findings R2 and R20: first-step current change after a volt-second step
@pytest.mark.parametrize("design", [machine.STANDARD, machine.LOW_LEAKAGE], ids=lambda design: design.name)
def test_volt_second_step_gives_transient_current(design):
    engine, tables = unity_slotting_engine(design)
    gates = [(75, 75, 75)] * 10 + [(140, 10, 10)] * 2
    flux = []
    current = []
    latched = (0, 0, 0)
    for counts in gates:
        engine.step(latched)
        latched = counts
        flux.append(numpy.array(engine.stator_flux, dtype=float) / 2 ** 22)
        current.append(numpy.array(engine.stator_current, dtype=float) / 2 ** 20)
    first = 11
    assert not current[first - 1].any()

    # Form the analytic transient value from the machine itself
    bar = machine.DeepBarMachine(rotor_model.SEGMENTS, design=design)
    drive_factor = factors.factor_set(bar).drive[0]
    response = numpy.array(machine.air_gap_response(drive_factor, tables[:4]))
    inductance = numpy.array(machine.stator_inductance())
    change = flux[first] - flux[first - 1]
    expected = numpy.linalg.solve(inductance + response, change)
    found = current[first] - current[first - 1]

    # Allow one truncated EMF operand step per axis, passed through G
    tolerance = numpy.abs(numpy.linalg.inv(inductance + response)).sum(axis=1).max() * EMF_STEP
    error = numpy.abs(found - expected).max()
    print(f"R2: {design.name}, delta i = ({found[0]:.5f}, {found[1]:.5f}) pu, analytic ({expected[0]:.5f}, "
          f"{expected[1]:.5f}) pu, error {error:.2e} pu, tolerance {tolerance:.2e} pu")
    assert error < tolerance

    # Check the stator inductance alone would miss by far more than the tolerance
    static = numpy.linalg.solve(inductance, change)
    assert numpy.abs(static - expected).max() > 5 * tolerance


# Findings R3 and R20: block LU against numpy.linalg.solve
@pytest.mark.parametrize("design", [machine.STANDARD, machine.LOW_LEAKAGE], ids=lambda design: design.name)
@pytest.mark.parametrize("segments", [4, 5, 6])
def test_factors_match_direct_solve(segments, design):
    bar = machine.DeepBarMachine(segments, design=design)
    factor_set = factors.factor_set(bar)
    words = factors.factor_words(factor_set)
    exact_error = factors.solve_error(bar, factor_set)
    word_error = factors.solve_error(bar, factors.factors_from_words(words, segments))
    print(f"R3: {design.name}, S = {segments}, error {exact_error:.2e} (float), {word_error:.2e} (words), "
          f"largest word {factors.largest_factor(words)}")
    assert exact_error < factors.FLOAT_LIMIT
    assert word_error < factors.WORD_LIMIT


def test_diagonal_pivots_are_caught():
    bar = machine.DeepBarMachine(rotor_model.SEGMENTS)
    diagonal, _, _ = factors.system_blocks(bar)
    error = factors.solve_error(bar, factors.factor_set(bar, pivot_list=diagonal))
    print(f"R3: pivots D_k = T_k,k give error {error:.2e}")
    assert error > factors.FLOAT_LIMIT


def test_oversized_factors_are_refused():
    with pytest.raises(factors.FactorRangeError):
        factors.factor_words(factors.factor_set(machine.DeepBarMachine(4, step=40e-6)))

    # Check a drive factor C beyond 2^-3 is refused at its own address
    loose = machine.MachineDesign(
        "loose_top",
        bar_resistance=(2000.0, 3000.0),
        slot_leakage=40.0,
        top_leakage=((1.0, 0.0), (0.0, 1.0)),
        coupling_harmonics=machine.STANDARD.coupling_harmonics,
    )
    with pytest.raises(factors.FactorRangeError, match="factor word 64 "):
        factors.factor_words(factors.factor_set(machine.DeepBarMachine(4, design=loose)))

    # Check a transient inductance below 1/32 per-unit is refused in G
    tight = machine.MachineDesign(
        "tight_coupling",
        bar_resistance=machine.LOW_LEAKAGE.bar_resistance,
        slot_leakage=machine.LOW_LEAKAGE.slot_leakage,
        top_leakage=((35.0, 10.0), (10.0, 48.0)),
        coupling_harmonics=machine.LOW_LEAKAGE.coupling_harmonics,
    )
    with pytest.raises(ValueError, match="does not fit 18 signed bits"):
        gen_vectors.machine_setup(tight)


# Deep bar: constant drive spreads over the segments by conductance
def test_constant_drive_spreads_by_conductance():
    bar, partition_factors = standard_bar()
    currents = [[0, 0] for _ in range(bar.segments)]
    drive = round(0.023 * 2 ** 34)
    for _ in range(DEEP_BAR_STEPS):
        rotor_model.solve_bar(partition_factors, currents, drive)

    # Compare branch voltages R_k i_k of conductor 0, and conductor 1 against the total
    branch = [
        [currents[k][c] - (currents[k - 1][c] if k > 0 else 0) for c in range(2)]
        for k in range(bar.segments)
    ]
    voltages = [bar.resistance(k)[0][0] * branch[k][0] / CURRENT_SCALE for k in range(bar.segments)]
    mean = sum(voltages) / len(voltages)
    spread = max(abs(value - mean) for value in voltages) / abs(mean)
    shares = [branch[k][0] / currents[-1][0] for k in range(bar.segments)]
    print("deep bar: branch shares " + ", ".join(f"{share:.4f}" for share in shares)
          + f", voltage spread {100 * spread:.3f}%")
    assert all(share > 0.1 for share in shares)
    assert spread < DEEP_BAR_TOLERANCE
    assert max(abs(branch[k][1]) for k in range(bar.segments)) < 0.01 * abs(currents[-1][0])


def test_packets_sum_to_zero():
    count = 0
    for scenario in gen_vectors.scenarios():
        writer = gen_vectors.configuration(scenario)
        for words in writer.packets:
            assert words[0] >> 24 == packets.REQUEST_SYNC
            assert (words[0] >> 8) & 0xFF == len(words) - 2 <= packets.MAXIMUM_DATA_WORDS + 1
            assert sum(words) & 0xFFFFFFFF == 0
            count += 1
    print(f"packets: {count} configuration packets checked")

    # Check the engine refuses a packet with one bit flipped
    engine = rotor_model.RotorEngine()
    broken = packets.packet(packets.WRITE_PARAMS, 0, [0, 5], 7)
    broken[2] ^= 1
    assert (engine.execute(broken)[0] >> 16) & 0xF == rotor_model.STATUS_CHECKSUM


def test_vectors_regenerate_identically(tmp_path):
    clamps = {}
    for scenario in gen_vectors.scenarios():
        steps, words, clamps[scenario.name] = gen_vectors.generate(scenario, tmp_path)
        print(f"vectors: {scenario.name} regenerated, {steps} steps, {words} configuration words")
    names = sorted(path.name for path in tmp_path.iterdir())
    assert len(names) == 72
    match, mismatch, errors = filecmp.cmpfiles(gen_vectors.CASES, tmp_path, names, shallow=False)
    assert mismatch == [] and errors == []

    # Check the physical cases stay clear of every clamp and the saturation case reaches them
    assert clamps["workload"] == {}
    assert clamps["leakage"] == {}
    reachable = {
        "branch", "current", "opd", "opu", "flux_sum", "stator_flux", "flux_magnitude",
        "emf", "ope", "raw_current", "saturated_current", "stator_current",
        "saturation_index", "opf", "net_torque", "opn", "speed", "dac_ib", "dac_torque",
    }
    assert reachable <= set(clamps["saturation"])
    assert set(clamps["reverse"]) == {"speed"}
    assert "current" not in clamps["ladder"] and "branch" not in clamps["ladder"]


def test_angle63_stays_at_last_index():
    scenario = next(item for item in gen_vectors.scenarios() if item.name == "angle63")
    engine = rotor_model.RotorEngine()
    for words in gen_vectors.configuration(scenario).packets:
        engine.execute(words)
    latched = (0, 0, 0)
    for counts in scenario.gates:
        assert engine.angle >> 26 == 63 and (engine.angle >> 16) & 0x3FF == 1023
        engine.step(latched)
        latched = counts

    # Check bar 6 lands next to its own word at index 0, not on word 448
    wrapped = rotor_model.split_coupling(engine.coupling_tables[0][6 * 64])
    interpolated = engine.couplings(0, engine.angle)[6]
    print(f"angle63: bar 6 coupling {interpolated}, its word at index 0 {wrapped}")
    assert all(abs(interpolated[c] - wrapped[c]) <= 64 for c in range(2))


def scenario_engine(name):
    scenario = next(item for item in gen_vectors.scenarios() if item.name == name)
    engine = rotor_model.RotorEngine()
    for words in gen_vectors.configuration(scenario).packets:
        engine.execute(words)
    return scenario, engine


# Check a request takes effect at the start of its step, and that the case sees one step's delay
def test_friction_request_takes_effect_at_its_step():
    scenario, engine = scenario_engine("friction")
    running = gen_vectors.requests(scenario, gen_vectors.configuration(scenario))
    (step, request), = running.items()
    rotor_model.run(engine, scenario.gates, running)

    # Step by hand with the request one step later
    _, late = scenario_engine("friction")
    for n, counts in enumerate(scenario.gates):
        if n == step + 1:
            late.execute(request[0])
        late.step((0, 0, 0))
    print(f"friction: speed {engine.speed:#010x}, {late.speed:#010x} with the request one step late")
    assert engine.parameters[rotor_model.FRICTION] == 42902
    assert late.speed - engine.speed > 64


# Check a RUN after a STOP clears the latched window, as two separate runs do
def test_restart_clears_the_window():
    scenario, engine = scenario_engine("restart")
    running = gen_vectors.requests(scenario, gen_vectors.configuration(scenario))
    (step, requests), = running.items()
    combined = rotor_model.run(engine, scenario.gates, running)

    _, split = scenario_engine("restart")
    parts = rotor_model.run(split, scenario.gates[:step]) + rotor_model.run(split, scenario.gates[step:])
    assert combined == parts
    assert engine.state_words() == split.state_words()

    # Check that a window carried across the restart would change the new run's words
    _, carried = scenario_engine("restart")
    assert rotor_model.run(carried, scenario.gates)[step + 1:] != combined[step + 1:]


def test_reverse_drives_both_axes_negative():
    scenario, engine = scenario_engine("reverse")
    volt_seconds = engine.volt_seconds(scenario.gates[-1])
    print(f"reverse: volt-seconds {volt_seconds} per step")
    assert all(value < 0 for value in volt_seconds)

    # Check the speed reaches its negative clamp and stays there
    rotor_model.run(engine, scenario.gates)
    assert engine.speed == -(1 << 31)


def test_ladder_reaches_the_lowest_branches():
    scenario, engine = scenario_engine("ladder")
    largest = [0] * rotor_model.SEGMENTS
    latched = (0, 0, 0)
    for counts in scenario.gates:
        engine.step(latched)
        latched = counts
        for bar in engine.partitions[0].currents:
            for k in range(rotor_model.SEGMENTS):
                below = bar[k - 1][0] if k > 0 else 0
                largest[k] = max(largest[k], abs(bar[k][0] - below))
    print(f"ladder: largest branch currents {[round(value / CURRENT_SCALE, 3) for value in largest]} per-unit")

    # Check the branch above segment 0 passes one per-unit, so the low bits of A_0 reach its history
    assert largest[1] > CURRENT_SCALE
    assert engine.speed == 0


# Check each factor bit case changes many DAC words, and that the bar fails on a case that misses it
@pytest.mark.parametrize("case, word, bit, change, passes", [
    ("nu0", 15, 1, "stuck0", True),
    ("nl1", 27, 9, "stuck0", True),
    ("a0", 4, 3, "invert", True),
    ("ladder", 15, 1, "stuck0", False),
])
def test_factor_bit_margin(case, word, bit, change, passes):
    assert (fault_margin.main([case, str(word), str(bit), change]) == 0) == passes
