from collections import deque
from dataclasses import dataclass, field

LANES = 24
SLOTS = 8
PHASES = LANES // SLOTS
FIFO_DEPTH = 32


@dataclass
class LaneInput:
    """Words one lane passes on, as (sync, control, word), one a step from step start."""

    words: list
    start: int = 0
    down: int | None = None  # step from which the lane is no longer frame-locked

    def up(self, step):
        return step >= self.start and (self.down is None or step < self.down)

    def word_at(self, step):
        index = step - self.start
        if not self.up(step) or index >= len(self.words):
            return None
        return self.words[index]


@dataclass
class Aligner:
    """Word-level deskew and alignment. One decision a step, taken before that step's writes."""

    enabled: list
    depth: int = FIFO_DEPTH
    aligned: bool = False
    errors: int = 0
    align_count: int = 0
    fifos: list = field(default_factory=lambda: [deque() for _ in range(LANES)])
    events: list = field(default_factory=list)

    def lanes(self):
        return [lane for lane in range(LANES) if self.enabled[lane]]

    def hunt(self, step, cause):
        self.aligned = False
        self.events.append((step, "hunt", cause))
        for lane in self.lanes():
            self.fifos[lane].clear()

    def alignment_error(self, step, cause):
        self.errors = min(self.errors + 1, 0xFFFF)
        self.hunt(step, cause)

    def set_enabled(self, enabled, step):
        if list(enabled) != list(self.enabled):
            self.enabled = list(enabled)
            self.hunt(step, "enable")

    def decide(self, step, up):
        """Returns a row (a list of LANES entries, None for a disabled lane) or None."""
        lanes = self.lanes()
        if not lanes:
            return None

        # hunting
        if not self.aligned:
            for lane in lanes:
                fifo = self.fifos[lane]
                while fifo and not fifo[0][0]:
                    fifo.popleft()
            if all(up[lane] and self.fifos[lane] and self.fifos[lane][0][0] for lane in lanes):
                self.aligned = True
                self.align_count = min(self.align_count + 1, 0xFFFF)
                self.events.append((step, "aligned", None))
            return None

        # aligned
        if not all(up[lane] for lane in lanes):
            self.hunt(step, "lane down")
            return None
        if not all(self.fifos[lane] for lane in lanes):
            return None
        syncs = [self.fifos[lane][0][0] for lane in lanes]
        if any(syncs) and not all(syncs):
            self.alignment_error(step, "sync mismatch")
            return None
        heads = {lane: self.fifos[lane].popleft() for lane in lanes}
        if all(syncs):
            self.events.append((step, "drop", None))
            return None
        return [(heads[lane][1], heads[lane][2]) if lane in heads else None for lane in range(LANES)]

    def write(self, step, lane, word):
        if not self.enabled[lane]:
            return
        fifo = self.fifos[lane]
        if len(fifo) >= self.depth:
            if self.aligned:
                # the overflowing word is lost with the rest of the FIFO
                self.alignment_error(step, f"lane {lane} full")
                return

            # a sync word held while hunting is stale once its FIFO is full
            fifo.clear()
            self.events.append((step, "flush", lane))
        fifo.append(word)


def run(inputs, steps, enabled=None, depth=FIFO_DEPTH):
    """Runs the aligner over per-lane inputs (a dict lane -> LaneInput). Returns (rows, aligner)."""
    if enabled is None:
        enabled = [lane in inputs for lane in range(LANES)]
    aligner = Aligner(enabled=list(enabled), depth=depth)
    aligner.hunt(0, "reset")
    rows = []
    for step in range(steps):
        up = [lane in inputs and inputs[lane].up(step) for lane in range(LANES)]
        row = aligner.decide(step, up)
        if row is not None:
            rows.append(row)
        for lane, lane_input in inputs.items():
            word = lane_input.word_at(step)
            if word is not None:
                aligner.write(step, lane, word)
    return rows, aligner


def egress_cycles(rows):
    """Expands rows into egress cycles as (data[8], ctrl mask, lane mask), phase 0 first."""
    cycles = []
    for row in rows:
        for phase in range(PHASES):
            data = []
            control = 0
            mask = 0
            for slot in range(SLOTS):
                entry = row[SLOTS * phase + slot]
                if entry is None:
                    data.append(0)
                    continue
                data.append(entry[1])
                control |= int(entry[0]) << slot
                mask |= 1 << slot
            cycles.append((data, control, mask))
    return cycles
