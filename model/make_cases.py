#!/usr/bin/env python3
"""Writes the testbench cases of zrtr_top into a folder (tests/cases by default), one folder per run and seed."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from zrtr_model import (  # noqa: E402
    ACCEPTED, COMMAND_READ, COMMAND_WRITE, FULL_DROPS, LINKS, MARKER_ERRORS, MARKER_ERROR_HIGH, MARKER_ERROR_LOW,
    MARKER_IDLE, MARKER_PACKET, REG_CONFIG_ERRORS, REG_ID, REG_LINK_ENABLE, REG_TIME_BIN, REG_WINDOW_MAX,
    REG_WINDOW_MIN, STREAMS, WINDOW_DROPS, FRAME_CYCLES, Registers, Run, counter_address, crc8, down_packet,
    frame_words)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
GENERATOR = "model/make_cases.py"

POWER_UP = [(0, 0, 0)] * 6 + [(1, 1, 1)]
# the shortest low time of a reset pin (Resets)
RESET_MIN = 4
# at the light loads of the reset_cycles run a packet leaves well within this many core cycles (42 at most seen)
RESET_LIGHT = 64
MAX_BODY = 16000


class Downlink:
    """sequential sender of downlink packets, one byte per bin"""

    def __init__(self, segment, first_bin=5):
        self.segment = segment
        self.bin = first_bin

    def idle(self, bins):
        self.bin += bins

    def at_least(self, t):
        self.bin = max(self.bin, (t + 3) // 4)

    def align_execution(self, header_delay):
        """wait until a packet sent now executes header_delay core cycles before a header"""
        line = self.segment.timeline()
        while True:
            execution = (self.bin + 6) * 4
            release = max(e for e in line.cfg_releases if e <= self.bin * 4)
            if (execution + header_delay - release) % FRAME_CYCLES == 2:
                return
            self.bin += 1

    def raw(self, data):
        self.bin = self.segment.put_bytes(self.bin, data)

    def send(self, command, address, data=0, crc_ok=True):
        """returns the first edge from which uplink words see a write"""
        start = self.bin
        self.raw(down_packet(command, address, data, crc_ok))
        return (start + 5) * 4

    def write(self, address, data):
        return self.send(COMMAND_WRITE, address, data)

    def read(self, address):
        return self.send(COMMAND_READ, address)

    def read_counters(self, links=range(LINKS)):
        for link in links:
            for kind in range(4):
                self.read(counter_address(link, kind))
        self.read(REG_CONFIG_ERRORS)

    def end(self):
        """body length that lets the last reply and every packet out"""
        return ((self.bin + 20) * 4 + 63) // 64 * 64


class Sender:
    def __init__(self, run, segment, rng):
        self.run = run
        self.segment = segment
        self.rng = rng

    def tb(self, t, age, stream=None):
        number = self.segment.bin_of(t)
        if number is None:
            number = self.rng.randrange(256)
        tb = (number - age) % 256
        if stream is not None:
            tb = (tb - ((tb - stream) % 4)) % 256
        return tb

    def packet(self, t, link, age, stream=None, marker=MARKER_PACKET):
        plain = self.run.unique(self.tb(t, age, stream))
        self.segment.word(t, link, marker, plain)
        return plain

    def marker_error(self, t, link):
        marker = self.rng.choice((MARKER_ERROR_LOW, MARKER_ERROR_HIGH))
        self.segment.word(t, link, marker, self.run.unique(self.rng.randrange(256)))

    def idle(self, t, link):
        self.segment.word(t, link, MARKER_IDLE, self.rng.randrange(1 << 32))

    def words_around(self, start, stop):
        for link in range(LINKS):
            for t in range(start, stop, 2):
                if (t, link) not in self.segment.words:
                    self.packet(t, link, self.rng.randrange(0, 100))

    def random_traffic(self, start, stop, links=range(LINKS), load=0.15, errors=0.01, idles=0.05, ages=(0, 200),
                       skip=()):
        for t in range(start - start % 2, stop, 2):
            for link in links:
                if (t, link) in self.segment.words or any(a <= t < b for a, b in skip):
                    continue
                draw = self.rng.random()
                if draw < load:
                    self.packet(t, link, self.rng.randint(*ages), self.rng.randrange(STREAMS))
                elif draw < load + errors:
                    self.marker_error(t, link)
                elif draw < load + errors + idles:
                    self.idle(t, link)


def new_run(name, seed, **kwargs):
    run = Run(name, seed, **kwargs)
    return run, random.Random(seed * 7919 + 13)


def workload():
    run, rng = new_run("workload", 1, rate_figure=True)
    segment = run.segment(POWER_UP, MAX_BODY)
    send = Sender(run, segment, rng)
    start, stop = 16, 16 + 1600
    for t in range(start, stop, 2):
        for link in range(LINKS):
            send.packet(t, link, rng.randrange(0, 256), (t // 2 + link) % STREAMS)
    segment.overload = {(link, stream) for link in range(LINKS) for stream in range(STREAMS)}
    segment.measure = (start + 128, stop + 512)
    down = Downlink(segment)
    down.at_least(stop + 64)
    down.read_counters()
    segment.length = down.end()
    return run


def latency():
    run, rng = new_run("latency", 2, latency_figure=True)
    segment = run.segment(POWER_UP, MAX_BODY)
    send = Sender(run, segment, rng)
    links = list(range(LINKS))
    rng.shuffle(links)
    t = 64
    for i in range(32):
        send.packet(t, links[i % LINKS], rng.randrange(256), (i + i // 4) % STREAMS)
        t += 42
    down = Downlink(segment)
    down.at_least(t + 64)
    down.read_counters()
    segment.length = down.end()
    return run


def window():
    run, rng = new_run("window", 3)
    segment = run.segment(POWER_UP, MAX_BODY)
    send = Sender(run, segment, rng)
    down = Downlink(segment)
    registers = Registers()
    link = 0

    # window edges, with a word in each of the two bins around every change
    settings = [(10, 20), (0, 0), (255, 255), (200, 50), (100, 100), (250, 5), (0, 255)]
    for low, high in settings:
        for address, value in ((REG_WINDOW_MIN, low), (REG_WINDOW_MAX, high)):
            old = registers.copy()
            start_bin = down.bin
            apply = down.write(address, value)
            if address == REG_WINDOW_MIN:
                registers.window_min = value
            else:
                registers.window_max = value
            changed = [age for age in range(256) if old.accepts(age) != registers.accepts(age)]
            probe = changed[len(changed) // 2] if changed else 128
            for t in (apply - 4, apply - 2, apply, apply + 2):
                send.packet(t, link % LINKS, probe)
                link += 1
            assert start_bin * 4 < apply - 4
        base = down.bin * 4 + 8
        ages = {low - 1, low, high, high + 1, (low + high) // 2, 0, 255, 128}
        for i, age in enumerate(sorted(a % 256 for a in ages)):
            send.packet(base + 2 * i, link % LINKS, age)
            link += 1
        down.idle(4)

    # a backlog of old packets from partition 0 on stream 1 against fresh ones from partitions 1 and 3
    down.read(REG_WINDOW_MIN)
    start = down.bin * 4 + 40
    stop = start + 600
    for t in range(start, stop, 2):
        for backlog in range(4):
            send.packet(t, backlog, rng.randint(150, 250), 1)
    segment.overload = {(backlog, 1) for backlog in range(4)}
    for t in range(start + 200, stop, 48):
        for fresh in (6, 13):
            send.packet(t, fresh, rng.randint(0, 2), 1)
            segment.fresh.append((t, fresh, 0x000F))

    # the same across the wrap of the bin counter, where fresh bins are small and the backlog's near 1023
    wrap = segment.bin_start(0, after=64)
    for t in range(wrap - 400, wrap + 200, 2):
        for backlog in range(8, 12):
            send.packet(t, backlog, rng.randint(0, 60), 3)
    segment.overload |= {(backlog, 3) for backlog in range(8, 12)}
    for t in range(wrap + 16, wrap + 200, 48):
        for fresh in (1, 14):
            send.packet(t, fresh, rng.randint(0, 2), 3)
            segment.fresh.append((t, fresh, 0x0F00))
    down.at_least(wrap - 48)
    for _ in range(4):
        down.read(REG_TIME_BIN)
    down.at_least(wrap + 264)
    down.read_counters()
    segment.length = down.end()
    return run


def config():
    run, rng = new_run("config", 4)
    segment = run.segment(POWER_UP, MAX_BODY)
    send = Sender(run, segment, rng)

    # a packet while hunting after reset is ignored
    down = Downlink(segment, first_bin=0)
    down.write(REG_LINK_ENABLE, 0x0000)
    down.idle(7)

    # reads and writes of every kind of address
    for address in (REG_ID, REG_LINK_ENABLE, REG_WINDOW_MIN, REG_WINDOW_MAX, REG_TIME_BIN, REG_CONFIG_ERRORS,
                    0x06, 0x3F, 0x80, 0xFF):
        down.read(address)
    down.idle(2)
    down.write(REG_LINK_ENABLE, 0xA5C3)
    down.read(REG_LINK_ENABLE)
    down.write(REG_LINK_ENABLE, 0xFFFF)
    down.write(REG_WINDOW_MIN, 0x1234)
    down.read(REG_WINDOW_MIN)
    down.write(REG_WINDOW_MIN, 0x0000)
    down.write(REG_WINDOW_MAX, 0xFF07)
    down.read(REG_WINDOW_MAX)
    down.write(REG_WINDOW_MAX, 0x00FF)
    down.write(REG_ID, 0x1111)
    down.read(REG_ID)
    down.write(REG_TIME_BIN, 0x0000)
    down.read(REG_TIME_BIN)
    for address in (0x06, 0x80, 0xFF):
        down.write(address, 0xBEEF)
        down.read(address)
    down.idle(3)

    # a bad CRC, then a packet that the hunting decoder must ignore
    down.send(COMMAND_WRITE, REG_WINDOW_MIN, 0x0077, crc_ok=False)
    down.write(REG_WINDOW_MIN, 0x0066)
    down.idle(5)
    down.read(REG_WINDOW_MIN)
    down.idle(2)
    down.read(REG_CONFIG_ERRORS)

    # an unknown command, its tail ignored while hunting
    down.raw([0x41, REG_LINK_ENABLE, 0x00, 0x00, 0x13, 0x57])
    down.idle(5)
    down.idle(2)
    down.read(REG_CONFIG_ERRORS)
    down.raw([0x52])
    down.raw([0x00, 0x00, 0x00, 0x00])
    down.raw([0x99])
    down.idle(5)
    down.idle(2)
    down.write(REG_CONFIG_ERRORS, 0x0000)
    down.read(REG_CONFIG_ERRORS)
    down.idle(4)

    # an idle byte received as a write command takes four idle bytes with it, so a read after eight is lost
    for idles in (8, 9):
        down.raw([COMMAND_WRITE])
        down.idle(idles)
        down.read(REG_ID)
        down.idle(5)
        down.read(REG_CONFIG_ERRORS)
        down.idle(2)

    # A write whose command byte is lost. Its missing reply shows in a header two core cycles after the edge at
    # which it would have executed, the latest point at which a sender can notice, and the write is repeated after
    # seven and after eight idle bytes in all.
    for idles in (7, 8):
        down.idle(5)
        down.align_execution(2)
        lost = down_packet(COMMAND_WRITE, REG_ID, 0x0057)
        down.raw([0x00] + lost[1:])
        down.idle(idles)
        down.write(REG_ID, 0x0057)
        down.idle(5)
        down.read(REG_CONFIG_ERRORS)
        down.idle(2)

    # configuration reset in the middle of back-to-back packets, then five idles
    reset_bin = down.bin + 7
    for i in range(6):
        down.write(REG_WINDOW_MAX, 0x10 + i)
    segment.pulse("bin", reset_bin * 4 + 1, 12)
    release = next(e for e in segment.timeline().cfg_releases if e > reset_bin * 4)
    down.at_least(release)
    for i in range(4):
        down.write(REG_WINDOW_MAX, 0x20 + i)
    down.idle(5)
    down.read(REG_WINDOW_MAX)
    down.write(REG_WINDOW_MAX, 0x00C8)

    # counter clears in the middle of traffic on links 5 and 9
    start = down.bin * 4 + 24
    stop = start + 900
    for t in range(start, stop, 2):
        for link in (5, 9):
            step = (t - start) // 2
            if step % 3 == 0:
                send.packet(t, link, rng.randrange(0, 200))
            elif step % 7 == 1:
                send.marker_error(t, link)
            elif step % 11 == 2:
                send.packet(t, link, rng.randrange(210, 256))
            elif step % 5 == 4:
                send.idle(t, link)
    down.at_least(start + 100)
    for round in range(4):
        for kind in (ACCEPTED, WINDOW_DROPS, MARKER_ERRORS, FULL_DROPS):
            down.write(counter_address(5, kind), 0)
            if round == 1:
                down.read(counter_address(9, kind))
        down.idle(2)
    down.at_least(stop + 64)
    down.write(REG_WINDOW_MAX, 0x00FF)
    down.read_counters()
    segment.length = down.end()
    return run


def uplink():
    run, rng = new_run("uplink", 5)
    segment = run.segment(POWER_UP, MAX_BODY)
    send = Sender(run, segment, rng)
    down = Downlink(segment)

    # descrambler start-up after power-up, with restarted front-end scramblers on odd links
    for link in range(LINKS):
        if link % 2:
            segment.reseeds[(0, link)] = rng.randrange(1 << 64)
        for t in (0, 2, 4, 6, 8):
            send.packet(t, link, rng.randrange(1, 100))

    # marker errors and idle words with data
    send.random_traffic(40, 400, load=0.2, errors=0.15, idles=0.3)

    # link enable off and on, with words in the bins around each change
    for value in (0x5A5A, 0x0000, 0xF00F, 0xFFFF):
        apply = down.write(REG_LINK_ENABLE, value)
        for t in range(apply - 8, apply + 8, 2):
            for link in range(LINKS):
                if (t, link) not in segment.words:
                    if rng.random() < 0.3:
                        send.marker_error(t, link)
                    else:
                        send.packet(t, link, rng.randrange(0, 200))
        send.random_traffic(apply + 8, apply + 60, load=0.1, errors=0.1, idles=0.2)
        down.idle(3)

    # datapath resets with a word in every link cycle around the release
    for pin in ("core", "link"):
        t0 = down.bin * 4 + 41
        segment.pulse(pin, t0, 9)
        release = next(e for e in segment.timeline().dp_releases if e > t0)
        for link in range(LINKS):
            if link % 3 == 0:
                segment.reseeds[(release - 2, link)] = rng.randrange(1 << 64)
            for t in range(t0 - 21, release + 12, 2):
                if (t, link) not in segment.words:
                    send.packet(t, link, rng.randrange(0, 200))
        down.at_least(release + 80)
        down.read(REG_CONFIG_ERRORS)
    down.at_least(down.bin * 4 + 64)
    down.read_counters()
    segment.length = down.end()
    return run


def full():
    run, rng = new_run("full", 6)
    segment = run.segment(POWER_UP, MAX_BODY)
    send = Sender(run, segment, rng)
    start, stop = 16, 16 + 600
    others = (0, 1, 3)
    for t in range(start, stop, 2):
        for link in range(LINKS):
            step = t // 2 + link
            stream = 2 if step % 4 else others[(step // 4) % 3]
            send.packet(t, link, rng.randrange(0, 100), stream)
    segment.overload = {(link, 2) for link in range(LINKS)}
    down = Downlink(segment)
    down.at_least(stop + 64)
    down.read_counters()
    segment.length = max(down.end(), stop + 1400)
    return run


def release_after(segment, pin, fall):
    line = segment.timeline()
    releases = line.cfg_releases if pin == "bin" else line.dp_releases
    return next(e for e in releases if e > fall)


def reset_pins(run, rng):
    """each pin alone, long and at the minimum length from every core cycle of a bin, in a segment of its own"""
    segment = run.segment(POWER_UP, MAX_BODY)
    send = Sender(run, segment, rng)
    down = Downlink(segment)
    down.read(REG_TIME_BIN)
    t = 160

    # each pin alone, long and at the minimum length from every core cycle of a bin
    plan = [("bin", 40, 1)] + [("bin", 4, o) for o in range(4)] + \
        [(pin, 40, 3) for pin in ("core", "link")] + [(pin, 4, o) for pin in ("core", "link") for o in range(4)]
    for pin, cycles, offset in plan:
        fall = t - t % 4 + offset - 1
        segment.pulse(pin, fall, cycles)
        release = release_after(segment, pin, fall)
        send.random_traffic(t - 120, release - 4, load=0.12)
        send.words_around(release - 4, release + 10)
        if pin == "bin":
            down.bin = release // 4 + 5
            down.read(REG_TIME_BIN)
            down.write(REG_WINDOW_MIN, 1)
            down.read(REG_WINDOW_MIN)
        else:
            down.at_least(release - 40)
            down.read(REG_WINDOW_MIN)
        t = max(down.bin * 4 + 40, release + 120)
    send.random_traffic(t - 120, t, load=0.12)
    down.at_least(t + 64)
    down.read_counters()
    segment.length = down.end()


ORDERS = [("core", "link", "bin"), ("core", "bin", "link"), ("link", "core", "bin"), ("link", "bin", "core"),
          ("bin", "core", "link"), ("bin", "link", "core")]


def reset_order():
    run, rng = new_run("reset_order", 8)
    index = {"core": 0, "link": 1, "bin": 2}
    for number, order in enumerate([None] + ORDERS):
        if order is None:
            preamble = POWER_UP
            low = 4
        else:
            low = 4 if number == 1 else 6 + number
            preamble = [(0, 0, 0)] * low
            pins = [0, 0, 0]
            for pin in order:
                if pin == "bin":
                    pins[index[pin]] = 1
                    preamble.append(tuple(pins))
                    break
                pins[index[pin]] = 1
                preamble += [tuple(pins)] * (3 + number)
        junk = [0] * len(preamble)
        if number % 2:
            junk[-1] = 0x57
        segment = run.segment(preamble, MAX_BODY, junk)
        send = Sender(run, segment, rng)
        after = order[order.index("bin") + 1:] if order else ()
        for i, pin in enumerate(after):
            segment.set_pins(0, **{pin: 0})
            segment.set_pins(64 + 12 * i + number, **{pin: 1})

        # a command while hunting, then a write as soon as the decoder can take one
        down = Downlink(segment, first_bin=0)
        if number % 2:
            down.raw([COMMAND_WRITE, REG_WINDOW_MIN, 0x00, 0x09])
        else:
            down.idle(5)
        if number % 2:
            down.idle(5)
        down.write(REG_WINDOW_MIN, 2 + number)
        down.read(REG_WINDOW_MIN)
        release = segment.timeline().dp_releases[0]
        for link in range(LINKS):
            for w in range(max(0, release - 4), release + 10, 2):
                send.packet(w, link, rng.choice((1 + number, 2 + number, 3 + number)))
        send.random_traffic(release + 10, release + 200, load=0.1, ages=(0, 60))
        down.at_least(release + 200)
        if number == len(ORDERS):
            down.read_counters()
        else:
            down.read(REG_WINDOW_MIN)
        segment.length = down.end()
    return run


def reset_long():
    run, rng = new_run("reset_long", 9)
    segment = run.segment(POWER_UP, MAX_BODY)
    send = Sender(run, segment, rng)
    down = Downlink(segment)
    down.write(REG_WINDOW_MAX, 0x00F0)
    t = 120

    # long datapath resets with back-to-back writes
    for pin, address in (("link", REG_LINK_ENABLE), ("core", REG_WINDOW_MIN)):
        segment.pulse(pin, t + 1, 360)
        down.at_least(t + 20)
        for _ in range(14):
            value = rng.randrange(1 << 16) if address == REG_LINK_ENABLE else rng.randrange(20)
            down.write(address, value)
        down.write(address, 0xFFFF if address == REG_LINK_ENABLE else 0)
        release = next(e for e in segment.timeline().dp_releases if e > t)
        send.random_traffic(t - 100, release + 100, load=0.15, ages=(0, 200))
        t = release + 200

    # configuration side alone, then words aged against the new bin count
    segment.pulse("bin", t + 2, 30)
    release = next(e for e in segment.timeline().cfg_releases if e > t)
    send.random_traffic(t - 100, release + 20, load=0.15, ages=(0, 200))
    down.bin = release // 4 + 5
    down.read(REG_TIME_BIN)
    apply = down.write(REG_WINDOW_MAX, 3)
    for w in range(apply, apply + 48, 2):
        for link in range(0, LINKS, 3):
            send.packet(w, link, rng.randrange(0, 7))
    down.write(REG_WINDOW_MAX, 0xFF)
    down.at_least(apply + 120)
    down.read_counters()
    segment.length = down.end()
    return run


def reset_random_parts(run, rng):
    """a power-up and a release in a random order, each followed by random resets in random traffic"""
    for part in range(2):
        if part == 0:
            preamble = POWER_UP
        else:
            order = rng.choice(ORDERS)
            preamble = [(0, 0, 0)] * rng.randint(4, 9)
            pins = [0, 0, 0]
            for pin in order:
                pins[{"core": 0, "link": 1, "bin": 2}[pin]] = 1
                preamble += [tuple(pins)] * rng.randint(1, 5)
                if pin == "bin":
                    break
        segment = run.segment(preamble, MAX_BODY)
        for index, pin in enumerate(("core", "link")):
            if not preamble[-1][index]:
                segment.set_pins(rng.randint(8, 60), **{pin: 1})
        send = Sender(run, segment, rng)
        down = Downlink(segment)
        t = 100
        for _ in range(5):
            pins = rng.choice([("core",), ("link",), ("bin",), ("core", "link"), ("core", "bin"), ("link", "bin")])
            fall = t + rng.randrange(40)
            for pin in pins:
                start = fall + rng.randrange(3)
                segment.pulse(pin, start, rng.randint(4, 50))
            t = fall + 200
        send.random_traffic(16, t, load=0.15, ages=(0, 150))
        while down.bin * 4 < t:
            if rng.random() < 0.3:
                address = rng.choice((REG_WINDOW_MIN, REG_WINDOW_MAX, REG_LINK_ENABLE, REG_TIME_BIN))
                value = {REG_WINDOW_MIN: rng.randrange(8), REG_WINDOW_MAX: rng.randrange(120, 256),
                         REG_LINK_ENABLE: rng.randrange(1 << 16) | 0xF0F0, REG_TIME_BIN: 0}[address]
                down.send(rng.choice((COMMAND_WRITE, COMMAND_READ)), address, value)
            else:
                down.idle(rng.randint(1, 6))
        down.at_least(t + 40)
        down.write(REG_LINK_ENABLE, 0xFFFF)
        if part == 1:
            down.read_counters()
        segment.length = down.end()


def part_rng(seed):
    """the random stream that a run of its own with this seed would use"""
    return random.Random(seed * 7919 + 13)


def reset_random():
    """the parts drawn with seeds 10 and 11, one after the other"""
    run, _ = new_run("reset_random", 10)
    for seed in (10, 11):
        reset_random_parts(run, part_rng(seed))
    return run


def reset_cycles():
    run, rng = new_run("reset_cycles", 15)

    # each pin alone, long and at the minimum length from every core cycle of a bin, drawn with seed 7
    reset_pins(run, part_rng(7))

    # Each pin alone at the minimum length, asserted in every core cycle of a frame, which takes in every core
    # cycle of a bin, and so released in every one too. The bin pin goes first and restarts the frames, so each
    # offset is taken from the frame that runs at the time, and the next pulse takes the nearest offset not yet
    # done. Traffic runs across each fall, and around each release every link sends the two words that are not
    # sampled, the two that only fill the history and the first one classified. The counters are read at the end,
    # after the 64 datapath resets. The traffic is light enough that every packet accepted more than RESET_LIGHT
    # core cycles before the next reset must leave.
    segment = run.segment(POWER_UP, MAX_BODY)
    segment.reset_loss = RESET_LIGHT
    send = Sender(run, segment, rng)
    down = Downlink(segment)
    t = 96
    for pin in ("bin", "core", "link"):
        offsets = set(range(FRAME_CYCLES))
        while offsets:
            line = segment.timeline()
            header = max(e for e in line.cfg_releases if e <= t) + 2
            offset = min(offsets, key=lambda o: (header + o - t) % FRAME_CYCLES)
            offsets.remove(offset)
            fall = t + (header + offset - t) % FRAME_CYCLES
            segment.pulse(pin, fall, RESET_MIN)
            release = release_after(segment, pin, fall)
            send.random_traffic(fall - 32, release - 2, load=0.12)
            send.words_around(release - 2, release + 8)
            send.random_traffic(release + 8, release + 40, load=0.1)
            if pin == "bin":
                down.bin = release // 4 + 5
                down.read(REG_WINDOW_MIN)
                down.write(REG_WINDOW_MIN, 1 + offset % 3)
            else:
                down.at_least(release - 40)
                down.read(REG_WINDOW_MIN)
            t = max(down.bin * 4 + 24, release + RESET_LIGHT + 32)
    down.at_least(t + 64)
    down.read_counters()
    segment.length = down.end()

    # All three pins at the minimum length, asserted in every core cycle of a frame: each fall ends a segment,
    # whose length places it, and the next segment starts from that reset. Traffic runs across the fall and after
    # the release, and each segment reads window_min, written in the one before, to see that the configuration was
    # reset. A segment lasts until the header after its last reply.
    previous, previous_send = segment, send
    offsets = set(range(FRAME_CYCLES))
    while offsets:
        line = previous.timeline()
        header = max(e for e in line.cfg_releases if e <= previous.length) + 2
        offset = min(offsets, key=lambda o: (header + o - previous.length) % FRAME_CYCLES)
        offsets.remove(offset)
        previous.length += (header + offset - previous.length) % FRAME_CYCLES
        previous_send.random_traffic(previous.length - 32, previous.length, load=0.12)
        segment = run.segment([(0, 0, 0)] * RESET_MIN + [(1, 1, 1)], MAX_BODY)
        segment.reset_loss = RESET_LIGHT
        send = Sender(run, segment, rng)
        for link in range(LINKS):
            for w in range(0, 8, 2):
                send.packet(w, link, rng.randrange(0, 100))
        send.random_traffic(8, 40, load=0.1)
        down = Downlink(segment)
        down.read(REG_WINDOW_MIN)
        down.write(REG_WINDOW_MIN, 1 + offset % 3)
        down.read(REG_TIME_BIN)
        if offsets:
            segment.length = (down.bin + 1) * 4 + FRAME_CYCLES + 8
        else:
            down.read_counters()
            segment.length = down.end()
        previous, previous_send = segment, send
    return run


def rate():
    run, rng = new_run("rate", 14)

    # A packet presented from t is popped at t+13 at the earliest (Rates and latency), and a frame with its header
    # edge at F pops in its slot cycles F to F+27 what reached the merges since the previous frame's last slot, so
    # its packets come from the words presented from F-17 to F+14. Frames are counted where that stretch lies
    # inside a burst, with a margin of two link cycles at either end.
    def counted(segment, first_word, last_word, counts):
        segment.frame_counts.append((first_word + 17 + 4, last_word - 14 - 4, counts))

    # One link alone at one packet per link cycle, every register at reset and the downlink idle: link 2 sends 300
    # packets 3 to 6 bins old, all on stream 3, which the five-cycle loop over three prefetch entries carries at
    # 16 packets a frame with no full drop.
    segment = run.segment(POWER_UP, MAX_BODY)
    send = Sender(run, segment, rng)
    start, words = 32, 300
    for i in range(words):
        send.packet(start + 2 * i, 2, 3, 3)
    last = start + 2 * (words - 1)
    counted(segment, start, last, (0, 0, 0, 16))
    down = Downlink(segment)
    down.at_least(last + 64)
    down.read_counters(links=[2])
    segment.length = down.end()

    # Two links on each stream at one packet per link cycle, 32 packets a frame against 28 slots: every slot of
    # every frame is filled, and in 320 link cycles each queue gains about 40 packets, short of full. Links 0 and 1
    # share a partition on stream 0, and links 0 to 2 keep partition 0 in the test.
    segment = run.segment(POWER_UP, MAX_BODY)
    send = Sender(run, segment, rng)
    pairs = ((0, 1), (2, 12), (4, 9), (7, 13))
    start, words = 32, 320
    for i in range(words):
        for stream, links in enumerate(pairs):
            for link in links:
                send.packet(start + 2 * i, link, rng.randint(0, 96), stream)
    last = start + 2 * (words - 1)
    counted(segment, start, last, (28, 28, 28, 28))
    down = Downlink(segment)
    down.at_least(last + 64)
    for links in pairs:
        for link in links:
            down.read(counter_address(link, ACCEPTED))
            down.read(counter_address(link, FULL_DROPS))
    down.read(REG_CONFIG_ERRORS)
    segment.length = down.end()
    return run


def scan():
    run, rng = new_run("scan", 12)

    # traffic in functional mode first, so that the descrambler history is valid when every pin falls
    segment = run.segment(POWER_UP, MAX_BODY)
    send = Sender(run, segment, rng)
    send.random_traffic(16, 320, load=0.2, ages=(0, 200))
    segment.length = 448

    # Every pin falls, test_mode rises while the clocks stand still, and the pins rise again 29 scan edges later.
    # That count puts the first header two edges after the edge that stands in for the release.
    preamble = [(0, 0, 0)] * 35 + [(1, 1, 1)]
    segment = run.segment(preamble, MAX_BODY, preamble_test=[False] * 6 + [True] * 30)
    segment.test_until = 240
    send = Sender(run, segment, rng)

    # a word on every link in every link cycle from the release, the first two only filling the history
    for t in range(0, 40, 2):
        for link in range(LINKS):
            send.packet(t, link, rng.randrange(0, 200))
    send.random_traffic(40, 400, load=0.15, ages=(0, 200))

    # a read executed in test mode, the counters back in functional mode
    down = Downlink(segment)
    down.idle(5)
    down.read(REG_TIME_BIN)
    down.at_least(480)
    down.read_counters()
    segment.length = down.end()
    return run


def merge():
    run, rng = new_run("merge", 13)
    segment = run.segment(POWER_UP, MAX_BODY)
    send = Sender(run, segment, rng)

    # Each burst tests every stream in a partition of its own. Its packets are presented at t = 20 modulo 32 and
    # reach the prefetch buffers in the four core cycles of a frame without pops, so the link that sends two packets
    # holds both when its first one leaves. Its second packet is then weighed against the heads of the other three
    # links. In even bursts it is fresh and must wait for their 100-bin packets, and in odd bursts it is 150 bins old
    # and must leave ahead of them. The bursts run from bin 453 to past the wrap of the bin counter.
    segment.fresh_margin = -1
    for burst, start in enumerate(range(1812, 4600, 64)):
        for stream in range(STREAMS):
            tested = (stream + burst) % 4
            links = [4 * tested + (burst // 8 + stream + k) % 4 for k in range(4)]
            send.packet(start, links[0], 200, stream)
            if burst % 2 == 0:
                send.packet(start + 2, links[0], 0, stream)
                segment.fresh.append((start + 2, links[0], 0xF << 4 * tested))
                for link in links[1:]:
                    send.packet(start, link, 100, stream)
            else:
                send.packet(start + 2, links[0], 150, stream)
                for link in links[1:]:
                    send.packet(start + 2, link, 100, stream)
                    segment.fresh.append((start + 2, link, 1 << links[0]))
    down = Downlink(segment)
    down.at_least(4800)
    down.read_counters()
    segment.length = down.end()
    return run


RUNS = [
    workload, latency, window, config, uplink, full, reset_order, reset_long, reset_random, scan, merge, rate,
    reset_cycles,
]


def self_test_lines():
    """values that the testbench checks its own CRC functions against"""
    rng = random.Random(1)
    slots = [rng.randrange(1, 1 << 32) if rng.random() < 0.7 else None for _ in range(28)]
    words = frame_words(2, 0x123, 0x57014321, slots)
    data = [COMMAND_WRITE, 0x41, 0x12, 0x34]
    lines = ["%016x" % w for w in words]
    lines.append("%016x" % (words[15] & 0xFFFF))
    lines.append("%016x" % (data[0] << 24 | data[1] << 16 | data[2] << 8 | data[3]))
    lines.append("%016x" % crc8(data))
    return lines


def main():
    cases = sys.argv[1] if len(sys.argv) > 1 else CASES
    only = set(sys.argv[2:])
    os.makedirs(cases, exist_ok=True)
    with open(os.path.join(cases, "selftest.hex"), "w") as handle:
        handle.write("// generated by %s; do not edit\n" % GENERATOR)
        handle.write("\n".join(self_test_lines()) + "\n")
    for make in RUNS:
        run = make()
        if only and run.name not in only and "%s_%d" % (run.name, run.seed) not in only:
            continue
        for segment in run.segments:
            segment._timeline = None
        result = run.simulate()
        folder = os.path.join(cases, "%s_%d" % (run.name, run.seed))
        result.write(folder, GENERATOR)
        print("%-16s seed %2d: %5d lines, %4d uplink lines, %5d records, %3d replies, %d constraints" % (
            run.name, run.seed, len(result.control), len(result.uplink), len(result.records),
            len(result.replies), len(result.constraints)))


if __name__ == "__main__":
    main()
