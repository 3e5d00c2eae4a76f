#!/usr/bin/env python3
import argparse
import re
import sys

SEQ_OPS = {"next": 0, "jmp": 1, "jcc": 2, "jnc": 3, "loopi": 4, "loopr": 5, "wait": 6, "halt": 7}
CONDITIONS = {"always": 0, "z0": 1, "n0": 2, "z1": 3, "n1": 4, "hf": 5, "fend": 6, "inrdy": 7, "tbidle": 8}
AGU_OPS = {"none": 0, "read": 1, "write": 2, "modify": 3}
AGU_STEPS = {"0": 0, "none": 0, "+1": 1, "1": 1, "-1": 2, "m": 3, "+m": 3}
DP_OPS = {"nop": 0, "clr": 1, "mpy": 2, "mac": 3, "msu": 4, "ldx": 5, "addx": 6, "subx": 7,
          "shr": 8, "shl": 9, "neg": 10, "abs": 11, "addo": 12, "movo": 13}
DP_STORES = {"none": 0, "a0": 1, "a1": 2}
DEC_BITS = {"acs": 1, "bml": 2, "dst": 4}
MOV_SOURCES = {"none": 0, "x": 1, "y": 2}

REGISTERS = {"CTRL": 0x00, "START_PC": 0x01, "STATUS": 0x02, "HFLAG": 0x03, "CYCLES": 0x04,
             "STEPS": 0x05, "DST_FIRST": 0x06, "DST_LAST": 0x07, "BMU_CFG": 0x08, "GEN": 0x09,
             "VINIT": 0x0A, "TB_CFG": 0x0B, "SIN_STAT": 0x30, "SOUT_STAT": 0x31}
for _n in range(4):
    REGISTERS["CNT%d" % _n] = 0x0C + _n
    for _base, _unit in ((0x10, "X"), (0x20, "Y")):
        REGISTERS["%sP%d" % (_unit, _n)] = _base + _n
        REGISTERS["%sM%d" % (_unit, _n)] = _base + 4 + _n
        REGISTERS["%sB%d" % (_unit, _n)] = _base + 8 + _n
        REGISTERS["%sL%d" % (_unit, _n)] = _base + 12 + _n

FIELD_LSB = {"seq": 48, "agux": 40, "aguy": 32, "dp1": 22, "dp0": 12, "dec": 8, "mov": 0}
FIELD_WIDTH = {"seq": 16, "agux": 8, "aguy": 8, "dp1": 10, "dp0": 10, "dec": 4, "mov": 8}

PMEM_BASE = 0x400
REG_BASE = 0x600
HOST_PAGE = 0x7FF
DEPTHS = (256, 512)
DEEP_REGISTERS = dict(REGISTERS, SIN_FEND=0x32)


class AsmError(Exception):
    pass


def register_table(depth=256):
    return REGISTERS if depth == 256 else DEEP_REGISTERS


def register_number(text, depth=256):
    name = text.upper()
    table = register_table(depth)
    if name in table:
        return table[name]
    return parse_number(text, 0, 63)


def depth_shift(depth):
    if depth not in DEPTHS:
        raise AsmError("depth %d is not one of %s" % (depth, DEPTHS))
    return depth.bit_length() - 1


def length_value(length, mode, depth=256):
    if not 1 <= length <= depth or not 0 <= mode <= 3:
        raise AsmError("length %d or mode %d out of range" % (length, mode))
    return length % depth | mode << depth_shift(depth)


def tb_cfg_value(ring_base, end_state, depth=256):
    if not 0 <= ring_base < depth or not 0 <= end_state < 64:
        raise AsmError("ring base %d or end state %d out of range" % (ring_base, end_state))
    return ring_base | end_state << depth_shift(depth)


def parse_number(text, low, high):
    try:
        value = int(text, 0)
    except ValueError:
        raise AsmError("bad number '%s'" % text)
    if value < low or value > high:
        raise AsmError("value %d outside %d..%d" % (value, low, high))
    return value


def choose(table, text, what):
    key = text.lower()
    if key not in table:
        raise AsmError("unknown %s '%s'" % (what, text))
    return table[key]


def split_clause(clause):
    items = []
    for token in clause.split():
        if "=" not in token:
            items.append((token.lower(), None))
        else:
            key, value = token.split("=", 1)
            items.append((key.lower(), value))
    return items


def encode_seq(op, options, refs):
    code = choose(SEQ_OPS, op, "sequencer op")
    value = code << 12
    if code in (1, 2, 3):
        refs.append(("target", options.pop("target", None)))
    if code in (2, 3, 6):
        value |= choose(CONDITIONS, options.pop("cond", "always"), "condition") << 8
    if code in (4, 5):
        refs.append(("end", options.pop("end", None)))
    if code == 4:
        value |= parse_number(options.pop("count", "0"), 0, 15) << 8
    if code == 5:
        value |= parse_number(options.pop("cnt", "0"), 0, 3) << 8
    return value


def encode_agu(op, options):
    value = choose(AGU_OPS, op, "address op") << 6
    value |= parse_number(options.pop("p", "0"), 0, 3) << 4
    value |= choose(AGU_STEPS, options.pop("step", "0"), "address step") << 2
    return value


def encode_dp(op, options):
    value = choose(DP_OPS, op, "datapath op")
    acc = options.pop("acc", "0").lower().lstrip("a")
    value |= parse_number(acc, 0, 1) << 4
    value |= choose({"own": 0, "other": 1}, options.pop("x", "own"), "x select") << 5
    value |= choose({"own": 0, "other": 1}, options.pop("y", "own"), "y select") << 6
    value |= choose(DP_STORES, options.pop("store", "none"), "store") << 8
    return value


def encode_dec(op):
    key = op.lower()
    if key == "vinit":
        return 0x8
    if key == "vflush":
        return 0x9
    if key == "nop":
        return 0
    value = 0
    for part in key.split(","):
        value |= choose(DEC_BITS, part, "decoder op")
    return value


def encode_mov(op, options):
    value = choose(MOV_SOURCES, op, "move source") << 6
    if value:
        if "reg" not in options:
            raise AsmError("move needs reg=")
        value |= register_number(options.pop("reg"))
    return value


def parse_word(text):
    word = 0
    refs = []
    for clause in text.split(";"):
        items = split_clause(clause)
        if not items:
            continue
        unit, op = items[0]
        options = dict(items[1:])
        if unit == "nop" and op is None:
            field, value = None, 0
        elif op is None:
            raise AsmError("clause '%s' has no unit=op" % clause.strip())
        elif unit == "seq":
            field, value = "seq", encode_seq(op, options, refs)
        elif unit in ("agux", "aguy"):
            field, value = unit, encode_agu(op, options)
        elif unit in ("dp0", "dp1", "dp"):
            field, value = unit, encode_dp(op, options)
        elif unit == "dec":
            field, value = "dec", encode_dec(op)
        elif unit == "mov":
            field, value = "mov", encode_mov(op, options)
        elif unit == "raw":
            field, value = None, parse_number(op, 0, (1 << 64) - 1)
            word |= value
        else:
            raise AsmError("unknown unit '%s'" % unit)
        if options:
            raise AsmError("unused option(s) %s for %s" % (", ".join(sorted(options)), unit))
        fields = ["dp0", "dp1"] if field == "dp" else ([field] if field else [])
        for name in fields:
            mask = ((1 << FIELD_WIDTH[name]) - 1) << FIELD_LSB[name]
            if word & mask:
                raise AsmError("field %s given twice" % name)
            word |= value << FIELD_LSB[name]
    return word, refs


def assemble(source, name="<input>"):
    labels = {}
    lines = []
    address = 0
    for number, raw in enumerate(source.splitlines(), 1):
        text = raw.split("#", 1)[0].strip()
        while True:
            match = re.match(r"^([A-Za-z_][A-Za-z0-9_]*):(.*)$", text)
            if not match:
                break
            label = match.group(1)
            if label in labels:
                raise AsmError("%s:%d: label '%s' defined twice" % (name, number, label))
            labels[label] = address
            text = match.group(2).strip()
        if not text:
            continue
        if text.startswith(".org"):
            address = parse_number(text.split()[1], 0, 255)
            continue
        if address > 255:
            raise AsmError("%s:%d: program longer than 256 words" % (name, number))
        lines.append((number, address, text))
        address += 1

    program = {}
    for number, address, text in lines:
        try:
            word, refs = parse_word(text)
            for kind, ref in refs:
                if ref is None:
                    raise AsmError("missing %s=" % kind)
                if ref in labels:
                    target = labels[ref]
                else:
                    target = parse_number(ref, 0, 255)
                word |= target << 48
        except AsmError as error:
            raise AsmError("%s:%d: %s" % (name, number, error))
        if address in program:
            raise AsmError("%s:%d: address %d used twice" % (name, number, address))
        program[address] = word
    return program, labels


def program_words(program):
    if not program:
        return []
    return [program.get(address, 0) for address in range(max(program) + 1)]


def program_writes(program):
    writes = []
    for address in sorted(program):
        word = program[address]
        writes.append((PMEM_BASE + 2 * address, word & 0xFFFFFFFF))
        writes.append((PMEM_BASE + 2 * address + 1, word >> 32))
    return writes


def register_writes(pairs, depth=256):
    return [(REG_BASE + register_number(name, depth), value & 0xFFFFFFFF) for name, value in pairs]


# words above 255 are reached on host page 1, and the list leaves the host on page 0
def memory_writes(bank, words, depth=256):
    if len(words) > depth:
        raise AsmError("image of %d words exceeds %d" % (len(words), depth))
    base = {"xmem0": 0x000, "xmem1": 0x100, "ymem0": 0x200, "ymem1": 0x300}[bank]
    writes = [(base + index, value & 0xFFFFFFFF) for index, value in enumerate(words[:256])]
    if len(words) > 256:
        writes.append((HOST_PAGE, 1))
        writes.extend((base + index, value & 0xFFFFFFFF) for index, value in enumerate(words[256:]))
        writes.append((HOST_PAGE, 0))
    return writes


def open_generated(path, note=None):
    handle = open(path, "w")
    if note:
        handle.write("// %s\n" % note)
    return handle


def write_program_hex(path, program, note=None):
    with open_generated(path, note) as handle:
        for word in program_words(program):
            handle.write("%016x\n" % word)


def write_writes(path, writes, note=None):
    with open_generated(path, note) as handle:
        for address, data in writes:
            handle.write("%03x%08x\n" % (address, data))


def write_memory_image(path, words, depth=256, note=None):
    if len(words) > depth:
        raise AsmError("image of %d words exceeds %d" % (len(words), depth))
    with open_generated(path, note) as handle:
        for index in range(depth):
            handle.write("%08x\n" % ((words[index] if index < len(words) else 0) & 0xFFFFFFFF))


def read_hex_file(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def main():
    parser = argparse.ArgumentParser(description="assemble control words")
    parser.add_argument("source")
    parser.add_argument("-o", "--output", help="program hex, one 64-bit word per line")
    parser.add_argument("-w", "--writes", help="host write list for the program")
    parser.add_argument("-l", "--labels", action="store_true", help="print the label table")
    args = parser.parse_args()
    with open(args.source) as handle:
        source = handle.read()
    try:
        program, labels = assemble(source, args.source)
    except AsmError as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    if args.output:
        write_program_hex(args.output, program)
    if args.writes:
        write_writes(args.writes, program_writes(program))
    if args.labels:
        for label, address in sorted(labels.items(), key=lambda item: item[1]):
            print("%3d %s" % (address, label))
    if not args.output and not args.writes:
        for word in program_words(program):
            print("%016x" % word)
    return 0


if __name__ == "__main__":
    sys.exit(main())
