"""Stimulus building, model runs at both ends of the open timing, and the case files."""

import copy
import math
import random
from pathlib import Path

from . import arith
from .arith import NUM_COEF
from .pimc_model import Block, CaseError, Scenario, Transfer, KNOBS_HIGH, KNOBS_LOW, SAMPLE_INTERVAL

# STIMULUS KINDS
KIND_REF = 0x01
KIND_UL = 0x02
KIND_EVT = 0x03
KIND_CORE_RST = 0x04
KIND_FAB_RST = 0x05
KIND_MARK = 0x06
KIND_HOLD = 0x07
KIND_END = 0xFF

MARK_IDLE_FROM = 1
MARK_IDLE_TO = 2
MARK_MEASURE_FROM = 3
MARK_MEASURE_TO = 4

END_WORD = 0xFFFFFFFF

# REGISTER ADDRESSES
ID = 0x000
CTRL = 0x004
STATUS = 0x008
CMD = 0x00C
SAVE_SIG = 0x010
SAVE_BIN = 0x014
CNT_ZERO = 0x060
CNT_UL_DROP = 0x064
CNT_FIFO_DROP = 0x068
CNT_STALE = 0x06C
CNT_REF_DROP = 0x070
CNT_UPDATE = 0x074
CNT_RESEED = 0x078


def tag_sig(entry):
    return 0x020 + 4 * entry


def tag_bin(entry):
    return 0x040 + 4 * entry


def coef(k):
    return 0x080 + 4 * k


def ctrl(cancel=1, rls=1, k=8, ramp=6, delay=24):
    return cancel | (rls << 1) | (k << 8) | (ramp << 16) | (delay << 24)


# The bench drives fabric inputs at 2.6 + 2.5 n ns and core inputs of tick k at k - 0.5 ns.
def hclk_start(tick, period_ns=1.0):
    """Time (ns) of the fabric edge at which the bench starts a transfer named for a core tick."""
    drive = (tick - 1) * period_ns + period_ns / 2
    n = 0
    while 2.6 + 2.5 * n < drive:
        n += 1
    return 2.6 + 2.5 * n


def core_arrival(tick, period_ns=1.0):
    """Core tick in which a transfer that the bench starts at a tick on an idle bus reaches the register block.
    The request rises one fabric cycle after the address phase, then crosses two synchronizer flops and the
    core's request register."""
    request_ns = hclk_start(tick, period_ns) + 1.25 + 2.5
    return math.ceil(request_ns / period_ns) + 3


def tick_before(time_ns, period_ns=1.0):
    """Last core tick whose inputs are driven at or before a time."""
    tick = 1
    while tick * period_ns + period_ns / 2 <= time_ns:
        tick += 1
    return tick


def tick_at(time_ns, period_ns=1.0):
    """First core tick whose inputs are driven at or after a time."""
    tick = 1
    while (tick - 1) * period_ns + period_ns / 2 < time_ns:
        tick += 1
    return tick


class Builder:

    def __init__(self, name, seed, end=0):
        self.scenario = Scenario(name=name, end=end)
        self.rng = random.Random(seed)
        self.coef_true = None
        self.history = []
        self.cycle0 = None

    # RESETS

    def power_on(self, core_low=30, fabric_release=20):
        """Both resets low from time zero; the core leaves reset two ticks after the pin is sampled high."""
        self.scenario.add(core_low + 1, "core_rst", 1)
        self.scenario.add(fabric_release, "fab_rst", 1)
        self.cycle0 = core_low + 3
        return self.cycle0

    def core_reset(self, tick, length):
        self.scenario.add(tick, "core_rst", 0)
        self.scenario.add(tick + length, "core_rst", 1)
        self.history = []
        self.cycle0 = tick + length + 2
        return self.cycle0

    # BUS

    def transfer(self, start, addr, write=False, data=0, **options):
        tr = Transfer(start=start, addr=addr, write=write, wdata=data, **options)
        self.scenario.transfers.append(tr)
        return tr

    def write(self, start, addr, data, **options):
        return self.transfer(start, addr, True, data, **options)

    def read(self, start, addr, **options):
        return self.transfer(start, addr, False, 0, **options)

    def reads(self, start, addrs, gap=60):
        for i, addr in enumerate(addrs):
            self.read(start + i * gap, addr)
        return start + len(addrs) * gap

    # SAMPLE PORTS

    def event(self, tick, sig, power_bin):
        self.scenario.add(tick, "evt", ((sig & 0xFFFFFFFF) << 8) | (power_bin & 0xFF))

    def mark(self, tick, which):
        self.scenario.add(tick, "mark", which)

    def ref(self, tick, a, b, valid_a=True, valid_b=True):
        self.scenario.add(tick, "ref", (valid_a, valid_b, a, b))

    def ul(self, tick, word):
        self.scenario.add(tick, "ul", word & 0xFFFFFFFF)

    def hold(self, tick, count, valid_a, valid_b, ul=False):
        """Valids held high for count ticks with constant data, as one stimulus record."""
        assert 0 < count < 1 << 20
        a = self.sample()
        b = self.sample()
        self.scenario.holds.append((tick, count, valid_a, valid_b, ul, a, b))
        for k in range(count):
            if valid_a or valid_b:
                self.scenario.add(tick + k, "ref_held", (valid_a, valid_b, a, b))
            if ul:
                self.scenario.add(tick + k, "ul_held", a)
        return tick + count

    def sample(self, scale=0.5, full_scale=0.0):
        def part():
            if self.rng.random() < full_scale:
                return self.rng.choice([-32768, 32767])
            return int(self.rng.uniform(-scale, scale) * 32768)
        return (part() & 0xFFFF) << 16 | (part() & 0xFFFF)

    def set_channel(self, scale=0.4):
        self.coef_true = [(int(self.rng.uniform(-scale, scale) * 16384), int(self.rng.uniform(-scale, scale) * 16384))
                          for _ in range(NUM_COEF)]

    def pim_uplink(self, terms, noise=300):
        """Uplink word for the newest pair: the channel's estimate over the last two term sets plus noise."""
        self.history = (self.history + [terms])[-2:]
        if self.coef_true is None or len(self.history) < 2:
            y = (0, 0)
        else:
            tap0, tap1 = self.history[1], self.history[0]
            zero = arith.cleaned((0, 0), self.coef_true, tap0, tap1)
            y = (-zero[0], -zero[1])
        d = tuple(arith.sat(y[j] + self.rng.randint(-noise, noise), 16) for j in (0, 1))
        return arith.pack32(d)

    def traffic(self, first, count, spacing=8, lag=24, wander=0, nine_every=0, scale=0.5, full_scale=0.0,
                ul=True, noise=300):
        """Reference pairs from tick first and the uplink sample of each at its lag; returns the next free tick."""
        tick = first
        last_ul = None
        for n in range(count):
            a = self.sample(scale, full_scale)
            b = self.sample(scale, full_scale)
            self.ref(tick, a, b)
            terms = arith.basis(arith.unpack32(a), arith.unpack32(b))
            word = self.pim_uplink(terms, noise)
            if ul:
                shift = self.rng.randint(0, wander) if wander else 0
                at = tick + lag + shift
                if last_ul is not None and at - last_ul < SAMPLE_INTERVAL:
                    at = last_ul + SAMPLE_INTERVAL
                self.ul(at, word)
                last_ul = at
            step = spacing
            if nine_every and n % nine_every == nine_every - 1:
                step += 1
            tick += step
        return tick

    def finish(self, tick):
        self.scenario.end = tick


# MODEL RUNS

VARIANTS = [
    KNOBS_LOW,
    KNOBS_HIGH,
    {**KNOBS_LOW, "ahb_delay": KNOBS_HIGH["ahb_delay"]},
    {**KNOBS_HIGH, "ahb_delay": KNOBS_LOW["ahb_delay"]},
]


def transfer_key(tr):
    data = tr.rdata & tr.mask
    return (tr.resp, data, tr.mask, tr.alt if (tr.alt_set or tr.cond) else 0, tr.alt_set, tr.cond, tr.record)


def evaluate(scenario):
    """Run the model at every variant of the open timing; the expectations must not depend on it."""
    starts = [tr.start for tr in scenario.transfers]
    if starts != sorted(starts):
        raise CaseError(f"{scenario.name}: transfers are not listed in the order of their start ticks")
    results = []
    for knobs in VARIANTS:
        results.append(Block(knobs).run(copy.deepcopy(scenario)))
    base = results[0]
    for knobs, other in zip(VARIANTS[1:], results[1:]):
        if other.cln != base.cln:
            first = next(i for i, (x, y) in enumerate(zip(other.cln + [None] * 9999, base.cln + [None] * 9999)) if x != y)
            raise CaseError(f"{scenario.name}: cleaned samples depend on {knobs} at index {first}: "
                            f"{base.cln[first:first + 1]} vs {other.cln[first:first + 1]}")
        if other.evt != base.evt:
            raise CaseError(f"{scenario.name}: events depend on {knobs}: {base.evt} vs {other.evt}")
        for i, (x, y) in enumerate(zip(base.transfers, other.transfers)):
            if transfer_key(x) != transfer_key(y):
                raise CaseError(f"{scenario.name}: transfer {i} at {x.start} addr 0x{x.addr:03x} depends on {knobs}: "
                                f"{transfer_key(x)} vs {transfer_key(y)}")
    return base


# CASE FILES

def stim_lines(scenario):
    lines = []
    held = {}
    for tick, count, valid_a, valid_b, ul, a, b in scenario.holds:
        held.setdefault(tick, []).append((count << 68) | (int(ul) << 66) | (int(valid_a) << 65) | (int(valid_b) << 64)
                                         | (a << 32) | b)
    codes = {"ref": KIND_REF, "ul": KIND_UL, "evt": KIND_EVT, "core_rst": KIND_CORE_RST, "fab_rst": KIND_FAB_RST,
             "mark": KIND_MARK}
    for tick in sorted(set(scenario.events) | set(held)):
        for value in held.get(tick, []):
            lines.append((tick << 96) | (KIND_HOLD << 88) | value)
        for kind, payload in scenario.events.get(tick, []):
            if kind in ("ref_held", "ul_held"):
                continue
            if kind == "ref":
                valid_a, valid_b, a, b = payload
                value = (int(valid_a) << 65) | (int(valid_b) << 64) | (a << 32) | b
            else:
                value = payload
            lines.append((tick << 96) | (codes[kind] << 88) | value)
    lines.append((scenario.end << 96) | (KIND_END << 88))
    return [f"{v:032x}" for v in lines]


def transfer_lines(transfers):
    lines = []
    for tr in transfers:
        control = (int(tr.sel) | (tr.trans << 1) | (int(tr.write) << 3) | (tr.size << 4) | (int(tr.chain) << 7)
                   | (tr.hready_wait << 8) | (tr.resp << 12) | (int(tr.record) << 14) | (int(tr.cond) << 15)
                   | (int(tr.alt_set) << 16) | (int(tr.fab_reset_at >= 0) << 17) | (int(tr.after_release >= 0) << 18)
                   | (int(tr.mode != "normal") << 19) | ((max(tr.fab_reset_at, 0) & 0xFF) << 20)
                   | ((tr.fab_reset_len & 0xF) << 28))
        where = ((max(tr.after_release, 0) & 0xFFFF) << 16) | (tr.addr & 0xFFFF)
        value = ((tr.start << 224) | (control << 192) | (where << 160) | ((tr.wdata & 0xFFFFFFFF) << 128)
                 | ((tr.rdata & tr.mask) << 96) | (tr.mask << 64) | ((tr.alt & 0xFFFFFFFF) << 32)
                 | tr.zero_read)

        # bus values during a fabric reset, in bits [319:256] that only such a transfer carries
        if tr.reset_bus is not None or tr.reset_from_data:
            if tr.fab_reset_at < 0:
                raise CaseError(f"transfer at {tr.start} sets reset options but places no fabric reset")
            bus = 0
            if tr.reset_bus is not None:
                addr, write, wdata = tr.reset_bus
                bus = (1 << 45) | (int(write) << 44) | ((addr & 0xFFF) << 32) | (wdata & 0xFFFFFFFF)
            bus |= int(tr.reset_from_data) << 46
            lines.append(f"{(bus << 256) | value:080x}")
        else:
            lines.append(f"{value:064x}")
    lines.append(f"{END_WORD << 224:064x}")
    return lines


def write_case(directory, name, scenario, result):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    files = {
        "stim": stim_lines(scenario),
        "ahb": transfer_lines(result.transfers),
        "cln": [f"{(valid << 96) | (u << 64) | (t << 32) | d:032x}" for u, t, d, valid in result.cln]
               + [f"{END_WORD << 32:032x}"],
        "evt": [f"{(e << 64) | (t << 32) | h:024x}" for e, t, h in result.evt] + [f"{END_WORD << 32:024x}"],
    }
    for suffix, lines in files.items():
        header = f"// Generated by python3 -m model.cases from the reference model; do not edit.\n"
        (directory / f"{name}.{suffix}.hex").write_text(header + "\n".join(lines) + "\n")
    return {suffix: len(lines) for suffix, lines in files.items()}
