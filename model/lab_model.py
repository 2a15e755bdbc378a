#!/usr/bin/env python3
import argparse
import sys

CRC_POLY = 0x328B63
CRC_INIT = 0xFFFFFF
CRC_EXPONENTS = (24, 21, 20, 17, 15, 11, 9, 8, 6, 5, 1, 0)

OP_READ = 0x1
OP_WRITE = 0x2
OP_ERROR = 0xF

STATUS_GOOD = 0x00
STATUS_CRC = 0x01
STATUS_OPCODE = 0x02
STATUS_MEMORY = 0x03

WINDOW_WORDS = 2048
FULL_ENABLES = 0xFFFF
MASK_128 = (1 << 128) - 1
MASK_32 = 0xFFFFFFFF

REG_LAB_ID = 0x00
REG_WINDOW_BASE = 0x04
REG_CMD_ERRORS = 0x08
REG_RX_DROPS = 0x0C
REG_RSP_DISCARDS = 0x10
REG_MEM_ERRORS = 0x14
LAB_ID = 0x4C414201
WINDOW_MASK = 0xFFFFF800


def crc24(value, width):
    crc = CRC_INIT
    for position in range(width - 1, -1, -1):
        feedback = ((crc >> 23) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFFFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc24_by_division(value, width):
    # same CRC as a remainder over GF(2), built from the exponent list
    poly = 0
    for exponent in CRC_EXPONENTS:
        poly |= 1 << exponent
    remainder = (CRC_INIT << width) ^ (value << 24)
    for position in range(remainder.bit_length() - 1, 23, -1):
        if (remainder >> position) & 1:
            remainder ^= poly << (position - 24)
    return remainder


def word_crc(word):
    return crc24(word >> 24, 232)


def seal(word):
    word &= ~0xFFFFFF
    return word | word_crc(word)


def crc_good(word):
    return (word & 0xFFFFFF) == word_crc(word)


def encode_command(opcode, tag, address, enables=0, data=0, reserved=0):
    word = (opcode & 0xF) << 252
    word |= (tag & 0xFFF) << 240
    word |= (address & MASK_32) << 208
    word |= (enables & 0xFFFF) << 192
    word |= (data & MASK_128) << 64
    word |= (reserved & ((1 << 40) - 1)) << 24
    return seal(word)


def decode_command(word):
    return {
        "opcode": (word >> 252) & 0xF,
        "tag": (word >> 240) & 0xFFF,
        "address": (word >> 208) & MASK_32,
        "enables": (word >> 192) & 0xFFFF,
        "data": (word >> 64) & MASK_128,
        "crc_good": crc_good(word),
    }


def encode_response(opcode, tag, status, data=0):
    word = (opcode & 0xF) << 252
    word |= (tag & 0xFFF) << 240
    word |= (status & 0xFF) << 232
    word |= (data & MASK_128) << 64
    return seal(word)


def decode_response(word):
    return {
        "opcode": (word >> 252) & 0xF,
        "tag": (word >> 240) & 0xFFF,
        "status": (word >> 232) & 0xFF,
        "data": (word >> 64) & MASK_128,
        "crc_good": crc_good(word),
        "zero_fields": ((word >> 192) & ((1 << 40) - 1)) == 0 and ((word >> 24) & ((1 << 40) - 1)) == 0,
    }


def merge(old, data, enables):
    if enables == FULL_ENABLES:
        return data & MASK_128
    result = old
    for byte in range(16):
        if (enables >> byte) & 1:
            lane = 0xFF << (8 * byte)
            result = (result & ~lane) | (data & lane)
    return result


class UnknownData(Exception):
    pass


class Lab:
    # Commands take effect one at a time, in command order, which is what the
    # ports show whatever forwarding, waiting or posting happens inside.
    # Memory never written is undefined, so reading it raises UnknownData.

    def __init__(self, external=None):
        self.window_base = 0
        self.on_die = {}
        self.external = {} if external is None else external
        self.cmd_errors = 0
        self.rx_drops = 0
        self.rsp_discards = 0
        self.mem_errors = 0

    def on_die_address(self, address):
        return (address & WINDOW_MASK) == (self.window_base & WINDOW_MASK)

    def location(self, address):
        if self.on_die_address(address):
            bank = address & 0x3
            row = (address >> 2) & 0x1FF
            return self.on_die, (bank, row)
        return self.external, address

    def read_word(self, address):
        store, key = self.location(address)
        if key not in store:
            raise UnknownData("read of unwritten address 0x%08x" % address)
        return store[key]

    def write_word(self, address, data, enables):
        store, key = self.location(address)
        if enables == FULL_ENABLES:
            store[key] = data & MASK_128
            return
        if enables == 0:
            return
        if key not in store:
            raise UnknownData("partial write of unwritten address 0x%08x" % address)
        store[key] = merge(store[key], data, enables)

    def command(self, word, memory_error=False):
        fields = decode_command(word)
        tag = fields["tag"]

        if not fields["crc_good"]:
            self.cmd_errors = min(self.cmd_errors + 1, MASK_32)
            return encode_response(OP_ERROR, tag, STATUS_CRC)

        opcode = fields["opcode"]
        if opcode not in (OP_READ, OP_WRITE):
            self.cmd_errors = min(self.cmd_errors + 1, MASK_32)
            return encode_response(OP_ERROR, tag, STATUS_OPCODE)

        address = fields["address"]
        if opcode == OP_WRITE:
            self.write_word(address, fields["data"], fields["enables"])
            return encode_response(OP_WRITE, tag, STATUS_GOOD)

        # an external read answered with mem_rsp_error
        if memory_error and not self.on_die_address(address):
            self.mem_errors = min(self.mem_errors + 1, MASK_32)
            return encode_response(OP_ERROR, tag, STATUS_MEMORY)
        return encode_response(OP_READ, tag, STATUS_GOOD, self.read_word(address))

    def run(self, words, memory_errors=()):
        return [self.command(word, index in memory_errors) for index, word in enumerate(words)]

    def drop_word(self):
        self.rx_drops = (self.rx_drops + 1) & 0xFFFF

    def discard_response(self):
        self.rsp_discards = min(self.rsp_discards + 1, MASK_32)

    def register_read(self, address):
        values = {
            REG_LAB_ID: LAB_ID,
            REG_WINDOW_BASE: self.window_base & WINDOW_MASK,
            REG_CMD_ERRORS: self.cmd_errors,
            REG_RX_DROPS: self.rx_drops,
            REG_RSP_DISCARDS: self.rsp_discards,
            REG_MEM_ERRORS: self.mem_errors,
        }
        if address not in values:
            return 0, True
        return values[address], False

    def register_write(self, address, data):
        if address == REG_WINDOW_BASE:
            self.window_base = data & WINDOW_MASK
        elif address == REG_CMD_ERRORS:
            self.cmd_errors = 0
        elif address == REG_RSP_DISCARDS:
            self.rsp_discards = 0
        elif address == REG_MEM_ERRORS:
            self.mem_errors = 0
        elif address not in (REG_LAB_ID, REG_RX_DROPS):
            return 0, True
        return 0, False

    def core_reset(self):
        self.window_base = 0
        self.cmd_errors = 0
        self.rsp_discards = 0
        self.mem_errors = 0

    def rx_reset(self):
        self.rx_drops = 0


EXAMPLE_COMMAND = encode_command(OP_READ, 0x123, 0x00000400)
EXAMPLE_CRC = 0xD5265F


def check(condition, text, failures):
    failures.append(None if condition else text)


def self_test():
    failures = []

    # polynomial against its written form, and two ways of dividing
    poly = sum(1 << exponent for exponent in CRC_EXPONENTS) & 0xFFFFFF
    check(poly == CRC_POLY, "CRC_POLY 0x%06x differs from the exponent list (0x%06x)" % (CRC_POLY, poly), failures)
    for value in (0, 1, 0x5A5A5A5A, (1 << 232) - 1, 0x123456789ABCDEF << 100):
        check(crc24(value, 232) == crc24_by_division(value, 232), "bitwise and division CRC differ for 0x%x" % value, failures)

    # worked example in the interface document
    check(EXAMPLE_COMMAND >> 24 == 0x1123000004 << 192,
          "example command fields moved", failures)
    check(word_crc(EXAMPLE_COMMAND) == EXAMPLE_CRC,
          "example CRC 0x%06x, expected 0x%06x" % (word_crc(EXAMPLE_COMMAND), EXAMPLE_CRC), failures)

    # every single-bit error is caught
    for position in range(24, 256, 7):
        check(not crc_good(EXAMPLE_COMMAND ^ (1 << position)), "bit %d flip not detected" % position, failures)

    # field round trip
    word = encode_command(OP_WRITE, 0xABC, 0x12345678, 0x00F0, 0x0123456789ABCDEF0011223344556677)
    fields = decode_command(word)
    check(fields["crc_good"] and fields["tag"] == 0xABC and fields["address"] == 0x12345678, "command round trip", failures)
    check(fields["enables"] == 0x00F0 and fields["data"] == 0x0123456789ABCDEF0011223344556677, "command data round trip", failures)

    # full write, partial write, read: the read sees both in order
    lab = Lab()
    first = 0x00112233445566778899AABBCCDDEEFF
    second = 0xFFEEDDCCBBAA99887766554433221100
    words = [
        encode_command(OP_WRITE, 1, 0x10, FULL_ENABLES, first),
        encode_command(OP_WRITE, 2, 0x10, 0x000F, second),
        encode_command(OP_READ, 3, 0x10),
    ]
    responses = [decode_response(r) for r in lab.run(words)]
    expected = (first & ~0xFFFFFFFF) | (second & 0xFFFFFFFF)
    check(responses[2]["data"] == expected, "read after partial write", failures)
    check([r["opcode"] for r in responses] == [OP_WRITE, OP_WRITE, OP_READ], "response opcodes", failures)

    # bad CRC and invalid opcode are answered, counted and not executed
    bad = encode_command(OP_WRITE, 4, 0x10, FULL_ENABLES, 0) ^ (1 << 100)
    invalid = encode_command(0x7, 5, 0x10, FULL_ENABLES, 0)
    responses = [decode_response(r) for r in lab.run([bad, invalid, encode_command(OP_READ, 6, 0x10)])]
    check(responses[0]["opcode"] == OP_ERROR and responses[0]["status"] == STATUS_CRC, "CRC error response", failures)
    check(responses[1]["status"] == STATUS_OPCODE and responses[1]["tag"] == 5, "opcode error response", failures)
    check(responses[2]["data"] == expected and lab.cmd_errors == 2, "error commands executed or not counted", failures)

    # window move and external error
    lab.register_write(REG_WINDOW_BASE, 0x00000800)
    check(not lab.on_die_address(0x10) and lab.on_die_address(0xFFF), "window compare", failures)
    lab.external[0x10] = 7
    response = decode_response(lab.command(encode_command(OP_READ, 7, 0x10), memory_error=True))
    check(response["status"] == STATUS_MEMORY and lab.mem_errors == 1, "external error response", failures)
    check(lab.register_read(0x18) == (0, True) and lab.register_read(0x02) == (0, True), "unmapped register", failures)

    failed = [text for text in failures if text is not None]
    for text in failed:
        print("FAIL", text)
    print("%d passed, %d failed" % (len(failures) - len(failed), len(failed)))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="LAB reference model")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--crc", metavar="HEX", help="print the CRC-24 of a 256-bit word (low 24 bits ignored)")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if args.crc:
        word = int(args.crc, 16)
        print("%06X" % word_crc(word))
        return 0
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
