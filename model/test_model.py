#!/usr/bin/env python3
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import vce_model as m

NC = 32


def symbols_from_codes(codes):
    value = 0
    for i, code in enumerate(codes):
        value |= code << (2 * i)
    return value


def loaded_lane(phases):
    lane = m.Lane(NC)
    for p in phases:
        for s in range(NC // 4):
            lane.load(p, s, 0)
    return lane


def check_term_products():
    codes = [2] * 16
    codes[3], codes[4], codes[5] = 0, 3, 1            # levels -3, +3, -1
    x = m.term_products(m.symbol_levels(symbols_from_codes(codes)), 40)
    assert x[3] == -3 and x[4] == 3 and x[5] == -1 and x[0] == 1
    assert x[16] == 9 and x[17] == -9 and x[18] == -3 and x[19] == 9
    assert x[22] == 27 and x[23] == 9 and x[28] == -27 and x[29] == -1
    assert x[32] == 3 and x[36] == 1 and x[39] == 9
    assert all(abs(v) in (1, 3, 9, 27) for v in x)


def check_error_rounding():
    # half up, then clamped to 9 bits
    assert m.round_error(128) == 1
    assert m.round_error(127) == 0
    assert m.round_error(-128) == 0
    assert m.round_error(-129) == -1
    assert m.round_error(-384) == -1
    assert m.round_error(-385) == -2
    assert m.round_error(256 * 300) == 255
    assert m.round_error(-256 * 300) == -256


def check_step_scaling():
    # half away from zero
    assert m.step_scale(1, 0) == 16 and m.step_scale(-1, 0) == -16
    assert m.step_scale(1, 5) == 1 and m.step_scale(-1, 5) == -1     # 16/32 tie
    assert m.step_scale(1, 6) == 0 and m.step_scale(-1, 6) == 0
    assert m.step_scale(3, 3) == 6 and m.step_scale(-3, 3) == -6
    assert m.step_scale(3, 5) == 2 and m.step_scale(-3, 5) == -2    # 48/32 = 1.5
    assert m.step_scale(255, 15) == 0 and m.step_scale(-256, 14) == 0
    assert m.step_scale(-256, 13) == -1 and m.step_scale(-256, 0) == -4096


def check_one_update():
    # c0 = 1.0, d0 = +3, every other symbol +1, s = 5: acc = 768,
    # e_full = 1280 - 768 = 512, err = 2, e_step = 32, c0' = 256 + 96
    codes = [2] * 16
    codes[0] = 3
    kernel = [256] + [0] * (NC - 1)
    new, err, sat = m.update(kernel, 5, symbols_from_codes(codes), 0, NC)
    assert err == 2 and not sat
    assert new[0] == 352 and new[1] == 32 and new[16] == 32 and new[31] == 32


def check_saturation():
    # acc = 32767, e_full = 32512 - 32767 = -255, err = -1, e_step = -16
    kernel = [32767] + [0] * (NC - 1)
    new, err, sat = m.update(kernel, 127, symbols_from_codes([2] * 16), 0, NC)
    assert err == -1 and not sat and new[0] == 32751
    # c0 = 32760 with d0 = -1, c1 = 32000: acc = -760, e_full = 33272,
    # err = 130, e_step = 2080, c1 + 2080 clamps
    codes = [2] * 16
    codes[0] = 1
    kernel = [32760, 32000] + [0] * (NC - 2)
    new, err, sat = m.update(kernel, 127, symbols_from_codes(codes), 0, NC)
    assert err == 130 and sat
    assert new[0] == 30680 and new[1] == 32767 and new[2] == 2080


def check_word_layout():
    kernel = list(range(-16, 16))
    word = m.pack_slice(kernel, 1)
    assert word & 0xFFFF == (-12) & 0xFFFF and (word >> 48) == (-9) & 0xFFFF
    assert m.unpack_slice(word) == [-12, -11, -10, -9]


def check_stuck_phase():
    # writes back once every eight samples
    lane = loaded_lane([9])
    flags = [lane.admit(0, 9, 0, 15)[2] for _ in range(17)]
    assert flags == [False] + [True] * 7 + [False] + [True] * 7 + [False]
    assert lane.counters()[:2] == (3, 14)


def check_phase_after_seven():
    # blocks of seven hazards and seven write-backs alternate
    lane = loaded_lane(range(7))
    flags = [lane.admit(0, i % 7, 0, 15)[2] for i in range(21)]
    assert flags == [False] * 7 + [True] * 7 + [False] * 7


def check_phase_after_eight():
    lane = loaded_lane(range(8))
    assert not any(lane.admit(0, i % 8, 0, 15)[2] for i in range(40))


def check_gap_window():
    # the window holds cycles: seven cycles back is compared, eight is not
    lane = loaded_lane([9])
    lane.admit(0, 9, 0, 15)
    for _ in range(6):
        lane.skip_cycle()
    assert lane.admit(0, 9, 0, 15)[2] is True
    lane = loaded_lane([9])
    lane.admit(0, 9, 0, 15)
    for _ in range(7):
        lane.skip_cycle()
    assert lane.admit(0, 9, 0, 15)[2] is False


def check_gap_within_seven_samples():
    # eight cycles back but only five samples back
    lane = loaded_lane(range(8))
    lane.admit(0, 0, 0, 15)
    for _ in range(3):
        lane.skip_cycle()
    for phase in range(1, 5):
        lane.admit(0, phase, 0, 15)
    assert lane.admit(0, 0, 0, 15)[2] is False


def check_hazard_fields():
    lane = loaded_lane([1])
    lane.set_kernel(1, [256] * NC)
    first = lane.admit(100, 1, 0, 0)
    second = lane.admit(100, 1, 0, 0)
    assert first[2] is False and first[0] != 0
    assert second == (0, False, True)
    assert lane.err_sum == abs(first[0]) and lane.upd_count == 1 and lane.haz_count == 1


def check_stream_order():
    lane = m.Lane(NC)
    for p in range(64):
        kernel = [0] * NC
        kernel[4] = 256                                  # level = d4
        kernel[3] = 256 * (p % 3)                        # plus (p mod 3) * d3
        lane.set_kernel(p, kernel)
    beats = lane.table_beats()
    for b in (0, 1, 7, 8, 100, 511):
        for i in range(8):
            q = 8 * (b % 8) + i
            p = b // 8
            expect = (2 * ((q >> 2) & 3) - 3) + (p % 3) * (2 * (q & 3) - 3)
            assert m.to_signed(beats[b] >> (8 * i), 8) == expect, (b, i)


def check_level_rounding():
    kernel = [0] * NC
    kernel[4] = 128                                      # 0.5 * d4
    assert m.reference_level(kernel, 3 << 2, NC) == 2    # 1.5 rounds up
    assert m.reference_level(kernel, 0, NC) == -1        # -1.5 rounds up
    kernel[22] = 32767                                   # 27 * 128 far out
    assert m.reference_level(kernel, 3 << 2, NC) == 127
    assert m.reference_level(kernel, 0, NC) == -128


def check_outer_terms_left_out():
    kernel = [0] * 40
    kernel[32] = 256
    assert m.reference_level(kernel, 0, 40) == 0


def check_generator():
    gen = m.XorShift(1)
    assert [gen.next() for _ in range(3)] == [270369, 67634689, 2647435461]


def main():
    checks = [value for name, value in globals().items() if name.startswith("check_")]
    failed = 0
    for check in checks:
        try:
            check()
        except (AssertionError, m.UnknownKernel) as error:
            failed += 1
            print(f"FAIL {check.__name__}: {error!r}")
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
