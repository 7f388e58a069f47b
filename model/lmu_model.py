import bisect
from operator import mul

SITES = 4
WINDOW = 1024
BURST_BITS = 148
REPLICA_WORDS = 148
LAGS = 144
GAIN_TAPS = 17
GAIN_ONE = 16384
MAX_OFFSET = 289
PAIRS = ((0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3))

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

# T(j, +1), T(j, 0), T(j, -1)
PHASE_TABLE = (
    (226, 62, 1),
    (244, 104, 4),
    (252, 152, 12),
    (255, 194, 30),
)

COSINE = (
    7, 7, 7, 7, 6, 6, 6, 5, 5, 4, 4, 3, 3, 2, 1, 1,
    0, -1, -1, -2, -3, -3, -4, -4, -5, -5, -6, -6, -6, -7, -7, -7,
    -7, -7, -7, -7, -6, -6, -6, -5, -5, -4, -4, -3, -3, -2, -1, -1,
    0, 1, 1, 2, 3, 3, 4, 4, 5, 5, 6, 6, 6, 7, 7, 7,
)

SINE = (
    0, 1, 1, 2, 3, 3, 4, 4, 5, 5, 6, 6, 6, 7, 7, 7,
    7, 7, 7, 7, 6, 6, 6, 5, 5, 4, 4, 3, 3, 2, 1, 1,
    0, -1, -1, -2, -3, -3, -4, -4, -5, -5, -6, -6, -6, -7, -7, -7,
    -7, -7, -7, -7, -6, -6, -6, -5, -5, -4, -4, -3, -3, -2, -1, -1,
)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def truncate_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return -quotient if (numerator < 0) != (denominator < 0) else quotient


def pack_sample(i, q):
    """sin_data word of a sample."""
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_sample(word):
    return signed(word >> 16, 16), signed(word, 16)


# burst bits

def burst_bits(words):
    """Bits b(0) to b(147) from the five BURST words, b(k) = bit k mod 32 of word k / 32."""
    return [(words[k // 32] >> (k % 32)) & 1 for k in range(BURST_BITS)]


def burst_words(bits):
    words = [0] * 5
    for k, bit in enumerate(bits):
        words[k // 32] |= (bit & 1) << (k % 32)
    return words


def as_bits(burst):
    """Accepts a 148-bit integer, a list of 148 bits or a list of five words."""
    if isinstance(burst, int):
        return [(burst >> k) & 1 for k in range(BURST_BITS)]
    burst = list(burst)
    if len(burst) == BURST_BITS:
        return [bit & 1 for bit in burst]
    if len(burst) == 5:
        return burst_bits(burst)
    raise ValueError("burst must be 148 bits or five words")


# replica

def replica(bits):
    """GMSK replica: 592 samples (I, Q) in -7..7 and the 148 packed bank words."""
    bits = as_bits(bits)
    symbols = [1 - 2 * (bits[k] ^ (bits[k - 1] if k else 1)) for k in range(BURST_BITS)]

    def symbol(k):
        return symbols[k] if 0 <= k < BURST_BITS else 1

    samples = []
    total = 0
    for m in range(BURST_BITS):
        if m >= 1:
            total += symbol(m - 2)
        for plus, zero, minus in PHASE_TABLE:
            phase = (256 * total + symbol(m - 1) * plus + symbol(m) * zero + symbol(m + 1) * minus) % 1024
            index = ((phase + 8) // 16) % 64
            samples.append((COSINE[index], SINE[index]))

    words = []
    for w in range(REPLICA_WORDS):
        word = 0
        for j in range(4):
            i, q = samples[4 * w + j]
            word |= ((i & 15) << (8 * j + 4)) | ((q & 15) << (8 * j))
        words.append(word)
    return samples, words


def unpack_replica(words):
    samples = []
    for word in words:
        for j in range(4):
            samples.append((signed(word >> (8 * j + 4), 4), signed(word >> (8 * j), 4)))
    return samples


def autocorrelation(samples):
    """R(d) = sum of r(n + d) conj(r(n)) for d = 0 to 16, as (RI, RQ)."""
    ri = [s[0] for s in samples]
    rq = [s[1] for s in samples]
    result = []
    for d in range(GAIN_TAPS):
        real = sum(map(mul, ri[d:], ri)) + sum(map(mul, rq[d:], rq))
        imag = sum(map(mul, rq[d:], ri)) - sum(map(mul, ri[d:], rq))
        result.append((real, imag))
    return result


def gains(autocorr):
    """g(d) = R(d) / R(0) on a 16,384 scale, truncated toward zero."""
    power = autocorr[0][0]
    return [(truncate_divide(GAIN_ONE * real, power), truncate_divide(GAIN_ONE * imag, power))
            for real, imag in autocorr]


# correlation

def correlate(x, samples, offset=0):
    """C(L) = sum of x(offset + n + L) conj(r(n)) for L = 0 to 143, as (CI, CQ)."""
    xi = [s[0] for s in x]
    xq = [s[1] for s in x]
    ri = [s[0] for s in samples]
    rq = [s[1] for s in samples]
    length = len(samples)
    bins = []
    for lag in range(LAGS):
        wi = xi[offset + lag:offset + lag + length]
        wq = xq[offset + lag:offset + lag + length]
        real = sum(map(mul, wi, ri)) + sum(map(mul, wq, rq))
        imag = sum(map(mul, wq, ri)) - sum(map(mul, wi, rq))
        bins.append((real, imag))
    return bins


def site_shift(bins):
    """Shift that brings the largest bin component to 18 bits."""
    pattern = 0
    for real, imag in bins:
        pattern |= (real ^ (real >> 31)) | (imag ^ (imag >> 31))
    return max(0, pattern.bit_length() - 17)


# leading edge

def magnitude(value, shift):
    real = saturate(value[0] >> shift, 18)
    imag = saturate(value[1] >> shift, 18)
    return real * real + imag * imag


def leading_edge(bins, gains, shift, thr, min_peak, offset=0):
    """Peak, edge, cancellation and early passes and the interpolation of one site.

    The arrival counts from the first sample of the window, so it includes the
    search offset.
    """
    levels = [magnitude(value, shift) for value in bins]

    # peak pass
    peak = max(levels)
    lp = levels.index(peak)
    weak = peak == 0 or (peak << (2 * shift)) < (min_peak << 16)
    tf = thr * peak
    w0 = max(0, lp - 16)
    w1 = min(LAGS - 1, lp + 16)

    # edge pass
    kp = lp
    while kp > w0 and (levels[kp - 1] << 16) >= tf:
        kp -= 1

    # cancellation pass
    peak_i, peak_q = bins[lp]
    cancelled = list(bins)
    for lag in range(w0, w1 + 1):
        d = lag - lp
        gain_i, gain_q = gains[abs(d)]
        if d < 0:
            gain_q = -gain_q
        part_i = (peak_i * gain_i - peak_q * gain_q) >> 14
        part_q = (peak_i * gain_q + peak_q * gain_i) >> 14
        real, imag = bins[lag]
        cancelled[lag] = (saturate(real - part_i, 32), saturate(imag - part_q, 32))

    # early pass
    k = kp
    lower = levels[kp - 1] if kp > 0 else 0
    upper = levels[kp]
    before = 0
    for lag in range(kp):
        level = magnitude(cancelled[lag], shift)
        if (level << 16) >= tf:
            k = lag
            lower = before
            upper = level
            break
        before = level

    # interpolation
    q = 0
    if k == 0:
        arrival = 64 * offset
    else:
        numerator = tf - (lower << 16)
        denominator = (upper - lower) << 16
        if numerator > 0 and upper > lower:
            q = min(63, (numerator << 6) // denominator)
        arrival = 64 * (offset + k - 1) + q

    return {
        "a": arrival,
        "weak": weak,
        "edge": k == 0,
        "Lp": lp,
        "kp": kp,
        "k": k,
        "q": q,
        "w0": w0,
        "w1": w1,
        "peak": peak,
        "TF": tf,
        "m1": lower,
        "m2": upper,
        "magnitudes": levels,
        "bins": cancelled,
    }


def differences(stamps, arrivals, valid_sites, period):
    """D(i, j) and its valid bit for the six pairs, D as a signed 32-bit value."""
    result = []
    for i, j in PAIRS:
        if valid_sites[i] and valid_sites[j]:
            fraction = ((arrivals[i] - arrivals[j]) * period + (1 << 21)) >> 22
            result.append((signed(stamps[i] - stamps[j] + fraction, 32), True))
        else:
            result.append((0, False))
    return result


# report

def report_words(job_id, load_flag, late, missing, weak, edge, arrivals, diffs):
    """The five 64-bit words of a report."""
    head = (job_id & 0xFF) | (int(bool(load_flag)) << 8)
    for site in range(SITES):
        head |= int(bool(late[site])) << (16 + 4 * site)
        head |= int(bool(missing[site])) << (17 + 4 * site)
        head |= int(bool(weak[site])) << (18 + 4 * site)
        head |= int(bool(edge[site])) << (19 + 4 * site)
    for pair, (_, valid) in enumerate(diffs):
        head |= int(bool(valid)) << (32 + pair)

    times = 0
    for site in range(SITES):
        times |= (arrivals[site] & 0x7FFF) << (16 * site)

    words = [head, times]
    for pair in range(0, 6, 2):
        low = diffs[pair][0] & MASK32
        high = diffs[pair + 1][0] & MASK32
        words.append(low | (high << 32))
    return words


def decode_report(words):
    head = words[0]
    return {
        "job_id": head & 0xFF,
        "load": bool(head >> 8 & 1),
        "late": [bool(head >> (16 + 4 * i) & 1) for i in range(SITES)],
        "missing": [bool(head >> (17 + 4 * i) & 1) for i in range(SITES)],
        "weak": [bool(head >> (18 + 4 * i) & 1) for i in range(SITES)],
        "edge": [bool(head >> (19 + 4 * i) & 1) for i in range(SITES)],
        "valid": [bool(head >> (32 + p) & 1) for p in range(6)],
        "arrivals": [words[1] >> (16 * i) & 0xFFFF for i in range(SITES)],
        "diffs": [signed(words[2 + p // 2] >> (32 * (p % 2)), 32) for p in range(6)],
    }


# timebase

class Timebase:
    """Count of core_clk cycles.

    Cycle c is the cycle that begins at rising edge c. An asynchronous rise
    (core_rst_n, pps) is given by the number of the first rising edge after it.
    A load is given as (cycle, value), the cycle in which the core arms it, and
    applies to the first pps edge detected in a later cycle.
    """

    def __init__(self, reset_edge=0, pps=(), loads=()):
        self.first = reset_edge + 2
        self.starts = [self.first]
        self.values = [0]
        self.edges = []

        arms = sorted((cycle, value & MASK64) for cycle, value in loads if cycle >= self.first)
        armed = None
        index = 0
        for rise in sorted(pps):
            cycle = rise + 2
            if cycle < self.first:
                continue
            while index < len(arms) and arms[index][0] < cycle:
                armed = arms[index][1]
                index += 1
            self.edges.append((cycle, self.count(cycle), armed))
            if armed is not None:
                self.starts.append(cycle + 1)
                self.values.append(armed)
                armed = None

    def count(self, cycle):
        """Count in a cycle, or None while the core is in reset."""
        if cycle < self.first:
            return None
        segment = bisect.bisect_right(self.starts, cycle) - 1
        return (self.values[segment] + cycle - self.starts[segment]) & MASK64

    def stamp(self, cycle):
        """PPS stamp register after a cycle (0 before the first edge)."""
        value = 0
        for edge, stamp, _ in self.edges:
            if edge > cycle:
                break
            value = stamp
        return value

    def load_events(self):
        """(edge count, value) of every load that took effect."""
        return [(stamp, value) for _, stamp, value in self.edges if value is not None]

    def events(self, samples):
        """Maps (cycle, site, chan, (I, Q)) in cycle order to capture events and load events."""
        loads = [(cycle, stamp, value) for cycle, stamp, value in self.edges if value is not None]
        events = []
        load_events = []
        index = 0
        for cycle, site, chan, value in samples:
            while index < len(loads) and loads[index][0] < cycle:
                load_events.append((loads[index][1], loads[index][2], len(events)))
                index += 1
            count = self.count(cycle)
            if count is not None:
                events.append((count, site, chan, value))
        for _, stamp, value in loads[index:]:
            load_events.append((stamp, value, len(events)))
        return events, load_events


# capture

def capture(desc, events, load_events=()):
    """Windows, stamps and flags of one job.

    events are (count, site, chan, (I, Q)) in time order, from the time the
    job holds its slot. load_events are (edge count, value) or (edge count,
    value, position), where position is the number of events before the load
    took effect. Without a position the first event whose count is above the
    edge count or not above its predecessor's is taken to follow the load,
    which cannot tell a backward load from the old epoch in every case.
    """
    channel = desc["channel"] & 0x7F
    start = desc["start"] & MASK64
    deadline = desc["deadline"] & MASK64
    period = desc["period"] & MASK32

    windows = [[] for _ in range(SITES)]
    stamps = [0] * SITES
    loads = [tuple(load) + (None,) * (3 - len(load)) for load in load_events]
    state = {"ended": False, "aborted": False}

    def take_load(edge, value):
        if state["ended"] or state["aborted"]:
            return
        if edge & MASK64 >= deadline:
            state["ended"] = True
        elif any(windows):
            state["aborted"] = True
        elif value & MASK64 >= deadline:
            state["ended"] = True

    index = 0
    previous = None
    for position, (count, site, chan, value) in enumerate(events):
        count &= MASK64
        while index < len(loads):
            edge, load_value, where = loads[index]
            if where is None:
                follows = count > edge or (previous is not None and count <= previous)
            else:
                follows = where <= position
            if not follows:
                break
            take_load(edge, load_value)
            previous = None
            index += 1
        previous = count

        if state["ended"] or state["aborted"]:
            continue
        if count >= deadline:
            state["ended"] = True
            continue
        if chan != channel or count < start or len(windows[site]) >= WINDOW:
            continue
        if not windows[site]:
            stamps[site] = count
        windows[site].append(value)
        if all(len(window) == WINDOW for window in windows):
            state["ended"] = True

    for edge, load_value, _ in loads[index:]:
        take_load(edge, load_value)

    if state["aborted"]:
        late = [False] * SITES
        missing = [True] * SITES
    else:
        late = [bool(windows[i]) and ((stamps[i] - start) & MASK64) * 65536 > period for i in range(SITES)]
        missing = [len(window) < WINDOW for window in windows]
    return {
        "samples": windows,
        "stamps": stamps,
        "late": late,
        "missing": missing,
        "aborted": state["aborted"],
    }


# job

def search_offsets(desc):
    """o(0) to o(3) of a descriptor, all 0 when it has none."""
    offsets = list(desc.get("offsets", [0] * SITES))
    if len(offsets) != SITES:
        raise ValueError("a descriptor has one search offset per site, not %d" % len(offsets))
    for site, offset in enumerate(offsets):
        if not 0 <= offset <= MAX_OFFSET:
            raise ValueError("a submit with search offset %d for site %d is refused (0 to %d)"
                             % (offset, site, MAX_OFFSET))
    return offsets


def run_job(desc, capture_result):
    """The five report words of a job from its descriptor and its capture."""
    thr = desc["thr"] & 0xFFFF
    if thr == 0:
        raise ValueError("a submit with thr of zero is refused")
    offsets = search_offsets(desc)
    period = desc["period"] & MASK32

    aborted = capture_result["aborted"]
    late = [bool(flag) and not aborted for flag in capture_result["late"]]
    missing = [bool(flag) or aborted for flag in capture_result["missing"]]
    weak = [False] * SITES
    edge = [False] * SITES
    arrivals = [0] * SITES

    if not all(missing):
        samples, _ = replica(desc["burst"])
        table = gains(autocorrelation(samples))
        for site in range(SITES):
            if missing[site]:
                continue
            bins = correlate(capture_result["samples"][site], samples, offsets[site])
            result = leading_edge(bins, table, site_shift(bins), thr, desc["min_peak"] & MASK32,
                                  offsets[site])
            arrivals[site] = result["a"]
            weak[site] = result["weak"]
            edge[site] = result["edge"]

    valid = [not (late[i] or missing[i] or weak[i] or edge[i]) for i in range(SITES)]
    diffs = differences(capture_result["stamps"], arrivals, valid, period)
    return report_words(desc["job_id"], aborted, late, missing, weak, edge, arrivals, diffs)
