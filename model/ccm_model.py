from collections import defaultdict

SLOTS = 64
SB_ENTRIES = 16
CONTEXT_BYTES = 32
INPUT_CONTEXT_BYTES = 1056
BW_BUDGET_RESET = 9000
MICROFRAMES = 32

# trb types
LINK = 6
ENABLE_SLOT = 9
DISABLE_SLOT = 10
ADDRESS_DEVICE = 11
CONFIGURE_ENDPOINT = 12
EVALUATE_CONTEXT = 13
RESET_ENDPOINT = 14
STOP_ENDPOINT = 15
SET_TR_DEQUEUE = 16
RESET_DEVICE = 17
COMMAND_COMPLETION = 33

# completion codes
SUCCESS = 1
TRB_ERROR = 5
BANDWIDTH_ERROR = 8
NO_SLOTS = 9
SLOT_NOT_ENABLED = 11
ENDPOINT_NOT_ENABLED = 12
PARAMETER_ERROR = 17
CONTEXT_STATE_ERROR = 19

# slot states
SLOT_DISABLED = 0
SLOT_DEFAULT = 1
SLOT_ADDRESSED = 2
SLOT_CONFIGURED = 3

# endpoint states
EP_DISABLED = 0
EP_RUNNING = 1
EP_HALTED = 2
EP_STOPPED = 3
EP_ERROR = 4

# endpoint types
EP_ISOCH_OUT = 1
EP_BULK_OUT = 2
EP_INTERRUPT_OUT = 3
EP_CONTROL = 4
EP_ISOCH_IN = 5
EP_BULK_IN = 6
EP_INTERRUPT_IN = 7
PERIODIC_TYPES = (EP_ISOCH_OUT, EP_INTERRUPT_OUT, EP_ISOCH_IN, EP_INTERRUPT_IN)

# OUT types on even DCIs, control and IN types on odd ones (DCI is twice the endpoint
# number, plus 1 for IN); the cases follow this switch
OUT_ON_ODD = False
ISOCH_TYPES = (EP_ISOCH_OUT, EP_ISOCH_IN)

# registers (dword index)
REG_CRCR_LO = 0x00
REG_CRCR_HI = 0x01
REG_DCBAAP_LO = 0x02
REG_DCBAAP_HI = 0x03
REG_DOORBELL = 0x04
REG_STATUS = 0x05
REG_MBIST = 0x06
REG_BW_BUDGET = 0x07
REG_RESET_STATUS = 0x08

STATUS_RUNNING = 1 << 0
STATUS_HALTED = 1 << 1
STATUS_HSE = 1 << 2
STATUS_BIST_BUSY = 1 << 3
STATUS_BIST_DONE = 1 << 4
STATUS_BIST_PASS = 1 << 5
STATUS_BIST_REFUSED = 1 << 6

SLOT_COMMANDS = (ADDRESS_DEVICE, CONFIGURE_ENDPOINT, EVALUATE_CONTEXT,
                 DISABLE_SLOT, RESET_DEVICE)
ENDPOINT_COMMANDS = (RESET_ENDPOINT, STOP_ENDPOINT, SET_TR_DEQUEUE)


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def with_field(value, high, low, new):
    mask = ((1 << (high - low + 1)) - 1) << low
    return (value & ~mask) | ((new << low) & mask)


def dwords_to_int(dwords):
    value = 0
    for index, dword in enumerate(dwords):
        value |= (dword & 0xFFFFFFFF) << (32 * index)
    return value


def int_to_dwords(value, count):
    return [(value >> (32 * index)) & 0xFFFFFFFF for index in range(count)]


def make_key(slot, dci):
    return ((slot - 1) << 5) | dci


def key_slot(key):
    return (key >> 5) + 1


def key_dci(key):
    return key & 31


class ReadError(Exception):
    pass


class Deadlock(Exception):
    pass


class HostMemory:

    def __init__(self):
        self.words = {}
        self.errors = set()

    def write_word(self, address, value):
        assert address % 16 == 0
        self.words[address] = value & ((1 << 128) - 1)

    def read_word(self, address):
        assert address % 16 == 0
        if address in self.errors:
            raise ReadError(address)
        return self.words.get(address, 0)

    def peek_word(self, address):
        return self.words.get(address, 0)

    def read_dwords(self, address, count):
        dwords = []
        for offset in range(0, count * 4, 16):
            dwords += int_to_dwords(self.read_word(address + offset), 4)
        return dwords[:count]

    def write_dwords(self, address, dwords):
        for offset in range(0, len(dwords), 4):
            self.write_word(address + 4 * offset,
                            dwords_to_int(dwords[offset:offset + 4]))

    def read_qword(self, address):
        word = self.read_word(address & ~15)
        return (word >> (64 * ((address >> 3) & 1))) & ((1 << 64) - 1)

    def has_error(self, address, length):
        start = address & ~15
        return any(word in self.errors for word in range(start, address + length, 16))


# context fields

def slot_state(slot_context):
    return field(slot_context[3], 31, 27)


def context_entries(slot_context):
    return field(slot_context[0], 31, 27)


def root_port(slot_context):
    return field(slot_context[1], 23, 16)


def tier_class(slot_context):
    route = field(slot_context[0], 19, 0)
    nibbles = sum(1 for shift in range(0, 20, 4) if (route >> shift) & 15)
    return min(nibbles, 3)


def ep_state(endpoint_context):
    return field(endpoint_context[0], 2, 0)


def ep_type(endpoint_context):
    return field(endpoint_context[1], 5, 3)


def ep_interval(endpoint_context):
    return field(endpoint_context[0], 23, 16)


def ep_esit_payload(endpoint_context):
    return (field(endpoint_context[0], 31, 24) << 16) | field(endpoint_context[4], 31, 16)


def set_slot_state(slot_context, state):
    slot_context[3] = with_field(slot_context[3], 31, 27, state)


def set_ep_state(endpoint_context, state):
    endpoint_context[0] = with_field(endpoint_context[0], 2, 0, state)


def endpoint_valid(endpoint_context, dci):
    kind = ep_type(endpoint_context)
    if kind == 0:
        return False
    if kind == EP_CONTROL and dci % 2 == 0:
        return False
    out_parity = 1 if OUT_ON_ODD else 0
    if kind in (1, 2, 3) and dci % 2 != out_parity:
        return False
    if kind in (5, 6, 7) and dci % 2 == out_parity:
        return False
    packet = field(endpoint_context[1], 31, 16)
    if packet < 1 or packet > 1024:
        return False
    burst = field(endpoint_context[1], 15, 8)
    if burst > 15:
        return False
    if field(endpoint_context[0], 14, 10) != 0:
        return False
    mult = field(endpoint_context[0], 9, 8)
    if kind in ISOCH_TYPES:
        if mult > 2:
            return False
    elif mult != 0:
        return False
    if kind in PERIODIC_TYPES:
        if ep_interval(endpoint_context) > 15:
            return False
        if ep_esit_payload(endpoint_context) > packet * (burst + 1) * (mult + 1):
            return False
    errors = field(endpoint_context[1], 2, 1)
    if errors != (0 if kind in ISOCH_TYPES else 3):
        return False
    dequeue = (endpoint_context[3] << 32) | endpoint_context[2]
    if dequeue >> 4 == 0:
        return False
    if field(endpoint_context[4], 15, 0) == 0:
        return False
    return True


def occupied_microframes(interval):
    period = 1 << min(interval, 5)
    return [frame for frame in range(MICROFRAMES) if frame % period == 0]


# commands run to completion at a doorbell, in ring order
class CcmModel:

    def __init__(self, sb_entries=SB_ENTRIES):
        self.memory = HostMemory()
        self.sb_entries = sb_entries
        self.reset()

    # resets

    def reset(self):
        self.crcr = 0
        self.dcbaap = 0
        self.bw_budget = BW_BUDGET_RESET
        self.dequeue = 0
        self.ccs = 0
        self.halted = False
        self.pointer_loaded = False
        self.host_system_error = False
        self.bist_refused = False
        self.bist_done = False
        self.enabled = set()
        self.base = {}
        self.dirty = {}
        self.cached = set()
        self.ledger = defaultdict(int)
        self.holds = {}
        self.waiting = set()
        self.events = []
        self.stop_requests = []
        self.unknown = {}
        self.traffic_keys = set()

    # registers

    # returns the events of the commands that the write lets run
    def reg_write(self, index, value):
        if index == REG_CRCR_LO:
            self.crcr = (self.crcr & ~0xFFFFFFFF) | (value & 0xFFFFFFC1)
            return self._load_crcr()
        elif index == REG_CRCR_HI:
            self.crcr = (self.crcr & 0xFFFFFFFF) | ((value & 0xFFFFFFFF) << 32)
            return self._load_crcr()
        elif index == REG_DCBAAP_LO:
            self.dcbaap = (self.dcbaap & ~0xFFFFFFFF) | (value & 0xFFFFFFC0)
        elif index == REG_DCBAAP_HI:
            self.dcbaap = (self.dcbaap & 0xFFFFFFFF) | ((value & 0xFFFFFFFF) << 32)
        elif index == REG_DOORBELL:
            return self.doorbell()
        elif index == REG_MBIST:
            if value & 1:
                self.start_bist()
        elif index == REG_BW_BUDGET:
            self.bw_budget = value & 0xFFFFF
        return []

    def reg_read(self, index):
        if index == REG_CRCR_LO:
            return self.crcr & 0xFFFFFFC1
        if index == REG_CRCR_HI:
            return self.crcr >> 32
        if index == REG_DCBAAP_LO:
            return self.dcbaap & 0xFFFFFFC0
        if index == REG_DCBAAP_HI:
            return self.dcbaap >> 32
        if index == REG_STATUS:
            return self.status()
        if index == REG_BW_BUDGET:
            return self.bw_budget
        if index == REG_RESET_STATUS:
            return 1
        return 0

    def status(self):
        value = 0
        if self.halted:
            value |= STATUS_HALTED
        # host system error shows a halt, and a command's read error until a core reset
        if self.halted or self.host_system_error:
            value |= STATUS_HSE
        if self.bist_refused:
            value |= STATUS_BIST_REFUSED
        if self.bist_done:
            value |= STATUS_BIST_DONE | STATUS_BIST_PASS
        return value

    # a crcr write never starts the ring, so each half loads the pointer alone
    def _load_crcr(self):
        self.dequeue = self.crcr & ~63 & ((1 << 64) - 1)
        self.ccs = self.crcr & 1
        self.halted = False
        self.pointer_loaded = True
        return []

    # a core reset drops a held doorbell or bist start; a held crcr, dcbaap or
    # bw_budget write takes effect after the clear
    def core_reset(self, held=None):
        self.reset()
        if held is not None and held[0] not in (REG_DOORBELL, REG_MBIST):
            return self.reg_write(*held)
        return []

    def start_bist(self):
        busy = bool(self.holds) or bool(self.dirty) or bool(self.base)
        if busy:
            self.bist_refused = True
            return False
        self.bist_refused = False
        self.bist_done = True
        self.cached.clear()
        self.ledger.clear()
        return True

    # command ring

    # a doorbell is ignored while the ring is halted and from reset until a crcr write
    def doorbell(self):
        posted = []
        if self.halted or not self.pointer_loaded:
            return posted
        while True:
            block = self.dequeue & ~63
            if self.memory.has_error(self.dequeue, 64 - (self.dequeue - block)):
                self.halted = True
                return posted
            trb = self.memory.read_dwords(self.dequeue, 4)
            if trb[3] & 1 != self.ccs:
                return posted
            kind = field(trb[3], 15, 10)
            if kind == LINK:
                self.dequeue = ((trb[1] << 32) | trb[0]) & ~15
                if trb[3] & 2:
                    self.ccs ^= 1
                continue
            event = self.execute(self.dequeue, trb)
            posted.append(event)
            self.dequeue += 16

    # commands

    def execute(self, address, trb):
        kind = field(trb[3], 15, 10)
        slot = field(trb[3], 31, 24)
        self.pending = {}
        self.staged_ledger = None
        self.written = []
        self.reads = []
        handlers = {
            ENABLE_SLOT: self._enable_slot,
            DISABLE_SLOT: self._disable_slot,
            ADDRESS_DEVICE: self._address_device,
            CONFIGURE_ENDPOINT: self._configure_endpoint,
            EVALUATE_CONTEXT: self._evaluate_context,
            RESET_ENDPOINT: self._reset_endpoint,
            STOP_ENDPOINT: self._stop_endpoint,
            SET_TR_DEQUEUE: self._set_tr_dequeue,
            RESET_DEVICE: self._reset_device,
        }
        handler = handlers.get(kind)
        if handler is None:
            code = TRB_ERROR
        else:
            try:
                code, slot = handler(trb, slot)
            except ReadError:
                self.host_system_error = True
                code = TRB_ERROR
            if code == SUCCESS or (kind in ENDPOINT_COMMANDS and code == CONTEXT_STATE_ERROR):
                self._commit()
                if kind == DISABLE_SLOT:
                    self._drop_slot(slot)
        event = {
            "address": address,
            "type": kind,
            "slot": slot,
            "code": code,
            "data": self._event_dwords(address, code, slot),
            "written": self.written,
            "reads": self.reads,
            "base": self.base.get(slot, 0),
        }
        self.events.append(event)
        return event

    @staticmethod
    def _event_dwords(address, code, slot):
        dwords = [address & 0xFFFFFFFF, address >> 32, code << 24,
                  (slot << 24) | (COMMAND_COMPLETION << 10)]
        return dwords_to_int(dwords)

    def context_address(self, slot, dci):
        return self.base[slot] + CONTEXT_BYTES * dci

    def read_context(self, slot, dci):
        key = make_key(slot, dci)
        self.reads.append(key)
        if key in self.pending:
            return list(self.pending[key])
        if key in self.dirty:
            return list(self.dirty[key])
        address = self.context_address(slot, dci)
        if key not in self.cached and self.memory.has_error(address, CONTEXT_BYTES):
            raise ReadError(address)
        self.cached.add(key)
        return self.memory.read_dwords(address, 8)

    def _stage(self, slot, dci, context):
        self.pending[make_key(slot, dci)] = list(context)

    def _commit(self):
        for key, context in self.pending.items():
            address = self.context_address(key_slot(key), key_dci(key))
            self.memory.write_dwords(address, context)
            self.dirty.pop(key, None)
            self.cached.add(key)
            self.unknown.pop(address + 16, None)
            if key in self.traffic_keys:
                self.unknown[address] = 0xC
            else:
                self.unknown.pop(address, None)
            self.written.append((address, key, list(context)))
        if self.staged_ledger is not None:
            for index, change in self.staged_ledger.items():
                self.ledger[index] += change
                assert self.ledger[index] >= 0
                if self.ledger[index] == 0:
                    del self.ledger[index]

    def _drop_slot(self, slot):
        for key in self._slot_keys(slot):
            self.dirty.pop(key, None)
            self.cached.discard(key)
        self.base.pop(slot, None)
        self.enabled.discard(slot)

    # a slot that gets a new base address writes its dirty lines back to the old one and
    # drops every line first
    def _flush_slot(self, slot):
        for key in self._slot_keys(slot):
            if key in self.dirty:
                context = self.dirty.pop(key)
                self.memory.write_dwords(self.context_address(slot, key_dci(key)), context)
            self.cached.discard(key)

    def _slot_checks(self, slot, need_base=True):
        if slot < 1 or slot > SLOTS or slot not in self.enabled:
            return SLOT_NOT_ENABLED
        if need_base and slot not in self.base:
            return CONTEXT_STATE_ERROR
        return None

    def _read_input_context(self, trb):
        address = ((trb[1] << 32) | trb[0]) & ~15
        return self.memory.read_dwords(address, INPUT_CONTEXT_BYTES // 4)

    def _wait_for_holds(self, keys):
        held = [key for key in sorted(keys) if key in self.holds]
        for key in held:
            self.stop_requests.append(key)
            release = self.holds.pop(key)
            if release is None:
                raise Deadlock(key)
            self.update(key, release)

    def _slot_keys(self, slot):
        return [make_key(slot, dci) for dci in range(32)]

    def _enable_slot(self, trb, slot):
        for candidate in range(1, SLOTS + 1):
            if candidate not in self.enabled:
                self.enabled.add(candidate)
                return SUCCESS, candidate
        return NO_SLOTS, 0

    def _disable_slot(self, trb, slot):
        failed = self._slot_checks(slot, need_base=False)
        if failed:
            return failed, slot
        if slot in self.base:
            self._wait_for_holds(self._slot_keys(slot))
            slot_context = self.read_context(slot, 0)
            self.staged_ledger = self._release_changes(slot, slot_context, range(1, 32))
        return SUCCESS, slot

    def _address_device(self, trb, slot):
        failed = self._slot_checks(slot, need_base=False)
        if failed:
            return failed, slot
        if slot in self.base:
            current = self.read_context(slot, 0)
            if slot_state(current) in (SLOT_ADDRESSED, SLOT_CONFIGURED):
                return CONTEXT_STATE_ERROR, slot
        inputs = self._read_input_context(trb)
        if not self._input_valid(inputs, ADDRESS_DEVICE):
            return PARAMETER_ERROR, slot
        base = self.memory.read_qword(self.dcbaap + 8 * slot) & ~63
        if slot in self.base:
            self._wait_for_holds(self._slot_keys(slot))
            self._flush_slot(slot)
        slot_context = inputs[8:16]
        bsr = field(trb[3], 9, 9)
        set_slot_state(slot_context, SLOT_DEFAULT if bsr else SLOT_ADDRESSED)
        slot_context[3] = with_field(slot_context[3], 7, 0, slot)
        slot_context[0] = with_field(slot_context[0], 31, 27, 1)
        endpoint = inputs[16:24]
        set_ep_state(endpoint, EP_RUNNING)
        self.base[slot] = base
        self._stage(slot, 0, slot_context)
        self._stage(slot, 1, endpoint)
        return SUCCESS, slot

    def _input_valid(self, inputs, kind):
        drop = inputs[0]
        add = inputs[1]
        if kind == ADDRESS_DEVICE:
            if drop != 0 or add != 3:
                return False
        elif kind == EVALUATE_CONTEXT:
            if drop != 0 or add & ~3:
                return False
        elif kind == CONFIGURE_ENDPOINT:
            if drop & 3 or add & 2 or not add & 1:
                return False
        slot_context = inputs[8:16]
        if add & 1:
            port = root_port(slot_context)
            if port < 1 or port > 8:
                return False
            entries = context_entries(slot_context)
            if entries < 1 or entries > 31:
                return False
            if kind == CONFIGURE_ENDPOINT:
                added = [dci for dci in range(2, 32) if add >> dci & 1]
                if added and entries < max(added):
                    return False
        for dci in range(1, 32):
            if add >> dci & 1:
                if not endpoint_valid(inputs[8 * (dci + 1):8 * (dci + 2)], dci):
                    return False
        return True

    def _reservations(self, slot_context, endpoint_context):
        if ep_type(endpoint_context) not in PERIODIC_TYPES:
            return {}
        port = root_port(slot_context)
        tier = tier_class(slot_context)
        payload = ep_esit_payload(endpoint_context)
        return {(port, tier, frame): payload
                for frame in occupied_microframes(ep_interval(endpoint_context))}

    def _release_changes(self, slot, slot_context, dcis):
        changes = defaultdict(int)
        for dci in dcis:
            endpoint = self.read_context(slot, dci)
            if ep_state(endpoint) == EP_DISABLED:
                continue
            for index, payload in self._reservations(slot_context, endpoint).items():
                changes[index] -= payload
        return changes

    def _configure_endpoint(self, trb, slot):
        failed = self._slot_checks(slot)
        if failed:
            return failed, slot
        slot_context = self.read_context(slot, 0)
        if slot_state(slot_context) not in (SLOT_ADDRESSED, SLOT_CONFIGURED):
            return CONTEXT_STATE_ERROR, slot
        deconfigure = field(trb[3], 9, 9)
        if deconfigure:
            self._wait_for_holds(self._slot_keys(slot))
            slot_context = self.read_context(slot, 0)
            dcis = range(2, context_entries(slot_context) + 1)
            changes = self._release_changes(slot, slot_context, dcis)
            for dci in dcis:
                endpoint = self.read_context(slot, dci)
                set_ep_state(endpoint, EP_DISABLED)
                self._stage(slot, dci, endpoint)
            set_slot_state(slot_context, SLOT_ADDRESSED)
            self._stage(slot, 0, slot_context)
            self.staged_ledger = changes
            return SUCCESS, slot
        inputs = self._read_input_context(trb)
        if not self._input_valid(inputs, CONFIGURE_ENDPOINT):
            return PARAMETER_ERROR, slot
        drop = inputs[0]
        add = inputs[1]
        # an added endpoint that is not Disabled is dropped first, which releases its old
        # reservation. The output context of every added endpoint is read for this.
        dropped = [dci for dci in range(2, 32) if (drop | add) >> dci & 1]
        added = [dci for dci in range(2, 32) if add >> dci & 1]
        changes = self._release_changes(slot, slot_context, dropped)
        input_slot = inputs[8:16]
        for dci in added:
            endpoint = inputs[8 * (dci + 1):8 * (dci + 2)]
            for index, payload in self._reservations(slot_context, endpoint).items():
                changes[index] += payload
        for index, change in changes.items():
            if change > 0 and self.ledger[index] + change > self.bw_budget:
                return BANDWIDTH_ERROR, slot
        self._wait_for_holds(self._slot_keys(slot))
        slot_context = self.read_context(slot, 0)
        for dci in dropped:
            if dci in added:
                continue
            endpoint = self.read_context(slot, dci)
            set_ep_state(endpoint, EP_DISABLED)
            self._stage(slot, dci, endpoint)
        for dci in added:
            endpoint = inputs[8 * (dci + 1):8 * (dci + 2)]
            set_ep_state(endpoint, EP_RUNNING)
            self._stage(slot, dci, endpoint)
        slot_context[0] = with_field(slot_context[0], 31, 27, context_entries(input_slot))
        set_slot_state(slot_context, SLOT_CONFIGURED)
        self._stage(slot, 0, slot_context)
        self.staged_ledger = changes
        return SUCCESS, slot

    def _evaluate_context(self, trb, slot):
        failed = self._slot_checks(slot)
        if failed:
            return failed, slot
        slot_context = self.read_context(slot, 0)
        if slot_state(slot_context) == SLOT_DISABLED:
            return CONTEXT_STATE_ERROR, slot
        inputs = self._read_input_context(trb)
        if not self._input_valid(inputs, EVALUATE_CONTEXT):
            return PARAMETER_ERROR, slot
        add = inputs[1]
        self._wait_for_holds(self._slot_keys(slot))
        if add & 1:
            slot_context = self.read_context(slot, 0)
            slot_context[1] = with_field(slot_context[1], 15, 0, field(inputs[9], 15, 0))
            slot_context[2] = with_field(slot_context[2], 31, 22, field(inputs[10], 31, 22))
            self._stage(slot, 0, slot_context)
        if add & 2:
            endpoint = self.read_context(slot, 1)
            endpoint[1] = with_field(endpoint[1], 31, 16, field(inputs[17], 31, 16))
            self._stage(slot, 1, endpoint)
        return SUCCESS, slot

    # the state is checked once the holder of the key has released it. A command that
    # fails this check writes the context back as it was read, so host memory never shows
    # an older state than the one it failed on. It reads the context once, as a command
    # that passes does, and so takes no longer.
    def _endpoint_command(self, trb, slot, allowed):
        failed = self._slot_checks(slot)
        if failed:
            return failed, None, None
        dci = field(trb[3], 20, 16)
        if dci == 0:
            return ENDPOINT_NOT_ENABLED, None, None
        self._wait_for_holds([make_key(slot, dci)])
        endpoint = self.read_context(slot, dci)
        if ep_state(endpoint) == EP_DISABLED:
            return ENDPOINT_NOT_ENABLED, None, None
        if ep_state(endpoint) not in allowed:
            self._stage(slot, dci, endpoint)
            return CONTEXT_STATE_ERROR, None, None
        return None, dci, endpoint

    def _reset_endpoint(self, trb, slot):
        failed, dci, endpoint = self._endpoint_command(trb, slot, (EP_HALTED,))
        if failed:
            return failed, slot
        set_ep_state(endpoint, EP_STOPPED)
        self._stage(slot, dci, endpoint)
        return SUCCESS, slot

    def _stop_endpoint(self, trb, slot):
        failed, dci, endpoint = self._endpoint_command(trb, slot, (EP_RUNNING,))
        if failed:
            return failed, slot
        set_ep_state(endpoint, EP_STOPPED)
        self._stage(slot, dci, endpoint)
        return SUCCESS, slot

    def _set_tr_dequeue(self, trb, slot):
        failed, dci, endpoint = self._endpoint_command(trb, slot, (EP_STOPPED, EP_ERROR))
        if failed:
            return failed, slot
        endpoint[2] = (trb[0] & 0xFFFFFFF0) | (endpoint[2] & 0xE) | (trb[0] & 1)
        endpoint[3] = trb[1]
        self._stage(slot, dci, endpoint)
        return SUCCESS, slot

    def _reset_device(self, trb, slot):
        failed = self._slot_checks(slot)
        if failed:
            return failed, slot
        slot_context = self.read_context(slot, 0)
        if slot_state(slot_context) not in (SLOT_ADDRESSED, SLOT_CONFIGURED):
            return CONTEXT_STATE_ERROR, slot
        self._wait_for_holds(self._slot_keys(slot))
        slot_context = self.read_context(slot, 0)
        changes = self._release_changes(slot, slot_context, range(2, 32))
        for dci in range(2, 32):
            endpoint = self.read_context(slot, dci)
            if ep_state(endpoint) != EP_DISABLED:
                set_ep_state(endpoint, EP_DISABLED)
                self._stage(slot, dci, endpoint)
        set_slot_state(slot_context, SLOT_DEFAULT)
        slot_context[0] = with_field(slot_context[0], 31, 27, 1)
        self._stage(slot, 0, slot_context)
        self.staged_ledger = changes
        return SUCCESS, slot

    # lookups and updates

    def current_context(self, key):
        if key in self.dirty:
            return list(self.dirty[key])
        slot = key_slot(key)
        return self.memory.read_dwords(self.context_address(slot, key_dci(key)), 8)

    # none for a busy answer; a granted hold keeps the update that answers a stop request
    def lookup(self, key, hold=False, release=None):
        slot = key_slot(key)
        if slot not in self.base:
            return None
        address = self.context_address(slot, key_dci(key))
        if key not in self.cached and key not in self.dirty:
            if self.memory.has_error(address, CONTEXT_BYTES):
                return None
        if hold:
            if key in self.holds or len(self.holds) >= self.sb_entries or key in self.waiting:
                return None
            self.holds[key] = release
        self.cached.add(key)
        return self.current_context(key)

    def update(self, key, data, release=False):
        slot = key_slot(key)
        assert slot in self.base, "update of a slot with no base address"
        context = self.current_context(key)
        context[0:4] = list(data)
        self.dirty[key] = context
        self.cached.add(key)
        address = self.context_address(slot, key_dci(key))
        self.unknown[address] = 0xF
        if release:
            self.holds.pop(key, None)

    def wait_on(self, keys):
        self.waiting = set(keys)
        return [key for key in sorted(keys) if key in self.holds]

    def stop_waiting(self):
        self.waiting = set()

    # ledger view

    def reserved(self, port, tier, frame):
        return self.ledger.get((port, tier, frame), 0)
