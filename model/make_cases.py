#!/usr/bin/env python3
# Huasco tile bench cases

"""Usage: python3 model/make_cases.py [output folder, default tests/cases]

Each run's script is a file of 192-bit records that the testbench reads with
$readmemh and carries out in order. Expected values come from huasco_model.py.
"""

import os
import random
import sys

sys.dont_write_bytecode = True

import huasco_model as hm  # noqa: E402
from huasco_model import (alu, alui, branch, copy, halt, jump, load, mvm, nop, receive, send,  # noqa: E402
                          store, vec)

# Script operations, bits 191:184 of a record
OP_INFO = 0x01
OP_FLIT = 0x02
OP_EXPECT = 0x03
OP_MASK = 0x04
OP_WAIT_DONE = 0x05
OP_WAIT = 0x06
OP_RESET = 0x07
OP_ARRAY = 0x08
OP_EXPECT_X = 0x09
OP_WAIT_EVENT = 0x0A
OP_PARTNER = 0x0B
OP_CHECK_CREDITS = 0x0C
OP_CHECK_PACKETS = 0x0D
OP_FIGURE = 0x0E
OP_DROP_OPTIONAL = 0x0F
OP_HEADER = 0x10
OP_END = 0x11
OP_MARK = 0x12
OP_SHIFT = 0x13
OP_SPAN = 0x14

# Events for OP_WAIT_EVENT, counted from the last OP_MARK
EVENT_DAC_FIRST = 0
EVENT_PACKETS_OUT = 1
EVENT_DATA_FLITS_IN = 2
EVENT_CONFIG_FLITS_IN = 3
EVENT_REPLIES_OUT = 4
EVENT_ADC_BEATS = 5

# Array behaviours for OP_ARRAY
ARRAY_DROP = 1
ARRAY_FIRST = 2
ARRAY_ADD = 3
ARRAY_LATE = 4
ARRAY_STRAY = 5
ARRAY_STRAY_FIRST = 6
ARRAY_AFTER_RESET = 7

RESET_CORE = 0
RESET_ARRAY = (1, 2)

GENERATOR = "model/make_cases.py"
SEED = 20240611

FULL = hm.FULL_MASK


def random_weights(rng):
    return [[rng.randint(-128, 127) for _ in range(64)] for _ in range(128)]


def words_of_bytes(values):
    return [sum((values[8 * w + k] & 255) << (8 * k) for k in range(8)) for w in range(len(values) // 8)]


def halfwords(values):
    return [sum((values[4 * w + k] & 0xFFFF) << (16 * k) for k in range(4)) for w in range(len(values) // 4)]


class Case:
    """One run: the script, and the model that predicts what the tile does."""

    def __init__(self, name, weights, seed, watchdog=400000, shift=False):
        self.name = name
        self.rng = random.Random(seed)
        self.tile = hm.Tile(weights)
        self.records = []
        self.pending = []
        self.outputs_seen = 0
        self.dac_seen = [0, 0]
        self.record(OP_HEADER, a=int(shift), b=watchdog, d=int.from_bytes(name.encode().rjust(16, b"\0"), "big"))
        self.link_rng = random.Random(seed + 1000)
        self.mvm_count = [0, 0]

    # Records

    def record(self, op, a=0, b=0, d=0):
        self.records.append((op, a & 0xFFFFFF, b & 0xFFFFFFFF, d & FULL))

    def info(self, text):
        chunks = [text[i:i + 16] for i in range(0, len(text), 16)] or [""]
        for index, chunk in enumerate(chunks):
            more = int(index < len(chunks) - 1)
            self.record(OP_INFO, a=more, d=int.from_bytes(chunk.encode().rjust(16, b"\0"), "big"))

    def wait(self, cycles):
        self.record(OP_WAIT, b=cycles)

    def mark(self):
        self.record(OP_MARK)

    def wait_event(self, kind, count, core=0):
        self.record(OP_WAIT_EVENT, a=kind | (core << 4), b=count)

    def partner(self, setting, value):
        self.record(OP_PARTNER, a=setting, b=value)

    def check_credits(self, cls, low, high=None):
        high = low if high is None else high
        self.record(OP_CHECK_CREDITS, a=cls, b=low, d=high & 0xFFFFFFFF)

    def check_packets(self, count):
        self.record(OP_CHECK_PACKETS, b=count)

    def array(self, core, mode, param=0, model_mode=None):
        self.record(OP_ARRAY, a=core | (mode << 8), b=param)
        if model_mode is not None:
            self.tile.array_modes[core].append(model_mode)

    def drop_optional(self):
        self.record(OP_DROP_OPTIONAL)

    def figure(self, core, first, last, show=True, limit=None):
        a = core | (int(show) << 8) | (int(limit is not None) << 9)
        self.record(OP_FIGURE, a=a, b=first | (last << 16), d=limit or 0)

    def span(self, core, starts, low, high, less=(0, 0)):
        """Require (start j - start i) - (start l - start k) of the MVM starts since the mark."""
        first, last = starts
        b = first | (last << 8) | (less[0] << 16) | (less[1] << 24)
        self.record(OP_SPAN, a=core, b=b, d=(low & 0xFFFFFFFF) | ((high & 0xFFFFFFFF) << 32))

    def shift_chains(self, cycles, capture=0, slow=False):
        """Shift, then reset every domain; slow runs every clock at 10 ns while shifting."""
        assert not self.pending
        self.record(OP_SHIFT, a=capture | (int(slow) << 16), b=cycles)

    # Link input, held until go() so that expectations come first

    def flit(self, cls, head, value, nocredit=False):
        self.pending.append((OP_FLIT, cls | (int(head) << 1) | (int(nocredit) << 2), 0, value))
        self.tile.deliver(cls, head, value, nocredit)

    def packet(self, cls, flits, nocredit=False):
        for index, value in enumerate(flits):
            self.flit(cls, index == 0, value, nocredit)

    def destination(self):
        # The tile does not check the destination of what it receives
        return self.link_rng.getrandbits(7)

    def data_packet(self, fifo, words, source=0x7E, address=None, length=None, nocredit=False):
        length = len(words) if length is None else length
        address = self.link_rng.getrandbits(10) if address is None else address
        flits = [hm.header(hm.KIND_DATA, self.destination(), source, fifo, length, address)]
        flits += [value for value, _ in hm.data_payload(words)]
        self.packet(hm.CLASS_DATA, flits, nocredit)

    def load_program(self, core, program, address=0):
        position = 0
        while position < len(program):
            chunk = program[position:position + 255]
            head = hm.header(hm.KIND_INSTR_LOAD, self.destination(), 0x7E, core, len(chunk), (address + position) & 255)
            self.packet(hm.CLASS_CONFIG, [head] + chunk)
            position += len(chunk)

    def start(self, core, pc=0):
        self.packet(hm.CLASS_CONFIG, [hm.header(hm.KIND_START, self.destination(), 0x7E, core, 0, pc & 255)])

    def halt_core(self, core):
        self.packet(hm.CLASS_CONFIG, [hm.header(hm.KIND_HALT, self.destination(), 0x7E, core)])

    def set_tile_id(self, value):
        self.packet(hm.CLASS_CONFIG, [hm.header(hm.KIND_TILE_ID, self.destination(), 0x7E, tile_id=value)])

    def status_request(self, source, overrides=None):
        self.tile.status_overrides = overrides
        self.packet(hm.CLASS_CONFIG, [hm.header(hm.KIND_STATUS_REQ, self.destination(), source)])
        self.tile.status_overrides = None

    def flush(self, fifo):
        self.packet(hm.CLASS_CONFIG, [hm.header(hm.KIND_FLUSH, self.destination(), 0x7E, fifo)])

    # Phases

    def go(self, optional=False, unordered=False, any_x=False, mask_address=False):
        """Run the model, write what it expects, then release the held flits."""
        self.tile.run()
        for packet in self.tile.outputs[self.outputs_seen:]:
            last = len(packet.flits) - 1
            for index, (value, mask) in enumerate(packet.flits):
                if index == 0 and mask_address:
                    mask &= ~(1023 << 88)
                if mask != FULL:
                    self.record(OP_MASK, d=mask)
                flags = int(index == 0) | (int(optional) << 1) | (int(unordered) << 2) | (int(index == last) << 3)
                flags |= packet.cls << 4
                self.record(OP_EXPECT, a=flags, d=value)
        self.outputs_seen = len(self.tile.outputs)
        for core in range(2):
            for x in self.tile.dac[core][self.dac_seen[core]:]:
                unknown = any(value is None for value in x)
                for chunk in range(8):
                    part = x[16 * chunk:16 * chunk + 16]
                    value = 0 if unknown else sum((v & 255) << (8 * i) for i, v in enumerate(part))
                    a = core | (chunk << 1) | (int(optional) << 4) | (int(unknown or any_x) << 5)
                    self.record(OP_EXPECT_X, a=a, d=value)
            self.dac_seen[core] = len(self.tile.dac[core])
        self.records.extend(self.pending)
        self.pending = []

    def settle(self, timeout=20000, pause=200, optional=False, unordered=False, credits=True):
        self.go(optional, unordered)
        self.record(OP_WAIT_DONE, b=timeout)
        if pause:
            self.wait(pause)
        if credits:
            self.check_link_credits()

    def check_link_credits(self):
        if self.tile.occupancy_known():
            self.check_credits(hm.CLASS_DATA, self.tile.link_credits)
        self.check_credits(hm.CLASS_CONFIG, hm.CONFIG_CREDITS)

    def status(self, source=0x41, overrides=None):
        self.status_request(source, overrides)
        self.settle()

    def core_reset(self, cycles=6):
        assert not self.pending
        self.record(OP_RESET, a=RESET_CORE, b=cycles)
        self.tile.core_reset()

    def array_reset(self, core, cycles=6, idle=False):
        assert not self.pending
        self.record(OP_RESET, a=RESET_ARRAY[core], b=cycles)
        if idle:
            # Stop a core that is not in an MVM, as the reset does
            target = self.tile.cores[core]
            assert target.operation is None
            target.running = False
            target.spinning = False
            target.error = hm.ERR_ARRAY_RESET

    def end(self):
        assert not self.pending
        self.record(OP_END)

    def write(self, folder):
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// Generated by %s from the reference model; do not edit.\n" % GENERATOR)
            handle.write("// Testbench script for +test=%s: op[191:184] a[183:160] b[159:128] data[127:0]\n"
                         % self.name)
            for op, a, b, d in self.records:
                handle.write("%02x%06x%08x%032x\n" % (op, a, b, d))
        return path


# Common pieces

def put_words(case, core, fifo, address, words, sync=0, count=0):
    """Program fragment and packets that place words in shared memory through receives."""
    program = []
    for offset in range(0, len(words), 8):
        chunk = words[offset:offset + 8]
        case.data_packet(fifo, chunk)
        program.append(receive(address + offset, fifo, sync=sync, count=count))
    return program


# Instruction bits that each opcode reads, below the opcode field
FIELD_RD = 7 << 56
FIELD_RS1 = 7 << 53
FIELD_RS2 = 7 << 50
FIELD_FUNCT = 15 << 46
FIELD_RF = 63 << 40
FIELD_SYNC = 1 << 39
FIELD_LEN = 63 << 33
FIELD_COUNT = 127 << 26
FIELD_FIFO = 15 << 22
FIELD_IMM = 0xFFFF
USED_FIELDS = {
    hm.OP_NOP: 0,
    hm.OP_MVM: 0,
    hm.OP_VEC: FIELD_RF | FIELD_SYNC | FIELD_LEN | (63 << 26) | (63 << 20) | (3 << 18) | (31 << 13),
    hm.OP_ALU: FIELD_RD | FIELD_RS1 | FIELD_RS2 | FIELD_FUNCT,
    hm.OP_ALUI: FIELD_RD | FIELD_RS1 | FIELD_FUNCT | FIELD_IMM,
    hm.OP_LOAD: FIELD_RS1 | FIELD_RF | FIELD_SYNC | FIELD_LEN | FIELD_IMM,
    hm.OP_STORE: FIELD_RS1 | FIELD_RF | FIELD_SYNC | FIELD_LEN | FIELD_COUNT | FIELD_IMM,
    hm.OP_COPY: FIELD_RF,
    hm.OP_SEND: FIELD_RS1 | FIELD_SYNC | FIELD_LEN | FIELD_COUNT | FIELD_FIFO | FIELD_IMM,
    hm.OP_RECEIVE: FIELD_RS1 | FIELD_SYNC | FIELD_COUNT | FIELD_FIFO | FIELD_IMM,
    hm.OP_BRANCH: FIELD_RS1 | FIELD_RS2 | FIELD_FUNCT | 0xFF,
    hm.OP_JUMP: 0xFF,
    hm.OP_HALT: 0,
}


def junk(rng, word):
    """Set random bits in the fields that the instruction does not use."""
    unused = ((1 << 59) - 1) & ~USED_FIELDS[word >> 59]
    return word | (rng.getrandbits(59) & unused)


def random_words(rng, count):
    return [rng.getrandbits(64) for _ in range(count)]


def scale_bias_words(rng, scale_range=8, bias_range=128):
    scales = [rng.randint(-scale_range, scale_range) for _ in range(64)]
    biases = [rng.randint(-bias_range, bias_range) for _ in range(64)]
    return halfwords(scales), halfwords(biases)


def random_x_words(rng):
    return words_of_bytes([rng.randint(-128, 127) for _ in range(128)])


def start_case(name, weights, seed, tile_id, watchdog=400000, shift=False):
    case = Case(name, weights, seed, watchdog, shift)
    case.info("tile id, credits")
    case.set_tile_id(tile_id)
    case.settle()
    return case


def mvm_program(case, core, fifo, base, out_tile, out_fifo, act, shift, iterations):
    """Receive scale, bias and inputs, then run copy, mvm, vec, store, send for each input."""
    rng = case.rng
    scale, bias = scale_bias_words(rng)
    program = put_words(case, core, fifo, base, scale + bias)
    program.append(load(32, base, 32))
    for _ in range(iterations):
        program += put_words(case, core, fifo, base + 32, random_x_words(rng), sync=1, count=1)
        program += [load(0, base + 32, 16, sync=1), copy(0), mvm(),
                    vec(16, 32, 48, act, shift), store(16, base + 48, 8, sync=1, count=1),
                    send(base + 48, 8, out_tile, out_fifo, sync=1)]
    program.append(halt())
    return program


# Runs

# Loop of the workload, shared with the review run

def loop_programs(case, mvms):
    """Software-pipelined loop for both cores; returns the input streams to send."""
    streams = []
    for core in range(2):
        rng = case.rng
        x_base = 0x000 + 0x100 * core
        y_base = 0x040 + 0x100 * core
        sb_base = 0x080 + 0x100 * core
        x_fifo = core
        sb_fifo = 4 + core
        out_tile = 0x30 + core
        out_fifo = 8 + core
        act = hm.ACT_SIGMOID if core == 0 else hm.ACT_TANH
        shift = 7
        scale, bias = scale_bias_words(rng)
        vectors = [random_x_words(rng) for _ in range(mvms + 2)]
        streams.append((sb_fifo, sb_base, scale + bias, x_fifo, x_base, vectors))

        def fetch_x():
            return [receive(x_base, x_fifo, sync=1, count=1),
                    receive(x_base + 8, x_fifo, sync=1, count=1),
                    load(0, x_base, 16, sync=1)]

        def body(y_now, y_last, with_store=True):
            part = [vec(y_now, 32, 48, act, shift), mvm()]
            if with_store:
                part += [store(y_last, y_base, 8, sync=1, count=1),
                         send(y_base, 8, out_tile, out_fifo, sync=1)]
            return part + [copy(0)] + fetch_x()

        program = [receive(sb_base + 8 * k, sb_fifo) for k in range(4)]
        program.append(load(32, sb_base, 32))
        program += fetch_x() + [copy(0)] + fetch_x() + [mvm(), copy(0)] + fetch_x()
        program += body(24, 16, with_store=False)
        program.append(alui(9, 1, 0, (mvms - 2) // 2))
        loop = len(program)
        program += body(16, 24) + body(24, 16)
        program += [alui(1, 1, 1, 1), branch(1, 1, 0, loop)]
        program += [vec(16, 32, 48, act, shift),
                    store(24, y_base, 8, sync=1, count=1), send(y_base, 8, out_tile, out_fifo, sync=1),
                    store(16, y_base, 8, sync=1, count=1), send(y_base, 8, out_tile, out_fifo, sync=1),
                    halt()]
        assert len(program) < 256
        case.load_program(core, program)
    return streams


def send_loop_inputs(case, streams, mvms):
    # Interleave both cores' inputs so that neither starves
    for sb_fifo, sb_base, words, _, _, _ in streams:
        for k in range(4):
            case.data_packet(sb_fifo, words[8 * k:8 * k + 8], address=sb_base + 8 * k)
    for index in range(mvms + 2):
        for _, _, _, x_fifo, x_base, vectors in streams:
            case.data_packet(x_fifo, vectors[index][:8], address=x_base)
            case.data_packet(x_fifo, vectors[index][8:], address=x_base + 8)


def workload(weights):
    case = start_case("workload", weights, SEED + 1, 0x21)
    mvms = 40
    streams = loop_programs(case, mvms)
    case.info("programs loaded")
    case.settle()
    send_loop_inputs(case, streams, mvms)
    case.start(0)
    case.start(1)
    case.info("loop running")
    case.mark()
    case.settle(timeout=60000)
    case.figure(0, 4, mvms - 1)
    case.status()
    case.end()
    return case


def echo(fifo, region, length, out_tile, out_fifo, packets, base=0, sync=0):
    """Receive packets of one FIFO ID and send each back out."""
    return [alui(9, 1, 0, packets),
            receive(region, fifo, sync=sync, count=sync),
            send(region, length, out_tile, out_fifo, sync=sync),
            alui(1, 1, 1, 1), branch(1, 1, 0, base + 1), halt()]


def vec_overlaps(word):
    """Whether a pass writes a word that it reads, which Huasco tile interface, Copy, MVM and vector passes, leaves open."""
    written = {((word >> 40) + k) % 64 for k in range(8)}
    read = {((word >> 26) + k) % 64 for k in range(16)} | {((word >> 20) + k) % 64 for k in range(16)}
    if (word >> 39) & 1:
        read |= {((word >> 33) + k) % 64 for k in range(8)}
    return bool(written & {value & 63 for value in read})


def run_programs(case, programs, text, fill_unused=False, **settle):
    """Load, start and wait; a program that ends in halt first sends a marker, so the wait covers it."""
    case.info(text)
    for core, program in programs.items():
        if program[-1] == halt():
            program = program[:-1] + [send(0x3FF, 1, 0x7D, core), halt()]
        if fill_unused:
            program = [junk(case.rng, word) for word in program]
        assert len(program) <= 256, (text, len(program))
        case.load_program(core, program)
    for core in programs:
        case.start(core)
    case.settle(**settle)


def isa(weights):
    case = start_case("isa", weights, SEED + 2, 0x22)
    rng = case.rng
    probe_tile = 0x12

    def probe(register, fifo):
        # The header address carries bits 9:0 of the register, a second send bits 15:6
        return [send(0, 1, probe_tile, fifo, rs1=register), alui(6, 7, register, 6),
                send(0, 1, probe_tile, fifo, rs1=7)]

    # Scalar ALU, register form on core 0 and immediate form on core 1
    program0 = []
    for a, b in [(0x8F3C, 0x1234), (0x1234, 0x8F3C), (0xFFFF, 0x0002)]:
        program0 += [alui(9, 1, 0, a), alui(9, 2, 0, b)]
        for funct in range(16):
            program0.append(alu(funct, 3, 1, 2))
            program0 += probe(3, 1)
    program0.append(halt())
    program1 = []
    for a, b in [(0x8000, 0x001F), (0x7FFF, 0xFFF3)]:
        program1.append(alui(9, 1, 0, a))
        for funct in range(16):
            program1.append(alui(funct, 3, 1, b))
            program1 += probe(3, 2)
    for register in range(8):
        program1.append(alui(9, register, 0, 0x1111 * (register + 1) + 0x3F))
    for register in range(8):
        program1 += probe(register, 2)
    program1 += [alui(9, 0, 0, 0), halt()]
    run_programs(case, {0: program0, 1: program1}, "scalar alu")

    # Branch conditions and jumps with unused immediate bits set
    program = [nop() | ((1 << 59) - 1)]
    marker = 0
    for a, b in [(5, 5), (0xFFF0, 3), (3, 0xFFF0), (0x8000, 0x7FFF)]:
        program += [alui(9, 1, 0, a), alui(9, 2, 0, b)]
        for cond in range(6):
            here = len(program)
            program += [branch(cond, 1, 2, here + 3) | (0xA5 << 8),
                        send(0x100 + marker, 1, probe_tile, 3),
                        jump(here + 4) | (0x5A << 8),
                        send(0x200 + marker, 1, probe_tile, 3)]
            marker += 1
    program.append(halt())
    run_programs(case, {0: program}, "branch and jump", fill_unused=True)

    # Instruction addresses wrap from 255 to 0, for fetch and for an instruction load
    wrap = [send(0x3F0, 1, probe_tile, 3), nop(), nop(), nop(), nop(),
            send(0x3F1, 1, probe_tile, 3), send(0x3F2, 1, probe_tile, 3), halt()]
    case.info("pc wrap")
    case.load_program(1, wrap, address=250)
    case.start(1, 250)
    case.settle()

    # Illegal opcodes stop the core with error 4, and a start clears it
    case.info("illegal opcodes")
    case.load_program(1, [send(0x3E0, 1, probe_tile, 3), 0x0D << 59, send(0x3E1, 1, probe_tile, 3)], address=10)
    case.load_program(1, [(0x1F << 59) | 0x123456789], address=20)
    case.load_program(1, [send(0x3E2, 1, probe_tile, 3), halt()], address=30)
    case.start(1, 10)
    case.settle()
    case.status()
    case.start(1, 20)
    case.settle()
    case.status()
    case.start(1, 30)
    case.settle()
    case.status()

    # Loads and stores, plain and synchronized, with address wrap
    fifo = 0
    data = random_words(rng, 64)
    program = put_words(case, 0, fifo, 0x200, data)
    program += [load(0, 0x200, 64), load(60, 0x208, 8), store(60, 1020, 8), send(1020, 8, probe_tile, 4),
                alui(9, 1, 0, 1000), store(60, 30, 4, rs1=1), send(30, 4, probe_tile, 4, rs1=1),
                store(0, 0x240, 4, sync=1, count=2), load(8, 0x240, 4, sync=1),
                send(0x240, 4, probe_tile, 4, sync=1),
                store(4, 0x240, 4, sync=1, count=1), send(0x240, 4, probe_tile, 4, sync=1),
                load(12, 0x240, 4), store(12, 0x250, 4), send(0x250, 4, probe_tile, 4),
                store(8, 0x260, 4, sync=1, count=1), store(16, 0x260, 4),
                send(0x260, 4, probe_tile, 4, sync=1),
                store(20, 0x260, 4, sync=1, count=1), send(0x260, 4, probe_tile, 4, sync=1),
                load(0, 0x200, 64), store(0, 0x300, 64), send(0x300, 64, probe_tile, 4)]
    case.data_packet(5, random_words(rng, 8), address=0x380)
    case.data_packet(5, random_words(rng, 5), address=0x388)
    program += [receive(0x380, 5, sync=1, count=2), send(0x380, 8, probe_tile, 4, sync=1),
                send(0x380, 8, probe_tile, 4, sync=1), store(24, 0x380, 8, sync=1, count=1),
                send(0x380, 8, probe_tile, 4, sync=1), receive(0x388, 5), send(0x388, 5, probe_tile, 4),
                halt()]
    run_programs(case, {0: program}, "load and store", fill_unused=True)

    # Copy, mvm and vector passes: every activation, both sources, wraps
    scales = [rng.randint(-40, 40) if k % 2 else rng.randint(-32768, 32767) for k in range(64)]
    biases = [rng.randint(-32768, 32767) if k % 3 == 0 else rng.randint(-300, 300) for k in range(64)]
    program = put_words(case, 1, 6, 0x280, random_x_words(rng))
    program += put_words(case, 1, 6, 0x2A0, halfwords(scales) + halfwords(biases))
    program += put_words(case, 1, 6, 0x2C0, random_words(rng, 8))
    program += [load(0, 0x280, 16), load(32, 0x2A0, 32), copy(0), mvm()]
    for act_a, shift_a, act_b, shift_b in [(hm.ACT_NONE, 12, hm.ACT_RELU, 10), (hm.ACT_SIGMOID, 9, hm.ACT_TANH, 8),
                                           (hm.ACT_SIGMOID, 31, hm.ACT_NONE, 0), (hm.ACT_TANH, 4, hm.ACT_RELU, 20)]:
        program += [vec(16, 32, 48, act_a, shift_a), vec(24, 32, 48, act_b, shift_b),
                    store(16, 0x2D0, 16), send(0x2D0, 16, probe_tile, 5)]
    program += [load(16, 0x2C0, 8),
                vec(24, 32, 48, hm.ACT_NONE, 0, src=1, src_word=16),
                vec(8, 32, 48, hm.ACT_TANH, 2, src=1, src_word=16),
                store(24, 0x2D0, 8), store(8, 0x2D8, 8), send(0x2D0, 16, probe_tile, 5),
                vec(60, 32, 44, hm.ACT_SIGMOID, 3, src=1, src_word=16),
                vec(16, 56, 40, hm.ACT_TANH, 5, src=1, src_word=60),
                store(60, 0x2E0, 8), store(16, 0x2E8, 8), send(0x2E0, 16, probe_tile, 5),
                copy(56), mvm(), vec(16, 32, 48, hm.ACT_RELU, 7), vec(24, 36, 52, hm.ACT_NONE, 6),
                store(16, 0x2F0, 16), send(0x2F0, 16, probe_tile, 5), halt()]
    run_programs(case, {1: program}, "copy, mvm, vec", fill_unused=True)

    # Vector passes with results inside the INT8 range on every lane of both cores
    case.info("vector operands")
    programs = {}
    for core in range(2):
        base = 0x100 * core
        x = [rng.randint(-128, 127) for _ in range(128)]
        sources = random_words(rng, 8)
        scales = halfwords([rng.randint(-2048, 2047) for _ in range(64)])
        biases = halfwords([rng.randint(-60, 60) for _ in range(64)])

        # Scale each MVM result so that |a * m| >> 14 stays within 60
        result = hm.mvm_result(case.tile.weights[core], x)
        limits = [min(32767, (60 << 14) // max(1, abs(a))) for a in result]
        result_scales = halfwords([rng.randint(-limit, limit) for limit in limits])

        words = words_of_bytes(x) + sources + scales + biases + result_scales
        program = put_words(case, core, 10 + core, base, words)
        program += [load(0, base, 16), load(16, base + 16, 8), load(24, base + 24, 16), load(40, base + 40, 16),
                    copy(0), mvm()]
        curve = hm.ACT_SIGMOID if core == 0 else hm.ACT_TANH
        passes = [vec(56, 24, 40, hm.ACT_NONE, 12, src=1, src_word=16),
                  vec(56, 24, 40, hm.ACT_RELU, 12, src=1, src_word=16),
                  vec(56, 24, 40, curve, 7, src=1, src_word=16),
                  load(0, base + 56, 16),
                  vec(56, 0, 40, hm.ACT_NONE, 14),
                  vec(56, 0, 40, hm.ACT_RELU, 14),
                  vec(56, 0, 40, hm.ACT_SIGMOID + hm.ACT_TANH - curve, 10)]
        for word in passes:
            program.append(word)
            if word >> 59 == hm.OP_VEC:
                program += [store(56, base + 0x80, 8), send(base + 0x80, 8, probe_tile, 8 + core)]
        programs[core] = program + [halt()]
    run_programs(case, programs, "passes", fill_unused=True)

    # Random scalar code on core 0 and random vector passes on core 1
    program = [alui(9, register, 0, rng.getrandbits(16)) for register in range(1, 7)]
    for _ in range(90):
        funct = rng.randrange(16)
        rd, rs1, rs2 = rng.randrange(7), rng.randrange(8), rng.randrange(8)
        if rng.random() < 0.5:
            program.append(alu(funct, rd, rs1, rs2))
        else:
            program.append(alui(funct, rd, rs1, rng.getrandbits(16)))
    for register in range(7):
        program += probe(register, 6)
    program.append(halt())
    run_programs(case, {0: program}, "random scalar code", fill_unused=True)
    vectors = [load(0, 0x280, 64), copy(rng.randrange(64)), mvm()]
    while len(vectors) < 13:
        word = vec(rng.randrange(64), rng.randrange(64), rng.randrange(64), rng.randrange(4),
                   rng.randrange(32), src=rng.randrange(2), src_word=rng.randrange(64))
        if not vec_overlaps(word):
            vectors.append(word)
    vectors += [store(0, 0x300, 64), send(0x300, 64, probe_tile, 7), halt()]
    run_programs(case, {1: put_words(case, 1, 6, 0x280, random_words(rng, 64)) + vectors},
                 "random vector passes", fill_unused=True)
    latencies(case, 0x240)
    case.status()
    case.end()
    return case


# Latencies of Huasco tile specification, Latencies, measured between the DAC starts of core 0
LANES = 2
PASS_CYCLES = 128 // LANES + 14
LOAD_LIMIT = 7


def latencies(case, base):
    """Spans from an MVM to the next that passes and loads set; scale and bias share words 32 to 47."""
    rng = case.rng
    scale, _ = scale_bias_words(rng)
    setup = put_words(case, 0, 3, base, random_x_words(rng) + random_words(rng, 8) + scale)
    setup += [load(0, base, 16), load(16, base + 16, 8), load(32, base + 24, 16), copy(0)]
    step = alui(0, 7, 7, 1)

    def span(before=(), passes=1):
        part = [mvm()] + list(before)
        for destination in [24] * (passes - 1) + [8]:
            part.append(vec(destination, 32, 32, hm.ACT_RELU, 7, src=1, src_word=16))
        return part + [copy(0), mvm()]

    # Span 0 follows the setup's copy and is not measured
    behind = load(48, base, 8)
    spans = [span(), span(), span(passes=2), span([step]), span([step, step]),
             span([load(48, base, 1)]), span([load(40, base, 1)]),
             span([load(48, base, 8)]), span([load(40, base, 8)]), span(),
             span([behind, load(40, base, 1)]), span([behind, store(56, base + 0x30, 1), load(40, base, 1)]),
             span([behind, store(56, base + 0x30, 8), load(40, base, 1)])]
    case.mark()
    run_programs(case, {0: setup + sum(spans, []) + [halt()]}, "latencies")

    def starts(index):
        return 2 * index, 2 * index + 1

    case.info("vector pass behind a pass")
    case.span(0, starts(2), PASS_CYCLES, PASS_CYCLES, less=starts(1))
    case.info("pass one and two cycles later, and repeated")
    case.span(0, starts(3), 1, 1, less=starts(1))
    case.span(0, starts(4), 2, 2, less=starts(1))
    case.span(0, starts(9), 0, 0, less=starts(1))
    case.info("load of one word, then of eight")
    case.span(0, starts(6), 1, LOAD_LIMIT, less=starts(5))
    case.span(0, starts(8), 8, LOAD_LIMIT + 7, less=starts(7))
    case.info("store of one word, then of eight, behind a load")
    case.span(0, starts(11), 1, 1, less=starts(10))
    case.span(0, starts(12), 1, 8, less=starts(10))


def network(weights):
    case = Case("network", weights, SEED + 3)
    rng = case.rng
    case.info("credits after reset")
    case.settle()
    case.status(source=0x11, overrides={"pc0": 0, "pc1": 0})
    case.info("tile id")
    case.set_tile_id(0x5A)
    case.settle()
    case.status(source=0x12)

    # Sends of 1, 8, 9 and 64 words, destination tiles, address wrap
    words = random_words(rng, 64)
    program = put_words(case, 0, 0, 0x100, words)
    program += put_words(case, 0, 0, 0x3F8, random_words(rng, 8))
    program += put_words(case, 0, 0, 0x000, random_words(rng, 8))
    program += [send(0x100, 1, 0, 0), send(0x100, 8, 127, 15), send(0x107, 9, 0x55, 7),
                send(0x100, 64, 1, 3), send(0x3FC, 9, 0x55, 8), halt()]
    run_programs(case, {0: program}, "send sizes")

    # Halt, and a start to a running core is ignored
    case.info("halt and start")
    case.load_program(1, [jump(0)])
    case.load_program(1, [send(0x100, 1, 0x44, 9), halt()], address=40)
    case.start(1)
    case.settle()
    case.status()
    case.mark()
    case.start(1, 40)
    case.settle(pause=300)
    case.check_packets(0)
    case.halt_core(1)
    case.settle()
    case.status()
    case.start(1, 40)
    case.settle()

    # An instruction load into a running core, beside its fetch
    case.info("load against fetch")
    case.load_program(1, [alui(9, 2, 0, 300), alui(1, 2, 2, 1), branch(1, 2, 0, 1), jump(100)])
    case.start(1)
    case.load_program(1, [alui(9, 3, 0, 0x2C5), send(0, 1, 0x47, 11, rs1=3), halt()], address=100)
    case.settle()

    # A status request while a reply waits for credits is held with its credit
    case.info("status pending")
    case.partner(1, 1)
    case.status_request(0x13)
    case.status_request(0x14)
    case.go()
    case.wait(100)
    case.mark()
    case.status_request(0x15)
    case.status_request(0x16)
    case.go()
    case.wait(200)
    case.check_packets(0)
    case.check_credits(hm.CLASS_CONFIG, 3)
    case.partner(1, 0)
    case.settle()

    # Configuration between the flits of a data packet
    case.info("config inside data")
    program = [receive(0x180, 10), send(0x180, 8, 0x45, 10), halt()]
    case.load_program(0, program)
    case.start(0)
    case.settle()
    words = random_words(rng, 8)
    flits = [hm.header(hm.KIND_DATA, 0, 0x7E, 10, 8, 0x180)] + [value for value, _ in hm.data_payload(words)]
    case.flit(hm.CLASS_DATA, True, flits[0])
    case.flit(hm.CLASS_DATA, False, flits[1])
    case.go()
    case.mark()
    case.wait_event(EVENT_DATA_FLITS_IN, 2)
    case.set_tile_id(0x5B)
    case.status_request(0x17, {"occupancy": None})
    case.go()
    case.mark()
    case.wait_event(EVENT_CONFIG_FLITS_IN, 2)
    for value in flits[2:]:
        case.flit(hm.CLASS_DATA, False, value)
    case.settle()
    case.status(source=0x18)

    # Flush frees the queued packets of one FIFO ID and returns their credits
    case.info("flush")
    case.data_packet(12, random_words(rng, 4))
    case.data_packet(12, random_words(rng, 3))
    case.data_packet(13, random_words(rng, 8))
    case.settle()
    case.status()
    case.flush(12)
    case.settle()
    case.status()
    case.data_packet(12, random_words(rng, 6))
    run_programs(case, {1: [receive(0x1A0, 12), send(0x1A0, 6, 0x46, 12),
                            receive(0x1A8, 13), send(0x1A8, 8, 0x46, 13), halt()]}, "after flush")
    case.status()

    # Configuration payload flits right behind a load and behind a halt write no instruction
    case.info("payload outside a load")
    case.load_program(1, [send(0x100, 1, 0x48, 14), halt()], address=124)
    case.load_program(1, [nop()] * 4, address=120)
    case.flit(hm.CLASS_CONFIG, False, send(0x100, 1, 0x48, 15))
    case.start(1, 120)
    case.settle()
    case.packet(hm.CLASS_CONFIG, [hm.header(hm.KIND_HALT, case.destination(), 0x7E, 1, 0, 124)])
    case.flit(hm.CLASS_CONFIG, False, halt())
    case.start(1, 120)
    case.settle()
    case.status()
    case.end()
    return case


def buffer(weights):
    case = start_case("buffer", weights, SEED + 4, 0x26)
    rng = case.rng

    def fill(fifo):
        for _ in range(32):
            case.data_packet(fifo, random_words(rng, 8))

    case.info("full buffer")
    fill(3)
    case.settle()
    case.status()
    run_programs(case, {0: echo(3, 0x100, 8, 0x20, 3, 32)}, "drain")
    case.status()

    # Cut packets: an open packet cut by a head, bad lengths, a payload flit alone
    case.info("cut packets")
    words = random_words(rng, 8)
    head = hm.header(hm.KIND_DATA, 0, 0x7E, 7, 8, 0)
    payload = [value for value, _ in hm.data_payload(words)]
    case.packet(hm.CLASS_DATA, [head] + payload[:2])
    case.data_packet(7, random_words(rng, 8))
    case.packet(hm.CLASS_DATA, [hm.header(hm.KIND_DATA, 0, 0x7E, 7, 0, 0)] + payload[:2])
    case.packet(hm.CLASS_DATA, [hm.header(hm.KIND_DATA, 0, 0x7E, 7, 9, 0)] + payload + payload[:1])
    case.data_packet(7, random_words(rng, 7))
    case.flit(hm.CLASS_DATA, False, payload[3])
    case.settle()
    run_programs(case, {1: echo(7, 0x140, 8, 0x20, 7, 2)}, "after cuts")
    case.status()

    # Two FIFO IDs arriving against program order
    case.info("fifo order")
    first, second = random_words(rng, 8), random_words(rng, 5)
    case.data_packet(11, second)
    case.data_packet(10, first)
    run_programs(case, {1: [receive(0x100, 10), receive(0x108, 11), send(0x100, 13, 0x20, 10), halt()]},
                 "one core")

    # Two FIFO IDs interleaved in one-entry packets while no receive runs, so that each
    # queue links past the other's entries and nearly every entry is a queue's tail when
    # a packet joins. The second round starts from the free list that the first left.
    for round_index in range(2):
        case.info("interleaved fifo ids %d" % round_index)
        for k in range(126):
            case.data_packet(12 + k % 2, random_words(rng, 1))
            if round_index == 0 and k == 40:
                case.packet(hm.CLASS_DATA, [hm.header(hm.KIND_DATA, 0, 0x7E, 13, 8, 0)] + payload[:2])
        case.settle()
        case.status()
        run_programs(case, {0: echo(12, 0x100, 1, 0x20, 12, 63), 1: echo(13, 0x140, 1, 0x20, 13, 63)}, "drain")
        case.status()

    # Flush
    case.info("flush")
    for _ in range(3):
        case.data_packet(9, random_words(rng, 8))
    case.settle()
    case.status()
    case.flush(9)
    case.settle()
    case.status()
    case.data_packet(9, random_words(rng, 8))
    run_programs(case, {0: echo(9, 0x100, 8, 0x20, 9, 1)}, "after flush")

    # A receive that starts while a flush frees its FIFO ID takes only a later packet
    case.info("receive during a flush")
    for _ in range(8):
        case.data_packet(9, random_words(rng, 8))
    case.load_program(0, [receive(0x100, 9), send(0x100, 8, 0x20, 9), halt()])
    case.settle()
    case.flush(9)
    case.start(0)
    case.go()
    case.wait(60)
    case.data_packet(9, random_words(rng, 8))
    case.settle()
    case.status()

    # Two receives of one FIFO ID: each packet goes to exactly one core
    case.info("shared fifo id")
    for _ in range(12):
        case.data_packet(5, random_words(rng, 8))
    case.load_program(0, echo(5, 0x200, 8, 0x21, 5, 6, sync=1))
    case.load_program(1, echo(5, 0x280, 8, 0x21, 5, 6, sync=1))
    case.start(0)
    case.start(1)
    case.go(unordered=True, mask_address=True)
    case.record(OP_WAIT_DONE, b=20000)
    case.wait(200)
    case.check_link_credits()
    case.status()

    # Overflow: payload flits sent without credit into a full buffer
    case.info("overflow")
    fill(3)
    case.settle()
    case.data_packet(4, random_words(rng, 8), nocredit=True)
    case.settle(credits=False)
    case.status()
    run_programs(case, {0: echo(3, 0x100, 8, 0x20, 3, 32)}, "drain", credits=False)
    case.data_packet(4, random_words(rng, 8))
    run_programs(case, {1: echo(4, 0x140, 8, 0x20, 4, 1)}, "after overflow", credits=False)
    # Whether flits dropped as overflow return their credits is left open
    case.check_credits(hm.CLASS_DATA, hm.RX_ENTRIES - 4, hm.RX_ENTRIES)
    case.status()

    # Saturating counts: payload flits with no open packet, then flits into a full buffer
    case.info("count saturation")
    for _ in range(260):
        case.flit(hm.CLASS_DATA, False, rng.getrandbits(128))
    case.settle(credits=False)
    case.status()
    for _ in range(130):
        case.flit(hm.CLASS_DATA, True, hm.header(hm.KIND_DATA, 0, 0x7E, 4, 0, 0))
        case.flit(hm.CLASS_DATA, True, hm.header(hm.KIND_DATA, 0, 0x7E, 4, 9, 0))
    case.settle(credits=False)
    case.status()

    # The overflow above may have kept 4 credits, so this fill goes without credit too
    for _ in range(32):
        case.data_packet(3, random_words(rng, 8), nocredit=True)
    case.settle(credits=False)
    case.flit(hm.CLASS_DATA, True, hm.header(hm.KIND_DATA, 0, 0x7E, 4, 8, 0), nocredit=True)
    for _ in range(260):
        case.flit(hm.CLASS_DATA, False, rng.getrandbits(128), nocredit=True)
    case.settle(credits=False)
    case.status()
    case.end()
    return case


def collisions(weights):
    case = start_case("collisions", weights, SEED + 5, 0x27)
    rng = case.rng
    count = 12
    out = 0x22

    def setup(core, address):
        return put_words(case, core, 14 + core, address, random_words(rng, 16)) + [load(0, address, 16)]

    word = 0x101
    sync_stores = [store(j, word, 1, sync=1, count=1) for j in range(count)]
    sync_loads = [load(j, word, 1, sync=1) for j in range(count)] + [store(0, 0x340, count),
                                                                     send(0x340, count, out, 1)]
    sync_sends = [send(word, 1, out, 2, sync=1) for _ in range(count)]

    def receives(fifo):
        for _ in range(count):
            case.data_packet(fifo, random_words(rng, 1))
        return [receive(word, fifo, sync=1, count=1) for _ in range(count)]

    setup0 = setup(0, 0x300)
    setup1 = setup(1, 0x320)
    run_programs(case, {0: setup0 + [halt()], 1: setup1 + [halt()]}, "setup")
    run_programs(case, {0: sync_stores + [halt()], 1: sync_loads + [halt()]}, "core and core")
    run_programs(case, {0: sync_stores + [halt()], 1: sync_sends + [halt()]}, "core and network")
    run_programs(case, {0: receives(3) + [halt()], 1: sync_loads + [halt()]}, "network and core")
    run_programs(case, {0: receives(4) + [halt()], 1: sync_sends + [halt()]}, "network and network")

    # One attribute byte, back to back: a store with count 3, then three readers
    targets = [0x200 + 2 * j for j in range(8)]
    program0 = []
    for j, target in enumerate(targets):
        program0 += [store(j, target, 1, sync=1, count=3), load(16 + j, target, 1, sync=1)]
    program0 += [store(16, 0x360, 8), send(0x360, 8, out, 5)]
    program0 += [store(8 + j, target, 1, sync=1, count=1) for j, target in enumerate(targets)]
    program0 += [send(0x200, 15, out, 6), halt()]
    program1 = []
    for j, target in enumerate(targets):
        program1 += [load(j, target, 1, sync=1), send(target, 1, out, 7, sync=1)]
    program1 += [store(0, 0x380, 8), send(0x380, 8, out, 8), halt()]
    run_programs(case, {0: program0, 1: program1}, "one attribute byte")

    # Both halves of one data row: synchronized exchange, receives, plain stores
    first, second = 0x40, 0x42
    program0 = []
    program1 = []
    for j in range(8):
        if j % 2:
            case.data_packet(9, random_words(rng, 1))
            program0.append(receive(first, 9, sync=1, count=1))
        else:
            program0.append(store(j, first, 1, sync=1, count=1))
        program0.append(load(16 + j, second, 1, sync=1))
        program1 += [store(j, second, 1, sync=1, count=1), load(16 + j, first, 1, sync=1)]
    program0 += [store(16, 0x3A0, 8), send(0x3A0, 8, out, 9)]
    program1 += [store(16, 0x3B0, 8), send(0x3B0, 8, out, 10)]
    program0 += [store(j, 0x44, 1) for j in range(8)] + [load(40, 0x48, 1, sync=1), send(0x44, 3, out, 11),
                                                          halt()]
    program1 += [store(j, 0x46, 1) for j in range(8, 16)] + [store(0, 0x48, 1, sync=1, count=1), halt()]
    run_programs(case, {0: program0, 1: program1}, "one data row")
    case.status()
    case.end()
    return case


def reset_core(weights):
    # Power up through shift mode, then return to functional mode under reset
    case = start_case("reset_core", weights, SEED + 6, 0x23, shift=True)
    rng = case.rng

    # State that rst_n must leave alone: data, register file, input register
    case.info("state to keep")
    program = put_words(case, 1, 5, 0x380, random_words(rng, 8), sync=1, count=1)
    program += put_words(case, 1, 5, 0x390, random_x_words(rng))
    scale, bias = scale_bias_words(rng)
    program += put_words(case, 1, 5, 0x3A0, scale + bias)
    program += [load(24, 0x380, 8), load(0, 0x390, 16), load(32, 0x3A0, 32), copy(0), halt()]
    run_programs(case, {1: program}, "core 1 setup")

    # Reset during an MVM, a send and a receive
    case.info("traffic")
    case.load_program(0, mvm_program(case, 0, 0, 0x000, 0x31, 1, hm.ACT_SIGMOID, 7, 8))
    case.load_program(1, echo(2, 0x340, 8, 0x32, 2, 60))
    for _ in range(60):
        case.data_packet(2, random_words(rng, 8))
    case.start(0)
    case.start(1)
    case.go(optional=True)
    case.mark()
    case.wait_event(EVENT_DAC_FIRST, 3, core=0)
    case.wait(20)
    case.array(0, ARRAY_AFTER_RESET, 0)
    case.array(1, ARRAY_AFTER_RESET, 0)
    case.info("rst_n")
    case.core_reset()
    case.drop_optional()
    case.tile.stray = [None, None]
    case.tile.forget(smem=list(range(0x000, 0x080)) + list(range(0x340, 0x348)),
                     rf={0: range(64)}, xreg={0: True}, result={0: True})

    # Straight after the reset: new programs, a new MVM, and what was kept
    case.load_program(0, mvm_program(case, 0, 0, 0x080, 0x34, 4, hm.ACT_TANH, 7, 2))
    case.load_program(1, [store(24, 0x3C0, 8), send(0x3C0, 8, 0x33, 3), mvm(),
                          vec(16, 32, 48, hm.ACT_RELU, 7), store(16, 0x3C8, 8), send(0x3C8, 8, 0x33, 3),
                          send(0x380, 8, 0x33, 3), store(0, 0x380, 8, sync=1, count=1),
                          send(0x380, 8, 0x33, 3, sync=1), halt()])
    case.status_request(0x42, {"pc0": 0, "pc1": 0, "occupancy": None})
    case.settle()
    case.start(0)
    case.start(1)
    case.settle()
    case.status()

    # Reset inside a DAC stream of core 1 while core 0 echoes packets, so that dac1_valid,
    # net_tx_valid and net_rx_credit are active up to the reset and must fall at its stated
    # edge. At this point the array side of core 1's FIFO enters reset late in the pulse, and
    # its cleared write pointer reaches the core side after the core side's own release.
    case.info("rst_n during transfers")
    case.load_program(0, echo(3, 0x300, 8, 0x37, 7, 40, base=200), address=200)
    case.load_program(1, [alui(9, 1, 0, 4), mvm(), alui(1, 1, 1, 1), branch(1, 1, 0, 201), halt()], address=200)
    case.settle()
    for _ in range(40):
        case.data_packet(3, random_words(rng, 8))
    case.start(0, 200)
    case.start(1, 200)
    case.go(optional=True)
    case.mark()
    case.wait_event(EVENT_DAC_FIRST, 2, core=1)
    case.wait(3)
    case.core_reset()
    case.drop_optional()
    case.tile.forget(result={1: True})

    # The same at another point of the stream
    case.info("rst_n during transfers, later in the stream")
    case.load_program(0, echo(3, 0x300, 8, 0x37, 7, 40, base=200), address=200)
    case.load_program(1, [alui(9, 1, 0, 4), mvm(), alui(1, 1, 1, 1), branch(1, 1, 0, 201), halt()], address=200)
    case.settle()
    for _ in range(40):
        case.data_packet(3, random_words(rng, 8))
    case.start(0, 200)
    case.start(1, 200)
    case.go(optional=True)
    case.mark()
    case.wait_event(EVENT_DAC_FIRST, 3, core=1)
    case.wait(2)
    case.core_reset()
    case.drop_optional()
    case.tile.forget(result={1: True})

    # rst_n while core 1's receive engine retries a packet whose synchronized writes the
    # bank refuses, since the words are still valid. No word of that packet may be written,
    # then or after the release, so a plain send afterwards reads the words stored before.
    # A one-flit packet then leaves three of the engine's four slots unused, and its
    # receive must end.
    case.info("rst_n while a receive is refused")
    program = put_words(case, 1, 6, 0x3D0, random_words(rng, 8), sync=1, count=1)
    case.data_packet(6, random_words(rng, 8))
    program += [receive(0x3D0, 6, sync=1, count=1), halt()]
    case.load_program(1, program)
    case.start(1)
    case.go()
    case.mark()
    case.wait_event(EVENT_DATA_FLITS_IN, 10)
    case.wait(100)
    case.core_reset()
    case.data_packet(7, random_words(rng, 2))
    run_programs(case, {1: [send(0x3D0, 8, 0x38, 8), receive(0x3D8, 7), send(0x3D8, 2, 0x38, 8), halt()]},
                 "words kept by the refused receive")

    # Shift while both cores stream to their arrays and send; every domain is reset after it
    case.info("shift during traffic")
    case.load_program(0, mvm_program(case, 0, 0, 0x000, 0x35, 5, hm.ACT_RELU, 7, 6))
    case.load_program(1, mvm_program(case, 1, 1, 0x100, 0x36, 6, hm.ACT_SIGMOID, 7, 6))
    case.start(0)
    case.start(1)
    case.go(optional=True)
    case.mark()
    case.wait_event(EVENT_DAC_FIRST, 2, core=1)
    case.shift_chains(240, capture=120)
    case.drop_optional()
    case.wait(100)
    case.end()
    return case


def idle_array_reset(case, victim):
    """rst_adcN_n while core N is stopped, then while it loops without an mvm."""
    base = 0x300 + 0x40 * victim
    out_tile = 0x48 + victim

    # Core stopped; a status request is the first flit after the release
    case.info("array %d reset, core stopped" % victim)
    case.array(victim, ARRAY_AFTER_RESET, 1)
    case.array_reset(victim, idle=True)
    case.status_request(0x43)
    case.settle()

    # One MVM, then a status reply that must show no stray beat from the reset or after it
    case.load_program(victim, mvm_program(case, victim, 10 + victim, base, out_tile, 1, hm.ACT_RELU, 7, 1),
                      address=100)
    case.start(victim, 100)
    case.settle()
    case.status()

    # Core in a loop, with two data credits held until the release
    case.info("array %d reset, core in a loop" % victim)
    case.load_program(victim, [send(base + 48, 1, out_tile, 2), jump(121)], address=120)
    case.load_program(victim, [mvm(), vec(16, 32, 48, hm.ACT_TANH, 7), store(16, base + 56, 8),
                               send(base + 56, 8, out_tile, 3), send(base, 14, out_tile, 4),
                               send(base + 48, 1, out_tile, 5), halt()], address=130)
    case.settle()
    case.partner(hm.CLASS_DATA, 1)
    case.start(victim, 120)
    case.go()
    case.mark()
    case.wait_event(EVENT_PACKETS_OUT, 1)
    case.wait(20)
    case.array(victim, ARRAY_AFTER_RESET, 1)
    case.array_reset(victim, idle=True)

    # Release the two credits and send a status request in the first cycle after the reset.
    # Hold the credits again once both are given, so that the 16 data flits of the restart
    # go out only if the tile has counted every credit.
    case.partner(hm.CLASS_DATA, 0)
    case.status_request(0x44)
    case.go()
    case.wait(3)
    case.partner(hm.CLASS_DATA, 1)

    # Restart the core on an mvm of its kept input register
    case.start(victim, 130)
    case.settle(credits=False)
    case.partner(hm.CLASS_DATA, 0)
    case.status()


def reset_array(weights):
    case = start_case("reset_array", weights, SEED + 7, 0x24)
    for victim in (0, 1):
        idle_array_reset(case, victim)
    for victim in (0, 1):
        other = 1 - victim
        case.info("array %d reset" % victim)
        restart = mvm_program(case, victim, 6 + victim, 0x200 + 0x80 * victim, 0x40 + victim, 12 + victim,
                              hm.ACT_RELU, 7, 2)
        case.load_program(victim, restart, address=200)
        for core in (victim, other):
            program = mvm_program(case, core, 2 * victim + core, 0x000 + 0x80 * core, 0x30 + core,
                                  4 * victim + core, hm.ACT_TANH, 8, 6)
            assert len(program) <= 200
            case.load_program(core, program)
        case.tile.array_modes[victim] = [("normal", 0)] * 3 + [("reset", 0)]
        case.start(victim)
        case.start(other)
        case.go()
        case.mark()
        case.wait_event(EVENT_DAC_FIRST, 4, core=victim)
        case.wait(20)
        case.array(victim, ARRAY_AFTER_RESET, 1)
        case.array_reset(victim)
        if victim == 0:
            # A status request as the first flit after the release, and a new MVM soon after
            case.status_request(0x45, {"running1": None, "pc1": None, "occupancy": None})
            case.go()
            case.wait(4)
            case.start(victim, 200)
            case.settle()
            case.status()
        else:
            case.settle()
            case.status()
            case.start(victim, 200)
            case.settle()
            case.status()
    case.end()
    return case


def array_errors(weights):
    case = start_case("array_errors", weights, SEED + 8, 0x25)
    rng = case.rng
    sections = 8
    setups = {}
    for core in range(2):
        scale, bias = scale_bias_words(rng)
        setup = put_words(case, core, core, 0x080 + 0x200 * core, scale + bias)
        setup.append(load(32, 0x080 + 0x200 * core, 32))
        for k in range(sections):
            setup += put_words(case, core, core, 0x100 + 0x200 * core + 16 * k, random_x_words(rng))
        setups[core] = setup + [halt()]
    run_programs(case, setups, "setup")

    def section(core, k):
        x = 0x100 + 0x200 * core + 16 * k
        y = 0x180 + 0x200 * core + 8 * k
        return [load(0, x, 16), copy(0), mvm(), vec(16, 32, 48, hm.ACT_SIGMOID, 7), store(16, y, 8),
                send(y, 8, 0x50 + core, k), halt()]

    for core in range(2):
        for k in range(sections):
            case.load_program(core, section(core, k), address=100 + 10 * k)
    case.settle()

    def run(k, text, mode=0, param=0, model_mode=None, pause=200, other=None, core=0):
        case.info(text)
        if mode:
            case.array(core, mode, param, model_mode)
        case.start(core, 100 + 10 * k)
        if other is not None:
            case.start(1 - core, 100 + 10 * other)
        case.settle(pause=pause)
        case.status()

    run(0, "normal", other=0)
    case.info("stray beats")
    case.array(0, ARRAY_STRAY, 3)
    case.array(0, ARRAY_STRAY_FIRST, 1)
    case.tile.stray[0] += 4
    case.wait(100)
    case.status()
    run(1, "extra beat at end", ARRAY_ADD, 0, ("add", 0), other=1)
    run(2, "late beats", ARRAY_LATE, 12, ("normal", 0), other=2)
    run(3, "missing beat", ARRAY_DROP, 17, ("drop", 0), pause=400)
    run(4, "next mvm", other=3)
    run(5, "first mid mvm", ARRAY_FIRST, 9, ("first", 0), pause=400)
    run(6, "next mvm")
    run(7, "past time-out", ARRAY_LATE, 80, ("late_timeout", 0), pause=600)
    run(0, "next mvm")

    # Edges of the time-out: 32 beats by about 108 cycles after the last DAC beat, then by about 138
    run(1, "late, in time", ARRAY_LATE, 30, ("normal", 0), pause=300)
    run(2, "late, timed out", ARRAY_LATE, 45, ("late_timeout", 0), pause=500)
    run(3, "next mvm")

    # Each kind of error on core 1, while core 0 runs, and a good MVM after each start
    run(4, "core 1, missing beat", ARRAY_DROP, 6, ("drop", 0), pause=400, other=4, core=1)
    run(5, "core 1, next mvm", core=1)
    run(6, "core 1, first mid mvm", ARRAY_FIRST, 23, ("first", 0), pause=400, other=5, core=1)
    run(7, "core 1, next mvm", core=1)
    run(0, "core 1, past time-out", ARRAY_LATE, 80, ("late_timeout", 0), pause=600, core=1)
    run(1, "core 1, late, in time", ARRAY_LATE, 30, ("normal", 0), pause=300, other=6, core=1)

    # Stray counts saturate at 255
    case.info("stray saturation")
    for core in range(2):
        case.array(core, ARRAY_STRAY, 300)
        case.tile.stray[core] = 300
    case.wait(700)
    case.status()
    case.end()
    return case


# Failing cases of Huasco tile design review, first review (rows 1 to 8) and second review

def review(weights):
    case = start_case("review", weights, SEED + 9, 0x28)
    rng = case.rng

    # First review, row 1: both halves of one data row, and a receive next to a valid word
    case.info("row 1")
    setup = {core: put_words(case, core, 14 + core, 0x300 + 0x20 * core, random_words(rng, 8))
             + [load(0, 0x300 + 0x20 * core, 8), halt()] for core in range(2)}
    run_programs(case, setup, "setup")
    program0 = []
    program1 = []
    for j in range(4):
        if j % 2:
            case.data_packet(9, random_words(rng, 1))
            program0.append(receive(0x40, 9, sync=1, count=1))
        else:
            program0.append(store(j, 0x40, 1, sync=1, count=1))
        program0.append(load(16 + j, 0x42, 1, sync=1))
        program1 += [store(j, 0x42, 1, sync=1, count=1), load(16 + j, 0x40, 1, sync=1)]
    program0 += [store(16, 0x3A0, 4), send(0x3A0, 4, 0x60, 1), halt()]
    program1 += [store(16, 0x3B0, 4), send(0x3B0, 4, 0x60, 2), halt()]
    run_programs(case, {0: program0, 1: program1}, "exchange")

    # First review, row 2: the loop rate, held to 88 cycles here
    case.info("row 2")
    mvms = 12
    streams = loop_programs(case, mvms)
    case.settle()
    send_loop_inputs(case, streams, mvms)
    case.start(0)
    case.start(1)
    case.mark()
    case.settle(timeout=30000)
    case.figure(0, 3, mvms - 1, show=False, limit=88)
    case.figure(1, 3, mvms - 1, show=False, limit=88)

    # First review, row 3: FIFO IDs against program order, and a core halted by an array reset
    case.info("row 3")
    first, second = random_words(rng, 8), random_words(rng, 8)
    case.data_packet(3, second)
    case.data_packet(2, first)
    run_programs(case, {0: [receive(0x100, 2), receive(0x108, 3), send(0x100, 8, 0x61, 2),
                            send(0x108, 8, 0x61, 3), halt()]}, "one core")
    case.load_program(1, [load(0, 0x300, 16), copy(0), mvm(), vec(16, 32, 48, 0, 0), halt()])
    case.load_program(1, [receive(0x1C0, 5), send(0x1C0, 8, 0x62, 5), receive(0x1C0, 5),
                          send(0x1C0, 8, 0x62, 5), halt()], address=50)
    case.tile.array_modes[1] = [("reset", 0)]
    case.start(1)
    case.go(any_x=True)
    case.mark()
    case.wait_event(EVENT_DAC_FIRST, 1, core=1)
    case.wait(20)
    case.array_reset(1)
    case.settle()
    for _ in range(2):
        case.data_packet(5, random_words(rng, 8))
    for _ in range(2):
        case.data_packet(4, random_words(rng, 8))
    run_programs(case, {0: echo(4, 0x180, 8, 0x62, 4, 2)}, "across cores")
    case.status()
    case.start(1, 50)
    case.settle()

    # First review, row 4: a full receive buffer, then configuration still passes
    case.info("row 4")
    for _ in range(32):
        case.data_packet(6, random_words(rng, 8))
    case.settle()
    case.load_program(0, echo(6, 0x100, 8, 0x63, 6, 32))
    case.start(0)
    case.status_request(0x64, {"running0": None, "occupancy": None})
    case.settle()
    case.status()

    # First review, row 5: a packet cut by its sender, then a full one
    case.info("row 5")
    words = random_words(rng, 8)
    case.packet(hm.CLASS_DATA, [hm.header(hm.KIND_DATA, 0, 0x7E, 7, 8, 0)]
                + [value for value, _ in hm.data_payload(words)][:1])
    case.data_packet(7, random_words(rng, 8))
    run_programs(case, {1: echo(7, 0x140, 8, 0x63, 7, 1)}, "cut then full")
    case.status()

    # First review, row 6: core 0's send waits on core 1's store, which waits behind core 1's send on a held link
    case.info("row 6")
    setup = put_words(case, 1, 8, 0x200, random_words(rng, 64))
    setup += put_words(case, 1, 8, 0x2C0, random_words(rng, 8)) + [load(0, 0x2C0, 8), halt()]
    run_programs(case, {1: setup}, "setup")
    case.load_program(0, [send(0x280, 8, 0x65, 7, sync=1), halt()])
    case.load_program(1, [send(0x200, 64, 0x65, 6), store(0, 0x280, 8, sync=1, count=1), halt()])
    case.settle()
    case.partner(0, 1)
    case.start(0)
    case.start(1)
    case.go()
    case.wait(300)
    case.mark()
    case.status_request(0x66, {"running0": None, "running1": None})
    case.go()
    case.wait_event(EVENT_REPLIES_OUT, 1)
    case.partner(0, 0)
    case.settle()

    # First review, row 7: mvm, a register-file vector pass, then the pass that reads the result
    case.info("row 7")
    scale, bias = scale_bias_words(rng)
    program = put_words(case, 0, 10, 0x000, scale + bias)
    program += put_words(case, 0, 10, 0x020, random_x_words(rng))
    program += put_words(case, 0, 10, 0x030, random_x_words(rng))
    program += [load(32, 0x000, 32), load(0, 0x020, 16), copy(0), mvm(), load(0, 0x030, 16),
                vec(16, 32, 48, hm.ACT_NONE, 0, src=1, src_word=8), vec(24, 32, 48, hm.ACT_TANH, 7),
                copy(0), mvm(), store(16, 0x040, 16), send(0x040, 16, 0x67, 1),
                vec(16, 32, 48, hm.ACT_SIGMOID, 7), store(16, 0x050, 8), send(0x050, 8, 0x67, 1), halt()]
    run_programs(case, {0: program}, "vector passes")

    # First review, row 8: rst_n during an MVM with the array still returning, then a dropped and an added beat
    case.info("row 8")
    case.load_program(0, mvm_program(case, 0, 11, 0x100, 0x68, 1, hm.ACT_RELU, 7, 4))
    case.start(0)
    case.go(optional=True)
    case.mark()
    case.wait_event(EVENT_DAC_FIRST, 2, core=0)
    case.wait(30)
    case.core_reset()
    case.drop_optional()
    case.tile.stray = [None, None]
    case.tile.forget(smem=range(0x100, 0x180), rf={0: range(64)}, xreg={0: True}, result={0: True})
    case.load_program(0, mvm_program(case, 0, 11, 0x180, 0x68, 2, hm.ACT_RELU, 7, 1))
    case.start(0)
    case.settle()
    case.array(0, ARRAY_DROP, 30, ("drop", 0))
    case.load_program(0, mvm_program(case, 0, 11, 0x180, 0x68, 2, hm.ACT_RELU, 7, 1))
    case.start(0)
    case.settle(pause=400)
    case.status()
    case.array(0, ARRAY_ADD, 0, ("add", 0))
    case.load_program(0, mvm_program(case, 0, 11, 0x180, 0x68, 2, hm.ACT_RELU, 7, 2))
    case.start(0)
    case.settle()
    case.status()
    case.end()
    return case


def review2(weights):
    case = start_case("review2", weights, SEED + 10, 0x29)
    rng = case.rng

    def store_everything(core, fifo):
        program = put_words(case, core, fifo, 0x3C0, random_words(rng, 64))
        program += [load(0, 0x3C0, 64)]
        program += [store(0, 64 * k, 64, sync=1, count=1) for k in range(16)]
        return program

    # Attributes read as invalid after power-up and after every rst_n
    for round_index in range(3):
        case.info("attributes %d" % round_index)
        if round_index:
            case.array(0, ARRAY_AFTER_RESET, 0)
            case.array(1, ARRAY_AFTER_RESET, 0)
            case.core_reset()
            case.settle()
            case.status(overrides={"pc0": 0, "pc1": 0})
            case.set_tile_id(0x29)
            case.settle()
        # A synchronized send of a word stored before the reset must wait
        case.load_program(1, [send(0x100 + 8 * round_index, 8, 0x70, 1, sync=1), halt()])
        case.start(1)
        case.go()
        case.mark()
        case.wait(300)
        case.check_packets(0)
        run_programs(case, {0: store_everything(0, 0) + [send(0x3C8, 8, 0x70, 2, sync=1), halt()]},
                     "store all words")
        case.status()

    # Requests during the attribute clear, from start packets sent as the first flits after
    # rst_n. Words 0x2A0, 0x2A1 and 0x2B1 are valid before the reset.
    case.info("attribute clear")
    case.load_program(0, [store(0, 0x2A0, 2, sync=1, count=1), send(0x2A0, 2, 0x71, 3, sync=1), halt()])
    case.load_program(1, [load(8, 0x2B1, 1, sync=1), store(8, 0x2C1, 1), send(0x2C1, 1, 0x71, 4), halt()])
    case.settle()
    case.core_reset()
    case.start(0)
    case.start(1)
    case.go()
    case.mark()
    case.wait(64)
    case.check_packets(0)

    # Core 0's store finds its words invalid; core 1's load waits until core 0 stores its word
    case.wait(300)
    case.check_packets(1)
    case.load_program(0, [store(16, 0x2B1, 1, sync=1, count=1), halt()], address=8)
    case.start(0, 8)
    case.settle()
    case.set_tile_id(0x29)
    case.settle()

    # A blocked receive on core 0 does not block core 1
    case.info("blocked receive")
    setup = put_words(case, 0, 0, 0x300, random_words(rng, 8)) + [load(0, 0x300, 8), halt()]
    run_programs(case, {0: setup}, "setup")
    case.load_program(0, [store(1, 0x150, 1, sync=1, count=1), receive(0x150, 8, sync=1, count=1),
                          send(0x150, 1, 0x72, 8, sync=1), halt()])
    case.load_program(1, [receive(0x160, 9, sync=1, count=1), load(0, 0x150, 1, sync=1),
                          store(0, 0x170, 1), send(0x170, 1, 0x72, 9), send(0x160, 8, 0x72, 10, sync=1),
                          halt()])
    case.data_packet(8, random_words(rng, 1))
    case.start(0)
    case.settle()
    case.data_packet(9, random_words(rng, 8))
    case.start(1)
    case.settle()

    # Loads and stores of many words with refusals keep instruction order
    case.info("order")
    old = put_words(case, 1, 1, 0x300, random_words(rng, 64)) + [load(0, 0x300, 64),
                                                                 store(0, 0x200, 64, sync=1, count=1)]
    old += [load(0, 0x201 + 2 * k, 1, sync=1) for k in range(32)] + [halt()]
    new = put_words(case, 0, 0, 0x240, random_words(rng, 64)) + [load(0, 0x240, 64), halt()]
    run_programs(case, {0: new, 1: old}, "setup")
    waiting = [alui(9, 1, 0, 150), alui(1, 1, 1, 1), branch(1, 1, 0, 1), load(0, 0x200, 64, sync=1),
               store(0, 0x300, 64), send(0x300, 64, 0x73, 2), halt()]
    run_programs(case, {0: [store(0, 0x200, 64, sync=1, count=1), send(0x200, 64, 0x73, 1), halt()],
                        1: waiting}, "refused store")

    # Destination tile of a send, and the requester's tile in a status reply
    case.info("tiles")
    run_programs(case, {1: [send(0x240, 3, 0x7F, 4), send(0x240, 2, 0x01, 4), halt()]}, "destinations")
    case.status(source=0x35)
    case.status(source=0x7F)

    # The vector pass before each mvm reads the previous result
    case.info("vec before mvm")
    scale, bias = scale_bias_words(rng)
    program = put_words(case, 0, 2, 0x000, scale + bias) + [load(32, 0x000, 32)]
    vectors = [random_x_words(rng) for _ in range(6)]
    for index, words in enumerate(vectors):
        program += put_words(case, 0, 2, 0x020 + 16 * index, words)
    program += [load(0, 0x020, 16), copy(0), mvm()]
    for index in range(1, 6):
        program += [load(0, 0x020 + 16 * index, 16), copy(0), vec(16, 32, 48, hm.ACT_TANH, 7), mvm(),
                    store(16, 0x100, 8, sync=1, count=1), send(0x100, 8, 0x74, 3, sync=1)]
    program += [vec(16, 32, 48, hm.ACT_TANH, 7), store(16, 0x100, 8, sync=1, count=1),
                send(0x100, 8, 0x74, 3, sync=1), halt()]
    run_programs(case, {0: program}, "loop")
    case.status()
    case.end()
    return case


def shift(weights):
    case = start_case("shift", weights, SEED + 12, 0x2B)

    # Both cores in the loop, with 16-word loads waiting behind vector results. Core 1
    # starts 20 cycles ahead, so that the shift finds words waiting in the return queues of
    # both cores.
    mvms = 12
    streams = loop_programs(case, mvms)
    case.info("programs loaded")
    case.settle()
    send_loop_inputs(case, streams, mvms)
    case.start(1)
    case.go(optional=True)
    case.wait(20)
    case.start(0)
    case.info("loops running")
    case.go(optional=True)
    case.mark()
    case.wait_event(EVENT_DAC_FIRST, 4, core=0)
    case.wait(10)
    case.shift_chains(64, slow=True)
    case.drop_optional()

    # Shift leaves every register and memory arbitrary, and the reset defines the rest
    case.tile.power_up()
    case.tile.forget(smem=range(hm.SMEM_WORDS), rf={0: range(64), 1: range(64)},
                     xreg={0: True, 1: True}, result={0: True, 1: True})

    # The tile after the return: a status reply, then a program on each core
    case.info("after shift")
    case.status_request(0x45, {"pc0": 0, "pc1": 0})
    case.settle()
    case.set_tile_id(0x2B)
    case.settle()
    case.load_program(0, mvm_program(case, 0, 0, 0x000, 0x37, 1, hm.ACT_TANH, 7, 2))
    case.load_program(1, mvm_program(case, 1, 1, 0x100, 0x38, 2, hm.ACT_RELU, 7, 2))
    case.start(0)
    case.start(1)
    case.settle()
    case.status()
    case.end()
    return case


def random_program(case, core, size, count):
    """Random code for one core, in its own region of shared memory and its own FIFO IDs.

    count holds the consumer count of each word of the region that the earlier programs
    left, 0 for an invalid word, so that no synchronized access waits forever.
    """
    rng = case.rng
    base = 0x200 * core
    region = 0x180
    fifo_in = 2 + core
    fifo_out = 4 + core
    out_tile = 0x38 + core

    def counts(offset, length):
        return [count.get(offset + i, 0) for i in range(length)]

    def span(length):
        return rng.randrange(region - length + 1)

    # Fill the region's first 64 words and the whole register file
    program = [alui(9, 6, 0, base)]
    program += put_words(case, core, fifo_in, base, random_words(rng, 64))
    program += [load(0, 0, 64, rs1=6), copy(rng.randrange(64)), mvm()]

    # A word that a branch may skip must not change the attributes or take a packet
    branches = []
    shadow_end = -1
    while len(program) < size:
        kind = rng.choice(["alu", "alu", "alui", "branch", "jump", "load", "store", "copy", "mvm",
                           "vec", "vec", "send", "receive", "nop"])
        shadow = len(program) <= shadow_end
        if shadow and kind == "receive":
            continue
        if kind == "alu":
            program.append(alu(rng.randrange(16), rng.randrange(1, 6), rng.randrange(8), rng.randrange(8)))
        elif kind == "alui":
            program.append(alui(rng.randrange(16), rng.randrange(1, 6), rng.randrange(8), rng.getrandbits(16)))
        elif kind in ("branch", "jump"):
            skip = rng.randint(1, 3)
            branches.append((len(program), kind, skip))
            program.append(None)
            shadow_end = max(shadow_end, len(program) - 1 + skip)
        elif kind == "load":
            length = rng.randint(1, 16)
            offset = span(length)
            sync = int(not shadow and rng.random() < 0.3 and all(value > 0 for value in counts(offset, length)))
            if sync:
                for i in range(length):
                    count[offset + i] -= 1
            program.append(load(rng.randrange(64), offset, length, sync=sync, rs1=6))
        elif kind == "store":
            length = rng.randint(1, 16)
            offset = span(length)
            sync = int(not shadow and rng.random() < 0.4 and all(value == 0 for value in counts(offset, length)))
            consumers = rng.randint(0, 3) if sync else rng.randrange(128)
            if sync:
                for i in range(length):
                    count[offset + i] = consumers
            program.append(store(rng.randrange(64), offset, length, sync=sync, count=consumers, rs1=6))
        elif kind == "copy":
            program.append(copy(rng.randrange(64)))
        elif kind == "mvm":
            program.append(mvm())
        elif kind == "vec":
            word = vec(rng.randrange(64), rng.randrange(64), rng.randrange(64), rng.randrange(4),
                       rng.randrange(32), src=rng.randrange(2), src_word=rng.randrange(64))
            if not vec_overlaps(word):
                program.append(word)
        elif kind == "send":
            length = rng.randint(1, 16)
            offset = span(length)
            sync = int(not shadow and rng.random() < 0.3 and all(value > 0 for value in counts(offset, length)))
            if sync:
                for i in range(length):
                    count[offset + i] -= 1
            program.append(send(offset, length, out_tile, fifo_out, sync=sync, rs1=6))
        elif kind == "receive":
            length = rng.randint(1, 8)
            offset = span(length)
            sync = int(not shadow and rng.random() < 0.4 and all(value == 0 for value in counts(offset, length)))
            consumers = rng.randint(0, 3) if sync else rng.randrange(128)
            if sync:
                for i in range(length):
                    count[offset + i] = consumers
            case.data_packet(fifo_in, random_words(rng, length))
            program.append(receive(offset, fifo_in, sync=sync, count=consumers, rs1=6))
        else:
            program.append(nop())
    program.append(halt())

    # Branch and jump forward only, so that every program ends
    for position, kind, skip in branches:
        target = min(position + 1 + skip, len(program) - 1)
        if kind == "jump":
            program[position] = jump(target)
        else:
            program[position] = branch(rng.randrange(4), rng.randrange(8), rng.randrange(8), target)
    return program


def random_code(weights):
    case = start_case("random", weights, SEED + 11, 0x2A)
    attributes = {0: {}, 1: {}}
    for round_index in range(4):
        programs = {core: random_program(case, core, 150, attributes[core]) for core in range(2)}
        run_programs(case, programs, "random programs %d" % round_index, fill_unused=True)
        assert not any(core.running or core.operation for core in case.tile.cores), "a random program hangs"
        case.status()
    case.end()
    return case


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.path.dirname(__file__), "..", "tests", "cases")
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(SEED)
    weights = [random_weights(rng), random_weights(rng)]
    for core in range(2):
        path = os.path.join(folder, "weights%d.hex" % core)
        with open(path, "w") as handle:
            handle.write("// Generated by %s; weights of array %d, row r on line r, column c in bits 8c+7:8c\n"
                         % (GENERATOR, core))
            for row in weights[core]:
                handle.write("%0128x\n" % sum((value & 255) << (8 * column) for column, value in enumerate(row)))
    for builder in RUNS:
        case = builder(weights)
        path = case.write(folder)
        print("%s: %d records" % (path, len(case.records)))


RUNS = [workload, isa, network, collisions, reset_core, reset_array, array_errors, review, review2, buffer,
        random_code, shift]

if __name__ == "__main__":
    main()
