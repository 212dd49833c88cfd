# Model probe: two subcarriers of one polarization slip 0 to 2 words after a step of the rotation, at one word or one
# word apart, by the quadrant that brings them near a prediction that has not seen the step. Counts the runs that leave
# valid words wrong against the unslipped symbols.
#
# usage: python3 runs/probe_pair.py REPOSITORY STEPS    for example: python3 runs/probe_pair.py . 200,300,400,480
import sys
sys.path.insert(0, sys.argv[1] + "/model")
import make_cases as mc
from kantele_model import Top, Config

def run(step, delay, gap, seed, base=0.0, quad=None):
    sc = mc.Scenario("probe", 1400, Config(0xFF, 0x00802661, 0x200), seed)
    sc.steady(3.0)
    sc.offset = [[sc.rng.randint(-300, 300) for _ in range(2)] for _ in range(mc.PARTITIONS)]
    sc.turn = [base, base]
    sc.turn_changes = [(700, (base + step, base + step))]
    e = [step * (i + 1) for i in range(3)]
    q = quad if quad is not None else -round(e[min(delay, 2)] / 1024.0)
    if q == 0:
        q = -1 if step > 0 else 1
    sc.slip(2, 0, 700 + delay, q)
    sc.slip(5, 0, 700 + delay + gap, q)
    phases, valids = sc.build()
    top = Top(sc.config)
    for n in range(sc.words):
        top.step(phases[n], valids[n])
    for _ in range(mc.TAIL):
        top.step([0] * 8, [0] * 8)
    rot = top.rotations(sc.words)
    wrong = sum(1 for n in range(sc.words) for k in range(8) for p in range(2)
                if valids[n][k] and rot[n][k][p] != sc.truth(k, p, n))
    return wrong

steps = [int(x) for x in sys.argv[2].split(",")]
bad = 0; total = 0
for step in steps:
    for delay in range(3):
        for gap in range(2):
            for base in (0.0, 150.0):
                w = run(step, delay, gap, 7 + delay + 3 * gap, base)
                total += 1; bad += w > 0
                if w: print(f"step {step} base {base} delay {delay} gap {gap}: {w} wrong")
print(f"{bad} of {total} runs leave words wrong")
