from conftest import pattern, send_run

BEHIND_BYTES = 0x00
SPILL_BEATS = 0x04


def test_in_order_beats(engine):
    engine.open(5, 0x1000)
    payload = pattern(0x1000, 128)
    send_run(engine, 5, 0x1000, payload)

    assert engine.delivered(5) == payload
    assert [beat.seq for beat in engine.egress] == [0x1000, 0x1020, 0x1040, 0x1060]
    assert all(beat.count == 32 and beat.eor for beat in engine.egress)
    assert engine.read(0x0008) == (0, 4)
    assert engine.lane_register(5, 0xA0) == 0x1080


def test_head_inside_beat(engine):
    engine.open(2, 0x1010)
    send_run(engine, 2, 0x1000, pattern(0x1000, 64))

    assert [(beat.seq, beat.count) for beat in engine.egress] == [(0x1010, 16), (0x1020, 32)]
    assert engine.delivered(2) == pattern(0x1010, 48)
    assert engine.lane_register(2, BEHIND_BYTES) == 16


def test_last_beat_of_window_is_stored(held):
    held.open(0, 0x1010)
    send_run(held, 0, 0x17E0, pattern(0x17E0, 32))

    assert held.spill == []
    assert held.lane_register(0, 0xC0) == 1


def test_beat_at_window_end_spills_whole(held):
    held.open(0, 0x1010)
    send_run(held, 0, 0x1800, pattern(0x1800, 32))

    assert len(held.spill) == 1
    beat = held.spill[0]
    assert (beat.ctx, beat.seq, beat.count, beat.eor) == (0, 0x1800, 32, True)
    assert beat.data == pattern(0x1800, 32)
    assert held.lane_register(0, SPILL_BEATS) == 1
    assert held.read(0x000C) == (0, 1)


def test_ingress_beat_split_at_window_end(held):
    held.open(4, 0x1000)
    send_run(held, 4, 0x17F0, pattern(0x17F0, 32))

    assert [(beat.seq, beat.count, beat.eor) for beat in held.spill] == [(0x1800, 16, True)]
    assert held.lane_register(4, SPILL_BEATS) == 1


def test_beats_behind_head(engine):
    engine.open(1, 0x2000)
    send_run(engine, 1, 0x1FE0, pattern(0x1FE0, 32))

    assert engine.egress == []
    assert engine.lane_register(1, BEHIND_BYTES) == 32


def test_half_space_split(held):
    head = 0x4000
    held.open(3, head)
    far_ahead = (head + ((1 << 26) - 1) * 32) % (1 << 32)
    far_behind = (head + (1 << 26) * 32) % (1 << 32)
    send_run(held, 3, far_ahead, pattern(far_ahead, 32))
    send_run(held, 3, far_behind, pattern(far_behind, 32))

    assert [beat.seq for beat in held.spill] == [far_ahead]
    assert held.lane_register(3, BEHIND_BYTES) == 32


def test_sequence_wrap(held):
    held.open(6, 0xFFFF_FF00)
    payload = pattern(0xFFFF_FF00, 0x800)
    send_run(held, 6, 0xFFFF_FF00, payload)
    send_run(held, 6, 0x0000_0700, pattern(0x700, 32))

    assert [beat.seq for beat in held.spill] == [0x700]
    assert held.lane_register(6, 0xC0) == 64

    held.drain()
    assert held.delivered(6) == payload
    assert len(held.egress) == 64
    assert [beat.eor for beat in held.egress] == [False] * 63 + [True]
    assert held.egress[8].seq == 0x0000_0000
    assert held.lane_register(6, 0xA0) == 0x0000_0700


def test_run_length_fixed_at_start(held):
    held.open(0, 0)
    send_run(held, 0, 0, pattern(0, 64))
    held.drain(1)
    send_run(held, 0, 64, pattern(64, 32))
    held.drain()

    assert [(beat.seq, beat.eor) for beat in held.egress] == [(0, False), (32, True), (64, True)]


def test_run_stops_at_first_missing_byte(held):
    held.open(0, 0)
    send_run(held, 0, 0, pattern(0, 40))
    send_run(held, 0, 64, pattern(64, 32))
    held.drain()

    assert [(beat.seq, beat.count, beat.eor) for beat in held.egress] == [(0, 32, False), (32, 8, True)]
    assert held.lane_register(0, 0xC0) == 1


def test_lanes_interleave(held):
    held.open(0, 0)
    held.open(1, 0)
    send_run(held, 0, 0, pattern(0, 64))
    send_run(held, 1, 0, pattern(0, 64, salt=1))
    held.drain()

    assert [beat.ctx for beat in held.egress] == [0, 1, 0, 1]


def test_contexts_of_one_lane_take_turns(held):
    held.open(0, 0)
    held.open(4, 0)
    send_run(held, 0, 0, pattern(0, 64))
    send_run(held, 4, 0, pattern(0, 64))
    held.drain()

    assert [beat.ctx for beat in held.egress] == [0, 0, 4, 4]
