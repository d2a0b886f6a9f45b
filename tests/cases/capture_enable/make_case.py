#!/usr/bin/env python3
# ===========================================================================
# make_case.py    Residual capture case around branch enables
# ===========================================================================

import argparse
import bisect
import filecmp
import os
import random
import sys
import tempfile

FOLDER = os.path.dirname(os.path.abspath(__file__))

# ---------------------------------------------------------------------------
# Port and script formats of the testbench
# ---------------------------------------------------------------------------

L_EST     = 40
RX_OFFSET = 41
BRANCHES  = 4
MASK      = 0xFFFFFFFF

OP_END      = 0
OP_WAIT     = 1
OP_SEND     = 2
OP_EXPECT   = 3
OP_DEADLINE = 5

REG_ENABLE       = 0x001
REG_SOLVE        = 0x008
REG_SOLVE_STATUS = 0x009

RESULT_COMMITTED = 1
RESULT_LAG_RANGE = 3

# Fourth word of meta.mem: the testbench decodes every SOLVE_STATUS read
REPORT_SOLVES = 1

# ---------------------------------------------------------------------------
# Plan of the case, in core cycles
# ---------------------------------------------------------------------------

SEED          = 3028
RESET_LINES   = 8
SCRIPT_START  = 60
FIRST_STROBE  = 700
DISABLED_AT   = 313
ENABLE_AFTER  = 200
STROBE_MARGIN = 600
LATE_CAPTURE  = 22
LATE_WAIT     = 6
IDLE_TX_STOP  = 100
IDLE_ENABLED  = 1200
FRESH_TX_GAP  = 400
LEAD_SAMPLES  = 400
SOLVE_WAIT    = 41000

PIM_DELAY     = 42
BASE          = 81
TERM_LIMIT    = 1
FRESH_LAG     = 184
LATE_BRANCH   = 2

# Terms 0 and 6 (|x|^2, window lags 0 and 2, aligned) in Q2.12
PIM_TERMS = ((1, 2048, 1229), (3, -901, 1065))
FRESH_WEIGHT = (2048, 1229)
TX_SIGMA      = 5817
NOISE_SIGMA   = 3


# ---------------------------------------------------------------------------
# Arithmetic of the dictionary terms, block specification 4.2 and 4.3
# ---------------------------------------------------------------------------

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def unpack(word):
    i, q = word >> 16, word & 0xFFFF
    return (i - (1 << 16) if i >> 15 else i), (q - (1 << 16) if q >> 15 else q)


def pack(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def basis(word):
    """Term of order |x|^2, aligned, on one TX sample: s12, LSB 2^-11"""
    i, q = unpack(word)
    envelope = min(4095, (i * i + q * q + (1 << 19)) >> 20)
    small_i, small_q = sat((i + 8) >> 4, 12), sat((q + 8) >> 4, 12)
    return sat((small_i * envelope + 512) >> 10, 12), sat((small_q * envelope + 512) >> 10, 12)


def weighted(value, weight):
    """Complex product of a term and a Q2.12 weight, LSB 2^-23"""
    return (value[0] * weight[0] - value[1] * weight[1], value[0] * weight[1] + value[1] * weight[0])


def gauss_like(rng, sigma):
    half_range = max(1, int(round((3 * sigma * sigma / 4) ** 0.5)))
    return sum(rng.randint(-half_range, half_range) for _ in range(4))


# ---------------------------------------------------------------------------
# Case builder
# ---------------------------------------------------------------------------

class Case:
    def __init__(self):
        self.random = random.Random(SEED)
        self.lines = []
        self.script = []
        self.events = []
        self.solves = []
        self.tx_off = set()

    @property
    def now(self):
        return len(self.lines)

    def run(self, cycles, strobe=False, rst_n=1):
        for _ in range(cycles):
            cycle = self.now
            branch = cycle % BRANCHES
            valid = int(rst_n == 1 and branch not in self.tx_off)
            data = pack(sat(gauss_like(self.random, TX_SIGMA), 16), sat(gauss_like(self.random, TX_SIGMA), 16)) \
                if valid else 0
            self.lines.append([rst_n, int(strobe), valid, branch, data])
            strobe = False

    def run_to(self, cycle):
        assert cycle >= self.now, (cycle, self.now)
        self.run(cycle - self.now)

    def strobe(self, text):
        cycle = self.now
        self.run(1, strobe=True)
        self.events.append((cycle, text))
        return cycle

    def core_reset(self, text):
        cycle = self.now
        self.run(RESET_LINES, rst_n=0)
        self.events.append((cycle, text))
        return cycle

    def op(self, code, argument=0, data=0, mask=0):
        self.script.append("%01X%07X%08X%08X" % (code, argument, data & MASK, mask))

    def write(self, address, word):
        command = (1 << 28) | (1 << 16) | address
        self.op(OP_SEND, 0, command)
        self.op(OP_SEND, 1, word)
        self.op(OP_EXPECT, 1, command, MASK)

    def read_status(self, expected):
        command = (2 << 28) | (1 << 16) | REG_SOLVE_STATUS
        self.op(OP_SEND, 1, command)
        self.op(OP_EXPECT, 0, command, MASK)
        self.op(OP_EXPECT, 1, expected, MASK)

    def next_tx(self, branch, after):
        """First cycle after the given one that carries a TX slot of the branch"""
        cycle = after + 1
        while cycle % BRANCHES != branch:
            cycle += 1
        return cycle


def status_word(result, lag, delay, terms=0, stop=0, branch=0):
    return (result << 27) | (stop << 25) | (terms << 21) | (lag << 12) | ((delay % 1024) << 2) | branch


def solve_word(branch, base, limit):
    return (1 << 31) | (limit << 16) | (base << 4) | branch


# ---------------------------------------------------------------------------
# Forms of the case
# ---------------------------------------------------------------------------

def disable_at_313(case, start, form):
    """Four branches on, then branch 0 off by a strobe once its next sample index is 313"""
    case.op(OP_WAIT, start + SCRIPT_START)
    case.write(REG_ENABLE, 0xF)
    case.op(OP_DEADLINE, start + FIRST_STROBE - 20)
    case.run_to(start + FIRST_STROBE)
    enabled = case.strobe("form %d: strobe: four branches enabled" % form)

    first = case.next_tx(0, enabled)
    case.op(OP_WAIT, first + 4 * 200)
    case.write(REG_ENABLE, 0xE)
    case.op(OP_DEADLINE, first + 4 * 312)
    case.run_to(first + 4 * (DISABLED_AT - 1) + 2)
    return case.strobe("form %d: strobe: branch 0 disabled, its next sample index is %d" % (form, DISABLED_AT))


def expect_solve(case, capture, expected, text):
    case.op(OP_WAIT, capture + SOLVE_WAIT)
    case.read_status(expected)
    case.solves.append((capture, expected, text))
    case.run_to(capture + SOLVE_WAIT + 600)


def committed_42(branch=0):
    lag = BASE - PIM_DELAY - 9
    return status_word(RESULT_COMMITTED, lag, PIM_DELAY, terms=1, branch=branch)


def form_reenabled(case, start):
    disabled = disable_at_313(case, start, 1)
    case.op(OP_WAIT, disabled + ENABLE_AFTER)
    case.write(REG_ENABLE, 0xF)
    case.write(REG_SOLVE, solve_word(0, BASE, TERM_LIMIT))
    capture = disabled + ENABLE_AFTER + STROBE_MARGIN
    case.op(OP_DEADLINE, capture - 10)
    case.run_to(capture)
    case.strobe("form 1: strobe: branch 0 enabled and its capture started (B = %d, K = %d)" % (BASE, TERM_LIMIT))
    expect_solve(case, capture, committed_42(), "the strobe that enables branch 0 starts the capture")


def form_late(case, start):
    disabled = disable_at_313(case, start, 2)
    case.op(OP_WAIT, disabled + ENABLE_AFTER)
    case.write(REG_ENABLE, 0xF)
    enabled = disabled + ENABLE_AFTER + STROBE_MARGIN
    case.op(OP_DEADLINE, enabled - 10)

    # The start lands a few cycles after the enabling strobe and before the
    # capture strobe, as the write response within the deadline shows.
    case.op(OP_WAIT, enabled - LATE_WAIT)
    case.write(REG_SOLVE, solve_word(0, BASE, TERM_LIMIT))
    case.op(OP_DEADLINE, enabled + LATE_CAPTURE + 30)
    case.run_to(enabled)
    case.strobe("form 2: strobe: branch 0 enabled")
    capture = enabled + LATE_CAPTURE
    case.run_to(capture)
    case.strobe("form 2: strobe: capture of branch 0 started (B = %d, K = %d)" % (BASE, TERM_LIMIT))
    expect_solve(case, capture, committed_42(), "the capture starts %d cycles after the enabling strobe" % LATE_CAPTURE)


def form_idle(case, start):
    disabled = disable_at_313(case, start, 3)
    case.run_to(disabled + IDLE_TX_STOP)
    case.tx_off.add(0)
    case.events.append((case.now, "form 3: TX of branch 0 stops"))

    case.op(OP_WAIT, disabled + ENABLE_AFTER)
    case.write(REG_ENABLE, 0xF)
    enabled = disabled + ENABLE_AFTER + STROBE_MARGIN
    case.op(OP_DEADLINE, enabled - 10)
    case.run_to(enabled)
    case.strobe("form 3: strobe: branch 0 enabled, with no TX sample of it")

    case.op(OP_WAIT, enabled + IDLE_ENABLED - STROBE_MARGIN)
    case.write(REG_SOLVE, solve_word(0, BASE, TERM_LIMIT))
    capture = enabled + IDLE_ENABLED
    case.op(OP_DEADLINE, capture - 10)
    case.run_to(capture)
    case.strobe("form 3: strobe: capture of branch 0 started (B = %d, K = %d)" % (BASE, TERM_LIMIT))
    case.tx_off.discard(0)
    case.events.append((case.now, "form 3: TX of branch 0 again"))
    expect_solve(case, capture, committed_42(), "branch 0 enabled %d cycles before, with no TX sample since" % IDLE_ENABLED)


def form_fresh(case, start):
    case.tx_off.add(0)
    case.op(OP_WAIT, start + SCRIPT_START)
    case.write(REG_ENABLE, 0x1)
    case.write(REG_SOLVE, solve_word(0, 0, TERM_LIMIT))
    capture = start + FIRST_STROBE
    case.op(OP_DEADLINE, capture - 10)
    case.run_to(capture)
    case.strobe("form 4: strobe: branch 0 enabled and its capture started (B = 0, K = %d)" % TERM_LIMIT)
    case.run_to(capture + FRESH_TX_GAP)
    case.tx_off.discard(0)
    case.events.append((case.now, "form 4: first TX sample of branch 0 since the core reset"))
    expect_solve(case, capture, status_word(RESULT_LAG_RANGE, FRESH_LAG, -FRESH_LAG - 9),
                 "B = 0 after a core reset, the first TX sample of branch 0 well after the capture strobe")


def form_lagging(case, start):
    late = LATE_BRANCH
    case.tx_off.add(late)
    case.op(OP_WAIT, start + SCRIPT_START)
    case.write(REG_ENABLE, 0xF & ~(1 << late))
    case.op(OP_DEADLINE, start + FIRST_STROBE - 20)
    case.run_to(start + FIRST_STROBE)
    case.strobe("form 5: strobe: every branch but branch %d enabled" % late)

    # The other branches count LEAD_SAMPLES samples ahead of the late one, so
    # an index taken from one of their samples would move Delta.
    enabled = start + FIRST_STROBE + BRANCHES * LEAD_SAMPLES
    case.op(OP_WAIT, enabled - STROBE_MARGIN)
    case.write(REG_ENABLE, 0xF)
    case.op(OP_DEADLINE, enabled - 10)
    case.run_to(enabled)
    case.strobe("form 5: strobe: branch %d enabled, %d samples after the others" % (late, LEAD_SAMPLES))
    case.tx_off.discard(late)
    case.events.append((case.now, "form 5: first TX sample of branch %d since the core reset" % late))

    case.op(OP_WAIT, enabled + 1)
    case.write(REG_SOLVE, solve_word(late, BASE, TERM_LIMIT))
    capture = enabled + STROBE_MARGIN
    case.op(OP_DEADLINE, capture - 10)
    case.run_to(capture)
    case.strobe("form 5: strobe: capture of branch %d started (B = %d, K = %d)" % (late, BASE, TERM_LIMIT))
    expect_solve(case, capture, committed_42(late),
                 "branch %d with its sample index %d behind the other branches" % (late, LEAD_SAMPLES))


# ---------------------------------------------------------------------------
# Receive channel
# ---------------------------------------------------------------------------

def branch_tx(case, start, solved):
    """Cycles and words of the TX samples of a branch from a form's core reset to the next one"""
    times, words = [], []
    cycle = start
    while case.lines[cycle][0] == 0:
        cycle += 1
    for index in range(cycle, case.now):
        rst_n, strobe, valid, branch, data = case.lines[index]
        if rst_n == 0:
            break
        if valid and branch == solved:
            times.append(index)
            words.append(data)
    return times, words


def receive(case, starts, solved):
    """RX of every branch, RX_OFFSET cycles behind the TX interleave

    The RX sample of the solved branch carries a term of the TX sample that
    its pairing m* (block specification 2.2) gives: two terms at a delay of
    PIM_DELAY samples in forms 1 to 3 and 5, and in form 4 the term of the
    sample FRESH_LAG + 8 after m*, so that the lag search finds FRESH_LAG
    when the capture starts with the pairing m0. Samples are counted from
    each core reset, as the block counts them, and the solved branch carries
    no TX sample while it is disabled.
    """
    noise = random.Random(SEED + 1)
    tx = [branch_tx(case, start, branch) for start, branch in zip(starts, solved)]
    rx = []
    for cycle in range(case.now):
        earlier = cycle - RX_OFFSET
        if earlier < 0 or case.lines[earlier][0] == 0:
            rx.append((0, 0, 0))
            continue
        rx_branch = earlier % BRANCHES
        form = bisect.bisect_right(starts, cycle)
        value = (0, 0)
        if rx_branch == solved[form - 1]:
            times, words = tx[form - 1]
            pairing = bisect.bisect_right(times, cycle + 1 - L_EST) - 1
            value = channel(form, words, pairing)
        i = sat((value[0] >> 8) + gauss_like(noise, NOISE_SIGMA), 16)
        q = sat((value[1] >> 8) + gauss_like(noise, NOISE_SIGMA), 16)
        rx.append((1, rx_branch, pack(i, q)))
    return rx


def channel(form, words, pairing):
    if pairing < 0:
        return (0, 0)
    if form == 4:
        source = pairing + FRESH_LAG + 8
        return weighted(basis(words[source]), FRESH_WEIGHT) if source < len(words) else (0, 0)
    total = (0, 0)
    for position, *weight in PIM_TERMS:
        source = pairing - PIM_DELAY - position
        if source >= 0:
            product = weighted(basis(words[source]), weight)
            total = (total[0] + product[0], total[1] + product[1])
    return total


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def build():
    case = Case()
    starts = []
    builders = ((form_reenabled, 0), (form_late, 0), (form_idle, 0), (form_fresh, 0), (form_lagging, LATE_BRANCH))
    for number, (builder, branch) in enumerate(builders, 1):
        starts.append(case.now)
        case.core_reset("form %d: core reset" % number)
        builder(case, starts[-1])
    case.op(OP_END)
    rx = receive(case, starts, [branch for builder, branch in builders])

    stim = []
    for (rst_n, strobe, valid, branch, data), (rx_valid, rx_branch, rx_data) in zip(case.lines, rx):
        word = ((rst_n << 71) | (strobe << 70) | (valid << 69) | (branch << 67) | (data << 35)
                | (rx_valid << 34) | (rx_branch << 32) | rx_data)
        stim.append("%018X" % word)
    return case, {
        "stim.mem": stim,
        "expect.mem": ["000000000"] * len(stim),
        "cfg.mem": case.script,
        "meta.mem": ["%08X" % value for value in (len(stim), 0, 0, REPORT_SOLVES)],
    }


def write(directory, files):
    for name, lines in files.items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the residual capture case beside this script")
    parser.add_argument("--check", action="store_true", help="exit 1 when a committed file differs")
    parser.add_argument("--summary", action="store_true", help="print the key cycles and expected results")
    arguments = parser.parse_args()

    case, files = build()
    if arguments.summary:
        for cycle, text in sorted(case.events):
            print("%d: %s" % (cycle, text))
        for capture, expected, text in case.solves:
            print("capture %d: SOLVE_STATUS %08X, %s" % (capture, expected, text))
        print("%d core cycles" % len(files["stim.mem"]))

    if arguments.check:
        with tempfile.TemporaryDirectory() as directory:
            write(directory, files)
            differences = [name for name in files
                           if not os.path.exists(os.path.join(FOLDER, name))
                           or not filecmp.cmp(os.path.join(directory, name), os.path.join(FOLDER, name), shallow=False)]
        for name in differences:
            print("differs " + name)
        if differences:
            print("the case is out of date: run %s" % os.path.relpath(__file__))
            return 1
        print("the case is up to date")
        return 0

    write(FOLDER, files)
    return 0


if __name__ == "__main__":
    sys.exit(main())
