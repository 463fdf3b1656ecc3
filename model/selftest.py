#!/usr/bin/env python3
"""Reference model self-test"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import credit
import frames
import hold
import primitives
import timeout
from crc import sas_crc, sata_crc
from scrambler import JunkSource, Scrambler, scramble
from tracker import Tracker, state_word, OP_LOOK_UP, OP_CLAIM, OP_RELEASE

failures = []


def check(name, condition):
    print(("pass  " if condition else "FAIL  ") + name)
    if not condition:
        failures.append(name)


# Scrambler and CRC worked values
def test_scrambler_and_crc():
    check("scrambler first dwords", Scrambler().sequence(4) == [0xC2D2768D, 0x1F26B368, 0xA508436C, 0x3452D354])
    identify = [0x00EC8027, 0, 0, 0, 0]
    check("SATA CRC of the example FIS", sata_crc(identify) == 0x0BFF3CFC)
    check("scrambled example FIS", scramble(identify + [sata_crc(identify)]) ==
          [0xC23EF6AA, 0x1F26B368, 0xA508436C, 0x3452D354, 0x8A559502, 0xB0E582E7])
    check("SAS CRC of six zero dwords", sas_crc([0] * 6) == 0x045383C5)


# Junk after the lane's CONT, and junk that looks like primitives on receive
def test_junk():
    junk = JunkSource()
    check("junk starts at the second scrambler dword", junk.sequence(3) == Scrambler().sequence(4)[1:])
    junk.restart()
    sync, x_rdy, cont = primitives.dword("SYNC"), primitives.dword("X_RDY"), primitives.dword("CONT")
    wire = frames.lane_repeats(["SYNC"] * 5 + ["X_RDY"] * 4, junk)
    check("SYNC run sent as two copies, CONT and junk",
          wire[:5] == [(sync, 1), (sync, 1), (cont, 1), (0x1F26B368, 0), (0xA508436C, 0)])
    check("next run continues the junk without a new seed",
          wire[5:] == [(x_rdy, 1), (x_rdy, 1), (cont, 1), (0x3452D354, 0)])
    check("SAS primitives are never replaced by CONT",
          frames.lane_repeats(["ALIGN"] * 4, JunkSource()) == [(primitives.dword("ALIGN"), 1)] * 4)
    lookalikes = [(primitives.dword(name), 0) for name in ("R_OK", "X_RDY", "CONT", "SATA_SOF")]
    received = frames.receive_filter([(sync, 1), (sync, 1), (cont, 1)] + lookalikes + [(sync, 1)])
    check("k = 0 dwords with primitive values after CONT are dropped", received == [(sync, 1)] * 3)


# Primitive table
def test_primitives():
    check("ALIGN dword", primitives.dword("ALIGN") == 0x7B4A4ABC)
    check("HOLD dword", primitives.dword("HOLD") == 0xD5D5AA7C)
    names = all(primitives.classify(primitives.dword(name), 1) == name for name in primitives.CODES)
    check("every primitive classifies to itself", names)
    check("OPEN_REJECT with a reason", primitives.classify(primitives.open_reject(5), 1) == "OPEN_REJECT")
    check("OPEN_REJECT with an unknown reason is invalid", primitives.classify(primitives.open_reject(9), 1) == "INVALID")
    check("unknown K28.5 dword is invalid", primitives.classify(0x505050BC, 1) == "INVALID")
    check("k other than 0001 is invalid", primitives.classify(primitives.dword("SYNC"), 0b0011) == "INVALID")
    check("ALIGN and NOTIFY are deletable", primitives.is_deletable(primitives.dword("NOTIFY"), 1))


# Frame round trips and error statuses
def test_frames():
    generator = random.Random(7)
    for protocol in (frames.PROTOCOL_SSP, frames.PROTOCOL_SMP, frames.PROTOCOL_STP, frames.PROTOCOL_SATA):
        payload = [generator.getrandbits(32) for _ in range(frames.LARGEST_DWORDS[protocol])]
        wire = frames.build_frame(protocol, payload)
        check("largest frame round trip, protocol %d" % protocol,
              frames.check_frame(protocol, wire) == (payload, frames.STATUS_GOOD))
    payload = [generator.getrandbits(32) for _ in range(10)]
    wire = frames.build_frame(frames.PROTOCOL_SSP, payload)
    with_align = wire[:4] + [(primitives.dword("ALIGN"), 1)] * 2 + wire[4:]
    check("ALIGN inside a frame is skipped", frames.check_frame(frames.PROTOCOL_SSP, with_align)[1] == frames.STATUS_GOOD)
    corrupted = list(wire)
    corrupted[3] = (corrupted[3][0] ^ 0x100, 0)
    check("flipped bit gives CRC error", frames.check_frame(frames.PROTOCOL_SSP, corrupted)[1] == frames.STATUS_CRC_ERROR)
    invalid = wire[:3] + [(0x12345678, 0b0100)] + wire[3:]
    check("invalid character gives protocol error",
          frames.check_frame(frames.PROTOCOL_SSP, invalid)[1] == frames.STATUS_PROTOCOL_ERROR)
    long_payload = [0] * (frames.LARGEST_DWORDS[frames.PROTOCOL_SSP] + 1)
    check("over-long frame gives protocol error",
          frames.check_frame(frames.PROTOCOL_SSP, frames.build_frame(frames.PROTOCOL_SSP, long_payload))[1]
          == frames.STATUS_PROTOCOL_ERROR)
    sata_wire = frames.build_frame(frames.PROTOCOL_SATA, payload)
    paused = frames.pause_frame(sata_wire, 5, "HOLDA", 6)
    check("FIS resumed after HOLDA, CONT and junk",
          frames.check_frame(frames.PROTOCOL_SATA, frames.receive_filter(paused)) == (payload, frames.STATUS_GOOD))
    unclosed = frames.pause_frame(sata_wire, 5, "HOLDA", 6, close_run=False)
    check("CONT run without its closing primitive loses FIS dwords",
          frames.check_frame(frames.PROTOCOL_SATA, frames.receive_filter(unclosed))[1] != frames.STATUS_GOOD)
    check("SATA framing uses SATA_SOF", primitives.classify(*sata_wire[0]) == "SATA_SOF")
    check("SAS CRC differs from SATA CRC", sas_crc(payload) != sata_crc(payload))


# OPEN address frame, collisions and incoming answers
def test_open():
    destination = 0x5000C50012345678
    source = 0x500605B000000100
    dwords = frames.open_frame_dwords(frames.PROTOCOL_STP, 0, 7, destination, source)
    check("OPEN example dwords", dwords == [0x00070CB1, 0x00C50050, 0x78563412, 0xB0050650, 0x00010000, 0, 0xE6AA989E])
    wire = frames.build_open(frames.PROTOCOL_STP, 0, 7, destination, source)
    check("OPEN example scrambled", [data for data, _ in wire[1:-1]] ==
          [0xC2D57A3C, 0x1FE3B338, 0xDD5E777E, 0x8457D504, 0x8A549502, 0xBB1ABE1B, 0x1CFC2FA3])
    fields = frames.parse_open(wire)
    check("OPEN parses back", fields is not None and fields["destination"] == destination
          and fields["source"] == source and fields["protocol_field"] == 3 and fields["rate_field"] == 0xC)
    corrupted = list(wire)
    corrupted[2] = (corrupted[2][0] ^ 1, 0)
    check("OPEN with a bad CRC is ignored", frames.parse_open(corrupted) is None)
    check("collision, higher incoming wins", frames.lane_gives_way(0x10, 0x20))
    check("collision, lower incoming loses", not frames.lane_gives_way(0x20, 0x10))
    check("collision, equal addresses give way", frames.lane_gives_way(0x20, 0x20))

    own = 0x500605B000000200
    incoming = frames.parse_open(frames.build_open(frames.PROTOCOL_SSP, 1, 0, own, destination))
    answer = lambda **change: frames.answer_incoming_open(
        dict(incoming, **change.get("fields", {})), change.get("own", own), change.get("lane_rate", 0),
        change.get("native", False), change.get("affiliated", None), change.get("credit", True))
    check("incoming SSP with credit accepted", answer() == "accept")
    check("incoming SSP without credit gets retry", answer(credit=False) == 2)
    check("wrong destination", answer(own=own + 1) == 1)
    check("incoming SMP not supported", answer(fields={"protocol_field": 1}) == 3)
    check("native SATA lane rejects OPEN", answer(native=True) == 3)
    check("rate faster than the lane", answer(lane_rate=2) == 4)
    check("1.5G rate field", answer(fields={"rate_field": 0x8}) == 4)
    check("STP from another device busy", answer(fields={"protocol_field": 3}, affiliated=source) == 5)
    check("STP from the affiliated device", answer(fields={"protocol_field": 3}, affiliated=destination) == "accept")


# Tracker operations
def test_tracker():
    tracker = Tracker()
    tracker.reset()
    check("cleared entry refuses a look-up", tracker.lane_request(0, OP_LOOK_UP, 9) == (False, 0, 0))
    tracker.staging = 0x5000C50000000009
    tracker.register_command(9, 1)
    tracker.staging = state_word(1, 2, 2)
    tracker.register_command(9, 3)
    check("look-up returns address and rate", tracker.lane_request(1, OP_LOOK_UP, 9) == (True, 0x5000C50000000009, 2))
    check("lane 2 claims", tracker.lane_request(2, OP_CLAIM, 9)[0])
    check("lane 3 refused", not tracker.lane_request(3, OP_CLAIM, 9)[0])
    check("owner claims again", tracker.lane_request(2, OP_CLAIM, 9)[0])
    check("release by another lane refused", not tracker.lane_request(3, OP_RELEASE, 9)[0])
    tracker.link_down(2)
    check("stale affiliation reads free", tracker.current_owner(9) is None)
    check("lane 3 claims after link down", tracker.lane_request(3, OP_CLAIM, 9)[0])
    check("stale owner's release has no effect", not tracker.lane_request(2, OP_RELEASE, 9)[0])
    check("owner releases", tracker.lane_request(3, OP_RELEASE, 9)[0] and tracker.current_owner(9) is None)
    tracker.lane_request(1, OP_CLAIM, 9)
    tracker.register_command(9, 2)
    check("register read sees the whole entry", tracker.staging == state_word(1, 2, 2, 1, 1, 1))
    tracker.staging = state_word(0, 2, 1)
    tracker.register_command(9, 3)
    check("register write keeps the affiliation", tracker.current_owner(9) == 1)
    check("invalid entry refuses a claim", not tracker.lane_request(2, OP_CLAIM, 9)[0])
    check("owner still releases an invalid entry", tracker.lane_request(1, OP_RELEASE, 9)[0])
    tracker.staging = state_word(1, 2, 2)
    tracker.register_command(9, 3)
    tracker.lane_request(0, OP_CLAIM, 9)
    tracker.link_down(0)
    tracker.register_command(9, 2)
    check("register read hides a stale affiliation", tracker.staging == state_word(1, 2, 2))
    tracker.sweep()
    check("sweep clears the stale affiliation", tracker.states[9] == state_word(1, 2, 2))
    for _ in range(65536):
        tracker.link_down(3)
    check("16-bit generation returns to its value only after 65,536 falls", tracker.generations[3] == 1)


# Host credit over many odd-length frames, and link-down discard
def test_credit():
    check("largest SSP frame uses 66 words", credit.frame_words(1 + 131) == 66)
    check("one-beat payload frame uses one word", credit.frame_words(2) == 1)
    check("three-beat frame uses two words", credit.frame_words(3) == 2)
    host = credit.HostCredit()
    buffer = credit.TransmitBuffer()
    generator = random.Random(3)
    sent_frames = 0
    length = 0
    for cycle in range(60000):
        if buffer.frames and generator.random() < 0.02:
            buffer.send_frame()
        for _ in range(buffer.take_pulses()):
            host.credit_pulse()
        if host.beat_index == 0 and cycle > 50000:
            continue
        if host.can_send():
            if host.beat_index == 0:
                length = generator.choice([2, 3, 131, 132, 67])
            last = host.beat_index == length - 1
            buffer.accept_beat(host.beat_index, last)
            host.send_beat(last)
            sent_frames += int(last)
    while buffer.frames:
        buffer.send_frame()
    for _ in range(buffer.take_pulses()):
        host.credit_pulse()
    check("credit balances after %d odd and even frames" % sent_frames,
          sent_frames > 100 and host.words == credit.START_WORDS)

    host = credit.HostCredit()
    buffer = credit.TransmitBuffer()

    def send(index, last):
        for _ in range(buffer.take_pulses()):
            host.credit_pulse()
        buffer.accept_beat(index, last)
        host.send_beat(last)

    for index in range(3 * 131 + 60):
        send(index % 131, index % 131 == 130)
    buffer.link_down()
    for index in range(60, 131):
        send(index, index == 130)
    for index in range(5):
        send(index, index == 4)
    for _ in range(buffer.take_pulses()):
        host.credit_pulse()
    check("link down returns every word", host.words == credit.START_WORDS and buffer.held_words() == 0)
    check("link down discards four frames", buffer.discarded == 4)
    check("steering drops the frame after link down", buffer.steering_drops == 1)


# Receive reservations and watermark
def test_receive_buffer():
    receive = credit.ReceiveBuffer()
    check("first reservation", receive.request_reservation())
    check("second reservation", receive.request_reservation())
    receive.store_frame(66, True)
    check("SSP frame uses its reservation", receive.reservations == 1)
    check("third reservation", receive.request_reservation())
    check("fourth reservation refused", not receive.request_reservation())
    check("no hold with reservations below the watermark", not receive.hold())
    receive.store_frame(40, False)
    check("hold once free room is under the watermark", receive.hold())


# HOLD bound arithmetic
def test_hold():
    check("full rate latency is 8 cycles", hold.hold_latency(0) == 8)
    every = all(hold.hold_bound_met(rate, fill) for rate in range(4) for fill in range(4 - rate))
    check("HOLD bound met at every rate and connection rate", every)
    after = hold.dwords_after_watermark(hold.RECEIVE_PATH_DWORDS, hold.ROUND_TRIP_DWORDS)
    check("watermark reserve covers %d dwords" % after, after <= hold.RESERVE_DWORDS)


# Answer timeout of the lane's own OPEN, counted from its EOAF
def test_open_timeout():
    check("window at TIMEOUT 500, full rate", timeout.open_break_window(500) == (512, 520))
    check("window at TIMEOUT 500, half rate", timeout.open_break_window(500, 1) == (512, 526))
    check("window follows TIMEOUT", timeout.open_break_window(3) == (15, 23))
    check("BREAK two tx_clk cycles after the earliest is inside", timeout.in_window(514.3, 500))
    check("BREAK at the lower bound is outside", not timeout.in_window(512, 500))
    check("BREAK past the upper bound is outside", not timeout.in_window(522.4, 500))

    # Counted from the queueing, the timeout broke 498.3 cycles after the EOAF on an empty FIFO and 4.0 cycles after
    # it behind a slow frame (testbench errors run on the RTL that timed the OPEN from its entry into the FIFO)
    check("queueing rule misses the window on an empty FIFO", not timeout.in_window(498.3, 500))
    check("queueing rule misses the window behind a slow frame", not timeout.in_window(4.0, 500, 1))


for test in (test_scrambler_and_crc, test_junk, test_primitives, test_frames, test_open, test_tracker, test_credit,
             test_receive_buffer, test_hold, test_open_timeout):
    print("== " + test.__name__[5:].replace("_", " "))
    try:
        test()
    except AssertionError as error:
        check("%s raised %s" % (test.__name__, error), False)

print("%d failed" % len(failures) if failures else "all passed")
sys.exit(1 if failures else 0)
