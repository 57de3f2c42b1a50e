"""Hsiao SEC-DED codes"""

from model.layout import target_code

CLEAN = "clean"
CORRECTED = "corrected"
UNCORRECTABLE = "uncorrectable"


class HsiaoCode:

    def __init__(self, name, data_bits, check_bits):
        self.name = name
        self.data_bits = data_bits
        self.check_bits = check_bits
        self.width = data_bits + check_bits

        # List columns by weight
        columns = []
        for weight in range(3, check_bits + 1, 2):
            columns += [value for value in range(1 << check_bits) if value.bit_count() == weight]
        if len(columns) < data_bits:
            raise ValueError("%s: %d columns for %d data bits" % (name, len(columns), data_bits))
        self.columns = columns[:data_bits]
        self.syndrome_bit = {column: bit for bit, column in enumerate(self.columns)}

        self.masks = []
        for j in range(check_bits):
            mask = 0
            for bit, column in enumerate(self.columns):
                if (column >> j) & 1:
                    mask |= 1 << bit
            self.masks.append(mask)
        self.data_mask = (1 << data_bits) - 1

    def check(self, data):
        value = 0
        for j, mask in enumerate(self.masks):
            value |= ((data & mask).bit_count() & 1) << j
        return value

    def encode(self, data):
        if data >> self.data_bits:
            raise ValueError("%s: data 0x%x wider than %d bits" % (self.name, data, self.data_bits))
        return data | (self.check(data) << self.data_bits)

    def decode(self, codeword):
        """Return (data, status); uncorrectable words return their raw data bits."""
        data = codeword & self.data_mask
        stored = (codeword >> self.data_bits) & ((1 << self.check_bits) - 1)
        syndrome = stored ^ self.check(data)
        if syndrome == 0:
            return data, CLEAN
        if syndrome in self.syndrome_bit:
            return data ^ (1 << self.syndrome_bit[syndrome]), CORRECTED
        if syndrome.bit_count() == 1:
            return data, CORRECTED
        return data, UNCORRECTABLE


NODE_CODE = HsiaoCode("node", 57, 7)
NEXT_HOP_CODE = HsiaoCode("next_hop", 26, 6)
HASH_CODE = HsiaoCode("hash", 120, 8)

CODES = {"node": NODE_CODE, "next_hop": NEXT_HOP_CODE, "hash": HASH_CODE}


def code_of(target):
    return CODES[target_code(target)]
