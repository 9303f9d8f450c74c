from dataclasses import dataclass, field

SEQ_MODULUS = 1 << 32
SEQ_HALF = 1 << 31
BEAT_MODULUS = 1 << 27
BEAT_HALF = 1 << 26
BEAT_BYTES = 32
WINDOW_BEATS = 64
LOCAL_CONTEXTS = 8
LANES = 4
EPOCH_MODULUS = 16


@dataclass(frozen=True)
class OutputBeat:
    """An egress or spill beat. ``data`` holds only the ``count`` valid bytes."""

    ctx: int
    seq: int
    count: int
    eor: bool
    data: bytes


@dataclass
class Context:
    open: bool = False
    epoch: int = 0
    head: int = 0
    overwrite: bool = False
    stored: dict = field(default_factory=dict)  # sequence number to byte

    def window_end(self):
        return ((self.head >> 5) * BEAT_BYTES + WINDOW_BEATS * BEAT_BYTES) % SEQ_MODULUS

    def complete_beats(self):
        """Rows of the window whose bytes are all stored or behind the head."""
        head_beat = self.head >> 5
        complete = 0
        for offset in range(WINDOW_BEATS):
            base = ((head_beat + offset) % BEAT_MODULUS) * BEAT_BYTES
            present = 0
            for index in range(BEAT_BYTES):
                position = base + index
                if (position - self.head) % SEQ_MODULUS >= SEQ_HALF or position in self.stored:
                    present += 1
            if present == BEAT_BYTES:
                complete += 1
        return complete


class Lane:
    """One lane: window test, overlap policy, storage and the drain.

    Every beat is classified and stored in one step against the head of
    that moment. In the hardware the head can move between the first and
    the second window test, so a beat seen beyond the window end at its
    first test is spilled even if the head has moved since. The model
    cannot show that case, because it runs no drain inside a beat.
    """

    def __init__(self, index):
        self.index = index
        self.contexts = [Context() for _ in range(LOCAL_CONTEXTS)]
        self.behind_bytes = 0
        self.spill_beats = 0
        self.mismatch_beats = 0
        self.stale_beats = 0
        self.run_ctx = None
        self.run_left = 0
        self.last_served = LOCAL_CONTEXTS - 1

    def global_ctx(self, local):
        return local * LANES + self.index

    # CONTEXT STATE

    def open(self, local, head):
        context = self.contexts[local]
        context.open = True
        context.epoch = (context.epoch + 1) % EPOCH_MODULUS
        context.head = head % SEQ_MODULUS
        context.stored = {}

    def close(self, local):
        context = self.contexts[local]
        context.open = False
        context.epoch = (context.epoch + 1) % EPOCH_MODULUS
        context.stored = {}

    # BEAT INPUT

    def take(self, local, epoch, beat, mask, data, eor):
        """Classify one aligned beat. Returns a spill beat or None."""
        context = self.contexts[local]
        if not context.open or epoch != context.epoch:
            self.stale_beats += 1
            return None

        lanes = [index for index in range(BEAT_BYTES) if mask >> index & 1]
        delta = (beat - (context.head >> 5)) % BEAT_MODULUS

        if delta >= BEAT_HALF:
            self.behind_bytes += len(lanes)
            return None

        if delta >= WINDOW_BEATS:
            self.spill_beats += 1
            first = lanes[0]
            return OutputBeat(
                self.global_ctx(local),
                (beat * BEAT_BYTES + first) % SEQ_MODULUS,
                len(lanes),
                eor,
                bytes(data[first : first + len(lanes)]),
            )

        mismatch = False
        for index in lanes:
            position = (beat * BEAT_BYTES + index) % SEQ_MODULUS
            if (position - context.head) % SEQ_MODULUS >= SEQ_HALF:
                self.behind_bytes += 1
                continue
            if position in context.stored and not context.overwrite:
                if context.stored[position] != data[index]:
                    mismatch = True
                continue
            context.stored[position] = data[index]
        if mismatch:
            self.mismatch_beats += 1
        return None

    # DRAIN

    def run_active(self, local=None):
        if local is None:
            return self.run_ctx is not None
        return self.run_ctx == local

    def has_beat(self):
        if self.run_ctx is not None:
            return True
        return any(context.open and context.head in context.stored for context in self.contexts)

    def _start_run(self):
        for step in range(1, LOCAL_CONTEXTS + 1):
            local = (self.last_served + step) % LOCAL_CONTEXTS
            context = self.contexts[local]
            if not context.open or context.head not in context.stored:
                continue
            limit = (context.window_end() - context.head) % SEQ_MODULUS
            length = 0
            while length < limit and (context.head + length) % SEQ_MODULUS in context.stored:
                length += 1
            self.run_ctx = local
            self.run_left = length
            self.last_served = local
            return True
        return False

    def drain_beat(self):
        """Send the next beat of the drained run, starting a run if none is active.

        The run length is fixed here, when the run starts. Bytes that
        arrive later are left for the next run even when they extend the
        contiguous range. The data is read when each beat is sent, so an
        overwrite that lands between two beats of a run is seen.
        """
        if self.run_ctx is None and not self._start_run():
            return None

        local = self.run_ctx
        context = self.contexts[local]
        count = min(BEAT_BYTES - (context.head & 31), self.run_left)
        positions = [(context.head + index) % SEQ_MODULUS for index in range(count)]
        data = bytes(context.stored.pop(position) for position in positions)
        beat = OutputBeat(self.global_ctx(local), context.head, count, self.run_left == count, data)

        context.head = (context.head + count) % SEQ_MODULUS
        self.run_left -= count
        if self.run_left == 0:
            self.run_ctx = None
        return beat

    def finish_run(self, local):
        """Send what is left of the drained run of ``local``."""
        beats = []
        while self.run_ctx == local:
            beats.append(self.drain_beat())
        return beats
