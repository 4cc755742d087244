import unittest

from simulation import SimulationCase
from test_trace import find_run, seen_samples

from rpdhost import Device, HostError, tracefile

ID = 0x52504431
TRACE_PORT = 1
SOFT_RESET_USB = bytes([0x01, 0x00, 0x0C, 0x00, 0x00, 0x00, 0x10])
TRACK, HOLDOVER = 1, 2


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
        self.connect_early = False
        device = self.start()
        self.control("streams start")
        device.wait(200e-6)
        self.control(f"observe {TRACE_PORT}")
        device.trace_start(TRACE_PORT)
        device.wait(900e-6)
        device.trace_stop()
        self.control("observe stop")

        # PLL C unlock stands in as a bridge soft reset, which the bridge reads ahead of the running read
        received = [0]
        take = self.transport.read

        def cut(count, timeout):
            data = take(count, timeout)
            received[0] += len(data)
            if received[0] > 20000 and received[0] - len(data) <= 20000:
                self.transport.write(SOFT_RESET_USB)
            return data
        self.transport.read = cut
        path = self.scratch / "samples.trace"
        try:
            device.readout_samples(str(path))
            failed = None
        except HostError as error:
            failed = error
        self.transport.read = take
        self.assertGreater(received[0], 20000)

        self.control("streams stop")
        self.control(f"dump samples {self.scratch / 'seen.txt'}")
        header, body = tracefile.read_trace(str(path))
        stored = list(tracefile.samples(body))
        seen = seen_samples(self.scratch / "seen.txt")
        self.assertEqual(len(find_run(seen, stored)), 1,
                         f"{len(stored)} stored samples are not one run of the {len(seen)} seen")
        if failed is None:
            self.assertEqual(header.length, header.pointer)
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


if __name__ == "__main__":
    unittest.main()
