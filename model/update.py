"""Update sequencing"""

from collections import defaultdict

from model.builder import build, cleanup
from model.lookup import lookup
from model.routes import Reference, format_address


class UpdateError(Exception):
    pass


def plan(routes_a, routes_b):
    """Route sets to pass through from A to B.

    New and changed routes go in first, longest first, then removed routes, shortest first. Each step
    touches one prefix length, so it changes one trie only, and every key's longest match in each step
    is its match in A or in B.
    """
    table_a = {(route.prefix, route.length): route for route in routes_a}
    table_b = {(route.prefix, route.length): route for route in routes_b}
    additions = [route for place, route in table_b.items() if table_a.get(place) != route]
    removals = [route for place, route in table_a.items() if place not in table_b]

    steps = []
    current = dict(table_a)
    for length in sorted({route.length for route in additions}, reverse=True):
        for route in additions:
            if route.length == length:
                current[(route.prefix, route.length)] = route
        steps.append(list(current.values()))
    for length in sorted({route.length for route in removals}):
        for route in removals:
            if route.length == length:
                del current[(route.prefix, route.length)]
        steps.append(list(current.values()))
    return steps


class Checker:
    """Looks up sample keys again after every write that touches a row they read."""

    def __init__(self, image, routes_a, routes_b, keys, b0=False):
        self.image = image
        self.b0 = b0
        reference_a = Reference(routes_a, b0)
        reference_b = Reference(routes_b, b0)
        self.expected_a = {key: reference_a.result(key) for key in keys}
        self.expected_b = {key: reference_b.result(key) for key in keys}
        self.readers = defaultdict(set)
        self.writes = 0
        for key in keys:
            self.look(key, {self.expected_a[key]}, "before the first write")

    def look(self, key, allowed, when):
        result = lookup(self.image, key, self.b0)
        for location in result.used:
            self.readers[location].add(key)
        if result.error or (result.hit, result.next_hop) not in allowed:
            raise UpdateError("key %s gives hit %d next hop 0x%06x %s, expected one of %s" % (
                format_address(key), result.hit, result.next_hop, when,
                ", ".join("hit %d next hop 0x%06x" % (hit, hop) for hit, hop in sorted(allowed))))

    def written(self, target, row):
        self.writes += 1
        for key in sorted(self.readers.pop((target, row), ())):
            self.look(key, {self.expected_a[key], self.expected_b[key]}, "after write %d" % self.writes)

    def finish(self):
        for key, expected in self.expected_b.items():
            self.look(key, {expected}, "after the last write")


def sequence(image, routes_a, routes_b, check_keys=(), b0=False):
    """Ordered row writes that take an image holding A to one holding B.

    Each step places its new rows where the image has nothing live, then writes one root. Hash entries
    left without a live group are removed after that root write.
    """
    image = image.copy()
    checker = Checker(image, routes_a, routes_b, check_keys, b0) if check_keys else None
    writes = []

    def apply(write):
        image.write_data(write.target, write.row, write.data)
        writes.append(write)
        if checker:
            checker.written(write.target, write.row)

    for routes in plan(routes_a, routes_b):
        for write in build(routes, image.ways, base=image).writes:
            apply(write)
        for write in cleanup(image):
            apply(write)
    if checker:
        checker.finish()
    return writes
