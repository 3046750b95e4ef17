#!/usr/bin/env python3
"""Self-test of the reference model, its committed vectors and the tracking run."""

import filecmp
import math
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import afc_model as afc
import gen_loop_cases
import gen_tables
import mast_pass


# tables

def test_sincos_table():
    assert len(afc.COS_TABLE) == len(afc.SIN_TABLE) == 1024
    for k in range(1024):
        c, s = afc.COS_TABLE[k], afc.SIN_TABLE[k]
        assert abs(c) + abs(s) <= 126, k
        assert -89 <= c <= 89 and -89 <= s <= 89, k
        assert c == afc.SIN_TABLE[(k + 256) % 1024], k
    assert (afc.COS_TABLE[0], afc.SIN_TABLE[0]) == (89, 0)
    assert (afc.COS_TABLE[128], afc.SIN_TABLE[128]) == (63, 63)
    assert (afc.COS_TABLE[768], afc.SIN_TABLE[768]) == (0, -89)
    assert afc.COS_TABLE[512] == -89


def test_recip_table():
    assert len(afc.RECIP_TABLE) == 128
    assert afc.RECIP_TABLE[0] == 32768
    assert afc.RECIP_TABLE[127] == 16448
    assert afc.RECIP_TABLE[28] == 26887
    for m in range(127):
        assert afc.RECIP_TABLE[m] > afc.RECIP_TABLE[m + 1]
    assert all(0 < r < (1 << 16) for r in afc.RECIP_TABLE)


def test_committed_vectors():
    folder = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    with tempfile.TemporaryDirectory() as scratch:
        gen_tables.main([scratch])
        gen_loop_cases.main([scratch])
        names = sorted(os.listdir(scratch))
        assert len(names) == 6
        for name in names:
            assert filecmp.cmp(os.path.join(scratch, name), os.path.join(folder, name), shallow=False), name


# lane arithmetic

def test_lane_arithmetic():
    assert afc.chip_phase(0, 4094, 1, 1 << 26) == 3 << 26
    assert afc.table_index(3 << 26) == 768
    assert afc.chip_phase(5, 2, 0, 0xFFFFFFD) == (1 << 28) - 1
    sample = afc.sample_index(300, 1, 5)
    assert sample == 173
    assert afc.buffer_address(sample) == 43
    assert afc.byte_select(sample, 1) == 3
    assert afc.decode_byte(0x8F) == (-1, -8)
    assert afc.derotate(7, -8, 63, 63) == (-63, -945)
    chip = afc.top_chip(afc.global_user(15, 3, 2), 5, 1, -63, -945)
    assert afc.split_chip(chip) == {"user": 0xFE, "path": 5, "antenna": 1, "i": -63, "q": -945}


def test_base_roll():
    assert afc.roll_base((1 << 28) - 5, 2560, 0xFFFFFFD) == (1 << 28) - 7685
    assert afc.roll_base(7, 4096, 1 << 16) == 7


# loop arithmetic

def test_pilot_arithmetic():
    assert afc.pilot_product(3, 4, 5, -2) == 26
    assert afc.pilot_power(3, 4) == 25
    assert afc.pilot_power(-32768, -32768) == 1 << 31
    assert afc.accumulate(0xFFFFFF00, 7, -300, 25) == (0xFFFFFEFE, 7)
    assert afc.accumulate(0xFFFFFF00, 7, -300, 25, diff_en=0) == (0xFFFFFF00, 7)
    assert afc.accumulate(0xFFFFFFFF, 0xFFFFFFFF, 256, 256) == (0, 0)


def test_slot_end():
    assert afc.exponent_mantissa(1) == (0, 0)
    assert afc.exponent_mantissa(300) == (8, 22)
    assert afc.exponent_mantissa(0x80000000) == (31, 0)
    assert afc.exponent_mantissa(0xFF000000) == (31, 127)
    assert afc.loop_error(1000, 300) == (109226, 8, 22, 27962)
    assert afc.loop_error(0xFFFFFC18, 300)[0] == -109227
    assert afc.loop_error(2000, 300)[0] == 131071
    assert afc.loop_error(0x80000000, 1)[0] == -131072
    assert afc.loop_error(5, 0) == (0, 0, 0, 0)


def test_loop_filter():
    assert afc.loop_filter(16000, 1000, -109227, 0, 3) == (-857816, -60441)
    assert afc.loop_filter((1 << 31) - 10, 0, 131071, 7, 7) == ((1 << 31) - 1, (1 << 27) - 1)
    assert afc.loop_filter(-(1 << 31), 0, -131072, 7, 7) == (-(1 << 31), -(1 << 27))
    assert afc.loop_filter(160, 10, 5000, 2, 3, integ_en=0) == (160, 10 + 1250)


def test_loop_slot():
    loop = afc.LoopModel(users=8, kp=0, ki=3)
    assert loop.restart(3, 100) == {"user": 3, "word": 100, "old": 100, "restart": 1}
    assert loop.pilot(3, 0, 0, 100, 0) is None
    update = loop.pilot(3, 0, 0, 0, 100, last=1)
    assert (update["sum_s"], update["sum_p"], update["e"], update["recip"]) == (39, 78, 6, 26887)
    assert (update["err"], update["integ"], update["word"], update["old"]) == (16384, 132672, 9316, 100)
    assert loop.users[3].sum_s == 0 and loop.users[3].sum_p == 0

    assert loop.pilot_word(afc.make_pilot(3, 6, 0, 1, 1)) is None
    assert loop.sts_range == 1


# B stepping

def test_b_new_path():
    for stepping in ("A", "B"):
        loop = afc.LoopModel(users=4, kp=0, ki=3, stepping=stepping)
        loop.restart(1, 0)
        loop.pilot(1, 0, 0, 1000, 0)
        loop.pilot(1, 2, 1, 500, 0)
        assert loop.pilot(1, 2, 1, 0, 700, new_path=1) is None
        assert loop.users[1].prev[2][1] == (0, 700)
        if stepping == "A":
            assert (loop.users[1].sum_s, loop.users[1].sum_p) == (1367, 6796)
        else:
            assert (loop.users[1].sum_s, loop.users[1].sum_p) == (0, 4882)

    # a new-path pilot that ends its slot: the slot end sees the earlier pilots alone
    loop = afc.LoopModel(users=4, kp=0, ki=3, stepping="B")
    loop.restart(2, 0)
    loop.pilot(2, 0, 0, 1000, 0)
    loop.pilot(2, 0, 0, 0, 1000)
    update = loop.pilot(2, 1, 0, 30000, -30000, last=1, new_path=1)
    assert (update["sum_s"], update["sum_p"]) == (3906, 7812)
    assert loop.users[2].prev[1][0] == (30000, -30000)
    assert (loop.users[2].sum_s, loop.users[2].sum_p) == (0, 0)

    # alone in its slot it leaves S' = P' = 0, so err = 0
    update = loop.pilot(2, 3, 1, 20000, 20000, last=1, new_path=1)
    assert (update["sum_s"], update["sum_p"], update["err"]) == (0, 0, 0)
    assert update["word"] == update["integ"] >> 4

    # the next pilot of that path and antenna is differenced against the stored symbol
    update = loop.pilot(2, 1, 0, 30000, 30000, last=1)
    assert update["sum_s"] == afc.pilot_product(30000, 30000, 30000, -30000) >> 8


def symbol_of_power(power_sum):
    """A symbol whose power adds exactly power_sum to P, as negative components."""
    low = power_sum << 8
    for sym_i in range(min(math.isqrt(low + 255), 32768), -1, -1):
        sym_q = math.isqrt(max(low - sym_i * sym_i, 0))
        if sym_i * sym_i + sym_q * sym_q < low:
            sym_q += 1
        if sym_q <= 32768 and sym_i * sym_i + sym_q * sym_q <= low + 255:
            return -sym_i, -sym_q
    raise ValueError(power_sum)


def b_slot(loop, user, power_sum):
    """A slot whose P' is exactly power_sum, and the integrator before its slot end."""
    loop.pilot(user, 5, 0, 0, -32768, last=1)
    integ = loop.users[user].integ
    while power_sum - loop.users[user].sum_p > 1 << 23:
        loop.pilot(user, 4, 0, -32768, -32768)
    if power_sum - loop.users[user].sum_p > 1 << 22:
        loop.pilot(user, 4, 0, *symbol_of_power((power_sum - loop.users[user].sum_p) // 2))
    sym_i, sym_q = symbol_of_power(power_sum - loop.users[user].sum_p)
    return integ, loop.pilot(user, 5, 0, sym_i, sym_q, last=1)


def test_b_squelch():
    cases = [
        (0, 1, True), (1, 1, False), (1, 2, True), (1, 3, True),
        (16, 65535, False), (16, 65536, True), (16, 65537, True),
        (31, (1 << 31) - 1, False), (31, 1 << 31, True), (31, (1 << 31) + (1 << 20), True),
    ]
    for squelch, power_sum, updates in cases:
        loop = afc.LoopModel(users=1, kp=0, ki=7, squelch=squelch, stepping="B")
        loop.restart(0, 0x1234)
        integ, update = b_slot(loop, 0, power_sum)
        assert update["sum_p"] == power_sum, (squelch, power_sum)
        assert update["err"] != 0, (squelch, power_sum)
        expected = afc.saturate(integ + (update["err"] << 7), 32) if updates else integ
        assert update["integ"] == expected == loop.users[0].integ, (squelch, power_sum)

    # a squelch written in mid-slot counts only at the slot end
    loop = afc.LoopModel(users=1, kp=0, ki=7, squelch=0, stepping="B")
    loop.restart(0, 0)
    loop.pilot(0, 0, 0, 0, -32768, last=1)
    integ = loop.users[0].integ
    loop.pilot(0, 0, 0, 1000, 0)
    loop.squelch = 31
    assert loop.pilot(0, 0, 0, 0, 1000, last=1)["integ"] == integ


def test_b_held_slot():
    loop = afc.LoopModel(users=2, kp=2, ki=7, squelch=20, stepping="B")
    loop.restart(0, 0x1234)
    loop.pilot(0, 0, 0, 0, -32768, last=1)
    integ = loop.users[0].integ
    update = loop.pilot(0, 0, 0, 4096, 0, last=1)
    assert update["e"] == 16 and update["err"] != 0
    assert update["integ"] == integ == loop.users[0].integ
    assert update["word"] == afc.saturate((integ >> 4) + ((update["err"] << 2) >> 4), 28)
    assert update["old"] != update["word"]

    # the same slot with the squelch met updates, and A ignores the squelch
    for squelch, stepping in ((16, "B"), (20, "A")):
        other = afc.LoopModel(users=2, kp=2, ki=7, squelch=squelch, stepping=stepping)
        other.restart(0, 0x1234)
        other.pilot(0, 0, 0, 0, -32768, last=1)
        assert other.users[0].integ == integ
        result = other.pilot(0, 0, 0, 4096, 0, last=1)
        assert result["integ"] == afc.saturate(integ + (update["err"] << 7), 32)


def test_a_is_default():
    loop = afc.LoopModel(users=2)
    assert loop.stepping == "A" and loop.squelch == 0
    loop.restart(0, 0)
    loop.pilot(0, 0, 0, 100, 0)
    loop.pilot(0, 0, 0, 0, 100, new_path=1)
    assert loop.users[0].sum_s == 39


# closed loop

def test_tracking_converges():
    true_hz, applied_hz = mast_pass.run_pass(afc.KP_RESET, afc.KI_RESET, seconds=0.3)
    result = mast_pass.summary(true_hz, applied_hz)
    assert result["acquired"]
    assert result["acquisition_ms"] < 60.0
    assert abs(result["mean_hz"]) < 10.0
    assert result["rms_hz"] < 30.0


def test_unstable_gain_detected():
    true_hz, applied_hz = mast_pass.run_pass(7, afc.KI_RESET, seconds=0.1, snr_db=40.0)
    result = mast_pass.summary(true_hz, applied_hz)
    assert not result["acquired"] or result["rms_hz"] > 1000.0


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"pass  {test.__name__}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {test.__name__}: {type(error).__name__} {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
