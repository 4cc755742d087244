import os
import re
import shutil
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "host"))

from rpdhost import Device  # noqa: E402
from rpdhost.transport_sim import SimTransport  # noqa: E402

SIMULATOR = Path(os.environ.get("RPD_SIMULATOR", ROOT / "build/tb/ci/Vrpd_tb"))
LOGS = Path(os.environ.get("RPD_HOST_LOGS", ROOT / "build/host-test"))
# extra plusargs for every simulator, for example +tb_fault= to plant a fault
EXTRA_PLUSARGS = os.environ.get("RPD_SIM_PLUSARGS", "").split()


def status_fields(reply):
    return {key: int(value) for key, value in re.findall(r"(\w+)=(-?\d+)", reply)}


class SimulationCase(unittest.TestCase):
    """Each test runs against its own simulator in test t_host_link."""

    limit_us = 20000
    # a test without streams connects before acquire has released the ports
    connect_early = True

    def start(self, seed=1):
        if not SIMULATOR.exists():
            self.fail(f"simulator {SIMULATOR} not built")
        LOGS.mkdir(parents=True, exist_ok=True)
        # a Unix socket path must stay below 108 bytes, so the socket lives in a short scratch folder
        scratch = tempfile.mkdtemp(prefix="rpd-host-")
        self.addCleanup(shutil.rmtree, scratch, ignore_errors=True)
        self.scratch = Path(scratch)
        self.log_path = LOGS / f"{self.id()}.log"
        plusargs = [f"+limit_us={self.limit_us}", f"+seed={seed}"] + EXTRA_PLUSARGS
        if self.connect_early:
            plusargs.append("+host_connect_early")
        self.transport = SimTransport(self.scratch / "tb.sock", simulator=SIMULATOR, plusargs=plusargs,
                                      log_path=self.log_path)
        self.addCleanup(self.transport.close, 10.0)
        # the testbench has made register accesses during bring-up, so the bridge's flush is over
        self.device = Device.open(self.transport, settle=False)
        return self.device

    def control(self, command):
        return self.transport.control(command)

    def simulator_status(self):
        return status_fields(self.control("status"))

    def finish(self):
        """Ends the run, which must end in the testbench's PASS with no error of its own checks."""
        status = self.simulator_status()
        self.assertEqual(status["errors"], 0, f"testbench errors before the end, see {self.log_path}")
        self.assertEqual(status["usb_errors"], 0, f"USB pin or protocol errors, see {self.log_path}")
        self.transport.close()
        self.assertTrue(self.transport.passed,
                        f"testbench ended with {self.transport.outcome!r}, see {self.log_path}")
        return status
