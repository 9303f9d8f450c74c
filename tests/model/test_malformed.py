import pytest

from conftest import pattern

MALFORMED = 0x1008


@pytest.mark.parametrize("count", [0, 33, 63])
def test_bad_count_is_dropped(engine, count):
    engine.open(0, 0)
    engine.ingress(pattern(0, 32), 0, 0, 32)
    engine.ingress(pattern(32, 32), 0, 32, count)
    engine.ingress(pattern(32, 32), 0, 32, 32, eor=True)

    assert engine.read(MALFORMED) == (0, 1)
    assert engine.delivered(0) == pattern(0, 64)


def test_short_beat_ends_run(engine):
    engine.open(0, 0)
    engine.ingress(pattern(0, 16), 0, 0, 16)

    assert engine.read(MALFORMED) == (0, 1)
    assert [(beat.seq, beat.count, beat.eor) for beat in engine.egress] == [(0, 16, True)]

    engine.ingress(pattern(16, 32), 0, 16, 32, eor=True)
    assert engine.read(MALFORMED) == (0, 1)
    assert engine.delivered(0) == pattern(0, 48)


def test_full_unaligned_beat_waits_for_its_run(engine):
    engine.open(0, 0x10)
    engine.ingress(pattern(0x10, 32), 0, 0x10, 32)

    assert engine.delivered(0) == pattern(0x10, 16)
    engine.ingress(pattern(0x30, 32), 0, 0x30, 32, eor=True)
    assert engine.delivered(0) == pattern(0x10, 64)


def test_sequence_gap_starts_new_run(held):
    held.open(0, 0)
    held.ingress(pattern(0x910, 32), 0, 0x910, 32)
    held.ingress(pattern(0xA00, 32), 0, 0xA00, 32, eor=True)

    assert held.read(MALFORMED) == (0, 1)
    spilled = [(beat.seq, beat.count, beat.eor) for beat in held.spill]
    assert spilled == [(0x910, 16, False), (0x920, 16, False), (0xA00, 32, True)]


def test_context_change_starts_new_run(held):
    held.open(0, 0)
    held.open(1, 0)
    held.ingress(pattern(0, 32), 0, 0, 32)
    held.ingress(pattern(32, 32), 1, 32, 32, eor=True)

    assert held.read(MALFORMED) == (0, 1)
    assert held.lane_register(0, 0xC0) == 1
    assert held.lane_register(1, 0xC0) == 1


def test_context_change_flushes_without_eor(held):
    held.open(0, 0)
    held.open(1, 0)
    held.ingress(pattern(0x90C, 32), 0, 0x90C, 32)
    held.ingress(pattern(0xA00, 32), 1, 0xA00, 32, eor=True)

    spilled = [(beat.ctx, beat.seq, beat.count, beat.eor) for beat in held.spill]
    assert spilled == [(0, 0x90C, 20, False), (0, 0x920, 12, False), (1, 0xA00, 32, True)]


def test_short_beat_keeps_eor_on_spill(held):
    held.open(0, 0)
    held.ingress(pattern(0x900, 32), 0, 0x900, 32)
    held.ingress(pattern(0x920, 12), 0, 0x920, 12)

    assert [(beat.seq, beat.count, beat.eor) for beat in held.spill] == [(0x900, 32, False), (0x920, 12, True)]


def test_gap_without_residue_leaves_no_eor(held):
    held.open(0, 0)
    held.ingress(pattern(0x900, 32), 0, 0x900, 32)
    held.ingress(pattern(0xA00, 32), 0, 0xA00, 32, eor=True)

    assert [(beat.seq, beat.eor) for beat in held.spill] == [(0x900, False), (0xA00, True)]


def test_short_beat_after_gap_counts_once(engine):
    engine.open(0, 0)
    engine.ingress(pattern(0, 32), 0, 0, 32)
    engine.ingress(pattern(100, 8), 0, 100, 8)

    assert engine.read(MALFORMED) == (0, 1)
