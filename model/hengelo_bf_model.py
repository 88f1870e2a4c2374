from dataclasses import dataclass, field

# SIZES
ELEMENTS = 64
BANDS = 4
BEAMS = 96
TAPS = ELEMENTS + BEAMS - 1
KERNEL_WORDS = 256
SAMPLES_PER_BIN = ELEMENTS * BANDS
LANES = 3
LEGAL_LANES = (2, 3, 4, 6, 8)
WEIGHT_ENTRIES = 16
ACCUMULATOR_BITS = 40


# WORD HELPERS
def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def split_word(word):
    """Return the signed (I, Q) halves of a 32-bit word."""
    return signed(word >> 16, 16), signed(word, 16)


def join_word(real, imag):
    return ((real & 0xFFFF) << 16) | (imag & 0xFFFF)


def saturate(value, low, high):
    if value < low:
        return low, True
    if value > high:
        return high, True
    return value, False


def msb(value):
    return value.bit_length() - 1


# BAND INPUT
def round_q15(product):
    rounded = (product + (1 << 14)) >> 15
    return saturate(rounded, -32768, 32767)[0]


def band_input(sample_word, coefficient_word):
    """Shade one sample: full complex product, round half up at bit 15, saturate to 16 bits."""
    x_real, x_imag = split_word(sample_word)
    c_real, c_imag = split_word(coefficient_word)
    real = x_real * c_real - x_imag * c_imag
    imag = x_real * c_imag + x_imag * c_real
    return round_q15(real), round_q15(imag)


# CONVOLUTION
def convolve_direct(elements, kernel):
    """y[k] = sum over n of x'[n] h[k - n + 63], as complex integers."""
    beams = []
    for k in range(BEAMS):
        real = 0
        imag = 0
        for n in range(ELEMENTS):
            a, b = elements[n]
            c, d = kernel[k - n + ELEMENTS - 1]
            real += a * c - b * d
            imag += a * d + b * c
        beams.append((real, imag))
    return beams


def kernel_presums(c, d):
    return c, d - c, c + d


def convolve_karatsuba(elements, kernel, lanes=LANES):
    """The lane array schedule: groups of beams, taps from n = 63 down to 0, three products a tap."""
    if lanes not in LEGAL_LANES:
        raise ValueError(f"LANES = {lanes} is not legal")
    groups = BEAMS // lanes
    limit = 1 << (ACCUMULATOR_BITS - 1)

    # start register, loaded when RUN rises
    start = [kernel_presums(*kernel[index]) for index in range(lanes)]
    beams = [None] * BEAMS
    chain = list(start)
    reads = 0
    read_index = lanes

    for group in range(groups):
        preload = []
        sum_real = [0] * lanes
        sum_imag = [0] * lanes

        for tap in range(ELEMENTS):
            n = ELEMENTS - 1 - tap
            a, b = elements[n]
            sample_sum = a + b

            for lane in range(lanes):
                c, d_minus_c, c_plus_d = chain[lane]
                assert kernel_presums(*kernel[lanes * group + lane + ELEMENTS - 1 - n]) == chain[lane]
                k1 = c * sample_sum
                k2 = a * d_minus_c
                k3 = b * c_plus_d
                sum_real[lane] += k1 - k3
                sum_imag[lane] += k1 + k2
                assert -limit <= sum_real[lane] < limit and -limit <= sum_imag[lane] < limit

            # shift towards lane 0, one new coefficient at lane LANES-1
            if tap < ELEMENTS - 1:
                entry = kernel_presums(*kernel[read_index])
                read_index += 1
                reads += 1
                chain = chain[1:] + [entry]
                if len(preload) < lanes:
                    preload.append(entry)

        for lane in range(lanes):
            beams[lanes * group + lane] = (sum_real[lane], sum_imag[lane])
        chain = preload
        read_index = lanes * (group + 2)

    assert reads == groups * (ELEMENTS - 1)
    return beams


def convolve(elements, kernel, lanes=LANES):
    direct = convolve_direct(elements, kernel)
    karatsuba = convolve_karatsuba(elements, kernel, lanes)
    assert direct == karatsuba, "Karatsuba lane schedule disagrees with the direct convolution"
    return direct


# SCALING AND DETECTION
def beam_scale(value, shift):
    if shift:
        value = (value + (1 << (shift - 1))) >> shift
    return saturate(value, -32768, 32767)


def detect(real, imag, shift):
    power = real * real + imag * imag
    if shift:
        power = (power + (1 << (shift - 1))) >> shift
    return saturate(power, 0, 65535)


# PARTITION
@dataclass
class BandTables:
    shading: list            # shading[set][element], 32-bit words
    kernel: list             # 256 words, h[0..158] used
    beam_shift: int = 16
    det_shift: int = 16
    overflow: bool = False


def band_range_bin(tables, samples, shading_set, lanes=LANES):
    """One band, one range bin: 64 sample words in element order, returns 96 beam values."""
    elements = [band_input(samples[n], tables.shading[shading_set][n]) for n in range(ELEMENTS)]
    kernel = [split_word(tables.kernel[index]) for index in range(TAPS)]
    values = []
    for real, imag in convolve(elements, kernel, lanes):
        scaled_real, overflow_real = beam_scale(real, tables.beam_shift)
        scaled_imag, overflow_imag = beam_scale(imag, tables.beam_shift)
        value, overflow_power = detect(scaled_real, scaled_imag, tables.det_shift)
        tables.overflow |= overflow_real or overflow_imag or overflow_power
        values.append(value)
    return values


# COMPOUNDER
def weight_index(window):
    s1 = sum(window)
    s2 = sum(value * value for value in window)
    variance81 = 9 * s2 - s1 * s1
    assert variance81 >= 0
    if variance81 == 0:
        return 0
    return min(max(msb(variance81) - msb(s1 * s1) + 12, 0), 15)


def compound_pixel(values, weights):
    """values[b] is the centre beam value of band b, weights[b] its weight."""
    numerator = sum(weight * value for weight, value in zip(weights, values))
    total = sum(weights)
    if total == 0:
        return 0
    pixel = (2 * numerator + total) // (2 * total)
    assert 0 <= pixel <= 0xFFFF
    return pixel


def compound_row(lines, row, weight_map):
    """lines[b][line][beam] holds the beam values of the ping so far, row is the row to emit."""
    last = len(lines[0]) - 1
    rows = [min(max(row + offset, 0), last) for offset in (-1, 0, 1)]
    pixels = []
    for k in range(BEAMS):
        columns = [min(max(k + offset, 0), BEAMS - 1) for offset in (-1, 0, 1)]
        centres = []
        weights = []
        for band in range(BANDS):
            window = [lines[band][line][beam] for line in rows for beam in columns]
            weights.append(weight_map[band][weight_index(window)])
            centres.append(lines[band][row][k])
        pixels.append(compound_pixel(centres, weights))
    return pixels


# TOP LEVEL
def ping_bins(ping_length):
    return 4096 if ping_length == 0 else ping_length


def weight_words(weight_map):
    """Pack weight_map[b][q] into the 16 WEIGHT register words, band-major."""
    words = []
    for band in range(BANDS):
        for word in range(4):
            packed = 0
            for byte in range(4):
                packed |= (weight_map[band][4 * word + byte] & 0xFF) << (8 * byte)
            words.append(packed)
    return words


@dataclass
class Ping:
    ping_length: int         # PING_LENGTH register value taken at the first sample
    shading_set: int         # active set during the ping
    samples: list            # 32-bit words in arrival order, whole range bins only
    dropped: set = field(default_factory=set)   # range bins of the stream that the partitions' guard dropped

    @property
    def range_bins(self):
        assert len(self.samples) % SAMPLES_PER_BIN == 0
        return len(self.samples) // SAMPLES_PER_BIN

    @property
    def kept(self):
        return [index for index in range(self.range_bins) if index not in self.dropped]

    @property
    def complete(self):
        """The last range bin arrived and was kept, so row R-1 is replayed."""
        last = ping_bins(self.ping_length) - 1
        return self.range_bins == last + 1 and last not in self.dropped


@dataclass
class Result:
    pixels: list = field(default_factory=list)
    beams: list = field(default_factory=list)    # beams[bin][band][beam], kept bins of every ping in order
    overflow: list = field(default_factory=list)


def run(bands, weight_map, pings, lanes=LANES):
    """bands[b] is a BandTables, weight_map[b][q] the weights, pings in order.

    A ping that holds fewer range bins than its length was stopped by clearing RUN and gets no row R-1 replay.
    Dropped range bins are left out of the ping: its rows are numbered over the kept range bins, and a ping whose
    last range bin was dropped ends without a replay, like a stopped one.
    """
    result = Result()
    for ping in pings:
        assert ping.range_bins <= ping_bins(ping.ping_length)
        assert all(0 <= index < ping.range_bins for index in ping.dropped)
        lines = [[] for _ in range(BANDS)]
        for row, bin_index in enumerate(ping.kept):
            words = ping.samples[bin_index * SAMPLES_PER_BIN:(bin_index + 1) * SAMPLES_PER_BIN]
            bin_beams = []
            for band in range(BANDS):
                band_samples = words[band::BANDS]
                values = band_range_bin(bands[band], band_samples, ping.shading_set, lanes)
                lines[band].append(values)
                bin_beams.append(values)
            result.beams.append(bin_beams)

            if row >= 1:
                result.pixels += compound_row(lines, row - 1, weight_map)

        if ping.complete:
            result.pixels += compound_row(lines, len(ping.kept) - 1, weight_map)

    result.overflow = [int(band.overflow) for band in bands]
    return result


# VECTOR FILES
def read_hex(path):
    """Read a hex vector file as written by make_cases.py, skipping comments."""
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values += [int(token, 16) for token in text.split()]
    return values


def write_hex(path, values, digits, title):
    with open(path, "w") as handle:
        handle.write(f"// {title}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")

