# the opcodes and field positions are mirrored in tb/tb_pkg.sv
MAGIC = 0x54414B48
VERSION = 5

OP_END = 0x01
OP_TIMEBASE = 0x02
OP_WAIT = 0x03
OP_UNTIL = 0x04
OP_PKT = 0x05
OP_EXPECT = 0x06
OP_HCPORTS = 0x07
OP_HCEXP = 0x08
OP_ACCEPT = 0x09
OP_SYNC = 0x0A
OP_WAITDEV = 0x0B
OP_RESET = 0x0C
OP_PHASE = 0x0D
OP_PHYCFG = 0x0E
OP_DEVCFG = 0x0F
OP_FIGURE = 0x10
OP_LINE = 0x11
OP_JOIN = 0x12
OP_STREAM = 0x13
OP_ALIGN = 0x14
OP_RESTART = 0x15
OP_ENTRY = 0x16
OP_KPULSE = 0x17

OP_WORDS = {
    OP_END: 0, OP_TIMEBASE: 0, OP_WAIT: 1, OP_UNTIL: 1, OP_PKT: 7, OP_EXPECT: 7,
    OP_HCPORTS: 1, OP_HCEXP: 4, OP_ACCEPT: 2, OP_SYNC: 5, OP_WAITDEV: 3, OP_RESET: 4,
    OP_PHASE: 1, OP_PHYCFG: 1, OP_DEVCFG: 2, OP_FIGURE: 1, OP_LINE: 0, OP_JOIN: 0,
    OP_STREAM: 3, OP_ALIGN: 3, OP_RESTART: 0, OP_ENTRY: 1, OP_KPULSE: 1,
}

# packet flags
PKT_RXERROR = 1 << 0
PKT_NOWAIT = 1 << 1
PKT_ACCESS = 1 << 2
PKT_ERROR_AFTER = 1 << 3
PKT_ANSWERED = 1 << 4
PKT_ANCHOR = 1 << 5
PKT_FRAME_START = 1 << 6

# figures
FIGURE_ACCEPT = 1 << 0
FIGURE_CSPLIT = 1 << 1
FIGURE_CSPLIT_LONG_RXGAP = 1 << 2
FIGURE_RESTART = 1 << 3

# answer kinds and classes
EXP_NONE = 0
EXP_EXACT = 1
EXP_STREAM = 2
EXP_EITHER = 3
EXP_IF_RAN = 4
EXP_FOLLOW = 5
CLASS_OTHER = 0
CLASS_CSPLIT = 1

# reset selections
RESET_CORE = 0
RESET_UTMI = 1
RESET_AT_BYTE = 1 << 0
RESET_BACKGROUND = 1 << 1
CUT_TIMED = 1
ALIGN_TO_ANCHOR = 1 << 7
ALIGN_TO_LANE = 1 << 6

# accept flags
ACCEPT_ANSWER_WAIT = 1 << 2

# classic items
ITEM_H2D = 1
ITEM_KEEPALIVE = 2
ITEM_D2H = 3
ITEM_SILENT = 4
SPEED_FULL = 0
SPEED_LOW = 1
ITEM_PRE_REQUIRED = 1 << 5
ITEM_PRE_ALLOWED = 1 << 6
ITEM_ABORT = 1 << 7
ITEM_FINE_TURNAROUND = 1 << 8
ITEM_RETRY_TIMED = 1 << 9
D2H_STUFF_ERROR = 1
D2H_STUFF_ONE = 2

XACT_OPTIONAL = 1
XACT_PERIODIC = 2
XACT_LATE = 4
XACT_DEADLINE = 1 << 31


class Image:
    def __init__(self):
        self.ops = []
        self.pool = []
        self.ports = [{"xacts": [], "items": []} for _ in range(4)]
        self.device_lowspeed = 0

    def add_bytes(self, data):
        offset = len(self.pool)
        self.pool.extend(int(b) & 0xFF for b in data)
        return offset

    def op(self, code, arg=0, words=()):
        words = list(words)
        if len(words) != OP_WORDS[code]:
            raise ValueError(f"opcode {code:#x} takes {OP_WORDS[code]} words, got {len(words)}")
        if not 0 <= arg < (1 << 24):
            raise ValueError(f"opcode {code:#x} argument {arg} out of range")
        self.ops.append([(code << 24) | arg] + [w & 0xFFFFFFFF for w in words])

    def words(self, watchdog_us, header_note):
        header_size = 16
        program = [w for op in self.ops for w in op] + [OP_END << 24]
        layout = {}
        cursor = header_size
        layout["program"] = cursor
        cursor += len(program)
        port_blocks = []
        for port in self.ports:
            block = [len(port["xacts"]), len(port["items"]), 0, 0]
            block[2] = 4
            xact_words = [w for x in port["xacts"] for w in x]
            block[3] = 4 + len(xact_words)
            item_words = [w for i in port["items"] for w in i]
            port_blocks.append(block + xact_words + item_words)
        layout["ports"] = []
        for block in port_blocks:
            layout["ports"].append(cursor)
            cursor += len(block)
        layout["pool"] = cursor
        cursor += len(self.pool)
        header = [MAGIC, VERSION, layout["program"], layout["pool"]] + layout["ports"]
        header += [int(watchdog_us), cursor, len(self.pool), self.device_lowspeed]
        header += [0] * (header_size - len(header))
        image = header + program
        for block in port_blocks:
            image += block
        image += self.pool
        assert len(image) == cursor
        return image

    def write(self, path, watchdog_us, header_note):
        image = self.words(watchdog_us, header_note)
        with open(path, "w") as handle:
            handle.write(f"// {header_note}\n")
            for index in range(0, len(image), 8):
                handle.write(" ".join(f"{w & 0xFFFFFFFF:08x}" for w in image[index:index + 8]) + "\n")
        return len(image)
