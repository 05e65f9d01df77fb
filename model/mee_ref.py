#!/usr/bin/env python3
import argparse
import random
import sys

# field arithmetic of GF(2^8), m(x) = x^8 + x^4 + x^3 + x + 1


def xtime(value):
    value <<= 1
    if value & 0x100:
        value ^= 0x11B
    return value


def gf8_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = xtime(a)
        b >>= 1
    return product


def gf8_inverse(value):
    result = 1
    for _ in range(254):
        result = gf8_mul(result, value)
    return result if value else 0


def sbox_affine(value):
    result = 0x63
    for bit in range(8):
        if value >> bit & 1:
            result ^= ((0x1F << bit) | (0x1F >> (8 - bit))) & 0xFF
    return result


SBOX = [sbox_affine(gf8_inverse(value)) for value in range(256)]
INV_SBOX = [0] * 256
for value in range(256):
    INV_SBOX[SBOX[value]] = value

RCON = [0x00, 0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1B, 0x36]

# aes-128 on 16-byte strings, byte 0 first


def xor_bytes(a, b):
    return bytes(x ^ y for x, y in zip(a, b))


def sub_bytes(state):
    return bytes(SBOX[b] for b in state)


def inv_sub_bytes(state):
    return bytes(INV_SBOX[b] for b in state)


def shift_rows(state):
    return bytes(state[row + 4 * ((column + row) % 4)] for column in range(4) for row in range(4))


def inv_shift_rows(state):
    return bytes(state[row + 4 * ((column - row) % 4)] for column in range(4) for row in range(4))


def mix_column(column, coefficients):
    return [
        gf8_mul(coefficients[0], column[row])
        ^ gf8_mul(coefficients[1], column[(row + 1) % 4])
        ^ gf8_mul(coefficients[2], column[(row + 2) % 4])
        ^ gf8_mul(coefficients[3], column[(row + 3) % 4])
        for row in range(4)
    ]


def mix_columns(state):
    out = []
    for column in range(4):
        out += mix_column(state[4 * column:4 * column + 4], (2, 3, 1, 1))
    return bytes(out)


def inv_mix_columns(state):
    out = []
    for column in range(4):
        out += mix_column(state[4 * column:4 * column + 4], (14, 11, 13, 9))
    return bytes(out)


def sub_rot_word(word):
    return bytes(SBOX[b] for b in word[1:] + word[:1])


def next_round_key(round_key, round_number):
    words = [round_key[4 * k:4 * k + 4] for k in range(4)]
    first = xor_bytes(xor_bytes(words[0], sub_rot_word(words[3])), bytes([RCON[round_number], 0, 0, 0]))
    out = [first]
    for k in range(1, 4):
        out.append(xor_bytes(words[k], out[k - 1]))
    return b"".join(out)


def previous_round_key(round_key, round_number):
    """Round key round_number - 1 from round key round_number."""
    words = [round_key[4 * k:4 * k + 4] for k in range(4)]
    out = [None] * 4
    for k in range(3, 0, -1):
        out[k] = xor_bytes(words[k], words[k - 1])
    out[0] = xor_bytes(xor_bytes(words[0], sub_rot_word(out[3])), bytes([RCON[round_number], 0, 0, 0]))
    return b"".join(out)


def expand_key(key):
    round_keys = [bytes(key)]
    for round_number in range(1, 11):
        round_keys.append(next_round_key(round_keys[-1], round_number))
    return round_keys


def aes_round_key10(key):
    return expand_key(key)[10]


def aes_encrypt(key, block):
    round_keys = expand_key(key)
    state = xor_bytes(block, round_keys[0])
    for round_number in range(1, 10):
        state = mix_columns(shift_rows(sub_bytes(state)))
        state = xor_bytes(state, round_keys[round_number])
    state = shift_rows(sub_bytes(state))
    return xor_bytes(state, round_keys[10])


def aes_decrypt(dec_key, block):
    # equivalent inverse cipher, round keys made backward from round key 10
    round_key = bytes(dec_key)
    state = xor_bytes(block, round_key)
    for round_number in range(9, 0, -1):
        round_key = previous_round_key(round_key, round_number + 1)
        state = inv_mix_columns(inv_shift_rows(inv_sub_bytes(state)))
        state = xor_bytes(state, inv_mix_columns(round_key))
    round_key = previous_round_key(round_key, 1)
    state = inv_shift_rows(inv_sub_bytes(state))
    return xor_bytes(state, round_key)


# xts tweak


def tweak_value(srcid, line_addr):
    return (srcid & 0xFFF) << 40 | (line_addr & 0xFF_FFFF_FFFF)


def tweak_block(srcid, line_addr):
    return tweak_value(srcid, line_addr).to_bytes(16, "little")


def xts_mul_alpha(tweak):
    value = int.from_bytes(tweak, "little") << 1
    if value >> 128:
        value ^= (1 << 128) | 0x87
    return value.to_bytes(16, "little")


def tweak_multiples(tweak_key, srcid, line_addr):
    multiples = [aes_encrypt(tweak_key, tweak_block(srcid, line_addr))]
    for _ in range(4):
        multiples.append(xts_mul_alpha(multiples[-1]))
    return multiples


# mac over GF(2^64), x^64 + x^4 + x^3 + x + 1

GF64_MASK = (1 << 64) - 1


def gf64_mul(a, b):
    product = 0
    for bit in range(63, -1, -1):
        carry = product >> 63
        product = (product << 1) & GF64_MASK
        if carry:
            product ^= 0x1B
        if b >> bit & 1:
            product ^= a
    return product


def mac_words(ct_line, line_addr):
    words = [int.from_bytes(ct_line[8 * w:8 * w + 8], "little") for w in range(8)]
    return words + [line_addr & 0xFF_FFFF_FFFF]


def horner_steps(ct_line, line_addr, hash_key):
    hash_value = 0
    steps = []
    for word in mac_words(ct_line, line_addr):
        hash_value = gf64_mul(hash_value ^ word, hash_key)
        steps.append((word, hash_value))
    return steps


def tag_mask(t4):
    return int.from_bytes(t4[:8], "little")


def line_mac(ct_line, line_addr, hash_key, t4):
    return horner_steps(ct_line, line_addr, hash_key)[-1][1] ^ tag_mask(t4)


# line transformation


def encrypt_line(pt_line, data_key, tweak_key, hash_key, srcid, line_addr):
    tweaks = tweak_multiples(tweak_key, srcid, line_addr)
    ct_line = b""
    for j in range(4):
        block = pt_line[16 * j:16 * j + 16]
        ct_line += xor_bytes(aes_encrypt(data_key, xor_bytes(block, tweaks[j])), tweaks[j])
    return ct_line, line_mac(ct_line, line_addr, hash_key, tweaks[4])


def decrypt_line(ct_line, dec_key, tweak_key, hash_key, srcid, line_addr):
    tweaks = tweak_multiples(tweak_key, srcid, line_addr)
    pt_line = b""
    for j in range(4):
        block = ct_line[16 * j:16 * j + 16]
        pt_line += xor_bytes(aes_decrypt(dec_key, xor_bytes(block, tweaks[j])), tweaks[j])
    return pt_line, line_mac(ct_line, line_addr, hash_key, tweaks[4])


def line_vector(line):
    """The line as one 512-bit bus vector {beat1, beat0}."""
    return int.from_bytes(line, "little")


def key_slot(line_addr):
    return line_addr >> 33 & 0x7F


def key_table_entry(data_key, tweak_key, hash_key, owner, enable, version):
    words = [
        int.from_bytes(data_key[:8], "big"),
        int.from_bytes(data_key[8:], "big"),
        int.from_bytes(aes_round_key10(data_key)[:8], "big"),
        int.from_bytes(aes_round_key10(data_key)[8:], "big"),
        int.from_bytes(tweak_key[:8], "big"),
        int.from_bytes(tweak_key[8:], "big"),
        hash_key,
        (version & 0xFF) << 24 | (enable & 1) << 16 | (owner & 0xFFF),
    ]
    return words


# published vectors

FIPS197_C1 = {
    "key": "000102030405060708090a0b0c0d0e0f",
    "plaintext": "00112233445566778899aabbccddeeff",
    "ciphertext": "69c4e0d86a7b0430d8cdb78070b4c55a",
    "round_key10": "13111d7fe3944a17f307a78b4d2b30c5",
}

FIPS197_APPENDIX_B = {
    "key": "2b7e151628aed2a6abf7158809cf4f3c",
    "plaintext": "3243f6a8885a308d313198a2e0370734",
    "ciphertext": "3925841d02dc09fbdc118597196a0b32",
    "round_key10": "d014f9a8c9ee2589e13f0cc8b6630ca6",
}

# IEEE 1619 annex, XTS-AES-128; key1 is the data key and key2 the tweak key
IEEE1619_VECTORS = [
    {
        "name": "vector 1",
        "key1": "00000000000000000000000000000000",
        "key2": "00000000000000000000000000000000",
        "data_unit": 0,
        "plaintext": "00" * 32,
        "ciphertext": "917cf69ebd68b2ec9b9fe9a3eadda692cd43d2f59598ed858c02c2652fbf922e",
    },
    {
        "name": "vector 2",
        "key1": "11111111111111111111111111111111",
        "key2": "22222222222222222222222222222222",
        "data_unit": 0x3333333333,
        "plaintext": "44" * 32,
        "ciphertext": "c454185e6a16936e39334038acef838bfb186fff7480adc4289382ecd6d394f0",
    },
    {
        "name": "vector 3",
        "key1": "fffefdfcfbfaf9f8f7f6f5f4f3f2f1f0",
        "key2": "22222222222222222222222222222222",
        "data_unit": 0x3333333333,
        "plaintext": "44" * 32,
        "ciphertext": "af85336b597afc1a900b2eb21ec949d292df4c047e0b21532186a5971a227a89",
    },
    {
        "name": "vector 4, bytes 0 to 63 of 512",
        "key1": "27182818284590452353602874713526",
        "key2": "31415926535897932384626433832795",
        "data_unit": 0,
        "plaintext": bytes(range(64)).hex(),
        "ciphertext": "27a7479befa1d476489f308cd4cfa6e2a96e4bbe3208ff25287dd3819616e89c"
                      "c78cf7f5e543445f8333d8fa7f56000005279fa5d8b5e4ad40e736ddb4d35412",
    },
]

# worked line
WORKED = {
    "data_key": "000102030405060708090a0b0c0d0e0f",
    "tweak_key": "27182818284590452353602874713526",
    "hash_key": 0x9E3779B97F4A7C15,
    "srcid": 0x05A,
    "line_addr": 0xA4_1234_5678,
    "version": 0x01,
    "plaintext": bytes(range(64)).hex(),
}


class Checker:
    def __init__(self, flip):
        self.flip = flip
        self.failures = 0
        self.passes = 0

    def expected(self, text):
        """A published figure, with its first byte flipped when asked."""
        data = bytes.fromhex(text)
        if self.flip:
            data = bytes([data[0] ^ 0x01]) + data[1:]
        return data

    def compare(self, name, got, want):
        if got == want:
            self.passes += 1
            print(f"pass  {name}")
        else:
            self.failures += 1
            print(f"FAIL  {name}")
            print(f"      got      {got.hex() if isinstance(got, bytes) else hex(got)}")
            print(f"      expected {want.hex() if isinstance(want, bytes) else hex(want)}")


def check_aes(checker):
    for title, vector in (("FIPS 197 C.1", FIPS197_C1), ("FIPS 197 B", FIPS197_APPENDIX_B)):
        key = bytes.fromhex(vector["key"])
        plaintext = bytes.fromhex(vector["plaintext"])
        ciphertext = checker.expected(vector["ciphertext"])
        round_key10 = checker.expected(vector["round_key10"])
        checker.compare(f"{title} cipher", aes_encrypt(key, plaintext), ciphertext)
        checker.compare(f"{title} round key 10", aes_round_key10(key), round_key10)
        checker.compare(f"{title} equivalent inverse cipher",
                        aes_decrypt(bytes.fromhex(vector["round_key10"]),
                                    bytes.fromhex(vector["ciphertext"])),
                        checker.expected(vector["plaintext"]))

    round_trip = all(INV_SBOX[SBOX[value]] == value for value in range(256))
    checker.compare("S-box inverse table", round_trip, True)


def check_xts(checker):
    for vector in IEEE1619_VECTORS:
        data_key = bytes.fromhex(vector["key1"])
        tweak_key = bytes.fromhex(vector["key2"])
        plaintext = bytes.fromhex(vector["plaintext"])
        length = len(plaintext)
        pt_line = plaintext + bytes(64 - length)
        ct_line, _ = encrypt_line(pt_line, data_key, tweak_key, 0, 0, vector["data_unit"])
        checker.compare(f"IEEE 1619 {vector['name']} encrypt", ct_line[:length],
                        checker.expected(vector["ciphertext"]))

        dec_key = aes_round_key10(data_key)
        ct_line = bytes.fromhex(vector["ciphertext"]) + ct_line[length:]
        pt_back, _ = decrypt_line(ct_line, dec_key, tweak_key, 0, 0, vector["data_unit"])
        checker.compare(f"IEEE 1619 {vector['name']} decrypt", pt_back[:length],
                        checker.expected(vector["plaintext"]))


def check_cryptography(checker, count, seed):
    try:
        from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes
    except ImportError:
        checker.failures += 1
        print("FAIL  cross-check against the cryptography package: NOT RUN (package missing)")
        return

    generator = random.Random(seed)
    mismatches = 0
    for _ in range(count):
        data_key = generator.randbytes(16)
        tweak_key = generator.randbytes(16)
        while tweak_key == data_key:
            tweak_key = generator.randbytes(16)
        srcid = generator.getrandbits(12)
        line_addr = generator.getrandbits(40)
        pt_line = generator.randbytes(64)

        ct_line, _ = encrypt_line(pt_line, data_key, tweak_key, 0, srcid, line_addr)
        cipher = Cipher(algorithms.AES(data_key + tweak_key), modes.XTS(tweak_block(srcid, line_addr)))
        if cipher.encryptor().update(pt_line) != ct_line:
            mismatches += 1
        pt_back, _ = decrypt_line(ct_line, aes_round_key10(data_key), tweak_key, 0, srcid, line_addr)
        if pt_back != pt_line:
            mismatches += 1
    checker.compare(f"XTS-AES-128 against the cryptography package, {count} random lines, "
                    f"mismatches", mismatches, 0)


def check_gf64(checker):
    x = 0x2
    x63 = 1 << 63
    checker.compare("gf64 x * x^63 = x^4 + x^3 + x + 1", gf64_mul(x, x63), 0x1B)
    checker.compare("gf64 x^63 * x = x^4 + x^3 + x + 1", gf64_mul(x63, x), 0x1B)
    checker.compare("gf64 x^63 * x^63 = x^63 + x^62 + x^6 + x^4 + x^3 + x",
                    gf64_mul(x63, x63), 0xC00000000000005A)
    checker.compare("gf64 (x^63 + 1) * x = x^4 + x^3 + 1", gf64_mul(x63 | 1, x), 0x19)
    checker.compare("gf64 x^32 * x^32 = x^4 + x^3 + x + 1", gf64_mul(1 << 32, 1 << 32), 0x1B)
    checker.compare("gf64 1 * a = a", gf64_mul(1, 0x0123456789ABCDEF), 0x0123456789ABCDEF)
    checker.compare("gf64 (x + 1)^2 = x^2 + 1", gf64_mul(0x3, 0x3), 0x5)

    generator = random.Random(1)
    faults = 0
    for _ in range(200):
        a, b, c = (generator.getrandbits(64) for _ in range(3))
        if gf64_mul(a, b) != gf64_mul(b, a):
            faults += 1
        if gf64_mul(a, b ^ c) != gf64_mul(a, b) ^ gf64_mul(a, c):
            faults += 1
        if gf64_mul(gf64_mul(a, b), c) != gf64_mul(a, gf64_mul(b, c)):
            faults += 1
    checker.compare("gf64 commutative, distributive, associative on 200 triples, faults", faults, 0)

    a = generator.getrandbits(64)
    power = a
    for _ in range(64):
        power = gf64_mul(power, power)
    checker.compare("gf64 a^(2^64) = a", power, a)


def print_worked():
    data_key = bytes.fromhex(WORKED["data_key"])
    tweak_key = bytes.fromhex(WORKED["tweak_key"])
    hash_key = WORKED["hash_key"]
    srcid = WORKED["srcid"]
    line_addr = WORKED["line_addr"]
    pt_line = bytes.fromhex(WORKED["plaintext"])

    print("worked line")
    print(f"  data key            {data_key.hex()}")
    print(f"  decryption key      {aes_round_key10(data_key).hex()}")
    print(f"  tweak key           {tweak_key.hex()}")
    print(f"  hash key H          {hash_key:016x}")
    print(f"  srcid               {srcid:03x}")
    print(f"  line address        {line_addr:010x}  (key slot {key_slot(line_addr)})")
    entry = key_table_entry(data_key, tweak_key, hash_key, srcid, 1, WORKED["version"])
    for k, word in enumerate(entry):
        print(f"  KT{k}                 {word:016x}")
    print(f"  tweak value i       {tweak_value(srcid, line_addr):032x}")
    print(f"  tweak block         {tweak_block(srcid, line_addr).hex()}")
    tweaks = tweak_multiples(tweak_key, srcid, line_addr)
    for j, tweak in enumerate(tweaks):
        print(f"  T_{j}                 {tweak.hex()}")
    print(f"  mask                {tag_mask(tweaks[4]):016x}")

    ct_line, tag = encrypt_line(pt_line, data_key, tweak_key, hash_key, srcid, line_addr)
    for j in range(4):
        plain = pt_line[16 * j:16 * j + 16]
        print(f"  P_{j}                 {plain.hex()}")
        print(f"  P_{j} xor T_{j}         {xor_bytes(plain, tweaks[j]).hex()}")
        print(f"  C_{j}                 {ct_line[16 * j:16 * j + 16].hex()}")
    for w, (word, hash_value) in enumerate(horner_steps(ct_line, line_addr, hash_key)):
        print(f"  m_{w} {word:016x}  h_{w + 1} {hash_value:016x}")
    print(f"  tag                 {tag:016x}")
    print(f"  beat 0              {line_vector(ct_line) & ((1 << 256) - 1):064x}")
    print(f"  beat 1              {line_vector(ct_line) >> 256:064x}")

    pt_back, expected_tag = decrypt_line(ct_line, aes_round_key10(data_key), tweak_key, hash_key,
                                         srcid, line_addr)
    return pt_back == pt_line and expected_tag == tag


def run_check(arguments):
    checker = Checker(arguments.flip_expected)
    if arguments.flip_expected:
        print("first byte of every published expected value flipped")
    check_aes(checker)
    check_xts(checker)
    check_cryptography(checker, arguments.count, arguments.seed)
    check_gf64(checker)
    print()
    if not print_worked():
        checker.failures += 1
        print("FAIL  worked line does not decrypt to its plaintext and tag")
    print()
    print(f"{checker.passes} passed, {checker.failures} failed")
    return 1 if checker.failures else 0


def write_vectors(arguments):
    """Records for the SystemVerilog cross-check, four 512-bit words a line after a count word."""
    generator = random.Random(arguments.seed)
    words = [arguments.count]
    for _ in range(arguments.count):
        data_key = generator.randbytes(16)
        tweak_key = generator.randbytes(16)
        hash_key = generator.getrandbits(64)
        srcid = generator.getrandbits(12)
        line_addr = generator.getrandbits(40)
        pt_line = generator.randbytes(64)
        ct_line, tag = encrypt_line(pt_line, data_key, tweak_key, hash_key, srcid, line_addr)
        tweaks = tweak_multiples(tweak_key, srcid, line_addr)

        keys = (int.from_bytes(data_key, "big") << 384
                | int.from_bytes(aes_round_key10(data_key), "big") << 256
                | int.from_bytes(tweak_key, "big") << 128
                | hash_key << 64
                | tag)
        access = (int.from_bytes(tweaks[0], "big") << 384
                  | tag_mask(tweaks[4]) << 320
                  | srcid << 40
                  | line_addr)
        words += [line_vector(pt_line), line_vector(ct_line), keys, access]

    with open(arguments.out, "w") as handle:
        for word in words:
            handle.write(f"{word:0128x}\n")
    print(f"wrote {arguments.count} lines to {arguments.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Reference model of the line transformation")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check", help="published vectors, cross-checks and a worked line")
    check.add_argument("--flip-expected", action="store_true",
                       help="flip a byte of every published expected value; the check must then fail")
    check.add_argument("--count", type=int, default=200, help="random lines for the cross-check")
    check.add_argument("--seed", type=int, default=1)

    vectors = commands.add_parser("vectors", help="random lines for the SystemVerilog cross-check")
    vectors.add_argument("--count", type=int, default=300)
    vectors.add_argument("--seed", type=int, default=1)
    vectors.add_argument("--out", required=True)

    arguments = parser.parse_args()
    if arguments.command == "check":
        return run_check(arguments)
    return write_vectors(arguments)


if __name__ == "__main__":
    sys.exit(main())
