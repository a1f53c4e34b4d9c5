#!/usr/bin/env python3
"""Skyros-MCG reference model

Stimulus lines are "cycle op a b c d" in hex, op one of cpy or rel (session type length handle), wr (addr data), rd
(addr), irq, rst (length span), prst (length) or race (access offset session handle); expected lines are "bm kind
session type length handle cycle", "apb write addr rdata mask pslverr cycle", "irq level cycle" and "race access
offset value cycle" in hex. A line starting with // is a comment. The access of a race line is status, irq or clear,
and its offset is signed decimal.

A race line fills the table with a copy stream against one APB access, which the testbench places with the given
offset in dispatch slots from the cycle in which the table-full flag rises (positive is earlier, as STATUS reads
locate that cycle). The stream is RACE_LEAD single copies and then an original of RACE_SIBLINGS copies, 64 bytes
each, with handles from the given one; the original takes the last of RACE_LEAD + 1 free entries. The testbench then
releases every copy, writes 1 to IRQ_STATUS[3], and repeats the whole race until the access lands at the offset, at
most RACE_TRIES times. The case clock stands still while it runs, and the session's tokens and counters are unknown
afterwards.

Until the first race or core reset of a case, an APB access is dispatched in a window that follows from the
testbench's clocks and its start of the case, two adjacent cycles for most start cycles. After that it may be
dispatched anywhere in APB_SPAN. Its order with a copy is defined where their exact windows do not meet.

rst holds rst_n low for length clk cycles, and the testbench then counts the first cycle with both ready outputs high
as cycle + span. prst holds presetn low for length pclk cycles. A pslverr of 2 marks an access that presetn cuts, whose
response the testbench must not see.
"""

import argparse
import functools
import heapq
import sys

# Keep tick-dependent events inside cycles 40 to 720 of each frame, counted from the first ready cycle, because the
# ticks start at the reset and the ready outputs rise only about 260 cycles later.
TICK_CYCLES = 1024
WINDOW_LOW = 40
WINDOW_HIGH = 720

# Dispatch windows in cycles after the transfer or the start of an access; a queued word can take two more.
STREAM_DELAY = (2, 4)
APB_SPAN = (4, 80)
APB_SPACING = 110
FREE_DELAY = (6, 14)
VERDICT_DELAY = 7
IRQ_LAG = 60
FIFO_WORDS = 28

# Testbench clocks in ps. The clk period of 0.909 ns runs at 910 ps in simulation, because its 454.5 ps half period
# is rounded to the 1 ps precision.
CLK_PS = 910
PCLK_PS = 5000

# The testbench releases presetn on a falling pclk edge and rst_n on the next falling clk edge, up to one clk period
# later, and cycle 0 starts 258.5 clk periods after rst_n rises. An access started in a case cycle has its setup
# phase on the next rising pclk edge, the slave raises its request one pclk period later, and the intake dispatches
# it four cycles after the first rising clk edge that follows (two synchronizer flops, the request register and
# the intake latch).
CASE_START_PS = 258 * CLK_PS + CLK_PS // 2
APB_DISPATCH = 4

# A copy stream that has waited this long may lose a slot to a forced refresh
REFRESH_WAIT = 1 << 15

# Slots after a STATUS read whose copies its table-full flag can include
STATUS_AHEAD = 5

# Core reset: words taken this close before it are lost, APB accesses this close are refused, and apb_irq has fallen
# this long after it.
RESET_LOST = 7
RESET_OUT = 14
RESET_REFUSED = 10
RESET_SWEEP_ACCESS = 100
RESET_IRQ = 40

# APB reset: an access that starts this many cycles before presetn falls has reached the core and is cut.
PCLK_CYCLES = 5.5
CUT_EARLY = 22
CUT_LATE = 16

# Copy stream of a race: single copies ahead of the original that fills the table, and that original's copies
RACE_LEAD = 7
RACE_SIBLINGS = 31
RACE_LENGTH = 64
RACE_ACCESSES = ("status", "irq", "clear")
RACE_SETTLE = 24
RACE_TRIES = 24

COUNTER_MAX = (1 << 32) - 1
ERROR_MAX = (1 << 16) - 1
TOKEN_MAX = (1 << 24) - 1

# Admitted copies that one table entry holds before its original drops further copies
ENTRY_COPIES = 511


class CaseError(Exception):
    pass


# Dispatch cycle of an APB access started in a case cycle, for one skew in ps between the falling pclk edge that
# releases presetn and the falling clk edge that releases rst_n
def apb_slot(cycle, skew):
    start = cycle * CLK_PS + CLK_PS // 2
    rise = PCLK_PS // 2 - CASE_START_PS - skew
    setup = rise + ((start - rise) // PCLK_PS + 1) * PCLK_PS
    launch = setup + PCLK_PS
    return launch // CLK_PS + 1 + APB_DISPATCH


# Dispatch cycles of an APB access, earliest and latest, while the pclk phase is the one that the case started with.
# The skew is stepped by half the 10 ps grid, so that an edge that meets another counts both ways.
@functools.lru_cache(maxsize=None)
def apb_slots(cycle):
    slots = [apb_slot(cycle, skew) for skew in range(-5, CLK_PS + 10, 5)]
    return min(slots), max(slots)


# Exact dispatch window of a copy and the first cycle of its stream since the intake last had an idle slot, or no
# window where the model cannot tell it
def copy_slots(natural, previous_high, previous, start, apb_floor, release_high):
    busy = previous[1] if previous is not None else previous_high
    if apb_floor is not None:
        busy = max(busy, apb_floor[1] - 1)
    if natural > busy + 1:
        slots, start = (natural, natural), natural
    elif previous is None or start is None:
        return None, start
    else:
        slots = (max(natural, previous[0] + 1), max(natural, previous[1] + 1))
        if apb_floor is not None:
            slots = (max(slots[0], apb_floor[0]), max(slots[1], apb_floor[1]))

    # Trust it while the prefetch passes every word on, no release has shared the stream's slots and no refresh
    # can have waited long enough to take one
    if slots[1] - natural > 2 or release_high >= start or natural - start >= REFRESH_WAIT:
        return None, start
    return slots, start


# Whether a copy and an APB access have one dispatch order, from their exact windows
def ordered(first, first_slots, then, then_slots):
    if first_slots is None or then_slots is None:
        return False
    if first == "apb" and then == "copy":
        return first_slots[1] <= then_slots[0]
    if first == "copy" and then == "apb":
        return first_slots[1] < then_slots[0]
    return False


class Config:
    def __init__(self, word):
        self.word = word
        self.enable = (word >> 63) & 1
        self.pool = (word >> 59) & 0xF
        self.threshold = (word >> 43) & 0xFFFF
        self.trunc = (word >> 29) & 0x3FFF
        self.pref = (word >> 27) & 0x3
        self.rate = (word >> 11) & 0xFFFF
        self.burst = word & 0x7FF

    @property
    def bucket(self):
        return self.burst * 8192


class Entry:
    def __init__(self):
        self.handle = None
        self.pool = 0
        self.charge = 0
        self.count = 0
        self.free_window = (-1, -1)


class Event:
    def __init__(self, source, cycle, fields, line):
        self.source = source
        self.cycle = cycle
        self.fields = fields
        self.line = line
        self.window = None


class Model:
    def __init__(self, depth):
        self.depth = depth
        self.config = [Config(0) for _ in range(512)]
        self.tokens = [0] * 512
        self.occupancy = [0] * 512
        self.stamp = [0] * 512
        self.admitted = [0] * 512
        self.dropped = [0] * 512
        self.drop_hold = 0
        self.pool_occupancy = [0] * 16
        self.pool_limit = [0xFFFFFF] * 16
        self.entries = [Entry() for _ in range(depth)]
        self.last_handle = None
        self.last_entry = None
        self.staged_low = 0
        self.err_reserved = 0
        self.err_release = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.origin = 0
        self.waiting_since = None
        self.freed_at = {}
        self.verdict_due = {}
        self.spent = set()
        self.output = []

    # tick of an event
    def now(self, window, timed, what):
        low, high = window[0] - self.origin, window[1] - self.origin
        if timed:
            if low // TICK_CYCLES != high // TICK_CYCLES:
                raise CaseError(f"{what}: dispatch {low}..{high} crosses a tick boundary")
            if low % TICK_CYCLES < WINDOW_LOW or high % TICK_CYCLES > WINDOW_HIGH:
                raise CaseError(f"{what}: dispatch {low}..{high} is outside cycles {WINDOW_LOW}..{WINDOW_HIGH} of its frame")
        return (low // TICK_CYCLES) & 0xFFFF

    # refill and re-stamp
    def refill(self, session, now):
        config = self.config[session]
        elapsed = (now - self.stamp[session]) & 0xFFFF
        added = min(config.rate * elapsed, TOKEN_MAX)
        self.tokens[session] = min(self.tokens[session] + added, config.bucket)
        self.stamp[session] = now

    def free_entry(self):
        candidates = [e for e in self.entries if e.count == 0]
        if not candidates:
            return None
        return min(candidates, key=lambda e: e.free_window[1])

    def emit(self, text):
        self.output.append(text)

    # copy request
    def copy(self, event, entry):
        session, kind, length, handle = event.fields
        if session in self.spent:
            raise CaseError(f"line {event.line}: session {session} has unknown tokens after a race")
        config = self.config[session]
        now = self.now(event.window, config.rate != 0, f"line {event.line}")
        self.refill(session, now)

        new_original = entry is not self.last_entry or handle != self.last_handle
        self.table_fill(event, entry, new_original)
        if new_original:
            entry.handle = handle
            entry.pool = config.pool
            entry.charge = 0
            entry.count = 0
        self.last_handle = handle
        self.last_entry = entry

        truncated = config.trunc != 0 and length > config.trunc
        charge = config.trunc if truncated else length
        meter_ok = self.tokens[session] >= charge
        session_ok = self.occupancy[session] + charge <= config.threshold * 256
        pool = entry.pool
        extra = max(charge - entry.charge, 0)
        limit = self.pool_limit[pool]
        pool_ok = self.pool_occupancy[pool] + extra <= limit - config.pref * (limit >> 3)
        room = entry.count < ENTRY_COPIES
        admit = config.enable and kind != 3 and meter_ok and session_ok and pool_ok and room

        if admit:
            self.tokens[session] -= charge
            self.occupancy[session] += charge
            self.pool_occupancy[pool] += extra
            entry.charge = max(entry.charge, charge)
            entry.count += 1
            self.admitted[session] = self.count_up(self.admitted[session], charge)
            self.emit(f"bm {1 if truncated else 0:x} {session:03x} {kind:x} {charge:04x} {handle:06x} {event.cycle:x}")
        else:
            self.dropped[session] = self.count_up(self.dropped[session], charge)
            self.emit(f"bm 2 {session:03x} {kind:x} {length:04x} {handle:06x} {event.cycle:x}")
        if kind == 3:
            self.err_reserved = min(self.err_reserved + 1, ERROR_MAX)
            self.irq_status |= 2

        low, high = event.window
        if entry.count == 0:
            entry.free_window = (low + FREE_DELAY[0], high + FREE_DELAY[1])
        self.verdict_due[handle] = high + VERDICT_DELAY

    # Set IRQ_STATUS[3] when this copy takes the last free entry
    def table_fill(self, event, entry, new_original):
        low, high = event.window
        if new_original or entry.count > 0:
            taking = new_original
        elif high < entry.free_window[0] - 1:
            taking = False
        elif low > entry.free_window[1]:
            taking = True
        else:
            taking = None
        if taking is False:
            return

        # Count the other entries held when the copy is dispatched, at least and at most
        held_least = held_most = 0
        for other in self.entries:
            if other is entry:
                continue
            if other.count > 0 or high < other.free_window[0] - 1:
                held_least += 1
                held_most += 1
            elif low <= other.free_window[1]:
                held_most += 1

        if held_most < self.depth - 1:
            return
        if taking is None or held_least < self.depth - 1:
            raise CaseError(f"line {event.line}: whether this copy fills the table depends on when an entry frees")

        # Set the bit in dispatch order with IRQ_STATUS reads and writes
        self.irq_status |= 8

    def count_up(self, value, amount):
        if value + amount > COUNTER_MAX:
            self.irq_status |= 1
            return COUNTER_MAX
        return value + amount

    # buffer release
    def release(self, event):
        session, kind, length, handle = event.fields
        due = self.verdict_due.get(handle)
        if due is not None and event.cycle <= due:
            raise CaseError(f"line {event.line}: release of {handle:x} before the verdicts of its copies")
        now = self.now(event.window, False, f"line {event.line}")
        self.refill(session, now)

        found = [e for e in self.entries if e.count > 0 and e.handle == handle]
        if not found:
            self.err_release = min(self.err_release + 1, ERROR_MAX)
            self.irq_status |= 4
            return
        entry = found[0]
        self.occupancy[session] = max(self.occupancy[session] - length, 0)
        entry.count -= 1
        if entry.count == 0:
            self.pool_occupancy[entry.pool] -= entry.charge
            low, high = event.window
            entry.free_window = (low + FREE_DELAY[0], high + FREE_DELAY[1])
            self.freed_at[handle] = high + VERDICT_DELAY
            if handle == self.last_handle:
                self.last_handle = None
            self.emit(f"bm 3 {session:03x} {kind:x} {length:04x} {handle:06x} {event.cycle:x}")

    # APB access
    def apb(self, event, cut=False):
        write, address, data = event.fields
        address &= 0xFFFC
        rdata, mask, error = 0, 0xFFFFFFFF, 0
        session = (address >> 3) & 0x1FF
        what = f"line {event.line}"
        if not write and session in self.spent and (0x2000 <= address < 0x3000 or 0x4000 <= address < 0x5000):
            raise CaseError(f"{what}: session {session} has unknown tokens and counters after a race")

        if address == 0x0000:
            rdata = 0x4D040000 | self.depth
            error = write
        elif address == 0x0008:
            low, high = event.window
            if any(e.count == 0 and e.free_window[1] >= low for e in self.entries):
                raise CaseError(f"{what}: an entry frees during the STATUS read")
            if self.waiting_since is not None and low <= self.waiting_since <= high:
                raise CaseError(f"{what}: a copy starts to wait during the STATUS read")
            table_full = all(e.count > 0 for e in self.entries)
            waiting = self.waiting_since is not None and self.waiting_since < low
            rdata = int(table_full) | (int(waiting) << 1)
            error = write
        elif address == 0x000C:
            if write:
                self.irq_status &= ~data & 0xF
            rdata = self.irq_status
        elif address == 0x0010:
            if write:
                self.irq_enable = data & 0xF
            rdata = self.irq_enable
        elif address == 0x0014:
            rdata = self.now(event.window, True, what)
            error = write
        elif address in (0x0020, 0x0024):
            error = write
            if not write and address == 0x0020:
                rdata, self.err_reserved = self.err_reserved, 0
            elif not write:
                rdata, self.err_release = self.err_release, 0
        elif 0x0100 <= address < 0x0140:
            pool = (address >> 2) & 0xF
            if write:
                self.pool_limit[pool] = data & 0xFFFFFF
            rdata = self.pool_limit[pool]
        elif 0x0140 <= address < 0x0180:
            rdata = self.pool_occupancy[(address >> 2) & 0xF]
            error = write
        elif 0x1000 <= address < 0x2000:
            high = address & 4
            if write and not high:
                self.staged_low = data
            elif write:
                if self.staged_low is None:
                    raise CaseError(f"{what}: a high half committed with no low half written since the core reset")
                self.commit(session, (data << 32) | self.staged_low, event)
            word = self.config[session].word
            rdata = (word >> 32) if high else (word & 0xFFFFFFFF)
        elif 0x2000 <= address < 0x3000:
            error = write
            if not write:
                config = self.config[session]
                if address & 4:
                    rdata = self.occupancy[session]
                else:
                    now = self.now(event.window, config.rate != 0, what)
                    self.refill(session, now)
                    rdata = self.tokens[session]
        elif 0x4000 <= address < 0x5000:
            error = write
            if not write and not address & 4:
                rdata = self.admitted[session]
                self.drop_hold = self.dropped[session]
                self.admitted[session] = 0
                self.dropped[session] = 0
            elif not write:
                rdata = self.drop_hold
        else:
            error = 1

        if write or error or cut:
            rdata, mask = 0, 0
        if cut:
            error = 2
        self.emit(f"apb {write:x} {address:04x} {rdata:08x} {mask:08x} {error:x} {event.cycle:x}")

    # APB access refused by the core reset
    def refused(self, event):
        write, address, _ = event.fields
        self.emit(f"apb {write:x} {address & 0xFFFC:04x} 00000000 00000000 1 {event.cycle:x}")

    # Table fill raced against one APB access
    def race(self, event):
        access, offset, session, handle = event.fields
        config = self.config[session]
        what = f"line {event.line}"
        low = event.window[0]
        free = [e for e in self.entries if e.count == 0]
        if len(free) != RACE_LEAD + 1:
            raise CaseError(f"{what}: a race needs exactly {RACE_LEAD + 1} free entries, {len(free)} are free")
        if any(e.free_window[1] + RACE_SETTLE > low for e in free):
            raise CaseError(f"{what}: an entry frees too close to the race")
        if self.irq_status & 8:
            raise CaseError(f"{what}: IRQ_STATUS[3] must be clear before a race")
        if not config.enable or config.rate != 0 or (config.trunc != 0 and config.trunc < RACE_LENGTH):
            raise CaseError(f"{what}: the race session must be enabled, without refill or truncation")
        copies = RACE_LEAD + RACE_SIBLINGS
        if self.tokens[session] < RACE_TRIES * copies * RACE_LENGTH:
            raise CaseError(f"{what}: the race session needs tokens for {RACE_TRIES} tries")
        if self.occupancy[session] + copies * RACE_LENGTH > config.threshold * 256:
            raise CaseError(f"{what}: the race session's threshold would drop copies")
        limit = self.pool_limit[config.pool]
        if self.pool_occupancy[config.pool] + (RACE_LEAD + 1) * RACE_LENGTH > limit - config.pref * (limit >> 3):
            raise CaseError(f"{what}: the race sub-pool's limit would drop copies")
        handles = [handle + index for index in range(RACE_LEAD + 1)]
        if any(e.count > 0 and e.handle in handles for e in self.entries) or self.last_handle in handles:
            raise CaseError(f"{what}: a race handle is in use")

        # Verdicts, then frees in release order
        for index in range(RACE_LEAD):
            self.emit(f"bm 0 {session:03x} 0 {RACE_LENGTH:04x} {handle + index:06x} {event.cycle:x}")
        for index in range(RACE_SIBLINGS):
            self.emit(f"bm 0 {session:03x} {index % 3:x} {RACE_LENGTH:04x} {handle + RACE_LEAD:06x} {event.cycle:x}")
        for index in range(RACE_LEAD):
            self.emit(f"bm 3 {session:03x} 0 {RACE_LENGTH:04x} {handle + index:06x} {event.cycle:x}")
        last = (RACE_SIBLINGS - 1) % 3
        self.emit(f"bm 3 {session:03x} {last:x} {RACE_LENGTH:04x} {handle + RACE_LEAD:06x} {event.cycle:x}")

        # Offset 0 is the last slot whose STATUS read sees the fill, STATUS_AHEAD slots before the filling copy.
        # IRQ_STATUS[3] follows dispatch order: a read before that copy misses the fill and a write of 1 before it
        # leaves the bit set.
        before = offset + STATUS_AHEAD > 0
        if access == "status":
            value = int(offset <= 0)
        elif access == "irq":
            value = (self.irq_status & 7) | (0 if before else 8)
        else:
            value = (self.irq_status & 7) | (8 if before else 0)
        self.emit(f"race {access} {offset} {value:08x} {event.cycle:x}")
        # Keep a lower bound of the tokens for later races, since the number of tries is not known
        self.tokens[session] -= RACE_TRIES * copies * RACE_LENGTH
        self.spent.add(session)
        self.last_handle = None
        self.last_entry = None

    def commit(self, session, word, event):
        new = Config(word)
        if new.enable:
            self.tokens[session] = new.bucket
            self.stamp[session] = self.now(event.window, new.rate != 0, f"line {event.line}")
        self.config[session] = new

    def irq(self, event):
        level = int(self.irq_status & self.irq_enable != 0)
        self.emit(f"irq {level:x} {event.cycle:x}")


def read_stimulus(path):
    events = []
    with open(path) as stimulus:
        for number, text in enumerate(stimulus, 1):
            text = text.split("//")[0].split()
            if not text:
                continue
            cycle, op = int(text[0], 16), text[1]
            values = [int(v, 16) for v in text[2:]] if op != "race" else []
            if op in ("cpy", "rel"):
                source = "copy" if op == "cpy" else "release"
                session, kind, length, handle = values[:4]
                if session >= 512 or kind >= 4 or length >= 1 << 14 or handle >= 1 << 21:
                    raise CaseError(f"line {number}: field out of range")
                events.append(Event(source, cycle, (session, kind, length, handle), number))
            elif op in ("wr", "rd"):
                write = int(op == "wr")
                events.append(Event("apb", cycle, (write, values[0], values[1] if write else 0), number))
            elif op == "irq":
                events.append(Event("irq", cycle, (), number))
            elif op == "rst":
                if len(values) != 2 or values[0] < 1 or values[1] < values[0] + 0x120:
                    raise CaseError(f"line {number}: rst needs a length and a span that covers the sweep")
                events.append(Event("reset", cycle, tuple(values), number))
            elif op == "race":
                if len(text) != 6 or text[2] not in RACE_ACCESSES:
                    raise CaseError(f"line {number}: race needs an access ({', '.join(RACE_ACCESSES)}), an offset, a session and a handle")
                offset, session, handle = int(text[3]), int(text[4], 16), int(text[5], 16)
                if not -4 <= offset <= 4 or session >= 512 or handle + RACE_LEAD >= 1 << 21:
                    raise CaseError(f"line {number}: race field out of range")
                events.append(Event("race", cycle, (text[2], offset, session, handle), number))
            elif op == "prst":
                if len(values) != 1 or values[0] < 3:
                    raise CaseError(f"line {number}: prst needs a length of at least 3 pclk cycles")
                events.append(Event("apb_reset", cycle, tuple(values), number))
            else:
                raise CaseError(f"line {number}: unknown op {op}")
    return events


# Sort APB accesses and interrupt checks against each presetn pulse
def apb_reset_effects(events):
    resets = []
    for event in events:
        if event.source == "apb_reset":
            start = event.cycle
            end = start + int(PCLK_CYCLES * (event.fields[0] + 1) + 0.999) + 6
            resets.append((start, end, event.line))
    cut, after, quiet = set(), {}, set()
    for event in events:
        for start, end, line in resets:
            if event.source == "apb":
                if start - CUT_EARLY <= event.cycle <= start - CUT_LATE:
                    cut.add(event)
                elif start - APB_SPAN[1] - 20 < event.cycle < start:
                    raise CaseError(f"line {event.line}: APB access may or may not reach the core before presetn")
                elif start <= event.cycle < end:
                    after[event] = end
            elif event.source == "irq":
                if start + 12 <= event.cycle <= end - 6:
                    quiet.add(event)
                elif start - 4 <= event.cycle < end + 30:
                    raise CaseError(f"line {event.line}: apb_irq check too close to an edge of presetn")
    return cut, after, quiet


def schedule(model, events, phase_known=False):
    queues = {source: [e for e in events if e.source == source] for source in ("copy", "release", "apb", "irq", "race")}
    for source, queue in queues.items():
        for before, after in zip(queue, queue[1:]):
            if after.cycle < before.cycle:
                raise CaseError(f"line {after.line}: {source} cycles go backwards")
    cut, after_reset, quiet = apb_reset_effects(events)
    for before, after in zip(queues["apb"], queues["apb"][1:]):
        if after.cycle - before.cycle < APB_SPACING and not (before in cut and after in after_reset):
            raise CaseError(f"line {after.line}: APB accesses closer than {APB_SPACING} cycles")

    position = {source: 0 for source in queues}
    previous = {"copy": (-10, -10), "release": (-10, -10)}
    last_high = {source: -1 for source in queues}

    # Exact dispatch windows of copies and APB accesses, where the model knows them
    last_slots = {source: None for source in queues}
    stream_start = None
    apb_floor = None

    # Take the earliest event next; windows of different sources must not overlap, except where the exact windows
    # of a copy and an APB access give one order.
    while any(position[s] < len(queues[s]) for s in queues):
        candidates = []
        model.waiting_since = None
        for source in ("copy", "release"):
            if position[source] >= len(queues[source]):
                continue
            event = queues[source][position[source]]
            natural = event.cycle + STREAM_DELAY[0]
            if event.cycle >= previous[source][1]:
                low = high = natural
            else:
                low = max(natural, previous[source][0] + 1)
                high = max(event.cycle + STREAM_DELAY[1], previous[source][1] + 1)
            slots = None
            if source == "copy":
                slots, event.stream_start = copy_slots(natural, previous[source][1], last_slots["copy"],
                                                       stream_start, apb_floor, last_high["release"])
            entry = None
            if source == "copy":
                handle = event.fields[3]
                if handle == model.last_handle:
                    entry = model.last_entry
                else:
                    if any(e.handle == handle and e.count > 0 for e in model.entries):
                        raise CaseError(f"line {event.line}: copies of handle {handle:x} are not consecutive")
                    if event.cycle <= model.freed_at.get(handle, -1):
                        raise CaseError(f"line {event.line}: handle {handle:x} reused before its free")
                    entry = model.free_entry()
                    if entry is None:
                        model.waiting_since = low
                        continue
                    low = max(low, entry.free_window[0])
                    high = max(high, entry.free_window[1])
                    if slots is not None and entry.free_window[1] >= slots[0]:
                        slots = None
            candidates.append((low, high, source, event, entry, slots))
        if position["apb"] < len(queues["apb"]):
            event = queues["apb"][position["apb"]]
            if event in after_reset:
                # The slave holds an access after presetn until the core has finished the cut one
                begin = max(event.cycle, after_reset[event])
                candidates.append((begin + APB_SPAN[0], begin + 2 * APB_SPAN[1], "apb", event, None, None))
            elif phase_known and event not in cut:
                slots = apb_slots(event.cycle)
                candidates.append((slots[0], slots[1], "apb", event, None, slots))
            else:
                candidates.append((event.cycle + APB_SPAN[0], event.cycle + APB_SPAN[1], "apb", event, None, None))
        if position["race"] < len(queues["race"]):
            event = queues["race"][position["race"]]
            candidates.append((event.cycle, event.cycle, "race", event, None, None))
        if position["irq"] < len(queues["irq"]):
            event = queues["irq"][position["irq"]]
            if event in quiet:
                # apb_irq is held low while presetn is asserted
                model.emit(f"irq 0 {event.cycle:x}")
                position["irq"] += 1
                continue
            candidates.append((event.cycle - IRQ_LAG, event.cycle, "irq", event, None, None))
        if not candidates:
            raise CaseError("a copy waits for an entry and nothing follows that can free one")

        candidates.sort(key=lambda c: c[5][0] if c[5] is not None else c[0])
        low, high, source, event, entry, slots = candidates[0]
        for other in candidates[1:]:
            if ordered(source, slots, other[2], other[5]):
                continue
            if other[0] <= high:
                raise CaseError(f"lines {event.line} and {other[3].line}: dispatch order is not defined")
        for other, other_high in last_high.items():
            if other == source or ordered(other, last_slots[other], source, slots):
                continue
            if other_high >= low:
                raise CaseError(f"line {event.line}: dispatch overlaps an earlier {other} event")
            if source == "race" and other_high + RACE_SETTLE > low:
                raise CaseError(f"line {event.line}: a race must start {RACE_SETTLE} cycles after every earlier event")

        # Keep the exact windows, in which an APB access delays every copy behind it
        last_slots[source] = slots
        if source == "copy":
            stream_start = event.stream_start
        elif source == "apb" and slots is not None:
            apb_floor = (slots[0] + 1, slots[1] + 1)
        elif source == "race":
            phase_known = False
        event.window = (low, high)
        if source == "copy":
            model.copy(event, entry)
        elif source == "release":
            model.release(event)
        elif source == "apb":
            model.apb(event, event in cut)
        elif source == "race":
            model.race(event)
        else:
            model.irq(event)
        if source in previous:
            previous[source] = (low, high)
        last_high[source] = high
        position[source] += 1

    # FIFO room
    # Words whose dispatch ends before a transfer are dropped from the heap, since transfers come in cycle order.
    for source in ("copy", "release"):
        ahead = []
        for event in queues[source]:
            while ahead and ahead[0] < event.cycle:
                heapq.heappop(ahead)
            held = len(ahead)
            heapq.heappush(ahead, event.window[1])
            if held > FIFO_WORDS:
                raise CaseError(f"line {event.line}: {held} words queued, the stream may be held back")


# Run the model from one core reset to the next
def simulate(depth, events):
    output = []
    resets = [e for e in events if e.source == "reset"]
    rest = [e for e in events if e.source != "reset"]
    origin = 0
    staged = 0
    for reset in resets + [None]:
        model = Model(depth)
        model.origin = origin
        model.staged_low = staged
        model.output = output
        if reset is None:
            schedule(model, [e for e in rest if e.cycle >= origin], phase_known=origin == 0)
            break

        start = reset.cycle
        length, span = reset.fields
        ready = start + span
        if start < origin + 0x40:
            raise CaseError(f"line {reset.line}: rst too soon after the ready outputs rise")
        before = []
        refused = []
        quiet = []
        for event in rest:
            if event.cycle < origin:
                continue
            if event.cycle >= ready:
                if event.source in ("copy", "release") and event.cycle < ready + 2:
                    raise CaseError(f"line {event.line}: stream word in the first cycle after the sweep")
                continue
            stream = event.source in ("copy", "release")
            if event.cycle < start - RESET_OUT or (event.source == "irq" and event.cycle < start):
                if event.source == "apb" and event.cycle >= start - APB_SPAN[1] - 20:
                    raise CaseError(f"line {event.line}: APB access may complete or be cut by rst_n")
                before.append(event)
            elif stream and start - RESET_LOST <= event.cycle < start:
                # taken just before the reset and lost with the pipeline
                continue
            elif event.source == "apb" and start - RESET_REFUSED <= event.cycle <= start + length + RESET_SWEEP_ACCESS:
                refused.append(event)
            elif event.source == "irq" and start + RESET_IRQ <= event.cycle:
                quiet.append(event)
            else:
                raise CaseError(f"line {event.line}: {event.source} event too close to the rst_n pulse of line {reset.line}")

        # Check that everything before the reset leaves before it
        schedule(model, before, phase_known=origin == 0)
        for event in before:
            if event.source in ("copy", "release") and event.window[1] + VERDICT_DELAY > start - 3:
                raise CaseError(f"line {event.line}: output may be cut by the rst_n pulse of line {reset.line}")
        for event in refused:
            model.refused(event)
        for event in quiet:
            model.emit(f"irq 0 {event.cycle:x}")
        origin = ready
        staged = None
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stimulus")
    parser.add_argument("-o", "--output")
    parser.add_argument("--depth", type=int, default=92)
    arguments = parser.parse_args()

    try:
        output = simulate(arguments.depth, read_stimulus(arguments.stimulus))
    except CaseError as error:
        sys.exit(f"{arguments.stimulus}: {error}")

    command = f"python3 model/mcg_model.py {arguments.stimulus}"
    if arguments.depth != 92:
        command += f" --depth {arguments.depth}"
    text = f"// generated by {command}; do not edit\n" + "".join(line + "\n" for line in output)
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
