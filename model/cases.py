# Case builder and case files

import os
import random

from lte import search_space_y, candidate_cce
from transmitter import Dci, control_region, pbch_frame, pack_llrs, descriptor, transport_block_words
from receiver import Case, Expected, lane_bits, RELEASE_EXACT

SPACING = 32000
REGION_DELAY = 200
PBCH_DELAY = 6000
PBCH_SPACING = 14000
NO_SOURCE = 0x1FFFF

ADDRESS = {'CTRL': 0x004, 'CELL': 0x008, 'REG_COUNT_A': 0x00C, 'REG_COUNT_B': 0x010,
           'DCI_SIZE': 0x014, 'SEARCH': 0x018, 'C_RNTI': 0x01C, 'RNTI0': 0x020, 'RNTI1': 0x024,
           'RNTI2': 0x028, 'RNTI3': 0x02C, 'MCCH': 0x030, 'IRQ_STATUS': 0x040, 'IRQ_ENABLE': 0x044,
           'STATUS': 0x048, 'CNT_SUBFRAME': 0x050, 'CNT_DCI': 0x054, 'CNT_MCH': 0x058,
           'SC_RNTI': 0x080, 'SCMCCH': 0x084}
ADDRESS.update({'GRNTI%d' % n: 0x0C0 + 4 * n for n in range(16)})


def reg_counts(cfi1, cfi2, cfi3):
    return {'REG_COUNT_A': cfi1 | (cfi2 << 16), 'REG_COUNT_B': cfi3}


def dci_sizes(common0, common1, ue0, ue1):
    return {'DCI_SIZE': common0 | (common1 << 8) | (ue0 << 16) | (ue1 << 24)}


class Builder:
    def __init__(self, name, revision=1, seed=1):
        self.case = Case(name)
        self.revision = revision
        self.rng = random.Random(seed)
        self.registers = {name: 0 for name in ADDRESS}
        self.sent = []
        self.block_count = 0
        self.mibs = {}
        self.control(0, 1, 1)
        self.control(0, 2, 1)

    # register port, where a write with no strobe given sets all four lanes
    def write(self, time, name, value, strobe=None):
        address = ADDRESS[name] if isinstance(name, str) else name
        self.case.csr.append({'time': time, 'op': 'write', 'address': address, 'data': value, 'strobe': strobe})
        if isinstance(name, str):
            self.registers[name] = self.merge(name, value, strobe)
        return time + 16

    def merge(self, name, value, strobe):
        lanes = lane_bits(0xF if strobe is None else strobe)
        return self.registers[name] & ~lanes | value & lanes

    def read(self, time, name):
        address = ADDRESS[name] if isinstance(name, str) else name
        self.case.csr.append({'time': time, 'op': 'read', 'address': address, 'data': None})
        return time + 16

    # write and read of one register issued in the same cycle
    def write_read(self, time, name, value, strobe=None):
        self.case.csr.append({'time': time, 'op': 'both', 'address': ADDRESS[name], 'data': value, 'strobe': strobe})
        self.registers[name] = self.merge(name, value, strobe)
        return time + 16

    def configure(self, time, **values):
        for name, value in values.items():
            time = self.write(time, name, value)
        return time

    def reset_registers(self):
        self.registers = {name: 0 for name in ADDRESS}

    def control(self, time, op, argument=0):
        self.case.control.append((time, op, argument))

    # With exact, the release comes between the edges of cycles time + cycles and the next.
    def reset(self, time, core=False, reg=False, tdec=False, cycles=20, exact=False):
        argument = int(core) | (int(reg) << 1) | (int(tdec) << 2) | (cycles << 8) | (RELEASE_EXACT if exact else 0)
        self.control(time, 3, argument)
        return time + cycles

    # subframe strobe and its control region
    def strobe(self, time, sfn, subframe):
        self.case.strobes.append((time, sfn, subframe))

    def n_reg(self, cfi):
        if cfi == 3:
            return self.registers['REG_COUNT_B'] & 0x3FF
        return (self.registers['REG_COUNT_A'] >> (16 * (cfi - 1))) & 0x3FF

    def size(self, space, size_index):
        return (self.registers['DCI_SIZE'] >> (8 * (2 * space + size_index))) & 0x7F

    def first_cce(self, cfi, subframe, space, level, m):
        n_cce = self.n_reg(cfi) // 9
        y = 0 if space == 0 else search_space_y(self.registers['C_RNTI'], subframe)
        return candidate_cce(level, m, n_cce, y)

    def dci(self, sfn, subframe, cfi, space, size_index, level, m, rnti, expect=True, first_cce=None):
        size = self.size(space, size_index)
        if first_cce is None:
            first_cce = self.first_cce(cfi, subframe, space, level, m)
        payload = [self.rng.randrange(2) for _ in range(size)]
        self.sent.append({'sfn': sfn, 'subframe': subframe, 'first_cce': first_cce, 'level': level, 'space': space,
                          'size': size, 'payload': payload, 'rnti': rnti, 'expect': expect})
        return Dci(payload, rnti, level, first_cce)

    def region(self, time, sfn, subframe, cfi, dcis=(), sigma=0.0, shuffle=False, phich=0,
               pcfich=True, pcfich_mixed=False, extra=(), last_kind=None, cell_id=None, regs=None,
               nil_sigma=None, amplitude=40, pcfich_beats=None):
        cell_id = self.registers['CELL'] if cell_id is None else cell_id
        n_reg = self.n_reg(cfi) if regs is None else regs
        pdcch, pcfich_beats_of_region = control_region(cell_id, subframe, cfi, n_reg, list(dcis), amplitude=amplitude,
                                             sigma=sigma, rng=self.rng, nil_sigma=nil_sigma)
        beats = [(0, i, pack_llrs(pdcch[i])) for i in range(n_reg)]
        if shuffle:
            self.rng.shuffle(beats)
        for n in range(phich):
            position = self.rng.randrange(len(beats) + 1)
            beats.insert(position, (3, 1024 + n, self.rng.getrandbits(64)))
        for beat in extra:
            beats.insert(self.rng.randrange(len(beats)), beat)
        if pcfich_beats is not None:
            heads = [(1, q, pack_llrs(llrs)) for q, llrs in pcfich_beats]
        else:
            heads = [(1, q, pack_llrs(pcfich_beats_of_region[q])) for q in range(4)] if pcfich else []
        if pcfich_mixed:
            for beat in heads:
                beats.insert(self.rng.randrange(max(1, len(beats) - 1)), beat)
        else:
            beats = heads + beats
        if last_kind is not None:
            beats.append((last_kind, 2047 if last_kind == 3 else 0, 0))
        return self.beats(time + REGION_DELAY, beats)

    # With exact, the bench keeps the link busy until the last beat's time, so that beat transfers exactly then.
    def beats(self, time, beats, last=True, exact=False):
        for n, (kind, index, data) in enumerate(beats):
            final = n == len(beats) - 1
            self.case.demap.append((time + n, int(last and final), kind, index, data, int(exact and final)))
        return time + len(beats)

    def pbch(self, time, cell_id, mib_bits, ports, position, sigma=8.0, shuffle=False, amplitude=30, extra=()):
        llrs = pbch_frame(cell_id, mib_bits, ports, position, amplitude=amplitude, sigma=sigma, rng=self.rng)
        beats = [(2, b, pack_llrs(llrs[8 * b:8 * b + 8])) for b in range(60)]
        if shuffle:
            self.rng.shuffle(beats)
        for beat in extra:
            beats.insert(self.rng.randrange(len(beats)), beat)
        return self.beats(time, beats)

    # MCH transport blocks
    def block(self, time, pdu, pmch=1, crc_ok=True, sfn=0, subframe=1, length=None, early_last=None,
              missing_last=False, cut=None):
        length = len(pdu) if length is None else length
        words = transport_block_words(pdu)
        records = [(1, 0, descriptor(pmch, crc_ok, sfn, subframe, length))]
        records += [(0, 0, word) for word in words]
        if cut is not None:
            records = records[:cut + 1]
        elif early_last is not None:
            records = records[:early_last + 1]
            records[-1] = (records[-1][0], 1, records[-1][2])
        else:
            if missing_last:
                records.append((0, 0, self.rng.getrandbits(32)))
            records[-1] = (records[-1][0], 1, records[-1][2])
        for first, last, data in records:
            self.case.tdec.append((time, first, last, data))
        self.block_count += 1
        return time + int(len(records) * 1.25) + 2

    def body(self, size):
        return [self.rng.randrange(256) for _ in range(size)]

    def finish(self, end):
        self.control(end, 5, 0)
        self.case.end = end
        self.case.csr.sort(key=lambda r: r['time'])
        self.case.control.sort(key=lambda c: c[0])
        self.case.strobes.sort()
        self.case.demap.sort(key=lambda d: d[0])
        self.case.tdec.sort(key=lambda d: d[0])
        return self.case


def _line(value, digits):
    return '%0*X' % (digits, value)


def _end(digits):
    return 'FF' + '0' * (digits - 2)


# model outputs and the seven files of one case folder
def write_case(case, revision, root):
    expected = Expected(case, revision)
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    files = {}

    lines = []
    for n, record in enumerate(case.csr):
        op = {'write': 1, 'read': 2, 'both': 3}[record['op']]
        data = expected.reads[n] if op == 2 else record['data']
        returned = expected.reads[n] if op == 3 else 0
        record['expected'] = returned if op == 3 else data
        strobe = 0 if record.get('strobe') is None else 0x10 | record['strobe']
        lines.append(_line((op << 120) | (record['time'] << 96) | (record['address'] << 80) | (data << 48)
                           | (returned << 16) | strobe, 32))
    files['csr.hex'] = lines + [_end(32)]

    files['strobe.hex'] = [_line((1 << 56) | (time << 32) | (sfn << 4) | subframe, 16)
                           for time, sfn, subframe in case.strobes] + [_end(16)]

    files['demap.hex'] = [_line((1 << 104) | (time << 80) | (exact << 79) | (last << 78) | (kind << 76) | (index << 64)
                                | data, 28)
                          for time, last, kind, index, data, exact in case.demap] + [_end(28)]

    files['tdec.hex'] = [_line((1 << 56) | (time << 35) | (first << 34) | (last << 33) | data, 16)
                         for time, first, last, data in case.tdec] + [_end(16)]

    files['control.hex'] = [_line((op << 56) | (time << 32) | argument, 16)
                            for time, op, argument in case.control] + [_end(16)]

    files['dci.hex'] = [_line((flag << 128) | (header << 64) | payload, 34)
                        for flag, header, payload, _ in expected.dci] + [_end(34)]

    files['mtch.hex'] = [_line((flag << 72) | (beat['tuser'] << 64) | (beat['tdest'] << 54) | (beat['tlast'] << 53)
                               | (beat['tkeep'] << 49) | (beat.get('source', NO_SOURCE) << 32) | beat['tdata'], 20)
                         for flag, beat in expected.mtch] + [_end(20)]

    size = 0
    for name, lines in files.items():
        text = '\n'.join(['// Generated by model/make_cases.py from the reference model'] + lines) + '\n'
        with open(os.path.join(folder, name), 'w') as handle:
            handle.write(text)
        size += len(text)
    return expected, size


# DCIs that the transmitter sent and the model posted
def check_sent(builder, expected):
    posted = set()
    for _, header, payload, _ in expected.dci:
        if header >> 60 == 1:
            posted.add(((header >> 50) & 0x3FF, (header >> 46) & 0xF, (header >> 37) & 0x7F, (header >> 34) & 1,
                        1 << ((header >> 35) & 3), (header >> 26) & 0x7F, payload, header & 0xFFFF))
    missing = []
    for dci in builder.sent:
        word = 0
        for n, bit in enumerate(dci['payload']):
            word |= bit << (63 - n)
        key = (dci['sfn'], dci['subframe'], dci['first_cce'], dci['space'], dci['level'], dci['size'], word,
               dci['rnti'])
        if dci['expect'] is not None and (key in posted) != dci['expect']:
            missing.append(dci)
    return missing
