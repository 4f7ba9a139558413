#!/usr/bin/env python3

import sys

MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1
MASK32 = (1 << 32) - 1
PARTITIONS = 8
BEAMLETS = 64


def sample_value(beamlet, sample_time):
    z = ((beamlet & 0x1FF) << 48 | (sample_time & MASK48)) + 0x9E3779B97F4A7C15
    z &= MASK64
    z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
    z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
    return z ^ (z >> 31)


def signed48(value):
    value &= MASK48
    return value - (1 << 48) if value >> 47 else value


def start_time(trigger_time, dm, coef):
    return (trigger_time - ((dm * coef) >> 16)) & MASK48


class Ring:
    def __init__(self):
        self.geometry_seen = False
        self.running = False
        self.base = 0
        self.log2 = 6
        self.length = 8
        self.coef = [0] * (PARTITIONS * BEAMLETS)
        self.time = 0             # sample time of the time step being sent
        self.beat = 0
        self.newest = None        # newest sample time stored in this ring
        self.first_row = 0
        self.complete_row = None  # newest row whose bank is complete
        self.dumps = 0

    # CONFIGURATION
    def geometry(self, base, log2):
        if self.running:
            raise ValueError("the model covers geometry packets while the ring is stopped only")
        self.base = base & ~0x3F
        self.log2 = log2
        self.geometry_seen = True

    def epoch(self, value):
        self.time = value & ~0x7
        self.beat = 0
        self.newest = None
        self.complete_row = None
        self.first_row = self.time >> 3
        if self.geometry_seen:
            self.running = True

    def coefficient(self, local, values):
        for lane, value in enumerate(values):
            self.coef[BEAMLETS * lane + local] = value & 0xFFFFFFF

    # INPUT
    def beats(self, count):
        for _ in range(count):
            if self.running:
                self.newest = self.time
            if self.beat == 63:
                self.beat = 0
                if self.time % 8 == 7 and self.running:
                    self.complete_row = self.time >> 3
                self.time = (self.time + 1) & MASK48
            else:
                self.beat += 1

    # TRIGGER
    def trigger(self, trigger_time, dm):
        self.dumps += 1
        lines = []
        for partition in range(PARTITIONS):
            lines.append(self.dump(partition, trigger_time & MASK48, dm & 0xFFFF))
        return lines

    def dump(self, partition, trigger_time, dm):
        head = "DUMP p=%d n=%d T=%012x DM=%04x" % (partition, self.dumps, trigger_time, dm)
        if not self.running:
            return head + " status=01 L=0 log2=0 data=%016x err=%08x flagged=0" % (0, 0)
        length = self.length
        span = 1 << self.log2
        newest = self.newest if self.newest is not None else (self.first_row * 8 - 1) & MASK48
        newest_row = newest >> 3
        oldest_row = max(self.first_row, newest_row - span + 1)
        complete = self.complete_row if self.complete_row is not None else self.first_row - 1
        status = 0
        data_sum = 0
        error_sum = 0
        flagged = 0
        starts = []
        classes = []
        for local in range(BEAMLETS):
            start = start_time(trigger_time, dm, self.coef[BEAMLETS * partition + local])
            wholly_old = signed48(start + length - 1 - oldest_row * 8) < 0
            partly_old = signed48(start - oldest_row * 8) < 0 and not wholly_old
            too_new = signed48(start + length - 1 - newest) > span * 8
            status |= (wholly_old << 1) | (too_new << 2) | (partly_old << 3)
            starts.append(start)
            classes.append(wholly_old or too_new)
        for beat in range(8 * length):
            group, offset = divmod(beat, length)
            for lane in range(8):
                local = 8 * group + lane
                sample_time = (starts[local] + offset) & MASK48
                chunk_row = (sample_time >> 4) * 2
                flag = classes[local]
                flag = flag or signed48(chunk_row - self.first_row) < 0
                flag = flag or signed48(complete - (chunk_row + span)) >= 0
                flag = flag or signed48(chunk_row + 1 - complete) > 0
                index = 8 * beat + lane + 1
                if flag:
                    flagged += 1
                    error_sum = (error_sum + index) & MASK32
                else:
                    value = sample_value(BEAMLETS * partition + local, sample_time)
                    data_sum = (data_sum + value * index) & MASK64
        return head + " status=%02x L=%d log2=%d data=%016x err=%08x flagged=%d" % (
            status, length, self.log2, data_sum, error_sum, flagged)


def run(lines):
    ring = Ring()
    output = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command, arguments = words[0], words[1:]
        if command == "geometry":
            ring.geometry(int(arguments[0], 16), int(arguments[1]))
        elif command == "window":
            ring.length = int(arguments[0])
        elif command == "epoch":
            ring.epoch(int(arguments[0], 16))
        elif command == "coef":
            ring.coefficient(int(arguments[0]), [int(value, 16) for value in arguments[1:9]])
        elif command == "beats":
            ring.beats(int(arguments[0]))
        elif command == "trigger":
            output.extend(ring.trigger(int(arguments[0], 16), int(arguments[1], 16)))
        elif command == "wait":
            pass
        else:
            raise ValueError("line %d: unknown command %s" % (number, command))
    return output


def main():
    if len(sys.argv) != 2:
        print("usage: snapbuf_model.py SCENARIO", file=sys.stderr)
        return 2
    with open(sys.argv[1]) as scenario:
        for line in run(scenario.read().splitlines()):
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
