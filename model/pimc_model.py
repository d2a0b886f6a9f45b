# ===========================================================================
# pimc_model.py    Bit-exact reference model of the PIM canceller
# ===========================================================================

import bisect
import collections
import functools

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

# Must equal the default of LANES in the RTL top (pimc)
LANES            = 3
BRANCHES         = 4
TERMS            = 72
WINDOW           = 10
L_EST            = 40
RX_LATENCY       = 4
COPY_DELAY       = 48
STAGE_DELAY      = 2
CAPTURE_TX       = 512
CAPTURE_RESIDUAL = 128
LAGS             = 376
DELAY_MIN        = 4
DELAY_MAX        = 511
HISTORY_MAX      = 1023
FLOOR_RESET      = 256
ID_BASE          = 0x50494D00

CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10, 5)
CORDIC_COMPENSATION = 39797

# Solve results and stop reasons
RESULT_NONE      = 0
RESULT_COMMITTED = 1
RESULT_NO_TERM   = 2
RESULT_LAG_RANGE = 3
RESULT_VOID      = 4

STOP_TERM_LIMIT = 0
STOP_CORR_FLOOR = 1
STOP_NORM_FLOOR = 2

# Response status codes
STATUS_OK      = 0
STATUS_OPCODE  = 1
STATUS_ADDRESS = 2
STATUS_VALUE   = 3
STATUS_LENGTH  = 4
STATUS_BUSY    = 5

RESET_CLOSE_BEAT = 0xF6000000

# Register addresses
REG_ID            = 0x000
REG_ENABLE        = 0x001
REG_ENABLE_ACTIVE = 0x002
REG_PENDING       = 0x003
REG_NCO_STEP      = 0x004
REG_SOLVE         = 0x008
REG_SOLVE_STATUS  = 0x009
REG_CORR_FLOOR    = 0x00A
REG_NORM_FLOOR    = 0x00B
REG_COMMIT        = 0x00C
REG_DELAY         = 0x010
REG_DELAY_ACTIVE  = 0x014
REG_TERM          = 0x100
REG_TERM_ACTIVE   = 0x180


def term_address(lane, branch, active=False):
    return (REG_TERM_ACTIVE if active else REG_TERM) + 8 * lane + 2 * branch


def weight_address(lane, branch, active=False):
    return term_address(lane, branch, active) + 1


def solve_bound(term_limit):
    return 30000 + 8000 * term_limit


# ---------------------------------------------------------------------------
# Number formats
# ---------------------------------------------------------------------------

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def usat(value, bits):
    high = (1 << bits) - 1
    return high if value > high else 0 if value < 0 else value


def rhu(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def rta(value, shift):
    magnitude = (abs(value) + (1 << (shift - 1))) >> shift
    return -magnitude if value < 0 else magnitude


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_sample(word):
    return signed(word >> 16, 16), signed(word, 16)


def cmul(a, b):
    return a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0]


def cmul_conj(a, b):
    return a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0]


def divide(value, norm):
    limit = (1 << 23) - 1
    parts = []
    for part in value:
        quotient = min(limit, (abs(part) << 16) // norm)
        parts.append(-quotient if part < 0 else quotient)
    return tuple(parts)


# ---------------------------------------------------------------------------
# Envelopes, dictionary and basis
# ---------------------------------------------------------------------------

@functools.lru_cache(maxsize=1 << 17)
def envelope(word):
    i, q = unpack_sample(word)
    xs_i = sat((i + 8) >> 4, 12)
    xs_q = sat((q + 8) >> 4, 12)
    m2 = min(4095, (i * i + q * q + (1 << 19)) >> 20)
    m4 = min(4095, (m2 * m2 + 512) >> 10)
    m6 = min(4095, (m4 * m2 + 512) >> 10)
    return xs_i, xs_q, m2, m4, m6


def term_decode(term):
    order = term // 24
    lag = (term % 24) // 3
    alignment = term % 3
    x_position = lag + 1
    envelope_position = (lag + 1, lag, lag + 2)[alignment]
    return order, x_position, envelope_position


TERM_TABLE = tuple(term_decode(term) for term in range(TERMS))


def basis_values(xs_i, xs_q, env):
    return sat((xs_i * env + 512) >> 10, 12), sat((xs_q * env + 512) >> 10, 12)


def basis(term, window):
    order, x_position, envelope_position = TERM_TABLE[term]
    x = window[x_position]
    env = window[envelope_position][2 + order]
    return basis_values(x[0], x[1], env)


# ---------------------------------------------------------------------------
# Rotator
# ---------------------------------------------------------------------------

def rotate(value, phase):
    v_i, v_q = value
    quadrant = (phase >> 14) & 3
    if quadrant == 0:
        x, y = v_i, v_q
    elif quadrant == 1:
        x, y = -v_q, v_i
    elif quadrant == 2:
        x, y = -v_i, -v_q
    else:
        x, y = v_q, -v_i
    z = (phase & 0x3FFF) * 16

    for step, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        else:
            x, y, z = x + (y >> step), y - (x >> step), z + angle

    # Both stay inside 27 bits for any 24-bit input
    assert -(1 << 26) <= x < (1 << 26) and -(1 << 26) <= y < (1 << 26)
    return (sat((x * CORDIC_COMPENSATION + (1 << 15)) >> 16, 24),
            sat((y * CORDIC_COMPENSATION + (1 << 15)) >> 16, 24))


def derotate(value, phase):
    return rotate(value, (0x10000 - phase) & 0xFFFF)


# ---------------------------------------------------------------------------
# Weight sets and the estimate
# ---------------------------------------------------------------------------

class WeightSet:
    """Term, in-use bit and weight of every lane for one branch, and the delay"""

    def __init__(self, lanes=LANES):
        self.terms = [0] * lanes
        self.use = [0] * lanes
        self.weights = [(0, 0)] * lanes
        self.delay = DELAY_MIN

    def copy(self):
        other = WeightSet(len(self.terms))
        other.terms = list(self.terms)
        other.use = list(self.use)
        other.weights = list(self.weights)
        other.delay = self.delay
        return other

    def set_lane(self, lane, term, use, weight):
        self.terms[lane] = term
        self.use[lane] = use
        self.weights[lane] = weight

    def __eq__(self, other):
        return (self.terms == other.terms and self.use == other.use
                and self.weights == other.weights and self.delay == other.delay)


def lane_sum(window, weight_set):
    total_i = total_q = 0
    for lane, use in enumerate(weight_set.use):
        if use:
            value = basis(weight_set.terms[lane], window)
            product = cmul(value, weight_set.weights[lane])
            total_i += product[0]
            total_q += product[1]
    return total_i, total_q


def estimate(window, weight_set, phase, coverage=None):
    total = lane_sum(window, weight_set)
    summed = (sat(total[0] >> 5, 24), sat(total[1] >> 5, 24))
    rotated = rotate(summed, phase)
    result = (sat(rta(rotated[0], 3), 16), sat(rta(rotated[1], 3), 16))

    if coverage is not None:
        for lane, use in enumerate(weight_set.use):
            if use:
                order, x_position, envelope_position = TERM_TABLE[weight_set.terms[lane]]
                x = window[x_position]
                env = window[envelope_position][2 + order]
                if env == 4095:
                    coverage["envelope_limited"] += 1
                if basis_values(x[0], x[1], env) != ((x[0] * env + 512) >> 10,
                                                     (x[1] * env + 512) >> 10):
                    coverage["basis_saturated"] += 1
        if summed != (total[0] >> 5, total[1] >> 5):
            coverage["sum_saturated"] += 1
        for part in rotated:
            if part & 7 == 4:
                coverage["round_tie"] += 1
                coverage["round_tie_negative" if part < 0 else "round_tie_positive"] += 1
            if abs(part) >= (1 << 23) - 1:
                coverage["rotator_saturated"] += 1
        if result != (rta(rotated[0], 3), rta(rotated[1], 3)):
            coverage["estimate_saturated"] += 1
    return result


# ---------------------------------------------------------------------------
# Solver
# ---------------------------------------------------------------------------

class SolveResult:
    def __init__(self, result, stop=0, lag=0, delay=0, terms=(), weights=(), correlations=()):
        self.result = result
        self.stop = stop
        self.lag = lag
        self.delay = delay
        self.terms = list(terms)
        self.weights = list(weights)
        self.correlations = list(correlations)

    @property
    def accepted(self):
        return len(self.terms)


class CaptureWindow:
    """Envelopes of the captured TX samples, addressed by lag and capture index"""

    def __init__(self, xc):
        assert len(xc) == CAPTURE_TX
        self.values = [envelope(word) for word in xc]

    def basis(self, term, lag, index):
        order, x_position, envelope_position = TERM_TABLE[term]
        x = self.values[index + lag + 9 - x_position]
        env = self.values[index + lag + 9 - envelope_position][2 + order]
        return basis_values(x[0], x[1], env)

    def column(self, term, lag):
        return [self.basis(term, lag, index) for index in range(CAPTURE_RESIDUAL)]


def correlate(column, target):
    total_i = total_q = 0
    for a, b in zip(column, target):
        product = cmul_conj(a, b)
        total_i += product[0]
        total_q += product[1]
    return total_i, total_q


def solve(xc, residual, delta, term_limit, corr_floor, norm_floor, active_set, lanes=LANES):
    """Add-back, lag search, term selection and back-substitution"""
    window = CaptureWindow(xc)
    corr_floor = max(1, corr_floor)
    norm_floor = max(1, norm_floor)
    target = list(residual)

    # Add-back of the active terms
    if any(active_set.use):
        active_lag = delta - active_set.delay - 9
        if not 0 <= active_lag < LAGS:
            return SolveResult(RESULT_VOID)
        for lane in range(lanes):
            if not active_set.use[lane]:
                continue
            weight = active_set.weights[lane]
            column = window.column(active_set.terms[lane], active_lag)
            for index, value in enumerate(column):
                product = cmul(value, weight)
                target[index] = (sat(target[index][0] + (product[0] >> 5), 24),
                                 sat(target[index][1] + (product[1] >> 5), 24))

    # Lag search on term 0
    aligned = [basis_values(v[0], v[1], v[2]) for v in window.values]
    best_lag, best_magnitude = 0, -1
    for lag in range(LAGS):
        total = correlate(aligned[lag + 8:lag + 8 + CAPTURE_RESIDUAL], target)
        magnitude = abs(total[0]) + abs(total[1])
        if magnitude > best_magnitude:
            best_lag, best_magnitude = lag, magnitude
    new_delay = delta - best_lag - 9
    if not DELAY_MIN <= new_delay <= DELAY_MAX:
        return SolveResult(RESULT_LAG_RANGE, lag=best_lag, delay=new_delay)

    # Term selection with modified Gram-Schmidt
    columns = {term: window.column(term, best_lag) for term in range(TERMS)}
    chosen, orthogonal, norms, gammas = [], [], [], []
    projections = {}
    stop = STOP_TERM_LIMIT
    correlations = []
    for k in range(term_limit):
        best_term, best_magnitude = None, -1
        for term in range(TERMS):
            if term in chosen:
                continue
            total = correlate(columns[term], target)
            magnitude = abs(total[0]) + abs(total[1])
            if magnitude > best_magnitude:
                best_term, best_magnitude = term, magnitude
        correlations.append((best_term, best_magnitude))
        if (best_magnitude >> 12) < corr_floor:
            stop = STOP_CORR_FLOOR
            break

        column = [(v[0] * 128, v[1] * 128) for v in columns[best_term]]
        for i in range(k):
            r = correlate(orthogonal[i], column)
            factor = divide(r, norms[i])
            projections[(i, k)] = factor
            column = [(sat(a[0] - (cmul(factor, q)[0] >> 16), 24),
                       sat(a[1] - (cmul(factor, q)[1] >> 16), 24))
                      for a, q in zip(column, orthogonal[i])]

        norm = sum(a[0] * a[0] + a[1] * a[1] for a in column)
        if (norm >> 16) < norm_floor:
            stop = STOP_NORM_FLOOR
            break

        chosen.append(best_term)
        orthogonal.append(column)
        norms.append(norm)
        gamma = divide(correlate(column, target), norm)
        gammas.append(gamma)
        target = [(sat(t[0] - (cmul(gamma, q)[0] >> 16), 24),
                   sat(t[1] - (cmul(gamma, q)[1] >> 16), 24))
                  for t, q in zip(target, orthogonal[-1])]

    accepted = len(chosen)
    if accepted == 0:
        return SolveResult(RESULT_NO_TERM, lag=best_lag, delay=new_delay,
                           correlations=correlations)

    # Back-substitution
    solution = [None] * accepted
    for i in range(accepted - 1, -1, -1):
        total_i = total_q = 0
        for m in range(i + 1, accepted):
            product = cmul(projections[(i, m)], solution[m])
            total_i += product[0] >> 16
            total_q += product[1] >> 16
        solution[i] = (sat(gammas[i][0] - total_i, 24), sat(gammas[i][1] - total_q, 24))
    weights = [(sat(rhu(w[0], 4), 14), sat(rhu(w[1], 4), 14)) for w in solution]
    return SolveResult(RESULT_COMMITTED, stop=stop, lag=best_lag, delay=new_delay,
                       terms=chosen, weights=weights, correlations=correlations)


# ---------------------------------------------------------------------------
# Cycle model of the block at its ports
# ---------------------------------------------------------------------------

Port = collections.namedtuple(
    "Port", "rst_n strobe tx_valid tx_branch tx_data rx_valid rx_branch rx_data")

ZERO_ENTRY = (0, 0, 0, None)


class BranchState:
    def __init__(self):
        self.samples = []
        self.times = []
        self.count = 0
        self.epoch = 0
        self.window = [envelope(0)] * WINDOW

    def latest_before(self, cycle):
        """Index of the latest accepted TX sample on the port in or before cycle"""
        return bisect.bisect_right(self.times, cycle) - 1


class Solver:
    def __init__(self):
        self.state = "idle"
        self.result = RESULT_NONE
        self.stop = 0
        self.terms = 0
        self.lag = 0
        self.delay = 0
        self.branch = 0


class Block:
    """Cycle model of pimc: one call of step() per core cycle"""

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.cycle = 0
        self.reset_stages = (0, 0)
        self.coverage = collections.Counter()
        self.log = collections.defaultdict(list)
        self.solves = []
        self._reset()

    # -- reset ---------------------------------------------------------------

    def _reset(self):
        self.staged_enable = 0
        self.active_enable = 0
        self.staged_step = [0] * BRANCHES
        self.active_step = [0] * BRANCHES
        self.loaded_enable = 0
        self.loaded_step = [0] * BRANCHES
        self.staged_writes = collections.deque()
        self.nco = [0] * BRANCHES
        self.active = [WeightSet(self.lanes) for _ in range(BRANCHES)]
        self.shadow = [WeightSet(self.lanes) for _ in range(BRANCHES)]
        self.pending = 0
        self.fresh_commits = 0
        self.corr_floor = FLOOR_RESET
        self.norm_floor = FLOOR_RESET
        self.solve_fields = (0, 0, 0)
        self.solver = Solver()
        self.branches = [BranchState() for _ in range(BRANCHES)]
        self.entry_writes = collections.defaultdict(list)
        self.entries = [ZERO_ENTRY] * BRANCHES
        self.rx_input = None
        self.rx_second = None
        self.rx_difference = None
        self.rx_output = (0, 0, 0)

    def in_reset(self, rst_n):
        # Two synchronizer stages keep the core in reset for two cycles after
        # rst_core_n rises. The testbench holds it low before cycle 0.
        return not (rst_n and self.reset_stages[0] and self.reset_stages[1])

    # -- one core cycle ------------------------------------------------------

    def step(self, port):
        cycle = self.cycle
        output = self.rx_output
        reset = self.in_reset(port.rst_n)
        self.reset_stages = (port.rst_n, self.reset_stages[0])
        if reset:
            self._reset()
            self.log["reset"].append(cycle)
            self.cycle += 1
            return output

        self._load_staged(cycle)

        # Estimate path
        if port.tx_valid and (self.active_enable >> port.tx_branch) & 1:
            self._accept_tx(cycle, port.tx_branch, port.tx_data)
        self.nco[port.tx_branch] = (self.nco[port.tx_branch]
                                    + self.active_step[port.tx_branch]) & 0xFFFFFFFF

        # RX path
        self._capture_residual(cycle)
        difference = self.rx_difference
        if difference is not None:
            self.rx_output = (1, difference["branch"], difference["data"])
        else:
            self.rx_output = (0, self.rx_output[1], self.rx_output[2])

        second = self.rx_second
        if second is not None:
            r_i, r_q = unpack_sample(second["data"])
            out_i = sat(r_i - second["entry"][0], 16)
            out_q = sat(r_q - second["entry"][1], 16)
            if (out_i, out_q) != (r_i - second["entry"][0], r_q - second["entry"][1]):
                self.coverage["output_saturated"] += 1
            self.rx_difference = dict(second, data=pack_sample(out_i, out_q))
        else:
            self.rx_difference = None

        sample = self.rx_input
        if sample is not None:
            self.rx_second = dict(sample, entry=self.entries[sample["branch"]])
        else:
            self.rx_second = None

        if port.rx_valid:
            self.rx_input = {"branch": port.rx_branch, "data": port.rx_data, "time": cycle}
        else:
            self.rx_input = None

        # Estimate buffer. Only estimates of samples accepted since the last
        # enable are written, which is the same as blocking writes for
        # L_EST - 1 cycles after the enabling strobe.
        for branch, value, phase, index, epoch in self.entry_writes.pop(cycle, ()):
            if (self.active_enable >> branch) & 1 and self.branches[branch].epoch == epoch:
                self.entries[branch] = (value[0], value[1], phase, index)
        for branch in range(BRANCHES):
            if not (self.active_enable >> branch) & 1:
                self.entries[branch] = ZERO_ENTRY

        if port.strobe:
            self._strobe(cycle)

        solver = self.solver
        if solver.state == "compute" and cycle == solver.end_cycle:
            self._finish_solve()

        self.pending |= self.fresh_commits
        self.fresh_commits = 0
        self.cycle += 1
        return output

    def _accept_tx(self, cycle, branch, word):
        state = self.branches[branch]
        weight_set = self.active[branch]
        index = len(state.samples)
        state.samples.append(word)
        state.times.append(cycle)
        state.count = min(HISTORY_MAX, state.count + 1)
        valid = state.count >= weight_set.delay + WINDOW

        source = index - weight_set.delay
        delayed = state.samples[source] if source >= 0 else 0
        state.window = [envelope(delayed)] + state.window[:WINDOW - 1]

        phase = self.nco[branch] >> 16
        if valid:
            value = estimate(state.window, weight_set, phase, self.coverage)
            self.coverage["estimate_valid"] += 1
        else:
            value = (0, 0)
            self.coverage["estimate_invalid"] += 1
        self.entry_writes[cycle + L_EST - 1].append((branch, value, phase, index, state.epoch))

        solver = self.solver
        if solver.state == "capture" and branch == solver.branch and len(solver.xc) < CAPTURE_TX:
            if not solver.xc:
                solver.first_index = index
            solver.xc.append(word)
            self._check_capture(cycle)

    def _capture_residual(self, cycle):
        solver = self.solver
        difference = self.rx_difference
        if solver.state != "capture" or difference is None or difference["branch"] != solver.branch:
            return
        if solver.first_index is None or len(solver.residual) >= CAPTURE_RESIDUAL:
            return
        state = self.branches[solver.branch]
        pairing = state.latest_before(difference["time"] + 1 - L_EST)
        if not solver.residual:
            if pairing < solver.first_index + solver.base:
                return
            solver.delta = pairing - solver.first_index
        phase = difference["entry"][2]
        if difference["entry"][3] != pairing:
            self.log["capture_entry_mismatch"].append(cycle)
        out = unpack_sample(difference["data"])
        solver.residual.append(derotate((out[0] * 8, out[1] * 8), phase))
        solver.pairings.append(pairing)
        self._check_capture(cycle)

    def _check_capture(self, cycle):
        solver = self.solver
        if len(solver.xc) < CAPTURE_TX or len(solver.residual) < CAPTURE_RESIDUAL:
            return
        result = solve(solver.xc, solver.residual, solver.delta, solver.term_limit,
                       solver.corr_floor, solver.norm_floor, self.active[solver.branch],
                       self.lanes)
        solver.outcome = result
        solver.state = "compute"
        solver.complete_cycle = cycle
        # The solve bound counts from the capture end inside the block, a few
        # cycles after the last sample leaves the port, so 100 cycles are added.
        solver.end_cycle = cycle + 100 + solve_bound(solver.term_limit)
        self.solves[-1].update(complete=cycle, end=solver.end_cycle, outcome=result,
                               delta=solver.delta, pairings=list(solver.pairings))

    def _finish_solve(self):
        solver = self.solver
        result = solver.outcome
        solver.state = "idle"
        solver.result = result.result
        # Only a committed result writes the stop field, which a start clears
        solver.stop = result.stop if result.result == RESULT_COMMITTED else 0
        solver.terms = result.accepted
        solver.lag = result.lag
        solver.delay = result.delay
        if result.result == RESULT_COMMITTED:
            shadow = self.shadow[solver.branch]
            for lane in range(self.lanes):
                if lane < result.accepted:
                    shadow.set_lane(lane, result.terms[lane], 1, result.weights[lane])
                else:
                    shadow.set_lane(lane, 0, 0, (0, 0))
            shadow.delay = result.delay
            self.pending |= 1 << solver.branch

    def _void(self, cycle):
        solver = self.solver
        solver.state = "idle"
        solver.result = RESULT_VOID
        self.solves[-1].update(complete=cycle, end=cycle, outcome=SolveResult(RESULT_VOID))

    def _load_staged(self, cycle):
        # A staged write issued in cycle t passes the bus stage and reaches
        # its register at the edge ending t + 1, so only a strobe in t + 2 or
        # later copies it. Reads return the written value at once, because
        # every read of a script comes long after its writes.
        writes = self.staged_writes
        while writes and writes[0][0] <= cycle:
            _, branch, value = writes.popleft()
            if branch is None:
                self.loaded_enable = value
            else:
                self.loaded_step[branch] = value

    def _strobe(self, cycle):
        self.log["strobe"].append(cycle)
        for branch in range(BRANCHES):
            was = (self.active_enable >> branch) & 1
            now = (self.loaded_enable >> branch) & 1
            if now and not was:
                self.branches[branch].count = 0
                self.branches[branch].epoch += 1
        self.active_enable = self.loaded_enable
        self.active_step = list(self.loaded_step)

        for branch in range(BRANCHES):
            if (self.pending >> branch) & 1:
                old_delay = self.active[branch].delay
                self.active[branch] = self.shadow[branch].copy()
                if self.active[branch].delay != old_delay:
                    state = self.branches[branch]
                    state.count = min(state.count, self.active[branch].delay)
                self.log["switch"].append((cycle, branch))
        self.pending = 0

        solver = self.solver
        if solver.state == "armed":
            solver.state = "capture"
            solver.start_strobe = cycle
            self.solves[-1]["capture_strobe"] = cycle
        if solver.state == "capture" and not (self.active_enable >> solver.branch) & 1:
            self._void(cycle)

    # -- solver start --------------------------------------------------------

    def _start_solve(self, branch, base, limit):
        solver = Solver()
        solver.state = "armed"
        solver.branch = branch
        solver.base = base
        solver.term_limit = limit if limit else self.lanes
        solver.corr_floor = self.corr_floor
        solver.norm_floor = self.norm_floor
        solver.xc = []
        solver.residual = []
        solver.pairings = []
        solver.first_index = None
        solver.delta = None
        self.solver = solver
        self.solves.append({"start": self.cycle, "branch": branch, "base": base,
                            "term_limit": solver.term_limit})

    @property
    def busy(self):
        return self.solver.state != "idle"

    def status_word(self):
        solver = self.solver
        return ((int(self.busy) << 31) | (int(solver.state == "armed") << 30)
                | (solver.result << 27) | (solver.stop << 25) | (solver.terms << 21)
                | (solver.lag << 12) | ((solver.delay & 0x3FF) << 2) | solver.branch)

    # -- registers -----------------------------------------------------------

    def _lane_register(self, address, base):
        offset = address - base
        if 0 <= offset < 8 * self.lanes:
            return offset // 8, (offset % 8) // 2, offset % 2
        return None

    def read_register(self, address):
        """Value and status of one register read"""
        if address == REG_ID:
            return ID_BASE + self.lanes, STATUS_OK
        if address == REG_ENABLE:
            return self.staged_enable, STATUS_OK
        if address == REG_ENABLE_ACTIVE:
            return self.active_enable, STATUS_OK
        if address == REG_PENDING:
            return self.pending | self.fresh_commits, STATUS_OK
        if REG_NCO_STEP <= address < REG_NCO_STEP + BRANCHES:
            return self.staged_step[address - REG_NCO_STEP], STATUS_OK
        if address == REG_SOLVE:
            branch, base, limit = self.solve_fields
            return branch | (base << 4) | (limit << 16), STATUS_OK
        if address == REG_SOLVE_STATUS:
            return self.status_word(), STATUS_OK
        if address == REG_CORR_FLOOR:
            return self.corr_floor, STATUS_OK
        if address == REG_NORM_FLOOR:
            return self.norm_floor, STATUS_OK
        if address == REG_COMMIT:
            return 0, STATUS_OK
        if REG_DELAY <= address < REG_DELAY + BRANCHES:
            return self.shadow[address - REG_DELAY].delay, STATUS_OK
        if REG_DELAY_ACTIVE <= address < REG_DELAY_ACTIVE + BRANCHES:
            return self.active[address - REG_DELAY_ACTIVE].delay, STATUS_OK
        for base, sets in ((REG_TERM, self.shadow), (REG_TERM_ACTIVE, self.active)):
            lane_register = self._lane_register(address, base)
            if lane_register is not None:
                lane, branch, field = lane_register
                weight_set = sets[branch]
                if field == 0:
                    return weight_set.terms[lane] | (weight_set.use[lane] << 8), STATUS_OK
                weight = weight_set.weights[lane]
                return (weight[0] & 0x3FFF) | ((weight[1] & 0x3FFF) << 16), STATUS_OK
        return 0, STATUS_ADDRESS

    def write_register(self, address, data):
        """Status of one register write, applied in place"""
        if address == REG_ENABLE:
            self.staged_enable = data & 0xF
            self.staged_writes.append((self.cycle + STAGE_DELAY, None, self.staged_enable))
            return STATUS_OK
        if REG_NCO_STEP <= address < REG_NCO_STEP + BRANCHES:
            branch = address - REG_NCO_STEP
            self.staged_step[branch] = data & 0xFFFFFFFF
            self.staged_writes.append((self.cycle + STAGE_DELAY, branch, self.staged_step[branch]))
            return STATUS_OK
        if address == REG_SOLVE:
            branch = data & 3
            base = (data >> 4) & 0x1FF
            limit = (data >> 16) & 0xF
            if limit > self.lanes:
                return STATUS_VALUE
            if data >> 31:
                if self.busy or self.pending or self.fresh_commits:
                    return STATUS_BUSY
                self.solve_fields = (branch, base, limit)
                self._start_solve(branch, base, limit)
                return STATUS_OK
            self.solve_fields = (branch, base, limit)
            return STATUS_OK
        if address == REG_CORR_FLOOR:
            self.corr_floor = data & 0xFFFFFFFF
            return STATUS_OK
        if address == REG_NORM_FLOOR:
            self.norm_floor = data & 0xFFFFFFFF
            return STATUS_OK
        if address == REG_COMMIT:
            if self.busy:
                return STATUS_BUSY
            # Marked at the end of the cycle, so that a strobe in the same
            # cycle leaves it for the next one
            self.fresh_commits |= data & 0xF
            return STATUS_OK
        if REG_DELAY <= address < REG_DELAY + BRANCHES:
            if self.busy:
                return STATUS_BUSY
            delay = data & 0x1FF
            if not DELAY_MIN <= delay <= DELAY_MAX:
                return STATUS_VALUE
            self.shadow[address - REG_DELAY].delay = delay
            return STATUS_OK
        lane_register = self._lane_register(address, REG_TERM)
        if lane_register is not None:
            if self.busy:
                return STATUS_BUSY
            lane, branch, field = lane_register
            weight_set = self.shadow[branch]
            if field == 0:
                term = data & 0x7F
                if term >= TERMS:
                    return STATUS_VALUE
                weight_set.terms[lane] = term
                weight_set.use[lane] = (data >> 8) & 1
            else:
                weight_set.weights[lane] = (signed(data, 14), signed(data >> 16, 14))
            return STATUS_OK
        return STATUS_ADDRESS

    # -- command packets -----------------------------------------------------

    def execute_packet(self, beats):
        """Execute one command packet (beats up to tlast); returns the response beats"""
        assert beats and beats[-1][1] and not any(last for _, last in beats[:-1])
        header, header_last = beats[0]
        opcode = (header >> 28) & 0xF
        count = (header >> 16) & 0xFF
        address = header & 0xFFF
        words = [data for data, _ in beats[1:]]
        status = STATUS_OK
        read_data = None

        if opcode not in (1, 2):
            status = STATUS_OPCODE
        elif count == 0:
            status = STATUS_LENGTH
        elif opcode == 2:
            if not header_last:
                status = STATUS_LENGTH
            else:
                read_data = []
                for offset in range(count):
                    value, error = self.read_register(address + offset)
                    read_data.append(value)
                    if error and status == STATUS_OK:
                        status = error
        else:
            for offset, data in enumerate(words[:count]):
                error = self.write_register(address + offset, data)
                if error and status == STATUS_OK:
                    status = error
            if len(words) != count and status == STATUS_OK:
                status = STATUS_LENGTH

        response = [(opcode << 28) | (status << 24) | (count << 16) | address]
        if read_data is not None and status in (STATUS_OK, STATUS_ADDRESS, STATUS_BUSY):
            response += read_data
        return [(word, index == len(response) - 1) for index, word in enumerate(response)]
