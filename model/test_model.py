#!/usr/bin/env python3
# =============================================================================
# test_model.py
# Directed checks of the model and its reference
# =============================================================================

import os
import random
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import osc_math
import osc_model
import osc_scenarios
from osc_math import join_word
from osc_model import ClockInputs, ModelError, OscModel

FULL_RATE = osc_scenarios.FULL_RATE
FULL_RATE_PHASES = osc_scenarios.FULL_RATE_PHASES
NAMED_OFFSETS = [(0, 64, 128, 192), (0, 128, 0, 128), (0, 64, 0, 64), (0, 2, 0, 0), (0, 2, 4, 6), (0, 0, 0, 0)]


def scenario_folder(name):
    return os.path.join(os.environ.get("OSC_TEST_DIR", "/tmp"), name)


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def test_rounding_half_up():
    half = join_word(16384, 0)
    assert osc_math.multiply(half, join_word(1, 0)) == (1, 0)
    assert osc_math.multiply(half, join_word(-1, 0)) == (0, 0)
    assert osc_math.multiply(half, join_word(3, -3)) == (2, -1)
    assert osc_math.multiply(join_word(0, 16384), join_word(1, 1)) == (0, 1)


def test_saturation():
    minus_one = join_word(-32768, 0)
    assert osc_math.multiply(minus_one, join_word(-32768, -32768)) == (32767, 32767)
    assert osc_math.multiply(join_word(-32768, -32768), join_word(32767, -32768)) == (-32768, 1)
    assert osc_math.accumulate((32767, -32768), (1, -1)) == (32767, -32768)


def test_sums_in_arrival_order():
    half = join_word(16384, 0)
    positive = join_word(32766, 0)
    negative = join_word(-32766, 0)
    words = osc_math.combine([positive, positive, positive, negative], lambda *index: half, [0, 0, 0, 0])
    assert words[0] == join_word(16384, 0)
    reordered = osc_math.combine([negative, positive, positive, positive], lambda *index: half, [0, 0, 0, 0])
    assert reordered[0] == join_word(32766, 0)


def test_lanes_address_by_position():
    """A beat pairing bins k and k + 128 under bin tag k is still taken as
    bins 2p and 2p + 1 of its position."""
    bins = [[join_word(source + 1, index) for index in range(256)] for source in range(4)]
    split = [data for _, _, data in osc_math.split_return_beats(bins)]
    paired = [data for _, _, data in osc_math.return_beats(bins)]
    assert split != paired
    unit = join_word(32767, 0)
    words = osc_math.combine(split, lambda *index: unit, [0, 0, 0, 0])
    for output_bin in (12, 13, 200, 255):
        pair = output_bin // 2
        lane = output_bin % 2
        total = None
        for source in range(4):
            sample = (split[4 * pair + source] >> (32 * lane)) & 0xFFFFFFFF
            product = osc_math.multiply(unit, sample)
            total = product if total is None else osc_math.accumulate(total, product)
        assert words[2 * output_bin] == join_word(*total), output_bin
    tags = osc_math.split_return_beats(bins)
    assert all(tag == beat % 4 for beat, (tag, _, _) in enumerate(tags))
    assert [beat for beat, (tag, low, _) in enumerate(tags) if tag == 0 and low == 0] == [0]


# -----------------------------------------------------------------------------
# Framer start, readiness and overrun
# -----------------------------------------------------------------------------

def run_framer(short_input, limit):
    model = OscModel(5)
    inputs = ClockInputs()
    inputs.tx_ready = 1
    inputs.inv_ready = 1
    start = None
    first_valid = None
    for cycle in range(1200):
        inputs.rst_n = 0 if cycle < 4 else 1
        active = cycle >= 8 and cycle % 2 == 0
        inputs.up_valid = 0
        for source in range(4):
            count = limit if source == short_input else 250
            if active and model.written[source] + len(model.input_queues[source]) < count:
                inputs.up_valid |= 1 << source
        inputs.up_data = [(source << 24) | cycle for source in range(4)]
        if start is None and not model.core_in_reset() and min(model.written) >= 128:
            start = cycle
        outputs = model.clock_outputs()
        if outputs.tx_valid and first_valid is None:
            first_valid = (cycle, outputs.tx_first)
        model.clock_cycle(inputs)
    return start, first_valid, model


def test_framer_start_rule():
    start, first_valid, model = run_framer(None, 0)
    assert first_valid == (start + 3, 1), (start, first_valid)
    start, first_valid, model = run_framer(2, 128)
    assert model.written[2] == 128 and first_valid == (start + 3, 1)
    start, first_valid, model = run_framer(1, 127)
    assert model.written[1] == 127 and start is None and first_valid is None


def run_full_rate(start_on_last_beat, blocks):
    """Every uplink at three samples in eight cycles, each with its own
    phase, every link ready. Stops at the first overrun."""
    model = OscModel(3)
    model.start_on_last_beat = start_on_last_beat
    inputs = ClockInputs()
    inputs.tx_ready = 1
    inputs.inv_ready = 1
    inputs.up_data = [0, 0, 0, 0]
    cycle = 0
    first = 20
    while model.counts["blocks_started"] < blocks and not model.counts["overruns"]:
        inputs.rst_n = 0 if cycle < 4 else 1
        valid = 0
        for source, phase in enumerate(FULL_RATE_PHASES):
            offset = cycle - first - phase
            if offset >= 0 and FULL_RATE[offset % len(FULL_RATE)]:
                valid |= 1 << source
        inputs.up_valid = valid
        inputs.up_data = [(source << 24) | (cycle & 0xFFFFFF) for source in range(4)]
        model.clock_cycle(inputs)
        cycle += 1
        if cycle > 600 * (blocks + 4):
            raise AssertionError("framer stopped starting blocks at cycle %d" % cycle)
    return model


def test_framer_sustains_full_rate():
    blocks = 1001
    model = run_full_rate(True, blocks)
    counts = model.counts
    assert counts["overruns"] == 0 and counts["lost_samples"] == 0, counts
    assert counts["blocks_started"] == blocks, counts
    assert counts["beat_wait_cycles"] == 0, counts
    starts = [cycle for cycle, _, _ in model.block_backlog]
    periods = {later - earlier for earlier, later in zip(starts[1:], starts[2:])}
    assert periods == {512}, periods
    backlog = {value for _, block, value in model.block_backlog if block >= 2}
    assert len(backlog) == 1 and max(backlog) < 256 - 64, backlog


def test_framer_old_start_rule_overruns():
    """Starting only in an idle cycle gives 513 cycles a block, and the
    backlog grows until an overrun."""
    model = run_full_rate(False, 1001)
    counts = model.counts
    assert counts["overruns"] == 1, counts
    block = model.block
    assert 250 <= counts["blocks_started"] <= 400, counts["blocks_started"]
    starts = [cycle for cycle, _, _ in model.block_backlog]
    periods = {later - earlier for earlier, later in zip(starts[1:], starts[2:])}
    assert periods == {513}, periods
    backlog = [value for _, _, value in model.block_backlog]
    assert backlog[-1] > backlog[2] + 100, (backlog[2], backlog[-1], block)


def test_hold_allowance_at_full_rate():
    """At exactly 31.25 Msps each cycle in which the lanes hold costs the
    framer one cycle for good; one hold a block overruns after about 335."""
    model = OscModel(3)
    held = []

    def one_hold_a_block():
        if model.reading and model.beat == 100 and model.block not in held:
            held.append(model.block)
            return False
        return True

    model.throttle_ok = one_hold_a_block
    inputs = ClockInputs()
    inputs.tx_ready = 1
    inputs.inv_ready = 1
    cycle = 0
    while not model.counts["overruns"] and cycle < 400000:
        inputs.rst_n = 0 if cycle < 4 else 1
        valid = 0
        for source, phase in enumerate(FULL_RATE_PHASES):
            offset = cycle - 20 - phase
            if offset >= 0 and FULL_RATE[offset % len(FULL_RATE)]:
                valid |= 1 << source
        inputs.up_valid = valid
        model.clock_cycle(inputs)
        cycle += 1
    assert model.counts["overruns"] == 1, model.counts
    assert 300 <= len(held) <= 370, len(held)


# -----------------------------------------------------------------------------
# Oldest unread sample: the overwrite case and the hold allowance
# -----------------------------------------------------------------------------

def run_held_uplinks(patterns, starts, holds, cycles):
    """Uplinks with their own 8-cycle patterns from cycle F + start, where F
    is the first cycle out of the power-up reset, and fwd_tx_ready low in
    the (start, length) windows counted from F. Sample values name their
    input and index. Returns F, the first overrun cycle relative to F (or
    None) and each block sent on fwd_tx as (first cycle relative to F, beats)."""
    model = OscModel(7)
    inputs = ClockInputs()
    inputs.inv_ready = 1
    counts = [0, 0, 0, 0]
    first = None
    overrun = None
    blocks = []
    for cycle in range(cycles):
        inputs.rst_n = 0 if cycle < 4 else 1
        if first is None and not model.core_in_reset():
            first = cycle
        step = None if first is None else cycle - first
        inputs.up_valid = 0
        inputs.up_data = [0, 0, 0, 0]
        for source in range(4):
            if step is not None and step >= starts[source] and patterns[source][step % len(patterns[source])]:
                inputs.up_valid |= 1 << source
                inputs.up_data[source] = source << 24 | counts[source]
                counts[source] += 1
        inputs.tx_ready = 0 if step is not None and any(start <= step < start + length for start, length in holds) else 1
        outputs = model.clock_outputs()
        if outputs.tx_valid and inputs.tx_ready:
            if outputs.tx_first:
                blocks.append((step, []))
            blocks[-1][1].append(outputs.tx_data)
        overruns = model.counts["overruns"]
        model.clock_cycle(inputs)
        if overrun is None and model.counts["overruns"] != overruns:
            overrun = step
    return first, overrun, blocks


def wrong_blocks(blocks, before):
    """Blocks of the first streams, sent from before `before`, that do not
    carry samples 192k to 192k + 255 of each input."""
    wrong = []
    for index, (start, beats) in enumerate(blocks):
        if before is not None and start >= before:
            break
        for beat, data in enumerate(beats):
            source = beat % 4
            sample = 192 * index + 2 * (beat // 4)
            if data != (source << 24 | sample) | (source << 24 | sample + 1) << 32:
                wrong.append((index, beat))
                break
    return wrong


def test_overwrite_case_sets_overrun():
    """The sample that input 1 serves in cycle F + 5297 would overwrite
    sample 1728, the first of block 9, which block 8 does not read: it is
    discarded with OVERRUN, and every block before carries its samples."""
    patterns = osc_scenarios.OVERWRITE_PATTERNS
    starts = [osc_scenarios.OVERWRITE_START] * 4
    first, overrun, blocks = run_held_uplinks(patterns, starts, osc_scenarios.OVERWRITE_HOLDS, 12000)
    assert first == 6, first
    assert overrun == osc_scenarios.OVERWRITE_CYCLE, overrun
    old_blocks = [block for block in blocks if block[0] < overrun]
    assert len(old_blocks) == 9 and len(old_blocks[-1][1]) == 512, [start for start, _ in blocks]
    assert not wrong_blocks(blocks[:9], None), wrong_blocks(blocks[:9], None)

    # Without the holds the same uplinks never overrun
    first, overrun, blocks = run_held_uplinks(patterns, starts, (), 60000)
    assert overrun is None and len(blocks) >= 100, (overrun, len(blocks))
    assert not wrong_blocks(blocks, None)


def test_hold_allowance_of_the_buffers():
    """At exactly 31.25 Msps with ready engines, 300 cycles of fwd_tx_ready
    low, in one stretch or two, pass without OVERRUN, and 400 set it, with
    every block before the overrun carrying its own samples. The stretch
    starts at several points of a block."""
    patterns = [FULL_RATE] * 4
    starts = [24 + phase for phase in FULL_RATE_PHASES]
    for start in range(3000, 3512, 128):
        for holds, overruns in ((((start, 300),), False), (((start, 200), (start + 1500, 100)), False),
                                (((start, 400),), True), (((start, 250), (start + 1500, 150)), True)):
            first, overrun, blocks = run_held_uplinks(patterns, starts, holds, 16000)
            assert (overrun is not None) == overruns, (holds, overrun)
            assert not wrong_blocks(blocks, overrun), (holds, wrong_blocks(blocks, overrun))
            assert len(blocks) >= 20, (holds, len(blocks))


# -----------------------------------------------------------------------------
# Readout distance and queue depth, derived from the slot rules alone
# -----------------------------------------------------------------------------

def readout_slots(stream):
    """stream: what stage 6 holds in lane advances A + 1, A + 2, ... after
    the block read out at A: None for an empty beat, else (block, position,
    offsets) of the following blocks, the first of them possibly short.
    Returns each parity's read advance, relative to A, for pairs 0..127."""
    read = [[], []]
    touched = {}
    history = [None, None]
    current = None
    for advance, item in enumerate(stream, 1):
        entries = None
        if item is not None:
            block, position, offsets = item
            if position == 0:
                current = block
                touched = {}
            entries = {}
            pair = position // 4
            offset = offsets[position % 4]
            for lane in range(2):
                output_bin = (2 * pair + lane + offset) % 256
                entries[output_bin % 2] = output_bin // 2
        for parity in range(2):
            free = True
            if entries is not None:
                entry = (parity, entries[parity])
                first = entry not in touched
                forwarded = any(ahead is not None and ahead[0] == current and ahead[1].get(parity) == entries[parity]
                                for ahead in history)
                free = first or forwarded
                touched[entry] = True
            if free and len(read[parity]) < 128:
                read[parity].append(advance)
        history = [(current, entries) if entries is not None else None, history[0]]
        if len(read[0]) == 128 and len(read[1]) == 128:
            break
    return read


def queue_depth(read):
    """Entry of pair p is in its queue from advance r + 4 until its beam 1
    word leaves at the end of advance 5 + 4p + 2e + 1."""
    depths = []
    for parity in range(2):
        last_leave = 7 + 4 * 127 + 2 * parity
        deepest = 0
        for time in range(0, last_leave + 2):
            held = sum(1 for read_at in read[parity] if read_at + 4 <= time)
            held -= sum(1 for pair in range(128) if 7 + 4 * pair + 2 * parity <= time)
            deepest = max(deepest, held)
        depths.append(deepest)
    return depths


def check_readout(read):
    for parity in range(2):
        assert len(read[parity]) == 128, "parity %d read only %d pairs" % (parity, len(read[parity]))
        for pair, read_at in enumerate(read[parity]):
            assert read_at <= 1 + 4 * pair, "parity %d pair %d read at A+%d" % (parity, pair, read_at)
    assert max(read[0][-1], read[1][-1]) < 510
    depths = queue_depth(read)
    assert depths[0] <= 96 and depths[1] <= 97, depths
    return depths


def full_block(block, offsets, rng=None, gap_rate=0.0):
    stream = []
    for position in range(512):
        while rng is not None and rng.random() < gap_rate:
            stream.append(None)
        stream.append((block, position, offsets))
    return stream


def test_readout_distance_and_depth():
    rng = random.Random(2)
    peaks = {}
    for offsets in NAMED_OFFSETS:
        depths = check_readout(readout_slots(full_block(1, offsets)))
        peaks[offsets] = depths
        check_readout(readout_slots([None] * rng.randrange(1, 40) + full_block(1, offsets, rng, 0.2)))
    assert peaks[(0, 64, 128, 192)] == [96, 97], peaks
    for _ in range(3000):
        offsets = tuple(rng.randrange(256) for _ in range(4))
        check_readout(readout_slots(full_block(1, offsets)))
    # Empty beats and a short block ahead of the next full one
    for _ in range(300):
        offsets = tuple(rng.randrange(256) for _ in range(4))
        short = [(1, position, offsets) for position in range(rng.randrange(1, 300))]
        following = tuple(rng.choice((0, 2, 64, 128, 192)) for _ in range(4))
        check_readout(readout_slots(short + full_block(2, following, rng, 0.1)))
    # Every pair read in the first 128 advances gives the deepest queues
    assert queue_depth([list(range(1, 129)), list(range(1, 129))]) == [96, 97]


def test_model_reads_in_the_derived_slots():
    """The model's readout reads, over a run with empty beats and a short
    block after a full one, fall in the slots that the rules give."""
    run = ShortBlockRun()
    model = run.model
    lane_advance = model.lane_advance
    stream = []
    readouts = []

    def logged():
        beat = model.stages[6]
        item = None
        if beat is not None:
            item = (beat.record.serial, beat.position, tuple(beat.record.offsets))
        stream.append((model.advances, item))
        if beat is not None and beat.position == 511:
            readouts.append(beat.record)
        lane_advance()

    model.lane_advance = logged
    run.generate(scenario_folder("osc_test_slots"))
    assert len(readouts) >= 5 and model.counts["empty_beats_between_blocks"] > 0
    advances = [index for index, _ in stream]
    for record in readouts:
        readout = record.readout
        start = advances.index(readout.start)
        derived = readout_slots([item for _, item in stream[start + 1:]])
        seen = [[read_at - readout.start for read_at in readout.read_at[parity]] for parity in range(2)]
        assert derived == seen, record.serial


def test_readout_check_fails_on_a_late_slot():
    """The derivation must notice a pair read after A + 1 + 4p."""
    read = [list(range(1, 129)), list(range(1, 129))]
    read[1][10] = 42
    try:
        check_readout(read)
    except AssertionError:
        return
    raise AssertionError("a late read was not noticed")


# -----------------------------------------------------------------------------
# Whole runs
# -----------------------------------------------------------------------------

def test_block_period():
    run = osc_scenarios.Workload()
    run.steps = (run.prologue() + [("start_uplinks_phased", FULL_RATE_PHASES), ("wait_blocks", 2), ("window_start",),
                                   ("wait_blocks", 4), ("window_end",)] + run.epilogue())
    run.generate(scenario_folder("osc_test_period"))
    assert run.stats["blocks_checked"] >= 6
    assert run.block_cycles() == 512, run.block_cycles()
    counts = run.model.counts
    assert counts["queue_peak_odd"] == 97 and counts["queue_peak_even"] == 96, counts
    assert counts["readout_last_read_max"] == 128, counts


# Flush service at one sample in two cycles
def run_flush(burst_input):
    model = OscModel(6)
    inputs = ClockInputs()
    inputs.tx_ready = 1
    inputs.inv_ready = 1
    for cycle in range(6000):
        inputs.rst_n = 0 if cycle < 4 else 1
        inputs.up_valid = 0xF if cycle % 2 == 0 else 0
        if burst_input is not None and 3000 <= cycle < 3100:
            inputs.up_valid |= 1 << burst_input
        inputs.up_data = [(source << 24) | cycle for source in range(4)]
        model.clock_cycle(inputs)
    return model.counts


def test_flush_drains_at_the_rate_limit():
    counts = run_flush(None)
    assert counts["flushes"] >= 2 and counts["restarts"] >= 2, counts
    assert counts["flushed_samples"] > 0 and counts["lost_in_flush"] == 0, counts
    counts = run_flush(1)
    assert counts["lost_samples"] > 0, counts


# A short block right after a full one, at spread offsets
class ShortBlockRun(osc_scenarios.OffsetsB):
    def configure(self):
        super().configure()
        self.steps = self.prologue() + [("start_uplinks_phased", FULL_RATE_PHASES), ("wait_blocks", 2),
                                        ("cut_after", 8), ("wait_blocks", 3)] + self.epilogue()


def test_short_block_leaves_its_half():
    run = ShortBlockRun()
    run.generate(scenario_folder("osc_test_short_block"))
    counts = run.model.counts
    assert counts["partial_blocks"] == 1 and counts["short_after_full"] == 1, counts
    assert run.stats["blocks_checked"] >= 5, run.stats


def test_short_block_taking_the_other_half_fails():
    """With halves alternating at every block start, the block after the
    short one writes the half still in readout, and the model stops."""
    run = ShortBlockRun()
    model = run.model
    lane_advance = model.lane_advance

    def alternating():
        beat = model.stages[6]
        if beat is not None and beat.position == 0:
            model.next_half = model.current_half ^ 1 if model.counts["first_touches"] else 0
        lane_advance()

    model.lane_advance = alternating
    try:
        run.generate(scenario_folder("osc_test_short_block_fault"))
    except ModelError as error:
        assert "before block" in str(error), error
        return
    raise AssertionError("a write to the half in readout was not detected")


def test_addressing_by_tags_fails():
    """Lanes that take the pair from the bin tag give other sums for a
    wrongly paired block, and the reference notices."""
    run = osc_scenarios.Tags()
    run.steps = run.prologue() + [("start_uplinks_phased", FULL_RATE_PHASES), ("wait_blocks", 5)]
    original = osc_model.Beat.__init__

    def by_tag(self, position, source, even_bin, data, record):
        original(self, position, source, even_bin, data, record)
        self.lane_pair = (even_bin // 2) & 127

    osc_model.Beat.__init__ = by_tag
    try:
        run.generate(scenario_folder("osc_test_tag_addressing"))
    except ModelError as error:
        assert any(text in str(error) for text in ("reference", "readout", "before", "read at")), error
        return
    finally:
        osc_model.Beat.__init__ = original
    raise AssertionError("addressing by tag was not detected")


# -----------------------------------------------------------------------------
# Throttle of the ECO revision
# -----------------------------------------------------------------------------

class ThrottlePhaseRun(osc_scenarios.ThrottleInverseStall):
    """A word offered in every cycle of the checked part, with throttle
    stretches of odd and even length and an inv_ready low inside one."""

    def configure(self):
        super().configure()
        self.steps = self.prologue() + [
            ("start_uplinks",), ("wait_output_word", 20, 60), ("throttle_and_inverse_low", 0, 9, 2, 4), ("delay", 20),
            ("throttle_toggle", 3, 1), ("delay", 24), ("throttle_toggle", 2, 1), ("delay", 18),
            ("throttle_toggle", 1, 1), ("delay", 12), ("throttle_off",), ("wait_blocks", 1)]


def throttle_records(run):
    """Per clk cycle: spare_in[0], inv_ready, out_full, core reset, whether
    the lanes advanced, and inv_valid."""
    model = run.model
    records = []
    clock_cycle = model.clock_cycle

    def recorded(inputs):
        outputs = model.clock_outputs()
        before = model.counts["lane_advances"]
        state = (inputs.spare & 1, inputs.inv_ready, model.out_full, model.core_in_reset())
        clock_cycle(inputs)
        records.append(state + (model.counts["lane_advances"] > before, outputs.inv_valid))

    model.clock_cycle = recorded
    return records


def test_throttle_phase_sequence():
    """From the pin alone: throttle_in follows spare_in[0] one cycle later,
    the first cycle of each stretch with throttle_in high is removed and
    every other one after it, counted in clock cycles through inv_ready
    holds, and a new stretch starts again with a removed cycle. A removed
    cycle neither advances nor offers a word."""
    run = ThrottlePhaseRun()
    records = throttle_records(run)
    run.generate(scenario_folder("osc_test_throttle_phase"))
    throttle_in = 0
    high = 0
    last_stretch = None
    seen = {"first_removed": 0, "held_then_removed": 0, "rise_after_odd": 0, "removed_words": 0}
    for cycle, (pin, inv_ready, out_full, in_reset, advanced, inv_valid) in enumerate(records):
        if in_reset:
            throttle_in = 0
            high = 0
            continue
        removed = bool(throttle_in) and high % 2 == 0
        assert advanced == bool((inv_ready or not out_full) and not removed), cycle
        assert inv_valid == int(bool(out_full) and not removed), cycle
        if removed and high == 0:
            seen["first_removed"] += 1
            if last_stretch is not None and last_stretch % 2:
                seen["rise_after_odd"] += 1
        if removed and out_full:
            seen["removed_words"] += 1
        if throttle_in and pin and not removed and out_full and not inv_ready:
            seen["held_then_removed"] += 1
        if throttle_in:
            high += 1
        elif high:
            last_stretch = high
            high = 0
        throttle_in = pin
    assert all(seen.values()), seen


def test_throttle_status_set_and_clear():
    """THROTTLE is set at the end of every cycle with throttle_in high, so a
    read in the first such cycle returns it clear. A write of 1 clears it
    unless it is set in the same cycle."""
    run = osc_scenarios.ThrottleIdle()
    cases = [
        (("throttle_pulse", 5), 8),
        (("throttle_access", "clear", -3, 6), 8),
        (("throttle_access", "clear", -6, 6), 0),
        (("throttle_access", "read", 0, 4), 0),
        (("read_status",), 8),
        (("throttle_access", "clear", -3, 4), 8),
        (("throttle_access", "clear", -4, 4), 0),
        (("throttle_access", "clear", 0, 1), 8),
        (("write", osc_scenarios.STATUS, 7), 8),
        (("write", osc_scenarios.STATUS, 8), 0)]
    run.steps = [("wait_ready",)]
    expected = []
    for step, value in cases:
        run.steps += [step, ("delay", 30), ("wait_registers",)]
        if step[0] != "read_status" and step[1:2] != ("read",):
            run.steps += [("read_status",), ("wait_registers",)]
        expected.append(value)
    run.generate(scenario_folder("osc_test_throttle_status"))
    assert run.status_reads == expected, (run.status_reads, expected)
    counts = run.model.counts
    assert counts["throttle_clear_on_rise"] == 1 and counts["throttle_clear_after_fall"] == 2, counts


def test_throttle_core_reset_clears():
    """A core reset clears throttle_in, the phase and THROTTLE, and the first
    cycle after it with the pin high is removed again."""
    model = OscModel(4, throttle=True)
    inputs = ClockInputs()
    inputs.inv_ready = 1
    removed = []
    for cycle in range(40):
        inputs.rst_n = 0 if cycle < 4 or 20 <= cycle < 24 else 1
        inputs.spare = 1 if cycle >= 10 else 0
        removed.append(not model.core_in_reset() and not model.throttle_ok())
        if cycle == 21:
            assert model.status == osc_model.STATUS_THROTTLE and model.throttle_in, cycle
        if cycle == 26:
            assert (model.status, model.throttle_in, model.throttle_phase) == (0, 0, 0), cycle
        model.clock_cycle(inputs)
    assert not any(removed[:11]), removed
    assert removed[11:30] == [True, False] * 5 + [True] + [False] * 5 + [True, False, True], removed


if __name__ == "__main__":
    failed = 0
    ran = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            ran += 1
            try:
                function()
                print("pass", name, flush=True)
            except Exception as error:
                failed += 1
                print("FAIL", name, repr(error), flush=True)
                traceback.print_exc(limit=3)
    print("%d of %d self-tests passed" % (ran - failed, ran))
    sys.exit(1 if failed or not ran else 0)
