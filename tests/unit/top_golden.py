#!/usr/bin/env python3
"""Bit-exact vectors for the stator_model and mech_model unit benches."""

import argparse
import pathlib
import random


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def opi(current):
    return current >> 6


def ope(emf):
    return sat(emf >> 10, 18)


def opf(flux):
    return sat(flux >> 10, 18)


def opw(speed):
    return speed >> 14


def opn(torque):
    return sat(torque >> 8, 18)


def magnitude(value):
    return min(abs(value), (1 << 31) - 1)


def stator_step(state, inputs, saturation_table, slotting_table):
    """One step of the stator model. state holds lambda and i of the last step."""
    current_alpha, current_beta = state["current"]
    lambda_alpha, lambda_beta = state["lambda"]
    vs_alpha, vs_beta = inputs["vs"]
    psi_alpha, psi_beta = inputs["psi"]
    rs_h = inputs["rs_h"]
    k00, k01, k10, k11 = inputs["k"]
    g00, g01, g10, g11 = inputs["g"]

    # Stator flux
    lambda_alpha = sat(lambda_alpha + vs_alpha - ((rs_h * opi(current_alpha)) >> 12), 32)
    lambda_beta = sat(lambda_beta + vs_beta - ((rs_h * opi(current_beta)) >> 12), 32)

    # EMF with the rotor response
    emf_alpha = sat(lambda_alpha - psi_alpha
                    + ((k00 * opi(current_alpha) + k01 * opi(current_beta)) >> 6), 32)
    emf_beta = sat(lambda_beta - psi_beta
                   + ((k10 * opi(current_alpha) + k11 * opi(current_beta)) >> 6), 32)

    # Transient inductance
    raw_alpha = sat((g00 * ope(emf_alpha) + g01 * ope(emf_beta)) >> 4, 24)
    raw_beta = sat((g10 * ope(emf_alpha) + g11 * ope(emf_beta)) >> 4, 24)

    # Saturation gain
    index = min(255, (magnitude(lambda_alpha) + magnitude(lambda_beta)) >> 16)
    gain = to_signed(saturation_table[index], 18)
    saturated_alpha = sat((gain * raw_alpha) >> 16, 24)
    saturated_beta = sat((gain * raw_beta) >> 16, 24)

    # Slotting gain
    slot = to_signed(slotting_table[(inputs["angle"] >> 24) & 0xFF], 18)
    current_alpha = sat((slot * saturated_alpha) >> 16, 24)
    current_beta = sat((slot * saturated_beta) >> 16, 24)

    state["current"] = (current_alpha, current_beta)
    state["lambda"] = (lambda_alpha, lambda_beta)


def mech_step(state, inputs):
    """One step of the mechanical model and the DAC word."""
    current_alpha, current_beta = inputs["current"]
    sum_alpha, sum_beta = inputs["flux_sum"]
    speed = state["speed"]

    # Stored rotor flux
    psi_alpha = sat(sum_alpha, 32)
    psi_beta = sat(sum_beta, 32)

    # Torque, speed and angle
    torque = sat((opf(psi_alpha) * opi(current_beta) - opf(psi_beta) * opi(current_alpha)) >> 4, 32)
    friction_term = (inputs["friction"] * opw(speed)) >> 12
    net = sat(torque - inputs["t_load"] * 256 - friction_term, 32)
    speed_next = sat(speed + ((inputs["inv_j"] * opn(net)) >> 20), 32)
    angle = (state["angle"] + ((inputs["angle_gain"] * opw(speed_next)) >> 8)) % (1 << 32)

    # DAC word
    field_a = sat(current_alpha >> 8, 16)
    field_b = sat((56756 * opi(current_beta) - 32768 * opi(current_alpha)) >> 18, 16)
    field_speed = sat(speed_next >> 16, 16)
    field_torque = sat(torque >> 10, 16)
    dac = 0
    for field in (field_a, field_b, field_speed, field_torque):
        dac = (dac << 16) | to_unsigned(field, 16)

    state["speed"] = speed_next
    state["angle"] = angle
    state["psi"] = (psi_alpha, psi_beta)
    state["torque"] = torque
    state["dac"] = dac


def pack(fields):
    word = 0
    for value, bits in fields:
        word = (word << bits) | to_unsigned(value, bits)
    return word


def draw(rng, bits, wide):
    """A value of the given width, full range when wide, else small."""
    if wide:
        return rng.randrange(-(1 << (bits - 1)), 1 << (bits - 1))
    return rng.randrange(-(1 << (bits - 6)), 1 << (bits - 6))


def write_hex(path, words, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        handle.write(f"// {len(words)} words of {bits} bits\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def stator_vectors(rng, steps, folder):
    saturation_table = [rng.randrange(0, 1 << 32) for _ in range(256)]
    slotting_table = [rng.randrange(0, 1 << 32) for _ in range(256)]
    # Keep most gains near unity so that the currents stay alive between clamps
    for table in (saturation_table, slotting_table):
        for index in range(0, 256, 2):
            table[index] = (table[index] & ~0x3FFFF) | to_unsigned(65536 + rng.randrange(-9000, 9000), 18)

    state = {"current": (0, 0), "lambda": (0, 0)}
    input_words = []
    expected_words = []
    for step in range(steps):
        # Pull the stator flux back towards zero so that clamps stay occasional
        wide = rng.random() < 0.15
        inputs = {
            "vs": tuple((-flux >> 3) + (draw(rng, 32, wide) >> rng.randrange(3, 10)) for flux in state["lambda"]),
            "psi": (draw(rng, 32, wide), draw(rng, 32, wide)),
            "angle": rng.randrange(0, 1 << 32),
            "rs_h": draw(rng, 18, wide),
            "k": tuple(draw(rng, 18, wide) for _ in range(4)),
            "g": tuple(draw(rng, 18, wide) for _ in range(4)),
        }
        fields = [(inputs["rs_h"], 18)]
        fields += [(value, 18) for value in inputs["k"] + inputs["g"]]
        fields += [(inputs["vs"][0], 32), (inputs["vs"][1], 32)]
        fields += [(inputs["psi"][0], 32), (inputs["psi"][1], 32)]
        fields += [(inputs["angle"], 32)]
        input_words.append(pack(fields))
        stator_step(state, inputs, saturation_table, slotting_table)
        expected_words.append(pack([(state["current"][0], 24), (state["current"][1], 24),
                                    (state["lambda"][0], 32), (state["lambda"][1], 32)]))

    write_hex(folder / "stator_tables.hex", saturation_table + slotting_table, 32)
    write_hex(folder / "stator_inputs.hex", input_words, 18 * 9 + 32 * 5)
    write_hex(folder / "stator_expected.hex", expected_words, 24 * 2 + 32 * 2)


def mech_vectors(rng, steps, folder):
    state = {"speed": 0, "angle": 0}
    input_words = []
    expected_words = []
    for step in range(steps):
        wide = rng.random() < 0.3
        inputs = {
            "current": (draw(rng, 24, wide), draw(rng, 24, wide)),
            "flux_sum": (draw(rng, 34, wide) >> 2, draw(rng, 34, wide) >> 2),
            "inv_j": draw(rng, 18, wide),
            "t_load": draw(rng, 18, wide),
            "friction": draw(rng, 18, wide),
            "angle_gain": draw(rng, 18, True),
        }
        if step % 40 == 39:
            inputs["flux_sum"] = (draw(rng, 34, True), draw(rng, 34, True))
        preset = step % 25 == 24
        if preset:
            state["speed"] = rng.choice([-(1 << 31), (1 << 31) - 1, rng.randrange(-(1 << 31), 1 << 31)])
            state["angle"] = rng.randrange(0, 1 << 32)
        fields = [(inputs["current"][0], 24), (inputs["current"][1], 24)]
        fields += [(inputs["flux_sum"][0], 34), (inputs["flux_sum"][1], 34)]
        fields += [(inputs[name], 18) for name in ("inv_j", "t_load", "friction", "angle_gain")]
        fields += [(int(preset), 1), (state["speed"], 32), (state["angle"], 32)]
        input_words.append(pack(fields))
        mech_step(state, inputs)
        expected_words.append(pack([(state["psi"][0], 32), (state["psi"][1], 32), (state["torque"], 32),
                                    (state["speed"], 32), (state["angle"], 32), (state["dac"], 64)]))

    write_hex(folder / "mech_inputs.hex", input_words, 24 * 2 + 34 * 2 + 18 * 4 + 1 + 64)
    write_hex(folder / "mech_expected.hex", expected_words, 32 * 5 + 64)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--steps", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    arguments.folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)
    print(f"writing {arguments.steps} stator steps to {arguments.folder}")
    stator_vectors(rng, arguments.steps, arguments.folder)
    print(f"writing {arguments.steps} mechanical steps to {arguments.folder}")
    mech_vectors(rng, arguments.steps, arguments.folder)


if __name__ == "__main__":
    main()
