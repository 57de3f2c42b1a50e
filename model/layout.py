"""Targets, row formats and hash matrices"""

FRONT_ROOT = 0
BACK_ROOT = 1
FRONT_LEVELS = (0, 2, 3, 4)
BACK_LEVELS = (1, 5, 6, 7)
NEXT_HOP = 8
HASH_BASE = 9

DEFAULT_WAYS = 5
WAY_RANGE = (3, 4, 5)

NEXT_HOP_ROWS = 256
GROUPS = 1024
HASH_ROWS = 256
ENTRIES_PER_ROW = 3


def level_rows(level):
    return (1, 128, 256, 256)[level]


def target_rows(target, ways=DEFAULT_WAYS):
    if target in (FRONT_ROOT, BACK_ROOT):
        return 1
    if target in (2, 5):
        return 128
    if HASH_BASE <= target < HASH_BASE + ways:
        return HASH_ROWS
    return 256


def target_code(target):
    if target <= 7:
        return "node"
    if target == NEXT_HOP:
        return "next_hop"
    return "hash"


def target_name(target):
    names = {0: "front root", 1: "back root", 2: "front level 1", 3: "front level 2", 4: "front level 3",
             5: "back level 1", 6: "back level 2", 7: "back level 3", 8: "next-hop table"}
    return names.get(target, "hash way %d" % (target - HASH_BASE))


# Node rows

def pack_node(child_bitmap, leaf_bitmap, child_base, leaf_base):
    return child_bitmap | (leaf_bitmap << 16) | (child_base << 32) | (leaf_base << 40)


def unpack_node(data, back):
    child_bitmap = data & 0xFFFF
    leaf_bitmap = (data >> 16) & 0xFFFF
    child_base = (data >> 32) & 0xFF
    leaf_base = (data >> 40) & (0x3FF if back else 0xFF)
    return child_bitmap, leaf_bitmap, child_base, leaf_base


# Next-hop rows

ROUTE_BIT = 1 << 24


def pack_next_hop(next_hop):
    """Row data for a next hop, or the no-route row for None."""
    if next_hop is None:
        return 0
    return ROUTE_BIT | (next_hop & 0xFFFFFF)


def unpack_next_hop(data):
    if data & ROUTE_BIT:
        return data & 0xFFFFFF
    return None


# Hash rows

def pack_entry(front_key, group, back_length, next_hop_index, pending=False):
    return (front_key | (group << 16) | (back_length << 26) | (next_hop_index << 31)
            | (int(bool(pending)) << 39))


def unpack_entry(word):
    return (word & 0xFFFF, (word >> 16) & 0x3FF, (word >> 26) & 0x1F, (word >> 31) & 0xFF,
            bool((word >> 39) & 1))


def pack_hash_row(entries):
    data = 0
    for index, word in enumerate(entries):
        data |= word << (40 * index)
    return data


def unpack_hash_row(data):
    return [(data >> (40 * index)) & ((1 << 40) - 1) for index in range(ENTRIES_PER_ROW)]


# Hash matrices, eight masks a way

HASH_MATRICES = (
    (0x3a3bf14, 0x116bdb2, 0x07ac2fe, 0x3629cac, 0x1685798, 0x1207762, 0x16d81b0, 0x243a7ae),
    (0x17a50ba, 0x20ed6c8, 0x2871774, 0x1837d12, 0x0ccf6e0, 0x0ca185e, 0x3565c6a, 0x0ff81f8),
    (0x0031dbe, 0x202d56c, 0x12c57ca, 0x26f5c58, 0x1eba604, 0x3525e70, 0x152b19c, 0x32c477a),
    (0x0a8ade8, 0x0373aa6, 0x23a9b32, 0x132787e, 0x25dce2c, 0x23dde8a, 0x04cd956, 0x03af4e2),
    (0x2f190aa, 0x1b98d76, 0x0b557e4, 0x3ca8e50, 0x357554e, 0x2ced768, 0x0d278b2, 0x2ef6c0a),
)


def hash_row(way, front_key, group):
    vector = (front_key << 10) | group
    row = 0
    for bit, mask in enumerate(HASH_MATRICES[way]):
        row |= ((vector & mask).bit_count() & 1) << bit
    return row
