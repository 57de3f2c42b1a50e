"""Table capacity"""

import sys

from model import layout
from model.builder import PlacementError, build, usage
from model.generate import MIXES, Generator

SEED = 7


def attempt(routes, ways):
    try:
        return usage(build(routes, ways).image), None
    except PlacementError as error:
        return None, str(error)


def largest(routes, ways):
    """Largest leading part of routes that places, by bisection, and the error just above it."""
    low, high = 0, len(routes)
    figures, error = attempt(routes, ways)
    if figures is not None:
        return len(routes), figures, "none up to %d routes" % len(routes)
    figures = usage(build([], ways).image)
    while high - low > 4:
        middle = (low + high) // 2
        result, failure = attempt(routes[:middle], ways)
        if result is not None:
            low, figures = middle, result
        else:
            high, error = middle, failure
    return low, figures, error


def long_table():
    print("Long routes (/17 to /32) only, generator seed %d, 400 front keys in 12 /8 regions" % SEED)
    print("%-9s %4s %7s %9s %8s %6s  %s" % ("mix", "ways", "routes", "per way", "entries", "fill", "first failure"))
    for name, weights in MIXES.items():
        limit = {"subnets": 4200, "switch": 3200, "internet": 1200}[name]
        routes = Generator(SEED).long(limit, weights)
        for ways in layout.WAY_RANGE:
            count, figures, error = largest(routes, ways)
            entries = figures["hash entries"]
            print("%-9s %4d %7d %9d %8d %5.1f%%  %s" % (
                name, ways, count, count // ways, entries, 100.0 * entries / (ways * 768), error))
            sys.stdout.flush()


def front_table():
    print()
    print("Short routes (/8 to /16) only, generator seed %d, 12 /8 regions, 24 /12 blocks" % SEED)
    print("%-10s %7s %8s %8s %8s %9s  %s" % ("next hops", "routes", "level 1", "level 2", "level 3",
                                             "next-hop", "first failure"))
    for next_hops in (16, 64, 256):
        routes = Generator(SEED, next_hops=next_hops).short(600)
        count, figures, error = largest(routes, layout.DEFAULT_WAYS)
        print("%-10d %7d %8d %8d %8d %9d  %s" % (
            next_hops, count, figures["front level 1"], figures["front level 2"], figures["front level 3"],
            figures["next-hop table"], error))
        sys.stdout.flush()


def mixes_text():
    print()
    print("Length weights of the mixes:")
    for name, weights in MIXES.items():
        print("  %-9s %s" % (name, ", ".join("/%d: %d" % item for item in sorted(weights.items()))))


def main():
    long_table()
    front_table()
    mixes_text()
    return 0


if __name__ == "__main__":
    sys.exit(main())
