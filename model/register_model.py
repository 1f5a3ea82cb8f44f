import argparse
import sys

import numpy as np

# GEOMETRY
NOZZLES = 4096
BEATS_PER_LINE = 512
GROUPS = 512
LANES = 4
PATHS = 8
SLOTS = LANES * PATHS
PORTS = 16
AGES = 8
LANE_DEPTH = 8
LANE_STAGES = 7                         # slot, table, entry, position, place, weight, scaled
SCALED = LANE_STAGES - 1


def nozzle_fields(entries):
    entries = np.asarray(entries, dtype=np.int64)
    dx = entries & 31
    dx = np.where(dx >= 16, dx - 32, dx)
    dy = (entries >> 5) & 31
    dy = np.where(dy >= 16, dy - 32, dy)
    gain = (entries >> 10) & 63
    return dx, dy, gain


def dot_requests(lines, entries):
    """Need mask and port of each request path, for every dot of a full-coverage page."""
    dx, dy, gain = nozzle_fields(entries)
    rows = (lines + 1) // 2
    x = 4 * np.arange(NOZZLES) + dx
    column0 = (x >> 3) - 1
    group = column0 >> 2
    offset = column0 & 3
    need = np.zeros((lines, NOZZLES), dtype=np.int64)
    ports = np.zeros((lines, NOZZLES, PATHS), dtype=np.int64)
    for line in range(lines):
        row0 = ((4 * line + dy) >> 3) - 1
        for i in range(4):
            row = row0 + i
            for w in range(2):
                word = group + w
                sends = (gain != 0) & (row >= 0) & (row < rows) & (word >= 0) & (word < GROUPS)
                if w == 1:
                    sends &= offset != 0
                need[line] |= sends.astype(np.int64) << (2 * i + w)
                ports[line, :, 2 * i + w] = 4 * (word & 3) + (row & 3)
    return need.tolist(), ports.tolist()


def age_class(tag, reference):
    distance = (tag - reference) & 127
    if distance >= 64:
        return 0
    return min(distance, AGES - 1)


class Fifo:
    """Lane FIFO with a registered head word."""

    def __init__(self):
        self.head = None
        self.store = []

    def step(self, pop, push, value):
        head_free = self.head is None or pop
        if head_free and self.store:
            head = self.store.pop(0)
            if push:
                self.store.append(value)
        elif head_free and push:
            head = value
        else:
            head = None if head_free else self.head
            if push:
                self.store.append(value)
        self.head = head


def simulate(lines, entries, max_cycles=2_000_000):
    """Cycle by cycle from START with dot_valid and ref_ready held at 1. Returns the take cycles of each line's
    first and last beat."""
    need, ports = dot_requests(lines, entries)
    total_beats = lines * BEATS_PER_LINE
    first_take = [None] * lines
    last_take = [None] * lines

    # DOT INPUT
    start = 0
    rows_seen = 0
    line_limit = 0
    accepting = 0
    beat = 0
    coming_line = 0
    page_last_line = 0
    line_open = 1
    credits = LANE_DEPTH
    dot_ready = 0
    held_valid = 0
    held_beat = 0
    fifos = [Fifo() for _ in range(LANES)]
    ahead = [0] * LANES
    freed = 0
    handed = 0
    beat_floor = 0
    offered = 0

    # LANES
    stage_valid = [[0] * LANE_STAGES for _ in range(LANES)]
    stage_dot = [[None] * LANE_STAGES for _ in range(LANES)]    # (line, beat, half)
    lane_ready = [0] * LANES
    advance = [0] * LANES
    path_valid = [[0] * PATHS for _ in range(LANES)]
    path_head = [[None] * PATHS for _ in range(LANES)]          # (port, tag, line tag)
    spare_valid = [[0] * PATHS for _ in range(LANES)]
    spare = [[None] * PATHS for _ in range(LANES)]
    lines_loaded = [0] * LANES
    lane_lines = [0] * LANES

    # CROSSBAR
    slot_entries = [[] for _ in range(SLOTS)]
    head = [None] * SLOTS                                       # (port, age class)
    slot_ready = [0] * SLOTS
    pointer = [0] * PORTS
    reference = 0
    update_phase = 0

    # RETIRE
    held = 0
    active = 1
    clearing = 0
    row = 0
    group = 0
    lines_needed = min(8, lines)
    page_reached = lines <= 8
    reached = [0] * LANES
    clear_port = -1

    def need_of(lane, valid, dot):
        if not valid:
            return 0
        line, beat_index, half = dot
        return need[line][8 * beat_index + lane + 4 * half]

    cycle = 0
    while True:
        page_start = cycle == 0

        # DOT INPUT, THIS CYCLE
        take = dot_ready and offered < total_beats
        line_first = beat == 0
        line_end = beat == BEATS_PER_LINE - 1
        last_beat = line_end and page_last_line
        pops = [1 if fifos[n].head is not None and lane_ready[n] else 0 for n in range(LANES)]

        # ARBITERS
        grant = [0] * SLOTS
        granted_lane = [None] * PORTS
        for port in range(PORTS):
            if port == clear_port:
                continue
            best = None
            for s in range(SLOTS):
                if head[s] is None or head[s][0] != port:
                    continue
                key = (head[s][1], (s // PATHS - pointer[port]) & 3, s % PATHS)
                if best is None or key < best[0]:
                    best = (key, s)
            if best is not None:
                grant[best[1]] = 1
                granted_lane[port] = best[1] // PATHS

        # LANES
        pushes = [None] * SLOTS
        next_lane = []
        for n in range(LANES):
            valid = stage_valid[n]
            dots = stage_dot[n]
            load_mask = 0
            load_entries = None
            loaded_lines = lines_loaded[n]
            if advance[n] and valid[SCALED]:
                line, beat_index, half = dots[SCALED]
                nozzle = 8 * beat_index + n + 4 * half
                load_mask = need[line][nozzle]
                tag = ((beat_index & 63) << 1) | half
                load_entries = [(ports[line][nozzle][k], tag, line & 3) for k in range(PATHS)]
                if beat_index == BEATS_PER_LINE - 1 and half == 1:
                    loaded_lines += 1

            # request paths, each a head register with a spare entry behind it
            new_valid = [0] * PATHS
            new_head = [None] * PATHS
            new_spare_valid = [0] * PATHS
            new_spare = [None] * PATHS
            room = [0] * PATHS
            for k in range(PATHS):
                s = n * PATHS + k
                drain = path_valid[n][k] and slot_ready[s]
                if drain:
                    pushes[s] = path_head[n][k]
                head_free = not path_valid[n][k] or drain
                load = (load_mask >> k) & 1
                spare_next = (load and not head_free) or (spare_valid[n][k] and not drain)
                room[k] = not spare_next
                new_valid[k] = 1 if (not head_free) or spare_valid[n][k] or load else 0
                if head_free and (spare_valid[n][k] or load):
                    new_head[k] = spare[n][k] if spare_valid[n][k] else load_entries[k]
                else:
                    new_head[k] = path_head[n][k]
                new_spare_valid[k] = 1 if spare_next else 0
                new_spare[k] = load_entries[k] if load and not head_free else spare[n][k]

            # the lane moves only when every path that its next dot needs will hold at most one request
            if advance[n]:
                coming = need_of(n, valid[SCALED - 1], dots[SCALED - 1])
            else:
                coming = need_of(n, valid[SCALED], dots[SCALED])
            new_advance = 1 if all(((coming >> k) & 1) == 0 or room[k] for k in range(PATHS)) else 0

            # line progress
            pending = 0
            for k in range(PATHS):
                if path_valid[n][k]:
                    pending |= 1 << path_head[n][k][2]
                if spare_valid[n][k]:
                    pending |= 1 << spare[n][k][2]
            new_lane_lines = lane_lines[n]
            if lane_lines[n] != lines_loaded[n] and not (pending >> (lane_lines[n] & 3)) & 1:
                new_lane_lines += 1

            # fetch pipeline: a beat gives two dots, half 0 then half 1
            new_stage_valid = list(valid)
            new_stage_dot = list(dots)
            if advance[n]:
                new_stage_valid[1:] = valid[:-1]
                new_stage_dot[1:] = dots[:-1]
                if valid[0] and dots[0][2] == 0:
                    new_stage_dot[0] = (dots[0][0], dots[0][1], 1)
                else:
                    new_stage_valid[0] = pops[n]
                    if pops[n]:
                        taken = fifos[n].head
                        new_stage_dot[0] = (taken // BEATS_PER_LINE, taken % BEATS_PER_LINE, 0)
            new_lane_ready = 1 if new_advance and not (new_stage_valid[0] and new_stage_dot[0][2] == 0) else 0

            next_lane.append((new_valid, new_head, new_spare_valid, new_spare, new_advance, loaded_lines,
                              new_lane_lines, new_stage_valid, new_stage_dot, new_lane_ready))

        # CROSSBAR, NEXT STATE
        lines_held = 0
        for entries_held in slot_entries:
            for entry in entries_held:
                lines_held |= 1 << entry[2]
        present = [h[1] for h in head if h is not None]
        for s in range(SLOTS):
            queue = slot_entries[s]
            if grant[s]:
                queue.pop(0)
            if pushes[s] is not None:
                queue.append(pushes[s])
            head[s] = (queue[0][0], age_class(queue[0][1], reference)) if queue else None
            slot_ready[s] = 1 if len(queue) <= 1 else 0
        for port in range(PORTS):
            if granted_lane[port] is not None:
                pointer[port] = (granted_lane[port] + 1) & 3

        # the reference follows the oldest head every second cycle, or jumps to a floor below the slowest lane
        floor_tag = (2 * beat_floor - 32) & 127
        floor_distance = (floor_tag - reference) & 127
        if page_start:
            reference = 0
        elif update_phase:
            if floor_distance != 0 and floor_distance < 64:
                reference = floor_tag
            else:
                reference = (reference + (min(present) if present else 0)) & 127
        update_phase ^= 1

        # RETIRE, NEXT STATE
        other_lines = 0b1111
        if not page_reached:
            other_lines &= ~(1 << (2 * (row & 1)))
        row_final = active and not clearing and all(reached) and (held & other_lines) == 0
        last_clear = clearing and group == GROUPS - 1
        if last_clear:
            page_reached = 2 * row + 10 >= lines
            lines_needed = lines if page_reached else 2 * row + 10
        reached = [1 if lane_lines[n] >= lines_needed else 0 for n in range(LANES)]
        clear_port = 4 * (group & 3) + (row & 3) if clearing else -1
        rows_before = row
        if row_final:
            clearing = 1
            group = 0
        elif clearing:
            group += 1
            if last_clear:
                clearing = 0
                row += 1
                if 2 * row >= lines:
                    active = 0
        held = lines_held

        # DOT INPUT, NEXT STATE
        if take:
            line = offered // BEATS_PER_LINE
            if offered % BEATS_PER_LINE == 0:
                first_take[line] = cycle
            if offered % BEATS_PER_LINE == BEATS_PER_LINE - 1:
                last_take[line] = cycle
        ready_after_take = not last_beat and (not line_end or line_open) and credits > 1
        ready_after_idle = accepting and (not line_first or line_open) and credits != 0
        if start:
            new_dot_ready = credits != 0
        else:
            new_dot_ready = ready_after_take if take else ready_after_idle
        if start:
            accepting, beat, coming_line = 1, 0, 0
            page_last_line, line_open = 0, 1
        else:
            page_last_line = 1 if coming_line == lines else 0
            line_open = 1 if coming_line <= line_limit else 0
            if take:
                accepting = 0 if last_beat else 1
                beat = (beat + 1) % BEATS_PER_LINE
                if line_first:
                    coming_line += 1
        if take:
            credits -= 0 if freed else 1
        else:
            credits += freed
        free_now = all(ahead[n] != 0 or pops[n] for n in range(LANES))
        ahead = [ahead[n] + pops[n] - (1 if free_now else 0) for n in range(LANES)]
        for n in range(LANES):
            fifos[n].step(pops[n], held_valid, held_beat)
        freed = 1 if free_now else 0
        beat_floor = handed
        handed = 0 if page_start else (handed + freed) & 63
        line_limit = 2 * rows_seen + 8
        rows_seen = rows_before
        held_valid = 1 if take else 0
        if take:
            held_beat = offered
            offered += 1
        dot_ready = 1 if new_dot_ready else 0
        start = 1 if page_start else 0

        # LANES, COMMIT
        for n in range(LANES):
            (path_valid[n], path_head[n], spare_valid[n], spare[n], advance[n], lines_loaded[n], lane_lines[n],
             stage_valid[n], stage_dot[n], lane_ready[n]) = next_lane[n]

        cycle += 1
        if not active:
            return first_take, last_take
        if cycle > max_cycles:
            raise RuntimeError("model did not finish")


def window_figure(first_take, last_take, first_line, last_line):
    cycles = last_take[last_line] - first_take[first_line] + 1
    return NOZZLES * (last_line - first_line + 1) * 1000 // cycles


def read_bench_log(path):
    """The page that the testbench prints with +print_nozzles."""
    entries = [None] * NOZZLES
    page = None
    for text in open(path):
        fields = text.split()
        if fields[:1] == ["NOZZLES"]:
            first = int(fields[1])
            for i, value in enumerate(fields[2:]):
                entries[first + i] = int(value, 16)
        elif fields[:2] == ["MODEL", "PAGE"]:
            page = (fields[2], int(fields[3]), int(fields[4]), int(fields[5]), int(fields[6]))
    if page is None or any(entry is None for entry in entries):
        raise ValueError(f"{path}: no complete page")
    return page, entries


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+", help="testbench logs with the page and nozzle table")
    args = parser.parse_args()
    for path in args.logs:
        (name, lines, first_line, last_line, bench_figure), entries = read_bench_log(path)
        first_take, last_take = simulate(lines, entries)
        figure = window_figure(first_take, last_take, first_line, last_line)
        line_cycles = [last_take[i] - last_take[i - 1] for i in range(1, lines)]
        print(f"{name}: {lines} lines, window {first_line} to {last_line}")
        print(f"line cycles {' '.join(str(c) for c in line_cycles)}")
        print(f"MODEL FIGURE {name} {figure}, testbench expects {bench_figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
