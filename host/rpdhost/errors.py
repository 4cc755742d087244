class HostError(Exception):
    pass


# bridge statuses

class BridgeStatusError(HostError):
    status = None

    def __init__(self, message, command=None, answers=None, index=None):
        super().__init__(message)
        self.command = command
        self.answers = answers
        self.index = index


class UnknownCommandError(BridgeStatusError):
    status = 0x01


class NotAvailableError(BridgeStatusError):
    status = 0x02


class RefusedError(BridgeStatusError):
    status = 0x03


# stream faults

class AnswerTimeoutError(HostError):
    """Raised when an answer stops arriving.

    answers holds the answers of the prefix of the batch that did arrive, received the bytes
    of the incomplete answer, and unanswered the commands that were not answered.
    """

    def __init__(self, message, answers=(), received=b"", unanswered=()):
        super().__init__(message)
        self.answers = list(answers)
        self.received = bytes(received)
        self.unanswered = list(unanswered)


class ProtocolError(HostError):
    pass


# host-side checks

class AccessError(HostError):
    pass


class HoldLostError(HostError):
    pass


class VerifyError(HostError):
    def __init__(self, message, mismatches=()):
        super().__init__(message)
        self.mismatches = list(mismatches)


class TraceError(HostError):
    pass
