# Model probe: the odd subcarriers read +60 degrees and the even ones -60 degrees (each within 4 LSB, 5 LSB of noise)
# for 1 to 60 words, with the configuration of case fade, and one subcarrier slips 320 words after the fade, each
# partition and polarization in turn. Counts the runs that leave valid words wrong against the unslipped symbols.
#
# usage: python3 runs/probe_fade.py REPOSITORY
import sys
sys.path.insert(0, sys.argv[1] + "/model")
import make_cases as mc
from kantele_model import Config, Top


def run(length, seed):
    scenario = mc.Scenario("fade", 1300, Config(0xFF, 0x00402673, 0x200), seed)
    scenario.steady(5.0)
    for n in range(500, 500 + length):
        for k in range(8):
            for p in range(2):
                scenario.spikes[(k, p, n)] = (683 if k % 2 else -683) + scenario.rng.randint(-4, 4)
    scenario.slip(length % 8, (length // 8) % 2, 820, [1, -1, 2][length % 3])
    phases, valids = scenario.build()
    top = Top(scenario.config)
    for n in range(scenario.words):
        top.step(phases[n], valids[n])
    for _ in range(mc.TAIL):
        top.step([0] * 8, [0] * 8)
    rotations = top.rotations(scenario.words)
    return sum(1 for n in range(scenario.words) for k in range(8) for p in range(2)
               if valids[n][k] and rotations[n][k][p] != scenario.truth(k, p, n))


bad = 0
for length in range(1, 61):
    wrong = run(length, length)
    bad += wrong > 0
    print(f"fade of {length} words: {wrong} valid words wrong", flush=True)
print(f"{bad} of 60 runs leave words wrong")
