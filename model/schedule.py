#!/usr/bin/env python3
# ============================================================================
# schedule.py  Port cycles and slot timeline of the block pipeline
# ============================================================================
"""Port-cycle counts per block slot and a slot-level timeline.

Slot n carries the output of block n, the refinement, motion-compensated
reads, cadence rows and current-field reads of block n, the reference load
and three-step search of block n + 1, and the loader writes of one phase
(phase 4 of row k in slot (k, 0), phase j of the next row in slot (k, j)).
The counts are taken on the vectors that the reference model finds in every
case, and a bound for any vectors is printed beside them.

The counts simplify as follows:

- A luma row or tile read occupies all four banks of its group for one
  cycle, a chroma tile read both banks. The two current-field banks are
  counted separately.
- The loader writes one segment at a time, 4 luma banks, 2 chroma banks or
  one current-field bank a cycle. A replicated line costs as much as a sent
  one.
- Every window word is read once per use, with no reuse between sub-blocks
  or between the refinement and the motion-compensated reads.
- A search step runs in one pass on 8 SAD columns. The centre of the first
  step is read on LP during the reference load on LN.
- The refinement stages 8 rows of 12 previous-field pixels per sub-block
  pair in tile mode and reads the 4 x 8 pair reference in tile mode.

The timeline simplifies as follows:

- The fabric delivers one beat a cycle whenever the block accepts. A phase
  takes its beat count or, if longer, its write cycles at the share of each
  port that the reads of the running slot leave free.
- A block is released when its last output beat leaves (pessimistic) or, in
  the second scenario, when the output of its last band starts.
- Reads of higher priority than the search (motion-compensated, cadence and
  refinement reads) are spread evenly over the slot, so the search runs at
  the share of LP that they leave.
- The output of a block starts REFINE_LEAD cycles after its search has ended
  and its windows are ready, and the encoder never stalls. After a field end
  of the same channel it also waits for the cadence update, which follows the
  read of the last block's cadence line (output line 17) by CADENCE_LATENCY. REFINE_LEAD is an
  estimate (staging, 7 compute cycles a pair, the 8-cycle vector and read
  path and the blend), not a figure from the RTL.
"""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from mcdi_model import (BUFFER_CURRENT, BUFFER_PREV, MODE_INTERPOLATE, MODE_WEAVE_PREV,
                        block_height, ceil_half, field_lines, floor_half, job_segments)

GROUP_WIDTH = 6
ROW_READ_WIDTH = 24
SEARCH_STEPS = (4, 2, 1)
GROUPS = ("LP", "LN", "CP", "CN", "CF0", "CF1")

REFINE_LEAD = 40
LAST_BAND_BEATS = 64
WRITE_LATENCY = 2
CADENCE_LATENCY = 4


def groups_spanned(first_column, width):
    return (first_column + width - 1) // GROUP_WIDTH - first_column // GROUP_WIDTH + 1


def row_reads(first_column, width):
    return 1 if first_column % GROUP_WIDTH + width <= ROW_READ_WIDTH else 2


def current_bank(line):
    return ((line + 18) % 18) % 2


# ============================================================================
# Port cycles of one slot
# ============================================================================

def search_cycles(block):
    """LP and LN cycles of the reference load and search of a block."""
    height = block["height"]
    column = 16 * block["j"] + 8
    lp = ln = height
    uses = {"LN reference": height, "LP centre": height}
    for step, centre in zip(SEARCH_STEPS, block["centres"]):
        reads = (height + 2 * step) * row_reads(column + centre[0] - step, 16 + 2 * step)
        uses[f"LP step {step}"] = reads
        lp += reads
    return lp, ln, uses


def refine_cycles(block):
    """LP and LN tile reads of the refinement of a block."""
    column = 16 * block["j"] + 8
    staging = reference = 0
    for band in range(block["height"] // 4):
        for sub in (0, 2):
            staging += 2 * groups_spanned(column + 4 * sub + block["coarse"][0] - 2, 12)
            reference += groups_spanned(column + 4 * sub, 8)
    return staging, reference


def motion_reads(block, mode):
    """Tile reads of the motion-compensated samples: LP, LN, CP, CN."""
    column = 16 * block["j"] + 8
    counts = dict(LP=0, LN=0, CP=0, CN=0)
    for band in block["final"]:
        for sub, vector in enumerate(band):
            first = column + 4 * sub
            if mode == MODE_INTERPOLATE:
                fx = vector[0]
                reads = (("LP", "CP", first + ceil_half(fx)), ("LN", "CN", first - floor_half(fx)))
            elif mode == MODE_WEAVE_PREV:
                reads = (("LP", "CP", first),)
            else:
                reads = (("LN", "CN", first),)
            for luma, chroma, start in reads:
                counts[luma] += groups_spanned(start, 4)
                chroma_groups = {start // GROUP_WIDTH, (start + 2) // GROUP_WIDTH}
                counts[chroma] += 2 * len(chroma_groups)
    return counts


def current_reads(block, parity):
    """Current-field reads per bank: luma and chroma words of lines A and B."""
    k, j, height = block["k"], block["j"], block["height"]
    first_line = 16 * k - parity
    luma_groups = groups_spanned(16 * j + 3, 18)
    chroma_groups = groups_spanned(16 * j + 4, 16)
    reads = [0, 0]
    for line in range(first_line, first_line + height + 1):
        reads[current_bank(line)] += luma_groups + chroma_groups
    return reads


def phase_writes(rows, k, q):
    """Loader write cycles of phase q of block row k, replicated lines included."""
    lines = field_lines(rows)
    writes = dict(LP=0, LN=0, CP=0, CN=0, CF0=0, CF1=0)
    beats = prev_beats = 0
    for buffer, line, first, last in job_segments(rows)[4 * k + q - 1]:
        groups = last - first + 1
        beats += groups
        if buffer == BUFFER_PREV:
            prev_beats += groups
        copies = 1
        if line == 0 or line == lines - 1:
            copies += 1 if buffer == BUFFER_CURRENT else 8
        if buffer == BUFFER_CURRENT:
            for copy in range(copies):
                target = line if copy == 0 else (-1 if line == 0 else lines)
                writes[f"CF{current_bank(target)}"] += 2 * groups
        else:
            luma, chroma = ("LP", "CP") if buffer == BUFFER_PREV else ("LN", "CN")
            writes[luma] += copies * math.ceil(groups / 4)
            writes[chroma] += copies * math.ceil(groups / 2)
    return writes, beats, prev_beats


class Slot:
    def __init__(self, job_index, job, block, next_block):
        self.job_index = job_index
        self.job = job
        self.block = block
        self.k, self.j = block["k"], block["j"]
        self.beats = 16 * block["height"]
        self.reads = dict(LP=0, LN=0, CP=0, CN=0, CF0=0, CF1=0)
        self.uses = {}

        if next_block is not None:
            lp, ln, uses = search_cycles(next_block)
            self.search = lp
            self.search_before_step1 = lp - uses["LP step 1"]
            self.reads["LP"] += lp
            self.reads["LN"] += ln
            self.uses.update(uses)
        else:
            self.search = self.search_before_step1 = 0

        staging, reference = refine_cycles(block)
        self.reads["LP"] += staging
        self.reads["LN"] += reference
        self.uses["LP staging"] = staging
        self.uses["LN pair reference"] = reference
        motion = motion_reads(block, job["mode"])
        for group, count in motion.items():
            self.reads[group] += count
            self.uses[f"{group} motion"] = count
        self.reads["LP"] += 1
        self.reads["LN"] += 1
        self.uses["LP cadence row"] = 1
        self.uses["LN cadence row"] = 1
        bank_reads = current_reads(block, job["parity"])
        self.reads["CF0"] += bank_reads[0]
        self.reads["CF1"] += bank_reads[1]
        self.priority_lp = staging + motion["LP"] + 1

        rows = job["rows"]
        if self.j == 0:
            phase = (self.k, 4)
        else:
            phase = ((self.k + 1) % rows, self.j)
        self.writes, _, _ = phase_writes(rows, *phase)

    def total(self, group):
        return self.reads[group] + self.writes[group]


def build_slots(trace):
    slots = []
    blocks = []
    for job_index, job in enumerate(trace):
        for block in job["blocks"]:
            block["height"] = block_height(block["k"], job["rows"])
            blocks.append((job_index, job, block))
    for index, (job_index, job, block) in enumerate(blocks):
        next_block = blocks[index + 1][2] if index + 1 < len(blocks) else None
        slots.append(Slot(job_index, job, block, next_block))
    return slots


# ============================================================================
# Timeline
# ============================================================================

class Phases:
    """Global phase list: beats, write cycles per group, previous-field part."""

    def __init__(self, trace):
        self.beats = []
        self.prev_beats = []
        self.writes = []
        for job in trace:
            rows = job["rows"]
            for k in range(rows):
                for q in range(1, 5):
                    writes, beats, prev_beats = phase_writes(rows, k, q)
                    self.beats.append(beats)
                    self.prev_beats.append(prev_beats)
                    self.writes.append(writes)


class Timeline:
    """Slot-level timeline of one job sequence."""

    def __init__(self, trace, slots, release_lead=0, relaxed=False):
        self.trace = trace
        self.slots = slots
        self.release_lead = release_lead
        self.relaxed = relaxed
        self.phases = Phases(trace)
        self.phase_done = {}
        self.prev_done = {}
        self.release = {}
        self.loader_free = 0
        self.next_phase = 1
        self.starts = []

    def free_rate(self, group, time):
        """Share of a port left to the loader in the slot running at time."""
        index = 0
        for number, start in enumerate(self.starts):
            if start <= time:
                index = number
        slot = self.slots[min(index, len(self.slots) - 1)]
        return max(0.05, 1.0 - slot.reads[group] / slot.beats)

    def advance_loader(self, limit):
        phases = self.phases
        while self.next_phase <= min(limit, len(phases.beats)):
            number = self.next_phase
            gate = number - 5
            if gate >= 0 and gate not in self.release:
                return
            start = max(self.loader_free, self.release.get(gate, 0))
            index = number - 1
            writes = phases.writes[index]
            rates = {group: self.free_rate(group, start) for group in GROUPS}
            duration = max([phases.beats[index]] + [writes[group] / rates[group] for group in GROUPS])
            # previous-field segments come first and own all LP and CP writes
            prev_duration = max(phases.prev_beats[index], writes["LP"] / rates["LP"],
                                writes["CP"] / rates["CP"])
            self.prev_done[number] = start + prev_duration + WRITE_LATENCY
            self.loader_free = start + duration
            self.phase_done[number] = self.loader_free + WRITE_LATENCY
            self.next_phase += 1

    def phases_ready(self, number):
        self.advance_loader(number)
        return self.phase_done.get(number)

    def block_ready(self, index):
        j = self.slots[index].j
        return self.phases_ready(index - j + (3 if j < 2 else 4))

    def refine_ready(self, index):
        """Refinement reads of a block. The relaxed rule lets a j = 0 block
        start on the previous-field part of its third phase, like its step 3."""
        if self.relaxed and self.slots[index].j == 0:
            return self.search_ready(index)[1]
        return self.block_ready(index)

    def search_ready(self, index):
        j = self.slots[index].j
        if j != 0:
            ready = self.block_ready(index)
            return ready, ready
        early = self.phases_ready(index + 2)
        full = self.phases_ready(index + 3)
        return early, min(full, self.prev_done[index + 3])

    def run(self):
        slots = self.slots
        count = len(slots)
        self.idle = [0.0] * count
        self.step1_wait = [0.0] * count
        self.cause = ["output"] * count

        # search of block 0 before any output
        first = slots[0]
        ready, ready_step1 = self.search_ready(0)
        before = first.uses["LP centre"] + first.uses["LP step 4"] + first.uses["LP step 2"]
        search_end = max(ready + before, ready_step1) + first.uses["LP step 1"]
        start = max(search_end, self.refine_ready(0)) + REFINE_LEAD
        self.first_output = start

        for index, slot in enumerate(slots):
            self.starts.append(start)
            end = start + slot.beats
            self.release[index] = end - self.release_lead
            if index + 1 == count:
                break

            rate = max(0.05, 1.0 - slot.priority_lp / slot.beats)
            ready, ready_step1 = self.search_ready(index + 1)
            begin = max(start, ready)
            before = begin + slot.search_before_step1 / rate
            step1_start = max(before, ready_step1)
            self.step1_wait[index] = step1_start - before
            search_end = step1_start + slot.uses.get("LP step 1", 0) / rate

            following = slots[index + 1]
            limits = {"output": end, "search": search_end + REFINE_LEAD,
                      "windows": self.refine_ready(index + 1) + REFINE_LEAD}
            job = self.trace[slot.job_index]
            if following.job_index != slot.job_index and job["tile_last"] \
                    and self.trace[following.job_index]["channel"] == job["channel"]:
                # the sums of the last block are complete once its output has passed line Lc
                cadence_line = 2 * 8 + 1
                limits["cadence"] = start + 8 * cadence_line + CADENCE_LATENCY + REFINE_LEAD
            cause = max(limits, key=limits.get)
            next_start = limits[cause]
            self.idle[index] = next_start - end
            self.cause[index] = cause
            start = next_start
        return self


# ============================================================================
# Report
# ============================================================================

def zero_vector_trace(rows, jobs):
    """Trace of jobs on two channels with every vector zero."""
    trace = []
    for number in range(jobs):
        blocks = []
        for k in range(rows):
            bands = block_height(k, rows) // 4
            for j in range(4):
                blocks.append({"k": k, "j": j, "centres": [(0, 0)] * 3, "coarse": (0, 0),
                               "final": [[(0, 0)] * 4 for _ in range(bands)]})
        trace.append({"channel": number % 2, "tile": 0, "mode": MODE_INTERPOLATE, "rows": rows,
                      "parity": 0, "field_start": True, "tile_last": True, "blocks": blocks})
    return trace


def boundary_idle(run, slots):
    """Output idle after the last slot of every job but the last."""
    return [run.idle[index] for index in range(len(slots) - 1)
            if slots[index + 1].job_index != slots[index].job_index]


def slot_name(slot):
    return f"job {slot.job_index} ({slot.k},{slot.j})"


def read_bound(output_height, search_height):
    """Largest LP and LN reads of a slot, whatever the vectors."""
    steps = sum((search_height + 2 * step) * (2 if step > 1 else 1) for step in SEARCH_STEPS)
    pairs = output_height // 4 * 2
    sub_blocks = output_height // 4 * 4
    lp = search_height + steps + pairs * 6 + sub_blocks * 2 + 1
    ln = search_height + pairs * 2 + sub_blocks * 2 + 1
    return lp, ln


def bound_table(rows=34):
    """Slot kinds of a 1080i job with the largest reads and their phase writes."""
    kinds = [
        ("row 0, j = 0", 16, 16, (0, 4)),
        ("row k, j = 0", 16, 16, (1, 4)),
        ("row k, j = 1..3", 16, 16, (2, 3)),
        ("row R-2, j = 3", 16, 12, (rows - 1, 3)),
        ("row R-1, j = 0", 12, 12, (rows - 1, 4)),
        ("row R-1, j = 1, 2", 12, 12, (0, 2)),
        ("row R-1, j = 3", 12, 16, (0, 3)),
    ]
    table = []
    for name, output_height, search_height, phase in kinds:
        lp, ln = read_bound(output_height, search_height)
        writes, _, _ = phase_writes(rows, *phase)
        table.append((name, 16 * output_height, lp, writes["LP"], ln, writes["LN"]))
    return table


def main():
    from gen_cases import CASES, run_case

    worst = {group: (-1.0, None) for group in GROUPS}
    results = []
    for name, build in CASES.items():
        case = build()
        _, model = run_case(case)
        slots = build_slots(model.trace)
        for slot in slots:
            slot.case = name
            for group in GROUPS:
                load = slot.total(group) / slot.beats
                if load > worst[group][0]:
                    worst[group] = (load, slot)
        results.append((name, model.trace, slots))

    trace = zero_vector_trace(34, 3)
    slots = build_slots(trace)
    for slot in slots:
        slot.case = "1080i"
    results.append(("1080i zero", trace, slots))

    print("Port cycles per slot, worst slot of all cases (budget = slot length)")
    print(f"{'group':<6} {'cycles':>7} {'budget':>7} {'reads':>6} {'writes':>7}  slot")
    for group in GROUPS:
        _, slot = worst[group]
        print(f"{group:<6} {slot.total(group):>7} {slot.beats:>7} {slot.reads[group]:>6} "
              f"{slot.writes[group]:>7}  {slot.case} {slot_name(slot)}")

    print()
    _, slot = worst["LP"]
    print(f"Uses in the worst LP slot ({slot.case} {slot_name(slot)}, {slot.beats} cycles)")
    for use, value in slot.uses.items():
        print(f"  {use:<20} {value:>5}")
    print(f"  {'LP loader writes':<20} {slot.writes['LP']:>5}")
    print(f"  {'LN loader writes':<20} {slot.writes['LN']:>5}")

    print()
    print("Per case: worst slot load (cycles / budget) per group")
    print(f"{'case':<10} " + " ".join(f"{group:>7}" for group in GROUPS))
    for name, _, slots in results:
        loads = []
        for group in GROUPS:
            loads.append(max(slot.total(group) / slot.beats for slot in slots))
        print(f"{name:<10} " + " ".join(f"{load:>7.2f}" for load in loads))

    print()
    print("Bound of the reads whatever the vectors (two reads a search row for steps")
    print("4 and 2, three staging groups, two groups a motion read), with the writes")
    print(f"{'slot':<18} {'budget':>6} {'LP rd':>6} {'LP wr':>6} {'LP':>5} {'LN rd':>6} {'LN wr':>6} {'LN':>5}")
    for name, budget, lp, lp_writes, ln, ln_writes in bound_table():
        print(f"{name:<18} {budget:>6} {lp:>6} {lp_writes:>6} {lp + lp_writes:>5} "
              f"{ln:>6} {ln_writes:>6} {ln + ln_writes:>5}")

    print()
    print("Timeline: largest output idle at a job boundary, in cycles. A block is")
    print("released 'lead' cycles before its last output beat. 'general' starts the")
    print("refinement of a j = 0 block on its full third phase, 'relaxed' on the")
    print("previous-field part of it, as its step 3.")
    scenarios = [(lead, relaxed) for lead in (0, 32, 64) for relaxed in (False, True)]
    header = " ".join(f"{lead:>3} {'relaxed' if relaxed else 'general':<7}"
                      for lead, relaxed in scenarios)
    print(f"{'case':<10} {'jobs':>4} {'first out':>9}  {header}")
    timelines = {}
    for name, trace, slots in results:
        cells = []
        for lead, relaxed in scenarios:
            run = Timeline(trace, slots, lead, relaxed).run()
            timelines[name, lead, relaxed] = run
            cells.append(f"{max(boundary_idle(run, slots)):>11.0f}")
        first = timelines[name, 0, False].first_output
        print(f"{name:<10} {len(trace):>4} {first:>9.0f}  " + " ".join(cells))

    print()
    print("Smallest release lead (steps of 8 cycles) with no idle at any job boundary")
    for relaxed in (False, True):
        for lead in range(0, 200, 8):
            if all(max(boundary_idle(Timeline(trace, slots, lead, relaxed).run(), slots)) == 0
                   for _, trace, slots in results):
                print(f"  {'relaxed' if relaxed else 'general'} rule: {lead} cycles")
                break

    print()
    print("Idle by position and cause, release at the last beat")
    for relaxed in (False, True):
        for name, trace, slots in results:
            run = timelines[name, 0, relaxed]
            summary = {}
            for index, value in enumerate(run.idle):
                if value > 0:
                    slot = slots[index]
                    key = (slot.k == slot.job["rows"] - 1, slot.j, run.cause[index])
                    summary.setdefault(key, []).append(value)
            rule = "relaxed" if relaxed else "general"
            for (last_row, j, cause), values in sorted(summary.items()):
                row = "R-1" if last_row else "k"
                print(f"  {rule} {name:<10} after ({row},{j}) x{len(values):<3} {min(values):>4.0f} to "
                      f"{max(values):>4.0f} cycles, waiting for {cause}, "
                      f"step 3 wait up to {max(run.step1_wait):.0f}")
            total = run.starts[-1] + slots[-1].beats - run.first_output
            busy = sum(slot.beats for slot in slots)
            if total > busy:
                print(f"  {rule} {name:<10} idle share {100 * (total - busy) / total:.2f} % "
                      f"of {total:.0f} cycles")


if __name__ == "__main__":
    main()
