from dataclasses import dataclass

QUEUES = 2048
VECTORS = 1024
PROFILES = 8
BANDS = 8

TICK_RANGE = 1 << 15
AHEAD_MAX = 1023
TIME_THRESHOLD_MIN = 32
WINDOW_MIN = 16
WINDOW_RESET = 256
ID_VALUE = 0x41494D01

CAUSE_COUNT = 0
CAUSE_TIME = 1
CAUSE_ERROR = 2
CAUSE_SOLICITED = 3

OP_ARM = 0
OP_DISARM = 1

COMMAND_READ = 0
COMMAND_FIELD_WRITE = 1
COMMAND_ROW_WRITE = 2

TARGET_CONTEXT = 0
TARGET_VECTOR = 1

REG_ID = 0x000
REG_CTRL = 0x004
REG_WINDOW = 0x008
REG_STATUS = 0x00C
REG_DROPPED = 0x010
REG_OVERRUNS = 0x014
REG_OWED = 0x018
REG_IND_TARGET = 0x020
REG_IND_CMD = 0x024
REG_IND_DATA = (0x028, 0x02C, 0x030, 0x034)
REG_PROFILE = 0x100
REG_PROFILE_END = 0x1FC


def saturate(value, bits):
    return min(value, (1 << bits) - 1)


def deadline_passed(deadline, tick):
    ahead = (deadline - tick) % TICK_RANGE
    return not 1 <= ahead <= AHEAD_MAX


def completion_word(queue, byte_count=0, error=False, solicited=False):
    return (queue & 0x7FF) | (byte_count & 0xFFFFFFFF) << 16 | int(error) << 48 | int(solicited) << 49


def doorbell_word(queue, operation, consumed=0):
    return (queue & 0x7FF) | (operation & 3) << 11 | (consumed & 0xFFFF) << 16


@dataclass(frozen=True)
class Fire:
    vector: int
    count: int
    cause: int

    @property
    def word(self):
        return self.vector | self.count << 10 | self.cause << 26

    @classmethod
    def from_word(cls, word):
        return cls(word & 0x3FF, word >> 10 & 0xFFFF, word >> 26 & 3)


# (name, lsb, width) of every packed field
CONTEXT_LAYOUT = (
    ("enable", 0, 1),
    ("arm", 1, 1),
    ("notify", 2, 1),
    ("vector", 3, 10),
    ("pending", 16, 16),
    ("pending_bytes", 32, 32),
)

ROW_LAYOUT = (
    ("window_events", 0, 16),
    ("window_bytes", 16, 24),
    ("event_average", 40, 16),
    ("byte_average", 56, 16),
    ("band", 72, 3),
    ("profile", 75, 3),
    ("count_threshold", 78, 8),
    ("time_threshold", 86, 10),
    ("pending", 96, 16),
    ("deadline", 112, 15),
    ("in_heap", 127, 1),
)


def pack(record, layout):
    value = 0
    for name, lsb, width in layout:
        value |= (int(getattr(record, name)) & ((1 << width) - 1)) << lsb
    return value


def unpack(cls, value, layout):
    return cls(**{name: value >> lsb & ((1 << width) - 1) for name, lsb, width in layout})


@dataclass(slots=True)
class Context:
    enable: int = 0
    arm: int = 0
    notify: int = 0
    vector: int = 0
    pending: int = 0
    pending_bytes: int = 0

    def pack(self):
        return pack(self, CONTEXT_LAYOUT)

    @classmethod
    def unpack(cls, value):
        return unpack(cls, value, CONTEXT_LAYOUT)


@dataclass(slots=True)
class Row:
    window_events: int = 0
    window_bytes: int = 0
    event_average: int = 0
    byte_average: int = 0
    band: int = 0
    profile: int = 0
    count_threshold: int = 0
    time_threshold: int = 0
    pending: int = 0
    deadline: int = 0
    in_heap: int = 0

    def pack(self):
        return pack(self, ROW_LAYOUT)

    @classmethod
    def unpack(cls, value):
        return unpack(cls, value, ROW_LAYOUT)

    def effective_count_threshold(self):
        return max(self.count_threshold, 1)

    def effective_time_threshold(self):
        return max(self.time_threshold, TIME_THRESHOLD_MIN)


@dataclass(frozen=True)
class Event:
    window_events: int = 1
    window_bytes: int = 0
    moderated: int = 0
    solicited: bool = False
    error: bool = False


class ModelError(Exception):
    pass


class AimModel:
    def __init__(self):
        self.reset()

    def reset(self):
        self.contexts = [Context() for _ in range(QUEUES)]
        self.rows = [Row() for _ in range(VECTORS)]
        self.profile_table = [(1, TIME_THRESHOLD_MIN)] * (PROFILES * BANDS)
        self.enable = 0
        self.window = WINDOW_RESET
        self.tick = 0
        self.window_ticks = 0
        self.dropped = 0
        self.overruns = 0
        self.owed = 0
        self.ind_target = 0
        self.ind_index = 0
        self.ind_error = 0
        self.ind_data = [0, 0, 0, 0]
        self.checks = {}
        self.sweep_left = []
        self.instant_sweep = True
        self.fires = []

    # fire requests

    def fire(self, vector, count, cause):
        self.fires.append(Fire(vector, count, cause))

    def fires_of(self, vector):
        return [fire for fire in self.fires if fire.vector == vector]

    def reported(self, vector):
        return sum(fire.count for fire in self.fires_of(vector))

    def take_fires(self):
        fires = self.fires
        self.fires = []
        return fires

    # completions and doorbells

    def completion(self, queue, byte_count=0, error=False, solicited=False):
        self.completion_group(queue, [(byte_count, error, solicited)])

    def completion_group(self, queue, completions):
        if not completions:
            return
        if len(completions) > 1 and any(error for _, error, _ in completions):
            raise ModelError("error completions never merge")
        count = len(completions)
        error = completions[0][1]
        context = self.contexts[queue]
        if not self.enable or not (context.enable or error):
            self.dropped = saturate(self.dropped + count, 16)
            return

        byte_sum = sum(byte_count for byte_count, _, _ in completions)
        solicited = any(flag for _, _, flag in completions)
        if error:
            # an error on a disabled queue still reports, but leaves the context as it is
            if context.enable:
                context.pending = (context.pending + 1) % (1 << 16)
                context.pending_bytes = saturate(context.pending_bytes + byte_sum, 32)
            self.vector_event(0, Event(1, byte_sum, 0, solicited, True))
            return

        context.pending = (context.pending + count) % (1 << 16)
        context.pending_bytes = saturate(context.pending_bytes + byte_sum, 32)
        if context.arm:
            self.vector_event(context.vector, Event(count, byte_sum, count, solicited))
        else:
            context.notify = 1
            self.vector_event(context.vector, Event(count, byte_sum, 0, solicited))

    def doorbell(self, queue, operation, consumed=0):
        if not self.enable:
            return
        context = self.contexts[queue]
        if not context.enable:
            return
        if operation == OP_DISARM:
            context.arm = 0
            return
        if operation != OP_ARM:
            return

        remaining = (context.pending - consumed) % (1 << 16)
        notified = context.notify
        context.pending = remaining
        context.arm = 1
        context.notify = 0
        context.pending_bytes = 0
        if notified and remaining:
            self.vector_event(context.vector, Event(0, 0, 1))

    def accept_completion(self, word):
        self.completion(word & 0x7FF, word >> 16 & 0xFFFFFFFF, bool(word >> 48 & 1), bool(word >> 49 & 1))

    def accept_doorbell(self, word):
        self.doorbell(word & 0x7FF, word >> 11 & 3, word >> 16 & 0xFFFF)

    # vector rows

    def vector_event(self, vector, event):
        self.event_group(vector, [event])

    def event_group(self, vector, events):
        if vector == 0 and len(events) > 1:
            raise ModelError("events to vector 0 never merge")
        row = self.rows[vector]
        window_events = sum(event.window_events for event in events)
        window_bytes = sum(event.window_bytes for event in events)
        moderated = sum(event.moderated for event in events)
        solicited = any(event.solicited for event in events)
        error = any(event.error for event in events)
        row.window_events = saturate(row.window_events + window_events, 16)
        row.window_bytes = saturate(row.window_bytes + window_bytes, 24)

        if vector == 0:
            if error or moderated:
                self.fire(0, 1, CAUSE_ERROR)
            return
        if not moderated:
            return

        before = row.pending
        row.pending = saturate(before + moderated, 16)
        if row.pending >= row.effective_count_threshold() or solicited:
            self.fire(vector, row.pending, CAUSE_SOLICITED if solicited else CAUSE_COUNT)
            row.pending = 0
        elif before == 0:
            row.deadline = (self.tick + row.effective_time_threshold()) % TICK_RANGE
            if not row.in_heap:
                self.schedule(vector, row.deadline)
                row.in_heap = 1

    def schedule(self, vector, deadline):
        # the in-heap bit must keep every vector to a single deadline entry
        if vector == 0 or vector in self.checks:
            raise ModelError(f"second deadline entry for vector {vector}")
        self.checks[vector] = deadline

    def deadline_check(self, vector):
        row = self.rows[vector]
        if row.pending == 0:
            row.in_heap = 0
        elif deadline_passed(row.deadline, self.tick):
            self.fire(vector, row.pending, CAUSE_TIME)
            row.pending = 0
            row.in_heap = 0
        else:
            self.schedule(vector, row.deadline)

    def run_checks(self):
        due = sorted(vector for vector, deadline in self.checks.items() if deadline_passed(deadline, self.tick))
        for vector in due:
            del self.checks[vector]
            self.deadline_check(vector)

    # time and window close

    def advance(self, ticks=1, hold_checks=False):
        for _ in range(ticks):
            self.tick = (self.tick + 1) % TICK_RANGE
            self.window_ticks += 1
            if self.window_ticks >= self.window:
                self.window_ticks = 0
                self.window_close()
            if not hold_checks:
                self.run_checks()

    def window_close(self):
        if self.sweep_left:
            self.overruns = saturate(self.overruns + 1, 16)
            return
        self.sweep_left = list(range(VECTORS))
        if self.instant_sweep:
            self.sweep()

    def sweep(self, rows=None):
        count = len(self.sweep_left) if rows is None else rows
        for vector in self.sweep_left[:count]:
            self.close_row(self.rows[vector])
        del self.sweep_left[:count]

    def close_row(self, row):
        average = row.event_average - row.event_average // 8 + row.window_events // 8
        byte_average = row.byte_average - row.byte_average // 8 + row.window_bytes // 256 // 8
        band = (average.bit_length() - 1) // 2 if average else 0
        count_threshold, time_threshold = self.profile_table[row.profile * BANDS + band]
        row.event_average = average
        row.byte_average = byte_average
        row.band = band
        row.count_threshold = count_threshold
        row.time_threshold = time_threshold
        row.window_events = 0
        row.window_bytes = 0

    # registers

    def status(self):
        return 1 | int(bool(self.sweep_left)) << 1

    def read_register(self, address):
        address &= 0xFFC
        if address == REG_ID:
            return ID_VALUE, False
        if address == REG_CTRL:
            return self.enable, False
        if address == REG_WINDOW:
            return self.window, False
        if address == REG_STATUS:
            return self.status(), False
        if address == REG_DROPPED:
            return self.dropped, False
        if address == REG_OVERRUNS:
            return self.overruns, False
        if address == REG_OWED:
            return self.owed, False
        if address == REG_IND_TARGET:
            return self.ind_target | self.ind_index << 16, False
        if address == REG_IND_CMD:
            return self.ind_error << 30, False
        if address in REG_IND_DATA:
            return self.ind_data[REG_IND_DATA.index(address)], False
        if REG_PROFILE <= address <= REG_PROFILE_END:
            count_threshold, time_threshold = self.profile_table[(address - REG_PROFILE) // 4]
            return count_threshold | time_threshold << 16, False
        return 0, True

    def write_register(self, address, data, strobe=0xF):
        address &= 0xFFC
        mask = 0
        for byte in range(4):
            if strobe >> byte & 1:
                mask |= 0xFF << 8 * byte

        def merge(old):
            return (old & ~mask | data & mask) & 0xFFFFFFFF

        if address in (REG_ID, REG_STATUS):
            return False
        if address == REG_CTRL:
            self.enable = merge(self.enable) & 1
        elif address == REG_WINDOW:
            self.window = max(merge(self.window) & 0xFFFF, WINDOW_MIN)
        elif address == REG_DROPPED:
            self.dropped = 0
        elif address == REG_OVERRUNS:
            self.overruns = 0
        elif address == REG_OWED:
            self.owed = 0
        elif address == REG_IND_TARGET:
            value = merge(self.ind_target | self.ind_index << 16)
            self.ind_target = value & 1
            self.ind_index = value >> 16 & 0x7FF
        elif address == REG_IND_CMD:
            if strobe & 1:
                self.indirect(data & 3)
        elif address in REG_IND_DATA:
            slot = REG_IND_DATA.index(address)
            self.ind_data[slot] = merge(self.ind_data[slot])
        elif REG_PROFILE <= address <= REG_PROFILE_END:
            entry = (address - REG_PROFILE) // 4
            count_threshold, time_threshold = self.profile_table[entry]
            value = merge(count_threshold | time_threshold << 16)
            self.profile_table[entry] = (value & 0xFF, value >> 16 & 0x3FF)
        else:
            return True
        return False

    # indirect access

    def indirect(self, command):
        if command not in (COMMAND_READ, COMMAND_FIELD_WRITE, COMMAND_ROW_WRITE):
            return
        if self.ind_target == TARGET_VECTOR and self.ind_index >= VECTORS:
            self.ind_error = 1
            return
        if command == COMMAND_ROW_WRITE and self.enable:
            self.ind_error = 1
            return
        self.ind_error = 0

        data = self.ind_data
        if self.ind_target == TARGET_CONTEXT:
            context = self.contexts[self.ind_index]
            if command == COMMAND_READ:
                value = context.pack()
                self.ind_data = [value & 0xFFFFFFFF, value >> 32, 0, 0]
            elif command == COMMAND_FIELD_WRITE:
                context.enable = data[0] & 1
                context.vector = data[0] >> 3 & 0x3FF
            else:
                self.contexts[self.ind_index] = Context.unpack(data[0] | data[1] << 32)
            return

        row = self.rows[self.ind_index]
        if command == COMMAND_READ:
            value = row.pack()
            self.ind_data = [value >> 32 * word & 0xFFFFFFFF for word in range(4)]
        elif command == COMMAND_FIELD_WRITE:
            row.profile = data[2] >> 11 & 7
        else:
            written = Row.unpack(data[0] | data[1] << 32 | data[2] << 64 | data[3] << 96)
            written.pending = row.pending
            written.deadline = row.deadline
            written.in_heap = row.in_heap
            self.rows[self.ind_index] = written

