from conftest import pattern, send_run

from model import ERROR_NO_REGISTER

STALE_BEATS = 0x0C


def test_closed_after_reset(engine):
    send_run(engine, 7, 0, pattern(0, 32))

    assert engine.egress == []
    assert engine.lane_register(7, STALE_BEATS) == 1
    assert engine.lane_register(7, 0x60) == 0


def test_open_sets_head_and_epoch(engine):
    assert engine.open(13, 0x1234) == 0

    assert engine.read(0x1080 + 4 * 13) == (0, 1)
    assert engine.lane_register(13, 0xA0) == 0x1234
    assert engine.lane_register(13, 0x60) == 0b10


def test_reopen_drops_held_bytes(held):
    held.open(3, 0)
    send_run(held, 3, 32, pattern(32, 32))
    held.open(3, 0x5000)
    send_run(held, 3, 0x5000, pattern(0x5000, 32))
    held.drain()

    assert held.delivered(3) == pattern(0x5000, 32)
    assert held.read(0x1080 + 12) == (0, 2)


def test_run_across_reopen_keeps_old_epoch(engine):
    engine.open(3, 0)
    engine.ingress(pattern(16, 32), 3, 16, 32)
    engine.open(3, 0x5000)
    engine.ingress(pattern(48, 32), 3, 48, 32, eor=True)

    assert engine.egress == []
    assert engine.lane_register(3, STALE_BEATS) == 2


def test_reopen_finishes_drained_run(held):
    held.open(3, 0)
    send_run(held, 3, 0, pattern(0, 96))
    held.drain(1)
    held.open(3, 0x5000)
    send_run(held, 3, 0x5000, pattern(0x5000, 32))
    held.drain()

    assert [(beat.seq, beat.eor) for beat in held.egress] == [(0, False), (32, False), (64, True), (0x5000, True)]


def test_reopen_at_same_head(held):
    held.open(3, 0)
    send_run(held, 3, 32, pattern(32, 32))
    held.open(3, 0)
    send_run(held, 3, 0, pattern(0, 32, salt=1))
    held.drain()

    assert held.delivered(3) == pattern(0, 32, salt=1)


def test_close(engine):
    engine.open(10, 0)
    send_run(engine, 10, 0, pattern(0, 32))
    engine.close(10)
    send_run(engine, 10, 32, pattern(32, 32))

    assert engine.delivered(10) == pattern(0, 32)
    assert engine.lane_register(10, STALE_BEATS) == 1
    assert engine.lane_register(10, 0x60) == 0
    assert engine.read(0x1080 + 40) == (0, 2)


def test_core_reset(engine):
    engine.open(0, 0)
    send_run(engine, 0, 0, pattern(0, 32))
    engine.reset()

    assert engine.read(0x0008) == (0, 0)
    assert engine.read(0x1080) == (0, 0)
    assert engine.lane_register(0, 0x60) == 0


def test_register_map(engine):
    assert engine.read(0x0000) == (0, 0x5452_4501)
    assert engine.read(0x0003) == (0, 0x5452_4501)
    assert engine.read(0x0004)[0] == ERROR_NO_REGISTER
    assert engine.write(0x0000, 1) == ERROR_NO_REGISTER
    assert engine.read(0x0100)[0] == ERROR_NO_REGISTER
    assert engine.read(0x0180)[0] == ERROR_NO_REGISTER
    assert engine.write(0x1004, 5) == ERROR_NO_REGISTER
    assert engine.read(0x2014)[0] == ERROR_NO_REGISTER
    assert engine.write(0x2014, 1) == 0
    assert engine.read(0x2010) == (0, 0)
    assert engine.read(0x2300 + 0x40)[0] == ERROR_NO_REGISTER
    assert engine.write(0x2300 + 0x5C, 0) == ERROR_NO_REGISTER
    assert engine.write(0x2300 + 0x80, 0) == ERROR_NO_REGISTER
    assert engine.read(0x2400)[0] == ERROR_NO_REGISTER


def test_fill_threshold(engine):
    assert engine.read(0x1000) == (0, 96)
    for written, stored in [(0, 1), (1, 1), (120, 120), (121, 120), (0x100, 120)]:
        engine.write(0x1000, written)
        assert engine.read(0x1000) == (0, stored)
    assert engine.read(0x1004) == (0, 0)


def test_ctrl_open_bit_is_read_only(engine):
    engine.write(0x2000 + 0x60, 0b10)

    assert engine.read(0x2000 + 0x60) == (0, 0)
