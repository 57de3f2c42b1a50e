"""Table builder"""

from collections import defaultdict, namedtuple

from model import layout
from model.codes import code_of
from model.lookup import Image
from model.routes import check_routes, format_route

Write = namedtuple("Write", "target row data")


class PlacementError(Exception):
    pass


# Logical tries

class Node:

    def __init__(self, depth, carried, values, children):
        self.depth = depth
        self.carried = carried
        self.values = values
        self.children = children

    def needed(self):
        return bool(self.children) or any(value != self.carried for value in self.values)


def front_trie(routes):
    """Leaf-pushed front trie. A slot's value is its next-hop row data (0 for no route)."""
    by_prefix = {}
    inner = set()
    for route in routes:
        length = route.length
        by_prefix[(length, route.prefix >> (32 - length))] = layout.pack_next_hop(route.next_hop)
        own_depth = 0 if length <= 4 else (length - 1) // 4
        for depth in range(own_depth):
            inner.add((depth, route.prefix >> (28 - 4 * depth)))

    def node(depth, base, carried):
        top = 4 * depth + 4
        bottom = 0 if depth == 0 else top - 3
        values = []
        children = {}
        for nibble in range(16):
            path = (base << 4) | nibble
            value = carried
            for length in range(top, bottom - 1, -1):
                found = by_prefix.get((length, path >> (top - length)))
                if found is not None:
                    value = found
                    break
            values.append(value)
            if (depth, path) in inner:
                child = node(depth + 1, path, value)
                if child.needed():
                    children[nibble] = child
        return Node(depth, carried, values, children)

    return node(0, 0, 0)


def merge(entries):
    """Keep, for each front key, the longest committed entry and any longer pending ones.

    A pending entry counts as absent here, so the committed route that it is going to replace stays in
    the group until the new route is committed.
    """
    longest = {}
    for key, length, _, pending in entries:
        if not pending and length > longest.get(key, 0):
            longest[key] = length
    return frozenset(entry for entry in entries if entry[1] >= longest.get(entry[0], 0))


class BackIndex:
    """Long routes by back prefix, and the back slots that have longer routes below them."""

    def __init__(self, routes):
        self.by_prefix = defaultdict(list)
        self.inner = set()
        for route in routes:
            back_length = route.length - 16
            back = route.prefix & 0xFFFF
            entry = (route.prefix >> 16, back_length, layout.pack_next_hop(route.next_hop), route.pending)
            self.by_prefix[(back_length, back >> (16 - back_length))].append(entry)
            own_depth = (back_length - 1) // 4
            for depth in range(own_depth):
                self.inner.add((depth, back >> (12 - 4 * depth)))

    def own(self, depth, path):
        """Entries of routes that end at this depth and cover the slot."""
        top = 4 * depth + 4
        entries = []
        for length in range(top - 3, top + 1):
            entries += self.by_prefix.get((length, path >> (top - length)), ())
        return entries

    def group(self, depth, path):
        """Group of a slot: every route that covers it, merged."""
        top = 4 * depth + 4
        entries = []
        for length in range(1, top + 1):
            entries += self.by_prefix.get((length, path >> (top - length)), ())
        return merge(entries)


def back_trie(routes):
    """Leaf-pushed back trie. A slot's value is its group, a frozenset of hash entry contents."""
    index = BackIndex(routes)

    def node(depth, base, carried):
        values = []
        children = {}
        for nibble in range(16):
            path = (base << 4) | nibble
            own = index.own(depth, path)
            value = merge(set(carried) | set(own)) if own else carried
            values.append(value)
            if (depth, path) in index.inner:
                child = node(depth + 1, path, value)
                if child.needed():
                    children[nibble] = child
        return Node(depth, carried, values, children)

    return node(0, 0, frozenset())


def group_edits(routes, image, scan):
    """New contents of live groups when the live back trie can stay as it is, else None.

    Every slot that ends a walk must want one content for its group, and no slot that ends a walk may
    need a child in the new table.
    """
    index = BackIndex(routes)
    wanted = {}

    def visit(depth, row, base, carried):
        target = layout.BACK_LEVELS[depth]
        child_bitmap, leaf_bitmap, child_base, leaf_base = layout.unpack_node(image.data(target, row), True)
        for nibble in range(16):
            path = (base << 4) | nibble
            below = leaf_bitmap & ((2 << nibble) - 1)
            group = (leaf_base + below.bit_count() - 1) % layout.GROUPS if below else carried
            if depth < 3 and (child_bitmap >> nibble) & 1:
                child = (child_base + (child_bitmap & ((1 << nibble) - 1)).bit_count()) & 0xFF
                if not visit(depth + 1, child & (0x7F if depth == 0 else 0xFF), path, group):
                    return False
                continue
            if (depth, path) in index.inner:
                return False
            content = index.group(depth, path)
            if group == 0:
                if content:
                    return False
            elif wanted.setdefault(group, content) != content:
                return False
        return True

    if not visit(0, 0, 0, 0):
        return None
    return {group: content for group, content in wanted.items() if content != frozenset(scan.entries[group])}


def runs(node):
    """Leaf bitmap and the content of each run start, in slot order."""
    leaf_bitmap = 0
    contents = []
    previous = node.carried
    for nibble, value in enumerate(node.values):
        if value != previous:
            leaf_bitmap |= 1 << nibble
            contents.append(value)
        previous = value
    return leaf_bitmap, contents


# Row and group allocation

class Allocator:
    """Places blocks of consecutive rows (or groups), reusing rows that already hold the wanted content.

    Live positions belong to the table that lookups see now and are never changed. A free position whose
    content already matches is claimed without a write.
    """

    def __init__(self, name, low, high, contents, live, blank):
        self.name = name
        self.low = low
        self.high = high
        self.content = list(contents)
        self.live = set(live)
        self.reserved = set()
        self.written = {}
        self.blank = blank
        self.index = defaultdict(set)
        for position in range(low, high):
            if self.content[position] != blank:
                self.index[self.content[position]].add(position)
        self.first_free = low

    def free(self, position):
        return position not in self.live and position not in self.reserved

    def cost(self, start, block):
        """(writes, positions claimed outside the live table) for a block at start, or None."""
        if start < self.low or start + len(block) > self.high:
            return None
        writes = 0
        claims = 0
        for offset, value in enumerate(block):
            position = start + offset
            if position not in self.live:
                claims += 1
            if self.content[position] == value:
                continue
            if not self.free(position):
                return None
            writes += 1
        return writes, claims

    def allocate(self, block):
        starts = set()
        for offset, value in enumerate(block):
            if value != self.blank:
                for position in self.index.get(value, ()):
                    starts.add(position - offset)
        best = None
        for start in sorted(starts):
            cost = self.cost(start, block)
            if cost is not None and (best is None or cost < best[0]):
                best = (cost, start)
                if cost == (0, 0):
                    break
        if best is None or best[0][0] > 0:
            start = self.first_fit(block)
            if start is not None:
                cost = self.cost(start, block)
                if best is None or cost < best[0]:
                    best = (cost, start)
        if best is None:
            raise PlacementError("%s: no room for a block of %d (%d positions, %d in use)" % (
                self.name, len(block), self.high - self.low, len(self.live | self.reserved)))
        self.claim(best[1], block)
        return best[1]

    def first_fit(self, block):
        while self.first_free < self.high and not self.free(self.first_free):
            self.first_free += 1
        for begin in (max(self.low, self.first_free - len(block) + 1), self.low):
            for start in range(begin, self.high - len(block) + 1):
                if self.cost(start, block) is not None:
                    return start
        return None

    def claim(self, start, block):
        for offset, value in enumerate(block):
            position = start + offset
            if position in self.live:
                continue
            self.reserved.add(position)
            old = self.content[position]
            if old != value:
                self.index[old].discard(position)
                if value != self.blank:
                    self.index[value].add(position)
                self.content[position] = value
                self.written[position] = value


# Hash placement

class HashWays:
    """Entries of every way, with entries already in the image movable too.

    Moving an entry of the image takes two writes: its copy goes in first, then the row that held it
    is rewritten. The duplicate gives the same result in between, because it holds the same length and
    next-hop index.
    """

    def __init__(self, image):
        self.ways = image.ways
        self.slots = {}
        self.initial = {}
        for way in range(self.ways):
            target = layout.HASH_BASE + way
            for row in range(layout.HASH_ROWS):
                data = image.data(target, row)
                self.initial[(way, row)] = data
                self.slots[(way, row)] = [("old", word) if layout.unpack_entry(word)[2] else None
                                          for word in layout.unpack_hash_row(data)]
        self.image = image
        self.changed = set()
        self.moves = []

    def retire(self, group, contents):
        """Mark entries of a live group to be removed by the last writes."""
        if not contents:
            return
        for bucket, slots in self.slots.items():
            for index, slot in enumerate(slots):
                if slot is None or slot[0] != "old":
                    continue
                key, entry_group, length, next_hop_index, pending = layout.unpack_entry(slot[1])
                content = (key, length, self.image.data(layout.NEXT_HOP, next_hop_index), pending)
                if entry_group == group and content in contents:
                    slots[index] = ("retired", slot[1])
                    self.changed.add(bucket)

    def buckets(self, slot):
        if slot[0] != "new":
            key, group = layout.unpack_entry(slot[1])[:2]
        else:
            key, group = slot[1][:2]
        return [(way, layout.hash_row(way, key, group)) for way in range(self.ways)]

    def load(self, bucket):
        return sum(slot is not None for slot in self.slots[bucket])

    def put(self, bucket, slot):
        slots = self.slots[bucket]
        slots[slots.index(None)] = slot
        self.changed.add(bucket)

    def insert(self, entry):
        new = ("new", entry)
        choices = self.buckets(new)
        open_buckets = [bucket for bucket in choices if self.load(bucket) < layout.ENTRIES_PER_ROW]
        if open_buckets:
            self.put(min(open_buckets, key=lambda bucket: (self.load(bucket), bucket[0])), new)
            return

        # Move entries aside, breadth first, to open a slot
        parent = {bucket: None for bucket in choices}
        queue = list(choices)
        head = 0
        while head < len(queue):
            bucket = queue[head]
            head += 1
            for index, slot in enumerate(self.slots[bucket]):
                for other in self.buckets(slot):
                    if other in parent:
                        continue
                    parent[other] = (bucket, index)
                    if self.load(other) < layout.ENTRIES_PER_ROW:
                        self.put(self.shift(other, parent), new)
                        return
                    queue.append(other)
        raise PlacementError("hash ways: no free place for entry front key 0x%04x group %d length %d "
                             "(%d ways, %d entries placed)" % (entry[0], entry[1], entry[2], self.ways,
                                                               self.count()))

    def shift(self, target, parent):
        """Move entries one step each along the search path and return the bucket left with a hole."""
        while parent[target] is not None:
            source, index = parent[target]
            moved = self.slots[source][index]
            self.slots[source][index] = None
            self.put(target, moved)
            if moved[0] != "new":
                self.moves.append((target, self.data(target)))
                self.moves.append((source, self.data(source)))
            target = source
        return target

    def count(self):
        return sum(slot is not None for slots in self.slots.values() for slot in slots)

    def data(self, bucket, retired=True):
        words = []
        for slot in self.slots[bucket]:
            if slot is None or (slot[0] == "retired" and not retired):
                words.append(0)
            elif slot[0] == "new":
                words.append(layout.pack_entry(*slot[1]))
            else:
                words.append(slot[1])
        return layout.pack_hash_row(words)

    def rows(self):
        """Row writes: moves of image entries in their order, new entries, then removals."""
        last = dict(self.initial)
        for bucket, data in self.moves:
            last[bucket] = data
            yield bucket, data
        for retired in (True, False):
            for bucket in sorted(self.changed):
                data = self.data(bucket, retired)
                if data != last[bucket]:
                    last[bucket] = data
                    yield bucket, data


# Image scan

class Scan:
    """Live rows, groups and entries of an image, found by walking it from both roots."""

    def __init__(self, image):
        self.image = image
        self.live = {target: set() for target in range(image.targets)}
        self.front_leaves = set()
        self.groups = set()
        self.trie(layout.FRONT_LEVELS, False, self.front_leaves)
        self.trie(layout.BACK_LEVELS, True, self.groups)
        self.live[layout.NEXT_HOP].update(self.front_leaves)

        self.entries = defaultdict(set)
        self.dirty_groups = set()
        self.stale = []
        for way in range(image.ways):
            target = layout.HASH_BASE + way
            for row in range(layout.HASH_ROWS):
                for word in layout.unpack_hash_row(image.data(target, row)):
                    key, group, length, index, pending = layout.unpack_entry(word)
                    if length == 0:
                        continue
                    if group in self.groups:
                        self.live[target].add(row)
                        self.live[layout.NEXT_HOP].add(index)
                        self.entries[group].add((key, length, image.data(layout.NEXT_HOP, index), pending))
                    else:
                        self.dirty_groups.add(group)
                        self.stale.append((target, row))
        self.live[layout.NEXT_HOP].discard(0)

    def trie(self, levels, back, leaves):
        modulus = 1024 if back else 256

        def visit(depth, row):
            target = levels[depth]
            self.live[target].add(row)
            child_bitmap, leaf_bitmap, child_base, leaf_base = layout.unpack_node(
                self.image.data(target, row), back)
            for offset in range(leaf_bitmap.bit_count()):
                leaves.add((leaf_base + offset) % modulus)
            if depth < 3:
                for offset in range(child_bitmap.bit_count()):
                    child = (child_base + offset) & (0x7F if depth == 0 else 0xFF)
                    visit(depth + 1, child)

        visit(0, 0)
        leaves.discard(0)


# Build

class Build:
    """Row writes that load a route set on top of an image, and the image after them."""

    def __init__(self, writes, image):
        self.writes = writes
        self.image = image

    def rows(self):
        return [(write.target, write.row, write.data) for write in self.writes]

    def codewords(self):
        return [(write.target, write.row, code_of(write.target).encode(write.data)) for write in self.writes]


def build(routes, ways=layout.DEFAULT_WAYS, base=None):
    """Place a route set. With a base image, only rows that the base does not use are written.

    On a live table the writes switch lookups from the old table to the new one at a root write, or
    group by group when only group contents change, so one build must change one trie only.
    """
    routes = list(routes)
    check_routes(routes)
    for route in routes:
        if route.pending and route.length <= 16:
            raise ValueError("%s: only routes longer than /16 can be pending" % format_route(route))
    image = base.copy() if base is not None else Image(ways)
    scan = Scan(image)

    # Seed allocators from the image
    nodes = {}
    for target in layout.FRONT_LEVELS[1:] + layout.BACK_LEVELS[1:]:
        rows = layout.target_rows(target)
        nodes[target] = Allocator(layout.target_name(target), 0, rows,
                                  [image.data(target, row) for row in range(rows)], scan.live[target], 0)
    next_hops = Allocator("next-hop table", 1, layout.NEXT_HOP_ROWS,
                          [image.data(layout.NEXT_HOP, row) for row in range(layout.NEXT_HOP_ROWS)],
                          scan.live[layout.NEXT_HOP], 0)
    group_contents = []
    for group in range(layout.GROUPS):
        if group in scan.groups:
            group_contents.append(frozenset(scan.entries[group]))
        elif group in scan.dirty_groups:
            group_contents.append(("dirty", group))
        else:
            group_contents.append(frozenset())
    groups = Allocator("groups", 1, layout.GROUPS, group_contents, scan.groups | scan.dirty_groups,
                       frozenset())

    def place(node, levels, leaves):
        child_bitmap = 0
        child_rows = []
        for nibble in sorted(node.children):
            child_bitmap |= 1 << nibble
            child_rows.append(place(node.children[nibble], levels, leaves))
        child_base = 0
        if child_rows:
            child_base = nodes[levels[node.depth + 1]].allocate(child_rows)
        leaf_bitmap, contents = runs(node)
        leaf_base = leaves.allocate(contents) if contents else 0
        return layout.pack_node(child_bitmap, leaf_bitmap, child_base, leaf_base)

    front_routes = [route for route in routes if route.length <= 16]
    back_routes = [route for route in routes if route.length > 16]
    front_root = place(front_trie(front_routes), layout.FRONT_LEVELS, next_hops)

    # Edit groups in place, else place a new back trie
    edits = group_edits(back_routes, image, scan) if base is not None else None
    if edits is None:
        back_root = place(back_trie(back_routes), layout.BACK_LEVELS, groups)
        edits = groups.written
    else:
        back_root = image.data(layout.BACK_ROOT, 0)

    # Add new entries, retire replaced ones
    ways_state = HashWays(image)
    for group in sorted(edits):
        old = frozenset(scan.entries[group]) if group in scan.groups else frozenset()
        for key, length, next_hop_data, pending in sorted(edits[group] - old):
            index = next_hops.allocate([next_hop_data])
            ways_state.insert((key, group, length, index, pending))
        ways_state.retire(group, old - edits[group])

    # Order writes, roots last
    writes = []
    for row, data in sorted(next_hops.written.items()):
        writes.append(Write(layout.NEXT_HOP, row, data))
    for (way, row), data in ways_state.rows():
        writes.append(Write(layout.HASH_BASE + way, row, data))
    for depth in (3, 2, 1):
        for levels in (layout.FRONT_LEVELS, layout.BACK_LEVELS):
            target = levels[depth]
            for row, data in sorted(nodes[target].written.items()):
                writes.append(Write(target, row, data))
    for target, data in ((layout.FRONT_ROOT, front_root), (layout.BACK_ROOT, back_root)):
        if data != image.data(target, 0):
            writes.append(Write(target, 0, data))

    for write in writes:
        image.write_data(*write)
    return Build(writes, image)


def cleanup(image):
    """Writes that remove hash entries whose group no walk reaches any more."""
    scan = Scan(image)
    writes = []
    for target, row in sorted(set(scan.stale)):
        words = []
        for word in layout.unpack_hash_row(image.data(target, row)):
            group = layout.unpack_entry(word)[1]
            words.append(word if group in scan.groups else 0)
        writes.append(Write(target, row, layout.pack_hash_row(words)))
    return writes


def usage(image):
    """Live rows, groups and entries of an image."""
    scan = Scan(image)
    figures = {}
    for target in range(2, image.targets):
        figures[layout.target_name(target)] = len(scan.live[target])
    figures["groups"] = len(scan.groups)
    figures["hash entries"] = sum(len(entries) for entries in scan.entries.values())
    return figures
