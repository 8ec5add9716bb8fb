PID_OUT = 0x1
PID_IN = 0x9
PID_SOF = 0x5
PID_SETUP = 0xD
PID_DATA0 = 0x3
PID_DATA1 = 0xB
PID_DATA2 = 0x7
PID_MDATA = 0xF
PID_ACK = 0x2
PID_NAK = 0xA
PID_STALL = 0xE
PID_NYET = 0x6
PID_ERR = 0xC
PID_PRE = 0xC
PID_SPLIT = 0x8
PID_PING = 0x4

PID_NAMES = {
    "out": PID_OUT, "in": PID_IN, "sof": PID_SOF, "setup": PID_SETUP,
    "data0": PID_DATA0, "data1": PID_DATA1, "data2": PID_DATA2, "mdata": PID_MDATA,
    "ack": PID_ACK, "nak": PID_NAK, "stall": PID_STALL, "nyet": PID_NYET,
    "err": PID_ERR, "split": PID_SPLIT, "ping": PID_PING,
}

ET_CONTROL = 0
ET_ISO = 1
ET_BULK = 2
ET_INTERRUPT = 3
ET_NAMES = {"control": ET_CONTROL, "iso": ET_ISO, "bulk": ET_BULK, "interrupt": ET_INTERRUPT}

# core and UTMI clocks, classic bit times (ns)
T_CORE = 8.333
T_UTMI = 16.667
FS_BIT = 1000.0 / 12.0
LS_BIT = 8000.0 / 12.0


def pid_byte(pid):
    return (pid & 0xF) | ((~pid & 0xF) << 4)


def crc5(value, nbits):
    crc = 0x1F
    for i in range(nbits):
        bit = (value >> i) & 1
        if (crc & 1) ^ bit:
            crc = (crc >> 1) ^ 0x14
        else:
            crc >>= 1
    return (~crc) & 0x1F


def crc16(data):
    crc = 0xFFFF
    for byte in data:
        for i in range(8):
            bit = (byte >> i) & 1
            if (crc & 1) ^ bit:
                crc = (crc >> 1) ^ 0xA001
            else:
                crc >>= 1
    return (~crc) & 0xFFFF


def token(pid, addr, endp, bad_crc=False):
    field = (addr & 0x7F) | ((endp & 0xF) << 7)
    crc = crc5(field, 11) ^ (1 if bad_crc else 0)
    return [pid_byte(pid), field & 0xFF, ((field >> 8) & 0x7) | (crc << 3)]


def sof(frame, bad_crc=False):
    return token(PID_SOF, frame & 0x7F, (frame >> 7) & 0xF, bad_crc)


def split(complete, hub, port, s, e, et, bad_crc=False):
    field = (hub & 0x7F) | ((1 if complete else 0) << 7)
    field |= ((port & 0x7F) | ((s & 1) << 7)) << 8
    field |= ((e & 1) | ((et & 3) << 1)) << 16
    crc = crc5(field, 19) ^ (1 if bad_crc else 0)
    return [pid_byte(PID_SPLIT), field & 0xFF, (field >> 8) & 0xFF, ((field >> 16) & 0x7) | (crc << 3)]


def data_packet(pid, payload, bad_crc=False):
    crc = crc16(payload) ^ (0x0001 if bad_crc else 0)
    return [pid_byte(pid)] + list(payload) + [crc & 0xFF, crc >> 8]


def handshake(pid):
    return [pid_byte(pid)]


def stuffed_bits(data):
    """Bits on the wire for SYNC and the bytes, with bit stuffing."""
    ones = 1  # the sync pattern ends in a one
    bits = 8
    for byte in data:
        for i in range(8):
            bits += 1
            if (byte >> i) & 1:
                ones += 1
                if ones == 6:
                    bits += 1
                    ones = 0
            else:
                ones = 0
    return bits


def first_stuff_byte(data):
    """Index of the byte in which the first stuffed bit falls, or None."""
    ones = 1
    for index, byte in enumerate(data):
        for i in range(8):
            if (byte >> i) & 1:
                ones += 1
                if ones == 6:
                    return index
            else:
                ones = 0
    return None


def stuff_levels(data):
    """For each stuffed zero in turn, whether the six ones in front of it hold the line at K."""
    ones = 1
    at_k = True  # the SYNC ends at K
    levels = []
    for byte in data:
        for i in range(8):
            if (byte >> i) & 1:
                ones += 1
                if ones == 6:
                    levels.append(at_k)
                    at_k = not at_k
                    ones = 0
            else:
                at_k = not at_k
                ones = 0
    return levels


def packet_bits(data):
    """SYNC, bytes with stuffing, and the three bit times of EOP."""
    return stuffed_bits(data) + 3


def byte_end_bits(data):
    """Bit time at which each byte has been received, counted from the start of SYNC."""
    ones = 1
    bits = 8
    ends = []
    for byte in data:
        for i in range(8):
            bits += 1
            if (byte >> i) & 1:
                ones += 1
                if ones == 6:
                    bits += 1
                    ones = 0
            else:
                ones = 0
        ends.append(bits)
    return ends


class Lfsr:
    """Deterministic byte source for packet payloads."""

    def __init__(self, seed):
        self.state = (seed * 2654435761 + 12345) & 0xFFFFFFFF or 1

    def byte(self):
        x = self.state
        x ^= (x << 13) & 0xFFFFFFFF
        x ^= x >> 17
        x ^= (x << 5) & 0xFFFFFFFF
        self.state = x
        return x & 0xFF

    def bytes(self, count):
        return [self.byte() for _ in range(count)]
