"""Frame CRC-32"""

POLYNOMIAL = 0x04C11DB7
SATA_SEED = 0x52325032
SAS_SEED = 0xFFFFFFFF


# Advance the remainder by one dword, bit 31 first
def update(remainder, dword):
    for bit in range(31, -1, -1):
        feedback = ((remainder >> 31) ^ (dword >> bit)) & 1
        remainder = (remainder << 1) & 0xFFFFFFFF
        if feedback:
            remainder ^= POLYNOMIAL
    return remainder


def sata_crc(dwords):
    remainder = SATA_SEED
    for dword in dwords:
        remainder = update(remainder, dword)
    return remainder


def sas_crc(dwords):
    remainder = SAS_SEED
    for dword in dwords:
        remainder = update(remainder, dword)
    return remainder ^ 0xFFFFFFFF
