from .device import Device
from .errors import (AccessError, AnswerTimeoutError, HoldLostError, HostError, NotAvailableError,
                     ProtocolError, RefusedError, TraceError, UnknownCommandError, VerifyError)
from .protocol import Bridge
from .registers import Registers
from .transport import open_transport

__all__ = ["AccessError", "AnswerTimeoutError", "Bridge", "Device", "HoldLostError", "HostError",
           "NotAvailableError", "ProtocolError", "RefusedError", "Registers", "TraceError",
           "UnknownCommandError", "VerifyError", "open_transport"]
