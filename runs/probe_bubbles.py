# Model probe: some subcarriers are in a bubble of 41 words (words 600 to 640) and others slip by +1 quadrant on X at
# its eleventh word (word 610). Counts the valid words left wrong against the unslipped symbols, for two seeds.
#
# usage: python3 runs/probe_bubbles.py REPOSITORY
import sys
sys.path.insert(0, sys.argv[1] + "/model")
import make_cases as mc
from kantele_model import Config, Top


def run(slipped, bubbled, seed):
    scenario = mc.Scenario("bubbles", 1400, Config(0xFF, 0x00402661, 0x200), seed)
    scenario.steady(4.0)
    for k in bubbled:
        scenario.bubbles(k, 600, 640)
    for k in slipped:
        scenario.slip(k, 0, 610, 1)
    phases, valids = scenario.build()
    top = Top(scenario.config)
    for n in range(scenario.words):
        top.step(phases[n], valids[n])
    for _ in range(mc.TAIL):
        top.step([0] * 8, [0] * 8)
    rotations = top.rotations(scenario.words)
    return sum(1 for n in range(scenario.words) for k in range(8) for p in range(2)
               if valids[n][k] and rotations[n][k][p] != scenario.truth(k, p, n))


for slipped, bubbled in (((0, 1, 2), (5, 6, 7)), ((0, 1), (5, 6, 7)), ((0, 1, 2), (6, 7)), ((0, 1, 2), (4, 5, 6, 7)),
                         ((0, 1), (4, 5, 6, 7))):
    wrong = [run(slipped, bubbled, seed) for seed in (1, 2)]
    print(f"slipped {slipped} in bubbles {bubbled}: {wrong[0]} and {wrong[1]} valid words wrong", flush=True)
