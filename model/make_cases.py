#!/usr/bin/env python3
# Bench case generator

import argparse
import os
import sys
import time as clock

from cases import Builder, SPACING, PBCH_DELAY, PBCH_SPACING, reg_counts, dci_sizes, write_case, check_sent
from receiver import PBCH_CUT_SURE, llrs_of
from transmitter import mac_pdu, pcfich_llrs, pcfich_mixed, pcfich_near_tie, pack_llrs, last_copy_soft
from decoder import descramble
from lte import bits_of, gold_sequence, pcfich_c_init

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases')
SI, P_RNTI = 0xFFFF, 0xFFFE
COMMON, UE, BOTH = 1 << 16, 1 << 17, 3 << 16
LEVEL_COUNT = {0: {4: 4, 8: 2}, 1: {1: 6, 2: 6, 4: 2, 8: 2}}


def setup(b, time, cell=137, counts=(75, 225, 375), sizes=(8, 15, 64, 27), search=0xFF, c_rnti=0x1234,
          rnti=(COMMON | SI, COMMON | P_RNTI, UE | 0x0050, BOTH | 0x0077), ctrl=7, mcch=0x12C0C,
          irq_enable=0x1F):
    values = dict(CELL=cell, **reg_counts(*counts), **dci_sizes(*sizes), SEARCH=search, C_RNTI=c_rnti,
                  RNTI0=rnti[0], RNTI1=rnti[1], RNTI2=rnti[2], RNTI3=rnti[3], MCCH=mcch,
                  IRQ_ENABLE=irq_enable, CTRL=ctrl)
    return b.configure(time, **values)


# DCIs on free candidates: (space, size index, level, RNTI[, m])
def place(b, sfn, subframe, cfi, wishes, expect=True):
    options = []
    for wish in wishes:
        space, size_index, level, rnti = wish[:4]
        tries = [wish[4]] if len(wish) > 4 else range(LEVEL_COUNT[space][level])
        firsts = []
        for m in tries:
            first = b.first_cce(cfi, subframe, space, level, m)
            if first is not None and (first, m) not in firsts and first not in [f for f, _ in firsts]:
                firsts.append((first, m))
        options.append(firsts)

    def search(index, used):
        if index == len(wishes):
            return []
        level = wishes[index][2]
        for first, m in options[index]:
            cces = set(range(first, first + level))
            if cces & used:
                continue
            rest = search(index + 1, used | cces)
            if rest is not None:
                return [(first, m)] + rest
        return None

    chosen = search(0, set())
    if chosen is None:
        raise ValueError('no free candidates for %r in %d.%d' % (wishes, sfn, subframe))
    dcis = []
    for wish, (first, m) in zip(wishes, chosen):
        space, size_index, level, rnti = wish[:4]
        dcis.append(b.dci(sfn, subframe, cfi, space, size_index, level, m, rnti, expect=expect, first_cce=first))
    return dcis


# one MIB for each 40 ms period of the cell
def mib(b, cell_sfn):
    period = (cell_sfn % 1024) >> 2
    if period not in b.mibs:
        bandwidth, phich = b.rng.randrange(6), b.rng.randrange(8)
        b.mibs[period] = bits_of(bandwidth, 3) + bits_of(phich, 3) + bits_of(period, 8) + [0] * 10
    return b.mibs[period]


def pbch_at(b, time, cell_id, cell_sfn, ports, **options):
    return b.pbch(time, cell_id, mib(b, cell_sfn), ports, cell_sfn % 4, **options)


def mtch_pdu(b, sizes, lcids=None, **options):
    lcids = lcids or [b.rng.randrange(1, 29) for _ in sizes]
    return mac_pdu([(lcid, b.body(size)) for lcid, size in zip(lcids, sizes)], rng=b.rng, **options)


def workload():
    b = Builder('workload', seed=11)
    setup(b, 16, cell=77, counts=(154, 454, 754), sizes=(28, 15, 28, 50), c_rnti=0x4A2F,
          rnti=(COMMON | SI, COMMON | P_RNTI, COMMON | 0x0003, UE | 0x0101))
    sfn = 512
    start = [2000 + k * SPACING for k in range(7)]
    plans = {
        0: (3, [(0, 0, 8, SI), (1, 0, 1, 0x4A2F), (1, 1, 2, 0x0101), (1, 1, 4, 0x4A2F)], 0.0),
        1: (2, [(0, 1, 4, P_RNTI), (1, 1, 4, 0x4A2F), (1, 0, 1, 0x4A2F), (1, 0, 2, 0x0101)], 0.0),
        2: (1, [(0, 0, 4, 0x0003), (1, 0, 2, 0x4A2F), (1, 1, 8, 0x0101)], 6.0),
        4: (3, [(0, 0, 4, SI), (0, 1, 8, P_RNTI), (1, 0, 1, 0x4A2F), (1, 0, 2, 0x0101), (1, 1, 4, 0x4A2F),
                (1, 1, 8, 0x0101)], 10.0),
        5: (2, [(0, 0, 8, SI), (1, 1, 2, 0x4A2F), (1, 0, 1, 0x0101)], 8.0),
        6: (3, [(0, 1, 4, P_RNTI), (1, 0, 4, 0x4A2F), (1, 1, 2, 0x4A2F), (1, 0, 8, 0x0101)], 0.0),
    }
    for k in range(7):
        b.strobe(start[k], sfn, k)
        if k == 3:
            # only AL8 blind decodes at K = 80
            dcis = place(b, sfn, 3, 3, [(0, 0, 8, SI), (1, 1, 8, 0x4A2F)])
            b.region(start[3], sfn, 3, 3, dcis, sigma=4.0)
            b.configure(start[3] + 4000, **dci_sizes(28, 15, 28, 50), SEARCH=0xFF)
            continue
        cfi, wishes, sigma = plans[k]
        dcis = place(b, sfn, k, cfi, wishes)
        end = b.region(start[k], sfn, k, cfi, dcis, sigma=sigma, shuffle=k in (4, 5), phich=21 if k == 5 else 0,
                       nil_sigma=sigma or None)
        if k == 0:
            pbch_at(b, end + PBCH_DELAY, 77, sfn, 2, sigma=8.0)
        if k == 2:
            b.configure(start[3] - 3000, **dci_sizes(64, 64, 64, 64), SEARCH=0x8B)

    # MCH bursts of 1 to 2 KB blocks
    time = 3000
    for burst_start, sizes in ((3000, (1500, 2000, 1100)), (70000, (1024, 1800, 2040, 1300)),
                               (150000, (1700, 1200, 1999))):
        time = burst_start
        for n, total in enumerate(sizes):
            parts = [b.rng.randrange(100, 700) for _ in range(3)]
            parts.append(total - sum(parts) - 10)
            lcids = [b.rng.randrange(1, 29) for _ in parts]
            if n == 1:
                lcids[0] = 0
            pdu = mac_pdu([(lcid, b.body(size)) for lcid, size in zip(lcids, parts)], rng=b.rng)
            time = b.block(time, pdu, pmch=1 + n % 2, sfn=sfn + n, subframe=1 + n)

    time = start[6] + 31000
    for name in ('CNT_SUBFRAME', 'CNT_DCI', 'CNT_MCH', 'STATUS', 'IRQ_STATUS'):
        time = b.read(time, name)
    return b, b.finish(start[6] + 31500)


def idle():
    b = Builder('idle', seed=2)
    time = setup(b, 16)
    time = b.read(time + 100, 'CTRL')
    time = 39000
    for name in ('CNT_SUBFRAME', 'CNT_DCI', 'CNT_MCH', 'STATUS', 'IRQ_STATUS'):
        time = b.read(time, name)
    return b, b.finish(40000)


def levels(final=False):
    b = Builder('levels_final' if final else 'levels', revision=2 if final else 1, seed=23 if final else 21)
    c_rnti = 0x1234
    setup(b, 16, cell=301, counts=(75, 225, 375), sizes=(8, 15, 8, 15), c_rnti=c_rnti)
    if final:
        b.configure(600, SC_RNTI=(1 << 16) | 0xFFFB, SCMCCH=(1 << 24) | (2 << 16) | (1 << 8) | 1,
                    **{'GRNTI%d' % n: (1 << 16) | (0x2000 + n) for n in range(16)})
        b.configure(1200, GRNTI5=0x2005, GRNTI7=(1 << 16) | c_rnti, GRNTI9=(1 << 16) | 0x0077)
    sfn = 41
    start = [2000 + k * SPACING for k in range(6)]

    # CFI 1, K = 24 and 31 at L = 1 and in the common space, CFI 1 winning only with both copies of PCFICH beat 0
    wishes = [(1, 0, 1, c_rnti), (1, 1, 1, 0x0077), (0, 0, 4, SI), (1, 1, 2, 0x0050)]
    if final:
        wishes[3] = (1, 1, 2, 0x2003)
    b.strobe(start[0], sfn, 1)
    dcis = place(b, sfn, 1, 1, wishes)
    strong = pcfich_llrs(301, 1, 1, 42)
    weak = pcfich_llrs(301, 1, 2, 20)
    heads = [(0, strong[0:8])] + [(q, weak[8 * q:8 * q + 8]) for q in range(1, 4)] + [(0, strong[0:8])]
    b.region(start[0], sfn, 1, 1, dcis, extra=[(0, 1030, 0x7F7F7F7F7F7F7F7F), (1, 6, 0x8080808080808080),
                                                (2, 3, 0x1111111111111111)], pcfich_beats=heads)

    # CFI 2, K = 80 at L = 2, 4 and 8, REGs shuffled with PCFICH among them, three sent twice
    b.configure(start[0] + 12000, **dci_sizes(8, 64, 64, 15))
    b.strobe(start[1], sfn, 2)
    wishes = [(0, 1, 8, P_RNTI), (1, 0, 2, c_rnti), (1, 0, 4, 0x0077), (1, 1, 8, 0x0050)]
    if final:
        wishes.append((1, 1, 1, 0xFFFB))
    dcis = place(b, sfn, 2, 2, wishes)
    garbage = [(0, i, b.rng.getrandbits(64)) for i in (3, 17, 200)]
    end = b.beats(start[1] + 200, garbage, last=False)
    b.region(end - 200, sfn, 2, 2, dcis, sigma=8.0, nil_sigma=8.0, shuffle=True, pcfich_mixed=True, phich=12)

    # CFI 3 with the largest region, K = 24, 31 and 43, a new C-RNTI written mid-search
    b.configure(start[1] + 12000, **reg_counts(75, 225, 1023), **dci_sizes(15, 8, 27, 15), CELL=503)
    b.strobe(start[2], sfn, 3)
    wishes = [(0, 0, 4, P_RNTI), (0, 1, 8, 0x0077), (1, 0, 1, c_rnti), (1, 0, 2, c_rnti), (1, 1, 4, 0x0077),
              (1, 0, 8, c_rnti)]
    if final:
        wishes += [(1, 1, 1, 0x200E), (1, 0, 1, 0x0077)]
    dcis = place(b, sfn, 3, 3, wishes)
    end = b.region(start[2], sfn, 3, 3, dcis, sigma=6.0, phich=30)
    b.write(end + 600, 'C_RNTI', 0x5A5A)

    # CFI 1 from missing PCFICH beats, one AL8 DCI that every candidate finds
    b.configure(start[2] + 16000, **reg_counts(75, 225, 375), **dci_sizes(15, 8, 8, 15), CELL=301)
    b.strobe(start[3], sfn, 4)
    dcis = place(b, sfn, 4, 1, [(0, 0, 8, 0x5A5A)])
    b.region(start[3], sfn, 4, 1, dcis, pcfich=False, last_kind=3)

    # common space with an RNTI enabled only for the UE-specific space
    b.configure(start[3] + 12000, C_RNTI=c_rnti)
    b.strobe(start[4], sfn + 1, 0 if not final else 2)
    subframe = 0 if not final else 2
    wishes = [(0, 0, 4, 0x0050), (0, 1, 8, SI), (1, 1, 1, c_rnti)]
    if final:
        wishes += [(1, 0, 2, 0x2005), (1, 1, 2, 0x200C)]
    dcis = place(b, sfn + 1, subframe, 2, wishes)
    b.sent[-len(wishes)]['expect'] = False
    if final:
        b.sent[-2]['expect'] = False
    b.region(start[4], sfn + 1, subframe, 2, dcis)

    # soft combining where only the last copy of each position points the right way, K = 31 and 43 off the REG grid
    b.configure(start[4] + 12000, **dci_sizes(15, 8, 27, 15))
    b.strobe(start[5], sfn + 1, 6)
    dcis = place(b, sfn + 1, 6, 2, [(0, 0, 4, SI), (1, 0, 8, c_rnti), (1, 1, 2, 0x0077)])
    for dci in dcis[:2]:
        dci.soft = last_copy_soft(dci.payload, dci.rnti, dci.level)
    b.region(start[5], sfn + 1, 6, 2, dcis, sigma=4.0)

    end = start[5] + 30000
    for n, name in enumerate(('CNT_SUBFRAME', 'CNT_DCI', 'STATUS')):
        b.read(end + 16 * n, name)
    return b, b.finish(end + 500)


def pbch():
    b = Builder('pbch', seed=31)
    cell = 211
    setup(b, 16, cell=cell, ctrl=2)
    offset = 2
    ports = {255: 4, 0: 1, 1: 2, 2: 4, 3: 2, 4: 1, 5: 2, 6: 4}
    time = 2000
    for rx in (1021, 1022, 1023, 0, 1, 2, 3, 4, 5, 6, 7, 8):
        cell_sfn = (rx + offset) % 1024
        count = ports[cell_sfn >> 2]
        b.strobe(time, rx, 0)
        if rx == 2:
            # subframe-0 search with PBCH in the same subframe
            dcis = place(b, rx, 0, 2, [(0, 0, 4, SI), (1, 1, 1, 0x1234), (1, 0, 8, 0x0077)])
            end = b.region(time, rx, 0, 2, dcis, sigma=6.0)
            pbch_at(b, end + PBCH_DELAY, cell, cell_sfn, count, sigma=10.0, shuffle=True)
            b.write(time + 26000, 'CTRL', 2)
            time += SPACING
            continue
        if rx == 4:
            time += 10000
            continue
        extra = [(2, 60, 0x0101010101010101), (2, 1000, 0x7F7F7F7F7F7F7F7F)] if rx == 0 else []
        pbch_at(b, time + 1000, cell, cell_sfn, count, sigma=12.0 if rx == 5 else 8.0, shuffle=rx in (1, 6),
                extra=extra)
        if rx == 1:
            b.write(time + 5000, 'CTRL', 3)
            b.strobe(time + 6000, rx, 5)
            b.beats(time + 6300, [(2, 0, 0x7F7F7F7F7F7F7F7F), (2, 1, 0x7F7F7F7F7F7F7F7F)], last=False)
        time += PBCH_SPACING

    # the next frame's strobe cuts the job that needs all four frames
    b.strobe(time, 9, 0)
    end = pbch_at(b, time + 1900, cell, 11, ports[2])
    time += 2000
    assert time - end < PBCH_CUT_SURE
    b.strobe(time, 10, 0)
    pbch_at(b, time + 1000, cell, 12, ports[3])
    time += 2 * PBCH_SPACING
    for name in ('IRQ_STATUS', 'CNT_SUBFRAME', 'STATUS'):
        time = b.read(time, name)

    # Frames of another cell fail at every position. Only the fourth job finds all four frames, and it must end
    # after its fourth decode, with no job running at the STATUS read.
    time += 2000
    b.write(time - 1000, 'CELL', cell + 1)
    for rx in (16, 17, 18, 19):
        b.strobe(time, rx, 0)
        end = pbch_at(b, time + 1000, cell, rx + offset, ports[(rx + offset) >> 2])
        b.read(end + 12400, 'STATUS')
        time += PBCH_SPACING

    # the next job decodes again, at position 0 with no older frame stored
    b.write(time - 1000, 'CELL', cell)
    b.strobe(time, 22, 0)
    pbch_at(b, time + 1000, cell, 22 + offset, ports[(22 + offset) >> 2])
    time += PBCH_SPACING
    for name in ('IRQ_STATUS', 'STATUS'):
        time = b.read(time, name)
    return b, b.finish(time + 200)


def mch():
    b = Builder('mch', seed=41)
    setup(b, 16, ctrl=4, mcch=0x12C0C)
    time = 1000

    # lengths 0 to 3 modulo 4
    for sizes in ((39,), (10, 30), (5, 6, 28), (42,)):
        time = b.block(time, mtch_pdu(b, sizes), sfn=100, subframe=2) + 200
    time = b.block(time, [], sfn=100, subframe=3) + 200

    # MCCH in and out of its occasions, and scheduling information
    mcch = [(0, b.body(37)), (4, b.body(20))]
    time = b.block(time, mac_pdu(mcch, rng=b.rng), sfn=35, subframe=1) + 200
    time = b.block(time, mac_pdu(mcch, rng=b.rng), sfn=67, subframe=6) + 200
    time = b.block(time, mac_pdu(mcch, rng=b.rng), sfn=35, subframe=2) + 200
    time = b.block(time, mac_pdu(mcch, rng=b.rng), sfn=36, subframe=1) + 200
    msi = [(30, b.body(6)), (0, b.body(30)), (12, b.body(61))]
    time = b.block(time, mac_pdu(msi, rng=b.rng), sfn=99, subframe=3) + 200

    # padding at the start and the end, long L fields, LCID 29 and an empty SDU
    time = b.block(time, mac_pdu([(3, b.body(13)), (4, b.body(9))], start_padding=1, rng=b.rng)) + 200
    time = b.block(time, mac_pdu([(5, b.body(22))], start_padding=2, rng=b.rng)) + 200
    time = b.block(time, mac_pdu([(6, b.body(17)), (7, b.body(3))], end_padding=7, rng=b.rng)) + 200
    time = b.block(time, mac_pdu([(8, b.body(200)), (9, b.body(5)), (10, b.body(11))], long_length=(1,),
                                 rng=b.rng)) + 200
    time = b.block(time, mac_pdu([(29, b.body(9)), (11, b.body(0)), (12, b.body(14))], rng=b.rng)) + 200

    # two PMCHs with the same LCID, back to back
    time = b.block(time, mtch_pdu(b, (120, 33), lcids=(7, 7)), pmch=1)
    time = b.block(time, mtch_pdu(b, (64, 70), lcids=(7, 8)), pmch=2)
    time = b.block(time, mtch_pdu(b, (15,), lcids=(7,)), pmch=1) + 200

    # drops: CRC, 17 subheaders, lengths that don't fit, beat counts
    time = b.block(time, mtch_pdu(b, (50, 40)), crc_ok=False) + 200
    time = b.block(time, mtch_pdu(b, [3] * 16)) + 200
    time = b.block(time, mtch_pdu(b, [2] * 17)) + 200
    time = b.block(time, [0x20 | 5, 50, 6] + b.body(20)) + 200
    time = b.block(time, [0x20 | 5], length=1) + 200
    time = b.block(time, mtch_pdu(b, (11,)), early_last=0) + 200
    time = b.block(time, [31] + b.body(7), missing_last=True) + 200
    time = b.block(time, [0x20 | 31, 31] + b.body(10), early_last=2) + 200
    time = b.block(time, mtch_pdu(b, (18, 9))) + 200
    time = b.block(time, mac_pdu([(13, b.body(8)), (14, b.body(130))], end_padding=0, rng=b.rng)) + 200

    # wrong beat counts after SDUs left: a descriptor in mid-SDU, then a last beat early in the padding
    time = b.block(time, mtch_pdu(b, (40, 300), lcids=(15, 16)), cut=30)
    time = b.block(time, mtch_pdu(b, (21,), lcids=(17,))) + 200
    time = b.block(time, mac_pdu([(18, b.body(20))], end_padding=40, rng=b.rng), early_last=10) + 200

    # blocks while the parser is disabled
    time = b.write(time + 300, 'CTRL', 0) + 300
    time = b.block(time, mtch_pdu(b, (25,))) + 100
    time = b.block(time, mtch_pdu(b, (10,)), crc_ok=False) + 300
    time = b.write(time, 'CTRL', 4) + 300
    time = b.block(time, mtch_pdu(b, (31, 2, 1))) + 600

    for name in ('CNT_MCH', 'IRQ_STATUS', 'CNT_SUBFRAME'):
        time = b.read(time, name)
    time = b.write(time + 100, 'IRQ_STATUS', 0x08)
    time = b.read(time + 100, 'IRQ_STATUS')
    return b, b.finish(time + 200)


def backpressure():
    b = Builder('backpressure', seed=51)
    setup(b, 16, counts=(75, 225, 375), sizes=(28, 15, 28, 40), c_rnti=0x0C01)
    sfn = 700
    start = [2000 + k * SPACING for k in range(5)]
    wishes = [[(0, 0, 4, SI), (1, 0, 1, 0x0C01), (1, 1, 2, 0x0077)],
              [(0, 1, 8, P_RNTI), (1, 0, 2, 0x0C01), (1, 1, 4, 0x0077), (1, 0, 1, 0x0077)],
              [(1, 0, 1, 0x0C01), (1, 1, 1, 0x0C01), (1, 0, 2, 0x0077)],
              [(0, 0, 4, SI), (0, 1, 4, P_RNTI), (1, 1, 8, 0x0C01)],
              [(1, 0, 4, 0x0C01), (1, 0, 2, 0x0077)]]
    ends = []
    for k in range(5):
        subframe = k + 1
        b.strobe(start[k], sfn, subframe)
        cfi = (2, 3, 2, 3, 1)[k]
        dcis = place(b, sfn, subframe, cfi, wishes[k])
        ends.append(b.region(start[k], sfn, subframe, cfi, dcis, sigma=5.0))

    # long stretches of dci_ready low, one of them across a strobe
    b.control(ends[0] + 100, 1, 0)
    b.control(ends[0] + 12000, 1, 1)
    b.control(start[3] + 26000, 1, 0)
    b.control(start[4] + 3000, 1, 1)

    # MCH bursts with mtch_tready low
    time = 3000
    for n in range(3):
        time = b.block(time, mtch_pdu(b, (700, 900, 420)), pmch=1, sfn=sfn, subframe=2)
    b.control(3500, 2, 0)
    b.control(11500, 2, 1)
    time = 40000
    for n in range(2):
        time = b.block(time, mtch_pdu(b, (1000, 999)), pmch=2)

    # random stalls on both outputs
    b.control(start[2] - 1000, 4, 30)
    time = start[2] + 3000
    for n in range(3):
        time = b.block(time, mtch_pdu(b, (333, 250, 77, 4)), pmch=3)
    b.control(start[2] + 20000, 4, 0)
    b.control(start[2] + 20000, 1, 1)
    b.control(start[2] + 20000, 2, 1)
    b.control(start[3] - 500, 4, 70)
    time = start[3] + 2000
    for n in range(2):
        time = b.block(time, mtch_pdu(b, (1500, 300)), pmch=4)
    b.control(start[3] + 15000, 4, 0)
    b.control(start[3] + 15000, 1, 1)
    b.control(start[3] + 15000, 2, 1)
    b.control(start[4] + 9000, 2, 0)
    time = b.block(start[4] + 9500, mtch_pdu(b, (64, 64)), pmch=5)
    b.control(start[4] + 16000, 2, 1)

    time = start[4] + 36000
    for name in ('CNT_SUBFRAME', 'CNT_DCI', 'CNT_MCH'):
        time = b.read(time, name)
    return b, b.finish(time + 200)


def skip():
    b = Builder('skip', seed=61)
    c_rnti = 0x3001
    setup(b, 16, counts=(75, 225, 375), sizes=(8, 8, 8, 8), search=0x32, c_rnti=c_rnti)
    count = [3000]

    # every blind decode of a 24-DCI subframe finds the AL8 copy, so the DCI queue fills
    def subframe(time, search):
        n = count[0]
        count[0] += 1
        sfn, number = n // 10, n % 10
        b.strobe(time, sfn, number)
        dcis = place(b, sfn, number, 1, [(1, 0, 8, c_rnti)], expect=None) if search else []
        return b.region(time, sfn, number, 1, dcis)

    # stall across two strobes
    time = 2000
    subframe(time, True)
    b.control(time + 150, 1, 0)
    b.configure(time + 20000, SEARCH=0)
    subframe(time + SPACING, False)
    subframe(time + 2 * SPACING, False)
    b.control(time + 150 + 78000, 1, 1)
    b.configure(time + 2 * SPACING + 20000, SEARCH=0x32)
    time += 3 * SPACING

    # stall of ten strobes, one skip record
    subframe(time, True)
    b.control(time + 150, 1, 0)
    b.configure(time + 4000, SEARCH=0)
    for n in range(10):
        time += 8000
        subframe(time, False)
    b.control(time + 4000, 1, 1)
    b.configure(time + 6000, SEARCH=0x32)
    time += 20000
    subframe(time, True)
    time += 16000
    for name in ('CNT_SUBFRAME', 'CNT_DCI', 'IRQ_STATUS'):
        time = b.read(time, name)

    # a skip, a taken bank, then a second skip
    time = skip_order(b, time + 2000, count[0] // 10 + 1)
    for name in ('CNT_SUBFRAME', 'CNT_DCI', 'IRQ_STATUS'):
        time = b.read(time, name)
    return b, b.finish(time + 200)


def empty():
    b = Builder('empty', seed=71)
    setup(b, 16, counts=(8, 225, 375), sizes=(28, 15, 28, 40), c_rnti=0x0456)
    sfn = 900
    b.beats(500, [(0, 7, 0x1122334455667788), (1, 0, 0x7F7F7F7F7F7F7F7F)])
    time = 2000

    # with a control region
    b.strobe(time, sfn, 1)
    dcis = place(b, sfn, 1, 2, [(0, 0, 4, SI), (1, 0, 2, 0x0456)])
    end = b.region(time, sfn, 1, 2, dcis)
    b.beats(end + 50, [(0, 12, 0x0102030405060708), (3, 0, 0)])
    time += SPACING

    # no control region, then one
    b.strobe(time, sfn, 2)
    time += 4000
    b.strobe(time, sfn, 3)
    dcis = place(b, sfn, 3, 3, [(1, 1, 1, 0x0456), (0, 1, 8, P_RNTI)])
    b.region(time, sfn, 3, 3, dcis)
    time += SPACING

    # PDCCH disabled, its beats dropped
    b.write(time - 1000, 'CTRL', 6)
    b.strobe(time, sfn, 4)
    dcis = place(b, sfn, 4, 2, [(1, 0, 1, 0x0456)], expect=False)
    b.region(time, sfn, 4, 2, dcis)
    b.write(time + 2000, 'CTRL', 7)
    time += 4000

    # a region cut short, closed by the next strobe
    b.strobe(time, sfn, 5)
    b.beats(time + 200, [(1, q, 0x4040404040404040) for q in range(4)] + [(0, i, 0) for i in range(40)], last=False)
    time += 4000

    # N_CCE of 0, the region ended on a PCFICH beat
    b.strobe(time, sfn, 6)
    b.region(time, sfn, 6, 1, [], regs=0)
    time += 4000

    # no PCFICH beats, so CFI 1
    b.configure(time - 1500, **reg_counts(75, 225, 375))
    b.strobe(time, sfn, 7)
    dcis = place(b, sfn, 7, 1, [(1, 0, 2, 0x0456), (0, 0, 4, SI)])
    b.region(time, sfn, 7, 1, dcis, pcfich=False, last_kind=3)
    time += SPACING

    # two strobes in a row with no region, and a disabled one between
    b.strobe(time, sfn, 8)
    time += 3000
    b.strobe(time, sfn, 9)
    time += 3000
    b.write(time - 600, 'CTRL', 0)
    b.strobe(time, sfn + 1, 0)
    b.write(time + 600, 'CTRL', 7)
    time += 3000
    b.strobe(time, sfn + 1, 1)
    dcis = place(b, sfn + 1, 1, 3, [(1, 1, 4, 0x0456)])
    b.region(time, sfn + 1, 1, 3, dcis)
    time += 31000

    # near-tied PCFICH correlations with N_CCE of 0, each region ended in the cycle of the next strobe
    b.configure(time - 3000, **reg_counts(3, 5, 8))
    covered = set()
    for n, cfi in enumerate((1, 2, 3, 3, 2, 1, 2, 3, 1, 3)):
        b.strobe(time, sfn + 2, n)
        llrs = pcfich_near_tie(b.registers['CELL'], n, cfi, b.rng, covered, peak=n in (1, 6))
        b.beats(time + 200, [(1, q, pack_llrs(llrs[8 * q:8 * q + 8])) for q in range(4)], last=False)
        time += 2500
        b.beats(time, [(3, 0, 0) if n % 2 else (0, 2, b.rng.getrandbits(64))], exact=True)
    b.strobe(time, sfn + 3, 0)
    b.beats(time + 200, [(3, 0, 0)])
    time += 3000
    for name in ('CNT_SUBFRAME', 'CNT_DCI', 'STATUS'):
        time = b.read(time, name)

    # PCFICH beats sent twice and class totals beyond 12 bits
    time = pcfich_repeat(b, time + 2000, sfn + 4)
    for name in ('CNT_SUBFRAME', 'STATUS'):
        time = b.read(time, name)
    return b, b.finish(time + 200)


def reset_core():
    b = Builder('reset_core', seed=81)
    cell = 55
    setup(b, 16, cell=cell, counts=(75, 225, 375), sizes=(28, 15, 28, 40), c_rnti=0x0BEE)
    sfn = 200
    # subframe 1 comes late enough for the PBCH job to end before the reset
    start = [2000 + k * SPACING for k in range(4)]
    start[1] += 8000

    b.strobe(start[0], sfn, 0)
    dcis = place(b, sfn, 0, 2, [(0, 0, 4, SI), (1, 0, 2, 0x0BEE)])
    end = b.region(start[0], sfn, 0, 2, dcis)
    pbch_at(b, end + PBCH_DELAY, cell, sfn, 1)
    b.block(3000, mtch_pdu(b, (400, 600)), pmch=1)

    # reset in mid-search, mid-block and mid-SDU
    b.block(start[1] - 4000, mtch_pdu(b, (2000,), lcids=(9,)), pmch=2, cut=250)
    b.strobe(start[1], sfn, 1)
    dcis = place(b, sfn, 1, 3, [(0, 1, 8, P_RNTI), (1, 0, 1, 0x0BEE), (1, 1, 4, 0x0077)], expect=None)
    end = b.region(start[1], sfn, 1, 3, dcis)
    reset = end + 1500
    after = b.reset(reset, core=True, cycles=20)

    # accesses in the first cycle after the reset
    b.write(after, 'IRQ_ENABLE', 0x17)
    b.read(after, 'CELL')
    stray = [(0, i, b.rng.getrandbits(64)) for i in range(40)] + [(1, 0, 0x4040404040404040)]
    b.beats(after, stray)
    b.block(after, mtch_pdu(b, (77, 5)), pmch=3)
    time = after + 2000
    for name in ('IRQ_STATUS', 'CNT_SUBFRAME', 'CNT_DCI', 'CNT_MCH', 'IRQ_ENABLE'):
        time = b.read(time, name)

    b.strobe(start[2], sfn, 2)
    dcis = place(b, sfn, 2, 2, [(0, 0, 8, SI), (1, 1, 1, 0x0BEE)])
    b.region(start[2], sfn, 2, 2, dcis)
    b.block(start[2] + 3000, mtch_pdu(b, (1200,)), pmch=1)

    # PBCH store emptied by the reset
    b.strobe(start[3], sfn + 1, 0)
    dcis = place(b, sfn + 1, 0, 1, [(1, 0, 2, 0x0BEE)])
    end = b.region(start[3], sfn + 1, 0, 1, dcis)
    pbch_at(b, end + PBCH_DELAY, cell, sfn + 1, 1)
    time = start[3] + 40000
    for name in ('CNT_SUBFRAME', 'CNT_DCI', 'CNT_MCH', 'IRQ_STATUS'):
        time = b.read(time, name)

    # strobes just after core resets released between edges
    time = reset_strobe(b, time + 2000, sfn + 100)
    for name in ('CNT_SUBFRAME', 'CNT_DCI'):
        time = b.read(time, name)
    return b, b.finish(time + 200)


def reset_tdec():
    b = Builder('reset_tdec', seed=91)
    setup(b, 16, counts=(75, 225, 375), sizes=(28, 15, 28, 40), c_rnti=0x0777)
    sfn = 610
    start = [2000 + k * SPACING for k in range(3)]
    b.block(3000, mtch_pdu(b, (300, 200)), pmch=1)
    ends = []
    for k in range(3):
        b.strobe(start[k], sfn, k + 1)
        dcis = place(b, sfn, k + 1, 2, [(0, 0, 4, SI), (1, 0, 1, 0x0777), (1, 1, 2, 0x0077)][k:])
        ends.append(b.region(start[k], sfn, k + 1, 2, dcis))

    # reset between two SDUs of a block, in mid-search
    first = [0x20 | 3, 125, 4] + b.body(125) + b.body(300)
    b.block(start[1] - 5000, first, pmch=2, cut=32)
    reset = ends[1] + 900
    after = b.reset(reset, tdec=True, cycles=24)
    b.write(after, 'IRQ_ENABLE', 0x1E)
    b.read(after, 'CELL')
    b.beats(after, [(3, 5, 0)], last=False)
    b.block(after, mtch_pdu(b, (1600,), lcids=(12,)), pmch=3, cut=250)

    # reset in mid-SDU
    reset = after + 9000
    after = b.reset(reset, tdec=True, cycles=30)
    b.write(after, 'IRQ_ENABLE', 0x1F)
    b.read(after, 'C_RNTI')
    b.beats(after, [(3, 6, 0)], last=False)
    b.block(after, mtch_pdu(b, (90, 3)), pmch=4)
    b.block(start[2] + 5000, mtch_pdu(b, (512, 99)), pmch=1)
    time = start[2] + 30000
    for name in ('CNT_SUBFRAME', 'CNT_DCI', 'IRQ_ENABLE'):
        time = b.read(time, name)
    return b, b.finish(time + 200)


def reset_reg():
    b = Builder('reset_reg', seed=101)
    config = dict(cell=333, counts=(75, 225, 375), sizes=(28, 15, 28, 40), c_rnti=0x0999)
    setup(b, 16, **config)
    sfn = 820
    start = [2000 + k * SPACING for k in range(4)]
    b.block(3000, mtch_pdu(b, (250, 250)), pmch=1)
    b.strobe(start[0], sfn, 1)
    dcis = place(b, sfn, 1, 2, [(0, 0, 4, SI), (1, 0, 1, 0x0999)])
    b.region(start[0], sfn, 1, 2, dcis)

    # reset in mid-search, which goes on
    b.strobe(start[1], sfn, 2)
    dcis = place(b, sfn, 2, 3, [(0, 1, 8, P_RNTI), (1, 0, 2, 0x0999), (1, 1, 1, 0x0077)])
    end = b.region(start[1], sfn, 2, 3, dcis)
    reset = end + 1500
    after = b.reset(reset, reg=True, cycles=16)
    b.reset_registers()
    b.write(after, 'IRQ_ENABLE', 0x1F)
    b.read(after, 'CELL')
    b.beats(after, [(3, 9, 0)], last=False)
    b.block(after, mtch_pdu(b, (40, 41)), pmch=2)
    time = after + 1000
    for name in ('CTRL', 'C_RNTI', 'IRQ_ENABLE'):
        time = b.read(time, name)
    time = start[2] - 1000
    for name in ('CNT_SUBFRAME', 'CNT_MCH'):
        time = b.read(time, name)

    # the next strobe takes the reset values
    b.strobe(start[2], sfn, 3)
    b.beats(start[2] + 200, [(1, q, 0) for q in range(4)] + [(3, 0, 0)])

    # software writes the registers again
    time = setup(b, start[2] + 8000, **config)
    for name in ('CELL', 'REG_COUNT_A', 'DCI_SIZE', 'SEARCH', 'RNTI3', 'MCCH'):
        time = b.read(time + 200, name)
    b.write(start[2] + 20000, 'IRQ_STATUS', 0x1F)
    b.strobe(start[3], sfn, 4)
    dcis = place(b, sfn, 4, 2, [(0, 0, 4, SI), (1, 1, 2, 0x0999)])
    b.region(start[3], sfn, 4, 2, dcis)
    b.block(start[3] + 2000, mtch_pdu(b, (300,)), pmch=1)
    time = start[3] + 30000
    for name in ('CNT_SUBFRAME', 'CNT_DCI', 'CNT_MCH', 'IRQ_STATUS'):
        time = b.read(time, name)

    # Bring CNT_MCH to exactly 0x00002000 with empty blocks, on top of the two
    # blocks passed so far, and reset the register domain. The view then
    # restarts from 0 and must load a count that differs from it in bit 13 alone.
    time += 1000
    for n in range(0x2000 - 2):
        time = b.block(time, [], pmch=6, sfn=n // 10 % 1024, subframe=n % 10)
    time = b.read(time + 12000, 'CNT_MCH')
    after = b.reset(time + 200, reg=True, cycles=16)
    b.reset_registers()
    time = b.read(after + 100, 'CNT_MCH')
    return b, b.finish(time + 200)


def irq(final=False):
    b = Builder('irq_final' if final else 'irq', revision=2 if final else 1, seed=113 if final else 111)
    mcch = (1 << 16) | (0b100100 << 8) | (5 << 2)
    setup(b, 16, counts=(75, 225, 375), sizes=(28, 15, 28, 40), c_rnti=0x0ABC, mcch=mcch)
    if final:
        b.configure(800, SC_RNTI=(1 << 16) | 0x0FFB, SCMCCH=(1 << 24) | (7 << 16) | (5 << 8) | 2,
                    GRNTI3=(1 << 16) | 0x0F03)

    # occasion with a control region, at an even time
    time = 2000
    b.strobe(time, 5, 1)
    dcis = place(b, 5, 1, 2, [(0, 0, 4, SI), (1, 0, 1, 0x0ABC)])
    b.region(time, 5, 1, 2, dcis)
    b.read(time + 30500, 'IRQ_STATUS')
    b.read(time + 30516, 'STATUS')
    b.write(time + 30600, 'IRQ_STATUS', 0x1F)
    b.read(time + 30800, 'IRQ_STATUS')

    # occasion at an odd time that leaves its bank without a region
    time = 34001
    b.strobe(time, 5, 6)
    time = 38002
    b.strobe(time, 5, 7)
    dcis = place(b, 5, 7, 3, [(1, 1, 2, 0x0ABC)] + ([(1, 0, 1, 0x0FFB), (1, 0, 4, 0x0F03)] if final else []))
    b.region(time, 5, 7, 3, dcis)
    b.read(time + 30000, 'IRQ_STATUS')
    b.write(time + 30100, 'IRQ_STATUS', 0x1F)

    # empty bank closed at an odd and an even time
    time = 70001
    b.strobe(time, 6, 0)
    b.read(time + 1000, 'IRQ_STATUS')
    time = 73001
    b.strobe(time, 6, 1)
    b.read(time + 1000, 'IRQ_STATUS')
    b.write(time + 1100, 'IRQ_STATUS', 0x01)
    time = 76000
    b.strobe(time, 6, 2)
    b.read(time + 1000, 'IRQ_STATUS')
    b.write(time + 1100, 'IRQ_STATUS', 0x01)
    b.read(time + 1300, 'IRQ_STATUS')

    # MIB and dropped blocks
    b.write(time + 1500, 'CTRL', 6)
    time = 80000
    b.strobe(time, 8, 0)
    pbch_at(b, time + 1000, 137, 8, 1)
    b.block(time + 2000, mtch_pdu(b, (20,)), crc_ok=False)
    b.block(time + 2601, [0x20 | 5], length=1)
    b.read(time + 14000, 'IRQ_STATUS')
    b.write(time + 14100, 'IRQ_STATUS', 0x0A)
    b.read(time + 14300, 'IRQ_STATUS')

    # clears of another bit around occasion strobes
    time = 96000
    sfn = 37
    for offset in range(-3, 9):
        b.strobe(time, sfn, 1 if offset % 2 else 6)
        b.write(time + offset, 'IRQ_STATUS', 0x01 if offset != 4 else 0x11)
        b.read(time + 600, 'IRQ_STATUS')
        b.write(time + 700, 'IRQ_STATUS', 0x04)
        b.read(time + 900, 'IRQ_STATUS')
        time += 2001
        sfn += 32

    # clears of the same bit around occasion strobes, settled by a later occasion
    for offset in range(-2, 8):
        b.strobe(time, sfn, 1)
        b.write(time + offset, 'IRQ_STATUS', 0x04)
        time += 2000
        sfn += 32
    b.strobe(time, sfn, 6)
    b.read(time + 600, 'IRQ_STATUS')
    b.write(time + 700, 'IRQ_STATUS', 0x04)
    b.read(time + 900, 'IRQ_STATUS')
    time += 2000

    # two skipped strobes, at an odd and an even time
    b.configure(time, CTRL=7, **dci_sizes(8, 8, 8, 8), SEARCH=0x32)
    time += 2000
    b.strobe(time, 900, 1)
    dcis = place(b, 900, 1, 1, [(1, 0, 8, 0x0ABC)], expect=None)
    b.region(time, 900, 1, 1, dcis)
    b.control(time + 150, 1, 0)
    b.write(time + 3000, 'SEARCH', 0)
    b.strobe(time + 8000, 900, 2)
    b.region(time + 8000, 900, 2, 1, [])
    b.strobe(time + 12001, 900, 3)
    b.strobe(time + 16002, 900, 4)
    b.read(time + 18000, 'IRQ_STATUS')
    b.control(time + 20000, 1, 1)
    time += 34000
    b.read(time, 'IRQ_STATUS')
    b.read(time + 16, 'CNT_SUBFRAME')
    b.read(time + 32, 'CNT_DCI')
    b.read(time + 48, 'CNT_MCH')
    b.read(time + 64, 'STATUS')

    # write and read of one register at the same record time, taken one after the other
    time += 200
    b.write(time, 'C_RNTI', 0x5555)
    b.read(time, 'C_RNTI')
    b.read(time + 100, 'C_RNTI')

    # write and read of one register in the same cycle, the read returning the old value
    b.write_read(time + 120, 'C_RNTI', 0x1357)
    b.write_read(time + 140, 'DCI_SIZE', 0x21324354)
    b.write_read(time + 160, 'DCI_SIZE', 0x08090A0B)
    b.read(time + 180, 'DCI_SIZE')
    b.read(time + 190, 'C_RNTI')
    b.write(time + 200, 'IRQ_STATUS', 0x1F)
    b.read(time + 200, 'IRQ_STATUS')
    b.read(time + 300, 'IRQ_STATUS')

    # read-back of every register
    time += 500
    values = dict(CTRL=0x5, CELL=0x1F7, REG_COUNT_A=0x02A50155, REG_COUNT_B=0x3FF, DCI_SIZE=0x40081F2A,
                  SEARCH=0xA5, C_RNTI=0xFFFE, RNTI0=0x2BEEF, RNTI1=0x1CAFE, RNTI2=0x3F00D, RNTI3=0x0ACE5,
                  MCCH=0x13F2B, IRQ_ENABLE=0x15, SC_RNTI=0x1ABCD, SCMCCH=0x10A0507)
    values.update({'GRNTI%d' % n: ((n & 1) << 16) | (0x1111 * (n % 15 + 1) + n) for n in range(16)})
    for name, value in values.items():
        time = b.write(time, name, value)
    time += 100
    for name in values:
        time = b.read(time, name)
    for address in (0x000 + 0x034, 0x03C, 0x04C, 0x05C, 0x07C, 0x088, 0x100, 0x800, 0xFFC):
        time = b.read(time, address)

    # writes of some byte lanes, each read back
    partial = [('DCI_SIZE', 0x11223344, 0b0001), ('DCI_SIZE', 0x55667788, 0b0010), ('DCI_SIZE', 0x992ABBCC, 0b0100),
               ('DCI_SIZE', 0x7F7F7F7F, 0b1000), ('DCI_SIZE', 0x7F7F7F7F, 0b0000), ('REG_COUNT_A', 0x03FF03FF, 0b0101),
               ('REG_COUNT_A', 0x01000200, 0b1010), ('CELL', 0x00000000, 0b0010), ('CELL', 0x000001AA, 0b0001),
               ('RNTI2', 0x00000000, 0b0100), ('RNTI2', 0x0003BEEF, 0b0011), ('RNTI1', 0x00020000, 0b1100),
               ('MCCH', 0x00000000, 0b0100), ('MCCH', 0x00FF3E27, 0b1011), ('C_RNTI', 0x00000000, 0b1100),
               ('C_RNTI', 0x00001200, 0b0010), ('CTRL', 0x000000FF, 0b1110), ('CTRL', 0x00000002, 0b0000),
               ('SEARCH', 0x0000005A, 0b0101), ('REG_COUNT_B', 0x000000FF, 0b1101)]
    if final:
        partial += [('SCMCCH', 0x00000000, 0b1110), ('SCMCCH', 0x00000003, 0b0001), ('SCMCCH', 0x00000A00, 0b0010),
                    ('SCMCCH', 0x00030000, 0b0100), ('SCMCCH', 0x00000000, 0b1000), ('SCMCCH', 0x01090204, 0b0101),
                    ('SCMCCH', 0xFFFFFFFF, 0b0000), ('SC_RNTI', 0x00000000, 0b0100), ('SC_RNTI', 0x00010FFB, 0b0011),
                    ('GRNTI6', 0x00015A00, 0b0110), ('GRNTI6', 0x000000C3, 0b1001)]
    time += 200
    for name, value, strobe in partial:
        time = b.write(time, name, value, strobe=strobe)
        time = b.read(time, name)
    time = b.write_read(time, 'DCI_SIZE', 0x12345678, strobe=0b0110)
    time = b.read(time, 'DCI_SIZE')

    # interrupt enable and clears with lanes left out, on a bit set by a dropped block
    time += 1000
    b.block(time, [0x01, 0x5A, 0xA5], crc_ok=False)
    time += 2000
    time = b.read(time, 'IRQ_STATUS')
    for name, value, strobe in (('IRQ_ENABLE', 0x00000000, 0b1110), ('IRQ_ENABLE', 0x0000000A, 0b0001),
                                ('IRQ_STATUS', 0x0000001F, 0b1110), ('IRQ_STATUS', 0x00000008, 0b0000),
                                ('IRQ_STATUS', 0x00000008, 0b0001)):
        time = b.write(time, name, value, strobe=strobe)
        time = b.read(time, name)
    time = b.read(time, 'IRQ_ENABLE')

    # Write one lane of each register that the next strobe copies. The lanes
    # left out carry other bits, so that the old value, the written word and
    # the merged value each give another search.
    time = setup(b, time + 200, counts=(75, 225, 375), sizes=(28, 15, 28, 40), c_rnti=0x0ABC, mcch=mcch)
    merged = [('CELL', 0xFFFF01FF, 0b0010), ('REG_COUNT_A', 0xFFF5FFFF, 0b0100), ('DCI_SIZE', 0x7F207F7F, 0b0100),
              ('C_RNTI', 0xFFFF34FF, 0b0010), ('RNTI2', 0xFF01FFFF, 0b0100)]
    if final:
        time = b.configure(time, SC_RNTI=(1 << 16) | 0x0FFB, GRNTI3=(1 << 16) | 0x0F03)
        merged += [('SC_RNTI', 0xFFFF0AFF, 0b0010), ('GRNTI3', 0xFFFFFF13, 0b0001)]
    for name, value, strobe in merged:
        time = b.write(time, name, value, strobe=strobe)
        time = b.read(time, name)

    # CELL 393, 27 CCEs at CFI 2, ue0 of 32 bits, C-RNTI 0x34BC and RNTI2 0x0050 in the common space
    time += 1000
    b.strobe(time, 41, 3)
    wishes = [(0, 0, 4, 0x0050), (1, 0, 1, 0x34BC), (1, 1, 2, 0x34BC)]
    if final:
        wishes += [(1, 0, 1, 0x0AFB), (1, 0, 4, 0x0F13)]
    dcis = place(b, 41, 3, 2, wishes)
    b.region(time, 41, 3, 2, dcis)
    time += SPACING
    time = b.read(time, 'CNT_DCI')
    if not final:
        return b, b.finish(time + 200)

    # SC-MCCH period of 128 frames, SFN 69 outside it and SFN 133 on it
    time = setup(b, time + 200, counts=(75, 225, 375), sizes=(28, 15, 28, 40), c_rnti=0x0ABC, mcch=mcch)
    scmcch = (1 << 24) | (4 << 16) | (5 << 8)
    time = b.write(time, 'SCMCCH', scmcch | 6)
    b.read(time, 'SCMCCH')
    time += 1000
    for sfn in (69, 133):
        b.strobe(time, sfn, 4)
        dcis = place(b, sfn, 4, 1, [(1, 0, 1, 0x0ABC)])
        b.region(time, sfn, 4, 1, dcis)
        time += SPACING

    # period bit 2 cleared by a rewrite, SFN 77 on the 8-frame period only
    b.write(time - 20000, 'SCMCCH', scmcch | 2)
    b.read(time - 19900, 'SCMCCH')
    b.strobe(time, 77, 4)
    dcis = place(b, 77, 4, 1, [(1, 0, 1, 0x0ABC)])
    b.region(time, 77, 4, 1, dcis)
    time += 31000
    b.read(time, 'CNT_DCI')
    return b, b.finish(time + 200)


# class totals n mod 3 of the descrambled PCFICH LLRs of some beats
def pcfich_totals(beats, cell_id, subframe):
    sequence = gold_sequence(pcfich_c_init(subframe, cell_id), 32)
    totals = [0, 0, 0]
    for kind, q, data in beats:
        if kind == 1 and q < 4:
            for m, llr in enumerate(llrs_of(data)):
                totals[(8 * q + m) % 3] += descramble(llr, sequence[8 * q + m])
    return totals


# CFI from class totals held in a two's-complement register of the given width, or exactly with none
def held_cfi(totals, width=None):
    if width is not None:
        half = 1 << (width - 1)
        totals = [(total + half) % (2 * half) - half for total in totals]
    return 1 + totals.index(max(totals))


def pcfich_repeat(b, time, sfn):
    cell = 251
    b.configure(time, CELL=cell, **reg_counts(20, 40, 60), SEARCH=0, CTRL=1)
    widths = range(12, 27)

    # every code word at full scale with each beat twice, the first with both copies in a row
    heads = []
    for cfi in (1, 2, 3):
        llrs = pcfich_llrs(cell, cfi - 1, cfi, 127)
        beats = [(1, q, pack_llrs(llrs[8 * q:8 * q + 8])) for q in range(4)]
        heads.append([beat for beat in beats for _ in range(2)] if cfi == 1 else beats + beats)

    # 25 and 300 sets of four beats, each set a code word with magnitudes drawn from low to high
    def sets(subframe, plan):
        beats = []
        for cfi, count, low, high in plan:
            for _ in range(count):
                llrs = pcfich_mixed(cell, subframe, cfi, b.rng, low, high)
                quads = [0, 1, 2, 3]
                b.rng.shuffle(quads)
                beats.append([(1, q, pack_llrs(llrs[8 * q:8 * q + 8])) for q in quads])
        b.rng.shuffle(beats)
        return [beat for group in beats for beat in group]

    heads.append(sets(3, [(3, 15, 90, 127), (2, 10, 100, 127)]))
    heads.append(sets(4, [(1, 170, 40, 127), (3, 130, 100, 128)]))

    # Strong CFI 1 sets with weak CFI 3 sets among them, four to one, eight variants of each. Take the fewest sets
    # from 24,000 up whose totals give a wrong CFI in a register of every width below 27 bits.
    strong = [pcfich_mixed(cell, 5, 1, b.rng, 100, 128) for _ in range(8)]
    weak = [pcfich_mixed(cell, 5, 3, b.rng, 1, 127) for _ in range(8)]
    words = [[(1, q, pack_llrs(llrs[8 * q:8 * q + 8])) for q in range(4)] for llrs in strong + weak]
    parts = [pcfich_totals(word, cell, 5) for word in words]
    pattern = [0, 1, 2, 3, 8, 4, 5, 6, 7, 9, 0, 1, 2, 3, 10, 4, 5, 6, 7, 11, 0, 1, 2, 3, 12, 4, 5, 6, 7, 13,
               0, 1, 2, 3, 14, 4, 5, 6, 7, 15]
    order = []
    totals = [0, 0, 0]
    while len(order) < 24000 or any(held_cfi(totals, width) == held_cfi(totals) for width in widths):
        if 4 * len(order) > 174000:
            raise ValueError('empty: no set count below 43,500 reaches every width')
        word = pattern[len(order) % len(pattern)]
        order.append(word)
        totals = [total + part for total, part in zip(totals, parts[word])]
    heads.append([beat for k in order for beat in words[k]])

    time += 2000
    covered = set()
    for subframe, pcfich in enumerate(heads):
        b.strobe(time, sfn, subframe)
        pdcch = [(0, i, b.rng.getrandbits(64)) for i in range(60)]
        end = b.beats(time + 200, pdcch + pcfich + [(3, 0, 0)])
        totals = pcfich_totals(pcfich, cell, subframe)
        covered |= {width for width in widths if held_cfi(totals, width) != held_cfi(totals)}
        time = max(time + 4000, end + 2000)
    if covered != set(widths):
        raise ValueError('empty: totals of %s bits give the right CFI in every subframe'
                         % sorted(set(widths) - covered))
    return time


def reset_strobe(b, time, sfn):
    b.configure(time, CTRL=1, **reg_counts(40, 50, 60), DCI_SIZE=0x32281E14, SEARCH=0x0D, RNTI0=COMMON | SI)

    # a subframe in normal operation, which leaves bank 1 to be taken next
    time += 2000
    b.strobe(time, sfn, 1)
    dcis = place(b, sfn, 1, 2, [(0, 0, 4, SI)])
    b.region(time, sfn, 1, 2, dcis)

    # Reset the core alone and strobe so that the third to the seventh clk_core edge after the release samples
    # sf_strobe. The subframe must take bank 0 with the configuration programmed before the reset.
    for n, (edge, cycles, cfi, size_index) in enumerate(((3, 9, 1, 0), (4, 20, 2, 1), (5, 13, 3, 0), (6, 16, 1, 1),
                                                         (7, 11, 2, 0))):
        time += 12000
        release = b.reset(time, core=True, cycles=cycles, exact=True)
        strobe = release + edge - 1
        b.strobe(strobe, sfn + 1 + n, 1)
        dcis = place(b, sfn + 1 + n, 1, cfi, [(0, size_index, 4, SI)])
        b.region(strobe, sfn + 1 + n, 1, cfi, dcis)
        time = strobe
    return time + 12000


def skip_order(b, time, sfn):
    c_rnti = 0x2B7D
    b.configure(time, CTRL=1, **reg_counts(1000, 1000, 1000), **dci_sizes(64, 64, 64, 64), SEARCH=0xFF, C_RNTI=c_rnti)
    wishes = [(1, 0, 2, c_rnti)]
    time += 2000

    def subframe(time, number):
        b.strobe(time, sfn, number)
        dcis = place(b, sfn, number, 2, wishes)
        return b.region(time, sfn, number, 2, dcis)

    # The model gives each search of 44 blind decodes at K = 80 from 7,040 to 30,400 cycles. With dci_ready low, the
    # first subframe stops on its summary behind two DCIs and holds its bank, so the third finds both banks held and
    # opens a record on the second.
    b.control(time + 150, 1, 0)
    subframe(time, 1)
    subframe(time + 2000, 2)
    b.strobe(time + 4000, sfn, 3)

    # release the first subframe for 2,000 cycles, fewer than the second's search needs, so the second stops again
    b.control(time + 34000, 1, 1)
    b.control(time + 36000, 1, 0)

    # Take the first subframe's bank to close the record, so the skip after it opens one of its own
    subframe(time + 66000, 4)
    b.strobe(time + 68000, sfn, 5)
    b.control(time + 70000, 1, 1)
    return time + 128000


RUNS = {
    'workload': workload,
    'idle': idle,
    'levels': levels,
    'pbch': pbch,
    'mch': mch,
    'backpressure': backpressure,
    'skip': skip,
    'empty': empty,
    'reset_core': reset_core,
    'reset_reg': reset_reg,
    'reset_tdec': reset_tdec,
    'irq': irq,
    'levels_final': lambda: levels(final=True),
    'irq_final': lambda: irq(final=True),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('runs', nargs='*')
    parser.add_argument('--root', default=ROOT)
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS)
    total = 0
    for name in names:
        started = clock.time()
        builder, case = RUNS[name]()
        expected, size = write_case(case, builder.revision, arguments.root)
        missing = check_sent(builder, expected)
        flagged = sum(flag for flag, *_ in expected.dci) + sum(flag for flag, _ in expected.mtch)
        print('%-14s %7d cycles %8d bytes  %3d DCI messages  %4d MTCH beats  %2d flagged  %4.1f s'
              % (name, case.end, size, len(expected.dci), len(expected.mtch), flagged, clock.time() - started))
        for dci in missing:
            print('  transmitted DCI not as expected: %d.%d CCE %d L %d A %d RNTI 0x%04X expect %s'
                  % (dci['sfn'], dci['subframe'], dci['first_cce'], dci['level'], dci['size'], dci['rnti'],
                     dci['expect']))
        if missing:
            return 1
        total += size
    print('%d bytes in %d folders' % (total, len(names)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
