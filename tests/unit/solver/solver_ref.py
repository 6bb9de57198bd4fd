import math
import pathlib
import sys
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
from gen_rsqrt_table import seed as seed_table

QNAN = 0x7FC00000
ONE = 0x3F800000
HALF = 0x3F000000
EIGHTH = 0x3E000000
ONE_HALF = 0x3FC00000
RT = 0x3F3504F3


def fields(x):
    return x >> 31, (x >> 23) & 255, x & 0x7FFFFF


def round_pack(sign, number, exponent):
    shift = number.bit_length() - 24
    if shift > 0:
        q = number >> shift
        rem = number - (q << shift)
        half = 1 << (shift - 1)
        if rem > half or (rem == half and (q & 1)):
            q += 1
        if q == 1 << 24:
            q >>= 1
            shift += 1
    else:
        q = number << (-shift)
    e = exponent + shift + 23
    biased = e + 127
    if biased >= 255:
        return (sign << 31) | 0x7F800000
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (q & 0x7FFFFF)


def fma(a, b, c, neg=False):
    sa, ea, ma = fields(a)
    sb, eb, mb = fields(b)
    sc, ec, mc = fields(c)
    nan = lambda e, m: e == 255 and m != 0
    inf = lambda e, m: e == 255 and m == 0
    if nan(ea, ma) or nan(eb, mb) or nan(ec, mc):
        return QNAN
    sp = sa ^ sb ^ int(neg)
    az, bz, cz = ea == 0, eb == 0, ec == 0
    if (inf(ea, ma) and bz) or (inf(eb, mb) and az):
        return QNAN
    pinf = inf(ea, ma) or inf(eb, mb)
    if pinf:
        if inf(ec, mc) and sc != sp:
            return QNAN
        return (sp << 31) | 0x7F800000
    if inf(ec, mc):
        return (sc << 31) | 0x7F800000
    pz = az or bz
    if pz and cz:
        return 0x80000000 if (sp and sc) else 0
    # Exact sum in units of 2^-300
    P = 0 if pz else ((1 << 23) | ma) * ((1 << 23) | mb) << (ea + eb)
    C = 0 if cz else ((1 << 23) | mc) << (ec + 150)                   
    s = (-P if sp else P) + (-C if sc else C)
    if s == 0:
        return 0
    return round_pack(1 if s < 0 else 0, abs(s), -300)


def itof(n):
    if n >= 1 << 31:
        n -= 1 << 32
    if n == 0:
        return 0
    return round_pack(1 if n < 0 else 0, abs(n), 0)


def ftox(v):
    s, e, m = fields(v)
    if e == 255 and m != 0:
        return 0, True
    if e == 255:
        return (0x8000 if s else 0x7FFF), True
    if e == 0:
        return 0, False
    num = (1 << 23) | m
    sh = e - 150 + 12
    if sh >= 0:
        q = num << sh
    else:
        k = -sh
        q = num >> k
        rem = num - (q << k)
        half = 1 << (k - 1)
        if rem > half or (rem == half and (q & 1)):
            q += 1
    val = -q if s else q
    if val > 32767:
        return 0x7FFF, True
    if val < -32768:
        return 0x8000, True
    return val & 0xFFFF, False


def neg(x):
    return x ^ 0x80000000


def rsqrt(d):
    s, e, m = fields(d)
    ue = e - 127
    k = ue // 2
    p = ue - 2 * k
    t = seed_table(32 * p + (m >> 18))
    y = ((126 - k) << 23) | ((t & 0x7F) << 16)
    h = fma(d, HALF, 0)
    for _ in range(2):
        t2 = fma(y, y, 0)
        u = fma(h, t2, ONE_HALF, neg=True)
        y = fma(y, u, 0)
    return y


def pos_finite(x):
    s, e, m = fields(x)
    return s == 0 and 0 < e < 255


SREAL = [ONE, RT, 0, neg(RT), neg(ONE), neg(RT), 0, RT]
SIMAG = [0, RT, ONE, RT, 0, neg(RT), neg(ONE), neg(RT)]


def steer(f, t):
    k = (f * t) % 8
    return SREAL[k], SIMAG[k]


def dft_word(f, t):
    ang = 2 * math.pi * f * t / 8
    i = round(512 * math.cos(ang)) & 0xFFFF
    q = round(512 * math.sin(ang)) & 0xFFFF
    return (i << 16) | q


def e_index(i, j):
    return 8 * i - i * (i - 1) // 2 + (j - i)


def solve_region(re, im, load_factor, load_floor):
    A = [[None] * 8 for _ in range(8)]
    for i in range(8):
        for j in range(i, 8):
            e = e_index(i, j)
            r_, i_ = itof(re[e]), itof(im[e])
            A[i][j] = [r_, i_]
            A[j][i] = [r_, neg(i_)]
    total = 0
    for i in range(8):
        total = fma(A[i][i][0], ONE, total)
    mean = fma(total, EIGHTH, 0)
    load = fma(load_factor, mean, load_floor)
    for i in range(8):
        A[i][i][0] = fma(A[i][i][0], ONE, load)
    L = [[None] * 8 for _ in range(8)]
    r = [None] * 8
    for j in range(8):
        d = A[j][j][0]
        for k in range(j):
            d = fma(L[j][k][0], L[j][k][0], d, neg=True)
            d = fma(L[j][k][1], L[j][k][1], d, neg=True)
        if not pos_finite(d):
            return None, True, 0
        r[j] = rsqrt(d)
        for i in range(j + 1, 8):
            cr, ci = A[i][j]
            for k in range(j):
                a, b = L[i][k], L[j][k]
                cr = fma(a[0], b[0], cr, neg=True)
                cr = fma(a[1], b[1], cr, neg=True)
                ci = fma(a[1], b[0], ci, neg=True)
                ci = fma(a[0], b[1], ci)
            L[i][j] = (fma(cr, r[j], 0), fma(ci, r[j], 0))
    W = [[0] * 8 for _ in range(8)]
    invs = []
    zs = []
    for f in range(8):
        y = [None] * 8
        for i in range(8):
            cr, ci = steer(f, i)
            for k in range(i):
                a, b = L[i][k], y[k]
                cr = fma(a[0], b[0], cr, neg=True)
                cr = fma(a[1], b[1], cr)
                ci = fma(a[0], b[1], ci, neg=True)
                ci = fma(a[1], b[0], ci, neg=True)
            y[i] = (fma(cr, r[i], 0), fma(ci, r[i], 0))
        z = [None] * 8
        for i in range(7, -1, -1):
            cr, ci = y[i]
            for k in range(i + 1, 8):
                a, b = L[k][i], z[k]
                cr = fma(a[0], b[0], cr, neg=True)
                cr = fma(a[1], b[1], cr, neg=True)
                ci = fma(a[0], b[1], ci, neg=True)
                ci = fma(a[1], b[0], ci)
            z[i] = (fma(cr, r[i], 0), fma(ci, r[i], 0))
        g = 0
        for i in range(8):
            sr, si = steer(f, i)
            g = fma(sr, z[i][0], g)
            g = fma(si, z[i][1], g)
        if not pos_finite(g):
            return None, True, 0
        q = rsqrt(g)
        invs.append(fma(q, q, 0))
        zs.append(z)
    sat = 0
    for f in range(8):
        for t in range(8):
            wi, si_ = ftox(fma(zs[f][t][0], invs[f], 0))
            wq, sq_ = ftox(fma(zs[f][t][1], invs[f], 0))
            sat += si_ + sq_
            W[f][t] = (wi << 16) | wq
    return W, False, sat


def dft_weights():
    return [[dft_word(f, t) for t in range(8)] for f in range(8)]
