# dace-dcf reference model

from dataclasses import dataclass, replace
from typing import NamedTuple, Optional

LANES = 3
BINS = 1024
MIN_DWELL = 24
LFSR_SEED = 0xACE1
ID_VALUE = 0x0DCF0003

LANE_CONFIG_RESET = 0x00801004
INIT_VAR_RESET = 0x0100

CLASS_NONE = 0
CLASS_PARTICLE = 1
CLASS_PIT = 2
CLASS_NOT_TESTED = 3

# status field, word bits 127:121
STATUS_NEAR_SINGULAR = 0x01
STATUS_DWELL_ERROR = 0x02

# register offsets
LANE_ENABLE = 0x000
LANE_STATUS = 0x004
DWELL_ERROR = 0x008
TEST_CONTROL = 0x00C
TEST_STATUS = 0x010
BIST_FAIL = 0x014
ID = 0x01C
THR_INDEX = 0x100
THR_DATA = 0x104
STATE_INDEX = 0x110
STATE_DATA = 0x114


def LANE_CONFIG(lane):
    return 0x020 + 0x10 * lane


def INIT_VAR(lane):
    return 0x024 + 0x10 * lane


def clamp(value, low, high):
    return max(low, min(high, value))


# Arithmetic

def norm12(value):
    exponent = value.bit_length() - 12
    if exponent >= 0:
        return value >> exponent, exponent
    return value << -exponent, exponent


def res16(x, mean):
    return clamp(((x << 8) - mean + 8) >> 4, -65535, 65535)


class Inverse(NamedTuple):
    near_singular: bool
    pm: int = 0
    pe: int = 0
    tm: int = 0
    te: int = 0
    sm: int = 0
    se: int = 0
    s_sign: int = 0


NEAR_SINGULAR = Inverse(True)


def invert(a, b, c):
    if a < 16 or b < 16:
        return NEAR_SINGULAR

    ma, ea = norm12(a)
    mb, eb = norm12(b)
    if c != 0:
        mc, ec = norm12(abs(c))
    else:
        mc, ec = 0, 0

    # determinant mantissa
    ab = ma * mb
    cc = mc * mc
    eab = ea + eb
    ecc = 2 * ec
    if cc == 0:
        dm = ab
    elif ecc > eab + 1:
        return NEAR_SINGULAR
    elif ecc == eab + 1:
        dm = ab - 2 * cc
    else:
        dm = ab - (cc >> (eab - ecc))
    if dm <= (ab >> 6):
        return NEAR_SINGULAR

    md, ed = norm12(dm)
    ed = ed + eab
    recip = (2**23 - 1) // md

    def out(m, e):
        if m == 0:
            return 0, 0
        mo, eo = norm12(m * recip)
        return mo, e - ed - 15 + eo

    pm, pe = out(mb, eb)
    tm, te = out(ma, ea)
    sm, se = out(mc, ec)
    s_sign = 1 if c < 0 else 0
    return Inverse(False, pm, pe, tm, te, sm, se, s_sign)


def term(m, e, prod, extra):
    if m == 0 or prod == 0:
        return 0
    mp, ep = norm12(abs(prod))
    x = m * mp
    sh = e + ep - 4 + extra
    if sh >= 0:
        return min(x << sh, 2**26 - 1)
    return x >> -sh


def statistic(inverse, rn, ro):
    tnn = term(inverse.pm, inverse.pe, rn * rn, 0)
    too = term(inverse.tm, inverse.te, ro * ro, 0)
    tno = term(inverse.sm, inverse.se, rn * ro, 1)
    negative = (inverse.s_sign == 1) != (rn * ro < 0)
    q16 = tnn + too + (tno if negative else -tno)
    return clamp(q16, 0, 2**24 - 1)


def score_of(q16):
    return min(q16 >> 4, 4095)


def ratio_of(rn, ro):
    en = max(rn, 0)
    eo = max(ro, 0)
    if en + eo == 0:
        return 0
    return min((256 * eo) // (en + eo), 255)


def classify(q16, ratio, threshold, boundary):
    if q16 <= threshold:
        return CLASS_NONE
    if ratio >= boundary:
        return CLASS_PARTICLE
    return CLASS_PIT


# Bin state word

@dataclass(frozen=True)
class BinState:
    mean_n: int = 0
    mean_o: int = 0
    var_n: int = 0
    var_o: int = 0
    cov_no: int = 0
    count: int = 0
    status: int = 0

    def pack(self):
        return (self.mean_n
                | self.mean_o << 20
                | self.var_n << 40
                | self.var_o << 64
                | (self.cov_no & (2**25 - 1)) << 88
                | self.count << 113
                | self.status << 121)

    @staticmethod
    def unpack(word):
        cov = (word >> 88) & (2**25 - 1)
        if cov >= 2**24:
            cov -= 2**25
        return BinState(mean_n=word & (2**20 - 1),
                        mean_o=(word >> 20) & (2**20 - 1),
                        var_n=(word >> 40) & (2**24 - 1),
                        var_o=(word >> 64) & (2**24 - 1),
                        cov_no=cov,
                        count=(word >> 113) & 0xFF,
                        status=(word >> 121) & 0x7F)


# Update

def lfsr_step(lfsr):
    bit = (lfsr ^ (lfsr >> 2) ^ (lfsr >> 3) ^ (lfsr >> 5)) & 1
    return (lfsr >> 1) | (bit << 15)


def update(state, normal, oblique, k, init_var, lfsr):
    if state.count == 0:
        return replace(state, mean_n=normal << 8, mean_o=oblique << 8,
                       var_n=init_var << 4, var_o=init_var << 4,
                       cov_no=0, count=1)

    da = lfsr & (2**k - 1)
    db = (lfsr >> 8) & (2**k - 1)

    mn, mo = state.mean_n, state.mean_o
    vn, vo, cv = state.var_n, state.var_o, state.cov_no

    dn = (normal << 8) - mn
    do = (oblique << 8) - mo
    un = res16(normal, mn)
    uo = res16(oblique, mo)
    pnn = min(un * un, 2**24 - 1)
    poo = min(uo * uo, 2**24 - 1)
    pno = clamp(un * uo, -2**24, 2**24 - 1)

    return replace(state,
                   mean_n=clamp(mn + ((dn + da) >> k), 0, 2**20 - 1),
                   mean_o=clamp(mo + ((do + db) >> k), 0, 2**20 - 1),
                   var_n=clamp(vn + ((pnn - vn + da) >> k), 0, 2**24 - 1),
                   var_o=clamp(vo + ((poo - vo + db) >> k), 0, 2**24 - 1),
                   cov_no=clamp(cv + ((pno - cv + da) >> k), -2**24, 2**24 - 1),
                   count=min(state.count + 1, 255))


# Lane

class Result(NamedTuple):
    cls: int
    score: int
    ratio: int
    bin: int


@dataclass
class Visit:
    bin: int
    entry: BinState
    inverse: Inverse
    threshold: int
    running: BinState
    length: int = 0


class Lane:
    def __init__(self):
        # macros start with random contents, so None marks a word never written
        self.state_memory = [None] * BINS
        self.threshold_memory = [None] * BINS
        self.core_reset()

    def core_reset(self):
        self.enabled = False
        self.dwell_error = False
        self.previous_bin = None
        self.visit = None
        # valid samples since the last sample of the last fetched visit, None before the first fetch
        self.quiet = None
        self.lfsr = LFSR_SEED
        self.configure(LANE_CONFIG_RESET)
        self.init_var = INIT_VAR_RESET

    def configure(self, config):
        self.k = config & 0xF
        self.min_count = (config >> 8) & 0xFF
        self.boundary = (config >> 16) & 0xFF

    @property
    def config(self):
        return self.k | self.min_count << 8 | self.boundary << 16

    @property
    def fetching(self):
        return self.visit is not None

    def clear(self):
        self.state_memory = [0] * BINS
        self.threshold_memory = [0] * BINS

    def state_word(self, bin):
        return self.state_memory[bin]

    def state(self, bin):
        return BinState.unpack(self.state_memory[bin])

    def set_enable(self, enabled):
        if not enabled and self.visit is not None:
            self.close_visit(dwell_error=False)
        self.enabled = enabled

    def open_visit(self, bin):
        word = self.state_memory[bin]
        threshold = self.threshold_memory[bin]
        if word is None or threshold is None:
            raise RuntimeError(f"fetch of bin {bin} before the clear")
        entry = BinState.unpack(word)
        inverse = invert(entry.var_n, entry.var_o, entry.cov_no)
        self.visit = Visit(bin, entry, inverse, threshold, entry)

    def close_visit(self, dwell_error):
        visit = self.visit
        status = visit.entry.status & ~STATUS_NEAR_SINGULAR
        if visit.inverse.near_singular:
            status |= STATUS_NEAR_SINGULAR
        if dwell_error:
            status |= STATUS_DWELL_ERROR
        self.state_memory[visit.bin] = replace(visit.running, status=status).pack()
        self.visit = None
        self.quiet = 0

    def sample(self, normal, oblique, bin, flags=0):
        starts_visit = self.previous_bin is not None and bin != self.previous_bin
        self.previous_bin = bin

        # End or follow the open visit. The quiet count excludes this sample, so a
        # tracking lane fetches 24 samples or more after the sample that triggered
        # the last write-back.
        if starts_visit and self.visit is not None:
            if self.visit.length < MIN_DWELL:
                self.close_visit(dwell_error=True)
                self.dwell_error = True
            else:
                self.close_visit(dwell_error=False)
                self.open_visit(bin)
        elif starts_visit and self.enabled and (self.quiet is None or self.quiet >= MIN_DWELL):
            self.open_visit(bin)

        visit = self.visit
        if visit is None:
            if self.quiet is not None:
                self.quiet += 1
            return Result(CLASS_NOT_TESTED, 0, 0, bin)
        visit.length += 1

        # test against the entry state
        entry = visit.entry
        result = Result(CLASS_NOT_TESTED, 0, 0, bin)
        if flags == 0 and not visit.inverse.near_singular and entry.count >= self.min_count:
            rn = res16(normal, entry.mean_n)
            ro = res16(oblique, entry.mean_o)
            q16 = statistic(visit.inverse, rn, ro)
            ratio = ratio_of(rn, ro)
            cls = classify(q16, ratio, visit.threshold, self.boundary)
            result = Result(cls, score_of(q16), ratio, bin)

        # update the running state
        if flags == 0 and result.cls in (CLASS_NONE, CLASS_NOT_TESTED):
            visit.running = update(visit.running, normal, oblique, self.k, self.init_var, self.lfsr)
            self.lfsr = lfsr_step(self.lfsr)
        return result


# Block with its registers

class Dcf:
    """Lanes behind the register map, as seen with the sample stream paused and drained."""

    def __init__(self):
        self.lanes = [Lane() for _ in range(LANES)]
        self.core_reset()

    def core_reset(self):
        for lane in self.lanes:
            lane.core_reset()
        self.thr_index = 0
        self.state_index = 0
        self.state_data = 0
        self.clear_done = False

    def sample(self, lane, normal, oblique, bin, flags=0):
        return self.lanes[lane].sample(normal, oblique, bin, flags)

    def all_idle(self):
        return not any(lane.enabled for lane in self.lanes)

    def write(self, address, data):
        """Returns pslverr."""
        address &= 0xFFC
        if address == LANE_ENABLE:
            for i, lane in enumerate(self.lanes):
                lane.set_enable(bool(data >> i & 1))
            return 0
        if address == DWELL_ERROR:
            for i, lane in enumerate(self.lanes):
                if data >> i & 1:
                    lane.dwell_error = False
            return 0
        if address == TEST_CONTROL:
            start = data & 3
            if start == 0:
                return 0
            if start == 1 and self.all_idle():
                raise NotImplementedError("BIST leaves the memories as its pattern does")
            if start != 2 or not self.all_idle():
                return 1
            for lane in self.lanes:
                lane.clear()
            self.clear_done = True
            return 0
        for i, lane in enumerate(self.lanes):
            if address == LANE_CONFIG(i):
                if not 1 <= (data & 0xF) <= 8:
                    return 1
                lane.configure(data)
                return 0
            if address == INIT_VAR(i):
                lane.init_var = data & 0xFFFF
                return 0
        if address == THR_INDEX:
            self.thr_index = data & 0x303FF
            return 0
        if address == THR_DATA:
            lane, bin = self.thr_index >> 16, self.thr_index & 0x3FF
            if lane >= LANES:
                return 1
            self.lanes[lane].threshold_memory[bin] = data & 0xFFFF
            self.thr_index = (lane << 16) | ((bin + 1) % BINS)
            return 0
        if address == STATE_INDEX:
            lane, bin = data >> 16 & 3, data & 0x3FF
            if lane >= LANES or self.lanes[lane].enabled:
                return 1
            self.state_index = data & 0x303FF
            self.state_data = self.lanes[lane].state_word(bin)
            return 0
        return 1

    def read(self, address):
        """Returns (prdata, pslverr)."""
        address &= 0xFFC
        if address == LANE_ENABLE:
            return sum(lane.enabled << i for i, lane in enumerate(self.lanes)), 0
        if address == LANE_STATUS:
            fetching = sum(lane.fetching << i for i, lane in enumerate(self.lanes))
            idle = sum((not lane.enabled) << (4 + i) for i, lane in enumerate(self.lanes))
            return fetching | idle, 0
        if address == DWELL_ERROR:
            return sum(lane.dwell_error << i for i, lane in enumerate(self.lanes)), 0
        if address == TEST_CONTROL:
            return 0, 0
        if address == TEST_STATUS:
            return self.clear_done << 2, 0
        if address == BIST_FAIL:
            return 0, 0
        if address == ID:
            return ID_VALUE, 0
        for i, lane in enumerate(self.lanes):
            if address == LANE_CONFIG(i):
                return lane.config, 0
            if address == INIT_VAR(i):
                return lane.init_var, 0
        if address == THR_INDEX:
            return self.thr_index, 0
        if address == THR_DATA:
            lane, bin = self.thr_index >> 16, self.thr_index & 0x3FF
            if lane >= LANES:
                return 0, 1
            return self.lanes[lane].threshold_memory[bin], 0
        if address == STATE_INDEX:
            return self.state_index, 0
        if STATE_DATA <= address < STATE_DATA + 16:
            j = (address - STATE_DATA) >> 2
            return (self.state_data >> (32 * j)) & 0xFFFFFFFF, 0
        return 0, 1
