"""Self-tests of the reference model; run as python3 -m model.test_model."""

import random
import sys

from . import arith
from .arith import NUM_COEF, NTERM
from .pimc_model import Block, CaseError, KNOBS_HIGH, KNOBS_LOW, SAMPLE_INTERVAL, SAVE_WAIT
from .scenario import CMD, CTRL, SAVE_BIN, SAVE_SIG, Builder, ctrl


def test_rne():
    cases = [(3, 1, 2), (1, 1, 0), (5, 1, 2), (7, 1, 4), (-1, 1, 0), (-3, 1, -2), (-5, 1, -2), (-7, 1, -4),
             (6, 2, 2), (10, 2, 2), (14, 2, 4), (-6, 2, -2), (-10, 2, -2), (9, 2, 2), (-9, 2, -2),
             (0, 5, 0), (31, 0, 31), (-(1 << 40), 20, -(1 << 20)), ((1 << 14) - 1, 14, 1), (1 << 13, 14, 0),
             ((1 << 13) + 1, 14, 1), (3 << 13, 14, 2), (-(3 << 13), 14, -2)]
    for x, s, want in cases:
        assert arith.rne(x, s) == want, (x, s, arith.rne(x, s), want)
    rng = random.Random(1)
    for _ in range(20000):
        x = rng.randint(-(1 << 45), 1 << 45)
        s = rng.randint(1, 30)
        got = arith.rne(x, s)
        assert abs(got * (1 << s) - x) <= 1 << (s - 1)
        assert arith.rne(-x, s) == -got


def test_sat():
    assert arith.sat(32767, 16) == 32767
    assert arith.sat(32768, 16) == 32767
    assert arith.sat(-32768, 16) == -32768
    assert arith.sat(-32769, 16) == -32768
    assert arith.sat(1 << 40, 32) == (1 << 31) - 1
    assert arith.sat(-(1 << 40), 32) == -(1 << 31)
    assert arith.sat_unsigned(-1, 24) == 0
    assert arith.sat_unsigned(1 << 24, 24) == (1 << 24) - 1
    assert arith.nar15(-32768 * -32768) == 32767
    assert arith.nar15(3 << 14) == 2
    assert arith.nar15(1 << 14) == 0


def test_basis():
    half = 1 << 14
    terms = arith.basis((half, 0), (half, 0), 8)
    assert terms[0] == (4096, 0) and terms[1] == (4096, 0)
    assert terms[2] == (1024, 0) and terms[6] == (4096, 0)
    full = arith.basis((-32768, -32768), (32767, -32768), 8)
    assert all(-32768 <= v <= 32767 for t in full for v in t)
    a = (12345, -23456)
    b = (-3210, 7654)
    terms = arith.basis(a, b, 8)
    a2 = (arith.nar15(a[0] * a[0] - a[1] * a[1]), arith.nar15(2 * a[0] * a[1]))
    t0 = (arith.nar15(a2[0] * b[0] + a2[1] * b[1]), arith.nar15(a2[1] * b[0] - a2[0] * b[1]))
    assert terms[0] == t0
    assert len(arith.basis(a, b)) == NTERM


def test_output():
    coefs = [(1 << 14, 0)] + [(0, 0)] * (NUM_COEF - 1)
    tap = [(1000, -2000)] + [(0, 0)] * (NTERM - 1)
    assert arith.cleaned((5000, 5000), coefs, tap, tap) == (4000, 7000)
    coefs = [(0, 1 << 14)] + [(0, 0)] * (NUM_COEF - 1)
    assert arith.cleaned((0, 0), coefs, tap, tap) == (2000, 1000)
    big = [(32767, 32767)] * NUM_COEF
    taps = [(32767, -32768)] * NTERM
    # each product is -32767 in I, so the estimate is -32767 * NUM_COEF / 2**14
    assert arith.cleaned((-32768, 32767), big, taps, taps) == (-32768 + arith.rne(32767 * NUM_COEF, 14), 32767)
    taps = [(32767, 32767)] * NTERM
    assert arith.cleaned((-32768, 5), big, taps, taps) == (-32768, 5)
    assert arith.cleaned((7, 9), big, taps, taps, cancel=False) == (7, 9)


def test_blend():
    old = [(100, -100), (-32768, 32767)]
    new = [(300, 100), (32767, -32768)]
    for shift in range(0, 11):
        assert arith.blend(old, new, 1 << shift, shift) == new
    assert arith.blend(old, new, 1, 1) == [(200, 0), (0, -1)]
    assert arith.blend([(0, 0)], [(3, -3)], 1, 1) == [(2, -2)]


def test_interpolation():
    assert arith.interpolation_weight(20, 10, 30) == 32768
    assert arith.interpolation_weight(17, 10, 30) == 22938
    assert arith.interpolation_weight(1, 0, 3) == 21845
    assert arith.interpolation_weight(2, 0, 3) == 43691
    assert arith.interpolate(100, 200, 32768) == 150
    assert arith.interpolate(-(1 << 31), (1 << 31) - 1, 65535) == 2147418111
    assert arith.interpolate(5, 5, 12345) == 5


def test_reciprocal():
    rng = random.Random(2)
    values = [1 << 34, (1 << 35) - 1, 1 << 35, (1 << 36) - 1, (1 << 47) - 1]
    values += [((1 << 24) - 1) << 12, (((1 << 24) - 1) << 12) + (1 << 11)]
    values += [rng.randint(1 << 34, 1 << 44) for _ in range(50000)]
    for g in values:
        r, exponent, m = arith.reciprocal(g)
        assert (1 << 23) <= m < (1 << 24)
        assert abs(m * (1 << (exponent + 12)) - g) <= 1 << (exponent + 11)
        assert abs(r - (1 << 46) / m) < 1.0, (g, r, (1 << 46) / m)
        pi = rng.randint(-(1 << 31), (1 << 31) - 1)
        k = arith.sat(arith.rne(pi * r, 23 + exponent), 32)
        exact = pi * (1 << 35) / g
        assert abs(k - min(max(exact, -(1 << 31)), (1 << 31) - 1)) <= 2 + abs(exact) * 2 ** -21, (g, pi, k, exact)


def random_regressor(rng, scale=0.5):
    def sample():
        return (int(rng.uniform(-scale, scale) * 32768), int(rng.uniform(-scale, scale) * 32768))
    tap0 = arith.basis(sample(), sample())
    tap1 = arith.basis(sample(), sample())
    return list(tap0) + list(tap1), sample()


def test_hermitian():
    rng = random.Random(3)
    w = [(0, 0)] * NUM_COEF
    p = arith.initial_p()
    for _ in range(2000):
        x, d = random_regressor(rng)
        arith.rls_update(w, p, x, d, 6)
        for i in range(NUM_COEF):
            assert p[i][i][1] == 0
            for j in range(i + 1, NUM_COEF):
                assert p[j][i] == (p[i][j][0], -p[i][j][1]), (i, j, p[i][j], p[j][i])
    assert all(abs(v) < (1 << 31) - 1 for row in p for entry in row for v in entry)


def test_windup():
    zero = [(0, 0)] * NUM_COEF
    w = [(0, 0)] * NUM_COEF
    p = arith.initial_p()
    tripped = 0
    for _ in range(2000):
        info = arith.rls_update(w, p, zero, (0, 0), 6)
        tripped += info["guard"]
        worst = max(p[i][i][0] for i in range(NUM_COEF))
        assert worst < (1 << 30) + (1 << 25), worst
    assert tripped > 1000
    assert all(w_k == (0, 0) for w_k in w)


def test_rls_step():
    rng = random.Random(4)
    w = [(0, 0)] * NUM_COEF
    p = arith.initial_p()
    x, d = random_regressor(rng)
    info = arith.rls_update(w, p, x, d, 8)
    assert info["e"] == d
    assert not info["guard"]
    assert any(w_k != (0, 0) for w_k in w)


# BLOCK TIMING

def run_block(builder):
    return Block(KNOBS_LOW).run(builder.scenario)


def test_pass_timing():
    b = Builder("t", 5)
    c0 = b.power_on()
    b.traffic(c0 + 100, 4, lag=24)
    b.finish(c0 + 300)
    result = run_block(b)
    assert [t - u for u, t, _, _ in result.cln] == [16] * 4
    assert result.cln[0][0] == c0 + 124


def test_pairing_window():
    for lag, valid in [(21, True), (24, True), (27, True), (28, False), (20, False)]:
        b = Builder("t", 6)
        c0 = b.power_on()
        b.set_channel(0.4)
        b.write(c0 + 10, CTRL, ctrl(delay=24))
        b.traffic(c0 + 100, 6, lag=lag)
        b.finish(c0 + 300)
        block = Block(KNOBS_LOW)
        block.run(b.scenario)
        zero = block.count["zero"]
        if valid:
            assert zero == 1, (lag, zero)
        else:
            assert zero == 6, (lag, zero)


def test_event_timing():
    b = Builder("t", 7)
    c0 = b.power_on()
    b.event(c0 + 10, 1, 1)
    b.event(c0 + 100, 1, 1)
    b.event(c0 + 102, 2, 2)
    b.finish(c0 + 300)
    result = run_block(b)
    assert result.evt == [(c0 + 10, c0 + 14, 0), (c0 + 102, c0 + 106, 0)]


def test_sample_spacing():
    b = Builder("t", 8)
    c0 = b.power_on()
    for offset in (0, 6, 8, 15, 16):
        b.ul(c0 + 100 + offset, 0x1000)
    for offset in (0, 7, 8):
        b.ref(c0 + 200 + offset, 0x1000, 0x1000)
    b.finish(c0 + 400)
    block = Block(KNOBS_LOW)
    result = block.run(b.scenario)
    assert [u - c0 - 100 for u, _, _, _ in result.cln] == [0, 8, 16]
    assert block.count["ul_drop"] == 2 and block.count["ref_drop"] == 1


def test_recall_done():
    b = Builder("t", 9)
    c0 = b.power_on()
    b.write(c0 + 400, SAVE_SIG, 5)
    b.write(c0 + 460, SAVE_BIN, 3)
    b.write(c0 + 520, CMD, 0x100)
    b.event(c0 + 3000, 5, 3)
    b.finish(c0 + 3400)
    result = run_block(b)
    assert result.evt == [(c0 + 3000, c0 + 3000 + NUM_COEF * NUM_COEF + 16, 1)], result.evt


def test_save_abort_hold():
    for after in (0, 1):
        b = Builder("t", 10)
        c0 = b.power_on()
        t = b.traffic(c0 + 100, 150)
        command = t + 200
        b.write(command, CMD, 0x100)
        event = command + KNOBS_LOW["ahb_delay"] + SAVE_WAIT + 50
        b.event(event, 1, 1)
        uplink = event + after
        b.ref(uplink - 24, b.sample(), b.sample())
        b.ul(uplink, b.sample())
        b.traffic(uplink - 16, 4)
        b.finish(uplink + 100)
        result = run_block(b)
        want = uplink + SAMPLE_INTERVAL if after == 0 else uplink
        assert [c for c in result.captures if c >= event] == [want], (after, result.captures)


def saved_pair(b, sig):
    """Entries 1 (bin 10) and 0 (bin 200) of one signature saved by the engine's own read; returns the next free
    tick."""
    c0 = b.power_on()
    t = c0 + 400
    for entry, power_bin in ((1, 10), (0, 200)):
        b.write(t, SAVE_SIG, sig)
        b.write(t + 60, SAVE_BIN, power_bin)
        b.write(t + 120, CMD, 0x100 | entry)
        t += 120 + KNOBS_HIGH["ahb_delay"] + SAVE_WAIT + KNOBS_HIGH["self_read"] + 100
    return t


def test_save_meets_event():
    # A save command and an event in one cycle are taken save first, and a command one cycle after the event is
    # refused.
    for relation, resp, valid, found in ((0, 0, False, ("one", 1)), (-1, 1, True, None)):
        b = Builder("t", 11)
        t = saved_pair(b, 5)
        command = b.write(t, CMD, 0x100)
        command.effect_tick = t + 8
        b.event(t + 8 + relation, 5, 120)
        b.finish(t + 8 + relation + 3)
        block = Block(KNOBS_LOW)
        block.run(b.scenario)
        assert command.resp == resp, (relation, command.resp)
        assert block.tag_valid[0] == valid and block.tag_valid[1], (relation, block.tag_valid)
        assert block.recall is not None
        if found is not None:
            assert block.match(5, 120) == found


def test_window_read():
    b = Builder("t", 12)
    c0 = b.power_on()
    b.write(c0 + 400, CMD, 0x104)
    done = c0 + 400 + KNOBS_LOW["ahb_delay"] + SAVE_WAIT + KNOBS_LOW["self_read"]
    read = b.read(done - 20, 0x050, window=True)
    b.finish(done + 100)
    Block(KNOBS_LOW).run(b.scenario)
    assert (read.rdata, read.alt, read.alt_set, read.mask) == (0x80000000, 0, True, 0xFFFFFFFF)

    # two changes within one window
    b = Builder("t", 12)
    c0 = b.power_on()
    b.write(c0 + 400, CMD, 0x104)
    b.write(done - 30, CMD, 0x204, effect_tick=done + 10)
    b.read(done - 20, 0x050, window=True)
    b.finish(done + 100)
    try:
        Block(KNOBS_LOW).run(b.scenario)
    except CaseError:
        pass
    else:
        raise AssertionError("a read whose window holds two changes was accepted")


def main():
    tests = [(name, f) for name, f in sorted(globals().items()) if name.startswith("test_") and callable(f)]
    for name, test in tests:
        test()
        print(f"ok {name}")
    print(f"{len(tests)} model self-tests passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
