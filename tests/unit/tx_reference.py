POLY_REFLECTED = 0xC96C5795D7870F42
CHECK_VALUE = 0x995DC9BBDF1939FA


def crc64_xz(data):
    crc = (1 << 64) - 1
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (POLY_REFLECTED if crc & 1 else 0)
    return crc ^ ((1 << 64) - 1)


def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11D
        b >>= 1
    return product


def gf_pow(a, n):
    result = 1
    for _ in range(n):
        result = gf_mul(result, a)
    return result


def code_syndromes(flit):
    """Both parity sums of codes 0, 1 and 2 over bytes 0 to 253; all zero for a good flit."""
    sums = []
    for code in range(3):
        plain = 0
        weighted = 0
        for position, byte_index in enumerate(range(code, 254, 3)):
            plain ^= flit[byte_index]
            weighted ^= gf_mul(flit[byte_index], gf_pow(2, position))
        sums.append((plain, weighted))
    return sums


def flit_errors(flit):
    """Reasons a 256-byte flit breaks the CRC, FEC or reserved-byte rules."""
    errors = []
    crc = crc64_xz(flit[:240])
    if flit[240:248] != crc.to_bytes(8, "little"):
        errors.append("crc")
    for code, (plain, weighted) in enumerate(code_syndromes(flit)):
        if plain or weighted:
            errors.append("fec code %d" % code)
    if flit[254] or flit[255]:
        errors.append("reserved bytes")
    return errors


def word_bytes(hex_word):
    """A 512-bit word as written by $fwrite %h, byte 0 on bits 7:0."""
    return bytes.fromhex(hex_word.strip().zfill(128))[::-1]


if __name__ == "__main__":
    assert crc64_xz(b"123456789") == CHECK_VALUE
    print("check value %016X" % crc64_xz(b"123456789"))
