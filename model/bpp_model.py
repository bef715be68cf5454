# Bauchite-BPP reference model

import math

POINTS = 512
PAIRS = 256
BEATS = 256
SAMPLES = 2048
BLOCKS = 7
SKIPPED_BLOCK = 3
STAGES = 9
TWIDDLE_ONE = 16384
PHASOR_ONE = 16384
SAMPLE_SCALE = 128

SPECTRUM_W = 16
PRODUCT_SHIFT = 4
ESTIMATE_W = 20
DIAG_SHIFT = 4
DIAG_W = 15
METRIC_SHIFT = 8
METRIC_W = 16
NORM_W = 16
RECIPROCAL_W = 17
RECIPROCAL_SHIFT = 45
WEIGHT_W = 18
TAP_W = 12
TAP_BASE_SHIFT = 31

ENTRIES = ("xx", "xy", "yx", "yy")


# integer arithmetic

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return min(max(value, low), high)


def usat(value, width):
    return min(max(value, 0), (1 << width) - 1)


def wrap(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def bitrev(value, bits):
    result = 0
    for _ in range(bits):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def bitrev8(value):
    return bitrev(value, 8)


def field(value, width):
    return value & ((1 << width) - 1)


def signed(value, width):
    return wrap(value, width)


# complex arithmetic on (re, im) pairs

def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def cneg(a):
    return (-a[0], -a[1])


def cmap(function, a):
    return (function(a[0]), function(a[1]))


# twiddle factors

def twiddle(m, span):
    angle = math.pi * m / span
    return (round(TWIDDLE_ONE * math.cos(angle)), round(-TWIDDLE_ONE * math.sin(angle)))


TWIDDLES = {}
for _stage in range(STAGES):
    _span = (POINTS // 2) >> _stage
    TWIDDLES[_span] = [twiddle(m, _span) for m in range(_span)]


# engine

def butterfly_stages(elements):
    x = [cmap(lambda v: wrap(v, SPECTRUM_W), element) for element in elements]
    for stage in range(STAGES):
        span = (POINTS // 2) >> stage
        table = TWIDDLES[span]
        for i in range(POINTS):
            m = i % (2 * span)
            if m >= span:
                continue
            u = cadd(x[i], x[i + span])
            v = csub(x[i], x[i + span])
            x[i] = cmap(lambda value: wrap(round_shift(value, 1), SPECTRUM_W), u)
            t = cmap(lambda value: round_shift(value, 1), v)
            product = cmul(t, table[m])
            x[i + span] = cmap(lambda value: wrap(round_shift(value, 14), SPECTRUM_W), product)
    return x


def engine_block(in_a, in_b, inverse=False):
    """Run one block as the engine sees it: cycle n carries x[n] on path A and
    x[n + 256] on path B. Returns the output pairs in engine order."""
    elements = list(in_a) + list(in_b)
    if inverse:
        elements = [cmap(lambda v: wrap(v, SPECTRUM_W), conj(e)) for e in elements]
    x = butterfly_stages(elements)
    pairs = []
    for p in range(PAIRS):
        low = bitrev8(p)
        a = x[bitrev(low, STAGES)]
        b = x[bitrev(low + PAIRS, STAGES)]
        if inverse:
            a = cmap(lambda v: wrap(v, SPECTRUM_W), conj(a))
            b = cmap(lambda v: wrap(v, SPECTRUM_W), conj(b))
        pairs.append((a, b))
    return pairs


def pairs_to_natural(pairs):
    natural = [None] * POINTS
    for p, (a, b) in enumerate(pairs):
        natural[bitrev8(p)] = a
        natural[bitrev8(p) + PAIRS] = b
    return natural


def natural_to_pairs(natural):
    return [(natural[bitrev8(p)], natural[bitrev8(p) + PAIRS]) for p in range(PAIRS)]


def transform(elements, inverse=False):
    """Natural-order transform of 512 elements through the engine."""
    pairs = engine_block(elements[:PAIRS], elements[PAIRS:], inverse)
    return pairs_to_natural(pairs)


# sample bus

def unpack_beat(word):
    samples = []
    for slot in range(16):
        value = (word >> (16 * slot)) & 0xFFFF
        samples.append((signed(value & 0xFF, 8), signed(value >> 8, 8)))
    return samples[:8], samples[8:]


def pack_beat(x_samples, y_samples):
    word = 0
    for slot, (i, q) in enumerate(list(x_samples) + list(y_samples)):
        word |= (field(i, 8) | (field(q, 8) << 8)) << (16 * slot)
    return word


def unpack_burst(beats):
    x_samples = []
    y_samples = []
    for word in beats:
        x_part, y_part = unpack_beat(word)
        x_samples.extend(x_part)
        y_samples.extend(y_part)
    return x_samples, y_samples


def pack_burst(x_samples, y_samples):
    return [pack_beat(x_samples[8 * w:8 * w + 8], y_samples[8 * w:8 * w + 8])
            for w in range(BEATS)]


# block schedule

def forward_inputs(samples, block):
    start = (POINTS // 2) * block
    scaled = [(i * SAMPLE_SCALE, q * SAMPLE_SCALE) for i, q in samples[start:start + POINTS]]
    return scaled[:PAIRS], scaled[PAIRS:]


def preamble_sign(block, k):
    return -1 if (block * k) % 2 else 1


def polarization_sign(block):
    return 1 if block < SKIPPED_BLOCK else -1


# correlator

def scale(value, sign):
    return (value[0] * sign, value[1] * sign)


def correlate_bin(estimate, x_value, y_value, px, py, block, k):
    rx = scale(px, preamble_sign(block, k))
    ry = scale(py, preamble_sign(block, k) * polarization_sign(block))
    products = (cmul(x_value, conj(rx)), cmul(x_value, conj(ry)),
                cmul(y_value, conj(rx)), cmul(y_value, conj(ry)))
    updated = []
    for old, product in zip(estimate, products):
        term = cmap(lambda v: round_shift(v, PRODUCT_SHIFT), product)
        updated.append(cmap(lambda v: sat(v, ESTIMATE_W), cadd(old, term)))
    return tuple(updated)


def diagonal_sum(estimate):
    total = cadd(estimate[0], estimate[3])
    return cmap(lambda v: sat(round_shift(v, DIAG_SHIFT), DIAG_W), total)


# peak search

def peak_search(time_samples):
    best_mag = -1
    best_offset = 0
    for offset, (re, im) in enumerate(time_samples):
        mag = re * re + im * im
        if mag > best_mag:
            best_mag = mag
            best_offset = offset
    return best_offset, usat(best_mag >> METRIC_SHIFT, METRIC_W), best_mag


# inverter

def invert_bin(estimate, phasor, gain):
    """Return the four taps (xx, xy, yx, yy) of one bin and the intermediate values."""
    a, b, c, d = estimate
    det = csub(cmul(a, d), cmul(b, c))

    k = 0
    while not all(-(1 << 15) <= (v >> k) < (1 << 15) for v in det):
        k += 1
    dn = (det[0] >> k, det[1] >> k)

    q = dn[0] * dn[0] + dn[1] * dn[1]
    if q == 0:
        u = 0
    else:
        u = min((1 << RECIPROCAL_SHIFT) // q, (1 << RECIPROCAL_W) - 1)

    w1 = cmap(lambda v: sat(round_shift(v * u, 15), WEIGHT_W), conj(dn))
    w2 = cmap(lambda v: sat(round_shift(v, 14), WEIGHT_W), cmul(phasor, w1))

    shift = max(TAP_BASE_SHIFT + k - gain, 0)
    adjugate = (d, cneg(b), cneg(c), a)
    taps = tuple(cmap(lambda v: sat(round_shift(v, shift), TAP_W), cmul(entry, w2))
                 for entry in adjugate)
    detail = {"det": det, "k": k, "dn": dn, "q": q, "u": u, "w1": w1, "w2": w2, "shift": shift}
    return taps, detail


# whole burst

class BurstResult:
    pass


def process_burst(beats, preamble_x, preamble_y, phasors, gain):
    """Run one burst of 256 beats. preamble_x, preamble_y and phasors are
    per-bin (re, im) lists in natural bin order."""
    result = BurstResult()
    x_samples, y_samples = unpack_burst(beats)

    # transform X0 Y0 ... X6 Y6
    result.spectra = []
    spectra_x = []
    spectra_y = []
    for block in range(BLOCKS):
        for samples, store in ((x_samples, spectra_x), (y_samples, spectra_y)):
            pairs = engine_block(*forward_inputs(samples, block))
            result.spectra.append(pairs)
            store.append(pairs_to_natural(pairs))

    # accumulate the estimate
    zero = ((0, 0),) * 4
    estimate = [zero] * POINTS
    for block in range(BLOCKS):
        if block == SKIPPED_BLOCK:
            continue
        for k in range(POINTS):
            estimate[k] = correlate_bin(estimate[k], spectra_x[block][k], spectra_y[block][k],
                                        preamble_x[k], preamble_y[k], block, k)
    result.estimate = estimate

    # sum the diagonal and transform back
    result.diag = [diagonal_sum(entry) for entry in estimate]
    result.ifft = engine_block(result.diag[:PAIRS], result.diag[PAIRS:], inverse=True)
    result.time = pairs_to_natural(result.ifft)
    result.offset, result.metric, result.peak_mag = peak_search(result.time)

    # invert every bin
    result.taps = []
    result.inverter = []
    for k in range(POINTS):
        taps, detail = invert_bin(estimate[k], phasors[k], gain)
        result.taps.append(taps)
        result.inverter.append(detail)
    result.tap_words = [pack_tap_word(result.taps[2 * m], result.taps[2 * m + 1])
                        for m in range(POINTS // 2)]
    return result


# packing

def pack_complex(value, width):
    return field(value[0], width) | (field(value[1], width) << width)


def unpack_complex(word, width):
    return (signed(word & ((1 << width) - 1), width), signed(word >> width, width))


def pack_pair(a, b):
    return pack_complex(a, 16) | (pack_complex(b, 16) << 32)


def unpack_pair(word):
    return unpack_complex(word & 0xFFFFFFFF, 16), unpack_complex(word >> 32, 16)


def pack_estimate_bin(entries):
    word = 0
    for index, entry in enumerate(entries):
        word |= pack_complex(entry, ESTIMATE_W) << (40 * index)
    return word


def unpack_estimate_bin(word):
    return tuple(unpack_complex((word >> (40 * index)) & ((1 << 40) - 1), ESTIMATE_W)
                 for index in range(4))


def pack_estimate_pair(estimate, pair):
    low = pack_estimate_bin(estimate[bitrev8(pair)])
    high = pack_estimate_bin(estimate[bitrev8(pair) + PAIRS])
    return low | (high << 160)


def pack_taps_bin(taps):
    word = 0
    for index, tap in enumerate(taps):
        word |= pack_complex(tap, TAP_W) << (24 * index)
    return word


def unpack_taps_bin(word):
    return tuple(unpack_complex((word >> (24 * index)) & 0xFFFFFF, TAP_W) for index in range(4))


def pack_tap_word(even_taps, odd_taps):
    return pack_taps_bin(even_taps) | (pack_taps_bin(odd_taps) << 96)


def pack_timing(offset, metric):
    return (field(offset, 9) << 16) | field(metric, 16)


def preamble_entries(preamble_x, preamble_y):
    entries = []
    for index in range(2 * PAIRS):
        k = bitrev8(index // 2) + PAIRS * (index % 2)
        entries.append(pack_complex(preamble_x[k], 8) | (pack_complex(preamble_y[k], 8) << 16))
    return entries


def preamble_from_entries(entries):
    preamble_x = [None] * POINTS
    preamble_y = [None] * POINTS
    for index, entry in enumerate(entries):
        k = bitrev8(index // 2) + PAIRS * (index % 2)
        preamble_x[k] = unpack_complex(entry & 0xFFFF, 8)
        preamble_y[k] = unpack_complex(entry >> 16, 8)
    return preamble_x, preamble_y


def phasor_entries(phasors):
    # word w holds bins 2w and 2w + 1, so entry i is bin i
    return [pack_complex(phasor, 16) for phasor in phasors]


def phasor_from_entries(entries):
    return [unpack_complex(entry, 16) for entry in entries]
