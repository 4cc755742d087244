import unittest

from simulation import SimulationCase

from rpdhost import firmware

# 6 x 7 through the multiplier, stored into MEM_ADDR as a mailbox, then EBREAK
PROGRAM = [
    0x80001137,  # lui   x2, 0x80001
    0x00600293,  # addi  x5, x0, 6
    0x00700313,  # addi  x6, x0, 7
    0x026283B3,  # mul   x7, x5, x6
    0x00239393,  # slli  x7, x7, 2
    0xC0712623,  # sw    x7, -0x3f4(x2), MEM_ADDR
    0x00100073,  # ebreak
]
EBREAK_ADDRESS = 0x18
HALTED_AT_EBREAK = 3 << 4 | 0x2
FILL = 0x00000013


class FirmwareTest(SimulationCase):

    def test_load_and_run(self):
        device = self.start()
        registers = device.registers

        # the rest of memory is filled with NOPs so that a stray readback shows
        image = self.scratch / "firmware.hex"
        words = PROGRAM + [FILL] * (firmware.MEMORY_WORDS - len(PROGRAM))
        image.write_text("".join(f"{word:08x}\n" for word in words))
        device.load(firmware.load_image(image), release=True)

        device.wait(20e-6)
        self.assertEqual(registers.read("MEM_ADDR"), 42 << 2)
        self.assertEqual(registers.read("CPU_STATUS"), HALTED_AT_EBREAK)
        self.assertEqual(registers.read("CPU_PC"), EBREAK_ADDRESS)

        # readback of the program and the last words, held again
        device.hold()
        registers.write("MEM_ADDR", 0)
        self.assertEqual(registers.read_many(["MEM_DATA"] * len(PROGRAM)), PROGRAM)
        registers.write("MEM_ADDR", 0x7FF8)
        self.assertEqual(registers.read_many(["MEM_DATA"] * 2), [FILL, FILL])
        self.finish()


if __name__ == "__main__":
    unittest.main()
