"""Generated route sets"""

import random

from model.routes import make_route, mask

# Length weights of the long routes (/17 to /32)
SUBNETS = {24: 1}
SWITCH = {23: 1, 24: 40, 27: 1, 30: 1, 32: 2}
INTERNET = {17: 1, 18: 1, 19: 2, 20: 3, 21: 3, 22: 5, 23: 5, 24: 50, 25: 2, 26: 2, 27: 2, 28: 3, 29: 2,
            30: 3, 31: 1, 32: 15}
MIXES = {"subnets": SUBNETS, "switch": SWITCH, "internet": INTERNET}

LARGE_SEED = 2024
LARGE_LONG = 1500
LARGE_SHORT = 150


class Generator:
    """Routes clustered the way a site's table is.

    Short routes (/8 to /16) fall in a few /8 regions and a few /12 blocks, so that the front trie and
    the next-hop table can hold them. Long routes hang below a pool of /16 front keys in the same regions.
    """

    def __init__(self, seed, regions=12, blocks=24, front_keys=400, next_hops=64):
        self.rng = random.Random(seed)
        rng = self.rng
        self.regions = rng.sample(range(1, 224), regions)
        self.blocks = [(rng.choice(self.regions) << 4) | rng.getrandbits(4) for _ in range(blocks)]
        self.front_keys = [(rng.choice(self.regions) << 8) | rng.getrandbits(8) for _ in range(front_keys)]
        self.next_hops = [rng.getrandbits(24) | 1 for _ in range(next_hops)]
        self.seen = set()

    def add(self, routes, prefix, length):
        prefix &= mask(length)
        if (prefix, length) in self.seen:
            return False
        self.seen.add((prefix, length))
        routes.append(make_route(prefix, length, self.rng.choice(self.next_hops)))
        return True

    def short(self, count):
        rng = self.rng
        routes = []
        for region in self.regions[:count]:
            self.add(routes, region << 24, 8)
        while len(routes) < count:
            length = rng.choice((9, 10, 11, 12, 13, 14, 15, 16, 16, 16, 16, 16))
            if length <= 12:
                prefix = (rng.choice(self.regions) << 24) | (rng.getrandbits(4) << 20)
            else:
                prefix = (rng.choice(self.blocks) << 20) | (rng.getrandbits(4) << 16)
            self.add(routes, prefix, length)
        return routes

    def long(self, count, weights):
        rng = self.rng
        lengths = [length for length, weight in sorted(weights.items()) for _ in range(weight)]
        routes = []
        while len(routes) < count:
            length = rng.choice(lengths)
            prefix = (rng.choice(self.front_keys) << 16) | rng.getrandbits(16)
            self.add(routes, prefix, length)
        return routes


def large_routes():
    generator = Generator(LARGE_SEED)
    return generator.short(LARGE_SHORT) + generator.long(LARGE_LONG, SWITCH)


def route_keys(routes, rng):
    """Keys at both ends of every route, just outside them and one inside."""
    keys = []
    for route in routes:
        span = ~mask(route.length) & 0xFFFFFFFF
        first = route.prefix
        last = route.prefix | span
        keys += [first, last, first | (rng.getrandbits(32) & span), (first - 1) & 0xFFFFFFFF,
                 (last + 1) & 0xFFFFFFFF]
    unique = list(dict.fromkeys(keys))
    rng.shuffle(unique)
    return unique
