from .aligner import Aligner
from .lane import LANES, Lane

COUNTER_MASK = (1 << 32) - 1
ENGINE_ID = 0x5452_4501

ERROR_NONE = 0
ERROR_NO_REGISTER = 3


class Engine:
    """Transaction-level model of the whole engine.

    Calls are handled one at a time and each runs to completion, so the
    model behaves like an engine that is idle between two calls. With
    ``auto_drain`` set, every call ends by draining all that can be
    drained. Without it the caller decides when drained runs start by
    calling ``drain``, which is how the timing freedom of the real engine
    is reached.

    The specification leaves these orders free, and the model picks one:

    - where a drained run starts relative to arriving beats, so the split
      of a context's bytes into drained runs and egress beats
    - whether an overwrite reaches a byte before or after it is delivered
      (after delivery the new byte is behind the head and dropped)
    - the interleaving of lanes on egress and on spill (the model rotates
      over the lanes beat by beat on egress and keeps arrival order on
      spill)

    An ``OPEN`` or ``CLOSE`` of a context whose drained run is in progress
    first sends the rest of that run, so every run keeps its length and
    its ``egr_eor`` beat.
    """

    def __init__(self, auto_drain=True):
        self.auto_drain = auto_drain
        self.reset()

    def reset(self):
        """Core reset: every context closed, counters and queues cleared."""
        self.aligner = Aligner()
        self.lanes = [Lane(index) for index in range(LANES)]
        self.egress = []
        self.spill = []
        self.egress_beats = 0
        self.spill_beats = 0
        self.last_lane = LANES - 1

    # INGRESS

    def ingress(self, data, ctx, seq, count, eor=False):
        """Offer one ingress beat, packed from byte lane 0."""
        data = bytes(data) + bytes(32 - len(data))
        for aligned in self.aligner.accept(data, ctx, seq, count, eor):
            lane = self.lanes[aligned.ctx % LANES]
            spilled = lane.take(aligned.ctx // LANES, aligned.epoch, aligned.beat, aligned.mask, aligned.data, aligned.eor)
            if spilled is not None:
                self.spill.append(spilled)
                self.spill_beats += 1
        if self.auto_drain:
            self.drain()

    # EGRESS

    def drain(self, limit=None):
        """Move up to ``limit`` beats to egress, rotating over the lanes."""
        moved = 0
        while limit is None or moved < limit:
            ready = [lane for lane in self.lanes if lane.has_beat()]
            if not ready:
                break
            for step in range(1, LANES + 1):
                lane = self.lanes[(self.last_lane + step) % LANES]
                if lane.has_beat():
                    break
            self._send(lane.drain_beat())
            self.last_lane = lane.index
            moved += 1
        return moved

    def _send(self, beat):
        self.egress.append(beat)
        self.egress_beats += 1

    # CONTEXT CONTROL

    def open(self, ctx, head):
        return self.write(0x0100 + 4 * ctx, head)

    def close(self, ctx):
        return self.write(0x0180 + 4 * ctx)

    def _reopen(self, ctx, head):
        lane = self.lanes[ctx % LANES]
        local = ctx // LANES
        for beat in lane.finish_run(local):
            self._send(beat)
        self.aligner.raise_epoch(ctx)
        if head is None:
            lane.close(local)
        else:
            lane.open(local, head)

    # REGISTERS

    def write(self, address, value=0):
        """Register write. Returns the error code of the response (0 for none)."""
        address &= 0xFFFC
        value &= COUNTER_MASK
        error = self._write(address, value)
        if self.auto_drain:
            self.drain()
        return error

    def _write(self, address, value):
        if 0x0100 <= address < 0x0180:
            self._reopen((address - 0x0100) // 4, value)
            return ERROR_NONE
        if 0x0180 <= address < 0x0200:
            self._reopen((address - 0x0180) // 4, None)
            return ERROR_NONE
        if address == 0x1000:
            self.aligner.write_threshold(value)
            return ERROR_NONE

        if 0x2000 <= address < 0x2400:
            lane = self.lanes[(address - 0x2000) >> 8]
            offset = address & 0xFF
            if offset == 0x14:
                return ERROR_NONE
            if 0x60 <= offset < 0x80:
                lane.contexts[(offset - 0x60) // 4].overwrite = bool(value & 1)
                return ERROR_NONE
        return ERROR_NO_REGISTER

    def read(self, address):
        """Register read. Returns (error code, value)."""
        address &= 0xFFFC
        value = self._read(address)
        if value is None:
            return ERROR_NO_REGISTER, 0
        return ERROR_NONE, value & COUNTER_MASK

    def _read(self, address):
        fixed = {
            0x0000: ENGINE_ID,
            0x0008: self.egress_beats,
            0x000C: self.spill_beats,
            0x1000: self.aligner.fill_threshold,
            0x1004: 0,  # nothing is held between two calls
            0x1008: self.aligner.malformed,
        }
        if address in fixed:
            return fixed[address]
        if 0x1080 <= address < 0x1100:
            return self.aligner.epochs[(address - 0x1080) // 4]

        if 0x2000 <= address < 0x2400:
            lane = self.lanes[(address - 0x2000) >> 8]
            offset = address & 0xFF
            counters = {
                0x00: lane.behind_bytes,
                0x04: lane.spill_beats,
                0x08: lane.mismatch_beats,
                0x0C: lane.stale_beats,
                0x10: 0,
            }
            if offset in counters:
                return counters[offset]
            if 0x60 <= offset < 0x80:
                context = lane.contexts[(offset - 0x60) // 4]
                return int(context.overwrite) | int(context.open) << 1
            if 0xA0 <= offset < 0xC0:
                return lane.contexts[(offset - 0xA0) // 4].head
            if 0xC0 <= offset < 0xE0:
                context = lane.contexts[(offset - 0xC0) // 4]
                return context.complete_beats() if context.open else 0
        return None

    # CONVENIENCE

    def lane_register(self, ctx, offset):
        """Read a lane register of context ``ctx`` by its offset in the lane table."""
        lane = ctx % LANES
        if offset >= 0x60:
            offset += 4 * (ctx // LANES)
        return self.read(0x2000 + 0x100 * lane + offset)[1]

    def delivered(self, ctx):
        """Egress bytes of ``ctx`` in the order they left."""
        return b"".join(beat.data for beat in self.egress if beat.ctx == ctx)
