# Model probe: the rotation of one polarization steps by STEP LSB a word, either way, and two subcarriers of that
# polarization slip 0 to 2 words later, at one word or one word apart, by the quadrant that brings their move back.
# Runs at rest and at 150 LSB a word before the step, on X and on Y, and counts the runs that leave valid words wrong
# against the unslipped symbols.
#
# usage: python3 runs/probe_pair.py REPOSITORY STEPS    for example: python3 runs/probe_pair.py . 520,650,800,1000
import sys
sys.path.insert(0, sys.argv[1] + "/model")
import make_cases as mc
from kantele_model import Top, Config


def run(step, delay, gap, seed, base, pol):
    scenario = mc.Scenario("probe", 1100, Config(0xFF, 0x00802662, 0x200), seed)
    scenario.steady(3.0)
    scenario.offset = [[scenario.rng.randint(-300, 300) for _ in range(2)] for _ in range(mc.PARTITIONS)]
    scenario.turn = [base, -base]
    rates = [base, -base]
    rates[pol] += step
    scenario.turn_changes = [(640, tuple(rates))]
    quadrants = -1 if step > 0 else 1
    scenario.slip(3, pol, 640 + delay, quadrants)
    scenario.slip(4 + seed % 4, pol, 640 + delay + gap, quadrants)
    phases, valids = scenario.build()
    top = Top(scenario.config)
    for n in range(scenario.words):
        top.step(phases[n], valids[n])
    for _ in range(mc.TAIL):
        top.step([0] * 8, [0] * 8)
    rotations = top.rotations(scenario.words)
    return sum(1 for n in range(scenario.words) for k in range(8) for p in range(2)
               if valids[n][k] and rotations[n][k][p] != scenario.truth(k, p, n))


steps = [int(x) for x in sys.argv[2].split(",")]
bad = 0
total = 0
for size in steps:
    for step in (size, -size):
        for delay in range(3):
            for gap in range(2):
                for base in (0.0, 150.0):
                    for pol in (0, 1):
                        wrong = run(step, delay, gap, 11 + delay + 3 * gap + pol, base, pol)
                        total += 1
                        bad += wrong > 0
                        print(f"step {step} base {base} delay {delay} gap {gap} pol {'XY'[pol]}: {wrong} wrong",
                              flush=True)
print(f"{bad} of {total} runs leave words wrong")
