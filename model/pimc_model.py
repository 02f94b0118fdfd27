"""Cycle model of fjord_pimc at its ports, on core_clk ticks."""

import copy
from dataclasses import dataclass, field

from . import arith
from .arith import NUM_COEF

# SPECIFICATION CONSTANTS
BASIS_LATENCY = 16
PASS_LATENCY = 16
SAMPLE_INTERVAL = 8
UPDATE_PERIOD = 1024
RELEASE_DELAY = 960
SAVE_WAIT = 1100
P_ENTRIES = NUM_COEF * NUM_COEF
RECALL_DONE = P_ENTRIES + 16
MISS_DONE = 4
MATCH_DELAY = 3
ENTRIES = 8
COUNTER_MAX = 0xFFFF

ID_VALUE = 0x50490100 | NUM_COEF
CTRL_RESET = 0x18060803

# Ticks after the pin falls in which outputs are not judged (two synchronizer flops and the output register).
RESET_SETTLE = 4

PRE_RESET_READS = (0x000, 0x004, 0x010, 0x014)

COUNTERS = ["zero", "ul_drop", "fifo_drop", "stale", "ref_drop", "update", "reseed"]
COUNTER_ADDR = {0x060 + 4 * i: name for i, name in enumerate(COUNTERS)}

# Timing the specification leaves open: each run of the case generator is repeated with both ends.
# The low ends are the P_ENTRIES reads or writes that each of them needs at least.
KNOBS_LOW = {"ahb_delay": 4, "save_copy": P_ENTRIES, "self_read": P_ENTRIES, "p_init": P_ENTRIES + 1}
KNOBS_HIGH = {"ahb_delay": 48, "save_copy": 960, "self_read": 700, "p_init": 320}


class CaseError(Exception):
    pass


@dataclass
class Transfer:
    start: int                      # core tick at which the master may begin
    addr: int = 0
    write: bool = False
    wdata: int = 0
    sel: bool = True
    trans: int = 2                  # 0 IDLE, 1 BUSY, 2 NONSEQ, 3 SEQ
    size: int = 2
    chain: bool = False             # issued in the data phase of the previous transfer
    hready_wait: int = 0            # cycles of a foreign wait state before the address phase is taken
    mode: str = "normal"            # normal, inflight, during, after, abandon, lost, refused
    fab_reset_at: int = -1          # hclk cycles after the address phase starts
    fab_reset_len: int = 0
    after_release: int = -1         # hclk cycles after ahb_hresetn rises
    record: bool = False
    cond: bool = False
    zero_read: int = 0              # 1, 2: CNT_ZERO read before and after the throughput measurement
    effect_tick: int = -1           # core tick of the effect, where the bench's own bridge timing places it
    window: bool = False            # read judged against the values at both ends of the open timing
    reset_bus: tuple = None         # HADDR, HWRITE, HWDATA driven with IDLE during the fabric reset placed here
    reset_from_data: bool = False   # fab_reset_at counted from the first data cycle
    # filled by the model
    resp: int = 0                   # 0 OKAY, 1 ERROR, 2 either, 3 not judged
    rdata: int = 0
    mask: int = 0
    alt: int = 0
    alt_set: bool = False
    filled: bool = False


@dataclass
class Scenario:
    name: str
    end: int
    events: dict = field(default_factory=dict)      # tick -> list of (kind, payload)
    transfers: list = field(default_factory=list)
    holds: list = field(default_factory=list)

    def add(self, tick, kind, payload):
        self.events.setdefault(tick, []).append((kind, payload))


@dataclass
class Result:
    cln: list
    evt: list
    transfers: list
    captures: list
    releases: list
    commits: list
    dones: list
    resets: list
    info: dict


def zero_set():
    return [(0, 0)] * NUM_COEF


def sat_inc(value, by=1):
    return min(COUNTER_MAX, value + by)


class Block:

    def __init__(self, knobs):
        self.knobs = knobs
        self.trace = {"captures": [], "releases": [], "commits": [], "dones": []}

    # STATE

    def reset_state(self):
        self.cancel_en = 1
        self.rls_en = 1
        self.lambda_k = 8
        self.ramp_shift = 6
        self.pair_delay = 24
        self.save_sig = 0
        self.save_bin = 0
        self.save_sig_alt = None
        self.ref_err = False
        self.count = {name: 0 for name in COUNTERS}

        self.last_pair = None
        self.seq = 0
        self.pushes = {}
        self.fifo = []
        self.tap0 = None
        self.tap1 = None
        self.last_ul = None

        self.active = zero_set()
        self.shadow = zero_set()
        self.old = zero_set()
        self.new = zero_set()
        self.shadow_ready = False
        self.ramp = False
        self.step = 0
        self.ramp_taken = 0
        self.update_pending = None
        self.recall_pending = None

        self.w = [(0, 0)] * NUM_COEF
        self.p = arith.initial_p()
        self.next_update = UPDATE_PERIOD
        self.releases = []
        self.last_capture = None

        self.tag_sig = [0] * ENTRIES
        self.tag_bin = [0] * ENTRIES
        self.tag_valid = [False] * ENTRIES
        self.snap = [None] * ENTRIES
        self.events = []
        self.newest = None
        self.recall = None
        self.waiting_miss = None
        self.miss_done = {}
        self.last_recall_end = None
        self.save = None
        self.read_aborted = None

    # REGISTERS

    def status_value(self, c):
        p_init = c < self.knobs["p_init"]
        reseed = self.newest is not None and not self.newest["done"]
        value = int(p_init) | (int(reseed) << 2) | (int(self.save is not None) << 3) | (int(self.ref_err) << 8)
        return value

    def rls_quiet(self, c):
        if c < self.knobs["p_init"] + 64:
            return False
        if self.last_capture is not None and c - self.last_capture < RELEASE_DELAY + 64:
            return False
        if self.recall is not None:
            return False
        if self.last_recall_end is not None and c - self.last_recall_end < 64:
            return False
        if self.save is not None:
            return False
        return True

    def ctrl_value(self):
        return (self.cancel_en | (self.rls_en << 1) | (self.lambda_k << 8) | (self.ramp_shift << 16)
                | (self.pair_delay << 24))

    def read(self, c, addr):
        """Return (data, mask) of a read in cycle c."""
        full = 0xFFFFFFFF
        if addr == 0x000:
            return ID_VALUE, full
        if addr == 0x004:
            return self.ctrl_value(), full
        if addr == 0x008:
            mask = full if self.rls_quiet(c) else full & ~0x2
            return self.status_value(c), mask
        if addr == 0x00C:
            return 0, full
        if addr == 0x010:
            return self.save_sig, full
        if addr == 0x014:
            return self.save_bin, full
        if 0x020 <= addr < 0x040:
            return self.tag_sig[(addr - 0x020) >> 2], full
        if 0x040 <= addr < 0x060:
            entry = (addr - 0x040) >> 2
            return (int(self.tag_valid[entry]) << 31) | self.tag_bin[entry], full
        if addr in COUNTER_ADDR:
            return self.count[COUNTER_ADDR[addr]], full
        if 0x080 <= addr < 0x080 + 4 * NUM_COEF:
            return arith.pack32(self.active[(addr - 0x080) >> 2]), full
        raise CaseError(f"read of unmapped 0x{addr:03x}")

    @staticmethod
    def mapped(addr):
        return (addr <= 0x014 or 0x020 <= addr < 0x060 or addr in COUNTER_ADDR
                or 0x080 <= addr < 0x080 + 4 * NUM_COEF)

    def write(self, c, addr, data):
        """Perform a write in cycle c; return False when it is refused."""
        if addr == 0x004:
            k = (data >> 8) & 0xF
            shift = (data >> 16) & 0xF
            delay = (data >> 24) & 0x1F
            if not 6 <= k <= 10 or shift > 10 or not 20 <= delay <= 28:
                return False
            self.cancel_en = data & 1
            self.rls_en = (data >> 1) & 1
            self.lambda_k = k
            self.ramp_shift = shift
            self.pair_delay = delay
            return True
        if addr == 0x008:
            if data & 0x100:
                self.ref_err = False
            return True
        if addr == 0x00C:
            op = (data >> 8) & 3
            entry = data & 7
            status = self.status_value(c)
            if op == 1:
                if status & 0xD:
                    return False
                self.start_save(c, entry)
                return True
            if op == 2:
                if self.save is not None:
                    return False
                self.tag_valid[entry] = False
                return True
            return False
        if addr == 0x010:
            self.save_sig = data
            self.save_sig_alt = None
            return True
        if addr == 0x014:
            self.save_bin = data & 0xFF
            return True
        if addr in COUNTER_ADDR:
            self.count[COUNTER_ADDR[addr]] = 0
            return True
        return True

    def access(self, c, tr):
        """A register transfer whose effect falls in cycle c of a running core."""
        if not tr.sel or tr.trans < 2:
            tr.resp, tr.rdata, tr.mask = 0, 0, 0
            return
        if tr.size != 2 or tr.addr & 3 or not self.mapped(tr.addr):
            tr.resp, tr.rdata, tr.mask = 1, 0, 0
            return
        if tr.write:
            if tr.mode == "abandon":
                if tr.addr != 0x010:
                    raise CaseError("an abandoned write may only target SAVE_SIG")
                self.save_sig_alt = ("set", tr.wdata)
                tr.resp, tr.mask = 3, 0
                return
            if tr.mode == "after":
                if tr.addr != 0x010:
                    raise CaseError("a write just after a core reset may only target SAVE_SIG")
                self.save_sig_alt = ("cond", self.save_sig)
                self.save_sig = tr.wdata
                tr.resp, tr.mask, tr.record = 2, 0, True
                return
            ok = self.write(c, tr.addr, tr.wdata)
            tr.resp, tr.rdata, tr.mask = (0 if ok else 1), 0, 0
            return
        data, mask = self.read(c, tr.addr)
        tr.resp, tr.rdata, tr.mask = 0, data, mask
        if tr.addr == 0x010 and self.save_sig_alt is not None:
            kind, other = self.save_sig_alt
            if kind == "set":
                tr.alt, tr.alt_set = other, True
            else:
                tr.alt, tr.cond = other, True
        if tr.mode == "after":
            tr.resp = 2

    # CACHE

    def start_save(self, c, entry):
        self.tag_valid[entry] = False
        self.tag_sig[entry] = self.save_sig
        self.tag_bin[entry] = self.save_bin
        self.save = {"entry": entry, "accept": c, "w": list(self.w), "p": copy.deepcopy(self.p),
                     "source": None, "done": None, "hold_from": None}

    def save_step(self, c):
        save = self.save
        if save is None:
            return
        if save["source"] is None and c == save["accept"] + SAVE_WAIT:
            save["source"] = "self"
            save["hold_from"] = c
            save["done"] = c + self.knobs["self_read"]
        if save["done"] == c:
            entry = save["entry"]
            self.snap[entry] = (save["w"], save["p"])
            self.tag_valid[entry] = True
            self.save = None

    def save_holds_capture(self, c):
        save = self.save
        if save is None:
            return self.read_aborted == c
        return save["source"] == "self" and save["hold_from"] <= c < save["done"]

    def match(self, sig, power_bin):
        hits = [e for e in range(ENTRIES) if self.tag_valid[e] and self.tag_sig[e] == sig]
        exact = [e for e in hits if self.tag_bin[e] == power_bin]
        if exact:
            return ("one", exact[0])
        below = [e for e in hits if self.tag_bin[e] < power_bin]
        above = [e for e in hits if self.tag_bin[e] > power_bin]
        if below and above:
            low_bin = max(self.tag_bin[e] for e in below)
            high_bin = min(self.tag_bin[e] for e in above)
            low = min(e for e in below if self.tag_bin[e] == low_bin)
            high = min(e for e in above if self.tag_bin[e] == high_bin)
            return ("two", low, high, arith.interpolation_weight(power_bin, low_bin, high_bin))
        if below or above:
            side = below if below else above
            best = (max if below else min)(self.tag_bin[e] for e in side)
            return ("one", min(e for e in side if self.tag_bin[e] == best))
        return None

    def recalled_state(self, found):
        if found[0] == "one":
            w, p = self.snap[found[1]]
            return list(w), copy.deepcopy(p)
        _, low, high, alpha = found
        w_lo, p_lo = self.snap[low]
        w_hi, p_hi = self.snap[high]

        def mix(u, v):
            return (arith.interpolate(u[0], v[0], alpha), arith.interpolate(u[1], v[1], alpha))

        w = [mix(u, v) for u, v in zip(w_lo, w_hi)]
        p = [[mix(p_lo[i][j], p_hi[i][j]) for j in range(NUM_COEF)] for i in range(NUM_COEF)]
        return w, p

    def event_step(self, c, event_in):
        # superseding
        if event_in is not None:
            for event in self.events:
                if c - MATCH_DELAY <= event["E"] <= c - 1:
                    event["superseded"] = True

        # recall end
        newest_before = self.newest
        if self.recall is not None and self.recall["D"] == c:
            recall = self.recall
            self.w = recall["w"]
            self.p = recall["p"]
            self.recall_pending = (c, [arith.coef_of_weight(x) for x in recall["w"]])
            self.update_pending = None
            self.next_update = c + 1
            self.count["reseed"] = sat_inc(self.count["reseed"])
            self.recall = None
            self.last_recall_end = c
            self.trace["dones"].append(self.cycle0 + c)
            if newest_before is recall["event"]:
                self.emit_done(c, recall["event"], True)
            elif self.waiting_miss is not None and newest_before is self.waiting_miss:
                self.emit_done(c, self.waiting_miss, False)
            self.waiting_miss = None

        # scheduled miss
        if c in self.miss_done:
            self.emit_done(c, self.miss_done.pop(c), False)

        # match
        for event in self.events:
            if event["E"] == c - MATCH_DELAY and not event["superseded"]:
                found = self.match(event["sig"], event["bin"])
                if found is not None:
                    w, p = self.recalled_state(found)
                    self.recall = {"C": c, "D": event["E"] + RECALL_DONE, "event": event, "w": w, "p": p}
                    self.waiting_miss = None
                    self.trace["commits"].append(self.cycle0 + c)
                    for release in self.releases:
                        if release["R"] > c:
                            release["aborted"] = True
                elif self.recall is not None:
                    self.waiting_miss = event
                else:
                    self.miss_done[c + 1] = event
        self.events = [e for e in self.events if e["E"] > c - MATCH_DELAY]

        # acceptance
        if event_in is not None:
            event = {"E": c, "sig": event_in >> 8, "bin": event_in & 0xFF, "superseded": False, "done": False}
            self.events.append(event)
            self.newest = event
            self.waiting_miss = None
            # An own read that this event aborts still holds off the capture of this cycle's sample.
            if self.save_holds_capture(c):
                self.read_aborted = c
            self.save = None

    def emit_done(self, c, event, hit):
        event["done"] = True
        self.out_evt.append((self.cycle0 + event["E"], self.cycle0 + c, int(hit)))

    # SAMPLE PATH

    def bank_op(self, c):
        if self.shadow_ready:
            self.active = self.shadow
            self.shadow_ready = False
        if self.recall_pending is not None and self.recall_pending[0] < c:
            self.old = self.active
            self.new = self.recall_pending[1]
            self.recall_pending = None
            self.update_pending = None
            self.ramp = True
            self.step = 0
            self.ramp_taken = self.ramp_shift
            if self.ramp_taken == 0:
                self.shadow = self.new
                self.shadow_ready = True
        elif self.update_pending is not None and self.update_pending[0] <= c:
            self.new = self.update_pending[1]
            self.update_pending = None
            if not self.ramp:
                self.shadow = self.new
                self.shadow_ready = True
        elif self.ramp:
            self.step += 1
            self.shadow = arith.blend(self.old, self.new, self.step, self.ramp_taken)
            self.shadow_ready = True
            if self.step == 1 << self.ramp_taken:
                self.ramp = False

    def pass_step(self, c, tick, d_word):
        self.bank_op(c)

        delay = self.pair_delay
        while self.fifo and c - self.fifo[0][0] > delay + 3:
            self.fifo.pop(0)
            self.count["stale"] = sat_inc(self.count["stale"])
        popped = False
        if self.fifo and c - self.fifo[0][0] >= delay - 3:
            self.tap1 = self.tap0
            self.tap0 = self.fifo.pop(0)
            popped = True
        valid = (popped and self.tap1 is not None and self.tap1[1] == (self.tap0[1] - 1) & 0xFF)

        d = arith.unpack32(d_word)
        if valid:
            out = arith.cleaned(d, self.active, self.tap0[2], self.tap1[2], bool(self.cancel_en))
        else:
            out = d
            self.count["zero"] = sat_inc(self.count["zero"])
        self.out_cln.append((tick, tick + PASS_LATENCY, arith.pack32(out), int(valid)))

        if (valid and self.rls_en and c >= self.next_update and self.recall is None
                and not self.save_holds_capture(c)):
            self.capture(c, d)

    def capture(self, c, d):
        x = list(self.tap0[2]) + list(self.tap1[2])
        arith.rls_update(self.w, self.p, x, d, self.lambda_k)
        self.next_update = c + UPDATE_PERIOD
        self.last_capture = c
        coefs = [arith.coef_of_weight(x) for x in self.w]
        self.releases.append({"R": c + RELEASE_DELAY, "coefs": coefs, "aborted": False})
        self.trace["captures"].append(self.cycle0 + c)
        if self.save is not None and self.save["source"] is None:
            self.save["source"] = "capture"
            self.save["done"] = c + self.knobs["save_copy"]

    def ref_step(self, c, valid_a, valid_b, a_word, b_word):
        if not (valid_a or valid_b):
            return
        self.seq = (self.seq + 1) & 0xFF
        if valid_a and valid_b:
            if self.last_pair is None or c - self.last_pair >= SAMPLE_INTERVAL:
                self.last_pair = c
                terms = arith.basis(arith.unpack32(a_word), arith.unpack32(b_word))
                self.pushes[c + BASIS_LATENCY] = (c, self.seq, terms)
            else:
                self.count["ref_drop"] = sat_inc(self.count["ref_drop"])
        else:
            self.count["ref_drop"] = sat_inc(self.count["ref_drop"])
            self.ref_err = True

    def push_step(self, c):
        item = self.pushes.pop(c, None)
        if item is None:
            return
        if len(self.fifo) >= 2:
            self.count["fifo_drop"] = sat_inc(self.count["fifo_drop"])
        else:
            self.fifo.append(item)

    def release_step(self, c):
        for release in self.releases:
            if release["R"] == c and not release["aborted"]:
                self.update_pending = (c, release["coefs"])
                self.count["update"] = sat_inc(self.count["update"])
                self.trace["releases"].append(self.cycle0 + c)
        self.releases = [r for r in self.releases if r["R"] > c]

    # RUN

    def run(self, scenario):
        self.out_cln = []
        self.out_evt = []
        effects = {}
        windows = []
        group_start = None
        position = 0
        for tr in scenario.transfers:
            if tr.chain:
                position += 1
            else:
                group_start = tr.start
                position = 0
            if tr.effect_tick >= 0:
                effects.setdefault(tr.effect_tick, []).append(tr)
            else:
                effects.setdefault(group_start + self.knobs["ahb_delay"] * (position + 1), []).append(tr)
            if tr.window:
                if tr.chain or tr.write or tr.effect_tick >= 0:
                    raise CaseError(f"the read at {tr.start} judged over its window must be a single read")
                first = tr.start + KNOBS_LOW["ahb_delay"]
                windows.append((tr, first, tr.start + KNOBS_HIGH["ahb_delay"], []))

        self.reset_state()
        in_reset = True
        release_tick = None
        self.cycle0 = None
        resets = []
        level = 0
        for tick in range(scenario.end + 1):
            items = scenario.events.get(tick, [])
            for kind, payload in items:
                if kind == "core_rst":
                    if payload == 0 and level == 1:
                        in_reset = True
                        release_tick = None
                        resets.append([tick, None])
                        self.out_cln = [o for o in self.out_cln if o[1] < tick]
                        self.out_evt = [o for o in self.out_evt if o[1] < tick]
                        snapshot = {a: self.read(tick - 1 - self.cycle0, a)[0] for a in PRE_RESET_READS}
                        for tr in scenario.transfers:
                            if tr.mode == "inflight" and tr.start <= tick and not tr.filled:
                                self.fill_inflight(tr, snapshot)
                        self.reset_state()
                    elif payload == 1 and level == 0:
                        release_tick = tick
                        if resets:
                            resets[-1][1] = tick
                    level = payload
            if in_reset and release_tick is not None and tick >= release_tick + 2:
                in_reset = False
                self.cycle0 = release_tick + 2

            # A transfer takes effect ahead of the samples and the event of its cycle, so a save command and an
            # event accepted in one cycle are taken save first.
            for tr in effects.get(tick, []):
                self.transfer_effect(tick, tr, in_reset)
            for tr, first, last, seen in windows:
                if first <= tick <= last:
                    if in_reset:
                        raise CaseError(f"the read at {tr.start} meets a core reset")
                    seen.append(self.read(tick - self.cycle0, tr.addr))

            if in_reset:
                continue
            c = tick - self.cycle0
            ref = ul = evt = None
            for kind, payload in items:
                if kind in ("ref", "ref_held"):
                    ref = payload
                elif kind in ("ul", "ul_held"):
                    ul = payload
                elif kind == "evt":
                    evt = payload
            self.release_step(c)
            self.save_step(c)
            self.event_step(c, evt)
            if ul is not None:
                if self.last_ul is None or c - self.last_ul >= SAMPLE_INTERVAL:
                    self.last_ul = c
                    self.pass_step(c, tick, ul)
                else:
                    self.count["ul_drop"] = sat_inc(self.count["ul_drop"])
            if ref is not None:
                self.ref_step(c, *ref)
            self.push_step(c)

        for tr, first, last, seen in windows:
            self.judge_window(tr, seen)

        return Result(cln=self.out_cln, evt=self.out_evt, transfers=scenario.transfers,
                      captures=self.trace["captures"], releases=self.trace["releases"],
                      commits=self.trace["commits"], dones=self.trace["dones"], resets=resets,
                      info={"cycle0": self.cycle0})

    @staticmethod
    def judge_window(tr, seen):
        """A read that may fall in any cycle of its open timing expects the value at either end, and the value may
        change only once in between."""
        changes = [k for k in range(1, len(seen)) if seen[k] != seen[k - 1]]
        if len(changes) > 1 or seen[0][1] != 0xFFFFFFFF:
            raise CaseError(f"the read of 0x{tr.addr:03x} at {tr.start} sees {len(changes) + 1} values in its window")
        tr.rdata, tr.mask = seen[-1]
        if changes:
            tr.alt, tr.alt_set = seen[0][0], True

    @staticmethod
    def fill_inflight(tr, snapshot):
        tr.filled = True
        tr.resp = 2
        if tr.write or not tr.sel or tr.trans < 2:
            tr.mask = 0
        elif tr.addr in snapshot:
            tr.rdata, tr.mask = snapshot[tr.addr], 0xFFFFFFFF
        else:
            raise CaseError(f"a read in flight at a core reset must target one of {PRE_RESET_READS}")

    def transfer_effect(self, tick, tr, in_reset):
        if tr.mode == "normal" or tr.mode == "after":
            if in_reset:
                raise CaseError(f"transfer at {tr.start} takes effect while the core is in reset")
            self.access(tick - self.cycle0, tr)
        elif tr.mode == "during":
            tr.resp, tr.mask = 1, 0
        elif tr.mode == "inflight":
            pass
        elif tr.mode == "lost":
            tr.resp, tr.mask = 3, 0
        elif tr.mode == "refused":
            tr.resp, tr.mask = 1, 0
        elif tr.mode == "abandon":
            if in_reset:
                raise CaseError("an abandoned transfer needs a running core")
            self.access(tick - self.cycle0, tr)
            tr.resp = 3
        else:
            raise CaseError(f"unknown mode {tr.mode}")
