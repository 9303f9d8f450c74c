from dataclasses import dataclass

SEQ_MODULUS = 1 << 32
BEAT_BYTES = 32
CONTEXTS = 32
EPOCH_MODULUS = 16
THRESHOLD_RESET = 96
THRESHOLD_MAX = 120


@dataclass(frozen=True)
class AlignedBeat:
    """One aligned beat as the aligner hands it to the steer logic."""

    ctx: int
    epoch: int
    beat: int  # sequence number >> 5
    mask: int  # bit i set when byte lane i is valid
    data: bytes  # 32 bytes in absolute lanes, invalid lanes zero
    eor: bool  # holds the last byte of its ingress run


class Aligner:
    """Run tracking, malformed-beat handling and epoch tagging.

    Complete aligned beats leave as soon as their last byte arrives. A run
    that ends on a sequence gap or a context change flushes its partial
    aligned beat without ``eor``, so no beat of such a run carries it. Only
    a run ended by ``ing_eor`` or a short beat sets ``eor`` on its last
    aligned beat.
    """

    def __init__(self):
        self.epochs = [0] * CONTEXTS
        self.malformed = 0
        self.fill_threshold = THRESHOLD_RESET
        self.in_run = False
        self.run_ctx = 0
        self.run_epoch = 0
        self.run_next = 0
        self.residue = None

    def write_threshold(self, value):
        """Clamp on the whole 32-bit value, so 0x100 stores 120, not 1."""
        self.fill_threshold = min(max(value, 1), THRESHOLD_MAX)

    def raise_epoch(self, ctx):
        self.epochs[ctx] = (self.epochs[ctx] + 1) % EPOCH_MODULUS

    def accept(self, data, ctx, seq, count, eor):
        """Take one ingress beat and return the aligned beats it completes."""
        if count < 1 or count > BEAT_BYTES:
            self.malformed += 1
            return []

        aligned = []
        malformed = False

        # run boundary checks
        if self.in_run and (ctx != self.run_ctx or seq != self.run_next):
            malformed = True
            aligned += self._end_run(False)
        if count < BEAT_BYTES and not eor:
            malformed = True
            eor = True
        if malformed:
            self.malformed += 1

        # the epoch is taken once for the whole run
        if not self.in_run:
            self.in_run = True
            self.run_ctx = ctx
            self.run_epoch = self.epochs[ctx]

        # rotate into absolute lanes
        for index in range(count):
            position = (seq + index) % SEQ_MODULUS
            beat = position >> 5
            if self.residue is not None and self.residue[0] != beat:
                aligned.append(self._flush(False))
            if self.residue is None:
                self.residue = [beat, 0, bytearray(BEAT_BYTES)]
            self.residue[1] |= 1 << (position & 31)
            self.residue[2][position & 31] = data[index]
            if self.residue[1] == (1 << BEAT_BYTES) - 1 and not (eor and index == count - 1):
                aligned.append(self._flush(False))

        self.run_next = (seq + count) % SEQ_MODULUS
        if eor:
            aligned += self._end_run(True)
        return aligned

    def _flush(self, eor):
        beat, mask, data = self.residue
        self.residue = None
        return AlignedBeat(self.run_ctx, self.run_epoch, beat, mask, bytes(data), eor)

    def _end_run(self, eor):
        self.in_run = False
        if self.residue is None:
            return []
        return [self._flush(eor)]
