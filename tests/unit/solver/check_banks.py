import pickle
import sys

cases, exp = pickle.load(open("expected.pkl", "rb"))
got = {}; cyc = {}; stat = {}
for line in open(sys.argv[1]):
    p = line.split()
    if not p: continue
    if p[0] == "W":
        cs, m, a, d, w = int(p[1]), int(p[2]), int(p[3]), p[4], int(p[5])
        got[(cs, m, a)] = (d, w)
    elif p[0] == "R":
        cyc[(int(p[1]), int(p[2]))] = (int(p[3]), int(p[4]))
    elif p[0] == "S":
        stat[int(p[1])] = tuple(int(x) for x in p[2:])
    elif "ERROR" in line or "DOUBLE" in line or "WARNING" in line:
        print(line.strip())
errors = 0
for cs, (c, (words, sat, fail, solved)) in enumerate(zip(cases, exp)):
    bad = 0
    for (m, a), v in words.items():
        d, w = got.get((cs, m, a), ("missing", 0))
        if not w or d.lower() == "xxxxxxxx" or int(d, 16) != v:
            bad += 1
            if bad <= 5:
                print(f"case {cs} macro {m} addr {a} region {a//32} f {(a%32)//8 + 4*m} t {a%8}: got {d} exp {v:08x}")
    mx, s, f, to = stat.get(cs, (-1, -1, -1, -1))
    cycles = [cyc.get((cs, r), (0, 0))[0] for r in range(12)]
    kinds = {0: [], 1: [], 2: []}
    for r in range(12):
        kinds[solved[r]].append(cycles[r])
    ok = bad == 0 and s == sat and f == fail and mx == max(cycles)
    errors += 0 if ok else 1
    print(f"case {cs} {c['kind']:8s} words_bad={bad} sat {s}/{sat} fail {f}/{fail} max {mx} "
          f"trained {kinds[1]} untrained {sorted(set(kinds[0]))} failed {kinds[2]} {'PASS' if ok else 'FAIL'}")
print("RESULT", "PASS" if errors == 0 else f"FAIL ({errors} cases)")
