# =============================================================================
# osc_model.py
# Cycle model of the slice at its ports
# =============================================================================

import random
from collections import Counter, deque


STATUS_OVERRUN = 1
STATUS_TAG = 2
STATUS_LOST = 4
STATUS_THROTTLE = 8

IDLE = 0
REQUEST = 1
ACKNOWLEDGE = 2

BLOCK_BEATS = 512
PAIRS = 128
QUEUE_ENTRIES = 97
OUTPUT_DISTANCE = 5


class ModelError(Exception):
    pass


# Lane arithmetic, kept apart from the block reference
def signed_half(word, upper):
    value = (word >> 16 if upper else word) & 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def clamp(value):
    if value > 0x7FFF:
        return 0x7FFF
    if value < -0x8000:
        return -0x8000
    return value


def lane_product(weight, sample):
    weight_real = signed_half(weight, True)
    weight_imag = signed_half(weight, False)
    sample_real = signed_half(sample, True)
    sample_imag = signed_half(sample, False)
    real = clamp((weight_real * sample_real - weight_imag * sample_imag + 0x4000) >> 15)
    imag = clamp((weight_real * sample_imag + weight_imag * sample_real + 0x4000) >> 15)
    return real, imag


def pack(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


class ClockInputs:
    __slots__ = ("rst_n", "up_valid", "up_data", "tx_ready", "rx_valid", "rx_data",
                 "rx_input", "rx_bin", "inv_ready", "spare")

    def __init__(self):
        self.rst_n = 0
        self.up_valid = 0
        self.up_data = [0, 0, 0, 0]
        self.tx_ready = 0
        self.rx_valid = 0
        self.rx_data = 0
        self.rx_input = 0
        self.rx_bin = 0
        self.inv_ready = 0
        self.spare = 0


class RegisterInputs:
    __slots__ = ("rst_reg_n", "req", "we", "addr", "wdata")

    def __init__(self, rst_reg_n=0, req=0, we=0, addr=0, wdata=0):
        self.rst_reg_n = rst_reg_n
        self.req = req
        self.we = we
        self.addr = addr
        self.wdata = wdata


class ClockOutputs:
    __slots__ = ("tx_valid", "tx_first", "tx_data", "rx_ready", "inv_valid", "inv_last", "inv_data")

    def __init__(self):
        self.tx_valid = 0
        self.tx_first = 0
        self.tx_data = 0
        self.rx_ready = 0
        self.inv_valid = 0
        self.inv_last = 0
        self.inv_data = 0


class BlockRecord:
    __slots__ = ("serial", "beats", "offsets", "half", "readout")

    def __init__(self, serial):
        self.serial = serial
        self.beats = []
        self.offsets = None
        self.half = None
        self.readout = None


class Beat:
    """Tags are only checked; the lanes take input and pair from the position."""
    __slots__ = ("position", "source", "even_bin", "lane_input", "lane_pair", "data", "record",
                 "weights", "products", "parity", "pair", "first", "forwarded", "half")

    def __init__(self, position, source, even_bin, data, record):
        self.position = position
        self.source = source
        self.even_bin = even_bin
        self.lane_input = position & 3
        self.lane_pair = position >> 2
        self.data = data
        self.record = record
        self.weights = None
        self.products = None
        self.parity = None
        self.pair = None
        self.first = None
        self.forwarded = None
        self.half = None


class Readout:
    """Readout of one full block, from the lane advance start (its beat 511
    in stage 6). Words leave at the end of advances start + 5 + w."""
    __slots__ = ("record", "half", "start", "pointer", "read_at", "words")

    def __init__(self, record, half, start):
        self.record = record
        self.half = half
        self.start = start
        self.pointer = [0, 0]
        self.read_at = [[None] * PAIRS, [None] * PAIRS]
        self.words = None

    def reading(self):
        return self.pointer[0] < PAIRS or self.pointer[1] < PAIRS


class OscModel:
    """throttle: the ECO revision, with spare_in[0] as the throttle input
    and STATUS bit 3."""

    def __init__(self, seed, throttle=False):
        rng = random.Random(seed)
        self.throttle = throttle
        self.status_mask = 15 if throttle else 7
        self.start_on_last_beat = True
        self.framer = [[rng.getrandbits(32) for _ in range(512)] for _ in range(2)]
        self.framer_known = [[False] * 512 for _ in range(2)]
        self.weights = [[rng.getrandbits(32) for _ in range(512)] for _ in range(4)]
        self.weights_known = [[False] * 512 for _ in range(4)]
        self.sums = [[rng.getrandbits(32) for _ in range(256)] for _ in range(4)]
        self.sums_known = [[False] * 256 for _ in range(4)]
        self.touched = [[rng.getrandbits(1) for _ in range(256)] for _ in range(2)]
        self.touched_known = [[False] * 256 for _ in range(2)]
        self.returned_word = rng.getrandbits(32)
        self.returned_known = False
        self.hold_word = rng.getrandbits(32)
        self.hold_known = False
        self.counts = Counter()
        self.executions = Counter()
        self.weight_writes = []
        self.output_records = deque()
        self.block_backlog = []
        self.record_serial = 0
        self.cycle = 0
        self.previous_in_reset = True
        self.weight_write_context = None
        self.core_sync = [0, 0]
        self.reset_core_state()
        self.register_sync = [0, 0]
        self.captured = (0, 0, 0, 0)
        self.reset_register_state()

    def forget_memories(self, seed):
        rng = random.Random(seed)
        for bank in range(2):
            self.framer[bank] = [rng.getrandbits(32) for _ in range(512)]
            self.framer_known[bank] = [False] * 512
        for bank in range(4):
            self.weights[bank] = [rng.getrandbits(32) for _ in range(512)]
            self.weights_known[bank] = [False] * 512
            self.sums[bank] = [rng.getrandbits(32) for _ in range(256)]
            self.sums_known[bank] = [False] * 256
        for half in range(2):
            self.touched[half] = [rng.getrandbits(1) for _ in range(256)]
            self.touched_known[half] = [False] * 256
        self.returned_word = rng.getrandbits(32)
        self.returned_known = False
        self.hold_word = rng.getrandbits(32)
        self.hold_known = False

    # Core reset values
    def reset_core_state(self):
        self.slot = 0
        self.input_queues = [deque(), deque(), deque(), deque()]
        self.written = [0, 0, 0, 0]
        self.block = 0
        self.reading = False
        self.beat = 0
        self.pairs_issued = [0, 0, 0, 0]
        self.flushing = False
        self.beat_waited = False
        self.issue_pending = None
        self.forward_queue = deque()
        self.rx_synced = False
        self.rx_position = 0
        self.rx_record = None
        self.previous_full = False
        self.skid = deque()
        self.stages = [None] * 9
        self.intake_position = 511
        self.next_half = 0
        self.current_half = 0
        self.offsets_in_use = [0, 0, 0, 0]
        self.advances = 0
        self.readout = None
        self.outputs = deque()
        self.flight = [[], []]
        self.staged = [[], []]
        self.queues = [deque(), deque()]
        self.out_full = 0
        self.out_word = 0
        self.out_last = 0
        self.out_index = 0
        self.output_records.clear()
        self.status = 0
        self.offset_register = 0
        self.weight_address = 0
        self.weight_valid = False
        self.request_sync = [0, 0]
        self.core_ack = 0
        self.throttle_in = 0
        self.throttle_phase = 0
        self.throttle_previous = 0
        self.last_issue = False
        self.last_intake = False

    def reset_register_state(self):
        self.front_state = IDLE
        self.reg_ack = 0
        self.core_request = 0
        self.ack_sync = [0, 0]
        self.reset_sync = [0, 0]
        self.reset_seen = 0
        self.ack_low_seen = 0

    def core_in_reset(self):
        return not self.core_sync[1]

    def register_in_reset(self):
        return not self.register_sync[1]

    # Always 1 in the base revision
    def throttle_ok(self):
        if not self.throttle:
            return True
        return not self.throttle_in or bool(self.throttle_phase)

    def lanes_empty(self):
        return (not self.skid and all(stage is None for stage in self.stages)
                and self.readout is None and not self.outputs and not self.out_full
                and not any(self.flight) and not any(self.staged) and not any(self.queues))

    def framer_empty(self):
        return (not self.reading and not self.forward_queue and self.issue_pending is None
                and not any(self.input_queues))

    # Port values of the current clk cycle
    def clock_outputs(self):
        out = ClockOutputs()
        if self.core_in_reset():
            return out
        if self.forward_queue:
            data, first = self.forward_queue[0]
            out.tx_valid = 1
            out.tx_first = first
            out.tx_data = data
        out.rx_ready = 1 if len(self.skid) < 2 else 0
        if self.out_full and self.throttle_ok():
            word, known = self.out_word
            if not known:
                raise ModelError("cycle %d: unknown accumulator word reaches inv_data" % self.cycle)
            out.inv_valid = 1
            out.inv_data = word
            out.inv_last = self.out_last
        return out

    def register_outputs(self):
        if not self.reg_ack:
            return 0, 0
        if not self.hold_known:
            raise ModelError("unknown returned word reaches reg_rdata")
        return 1, self.hold_word

    # clk edge at the end of the current cycle
    def clock_cycle(self, inputs):
        sync_next = [inputs.rst_n, self.core_sync[0]]
        self.previous_in_reset = self.core_in_reset()
        if self.core_in_reset():
            if self.throttle_in:
                self.counts["throttle_core_resets"] += 1
            self.reset_core_state()
            self.core_sync = sync_next
            self.cycle += 1
            self.counts["reset_cycles"] += 1
            return
        counts = self.counts
        self.last_intake = False

        # Advance decision
        ready_ok = inputs.inv_ready or not self.out_full
        advance = bool(ready_ok and self.throttle_ok())
        if advance:
            counts["lane_advances"] += 1
        else:
            self.count_hold()

        tx_fire = bool(self.forward_queue) and inputs.tx_ready
        rx_ready = len(self.skid) < 2
        rx_fire = inputs.rx_valid and rx_ready
        if self.out_full and advance:
            counts["inverse_words"] += 1
        status_set = 0

        # Register access
        execute = self.request_sync[1] and not self.core_ack
        status_clear = 0
        offset_next = self.offset_register
        address_next = self.weight_address
        valid_next = self.weight_valid
        if execute:
            write, address, data, transfer = self.captured
            self.executions[transfer] += 1
            if self.executions[transfer] == 2:
                counts["transfers_executed_again"] += 1
            counts["register_executions"] += 1
            if write:
                self.returned_word = 0
                if address == 0:
                    status_clear = data & self.status_mask
                elif address == 1:
                    offset_next = data
                elif address == 2:
                    address_next = data & 0x7FF
                    valid_next = True
                elif address == 3:
                    if self.weight_valid:
                        self.write_weight(data, advance)
                        address_next = (self.weight_address + 1) & 0x7FF
                    else:
                        counts["weight_writes_without_address"] += 1
            else:
                if address == 0:
                    self.returned_word = self.status
                elif address == 1:
                    self.returned_word = self.offset_register
                elif address == 2:
                    self.returned_word = (int(self.weight_valid) << 31) | self.weight_address
                else:
                    self.returned_word = 0
            self.returned_known = True
        if execute:
            ack_next = 1
        elif not self.request_sync[1] and self.core_ack:
            ack_next = 0
        else:
            ack_next = self.core_ack
        request_sync_next = [self.core_request, self.request_sync[0]]

        # Lanes, readout and output register
        if advance:
            self.lane_advance()

        # Return link
        if rx_fire:
            status_set |= self.receive_beat(inputs)

        # Framer
        status_set |= self.framer_cycle(inputs, advance, tx_fire)

        # Readout queue writes, from registered state only
        self.queue_writes()

        # Throttle
        if self.throttle:
            status_set |= self.throttle_cycle(inputs, advance, status_clear)

        # Register file
        if status_clear & status_set:
            counts["status_clear_with_event"] += 1
        self.status = (self.status & ~status_clear | status_set) & self.status_mask
        self.offset_register = offset_next
        self.weight_address = address_next
        self.weight_valid = valid_next
        self.core_ack = ack_next
        self.request_sync = request_sync_next
        self.core_sync = sync_next
        self.slot = (self.slot + 1) & 3
        self.cycle += 1

    def throttle_cycle(self, inputs, advance, status_clear):
        """throttle_in samples spare_in[0] in every cycle. The phase loads 0
        while throttle_in is low and toggles while it is high, so the first
        cycle with throttle_in high and every other one after it are removed,
        counted in clock cycles. THROTTLE is set at the end of every cycle
        with throttle_in high."""
        counts = self.counts
        pin = inputs.spare & 1
        if self.throttle_in:
            counts["throttle_cycles"] += 1
            if not self.throttle_phase:
                counts["throttle_removed"] += 1
                if self.out_full:
                    counts["throttle_removed_words"] += 1
            elif self.out_full and not inputs.inv_ready:
                counts["throttle_allowed_inverse_low"] += 1
            if not self.throttle_previous:
                counts["throttle_rises"] += 1
                if self.out_full and not inputs.inv_ready:
                    counts["throttle_rise_inverse_low"] += 1
            if status_clear & STATUS_THROTTLE:
                counts["throttle_clear_with_event"] += 1
                if not self.throttle_previous:
                    counts["throttle_clear_on_rise"] += 1
        elif status_clear & STATUS_THROTTLE and self.status & STATUS_THROTTLE:
            if self.throttle_previous:
                counts["throttle_clear_after_fall"] += 1
            else:
                counts["throttle_clear_later"] += 1
        if pin and not self.throttle_in:
            if self.last_issue:
                counts["throttle_pin_rise_at_last_issue"] += 1
            if advance and self.last_intake:
                counts["throttle_pin_rise_at_last_intake"] += 1
        status = STATUS_THROTTLE if self.throttle_in else 0
        self.throttle_previous = self.throttle_in
        self.throttle_phase = int(bool(self.throttle_in) and not self.throttle_phase)
        self.throttle_in = pin
        return status

    def count_hold(self):
        counts = self.counts
        counts["hold_cycles"] += 1
        if self.readout is not None and self.advances > self.readout.start:
            counts["holds_in_readout_reads"] += 1
        if any(beat is not None and beat.position == 511 for beat in self.stages[1:]):
            counts["holds_with_block_end_in_lanes"] += 1
        if self.out_last:
            counts["holds_on_last_word"] += 1

    def write_weight(self, data, advance):
        bank = self.weight_address >> 9
        word = self.weight_address & 0x1FF
        self.weights[bank][word] = data
        self.weights_known[bank][word] = True
        self.weight_writes.append((self.cycle, bank, word, data))
        self.counts["weight_writes"] += 1
        beat = self.stages[1]
        stage_word = None if beat is None else beat.lane_input * 128 + beat.lane_pair
        self.weight_write_context = (self.cycle, stage_word, advance)
        if stage_word == word:
            kind = "advancing" if advance else "holding"
            self.counts["weight_bypass_" + kind] += 1
            self.counts["weight_bypass_%s_bank%d%d" % (kind, bank >> 1, bank & 1)] += 1

    def receive_beat(self, inputs):
        counts = self.counts
        if inputs.rx_input == 0 and inputs.rx_bin == 0:
            position = 0
            self.rx_synced = True
        elif not self.rx_synced:
            counts["discarded_beats"] += 1
            return 0
        else:
            position = (self.rx_position + 1) % BLOCK_BEATS
        if position == 0:
            if self.rx_record is not None:
                full = self.rx_position == 511
                if not full:
                    counts["partial_blocks"] += 1
                    if self.previous_full:
                        counts["short_after_full"] += 1
                self.previous_full = full
            self.record_serial += 1
            self.rx_record = BlockRecord(self.record_serial)
        self.rx_position = position
        beat = Beat(position, inputs.rx_input, inputs.rx_bin, inputs.rx_data, self.rx_record)
        self.rx_record.beats.append(beat)
        self.skid.append(beat)
        if len(self.skid) > 2:
            raise ModelError("cycle %d: return skid overflow" % self.cycle)
        counts["return_beats"] += 1
        status = 0
        if inputs.rx_input != position % 4:
            counts["tag_errors"] += 1
            status = STATUS_TAG
        if inputs.rx_bin != 2 * (position // 4):
            counts["bin_tag_errors"] += 1
            status = STATUS_TAG
        return status

    def lane_advance(self):
        stages = self.stages
        counts = self.counts
        index = self.advances

        # Readout reads in flight reach the staging register two advances on
        for parity in range(2):
            flight = self.flight[parity]
            for item in flight:
                item[0] -= 1
                if item[0] == 0:
                    self.staged[parity].append((self.cycle + 1, item[1]))
            self.flight[parity] = [item for item in flight if item[0] > 0]

        leaving = stages[8]
        if leaving is not None:
            self.write_sums(leaving)

        beat = stages[6]
        if beat is not None:
            if beat.position == 0:
                self.current_half = self.next_half
                self.touched[self.current_half] = [0] * 256
                self.touched_known[self.current_half] = [True] * 256
                beat.record.half = self.current_half
            beat.half = self.current_half
            beat.first = [False, False]
            beat.forwarded = [False, False]
            for lane in range(2):
                entry = beat.parity[lane] * 128 + beat.pair[lane]
                if not self.touched_known[beat.half][entry]:
                    raise ModelError("cycle %d: first-touch bit unknown" % self.cycle)
                beat.first[lane] = not self.touched[beat.half][entry]
                self.touched[beat.half][entry] = 1
                if beat.first[lane]:
                    counts["first_touches"] += 1
                elif self.matches(stages[7], beat.half, beat.parity[lane], beat.pair[lane]):
                    beat.forwarded[lane] = True
                    counts["forward_newer"] += 1
                elif self.matches(stages[8], beat.half, beat.parity[lane], beat.pair[lane]):
                    beat.forwarded[lane] = True
                    counts["forward_older"] += 1
                else:
                    counts["accumulator_reads"] += 1
        self.readout_reads(beat, index)
        if beat is not None and beat.position == 511:
            if self.readout is not None:
                raise ModelError("cycle %d: block %d ends before block %d is read out"
                                 % (self.cycle, beat.record.serial, self.readout.record.serial))
            readout = Readout(beat.record, beat.half, index)
            beat.record.readout = readout
            self.readout = readout
            self.outputs.append(readout)
            self.output_records.append(beat.record)
            self.next_half = beat.half ^ 1
            counts["blocks_full_in_lanes"] += 1

        beat = stages[5]
        if beat is not None:
            if beat.position == 0:
                offsets = self.offset_register
                self.offsets_in_use = [(offsets >> (8 * source)) & 0xFF for source in range(4)]
                beat.record.offsets = list(self.offsets_in_use)
            offset = self.offsets_in_use[beat.lane_input]
            beat.parity = [0, 0]
            beat.pair = [0, 0]
            for lane in range(2):
                output_bin = (2 * beat.lane_pair + lane + offset) % 256
                beat.parity[lane] = output_bin & 1
                beat.pair[lane] = output_bin >> 1

        beat = stages[1]
        if beat is not None:
            word = beat.lane_input * 128 + beat.lane_pair
            beat.weights = []
            beat.products = []
            for lane in range(2):
                sample = (beat.data >> (32 * lane)) & 0xFFFFFFFF
                for beam in range(2):
                    bank = lane * 2 + beam
                    weight = self.weights[bank][word]
                    known = self.weights_known[bank][word]
                    beat.weights.append((weight, known))
                    beat.products.append(lane_product(weight, sample) + (known,))

        stages[8] = stages[7]
        stages[7] = stages[6]
        stages[6] = stages[5]
        stages[5] = stages[4]
        stages[4] = stages[3]
        stages[3] = stages[2]
        stages[2] = stages[1]
        if self.skid:
            stages[1] = self.skid.popleft()
            self.intake_position = stages[1].position
            self.last_intake = stages[1].position == 511
        else:
            stages[1] = None
            if self.rx_synced and self.intake_position != 511:
                counts["empty_beats_in_block"] += 1
            elif self.rx_synced:
                counts["empty_beats_between_blocks"] += 1

        self.output_register(index)
        self.advances += 1

    def readout_reads(self, beat, index):
        """Port 1 of a parity is free when the beat in stage 6 is empty, or
        its entry of that parity is a first touch or forwarded."""
        readout = self.readout
        if readout is None or index <= readout.start:
            return
        counts = self.counts
        for parity in range(2):
            pair = readout.pointer[parity]
            if pair == PAIRS:
                continue
            if beat is not None:
                lane = 0 if beat.parity[0] == parity else 1
                if not (beat.first[lane] or beat.forwarded[lane]):
                    continue
            if index > readout.start + 1 + 4 * pair:
                raise ModelError("cycle %d: pair %d of parity %d read at advance A+%d, after A+%d"
                                 % (self.cycle, pair, parity, index - readout.start, 1 + 4 * pair))
            if (self.matches(self.stages[7], readout.half, parity, pair)
                    or self.matches(self.stages[8], readout.half, parity, pair)):
                counts["readout_forwarded"] += 1
            readout.read_at[parity][pair] = index
            readout.pointer[parity] += 1
            self.flight[parity].append([2, pair])
            counts["readout_reads"] += 1
            slack = readout.start + 1 + 4 * pair - index
            key = "readout_slack_min"
            if key not in self.counts or slack < self.counts[key]:
                self.counts[key] = slack
        if not readout.reading():
            self.readout = None
            last = max(readout.read_at[0][PAIRS - 1], readout.read_at[1][PAIRS - 1]) - readout.start
            if last > self.counts["readout_last_read_max"]:
                self.counts["readout_last_read_max"] = last

    def output_register(self, index):
        """Word w of a readout enters the output register at the end of
        advance start + 5 + w; the queue entry leaves with its beam 1 word."""
        self.out_full = 0
        self.out_last = 0
        if not self.outputs:
            return
        readout = self.outputs[0]
        word = index - readout.start - OUTPUT_DISTANCE
        if word < 0:
            return
        if readout.words is None:
            raise ModelError("cycle %d: block %d leaves before its last write" % (self.cycle, readout.record.serial))
        parity = (word >> 1) & 1
        pair = word >> 2
        queue = self.queues[parity]
        if not queue or queue[0] != pair:
            raise ModelError("cycle %d: readout queue %d holds %s when word %d of block %d is due"
                             % (self.cycle, parity, list(queue)[:1], word, readout.record.serial))
        if word & 1:
            queue.popleft()
        self.out_full = 1
        self.out_index = word
        self.out_word = readout.words[word]
        self.out_last = 1 if word == BLOCK_BEATS - 1 else 0
        if word == BLOCK_BEATS - 1:
            self.outputs.popleft()
            self.counts["blocks_out"] += 1

    def queue_writes(self):
        for parity in range(2):
            staged = self.staged[parity]
            while staged and staged[0][0] == self.cycle:
                self.queues[parity].append(staged.pop(0)[1])
            depth = len(self.queues[parity])
            if depth > QUEUE_ENTRIES:
                raise ModelError("cycle %d: readout queue %d holds %d entries" % (self.cycle, parity, depth))
            key = "queue_peak_%s" % ("odd" if parity else "even")
            if depth > self.counts[key]:
                self.counts[key] = depth

    @staticmethod
    def matches(ahead, half, parity, pair):
        if ahead is None or ahead.half != half:
            return False
        lane = 0 if ahead.parity[0] == parity else 1
        return ahead.pair[lane] == pair

    def write_sums(self, beat):
        readout = self.readout
        if readout is not None and beat.half == readout.half and beat.record is not readout.record:
            raise ModelError("cycle %d: block %d writes half %d before block %d is read out (pairs read %s)"
                             % (self.cycle, beat.record.serial, beat.half, readout.record.serial, readout.pointer))
        for lane in range(2):
            address = beat.half * 128 + beat.pair[lane]
            for beam in range(2):
                bank = beam * 2 + beat.parity[lane]
                real, imag, known = beat.products[lane * 2 + beam]
                if not beat.first[lane]:
                    old = self.sums[bank][address]
                    real = clamp(signed_half(old, True) + real)
                    imag = clamp(signed_half(old, False) + imag)
                    known = known and self.sums_known[bank][address]
                self.sums[bank][address] = pack(real, imag)
                self.sums_known[bank][address] = known
        if beat.position == 511:
            readout = beat.record.readout
            words = []
            for word in range(BLOCK_BEATS):
                beam = word & 1
                output_bin = word >> 1
                bank = beam * 2 + (output_bin & 1)
                address = beat.half * 128 + (output_bin >> 1)
                words.append((self.sums[bank][address], self.sums_known[bank][address]))
            readout.words = words
            self.counts["blocks_written"] += 1

    def framer_cycle(self, inputs, advance, tx_fire):
        status_set = 0
        block = self.block
        base = 192 * block

        # Block read issue
        issued = None
        read_address = None
        starting = False
        idle = not self.reading
        if self.reading:
            beat = self.beat
            source = beat & 3
            pair = beat >> 2
            ready = self.written[source] >= base + 2 * pair + 2
            room = len(self.forward_queue) + (1 if self.issue_pending is not None else 0) < 4
            if advance and room and not ready and not self.flushing:
                self.counts["beat_wait_cycles"] += 1
                if not self.beat_waited:
                    self.counts["beats_waited"] += 1
                self.beat_waited = True
            if advance and (ready or self.flushing) and room:
                if ready:
                    read_address = source * 128 + (96 * block + pair) % 128
                    if not (self.framer_known[0][read_address] and self.framer_known[1][read_address]):
                        raise ModelError("cycle %d: unknown framer word read" % self.cycle)
                    data = self.framer[0][read_address] | (self.framer[1][read_address] << 32)
                else:
                    data = 0
                    self.counts["zero_beats"] += 1
                issued = (data, 1 if beat == 0 else 0)
                self.beat_waited = False
                self.counts["forward_beats"] += 1

        # Block start, also in the cycle that issues beat 511
        last_beat = issued is not None and self.beat == BLOCK_BEATS - 1 and self.start_on_last_beat
        if (idle or last_beat) and not self.flushing:
            next_base = base if idle else base + 192
            starting = all(count >= next_base + 128 for count in self.written)

        # Write slots
        overrun = False
        # Oldest unread sample: block k's issued pairs, up to 96, since samples
        # from 192(k+1) on stay unread until block k+1 issues them
        limits = [base + 2 * min(self.pairs_issued[n], 96) if self.reading else base
                  for n in range(4)]
        for buffer, source in ((0, self.slot), (1, (self.slot + 2) & 3)):
            queue = self.input_queues[source]
            if not queue:
                continue
            if self.flushing:
                queue.popleft()
                self.counts["flushed_samples"] += 1
                continue
            if (self.written[source] & 1) != buffer:
                continue
            sample = queue.popleft()
            if self.written[source] >= limits[source] + 256:
                overrun = True
                self.counts["overruns"] += 1
                # Counted apart when the oldest unread sample is one of block k's own
                if limits[source] < base + 192:
                    self.counts["overruns_within_block"] += 1
                continue
            address = source * 128 + (self.written[source] >> 1) % 128
            if address == read_address:
                raise ModelError("cycle %d: framer read and write of one word" % self.cycle)
            self.framer[buffer][address] = sample
            self.framer_known[buffer][address] = True
            self.written[source] += 1
        if overrun:
            status_set |= STATUS_OVERRUN

        # Uplink skid queues
        for source in range(4):
            if inputs.up_valid >> source & 1:
                if len(self.input_queues[source]) < 2:
                    self.input_queues[source].append(inputs.up_data[source])
                else:
                    status_set |= STATUS_LOST
                    self.counts["lost_samples"] += 1
                    if self.flushing:
                        self.counts["lost_in_flush"] += 1

        # Forward queue
        if tx_fire:
            self.forward_queue.popleft()
        if self.issue_pending is not None:
            self.forward_queue.append(self.issue_pending)
            if len(self.forward_queue) > 4:
                raise ModelError("cycle %d: forward queue overflow" % self.cycle)
        self.issue_pending = issued

        # Block state
        self.last_issue = issued is not None and self.beat == BLOCK_BEATS - 1
        if issued is not None:
            self.pairs_issued[self.beat & 3] += 1
            self.beat += 1
            if self.beat == 512:
                self.reading = False
                self.block += 1
                self.counts["blocks_sent"] += 1
        if starting:
            self.reading = True
            self.beat = 0
            self.pairs_issued = [0, 0, 0, 0]
            self.counts["blocks_started"] += 1
            backlog = max(count + len(queue) for count, queue in zip(self.written, self.input_queues))
            self.block_backlog.append((self.cycle, self.block, backlog - 192 * self.block))
        if self.flushing and idle:
            self.written = [0, 0, 0, 0]
            self.block = 0
            self.flushing = False
            self.counts["restarts"] += 1
        elif overrun:
            if not self.flushing:
                self.counts["flushes"] += 1
            self.flushing = True
        return status_set

    # clk_reg domain
    def register_drive(self, inputs):
        if not inputs.rst_reg_n:
            self.register_sync = [0, 0]
            self.reset_register_state()

    def register_cycle(self, inputs, rst_n_pin):
        pin = inputs.rst_reg_n
        if self.register_in_reset():
            if self.throttle_in and not self.core_in_reset():
                self.counts["throttle_register_reset_cycles"] += 1
            self.reset_register_state()
            self.register_sync = [pin, self.register_sync[0]]
            return
        reset_active = not self.reset_sync[1]
        ack_seen = self.ack_sync[1]
        if self.front_state == IDLE:
            if inputs.req and not self.reg_ack and ack_seen and not reset_active:
                self.counts["requests_waiting_for_acknowledge_low"] += 1
            if inputs.req and not self.reg_ack and not ack_seen and not reset_active:
                self.counts["transfers_started"] += 1
                self.captured = (inputs.we, inputs.addr, inputs.wdata, self.counts["transfers_started"])
                self.core_request = 1
                self.reset_seen = 0
                self.ack_low_seen = 0
                self.front_state = REQUEST
        elif self.front_state == REQUEST:
            take = ack_seen and not reset_active and (not self.reset_seen or self.ack_low_seen)
            if reset_active:
                self.ack_low_seen = int(not ack_seen)
            elif self.reset_seen and not ack_seen:
                self.ack_low_seen = 1
            if reset_active:
                self.reset_seen = 1
            if ack_seen and not take:
                self.counts["acknowledges_ignored"] += 1
            if take:
                self.hold_word = self.returned_word
                self.hold_known = self.returned_known
                self.reg_ack = 1
                self.core_request = 0
                self.front_state = ACKNOWLEDGE
                self.counts["transfers_done"] += 1
        else:
            if not inputs.req:
                self.reg_ack = 0
                self.front_state = IDLE
        self.ack_sync = [self.core_ack, self.ack_sync[0]]
        self.reset_sync = [rst_n_pin, self.reset_sync[0]]
        self.register_sync = [pin, self.register_sync[0]]


# Time-ordered simulation of both clocks
class Simulation:
    def __init__(self, model, bench, clock_period, register_period, register_phase):
        self.model = model
        self.bench = bench
        self.clock_period = clock_period
        self.register_period = register_period
        self.register_phase = register_phase
        self.clock_edge = 1
        self.clock_drive = 0
        self.register_edge = 1
        self.register_drive = 0
        self.clock_inputs = None
        self.register_inputs = None
        self.rst_n_pin = 0
        self.clock_history = deque(maxlen=4)
        self.register_history = deque(maxlen=4)
        self.clock_history.append(model.clock_outputs())
        self.recorder = None

    def next_event(self):
        times = (
            (self.clock_edge * self.clock_period, 0),
            (self.clock_drive * self.clock_period + 2000, 1),
            (self.register_edge * self.register_period + self.register_phase, 2),
            (self.register_drive * self.register_period + self.register_phase + 2000, 3),
        )
        return min(times)

    def run_clock_cycles(self, count):
        target = self.clock_drive + count
        while self.clock_drive < target:
            self.step_event()

    def step_event(self):
        time, kind = self.next_event()
        model = self.model
        if kind == 0:
            model.clock_cycle(self.clock_inputs)
            outputs = model.clock_outputs()
            self.clock_history.append(outputs)
            self.clock_edge += 1
        elif kind == 1:
            cycle = self.clock_drive
            inputs, pins = self.bench.clock_inputs(cycle)
            self.clock_inputs = inputs
            self.rst_n_pin = pins.rst_n
            if self.recorder is not None:
                self.recorder.clock_line(cycle, pins, self.clock_history[-1])
            self.clock_drive += 1
        elif kind == 2:
            model.register_cycle(self.register_inputs, self.rst_n_pin)
            self.register_edge += 1
        else:
            cycle = self.register_drive
            inputs, pins = self.bench.register_inputs(cycle)
            self.register_inputs = inputs
            model.register_drive(inputs)
            outputs = model.register_outputs()
            self.register_history.append(outputs)
            if self.recorder is not None:
                self.recorder.register_line(cycle, pins, outputs)
            self.register_drive += 1
