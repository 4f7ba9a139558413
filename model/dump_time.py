#!/usr/bin/env python3
import argparse
import random
import statistics
import sys
from collections import deque

# CLOCKS
# Time counts in steps of 1/8.8 GHz, so a core cycle (1.1 GHz) is 8 steps and
# a memory cycle (800 MHz) is 11.
CORE = 8
MEMORY = 11

# MEMORY MODEL
LATENCY = 80          # memory cycles from AR accepted to first read beat
TURNAROUND = 8        # idle bus cycles when the direction changes
QUEUE_DEPTH = 32      # AW and AR share one queue

# PARTITION
BEAMLETS = 64
GROUP = 8
SAMPLES_PER_CHUNK = 16
READ_BEATS = 8
WRITE_BURSTS_PER_BANK = 64
WRITE_BEATS = 4
BANK_PERIOD = 683     # core cycles for 512 beats at three beats in four
SLOT_HALVES = 2
SYNC_EDGES = 3        # receiving edges until a toggle is acted on
PENDING_CROSSING = 4  # memory cycles for write_pending to rise
OUTPUT_INTERVAL = 4   # core cycles per realigned beat at most
START_LATENCY = 80    # core cycles from trigger to the first read request


class Dump:
    """Chunks of a dump in the read engine's order, and the realigner's needs."""

    def __init__(self, starts, window):
        self.window = window
        self.starts = starts
        self.groups = BEAMLETS // GROUP
        self.rows = []            # chunk rows per group
        self.bursts = []          # (group, row index in group, beamlet in group)
        for g in range(self.groups):
            counts = [self.chunks(b) for b in self.group_beamlets(g)]
            self.rows.append(max(counts))
            for q in range(max(counts)):
                for i in range(GROUP):
                    if q < counts[i]:
                        self.bursts.append((g, q, i))
        self.row_base = [sum(self.rows[:g]) for g in range(self.groups)]

    def group_beamlets(self, g):
        return range(g * GROUP, (g + 1) * GROUP)

    def chunks(self, b):
        s = self.starts[b] % SAMPLES_PER_CHUNK
        return (s + self.window - 1) // SAMPLES_PER_CHUNK + 1

    def slot(self, g, q, i):
        return ((self.row_base[g] + q) % SLOT_HALVES) * GROUP + i

    def read_beats(self):
        return len(self.bursts) * READ_BEATS


def simulate(dump, outstanding, phase, limit_core_cycles=400000):
    slots = SLOT_HALVES * GROUP
    full_toggle = [0] * slots
    free_toggle = [0] * slots
    full_history = [deque() for _ in range(slots)]    # (time, value) of full toggles
    free_history = [deque() for _ in range(slots)]
    full_seen = [0] * slots
    free_seen = [0] * slots
    reserved = [False] * slots
    slot_content = [None] * slots

    # memory side
    queue = deque()               # ('R', accept, burst) or ('W', accept, bank)
    bus_burst = None              # current burst on the data bus
    bus_beats_left = 0
    bus_direction = None
    bus_idle_until = 0            # memory cycle from which the bus may start
    in_flight = 0                 # read bursts issued, last beat not returned
    next_burst = 0
    write_bursts_left = 0         # AWs still to issue for the waiting banks
    pending_from = deque()        # memory cycle at which write_pending rises
    bank_full_time = []           # core cycle each bank became full
    bank_beats_left = {}
    bank_done = {}
    next_bank = 0

    # core side
    group = 0
    offset = 0
    next_output = START_LATENCY
    finished_at = None

    time = 0
    core_cycle = 0
    memory_cycle = 0
    read_start_memory = (START_LATENCY * CORE) // MEMORY + 1
    while finished_at is None:
        core_edge = core_cycle * CORE
        memory_edge = memory_cycle * MEMORY
        if core_cycle > limit_core_cycles:
            raise RuntimeError("dump did not finish: read engine at burst %d of %d"
                               % (next_burst, len(dump.bursts)))

        if core_edge <= memory_edge:
            time = core_edge

            # BANKS FILL
            bank_time = phase + next_bank * BANK_PERIOD
            if core_cycle == bank_time:
                bank_full_time.append(core_cycle)
                bank_beats_left[next_bank] = WRITE_BURSTS_PER_BANK * WRITE_BEATS
                pending_from.append((time + PENDING_CROSSING * MEMORY, next_bank))
                next_bank += 1

            # SYNCHRONIZE FULL TOGGLES
            for s in range(slots):
                history = full_history[s]
                while history and history[0][0] + SYNC_EDGES * CORE <= time:
                    full_seen[s] = history.popleft()[1]

            # REALIGNER
            if group < dump.groups and core_cycle >= next_output:
                needs = []
                ready = True
                for i, b in enumerate(dump.group_beamlets(group)):
                    sample = dump.starts[b] % SAMPLES_PER_CHUNK + offset
                    q = sample // SAMPLES_PER_CHUNK
                    s = dump.slot(group, q, i)
                    if full_seen[s] == free_toggle[s] or slot_content[s] != (group, q, i):
                        ready = False
                        break
                    last = sample % SAMPLES_PER_CHUNK == SAMPLES_PER_CHUNK - 1
                    needs.append((s, last or offset == dump.window - 1))
                if ready:
                    for s, release in needs:
                        if release:
                            free_toggle[s] ^= 1
                            free_history[s].append((time, free_toggle[s]))
                    next_output = core_cycle + OUTPUT_INTERVAL
                    offset += 1
                    if offset == dump.window:
                        offset = 0
                        group += 1
                        if group == dump.groups:
                            finished_at = core_cycle
            core_cycle += 1
            continue

        time = memory_edge

        # SYNCHRONIZE FREE TOGGLES
        for s in range(slots):
            history = free_history[s]
            while history and history[0][0] + SYNC_EDGES * MEMORY <= time:
                free_seen[s] = history.popleft()[1]

        # WRITE PENDING
        while pending_from and pending_from[0][0] <= time:
            pending_from.popleft()
            write_bursts_left += WRITE_BURSTS_PER_BANK
        write_pending = write_bursts_left > 0

        # ISSUE ONE REQUEST
        if len(queue) < QUEUE_DEPTH:
            if write_pending:
                bank = next_bank_to_issue(bank_beats_left, queue, bus_burst)
                queue.append(('W', memory_cycle, bank))
                write_bursts_left -= 1
            elif (next_burst < len(dump.bursts) and in_flight < outstanding
                  and memory_cycle >= read_start_memory):
                g, q, i = dump.bursts[next_burst]
                s = dump.slot(g, q, i)
                if not reserved[s] and full_toggle[s] == free_seen[s]:
                    reserved[s] = True
                    queue.append(('R', memory_cycle, (g, q, i)))
                    in_flight += 1
                    next_burst += 1

        # DATA BUS
        if bus_burst is None and queue:
            kind, accepted, what = queue[0]
            earliest = bus_idle_until
            if bus_direction is not None and bus_direction != kind:
                earliest = max(earliest, bus_idle_until + TURNAROUND)
            if kind == 'R':
                earliest = max(earliest, accepted + LATENCY)
            if memory_cycle >= earliest:
                queue.popleft()
                bus_burst = (kind, what)
                bus_beats_left = READ_BEATS if kind == 'R' else WRITE_BEATS
                bus_direction = kind
        if bus_burst is not None:
            kind, what = bus_burst
            bus_beats_left -= 1
            if kind == 'W':
                bank_beats_left[what] -= 1
                if bank_beats_left[what] == 0:
                    bank_done[what] = memory_cycle
            if bus_beats_left == 0:
                if kind == 'R':
                    g, q, i = what
                    s = dump.slot(g, q, i)
                    slot_content[s] = what
                    reserved[s] = False
                    full_toggle[s] ^= 1
                    full_history[s].append((time, full_toggle[s]))
                    in_flight -= 1
                bus_burst = None
                bus_idle_until = memory_cycle + 1
        memory_cycle += 1

    # WRITE DEADLINE
    worst = 0
    for bank, done in bank_done.items():
        delay = (done + 1) * MEMORY / CORE - bank_full_time[bank]
        worst = max(worst, delay)
    return finished_at, worst


def next_bank_to_issue(bank_beats_left, queue, bus_burst):
    """Oldest bank whose write bursts are not all queued yet."""
    queued = {}
    for kind, _, what in queue:
        if kind == 'W':
            queued[what] = queued.get(what, 0) + 1
    for bank in sorted(bank_beats_left):
        on_bus = 1 if bus_burst == ('W', bank) else 0
        beats_covered = (queued.get(bank, 0) + on_bus) * WRITE_BEATS
        if bank_beats_left[bank] > beats_covered:
            return bank
    return max(bank_beats_left)


def main():
    parser = argparse.ArgumentParser(description="dump time of one partition against the bench memory")
    parser.add_argument("--window", type=int, default=256)
    parser.add_argument("--outstanding", type=int, nargs="+", default=[8, 16, 32])
    parser.add_argument("--runs", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--phase", type=int, default=None,
                        help="core cycle of the first bank boundary, random if not given")
    parser.add_argument("--aligned", action="store_true", help="every start on a chunk boundary")
    parser.add_argument("--halves", type=int, default=SLOT_HALVES,
                        help="chunk rows the return buffer holds, 2 for 128 entries")
    args = parser.parse_args()
    globals()["SLOT_HALVES"] = args.halves

    rng = random.Random(args.seed)
    cases = []
    for _ in range(args.runs):
        if args.aligned:
            starts = [SAMPLES_PER_CHUNK * rng.randrange(64) for _ in range(BEAMLETS)]
        else:
            starts = [rng.randrange(1 << 20) for _ in range(BEAMLETS)]
        phase = args.phase if args.phase is not None else rng.randrange(BANK_PERIOD)
        cases.append((starts, phase))

    dump_read_beats = Dump(cases[0][0], args.window).read_beats()
    print("window %d, %d runs, seed %d, %d return buffer entries, read beats per dump %d (first run)"
          % (args.window, args.runs, args.seed, SLOT_HALVES * GROUP * READ_BEATS, dump_read_beats))
    print("%-12s %10s %10s %10s %14s" % ("outstanding", "min", "mean", "max", "bank to memory"))
    failed = False
    for outstanding in args.outstanding:
        times = []
        deadline = 0
        for starts, phase in cases:
            finished, worst = simulate(Dump(starts, args.window), outstanding, phase)
            times.append(finished)
            deadline = max(deadline, worst)
        print("%-12d %10d %10d %10d %14.0f"
              % (outstanding, min(times), statistics.mean(times), max(times), deadline))
        if max(times) > 48000 or deadline > BANK_PERIOD:
            failed = True
    print("dump limit 48000 core cycles, bank to memory limit %d core cycles" % BANK_PERIOD)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
