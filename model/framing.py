MASK32 = (1 << 32) - 1
MASK58 = (1 << 58) - 1
MASK64 = (1 << 64) - 1

HEADER_DATA = 0b01
HEADER_CONTROL = 0b10

SYNC_WORD = 0x78F678F678F678F6
SKIP_WORD = 0x1E00000000000000
TYPE_SCRAMBLER_STATE = 0b001010
TYPE_SKIP = 0b000111
TYPE_DIAGNOSTIC = 0b011001

CRC32_POLY = 0x1EDC6F41

BLOCK_BITS = 67
LOCK_GOOD_HEADERS = 64
LOCK_WINDOW = 64
LOCK_WINDOW_BAD = 16
FRAME_LOCK_SYNCS = 4
FRAME_LOSS_SYNCS = 4
FRAME_LOSS_SCRAMBLER = 3


# SCRAMBLER

class Scrambler:
    """State bit k holds keystream bit b(n-1-k); the next bit is S[38] xor S[57]."""

    def __init__(self, state):
        self.state = state & MASK58

    def next_bit(self):
        bit = ((self.state >> 38) ^ (self.state >> 57)) & 1
        self.state = ((self.state << 1) | bit) & MASK58
        return bit

    def keystream(self):
        value = 0
        for _ in range(64):
            value = (value << 1) | self.next_bit()
        return value

    def apply(self, word):
        return word ^ self.keystream()


# CRC32

def crc32_update(register, word, bits=64):
    for index in range(bits - 1, -1, -1):
        feedback = ((register >> 31) ^ (word >> index)) & 1
        register = (register << 1) & MASK32
        if feedback:
            register ^= CRC32_POLY
    return register


def crc_field_word(position, length, word):
    """The word as the CRC sees it: state and CRC fields count as zeros."""
    if position == 1:
        return word & ~MASK58 & MASK64
    if position == length - 1:
        return word & ~MASK32 & MASK64
    return word


def meta_frame_crc(words):
    """CRC32 of one meta-frame given its plain words from position 0 to L-1."""
    register = MASK32
    for position, word in enumerate(words):
        register = crc32_update(register, crc_field_word(position, len(words), word))
    return register ^ MASK32


# PAYLOAD PATTERN

def lane_seed(lane):
    seed = (0x3A5F0C96E1B2D47 + lane * 0x0F1E2D3C4B5A69) & MASK58
    return seed or 1


def payload_word(lane, frame, position):
    """Content at positions 3 to L-2 as (control, word), as tests/cases/README.rst defines."""
    if position % 64 == 32:
        return True, SKIP_WORD
    if position % 64 == 48:
        return True, 0x8000000000000000 | (lane << 48) | ((frame & 0xFFFF) << 16) | position
    return False, 0xDA00000000000000 | (lane << 48) | ((frame & 0xFFFFFF) << 24) | position


def diagnostic_status(lane, frame):
    return frame % 4


# TRANSMITTER

def disparity(value, bits):
    ones = bin(value).count("1")
    return 2 * ones - bits


class Transmitter:
    """One lane's framing layer, giving 67-bit blocks (bit 66 first on the line)."""

    def __init__(self, lane=0, length=128, seed=None, payload=payload_word):
        self.lane = lane
        self.length = length
        self.scrambler = Scrambler(lane_seed(lane) if seed is None else seed)
        self.payload = payload
        self.running_disparity = 0
        self.frame = 0

    def encode(self, control, word):
        header = HEADER_CONTROL if control else HEADER_DATA
        block = (header << 64) | word
        block_disparity = disparity(block, BLOCK_BITS)
        same_sign = (block_disparity > 0 and self.running_disparity > 0) or (
            block_disparity < 0 and self.running_disparity < 0)
        if same_sign:
            block = (1 << 66) | (header << 64) | (word ^ MASK64)
        self.running_disparity += disparity(block, BLOCK_BITS)
        return block

    def meta_frame_words(self):
        """Plain words of the next meta-frame as (control, word, scrambled), CRC filled in."""
        length = self.length
        words = [(True, SYNC_WORD, False), (True, 0, False), (True, SKIP_WORD, True)]
        for position in range(3, length - 1):
            control, word = self.payload(self.lane, self.frame, position)
            words.append((control, word, True))
        status = diagnostic_status(self.lane, self.frame)
        words.append((True, (TYPE_DIAGNOSTIC << 58) | (status << 32), True))
        return words

    def next_meta_frame(self):
        """Returns (blocks, plain words, crc) of the next meta-frame."""
        words = self.meta_frame_words()

        # state word carries the state that scrambles position 2
        words[1] = (True, (TYPE_SCRAMBLER_STATE << 58) | self.scrambler.state, False)

        plain = [word for _, word, _ in words]
        crc = meta_frame_crc(plain)
        plain[-1] |= crc
        words[-1] = (True, plain[-1], True)

        blocks = []
        for control, word, scrambled in words:
            if scrambled:
                word = self.scrambler.apply(word)
            blocks.append(self.encode(control, word))
        self.frame += 1
        return blocks, plain, crc


# GEARBOX BIT STREAM

def blocks_to_bits(blocks):
    bits = []
    for block in blocks:
        bits.extend((block >> index) & 1 for index in range(BLOCK_BITS - 1, -1, -1))
    return bits


def bits_to_words(bits, bit_order=0):
    """Cuts the line into 32-bit serdes words. BIT_ORDER 0 puts the first bit in bit 31."""
    words = []
    for start in range(0, len(bits) - 31, 32):
        chunk = bits[start:start + 32]
        if bit_order:
            chunk = chunk[::-1]
        value = 0
        for bit in chunk:
            value = (value << 1) | bit
        words.append(value)
    return words


def words_to_bits(words, bit_order=0):
    bits = []
    for word in words:
        chunk = [(word >> index) & 1 for index in range(31, -1, -1)]
        bits.extend(chunk[::-1] if bit_order else chunk)
    return bits


# RECEIVER

class Counters(dict):
    NAMES = ("BLOCK_ERRORS", "SYNC_ERRORS", "SCRAM_ERRORS", "CRC_ERRORS", "LOCK_LOSSES")

    def __init__(self):
        super().__init__((name, 0) for name in self.NAMES)

    def count(self, name):
        self[name] = min(self[name] + 1, 0xFFFF)


class BlockLock:
    def __init__(self):
        self.locked = False
        self.good = 0
        self.window = 0
        self.bad = 0

    def header_valid(self, block):
        return ((block >> 64) & 3) in (HEADER_DATA, HEADER_CONTROL)

    def step(self, block, counters):
        """Returns (slip, deliver, lost) for one block."""
        valid = self.header_valid(block)
        if not self.locked:
            if not valid:
                self.good = 0
                return True, False, False
            self.good += 1
            if self.good == LOCK_GOOD_HEADERS:
                self.locked = True
                self.window = 0
                self.bad = 0
            return False, False, False

        self.window += 1
        if not valid:
            self.bad += 1
            counters.count("BLOCK_ERRORS")
        if self.bad == LOCK_WINDOW_BAD:
            self.locked = False
            self.good = 0
            counters.count("LOCK_LOSSES")
            return True, False, True
        if self.window == LOCK_WINDOW:
            self.window = 0
            self.bad = 0
        return False, True, False


class FrameChecker:
    HUNT, VERIFY, LOCKED = "hunt", "verify", "locked"

    def __init__(self, length):
        self.length = length
        self.reset()

    def reset(self):
        self.state = self.HUNT
        self.position = 0
        self.good_syncs = 0
        self.bad_syncs = 0
        self.bad_states = 0
        self.descrambler = Scrambler(0)
        self.crc = MASK32

    def lose_lock(self, counters, relock):
        counters.count("LOCK_LOSSES")
        relock.append(True)
        self.reset()

    def step(self, block, counters, relock, status):
        """Takes one block; returns the word passed on as (sync, control, word) or None."""
        header = (block >> 64) & 3
        word = block & MASK64
        if (block >> 66) & 1:
            word ^= MASK64
        control = header == HEADER_CONTROL
        is_sync = control and word == SYNC_WORD

        if self.state == self.HUNT:
            if not is_sync:
                return None
            self.state = self.VERIFY
            self.position = 0
            self.good_syncs = 0

        position = self.position
        self.position = (position + 1) % self.length
        passed = None

        # sync word
        if position == 0:
            self.crc = crc32_update(MASK32, word)
            if self.state == self.VERIFY:
                if not is_sync:
                    self.reset()
                    return None
                self.good_syncs += 1
                if self.good_syncs == FRAME_LOCK_SYNCS:
                    self.state = self.LOCKED
                    self.bad_syncs = 0
                    self.bad_states = 0
            else:
                if is_sync:
                    self.bad_syncs = 0
                else:
                    counters.count("SYNC_ERRORS")
                    self.bad_syncs += 1
                    if self.bad_syncs == FRAME_LOSS_SYNCS:
                        self.lose_lock(counters, relock)
                        return None
            if self.state == self.LOCKED:
                passed = (True, True, word)
            return passed

        # scrambler state word
        if position == 1:
            self.crc = crc32_update(self.crc, crc_field_word(1, self.length, word))
            field = word & MASK58
            if self.state == self.LOCKED:
                matches = control and (word >> 58) == TYPE_SCRAMBLER_STATE and field == self.descrambler.state
                if matches:
                    self.bad_states = 0
                else:
                    counters.count("SCRAM_ERRORS")
                    self.bad_states += 1
                    if self.bad_states == FRAME_LOSS_SCRAMBLER:
                        self.lose_lock(counters, relock)
                        return None
            self.descrambler.state = field
            return None

        plain = self.descrambler.apply(word)
        self.crc = crc32_update(self.crc, crc_field_word(position, self.length, plain))

        # diagnostic word
        if position == self.length - 1:
            if self.state == self.LOCKED:
                if (self.crc ^ MASK32) != plain & MASK32:
                    counters.count("CRC_ERRORS")
                status.append((plain >> 32) & 3)
            return None

        # payload and skip words
        if self.state != self.LOCKED:
            return None
        if control and (plain >> 58) == TYPE_SKIP:
            return None
        return (False, control, plain)


class Receiver:
    """One lane's receive side, fed with serdes words. Records what the lane passes on."""

    def __init__(self, length=128, bit_order=0):
        self.length = length
        self.bit_order = bit_order
        self.block_lock = BlockLock()
        self.checker = FrameChecker(length)
        self.counters = Counters()
        self.relock = []
        self.status = []
        self.words = []
        self.bits = []
        self.offset = 0
        self.trace = []

    @property
    def frame_locked(self):
        return self.checker.state == FrameChecker.LOCKED

    def feed(self, serdes_words):
        self.bits.extend(words_to_bits(serdes_words, self.bit_order))
        while len(self.bits) - self.offset >= BLOCK_BITS:
            block = 0
            for bit in self.bits[self.offset:self.offset + BLOCK_BITS]:
                block = (block << 1) | bit
            self.offset += BLOCK_BITS
            self.step(block)

        # keep the tail only
        self.bits = self.bits[self.offset:]
        self.offset = 0

    def step(self, block):
        slip, deliver, lost = self.block_lock.step(block, self.counters)
        if slip:
            self.offset += 1

        # block lock loss ends frame lock without a second LOCK_LOSSES event
        if lost:
            self.relock.append(True)
            self.checker.reset()
        if deliver:
            passed = self.checker.step(block, self.counters, self.relock, self.status)
            if passed is not None:
                self.words.append(passed)
        self.trace.append((self.block_lock.locked, self.checker.state))
