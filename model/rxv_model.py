# Reference model of the receive validator as seen at its ports

from dataclasses import dataclass, replace

PSN_BITS = 24
PSN_MODULUS = 1 << PSN_BITS
PSN_HALF = 1 << (PSN_BITS - 1)
QP_COUNT = 2048
SLICE_COUNT = 4
RECORD_COUNT = 4
SACK_RANGE_COUNT = 4
DEFAULT_WINDOW = 256
COMPLETION_FOLLOWS_BIT = 127
WINDOW_CHOICES = (64, 128, 256)

# ack_data kind
ACK = 0
NAK = 1
DUPLICATE = 2

# ack_data syndrome
SYNDROME_NONE = 0
SYNDROME_SEQUENCE = 1
SYNDROME_RESOURCE = 2
SYNDROME_INVALID_QP = 3

# header classification
IN_ORDER = "in order"
OUT_OF_ORDER = "out of order"
REFUSED = "refused"
DUPLICATE_IN_WINDOW = "duplicate in the window"
DUPLICATE_BEHIND = "duplicate behind the window"
BEYOND_WINDOW = "beyond the window"
INVALID_QP = "invalid QP"


# Bit fields

def get_bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def put_bits(value, high, low, name):
    width = high - low + 1
    value = int(value)
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} = {value} does not fit in {width} bits")
    return value << low


def check_word(word, width, name):
    if not 0 <= word < (1 << width):
        raise ValueError(f"{name} word {word:#x} is wider than {width} bits")


def require_zero(word, high, low, name):
    if get_bits(word, high, low):
        raise ValueError(f"{name} bits {high}:{low} are not zero")


# Port formats

@dataclass(frozen=True)
class Header:
    address: int = 0
    length: int = 0
    qpn: int = 0
    psn: int = 0
    first: bool = False
    last: bool = False
    ack_req: bool = False
    command: bool = False

    @property
    def slice(self):
        return self.qpn & (SLICE_COUNT - 1)

    def encode(self):
        return (put_bits(self.address, 63, 0, "address")
                | put_bits(self.length, 76, 64, "length")
                | put_bits(self.qpn, 87, 77, "qpn")
                | put_bits(self.psn, 111, 88, "psn")
                | put_bits(self.first, 112, 112, "first")
                | put_bits(self.last, 113, 113, "last")
                | put_bits(self.ack_req, 114, 114, "ack_req")
                | put_bits(self.command, 115, 115, "command"))

    @classmethod
    def decode(cls, word):
        check_word(word, 128, "header")
        return cls(address=get_bits(word, 63, 0),
                   length=get_bits(word, 76, 64),
                   qpn=get_bits(word, 87, 77),
                   psn=get_bits(word, 111, 88),
                   first=bool(get_bits(word, 112, 112)),
                   last=bool(get_bits(word, 113, 113)),
                   ack_req=bool(get_bits(word, 114, 114)),
                   command=bool(get_bits(word, 115, 115)))


def setup_entry(qpn, psn):
    return Header(qpn=qpn, psn=psn, command=True).encode()


@dataclass(frozen=True)
class Placement:
    header: Header

    def encode(self):
        return replace(self.header, command=False).encode()

    @classmethod
    def decode(cls, word):
        check_word(word, 128, "placement")
        require_zero(word, 127, 115, "placement")
        return cls(Header.decode(word))


@dataclass(frozen=True)
class AckRequest:
    qpn: int
    cumulative: int
    kind: int = ACK
    syndrome: int = SYNDROME_NONE
    ranges: tuple = ()
    highest: int = 0

    def encode(self):
        if len(self.ranges) > SACK_RANGE_COUNT:
            raise ValueError(f"{len(self.ranges)} SACK ranges, at most {SACK_RANGE_COUNT} fit")
        word = (put_bits(self.qpn, 10, 0, "qpn")
                | put_bits(self.cumulative, 34, 11, "cumulative")
                | put_bits(self.kind, 36, 35, "kind")
                | put_bits(self.syndrome, 38, 37, "syndrome")
                | put_bits(len(self.ranges), 41, 39, "ranges")
                | put_bits(self.highest, 114, 106, "highest"))
        for index, (start, end) in enumerate(self.ranges):
            low = 42 + 16 * index
            word |= put_bits(start, low + 7, low, "range start")
            word |= put_bits(end, low + 15, low + 8, "range end")
        return word

    @classmethod
    def decode(cls, word):
        check_word(word, 128, "ACK request")
        require_zero(word, 127, 115, "ACK request")
        count = get_bits(word, 41, 39)
        if count > SACK_RANGE_COUNT:
            raise ValueError(f"ACK request claims {count} SACK ranges")
        ranges = []
        for index in range(SACK_RANGE_COUNT):
            low = 42 + 16 * index
            if index < count:
                ranges.append((get_bits(word, low + 7, low), get_bits(word, low + 15, low + 8)))
            else:
                require_zero(word, low + 15, low, f"unused SACK range {index}")
        return cls(qpn=get_bits(word, 10, 0),
                   cumulative=get_bits(word, 34, 11),
                   kind=get_bits(word, 36, 35),
                   syndrome=get_bits(word, 38, 37),
                   ranges=tuple(ranges),
                   highest=get_bits(word, 114, 106))


@dataclass(frozen=True)
class Completion:
    qpn: int
    count: int
    last_psn: int
    status: int = 0

    def encode(self):
        return (put_bits(self.qpn, 10, 0, "qpn")
                | put_bits(self.count, 13, 11, "count")
                | put_bits(self.status, 15, 14, "status")
                | put_bits(self.last_psn, 39, 16, "last_psn"))

    @classmethod
    def decode(cls, word):
        check_word(word, 64, "completion")
        require_zero(word, 63, 40, "completion")
        return cls(qpn=get_bits(word, 10, 0),
                   count=get_bits(word, 13, 11),
                   status=get_bits(word, 15, 14),
                   last_psn=get_bits(word, 39, 16))


@dataclass(frozen=True)
class RingFrame:
    valid: bool = False
    response: bool = False
    write: bool = False
    hop: int = 0
    address: int = 0
    data: int = 0

    def encode(self):
        return (put_bits(self.valid, 47, 47, "valid")
                | put_bits(self.response, 46, 46, "response")
                | put_bits(self.write, 45, 45, "write")
                | put_bits(self.hop, 44, 42, "hop")
                | put_bits(self.address, 41, 32, "address")
                | put_bits(self.data, 31, 0, "data"))

    @classmethod
    def decode(cls, word):
        check_word(word, 48, "ring frame")
        return cls(valid=bool(get_bits(word, 47, 47)),
                   response=bool(get_bits(word, 46, 46)),
                   write=bool(get_bits(word, 45, 45)),
                   hop=get_bits(word, 44, 42),
                   address=get_bits(word, 41, 32),
                   data=get_bits(word, 31, 0))


# Results of one header

@dataclass
class Results:
    header: Header
    classification: str
    placement: Placement = None
    ack: AckRequest = None
    completion: Completion = None

    @property
    def dma_word(self):
        return None if self.placement is None else self.placement.encode()

    @property
    def ack_word(self):
        return None if self.ack is None else self.ack.encode()

    @property
    def cpl_word(self):
        return None if self.completion is None else self.completion.encode()

    def slice_placement(self):
        # word at the slice's res_dma port, with the completion mark in bit 127
        if self.placement is None:
            return None
        return self.placement.encode() | ((self.completion is not None) << COMPLETION_FOLLOWS_BIT)


# Per-QP state

class QueuePair:
    def __init__(self):
        self.invalidate()

    def invalidate(self):
        self.valid = False
        self.expected = 0
        self.highest = 0
        self.bitmap = 0
        self.records = []

    def setup(self, psn):
        self.valid = True
        self.expected = psn
        self.highest = (psn - 1) % PSN_MODULUS
        self.bitmap = 0
        self.records = []

    def offset(self, psn):
        return (psn - self.expected) % PSN_MODULUS

    def received(self, offset):
        return bool(self.bitmap >> offset & 1)

    def highest_is_behind(self):
        return self.offset(self.highest) >= PSN_HALF

    def receive(self, offset):
        # compared against the expected PSN before the point moves
        if self.highest_is_behind() or offset > self.offset(self.highest):
            self.highest = (self.expected + offset) % PSN_MODULUS
        self.bitmap |= 1 << offset

    def advance(self):
        step = ((~self.bitmap) & (self.bitmap + 1)).bit_length() - 1
        completed = [counter for counter in self.records if counter < step]
        self.records = [counter - step for counter in self.records if counter >= step]
        self.bitmap >>= step
        self.expected = (self.expected + step) % PSN_MODULUS
        return completed

    def sack_ranges(self):
        ranges = []
        bitmap = self.bitmap
        position = 0
        while bitmap and len(ranges) < SACK_RANGE_COUNT:
            zeros = (bitmap & -bitmap).bit_length() - 1
            bitmap >>= zeros
            position += zeros
            ones = ((~bitmap) & (bitmap + 1)).bit_length() - 1
            ranges.append((position, position + ones - 1))
            bitmap >>= ones
            position += ones
        return tuple(ranges)

    def highest_field(self):
        return 0 if self.highest_is_behind() else self.offset(self.highest) + 1

    def ack(self, qpn, kind, syndrome=SYNDROME_NONE):
        return AckRequest(qpn=qpn, cumulative=self.expected, kind=kind, syndrome=syndrome,
                          ranges=self.sack_ranges(), highest=self.highest_field())


# Whole block

class Receiver:
    def __init__(self, window=DEFAULT_WINDOW):
        if window not in WINDOW_CHOICES:
            raise ValueError(f"WINDOW = {window}, expected one of {WINDOW_CHOICES}")
        self.window = window
        self.queue_pairs = [QueuePair() for _ in range(QP_COUNT)]

    def reset(self):
        for queue_pair in self.queue_pairs:
            queue_pair.invalidate()

    def setup(self, qpn, psn):
        if not 0 <= qpn < QP_COUNT:
            raise ValueError(f"qpn {qpn} out of range")
        if not 0 <= psn < PSN_MODULUS:
            raise ValueError(f"psn {psn:#x} out of range")
        self.queue_pairs[qpn].setup(psn)

    def process_entry(self, word):
        # an entry as a slice receives it: bit 115 marks a setup
        header = Header.decode(word)
        if header.command:
            self.setup(header.qpn, header.psn)
            return None
        return self.process_header(header)

    def process_header(self, header):
        if isinstance(header, int):
            header = Header.decode(header)
        header = replace(header, command=False)
        queue_pair = self.queue_pairs[header.qpn]
        qpn = header.qpn

        if not queue_pair.valid:
            invalid = AckRequest(qpn=qpn, cumulative=0, kind=NAK, syndrome=SYNDROME_INVALID_QP)
            return self.results(header, INVALID_QP, ack=invalid)

        offset = queue_pair.offset(header.psn)
        # classification
        if offset == 0:
            return self.in_order(queue_pair, header)
        if offset >= PSN_HALF:
            return self.results(header, DUPLICATE_BEHIND, ack=queue_pair.ack(qpn, DUPLICATE))
        if offset >= self.window:
            return self.results(header, BEYOND_WINDOW,
                                ack=queue_pair.ack(qpn, NAK, SYNDROME_SEQUENCE))
        if queue_pair.received(offset):
            return self.results(header, DUPLICATE_IN_WINDOW, ack=queue_pair.ack(qpn, DUPLICATE))
        if header.last and len(queue_pair.records) == RECORD_COUNT:
            return self.results(header, REFUSED, ack=queue_pair.ack(qpn, NAK, SYNDROME_RESOURCE))

        queue_pair.receive(offset)
        if header.last:
            queue_pair.records.append(offset)
        return self.results(header, OUT_OF_ORDER, placed=True, ack=queue_pair.ack(qpn, ACK))

    def in_order(self, queue_pair, header):
        start = queue_pair.expected
        queue_pair.receive(0)
        ends = queue_pair.advance()
        if header.last:
            ends.append(0)

        completion = None
        if ends:
            completion = Completion(qpn=header.qpn, count=len(ends),
                                    last_psn=(start + max(ends)) % PSN_MODULUS)
        ack = None
        if header.ack_req or queue_pair.bitmap:
            ack = queue_pair.ack(header.qpn, ACK)
        return self.results(header, IN_ORDER, placed=True, ack=ack, completion=completion)

    def results(self, header, classification, placed=False, ack=None, completion=None):
        placement = None
        if placed:
            placement = Placement(header)
        return Results(header=header, classification=classification, placement=placement,
                       ack=ack, completion=completion)
