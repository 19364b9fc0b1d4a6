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
    n = y = None
    if det_low:
        W_new = [tuple(row) for row in W]
    else:
        n = bitlen(det)
        m = det >> (n - 16) if n >= 16 else det << (16 - n)
        y = reciprocal(m)
        sh = n + 1 + sg

        def scale(v):
            u = sat(v >> (sh - 16), 24) if sh >= 16 else sat(v << (16 - sh), 24)
            return sat((u * y) >> 16, 16)

        W_new = []
        for i in range(ELEMENTS):
            c1, c2 = C_new[i]
            num1 = csub(cscale(c1, h22), cmul(c2, conj(h12)))
            num2 = csub(cscale(c2, h11), cmul(c1, h12))
            W_new.append(((scale(num1[0]), scale(num1[1])),
                          (scale(num2[0]), scale(num2[1]))))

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


def split(Sd, Sm):
    total = Sd + Sm
    if total == 0:
        return 0
    return min(65535, (Sd << 16) // total)
