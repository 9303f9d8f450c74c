from conftest import pattern, send_run

BEHIND_BYTES = 0x00
MISMATCH_BEATS = 0x08


def set_policy(engine, ctx, overwrite):
    engine.write(0x2000 + 0x100 * (ctx % 4) + 0x60 + 4 * (ctx // 4), int(overwrite))


def test_keep_first(held):
    held.open(8, 0)
    send_run(held, 8, 32, pattern(32, 32))
    send_run(held, 8, 32, pattern(32, 32, salt=1))
    send_run(held, 8, 48, pattern(48, 32, salt=2))
    send_run(held, 8, 0, pattern(0, 32))
    held.drain()

    expected = pattern(0, 64) + pattern(64, 16, salt=2)
    assert held.delivered(8) == expected
    assert held.lane_register(8, MISMATCH_BEATS) == 2


def test_keep_first_equal_bytes(held):
    held.open(8, 0)
    send_run(held, 8, 32, pattern(32, 32))
    send_run(held, 8, 32, pattern(32, 32))

    assert held.lane_register(8, MISMATCH_BEATS) == 0


def test_overwrite(held):
    held.open(9, 0)
    set_policy(held, 9, True)
    send_run(held, 9, 32, pattern(32, 32))
    send_run(held, 9, 40, pattern(40, 8, salt=1))
    send_run(held, 9, 0, pattern(0, 32))
    held.drain()

    expected = pattern(0, 40) + pattern(40, 8, salt=1) + pattern(48, 16)
    assert held.delivered(9) == expected
    assert held.lane_register(9, MISMATCH_BEATS) == 0
    assert held.read(0x2000 + 0x100 + 0x60 + 8) == (0, 0b11)


def test_overwrite_after_delivery_is_behind(engine):
    engine.open(9, 0)
    set_policy(engine, 9, True)
    send_run(engine, 9, 0, pattern(0, 32))
    send_run(engine, 9, 0, pattern(0, 32, salt=1))

    assert engine.delivered(9) == pattern(0, 32)
    assert engine.lane_register(9, BEHIND_BYTES) == 32


def test_overwrite_between_beats_of_a_run(held):
    held.open(9, 0)
    set_policy(held, 9, True)
    send_run(held, 9, 0, pattern(0, 64))
    held.drain(1)
    send_run(held, 9, 32, pattern(32, 32, salt=1))
    held.drain()

    assert held.delivered(9) == pattern(0, 32) + pattern(32, 32, salt=1)
    assert [beat.eor for beat in held.egress] == [False, True]


def test_policy_kept_over_reopen(engine):
    engine.open(9, 0)
    set_policy(engine, 9, True)
    engine.open(9, 0x100)

    assert engine.lane_register(9, 0x60) == 0b11
