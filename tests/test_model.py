import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import aligner  # noqa: E402
import framing  # noqa: E402
import make_cases  # noqa: E402
from framing import MASK32, MASK58, MASK64  # noqa: E402


# HELPERS

def lane_stream(lane=0, length=128, frames=6, bit_offset=0, seed=None):
    """Serdes words of a lane, with the first block starting bit_offset bits into the line."""
    transmitter = framing.Transmitter(lane=lane, length=length, seed=seed)
    blocks = []
    plains = []
    for _ in range(frames):
        frame_blocks, plain, _ = transmitter.next_meta_frame()
        blocks += frame_blocks
        plains.append(plain)
    bits = [1, 0, 0] * bit_offset
    bits = bits[:bit_offset] + framing.blocks_to_bits(blocks)
    return bits, blocks, plains


def expected_passed(lane, length, frames):
    """Words the lane must pass on for meta-frames 0 to frames-1, derived from the pattern."""
    words = []
    for frame in range(frames):
        words.append((True, True, framing.SYNC_WORD))
        for position in range(3, length - 1):
            control, word = framing.payload_word(lane, frame, position)
            if control and word >> 58 == framing.TYPE_SKIP:
                continue
            words.append((False, control, word))
    return words


def receive(bits, length=128, bit_order=0):
    receiver = framing.Receiver(length=length, bit_order=bit_order)
    receiver.feed(framing.bits_to_words(bits, bit_order))
    return receiver


def table_crc(words):
    table = []
    for byte in range(256):
        register = byte << 24
        for _ in range(8):
            register = ((register << 1) ^ (0x1EDC6F41 if register & 0x80000000 else 0)) & MASK32
        table.append(register)
    register = MASK32
    for word in words:
        for byte in word.to_bytes(8, "big"):
            register = ((register << 8) & MASK32) ^ table[(register >> 24) ^ byte]
    return register ^ MASK32


def reverse_bits(value, width):
    return int(f"{value:0{width}b}"[::-1], 2)


# CRC32

def test_crc_matches_table_form():
    generator = random.Random(1)
    for count in (1, 2, 7, 128):
        words = [generator.getrandbits(64) for _ in range(count)]
        register = MASK32
        for word in words:
            register = framing.crc32_update(register, word)
        assert register ^ MASK32 == table_crc(words)


def test_crc_engine_gives_crc32c_check_value():
    # The reflected form of this polynomial is CRC-32C, whose check value for
    # "123456789" is 0xE3069283. Feeding each byte bit-reversed and reversing the
    # result turns the model's non-reflected engine into that form.
    register = MASK32
    for byte in b"123456789":
        register = framing.crc32_update(register, reverse_bits(byte, 8), bits=8)
    assert reverse_bits(register ^ MASK32, 32) == 0xE3069283


def test_crc_fields_count_as_zeros():
    _, _, plains = lane_stream(frames=1)
    plain = plains[0]
    changed = list(plain)
    changed[1] ^= 0x155555555555555
    changed[-1] ^= 0xFFFFFFFF
    assert framing.meta_frame_crc(plain) == framing.meta_frame_crc(changed)
    assert plain[-1] & MASK32 == framing.meta_frame_crc(plain)
    changed[5] ^= 1
    assert framing.meta_frame_crc(plain) != framing.meta_frame_crc(changed)


# SCRAMBLER

def test_scrambler_recurrence():
    scrambler = framing.Scrambler(framing.lane_seed(3))
    bits = [scrambler.next_bit() for _ in range(2000)]
    for m in range(58, len(bits)):
        assert bits[m] == bits[m - 39] ^ bits[m - 58]


def test_scrambler_state_holds_last_bits():
    scrambler = framing.Scrambler(0x2F0F0F0F0F0F0F1)
    bits = [scrambler.next_bit() for _ in range(100)]
    for k in range(58):
        assert (scrambler.state >> k) & 1 == bits[-1 - k]


def test_scrambler_first_bit_meets_bit_63():
    seed = framing.lane_seed(0)
    first = framing.Scrambler(seed).next_bit()
    assert framing.Scrambler(seed).keystream() >> 63 == first


def test_state_word_carries_state_of_position_2():
    transmitter = framing.Transmitter(lane=2, length=128)
    for _ in range(3):
        state = transmitter.scrambler.state
        blocks, plain, _ = transmitter.next_meta_frame()
        assert plain[1] == (framing.TYPE_SCRAMBLER_STATE << 58) | state
        word = blocks[2] & MASK64
        if blocks[2] >> 66:
            word ^= MASK64
        assert framing.Scrambler(state).apply(word) == framing.SKIP_WORD


# BLOCKS AND GEARBOX

def test_inversion_follows_disparity():
    _, blocks, plains = lane_stream(frames=2)
    inverted = [block >> 66 for block in blocks]
    assert 0 < sum(inverted) < len(blocks)
    running = 0
    for block in blocks:
        assert abs(running) <= 2 * framing.BLOCK_BITS
        running += framing.disparity(block, framing.BLOCK_BITS)


def test_bit_orders_are_mirror_images():
    bits, _, _ = lane_stream(frames=1)
    order0 = framing.bits_to_words(bits, 0)
    order1 = framing.bits_to_words(bits, 1)
    assert order1 == [reverse_bits(word, 32) for word in order0]
    assert framing.words_to_bits(order1, 1) == bits[:32 * len(order1)]
    assert order0[0] >> 31 == 0 and order1[0] & 1 == 0


@pytest.mark.parametrize("offset", [0, 1, 33, 66])
@pytest.mark.parametrize("order", [0, 1])
def test_lane_locks_and_passes_payload(offset, order):
    bits, _, _ = lane_stream(frames=7, bit_offset=offset)
    receiver = receive(bits, bit_order=order)
    assert receiver.block_lock.locked and receiver.frame_locked
    assert receiver.counters == framing.Counters()
    expected = expected_passed(0, 128, 7)
    assert receiver.words == expected[-len(receiver.words):]
    assert receiver.words[0][0]
    assert len(receiver.words) >= 2 * 123


def test_block_lock_needs_64_good_headers():
    lock = framing.BlockLock()
    counters = framing.Counters()
    good = 1 << 64
    bad = 3 << 64
    for _ in range(63):
        lock.step(good, counters)
    assert not lock.locked
    assert lock.step(bad, counters) == (True, False, False)
    for _ in range(63):
        lock.step(good, counters)
    assert not lock.locked
    lock.step(good, counters)
    assert lock.locked
    assert counters["BLOCK_ERRORS"] == 0


@pytest.mark.parametrize("bad_count, lost", [(15, False), (16, True)])
def test_block_lock_window(bad_count, lost):
    lock = framing.BlockLock()
    counters = framing.Counters()
    for _ in range(64):
        lock.step(1 << 64, counters)

    # the bad headers straddle no window boundary
    results = []
    for index in range(64):
        block = (0 if index < bad_count else 2) << 64
        results.append(lock.step(block, counters))
    assert lock.locked is not lost
    assert counters["BLOCK_ERRORS"] == bad_count
    assert counters["LOCK_LOSSES"] == int(lost)
    if lost:
        assert results[bad_count - 1] == (True, False, True)


def test_block_lock_window_restarts():
    lock = framing.BlockLock()
    counters = framing.Counters()
    for _ in range(64):
        lock.step(1 << 64, counters)
    for window in range(2):
        for index in range(64):
            lock.step((0 if index >= 49 else 1) << 64, counters)
    assert lock.locked
    assert counters["BLOCK_ERRORS"] == 30


# META-FRAME LOCK

def frame_blocks(frames, length=128, lane=0, corrupt=None):
    transmitter = framing.Transmitter(lane=lane, length=length)
    blocks = []
    for frame in range(frames):
        frame_list, _, _ = transmitter.next_meta_frame()
        if corrupt:
            frame_list = [corrupt(frame, position, block) for position, block in enumerate(frame_list)]
        blocks += frame_list
    return blocks


def check_blocks(blocks, length=128):
    checker = framing.FrameChecker(length)
    counters = framing.Counters()
    relock = []
    status = []
    passed = []
    states = []
    for block in blocks:
        word = checker.step(block, counters, relock, status)
        if word is not None:
            passed.append(word)
        states.append(checker.state)
    return checker, counters, relock, status, passed, states


def test_frame_lock_on_fourth_sync():
    blocks = frame_blocks(5)
    _, counters, _, status, passed, states = check_blocks(blocks)
    assert states[3 * 128 - 1] == "verify"
    assert states[3 * 128] == "locked"
    assert passed[0] == (True, True, framing.SYNC_WORD)
    assert len(passed) == 2 * 123
    assert status == [3, 0]
    assert counters == framing.Counters()


def test_bad_sync_while_verifying_returns_to_hunt():
    def corrupt(frame, position, block):
        return block ^ 1 if frame == 2 and position == 0 else block

    _, _, _, _, _, states = check_blocks(frame_blocks(6, corrupt=corrupt))
    assert states[2 * 128] == "hunt"
    assert states[6 * 128 - 1] == "verify"


@pytest.mark.parametrize("bad_frames, lost", [(3, False), (4, True)])
def test_frame_lock_lost_after_four_bad_syncs(bad_frames, lost):
    def corrupt(frame, position, block):
        return block ^ (1 << 7) if 5 <= frame < 5 + bad_frames and position == 0 else block

    checker, counters, relock, _, passed, _ = check_blocks(frame_blocks(10, corrupt=corrupt))
    assert counters["SYNC_ERRORS"] == bad_frames
    assert counters["LOCK_LOSSES"] == int(lost)
    assert len(relock) == int(lost)
    assert (checker.state == "locked") is not lost

    # a bad sync word while locked still goes on, flagged as sync
    assert (True, True, framing.SYNC_WORD ^ (1 << 7)) in passed


@pytest.mark.parametrize("bad_frames, errors, lost", [(1, 2, False), (2, 3, True)])
def test_frame_lock_lost_after_three_state_mismatches(bad_frames, errors, lost):
    def corrupt(frame, position, block):
        return block ^ (1 << 20) if 5 <= frame < 5 + bad_frames and position == 1 else block

    # A corrupted state field is loaded all the same, so the next meta-frame's
    # state word mismatches too.
    checker, counters, _, _, _, _ = check_blocks(frame_blocks(10, corrupt=corrupt))
    assert counters["SCRAM_ERRORS"] == errors
    assert counters["LOCK_LOSSES"] == int(lost)
    assert (checker.state == "locked") is not lost


def test_crc_error_counts_without_losing_lock():
    def corrupt(frame, position, block):
        return block ^ (1 << 40) if frame == 5 and position == 60 else block

    checker, counters, _, _, passed, _ = check_blocks(frame_blocks(7, corrupt=corrupt))
    assert counters["CRC_ERRORS"] == 1
    assert counters["LOCK_LOSSES"] == 0
    assert checker.state == "locked"


def test_invalid_header_goes_on_as_data():
    def corrupt(frame, position, block):
        return block & ~(3 << 64) if frame == 4 and position == 10 else block

    _, _, _, _, passed, _ = check_blocks(frame_blocks(5, corrupt=corrupt))
    expected = expected_passed(0, 128, 5)[3 * 123:]
    assert [word for _, _, word in passed] == [word for _, _, word in expected]
    assert passed[123 + 7][1] is False


def test_block_lock_loss_ends_frame_lock():
    bits, _, _ = lane_stream(frames=8)
    receiver = receive(bits[:6 * 128 * 67])
    assert receiver.frame_locked

    # invalid headers across a whole window
    receiver.feed(framing.bits_to_words([0] * (80 * 67)))
    assert not receiver.block_lock.locked
    assert receiver.checker.state == "hunt"
    assert receiver.counters["LOCK_LOSSES"] == 1
    assert len(receiver.relock) == 1


# DESKEW AND ALIGNMENT

def aligned_inputs(skews, length=128, frames=6, lanes=range(24)):
    return {lane: aligner.LaneInput(expected_passed(lane, length, frames), start=skews[lane])
            for lane in lanes}


def check_rows(rows, lanes):
    """Every row holds the same meta-frame position of every enabled lane."""
    for row in rows:
        words = [row[lane][1] for lane in lanes]
        assert len({word & 0xFFFFFFFFFFFF for word in words}) == 1


@pytest.mark.parametrize("skew", [0, 5, 28])
def test_aligner_rows_under_skew(skew):
    generator = random.Random(skew)
    skews = [generator.randrange(skew + 1) for _ in range(24)]
    skews[generator.randrange(24)] = 0
    skews[generator.randrange(24)] = skew
    rows, state = aligner.run(aligned_inputs(skews), steps=6 * 123 + skew + 10)
    assert state.errors == 0 and state.align_count == 1
    check_rows(rows, range(24))
    assert len(rows) == 6 * 122


def test_aligner_flushes_stale_sync_when_skew_too_large():
    skews = [0] * 24
    skews[7] = 40
    rows, state = aligner.run(aligned_inputs(skews), steps=6 * 123 + 50)
    assert rows == []
    assert state.align_count == 0
    assert any(event[1] == "flush" for event in state.events)


def test_aligner_error_on_sync_mismatch():
    inputs = aligned_inputs([0] * 24)
    words = inputs[9].words
    del words[200]
    rows, state = aligner.run(inputs, steps=6 * 123)
    assert state.errors == 1
    assert state.align_count == 2
    check_rows(rows[-100:], range(24))


def test_aligner_enable_change_hunts():
    inputs = aligned_inputs([0] * 24)
    state = aligner.Aligner(enabled=[True] * 24)
    state.hunt(0, "reset")
    rows = []
    for step in range(6 * 123):
        if step == 300:
            state.set_enabled([lane != 5 for lane in range(24)], step)
        up = [inputs[lane].up(step) for lane in range(24)]
        row = state.decide(step, up)
        if row is not None:
            rows.append(row)
        for lane in range(24):
            word = inputs[lane].word_at(step)
            if word is not None:
                state.write(step, lane, word)
    assert state.align_count == 2
    assert all(row[5] is None for row in rows[-100:])
    check_rows(rows, [lane for lane in range(24) if lane != 5])


def test_aligner_lane_down_hunts():
    inputs = aligned_inputs([0] * 24)
    inputs[12].down = 400
    _, state = aligner.run(inputs, steps=6 * 123)
    assert ("hunt" in [event[1] for event in state.events if event[0] == 400])
    assert not state.aligned


def test_egress_phases_and_mask():
    lanes = [lane for lane in range(24) if lane not in (3, 17)]
    rows, _ = aligner.run(aligned_inputs([0] * 24, lanes=lanes), steps=3 * 123)
    cycles = aligner.egress_cycles(rows)
    assert len(cycles) == 3 * len(rows)
    data, control, mask = cycles[0]
    assert mask == 0xFF & ~(1 << 3)
    assert data[3] == 0
    assert data[0] >> 48 & 0xFF == 0
    assert cycles[2][2] == 0xFF & ~(1 << 1)
    assert [cycles[phase][0][7] >> 48 & 0xFF for phase in range(3)] == [7, 15, 23]


def test_egress_control_flag():
    rows, _ = aligner.run(aligned_inputs([0] * 24), steps=3 * 123)
    controls = [control for _, control, _ in aligner.egress_cycles(rows)]
    assert set(controls) == {0, 0xFF}


# COMMITTED VECTORS

def test_committed_vectors_are_fresh():
    for name, text in make_cases.render().items():
        path = ROOT / "tests" / "cases" / name
        assert path.exists(), name
        assert path.read_text() == text, name


def test_vectors_decode_to_the_plain_words():
    cases = ROOT / "tests" / "cases"

    def read(name):
        lines = (cases / name).read_text().splitlines()
        assert lines[0].startswith("// generated by model/make_cases.py")
        return [int(line, 16) for line in lines[1:]]

    words = read("lane0_mf128_order0.hex")
    blocks = read("lane0_mf128_blocks.hex")
    plain = read("lane0_mf128_plain.hex")
    crcs = read("lane0_mf128_crc.hex")
    assert len(words) == 536 and len(blocks) == 256 and len(plain) == 256
    assert framing.bits_to_words(framing.blocks_to_bits(blocks)) == words

    scrambler = None
    for index, block in enumerate(blocks):
        position = index % 128
        word = block & MASK64 ^ (MASK64 if block >> 66 else 0)
        if position == 1:
            scrambler = framing.Scrambler(word & MASK58)
        elif position > 1:
            word = scrambler.apply(word)
        assert (block >> 64) & 3 == plain[index] >> 64
        assert word == plain[index] & MASK64
    for frame in range(2):
        frame_words = [value & MASK64 for value in plain[128 * frame:128 * (frame + 1)]]
        assert framing.meta_frame_crc(frame_words) == crcs[frame] == frame_words[-1] & MASK32
