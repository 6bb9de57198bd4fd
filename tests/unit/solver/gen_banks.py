import math
import os
import pickle
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from solver_ref import *


def float_bits(value):
    return struct.unpack('<I', struct.pack('<f', value))[0]


def sat32(v):
    return max(-2**31, min(2**31 - 1, v))

def covariance(cells):
    re = [0] * 36; im = [0] * 36
    first = True
    for x in cells:
        for i in range(8):
            for j in range(i, 8):
                xi_i, xq_i = x[i]; xi_j, xq_j = x[j]
                pr = (xi_i * xi_j + xq_i * xq_j + 1024) >> 11
                pj = (xq_i * xi_j - xi_i * xq_j + 1024) >> 11
                e = e_index(i, j)
                if first:
                    re[e], im[e] = pr, pj
                else:
                    re[e], im[e] = sat32(re[e] + pr), sat32(im[e] + pj)
        first = False
    return [v & 0xFFFFFFFF for v in re], [v & 0xFFFFFFFF for v in im]

def clip16(v):
    return max(-32768, min(32767, int(round(v))))

def random_cells(r, n, amp_noise, clutter=None):
    out = []
    for _ in range(n):
        x = []
        ph = r.uniform(0, 6.283)
        ca = r.gauss(0, 1) if clutter else 0
        for t in range(8):
            vi = r.gauss(0, amp_noise); vq = r.gauss(0, amp_noise)
            if clutter:
                amp, freq = clutter
                vi += amp * ca * math.cos(ph + freq * t); vq += amp * ca * math.sin(ph + freq * t)
            x.append((clip16(vi), clip16(vq)))
        out.append(x)
    return out

def bank(r, kind):
    res, ims = [], []
    for region in range(12):
        if kind == "random":
            n = r.choice([1, 2, 5, 8, 20, 64, 200])
            noise = r.choice([3, 30, 300, 3000, 10000])
            cl = r.choice([None, (noise * 10, r.uniform(-0.5, 0.5)), (20000, 0.0)])
            re, im = covariance(random_cells(r, n, noise, cl))
        elif kind == "zero":
            re, im = [0] * 36, [0] * 36
        elif kind == "rank1":
            x = [(clip16(r.gauss(0, 5000)), clip16(r.gauss(0, 5000))) for _ in range(8)]
            re, im = covariance([x])
        elif kind == "negative":
            re, im = covariance(random_cells(r, 20, 1000))
            if region % 2 == 0:
                re[e_index(region % 8, region % 8)] = (-5000) & 0xFFFFFFFF
        elif kind == "huge":
            re, im = covariance(random_cells(r, 200, 10, (30000, r.uniform(-0.3, 0.3))))
        res.append(re); ims.append(im)
    return res, ims

def make_cases(seed):
    r = random.Random(seed)
    cases = []
    # kind, trained flags, dft_only, load factor, load floor
    cases.append(("random", 0xFFF, 0, 0x3C23D70A, 0x3F800000))
    cases.append(("random", r.getrandbits(12), 0, 0x3C23D70A, 0x3F800000))
    cases.append(("random", 0xFFF, 0, float_bits(1e-4), float_bits(1e-3)))
    cases.append(("zero", 0xFFF, 0, 0x3C23D70A, 0x3F800000))
    cases.append(("rank1", 0xFFF, 0, 0, float_bits(64.0)))
    cases.append(("rank1", 0xFFF, 0, 0, 0))
    cases.append(("zero", 0xA5A, 0, 0, 0))
    cases.append(("negative", 0xFFF, 0, 0, float_bits(0.5)))
    cases.append(("huge", 0xFFF, 0, 0, float_bits(1e-6)))
    cases.append(("random", 0xFFF, 1, 0x3C23D70A, 0x3F800000))
    cases.append(("zero", 0xFFF, 0, 0, 0x00800000))
    cases.append(("random", 0x0F3, 0, 0x7FC00000, 0x3F800000))
    cases.append(("random", 0x3C0, 0, 0x3C23D70A, 0x7F800000))
    cases.append(("random", 0xFFF, 0, 0x3C23D70A, 0x3F800000))
    out = []
    for kind, trained, dft, lf, fl in cases:
        res, ims = bank(r, kind)
        out.append(dict(kind=kind, trained=trained, dft=dft, lf=lf, fl=fl, re=res, im=ims))
    return out

def expected(case):
    words = {}
    sat = 0; fail = 0; solved = []
    for region in range(12):
        if case["dft"] or not (case["trained"] >> region) & 1:
            W = dft_weights(); solved.append(0)
        else:
            W, failed, s = solve_region(case["re"][region], case["im"][region], case["lf"], case["fl"])
            if failed:
                W = dft_weights(); fail += 1; solved.append(2)
            else:
                sat += s; solved.append(1)
        for f in range(8):
            for t in range(8):
                words[(f // 4, region * 32 + (f % 4) * 8 + t)] = W[f][t]
    return words, sat, fail, solved

if __name__ == "__main__":
    cases = make_cases(int(sys.argv[1]) if len(sys.argv) > 1 else 7)
    with open("cases.hex", "w") as out:
        out.write(f"{len(cases):08x}\n")
        for c in cases:
            out.write(f"{(c['dft'] << 12) | c['trained']:08x}\n{c['lf']:08x}\n{c['fl']:08x}\n")
            for region in range(12):
                for e in range(36):
                    out.write(f"{c['re'][region][e]:08x}\n")
            for region in range(12):
                for e in range(36):
                    out.write(f"{c['im'][region][e]:08x}\n")
    with open("expected.pkl", "wb") as out:
        pickle.dump((cases, [expected(c) for c in cases]), out)
