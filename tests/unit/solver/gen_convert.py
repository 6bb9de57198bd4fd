import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from solver_ref import itof, ftox
r = random.Random(3)
with open("vectors.hex", "w") as out:
    for i in range(100000):
        k = r.random()
        if k < 0.3:
            n = r.getrandbits(32)
        elif k < 0.6:
            n = r.getrandbits(r.randint(1, 31)) * r.choice([1, -1]) & 0xFFFFFFFF
        else:
            n = r.choice([0, 1, 0xFFFFFFFF, 0x80000000, 0x7FFFFFFF, 0x01000001, 0x01000003, 0x00FFFFFF]) if k < 0.62 else (r.getrandbits(8) << r.randint(0, 24)) & 0xFFFFFFFF
        k = r.random()
        if k < 0.3:
            v = r.getrandbits(32)
        elif k < 0.8:
            v = (r.getrandbits(1) << 31) | (r.randint(100, 135) << 23) | r.getrandbits(23)
        elif k < 0.9:
            # ties and limits in units of 2^-12
            q = r.randint(-40000, 40000) + r.choice([0, 0.5, -0.5])
            v = struct.unpack('<I', struct.pack('<f', q / 4096))[0]
        else:
            v = (r.getrandbits(1) << 31) | r.choice([0, 0x7F800000, 0x7FC00000, 0x7F800001, 0x00000001, 0x41000000, 0x40FFFFFF, 0x3F800000])
        fx, sat = ftox(v)
        out.write(f"{n:08x}{itof(n):08x}{v:08x}{fx:04x}{int(sat):01x}\n")
