"""Generator of the testbench case files; run as python3 -m model.cases [DIRECTORY]."""

import copy
import sys
from pathlib import Path

from . import arith
from .arith import NUM_COEF, NTERM
from .pimc_model import Block, KNOBS_LOW, RECALL_DONE, SAMPLE_INTERVAL, SAVE_WAIT
from .scenario import (CMD, CNT_FIFO_DROP, CNT_REF_DROP, CNT_RESEED, CNT_STALE, CNT_UL_DROP, CNT_UPDATE, CNT_ZERO,
                       CTRL, ID, MARK_IDLE_FROM, MARK_IDLE_TO, MARK_MEASURE_FROM, MARK_MEASURE_TO, SAVE_BIN,
                       SAVE_SIG, STATUS, Builder, coef, core_arrival, ctrl, evaluate, hclk_start, tag_bin, tag_sig,
                       tick_at, tick_before, write_case)

SIG_A = 0xC0FFEE01
SIG_B = 0x5A5A0002
SIG_C = 0x13579BDF
SIG_D = 0x2468ACE0
SIG_E = 0x0F0F0F0F
COUNTER_ADDRS = [CNT_ZERO, CNT_UL_DROP, CNT_FIFO_DROP, CNT_STALE, CNT_REF_DROP, CNT_UPDATE, CNT_RESEED]
ALL_COEFS = [coef(k) for k in range(NUM_COEF)]


def probe(builder, extra=3000):
    scenario = copy.deepcopy(builder.scenario)
    last = max(list(scenario.events) + [t.start for t in scenario.transfers] + [0])
    scenario.end = max(scenario.end, last + extra)
    return Block(KNOBS_LOW).run(scenario)


def clear_slot(busy, tick, before=30, after=140):
    """First tick at or after tick whose bus effect window keeps clear of every busy tick."""
    while any(tick - before <= b <= tick + after for b in busy):
        tick += 8
    return tick


def save(builder, tick, entry, sig, power_bin, gap=60):
    builder.write(tick, SAVE_SIG, sig)
    builder.write(tick + gap, SAVE_BIN, power_bin)
    builder.write(tick + 2 * gap, CMD, (1 << 8) | entry)
    return tick + 2 * gap


def save_between_captures(builder, after, entry, sig, power_bin):
    """Place a save command clear of captures and releases; returns the tick by which it is complete."""
    result = probe(builder)
    busy = result.captures + result.releases
    tick = clear_slot(busy, after, before=200, after=120)
    command = save(builder, tick, entry, sig, power_bin)
    result = probe(builder)
    later = [c for c in result.captures if c > command]
    return later[0] + 1000 if later else command + 2000


def save_during_update(builder, after, entry, sig, power_bin):
    """Place a save command 40 cycles after a capture, while that update runs; returns the tick by which it is
    complete."""
    result = probe(builder)
    capture = next(c for c in result.captures if c >= after + 200)
    command = capture + 40
    builder.write(command - 120, SAVE_SIG, sig)
    builder.write(command - 60, SAVE_BIN, power_bin)
    builder.write(command, CMD, (1 << 8) | entry)
    result = probe(builder)
    later = [c for c in result.captures if c > command]
    return later[0] + 1000 if later else command + 2000


def coefs_after_release(builder, after, gap=60):
    """Read every coefficient once the first update released after a tick is active; returns the tick after the
    reads."""
    name = builder.scenario.name
    result = probe(builder)
    release = next((r for r in result.releases if r > after), None)
    if release is None:
        raise ValueError(f"{name}: no update is released after {after}")
    first = release + 40
    last = first + gap * (NUM_COEF - 1) + 60
    if any(release < b <= last for b in result.releases + result.commits + result.dones):
        raise ValueError(f"{name}: the coefficients read from {first} change before {last}")
    if any(first - gap <= tr.start <= last for tr in builder.scenario.transfers):
        raise ValueError(f"{name}: the coefficient reads from {first} share the bus with another transfer")
    if active_coefs(builder, first) != active_coefs(builder, last):
        raise ValueError(f"{name}: a ramp moves the coefficients read from {first}")
    return builder.reads(first, ALL_COEFS, gap)


def active_coefs(builder, tick):
    """Active coefficient set of the model just before a tick."""
    scenario = copy.deepcopy(builder.scenario)
    scenario.end = tick - 1
    block = Block(KNOBS_LOW)
    block.run(scenario)
    return block.active


def boundary_bins(builder, tick, sig, margin):
    """Bins of a signature whose interpolated recall puts some weight within margin LSB of the rounding point of its
    coefficient, with the model's tags and snapshots as they stand before a tick."""
    scenario = copy.deepcopy(builder.scenario)
    scenario.end = tick - 1
    block = Block(KNOBS_LOW)
    block.run(scenario)
    half = 1 << 13
    bins = []
    for power_bin in range(256):
        found = block.match(sig, power_bin)
        if found is None or found[0] != "two":
            continue
        weights, _ = block.recalled_state(found)
        nearest = min(abs(part % (2 * half) - half) for weight in weights for part in weight)
        if nearest <= margin:
            bins.append(power_bin)
    return bins


def saturated_estimates(builder, t, count, candidates=200):
    """Train a fresh state on one small constant pair with a large uplink sample, so that the weights grow along
    that pair's terms. Larger pairs then give a Q estimate above full scale, and the uplink samples have a positive Q
    part, so the cleaned Q part is d - 0x7FFF. Returns the next free tick."""
    rng = builder.rng
    small_a = (11000, 8000)
    small_b = (-9000, 10000)
    trained = arith.pack32((19000, 26000))
    for n in range(440):
        builder.ref(t, arith.pack32(small_a), arith.pack32(small_b))
        builder.ul(t + 24, trained)
        t += 8

    # uplink alone until the last release is in the active set
    while True:
        for n in range(16):
            builder.ul(t + 24, builder.sample(0.2))
            t += 8
        result = probe(builder)
        if not result.releases or result.releases[-1] < t - 100:
            break
    coefs = active_coefs(builder, t)

    def pair():
        if rng.random() < 0.5:
            scale = rng.uniform(1.5, 2.5)
            a = arith.pack32((int(small_a[0] * scale), int(small_a[1] * scale)))
            b = arith.pack32((int(small_b[0] * scale), int(small_b[1] * scale)))
        else:
            a = builder.sample(1.0, 0.5)
            b = builder.sample(1.0, 0.5)
        return a, b, arith.basis(arith.unpack32(a), arith.unpack32(b))

    def estimate_q(tap0, tap1):
        acc0 = arith.lane(coefs[:NTERM], tap0)
        acc1 = arith.lane(coefs[NTERM:], tap1)
        return arith.rne(acc0[1] + acc1[1], 14)

    a, b, previous = pair()
    builder.ref(t, a, b)
    builder.ul(t + 24, builder.sample(0.2))
    start = t
    expected = []
    for n in range(count):
        t += 8
        a, b, terms = max((pair() for _ in range(candidates)), key=lambda c: estimate_q(c[2], previous))
        builder.ref(t, a, b)
        d_q = (rng.randint(0, 1023) << 5) | 0x10 | rng.randint(0, 15)
        d_i = rng.randint(-4000, 4000)
        builder.ul(t + 24, arith.pack32((d_i, d_q)))
        if estimate_q(terms, previous) > 0x7FFF:
            expected.append((t + 24, d_q - 0x7FFF))
        previous = terms
    t += 200

    # aim of the section, checked on the model's own output
    result = probe(builder)
    seen = {u: arith.unpack32(word)[1] for u, _, word, _ in result.cln if start <= u <= t}
    hits = sum(1 for u, q in expected if seen.get(u) == q)
    if hits < count // 2:
        raise ValueError(f"pairing: only {hits} of {count} passes have a saturated Q estimate")
    return t


# RUNS

def workload():
    b = Builder("workload", 101)
    c0 = b.power_on()
    b.write(c0 + 20, CTRL, ctrl(ramp=4))
    b.set_channel(0.4)
    start = c0 + 300
    end = b.traffic(start, 3100)
    b.mark(start + 200, MARK_MEASURE_FROM)
    b.mark(end, MARK_MEASURE_TO)

    # zero-estimate count before the measurement, and after it below
    b.read(start + 140, CNT_ZERO, zero_read=1)

    # coefficients after each of the first three updates
    t = start
    for n in range(3):
        t = coefs_after_release(b, t)

    done = save_between_captures(b, t + 100, 0, SIG_A, 40)
    done = save_between_captures(b, done + 1200, 1, SIG_A, 80)
    result = probe(b)
    first = clear_slot(result.captures, done + 1500, before=20, after=20)
    b.event(first, SIG_A, 60)
    result = probe(b)
    second = clear_slot(result.captures, first + 5000, before=20, after=20)
    b.event(second, SIG_A, 40)
    b.event(second + 4000, SIG_C, 7)
    if second + 4500 > end:
        raise ValueError(f"workload: traffic ends at {end}, events run to {second + 4000}")
    b.read(end + 100, CNT_ZERO, zero_read=2)
    result = probe(b)
    zero = [tr.rdata for tr in result.transfers if tr.zero_read]
    if len(zero) != 2 or zero[0] != zero[1]:
        raise ValueError(f"workload: the zero-estimate count moves during the measurement: {zero}")
    b.reads(end + 300, [STATUS, CNT_UPDATE, CNT_RESEED, CNT_ZERO, CNT_UL_DROP, CNT_FIFO_DROP, CNT_STALE,
                        CNT_REF_DROP, tag_bin(0), tag_bin(1)] + ALL_COEFS[:4])
    b.finish(end + 1300)
    return b


def idle():
    b = Builder("idle", 202)
    c0 = b.power_on()
    b.write(c0 + 20, CTRL, ctrl(ramp=5))
    b.reads(c0 + 100, [ID, CTRL])
    b.read(c0 + 420, STATUS)
    b.set_channel(0.3)
    t = b.traffic(c0 + 500, 32)
    b.mark(c0 + 1500, MARK_IDLE_FROM)
    b.mark(c0 + 11500, MARK_IDLE_TO)
    t = b.traffic(c0 + 11600, 300)
    b.reads(t + 200, [STATUS, CNT_ZERO, CNT_UPDATE, CNT_UL_DROP])
    b.finish(t + 500)
    return b


def pairing():
    b = Builder("pairing", 303)
    c0 = b.power_on()
    b.set_channel(0.3)
    t = b.traffic(c0 + 300, 40)

    def phase(delay, runs, t):
        b.write(t + 100, CTRL, ctrl(delay=delay))
        t += 250
        for lag, wander, nine in runs:
            t = b.traffic(t, 30, lag=lag, wander=wander, nine_every=nine) + 120
        return t

    t = phase(20, [(17, 0, 0), (23, 0, 0), (20, 1, 7), (17, 1, 5), (22, 1, 3), (16, 0, 0), (24, 0, 0)], t)
    t = phase(28, [(25, 0, 0), (31, 0, 0), (28, 1, 7), (25, 1, 4), (30, 1, 3), (24, 0, 0), (32, 0, 0)], t)
    t = phase(24, [(24, 0, 0)], t)

    # lone valids, close pairs and an extra event between pairs
    tick = t
    for n in range(60):
        a = b.sample()
        bb = b.sample()
        if n in (5, 23):
            b.ref(tick, a, bb, True, False)
        elif n in (12, 40):
            b.ref(tick, a, bb, False, True)
        else:
            b.ref(tick, a, bb)
        if n in (30, 31):
            b.ref(tick + 3, b.sample(), b.sample())
        if n == 50:
            b.ref(tick + 4, b.sample(), b.sample(), True, False)
        b.ul(tick + 24, b.sample(0.2))
        tick += 8
    t = tick + 150

    # uplink closer than a pass
    tick = t
    for n in range(40):
        b.ref(tick, b.sample(), b.sample())
        b.ul(tick + 24, b.sample(0.2))
        if n in (10, 20, 21):
            b.ul(tick + 27, b.sample(0.2))
        if n == 30:
            for extra in range(1, 8):
                b.ul(tick + 24 + extra, b.sample(0.2))
        tick += 8
    t = tick + 150

    # pairs and uplink samples inside the minimum interval
    # Pairs and samples come 6 cycles apart, then one of each 7 cycles after an accepted one and the next 8 cycles
    # after that accepted one. The interval counts from the last accepted pair or sample.
    t = b.reads(t, [CNT_REF_DROP, CNT_UL_DROP])
    before = probe(b).transfers[-2:]
    tick = t
    for n in range(24):
        b.ref(tick, b.sample(), b.sample())
        b.ul(tick + 24, b.sample(0.2))
        tick += 6
    tick += 100
    for n in range(6):
        b.ref(tick, b.sample(), b.sample())
        b.ref(tick + 7, b.sample(), b.sample())
        b.ref(tick + 8, b.sample(), b.sample())
        b.ul(tick + 24, b.sample(0.2))
        b.ul(tick + 31, b.sample(0.2))
        b.ul(tick + 32, b.sample(0.2))
        tick += 40
    t = b.reads(tick + 100, [CNT_REF_DROP, CNT_UL_DROP])
    after = probe(b).transfers[-2:]
    drops = [y.rdata - x.rdata for x, y in zip(before, after)]
    if drops != [18, 18]:
        raise ValueError(f"pairing: {drops} pairs and samples dropped for spacing, not 18 of each")
    t += 100

    # FIFO overflow, stale sets, then recovery
    t = b.traffic(t, 12, ul=False)
    t = b.traffic(t + 40, 30) + 150
    t = b.traffic(t, 20, lag=29) + 150

    # saturation of terms and of the cleaned sample
    b.set_channel(1.5)
    t = b.traffic(t, 60, scale=1.0, full_scale=0.3, noise=4000) + 150

    # counters and sticky status
    t = b.reads(t, COUNTER_ADDRS + [STATUS])
    b.write(t, STATUS, 0x0000000F)
    b.read(t + 60, STATUS)
    b.write(t + 120, STATUS, 0x00000100)
    b.read(t + 180, STATUS)
    t += 240
    for addr in COUNTER_ADDRS[:5]:
        b.write(t, addr, 0xFFFFFFFF)
        t += 60
    t = b.reads(t, COUNTER_ADDRS)

    # cancellation off
    b.set_channel(0.3)
    b.write(t, CTRL, ctrl(cancel=0))
    t = b.traffic(t + 150, 40) + 150
    b.write(t, CTRL, ctrl())
    t = b.reads(t + 60, [CNT_ZERO, CNT_UPDATE, STATUS])
    t = b.traffic(t + 100, 40) + 150

    # estimate above full scale from a fresh state, with positive uplink samples
    t = b.core_reset(t, 20)
    t = saturated_estimates(b, t + 20, 24)
    b.finish(t + 200)
    return b


def cache():
    b = Builder("cache", 404)
    c0 = b.power_on()

    # events during the P initialisation
    b.event(c0 + 10, SIG_A, 10)
    b.event(c0 + 100, SIG_A, 10)
    b.event(c0 + 150, SIG_B, 3)
    b.event(c0 + 152, SIG_A, 3)
    b.write(c0 + 20, CTRL, ctrl(ramp=2))

    b.set_channel(0.4)
    traffic_end = b.traffic(c0 + 300, 4800)

    done = c0 + 1300
    for entry, sig, power_bin in [(0, SIG_A, 10), (1, SIG_A, 30), (2, SIG_A, 30), (3, SIG_A, 50), (5, SIG_B, 100)]:
        done = save_between_captures(b, done, entry, sig, power_bin)
    t = b.reads(done, [tag_bin(e) for e in range(8)] + [tag_sig(5)])

    # matches
    for sig, power_bin in [(SIG_A, 30), (SIG_A, 20), (SIG_A, 37), (SIG_A, 5), (SIG_A, 200), (SIG_B, 100),
                           (SIG_B, 7), (SIG_B, 150), (SIG_C, 30), (SIG_A, 10), (SIG_A, 50)]:
        b.event(t, sig, power_bin)
        t += 340

    # superseding, hit then miss
    spacings = ([1, 2, 3, 4, 5, 10, 50, 100] + [RECALL_DONE - k for k in (122, 72, 22)]
                + [RECALL_DONE + k for k in range(-6, 2)] + [RECALL_DONE + 8])
    for spacing in spacings:
        b.event(t, SIG_A, 20 + spacing % 7)
        b.event(t + spacing, SIG_D, 1)
        t += spacing + 300

    # miss then hit, hit then hit
    for spacing in [1, 3, 4, 100]:
        b.event(t, SIG_D, 1)
        b.event(t + spacing, SIG_A, 37)
        t += spacing + 300
    for spacing in [1, 3, 4, 100, RECALL_DONE - 4, RECALL_DONE - 3, RECALL_DONE - 2]:
        b.event(t, SIG_A, 12)
        b.event(t + spacing, SIG_A, 44)
        t += spacing + 300

    # a miss after two hits
    b.event(t, SIG_A, 25)
    b.event(t + 100, SIG_A, 45)
    b.event(t + 106, SIG_E, 9)
    t += 106 + 2200

    # a miss replaced while it waits
    b.event(t, SIG_A, 15)
    b.event(t + 50, SIG_E, 1)
    b.event(t + 60, SIG_E, 2)
    b.event(t + RECALL_DONE - 22, SIG_A, 30)
    t += 700

    # an interpolated recall left in place for an update
    # Bin 23 gives alpha 0xA666, whose Booth digits include -2. No event follows for two updates, so the recalled P
    # reaches the coefficients.
    b.event(t, SIG_A, 23)
    t += 2400

    # interpolated recalls whose weights sit next to a coefficient rounding point
    # A weight within a few LSB of the point moves its coefficient by one when the weight channel is off in its low
    # bits, which the 16-bit coefficients and the cleaned samples would otherwise hide.
    near = boundary_bins(b, t, SIG_A, 32)
    if len(near) < 4:
        raise ValueError(f"cache: only bins {near} put a weight next to a rounding point")
    for power_bin in near:
        b.event(t, SIG_A, power_bin)
        t += 700
    if t > traffic_end - 500:
        raise ValueError(f"cache: traffic ends at {traffic_end}, events run to {t}")
    b.reads(traffic_end + 1100, [CNT_RESEED, CNT_UPDATE, STATUS])
    b.finish(traffic_end + 1600)
    return b


def save_run():
    b = Builder("save", 505)
    c0 = b.power_on()

    # refusals
    b.write(c0 + 20, CMD, (1 << 8) | 3)
    b.write(c0 + 80, CMD, 0x000)
    b.write(c0 + 140, CMD, 0x305)
    b.read(c0 + 200, CMD)
    b.read(c0 + 260, tag_bin(3))
    b.set_channel(0.4)
    traffic_end = b.traffic(c0 + 400, 2500)

    # save in traffic, with refusals while it runs
    result = probe(b)
    tick = clear_slot(result.captures + result.releases, c0 + 2300, before=200, after=120)
    command = save(b, tick, 2, SIG_A, 20)
    b.write(command + 60, CMD, (1 << 8) | 4)
    b.write(command + 120, CMD, (2 << 8) | 2)
    b.read(command + 180, STATUS)
    result = probe(b)
    later = [c for c in result.captures if c > command]
    t = later[0] + 1000
    t = b.reads(t, [STATUS, tag_bin(2), tag_sig(2), CNT_UPDATE])

    # cadence of updates around the save
    result = probe(b)
    for capture in [c for c in result.captures if t < c < t + 3500]:
        b.read(capture + 500, CNT_UPDATE)
    t += 3600

    # recall of that entry, a save refused during the recall, and the update after it
    b.event(t, SIG_A, 20)
    b.write(t + 100, CMD, (1 << 8) | 6)
    b.read(t + 160, STATUS)
    t = coefs_after_release(b, t) + 100

    # an event during a save
    result = probe(b)
    tick = clear_slot(result.captures + result.releases, t, before=200, after=400)
    command = save(b, tick, 4, SIG_B, 9)
    b.event(command + 300, SIG_D, 1)
    t = b.reads(command + 400, [STATUS, tag_bin(4), tag_sig(4)])
    b.event(t, SIG_B, 9)
    t += 400

    # invalidate during a recall that reads the entry
    done = save_between_captures(b, t, 1, SIG_C, 50)
    b.event(done, SIG_C, 50)
    b.write(done + 50, CMD, (2 << 8) | 1)
    b.read(done + 400, tag_bin(1))
    b.event(done + 500, SIG_C, 50)
    t = done + 800

    # invalidate a valid entry
    b.write(t, CMD, (2 << 8) | 2)
    b.read(t + 60, tag_bin(2))
    b.event(t + 150, SIG_A, 20)
    t += 400

    # a save while an update runs, and its recall
    done = save_during_update(b, t, 7, SIG_B ^ 1, 64)
    result = probe(b)
    tick = clear_slot(result.captures, done, before=20, after=20)
    b.event(tick, SIG_B ^ 1, 64)
    t = coefs_after_release(b, tick) + 100
    if t > traffic_end - 200:
        raise ValueError(f"save: traffic ends at {traffic_end}, commands run to {t}")

    # save while idle, by the engine's own read
    t = traffic_end + 300
    command = save(b, t, 3, SIG_E, 70)
    b.read(command + 200, STATUS)
    t = command + 1100 + 900
    t = b.reads(t, [STATUS, tag_bin(3)])
    b.set_channel(0.2)
    t = b.traffic(t + 100, 300) + 200

    # own read again while samples flow with the engine off
    b.write(t, CTRL, ctrl(rls=0))
    t = b.traffic(t + 200, 300)
    command = save(b, t - 2300, 6, SIG_D ^ 1, 33)
    t = b.reads(t + 100, [STATUS, tag_bin(6)])
    b.write(t, CTRL, ctrl())

    # traffic and the recalls of both, each followed by an update
    start = t + 200
    t = b.traffic(start, 800)
    result = probe(b)
    first = clear_slot(result.captures, start + 1500, before=20, after=20)
    b.event(first, SIG_E, 70)
    after = coefs_after_release(b, first)
    result = probe(b)
    second = clear_slot(result.captures, after + 100, before=20, after=20)
    b.event(second, SIG_D ^ 1, 33)
    after = coefs_after_release(b, second)
    if after > t:
        raise ValueError(f"save: traffic ends at {t}, reads run to {after}")
    t = b.reads(t + 300, [CNT_UPDATE, CNT_RESEED, STATUS])
    b.finish(t + 200)
    return b


def crossfade():
    b = Builder("crossfade", 606)
    c0 = b.power_on()
    b.write(c0 + 20, CTRL, ctrl(ramp=7))
    b.set_channel(0.4)
    traffic_end = b.traffic(c0 + 300, 2000)
    done = save_between_captures(b, c0 + 1300, 0, SIG_A, 10)
    done = save_between_captures(b, done + 1000, 1, SIG_A, 90)

    # long ramp spanning an update release, then a recall during a ramp
    b.event(done, SIG_A, 10)
    result = probe(b)
    recall_end = [d for d in result.dones if d > done][0]
    releases = [r for r in result.releases if r > recall_end]
    b.event(recall_end + 400, SIG_A, 70)
    t = recall_end + 2500

    # short ramp
    b.write(t, CTRL, ctrl(ramp=3))
    b.event(t + 200, SIG_A, 50)
    t += 1500

    # no ramp
    b.write(t, CTRL, ctrl(ramp=0))
    b.event(t + 200, SIG_A, 90)
    t += 1500
    b.write(t, CTRL, ctrl(ramp=1))
    b.event(t + 200, SIG_A, 30)
    t += 1200
    if t > traffic_end - 300 or not releases:
        raise ValueError(f"crossfade: traffic ends at {traffic_end}, events run to {t}")
    b.reads(traffic_end + 300, ALL_COEFS + [CNT_RESEED, CNT_UPDATE])
    b.finish(traffic_end + 300 + 60 * (NUM_COEF + 2) + 100)
    return b


def ahb():
    b = Builder("ahb", 707)
    c0 = b.power_on()

    # reset values, four to a burst
    # STATUS goes first so that its read lands inside the P initialisation at every NUM_COEF.
    addrs = ([STATUS, ID, CTRL, CMD, SAVE_SIG, SAVE_BIN] + [tag_sig(e) for e in range(8)]
             + [tag_bin(e) for e in range(8)] + COUNTER_ADDRS + ALL_COEFS)
    t = c0 + 5
    for i in range(0, len(addrs), 4):
        for j, addr in enumerate(addrs[i:i + 4]):
            b.read(t, addr, chain=j > 0)
        t += 120
    t += 300

    # CTRL fields at their limits, and refusals
    for value in [ctrl(k=6, ramp=0, delay=20), ctrl(cancel=0, rls=0, k=10, ramp=10, delay=28),
                  ctrl(k=7, ramp=9, delay=21)]:
        b.write(t, CTRL, value)
        b.read(t + 60, CTRL)
        t += 120
    for value in [ctrl(k=5), ctrl(k=11), ctrl(ramp=11), ctrl(ramp=15), ctrl(delay=19), ctrl(delay=29),
                  ctrl(k=0, ramp=15, delay=31)]:
        b.write(t, CTRL, value)
        t += 60
    b.read(t, CTRL)
    b.write(t + 60, CTRL, ctrl())
    t += 120

    # writable registers
    for addr, value in [(SAVE_SIG, 0xDEADBEEF), (SAVE_SIG, 0x00000000), (SAVE_SIG, 0xFFFFFFFF),
                        (SAVE_BIN, 0xFFFFFFFF), (SAVE_BIN, 0x000000A5)]:
        b.write(t, addr, value)
        b.read(t + 60, addr)
        t += 120

    # writes to read-only registers
    for addr in [ID, tag_sig(3), tag_bin(6), coef(0), coef(NUM_COEF - 1)]:
        b.write(t, addr, 0x5A5A5A5A)
        b.read(t + 60, addr)
        t += 120

    # commands
    for value in [0x000, 0x307, 0x3FF, 0x207]:
        b.write(t, CMD, value)
        t += 60

    # errors: size, alignment, unmapped
    for addr, size in [(CTRL, 0), (CTRL, 1), (CTRL, 3), (0x006, 2), (0x011, 2), (0x002, 0)]:
        b.read(t, addr)
        b.scenario.transfers[-1].size = size
        b.write(t + 60, addr, 0x18060800)
        b.scenario.transfers[-1].size = size
        t += 120
    for addr in [0x018, 0x01C, 0x07C, 0x080 + 4 * NUM_COEF, 0x0FC, 0x100, 0x800, 0xFFC]:
        b.read(t, addr)
        b.write(t + 60, addr, 0)
        t += 120
    b.read(t, CTRL)
    t += 120

    # back to back, with a write read back in the next transfer
    b.write(t, SAVE_SIG, 0x11112222)
    b.read(t, SAVE_SIG, chain=True)
    b.write(t, SAVE_BIN, 0x33, chain=True)
    b.read(t, SAVE_BIN, chain=True)
    b.read(t, 0x01C, chain=True)
    b.read(t, ID, chain=True)
    b.write(t, 0x700, 1, chain=True)
    b.write(t, SAVE_SIG, 0x44445555, chain=True)
    b.read(t, SAVE_SIG, chain=True)
    t += 400

    # idle, busy, unselected, sequential, foreign wait states
    b.transfer(t, CTRL, trans=0)
    b.transfer(t, CTRL, trans=1, chain=True)
    b.read(t, SAVE_SIG, chain=True)
    b.transfer(t, SAVE_BIN, trans=1, chain=True)
    b.read(t, SAVE_BIN, trans=3, chain=True)
    t += 300
    b.write(t, CTRL, ctrl(k=9), sel=False)
    b.write(t + 60, SAVE_SIG, 0x0, sel=False)
    b.transfer(t + 120, 0x0FF, trans=2, sel=False)
    b.read(t + 180, CTRL, hready_wait=3)
    b.read(t + 240, SAVE_SIG, hready_wait=1)
    t += 360

    # sticky status and its clear
    b.ref(t, b.sample(), b.sample(), True, False)
    b.ref(t + 40, b.sample(), b.sample(), False, True)
    t = b.reads(t + 100, [STATUS, CNT_REF_DROP])
    b.write(t, STATUS, 0xFFFFFEFF)
    b.read(t + 60, STATUS)
    b.write(t + 120, STATUS, 0x100)
    b.read(t + 180, STATUS)
    t += 300

    # counters counting and cleared
    tick = t
    for n in range(10):
        b.ul(tick, b.sample())
        b.ul(tick + 3, b.sample())
        tick += 16
    t = b.reads(tick + 100, [CNT_ZERO, CNT_UL_DROP])
    for addr in [CNT_ZERO, CNT_UL_DROP, CNT_REF_DROP]:
        b.write(t, addr, 0)
        t += 60
    t = b.reads(t, [CNT_ZERO, CNT_UL_DROP, CNT_REF_DROP])

    # coefficients after one update
    b.set_channel(0.4)
    t = b.traffic(t + 100, 280)
    t = b.reads(t + 200, ALL_COEFS + [CNT_UPDATE])

    # counters stopping at their top
    t = b.hold(t + 100, 75000, True, False, ul=True)
    t = b.reads(t + 100, [CNT_REF_DROP, CNT_UL_DROP, CNT_ZERO, STATUS])
    for addr in [CNT_REF_DROP, CNT_UL_DROP]:
        b.write(t, addr, 0)
        t += 60
    t = b.reads(t, [CNT_REF_DROP, CNT_UL_DROP])
    b.finish(t + 100)
    return b


def reset_core():
    b = Builder("reset_core", 808)
    c0 = b.power_on()
    b.set_channel(0.4)
    b.write(c0 + 20, SAVE_SIG, 0x0A0B0C0D)

    # mid-traffic reset ending just before a reference pair, with valids in the cycle before the first accepted
    first = c0 + 300
    end = b.traffic(first, 400)
    fall = first + 8 * 240 + 3
    release = first + 8 * 245 - 2
    b.core_reset(fall, release - fall)
    b.ul(release + 1, 0x12345678)
    b.event(release + 1, SIG_A, 1)
    b.event(release + 2, SIG_B, 2)
    b.ref(release + 1, b.sample(), b.sample())
    t = end + 200

    # minimum length in traffic, and an event in the first accepting cycle
    first = t
    end = b.traffic(first, 300)
    fall = first + 8 * 150 + 5
    release = b.core_reset(fall, 16) - 2
    b.event(release + 2, SIG_C, 3)
    b.write(release, SAVE_SIG, 0x77778888, mode="after")
    b.read(release + 200, SAVE_SIG)
    t = end + 300

    # an access in the first cycle after the reset ends
    release = b.core_reset(t, 16) - 2
    b.read(release, CTRL, mode="after")
    t = release + 400

    # transfers in flight at a reset, one reset per cycle of the transfer
    for k in range(0, 33):
        b.write(t, SAVE_SIG, 0xC0DE0000 + k)
        b.write(t + 60, SAVE_BIN, k + 1)
        start = t + 120
        if k % 3 == 2:
            b.write(start, SAVE_BIN, 0xEE, mode="inflight")
        else:
            b.read(start, SAVE_SIG if k % 3 == 0 else CTRL, mode="inflight")
        release = b.core_reset(start + k, 16) - 2
        b.reads(release + 40, [SAVE_SIG, SAVE_BIN])
        t = release + 200

    # a long reset with transfers while it is held
    b.write(t, SAVE_SIG, 0x5555AAAA)
    release = b.core_reset(t + 100, 200) - 2
    b.read(t + 160, SAVE_SIG, mode="during")
    b.write(t + 230, SAVE_SIG, 1, mode="during")
    t = b.reads(release + 20, [SAVE_SIG, STATUS])

    # traffic after all of it
    end = b.traffic(t + 300, 400)
    b.reads(end + 200, [CNT_ZERO, CNT_UPDATE])
    b.finish(end + 400)
    return b


def reset_fabric():
    b = Builder("reset_fabric", 909)
    c0 = b.power_on()
    b.set_channel(0.4)
    end = b.traffic(c0 + 300, 1400)
    b.write(c0 + 20, SAVE_BIN, 0x42)
    t = c0 + 200

    # a fabric reset in each cycle of a transfer, writes and reads
    for k in range(0, 14):
        old = 0xF00D0000 + k
        b.write(t, SAVE_SIG, old)
        if k % 2 == 0:
            b.write(t + 60, SAVE_SIG, 0xBEEF0000 + k, mode="abandon", fab_reset_at=k, fab_reset_len=4)
        else:
            b.read(t + 60, CTRL, mode="abandon", fab_reset_at=k, fab_reset_len=4)
        b.reads(t + 140, [SAVE_BIN, SAVE_SIG, CTRL])
        t += 340

    # writes in the first cycles after the pin rises
    for offset in range(0, 4):
        b.write(t, SAVE_SIG, 0x1234 + offset)
        b.transfer(t + 60, 0, sel=False, trans=0, mode="abandon", fab_reset_at=0, fab_reset_len=4 + offset % 2)
        mode = "refused" if offset < 2 else "normal"
        b.write(t + 80, SAVE_SIG, 0xAAAA0000 + offset, mode=mode, after_release=offset)
        b.read(t + 200, SAVE_SIG)
        t += 300
    if t > end - 100:
        raise ValueError(f"reset_fabric: traffic ends at {end}, transfers run to {t}")
    b.reads(end + 200, [CNT_UPDATE, CNT_ZERO])
    b.finish(end + 400)
    return b


def reset_both(seed):
    b = Builder(f"reset_both_s{seed}", 1000 + seed)
    rng = b.rng

    # both pins low from time zero for their minimum lengths
    core_low = 16 + (seed - 1) * rng.randint(0, 3)
    fabric_release = tick_before(2.6 + 2.5 * (3 + rng.randint(0, 1)))
    c0 = b.power_on(core_low=core_low, fabric_release=fabric_release)
    b.set_channel(0.4)
    b.write(c0 + 10, CTRL, ctrl(ramp=3))
    b.read(c0 + 70, CTRL)
    t = b.traffic(c0 + 300, 200) + 100

    # both resets together in each cycle of a transfer
    offsets = list(range(0, 12))
    rng.shuffle(offsets)
    for k in offsets:
        b.write(t, SAVE_SIG, 0xABCD0000 + k)
        start = t + 60
        b.write(start, SAVE_SIG, 0x99990000 + k, mode="lost", fab_reset_at=k, fab_reset_len=4)
        fall = tick_at(hclk_start(start) + 2.5 * k) + rng.randint(0, 2)
        release = b.core_reset(fall, 16) - 2
        b.reads(release + 60, [STATUS, SAVE_SIG, CTRL])
        t = release + 300

    t = b.traffic(t, 1300)
    b.reads(t + 200, [CNT_UPDATE, CNT_ZERO, CTRL])
    b.finish(t + 400)
    return b


def save_abort():
    b = Builder("save_abort", 909)
    c0 = b.power_on()
    b.set_channel(0.4)
    t = b.traffic(c0 + 400, 400)

    # A save command reaches the core 9 cycles after its start tick, so the engine's own read starts its
    # weight copy (NUM_COEF cycles) SAVE_WAIT + 10 cycles after the start. Each event misses, so it only
    # aborts the save. The first three land in the weight copy, and their sample comes 1 to 4 cycles later
    # and is captured. The fourth lands 90 cycles into the read, inside the hold at both ends of the open
    # timing, with a sample in its own cycle, so the capture moves to the next sample.
    for entry, (read_cycle, offset) in enumerate([(0, 1), (3, 3), (1, 4), (90, 0)]):
        command = save(b, t + 300, entry, SIG_E ^ entry, 10 * entry)
        event = command + SAVE_WAIT + 10 + read_cycle
        b.event(event, SIG_C, 1)
        uplink = event + offset
        b.ref(uplink - 24, b.sample(), b.sample())
        b.ul(uplink, b.sample(0.2))
        t = b.traffic(uplink - 16, 240)
        result = probe(b)
        captured = uplink if offset else uplink + SAMPLE_INTERVAL
        if [c for c in result.captures if uplink <= c <= captured] != [captured]:
            raise ValueError(f"save_abort: the sample at {captured} is not the one captured")
        after = coefs_after_release(b, uplink)
        t = b.reads(max(t, after) + 100, [tag_bin(entry), CNT_UPDATE])
    b.finish(t + 300)
    return b


def recall_rehit():
    b = Builder("recall_rehit", 1101)
    c0 = b.power_on()
    b.write(c0 + 20, CTRL, ctrl(ramp=0))
    b.set_channel(0.4)
    start = c0 + 300
    end = b.traffic(start, 1100)
    done = save_between_captures(b, c0 + 1300, 0, SIG_A, 10)

    # A hit ends in X, the sample of X + 1 takes the recalled set and is captured, and a second hit on the same
    # entry comes in X + offset. An update is released between rounds, so the recalled set differs from the
    # last set that the engine narrowed.
    t = done
    for offset in (0, 1, 2):
        result = probe(b)
        release = next(r for r in result.releases if r > t)
        uplink = start + 24 + 8 * ((release + RECALL_DONE + 100 - start - 24) // 8 + 1)
        done_tick = uplink - 1
        b.event(done_tick - RECALL_DONE, SIG_A, 10)
        b.event(done_tick + offset, SIG_A, 10)
        b.read(uplink + 20, coef(NUM_COEF - 1))
        b.read(uplink + 80, coef(NUM_COEF - 2))
        result = probe(b)
        if uplink not in result.captures:
            raise ValueError(f"recall_rehit: the sample at {uplink} after the recall is not captured")
        t = done_tick + offset + RECALL_DONE
    result = probe(b)
    release = next((r for r in result.releases if r > t), None)
    if release is None or release > end - 200:
        raise ValueError(f"recall_rehit: traffic ends at {end}, before the update after the last recall")
    t = b.reads(release + 100, [CNT_RESEED, CNT_UPDATE] + ALL_COEFS[NTERM:])
    b.finish(max(t, end) + 300)
    return b


def reset_fabric_bus():
    b = Builder("reset_fabric_bus", 1202)
    c0 = b.power_on()
    b.set_channel(0.4)
    end = b.traffic(c0 + 300, 600)

    # A write of SAVE_BIN, and in its data phase a write or read of SAVE_SIG whose address phase is taken as the
    # first ends. The fabric reset falls one or two cycles into the second one's data phase, while it still
    # waits for the first acknowledge to fall, and the master in reset drives other bus values.
    t = c0 + 200
    episodes = [(True, 1, (SAVE_BIN, True, 0x0BAD0001)), (True, 2, (SAVE_BIN, True, 0x0BAD0002)),
                (False, 1, (SAVE_BIN, True, 0x0BAD0003)), (False, 2, (SAVE_SIG, True, 0x0BAD0004)),
                (False, 1, (CNT_UPDATE, True, 0)), (True, 2, (CTRL, True, ctrl(ramp=2, k=7))),
                (True, 1, (SAVE_SIG, False, 0x0BAD0007)), (True, 2, (SAVE_BIN, True, 0x0BAD0008))]
    for k, (write, at, bus) in enumerate(episodes):
        b.write(t, SAVE_SIG, 0x11110001 + k)
        b.write(t + 60, SAVE_BIN, 0x60 + k)
        options = dict(chain=True, mode="abandon", fab_reset_at=at, fab_reset_len=4, reset_from_data=True,
                       reset_bus=bus)
        if write:
            b.write(t + 60, SAVE_SIG, 0x22220001 + k, **options)
        else:
            b.read(t + 60, SAVE_SIG, **options)
        t = b.reads(t + 200, [SAVE_BIN, SAVE_SIG, CTRL])
        b.read(t, CNT_UPDATE, window=True)
        t += 103
    if t > end:
        raise ValueError(f"reset_fabric_bus: traffic ends at {end}, transfers run to {t}")
    b.reads(end + 100, [CNT_UPDATE, CNT_ZERO, CTRL])
    b.finish(end + 400)
    return b


def ramp_read():
    b = Builder("ramp_read", 1303)
    c0 = b.power_on()
    b.write(c0 + 20, CTRL, ctrl(ramp=6))
    b.set_channel(0.4)
    t = b.traffic(c0 + 300, 300)
    done = save_between_captures(b, c0 + 1300, 0, SIG_A, 60)

    # another channel, so that the adapted set moves away from the saved one
    b.set_channel(0.4)
    t = b.traffic(t, (done + 2200 - t) // 8)
    result = probe(b)
    event = clear_slot(result.captures, t - 400, before=20, after=20)
    b.event(event, SIG_A, 60)
    t = b.traffic(t, (event + RECALL_DONE + 40 - t) // 8)

    # Pairs of samples 8 cycles apart during the ramp, each pair followed by one COEF read and a gap. The read
    # starts 2 to 9 cycles before the second sample, so that its open timing holds one swap of the active set
    # at most, and the core cycle in which it lands moves across the first cycles after that swap. The blend of
    # the first sample is then still being written, and the last slot of the blend is read.
    first = len(b.scenario.transfers)
    for k in range(28):
        t = b.traffic(t, 2)
        uplink = t - 8 + 24
        index = NTERM - 1 if k % 16 < 8 else NUM_COEF - 1
        b.read(uplink - 2 - k % 8, coef(index), window=True)
        t = uplink + 64 - 24
    result = probe(b)
    values = [tr.rdata for tr in result.transfers[first:]]
    if len(set(values)) < len(values) // 2:
        raise ValueError(f"ramp_read: the coefficients read during the ramp barely move: {values}")
    t = b.traffic(t, 400)
    b.reads(t + 200, ALL_COEFS + [CNT_RESEED, CNT_UPDATE])
    b.finish(t + 200 + 60 * (NUM_COEF + 2) + 100)
    return b


def save_event():
    b = Builder("save_event", 1404)
    c0 = b.power_on()
    b.write(c0 + 20, CTRL, ctrl(ramp=0))
    b.set_channel(0.4)
    end = b.traffic(c0 + 300, 2200)
    done = save_between_captures(b, c0 + 1300, 1, SIG_A, 10)
    done = save_between_captures(b, done + 1200, 0, SIG_A, 200)

    # A save of entry 0 whose CMD write reaches the register block in the cycle of an event between entries 1
    # and 0, then with the event one cycle after the write and one cycle before it (refused), and in the same
    # cycle again at another phase of the fabric clock. The effect cycle of the write is the bench's own bridge
    # timing, which the model takes as given here.
    relations = [0, 1, -1, 0]
    for n, relation in enumerate(relations):
        result = probe(b)
        tick = clear_slot(result.captures + result.releases, done + 300, before=300, after=300)
        b.write(tick - 120, SAVE_SIG, SIG_A)
        b.write(tick - 60, SAVE_BIN, 200)
        command = b.write(tick, CMD, (1 << 8) | 0)
        command.effect_tick = core_arrival(tick)
        b.event(command.effect_tick + relation, SIG_A, 120)
        t = b.reads(command.effect_tick + 60, [STATUS, tag_bin(0), tag_bin(1)])
        t = b.reads(command.effect_tick + RECALL_DONE + 100, [coef(0), coef(NUM_COEF - 1)])
        if n == len(relations) - 1:
            break
        done = save_between_captures(b, t + 200, 0, SIG_A, 200) + 7 * n
    if t > end - 200:
        raise ValueError(f"save_event: traffic ends at {end}, reads run to {t}")
    b.reads(end + 200, [CNT_RESEED, CNT_UPDATE, STATUS])
    b.finish(end + 600)
    return b


RUNS = [workload, idle, pairing, cache, save_run, crossfade, ahb, reset_core, reset_fabric,
        lambda: reset_both(1), lambda: reset_both(2), save_abort, recall_rehit, reset_fabric_bus, ramp_read,
        save_event]


def main(argv):
    directory = Path(argv[1]) if len(argv) > 1 else Path(__file__).resolve().parent.parent / "tests" / "cases"
    only = argv[2:]
    for run in RUNS:
        builder = run()
        name = builder.scenario.name
        if only and name not in only:
            continue
        result = evaluate(builder.scenario)
        counts = write_case(directory, name, builder.scenario, result)
        print(f"{name}: {builder.scenario.end} ticks, {counts['cln'] - 1} cleaned, {counts['evt'] - 1} events, "
              f"{counts['ahb'] - 1} transfers, {len(result.captures)} updates captured")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
