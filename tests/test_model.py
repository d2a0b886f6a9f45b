# ===========================================================================
# test_model.py    Unit tests of the reference model arithmetic
# ===========================================================================

import os
import random
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))
import pimc_model as model  # noqa: E402
from pimc_model import pack_sample  # noqa: E402


# ---------------------------------------------------------------------------
# Number formats
# ---------------------------------------------------------------------------

def test_saturation():
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32768
    assert model.sat(2047, 12) == 2047
    assert model.sat(2048, 12) == 2047
    assert model.sat(-2049, 12) == -2048
    assert model.usat(-1, 12) == 0
    assert model.usat(5000, 12) == 4095


def test_round_half_up():
    assert model.rhu(24, 4) == 2
    assert model.rhu(-24, 4) == -1
    assert model.rhu(-8, 4) == 0
    assert model.rhu(-9, 4) == -1
    assert model.rhu(7, 4) == 0


@pytest.mark.parametrize("value, expected", [
    (4, 1), (-4, -1), (12, 2), (-12, -2), (3, 0), (-3, 0), (5, 1), (-5, -1), (11, 1), (-11, -1),
])
def test_round_ties_away_from_zero(value, expected):
    assert model.rta(value, 3) == expected


def test_sample_packing():
    assert pack_sample(-1, 2) == 0xFFFF0002
    assert model.unpack_sample(0x80007FFF) == (-32768, 32767)


def test_divider():
    assert model.divide((100, -100), 3) == (2184533, -2184533)
    assert model.divide((-1, 1), 3) == (-21845, 21845)
    assert model.divide((5, 0), 1 << 16) == (5, 0)
    assert model.divide((1 << 30, -(1 << 30)), 1) == ((1 << 23) - 1, -((1 << 23) - 1))


# ---------------------------------------------------------------------------
# Envelopes, dictionary and basis
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("i, q, expected", [
    (16384, 0, (1024, 0, 256, 64, 16)),
    (32767, 0, (2047, 0, 1024, 1024, 1024)),
    (-32768, -32768, (-2048, -2048, 2048, 4095, 4095)),
    (-9, 8, (-1, 1, 0, 0, 0)),
])
def test_envelope(i, q, expected):
    assert model.envelope(pack_sample(i, q)) == expected


@pytest.mark.parametrize("term, expected", [
    (0, (0, 1, 1)), (1, (0, 1, 0)), (2, (0, 1, 2)), (23, (0, 8, 9)),
    (25, (1, 1, 0)), (48, (2, 1, 1)), (71, (2, 8, 9)),
])
def test_term_decode(term, expected):
    assert model.term_decode(term) == expected


def window_with(position, i, q):
    window = [model.envelope(0)] * model.WINDOW
    window[position] = model.envelope(pack_sample(i, q))
    return window


def test_basis():
    window = window_with(1, 16384, 0)
    assert model.basis(0, window) == (256, 0)
    assert model.basis(24, window) == (64, 0)
    assert model.basis(48, window) == (16, 0)
    assert model.basis(1, window) == (0, 0)

    full = window_with(1, -32768, -32768)
    assert model.basis(0, full) == (-2048, -2048)


# ---------------------------------------------------------------------------
# Rotator
# ---------------------------------------------------------------------------

def test_rotate_zero_angle_by_hand():
    # d = + - - - + - + + - - - - + + - -, x ends at 1726754 and y at -30
    assert model.rotate((1 << 20, 0), 0) == (1048578, -18)


@pytest.mark.parametrize("phase, expected", [
    (0x0000, (1 << 20, 0)),
    (0x4000, (0, 1 << 20)),
    (0x8000, (-(1 << 20), 0)),
    (0xC000, (0, -(1 << 20))),
    (0x2000, (741455, 741455)),
])
def test_rotate_quadrants(phase, expected):
    result = model.rotate((1 << 20, 0), phase)
    assert abs(result[0] - expected[0]) <= 24 and abs(result[1] - expected[1]) <= 24


def test_rotate_saturates():
    result = model.rotate(((1 << 23) - 1, (1 << 23) - 1), 0x2000)
    assert abs(result[0]) <= 256 and result[1] == (1 << 23) - 1


def test_derotate_undoes_rotate():
    value = (123456, -654321)
    back = model.derotate(model.rotate(value, 0x1234), 0x1234)
    assert abs(back[0] - value[0]) <= 8 and abs(back[1] - value[1]) <= 8


# ---------------------------------------------------------------------------
# Estimate
# ---------------------------------------------------------------------------

def test_estimate_of_one_term():
    weights = model.WeightSet()
    weights.set_lane(0, 0, 1, (4096, 0))
    window = window_with(1, 16384, 0)
    assert model.lane_sum(window, weights) == (1048576, 0)
    assert model.estimate(window, weights, 0) == (4096, 0)


def test_unused_lane_adds_nothing():
    weights = model.WeightSet()
    weights.set_lane(0, 0, 1, (4096, 0))
    weights.set_lane(1, 0, 0, (4096, 4096))
    assert model.lane_sum(window_with(1, 16384, 0), weights) == (1048576, 0)


def test_estimate_saturates():
    weights = model.WeightSet()
    for lane in range(model.LANES):
        weights.set_lane(lane, 0, 1, (-8192, -8192))
    full = window_with(1, -32768, -32768)
    total = model.lane_sum(full, weights)
    assert total == (0, model.LANES * 2 * 2048 * 8192)
    estimate = model.estimate(full, weights, 0)
    assert abs(estimate[0]) <= 32 and estimate[1] == 32767


# ---------------------------------------------------------------------------
# Solver
# ---------------------------------------------------------------------------

def random_capture(seed=1):
    rng = random.Random(seed)
    return [pack_sample(rng.randint(-12000, 12000), rng.randint(-12000, 12000))
            for _ in range(model.CAPTURE_TX)]


def column(xc, term, lag, scale=128):
    window = model.CaptureWindow(xc)
    return [(v[0] * scale, v[1] * scale) for v in window.column(term, lag)]


def test_solve_zero_tx():
    result = model.solve([0] * model.CAPTURE_TX, [(1000, -1000)] * 128, 100, 1, 256, 256,
                         model.WeightSet())
    assert (result.result, result.lag, result.delay, result.terms) == (model.RESULT_NO_TERM, 0, 91, [])


def test_solve_zero_target():
    result = model.solve(random_capture(), [(0, 0)] * 128, 60, 3, 0, 0, model.WeightSet())
    assert (result.result, result.lag, result.delay) == (model.RESULT_NO_TERM, 0, 51)


def test_solve_single_term_exact():
    xc = random_capture()
    target = column(xc, 0, 40)
    result = model.solve(xc, target, 100, 2, 256, 256, model.WeightSet())
    assert result.result == model.RESULT_COMMITTED
    assert (result.lag, result.delay, result.terms) == (40, 51, [0])
    assert result.weights == [(4096, 0)]
    assert result.stop == model.STOP_CORR_FLOOR


def test_solve_add_back_restores_target():
    xc = random_capture()
    active = model.WeightSet()
    active.set_lane(0, 0, 1, (4096, 0))
    active.delay = 51
    result = model.solve(xc, [(0, 0)] * 128, 100, 1, 256, 256, active)
    assert (result.result, result.lag, result.delay, result.terms) == (model.RESULT_COMMITTED, 40, 51, [0])
    assert result.weights == [(4096, 0)]
    assert result.stop == model.STOP_TERM_LIMIT


def test_solve_two_terms():
    xc = random_capture(3)
    first = column(xc, 0, 200, 128)
    second = column(xc, 9, 200, 128)
    target = [(a[0] + (b[0] - b[1]) // 2, a[1] + (b[0] + b[1]) // 2) for a, b in zip(first, second)]
    result = model.solve(xc, target, 250, 4, 256, 256, model.WeightSet())
    assert result.result == model.RESULT_COMMITTED
    assert (result.lag, result.delay, result.terms) == (200, 41, [0, 9])
    (w0, w1) = result.weights
    assert abs(w0[0] - 4096) <= 2 and abs(w0[1]) <= 2
    assert abs(w1[0] - 2048) <= 2 and abs(w1[1] - 2048) <= 2


def test_solve_norm_floor():
    xc = random_capture()
    result = model.solve(xc, column(xc, 0, 40), 100, 2, 256, 1 << 30, model.WeightSet())
    assert result.result == model.RESULT_NO_TERM


def test_solve_lag_range():
    xc = random_capture()
    result = model.solve(xc, column(xc, 0, 40), 20, 1, 256, 256, model.WeightSet())
    assert result.result == model.RESULT_LAG_RANGE


def test_solve_void_when_active_lag_out_of_range():
    active = model.WeightSet()
    active.set_lane(0, 0, 1, (4096, 0))
    active.delay = 400
    result = model.solve(random_capture(), [(0, 0)] * 128, 100, 1, 256, 256, active)
    assert result.result == model.RESULT_VOID


# ---------------------------------------------------------------------------
# Registers and packets
# ---------------------------------------------------------------------------

def run_packet(block, beats):
    return block.execute_packet(beats)


def test_reset_values():
    block = model.Block()
    response = run_packet(block, [(0x200D0000, True)])
    words = [word for word, _ in response]
    assert words[0] == 0x200D0000
    assert words[1] == 0x50494D00 + model.LANES
    assert words[2:11] == [0] * 9
    assert words[11:13] == [256, 256]
    assert response[-1] == (0, True)


@pytest.mark.parametrize("beats, expected", [
    ([(0x10010000, False), (5, True)], [0x12010000]),
    ([(0x10010011, False), (3, True)], [0x13010011]),
    ([(0x10010011, False), (512, True)], [0x13010011]),
    ([(0x10010100, False), (72, True)], [0x13010100]),
    ([(0x10020013, False), (3, False), (7, True)], [0x13020013]),
    ([(0x00010001, True)], [0x01010001]),
    ([(0x30020001, False), (1, False), (2, True)], [0x31020001]),
    ([(0x10000001, True)], [0x14000001]),
    ([(0x20000001, False), (1, True)], [0x24000001]),
    ([(0x20020001, False), (0, False), (0, True)], [0x24020001]),
    ([(0x10010001, True)], [0x14010001]),
    ([(0x10030004, False), (1, False), (2, True)], [0x14030004]),
    ([(0x10010001, False), (1, False), (2, True)], [0x14010001]),
    ([(0x1F01F001, False), (3, True)], [0x10010001]),
    ([(0x200100FF, True)], [0x220100FF, 0]),
    ([(0x2002000C, True)], [0x2202000C, 0, 0]),
])
def test_response_codes(beats, expected):
    response = run_packet(model.Block(), beats)
    assert [word for word, _ in response] == expected
    assert [last for _, last in response] == [False] * (len(expected) - 1) + [True]


def test_ignored_bits_and_readback():
    block = model.Block()
    run_packet(block, [(0x10020100, False), (0xFFFFFF47, False), (0xFFFFFFFF, True)])
    run_packet(block, [(0x10010008, False), (0x7FF31A5E, True)])
    assert [w for w, _ in run_packet(block, [(0x20020100, True)])][1:] == [0x147, 0x3FFF3FFF]
    assert [w for w, _ in run_packet(block, [(0x20010008, True)])][1:] == [0x00031A52]


def leave_reset(block):
    # Packets sent before the core leaves reset would be wiped
    block.step(idle_port())
    block.step(idle_port())


def test_busy_refusals():
    block = model.Block()
    leave_reset(block)
    assert run_packet(block, [(0x1001000C, False), (1, True)])[0][0] == 0x1001000C
    assert run_packet(block, [(0x10010008, False), (0x80000000, True)])[0][0] == 0x15010008
    block.step(idle_port())
    assert block.pending == 1
    block.step(idle_port(strobe=1))
    assert block.pending == 0
    assert run_packet(block, [(0x10010008, False), (0x80000001, True)])[0][0] == 0x10010008
    assert block.status_word() == 0xC0000001
    for address in (0x008, 0x00C, 0x010, 0x100, 0x101):
        data = 0x80000000 if address == 0x008 else 1
        assert run_packet(block, [(0x10010000 | address, False), (data, True)])[0][0] >> 24 == 0x15
    assert run_packet(block, [(0x10010008, False), (0x00020013, True)])[0][0] == 0x10010008


def test_term_limit_range():
    block = model.Block()
    leave_reset(block)
    for limit, status in ((model.LANES, 0), (model.LANES + 1, 3), (15, 3)):
        response = run_packet(block, [(0x10010008, False), (limit << 16, True)])
        assert response[0][0] == 0x10010008 | (status << 24)
    run_packet(block, [(0x10010008, False), (0x80000002, True)])
    assert block.solver.term_limit == model.LANES


# ---------------------------------------------------------------------------
# Cycle model
# ---------------------------------------------------------------------------

def idle_port(rst_n=1, strobe=0, tx_branch=0):
    return model.Port(rst_n, strobe, 0, tx_branch, 0, 0, 0, 0)


def rx_port(data, branch=0, rst_n=1):
    return model.Port(rst_n, 0, 0, 0, 0, 1, branch, data)


def test_first_accepted_sample_after_reset():
    block = model.Block()
    outputs = [block.step(rx_port(pack_sample(cycle + 1, 0))) for cycle in range(10)]
    assert outputs[5] == (0, 0, 0)
    assert outputs[6] == (1, 0, pack_sample(3, 0))


def test_reset_in_mid_traffic():
    block = model.Block()
    for _ in range(8):
        block.step(rx_port(pack_sample(7, 7), branch=2))
    assert block.step(rx_port(pack_sample(7, 7), branch=2, rst_n=0)) == (1, 2, pack_sample(7, 7))
    outputs = [block.step(rx_port(pack_sample(cycle, 0), branch=1)) for cycle in range(10)]
    assert outputs[0] == (0, 0, 0)
    assert outputs[5] == (0, 0, 0)
    assert outputs[6] == (1, 1, pack_sample(2, 0))


def test_hold_when_not_valid():
    block = model.Block()
    ports = [idle_port()] * 2 + [rx_port(pack_sample(5, -5), branch=3)] + [idle_port()] * 6
    outputs = [block.step(port) for port in ports]
    assert outputs[6] == (1, 3, pack_sample(5, -5))
    assert outputs[7] == (0, 3, pack_sample(5, -5))
    assert outputs[8] == (0, 3, pack_sample(5, -5))


def pass_stage_delay(block):
    # A staged write reaches the strobe two cycles after its issue
    block.step(idle_port())
    block.step(idle_port())


def test_nco_runs_on_every_slot_of_its_branch():
    block = model.Block()
    leave_reset(block)
    run_packet(block, [(0x10010004, False), (0x40000000, True)])
    pass_stage_delay(block)
    block.step(idle_port(strobe=1, tx_branch=1))
    for cycle in range(8):
        block.step(idle_port(tx_branch=cycle % 4))
    assert block.nco[0] == 2 * 0x40000000
    assert block.nco[1] == 0


@pytest.mark.parametrize("offset, applied", [(0, False), (1, False), (2, True), (3, True)])
def test_staged_enable_waits_two_cycles_for_a_strobe(offset, applied):
    block = model.Block()
    leave_reset(block)
    run_packet(block, [(0x10010001, False), (0x5, True)])
    assert [w for w, _ in run_packet(block, [(0x20010001, True)])][1:] == [0x5]
    for _ in range(offset):
        block.step(idle_port())
    block.step(idle_port(strobe=1))
    assert block.active_enable == (0x5 if applied else 0)
    block.step(idle_port())
    block.step(idle_port(strobe=1))
    assert block.active_enable == 0x5


@pytest.mark.parametrize("offset, applied", [(0, False), (1, False), (2, True)])
def test_staged_step_waits_two_cycles_for_a_strobe(offset, applied):
    block = model.Block()
    leave_reset(block)
    run_packet(block, [(0x10010006, False), (0x40000000, True)])
    for _ in range(offset):
        block.step(idle_port())
    block.step(idle_port(strobe=1))
    assert block.active_step[2] == (0x40000000 if applied else 0)


def test_strobe_copies_the_older_of_two_staged_values():
    block = model.Block()
    leave_reset(block)
    run_packet(block, [(0x10010001, False), (0x3, True)])
    block.step(idle_port())
    run_packet(block, [(0x10010001, False), (0xC, True)])
    block.step(idle_port())
    block.step(idle_port(strobe=1))
    assert block.active_enable == 0x3
    block.step(idle_port(strobe=1))
    assert block.active_enable == 0xC


def test_core_reset_drops_a_staged_write():
    block = model.Block()
    leave_reset(block)
    run_packet(block, [(0x10010001, False), (0xF, True)])
    block.step(idle_port(rst_n=0))
    for _ in range(4):
        block.step(idle_port())
    block.step(idle_port(strobe=1))
    assert block.active_enable == 0


def enable_branch_zero(block, delay, weights):
    leave_reset(block)
    for lane, (term, weight) in enumerate(weights):
        block.shadow[0].set_lane(lane, term, 1, weight)
    block.shadow[0].delay = delay
    run_packet(block, [(0x10010001, False), (1, True)])
    run_packet(block, [(0x1001000C, False), (1, True)])
    pass_stage_delay(block)
    strobe = block.cycle
    block.step(idle_port(strobe=1))
    return strobe


def test_pairing_and_history():
    # Constant TX of 0.5, term 0 at 1.0, delay 4: the estimate is 0.125 once
    # the history count reaches D + 10 = 14 samples
    block = model.Block()
    strobe = enable_branch_zero(block, 4, [(0, (4096, 0))])
    outputs = {}
    for cycle in range(strobe + 1, strobe + 198):
        tx_valid = int((cycle - strobe) % 4 == 1)
        port = model.Port(1, 0, tx_valid, 0, pack_sample(16384, 0) if tx_valid else 0, 1, 0, 0)
        outputs[cycle] = block.step(port)
    first_valid_tx = strobe + 1 + 4 * 13
    assert outputs[first_valid_tx + 38 + 4] == (1, 0, 0)
    assert outputs[first_valid_tx + 39 + 4] == (1, 0, pack_sample(-4096, 0))


def test_disabled_branch_passes_rx():
    block = model.Block()
    enable_branch_zero(block, 4, [(0, (4096, 0))])
    for cycle in range(3, 150):
        tx_valid = int(cycle % 4 == 3)
        block.step(model.Port(1, 0, tx_valid, 0, pack_sample(16384, 0) if tx_valid else 0, 0, 0, 0))
    run_packet(block, [(0x10010001, False), (0, True)])
    pass_stage_delay(block)
    strobe = block.cycle
    outputs = {}
    for cycle in range(strobe, strobe + 12):
        port = model.Port(1, int(cycle == strobe), 0, 0, 0, 1, 0, pack_sample(100, 0))
        outputs[cycle] = block.step(port)
    assert outputs[strobe + 4] == (1, 0, pack_sample(100 - 4096, 0))
    assert outputs[strobe + 5] == (1, 0, pack_sample(100, 0))


def test_delay_switch_restarts_history():
    block = model.Block()
    enable_branch_zero(block, 4, [(0, (4096, 0))])
    for cycle in range(3, 200):
        tx_valid = int(cycle % 4 == 3)
        block.step(model.Port(1, 0, tx_valid, 0, pack_sample(16384, 0) if tx_valid else 0, 0, 0, 0))
    block.shadow[0].delay = 20
    run_packet(block, [(0x1001000C, False), (1, True)])
    block.step(idle_port())
    block.step(idle_port(strobe=1))
    assert block.branches[0].count == 20
    valid = []
    for cycle in range(12):
        block.step(model.Port(1, 0, 1, 0, pack_sample(16384, 0), 0, 0, 0))
        valid.append(block.branches[0].count >= 30)
    assert valid == [False] * 9 + [True] * 3


def test_delay_switch_at_count_equal_to_new_delay():
    block = model.Block()
    enable_branch_zero(block, 4, [(0, (4096, 0))])
    for _ in range(21):
        block.step(model.Port(1, 0, 1, 0, pack_sample(16384, 0), 0, 0, 0))
    assert block.branches[0].count == 21
    block.shadow[0].delay = 21
    run_packet(block, [(0x1001000C, False), (1, True)])
    block.step(idle_port())
    block.step(idle_port(strobe=1))
    assert block.branches[0].count == 21
    valid = []
    for cycle in range(11):
        block.step(model.Port(1, 0, 1, 0, pack_sample(16384, 0), 0, 0, 0))
        valid.append(block.branches[0].count >= 31)
    assert valid == [False] * 9 + [True] * 2


def test_commit_of_unchanged_shadow_keeps_estimate():
    rng = random.Random(11)
    samples = [pack_sample(rng.randint(-9000, 9000), rng.randint(-9000, 9000)) for _ in range(400)]
    runs = []
    for recommit in (False, True):
        block = model.Block()
        enable_branch_zero(block, 7, [(0, (2048, -1024)), (25, (-1500, 700))])
        outputs = []
        for cycle, word in enumerate(samples):
            strobe = int(recommit and cycle == 200)
            if recommit and cycle == 199:
                run_packet(block, [(0x1001000C, False), (1, True)])
            outputs.append(block.step(model.Port(1, strobe, 1, 0, word, 1, 0, 0)))
        assert len(block.log["switch"]) == 1 + recommit
        runs.append(outputs)
    assert runs[0] == runs[1]
    assert any(data for _, _, data in runs[0][250:])


def test_commit_in_a_strobe_cycle_waits_for_the_next_strobe():
    block = model.Block()
    enable_branch_zero(block, 7, [(0, (2048, 0))])
    run_packet(block, [(0x10010100, False), (0x101, True)])
    block.step(idle_port())
    run_packet(block, [(0x1001000C, False), (1, True)])
    block.step(idle_port(strobe=1))
    assert len(block.log["switch"]) == 1
    assert run_packet(block, [(0x20010003, True)])[1] == (1, True)
    assert block.active[0].terms[0] == 0
    block.step(idle_port())
    block.step(idle_port(strobe=1))
    assert [cycle for cycle, _ in block.log["switch"]][1:] == [block.cycle - 1]
    assert block.pending == 0
    assert block.active[0].terms[0] == 1


def test_commit_before_a_strobe_switches_at_it():
    block = model.Block()
    enable_branch_zero(block, 7, [(0, (2048, 0))])
    run_packet(block, [(0x1001000C, False), (1, True)])
    block.step(idle_port())
    block.step(idle_port(strobe=1))
    assert len(block.log["switch"]) == 2
    assert block.pending == 0


def test_in_use_bit_comes_from_the_term_word():
    block = model.Block()
    run_packet(block, [(0x10020100, False), (0x105, False), (0x00000100, True)])
    assert block.shadow[0].use[0] == 1
    run_packet(block, [(0x10020100, False), (0x005, False), (0x00000100, True)])
    assert block.shadow[0].use[0] == 0
    assert block.shadow[0].weights[0] == (0x100, 0)


def test_capture_offset_and_pairing():
    # Branch 0 enabled by a strobe at cycle 4, start with B = 48 and K = 1,
    # capture strobe at cycle 10: m0 is the sample of cycle 12 (index 1), and
    # the first residual pairs with sample m0 + 48 of cycle 204, on RX in
    # cycle 245
    block = model.Block()
    rng = random.Random(5)
    leave_reset(block)
    run_packet(block, [(0x10010001, False), (1, True)])
    pass_stage_delay(block)
    block.step(idle_port(strobe=1))
    run_packet(block, [(0x10010008, False), (0x80010300, True)])
    for cycle in range(5, 2700):
        branch = cycle % 4
        tx = pack_sample(rng.randint(-9000, 9000), rng.randint(-9000, 9000))
        block.step(model.Port(1, int(cycle == 10), 1, branch, tx, 1, (cycle - 41) % 4, 0))
    solve = block.solves[-1]
    assert solve["capture_strobe"] == 10
    assert solve["delta"] == 48
    assert solve["pairings"][0] == 49
    assert solve["pairings"] == list(range(solve["pairings"][0], solve["pairings"][0] + 128))
    assert block.solver.state == "compute"


# ---------------------------------------------------------------------------
# Generated cases
# ---------------------------------------------------------------------------

def test_committed_cases_are_current():
    script = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                          "model", "make_cases.py")
    result = subprocess.run([sys.executable, script, "--check"], capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
