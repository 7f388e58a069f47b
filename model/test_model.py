import math
import random
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))
import lmu_model as model

# |g(8)|^2 is about 0.03 with a dip below 0.02 at d = 6 and 7, and |R(d)|^2 stays below 0.01 of the
# peak for d from 17 to 60
SIDELOBE_BURST = 0x30D558DD4E1FE501898A1D547F87A53FF428B
AMPLITUDE = (2000, 1500)
HIGH_THR = 62259
# Bin Lp - 1 of a clean burst never reaches 65,535 / 65,536 of the peak, so k = Lp, and
# q = floor(64 - m2 / (1,024 (m2 - m1))) = 63 while m1 < 0.999 m2.
EDGE_THR = 65535
FIXED_PERIOD = 81_667_938


def place(samples, lag, amplitude=AMPLITUDE, x=None):
    x = list(x) if x is not None else [(0, 0)] * model.WINDOW
    real, imag = amplitude
    for n, (i, q) in enumerate(samples):
        xi, xq = x[lag + n]
        x[lag + n] = (xi + real * i - imag * q, xq + real * q + imag * i)
    return x


def expected_bin(autocorr, d, amplitude=AMPLITUDE):
    ri, rq = autocorr[abs(d)]
    if d < 0:
        rq = -rq
    real, imag = amplitude
    return (real * ri - imag * rq, real * rq + imag * ri)


@pytest.fixture(scope="module")
def sidelobe_replica():
    samples, _ = model.replica(SIDELOBE_BURST)
    return samples, model.gains(model.autocorrelation(samples))


def site_result(samples, table, x, thr, min_peak=4):
    bins = model.correlate(x, samples)
    return bins, model.leading_edge(bins, table, model.site_shift(bins), thr, min_peak)


# tables

def test_tables_match_pulse_and_specification():
    script = Path(__file__).resolve().parent / "gen_tables.py"
    result = subprocess.run([sys.executable, str(script)], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr


def test_cosine_table():
    for p in range(64):
        angle = 2 * math.pi * p / 64
        assert model.COSINE[p] == math.copysign(math.floor(abs(7 * math.cos(angle)) + 0.5), math.cos(angle))
        assert model.SINE[p] == math.copysign(math.floor(abs(7 * math.sin(angle)) + 0.5), math.sin(angle))


# replica

@pytest.mark.parametrize("burst", [0, (1 << 148) - 1, 0x5A5A5A5A5A5A5A5A5A5A5A5A5A5A5A5A5A5A5, SIDELOBE_BURST])
def test_gain_zero_is_unity(burst):
    samples, _ = model.replica(burst)
    table = model.gains(model.autocorrelation(samples))
    assert table[0] == (16384, 0)
    assert all(abs(gi) <= 16384 and abs(gq) <= 16384 for gi, gq in table)


def test_replica_all_ones():
    samples, words = model.replica((1 << 148) - 1)
    ramp = (289, 352, 416, 479)
    for n, sample in enumerate(samples):
        m, j = divmod(n, 4)
        phase = (256 * m + ramp[j]) % 1024
        index = ((phase + 8) // 16) % 64
        assert sample == (model.COSINE[index], model.SINE[index])
    assert samples[:4] == [(-1, 7), (-4, 6), (-6, 4), (-7, 1)]
    assert words[0] == 0x91A4C6F7
    assert model.unpack_replica(words) == samples


def test_replica_all_zeros_is_all_ones_turned_by_pi():
    ones, _ = model.replica((1 << 148) - 1)
    zeros, _ = model.replica(0)
    assert zeros[8:] == [(-i, -q) for i, q in ones[8:]]
    assert zeros[:4] == [(model.COSINE[(phase + 8) // 16 % 64], model.SINE[(phase + 8) // 16 % 64])
                         for phase in (226 - 62 + 1, 244 - 104 + 4, 252 - 152 + 12, 255 - 194 + 30)]


def test_burst_words_and_bits_agree():
    words = [0x89ABCDEF, 0x01234567, 0xFFFF0000, 0x0000FFFF, 0xA5A5A]
    bits = model.burst_bits(words)
    assert bits[0] == 1 and bits[4] == 0 and bits[32] == 1 and bits[147] == 1
    assert model.burst_words(bits) == words
    number = sum(word << (32 * w) for w, word in enumerate(words))
    assert model.replica(number) == model.replica(words) == model.replica(bits)


# correlation and leading edge

def test_correlation_is_scaled_autocorrelation(sidelobe_replica):
    samples, _ = sidelobe_replica
    autocorr = model.autocorrelation(samples)
    bins = model.correlate(place(samples, 70), samples)
    for d in range(-16, 17):
        assert bins[70 + d] == expected_bin(autocorr, d)


def test_site_shift():
    assert model.site_shift([(0, 0)] * 144) == 0
    assert model.site_shift([(131071, -131072)] + [(0, 0)] * 143) == 0
    assert model.site_shift([(131072, 0)] + [(0, 0)] * 143) == 1
    assert model.site_shift([(0, -131073)] + [(0, 0)] * 143) == 1
    assert model.site_shift([(-(1 << 31), 5)] + [(0, 0)] * 143) == 14


@pytest.mark.parametrize("lag", [37, 100])
def test_burst_at_known_lag(sidelobe_replica, lag):
    samples, table = sidelobe_replica
    _, result = site_result(samples, table, place(samples, lag), HIGH_THR)
    assert result["Lp"] == lag
    assert result["bins"][lag] == (0, 0)
    assert abs(result["a"] - 64 * lag) <= 64
    assert not result["weak"] and not result["edge"]


@pytest.mark.parametrize("lag", [0, 15, 16, 127, 143])
def test_clamped_windows(sidelobe_replica, lag):
    samples, table = sidelobe_replica
    bins, result = site_result(samples, table, place(samples, lag), HIGH_THR)
    w0 = max(0, lag - 16)
    w1 = min(143, lag + 16)
    assert (result["Lp"], result["w0"], result["w1"]) == (lag, w0, w1)
    assert len(result["bins"]) == 144
    assert result["bins"][lag] == (0, 0)
    assert result["bins"][:w0] == bins[:w0] and result["bins"][w1 + 1:] == bins[w1 + 1:]
    assert w0 <= result["kp"] <= lag
    if lag == 0:
        assert (result["k"], result["a"], result["edge"]) == (0, 0, True)
    else:
        assert abs(result["a"] - 64 * lag) <= 64 and not result["edge"]

    # a threshold that every bin reaches runs kp into the clamp
    _, low = site_result(samples, table, place(samples, lag), 1)
    assert low["kp"] == w0


@pytest.mark.parametrize("offset", [0, 1, 34, 289])
def test_search_offset_moves_window_and_arrival(sidelobe_replica, offset):
    samples, table = sidelobe_replica
    autocorr = model.autocorrelation(samples)
    lag = 40
    x = place(samples, offset + lag)
    bins = model.correlate(x, samples, offset)
    assert bins == model.correlate(x[offset:], samples)
    assert [bins[lag + d] for d in range(-16, 17)] == [expected_bin(autocorr, d) for d in range(-16, 17)]

    result = model.leading_edge(bins, table, model.site_shift(bins), EDGE_THR, 4, offset)
    assert (result["Lp"], result["k"], result["q"]) == (lag, lag, 63)
    assert result["a"] == 64 * (offset + lag - 1) + 63
    assert not result["weak"] and not result["edge"]


@pytest.mark.parametrize("offset", [1, 289])
def test_crossing_at_first_search_lag(sidelobe_replica, offset):
    samples, table = sidelobe_replica
    x = place(samples, offset)
    bins = model.correlate(x, samples, offset)
    result = model.leading_edge(bins, table, model.site_shift(bins), EDGE_THR, 4, offset)
    assert (result["Lp"], result["k"], result["q"]) == (0, 0, 0)
    assert result["a"] == 64 * offset and result["edge"]


def test_crossing_at_bin_zero(sidelobe_replica):
    samples, table = sidelobe_replica
    x = place(samples, 0, amplitude=(1000, 750))
    x = place(samples, 30, x=x)
    _, result = site_result(samples, table, x, 6554)
    assert result["Lp"] == 30
    assert result["kp"] > 0
    assert (result["k"], result["a"], result["edge"]) == (0, 0, True)


def test_all_zero_site(sidelobe_replica):
    _, table = sidelobe_replica
    bins = [(0, 0)] * 144
    shift = model.site_shift(bins)
    result = model.leading_edge(bins, table, shift, HIGH_THR, 0)
    assert shift == 0
    assert result["weak"] and result["edge"]
    assert (result["Lp"], result["a"], result["q"]) == (0, 0, 0)


def test_sidelobe_of_the_peak_is_not_an_early_path(sidelobe_replica):
    samples, table = sidelobe_replica
    assert 0.025 < (table[8][0] ** 2 + table[8][1] ** 2) / 16384 ** 2 < 0.035
    thr = 1311
    _, result = site_result(samples, table, place(samples, 60), thr)
    levels = result["magnitudes"]

    def reaches(lag):
        return levels[lag] * 65536 >= result["TF"]

    assert result["Lp"] == 60
    assert reaches(52) and not reaches(53) and not reaches(54)
    assert all(reaches(lag) for lag in range(55, 61))
    assert result["kp"] == 55 and result["k"] == 55
    assert (result["m1"], result["m2"]) == (levels[54], levels[55])
    assert 64 * 54 <= result["a"] < 64 * 55


def test_early_path_uses_cancelled_magnitudes(sidelobe_replica):
    samples, table = sidelobe_replica
    x = place(samples, 46, amplitude=(1200, 900))
    x = place(samples, 60, x=x)
    _, result = site_result(samples, table, x, 19661)
    k = result["k"]
    shift = model.site_shift(model.correlate(x, samples))
    assert result["Lp"] == 60 and result["w0"] < k < result["kp"]
    assert result["m1"] == model.magnitude(result["bins"][k - 1], shift)
    assert result["m2"] == model.magnitude(result["bins"][k], shift)
    assert result["m1"] != result["magnitudes"][k - 1]
    assert result["a"] == 64 * (k - 1) + result["q"]


def noise(seed, scale=1):
    rng = random.Random(seed)
    return [(scale * rng.randint(-1, 1), scale * rng.randint(-1, 1)) for _ in range(1024)]


@pytest.mark.parametrize("min_peak", [4, 1 << 18])
def test_min_peak_separates_noise_from_a_strong_site(sidelobe_replica, min_peak):
    samples, table = sidelobe_replica
    noise_bins, quiet = site_result(samples, table, noise(2), 6554, min_peak)
    strong_bins, loud = site_result(samples, table, noise(2, 1024), 6554, min_peak)
    assert 250 <= max(max(abs(i), abs(q)) for i, q in noise_bins) <= 350
    assert model.site_shift(noise_bins) == 0 and model.site_shift(strong_bins) == 2
    assert loud["magnitudes"] == [65536 * level for level in quiet["magnitudes"]]
    assert (quiet["Lp"], quiet["kp"]) == (loud["Lp"], loud["kp"])
    assert quiet["weak"] and not loud["weak"]


def test_interpolation():
    bins = [(0, 0)] * 144
    bins[40] = (100, 0)
    bins[41] = (300, 0)
    bins[42] = (1000, 0)
    table = [(0, 0)] * 17
    table[0] = (16384, 0)
    result = model.leading_edge(bins, table, 0, 4000, 0)
    assert (result["Lp"], result["kp"], result["k"]) == (42, 41, 41)
    assert result["TF"] == 4000 * 1000 ** 2
    assert (result["m1"], result["m2"]) == (100 ** 2, 300 ** 2)
    assert (result["q"], result["a"]) == (40, 64 * 40 + 40)

    bins[40] = (0, 0)
    bins[41] = (500, 0)
    exact = model.leading_edge(bins, table, 0, 16384, 0)
    assert exact["TF"] == 65536 * 500 ** 2
    assert (exact["k"], exact["q"], exact["a"]) == (41, 63, 64 * 40 + 63)


# differences and reports

def test_fixed_point_period():
    stamps = [1000, 1000, 0, 0]
    arrivals = [64 * 141, 64 * 1, 0, 0]
    valid = [True, True, False, False]
    fixed = model.differences(stamps, arrivals, valid, FIXED_PERIOD)[0][0]
    whole = model.differences(stamps, arrivals, valid, 1246 << 16)[0][0]
    assert fixed == 174462 and whole == 174440
    assert 21 <= fixed - whole <= 22
    assert fixed == round(140 * 1.35e9 / (13e6 / 12))


def test_difference_rounding_and_wrap():
    valid = [True] * 4
    diffs = model.differences([0, 0, 0, 0], [1, 0, 2, 3], valid, 1 << 21)
    assert diffs[0] == (1, True)
    assert diffs[3] == (-1, True)
    diffs = model.differences([1 << 40, 5, 0, 0], [0, 0, 0, 0], valid, 0)
    assert diffs[0] == (-5, True)
    diffs = model.differences([0, 0, 0, 0], [0, 0, 0, 0], [True, False, True, True], 0)
    assert [valid for _, valid in diffs] == [False, True, True, False, False, True]


def test_report_layout():
    diffs = [(-1, True), (2, True), (0, False), (-3, True), (0, False), (0, False)]
    words = model.report_words(0x1A5, True, [True, False, False, False], [False, True, False, False],
                               [False, False, True, False], [False, False, False, True],
                               [9151, 0, 1, 8192], diffs)
    assert words[0] == 0xA5 | 1 << 8 | 1 << 16 | 1 << 21 | 1 << 26 | 1 << 31 | 0b001011 << 32
    assert words[1] == 9151 | 1 << 32 | 8192 << 48
    assert words[2] == 0x00000002FFFFFFFF
    assert words[3] == 0xFFFFFFFD00000000
    assert words[4] == 0
    assert model.decode_report(words)["diffs"] == [d for d, _ in diffs]


def burst_events(desc, lags, first_count=1000, spacing=4):
    samples, _ = model.replica(desc["burst"])
    windows = [place(samples, lag) for lag in lags]
    events = []
    for n in range(model.WINDOW):
        for site in range(4):
            events.append((first_count + spacing * n + site, site, desc["channel"], windows[site][n]))
    return events


def job(**fields):
    desc = {"channel": 17, "job_id": 9, "start": 1000, "deadline": 1 << 40, "period": FIXED_PERIOD,
            "thr": HIGH_THR, "min_peak": 4, "burst": SIDELOBE_BURST}
    desc.update(fields)
    return desc


def test_job_uses_fixed_point_period():
    desc = job()
    result = model.capture(desc, burst_events(desc, [142, 2, 40, 90]))
    assert result["stamps"] == [1000, 1001, 1002, 1003]
    assert not any(result["late"]) and not any(result["missing"])
    report = model.decode_report(model.run_job(desc, result))
    assert report["valid"] == [True] * 6
    assert report["arrivals"][0] - report["arrivals"][1] == 64 * 140
    assert report["diffs"][0] == -1 + 174462


def test_job_with_a_noise_site_and_an_all_zero_site():
    desc = job()
    quiet = noise(1)
    events = []
    for count, site, chan, value in burst_events(desc, [20, 30, 40, 50]):
        if site == 1:
            value = quiet[(count - 1000) // 4]
        elif site == 2:
            value = (0, 0)
        events.append((count, site, chan, value))
    report = model.decode_report(model.run_job(desc, model.capture(desc, events)))
    assert report["weak"] == [False, True, True, False]
    assert report["edge"] == [False, False, True, False]
    assert report["arrivals"][1] > 0 and report["arrivals"][2] == 0
    assert report["valid"] == [False, False, True, False, False, False]
    assert report["diffs"][2] != 0 and report["diffs"][:2] == [0, 0]


def test_offsets_per_site():
    desc = job(offsets=[0, 150, 200, 289])
    lag = 40
    positions = [offset + lag for offset in desc["offsets"]]
    result = model.capture(desc, burst_events(desc, positions))
    report = model.decode_report(model.run_job(desc, result))
    assert report["arrivals"] == [report["arrivals"][0] + 64 * offset for offset in desc["offsets"]]
    assert not any(report["weak"]) and not any(report["edge"])
    for pair, (i, j) in enumerate(model.PAIRS):
        fraction = (64 * (positions[i] - positions[j]) * FIXED_PERIOD + (1 << 21)) >> 22
        assert report["diffs"][pair] == i - j + fraction

    # without the offsets the later bursts fall outside the search
    plain = model.decode_report(model.run_job(job(), result))
    assert plain["arrivals"][0] == report["arrivals"][0]
    assert all(abs(plain["arrivals"][site] - 64 * positions[site]) > 64 for site in (1, 2, 3))


def test_missing_site_ignores_its_offset():
    desc = job(offsets=[0, 0, 0, 289])
    events = [event for event in burst_events(desc, [20, 30, 40, 289]) if event[1] != 3]
    report = model.decode_report(model.run_job(desc, model.capture(desc, events)))
    assert report["missing"] == [False, False, False, True]
    assert report["arrivals"][3] == 0
    assert not report["weak"][3] and not report["edge"][3]
    assert report["valid"] == [True, True, False, True, False, False]


def test_offsets_worked_by_hand():
    # site 0: burst at sample 300 with offset 250, so Lp = k = 50 and q = 63 (EDGE_THR)
    # a(0) = 64 (250 + 50 - 1) + 63 = 19,199
    # a(1) = 64 (0 + 20 - 1) + 63 = 1,279 and a(2) = 64 (100 + 100 - 1) + 63 = 12,799
    # site 3: burst at lag 0 of offset 289, so k = 0, a(3) = 64 x 289 = 18,496 and edge
    # D(0,1) = (1000 - 1001) + (17,920 x 81,667,938 + 2^21) >>> 22 = -1 + 348,923
    # D(0,2) = (1000 - 1002) + (6,400 x 81,667,938 + 2^21) >>> 22 = -2 + 124,615
    # D(1,2) = (1001 - 1002) + (-11,520 x 81,667,938 + 2^21) >>> 22 = -1 - 224,308
    desc = job(thr=EDGE_THR, offsets=[250, 0, 100, 289])
    result = model.capture(desc, burst_events(desc, [300, 20, 200, 289]))
    report = model.decode_report(model.run_job(desc, result))
    assert report["arrivals"] == [19199, 1279, 12799, 18496]
    assert report["edge"] == [False, False, False, True] and not any(report["weak"])
    assert report["valid"] == [True, True, False, True, False, False]
    assert report["diffs"] == [348922, 124613, 0, -224309, 0, 0]


def test_largest_arrival_fills_fifteen_bits():
    # burst at sample 432 with offset 289 ends on sample 1,023 and gives k = 143
    desc = job(thr=EDGE_THR, offsets=[289, 0, 0, 0])
    words = model.run_job(desc, model.capture(desc, burst_events(desc, [432, 20, 20, 20])))
    report = model.decode_report(words)
    assert report["arrivals"] == [27647, 1279, 1279, 1279]
    assert words[1] & 0xFFFF == 0x6BFF
    assert report["diffs"][0] == (((27647 - 1279) * FIXED_PERIOD + (1 << 21)) >> 22) - 1

    words = model.report_words(1, False, [False] * 4, [False] * 4, [False] * 4, [False] * 4,
                               [27647, 16384, 0, 1], [(0, False)] * 6)
    assert words[1] == 27647 | 16384 << 16 | 1 << 48
    assert model.decode_report(words)["arrivals"] == [27647, 16384, 0, 1]


@pytest.mark.parametrize("offset", [290, -1])
def test_offset_out_of_range_is_refused(offset):
    desc = job(offsets=[0, 0, offset, 0])
    result = model.capture(desc, burst_events(desc, [20, 20, 20, 20]))
    with pytest.raises(ValueError, match="search offset"):
        model.run_job(desc, result)
    model.run_job(job(offsets=[0, 0, 289, 0]), result)


# capture and timebase

def test_late_flag_boundary():
    desc = job(period=4 << 16)
    events = [(1004 + n, 0, 17, (n, 0)) for n in range(1024)] + [(1005 + n, 1, 17, (n, 0)) for n in range(1024)]
    events.sort()
    result = model.capture(desc, events)
    assert result["late"] == [False, True, False, False]
    assert result["stamps"] == [1004, 1005, 0, 0]
    assert result["missing"] == [False, False, True, True]


def test_capture_window_limits():
    desc = job(start=100, deadline=3000)
    events = []
    for count in range(50, 3100):
        events.append((count, count % 4, 17 if count % 8 < 4 else 3, (count, -count)))
    result = model.capture(desc, events)
    for site in range(4):
        expected = [(count, -count) for count in range(100, 3000) if count % 4 == site and count % 8 < 4]
        assert result["samples"][site] == expected[:1024]
    assert result["missing"] == [True] * 4
    assert result["stamps"] == [104, 105, 106, 107]

    desc = job(start=100, deadline=1 << 63)
    events = [(count, count % 4, 17, (count, 0)) for count in range(100, 100 + 4 * 1100)]
    result = model.capture(desc, events)
    assert [len(window) for window in result["samples"]] == [1024] * 4
    assert result["samples"][3][-1] == (100 + 4 * 1023 + 3, 0)
    assert result["missing"] == [False] * 4


def test_two_jobs_on_one_channel_both_capture():
    first = job(start=1000)
    second = job(start=1000 + 2308, job_id=10)
    events = [(1000 + n, n % 4, 17, (n, n)) for n in range(4 * 1024 + 2400)]
    one = model.capture(first, events)
    two = model.capture(second, events)
    assert not any(one["missing"]) and not any(two["missing"])
    assert two["samples"][0][0] == one["samples"][0][577]
    assert two["stamps"] == [1000 + 2308 + site for site in range(4)]
    assert not any(one["late"]) and not any(two["late"])


def test_timebase_counts():
    timebase = model.Timebase(reset_edge=10, pps=[100, 300], loads=[(50, 5000), (302, 7)])
    assert timebase.count(11) is None
    assert timebase.count(12) == 0
    assert timebase.count(102) == 90
    assert timebase.count(103) == 5000
    assert [(cycle, stamp) for cycle, stamp, _ in timebase.edges] == [(102, 90), (302, 5199)]
    assert timebase.count(303) == 5200
    assert timebase.stamp(301) == 90 and timebase.stamp(302) == 5199
    assert timebase.load_events() == [(90, 5000)]


def test_load_between_first_samples_ends_the_job():
    desc = job(start=2000, deadline=1 << 40)
    timebase = model.Timebase(reset_edge=0, pps=[2098], loads=[(500, 1 << 32)])
    samples = []
    for cycle in range(1950, 1950 + 8000):
        site = cycle % 4
        if site != 1 or cycle > 2101:
            samples.append((cycle, site, 17, (cycle & 0x7FFF, 0)))
    events, loads = timebase.events(samples)
    assert loads == [(2098, 1 << 32, loads[0][2])]
    result = model.capture(desc, events, loads)
    assert result["aborted"]
    report = model.decode_report(model.run_job(desc, result))
    assert report["load"] and report["job_id"] == 9
    assert report["missing"] == [True] * 4 and report["late"] == [False] * 4
    assert report["valid"] == [False] * 6 and report["diffs"] == [0] * 6
    assert model.capture(desc, events, [load[:2] for load in loads]) == result


def test_load_before_any_stamp_moves_the_job():
    desc = job(start=5000, deadline=1 << 40)
    timebase = model.Timebase(reset_edge=0, pps=[1000], loads=[(500, 4990)])
    samples = [(cycle, cycle % 4, 17, (1, 1)) for cycle in range(900, 6000)]
    events, loads = timebase.events(samples)
    result = model.capture(desc, events, loads)
    assert not result["aborted"]
    assert result["stamps"] == [5003, 5000, 5001, 5002]
    assert not any(result["missing"])


def test_load_after_capture_leaves_the_job():
    desc = job(start=2000, deadline=1 << 40)
    events = [(count, count % 4, 17, (1, 1)) for count in range(2000, 2000 + 4 * 1024)]
    result = model.capture(desc, events, [(2000 + 4 * 1024 + 10, 0)])
    assert not result["aborted"] and not any(result["missing"])

    result = model.capture(desc, events[:-1], [(2000 + 4 * 1024 + 10, 0)])
    assert result["aborted"] and all(result["missing"])

    result = model.capture(job(start=2000, deadline=2100), events[:100], [(2100, 0)])
    assert not result["aborted"] and all(result["missing"])
    assert result["stamps"] == [2000, 2001, 2002, 2003]
