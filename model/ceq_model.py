#!/usr/bin/env python3

import argparse
import sys
from collections import deque
from dataclasses import dataclass, field

PORTS = 4
SLOTS = 1024
ENTRIES = 1024
BUCKETS = 256
WAYS = 3
COUNTER_MASK = 0xFFFF_FFFF
LIMIT_RESET = 1024


def bucket_of(queue, key):
    folded = (key ^ (key >> 8) ^ (key >> 16) ^ (key >> 24)) & 0xFF
    return folded ^ queue


def rows_of(length):
    if 1 <= length <= 32:
        return 1
    if 33 <= length <= 64:
        return 2
    return 0


def data_beats(length):
    if length <= 32:
        return 1
    return 2


def header(key, length, mask):
    return (key & 0xFFFF_FFFF) | ((length & 0xFF) << 32) | ((mask & ((1 << 128) - 1)) << 64)


def payload(tag, rows):
    # every 16-bit word of row r holds tag * 16 + r, so a row names its update
    return [int.from_bytes(((tag * 16 + r) & 0xFFFF).to_bytes(2, "little") * 16, "little") for r in range(rows)]


@dataclass(eq=False)
class Message:
    serial: int
    key: int
    slot: int
    rows: list
    tag: int = None


@dataclass(eq=False)
class Entry:
    queue: int
    key: int
    message: Message
    indexed: bool


@dataclass
class Sent:
    queue: int
    message: Message

    def beats(self):
        beats = []
        for row in self.message.rows:
            beats.append(row & ((1 << 128) - 1))
            beats.append(row >> 128)
        last = len(beats) - 1
        return [(data, number == last, self.queue) for number, data in enumerate(beats)]


@dataclass
class Port:
    queues: int
    limit: list = field(default_factory=list)
    drops: list = field(default_factory=list)
    waiting: list = field(default_factory=list)
    index: dict = field(default_factory=dict)
    pause: int = 0
    last_picked: int = -1
    enqueues: int = 0
    hits: int = 0
    full_buckets: int = 0
    dequeues: int = 0
    sent: list = field(default_factory=list)

    def __post_init__(self):
        self.limit = [LIMIT_RESET] * self.queues
        self.drops = [0] * self.queues
        self.waiting = [deque() for _ in range(self.queues)]

    def free_entries(self):
        # every queue keeps one empty tail entry
        return ENTRIES - self.queues - sum(len(queue) for queue in self.waiting)

    def ways(self, queue, key):
        return self.index.setdefault(bucket_of(queue, key), [None] * WAYS)


# not cycle-exact: an update and a dequeue decision take effect in the order in
# which they are called, whereas in the block an update that meets a decision on
# the same message has an outcome that depends on the cycle (Interface, section
# "Where requests meet"). Releases also take effect at once, so free_slots reads
# higher here than in the block while releases are in flight.
class Ceq:
    def __init__(self, queues=32):
        if not 1 <= queues <= 32:
            raise ValueError("queues must be 1 to 32")
        self.queues = queues
        self.reset()

    # reset

    def reset(self):
        self.ports = [Port(self.queues) for _ in range(PORTS)]
        self.free = deque(range(SLOTS))
        self.references = [0] * SLOTS
        self.buffer = [None] * SLOTS
        self.ingress_errors = 0
        self.updates = 0
        self.serial = 0
        self.pending = None
        self.skip = 0

    # ingress

    def in_ready(self):
        return len(self.free) > 0

    def push_beat(self, beat, tag=None):
        if not self.in_ready():
            return False
        if self.skip:
            self.skip -= 1
            return True
        if self.pending is not None:
            self.pending["rows"].append(beat)
            if len(self.pending["rows"]) == self.pending["beats"]:
                self.finish_update()
            return True

        # header
        key = beat & 0xFFFF_FFFF
        length = (beat >> 32) & 0xFF
        mask = (beat >> 64) & ((1 << 128) - 1)
        shares = [(mask >> (32 * port)) & ((1 << self.queues) - 1) for port in range(PORTS)]
        if rows_of(length) == 0:
            self.ingress_errors = (self.ingress_errors + 1) & COUNTER_MASK
            return True
        if not any(shares):
            self.ingress_errors = (self.ingress_errors + 1) & COUNTER_MASK
            self.skip = data_beats(length)
            return True
        slot = self.free.popleft()
        self.references[slot] = sum(bin(share).count("1") for share in shares)
        self.pending = {"key": key, "shares": shares, "slot": slot, "beats": rows_of(length),
                        "rows": [], "tag": tag}
        return True

    def send_update(self, key, length, mask, rows=None, tag=None):
        beats = [header(key, length, mask)]
        if rows_of(length):
            if rows is None:
                rows = payload(tag or 0, data_beats(length))
            beats += rows[: data_beats(length)]
        for beat in beats:
            if not self.push_beat(beat, tag):
                raise RuntimeError("in_ready is low: no free slot")

    def finish_update(self):
        update = self.pending
        self.pending = None
        slot = update["slot"]
        self.buffer[slot] = list(update["rows"])
        self.updates = (self.updates + 1) & COUNTER_MASK
        self.serial += 1
        message = Message(self.serial, update["key"], slot, self.buffer[slot], update["tag"])
        for port, share in enumerate(update["shares"]):
            for queue in range(self.queues):
                if share >> queue & 1:
                    self.enqueue(port, queue, message)

    def release(self, slot):
        self.references[slot] -= 1
        if self.references[slot] < 0:
            raise AssertionError(f"slot {slot} released more often than referenced")
        if self.references[slot] == 0:
            self.free.append(slot)

    # enqueue

    def enqueue(self, port_number, queue, message):
        port = self.ports[port_number]
        port.enqueues = (port.enqueues + 1) & COUNTER_MASK
        ways = port.ways(queue, message.key)

        for way in ways:
            if way is not None and way.queue == queue and way.key == message.key:
                old = way.message
                way.message = message
                port.hits = (port.hits + 1) & COUNTER_MASK
                self.release(old.slot)
                return "hit"

        free_way = next((number for number, way in enumerate(ways) if way is None), None)
        if free_way is None:
            port.full_buckets = (port.full_buckets + 1) & COUNTER_MASK

        if len(port.waiting[queue]) >= port.limit[queue] or port.free_entries() == 0:
            port.drops[queue] = (port.drops[queue] + 1) & COUNTER_MASK
            self.release(message.slot)
            return "drop"

        entry = Entry(queue, message.key, message, free_way is not None)
        port.waiting[queue].append(entry)
        if free_way is not None:
            ways[free_way] = entry
        return "append"

    # dequeue

    def set_pause(self, port, mask):
        self.ports[port].pause = mask & 0xFFFF_FFFF

    def eligible(self, port_number):
        port = self.ports[port_number]
        for step in range(1, self.queues + 1):
            queue = (port.last_picked + step) % self.queues
            if port.waiting[queue] and not port.pause >> queue & 1:
                return queue
        return None

    def decide(self, port_number):
        port = self.ports[port_number]
        queue = self.eligible(port_number)
        if queue is None:
            return None
        entry = port.waiting[queue].popleft()
        if entry.indexed:
            ways = port.ways(queue, entry.key)
            ways[next(number for number, way in enumerate(ways) if way is entry)] = None
        port.last_picked = queue
        port.dequeues = (port.dequeues + 1) & COUNTER_MASK
        sent = Sent(queue, entry.message)
        port.sent.append(sent)
        self.release(entry.message.slot)
        return sent

    def drain(self):
        sent = []
        progress = True
        while progress:
            progress = False
            for port in range(PORTS):
                message = self.decide(port)
                if message is not None:
                    sent.append((port, message))
                    progress = True
        return sent

    # registers

    def reg_read(self, address):
        address &= 0xFFF
        if 0x300 <= address <= 0x302:
            return [self.ingress_errors, len(self.free), self.updates][address - 0x300]
        port = self.ports[address >> 10]
        offset = address & 0x3FF
        group, queue = offset & 0x3E0, offset & 0x1F
        if group in (0x000, 0x020, 0x040):
            if queue >= self.queues:
                return 0
            if group == 0x000:
                return port.limit[queue]
            if group == 0x020:
                return port.drops[queue]
            return len(port.waiting[queue])
        counters = {0x060: port.enqueues, 0x061: port.hits, 0x062: port.full_buckets,
                    0x063: port.dequeues, 0x064: self.queues}
        return counters.get(offset, 0)

    def reg_write(self, address, data):
        address &= 0xFFF
        data &= 0xFFFF_FFFF
        if address == 0x300:
            self.ingress_errors = data
            return
        if address == 0x302:
            self.updates = data
            return
        if 0x300 <= address <= 0x302:
            return
        port = self.ports[address >> 10]
        offset = address & 0x3FF
        group, queue = offset & 0x3E0, offset & 0x1F
        if group in (0x000, 0x020) and queue < self.queues:
            if group == 0x000:
                port.limit[queue] = data & 0x7FF
            else:
                port.drops[queue] = data
            return
        names = {0x060: "enqueues", 0x061: "hits", 0x062: "full_buckets", 0x063: "dequeues"}
        if offset in names:
            setattr(port, names[offset], data)


# case files

def parse_mask(text):
    if text.startswith("0x"):
        return int(text, 16)
    mask = 0
    for item in text.split(","):
        port, queue = item.split(".")
        mask |= 1 << (32 * int(port) + int(queue))
    return mask


def run_case(path, verbose=False):
    model = None
    queues = 32
    failures = []
    with open(path) as case:
        lines = [line.split("#")[0].split() for line in case]
    for number, words in enumerate(lines, 1):
        if not words:
            continue
        command, arguments = words[0], words[1:]
        where = f"{path}:{number}"
        if command == "queues":
            queues = int(arguments[0])
            model = None
            continue
        if model is None:
            model = Ceq(queues)
        if command == "update":
            key, length, mask, tag = arguments
            model.send_update(int(key, 0), int(length, 0), parse_mask(mask), tag=int(tag, 0))
        elif command == "pause":
            model.set_pause(int(arguments[0]), int(arguments[1], 0))
        elif command == "decide":
            model.decide(int(arguments[0]))
        elif command == "drain":
            model.drain()
        elif command == "write":
            model.reg_write(int(arguments[0], 0), int(arguments[1], 0))
        elif command == "read":
            value = model.reg_read(int(arguments[0], 0))
            if value != int(arguments[1], 0):
                failures.append(f"{where}: register {arguments[0]} reads {value:#x}, expected {arguments[1]}")
        elif command == "expect":
            port, queue = int(arguments[0]), int(arguments[1])
            expected = [] if arguments[2:] == ["-"] else [int(tag, 0) for tag in arguments[2:]]
            sent = [item.message for item in model.ports[port].sent if item.queue == queue]
            tags = [message.tag for message in sent]
            if tags != expected:
                failures.append(f"{where}: port {port} queue {queue} sent {tags}, expected {expected}")
            for message in sent:
                if message.rows != payload(message.tag, len(message.rows)):
                    failures.append(f"{where}: payload of tag {message.tag} damaged")
        else:
            failures.append(f"{where}: unknown command {command}")
    if verbose and model is not None:
        for port in range(PORTS):
            for item in model.ports[port].sent:
                print(f"{path}: port {port} queue {item.queue} tag {item.message.tag}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Run case files through the CEQ reference model.")
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    failed = 0
    for path in arguments.cases:
        failures = run_case(path, arguments.verbose)
        for failure in failures:
            print(failure)
        failed += bool(failures)
    print(f"{len(arguments.cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
