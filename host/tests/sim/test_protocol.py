import unittest

from simulation import SimulationCase

from rpdhost import UnknownCommandError
from rpdhost.protocol import Command

ID = 0x52504431
PAIRS = 24


class ProtocolTest(SimulationCase):

    def test_pipelined_answers_in_order(self):
        device = self.start()
        registers = device.registers
        transport = self.transport
        writes = []
        send = transport.write

        def counted(data):
            writes.append(len(data))
            send(data)

        # one command alone, for the round trip
        started = self.simulator_status()["time_ns"]
        self.assertEqual(registers.read("ID"), ID)
        single_ns = self.simulator_status()["time_ns"] - started

        # each read must return the write just before it
        commands = []
        for index in range(PAIRS):
            commands.append(registers.write_command("MEM_ADDR", 4 * index))
            commands.append(registers.read_command("MEM_ADDR"))
        transport.write = counted
        started = self.simulator_status()["time_ns"]
        answers = device.bridge.execute(commands)
        batch_ns = self.simulator_status()["time_ns"] - started
        transport.write = send

        self.assertEqual(len(answers), 2 * PAIRS)
        self.assertEqual([answer.status for answer in answers], [0] * 2 * PAIRS)
        self.assertEqual([answer.data for answer in answers[1::2]], [4 * index for index in range(PAIRS)])
        self.assertLess(len(writes), len(commands) // 4, f"{len(writes)} writes for {len(commands)} commands")
        self.assertLess(batch_ns / len(commands), single_ns / 2,
                        f"{batch_ns} ns for {len(commands)} commands, {single_ns} ns for one")
        self.finish()

    def test_unknown_command(self):
        device = self.start()
        bridge = device.bridge
        identity = device.registers.read_command("ID")
        latency = device.registers.read_command("LATENCY_NS")

        answers = bridge.execute([identity, Command(0x77), latency], check=False)
        self.assertEqual([answer.status for answer in answers], [0x00, 0x01, 0x00])
        self.assertEqual(answers[0].data, ID)
        self.assertEqual(answers[2].data, 4000)

        with self.assertRaises(UnknownCommandError) as unknown:
            bridge.execute([Command(0x5A)])
        self.assertEqual(unknown.exception.status, 0x01)
        self.assertEqual(device.registers.read("ID"), ID)
        self.finish()


if __name__ == "__main__":
    unittest.main()
