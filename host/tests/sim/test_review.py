import unittest

from simulation import SimulationCase, status_fields

from rpdhost import Device, HostError, tracefile
from rpdhost.transport_sim import SimTransport

ID = 0x52504431
TRACE_PORT = 1
SOFT_RESET_USB = bytes([0x01, 0x00, 0x0C, 0x00, 0x00, 0x00, 0x10])
READ_ID = bytes([0x02, 0x00, 0x00])
TRACK, HOLDOVER = 1, 2


def command_codes(data):
    codes = []
    index = 0
    while index < len(data):
        codes.append(data[index])
        index += {0x01: 7, 0x02: 3, 0x11: 5}.get(data[index], 1)
    return codes


class ReviewTest(SimulationCase):

    limit_us = 40000

    def logged_writes(self):
        sent = []
        send = self.transport.write

        def logged(data):
            sent.append(bytes(data))
            send(data)
        self.transport.write = logged
        return sent

    def test_h01_usb_reset_in_a_trace_read(self):
        # a 1 ms answer time-out keeps the recovery short, and is three times a read of 15 KB
        self.start()
        device = Device.open(self.transport, settle=False, timeout=1e-3)
        device.trace_start(TRACE_PORT)
        device.wait(150e-6)
        device.trace_stop()
        sent = self.logged_writes()

        # PLL C unlock stands in as a bridge soft reset, which the bridge reads ahead of the running read
        received = [0]
        take = self.transport.read

        def cut(count, timeout):
            data = take(count, timeout)
            received[0] += len(data)
            if received[0] > 2000 and received[0] - len(data) <= 2000:
                sent.append(SOFT_RESET_USB)
                self.transport.write(SOFT_RESET_USB)
            return data
        self.transport.read = cut
        path = self.scratch / "samples.trace"
        with self.assertRaises(HostError):
            device.readout_samples(str(path))
        self.transport.read = take

        header, body = tracefile.read_trace(str(path))
        self.assertEqual((header.length, body), (0, b""))
        self.assertGreater(header.pointer, 10000)
        after = b"".join(sent[sent.index(SOFT_RESET_USB) + 1:])
        self.assertNotIn(0x11, command_codes(after))
        self.assertEqual(device.registers.read("ID"), ID)
        self.finish()

    def test_h07_first_command_after_a_bridge_reset(self):
        device = self.start()
        self.assertEqual(device.registers.read("ID"), ID)
        sent = self.logged_writes()
        self.transport.write(SOFT_RESET_USB)
        started = self.simulator_status()["time_ns"]

        device = Device.open(self.transport)
        self.assertEqual(device.registers.read("LATENCY_NS"), 4000)
        elapsed_ns = self.simulator_status()["time_ns"] - started
        # a recovery would send the same command again
        self.assertEqual(len(sent[1:]), len(set(sent[1:])), sent[1:])
        self.assertLess(elapsed_ns, 5_000_000, "the session needed a recovery to start")
        self.finish()

    def test_h08_hold_enters_holdover(self):
        self.connect_early = False
        device = self.start()
        registers = device.registers
        for _ in range(40):
            if registers.read("STATUS.DPLL_MODE") == TRACK:
                break
            device.wait(100e-6)
        self.assertEqual(registers.read("STATUS.DPLL_MODE"), TRACK)
        self.assertEqual(registers.read("CONTROL.PTP_LOCKED"), 1)

        device.hold()
        self.assertEqual(registers.read("CONTROL.PTP_LOCKED"), 0)
        for _ in range(40):
            if registers.read("STATUS.DPLL_MODE") == HOLDOVER:
                break
            device.wait(100e-6)
        self.assertEqual(registers.read("STATUS.DPLL_MODE"), HOLDOVER)
        self.finish()

    def test_h12_two_sessions_on_one_run(self):
        device = self.start()
        device.registers.write("MEM_ADDR", 0x0100)
        self.transport.close(end=False)

        second = SimTransport(self.transport.socket_path)
        device = Device.open(second)
        self.assertEqual(device.registers.read("MEM_ADDR"), 0x0100)
        status = status_fields(second.control("status"))
        self.assertEqual((status["errors"], status["usb_errors"]), (0, 0))
        second.close(end=True)
        self.transport.close(end=True)
        self.assertTrue(self.transport.passed, f"testbench ended with {self.transport.outcome!r}")

    def test_h15_host_gone_without_quit_fails_the_run(self):
        device = self.start()
        self.assertEqual(device.registers.read("ID"), ID)
        self.transport.sock.close()
        self.transport.sock = None
        self.transport.close(end=True)
        self.assertFalse(self.transport.passed)
        self.assertIsNotNone(self.transport.outcome)

    def test_h15_host_failure_fails_the_run(self):
        device = self.start()
        self.assertEqual(device.registers.read("ID"), ID)
        self.transport.close(end=True, passed=False)
        self.assertFalse(self.transport.passed)
        self.assertIsNotNone(self.transport.outcome)

    def test_h15_answers_kept_during_a_wait(self):
        self.start()
        self.transport.write(READ_ID * 8)
        self.transport.wait(200e-6)
        answers = self.transport.read(40, 1e-3)
        self.assertEqual(answers, (b"\x00" + ID.to_bytes(4, "big")) * 8)
        self.finish()


if __name__ == "__main__":
    unittest.main()
