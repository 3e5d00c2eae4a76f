#!/usr/bin/env python3
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import asm

MASK40 = (1 << 40) - 1
STAGES = ("D", "M1", "M2", "T", "E1", "E2", "W", "S")
D, M1, M2, T, E1, E2, W, S = range(8)
BANK_COLUMNS = {2: (1, 2, 1, 2, 1, 2), 4: (1, 2, 4, 1, 2, 4), 8: (1, 2, 4, 8, 5, 10)}
WINDOW = 64
RING = 192
# a WAIT INRDY sees a decision store ten words late, so the ring stops taking steps one short of full
RING_STOP = 191
TB_LATENCY = 3
RING_OF_DEPTH = {256: RING, 512: 448}


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap40(value):
    return signed(value, 40)


def parity(value):
    return bin(value).count("1") & 1


def rotate_right6(state, amount):
    amount %= 6
    return ((state >> amount) | (state << (6 - amount))) & 63


def bank_of(location, bfly):
    bank = 0
    for bit, column in enumerate(BANK_COLUMNS[bfly]):
        if (location >> bit) & 1:
            bank ^= column
    return bank


def entry_of(location, bfly):
    return location >> {2: 2, 4: 3, 8: 4}[bfly]


def round_saturate(acc):
    rounded = wrap40(acc + 0x8000)
    if rounded > 0x7FFFFFFF:
        return 0x7FFF
    if rounded < -0x80000000:
        return 0x8000
    return (rounded >> 16) & 0xFFFF


def branch_label(state, gen0, gen1):
    register = (state << 1) & 0x7F
    return 2 * parity(gen0 & register) + parity(gen1 & register)


class Word:
    def __init__(self, raw, address):
        self.raw = raw
        self.address = address
        seq = (raw >> 48) & 0xFFFF
        self.seq_op = seq >> 12
        self.seq_cond = (seq >> 8) & 0xF
        self.seq_target = seq & 0xFF
        self.agu = [(raw >> 40) & 0xFF, (raw >> 32) & 0xFF]
        self.dp = [(raw >> 12) & 0x3FF, (raw >> 22) & 0x3FF]
        self.dec = (raw >> 8) & 0xF
        self.mov = raw & 0xFF
        self.addr = [None, None]
        self.read = [False, False]
        self.write = [False, False]
        self.data = [None, None]
        self.product = [0, 0]
        self.operand_x = [0, 0]

    def is_dst(self):
        return self.dec & 0x8 == 0 and self.dec & 4

    def is_acs(self):
        return self.dec & 0x8 == 0 and self.dec & 1

    def is_bml(self):
        return self.dec & 0x8 == 0 and self.dec & 2


class AddressUnit:
    def __init__(self, depth=256):
        self.depth = depth
        self.width = depth.bit_length()
        self.span = 2 * depth
        self.reset()

    def reset(self):
        self.pointer = [0] * 4
        self.modifier = [0] * 4
        self.base = [0] * 4
        self.length = [0] * 4
        self.mode = [0] * 4

    def read_register(self, index):
        kind, p = divmod(index, 4)
        if kind == 0:
            return self.pointer[p]
        if kind == 1:
            return self.modifier[p]
        if kind == 2:
            return self.base[p]
        return self.length[p] | (self.mode[p] << (self.width - 1))

    def write_register(self, index, value):
        kind, p = divmod(index, 4)
        if kind == 0:
            self.pointer[p] = value % self.span
        elif kind == 1:
            self.modifier[p] = value % self.span
        elif kind == 2:
            self.base[p] = value % self.span
        else:
            self.length[p] = value % self.depth
            self.mode[p] = (value >> (self.width - 1)) & 3

    def region_length(self, p):
        return self.length[p] or self.depth

    def update(self, p, step_code, errors):
        step = (0, 1, -1, signed(self.modifier[p], self.width))[step_code]
        pointer = self.pointer[p]
        mode = self.mode[p]
        length = self.region_length(p)
        base = self.base[p]
        if mode == 1:
            offset = (pointer - base) % self.span + step
            if offset >= length:
                offset -= length
            elif offset < 0:
                offset += length
            return (base + offset) % self.span
        if mode == 2:
            bits = length.bit_length() - 1
            if length != 1 << bits or bits == 0:
                errors("bit-reversed pointer %d with length %d" % (p, length))
                return (pointer + step) % self.span
            mask = (1 << bits) - 1
            offset = (pointer - base) & mask
            reverse = lambda value: int(format(value & mask, "0%db" % bits)[::-1], 2)
            offset = reverse(reverse(offset) + reverse(step & mask)) & mask
            return (base + offset) % self.span
        return (pointer + step) % self.span


class Machine:
    # A case that overruns the ring on purpose builds the machine with overrun_expected=True, as its
    # bench run passes +ring_overrun to the traceback unit's assertion. A store that overruns the
    # ring then only sets the OVERRUN bit and records no error.
    def __init__(self, bfly=4, out_ready=None, overrun_expected=False, depth=256):
        if bfly not in (2, 4, 8):
            raise ValueError("NUM_BFLY must be 2, 4 or 8")
        if depth not in asm.DEPTHS:
            raise ValueError("XY_WORDS must be 256 or 512")
        self.bfly = bfly
        self.depth = depth
        self.bank_shift = depth.bit_length() - 1
        self.word_mask = depth - 1
        self.span = 2 * depth
        self.ring = RING_OF_DEPTH[depth]
        self.xmem = [[0] * depth, [0] * depth]
        self.ymem = [[0] * depth, [0] * depth]
        self.pmem = [0] * 256
        self.out_ready = out_ready
        self.overrun_expected = overrun_expected
        self.errors = []

        # the page bit is host state and survives a core reset
        self.host_page = 0
        self.reset()

    # reset state

    def reset(self):
        self.agu = [AddressUnit(self.depth), AddressUnit(self.depth)]
        self.start_pc = 0
        self.hflag = 0
        self.cycles = 0
        self.bmu_cfg = 0
        self.gen = 0x5B79
        self.vinit_value = 0x1000
        self.tb_cfg = 0
        self.counts = [0] * 4
        self.running = False
        self.fetching = False
        self.pmem_low = 0
        self.loop_valid = [False] * 16
        self.loop_tag = [0] * 16
        self.loop_word = [0] * 16
        self.loop_stack = []
        self.fill_old = None
        self.fill_new = None
        self.f2 = None
        self.f3 = None
        self.f2_address = 0
        self.f3_address = 0
        self.f1_next = None
        self.pipe = [None] * 8
        self.freeze = False
        self.wait_cond = None
        self.slip_sin = False
        self.slip_host = False
        self.acc = [[0, 0], [0, 0]]
        self.store = [0, 0]
        self.flag_e2 = [(True, False), (True, False)]
        self.flag_seq = [(True, False), (True, False)]
        self.copy_x = [0, 0, 0, 0]
        self.copy_y = [0, 0, 0, 0]
        nbanks = 2 * self.bfly
        self.metric_file = [[0] * (64 // nbanks) for _ in range(nbanks)]
        self.step = 0
        self.cycle_in_step = 0
        self.cur_bm = [0, 0, 0, 0]
        self.next_bm = [0, 0, 0, 0]
        self.decisions = 0
        self.dec_buf = 0
        self.stored = 0
        self.ring_index = 0
        self.windows_done = 0
        self.ring_peak = 0
        self.overrun = False
        self.overrun_set = False
        self.dst_seen = False
        self.dst_first = 0
        self.dst_last = 0
        self.flush_pending = False
        self.tb_state = "idle"
        self.tb_job = None
        self.tb_idle = True
        self.ring_room = True
        self.in_fifo = []
        self.sw_req = False
        self.write_pointer = 0
        self.fend_addr = 0
        self.fend_recorded = False
        self.fend = False
        self.in_avail = False
        self.out_fifo = []
        self.words_sent = 0
        self.host_queue = []
        self.host_wait = 0
        self.host_reads = []
        self.now = 0

    def error(self, message):
        self.errors.append((self.now, message))

    # register file

    def read_register(self, number):
        # a word held in F3 by the freeze, or annulled there, has not been decoded
        if number in (0x00, 0x02):
            return (int(self.running) | int(self.fend) << 1 | int(self.tb_idle) << 2
                    | int(not self.out_fifo) << 3 | int(self.overrun) << 4 | self.f3_address << 8)
        simple = {0x01: self.start_pc, 0x03: self.hflag, 0x04: self.cycles, 0x05: self.stored & 0xFFFF,
                  0x06: self.dst_first, 0x07: self.dst_last, 0x08: self.bmu_cfg, 0x09: self.gen,
                  0x0A: self.vinit_value, 0x0B: self.tb_cfg}
        if number in simple:
            return simple[number]
        if 0x0C <= number <= 0x0F:
            return self.counts[number - 0x0C]
        if 0x10 <= number <= 0x2F:
            return self.agu[(number - 0x10) // 16].read_register((number - 0x10) % 16)
        if number == 0x30 and self.depth == 256:
            return (self.region_count() | (self.write_pointer & 0xFF) << 8 | self.fend_addr << 16
                    | int(self.fend_recorded) << 25 | len(self.in_fifo) << 28)
        if number == 0x30:
            return (self.region_count() | (self.write_pointer & self.word_mask) << 16
                    | len(self.in_fifo) << 28)
        if number == 0x32 and self.depth > 256:
            return self.fend_addr | int(self.fend_recorded) << 16
        if number == 0x31:
            return len(self.out_fifo) | (self.words_sent & 0xFFFF) << 16
        return 0

    def write_register(self, number, value):
        value &= 0xFFFFFFFF
        if number == 0x00:
            if value & 2 and self.running:
                self.abort()
            elif value & 1 and not self.running:
                self.start()
        elif number == 0x01:
            self.start_pc = value & 0xFF
        elif number == 0x03:
            self.hflag = value & 1
        elif number == 0x08:
            self.bmu_cfg = value & 0x1FFFFF
        elif number == 0x09:
            self.gen = value & 0x7F7F
        elif number == 0x0A:
            self.vinit_value = value & 0xFFFF
        elif number == 0x0B:
            self.tb_cfg = value & ((64 << self.bank_shift) - 1)
        elif 0x0C <= number <= 0x0F:
            self.counts[number - 0x0C] = value & 0xFFFF
        elif 0x10 <= number <= 0x2F:
            unit, index = divmod(number - 0x10, 16)
            self.agu[unit].write_register(index, value)
            if unit == 0 and index in (3, 11, 15):
                self.write_pointer = self.agu[0].pointer[3]
                self.fend_recorded = False

    # host port, core side

    def host_take(self, write, address, data=0):
        address &= 0x7FF
        carried = address | self.host_page << 11
        if write and address == asm.HOST_PAGE and self.depth > 256:
            self.host_page = data & 1
        return carried

    def host_reset(self):
        self.host_page = 0

    def host_write(self, address, data):
        self.core_write(self.host_take(True, address, data), data)

    def host_read(self, address):
        return self.core_read(self.host_take(False, address))

    # host port, core side, with the page bit as address bit 11

    def host_location(self, carried):
        memory = self.xmem if carried & 0x3FF < 0x200 else self.ymem
        word = (carried >> 11 << 8 | carried & 0xFF) & self.word_mask
        return memory[(carried >> 8) & 1], word

    def core_write(self, carried, data):
        address = carried & 0x7FF
        data &= 0xFFFFFFFF
        if address < 0x400:
            bank, word = self.host_location(carried)
            bank[word] = data
        elif address < 0x600:
            if address & 1:
                self.pmem[(address >> 1) & 0xFF] = (data << 32) | self.pmem_low
                self.loop_valid = [False] * 16
            else:
                self.pmem_low = data
        elif address < 0x640:
            self.write_register(address & 0x3F, data)

    def core_read(self, carried):
        address = carried & 0x7FF
        if address < 0x400:
            bank, word = self.host_location(carried)
            return bank[word]
        if address < 0x600:
            word = self.pmem[(address >> 1) & 0xFF]
            return (word >> 32) if address & 1 else word & 0xFFFFFFFF
        if address < 0x640:
            return self.read_register(address & 0x3F)
        if address == asm.HOST_PAGE and self.depth > 256:
            return carried >> 11
        return 0

    def load_program(self, words, base=0):
        for index, word in enumerate(words):
            self.pmem[(base + index) & 0xFF] = word & ((1 << 64) - 1)
        self.loop_valid = [False] * 16

    # run control

    def start(self):
        self.running = True
        self.overrun = False
        self.fetching = True
        self.cycles = 0
        self.loop_stack = []
        self.loop_valid = [False] * 16
        self.fill_old = None
        self.fill_new = None
        self.f2 = None
        self.f3 = None
        self.pipe = [None] * 8
        self.f1_next = self.start_pc
        self.wait_cond = None

    def abort(self):
        self.fetching = False
        self.f2 = None
        self.f3 = None
        self.wait_cond = None

    # stream input region

    def region_count(self):
        unit = self.agu[0]
        length = unit.region_length(3)
        base = unit.base[3]
        write_offset = (self.write_pointer - base) % self.span
        read_offset = (unit.pointer[3] - base) % self.span
        return (write_offset - read_offset) % length

    # decoder

    def location(self, state, step):
        address = rotate_right6(state, step % 6)
        return bank_of(address, self.bfly), entry_of(address, self.bfly)

    def metrics(self):
        values = []
        for state in range(64):
            bank, entry = self.location(state, self.step)
            values.append(self.metric_file[bank][entry])
        return values

    def branch_metrics(self, word):
        cfg = self.bmu_cfg
        if cfg >> 20 & 1:
            return [((word >> (8 * k)) & 0xFF) << 4 for k in range(4)]
        offset = signed(cfg, 16)
        shift = (cfg >> 16) & 0xF
        quantized = []
        for half in (word & 0xFFFF, word >> 16):
            q = (signed(half, 16) + offset) >> shift
            quantized.append(max(-1024, min(1023, q)))
        cost = lambda q, bit: 1024 + q if bit else 1023 - q
        return [cost(quantized[0], label >> 1) + cost(quantized[1], label & 1) for label in range(4)]

    def vinit(self):
        for state in range(64):
            bank, entry = self.location(state, 0)
            self.metric_file[bank][entry] = 0 if state == 0 else self.vinit_value
        self.step = 0
        self.cycle_in_step = 0
        self.decisions = 0
        self.cur_bm = list(self.next_bm)
        self.stored = 0
        self.ring_index = 0
        self.windows_done = 0
        self.dst_seen = False
        self.fend = False
        if self.tb_state != "idle" or self.flush_pending:
            self.error("VINIT while the traceback unit is busy")

    def acs_cycle(self):
        bfly = self.bfly
        gen0 = self.gen & 0x7F
        gen1 = (self.gen >> 8) & 0x7F
        bm = self.cur_bm
        c = self.cycle_in_step
        reads = []
        for i in range(bfly):
            j = c * bfly + i
            reads.append(self.location(j, self.step))
            reads.append(self.location(j + 32, self.step))
        if len(set(bank for bank, _ in reads)) != 2 * bfly:
            self.error("metric bank conflict at step %d cycle %d" % (self.step, c))
        results = []
        for i in range(bfly):
            j = c * bfly + i
            (bank_a, entry_a), (bank_b, entry_b) = reads[2 * i], reads[2 * i + 1]
            m_a = self.metric_file[bank_a][entry_a]
            m_b = self.metric_file[bank_b][entry_b]
            label = branch_label(j, gen0, gen1)
            delta = bm[label] - bm[3 - label]
            diff = signed(m_a - m_b + delta, 16)
            d_even = int(diff > 0)
            m_even = (m_b + bm[3 - label]) & 0xFFFF if d_even else (m_a + bm[label]) & 0xFFFF
            diff = signed(m_a - m_b - delta, 16)
            d_odd = int(diff > 0)
            m_odd = (m_b + bm[label]) & 0xFFFF if d_odd else (m_a + bm[3 - label]) & 0xFFFF
            results.append((bank_a, entry_a, m_even, bank_b, entry_b, m_odd))
            self.decisions |= (d_even << (2 * j)) | (d_odd << (2 * j + 1))
        for bank_a, entry_a, m_even, bank_b, entry_b, m_odd in results:
            self.metric_file[bank_a][entry_a] = m_even
            self.metric_file[bank_b][entry_b] = m_odd
        if c == 32 // bfly - 1:
            self.cycle_in_step = 0
            self.step += 1
            self.dec_buf = self.decisions
            self.decisions = 0
            self.cur_bm = list(self.next_bm)
        else:
            self.cycle_in_step = c + 1

    def ring_address(self, step):
        return ((self.tb_cfg & self.word_mask) + step % self.ring) & self.word_mask

    # one clock cycle

    def conditions(self):
        flags = self.flag_seq
        return {0: True, 1: flags[0][0], 2: flags[0][1], 3: flags[1][0], 4: flags[1][1],
                5: bool(self.hflag & 1), 6: self.fend, 7: self.in_avail and self.ring_room,
                8: self.tb_idle}

    def core_uses(self):
        x_banks, y_banks = set(), set()
        if self.freeze:
            return x_banks, y_banks
        for stage in (M1, S):
            word = self.pipe[stage]
            if word is None:
                continue
            for unit, banks in ((0, x_banks), (1, y_banks)):
                if (stage == M1 and word.read[unit]) or (stage == S and word.write[unit]):
                    banks.add(word.addr[unit] >> self.bank_shift)
            if stage == S and word.is_dst():
                y_banks.update((0, 1))
        return x_banks, y_banks

    def cycle(self):
        snapshot = {"stored": self.stored, "done": self.windows_done, "count": self.region_count(),
                    "level_in": len(self.in_fifo), "level_out": len(self.out_fifo),
                    "tb_state": self.tb_state, "flush": self.flush_pending}
        conditions = self.conditions()
        x_banks, y_banks = self.core_uses()
        fetch_uses_pmem = False
        register_writes = []
        halted_now = False

        if self.running and not self.freeze:
            fetch_uses_pmem, halted_now = self.core_cycle(conditions, register_writes)

        self.host_cycle(x_banks, y_banks, fetch_uses_pmem, register_writes)
        for number, value in register_writes:
            self.write_register(number, value)
        self.stream_input_cycle(x_banks, snapshot)
        self.traceback_cycle(y_banks, snapshot)
        self.stream_output_cycle(snapshot)

        if self.running:
            self.cycles = (self.cycles + 1) & 0xFFFFFFFF
        if halted_now:
            self.running = False
        if self.running and not self.fetching and self.f2 is None and self.f3 is None \
                and all(word is None for word in self.pipe):
            self.running = False

        if self.wait_cond is not None and conditions.get(self.wait_cond, False):
            self.wait_cond = None
        self.freeze_slip_host = self.slip_host
        self.freeze = self.slip_sin or self.slip_host or self.wait_cond is not None
        self.slip_sin = self.slip_sin_request
        self.slip_host = self.slip_host_request

        self.in_avail = snapshot["count"] >= 1
        self.ring_room = snapshot["stored"] - WINDOW * snapshot["done"] < self.ring - 1
        self.tb_idle = snapshot["tb_state"] == "idle" and not snapshot["flush"] \
            and not self.window_due(snapshot["stored"], snapshot["done"])

        # the bit is a register: reads see a store's set from the next cycle, and a set wins over
        # the start that cleared it in the same cycle
        if self.overrun_set:
            self.overrun = True
            self.overrun_set = False
        self.now += 1

    def window_due(self, stored, done):
        return stored >= WINDOW * done + 2 * WINDOW

    def core_cycle(self, conditions, register_writes):
        pipe = self.pipe
        halted_now = False

        # memory reads at M1
        word = pipe[M1]
        if word is not None:
            for unit in (0, 1):
                if word.read[unit]:
                    memory = self.xmem if unit == 0 else self.ymem
                    address = word.addr[unit]
                    word.data[unit] = memory[address >> self.bank_shift][address & self.word_mask]

        # stores and decoder actions at S
        word = pipe[S]
        if word is not None:
            reader = pipe[M1]
            for unit in (0, 1):
                if word.write[unit]:
                    address = word.addr[unit]
                    bank = address >> self.bank_shift
                    if reader is not None and reader.read[unit] and reader.addr[unit] >> self.bank_shift == bank:
                        self.error("store and read of %s bank %d in one cycle" % ("XY"[unit], bank))
                    memory = self.xmem if unit == 0 else self.ymem
                    memory[bank][address & self.word_mask] = (self.store[1] << 16) | self.store[0]
            if word.is_dst():
                if reader is not None and reader.read[1]:
                    self.error("decision store and Y read in one cycle")
                occupancy = self.stored - WINDOW * self.windows_done

                # A window whose last word is pushed in this cycle counts as released, as in the
                # traceback's own count, because its reads of the ring are over.
                job = self.tb_job
                finishing = self.tb_state == "push" and job["kind"] == "window" and len(job["words"]) == 1
                left = occupancy + 1 - WINDOW * int(finishing)
                if left > self.ring and not self.overrun_expected:
                    self.error("decision store into a full ring at step %d" % self.stored)

                # the traceback counts the occupancy in eight bits (nine when deep), and VINIT empties
                # the ring
                vinit_now = pipe[E1] is not None and pipe[E1].dec == 0x8
                if self.ring < left & self.word_mask and not vinit_now:
                    self.overrun_set = True
                self.ring_peak = max(self.ring_peak, occupancy + 1)
                ring = self.ring_address(self.ring_index)
                self.ymem[0][ring] = self.dec_buf & 0xFFFFFFFF
                self.ymem[1][ring] = self.dec_buf >> 32
                self.ring_index = (self.ring_index + 1) % self.ring
                # the full count S, of which STEPS shows the low 16 bits
                self.stored += 1
                if not self.dst_seen:
                    self.dst_first = self.cycles
                    self.dst_seen = True
                self.dst_last = self.cycles
            if word.dec == 0x9:
                self.flush_pending = True
            if word.seq_op == 7:
                halted_now = True

        # round and saturate at W
        word = pipe[W]
        if word is not None:
            for unit in (0, 1):
                select = word.dp[unit] >> 8
                if select in (1, 2):
                    self.store[unit] = round_saturate(self.acc[unit][select - 1])

        # accumulate at E2
        word = pipe[E2]
        if word is not None:
            for unit in (0, 1):
                self.execute_e2(unit, word)
                a0 = self.acc[unit][0]
                self.flag_seq[unit] = self.flag_e2[unit]
                self.flag_e2[unit] = (a0 == 0, a0 < 0)
        else:
            self.flag_seq = list(self.flag_e2)

        # multiply, add-compare-select and branch metrics at E1
        word = pipe[E1]
        if word is not None:
            for unit in (0, 1):
                field = word.dp[unit]
                x_word = self.copy_x[unit]
                y_word = self.copy_y[unit]
                x_half = (x_word >> 16) if (unit == 0) == bool(field >> 5 & 1) else x_word & 0xFFFF
                y_half = (y_word >> 16) if (unit == 0) == bool(field >> 6 & 1) else y_word & 0xFFFF
                word.operand_x[unit] = signed(x_half, 16)
                word.product[unit] = (signed(x_half, 16) * signed(y_half, 16)) << 1
            if word.dec == 0x8:
                self.vinit()
            elif word.dec & 0x8 == 0:
                if word.dec & 1:
                    self.acs_cycle()
                if word.dec & 2:
                    self.next_bm = self.branch_metrics(self.copy_x[2])

        # transport at T
        word = pipe[T]
        if word is not None:
            if word.read[0]:
                for index in range(4):
                    self.copy_x[index] = word.data[0]
            if word.read[1]:
                for index in range(4):
                    self.copy_y[index] = word.data[1]
            source = word.mov >> 6
            if source in (1, 2):
                data = (self.copy_x[3] if source == 1 else self.copy_y[3]) & 0xFFFF
                number = word.mov & 0x3F
                if number in (0x01, 0x03) or 0x08 <= number <= 0x2F:
                    register_writes.append((number, data))

        # address generation at D
        word = pipe[D]
        if word is not None:
            if word.is_dst() and word.agu[1] >> 6:
                self.error("AGU Y used in a decision store word")
            for unit in (0, 1):
                field = word.agu[unit]
                operation = field >> 6
                if operation == 0:
                    continue
                p = (field >> 4) & 3
                agu = self.agu[unit]
                word.addr[unit] = agu.pointer[p]
                word.read[unit] = operation == 1
                word.write[unit] = operation == 2
                if unit == 0 and p == 3 and operation == 1:
                    if self.region_count() == 0:
                        self.error("read of an empty input region")
                    if self.fend_recorded and agu.pointer[3] == self.fend_addr:
                        self.fend = True
                        self.fend_recorded = False
                agu.pointer[p] = agu.update(p, (field >> 2) & 3, self.error)

        fetch_uses_pmem = self.fetch_cycle(conditions)

        self.pipe = [self.f3_out] + pipe[:-1]
        return fetch_uses_pmem, halted_now

    def execute_e2(self, unit, word):
        field = word.dp[unit]
        op = field & 0xF
        select = (field >> 4) & 1
        acc = self.acc[unit]
        value = acc[select]
        x = word.operand_x[unit] << 16
        product = word.product[unit]
        if op == 1:
            value = 0
        elif op == 2:
            value = product
        elif op == 3:
            value = value + product
        elif op == 4:
            value = value - product
        elif op == 5:
            value = x
        elif op == 6:
            value = value + x
        elif op == 7:
            value = value - x
        elif op == 8:
            value = value >> 1
        elif op == 9:
            value = value << 1
        elif op == 10:
            value = -value
        elif op == 11:
            value = abs(value)
        elif op == 12:
            value = value + acc[1 - select]
        elif op == 13:
            value = acc[1 - select]
        acc[select] = wrap40(value)

    def fetch_cycle(self, conditions):
        word = self.f3
        redirect = None
        self.f3_out = None
        if word is not None:
            self.f3_out = word
            self.f3_address = word.address
            op = word.seq_op
            condition = conditions.get(word.seq_cond, False)
            if op == 1 or (op == 2 and condition) or (op == 3 and not condition):
                redirect = word.seq_target
            elif op in (4, 5):
                count = word.seq_cond if op == 4 else self.counts[word.seq_cond & 3]
                if count == 0:
                    redirect = (word.seq_target + 1) & 0xFF
                else:
                    if len(self.loop_stack) >= 4:
                        self.error("loop stack overflow")
                        self.loop_stack.pop(0)
                    self.loop_stack.append([(word.address + 1) & 0xFF, word.seq_target, count])
            elif op == 6 and not condition:
                self.wait_cond = word.seq_cond
            elif op == 7:
                self.fetching = False
                self.f2 = None

        if not self.fetching:
            self.f3 = None
            self.f2 = None
            return False
        if redirect is not None:
            self.f2 = None
            address = redirect
        elif self.f1_next is not None:
            address = self.f1_next
        else:
            address = (self.f2_address + 1) & 0xFF
            if self.f2 is not None and self.loop_stack and self.f2.address == self.loop_stack[-1][1]:
                top = self.loop_stack[-1]
                if top[2] > 1:
                    top[2] -= 1
                    address = top[0]
                else:
                    self.loop_stack.pop()
        self.f1_next = None

        index = address & 15
        uses_pmem = False
        if self.loop_valid[index] and self.loop_tag[index] == address >> 4:
            raw = self.loop_word[index]
        else:
            raw = self.pmem[address]
            uses_pmem = True
            self.fill_new = (index, address >> 4, raw)
        self.f3 = self.f2
        self.f2 = Word(raw, address)
        self.f2_address = address
        return uses_pmem

    def host_cycle(self, x_banks, y_banks, fetch_uses_pmem, register_writes):
        self.slip_host_request = False
        fill = self.fill_old
        self.fill_old = self.fill_new
        self.fill_new = None
        cleared = False
        while self.host_queue and self.host_queue[0][0] <= self.now:
            _, op, address, data = self.host_queue[0]
            address &= 0x7FF
            if address >= 0x600:
                self.host_queue.pop(0)
                carried = self.host_take(op == "w", address, data)
                if op == "w" and address < 0x640:
                    register_writes.insert(0, (address & 0x3F, data))
                elif op != "w":
                    self.host_reads.append((self.now, address, self.core_read(carried)))
                self.host_wait = 0
                continue
            if address < 0x400:
                unit = 0 if address < 0x200 else 1
                bank = (address >> 8) & 1
                busy = bank in (x_banks if unit == 0 else y_banks)
                if unit == 0 and bank == self.agu[0].pointer[3] >> self.bank_shift and self.sw_req:
                    busy = True
                if unit == 1 and self.tb_state == "read":
                    busy = True
            else:
                busy = fetch_uses_pmem
            if self.freeze and self.freeze_slip_host:
                busy = False
            if busy:
                self.host_wait += 1
                if self.host_wait >= 16 and not self.slip_host:
                    self.slip_host_request = True
                    self.host_wait = 0
                break
            self.host_queue.pop(0)
            self.host_wait = 0
            if op == "w":
                self.host_write(address, data)
                if address >= 0x400 and address & 1:
                    cleared = True
            else:
                self.host_reads.append((self.now, address, self.host_read(address)))
            break
        if fill is not None and not cleared:
            index, tag, raw = fill
            self.loop_valid[index] = True
            self.loop_tag[index] = tag
            self.loop_word[index] = raw

    def stream_input_cycle(self, x_banks, snapshot):
        self.slip_sin_request = False
        unit = self.agu[0]
        length = unit.region_length(3)
        bank = unit.pointer[3] >> self.bank_shift
        count = snapshot["count"]
        written = False
        if self.sw_req:
            if bank not in x_banks or self.freeze:
                data, last = self.in_fifo.pop(0)
                word = self.write_pointer & self.word_mask
                self.xmem[bank][word] = data
                if last:
                    self.fend_addr = (bank << self.bank_shift) | word
                    self.fend_recorded = True
                offset = ((self.write_pointer - unit.base[3]) % self.span + 1) % length
                self.write_pointer = (unit.base[3] + offset) % self.span
                written = True
            elif snapshot["level_in"] > 6 and count < length - 1 and not self.slip_sin:
                self.slip_sin_request = True
        pushed = False
        if self.beats_next < len(self.beats) and snapshot["level_in"] < 8 \
                and self.now >= self.beat_time(self.beats_next):
            self.in_fifo.append(self.beats[self.beats_next])
            self.beats_accepted.append(self.now)
            self.beats_next += 1
            pushed = True
        nonempty = pushed or snapshot["level_in"] > 1 or (snapshot["level_in"] == 1 and not written)
        room = count + 1 < length - 1 if written else count < length - 1
        self.sw_req = nonempty and room

    def beat_time(self, index):
        if self.beat_rate:
            return self.beat_start + index * self.beat_rate
        return self.beat_start

    def traceback_cycle(self, y_banks, snapshot):
        job = self.tb_job
        if self.tb_state == "idle":
            room = 8 - snapshot["level_out"]
            stored, done = snapshot["stored"], snapshot["done"]
            if self.window_due(stored, done):
                if room >= 2:
                    first = WINDOW * done
                    self.tb_job = {"kind": "window", "next": first + 2 * WINDOW - 1, "low": first,
                                   "keep": first + WINDOW, "state": 0, "bits": 0, "inflight": [],
                                   "nbits": WINDOW, "words": []}
                    self.tb_state = "read"
            elif snapshot["flush"]:
                count = stored - WINDOW * done
                nwords = max(1, (count + 31) // 32)
                if room >= nwords:
                    self.flush_pending = False
                    self.tb_job = {"kind": "flush", "next": stored - 1, "low": WINDOW * done,
                                   "keep": stored, "state": (self.tb_cfg >> self.bank_shift) & 63, "bits": 0,
                                   "inflight": [], "nbits": count, "words": []}
                    self.tb_state = "read" if count else "push"
                    if not count:
                        self.tb_job["words"] = [(0, True)]
            return
        if self.tb_state == "read":
            if job["inflight"] and job["inflight"][0][0] == self.now:
                _, step, decisions = job["inflight"].pop(0)
                state = job["state"]
                if step < job["keep"]:
                    job["bits"] |= (state & 1) << (step - job["low"])
                job["state"] = (state >> 1) | (((decisions >> state) & 1) << 5)
            if job["next"] >= job["low"] and not y_banks:
                step = job["next"]
                address = self.ring_address(step)
                job["inflight"].append((self.now + TB_LATENCY, step,
                                        self.ymem[0][address] | (self.ymem[1][address] << 32)))
                job["next"] -= 1
            if not job["inflight"] and job["next"] < job["low"]:
                nwords = 2 if job["kind"] == "window" else max(1, (job["nbits"] + 31) // 32)
                bits = job["bits"]
                job["words"] = [((bits >> (32 * k)) & 0xFFFFFFFF,
                                 job["kind"] == "flush" and k == nwords - 1) for k in range(nwords)]
                self.tb_state = "push"
            return
        if self.tb_state == "push":
            data, last = job["words"].pop(0)
            self.out_fifo.append((data, last))
            if not job["words"]:
                if job["kind"] == "window":
                    self.windows_done += 1
                self.tb_state = "idle"
                self.tb_job = None

    def stream_output_cycle(self, snapshot):
        ready = True
        if self.out_ready is not None:
            ready = bool(self.out_ready(self.now))
        if snapshot["level_out"] and ready:
            data, last = self.out_fifo.pop(0)
            self.output.append((data, last, self.now))
            self.words_sent += 1

    # scenario run

    def run(self, beats=(), beat_rate=0, beat_start=0, host_ops=(), max_cycles=1000000, drain=4000):
        self.beats = list(beats)
        self.beat_rate = beat_rate
        self.beat_start = beat_start
        self.beats_next = 0
        self.beats_accepted = []
        self.output = []
        self.host_queue = sorted(((cycle, op, address, data) for cycle, op, address, data in host_ops),
                                 key=lambda item: item[0])
        self.slip_sin_request = False
        self.slip_host_request = False
        self.freeze_slip_host = False
        self.f2_address = self.start_pc
        self.now = 0
        self.write_register(0x00, 1)
        halt_cycle = None
        idle_cycles = 0
        while self.now < max_cycles:
            self.cycle()
            if not self.running:
                if halt_cycle is None:
                    halt_cycle = self.now
                busy = (self.tb_state != "idle" or self.flush_pending or self.out_fifo
                        or self.window_due(self.stored, self.windows_done) and len(self.out_fifo) < 7
                        or self.host_queue or (self.in_fifo and self.region_count()
                                               < self.agu[0].region_length(3) - 1))
                idle_cycles = 0 if busy else idle_cycles + 1
                if idle_cycles > 2 or self.now - halt_cycle > drain:
                    break
        else:
            self.error("no HALT within %d cycles" % max_cycles)
        return self.result()

    def result(self):
        registers = {}
        for name, number in sorted(asm.register_table(self.depth).items(), key=lambda item: item[1]):
            registers[name] = self.read_register(number)
        steps = self.stored
        step_cycles = None
        if steps > 1:
            step_cycles = (self.dst_last - self.dst_first) / (steps - 1)
        return {"cycles": self.cycles, "steps": steps, "dst_first": self.dst_first,
                "dst_last": self.dst_last, "step_cycles": step_cycles, "ring_peak": self.ring_peak,
                "registers": registers,
                "output": [(data, last) for data, last, _ in self.output],
                "output_cycles": [cycle for _, _, cycle in self.output],
                "beats_accepted": len(self.beats_accepted), "host_reads": self.host_reads,
                "errors": list(self.errors), "end": self.now}


def read_beats(path):
    beats = []
    for value in asm.read_hex_file(path):
        beats.append((value & 0xFFFFFFFF, bool(value >> 32 & 1)))
    return beats


def write_results(directory, machine, result):
    os.makedirs(directory, exist_ok=True)
    for name, memory in (("xmem0", machine.xmem[0]), ("xmem1", machine.xmem[1]),
                         ("ymem0", machine.ymem[0]), ("ymem1", machine.ymem[1])):
        asm.write_memory_image(os.path.join(directory, name + ".hex"), memory, machine.depth)
    with open(os.path.join(directory, "pmem.hex"), "w") as handle:
        for word in machine.pmem:
            handle.write("%016x\n" % word)
    with open(os.path.join(directory, "output.hex"), "w") as handle:
        for data, last in result["output"]:
            handle.write("%09x\n" % (data | int(last) << 32))
    with open(os.path.join(directory, "registers.txt"), "w") as handle:
        for name, value in result["registers"].items():
            handle.write("%-10s %08x\n" % (name, value))
    with open(os.path.join(directory, "summary.json"), "w") as handle:
        summary = {key: result[key] for key in ("cycles", "steps", "dst_first", "dst_last",
                                                "step_cycles", "ring_peak", "beats_accepted", "end",
                                                "errors")}
        summary["output_words"] = len(result["output"])
        json.dump(summary, handle, indent=1)
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser(description="run a program on the reference model")
    parser.add_argument("--bfly", type=int, default=4)
    parser.add_argument("--depth", type=int, choices=asm.DEPTHS, default=256, help="words in each X and Y bank")
    parser.add_argument("--program", required=True, help=".asm source or .hex words")
    parser.add_argument("--image", action="append", default=[], help="BANK=FILE, 8 hex digits a line")
    parser.add_argument("--writes", action="append", default=[], help="host write list, AAADDDDDDDD a line")
    parser.add_argument("--reg", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--beats", help="input beats, bit 32 = tlast")
    parser.add_argument("--rate", type=int, default=0, help="cycles between beats, 0 = as fast as taken")
    parser.add_argument("--ready-period", type=int, default=0, help="m_axis_tready high one cycle in N")
    parser.add_argument("--max-cycles", type=int, default=2000000)
    parser.add_argument("--out", help="directory for memories, registers and output words")
    args = parser.parse_args()

    out_ready = None
    if args.ready_period > 1:
        out_ready = lambda cycle: cycle % args.ready_period == 0
    machine = Machine(args.bfly, out_ready, depth=args.depth)
    for item in args.image:
        bank, path = item.split("=", 1)
        for address, data in asm.memory_writes(bank, asm.read_hex_file(path), args.depth):
            machine.host_write(address, data)
    if args.program.endswith(".asm"):
        with open(args.program) as handle:
            program, _ = asm.assemble(handle.read(), args.program)
        machine.load_program(asm.program_words(program))
    else:
        machine.load_program(asm.read_hex_file(args.program))
    for path in args.writes:
        for value in asm.read_hex_file(path):
            machine.host_write(value >> 32, value & 0xFFFFFFFF)
    for item in args.reg:
        name, value = item.split("=", 1)
        machine.write_register(asm.register_number(name, args.depth), int(value, 0))
    beats = read_beats(args.beats) if args.beats else []

    result = machine.run(beats, beat_rate=args.rate, max_cycles=args.max_cycles)
    if args.out:
        write_results(args.out, machine, result)
    print("cycles %d steps %d dst_first %d dst_last %d step_cycles %s ring_peak %d output_words %d"
          % (result["cycles"], result["steps"], result["dst_first"], result["dst_last"],
             result["step_cycles"], result["ring_peak"], len(result["output"])))
    for cycle, message in result["errors"]:
        print("error: cycle %d: %s" % (cycle, message))
    return 1 if result["errors"] else 0


if __name__ == "__main__":
    sys.exit(main())
