#!/usr/bin/env python3
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ceq_model import ENTRIES, SLOTS, Ceq, bucket_of, header, payload, run_case  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
EVERY_QUEUE = (1 << 32) - 1


def tags(model, port, queue=None):
    return [item.message.tag for item in model.ports[port].sent if queue is None or item.queue == queue]


def keys_in_one_bucket(queue, count):
    keys = []
    key = 0
    while len(keys) < count:
        key += 1
        if bucket_of(queue, key) == bucket_of(queue, 1):
            keys.append(key)
    return keys


def test_bucket_hash():
    assert bucket_of(0, 0x12345678) == 0x12 ^ 0x34 ^ 0x56 ^ 0x78
    assert bucket_of(31, 0) == 31


def test_hit_replaces_in_place():
    model = Ceq()
    model.set_pause(0, EVERY_QUEUE)
    model.send_update(0xA, 8, 1 << 0, tag=1)
    model.send_update(0xB, 8, 1 << 0, tag=2)
    model.send_update(0xA, 40, 1 << 0, tag=3)
    assert model.reg_read(0x061) == 1
    assert model.reg_read(0x040) == 2
    model.set_pause(0, 0)
    model.drain()
    assert tags(model, 0) == [3, 2]
    assert model.ports[0].sent[0].message.rows == payload(3, 2)
    assert model.reg_read(0x301) == SLOTS


def test_decision_before_update_appends():
    model = Ceq()
    model.send_update(0xA, 8, 1 << 0, tag=1)
    model.decide(0)
    model.send_update(0xA, 8, 1 << 0, tag=2)
    assert model.reg_read(0x061) == 0
    model.drain()
    assert tags(model, 0) == [1, 2]


def test_full_bucket_is_not_conflated():
    model = Ceq()
    model.set_pause(0, EVERY_QUEUE)
    keys = keys_in_one_bucket(0, 4)
    for number, key in enumerate(keys):
        model.send_update(key, 8, 1, tag=number)
    assert model.reg_read(0x062) == 1
    model.send_update(keys[3], 8, 1, tag=4)
    model.send_update(keys[0], 8, 1, tag=5)
    assert model.reg_read(0x062) == 2
    assert model.reg_read(0x061) == 1
    model.set_pause(0, 0)
    model.drain()
    assert tags(model, 0) == [5, 1, 2, 3, 4]


def test_entry_limit_drops_misses_and_keeps_hits():
    model = Ceq()
    model.set_pause(1, EVERY_QUEUE)
    model.reg_write(0x400 + 0x003, 2)
    for number in range(3):
        model.send_update(0x100 + number, 8, 1 << (32 + 3), tag=number)
    model.send_update(0x100, 8, 1 << (32 + 3), tag=7)
    assert model.reg_read(0x400 + 0x023) == 1
    assert model.reg_read(0x400 + 0x043) == 2
    model.set_pause(1, 0)
    model.drain()
    assert tags(model, 1) == [7, 1]
    assert model.reg_read(0x301) == SLOTS


def test_pool_exhaustion_drops():
    model = Ceq(queues=32)
    model.set_pause(0, EVERY_QUEUE)
    model.reg_write(0x000, 0x7FF)
    room = ENTRIES - 32
    for number in range(room):
        model.send_update(number, 8, 1, tag=number)
    assert model.reg_read(0x040) == room
    model.send_update(room, 8, 1, tag=room)
    assert model.reg_read(0x020) == 1
    assert model.reg_read(0x301) == SLOTS - room


def test_malformed_updates():
    model = Ceq(queues=24)
    model.push_beat(header(1, 8, 0))
    model.push_beat(0xDEAD)
    model.push_beat(header(2, 40, 1 << 24))
    model.push_beat(0xBEEF)
    model.push_beat(0xBEEF)
    model.push_beat(header(3, 0, 1))
    model.push_beat(header(4, 65, 1))
    assert model.reg_read(0x300) == 4
    assert model.reg_read(0x302) == 0
    assert model.reg_read(0x301) == SLOTS
    for number in range(SLOTS + 8):
        model.send_update(number, 8, 1, tag=number)
        model.drain()
    assert model.reg_read(0x302) == SLOTS + 8
    assert model.reg_read(0x301) == SLOTS


def test_mask_cut_counts_only_existing_queues():
    model = Ceq(queues=24)
    model.set_pause(0, EVERY_QUEUE)
    model.send_update(5, 8, 0x0100_0020, tag=1)
    assert model.reg_read(0x060) == 1
    assert model.references[model.ports[0].waiting[5][0].message.slot] == 1


def test_in_ready_falls_without_slots():
    model = Ceq()
    model.set_pause(0, EVERY_QUEUE)
    model.set_pause(1, EVERY_QUEUE)
    for number in range(SLOTS - 1):
        model.send_update(number, 8, 1 << (32 * (number % 2)), tag=number)
    assert model.push_beat(header(0x999, 8, 1))
    assert not model.in_ready()
    assert not model.push_beat(payload(0, 1)[0])
    model.set_pause(0, 0)
    model.decide(0)
    assert model.push_beat(payload(0, 1)[0])
    assert model.reg_read(0x302) == SLOTS
    assert model.reg_read(0x301) == 1


def test_round_robin_and_pause():
    model = Ceq()
    model.set_pause(0, EVERY_QUEUE)
    for queue in (0, 1, 2):
        for round_number in range(2):
            model.send_update(0x10 * queue + round_number, 8, 1 << queue, tag=10 * queue + round_number)
    model.set_pause(0, 1 << 1)
    model.drain()
    assert tags(model, 0) == [0, 20, 1, 21]
    model.set_pause(0, 0)
    model.drain()
    assert tags(model, 0) == [0, 20, 1, 21, 10, 11]
    assert model.reg_read(0x063) == 6


def test_one_update_to_many_ports():
    model = Ceq()
    mask = (1 << 0) | (1 << 33) | (1 << 66) | (1 << 127)
    model.send_update(0x77, 40, mask, tag=9)
    assert model.references[0] == 4
    model.drain()
    for port in range(4):
        assert tags(model, port) == [9]
    assert model.ports[3].sent[0].queue == 31
    beats = model.ports[3].sent[0].beats()
    assert len(beats) == 4
    assert [last for _, last, _ in beats] == [False, False, False, True]
    assert model.reg_read(0x301) == SLOTS


def test_registers():
    model = Ceq(queues=24)
    assert model.reg_read(0x000) == 1024
    assert model.reg_read(0x064) == 24
    assert model.reg_read(0xC64) == 24
    model.reg_write(0x000, 0xFFFF_F805)
    assert model.reg_read(0x000) == 0x005
    model.reg_write(0x018, 7)
    assert model.reg_read(0x018) == 0
    model.reg_write(0x061, 0xFFFF_FFFF)
    model.send_update(1, 8, 1, tag=1)
    model.send_update(1, 8, 1, tag=2)
    assert model.reg_read(0x061) == 0
    assert model.reg_read(0x100) == 0
    assert model.reg_read(0x303) == 0
    assert model.reg_read(0x700) == 0
    model.reg_write(0x301, 5)
    assert model.reg_read(0x301) == SLOTS - 1


def test_reset_clears_everything():
    model = Ceq()
    model.set_pause(0, EVERY_QUEUE)
    model.send_update(1, 8, 1, tag=1)
    model.reg_write(0x000, 3)
    model.reset()
    assert model.reg_read(0x040) == 0
    assert model.reg_read(0x000) == 1024
    assert model.reg_read(0x301) == SLOTS
    assert model.reg_read(0x302) == 0


def test_case_files():
    paths = sorted(glob.glob(os.path.join(CASES, "*.case")))
    assert paths
    for path in paths:
        assert run_case(path) == [], path


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"{test.__name__}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
