# dace-dcf reference model checks

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent / "cases"))

import dcf_model as dcf
import gen_cases
from dcf_model import BinState, Lane

THRESHOLD_MAX = 0xFFFF
FILLER_BIN = 1000
LEAD_BIN = 1001


def lane_config(k, min_count=16, boundary=0x80):
    return k | min_count << 8 | boundary << 16


def make_lane(k, min_count=16, boundary=0x80, init_var=0x0100, threshold=THRESHOLD_MAX):
    lane = Lane()
    lane.clear()
    lane.threshold_memory = [threshold] * dcf.BINS
    lane.configure(lane_config(k, min_count, boundary))
    lane.init_var = init_var
    lane.set_enable(True)
    lane.sample(0, 0, LEAD_BIN)
    return lane


def quantized_gaussian(sigma, rng):
    return math.floor(rng.gauss(0.0, sigma) + 0.5)


def quantized_variance(sigma):
    """Exact variance of floor(sigma * z + 0.5) for standard normal z."""
    def phi(x):
        return 0.5 * (1.0 + math.erf(x / math.sqrt(2.0)))
    span = int(12 * sigma) + 2
    return sum(v * v * (phi((v + 0.5) / sigma) - phi((v - 0.5) / sigma))
               for v in range(-span, span + 1))


class HazeSource:
    """normal = mean_n + u + v, oblique = mean_o + v + w, so cov(normal, oblique) = var(v)."""

    def __init__(self, mean_n, mean_o, sigma_u, sigma_v, sigma_w, seed):
        self.mean_n, self.mean_o = mean_n, mean_o
        self.sigmas = (sigma_u, sigma_v, sigma_w)
        self.rng = random.Random(seed)
        var_u, var_v, var_w = (quantized_variance(s) for s in self.sigmas)
        self.var_n = var_u + var_v
        self.var_o = var_v + var_w
        self.cov = var_v

    def __call__(self):
        u, v, w = (quantized_gaussian(s, self.rng) for s in self.sigmas)
        return (dcf.clamp(self.mean_n + u + v, 0, 4095),
                dcf.clamp(self.mean_o + v + w, 0, 4095))


def run_haze(lane, source, samples, visit_length=96, warmup=0):
    """Feed bin 5 from source in visits split by filler visits; average the running state."""
    sums = [0.0] * 5
    seen = 0
    fed = 0
    while fed < samples:
        for _ in range(visit_length):
            normal, oblique = source()
            lane.sample(normal, oblique, 5)
            fed += 1
            if fed > warmup:
                state = lane.visit.running
                fields = (state.mean_n / 256, state.mean_o / 256, state.var_n / 256,
                          state.var_o / 256, state.cov_no / 256)
                sums = [s + f for s, f in zip(sums, fields)]
                seen += 1
        for _ in range(dcf.MIN_DWELL):
            lane.sample(2000, 2000, FILLER_BIN)
    return [s / seen for s in sums]


# Arithmetic primitives

def test_norm12_and_res16():
    print("norm12 keeps 12 significant bits, res16 rounds half up and clamps to 17 bits")
    assert dcf.norm12(1) == (2048, -11)
    assert dcf.norm12(4095) == (4095, 0)
    assert dcf.norm12(4096) == (2048, 1)
    assert dcf.norm12(2**32 - 1) == (4095, 20)
    assert dcf.res16(100, 100 << 8) == 0
    assert dcf.res16(100, (100 << 8) + 8) == 0
    assert dcf.res16(100, (100 << 8) + 9) == -1
    assert dcf.res16(4095, 0) == 65520
    assert dcf.res16(0, 2**20 - 1) == -65535


def test_lfsr_period():
    print("dither register steps through 65,535 states from 0xACE1")
    lfsr = dcf.LFSR_SEED
    steps = 0
    while True:
        lfsr = dcf.lfsr_step(lfsr)
        steps += 1
        if lfsr == dcf.LFSR_SEED:
            break
    assert steps == 2**16 - 1


def test_state_word_round_trip():
    print("state word packs every field in its bits and unpacks the signed covariance")
    state = BinState(2**20 - 1, 0x12345, 2**24 - 1, 0xABCDE, -2**24, 255, 0x7F)
    word = state.pack()
    assert word < 2**128
    assert BinState.unpack(word) == state
    assert (word >> 88) & (2**25 - 1) == 2**24


# Inverter

def float_statistic(a, b, c, rn16, ro16):
    a, b, c = a / 256, b / 256, c / 256
    rn, ro = rn16 / 16, ro16 / 16
    return (b * rn * rn + a * ro * ro - 2 * c * rn * ro) / (a * b - c * c)


def test_statistic_against_float():
    print("q from the 12-bit mantissa terms is within 1% of exact arithmetic over random states")
    rng = random.Random(11)
    checked = 0
    while checked < 3000:
        a = rng.randint(16, 2**rng.randint(6, 24) - 1)
        b = rng.randint(16, 2**rng.randint(6, 24) - 1)
        c = int(math.sqrt(a * b) * rng.uniform(-0.98, 0.98))
        inverse = dcf.invert(a, b, c)
        if inverse.near_singular:
            continue
        sigma_n, sigma_o = math.sqrt(a), math.sqrt(b)
        rn = int(rng.gauss(0, 3 * sigma_n))
        ro = int(rng.gauss(0, 3 * sigma_o))
        exact = float_statistic(a, b, c, rn, ro)
        if exact * 16 < 64 or exact * 16 > 2**23:
            continue
        q16 = dcf.statistic(inverse, rn, ro)
        assert abs(q16 / 16 - exact) <= 0.01 * exact + 0.25, (a, b, c, rn, ro, q16 / 16, exact)
        checked += 1


def test_inverter_exponents_fit_seven_bits():
    print("inverse exponents of states that are not near-singular fit 7-bit two's complement")
    low, high = exponent_extremes()
    print(f"  exponents seen from {low} to {high}")
    assert -64 <= low and high <= 63


def test_inverter_exponents_in_stated_range():
    print("inverse exponents of states that are not near-singular lie between -52 and 0")
    low, high = exponent_extremes()
    print(f"  exponents seen from {low} to {high}")
    assert -52 <= low and high <= 0


def exponent_extremes():
    corners = [16, 17, 255, 256, 4095, 4096, 65535, 2**20, 2**24 - 1]
    low, high = 0, -99
    for a in corners:
        for b in corners:
            for c in (0, 1, -1, 100, -2**24, 2**24 - 1, int(math.sqrt(a * b) * 0.99)):
                inverse = dcf.invert(a, b, dcf.clamp(c, -2**24, 2**24 - 1))
                if inverse.near_singular:
                    continue
                for m, e in ((inverse.pm, inverse.pe), (inverse.tm, inverse.te),
                             (inverse.sm, inverse.se)):
                    if m:
                        low, high = min(low, e), max(high, e)
    return low, high


def test_unequal_variances():
    print("var_n 10,000, var_o 1, cov 0: a normal excess of 1,000 counts gives q about 100, a detection")
    inverse = dcf.invert(10000 * 256, 256, 0)
    assert not inverse.near_singular
    q16 = dcf.statistic(inverse, 1000 * 16, 0)
    print(f"  q = {q16 / 16:.3f}")
    assert abs(q16 / 16 - 100.0) <= 1.0

    lane = make_lane(4, threshold=12 * 16)
    lane.state_memory[7] = BinState(2000 << 8, 1000 << 8, 10000 * 256, 256, 0, 100).pack()
    result = lane.sample(3000, 1000, 7)
    print(f"  lane result {result}")
    assert result.cls == dcf.CLASS_PIT
    assert abs(result.score - 100) <= 1
    assert result.ratio == 0


def test_sigma_ratio_fifty():
    print("sigma ratio 50 (var_n 10,000, var_o 4): q matches exact arithmetic within 1%")
    a, b = 10000 * 256, 4 * 256
    for c in (0, 100 * 256, -150 * 256):
        inverse = dcf.invert(a, b, c)
        assert not inverse.near_singular
        for rn_counts, ro_counts in ((100, 0), (0, 2), (300, 6), (-500, 3), (1000, 0), (0, 20), (40, -9)):
            rn, ro = rn_counts * 16, ro_counts * 16
            exact = float_statistic(a, b, c, rn, ro)
            q = dcf.statistic(inverse, rn, ro) / 16
            assert abs(q - exact) <= 0.01 * exact + 1 / 16, (c, rn_counts, ro_counts, q, exact)
    inverse = dcf.invert(a, b, 0)
    print(f"  oblique excess of 20 counts (10 sigma): q = {dcf.statistic(inverse, 0, 320) / 16:.2f}")


def test_near_singular_bin_not_tested():
    print("correlated channels make the bin near-singular: class 3, marked in the word, still updating")
    lane = make_lane(4, threshold=0)
    rng = random.Random(5)
    for visit in range(4):
        for _ in range(30):
            x = 1000 + quantized_gaussian(20, rng)
            result = lane.sample(x, x - 300, 9)
            if visit > 0:
                assert result.cls == dcf.CLASS_NOT_TESTED and result.score == 0
        for _ in range(dcf.MIN_DWELL):
            lane.sample(2000, 2000, FILLER_BIN)
    state = lane.state(9)
    print(f"  count {state.count}, status {state.status:#x}")
    assert state.status & dcf.STATUS_NEAR_SINGULAR
    assert state.count == 120
    assert dcf.invert(state.var_n, state.var_o, state.cov_no).near_singular


def test_detections_by_ratio():
    print("detections of both classes by ratio against the boundary; detections do not update")
    lane = make_lane(4, threshold=16 * 16, boundary=0x80)
    rng = random.Random(3)
    for _ in range(3):
        for _ in range(48):
            lane.sample(1000 + quantized_gaussian(5, rng), 600 + quantized_gaussian(5, rng), 4)
        for _ in range(dcf.MIN_DWELL):
            lane.sample(2000, 2000, FILLER_BIN)

    entry = lane.state(4)
    mean_n, mean_o = round(entry.mean_n / 256), round(entry.mean_o / 256)
    cases = [
        ((mean_n, mean_o + 60, 0), dcf.CLASS_PARTICLE),
        ((mean_n + 60, mean_o, 0), dcf.CLASS_PIT),
        ((mean_n - 60, mean_o - 60, 0), dcf.CLASS_PIT),
        ((mean_n + 60, mean_o + 80, 4), dcf.CLASS_NOT_TESTED),
        ((mean_n, mean_o, 0), dcf.CLASS_NONE),
    ]
    for (normal, oblique, flags), expected in cases:
        result = lane.sample(normal, oblique, 4, flags)
        print(f"  normal {normal} oblique {oblique} flags {flags}: {result}")
        assert result.cls == expected

    # ratio exactly at the boundary is a particle
    rn = dcf.res16(mean_n + 60, entry.mean_n)
    for oblique in range(mean_o, mean_o + 200):
        ro = dcf.res16(oblique, entry.mean_o)
        if dcf.ratio_of(rn, ro) == 0x80:
            result = lane.sample(mean_n + 60, oblique, 4)
            print(f"  ratio at the boundary: {result}")
            assert result.cls == dcf.CLASS_PARTICLE
            break
    else:
        raise AssertionError("no sample with the ratio at the boundary")
    assert lane.visit.running.count == entry.count + 1


# Haze convergence

def expected_variance(true_value, k):
    # The update residual is taken against the mean before the update, so the
    # exact recursion settles at true_value * 2 / (2 - 2**-k), not at true_value.
    alpha = 2.0**-k
    return true_value * 2.0 / (2.0 - alpha)


def check_convergence(k, source, samples, warmup):
    lane = make_lane(k, init_var=0x0100)
    mean_n, mean_o, var_n, var_o, cov = run_haze(lane, source, samples, warmup=warmup)
    targets = (expected_variance(source.var_n, k), expected_variance(source.var_o, k),
               expected_variance(source.cov, k))
    print(f"  k={k}: mean {mean_n:.3f}/{mean_o:.3f} (true {source.mean_n}/{source.mean_o}),"
          f" var {var_n:.3f}/{var_o:.3f} cov {cov:.3f}"
          f" (expected {targets[0]:.3f}/{targets[1]:.3f}/{targets[2]:.3f})")
    assert abs(mean_n - source.mean_n) <= 0.1
    assert abs(mean_o - source.mean_o) <= 0.1
    for got, target in zip((var_n, var_o, cov), targets):
        assert abs(got - target) <= 0.05 * target


def test_haze_converges_k1():
    print("steady haze at k=1: means within 0.1 count, variances and covariance within 5%")
    check_convergence(1, HazeSource(1500, 700, 6, 4, 3, seed=21), 24000, 200)


def test_haze_converges_k4():
    print("steady haze at k=4: means within 0.1 count, variances and covariance within 5%")
    check_convergence(4, HazeSource(2200, 300, 6, 4, 3, seed=22), 24000, 1000)


def test_haze_converges_k8():
    print("steady haze at k=8: means within 0.1 count, variances and covariance within 5%")
    check_convergence(8, HazeSource(900, 3100, 6, 4, 3, seed=23), 40000, 4000)


def test_narrow_haze_k8_keeps_variance():
    print("k=8 with a 3-count spread: the variance stays near 9 and the bin stays testable")
    source = HazeSource(1200, 1300, 3, 0.001, 3, seed=24)
    lane = make_lane(8, init_var=9 * 16)
    mean_n, mean_o, var_n, var_o, cov = run_haze(lane, source, 20000, warmup=3000)
    print(f"  var {var_n:.3f}/{var_o:.3f} (true {source.var_n:.3f}/{source.var_o:.3f})")
    assert abs(var_n - source.var_n) <= 0.05 * source.var_n
    assert abs(var_o - source.var_o) <= 0.05 * source.var_o
    state = lane.state(5)
    assert not dcf.invert(state.var_n, state.var_o, state.cov_no).near_singular


def test_haze_rise_moves_mean_k8():
    print("k=8: a 10-count rise of the haze moves the mean to within 0.5 count in 8 time constants")
    source = HazeSource(1000, 1000, 3, 1, 3, seed=25)
    lane = make_lane(8, init_var=10 * 16)
    run_haze(lane, source, 3000)
    source.mean_n += 10
    run_haze(lane, source, 8 * 256)
    state = lane.state(5)
    print(f"  mean_n {state.mean_n / 256:.3f} against {source.mean_n}")
    assert abs(state.mean_n / 256 - source.mean_n) <= 0.5


def test_dead_band_k8():
    print("k=8, samples 100 (90%) and 101 (10%): mean near 100.1 and variance near 0.09")
    rng = random.Random(26)

    def source():
        return 100 + (rng.random() < 0.1), 300 + (rng.random() < 0.1)

    lane = make_lane(8, init_var=1)
    mean_n, mean_o, var_n, var_o, cov = run_haze(lane, source, 40000, warmup=4000)
    print(f"  mean {mean_n:.4f}/{mean_o:.4f}, variance {var_n:.4f}/{var_o:.4f}")
    assert abs(mean_n - 100.1) <= 0.05 and abs(mean_o - 300.1) <= 0.05
    assert abs(var_n - 0.09) <= 0.03 and abs(var_o - 0.09) <= 0.03


def test_full_scale_residuals_saturate():
    print("full-scale residuals at k=1 and k=8: every field stays in range and saturates without wrapping")
    patterns = {
        "opposed": [(0, 4095), (4095, 0)],
        "together": [(0, 0), (4095, 4095)],
    }
    for k in (1, 8):
        for name, pattern in patterns.items():
            state = BinState()
            lfsr = dcf.LFSR_SEED
            for i in range(4000):
                normal, oblique = pattern[i % 2]
                state = dcf.update(state, normal, oblique, k, 0xFFFF, lfsr)
                lfsr = dcf.lfsr_step(lfsr)
                assert 0 <= state.mean_n < 2**20 and 0 <= state.mean_o < 2**20
                assert 0 <= state.var_n < 2**24 and 0 <= state.var_o < 2**24
                assert -2**24 <= state.cov_no < 2**24
                assert BinState.unpack(state.pack()) == state
            sign = -1 if name == "opposed" else 1
            print(f"  k={k} {name}: var_n {state.var_n:#x} cov {state.cov_no:#x}")
            assert state.var_n >= 2**24 - 2**16 and state.var_o >= 2**24 - 2**16
            assert sign * state.cov_no >= 2**24 - 2**16

    # two k=1 updates with 4,000-count residuals
    state = BinState(0, 0, 16 << 8, 16 << 8, 0, 1)
    for _ in range(2):
        state = dcf.update(state, 4000, 4000, 1, 0x100, dcf.LFSR_SEED)
    print(f"  two k=1 updates from 0 to 4000: cov {state.cov_no:#x}")
    assert state.cov_no > 2**23


# Lane states and the dwell rule

def test_first_sample_starts_no_visit():
    print("the first sample after reset starts no visit; the next bin change is fetched")
    lane = make_lane(4)
    results = [lane.sample(10, 10, LEAD_BIN) for _ in range(5)]
    assert all(r.cls == dcf.CLASS_NOT_TESTED for r in results)
    assert not lane.fetching
    lane.sample(10, 10, 3)
    assert lane.fetching and lane.visit.bin == 3


def test_short_visit_sets_dwell_error():
    print("a fetched visit of 23 samples sets the dwell error, the word's bit, and tracking for 24 samples")
    lane = make_lane(4)
    for _ in range(23):
        lane.sample(100, 100, 2)
    lane.sample(100, 100, 3)
    assert lane.dwell_error and not lane.fetching
    assert lane.state(2).status & dcf.STATUS_DWELL_ERROR
    assert lane.state(2).count == 23

    # 24 samples must pass after the short visit's last sample before a fetch
    for _ in range(22):
        lane.sample(100, 100, 3)
    lane.sample(100, 100, 4)
    assert not lane.fetching
    lane.sample(100, 100, 5)
    assert lane.fetching and lane.visit.bin == 5


def test_enable_mid_visit():
    print("a lane enabled in the middle of a visit starts testing at the next visit")
    lane = make_lane(4)
    lane.set_enable(False)
    for _ in range(30):
        lane.sample(100, 100, 6)
    lane.set_enable(True)
    for _ in range(30):
        assert lane.sample(100, 100, 6).cls == dcf.CLASS_NOT_TESTED
    assert not lane.fetching
    lane.sample(100, 100, 7)
    assert lane.fetching


def test_disable_mid_visit_writes_back():
    print("disabling a lane writes back its partial visit without a dwell error")
    lane = make_lane(4)
    for _ in range(10):
        lane.sample(100, 200, 8)
    lane.set_enable(False)
    state = lane.state(8)
    assert state.count == 10 and not lane.dwell_error
    assert not state.status & dcf.STATUS_DWELL_ERROR
    assert lane.sample(100, 200, 8).cls == dcf.CLASS_NOT_TESTED


# Registers

def test_register_rules():
    print("registers: k outside 1 to 8 refused, THR_DATA advances and wraps, STATE_INDEX needs an idle lane")
    block = dcf.Dcf()
    assert block.write(dcf.TEST_CONTROL, 2) == 0
    assert block.read(dcf.TEST_STATUS) == (0x4, 0)
    assert block.read(dcf.ID) == (0x0DCF0003, 0)
    assert block.read(dcf.LANE_STATUS) == (0x70, 0)

    assert block.write(dcf.LANE_CONFIG(1), 0x00801009) == 1
    assert block.write(dcf.LANE_CONFIG(1), 0x00801000) == 1
    assert block.read(dcf.LANE_CONFIG(1)) == (0x00801004, 0)
    assert block.write(dcf.LANE_CONFIG(1), 0x00402008) == 0
    assert block.read(dcf.LANE_CONFIG(1)) == (0x00402008, 0)

    assert block.write(dcf.THR_INDEX, 2 << 16 | 1023) == 0
    assert block.write(dcf.THR_DATA, 0x1234) == 0
    assert block.read(dcf.THR_INDEX) == (2 << 16 | 0, 0)
    assert block.write(dcf.THR_DATA, 0x5678) == 0
    assert block.lanes[2].threshold_memory[1023] == 0x1234
    assert block.lanes[2].threshold_memory[0] == 0x5678
    assert block.write(dcf.THR_INDEX, 3 << 16) == 0
    assert block.write(dcf.THR_DATA, 1) == 1

    assert block.write(dcf.LANE_ENABLE, 0b010) == 0
    assert block.write(dcf.STATE_INDEX, 1 << 16 | 5) == 1
    assert block.write(dcf.STATE_INDEX, 0 << 16 | 5) == 0
    assert block.write(dcf.TEST_CONTROL, 2) == 1
    assert block.write(dcf.LANE_STATUS, 0) == 1
    assert block.read(0x018) == (0, 1)


# Bench vectors

def test_vectors_match_model():
    print("every committed .vec file is what the generator writes from the current model")
    for make in gen_cases.RUNS:
        vectors = make()
        print(f"  {vectors.name}: {len(vectors.lines) + 1} lines")
        assert vectors.path().read_text() == vectors.text(), f"{vectors.path().name} is stale"
