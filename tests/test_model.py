"""Reference model tests"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import layout
from model.builder import PlacementError, Scan, build
from model.codes import CLEAN, CODES, CORRECTED, UNCORRECTABLE
from model.generate import Generator, large_routes, route_keys
from model.lookup import Bubble, Image, Key, lookup, replay
from model.routes import Reference, make_route, mask, parse_address, parse_route
from model.update import UpdateError, plan, sequence
from model import update, vectors

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")


def routes_of(pairs):
    return [parse_route(text, next_hop) for text, next_hop in pairs]


def port_result(image, text, b0=False):
    result = lookup(image, parse_address(text), b0)
    return result.hit, result.next_hop


def random_routes(rng, count, next_hops=20):
    routes = {}
    while len(routes) < count:
        length = rng.choice((0, 1, 3, 4, 5, 8, 9, 12, 13, 15, 16, 17, 18, 20, 21, 24, 25, 28, 29, 31, 32))
        base = rng.choice((0x0A000000, 0x0A010000, 0xC0A80000, rng.getrandbits(32)))
        prefix = (base ^ (rng.getrandbits(32) >> rng.randrange(8, 33))) & mask(length)
        routes[(prefix, length)] = make_route(prefix, length, rng.randrange(1, next_hops))
    return list(routes.values())


# Codes

def test_code_columns():
    assert [len(code.columns) for code in CODES.values()] == [57, 26, 120]
    node = CODES["node"].columns
    assert node[:3] == [0b0000111, 0b0001011, 0b0001101]
    assert [value.bit_count() for value in node[34:37]] == [3, 5, 5]
    assert node[-1] == 0b1111111
    assert CODES["hash"].columns[-1] == 0b11111110
    assert CODES["next_hop"].columns[-1] == 0b111110


def test_code_errors():
    rng = random.Random(1)
    for code in CODES.values():
        assert code.encode(0) == 0
        for _ in range(4):
            data = rng.getrandbits(code.data_bits)
            word = code.encode(data)
            assert code.decode(word) == (data, CLEAN)
            for bit in range(code.width):
                assert code.decode(word ^ (1 << bit)) == (data, CORRECTED)
            for _ in range(200):
                first, second = rng.sample(range(code.width), 2)
                assert code.decode(word ^ (1 << first) ^ (1 << second))[1] == UNCORRECTABLE


# Walk cases from the design review

def test_empty_back_nibble():
    image = build(routes_of([("10.1.0.0/16", 0x100), ("10.1.128.0/17", 0x170)])).image
    assert port_result(image, "10.1.0.5") == (True, 0x100)
    assert port_result(image, "10.1.200.5") == (True, 0x170)
    assert port_result(image, "10.2.0.5") == (False, 0)


def test_no_route_after_prefix():
    prefix_only = build(routes_of([("10.1.0.0/16", 0x101)])).image

    # Load the codewords of the /16 alone
    example = Image()
    for target, row, codeword in ((0, 0, 0x0E00_0000_0000_0001), (2, 0, 0x4600_0000_0000_0400),
                                  (3, 0, 0x0E00_0000_0000_0001), (4, 0, 0x7000_0100_0006_0000),
                                  (layout.NEXT_HOP, 1, 0x8100_0101)):
        example.write(target, row, codeword)
        assert example.read(target, row)[1] == CLEAN

    hits = ("10.1.0.0", "10.1.0.5", "10.1.128.9", "10.1.255.255")
    misses = ("10.2.0.1", "10.2.0.0", "10.0.255.255", "10.15.255.255", "11.0.0.1", "0.0.0.0", "10.0.0.0",
              "10.16.0.0", "10.255.255.255", "9.255.255.255", "26.1.0.1")
    for image in (prefix_only, example):
        for text in hits:
            assert port_result(image, text) == (True, 0x101), text
        for text in misses:
            result = lookup(image, parse_address(text))
            assert (result.hit, result.error, result.next_hop) == (False, False, 0), text

    # Let slot 2's run index wrap past 255 to 0, with a route in next-hop row 0 that must stay unread
    node = CODES["node"].encode(layout.pack_node(0, 0b110, 0, 255))
    example.write(4, 0, node)
    example.write(layout.NEXT_HOP, 255, CODES["next_hop"].encode(layout.pack_next_hop(0xFF55)))
    example.write(layout.NEXT_HOP, 0, CODES["next_hop"].encode(layout.pack_next_hop(0xBAD000)))
    assert port_result(example, "10.1.2.3") == (True, 0xFF55)
    for text in ("10.2.0.1", "10.15.255.255", "10.0.255.255"):
        assert port_result(example, text) == (False, 0), text


def test_default_route_and_full_back_length():
    routes = routes_of([("0.0.0.0/0", 0x1), ("10.1.0.0/16", 0x100), ("10.1.130.0/24", 0x124),
                        ("10.1.130.5/32", 0x132)])
    image = build(routes).image
    assert port_result(image, "10.1.130.5") == (True, 0x132)
    assert port_result(image, "10.1.130.4") == (True, 0x124)
    assert port_result(image, "10.1.131.4") == (True, 0x100)
    assert port_result(image, "99.0.0.1") == (True, 0x1)


def test_uncovered_runs_after_covered():
    image = build(vectors.basic_routes()).image
    scan = Scan(image)
    empty_rows = [row for row in scan.front_leaves if image.data(layout.NEXT_HOP, row) == 0]
    assert empty_rows and 0 not in empty_rows
    assert any(not scan.entries[group] for group in scan.groups)
    assert port_result(image, "240.0.0.1") == (False, 0)
    assert port_result(image, "10.3.200.1") == (True, 0x0a0000)


def test_against_brute_force():
    rng = random.Random(2)
    checked = 0
    for trial in range(12):
        routes = random_routes(rng, rng.randrange(5, 160))
        ways = layout.WAY_RANGE[trial % 3]
        image = build(routes, ways).image
        reference = Reference(routes)
        keys = route_keys(routes, rng) + [rng.getrandbits(32) for _ in range(300)]
        for key in keys:
            result = lookup(image, key)
            assert not result.error
            assert (result.hit, result.next_hop) == reference.result(key), hex(key)
        checked += len(keys)
    print("brute force: %d keys agree" % checked)


def test_generated_set_against_brute_force():
    generator = Generator(5)
    routes = generator.short(60) + generator.long(500, {20: 1, 22: 2, 24: 30, 28: 2, 32: 4})
    image = build(routes).image
    reference = Reference(routes)
    rng = random.Random(3)
    keys = route_keys(routes, rng)[:3000]
    for key in keys:
        result = lookup(image, key)
        assert (result.hit, result.next_hop) == reference.result(key), hex(key)


def test_full_hash_ways_fail_clearly():
    rng = random.Random(4)
    routes = [make_route((rng.getrandbits(16) << 16) | (group << 8), 24, 7) for group in range(256)
              for _ in range(13)]
    try:
        build(routes, 3)
    except PlacementError as error:
        assert "hash ways: no free place" in str(error)
    else:
        raise AssertionError("3,328 /24 routes fitted in three ways")


# Errors and flags

def test_errors_in_used_rows():
    routes = routes_of([("10.0.0.0/8", 0x80), ("10.1.2.0/24", 0x124)])
    clean = build(routes).image

    # Flip one bit of the front level 1 row: corrected, result unchanged
    image = clean.copy()
    image.write(2, 0, image.codewords[2][0] ^ (1 << 5))
    result = lookup(image, parse_address("10.1.2.3"))
    assert (result.hit, result.error, result.next_hop) == (True, False, 0x124)
    assert result.corrected == [2] and result.uncorrected == []

    # Flip two bits of the hash row that the key reads: uncorrectable, no hit
    hash_reads = [location for location in result.used if location[0] >= layout.HASH_BASE]
    target, row = hash_reads[1]
    image = clean.copy()
    image.write(target, row, image.codewords[target][row] ^ 0b11)
    result = lookup(image, parse_address("10.1.2.3"))
    assert (result.hit, result.error, result.next_hop) == (False, True, 0)
    assert result.uncorrected == [target]

    # The same error in a row that a key does not read is not seen
    result = lookup(image, parse_address("10.9.0.9"))
    assert (result.hit, result.error) == (True, False)
    assert not any(location[0] >= layout.HASH_BASE for location in result.used)


# Slot order

def test_bubble_slot_order():
    routes = routes_of([("10.0.0.0/8", 0x80)])
    image = build(routes).image
    scan = Scan(image)
    row = sorted(scan.front_leaves)[0]
    new = CODES["next_hop"].encode(layout.pack_next_hop(0x99))
    key = Key(parse_address("10.1.1.1"))
    results = replay(image, [key, key, Bubble(layout.NEXT_HOP, row, new), key, Bubble(13, 0, 0), key])
    assert [result.next_hop for result in results] == [0x80, 0x80, 0x99, 0x99]


# Updates

def test_update_every_write():
    rng = random.Random(6)
    routes_a = random_routes(rng, 60, 8)
    routes_b = [route for route in routes_a if rng.random() < 0.7] + random_routes(rng, 20, 8)
    routes_b = list({(route.prefix, route.length): route for route in routes_b}.values())
    keys = route_keys(routes_a + routes_b, rng)
    writes = sequence(build(routes_a).image, routes_a, routes_b, check_keys=keys)
    print("update: %d writes checked on %d keys" % (len(writes), len(keys)))


def test_update_busy_table():
    routes_a = large_routes()
    rng = random.Random(7)
    routes_b = list(routes_a)
    for index in rng.sample(range(len(routes_b)), 8):
        routes_b[index] = routes_b[index]._replace(next_hop=routes_b[index].next_hop ^ 0x10)
    del routes_b[-3:]
    routes_b += [make_route(routes_a[-1].prefix ^ 0x80, 25, 0x123456), make_route(0x0A7F0000, 16, 0x654321)]
    keys = route_keys(routes_a + routes_b, rng)[:2500]
    writes = sequence(build(routes_a).image, routes_a, routes_b, check_keys=keys)
    print("busy update: %d writes checked on %d keys" % (len(writes), len(keys)))


def test_update_order_matters():
    routes_a = routes_of([("10.0.0.0/8", 0x80), ("10.1.2.0/24", 0x124)])
    routes_b = routes_of([("10.0.0.0/8", 0x80), ("10.1.0.0/16", 0x116)])
    try:
        update.plan = lambda a, b: [routes_a[:1], routes_b]
        sequence(build(routes_a).image, routes_a, routes_b, check_keys=[parse_address("10.1.2.3")])
    except UpdateError as error:
        assert "10.1.2.3" in str(error)
    else:
        raise AssertionError("removing the /24 first went unnoticed")
    finally:
        update.plan = plan


def test_pending_route_move():
    routes = routes_of([("10.1.0.0/16", 0x100), ("10.1.130.0/24", 0x124)])
    routes.append(parse_route("10.1.130.5/32", 0x132)._replace(pending=True))
    image = build(routes).image
    assert port_result(image, "10.1.130.5", b0=True) == (True, 0x124)
    assert port_result(image, "10.1.130.5", b0=False) == (True, 0x132)


# Vector files

def read_words(name, width):
    with open(os.path.join(CASES, name)) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// generated by python3 -m model.vectors")
    assert lines[-1] == "f" * width
    assert all(len(line) == width for line in lines[1:])
    return [int(line, 16) for line in lines[1:-1]]


def load_rows(image, name):
    for word in read_words(name, 35):
        image.write_data(word >> 136, (word >> 128) & 0xFF, word & ((1 << 128) - 1))


def check_keys(image, name):
    words = read_words(name, 16)
    for word in words:
        result = lookup(image, word >> 32)
        assert (result.hit, result.next_hop, result.error) == (bool((word >> 24) & 1), word & 0xFFFFFF, False)
    return len(words)


def test_vector_files():
    for name in ("basic", "basic_default", "large", "update_a", "update_b"):
        image = Image()
        load_rows(image, name + ".rows")
        count = check_keys(image, name + ".keys")
        print("%s: %d keys agree" % (name, count))
    image = Image()
    load_rows(image, "update_a.rows")
    load_rows(image, "update.rows")
    check_keys(image, "update_b.keys")


def test_code_words_file():
    codes = (CODES["node"], CODES["next_hop"], CODES["hash"])
    words = read_words("codes.words", 65)
    for word in words:
        code = codes[word >> 256]
        data = (word >> 128) & ((1 << 128) - 1)
        assert code.encode(data) == word & ((1 << 128) - 1)
    assert len(words) > 60


def test_vector_files_are_current():
    for name, text in vectors.cases().items():
        with open(os.path.join(CASES, name)) as handle:
            assert handle.read() == text, "%s is out of date, run python3 -m model.vectors" % name


if __name__ == "__main__":
    passed = failed = 0
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
                print("PASS %s" % name)
            except Exception as error:
                failed += 1
                print("FAIL %s: %r" % (name, error))
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)
