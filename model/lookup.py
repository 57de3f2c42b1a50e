"""Row images and the slot-accurate lookup"""

from collections import namedtuple

from model import layout
from model.codes import CORRECTED, UNCORRECTABLE, code_of

Result = namedtuple("Result", "hit error next_hop corrected uncorrected used")
Key = namedtuple("Key", "address")
Bubble = namedtuple("Bubble", "target row codeword")


class Image:
    """Codewords of every memory of one replica, all zero after init."""

    def __init__(self, ways=layout.DEFAULT_WAYS):
        if ways not in layout.WAY_RANGE:
            raise ValueError("hash ways must be 3, 4 or 5, not %d" % ways)
        self.ways = ways
        self.targets = layout.HASH_BASE + ways
        self.codewords = {target: [0] * layout.target_rows(target, ways) for target in range(self.targets)}
        self.decoded = {}

    def copy(self):
        other = Image(self.ways)
        other.codewords = {target: list(rows) for target, rows in self.codewords.items()}
        other.decoded = dict(self.decoded)
        return other

    def write(self, target, row, codeword):
        """Apply one bubble. Returns False for a target that the replica ignores."""
        if target >= self.targets:
            return False
        rows = self.codewords[target]
        row &= len(rows) - 1
        rows[row] = codeword
        self.decoded.pop((target, row), None)
        return True

    def write_data(self, target, row, data):
        return self.write(target, row, code_of(target).encode(data))

    def read(self, target, row):
        location = (target, row)
        if location not in self.decoded:
            self.decoded[location] = code_of(target).decode(self.codewords[target][row])
        return self.decoded[location]

    def data(self, target, row):
        return self.read(target, row)[0]


def walk(image, levels, nibbles, back, used):
    """Walk one trie and return its leaf index (next-hop index or group)."""
    modulus = 1024 if back else 256
    carried = 0
    row = 0
    for depth, target in enumerate(levels):
        data, status = image.read(target, row)
        used.append((target, row, status))
        child_bitmap, leaf_bitmap, child_base, leaf_base = layout.unpack_node(data, back)
        nibble = nibbles[depth]

        # Find the run of the nibble
        below = leaf_bitmap & ((2 << nibble) - 1)
        if below:
            run = (leaf_base + below.bit_count() - 1) % modulus
        else:
            run = carried

        # Descend on a child bit
        if depth < 3 and (child_bitmap >> nibble) & 1:
            row = (child_base + (child_bitmap & ((1 << nibble) - 1)).bit_count()) & 0xFF
            if depth == 0:
                row &= 0x7F
            carried = run
            continue
        return run
    raise AssertionError("walk ran past level 3")


def nibbles_of(half):
    return [(half >> shift) & 0xF for shift in (12, 8, 4, 0)]


def lookup(image, address, b0=False):
    """Result of one key on the current image. With b0, a pending entry never hits."""
    used = []
    front_key = address >> 16
    front_index = walk(image, layout.FRONT_LEVELS, nibbles_of(front_key), False, used)
    group = walk(image, layout.BACK_LEVELS, nibbles_of(address & 0xFFFF), True, used)

    # Compare entries, longest wins
    best_length = 0
    best_index = 0
    if group != 0:
        for way in range(image.ways):
            target = layout.HASH_BASE + way
            row = layout.hash_row(way, front_key, group)
            data, status = image.read(target, row)
            used.append((target, row, status))
            for word in layout.unpack_hash_row(data):
                entry_key, entry_group, length, index, pending = layout.unpack_entry(word)
                if length == 0 or entry_key != front_key or entry_group != group:
                    continue
                if b0 and pending:
                    continue
                if length > best_length:
                    best_length = length
                    best_index = index
    final_index = best_index if best_length else front_index

    # Read the next-hop row
    route = False
    next_hop = 0
    if final_index != 0:
        data, status = image.read(layout.NEXT_HOP, final_index)
        used.append((layout.NEXT_HOP, final_index, status))
        route = bool(data & layout.ROUTE_BIT)
        next_hop = data & 0xFFFFFF

    corrected = sorted({target for target, _, status in used if status == CORRECTED})
    uncorrected = sorted({target for target, _, status in used if status == UNCORRECTABLE})
    error = bool(uncorrected)
    hit = route and not error
    return Result(hit, error, next_hop if hit else 0, corrected, uncorrected,
                  [(target, row) for target, row, _ in used])


def replay(image, slots, b0=False):
    """Run keys and bubbles in slot order and return one result per key.

    Every slot is one lookup slot of the replica, so a bubble's write is seen by every key after it and by
    none before it.
    """
    results = []
    for slot in slots:
        if isinstance(slot, Bubble):
            image.write(slot.target, slot.row, slot.codeword)
        else:
            address = slot.address if isinstance(slot, Key) else slot
            results.append(lookup(image, address, b0))
    return results

