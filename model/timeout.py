"""Answer timeout of the lane's own OPEN"""

# Steps from the OPEN's EOAF on phy_tx to the first BREAK dword, as (fewest, most) core_clk cycles with tx_clk at
# half the core_clk frequency. The EOAF's toggle flips one tx_clk cycle before the dword reaches the bus.
EOAF_STEPS = [
    ("toggle register ahead of the bus register", (-2, -2)),
    ("phase of the first synchronizer flop into core_clk", (0, 1)),
    ("second synchronizer flop, pulse register, OPEN count", (3, 3)),
    ("timer restart, count and registered expiry", (1, 1)),
    ("state register and BREAK request", (1, 1)),
    ("transmit turn and write into the transmit FIFO", (1, 2)),
    ("phase of the first pointer synchronizer flop into tx_clk", (0, 2)),
    ("second synchronizer flop, FIFO output register, slot register, bus register", (8, 8)),
]


def slot_cycles(rate_code):
    return 2 * 2 ** rate_code


# Window as (low, high) in core_clk cycles: BREAK leaves more than low and at most high cycles after the EOAF
def open_break_window(timeout, rate_code=0):
    low = timeout + sum(fewest for _, (fewest, _) in EOAF_STEPS)
    high = timeout + sum(most for _, (_, most) in EOAF_STEPS)

    # The next slot at a lower lane rate, then an ALIGN pair that falls due first
    high += slot_cycles(rate_code) - 2 + 2 * slot_cycles(rate_code)
    return low, high


def in_window(delay, timeout, rate_code=0):
    low, high = open_break_window(timeout, rate_code)
    return low < delay <= high
