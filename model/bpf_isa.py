"""eBPF instruction encoding, assembler and disassembler for the Allier-BPF model and testbench."""

import re
from collections import namedtuple

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# instruction classes
LD = 0x00
LDX = 0x01
ST = 0x02
STX = 0x03
ALU = 0x04
JMP = 0x05
JMP32 = 0x06
ALU64 = 0x07

# source operand
K = 0x00
X = 0x08

# ALU operations
ADD = 0x00
SUB = 0x10
MUL = 0x20
DIV = 0x30
OR = 0x40
AND = 0x50
LSH = 0x60
RSH = 0x70
NEG = 0x80
MOD = 0x90
XOR = 0xA0
MOV = 0xB0
ARSH = 0xC0
END = 0xD0

# byte order of END, in the source bit
TO_LE = 0x00
TO_BE = 0x08

# jump operations
JA = 0x00
JEQ = 0x10
JGT = 0x20
JGE = 0x30
JSET = 0x40
JNE = 0x50
JSGT = 0x60
JSGE = 0x70
CALL = 0x80
EXIT = 0x90
JLT = 0xA0
JLE = 0xB0
JSLT = 0xC0
JSLE = 0xD0

# access sizes
W = 0x00
H = 0x08
B = 0x10
DW = 0x18
SIZE_BYTES = {W: 4, H: 2, B: 1, DW: 8}

# access modes
IMM = 0x00
ABS = 0x20
IND = 0x40
MEM = 0x60
MEMSX = 0x80
ATOMIC = 0xC0

# atomic operations, in imm
FETCH = 0x01
XCHG = 0xE0 | FETCH
CMPXCHG = 0xF0 | FETCH

LD_IMM64 = IMM | DW | LD

Insn = namedtuple('Insn', 'opcode dst src offset imm')


class AsmError(ValueError):
    """Assembler input that cannot be encoded."""


def signed(value, bits):
    """Read the low bits of value as a two's complement number."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def encode(opcode, dst=0, src=0, offset=0, imm=0):
    """Pack one instruction into a 64-bit word (opcode 7:0, dst 11:8, src 15:12, off 31:16, imm 63:32)."""
    if not 0 <= opcode <= 0xFF or not 0 <= dst <= 15 or not 0 <= src <= 15:
        raise AsmError(f'field out of range: opcode {opcode:#x}, dst {dst}, src {src}')
    if not -(1 << 15) <= offset < (1 << 16):
        raise AsmError(f'offset {offset} does not fit 16 bits')
    if not -(1 << 31) <= imm < (1 << 32):
        raise AsmError(f'immediate {imm:#x} does not fit 32 bits')
    return opcode | dst << 8 | src << 12 | (offset & 0xFFFF) << 16 | (imm & MASK32) << 32


def decode(word):
    """Split a 64-bit word into an Insn with signed offset and imm."""
    return Insn(word & 0xFF, word >> 8 & 0xF, word >> 12 & 0xF,
                signed(word >> 16, 16), signed(word >> 32, 32))


# mnemonic tables
ALU_NAMES = {
    'add': (ADD, 0), 'sub': (SUB, 0), 'mul': (MUL, 0), 'div': (DIV, 0), 'sdiv': (DIV, 1),
    'or': (OR, 0), 'and': (AND, 0), 'lsh': (LSH, 0), 'rsh': (RSH, 0), 'mod': (MOD, 0),
    'smod': (MOD, 1), 'xor': (XOR, 0), 'mov': (MOV, 0), 'arsh': (ARSH, 0),
}
JUMP_NAMES = {
    'jeq': JEQ, 'jgt': JGT, 'jge': JGE, 'jset': JSET, 'jne': JNE, 'jsgt': JSGT,
    'jsge': JSGE, 'jlt': JLT, 'jle': JLE, 'jslt': JSLT, 'jsle': JSLE,
}
SIZE_NAMES = {'b': B, 'h': H, 'w': W, 'dw': DW}
ATOMIC_NAMES = {
    'add': ADD, 'or': OR, 'and': AND, 'xor': XOR,
    'fetch_add': ADD | FETCH, 'fetch_or': OR | FETCH, 'fetch_and': AND | FETCH,
    'fetch_xor': XOR | FETCH, 'xchg': XCHG, 'cmpxchg': CMPXCHG,
}
ENDIAN_NAMES = {'le': ALU | TO_LE, 'be': ALU | TO_BE, 'bswap': ALU64 | TO_LE}

ALU_OPS = '|'.join(ALU_NAMES)
JUMP_OPS = '|'.join(JUMP_NAMES)
ATOMIC_OPS = '|'.join(ATOMIC_NAMES)
SIZES = 'dw|b|h|w'
MEMORY_OPERAND = re.compile(r'\[\s*r(\d+)\s*(?:([+-])\s*(\w+)\s*)?\]')


def parse_register(text):
    match = re.fullmatch(r'r(\d+)', text)
    if not match or int(match.group(1)) > 10:
        raise AsmError(f'bad register {text!r}')
    return int(match.group(1))


def parse_number(text):
    try:
        return int(text, 0)
    except ValueError:
        raise AsmError(f'bad number {text!r}') from None


def parse_memory(text):
    match = MEMORY_OPERAND.fullmatch(text)
    if not match:
        raise AsmError(f'bad memory operand {text!r}')
    register = parse_register('r' + match.group(1))
    offset = parse_number(match.group(3)) if match.group(3) else 0
    return register, -offset if match.group(2) == '-' else offset


def is_register(text):
    return re.fullmatch(r'r\d+', text) is not None


def parse_target(text, pc, labels):
    if re.fullmatch(r'[+-]?\d+', text):
        return int(text)
    if text not in labels:
        raise AsmError(f'unknown label {text!r}')
    return labels[text] - pc - 1


def expect_operands(mnemonic, operands, count):
    if len(operands) != count:
        raise AsmError(f'{mnemonic} takes {count} operands, got {len(operands)}')


def assemble_instruction(mnemonic, operands, pc=0, labels=None):
    """Encode one instruction; returns a list of one word, or two for lddw."""
    labels = labels or {}
    match = re.fullmatch(rf'({ALU_OPS})(64|32)', mnemonic)
    if match:
        expect_operands(mnemonic, operands, 2)
        op, offset = ALU_NAMES[match.group(1)]
        opclass = ALU64 if match.group(2) == '64' else ALU
        dst = parse_register(operands[0])
        if is_register(operands[1]):
            return [encode(op | X | opclass, dst, parse_register(operands[1]), offset)]
        return [encode(op | K | opclass, dst, 0, offset, parse_number(operands[1]))]

    match = re.fullmatch(r'(neg|movsx)(64|32)', mnemonic)
    if match:
        opclass = ALU64 if match.group(2) == '64' else ALU
        if match.group(1) == 'neg':
            expect_operands(mnemonic, operands, 1)
            return [encode(NEG | K | opclass, parse_register(operands[0]))]
        expect_operands(mnemonic, operands, 3)
        return [encode(MOV | X | opclass, parse_register(operands[0]), parse_register(operands[1]),
                       parse_number(operands[2]))]

    match = re.fullmatch(r'(le|be|bswap)(16|32|64)', mnemonic)
    if match:
        expect_operands(mnemonic, operands, 1)
        return [encode(END | ENDIAN_NAMES[match.group(1)], parse_register(operands[0]), 0, 0,
                       int(match.group(2)))]

    match = re.fullmatch(rf'({JUMP_OPS})(32)?', mnemonic)
    if match:
        expect_operands(mnemonic, operands, 3)
        op = JUMP_NAMES[match.group(1)]
        opclass = JMP32 if match.group(2) else JMP
        dst = parse_register(operands[0])
        offset = parse_target(operands[2], pc, labels)
        if is_register(operands[1]):
            return [encode(op | X | opclass, dst, parse_register(operands[1]), offset)]
        return [encode(op | K | opclass, dst, 0, offset, parse_number(operands[1]))]

    if mnemonic == 'ja':
        expect_operands(mnemonic, operands, 1)
        return [encode(JA | JMP, offset=parse_target(operands[0], pc, labels))]
    if mnemonic == 'gotol':
        expect_operands(mnemonic, operands, 1)
        return [encode(JA | JMP32, imm=parse_target(operands[0], pc, labels))]
    if mnemonic == 'call':
        expect_operands(mnemonic, operands, 1)
        return [encode(CALL | JMP, imm=parse_number(operands[0]))]
    if mnemonic == 'exit':
        expect_operands(mnemonic, operands, 0)
        return [encode(EXIT | JMP)]

    if mnemonic == 'lddw':
        expect_operands(mnemonic, operands, 2)
        value = parse_number(operands[1])
        if not -(1 << 63) <= value < (1 << 64):
            raise AsmError(f'lddw value {value:#x} does not fit 64 bits')
        value &= MASK64
        return [encode(LD_IMM64, parse_register(operands[0]), 0, 0, value & MASK32),
                encode(0, imm=value >> 32)]

    match = re.fullmatch(r'ld(abs|ind)(b|h|w)', mnemonic)
    if match:
        size = SIZE_NAMES[match.group(2)]
        if match.group(1) == 'abs':
            expect_operands(mnemonic, operands, 1)
            return [encode(ABS | size | LD, imm=parse_number(operands[0]))]
        expect_operands(mnemonic, operands, 2)
        return [encode(IND | size | LD, 0, parse_register(operands[0]), 0, parse_number(operands[1]))]

    match = re.fullmatch(rf'ldx(s?)({SIZES})', mnemonic)
    if match and not (match.group(1) and match.group(2) == 'dw'):
        expect_operands(mnemonic, operands, 2)
        mode = MEMSX if match.group(1) else MEM
        base, offset = parse_memory(operands[1])
        return [encode(mode | SIZE_NAMES[match.group(2)] | LDX, parse_register(operands[0]), base, offset)]

    match = re.fullmatch(rf'st(x?)({SIZES})', mnemonic)
    if match:
        expect_operands(mnemonic, operands, 2)
        size = SIZE_NAMES[match.group(2)]
        base, offset = parse_memory(operands[0])
        if match.group(1):
            return [encode(MEM | size | STX, base, parse_register(operands[1]), offset)]
        return [encode(MEM | size | ST, base, 0, offset, parse_number(operands[1]))]

    match = re.fullmatch(rf'atomic_({ATOMIC_OPS})(64|32)', mnemonic)
    if match:
        expect_operands(mnemonic, operands, 2)
        size = DW if match.group(2) == '64' else W
        base, offset = parse_memory(operands[0])
        return [encode(ATOMIC | size | STX, base, parse_register(operands[1]), offset,
                       ATOMIC_NAMES[match.group(1)])]

    if mnemonic == '.word':
        expect_operands(mnemonic, operands, 1)
        value = parse_number(operands[0])
        if not 0 <= value <= MASK64:
            raise AsmError(f'.word {value:#x} does not fit 64 bits')
        return [value]

    raise AsmError(f'unknown mnemonic {mnemonic!r}')


def split_line(line):
    line = line.split('#', 1)[0].strip()
    label = None
    match = re.match(r'(\w+):\s*(.*)', line)
    if match:
        label, line = match.group(1), match.group(2)
    if not line:
        return label, None, []
    mnemonic, _, rest = line.partition(' ')
    operands = [operand.strip() for operand in rest.split(',')] if rest.strip() else []
    return label, mnemonic.lower(), operands


def assemble(text):
    """Assemble program text (one instruction per line, '#' comments, 'name:' labels) into words."""
    lines = [split_line(line) for line in text.splitlines()]

    # label positions
    labels = {}
    pc = 0
    for label, mnemonic, _ in lines:
        if label:
            if label in labels:
                raise AsmError(f'label {label!r} defined twice')
            labels[label] = pc
        if mnemonic:
            pc += 2 if mnemonic == 'lddw' else 1

    # encoding
    words = []
    for number, (label, mnemonic, operands) in enumerate(lines, 1):
        if not mnemonic:
            continue
        try:
            words += assemble_instruction(mnemonic, operands, len(words), labels)
        except AsmError as error:
            raise AsmError(f'line {number}: {error}') from None
    return words


def format_number(value):
    return str(value) if -1024 < value < 1024 else ('-' if value < 0 else '') + f'{abs(value):#x}'


def format_memory(register, offset):
    return f'[r{register}{offset:+d}]' if offset else f'[r{register}]'


def format_instruction(word, next_word=0):
    insn = decode(word)
    opcode, dst, src, offset, imm = insn
    opclass = opcode & 0x07
    op = opcode & 0xF0
    source = opcode & 0x08
    size = opcode & 0x18
    mode = opcode & 0xE0
    size_name = {v: k for k, v in SIZE_NAMES.items()}[size]

    if opclass in (ALU, ALU64):
        width = '64' if opclass == ALU64 else '32'
        if op == END:
            name = {ALU | TO_LE: 'le', ALU | TO_BE: 'be', ALU64 | TO_LE: 'bswap'}.get(opclass | source, '?')
            return f'{name}{imm} r{dst}'
        if op == NEG:
            return f'neg{width} r{dst}'
        if op == MOV and offset:
            return f'movsx{width} r{dst}, r{src}, {offset}'
        name = next((n for n, v in ALU_NAMES.items() if v == (op, offset)), '?')
        operand = f'r{src}' if source else format_number(imm)
        return f'{name}{width} r{dst}, {operand}'

    if opclass in (JMP, JMP32):
        if opcode == JA | JMP:
            return f'ja {offset:+d}'
        if opcode == JA | JMP32:
            return f'gotol {imm:+d}'
        if opcode == CALL | JMP:
            return f'call {imm}'
        if opcode == EXIT | JMP:
            return 'exit'
        name = next((n for n, v in JUMP_NAMES.items() if v == op), '?')
        width = '32' if opclass == JMP32 else ''
        operand = f'r{src}' if source else format_number(imm)
        return f'{name}{width} r{dst}, {operand}, {offset:+d}'

    if opcode == LD_IMM64:
        return f'lddw r{dst}, {format_number((imm & MASK32) | (next_word >> 32) << 32)}'
    if opclass == LD and mode == ABS:
        return f'ldabs{size_name} {format_number(imm)}'
    if opclass == LD and mode == IND:
        return f'ldind{size_name} r{src}, {format_number(imm)}'
    if opclass == LDX:
        sign = 's' if mode == MEMSX else ''
        return f'ldx{sign}{size_name} r{dst}, {format_memory(src, offset)}'
    if opclass == ST:
        return f'st{size_name} {format_memory(dst, offset)}, {format_number(imm)}'
    if opclass == STX and mode == MEM:
        return f'stx{size_name} {format_memory(dst, offset)}, r{src}'
    if opclass == STX and mode == ATOMIC:
        name = next((n for n, v in ATOMIC_NAMES.items() if v == imm), '?')
        width = '64' if size == DW else '32'
        return f'atomic_{name}{width} {format_memory(dst, offset)}, r{src}'
    return '?'


def disassemble_instruction(word, next_word=0):
    """Text of one instruction (next_word is the second slot of lddw); '.word' if not encodable."""
    text = format_instruction(word, next_word)

    # Anything the assembler would not encode back to the same word is shown raw, so messages
    # never hide a field such as a reserved offset.
    try:
        mnemonic, _, rest = text.partition(' ')
        operands = [operand.strip() for operand in rest.split(',')] if rest else []
        if assemble_instruction(mnemonic, operands)[0] == word:
            return text
    except AsmError:
        pass
    return f'.word {word:#018x}'


def disassemble(words):
    """Assembler text for a list of words, one line per instruction (lddw takes two words)."""
    lines = []
    index = 0
    while index < len(words):
        word = words[index]
        if word & 0xFF == LD_IMM64 and index + 1 < len(words):
            lines.append(disassemble_instruction(word, words[index + 1]))
            index += 2
        else:
            lines.append(disassemble_instruction(word))
            index += 1
    return lines
