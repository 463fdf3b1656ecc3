"""HOLD and HOLDA bounds"""

HOLD_BOUND = 10
HOLDA_BOUND = 20

# HOLD request path in tx_clk cycles, slot waits excluded
PATH_STEPS = [
    ("watermark register, one core_clk cycle", 0.5),
    ("frame-received qualifier, one core_clk cycle", 0.5),
    ("two-flop synchronizer with phase", 3.0),
    ("slot decision register", 1.0),
    ("HOLD selected into the output register", 1.0),
]
ALIGN_PAIR_SLOTS = 2


def path_cycles():
    return sum(cycles for _, cycles in PATH_STEPS)


# Worst HOLD latency counted in effective slots (groups of 2^d slots in a rate-filled connection)
def hold_latency(rate_code, fill_codes=0):
    cycles_per_slot = 2 ** (rate_code + fill_codes)
    ready_slots = -(-path_cycles() // cycles_per_slot)
    slot_wait = 0 if cycles_per_slot == 1 else 1

    # The first group of a 256-slot block carries the ALIGN pair and nothing else
    align_slots = ALIGN_PAIR_SLOTS if fill_codes == 0 else 1
    return int(ready_slots + slot_wait + align_slots)


def hold_bound_met(rate_code, fill_codes=0):
    return hold_latency(rate_code, fill_codes) <= HOLD_BOUND


# Dwords the remote may still send after the watermark, against the receive reserve
def dwords_after_watermark(receive_path_dwords, round_trip_dwords):
    return HOLD_BOUND + HOLDA_BOUND + receive_path_dwords + round_trip_dwords

RECEIVE_PATH_DWORDS = 56
ROUND_TRIP_DWORDS = 40
RESERVE_DWORDS = 32 * 4
