# ============================================================================
# mcdi_model.py  Bit-exact reference model of the slice
# ============================================================================

import numpy as np

TILE_WIDTH = 64
BLOCKS_PER_ROW = 4
WINDOW_COLUMNS = 84
CURRENT_COLUMNS = 72
WINDOW_MARGIN = 8
CURRENT_MARGIN = 4
LINE_MARGIN = 8
SUM_LIMIT = (1 << 32) - 1

MODE_INTERPOLATE = 0
MODE_WEAVE_PREV = 2
MODE_WEAVE_NEXT = 3

# search points of one step, as (dy, dx)
SEARCH_ORDER = ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))
SEARCH_STEPS = (4, 2, 1)
REFINE_RANGE = 8

# fabric markers
USER_TILE_START = 1 << 0
USER_FIELD_START = 1 << 1
USER_PARITY = 1 << 2
USER_TILE_LAST = 1 << 3
USER_LINE_START = 1 << 6
BUFFER_PREV = 0
BUFFER_NEXT = 1
BUFFER_CURRENT = 2

# (first, last) groups of the previous/next and the current window per phase
PHASE_GROUPS = (((0, 1), (0, 2)),
                ((2, 4), (3, 4)),
                ((5, 7), (5, 7)),
                ((8, 13), (8, 11)))

# output markers
OUT_TILE_START = 1 << 0
OUT_FIELD_START = 1 << 1
OUT_PARITY = 1 << 2
OUT_RESTART = 1 << 3

# register offsets
REG_CAD_CLEAR = 0x018
REG_IRQ_STATUS = 0x020
REG_LAST_FIELD = 0x030
REG_LAST_SAME = 0x034
REG_LAST_COMB_PREV = 0x038
REG_LAST_COMB_NEXT = 0x03C
REG_CH_STATUS = 0x040
REG_BLOCK_COUNT = 0x080
REG_ERROR_COUNT = 0x084


def field_lines(rows):
    return 16 * rows - 4


def block_height(k, rows):
    return 12 if k == rows - 1 else 16


def ceil_half(value):
    return -((-value) // 2)


def floor_half(value):
    return value // 2


def median3(a, b, c):
    return sorted((a, b, c))[1]


# ============================================================================
# Configuration and fields
# ============================================================================

class Config:
    """Register values as sampled by the core at a field start."""

    def __init__(self, ctrl=0x20, field_rows=0x22, cad_still=0x1FE00,
                 cad_comb=0x1FE00, cad_lock=0x204):
        self.ctrl = ctrl
        self.field_rows = field_rows
        self.cad_still = cad_still
        self.cad_comb = cad_comb
        self.cad_lock = cad_lock

        self.mode_force = ctrl & 3
        self.weight_shift = (ctrl >> 4) & 7
        self.rows = min(max(field_rows & 0x3F, 2), 34)
        self.lock_n = (cad_lock & 0xF) or 1
        self.unlock_n = ((cad_lock >> 8) & 0xF) or 1


class Field:
    """One field: luma (H x W) and chroma per pixel pair (H x W/2)."""

    def __init__(self, luma, cb, cr, parity):
        self.luma = np.asarray(luma, dtype=np.int64)
        self.cb = np.asarray(cb, dtype=np.int64)
        self.cr = np.asarray(cr, dtype=np.int64)
        self.parity = parity
        lines, width = self.luma.shape
        assert self.cb.shape == (lines, width // 2) == self.cr.shape
        assert width % TILE_WIDTH == 0
        assert self.luma.min() >= 0 and self.luma.max() < 1024
        assert self.cb.min() >= 0 and self.cb.max() < 1024
        assert self.cr.min() >= 0 and self.cr.max() < 1024

    @property
    def lines(self):
        return self.luma.shape[0]

    @property
    def width(self):
        return self.luma.shape[1]


class Window:
    """Field samples of one window after edge replication.

    Rows cover lines -LINE_MARGIN to H + LINE_MARGIN - 1. Chroma is held per
    column, every column carrying the chroma of its pixel pair.
    """

    def __init__(self, field, first_column, columns):
        lines, width = field.luma.shape
        rows = np.clip(np.arange(-LINE_MARGIN, lines + LINE_MARGIN), 0, lines - 1)
        field_columns = first_column + np.arange(columns)
        luma_columns = np.clip(field_columns, 0, width - 1)
        pair_columns = np.clip(field_columns // 2, 0, width // 2 - 1)
        self.luma = field.luma[np.ix_(rows, luma_columns)]
        self.cb = field.cb[np.ix_(rows, pair_columns)]
        self.cr = field.cr[np.ix_(rows, pair_columns)]

    def y(self, line, column):
        return int(self.luma[line + LINE_MARGIN, column])

    def chroma(self, line, column):
        row = line + LINE_MARGIN
        pair = column & ~1
        return int(self.cb[row, pair]), int(self.cr[row, pair])

    def luma_block(self, line, rows, column, columns):
        row = line + LINE_MARGIN
        assert row >= 0 and column >= 0
        assert row + rows <= self.luma.shape[0] and column + columns <= self.luma.shape[1]
        return self.luma[row:row + rows, column:column + columns]


# ============================================================================
# Block search, refinement and final vectors
# ============================================================================

def block_sad(previous, next_window, k, j, height, vector):
    vx, vy = vector
    column = 16 * j + 8
    reference = next_window.luma_block(16 * k, height, column, 16)
    candidate = previous.luma_block(16 * k + vy, height, column + vx, 16)
    return int(np.abs(reference - candidate).sum())


def three_step_search(cost, centres=None):
    """Three-step search over a cost function of (vx, vy).

    The centre of every step is appended to centres when given.
    """
    centre = (0, 0)
    best_cost = cost(centre)
    for step in SEARCH_STEPS:
        if centres is not None:
            centres.append(centre)
        best = centre
        for dy, dx in SEARCH_ORDER:
            point = (centre[0] + step * dx, centre[1] + step * dy)
            point_cost = cost(point)
            if point_cost < best_cost:
                best, best_cost = point, point_cost
        centre = best
    return centre


def block_search(previous, next_window, k, j, height, centres=None):
    return three_step_search(lambda v: block_sad(previous, next_window, k, j, height, v), centres)


def refine_candidates(coarse):
    """Candidates of the refinement in index order, skipped ones left out."""
    candidates = []
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            vx, vy = coarse[0] + dx, coarse[1] + dy
            if abs(vx) <= REFINE_RANGE and abs(vy) <= REFINE_RANGE:
                candidates.append((vx, vy))
    return candidates


def lowest_cost(candidates, cost):
    best, best_cost = None, None
    for candidate in candidates:
        candidate_cost = cost(candidate)
        if best is None or candidate_cost < best_cost:
            best, best_cost = candidate, candidate_cost
    return best


def sub_block_sad(previous, next_window, k, j, band, sub, vector):
    vx, vy = vector
    line = 16 * k + 4 * band
    column = 16 * j + 8 + 4 * sub
    reference = next_window.luma_block(line, 4, column, 4)
    candidate = previous.luma_block(line + vy, 4, column + vx, 4)
    return int(np.abs(reference - candidate).sum())


def refine_block(previous, next_window, k, j, height, coarse):
    refined = []
    for band in range(height // 4):
        row = []
        for sub in range(4):
            cost = lambda v: sub_block_sad(previous, next_window, k, j, band, sub, v)
            row.append(lowest_cost(refine_candidates(coarse), cost))
        refined.append(row)
    return refined


def final_vectors(refined, left_block, upper_block):
    """Median of own, left and upper final vectors, band by band."""
    finals = []
    for band, row in enumerate(refined):
        final_row = []
        for sub, own in enumerate(row):
            if sub > 0:
                left = final_row[sub - 1]
            elif left_block is not None:
                left = left_block[band][3]
            else:
                left = own
            if band > 0:
                upper = finals[band - 1][sub]
            elif upper_block is not None:
                upper = upper_block[3][sub]
            else:
                upper = own
            final_row.append((median3(own[0], left[0], upper[0]),
                              median3(own[1], left[1], upper[1])))
        finals.append(final_row)
    return finals


# ============================================================================
# Missing samples
# ============================================================================

def intra_direction(above, below):
    """above and below are (cc-1, cc, cc+1) luma of lines A and B."""
    def difference(d):
        return abs(above[1 + d] - below[1 - d])
    if difference(0) <= min(difference(-1), difference(1)):
        return 0
    if difference(-1) <= difference(1):
        return -1
    return 1


def blend(weight, compensated, intra):
    return (weight * compensated + (16 - weight) * intra + 8) >> 4


def blend_weight(field_difference, weight_shift):
    return 16 - min(16, field_difference >> weight_shift)


def current_lines(line, parity):
    """Lines of the current field above and below missing line."""
    if parity == 0:
        return line, line + 1
    return line - 1, line


def missing_pair(windows, line, cw, cc, vectors, mode, parity, weight_shift):
    """Luma of pixels cw, cw + 1 and the chroma of their pair."""
    previous, next_window, current = windows
    if mode == MODE_WEAVE_PREV or mode == MODE_WEAVE_NEXT:
        source = previous if mode == MODE_WEAVE_PREV else next_window
        return (source.y(line, cw), source.y(line, cw + 1)) + source.chroma(line, cw)

    above, below = current_lines(line, parity)
    luma = []
    for offset in range(2):
        fx, fy = vectors[offset]
        ax, ay = ceil_half(fx), ceil_half(fy)
        bx, by = floor_half(fx), floor_half(fy)
        mp = previous.y(line + ay, cw + offset + ax)
        mn = next_window.y(line - by, cw + offset - bx)
        compensated = (mp + mn + 1) >> 1
        weight = blend_weight(abs(mp - mn), weight_shift)

        column = cc + offset
        a = [current.y(above, column + d) for d in (-1, 0, 1)]
        b = [current.y(below, column + d) for d in (-1, 0, 1)]
        d = intra_direction(a, b)
        intra = (a[1 + d] + b[1 - d] + 1) >> 1
        luma.append(blend(weight, compensated, intra))
        if offset == 0:
            even_weight = weight

    fx, fy = vectors[0]
    ax, ay = ceil_half(fx), ceil_half(fy)
    bx, by = floor_half(fx), floor_half(fy)
    p_chroma = previous.chroma(line + ay, cw + ax)
    n_chroma = next_window.chroma(line - by, cw - bx)
    a_chroma = current.chroma(above, cc)
    b_chroma = current.chroma(below, cc)
    chroma = []
    for lane in range(2):
        compensated = (p_chroma[lane] + n_chroma[lane] + 1) >> 1
        intra = (a_chroma[lane] + b_chroma[lane] + 1) >> 1
        chroma.append(blend(even_weight, compensated, intra))
    return luma[0], luma[1], chroma[0], chroma[1]


def pack_output(y0, cb, y1, cr):
    return y0 | (cb << 16) | (y1 << 32) | (cr << 48)


def block_beats(windows, k, j, height, finals, mode, parity, weight_shift):
    """Output beats of one block in line order, 8 beats a line."""
    current = windows[2]
    beats = []
    for i in range(2 * height):
        line = 16 * k + i // 2
        y = i // 2
        for pair in range(8):
            x = 2 * pair
            cw = 16 * j + 8 + x
            cc = 16 * j + 4 + x
            if i % 2 == parity:
                cb, cr = current.chroma(line, cc)
                sample = (current.y(line, cc), current.y(line, cc + 1), cb, cr)
            else:
                vectors = (finals[y // 4][x // 4], finals[y // 4][(x + 1) // 4])
                sample = missing_pair(windows, line, cw, cc, vectors, mode, parity, weight_shift)
            y0, y1, cb, cr = sample
            beats.append(pack_output(y0, cb, y1, cr))
    return beats


def block_cadence(windows, k, j, parity):
    """Same-parity difference and the two comb sums of one block."""
    previous, next_window, current = windows
    line = 16 * k + 8
    above, below = current_lines(line, parity)
    same = comb_previous = comb_next = 0
    for x in range(16):
        cw = 16 * j + 8 + x
        cc = 16 * j + 4 + x
        p = previous.y(line, cw)
        n = next_window.y(line, cw)
        a = current.y(above, cc)
        b = current.y(below, cc)
        same += abs(p - n)
        comb_previous += abs(2 * p - a - b)
        comb_next += abs(2 * n - a - b)
    return same, comb_previous, comb_next


# ============================================================================
# Cadence detector
# ============================================================================

class ChannelState:
    HISTORY = 8
    FIELDS_RECORDED = 5

    def __init__(self):
        self.synced = False
        self.sums = [0, 0, 0]
        self.still_history = [0] * self.HISTORY      # index 0 is the newest field
        self.partner_history = [0] * self.HISTORY
        self.decisive_history = [0] * self.HISTORY
        self.field_count = 0
        self.lock32 = False
        self.lock22 = False
        self.count32 = 0
        self.count22 = 0
        self.mode = MODE_INTERPOLATE
        self.clear_held = False

    def clear_cadence(self):
        """Cadence clear. Returns whether a lock dropped."""
        dropped = self.lock32 or self.lock22
        self.still_history = [0] * self.HISTORY
        self.partner_history = [0] * self.HISTORY
        self.decisive_history = [0] * self.HISTORY
        self.field_count = 0
        self.lock32 = False
        self.lock22 = False
        self.count32 = 0
        self.count22 = 0
        self.mode = MODE_INTERPOLATE
        return dropped

    def add_block(self, same, comb_previous, comb_next):
        for index, value in enumerate((same, comb_previous, comb_next)):
            self.sums[index] = min(SUM_LIMIT, self.sums[index] + value)

    def end_field(self, config):
        """Field-end update. Returns whether a lock changed and the field sums."""
        same, comb_previous, comb_next = self.sums
        self.sums = [0, 0, 0]

        still = int(same <= config.cad_still)
        prev = int(comb_previous <= comb_next)
        decisive = int(abs(comb_previous - comb_next) > config.cad_comb)
        self.still_history = [still] + self.still_history[:-1]
        self.partner_history = [prev] + self.partner_history[:-1]
        self.decisive_history = [decisive] + self.decisive_history[:-1]

        # Both tests read five fields before this one, so they wait until
        # the channel has recorded five fields since its reset or clear.
        # A still field among the newest five marks 3:2 film, whose decisive
        # fields alternate like 2:2 around its two-field frame.
        hs = self.still_history
        recorded = self.field_count == self.FIELDS_RECORDED
        self.field_count = min(self.FIELDS_RECORDED, self.field_count + 1)
        consistent32 = recorded and sum(hs[0:5]) == 1 and hs[0] == hs[5]
        consistent22 = (recorded and sum(hs[0:5]) == 0
                        and self.decisive_history[0] and self.decisive_history[1]
                        and self.partner_history[0] != self.partner_history[1])

        before = (self.lock32, self.lock22)
        self.lock32, self.count32 = lock_step(self.lock32, self.count32, consistent32,
                                              config.lock_n, config.unlock_n)
        self.lock22, self.count22 = lock_step(self.lock22, self.count22, consistent22,
                                              config.lock_n, config.unlock_n)

        if self.lock32:
            self.mode = MODE_WEAVE_PREV if self.partner_history[4] else MODE_WEAVE_NEXT
        elif self.lock22 and decisive:
            self.mode = MODE_WEAVE_NEXT if self.partner_history[0] else MODE_WEAVE_PREV
        else:
            self.mode = MODE_INTERPOLATE
        return before != (self.lock32, self.lock22), (same, comb_previous, comb_next)

    def status(self):
        return (self.mode | (int(self.lock32) << 2) | (int(self.lock22) << 3)
                | (int(self.synced) << 4) | (int(self.clear_held) << 5)
                | (self.count32 << 8) | (self.count22 << 12))


def lock_step(locked, count, consistent, lock_n, unlock_n):
    if not locked:
        count = count + 1 if consistent else 0
        if count >= lock_n:
            return True, 0
        return False, count
    count = count + 1 if not consistent else 0
    if count >= unlock_n:
        return False, 0
    return True, count


def job_mode(config, state):
    if config.mode_force == 0:
        return state.mode
    if config.mode_force == 1:
        return MODE_INTERPOLATE
    return config.mode_force


# ============================================================================
# Tile jobs
# ============================================================================

class Job:
    """One tile job: tile t of the current field of a channel."""

    def __init__(self, channel, tile, previous, next_field, current):
        self.channel = channel
        self.tile = tile
        self.previous = previous
        self.next = next_field
        self.current = current
        self.parity = current.parity
        self.tiles = current.width // TILE_WIDTH
        self.field_start = tile == 0
        self.tile_last = tile == self.tiles - 1
        assert previous.parity == next_field.parity == 1 - current.parity
        assert previous.luma.shape == next_field.luma.shape == current.luma.shape

    @property
    def x0(self):
        return TILE_WIDTH * self.tile

    def rows(self):
        return (self.current.lines + 4) // 16

    def flags(self):
        return (self.channel | (int(self.field_start) << 4) | (int(self.tile_last) << 5)
                | (self.parity << 6) | (self.rows() << 8))

    def windows(self):
        return (Window(self.previous, self.x0 - WINDOW_MARGIN, WINDOW_COLUMNS),
                Window(self.next, self.x0 - WINDOW_MARGIN, WINDOW_COLUMNS),
                Window(self.current, self.x0 - CURRENT_MARGIN, CURRENT_COLUMNS))


def job_segments(rows):
    """Phases of a job as lists of (buffer, line, first group, last group)."""
    lines = field_lines(rows)
    phases = []
    for k in range(rows):
        if k == 0:
            window_lines, current = range(0, 24), range(0, 17)
        elif k < rows - 1:
            window_lines, current = range(16 * k + 8, 16 * k + 24), range(16 * k + 1, 16 * k + 17)
        else:
            window_lines, current = range(lines - 4, lines), range(lines - 11, lines)
        for window_groups, current_groups in PHASE_GROUPS:
            segments = [(BUFFER_PREV, line) + window_groups for line in window_lines]
            segments += [(BUFFER_NEXT, line) + window_groups for line in window_lines]
            segments += [(BUFFER_CURRENT, line) + current_groups for line in current]
            phases.append(segments)
    return phases


def job_beat_count(rows):
    return sum(last - first + 1 for phase in job_segments(rows) for _, _, first, last in phase)


def pack_fabric(samples):
    data = 0
    for index, sample in enumerate(samples):
        data |= (int(sample) & 0x3FF) << (10 * index)
    return data


def fabric_beats(job, rng, reserved_bits=False):
    """Beats of a job as (tdata, tuser, tdest, tlast).

    Pixels outside the field carry values drawn from rng. With reserved_bits
    the tile markers are repeated on every beat and bit 7 is set at random,
    both of which the block must ignore.
    """
    beats = []
    fields = {BUFFER_PREV: job.previous, BUFFER_NEXT: job.next, BUFFER_CURRENT: job.current}
    header = (USER_TILE_START | (USER_FIELD_START if job.field_start else 0)
              | (USER_PARITY if job.parity else 0) | (USER_TILE_LAST if job.tile_last else 0))
    width = job.current.width
    for phase in job_segments(job.rows()):
        for buffer, line, first, last in phase:
            field = fields[buffer]
            margin = CURRENT_MARGIN if buffer == BUFFER_CURRENT else WINDOW_MARGIN
            for group in range(first, last + 1):
                samples = []
                for pair in range(3):
                    x = job.x0 - margin + 6 * group + 2 * pair
                    if 0 <= x < width:
                        samples += [field.cb[line, x // 2], field.luma[line, x],
                                    field.cr[line, x // 2], field.luma[line, x + 1]]
                    else:
                        samples += [int(value) for value in rng.integers(0, 1024, size=4)]
                user = (buffer << 4) | (USER_LINE_START if group == first else 0)
                if not beats:
                    user |= header
                elif reserved_bits:
                    user |= header & ~USER_TILE_START
                    user |= int(rng.integers(0, 2)) << 7
                beats.append([pack_fabric(samples), user, job.channel, 0])
        beats[-1][3] = 1
    return [tuple(beat) for beat in beats]


# ============================================================================
# Slice
# ============================================================================

class Slice:
    """Sequential model of the slice over a stream of tile jobs."""

    def __init__(self, config):
        self.register_values = config
        self.config = config
        self.channels = [ChannelState() for _ in range(16)]
        self.discarded_jobs = 0
        self.block_count = 0
        self.last_field = 0
        self.last_sums = (0, 0, 0)
        self.field_done = False
        self.cadence_change = False
        self.cadence_events = 0
        self.clear_taken = False
        self.clear_takes = 0
        self.restart = True
        self.trace = []

    def write_registers(self, config):
        """New register values, used from the next job with field_start."""
        self.register_values = config

    def request_clear(self, mask):
        """CAD_CLEAR write, held per channel until its next job with field_start."""
        for channel, state in enumerate(self.channels):
            if (mask >> channel) & 1:
                state.clear_held = True

    def run_job(self, job):
        """Returns the output beats of the job as (tdata, tuser, tdest, tlast)."""
        state = self.channels[job.channel]
        clear = False
        if job.field_start:
            self.config = self.register_values
            state.synced = True
            clear = state.clear_held
            state.clear_held = False
            self.clear_taken |= clear
            self.clear_takes += int(clear)
        elif not state.synced:
            self.discarded_jobs += 1
            return []
        config = self.config
        rows = config.rows
        assert job.rows() == rows

        # The sequential model has the previous field's update behind it here,
        # which is where the clear acts on the detector.
        dropped = False
        if clear:
            dropped = state.clear_cadence()
            self.cadence_change |= dropped
            self.cadence_events += int(dropped)
        mode = job_mode(config, state)
        windows = job.windows()
        previous, next_window, _ = windows

        beats = []
        finals = {}
        job_trace = {"channel": job.channel, "tile": job.tile, "mode": mode, "rows": rows,
                     "parity": job.parity, "field_start": job.field_start,
                     "tile_last": job.tile_last, "clear": clear, "dropped": dropped,
                     "cleared_status": state.status() if clear else None, "blocks": []}
        for k in range(rows):
            height = block_height(k, rows)
            for j in range(BLOCKS_PER_ROW):
                centres = []
                coarse = block_search(previous, next_window, k, j, height, centres)
                refined = refine_block(previous, next_window, k, j, height, coarse)
                finals[k, j] = final_vectors(refined, finals.get((k, j - 1)), finals.get((k - 1, j)))
                if mode == MODE_INTERPOLATE:
                    used = finals[k, j]
                else:
                    used = [[(0, 0)] * 4 for _ in finals[k, j]]

                user = OUT_PARITY if job.parity else 0
                if k == 0 and j == 0:
                    user |= OUT_TILE_START
                    if job.field_start:
                        user |= OUT_FIELD_START
                if self.restart:
                    user |= OUT_RESTART
                    self.restart = False
                data = block_beats(windows, k, j, height, used, mode, job.parity,
                                   config.weight_shift)
                for index, word in enumerate(data):
                    beats.append((word, user, job.channel, int(index == len(data) - 1)))

                cadence = block_cadence(windows, k, j, job.parity)
                state.add_block(*cadence)
                job_trace["blocks"].append({"k": k, "j": j, "centres": centres, "coarse": coarse,
                                            "refined": refined, "final": finals[k, j],
                                            "cadence": cadence})
                self.block_count += 1

        if job.tile_last:
            changed, sums = state.end_field(config)
            self.cadence_change |= changed
            self.cadence_events += int(changed)
            self.field_done = True
            self.last_field = job.channel | 0x100
            self.last_sums = sums
            job_trace["field_end"] = {"sums": sums, "status": state.status()}
        self.trace.append(job_trace)
        return beats

    def registers(self):
        """(address, value) of the registers the model defines after a run."""
        values = [(REG_CH_STATUS + 4 * channel, state.status())
                  for channel, state in enumerate(self.channels)]
        values += [(REG_LAST_FIELD, self.last_field),
                   (REG_LAST_SAME, self.last_sums[0]),
                   (REG_LAST_COMB_PREV, self.last_sums[1]),
                   (REG_LAST_COMB_NEXT, self.last_sums[2]),
                   (REG_BLOCK_COUNT, self.block_count & 0xFFFFFFFF),
                   (REG_ERROR_COUNT, 0),
                   (REG_IRQ_STATUS, int(self.field_done) | (int(self.cadence_change) << 2)
                    | (int(self.clear_taken) << 3))]
        return values
