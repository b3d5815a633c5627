# AON matcher reference model

import sys
from dataclasses import dataclass

SERIES = 128
STORE_ENTRIES = 512
STAMP_MASK = (1 << 22) - 1

# Largest size of an add, or None where every size from 1 is taken
MAX_ADD_SIZE = None

# Packet types
EVENT_TYPE = 0b01
ADD = 1
CANCEL = 2
SET_PARTITION = 4
HALT = 5
RESUME = 6

# Record types
LEG_TYPE = 0b01
STATUS_TYPE = 0b10

# Status codes
STORE_FULL = 1
CANCELLED = 2
NOT_FOUND = 3
BAD_SIZE = 4
BAD_LIMIT = 5
BAD_ORDER = 6
BAD_EVENT = 7
BAD_LEVEL = 8
OVERFLOW = 9

STATUS_NAMES = {
    STORE_FULL: "STORE_FULL",
    CANCELLED: "CANCELLED",
    NOT_FOUND: "NOT_FOUND",
    BAD_SIZE: "BAD_SIZE",
    BAD_LIMIT: "BAD_LIMIT",
    BAD_ORDER: "BAD_ORDER",
    BAD_EVENT: "BAD_EVENT",
    BAD_LEVEL: "BAD_LEVEL",
    OVERFLOW: "OVERFLOW",
}


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def wrap32(value):
    """Return the value wrapped to signed 32 bits and whether it had left the range."""
    wrapped = signed32(value)
    return wrapped, wrapped != value


# Packet builders

def event(series, side, level, quantity, sequence=0, reserved=0, kind=EVENT_TYPE):
    return ((kind & 0x3) << 94
            | (reserved & 0x1FFFF) << 77
            | (series & 0x7F) << 70
            | (side & 1) << 69
            | (level & 0x1F) << 64
            | (sequence & 0xFFFFFFFF) << 32
            | (quantity & 0xFFFFFFFF))


def order_packet(kind, series=0, side=0, limit=0, size=0, order_id=0):
    return ((kind & 0x7) << 93
            | (series & 0x7F) << 86
            | (side & 1) << 85
            | (limit & 0x1F) << 80
            | (size & 0xFFFFFFFF) << 48
            | (order_id & 0xFFFFFFFFFFFF))


def add(series, side, limit, size, order_id):
    return order_packet(ADD, series, side, limit, size, order_id)


def cancel(series, side, order_id):
    return order_packet(CANCEL, series, side, order_id=order_id)


def set_partition(number):
    return order_packet(SET_PARTITION, size=number)


def halt(series):
    return order_packet(HALT, series)


def resume(series):
    return order_packet(RESUME, series)


# Packet and record decoders

def decode_event(packet):
    return {
        "quantity": signed32(field(packet, 0, 32)),
        "sequence": field(packet, 32, 32),
        "level": field(packet, 64, 5),
        "side": field(packet, 69, 1),
        "series": field(packet, 70, 7),
        "reserved": field(packet, 77, 17),
        "type": field(packet, 94, 2),
    }


def decode_order(packet):
    return {
        "order_id": field(packet, 0, 48),
        "size": field(packet, 48, 32),
        "limit": field(packet, 80, 5),
        "side": field(packet, 85, 1),
        "series": field(packet, 86, 7),
        "type": field(packet, 93, 3),
    }


def decode_record(record):
    fields = {
        "type": field(record, 126, 2),
        "partition": field(record, 121, 5),
        "series": field(record, 114, 7),
        "side": field(record, 113, 1),
        "level": field(record, 108, 5),
        "stamp": field(record, 80, 22),
        "order_id": field(record, 32, 48),
        "quantity": field(record, 0, 32),
    }
    if fields["type"] == LEG_TYPE:
        fields["last"] = field(record, 107, 1)
        fields["leg"] = field(record, 102, 5)
    else:
        fields["overflow"] = field(record, 107, 1)
        fields["code"] = field(record, 102, 5)
    return fields


def format_record(record):
    fields = decode_record(record)
    if fields["type"] == LEG_TYPE:
        head = f"leg {fields['leg']}{' last' if fields['last'] else ''}"
    elif fields["type"] == STATUS_TYPE:
        name = STATUS_NAMES.get(fields["code"], f"code {fields['code']}")
        head = f"status {name}{' overflow' if fields['overflow'] else ''}"
    else:
        head = f"type {fields['type']}"
    return (f"{head} series={fields['series']} side={fields['side']} level={fields['level']}"
            f" quantity={fields['quantity']} order_id={fields['order_id']:#x}"
            f" stamp={fields['stamp']:#x} partition={fields['partition']}")


def leg_record(partition, series, side, level, last, leg, stamp, order_id, quantity):
    return (LEG_TYPE << 126
            | partition << 121
            | series << 114
            | side << 113
            | level << 108
            | last << 107
            | leg << 102
            | stamp << 80
            | order_id << 32
            | (quantity & 0xFFFFFFFF))


def status_record(partition, series, side, level, overflow, code, stamp, order_id, quantity):
    return (STATUS_TYPE << 126
            | partition << 121
            | series << 114
            | side << 113
            | level << 108
            | overflow << 107
            | code << 102
            | stamp << 80
            | order_id << 32
            | (quantity & 0xFFFFFFFF))


@dataclass
class Entry:
    order_id: int
    size: int
    limit: int


class AonModel:
    """Processes packets one at a time in acceptance order and returns the records."""

    def __init__(self, levels=32, max_size=MAX_ADD_SIZE):
        if levels % 4 or not 24 <= levels <= 32:
            raise ValueError(f"LEVELS must be a multiple of 4 from 24 to 32, not {levels}")
        if max_size is not None and not 1 <= max_size <= 0xFFFFFFFF:
            raise ValueError(f"the largest add size must lie from 1 to 2**32 - 1, not {max_size}")
        self.levels = levels
        self.max_size = max_size
        self.reset()

    def reset(self):
        self.rows = {}
        self.lists = {}
        self.in_use = 0
        self.partition = 0
        self.halted = [False] * SERIES
        self.overflow = 0
        self.stamp = 0
        self.last_walk = []

    # State inspection

    def depth(self, series, side):
        return list(self.rows.get((series, side), [0] * self.levels))

    def resting(self, series, side):
        return [(entry.order_id, entry.size, entry.limit)
                for entry in self.lists.get((series, side), [])]

    def free_entries(self):
        return STORE_ENTRIES - self.in_use

    # Fit rule and fill

    def _row(self, series, side):
        return self.rows.setdefault((series, side), [0] * self.levels)

    def fits(self, row, size, limit):
        if size > row[limit]:
            return False
        return all(row[level] >= row[level - 1] for level in range(1, limit + 1))

    def _fire(self, series, order_side, entry, row):
        size = entry.size
        records = []
        takes = []
        previous = 0
        for level in range(self.levels):
            if level <= entry.limit:
                target = min(max(row[level], 0), size)
                if target != previous:
                    takes.append((level, target - previous))
                previous = target
            else:
                target = size
            row[level], wrapped = wrap32(row[level] - target)
            if wrapped:
                self.overflow = 1
        for leg, (level, quantity) in enumerate(takes):
            last = 1 if leg == len(takes) - 1 else 0
            records.append(leg_record(self.partition, series, order_side, level, last, leg,
                                      self.stamp, entry.order_id, quantity))
        return records

    def _walk(self, series, order_side):
        row = self._row(series, 1 - order_side)
        entries = self.lists.get((series, order_side), [])
        records = []
        kept = []
        for entry in entries:
            fit = self.fits(row, entry.size, entry.limit)
            self.last_walk.append(fit)
            if fit:
                records += self._fire(series, order_side, entry, row)
                self.in_use -= 1
            else:
                kept.append(entry)
        entries[:] = kept
        return records

    # Event link

    def event(self, packet):
        fields = decode_event(packet)
        series = fields["series"]
        side = fields["side"]
        level = fields["level"]
        quantity = fields["quantity"]
        self.last_walk = []

        def status(code):
            return status_record(self.partition, series, side, level, self.overflow, code,
                                 self.stamp, fields["sequence"], quantity)

        # Reject malformed events
        if fields["type"] != EVENT_TYPE or fields["reserved"]:
            return [status(BAD_EVENT)]
        if level >= self.levels:
            return [status(BAD_LEVEL)]

        # Apply the quantity
        self.stamp = fields["sequence"] & STAMP_MASK
        records = []
        row = self._row(series, side)
        overflowed = False
        for index in range(level, self.levels):
            row[index], wrapped = wrap32(row[index] + quantity)
            overflowed |= wrapped
        if overflowed:
            self.overflow = 1
            records.append(status(OVERFLOW))

        # Walk the opposite list
        if quantity > 0 and not self.halted[series]:
            records += self._walk(series, 1 - side)
        return records

    # Order link

    def order(self, packet):
        fields = decode_order(packet)
        kind = fields["type"]
        self.last_walk = []
        if kind == ADD:
            return self._add(fields)
        if kind == CANCEL:
            return self._cancel(fields)
        if kind == SET_PARTITION:
            self.partition = fields["size"] & 0x1F
            return []
        if kind == HALT:
            self.halted[fields["series"]] = True
            return []
        if kind == RESUME:
            series = fields["series"]
            self.halted[series] = False
            return self._walk(series, 0) + self._walk(series, 1)
        return [self._order_status(fields, BAD_ORDER)]

    def _order_status(self, fields, code, quantity=None, level=None):
        return status_record(self.partition, fields["series"], fields["side"],
                             fields["limit"] if level is None else level,
                             self.overflow, code, self.stamp, fields["order_id"],
                             fields["size"] if quantity is None else quantity)

    def _add(self, fields):
        series = fields["series"]
        side = fields["side"]

        # Reject malformed adds
        too_large = self.max_size is not None and fields["size"] > self.max_size
        if fields["size"] == 0 or too_large:
            return [self._order_status(fields, BAD_SIZE)]
        if fields["limit"] >= self.levels:
            return [self._order_status(fields, BAD_LIMIT)]

        # Fire at once when it fits
        entry = Entry(fields["order_id"], fields["size"], fields["limit"])
        row = self._row(series, 1 - side)
        if not self.halted[series]:
            fit = self.fits(row, entry.size, entry.limit)
            self.last_walk.append(fit)
            if fit:
                return self._fire(series, side, entry, row)

        # Rest at the tail
        if self.in_use == STORE_ENTRIES:
            return [self._order_status(fields, STORE_FULL)]
        self.lists.setdefault((series, side), []).append(entry)
        self.in_use += 1
        return []

    def _cancel(self, fields):
        entries = self.lists.get((fields["series"], fields["side"]), [])
        for index, entry in enumerate(entries):
            if entry.order_id == fields["order_id"]:
                del entries[index]
                self.in_use -= 1
                return [self._order_status(fields, CANCELLED, entry.size, entry.limit)]
        return [self._order_status(fields, NOT_FOUND, 0, 0)]


# Port timing, in edges from an acceptance edge, with leg_ready high

STATUS_CYCLES = 8
PARTITION_CYCLES = 14


def unlinks(walk):
    """Count the runs of fired orders that have a surviving order before and after them."""
    count = 0
    survivor = False
    in_run = False
    for fit in walk:
        if fit:
            in_run = survivor
        else:
            count += in_run
            in_run = False
            survivor = True
    return count


def cancel_record_edge(accepted, compared, walk_accepted=None, judged=0):
    """Give the edge of a cancel's status record.

    compared is the number of resting orders that the search compares. An
    event accepted on walk_accepted, whose walk on another list judged that
    many orders and fired none, can hold the search back.
    """
    edge = accepted + STATUS_CYCLES + compared
    if walk_accepted is not None:
        edge = max(edge, walk_accepted + STATUS_CYCLES + max(judged, 2) + compared)
    return edge


def partition_record_edge(accepted, walk_accepted, walk):
    """Give the edge of a rejected order packet's record behind a set-partition packet.

    Both follow an event accepted on walk_accepted, whose walk judged the
    orders of walk (one fit flag each) with a single leg for every fill.
    """
    drained = walk_accepted + PARTITION_CYCLES + len(walk)
    if any(walk):
        drained += 1 + 2 * unlinks(walk)
    return max(accepted + STATUS_CYCLES, drained)


def replay(stim_lines, levels=32, max_size=MAX_ADD_SIZE):
    """Give the expected record lines of a stimulus file's lines."""
    model = AonModel(levels, max_size)
    lines = []
    for line in stim_lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "E":
            records = model.event(int(words[1], 16))
        elif words[0] == "O":
            records = model.order(int(words[1], 16))
        elif words[0] == "R":
            model.reset()
            lines.append("R")
            continue
        else:
            continue
        lines += [f"{record:032x}" for record in records]
    return lines


# Print the expected records of a stimulus file
if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: aon_model.py NAME.stim")
    with open(sys.argv[1]) as stim:
        for line in replay(stim):
            print(line if line == "R" else f"{line}  {format_record(int(line, 16))}")
