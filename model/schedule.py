"""Cycle-level model of the strip's pass schedule and SRAM port table.

We fold the fixed pass pattern of the four positions into one 128-cycle
port table, then run the strip cycle by cycle with input, output and APB
traffic in the cycles that the table leaves free. Every macro port use is
logged, and a port used twice in a cycle, a decision read before its row was
written or a pair that leaves out of order raises ScheduleError.
"""

import random
import re
import sys
from collections import defaultdict, deque
from pathlib import Path
from typing import NamedTuple

ROOT = Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "bic_pkg.sv"

PERIOD = 128
SLOT = 16
POSITIONS = 4
PASSES = 3
ROWS = tuple(range(1, 8))
PAIR_BUFFERS = 8
HYPERPERIOD = PASSES * PERIOD
BEATS = 14

# strip pipeline depths
READ_LATENCY = 2      # read issued in cycle c, row on the tile pins in c + 2
RESULT_DELAY = 1      # res_ pins in cycle c, written from the result register in c + 1
TAKE_LEAD = 16        # a position takes its next pair 16 cycles before its inverse slot
READ_AHEAD = 7        # a staged channel row is read this much earlier than its slot
INPUT_TO_EQUALIZER = 1  # an input row written in cycle w is on eq_rx in w + 1
INPUT_WRITE_DELAY = 2   # a second beat accepted in cycle c is registered, framed in c + 1 and written in c + 2
OUTPUT_STAGES = 4     # after a read: beat registers, output register, two beats

PORTS = ("rx", "tap", "dec_read", "dec_write", "equalizer")


class ScheduleError(Exception):
    pass


def bit_reverse(value):
    return int(f"{value:04b}"[::-1], 2)


def row_position(k2):
    return bit_reverse(k2)


class Timing(NamedTuple):
    equalizer: int
    result: int
    config: int
    inverse_out: int
    forward_out: int
    network: int
    frame_distance: int


def load_package(path=PACKAGE):
    """Integer localparams of the tile package; a missing one is an error."""
    text = Path(path).read_text()
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        values[name] = int(eval(expression, {"__builtins__": {}}, dict(values)))
    names = ("TILE_EQ_LAT", "TILE_RES_LAT", "TILE_CFG_LAT", "TILE_XI_LAT",
             "TILE_XF_LAT", "NET_LAT", "FRAME_DISTANCE")
    missing = [name for name in names if name not in values]
    if missing:
        raise ScheduleError(f"{path} lacks {', '.join(missing)}")
    return Timing(*(values[name] for name in names))


class Op(NamedTuple):
    tau: int          # cycle relative to t = 0 of the position's inverse frame
    port: str
    kind: str
    row: int


class PortTable:
    """Static reservations of one period with every position busy and in its third pass.

    With read_ahead off, channel reads stay in their slot even where they meet
    an equalizer read; with write_buffer off, cleaned rows are written in the
    cycle they arrive. Both exist to show the checker failing.
    """

    def __init__(self, timing, read_ahead=True, write_buffer=True):
        self.timing = timing
        self.read_ahead = read_ahead
        self.write_buffer = write_buffer
        self.patterns = {p: [] for p in range(POSITIONS)}
        self.staged = []
        self.buffered = []
        self._build()
        self.reserved = defaultdict(list)
        for p, pattern in self.patterns.items():
            for op in pattern:
                self.reserved[(self.start(p) + op.tau) % PERIOD, op.port].append((p, op))

    @staticmethod
    def start(p):
        return SLOT * p

    def forward_read_tau(self, k2):
        return self.timing.equalizer + k2 - READ_LATENCY

    def result_tau(self, k2):
        return self.timing.equalizer + k2 + self.timing.result + RESULT_DELAY

    def _build(self):
        timing = self.timing
        forward_phases = {(self.start(q) + self.forward_read_tau(k2)) % PERIOD
                          for q in range(POSITIONS) for k2 in ROWS}

        for p in range(POSITIONS):
            pattern = self.patterns[p]
            for k2 in ROWS:
                tau = row_position(k2) - READ_LATENCY
                pattern.append(Op(tau, "dec_read", "decision", k2))
                if self.read_ahead and (self.start(p) + tau) % PERIOD in forward_phases:
                    pattern.append(Op(tau - READ_AHEAD, "tap", "channel ahead", k2))
                    self.staged.append((p, k2))
                else:
                    pattern.append(Op(tau, "tap", "channel", k2))
                pattern.append(Op(self.forward_read_tau(k2), "rx", "received", k2))
                pattern.append(Op(self.forward_read_tau(k2), "tap", "equalizer", k2))
                pattern.append(Op(timing.equalizer + k2, "equalizer", "forward", k2))
                pattern.append(Op(self.result_tau(k2), "dec_write", "decision", k2))

        # cleaned rows go straight to rx unless an equalizer-side read has the port
        direct = set()
        waiting = []
        for p in range(POSITIONS):
            for k2 in ROWS:
                tau = self.result_tau(k2)
                phase = (self.start(p) + tau) % PERIOD
                if self.write_buffer and phase in forward_phases:
                    waiting.append((p, k2, tau))
                else:
                    self.patterns[p].append(Op(tau, "rx", "cleaned", k2))
                    direct.add(phase)
        taken = forward_phases | direct
        for p, k2, tau in waiting:
            drain = tau + 1
            while (self.start(p) + drain) % PERIOD in taken:
                drain += 1
            taken.add((self.start(p) + drain) % PERIOD)
            self.patterns[p].append(Op(drain, "rx", "cleaned", k2))
            self.buffered.append((p, k2, tau, drain))

    # free cycles for the traffic that is not part of a pass

    def busy(self, phase, port):
        return bool(self.reserved.get((phase % PERIOD, port)))

    # Input rows take the even free cycles and output reads the odd ones, so
    # neither has to know what the other does in the same cycle.
    def input_write_allowed(self, phase):
        return (phase % 2 == 0 and not self.busy(phase, "rx")
                and not self.busy(phase + INPUT_TO_EQUALIZER, "equalizer"))

    def output_read_allowed(self, phase):
        return phase % 2 == 1 and not self.busy(phase, "rx") and not self.busy(phase, "dec_read")

    def tap_free(self, phase):
        return not self.busy(phase, "tap")

    # figures

    def staging_depth(self):
        """Most staged channel rows held at once (read + 1 to slot read + 1)."""
        depth = 0
        for p in range(POSITIONS):
            live = defaultdict(int)
            for q, k2 in self.staged:
                if q != p:
                    continue
                tau = row_position(k2) - READ_LATENCY
                for cycle in range(tau - READ_AHEAD + 1, tau + 1):
                    live[cycle] += 1
            depth = max([depth, *live.values()])
        return depth

    def write_buffer_depth(self):
        depth = 0
        for p in range(POSITIONS):
            live = defaultdict(int)
            for q, _, arrival, drain in self.buffered:
                if q == p:
                    for cycle in range(arrival, drain):
                        live[cycle] += 1
            depth = max([depth, *live.values()])
        return depth

    def pass_latency(self):
        """Decision read of the first data row (row 4, position 2) to the last decision write (row 7)."""
        first_read = row_position(4) - READ_LATENCY
        return self.result_tau(7) - first_read

    def check(self):
        conflicts = [(phase, port, users) for (phase, port), users in sorted(self.reserved.items())
                     if len(users) > 1]
        if conflicts:
            phase, port, users = conflicts[0]
            names = ", ".join(f"position {p} {op.kind} row {op.row}" for p, op in users)
            raise ScheduleError(f"{len(conflicts)} port conflicts; first at phase {phase} on {port}: {names}")
        for p in range(POSITIONS):
            for op in self.patterns[p]:
                if not -TAKE_LEAD < op.tau < PERIOD - TAKE_LEAD:
                    raise ScheduleError(f"position {p} {op.kind} row {op.row} at t = {op.tau} "
                                        "falls outside its pass")
        reads = {op.row: op.tau for op in self.patterns[0] if op.port == "dec_read"}
        writes = {op.row: op.tau for op in self.patterns[0] if op.port == "dec_write"}
        for k2 in ROWS:
            if writes[k2] >= reads[k2] + PERIOD:
                raise ScheduleError(f"decision row {k2} is written at t = {writes[k2]}, "
                                    f"after the next pass reads it at {reads[k2] + PERIOD}")
        if self.pass_latency() > 112:
            raise ScheduleError(f"pass latency {self.pass_latency()} exceeds 112")

    def rows(self):
        """Port table rows: phase, port, position, kind and row, in phase order."""
        table = []
        for (phase, port), users in sorted(self.reserved.items()):
            for p, op in users:
                table.append((phase, port, p, op.kind, op.row, op.tau))
        return table


class Pair(NamedTuple):
    number: int
    first_beat: int


class Strip:
    """The strip cycle by cycle, with the port table's rules for the dynamic traffic."""

    def __init__(self, table, seed=1, input_load=1.0, output_load=1.0, apb_load=0.0,
                 restarts=0.0):
        self.table = table
        self.timing = table.timing
        self.rng = random.Random(seed)
        self.input_load = input_load
        self.output_load = output_load
        self.apb_load = apb_load
        self.restarts = restarts
        self.uses = defaultdict(list)
        self.pending = defaultdict(list)
        self.cycle = 0

        # pair buffers as a ring, in arrival order
        self.fill = 0
        self.complete = deque()
        self.waiting = deque()
        self.done = deque()
        self.in_use = 0
        self.beat = 0
        self.synced = False
        self.pair_number = 0
        self.pair_numbers = {}
        self.rx_content = {}
        self.dec_content = {}
        self.dec_written = {}

        self.positions = [dict(active=False, passes=0, buffer=None, bank=0, pair=None)
                          for _ in range(POSITIONS)]
        self.bank = 0
        self.bank_hold = [False] * POSITIONS

        self.output_rows = 0
        self.output_stage = 0
        self.output_pairs = []
        self.output_cycles = []
        self.apb = None
        self.apb_count = 0
        self.latencies = []

    # port log

    def use(self, port, what, cycle=None):
        cycle = self.cycle if cycle is None else cycle
        self.uses[cycle, port].append(what)
        if len(self.uses[cycle, port]) > 1:
            raise ScheduleError(f"cycle {cycle} phase {cycle % PERIOD}: {port} used by "
                                + " and ".join(self.uses[cycle, port]))

    # passes

    def take(self, p):
        position = self.positions[p]
        if position["active"] and position["passes"] < PASSES:
            position["passes"] += 1
        elif self.waiting:
            buffer = self.waiting.popleft()
            position.update(active=True, passes=1, buffer=buffer, bank=self.bank,
                            pair=self.pair_numbers[buffer])
            self.bank_hold[p] = True
        else:
            position.update(active=False, passes=0, buffer=None)
        if position["active"]:
            start = self.cycle + TAKE_LEAD
            context = (p, position["buffer"], position["passes"], position["bank"])
            for op in self.table.patterns[p]:
                if op.kind == "cleaned" and position["passes"] != PASSES:
                    continue
                self.pending[start + op.tau].append((op, context))

    def run_op(self, op, context):
        p, buffer, pass_number, bank = context
        key = (buffer, op.row)
        label = f"position {p} pass {pass_number} {op.kind} row {op.row}"
        self.use(op.port, label)
        if op.port == "dec_read":
            if self.dec_content.get(key) != pass_number - 1 or self.dec_written[key] >= self.cycle:
                raise ScheduleError(f"cycle {self.cycle}: {label} reads decisions of pass "
                                    f"{self.dec_content.get(key)}")
            if op.row == 4 and p == 0:
                self.latency_start = self.cycle
        elif op.kind == "received":
            if self.rx_content.get(key) != "input":
                raise ScheduleError(f"cycle {self.cycle}: {label} finds {self.rx_content.get(key)}")
        elif op.port == "dec_write":
            self.dec_content[key] = pass_number
            self.dec_written[key] = self.cycle
            if op.row == 7 and p == 0 and hasattr(self, "latency_start"):
                self.latencies.append(self.cycle - self.latency_start)
            if op.row == 7 and pass_number == PASSES:
                self.bank_hold[p] = False
        elif op.kind == "cleaned":
            if self.dec_content.get(key) != PASSES:
                raise ScheduleError(f"cycle {self.cycle}: {label} before its decision")
            self.rx_content[key] = "cleaned"
            last = max(o.tau for o in self.table.patterns[p] if o.kind == "cleaned")
            if self.cycle == self.position_start(p) + last:
                self.done.append(buffer)

    def position_start(self, p):
        return self.cycle - (self.cycle - SLOT * p) % PERIOD

    # input assembly

    def input_write(self, buffer, row):
        self.use("rx", f"input row {row}")
        self.rx_content[buffer, row] = "input"
        self.use("equalizer", f"initial row {row}", self.cycle + INPUT_TO_EQUALIZER)
        dec_cycle = self.cycle + INPUT_TO_EQUALIZER + self.timing.result + RESULT_DELAY
        self.pending[dec_cycle].append(("initial", buffer, row))

    def input_step(self):
        buffer_free = self.in_use < PAIR_BUFFERS
        odd = self.synced and self.beat % 2 == 1
        ready = buffer_free and (not odd or self.table.input_write_allowed(self.cycle + INPUT_WRITE_DELAY))
        if not ready or self.rng.random() >= self.input_load:
            return
        first = self.beat == 0 or not self.synced
        if self.synced and self.beat > 0 and self.rng.random() < self.restarts:
            first = True
        if first:
            self.synced = True
            self.beat = 0
            if (self.fill, "claimed") not in self.pair_numbers:
                self.pair_numbers[self.fill, "claimed"] = True
                self.in_use += 1
            self.pair_numbers[self.fill] = self.pair_number
            self.pair_number += 1
        if self.beat % 2 == 1:
            self.pending[self.cycle + INPUT_WRITE_DELAY].append(("row", self.fill, self.beat // 2 + 1))
            if self.beat == BEATS - 1:
                dec_cycle = self.cycle + INPUT_WRITE_DELAY + INPUT_TO_EQUALIZER + self.timing.result + RESULT_DELAY
                self.pending[dec_cycle].append(("complete", self.fill, None))
                del self.pair_numbers[self.fill, "claimed"]
                self.fill = (self.fill + 1) % PAIR_BUFFERS
                self.beat = 0
                return
        self.beat += 1

    # output stage: a read only when both beats of the last row have gone

    def output_step(self):
        if self.output_stage > 0:
            if self.rng.random() < self.output_load:
                self.output_stage -= 1
            return
        if not self.done:
            return
        if not self.table.output_read_allowed(self.cycle):
            return
        buffer = self.done[0]
        row = self.output_rows + 1
        self.use("rx", f"output row {row}")
        self.use("dec_read", f"output row {row}")
        if self.rx_content.get((buffer, row)) != "cleaned" or self.dec_content.get((buffer, row)) != PASSES:
            raise ScheduleError(f"cycle {self.cycle}: output reads buffer {buffer} row {row} too early")
        self.output_stage = OUTPUT_STAGES
        self.output_rows += 1
        if self.output_rows == len(ROWS):
            self.output_rows = 0
            self.done.popleft()
            self.output_pairs.append(self.pair_numbers[buffer])
            self.output_cycles.append(self.cycle)
            self.in_use -= 1
            self.rx_content = {key: value for key, value in self.rx_content.items() if key[0] != buffer}

    # APB tap access: read, then for a write the merged word in a later free cycle

    def apb_step(self):
        if self.apb is None:
            if self.rng.random() < self.apb_load:
                write = self.rng.random() < 0.5
                bank = self.rng.randrange(2)
                busy = bank == self.bank or any(self.bank_hold[p] and self.positions[p]["bank"] == bank
                                                for p in range(POSITIONS))
                if write and busy:
                    return
                self.apb = ["read", write]
            if self.rng.random() < self.apb_load / 50:
                self.bank ^= 1
            return
        if not self.table.tap_free(self.cycle):
            return
        if self.apb[0] == "read":
            self.use("tap", "APB read")
            self.apb = ["write", True] if self.apb[1] else None
            if self.apb is None:
                self.apb_count += 1
        else:
            self.use("tap", "APB write")
            self.apb = None
            self.apb_count += 1

    def step(self):
        phase = self.cycle % PERIOD
        for p in range(POSITIONS):
            if phase == (SLOT * p - TAKE_LEAD) % PERIOD:
                self.take(p)
        for item in self.pending.pop(self.cycle, []):
            if item[0] == "initial":
                self.use("dec_write", f"initial row {item[2]}")
                self.dec_content[item[1], item[2]] = 0
                self.dec_written[item[1], item[2]] = self.cycle
            elif item[0] == "row":
                self.input_write(item[1], item[2])
            elif item[0] == "complete":
                self.waiting.append(item[1])
            else:
                self.run_op(*item)
        self.input_step()
        self.output_step()
        self.apb_step()
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()
        if self.output_pairs != sorted(self.output_pairs):
            raise ScheduleError(f"pairs left out of order: {self.output_pairs}")
        return self


def cycles_per_pair(strip, skip=4):
    """Average over whole groups of four pairs, since the positions tend to run in step."""
    times = strip.output_cycles[skip:]
    count = (len(times) - 1) // POSITIONS * POSITIONS
    if count < POSITIONS:
        raise ScheduleError("too few pairs left the strip to measure throughput")
    return (times[count] - times[0]) / count


def format_table(table):
    lines = [f"{'phase':>5}  {'port':<10} {'pos':>3}  {'op':<14} {'row':>3}  {'t':>4}"]
    for phase, port, p, kind, row, tau in table.rows():
        lines.append(f"{phase:5d}  {port:<10} {p:3d}  {kind:<14} {row:3d}  {tau:4d}")
    return "\n".join(lines)


def main(argv):
    table = PortTable(load_package())
    table.check()
    print(f"static table: {len(table.rows())} reserved port cycles per period, no conflict")
    print(f"staged channel rows {table.staged}, staging depth {table.staging_depth()}")
    print(f"buffered cleaned rows {table.buffered}, write buffer depth {table.write_buffer_depth()}")

    # one hyperperiod with every position busy, after the pipeline has filled
    strip = Strip(table, seed=1).run(4 * HYPERPERIOD)
    window = range(3 * HYPERPERIOD, 4 * HYPERPERIOD)
    used = sum(1 for (cycle, _), users in strip.uses.items() if cycle in window and users)
    print(f"hyperperiod at full load: {used} port cycles used, no conflict")

    # a long run with irregular input, output stalls, restarts and APB traffic
    busy = Strip(table, seed=7, input_load=0.8, output_load=0.6, apb_load=0.05,
                 restarts=0.002).run(40 * HYPERPERIOD)
    print(f"long run: {len(busy.output_pairs)} pairs in order, {busy.apb_count} tap accesses, no conflict")

    full = Strip(table, seed=3).run(30 * HYPERPERIOD)
    print(f"cycles per pair {cycles_per_pair(full):.1f}")
    print(f"pass latency {table.pass_latency()} (measured {sorted(set(full.latencies))})")
    if "--table" in argv:
        print(format_table(table))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
