import unittest

from simulation import SimulationCase

from rpdhost import AccessError, RefusedError

ID = 0x52504431


class RegisterTest(SimulationCase):

    def test_access_by_name(self):
        device = self.start()
        registers = device.registers

        # reset values
        names = ["ID", "LATENCY_NS", "EARLY_LIMIT", "SPLIT", "TRACE_CONTROL"]
        self.assertEqual(registers.read_many(names), [ID, 4000, 12500, 30720, 0])

        # port registers, no traffic yet
        for port in range(4):
            self.assertEqual(registers.read("LEVEL", port), 0, f"LEVEL of port {port}")
            self.assertEqual(registers.read("LAUNCHES", port), 0, f"LAUNCHES of port {port}")

        # read and write
        registers.write("SPLIT", 20000)
        self.assertEqual(registers.read("SPLIT"), 20000)
        registers.write("SPLIT", 30720)
        registers.write("MEM_ADDR", 0xFFFFFFFF)
        self.assertEqual(registers.read("MEM_ADDR"), 0x7FFC)

        # fields
        registers.write("TRACE_CONTROL.PORT", 3)
        self.assertEqual(registers.read("TRACE_CONTROL.PORT"), 3)
        self.assertEqual(registers.read("TRACE_CONTROL"), 0x30)

        # refused by the library before anything is sent
        with self.assertRaises(AccessError):
            registers.write("ID", 0)
        with self.assertRaises(AccessError):
            registers.read("LEVEL")
        with self.assertRaises(AccessError):
            registers.read("NO_SUCH_REGISTER")
        with self.assertRaises(AccessError):
            registers.write("TRACE_CONTROL.PORT", 4)
        self.assertEqual(registers.read("ID"), ID)
        self.finish()

    def test_refused_write(self):
        device = self.start()
        registers = device.registers
        rate = registers.read("RATE_ADJ")
        changed = rate ^ 0x5A5A

        # the firmware owns RATE_ADJ while the CPU runs
        device.release()
        self.assertEqual(registers.read("CPU_STATUS"), 0x1)
        with self.assertRaises(AccessError):
            registers.write("RATE_ADJ", changed)
        with self.assertRaises(RefusedError) as refusal:
            registers.write("RATE_ADJ", changed, force=True)
        self.assertEqual(refusal.exception.status, 0x03)
        self.assertEqual(registers.read("RATE_ADJ"), rate)

        # a write after the one that sets HOLD is carried out
        device.hold()
        self.assertEqual(registers.read("CPU_STATUS"), 0x0)
        registers.write("RATE_ADJ", changed)
        self.assertEqual(registers.read("RATE_ADJ"), changed)
        registers.write("RATE_ADJ", rate)
        self.finish()


if __name__ == "__main__":
    unittest.main()
