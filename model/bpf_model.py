"""Instruction-level reference model of the Allier-BPF core."""

from collections import namedtuple

try:
    from . import bpf_isa as isa
except ImportError:
    import bpf_isa as isa

MASK32 = isa.MASK32
MASK64 = isa.MASK64

# AXI4-Lite responses
OKAY = 0
SLVERR = 2

# configuration registers
ID = 0x0000
CTRL = 0x0004
STATUS = 0x0008
LOAD_STATUS = 0x000C
MAX_OFFSET = 0x0010
INSN_LIMIT = 0x0014
PROGRAM_BASE = 0x4000
PROGRAM_END = 0x8000

ID_VALUE = 0x4250_4601
MAX_OFFSET_RESET = 0x800
INSN_LIMIT_RESET = 0x1000

# CTRL bits
RUN = 0x1
HALT = 0x2
CLEAR = 0x4
INVALIDATE = 0x8

# counters, each a low and high word from its address
COUNTER_ADDRESSES = {
    'PACKETS': 0x0020,
    'VERDICTS': 0x0028,
    'WINDOW_FAULTS': 0x0030,
    'OTHER_FAULTS': 0x0038,
    'MAP_MISSES': 0x0040,
    'INSNS': 0x0048,
}

# loader rejection codes
HELPER_CALL = 1
LOCAL_CALL = 2
OTHER_CALL = 3
TAIL_CALL = 4
NOT_IMPLEMENTED = 5
WIDE_SOURCE = 6
NO_LOWER_HALF = 7
TAIL_CALL_HELPER = 12

# sizes
PROGRAM_SIZE = 2048
SLOT_COUNT = 4
SLOT_SIZE = 2048
CONTEXT_SIZE = 192
STACK_SIZE = 512
CACHE_LINES = 256
LINE_SIZE = 32
TAG_MASK = (1 << 34) - 1
MAP_MASK = (1 << 47) - 1

# address spaces
CONTEXT_BASE = 0x1000
PACKET_BASE = 0x1_0000
STACK_BASE = 0x2_0000
STACK_TOP = STACK_BASE + STACK_SIZE
MAP_BASE = 0x8000_0000_0000
MAP_END = 0x1_0000_0000_0000

# context fields
CONTEXT_LEN = 0
CONTEXT_QUEUE_MAPPING = 12
CONTEXT_PROTOCOL = 16
CONTEXT_DATA = 76
CONTEXT_DATA_END = 80

Result = namedtuple('Result', 'verdict cause insns_committed refills')


class Fault(Exception):
    """A program fault; cause is 'window' or 'other'."""

    def __init__(self, cause, reason):
        super().__init__(reason)
        self.cause = cause


class Unspecified(Exception):
    """An instruction whose behaviour the specification leaves open (the verifier never emits it)."""


class LoadError(Exception):
    """A program write refused by the loader, with its rejection code and instruction number."""

    def __init__(self, code, index):
        super().__init__(f'instruction {index} refused with code {code}')
        self.code = code
        self.index = index


def implemented_opcodes():
    """Opcodes that the loader accepts without further checks."""
    opcodes = {0x00, isa.LD_IMM64}
    for opclass in (isa.ALU, isa.ALU64):
        for op in (isa.ADD, isa.SUB, isa.MUL, isa.DIV, isa.OR, isa.AND, isa.LSH, isa.RSH,
                   isa.MOD, isa.XOR, isa.MOV, isa.ARSH):
            opcodes |= {op | isa.K | opclass, op | isa.X | opclass}
        opcodes.add(isa.NEG | isa.K | opclass)
    opcodes |= {isa.END | isa.TO_LE | isa.ALU, isa.END | isa.TO_BE | isa.ALU, isa.END | isa.ALU64}
    for opclass in (isa.JMP, isa.JMP32):
        opcodes.add(isa.JA | opclass)
        for op in isa.JUMP_NAMES.values():
            opcodes |= {op | isa.K | opclass, op | isa.X | opclass}
    opcodes.add(isa.EXIT | isa.JMP)
    for size in (isa.W, isa.H, isa.B):
        opcodes |= {isa.ABS | size | isa.LD, isa.IND | size | isa.LD, isa.MEMSX | size | isa.LDX}
    for size in (isa.W, isa.H, isa.B, isa.DW):
        opcodes |= {isa.MEM | size | isa.LDX, isa.MEM | size | isa.ST, isa.MEM | size | isa.STX}
        opcodes.add(isa.ATOMIC | size | isa.STX)
    return frozenset(opcodes)


IMPLEMENTED = implemented_opcodes()
ATOMIC_OPERATIONS = frozenset(isa.ATOMIC_NAMES.values())
SWAP_WIDTHS = frozenset({16, 32, 64})


def byte_swap(value, size):
    """Reverse the low size bytes of value."""
    return int.from_bytes((value & ((1 << 8 * size) - 1)).to_bytes(size, 'little'), 'big')


def truncated_division(dividend, divisor):
    """Signed quotient rounded toward zero."""
    quotient = abs(dividend) // abs(divisor)
    return -quotient if (dividend < 0) != (divisor < 0) else quotient


class Core:
    """Programmer-visible state and behaviour of one bpf_core."""

    def __init__(self):
        """Power-up state: both resets applied, memories zero."""
        self.program = [0] * PROGRAM_SIZE
        self.stack = bytearray(STACK_SIZE)
        self.map_memory = {}
        self.cache_valid = [False] * CACHE_LINES
        self.cache_tag = [0] * CACHE_LINES
        self.cache_data = [bytes(LINE_SIZE) for _ in range(CACHE_LINES)]
        self.refill_log = []
        self.registers = [0] * 11
        self.reset_core()
        self.reset_config()

    # resets

    def reset_core(self):
        """rst_core_n: halt, clear counters and cache valid bits, control registers to reset values."""
        self.running = False
        self.max_offset = MAX_OFFSET_RESET
        self.insn_limit = INSN_LIMIT_RESET
        self.counters = dict.fromkeys(COUNTER_ADDRESSES, 0)
        self.snapshots = dict.fromkeys(COUNTER_ADDRESSES, 0)
        self.next_slot = 0
        self.cache_valid = [False] * CACHE_LINES

    def reset_config(self):
        """rst_cfg_n: drop the held lower half and clear LOAD_STATUS."""
        self.held = None
        self.load_status = 0

    # configuration port

    def write_register(self, address, data, strobe=0xF):
        """AXI4-Lite write; returns OKAY or SLVERR."""
        if PROGRAM_BASE <= address < PROGRAM_END:
            return self.write_program_half(address, data, strobe)[0]
        if strobe != 0xF:
            return SLVERR
        if address == CTRL:
            return self.write_control(data)
        if address == MAX_OFFSET:
            self.max_offset = data & 0xFFF
        elif address == INSN_LIMIT:
            self.insn_limit = data & 0xFFFF
        return OKAY

    def read_register(self, address):
        """AXI4-Lite read; returns (response, data)."""
        if PROGRAM_BASE <= address < PROGRAM_END:
            if self.running:
                return SLVERR, 0
            word = self.program[(address - PROGRAM_BASE) >> 3]
            return OKAY, word >> 32 if address & 4 else word & MASK32
        if address == ID:
            return OKAY, ID_VALUE
        if address == STATUS:
            return OKAY, 0x1 if self.running else 0x2
        if address == LOAD_STATUS:
            value, self.load_status = self.load_status, 0
            return OKAY, value
        if address == MAX_OFFSET:
            return OKAY, self.max_offset
        if address == INSN_LIMIT:
            return OKAY, self.insn_limit
        for name, low in COUNTER_ADDRESSES.items():
            if address == low:
                self.snapshots[name] = self.counters[name]
                return OKAY, self.snapshots[name] & MASK32
            if address == low + 4:
                return OKAY, self.snapshots[name] >> 32
        return OKAY, 0

    def write_control(self, data):
        """CTRL write; INVALIDATE while running refuses the whole write."""
        if data & INVALIDATE and self.running:
            return SLVERR
        if data & CLEAR:
            self.counters = dict.fromkeys(COUNTER_ADDRESSES, 0)
        if data & INVALIDATE:
            self.invalidate_cache()
        if data & HALT:
            self.running = False
        elif data & RUN and not self.running:
            self.running = True
            self.start_program()
        return OKAY

    def run(self):
        """Write RUN."""
        return self.write_control(RUN)

    def halt(self):
        """Write HALT."""
        return self.write_control(HALT)

    def invalidate(self):
        """Write INVALIDATE; returns OKAY, or SLVERR while running."""
        return self.write_control(INVALIDATE)

    def invalidate_cache(self):
        """Clear every valid bit of the map cache."""
        self.cache_valid = [False] * CACHE_LINES

    # loader

    def check_lower_half(self, lower):
        """Rejection code for a lower half on arrival, 0 to accept."""
        opcode = lower & 0xFF
        source = lower >> 12 & 0xF
        if opcode == isa.CALL | isa.K | isa.JMP:
            return {0: 0, 1: LOCAL_CALL}.get(source, OTHER_CALL)
        if opcode == isa.CALL | isa.X | isa.JMP:
            return OTHER_CALL
        if opcode == isa.LD_IMM64 and source != 0:
            return WIDE_SOURCE
        if opcode not in IMPLEMENTED:
            return NOT_IMPLEMENTED
        return 0

    def check_upper_half(self, lower, upper):
        """Rejection code for an upper half against its held lower half, 0 to accept."""
        # The helper number is in the upper half, so a helper or tail call can only be told
        # apart and refused here.
        opcode = lower & 0xFF
        if opcode == isa.CALL | isa.K | isa.JMP:
            return TAIL_CALL if upper == TAIL_CALL_HELPER else HELPER_CALL

        # operation and width in the immediate
        opclass = opcode & 0x07
        if opcode & 0xE0 == isa.ATOMIC and opclass == isa.STX and upper not in ATOMIC_OPERATIONS:
            return NOT_IMPLEMENTED
        if opcode & 0xF0 == isa.END and opclass in (isa.ALU, isa.ALU64) and upper not in SWAP_WIDTHS:
            return NOT_IMPLEMENTED
        return 0

    def write_program_half(self, address, data, strobe=0xF):
        """AXI4-Lite write into the program window; returns (response, rejection code)."""
        if strobe != 0xF or self.running:
            return SLVERR, 0
        index = (address - PROGRAM_BASE) >> 3
        data &= MASK32

        # lower half
        if not address & 4:
            code = self.check_lower_half(data)
            if code:
                return self.reject(index, code)
            self.held = (index, data)
            return OKAY, 0

        # upper half
        if self.held is None or self.held[0] != index:
            return self.reject(index, NO_LOWER_HALF)
        lower = self.held[1]
        code = self.check_upper_half(lower, data)
        if code:
            return self.reject(index, code)
        self.store_instruction(index, lower | data << 32)
        self.held = None
        return OKAY, 0

    def reject(self, index, code):
        self.load_status = code | index << 16
        return SLVERR, code

    def store_instruction(self, index, word):
        """Program store write of one whole instruction."""
        self.program[index] = word

    def load_program(self, words, start=0):
        """Write words through the loader from instruction start on; raises LoadError on a refusal."""
        for index, word in enumerate(words, start):
            address = PROGRAM_BASE + 8 * index
            for half_address, half in ((address, word & MASK32), (address + 4, word >> 32)):
                response, code = self.write_program_half(half_address, half)
                if response != OKAY:
                    raise LoadError(code, index)

    # map memory

    def write_map(self, address, data):
        """Host write of map memory bytes; address bits 46 to 0 name the byte."""
        for position, value in enumerate(bytes(data)):
            byte_address = (address + position) & MAP_MASK
            line = self.map_memory.setdefault(byte_address >> 5, bytearray(LINE_SIZE))
            line[byte_address & 31] = value

    def read_map(self, address, size):
        """Map memory bytes as the host wrote them (not through the cache)."""
        data = bytearray()
        for position in range(size):
            byte_address = (address + position) & MAP_MASK
            data.append(self.map_memory.get(byte_address >> 5, bytes(LINE_SIZE))[byte_address & 31])
        return bytes(data)

    # packet run

    def start_program(self):
        """Start from instruction 0 and commit the head, the instructions ahead of the first one
        that needs a packet, before any packet arrives; INSNS counts them now.

        The head runs on registers of its own, which take over at the next packet, so the
        registers of the last run stay readable until then."""
        finished = self.registers
        self.registers = [0] * 11
        self.registers[1] = CONTEXT_BASE
        self.registers[10] = STACK_TOP
        self.committed = 0
        self.limit = self.insn_limit
        self.head = []
        pc = 0
        while 0 <= pc < PROGRAM_SIZE and self.committed < self.limit and not self.needs_packet(pc):
            try:
                next_pc = self.execute(pc)
            except Fault:
                break
            self.head.append(pc)
            self.committed += 1
            pc = next_pc
        self.resume_pc = pc
        self.head_registers, self.registers = self.registers, finished
        self.counters['INSNS'] = (self.counters['INSNS'] + self.committed) & MASK64

    def needs_packet(self, pc):
        """Whether the instruction at pc waits for a packet: memory access, EXIT, or a fault."""
        opcode = self.program[pc] & 0xFF
        opclass = opcode & 0x07
        if opclass in (isa.LDX, isa.ST, isa.STX) or opclass == isa.LD and opcode != isa.LD_IMM64:
            return True
        return opcode == isa.EXIT | isa.JMP

    def head_length(self):
        """Instructions of the head that the program waiting for its packet has committed."""
        return self.committed if self.running else 0

    def run_packet(self, packet, trace=None, halt=False):
        """Take one packet into the next slot and run the program on it; returns a Result.

        With halt, a HALT meets the program while it holds the slot, so it ends with its verdict
        and does not start again."""
        if not self.running:
            raise RuntimeError('the core is halted; write RUN first')
        head = self.committed
        if trace is not None:
            trace += [self.trace_line(pc) for pc in self.head]
        self.start_packet(bytes(packet[:SLOT_SIZE]))
        self.counters['PACKETS'] += 1

        self.registers = self.head_registers
        pc = self.resume_pc
        try:
            while True:
                if not 0 <= pc < PROGRAM_SIZE:
                    raise Fault('other', f'fetch of instruction {pc} outside the program')
                if self.committed >= self.limit:
                    raise Fault('other', f'instruction limit {self.limit} reached at pc {pc}')
                if trace is not None:
                    trace.append(self.trace_line(pc))
                next_pc = self.execute(pc)
                self.committed += 1
                if next_pc is None:
                    break
                pc = next_pc
            verdict = self.registers[0]
            cause = 'exit'
        except Fault as fault:
            if trace is not None:
                trace.append(f'fault ({fault.cause}): {fault}')
            verdict = 0
            cause = fault.cause

        self.counters['VERDICTS'] += 1
        if cause == 'window':
            self.counters['WINDOW_FAULTS'] += 1
        if cause == 'other':
            self.counters['OTHER_FAULTS'] += 1
        self.counters['MAP_MISSES'] += self.refills
        self.counters['INSNS'] += self.committed - head
        for name, value in self.counters.items():
            self.counters[name] = value & MASK64
        result = Result(verdict, cause, self.committed, self.refills)

        # next program start, ahead of the next packet
        if halt:
            self.running = False
        else:
            self.start_program()
        return result

    def trace_line(self, pc):
        next_word = self.program[pc + 1] if pc + 1 < PROGRAM_SIZE else 0
        return f'{pc:4d}: {isa.disassemble_instruction(self.program[pc], next_word)}'

    def start_packet(self, packet):
        """Fill the next slot and set the per-packet state (window, limit, context)."""
        self.packet = packet
        self.slot = self.next_slot
        self.next_slot = (self.next_slot + 1) % SLOT_COUNT
        self.window = self.window_size(len(packet))
        self.limit = self.insn_limit
        self.context = self.build_context(packet, self.slot)
        self.refills = 0

    def window_size(self, length):
        """Bytes of the packet that loads may reach: min(len, MAX_OFFSET)."""
        return min(length, self.max_offset, SLOT_SIZE)

    def build_context(self, packet, slot):
        """The 192-byte context image of a packet in a slot."""
        context = bytearray(CONTEXT_SIZE)
        context[CONTEXT_LEN:CONTEXT_LEN + 4] = len(packet).to_bytes(4, 'little')
        context[CONTEXT_QUEUE_MAPPING:CONTEXT_QUEUE_MAPPING + 4] = slot.to_bytes(4, 'little')

        # Bytes 12 and 13 keep network order, so a 32-bit load compares against htons(ETH_P_*).
        # A packet too short to hold them gives 0 for the missing bytes.
        context[CONTEXT_PROTOCOL:CONTEXT_PROTOCOL + 2] = packet[12:14].ljust(2, b'\0')
        context[CONTEXT_DATA:CONTEXT_DATA + 4] = PACKET_BASE.to_bytes(4, 'little')
        context[CONTEXT_DATA_END:CONTEXT_DATA_END + 4] = (PACKET_BASE + len(packet)).to_bytes(4, 'little')
        return context

    # execution

    def execute(self, pc):
        """Execute the instruction at pc; returns the next pc, or None at EXIT."""
        insn = isa.decode(self.program[pc])
        if insn.dst > 10 or insn.src > 10:
            raise Unspecified(f'pc {pc}: register number above 10')
        opclass = insn.opcode & 0x07
        if opclass in (isa.ALU, isa.ALU64):
            self.alu(insn, pc)
            return pc + 1
        if opclass in (isa.JMP, isa.JMP32):
            return self.jump(insn, pc)
        if opclass == isa.LD:
            return self.load_immediate_or_packet(insn, pc)
        if opclass == isa.LDX:
            self.load_register(insn, pc)
        elif opclass == isa.ST:
            self.store(self.address(insn.dst, insn.offset), isa.SIZE_BYTES[insn.opcode & 0x18], insn.imm)
        elif insn.opcode & 0xE0 == isa.MEM:
            self.store(self.address(insn.dst, insn.offset), isa.SIZE_BYTES[insn.opcode & 0x18],
                       self.registers[insn.src])
        elif insn.opcode & 0xE0 == isa.ATOMIC:
            self.atomic(insn, pc)
        else:
            raise Unspecified(f'pc {pc}: opcode {insn.opcode:#04x}')
        return pc + 1

    def width(self, insn):
        """Operand width in bits: 64 for ALU64 and JMP, 32 for ALU and JMP32."""
        return 64 if insn.opcode & 0x07 in (isa.ALU64, isa.JMP) else 32

    def operand(self, insn, bits):
        """Source operand: the register, or imm sign-extended to 64 bits; cut to the width."""
        value = self.registers[insn.src] if insn.opcode & isa.X else insn.imm
        return value & ((1 << bits) - 1)

    def address(self, base, offset):
        return (self.registers[base] + offset) & MASK64

    # ALU

    def alu(self, insn, pc):
        """ALU and ALU64 instructions."""
        op = insn.opcode & 0xF0
        if op == isa.END:
            self.registers[insn.dst] = self.endian(insn, self.registers[insn.dst], pc)
            return
        bits = self.width(insn)
        mask = (1 << bits) - 1
        value = self.registers[insn.dst] & mask
        if op == isa.NEG and insn.opcode & isa.X:
            raise Unspecified(f'pc {pc}: NEG with a register source')
        elif op == isa.MOV and insn.offset:
            result = self.sign_extend_move(insn, bits, pc)
        elif op in (isa.DIV, isa.MOD) and insn.offset not in (0, 1):
            raise Unspecified(f'pc {pc}: DIV or MOD with offset {insn.offset}')
        else:
            result = self.alu_result(op, insn.offset, value, self.operand(insn, bits), bits)
        self.registers[insn.dst] = result & mask

    def alu_result(self, op, offset, value, operand, bits):
        """Result of a two-operand ALU operation on unsigned values of the given width."""
        shift = operand & (bits - 1)
        if op == isa.ADD:
            return value + operand
        if op == isa.SUB:
            return value - operand
        if op == isa.MUL:
            return value * operand
        if op == isa.OR:
            return value | operand
        if op == isa.AND:
            return value & operand
        if op == isa.XOR:
            return value ^ operand
        if op == isa.LSH:
            return value << shift
        if op == isa.RSH:
            return value >> shift
        if op == isa.ARSH:
            return isa.signed(value, bits) >> shift
        if op == isa.NEG:
            return -value
        if op == isa.MOV:
            return operand

        # division and modulo, unsigned with offset 0 and signed with offset 1
        if offset:
            value = isa.signed(value, bits)
            operand = isa.signed(operand, bits)
        if op == isa.DIV:
            if operand == 0:
                return 0
            return truncated_division(value, operand)
        if op == isa.MOD:
            if operand == 0:
                return value
            return value - operand * truncated_division(value, operand)
        raise Unspecified(f'ALU operation {op:#04x}')

    def sign_extend_move(self, insn, bits, pc):
        """MOVSX: sign-extend the low 8, 16 or 32 bits of the source register."""
        allowed = (8, 16, 32) if bits == 64 else (8, 16)
        if not insn.opcode & isa.X or insn.offset not in allowed:
            raise Unspecified(f'pc {pc}: MOV with offset {insn.offset}')
        return isa.signed(self.registers[insn.src], insn.offset)

    def endian(self, insn, value, pc):
        """END and BSWAP of the low imm bits."""
        if insn.imm not in (16, 32, 64) or insn.opcode == isa.END | isa.X | isa.ALU64:
            raise Unspecified(f'pc {pc}: byte swap opcode {insn.opcode:#04x} of {insn.imm} bits')
        size = insn.imm // 8
        swap = insn.opcode & 0x07 == isa.ALU64 or insn.opcode & isa.TO_BE
        if swap:
            return byte_swap(value, size)
        return value & ((1 << insn.imm) - 1)

    # jumps

    def jump(self, insn, pc):
        """JMP and JMP32 instructions; returns the next pc, or None at EXIT."""
        op = insn.opcode & 0xF0
        opclass = insn.opcode & 0x07
        if insn.opcode == isa.EXIT | isa.JMP:
            return None
        if insn.opcode == isa.JA | isa.JMP:
            return self.jump_target(pc, insn.offset)
        if insn.opcode == isa.JA | isa.JMP32:
            return self.jump_target(pc, insn.imm)
        if op in (isa.JA, isa.CALL, isa.EXIT) or op not in isa.JUMP_NAMES.values():
            raise Unspecified(f'pc {pc}: jump opcode {insn.opcode:#04x} in class {opclass}')
        bits = self.width(insn)
        value = self.registers[insn.dst] & ((1 << bits) - 1)
        if self.condition(op, value, self.operand(insn, bits), bits):
            return self.jump_target(pc, insn.offset)
        return pc + 1

    def jump_target(self, pc, delta):
        """Target of a taken jump; a target outside the program faults at the jump."""
        target = pc + 1 + delta
        if not 0 <= target < PROGRAM_SIZE:
            raise Fault('other', f'jump from {pc} to {target} outside the program')
        return target

    def condition(self, op, value, operand, bits):
        """Whether a conditional jump on unsigned values of the given width is taken."""
        signed_value = isa.signed(value, bits)
        signed_operand = isa.signed(operand, bits)
        return {
            isa.JEQ: value == operand,
            isa.JNE: value != operand,
            isa.JSET: value & operand != 0,
            isa.JGT: value > operand,
            isa.JGE: value >= operand,
            isa.JLT: value < operand,
            isa.JLE: value <= operand,
            isa.JSGT: signed_value > signed_operand,
            isa.JSGE: signed_value >= signed_operand,
            isa.JSLT: signed_value < signed_operand,
            isa.JSLE: signed_value <= signed_operand,
        }[op]

    # loads and stores

    def load_immediate_or_packet(self, insn, pc):
        """LD_IMM64, LD_ABS and LD_IND; returns the next pc."""
        mode = insn.opcode & 0xE0
        if insn.opcode == isa.LD_IMM64:
            if pc + 1 >= PROGRAM_SIZE:
                raise Fault('other', f'LD_IMM64 at {pc} runs past the program')
            high = self.program[pc + 1] >> 32
            self.registers[insn.dst] = (insn.imm & MASK32) | high << 32
            return pc + 2
        if mode in (isa.ABS, isa.IND) and insn.opcode & 0x18 != isa.DW:
            offset = insn.imm
            if mode == isa.IND:
                offset += self.registers[insn.src]
            self.registers[0] = self.legacy_load(offset & MASK64, isa.SIZE_BYTES[insn.opcode & 0x18])
            return pc + 1
        raise Unspecified(f'pc {pc}: opcode {insn.opcode:#04x} outside LD_IMM64')

    def legacy_load(self, offset, size):
        """LD_ABS and LD_IND: packet bytes in network order."""
        return int.from_bytes(self.packet_bytes(offset, size), 'big')

    def load_register(self, insn, pc):
        """LDX, plain or sign-extending."""
        size = isa.SIZE_BYTES[insn.opcode & 0x18]
        mode = insn.opcode & 0xE0
        if mode not in (isa.MEM, isa.MEMSX) or mode == isa.MEMSX and size == 8:
            raise Unspecified(f'pc {pc}: opcode {insn.opcode:#04x}')
        value = self.load(self.address(insn.src, insn.offset), size)
        if mode == isa.MEMSX:
            value = isa.signed(value, 8 * size) & MASK64
        self.registers[insn.dst] = value

    def load(self, address, size):
        """Little-endian load of size bytes from any space."""
        if CONTEXT_BASE <= address < CONTEXT_BASE + CONTEXT_SIZE:
            if address % size:
                raise Fault('other', f'misaligned context load at {address:#x}')
            offset = address - CONTEXT_BASE
            return int.from_bytes(self.context[offset:offset + size], 'little')
        if PACKET_BASE <= address < PACKET_BASE + SLOT_SIZE:
            return int.from_bytes(self.packet_bytes(address - PACKET_BASE, size), 'little')
        if STACK_BASE <= address < STACK_TOP:
            offset = self.stack_offset(address, size)
            return int.from_bytes(self.stack[offset:offset + size], 'little')
        if MAP_BASE <= address < MAP_END:
            if address + size > MAP_END:
                raise Fault('other', f'map load at {address:#x} runs past the map space')
            return int.from_bytes(self.map_load(address, size), 'little')
        raise Fault('other', f'load at {address:#x} outside every space')

    def packet_bytes(self, offset, size):
        """Packet bytes at an offset, after the window check."""
        if offset + size > self.window:
            raise Fault('window', f'packet load of {size} at {offset:#x}, window {self.window}')
        return self.packet[offset:offset + size]

    def stack_offset(self, address, size):
        """Offset into the stack of an aligned access; other addresses fault."""
        if not STACK_BASE <= address < STACK_TOP:
            raise Fault('other', f'store or atomic at {address:#x} outside the stack')
        if address % size:
            raise Fault('other', f'misaligned stack access at {address:#x}')
        return address - STACK_BASE

    def store(self, address, size, value):
        """ST and STX: little-endian store to the stack."""
        offset = self.stack_offset(address, size)
        self.stack[offset:offset + size] = (value & ((1 << 8 * size) - 1)).to_bytes(size, 'little')

    def atomic(self, insn, pc):
        """Atomic read, modify and write of a stack word."""
        size = isa.SIZE_BYTES[insn.opcode & 0x18]
        if size not in (4, 8):
            raise Fault('other', f'atomic of {size} bytes')
        address = self.address(insn.dst, insn.offset)
        offset = self.stack_offset(address, size)
        mask = (1 << 8 * size) - 1
        old = int.from_bytes(self.stack[offset:offset + size], 'little')
        source = self.registers[insn.src] & mask
        op = insn.imm

        if op & ~isa.FETCH in (isa.ADD, isa.OR, isa.AND, isa.XOR):
            new = self.alu_result(op & ~isa.FETCH, 0, old, source, 8 * size)
            if op & isa.FETCH:
                self.registers[insn.src] = old
        elif op == isa.XCHG:
            new = source
            self.registers[insn.src] = old
        elif op == isa.CMPXCHG:
            new = source if self.registers[0] & mask == old else old
            self.registers[0] = old
        else:
            raise Unspecified(f'pc {pc}: atomic operation {op:#x}')
        self.stack[offset:offset + size] = (new & mask).to_bytes(size, 'little')

    # map cache

    def map_load(self, address, size):
        """Map bytes through the cache; each line that misses is refilled in order."""
        first = address >> 5
        last = (address + size - 1) >> 5
        lines = b''.join(self.cache_line(line) for line in range(first, last + 1))
        start = address & 31
        return lines[start:start + size]

    def cache_line(self, line):
        """Data of one map line (address bits 63 to 5) from the cache, after a refill on a miss."""
        index = line % CACHE_LINES
        tag = line >> 8 & TAG_MASK
        if not (self.cache_valid[index] and self.cache_tag[index] == tag):
            self.refill(line)
        return self.cache_data[index]

    def refill(self, line):
        """Fill one line from map memory, as a map_req and map_rsp pair would."""
        index = line % CACHE_LINES
        self.refill_log.append(line << 5)
        self.cache_data[index] = bytes(self.map_memory.get(line & (MAP_MASK >> 5), bytes(LINE_SIZE)))
        self.cache_tag[index] = line >> 8 & TAG_MASK
        self.cache_valid[index] = True
        self.refills += 1
