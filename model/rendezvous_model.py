from collections import deque

RAILS = 4
CONTEXTS = 256
MAX_STRIPES = 32
MAX_LENGTH = 1 << 31
WINDOW_DEPTH = 64
COMMAND_DEPTH = 32
RECORD_DEPTH = 64
OPCODE_RENDEZVOUS = 0x01

# REGISTER MAP
ENGINE_ID = 0x0000
RAIL_ENABLE = 0x0004
STRIPE_SIZE = 0x0008
RAIL_TIMEOUT = 0x000C
RAIL_WEIGHT = 0x0010
RAIL_RELEASE = 0x0014
ENGINE_STATUS = 0x0018
DESC_DROP_COUNT = 0x0020
RAIL_STALE_COUNT = 0x0024
RAIL_DUP_COUNT = 0x0034
PROGRESS_SELECT = 0x0100
PROGRESS_BYTES_LO = 0x0104
PROGRESS_BYTES_HI = 0x0108
PROGRESS_SEQUENCE = 0x010C

ENGINE_ID_VALUE = 0x52445A01
COUNTER_MAX = 0xFFFF

# RECORD STATUS
STATUS_SUCCESS = 0
STATUS_STRIPE_ERROR = 1
STATUS_DESCRIPTOR_ERROR = 2


class ModelError(Exception):
    """An event that the interface specification rules out or leaves undefined."""


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


# FIELD LAYOUTS

def decode_descriptor(word):
    return {
        "context": bits(word, 7, 0),
        "opcode": bits(word, 15, 8),
        "length": bits(word, 47, 16),
        "host_tag": bits(word, 111, 48),
        "reserved": word >> 112,
    }


def encode_descriptor(context, length, host_tag, opcode=OPCODE_RENDEZVOUS, reserved=0):
    return (context | opcode << 8 | length << 16 | host_tag << 48 | reserved << 112)


def encode_command(context, generation, stripe, exponent, byte_count):
    return (context | generation << 8 | stripe << 10 | exponent << 15
            | (byte_count - 1) << 20)


def decode_command(word):
    return {
        "context": bits(word, 7, 0),
        "generation": bits(word, 9, 8),
        "stripe": bits(word, 14, 10),
        "exponent": bits(word, 19, 15),
        "bytes": bits(word, 45, 20) + 1,
    }


def encode_completion(context, generation, stripe, byte_count, sequence=0, status=0):
    return (context | generation << 8 | stripe << 10 | status << 15
            | byte_count << 17 | sequence << 44)


def decode_completion(word):
    return {
        "context": bits(word, 7, 0),
        "generation": bits(word, 9, 8),
        "stripe": bits(word, 14, 10),
        "status": bits(word, 16, 15),
        "bytes": bits(word, 43, 17),
        "sequence": bits(word, 63, 44),
    }


def encode_record(host_tag, length, context, generation, status, exponent, stripes):
    return (host_tag | length << 64 | context << 96 | generation << 104
            | status << 106 | exponent << 108 | stripes << 113)


def decode_record(word):
    return {
        "host_tag": bits(word, 63, 0),
        "length": bits(word, 95, 64),
        "context": bits(word, 103, 96),
        "generation": bits(word, 105, 104),
        "status": bits(word, 107, 106),
        "exponent": bits(word, 112, 108),
        "stripes": bits(word, 118, 113),
    }


# STRIPE ARITHMETIC

def stripe_plan(length, stripe_size):
    """Exponent, stripe count and last stripe bytes of a message of legal length."""
    if not 0 <= length <= MAX_LENGTH:
        raise ModelError("length %d outside 0 to 2^31" % length)
    exponent = stripe_size
    while length > MAX_STRIPES << exponent:
        exponent += 1
    count = (length + (1 << exponent) - 1) >> exponent
    last = length - ((count - 1) << exponent) if count else 0
    return exponent, count, last


def stripe_bytes(length, exponent, count, stripe):
    if stripe < count - 1:
        return 1 << exponent
    return length - ((count - 1) << exponent)


class StripeRow:
    def __init__(self):
        self.rail = 0
        self.issued = False
        self.reissued = False
        self.held = False


class WindowEntry:
    def __init__(self, context, generation, length, host_tag, exponent, count, descriptor_error):
        self.context = context
        self.generation = generation
        self.length = length
        self.host_tag = host_tag
        self.exponent = exponent
        self.count = count
        self.descriptor_error = descriptor_error
        self.bitmap = 0
        self.remaining = count
        self.error = False
        self.rail_seen = 0
        self.rows = [StripeRow() for _ in range(count)]
        self.planned = 0
        self.done = count == 0

    def command(self, stripe):
        return encode_command(self.context, self.generation, stripe, self.exponent,
                              stripe_bytes(self.length, self.exponent, self.count, stripe))

    def record(self):
        if self.descriptor_error:
            status = STATUS_DESCRIPTOR_ERROR
        elif self.error:
            status = STATUS_STRIPE_ERROR
        else:
            status = STATUS_SUCCESS
        return encode_record(self.host_tag, self.length, self.context, self.generation,
                             status, self.exponent, self.count)


class RendezvousEngine:
    def __init__(self, window_depth=WINDOW_DEPTH):
        if not 48 <= window_depth <= 96:
            raise ModelError("window depth %d outside 48 to 96" % window_depth)
        self.window_depth = window_depth
        self.rail_up = [False] * RAILS
        # Progress words live in macros, which keep their contents through a core reset.
        self.progress = {}
        self.core_reset()

    # RESET

    def core_reset(self):
        self.rail_enable = 0xF
        self.stripe_size = 12
        self.rail_timeout = 0x010000
        self.rail_weight = 0x1111
        self.progress_select = 0
        self.progress_read = (0, 0)

        self.fenced = [True] * RAILS
        self.down_seen = [not up for up in self.rail_up]
        self.outstanding = [0] * RAILS
        self.commands = [deque() for _ in range(RAILS)]
        self.pin_held = [False] * RAILS

        self.generation = [0] * CONTEXTS
        self.busy = [False] * CONTEXTS
        self.window = [None] * self.window_depth
        self.intake = None
        self.planning = None
        self.current_rail = 0
        self.current_count = 0

        self.walk_pending = False
        self.walk_active = False
        self.walk_again = False
        self.walk_cursor = (0, 0)

        self.records = deque()
        self.drop_count = 0
        self.stale_count = [0] * RAILS
        self.dup_count = [0] * RAILS

    # REGISTER PORT

    def reg_read(self, address):
        """Returns (rdata, error)."""
        if address == ENGINE_ID:
            return ENGINE_ID_VALUE, False
        if address == RAIL_ENABLE:
            return self.rail_enable, False
        if address == STRIPE_SIZE:
            return self.stripe_size, False
        if address == RAIL_TIMEOUT:
            return self.rail_timeout, False
        if address == RAIL_WEIGHT:
            return self.rail_weight, False
        if address == RAIL_RELEASE:
            return (self._mask(self.fenced) | self._mask(self.down_seen) << 4), False
        if address == ENGINE_STATUS:
            return self.engine_status(), False
        if address == DESC_DROP_COUNT:
            return self.drop_count, False
        if RAIL_STALE_COUNT <= address < RAIL_STALE_COUNT + 16 and address % 4 == 0:
            return self.stale_count[(address - RAIL_STALE_COUNT) // 4], False
        if RAIL_DUP_COUNT <= address < RAIL_DUP_COUNT + 16 and address % 4 == 0:
            return self.dup_count[(address - RAIL_DUP_COUNT) // 4], False
        if address == PROGRESS_SELECT:
            return self.progress_select, False
        if address == PROGRESS_BYTES_LO:
            context = bits(self.progress_select, 7, 0)
            rail = bits(self.progress_select, 9, 8)
            self.progress_read = self.progress.get((rail, context), (0, 0))
            return bits(self.progress_read[0], 31, 0), False
        if address == PROGRESS_BYTES_HI:
            return bits(self.progress_read[0], 39, 32), False
        if address == PROGRESS_SEQUENCE:
            return self.progress_read[1], False
        return 0, True

    def reg_write(self, address, data):
        """Returns the error flag. A refused write changes nothing."""
        if address == RAIL_ENABLE:
            self.rail_enable = bits(data, 3, 0)
        elif address == STRIPE_SIZE:
            if not 6 <= bits(data, 4, 0) <= 26:
                return True
            self.stripe_size = bits(data, 4, 0)
        elif address == RAIL_TIMEOUT:
            self.rail_timeout = bits(data, 23, 0)
        elif address == RAIL_WEIGHT:
            if any(bits(data, 4 * r + 3, 4 * r) == 0 for r in range(RAILS)):
                return True
            self.rail_weight = bits(data, 15, 0)
        elif address == RAIL_RELEASE:
            return self._release(bits(data, 3, 0))
        elif address == DESC_DROP_COUNT:
            self.drop_count = 0
        elif RAIL_STALE_COUNT <= address < RAIL_STALE_COUNT + 16 and address % 4 == 0:
            self.stale_count[(address - RAIL_STALE_COUNT) // 4] = 0
        elif RAIL_DUP_COUNT <= address < RAIL_DUP_COUNT + 16 and address % 4 == 0:
            self.dup_count[(address - RAIL_DUP_COUNT) // 4] = 0
        elif address == PROGRESS_SELECT:
            self.progress_select = bits(data, 9, 0)
        else:
            return True
        self._advance()
        return False

    def engine_status(self):
        entries = sum(entry is not None for entry in self.window)
        walking = self.walk_pending or self.walk_active
        return (self._mask(self.rail_up) | walking << 4 | entries << 8
                | len(self.records) << 16)

    def _release(self, request):
        # Every named fenced rail must pass, or the whole write is refused.
        # A one for a rail that is not fenced is ignored.
        for rail in range(RAILS):
            if request >> rail & 1 and self.fenced[rail]:
                if not (self.down_seen[rail] and self.rail_up[rail]):
                    return True
        for rail in range(RAILS):
            if request >> rail & 1 and self.fenced[rail]:
                self.fenced[rail] = False
                self.down_seen[rail] = False
        self._advance()
        return False

    @staticmethod
    def _mask(flags):
        return sum(1 << i for i, flag in enumerate(flags) if flag)

    # RAIL STATUS AND FENCES

    def set_rail_up(self, rail, up):
        was_up = self.rail_up[rail]
        self.rail_up[rail] = up
        if not up:
            if self.fenced[rail]:
                self.down_seen[rail] = True
                self.commands[rail].clear()
                self.pin_held[rail] = False
            elif was_up:
                self._fence(rail)
        self._advance()

    def rail_timer_expired(self, rail):
        if self.rail_timeout == 0:
            raise ModelError("rail timer expired while disabled")
        # The timer also runs while a command waits at the pins, so that a rail that stops
        # taking commands is fenced.
        if self.fenced[rail] or (self.outstanding[rail] == 0 and not self.commands[rail]):
            raise ModelError("rail %d timer expired with nothing outstanding" % rail)
        self._fence(rail)
        self._advance()

    def _fence(self, rail):
        self.fenced[rail] = True
        self.down_seen[rail] = not self.rail_up[rail]
        self.outstanding[rail] = 0

        # The command already in the output register stays on the pins while the rail is up.
        queue = self.commands[rail]
        head = queue[0] if queue and self.rail_up[rail] else None
        queue.clear()
        if head is not None:
            queue.append(head)
        self.pin_held[rail] = head is not None

        # The rail's stripes are held now, those of the message being planned included,
        # because the rail can be released before the walk reaches them.
        for entry in self.window:
            if entry is None or entry.done:
                continue
            for stripe in range(entry.planned):
                row = entry.rows[stripe]
                if row.issued and row.rail == rail and not entry.bitmap >> stripe & 1:
                    row.held = True

        if self.walk_active:
            self.walk_again = True
        else:
            self.walk_pending = True

    # WEST SIDE

    def desc_ready(self):
        walking = self.walk_pending or self.walk_active
        free = any(entry is None for entry in self.window)
        return self.intake is None and free and not walking

    def offer_descriptor(self, word):
        """Returns 'stalled' (not taken), 'dropped', 'error' or 'accepted'."""
        if not self.desc_ready():
            return "stalled"
        descriptor = decode_descriptor(word)
        context = descriptor["context"]
        if self.busy[context]:
            self.drop_count = min(self.drop_count + 1, COUNTER_MAX)
            return "dropped"

        index = self.window.index(None)
        length = descriptor["length"]
        bad = (descriptor["opcode"] != OPCODE_RENDEZVOUS or length > MAX_LENGTH
               or descriptor["reserved"] != 0)
        self.busy[context] = True
        if bad:
            entry = WindowEntry(context, self.generation[context], length,
                                descriptor["host_tag"], 0, 0, True)
            self.window[index] = entry
            self._advance()
            return "error"

        self.generation[context] = (self.generation[context] + 1) % 4
        exponent, count, _ = stripe_plan(length, self.stripe_size)
        entry = WindowEntry(context, self.generation[context], length,
                            descriptor["host_tag"], exponent, count, False)
        self.window[index] = entry
        if count:
            self.intake = entry
        self._advance()
        return "accepted"

    def pop_record(self):
        if not self.records:
            return None
        record = self.records.popleft()
        self._advance()
        return record

    # EAST SIDE

    def peek_command(self, rail):
        queue = self.commands[rail]
        return queue[0] if queue else None

    def take_command(self, rail):
        queue = self.commands[rail]
        if not queue:
            return None
        command = queue.popleft()
        if self.fenced[rail]:
            self.pin_held[rail] = False
        else:
            self.outstanding[rail] += 1
        self._advance()
        return command

    def complete(self, batch):
        """Takes one cycle of completions, a dict of rail to 64-bit word."""
        for rail in sorted(batch):
            self._merge(rail, decode_completion(batch[rail]))
        self._advance()

    def _merge(self, rail, completion):
        entry = None
        if not self.fenced[rail]:
            for candidate in self.window:
                if (candidate is not None and candidate.context == completion["context"]
                        and candidate.generation == completion["generation"]):
                    entry = candidate
                    break
        if entry is None:
            self.stale_count[rail] = min(self.stale_count[rail] + 1, COUNTER_MAX)
            return

        stripe = completion["stripe"]
        if stripe >= entry.count:
            raise ModelError("completion for stripe %d of a %d-stripe message"
                             % (stripe, entry.count))
        if completion["status"] != 0:
            entry.error = True
        if entry.bitmap >> stripe & 1:
            self.dup_count[rail] = min(self.dup_count[rail] + 1, COUNTER_MAX)
            return

        entry.bitmap |= 1 << stripe
        entry.remaining -= 1
        entry.done = entry.remaining == 0
        self.outstanding[rail] = max(self.outstanding[rail] - 1, 0)

        key = (rail, entry.context)
        total = 0
        if entry.rail_seen >> rail & 1:
            total = self.progress.get(key, (0, 0))[0]
        entry.rail_seen |= 1 << rail
        total = (total + completion["bytes"]) % (1 << 40)
        self.progress[key] = (total, completion["sequence"])

    # PLANNER, WALK AND RECORDS

    def _advance(self):
        while self._step():
            pass
        self._queue_records()

    def _step(self):
        if self.planning is not None:
            return self._plan_stripe()
        if self.walk_pending or self.walk_active:
            return self._walk_stripe()
        if self.intake is not None:
            self.planning = self.intake
            self.intake = None
            return True
        return False

    def _weight(self, rail):
        return bits(self.rail_weight, 4 * rail + 3, 4 * rail)

    def _eligible(self, rail):
        return bool(self.rail_enable >> rail & 1) and self.rail_up[rail] and not self.fenced[rail]

    def _choose_rail(self):
        rail = self.current_rail
        if self._eligible(rail) and self.current_count < self._weight(rail):
            self.current_count += 1
            return rail
        for step in range(1, RAILS + 1):
            rail = (self.current_rail + step) % RAILS
            if self._eligible(rail):
                self.current_rail = rail
                self.current_count = 1
                return rail
        return None

    def _blocked(self):
        return any(len(queue) > COMMAND_DEPTH for queue in self.commands)

    def _send(self, entry, stripe, rail):
        row = entry.rows[stripe]
        row.rail = rail
        self.commands[rail].append(entry.command(stripe))

    def _plan_stripe(self):
        if self._blocked():
            return False
        entry = self.planning
        rail = self._choose_rail()
        if rail is None:
            return False
        stripe = entry.planned
        entry.rows[stripe].issued = True
        self._send(entry, stripe, rail)
        entry.planned += 1
        if entry.planned == entry.count:
            self.planning = None
        return True

    def _walk_stripe(self):
        if not self.walk_active:
            self.walk_active = True
            self.walk_pending = False
            self.walk_cursor = (0, 0)
        if self._blocked():
            return False

        index, stripe = self.walk_cursor
        while index < self.window_depth:
            entry = self.window[index]
            if entry is not None:
                while stripe < entry.count:
                    row = entry.rows[stripe]
                    if row.held and not entry.bitmap >> stripe & 1:
                        rail = self._choose_rail()
                        if rail is None:
                            self.walk_cursor = (index, stripe)
                            return False
                        row.reissued = True
                        row.held = False
                        self._send(entry, stripe, rail)
                        self.walk_cursor = (index, stripe + 1)
                        return True
                    stripe += 1
            index += 1
            stripe = 0

        self.walk_active = False
        if self.walk_again:
            self.walk_again = False
            self.walk_pending = True
        return True

    def _queue_records(self):
        for index, entry in enumerate(self.window):
            if entry is None or not entry.done:
                continue
            if len(self.records) >= RECORD_DEPTH:
                break
            self.records.append(entry.record())
            self.window[index] = None
            self.busy[entry.context] = False
