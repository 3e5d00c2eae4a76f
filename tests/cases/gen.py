#!/usr/bin/env python3
import json
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import asm
import encoder
import mzdsp

DECODE_STEPS = 1000
REGION_BASE = 0x000
REGION_LENGTH = 64
FULL_RATE = 8
FIR_TAPS = 16
FIR_OUTPUTS = 48
FIR_SEED = 11
failures = []


def path(name):
    return os.path.join(HERE, name)


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL %s" % message)


def assemble(name):
    with open(path(name + ".asm")) as handle:
        program, _ = asm.assemble(handle.read(), name + ".asm")
    asm.write_program_hex(path(name + ".hex"), program)
    asm.write_writes(path(name + "_prog.hw"), asm.program_writes(program))
    return asm.program_words(program)


def unpack_bits(words):
    bits = []
    for data, _ in words:
        bits.extend((data >> index) & 1 for index in range(32))
    return bits


# independent decoder over logical states, modulo and exact metrics side by side

def reference_viterbi(beats, bfly_cfg, vinit, end_state=0, gen=(0x79, 0x5B)):
    machine = mzdsp.Machine(4)
    machine.bmu_cfg = bfly_cfg
    labels = [mzdsp.branch_label(j, gen[0], gen[1]) for j in range(32)]
    modulo = [0] + [vinit] * 63
    exact = list(modulo)
    decisions = []
    agree = True
    for beat in beats:
        bm = machine.branch_metrics(beat)
        new_modulo, new_exact, word = [0] * 64, [0] * 64, 0
        for j in range(32):
            label = labels[j]
            for successor, cost_a, cost_b in ((2 * j, bm[label], bm[3 - label]),
                                              (2 * j + 1, bm[3 - label], bm[label])):
                a = modulo[j] + cost_a
                b = modulo[j + 32] + cost_b
                take_b = mzdsp.signed(a - b, 16) > 0
                new_modulo[successor] = (b if take_b else a) & 0xFFFF
                word |= int(take_b) << successor
                exact_b = exact[j + 32] + cost_b < exact[j] + cost_a
                new_exact[successor] = exact[j + 32] + cost_b if exact_b else exact[j] + cost_a
                agree = agree and exact_b == take_b
        modulo, exact = new_modulo, new_exact
        decisions.append(word)

    def trace(start_time, low, keep, state):
        bits = [0] * (keep - low)
        for step in range(start_time - 1, low - 1, -1):
            if step < keep:
                bits[step - low] = state & 1
            state = (state >> 1) | (((decisions[step] >> state) & 1) << 5)
        return bits

    out, done = [], 0
    steps = len(beats)
    while steps >= 64 * done + 128:
        out.extend(trace(64 * done + 128, 64 * done, 64 * done + 64, 0))
        done += 1
    out.extend(trace(steps, 64 * done, steps, end_state))
    return out, agree


def decode_case(name, steps, sigma, amplitude, vinit, seed, rate=FULL_RATE):
    words = assemble("decode")
    bits = encoder.random_bits(steps, seed)
    pairs, _ = encoder.encode(bits)
    beats = encoder.soft_symbols(pairs, amplitude, sigma, seed + 1)
    encoder.write_beats(path(name + "_beats.hex"), beats)
    encoder.write_bits(path(name + "_bits.hex"), bits)

    setup = [("XB3", REGION_BASE), ("XL3", REGION_LENGTH | 1 << 8), ("XP3", REGION_BASE),
             ("CNT0", steps - 1), ("TB_CFG", 0), ("BMU_CFG", 0), ("VINIT", vinit)]
    asm.write_writes(path(name + "_setup.hw"), asm.register_writes(setup))
    machine = mzdsp.Machine(4)
    machine.load_program(words)
    for register, value in setup:
        machine.write_register(asm.register_number(register), value)
    result = machine.run([(beat, index == steps - 1) for index, beat in enumerate(beats)], beat_rate=rate)
    with open(path(name + "_expect.hex"), "w") as handle:
        for data, last in result["output"]:
            handle.write("%09x\n" % (data | int(last) << 32))

    decoded = unpack_bits(result["output"])[:steps]
    reference, agree = reference_viterbi(beats, 0, vinit)
    errors = sum(1 for got, sent in zip(decoded, bits) if got != sent)
    check(not result["errors"], "%s: program errors %s" % (name, result["errors"][:3]))
    check(decoded == reference[:steps], "%s: model differs from the reference decoder" % name)
    check(len(result["output"]) == (steps + 31) // 32, "%s: output word count" % name)
    check([last for _, last in result["output"]] == [False] * (len(result["output"]) - 1) + [True],
          "%s: tlast only on the last word" % name)
    check(agree, "%s: modulo compare differs from exact compare" % name)
    if sigma == 0:
        check(errors == 0, "%s: noiseless decode has %d bit errors" % (name, errors))
    summary = {"steps": steps, "sigma": sigma, "amplitude": amplitude, "vinit": vinit,
               "cycles": result["cycles"], "dst_first": result["dst_first"],
               "dst_last": result["dst_last"], "step_cycles": result["step_cycles"],
               "output_words": len(result["output"]), "bit_errors": errors}
    with open(path(name + "_summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")
    print("%s: %s" % (name, " ".join("%s=%s" % item for item in summary.items())))


def round_saturate(acc):
    return mzdsp.round_saturate(acc)


def fir_case():
    import random
    words = assemble("fir")
    source = random.Random(FIR_SEED)
    history = 64
    samples = [source.getrandbits(32) for _ in range(FIR_OUTPUTS)]
    coefficients = [source.randrange(-20000, 20000) & 0xFFFF for _ in range(FIR_TAPS)]
    xmem0 = samples + [0] * (history - len(samples))
    ymem0 = coefficients
    asm.write_memory_image(path("fir_xmem0.hex"), xmem0)
    asm.write_memory_image(path("fir_ymem0.hex"), ymem0)
    setup = [("XB0", 0), ("XL0", history | 1 << 8), ("XP0", 0), ("XM0", FIR_TAPS),
             ("YB0", 0), ("YL0", FIR_TAPS | 1 << 8), ("YP0", 0), ("XP1", 0x100), ("XL1", 0),
             ("CNT0", FIR_OUTPUTS), ("CNT1", FIR_TAPS - 2)]
    asm.write_writes(path("fir_setup.hw"), asm.register_writes(setup))

    machine = mzdsp.Machine(4)
    for address, data in asm.memory_writes("xmem0", xmem0) + asm.memory_writes("ymem0", ymem0):
        machine.host_write(address, data)
    machine.load_program(words)
    for register, value in setup:
        machine.write_register(asm.register_number(register), value)
    result = machine.run()
    asm.write_memory_image(path("fir_expect_xmem1.hex"), machine.xmem[1])

    expected = []
    for n in range(FIR_OUTPUTS):
        halves = []
        for shift in (0, 16):
            acc = 0
            for k in range(FIR_TAPS):
                x = mzdsp.signed(xmem0[(n - k) % history] >> shift, 16)
                acc += 2 * x * mzdsp.signed(coefficients[k], 16)
            halves.append(round_saturate(acc))
        expected.append(halves[0] | halves[1] << 16)
    saturated = sum(1 for word in expected for half in (word & 0xFFFF, word >> 16) if half in (0x7FFF, 0x8000))
    check(machine.xmem[1][:FIR_OUTPUTS] == expected, "fir: model differs from the direct filter")
    check(not result["errors"], "fir: program errors %s" % result["errors"][:3])
    summary = {"outputs": FIR_OUTPUTS, "taps": FIR_TAPS, "cycles": result["cycles"],
               "cycles_per_output": FIR_TAPS + 1, "saturated_halves": saturated}
    with open(path("fir_summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")
    print("fir: %s" % " ".join("%s=%s" % item for item in summary.items()))


def main():
    decode_case("decode", DECODE_STEPS, 0.0, 512, 0x1000, 7)
    decode_case("decode_noisy", DECODE_STEPS, 420.0, 512, 0x1000, 21)
    decode_case("metric_bound", DECODE_STEPS, 900.0, 2000, 8197, 33)
    fir_case()
    if failures:
        print("%d check(s) failed" % len(failures))
        return 1
    print("all cases generated and checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
