#!/usr/bin/env python3
"""Skyros-MCG directed case stimulus"""

import argparse
import math
import os

from mcg_model import CLK_PS, COUNTER_MAX, ENTRY_COPIES, PCLK_PS, STREAM_DELAY, apb_slot, apb_slots

TICK = 1024
APB_STEP = 120

# Cycles from a core reset to the first ready cycle, as the testbench counts them
RESET_SPAN = 0x200

ID = 0x0000
STATUS = 0x0008
IRQ_STATUS = 0x000C
IRQ_ENABLE = 0x0010
TICK_REG = 0x0014
ERR_RESERVED = 0x0020
ERR_RELEASE = 0x0024


def pool_limit(pool):
    return 0x0100 + 4 * pool


def pool_occ(pool):
    return 0x0140 + 4 * pool


def cfg_lo(session):
    return 0x1000 + 8 * session


def cfg_hi(session):
    return 0x1004 + 8 * session


def state_tokens(session):
    return 0x2000 + 8 * session


def state_occ(session):
    return 0x2004 + 8 * session


def count_admit(session):
    return 0x4000 + 8 * session


def count_drop(session):
    return 0x4004 + 8 * session


# Table depth of the design under test
DEPTH = 92

# Free entries that a race fills: its single copies and its original
RACE_FREE = 8


def config_word(enable=1, pool=0, threshold=0xFFFF, trunc=0, pref=0, rate=0, burst=2047):
    return (enable << 63) | (pool << 59) | (threshold << 43) | (trunc << 29) | (pref << 27) | (rate << 11) | burst


class Case:
    def __init__(self, name, title):
        self.name = name
        self.lines = [f"// {title}"]
        self.cycle = 0x40

    def note(self, text):
        self.lines.append(f"// {text}")

    def wait(self, cycles):
        self.cycle += cycles

    def frame(self, number, offset=64):
        target = number * TICK + offset
        if target < self.cycle:
            raise ValueError(f"{self.name}: frame {number} is already past (cycle {self.cycle})")
        self.cycle = target

    def put(self, op, *fields):
        values = " ".join(f"{v:x}" for v in fields)
        self.lines.append(f"{self.cycle:x} {op} {values}".rstrip())

    def cpy(self, session, length, handle, kind=0, gap=16):
        self.put("cpy", session, kind, length, handle)
        self.cycle += gap

    def rel(self, session, length, handle, kind=0, gap=16):
        self.put("rel", session, kind, length, handle)
        self.cycle += gap

    def wr(self, address, data):
        self.put("wr", address, data)
        self.cycle += APB_STEP

    def rd(self, address):
        self.put("rd", address)
        self.cycle += APB_STEP

    def irq(self):
        self.cycle += 40
        self.put("irq")
        self.cycle += 16

    def rst(self, length):
        self.put("rst", length, RESET_SPAN)
        self.ready_cycle = self.cycle + RESET_SPAN
        self.cycle += length

    def prst(self, length):
        self.put("prst", length)

    def race(self, access, offset, session, handle):
        self.lines.append(f"{self.cycle:x} race {access} {offset} {session:x} {handle:x}")
        self.cycle += 32

    def ready(self):
        self.cycle = self.ready_cycle

    def config(self, session, **fields):
        word = config_word(**fields)
        self.wr(cfg_lo(session), word & 0xFFFFFFFF)
        self.wr(cfg_hi(session), word >> 32)

    def text(self):
        return "\n".join(self.lines) + "\n"


# ordinary admits, truncation, first copy after reset
def admit_basic():
    c = Case("admit_basic", "ordinary admits, truncation and frees; handle 0 first after reset")
    c.rd(ID)
    c.rd(STATUS)
    c.config(3, pool=3)
    c.config(421, pool=15, trunc=512)
    c.config(511, pool=3, threshold=0x0100)
    c.rd(cfg_lo(3))
    c.rd(cfg_hi(3))
    c.rd(cfg_hi(421))

    c.note("first copy after reset carries handle 0 and charges sub-pool 3")
    c.cpy(3, 1500, 0x000000, kind=0)
    c.rd(pool_occ(3))
    c.rd(pool_occ(0))
    c.cpy(3, 64, 0x000001, kind=1)
    c.cpy(3, 16383, 0x000002, kind=2)

    c.note("truncation at 512 bytes: above, equal, far above")
    c.cpy(421, 513, 0x1FFFFF)
    c.cpy(421, 512, 0x000004)
    c.cpy(421, 16383, 0x000005, kind=2)
    c.cpy(511, 9000, 0x0ABCDE, kind=1)
    c.rd(state_occ(3))
    c.rd(state_occ(421))
    c.rd(state_occ(511))
    c.rd(state_tokens(3))
    c.rd(pool_occ(3))
    c.rd(pool_occ(15))

    c.note("releases carry the admitted length")
    c.rel(3, 1500, 0x000000, kind=0)
    c.rel(3, 64, 0x000001, kind=1)
    c.rel(3, 16383, 0x000002, kind=2)
    c.rel(421, 512, 0x1FFFFF)
    c.rel(421, 512, 0x000004)
    c.rel(421, 512, 0x000005, kind=2)
    c.rel(511, 9000, 0x0ABCDE, kind=1)
    c.rd(pool_occ(3))
    c.rd(pool_occ(15))
    c.rd(state_occ(3))
    c.rd(state_occ(421))
    c.rd(count_admit(3))
    c.rd(count_drop(3))
    c.rd(count_admit(3))
    c.rd(count_admit(421))
    c.rd(count_admit(511))
    c.rd(STATUS)
    return c


# token bucket verdicts
def meter():
    c = Case("meter", "token bucket: admit, truncate and drop by the meter, back-to-back hits, zero burst")
    c.config(8, pool=1, trunc=4000, burst=1)
    c.config(9, pool=1, trunc=1000, burst=1)
    c.config(10, pool=1, burst=0)

    c.frame(1)
    c.config(7, pool=1, rate=1000, burst=1)

    c.frame(2)
    c.note("full bucket of 8,192 bytes, four copies in consecutive cycles")
    c.cpy(7, 3000, 0x10, gap=1)
    c.cpy(7, 3000, 0x11, gap=1)
    c.cpy(7, 3000, 0x12, gap=1)
    c.cpy(7, 2000, 0x13, gap=16)
    c.rd(state_tokens(7))

    c.frame(3)
    c.note("one tick of refill gives 1,192 bytes")
    c.cpy(7, 1200, 0x14)
    c.cpy(7, 1192, 0x15)
    c.cpy(7, 1, 0x16)
    c.cpy(7, 0, 0x17)

    c.frame(5)
    c.note("a release refills two ticks, the copy one cycle behind it sees the result")
    c.rel(7, 3000, 0x10, gap=1)
    c.cpy(7, 2001, 0x1A, gap=1)
    c.cpy(7, 2000, 0x1B)

    c.frame(6)
    c.rd(state_tokens(7))
    c.frame(20)
    c.note("refill clamps at the burst")
    c.rd(state_tokens(7))
    c.cpy(7, 8193, 0x18)
    c.cpy(7, 8192, 0x19)

    c.frame(21)
    c.note("truncation decides the charge before the meter")
    c.cpy(8, 3000, 0x20)
    c.cpy(8, 4000, 0x21)
    c.cpy(8, 9000, 0x22)
    c.cpy(8, 1192, 0x23)
    for handle in range(0x30, 0x38):
        c.cpy(9, 6000, handle, gap=1)
    c.cpy(9, 6000, 0x38, gap=16)
    c.cpy(9, 6000, 0x39)

    c.note("zero burst drops every copy but one of length 0")
    c.cpy(10, 1, 0x40)
    c.cpy(10, 0, 0x41)
    c.rd(state_tokens(8))
    c.rd(state_tokens(9))
    c.rd(state_tokens(10))
    c.rd(count_admit(9))
    c.rd(count_drop(9))
    c.rd(count_admit(8))
    c.rd(count_drop(8))
    c.rd(count_admit(7))
    c.rd(count_drop(7))

    c.rel(10, 0, 0x41)
    for handle, length in ((0x11, 3000), (0x13, 2000), (0x15, 1192), (0x17, 0), (0x19, 8192), (0x1B, 2000)):
        c.rel(7, length, handle)
    for handle, length in ((0x20, 3000), (0x21, 4000), (0x23, 1192)):
        c.rel(8, length, handle)
    for handle in range(0x30, 0x38):
        c.rel(9, 1000, handle)
    c.rd(pool_occ(1))
    c.rd(state_occ(7))
    c.rd(state_occ(9))
    return c


# refill over ticks and late enable
def refill():
    c = Case("refill", "refill over several ticks, late enable, re-enable, large rates")
    c.config(20, pool=2, rate=0, burst=2, enable=0)
    c.cpy(20, 100, 0x100)

    c.frame(3)
    c.note("enable late: the bucket starts full")
    c.config(20, pool=2, rate=500, burst=2)
    c.cpy(20, 16384 - 1, 0x101)
    c.cpy(20, 1, 0x102)
    c.cpy(20, 1, 0x103)

    c.frame(4)
    c.cpy(20, 600, 0x104)
    c.cpy(20, 500, 0x105)

    c.frame(9)
    c.rd(state_tokens(20))
    c.rd(TICK_REG)

    c.frame(10)
    c.cpy(20, 3000, 0x106)
    c.cpy(20, 1, 0x107)

    c.frame(12)
    c.note("a second enable refills to the new burst")
    c.config(20, pool=2, rate=500, burst=1)
    c.rd(state_tokens(20))

    c.frame(13)
    c.cpy(20, 8193, 0x108)
    c.cpy(20, 8192, 0x109)

    c.frame(14)
    c.note("largest rate over one tick, clamped")
    c.config(21, pool=2, rate=0xFFFF, burst=3)
    c.cpy(21, 16383, 0x110, gap=1)
    c.cpy(21, 8193, 0x111, gap=1)
    c.cpy(21, 1, 0x112)
    c.frame(15)
    c.rd(state_tokens(21))

    c.frame(16)
    c.note("drain a 100-unit bucket, then refill without reaching the burst")
    c.config(22, pool=2, rate=0xABCD, burst=100)
    for index in range(50):
        c.cpy(22, 16383, 0x200 + index, gap=1)
    c.wait(16)
    c.cpy(22, 51, 0x232)
    c.cpy(22, 50, 0x233)
    c.frame(23)
    c.rd(state_tokens(22))
    c.frame(31)
    c.rd(state_tokens(22))
    c.cpy(22, 16383, 0x234)
    c.frame(50)
    c.rd(state_tokens(22))
    c.rd(TICK_REG)

    c.frame(52)
    c.note("a commit with the enable bit clear leaves tokens and stamp alone")
    c.config(23, pool=2, rate=1000, burst=1)
    c.cpy(23, 8192, 0x120)
    c.frame(53)
    c.config(23, pool=2, rate=2000, burst=1, enable=0)
    c.frame(55)
    c.rd(state_tokens(23))
    c.frame(56)
    c.cpy(23, 100, 0x121)
    c.rd(state_tokens(23))

    c.frame(57)
    c.rel(23, 8192, 0x120)
    for handle, length in ((0x101, 16383), (0x102, 1), (0x105, 500), (0x106, 3000), (0x109, 8192)):
        c.rel(20, length, handle)
    for handle, length in ((0x110, 16383), (0x111, 8193)):
        c.rel(21, length, handle)
    for index in range(50):
        c.rel(22, 16383, 0x200 + index, gap=4)
    c.wait(16)
    c.rel(22, 50, 0x233)
    c.rel(22, 16383, 0x234)
    c.rd(pool_occ(2))
    c.rd(count_admit(22))
    c.rd(count_drop(22))
    c.rd(count_admit(20))
    c.rd(count_drop(20))
    return c


# session occupancy threshold
def session_threshold():
    c = Case("session_threshold", "session occupancy against its threshold, release forwarding, saturation at 0")
    c.config(30, pool=2, threshold=4)
    c.config(31, pool=2, threshold=0)
    c.config(32, pool=2, threshold=1)

    c.cpy(30, 600, 0x100)
    c.cpy(30, 424, 0x101)
    c.cpy(30, 1, 0x102)
    c.rd(state_occ(30))
    c.rel(30, 600, 0x100)
    c.cpy(30, 600, 0x103)
    c.cpy(30, 1, 0x104)

    c.note("a copy four cycles after a release of the same session sees it")
    c.rel(30, 424, 0x101, gap=4)
    c.cpy(30, 424, 0x105, gap=1)
    c.cpy(30, 1, 0x106)
    c.rd(state_occ(30))

    c.note("threshold 0 admits only a copy of length 0")
    c.cpy(31, 1, 0x110)
    c.cpy(31, 0, 0x111)

    c.note("a release longer than the occupancy leaves it at 0")
    c.cpy(32, 256, 0x120)
    c.cpy(32, 1, 0x121)
    c.rel(32, 300, 0x120)
    c.rd(state_occ(32))
    c.cpy(32, 256, 0x122)

    c.rel(30, 600, 0x103)
    c.rel(30, 424, 0x105)
    c.rel(31, 0, 0x111)
    c.rel(32, 256, 0x122)
    c.rd(state_occ(30))
    c.rd(state_occ(31))
    c.rd(state_occ(32))
    c.rd(pool_occ(2))
    c.rd(count_admit(30))
    c.rd(count_drop(30))
    return c


# sub-pool limit and drop preference
def pool_pref():
    c = Case("pool_pref", "sub-pool limit with each drop preference, POOL_LIMIT writes")
    c.rd(pool_limit(4))
    c.wr(pool_limit(4), 8000)
    c.rd(pool_limit(4))
    c.rd(pool_limit(5))
    for pref in range(4):
        c.config(40 + pref, pool=4, pref=pref)
    c.config(44, pool=6)
    c.wr(pool_limit(6), 0)

    c.cpy(40, 4500, 0x300)
    c.note("preference 3 stops at 5,000 of 8,000")
    c.cpy(43, 501, 0x301)
    c.cpy(43, 500, 0x302)
    c.note("preference 2 stops at 6,000")
    c.cpy(42, 1001, 0x303)
    c.cpy(42, 1000, 0x304)
    c.note("preference 1 stops at 7,000")
    c.cpy(41, 1001, 0x305)
    c.cpy(41, 1000, 0x306)
    c.note("preference 0 uses the whole limit")
    c.cpy(40, 1001, 0x307)
    c.cpy(40, 1000, 0x308)
    c.cpy(40, 1, 0x309)
    c.cpy(40, 0, 0x30A)
    c.cpy(43, 0, 0x30B)
    c.rd(pool_occ(4))

    c.note("a limit that is not a multiple of 8")
    c.rel(40, 4500, 0x300)
    c.wr(pool_limit(4), 8007)
    c.rd(pool_limit(4))
    c.cpy(43, 1508, 0x30C)
    c.cpy(43, 1507, 0x30D)
    c.cpy(41, 2001, 0x30E)
    c.cpy(41, 2000, 0x312)

    c.note("a raised limit admits what was dropped")
    c.wr(pool_limit(4), 0x10000)
    c.cpy(43, 16383, 0x30F)

    c.note("a zero limit admits only a copy of length 0")
    c.cpy(44, 1, 0x310)
    c.cpy(44, 0, 0x311)

    c.rd(pool_occ(4))
    c.rd(pool_occ(6))
    for session, length, handle in ((43, 500, 0x302), (42, 1000, 0x304), (41, 1000, 0x306), (40, 1000, 0x308),
                                    (40, 0, 0x30A), (43, 1507, 0x30D), (41, 2000, 0x312), (43, 16383, 0x30F),
                                    (44, 0, 0x311)):
        c.rel(session, length, handle)
    c.rd(pool_occ(4))
    c.rd(pool_occ(6))
    c.wr(pool_limit(4), 0xFFFFFF)
    c.rd(pool_limit(4))
    return c


# copies of one original
def siblings():
    c = Case("siblings", "copies of one original in one sub-pool and across sub-pools")
    c.config(50, pool=5)
    c.config(51, pool=5)
    c.config(52, pool=9)
    c.config(53, pool=2, enable=0)
    c.config(54, pool=5, pref=3)
    c.config(55, pool=2)
    c.config(56, pool=5, trunc=256)

    c.note("three copies in consecutive cycles, one sub-pool charged")
    c.cpy(50, 1000, 0x300, gap=1)
    c.cpy(51, 1500, 0x300, kind=1, gap=1)
    c.cpy(52, 800, 0x300, kind=2)
    c.rd(pool_occ(5))
    c.rd(pool_occ(9))
    c.rel(51, 1500, 0x300, kind=1)
    c.rd(pool_occ(5))
    c.note("two releases in consecutive cycles, the second sends free")
    c.rel(50, 1000, 0x300, gap=1)
    c.rel(52, 800, 0x300, kind=2)
    c.rd(pool_occ(5))

    c.note("first copy dropped in a disabled session of sub-pool 2")
    c.cpy(53, 700, 0x301, gap=1)
    c.cpy(52, 900, 0x301)
    c.rd(pool_occ(2))
    c.rd(pool_occ(9))
    c.rel(52, 900, 0x301)
    c.rd(pool_occ(2))

    c.note("the sibling comes long after the dropped first copy")
    c.cpy(53, 700, 0x302)
    c.wait(200)
    c.cpy(50, 1200, 0x302)
    c.rd(pool_occ(2))
    c.rd(pool_occ(5))
    c.rel(50, 1200, 0x302)
    c.rd(pool_occ(2))

    c.note("a reserved-type first copy still fixes the sub-pool")
    c.cpy(55, 400, 0x303, kind=3, gap=1)
    c.cpy(51, 400, 0x303)
    c.rd(pool_occ(2))
    c.rel(51, 400, 0x303)

    c.note("a sibling that adds nothing is still held to its preference")
    c.wr(pool_limit(5), 8000)
    c.cpy(50, 5500, 0x304, gap=1)
    c.cpy(54, 100, 0x304, gap=1)
    c.cpy(51, 6000, 0x304, gap=1)
    c.cpy(56, 6000, 0x304)
    c.rd(pool_occ(5))
    c.rel(50, 5500, 0x304)
    c.rel(56, 256, 0x304)
    c.rel(51, 6000, 0x304)
    c.rd(pool_occ(5))

    c.note("a handle reused by the next original after its free takes a new entry")
    c.cpy(50, 3000, 0x305)
    c.rel(50, 3000, 0x305)
    c.cpy(52, 1000, 0x305)
    c.rd(pool_occ(5))
    c.rd(pool_occ(9))
    c.rel(52, 1000, 0x305)
    c.rd(pool_occ(9))
    c.rd(pool_occ(2))
    c.rd(ERR_RESERVED)
    return c


# reserved type, disabled session, release errors, interrupt
def errors_irq():
    c = Case("errors_irq", "reserved type, disabled session, release misses, error counts and the interrupt")
    c.config(60, pool=1)
    c.rd(IRQ_STATUS)
    c.rd(IRQ_ENABLE)
    c.wr(IRQ_ENABLE, 6)
    c.rd(IRQ_ENABLE)
    c.irq()

    c.cpy(60, 100, 0x400, kind=3, gap=1)
    c.cpy(60, 100, 0x401, kind=3, gap=1)
    c.cpy(60, 100, 0x402, kind=3)
    c.cpy(61, 100, 0x403, kind=3)
    c.cpy(61, 200, 0x404)
    c.wait(100)
    c.irq()
    c.wr(ERR_RESERVED, 0)
    c.rd(ERR_RESERVED)
    c.rd(ERR_RESERVED)
    c.rd(IRQ_STATUS)
    c.wr(IRQ_STATUS, 2)
    c.rd(IRQ_STATUS)
    c.wait(100)
    c.irq()

    c.cpy(60, 500, 0x405)
    c.cpy(60, 300, 0x406)
    c.rel(60, 300, 0x777)
    c.rel(60, 100, 0x400)
    c.rel(60, 300, 0x406)
    c.rel(60, 300, 0x406)
    c.rd(state_occ(60))
    c.wait(100)
    c.irq()
    c.rd(ERR_RELEASE)
    c.rd(ERR_RELEASE)
    c.rd(IRQ_STATUS)
    c.wr(IRQ_ENABLE, 0)
    c.wait(100)
    c.irq()
    c.rd(IRQ_STATUS)
    c.wr(IRQ_STATUS, 7)
    c.rd(IRQ_STATUS)
    c.rd(count_admit(61))
    c.rd(count_drop(61))
    c.rd(count_admit(60))
    c.rd(count_drop(60))
    c.rel(60, 500, 0x405)
    c.rd(state_occ(60))
    c.rd(pool_occ(1))
    return c


# counter read-and-clear
def counters():
    c = Case("counters", "admitted and dropped byte counters, read-and-clear, the COUNT_DROP hold")
    c.config(70, pool=3, threshold=8)
    c.config(71, pool=3, trunc=100)

    c.cpy(70, 1000, 0x500, gap=1)
    c.cpy(70, 1000, 0x501, gap=1)
    c.cpy(70, 1000, 0x502, gap=1)
    c.cpy(70, 48, 0x503)
    c.cpy(71, 5000, 0x504)
    c.cpy(71, 7, 0x505, kind=3)
    c.rd(count_drop(70))
    c.wr(count_admit(70), 0)
    c.rd(count_admit(70))
    c.rd(count_drop(70))
    c.rd(count_drop(0))
    c.rd(count_admit(70))
    c.rd(count_drop(70))

    c.rel(70, 1000, 0x500)
    c.cpy(70, 999, 0x506)
    c.cpy(70, 2, 0x507)
    c.rd(count_admit(71))
    c.rd(count_drop(70))
    c.rd(count_admit(70))
    c.rd(count_drop(511))
    c.rd(count_admit(71))
    c.rd(count_drop(71))
    for handle, length in ((0x501, 1000), (0x503, 48), (0x506, 999)):
        c.rel(70, length, handle)
    c.rel(71, 100, 0x504)
    c.rd(pool_occ(3))
    return c


# APB decode
def apb_regs():
    c = Case("apb_regs", "register decode, unmapped addresses, read-only writes, staging of the low half")
    for address in (0x0004, 0x0018, 0x001C, 0x0028, 0x00FC, 0x0180, 0x0FFC, 0x3000, 0x3FFC, 0x5000, 0x8000, 0xFFFC):
        c.rd(address)
    for address in (0x0004, 0x3000, 0x9000):
        c.wr(address, 0xFFFFFFFF)
    for address in (ID, STATUS, TICK_REG, pool_occ(0), state_tokens(1), state_occ(1), count_drop(1)):
        c.wr(address, 0x12345678)
    c.rd(ID + 3)
    c.rd(pool_occ(0))
    c.rd(state_occ(1))

    c.rd(pool_limit(0))
    c.rd(pool_limit(15))
    c.wr(pool_limit(15) + 2, 0x00ABCDEF)
    c.rd(pool_limit(15))
    c.rd(pool_limit(14))

    c.rd(IRQ_ENABLE)
    c.wr(IRQ_ENABLE, 0x5)
    c.rd(IRQ_ENABLE + 1)
    c.wr(IRQ_ENABLE, 0xFFFFFFFA)
    c.rd(IRQ_ENABLE)
    c.wr(IRQ_STATUS, 7)
    c.rd(IRQ_STATUS)

    c.note("bits above a field are ignored on writes; read-and-clear registers refuse writes")
    c.wr(pool_limit(3), 0xFF001234)
    c.rd(pool_limit(3))
    for address in (ERR_RESERVED, ERR_RELEASE, count_admit(7)):
        c.wr(address, 0)

    c.note("the low half waits in the staging register")
    c.wr(cfg_lo(100), 0xE80007FF)
    c.rd(cfg_lo(100))
    c.wr(cfg_hi(101), 0x01234567)
    c.rd(cfg_lo(101))
    c.rd(cfg_hi(101))
    c.rd(cfg_lo(100))
    c.rd(cfg_hi(100))
    c.note("a second high-half write reuses the staged low half")
    c.wr(cfg_hi(102), 0x00000001)
    c.rd(cfg_lo(102))
    c.rd(cfg_hi(102))
    for session in (0, 255, 256, 511):
        c.config(session, pool=session & 15, threshold=session, trunc=session + 1, pref=session & 3, burst=session)
    for session in (0, 255, 256, 511):
        c.rd(cfg_lo(session))
        c.rd(cfg_hi(session))
    c.rd(STATUS)
    return c


# Table fill and drain
def fill(c, session, base, count, length=1000):
    for index in range(count):
        c.cpy(session, length, base + index, gap=1)
    c.wait(16)


def empty(c, session, base, count, length=1000):
    for index in range(count):
        c.rel(session, length, base + index, gap=2)
    c.wait(16)


def table_siblings():
    c = Case("table_siblings", "table full with a sibling in another sub-pool; a new original waits for an entry")
    c.config(90, pool=0)
    c.config(91, pool=0)
    c.config(92, pool=1)
    c.rd(ID)

    c.note(f"{DEPTH - 1} originals held, then original A takes the last entry")
    fill(c, 90, 0x1000, DEPTH - 1)
    c.cpy(91, 1000, 0x2000, gap=1)
    c.cpy(92, 2000, 0x2000, kind=2)
    c.rd(STATUS)
    c.rd(pool_occ(0))
    c.rd(pool_occ(1))

    c.note("original B waits, releases keep flowing")
    c.cpy(90, 700, 0x2001)
    c.wait(16)
    c.rd(STATUS)
    c.rel(90, 1000, 0x1000, gap=40)
    c.rd(STATUS)
    c.rd(pool_occ(0))

    c.rel(92, 2000, 0x2000, kind=2, gap=4)
    c.rel(91, 1000, 0x2000, gap=40)
    c.rd(STATUS)
    c.rd(pool_occ(0))
    c.rd(pool_occ(1))
    empty(c, 90, 0x1001, DEPTH - 2)
    c.rel(90, 700, 0x2001)
    c.rd(pool_occ(0))
    c.rd(STATUS)
    return c


def subpool_change():
    c = Case("subpool_change", "a session moves to another sub-pool with a copy held")
    c.config(5, pool=0)
    c.cpy(5, 1000, 0x3000)
    c.rd(pool_occ(0))
    c.config(5, pool=1)
    c.cpy(5, 400, 0x3001)
    c.rd(pool_occ(0))
    c.rd(pool_occ(1))
    c.rel(5, 1000, 0x3000)
    c.rd(pool_occ(0))
    c.rd(pool_occ(1))
    c.rel(5, 400, 0x3001)
    c.rd(pool_occ(1))
    c.rd(state_occ(5))
    c.rd(STATUS)
    return c


def dropped_first():
    c = Case("dropped_first", "a dropped first copy keeps its entry for the sibling behind it")
    c.config(90, pool=0)
    c.config(91, pool=0)
    c.config(93, pool=0, burst=0)
    c.rd(ID)

    fill(c, 90, 0x1000, DEPTH - 1)
    c.note("A1 dropped by the meter, A2 admitted, B waits")
    c.cpy(93, 500, 0x2000, gap=1)
    c.cpy(91, 500, 0x2000, gap=1)
    c.cpy(90, 600, 0x2001)
    c.wait(16)
    c.rd(STATUS)
    c.rd(pool_occ(0))
    c.rel(90, 1000, 0x1000, gap=40)
    c.rd(STATUS)
    c.rel(91, 500, 0x2000, gap=40)
    c.rd(STATUS)

    c.note("C dropped alone, D right behind it takes its entry")
    c.cpy(93, 500, 0x2002, gap=1)
    c.cpy(90, 800, 0x2003)
    c.wait(40)
    c.rd(STATUS)
    c.rd(pool_occ(0))
    empty(c, 90, 0x1001, DEPTH - 2)
    c.rel(90, 600, 0x2001)
    c.rel(90, 800, 0x2003)
    c.rd(pool_occ(0))
    c.rd(STATUS)
    return c


def config_commit():
    c = Case("config_commit", "commits with and without enable, events either side of a commit")
    c.config(80, pool=7, burst=1)
    c.cpy(80, 5000, 0x600)
    c.rd(state_tokens(80))
    c.config(80, pool=7, burst=1, enable=0)
    c.rd(state_tokens(80))
    c.cpy(80, 100, 0x601)
    c.rd(state_occ(80))
    c.config(80, pool=8, burst=1, trunc=300)
    c.rd(state_tokens(80))
    c.rd(state_occ(80))
    c.cpy(80, 1000, 0x602)
    c.rd(state_tokens(80))
    c.rel(80, 5000, 0x600)
    c.rd(pool_occ(7))
    c.rd(pool_occ(8))
    c.rel(80, 300, 0x602)
    c.rd(pool_occ(8))
    c.rd(count_admit(80))
    c.rd(count_drop(80))
    return c


# events one cycle apart
def back_to_back():
    c = Case("back_to_back", "copies and releases in consecutive cycles against session and sub-pool limits")
    c.config(100, pool=10, threshold=8)
    c.config(101, pool=10)
    c.config(102, pool=10, pref=2)
    c.config(103, pool=10, burst=0)
    c.wr(pool_limit(10), 4000)

    c.note("a release one cycle ahead frees the session for the copy behind it")
    c.cpy(100, 2000, 0x800)
    c.rel(100, 2000, 0x800, gap=1)
    c.cpy(100, 2048, 0x801, gap=1)
    c.cpy(100, 1, 0x802)
    c.rd(state_occ(100))

    c.note("sub-pool occupancy through a copy, a release and a copy in consecutive cycles")
    c.cpy(101, 1500, 0x803)
    c.cpy(101, 452, 0x804, gap=1)
    c.rel(101, 1500, 0x803, gap=1)
    c.cpy(101, 1500, 0x805, gap=1)
    c.cpy(102, 1, 0x806)
    c.rd(pool_occ(10))
    c.rel(100, 2048, 0x801, gap=1)
    c.rel(101, 452, 0x804, gap=1)
    c.rel(101, 1500, 0x805)
    c.rd(pool_occ(10))

    c.note("siblings one cycle apart against a 2,000-byte limit")
    c.wr(pool_limit(10), 2000)
    c.cpy(101, 1500, 0x810, gap=1)
    c.cpy(100, 1800, 0x810, gap=1)
    c.cpy(101, 201, 0x811, gap=1)
    c.cpy(101, 200, 0x812)
    c.rd(pool_occ(10))
    c.rel(101, 200, 0x812)

    c.note("a sibling behind a copy dropped by the sub-pool adds its whole charge")
    c.cpy(101, 300, 0x813, gap=1)
    c.cpy(101, 200, 0x813, gap=1)
    c.cpy(103, 100, 0x813, gap=1)
    c.cpy(100, 200, 0x813)
    c.rd(pool_occ(10))

    c.note("releases and copies alternating every cycle")
    c.rel(101, 1500, 0x810, gap=1)
    c.cpy(101, 1000, 0x814, gap=1)
    c.rel(100, 1800, 0x810, gap=1)
    c.cpy(101, 1000, 0x815, gap=1)
    c.rel(101, 200, 0x813, gap=1)
    c.cpy(100, 300, 0x816, gap=1)
    c.rel(100, 200, 0x813, gap=1)
    c.cpy(100, 1, 0x817)
    c.rd(pool_occ(10))
    c.rd(state_occ(100))
    c.rd(state_occ(101))
    c.rel(101, 1000, 0x814, gap=1)
    c.rel(101, 1000, 0x815, gap=1)
    c.rel(100, 300, 0x816, gap=1)
    c.rel(100, 1, 0x817)
    c.rd(pool_occ(10))
    c.rd(count_admit(100))
    c.rd(count_drop(100))
    c.rd(count_admit(101))
    c.rd(count_drop(101))
    return c


# register reads right behind traffic
def read_behind():
    c = Case("read_behind", "counter, state, sub-pool and error reads a few cycles behind the events they count")
    c.config(110, pool=11, threshold=16)
    c.config(111, pool=11)

    c.note("each read starts three cycles after the last transfer")
    for index in range(6):
        c.cpy(110, 500 + index, 0x900 + index, gap=1)
    c.wait(2)
    c.rd(count_admit(110))
    for index in range(6):
        c.cpy(110, 700, 0x910 + index, gap=1)
    c.wait(2)
    c.rd(state_occ(110))
    c.rd(count_admit(110))
    c.rd(count_drop(110))

    for index in range(4):
        c.cpy(111, 100, 0x920 + index, kind=3, gap=1)
    c.wait(2)
    c.rd(ERR_RESERVED)

    for index in range(3):
        c.rel(110, 500 + index, 0x900 + index, gap=1)
    c.wait(2)
    c.rd(pool_occ(11))
    c.rd(state_occ(110))

    for index in range(3):
        c.rel(111, 1, 0x930 + index, gap=1)
    c.wait(2)
    c.rd(ERR_RELEASE)
    c.rd(IRQ_STATUS)

    c.cpy(111, 16383, 0x940, gap=1)
    c.cpy(111, 16383, 0x941, gap=1)
    c.wait(2)
    c.rd(state_tokens(111))
    c.rd(pool_occ(11))

    for index in range(3, 6):
        c.rel(110, 500 + index, 0x900 + index, gap=1)
    for index in range(6):
        c.rel(110, 700, 0x910 + index, gap=1)
    c.rel(111, 16383, 0x940, gap=1)
    c.rel(111, 16383, 0x941)
    c.rd(pool_occ(11))
    return c


def table_queue():
    c = Case("table_queue", "copies queue in the FIFO behind originals that wait for entries")
    c.config(90, pool=0)
    c.config(91, pool=1)
    c.rd(ID)
    fill(c, 90, 0x1000, DEPTH)
    c.rd(STATUS)

    c.note("three originals of five copies each wait behind a full table")
    for original in range(3):
        for index in range(5):
            c.cpy(90 + (index & 1), 100 * (index + 1), 0x2000 + original, gap=1)
    c.wait(16)
    c.rd(STATUS)
    c.rel(90, 1000, 0x1000, gap=60)
    c.rd(STATUS)
    c.rd(pool_occ(0))
    c.rel(90, 1000, 0x1001, gap=60)
    c.rd(STATUS)
    c.rel(90, 1000, 0x1002, gap=60)
    c.rd(STATUS)
    c.rd(pool_occ(0))
    c.rd(pool_occ(1))

    for original in range(3):
        for index in range(5):
            c.rel(90 + (index & 1), 100 * (index + 1), 0x2000 + original, gap=2)
    empty(c, 90, 0x1003, DEPTH - 3)
    c.rd(pool_occ(0))
    c.rd(STATUS)
    return c


# table-filled interrupt
def table_irq():
    c = Case("table_irq", "IRQ_STATUS[3]: set once as the table fills, clear while it stays full, set again on a refill")
    c.config(90, pool=0)
    c.config(91, pool=1)
    c.config(94, pool=0, enable=0)
    c.rd(ID)
    c.rd(IRQ_STATUS)
    c.rd(IRQ_ENABLE)
    c.wr(IRQ_ENABLE, 8)
    c.rd(IRQ_ENABLE)
    c.irq()

    c.note(f"{DEPTH - 1} originals leave one entry free")
    fill(c, 90, 0x1000, DEPTH - 1)
    c.rd(STATUS)
    c.rd(IRQ_STATUS)
    c.irq()

    c.note("an original of two copies takes the last entry")
    c.cpy(90, 500, 0x2000, gap=1)
    c.cpy(91, 600, 0x2000)
    c.wait(16)
    c.rd(STATUS)
    c.rd(IRQ_STATUS)
    c.irq()
    c.wr(IRQ_ENABLE, 7)
    c.irq()
    c.rd(IRQ_ENABLE)
    c.wr(IRQ_ENABLE, 0xF)
    c.irq()

    c.note("cleared while the table stays full; a release that empties no entry and a waiting original leave it clear")
    c.wr(IRQ_STATUS, 8)
    c.rd(IRQ_STATUS)
    c.irq()
    c.rel(91, 600, 0x2000)
    c.cpy(90, 700, 0x2001)
    c.wait(16)
    c.rd(STATUS)
    c.rd(IRQ_STATUS)
    c.irq()

    c.note("an entry frees and the waiting original fills the table again")
    c.rel(90, 1000, 0x1000, gap=40)
    c.rd(STATUS)
    c.rd(IRQ_STATUS)
    c.irq()
    c.wr(IRQ_STATUS, 7)
    c.rd(IRQ_STATUS)
    c.wr(IRQ_STATUS, 0xFFFFFFFF)
    c.rd(IRQ_STATUS)

    c.note("an entry freed with nothing waiting, then filled by a new original")
    c.rel(90, 1000, 0x1001, gap=40)
    c.rd(STATUS)
    c.rd(IRQ_STATUS)
    c.cpy(91, 800, 0x2002)
    c.wait(16)
    c.rd(IRQ_STATUS)
    c.wr(IRQ_STATUS, 8)

    c.note("a dropped first copy holds the last entry while it is in the pipeline")
    c.rel(90, 1000, 0x1002, gap=40)
    c.rd(IRQ_STATUS)
    c.cpy(94, 900, 0x2003)
    c.wait(40)
    c.rd(STATUS)
    c.rd(IRQ_STATUS)
    c.irq()
    c.wr(IRQ_ENABLE, 0)
    c.irq()
    c.wr(IRQ_STATUS, 8)

    c.note("emptying the table sets nothing")
    c.rel(90, 500, 0x2000, gap=2)
    c.rel(90, 700, 0x2001, gap=2)
    c.rel(91, 800, 0x2002, gap=2)
    empty(c, 90, 0x1003, DEPTH - 4)
    c.rd(STATUS)
    c.rd(IRQ_STATUS)
    c.rd(pool_occ(0))
    c.rd(pool_occ(1))
    return c


# table fill raced against STATUS and IRQ_STATUS accesses placed by STATUS reads
def irq_fill_clear():
    c = Case("irq_fill_clear", "STATUS[0] and IRQ_STATUS[3] raced against the copy that fills the table")
    c.config(88, pool=6)
    c.config(89, pool=6)
    c.wr(IRQ_ENABLE, 8)
    c.rd(STATUS)

    c.note(f"{DEPTH - RACE_FREE} originals leave {RACE_FREE} entries free for each race")
    fill(c, 88, 0x6000, DEPTH - RACE_FREE)
    c.rd(STATUS)
    c.rd(IRQ_STATUS)
    c.irq()

    c.wait(40)
    c.note("STATUS[0] one slot before, at and after the rise of the table-full flag")
    for offset in (1, 0, -1):
        c.race("status", offset, 89, 0x7000)
    c.note("IRQ_STATUS reads at the same offsets, 6, 5 and 4 slots before the filling copy, miss the fill")
    for offset in (1, 0, -1):
        c.race("irq", offset, 89, 0x7000)
    c.note("writes of 1 at the same offsets leave the bit set")
    for offset in (1, 0, -1):
        c.race("clear", offset, 89, 0x7000)

    c.rd(IRQ_STATUS)
    c.rd(STATUS)
    c.irq()
    empty(c, 88, 0x6000, DEPTH - RACE_FREE)
    c.rd(pool_occ(6))
    c.rd(STATUS)
    c.rd(IRQ_STATUS)
    return c


# core reset alone
def reset_core():
    c = Case("reset_core", "rst_n alone in mid-traffic, an access as it ends and another in the first ready cycle")
    c.config(95, pool=2)
    c.config(96, pool=3)
    c.wr(IRQ_ENABLE, 0xC)
    fill(c, 95, 0x3000, DEPTH)
    c.rd(IRQ_STATUS)
    c.irq()
    for index in range(16):
        c.rel(95, 1000, 0x3000 + index, gap=2)
    c.wait(16)

    c.note("releases and copies alternate up to the reset; the last few are lost with an APB read")
    for index in range(8):
        c.rel(95, 1000, 0x3010 + index, gap=1)
        c.cpy(96, 200 + index, 0x3100 + index, gap=1)
    c.wait(14)
    for index in range(3):
        c.rel(95, 1000, 0x3018 + index, gap=1)
        c.cpy(96, 300 + index, 0x3110 + index, gap=1)
    c.cycle -= 1
    c.put("rd", IRQ_STATUS)
    c.wait(1)
    c.rst(16)
    c.rd(IRQ_STATUS)
    c.irq()

    c.note("first ready cycle: the write is carried out; the interrupt state and the table were reset")
    c.ready()
    c.wr(IRQ_ENABLE, 0xF)
    c.rd(IRQ_ENABLE)
    c.rd(IRQ_STATUS)
    c.rd(STATUS)
    c.rd(ID)
    c.rd(pool_occ(2))
    c.rd(cfg_hi(95))
    c.irq()

    c.note("releases of copies admitted before the reset are release errors")
    c.rel(95, 1000, 0x3020)
    c.rel(96, 200, 0x3100)
    c.wait(40)
    c.rd(ERR_RELEASE)
    c.rd(IRQ_STATUS)
    c.irq()
    c.wr(IRQ_STATUS, 0xF)
    c.config(96, pool=3)
    c.cpy(96, 400, 0x3200)
    c.rd(pool_occ(3))
    c.rel(96, 400, 0x3200)
    c.rd(pool_occ(3))
    c.rd(IRQ_STATUS)
    return c


# APB reset alone
def reset_apb():
    c = Case("reset_apb", "presetn alone in mid-traffic: a cut write takes effect, apb_irq low, an access as it ends")
    c.config(97, pool=4)
    c.config(98, pool=5)
    fill(c, 97, 0x4000, DEPTH)
    c.rd(IRQ_STATUS)
    c.irq()
    for index in range(8):
        c.rel(97, 1000, 0x4000 + index, gap=2)
    c.wait(16)

    c.note("a write of IRQ_ENABLE reaches the core, then presetn cuts it; the next access waits for presetn")
    c.put("wr", IRQ_ENABLE, 9)
    start = c.cycle + 20
    c.cycle = start
    c.prst(24)
    c.cycle = start + 1
    c.put("rd", IRQ_ENABLE)
    c.cycle = start + 20
    c.put("irq")

    c.note("traffic goes on while presetn is low")
    c.cycle = start + 64
    for index in range(8):
        c.rel(97, 1000, 0x4008 + index, gap=1)
        c.cpy(98, 500 + index, 0x4100 + index, gap=1)
    c.cycle = start + 400
    c.irq()
    c.rd(IRQ_STATUS)
    c.wr(IRQ_STATUS, 8)
    c.irq()
    c.rd(IRQ_STATUS)

    for index in range(8):
        c.rel(98, 500 + index, 0x4100 + index, gap=2)
    empty(c, 97, 0x4010, DEPTH - 16)
    c.rd(pool_occ(4))
    c.rd(pool_occ(5))
    c.rd(IRQ_STATUS)
    return c


# admitted copies of one original against the entry's count
def sibling_limit():
    c = Case("sibling_limit", "an original holds at most 511 admitted copies; the free comes with the last release")
    c.config(150, pool=7, rate=0xFFFF)
    lengths = [1 + index % 7 for index in range(600)]

    c.frame(1)
    c.note(f"600 copies of one original: the first {ENTRY_COPIES} are admitted, the rest dropped")
    for length in lengths:
        c.cpy(150, length, 0xC0DE, gap=1)
    c.wait(16)
    c.rd(state_tokens(150))
    c.rd(pool_occ(7))
    c.rd(state_occ(150))
    c.rd(STATUS)

    c.note(f"one release for each admitted copy; the {ENTRY_COPIES}th sends free")
    for length in lengths[:ENTRY_COPIES]:
        c.rel(150, length, 0xC0DE, gap=1)
    c.wait(16)
    c.rd(ERR_RELEASE)
    c.rd(pool_occ(7))
    c.rd(state_occ(150))
    c.rd(count_admit(150))
    c.rd(count_drop(150))

    c.frame(4)
    c.note(f"exactly {ENTRY_COPIES} copies, all admitted")
    for length in lengths[:ENTRY_COPIES]:
        c.cpy(150, length, 0xC0DF, gap=1)
    c.wait(16)
    c.rd(pool_occ(7))
    for length in lengths[:ENTRY_COPIES]:
        c.rel(150, length, 0xC0DF, gap=1)
    c.wait(16)
    c.rd(ERR_RELEASE)
    c.rd(pool_occ(7))
    c.rd(state_occ(150))
    c.rd(count_admit(150))
    c.rd(count_drop(150))
    c.rd(IRQ_STATUS)
    c.rd(STATUS)
    return c


# Copy stream of a saturation phase: 80 copies of length 0, except the 41st
SATURATE_SESSION = 200
SATURATE_COPIES = 80
SATURATE_INDEX = 40
SATURATE_LENGTH = 5


# Start cycle of an APB access and first cycle of a copy stream, one copy a cycle, that put the access's dispatch
# slot after exactly ahead copies
def place_access(c, ahead):
    # Leave the earlier of the access's two possible slots free, so that every copy is either before the access or
    # after it in both cases. Of one period of the clocks' phase pattern, take the start whose earlier slot holds
    # for the most skews at the case start, so that the access lands in that slot in nearly every run.
    best = None
    for start in range(c.cycle, c.cycle + PCLK_PS // math.gcd(CLK_PS, PCLK_PS)):
        low, high = apb_slots(start)
        if high != low + 1 or low - STREAM_DELAY[0] - ahead < c.cycle:
            continue
        early = sum(1 for skew in range(0, CLK_PS + 1, 10) if apb_slot(start, skew) == low)
        if best is None or early > best[0]:
            best = (early, start, low)
    _, start, low = best
    return start, low - STREAM_DELAY[0] - ahead


# One phase: an IRQ_STATUS access in a stream of copies whose 41st saturates the counter
def saturate_phase(c, access, distance, handle):
    # Put distance copies up to the saturating one before the access; distance 0 puts that copy first after it
    ahead = SATURATE_INDEX + distance
    start, first = place_access(c, ahead)

    c.cycle = start
    if access == "read":
        c.put("rd", IRQ_STATUS)
    else:
        c.put("wr", IRQ_STATUS, 1)
    for index in range(SATURATE_COPIES):
        c.cycle = first + index + (index >= ahead)
        c.put("cpy", SATURATE_SESSION, 0, SATURATE_LENGTH if index == SATURATE_INDEX else 0, handle)
    c.cycle = max(c.cycle + 16, start + APB_STEP)


# counter saturation and IRQ_STATUS[0] in dispatch order
# Saturating a counter takes 262,161 copies (about 240 us of simulated time), so only this case does it, once.
def irq_saturate():
    c = Case("irq_saturate", "IRQ_STATUS[0]: reads and clears next to the copy that saturates a counter")
    c.wr(IRQ_ENABLE, 1)

    c.note(f"copies of disabled session {SATURATE_SESSION} bring its dropped bytes to 2^32 - 1 without saturating")
    whole, rest = divmod(COUNTER_MAX, 16383)
    for _ in range(whole):
        c.cpy(SATURATE_SESSION, 16383, 0x5000, gap=1)
    c.cpy(SATURATE_SESSION, rest, 0x5000)
    c.wait(40)
    c.rd(IRQ_STATUS)
    c.irq()

    c.note("reads in the slot just before the saturating copy and 1, 2, 3, 4 and 8 slots after it, or one slot later")
    handle = 0x5001
    for distance in (0, 1, 2, 3, 4, 8):
        c.wr(IRQ_STATUS, 1)
        saturate_phase(c, "read", distance, handle)
        c.rd(IRQ_STATUS)
        handle += 1
    c.irq()

    c.note("a write of 1 just before the saturating copy leaves the bit set; one slot after it (or two), it clears it")
    saturate_phase(c, "clear", 0, handle)
    c.rd(IRQ_STATUS)
    c.irq()
    saturate_phase(c, "clear", 1, handle + 1)
    c.rd(IRQ_STATUS)
    c.irq()

    c.rd(count_admit(SATURATE_SESSION))
    c.rd(count_drop(SATURATE_SESSION))
    return c


# Copy stream of a fill phase: original X, 39 dropped siblings, then original J, which takes the last entry, and 39
# dropped siblings
FILL_OPEN = 86
FILL_CLOSED = 87
FILL_COPIES = 80
FILL_INDEX = 40
FILL_LENGTH = 64
FILL_DISTANCES = (-8, -7, -6, -5, -4, -3, -2, -1, 1, 2, 3, 4)


# One phase: an IRQ_STATUS access distance slots from the copy that fills the table, negative before it
def fill_phase(c, access, distance, handle):
    ahead = FILL_INDEX + distance + (distance < 0)
    start, first = place_access(c, ahead)

    c.cycle = start
    if access == "read":
        c.put("rd", IRQ_STATUS)
    else:
        c.put("wr", IRQ_STATUS, 8)
    for index in range(FILL_COPIES):
        session = FILL_OPEN if index % FILL_INDEX == 0 else FILL_CLOSED
        c.cycle = first + index + (index >= ahead)
        c.put("cpy", session, index % 3, FILL_LENGTH, handle + index // FILL_INDEX)
    c.cycle = max(c.cycle + 16, start + APB_STEP)


# IRQ_STATUS[3] reads and clears in dispatch order with the copy that fills the table
def irq_fill_order():
    distances = f"{-FILL_DISTANCES[0]} slots before to {FILL_DISTANCES[-1]} after"
    c = Case("irq_fill_order", f"IRQ_STATUS[3]: reads and writes of 1 from {distances} the copy that fills the table")
    c.config(FILL_OPEN, pool=6)
    c.config(FILL_CLOSED, pool=6, enable=0)
    c.wr(IRQ_ENABLE, 8)

    c.note(f"{DEPTH - 2} originals leave two entries free for each phase")
    fill(c, FILL_OPEN, 0x6000, DEPTH - 2, length=FILL_LENGTH)
    c.rd(STATUS)

    handle = 0x7000
    for access in ("write", "read"):
        if access == "write":
            c.note("a write of 1 before the filling copy leaves the bit set and apb_irq high, one after clears both")
        else:
            c.note("a read before the filling copy misses the fill, and one after it sees the fill")
        for distance in FILL_DISTANCES:
            c.wr(IRQ_STATUS, 0xF)
            fill_phase(c, access, distance, handle)
            c.rd(IRQ_STATUS)
            c.irq()
            c.rel(FILL_OPEN, FILL_LENGTH, handle + 1, kind=FILL_INDEX % 3)
            c.rel(FILL_OPEN, FILL_LENGTH, handle)
            handle += 2

    c.rd(STATUS)
    empty(c, FILL_OPEN, 0x6000, DEPTH - 2, length=FILL_LENGTH)
    c.rd(pool_occ(6))
    c.rd(STATUS)
    return c


CASES = [admit_basic, meter, refill, session_threshold, pool_pref, siblings, errors_irq, counters, apb_regs,
         config_commit, subpool_change, table_siblings, dropped_first, back_to_back,
         read_behind, table_queue, table_irq, irq_fill_clear, irq_fill_order, reset_core, reset_apb, sibling_limit,
         irq_saturate]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", nargs="?", default="tests/cases")
    arguments = parser.parse_args()

    names = []
    for build in CASES:
        case = build()
        path = os.path.join(arguments.directory, case.name + ".stim")
        with open(path, "w") as stimulus:
            stimulus.write("// generated by python3 model/mcg_cases.py; do not edit\n")
            stimulus.write(case.text())
        names.append(case.name)
    with open(os.path.join(arguments.directory, "cases.list"), "w") as listing:
        listing.write("// generated by python3 model/mcg_cases.py; do not edit\n")
        listing.write("".join(name + "\n" for name in names))


if __name__ == "__main__":
    main()
