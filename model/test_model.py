#!/usr/bin/env python3
"""Saluda-SCE model self-test"""

import os
import sys

# Keep the numerical library's thread pool small on a shared machine
os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import saluda_model as model

# Expected mag20 of a path at 1024(1+j); --bad corrupts it to show that a wrong value fails
FULL_SCALE_MAG20 = 270336


def check(actual, expected, what):
    if isinstance(actual, np.ndarray) or isinstance(expected, np.ndarray):
        same = np.array_equal(np.asarray(actual), np.asarray(expected))
    else:
        same = actual == expected
    if not same:
        raise AssertionError("%s: got %s, expected %s" % (what, actual, expected))


def table_with(entries):
    """Return table words with sl(d) = entries[d] and 0 elsewhere."""
    values = np.zeros(512, dtype=np.int64)
    for d, value in entries.items():
        values[d + 256] = value
    return model.pack_sidelobes(values) + [0] * 128


def header_window(chips, delay, amplitude_i, amplitude_q):
    """Return a 1,024-sample window whose header starts `delay` samples in."""
    before = np.zeros(delay, dtype=np.int64)
    window = np.concatenate([before, chips[model.PILOT - model.GUARD:], chips])[:model.WINDOW]
    return amplitude_i * window, amplitude_q * window


def test_magnitude():
    check(model.mag(3, -4), 4, "mag(3, -4)")
    check(model.mag(-100, 40), 115, "mag(-100, 40)")
    check(model.mag(0, 0), 0, "mag(0, 0)")
    check(model.mag(786432, 786432), 1081344, "mag of R at 1024(1+j)")
    check(model.mag20(786432, 786432), FULL_SCALE_MAG20, "mag20 of R at 1024(1+j)")
    check(model.mag(-(1 << 21), -(1 << 21)), 2883584, "mag at the 22-bit limit")


def test_lfsr_first_chips():
    seed_one = [-1] + [1] * 9 + [-1] + [1] * 6 + [-1, 1, 1, -1]
    check(list(model.lfsr_chips(1)[:21]), seed_one, "first chips of seed 1")
    seed_ones = [-1] * 10 + [1] * 7 + [-1] * 3 + [1]
    check(list(model.lfsr_chips(0x3FF)[:21]), seed_ones, "first chips of seed 0x3FF")
    check(int(model.lfsr_chips(0).min()), 1, "zero seed chips")


def test_lfsr_period():
    bits = model.lfsr_bits(0x2A5, 2046 + 10)
    check(bits[1023:2046], bits[:1023], "period 1023")
    for period in (3, 11, 31, 33, 93, 341):
        if bits[period:period + 1023] == bits[:1023]:
            raise AssertionError("sequence repeats after %d" % period)


def test_profile_full_scale_path():
    chips = model.lfsr_chips(0x155)
    window_i, window_q = header_window(chips, 10, 1024, 1024)
    profile_i, profile_q = model.profile(window_i, window_q, chips)
    check(int(profile_i[10]), 786432, "R[10] I")
    check(int(profile_q[10]), 786432, "R[10] Q")
    check(int(model.mag20(profile_i, profile_q)[10]), FULL_SCALE_MAG20, "mag20 at lag 10")
    rho = [int(np.dot(chips, np.roll(chips, -d))) for d in range(-10, 246)]
    check(profile_i, 1024 * np.array(rho), "profile against the autocorrelation")


def test_profile_definition():
    chips = model.lfsr_chips(0x1C3)
    window_i = [(n * 37) % 4096 - 2048 for n in range(model.WINDOW)]
    window_q = [2047 - (n * 53) % 4096 for n in range(model.WINDOW)]
    profile_i, profile_q = model.profile(window_i, window_q, chips)
    for k in (0, 1, 127, 255):
        sum_i = sum(window_i[256 + n] * int(chips[(n - k) % 768]) for n in range(768))
        sum_q = sum(window_q[256 + n] * int(chips[(n - k) % 768]) for n in range(768))
        check((int(profile_i[k]), int(profile_q[k])), (sum_i, sum_q), "R[%d] by the sum" % k)


def test_two_path_pursuit():
    # sl(+2) = 0.25 and sl(-2) = 1/16 at SL_SHIFT 7
    table = table_with({2: 32, -2: 8})
    profile_i = np.zeros(256, dtype=np.int64)
    profile_q = np.zeros(256, dtype=np.int64)
    profile_i[5], profile_q[5] = 1000, 0
    profile_i[7], profile_q[7] = 300, 100
    averages = np.full(256, 1000)
    result = model.pursuit(profile_i, profile_q, averages, floor=0, stop=16, detect=250,
                           tap_limit=16, sl_shift=7, table=table)

    # pass 1 leaves lag 7 at 300 - 1000 * 32 / 128 = 50, and lag 3 at -1000 * 8 / 128 = -62
    check(result.taps, [(5, 1000, 0), (7, 50, 100)], "taps")
    check(result.detected, True, "detected at level 250")

    # pass 2 subtracts (50, 100) from lag 5 (1/16) and lag 9 (1/4), then stops at level 15
    check((int(result.residual_i[5]), int(result.residual_q[5])), (-3, -6), "lag 5 residual")
    check((int(result.residual_i[9]), int(result.residual_q[9])), (-12, -25), "lag 9 residual")
    check((int(result.residual_i[3]), int(result.residual_q[3])), (-62, 0), "lag 3 residual")
    check(result.levels, [250, 29], "pick levels")


def test_repeated_lag():
    # sl(+1) = sl(-1) = 13, about 0.1 at SL_SHIFT 7
    table = table_with({1: 13, -1: 13})
    profile_i = np.zeros(256, dtype=np.int64)
    profile_q = np.zeros(256, dtype=np.int64)
    profile_i[10] = 1000
    profile_i[11] = 900
    averages = np.zeros(256, dtype=np.int64)
    averages[10] = averages[11] = 500
    result = model.pursuit(profile_i, profile_q, averages, floor=0, stop=1, detect=0,
                           tap_limit=16, sl_shift=7, table=table)

    # pass 3 gives lag 11 the gain 0 - floor(-81 * 13 / 128) = 9, not 8
    check([pick[:2] for pick in result.picks], [(10, 1000), (11, 799), (10, -81), (11, 9)], "picks")
    check(result.taps, [(10, 919, 0), (11, 808, 0)], "taps")


def test_pursuit_limits():
    table = table_with({})
    profile_i = np.arange(256, dtype=np.int64) * 100
    profile_q = np.zeros(256, dtype=np.int64)
    averages = np.full(256, 10)
    result = model.pursuit(profile_i, profile_q, averages, 0, 0, 0, 0, 7, table)
    check(result.taps, [], "no taps at TAP_LIMIT 0")
    result = model.pursuit(profile_i, profile_q, averages, 0, 0, 0, 31, 7, table)
    check(len(result.picks), 16, "TAP_LIMIT 31 acts as 16")
    check(result.taps[0][0], 255, "strongest lag first")
    result = model.pursuit(profile_i, profile_q, averages, 10, 0, 0, 16, 7, table)
    check(result.taps, [], "no lag above the floor")
    equal_i = np.full(256, 500, dtype=np.int64)
    result = model.pursuit(equal_i, profile_q, averages, 0, 0, 0, 2, 7, table)
    check([tap[0] for tap in result.taps], [0, 1], "lowest lag wins a tie")


def test_move_rounding():
    check(model.move(41, 32, 6), 4, "difference 9 at step 6")
    check(model.move(23, 32, 6), -4, "difference -9 at step 6")
    check(model.move(35, 32, 64), 0, "difference 3")
    check(model.move(100, 32, 64), 64, "difference 68 at step 64")
    check(model.move(0, 32, 30), -28, "difference -32 at step 30")
    check(model.move(95, 32, 255), 60, "difference 63")


def test_averaging():
    previous = np.arange(256) * 4
    magnitude = np.full(256, 3)
    check(model.average(magnitude, previous, True, 0, 3), magnitude, "restart")
    result = model.average(magnitude, previous, False, 0, 1)
    check(int(result[0]), 1, "0 + ((3 - 0) >>> 1)")
    check(int(result[3]), 7, "12 + ((3 - 12) >>> 1) rounds toward minus infinity")
    result = model.average(magnitude, previous, False, 8, 0)
    check(int(result[0]), 3, "alpha 0 takes the magnitude")
    result = model.average(magnitude, previous, False, 8, 7)
    check(int(result[0]), 31, "lag 0 reads lag 8 of the last frame, 32 + (-29 >>> 7)")
    check(int(result[250]), 3, "lag shifted in from outside")


def test_sidelobe_addressing():
    words = [0] * 256
    words[0] = 0x000000F0
    words[64] = 0x00002200
    words[127] = 0x7F000000
    check(model.sidelobe(words, -256), -16, "sl(-256) in word 0, byte 0")
    check(model.sidelobe(words, 1), 0x22, "sl(1) in word 64, byte 1")
    check(model.sidelobe(words, 255), 127, "sl(255) in word 127, byte 3")


def test_words():
    word = model.header_word(0x1234, 268, 16, True, True, False, True)
    check(word, 0x00000B10010C1234, "header word")
    check(model.tap_word(33, -1, 5), 0x80000005FFFFFF21, "tap word")


def test_registers():
    saluda = model.Saluda()
    check(saluda.apb_read(model.ADDR_ID), (model.ID_VALUE, False), "ID")
    check(saluda.apb_read(model.ADDR_PURSUIT), (0x3710, False), "PURSUIT reset")
    check(saluda.apb_read(model.ADDR_TRACK), (0x44020, False), "TRACK reset")
    check(saluda.apb_write(0x040, 1), True, "unmapped write refused")
    check(saluda.apb_read(0xC00), (0, True), "unmapped read refused")
    saluda.apb_write(model.ADDR_SEED0, 0xFFFFFFFF)
    check(saluda.apb_read(model.ADDR_SEED0), (0x3FF, False), "SEED0 field")
    saluda.apb_write(0xBFC, 0x12345678)
    check(saluda.apb_read(0xBFC), (0x12345678, False), "SLTAB1 word 255")


def run_frames(discarded=(), skipped=(), scales=(1, 2, 1, 1)):
    """Run windows of one path at lag 20 through the frame-level model, four by default."""
    saluda = model.Saluda(discarded=discarded, skipped=skipped)
    chips = model.lfsr_chips(0x2A5)
    for table in (model.ADDR_SLTAB0, model.ADDR_SLTAB1):
        for word in range(128):
            saluda.apb_write(table + 4 * word, 0)
    for address, data in ((model.ADDR_SEED0, 0x2A5), (model.ADDR_SEED1, 0x2A5),
                          (model.ADDR_FRAME_LEN, 1280), (model.ADDR_STOP, 10000),
                          (model.ADDR_TRACK, 20 | 64 << 8 | 4 << 16),
                          (model.ADDR_CTRL, 1)):
        saluda.apb_write(address, data)
    for scale in scales:
        window_i, window_q = header_window(chips, 20, int(100 * scale), int(-50 * scale))
        saluda.samples(np.concatenate([window_i, np.zeros(256, dtype=np.int64)]),
                       np.concatenate([window_q, np.zeros(256, dtype=np.int64)]))
    return saluda


def test_frames():
    saluda = run_frames()
    check(saluda.apb_read(model.ADDR_FRAME_COUNT), (4, False), "FRAME_COUNT")
    check(saluda.words[0], model.header_word(0, 0, 1, True, False, False, True), "first header")
    check(saluda.words[1], model.tap_word(20, 76800, -38400), "first tap")
    check(saluda.words[2], model.header_word(1, 0, 1, True, True, False, False), "second header")
    check([frame["action"] for frame in saluda.frames], ["lock", "hold", "hold", "hold"], "actions")


def test_discard():
    kept = run_frames()
    saluda = run_frames(discarded={1})
    check(len(saluda.words), 6, "three lists")
    check(saluda.words[2] >> 42 & 1, 1, "overrun bit after the discarded window")
    check(saluda.words[4] >> 42 & 1, 0, "overrun bit cleared")
    frame = saluda.frames[2]
    magnitude = model.mag20(frame["profile_i"], frame["profile_q"])
    expected = model.average(magnitude, saluda.frames[0]["averages"], False, 0, 3)
    check(frame["averages"], expected, "frame 2 averages from frame 0")
    if np.array_equal(kept.frames[2]["averages"], expected):
        raise AssertionError("the discarded window would not have changed the averages")
    skipped = run_frames(skipped={1})
    check([frame["frame"] for frame in skipped.frames], [0, 1, 2, 3], "skipped window numbered")
    check(skipped.words[2] >> 42 & 1, 1, "overrun bit after the skipped window")


def test_list_info():
    saluda = model.Saluda()
    check(saluda.apb_read(model.ADDR_LIST_INFO), (0, False), "LIST_INFO reset")
    check(saluda.apb_write(model.ADDR_LIST_INFO, 0xFFFFFFFF), False, "LIST_INFO write completes")
    check(saluda.apb_read(model.ADDR_LIST_INFO), (0, False), "LIST_INFO ignores writes")
    check(model.list_info(16, True, 0xFFFFF), 0xFFFFF110, "LIST_INFO fields")

    # R[20] = 768 (100 - 50j) gives mag 91,200 and PEAK 22,800
    saluda = run_frames()
    check(saluda.apb_read(model.ADDR_LIST_INFO), (model.list_info(1, True, 22800), False), "LIST_INFO after four lists")
    saluda.reset()
    check(saluda.apb_read(model.ADDR_LIST_INFO), (0, False), "LIST_INFO after reset")

    # a fifth of the amplitude leaves tap 0 at PEAK 4,560, below STOP, so the list has no tap
    saluda = run_frames(scales=(1, 0.2))
    check(saluda.words[2], model.header_word(1, 0, 0, False, True, False, False), "header without taps")
    check(saluda.apb_read(model.ADDR_LIST_INFO), (0, False), "LIST_INFO of a list without taps")
    check(saluda.frames[1]["list_info"], 0, "figures in the frame record")


def test_check_catches_wrong_value():
    try:
        check(model.mag20(786432, 786432), FULL_SCALE_MAG20 - 1, "deliberately wrong mag20")
    except AssertionError:
        return
    raise AssertionError("a wrong expected value was accepted")


def main():
    global FULL_SCALE_MAG20
    if "--bad" in sys.argv[1:]:
        FULL_SCALE_MAG20 -= 1
        print("Expecting failures: the full-scale mag20 is set to %d" % FULL_SCALE_MAG20)
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = 0
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failed += 1
            print("FAIL %s: %s" % (name, error))
        else:
            passed += 1
            print("PASS %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
