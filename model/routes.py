"""Routes and the brute-force longest-prefix match"""

from collections import namedtuple

Route = namedtuple("Route", "prefix length next_hop pending", defaults=(False,))


def mask(length):
    return ((1 << length) - 1) << (32 - length) if length else 0


def make_route(prefix, length, next_hop, pending=False):
    if not 0 <= length <= 32:
        raise ValueError("prefix length %d out of 0..32" % length)
    if not 0 <= next_hop < 1 << 24:
        raise ValueError("next hop 0x%x wider than 24 bits" % next_hop)
    return Route(prefix & mask(length), length, next_hop, pending)


def parse_address(text):
    parts = [int(part) for part in text.split(".")]
    return (parts[0] << 24) | (parts[1] << 16) | (parts[2] << 8) | parts[3]


def format_address(address):
    return ".".join(str((address >> shift) & 0xFF) for shift in (24, 16, 8, 0))


def parse_route(text, next_hop):
    address, length = text.split("/")
    return make_route(parse_address(address), int(length), next_hop)


def format_route(route):
    return "%s/%d" % (format_address(route.prefix), route.length)


def check_routes(routes):
    seen = set()
    for route in routes:
        if route.prefix & ~mask(route.length) & 0xFFFFFFFF:
            raise ValueError("%s has host bits set" % format_route(route))
        if (route.prefix, route.length) in seen:
            raise ValueError("%s appears twice" % format_route(route))
        seen.add((route.prefix, route.length))


class Reference:
    """Brute-force longest-prefix match. With b0, a pending route never matches."""

    def __init__(self, routes, b0=False):
        self.by_length = [dict() for _ in range(33)]
        for route in routes:
            if not (b0 and route.pending):
                self.by_length[route.length][route.prefix] = route
        self.lengths = [length for length in range(32, -1, -1) if self.by_length[length]]

    def match(self, address):
        for length in self.lengths:
            route = self.by_length[length].get(address & mask(length))
            if route is not None:
                return route
        return None

    def result(self, address):
        """(hit, next_hop) as the port shows it."""
        route = self.match(address)
        if route is None:
            return False, 0
        return True, route.next_hop
