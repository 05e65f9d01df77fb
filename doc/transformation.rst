Line transformation
===================

Every line that the slice writes to memory is encrypted with XTS-AES-128, with the 64-byte line as
the data unit, and carries a 64-bit tag computed over its ciphertext and address. A read is checked
against its tag and decrypted. The keys come from the key slot that the line address selects. This
chapter fixes every bit and byte order of that transformation. The reference model implements it
twice, as the SystemVerilog package ``mee_ref_pkg`` (``model/mee_ref_pkg.sv``) for the testbench and
as ``model/mee_ref.py`` for cross-checks, and ``make ref-check`` holds both to the published vectors
and to each other.

Keys
----

The key slot of an access is line address bits 39 to 33, so 128 slots. A slot holds one 512-bit
key table entry, spread over the eight 64-bit key table SRAMs.

.. list-table:: Key table entry of a slot
   :header-rows: 1
   :widths: 10 40 50

   * - Word
     - Contents
     - Bits
   * - KT0
     - data key
     - key bits [127:64]
   * - KT1
     - data key
     - key bits [63:0]
   * - KT2
     - decryption key (round key 10 of the data key)
     - key bits [127:64]
   * - KT3
     - decryption key
     - key bits [63:0]
   * - KT4
     - tweak key
     - key bits [127:64]
   * - KT5
     - tweak key
     - key bits [63:0]
   * - KT6
     - hash key H
     - bits [63:0]
   * - KT7
     - version, enable, owner
     - version in [31:24], enable in [16], owner in [11:0], zeros elsewhere

Software computes the decryption key and writes it with the other keys. In the
package, ``key_table_entry`` returns the entry with KTi in bits [64i+63:64i].

Bit and byte order
------------------

AES blocks, keys and round keys are held in the order of FIPS 197 (Advanced Encryption Standard,
section 3.1, "Inputs and outputs", and section 3.4, "The state"): byte 0 of the standard is the
most significant byte of the vector. Everything on the bus is little endian. The two meet at the
block boundary, where a 128-bit chunk of the line is byte-reversed.

.. list-table:: Orders
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Order
   * - AES block, key, round key (128 bits)
     - byte k of FIPS 197 in bits [127-8k:120-8k]. Byte 0 is in [127:120], byte 15 in [7:0].
   * - line on the bus
     - two 256-bit beats, beat 0 first. Line byte b of a beat is in beat bits [8b+7:8b].
   * - line as one vector (512 bits)
     - {beat1, beat0}. Line byte b is in bits [8b+7:8b].
   * - block j (j = 0 to 3)
     - line bytes 16j to 16j+15. Line byte 16j+k is byte k of the block, in bits [127-8k:120-8k].
       The block is therefore the byte reversal of line vector bits [128j+127:128j].
   * - tweak value i
     - {srcid[11:0], line_addr[39:0]}, a 52-bit number zero-extended to 128 bits
   * - tweak block (input of the tweak encryption)
     - 16 bytes, little endian: byte k is (i >> 8k) mod 256
   * - T as a number (for the α multiply and the mask)
     - the 16 bytes of T read little endian: byte k weighs 2^(8k)
   * - MAC word m_w (w = 0 to 7)
     - ciphertext line bytes 8w to 8w+7 read little endian, which is line vector bits [64w+63:64w]
   * - MAC word m_8
     - {24'b0, line_addr[39:0]}
   * - GF(2^64) element
     - bit n of the 64-bit word is the coefficient of x^n
   * - mask
     - bytes 0 to 7 of T_4 read little endian, the low 64 bits of T_4 as a number

In this chapter a block, key or T is written as hex bytes, byte 0 first. A number (i, m_w, h, the
mask, the tag, a beat) is written most significant digit first.

Tweak
-----

The tweak block is the data unit number of IEEE 1619 (IEEE Standard for Cryptographic Protection of
Data on Block-Oriented Storage Devices, clause 5.1, "Data units and tweaks"), with i standing for
the data unit number:

    T = AES-128-Enc(tweak key, tweak block)

    T_0 = T, and T_(j+1) = T_j · α for j = 0 to 3

The multiply by α is that of IEEE 1619 clause 5.2, "Multiplication by a primitive element α", in
GF(2^128) with x^128 + x^7 + x^2 + x + 1. With a_k the bytes of T_j and a'_k those of T_(j+1):

    a'_0 = (2 a_0 mod 256) xor (135 if a_15 >= 128, else 0)

    a'_k = (2 a_k mod 256) xor (1 if a_(k-1) >= 128, else 0), for k = 1 to 15

In other words, the little-endian number is shifted left by one and 0x87 is added into byte 0 on a
carry out of byte 15. T_0 to T_3 whiten blocks 0 to 3. T_4 only gives the tag mask.

Blocks
------

Block j of a line is encrypted and decrypted as in IEEE 1619 clauses 5.3.1 and 5.4, with the data
key as Key1 and the tweak key as Key2:

    C_j = AES-128-Enc(data key, P_j xor T_j) xor T_j

    P_j = AES-128-Dec(decryption key, C_j xor T_j) xor T_j

Encryption is the cipher of FIPS 197 section 5.1 with the key expansion of section 5.2. The field
arithmetic is that of FIPS 197 section 4: bytes are elements of GF(2^8) with
m(x) = x^8 + x^4 + x^3 + x + 1, multiplication by x is xtime (section 4.2.1), and MixColumns
multiplies each column by a fixed polynomial modulo x^4 + 1 (section 4.3). The same arithmetic is
set out in Hu Dahai, Zhang Changhong and Liu Peng, "Research on RFID security based on an improved
AES algorithm", section 3.1, and in "Design of an encryption chip based on the Advanced Encryption
Standard (AES) algorithm", sections 2.2.1 and 2.2.2.

Decryption is the equivalent inverse cipher of FIPS 197 section 5.3.5. Its round keys are made
backward from round key 10, the stored decryption key, one per round. With round key r written as
words (w0, w1, w2, w3), round key r-1 is

    w3' = w3 xor w2,  w2' = w2 xor w1,  w1' = w1 xor w0

    w0' = w0 xor SubWord(RotWord(w3')) xor Rcon[r]

where Rcon[r] is 01, 02, 04, 08, 10, 20, 40, 80, 1b, 36 for r = 1 to 10 in the first byte of the
word. The decryption round is InvSubBytes, InvShiftRows, InvMixColumns and AddRoundKey with
InvMixColumns applied to round keys 9 to 1. Round keys 10 and 0 are used as they are. This holds
because InvSubBytes and InvShiftRows commute and InvMixColumns is linear ("Research on RFID
security based on an improved AES algorithm", section 3.3; "Design of an encryption chip based on
the Advanced Encryption Standard (AES) algorithm", section 2.3.4, theorems 1 to 3).

Tag
---

The tag is a Horner hash over GF(2^64) with x^64 + x^4 + x^3 + x + 1, keyed by the slot's hash key
H and masked with T_4:

    h_0 = 0,  h_(w+1) = (h_w xor m_w) · H for w = 0 to 8

    tag = h_9 xor mask

The words are the eight ciphertext words m_0 to m_7 and then the address word m_8. A write sends
the tag with its last beat (``mem_wdat_mac``). A read computes the tag of the ciphertext it
received and compares it with ``mem_cpl_mac``.

A hash key of zero gives every line of the slot the same tag (the mask), whatever its data, so the
tag then protects nothing. The slice does not refuse such a key. Software must not write one.

Worked line
-----------

The figures below were printed by ``python3 model/mee_ref.py check`` (part of ``make ref-check``).
The line is written by source 05a to line address a4_1234_5678, in slot 82, with plaintext bytes 00
to 3f.

.. list-table:: Slot
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - data key
     - 000102030405060708090a0b0c0d0e0f
   * - decryption key
     - 13111d7fe3944a17f307a78b4d2b30c5
   * - tweak key
     - 27182818284590452353602874713526
   * - hash key H
     - 9e3779b97f4a7c15
   * - KT0 to KT3
     - 0001020304050607, 08090a0b0c0d0e0f, 13111d7fe3944a17, f307a78b4d2b30c5
   * - KT4 to KT7
     - 2718281828459045, 2353602874713526, 9e3779b97f4a7c15, 000000000101005a (version 01,
       enabled, owner 05a)

.. list-table:: Tweak
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Value
   * - tweak value i
     - 5aa412345678 ({05a, a412345678})
   * - tweak block
     - 78563412a45a00000000000000000000
   * - T_0
     - c2bfcb2d44dbe9c75cffb1d47b0189cf
   * - T_1
     - 037f975b88b6d38fb9fe63a9f702129f
   * - T_2
     - 81fe2eb7106da71f73fdc752ef05243e
   * - T_3
     - 02fd5d6e21da4e3fe6fa8fa5de0b487c
   * - T_4
     - 04fabbdc42b49d7eccf51f4bbd1790f8
   * - mask
     - 7e9db442dcbbfa04

.. list-table:: Blocks
   :header-rows: 1
   :widths: 10 30 30 30

   * - j
     - P_j
     - P_j xor T_j
     - C_j
   * - 0
     - 000102030405060708090a0b0c0d0e0f
     - c2bec92e40deefc054f6bbdf770c87c0
     - 1849c8d357853c4ba92933a634a7ef11
   * - 1
     - 101112131415161718191a1b1c1d1e1f
     - 136e85489ca3c598a1e779b2eb1f0c80
     - 56873b77f231fec125c110b600503c05
   * - 2
     - 202122232425262728292a2b2c2d2e2f
     - a1df0c94344881385bd4ed79c3280a11
     - 4da61d4d95fd0b803d89fb6b1e3f8704
   * - 3
     - 303132333435363738393a3b3c3d3e3f
     - 32cc6f5d15ef7808dec3b59ee2367643
     - 96a8e6bd5d2169c22678783d0fc58fbc

On the memory bus the ciphertext is sent as

    beat 0 = 053c5000b610c125c1fe31f2773b875611efa734a63329a94b3c8557d3c84918

    beat 1 = bc8fc50f3d787826c269215dbde6a89604873f1e6bfb893d800bfd954d1da64d

.. list-table:: Horner steps
   :header-rows: 1
   :widths: 10 45 45

   * - w
     - m_w
     - h_(w+1)
   * - 0
     - 4b3c8557d3c84918
     - 5d06008e5ecf2c74
   * - 1
     - 11efa734a63329a9
     - c6e26393d9cabc82
   * - 2
     - c1fe31f2773b8756
     - a9f1662d664d8f99
   * - 3
     - 053c5000b610c125
     - 56052247c442f80a
   * - 4
     - 800bfd954d1da64d
     - 22ea13f1a1b69eff
   * - 5
     - 04873f1e6bfb893d
     - 9bc0b2092c15b8ce
   * - 6
     - c269215dbde6a896
     - 414eb4685f235c66
   * - 7
     - bc8fc50f3d787826
     - a8325868341c95f3
   * - 8
     - 000000a412345678
     - b3d6f09964b022d4

The tag is b3d6f09964b022d4 xor 7e9db442dcbbfa04 = cd4b44dbb80bd8d0. Decrypting the ciphertext with
the decryption key gives back the plaintext and the same tag, which the check confirms.

Published vectors
-----------------

The model is checked against these vectors, typed in from the standards.

.. list-table:: FIPS 197
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Source
     - Key
     - Plaintext
     - Ciphertext
     - Round key 10
   * - Appendix C.1 (AES-128)
     - 000102030405060708090a0b0c0d0e0f
     - 00112233445566778899aabbccddeeff
     - 69c4e0d86a7b0430d8cdb78070b4c55a
     - 13111d7fe3944a17f307a78b4d2b30c5
   * - Appendix B and A.1
     - 2b7e151628aed2a6abf7158809cf4f3c
     - 3243f6a8885a308d313198a2e0370734
     - 3925841d02dc09fbdc118597196a0b32
     - d014f9a8c9ee2589e13f0cc8b6630ca6

For each row the cipher is checked, round key 10 is checked against the key expansion, and the
equivalent inverse cipher, started from round key 10, must return the plaintext.

The XTS-AES-128 vectors come from the test vectors annex of IEEE 1619. Each is run through the
line functions with srcid 0 and the data unit number as the line address. Vectors 1 to 3 have a
32-byte data unit, so only the first two blocks are compared. Vector 4 has a 512-byte unit, of
which the first 64 bytes form one line, because XTS whitens block j with T·α^j whatever the unit's
length.

.. list-table:: IEEE 1619 XTS-AES-128
   :header-rows: 1
   :widths: 10 20 20 10 20 20

   * - Vector
     - Key1 (data key)
     - Key2 (tweak key)
     - Data unit
     - Plaintext
     - Ciphertext
   * - 1
     - 00000000000000000000000000000000
     - 00000000000000000000000000000000
     - 0
     - 32 bytes of 00
     - 917cf69ebd68b2ec9b9fe9a3eadda692cd43d2f59598ed858c02c2652fbf922e
   * - 2
     - 11111111111111111111111111111111
     - 22222222222222222222222222222222
     - 3333333333
     - 32 bytes of 44
     - c454185e6a16936e39334038acef838bfb186fff7480adc4289382ecd6d394f0
   * - 3
     - fffefdfcfbfaf9f8f7f6f5f4f3f2f1f0
     - 22222222222222222222222222222222
     - 3333333333
     - 32 bytes of 44
     - af85336b597afc1a900b2eb21ec949d292df4c047e0b21532186a5971a227a89
   * - 4, bytes 0 to 63
     - 27182818284590452353602874713526
     - 31415926535897932384626433832795
     - 0
     - bytes 00 to 3f
     - 27a7479befa1d476489f308cd4cfa6e2a96e4bbe3208ff25287dd3819616e89c
       c78cf7f5e543445f8333d8fa7f56000005279fa5d8b5e4ad40e736ddb4d35412

Checks
------

``make ref-check`` (``model/ref.mk``) runs two checks and leaves its logs in ``build/ref/``.

.. list-table:: Checks of the reference model
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Contents
   * - ``mee_ref.py check``
     - the FIPS 197 and IEEE 1619 vectors above, encryption and decryption. XTS-AES-128 of 200
       random lines against the AES-XTS of the installed Python ``cryptography`` package, in both
       directions. gf64_mul on hand-derived products (x·x^63 = x^4 + x^3 + x + 1,
       x^63·x^63 = x^63 + x^62 + x^6 + x^4 + x^3 + x, (x^63 + 1)·x = x^4 + x^3 + 1,
       x^32·x^32, (x + 1)^2) and its field laws on 200 random triples. The worked line above.
   * - ``tests/ref/ref_pkg_tb.sv``
     - the package, built with ``verilator --binary --timing``: its S-box tables against the field
       inverse and affine map of FIPS 197 section 5.1.1, the same published vectors, the gf64_mul
       products, one key table entry, and 300 random lines written by ``mee_ref.py vectors`` into
       ``build/ref/lines.hex`` (keys, T_0, mask, ciphertext and tag in both directions)

Both exit non-zero on any mismatch. A check that cannot run fails: without the ``cryptography``
package the cross-check reports ``NOT RUN`` and the command fails, and the testbench stops with an
error when its vector file is missing or holds no lines.

In the last run, ``mee_ref.py check`` gave 25 passed and 0 failed, and the testbench reported 300
lines with 0 mismatches and 2121 checks passed. The same testbench was also run by hand in the
four-state simulator with the same result. That run is not part of ``make ref-check``.

That the checks can fail was shown once each:

.. list-table:: Failure runs
   :header-rows: 1
   :widths: 45 55

   * - Run
     - Result
   * - ``mee_ref.py check --flip-expected`` (flips byte 0 of every published expected value)
     - 11 passed, 14 failed, exit status 1
   * - ``python3 -S mee_ref.py check`` (site packages hidden, so no ``cryptography``)
     - cross-check ``NOT RUN``, 24 passed, 1 failed, exit status 1
   * - testbench on a vector file with one ciphertext digit of line 7 and one tag bit of line 9
       changed
     - 5 mismatches (line 7 ciphertext, plaintext and read tag, line 9 write and read tag), exit
       status 1

The ``cryptography`` package covers the XTS part only. The tag has no outside reference: the Python
and SystemVerilog models were written from the same rules, so they agree with each other and with
the hand-derived products, but a misreading common to both would pass.

The heavy functions of ``mee_ref_pkg`` carry a ``no_inline_task`` metacomment. Without it,
Verilator inlined them with their loops unrolled, and the testbench build took 20 minutes and
566 MB of C++, against 16 seconds with it.
