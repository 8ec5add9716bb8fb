import heapq
import zlib

import program as P
import usb
from scenario import ScenarioError

PERIODIC_ENTRIES = 6
RING_WORDS = 384
LOST_SOF_CYCLES = 15060
FRAME_BITS = 12000
PERIODIC_LAST_BIT = 10800
NP_GUARD_FS = 700
NP_GUARD_LS = 1500
RESPONSE_TIMEOUT_BITS = 18
HANDSHAKE_DELAY_BITS = 4
MAX_ATTEMPTS = 3
ENTRY_LIFETIME = 10

# device turnarounds are kept in 1/16 bit, or in these steps when finer, so that 0.05 bit at full speed
# and one clk_core cycle (1/80 bit) at low speed are both exact
FINE_STEPS = 1280

# timing estimates and their margins (ns)
LANE_REACTION = 400.0
LANE_GAP_BITS = 2.5
DUT_PACKET_GAP_BITS = 2.5
BASE_MARGIN = 1500.0
DRIFT = 0.003
PER_PACKET = 200.0
HOST_STEP_MARGIN = 300.0
SETTLE = 1500.0
TICK_MARGIN = 300.0
LOST_TICK_MARGIN = 800.0

# first access after a reset release, in edges of the sampling clock counted from the release; a host
# packet is ignored up to the edge given for the reset last released, and taken from ACCESS_TAKEN_EDGE on
ACCESS_IGNORED_EDGE = {P.RESET_UTMI: 4, P.RESET_CORE: 3}
ACCESS_TAKEN_EDGE = 7
ACCESS_CORE_EDGE = 3

ALIGN_MARGIN = 200.0
RELEASE_MARGIN = 500.0
RESTART_TIME = 600.0

# the testbench looks for a lane's packet every 50 ns, so a start-split placed against it begins this long after
# the packet's start at the earliest
LANE_ALIGN_SEEN = 100.0

# the tick that a SOF makes reaches the lanes up to this long before the model's estimate of it
TICK_EARLY = 6 * usb.T_CORE

# the tick reaches the lanes 8.5 clk_core cycles on average after the clk_utmi edge at which the receive
# FIFO takes a SOF's end word (the pointer synchronizer, packet_rx, the timer and the stages to the lanes),
# so it lies at the clk_core edge nearest to that point. The testbench times every tick into a+3 from it,
# so a change of the RTL's latency must be made here. An aligned SOF keeps at least a bit time (10 cycles)
# from every byte boundary, so the data split does not depend on it to the cycle.
SOF_TICK_LATENCY = 8.5 * usb.T_CORE

# a placed complete-split's answer is chosen from 5 to 8 clk_core cycles after the placed point, because the
# token starts at the next clk_utmi edge and the byte crosses into the core in 5 or 6 cycles; a tick in the
# answer's own cycle or later leaves the answer in the microframe before it
ANSWER_CYCLES_FIRST = 5
ANSWER_CYCLES_LAST = 8
ANSWER_TICK_MARGIN = 1

KIND_SOF = "sof"
KIND_NP = "np"
KIND_PERIODIC = "periodic"
# a device packet that goes on after a core reset has ended its transaction in the block
KIND_CUT = "cut"
# a K that the device drives on the idle line and abandons, and the lane's recovery after it
KIND_LINE = "line"

# the receive that such a K begins ends once the line has been J for 7 bit times, sampled in the middle of
# each bit behind the two receive flops, and a start then needs 2 bit times of idle line. The K is modelled
# on a line idle for 40 bit times and clear of every microframe tick.
KPULSE_IDLE_BITS = 40
KPULSE_RECOVERY_BITS = 10
KPULSE_MARGIN_BITS = 2
KPULSE_TICK_CLEARANCE = 5000.0

PID_BY_VALUE = {value: name for name, value in usb.PID_NAMES.items()}


def bit_time(low_speed):
    return usb.LS_BIT if low_speed else usb.FS_BIT


class Response:
    """One device answer to one classic attempt: kind[:length][:k|:j][@turnaround bits]."""

    KINDS = ("ack", "nak", "stall", "none", "data", "crc", "badpid", "stuff", "stuffone", "babble")

    def __init__(self, text, line):
        self.delay = 3.0
        if "@" in text:
            text, delay = text.split("@", 1)
            self.delay = float(delay)
            steps = self.delay * FINE_STEPS
            if abs(steps - round(steps)) > 1e-6 or not 0.0 <= steps <= 0xFFFF:
                raise ScenarioError(f"line {line}: turnaround '{delay}' is not a multiple of 1/{FINE_STEPS} bit "
                                    "below 51 bit times")
        parts = text.split(":")
        self.kind = parts[0]
        self.length = int(parts[1]) if len(parts) > 1 else 0
        self.level = parts[2] if len(parts) > 2 else None
        if len(parts) > 2 and (parts[0] != "stuffone" or self.level not in ("k", "j") or len(parts) > 3):
            raise ScenarioError(f"line {line}: device answer '{text}' takes no such option; only stuffone takes "
                                "':k' or ':j'")
        self.pid = usb.PID_DATA0
        if self.kind in ("data0", "data1"):
            self.pid = usb.PID_DATA1 if self.kind == "data1" else usb.PID_DATA0
            self.kind = "data"
        if self.kind not in self.KINDS:
            raise ScenarioError(f"line {line}: unknown device answer '{text}'")


class Item:
    def __init__(self, kind, speed=P.SPEED_FULL, data=(), pre=0, delay=0.0, errmode=0, errpos=0):
        self.kind = kind
        self.speed = speed
        self.data = list(data)
        self.pre = pre
        self.delay = delay
        self.errmode = errmode
        self.errpos = errpos
        self.start = 0.0
        self.end = 0.0
        self.byte_ends = []
        self.abort = False
        self.timed = False

    def encode(self, image):
        offset = image.add_bytes(self.data)
        word0 = self.kind | (self.speed << 4) | self.pre | (P.ITEM_ABORT if self.abort else 0)
        word0 |= P.ITEM_RETRY_TIMED if self.timed else 0
        word3 = int(round(self.delay * 16)) & 0xFFFF

        # a turnaround off the grid of sixteenths is given in finer steps
        if abs(self.delay * 16 - round(self.delay * 16)) > 1e-6:
            word0 |= P.ITEM_FINE_TURNAROUND
            word3 = int(round(self.delay * FINE_STEPS)) & 0xFFFF
        word3 |= (self.errmode & 0xF) << 16
        word3 |= (self.errpos & 0xFFF) << 20
        return [word0, offset, len(self.data), word3]


class ClassicXact:
    """A classic transaction (one attempt) as the device on the port sees it."""

    def __init__(self, port, kind, order_key, tag, optional=False):
        self.port = port
        self.kind = kind
        self.order_key = order_key
        self.tag = tag
        self.optional = optional
        self.items = []
        self.group = 0
        self.start = 0.0
        self.end = 0.0
        self.unc = 0.0
        self.abs_unc = 0.0
        self.epoch = None
        self.index = -1
        self.batch = None
        self.on_end = None
        self.buffer = None
        self.entry = None
        self.late = False


class Split:
    """The host's view of one split transaction, named in the test case."""

    def __init__(self, name, cmd, base=None):
        get = cmd.get
        inherit = base.__dict__ if base else {}
        self.name = name
        self.line = cmd.line
        self.port = cmd.int("port", inherit["port"] + 1 if base else None) - 1
        if not 0 <= self.port <= 3:
            cmd.fail("port= must be 1 to 4 (rawport= puts another number in the token)")
        self.raw_port = cmd.int("rawport", self.port + 1)
        self.et_name = get("et", inherit.get("et_name"))
        if self.et_name not in usb.ET_NAMES:
            cmd.fail("et= must be control, iso, bulk or interrupt")
        self.et = usb.ET_NAMES[self.et_name]
        self.token_name = get("dir", inherit.get("token_name"))
        if self.token_name not in ("out", "in", "setup"):
            cmd.fail("dir= must be out, in or setup")
        self.dir_in = self.token_name == "in"
        self.addr = cmd.int("addr", inherit.get("addr"))
        self.endp = cmd.int("ep", inherit.get("endp"))
        self.low_speed = cmd.int("ls", inherit.get("low_speed", 0))
        self.data_pid = usb.PID_NAMES[get("pid", PID_BY_VALUE[inherit["data_pid"]] if base else "data0")]
        default_se = "all" if self.et == usb.ET_ISO and not self.dir_in else "none"
        self.se = get("se", default_se)
        if base and not cmd.has("len") and not cmd.has("seed"):
            self.data = list(base.data)
        else:
            length = cmd.int("len", 0)
            seed = cmd.int("seed", zlib.crc32(name.encode()) & 0xFFFF)
            self.data = usb.Lfsr(seed).bytes(length) if not self.dir_in else []
        self.dev = [Response(t, cmd.line) for t in get("dev", "ack" if not self.dir_in else "nak").split(",")]
        self.dev_seed = zlib.crc32(("device" + name).encode()) & 0xFFFF
        self.periodic = self.et in (usb.ET_ISO, usb.ET_INTERRUPT)
        self.unasked = get("segments") == "none"
        if self.unasked and not (self.periodic and self.dir_in):
            cmd.fail("segments=none is given to a periodic IN")
        self.fill = cmd.int("fill") & 0xFF if cmd.has("fill") else inherit.get("fill")
        self.race = cmd.get("race") == "1"
        if self.race and not (self.periodic and self.dir_in and self.dev[0].kind == "data"):
            cmd.fail("race=1 is given to a periodic IN that the device answers with data")
        retry = get("retry", "timed" if inherit.get("retry_timed") else None)
        if retry not in (None, "timed"):
            cmd.fail("retry= takes only 'timed'")
        self.retry_timed = retry == "timed"
        if self.retry_timed and self.periodic:
            cmd.fail("retry=timed is for bulk and control transfers, which are retried")
        self.timed_retries = 0
        self.tag = 0

    def key(self):
        return (self.addr, self.endp, 1 if self.dir_in else 0, self.et)

    def bulk_key(self):
        return (self.addr, self.endp, 1 if self.dir_in else 0)

    def s_bit(self):
        if self.et == usb.ET_ISO and not self.dir_in:
            return 1 if self.se in ("begin", "all") else 0
        return self.low_speed

    def e_bit(self):
        if self.et == usb.ET_ISO and not self.dir_in:
            return 1 if self.se in ("end", "all") else 0
        return 0

    def token_pid(self):
        return {"out": usb.PID_OUT, "in": usb.PID_IN, "setup": usb.PID_SETUP}[self.token_name]

    def device_data(self, attempt, length):
        if self.fill is not None:
            return [self.fill] * length
        return usb.Lfsr(self.dev_seed + 977 * attempt).bytes(length)


class Buffer:
    def __init__(self, index):
        self.index = index
        self.clear()

    def clear(self):
        self.state = "FREE"
        self.split = None
        self.key = None
        self.answer = None
        self.result = None
        self.served_order = 0
        self.xacts = []
        self.attempts = 0
        self.clear_request = False
        self.retry = False
        self.tag = 0
        self.uncertain = False

    def active(self):
        return self.state in ("PENDING", "RUNNING", "DONE")


class Segment:
    def __init__(self, seq, data, tol):
        self.seq = seq
        self.data = data
        self.tol = tol
        self.served = False
        self.aged = False


class Entry:
    def __init__(self, split, arrival, order):
        self.split = split
        self.key = split.key()
        self.arrival = arrival
        self.order = order
        self.state = "QUEUED"
        self.data = list(split.data)
        self.open = split.se == "begin"
        self.result = None
        self.result_pid = None
        self.result_seq = None
        self.segments = []
        self.payload = []
        self.last_answer = None
        self.last_answer_seq = None
        self.final_seq = None
        self.retired = False
        self.stream = None
        self.xact = None
        self.stream_item = None
        self.needs_more = None
        self.underrun = None
        self.uncertain = False
        self.either = None
        self.settled = False
        self.lost = False
        self.follow = None
        self.deadline = None


class Answer:
    def __init__(self, kind, data=(), cls=P.CLASS_OTHER, stream=None, other=None, ran=None):
        self.kind = kind
        self.data = list(data)
        self.cls = cls
        self.stream = stream
        self.other = list(other) if other is not None else None
        self.ran = ran

    def describe(self):
        if self.kind == P.EXP_NONE:
            return "none"
        if self.kind == P.EXP_STREAM:
            return PID_BY_VALUE[self.stream["pid"]]
        if self.kind in (P.EXP_EITHER, P.EXP_IF_RAN, P.EXP_FOLLOW):
            names = sorted(PID_BY_VALUE.get(d[0] & 0xF, hex(d[0])) for d in (self.data, self.other))
            return "|".join(names)
        return PID_BY_VALUE.get(self.data[0] & 0xF, hex(self.data[0]))


def handshake_answer(pid, cls):
    return Answer(P.EXP_EXACT, usb.handshake(pid), cls)


class Port:
    def __init__(self, index):
        self.index = index
        self.enabled = True
        self.low_speed = False
        self.suspended = False
        self.ppm = 0
        self.xacts = []
        self.group = 0
        self.synced = 0
        self.past = 0
        self.reset_state()

    def reset_state(self):
        self.buffers = [Buffer(i) for i in range(4)]
        self.entries = []
        self.ring = []
        self.stopped = False
        self.port_error = 0
        self.sof_pending = None
        self.lane_busy = False
        self.lane_free = 0.0
        self.lane_unc = 0.0
        self.lane_abs = 0.0
        self.lane_epoch = None
        self.lane_xact = None
        self.lane_kind = None
        self.np_batch = None
        self.underruns = []
        self.rr = 0
        self.served_counter = 0
        self.race_until = 0.0
        self.line_until = 0.0

    def ring_used(self):
        return sum(words for _, words in self.ring)

    def live_entries(self):
        return [e for e in self.entries if not e.retired]

    def runnable(self):
        return self.enabled and not self.suspended


class Model:
    def __init__(self, commands, name):
        self.commands = commands
        self.name = name
        self.image = P.Image()
        self.ports = [Port(i) for i in range(4)]
        self.elapsed = 0.0
        self.hc_words_last = None
        self.device_speed_set = False
        self.figures = 0
        self.cs_limit = 0
        self.timed_splits = []
        self.fresh_state()

    def fresh_state(self):
        self.hub_addr = 1
        self.t = 0.0
        self.unc = 0.0
        self.events = []
        self.event_seq = 0
        self.synced = False
        self.started = False
        self.frame_tick = False
        self.frame = 0
        self.uframe = 0
        self.seq = 0
        self.last_tick = None
        self.frame_start = None
        self.lost_generation = 0
        self.tick_ref = None
        self.answer_entry = 0
        self.lane_trigger = (HOST_STEP_MARGIN, HOST_STEP_MARGIN, 0)
        self.epoch = 0
        self.tick_abs = 0.0
        self.tick_history = []
        self.splits = {}
        self.streams = 0
        self.tags = 0
        self.line = 0
        self.ttreq = None
        self.tt_state = 0
        self.tt_state_mask = 0xFFFFFFFF
        self.tt_state_count = 0xF
        self.phy = {"lead": 1, "rxgap": 1, "gap": 4, "ready": 3, "holes": 0, "rxholes": 0}
        self.utmi_locked = False
        self.timebase_set = False
        self.pending_join = None
        self.hold_window = None
        self.anchor = None
        self.anchor_rxgap = 1
        self.aligned_sofs = []
        self.kpulse_windows = []
        self.prescan_sofs = []
        self.host_ops = []
        self.hc_events = {}
        self.hc_last = {}
        self.reset_seen = False
        self.last_release = None
        self.entry_order = 0
        self.end_time = 0.0
        for port in range(4):
            for field in ("busy", "stopped", "error"):
                self.hc_events[(port, field)] = [(-1e18, 0.0, 0)]
                self.hc_last[(port, field)] = 0

    # errors and bookkeeping

    def fail(self, message):
        raise ScenarioError(f"line {self.line}: {message}")

    def new_tag(self):
        self.tags += 1
        return self.tags

    def push_event(self, time, kind, data):
        self.event_seq += 1
        heapq.heappush(self.events, (time, self.event_seq, kind, data))

    def drop_events(self, predicate):
        self.events = [e for e in self.events if not predicate(e)]
        heapq.heapify(self.events)

    def emit(self, code, arg=0, words=(), duration=0.0, kind="step"):
        self.host_ops.append({"code": code, "arg": arg, "words": list(words), "start": self.t,
                              "end": self.t + duration, "unc": self.unc, "kind": kind,
                              "tt": (self.tt_state, self.tt_state_mask, self.tt_state_count)})
        self.t += duration

    # timer

    def prescan(self, commands):
        base = None
        speeds = [cmd for cmd in commands if cmd.name == "ports" and cmd.has("lowspeed")]
        if speeds and not self.device_speed_set:
            self.device_low = self.port_set(speeds[0], "lowspeed", self.device_low)
            self.image.device_lowspeed = sum(1 << i for i, low in enumerate(self.device_low) if low)
            self.device_speed_set = True
        for cmd in commands:
            if cmd.name == "timebase":
                base = 0.0
            if cmd.name == "phy" and cmd.has("lead"):
                self.phy["lead"] = cmd.int("lead")
            if cmd.name == "sof" and cmd.has("at"):
                if base is None:
                    cmd.fail("'sof at=' needs a timebase first")
                if cmd.get("err") is None:
                    self.prescan_sofs.append(cmd.float("at") * 1000.0 + self.sof_tick_delay())
        self.phy["lead"] = 1

    def sof_tick_delay(self):
        return (1.5 + self.phy["lead"] + 3) * usb.T_UTMI + 12 * usb.T_CORE

    def lost_period(self):
        return LOST_SOF_CYCLES * usb.T_CORE

    def tick_offset(self, rxgap, lost):
        """From the clk_utmi edge that samples a SOF's last byte to the tick that reaches the lanes, after
        `lost` further ticks made for missing SOFs."""
        return rxgap * usb.T_UTMI + SOF_TICK_LATENCY + lost * LOST_SOF_CYCLES * usb.T_CORE

    def tick_into(self, seq, time):
        """Time of the tick that brings the sequence to `seq`, from the scheduled SOFs and the lost-SOF rule."""
        count = seq - self.seq
        if count < 1 or not self.synced:
            return None
        ticks = self.ticks_between(self.last_tick, max(time, self.last_tick) + (count + 1) * self.lost_period())
        return ticks[count - 1] if len(ticks) >= count else None

    def ticks_between(self, start, finish):
        """Tick times in (start, finish), from the scheduled SOFs and the lost-SOF rule."""
        if not self.synced:
            return []
        ticks = []
        last = self.last_tick
        while True:
            lost = last + self.lost_period()
            upcoming = sorted(s for s in self.prescan_sofs + self.aligned_sofs if s > last + 1.0)
            nxt = min(upcoming[0], lost) if upcoming else lost
            if nxt >= finish:
                break
            if nxt > start:
                ticks.append(nxt)
            last = nxt
        return ticks

    def tick(self, time, frame=None, tag=0):
        lost = frame is None
        self.advance(time)
        for low, high, index in self.kpulse_windows:
            if low < time < high:
                self.fail(f"a microframe tick at {time / 1000:.1f} us meets the K on port {index + 1} or the "
                          "lane's recovery after it")

        # the SOF that times this tick, and the lost-SOF ticks since it
        sof_tag, count, rxgap = self.tick_ref if lost else (tag, -1, self.anchor_rxgap)
        self.tick_ref = (sof_tag, count + 1, rxgap)
        if lost:
            self.uframe += 1
            if self.uframe == 8:
                if not self.started:
                    self.fail("a lost-SOF tick into microframe 0 comes before the first frame start")
                self.uframe = 0
                self.frame = (self.frame + 1) & 0x7FF
        elif not self.synced:
            # the synchronizing SOF sets microframe 0 in the middle of the host's frame, so the lanes
            # wait for the next frame number
            self.frame = frame
            self.uframe = 0
        elif frame != self.frame:
            self.frame = frame
            self.uframe = 0
            self.started = True
        else:
            self.uframe = min(self.uframe + 1, 7)
        self.frame_tick = self.started and self.uframe == 0
        self.tick_abs = self.tick_abs + LOST_TICK_MARGIN if lost else self.unc + TICK_MARGIN
        self.synced = True
        self.seq += 1
        self.last_tick = time
        self.tick_history.append((time, lost))
        self.lost_generation += 1
        self.push_event(time + self.lost_period(), "lost", self.lost_generation)
        if self.frame_tick:
            self.frame_start = time

        # the tick into a+3 of each entry, as the testbench times it
        for port in self.ports:
            for entry in port.entries:
                if entry.deadline is None and entry.arrival + 3 == self.seq:
                    entry.deadline = self.tick_ref
        for port in self.ports:
            self.tick_port(port, time, lost)
        self.note_hc(time, LOST_TICK_MARGIN if lost else TICK_MARGIN)

    def tick_port(self, port, time, lost):
        seq = self.seq
        margin = self.tick_abs
        for entry in port.entries:
            if entry.retired:
                continue
            if entry.final_seq is not None and entry.final_seq < seq:
                self.retire(port, entry)
                continue
            aged = [s for s in entry.segments if s.seq + 4 <= seq and not s.served]
            for segment in aged:
                segment.served = True
                segment.aged = True

            # a segment lost while more data remain makes the final answer ERR
            if aged and any(not s.served for s in entry.segments):
                entry.lost = True
            if entry.segments and entry.segments[-1].aged:
                self.retire(port, entry)
                continue
            if entry.arrival + ENTRY_LIFETIME <= seq and entry.state == "FINISHED":
                self.retire(port, entry)
                continue
            if entry.state == "FINISHED" and not entry.segments and entry.result_seq is not None \
                    and entry.result_seq + 4 <= seq:
                self.retire(port, entry)
                continue
            if entry.state == "QUEUED" and entry.arrival + 3 <= seq:
                near = port.lane_busy and abs(port.lane_free - time) < margin + port.lane_abs \
                    and self.head_entry(port) is entry
                racing = abs(port.lane_free - time) < self.race_margin(port) and self.head_entry(port) is entry
                if entry.split.race and racing:
                    self.race_start(port, entry, port.lane_free)
                    continue
                if entry.split.race:
                    self.fail(f"port {port.index + 1}: {entry.split.name} has race=1 but goes late clear of the "
                              f"tick at {time / 1000:.1f} us")
                if near and not entry.settled:
                    self.fail(f"port {port.index + 1}: {entry.split.name} may start or go late at the tick "
                              f"at {time / 1000:.1f} us")
                self.late_xact(port, entry, time)
                entry.state = "FINISHED"
                entry.result = "ERR"
                entry.result_seq = seq
                if entry.split.et == usb.ET_ISO and not entry.split.dir_in:
                    self.retire(port, entry)
                self.free_ring(port)
        if self.frame_tick and port.runnable():
            if port.lane_busy and port.lane_kind not in (KIND_SOF, KIND_CUT):
                self.fail(f"port {port.index + 1}: the lane is busy at the frame's first tick "
                          f"({time / 1000:.1f} us); the classic SOF would be late")
            port.sof_pending = (self.frame, False)
        trigger = (None, self.tick_abs, None) if lost else (TICK_MARGIN, self.tick_abs, self.epoch)
        self.push_event(time + LANE_REACTION, "lane", (port.index, trigger))

    def late_xact(self, port, entry, time):
        """The transaction of an entry gone late, which the lane must never run. It is listed, never expected,
        so that the testbench can name the entry if the lane runs it all the same."""
        split = entry.split
        xact = ClassicXact(port.index, KIND_PERIODIC, ("periodic",) + entry.key, split.tag, optional=True)
        self.attempt_items(port, split, xact, time, split.dev[0], 0, entry.data)
        xact.late = True
        xact.entry = entry
        xact.group = port.xacts[-1].group if port.xacts else 0
        xact.index = len(port.xacts)
        xact.start = time
        port.xacts.append(xact)

    def race_margin(self, port):
        return port.lane_abs + self.tick_abs + LOST_TICK_MARGIN + BASE_MARGIN

    def race_start(self, port, entry, start):
        """An entry given race=1 whose lane comes free about at the tick into a+3: its transaction may start
        before the tick or go late, so it is optional, and every complete-split follows what the bus shows."""
        split = entry.split
        optional = ClassicXact(port.index, KIND_PERIODIC, ("periodic",) + entry.key, split.tag, optional=True)
        outcome = self.attempt_items(port, split, optional, start, split.dev[0], 0, entry.data)
        self.close_batch(port)
        margin = self.race_margin(port)
        optional.entry = entry
        optional.group = self.new_group(port)
        optional.index = len(port.xacts)
        optional.start = start
        optional.unc = margin + DRIFT * (optional.end - start)
        optional.abs_unc = optional.unc
        port.xacts.append(optional)
        entry.state = "FINISHED"
        entry.result = "EITHER"
        entry.result_seq = entry.arrival + 3
        pid = usb.PID_DATA0 if split.et == usb.ET_ISO else outcome["pid"]
        entry.either = (optional, usb.data_packet(pid, outcome["data"]))
        port.race_until = optional.end + optional.abs_unc + LANE_GAP_BITS * usb.FS_BIT

    def retire(self, port, entry):
        if not entry.retired:
            entry.retired = True
            self.free_ring(port)

    def free_ring(self, port):
        while port.ring:
            entry, _ = port.ring[0]
            if entry.state == "FINISHED" or entry.retired:
                port.ring.pop(0)
            else:
                break

    # event loop

    def advance(self, time):
        while self.events and self.events[0][0] <= time:
            when, _, kind, data = heapq.heappop(self.events)
            if kind == "lane":
                if isinstance(data, tuple):
                    index, trigger = data
                else:
                    index, trigger = data, (HOST_STEP_MARGIN, self.unc + HOST_STEP_MARGIN, self.epoch)
                self.lane_trigger = trigger
                self.lane_decide(self.ports[index], when)
            elif kind == "xend":
                self.xact_end(data, when)
            elif kind == "lost":
                if data == self.lost_generation and self.synced:
                    self.tick(when, None)
            elif kind == "runout":
                port, entry, generation = data
                if entry.open and entry.needs_more == generation:
                    self.underrun(port, entry, when + port.lane_abs + BASE_MARGIN)

    def drain(self):
        """Runs the lanes until each is idle with no work it may start before the next tick."""
        for _ in range(100000):
            pending = [e[0] for e in self.events if e[2] in ("lane", "xend", "runout")]
            if not pending:
                return
            self.advance(min(pending))
        self.fail("internal: lanes do not settle")

    # lanes

    def head_entry(self, port):
        queued = [e for e in port.entries if e.state == "QUEUED" and not e.retired]
        return min(queued, key=lambda e: e.order) if queued else None

    def head_eligible(self, port):
        head = self.head_entry(port)
        return head is not None and head.arrival + 1 <= self.seq <= head.arrival + 2 and not port.stopped

    def frame_bit(self, time):
        if self.frame_start is None:
            return 0.0
        return (time - self.frame_start) / usb.FS_BIT

    def lane_decide(self, port, time):
        if port.lane_busy or not port.runnable() or not self.started:
            return
        if time < port.race_until and (port.sof_pending is not None or self.head_eligible(port) or
                                       any(b.state == "PENDING" or b.retry for b in port.buffers)):
            self.fail(f"port {port.index + 1}: the lane's next start depends on whether an entry given race=1 ran")
        waiting_retry = [b for b in port.buffers if b.state == "RUNNING" and b.retry]
        if waiting_retry and (port.sof_pending is not None or self.head_eligible(port)):
            self.fail(f"port {port.index + 1}: a retry of {waiting_retry[0].split.name} meets periodic work "
                      "or a SOF; which goes first is not fixed")
        if port.sof_pending is not None:
            frame, optional = port.sof_pending
            port.sof_pending = None
            self.run_sof(port, time, frame, optional)
            return
        if port.stopped:
            return
        head = self.head_entry(port)
        if head is not None and head.arrival + 1 <= self.seq <= head.arrival + 2 and head.split.race:
            tick_time = self.tick_into(head.arrival + 3, time)
            if tick_time is None or abs(tick_time - time) >= self.race_margin(port):
                self.fail(f"port {port.index + 1}: {head.split.name} has race=1 but its lane comes free clear of "
                          "the tick into a+3")
            self.race_start(port, head, time)
            return
        if head is not None and head.arrival + 1 <= self.seq <= head.arrival + 2:
            bit = self.frame_bit(time)
            if abs(bit - PERIODIC_LAST_BIT) * usb.FS_BIT < port.lane_abs + BASE_MARGIN:
                self.fail(f"port {port.index + 1}: a periodic start lies at the 90% point of the frame")
            if bit < PERIODIC_LAST_BIT:
                self.run_periodic(port, head, time)
                return
        retry = [b for b in port.buffers if b.state == "RUNNING" and b.retry]
        pending = [b for b in port.buffers if b.state == "PENDING"]
        if retry or pending:
            # the guard holds back each transaction by its own speed, and the others keep their turn
            remaining = FRAME_BITS - self.frame_bit(time)
            order = retry[:1] if retry else sorted(pending, key=lambda b: (b.index - port.rr) % 4)
            for candidate in order:
                low = port.low_speed or candidate.split.low_speed
                guard = NP_GUARD_LS if low else NP_GUARD_FS
                if abs(remaining - guard) * usb.FS_BIT < port.lane_abs + BASE_MARGIN + 1000.0:
                    self.fail(f"port {port.index + 1}: a non-periodic start lies at the end-of-frame guard")
                if remaining < guard:
                    continue
                if not retry:
                    port.rr = (candidate.index + 1) % 4
                self.run_attempt(port, candidate, time)
                return
            return
        self.close_batch(port)

    def close_batch(self, port):
        batch = port.np_batch
        if batch is None:
            return
        port.np_batch = None
        batch["closed"] = True

    def new_group(self, port):
        port.group += 1
        return port.group

    def start_xact(self, port, xact, time, kind):
        port.lane_busy = True
        port.lane_kind = kind
        port.lane_xact = xact
        if kind == KIND_NP:
            if port.np_batch is None:
                port.np_batch = {"start": time, "xacts": [], "group": self.new_group(port), "closed": False}
            xact.group = port.np_batch["group"]
            port.np_batch["xacts"].append(xact)
            xact.batch = port.np_batch
        else:
            self.close_batch(port)
            xact.group = self.new_group(port)
        rel, absolute, epoch = self.lane_trigger
        if time - port.lane_free < 5000.0:
            if port.lane_epoch != epoch:
                rel, epoch = None, None
            elif rel is not None:
                rel = max(rel, port.lane_unc)
            absolute = max(absolute, port.lane_abs)
        own = 200.0 + DRIFT * (xact.end - time) + PER_PACKET * len(xact.items)
        xact.start = time
        xact.epoch = epoch
        xact.unc = (rel if rel is not None else absolute) + own
        xact.abs_unc = absolute + own
        xact.index = len(port.xacts)
        port.xacts.append(xact)
        port.lane_free = xact.end + LANE_GAP_BITS * usb.FS_BIT
        port.lane_unc = xact.unc
        port.lane_abs = xact.abs_unc
        port.lane_epoch = epoch
        self.push_event(xact.end, "xend", (port, xact))
        self.note_hc(time, xact.abs_unc)

    def xact_end(self, data, time):
        port, xact = data
        if port.lane_xact is not xact:
            return
        port.lane_busy = False
        port.lane_xact = None
        port.lane_kind = None
        if xact.on_end:
            xact.on_end(time)
        self.note_hc(time, xact.abs_unc)
        self.push_event(time + LANE_GAP_BITS * usb.FS_BIT, "lane",
                        (port.index, (xact.unc if xact.epoch is not None else None, xact.abs_unc, xact.epoch)))

    def margin(self, xact):
        """Error of xact's times as seen from the host's current step."""
        if xact.epoch is not None and xact.epoch == self.epoch:
            return xact.unc
        return xact.abs_unc + self.unc

    def batch_end(self, xact):
        if xact.batch is None:
            return xact.end + self.margin(xact)
        return max(x.end + self.margin(x) for x in xact.batch["xacts"])

    # classic transactions

    def builder(self, xact, time):
        port = self.ports[xact.port]
        device_scale = 1.0 + port.ppm * 1e-6
        state = {"t": time}

        def h2d(data, low, pre_required=False, pre_allowed=False):
            item = Item(P.ITEM_H2D, P.SPEED_LOW if low else P.SPEED_FULL, data)
            if pre_required:
                item.pre = P.ITEM_PRE_REQUIRED
                state["t"] += 20 * usb.FS_BIT
            elif pre_allowed:
                item.pre = P.ITEM_PRE_ALLOWED
                state["t"] += 20 * usb.FS_BIT
            item.start = state["t"]
            state["t"] += usb.packet_bits(data) * bit_time(low)
            item.end = state["t"]
            xact.items.append(item)
            return item

        def gap(bits, low):
            state["t"] += bits * bit_time(low)

        def d2h(data, low, delay, errmode=0, errpos=0):
            bit = bit_time(low) * device_scale
            item = Item(P.ITEM_D2H, P.SPEED_LOW if low else P.SPEED_FULL, data, 0, delay, errmode, errpos)
            state["t"] += (delay - 1.0 + 0.6) * bit
            item.start = state["t"]
            item.byte_ends = [item.start + b * bit for b in usb.byte_end_bits(data)]
            state["t"] += (usb.packet_bits(data) + (8 if errmode == P.D2H_STUFF_ERROR else 0)) * bit
            item.end = state["t"]
            xact.items.append(item)
            return item

        def silent(low):
            item = Item(P.ITEM_SILENT, P.SPEED_LOW if low else P.SPEED_FULL)
            item.start = state["t"]
            state["t"] += (RESPONSE_TIMEOUT_BITS + 1.0) * bit_time(low)
            item.end = state["t"]
            xact.items.append(item)
            return item

        def keepalive():
            item = Item(P.ITEM_KEEPALIVE, P.SPEED_LOW)
            item.start = state["t"]
            state["t"] += 3 * usb.LS_BIT
            item.end = state["t"]
            xact.items.append(item)
            return item

        return state, h2d, gap, d2h, silent, keepalive

    def run_sof(self, port, time, frame, optional):
        xact = ClassicXact(port.index, KIND_SOF, ("sof",), 0, optional=optional)
        state, h2d, gap, d2h, silent, keepalive = self.builder(xact, time)
        if port.low_speed:
            keepalive()
        else:
            h2d(usb.sof(frame), False)
        xact.end = state["t"]
        self.start_xact(port, xact, time, KIND_SOF)

    def attempt_items(self, port, split, xact, time, response, attempt, data):
        """Token, data and handshake of one attempt, with the outcome the lane records."""
        low = bool(port.low_speed or split.low_speed)
        pre = bool(split.low_speed and not port.low_speed)
        state, h2d, gap, d2h, silent, keepalive = self.builder(xact, time)
        h2d(usb.token(split.token_pid(), split.addr, split.endp), low, pre_required=pre)
        iso = split.et == usb.ET_ISO
        outcome = {"result": None, "pid": None, "data": [], "error": False, "data_item": None}
        if not split.dir_in:
            gap(DUT_PACKET_GAP_BITS, low)
            pid = usb.PID_DATA0 if iso else split.data_pid
            outcome["data_item"] = h2d(usb.data_packet(pid, data), low, pre_allowed=pre)
            if iso:
                outcome["result"] = "ACK"
            elif response.kind in ("ack", "nak", "stall"):
                d2h(usb.handshake(usb.PID_NAMES[response.kind]), low, response.delay)
                outcome["result"] = response.kind.upper()
            elif response.kind == "badpid":
                d2h([usb.pid_byte(usb.PID_ACK) ^ 0x10], low, response.delay)
                outcome["error"] = True
            elif response.kind == "none":
                silent(low)
                outcome["error"] = True
            else:
                raise ScenarioError(f"line {split.line}: device answer '{response.kind}' does not fit an OUT")
        else:
            if response.kind in ("nak", "stall") and not iso:
                d2h(usb.handshake(usb.PID_NAMES[response.kind]), low, response.delay)
                outcome["result"] = response.kind.upper()
            elif response.kind == "none":
                silent(low)
                outcome["error"] = True
            elif response.kind == "badpid":
                payload = split.device_data(attempt, 4)
                packet = usb.data_packet(usb.PID_DATA0, payload)
                packet[0] ^= 0x10
                d2h(packet, low, response.delay)
                outcome["error"] = True
            elif response.kind in ("data", "crc", "stuff", "stuffone", "babble"):
                payload = split.device_data(attempt, response.length)
                pid = usb.PID_DATA0 if iso else response.pid
                packet = usb.data_packet(pid, payload, bad_crc=response.kind == "crc")
                errmode = 0
                errpos = 0
                if response.kind == "stuff":
                    errmode = P.D2H_STUFF_ERROR
                    errpos = min(response.length, 4)
                    packet = packet[:1 + errpos]
                if response.kind == "stuffone":
                    if usb.first_stuff_byte(packet) is None:
                        raise ScenarioError(f"line {split.line}: the data packet of attempt {attempt + 1} has no "
                                            "stuffed bit to send as a one")
                    errmode = P.D2H_STUFF_ONE

                    # errpos counts the stuffed zeros that the device sends before the one it sends as a one
                    if response.level is not None:
                        levels = usb.stuff_levels(packet)
                        at_k = response.level == "k"
                        if at_k not in levels:
                            raise ScenarioError(f"line {split.line}: the data packet of attempt {attempt + 1} has "
                                                f"no stuffed bit behind six ones at {response.level.upper()}")
                        errpos = levels.index(at_k)
                item = d2h(packet, low, response.delay, errmode, errpos)
                outcome["data_item"] = item
                babble = response.length > (1023 if iso else 64)
                if response.kind == "data" and not babble:
                    outcome["result"] = "DATA"
                    outcome["pid"] = pid
                    outcome["data"] = payload
                    if not iso:
                        gap(HANDSHAKE_DELAY_BITS + 0.5, low)
                        h2d(usb.handshake(usb.PID_ACK), low, pre_allowed=pre)
                else:
                    outcome["error"] = True
            else:
                raise ScenarioError(f"line {split.line}: device answer '{response.kind}' does not fit an IN")
        xact.end = state["t"]
        return outcome

    def run_attempt(self, port, buffer, time):
        split = buffer.split
        buffer.state = "RUNNING"
        buffer.retry = False
        response = split.dev[min(buffer.attempts, len(split.dev) - 1)]
        xact = ClassicXact(port.index, KIND_NP, ("np",) + split.bulk_key(), buffer.tag)
        outcome = self.attempt_items(port, split, xact, time, response, buffer.attempts, split.data)
        if split.retry_timed and buffer.attempts > 0:
            self.mark_retry(port, buffer, xact)
        buffer.attempts += 1
        buffer.xacts.append(xact)
        xact.buffer = buffer

        def on_end(end_time):
            if buffer.clear_request:
                buffer.clear()
                return
            if buffer.state != "RUNNING" or buffer.xacts[-1] is not xact:
                return
            if outcome["error"]:
                if buffer.attempts < MAX_ATTEMPTS:
                    buffer.retry = True
                    return
                buffer.result = ("ERR", None, [])
            else:
                buffer.result = (outcome["result"], outcome["pid"], outcome["data"])
            buffer.state = "DONE"

        xact.on_end = on_end
        self.start_xact(port, xact, time, KIND_NP)

    def mark_retry(self, port, buffer, xact):
        """Marks the token of a retry that follows the device's packet, for the testbench to time from its EOP."""
        split = buffer.split
        if split.low_speed and not port.low_speed:
            raise ScenarioError(f"line {split.line}: retry=timed is not taken behind PRE, for which the rest "
                                "between transactions has no figure")
        before = port.xacts[-1] if port.xacts else None
        if before is None or before is not buffer.xacts[-1]:
            raise ScenarioError(f"line {split.line}: retry=timed, but attempt {buffer.attempts + 1} of "
                                f"{split.name} does not follow the attempt before it on the bus")
        if before.items[-1].kind != P.ITEM_D2H:
            return
        xact.items[0].timed = True
        split.timed_retries += 1

    def run_periodic(self, port, entry, time):
        split = entry.split
        entry.state = "RUNNING"
        xact = ClassicXact(port.index, KIND_PERIODIC, ("periodic",) + entry.key, split.tag)
        outcome = self.attempt_items(port, split, xact, time, split.dev[0], 0, entry.data)
        xact.entry = entry
        entry.xact = xact
        if entry.open:
            entry.stream_item = outcome["data_item"]
        if split.dir_in and outcome["result"] == "DATA" and split.unasked:
            entry.segments = [Segment(self.seq, outcome["data"], 0)]
            entry.payload = outcome["data"]
        elif split.dir_in and outcome["result"] == "DATA":
            self.segment(port, entry, outcome["data_item"], outcome["data"], xact)

        def on_end(end_time):
            if entry.retired:
                return
            entry.state = "FINISHED"
            entry.result_seq = self.seq
            if outcome["error"] or entry.underrun is not None:
                entry.result = "ERR"
                entry.segments = []
            else:
                entry.result = outcome["result"]
                entry.result_pid = outcome["pid"]
            if split.et == usb.ET_ISO and not split.dir_in:
                self.retire(port, entry)
            self.free_ring(port)

        xact.on_end = on_end
        self.start_xact(port, xact, time, KIND_PERIODIC)
        if entry.open:
            self.schedule_runout(port, entry)

    def segment(self, port, entry, item, payload, xact):
        """Splits IN data by the microframe in which each byte leaves the two-byte hold, which is when
        the second byte after it has arrived on the classic bus."""
        ends = item.byte_ends[3:3 + len(payload)]
        finish = item.end
        ticks = self.ticks_between(item.start - 1.0, finish + 1.0)
        byte_time = 8 * bit_time(item.speed == P.SPEED_LOW)
        unc = xact.abs_unc + self.tick_abs + 2 * byte_time
        for tick_time in ticks:
            # a transaction started after an aligned tick's alignment knows that tick closely
            near = xact.unc + 2 * byte_time if tick_time in self.aligned_sofs and xact.epoch == self.epoch else unc
            if abs(tick_time - item.start) < near or abs(tick_time - finish) < near:
                self.fail(f"port {port.index + 1}: a tick falls at the start or end of {entry.split.name}'s data")
        pieces = []
        seq = self.seq
        first = 0
        for tick_time in ticks:
            count = sum(1 for e in ends if e < tick_time) - first
            pieces.append((seq, first, count))
            first += count
            seq += 1
        pieces.append((seq, first, len(payload) - first))
        tol = int(unc / byte_time) + 3 if len(pieces) > 1 else 0
        entry.segments = [Segment(s, payload[a:a + n], tol) for s, a, n in pieces]
        entry.payload = payload

    def schedule_runout(self, port, entry):
        item = entry.stream_item
        bit = bit_time(item.speed == P.SPEED_LOW)
        runout = item.start + (8 + 8 + 8 * len(entry.data)) * bit
        entry.needs_more = len(entry.data)
        self.push_event(runout - port.lane_abs - BASE_MARGIN, "runout", (port, entry, entry.needs_more))

    def underrun(self, port, entry, runout):
        """A long isochronous OUT whose next chunk has not come: the packet ends in a bit-stuffing error."""
        item = entry.stream_item
        xact = entry.xact
        bit = bit_time(item.speed == P.SPEED_LOW)
        item.data = [usb.pid_byte(usb.PID_DATA0)] + list(entry.data)
        item.abort = True
        old_end = item.end
        item.end = item.start + (usb.stuffed_bits(item.data) + 8 + 3) * bit
        xact.end += item.end - old_end
        port.lane_free = xact.end + LANE_GAP_BITS * usb.FS_BIT
        self.drop_events(lambda e: e[2] == "xend" and e[3][1] is xact)
        self.push_event(xact.end, "xend", (port, xact))
        entry.open = False
        entry.needs_more = None
        entry.underrun = runout
        port.underruns.append((entry.key, runout))

    def extend_stream(self, port, entry):
        """A continuation chunk arrived for a long isochronous OUT that may be on the bus."""
        if entry.state != "RUNNING":
            return
        xact = entry.xact
        item = entry.stream_item
        bit = bit_time(item.speed == P.SPEED_LOW)
        item.data = usb.data_packet(usb.PID_DATA0, entry.data)
        old_end = item.end
        item.end = item.start + usb.packet_bits(item.data) * bit
        xact.end += item.end - old_end
        xact.unc += DRIFT * (item.end - old_end)
        xact.abs_unc += DRIFT * (item.end - old_end)
        port.lane_free = xact.end + LANE_GAP_BITS * usb.FS_BIT
        port.lane_unc = xact.unc
        port.lane_abs = xact.abs_unc
        self.drop_events(lambda e: e[2] == "xend" and e[3][1] is xact)
        self.push_event(xact.end, "xend", (port, xact))
        if entry.open:
            self.schedule_runout(port, entry)
        else:
            entry.needs_more = None

    # hub controller view

    def busy_value(self, port):
        if any(e.uncertain and e.arrival + ENTRY_LIFETIME > self.seq for e in port.entries):
            return None
        if any(b.active() for b in port.buffers) or port.live_entries():
            return 1
        if port.lane_busy and port.lane_kind not in (KIND_SOF, KIND_CUT, KIND_LINE):
            return 1
        if port.lane_busy and port.lane_kind in (KIND_CUT, KIND_LINE):
            return 0
        if port.lane_busy:
            return None
        return 0

    def note_hc(self, time, margin):
        for port in self.ports:
            values = {"busy": self.busy_value(port), "stopped": int(port.stopped), "error": port.port_error}
            for field, value in values.items():
                key = (port.index, field)
                if value != self.hc_last[key]:
                    self.hc_events[key].append((time, margin + self.unc, value))
                    self.hc_last[key] = value

    def hc_view(self, start, finish):
        """Hub-controller bits that hold over [start, finish]; None where they may change."""
        result = {}
        for key, events in self.hc_events.items():
            value = None
            stable = True
            for when, margin, new in events:
                if when + margin < start:
                    value = new
                elif when - margin <= finish:
                    stable = False
            result[key] = value if stable else None
        return result

    # host steps

    def packet_op(self, data, tag, flags=0, race=None, rxerror_at=0, access=0):
        lead = self.phy["lead"]
        gap = self.phy["gap"]
        rxgap = self.phy["rxgap"]
        if flags & P.PKT_ERROR_AFTER:
            rxgap = max(rxgap, 2)
        if access:
            flags |= P.PKT_ACCESS
        offset = self.image.add_bytes(data)
        word2 = lead | (gap << 8) | (flags << 16) | ((self.phy["rxgap"] & 0xFF) << 24)
        word3 = (rxerror_at & 0xFF) | ((access & 0xFF) << 8) | (tag << 16)
        race_port, low, high = race if race else (-1, 0, 0)
        cycles = 1.5 + lead + len(data) + rxgap + gap
        if self.phy["rxholes"]:
            cycles += len(data) // self.phy["rxholes"]
        cycles += access
        self.emit(P.OP_PKT, 0, [offset, len(data), word2, word3, race_port + 1, low, high], cycles * usb.T_UTMI)
        return self.t - (rxgap + gap) * usb.T_UTMI

    def answer_op(self, answer, tag, cut=None, window=40):
        word1 = answer.kind | (answer.cls << 4) | (tag << 16)
        if answer.kind != P.EXP_NONE:
            packet = next(op for op in reversed(self.host_ops) if op["code"] == P.OP_PKT)
            packet["words"][2] |= P.PKT_ANSWERED << 16
        cut_words = [0xFFFF, 0, 0]
        if cut:
            which, after, hold, phase = cut
            cut_words = [after | (which << 16), int(hold), int(phase)]
        if answer.kind == P.EXP_NONE:
            extra = 0.0
            if cut:
                extra = cut[1] / 10.0 + cut[2] + cut[3] / 1000.0 + 20.0
            self.emit(P.OP_EXPECT, 0, [word1, 0, 0, window] + cut_words, window * usb.T_UTMI + extra)
            return
        if answer.kind == P.EXP_EXACT:
            offset = self.image.add_bytes(answer.data)
            length = len(answer.data)
            words = [word1, offset, length, 0]
        elif answer.kind in (P.EXP_EITHER, P.EXP_IF_RAN, P.EXP_FOLLOW):
            offset = self.image.add_bytes(answer.data)
            other = self.image.add_bytes(answer.other)
            length = max(len(answer.data), len(answer.other))
            words = [word1, offset, len(answer.data), other]
            ran = answer.ran.port | (answer.ran.index << 8) if answer.ran is not None else 0
            cut_words = [0xFFFF | (len(answer.other) << 16), ran, 0]
        else:
            stream = answer.stream
            length = stream["explen"] + 3
            word3 = (stream["pid"] & 0xF) | (int(stream["final"]) << 4) | ((stream["explen"] & 0xFFF) << 8) | \
                ((stream["tol"] & 0xFF) << 20)
            words = [word1, stream["id"], word3, 0]
        latency = 8 if answer.cls == P.CLASS_CSPLIT else 14
        holes = length // self.phy["holes"] if self.phy["holes"] else 0
        cycles = latency + self.phy["ready"] + length + holes + 2 + self.phy["gap"]
        self.emit(P.OP_EXPECT, 0, words + cut_words, cycles * usb.T_UTMI)

    def race_window(self, port, time):
        """Classic transactions of the port surely finished, and possibly started, at `time`."""
        margin = HOST_STEP_MARGIN
        done = 0
        started = 0
        for xact in port.xacts:
            if xact.optional:
                continue
            if xact.index < port.past:
                done += 1
                started += 1
                continue
            if xact.index < port.synced or self.batch_end(xact) + margin < time:
                done += 1
            start = xact.batch["start"] if xact.batch is not None else xact.start
            if start - self.margin(xact) - margin < time:
                started += 1
        return done, started

    def check_done(self, xact, time, what):
        """True when xact has surely ended before time, False when surely not; else refuse."""
        if xact.index < self.ports[xact.port].synced:
            return True
        if self.batch_end(xact) + HOST_STEP_MARGIN < time:
            return True
        if xact.end - self.margin(xact) - HOST_STEP_MARGIN > time:
            return False
        self.fail(f"{what}: the classic transaction ends about {xact.end / 1000:.1f} us, too close to the "
                  f"host's step at {time / 1000:.1f} us")

    def note_step(self, begin):
        self.note_hc((begin + self.t) / 2, (self.t - begin) / 2 + HOST_STEP_MARGIN)

    def check_expect(self, cmd, answer):
        expected = cmd.get("expect")
        if expected is not None:
            expected = "|".join(sorted(expected.split("|")))
        if expected is not None and expected != answer.describe():
            cmd.fail(f"the case expects {expected}, the model answers {answer.describe()}")

    # commands

    def run(self):
        self.device_low = [False] * 4
        parts = [[]]
        for cmd in self.commands:
            if cmd.name == "restart":
                parts.append([])
            parts[-1].append(cmd)
        for part in parts:
            self.run_part(part)
        for split in self.timed_splits:
            if split.timed_retries == 0:
                raise ScenarioError(f"line {split.line}: retry=timed, but no retry of {split.name} follows a "
                                    "device's packet")
        self.line = 0
        self.cmd_sync(None)
        self.emit(P.OP_FIGURE, self.figures, [self.cs_limit])
        self.end_time = self.elapsed + self.t

    def run_part(self, commands):
        self.prescan(commands)
        for cmd in commands:
            self.line = cmd.line
            if self.pending_join is not None and not (cmd.name == "accept" and cmd.has("access")):
                self.join()
            self.emit(P.OP_LINE, cmd.line & 0xFFFFFF)
            handler = getattr(self, "cmd_" + cmd.name, None)
            if handler is None:
                cmd.fail(f"unknown command '{cmd.name}'")
            handler(cmd)
        if self.pending_join is not None:
            self.join()

    def cmd_restart(self, cmd):
        """Resets both domains once every classic transaction has ended, and starts the model afresh."""
        if cmd.args or cmd.keys:
            cmd.fail("restart takes no arguments")
        self.cmd_sync(None)
        self.flush()
        self.hc_words_last = [0, 0, 0, 0xF]
        self.image.op(P.OP_HCEXP, 0, self.hc_words_last)
        self.image.op(P.OP_RESTART)
        self.elapsed += self.t + RESTART_TIME
        for port in self.ports:
            kept = (port.xacts, port.group)
            port.__init__(port.index)
            port.xacts, port.group = kept
            port.synced = port.past = len(port.xacts)
        tags, streams = self.tags, self.streams
        self.fresh_state()
        self.tags, self.streams = tags, streams

    def join(self):
        """Waits for a host packet that a reset cut and that goes on to its end."""
        self.emit(P.OP_JOIN)
        self.t = max(self.t, self.pending_join)
        self.pending_join = None

    def cmd_timebase(self, cmd):
        if self.timebase_set:
            cmd.fail("one timebase a test")
        self.timebase_set = True
        self.t = 0.0
        self.unc = 0.0
        self.emit(P.OP_TIMEBASE)

    def cmd_hub(self, cmd):
        self.hub_addr = cmd.int("addr")
        self.hc_ports_op()

    def port_set(self, cmd, key, current):
        if not cmd.has(key):
            return current
        text = cmd.get(key)
        chosen = set(int(x) for x in text.split(",") if x) if text != "none" else set()
        return [i + 1 in chosen for i in range(4)]

    def cmd_ports(self, cmd):
        enabled = self.port_set(cmd, "enabled", [p.enabled for p in self.ports])
        low = self.port_set(cmd, "lowspeed", [p.low_speed for p in self.ports])
        suspended = self.port_set(cmd, "suspended", [p.suspended for p in self.ports])
        self.advance(self.t)
        for port, e, l, s in zip(self.ports, enabled, low, suspended):
            if port.lane_busy and (not e or s or l != port.low_speed):
                cmd.fail(f"port {port.index + 1} changes while its lane is busy")
            if l != self.device_low[port.index]:
                cmd.fail(f"port {port.index + 1}: the device's speed is set by the first 'ports lowspeed='")
            port.enabled, port.low_speed, port.suspended = e, l, s
        self.hc_ports_op()
        for port in self.ports:
            self.push_event(self.t + LANE_REACTION, "lane", port.index)

    def hc_ports_op(self):
        word = self.hub_addr & 0x7F
        for port in self.ports:
            word |= int(port.enabled) << (8 + port.index)
            word |= int(port.low_speed) << (12 + port.index)
            word |= int(port.suspended) << (16 + port.index)
        self.emit(P.OP_HCPORTS, 0, [word], 4 * usb.T_CORE)

    def cmd_device(self, cmd):
        port = self.ports[cmd.int("port") - 1]
        port.ppm = cmd.int("ppm", 0)
        self.emit(P.OP_DEVCFG, 0, [port.index, port.ppm & 0xFFFFFFFF])

    def cmd_phy(self, cmd):
        for key in self.phy:
            if cmd.has(key):
                self.phy[key] = cmd.int(key)
        if self.phy["rxgap"] < 1:
            cmd.fail("rxgap must be at least 1")
        if cmd.has("clock"):
            if cmd.get("clock") not in ("locked", "free"):
                cmd.fail("clock= locked or free")
            self.utmi_locked = cmd.get("clock") == "locked"
        word = self.phy["ready"] | (self.phy["holes"] << 8) | (self.phy["rxholes"] << 16) | \
            (int(self.utmi_locked) << 24)
        self.emit(P.OP_PHYCFG, 0, [word])

    def cmd_phase(self, cmd):
        picoseconds = int(round(float(cmd.args[0]) * 1000))
        if not 0 <= picoseconds < 8333:
            cmd.fail("the phase lies from 0 to 8.333 ns")
        self.emit(P.OP_PHASE, 0, [picoseconds], 3 * usb.T_UTMI)

    def cmd_figure(self, cmd):
        which = 0
        for name in cmd.args:
            if name == "accept":
                which |= P.FIGURE_ACCEPT
            elif name == "csplit":
                which |= P.FIGURE_CSPLIT
            elif name == "csplit_long_rxgap":
                which |= P.FIGURE_CSPLIT_LONG_RXGAP
            else:
                cmd.fail("figure accept, csplit or csplit_long_rxgap")
        limit = cmd.int("limit", 0)
        if cmd.get("now") == "1":
            if which & P.FIGURE_ACCEPT or which == 0:
                cmd.fail("now=1 prints a complete-split figure")
            self.emit(P.OP_FIGURE, which | P.FIGURE_RESTART, [limit])
            return
        if which & P.FIGURE_CSPLIT_LONG_RXGAP:
            cmd.fail("csplit_long_rxgap is printed with now=1")
        self.figures |= which
        if cmd.has("limit"):
            self.cs_limit = limit

    def cmd_wait(self, cmd):
        duration = float(cmd.args[0]) * 1000.0
        self.advance(self.t)
        self.emit(P.OP_WAIT, 0, [int(duration)], duration, kind="wait")
        self.advance(self.t)

    def cmd_until(self, cmd):
        self.until(float(cmd.args[0]) * 1000.0)

    def until(self, time):
        if not self.timebase_set:
            self.fail("'until' and 'at=' need a timebase")
        if self.t + self.unc + 300.0 > time:
            self.fail(f"the steps before reach {self.t / 1000:.2f} us (+-{self.unc / 1000:.2f}), "
                      f"past {time / 1000:.2f} us")
        self.advance(self.t)
        self.emit(P.OP_UNTIL, 0, [int(round(time))], time - self.t, kind="wait")
        self.t = time
        self.unc = 0.0
        self.epoch += 1
        self.advance(self.t)

    def cmd_lostsof(self, cmd):
        if not self.synced:
            cmd.fail("the timer is not synchronized")
        target = self.last_tick + self.lost_period() + 2000.0
        if any(self.last_tick < s < target for s in self.prescan_sofs):
            cmd.fail("a SOF is scheduled before the lost tick")
        self.advance(self.t)
        duration = max(0.0, target - self.t)
        self.emit(P.OP_WAIT, 0, [int(duration)], duration, kind="wait")
        self.advance(self.t)

    def cmd_sync(self, cmd):
        self.advance(self.t)
        self.drain()
        recent = [x for port in self.ports for x in port.xacts[port.past:]
                  if x.end + x.abs_unc >= self.t - 1.0 and not x.late]
        finish = max([self.t] + [x.end for x in recent] + [port.line_until for port in self.ports])
        counts = [sum(1 for x in port.xacts if not x.optional) for port in self.ports]
        for port in self.ports:
            port.synced = len(port.xacts)
        unc = max([self.unc] + [x.abs_unc for x in recent])
        self.emit(P.OP_SYNC, 0, counts + [int(SETTLE)], finish - self.t + SETTLE)
        self.unc = unc
        self.epoch += 1
        self.advance(self.t)

    def take_access(self, cmd, core=False):
        """The clock edge after the last reset release at which the step is first sampled, or 0."""
        if cmd is None or not cmd.has("access"):
            return 0
        if not self.reset_seen:
            cmd.fail("'access' needs a reset before it")
        edge = cmd.int("access")
        ignored = ACCESS_IGNORED_EDGE[self.last_release]
        if core and not ACCESS_CORE_EDGE <= edge <= 200:
            cmd.fail(f"an accept is taken from clk_core edge {ACCESS_CORE_EDGE} on; name {ACCESS_CORE_EDGE} to 200")
        if not core and not (1 <= edge <= ignored or ACCESS_TAKEN_EDGE <= edge <= 200):
            cmd.fail(f"a host packet whose rx_active is first sampled at clk_utmi edge {ignored + 1} to "
                     f"{ACCESS_TAKEN_EDGE - 1} may be taken or ignored; name 1 to {ignored} or "
                     f"{ACCESS_TAKEN_EDGE} to 200")
        return edge

    def access_ignored(self, edge):
        return 0 < edge <= ACCESS_IGNORED_EDGE[self.last_release]

    def cmd_sof(self, cmd):
        if not cmd.args:
            cmd.fail("sof needs a frame number")
        frame = int(cmd.args[0], 0) & 0x7FF
        aligned = None
        if cmd.has("at"):
            self.until(cmd.float("at") * 1000.0)
        elif cmd.has("align"):
            aligned = self.align(cmd)
        elif self.prescan_sofs and self.timebase_set:
            cmd.fail("once SOFs are scheduled with at=, every SOF needs at= or align=")
        tag = self.new_tag()
        err = cmd.get("err")
        flags = P.PKT_RXERROR if err == "rxerror" else 0
        access = self.take_access(cmd)
        self.advance(self.t)
        begin = self.t
        end = self.packet_op(usb.sof(frame, bad_crc=err == "crc"), tag, flags | P.PKT_ANCHOR, rxerror_at=1,
                             access=access)
        self.anchor = end
        self.anchor_rxgap = self.phy["rxgap"]
        held = self.held_in_reset(begin, self.t) or self.access_ignored(access)
        if aligned is not None and (held or err is not None):
            cmd.fail("an aligned SOF must be taken")
        if err is None and not held:
            self.tick(aligned if aligned is not None else end + 12 * usb.T_CORE, frame, tag)
            if self.frame_tick:
                packet = next(op for op in reversed(self.host_ops) if op["code"] == P.OP_PKT)
                packet["words"][2] |= P.PKT_FRAME_START << 16
        self.answer_op(Answer(P.EXP_NONE), tag, window=cmd.int("window", 0))
        self.note_step(begin)

    def align(self, cmd):
        """Times a SOF so that its tick reaches the lanes bits= of the device's bit times after the end
        of byte byte= (the PID is byte 0) of the data packet of a running periodic IN."""
        split = self.splits.get(cmd.get("align"))
        if split is None or not split.periodic or not split.dir_in:
            cmd.fail("align= names a periodic IN transaction")
        port = self.ports[split.port]
        self.advance(self.t)
        xact = self.wait_for_data(split, cmd)
        entry = next((e for e in port.entries if e.xact is xact), None)
        found = [(i, item) for i, item in enumerate(xact.items) if item.kind == P.ITEM_D2H and len(item.data) >= 3]
        if entry is None or not found or not entry.segments:
            cmd.fail(f"{split.name} has no data packet to align with")
        position, item = found[0]
        ends = usb.byte_end_bits(item.data)
        last = len(item.data) - 1
        index = last if cmd.get("byte") == "last" else cmd.int("byte")
        bits = cmd.float("bits")
        payload = entry.payload
        unasked = cmd.get("segments") == "none"
        if not 3 <= index <= last:
            cmd.fail(f"byte= lies from 3 to {last}, the last byte of the packet")
        if unasked:
            if bits < 0.0:
                cmd.fail("bits= is not negative")
            before = None
        elif index < last:
            room = ends[index + 1] - ends[index]
            if not 1.0 <= bits <= room - 1.0:
                cmd.fail(f"bits= lies from 1 to {room - 1}, a bit time from each byte boundary")
            before = index - 2
        else:
            # the end of the packet is evaluated about 2.8 bit times after its last byte
            if not 1.0 <= bits <= 2.0:
                cmd.fail("after the last byte, bits= lies from 1 to 2, before the end of the packet is evaluated")
            before = len(payload)
        bit = bit_time(item.speed == P.SPEED_LOW) * (1.0 + port.ppm * 1e-6)
        tick_time = item.start + (ends[index] + bits) * bit
        if self.ticks_between(item.start - 1.0, tick_time + 1.0) and not unasked:
            cmd.fail("another microframe tick falls inside the data packet")
        lead = (0.5 + self.phy["lead"] + 3 + self.phy["rxgap"]) * usb.T_UTMI - 0.4 + SOF_TICK_LATENCY
        start = tick_time - lead
        if start - self.margin(xact) - HOST_STEP_MARGIN < self.t:
            cmd.fail("the data packet comes too soon for the SOF to be placed")
        self.aligned_sofs.append(tick_time)
        word0 = port.index | (position << 8) | (xact.index << 16)
        self.emit(P.OP_ALIGN, 0, [word0, int(round((ends[index] + bits) * 16)), int(round(lead * 1000))],
                  start - self.t)

        # the host now runs on the device's own time, so the end of this transaction is known closely
        self.anchor_to(port, xact)
        if unasked:
            entry.uncertain = True
            self.late_or_start(port, xact, tick_time)
        else:
            entry.segments = [Segment(self.seq, payload[:before], 0), Segment(self.seq + 1, payload[before:], 0)]
        return tick_time

    def late_or_start(self, port, xact, tick_time):
        """The lane comes free about when the aligned tick makes the next entry late: the entry may start
        in time, as an optional classic transaction, or go late; its complete-split follows what the bus
        shows."""
        head = self.head_entry(port)
        lane_free = xact.end + LANE_GAP_BITS * usb.FS_BIT
        if head is None or head.arrival + 3 != self.seq + 1:
            return
        if abs(lane_free - tick_time) >= ALIGN_MARGIN:
            # the order of the lane and the tick is known from the alignment
            head.settled = True
            return
        split = head.split
        if not split.dir_in or split.dev[0].kind != "data":
            self.fail(f"{split.name}: a start at the tick is modelled for an IN with data")
        optional = ClassicXact(port.index, KIND_PERIODIC, ("periodic",) + head.key, split.tag, optional=True)
        outcome = self.attempt_items(port, split, optional, lane_free, split.dev[0], 0, head.data)
        optional.entry = head
        optional.group = self.new_group(port)
        optional.index = len(port.xacts)
        optional.start = lane_free
        optional.epoch = xact.epoch
        optional.unc = 2 * ALIGN_MARGIN
        optional.abs_unc = xact.abs_unc
        port.xacts.append(optional)
        head.state = "FINISHED"
        head.result = "EITHER"
        head.result_seq = self.seq + 1
        pid = usb.PID_DATA0 if split.et == usb.ET_ISO else outcome["pid"]
        head.either = (optional, usb.data_packet(pid, outcome["data"]))

    def held_in_reset(self, begin, end):
        """True for a host packet that falls inside a reset held in the background."""
        if self.hold_window is None:
            return False
        release = self.hold_window
        if end < release - RELEASE_MARGIN:
            return True
        if begin > release + RELEASE_MARGIN:
            self.hold_window = None
            return False
        self.fail("a host packet meets the release of a reset held in the background")

    def hs_split(self, split, complete, cmd):
        err = cmd.get("err", "")
        return usb.split(complete, cmd.int("hub", self.hub_addr), split.raw_port,
                         split.s_bit() if not complete else split.low_speed,
                         split.e_bit() if not complete else 0, split.et, bad_crc=err == "crc5split")

    def read_timed_cut(self, cmd):
        if not cmd.has("cut"):
            return None
        which = {"core": P.RESET_CORE, "utmi": P.RESET_UTMI}.get(cmd.get("cut"))
        if which is None:
            cmd.fail("cut= must be core or utmi")
        after = cmd.float("after")
        if not self.phy["gap"] * usb.T_UTMI + 2.0 <= after <= 1000.0:
            cmd.fail("after= lies from the PHY's gap after the last byte to 1000 ns")
        return (which | (P.CUT_TIMED << 4), int(round(after * 10)), cmd.float("hold", 0.3) * 1000.0,
                cmd.float("phase", 1.0) * 1000.0)

    def read_cut(self, cmd, key):
        if not cmd.has(key):
            return None
        which = {"core": P.RESET_CORE, "utmi": P.RESET_UTMI}.get(cmd.get(key))
        if which is None:
            cmd.fail(f"{key}= must be core or utmi")
        return (which, cmd.int("at", 2), cmd.float("hold", 0.3) * 1000.0, cmd.float("phase", 1.0) * 1000.0)

    def cmd_ss(self, cmd):
        if not cmd.args:
            cmd.fail("ss needs a name")
        name = cmd.args[0]
        base = None
        if cmd.has("like"):
            base = self.splits.get(cmd.get("like"))
            if base is None:
                cmd.fail(f"no transaction named {cmd.get('like')}")
        split = Split(name, cmd, base)
        split.tag = self.new_tag()
        self.splits[name] = split
        if split.retry_timed:
            self.timed_splits.append(split)
        err = cmd.get("err", "")
        packets = [self.hs_split(split, False, cmd),
                   usb.token(split.token_pid(), split.addr, split.endp, bad_crc=err == "crc5token")]
        if err == "pid":
            packets[1][0] ^= 0x80
        if err == "extra":
            packets[1].append(cmd.int("byte", 0x00))
        if not split.dir_in:
            if err == "nodata":
                packets.append(usb.token(usb.PID_IN, 99, 1))
            else:
                packet = usb.data_packet(split.data_pid, split.data, bad_crc=err == "crc16")
                if err == "datapid":
                    packet[0] ^= 0x80
                packets.append(packet)
        rxerror_packet = len(packets) - 1 if err == "rxerror" else -1
        cut = self.read_cut(cmd, "cut")
        access = self.take_access(cmd)
        self.advance(self.t)
        placed = self.place_start_split(split, cmd, packets) if cmd.has("align") else None
        race = (split.port,) + self.race_window(self.ports[split.port], self.t)
        begin = self.t
        end = 0.0
        for index, packet in enumerate(packets):
            flags = P.PKT_RXERROR if index == rxerror_packet else 0
            if index == 1 and err == "rxerrorafter":
                flags |= P.PKT_ERROR_AFTER
            last = index == len(packets) - 1
            if cut and last:
                flags |= P.PKT_NOWAIT

            # the last packet is placed again, so that the packets in front of it do not move its end
            if placed and last:
                word0, offset, point, lead = placed
                self.emit(P.OP_ALIGN, 0, [word0, offset, int(round(lead * 1000))], max(0.0, point - lead - self.t))
            start = self.t
            end = self.packet_op(packet, split.tag, flags, race=race if index == 0 else None,
                                 rxerror_at=min(3, len(packet) - 1), access=access if index == 0 else 0)
            if cut and last:
                self.t = start
                self.reset_op(cut, packet_start=start)
                self.pending_join = max(self.t, end + (self.phy["rxgap"] + self.phy["gap"]) * usb.T_UTMI)
        self.advance(end)

        # the SPLIT token is ignored; the packets after it reach no translator without it
        held = self.held_in_reset(begin, self.t) or self.access_ignored(access)
        if cut:
            if split.periodic:
                cmd.fail("a reset cut is tested on non-periodic start-splits")
            answer = Answer(P.EXP_NONE)
        elif held:
            answer = Answer(P.EXP_NONE)
        else:
            answer = self.start_split(split, err, end + 100.0, cmd)
        self.check_expect(cmd, answer)
        window = 0 if cmd.get("quiet") == "1" or cut else 40
        if answer.kind == P.EXP_NONE:
            self.answer_op(answer, split.tag, window=window)
        else:
            self.answer_op(answer, split.tag)
        self.note_step(begin)
        self.advance(self.t)

    def place_start_split(self, split, cmd, packets):
        """Times a start-split so that the clk_utmi edge that samples rx_active low at the end of its last packet
        falls bits= of the lane's bit times after the end of byte byte= (a number with the PID as byte 0, or last)
        of a full-speed packet that a lane sends: the token or data packet (packet=) of the transaction that
        align= names, or with align=sof the SOF of the start-split's own port at the last frame start."""
        if cmd.get("err") or cmd.has("cut") or cmd.has("access") or self.hold_window is not None:
            cmd.fail("a placed start-split is tested without faults or resets")
        target = cmd.get("align")
        if target == "sof":
            port = self.ports[split.port]
            xact = self.frame_sof(port, cmd)
            position = 0
        else:
            other = self.splits.get(target)
            if other is None:
                cmd.fail(f"no transaction named {target}")
            port = self.ports[other.port]
            xact = self.wait_for_data(other, cmd)
            lane = [i for i, item in enumerate(xact.items) if item.kind == P.ITEM_H2D]
            which = cmd.get("packet", "data")
            if which == "token":
                position = lane[0]
            elif which == "data" and not other.dir_in:
                position = lane[1]
            else:
                cmd.fail("packet= is token, or data for an OUT or SETUP")
        item = xact.items[position]
        if item.speed != P.SPEED_FULL or item.pre or port.low_speed:
            cmd.fail("a start-split is placed against a full-speed packet without PRE")
        ends = usb.byte_end_bits(item.data)
        index = len(ends) - 1 if cmd.get("byte") == "last" else cmd.int("byte")
        if not 0 <= index < len(ends):
            cmd.fail(f"byte= lies from 0 to {len(ends) - 1}, the last byte of the packet")
        bits = cmd.float("bits")
        if bits < 0.0:
            cmd.fail("bits= is not negative")

        # the PHY sends a packet from the clk_utmi edge after the placed start, so its edges fall within half a
        # cycle of the planned ones
        holes = self.phy["rxholes"]

        def cycles(packet):
            return self.phy["lead"] + len(packet) + ((len(packet) - 1) // holes if holes else 0)

        lead = (0.5 + cycles(packets[-1]) + self.phy["rxgap"]) * usb.T_UTMI - 0.4
        before = sum((2.5 + cycles(packet) + self.phy["rxgap"] + self.phy["gap"]) * usb.T_UTMI
                     for packet in packets[:-1])
        offset = ends[index] + bits
        point = item.start + offset * usb.FS_BIT
        start = point - lead - before
        if offset * usb.FS_BIT - lead - before < LANE_ALIGN_SEEN:
            cmd.fail("the start-split would begin before the lane's packet is seen on the bus")

        # a SOF begins after the tick of the host's SOF just sent, which the host's own time gives within a few cycles
        earliest = item.start - self.margin(xact) - HOST_STEP_MARGIN
        if target == "sof":
            earliest = max(earliest, self.frame_start - TICK_EARLY)
        if earliest + start - item.start < self.t:
            cmd.fail("the start-split cannot be placed so early")
        word0 = port.index | P.ALIGN_TO_LANE | (position << 8) | (xact.index << 16)
        fine = int(round(offset * FINE_STEPS))
        self.emit(P.OP_ALIGN, 0, [word0, fine, int(round((lead + before) * 1000))], start - self.t)

        # the host now runs on the time of the lane's packet
        self.anchor_to(port, xact)
        return word0, fine, point, lead

    def frame_sof(self, port, cmd):
        """Advances until the lane of the port has started its SOF for the last frame start; returns it."""
        if not self.frame_tick or self.frame_start is None:
            cmd.fail("align=sof follows a SOF that starts a frame")
        for _ in range(10000):
            found = [x for x in port.xacts[port.past:] if x.kind == KIND_SOF and x.start >= self.frame_start]
            if found:
                return found[0]
            pending = [e[0] for e in self.events if e[0] < self.frame_start + 20000.0]
            if not pending:
                break
            self.advance(min(pending))
        cmd.fail(f"port {port.index + 1} sends no SOF at the frame start")

    def addressed(self, split, cmd):
        if not 1 <= split.raw_port <= 4:
            return False
        if cmd.has("hub") and cmd.int("hub") != self.hub_addr:
            return False
        return True

    def start_split(self, split, err, time, cmd):
        port = self.ports[split.port]
        if err in ("crc5split", "crc5token", "pid", "rxerrorafter", "extra") or not self.addressed(split, cmd):
            return Answer(P.EXP_NONE)
        if err in ("rxerror", "nodata") and split.dir_in:
            return Answer(P.EXP_NONE)
        if split.periodic:
            self.periodic_start(port, split, err, time)
            return Answer(P.EXP_NONE)
        if err in ("crc16", "rxerror", "nodata", "datapid"):
            return Answer(P.EXP_NONE)
        if len(split.data) > 64:
            port.port_error = 1
            return Answer(P.EXP_NONE)
        if not port.enabled or port.suspended or port.stopped:
            return handshake_answer(usb.PID_NAK, P.CLASS_OTHER)
        key = split.bulk_key()
        if any(b.uncertain and b.key == key for b in port.buffers):
            self.fail(f"{split.name}: whether its buffer was served is not known until the next complete-split")
        if any(b.active() and b.key == key for b in port.buffers):
            return handshake_answer(usb.PID_ACK, P.CLASS_OTHER)
        same = [b for b in port.buffers if b.state == "SERVED" and b.key == key]
        free = [b for b in port.buffers if b.state == "FREE"]
        served = [b for b in port.buffers if b.state == "SERVED"]
        if same:
            buffer = same[0]
        elif free:
            buffer = free[0]
        elif served:
            buffer = min(served, key=lambda b: b.served_order)
        else:
            return handshake_answer(usb.PID_NAK, P.CLASS_OTHER)
        buffer.clear()
        buffer.state = "PENDING"
        buffer.split = split
        buffer.key = key
        buffer.tag = split.tag
        self.push_event(time + LANE_REACTION, "lane", port.index)
        return handshake_answer(usb.PID_ACK, P.CLASS_OTHER)

    def periodic_start(self, port, split, err, time):
        if err in ("rxerror", "nodata", "datapid"):
            port.port_error = 1
            return
        if not self.synced or not port.enabled or port.suspended or port.stopped or err == "crc16":
            port.port_error = 1
            return
        limit = 64 if split.et == usb.ET_INTERRUPT else 188
        if not split.dir_in and len(split.data) > limit:
            port.port_error = 1
            return
        words = (len(split.data) + 1) // 2
        if split.et == usb.ET_ISO and not split.dir_in and split.se in ("middle", "end"):
            if any(key == split.key() and abs(time - when) < port.lane_abs + BASE_MARGIN + 2000.0
                   for key, when in port.underruns):
                self.fail("a continuation arrives about when its transaction runs out of data")
            opened = [e for e in port.live_entries() if e.key == split.key() and e.open]
            entry = opened[0] if opened else None
            last_writer = port.ring[-1][0] if port.ring else None

            # a chunk that meets the lane's take of its entry gives the same packet on either side of it, unless
            # the lane can have sent all the data before the chunk arrives
            if entry is not None and entry.state == "QUEUED" and entry.arrival < self.seq and \
                    entry is self.head_entry(port):
                earliest = (port.lane_free if port.lane_busy else time) - port.lane_abs - BASE_MARGIN
                dry = usb.packet_bits(usb.token(usb.PID_OUT, 0, 0)) + DUT_PACKET_GAP_BITS + 16 + 8 * len(entry.data)
                if earliest + dry * usb.FS_BIT < time:
                    self.fail(f"{split.name} may come after the lane has taken its entry and sent all its data")
            if entry is None or last_writer is not entry:
                if entry is not None:
                    if entry.state != "QUEUED":
                        self.fail("a dropped continuation of a running isochronous OUT is not modelled")
                    entry.open = False
                    entry.state = "FINISHED"
                    entry.result = "ERR"
                    entry.result_seq = self.seq
                    self.retire(port, entry)
                port.port_error = 1
                return
            if split.se == "middle" and len(split.data) % 2:
                self.fail("a middle chunk of odd length is an error case that the tests avoid")
            self.ring_fits(port, words)
            if port.ring_used() + words > RING_WORDS:
                port.port_error = 1
                return
            port.ring[-1] = (entry, port.ring[-1][1] + words)
            entry.data.extend(split.data)
            if split.se == "end":
                entry.open = False
            self.extend_stream(port, entry)
            return
        if len(port.live_entries()) >= PERIODIC_ENTRIES:
            port.port_error = 1
            return
        if not split.dir_in:
            self.ring_fits(port, words)
            if port.ring_used() + words > RING_WORDS:
                port.port_error = 1
                return
        self.entry_order += 1
        entry = Entry(split, self.seq, self.entry_order)
        entry.uncertain = split.unasked
        if not split.dir_in:
            port.ring.append((entry, words))
        port.entries.append(entry)
        self.push_event(time + LANE_REACTION, "lane", port.index)

    def ring_fits(self, port, words):
        if abs(port.ring_used() + words - RING_WORDS) <= 1:
            self.fail("the ring would be filled to within a word of full; that limit is not fixed")

    def cmd_cs(self, cmd):
        if not cmd.args:
            cmd.fail("cs needs a name")
        split = self.splits.get(cmd.args[0])
        if split is None:
            if not cmd.has("port"):
                cmd.fail(f"no transaction named {cmd.args[0]}")
            split = Split(cmd.args[0], cmd)
            split.tag = self.new_tag()
            self.splits[cmd.args[0]] = split
        err = cmd.get("err", "")
        packets = [self.hs_split(split, True, cmd),
                   usb.token(split.token_pid(), split.addr, split.endp, bad_crc=err == "crc5token")]
        if err == "pid":
            packets[1][0] ^= 0x80
        if err == "extra":
            packets[1].append(cmd.int("byte", 0x00))
        self.advance(self.t)
        self.answer_entry = 0
        port = self.ports[split.port]
        placed = self.place_lookup(cmd) if cmd.has("align") else None
        race = (split.port,) + self.race_window(port, self.t)
        begin = self.t
        end = 0.0
        access = self.take_access(cmd)
        if access and placed:
            cmd.fail("a placed complete-split follows no release")
        for index, packet in enumerate(packets):
            flags = 0
            if err == "rxerror" and index == 1:
                flags |= P.PKT_RXERROR
            if err == "rxerrorafter" and index == 1:
                flags |= P.PKT_ERROR_AFTER
            if placed and index == 1:
                word0, offset, lookup = placed[:3]
                lead = self.token_lead()
                self.emit(P.OP_ALIGN, 0, [word0, offset, int(round(lead * 1000))], max(0.0, lookup - lead - self.t))
            end = self.packet_op(packet, split.tag, flags, race=race if index == 1 else None, rxerror_at=1,
                                 access=access if index == 0 else 0)
        held = self.held_in_reset(begin, self.t) or self.access_ignored(access)
        if placed:
            answer = self.placed_answer(split, err, cmd, placed, end)
        else:
            self.advance(end)
            answer = Answer(P.EXP_NONE) if held else self.complete_split(split, err, end, cmd)
        self.check_expect(cmd, answer)
        if split.periodic and answer.kind != P.EXP_NONE and self.answer_entry:
            self.emit(P.OP_ENTRY, 0, [self.answer_entry])
        cut = self.read_cut(cmd, "cutanswer")
        timed = self.read_timed_cut(cmd)
        if timed:
            # the answer is chosen and then lost in the transmit FIFO, before utmi_tx_valid rises
            if held:
                cmd.fail("cut= needs a complete-split that is taken")
            self.answer_op(Answer(P.EXP_NONE), split.tag, cut=timed)
            self.reset_seen = True
            self.reset_effect(timed[0] & 15, end + timed[1] / 10.0)
        elif cut:
            if answer.kind != P.EXP_EXACT:
                cmd.fail("an answer cut needs an exact answer")
            self.answer_op(answer, split.tag, cut=cut)
            self.reset_seen = True
            self.reset_effect(cut[0], self.t)
            self.t += cut[2] + cut[3] / 1000.0 + 100.0
        else:
            self.answer_op(answer, split.tag)
        self.note_step(begin)
        self.advance(self.t)

    def token_lead(self):
        """From the start of a host packet to the edge that samples its second byte."""
        return (0.5 + self.phy["lead"] + 2) * usb.T_UTMI - 0.4

    def place_lookup(self, cmd):
        """Times a complete-split so that the edge that samples its token's second byte, where the partial
        match starts, falls at a given point: bits= of the device's bit times after the end of byte byte=
        (a number, or last) of the data packet of the transaction align= names, or cycles= clk_core cycles
        after the tick that the microframe timer makes when align=lost and no SOF comes."""
        target = cmd.get("align")
        if target == "lost":
            if not self.synced or self.anchor is None:
                cmd.fail("align=lost needs a SOF before it")
            cycles = cmd.int("cycles")
            tick = self.last_tick + self.lost_period()
            if any(self.last_tick + 1.0 < s < tick + 5000.0 for s in self.prescan_sofs):
                cmd.fail("a SOF is scheduled before the lost tick")
            offset = self.tick_offset(self.anchor_rxgap, 1) + cycles * usb.T_CORE
            lookup = self.anchor + offset
            word0, word1, xact = P.ALIGN_TO_ANCHOR, int(round(offset * 1000)), None
        else:
            split = self.splits.get(target)
            if split is None or not split.dir_in:
                cmd.fail("align= names an IN transaction, or is lost")
            port = self.ports[split.port]
            xact = self.wait_for_data(split, cmd)
            found = [(i, item) for i, item in enumerate(xact.items) if item.kind == P.ITEM_D2H and len(item.data) >= 3]
            if not found:
                cmd.fail(f"{split.name} has no data packet to align with")
            position, item = found[0]
            ends = usb.byte_end_bits(item.data)
            index = len(ends) - 1 if cmd.get("byte") == "last" else cmd.int("byte")
            if not 0 <= index < len(ends):
                cmd.fail("byte= lies in the data packet")
            bits = ends[index] + cmd.float("bits")
            bit = bit_time(item.speed == P.SPEED_LOW) * (1.0 + port.ppm * 1e-6)
            lookup = item.start + bits * bit
            word0, word1 = port.index | (position << 8) | (xact.index << 16), int(round(bits * 16))
        split_time = (1.5 + self.phy["lead"] + 4 + self.phy["rxgap"] + self.phy["gap"] + 2) * usb.T_UTMI
        start = lookup - self.token_lead() - split_time
        margin = HOST_STEP_MARGIN + (self.margin(xact) if xact is not None else self.unc)
        if start - margin < self.t:
            cmd.fail("the complete-split cannot be placed so early")
        self.emit(P.OP_ALIGN, 0, [word0, word1, int(round((self.token_lead() + split_time) * 1000))], start - self.t)

        # the host now runs on the time of the event it is placed against
        if xact is not None:
            self.anchor_to(self.ports[xact.port], xact)
        return word0, word1, lookup, xact

    def anchor_to(self, port, xact):
        self.unc = max(self.unc, xact.abs_unc)
        self.epoch += 1
        xact.epoch = self.epoch
        xact.unc = ALIGN_MARGIN
        if port.lane_xact is xact:
            port.lane_epoch = self.epoch
            port.lane_unc = ALIGN_MARGIN

    def placed_answer(self, split, err, cmd, placed, end):
        """The answer to a complete-split placed against a lane's completion or a lost tick."""
        port = self.ports[split.port]
        lookup, xact = placed[2], placed[3]
        if err or self.hold_window is not None:
            cmd.fail("a placed complete-split is tested without faults or resets")
        if xact is None:
            # near a lost tick: the answer must be the same on both sides of it, and the cycle in which it
            # is chosen sets the microframe that it counts in, so whether a repeat after the tick is a retry
            tick = self.last_tick + self.lost_period()
            self.advance(min(tick - 1.0, end))
            if cmd.get("aging") == "1":
                answer = self.aging_branch(cmd, port, split)
                self.advance(end)
                return answer
            if any(e.split.race for e in port.live_entries() if e.key == split.key()):
                return self.race_lookup(cmd, port, split, tick, lookup, end)
            self.tick_free(cmd, port, split)
            entry = next(e for e in port.live_entries() if e.key == split.key())
            cycles = cmd.int("cycles")
            after_tick = cycles + ANSWER_CYCLES_FIRST - ANSWER_TICK_MARGIN >= 1
            before_tick = cycles + ANSWER_CYCLES_LAST + ANSWER_TICK_MARGIN <= 0
            if after_tick:
                self.advance(tick + 1.0)
            answer = self.complete_split(split, err, lookup, cmd, near_tick=True)
            if not after_tick and not before_tick:
                entry.uncertain = True
            self.advance(end)
            return answer
        if abs(lookup - xact.end) >= ALIGN_MARGIN:
            self.advance(lookup)
            answer = self.complete_split(split, err, lookup, cmd, done=lookup > xact.end)
            self.advance(end)
            return answer

        # the lookup meets the lane's completion: NYET, or the finished answer
        entry = None
        if split.periodic:
            entry = next((e for e in port.live_entries() if e.key == split.key()), None)
            if entry is None or entry.xact is not xact or any(s.seq < self.seq for s in entry.segments):
                cmd.fail("a lookup at the completion is modelled for data of the current microframe alone")
        self.advance(xact.end + 1.0)
        answer = self.complete_split(split, err, lookup, cmd, done=True)
        if answer.kind != P.EXP_EXACT:
            cmd.fail("a lookup at the completion needs an exact finished answer")
        if entry is not None:
            # the case may not ask again: after NYET, a second complete-split in one microframe is open
            entry.uncertain = True
        else:
            # served or still done: the next complete-split gets the same data either way
            xact.buffer.uncertain = True
        self.advance(end)
        return Answer(P.EXP_EITHER, answer.data, answer.cls, other=usb.handshake(usb.PID_NYET))

    def race_lookup(self, cmd, port, split, tick, lookup, end):
        """A lookup just after the lost tick into a+3 of an entry given race=1. If its token began before the tick
        the entry is running and the answer is NYET, otherwise it is late and the answer is ERR."""
        if cmd.int("cycles") + ANSWER_CYCLES_FIRST - ANSWER_TICK_MARGIN < 1:
            cmd.fail("a lookup about an entry given race=1 is placed after the lost tick")
        self.advance(tick + 1.0)
        live = [e for e in port.live_entries() if e.key == split.key()]
        if len(live) != 1 or live[0].result != "EITHER" or live[0].arrival + 3 != self.seq:
            cmd.fail("the lookup is modelled for one entry of the key that races this tick")
        entry = live[0]
        optional = entry.either[0]
        if lookup + HOST_STEP_MARGIN > optional.end - optional.abs_unc:
            cmd.fail(f"the lookup may meet the end of {entry.split.name}'s transaction")
        entry.last_answer = handshake_answer(usb.PID_NYET, P.CLASS_CSPLIT)
        entry.last_answer_seq = self.seq
        self.answer_entry = entry.split.tag
        self.advance(end)
        return Answer(P.EXP_IF_RAN, usb.handshake(usb.PID_NYET), P.CLASS_CSPLIT, other=usb.handshake(usb.PID_ERR),
                      ran=optional)

    def aging_branch(self, cmd, port, split):
        """A lookup at the lost tick that ages the first of an entry's two unserved segments. Chosen before
        the tick, the answer is MDATA with that segment, whose late serve keeps the entry whole, so the next
        complete-split gets the final data. Chosen after it, the answer is ERR for the lost segment, and so is
        the next one."""
        live = [e for e in port.live_entries() if e.key == split.key()]
        if not split.periodic or len(live) != 1:
            cmd.fail("aging=1 is modelled for one periodic entry of the key")
        entry = live[0]
        after = self.seq + 1
        unserved = [s for s in entry.segments if not s.served]
        if entry.state != "FINISHED" or entry.result != "DATA" or len(unserved) != 2 or \
                entry.last_answer_seq == self.seq or any(s.tol for s in unserved) or \
                unserved[0].seq + 4 != after or unserved[1].seq + 4 <= after:
            cmd.fail("aging=1 needs a finished IN entry with two exact segments left, the first aging at this tick")
        first, final = unserved
        self.answer_entry = entry.split.tag
        pid = usb.PID_DATA0 if split.et == usb.ET_ISO else entry.result_pid
        for segment in unserved:
            segment.served = True
        entry.follow = (usb.data_packet(pid, final.data), usb.handshake(usb.PID_ERR), after)
        return Answer(P.EXP_EITHER, usb.data_packet(usb.PID_MDATA, first.data), P.CLASS_CSPLIT,
                      other=usb.handshake(usb.PID_ERR))

    def tick_free(self, cmd, port, split):
        """Refuses a complete-split whose answer would change with the tick it meets."""
        live = [e for e in port.live_entries() if e.key == split.key()]
        if not split.periodic or len(live) != 1:
            cmd.fail("a lookup at a tick is modelled for one periodic entry of the key")
        entry = live[0]
        after = self.seq + 1
        unserved = [s for s in entry.segments if not s.served]
        if entry.state != "FINISHED" or entry.result != "DATA" or not unserved:
            cmd.fail("a lookup at a tick needs a finished IN entry with data left to serve")
        if entry.last_answer_seq == self.seq or entry.arrival + ENTRY_LIFETIME <= after or \
                any(s.seq + 4 <= after for s in unserved):
            cmd.fail("the tick that the lookup meets changes the entry's answer")

    def complete_split(self, split, err, time, cmd, done=None, near_tick=False):
        port = self.ports[split.port]
        # an answer chosen before the token packet ended is dropped whole, and nothing is served
        if err in ("crc5split", "crc5token", "pid", "rxerror", "rxerrorafter", "extra") or \
                not self.addressed(split, cmd):
            return Answer(P.EXP_NONE)
        cls = P.CLASS_CSPLIT
        if not split.periodic:
            return self.complete_bulk(port, split, time, cls, done)
        key = split.key()
        live = [e for e in port.live_entries() if e.key == key]
        doubtful = [e for e in port.entries if e.key == key and e.uncertain and e.arrival + ENTRY_LIFETIME > self.seq]
        if doubtful:
            cmd.fail(f"the model does not know {split.name}'s answer: its data are not worked out, or it was answered "
                     "NYET or its data at the lane's completion")
        if not live:
            return handshake_answer(usb.PID_ERR, cls)
        entry = min(live, key=lambda e: e.order)
        self.answer_entry = entry.split.tag
        if entry.follow is not None:
            data, other, seq = entry.follow
            if seq != self.seq:
                cmd.fail("the complete-split after an aging=1 lookup comes in the microframe after the tick")
            entry.follow = None
            entry.final_seq = self.seq
            return Answer(P.EXP_FOLLOW, data, cls, other=other)
        if entry.last_answer is not None and entry.last_answer_seq == self.seq:
            if entry.last_answer.data == usb.handshake(usb.PID_NYET):
                self.fail("a second complete-split after NYET in one microframe is left open by the specification")
            if entry.last_answer.kind == P.EXP_STREAM:
                self.fail("a retry of a segment whose length is not known exactly is not supported")
            return entry.last_answer
        for tick_time, lost in self.tick_history[-1:]:
            if lost and abs(time - tick_time) < self.unc + LOST_TICK_MARGIN + 500.0 and not near_tick:
                self.fail("a complete-split lies at a lost-SOF tick")
        if self.ticks_between(time - 1.0, time + self.unc + LOST_TICK_MARGIN + 500.0) and not near_tick:
            self.fail("a complete-split lies just before a microframe tick")
        finished = entry.state == "FINISHED"
        if done is not None and entry.xact is not None:
            finished = done
        elif entry.state == "RUNNING" or (entry.state == "FINISHED" and entry.xact is not None):
            finished = self.check_done(entry.xact, time, f"complete-split of {split.name}")
        answer = self.periodic_answer(port, entry, finished, cls)
        entry.last_answer = answer
        entry.last_answer_seq = self.seq
        return answer

    def complete_bulk(self, port, split, time, cls, done=None):
        key = split.bulk_key()
        candidates = [b for b in port.buffers if b.key == key and b.state != "FREE"]
        active = [b for b in candidates if b.active()]
        if active:
            buffer = active[0]
        elif candidates:
            buffer = max(candidates, key=lambda b: b.served_order)
        else:
            return handshake_answer(usb.PID_NAK, cls)
        if buffer.state in ("RUNNING", "DONE") and buffer.xacts:
            if done is None:
                done = self.check_done(buffer.xacts[-1], time, f"complete-split of {split.name}")
            if buffer.state == "RUNNING" and done and not buffer.retry:
                self.fail("internal: transaction over but buffer still running")
        if buffer.state in ("PENDING", "RUNNING"):
            return handshake_answer(usb.PID_NYET, cls)
        buffer.uncertain = False
        if buffer.state == "SERVED":
            return buffer.answer
        code, pid, data = buffer.result
        if code == "ERR":
            return Answer(P.EXP_NONE)
        if code == "DATA":
            answer = Answer(P.EXP_EXACT, usb.data_packet(pid, data), cls)
        else:
            answer = handshake_answer(usb.PID_NAMES[code.lower()], cls)
        if code == "NAK":
            buffer.clear()
        else:
            buffer.state = "SERVED"
            port.served_counter += 1
            buffer.served_order = port.served_counter
            buffer.answer = answer
        return answer

    def periodic_answer(self, port, entry, finished, cls):
        split = entry.split
        if entry.state == "QUEUED":
            return handshake_answer(usb.PID_NYET, cls)
        if entry.result == "EITHER":
            optional, data = entry.either
            if self.check_done(optional, self.t, f"complete-split of {split.name}") is not True:
                self.fail(f"{split.name}: its complete-split comes before its transaction would have ended")
            entry.final_seq = self.seq
            return Answer(P.EXP_IF_RAN, data, cls, other=usb.handshake(usb.PID_ERR), ran=optional)
        if not finished:
            if not split.dir_in:
                return handshake_answer(usb.PID_NYET, cls)
        elif entry.result == "ERR" or entry.lost:
            entry.final_seq = self.seq
            return handshake_answer(usb.PID_ERR, cls)
        elif not split.dir_in or entry.result in ("NAK", "STALL"):
            entry.final_seq = self.seq
            return handshake_answer(usb.PID_NAMES[entry.result.lower()], cls)
        servable = [s for s in entry.segments if not s.served and (s.seq < self.seq or finished)]
        if not servable:
            return handshake_answer(usb.PID_NYET, cls)
        segment = servable[0]
        last = finished and segment is entry.segments[-1]
        segment.served = True
        pid = usb.PID_MDATA
        if last:
            pid = usb.PID_DATA0 if split.et == usb.ET_ISO else entry.result_pid
            entry.final_seq = self.seq
        if segment.tol == 0:
            return Answer(P.EXP_EXACT, usb.data_packet(pid, segment.data), cls)
        if entry.stream is None:
            self.streams += 1
            entry.stream = self.streams
            offset = self.image.add_bytes(entry.payload)
            self.emit(P.OP_STREAM, 0, [entry.stream, offset, len(entry.payload)])
        stream = {"id": entry.stream, "pid": pid, "final": last, "explen": len(segment.data), "tol": segment.tol}
        return Answer(P.EXP_STREAM, (), cls, stream)

    def cmd_kpulse(self, cmd):
        """The device on an idle port drives K for cycles= clk_core cycles, as a packet begun and abandoned, and
        lets the line return to J. The lane starts nothing until its receive has ended and the line has rested,
        and then runs on as before."""
        if cmd.args or set(cmd.keys) - {"port", "cycles"}:
            cmd.fail("kpulse takes port= and cycles=")
        number = cmd.int("port")
        if not 1 <= number <= 4:
            cmd.fail("port= must be 1 to 4")
        port = self.ports[number - 1]
        cycles = cmd.int("cycles")
        if not 1 <= cycles <= 1000:
            cmd.fail("cycles= lies from 1 to 1000")
        self.advance(self.t)
        if not self.started or not port.runnable():
            cmd.fail("a K is modelled on an enabled, unsuspended port after the lanes' first frame start")
        if port.lane_busy or port.sof_pending is not None or port.stopped:
            cmd.fail(f"port {number}: the lane is busy or stopped")
        if any(b.state == "PENDING" or b.retry for b in port.buffers) or self.head_entry(port) is not None:
            cmd.fail(f"port {number}: the lane has work waiting")
        bit = bit_time(port.low_speed)
        start = self.t
        ended = [x.end + self.margin(x) for x in port.xacts[port.past:] if not x.optional]
        if ended and max(ended) + KPULSE_IDLE_BITS * bit > start:
            cmd.fail(f"port {number}: the line has not been idle for {KPULSE_IDLE_BITS} bit times")

        # the K starts 2 ns after the next clk_core edge
        duration = (cycles + 1) * usb.T_CORE
        free = start + duration + KPULSE_RECOVERY_BITS * bit
        clearance = self.unc + HOST_STEP_MARGIN + KPULSE_TICK_CLEARANCE
        window = (start - clearance, free + KPULSE_MARGIN_BITS * bit + clearance, port.index)
        if self.last_tick > window[0] or self.ticks_between(window[0], window[1]):
            cmd.fail(f"port {number}: a microframe tick lies within {clearance / 1000:.1f} us of the K or the lane's "
                     "recovery after it")
        self.kpulse_windows.append(window)

        # the lane is held as if busy, with nothing for the device to see
        xact = ClassicXact(port.index, KIND_LINE, ("line",), 0)
        xact.start = start
        xact.end = free
        xact.unc = xact.abs_unc = self.unc + HOST_STEP_MARGIN + KPULSE_MARGIN_BITS * bit
        port.lane_busy = True
        port.lane_kind = KIND_LINE
        port.lane_xact = xact
        port.lane_free = free + LANE_GAP_BITS * usb.FS_BIT
        port.lane_unc = port.lane_abs = xact.abs_unc
        port.lane_epoch = None
        port.line_until = free + xact.abs_unc
        self.push_event(free, "xend", (port, xact))
        self.emit(P.OP_KPULSE, 0, [port.index | (cycles << 8)], duration)
        self.advance(self.t)

    def cmd_raw(self, cmd):
        data = [int(x, 16) for x in cmd.get("bytes").split(",")]
        tag = self.new_tag()
        access = self.take_access(cmd)
        self.advance(self.t)
        self.packet_op(data, tag, access=access)
        self.answer_op(Answer(P.EXP_NONE), tag, window=cmd.int("window", 40))

    def cmd_foreign(self, cmd):
        """High-speed traffic for another device behind the hub, which the block must ignore."""
        addr = cmd.int("addr", self.hub_addr)
        ep = cmd.int("ep", 1)
        length = cmd.int("len", 0)
        kind = cmd.get("kind", "out")
        tag = self.new_tag()
        data = usb.Lfsr(cmd.int("seed", tag)).bytes(length)
        self.advance(self.t)
        if kind == "out":
            packets = [usb.token(usb.PID_OUT, addr, ep), usb.data_packet(usb.PID_DATA0, data)]
        elif kind == "split":
            packets = [usb.split(False, cmd.int("hub"), cmd.int("port", 1), 1, 1, usb.ET_ISO),
                       usb.token(usb.PID_OUT, addr, ep), usb.data_packet(usb.PID_DATA0, data)]
        elif kind == "in":
            packets = [usb.token(usb.PID_IN, addr, ep)]
        elif kind == "hub":
            packets = [usb.token(usb.PID_OUT, self.hub_addr, ep), usb.data_packet(usb.PID_DATA1, data)]
        else:
            cmd.fail("kind= out, split, in or hub")
        for packet in packets:
            self.packet_op(packet, tag)
        self.answer_op(Answer(P.EXP_NONE), tag, window=0 if cmd.get("quiet") == "1" else 40)

    def setup_packets(self, request_type, request, value, index, length=0, bad_crc=False):
        payload = [request_type, request, value & 0xFF, value >> 8, index & 0xFF, index >> 8,
                   length & 0xFF, length >> 8]
        return [usb.token(usb.PID_SETUP, self.hub_addr, 0), usb.data_packet(usb.PID_DATA0, payload, bad_crc)]

    def cmd_ttreq(self, cmd):
        request = cmd.get("req")
        bad = cmd.get("err") == "crc16"
        value = 0
        length = 0
        if request == "clear":
            et = usb.ET_NAMES[cmd.get("et", "bulk")]
            dir_in = int(cmd.get("dir", "out") == "in")
            value = (cmd.int("ep") & 0xF) | ((cmd.int("addr") & 0x7F) << 4) | (et << 11) | (dir_in << 15)
            request_type, code = 0x23, 8
        elif request == "reset":
            request_type, code = 0x23, 9
        elif request == "stop":
            request_type, code = 0x23, 11
        elif request == "state":
            request_type, code, value, length = 0xA3, 10, cmd.int("flags", 0), 4
        elif request == "other":
            request_type, code, length = 0x80, 0, 2
        else:
            cmd.fail("req= clear, reset, stop, state or other")
        request_type = cmd.int("type", request_type)
        code = cmd.int("code", code)
        index = cmd.int("index", cmd.int("port", 1))
        packets = self.setup_packets(request_type, code, value, index, length, bad)
        kind = {(0x23, 8): "clear", (0x23, 9): "reset", (0xA3, 10): "state", (0x23, 11): "stop"}.get(
            (request_type, code))
        latched = None
        if kind == "clear":
            key = (value >> 4 & 0x7F, value & 0xF, value >> 15 & 1)
            latched = ("clear", index, key, value >> 11 & 3)
        elif kind is not None:
            latched = (kind, index, None, None)
        tag = self.new_tag()
        self.advance(self.t)
        begin = self.t
        for packet in packets:
            self.packet_op(packet, tag)
        if not bad and not self.held_in_reset(begin, self.t):
            self.ttreq = latched
        self.answer_op(Answer(P.EXP_NONE), tag)

    def wait_for_data(self, split, cmd):
        """Advances until the named transaction is on its classic bus; returns the attempt."""
        port = self.ports[split.port]
        for _ in range(10000):
            if port.lane_xact is not None and port.lane_xact.tag == split.tag:
                return port.lane_xact
            if not self.events:
                break
            when = self.events[0][0]
            if when > self.t + 500000.0:
                break
            self.advance(when)
        cmd.fail(f"{split.name} does not reach its classic bus")

    def cmd_accept(self, cmd):
        if self.hold_window is not None and self.t < self.hold_window + RELEASE_MARGIN:
            cmd.fail("an accept while a reset is held in the background is not modelled")
        edge = self.take_access(cmd, core=True)
        flags = (1 | (edge << 8)) if edge else 0
        after = 0
        self.advance(self.t)
        begin = self.t
        if cmd.has("during"):
            split = self.splits.get(cmd.get("during"))
            if split is None:
                cmd.fail("during= names a transaction")
            port = self.ports[split.port]
            xact = self.wait_for_data(split, cmd)
            if cmd.get("packet", "data") == "token":
                position = next(i for i, item in enumerate(xact.items) if item.kind == P.ITEM_H2D)
            else:
                position = max(i for i, item in enumerate(xact.items) if len(item.data) > 8)
            item = xact.items[position]
            count = cmd.int("bytes", 8)
            target = item.start + (8 + 8 * count) * bit_time(item.speed == P.SPEED_LOW)
            self.t = max(self.t, begin)
            self.emit(P.OP_WAITDEV, 0, [port.index, xact.index, position | (count << 8)], max(0.0, target - self.t))
            if cmd.has("after"):
                delay = cmd.float("after") * 1000.0
                self.emit(P.OP_WAIT, 0, [int(delay)], delay)
            self.unc = max(self.unc, xact.abs_unc)
            self.epoch += 1
            self.advance(self.t)
        request = self.ttreq
        self.ttreq = None
        done_time = self.t + 20 * usb.T_CORE
        capture = None
        if request is not None and 1 <= request[1] <= 4:
            kind, number, key, et = request
            port = self.ports[number - 1]
            running = port.lane_xact if port.lane_busy and port.lane_kind not in (KIND_SOF, KIND_CUT) else None
            if port.lane_busy and port.lane_kind == KIND_SOF and kind != "state":
                cmd.fail("a TT request lies on a classic SOF")
            if port.lane_busy and port.lane_kind == KIND_LINE:
                cmd.fail("a TT request meets a device's K or the lane's recovery after it")
            if kind == "clear":
                match = [b for b in port.buffers if b.state != "FREE" and b.split.et == et
                         and b.key[:2] == key[:2] and (et == usb.ET_CONTROL or b.key[2] == key[2])]
                if et in (usb.ET_ISO, usb.ET_INTERRUPT):
                    match = []
                target = next((b for b in match if running is not None and running.buffer is b), None)
                if cmd.has("race"):
                    done_time = self.race_clear(port, match, target, running)
                    match = []
                    target = None
                if target is not None:
                    if target.attempts < MAX_ATTEMPTS and split_errors(target):
                        cmd.fail("Clear_TT_Buffer during a failing attempt is not modelled")
                    target.clear_request = True
                    after = self.after_word(port, running, len(running.items) - 1)
                    done_time = running.end + 20 * usb.T_CORE
                    self.advance(running.end + 1.0)
                    port.synced = max(port.synced, running.index + 1)
                for buffer in match:
                    if buffer is target:
                        continue
                    if buffer.state == "RUNNING":
                        cmd.fail("Clear_TT_Buffer between two attempts is not modelled")
                    buffer.clear()
            elif kind == "reset":
                if running is not None:
                    position = self.packet_in_flight(running, self.t)
                    after = self.after_word(port, running, position)
                    self.truncate_for_reset(port, running, position)
                    done_time = self.answer_end(running, position) + 40 * usb.T_CORE
                    flags |= P.ACCEPT_ANSWER_WAIT
                self.drop_events(lambda e: e[2] in ("xend", "runout") and e[3][0] is port)
                keep = (port.xacts, port.group, port.enabled, port.low_speed, port.suspended, port.ppm)
                port.reset_state()
                port.xacts, port.group, port.enabled, port.low_speed, port.suspended, port.ppm = keep
                port.lane_free = done_time
                self.push_event(done_time + LANE_REACTION, "lane", port.index)
            elif kind == "stop":
                if running is not None:
                    after = self.after_word(port, running, len(running.items) - 1)
                    done_time = running.end + 20 * usb.T_CORE
                    self.advance(running.end + 1.0)
                    port.synced = max(port.synced, running.index + 1)
                port.stopped = True

                # a failed attempt is not retried, and its buffer ends in error
                for buffer in port.buffers:
                    if buffer.state == "RUNNING" and buffer.retry:
                        buffer.retry = False
                        buffer.result = ("ERR", None, [])
                        buffer.state = "DONE"
            elif kind == "state":
                capture = self.capture_state(port)
        if cmd.has("again"):
            if done_time - self.t < 40 * usb.T_CORE:
                cmd.fail("a second accept needs a request that runs for a while")
            flags |= 2
        timeout = max(done_time - self.t, 0.0) + 20000.0
        self.emit(P.OP_ACCEPT, flags, [after, int(timeout)], max(done_time - self.t, 0.0) + 10 * usb.T_CORE)
        if self.pending_join is not None:
            self.join()
        if after:
            self.epoch += 1
        if capture is not None:
            self.tt_state, self.tt_state_mask, self.tt_state_count = capture
        self.note_step(begin)
        self.advance(self.t)

    def race_clear(self, port, match, target, running):
        """A clear accepted about when the lane starts or ends the buffer: either order may win, so the
        classic transaction is optional, and the answer is NAK in both."""
        if len(match) != 1:
            self.fail("a racing Clear_TT_Buffer needs exactly one buffer of the key")
        buffer = match[0]
        done_time = self.t + 20 * usb.T_CORE
        if target is not None:
            if buffer.attempts != 1 or split_errors(buffer):
                self.fail("a racing Clear_TT_Buffer is modelled on a first attempt that succeeds")
            buffer.clear_request = True
            done_time = running.end + 20 * usb.T_CORE
        elif buffer.state == "PENDING":
            self.close_batch(port)
            xact = ClassicXact(port.index, KIND_NP, ("np",) + buffer.split.bulk_key(), buffer.tag, optional=True)
            self.attempt_items(port, buffer.split, xact, self.t, buffer.split.dev[0], 0, buffer.split.data)
            xact.group = self.new_group(port)
            xact.index = len(port.xacts)
            xact.start = self.t
            port.xacts.append(xact)
            done_time = xact.end + 20 * usb.T_CORE
            buffer.clear()
        elif buffer.state in ("DONE", "SERVED"):
            buffer.clear()
        else:
            self.fail("a racing Clear_TT_Buffer between two attempts is not modelled")
        return done_time

    def after_word(self, port, xact, position):
        return (port.index + 1) | (position << 4) | (xact.index << 12)

    def packet_in_flight(self, xact, time):
        for position, item in enumerate(xact.items):
            if item.kind in (P.ITEM_H2D, P.ITEM_D2H) and item.start - 500.0 <= time <= item.end + 500.0:
                if time - item.start < 1500.0 or item.end - time < 1500.0:
                    self.fail("Reset_TT lies too close to a packet edge")
                return position
        self.fail("Reset_TT does not fall inside a packet")

    def answer_end(self, xact, position):
        """End of the lane's wait after a Reset_TT, which is the end of the device's answer with the J bit of
        its EOP, or 18 bit times after the SE0-to-J transition of the lane's EOP when no answer follows."""
        item = xact.items[position]
        if item.kind == P.ITEM_D2H:
            return item.end
        following = xact.items[position + 1] if position + 1 < len(xact.items) else None
        if following is not None and following.kind == P.ITEM_D2H:
            return following.end
        return item.end + (RESPONSE_TIMEOUT_BITS - 1) * bit_time(item.speed == P.SPEED_LOW)

    def truncate_for_reset(self, port, xact, position):
        item = xact.items[position]
        rest = xact.items[position + 1:]
        keep = [rest[0]] if item.kind == P.ITEM_H2D and rest and rest[0].kind in (P.ITEM_D2H, P.ITEM_SILENT) else []
        xact.items = xact.items[:position + 1] + keep
        xact.end = xact.items[-1].end
        xact.on_end = None

    def capture_state(self, port):
        # a tick made for a lost SOF is timed by the block, not by the host's steps
        window = self.unc + HOST_STEP_MARGIN + 2000.0
        upcoming = self.ticks_between(self.t - 1.0, self.t + window)
        near = [t for t, lost in self.tick_history if lost and abs(t - self.t) < window]
        if near or [t for t in upcoming if t not in self.prescan_sofs]:
            self.fail("Get_TT_State lies too close to a lost-SOF tick for its microframe field")
        value = len(port.live_entries()) & 0xFF
        mask = 0xFFFFFFFF
        count = 0xF
        bits = 0
        for buffer in port.buffers:
            if buffer.state != "FREE":
                bits |= 1 << buffer.index
        value |= bits << 8
        value |= int(port.stopped) << 12
        value |= int(port.lane_busy and port.lane_kind not in (KIND_SOF, KIND_CUT, KIND_LINE)) << 13
        value |= port.port_error << 14
        value |= (self.uframe & 7) << 16
        value |= (self.frame & 0x7FF) << 19
        return value, mask, count

    def reset_op(self, cut, packet_start=None, background=False, device_packets=False):
        which, at_byte, hold, phase = cut
        flags = P.RESET_AT_BYTE if packet_start is not None else 0
        when = self.t
        if packet_start is not None:
            when = packet_start + (1.5 + self.phy["lead"] + at_byte) * usb.T_UTMI
        duration = when - self.t + hold + 20.0
        if background:
            if self.hold_window is not None or packet_start is not None:
                self.fail("one reset at a time is held in the background")
            flags |= P.RESET_BACKGROUND
            duration = 2.0
            self.hold_window = when + hold + phase / 1000.0 + 20.0
        self.emit(P.OP_RESET, which, [int(hold), int(phase), flags, at_byte], duration)
        self.reset_seen = True
        self.reset_effect(which, when, device_packets)

    def reset_effect(self, which, when, device_packets=False):
        self.advance(when)
        self.last_release = which
        if which != P.RESET_CORE:
            return
        going_on = {}
        for port in self.ports:
            if not port.lane_busy:
                continue
            item = port.lane_xact.items[-1]
            if device_packets and item.kind == P.ITEM_D2H and item.start + 2000.0 < when < item.end - 2000.0:
                going_on[port.index] = port.lane_xact
            else:
                self.fail(f"port {port.index + 1}: core reset while its classic bus is busy")
        self.drop_events(lambda e: e[2] in ("lane", "xend", "lost", "runout"))
        for port in self.ports:
            keep = (port.xacts, port.group, port.enabled, port.low_speed, port.suspended, port.ppm)
            port.reset_state()
            port.xacts, port.group, port.enabled, port.low_speed, port.suspended, port.ppm = keep

        # the device sends the packet that ends its transaction to its end, and the lane starts nothing
        # over it
        for index, xact in going_on.items():
            port = self.ports[index]
            xact.on_end = None
            port.lane_busy = True
            port.lane_kind = KIND_CUT
            port.lane_xact = xact
            port.lane_free = xact.end + LANE_GAP_BITS * usb.FS_BIT
            port.lane_unc = xact.unc
            port.lane_abs = xact.abs_unc
            self.push_event(xact.end, "xend", (port, xact))
        self.synced = False
        self.started = False
        self.frame = 0
        self.uframe = 0
        self.frame_start = None
        self.lost_generation += 1
        self.ttreq = None
        self.tt_state = 0
        self.tt_state_mask = 0xFFFFFFFF
        self.tt_state_count = 0xF
        self.note_hc(when, 300.0)

    def cmd_reset(self, cmd):
        which = {"core": P.RESET_CORE, "utmi": P.RESET_UTMI}.get(cmd.args[0] if cmd.args else "")
        if which is None:
            cmd.fail("reset core or reset utmi")
        self.advance(self.t)
        if cmd.has("during"):
            self.wait_device_packet(cmd, which)
        self.reset_op((which, 0, cmd.float("hold", 0.3) * 1000.0, cmd.float("phase", 1.0) * 1000.0),
                      background=cmd.get("background") == "1", device_packets=cmd.has("during"))
        self.unc = max(self.unc, 100.0)

    def wait_device_packet(self, cmd, which):
        """Waits until the given byte of the device's packet that ends the named transaction is on the bus."""
        split = self.splits.get(cmd.get("during"))
        if split is None or which != P.RESET_CORE:
            cmd.fail("during= names a transaction, for a core reset")
        port = self.ports[split.port]
        xact = self.wait_for_data(split, cmd)
        position = len(xact.items) - 1
        item = xact.items[position]
        if item.kind != P.ITEM_D2H:
            cmd.fail(f"{split.name} does not end with a device packet")
        count = cmd.int("bytes")
        target = item.start + (8 + 8 * count) * bit_time(item.speed == P.SPEED_LOW)
        self.emit(P.OP_WAITDEV, 0, [port.index, xact.index, position | (count << 8)], max(0.0, target - self.t))
        self.unc = max(self.unc, xact.abs_unc)
        self.epoch += 1

    # output

    def finish(self, path, note):
        self.flush()
        image = self.image
        for port_model, port_image in zip(self.ports, image.ports):
            for xact in port_model.xacts:
                first = len(port_image["items"])
                for item in xact.items:
                    port_image["items"].append(item.encode(image))
                key = zlib.crc32(repr(xact.order_key).encode()) & 0xFFFFFF
                flags = P.XACT_OPTIONAL if xact.optional else 0
                deadline = [0, 0, 0]
                if xact.kind == KIND_PERIODIC:
                    flags |= P.XACT_PERIODIC | (P.XACT_LATE if xact.late else 0)
                    name = xact.entry.split.name.encode()[:255] if xact.entry else b""
                    deadline[2] = image.add_bytes(name) | (len(name) << 24)
                    if xact.entry is not None and xact.entry.deadline is not None:
                        sof_tag, lost, rxgap = xact.entry.deadline
                        deadline[0] = sof_tag | P.XACT_DEADLINE
                        deadline[1] = int(round(self.tick_offset(rxgap, lost) * 1000))
                port_image["xacts"].append([xact.group, first | (len(xact.items) << 16), key | (flags << 24),
                                            xact.tag] + deadline)
        watchdog = self.end_time / 1000.0 * 1.5 + 500.0
        return image.write(path, watchdog, note)

    def flush(self):
        """Writes the host steps so far into the image, each after the hub-controller bits it must see."""
        image = self.image
        ops = self.host_ops
        last = self.hc_words_last
        quiet = (P.OP_LINE, P.OP_STREAM, P.OP_DEVCFG, P.OP_PHYCFG, P.OP_FIGURE, P.OP_TIMEBASE)
        for index, op in enumerate(ops):
            if op["code"] in quiet:
                image.op(op["code"], op["arg"], op["words"])
                continue
            nxt = next((o for o in ops[index + 1:] if o["code"] not in quiet), None)
            tt = op["tt"]
            if nxt is not None and nxt["tt"] != tt:
                tt = (0, 0, 0xF)
            pieces = [(op, op["start"] - op["unc"] - HOST_STEP_MARGIN, op["end"] + op["unc"] + HOST_STEP_MARGIN)]
            if op["kind"] == "wait" and op["end"] - op["start"] > 20000.0:
                pieces = self.split_wait(op)
            for piece, lo, hi in pieces:
                words = self.hc_words(self.hc_view(lo, hi), tt)
                if words != last:
                    image.op(P.OP_HCEXP, 0, words)
                    last = words
                image.op(piece["code"], piece["arg"], piece["words"])
        self.hc_words_last = last
        self.host_ops = []

    def split_wait(self, op):
        start = op["start"]
        finish = op["end"]
        cuts = sorted(set(
            t for events in self.hc_events.values() for when, margin, _ in events
            for t in (when - margin - 500.0, when + margin + 500.0) if start + 2000.0 < t < finish - 2000.0))
        points = [start] + cuts + [finish]
        pieces = []
        total = 0
        for a, b in zip(points[:-1], points[1:]):
            lo = a - op["unc"] - HOST_STEP_MARGIN
            hi = b + op["unc"] + HOST_STEP_MARGIN
            if b < finish:
                total += int(b - a)
                pieces.append(({"code": P.OP_WAIT, "arg": 0, "words": [int(b - a)]}, lo, hi))
            elif op["code"] == P.OP_UNTIL:
                pieces.append(({"code": P.OP_UNTIL, "arg": 0, "words": op["words"]}, lo, hi))
            else:
                pieces.append(({"code": P.OP_WAIT, "arg": 0, "words": [op["words"][0] - total]}, lo, hi))
        return pieces

    def hc_words(self, view, tt):
        word = 0
        for port in range(4):
            for shift, field in ((0, "busy"), (8, "stopped"), (16, "error")):
                value = view[(port, field)]
                if value is not None:
                    word |= (value & 1) << (shift + port)
                    word |= 1 << (shift + 4 + port)
        value, mask, count = tt
        return [word, value & mask, mask, count]


def split_errors(buffer):
    response = buffer.split.dev[min(buffer.attempts - 1, len(buffer.split.dev) - 1)]
    return response.kind in ("none", "crc", "badpid", "stuff", "stuffone", "babble")
