#!/usr/bin/env python3
"""RV32IM instruction-set model of the control processor, used as the reference of the CPU bench."""

MEMORY_BYTES = 32 * 1024
BUS_BASE = 0x8000_0000
BUS_END = BUS_BASE + 0x1_0000
MASK = 0xFFFF_FFFF

# planted faults of the model, each of which the bench must see as a mismatch
FAULTS = ['div_by_zero', 'load_sign', 'mulh_unsigned', 'jalr_bit0', 'ecall_cause', 'sra_logical', 'branch_unsigned',
          'store_fault_writes']
fault = None

CSR_CYCLE, CSR_CYCLEH, CSR_INSTRET, CSR_INSTRETH = 0xC00, 0xC80, 0xC02, 0xC82

CAUSE_FETCH_MISALIGNED = 0
CAUSE_FETCH_FAULT = 1
CAUSE_ILLEGAL = 2
CAUSE_BREAKPOINT = 3
CAUSE_LOAD_MISALIGNED = 4
CAUSE_LOAD_FAULT = 5
CAUSE_STORE_MISALIGNED = 6
CAUSE_STORE_FAULT = 7
CAUSE_ECALL = 11
# not a cause of the core: the program set HOLD through its own window
CAUSE_HELD = 15


def bus_initial(address):
    """Value that the bench's bus slave returns for a word it has not been written."""
    return ((address * 0x9E37_79B1) ^ 0xC3A5_0F1E) & MASK


def signed(value):
    value &= MASK
    return value - (1 << 32) if value & 0x8000_0000 else value


def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Halt(Exception):
    def __init__(self, cause):
        super().__init__(cause)
        self.cause = cause


class Machine:
    def __init__(self, image):
        self.memory = bytearray(MEMORY_BYTES)
        self.memory[:len(image)] = image
        self.regs = [0] * 32
        self.pc = 0
        self.instret = 0
        self.bus = {}
        self.bus_writes = []
        self.bus_reads = []
        self.cause = None
        self.window_address = 0

    # memory and bus

    def load(self, address, size, is_signed):
        if address % size:
            raise Halt(CAUSE_LOAD_MISALIGNED)
        if address + size <= MEMORY_BYTES:
            value = int.from_bytes(self.memory[address:address + size], 'little')
            if fault == 'load_sign' and size == 1:
                is_signed = False
            return sext(value, 8 * size) & MASK if is_signed else value
        if BUS_BASE <= address < BUS_END and size == 4:
            offset = address - BUS_BASE
            if offset >> 8 == 0x0C:
                return self.window_read(offset & 0xFF)
            value = self.bus.get(offset, bus_initial(offset))
            self.bus_reads.append(offset)
            return value
        raise Halt(CAUSE_LOAD_FAULT)

    def store(self, address, size, value):
        if address % size:
            raise Halt(CAUSE_STORE_MISALIGNED)
        if address + size <= MEMORY_BYTES:
            self.memory[address:address + size] = (value & ((1 << (8 * size)) - 1)).to_bytes(size, 'little')
            return
        if BUS_BASE <= address < BUS_END and size == 4:
            offset = address - BUS_BASE
            if offset >> 8 == 0x0C:
                self.window_write(offset & 0xFF, value & MASK)
                return
            self.bus[offset] = value & MASK
            self.bus_writes.append((offset, value & MASK))
            return
        if fault == 'store_fault_writes' and BUS_BASE <= address < BUS_END:
            self.bus_writes.append((address - BUS_BASE, value & MASK))
        raise Halt(CAUSE_STORE_FAULT)

    # window 0x0C00 of the core itself, reached through the bus while the core runs
    def window_read(self, offset):
        return {0x04: 0x1, 0x08: self.pc, 0x0C: self.window_address}.get(offset, 0)

    def window_write(self, offset, value):
        if offset == 0x00 and value & 1:
            raise Halt(CAUSE_HELD)
        if offset == 0x0C:
            self.window_address = value & 0x7FFC

    def fetch(self, address):
        if address % 4:
            raise Halt(CAUSE_FETCH_MISALIGNED)
        if address >= MEMORY_BYTES:
            raise Halt(CAUSE_FETCH_FAULT)
        return int.from_bytes(self.memory[address:address + 4], 'little')

    # one instruction

    def step(self):
        word = self.fetch(self.pc)
        opcode = word & 0x7F
        rd = (word >> 7) & 31
        funct3 = (word >> 12) & 7
        rs1 = (word >> 15) & 31
        rs2 = (word >> 20) & 31
        funct7 = word >> 25
        a = self.regs[rs1]
        b = self.regs[rs2]
        imm_i = sext(word >> 20, 12)
        imm_s = sext(((word >> 25) << 5) | ((word >> 7) & 31), 12)
        imm_b = sext((((word >> 31) & 1) << 12) | (((word >> 7) & 1) << 11) |
                     (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1), 13)
        imm_u = word & 0xFFFF_F000
        imm_j = sext((((word >> 31) & 1) << 20) | (((word >> 12) & 0xFF) << 12) |
                     (((word >> 20) & 1) << 11) | (((word >> 21) & 0x3FF) << 1), 21)
        next_pc = (self.pc + 4) & MASK
        result = None

        if opcode == 0x37:
            result = imm_u
        elif opcode == 0x17:
            result = (self.pc + imm_u) & MASK
        elif opcode == 0x6F:
            target = (self.pc + imm_j) & MASK
            if target % 4:
                raise Halt(CAUSE_FETCH_MISALIGNED)
            result, next_pc = next_pc, target
        elif opcode == 0x67:
            if funct3 != 0:
                raise Halt(CAUSE_ILLEGAL)
            target = (a + imm_i) & MASK & (MASK if fault == 'jalr_bit0' else ~1)
            if target % 4:
                raise Halt(CAUSE_FETCH_MISALIGNED)
            result, next_pc = next_pc, target
        elif opcode == 0x63:
            conditions = {
                0: a == b, 1: a != b,
                4: signed(a) < signed(b), 5: signed(a) >= signed(b),
                6: signed(a) < signed(b) if fault == 'branch_unsigned' else a < b, 7: a >= b,
            }
            if funct3 not in conditions:
                raise Halt(CAUSE_ILLEGAL)
            if conditions[funct3]:
                target = (self.pc + imm_b) & MASK
                if target % 4:
                    raise Halt(CAUSE_FETCH_MISALIGNED)
                next_pc = target
        elif opcode == 0x03:
            kinds = {0: (1, True), 1: (2, True), 2: (4, False), 4: (1, False), 5: (2, False)}
            if funct3 not in kinds:
                raise Halt(CAUSE_ILLEGAL)
            size, is_signed = kinds[funct3]
            result = self.load((a + imm_i) & MASK, size, is_signed)
        elif opcode == 0x23:
            sizes = {0: 1, 1: 2, 2: 4}
            if funct3 not in sizes:
                raise Halt(CAUSE_ILLEGAL)
            self.store((a + imm_s) & MASK, sizes[funct3], b)
        elif opcode == 0x13:
            shamt = rs2
            if funct3 == 0:
                result = a + imm_i
            elif funct3 == 2:
                result = int(signed(a) < imm_i)
            elif funct3 == 3:
                result = int(a < (imm_i & MASK))
            elif funct3 == 4:
                result = a ^ (imm_i & MASK)
            elif funct3 == 6:
                result = a | (imm_i & MASK)
            elif funct3 == 7:
                result = a & (imm_i & MASK)
            elif funct3 == 1 and funct7 == 0:
                result = a << shamt
            elif funct3 == 5 and funct7 == 0:
                result = a >> shamt
            elif funct3 == 5 and funct7 == 0x20:
                result = signed(a) >> shamt
            else:
                raise Halt(CAUSE_ILLEGAL)
        elif opcode == 0x33:
            if funct7 == 0x01:
                result = self.multiply_divide(funct3, a, b)
            elif funct7 == 0 or (funct7 == 0x20 and funct3 in (0, 5)):
                shamt = b & 31
                if funct3 == 0:
                    result = a - b if funct7 else a + b
                elif funct3 == 1:
                    result = a << shamt
                elif funct3 == 2:
                    result = int(signed(a) < signed(b))
                elif funct3 == 3:
                    result = int(a < b)
                elif funct3 == 4:
                    result = a ^ b
                elif funct3 == 5:
                    result = signed(a) >> shamt if funct7 and fault != 'sra_logical' else a >> shamt
                elif funct3 == 6:
                    result = a | b
                else:
                    result = a & b
            else:
                raise Halt(CAUSE_ILLEGAL)
        elif opcode == 0x0F:
            if funct3 != 0:
                raise Halt(CAUSE_ILLEGAL)
        elif opcode == 0x73:
            result = self.system(word, funct3, rs1, rd)
        else:
            raise Halt(CAUSE_ILLEGAL)

        if result is not None and rd != 0:
            self.regs[rd] = result & MASK
        self.pc = next_pc
        self.instret += 1

    @staticmethod
    def multiply_divide(funct3, a, b):
        sa, sb = signed(a), signed(b)
        if funct3 == 0:
            return a * b
        if funct3 == 1:
            return (a * b) >> 32 if fault == 'mulh_unsigned' else (sa * sb) >> 32
        if funct3 == 2:
            return (sa * b) >> 32
        if funct3 == 3:
            return (a * b) >> 32
        if funct3 == 4:
            if b == 0:
                return 0 if fault == 'div_by_zero' else MASK
            if sa == -(1 << 31) and sb == -1:
                return a
            quotient = abs(sa) // abs(sb)
            return -quotient if (sa < 0) != (sb < 0) else quotient
        if funct3 == 5:
            return MASK if b == 0 else a // b
        if funct3 == 6:
            if b == 0:
                return a
            if sa == -(1 << 31) and sb == -1:
                return 0
            remainder = abs(sa) % abs(sb)
            return -remainder if sa < 0 else remainder
        return a if b == 0 else a % b

    def system(self, word, funct3, rs1, rd):
        if funct3 == 0:
            if word == 0x0000_0073:
                raise Halt(CAUSE_BREAKPOINT if fault == 'ecall_cause' else CAUSE_ECALL)
            if word == 0x0010_0073:
                raise Halt(CAUSE_BREAKPOINT)
            raise Halt(CAUSE_ILLEGAL)
        if funct3 == 4:
            raise Halt(CAUSE_ILLEGAL)
        csr = word >> 20
        # csrrs and csrrc with x0, and their immediate forms with zero, read without writing
        writes = funct3 in (1, 5) or rs1 != 0
        if csr not in (CSR_CYCLE, CSR_CYCLEH, CSR_INSTRET, CSR_INSTRETH) or writes:
            raise Halt(CAUSE_ILLEGAL)
        if csr == CSR_INSTRET:
            return self.instret & MASK
        if csr == CSR_INSTRETH:
            return self.instret >> 32
        # The cycle count stands at its lower bound, one cycle per instruction, so a program
        # may only compare it with a bound that holds for every real count.
        return self.instret & MASK if csr == CSR_CYCLE else self.instret >> 32

    def run(self, limit=200_000):
        try:
            while self.instret < limit:
                self.step()
        except Halt as halt:
            self.cause = halt.cause
            return
        raise RuntimeError('program did not halt within %d instructions' % limit)


if __name__ == '__main__':
    import sys
    if sys.argv[1:] == ['--list-faults']:
        print(' '.join(FAULTS))
