import os
import socket
import struct
import subprocess
import time
from pathlib import Path

from .errors import HostError

ROOT = Path(__file__).resolve().parents[2]


class SimulatorError(HostError):
    pass


class SimTransport:
    """Byte transport into the top-level testbench's USB host model over a Unix socket.

    Given a simulator binary, the constructor starts it in test t_host_link and connects once the
    testbench has brought the board up and listens. The simulator advances time only inside
    read and wait, so a run is deterministic. A run serves one connection after another until
    the host ends it.
    """

    def __init__(self, socket_path, simulator=None, plusargs=(), log_path=None, cwd=ROOT,
                 connect_timeout=900.0):
        self.socket_path = str(socket_path)
        self.process = None
        self.log_path = None
        self.outcome = None
        self.sock = None
        if simulator is not None:
            self.log_path = str(log_path or Path(self.socket_path).with_suffix(".log"))
            command = [str(simulator), "+test=t_host_link", "+host_socket=" + self.socket_path]
            command += list(plusargs)
            with open(self.log_path, "w") as log:
                log.write(" ".join(command) + "\n")
                log.flush()
                # the design reads its coefficient images relative to the checkout
                self.process = subprocess.Popen(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT)
        self._connect(connect_timeout)

    def _connect(self, timeout):
        deadline = time.monotonic() + timeout
        while True:
            if self.process is not None and self.process.poll() is not None:
                raise SimulatorError(f"simulator ended before it listened: {self.log_tail()}")
            if os.path.exists(self.socket_path):
                sock = socket.socket(socket.AF_UNIX, socket.SOCK_STREAM)
                try:
                    sock.connect(self.socket_path)
                    self.sock = sock
                    return
                except (ConnectionRefusedError, FileNotFoundError):
                    sock.close()
            if time.monotonic() > deadline:
                self._stop()
                raise SimulatorError(f"no simulator listening on {self.socket_path} after {timeout:g} s")
            time.sleep(0.2)

    # messages

    def _send(self, kind, payload=b""):
        if self.sock is None:
            raise SimulatorError("the simulator link is closed")
        self.sock.sendall(kind + struct.pack("<I", len(payload)) + payload)

    def _exactly(self, count):
        data = bytearray()
        while len(data) < count:
            chunk = self.sock.recv(count - len(data))
            if not chunk:
                self._lost()
            data += chunk
        return bytes(data)

    def _receive(self):
        header = self._exactly(5)
        kind = header[:1]
        length = struct.unpack("<I", header[1:])[0]
        return kind, self._exactly(length)

    def _lost(self):
        self.sock.close()
        self.sock = None
        self._finish(10.0)
        raise SimulatorError(f"simulator closed the link: {self.log_tail()}")

    def _expect(self, wanted):
        kind, payload = self._receive()
        if kind != wanted:
            raise SimulatorError(f"simulator answered {kind!r} where {wanted!r} was due: {payload[:80]!r}")
        return payload

    @staticmethod
    def _nanoseconds(seconds):
        if seconds < 0:
            raise ValueError(f"negative time {seconds}")
        return round(seconds * 1e9)

    # transport interface

    def write(self, data):
        if data:
            self._send(b"D", bytes(data))

    def read(self, count, timeout):
        self._send(b"R", struct.pack("<IQ", count, self._nanoseconds(timeout)))
        return self._expect(b"D")

    def wait(self, seconds):
        self._send(b"W", struct.pack("<Q", self._nanoseconds(seconds)))
        self._expect(b"K")

    def control(self, text):
        """Sends a testbench command and returns its answer, raising SimulatorError on a refusal."""
        self._send(b"C", text.encode())
        kind, payload = self._receive()
        if kind == b"E":
            raise SimulatorError(f"testbench command '{text}': {payload.decode(errors='replace')}")
        if kind != b"K":
            raise SimulatorError(f"testbench command '{text}' answered {kind!r}")
        return payload.decode(errors="replace")

    def close(self, timeout=120.0, end=None, passed=True):
        """Leave the run, which then waits for the next connection, or end it with end set.

        end defaults to true for a run that this transport started. passed is the host's verdict,
        which the testbench turns into a failure when false. outcome is then the testbench's PASS
        or FAIL line, or None without one.
        """
        if end is None:
            end = self.process is not None
        if self.sock is not None:
            try:
                if end:
                    self._send(b"Q", bytes([0 if passed else 1]))
                else:
                    self._send(b"X")
            finally:
                self.sock.close()
                self.sock = None
        if end:
            self._finish(timeout)

    @property
    def passed(self):
        return self.outcome is not None and self.outcome.startswith("PASS")

    # simulator process

    def _finish(self, timeout):
        if self.process is None:
            return
        try:
            self.process.wait(timeout)
        except subprocess.TimeoutExpired:
            self._stop()
        self.outcome = None
        with open(self.log_path, errors="replace") as log:
            for line in log:
                if line.startswith("PASS ") or line.startswith("FAIL "):
                    self.outcome = line.strip()

    def _stop(self):
        if self.process is not None and self.process.poll() is None:
            self.process.kill()
            self.process.wait()

    def log_tail(self, lines=12):
        if self.log_path is None or not os.path.exists(self.log_path):
            return "no simulator log"
        with open(self.log_path, errors="replace") as log:
            return "".join(log.readlines()[-lines:])

    def __enter__(self):
        return self

    def __exit__(self, kind, value, trace):
        self.close(passed=kind is None)
