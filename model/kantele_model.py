# KANTELE-CSD cycle model

import math

ANGLE_MASK = 0xFFF
OFFSET_MASK = 0xFFFFF
TS_MASK = 0xFF
DELAY_STAGES = 18
FLAG_LIMIT = 512
PREDICTION_WORDS = 4
ROTATION_FRACTION = 7
ROTATION_MASK = (1 << (12 + ROTATION_FRACTION)) - 1
WINDOW_ENTRIES = 64
CORDIC_ANGLES = [512, 302, 160, 81, 41, 20, 10, 5, 3, 1, 1, 0]
CORDIC_STAGES = 12


def signed(value, bits):
    value &= (1 << bits) - 1
    if value & (1 << (bits - 1)):
        return value - (1 << bits)
    return value


def signed12(value):
    return signed(value, 12)


def quadrant(residual):
    return (((residual & ANGLE_MASK) + 512) & ANGLE_MASK) >> 10


def fold(residual):
    return (((residual & ANGLE_MASK) + 512) & 0x3FF) - 512


def saturating_negate(value):
    if value == -32:
        return 31
    return -value


def rotate_symbol(i, q, rotation):
    rotation &= 3
    if rotation == 0:
        return i, q
    if rotation == 1:
        return saturating_negate(q), i
    if rotation == 2:
        return saturating_negate(i), saturating_negate(q)
    return q, saturating_negate(i)


def round_half_away(value):
    magnitude = int(math.floor(abs(value) + 0.5))
    return magnitude if value >= 0 else -magnitude


COS_TABLE = [round_half_away(127 * math.cos(2 * math.pi * (16 * f + 8) / 4096)) for f in range(64)]
SIN_TABLE = [COS_TABLE[63 - f] for f in range(64)]


def lookup(angle, flagged):
    if flagged:
        return 0, 0
    qa = (angle >> 10) & 3
    f = (angle >> 4) & 63
    c = COS_TABLE[f]
    s = SIN_TABLE[f]
    if qa == 0:
        return c, s
    if qa == 1:
        return -s, c
    if qa == 2:
        return -c, -s
    return s, -c


def cordic_start(sum_x, sum_y):
    x = signed(sum_x << 4, 18)
    y = signed(sum_y << 4, 18)
    z = 0
    if sum_x < 0:
        x = signed(-x, 18)
        y = signed(-y, 18)
        z = 2048
    return x, y, z


def cordic_iteration(x, y, z, i):
    if y >= 0:
        return signed(x + (y >> i), 18), signed(y - (x >> i), 18), (z + CORDIC_ANGLES[i]) & ANGLE_MASK
    return signed(x - (y >> i), 18), signed(y + (x >> i), 18), (z - CORDIC_ANGLES[i]) & ANGLE_MASK


def cordic(sum_x, sum_y):
    x, y, z = cordic_start(sum_x, sum_y)
    for i in range(12):
        x, y, z = cordic_iteration(x, y, z, i)
    return x, y, z


def start_position(quadrants, q):
    # Quadrants come oldest first, and the result indexes that list.
    count = 0
    lowest = 0
    lowest_index = 0
    for i in range(1, len(quadrants)):
        count += 1 if quadrants[i - 1] == q else -1
        if count < lowest:
            lowest = count
            lowest_index = i
    return lowest_index


def window_counts(window, width):
    counts = [0, 0, 0, 0]
    for entry in window[:width]:
        counts[entry.quadrant] += 1
    return counts


def window_level(window, width, acquiring):
    if acquiring or not window:
        return 0
    counts = window_counts(window, width)
    best = 0
    for q in range(1, 4):
        if counts[q] > counts[best]:
            best = q
    return best


def majority(levels):
    vote = 0
    for bit in range(2):
        if sum((level >> bit) & 1 for level in levels) >= 5:
            vote |= 1 << bit
    return vote


class Config:
    def __init__(self, ctrl=0xFF, config=0x01002661, flag=0x200):
        self.ctrl = ctrl & 0xFFFFFFFF
        self.config = config & 0xFFFFFFFF
        self.flag = flag & 0xFFFFFFFF
        self.window = 8 << (config & 3)
        share = (config >> 4) & 7
        # the top drives 5 to the partitions while the field holds 1 to 4
        self.partition_share = 5 if 1 <= share <= 4 else share
        self.threshold = self.window if share == 0 else self.window * self.partition_share // 8
        self.offset_rate = (config >> 8) & 0xF
        self.acquire_rate = (config >> 12) & 0xF
        self.acquire_length = (config >> 16) & 0xFFF
        self.flag_threshold = flag & 0x7FF

    @staticmethod
    def fields(enable=0xFF, window=1, share=6, offset_rate=6, acquire_rate=2, acquire_length=256, flag_threshold=512):
        config = (window & 3) | ((share & 7) << 4) | ((offset_rate & 0xF) << 8)
        config |= ((acquire_rate & 0xF) << 12) | ((acquire_length & 0xFFF) << 16)
        return Config(enable & 0xFF, config, flag_threshold & 0x7FF)

    def enabled(self, k):
        return (self.ctrl >> k) & 1


class WindowEntry:
    __slots__ = ("quadrant", "ts", "expired", "word")

    def __init__(self, quadrant, ts, expired, word):
        self.quadrant = quadrant
        self.ts = ts
        self.expired = expired
        self.word = word


class TableEntry:
    __slots__ = ("valid", "start", "rot", "word")

    def __init__(self):
        self.valid = 0
        self.start = 0
        self.rot = 0
        self.word = None


class Polarization:
    """Phase tracker, slip window and correction table of one polarization."""

    def __init__(self, table_depth, config, enable):
        self.table_depth = table_depth
        self.reset(config, enable)

    def reset(self, config, enable):
        self.committed = 0
        self.offset = 0
        self.offset_step = 0
        self.step_acquire = 0
        self.acq_left = config.acquire_length
        self.acquiring = 1 if config.acquire_length != 0 else 0
        self.outstanding = 0
        self.trace_phase = 0
        self.trace_flag = 1
        self.trace_acquiring = 0
        self.delay = [(0, 0, 1, 0, None)] * DELAY_STAGES
        self.residual = 0
        self.res_valid = 0
        self.res_held = 0
        self.res_flag = 1
        self.res_ts = 0
        self.res_word = None
        self.window = []
        self.entered = 0
        self.decision = 0
        self.proposal_q = 0
        self.proposal_ts = 0
        self.proposal_expired = 0
        self.proposal_word = None
        self.proposal_valid = 0
        self.level = 0
        self.proposal_quadrant = 0
        self.table = [TableEntry() for _ in range(self.table_depth)]
        self.run = 0
        self.event_late = 0

    def entries_free(self):
        return any(not entry.valid for entry in self.table)

    def occupancy(self):
        return sum(entry.valid for entry in self.table)


class Partition:
    """subcarrier_partition: one subcarrier, both polarizations."""

    def __init__(self, index=0, config=None, table_depth=8):
        self.index = index
        self.config = config if config is not None else Config()
        self.table_depth = table_depth
        self.cycle = 0
        self.word_count = 0
        self.cap_ts = TS_MASK
        self.cap_phase = 0
        self.cap_valid = 0
        self.cap_word = None
        self.common_q = [0, 0]
        self.common_valid_q = [0, 0]
        self.commit_valid_q = [0, 0]
        self.commit_quadrant_q = [0, 0]
        self.pol = [Polarization(table_depth, self.config, self.enable) for _ in range(2)]
        self.words_valid = []
        self.rotation = [[], []]
        self.proposals = []
        self.commits = []
        self.late = []
        self.max_occupancy = [0, 0]
        self.full_cycles = [0, 0]
        self.held = [0, 0]

    @property
    def enable(self):
        return self.config.enabled(self.index)

    # spine outputs
    def trace_phase(self, p):
        return self.pol[p].trace_phase

    def trace_flag(self, p):
        return self.pol[p].trace_flag

    def trace_acquiring(self, p):
        return self.pol[p].trace_acquiring

    def read_ts(self):
        return (self.cap_ts - 130) & TS_MASK

    def step(self, cr_phase, cr_valid, common_phase, common_valid, commit_valid, commit_quadrant):
        enable = self.enable
        cycle = self.cycle
        read_ts = self.read_ts()
        read_word = cycle - 131

        # record the port word
        if cycle == len(self.words_valid):
            self.words_valid.append(cr_valid & 1)

        updates = []
        for p in range(2):
            updates.append(self._step_polarization(p, cycle, enable, read_ts, read_word))

        # capture port and spine inputs
        self.cap_ts = self.word_count
        self.word_count = (self.word_count + 1) & TS_MASK
        self.cap_phase = cr_phase & 0xFFFFFF
        self.cap_valid = cr_valid & 1
        self.cap_word = cycle
        self.common_q = [common_phase & ANGLE_MASK, (common_phase >> 12) & ANGLE_MASK]
        self.common_valid_q = [common_valid & 1, (common_valid >> 1) & 1]
        self.commit_valid_q = [commit_valid & 1, (commit_valid >> 1) & 1]
        self.commit_quadrant_q = [commit_quadrant & 3, (commit_quadrant >> 2) & 3]

        for p in range(2):
            for name, value in updates[p].items():
                setattr(self.pol[p], name, value)
            occupancy = self.pol[p].occupancy()
            self.max_occupancy[p] = max(self.max_occupancy[p], occupancy)
            if occupancy == self.table_depth:
                self.full_cycles[p] += 1
        self.cycle += 1

    def _step_polarization(self, p, cycle, enable, read_ts, read_word):
        cfg = self.config
        s = self.pol[p]
        new = {}
        phase = (self.cap_phase >> (12 * p)) & ANGLE_MASK
        offset_angle = (s.offset >> 8) & ANGLE_MASK

        # form the trace, flagged when it cannot be used
        trace = (phase - (s.committed << 10) - offset_angle) & ANGLE_MASK
        trace_flag = int((not self.cap_valid) or (not enable) or s.outstanding)
        new["trace_phase"] = trace
        new["trace_flag"] = trace_flag
        new["trace_acquiring"] = s.acquiring
        new["delay"] = [(phase, self.cap_valid, trace_flag, self.cap_ts, self.cap_word)] + s.delay[:-1]

        # decode the captured commit
        apply = bool(self.commit_valid_q[p] and s.outstanding and enable)
        d = self.commit_quadrant_q[p]
        v = (s.proposal_q - d) & 3

        # form the residual
        aligned_phase, aligned_valid, aligned_flag, aligned_ts, aligned_word = s.delay[-1]
        residual = signed12(aligned_phase - (s.committed << 10) - offset_angle - self.common_q[p])
        new["residual"] = residual
        sample_valid = aligned_valid and enable and not apply
        new["res_valid"] = int(sample_valid and self.common_valid_q[p])
        new["res_held"] = int(sample_valid and not self.common_valid_q[p])
        new["res_flag"] = aligned_flag
        new["res_ts"] = aligned_ts
        new["res_word"] = aligned_word

        # form the offset step, in acquisition also from a sample against the held common phase
        offset_step = 0
        step_acquire = 0
        limit = min(cfg.flag_threshold, FLAG_LIMIT)
        near = s.acquiring or abs(s.residual) <= limit
        if (s.res_valid or (s.res_held and s.acquiring)) and not s.res_flag and not s.outstanding and near:
            if s.acquiring:
                offset_step = ((s.residual << 8) >> cfg.acquire_rate) & OFFSET_MASK
                step_acquire = 1
            else:
                offset_step = ((fold(s.residual) << 8) >> cfg.offset_rate) & OFFSET_MASK

        # add the registered step
        committed = s.committed
        offset = (s.offset + s.offset_step) & OFFSET_MASK
        acq_left = s.acq_left
        acquiring = s.acquiring
        if s.step_acquire and s.acquiring:
            acq_left = (acq_left - 1) & 0xFFF
            if acq_left == 0:
                acquiring = 0
        if apply:
            committed = (committed + d) & 3
            offset = (offset + (v << 18)) & OFFSET_MASK

        # age and shift the window
        window = [WindowEntry(e.quadrant, e.ts, e.expired | (e.ts == read_ts), e.word) for e in s.window]
        entered = 0
        if (not enable) or s.acquiring or apply:
            window = []
        elif s.res_valid:
            window = [WindowEntry(quadrant(s.residual), s.res_ts, 0, s.res_word)] + window[:WINDOW_ENTRIES - 1]
            entered = 1

        # decide on a proposal
        outstanding = s.outstanding
        proposal_q = s.proposal_q
        proposal_ts = s.proposal_ts
        proposal_word = s.proposal_word
        proposal_expired = s.proposal_expired | (s.proposal_ts == read_ts)
        decision = 0
        width = cfg.window
        if s.entered and not s.acquiring and enable and not s.outstanding and len(s.window) >= width:
            q = s.window[0].quadrant
            counts = window_counts(s.window, width)
            wanted = q != 0 and counts[q] >= cfg.threshold
            if wanted and not s.entries_free():
                self.held[p] += 1
            if wanted and s.entries_free():
                oldest_first = list(reversed(s.window[:width]))
                start = oldest_first[start_position([e.quadrant for e in oldest_first], q)]
                decision = 1
                outstanding = 1
                proposal_q = q
                proposal_ts = start.ts
                proposal_expired = start.expired | (start.ts == read_ts)
                proposal_word = start.word
                self.proposals.append({"cycle": cycle, "pol": p, "q": q, "start_ts": start.ts,
                                       "start_word": start.word, "trigger_word": s.window[0].word,
                                       "expired": proposal_expired})
        if apply:
            outstanding = 0

        # register level and proposal
        new["proposal_valid"] = s.decision
        new["level"] = window_level(s.window, width, s.acquiring)
        new["proposal_quadrant"] = s.level

        # rotate, retire and insert
        bypass = 0
        late = 0
        table = [TableEntry() for _ in range(s.table_depth)]
        for old, entry in zip(s.table, table):
            entry.valid, entry.start, entry.rot, entry.word = old.valid, old.start, old.rot, old.word
        rotation = s.run
        for entry in table:
            if entry.valid and entry.start == read_ts:
                rotation += entry.rot
                entry.valid = 0
        if apply:
            outcome = "none"
            if d != 0:
                if s.proposal_expired:
                    late = 1
                    outcome = "late"
                    self.late.append({"cycle": cycle, "pol": p, "start_word": s.proposal_word})
                elif s.proposal_ts == read_ts:
                    bypass = d
                    outcome = "bypass"
                else:
                    free = [i for i, old in enumerate(s.table) if not old.valid]
                    assert free, "commit found the correction table full"
                    slot = table[free[0]]
                    slot.valid, slot.start, slot.rot, slot.word = 1, s.proposal_ts, d, s.proposal_word
                    outcome = "table"
            self.commits.append({"cycle": cycle, "pol": p, "d": d, "v": v, "q": s.proposal_q,
                                 "read_ts": read_ts, "start_ts": s.proposal_ts, "start_word": s.proposal_word,
                                 "outcome": outcome})
        rotation = (rotation + bypass) & 3
        if read_word >= 0:
            while len(self.rotation[p]) < read_word:
                self.rotation[p].append(None)
            self.rotation[p].append(rotation)

        new["table"] = table
        new["run"] = rotation
        new["event_late"] = late

        # hold the tracker while disabled, keeping committed quadrants and offset
        if not enable:
            committed = s.committed
            offset = s.offset
            offset_step = 0
            step_acquire = 0
            acq_left = cfg.acquire_length
            acquiring = 1 if cfg.acquire_length != 0 else 0
            outstanding = 0
            decision = 0
            proposal_q = 0
            proposal_ts = 0
            proposal_expired = 0
            new["proposal_valid"] = 0
            new["level"] = 0
            new["proposal_quadrant"] = 0

        new.update(committed=committed, offset=offset, offset_step=offset_step, step_acquire=step_acquire,
                   acq_left=acq_left, acquiring=acquiring,
                   window=window, entered=entered, outstanding=outstanding,
                   decision=decision, proposal_q=proposal_q, proposal_ts=proposal_ts,
                   proposal_expired=proposal_expired, proposal_word=proposal_word)
        return new


class Top:
    """kantele_csd: eight partitions, common_phase, slip_vote and counters."""

    def __init__(self, config=None, table_depth=8, partitions=8):
        self.config = config if config is not None else Config()
        self.partitions = [Partition(k, self.config, table_depth) for k in range(partitions)]
        count = partitions
        self.cycle = 0
        self.trace_capture = [[(0, 1, 0)] * count for _ in range(2)]
        self.predicted = [0, 0]
        self.rotation = [0, 0]
        self.steady_state = [[1] * count for _ in range(2)]
        self.stage_a = [([0] * count, 0) for _ in range(2)]
        self.stage_rows = [(0, 0) for _ in range(2)]
        self.stage_b = [(0, 0) for _ in range(2)]
        self.lookup_reg = [[(0, 0)] * count for _ in range(2)]
        self.sums = [(0, 0), (0, 0)]
        self.cordic_reg = [[(0, 0, 0)] * CORDIC_STAGES for _ in range(2)]
        self.common_phase = [0, 0]
        self.common_valid = [0, 0]
        self.vote_valid = [[0] * count for _ in range(2)]
        self.vote_level = [[0] * count for _ in range(2)]
        self.commit_valid = [[0] * count for _ in range(2)]
        self.commit_quadrant = [[0] * count for _ in range(2)]
        self.bound = [[0] * count for _ in range(2)]
        self.last_vote = [0, 0]
        self.late_capture = [[0] * count for _ in range(2)]
        self.committed_count = [0] * count
        self.late_count = [0] * count
        self.common_history = []
        self.votes = []

    def step(self, phases, valids):
        count = len(self.partitions)

        # run the common phase pipeline
        trace_capture = [[(part.trace_phase(p), part.trace_flag(p), part.trace_acquiring(p)) for part in self.partitions]
                         for p in range(2)]
        lookup_reg = []
        stage_a = []
        stage_rows = []
        stage_b = []
        predicted = list(self.predicted)
        rotation = list(self.rotation)
        limit = min(self.config.flag_threshold, FLAG_LIMIT)
        steady_state = [list(row) for row in self.steady_state]
        for p in range(2):
            captured = self.trace_capture[p]
            deviation = [signed12(angle - self.predicted[p]) for angle, _, _ in captured]
            usable = [not flag for _, flag, _ in captured]
            in_window = [usable[k] and abs(deviation[k]) <= limit for k in range(count)]

            # Two traces agree when they lie within half a quadrant of each other: the lower-numbered trace less
            # the other is in -512 to 511.
            agree = [[True] * count for _ in range(count)]
            for j in range(count):
                for k in range(j + 1, count):
                    difference = (captured[j][0] - captured[k][0]) & ANGLE_MASK
                    agree[j][k] = agree[k][j] = (difference >> 9) in (0, 7)

            # The majority of the steady traces: the steady traces that agree with steady usable traces, themselves
            # included, of more than half of the enabled partitions. The steady set is the one formed from the word
            # before. The majority of every usable trace: those that agree with more than half of the usable traces.
            steady = [usable[k] and self.steady_state[p][k] for k in range(count)]
            members = sum(1 for k in range(count) if self.config.enabled(k))
            steady_majority = [steady[k] and 2 * sum(steady[j] and agree[j][k] for j in range(count)) > members
                               for k in range(count)]
            usable_majority = [usable[k] and 2 * sum(usable[j] and agree[j][k] for j in range(count)) > sum(usable)
                               for k in range(count)]

            # Follow the majority of the steady traces, only those near the prediction when enough of them are near.
            # Enough is two, or one while fewer than three traces are usable. Without a majority, follow the steady
            # traces near the prediction when enough are near, and else the majority of every usable trace, in the
            # same way. Without any of these, follow no trace.
            def enough(chosen):
                return sum(chosen) >= 2 or 2 * sum(chosen) >= sum(usable)

            def near_or_all(majority):
                near_majority = [majority[k] and in_window[k] for k in range(count)]
                return near_majority if enough(near_majority) else majority

            near = [steady[k] and in_window[k] for k in range(count)]
            if any(steady_majority):
                followed = near_or_all(steady_majority)
            elif enough(near):
                followed = near
            elif any(usable_majority):
                followed = near_or_all(usable_majority)
            else:
                followed = [False] * count

            # A usable trace is steady from here on when it agrees with a followed trace. An acquiring trace is
            # always steady, and the others keep their state while no trace is followed.
            for k, (_, _, acquiring) in enumerate(captured):
                if acquiring:
                    steady_state[p][k] = 1
                elif usable[k] and any(followed):
                    steady_state[p][k] = int(any(followed[j] and agree[j][k] for j in range(count)))

            # average the followed traces and every acquiring one
            kept = [followed[k] or (usable[k] and acquiring) for k, (_, _, acquiring) in enumerate(captured)]
            lookup_reg.append([lookup(angle, not kept[k]) for k, (angle, _, _) in enumerate(captured)])

            stage_a.append(([deviation[k] if followed[k] else 0 for k in range(count)], self.predicted[p]))

            # add the followed deviations, as two rows in one cycle and their sum in the next
            deviations, used = self.stage_a[p]
            stage_rows.append((sum(deviations), used))
            stage_b.append(self.stage_rows[p])

            # Correct the prediction by an eighth of the sum and advance it four words at the rotation, which moves
            # by a sixteenth of that correction.
            deviation_sum, used = self.stage_b[p]
            rate = (self.rotation[p] >> ROTATION_FRACTION) & ANGLE_MASK
            predicted[p] = (used + (deviation_sum >> 3) + PREDICTION_WORDS * rate) & ANGLE_MASK
            rotation[p] = (self.rotation[p] + deviation_sum) & ROTATION_MASK

            # start again from 0 while every partition is disabled
            if not any(self.config.enabled(k) for k in range(count)):
                predicted[p] = 0
                rotation[p] = 0
                stage_a[p] = (stage_a[p][0], 0)
                stage_rows[p] = (0, 0)
                stage_b[p] = (0, 0)
                steady_state[p] = [1] * count
        sums = [(sum(c for c, _ in self.lookup_reg[p]), sum(s for _, s in self.lookup_reg[p])) for p in range(2)]
        cordic_reg = []
        common_phase = list(self.common_phase)
        common_valid = [0, 0]
        for p in range(2):
            stages = []
            x, y, z = cordic_start(*self.sums[p])
            for stage in range(CORDIC_STAGES):
                if stage > 0:
                    x, y, z = self.cordic_reg[p][stage - 1]
                stages.append(cordic_iteration(x, y, z, stage))
            cordic_reg.append(stages)
            x, y, z = self.cordic_reg[p][-1]
            if x >= 1024:
                common_phase[p] = z
                common_valid[p] = 1

        # vote and answer proposals
        vote_valid = [[part.pol[p].proposal_valid for part in self.partitions] for p in range(2)]
        vote_level = [[part.pol[p].proposal_quadrant for part in self.partitions] for p in range(2)]
        commit_valid = [[0] * count for _ in range(2)]
        commit_quadrant = [[0] * count for _ in range(2)]
        bound = [list(self.bound[p]) for p in range(2)]
        last_vote = list(self.last_vote)
        for p in range(2):
            levels = self.vote_level[p]
            proposing = self.vote_valid[p]
            vote = majority(levels)
            for k in range(count):
                if proposing[k]:
                    held = self.bound[p][k] and levels[k] == self.last_vote[p]
                    commit_valid[p][k] = 1
                    commit_quadrant[p][k] = 0 if held else (levels[k] - vote) & 3
                    self.votes.append({"cycle": self.cycle, "pol": p, "partition": k, "vote": vote,
                                       "levels": list(levels), "bound": int(held), "d": commit_quadrant[p][k]})

            # bind the partitions that a majority move found at its level
            moved = vote != 0 and sum(1 for level in levels if level == vote) >= 5
            if moved and any(proposing):
                last_vote[p] = vote
                bound[p] = [int(not proposing[k] and levels[k] == vote) for k in range(count)]
            else:
                bound[p] = [int(self.bound[p][k] and not proposing[k] and levels[k] == self.last_vote[p])
                            for k in range(count)]

        # count commits and late events
        late_capture = [[part.pol[p].event_late for part in self.partitions] for p in range(2)]
        for k in range(count):
            commits = sum(1 for p in range(2) if commit_valid[p][k] and commit_quadrant[p][k] != 0)
            lates = sum(self.late_capture[p][k] for p in range(2))
            self.committed_count[k] = min(0xFFFF, self.committed_count[k] + commits)
            self.late_count[k] = min(0xFFFF, self.late_count[k] + lates)

        # step partitions on this cycle's registers
        for k, part in enumerate(self.partitions):
            part.step(phases[k], valids[k],
                      self.common_phase[0] | (self.common_phase[1] << 12),
                      self.common_valid[0] | (self.common_valid[1] << 1),
                      self.commit_valid[0][k] | (self.commit_valid[1][k] << 1),
                      self.commit_quadrant[0][k] | (self.commit_quadrant[1][k] << 2))

        self.trace_capture = trace_capture
        self.predicted = predicted
        self.rotation = rotation
        self.steady_state = steady_state
        self.stage_a = stage_a
        self.stage_rows = stage_rows
        self.stage_b = stage_b
        self.lookup_reg = lookup_reg
        self.sums = sums
        self.cordic_reg = cordic_reg
        self.common_phase = common_phase
        self.common_valid = common_valid
        self.vote_valid = vote_valid
        self.vote_level = vote_level
        self.commit_valid = commit_valid
        self.commit_quadrant = commit_quadrant
        self.bound = bound
        self.last_vote = last_vote
        self.late_capture = late_capture
        self.common_history.append((tuple(self.common_phase), tuple(self.common_valid)))
        self.cycle += 1

    def run(self, phases, valids, tail=200):
        """phases[n][k], valids[n][k] for n = 0..N-1, then bubbles until every word has left."""
        count = len(self.partitions)
        for n in range(len(phases)):
            self.step(phases[n], valids[n])
        for _ in range(tail):
            self.step([0] * count, [0] * count)

    def rotations(self, words):
        """Per word: list over partitions of (rotX, rotY)."""
        result = []
        for n in range(words):
            result.append([(part.rotation[0][n], part.rotation[1][n]) for part in self.partitions])
        return result
