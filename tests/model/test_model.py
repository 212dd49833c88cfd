#!/usr/bin/env python3
# KANTELE-CSD model checks

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from kantele_model import (CORDIC_ANGLES, Config, Partition, Top, TableEntry, WindowEntry, cordic,  # noqa: E402
                           fold, lookup, majority, quadrant, rotate_symbol, start_position, window_level)


def test_rotation_sign():
    assert rotate_symbol(5, 3, 0) == (5, 3)
    assert rotate_symbol(5, 3, 1) == (-3, 5)
    assert rotate_symbol(5, 3, 2) == (-5, -3)
    assert rotate_symbol(5, 3, 3) == (3, -5)

    # negation of -32 saturates
    assert rotate_symbol(0, -32, 1) == (31, 0)
    assert rotate_symbol(-32, -32, 2) == (31, 31)
    assert rotate_symbol(-32, 7, 3) == (7, 31)


def test_quadrant_and_fold():
    assert quadrant(2048) == 2
    assert quadrant(-2048) == 2
    assert quadrant(2047) == 2
    assert quadrant(512) == 1
    assert quadrant(511) == 0
    assert quadrant(-512) == 0
    assert quadrant(-513) == 3
    assert quadrant(-1024) == 3
    assert fold(1024 + 30) == 30
    assert fold(-1024 - 30) == -30
    assert fold(512) == -512
    assert fold(511) == 511


def test_lookup():
    assert lookup(0, 0) == (127, 2)
    assert lookup(1024, 0) == (-2, 127)
    assert lookup(2048, 0) == (-127, -2)
    assert lookup(3072, 0) == (2, -127)
    assert lookup(1234, 1) == (0, 0)


def test_cordic():
    # traced by hand through the twelve iterations
    assert cordic(100, 0) == (2638, 0, 0)
    assert cordic(-100, 0) == (2638, 0, 2048)
    assert cordic(0, 100) == (2636, 0, 1024)
    assert cordic(70, 70) == (2610, -1, 512)
    x, _, _ = cordic(0, 0)
    assert x < 1024


def test_cordic_angles():
    assert CORDIC_ANGLES == [512, 302, 160, 81, 41, 20, 10, 5, 3, 1, 1, 0]


def test_start_rule():
    assert start_position([0, 0, 1, 0, 1, 1, 1, 1], 1) == 2
    assert start_position([1, 0, 0, 1, 1, 1, 1, 1], 1) == 3

    # a tie goes to the older index
    assert start_position([0, 0, 1, 0, 1, 1], 1) == 2

    # a window entirely in q starts at its oldest entry
    assert start_position([3] * 8, 3) == 0


def test_level_and_vote():
    window = [WindowEntry(q, 0, 0, None) for q in [1, 1, 2, 2, 0]]
    assert window_level(window, 16, 0) == 1
    assert window_level(window, 16, 1) == 0
    assert window_level([], 16, 0) == 0
    assert majority([1, 1, 1, 1, 1, 0, 0, 0]) == 1
    assert majority([1, 1, 1, 1, 0, 0, 0, 0]) == 0
    assert majority([3, 3, 1, 1, 2, 2, 2, 0]) == 2


def test_share_raised_for_partitions():
    for share, threshold in [(0, 64), (1, 40), (2, 40), (4, 40), (5, 40), (6, 48), (7, 56)]:
        config = Config.fields(window=3, share=share)
        assert config.threshold == threshold
        assert (config.config >> 4) & 7 == share


def vote_cycle(top, proposing, levels):
    top.vote_valid[0] = list(proposing)
    top.vote_level[0] = list(levels)
    top.step([0] * 8, [0] * 8)
    return [top.commit_quadrant[0][k] if top.commit_valid[0][k] else None for k in range(8)]


def test_vote_binds_the_moved_partitions():
    top = Top(Config.fields(acquire_length=0))

    # five levels at 1: the proposers get d = 0, partitions 3 and 4 are bound
    answers = vote_cycle(top, [1, 1, 1, 0, 0, 0, 0, 0], [1, 1, 1, 1, 1, 0, 0, 0])
    assert answers == [0, 0, 0, None, None, None, None, None]
    assert top.bound[0] == [0, 0, 0, 1, 1, 0, 0, 0]
    assert top.last_vote[0] == 1

    # the windows of 0 to 2 are empty, so the vote is 0, and bound partition 3 still gets d = 0
    assert majority([0, 0, 0, 1, 1, 0, 0, 0]) == 0
    answers = vote_cycle(top, [0, 0, 0, 1, 0, 0, 0, 0], [0, 0, 0, 1, 1, 0, 0, 0])
    assert answers[3] == 0
    assert top.bound[0] == [0, 0, 0, 0, 1, 0, 0, 0]

    # partition 4 is released when its level leaves 1, and is then answered by the vote of its cycle
    vote_cycle(top, [0] * 8, [0] * 8)
    assert top.bound[0] == [0] * 8
    answers = vote_cycle(top, [0, 0, 0, 0, 1, 0, 0, 0], [0, 0, 0, 0, 1, 0, 0, 0])
    assert answers[4] == 1


def test_mixed_vote_binds_nothing():
    # bit 0 is set in five levels, but only two equal the vote
    top = Top(Config.fields(acquire_length=0))
    answers = vote_cycle(top, [0, 0, 0, 1, 0, 0, 0, 0], [3, 0, 3, 1, 0, 1, 0, 3])
    assert answers[3] == 0
    assert top.bound[0] == [0] * 8


def commit_partition(start_ts, expired, read_ts, d=1):
    """Partition with one outstanding proposal on X and a commit captured for this cycle."""
    part = Partition(0, Config.fields(acquire_length=0))
    part.cap_ts = (read_ts + 130) & 0xFF
    part.word_count = (part.cap_ts + 1) & 0xFF
    part.cycle = 131
    part.words_valid = [0] * 131
    x = part.pol[0]
    x.outstanding = 1
    x.proposal_q = d
    x.proposal_ts = start_ts
    x.proposal_expired = expired
    part.commit_valid_q = [1, 0]
    part.commit_quadrant_q = [d, 0]
    part.step(0, 0, 0, 0, 0, 0)
    return part


def test_late_rule():
    # expired start: late, table unchanged, word not rotated
    part = commit_partition(start_ts=40, expired=1, read_ts=40)
    x = part.pol[0]
    assert x.event_late == 1
    assert x.occupancy() == 0
    assert x.run == 0
    assert part.rotation[0][0] == 0
    assert x.committed == 1
    assert x.outstanding == 0


def test_bypass():
    # start word in the read register: this word and later ones turn
    part = commit_partition(start_ts=40, expired=0, read_ts=40, d=3)
    x = part.pol[0]
    assert x.event_late == 0
    assert x.occupancy() == 0
    assert part.rotation[0][0] == 3
    assert x.run == 3


def test_table_insert_and_retire():
    part = commit_partition(start_ts=45, expired=0, read_ts=40, d=1)
    x = part.pol[0]
    assert x.occupancy() == 1
    assert part.rotation[0][0] == 0
    for _ in range(5):
        part.step(0, 0, 0, 0, 0, 0)
    assert part.rotation[0][:6] == [0, 0, 0, 0, 0, 1]
    assert x.occupancy() == 0
    assert x.run == 1


def test_retire_and_bypass_add():
    part = commit_partition(start_ts=40, expired=0, read_ts=40, d=1)
    part.pol[0].table = [TableEntry() for _ in range(8)]
    part.pol[0].table[3].valid, part.pol[0].table[3].start, part.pol[0].table[3].rot = 1, 41, 2
    part.pol[0].outstanding = 1
    part.commit_valid_q = [1, 0]
    part.commit_quadrant_q = [1, 0]
    part.pol[0].proposal_ts = 41
    part.pol[0].proposal_expired = 0
    part.step(0, 0, 0, 0, 0, 0)
    assert part.rotation[0][1] == (1 + 2 + 1) & 3


def test_offset_step_pipeline():
    # the step is registered one edge after the residual and added at the next
    part = Partition(0, Config.fields(offset_rate=6, acquire_length=0))
    x = part.pol[0]
    x.residual, x.res_valid, x.res_flag = 40, 1, 0
    part.step(0, 0, 0, 0, 0, 0)
    assert x.offset == 0
    assert x.offset_step == (40 << 8) >> 6
    part.step(0, 0, 0, 0, 0, 0)
    assert x.offset == 160
    assert x.offset_step == 0


def test_acquisition_ends_with_the_add():
    part = Partition(0, Config.fields(acquire_rate=2, offset_rate=6, acquire_length=1))
    x = part.pol[0]
    x.residual, x.res_valid, x.res_flag = -100, 1, 0
    part.step(0, 0, 0, 0, 0, 0)
    assert (x.acquiring, x.acq_left) == (1, 1)

    # Take a second residual before the add. It is still an acquisition step, because
    # acquiring clears only with the add of the first.
    x.residual, x.res_valid, x.res_flag = -40, 1, 0
    part.step(0, 0, 0, 0, 0, 0)
    assert (x.acquiring, x.acq_left) == (0, 0)
    assert x.offset == (-100 << 6) & 0xFFFFF
    part.step(0, 0, 0, 0, 0, 0)
    assert x.offset == (-140 << 6) & 0xFFFFF


def test_expired_bit():
    part = Partition(0, Config.fields(acquire_length=0))
    part.cap_ts = (70 + 130) & 0xFF
    part.word_count = (part.cap_ts + 1) & 0xFF
    part.pol[0].window = [WindowEntry(0, 70, 0, None), WindowEntry(0, 71, 0, None)]
    part.step(0, 0, 0, 0, 0, 0)
    assert [e.expired for e in part.pol[0].window] == [1, 0]


def single_slip(quadrants, start=400, words=700):
    config = Config.fields(acquire_length=128)
    top = Top(config)
    for n in range(words):
        phase = (300 + n // 3) & 0xFFF
        slipped = (phase + (1024 * quadrants if n >= start else 0)) & 0xFFF
        phases = [phase | (phase << 12)] * 8
        phases[4] = slipped | (phase << 12)
        top.step(phases, [1] * 8)
    for _ in range(140):
        top.step([0] * 8, [0] * 8)
    return top


def test_single_slip():
    for quadrants in (1, -1, 2):
        top = single_slip(quadrants)
        commits = top.partitions[4].commits
        assert len(commits) == 1
        assert commits[0]["d"] == quadrants & 3
        assert commits[0]["start_word"] == 400
        rotation = top.partitions[4].rotation[0]
        assert rotation[399] == 0
        assert all(r == quadrants & 3 for r in rotation[400:700])
        assert top.committed_count == [0, 0, 0, 0, 1, 0, 0, 0]

        # trace register at edge 2 of the trigger word, commit effective one edge after it is applied
        proposal = top.partitions[4].proposals[0]
        assert (commits[0]["cycle"] + 1) - (proposal["trigger_word"] + 2) == 25
        assert all(c == 0 for part in top.partitions if part.index != 4 for c in part.rotation[0])


def test_full_table_holds_proposal():
    config = Config.fields(window=0, acquire_length=128)
    top = Top(config, table_depth=4)
    for n in range(900):
        phase = (300 + n // 3) & 0xFFF
        steps = sum(1 if j % 2 == 0 else -1 for j in range(10) if n >= 400 + 15 * j)
        phases = [phase | (phase << 12)] * 8
        phases[2] = ((phase + 1024 * steps) & 0xFFF) | (phase << 12)
        top.step(phases, [1] * 8)
    part = top.partitions[2]
    assert part.max_occupancy[0] == 4
    assert part.held[0] > 0
    assert len(part.commits) == len(part.proposals)


def turning_slip(rate, quadrants, start=400, words=700, flag=512, turn_from=0):
    config = Config.fields(acquire_length=128, flag_threshold=flag)
    top = Top(config)
    for n in range(words):
        turned = rate * max(0, n - turn_from)
        x_phase = (300 + turned) & 0xFFF
        y_phase = (300 - turned) & 0xFFF
        slipped = (x_phase + (1024 * quadrants if n >= start else 0)) & 0xFFF
        phases = [x_phase | (y_phase << 12)] * 8
        phases[4] = slipped | (y_phase << 12)
        top.step(phases, [1] * 8)
    for _ in range(140):
        top.step([0] * 8, [0] * 8)
    return top


def assert_one_slip(top, quadrants, start=400, words=700, context=None):
    commits = [(c["d"], c["start_word"]) for c in top.partitions[4].commits]
    assert commits == [(quadrants & 3, start)], (context, commits)
    assert all(r == quadrants & 3 for r in top.partitions[4].rotation[0][start:words]), context
    assert top.committed_count == [0, 0, 0, 0, 1, 0, 0, 0], context


def test_slip_while_common_phase_turns():
    # X turns one way and Y the other, up to a quarter of a quadrant a word
    for rate in (30, 100, 262):
        for quadrants in (1, -1, 2):
            assert_one_slip(turning_slip(rate, quadrants), quadrants, context=(rate, quadrants))


def test_slip_with_flag_below_rotation():
    # a flag limit below one word of rotation
    for rate, flag in ((60, 40), (120, 68)):
        assert_one_slip(turning_slip(rate, 1, flag=flag), 1, context=(rate, flag))


def test_slip_after_common_phase_starts_turning():
    # the rotation starts 0 to 25 words before the slip
    for rate in (-48, 45, 120):
        for lead in (0, 1, 5, 19, 25):
            assert_one_slip(turning_slip(rate, 1, turn_from=400 - lead), 1, context=(rate, lead))


def test_slip_after_rotation_jumps():
    # the rotation jumps from rest to 200 to 1000 LSB a word 0 to 3 words before a slip that brings the slipped trace
    # near a prediction that has not seen the jump yet
    for rate, lead, quadrants in ((-200, 1, 1), (-300, 3, 1), (300, 0, -1), (700, 2, 2), (1000, 1, 1), (1000, 3, 2)):
        assert_one_slip(turning_slip(rate, quadrants, turn_from=400 - lead), quadrants, context=(rate, lead, quadrants))


def turning_pair(rate, lead, gap, quadrants, start=400, words=700):
    # X of partitions 2 and 5 slip 'lead' and 'lead + gap' words after the rotation steps from rest to 'rate'
    top = Top(Config.fields(acquire_length=128))
    first = start - lead
    for n in range(words):
        turned = rate * max(0, n - first)
        x_phase = (300 + turned) & 0xFFF
        y_phase = (300 - turned) & 0xFFF
        phases = [x_phase | (y_phase << 12)] * 8
        for k, slip_word in ((2, start), (5, start + gap)):
            if n >= slip_word:
                phases[k] = ((x_phase + 1024 * quadrants) & 0xFFF) | (y_phase << 12)
        top.step(phases, [1] * 8)
    for _ in range(140):
        top.step([0] * 8, [0] * 8)
    return top


def test_two_slips_after_rotation_steps():
    # Two traces slip 1 or 2 words after the rotation steps from rest by up to 480 LSB a word, at one word or one
    # word apart, by the quadrant that brings them near a prediction that has not seen the step. Each is turned back
    # from its first word, and no other partition is turned.
    for rate, lead, gap in ((-300, 1, 0), (300, 2, 1), (-450, 1, 1), (480, 2, 0), (250, 2, 0)):
        quadrants = 1 if rate < 0 else -1
        top = turning_pair(rate, lead, gap, quadrants)
        context = (rate, lead, gap)
        for k, start in ((2, 400), (5, 400 + gap)):
            commits = [(c["d"], c["start_word"]) for c in top.partitions[k].commits]
            assert commits == [(quadrants & 3, start)], (context, k, commits)
            assert all(r == quadrants & 3 for r in top.partitions[k].rotation[0][start:700]), (context, k)
        assert top.committed_count == [0, 0, 1, 0, 0, 1, 0, 0], context



def fade_run(length, fade_word=500, slip_word=820, words=1300, seed=1):
    # Eight still traces with 5 LSB of noise. For 'length' words the odd subcarriers read +60 degrees and the even
    # ones -60 degrees, each within 4 LSB, and X of partition 2 slips by +1 quadrant at slip_word.
    import random
    rng = random.Random(seed)
    top = Top(Config(0xFF, 0x00402673, 0x200))
    for n in range(words):
        phases = []
        for k in range(8):
            word = 0
            for p in range(2):
                angle = int(round(rng.gauss(0.0, 5.0)))
                if fade_word <= n < fade_word + length:
                    angle += (683 if k % 2 else -683) + rng.randint(-4, 4)
                if (k, p) == (2, 0) and n >= slip_word:
                    angle += 1024
                word |= (angle & 0xFFF) << (12 * p)
            phases.append(word)
        top.step(phases, [1] * 8)
    for _ in range(140):
        top.step([0] * 8, [0] * 8)
    return top


def test_fade_turns_no_word():
    # Two groups 120 degrees apart for 1 to 60 words, with no slip: no word is turned, and the slip after the fade is
    # turned back from its first word.
    for length in (1, 20, 55, 56, 57, 60):
        top = fade_run(length)
        for k in range(8):
            commits = [(c["pol"], c["d"], c["start_word"]) for c in top.partitions[k].commits]
            assert commits == ([(0, 1, 820)] if k == 2 else []), (length, k, commits)
            for p in range(2):
                wanted = [1 if (k, p) == (2, 0) and n >= 820 else 0 for n in range(1300)]
                assert top.partitions[k].rotation[p][:1300] == wanted, (length, k, p)


def stepping_pair(rate, pol, first, second, lead, gap, words=1000, seed=1):
    # The rotation of one polarization steps from rest to 'rate' at word 640, and the two subcarriers slip by the
    # quadrant that brings their move back 'lead' and 'lead + gap' words later. Offsets within 300 LSB, 3 LSB of noise.
    import random
    rng = random.Random(seed)
    offsets = [[rng.randint(-300, 300) for _ in range(2)] for _ in range(8)]
    quadrants = 1 if rate < 0 else -1
    top = Top(Config(0xFF, 0x00802662, 0x200))
    for n in range(words):
        phases = []
        for k in range(8):
            word = 0
            for p in range(2):
                angle = offsets[k][p] + rng.gauss(0.0, 3.0)
                if p == pol:
                    angle += rate * max(0, n - 640)
                for partition, start in ((first, 640 + lead), (second, 640 + lead + gap)):
                    if (k, p) == (partition, pol) and n >= start:
                        angle += 1024 * quadrants
                word |= (int(round(angle)) & 0xFFF) << (12 * p)
            phases.append(word)
        top.step(phases, [1] * 8)
    for _ in range(140):
        top.step([0] * 8, [0] * 8)
    return top, quadrants & 3


def test_two_slips_after_large_rotation_steps():
    # Steps of the rotation by 520 to 1,000 LSB a word either way, and two slips of one polarization 0 to 2 words
    # later, at one word or one word apart: each slip is turned back from its first word and no other partition is
    # turned. The first two are the X and Y inputs of a repaired fault.
    cases = [(-549.3, 0, 3, 4, 1, 0), (-731.8, 1, 4, 6, 2, 0), (520, 0, 1, 5, 0, 1), (-1000, 1, 2, 7, 1, 1),
             (800, 0, 0, 6, 2, 1), (-650, 0, 3, 5, 0, 0)]
    for seed in (1, 2):
        for rate, pol, first, second, lead, gap in cases:
            top, d = stepping_pair(rate, pol, first, second, lead, gap, seed=seed)
            context = (seed, rate, pol, lead, gap)
            for k in range(8):
                start = {first: 640 + lead, second: 640 + lead + gap}.get(k)
                commits = [(c["pol"], c["d"], c["start_word"]) for c in top.partitions[k].commits]
                assert commits == ([(pol, d, start)] if start is not None else []), (context, k, commits)
                wanted = [d if start is not None and n >= start else 0 for n in range(1000)]
                assert top.partitions[k].rotation[pol][:1000] == wanted, (context, k)


def main():
    tests = [(name, value) for name, value in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        try:
            function()
            print(f"{name}: ok")
        except AssertionError as error:
            failures += 1
            print(f"{name}: FAILED {error}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
