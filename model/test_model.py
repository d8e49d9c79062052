#!/usr/bin/env python3
# ============================================================================
# test_model.py  Hand-worked checks of the reference model
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mcdi_model as m

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def flat_field(lines, width, parity, value=0):
    luma = np.full((lines, width), value)
    chroma = np.full((lines, width // 2), value)
    return m.Field(luma, chroma, chroma.copy(), parity)


def random_field(rng, lines, width, parity):
    return m.Field(rng.integers(0, 1024, (lines, width)), rng.integers(0, 1024, (lines, width // 2)),
                   rng.integers(0, 1024, (lines, width // 2)), parity)


# ============================================================================
# Search and vectors
# ============================================================================

def test_search_first_of_equal_points_wins():
    # (-4,-4) is the first point of step 4 and (4,4) the last, both at 5
    costs = {(-4, -4): 5, (4, 4): 5}
    assert m.three_step_search(lambda v: costs.get(v, 10)) == (-4, -4)


def test_search_centre_counts_first():
    costs = {(0, 0): 5, (4, 0): 5, (0, 4): 5}
    assert m.three_step_search(lambda v: costs.get(v, 10)) == (0, 0)


def test_search_follows_steps():
    # minimum at (5,-3): step 4 reaches (4,-4), step 2 (6,-2) is no better than
    # (4,-2) at distance 1+1, step 1 then lands on the minimum
    target = (5, -3)

    def cost(v):
        return abs(v[0] - target[0]) + abs(v[1] - target[1])

    assert m.three_step_search(cost) == target


def test_search_on_shifted_field():
    # smooth bowl, so the cost falls toward the true vector
    rows, columns = np.mgrid[0:28, 0:64]
    base = (columns - 44) ** 2 // 3 + (rows - 12) ** 2
    moved = (columns + 3 - 44) ** 2 // 3 + (rows - 2 - 12) ** 2
    chroma = np.zeros((28, 32), dtype=np.int64)
    previous = m.Field(base, chroma, chroma, 1)
    next_field = m.Field(moved, chroma, chroma, 1)
    windows = (m.Window(previous, -8, 84), m.Window(next_field, -8, 84))
    # N(y, x) = P(y - 2, x + 3), so the vector is (3, -2)
    assert m.block_sad(windows[0], windows[1], 1, 1, 12, (3, -2)) == 0
    assert m.block_search(windows[0], windows[1], 1, 1, 12) == (3, -2)


def test_sad_matches_the_definition():
    rng = np.random.default_rng(8)
    lines, width = 44, 128
    previous = random_field(rng, lines, width, 1)
    next_field = random_field(rng, lines, width, 1)

    def sample(field, line, column):
        return int(field.luma[min(max(line, 0), lines - 1), min(max(column, 0), width - 1)])

    for tile in (0, 1):
        x0 = 64 * tile
        windows = (m.Window(previous, x0 - 8, 84), m.Window(next_field, x0 - 8, 84))
        for k, j, height, vector in ((0, 0, 16, (-7, -7)), (2, 3, 12, (7, 7)), (1, 2, 16, (-8, 8))):
            expected = 0
            for y in range(height):
                for x in range(16):
                    column = x0 - 8 + 16 * j + 8 + x
                    expected += abs(sample(next_field, 16 * k + y, column)
                                    - sample(previous, 16 * k + y + vector[1], column + vector[0]))
            assert m.block_sad(windows[0], windows[1], k, j, height, vector) == expected


def test_motion_compensation_restores_even_motion():
    # smooth waves moving 2 pixels and 2 frame rows a field: the vector is
    # (-4, -2) and the missing lines inside the field come back exactly
    def frame(time):
        rows, columns = np.mgrid[0:56, 0:64]
        rows, columns = rows - 2 * time, columns - 2 * time
        waves = (200 * np.sin(columns / 5) + 150 * np.cos(rows / 4)
                 + 100 * np.sin((columns + rows) / 7))
        return np.rint(500 + waves).astype(np.int64)

    def field(time, parity):
        luma = frame(time)[parity::2]
        return m.Field(luma, luma[:, 0::2], luma[:, 1::2], parity)

    job = m.Job(0, 0, field(-1, 1), field(1, 1), field(0, 0))
    model = m.Slice(m.Config(ctrl=0x21, field_rows=2))
    beats = model.run_job(job)
    block = model.trace[0]["blocks"][5]
    assert block["coarse"] == (-4, -2)
    assert all(vector == (-4, -2) for band in block["final"] for vector in band)
    truth = frame(0)
    first = 4 * 256 + 192
    for line in range(1, 22, 2):
        for pair in range(8):
            word = beats[first + 8 * line + pair][0]
            column = 16 + 2 * pair
            assert word & 0x3FF == truth[32 + line, column]
            assert (word >> 32) & 0x3FF == truth[32 + line, column + 1]
            assert (word >> 16) & 0x3FF == truth[32 + line, column]
            assert (word >> 48) & 0x3FF == truth[32 + line, column + 1]


def test_refine_candidates_skip_outside_range():
    candidates = m.refine_candidates((7, -7))
    assert len(candidates) == 16
    assert candidates[0] == (5, -8)
    assert all(abs(vx) <= 8 and abs(vy) <= 8 for vx, vy in candidates)
    assert len(m.refine_candidates((0, 0))) == 25


def test_refine_lowest_index_on_equal_cost():
    costs = {(1, 0): 3, (0, 1): 3, (-1, -1): 4}
    best = m.lowest_cost(m.refine_candidates((0, 0)), lambda v: costs.get(v, 9))
    assert best == (1, 0)


def test_median_and_neighbours():
    assert m.median3(-3, 5, 0) == 0
    assert m.median3(7, 7, -8) == 7
    refined = [[(1, 1), (5, 0), (2, -2), (0, 0)],
               [(-1, 3), (4, 4), (-6, 2), (1, -1)]]
    finals = m.final_vectors(refined, None, None)
    # first sub-block has no neighbours, so its own vector stands
    assert finals[0][0] == (1, 1)
    # (0,1): own (5,0), left (1,1), upper replaced by own (5,0)
    assert finals[0][1] == (5, 0)
    # (1,0): own (-1,3), left replaced by own, upper (1,1)
    assert finals[1][0] == (-1, 3)
    # (1,1): own (4,4), left (-1,3), upper (5,0) gives (4,3)
    assert finals[1][1] == (4, 3)

    left = [[(8, 8)] * 4, [(8, 8)] * 4]
    upper = [[(0, 0)] * 4 for _ in range(3)] + [[(-8, -8)] * 4]
    finals = m.final_vectors(refined, left, upper)
    # (0,0): own (1,1), left (8,8), upper (-8,-8)
    assert finals[0][0] == (1, 1)
    # (1,0): own (-1,3), left (8,8), upper (1,1) gives (1,3)
    assert finals[1][0] == (1, 3)


def test_half_vectors_of_negative_components():
    assert (m.ceil_half(-3), m.floor_half(-3)) == (-1, -2)
    assert (m.ceil_half(3), m.floor_half(3)) == (2, 1)
    assert (m.ceil_half(-8), m.floor_half(-8)) == (-4, -4)
    assert (m.ceil_half(-1), m.floor_half(-1)) == (0, -1)
    for value in range(-8, 9):
        assert m.ceil_half(value) + m.floor_half(value) == value


# ============================================================================
# Missing samples
# ============================================================================

def test_intra_direction():
    assert m.intra_direction((10, 50, 90), (90, 50, 10)) == 0
    # D(-1) = 100, D(0) = 100, D(1) = 0
    assert m.intra_direction((0, 100, 40), (40, 0, 100)) == 1
    # D(-1) = D(1) = 0 below D(0) = 60: -1 wins the tie
    assert m.intra_direction((5, 60, 7), (7, 0, 5)) == -1
    # D(0) equal to the smaller side keeps 0
    assert m.intra_direction((0, 10, 30), (20, 0, 10)) == 0


def test_blend_weight():
    assert m.blend_weight(0, 2) == 16
    assert m.blend_weight(63, 2) == 1
    assert m.blend_weight(64, 2) == 0
    assert m.blend_weight(1000, 0) == 0
    assert m.blend(16, 100, 900) == 100
    assert m.blend(0, 100, 900) == 900
    assert m.blend(8, 101, 200) == (8 * 101 + 8 * 200 + 8) >> 4


def test_missing_pixel_of_a_zero_vector():
    # P = 100, N = 110, current lines 400 and 600: mc = 105, fd = 10, w = 16 - 2
    previous = flat_field(28, 64, 1, 100)
    next_field = flat_field(28, 64, 1, 110)
    luma = np.zeros((28, 64), dtype=np.int64)
    luma[0::2] = 400
    luma[1::2] = 600
    chroma = np.full((28, 32), 300)
    current = m.Field(luma, chroma, chroma, 0)
    job = m.Job(0, 0, previous, next_field, current)
    windows = job.windows()
    y0, y1, cb, cr = m.missing_pair(windows, 4, 24, 20, ((0, 0), (0, 0)),
                                    m.MODE_INTERPOLATE, 0, 2)
    # intra of line 4: A = line 4 (400), B = line 5 (600), d* = 0 gives 500
    assert y0 == y1 == (14 * 105 + 2 * 500 + 8) >> 4
    # chroma mc = 105, intra 300
    assert cb == cr == (14 * 105 + 2 * 300 + 8) >> 4
    weave = m.missing_pair(windows, 4, 24, 20, ((0, 0), (0, 0)), m.MODE_WEAVE_NEXT, 0, 2)
    assert weave == (110, 110, 110, 110)


def test_window_replication():
    rng = np.random.default_rng(5)
    field = random_field(rng, 28, 128, 0)
    left = m.Window(field, -8, 84)
    assert left.y(-3, 2) == field.luma[0, 0]
    assert left.y(30, 8) == field.luma[27, 0]
    assert left.y(5, 9) == field.luma[5, 1]
    assert left.chroma(5, 3) == (field.cb[5, 0], field.cr[5, 0])
    right = m.Window(field, 56, 84)
    assert right.y(5, 71) == field.luma[5, 127]
    assert right.y(5, 83) == field.luma[5, 127]
    assert right.chroma(5, 80) == (field.cb[5, 63], field.cr[5, 63])
    assert right.y(5, 0) == field.luma[5, 56]


# ============================================================================
# Cadence detector
# ============================================================================

def field_end(state, config, still, prev, decisive=True):
    same = 0 if still else 1000
    margin = 5000 if decisive else 0
    comb_previous = 1000 if prev else 1000 + margin
    comb_next = 1000 + margin if prev else 1000
    state.add_block(same, comb_previous, comb_next)
    return state.end_field(config)[0]


def test_cadence32_lock_and_loss():
    # comb sums never decisive, so 2:2 stays out
    config = m.Config(cad_still=10, cad_comb=100000, cad_lock=0x202)
    state = m.ChannelState()
    # five fields to fill the history: 0 moving, 1 repeated, 2 to 4 moving.
    # Fields 2 to 4 fit the 3:2 test, but hs[5] holds no field yet.
    for still, prev in ((False, True), (True, True), (False, False), (False, True), (False, False)):
        field_end(state, config, still, prev)
        assert not state.lock32 and state.count32 == 0
    # field 5 moving, field 6 repeats like field 1: the lock sets at the second
    field_end(state, config, False, True)
    assert state.count32 == 1
    assert field_end(state, config, True, True)
    assert state.lock32 and state.count32 == 0
    # partner for field 7 comes from hp[4], field 2: next
    assert state.mode == m.MODE_WEAVE_NEXT
    field_end(state, config, False, False)
    # hp[4] is field 3 (previous), so field 8 weaves previous
    assert state.mode == m.MODE_WEAVE_PREV
    for still, prev in ((False, True), (False, False), (False, True), (True, True)):
        field_end(state, config, still, prev)
        assert state.lock32 and state.count32 == 0
    # an early repeat at field 12 is inconsistent, field 13 too: unlock
    field_end(state, config, True, True)
    assert state.lock32 and state.count32 == 1
    assert field_end(state, config, False, True)
    assert not state.lock32 and state.count32 == 0
    assert state.mode == m.MODE_INTERPOLATE


def test_cadence32_waits_for_five_fields():
    # LOCK_N 1 and a repeat in the first field: fields 1 to 4 fit the 3:2
    # test on their newest five bits, but the field count holds it off
    config = m.Config(cad_still=10, cad_comb=100000, cad_lock=0x101)
    state = m.ChannelState()
    for field in range(5):
        field_end(state, config, field == 0, True, decisive=False)
        assert not state.lock32 and state.count32 == 0 and state.mode == m.MODE_INTERPOLATE
        assert state.field_count == field + 1
    # field 5 repeats like field 0: the earliest lock
    assert field_end(state, config, True, True, decisive=False)
    assert state.lock32 and state.field_count == 5
    # a clear empties the field count, and the five fields start again
    assert state.clear_cadence()
    assert state.field_count == 0
    for field in range(5):
        field_end(state, config, field == 0, True, decisive=False)
        assert not state.lock32
    assert field_end(state, config, True, True, decisive=False)
    assert state.lock32


def test_cadence22_lock_and_mode():
    config = m.Config(cad_still=10, cad_comb=100, cad_lock=0x103)
    state = m.ChannelState()
    # fields 0 to 4 fill the field count, so none of them counts
    for field in range(5):
        field_end(state, config, False, field % 2 == 1)
        assert state.count22 == 0 and not state.lock22
    field_end(state, config, False, True)
    field_end(state, config, False, False)
    assert state.count22 == 2 and not state.lock22
    field_end(state, config, False, True)
    assert state.lock22 and state.count22 == 0
    # this field paired with the previous one, the next pairs with its next
    assert state.mode == m.MODE_WEAVE_NEXT
    field_end(state, config, False, False)
    assert state.mode == m.MODE_WEAVE_PREV
    # one undecided field unlocks at UNLOCK_N = 1
    field_end(state, config, False, True, decisive=False)
    assert not state.lock22 and state.mode == m.MODE_INTERPOLATE
    assert state.status() == 0


def test_cadence22_waits_for_five_fields():
    # LOCK_N 1: field 1 would lock on two decisive fields alone
    config = m.Config(cad_still=10, cad_comb=100, cad_lock=0x101)
    state = m.ChannelState()
    for field in range(5):
        field_end(state, config, False, field % 2 == 1)
        assert not state.lock22 and state.mode == m.MODE_INTERPOLATE
    assert field_end(state, config, False, True)
    assert state.lock22 and state.mode == m.MODE_WEAVE_NEXT
    # a clear starts the five fields again
    assert state.clear_cadence()
    for field in range(5):
        field_end(state, config, False, field % 2 == 1)
        assert not state.lock22 and state.count22 == 0
    assert field_end(state, config, False, True)


def test_cadence22_not_with_a_still_field():
    # Undecided fields fill the count, then a still field that is decisive.
    # It keeps every field out of 2:2 while it is among the newest five.
    config = m.Config(cad_still=10, cad_comb=100, cad_lock=0x101)
    state = m.ChannelState()
    for field in range(5):
        field_end(state, config, False, True, decisive=False)
    field_end(state, config, True, True)
    for field in range(6, 10):
        field_end(state, config, False, field % 2 == 1)
        assert not state.lock22 and state.count22 == 0
    # field 10: the still field is six fields old
    assert field_end(state, config, False, False)
    assert state.lock22 and state.mode == m.MODE_WEAVE_PREV


def test_cadence22_interpolates_after_an_undecided_field():
    # UNLOCK_N 3 keeps the lock over an undecided field and the field after
    config = m.Config(cad_still=10, cad_comb=100, cad_lock=0x301)
    state = m.ChannelState()
    for field in range(6):
        field_end(state, config, False, field % 2 == 1)
    assert state.lock22 and state.mode == m.MODE_WEAVE_NEXT
    # the tie gives prev = 1, but the field shows no partner
    field_end(state, config, False, True, decisive=False)
    assert state.lock22 and state.count22 == 1 and state.mode == m.MODE_INTERPOLATE
    # decisive again, inconsistent because the field before is not
    field_end(state, config, False, False)
    assert state.lock22 and state.count22 == 2 and state.mode == m.MODE_WEAVE_PREV
    field_end(state, config, False, True)
    assert state.lock22 and state.count22 == 0 and state.mode == m.MODE_WEAVE_NEXT


def test_film32_from_its_last_field_after_a_reset():
    # 3:2 film from the last field of a three-field frame, LOCK_N 1 and
    # UNLOCK_N 2: c3 d1 d2 e1 e2 e3 f1 f2. The fields around the two-field
    # frame are decisive with alternating partners, and e2 is still with a
    # tied comb. No field counts as 2:2, and the 3:2 lock at e3 weaves f1
    # and the field after f2 with their next fields, f2 with f1.
    config = m.Config(cad_still=10, cad_comb=100, cad_lock=0x201)
    state = m.ChannelState()
    fields = ((False, True, True), (False, False, True), (False, True, True), (False, False, True),
              (True, True, False), (False, True, True), (False, False, True), (False, True, True))
    modes = []
    for still, prev, decisive in fields:
        field_end(state, config, still, prev, decisive)
        assert not state.lock22 and state.count22 == 0
        modes.append(state.mode)
    assert state.lock32
    assert modes == [m.MODE_INTERPOLATE] * 5 + [m.MODE_WEAVE_NEXT, m.MODE_WEAVE_PREV, m.MODE_WEAVE_NEXT]


def test_sums_saturate_and_status_fields():
    state = m.ChannelState()
    state.sums = [m.SUM_LIMIT - 5, 0, 0]
    state.add_block(100, 3, 4)
    assert state.sums == [m.SUM_LIMIT, 3, 4]
    state.synced = True
    state.lock22 = True
    state.count32 = 5
    state.count22 = 9
    state.mode = m.MODE_WEAVE_NEXT
    assert state.status() == 0x9518 | 0x3


def test_config_clamps():
    config = m.Config(ctrl=0x73, field_rows=1, cad_lock=0)
    assert (config.mode_force, config.weight_shift, config.rows) == (3, 7, 2)
    assert (config.lock_n, config.unlock_n) == (1, 1)
    assert m.Config(field_rows=63).rows == 34


# ============================================================================
# Cadence clear
# ============================================================================

def locked_state():
    config = m.Config(cad_still=10, cad_comb=100, cad_lock=0x103)
    state = m.ChannelState()
    state.synced = True
    for field in range(8):
        field_end(state, config, False, field % 2 == 1)
    assert state.lock22 and state.mode == m.MODE_WEAVE_NEXT
    return state, config


def test_clear_empties_the_cadence_state():
    state, config = locked_state()
    field_end(state, config, False, False)
    assert state.count22 == 0 and state.mode == m.MODE_WEAVE_PREV
    state.add_block(7, 8, 9)
    assert state.clear_cadence()
    assert state.status() == 0x10
    assert state.sums == [7, 8, 9]
    assert not any(state.still_history + state.partner_history + state.decisive_history)
    assert state.field_count == 0
    # a second clear of an empty state drops nothing
    assert not state.clear_cadence()
    # the five fields after a clear cannot be consistent with 2:2
    for field in range(5):
        field_end(state, config, False, field % 2 == 1)
        assert state.count22 == 0 and not state.lock22
    field_end(state, config, False, True)
    assert state.count22 == 1


def test_clear_status_bit_and_counters():
    state = m.ChannelState()
    state.count32 = 3
    state.count22 = 1
    state.clear_held = True
    assert state.status() == 0x1320
    state.clear_cadence()
    assert state.status() == 0x20


def clear_jobs(rng, channel, count):
    """count fields of one tile, alternating parity, as jobs."""
    fields = [random_field(rng, 28, 64, (number + 1) % 2) for number in range(count + 2)]
    return [m.Job(channel, 0, fields[number], fields[number + 2], fields[number + 1])
            for number in range(count)]


def test_clear_taken_by_the_next_field_start_only():
    rng = np.random.default_rng(10)
    jobs = clear_jobs(rng, 4, 4)
    model = m.Slice(m.Config(field_rows=2, cad_lock=0x101))
    model.request_clear(1 << 4)
    model.request_clear(1 << 4)
    assert model.channels[4].status() == 0x20
    assert model.channels[5].status() == 0
    model.run_job(jobs[0])
    assert model.trace[0]["clear"] and not model.trace[0]["dropped"]
    assert model.channels[4].status() & 0x20 == 0
    # one request, however many writes, gives one clear
    model.run_job(jobs[1])
    assert not model.trace[1]["clear"]


def test_clear_waits_for_a_field_start():
    rng = np.random.default_rng(11)
    fields = [random_field(rng, 28, 128, parity) for parity in (1, 0, 1, 0)]
    tile0 = m.Job(1, 0, fields[0], fields[2], fields[1])
    tile1 = m.Job(1, 1, fields[0], fields[2], fields[1])
    following = m.Job(1, 0, fields[1], fields[3], fields[2])
    model = m.Slice(m.Config(field_rows=2))
    model.run_job(tile0)
    model.request_clear(1 << 1)
    model.run_job(tile1)
    assert not model.trace[1]["clear"] and model.channels[1].status() & 0x20
    model.run_job(following)
    assert model.trace[2]["clear"] and model.channels[1].status() & 0x20 == 0


def test_clear_after_the_previous_update_drops_the_lock():
    # a channel set up locked to 2:2
    config = m.Config(field_rows=2, cad_still=10, cad_comb=100, cad_lock=0x101)
    model = m.Slice(config)
    state = model.channels[0]
    state.synced = True
    state.lock22 = True
    state.mode = m.MODE_WEAVE_PREV
    state.decisive_history = [1] * 8
    rng = np.random.default_rng(12)
    job = clear_jobs(rng, 0, 1)[0]
    model.request_clear(1)
    model.run_job(job)
    entry = model.trace[0]
    assert entry["clear"] and entry["dropped"]
    # the job interpolates, and CADENCE_CHANGE counts one event for the clear
    assert entry["mode"] == m.MODE_INTERPOLATE
    assert entry["cleared_status"] == 0x10
    assert model.cadence_change and model.cadence_events >= 1
    changes = model.cadence_events

    # MODE_FORCE still decides the mode of a cleared field
    forced = m.Slice(m.Config(field_rows=2, ctrl=0x23))
    forced.channels[0].lock22 = True
    forced.request_clear(1)
    forced.run_job(job)
    assert forced.trace[0]["mode"] == m.MODE_WEAVE_NEXT and forced.trace[0]["dropped"]
    assert changes == 1 + int(model.trace[0]["field_end"]["status"] & 0xC != 0)


def test_clear_keeps_sums_and_other_channels():
    rng = np.random.default_rng(13)
    fields = [random_field(rng, 28, 128, parity) for parity in (1, 0, 1, 0)]
    model = m.Slice(m.Config(field_rows=2))
    model.channels[3].lock32 = True
    model.channels[3].mode = m.MODE_WEAVE_NEXT
    model.run_job(m.Job(6, 0, fields[0], fields[2], fields[1]))
    sums = list(model.channels[6].sums)
    # tile 1 outstanding: the field's sums stay, the request waits
    model.request_clear(1 << 6)
    model.run_job(m.Job(6, 1, fields[0], fields[2], fields[1]))
    assert model.channels[6].sums == [0, 0, 0] and sums != [0, 0, 0]
    model.run_job(m.Job(6, 0, fields[1], fields[3], fields[2]))
    assert model.trace[-1]["clear"]
    assert model.channels[6].status() & 0x10
    assert model.channels[3].lock32 and model.channels[3].mode == m.MODE_WEAVE_NEXT


def irq_status(model):
    return dict(model.registers())[m.REG_IRQ_STATUS]


def test_clear_taken_of_an_unlocked_channel():
    rng = np.random.default_rng(14)
    jobs = clear_jobs(rng, 9, 2)
    model = m.Slice(m.Config(field_rows=2))
    model.run_job(jobs[0])
    assert irq_status(model) & 0x8 == 0
    model.request_clear(1 << 9)
    assert irq_status(model) & 0x8 == 0
    model.run_job(jobs[1])
    assert model.trace[1]["clear"] and not model.trace[1]["dropped"]
    assert irq_status(model) & 0xC == 0x8 and model.clear_takes == 1


def test_clear_taken_beside_a_dropped_lock():
    config = m.Config(field_rows=2, cad_lock=0x101)
    model = m.Slice(config)
    model.channels[0].lock32 = True
    model.request_clear(1 | 1 << 3)
    rng = np.random.default_rng(15)
    model.run_job(clear_jobs(rng, 0, 1)[0])
    # the request of channel 3, which has no job, is still held
    assert irq_status(model) & 0xC == 0xC and model.clear_takes == 1
    assert model.channels[3].status() & 0x20


# ============================================================================
# Streams
# ============================================================================

def test_configuration_sampled_at_field_start():
    rng = np.random.default_rng(6)
    fields = [random_field(rng, 28, 128, parity) for parity in (1, 0, 1)]
    tile0 = m.Job(2, 0, fields[0], fields[2], fields[1])
    tile1 = m.Job(2, 1, fields[0], fields[2], fields[1])
    model = m.Slice(m.Config(field_rows=2, ctrl=0x22))
    # a job without field_start on a channel never synchronized is dropped
    assert model.run_job(tile1) == [] and model.discarded_jobs == 1
    assert model.channels[2].status() == 0
    first = model.run_job(tile0)
    assert first[0][0] & 0x3FF == fields[1].luma[0, 0]
    assert first[8][0] & 0x3FF == fields[0].luma[0, 0]
    # weave next written mid-field: tile 1 still weaves previous
    model.write_registers(m.Config(field_rows=2, ctrl=0x23))
    second = model.run_job(tile1)
    assert second[8][0] & 0x3FF == fields[0].luma[0, 64]
    third = model.run_job(tile0)
    assert third[8][0] & 0x3FF == fields[2].luma[0, 0]
    assert model.block_count == 24 and model.channels[2].status() & 0x10


def test_beat_counts():
    assert m.job_beat_count(34) == 21600
    # R = 2: 48 x 14 + 17 x 12 for the priming row, 8 x 14 + 11 x 12 for the last
    assert m.job_beat_count(2) == 1120


def test_job_of_two_rows():
    rng = np.random.default_rng(9)
    fields = [random_field(rng, 28, 64, parity) for parity in (1, 0, 1)]
    job = m.Job(3, 0, fields[0], fields[2], fields[1])
    model = m.Slice(m.Config(field_rows=2))
    beats = model.run_job(job)
    assert len(beats) == 4 * 256 + 4 * 192
    lasts = [index for index, beat in enumerate(beats) if beat[3]]
    assert lasts == [255, 511, 767, 1023, 1215, 1407, 1599, 1791]
    assert beats[0][1] == m.OUT_TILE_START | m.OUT_FIELD_START | m.OUT_RESTART
    assert beats[255][1] == beats[0][1]
    assert beats[256][1] == 0
    assert all(beat[2] == 3 for beat in beats)
    # line 0 of a top field is current line 0, pixels 0 and 1 of field column 0
    word = beats[0][0]
    assert word & 0x3FF == fields[1].luma[0, 0]
    assert (word >> 32) & 0x3FF == fields[1].luma[0, 1]
    assert (word >> 16) & 0x3FF == fields[1].cb[0, 0]
    assert (word >> 48) & 0x3FF == fields[1].cr[0, 0]
    assert word >> 58 == 0 and (word >> 26) & 0x3F == 0
    in_beats = m.fabric_beats(job, rng)
    assert len(in_beats) == 1120
    assert sum(beat[3] for beat in in_beats) == 8
    assert in_beats[0][1] == m.USER_TILE_START | m.USER_FIELD_START | m.USER_TILE_LAST | m.USER_LINE_START
    assert all(beat[1] & m.USER_TILE_START == 0 for beat in in_beats[1:])


def test_schedule_counts():
    import schedule
    # step 4 spans 24 pixels: one row read only from a group boundary
    assert schedule.row_reads(12, 24) == 1 and schedule.row_reads(13, 24) == 2
    assert schedule.row_reads(16, 20) == 1 and schedule.row_reads(17, 20) == 2
    assert schedule.row_reads(5, 18) == 1
    assert schedule.groups_spanned(6, 12) == 2 and schedule.groups_spanned(7, 12) == 3
    # regular phase 4: 16 lines of 6 groups on LP, two cycles a line
    writes, beats, prev_beats = schedule.phase_writes(34, 5, 4)
    assert (writes["LP"], writes["CP"], beats, prev_beats) == (32, 48, 256, 96)
    # priming phase 3: 24 lines and 8 copies of line 0, one cycle each
    writes, beats, prev_beats = schedule.phase_writes(34, 0, 3)
    assert (writes["LP"], beats, prev_beats) == (32, 195, 72)
    # current lines 0..16 and the copy of line 0 at line -1, 3 groups of 2 words
    assert writes["CF0"] + writes["CF1"] == 18 * 3 * 2
    assert writes["CF1"] == (8 + 1) * 6


def unpack_fabric(data):
    return [(data >> (10 * index)) & 0x3FF for index in range(12)]


def test_stream_rebuilds_the_windows():
    """Places every beat by its position, replicates the edges and compares
    with the windows the model reads."""
    rng = np.random.default_rng(7)
    rows = 3
    lines = m.field_lines(rows)
    width = 192
    fields = [random_field(rng, lines, width, parity) for parity in (0, 1, 0)]
    for tile in range(3):
        job = m.Job(0, tile, fields[0], fields[2], fields[1])
        beats = iter(m.fabric_beats(job, rng))
        columns = {m.BUFFER_PREV: 84, m.BUFFER_NEXT: 84, m.BUFFER_CURRENT: 72}
        rebuilt = {buffer: np.full((3, lines, count), -1) for buffer, count in columns.items()}
        for phase in m.job_segments(rows):
            for buffer, line, first, last in phase:
                for group in range(first, last + 1):
                    data, user, _, _ = next(beats)
                    assert (user >> 4) & 3 == buffer
                    assert bool(user & m.USER_LINE_START) == (group == first)
                    samples = unpack_fabric(data)
                    for pair in range(3):
                        column = 6 * group + 2 * pair
                        cb, y0, cr, y1 = samples[4 * pair:4 * pair + 4]
                        rebuilt[buffer][:, line, column:column + 2] = [[y0, y1], [cb, cb], [cr, cr]]

        windows = job.windows()
        for buffer, window in zip((m.BUFFER_PREV, m.BUFFER_NEXT, m.BUFFER_CURRENT), windows):
            margin = 8 if buffer != m.BUFFER_CURRENT else 4
            data = rebuilt[buffer]
            assert (data >= 0).all()
            if tile == 0:
                data[:, :, :margin] = data[:, :, margin:margin + 1]
            if tile == 2:
                edge = margin + 63
                data[:, :, edge + 1:] = data[:, :, edge:edge + 1]
            top = m.LINE_MARGIN
            assert np.array_equal(data[0], window.luma[top:top + lines])
            assert np.array_equal(data[1], window.cb[top:top + lines])
            assert np.array_equal(data[2], window.cr[top:top + lines])
            assert np.array_equal(window.luma[0], data[0][0])
            assert np.array_equal(window.luma[-1], data[0][-1])


def test_output_line_order_of_a_bottom_field():
    rng = np.random.default_rng(4)
    fields = [random_field(rng, 28, 64, parity) for parity in (0, 1, 0)]
    job = m.Job(0, 0, fields[0], fields[2], fields[1])
    model = m.Slice(m.Config(field_rows=2, ctrl=0x22))
    beats = model.run_job(job)
    # bottom field: output line 0 is missing line 0 (weave previous), line 1 current line 0
    assert beats[0][0] & 0x3FF == fields[0].luma[0, 0]
    assert beats[8][0] & 0x3FF == fields[1].luma[0, 0]
    assert beats[0][1] & m.OUT_PARITY
    # block (1,0) starts at beat 1024: current line 16 on output line 1
    assert beats[1024 + 8][0] & 0x3FF == fields[1].luma[16, 0]
    assert beats[1024][0] & 0x3FF == fields[0].luma[16, 0]


def read_hex(path, generator="gen_cases.py"):
    with open(path) as handle:
        lines = handle.read().split("\n")
    assert lines[0] == f"// generated by model/{generator}"
    return [int(line, 16) for line in lines[1:] if line]


def test_case_files_are_consistent():
    cases = CASES
    names = ["workload", "reset", "cadence32", "cadence22", "edges", "texture", "tall"]
    for name in names:
        folder = os.path.join(cases, name)
        cfg = read_hex(os.path.join(folder, "cfg.hex"))
        inputs = read_hex(os.path.join(folder, "in.hex"))
        outputs = read_hex(os.path.join(folder, "out.hex"))
        job_in = read_hex(os.path.join(folder, "job_in.hex"))
        job_out = read_hex(os.path.join(folder, "job_out.hex"))
        job_flags = read_hex(os.path.join(folder, "job_flags.hex"))
        registers = read_hex(os.path.join(folder, "regs.hex"))
        field_ends = read_hex(os.path.join(folder, "fields.hex"))
        assert len(cfg) == 16 and cfg[11:] == [0] * 5
        assert not os.path.exists(os.path.join(folder, "clears.hex"))
        assert len(field_ends) == 6 * cfg[10]
        assert cfg[10] == sum((flags >> 5) & 1 for flags in job_flags)
        assert all((job_flags[job] >> 5) & 1 for job in field_ends[0::6])
        assert (cfg[0], cfg[1], cfg[2]) == (len(inputs), len(outputs), len(job_in))
        assert len(job_flags) == cfg[2] and len(job_out) == cfg[2] + 1
        assert job_out[-1] == len(outputs) and len(registers) == 2 * cfg[8]
        rows = m.Config(field_rows=cfg[3]).rows
        for number in range(cfg[2]):
            assert (job_flags[number] >> 8) & 0x3F == rows
            end = job_in[number + 1] if number + 1 < cfg[2] else len(inputs)
            beats = inputs[job_in[number]:end]
            assert len(beats) == m.job_beat_count(rows)
            assert all(beat >> 141 == 0 and (beat >> 120) & 0xFF == 0 for beat in beats)
            assert sum((beat >> 140) & 1 for beat in beats) == 4 * rows
            assert sum((beat >> 128) & 1 for beat in beats) == 1 and beats[0] >> 128 & 1
            assert all((beat >> 136) & 0xF == job_flags[number] & 0xF for beat in beats)
            out = outputs[job_out[number]:job_out[number + 1]]
            assert len(out) == 4 * 256 * (rows - 1) + 4 * 192
            assert sum((beat >> 72) & 1 for beat in out) == 4 * rows
            assert all(beat >> 73 == 0 for beat in out)
            tile_start = [index for index, beat in enumerate(out) if (beat >> 64) & 1]
            assert tile_start == list(range(256))
            field_start = [index for index, beat in enumerate(out) if (beat >> 65) & 1]
            assert field_start == (tile_start if (job_flags[number] >> 4) & 1 else [])
            parity = (job_flags[number] >> 6) & 1
            assert all((beat >> 66) & 1 == parity for beat in out)
            assert all((beat >> 68) & 0xF == job_flags[number] & 0xF for beat in out)
            # upper six bits of every lane are zero
            lanes = [(beat >> (16 * lane + 10)) & 0x3F for beat in out for lane in range(4)]
            assert not any(lanes)
        restart = [index for index, beat in enumerate(outputs) if (beat >> 67) & 1]
        assert restart == list(range(256))


def test_clear_case_files():
    cases = CASES
    names = ["clear32", "clear22", "clear_edges", "clear_channels", "clear_resets"]
    for name in names:
        folder = os.path.join(cases, name)
        cfg = read_hex(os.path.join(folder, "cfg.hex"))
        job_flags = read_hex(os.path.join(folder, "job_flags.hex"))
        clears = read_hex(os.path.join(folder, "clears.hex"))
        fields = read_hex(os.path.join(folder, "fields.hex"))
        assert cfg[13:] == [0] * 3 and cfg[11] >= 1 and cfg[12] >= cfg[11]
        assert len(clears) == 5 * cfg[11]
        for record in range(cfg[11]):
            job, channel, kind, status, dropped = clears[5 * record:5 * record + 5]
            flags = job_flags[job]
            assert (flags >> 4) & 1 and flags & 0xF == channel
            assert 0 <= kind <= 5 and status & ~0x20 == 0x10 and dropped == 1
            # the channel's last field end before the clear holds a lock
            before = [fields[6 * n + 5] for n in range(cfg[10])
                      if fields[6 * n] < job and job_flags[fields[6 * n]] & 0xF == channel]
            assert before and before[-1] & 0xC
        registers = read_hex(os.path.join(folder, "regs.hex"))
        assert dict(zip(registers[0::2], registers[1::2]))[m.REG_IRQ_STATUS] & 0xC == 0xC


def test_clear_taken_case_files():
    for name, base_name, takes in (("clear_taken", "reset", [0, 1, 2, 3, 4, 5]), ("taken_resets", "reset", [0, 2, 5]),
                                   ("taken_tiles", "texture", [6])):
        base = os.path.join(CASES, base_name)
        folder = os.path.join(CASES, name)
        with open(os.path.join(folder, "README")) as handle:
            assert handle.read().rstrip().endswith(f"those of case {base_name}.")
        assert not os.path.exists(os.path.join(folder, "in.hex"))
        cfg = read_hex(os.path.join(folder, "cfg.hex"))
        assert cfg[:11] == read_hex(os.path.join(base, "cfg.hex"))[:11]
        assert cfg[11] == len(takes) and cfg[12] == 0 and cfg[13:] == [0] * 3
        clears = read_hex(os.path.join(folder, "clears.hex"))
        assert clears[0::5] == takes and not any(clears[4::5])
        assert all(status == 0x10 for status in clears[3::5])
        registers = read_hex(os.path.join(folder, "regs.hex"))
        assert dict(zip(registers[0::2], registers[1::2]))[m.REG_IRQ_STATUS] == 0x9
        # texture's four fields leave every counter at 0, so its take shows in no field end
        fields = read_hex(os.path.join(folder, "fields.hex"))
        assert (fields != read_hex(os.path.join(base, "fields.hex"))) == (name != "taken_tiles")


def test_clear_other_outcome_files():
    folder = os.path.join(CASES, "clear22")
    cfg = read_hex(os.path.join(folder, "cfg.hex"))
    other_cfg = read_hex(os.path.join(folder, "other", "cfg.hex"))
    clears = read_hex(os.path.join(folder, "clears.hex"))
    other = read_hex(os.path.join(folder, "other", "clears.hex"))
    job_out = read_hex(os.path.join(folder, "job_out.hex"))
    out = read_hex(os.path.join(folder, "out.hex"))
    other_out = read_hex(os.path.join(folder, "other", "out.hex"))
    assert other_cfg[:12] == cfg[:12] and other_cfg[13:] == [0] * 3
    # the write in the take window goes to field 13 (job 26) instead of field 14 (job 28)
    assert clears[:5] == other[:5] and clears[5:8] == [28, 0, 5] and other[5:8] == [26, 0, 5]
    assert out[:job_out[26]] == other_out[:job_out[26]] and out != other_out


def test_throughput_case_files():
    """The cases of make throughput: written by gen_throughput.py, whole jobs,
    the sizes their README gives, and the vectors of the max-read case."""
    import gen_throughput
    names = sorted(name for name in os.listdir(CASES) if name.startswith("tput_"))
    assert names == sorted(gen_throughput.CASES)
    for name in names:
        folder = os.path.join(CASES, name)
        with open(os.path.join(folder, "README")) as handle:
            readme = handle.read()
        assert readme.startswith(f"Generated by model/gen_throughput.py (case {name})")
        cfg = read_hex(os.path.join(folder, "cfg.hex"), "gen_throughput.py")
        job_in = read_hex(os.path.join(folder, "job_in.hex"), "gen_throughput.py")
        job_out = read_hex(os.path.join(folder, "job_out.hex"), "gen_throughput.py")
        job_flags = read_hex(os.path.join(folder, "job_flags.hex"), "gen_throughput.py")
        rows = m.Config(field_rows=cfg[3]).rows
        assert cfg[11:] == [0] * 5 and len(job_in) == cfg[2] and len(job_out) == cfg[2] + 1
        assert cfg[0] == cfg[2] * m.job_beat_count(rows) and job_out[-1] == cfg[1]
        assert cfg[1] == cfg[2] * (4 * 256 * (rows - 1) + 4 * 192)
        assert all((flags >> 8) & 0x3F == rows for flags in job_flags)
        assert f"{cfg[0]} input beats, {cfg[1]} output beats." in readme
    # one vector a block: 12 staging and 7 motion LP reads a band, the most of any
    # horizontal component; the search reads do not depend on the vectors
    vectors = gen_throughput.max_read_vectors()
    for j, vx in enumerate(vectors):
        staging, lp, _, _ = gen_throughput.band_reads(j, vx)
        assert (staging, lp) == (12, 7)
        assert all(sum(gen_throughput.band_reads(j, other)[:2]) <= 19 for other in range(-7, 8))
    assert "The model's search, refinement and final vectors equal these in all 408 blocks" in \
        open(os.path.join(CASES, "tput_maxread34", "README")).read()


def generated_case(name):
    """The case as the generator builds it, checked against its files."""
    import gen_cases
    case = gen_cases.CASES[name]()
    files, model = gen_cases.run_case(case)
    for file_name, (values, _) in files.items():
        assert read_hex(os.path.join(CASES, name, file_name)) == values, f"{name}/{file_name}"
    return gen_cases, case, files, model


def test_film_start_cases():
    built = {}
    for name, lock_n, across in (("film_start", 1, [19, 29]), ("film_start2", 2, [19]), ("film_start3", 3, [])):
        gen_cases, case, files, model = built[name] = generated_case(name)
        assert case.config.lock_n == lock_n and case.jobs[0].channel == 8
        # woven only within a film frame, no 3:2 lock in the five fields after
        # the reset or the clear, and the fields that a 3:2 test without the
        # field count weaves across film frames
        try:
            assert gen_cases.check_film_start(case, files, model) == across
        except SystemExit as error:
            raise AssertionError(str(error))
        modes = [entry["mode"] for entry in model.trace]
        assert modes[0] == m.MODE_INTERPOLATE and modes[-1] != m.MODE_INTERPOLATE
    # field 16 first after the reset: 3:2 lock at field 21 and field 22 woven
    # with field 21, cleared at field 26
    _, case, _, model = built["film_start"]
    assert case.first_field == 16 and case.config.cad_lock == 0x201 and case.config.cad_still == 0
    modes = [entry["mode"] for entry in model.trace]
    assert modes[:6] == [m.MODE_INTERPOLATE] * 6 and modes[6] == m.MODE_WEAVE_PREV
    assert [number for number, entry in enumerate(model.trace) if entry["clear"]] == [10]


def test_film_phase_cases():
    for name, lock_n in (("film_phase1", 1), ("film_phase2", 2), ("film_phase3", 3)):
        gen_cases, case, files, model = generated_case(name)
        config = case.config
        assert (config.ctrl, config.rows, config.cad_still, config.cad_comb) == (0x20, 2, 0, 1000)
        assert config.cad_lock == 0x200 | lock_n
        # every phase from the reset and after a clear
        for part in range(2):
            phases = sorted(case.pulldown[channel][sorted(case.starts[channel])[part]] % 5
                            for channel, _ in gen_cases.PHASE_CHANNELS)
            assert phases == [0, 1, 2, 3, 4]
        try:
            across = gen_cases.check_film_phases(case, files, model)
        except SystemExit as error:
            raise AssertionError(str(error))
        assert all(entry["field_end"]["status"] & 0x8 == 0 for entry in model.trace
                   if entry["channel"] not in case.film22)
        if lock_n == 1:
            # first job field 17: the old rule wove field 22 with field 23
            assert case.jobs[0].channel == 8 and case.pulldown[8][0] == 17
            assert across[8, 17] == [22]
            # 2:2 film from field 1 locks at its sixth field, and from the
            # clear at field 90 again at the sixth
            assert case.film22 == {14}
            fields = gen_cases.channel_fields(model, 14)
            locked = [index for index, field in enumerate(fields) if field[3] & 0x8]
            assert locked == [5, 6, 12, 13] and case.pulldown[14][7] == 90
            assert fields[6][2] == m.MODE_WEAVE_PREV and fields[13][2] == m.MODE_WEAVE_NEXT
        else:
            assert not case.film22
        if lock_n == 3:
            # video fields 3 to 10, the clear taken by field 11: field 17 with field 18
            video = gen_cases.VIDEO_CHANNEL
            assert case.pulldown[video][:9] == list(range(3, 12)) and case.starts[video] == {8: 8}
            assert all(index not in case.frame_of[video] for index in range(8))
            assert across[video, 11] == [17]


def test_reset_writes_case_files():
    folder = os.path.join(CASES, "reset_writes")
    cfg = read_hex(os.path.join(folder, "cfg.hex"))
    clears = read_hex(os.path.join(folder, "clears.hex"))
    fields = read_hex(os.path.join(folder, "fields.hex"))
    assert cfg[4] & 3 == 0 and cfg[11] == 3 and cfg[12] == 0
    assert clears[0::5] == [1, 3, 5] and clears[1::5] == [5] * 3
    assert clears[3::5] == [0x10] * 3 and not any(clears[4::5])
    assert not any(status & 0xC for status in fields[5::6])
    registers = read_hex(os.path.join(folder, "regs.hex"))
    assert dict(zip(registers[0::2], registers[1::2]))[m.REG_IRQ_STATUS] == 0x9


def main():
    global CASES
    parser = argparse.ArgumentParser(description="Self-checks of the reference model and its case files.")
    parser.add_argument("--cases", default=CASES,
                        help="case folder; the release 1.1 cases are in the patched copy's")
    CASES = parser.parse_args().cases
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"pass  {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {name}  {type(error).__name__} {error}")
    print(f"{len(tests) - failed} of {len(tests)} passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
