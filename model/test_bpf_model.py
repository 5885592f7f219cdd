"""Tests of the Allier-BPF reference model and assembler, each shown to catch a broken model."""

import random
import unittest

try:
    from . import bpf_isa as isa
    from . import bpf_model as model
except ImportError:
    import bpf_isa as isa
    import bpf_model as model

Core = model.Core
Fault = model.Fault
OKAY = model.OKAY
SLVERR = model.SLVERR
MASK64 = isa.MASK64

# Ethernet, IPv4 and UDP headers of a 64-byte frame
FRAME = bytes.fromhex(
    'ffffffffffff' '020000000001' '0800'
    '45000032' '12344000' '40110000' 'c0a80001' 'c0a80002'
    '04d2162e' '001e0000'
).ljust(64, b'\x5a')

# source lines ending with r0, and the wanted r0
ALU_CASES = [
    ('div64 by zero register', 'mov64 r0, 7\ndiv64 r0, r2', 0),
    ('div64 by zero immediate', 'mov64 r0, 7\ndiv64 r0, 0', 0),
    ('div32 by zero', 'lddw r0, 0xffff_ffff_0000_0005\ndiv32 r0, r2', 0),
    ('sdiv64 by zero', 'mov64 r0, -5\nsdiv64 r0, r2', 0),
    ('mod64 by zero keeps dst', 'lddw r0, 0x1234_5678_9abc_def0\nmod64 r0, r2', 0x1234_5678_9abc_def0),
    ('mod32 by zero zero-extends', 'lddw r0, 0x1234_5678_9abc_def0\nmod32 r0, 0', 0x9abc_def0),
    ('smod64 by zero keeps dst', 'mov64 r0, -5\nsmod64 r0, 0', MASK64 - 4),
    ('smod32 by zero zero-extends', 'mov64 r0, -5\nsmod32 r0, r2', 0xffff_fffb),
    ('sdiv64 overflow', 'lddw r0, 0x8000_0000_0000_0000\nsdiv64 r0, -1', 0x8000_0000_0000_0000),
    ('smod64 overflow', 'lddw r0, 0x8000_0000_0000_0000\nsmod64 r0, -1', 0),
    ('sdiv32 overflow', 'mov32 r0, 0x8000_0000\nsdiv32 r0, -1', 0x8000_0000),
    ('smod32 overflow', 'mov32 r0, 0x8000_0000\nmov64 r2, -1\nsmod32 r0, r2', 0),
    ('sdiv64 rounds toward zero', 'mov64 r0, -7\nsdiv64 r0, 2', MASK64 - 2),
    ('smod64 takes the sign of the dividend', 'mov64 r0, -7\nsmod64 r0, 2', MASK64),
    ('smod64 negative divisor', 'mov64 r0, 7\nsmod64 r0, -2', 1),
    ('sdiv32 negative', 'mov32 r0, -7\nsdiv32 r0, 2', 0xffff_fffd),
    ('div64 immediate is sign-extended', 'mov64 r0, -1\ndiv64 r0, -1', 1),
    ('div32 immediate is unsigned', 'mov32 r0, -2\ndiv32 r0, 2', 0x7fff_ffff),
    ('mod64 unsigned', 'mov64 r0, -1\nmod64 r0, 10', 5),
    ('lsh64 count masked to 6 bits', 'mov64 r0, 1\nmov64 r2, 65\nlsh64 r0, r2', 2),
    ('lsh32 count masked to 5 bits', 'mov64 r0, 1\nmov64 r2, 33\nlsh32 r0, r2', 2),
    ('rsh64 immediate count masked', 'mov64 r0, 0x80\nrsh64 r0, 68', 8),
    ('rsh32 ignores the high half', 'lddw r0, 0xffff_ffff_0000_0010\nrsh32 r0, 4', 1),
    ('arsh64', 'lddw r0, 0x8000_0000_0000_0000\narsh64 r0, 63', MASK64),
    ('arsh32 zero-extends', 'mov32 r0, 0x8000_0000\narsh32 r0, 4', 0xf800_0000),
    ('add32 wraps', 'mov32 r0, -1\nadd32 r0, 1', 0),
    ('add32 clears the high half', 'mov64 r0, -1\nadd32 r0, 0', 0xffff_ffff),
    ('sub64 wraps', 'mov64 r0, 0\nsub64 r0, 1', MASK64),
    ('mov32 immediate zero-extends', 'mov32 r0, -1', 0xffff_ffff),
    ('mov64 immediate sign-extends', 'mov64 r0, -1', MASK64),
    ('mov32 register clears the high half', 'mov64 r2, -1\nmov32 r0, r2', 0xffff_ffff),
    ('mul64 wraps', 'lddw r0, 0x1_0000_0001\nmul64 r0, r0', 0x2_0000_0001),
    ('mul32 wraps', 'mov32 r0, 0x10000\nmul32 r0, 0x10001', 0x10000),
    ('neg64', 'mov64 r0, 5\nneg64 r0', MASK64 - 4),
    ('neg32', 'mov64 r0, 5\nneg32 r0', 0xffff_fffb),
    ('or, and, xor', 'mov64 r0, 0xf0\nor64 r0, 0x0f\nand64 r0, 0x3c\nxor64 r0, 0x101', 0x13d),
    ('movsx64 8', 'mov64 r2, 0x180\nmovsx64 r0, r2, 8', 0xffff_ffff_ffff_ff80),
    ('movsx64 16', 'mov64 r2, 0x18000\nmovsx64 r0, r2, 16', 0xffff_ffff_ffff_8000),
    ('movsx64 32', 'lddw r2, 0x1_8000_0000\nmovsx64 r0, r2, 32', 0xffff_ffff_8000_0000),
    ('movsx32 8', 'mov64 r2, 0x80\nmovsx32 r0, r2, 8', 0xffff_ff80),
    ('movsx32 16 positive', 'mov64 r2, 0x17fff\nmovsx32 r0, r2, 16', 0x7fff),
    ('le16', 'lddw r0, 0x1122_3344_5566_7788\nle16 r0', 0x7788),
    ('le32', 'lddw r0, 0x1122_3344_5566_7788\nle32 r0', 0x5566_7788),
    ('le64', 'lddw r0, 0x1122_3344_5566_7788\nle64 r0', 0x1122_3344_5566_7788),
    ('be16', 'lddw r0, 0x1122_3344_5566_7788\nbe16 r0', 0x8877),
    ('be32', 'lddw r0, 0x1122_3344_5566_7788\nbe32 r0', 0x8877_6655),
    ('be64', 'lddw r0, 0x1122_3344_5566_7788\nbe64 r0', 0x8877_6655_4433_2211),
    ('bswap16', 'lddw r0, 0x1122_3344_5566_7788\nbswap16 r0', 0x8877),
    ('bswap32', 'lddw r0, 0x1122_3344_5566_7788\nbswap32 r0', 0x8877_6655),
    ('bswap64', 'lddw r0, 0x1122_3344_5566_7788\nbswap64 r0', 0x8877_6655_4433_2211),
    ('lddw', 'lddw r0, 0x8000_0000_0040', 0x8000_0000_0040),
]

# setup lines, a jump to 'taken', and whether it is taken
JUMP_CASES = [
    ('jeq32 compares the low half', 'lddw r2, 0x1_0000_0000', 'jeq32 r2, 0, taken', True),
    ('jeq compares 64 bits', 'lddw r2, 0x1_0000_0000', 'jeq r2, 0, taken', False),
    ('jgt is unsigned', 'mov64 r2, -1', 'jgt r2, 0, taken', True),
    ('jsgt is signed', 'mov64 r2, -1', 'jsgt r2, 0, taken', False),
    ('jeq immediate is sign-extended', 'mov64 r2, -1', 'jeq r2, -1, taken', True),
    ('jeq32 immediate', 'mov32 r2, -1', 'jeq32 r2, -1, taken', True),
    ('jeq with a zero-extended register', 'mov32 r2, -1', 'jeq r2, -1, taken', False),
    ('jslt32 takes the sign from bit 31', 'mov32 r2, 0x8000_0000', 'jslt32 r2, 0, taken', True),
    ('jslt takes the sign from bit 63', 'mov32 r2, 0x8000_0000', 'jslt r2, 0, taken', False),
    ('jset taken', 'mov64 r2, 0x10', 'jset r2, 0x30, taken', True),
    ('jset not taken', 'mov64 r2, 0x10', 'jset r2, 0x20, taken', False),
    ('jge equal', 'mov64 r2, 5', 'jge r2, 5, taken', True),
    ('jle below', 'mov64 r2, 5', 'jle r2, 4, taken', False),
    ('jlt', 'mov64 r2, 5', 'jlt r2, 6, taken', True),
    ('jsge', 'mov64 r2, 5', 'jsge r2, -1, taken', True),
    ('jsle', 'mov64 r2, 5', 'jsle r2, -1, taken', False),
    ('jne equal', 'mov64 r2, 5', 'jne r2, 5, taken', False),
    ('jlt register', 'mov64 r2, 3\nmov64 r3, 4', 'jlt r2, r3, taken', True),
    ('jgt32 register', 'lddw r2, 0x1_0000_0001\nmov64 r3, 2', 'jgt32 r2, r3, taken', False),
    ('jgt register', 'lddw r2, 0x1_0000_0001\nmov64 r3, 2', 'jgt r2, r3, taken', True),
    ('jsgt32 register', 'mov32 r2, 1\nmov32 r3, -1', 'jsgt32 r2, r3, taken', True),
    ('ja', '', 'ja taken', True),
    ('gotol', '', 'gotol taken', True),
]

# operation, memory word, r3, r0 before; then wanted memory word, r3 and r0
M = 0x1111_2222_0000_000c
S = 0xffff_ffff_0000_000a
ATOMIC_CASES = [
    ('atomic_add64', M, S, 0, 0x1111_2221_0000_0016, S, 0),
    ('atomic_fetch_add64', M, S, 0, 0x1111_2221_0000_0016, M, 0),
    ('atomic_or64', M, S, 0, 0xffff_ffff_0000_000e, S, 0),
    ('atomic_fetch_or64', M, S, 0, 0xffff_ffff_0000_000e, M, 0),
    ('atomic_and64', M, S, 0, 0x1111_2222_0000_0008, S, 0),
    ('atomic_fetch_and64', M, S, 0, 0x1111_2222_0000_0008, M, 0),
    ('atomic_xor64', M, S, 0, 0xeeee_dddd_0000_0006, S, 0),
    ('atomic_fetch_xor64', M, S, 0, 0xeeee_dddd_0000_0006, M, 0),
    ('atomic_xchg64', M, S, 0, S, M, 0),
    ('atomic_cmpxchg64', M, S, M, S, S, M),
    ('atomic_cmpxchg64', M, S, M + 1, M, S, M),
    ('atomic_cmpxchg64', M, S, M ^ 1 << 40, M, S, M),
    ('atomic_add32', M, S, 0, 0x1111_2222_0000_0016, S, 0),
    ('atomic_add32', 0x0000_0001_ffff_ffff, 1, 0, 0x0000_0001_0000_0000, 1, 0),
    ('atomic_fetch_add32', M, S, 0, 0x1111_2222_0000_0016, 0xc, 0),
    ('atomic_or32', M, S, 0, 0x1111_2222_0000_000e, S, 0),
    ('atomic_fetch_or32', M, S, 0, 0x1111_2222_0000_000e, 0xc, 0),
    ('atomic_and32', M, S, 0, 0x1111_2222_0000_0008, S, 0),
    ('atomic_fetch_and32', M, S, 0, 0x1111_2222_0000_0008, 0xc, 0),
    ('atomic_xor32', M, S, 0, 0x1111_2222_0000_0006, S, 0),
    ('atomic_fetch_xor32', M, S, 0, 0x1111_2222_0000_0006, 0xc, 0),
    ('atomic_xchg32', M, S, 0, 0x1111_2222_0000_000a, 0xc, 0),
    ('atomic_cmpxchg32', M, S, 0xdead_0000_0000_000c, 0x1111_2222_0000_000a, S, 0xc),
    ('atomic_cmpxchg32', M, S, 0x0000_0001_0000_000d, M, S, 0xc),
]

MAP_PROGRAM = '''
    lddw r2, {address:#x}
    ldx{size} r0, [r2+0]
    exit
'''


def map_program(address, size='dw'):
    return MAP_PROGRAM.format(address=address, size=size)


class ModelChecks:
    """Checks of the model; the mutant tests rerun them on broken models."""

    core_class = Core
    assemble = staticmethod(isa.assemble)
    disassemble = staticmethod(isa.disassemble)

    # helpers

    def start_core(self, source, max_offset=None, insn_limit=None):
        core = self.core_class()
        core.load_program(self.assemble(source))
        if max_offset is not None:
            self.assertEqual(core.write_register(model.MAX_OFFSET, max_offset), OKAY)
        if insn_limit is not None:
            self.assertEqual(core.write_register(model.INSN_LIMIT, insn_limit), OKAY)
        core.run()
        return core

    def run_source(self, source, packet=FRAME, **settings):
        return self.start_core(source, **settings).run_packet(packet)

    def check_result(self, source, verdict, cause='exit', packet=FRAME, **settings):
        result = self.run_source(source, packet, **settings)
        self.assertEqual((result.verdict, result.cause), (verdict, cause), f'program:\n{source}')
        return result

    def check_alu_case(self, source, wanted):
        self.check_result(source + '\nexit', wanted)

    def check_jump_case(self, setup, jump, taken):
        source = f'{setup}\n{jump}\nmov64 r0, 0\nexit\ntaken: mov64 r0, 1\nexit'
        self.check_result(source, int(taken))

    def check_atomic_case(self, operation, memory, source, r0, wanted_memory, wanted_source, wanted_r0):
        program = f'''
            lddw r2, {memory:#x}
            stxdw [r10-8], r2
            lddw r3, {source:#x}
            lddw r0, {r0:#x}
            {operation} [r10-8], r3
            ldxdw r4, [r10-8]
            exit
        '''
        core = self.start_core(program)
        result = core.run_packet(FRAME)
        self.assertEqual(result.cause, 'exit')
        registers = core.registers
        self.assertEqual((registers[4], registers[3], registers[0]),
                         (wanted_memory, wanted_source, wanted_r0), operation)

    # assembler

    def test_encoding_fields(self):
        cases = [
            ('mov64 r0, 1', 0x0000_0001_0000_00b7),
            ('ldxh r2, [r1+16]', 0x0000_0000_0010_1269),
            ('jne r2, 0x0800, +5', 0x0000_0800_0005_0255),
            ('ldabsh 12', 0x0000_000c_0000_0028),
            ('ldindb r3, 14', 0x0000_000e_0000_3050),
            ('stxdw [r10-8], r3', 0x0000_0000_fff8_3a7b),
            ('stw [r10-4], -1', 0xffff_ffff_fffc_0a62),
            ('atomic_add64 [r10-8], r2', 0x0000_0000_fff8_2adb),
            ('atomic_cmpxchg32 [r10-8], r2', 0x0000_00f1_fff8_2ac3),
            ('sdiv64 r1, r2', 0x0000_0000_0001_213f),
            ('movsx64 r3, r2, 16', 0x0000_0000_0010_23bf),
            ('be16 r3', 0x0000_0010_0000_03dc),
            ('bswap32 r3', 0x0000_0020_0000_03d7),
            ('ldxsw r1, [r2+4]', 0x0000_0000_0004_2181),
            ('gotol -3', 0xffff_fffd_0000_0006),
            ('call 12', 0x0000_000c_0000_0085),
            ('exit', 0x0000_0000_0000_0095),
        ]
        for text, word in cases:
            with self.subTest(text):
                self.assertEqual(self.assemble(text), [word])

    def test_lddw_two_slots(self):
        self.assertEqual(self.assemble('lddw r1, 0x8000_0000_0040'),
                         [0x0000_0040_0000_0118, 0x0000_8000_0000_0000])
        self.assertEqual(self.assemble('lddw r0, -1'), [0xffff_ffff_0000_0018, 0xffff_ffff_0000_0000])

    def test_labels(self):
        words = self.assemble('''
            start: jeq r1, 0, done
            lddw r2, 5
            ja start
            done: exit
        ''')
        self.assertEqual([isa.decode(word).offset for word in words], [3, 0, 0, -4, 0])

    def test_disassembly_round_trip(self):
        source = '''
            mov64 r0, 1
            ldxh r2, [r1+16]
            jne r2, 0x800, +5
            ldabsh 12
            ldindw r3, -4
            lddw r1, 0x800000000040
            stxdw [r10-8], r3
            stb [r10-1], 7
            atomic_fetch_xor32 [r10-8], r2
            movsx32 r3, r2, 8
            smod64 r4, -3
            neg32 r4
            le64 r5
            jsle32 r1, r2, -11
            gotol +2
            ldxsh r6, [r2]
            exit
        '''
        lines = [line.strip() for line in source.strip().splitlines()]
        words = isa.assemble(source)
        self.assertEqual(self.disassemble(words), lines)
        self.assertEqual(isa.assemble('\n'.join(self.disassemble(words))), words)
        reserved = isa.encode(isa.DIV | isa.K | isa.ALU64, 1, 0, 2, 7)
        self.assertEqual(self.disassemble([reserved]), [f'.word {reserved:#018x}'])

    def test_assembler_errors(self):
        for text in ('mov64 r11, 1', 'mov32 r0, 0x1_0000_0000', 'ldxdw r0, r1', 'jeq r1, 0, nowhere',
                     'frob r0', 'add64 r0', 'a: exit\na: exit'):
            with self.subTest(text), self.assertRaises(isa.AsmError):
                self.assemble(text)

    # arithmetic and jumps

    def test_alu_cases(self):
        for name, source, wanted in ALU_CASES:
            with self.subTest(name):
                self.check_alu_case(source, wanted)

    def test_jump_cases(self):
        for name, setup, jump, taken in JUMP_CASES:
            with self.subTest(name):
                self.check_jump_case(setup, jump, taken)

    def test_jumps_outside_program(self):
        result = self.check_result('ja +2047', 0, 'other')
        self.assertEqual(result.insns_committed, 0)
        result = self.check_result('mov64 r0, 1\nja -3', 0, 'other')
        self.assertEqual(result.insns_committed, 1)
        self.check_result('mov64 r0, 1\ngotol +5000', 0, 'other')
        self.check_result('jeq r2, 1, +3000\nmov64 r0, 3\nexit', 3)

        # running off the end, and LD_IMM64 in the last slot
        core = self.core_class()
        core.load_program(self.assemble('ja +2046'))
        core.load_program(self.assemble('mov64 r0, 9'), start=2047)
        core.run()
        self.assertEqual(core.run_packet(FRAME), (0, 'other', 2, 0))
        core.halt()
        core.load_program(self.assemble('lddw r0, 5')[:1], start=2047)
        core.run()
        self.assertEqual(core.run_packet(FRAME), (0, 'other', 1, 0))

    def test_instruction_limit(self):
        loop = 'mov64 r0, 1\nloop: add64 r0, 1\nja loop'
        self.assertEqual(self.run_source(loop, insn_limit=10), (0, 'other', 10, 0))
        self.assertEqual(self.run_source(loop), (0, 'other', 0x1000, 0))
        self.assertEqual(self.run_source('mov64 r0, 7\nexit', insn_limit=2), (7, 'exit', 2, 0))
        self.assertEqual(self.run_source('mov64 r0, 7\nexit', insn_limit=1), (0, 'other', 1, 0))
        self.assertEqual(self.run_source('mov64 r0, 7\nexit', insn_limit=0), (0, 'other', 0, 0))
        self.assertEqual(self.run_source('lddw r0, 5\nexit', insn_limit=2), (5, 'exit', 2, 0))

        # the limit is bits 15 to 0, taken at packet start
        core = self.start_core(loop, insn_limit=0x1_0005)
        self.assertEqual(core.read_register(model.INSN_LIMIT), (OKAY, 5))
        self.assertEqual(core.run_packet(FRAME).insns_committed, 5)
        core.write_register(model.INSN_LIMIT, 8)
        self.assertEqual(core.run_packet(FRAME).insns_committed, 8)

    # atomics and the stack

    def test_atomic_cases(self):
        for case in ATOMIC_CASES:
            with self.subTest(case[0]):
                self.check_atomic_case(*case)

        # a 32-bit atomic on the upper word of a doubleword
        program = f'''
            lddw r2, {M:#x}
            stxdw [r10-8], r2
            mov64 r3, 0xa
            atomic_add32 [r10-4], r3
            ldxdw r0, [r10-8]
            exit
        '''
        self.check_result(program, 0x1111_222c_0000_000c)

    def test_atomic_faults(self):
        byte_atomic = isa.encode(isa.ATOMIC | isa.B | isa.STX, 10, 3, -8, isa.ADD)
        half_atomic = isa.encode(isa.ATOMIC | isa.H | isa.STX, 10, 3, -8, isa.ADD)
        for name, source in [
            ('context', 'atomic_add64 [r1+0], r3'),
            ('packet', 'lddw r2, 0x10000\natomic_add32 [r2+0], r3'),
            ('map', 'lddw r2, 0x8000_0000_0000\natomic_xchg64 [r2+0], r3'),
            ('misaligned', 'atomic_add64 [r10-4], r3'),
            ('below the stack', 'atomic_add64 [r10-520], r3'),
            ('byte size', f'.word {byte_atomic:#x}'),
            ('half word size', f'.word {half_atomic:#x}'),
        ]:
            with self.subTest(name):
                self.check_result(f'mov64 r0, 1\n{source}\nexit', 0, 'other')

    def test_store_faults(self):
        for name, source in [
            ('context', 'stxw [r1+0], r3'),
            ('packet', 'lddw r2, 0x10000\nstb [r2+0], 1'),
            ('map', 'lddw r2, 0x8000_0000_0000\nstxdw [r2+0], r3'),
            ('misaligned stack', 'stxw [r10-6], r3'),
            ('above the stack', 'stxb [r10+0], r3'),
            ('no space', 'mov64 r2, 0x3000\nstxb [r2+0], r3'),
        ]:
            with self.subTest(name):
                self.check_result(f'mov64 r0, 1\n{source}\nexit', 0, 'other')
        self.check_result('stb [r10-1], -2\nstxh [r10-4], r10\nldxw r0, [r10-4]\nexit', 0xfe00_0200)

    def test_stack_persists_and_registers_start_at_zero(self):
        counter = 'ldxdw r0, [r10-8]\nadd64 r0, 1\nstxdw [r10-8], r0\nadd64 r6, 1\nmov64 r7, r6\nexit'
        core = self.start_core(counter)
        self.assertEqual([core.run_packet(FRAME).verdict for _ in range(3)], [1, 2, 3])
        self.assertEqual(core.registers[7], 1)

        # a core reset keeps the stack
        core.reset_core()
        core.run()
        self.assertEqual(core.run_packet(FRAME).verdict, 4)

        self.check_result('mov64 r0, r10\nexit', model.STACK_TOP)
        self.check_result('mov64 r0, r1\nexit', model.CONTEXT_BASE)
        self.check_result('mov64 r0, r9\nexit', 0)

    # packet access, byte order and the context

    def test_byte_order_ldabs_ldx(self):
        data = 'ldxw r2, [r1+76]\n'
        self.check_result('ldabsh 12\nexit', 0x0800)
        self.check_result(data + 'ldxh r0, [r2+12]\nexit', 0x0008)
        self.check_result('ldabsw 12\nexit', 0x0800_4500)
        self.check_result(data + 'ldxw r0, [r2+12]\nexit', 0x0045_0008)
        self.check_result('ldabsb 14\nexit', 0x45)
        self.check_result(data + 'ldxb r0, [r2+14]\nexit', 0x45)
        self.check_result(data + 'ldxdw r0, [r2+8]\nexit', 0x0045_0008_0100_0000)
        self.check_result('mov64 r2, 10\nldindh r2, 2\nexit', 0x0800)
        self.check_result(data + 'ldxsh r0, [r2+34]\nexit', 0xffff_ffff_ffff_d204)

        # the filter of the R2 finding passes an IPv4 frame
        ipv4 = data + 'ldxh r2, [r2+12]\nmov64 r0, 1\njne r2, 8, drop\nexit\ndrop: mov64 r0, 0\nexit'
        self.check_result(ipv4, 1)

    def test_ldabs_keeps_r1_to_r5(self):
        program = '''
            mov64 r2, 2
            mov64 r3, 3
            mov64 r4, 4
            mov64 r5, 5
            ldabsb 14
            add64 r0, r2
            add64 r0, r3
            add64 r0, r4
            add64 r0, r5
            add64 r0, r1
            exit
        '''
        self.check_result(program, 0x45 + 14 + model.CONTEXT_BASE)

    def test_context_fields(self):
        fields = [
            ('ldxw r0, [r1+0]', 64),
            ('ldxw r0, [r1+16]', 0x0008),
            ('ldxh r0, [r1+16]', 0x0008),
            ('ldxb r0, [r1+16]', 0x08),
            ('ldxb r0, [r1+17]', 0x00),
            ('ldxw r0, [r1+76]', 0x1_0000),
            ('ldxw r0, [r1+80]', 0x1_0040),
            ('ldxdw r0, [r1+72]', 0x0001_0000_0000_0000),
            ('ldxdw r0, [r1+80]', 0x1_0040),
            ('ldxw r0, [r1+4]', 0),
            ('ldxdw r0, [r1+184]', 0),
            ('ldxsw r0, [r1+0]', 64),
        ]
        for text, wanted in fields:
            with self.subTest(text):
                self.check_result(text + '\nexit', wanted)

        # protocol of an IPv6 frame, sign-extended, and of a runt
        ipv6 = FRAME[:12] + b'\x86\xdd' + FRAME[14:]
        self.check_result('ldxsb r0, [r1+16]\nexit', MASK64 - 0x79, packet=ipv6)
        self.check_result('ldxw r0, [r1+16]\nexit', 0xdd86, packet=ipv6)
        self.check_result('ldxw r0, [r1+16]\nexit', 0x0008, packet=FRAME[:13])
        self.check_result('ldxw r0, [r1+16]\nexit', 0x0000, packet=FRAME[:12])
        self.check_result('ldxw r0, [r1+0]\nexit', 12, packet=FRAME[:12])

        # slots in turn
        core = self.start_core('ldxw r0, [r1+12]\nexit')
        self.assertEqual([core.run_packet(FRAME).verdict for _ in range(6)], [0, 1, 2, 3, 0, 1])

    def test_context_faults(self):
        for text in ('ldxw r0, [r1+2]', 'ldxh r0, [r1+1]', 'ldxdw r0, [r1+4]', 'ldxb r0, [r1+192]',
                     'ldxb r0, [r1-1]', 'stw [r1+0], 1'):
            with self.subTest(text):
                self.check_result(f'mov64 r0, 1\n{text}\nexit', 0, 'other')

    def test_direct_packet_access(self):
        program = '''
            ldxw r2, [r1+76]
            ldxw r3, [r1+80]
            mov64 r4, r2
            add64 r4, 34
            jgt r4, r3, short
            ldxb r0, [r2+23]
            ldxh r5, [r2+12]
            jne r5, 0x0008, short
            exit
            short: mov64 r0, 0xff
            exit
        '''
        self.check_result(program, 0x11)
        self.check_result(program, 0x11, packet=FRAME[:34])
        self.check_result(program, 0xff, packet=FRAME[:33])

    def test_window_faults(self):
        # captured length
        self.check_result('ldabsh 62\nexit', 0x5a5a)
        self.check_result('ldabsh 63\nexit', 0, 'window')
        self.check_result('mov64 r0, 1\nldabsw 64\nexit', 0, 'window')
        self.check_result('ldxw r2, [r1+76]\nldxb r0, [r2+63]\nexit', 0x5a)
        self.check_result('ldxw r2, [r1+76]\nldxb r0, [r2+64]\nexit', 0, 'window')
        self.check_result('ldabsb 0\nexit', 0, 'window', packet=b'')
        self.check_result('mov64 r2, 60\nldindw r2, 0\nexit', 0x5a5a_5a5a)
        self.check_result('mov64 r2, 61\nldindw r2, 0\nexit', 0, 'window')
        self.check_result('mov64 r2, -1\nldindb r2, 0\nexit', 0, 'window')
        self.check_result('ldabsb -1\nexit', 0, 'window')

        # MAX_OFFSET
        self.check_result('ldabsb 19\nexit', 0x34, max_offset=20)
        self.check_result('ldabsb 20\nexit', 0, 'window', max_offset=20)
        self.check_result('ldxw r2, [r1+76]\nldxh r0, [r2+18]\nexit', 0x3412, max_offset=20)
        self.check_result('ldxw r2, [r1+76]\nldxh r0, [r2+19]\nexit', 0, 'window', max_offset=20)

        # a long packet is cut at 2,048 bytes
        long_packet = bytes(range(256)) * 12
        self.check_result('ldxw r0, [r1+0]\nexit', 2048, packet=long_packet, max_offset=0xfff)
        self.check_result('ldabsb 2047\nexit', 0xff, packet=long_packet, max_offset=0xfff)
        self.check_result('ldabsh 2047\nexit', 0, 'window', packet=long_packet, max_offset=0xfff)
        self.check_result('lddw r2, 0x107ff\nldxh r0, [r2+0]\nexit', 0, 'window', packet=long_packet)
        self.check_result('lddw r2, 0x10800\nldxb r0, [r2+0]\nexit', 0, 'other', packet=long_packet)

    # map space and cache

    def test_map_cache_staleness(self):
        core = self.start_core(map_program(0x8000_0000_0040))
        core.write_map(0x40, (0x1111).to_bytes(8, 'little'))
        self.assertEqual(core.run_packet(FRAME), (0x1111, 'exit', 3, 1))
        self.assertEqual(core.run_packet(FRAME), (0x1111, 'exit', 3, 0))

        # host write without INVALIDATE leaves the old line
        core.write_map(0x8000_0000_0040, (0x2222).to_bytes(8, 'little'))
        self.assertEqual(core.read_map(0x40, 8), (0x2222).to_bytes(8, 'little'))
        self.assertEqual(core.run_packet(FRAME), (0x1111, 'exit', 3, 0))

        # INVALIDATE is refused while running
        self.assertEqual(core.invalidate(), SLVERR)
        self.assertEqual(core.run_packet(FRAME), (0x1111, 'exit', 3, 0))

        core.halt()
        self.assertEqual(core.invalidate(), OKAY)
        core.run()
        self.assertEqual(core.run_packet(FRAME), (0x2222, 'exit', 3, 1))
        self.assertEqual(core.refill_log, [0x8000_0000_0040, 0x8000_0000_0040])
        self.assertEqual(core.counters['MAP_MISSES'], 2)

    def test_map_conflict(self):
        first = 0x8000_0000_0040
        second = first + 0x2000
        program = f'''
            lddw r2, {first:#x}
            lddw r3, {second:#x}
            ldxw r0, [r2+0]
            ldxw r4, [r3+0]
            ldxw r5, [r2+0]
            add64 r0, r4
            add64 r0, r5
            exit
        '''
        core = self.start_core(program)
        core.write_map(first, (1).to_bytes(4, 'little'))
        core.write_map(second, (0x100).to_bytes(4, 'little'))
        self.assertEqual(core.run_packet(FRAME), (0x102, 'exit', 8, 3))

    def test_line_crossing_map_load(self):
        core = self.start_core(map_program(0x8000_0000_005c))
        core.write_map(0x40, bytes(range(0x40, 0x80)))
        self.assertEqual(core.run_packet(FRAME), (0x6362_6160_5f5e_5d5c, 'exit', 3, 2))
        self.assertEqual(core.refill_log, [0x8000_0000_0040, 0x8000_0000_0060])

        # the second line is stale until invalidated
        core.write_map(0x60, b'\xaa\xbb')
        self.assertEqual(core.run_packet(FRAME), (0x6362_6160_5f5e_5d5c, 'exit', 3, 0))
        core.halt()
        core.invalidate()
        core.run()
        self.assertEqual(core.run_packet(FRAME), (0x6362_bbaa_5f5e_5d5c, 'exit', 3, 2))

        # only the evicted second line is refilled
        core.write_map(0x60, b'\xcc')
        core.halt()
        core.load_program(self.assemble('lddw r2, 0x8000_0000_2060\nldxb r0, [r2+0]\nexit'), start=10)
        core.load_program(self.assemble('ja +9'), start=0)
        core.run()
        core.run_packet(FRAME)
        core.halt()
        core.load_program(self.assemble(map_program(0x8000_0000_005c)))
        core.run()
        self.assertEqual(core.run_packet(FRAME), (0x6362_bbcc_5f5e_5d5c, 'exit', 3, 1))

        # crossing from line 255 to line 0 of the next tag
        core = self.start_core(map_program(0x8000_0000_1ffe, 'w'))
        core.write_map(0x1ffe, b'\x01\x02\x03\x04')
        self.assertEqual(core.run_packet(FRAME), (0x0403_0201, 'exit', 3, 2))

    def test_map_space_bounds(self):
        self.check_result(map_program(0xffff_ffff_fffc, 'w'), 0)
        self.check_result(map_program(0xffff_ffff_fffc, 'dw'), 0, 'other')
        self.check_result(map_program(0x7fff_ffff_fff8, 'dw'), 0, 'other')
        self.check_result(map_program(0x1_0000_0000_0000, 'b'), 0, 'other')

    def test_core_reset(self):
        core = self.start_core(map_program(0x8000_0000_0040), max_offset=20, insn_limit=9)
        core.write_map(0x40, b'\x01')
        self.assertEqual(core.run_packet(FRAME).verdict, 1)
        core.write_map(0x40, b'\x02')
        core.reset_core()
        self.assertEqual(core.read_register(model.STATUS), (OKAY, 0x2))
        self.assertEqual(core.read_register(model.MAX_OFFSET), (OKAY, 0x800))
        self.assertEqual(core.read_register(model.INSN_LIMIT), (OKAY, 0x1000))
        self.assertEqual(core.read_register(0x0020), (OKAY, 0))
        core.run()
        self.assertEqual(core.run_packet(FRAME), (2, 'exit', 3, 1))

    # loader

    def test_loader_codes(self):
        encode = isa.encode
        lower_cases = [
            (encode(isa.CALL | isa.JMP, src=1, imm=5), model.LOCAL_CALL),
            (encode(isa.CALL | isa.JMP, src=2, imm=5), model.OTHER_CALL),
            (encode(isa.CALL | isa.JMP, src=3), model.OTHER_CALL),
            (encode(isa.CALL | isa.X | isa.JMP, dst=2), model.OTHER_CALL),
            (encode(isa.LD_IMM64, dst=1, src=1, imm=3), model.WIDE_SOURCE),
            (encode(isa.LD_IMM64, dst=1, src=2, imm=3), model.WIDE_SOURCE),
            (encode(isa.ABS | isa.DW | isa.LD), model.NOT_IMPLEMENTED),
            (encode(isa.NEG | isa.X | isa.ALU64), model.NOT_IMPLEMENTED),
            (encode(isa.END | isa.X | isa.ALU64, imm=16), model.NOT_IMPLEMENTED),
            (encode(isa.MEMSX | isa.DW | isa.LDX), model.NOT_IMPLEMENTED),
            (encode(isa.CALL | isa.JMP32), model.NOT_IMPLEMENTED),
            (encode(isa.EXIT | isa.JMP32), model.NOT_IMPLEMENTED),
            (encode(isa.JA | isa.X | isa.JMP), model.NOT_IMPLEMENTED),
            (encode(0xe4), model.NOT_IMPLEMENTED),
            (encode(0xff), model.NOT_IMPLEMENTED),
        ]
        core = self.core_class()
        address = model.PROGRAM_BASE + 8 * 9
        for word, code in lower_cases:
            with self.subTest(f'{word:#x}'):
                self.assertEqual(core.write_program_half(address, word & 0xffff_ffff), (SLVERR, code))
                self.assertEqual(core.read_register(model.LOAD_STATUS), (OKAY, code | 9 << 16))
                self.assertEqual(core.read_register(model.LOAD_STATUS), (OKAY, 0))

        # helper and tail calls are told apart by the upper half
        for helper, code in ((1, model.HELPER_CALL), (12, model.TAIL_CALL)):
            with self.subTest(f'call {helper}'):
                self.assertEqual(core.write_program_half(address, 0x85), (OKAY, 0))
                self.assertEqual(core.write_program_half(address + 4, helper), (SLVERR, code))
                self.assertEqual(core.read_register(address), (OKAY, 0))

        # the atomic operation and the byte-swap width are checked in the upper half
        immediates = [
            (isa.ATOMIC | isa.DW | isa.STX, [0x02, 0x10, 0x11, 0x80, 0xe0, 0xf0, 0x101, 0x8000_0041, 0xffff_ffff]),
            (isa.ATOMIC | isa.W | isa.STX, [0x20, 0x21, 0xb1, 0xe3, 0xf3, 0x1_0000]),
            (isa.ATOMIC | isa.B | isa.STX, [0x30, 0xc1]),
            (isa.ATOMIC | isa.H | isa.STX, [0x61]),
            (isa.END | isa.TO_LE | isa.ALU, [0, 8, 15, 17, 0x110]),
            (isa.END | isa.TO_BE | isa.ALU, [1, 24, 48, 128, 0x8000_0020]),
            (isa.END | isa.ALU64, [31, 33, 63, 65, 0xffff_ffff]),
        ]
        for opcode, values in immediates:
            lower = isa.encode(opcode, 2, 3, -8) & 0xffff_ffff
            for imm in values:
                with self.subTest(f'{opcode:#x} with {imm:#x}'):
                    self.assertEqual(core.write_program_half(address, lower), (OKAY, 0))
                    self.assertEqual(core.write_program_half(address + 4, imm), (SLVERR, model.NOT_IMPLEMENTED))
                    self.assertEqual(core.read_register(model.LOAD_STATUS), (OKAY, model.NOT_IMPLEMENTED | 9 << 16))
                    self.assertEqual(core.read_register(address), (OKAY, 0))
                    self.assertEqual(core.read_register(address + 4), (OKAY, 0))

        # everything the assembler writes loads, and so do the second slot of lddw and small atomics
        accepted = self.assemble('\n'.join(isa.disassemble(self.assemble(ACCEPTED_SOURCE))))
        accepted += [isa.encode(isa.ATOMIC | isa.B | isa.STX, 10, 1, -8), 0]
        for index, word in enumerate(accepted):
            with self.subTest(f'{word:#x}'):
                self.assertEqual(core.write_program_half(model.PROGRAM_BASE + 8 * index, word & 0xffff_ffff),
                                 (OKAY, 0))
                self.assertEqual(core.write_program_half(model.PROGRAM_BASE + 8 * index + 4, word >> 32),
                                 (OKAY, 0))

    def test_loader_half_order(self):
        core = self.core_class()
        old = self.assemble('mov64 r0, 1')[0]
        new = self.assemble('mov64 r0, 2')[0]
        other = self.assemble('mov64 r0, 3')[0]
        core.load_program([old] * 8)
        lower = model.PROGRAM_BASE + 8 * 5
        upper = lower + 4

        def stored(index=5):
            low = core.read_register(model.PROGRAM_BASE + 8 * index)[1]
            high = core.read_register(model.PROGRAM_BASE + 8 * index + 4)[1]
            return low | high << 32

        # an upper half alone is refused, and a CALL lower half never reaches the store
        self.assertEqual(core.write_program_half(upper, 2), (SLVERR, model.NO_LOWER_HALF))
        self.assertEqual(core.read_register(model.LOAD_STATUS), (OKAY, model.NO_LOWER_HALF | 5 << 16))
        self.assertEqual(stored(), old)
        self.assertEqual(core.write_program_half(lower, 0x85), (OKAY, 0))
        self.assertEqual(core.write_program_half(upper, 7), (SLVERR, model.HELPER_CALL))
        self.assertEqual(stored(), old)

        # lower then upper commits once
        self.assertEqual(core.write_program_half(lower, new & 0xffff_ffff), (OKAY, 0))
        self.assertEqual(stored(), old)
        self.assertEqual(core.write_program_half(upper + 8, 2), (SLVERR, model.NO_LOWER_HALF))
        self.assertEqual(core.write_program_half(upper, new >> 32), (OKAY, 0))
        self.assertEqual(stored(), new)
        self.assertEqual(core.write_program_half(upper, 3), (SLVERR, model.NO_LOWER_HALF))
        self.assertEqual(stored(), new)

        # a second lower half replaces the held one
        core.write_program_half(lower, 0x0000_00b7)
        core.write_program_half(lower, other & 0xffff_ffff)
        self.assertEqual(core.write_program_half(upper, other >> 32), (OKAY, 0))
        self.assertEqual(stored(), other)
        core.write_program_half(lower, new & 0xffff_ffff)
        core.write_program_half(lower + 8, new & 0xffff_ffff)
        self.assertEqual(core.write_program_half(upper, new >> 32), (SLVERR, model.NO_LOWER_HALF))
        self.assertEqual(core.write_program_half(upper + 8, new >> 32), (OKAY, 0))
        self.assertEqual((stored(5), stored(6)), (other, new))

        # a rejected lower half leaves the held one
        core.write_program_half(lower, new & 0xffff_ffff)
        self.assertEqual(core.write_program_half(lower + 16, 0x1085), (SLVERR, model.LOCAL_CALL))
        self.assertEqual(core.write_program_half(upper, new >> 32), (OKAY, 0))
        self.assertEqual(stored(), new)

        # a configuration reset drops the held half
        core.write_program_half(lower, old & 0xffff_ffff)
        core.reset_config()
        self.assertEqual(core.write_program_half(upper, old >> 32), (SLVERR, model.NO_LOWER_HALF))
        self.assertEqual(stored(), new)

        # a refused upper half leaves the lower half held, so a good one still commits
        for word, bad in ((isa.encode(isa.ATOMIC | isa.DW | isa.STX, 10, 1, -8, isa.XCHG), 0xe0),
                          (isa.encode(isa.END | isa.TO_BE | isa.ALU, 4, imm=32), 8)):
            core.write_program_half(lower, word & 0xffff_ffff)
            self.assertEqual(core.write_program_half(upper, bad), (SLVERR, model.NOT_IMPLEMENTED))
            self.assertEqual(stored(), new)
            self.assertEqual(core.write_program_half(upper, word >> 32), (OKAY, 0))
            self.assertEqual(stored(), word)
            new = word

    def test_loader_refuses_while_running(self):
        core = self.start_core('mov64 r0, 1\nexit')
        word = self.assemble('mov64 r0, 2')[0]
        self.assertEqual(core.write_program_half(model.PROGRAM_BASE, word & 0xffff_ffff), (SLVERR, 0))
        self.assertEqual(core.write_register(model.PROGRAM_BASE + 4, word >> 32), SLVERR)
        self.assertEqual(core.read_register(model.PROGRAM_BASE), (SLVERR, 0))
        self.assertEqual(core.read_register(model.LOAD_STATUS), (OKAY, 0))
        self.assertEqual(core.run_packet(FRAME).verdict, 1)

        # a partial strobe is refused too
        core.halt()
        self.assertEqual(core.write_program_half(model.PROGRAM_BASE, word & 0xffff_ffff, 0x7), (SLVERR, 0))
        self.assertEqual(core.write_program_half(model.PROGRAM_BASE + 4, word >> 32), (SLVERR, 7))
        self.assertEqual(core.read_register(model.PROGRAM_BASE), (OKAY, 0x0000_00b7))
        self.assertEqual(core.read_register(model.PROGRAM_BASE + 4), (OKAY, 1))

    def test_program_row_neighbour(self):
        words = self.assemble('\n'.join(f'mov64 r{index % 10}, {index}' for index in range(64)))
        order = list(range(64))
        random.Random(5).shuffle(order)
        core = self.core_class()
        for index in order:
            core.write_program_half(model.PROGRAM_BASE + 8 * index, words[index] & 0xffff_ffff)
            core.write_program_half(model.PROGRAM_BASE + 8 * index + 4, words[index] >> 32)
        read_back = []
        for index in range(64):
            low = core.read_register(model.PROGRAM_BASE + 8 * index)[1]
            high = core.read_register(model.PROGRAM_BASE + 8 * index + 4)[1]
            read_back.append(low | high << 32)
        self.assertEqual(read_back, words)

    # registers and counters

    def test_control_registers(self):
        core = self.core_class()
        self.assertEqual(core.read_register(model.ID), (OKAY, 0x4250_4601))
        self.assertEqual(core.read_register(model.STATUS), (OKAY, 0x2))
        self.assertRaises(RuntimeError, core.run_packet, FRAME)
        self.assertEqual(core.write_register(model.CTRL, model.RUN | model.HALT), OKAY)
        self.assertEqual(core.read_register(model.STATUS), (OKAY, 0x2))
        self.assertEqual(core.write_register(model.CTRL, model.RUN), OKAY)
        self.assertEqual(core.read_register(model.STATUS), (OKAY, 0x1))
        self.assertEqual(core.read_register(model.CTRL), (OKAY, 0))

        # widths and strobes
        self.assertEqual(core.write_register(model.MAX_OFFSET, 0x1234), OKAY)
        self.assertEqual(core.read_register(model.MAX_OFFSET), (OKAY, 0x234))
        self.assertEqual(core.write_register(model.MAX_OFFSET, 0x10, 0x1), SLVERR)
        self.assertEqual(core.read_register(model.MAX_OFFSET), (OKAY, 0x234))
        self.assertEqual(core.write_register(0x0100, 5), OKAY)
        self.assertEqual(core.read_register(0x0100), (OKAY, 0))

    def test_counters(self):
        core = self.start_core(map_program(0x8000_0000_0040))
        core.run_packet(FRAME)
        core.halt()
        core.load_program(self.assemble('ldabsb 100\nexit'))
        core.run()
        core.run_packet(FRAME)
        core.halt()
        core.load_program(self.assemble('stb [r1+0], 1\nexit'))
        core.run()
        core.run_packet(FRAME)
        # The map program starts again after its verdict and commits its lddw before the halt.
        wanted = {'PACKETS': 3, 'VERDICTS': 3, 'WINDOW_FAULTS': 1, 'OTHER_FAULTS': 1, 'MAP_MISSES': 1, 'INSNS': 4}
        for name, address in model.COUNTER_ADDRESSES.items():
            with self.subTest(name):
                self.assertEqual(core.read_register(address), (OKAY, wanted[name]))
                self.assertEqual(core.read_register(address + 4), (OKAY, 0))

        # the high word comes from the snapshot taken by the low word
        core.halt()
        core.load_program(self.assemble('mov64 r0, 1\nexit'))
        core.run()
        core.counters['INSNS'] = 0x1_ffff_ffff
        self.assertEqual(core.read_register(0x0048), (OKAY, 0xffff_ffff))
        core.run_packet(FRAME)
        self.assertEqual(core.read_register(0x004c), (OKAY, 1))
        self.assertEqual(core.read_register(0x0048), (OKAY, 1))
        self.assertEqual(core.read_register(0x004c), (OKAY, 2))

        self.assertEqual(core.write_register(model.CTRL, model.CLEAR), OKAY)
        self.assertEqual([core.read_register(address)[1] for address in model.COUNTER_ADDRESSES.values()],
                         [0] * 6)

        # the head commits at RUN and after each verdict, before its packet arrives
        core.halt()
        core.load_program(self.assemble('mov64 r0, 1\nadd64 r0, 2\nldxw r2, [r1+0]\nexit'))
        core.run()
        self.assertEqual(core.read_register(0x0048), (OKAY, 2))
        self.assertEqual(core.run_packet(FRAME).insns_committed, 4)
        self.assertEqual(core.read_register(0x0048), (OKAY, 6))
        core.write_register(model.CTRL, model.CLEAR)
        core.run_packet(FRAME)
        self.assertEqual(core.read_register(0x0048), (OKAY, 4))
        core.halt()
        core.run()
        self.assertEqual(core.read_register(0x0048), (OKAY, 6))
        self.assertEqual(core.run_packet(FRAME, halt=True).verdict, 3)
        self.assertEqual(core.read_register(0x0048), (OKAY, 8))
        self.assertEqual(core.read_register(model.STATUS), (OKAY, 0x2))


# one of each accepted form, for the loader check
ACCEPTED_SOURCE = '\n'.join(
    [f'{name}{width} r1, {operand}' for name in isa.ALU_NAMES for width in ('64', '32') for operand in ('r2', '3')]
    + [f'{name}{width} r1, r2, 1' for name in isa.JUMP_NAMES for width in ('', '32')]
    + [f'{name}{width} r1, 3, -1' for name in isa.JUMP_NAMES for width in ('', '32')]
    + [f'{name}{bits} r1' for name in ('le', 'be', 'bswap') for bits in (16, 32, 64)]
    + [f'ldabs{size} 3' for size in 'bhw'] + [f'ldind{size} r2, 3' for size in 'bhw']
    + [f'ldx{size} r1, [r2+4]' for size in ('b', 'h', 'w', 'dw', 'sb', 'sh', 'sw')]
    + [f'st{size} [r10-8], 1' for size in ('b', 'h', 'w', 'dw')]
    + [f'stx{size} [r10-8], r1' for size in ('b', 'h', 'w', 'dw')]
    + [f'atomic_{name}{width} [r10-8], r1' for name in isa.ATOMIC_NAMES for width in ('64', '32')]
    + ['neg64 r1', 'neg32 r1', 'movsx64 r1, r2, 32', 'movsx32 r1, r2, 16', 'ja -1', 'gotol -1',
       'lddw r1, 0x1122334455667788', 'exit']
)


class TestModel(ModelChecks, unittest.TestCase):
    """The checks on the model as it is."""

    def test_wrong_expectations_are_caught(self):
        for name, source, wanted in ALU_CASES:
            with self.subTest(name), self.assertRaises(self.failureException):
                self.check_alu_case(source, wanted ^ 1)
        for name, setup, jump, taken in JUMP_CASES:
            with self.subTest(name), self.assertRaises(self.failureException):
                self.check_jump_case(setup, jump, not taken)
        for case in ATOMIC_CASES:
            for position in (4, 5, 6):
                wrong = list(case)
                wrong[position] ^= 1
                with self.subTest(case[0]), self.assertRaises(self.failureException):
                    self.check_atomic_case(*wrong)

    def test_trace(self):
        core = self.start_core('mov64 r0, 1\nldabsb 100\nexit')
        trace = []
        core.run_packet(FRAME, trace)
        self.assertEqual(trace[:2], ['   0: mov64 r0, 1', '   1: ldabsb 100'])
        self.assertTrue(trace[2].startswith('fault (window)'))


# broken models

class SwappedLdx(Core):
    def load(self, address, size):
        value = super().load(address, size)
        if model.PACKET_BASE <= address < model.PACKET_BASE + model.SLOT_SIZE:
            return model.byte_swap(value, size)
        return value


class UnswappedLdAbs(Core):
    def legacy_load(self, offset, size):
        return int.from_bytes(self.packet_bytes(offset, size), 'little')


class ClobberingLdAbs(Core):
    def legacy_load(self, offset, size):
        self.registers[1:6] = [0] * 5
        return super().legacy_load(offset, size)


class DivisionByZeroKeeps(Core):
    def alu_result(self, op, offset, value, operand, bits):
        if op == isa.DIV and operand == 0:
            return value
        return super().alu_result(op, offset, value, operand, bits)


class ModuloByZeroClears(Core):
    def alu_result(self, op, offset, value, operand, bits):
        if op == isa.MOD and operand == 0:
            return 0
        return super().alu_result(op, offset, value, operand, bits)


class FlooredDivision(Core):
    def alu_result(self, op, offset, value, operand, bits):
        if op in (isa.DIV, isa.MOD) and offset and operand:
            value, operand = isa.signed(value, bits), isa.signed(operand, bits)
            return value // operand if op == isa.DIV else value % operand
        return super().alu_result(op, offset, value, operand, bits)


class UnmaskedShift(Core):
    def alu_result(self, op, offset, value, operand, bits):
        if op == isa.LSH:
            return value << operand
        if op == isa.RSH:
            return value >> operand
        return super().alu_result(op, offset, value, operand, bits)


class SignExtendedAlu32(Core):
    def alu(self, insn, pc):
        super().alu(insn, pc)
        if insn.opcode & 0x07 == isa.ALU:
            self.registers[insn.dst] = isa.signed(self.registers[insn.dst], 32) & MASK64


class ZeroExtendedImmediate(Core):
    def operand(self, insn, bits):
        if not insn.opcode & isa.X:
            return insn.imm & isa.MASK32
        return super().operand(insn, bits)


class NoByteSwap64(Core):
    def endian(self, insn, value, pc):
        return value & ((1 << insn.imm) - 1)


class ZeroExtendedMovsx(Core):
    def sign_extend_move(self, insn, bits, pc):
        return self.registers[insn.src] & ((1 << insn.offset) - 1)


class WideJmp32(Core):
    def width(self, insn):
        return 32 if insn.opcode & 0x07 == isa.ALU else 64


class UnsignedCompares(Core):
    def condition(self, op, value, operand, bits):
        unsigned = {isa.JSGT: isa.JGT, isa.JSGE: isa.JGE, isa.JSLT: isa.JLT, isa.JSLE: isa.JLE}
        return super().condition(unsigned.get(op, op), value, operand, bits)


class FetchDropped(Core):
    def atomic(self, insn, pc):
        source = self.registers[insn.src]
        super().atomic(insn, pc)
        if insn.imm & isa.FETCH and insn.imm not in (isa.XCHG, isa.CMPXCHG):
            self.registers[insn.src] = source


class CmpxchgAlwaysStores(Core):
    def atomic(self, insn, pc):
        if insn.imm == isa.CMPXCHG:
            size = isa.SIZE_BYTES[insn.opcode & 0x18]
            self.registers[0] = self.load(self.address(insn.dst, insn.offset), size)
        super().atomic(insn, pc)


class AtomicAnywhere(Core):
    def atomic(self, insn, pc):
        try:
            super().atomic(insn, pc)
        except Fault:
            pass


class StoreAnywhere(Core):
    def store(self, address, size, value):
        try:
            super().store(address, size, value)
        except Fault:
            pass


class HostOrderProtocol(Core):
    def build_context(self, packet, slot):
        context = super().build_context(packet, slot)
        context[16], context[17] = context[17], context[16]
        return context


class FixedSlot(Core):
    def build_context(self, packet, slot):
        return super().build_context(packet, 0)


class ShortDataEnd(Core):
    def build_context(self, packet, slot):
        context = super().build_context(packet, slot)
        context[80:84] = (model.PACKET_BASE + len(packet) - 1).to_bytes(4, 'little')
        return context


class MisalignedContext(Core):
    def load(self, address, size):
        if model.CONTEXT_BASE <= address < model.CONTEXT_BASE + model.CONTEXT_SIZE:
            offset = address - model.CONTEXT_BASE
            return int.from_bytes(self.context[offset:offset + size], 'little')
        return super().load(address, size)


class WindowIgnoresMaxOffset(Core):
    def window_size(self, length):
        return length


class WindowOffByOne(Core):
    def packet_bytes(self, offset, size):
        if offset + size >= self.window:
            raise Fault('window', 'off by one')
        return self.packet[offset:offset + size]


class WindowFaultAsOther(Core):
    def packet_bytes(self, offset, size):
        try:
            return super().packet_bytes(offset, size)
        except Fault:
            raise Fault('other', 'wrong cause') from None


class UpperHalfAlone(Core):
    def write_program_half(self, address, data, strobe=0xF):
        index = (address - model.PROGRAM_BASE) >> 3
        if address & 4 and not self.running and (self.held is None or self.held[0] != index):
            self.program[index] = self.program[index] & isa.MASK32 | data << 32
            return OKAY, 0
        return super().write_program_half(address, data, strobe)


class NoCallCheck(Core):
    def check_lower_half(self, lower):
        if lower & 0xFF == isa.CALL | isa.JMP:
            return 0
        return super().check_lower_half(lower)


class TailCallAsHelper(Core):
    def check_upper_half(self, lower, upper):
        code = super().check_upper_half(lower, upper)
        return model.HELPER_CALL if code else 0


class WholeRowWrite(Core):
    def store_instruction(self, index, word):
        self.program[index ^ 1] = 0
        super().store_instruction(index, word)


class LoaderIgnoresRun(Core):
    def write_program_half(self, address, data, strobe=0xF):
        running, self.running = self.running, False
        try:
            return super().write_program_half(address, data, strobe)
        finally:
            self.running = running


class InvalidateKeepsLines(Core):
    def invalidate_cache(self):
        pass


class UncachedMap(Core):
    def map_load(self, address, size):
        return self.read_map(address, size)


class ResetKeepsLines(Core):
    def reset_core(self):
        valid = list(self.cache_valid)
        super().reset_core()
        self.cache_valid = valid


class FirstLineOnly(Core):
    def map_load(self, address, size):
        first = self.cache_line(address >> 5)
        data = first + self.read_map((address | 31) + 1, model.LINE_SIZE)
        start = address & 31
        return data[start:start + size]


class TaglessCache(Core):
    def cache_line(self, line):
        index = line % model.CACHE_LINES
        if not self.cache_valid[index]:
            self.refill(line)
        return self.cache_data[index]


class MapEndWraps(Core):
    def load(self, address, size):
        if model.MAP_BASE <= address < model.MAP_END:
            return int.from_bytes(self.map_load(address, size), 'little')
        return super().load(address, size)


class LimitPlusOne(Core):
    def start_packet(self, packet):
        super().start_packet(packet)
        self.limit += 1


class LddwCountsTwo(Core):
    def execute(self, pc):
        if self.program[pc] & 0xFF == isa.LD_IMM64:
            self.committed += 1
        return super().execute(pc)


class WrappingJumps(Core):
    def jump_target(self, pc, delta):
        return (pc + 1 + delta) % model.PROGRAM_SIZE


class StackClearedPerPacket(Core):
    def start_packet(self, packet):
        super().start_packet(packet)
        self.stack[:] = bytes(model.STACK_SIZE)


class RegistersKept(Core):
    def start_program(self):
        kept = list(self.registers)
        super().start_program()
        self.head_registers[2:10] = kept[2:10]


class HeadCountedAtPacket(Core):
    def start_program(self):
        super().start_program()
        self.counters['INSNS'] -= self.committed

    def run_packet(self, packet, trace=None, halt=False):
        self.counters['INSNS'] += self.committed
        return super().run_packet(packet, trace, halt)


class NoImmediateCheck(Core):
    def check_upper_half(self, lower, upper):
        if lower & 0xFF == isa.CALL | isa.JMP:
            return super().check_upper_half(lower, upper)
        return 0


class RefusalDropsHeld(Core):
    def reject(self, index, code):
        self.held = None
        return super().reject(index, code)


class LiveHighWord(Core):
    def read_register(self, address):
        for name, low in model.COUNTER_ADDRESSES.items():
            if address == low + 4:
                return OKAY, self.counters[name] >> 32
        return super().read_register(address)


class RunBeatsHalt(Core):
    def write_control(self, data):
        if data & model.RUN:
            data &= ~model.HALT
        return super().write_control(data)


def swapped_registers(text):
    return [word & ~0xFF00 | (word >> 4 & 0xF00) | (word << 4 & 0xF000) for word in isa.assemble(text)]


def late_jumps(text):
    words = isa.assemble(text)
    return [word + (1 << 16) if word & 0x07 in (isa.JMP, isa.JMP32) else word for word in words]


def single_slot_lddw(text):
    return [word for word in isa.assemble(text) if word & 0xFF or not word >> 32]


def accept_anything(text):
    return [0]


def mirrored_offsets(words):
    return [line.replace('+', '#').replace('-', '+').replace('#', '-') for line in isa.disassemble(words)]


# each broken model and the checks that must catch it
MUTANTS = [
    ({'core_class': SwappedLdx}, ['test_byte_order_ldabs_ldx', 'test_direct_packet_access']),
    ({'core_class': UnswappedLdAbs}, ['test_byte_order_ldabs_ldx']),
    ({'core_class': ClobberingLdAbs}, ['test_ldabs_keeps_r1_to_r5']),
    ({'core_class': DivisionByZeroKeeps}, ['test_alu_cases']),
    ({'core_class': ModuloByZeroClears}, ['test_alu_cases']),
    ({'core_class': FlooredDivision}, ['test_alu_cases']),
    ({'core_class': UnmaskedShift}, ['test_alu_cases']),
    ({'core_class': SignExtendedAlu32}, ['test_alu_cases']),
    ({'core_class': ZeroExtendedImmediate}, ['test_alu_cases', 'test_jump_cases']),
    ({'core_class': NoByteSwap64}, ['test_alu_cases']),
    ({'core_class': ZeroExtendedMovsx}, ['test_alu_cases']),
    ({'core_class': WideJmp32}, ['test_jump_cases']),
    ({'core_class': UnsignedCompares}, ['test_jump_cases']),
    ({'core_class': FetchDropped}, ['test_atomic_cases']),
    ({'core_class': CmpxchgAlwaysStores}, ['test_atomic_cases']),
    ({'core_class': AtomicAnywhere}, ['test_atomic_faults']),
    ({'core_class': StoreAnywhere}, ['test_store_faults', 'test_context_faults']),
    ({'core_class': HostOrderProtocol}, ['test_context_fields']),
    ({'core_class': FixedSlot}, ['test_context_fields']),
    ({'core_class': ShortDataEnd}, ['test_context_fields', 'test_direct_packet_access']),
    ({'core_class': MisalignedContext}, ['test_context_faults']),
    ({'core_class': WindowIgnoresMaxOffset}, ['test_window_faults']),
    ({'core_class': WindowOffByOne}, ['test_window_faults']),
    ({'core_class': WindowFaultAsOther}, ['test_window_faults']),
    ({'core_class': UpperHalfAlone}, ['test_loader_half_order']),
    ({'core_class': NoCallCheck}, ['test_loader_codes']),
    ({'core_class': NoImmediateCheck}, ['test_loader_codes']),
    ({'core_class': RefusalDropsHeld}, ['test_loader_half_order']),
    ({'core_class': TailCallAsHelper}, ['test_loader_codes']),
    ({'core_class': WholeRowWrite}, ['test_program_row_neighbour']),
    ({'core_class': LoaderIgnoresRun}, ['test_loader_refuses_while_running']),
    ({'core_class': InvalidateKeepsLines}, ['test_map_cache_staleness', 'test_line_crossing_map_load']),
    ({'core_class': UncachedMap}, ['test_map_cache_staleness', 'test_line_crossing_map_load']),
    ({'core_class': ResetKeepsLines}, ['test_core_reset']),
    ({'core_class': FirstLineOnly}, ['test_line_crossing_map_load']),
    ({'core_class': TaglessCache}, ['test_map_conflict']),
    ({'core_class': MapEndWraps}, ['test_map_space_bounds']),
    ({'core_class': LimitPlusOne}, ['test_instruction_limit']),
    ({'core_class': LddwCountsTwo}, ['test_instruction_limit']),
    ({'core_class': WrappingJumps}, ['test_jumps_outside_program']),
    ({'core_class': StackClearedPerPacket}, ['test_stack_persists_and_registers_start_at_zero']),
    ({'core_class': RegistersKept}, ['test_stack_persists_and_registers_start_at_zero']),
    ({'core_class': LiveHighWord}, ['test_counters']),
    ({'core_class': HeadCountedAtPacket}, ['test_counters']),
    ({'core_class': RunBeatsHalt}, ['test_control_registers']),
    ({'assemble': staticmethod(swapped_registers)}, ['test_encoding_fields']),
    ({'assemble': staticmethod(late_jumps)}, ['test_labels']),
    ({'assemble': staticmethod(single_slot_lddw)}, ['test_lddw_two_slots']),
    ({'assemble': staticmethod(accept_anything)}, ['test_assembler_errors']),
    ({'disassemble': staticmethod(mirrored_offsets)}, ['test_disassembly_round_trip']),
]


class TestMutants(unittest.TestCase):
    """Every check fails on at least one broken model."""

    def test_every_check_has_a_mutant(self):
        checks = {name for name in dir(ModelChecks) if name.startswith('test_')}
        covered = {name for _, names in MUTANTS for name in names}
        self.assertEqual(checks - covered, set())
        self.assertEqual(covered - checks, set())

    def test_mutants_are_caught(self):
        for overrides, names in MUTANTS:
            value = next(iter(overrides.values()))
            label = value.__name__ if isinstance(value, type) else value.__func__.__name__
            checks_class = type('Broken', (ModelChecks, unittest.TestCase), overrides)
            for name in names:
                with self.subTest(f'{label} by {name}'):
                    result = unittest.TestResult()
                    checks_class(name).run(result)
                    self.assertTrue(result.failures, f'{label} passed {name}')
                    self.assertFalse(result.errors, f'{label} crashed {name}: {result.errors}')


if __name__ == '__main__':
    unittest.main()
