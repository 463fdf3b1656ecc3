"""Frame scrambler"""

POLYNOMIAL_MASK = 0xA011
SEED = 0xFFFF


class Scrambler:
    """Sixteen-bit Galois register, x^16 + x^15 + x^13 + x^4 + 1."""

    def __init__(self, seed=SEED):
        self.state = seed

    def reset(self, seed=SEED):
        self.state = seed

    # Produce one dword, output bit 0 first
    def next_dword(self):
        word = 0
        for bit in range(32):
            out = (self.state >> 15) & 1
            word |= out << bit
            self.state = (self.state << 1) & 0xFFFF
            if out:
                self.state ^= POLYNOMIAL_MASK
        return word

    def sequence(self, count):
        return [self.next_dword() for _ in range(count)]


class JunkSource:
    """Junk register of the transmit path, seeded at each reset of the path and stepped before every junk dword."""

    def __init__(self):
        self.restart()

    def restart(self):
        self.scrambler = Scrambler()
        self.scrambler.next_dword()

    def next_dword(self):
        return self.scrambler.next_dword()

    def sequence(self, count):
        return [self.next_dword() for _ in range(count)]


# Scramble a list of frame dwords from a fresh seed
def scramble(dwords, seed=SEED):
    scrambler = Scrambler(seed)
    return [value ^ scrambler.next_dword() for value in dwords]
