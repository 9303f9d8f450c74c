import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import Engine  # noqa: E402


def pattern(seq, count, salt=0):
    return bytes(((seq + index) * 7 + salt * 101 + 3) & 0xFF for index in range(count))


def send_run(engine, ctx, seq, payload):
    """Send ``payload`` as one well-formed run starting at ``seq``."""
    for start in range(0, len(payload), 32):
        piece = payload[start : start + 32]
        last = start + 32 >= len(payload)
        engine.ingress(piece, ctx, (seq + start) % (1 << 32), len(piece), eor=last)


@pytest.fixture
def engine():
    return Engine()


@pytest.fixture
def held():
    return Engine(auto_drain=False)
