# =============================================================================
# aes128.py                    AES-128 block cipher per FIPS-197
# =============================================================================

# -----------------------------------------------------------------------------
# Field arithmetic and S-box
# -----------------------------------------------------------------------------

def xtime(value):
    value <<= 1
    return value ^ 0x11B if value & 0x100 else value


def multiply(left, right):
    product = 0
    while right:
        if right & 1:
            product ^= left
        left = xtime(left)
        right >>= 1
    return product


def _make_sbox():
    # inverses from powers of the generator 0x03
    power, log = [0] * 255, [0] * 256
    value = 1
    for exponent in range(255):
        power[exponent] = value
        log[value] = exponent
        value = multiply(value, 3)

    sbox = []
    for byte in range(256):
        inverse = power[(255 - log[byte]) % 255] if byte else 0
        result = inverse
        for shift in range(1, 5):
            result ^= ((inverse << shift) | (inverse >> (8 - shift))) & 0xFF
        sbox.append(result ^ 0x63)
    return sbox


SBOX = _make_sbox()

# -----------------------------------------------------------------------------
# Key expansion
# -----------------------------------------------------------------------------

def expand_key(key):
    """Return the 11 round keys of a 16-byte key, 16 bytes each."""
    key = bytes(key)
    if len(key) != 16:
        raise ValueError("AES-128 key must be 16 bytes")

    words = [list(key[4 * n:4 * n + 4]) for n in range(4)]
    rcon = 1
    for index in range(4, 44):
        temp = list(words[index - 1])
        if index % 4 == 0:
            temp = [SBOX[byte] for byte in temp[1:] + temp[:1]]
            temp[0] ^= rcon
            rcon = xtime(rcon)
        words.append([a ^ b for a, b in zip(words[index - 4], temp)])

    return [bytes(sum(words[4 * r:4 * r + 4], [])) for r in range(11)]

# -----------------------------------------------------------------------------
# Cipher
# -----------------------------------------------------------------------------

def _mix_columns(state):
    mixed = []
    for column in range(4):
        a = state[4 * column:4 * column + 4]
        total = a[0] ^ a[1] ^ a[2] ^ a[3]
        mixed += [a[r] ^ total ^ xtime(a[r] ^ a[(r + 1) % 4]) for r in range(4)]
    return mixed


def encrypt_block(round_keys, block):
    """Encrypt one 16-byte block, bytes in[0..15] as in FIPS-197."""
    state = [a ^ b for a, b in zip(bytes(block), round_keys[0])]
    for round_number in range(1, 11):
        state = [SBOX[byte] for byte in state]

        # state index is row + 4 * column
        state = [state[(index + 4 * (index % 4)) % 16] for index in range(16)]
        if round_number < 10:
            state = _mix_columns(state)

        state = [a ^ b for a, b in zip(state, round_keys[round_number])]
    return bytes(state)


def encrypt(key, block):
    return encrypt_block(expand_key(key), block)
