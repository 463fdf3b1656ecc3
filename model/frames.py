"""Frame building and checking"""

from crc import sas_crc, sata_crc
from primitives import DELETABLE, dword, classify
from scrambler import Scrambler

PROTOCOL_SSP = 0
PROTOCOL_SMP = 1
PROTOCOL_STP = 2
PROTOCOL_SATA = 3

LARGEST_DWORDS = {PROTOCOL_SSP: 262, PROTOCOL_SMP: 258, PROTOCOL_STP: 2049, PROTOCOL_SATA: 2049}

STATUS_GOOD = 0
STATUS_CRC_ERROR = 1
STATUS_ABORTED = 2
STATUS_PROTOCOL_ERROR = 3

# OPEN protocol field and rate field by cfg_rate code
OPEN_PROTOCOL = {PROTOCOL_SMP: 1, PROTOCOL_SSP: 2, PROTOCOL_STP: 3}
OPEN_RATE = {0: 0xC, 1: 0xB, 2: 0xA, 3: 0x9}


def bytes_to_dwords(byte_values):
    assert len(byte_values) % 4 == 0
    return [byte_values[4 * n] | byte_values[4 * n + 1] << 8 | byte_values[4 * n + 2] << 16
            | byte_values[4 * n + 3] << 24 for n in range(len(byte_values) // 4)]


def dwords_to_bytes(dwords):
    return [(value >> (8 * index)) & 0xFF for value in dwords for index in range(4)]


def is_sata_framing(protocol):
    return protocol in (PROTOCOL_STP, PROTOCOL_SATA)


def frame_crc(protocol, dwords):
    if is_sata_framing(protocol):
        return sata_crc(dwords)
    return sas_crc(dwords)


# Build the wire dwords of one frame as (data, k) pairs
def build_frame(protocol, dwords):
    start, end = ("SATA_SOF", "SATA_EOF") if is_sata_framing(protocol) else ("SOF", "EOF")
    scrambler = Scrambler()
    wire = [(dword(start), 1)]
    for value in list(dwords) + [frame_crc(protocol, dwords)]:
        wire.append((value ^ scrambler.next_dword(), 0))
    wire.append((dword(end), 1))
    return wire


# Pause a frame before wire position index with a CONT run of the given primitive
def pause_frame(wire, index, primitive, junk_dwords, junk_seed=0x1234, close_run=True):
    junk = Scrambler(junk_seed)
    run = [(dword(primitive), 1)] * 2 + [(dword("CONT"), 1)]
    run += [(junk.next_dword(), 0) for _ in range(junk_dwords)]
    if close_run:
        run.append((dword(primitive), 1))
    return wire[:index] + run + wire[index:]


# Send primitives in consecutive slots as the lane does: the third copy of a SATA primitive becomes CONT and
# later copies junk from the lane's junk source
def lane_repeats(names, junk):
    wire = []
    previous = None
    count = 0
    for name in names:
        value = dword(name)
        count = count + 1 if value == previous else 1
        previous = value
        if value & 0xFF != 0x7C or count < 3:
            wire.append((value, 1))
        elif count == 3:
            wire.append((dword("CONT"), 1))
        else:
            wire.append((junk.next_dword(), 0))
    return wire


# Drop deletable primitives and the junk after CONT, as the receive path does
def receive_filter(wire):
    kept = []
    after_cont = False
    for data, k in wire:
        name = classify(data, k)
        if name in DELETABLE:
            continue
        if name == "CONT":
            after_cont = True
            continue
        if name == "DATA" and after_cont:
            continue
        after_cont = False
        kept.append((data, k))
    return kept


# Check one frame's wire dwords, deletable primitives already dropped
def check_frame(protocol, wire):
    start, end = ("SATA_SOF", "SATA_EOF") if is_sata_framing(protocol) else ("SOF", "EOF")
    if classify(*wire[0]) != start or classify(*wire[-1]) != end:
        return [], STATUS_PROTOCOL_ERROR
    scrambler = Scrambler()
    body = []
    for data, k in wire[1:-1]:
        name = classify(data, k)
        if name in ("HOLD", "HOLDA", "ALIGN", "NOTIFY"):
            continue
        if name != "DATA":
            return body, STATUS_PROTOCOL_ERROR
        body.append(data ^ scrambler.next_dword())
    if len(body) < 2 or len(body) - 1 > LARGEST_DWORDS[protocol]:
        return body[:-1], STATUS_PROTOCOL_ERROR
    payload, received_crc = body[:-1], body[-1]
    if frame_crc(protocol, payload) != received_crc:
        return payload, STATUS_CRC_ERROR
    return payload, STATUS_GOOD


# Build the 24 bytes of an OPEN address frame before its CRC
def open_frame_bytes(protocol, rate_code, device, destination, source):
    byte_values = [0] * 24
    byte_values[0] = 0x80 | OPEN_PROTOCOL[protocol] << 4 | 0x1
    byte_values[1] = OPEN_RATE[rate_code]
    byte_values[2] = device & 0xFF
    for index in range(8):
        byte_values[4 + index] = (destination >> (56 - 8 * index)) & 0xFF
        byte_values[12 + index] = (source >> (56 - 8 * index)) & 0xFF
    return byte_values


def open_frame_dwords(protocol, rate_code, device, destination, source):
    body = bytes_to_dwords(open_frame_bytes(protocol, rate_code, device, destination, source))
    return body + [sas_crc(body)]


def build_open(protocol, rate_code, device, destination, source):
    scrambler = Scrambler()
    dwords = open_frame_dwords(protocol, rate_code, device, destination, source)
    wire = [(dword("SOAF"), 1)]
    wire += [(value ^ scrambler.next_dword(), 0) for value in dwords]
    wire.append((dword("EOAF"), 1))
    return wire


# Decode an address frame into its fields, or None on a bad CRC
def parse_open(wire):
    assert classify(*wire[0]) == "SOAF" and classify(*wire[-1]) == "EOAF" and len(wire) == 9
    scrambler = Scrambler()
    dwords = [data ^ scrambler.next_dword() for data, _ in wire[1:-1]]
    if sas_crc(dwords[:6]) != dwords[6]:
        return None
    byte_values = dwords_to_bytes(dwords[:6])
    address = lambda first: sum(byte_values[first + index] << (56 - 8 * index) for index in range(8))
    return {
        "initiator": byte_values[0] >> 7,
        "protocol_field": (byte_values[0] >> 4) & 0x7,
        "frame_type": byte_values[0] & 0xF,
        "rate_field": byte_values[1] & 0xF,
        "tag": byte_values[2] | byte_values[3] << 8,
        "destination": address(4),
        "source": address(12),
    }


# Outcome of an OPEN collision for the lane
def lane_gives_way(own_source, incoming_source):
    return incoming_source >= own_source


# Answer of a lane to a good incoming OPEN, as an OPEN_REJECT reason or "accept"
def answer_incoming_open(fields, own_address, lane_rate, native_sata, affiliated_address, credit_granted):
    if fields["destination"] != own_address:
        return 1
    if fields["protocol_field"] == 1 or native_sata:
        return 3
    allowed = [OPEN_RATE[code] for code in range(lane_rate, 4)]
    if fields["rate_field"] not in allowed:
        return 4
    if fields["protocol_field"] == 3:
        return "accept" if fields["source"] == affiliated_address else 5
    return "accept" if credit_granted else 2


# Split a host frame into 64-bit beats with tkeep and tlast
def host_beats(protocol, device, payload_dwords, close=False):
    descriptor = (protocol & 0x3) | (device & 0xFF) << 8 | int(close) << 16
    beats = [(descriptor, 0xFF, False)]
    for index in range(0, len(payload_dwords), 2):
        pair = payload_dwords[index:index + 2]
        data = pair[0] | (pair[1] << 32 if len(pair) == 2 else 0)
        beats.append((data, 0xFF if len(pair) == 2 else 0x0F, False))
    last = beats[-1]
    beats[-1] = (last[0], last[1], True)
    return beats


def parse_descriptor(descriptor):
    return {"protocol": descriptor & 0x3, "device": (descriptor >> 8) & 0xFF, "close": (descriptor >> 16) & 1}
