# Reference model of the block at its ports

import math

from lte import mcch_occasion, scmcch_occasion
from decoder import Context, search_bank, pbch_job, mib_message, skipped_message

WRITABLE = {0x004: 0x7, 0x008: 0x1FF, 0x00C: 0x03FF03FF, 0x010: 0x3FF, 0x014: 0x7F7F7F7F,
            0x018: 0xFF, 0x01C: 0xFFFF, 0x020: 0x3FFFF, 0x024: 0x3FFFF, 0x028: 0x3FFFF,
            0x02C: 0x3FFFF, 0x030: 0x13F3F, 0x044: 0x1F}
WRITABLE_FINAL = {0x080: 0x1FFFF, 0x084: 0x10F0F07}
WRITABLE_FINAL.update({0x0C0 + 4 * n: 0x1FFFF for n in range(16)})
IRQ_STATUS, STATUS, CNT_SUBFRAME, CNT_DCI, CNT_MCH = 0x040, 0x048, 0x050, 0x054, 0x058
CONFIG_REGISTERS = (0x004, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C, 0x020, 0x024, 0x028, 0x02C,
                    0x080, 0x084) + tuple(0x0C0 + 4 * n for n in range(16))

STROBE_QUIET = 64
READ_QUIET = 40
RESET_MARGIN = 300
RESET_REACH = 8
RESET_MINIMUM = 8
CORE_WAKE = 3

# An exact release (bit 16 of a reset record's argument) comes between the edges of cycles time + cycles and the
# next, where a plain one may come an edge later. It can end the pulse up to most of a cycle short of its length, so
# it needs one cycle more.
RELEASE_EXACT = 1 << 16

# tdec_ready may stay high for three clk_tdec edges after a core reset takes effect, so MCH beats keep this much
# farther from a core reset than REG link beats.
TDEC_REACH = 4
CSR_RECORD_CYCLES = 24
POST_REACH = 40
QUEUE_DEPTH = 2
PBCH_JOB_CYCLES = 12000
STROBE_GUARD = 12
EXACT_LEAD = 16

# The model does not time the clk_reg edge from which a counter or STATUS shows the
# core's value again after a register reset, so the generator keeps reads of them this far away.
VIEW_SETTLE = 32

# A strobe this soon after a PBCH job starts cuts it for certain, because every job decodes at least once and a
# decode of K = 40 runs 104 trellis steps.
PBCH_CUT_SURE = 100

_search_cache = {}


class StimulusError(Exception):
    pass


# bits of the byte lanes that a write strobe selects
def lane_bits(strobe):
    return sum(0xFF << (8 * lane) for lane in range(4) if strobe >> lane & 1)


class Case:
    def __init__(self, name):
        self.name = name
        self.csr = []
        self.strobes = []
        self.demap = []
        self.tdec = []
        self.control = []
        self.end = 0


def llrs_of(word):
    values = []
    for m in range(8):
        byte = (word >> (8 * m)) & 0xFF
        values.append(byte - 256 if byte & 0x80 else byte)
    return values


def resets_of(case):
    resets = []
    for time, op, argument in case.control:
        if op == 3:
            reset = {'time': time, 'core': bool(argument & 1), 'reg': bool(argument & 2),
                     'tdec': bool(argument & 4), 'cycles': (argument >> 8) & 0xFF,
                     'exact': bool(argument & RELEASE_EXACT)}
            if reset['cycles'] < RESET_MINIMUM + reset['exact']:
                raise StimulusError('%s: reset at %d lasts %d cycles, fewer than %d'
                                    % (case.name, time, reset['cycles'], RESET_MINIMUM + reset['exact']))

            # earliest strobe record, which the third clk_core edge after the release samples
            reset['end'] = time + reset['cycles'] + CORE_WAKE - reset['exact']
            resets.append(reset)
    return resets


# inputs that may transfer before or after a core reset takes effect
def check_reset_reach(case, times, what, reach=RESET_REACH):
    for reset in resets_of(case):
        if not reset['core']:
            continue
        for time in times:
            if reset['time'] <= time <= reset['time'] + reach:
                raise StimulusError('%s: %s at %d while the core reset at %d takes effect'
                                    % (case.name, what, time, reset['time']))


# register domain: values over time, with the port taking one record after another
class RegisterLog:
    def __init__(self, case, revision):
        self.writable = dict(WRITABLE)
        if revision >= 2:
            self.writable.update(WRITABLE_FINAL)
        self.writes = []
        self.clears = []
        self.reads = {}
        self.reg_resets = [(r['time'], r['time'] + r['cycles']) for r in resets_of(case) if r['reg']]
        early = late = 0
        for index, record in enumerate(case.csr):
            low = max(record['time'], early)
            high = max(record['time'], late) + CSR_RECORD_CYCLES
            early, late = low + 4, high
            address = record['address']
            if record['op'] in ('read', 'both'):
                self.reads[index] = (low, high)
            if record['op'] == 'read':
                continue
            if record['op'] == 'both' and address not in self.writable:
                raise StimulusError('write and read together only on a plain register, not 0x%03X' % address)
            strobe = record.get('strobe')
            lanes = lane_bits(0xF if strobe is None else strobe)
            if lanes != 0xFFFFFFFF and any(start - RESET_REACH <= high and low <= end for start, end in self.reg_resets):
                raise StimulusError('%s: write with strobe %X at %d meets a register reset'
                                    % (case.name, strobe, record['time']))

            # Lanes left out keep the value that every earlier record has left in the register.
            if address in self.writable:
                old = self.read_value(address, index, low)
                value = (old & ~lanes | record['data'] & lanes) & self.writable[address]
                self.writes.append((low, high, index, address, value))
            elif address == IRQ_STATUS:
                self.clears.append((low, high, record['data'] & lanes & 0x1F))

    def _changes(self, address):
        changes = [(start, start + RESET_REACH, -1, 0) for start, _ in self.reg_resets]
        changes += [(low, high, index, value) for low, high, index, write_address, value in self.writes
                    if write_address == address]
        return sorted(changes, key=lambda change: change[0])

    # value seen by the core at a time, or an error while a write to it may be landing
    def value(self, address, time, before=0, after=0):
        if address not in self.writable:
            return 0
        result = 0
        previous = 0
        for low, high, _, value in self._changes(address):
            if high < time - before:
                result = value
            if low <= time + after and high >= time - before and value != previous:
                raise StimulusError('register 0x%03X may change at %d' % (address, time))
            if low <= time + after:
                previous = value
        return result

    # value returned by a read record: every earlier record has finished, and its own write lands after it
    def read_value(self, address, index, time):
        if address not in self.writable:
            return 0
        result = 0
        for low, high, write_index, value in self._changes(address):
            if write_index < 0:
                if low < time:
                    result = value
            elif write_index < index:
                result = value
        return result

    def config(self, time):
        config = {}
        for address in CONFIG_REGISTERS + (0x030,):
            config[address] = self.value(address, time, STROBE_QUIET, STROBE_QUIET)
        return config

class Message:
    def __init__(self, key, gen, header, payload, kind):
        self.key = key
        self.gen = gen
        self.xfer = None
        self.header = header
        self.payload = payload
        self.kind = kind


class Bank:
    def __init__(self):
        self.state = 'empty'
        self.context = None
        self.regs = {}
        self.pcfich = {}
        self.no_control = False
        self.strobe_id = None
        self.full_time = None


# PDCCH and PBCH side for one setting of unit durations
class ControlModel:
    def __init__(self, case, registers, revision, worst):
        self.case = case
        self.registers = registers
        self.revision = revision
        self.worst = worst
        self.messages = []
        self.events = []
        self.bank_log = []
        self.job_log = []
        self.cfi_log = []
        self.held = False
        self._reset_state(0)

    def _reset_state(self, time):
        self.banks = [Bank(), Bank()]
        self.last_taken = None
        self.filling = None
        self.full_queue = []
        self.current = None
        self.free_at = time
        self.pbch_pending = None
        self.pbch_open = None
        self.last_frame = None
        self.store = [{'valid': False, 'sfn': None, 'cell_id': 0, 'beats': {}} for _ in range(4)]
        self.skip_open = None
        self.skip_records = {}
        self.newest_holder = None
        self.occupancy = 0
        self.waiting_strobe = True
        self._log_banks(time)

    def _log_banks(self, time):
        self.bank_log.append((time, tuple(bank.state for bank in self.banks)))

    def _event(self, kind, low, high, value=1):
        self.events.append((kind, low, high, value))

    # Unit durations, the least or the specification's upper bounds. The least search still gives each trellis step
    # of every blind decode a cycle of its own, which is the most that 64 add-compare-select units can do.
    def _search_duration(self, result):
        if not self.worst:
            return sum(max(2 * k, k + 64) for k in result['k_list'])
        cycles = 2 * result['n_reg'] + 200
        for k in result['k_list']:
            steps = max(2 * k, k + 64)
            cycles += 60 + 650 * (2 * steps + k + 72) // 472
        return min(cycles, 30000) + 400

    def _pbch_duration(self):
        return PBCH_JOB_CYCLES if self.worst else 0

    def run(self):
        case = self.case
        events = []
        sequence = 0
        for reset in resets_of(case):
            events.append((reset['time'], 0, sequence, 'reset', reset))
            sequence += 1
        for time, op, argument in case.control:
            if op == 1:
                events.append((time, 3, sequence, 'ready', argument & 1))
                sequence += 1

        # a beat in the cycle of a strobe belongs to the subframe that is ending
        demap = self._demap_times()
        self._check_strobe_guard(demap)
        for time, last, kind, index, data, _ in demap:
            events.append((time, 4, sequence, 'demap', (last, kind, index, data)))
            sequence += 1
        for strobe_id, (time, sfn, subframe) in enumerate(case.strobes):
            events.append((time, 5, sequence, 'strobe', (strobe_id, sfn, subframe)))
            sequence += 1
        events.sort(key=lambda e: (e[0], e[1], e[2]))
        self.core_reset_until = -1
        for time, _, _, kind, item in events:
            self.advance(time)
            getattr(self, '_on_' + kind)(time, item)
        self.advance(case.end)
        if self.current is not None or self.full_queue or self.pbch_pending is not None:
            raise StimulusError('%s: work still pending at the end of the run' % case.name)
        for message in self.messages:
            if message.xfer is None:
                raise StimulusError('%s: message still queued at the end of the run' % case.name)
        return self

    # demapper beats in order, one a cycle, held off during a core reset
    def _demap_times(self):
        check_reset_reach(self.case, [record[0] for record in self.case.demap], 'a REG link beat')
        windows = [(r['time'], r['end']) for r in resets_of(self.case) if r['core']]
        previous = -1
        result = []
        for time, last, kind, index, data, exact in self.case.demap:
            effective = max(time, previous + 1)
            for start, end in windows:
                if start <= effective < end:
                    effective = end
            reset_between = any(previous < end and start <= time for start, end in windows)
            if exact and (effective != time or time - previous < EXACT_LEAD or reset_between):
                raise StimulusError('%s: REG link beat at %d cannot be sent exactly on time' % (self.case.name, time))
            previous = effective
            result.append((effective, last, kind, index, data, exact))
        return result

    # The wake latency and the ready gap after a strobe can move a beat a few cycles later than its time here, so a
    # beat that matters must not come just before a strobe. A beat sent exactly on time may share the strobe's cycle,
    # but the discard beats that keep the link busy ahead of it must not meet the ready gap of a strobe.
    def _check_strobe_guard(self, demap):
        strobes = [time for time, _, _ in self.case.strobes]
        for time, last, kind, index, _, exact in demap:
            if kind == 3 and not last:
                continue
            for strobe in strobes:
                near = time - STROBE_GUARD <= strobe < time if exact else strobe - STROBE_GUARD <= time <= strobe
                if near:
                    raise StimulusError('%s: REG link beat at %d may fall on either side of the strobe at %d'
                                        % (self.case.name, time, strobe))

    # work of the search scheduler up to a time
    def advance(self, time):
        while True:
            if self.current is None and not self._start_next(time):
                return
            current = self.current
            if current['blocked'] or current['finish'] > time:
                return
            self._complete(current)

    def _start_next(self, time):
        if self.full_queue:
            index = self.full_queue[0]
            bank = self.banks[index]
            start = max(self.free_at, bank.full_time)
            if start > time:
                return False
            self.full_queue.pop(0)
            bank.state = 'searching'
            self._log_banks(start)
            result = self._search(bank)
            messages = []
            for n, (header, payload) in enumerate(result['messages']):
                kind = 'summary' if n == len(result['messages']) - 1 else 'dci'
                messages.append(Message(('subframe', bank.strobe_id, n), None, header, payload, kind))
            self.current = {'kind': 'search', 'bank': index, 'start': start,
                            'finish': start + self._search_duration(result), 'blocked': False,
                            'messages': messages, 'result': result, 'strobe_id': bank.strobe_id,
                            'duration': self._search_duration(result)}
            return True
        if self.pbch_pending is not None:
            newest, ready_time, job_id = self.pbch_pending
            start = max(self.free_at, ready_time)
            if start > time:
                return False
            self.pbch_pending = None
            found, position, ports, mib, tried = pbch_job(self.store, newest)
            header, payload = mib_message(newest, found, position, ports, mib)
            if self._pbch_cut(start, newest, tried, (header, payload)):
                header, payload = mib_message(newest, False, 0, 0, [0] * 24)
            if self.last_frame is not None and self.last_frame['id'] == job_id:
                self.last_frame['start'] = start
            duration = self._pbch_duration()
            self.current = {'kind': 'pbch', 'start': start, 'finish': start + duration, 'blocked': False,
                            'messages': [Message(('mib', job_id), None, header, payload, 'mib')],
                            'duration': duration}
            self.job_log.append((start, start + PBCH_JOB_CYCLES))
            return True
        return False

    # subframe-0 strobes that mark a slot of the job invalid while the job may run
    def _pbch_cut(self, start, newest, tried, message):
        if message == mib_message(newest, False, 0, 0, [0] * 24):
            return False
        slots = {(newest - back) % 4 for back in range(min(tried, 4))}
        cut = False
        for time, sfn, subframe in self.case.strobes:
            if subframe != 0 or not start <= time <= start + PBCH_JOB_CYCLES or sfn % 4 not in slots:
                continue
            if not self.registers.value(0x004, time, STROBE_QUIET, STROBE_QUIET) & 2:
                continue
            if time > start + PBCH_CUT_SURE:
                raise StimulusError('%s: strobe at %d may or may not cut the PBCH job that started at %d'
                                    % (self.case.name, time, start))
            cut = True
        return cut

    def _search(self, bank):
        context = bank.context
        key = (self.revision, bank.no_control, tuple(sorted((q, tuple(map(tuple, v))) for q, v in bank.pcfich.items())),
               tuple(sorted((i, tuple(v)) for i, v in bank.regs.items())),
               tuple((name, tuple(getattr(context, name)) if isinstance(getattr(context, name), list)
                      else getattr(context, name)) for name in Context.fields))
        key = repr(key)
        if key not in _search_cache:
            pcfich = {q: list(v) for q, v in bank.pcfich.items()}
            _search_cache[key] = search_bank(context, bank.regs, pcfich, bank.no_control, self.revision)
        return _search_cache[key]

    # post messages into the two-message queue until it is full
    def _complete(self, current):
        finish = current['finish']
        messages = current['messages']
        while messages:
            if self.held and self.occupancy >= QUEUE_DEPTH:
                current['blocked'] = True
                return
            message = messages.pop(0)
            message.gen = finish
            if self.held:
                self.occupancy += 1
            else:
                message.xfer = finish
            self.messages.append(message)
            if message.kind != 'summary':
                continue
            self.cfi_log.append((finish, (message.header >> 44) & 3))

            # the bank empties with its summary, and the skip record anchored on it follows at once
            self.banks[current['bank']].state = 'empty'
            self._log_banks(finish)
            record = self.skip_records.pop(current['strobe_id'], None)
            if record is not None:
                header, payload = skipped_message(record['sfn'], record['subframe'], record['count'])
                messages.insert(0, Message(('skip', record['first_id']), None, header, payload, 'skip'))
        self.free_at = finish
        self.current = None

    def _on_ready(self, time, level):
        if level == 0:
            self.held = True
            return
        if not self.held:
            return
        self.held = False
        self.occupancy = 0
        for message in self.messages:
            if message.xfer is None:
                message.xfer = time
        current = self.current
        if current is not None and current['blocked']:
            current['blocked'] = False
            current['finish'] = max(current['finish'], time + current['duration']) if self.worst else time

    def _on_reset(self, time, reset):
        if reset['core']:
            for message in self.messages:
                if message.xfer is None:
                    message.xfer = -1
            self.messages = [m for m in self.messages if m.xfer >= 0]
            end = reset['end']
            self._reset_state(end)
            self.free_at = end
            self.core_reset_until = end
            self._event('core_reset', time, end)

    def _on_strobe(self, time, item):
        strobe_id, sfn, subframe = item
        if time < self.core_reset_until:
            raise StimulusError('strobe %d during a core reset' % time)
        config = self.registers.config(time)
        self.waiting_strobe = False

        # close the filling bank
        if self.filling is not None:
            bank = self.banks[self.filling]
            bank.no_control = True
            bank.state = 'full'
            bank.full_time = time
            self.full_queue.append(self.filling)
            self.filling = None
        self.pbch_open = None

        if mcch_occasion(config[0x030], sfn, subframe):
            self._event('irq', time, time + 24, 1 << 2)

        # take a bank or skip
        control = config[0x004]
        if control & 1:
            preferred = 0 if self.last_taken is None else 1 - self.last_taken
            chosen = None
            for index in (preferred, 1 - preferred):
                if self.banks[index].state == 'empty':
                    chosen = index
                    break
            # A skip opens a record on the newest holder, and later skips add to it until a subframe takes a bank.
            if chosen is None:
                if self.skip_open is None:
                    assert self.newest_holder not in self.skip_records
                    self.skip_open = {'sfn': sfn, 'subframe': subframe, 'count': 1, 'first_id': strobe_id}
                    self.skip_records[self.newest_holder] = self.skip_open
                else:
                    self.skip_open['count'] = min(self.skip_open['count'] + 1, 65535)
                self._event('skip', time, time + 24)
                self._event('irq', time, time + 24, 1 << 4)
            else:
                bank = self.banks[chosen]
                bank.state = 'filling'
                bank.regs = {}
                bank.pcfich = {}
                bank.no_control = False
                bank.strobe_id = strobe_id
                bank.context = self._context(config, sfn, subframe)
                self.filling = chosen
                self.last_taken = chosen
                self.newest_holder = strobe_id
                self.skip_open = None
            self._log_banks(time)

        # open the PBCH slot, at least a job's length after the last frame unless the strobe surely cuts its job
        if subframe == 0 and control & 2:
            frame = self.last_frame
            if frame is not None and time - frame['time'] < PBCH_JOB_CYCLES:
                if frame['start'] is None or time > frame['start'] + PBCH_CUT_SURE:
                    raise StimulusError('%s: subframe-0 strobe at %d only %d cycles after the last PBCH beat'
                                        % (self.case.name, time, time - frame['time']))
            slot = sfn % 4
            self.store[slot] = {'valid': False, 'sfn': sfn, 'cell_id': config[0x008], 'beats': {}}
            self.pbch_open = slot

    def _context(self, config, sfn, subframe):
        final = self.revision >= 2
        return Context(sfn=sfn, subframe=subframe, cell_id=config[0x008],
                       reg_count=[config[0x00C] & 0x3FF, (config[0x00C] >> 16) & 0x3FF, config[0x010] & 0x3FF],
                       dci_size=config[0x014], search=config[0x018], c_rnti=config[0x01C],
                       rnti=[config[0x020 + 4 * n] for n in range(4)],
                       sc_rnti=config.get(0x080, 0) if final else 0,
                       scmcch=config.get(0x084, 0) if final else 0,
                       grnti=[config.get(0x0C0 + 4 * n, 0) if final else 0 for n in range(16)],
                       scmcch_occasion=final and scmcch_occasion(config.get(0x084, 0), sfn, subframe))

    def _on_demap(self, time, item):
        last, kind, index, data = item
        if self.waiting_strobe:
            return
        llrs = llrs_of(data)
        if kind == 2:
            if self.pbch_open is None or index >= 60:
                return
            slot = self.store[self.pbch_open]
            slot['beats'][index] = llrs
            if last:
                slot['valid'] = True
                self.pbch_pending = (slot['sfn'], time, ('frame', time))
                self.last_frame = {'id': ('frame', time), 'time': time, 'start': None}
                self.pbch_open = None
            return
        if self.filling is None:
            return
        bank = self.banks[self.filling]
        if kind == 0 and index < 1024:
            bank.regs[index] = llrs
        elif kind == 1 and index < 4:
            bank.pcfich.setdefault(index, []).append(llrs)
        if last:
            bank.state = 'full'
            bank.full_time = time
            self.full_queue.append(self.filling)
            self.filling = None
            self._log_banks(time)


# MCH parser and MTCH stream for one timing of the parser
class MchModel:
    def __init__(self, case, registers, slow):
        self.case = case
        self.registers = registers
        self.slow = slow
        self.beats = []
        self.events = []
        self.descriptors = {}

    def _times(self):
        resets = resets_of(self.case)
        windows = [(r['time'], r['end']) for r in resets if r['core'] or r['tdec']]
        stalls = []
        level, since = 1, 0
        random_windows = []
        random_level, random_since = 0, 0
        for time, op, argument in sorted(self.case.control, key=lambda c: c[0]):
            if op == 2:
                if level == 1 and argument & 1 == 0:
                    since = time
                elif level == 0 and argument & 1:
                    stalls.append((since, time))
                level = argument & 1
            if op == 4:
                if random_level and random_since < time:
                    random_windows.append((random_since, time, random_level))
                random_level, random_since = argument & 0xFF, time
        if level == 0:
            stalls.append((since, self.case.end))
        previous = -10
        result = []
        for time, first, last, data in self.case.tdec:
            if self.slow:
                interval = 4.0
                for start, end, percent in random_windows:
                    if start <= previous < end:
                        interval = 4.0 / max(0.05, 1 - percent / 100)
                effective = max(time, previous + interval)
                for start, end in stalls:
                    if start <= effective < end:
                        effective = end
            else:
                effective = max(time, previous + 1.2)
            check_reset_reach(self.case, [effective], 'an MCH link beat', RESET_REACH + TDEC_REACH)
            for start, end in windows:
                if start <= effective < end:
                    effective = end
            previous = effective
            result.append((effective, time, first, last, data))
        return result

    def run(self):
        resets = sorted(resets_of(self.case), key=lambda r: r['time'])
        items = [(time, 1, ('beat', (record_time, first, last, data, number)))
                 for number, (time, record_time, first, last, data) in enumerate(self._times())]
        for reset in resets:
            if reset['core'] or reset['tdec']:
                items.append((reset['time'], 0, ('reset', reset)))
        items.sort(key=lambda x: (x[0], x[1]))
        self.block = None
        self.open_sdu = None
        self.last_beat = -RESET_MARGIN
        self._abort(0, ('abort', 'power-on'))
        block_number = 0
        for time, _, (kind, item) in items:
            if kind == 'reset':
                self._reset(time, item)
                continue
            record_time, first, last, data, self.record = item
            self.last_beat = time
            if first:
                if self.block is not None:
                    self._drop(time, 'format')
                block_number += 1
                self._descriptor(time, record_time, block_number, data, last)
                continue
            if self.block is None:
                continue
            self._payload(time, data, last)
        return self

    def _abort(self, time, key):
        self.beats.append({'key': key, 'time': time, 'tuser': 0x08, 'tdest': 0, 'tlast': 1,
                           'tkeep': 0, 'tdata': 0, 'abort': True})

    def _reset(self, time, reset):
        if self.last_beat > time - RESET_MARGIN:
            raise StimulusError('%s: MCH beat at %d too close to the reset at %d' % (self.case.name, self.last_beat, time))
        if self.block is not None and self.block.get('emitted_any') and self.open_sdu is not None:
            self._flag_tail(self.open_sdu)
        if reset['tdec'] and not reset['core'] and self.open_sdu is not None:
            self._abort(time, ('abort', 'tdec', time))
        self.block = None
        self.open_sdu = None
        if reset['core']:
            self._abort(reset['end'], ('abort', 'core', time))
            self.events.append(('core_reset', time, reset['end'], 0))

    # mark the newest beats of a cut SDU, which the parser may still hold
    def _flag_tail(self, element_key):
        tail = [beat for beat in self.beats if beat['key'][:2] == element_key]
        for beat in tail[-4:]:
            beat['cut'] = True

    def _descriptor(self, time, record_time, number, data, last):
        pmch = (data >> 28) & 0xF
        crc_ok = (data >> 27) & 1
        sfn = (data >> 17) & 0x3FF
        subframe = (data >> 13) & 0xF
        length = data & 0x1FFF
        enabled = bool(self.registers.value(0x004, time, 4, 32) & 4)
        occasion = mcch_occasion(self.registers.value(0x030, time, 4, 32), sfn, subframe)
        self.descriptors[number] = (enabled, occasion)
        block = {'number': number, 'pmch': pmch, 'length': length, 'expected': math.ceil(length / 4),
                 'received': 0, 'bytes': [], 'occasion': occasion, 'elements': None, 'emitted': {},
                 'emitted_any': False, 'time': time, 'record': self.record}
        if not enabled:
            self.block = None
            return
        if not crc_ok:
            self.block = None
            self.events.append(('crc', time, time + 40, 0))
            self.events.append(('irq', time, time + 60, 1 << 3))
            return
        self.block = block
        if block['expected'] == 0:
            if last:
                self._finish(time)
            else:
                self._drop(time, 'format')
        elif last:
            self._drop(time, 'format')

    def _payload(self, time, data, last):
        block = self.block
        block['received'] += 1
        block['bytes'].extend((data >> (8 * b)) & 0xFF for b in range(4))
        if block['received'] == block['expected']:
            del block['bytes'][block['length']:]
        if last != (block['received'] == block['expected']):
            self._mismatch(time)
            return
        if block['elements'] is None:
            status = self._parse()
            if status == 'drop':
                self._drop(time, 'format')
                return
            if status == 'wait':
                if last or block['received'] == block['expected']:
                    self._drop(time, 'format')
                return
        self._emit(time)
        if last:
            self._finish(time)

    # The specification leaves open whether the SDU bytes of the beat that shows a wrong beat count still leave, so
    # such a beat must carry none.
    def _mismatch(self, time):
        block = self.block
        if block['elements'] is None:
            self._parse()
        low = 4 * (block['received'] - 1)
        high = min(4 * block['received'], block['length'])
        for lcid, start, size in block['elements'] or ():
            if size and lcid not in (29, 31) and start < high and low < start + size:
                raise StimulusError('%s: beat %d of block %d shows a wrong beat count and carries SDU bytes'
                                    % (self.case.name, block['received'], block['number']))
        self._drop(time, 'format')

    # subheaders once their bytes are in: 'ready', 'wait' or 'drop'
    def _parse(self):
        block = self.block
        data = block['bytes']
        length = block['length']
        have = min(len(data), length)
        complete = len(data) >= length
        position = 0
        headers = []
        while True:
            if position >= have:
                return 'drop' if complete else 'wait'
            if len(headers) == 16:
                return 'drop'
            byte = data[position]
            extension = (byte >> 5) & 1
            lcid = byte & 0x1F
            if not extension:
                headers.append((lcid, None))
                position += 1
                break
            if lcid == 31:
                headers.append((31, 0))
                position += 1
                continue
            if position + 1 >= have:
                return 'drop' if complete else 'wait'
            if data[position + 1] & 0x80:
                if position + 2 >= have:
                    return 'drop' if complete else 'wait'
                size = ((data[position + 1] & 0x7F) << 8) | data[position + 2]
                position += 3
            else:
                size = data[position + 1] & 0x7F
                position += 2
            headers.append((lcid, size))
        explicit = sum(size for _, size in headers[:-1])
        remaining = length - position - explicit
        if remaining < 0:
            return 'drop'
        elements = []
        start = position
        for lcid, size in headers:
            if size is None:
                size = remaining
            elements.append((lcid, start, size))
            start += size
        block['elements'] = elements
        return 'ready'

    # SDU beats whose bytes are in, in order
    def _emit(self, time):
        block = self.block
        available = len(block['bytes'])
        for index, (lcid, start, size) in enumerate(block['elements']):
            if size == 0 or lcid in (29, 31):
                continue
            count = math.ceil(size / 4)
            done = block['emitted'].get(index, 0)
            while done < count:
                low = start + 4 * done
                high = min(low + 4, start + size)
                if high > available:
                    return
                chunk = block['bytes'][low:high]
                tdata = 0
                for b, byte in enumerate(chunk):
                    tdata |= byte << (8 * b)
                tlast = int(done == count - 1)
                tuser = (block['pmch'] << 4) | (int(block['occasion'] and lcid == 0) << 2)
                # MCH record that holds the beat's last byte
                source = block['record'] + 1 + (high - 1) // 4
                self.beats.append({'key': (block['number'], index, done), 'time': time, 'tuser': tuser,
                                   'tdest': lcid, 'tlast': tlast, 'tkeep': (1 << len(chunk)) - 1,
                                   'tdata': tdata, 'abort': False, 'source': source})
                block['emitted_any'] = True
                done += 1
                block['emitted'][index] = done
                self.open_sdu = None if tlast else (block['number'], index)

    def _finish(self, time):
        self.events.append(('passed', time, time + 40, 0))
        self.block = None

    # completed SDUs stay delivered, and an open one ends with an abort beat
    def _drop(self, time, reason):
        block = self.block
        if block is not None and block['emitted_any'] and reason != 'format':
            raise StimulusError('block %d dropped after some of its SDU beats went out' % block['number'])
        if block is not None and self.open_sdu is not None and self.open_sdu[0] == block['number']:
            self._abort(time, ('abort', 'format', block['number']))
        self.events.append((reason, time, time + 40, 0))
        self.events.append(('irq', time, time + 60, 1 << 3))
        self.block = None
        self.open_sdu = None


# expected outputs of one case, with the entries that a reset may cut flagged
class Expected:
    def __init__(self, case, revision):
        self.case = case
        self.revision = revision
        self.registers = RegisterLog(case, revision)
        self.controls = [ControlModel(case, self.registers, revision, worst).run() for worst in (False, True)]
        self.mchs = [MchModel(case, self.registers, slow).run() for slow in (False, True)]
        self.core_resets = [(r['time'], r['end']) for r in resets_of(case) if r['core']]
        self.dci = self._merge_messages()
        self.mtch = self._merge_beats()
        self.reads = self._reads()

    def _near_reset(self, time):
        return any(start - RESET_MARGIN <= time <= end for start, end in self.core_resets)

    def _merge_messages(self):
        lists = [model.messages for model in self.controls]
        base = max(lists, key=len)
        order = [m.key for m in base]
        by_key = {m.key: m for m in base}
        flagged = set()
        for messages in lists:
            position = 0
            for message in messages:
                while position < len(order) and order[position] != message.key:
                    position += 1
                if position == len(order):
                    raise StimulusError('%s: message order depends on timing' % self.case.name)
                reference = by_key[message.key]
                if (reference.header, reference.payload) != (message.header, message.payload):
                    raise StimulusError('%s: message content depends on timing' % self.case.name)
                if self._near_reset(message.xfer):
                    flagged.add(message.key)
            present = {m.key for m in messages}
            for key in order:
                if key in present:
                    continue
                flagged.add(key)
                xfer = by_key[key].xfer
                if not any(start - 40000 <= xfer <= end for start, end in self.core_resets):
                    raise StimulusError('%s: message %r depends on timing' % (self.case.name, key))
        return [(int(m.key in flagged), m.header, m.payload, m.key) for m in base]

    def _merge_beats(self):
        fast, slow = self.mchs
        if fast.descriptors != slow.descriptors:
            raise StimulusError('%s: MCH register sampling depends on timing' % self.case.name)
        base = fast.beats if len(fast.beats) >= len(slow.beats) else slow.beats
        other = slow.beats if base is fast.beats else fast.beats
        other_keys = {beat['key']: beat for beat in other}
        result = []
        for beat in base:
            flag = beat.get('cut', False) or beat['key'] not in other_keys or other_keys[beat['key']].get('cut', False)
            if beat['key'] in other_keys:
                twin = other_keys[beat['key']]
                if any(beat[name] != twin[name] for name in ('tuser', 'tdest', 'tlast', 'tkeep', 'tdata')):
                    raise StimulusError('%s: MTCH content depends on timing' % self.case.name)
            if beat['abort']:
                flag = beat['key'] not in other_keys
            result.append((int(flag), beat))
        keys = [beat['key'] for beat in base]
        for beat in other:
            if beat['key'] not in keys:
                raise StimulusError('%s: MTCH beat %r depends on timing' % (self.case.name, beat['key']))
        return result

    # register reads, exact and stable, or an error
    def _reads(self):
        values = {}
        for index, record in enumerate(self.case.csr):
            if record['op'] not in ('read', 'both'):
                continue
            window = self.registers.reads[index]
            results = set()
            for control in self.controls:
                for mch in self.mchs:
                    results.add(self._read(record['address'], index, window, control, mch))
            if len(results) != 1:
                raise StimulusError('%s: read of 0x%03X at %d depends on timing: %s'
                                    % (self.case.name, record['address'], record['time'], results))
            values[index] = results.pop()
        return values

    def _read(self, address, index, window, control, mch):
        registers = self.registers
        low, high = window
        for start, end in registers.reg_resets:
            if start - 8 <= high and low < end:
                raise StimulusError('%s: read at %d inside a register reset' % (self.case.name, low))
        if address in registers.writable:
            return registers.read_value(address, index, low)
        if address == 0x000:
            raise StimulusError('ID depends on the number of ACS units')
        events = control.events + mch.events
        if address == IRQ_STATUS:
            return self._irq_status(index, window, events, control)
        if address in (CNT_SUBFRAME, CNT_DCI, CNT_MCH, STATUS):
            for _, end in registers.reg_resets:
                if end <= low < end + VIEW_SETTLE:
                    raise StimulusError('%s: read of 0x%03X at %d just after a register reset'
                                        % (self.case.name, address, low))
        if address in (CNT_SUBFRAME, CNT_DCI, CNT_MCH):
            return self._counter(address, window, control, mch)
        if address == STATUS:
            return self._status(window, control)
        return 0

    def _stable(self, window, low, high, what):
        if low - READ_QUIET <= window[1] and window[0] <= high + READ_QUIET:
            raise StimulusError('%s: read at %d meets %s at %d to %d' % (self.case.name, window[0], what, low, high))

    def _irq_status(self, index, window, events, control):
        operations = {bit: [] for bit in range(5)}
        for kind, low, high, bits in events:
            if kind == 'irq':
                for bit in range(5):
                    if bits >> bit & 1:
                        operations[bit].append((low, high, 1))
        for message in control.messages:
            if message.kind in ('summary', 'mib'):
                bit = 0 if message.kind == 'summary' else 1
                operations[bit].append((message.gen, message.gen + POST_REACH, 1))
        for bit, items in operations.items():
            for low, high, _ in items:
                self._stable(window, low, high, 'IRQ bit %d' % bit)
            operations[bit] = [item for item in items if item[1] < window[0]]

        # clears of earlier records have landed before the read is taken
        for record_index, (low, high, bits) in zip(self._clear_indices(), self.registers.clears):
            if record_index > index:
                continue
            for bit in range(5):
                if bits >> bit & 1:
                    operations[bit].append((low, high, 0))
        for start, _ in self.registers.reg_resets:
            if start < window[0]:
                for bit in range(5):
                    operations[bit].append((start, start + RESET_REACH, 0))
        value = 0
        for bit, items in operations.items():
            if not items:
                continue
            latest = [item for item in items if all(item[1] >= other[0] for other in items)]
            if len({kind for _, _, kind in latest}) != 1:
                raise StimulusError('%s: IRQ bit %d at %d depends on timing' % (self.case.name, bit, window[0]))
            value |= latest[0][2] << bit
        return value

    def _clear_indices(self):
        return [index for index, record in enumerate(self.case.csr)
                if record['op'] == 'write' and record['address'] == IRQ_STATUS]

    def _counter(self, address, window, control, mch):
        fields = {CNT_SUBFRAME: (('summary', 0, 0xFFFF), ('skip', 16, 0xFFFF)),
                  CNT_DCI: (('dci', 0, 0xFFFFFFFF),),
                  CNT_MCH: (('passed', 0, 0xFFFF), ('crc', 16, 0xFF), ('format', 24, 0xFF))}[address]
        events = list(control.events) + list(mch.events)
        for message in control.messages:
            if message.kind in ('summary', 'dci'):
                events.append((message.kind, message.gen, message.gen + POST_REACH, 0))
        last_clear = -1
        for kind, low, high, _ in events:
            if kind == 'core_reset':
                self._stable(window, low, high, 'core reset')
                if high < window[0]:
                    last_clear = max(last_clear, high)
        value = 0
        for name, shift, limit in fields:
            count = 0
            for kind, low, high, _ in events:
                if kind != name:
                    continue
                self._stable(window, low, high, name)
                if last_clear < low and high < window[0]:
                    count += 1
            value |= min(count, limit) << shift
        return value

    def _status(self, window, control):
        low, high = window
        for log_time, _ in control.bank_log:
            self._stable(window, log_time, log_time, 'a bank change')
        states = None
        for log_time, logged in control.bank_log:
            if log_time < low:
                states = logged
        if states is None or any(state != 'empty' for state in states):
            raise StimulusError('%s: STATUS read at %d while a bank is busy' % (self.case.name, low))
        for start, end in control.job_log:
            self._stable(window, start, end, 'the PBCH job')
        for start, end in self.core_resets:
            if start <= low and not any(end < log_time < low for log_time, _ in control.cfi_log):
                raise StimulusError('%s: STATUS CFI after a core reset is not specified' % self.case.name)
        cfi = 0
        for log_time, value in control.cfi_log:
            self._stable(window, log_time, log_time, 'a summary')
            if log_time < low:
                cfi = value
        return cfi
