# =============================================================================
# osc_math.py
# Block arithmetic reference without cycle timing
# =============================================================================

BLOCK_STEP = 192
BLOCK_SAMPLES = 256
BEATS = 512
WORD_MASK = 0xFFFFFFFF


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def split_word(word):
    return signed16(word >> 16), signed16(word)


def join_word(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def multiply(weight, sample):
    weight_real, weight_imag = split_word(weight)
    sample_real, sample_imag = split_word(sample)
    real = sat16((weight_real * sample_real - weight_imag * sample_imag + (1 << 14)) >> 15)
    imag = sat16((weight_real * sample_imag + weight_imag * sample_real + (1 << 14)) >> 15)
    return real, imag


def accumulate(total, product):
    return sat16(total[0] + product[0]), sat16(total[1] + product[1])


# Framing
def frame_block(streams, block):
    start = BLOCK_STEP * block
    return [list(stream[start:start + BLOCK_SAMPLES]) for stream in streams]


def send_beats(samples):
    beats = []
    for beat in range(BEATS):
        pair = beat // 4
        source = samples[beat % 4]
        beats.append(source[2 * pair] | (source[2 * pair + 1] << 32))
    return beats


# Forward transform stand-in
def identity_transform(samples):
    return [list(row) for row in samples]


def return_beats(bins, tag_inputs=None):
    """Bins 2p and 2p + 1 of one input in each beat, even bin in the tag."""
    beats = []
    for beat in range(BEATS):
        pair = beat // 4
        source = beat % 4
        tag = source if tag_inputs is None else tag_inputs.get(beat, source)
        data = bins[source][2 * pair] | (bins[source][2 * pair + 1] << 32)
        beats.append((tag, 2 * pair, data))
    return beats


def split_return_beats(bins):
    """An engine that pairs bins k and k + 128 and tags the beat with bin k,
    k = t div 4: input tags right, bin tags wrong from beat 4 on."""
    beats = []
    for beat in range(BEATS):
        low = beat // 4
        source = beat % 4
        data = bins[source][low] | (bins[source][low + 128] << 32)
        beats.append((source, low, data))
    return beats


# Combiner
def combine(beats, weight_of, offsets):
    """beats: the 64-bit data of beats 0..511 in block order. Beat t is
    taken as input t mod 4, bins 2p and 2p + 1 with p = t div 4, whatever
    its tags say. weight_of(beat, lane, beam, input, pair) gives the weight
    word. Returns the 512 inverse-link words in readout order."""
    sums = [[None] * 256 for _ in range(2)]
    for index, data in enumerate(beats):
        source = index % 4
        pair = index // 4
        for lane in range(2):
            sample = (data >> (32 * lane)) & WORD_MASK
            output_bin = (2 * pair + lane + offsets[source]) % 256
            for beam in range(2):
                weight = weight_of(index, lane, beam, source, pair)
                product = multiply(weight, sample)
                previous = sums[beam][output_bin]
                sums[beam][output_bin] = product if previous is None else accumulate(previous, product)
    words = []
    for output_bin in range(256):
        for beam in range(2):
            value = sums[beam][output_bin]
            words.append(0 if value is None else join_word(*value))
    return words


def block_words(samples, weight_of, offsets):
    beats = return_beats(identity_transform(samples))
    return combine([data for _, _, data in beats], weight_of, offsets)
