# Modbury-SST reference model

from dataclasses import dataclass

ELEMENTS = 16
SNAPSHOTS_PER_BLOCK = 64
ENTRIES = 136
LANES = 2
BINS = 256
DIRECT_BINS = 128
WINDOW = 16
REPORT_BEATS = 11
REPORT_MARKER = 0xA5
ONE = 1 << 14

SEED = [(1 << 31) // ((1 << 15) + 1024 * i + 512) for i in range(32)]


# Integer helpers

def bitlen(x):
    if x < 0:
        raise ValueError("bitlen of a negative value")
    return x.bit_length()


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return low if x < low else high if x > high else x


def csat(z, bits):
    return (sat(z[0], bits), sat(z[1], bits))


def cshift(z, k):
    return (z[0] >> k, z[1] >> k)


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cscale(a, k):
    return (a[0] * k, a[1] * k)


def conj(a):
    return (a[0], -a[1])


def norm2(a):
    return a[0] * a[0] + a[1] * a[1]


def smooth(average, value, shift):
    return average + ((value - average) >> shift)


def _check_range(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise ValueError(f"{what} {value} is outside the signed {bits}-bit range")


# Covariance

def entry_index(i, j):
    return 16 * i - i * (i - 1) // 2 + (j - i)


def lane_first(lane):
    return (ENTRIES * lane + LANES - 1) // LANES


def entry_location(i, j, bank):
    n = entry_index(i, j)
    lane = max(k for k in range(LANES) if lane_first(k) <= n)
    return lane, (bank << 7) | (n - lane_first(lane))


def covariance(snapshots):
    for snapshot in snapshots:
        if len(snapshot) != ELEMENTS:
            raise ValueError("a snapshot has 16 elements")
        for re, im in snapshot:
            _check_range(re, 12, "sample")
            _check_range(im, 12, "sample")
    R = {}
    for i in range(ELEMENTS):
        for j in range(i, ELEMENTS):
            re = im = 0
            for x in snapshots:
                a, b = x[i]
                c, d = x[j]
                re += a * c + b * d
                im += b * c - a * d
            R[(i, j)] = (re, im)
    return R


def dmax(R):
    return max(R[(i, i)][0] for i in range(ELEMENTS))


def entry(R, i, j):
    return R[(i, j)] if i <= j else conj(R[(j, i)])


# Reciprocal

def reciprocal(m):
    if not (1 << 15) <= m < (1 << 16):
        raise ValueError(f"reciprocal operand {m} is not normalized")
    y = SEED[(m >> 10) & 31]
    for _ in range(2):
        t = (m * y) >> 15
        y = (y * ((1 << 17) - t)) >> 16
    return y


# Tracker

def initial_basis():
    W = [[(0, 0), (0, 0)] for _ in range(ELEMENTS)]
    W[0][0] = (ONE, 0)
    W[1][1] = (ONE, 0)
    return [tuple(row) for row in W]


@dataclass
class TrackerState:
    W: list
    C: list
    g11: int
    g22: int
    g12: tuple
    E: int

    @classmethod
    def initial(cls):
        C = [((0, 0), (0, 0)) for _ in range(ELEMENTS)]
        return cls(initial_basis(), C, 0, 0, (0, 0), 0)


@dataclass
class UpdateResult:
    W: list
    C: list
    g11: int
    g22: int
    g12: tuple
    E: int
    h11: int
    h22: int
    h12: tuple
    Eg: int
    det_low: bool
    Tn: list
    det: int
    n: object
    y: object
    sg: int
    s: int

    def published_state(self):
        return TrackerState(self.W, self.C, self.g11, self.g22, self.g12, self.E)


def tracker_update(state, R, dmax, beta, floor_shift):
    # scale the block
    s = max(0, bitlen(dmax) - 20)
    E = max(s, state.E - 1)
    d = E - state.E

    def align(v):
        return v >> d if d >= 0 else sat(2 * v, 32)

    C = [tuple((align(c[0]), align(c[1])) for c in row) for row in state.C]
    g11 = align(state.g11)
    g22 = align(state.g22)
    g12 = (align(state.g12[0]), align(state.g12[1]))
    W = state.W

    # gather
    Tn = []
    for i in range(ELEMENTS):
        row = []
        for k in range(2):
            re = im = 0
            for j in range(ELEMENTS):
                r = entry(R, i, j)
                w = W[j][k]
                re += r[0] * w[0] - r[1] * w[1]
                im += r[0] * w[1] + r[1] * w[0]
            row.append((re >> (14 + E), im >> (14 + E)))
        Tn.append(tuple(row))

    # update the sums
    def decay(v):
        return (beta * v) >> 16

    C_new = []
    for i in range(ELEMENTS):
        C_new.append(tuple(
            (sat(decay(C[i][k][0]) + Tn[i][k][0], 32),
             sat(decay(C[i][k][1]) + Tn[i][k][1], 32))
            for k in range(2)))

    A11 = A22 = 0
    A12 = (0, 0)
    for i in range(ELEMENTS):
        A11 += cmul(conj(W[i][0]), Tn[i][0])[0]
        A22 += cmul(conj(W[i][1]), Tn[i][1])[0]
        A12 = cadd(A12, cmul(conj(W[i][0]), Tn[i][1]))
    g11_new = sat(decay(g11) + (A11 >> 14), 32)
    g22_new = sat(decay(g22) + (A22 >> 14), 32)
    g12_new = (sat(decay(g12[0]) + (A12[0] >> 14), 32),
               sat(decay(g12[1]) + (A12[1] >> 14), 32))

    # reduce G to 16 bits
    M = max(abs(g11_new), abs(g22_new), abs(g12_new[0]), abs(g12_new[1]))
    sg = max(0, bitlen(M) - 15)
    h11 = g11_new >> sg
    h22 = g22_new >> sg
    h12 = cshift(g12_new, sg)
    det = h11 * h22 - h12[0] * h12[0] - h12[1] * h12[1]
    det_low = det <= 0 or det < ((h11 * h22) >> floor_shift)

    # new basis
    # new basis: when det is low, the stronger column follows C' alone and the
    # other restarts from (e1, e2)
    strong = 1 if h22 > h11 else 0
    h_strong = h22 if strong else h11
    divisor = h_strong if det_low else det
    n = y = None
    if divisor <= 0:
        W_new = [tuple(row) for row in W]
    else:
        n = bitlen(divisor)
        m = divisor >> (n - 16) if n >= 16 else divisor << (16 - n)
        y = reciprocal(m)
        sh = n + 1 + sg

        def scale(v):
            u = sat(v >> (sh - 16), 24) if sh >= 16 else sat(v << (16 - sh), 24)
            return sat((u * y) >> 16, 16)

        start = initial_basis()
        W_new = []
        for i in range(ELEMENTS):
            c1, c2 = C_new[i]
            if det_low:
                num = (c1, c2)
            else:
                num = (csub(cscale(c1, h22), cmul(c2, conj(h12))),
                       csub(cscale(c2, h11), cmul(c1, h12)))
            row = [(scale(num[k][0]), scale(num[k][1])) for k in range(2)]
            if det_low:
                row[1 - strong] = start[i][1 - strong]
            W_new.append(tuple(row))

    return UpdateResult(W_new, C_new, g11_new, g22_new, g12_new, E,
                        h11, h22, h12, E + sg, det_low,
                        Tn, det, n, y, sg, s)


# Resolver

def project(a, W):
    p1 = p2 = (0, 0)
    for i in range(ELEMENTS):
        ca = conj(a[i])
        p1 = cadd(p1, cmul(ca, W[i][0]))
        p2 = cadd(p2, cmul(ca, W[i][1]))
    q1 = csat(cshift(p1, 9), 16)
    q2 = csat(cshift(p2, 9), 16)
    P = min((1 << 31) - 1, norm2(q1) + norm2(q2))
    return q1, q2, P


def path_powers(q_d, q_m, h11, h22, h12, Eg):
    b11 = conj(q_d[0])
    b12 = conj(q_m[0])
    b21 = conj(q_d[1])
    b22 = conj(q_m[1])
    det_b = csub(cmul(b11, b22), cmul(b12, b21))
    DB = norm2(det_b)
    Qd = h11 * norm2(b22) + h22 * norm2(b12) - 2 * cmul(cmul(b22, h12), conj(b12))[0]
    Qm = h11 * norm2(b21) + h22 * norm2(b11) - 2 * cmul(cmul(b21, h12), conj(b11))[0]

    def power(Q):
        if Q <= 0 or DB <= 0:
            return 0
        return min((1 << 32) - 1, (Q << (Eg + 22)) // DB)

    return power(Qd), power(Qm)


def weights(q_d, W):
    c1 = conj(q_d[0])
    c2 = conj(q_d[1])
    result = []
    for i in range(ELEMENTS):
        v = cadd(cmul(c1, W[i][0]), cmul(c2, W[i][1]))
        result.append(csat(cshift(v, 15), 16))
    return result


def lock_step(locked, count, psd, lock_on, lock_off):
    threshold, needed = lock_off if locked else lock_on
    hit = psd < threshold if locked else psd >= threshold
    count = count + 1 if hit else 0
    if count >= max(1 if locked else 2, needed):
        return not locked, 0
    return locked, count


def split(Sd, Sm):
    total = Sd + Sm
    if total == 0:
        return 0
    return min(65535, (Sd << 16) // total)


# Transaction model

OP_WRITE = 0x01
OP_READ = 0x02
OP_STEERING = 0x03
OP_BIST = 0x04

REG_ID = 0x000
REG_CONTROL = 0x001
REG_STATUS = 0x002
REG_BIST = 0x003
REG_BETA = 0x004
REG_FLOOR = 0x005
REG_SMOOTH = 0x006
REG_LOCK_ON = 0x007
REG_LOCK_OFF = 0x008
REG_DROPS = 0x009
REG_BLOCKS = 0x00A

ID_VALUE = 0x004D4F4442555259
BETA_RESET = 0xE000
FLOOR_RESET = 16
SMOOTH_RESET = 0x401
LOCK_ON_RESET = 0x0308000000
LOCK_OFF_RESET = 0x0304000000

MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1


class ModelError(Exception):
    pass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_complex(z, bits):
    mask = (1 << bits) - 1
    return (z[0] & mask) | ((z[1] & mask) << bits)


def decode_report(beats):
    if len(beats) != REPORT_BEATS:
        raise ValueError("a report has 11 beats")
    beat0, beat1, beat2 = beats[0], beats[1], beats[2]
    flags = (beat0 >> 48) & 0xFF
    result = {
        "marker": beat0 >> 56,
        "flags": flags,
        "locked": flags & 1,
        "tracking": (flags >> 1) & 1,
        "mirrored_swept": (flags >> 2) & 1,
        "det_low": (flags >> 3) & 1,
        "late": (flags >> 4) & 1,
        "peak_d": (beat0 >> 40) & 0xFF,
        "peak_m": (beat0 >> 32) & 0xFF,
        "number": beat0 & MASK32,
        "Sd": beat1 & MASK32,
        "Sm": beat1 >> 32,
        "split": beat2 & 0xFFFF,
        "psd": (beat2 >> 16) & MASK32,
        "Eg": (beat2 >> 48) & 0xFF,
        "spare": beat2 >> 56,
        "weights": [],
    }
    for k in range(8):
        for half in range(2):
            word = (beats[3 + k] >> (32 * half)) & MASK32
            result["weights"].append((signed(word, 16), signed(word >> 16, 16)))
    return result


class Modbury:
    def __init__(self):
        self.steering = [[None] * BINS for _ in range(4)]
        self.out = []
        self.reports = []
        self.reset()

    # Resets

    def reset(self):
        self.running = False
        self.beta = BETA_RESET
        self.floor = FLOOR_RESET
        self.smooth = SMOOTH_RESET
        self.lock_on = LOCK_ON_RESET
        self.lock_off = LOCK_OFF_RESET
        self.steering_refused = 0
        self.report_dropped = 0
        self.bad_packet = 0
        self.misaligned = 0
        self.bist_fail = 0
        self.bist_done = 0
        self.bist_pass = 0
        self.blocks = 0
        self.locked = False
        self.det_low = False
        self.late = False
        self.history = False
        self.published = False
        self.group = []
        self.group_length = 0
        self.block = []
        self._copy_parameters()
        self._initialize()

    def link_reset(self):
        self.group = []
        self.group_length = 0

    # Stream

    def beat(self, tuser, tlast, tdata):
        if tuser:
            self._configure(tdata & ((1 << 96) - 1))
            return
        self.group_length += 1
        if self.group_length <= 4:
            self.group.append(tdata)
        if not tlast:
            return
        group, length = self.group, self.group_length
        self.link_reset()
        if length != 4:
            self.misaligned = min(0xFFFF, self.misaligned + 1)
            return
        if self.running:
            self._accept([self._field(group[e >> 2], e & 3) for e in range(ELEMENTS)])

    def egress(self):
        return list(self.out)

    @staticmethod
    def _field(tdata, slot):
        field = (tdata >> (24 * slot)) & 0xFFFFFF
        return (signed(field, 12), signed(field >> 12, 12))

    # Configuration

    def _configure(self, tdata):
        opcode = (tdata >> 88) & 0xFF
        address = (tdata >> 64) & 0xFFFFFF
        data = tdata & MASK64
        if opcode == OP_WRITE:
            self._write(address, data)
        elif opcode == OP_READ:
            self.out.append((1, 1, self._read(address)))
        elif opcode == OP_STEERING:
            self._steering_write(address, data)
        elif opcode == OP_BIST:
            if self.running:
                self._count_bad()
            else:
                self.bist_fail = 0
                self.bist_done = 1
                self.bist_pass = 1
                self.steering = [[None] * BINS for _ in range(4)]
        else:
            self._count_bad()

    def _count_bad(self):
        self.bad_packet = min(0xFFFF, self.bad_packet + 1)

    def _write(self, address, data):
        if address == REG_CONTROL:
            if data & 1 and not self.running:
                self._start()
            elif not data & 1 and self.running:
                self._stop()
        elif address == REG_BETA:
            self.beta = data & 0xFFFF
        elif address == REG_FLOOR:
            self.floor = data & 0x1F
        elif address == REG_SMOOTH:
            self.smooth = data & 0xF0F
        elif address == REG_LOCK_ON:
            self.lock_on = data & ((1 << 40) - 1)
        elif address == REG_LOCK_OFF:
            self.lock_off = data & ((1 << 40) - 1)
        elif address == REG_DROPS:
            self.steering_refused = self.report_dropped = 0
            self.bad_packet = self.misaligned = 0
        else:
            self._count_bad()

    def _read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CONTROL:
            return int(self.running)
        if address == REG_STATUS:
            return self.status()
        if address == REG_BIST:
            return self.bist_fail | (self.bist_done << 16) | (self.bist_pass << 17)
        if address == REG_BETA:
            return self.beta
        if address == REG_FLOOR:
            return self.floor
        if address == REG_SMOOTH:
            return self.smooth
        if address == REG_LOCK_ON:
            return self.lock_on
        if address == REG_LOCK_OFF:
            return self.lock_off
        if address == REG_DROPS:
            return (self.steering_refused | (self.report_dropped << 16)
                    | (self.bad_packet << 32) | (self.misaligned << 48))
        if address == REG_BLOCKS:
            return self.blocks
        self._count_bad()
        return 0

    def status(self):
        bits = (self.running, False, False, self.locked, self.det_low,
                self.late, self.history, self.published)
        return sum(int(bit) << k for k, bit in enumerate(bits))

    def _steering_write(self, address, data):
        if address >> 10:
            self._count_bad()
        elif self.running:
            self.steering_refused = min(0xFFFF, self.steering_refused + 1)
        else:
            memory, bin_ = (address >> 8) & 3, address & 0xFF
            self.steering[memory][bin_] = tuple(
                (signed(data >> (16 * e), 8), signed(data >> (16 * e + 8), 8))
                for e in range(4))

    def steering_vector(self, bin_):
        vector = []
        for memory in range(4):
            word = self.steering[memory][bin_]
            if word is None:
                raise ModelError(f"steering memory {memory} bin {bin_} is not loaded")
            vector.extend(word)
        return vector

    # Run state

    def _copy_parameters(self):
        self.active_beta = self.beta
        self.active_floor = self.floor
        self.active_fast = self.smooth & 0xF
        self.active_slow = (self.smooth >> 8) & 0xF
        self.active_lock_on = (self.lock_on & MASK32, (self.lock_on >> 32) & 0xFF)
        self.active_lock_off = (self.lock_off & MASK32, (self.lock_off >> 32) & 0xFF)

    def _initialize(self):
        self.tracker = TrackerState.initial()
        self.pending = None
        self.h = None
        self.history = False
        self.published = False
        self.det_low = False
        self.late = False
        self.blocks = 0
        self.fast = [0] * BINS
        self.slow = [0] * BINS
        self.Sd = self.Sm = 0
        self.peak_d = 0
        self.peak_m = DIRECT_BINS
        self.psd = 0
        self.locked = False
        self.lock_count = 0
        self.acquire_mirrored = False
        self.covered = set()
        self.report_number = 0
        self.block = []

    def _start(self):
        # Every word is checked because BIST and power-up leave the table unknown
        self.table = [self.steering_vector(b) for b in range(BINS)]
        self._copy_parameters()
        self._initialize()
        self.running = True

    def _stop(self):
        self.running = False
        self.block = []
        self.pending = None

    # Blocks

    def _accept(self, snapshot):
        self.block.append(snapshot)
        if len(self.block) == SNAPSHOTS_PER_BLOCK:
            block, self.block = self.block, []
            self._block_end(block)

    def _block_end(self, block):
        R = covariance(block)
        self.blocks = (self.blocks + 1) & MASK32
        self._copy_parameters()

        # publish the update started at the previous boundary
        if self.pending is not None:
            update, self.pending = self.pending, None
            self.tracker = update.published_state()
            self.h = (update.h11, update.h22, update.h12, update.Eg)
            # Take det_low from the published update, so that STATUS and the
            # report flag describe the basis in use
            self.det_low = update.det_low
            self.published = True

        # start the update on this block
        self.history = True
        self.pending = tracker_update(self.tracker, R, dmax(R),
                                      self.active_beta, self.active_floor)

        if self.published:
            self._sweep()

    # Resolver

    def _sweep(self):
        W = self.tracker.W
        h11, h22, h12, Eg = self.h
        tracking = self.locked
        mirrored_swept = False
        if tracking:
            start_d = min(max(self.peak_d - 8, 0), DIRECT_BINS - WINDOW)
            start_m = min(max(self.peak_m - 8, DIRECT_BINS), BINS - WINDOW)
            direct = list(range(start_d, start_d + WINDOW))
            mirrored = list(range(start_m, start_m + WINDOW))
        elif self.acquire_mirrored:
            direct, mirrored = [], list(range(DIRECT_BINS, BINS))
            mirrored_swept = True
        else:
            direct, mirrored = list(range(DIRECT_BINS)), []
        if not tracking:
            self.acquire_mirrored = not self.acquire_mirrored

        # update the power averages: a bin that the previous sweep did not
        # cover restarts both averages, and acquisition restarts every bin
        for b in direct + mirrored:
            P = project(self.table[b], W)[2]
            smoothed = tracking and b in self.covered
            self.fast[b] = smooth(self.fast[b], P, self.active_fast if smoothed else 0)
            self.slow[b] = smooth(self.slow[b], P, self.active_slow if smoothed else 0)
        self.covered = set(direct + mirrored)

        # find the peaks
        if direct:
            self.peak_d = max(direct, key=lambda b: (self.fast[b], -b))
            self.psd = self.slow[self.peak_d]
        if mirrored:
            self.peak_m = max(mirrored, key=lambda b: (self.fast[b], -b))

        # solve the path powers
        q1d, q2d, _ = project(self.table[self.peak_d], W)
        q1m, q2m, _ = project(self.table[self.peak_m], W)
        power_d, power_m = path_powers((q1d, q2d), (q1m, q2m), h11, h22, h12, Eg)
        self.Sd = smooth(self.Sd, power_d, self.active_slow)
        self.Sm = smooth(self.Sm, power_m, self.active_slow)
        share = split(self.Sd, self.Sm)
        direct_weights = weights((q1d, q2d), W)

        self._update_lock()

        flags = (int(self.locked) | (int(tracking) << 1) | (int(mirrored_swept) << 2)
                 | (int(self.det_low) << 3) | (int(self.late) << 4))
        beats = [
            (REPORT_MARKER << 56) | (flags << 48) | (self.peak_d << 40)
            | (self.peak_m << 32) | self.report_number,
            self.Sd | (self.Sm << 32),
            share | (self.psd << 16) | (Eg << 48),
        ]
        for k in range(8):
            beats.append(pack_complex(direct_weights[2 * k], 16)
                         | (pack_complex(direct_weights[2 * k + 1], 16) << 32))
        # Emit the report at the boundary that starts the sweep. The model has
        # no cycle timing, so a read that could race a report needs a sync.
        for k, data in enumerate(beats):
            self.out.append((0, int(k == REPORT_BEATS - 1), data))

        self.reports.append({
            "number": self.report_number, "block": self.blocks - 1,
            "tracking": tracking, "locked": self.locked, "direct": direct,
            "mirrored": mirrored, "peak_d": self.peak_d, "peak_m": self.peak_m,
            "psd": self.psd, "q_d": (q1d, q2d), "q_m": (q1m, q2m),
            "power_d": power_d, "power_m": power_m, "Sd": self.Sd, "Sm": self.Sm,
            "split": share, "Eg": Eg, "h": self.h, "W": W,
            "weights": direct_weights, "beats": beats,
        })
        self.report_number = (self.report_number + 1) & MASK32

    def _update_lock(self):
        was_locked = self.locked
        self.locked, self.lock_count = lock_step(
            self.locked, self.lock_count, self.psd, self.active_lock_on, self.active_lock_off)
        if was_locked and not self.locked:
            self.acquire_mirrored = False
