#!/usr/bin/env python3
# ===========================================================================
# make_cases.py    Testbench vectors from the reference model
# ===========================================================================

import argparse
import bisect
import collections
import filecmp
import math
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pimc_model as model  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES_DIRECTORY = os.path.join(REPOSITORY, "tests", "cases")

# Core cycles per fabric cycle (4.06901 ns against 0.67817 ns)
FABRIC_CYCLE = 6

# Margins of the configuration script, in core cycles
SCRIPT_FIXED  = 150
SCRIPT_FACTOR = 2
PACKET_TURN   = 12
SHADOW_SETTLE = model.COPY_DELAY + 16
STROBE_GAP    = 20

OP_END          = 0
OP_WAIT         = 1
OP_SEND         = 2
OP_EXPECT       = 3
OP_FABRIC_RESET = 4
OP_DEADLINE     = 5
OP_HOLD_OUT     = 6
OP_IN_LOW       = 7

FULL_MASK = 0xFFFFFFFF


# ---------------------------------------------------------------------------
# Stimulus sources
# ---------------------------------------------------------------------------

def gauss_like(rng, sigma):
    """Integer sum of four uniform draws with the given standard deviation"""
    if sigma <= 0:
        return 0
    half_range = max(1, int(round((3 * sigma * sigma / 4) ** 0.5)))
    return sum(rng.randint(-half_range, half_range) for _ in range(4))


def level_sigma(dbfs):
    return 32768 * 10 ** (dbfs / 20) / 2 ** 0.5


def gauss_source(dbfs):
    sigma = level_sigma(dbfs)

    def draw(rng):
        return model.pack_sample(model.sat(gauss_like(rng, sigma), 16),
                                 model.sat(gauss_like(rng, sigma), 16))
    return draw


def full_scale_source(rng):
    choices = (32767, -32768, 32767, -32768, 30000, -30000)
    return model.pack_sample(rng.choice(choices), rng.choice(choices))


def zero_source(rng):
    return 0


TX_NORMAL = gauss_source(-12)


def weight_set(delay, lanes, lane_count=None):
    """WeightSet from (term, I, Q) per lane, weights in real units"""
    if lane_count is None:
        lane_count = model.LANES
    assert len(lanes) <= lane_count
    result = model.WeightSet(lane_count)
    result.delay = delay
    for lane, (term, real_i, real_q) in enumerate(lanes):
        result.set_lane(lane, term, 1, (model.sat(round(real_i * 4096), 14),
                                        model.sat(round(real_q * 4096), 14)))
    return result


def pim_set(delay, terms):
    """Channel PIM, which may hold more terms than the block has lanes"""
    return weight_set(delay, terms, len(terms))


# ---------------------------------------------------------------------------
# Receive channel
# ---------------------------------------------------------------------------

class Channel:
    """Makes RX samples: noise plus a PIM formed like the block's own estimate"""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.samples = [[] for _ in range(model.BRANCHES)]
        self.times = [[] for _ in range(model.BRANCHES)]
        self.values = [[] for _ in range(model.BRANCHES)]
        self.sets = [None] * model.BRANCHES
        self.modes = ["pim"] * model.BRANCHES
        self.noise = [0.0] * model.BRANCHES

    def configure(self, branch, pim=False, mode=None, noise=None):
        if pim is not False:
            self.sets[branch] = pim
        if mode is not None:
            self.modes[branch] = mode
        if noise is not None:
            self.noise[branch] = noise

    def on_tx(self, cycle, branch, word, phase):
        samples = self.samples[branch]
        samples.append(word)
        self.times[branch].append(cycle)
        pim = self.sets[branch]
        if pim is None:
            self.values[branch].append((0, 0))
            return
        newest = len(samples) - 1 - pim.delay
        window = [model.envelope(samples[newest - i]) if newest - i >= 0 else model.envelope(0)
                  for i in range(model.WINDOW)]
        self.values[branch].append(model.estimate(window, pim, phase))

    def rx(self, cycle, branch):
        index = bisect.bisect_right(self.times[branch], cycle + 1 - model.L_EST) - 1
        value = self.values[branch][index] if index >= 0 else (0, 0)
        mode = self.modes[branch]
        if mode == "zero":
            return 0
        if mode == "oppose":
            return model.pack_sample(32767 if value[0] < 0 else -32768,
                                     32767 if value[1] < 0 else -32768)
        sigma = self.noise[branch]
        return model.pack_sample(model.sat(value[0] + gauss_like(self.random, sigma), 16),
                                 model.sat(value[1] + gauss_like(self.random, sigma), 16))


# ---------------------------------------------------------------------------
# Configuration script
# ---------------------------------------------------------------------------

class Packet:
    def __init__(self, beats, expect_now=True):
        self.beats = beats
        self.expect_now = expect_now
        self.response = None

    def response_length(self):
        header, header_last = self.beats[0]
        opcode = header >> 28
        count = (header >> 16) & 0xFF
        if opcode == 2 and header_last and count:
            return count + 1
        return 1


def header(opcode, count, address):
    return (opcode << 28) | (count << 16) | address


def write_packet(address, words):
    beats = [(header(1, len(words), address), False)]
    beats += [(word & FULL_MASK, index == len(words) - 1) for index, word in enumerate(words)]
    return beats


def read_packet(address, count):
    return [(header(2, count, address), True)]


class Segment:
    """Script lines between a wait (start) and a deadline, executed by the model at the deadline"""

    def __init__(self, start):
        self.start = start
        self.deadline = None
        self.execute_at = None
        self.items = []
        self.extra = 0
        self.strobe_burst = False
        self.landing = None
        self.planned_strobes = ()

    def _packet(self, beats, expect_now=True):
        packet = Packet(beats, expect_now)
        self.items.append(("packet", packet))
        return packet

    def write(self, address, words, **options):
        return self._packet(write_packet(address, list(words)), **options)

    def read(self, address, count=1, **options):
        return self._packet(read_packet(address, count), **options)

    def raw(self, beats, **options):
        return self._packet(list(beats), **options)

    def send(self, beats):
        self.items.append(("send", list(beats)))

    def expect(self, beats):
        self.items.append(("expect", list(beats)))

    def expect_packet(self, packet):
        self.items.append(("expect_packet", packet))

    def hold_out(self, fabric_cycles, counted=True):
        self.items.append(("hold_out", fabric_cycles))
        if counted:
            self.extra += fabric_cycles * FABRIC_CYCLE

    def expect_in_low(self, fabric_cycles):
        self.items.append(("in_low", fabric_cycles))

    def fabric_reset(self, fabric_cycles):
        self.items.append(("fabric_reset", fabric_cycles))
        self.extra += (fabric_cycles + 8) * FABRIC_CYCLE

    def packets(self):
        return [item[1] for item in self.items if item[0] == "packet"]

    def duration(self):
        fabric = 0
        for kind, value in self.items:
            if kind == "packet":
                fabric += len(value.beats) + value.response_length()
                fabric += PACKET_TURN if value.expect_now else 2
            elif kind in ("send", "expect"):
                fabric += len(value)
        return SCRIPT_FIXED + SCRIPT_FACTOR * FABRIC_CYCLE * fabric + self.extra


# ---------------------------------------------------------------------------
# Case builder
# ---------------------------------------------------------------------------

class Traffic:
    def __init__(self):
        self.branches = 0
        self.pattern = "steady"
        self.gap = 0.0
        self.offset = 41
        self.sources = [TX_NORMAL] * model.BRANCHES
        self.single = 0


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.channel_seed = seed + 1
        self.stim = []
        self.segments = []
        self.channel_events = collections.defaultdict(list)
        self.traffic = Traffic()
        self.frame = list(range(model.BRANCHES))
        self.figure = None
        self.events = []
        self.paragraph = ""
        self.solve_checks = []

    @property
    def now(self):
        return len(self.stim)

    def mark(self, text, cycle=None):
        self.events.append((self.now if cycle is None else cycle, text))

    # -- stimulus ------------------------------------------------------------

    def _tag(self, cycle):
        pattern = self.traffic.pattern
        if pattern == "steady":
            return cycle % 4
        if pattern == "pairs":
            return (cycle // 2) % 4
        if pattern == "single":
            return self.traffic.single
        if pattern == "shuffled":
            if cycle % 4 == 0:
                self.random.shuffle(self.frame)
            return self.frame[cycle % 4]
        raise ValueError(pattern)

    def run(self, cycles, strobe=False, rst_n=1):
        traffic = self.traffic
        for _ in range(cycles):
            cycle = self.now
            branch = self._tag(cycle)
            valid = (traffic.branches >> branch) & 1
            if valid and traffic.gap and self.random.random() < traffic.gap:
                valid = 0
            data = traffic.sources[branch](self.random) if valid else 0

            earlier = cycle - traffic.offset
            if earlier >= 0:
                rx_valid, rx_branch = self.stim[earlier][2], self.stim[earlier][3]
            else:
                rx_valid, rx_branch = 0, 0
            self.stim.append([rst_n, int(strobe), valid, branch, data,
                              rx_valid, rx_branch, None if rx_valid else 0])
            strobe = False

    def strobe(self, text=None):
        cycle = self.now
        self.run(1, strobe=True)
        if text:
            self.mark(text, cycle)
        return cycle

    def run_to(self, cycle):
        assert cycle >= self.now, (cycle, self.now)
        self.run(cycle - self.now)

    def run_to_slot(self, branch):
        """Run until the next cycle is a TX slot of branch"""
        while self._peek_tag(self.now) != branch:
            self.run(1)

    def _peek_tag(self, cycle):
        if self.traffic.pattern == "steady":
            return cycle % 4
        if self.traffic.pattern == "pairs":
            return (cycle // 2) % 4
        if self.traffic.pattern == "single":
            return self.traffic.single
        raise ValueError("slot alignment needs a fixed pattern")

    def core_reset(self, cycles, text=None):
        cycle = self.now
        self.run(cycles, rst_n=0)
        if text:
            self.mark(text, cycle)
        return cycle

    def channel(self, branch, **settings):
        self.channel_events[self.now].append((branch, settings))

    # -- configuration -------------------------------------------------------

    def cfg(self):
        # The core leaves reset in cycle 2
        if self.now < 4:
            self.run(4 - self.now)
        segment = Segment(self.now)
        self.segments.append(segment)
        return segment

    def close(self, segment, deadline=True, extra=0, strobe_burst=False):
        """Run traffic for the script's time and place its deadline

        With strobe_burst, every cycle up to STROBE_GAP after the deadline
        carries a strobe, so one of them falls in the cycle in which a write
        of the script lands.
        """
        segment.strobe_burst = strobe_burst
        self._run_window(segment.duration() + extra, strobe_burst)
        if deadline:
            segment.deadline = self.now
            segment.execute_at = self.now
        else:
            assert not segment.packets()
        self._run_window(STROBE_GAP, strobe_burst)
        return self.now

    def close_on_strobe(self, segment, landing, offsets=(0,)):
        """Run a script of one write with strobes at offsets from the cycle in which it lands

        The landing cycle, counted from the script's wait, is the RTL's. It
        depends on the phase of the fabric clock at the wait, so it must be
        measured again when the command path or the case before the wait
        changes.
        """
        assert len(segment.items) == 1 and segment.packets()
        assert offsets[0] >= 0 and list(offsets) == sorted(set(offsets))
        segment.landing = segment.start + landing
        segment.execute_at = segment.landing
        segment.planned_strobes = tuple(segment.landing + offset for offset in offsets)
        for cycle in segment.planned_strobes:
            self.run_to(cycle)
            self.strobe()
        self.run_to(segment.start + segment.duration() + 1)
        segment.deadline = self.now
        self.run(STROBE_GAP)
        return segment.landing

    def _run_window(self, cycles, strobe_burst):
        if not strobe_burst:
            self.run(cycles)
            return
        for _ in range(cycles):
            self.run(1, strobe=True)

    def check_solve(self, **expected):
        self.solve_checks.append(expected)


def program(segment, sets, commit=True):
    """Shadow TERM, WEIGHT and DELAY writes, then COMMIT of the branches given

    A list of four sets is written in one packet, with None for a branch whose
    shadow set is still at its reset value.
    """
    if isinstance(sets, dict):
        given = sets
    else:
        given = {branch: value for branch, value in enumerate(sets) if value is not None}
        full = [value if value is not None else model.WeightSet() for value in sets]
        words = []
        for lane in range(model.LANES):
            for branch in range(model.BRANCHES):
                weight = full[branch]
                words.append(weight.terms[lane] | (weight.use[lane] << 8))
                words.append((weight.weights[lane][0] & 0x3FFF)
                             | ((weight.weights[lane][1] & 0x3FFF) << 16))
        segment.write(model.REG_TERM, words)
        segment.write(model.REG_DELAY, [full[branch].delay for branch in range(model.BRANCHES)])
    if isinstance(sets, dict):
        for branch, weight in sorted(sets.items()):
            for lane in range(model.LANES):
                segment.write(model.term_address(lane, branch),
                              [weight.terms[lane] | (weight.use[lane] << 8),
                               (weight.weights[lane][0] & 0x3FFF)
                               | ((weight.weights[lane][1] & 0x3FFF) << 16)])
            segment.write(model.REG_DELAY + branch, [weight.delay])
    if commit:
        segment.write(model.REG_COMMIT, [sum(1 << branch for branch in given)])


def read_solver(segment, branch):
    """Status, every shadow TERM and WEIGHT, the branch's DELAY and PENDING"""
    segment.read(model.REG_SOLVE_STATUS)
    segment.read(model.REG_TERM, 8 * model.LANES)
    segment.read(model.REG_DELAY + branch)
    segment.read(model.REG_PENDING)


def read_active(segment, branch):
    segment.read(model.REG_ENABLE_ACTIVE, 2)
    segment.read(model.REG_DELAY_ACTIVE + branch)
    for lane in range(model.LANES):
        segment.read(model.term_address(lane, branch, active=True), 2)


def solve_word(branch, base, limit, start=True):
    return (int(start) << 31) | (limit << 16) | (base << 4) | branch


# ---------------------------------------------------------------------------
# PIM and weight plans shared by the cases
# ---------------------------------------------------------------------------

# Term limits, unused lanes and the texts of the cases are planned for three
# lanes, so a new LANES needs new plans.
assert model.LANES == 3, "case plans are written for LANES = 3"

PIM_TERMS = ((0, 0.50, 0.30), (6, -0.22, 0.26), (12, 0.13, -0.16))

FULL_SETS = (
    ((0, 0.40, 0.20), (4, -0.15, 0.10), (8, 0.10, -0.05), (12, 0.06, 0.04),
     (27, 0.30, -0.20), (31, -0.10, 0.25), (50, 0.50, 0.10), (64, -0.40, 0.30)),
    ((3, 0.35, -0.25), (7, 0.20, 0.15), (11, -0.12, 0.08), (16, 0.05, -0.07),
     (24, -0.30, 0.10), (35, 0.22, 0.22), (49, -0.50, 0.40), (70, 0.60, -0.10)),
    ((1, -0.45, 0.05), (5, 0.18, -0.22), (9, 0.09, 0.11), (13, -0.07, 0.03),
     (26, 0.25, 0.25), (38, -0.18, -0.12), (52, 0.40, -0.30), (66, -0.35, 0.20)),
    ((2, 0.30, 0.30), (6, -0.20, -0.10), (10, 0.12, -0.12), (17, 0.04, 0.08),
     (28, -0.22, 0.18), (40, 0.15, -0.25), (56, -0.30, -0.30), (71, 0.45, 0.15)),
)

STEPS = (0x0A3D70A4, 0xF5C28F5C, 0x147AE148, 0x40000000)


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

# Cycles from the strobe that applies the settings of the partial and idle
# runs to the start of their windows. The histories of the enabled branches
# (delays up to 75, and the window of ten) have filled by then.
SETTLE = 440


def full_set(branch, delay):
    return weight_set(delay, FULL_SETS[branch][:model.LANES])


def case_workload():
    case = Case("workload", 101)
    pim_delays = (52, 60, 75, 90)
    limit = 3
    before = [full_set(b, pim_delays[b]) for b in range(4)]
    before[1] = weight_set(60, ((0, 0.46, 0.27), (6, -0.19, 0.24), (19, 0.03, 0.02)))
    for branch in range(4):
        terms = PIM_TERMS[:2] if branch == 1 else FULL_SETS[branch][:6]
        case.channel(branch, pim=pim_set(pim_delays[branch], terms), noise=3)
    case.traffic.branches = 0xF
    case.traffic.offset = 41

    setup = case.cfg()
    program(setup, before, commit=False)
    setup.write(model.REG_NCO_STEP, STEPS)
    setup.write(model.REG_ENABLE, [0xF])
    setup.write(model.REG_COMMIT, [0xF])
    case.close(setup)
    enable = case.strobe("strobe: four branches enabled, first weights committed")

    case.run(500)
    start = case.cfg()
    start.write(model.REG_SOLVE, [solve_word(1, 169, limit)])
    start.read(model.REG_SOLVE_STATUS)
    case.close(start)
    capture = case.strobe("strobe: capture of branch 1 starts (K = %d, B = 169)" % limit)

    case.run(2200 + model.solve_bound(limit) + 200)
    results = case.cfg()
    read_solver(results, 1)
    case.close(results)
    case.run(37)
    case.strobe("strobe: solver commit of branch 1 switched in mid-traffic")
    case.run(400)
    final = case.cfg()
    read_active(final, 1)
    case.close(final)
    case.run(300)
    case.traffic.branches = 0
    case.run(60)

    # The window ends 40,000 cycles after the capture, over 1,000 cycles
    # before the solve ends by the step times of the specification (41,050),
    # so that the solver runs throughout.
    case.figure = (capture + 1, lambda block: block.solves[0]["complete"] + 40000)
    case.check_solve(result=model.RESULT_COMMITTED, terms=[0, 6],
                     stop=model.STOP_CORR_FLOOR, lag=100, delay=60)
    case.paragraph = (
        "Sustained load on all four branches with committed weights (three lanes in "
        "use on every branch), then a complete solve on branch 1 with a term limit of "
        "3 against a PIM of two terms. The solver must stop at the correlation floor "
        "after two accepted terms and commit them with lane 2 unused (S1). The script "
        "reads SOLVE_STATUS, every shadow TERM and WEIGHT and DELAY[1] before the "
        "commit strobe, which falls in mid-traffic. RX is valid in every cycle, and "
        "meta.mem gives the window of FIGURE rx_samples_per_cycle, which runs from the "
        "capture strobe to 40,000 cycles after the capture, while the solve is still "
        "running. All four branches carry traffic and the solver runs over the whole "
        "window, so it gives the full-load activity.")
    return case


def case_partial():
    case = Case("partial", 202)
    sets = [full_set(0, 52), None, full_set(2, 75), None]
    for branch in range(4):
        case.channel(branch, pim=pim_set((52, 60, 75, 90)[branch], FULL_SETS[branch][:6]),
                     noise=3)
    case.traffic.branches = 0xF
    setup = case.cfg()
    program(setup, sets)
    setup.write(model.REG_NCO_STEP, STEPS)
    setup.write(model.REG_ENABLE, [0x5])
    case.close(setup)
    enable = case.strobe("strobe: branches 0 and 2 enabled with three lanes each")
    case.run(5000)
    case.figure = (enable + SETTLE, case.now)
    case.traffic.branches = 0
    case.run(60)
    case.paragraph = (
        "Two branches (0 and 2) enabled with three lanes in use, TX and RX traffic on "
        "all four branches, solver idle. Branches 1 and 3 pass their RX samples "
        "unchanged. meta.mem gives the window of the partial-load activity, from %d "
        "cycles after the strobe to the end of the traffic." % SETTLE)
    return case


def case_idle():
    case = Case("idle", 303)
    sets = [full_set(b, 52) for b in range(4)]
    for branch in range(4):
        case.channel(branch, pim=pim_set(52, FULL_SETS[branch][:6]), noise=3)
    case.traffic.branches = 0xF
    setup = case.cfg()
    program(setup, sets)
    setup.write(model.REG_NCO_STEP, STEPS)
    case.close(setup)
    strobe = case.strobe("strobe: weights committed and NCO steps applied, branches stay off")
    case.run(3000)
    check = case.cfg()
    check.read(model.REG_ENABLE_ACTIVE, 2)
    case.close(check)
    case.run(40)
    case.figure = (strobe + SETTLE, case.now)
    case.traffic.branches = 0
    case.run(60)
    case.paragraph = (
        "Weights committed for all four branches and NCO steps applied, but every "
        "branch disabled and the solver idle. TX and RX carry valid samples on all "
        "four branches in every slot, as at a carrier shutdown, and every RX sample "
        "must leave the block unchanged. meta.mem gives the window of the idle "
        "activity, from %d cycles after the strobe to the end of the traffic." % SETTLE)
    return case


def case_resets():
    case = Case("resets", 404)
    sets = [full_set(0, 40), full_set(1, 47), None, None]
    for branch in range(4):
        case.channel(branch, pim=pim_set((40, 47, 60, 60)[branch], FULL_SETS[branch][:4]),
                     noise=3)
    case.traffic.branches = 0xF

    setup = case.cfg()
    program(setup, sets)
    setup.write(model.REG_NCO_STEP, STEPS)
    setup.write(model.REG_ENABLE, [0x3])
    case.close(setup)
    case.strobe("strobe: branches 0 and 1 enabled with committed weights")
    case.run(400)

    # Fabric reset in mid-packet
    fabric = case.cfg()
    for _ in range(5):
        fabric.read(model.REG_ID)
    fabric.send(write_packet(model.REG_NCO_STEP + 2, [STEPS[2], STEPS[3]])[:2])
    fabric.fabric_reset(6)
    fabric.expect_in_low(1)
    fabric.read(model.REG_ENABLE, 3)
    fabric.read(model.REG_NCO_STEP, 4)
    fabric.read(model.REG_DELAY_ACTIVE, 2)
    read_active(fabric, 0)
    case.mark("fabric reset inside a write packet, then reads in the first cycles after it")
    case.close(fabric)
    case.run(300)

    # Core reset in mid-packet, with a response cut short
    before = case.cfg()
    before.hold_out(160, counted=False)
    before.send(read_packet(model.REG_TERM, 8 * model.LANES))
    before.send(write_packet(model.REG_NCO_STEP, [1, 2])[:2])
    case.close(before)
    case.run(200)
    reset = case.core_reset(60, "core reset for 60 cycles in mid-traffic and mid-packet")
    during = case.cfg()
    during.start = reset + 24
    during.expect_in_low(3)
    case.close(during, deadline=False)

    after = case.cfg()
    after.start = reset + 60
    case.mark("rst_core_n high again, the script sends the rest of the open packet and "
              "the reads at once", reset + 60)
    case.mark("first port cycle accepted after the core reset", reset + 62)
    after.send([(2, True)])
    first = after.read(model.REG_ENABLE, 11, expect_now=False)
    shadow = after.read(model.REG_TERM, 8, expect_now=False)
    active = after.read(model.REG_TERM_ACTIVE, 8, expect_now=False)
    delays = after.read(model.REG_DELAY, 8, expect_now=False)
    after.expect([(header(2, 8 * model.LANES, model.REG_TERM), False)])
    after.expect([(model.RESET_CLOSE_BEAT, True)])
    for packet in (first, shadow, active, delays):
        after.expect_packet(packet)
    # The responses wait for the end of the hold placed before the reset
    after.extra += 160 * FABRIC_CYCLE
    case.close(after)
    case.run(300)

    again = case.cfg()
    program(again, sets)
    again.write(model.REG_NCO_STEP, STEPS)
    again.write(model.REG_ENABLE, [0x3])
    case.close(again)
    case.strobe("strobe: weights committed again after the core reset")
    case.run(600)
    case.traffic.branches = 0
    case.run(60)
    case.paragraph = (
        "Branches 0 and 1 run with committed weights. A fabric reset alone cuts a write "
        "packet after its first data word; earlier packets are not replayed, the "
        "cancellation carries on bit-exactly and a read sent in the first cycle after "
        "the reset returns the settings (R6). A core reset alone then "
        "comes in mid-traffic while a 24-word read response is held by cfg_out_tready "
        "and a write packet is open: the offered header stays, the response is closed "
        "by 0xF6000000, the rest of the open packet is discarded, and the read sent in "
        "the first cycle after the reset ends returns reset values, including the "
        "active weights and delays (R3, S4). rx_out is zero after the reset, and the "
        "branches pass RX unchanged until the weights are committed again.")
    return case


def case_short_resets():
    case = Case("short_resets", 414)
    sets = [full_set(0, 40), full_set(1, 47), full_set(2, 33), None]
    for branch in range(4):
        case.channel(branch, pim=pim_set((40, 47, 33, 60)[branch], FULL_SETS[branch][:4]),
                     noise=3)
    case.traffic.branches = 0xF

    setup = case.cfg()
    program(setup, sets)
    setup.write(model.REG_NCO_STEP, STEPS)
    setup.write(model.REG_ENABLE, [0x7])
    case.close(setup)
    case.strobe("strobe: branches 0 to 2 enabled with committed weights")
    case.run(400)

    # Fabric reset of three cycles inside a write packet. The cut packet
    # writes the steps already in place, because its first data word may
    # reach the core and be executed before the reset.
    fabric = case.cfg()
    fabric.read(model.REG_ID)
    fabric.send(write_packet(model.REG_NCO_STEP + 2, [STEPS[2], STEPS[3]])[:2])
    fabric.fabric_reset(3)
    fabric.read(model.REG_ENABLE, 7)
    fabric.read(model.REG_DELAY_ACTIVE, 3)
    read_active(fabric, 2)
    case.mark("three-cycle fabric reset inside a write packet, then reads at once")
    case.close(fabric)
    case.run(200)

    # Fabric reset of three cycles while a read response is held
    held = case.cfg()
    held.hold_out(80, counted=False)
    held.send(read_packet(model.REG_TERM, 8))
    case.close(held, deadline=False)
    lost = case.cfg()
    lost.fabric_reset(3)
    lost.read(model.REG_NCO_STEP, 4)
    case.mark("three-cycle fabric reset while a read response is held")
    lost.extra += 80 * FABRIC_CYCLE
    case.close(lost)
    case.run(200)

    # A solve that ends VOID, so that SOLVE_STATUS holds a result
    solve = case.cfg()
    solve.write(model.REG_SOLVE, [solve_word(2, 60, 1)])
    case.close(solve)
    case.strobe("strobe: capture of branch 2 starts")
    case.run(STROBE_GAP)
    disable = case.cfg()
    disable.write(model.REG_ENABLE, [0x3])
    case.close(disable)
    case.strobe("strobe: branch 2 disabled during its capture, the solve ends VOID")
    case.run(STROBE_GAP)
    case.check_solve(result=model.RESULT_VOID)

    # Every register away from its reset value, a commit pending
    staged = case.cfg()
    staged.write(model.REG_ENABLE, [0xA])
    staged.write(model.REG_NCO_STEP, [0x11111111, 0x22222222, 0x33333333, 0x44444444])
    staged.write(model.REG_SOLVE, [solve_word(3, 211, 2, start=False)])
    staged.write(model.REG_CORR_FLOOR, [0x00012345, 0x00000777])
    program(staged, [full_set(1, 90), full_set(2, 120), full_set(3, 7), full_set(0, 511)])
    staged.read(model.REG_ENABLE, 11)
    staged.read(model.REG_DELAY, 8)
    case.close(staged)
    case.run(100)

    # Core reset of three cycles in mid-traffic and mid-packet
    before = case.cfg()
    before.hold_out(160, counted=False)
    before.send(read_packet(model.REG_TERM, 8 * model.LANES))
    before.send(write_packet(model.REG_NCO_STEP, [1, 2])[:2])
    case.close(before)
    case.run(200)
    reset = case.core_reset(3, "core reset for three cycles in mid-traffic and mid-packet")

    after = case.cfg()
    after.start = reset + 3
    case.mark("rst_core_n high again, the script sends the rest of the open packet and "
              "the reads at once", reset + 3)
    case.mark("first port cycle accepted after the core reset", reset + 5)
    after.send([(2, True)])
    reads = [after.read(model.REG_ID, 12, expect_now=False),
             after.read(model.REG_DELAY, 8, expect_now=False),
             after.read(model.REG_TERM, 8 * model.LANES, expect_now=False),
             after.read(model.REG_TERM_ACTIVE, 8 * model.LANES, expect_now=False)]
    after.expect([(header(2, 8 * model.LANES, model.REG_TERM), False)])
    after.expect([(model.RESET_CLOSE_BEAT, True)])
    for packet in reads:
        after.expect_packet(packet)
    # The responses wait for the end of the hold placed before the reset
    after.extra += 160 * FABRIC_CYCLE
    case.close(after)
    case.run(300)

    # The same settings again, so that the NCO phases must restart from zero
    again = case.cfg()
    program(again, sets)
    again.write(model.REG_NCO_STEP, STEPS)
    again.write(model.REG_ENABLE, [0x7])
    case.close(again)
    case.strobe("strobe: weights committed again after the core reset")
    case.run(600)
    case.traffic.branches = 0
    case.run(60)
    case.paragraph = (
        "Resets of the minimum length, three cycles of their own clock, each alone in "
        "mid-traffic with branches 0 to 2 cancelling. A fabric reset cuts a write packet "
        "after its first data word, and a read sent with it is taken in the first cycle "
        "after the reset and returns the settings. A second fabric reset comes while a "
        "read response is held by cfg_out_tready, and that response is lost. A solve is "
        "then ended VOID, and every register is moved away from its reset value: staged "
        "enables and NCO steps, SOLVE fields, both floors, shadow sets and delays of "
        "every branch and a pending commit. A core reset of three cycles then comes "
        "while a 24-word read response is held and a write packet is open. The offered "
        "header stays, the response is closed by 0xF6000000, and reads sent as the reset "
        "ends return every register at its reset value, both weight sets included (R3). "
        "RX samples in every cycle show rx_out zero after the reset and the first "
        "accepted sample two cycles after rst_core_n is high. The same weights and NCO "
        "steps are committed again, and the output is bit-exact only if the phases "
        "restarted from zero.")
    return case


def case_cfg():
    case = Case("cfg", 505)
    lanes = model.LANES
    segment = case.cfg()

    # Reset values
    segment.read(model.REG_ID, 13)
    segment.read(model.REG_DELAY, 8)
    segment.read(model.REG_TERM, 8)
    segment.read(model.term_address(lanes - 1, 0, active=True), 8)

    # Every writable kind, with bits that are ignored
    segment.write(model.REG_ENABLE, [0xFFFFFFF5])
    segment.read(model.REG_ENABLE)
    segment.write(model.REG_NCO_STEP, [0x12345678, 0x80000000, 0xFFFFFFFF, 0x40000000])
    segment.read(model.REG_NCO_STEP, 4)
    segment.write(model.REG_SOLVE, [0x7FF31A5E])
    segment.read(model.REG_SOLVE)
    segment.write(model.REG_CORR_FLOOR, [0x00001000, 0x00000000])
    segment.read(model.REG_CORR_FLOOR, 2)
    segment.write(model.REG_DELAY, [4, 511, 100, 37])
    segment.read(model.REG_DELAY, 4)
    segment.write(model.term_address(0, 0), [0xFFFFFF47, 0xFFFFFFFF])
    segment.write(model.term_address(lanes - 1, 3), [0x00000100, 0x20001FFF])
    segment.write(model.term_address(1, 0), [0x105, 0x00400FC0, 0x12A, 0x3FFF0001,
                                             0x03B, 0x01230456, 0x140, 0x2000E000])
    segment.read(model.term_address(0, 0), 8)
    segment.read(model.term_address(1, 0), 8)
    segment.read(model.term_address(lanes - 1, 0), 8)
    segment.write(model.REG_COMMIT, [0xFFFFFFF5])
    segment.read(model.REG_PENDING)
    segment.read(model.REG_COMMIT)

    # ADDRESS: read-only and unmapped addresses
    segment.write(model.REG_ID, [0])
    segment.write(model.REG_ENABLE_ACTIVE, [0xF])
    segment.write(model.REG_SOLVE_STATUS, [0])
    segment.write(model.weight_address(1, 1, active=True), [0x1000])
    segment.write(0x0FF, [1])
    segment.read(0x0FF)
    segment.read(model.REG_CORR_FLOOR, 8)
    segment.read(0x100 + 8 * lanes, 2)
    segment.write(0x00E, [0x11, 0x22, 150])
    segment.read(model.REG_DELAY)

    # VALUE
    segment.write(model.REG_DELAY + 1, [3])
    segment.write(model.REG_DELAY + 1, [512])
    segment.write(model.term_address(1, 0), [72])
    segment.write(model.REG_SOLVE, [solve_word(0, 5, lanes + 1, start=False)])
    segment.write(model.REG_SOLVE, [solve_word(0, 5, 15, start=False)])
    segment.write(model.REG_DELAY + 3, [3, 0x55])
    segment.read(model.REG_DELAY, 4)
    segment.read(model.term_address(1, 0))
    segment.read(model.REG_SOLVE)

    # OPCODE
    segment.raw([(header(0, 1, 0x001), True)])
    segment.raw([(header(3, 2, 0x001), False), (0x0, False), (0x0, True)])
    segment.raw([(0xF0010000, True)])
    segment.read(model.REG_ENABLE)

    # LENGTH
    segment.raw([(header(1, 0, 0x001), True)])
    segment.raw([(header(2, 0, 0x001), False), (0x1234, True)])
    segment.raw([(header(1, 3, 0x004), False), (0x1111, False), (0x2222, True)])
    segment.read(model.REG_NCO_STEP, 4)
    segment.raw([(header(1, 1, 0x001), False), (0x9, False), (0x3, False), (0x4, True)])
    segment.raw([(header(2, 2, 0x001), False), (0x0, False), (0x0, True)])
    segment.raw([(header(1, 1, 0x001), True)])
    segment.read(model.REG_ENABLE)

    # Reserved header bits and a double staging of ENABLE
    segment.raw([(0x1F01F001, False), (0x3, True)])
    segment.raw([(0x2A015001, True)])
    segment.write(model.REG_ENABLE, [0x6])
    segment.read(model.REG_ENABLE)
    case.close(segment)
    case.strobe("strobe: staged ENABLE (last value 0x6) applied, branches 0 and 2 switched")

    case.run(SHADOW_SETTLE)
    segment = case.cfg()
    segment.read(model.REG_ENABLE_ACTIVE, 2)
    segment.read(model.REG_DELAY_ACTIVE, 4)
    segment.read(model.REG_TERM_ACTIVE, 8 * lanes)
    segment.read(model.term_address(1, 0), 8)

    # Backpressure on both streams
    segment.hold_out(200)
    held = [segment.read(model.REG_ID + (index % 4), expect_now=False) for index in range(30)]
    for packet in held:
        segment.expect_packet(packet)
    long_read = segment.read(model.REG_TERM_ACTIVE, 64, expect_now=False)
    segment.items.append(("expect_stutter", long_read))
    segment.extra += 40 * FABRIC_CYCLE

    # The command FIFO fills up six times, each time one beat further on, so
    # its full flag is met at six write-pointer positions.
    for episode in range(6):
        segment.hold_out(60)
        held = [segment.read(model.REG_ID + (episode + index) % 13, expect_now=False)
                for index in range(33)]
        for packet in held:
            segment.expect_packet(packet)

    # A start is refused while a commit is pending
    segment.write(model.REG_COMMIT, [0x1])
    segment.read(model.REG_PENDING)
    segment.write(model.REG_SOLVE, [solve_word(1, 0, 1)])
    segment.read(model.REG_SOLVE_STATUS, 2)
    case.close(segment)
    case.strobe("strobe: pending commit of branch 0 switched")

    # Strobe in the cycle of a commit
    case.run(SHADOW_SETTLE)
    segment = case.cfg()
    segment.write(model.REG_DELAY + 3, [77])
    segment.write(model.term_address(lanes - 1, 3), [0x12F, 0x0C000E00])
    case.close(segment)
    segment = case.cfg()
    segment.write(model.REG_COMMIT, [0x8])
    case.close(segment, strobe_burst=True)
    case.mark("strobe in every cycle up to %d, while the COMMIT of branch 3 lands"
              % (case.now - 1), segment.start)
    case.run(SHADOW_SETTLE)
    segment = case.cfg()
    segment.read(model.REG_PENDING)
    segment.read(model.REG_DELAY_ACTIVE + 3)
    segment.read(model.term_address(lanes - 1, 3, active=True), 2)
    case.close(segment)

    # Requests that meet a solve
    segment = case.cfg()
    segment.write(model.REG_SOLVE, [solve_word(1, 0, 0)])
    segment.read(model.REG_SOLVE_STATUS)
    segment.write(model.REG_SOLVE, [solve_word(2, 0, 1)])
    segment.write(model.REG_COMMIT, [0x2])
    segment.write(model.REG_DELAY, [50])
    segment.write(model.term_address(0, 0), [0x101, 0x00010001])
    segment.write(model.weight_address(2, 1), [0x7])
    segment.write(model.REG_SOLVE, [solve_word(3, 1, 2, start=False)])
    segment.read(model.REG_SOLVE, 2)
    segment.write(model.REG_CORR_FLOOR, [0x300])
    segment.read(model.REG_CORR_FLOOR)
    segment.read(model.REG_PENDING)
    segment.read(model.REG_DELAY)
    segment.read(model.term_address(0, 0), 2)
    case.close(segment)
    case.strobe("strobe: capture of branch 1 starts")
    case.run(STROBE_GAP)

    # Branch disabled during the capture
    segment = case.cfg()
    segment.read(model.REG_SOLVE_STATUS)
    segment.write(model.REG_ENABLE, [0x4])
    case.close(segment)
    case.strobe("strobe: branch 1 disabled during its capture")
    case.run(STROBE_GAP)
    segment = case.cfg()
    segment.read(model.REG_SOLVE_STATUS)
    segment.read(model.REG_PENDING)
    segment.read(model.REG_ENABLE_ACTIVE)
    segment.read(model.term_address(0, 1), 2)
    case.close(segment)
    case.run(40)
    case.check_solve(result=model.RESULT_VOID)
    case.paragraph = (
        "Configuration interface alone, with no samples. The script reads every "
        "register at its reset value, writes and reads back every writable kind "
        "(ignored bits included), and gets each error code: OPCODE (opcodes 0, 3 and "
        "15, rest discarded), ADDRESS (read-only, unmapped, the first address past the "
        "last lane, a packet running into an unmapped range, read data of zero), VALUE "
        "(DELAY of 3 and 512, term 72, term limits of 4 and 15, and a VALUE ahead of an "
        "ADDRESS in one packet), LENGTH (N of 0 with and without tlast, early tlast, "
        "extra words, a read header without tlast, a write header with tlast) and BUSY. "
        "ENABLE is staged twice before one strobe. cfg_out_tready is held low while 30 "
        "read packets queue up, so cfg_in_tready falls too, and a 64-word response is "
        "read with stalls. Six more bursts of 33 reads fill the command FIFO under held "
        "responses, each one beat further on than the last. A COMMIT of branch 3 lands "
        "while a strobe comes in every cycle, so one strobe falls in the cycle of the "
        "commit and the next one switches the branch. Then the requests that meet: a "
        "start while a commit is pending, and, with a solve armed (term limit 0, which "
        "means LANES), a second start, a COMMIT and shadow writes, all refused with "
        "BUSY, while a plain SOLVE write and a floor write succeed. The armed solve "
        "starts its capture on a strobe, and a later strobe disables branch 1, which "
        "ends the solve as VOID with nothing committed.")
    return case


def case_datapath():
    case = Case("datapath", 606)
    delays = (4, 5, 510, 511)
    sets = [full_set((b + 1) % 4, delays[b]) for b in range(4)]
    for branch in range(4):
        case.channel(branch, pim=sets[branch], noise=4)
    case.traffic.branches = 0xF
    case.traffic.offset = 40

    setup = case.cfg()
    program(setup, sets, commit=False)
    setup.write(model.REG_NCO_STEP, (0, 0x40000000, 0x12345678, 0xFEDCBA98))
    setup.write(model.REG_ENABLE, [0xF])
    setup.write(model.REG_COMMIT, [0xF])
    case.close(setup)
    case.strobe("strobe: delays 4, 5, 510 and 511 active on branches 0 to 3")
    case.run(4 * 530)

    for offset in (41, 42, 39, 47):
        case.traffic.offset = offset
        case.mark("RX interleave %d cycles behind TX" % offset)
        case.run(300)
    case.traffic.offset = 40
    case.traffic.pattern = "pairs"
    case.mark("tags in pairs (0, 0, 1, 1, ...): samples of one branch in consecutive cycles")
    case.run(400)
    case.traffic.pattern = "shuffled"
    case.mark("tag order shuffled in every frame of four cycles")
    case.run(400)
    case.traffic.pattern = "steady"
    case.traffic.gap = 0.2
    case.mark("one TX slot in five left empty, with the same gaps on RX")
    case.run(400)
    case.traffic.gap = 0.0

    # Branch 1 leaves its delay of 5 while it is off, then comes back with
    # samples in every cycle, so the bulk delay has no free slot for the pair
    # posted after the enable when the next delay switch comes. That switch
    # may cost the two samples that sit at window positions 8 and 9 when the
    # estimate becomes valid, so the new terms stay below position 8.
    segment = case.cfg()
    segment.write(model.REG_ENABLE, [0xD])
    case.close(segment)
    case.strobe("strobe: branch 1 off")
    case.run(40)
    segment = case.cfg()
    program(segment, {1: weight_set(501, ((3, 0.30, -0.25), (10, -0.20, 0.30), (27, 0.25, 0.15)))})
    case.close(segment)
    case.strobe("strobe: branch 1 switches to delay 501 while it is off")
    case.run(SHADOW_SETTLE)
    segment = case.cfg()
    program(segment, {1: weight_set(25, ((18, 0.35, 0.20), (19, -0.30, 0.25), (17, 0.20, -0.30)))},
            commit=False)
    segment.write(model.REG_ENABLE, [0xF])
    case.close(segment)
    case.traffic.pattern = "single"
    case.traffic.single = 1
    case.strobe("strobe: branch 1 on again with delay 501, TX and RX of branch 1 in every cycle")
    case.run(40)
    segment = case.cfg()
    segment.write(model.REG_COMMIT, [0x2])
    case.close(segment)
    case.strobe("strobe: branch 1 switches from delay 501 to 25 with samples in every cycle")
    case.run(400)
    case.traffic.pattern = "steady"
    case.run(200)

    # At full scale, terms on one x position saturate to the same basis value
    # in every lane, so the lane products add up instead of cancelling.
    aligned_terms = (0, 24, 48)
    saturate = [weight_set(4, [(term, -2.0, -2.0) for term in aligned_terms]),
                weight_set(4, [(term, 1.999, 1.999) for term in aligned_terms]),
                weight_set(4, [(term, -2.0, 1.999) for term in aligned_terms]),
                weight_set(4, [(term, (-2.0, 1.999)[lane % 2], -2.0)
                               for lane, term in enumerate(aligned_terms)])]
    setup = case.cfg()
    program(setup, saturate)
    case.close(setup)
    case.traffic.sources = [full_scale_source] * 4
    for branch in range(4):
        case.channel(branch, pim=saturate[branch], mode="oppose")
    case.strobe("strobe: full-scale weights, TX at full scale, RX opposing the estimate")
    case.run(800)
    case.traffic.branches = 0
    case.run(60)
    case.paragraph = (
        "Estimate arithmetic and the RX pairing. Branches 0 to 3 use the delays 4, 5, "
        "510 and 511 (both ends of the range, even and odd). The RX interleave runs 40, "
        "41, 42, 39 and 47 cycles behind TX, then the tags come in pairs, in shuffled "
        "order and with empty slots. Rounding ties of the estimate (rta) occur in both "
        "signs. Branch 1 then switches to a delay of 501 while it is off, comes back on "
        "with TX and RX samples of branch 1 in every cycle, and switches to a delay of "
        "25 while the pair posted after the enable is still waiting, so the bulk delay "
        "takes its recovery read. A last phase uses full-scale TX and weights of -2.0 "
        "and 1.999 on all three lanes against RX at full scale of the opposite sign, "
        "which limits the envelopes and saturates the basis, the estimate and the "
        "difference. Three lanes sum to at most three eighths of full scale at the "
        "adder-tree output, so neither it nor the rotator can saturate.")
    return case


def contrary_use(weights):
    """Set bit 8 of every lane's weight word opposite to its in-use bit

    A TERM or WEIGHT write that updated the in-use bit from the wrong word
    then changes the lane.
    """
    for lane, use in enumerate(weights.use):
        weight_i, weight_q = weights.weights[lane]
        if ((weight_i >> 8) & 1) == use:
            weight_i = model.signed(weight_i ^ 0x100, 14)
        weights.weights[lane] = (weight_i, weight_q)
    return weights


def read_shadow(segment, branch):
    segment.read(model.REG_TERM, 8 * model.LANES)
    segment.read(model.REG_DELAY + branch)


def case_switching():
    case = Case("switching", 707)
    first = [full_set(0, 40), full_set(1, 33),
             weight_set(26, ((9, 0.30, -0.20), (25, -0.25, 0.15), (41, 0.20, 0.10))), None]
    for branch in range(4):
        case.channel(branch, pim=pim_set((40, 33, 50, 50)[branch], FULL_SETS[branch][:5]),
                     noise=3)
    case.traffic.branches = 0xF

    setup = case.cfg()
    program(setup, first)
    setup.write(model.REG_NCO_STEP, STEPS[::-1])
    setup.write(model.REG_ENABLE, [0x7])
    case.close(setup)
    case.strobe("strobe: branches 0, 1 and 2 enabled, three terms each")
    case.run(500)

    # Lane 2 of branches 0 and 1 goes unused with a weight left in place.
    # Branch 2 moves to an odd delay in bank 0 with term indices whose bit 3
    # is clear, so that the shadow copy back into bank 1 can be checked.
    segment = case.cfg()
    fewer = {branch: weight_set(delay, [(term, wi * 0.8, wq * 1.1)
                                        for term, wi, wq in FULL_SETS[branch][:2]])
             for branch, delay in ((0, 40), (1, 33))}
    for branch, term in ((0, 19), (1, 16)):
        fewer[branch].set_lane(2, term, 0, (287, -205))
    fewer[2] = weight_set(61, ((4, 0.35, 0.25), (34, -0.30, 0.20), (52, 0.45, -0.15)))
    for weights in fewer.values():
        contrary_use(weights)
    program(segment, fewer)
    case.close(segment)
    case.run(21)
    case.strobe("strobe: branches 0 and 1 switch from three terms to two (R4, R11), "
                "branch 2 to delay 61")
    case.run(400)

    segment = case.cfg()
    read_shadow(segment, 2)
    delayed = [full_set(2, 100), full_set(3, 201),
               weight_set(97, ((13, -0.30, 0.30), (29, 0.25, 0.20), (60, -0.20, -0.35))), None]
    program(segment, delayed)
    case.close(segment)
    case.run(22)
    case.strobe("strobe: delays switch with the weights, 40 to 100, 33 to 201 and 61 to 97")
    case.run(SHADOW_SETTLE)

    # The second switch of branch 1 comes within 512 of its samples, and its
    # new terms reach window positions 8 and 9, where the first samples
    # after the switch sit when the estimate becomes valid.
    segment = case.cfg()
    late = weight_set(147, ((21, 0.40, -0.25), (22, -0.30, 0.30), (23, 0.35, 0.20)))
    program(segment, {1: late})
    segment.write(model.REG_COMMIT, [0x4])
    segment.read(model.REG_PENDING)
    case.close(segment)
    case.run(23)
    case.strobe("strobe: branch 1 switches again, 201 to 147, and branch 2 commits its "
                "unchanged shadow set")
    case.run(600)

    for off_samples in (101, 102):
        segment = case.cfg()
        if off_samples == 101:
            read_shadow(segment, 2)
            read_active(segment, 2)
        segment.write(model.REG_ENABLE, [0x6])
        case.close(segment)
        case.run_to_slot(1)
        off = case.strobe("strobe: branch 0 off")
        segment = case.cfg()
        segment.write(model.REG_ENABLE, [0x7])
        case.close(segment)
        case.run_to(off + 4 * off_samples - 1)
        case.strobe("strobe: branch 0 on again after %d samples (R2)" % off_samples)
        case.run(4 * 120 + 300)

    segment = case.cfg()
    segment.write(model.REG_ENABLE, [0x0])
    case.close(segment)
    case.strobe("strobe: every branch off (shutdown)")
    case.run(200)
    case.traffic.branches = 0
    case.run(800)
    case.traffic.branches = 0xF
    case.run(200)
    segment = case.cfg()
    segment.write(model.REG_ENABLE, [0x7])
    case.close(segment)
    case.strobe("strobe: branches 0, 1 and 2 on again after the shutdown (S5)")
    case.run(4 * 210 + 300)
    case.traffic.branches = 0
    case.run(60)
    case.paragraph = (
        "Weight-set switches and enables on branches 0 to 2. Branches 0 and 1 switch "
        "from three terms to two on a strobe in mid-traffic with the same delays, so "
        "lane 2 goes unused on every branch and must add nothing although its weight "
        "stays nonzero (R4, R11). In every shadow write of that step, bit 8 of the "
        "weight word differs from the in-use bit. Then branches 0 and 1 switch weights "
        "and delay together (40 to 100, 33 to 201), so the history count restarts the "
        "estimate ten samples after the switch (S2). Branch 2 runs at the odd delays 61 "
        "in bank 0 and 97 in bank 1, and each switch finds a history count above the "
        "new delay. Branch 1 switches again, to 147, within 512 of its samples, with "
        "terms at window positions 8 and 9. Branch 2 then commits its shadow set "
        "unchanged after the shadow copy, which keeps its estimate, and the script "
        "reads its shadow set after each copy and its active set after the commit. With "
        "an NCO step of a quarter turn per sample, branch 0 is switched off for 101 and "
        "for 102 samples and on again (R2). Last, every branch is shut down, traffic "
        "stops and resumes, and the branches are enabled again (S5).")
    return case


def case_solve_twice():
    case = Case("solve_twice", 808)
    pim = weight_set(40, PIM_TERMS)
    case.channel(2, pim=pim, noise=3)
    for branch in (0, 1, 3):
        case.channel(branch, noise=3)
    case.traffic.branches = 0xF

    setup = case.cfg()
    setup.write(model.REG_NCO_STEP, STEPS)
    setup.write(model.REG_ENABLE, [0x4])
    case.close(setup)
    case.strobe("strobe: branch 2 enabled with no term in use")
    case.run(400)

    # A term limit of 0 means LANES
    plans = ((49, 1, 0, "lag 0, low end of the range"), (424, 0, 375, "lag 375, high end of the range"))
    for number, (base, limit, lag, text) in enumerate(plans, 1):
        terms = limit or model.LANES
        segment = case.cfg()
        segment.write(model.REG_SOLVE, [solve_word(2, base, limit)])
        segment.read(model.REG_SOLVE_STATUS)
        case.close(segment)
        case.strobe("strobe: capture of solve %d starts (K = %d, B = %d, %s)"
                    % (number, limit, base, text))
        capture = 4 * (max(512, base + 128) + 20)
        if number == 1:
            # Empty slots on both ports while the residuals are captured
            case.traffic.gap = 0.2
            case.run(1000)
            case.traffic.gap = 0.0
            case.run(capture + 300 - 1000)
        else:
            case.run(capture)
        case.traffic.branches = 0
        case.run(model.solve_bound(terms) + 260)
        case.traffic.branches = 0xF
        segment = case.cfg()
        read_solver(segment, 2)
        segment.write(model.REG_SOLVE, [solve_word(2, base, limit)])
        case.close(segment)
        case.strobe("strobe: commit of solve %d" % number)
        case.run(500)
        case.check_solve(result=model.RESULT_COMMITTED, lag=lag, delay=40,
                         terms=[0, 6, 12][:terms], stop=model.STOP_TERM_LIMIT)

    segment = case.cfg()
    read_active(segment, 2)
    case.close(segment)
    case.run(40)
    case.traffic.branches = 0
    case.run(60)
    case.paragraph = (
        "Two solves in a row on branch 2 against a PIM of three terms at a delay of 40 "
        "(R1). The first has a term limit of 1 and a base of 49, so the true lag is 0; "
        "the second has a limit of 0, which means LANES (3), and a base of 424, so the "
        "true lag is 375 and the add-back of the first solution runs at the far end of "
        "the lag range (R9). The second solve fits the whole intermodulation, finds all "
        "three terms and cancels deeper than the first. After each solve the script "
        "reads SOLVE_STATUS, every shadow TERM and WEIGHT and DELAY[2], and a start "
        "while the commit is pending is refused (S3). One slot in five is left empty on "
        "both ports while the first solve captures its residuals, and traffic stops "
        "while the solver computes.")
    return case


def case_solve_edge():
    case = Case("solve_edge", 909)
    case.channel(3, mode="zero")
    case.traffic.branches = 0xF
    for branch in range(3):
        case.channel(branch, noise=3)

    setup = case.cfg()
    setup.write(model.REG_NCO_STEP, STEPS)
    setup.write(model.REG_ENABLE, [0x8])
    case.close(setup)
    case.strobe("strobe: branch 3 enabled with no term in use")
    case.run(400)
    start = case.cfg()
    start.write(model.REG_SOLVE, [solve_word(3, 60, 1)])
    start.read(model.REG_SOLVE_STATUS)
    case.close(start)
    case.strobe("strobe: zero-target capture starts (RX of branch 3 exactly zero, no active term)")
    case.run(4 * 530)
    case.traffic.branches = 0
    case.run(model.solve_bound(1) + 260)
    case.traffic.branches = 0xF
    case.check_solve(result=model.RESULT_NO_TERM, lag=0, delay=51, terms=[])

    # A PIM 2 and 3 samples behind TX needs a bulk delay below the range.
    # Its two parts nearly tie in the lag search, first with lag 8 ahead by
    # 0.1 %, then with lag 9 ahead by 1 %, so that an error in either half
    # of the search moves the lag.
    for lag, share in ((8, 1.0), (9, 0.995)):
        segment = case.cfg()
        read_solver(segment, 3)
        segment.write(model.REG_SOLVE, [solve_word(3, 20, 1)])
        segment.read(model.REG_SOLVE_STATUS)
        case.close(segment)
        split = pim_set(2, ((0, 0.50, 0.30), (3, 0.50 * share, 0.30 * share)))
        case.channel(3, pim=split, mode="pim", noise=3)
        case.strobe("strobe: capture starts against a PIM at delays of 2 and 3 (K = 1, B = 20, "
                    "lag %d ahead)" % lag)
        case.run(4 * 530)
        case.traffic.branches = 0
        case.run(model.solve_bound(1) + 260)
        case.traffic.branches = 0xF
        case.check_solve(result=model.RESULT_LAG_RANGE, lag=lag, delay=11 - lag, terms=[])

    committed = weight_set(50, ((0, 0.42, 0.28), (6, -0.2, 0.22), (12, 0.1, -0.14)))
    segment = case.cfg()
    read_solver(segment, 3)
    program(segment, {3: committed})
    segment.read(model.REG_PENDING)
    segment.write(model.REG_SOLVE, [solve_word(3, 100, 1)])
    segment.read(model.REG_SOLVE_STATUS)
    case.close(segment)
    case.channel(3, pim=pim_set(50, PIM_TERMS), mode="pim", noise=3)
    case.strobe("strobe: weights committed on branch 3 by COMMIT")
    case.run(700)

    segment = case.cfg()
    segment.write(model.REG_SOLVE, [solve_word(3, 100, 1)])
    segment.read(model.REG_SOLVE_STATUS)
    case.close(segment)
    case.traffic.sources = [TX_NORMAL, TX_NORMAL, TX_NORMAL, zero_source]
    case.strobe("strobe: all-zero TX capture starts (old weights active)")
    case.run(4 * 530)
    case.traffic.branches = 0
    case.run(model.solve_bound(1) + 260)
    case.traffic.branches = 0xF
    case.traffic.sources = [TX_NORMAL] * 4
    case.check_solve(result=model.RESULT_NO_TERM, lag=0, delay=91, terms=[])

    segment = case.cfg()
    read_solver(segment, 3)
    read_active(segment, 3)
    case.close(segment)
    case.run(700)
    case.traffic.branches = 0
    case.run(60)
    case.paragraph = (
        "Solves that must not commit, on branch 3 with a term limit of 1. The first "
        "captures RX that is exactly zero with no active term, so the target is zero "
        "(R5). The second and third find the lag of a PIM that lies only 2 and 3 "
        "samples behind TX in two nearly equal parts, so the new delay is 3 or 2 and "
        "the result is LAG_RANGE. The lag search picks lag 8 by 0.1 % in the first of "
        "them and lag 9 by 1 % in the second. Weights are then committed through "
        "COMMIT, and a start while that commit is pending is refused with BUSY (S3). "
        "The fourth solve captures 512 TX samples of zero while those weights are "
        "active (R5). The first and fourth end as NO_TERM with lag 0, nothing is "
        "committed, and the old weights keep cancelling bit-exactly afterwards.")
    return case



def case_solve_corner():
    case = Case("solve_corner", 1010)
    for branch in (0, 2, 3):
        case.channel(branch, noise=3)
    case.traffic.branches = 0xF

    # One TX sample in 25 is a small pulse and the rest are zero, so the
    # basis of an aligned |x|^2 term is 0 or a few LSB and the column norm
    # lies far below the default norm floor.
    def sparse_source(rng):
        if rng.random() >= 0.04:
            return 0
        return model.pack_sample(rng.choice((-1, 1)) * rng.randint(1500, 3000),
                                 rng.choice((-1, 1)) * rng.randint(1500, 3000))

    setup = case.cfg()
    setup.write(model.REG_NCO_STEP, STEPS)
    setup.write(model.REG_ENABLE, [0x2])
    case.close(setup)
    case.strobe("strobe: branch 1 enabled with no term in use")
    case.run(400)

    # name, TX source of branch 1, PIM terms, floors, term limit
    plans = (
        ("loud", gauss_source(-4), ((52, 0.40, -0.30),), (0x100, 0x100), 0),
        ("sparse", sparse_source, ((0, 1.90, -1.70),), (1, 1), 1),
    )
    for name, source, terms, floors, limit in plans:
        case.channel(1, pim=pim_set(40, terms), noise=3)
        case.traffic.sources = [TX_NORMAL, source, TX_NORMAL, TX_NORMAL]
        case.run(800)
        segment = case.cfg()
        segment.write(model.REG_CORR_FLOOR, list(floors))
        segment.write(model.REG_SOLVE, [solve_word(1, 60, limit)])
        segment.read(model.REG_SOLVE_STATUS)
        case.close(segment)
        case.strobe("strobe: capture of the %s solve starts" % name)
        case.run(4 * 530)
        case.traffic.branches = 0
        case.run(model.solve_bound(limit or model.LANES) + 260)
        case.traffic.branches = 0xF
        segment = case.cfg()
        read_solver(segment, 1)
        case.close(segment)
        case.strobe("strobe: commit of the %s solve" % name)
        case.run(600)

    case.traffic.sources = [TX_NORMAL] * 4
    segment = case.cfg()
    read_active(segment, 1)
    case.close(segment)
    case.run(40)
    case.traffic.branches = 0
    case.run(60)
    case.check_solve(result=model.RESULT_COMMITTED, lag=10, delay=41, terms=[1, 49],
                     stop=model.STOP_CORR_FLOOR)
    case.check_solve(result=model.RESULT_COMMITTED, lag=11, delay=40, terms=[0],
                     stop=model.STOP_TERM_LIMIT)
    case.paragraph = (
        "Two solves on branch 1 that reach corners of the selection and of the "
        "divider. In the first, TX of branch 1 is Gaussian at -4 dBFS, so the |x|^6 "
        "envelope lies mostly inside its 12-bit range, and the PIM is one |x|^6 term "
        "(52) at a delay of 40. With a term limit of 0 (LANES) the solver accepts term "
        "1 and then the |x|^6 term 49, stops at the correlation floor, and back-"
        "substitution gives term 1 a weight of zero. In the second, TX of branch 1 is "
        "a sparse train of small pulses and both floors are 1. The one accepted column "
        "has a norm of 393,216 (about 2^18.6), so its weight rests on the low bits of "
        "the divider's dividend. After each solve the script reads SOLVE_STATUS, every "
        "shadow TERM and WEIGHT and DELAY[1], and the commit is followed by 600 cycles "
        "of traffic checked bit-exactly.")
    return case


# Core cycles from the wait of each commit_strobe script of one write to the
# issue of that write, from a simulation of the RTL
COMMIT_LANDING = 18
STEP_LANDING   = 14
ENABLE_LANDING = 16

# Strobes after the issue of a staged write, of which only the last copies it
STAGE_OFFSETS = (0, 1, model.STAGE_DELAY)


def case_commit_strobe():
    case = Case("commit_strobe", 1111)
    first = weight_set(45, ((0, 0.40, 0.20), (6, -0.18, 0.12), (12, 0.09, -0.06)))
    second = weight_set(45, ((3, -0.30, 0.25), (9, 0.22, -0.14), (27, 0.15, 0.10)))
    for branch in range(4):
        case.channel(branch, pim=pim_set(45, FULL_SETS[branch][:4]), noise=3)
    case.traffic.branches = 0xF

    setup = case.cfg()
    program(setup, {0: first})
    setup.write(model.REG_NCO_STEP, STEPS)
    setup.write(model.REG_ENABLE, [0x1])
    case.close(setup)
    case.strobe("strobe: branch 0 enabled with its first weights")
    case.run(500)

    segment = case.cfg()
    program(segment, {0: second}, commit=False)
    case.close(segment)

    segment = case.cfg()
    segment.write(model.REG_COMMIT, [0x1])
    landing = case.close_on_strobe(segment, COMMIT_LANDING)
    case.mark("COMMIT of branch 0 issued in the cycle of this strobe", landing)
    case.run(100)

    segment = case.cfg()
    segment.read(model.REG_PENDING)
    read_active(segment, 0)
    case.close(segment)
    switch = case.strobe("strobe: the commit of branch 0 switches its weights")
    case.run(400)

    segment = case.cfg()
    segment.read(model.REG_PENDING)
    read_active(segment, 0)
    case.close(segment)
    case.run(40)

    # Staged writes met by strobes 0, 1 and 2 cycles after their issue. With
    # branch 0 in every slot, a step copied one cycle earlier shifts every
    # later phase of branch 0, and an enable copied one cycle earlier passes
    # one more RX sample uncorrected.
    case.traffic.pattern = "single"
    case.traffic.single = 0
    case.mark("TX and RX of branch 0 in every cycle")
    case.run(100)

    segment = case.cfg()
    segment.write(model.REG_NCO_STEP, [STEPS[0] ^ 0x40000000])
    step_landing = case.close_on_strobe(segment, STEP_LANDING, STAGE_OFFSETS)
    case.mark("NCO_STEP[0] issued, strobes in this cycle and the next two, the last one "
              "applies the step", step_landing)
    case.run(200)

    segment = case.cfg()
    segment.write(model.REG_ENABLE, [0x0])
    enable_landing = case.close_on_strobe(segment, ENABLE_LANDING, STAGE_OFFSETS)
    case.mark("ENABLE of 0 issued, strobes in this cycle and the next two, the last one "
              "disables branch 0", enable_landing)
    case.run(100)
    case.traffic.pattern = "steady"

    segment = case.cfg()
    segment.read(model.REG_ENABLE, 2)
    segment.read(model.REG_NCO_STEP)
    case.close(segment)
    case.run(40)
    case.traffic.branches = 0
    case.run(60)
    case.paragraph = (
        "Branch 0 alone enabled, traffic on all four branches. A COMMIT of branch 0 is "
        "issued in the cycle of a strobe, which must leave it pending for the next "
        "strobe, so branch 0 keeps its first weights for the %d cycles up to that "
        "strobe and PENDING reads 1 in between. Then TX and RX carry branch 0 in every "
        "cycle, and a staged NCO_STEP[0] write and a staged ENABLE write (branch 0 off) "
        "are each met by strobes in the cycle of their issue and in the two cycles "
        "after it. Only the strobe two cycles after the issue copies the staged value, "
        "which the phase of every later estimate of branch 0 and the first RX sample "
        "passed uncorrected show. The COMMIT, NCO_STEP and ENABLE writes are issued %d, "
        "%d and %d core cycles after the waits of their scripts, as simulated on the "
        "RTL, so a change of the command path or of the case before a wait needs new "
        "landing figures."
        % (switch - landing, COMMIT_LANDING, STEP_LANDING, ENABLE_LANDING))
    return case


CASES = (case_workload, case_partial, case_idle, case_resets, case_short_resets, case_cfg,
         case_datapath, case_switching, case_solve_twice, case_solve_edge, case_solve_corner,
         case_commit_strobe)


# ---------------------------------------------------------------------------
# Simulation, checks and files
# ---------------------------------------------------------------------------

def simulate(case):
    block = model.Block()
    channel = Channel(case.channel_seed)
    executions = collections.defaultdict(list)
    for segment in case.segments:
        for packet in segment.packets():
            executions[segment.execute_at].append(packet)

    expect = []
    for cycle, record in enumerate(case.stim):
        for branch, settings in case.channel_events.get(cycle, ()):
            channel.configure(branch, **settings)
        for packet in executions.get(cycle, ()):
            packet.response = block.execute_packet(packet.beats)
        rst_n, strobe, tx_valid, tx_branch, tx_data, rx_valid, rx_branch, rx_data = record
        if tx_valid:
            channel.on_tx(cycle, tx_branch, tx_data, block.nco[tx_branch] >> 16)
        if rx_valid and rx_data is None:
            rx_data = channel.rx(cycle, rx_branch)
            record[7] = rx_data
        expect.append(block.step(model.Port(*record)))
    return block, expect


def check_schedule(case, block):
    """Every script window must be free of events whose order it cannot fix"""
    problems = []
    strobes = block.log["strobe"]
    resets = block.log["reset"]
    switches = [cycle for cycle, _ in block.log["switch"]]
    solve_windows = [(solve["complete"], solve["end"]) for solve in block.solves if "end" in solve]
    for segment in case.segments:
        if segment.deadline is None or segment.strobe_burst:
            continue
        low, high = segment.start, segment.deadline
        for cycle in strobes:
            if low < cycle <= high + 4 and cycle not in segment.planned_strobes:
                problems.append("strobe %d inside script window %d..%d" % (cycle, low, high))
        # The synchronizer holds the core in reset for two cycles after
        # rst_core_n rises, while cfg_in_tready is still low.
        for cycle in resets:
            if low + 2 < cycle <= high:
                problems.append("reset %d inside script window %d..%d" % (cycle, low, high))
        for cycle in switches:
            if cycle < high and low < cycle + SHADOW_SETTLE and cycle != segment.landing:
                problems.append("shadow copy after %d inside script window %d..%d"
                                % (cycle, low, high))
        for complete, end in solve_windows:
            if complete <= high and low <= end:
                problems.append("solve end %d..%d inside script window %d..%d"
                                % (complete, end, low, high))
    for solve in block.solves:
        if "end" not in solve:
            problems.append("solve started at %d never ends" % solve["start"])
        if "end" in solve and solve["end"] >= len(case.stim):
            problems.append("solve ends after the stimulus")
    if block.log["capture_entry_mismatch"]:
        problems.append("captured residual paired with a stale entry")

    done = [solve for solve in block.solves if "outcome" in solve]
    for expected, solve in zip(case.solve_checks, done):
        outcome = solve["outcome"]
        actual = {"result": outcome.result, "terms": outcome.terms, "stop": outcome.stop,
                  "lag": outcome.lag, "delay": outcome.delay}
        for key, value in expected.items():
            if actual[key] != value:
                problems.append("solve at %d: %s is %r, planned %r"
                                % (solve["start"], key, actual[key], value))
    if len(case.solve_checks) > len(done):
        problems.append("fewer solves than planned")
    if problems:
        raise SystemExit("case %s: %s" % (case.name, "; ".join(problems)))


def script_lines(case):
    lines = []

    def op(code, argument=0, data=0, mask=0):
        lines.append("%01X%07X%08X%08X" % (code, argument & 0xFFFFFFF, data & FULL_MASK,
                                           mask & FULL_MASK))

    def expect_beats(beats):
        for data, last in beats:
            op(OP_EXPECT, int(last), data, FULL_MASK)

    for segment in case.segments:
        op(OP_WAIT, segment.start)
        for kind, value in segment.items:
            if kind == "packet":
                for data, last in value.beats:
                    op(OP_SEND, int(last), data)
                if value.expect_now:
                    expect_beats(value.response)
            elif kind == "send":
                for data, last in value:
                    op(OP_SEND, int(last), data)
            elif kind == "expect":
                expect_beats(value)
            elif kind == "expect_packet":
                expect_beats(value.response)
            elif kind == "expect_stutter":
                for index, beat in enumerate(value.response):
                    if index % 9 == 4:
                        op(OP_HOLD_OUT, 2 + index % 5)
                    expect_beats([beat])
            elif kind == "hold_out":
                op(OP_HOLD_OUT, value)
            elif kind == "in_low":
                op(OP_IN_LOW, value)
            elif kind == "fabric_reset":
                op(OP_FABRIC_RESET, value)
        if segment.deadline is not None:
            op(OP_DEADLINE, segment.deadline)
    op(OP_END)
    return lines


def stim_lines(case):
    lines = []
    for rst_n, strobe, tx_valid, tx_branch, tx_data, rx_valid, rx_branch, rx_data in case.stim:
        word = ((rst_n << 71) | (strobe << 70) | (tx_valid << 69) | (tx_branch << 67)
                | (tx_data << 35) | (rx_valid << 34) | (rx_branch << 32) | rx_data)
        lines.append("%018X" % word)
    return lines


def expect_lines(expect):
    return ["%09X" % ((1 << 35) | (valid << 34) | (branch << 32) | data)
            for valid, branch, data in expect]


def figure_window(case, expect):
    if case.figure is None:
        return 0, 0
    low, high = case.figure
    valid = [cycle for cycle in range(low, min(high, len(expect))) if expect[cycle][0]]
    first, last = valid[0], valid[-1]
    gaps = [cycle for cycle in range(first, last + 1) if not expect[cycle][0]]
    if gaps:
        raise SystemExit("case %s: FIGURE window has gaps at %s" % (case.name, gaps[:4]))
    return first, last


def cancellation(case, expect, branch, low, high):
    """Output power against RX power of one branch over RX cycles low..high, in dB"""
    received = corrected = 0
    for cycle in range(low, min(high, len(case.stim) - model.RX_LATENCY)):
        record = case.stim[cycle]
        if record[5] and record[6] == branch:
            for value, total in ((record[7], 0), (expect[cycle + model.RX_LATENCY][2], 1)):
                i, q = model.unpack_sample(value)
                if total:
                    corrected += i * i + q * q
                else:
                    received += i * i + q * q
    if not received or not corrected:
        return None
    return 10 * math.log10(corrected / received)


def build(case_function):
    case = case_function()
    block, expect = simulate(case)
    check_schedule(case, block)
    if case.figure is not None and callable(case.figure[1]):
        case.figure = (case.figure[0], case.figure[1](block))
    first, last = figure_window(case, expect)
    files = {
        "stim.mem": stim_lines(case),
        "expect.mem": expect_lines(expect),
        "cfg.mem": script_lines(case),
        "meta.mem": ["%08X" % value for value in (len(case.stim), first, last)],
    }
    return case, block, files, (first, last), expect


def solve_summary(block):
    lines = []
    for solve in block.solves:
        outcome = solve.get("outcome")
        if outcome is None:
            lines.append("armed at %d, never captured" % solve["start"])
            continue
        names = {model.RESULT_COMMITTED: "COMMITTED", model.RESULT_NO_TERM: "NO_TERM",
                 model.RESULT_LAG_RANGE: "LAG_RANGE", model.RESULT_VOID: "VOID"}
        lines.append(
            "branch %d started %d, capture strobe %d, capture end %d, result %s, lag %d, "
            "delay %d, terms %s, weights %s, correlations >> 12 %s"
            % (solve["branch"], solve["start"], solve.get("capture_strobe", -1), solve["complete"],
               names[outcome.result], outcome.lag, outcome.delay, outcome.terms, outcome.weights,
               [(term, magnitude >> 12) for term, magnitude in outcome.correlations]))
    return lines


def readme_text(results):
    lines = [
        "Test cases",
        "==========",
        "",
        "Every file in the case folders is generated by the reference model with",
        "``python3 model/make_cases.py`` from the repository root, and",
        "``python3 model/make_cases.py --check`` exits with 1 when a generated file",
        "differs from the one in this folder. Each folder holds ``stim.mem`` (port",
        "stimulus, one line per core cycle), ``expect.mem`` (``rx_out`` expected in",
        "each cycle), ``cfg.mem`` (the configuration script on the fabric side) and",
        "``meta.mem`` (the cycle count and the window of the throughput figure).",
        "Faults are named as in the *Gangjin-PIMC design review* (R1 to R11 and S1",
        "to S5). Cycles count from the first line of ``stim.mem``.",
        "",
        "A folder that the table below does not list belongs to release 1.1. It is",
        "generated by the same script with the ECO's model patch applied",
        "(``eco/model.patch``, applied to a copy of ``model/``), and its own",
        "``README.rst`` describes it. ``tests/test_eco_cases.py`` checks it.",
        "",
        "The case lengths are given below.",
        "",
        "=============  ============",
        "Case           Core cycles",
        "=============  ============",
    ]
    for case, _, files, _ in results:
        lines.append("%-13s  %12d" % (case.name, len(case.stim)))
    lines.append("%-13s  %12d" % ("Total", sum(len(case.stim) for case, _, _, _ in results)))
    lines += ["=============  ============", ""]
    for case, block, files, window in results:
        title = "``%s``" % case.name
        lines += [title, "-" * len(title), ""]
        lines += wrap(case.paragraph)
        lines.append("")
        events = sorted(case.events)
        for solve in block.solves:
            outcome = solve.get("outcome")
            if outcome is not None and outcome.result != model.RESULT_VOID:
                events.append((solve["complete"], "capture of branch %d complete" % solve["branch"]))
        if window != (0, 0):
            events.append((window[0], "first sample of the throughput window"))
            events.append((window[1], "last sample of the throughput window"))
        events.sort()
        lines += ["Key cycles:", ""]
        for cycle, text in events:
            lines.append("- %d: %s" % (cycle, text))
        lines.append("")
    return "\n".join(lines)


def wrap(text, width=78):
    lines, line = [], ""
    for word in text.split():
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = "%s %s" % (line, word) if line else word
    if line:
        lines.append(line)
    return lines


def write_all(directory, results):
    os.makedirs(directory, exist_ok=True)
    for case, _, files, _ in results:
        folder = os.path.join(directory, case.name)
        os.makedirs(folder, exist_ok=True)
        for name, lines in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("\n".join(lines) + "\n")
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write(readme_text(results) + "\n")


def compare(generated, committed):
    differences = []
    owned = set(os.listdir(generated))
    for root, _, names in os.walk(committed):
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), committed)
            if relative.split(os.sep)[0] not in owned:
                continue
            if not os.path.exists(os.path.join(generated, relative)):
                differences.append("not generated " + relative)
    for root, _, names in os.walk(generated):
        for name in names:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, generated)
            other = os.path.join(committed, relative)
            if not os.path.exists(other):
                differences.append("missing " + relative)
            elif not filecmp.cmp(path, other, shallow=False):
                differences.append("differs " + relative)
    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the model")
    parser.add_argument("--check", action="store_true",
                        help="compare regenerated files with tests/cases and exit 1 on a difference")
    parser.add_argument("--only", nargs="*", help="case names to build")
    parser.add_argument("--summary", action="store_true", help="print solve results and coverage")
    arguments = parser.parse_args()

    functions = [f for f in CASES if not arguments.only or f.__name__[5:] in arguments.only]
    results = [build(function) for function in functions]
    block_expect = {case.name: expect for case, _, _, _, expect in results}
    results = [result[:4] for result in results]

    if arguments.summary:
        for case, block, files, window in results:
            print("%s: %d cycles, figure window %s" % (case.name, len(case.stim), window))
            for line in solve_summary(block):
                print("  " + line)
            for cycle, branch in block.log["switch"]:
                depth = cancellation(case, block_expect[case.name], branch, cycle + 500, cycle + 900)
                if depth is not None:
                    print("  switch of branch %d at %d: output %.1f dB against RX" % (branch, cycle, depth))
            print("  coverage " + ", ".join("%s %d" % item for item in sorted(block.coverage.items())))

    if arguments.check:
        if arguments.only:
            raise SystemExit("--check compares every case")
        with tempfile.TemporaryDirectory() as directory:
            write_all(directory, results)
            differences = compare(directory, CASES_DIRECTORY)
        for line in differences:
            print(line)
        if differences:
            print("tests/cases is out of date: run python3 model/make_cases.py")
            return 1
        print("tests/cases is up to date")
        return 0

    if arguments.only:
        directory = tempfile.mkdtemp(prefix="cases-")
        write_all(directory, results)
        print("written to " + directory)
        return 0
    write_all(CASES_DIRECTORY, results)
    return 0


if __name__ == "__main__":
    sys.exit(main())
