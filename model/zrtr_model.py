"""Reference model of Zebulonite-RTR as seen at its ports and registers."""

LINKS = 16
STREAMS = 4

MARKER_ERROR_LOW = 0b00
MARKER_IDLE = 0b01
MARKER_PACKET = 0b10
MARKER_ERROR_HIGH = 0b11

FRAME_SYNC = 0x5AC3
FRAME_CYCLES = 32
FRAME_WORDS = 16

DOWN_IDLE = 0x00
COMMAND_WRITE = 0x57
COMMAND_READ = 0x52
HUNT_IDLES = 5
REPLY_QUEUE = 4
# one downlink byte per bin brings at most two replies into a frame, so streams 2 and 3 never carry one
REPLY_SLOTS_USED = 2
# ages at the merges are compared modulo the 10-bit bin
AGE_RANGE = 1024

REG_ID = 0x00
REG_LINK_ENABLE = 0x01
REG_WINDOW_MIN = 0x02
REG_WINDOW_MAX = 0x03
REG_TIME_BIN = 0x04
REG_CONFIG_ERRORS = 0x05
REG_COUNTER_BASE = 0x40
ID_VALUE = 0x5A52

ACCEPTED = 0
WINDOW_DROPS = 1
FULL_DROPS = 2
MARKER_ERRORS = 3

# packet classes in the record file
MUST_LEAVE = 0
MAY_LEAVE = 1
ACCEPTED_OR_FULL = 2
NEVER_LEAVES = 3

# Status events are taken to reach their counter between 2 and 32 core cycles after the word was first presented,
# and config errors within two bins of the edge that sampled the offending byte. The interface page gives no latency.
EVENT_LATENCY = (2, 32)
ERROR_LATENCY = (0, 8)
# words sampled this close before a datapath reset asserts may or may not be classified and counted
RESET_AMBIGUITY = 24
# accepted packets this close before a datapath reset may be lost with the queues
RESET_LOSS = 400

MASK64 = (1 << 64) - 1


def counter_address(link, kind):
    return REG_COUNTER_BASE + 4 * link + kind


def crc8(data):
    crc = 0
    for byte in data:
        for i in range(7, -1, -1):
            feedback = ((crc >> 7) ^ (byte >> i)) & 1
            crc = (crc << 1) & 0xFF
            if feedback:
                crc ^= 0x07
    return crc


def crc16_update(crc, value, bits):
    for i in range(bits - 1, -1, -1):
        feedback = ((crc >> 15) ^ (value >> i)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= 0x1021
    return crc


def frame_crc(words):
    crc = 0xFFFF
    for word in words[:15]:
        crc = crc16_update(crc, word, 64)
    return crc16_update(crc, words[15] >> 16, 48)


def frame_words(stream, number, reply, slots):
    """the sixteen words of one stream's frame; slots holds 28 packets or None for an empty slot"""
    words = [FRAME_SYNC << 48 | (stream & 3) << 46 | (number & 0xFFF) << 32 | reply]
    mask = 0
    for w in range(1, FRAME_WORDS - 1):
        low, high = slots[2 * (w - 1)], slots[2 * (w - 1) + 1]
        words.append((high or 0) << 32 | (low or 0))
        mask |= (low is not None) << (2 * (w - 1)) | (high is not None) << (2 * (w - 1) + 1)
    words.append(mask << 36)
    words[-1] |= frame_crc(words)
    return words


def down_packet(command, address, data, crc_ok=True):
    body = [command, address, (data >> 8) & 0xFF, data & 0xFF]
    crc = crc8(body)
    return body + [crc if crc_ok else crc ^ 0x5A]


class Scrambler:
    """x^58 + x^39 + 1 over one link, bit 31 of each word first in time"""

    def __init__(self, history=0):
        self.history = history

    def _tap(self):
        return ((self.history >> 38) ^ (self.history >> 57)) & 1

    def _shift(self, bit):
        self.history = ((self.history << 1) | bit) & MASK64

    def scramble(self, word):
        out = 0
        for i in range(31, -1, -1):
            bit = ((word >> i) & 1) ^ self._tap()
            self._shift(bit)
            out |= bit << i
        return out

    def descramble(self, word):
        out = 0
        for i in range(31, -1, -1):
            bit = (word >> i) & 1
            out |= (bit ^ self._tap()) << i
            self._shift(bit)
        return out

    def quiet(self):
        """plain word that scrambles to zero"""
        out = 0
        for i in range(31, -1, -1):
            out |= self._tap() << i
            self._shift(0)
        return out


class Decoder:
    def __init__(self):
        self.reset()

    def reset(self):
        self.hunting = True
        self.idles = 0
        self.packet = []

    def push(self, byte):
        """returns ('packet', bytes), ('error', None) or None"""
        if self.hunting:
            self.idles = self.idles + 1 if byte == DOWN_IDLE else 0
            if self.idles >= HUNT_IDLES:
                self.hunting = False
            return None
        if not self.packet:
            if byte == DOWN_IDLE:
                return None
            if byte not in (COMMAND_WRITE, COMMAND_READ):
                self.reset()
                return ("error", None)
        self.packet.append(byte)
        if len(self.packet) < 5:
            return None
        packet, self.packet = self.packet, []
        if crc8(packet[:4]) != packet[4]:
            self.reset()
            return ("error", None)
        return ("packet", packet)


class Registers:
    def __init__(self):
        self.link_enable = 0xFFFF
        self.window_min = 0x00
        self.window_max = 0xFF

    def copy(self):
        other = Registers()
        other.link_enable = self.link_enable
        other.window_min = self.window_min
        other.window_max = self.window_max
        return other

    def accepts(self, age):
        return self.window_min <= age <= self.window_max


class Segment:
    """An anchored stretch of a run: preamble lines with every pin low, then body lines from release edge E (t = 0).

    A preamble may raise test_mode while every pin is low. Test mode then holds the internal resets inactive, so the
    datapath is out of reset before its clocks restart, and the last core edge at which the phase counter is still
    held, two core edges after the pins are first sampled high, stands in for E. The body leaves test mode at line
    test_until.
    """

    def __init__(self, preamble, length, preamble_down=None, preamble_test=None):
        assert preamble, "a segment starts from a reset of all three pins"
        assert preamble[-1][2] == 1, "the configuration side must be released in the preamble"
        assert length % 4 == 0
        self.preamble = list(preamble)
        self.preamble_down = list(preamble_down) if preamble_down else [0] * len(preamble)
        self.preamble_test = list(preamble_test) if preamble_test else [False] * len(preamble)
        self.test_start = self.preamble_test[-1]
        self.test_until = 0
        self.length = length
        self.pin_changes = {}
        self.down = {}
        self.words = {}
        self.reseeds = {}
        self.fresh = []
        # a fresh packet is checked against the packets offered more than this many core cycles before it, and a
        # margin of -1 takes in the packets offered at its own edge
        self.fresh_margin = 16
        # accepted packets this close before a datapath reset may be lost; a segment whose traffic is light may
        # take a smaller figure than RESET_LOSS, which allows for full queues
        self.reset_loss = RESET_LOSS
        self.measure = None
        self.overload = set()
        # (first, last, counts): every frame whose header edge lies from first to last carries counts[s] packets on
        # stream s, or any number where counts[s] is None
        self.frame_counts = []
        self._timeline = None

    # stimulus
    def set_pins(self, t, core=None, link=None, bin=None):
        change = self.pin_changes.setdefault(t, {})
        for index, value in enumerate((core, link, bin)):
            if value is not None:
                change[index] = value
        self._timeline = None

    def pulse(self, pin, t, cycles):
        kwargs = {pin: 0}
        self.set_pins(t, **kwargs)
        kwargs[pin] = 1
        self.set_pins(t + cycles, **kwargs)

    def put_bytes(self, first_bin, data):
        for i, byte in enumerate(data):
            assert first_bin + i not in self.down, "downlink bin %d used twice" % (first_bin + i)
            self.down[first_bin + i] = byte
        return first_bin + len(data)

    def word(self, t, link, marker, plain):
        assert t % 2 == 0 and 0 <= t < self.length
        assert (t, link) not in self.words, "word at %d on link %d given twice" % (t, link)
        self.words[(t, link)] = (marker, plain)

    # timing derived from the pins
    def timeline(self):
        if self._timeline is None:
            self._timeline = Timeline(self)
        return self._timeline

    def bin_of(self, t):
        return self.timeline().bin_number[t]

    def bin_start(self, number, after=0):
        """first body edge at or after 'after' that starts bin 'number'"""
        line = self.timeline()
        for t in range(after - after % 4, self.length, 4):
            if t >= after and line.bin_number[t] == number and not line.cfg_reset[t]:
                return t
        raise ValueError("bin %d not reached" % number)


class Timeline:
    def __init__(self, segment):
        n = segment.length
        final = tuple(segment.preamble[-1])
        pins = []
        current = list(final)
        for t in range(n):
            for index, value in segment.pin_changes.get(t, {}).items():
                current[index] = value
            pins.append(tuple(current))
        self.pins = pins

        def sampled_pin(t):
            return final if t <= 0 else pins[t - 1]

        if segment.test_start:
            assert all(t >= segment.test_until for t in segment.pin_changes), "pins change in test mode"
        else:
            assert segment.test_until == 0, "test mode is entered only in a preamble"
        # in test mode the port registers sample from E+2, one link cycle before a release at E
        self.datapath_lead = 2 if segment.test_start else 0

        self.sync = []
        for t in range(n):
            # two cleared stages and a third without a clear: edge t sees the pins sampled at t-3, t-2 and t-1
            self.sync.append(tuple(sampled_pin(t - 3)[i] & sampled_pin(t - 2)[i] & sampled_pin(t - 1)[i]
                                   for i in range(3)))
            assert any(self.sync[-1]), "all three resets inside a body at edge %d hold the phase" % t
        assert self.sync[0][2] == 1

        self.cfg_reset = [False] * n
        self.dp_reset = [False] * n
        self.bin_number = [None] * n
        cfg, dp, number = False, not all(self.sync[0]), 0
        for t in range(n):
            if t % 4 == 0 and t > 0:
                new_cfg = not self.sync[t][2]
                dp = not all(self.sync[t])
                if not new_cfg:
                    number = 0 if cfg else (number + 1) % 1024
                cfg = new_cfg
            self.cfg_reset[t] = cfg
            self.dp_reset[t] = dp
            self.bin_number[t] = None if cfg else number

        self.cfg_releases = [0] + [t for t in range(1, n) if self.cfg_reset[t - 1] and not self.cfg_reset[t]]
        self.cfg_asserts = [t for t in range(1, n) if self.cfg_reset[t] and not self.cfg_reset[t - 1]]
        self.dp_releases = ([0] if not self.dp_reset[0] else []) + \
            [t for t in range(1, n) if self.dp_reset[t - 1] and not self.dp_reset[t]]
        self.dp_asserts = [t for t in range(1, n) if self.dp_reset[t] and not self.dp_reset[t - 1]]

    def datapath_reset(self, t):
        if t < -self.datapath_lead:
            return True
        return self.dp_reset[min(max(t, 0), len(self.dp_reset) - 1)]

    def word_sampled(self, t):
        """a word presented from t is sampled at t+2 and must not meet a reset edge on the way"""
        return not (self.datapath_reset(t - 2) or self.datapath_reset(t) or self.datapath_reset(t + 2))


class Reply:
    def __init__(self, edge, command, address, epoch):
        self.edge = edge
        self.command = command
        self.address = address
        self.epoch = epoch
        self.low = self.high = 0
        self.header = None
        self.slot = None
        self.sum = None
        self.counter = None


class Run:
    def __init__(self, name, seed, rate_figure=False, latency_figure=False):
        self.name = name
        self.seed = seed
        self.rate_figure = rate_figure
        self.latency_figure = latency_figure
        self.segments = []
        self._payload = 0
        self._payload_step = 0x9E3779 | 1
        self._payload_offset = (seed * 0x3C6EF3) & 0xFFFFFF
        self.used = set()

    def segment(self, preamble, length, preamble_down=None, preamble_test=None):
        segment = Segment(preamble, length, preamble_down, preamble_test)
        self.segments.append(segment)
        return segment

    def unique(self, top_byte):
        """a word with the given bits 31:24 whose bits 23:0 are not used elsewhere in the run"""
        while True:
            self._payload += 1
            low = (self._payload * self._payload_step + self._payload_offset) & 0xFFFFFF
            value = (top_byte & 0xFF) << 24 | low
            if value and low not in self.used:
                self.used.add(low)
                return value

    def simulate(self):
        return RunResult(self)


class RunResult:
    def __init__(self, run):
        self.run = run
        self.control = []
        self.uplink = []
        self.records = []
        self.replies = []
        self.constraints = []
        self.counts = []
        self.measure = None
        senders = [Scrambler() for _ in range(LINKS)]
        for segment in run.segments:
            self._segment(segment, senders)

    # one anchored segment
    def _segment(self, segment, senders):
        base = len(self.control)
        line = segment.timeline()
        n = segment.length
        late = [key for key in segment.words if key[0] >= n]
        assert not late, "words after the end of the segment: %s" % late[:4]

        # preamble: every pin low from its first line, then released as listed
        for i, pins in enumerate(segment.preamble):
            word = pins[0] | pins[1] << 1 | pins[2] << 2 | (segment.preamble_down[i] & 0xFF) << 3
            if i == 0:
                word |= 1 << 21
            if segment.preamble_test[i]:
                word |= 1 << 25
            self.control.append(word)
        body = len(self.control)

        # configuration side: decoder, registers, replies, frames
        registers = Registers()
        snapshots = {}
        decoder = Decoder()
        pending = {}
        epoch = 0
        epoch_start = {0: 0}
        queue = []
        replies = []
        errors = []
        clears = []
        headers = set()
        release = 0
        for t in range(n):
            if t in line.cfg_asserts:
                lost = [r for r in queue if r.header is None]
                replies = [r for r in replies if r not in lost]
                registers = Registers()
                decoder.reset()
                pending.clear()
                queue = []
            if t in line.cfg_releases and t > 0:
                epoch += 1
                epoch_start[epoch] = t
                release = t
                decoder.reset()
            if line.cfg_reset[t]:
                continue
            if t % 4 == 0:
                if t in pending:
                    command, address, data = pending.pop(t)
                    present = [r for r in queue if r.edge < t and (r.header is None or r.header + FRAME_CYCLES > t)]
                    if len(present) >= REPLY_QUEUE:
                        errors.append((t, epoch))
                    else:
                        reply = Reply(t, command, address, epoch)
                        self._execute(reply, registers, data, line, t, clears)
                        replies.append(reply)
                        queue.append(reply)
                if t - 4 >= release:
                    byte = segment.down.get((t - 4) // 4, DOWN_IDLE)
                    result = decoder.push(byte)
                    if result and result[0] == "error":
                        errors.append((t, epoch))
                    elif result:
                        packet = result[1]
                        pending[t + 4] = (packet[0], packet[1], packet[2] << 8 | packet[3])
                snapshots[t] = registers.copy()
            if (t - release) % FRAME_CYCLES == 2 and t > release:
                headers.add(t)
                waiting = [r for r in queue if r.header is None and r.edge < t]
                assert len(waiting) <= REPLY_SLOTS_USED, "%d replies wait for the header at %d" % (len(waiting), t)
                for slot, reply in enumerate(waiting[:REPLY_QUEUE]):
                    reply.header = t
                    reply.slot = slot
                queue = [r for r in queue if r.header is None or r.header + FRAME_CYCLES > t]

        # uplinks: scrambling, sampling, descrambler history, classification
        events = {}
        first_record = len(self.records)
        record_at = {}
        receivers = [Scrambler() for _ in range(LINKS)]
        history = [0] * LINKS
        next_assert = self._next_asserts(line, n, segment is not self.run.segments[-1])
        for sender in senders:
            sender.history = 0
        uplink_lines = {}
        for t in range(0, n, 2):
            markers = 0
            data = 0
            for link in range(LINKS):
                if (t, link) in segment.reseeds:
                    senders[link].history = segment.reseeds[(t, link)]
                marker, plain = segment.words.get((t, link), (MARKER_IDLE, None))
                if plain is None:
                    plain = senders[link].quiet()
                    scrambled = 0
                else:
                    scrambled = senders[link].scramble(plain)
                markers |= marker << (2 * link)
                data |= scrambled << (32 * link)
                record = self._classify(segment, line, snapshots, t, link, marker, plain, scrambled,
                                        receivers, history, next_assert, events)
                if record is not None:
                    record_at[(t, link)] = len(self.records)
                    self.records.append(record)
            if markers != 0x55555555 or data:
                uplink_lines[t] = len(self.uplink)
                self.uplink.append((markers, data))

        # counter values in the replies
        for reply in replies:
            self._reply_value(reply, events, errors, clears, epoch_start)
        for reply in replies:
            assert reply.header is not None, "reply executed at %d is never carried" % reply.edge
            reply.header += body
            self.replies.append(reply)

        # packets per frame and stream
        for first, last, counts in segment.frame_counts:
            chosen = [t for t in sorted(headers) if first <= t <= last]
            assert chosen, "no frame from %d to %d" % (first, last)
            self.counts.extend((body + t, counts) for t in chosen)

        # order constraints against a backlog
        for t, link, mask in segment.fresh:
            fresh = record_at[(t, link)]
            limit = first_record
            for (tw, _), index in sorted(record_at.items()):
                if tw < t - segment.fresh_margin:
                    limit = max(limit, index + 1)
            self.constraints.append((fresh, mask, limit))

        # control lines of the body
        empty = set()
        epoch_lines = set()
        for a in line.dp_asserts:
            later = [e for e in line.dp_releases if e > a]
            end = later[0] + 6 if later else n
            empty.update(range(a + 2, min(end + 1, n)))
            epoch_lines.add(a + 2)
        if line.dp_reset[0]:
            later = [e for e in line.dp_releases if e > 0]
            end = later[0] + 6 if later else n
            empty.update(range(0, min(end + 1, n)))
        cfg_off = set(range(0, 2))
        no_frame = set()
        for a in line.cfg_asserts:
            later = [e for e in line.cfg_releases if e > a]
            end = later[0] + 1 if later else n - 1
            no_frame.update((a, a + 1))
            cfg_off.update(range(a + 2, min(end + 1, n)))
        for t in range(n):
            pins = line.pins[t]
            word = pins[0] | pins[1] << 1 | pins[2] << 2
            word |= (segment.down.get(t // 4, DOWN_IDLE) & 0xFF) << 3
            word |= (t % 4) << 11
            # bin 0 of a start in test mode begins before E, so E is not its first core cycle
            bin_zero = not line.cfg_reset[t] and t % 4 == 0 and line.bin_number[t] == 0
            if bin_zero and not (t == 0 and segment.test_start):
                word |= 1 << 13
            if t in headers or t - 1 in headers:
                word |= 1 << 14
            if t in cfg_off:
                word |= 1 << 15
            if t in empty:
                word |= 1 << 16
            word |= 1 << 17
            if t == 0:
                word |= 1 << 18
            if not line.cfg_reset[t]:
                word |= 1 << 19
            if t in no_frame:
                word |= 1 << 20
            if t in epoch_lines:
                word |= 1 << 21
            if t in uplink_lines:
                word |= 1 << 22
            if t % 2 == 0:
                word |= 1 << 23
            if segment.measure and segment.measure[0] <= t < segment.measure[1]:
                word |= 1 << 24
            if t < segment.test_until:
                word |= 1 << 25
            self.control.append(word)
        if segment.measure:
            self.measure = (body + segment.measure[0], body + segment.measure[1])

    def _next_asserts(self, line, n, reset_follows):
        asserts = list(line.dp_asserts) + ([n + 1] if reset_follows else [])
        result = []
        for t in range(n):
            later = [a for a in asserts if a > t]
            result.append(later[0] if later else None)
        return result

    def _classify(self, segment, line, snapshots, t, link, marker, plain, scrambled, receivers, history, next_assert,
                  events):
        if not line.word_sampled(t):
            history[link] = 0
            if marker == MARKER_IDLE:
                return None
            return (NEVER_LEAVES, plain)
        received = receivers[link].descramble(scrambled)
        history[link] += 1
        if history[link] <= 2:
            return None if marker == MARKER_IDLE else (NEVER_LEAVES, plain)
        assert received == plain, "link %d at %d does not descramble to the word sent" % (link, t)
        if marker == MARKER_IDLE:
            return None
        registers = snapshots.get(t - t % 4 + 4)
        if registers is None:
            registers = snapshots[max(k for k in snapshots if k <= t)]
        if not registers.link_enable >> link & 1:
            return (NEVER_LEAVES, plain)
        ambiguous = next_assert[t] is not None and next_assert[t] - t <= RESET_AMBIGUITY
        lossy = next_assert[t] is not None and next_assert[t] - t <= segment.reset_loss
        epoch_key = self._epoch_of(line, t)
        if marker != MARKER_PACKET:
            self._event(events, link, MARKER_ERRORS, t, epoch_key, "ambiguous" if ambiguous else "certain")
            return (NEVER_LEAVES, plain)
        age = (line.bin_number[t] - (plain >> 24)) % 256
        if not registers.accepts(age):
            self._event(events, link, WINDOW_DROPS, t, epoch_key, "ambiguous" if ambiguous else "certain")
            return (NEVER_LEAVES, plain)
        if (link, (plain >> 24) % STREAMS) in segment.overload:
            self._event(events, link, ACCEPTED, t, epoch_key, "either")
            return (ACCEPTED_OR_FULL, plain)
        self._event(events, link, ACCEPTED, t, epoch_key, "ambiguous" if ambiguous else "certain")
        return (MAY_LEAVE if lossy or ambiguous else MUST_LEAVE, plain)

    @staticmethod
    def _epoch_of(line, t):
        return sum(1 for e in line.cfg_releases if 0 < e <= t)

    @staticmethod
    def _event(events, link, kind, t, epoch, certainty):
        events.setdefault((link, kind, epoch), []).append((t, certainty))

    def _execute(self, reply, registers, data, line, t, clears):
        address = reply.address
        write = reply.command == COMMAND_WRITE
        fixed = None
        if address == REG_ID:
            fixed = ID_VALUE
        elif address == REG_LINK_ENABLE:
            fixed = registers.link_enable
            if write:
                registers.link_enable = data
        elif address == REG_WINDOW_MIN:
            fixed = registers.window_min
            if write:
                registers.window_min = data & 0xFF
        elif address == REG_WINDOW_MAX:
            fixed = registers.window_max
            if write:
                registers.window_max = data & 0xFF
        elif address == REG_TIME_BIN:
            fixed = line.bin_number[t - 4]
        elif address == REG_CONFIG_ERRORS or REG_COUNTER_BASE <= address < REG_COUNTER_BASE + 4 * LINKS:
            reply.counter = address
            if write:
                clears.append((address, t, reply.epoch))
        else:
            fixed = 0
        if fixed is not None:
            reply.low = reply.high = fixed

    def _reply_value(self, reply, events, errors, clears, epoch_start):
        if reply.counter is None:
            return
        address = reply.counter
        earlier = [x for (a, x, e) in clears if a == address and e == reply.epoch and x < reply.edge]
        since = max(earlier) if earlier else epoch_start[reply.epoch]
        if address == REG_CONFIG_ERRORS:
            found = [(x, "certain") for (x, e) in errors if e == reply.epoch]
            latency = ERROR_LATENCY
            kind = None
        else:
            link, kind = divmod(address - REG_COUNTER_BASE, 4)
            found = list(events.get((link, kind, reply.epoch), []))
            if kind == FULL_DROPS:
                found = [(x, c) for (x, c) in events.get((link, ACCEPTED, reply.epoch), []) if c == "either"]
            latency = EVENT_LATENCY
        low = high = None
        for delay in range(latency[0], latency[1] + 1):
            certain = sum(1 for (x, c) in found if c == "certain" and kind != FULL_DROPS
                          and since <= x + delay < reply.edge)
            possible = sum(1 for (x, c) in found if since <= x + delay < reply.edge)
            low = certain if low is None else min(low, certain)
            high = possible if high is None else max(high, possible)
        reply.low = min(low, 0xFFFF)
        reply.high = min(high, 0xFFFF)
        if all(x + latency[1] < reply.edge for (x, c) in found) and reply.command == COMMAND_READ:
            total_certain = sum(1 for (x, c) in found if c == "certain")
            total_possible = len(found)
            adjust = 0
            if kind == ACCEPTED and any(c == "either" for (x, c) in found):
                total_possible = total_certain
                adjust = 1
            elif kind == FULL_DROPS and found:
                total_certain = total_possible
                adjust = 2
            reply.sum = (total_certain, total_possible, adjust)

    # files
    def write(self, folder, generator):
        import os
        os.makedirs(folder, exist_ok=True)
        header = "// generated by %s for %s, seed %d; do not edit\n" % (generator, self.run.name, self.run.seed)

        def dump(name, lines):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(header)
                for text in lines:
                    handle.write(text + "\n")

        dump("control.hex", ["%08x" % word for word in self.control])
        dump("uplink.hex", ["%0136x" % (markers << 512 | data) for markers, data in self.uplink])
        dump("records.hex", ["%01x%08x" % record for record in self.records])
        reply_lines = []
        assert len(self.control) <= 1 << 16, "the replies' 16-bit header field cannot hold line %d" % len(self.control)
        for reply in self.replies:
            total_low, total_high, adjust = reply.sum if reply.sum else (0, 0, 0)
            value = reply.header
            value = value << 4 | reply.slot
            value = value << 8 | reply.command
            value = value << 8 | reply.address
            value = value << 16 | reply.low
            value = value << 16 | reply.high
            value = value << 4 | (1 if reply.sum else 0)
            value = value << 4 | adjust
            value = value << 20 | total_low
            value = value << 20 | total_high
            reply_lines.append("%032x" % value)
        dump("replies.hex", reply_lines)
        dump("constraints.hex", ["%05x%04x%05x" % c for c in self.constraints])
        dump("counts.hex", ["%05x" % line + "".join("%02x" % (0xFF if n is None else n) for n in counts)
                            for line, counts in self.counts])
        flags = (1 if self.run.rate_figure else 0) | (2 if self.run.latency_figure else 0)
        measure = self.measure or (0, 0)
        meta = [len(self.control), len(self.uplink), len(self.records), len(self.replies), len(self.constraints),
                flags, measure[0], measure[1], self.run.seed, AGE_RANGE, len(self.counts)]
        dump("meta.hex", ["%08x" % value for value in meta])
