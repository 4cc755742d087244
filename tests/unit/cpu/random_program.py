"""Constrained-random RV32IM programs for the CPU bench.

x26 holds the data region, x27 the register bus, x30 jump targets and x31 loop counts, so
random instructions write only the other registers. Memory accesses stay inside 2 KB of the
data region or of the bus, and every program ends by storing its registers and halting.
"""

ALU = ['add', 'sub', 'sll', 'slt', 'sltu', 'xor', 'srl', 'sra', 'or', 'and']
MULDIV = ['mul', 'mulh', 'mulhsu', 'mulhu', 'div', 'divu', 'rem', 'remu']
ALU_IMM = ['addi', 'slti', 'sltiu', 'xori', 'ori', 'andi']
SHIFT_IMM = ['slli', 'srli', 'srai']
BRANCH = ['beq', 'bne', 'blt', 'bge', 'bltu', 'bgeu']
LOADS = [('lb', 1), ('lbu', 1), ('lh', 2), ('lhu', 2), ('lw', 4)]
STORES = [('sb', 1), ('sh', 2), ('sw', 4)]
VALUES = [0, 1, 2, 0xFFFFFFFF, 0x7FFFFFFF, 0x80000000, 0x80000001, 0xFFFF, 0x10000, 0x8000, 0x7FFF,
          31, 32, 33, 0xAAAAAAAA, 0x55555555, 0xFFFFFFFE]
IMMEDIATES = [0, 1, -1, 2047, -2048, 31, 0x7FF, -2, 0x555]
DESTINATIONS = list(range(1, 26)) + [28, 29]
SOURCES = list(range(0, 26)) + [28, 29]


class Writer:
    def __init__(self, generator):
        self.random = generator
        self.lines = []
        self.labels = 0

    def emit(self, text):
        self.lines.append('  ' + text)

    def label(self):
        self.labels += 1
        return 'L%d' % self.labels

    def destination(self):
        # mostly a few registers, so that results feed the next instructions
        if self.random.random() < 0.05:
            return 0
        if self.random.random() < 0.6:
            return self.random.choice([1, 2, 3, 4, 5])
        return self.random.choice(DESTINATIONS)

    def source(self):
        if self.random.random() < 0.6:
            return self.random.choice([0, 1, 2, 3, 4, 5])
        return self.random.choice(SOURCES)

    def value(self):
        if self.random.random() < 0.5:
            return self.random.choice(VALUES)
        return self.random.getrandbits(32)

    def immediate(self):
        if self.random.random() < 0.5:
            return self.random.choice(IMMEDIATES)
        return self.random.randint(-2048, 2047)

    def simple(self):
        """One instruction that does not change the flow."""
        r = self.random
        kind = r.random()
        d, a, b = self.destination(), self.source(), self.source()
        if kind < 0.25:
            self.emit('%s x%d, x%d, x%d' % (r.choice(ALU), d, a, b))
        elif kind < 0.40:
            self.emit('%s x%d, x%d, x%d' % (r.choice(MULDIV), d, a, b))
        elif kind < 0.55:
            self.emit('%s x%d, x%d, %d' % (r.choice(ALU_IMM), d, a, self.immediate()))
        elif kind < 0.62:
            self.emit('%s x%d, x%d, %d' % (r.choice(SHIFT_IMM), d, a, r.choice([0, 1, 15, 31, r.randint(0, 31)])))
        elif kind < 0.66:
            self.emit('%s x%d, %d' % (r.choice(['lui', 'auipc']), d, r.getrandbits(20)))
        elif kind < 0.78:
            op, size = r.choice(LOADS)
            self.emit('%s x%d, %d(x26)' % (op, d, r.randrange(0, 2048 - 4, size)))
        elif kind < 0.88:
            op, size = r.choice(STORES)
            self.emit('%s x%d, %d(x26)' % (op, b, r.randrange(0, 2048 - 4, size)))
        elif kind < 0.93:
            self.emit('lw x%d, %d(x27)' % (d, 4 * r.randrange(0, 512)))
        elif kind < 0.97:
            self.emit('sw x%d, %d(x27)' % (b, 4 * r.randrange(0, 512)))
        elif kind < 0.99:
            self.emit('csrread x%d, CSR_INSTRET' % d)
        else:
            self.emit('fence')

    def control(self):
        r = self.random
        kind = r.random()
        end = self.label()
        if kind < 0.45:
            self.emit('%s x%d, x%d, %s' % (r.choice(BRANCH), self.source(), self.source(), end))
            for _ in range(r.randint(0, 3)):
                self.simple()
        elif kind < 0.6:
            self.emit('jal x%d, %s' % (self.destination(), end))
            for _ in range(r.randint(0, 2)):
                self.simple()
        elif kind < 0.8:
            bias = r.choice([0, 8, -8, 64])
            self.emit('la x30, %s' % end)
            if bias:
                self.emit('addi x30, x30, %d' % -bias)
            self.emit('jalr x%d, %d(x30)' % (self.destination(), bias + r.choice([0, 1])))
            for _ in range(r.randint(0, 2)):
                self.simple()
        else:
            top = self.label()
            self.emit('li x31, %d' % r.randint(1, 5))
            self.lines.append(top + ':')
            for _ in range(r.randint(1, 6)):
                self.simple()
            self.emit('addi x31, x31, -1')
            self.emit('bnez x31, %s' % top)
        self.lines.append(end + ':')


def generate(generator, length):
    writer = Writer(generator)
    writer.lines.append('#include "program.h"')
    writer.lines.append('')
    writer.emit('begin')
    for register in DESTINATIONS:
        writer.emit('li32 x%d, 0x%08x' % (register, writer.value()))
    writer.emit('li32 x26, DATA')
    writer.emit('li32 x27, BUS')
    while len(writer.lines) < length:
        if generator.random() < 0.15:
            writer.control()
        else:
            writer.simple()

    ending = generator.random()
    if ending < 0.85:
        writer.emit('end')
    else:
        writer.emit('save')
        writer.emit(generator.choice(['ecall', 'ebreak', '.word 0', 'lw x1, 2(x26)', 'sh x1, 1(x26)',
                                      'lb x1, 0(x27)', 'csrread x1, 0x001']))
    return '\n'.join(writer.lines) + '\n'
