# =============================================================================
# osc_env.py
# Link and register port models around the slice
# =============================================================================

from collections import deque

from osc_math import join_word, split_return_beats

FULL_SCALE = (32767, -32768, -32767)


def random_component(rng, full_scale_rate):
    if rng.random() < full_scale_rate:
        return rng.choice(FULL_SCALE)
    return rng.randint(-32768, 32767)


def random_word(rng, full_scale_rate):
    return join_word(random_component(rng, full_scale_rate), random_component(rng, full_scale_rate))


# Uplink sources
class Uplinks:
    """Valid-only sources. Input n presents a sample in cycle c when it is
    active and its repeating pattern has a one at (c - start)."""

    def __init__(self, rng, pattern=(1, 0, 0), full_scale_rate=0.1):
        self.rng = rng
        self.patterns = [tuple(pattern)] * 4
        self.starts = [None] * 4
        self.stops = [None] * 4
        self.gaps = [[] for _ in range(4)]
        self.bursts = [[] for _ in range(4)]
        self.forced = {}
        self.last = [-10] * 4
        self.full_scale_rate = full_scale_rate
        self.presented = 0
        self.used = None

    def start(self, cycle, inputs=range(4)):
        for source in inputs:
            self.starts[source] = cycle
            self.stops[source] = None

    def stop(self, cycle, inputs=range(4)):
        for source in inputs:
            self.stops[source] = cycle

    def stopped(self, cycle):
        return all(start is None or (stop is not None and stop <= cycle)
                   for start, stop in zip(self.starts, self.stops))

    def active(self, source, cycle):
        start = self.starts[source]
        if start is None or cycle < start:
            return False
        stop = self.stops[source]
        if stop is not None and cycle >= stop:
            return False
        for first, last in self.gaps[source]:
            if first <= cycle < last:
                return False
        pattern = self.patterns[source]
        return bool(pattern[(cycle - start) % len(pattern)])

    def in_burst(self, source, cycle):
        return any(first <= cycle < last for first, last in self.bursts[source])

    def inputs(self, cycle):
        """A burst presents a sample in every cycle, above the rate limit."""
        valid = 0
        data = [0, 0, 0, 0]
        forced = self.forced.get(cycle, 0)
        for source in range(4):
            present = self.active(source, cycle) or bool(forced >> source & 1)
            if self.in_burst(source, cycle):
                present = True
            elif present and cycle - self.last[source] < 2:
                if forced >> source & 1:
                    raise ValueError("forced sample breaks the input rate rule")
                present = False
            if present:
                valid |= 1 << source
                data[source] = self.draw()
                self.last[source] = cycle
                self.presented += 1
        return valid, data

    # With a set in `used`, no sample value repeats on any input
    def draw(self):
        word = random_word(self.rng, self.full_scale_rate)
        while self.used is not None and word in self.used:
            word = random_word(self.rng, self.full_scale_rate)
        if self.used is not None:
            self.used.add(word)
        return word


# Forward-transform engine
class ForwardEngine:
    """Takes fwd_tx beats, returns each complete block after a latency as
    tagged bins with an identity transform (bin k = sample k). Blocks in
    split_blocks pair bins k and k + 128 under bin tag k."""

    def __init__(self, rng, latency=24, gap_rate=0.0, drop_rate=0.0, stall_on_wait=True, capacity=3):
        self.rng = rng
        self.capacity = capacity
        self.latency = latency
        self.gap_rate = gap_rate
        self.drop_rate = drop_rate
        self.stall_on_wait = stall_on_wait
        self.collecting = None
        self.first_cycle = None
        self.blocks = deque()
        self.output = None
        self.output_index = 0
        self.offering = False
        self.tx_ready = 0
        self.rx_valid = 0
        self.serial = 0
        self.tag_inputs = {}
        self.split_blocks = set()
        self.gap_windows = []
        self.ready_windows = []
        self.completed = []
        self.partial_dropped = 0
        self.blocks_returned = 0

    def held(self):
        return len(self.blocks) + (1 if self.output is not None else 0)

    def empty(self):
        return self.collecting is None and not self.blocks and self.output is None

    def restart_output(self, cycle):
        if self.output is not None:
            self.blocks.appendleft((cycle, self.output))
        self.output = None
        self.offering = False

    def observe(self, cycle, outputs):
        if self.tx_ready and outputs.tx_valid:
            if outputs.tx_first:
                if self.collecting is not None:
                    self.partial_dropped += 1
                self.collecting = []
                self.first_cycle = cycle
            if self.collecting is not None:
                self.collecting.append(outputs.tx_data)
                if len(self.collecting) == 512:
                    self.serial += 1
                    if self.serial in self.split_blocks:
                        bins = [[0] * 256 for _ in range(4)]
                        for beat, data in enumerate(self.collecting):
                            bins[beat % 4][2 * (beat // 4)] = data & 0xFFFFFFFF
                            bins[beat % 4][2 * (beat // 4) + 1] = data >> 32
                        beats = split_return_beats(bins)
                    else:
                        beats = []
                        for beat, data in enumerate(self.collecting):
                            tag = self.tag_inputs.get((self.serial, beat), beat % 4)
                            beats.append((tag, 2 * (beat // 4), data))
                    self.blocks.append((cycle + self.latency, beats))
                    self.completed.append((self.first_cycle, list(self.collecting)))
                    self.collecting = None
        if self.rx_valid and outputs.rx_ready:
            self.output_index += 1
            self.offering = False
            if self.output_index == 512:
                self.output = None
                self.blocks_returned += 1
        waited = self.rx_valid and not outputs.rx_ready
        return waited

    def drive(self, cycle, waited):
        if self.output is None and self.blocks and self.blocks[0][0] <= cycle:
            self.output = self.blocks.popleft()[1]
            self.output_index = 0
            self.offering = False
        in_gap = any(first <= cycle < last for first, last in self.gap_windows)
        if self.output is not None and not self.offering and not in_gap:
            if self.rng.random() >= self.gap_rate:
                self.offering = True
        self.rx_valid = 1 if self.offering else 0
        beat = self.output[self.output_index] if self.offering else (0, 0, 0)
        ready = self.held() < self.capacity
        if self.stall_on_wait and waited:
            ready = False
        if any(first <= cycle < last for first, last in self.ready_windows):
            ready = False
        if self.drop_rate and self.rng.random() < self.drop_rate:
            ready = False
        self.tx_ready = 1 if ready else 0
        return self.tx_ready, self.rx_valid, beat


# Inverse-transform engine
class InverseSink:
    def __init__(self, rng, drop_rate=0.0):
        self.rng = rng
        self.drop_rate = drop_rate
        self.low_windows = []
        self.low_cycles = set()

    def ready(self, cycle):
        if cycle in self.low_cycles:
            return 0
        if any(first <= cycle < last for first, last in self.low_windows):
            return 0
        if self.drop_rate and self.rng.random() < self.drop_rate:
            return 0
        return 1


# Register port driver
class RegisterOp:
    __slots__ = ("write", "address", "data", "callback", "not_before", "result")

    def __init__(self, write, address, data=0, callback=None, not_before=0):
        self.write = write
        self.address = address
        self.data = data
        self.callback = callback
        self.not_before = not_before
        self.result = None


class RegisterDriver:
    """Four-phase requester. It reacts to reg_ack as compared in the
    previous clk_reg cycle."""

    def __init__(self):
        self.ops = deque()
        self.state = "idle"
        self.current = None
        self.completed = 0
        self.weight_address = 0
        self.weight_valid = False
        self.weight_history = {}
        self.offsets_written = [0]

    def idle(self):
        return self.state == "idle" and not self.ops

    def push(self, op):
        self.ops.append(op)

    def push_front(self, op):
        self.ops.appendleft(op)

    def inputs(self, cycle, previous_ack, previous_rdata):
        if self.state == "request" and previous_ack:
            op = self.current
            op.result = previous_rdata
            self.completed += 1
            self.note(op)
            self.state = "release"
            if op.callback is not None:
                op.callback(op)
        elif self.state == "release" and not previous_ack:
            self.state = "idle"
            self.current = None
        if self.state == "idle" and self.ops and self.ops[0].not_before <= cycle and not previous_ack:
            self.current = self.ops.popleft()
            self.state = "request"
        if self.state == "request":
            op = self.current
            return 1, op.write, op.address, op.data
        return 0, 0, 0, 0

    def note(self, op):
        if not op.write:
            return
        if op.address == 1:
            self.offsets_written.append(op.data)
        elif op.address == 2:
            self.weight_address = op.data & 0x7FF
            self.weight_valid = True
        elif op.address == 3 and self.weight_valid:
            key = (self.weight_address >> 9, self.weight_address & 0x1FF)
            self.weight_history.setdefault(key, []).append(op.data)
            self.weight_address = (self.weight_address + 1) & 0x7FF

    def core_reset(self):
        self.weight_valid = False
        self.offsets_written.append(0)


# Throttle pin of the ECO revision
class ThrottleSource:
    """spare_in[0] from the power controller. It is high in windows
    (first, last, high, low): held for the whole window when low is 0,
    else high for `high` cycles and low for `low` cycles in turn."""

    def __init__(self):
        self.windows = []

    def hold(self, first, last):
        self.windows.append((first, last, 1, 0))

    def toggle(self, first, last, high, low):
        self.windows.append((first, last, high, low))

    def release(self, cycle):
        self.windows = [(first, min(last, cycle), high, low) for first, last, high, low in self.windows]

    def level(self, cycle):
        for first, last, high, low in self.windows:
            if first <= cycle < last:
                if not low or (cycle - first) % (high + low) < high:
                    return 1
        return 0
