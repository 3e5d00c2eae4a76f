#!/usr/bin/env python3
import argparse
import copy
import json
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))
import asm
import encoder
import mzdsp

OUTPUT = os.path.join(HERE, "bench")
DEEP_OUTPUT = os.path.join(HERE, "deep", "bench")
DEEP_CASES = os.path.join(HERE, "deep")
MAGIC = 0x4D5A4442

OP_END = 0x00
OP_WRITE = 0x01
OP_BLOCK = 0x02
OP_CHECK = 0x03
OP_CBLOCK = 0x04
OP_RUN = 0x05
OP_BEATS = 0x06
OP_WORDS = 0x07
OP_VALUES = 0x08
OP_BREAK = 0x09
OP_LABEL = 0x0A
OP_START = 0x0B
OP_WAIT = 0x0C
OP_HOLD = 0x0D

KEY_CYCLES = 1
KEY_REFERENCE = 2
KEY_BUSY = 3
KEY_FREE = 4
KEY_REWRITE = 5
KEY_STREAM = 6
KEY_REGION = 7
KEY_MOVES = 8
KEY_STORES = 9
KEY_RING = 10
KEY_OVERRUN = 11
KEY_PAGE = 12
KEY_HELD = 13
KEY_ABORT = 14
KEY_REGION_RESET = 15
KEY_PMEM = 16

REG = 0x600
FULL_RATE = 8
POINTER_REGISTERS = range(0x10, 0x30)
STATUS_MASK = 0x0000001F

# words in each X and Y bank, set by --depth
depth = 256
output = OUTPUT
note = None


class GenerationError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise GenerationError(message)


def load_program(name):
    with open(os.path.join(HERE, name)) as handle:
        return asm.assemble(handle.read(), name)


class Case:
    def __init__(self, name):
        self.name = name
        self.words = []
        self.model = mzdsp.Machine(4, depth=depth)
        self.host_page = 0

    def emit(self, code, count, payload=()):
        require(count < 1 << 24, "%s: operation too long" % self.name)
        self.words.append(code << 24 | count)
        self.words.extend(value & 0xFFFFFFFF for value in payload)

    def label(self, text):
        data = text.encode()
        data += b"\0" * (-len(data) % 4)
        self.emit(OP_LABEL, len(data) // 4, [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)])

    def write(self, pairs):
        pairs = list(pairs)
        for address, data in pairs:
            self.model.host_write(address, data)
        if pairs:
            self.emit(OP_WRITE, len(pairs), [item for pair in pairs for item in pair])

    def block(self, address, data):
        for index, value in enumerate(data):
            self.model.host_write(address + index, value)
        self.emit(OP_BLOCK, len(data), [address] + list(data))

    def registers(self, pairs):
        self.write(asm.register_writes(pairs, depth))

    def page(self, page):
        if page != self.host_page:
            self.write([(asm.HOST_PAGE, page)])
            self.host_page = page

    # X (unit 0) or Y (unit 1) words from an address as the address units give it
    def memory(self, unit, address, data):
        for page, host, start, count in host_spans(unit, address, len(data)):
            self.page(page)
            self.block(host, data[start:start + count])
        self.page(0)

    def check_memory(self, unit, address, count):
        for page, host, _, length in host_spans(unit, address, count):
            self.page(page)
            self.check_words(host, length)
        self.page(0)

    def program(self, program):
        self.write(asm.program_writes(program))

    def check(self, triples):
        triples = list(triples)
        if triples:
            self.emit(OP_CHECK, len(triples), [item for triple in triples for item in triple])

    def check_words(self, address, count):
        self.emit(OP_CBLOCK, count, [address] + [self.model.host_read(address + index) for index in range(count)])

    def check_registers(self, numbers, mask=0xFFFFFFFF):
        self.check((REG + number, self.model.read_register(number), mask) for number in numbers)

    def run(self, limit=200000, output=False, **options):
        result = self.model.run(**options)
        require(not result["errors"], "%s: model reports %s" % (self.name, result["errors"][:3]))
        if output:
            self.expect_words(result["output"])
        else:
            require(not result["output"], "%s: unexpected output words" % self.name)
        self.emit(OP_RUN, limit)
        return result

    def beats(self, beats):
        self.emit(OP_BEATS, len(beats), [item for data, last in beats for item in (int(last), data)])

    def expect_words(self, words):
        self.emit(OP_WORDS, len(words), [item for data, last in words for item in (int(last), data)])

    def values(self, key, values):
        require(len(values) < 1 << 16, "%s: too many values" % self.name)
        self.emit(OP_VALUES, key << 16 | len(values), values)

    def pause(self):
        self.emit(OP_BREAK, 0)

    def save(self):
        self.emit(OP_END, 0)
        words = [MAGIC, len(self.words) + 2] + self.words
        with asm.open_generated(os.path.join(output, self.name + ".hex"), note) as handle:
            for word in words:
                handle.write("%08x\n" % word)
        return len(words)


# address layout: a bank is bit 8 of an address in release 5.0 and bit 9 in the deep build, whose
# upper half of a bank is reached on host page 1

def bank_shift():
    return depth.bit_length() - 1


def pointer(bank, word):
    return bank << bank_shift() | word


def length_field(count, mode=0):
    return asm.length_value(count, mode, depth)


def ring_field(ring_base, end_state=0):
    return asm.tb_cfg_value(ring_base, end_state, depth)


def host_word(unit, address):
    word = address & (depth - 1)
    bank = address >> bank_shift() & 1
    return word >> 8, unit << 9 | bank << 8 | word & 0xFF


def host_spans(unit, address, count):
    spans = []
    for index in range(count):
        page, host = host_word(unit, (address + index) % (2 * depth))
        if spans and spans[-1][0] == page and spans[-1][1] + spans[-1][3] == host:
            spans[-1][3] += 1
        else:
            spans.append([page, host, index, 1])
    return spans


def deep():
    return depth > 256


def pack_bits(bits):
    words = []
    for start in range(0, len(bits), 32):
        word = 0
        for index, bit in enumerate(bits[start:start + 32]):
            word |= bit << index
        words.append(word)
    return words


class LoggedBank(list):
    def __init__(self, data, log, unit, bank):
        super().__init__(data)
        self.log = log
        self.unit = unit
        self.bank = bank

    def __getitem__(self, index):
        self.log.add((self.unit, pointer(self.bank, index)))
        return list.__getitem__(self, index)


# contents and the result are keyed by unit (0 X, 1 Y) and address
def words_read(program, setup, contents):
    machine = mzdsp.Machine(4, depth=depth)
    log = set()
    for unit, name in ((0, "xmem"), (1, "ymem")):
        banks = getattr(machine, name)
        for bank in (0, 1):
            banks[bank] = LoggedBank(banks[bank], log, unit, bank)
    for (unit, address), data in contents.items():
        getattr(machine, ("xmem", "ymem")[unit])[address >> bank_shift()][address & (depth - 1)] = data
    machine.load_program(asm.program_words(program))
    for name, value in setup:
        machine.write_register(asm.register_number(name, depth), value)
    log.clear()
    machine.run()
    return log


# decoder cases

def decode_stream(steps, segments, seed, gen=(0x79, 0x5B)):
    bits = encoder.random_bits(steps, seed)
    pairs, _ = encoder.encode(bits, gen[0], gen[1])
    beats = []
    start = 0
    for index, (count, amplitude, sigma) in enumerate(segments):
        beats += encoder.soft_symbols(pairs[start:start + count], amplitude, sigma, seed + 10 * index + 1)
        start += count
    require(start == steps, "segments cover %d of %d steps" % (start, steps))
    return bits, beats


def decode_setup(case, steps, region_base, region_length, ring_base, bmu_cfg, vinit, gen=0x5B79, region_start=None,
                 end_state=0):
    decode, _ = load_program("decode.asm")
    case.program(decode)
    case.registers([("XB3", region_base), ("XL3", length_field(region_length, 1)),
                    ("XP3", region_base if region_start is None else region_start),
                    ("CNT0", steps - 1), ("TB_CFG", ring_field(ring_base, end_state)), ("BMU_CFG", bmu_cfg),
                    ("VINIT", vinit), ("GEN", gen)])


def table_beats(beats, bmu_cfg):
    machine = mzdsp.Machine(4, depth=depth)
    machine.bmu_cfg = bmu_cfg
    tables = []
    for beat in beats:
        tables.append(sum((metric >> 4) << (8 * k) for k, metric in enumerate(machine.branch_metrics(beat))))
    return tables


def check_ring(case, ring_base):
    ring = case.model.ring
    for bank in (0, 1):
        count = min(ring, depth - ring_base)
        case.check_memory(1, pointer(bank, ring_base), count)
        if count < ring:
            case.check_memory(1, pointer(bank, 0), ring - count)


# words at the end of the frame can be left out of the comparison with the source bits, where the
# flush starts from an end state that the frame does not reach
def decode_run(case, bits, beats, steady_from, reference_from, ring_base, hold=0, tail=0):
    steps = len(beats)
    stream = [(beat, index == steps - 1) for index, beat in enumerate(beats)]
    result = case.model.run(beats=stream, beat_rate=FULL_RATE)
    require(not result["errors"], "%s: model reports %s" % (case.name, result["errors"][:3]))
    output = result["output"]
    require(len(output) == (steps + 31) // 32, "%s: %d output words" % (case.name, len(output)))
    reference = pack_bits(bits)[:len(output) - tail]
    first = reference_from
    require(output[first:] and [data for data, _ in output[first:len(reference)]] == reference[first:],
            "%s: model output differs from the source bits from word %d" % (case.name, first))
    case.beats(stream)
    case.expect_words(output)
    case.values(KEY_STREAM, [FULL_RATE, steady_from, hold])
    case.values(KEY_REFERENCE, [first, len(reference) - first] + reference[first:])
    case.pause()
    decode_checks(case, ring_base)
    return result


def decode_checks(case, ring_base):
    case.label("after the decode")
    case.check_registers([0x05], 0xFFFF)
    case.check_registers([0x02], STATUS_MASK)
    case.check_registers([0x30, 0x31])
    if deep():
        case.check_registers([0x32])
    case.check_registers(POINTER_REGISTERS)
    case.label("decision ring")
    check_ring(case, ring_base)
    case.label("word at the writer's pointer")
    page, address = host_word(0, case.model.write_pointer)
    case.page(page)
    case.write([(address, 0xA5C30000 | address)])
    case.check_words(address, 1)
    case.page(0)


def fir_phase(case):
    if deep():
        return canonical_fir_phase(case)
    fir, _ = load_program("fir.asm")
    source = random.Random(11)
    taps, outputs, history = 16, 48, 64
    samples = [source.getrandbits(32) for _ in range(outputs)] + [0] * (history - outputs)
    coefficients = [source.randrange(-20000, 20000) & 0xFFFF for _ in range(taps)]
    case.label("filter")
    case.block(0x000, samples)
    case.block(0x200, coefficients)
    case.program(fir)
    case.registers([("XB0", 0), ("XL0", history | 1 << 8), ("XP0", 0), ("XM0", taps),
                    ("YB0", 0), ("YL0", taps | 1 << 8), ("YP0", 0), ("XP1", 0x100), ("XL1", 0),
                    ("CNT0", outputs), ("CNT1", taps - 2)])
    result = case.run(20000)
    case.check_words(0x100, outputs)
    case.check_registers([0x04])
    case.check_registers([0x02], STATUS_MASK)
    return result


def read_writes(name):
    return [(value >> 32, value & 0xFFFFFFFF) for value in asm.read_hex_file(os.path.join(DEEP_CASES, name))]


def read_image(name):
    return asm.read_hex_file(os.path.join(DEEP_CASES, name))


# the derivative's canonical fir case: delay line in the upper half of u_xmem0, coefficients beside
# the ring in u_ymem0 and the outputs at the start of u_xmem1
FIR_HISTORY = 0x100
FIR_COEFFICIENTS = 0x0C0
FIR_OUTPUT = 0x200


def canonical_fir_phase(case):
    fir, _ = load_program("fir.asm")
    require(asm.program_words(fir) == read_image("fir.hex"), "fir: program differs from the canonical case")
    taps, outputs, history = 16, 48, 64
    xmem0 = read_image("fir_xmem0.hex")
    ymem0 = read_image("fir_ymem0.hex")
    expected = read_image("fir_expect_xmem1.hex")
    samples = xmem0[FIR_HISTORY:FIR_HISTORY + history]
    coefficients = ymem0[FIR_COEFFICIENTS:FIR_COEFFICIENTS + taps]
    require(sum(1 for word in xmem0 if word) == sum(1 for word in samples if word)
            and sum(1 for word in ymem0 if word) == sum(1 for word in coefficients if word),
            "fir: canonical images hold words outside the delay line and the coefficients")
    case.label("filter")
    case.memory(0, FIR_HISTORY, samples)
    case.memory(1, FIR_COEFFICIENTS, coefficients)
    case.program(fir)
    case.write(read_writes("fir_setup.hw"))
    result = case.run(20000)
    require(case.model.xmem[1][:outputs] == expected[:outputs] and not any(expected[outputs:]),
            "fir: outputs differ from the canonical case")
    summary = read_summary("fir")
    require(result["cycles"] == summary["cycles"], "fir: %d cycles, canonical %d" % (result["cycles"], summary["cycles"]))
    case.check_memory(0, FIR_OUTPUT, outputs)
    case.check_registers([0x04])
    case.check_registers([0x02], STATUS_MASK)
    return result


def read_summary(name):
    with open(os.path.join(DEEP_CASES, name + "_summary.json")) as handle:
        return json.load(handle)


def workload():
    case = Case("workload")
    steps, noisy = 1200, 600
    bits, beats = decode_stream(steps, [(noisy, 1024, 330.0), (steps - noisy, 1024, 0.0)], 5)
    case.label("decode setup")
    # the deep build's region lies in the upper half of u_xmem1 and its ring wraps at the bank's end
    region, ring_base = (0x100, 0x50) if not deep() else (pointer(1, 0x100), 0x100)
    decode_setup(case, steps, region, 64, ring_base, 1 << 16, 0x1000)
    result = decode_run(case, bits, beats, 64, (noisy + 64 + 31) // 32, ring_base)
    require(result["step_cycles"] <= 8, "workload: model step_cycles %s" % result["step_cycles"])
    case.pause()
    fir_phase(case)
    return case


# The deep build's frames are longer, because the held output stops the decoder only at
# 4 x 64 + 448 = 704 steps. Its long burst fills the ring under back-pressure, so the frame of the
# decode program is left out there.
def metric_bound():
    case = Case("metric_bound")
    steps = 640 if not deep() else 800
    bits, beats = decode_stream(steps, [(steps, 2000, 0.0)], 41)
    case.label("decode setup")
    region, ring_base = (0x180, 0xC0) if not deep() else (pointer(1, 0x180), 0x1C0)
    decode_setup(case, steps, region, 32, ring_base, 0, 8197)
    case.check_registers([0x0A], 0xFFFF)
    decode_run(case, bits, beats, steps, 0, ring_base, hold=6000)
    if deep():
        long_burst_phase(case)

    # the decode program leaves one store ahead of a WAIT INRDY, the paired program two ahead of
    # every other one, and HFLAG moves the pairs by one step
    decode, _ = load_program("decode.asm")
    paired, _ = load_program("bench_ring.asm")
    pairs = 255 if not deep() else 383
    if not deep():
        ring_fill_phase(case, "ring filled by the decode program", decode, 512, 0x20, 53, [("CNT0", 511)])
    for flag in (0, 1):
        ring_base = 0x60 + 0x40 * flag if not deep() else 0x0E0 + 0x100 * flag
        ring_fill_phase(case, "ring filled by the paired program with HFLAG %d" % flag, paired,
                        2 * pairs + 1 + flag, ring_base, 59 + flag, [("CNT0", pairs), ("HFLAG", flag)])
    return case


# 1,000 noiseless steps of the canonical long_burst case, offered as fast as they are taken, with
# m_axis_tready high one cycle in 1,000
def long_burst_phase(case):
    summary = read_summary("long_burst")
    beats = mzdsp.read_beats(os.path.join(DEEP_CASES, "long_burst_beats.hex"))
    expected = mzdsp.read_beats(os.path.join(DEEP_CASES, "long_burst_expect.hex"))
    reference = read_image("long_burst_bits.hex")
    period = summary["ready_period"]
    case.pause()
    case.label("long burst under back-pressure")
    decode, _ = load_program("decode.asm")
    case.program(decode)
    case.write(read_writes("long_burst_setup.hw"))
    case.model.ring_peak = 0
    case.model.out_ready = lambda cycle: cycle % period == 0
    result = case.model.run(beats=beats, beat_rate=summary["rate"], drain=40 * period)
    case.model.out_ready = None
    require(not result["errors"], "%s: model reports %s" % (case.name, result["errors"][:3]))
    require(result["output"] == expected, "%s: long burst output differs from the canonical case" % case.name)
    require([data for data, _ in expected] == reference, "%s: long burst output differs from the source bits"
            % case.name)
    for key in ("cycles", "dst_first", "dst_last", "ring_peak"):
        require(result[key] == summary[key], "%s: long burst %s %d, canonical %d" % (case.name, key, result[key],
                                                                                      summary[key]))
    require(result["ring_peak"] == case.model.ring, "%s: long burst ring peak %d" % (case.name, result["ring_peak"]))
    require(not result["registers"]["STATUS"] & 0x10, "%s: long burst sets OVERRUN" % case.name)
    case.beats(beats)
    case.expect_words(expected)
    case.values(KEY_STREAM, [1, len(beats), 0, period])
    case.values(KEY_RING, [case.model.ring, len(beats), result["ring_peak"]])
    case.values(KEY_REGION, [summary["region"] - 1])
    case.values(KEY_REFERENCE, [0, len(reference)] + reference)
    case.pause()
    setup = dict(read_writes("long_burst_setup.hw"))
    decode_checks(case, setup[REG + 0x0B] & (depth - 1))


RING_NOISY = 192


def ring_fill_phase(case, title, program, steps, ring_base, seed, registers):
    bits, beats = decode_stream(steps, [(RING_NOISY, 1024, 300.0), (steps - RING_NOISY, 1024, 0.0)], seed)
    stream = [(beat, index == steps - 1) for index, beat in enumerate(beats)]
    ring = case.model.ring
    # The bench holds m_axis_tready low until the decoder has stopped on INRDY, so the model holds
    # it for twice the time the ring takes to fill, which gives the same occupancy at the stop.
    hold = 2 * 8 * (ring + 4 * mzdsp.WINDOW)
    region = 0x180 if not deep() else pointer(1, 0x180)
    case.pause()
    case.label(title)
    case.program(program)
    case.registers([("XB3", region), ("XL3", length_field(32, 1)), ("XP3", region), ("TB_CFG", ring_field(ring_base)),
                    ("BMU_CFG", 1 << 16), ("VINIT", 0x1000)] + registers)
    ready = copy.deepcopy(case.model)
    free = ready.run(beats=stream, beat_rate=0)
    # the model keeps its ring peak from one run to the next
    case.model.ring_peak = 0
    case.model.out_ready = lambda cycle: cycle >= hold
    result = case.model.run(beats=stream, beat_rate=0)
    case.model.out_ready = None
    require(not free["errors"] and not result["errors"],
            "%s: model reports %s" % (case.name, (free["errors"] + result["errors"])[:3]))
    require(result["steps"] == steps, "%s: %d steps stored" % (case.name, result["steps"]))
    output = result["output"]
    require(output == free["output"], "%s: held output changes the decoded words" % case.name)
    require(len(output) == (steps + 31) // 32, "%s: %d output words" % (case.name, len(output)))
    first = (RING_NOISY + mzdsp.WINDOW + 31) // 32
    reference = pack_bits(bits)
    require([data for data, _ in output[first:]] == reference[first:],
            "%s: model output differs from the source bits from word %d" % (case.name, first))
    require(result["ring_peak"] >= ring - 1, "%s: the held output leaves the ring at %d steps"
            % (case.name, result["ring_peak"]))
    case.beats(stream)
    case.expect_words(output)
    case.values(KEY_RING, [ring, steps, result["ring_peak"]])
    case.values(KEY_REFERENCE, [first, len(reference) - first] + reference[first:])
    case.pause()
    decode_checks(case, ring_base)


# The overrun program waits for HFLAG at four points, so the model's host accesses are placed at
# fixed cycles well after it arrives at each, and the bench makes the same accesses once STEPS shows
# that the program has arrived. Each phase is (cycle, STEPS there, accesses).
# The deep build fills its ring of 448 steps 2,048 cycles later, and its six released windows take
# longer to leave.
OVERRUN_BASE = {256: 0x30, 512: 0x1C0}
OVERRUN_PAST = 3
OVERRUN_AGAIN = 8
OVERRUN_CYCLES = {256: (2000, 2600, 3200), 512: (4048, 4648, 6400)}


def overrun_phases(parked):
    fill = mzdsp.RING_OF_DEPTH[depth]
    steps = fill + 1 + OVERRUN_PAST
    full, _, released = OVERRUN_CYCLES[depth]
    ring = []
    page = 0
    for bank in (0, 1):
        for index in range(OVERRUN_PAST + 2):
            word_page, address = host_word(1, pointer(bank, (OVERRUN_BASE[depth] + index) % depth))
            if word_page != page:
                ring.append(("w", asm.HOST_PAGE, word_page))
                page = word_page
            ring.append(("r", address))
    if page:
        ring.append(("w", asm.HOST_PAGE, 0))
    return [
        ("ring full", full, fill,
         [("r", REG + 0x02), ("w", REG + 0x03, 1)]),
        ("first overrun", full + 200, fill + 1,
         [("r", REG + 0x02), ("r", REG + 0x00), ("w", REG + 0x00, 1), ("r", REG + 0x02), ("w", REG + 0x03, 0)]),
        ("overrun by %d steps" % (OVERRUN_PAST + 1), full + 400, steps,
         [("r", REG + 0x02)] + ring),
        ("output released", released, steps,
         [("r", REG + 0x02), ("r", REG + 0x31), ("w", REG + 0x03, 1)]),
        ("steps after VINIT", released + 200, OVERRUN_AGAIN,
         [("r", REG + 0x02), ("w", REG + 0x00, 2), ("wait",), ("r", REG + 0x02),
          ("w", REG + 0x01, parked), ("w", REG + 0x00, 1), ("r", REG + 0x02), ("w", REG + 0x03, 0), ("wait",),
          ("r", REG + 0x02)]),
    ]


def ring_overrun():
    case = Case("ring_overrun")
    case.model = mzdsp.Machine(4, overrun_expected=True, depth=depth)
    program, labels = load_program("bench_overrun.asm")
    source = random.Random(43)
    fill = case.model.ring
    case.label("overrun setup")
    case.block(0x000, [source.getrandbits(32) for _ in range(32)])
    case.program(program)
    case.registers([("XB0", 0), ("XL0", length_field(32, 1)), ("XP0", 0), ("TB_CFG", ring_field(OVERRUN_BASE[depth])),
                    ("BMU_CFG", 1 << 16), ("CNT0", fill), ("CNT1", OVERRUN_PAST), ("CNT2", OVERRUN_AGAIN),
                    ("HFLAG", 0), ("START_PC", 0)])
    case.check_registers([0x02], STATUS_MASK)

    # accesses of a phase are 20 cycles apart, a wait for the halt 60
    phases = overrun_phases(labels["parked"])
    host_ops = []
    for _, cycle, steps, accesses in phases:
        host_ops.append((cycle, "r", REG + 0x05, 0))
        for access in accesses:
            cycle += 60 if access[0] == "wait" else 20
            if access[0] == "r":
                host_ops.append((cycle, "r", access[1], 0))
            elif access[0] == "w":
                host_ops.append((cycle, "w", access[1], access[2]))
    release = OVERRUN_CYCLES[depth][1]
    case.model.out_ready = lambda cycle: cycle >= release
    result = case.model.run(host_ops=host_ops)
    require(not result["errors"], "%s: model reports %s" % (case.name, result["errors"][:3]))
    reads = [value for _, _, value in result["host_reads"]]
    require(len(reads) == len([op for op in host_ops if op[1] == "r"]), "%s: model made %d reads" % (case.name, len(reads)))
    status = [value for (_, address, value) in result["host_reads"] if address == REG + 0x02]
    require([value >> 4 & 1 for value in status] == [0, 1, 1, 1, 1, 1, 1, 0, 0],
            "%s: model OVERRUN bits %s" % (case.name, [value >> 4 & 1 for value in status]))
    output = result["output"]
    windows = (fill + 1 + OVERRUN_PAST - 2 * mzdsp.WINDOW) // mzdsp.WINDOW + 1
    require(len(output) == 7 + 2 * windows and all(last for _, last in output[:7]),
            "%s: model output %s" % (case.name, output))

    case.values(KEY_OVERRUN, [steps for _, _, steps, _ in phases])
    case.expect_words(output)
    for title, _, steps, accesses in phases:
        require(reads.pop(0) == steps, "%s: model not at the %s point" % (case.name, title))
        case.pause()
        case.label(title)
        for access in accesses:
            if access[0] == "r":
                mask = STATUS_MASK if access[1] in (REG + 0x00, REG + 0x02) else 0xFFFFFFFF
                case.check([(access[1], reads.pop(0), mask)])
            elif access[0] == "w":
                case.emit(OP_WRITE, 1, access[1:])
            else:
                case.emit(OP_WAIT, 2000)
    return case


def stream_host():
    case = Case("stream_host")
    steps = 640
    bits, beats = decode_stream(steps, [(320, 1024, 280.0), (320, 1024, 0.0)], 17, gen=(0x5B, 0x79))
    beats = table_beats(beats, 1 << 16 | 0xFFF8)
    case.label("decode setup")
    if not deep():
        decode_setup(case, steps, 0x100, 64, 0x00, 1 << 20, 0x1000, gen=0x795B)
        free = list(range(0x1C0, 0x1D0))
        tail = 0
    else:
        # The deep build's region of 320 words starts in the upper half of u_xmem1 and wraps, so the
        # frame ends in the upper half. The host works in the free upper words of the writer's bank on
        # page 1 (bit 16 of a free word) and in u_xmem0 on page 0. END_STATE is not the frame's end
        # state, so the flush words are left out of the comparison with the source bits.
        decode_setup(case, steps, pointer(1, 0), 320, 0x000, 1 << 20, 0x1000, gen=0x795B,
                     region_start=pointer(1, 0x110), end_state=0x2D)
        free = [word for index in range(8) for word in (1 << 16 | 0x1C0 + index, 0x0C0 + index)]
        tail = 2
    case.values(KEY_FREE, free)
    decode_run(case, bits, beats, 48, (320 + 64 + 31) // 32, 0x00, tail=tail)
    region_full_phase(case)
    if deep():
        region_wide_phase(case)
    return case


def region_full_phase(case):
    program, _ = load_program("bench_region_full.asm")
    length, count = 8, 48
    beats = [((0x1000 + 37 * index) | (0x6000 - 23 * index) << 16, index == count - 1) for index in range(count)]
    # the deep build reads and fills the upper half of u_xmem1 and drains into the upper half of u_ymem1
    reader, region, drain = (0x180, 0x1C0, 0x140) if not deep() else (pointer(1, 0x180), pointer(1, 0x1C0),
                                                                      pointer(1, 0x140))
    case.pause()
    case.label("region full with a nearly full input FIFO")
    case.memory(0, reader, [0x00030003])
    case.memory(1, 0x0F0, [length_field(length, 1)])
    case.program(program)
    case.registers([("XP0", reader), ("XL0", 0), ("YP0", drain), ("YL0", 0), ("YP1", 0x0F0), ("YL1", 0),
                    ("XB3", region), ("XP3", region), ("XL3", length_field(1, 1)), ("CNT0", 6), ("CNT1", 40),
                    ("CNT2", count), ("START_PC", 0)])
    # the bench fills the input FIFO before the start and the model in the first eight cycles, which
    # gives the same state because the region stays closed for the first 48 cycles
    result = case.model.run(beats=beats, beat_rate=0)
    require(not result["errors"], "%s: model reports %s" % (case.name, result["errors"][:3]))
    require(not result["output"], "%s: unexpected output words" % case.name)
    require(result["beats_accepted"] == count, "%s: model took %d beats" % (case.name, result["beats_accepted"]))
    stored = case.model.agu[1].pointer[0] - drain
    word = drain & (depth - 1)
    drained = case.model.ymem[1][word:word + stored]
    require(drained == [data for data, _ in beats], "%s: drained words differ from the beats" % case.name)
    case.beats(beats)
    case.values(KEY_REGION, [length - 1, 8, 4 * count + 2000])
    case.pause()
    case.label("after the region drain")
    case.check_memory(1, drain, count)
    case.check_registers([0x04])
    case.check_registers([0x30], 0xF00000FF if not deep() else 0xFFFFFFFF)
    case.check_registers([0x02], STATUS_MASK)
    case.check_registers(POINTER_REGISTERS)


# Deep build: 300 beats fill a region of 512 words in u_xmem0 while the program waits for HFLAG, so the
# region count passes 256 and the frame ends in the upper half. The bench reads SIN_STAT and SIN_FEND
# once the beats are in, then sets HFLAG, and the program drains the region into u_ymem1.
WIDE_BEATS = 300
WIDE_START = 0x0D0
WIDE_DRAIN = 0x0A0
WIDE_MARKER = 0x1F0


def region_wide_phase(case):
    program, _ = load_program("bench_region_wide.asm")
    beats = [((0x3000 + 41 * index) & 0xFFFF | (0x9000 - 19 * index) << 16, index == WIDE_BEATS - 1)
             for index in range(WIDE_BEATS)]
    drain = pointer(1, WIDE_DRAIN)
    marker = pointer(1, WIDE_MARKER)
    case.pause()
    case.label("region of 512 words filled past 256")
    case.memory(0, marker, [0x0FE0D000 | WIDE_BEATS])
    case.memory(1, drain + WIDE_BEATS + 1, [0x5A5A0F0F])
    case.program(program)
    case.registers([("XB3", pointer(0, 0)), ("XL3", length_field(depth, 1)), ("XP3", pointer(0, WIDE_START)),
                    ("XP1", marker), ("XL1", 0), ("YP0", drain), ("YL0", 0), ("CNT2", WIDE_BEATS), ("HFLAG", 0),
                    ("START_PC", 0)])
    reads = [REG + 0x30, REG + 0x32, REG + 0x02]
    host_ops = [(700 + 20 * index, "r", address, 0) for index, address in enumerate(reads)]
    host_ops.append((800, "w", REG + 0x03, 1))
    result = case.model.run(beats=beats, beat_rate=0, host_ops=host_ops)
    require(not result["errors"], "%s: model reports %s" % (case.name, result["errors"][:3]))
    require(result["beats_accepted"] == WIDE_BEATS, "%s: model took %d beats" % (case.name, result["beats_accepted"]))
    seen = [value for _, _, value in result["host_reads"]]
    require(seen[0] & 0x1FF == WIDE_BEATS and seen[1] == 1 << 16 | (WIDE_START + WIDE_BEATS - 1),
            "%s: model reads SIN_STAT %08x and SIN_FEND %08x" % (case.name, seen[0], seen[1]))
    word = WIDE_DRAIN
    drained = case.model.ymem[1][word:word + WIDE_BEATS + 1]
    require(drained == [data for data, _ in beats] + [0x0FE0D000 | WIDE_BEATS],
            "%s: drained words differ from the beats" % case.name)
    case.beats(beats)
    case.pause()
    case.label("region of 512 words once the beats are in")
    case.check([(address, value, STATUS_MASK if address == REG + 0x02 else 0xFFFFFFFF)
                for address, value in zip(reads, seen)])
    case.write([(REG + 0x03, 1)])
    case.emit(OP_WAIT, 4 * WIDE_BEATS + 2000)
    case.label("after the drain of the region of 512 words")
    case.check_memory(1, drain, WIDE_BEATS + 2)
    case.check_registers([0x30, 0x32])
    case.check_registers([0x02], STATUS_MASK)
    case.check_registers(POINTER_REGISTERS)


# directed cases

def pattern_x(address):
    return ((0x1000 + 37 * address) & 0xFFFF) | ((0x7000 - 11 * address) & 0xFFFF) << 16


def pattern_y(address):
    return ((0x2000 + 29 * address) & 0xFFFF) | ((0x6000 - 13 * address) & 0xFFFF) << 16


# words keyed by unit and address, loaded page by page
def load_words(case, words):
    pages = {}
    for (unit, address), data in words.items():
        page, host = host_word(unit, address)
        pages.setdefault(page, {})[host] = data
    for page in sorted(pages):
        case.page(page)
        for start, data in runs_of(pages[page]):
            case.block(start, data)
    case.page(0)


def runs_of(words):
    runs = []
    for address in sorted(words):
        if runs and runs[-1][0] + len(runs[-1][1]) == address:
            runs[-1][1].append(words[address])
        else:
            runs.append((address, [words[address]]))
    return runs


def edge_records():
    dp0 = [(0x7FFF, (0x4000, 1), (0, 0)), (0x7FFF, (0x3FFF, 1), (0, 0)), (0x8000, (0, 0), (0x4000, 1)),
           (0x8000, (0, 0), (0x4001, 1)), (0, (0x4000, 1), (0, 0)), (0, (0x3FFF, 1), (0, 0)),
           (0, (0, 0), (0x4000, 1)), (0, (0, 0), (0x4001, 1)), (0, (0x8000, 0x8000), (0, 0)),
           (0x8000, (0x8000, 0x7FFF), (0, 0)), (0x7FFF, (0x7FFF, 0x7FFF), (0, 0)),
           (0x0001, (0x4000, 1), (0, 0)), (0xFFFF, (0, 0), (0x4000, 1)), (0x1234, (0x0100, 0x0080), (0x0040, 0x0020))]
    expected = [0x7FFF, 0x7FFF, 0x8000, 0x8000, 0x0001, 0x0000, 0x0000, 0xFFFF, 0x7FFF, 0x8000, 0x7FFF, 0x0002,
                0xFFFF, None]
    dp1 = list(reversed(dp0))
    x_words, y_words = [], []
    for low, high in zip(dp0, dp1):
        x_words += [low[0] | high[0] << 16, low[1][0] | high[1][0] << 16, low[2][0] | high[2][0] << 16]
        y_words += [0, low[1][1] | high[1][1] << 16, low[2][1] | high[2][1] << 16]
    return x_words, y_words, expected


# The deep build places the samples and the operation records in upper halves, the coefficients at the
# end of u_ymem0 and the results in the upper half of u_ymem1.
FILTER_LAYOUTS = {
    256: {"samples": 0x000, "edge_x": 0x040, "alu": 0x080, "coefficients": 0x000, "edge_y": 0x040, "results": 0x100},
    512: {"samples": 0x1C0, "edge_x": 0x240, "alu": 0x380, "coefficients": 0x1F8, "edge_y": 0x040, "results": 0x300},
}


def filters():
    case = Case("filters")
    program, labels = load_program("bench_filters.asm")
    source = random.Random(3)
    samples = []
    for index in range(29):
        low = source.choice([0x7FFF, 0x8000, 0x4000, 0xC000]) if index % 5 == 0 else source.randrange(0x10000)
        samples.append(low | source.randrange(0x10000) << 16)
    coefficients = [0x4000 | 0x7FFF << 16, 0x2000 | 0x8000 << 16, 0x7FFF | 0x0001 << 16, 0xE000 | 0x4000 << 16,
                    0x1000 | 0xC000 << 16, 0x8000 | 0x7FFF << 16, 0x0800 | 0x2000 << 16, 0xFFFF | 0x0100 << 16]
    edge_x, edge_y, edge_expected = edge_records()
    alu = [(0x7FFF, 0x8000, 0x7FFF), (0x8000, 0x7FFF, 0x8000), (0x0001, 0xFFFF, 0x4000), (0x0000, 0x0000, 0x0001),
           (0xC000, 0x3FFF, 0x8001), (0x1234, 0xEDCB, 0x5555)]
    alu_words = []
    for index, record in enumerate(alu):
        other = alu[-1 - index]
        alu_words += [record[k] | other[k] << 16 for k in range(3)]

    layout = FILTER_LAYOUTS[depth]
    results = layout["results"]
    case.label("filters setup")
    case.memory(0, layout["samples"], samples)
    case.memory(0, layout["edge_x"], edge_x)
    case.memory(0, layout["alu"], alu_words)
    case.memory(1, layout["coefficients"], coefficients)
    case.memory(1, layout["edge_y"], edge_y)
    case.program(program)
    case.registers([("XP0", layout["samples"]), ("XM0", -7 & 2 * depth - 1), ("XL0", 0), ("XP1", layout["edge_x"]),
                    ("XL1", 0), ("XP2", layout["alu"]), ("XL2", 0), ("YB0", layout["coefficients"]),
                    ("YL0", length_field(8, 1)), ("YP0", layout["coefficients"]), ("YP1", results), ("YL1", 0),
                    ("YP2", layout["edge_y"]), ("YL2", 0)])
    case.label("filters")
    case.run(20000)
    outputs = 12 + 9 + 14 + 6 * 19
    require(case.model.agu[1].pointer[1] == results + outputs, "filters: %d outputs" % outputs)
    first = results & (depth - 1)
    edges = [case.model.ymem[1][first + 12 + 9 + index] & 0xFFFF for index in range(14)]
    for index, (seen, expected) in enumerate(zip(edges, edge_expected)):
        if expected is not None:
            require(seen == expected, "filters: edge %d gives %04x, not %04x" % (index, seen, expected))
    saturated = sum(1 for word in case.model.ymem[1][first:first + outputs] for half in (word & 0xFFFF, word >> 16)
                    if half in (0x7FFF, 0x8000))
    require(saturated >= 20, "filters: only %d saturated results" % saturated)
    case.check_memory(1, results, outputs)
    case.check_registers([0x04])
    case.check_registers([0x02], STATUS_MASK)
    case.check_registers(POINTER_REGISTERS)
    return case


ADDRESSING_PHASES = [
    [("XP0", 0x1FD), ("XL0", 0), ("XB1", 0x010), ("XL1", 5 | 1 << 8), ("XP1", 0x013), ("XM1", 3),
     ("XB2", 0x1F0), ("XL2", 32 | 1 << 8), ("XP2", 0x1F2), ("XM2", -5 & 0x1FF),
     ("YP0", 0x100), ("YL0", 0), ("YB1", 0x000), ("YL1", 0 | 1 << 8), ("YP1", 0x0FE),
     ("YB2", 0x000), ("YL2", 0 | 2 << 8), ("YP2", 0x000), ("YM2", 0x080),
     ("YB3", 0x031), ("YL3", 2 | 2 << 8), ("YP3", 0x031), ("YM3", 1)],
    [("XB0", 0x100), ("XL0", 0 | 1 << 8), ("XP0", 0x1FD), ("XB1", 0x010), ("XL1", 6 | 1 << 8), ("XP1", 0x012),
     ("XM1", 6), ("XB2", 0x100), ("XL2", 0 | 2 << 8), ("XP2", 0x100), ("XM2", 0x080),
     ("YP0", 0x100), ("YB1", 0x050), ("YL1", 1 | 1 << 8), ("YP1", 0x050),
     ("YB2", 0x060), ("YL2", 2 | 2 << 8), ("YP2", 0x060), ("YM2", 1),
     ("YB3", 0x0F0), ("YL3", 16 | 1 << 8), ("YP3", 0x0FF), ("YM3", -16 & 0x1FF)],
    [("XB0", 0), ("XL0", 0), ("XP0", 0x1FD), ("XB1", 0x010), ("XL1", 8 | 2 << 8), ("XP1", 0x012), ("XM1", 4),
     ("XB2", 0x020), ("XL2", 16 | 2 << 8), ("XP2", 0x020), ("XM2", -8 & 0x1FF),
     ("YP0", 0x100), ("YB1", 0x044), ("YL1", 4 | 2 << 8), ("YP1", 0x044), ("YM1", 2),
     ("YB2", 0x070), ("YL2", 3 | 1 << 8), ("YP2", 0x072), ("YM2", -3 & 0x1FF),
     ("YB3", 0x0E0), ("YL3", 0), ("YP3", 0x0E0), ("YM3", 0x1F0)],
]


# The deep build's phases wrap a linear pointer at 1024 both ways, also by a negative modifier, run
# modulo regions across word 256 and over whole banks of 512 words, and bit-reversed regions of 512
# and 256 words.
def deep_addressing_phases():
    def length(count, mode):
        return asm.length_value(count, mode, 512)
    return [
        [("XP0", 0x3FD), ("XL0", 0), ("XB1", 0x010), ("XL1", length(5, 1)), ("XP1", 0x013), ("XM1", 3),
         ("XB2", 0x0F0), ("XL2", length(32, 1)), ("XP2", 0x0F2), ("XM2", -5 & 0x3FF),
         ("YP0", 0x300), ("YL0", 0), ("YB1", 0x000), ("YL1", length(512, 1)), ("YP1", 0x1FE),
         ("YB2", 0x000), ("YL2", length(512, 2)), ("YP2", 0x000), ("YM2", 0x100),
         ("YB3", 0x031), ("YL3", length(2, 2)), ("YP3", 0x031), ("YM3", 1)],
        [("XB0", 0x200), ("XL0", length(512, 1)), ("XP0", 0x3FD), ("XB1", 0x010), ("XL1", length(6, 1)),
         ("XP1", 0x012), ("XM1", 6), ("XB2", 0x200), ("XL2", length(512, 2)), ("XP2", 0x200), ("XM2", 0x100),
         ("YP0", 0x200), ("YB1", 0x150), ("YL1", length(1, 1)), ("YP1", 0x150),
         ("YB2", 0x160), ("YL2", length(2, 2)), ("YP2", 0x160), ("YM2", 1),
         ("YB3", 0x0F0), ("YL3", length(32, 1)), ("YP3", 0x0FF), ("YM3", -16 & 0x3FF)],
        [("XB0", 0), ("XL0", 0), ("XP0", 0x3FD), ("XB1", 0x010), ("XL1", length(8, 2)), ("XP1", 0x012),
         ("XM1", 4), ("XB2", 0x120), ("XL2", length(16, 2)), ("XP2", 0x120), ("XM2", -8 & 0x3FF),
         ("YP0", 0x300), ("YB1", 0x144), ("YL1", length(4, 2)), ("YP1", 0x144), ("YM1", 2),
         ("YB2", 0x070), ("YL2", length(3, 1)), ("YP2", 0x072), ("YM2", -3 & 0x3FF),
         ("YB3", 0x0E0), ("YL3", 0), ("YP3", 0x110), ("YM3", -16 & 0x3FF)],
        [("XB0", 0), ("XL0", 0), ("XP0", 0x3FD), ("XB1", 0x000), ("XL1", length(512, 1)), ("XP1", 0x1F8),
         ("XM1", 0x1FF), ("XB2", 0), ("XL2", 0), ("XP2", 0x010), ("XM2", -0x110 & 0x3FF),
         ("YP0", 0x200), ("YB1", 0x100), ("YL1", length(256, 2)), ("YP1", 0x100), ("YM1", 0),
         ("YB2", 0x000), ("YL2", length(512, 1)), ("YP2", 0x005), ("YM2", -0x10 & 0x3FF),
         ("YB3", 0x000), ("YL3", length(512, 2)), ("YP3", 0x155), ("YM3", 0x100)],
    ]


def addressing():
    case = Case("addressing")
    program, _ = load_program("bench_addressing.asm")
    phases = ADDRESSING_PHASES if not deep() else deep_addressing_phases()

    # every X word and u_ymem0, read through the multiplier at X p0's first word; the word below it
    # moves a pointer
    contents = {}
    for address in range(2 * depth):
        contents[0, address] = pattern_x(address)
    for address in range(depth):
        contents[1, address] = pattern_y(address)
    top = 2 * depth - 3
    contents[0, top] = 0x40004000
    contents[0, top - 1] = (contents[0, top - 1] & 0xFFFF0000) | 0x0012
    needed = set()
    for phase in phases:
        needed |= words_read(program, phase, contents)
    needed |= set((0, address) for address in range(0x010, 0x020))
    case.label("addressing setup")
    load_words(case, {key: contents[key] for key in needed})
    case.program(program)
    for number, phase in enumerate(phases):
        case.label("addressing phase %d" % (number + 1))
        case.registers(phase)
        case.run(20000)
        results = dict(phase).get("YP0", 0x100)
        count = case.model.agu[1].pointer[0] - results
        first = results & (depth - 1)
        require(count == 101, "addressing: phase %d stored %d words" % (number, count))
        require(all(case.model.ymem[1][first:first + count]), "addressing: phase %d copied an unloaded word" % number)
        case.check_memory(1, results, count)
        case.check_memory(0, 0x010, 0x10)
        case.check_registers([0x04])
        case.check_registers(POINTER_REGISTERS)
    return case


def loops():
    case = Case("loops")
    program, _ = load_program("bench_loops.asm")
    trace = 0x100 if not deep() else pointer(1, 0x1A0)
    case.label("loops setup")
    case.block(0x020, [0x00010001])
    case.program(program)
    case.registers([("XP0", 0x020), ("XL0", 0), ("YP0", trace), ("YL0", 0), ("CNT0", 3), ("CNT1", 300),
                    ("HFLAG", 1)])
    case.label("loops")
    case.run(20000)
    stored = case.model.agu[1].pointer[0] - trace
    require(stored == 3 * 2 * 3 + 3 * 2 + 3 + 1 + 2, "loops: %d trace words" % stored)
    case.check_memory(1, trace, stored)
    case.check_registers([0x04, 0x0C, 0x0D, 0x03])
    case.check_registers([0x02], STATUS_MASK)
    case.check_registers(POINTER_REGISTERS)

    case.label("abort of a long loop at START_PC 0x80")
    spin, _ = load_program("bench_abort.asm")
    case.program(spin)
    case.registers([("START_PC", 0x80), ("CNT2", 60000)])
    case.emit(OP_START, 0)
    case.write([(REG + 0x00, 2)])
    case.emit(OP_WAIT, 200)
    case.check([(REG + 0x02, 0x0C, 0x1D)])

    case.label("loops again after the abort")
    case.registers([("START_PC", 0)])
    case.run(20000)
    case.check_memory(1, trace + stored, stored)
    case.check_registers([0x04])
    case.check_registers([0x02], STATUS_MASK)
    freeze_phase(case)
    loop_branch_phase(case)
    return case


# The program needs only its banks, so the deep build moves some words into upper halves.
FREEZE_LAYOUTS = {
    256: {"x0": 0x0A0, "x1": 0x1A0, "y0": 0x0A0, "y1": 0x1A0, "one": 0x0BF, "zero": 0x0BF, "results": 0x1C0,
          "region": 0x050, "xm3": 0x123},
    512: {"x0": 0x1A0, "x1": 0x2A0, "y0": 0x0A0, "y1": 0x3A0, "one": 0x1BF, "zero": 0x0BF, "results": 0x2C0,
          "region": 0x150, "xm3": 0x323},
}


def freeze_phase(case):
    program, _ = load_program("bench_freeze.asm")
    source = random.Random(29)
    layout = FREEZE_LAYOUTS[depth]
    case.label("freeze setup")
    for unit, address in ((0, layout["x0"]), (0, layout["x1"]), (1, layout["y0"]), (1, layout["y1"])):
        case.memory(unit, address, [source.randrange(0x1000, 0x7000) | source.randrange(0x1000, 0x7000) << 16
                                    for _ in range(3)])
    case.memory(0, layout["one"], [0x00000001])
    case.memory(1, layout["zero"], [0x00000000])
    case.program(program)
    case.registers([("XP0", layout["x0"]), ("XL0", 0), ("XP1", layout["x1"]), ("XL1", 0), ("XP2", layout["one"]),
                    ("XL2", 0), ("YP0", layout["y0"]), ("YL0", 0), ("YP1", layout["y1"]), ("YL1", 0),
                    ("YP2", layout["results"]), ("YL2", 0), ("YP3", layout["zero"]), ("YL3", 0),
                    ("XM3", layout["xm3"]), ("CNT2", 0), ("CNT3", 0), ("YM3", 0), ("HFLAG", 0)])
    case.label("region emptied by writes of XB3 and XL3")
    case.registers([("XP3", layout["region"] + 0x0A), ("XB3", layout["region"]), ("XL3", length_field(16, 1))])
    case.check_registers([0x30])
    case.check_registers([0x13, 0x17, 0x1B, 0x1F])
    case.label("frozen cycles and annulled moves")
    case.run(20000)
    case.check_memory(1, layout["results"], 4)
    case.check_registers([0x03, 0x04, 0x0E, 0x0F, 0x27])
    case.check_registers([0x02], STATUS_MASK)
    case.check_registers(POINTER_REGISTERS)


def loop_branch_phase(case):
    program, _ = load_program("bench_loop_branch.asm")
    case.label("jump inside a loop body on the first pass only")
    case.block(0x0C8, [0x00010001, 0x00000000])
    case.program(program)
    case.registers([("XP0", 0x0C8), ("XL0", 0), ("XP1", 0x0C9), ("XL1", 0), ("YP0", 0x0D0), ("YL0", 0),
                    ("HFLAG", 1), ("START_PC", 0)])
    case.run(5000)
    stored = case.model.agu[1].pointer[0] - 0x0D0
    require(stored == 5, "loops: %d words from the jump loop" % stored)
    trace = case.model.ymem[0][0xD0:0xD0 + stored]
    steps = [trace[0]] + [after - before for before, after in zip(trace, trace[1:])]
    require(steps[0] != steps[1] and len(set(steps[1:])) == 1, "loops: jump loop trace %s" % trace)
    case.check_words(0x2D0, stored)
    case.check_registers([0x03, 0x04])
    case.check_registers([0x02], STATUS_MASK)
    case.check_registers(POINTER_REGISTERS)


# The deep build runs the filter in the upper halves, where the bench reads on page 1.
BUSY_LAYOUTS = {
    256: {"samples": 0x000, "dummy": 0x0F0, "coefficients": 0x000, "results": 0x100},
    512: {"samples": 0x100, "dummy": 0x1F0, "coefficients": 0x100, "results": 0x300},
}


def busy_fir_setup(case, outputs):
    program, _ = load_program("bench_busy_fir.asm")
    source = random.Random(9)
    layout = BUSY_LAYOUTS[depth]
    samples = [source.getrandbits(32) for _ in range(outputs + 8)]
    coefficients = [source.randrange(-12000, 12000) & 0xFFFF | (source.randrange(-12000, 12000) & 0xFFFF) << 16
                    for _ in range(8)]
    case.memory(0, layout["samples"], samples)
    case.memory(0, layout["dummy"], [0x0BAD0F0F])
    case.memory(1, layout["coefficients"], coefficients)
    case.program(program)
    case.registers([("XP0", layout["samples"]), ("XM0", -7 & 2 * depth - 1), ("XL0", 0), ("XP2", layout["dummy"]),
                    ("XL2", 0), ("YB0", layout["coefficients"]), ("YL0", length_field(8, 1)),
                    ("YP0", layout["coefficients"]), ("YP1", layout["results"]), ("YL1", 0), ("CNT0", outputs)])
    return samples, coefficients


def host_busy():
    case = Case("host_busy")
    outputs = 120
    case.label("filter setup")
    samples, coefficients = busy_fir_setup(case, outputs)
    case.page(1 if deep() else 0)
    busy = []
    for address in (0x003, 0x050, 0x0F0, 0x07F, 0x011, 0x06A):
        busy += [address, case.model.host_read(address)]
    for address in (0x203, 0x206):
        busy += [address, case.model.host_read(address)]
    result = case.model.run()
    require(not result["errors"], "host_busy: model reports %s" % result["errors"][:3])
    case.values(KEY_BUSY, busy)
    case.values(KEY_CYCLES, [result["cycles"]])
    case.pause()
    case.label("filter results")
    case.check_memory(1, BUSY_LAYOUTS[depth]["results"], outputs)
    case.check_registers([0x02], STATUS_MASK)
    case.check_registers(POINTER_REGISTERS)
    case.pause()

    # a replayed loop leaves the program memory free, so host reads force no slip
    program, labels = load_program("bench_replay.asm")
    start = labels["start"]
    total = pointer(1, 0x0E0)
    case.label("replay setup")
    case.block(0x0C0, [0x00010001])
    case.program(program)
    case.registers([("XP0", 0x0C0), ("XL0", 0), ("YP0", total), ("YL0", 0), ("CNT0", 700),
                    ("START_PC", start)])
    # the program memory ignores the page
    case.page(1 if deep() else 0)
    reads = []
    for address in (0x400 + 2 * start, 0x403 + 2 * start, 0x405 + 2 * start, 0x404 + 2 * start, 0x401):
        reads += [address, case.model.host_read(address)]
    result = case.model.run()
    require(not result["errors"], "host_busy: model reports %s" % result["errors"][:3])
    case.values(KEY_BUSY, reads)
    case.values(KEY_CYCLES, [result["cycles"]])
    case.pause()
    case.label("replay results")
    case.check_memory(1, total, 1)
    case.check_registers([0x04])
    case.check_registers([0x02], STATUS_MASK)
    case.pause()
    moves_phase(case)
    return case


# The bench writes registers that the program leaves alone, so only the others are checked here.
def moves_phase(case):
    program, labels = load_program("bench_moves.asm")
    source = random.Random(37)
    passes = 2000
    table = [source.randrange(0x10000) for _ in range(16)]
    sums = pointer(1, 0x040)
    case.label("moves setup")
    case.block(0x0D0, [0x00030001])
    case.block(0x0E0, table)
    case.program(program)
    case.registers([("XP0", 0x0D0), ("XL0", 0), ("XB1", 0x0E0), ("XL1", length_field(16, 1)), ("XP1", 0x0E0),
                    ("YB0", sums), ("YL0", length_field(64, 1)), ("YP0", sums), ("CNT0", passes),
                    ("START_PC", labels["start"])])
    moved = set(value & 2 * depth - 1 for value in table)
    result = case.model.run()
    require(not result["errors"], "host_busy: model reports %s" % result["errors"][:3])
    require(result["cycles"] > 4 * passes, "host_busy: moves program took %d cycles" % result["cycles"])
    require(case.model.read_register(0x1A) == 1 and case.model.read_register(0x2A) == 1,
            "host_busy: XB2 and YB2 do not hold the constant move")
    case.values(KEY_MOVES, [result["cycles"], passes, 1] + sorted(moved))
    case.label("register accesses while every word moves")
    case.pause()
    case.label("after the moves")
    case.check_memory(1, sums, 64)
    case.check_registers([0x0C, 0x10, 0x11, 0x20])
    case.check_registers([0x16, 0x1A, 0x26, 0x2A], 2 * depth - 1)
    case.check_registers([0x02], STATUS_MASK)
    case.pause()
    result = case.model.run()
    require(not result["errors"], "host_busy: model reports %s" % result["errors"][:3])
    case.values(KEY_CYCLES, [result["cycles"]])
    case.label("hrst_n in register writes while every word moves")
    case.pause()
    case.label("after the second run")
    case.check_memory(1, sums, 64)
    case.check_registers([0x0C, 0x10, 0x11, 0x20])
    case.check_registers([0x02], STATUS_MASK)


def loop_rewrite():
    case = Case("loop_rewrite")
    program, labels = load_program("bench_loop_rewrite.asm")
    iterations = 120
    replacement = program[labels["replacement"]]
    target = labels["target"]
    case.label("rewrite setup")
    case.block(0x010, [0x00000001, 0x00000100])
    case.program(program)
    case.registers([("XP0", 0x010), ("XL0", 0), ("XP1", 0x011), ("XL1", 0), ("YP0", pointer(1, 0)), ("YL0", 0),
                    ("CNT1", iterations)])
    case.values(KEY_REWRITE, [iterations, 1, -256 & 0xFFFFFFFF, 0x300, 0x400 + 2 * target,
                              replacement & 0xFFFFFFFF, replacement >> 32, 1, 4])
    case.pause()
    case.label("rewritten word")
    case.check([(0x400 + 2 * target, replacement & 0xFFFFFFFF, 0xFFFFFFFF),
                (0x401 + 2 * target, replacement >> 32, 0xFFFFFFFF),
                (REG + 0x02, 0, 0x11)])
    return case


# one host address with different words on the two pages, for the page against the resets
def page_words(case, address, lower, upper):
    case.write([(address, lower)])
    case.page(1)
    case.write([(address, upper)])
    case.page(0)
    case.values(KEY_PAGE, [address, lower, upper])


def reset_busy_setup(case, spin):
    program, _ = load_program("bench_reset_busy.asm")
    case.block(0x080, [0xB0B00080])
    case.block(0x3C0, [0x5EED03C0])
    case.program(program)
    case.registers([("XB0", 0), ("XL0", length_field(depth, 1)), ("XP0", 0), ("XB3", pointer(1, 0)),
                    ("XL3", length_field(depth, 1)), ("XP3", pointer(1, 0)), ("CNT0", spin)])
    case.values(KEY_BUSY, [0x080, 0xB0B00080])
    case.values(KEY_FREE, [0x3C0, 0x5EED03C0])
    if deep():
        page_words(case, 0x3C5, 0x5EED03C5, 0xA6E103C5)


def reset_core():
    case = Case("reset_core")
    case.label("busy program setup")
    reset_busy_setup(case, 0xFFFF)
    case.pause()
    case.model = mzdsp.Machine(4, depth=depth)
    for address, data in ((0x080, 0xB0B00080), (0x3C0, 0xC0FFEE11)):
        case.model.host_write(address, data)
    program, _ = load_program("bench_reset_busy.asm")
    case.model.load_program(asm.program_words(program))
    case.label("program kept through rst_n")
    case.registers([("XB0", 0), ("XL0", length_field(depth, 1)), ("XP0", 0), ("CNT0", 40)])
    case.run(5000, output=True)
    case.check_registers([0x04])
    case.check_registers([0x02], STATUS_MASK)
    case.check_words(0x080, 1)
    store_cut_phase(case)
    return case


# Three runs of one store program are cut by rst_n at the same cycle after their input beat: two
# outside test mode and one in it, and the bench compares how many stores each left.
STORE_REGION = 0x340
STORE_WORDS = 48


def store_cut_phase(case):
    program, labels = load_program("bench_store_cut.asm")
    count = 40
    prefill = [0x5A000000 | 0x1000 * index | index for index in range(STORE_WORDS)]
    kept = {0x0A0: [0x0A0A0A0A, 0xF0F0F0F0], 0x1F0: [0x1F01F01F, 0x0E10E10E],
            0x2F0: [0x2F02F02F, 0xD20D20D2], 0x3F0: [0x3F03F03F, 0xC30C30C3]}
    case.pause()
    case.label("store program setup")
    case.block(0x0D8, [0x00020001])
    for address, words in sorted(kept.items()):
        case.block(address, words)
    case.program(program)
    setup = [("XP0", 0x0D8), ("XL0", 0), ("XB3", pointer(1, 0x0E0)), ("XL3", length_field(8, 1)),
             ("XP3", pointer(1, 0x0E0)), ("YP1", pointer(1, STORE_REGION & 0xFF)), ("YL1", 0), ("CNT0", count),
             ("START_PC", labels["start"])]
    for segment in range(3):
        case.pause()
        case.label("stores cut by rst_n, run %d" % (segment + 1))
        case.block(STORE_REGION, prefill)
        case.registers(setup)
        result = case.model.run(beats=[(0x0BEA7000, False)], beat_rate=0)
        require(not result["errors"], "reset_core: model reports %s" % result["errors"][:3])
        region = case.model.ymem[1][STORE_REGION - 0x300:STORE_REGION - 0x300 + STORE_WORDS]
        require(region[:count + 1] == [(2 * k) << 16 | k for k in range(1, count + 2)]
                and region[count + 1:] == prefill[count + 1:], "reset_core: store program wrote %s" % region[:4])
        case.values(KEY_STORES, region + prefill + [count + 1])
    case.pause()
    case.label("memories after the scan shift")
    for address, words in sorted(kept.items()):
        case.check_words(address, len(words))
    case.check_words(0x400, 2 * (max(program) + 1))
    case.check_words(0x0D8, 1)


def reset_host():
    case = Case("reset_host")
    case.label("busy program setup")
    reset_busy_setup(case, 3000)
    case.expect_words([(0, True)])
    case.pause()
    case.label("after the program")
    case.check([(REG + 0x02, 0, 0x11), (REG + 0x31, 1 << 16, 0xFFFF000F)])
    return case


def short_program(case):
    program, _ = load_program("bench_short.asm")
    source = random.Random(23)
    samples = [source.getrandbits(32) for _ in range(8)]
    coefficients = [source.getrandbits(32) for _ in range(4)]
    case.block(0x000, samples)
    case.block(0x200, coefficients)
    case.program(program)
    case.registers([("XP0", 0), ("XM0", -3 & 2 * depth - 1), ("XL0", 0), ("YB0", 0), ("YL0", length_field(4, 1)),
                    ("YP0", 0), ("YP1", pointer(1, 0)), ("YL1", 0)])
    case.run(5000)
    case.check_words(0x300, 4)
    case.check_registers([0x04])
    case.check_registers([0x02], STATUS_MASK)


def reset_min():
    case = Case("reset_min")
    case.label("sweep setup")
    case.block(0x1F0, [0x13579BDF])
    case.values(KEY_FREE, [0x1F0, 0x13579BDF])
    if deep():
        page_words(case, 0x1F0, 0x13579BDF, 0x2468ACE1)
    case.pause()
    case.model = mzdsp.Machine(4, depth=depth)
    case.label("program in test_mode")
    short_program(case)
    return case


def reset_random():
    case = Case("reset_random")
    case.label("first access")
    case.write([(0x2A5, 0x2468ACE0)])
    case.check_words(0x2A5, 1)
    case.check_registers([0x01, 0x0A, 0x09], 0xFFFF)
    case.label("reserved addresses")
    if not deep():
        case.write([(0x640, 0x12345678), (0x7FF, 0x9ABCDEF0), (0x63F, 0x55AA55AA)])
        case.check((address, 0, 0xFFFFFFFF) for address in (0x640, 0x6A5, 0x7FF, 0x632, 0x63F))
    else:
        # SIN_FEND is read-only and 0x7FF is the host page, which a write with bit 0 clear leaves at 0
        case.write([(0x640, 0x12345678), (0x7FF, 0x9ABCDEF0), (0x632, 0x55AA55AA), (0x63F, 0x55AA55AA)])
        case.check((address, 0, 0xFFFFFFFF) for address in (0x640, 0x6A5, 0x7FF, 0x632, 0x633, 0x63F, 0x7FE))
        case.label("host page")
        case.write([(0x7FF, 0x13572461), (0x2A5, 0x1357ACE1), (0x0FF, 0x0FF0A5A5), (0x4FE, 0x4FE0C3C3),
                    (0x4FF, 0x4FF05A5A), (REG + 0x0A, 0x1FFF), (0x640, 0x12345678), (0x7FE, 0x12345678)])
        case.check((address, case.model.host_read(address), 0xFFFFFFFF)
                   for address in (0x7FF, 0x640, 0x7FE, 0x632, 0x633, REG + 0x0A))
        case.check_words(0x2A5, 1)
        case.check_words(0x0FF, 1)
        case.write([(0x7FF, 0x2)])
        case.check([(0x7FF, 0, 0xFFFFFFFF)])
        case.check_words(0x2A5, 1)
        case.check_words(0x4FE, 2)
        require(case.model.ymem[0][0x1A5] == 0x1357ACE1 and case.model.xmem[0][0x1FF] == 0x0FF0A5A5,
                "%s: page 1 writes missed the upper half" % case.name)
    case.label("host_req held after host_ack")
    case.emit(OP_HOLD, 3)
    case.write([(REG + 0x03, 1)])
    case.check([(0x2A5, 0x2468ACE0, 0xFFFFFFFF), (REG + 0x03, 1, 0xFFFFFFFF), (0x700, 0, 0xFFFFFFFF)])
    case.emit(OP_HOLD, 0)
    case.write([(REG + 0x03, 0)])
    case.label("short program")
    short_program(case)
    return case


# The deep build's output held from the start: windows 0 to 3 fill the output FIFO, window 4 cannot
# start, and INRDY stops the decoder with the ring full. The model's count is taken where it has
# stood still for half the hold.
HELD_STEPS = 800


def output_held():
    case = Case("output_held")
    bits, beats = decode_stream(HELD_STEPS, [(HELD_STEPS, 1024, 0.0)], 67)
    stream = [(beat, index == HELD_STEPS - 1) for index, beat in enumerate(beats)]
    ring_base = 0x100
    case.label("decode setup")
    decode_setup(case, HELD_STEPS, pointer(0, 0x040), 64, ring_base, 1 << 16, 0x1000)
    ring = case.model.ring
    hold = 4 * 8 * (ring + 4 * mzdsp.WINDOW)
    stored = {}

    def ready(cycle):
        if cycle in (hold // 2, hold - 1):
            stored[cycle] = case.model.stored
        return cycle >= hold

    case.model.out_ready = ready
    result = case.model.run(beats=stream, beat_rate=0)
    case.model.out_ready = None
    require(not result["errors"], "%s: model reports %s" % (case.name, result["errors"][:3]))
    held = stored[hold - 1]
    require(stored[hold // 2] == held, "%s: %d steps at half the hold, %d at its end" % (case.name, stored[hold // 2],
                                                                                          held))
    require(held == 4 * mzdsp.WINDOW + ring, "%s: the held output stops the decoder at %d steps" % (case.name, held))
    require(not result["registers"]["STATUS"] & 0x10, "%s: the held output sets OVERRUN" % case.name)
    output = result["output"]
    reference = pack_bits(bits)
    require([data for data, _ in output] == reference, "%s: model output differs from the source bits" % case.name)
    case.beats(stream)
    case.expect_words(output)
    case.values(KEY_STREAM, [1])
    case.values(KEY_HELD, [held])
    case.values(KEY_REFERENCE, [0, len(reference)] + reference)
    case.pause()
    decode_checks(case, ring_base)
    print("output_held: the held output stops the decoder at %d steps" % held)
    return case


# A frame past 65,535 steps, beyond the 16 bits of STEPS. One period of source bits ends in the
# encoder's six zero bits, so its beats repeat unchanged, and the paired program with HFLAG set runs
# the whole frame in one loop. The model's words must equal the source bits.
WRAP_PERIOD = 1024
WRAP_REPEATS = 65


def steps_wrap():
    case = Case("steps_wrap")
    bits = encoder.random_bits(WRAP_PERIOD, 71)
    pairs, state = encoder.encode(bits)
    require(state == 0, "%s: the period ends in state %d" % (case.name, state))
    period = encoder.soft_symbols(pairs, 1024, 0.0, 72)
    steps = WRAP_PERIOD * WRAP_REPEATS
    stream = [(beat, index == steps - 1) for index, beat in enumerate(period * WRAP_REPEATS)]
    paired, _ = load_program("bench_ring.asm")
    region, ring_base = pointer(1, 0x180), 0x100
    case.label("decode setup")
    case.program(paired)
    case.registers([("XB3", region), ("XL3", length_field(32, 1)), ("XP3", region), ("TB_CFG", ring_field(ring_base)),
                    ("BMU_CFG", 1 << 16), ("VINIT", 0x1000), ("CNT0", (steps - 2) // 2), ("HFLAG", 1)])
    result = case.model.run(beats=stream, beat_rate=0)
    require(not result["errors"], "%s: model reports %s" % (case.name, result["errors"][:3]))
    require(result["steps"] == steps, "%s: %d steps stored" % (case.name, result["steps"]))
    require(result["registers"]["STEPS"] == steps % (1 << 16),
            "%s: STEPS %d after %d steps" % (case.name, result["registers"]["STEPS"], steps))
    output = result["output"]
    reference = pack_bits(bits * WRAP_REPEATS)
    words = [data for data, _ in output]
    differ = [index for index in range(len(reference)) if index >= len(words) or words[index] != reference[index]]
    require(not differ and len(words) == len(reference),
            "%s: model output differs from the source bits from word %d (%d model words, %d source words)"
            % (case.name, differ[0] if differ else len(reference), len(words), len(reference)))
    case.beats(stream[:WRAP_PERIOD])
    case.expect_words(output)
    case.values(KEY_STREAM, [1, steps])
    case.values(KEY_REFERENCE, [0, len(reference)] + reference)
    case.pause()
    decode_checks(case, ring_base)
    return case


# Canonical decode frames under back-pressure: steps, beat rate (0 as fast as taken), ready period and
# seed. Once the ring is full the decoder stores 64 steps after each window, so a frame of one or two
# steps past a multiple of 64 ends just as the ring fills. The bench checks OVERRUN after each frame,
# so the model records an overrun in the bit and not as an error.
FRAME_END_FRAMES = [(961, 0, 700, 81), (897, 8, 1000, 82), (1026, 6, 1500, 83), (770, 3, 2000, 84)]


def frame_end():
    case = Case("frame_end")
    region, ring_base = pointer(0, 0), 0x100
    case.model.overrun_expected = True
    for index, (steps, rate, period, seed) in enumerate(FRAME_END_FRAMES):
        bits, beats = decode_stream(steps, [(steps, 1024, 0.0)], seed)
        stream = [(beat, number == steps - 1) for number, beat in enumerate(beats)]
        if index:
            case.pause()
        case.label("frame of %d steps, ready one cycle in %d" % (steps, period))
        decode_setup(case, steps, region, 320, ring_base, 1 << 16, 0x1000)
        case.model.ring_peak = 0
        case.model.out_ready = lambda cycle: cycle % period == 0
        result = case.model.run(beats=stream, beat_rate=rate, drain=40 * period)
        case.model.out_ready = None
        require(not result["errors"], "%s: model reports %s" % (case.name, result["errors"][:3]))
        require(result["steps"] == steps, "%s: %d steps stored" % (case.name, result["steps"]))
        output = result["output"]
        reference = pack_bits(bits)
        require([data for data, _ in output] == reference,
                "%s: model output differs from the source bits in the frame of %d steps" % (case.name, steps))
        case.beats(stream)
        case.expect_words(output)
        case.values(KEY_STREAM, [max(rate, 1), period])
        case.values(KEY_RING, [case.model.ring, steps, result["ring_peak"]])
        case.values(KEY_REFERENCE, [0, len(reference)] + reference)
        case.pause()
        case.label("after the frame of %d steps" % steps)
        case.check_registers([0x05], 0xFFFF)
        case.check_registers([0x02], 0x0F)
        case.check_registers([0x31])
        print("frame_end: %d steps, rate %d, ready one cycle in %d, model ring peak %d, OVERRUN %d"
              % (steps, rate, period, result["ring_peak"], result["registers"]["STATUS"] >> 4 & 1))
    return case


# ABORT in frozen cycles: first while a WAIT on a condition that is never true holds the core, then
# in the slips that the moves of a loop force on the bench's CTRL writes. A register access is made
# with the sixth word of a pass in T, after which the word four words later is the last in D, or in
# a slip after four cycles held off, with the fifth or sixth word in T and frozen, when the last word
# in D is three words later. X p0 counts the words that ran.
ABORT_PASSES = 3000
ABORT_MOVERS = 5
ABORT_HELD = 4


def abort_frozen():
    case = Case("abort_frozen")
    program, labels = load_program("bench_abort_frozen.asm")
    case.label("ABORT setup")
    case.program(program)
    case.registers([("XB3", 0), ("XL3", 0), ("XP0", 0x010), ("XL0", 0), ("XP1", 0x020), ("XL1", 0),
                    ("XP2", 0x030), ("XL2", 0), ("XP3", 0x040), ("START_PC", labels["waiting"])])
    result = case.model.run(host_ops=[(40, "w", REG + 0x00, 2)])
    require(not result["errors"], "%s: model reports %s" % (case.name, result["errors"][:3]))
    pointers = [case.model.read_register(number) for number in (0x10, 0x11, 0x12, 0x13)]
    require(pointers == [0x015, 0x020, 0x030, 0x041], "%s: model pointers %s after the ABORT" % (case.name, pointers))
    case.pause()
    case.label("after the ABORT during the WAIT")
    case.check_registers([0x10, 0x11, 0x12, 0x13])
    case.check_registers([0x02], 0x1)

    period = ABORT_MOVERS + 1
    start = 0x100
    case.pause()
    case.label("ABORT in the slip of a register access")
    case.memory(0, 0x0E0, [0x00001234])
    case.registers([("XP0", start), ("XP1", 0x0E0), ("CNT0", ABORT_PASSES), ("START_PC", labels["moving"])])
    require(labels["moving_end"] - labels["moving"] == period + 1, "%s: pass of %d words" % (case.name, period))
    plain = (ABORT_MOVERS + 4) % period
    allowed = sorted(set((word + 3) % period for word in range(ABORT_HELD, ABORT_MOVERS + 1)) | {plain})
    case.values(KEY_ABORT, [start, period, plain] + allowed)
    case.pause()
    case.label("after the ABORTs in slips")
    case.check_registers([0x02], 0x1)
    return case


# Host reads of bank 1 and stream writer slips freeze the core at varying cycles around the jumps,
# whose flags must hold under the freeze. The lead-in loop runs 1 to 24 passes.
FLAG_HOST_PASSES = 480
FLAG_WRITER_PASSES = 24
FLAG_BEATS = 440
FLAG_REGION = 0x240


def flag_slips():
    case = Case("flag_slips")
    program, _ = load_program("bench_flag_slips.asm")
    lead = list(range(1, 25))
    busy = [0x104, 0x105, 0x106, 0x107]
    case.label("flag setup")
    case.memory(0, pointer(1, 0x000), [0x00050005, 0x00000000])
    case.memory(0, pointer(1, 0x004), [0x0F1A0000 | address for address in busy])
    case.memory(0, pointer(1, 0x010), lead)
    case.program(program)
    setup = [("XP0", pointer(1, 0x000)), ("XL0", 0), ("XB1", pointer(1, 0x010)), ("XL1", length_field(len(lead), 1)),
             ("XP1", pointer(1, 0x011)), ("XP2", pointer(1, 0x001)), ("XL2", 0), ("YP1", 0x000), ("YL1", 0),
             ("YP2", 0x000), ("YL2", 0), ("CNT1", lead[0]), ("START_PC", 0)]
    case.registers(setup + [("CNT0", FLAG_HOST_PASSES)])
    result = case.model.run()
    require(not result["errors"], "%s: model reports %s" % (case.name, result["errors"][:3]))
    require(case.model.agu[1].pointer[1:3] == [FLAG_HOST_PASSES] * 2,
            "%s: model took jumps, Y p1 and p2 at %s" % (case.name, case.model.agu[1].pointer[1:3]))
    case.values(KEY_BUSY, [item for address in busy for item in (address, case.model.host_read(address))])
    case.pause()
    case.label("after the jumps under host slips")
    case.check_registers([0x21, 0x22, 0x10, 0x11, 0x12])
    case.check_registers([0x02], STATUS_MASK)

    beats = [((0x2000 + 3 * index) | (0x5000 + 7 * index) << 16, index == FLAG_BEATS - 1)
             for index in range(FLAG_BEATS)]
    case.pause()
    case.label("jumps under stream writer slips")
    case.registers(setup + [("CNT0", FLAG_WRITER_PASSES), ("XB3", FLAG_REGION),
                            ("XL3", length_field(depth - (FLAG_REGION & (depth - 1)), 1)), ("XP3", FLAG_REGION)])
    result = case.model.run(beats=beats, beat_rate=0)
    require(not result["errors"], "%s: model reports %s" % (case.name, result["errors"][:3]))
    require(result["beats_accepted"] == FLAG_BEATS, "%s: model took %d beats" % (case.name, result["beats_accepted"]))
    require(case.model.agu[1].pointer[1:3] == [FLAG_WRITER_PASSES] * 2,
            "%s: model took jumps, Y p1 and p2 at %s" % (case.name, case.model.agu[1].pointer[1:3]))
    case.beats(beats)
    case.pause()
    case.label("after the jumps under stream writer slips")
    case.check_registers([0x21, 0x22, 0x10, 0x11, 0x12, 0x13, 0x30, 0x32])
    case.check_registers([0x02], STATUS_MASK)
    case.check_memory(0, FLAG_REGION, 8)
    case.check_memory(0, FLAG_REGION + FLAG_BEATS - 8, 8)
    return case


# Input region emptied by a move of XL3 or XB3 in the cycle in which a word steps X p3, and by host
# writes of them while a loop steps X p3 (see bench_region_reset.asm). Each region starts with four
# unread words across its end.
REGION_RESET_CASES = [("XL3", "length_step", 0x210, 36), ("XL3", "length_modifier", 0x208, 246),
                      ("XB3", "base_step", 0x208, 246), ("XB3", "base_modifier", 0x210, 36)]
REGION_RESET_BEATS = 4
REGION_STEPPING_PASSES = 5000
REGION_STEPPING_MODIFIER = 3


def region_reset():
    case = Case("region_reset")
    program, labels = load_program("bench_region_reset.asm")
    case.label("region setup")
    case.program(program)
    for number, (register, start, base, length) in enumerate(REGION_RESET_CASES):
        xl3 = length_field(length, 1)
        case.pause()
        step = "+1" if start.endswith("step") else "+M"
        case.label("%s moved while X p3 steps by %s in a region of %d words" % (register, step, length))
        case.memory(0, 0x0E0, [xl3, base])
        case.registers([("XB3", base), ("XL3", xl3), ("XP3", base + length - 2), ("XM3", 1), ("XP0", 0x0E0),
                        ("XL0", 0), ("XP1", 0x0E1), ("XL1", 0)])

        # the bench lets the beats in with the core halted, and the model runs the block's HALT meanwhile
        beats = [(0x7E000000 | number << 8 | index, False) for index in range(REGION_RESET_BEATS)]
        halt = labels[start] + 6
        require(program[halt] >> 60 == 7, "%s: no HALT at the end of %s" % (case.name, start))
        case.model.start_pc = halt
        case.model.run(beats=beats, beat_rate=0)
        require(case.model.region_count() == REGION_RESET_BEATS and not case.model.in_fifo,
                "%s: %d unread words before the move" % (case.name, case.model.region_count()))
        case.beats(beats)
        case.pause()
        case.check_registers([0x30])
        case.registers([("START_PC", labels[start])])
        case.run(2000)
        require(case.model.region_count() == 0 and case.model.write_pointer == case.model.agu[0].pointer[3],
                "%s: model leaves %d unread words" % (case.name, case.model.region_count()))
        case.check_registers([0x30, 0x32, 0x13, 0x17, 0x1B, 0x1F])
        case.check_registers([0x02], STATUS_MASK)

    base, length = 0x210, 36
    modulus = 1 + REGION_STEPPING_MODIFIER
    require(length % modulus == 0, "%s: region of %d words" % (case.name, length))
    case.pause()
    case.label("host writes of XL3 and XB3 while X p3 steps")
    case.registers([("XB3", base), ("XL3", length_field(length, 1)), ("XP3", base), ("XM3", REGION_STEPPING_MODIFIER),
                    ("XP1", 0x0E1), ("CNT0", REGION_STEPPING_PASSES), ("START_PC", labels["stepping"])])
    case.values(KEY_REGION_RESET, [base, length_field(length, 1), length, modulus, 0])
    case.pause()
    case.label("after the host writes")
    case.check_registers([0x02], 0x1)
    return case


# A move to GEN in ACS word k of the first step applies from that word's own E1. The generator adds
# the move to word k of a copy of the program and picks symbols for which the decisions of ACS
# cycle k differ when the new pair applies one ACS word later.
GEN_PAIR = 0x454B
GEN_RING = 0x1C0
GEN_MOVE = 2 << 6 | asm.REGISTERS["GEN"]


def gen_program(program, word):
    moved = dict(program)
    require(not moved[word] & 0xFF, "gen_move: word %d already moves" % word)
    moved[word] |= GEN_MOVE
    return moved


def gen_decisions(program, setup, symbols):
    machine = mzdsp.Machine(4, depth=depth)
    machine.load_program(asm.program_words(program))
    for address, data in zip(range(0x0C0, 0x0C0 + len(symbols)), symbols):
        machine.xmem[0][address] = data
    machine.ymem[0][0x0F0] = GEN_PAIR
    for name, value in setup:
        machine.write_register(asm.register_number(name, depth), value)
    result = machine.run()
    require(not result["errors"], "gen_move: model reports %s" % result["errors"][:3])
    return [machine.ymem[0][GEN_RING + step] | machine.ymem[1][GEN_RING + step] << 32 for step in range(2)]


def gen_move():
    case = Case("gen_move")
    program, labels = load_program("bench_gen_move.asm")
    first = labels["first_step"]
    setup = [("XP0", 0x0C0), ("XL0", 0), ("YP0", 0x0F0), ("YL0", 0), ("TB_CFG", ring_field(GEN_RING)),
             ("BMU_CFG", 1 << 16), ("VINIT", 0x1000), ("GEN", 0x5B79), ("START_PC", 0)]
    source = random.Random(47)
    symbols = None
    for _ in range(200):
        trial = [source.randrange(-1500, 1500) & 0xFFFF | (source.randrange(-1500, 1500) & 0xFFFF) << 16
                 for _ in range(2)]
        seen = [gen_decisions(gen_program(program, first + k), setup, trial)[0] for k in range(9)]
        if all((seen[k] ^ seen[k + 1]) >> 8 * k & 0xFF for k in range(8)):
            symbols = trial
            break
    require(symbols is not None, "gen_move: no symbols show every ACS cycle")
    case.label("GEN move setup")
    case.memory(0, 0x0C0, symbols)
    case.memory(1, 0x0F0, [GEN_PAIR])
    for k in range(8):
        moved = gen_program(program, first + k)
        case.label("GEN moved in ACS word %d of the step" % k)
        if k == 0:
            case.program(moved)
        else:
            case.write(asm.program_writes({first + k - 1: program[first + k - 1], first + k: moved[first + k]}))
        case.registers(setup)
        case.run(5000, output=True)
        require([case.model.ymem[0][GEN_RING + step] | case.model.ymem[1][GEN_RING + step] << 32 for step in range(2)]
                == gen_decisions(moved, setup, symbols), "gen_move: model decisions differ for word %d" % k)
        case.check_memory(1, pointer(0, GEN_RING), 2)
        case.check_memory(1, pointer(1, GEN_RING), 2)
        case.check_registers([0x05], 0xFFFF)
        case.check_registers([0x09])
        case.check_registers([0x02], STATUS_MASK)
    return case


# The bench drops rst_n around the acknowledge of register reads, in and out of test mode, and
# then runs the short program.
def reset_acknowledge():
    case = Case("reset_acknowledge")
    case.label("core resets around an acknowledge")
    case.pause()
    case.model = mzdsp.Machine(4, depth=depth)
    case.label("program after the resets")
    case.registers([("START_PC", 0)])
    short_program(case)
    return case


# one word of an X bank and one of a Y bank, with other words on page 1, for page 1 writes cut by
# hrst_n
def host_reset_page():
    case = Case("host_reset_page")
    case.label("page words")
    words = []
    for address, lower, upper in ((0x1B3, 0x01B3A5C3, 0x11B35A3C), (0x2A0, 0x02A0C3A5, 0x12A03C5A)):
        case.write([(address, lower)])
        case.page(1)
        case.write([(address, upper)])
        case.check_words(address, 1)
        case.page(0)
        case.check_words(address, 1)
        words += [address, lower, upper]
    case.values(KEY_PAGE, words)
    case.pause()
    return case


# STATUS[15:8] while a WAIT that is never true holds the core, once alone and once at the end of a
# loop body with passes left, and after a run that ends with HALT. The bench ends each WAIT with
# rst_n, which keeps the program memory.
STATUS_HOLD_CYCLES = 60
STATUS_ADDRESS_MASK = 0x0000FF01


def status_address():
    case = Case("status_address")
    program, labels = load_program("bench_status.asm")
    case.label("status program")
    case.program(program)
    case.pause()
    for start, waiting in (("alone", "alone_wait"), ("looped", "looped_wait")):
        case.label("WAIT at %d holding the core" % labels[waiting])
        case.registers([("START_PC", labels[start])])

        # the run stops at the cycle limit, whose error is the only one expected
        result = case.model.run(max_cycles=STATUS_HOLD_CYCLES)
        require([message for _, message in result["errors"]] == ["no HALT within %d cycles" % STATUS_HOLD_CYCLES],
                "%s: model reports %s" % (case.name, result["errors"][:3]))
        status = case.model.read_register(0x02)
        require(status & 1 and status >> 8 == labels[waiting],
                "%s: STATUS %08x while the WAIT at %d holds the core" % (case.name, status, labels[waiting]))
        case.pause()
        case.check_registers([0x02, 0x02], STATUS_ADDRESS_MASK)
        case.pause()
        case.model = mzdsp.Machine(4, depth=depth)
        case.model.load_program(asm.program_words(program))
        case.label("after rst_n")
        case.check_registers([0x02], STATUS_MASK | 0xFF00)
    case.label("HALT at %d" % labels["ending_halt"])
    case.registers([("START_PC", labels["ending"])])
    case.run(1000)
    status = case.model.read_register(0x02)
    require(status >> 8 == labels["ending_halt"], "%s: STATUS %08x after the HALT at %d" % (case.name, status,
                                                                                          labels["ending_halt"]))
    case.check_registers([0x02], STATUS_MASK | 0xFF00)
    case.check_registers([0x04])
    return case

# Program memory reads while a loop fetches from the SRAM in every cycle: the wrapper must force a
# slip for the host after its wait, or the read waits for the program to end.
def pmem_slip():
    case = Case("pmem_slip")
    program, labels = load_program("bench_pmem_slip.asm")
    passes = 60
    body = labels["body_end"] - labels["start"]
    require(body == 32, "pmem_slip: body of %d words" % body)
    case.label("program memory read while every fetch reads the SRAM")
    case.program(program)
    case.registers([("CNT0", passes - 1)])
    word = labels["finish"]
    case.values(KEY_PMEM, [0x400 + 2 * word, program[word] & 0xFFFFFFFF, body * passes])
    case.pause()
    case.label("after the loop")
    case.check([(REG + 0x02, 0, 0x01)])
    return case


def main():
    global depth, output, note
    parser = argparse.ArgumentParser(description="build the testbench's case files from the reference model")
    parser.add_argument("--depth", type=int, choices=asm.DEPTHS, default=256, help="words in each X and Y bank")
    parser.add_argument("--out", help="output directory (tests/cases/bench, or tests/cases/deep/bench at 512)")
    args = parser.parse_args()
    depth = args.depth
    output = args.out or (OUTPUT if depth == 256 else DEEP_OUTPUT)
    if depth != 256:
        note = "generated by tests/cases/gen_bench.py --depth %d, do not edit" % depth
    os.makedirs(output, exist_ok=True)
    builders = [workload, filters, addressing, loops, host_busy, stream_host, loop_rewrite, metric_bound,
                reset_core, reset_host, reset_min, reset_random, ring_overrun]
    if deep():
        builders += [output_held, steps_wrap, frame_end, abort_frozen, flag_slips, region_reset, gen_move,
                     reset_acknowledge, host_reset_page, status_address, pmem_slip]
    for builder in builders:
        case = builder()
        size = case.save()
        print("%-13s %6d words" % (case.name, size))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except GenerationError as error:
        print("error: %s" % error, file=sys.stderr)
        sys.exit(1)
