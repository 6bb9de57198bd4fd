import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from solver_ref import fma

def random_float(r):
    k = r.random()
    s = r.getrandbits(1) << 31
    if k < 0.05:
        return s | r.choice([0, 0x7F800000, 0x7FC00000, 0x7F800001, 0x00000001, 0x007FFFFF, 0x00800000, 0x7F7FFFFF, 0x3F800000, 0x0, 0x3F000000])
    if k < 0.15:
        return s | (r.choice([1, 2, 3, 60, 61, 62, 63, 64, 65, 66, 190, 191, 192, 252, 253, 254]) << 23) | r.getrandbits(23)
    if k < 0.25:
        return s | (r.randint(120, 134) << 23) | r.choice([0, 0x7FFFFF, 0x400000, r.getrandbits(23) & 0x7F0000, r.getrandbits(23)])
    return r.getrandbits(32)


def vectors(n, seed):
    r = random.Random(seed)
    result = []
    for index in range(n):
        mode = r.random()
        a, b, c = random_float(r), random_float(r), random_float(r)
        negate = r.getrandbits(1)
        if mode < 0.30:
            # addend near minus the product
            a = r.getrandbits(32) & 0xBFFFFFFF | 0x20000000
            b = r.getrandbits(32) & 0xBFFFFFFF | 0x20000000
            p = fma(a, b, 0, negate)
            if (p >> 23) & 255 not in (0, 255):
                c = (p ^ 0x80000000)
                c = (c & ~0x7) | r.getrandbits(3) if r.random() < 0.5 else c + r.randint(-2, 2)
        elif mode < 0.45:
            # exponents close together
            ea = r.randint(1, 254); eb = r.randint(1, 254)
            ec = max(1, min(254, ea + eb - 127 + r.randint(-30, 30)))
            a = (r.getrandbits(1) << 31) | (ea << 23) | r.getrandbits(23)
            b = (r.getrandbits(1) << 31) | (eb << 23) | r.getrandbits(23)
            c = (r.getrandbits(1) << 31) | (ec << 23) | r.getrandbits(23)
        elif mode < 0.50:
            # results near the flush limit
            ea = r.randint(1, 127); eb = max(1, min(254, 127 - 126 - ea + 127 + r.randint(-3, 3)))
            a = (r.getrandbits(1) << 31) | (ea << 23) | r.getrandbits(23)
            b = (r.getrandbits(1) << 31) | (eb << 23) | r.getrandbits(23)
            c = r.choice([0, 0x80000000, (r.getrandbits(1) << 31) | (1 << 23) | r.getrandbits(23)])
        result.append((a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF, negate))
    return result

n = int(sys.argv[1]); seed = int(sys.argv[2])
with open("vectors.hex", "w") as out:
    for a, b, c, negate in vectors(n, seed):
        out.write(f"{negate:01x}{a:08x}{b:08x}{c:08x}{fma(a, b, c, negate):08x}\n")
