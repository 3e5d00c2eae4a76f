#!/usr/bin/env python3
import argparse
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
LONG_BURST_STEPS = 1000
LONG_BURST_READY = 1000
LONG_BURST_RATE = 0
LONG_BURST_REGION = 320

# release 5.0's placement, and the derivative's with the ring across the bank's page boundary, the
# fir delay line in the upper half of u_xmem0 and the coefficients beside the ring
LAYOUTS = {
    256: {"ring_base": 0x000, "fir_x": 0x000, "fir_y": 0x000, "fir_out": 0x100},
    512: {"ring_base": 0x100, "fir_x": 0x100, "fir_y": 0x0C0, "fir_out": 0x200},
}
failures = []
out_dir = HERE
depth = 256
generator = None
note = None


def path(name):
    return os.path.join(out_dir, name)


def source_path(name):
    return os.path.join(HERE, name)


def write_summary(name, summary):
    if generator:
        summary = dict({"generated_by": generator}, **summary)
    with open(path(name + "_summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL %s" % message)


def assemble(name):
    with open(source_path(name + ".asm")) as handle:
        program, _ = asm.assemble(handle.read(), name + ".asm")
    asm.write_program_hex(path(name + ".hex"), program, note)
    asm.write_writes(path(name + "_prog.hw"), asm.program_writes(program), note)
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


def decode_case(name, steps, sigma, amplitude, vinit, seed, rate=FULL_RATE, region=REGION_LENGTH,
                ready_period=0):
    words = assemble("decode")
    bits = encoder.random_bits(steps, seed)
    pairs, _ = encoder.encode(bits)
    beats = encoder.soft_symbols(pairs, amplitude, sigma, seed + 1)
    encoder.write_beats(path(name + "_beats.hex"), beats, note)
    encoder.write_bits(path(name + "_bits.hex"), bits, note)

    ring_base = LAYOUTS[depth]["ring_base"]
    setup = [("XB3", REGION_BASE), ("XL3", asm.length_value(region, 1, depth)), ("XP3", REGION_BASE),
             ("CNT0", steps - 1), ("TB_CFG", asm.tb_cfg_value(ring_base, 0, depth)), ("BMU_CFG", 0),
             ("VINIT", vinit)]
    asm.write_writes(path(name + "_setup.hw"), asm.register_writes(setup, depth), note)
    out_ready = None
    if ready_period:
        out_ready = lambda cycle: cycle % ready_period == 0
    machine = mzdsp.Machine(4, out_ready, depth=depth)
    machine.load_program(words)
    for register, value in setup:
        machine.write_register(asm.register_number(register, depth), value)
    result = machine.run([(beat, index == steps - 1) for index, beat in enumerate(beats)], beat_rate=rate,
                         drain=40 * ready_period or 4000)
    with asm.open_generated(path(name + "_expect.hex"), note) as handle:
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
    peak = result["ring_peak"]
    check(peak <= machine.ring, "%s: ring peak %d over %d" % (name, peak, machine.ring))
    check(not result["registers"]["STATUS"] & 0x10, "%s: OVERRUN set" % name)
    summary = {"steps": steps, "sigma": sigma, "amplitude": amplitude, "vinit": vinit,
               "cycles": result["cycles"], "dst_first": result["dst_first"],
               "dst_last": result["dst_last"], "step_cycles": result["step_cycles"],
               "output_words": len(result["output"]), "bit_errors": errors}
    if ready_period:
        check(peak == machine.ring, "%s: ring peak %d, not %d" % (name, peak, machine.ring))
        summary.update(rate=rate, ready_period=ready_period, region=region, ring_peak=peak)
    write_summary(name, summary)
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
    layout = LAYOUTS[depth]
    x_base, y_base = layout["fir_x"], layout["fir_y"]
    xmem0 = [0] * x_base + samples + [0] * (history - len(samples))
    ymem0 = [0] * y_base + coefficients
    asm.write_memory_image(path("fir_xmem0.hex"), xmem0, depth, note)
    asm.write_memory_image(path("fir_ymem0.hex"), ymem0, depth, note)
    setup = [("XB0", x_base), ("XL0", asm.length_value(history, 1, depth)), ("XP0", x_base),
             ("XM0", FIR_TAPS), ("YB0", y_base), ("YL0", asm.length_value(FIR_TAPS, 1, depth)),
             ("YP0", y_base), ("XP1", layout["fir_out"]), ("XL1", 0), ("CNT0", FIR_OUTPUTS),
             ("CNT1", FIR_TAPS - 2)]
    asm.write_writes(path("fir_setup.hw"), asm.register_writes(setup, depth), note)

    machine = mzdsp.Machine(4, depth=depth)
    for address, data in asm.memory_writes("xmem0", xmem0, depth) + asm.memory_writes("ymem0", ymem0, depth):
        machine.host_write(address, data)
    machine.load_program(words)
    for register, value in setup:
        machine.write_register(asm.register_number(register, depth), value)
    result = machine.run()
    asm.write_memory_image(path("fir_expect_xmem1.hex"), machine.xmem[1], depth, note)

    expected = []
    for n in range(FIR_OUTPUTS):
        halves = []
        for shift in (0, 16):
            acc = 0
            for k in range(FIR_TAPS):
                x = mzdsp.signed(xmem0[x_base + (n - k) % history] >> shift, 16)
                acc += 2 * x * mzdsp.signed(coefficients[k], 16)
            halves.append(round_saturate(acc))
        expected.append(halves[0] | halves[1] << 16)
    saturated = sum(1 for word in expected for half in (word & 0xFFFF, word >> 16) if half in (0x7FFF, 0x8000))
    check(machine.xmem[1][:FIR_OUTPUTS] == expected, "fir: model differs from the direct filter")
    check(not result["errors"], "fir: program errors %s" % result["errors"][:3])
    summary = {"outputs": FIR_OUTPUTS, "taps": FIR_TAPS, "cycles": result["cycles"],
               "cycles_per_output": FIR_TAPS + 1, "saturated_halves": saturated}
    write_summary("fir", summary)
    print("fir: %s" % " ".join("%s=%s" % item for item in summary.items()))


# the page bit against each reset alone, and its absence in release 5.0's build
def page_check():
    machine = mzdsp.Machine(4, depth=depth)
    deep = depth > 256
    machine.host_write(0x000, 0x11111111)
    machine.host_write(asm.HOST_PAGE, 1)
    machine.host_write(0x000, 0x22222222)
    check(machine.host_read(asm.HOST_PAGE) == int(deep), "page: HPAGE reads %d" % int(deep))
    check(machine.xmem[0][0] == (0x11111111 if deep else 0x22222222), "page: word 0 after a page 1 write")
    if deep:
        check(machine.xmem[0][256] == 0x22222222, "page: page 1 write misses word 256")
        check(machine.host_take(True, asm.HOST_PAGE, 0) >> 11 == 1, "page: a page write carries the old page")
        machine.host_write(asm.HOST_PAGE, 1)
    machine.reset()
    check(machine.host_read(0x000) == 0x22222222, "page: a core reset alone changed the page")
    machine.host_reset()
    check(machine.host_read(0x000) == (0x11111111 if deep else 0x22222222), "page: host reset alone")
    check(machine.host_read(asm.HOST_PAGE) == 0, "page: HPAGE after a host reset")
    print("page: %s" % ("page bit held by the core reset, cleared by the host reset" if deep
                        else "0x7FF reads 0 and ignores writes"))


def main():
    global out_dir, depth, generator, note
    parser = argparse.ArgumentParser(description="generate and check the canonical cases")
    parser.add_argument("--depth", type=int, choices=asm.DEPTHS, default=256, help="words in each X and Y bank")
    parser.add_argument("--out", help="output directory (tests/cases, or tests/cases/deep at 512)")
    args = parser.parse_args()
    depth = args.depth
    out_dir = args.out or (HERE if depth == 256 else os.path.join(HERE, "deep"))
    if depth != 256:
        generator = "tests/cases/gen.py --depth %d" % depth
        note = "generated by %s, do not edit" % generator
    os.makedirs(out_dir, exist_ok=True)

    decode_case("decode", DECODE_STEPS, 0.0, 512, 0x1000, 7)
    decode_case("decode_noisy", DECODE_STEPS, 420.0, 512, 0x1000, 21)
    decode_case("metric_bound", DECODE_STEPS, 900.0, 2000, 8197, 33)
    fir_case()
    if depth != 256:
        decode_case("long_burst", LONG_BURST_STEPS, 0.0, 512, 0x1000, 45, rate=LONG_BURST_RATE,
                    region=LONG_BURST_REGION, ready_period=LONG_BURST_READY)
    page_check()
    if failures:
        print("%d check(s) failed" % len(failures))
        return 1
    print("all cases generated and checked")
    return 0


if __name__ == "__main__":
    sys.exit(main())
