# Transmitter side of the test inputs

import math
import random

from lte import (COLUMN_PERMUTATION, CFI_CODEWORDS, PBCH_MASKS, gold_sequence, pdcch_c_init,
                 pcfich_c_init, crc16, bits_of)

NULL = None
GENERATORS = ((1, 0, 1, 1, 0, 1, 1), (1, 1, 1, 1, 0, 0, 1), (1, 1, 1, 0, 1, 0, 1))


# CRC attachment and RNTI mask
def attach_crc(payload, mask):
    parity = bits_of(crc16(payload) ^ mask, 16)
    return list(payload) + parity


# tail-biting convolutional encoder, taps g[j] on c(k - j)
def convolutional_encode(bits):
    size = len(bits)
    streams = []
    for taps in GENERATORS:
        stream = []
        for k in range(size):
            value = 0
            for j, tap in enumerate(taps):
                if tap:
                    value ^= bits[(k - j) % size]
            stream.append(value)
        streams.append(stream)
    return streams


# sub-block interleaver of 36.212 5.1.4.2.1, dummies written as NULL
def subblock_interleave(items):
    rows = math.ceil(len(items) / 32)
    dummies = 32 * rows - len(items)
    matrix_input = [NULL] * dummies + list(items)
    matrix = [matrix_input[32 * r:32 * r + 32] for r in range(rows)]
    output = []
    for column in COLUMN_PERMUTATION:
        for r in range(rows):
            output.append(matrix[r][column])
    return output


# circular buffer and bit selection
def rate_match(streams, length):
    v0, v1, v2 = (subblock_interleave(stream) for stream in streams)
    # convolutional codes keep the three streams apart (36.212 5.1.4.2.2)
    circular = list(v0) + list(v1) + list(v2)
    selected = []
    j = 0
    while len(selected) < length:
        item = circular[j % len(circular)]
        if item is not NULL:
            selected.append(item)
        j += 1
    return selected


def encode_dci(payload, rnti, level):
    coded = convolutional_encode(attach_crc(payload, rnti))
    return rate_match(coded, 72 * level)


def encode_pbch(mib, ports):
    mask = PBCH_MASKS[{1: 0, 2: 1, 4: 2}[ports]]
    coded = convolutional_encode(attach_crc(mib, mask))
    return rate_match(coded, 1920)


# bits to LLRs, positive for 0 and 0 for NIL
def to_llrs(bits, amplitude, sigma, rng):
    llrs = []
    for bit in bits:
        if bit is NULL:
            value = 0.0
        else:
            value = amplitude if bit == 0 else -amplitude
        if sigma:
            value += rng.gauss(0.0, sigma)
        llrs.append(max(-128, min(127, int(round(value)))))
    return llrs


# quadruplet j to REG number i
def quadruplet_regs(n_reg, cell_id):
    interleaved = subblock_interleave(list(range(n_reg)))
    order = [j for j in interleaved if j is not NULL]
    regs = [0] * n_reg
    for p, j in enumerate(order):
        regs[j] = (p - cell_id) % n_reg
    return regs


class Dci:
    def __init__(self, payload, rnti, level, first_cce, soft=None):
        self.payload = list(payload)
        self.rnti = rnti
        self.level = level
        self.first_cce = first_cce
        self.soft = soft


# Only the last copy of each real position points the right way. The earlier copies add up to -earlier against it,
# so the sum keeps its sign only when every copy is summed and a descrambled -128 counts as +127.
def last_copy_soft(payload, rnti, level, earlier=120):
    bits = encode_dci(payload, rnti, level)
    positions = 3 * (len(payload) + 16)
    copies = {}
    for k in range(len(bits)):
        copies.setdefault(k % positions, []).append(k)
    soft = [0] * len(bits)
    for ks in copies.values():
        sign = 1 if bits[ks[0]] == 0 else -1
        *first, last = ks
        for n, k in enumerate(first):
            soft[k] = -sign * (earlier // len(first) + (1 if n < earlier % len(first) else 0))
        soft[last] = 127 * sign
    return soft


# raw LLR that descrambles to a soft value, -128 where +127 is wanted under a scrambling bit of 1
def scramble_soft(value, c):
    if not c:
        return value
    return -128 if value == 127 else -value


# PDCCH and PCFICH REGs of one control region
def control_region(cell_id, subframe, cfi, n_reg, dcis, amplitude=40, sigma=0.0, rng=None,
                   nil_sigma=None):
    rng = rng or random.Random(0)
    block = [NULL] * (8 * n_reg)
    n_cce = n_reg // 9
    used = set()
    for dci in dcis:
        cces = range(dci.first_cce, dci.first_cce + dci.level)
        assert dci.first_cce + dci.level <= n_cce, 'DCI beyond the control region'
        assert not used.intersection(cces), 'DCIs overlap'
        used.update(cces)
        bits = encode_dci(dci.payload, dci.rnti, dci.level)
        block[72 * dci.first_cce:72 * dci.first_cce + len(bits)] = bits

    sequence = gold_sequence(pdcch_c_init(subframe, cell_id), 8 * n_reg)
    scrambled = [NULL if bit is NULL else bit ^ sequence[n] for n, bit in enumerate(block)]
    llrs = to_llrs(scrambled, amplitude, sigma, rng)
    if nil_sigma:
        llrs = [value if bit is not NULL else max(-128, min(127, int(round(rng.gauss(0, nil_sigma)))))
                for value, bit in zip(llrs, scrambled)]
    for dci in dcis:
        for k, value in enumerate(dci.soft or ()):
            n = 72 * dci.first_cce + k
            llrs[n] = scramble_soft(value, sequence[n])

    regs = quadruplet_regs(n_reg, cell_id)
    pdcch = {}
    for j in range(n_reg):
        pdcch[regs[j]] = llrs[8 * j:8 * j + 8]

    pcfich_sequence = gold_sequence(pcfich_c_init(subframe, cell_id), 32)
    pcfich_bits = [b ^ c for b, c in zip(CFI_CODEWORDS[cfi], pcfich_sequence)]
    pcfich_llrs = to_llrs(pcfich_bits, amplitude, sigma, rng)
    pcfich = {q: pcfich_llrs[8 * q:8 * q + 8] for q in range(4)}
    return pdcch, pcfich


# 32 noiseless PCFICH LLRs of one CFI
def pcfich_llrs(cell_id, subframe, cfi, amplitude):
    sequence = gold_sequence(pcfich_c_init(subframe, cell_id), 32)
    return [amplitude if bit == sequence[n] else -amplitude for n, bit in enumerate(CFI_CODEWORDS[cfi])]


# 32 PCFICH LLRs of one CFI with descrambled magnitudes drawn from low to high. A magnitude of 128 gives -128 only
# where the scrambling bit is 0, since descrambling turns a -128 under a 1 into +127.
def pcfich_mixed(cell_id, subframe, cfi, rng, low, high=127):
    sequence = gold_sequence(pcfich_c_init(subframe, cell_id), 32)
    values = []
    for bit, c in zip(CFI_CODEWORDS[cfi], sequence):
        magnitude = rng.randint(low, high)
        values.append(-min(magnitude, 128 - c) if bit else min(magnitude, 127))
    return [scramble_soft(value, c) for value, c in zip(values, sequence)]


# PCFICH LLRs whose correlations are as close as the tie rule allows. The CFI's class of positions n mod 3 leads
# each lower CFI's by one and ties with each higher CFI's, so one descrambled LLR that moves against this order by
# any amount changes the CFI. Positions whose move flips the CFI when their scrambling bit is inverted are chosen
# first among those not yet covered for their scrambling bit, which the caller keeps in covered.
def pcfich_near_tie(cell_id, subframe, cfi, rng, covered, peak=False):
    sequence = gold_sequence(pcfich_c_init(subframe, cell_id), 32)
    winner = cfi - 1
    signs = [0] * 32
    for group in range(3):
        members = [n for n in range(32) if n % 3 == group]
        rng.shuffle(members)
        members.sort(key=lambda n: (n, sequence[n]) in covered)
        for rank, n in enumerate(members):
            flips = rank < (len(members) + 1) // 2
            signs[n] = (1 if group == winner else -1) * (1 if flips else -1)
            if flips:
                covered.add((n, sequence[n]))
    values = [sign * rng.randint(1, 30) for sign in signs]

    # a descrambled +127 from a -128 in another class, where +128 would flip the CFI
    peak = rng.choice([n for n in range(32) if n % 3 != winner and sequence[n]]) if peak else None
    if peak is not None:
        values[peak] = 127

    # move each class total onto its target, keeping every value's sign
    totals = [sum(values[n] for n in range(32) if n % 3 == group) for group in range(3)]
    level = totals[winner]
    for group in range(3):
        target = level - (1 if group < winner else 0)
        members = [n for n in range(32) if n % 3 == group and n != peak]
        while totals[group] != target:
            step = 1 if target > totals[group] else -1
            n = rng.choice(members)
            value = values[n] + step
            if value != 0 and abs(value) <= 60:
                values[n] = value
                totals[group] += step
    return [scramble_soft(value, c) for value, c in zip(values, sequence)]


# 480 PBCH LLRs of one frame at position f of the 40 ms period
def pbch_frame(cell_id, mib, ports, position, amplitude=30, sigma=0.0, rng=None):
    rng = rng or random.Random(0)
    bits = encode_pbch(mib, ports)
    sequence = gold_sequence(cell_id, 1920)
    scrambled = [b ^ c for b, c in zip(bits, sequence)]
    frame = scrambled[480 * position:480 * position + 480]
    return to_llrs(frame, amplitude, sigma, rng)


def pack_llrs(llrs):
    word = 0
    for m, value in enumerate(llrs):
        word |= (value & 0xFF) << (8 * m)
    return word


# MAC PDU of 36.321 6.1.2 from (lcid, bytes) elements
def mac_pdu(elements, start_padding=0, end_padding=None, long_length=(), rng=None):
    rng = rng or random.Random(0)
    headers = []
    for _ in range(start_padding):
        headers.append([rng.choice((0, 0x40, 0x80, 0xC0)) | 0x20 | 31])
    for n, (lcid, body) in enumerate(elements):
        last = n == len(elements) - 1 and end_padding is None
        reserved = rng.choice((0, 0x40, 0x80, 0xC0))
        if last:
            headers.append([reserved | lcid])
        elif len(body) >= 128 or n in long_length:
            headers.append([reserved | 0x20 | lcid, 0x80 | (len(body) >> 8), len(body) & 0xFF])
        else:
            headers.append([reserved | 0x20 | lcid, len(body)])
    if end_padding is not None:
        headers.append([rng.choice((0, 0x40, 0x80, 0xC0)) | 31])
    pdu = [byte for header in headers for byte in header]
    for _, body in elements:
        pdu.extend(body)
    pdu.extend(rng.randrange(256) for _ in range(end_padding or 0))
    return pdu


def descriptor(pmch, crc_ok, sfn, subframe, length):
    return (pmch << 28) | (int(crc_ok) << 27) | ((sfn & 0x3FF) << 17) | ((subframe & 0xF) << 13) | length


def transport_block_words(pdu):
    words = []
    for w in range(0, len(pdu), 4):
        chunk = pdu[w:w + 4]
        word = 0
        for b, byte in enumerate(chunk):
            word |= byte << (8 * b)
        words.append(word)
    return words
