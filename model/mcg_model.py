#!/usr/bin/env python3
"""Skyros-MCG reference model

Stimulus lines are "cycle op a b c d" in hex, op one of cpy or rel (session type length handle), wr (addr data), rd
(addr) or irq; expected lines are "bm kind session type length handle cycle", "apb write addr rdata mask pslverr cycle"
and "irq level cycle" in hex. A line starting with // is a comment.
"""

import argparse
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

COUNTER_MAX = (1 << 32) - 1
ERROR_MAX = (1 << 16) - 1
TOKEN_MAX = (1 << 24) - 1


class CaseError(Exception):
    pass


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
        self.waiting_since = None
        self.freed_at = {}
        self.verdict_due = {}
        self.output = []

    # tick of an event
    def now(self, window, timed, what):
        low, high = window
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
        config = self.config[session]
        now = self.now(event.window, config.rate != 0, f"line {event.line}")
        self.refill(session, now)

        if entry is not self.last_entry or handle != self.last_handle:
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
        admit = config.enable and kind != 3 and meter_ok and session_ok and pool_ok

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
    def apb(self, event):
        write, address, data = event.fields
        address &= 0xFFFC
        rdata, mask, error = 0, 0xFFFFFFFF, 0
        session = (address >> 3) & 0x1FF
        what = f"line {event.line}"

        if address == 0x0000:
            rdata = 0x4D010000 | self.depth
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
                self.irq_status &= ~data & 7
            rdata = self.irq_status
        elif address == 0x0010:
            if write:
                self.irq_enable = data & 7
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

        if write or error:
            rdata, mask = 0, 0
        self.emit(f"apb {write:x} {address:04x} {rdata:08x} {mask:08x} {error:x} {event.cycle:x}")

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
            values = [int(v, 16) for v in text[2:]]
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
            else:
                raise CaseError(f"line {number}: unknown op {op}")
    return events


def schedule(model, events):
    queues = {source: [e for e in events if e.source == source] for source in ("copy", "release", "apb", "irq")}
    for source, queue in queues.items():
        for before, after in zip(queue, queue[1:]):
            if after.cycle < before.cycle:
                raise CaseError(f"line {after.line}: {source} cycles go backwards")
    for before, after in zip(queues["apb"], queues["apb"][1:]):
        if after.cycle - before.cycle < APB_SPACING:
            raise CaseError(f"line {after.line}: APB accesses closer than {APB_SPACING} cycles")

    position = {source: 0 for source in queues}
    previous = {"copy": (-10, -10), "release": (-10, -10)}
    last_high = {source: -1 for source in queues}

    # Take the earliest event next; windows of different sources must not overlap.
    while any(position[s] < len(queues[s]) for s in queues):
        candidates = []
        model.waiting_since = None
        for source in ("copy", "release"):
            if position[source] >= len(queues[source]):
                continue
            event = queues[source][position[source]]
            if event.cycle >= previous[source][1]:
                low = high = event.cycle + STREAM_DELAY[0]
            else:
                low = max(event.cycle + STREAM_DELAY[0], previous[source][0] + 1)
                high = max(event.cycle + STREAM_DELAY[1], previous[source][1] + 1)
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
            candidates.append((low, high, source, event, entry))
        if position["apb"] < len(queues["apb"]):
            event = queues["apb"][position["apb"]]
            candidates.append((event.cycle + APB_SPAN[0], event.cycle + APB_SPAN[1], "apb", event, None))
        if position["irq"] < len(queues["irq"]):
            event = queues["irq"][position["irq"]]
            candidates.append((event.cycle - IRQ_LAG, event.cycle, "irq", event, None))
        if not candidates:
            raise CaseError("a copy waits for an entry and nothing follows that can free one")

        candidates.sort(key=lambda c: c[0])
        low, high, source, event, entry = candidates[0]
        for other in candidates[1:]:
            if other[0] <= high:
                raise CaseError(f"lines {event.line} and {other[3].line}: dispatch order is not defined")
        for other, other_high in last_high.items():
            if other != source and other_high >= low:
                raise CaseError(f"line {event.line}: dispatch overlaps an earlier {other} event")

        event.window = (low, high)
        if source == "copy":
            model.copy(event, entry)
        elif source == "release":
            model.release(event)
        elif source == "apb":
            model.apb(event)
        else:
            model.irq(event)
        if source in previous:
            previous[source] = (low, high)
        last_high[source] = high
        position[source] += 1

    # FIFO room
    for source in ("copy", "release"):
        queue = queues[source]
        for index, event in enumerate(queue):
            held = sum(1 for other in queue[:index] if other.window[1] >= event.cycle)
            if held > FIFO_WORDS:
                raise CaseError(f"line {event.line}: {held} words queued, the stream may be held back")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stimulus")
    parser.add_argument("-o", "--output")
    parser.add_argument("--depth", type=int, default=92)
    arguments = parser.parse_args()

    model = Model(arguments.depth)
    try:
        schedule(model, read_stimulus(arguments.stimulus))
    except CaseError as error:
        sys.exit(f"{arguments.stimulus}: {error}")

    command = f"python3 model/mcg_model.py {arguments.stimulus}"
    if arguments.depth != 92:
        command += f" --depth {arguments.depth}"
    text = f"// generated by {command}; do not edit\n" + "".join(line + "\n" for line in model.output)
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
