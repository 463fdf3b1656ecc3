"""Affiliation tracker"""

DEVICES = 256
LANES = 4

OP_LOOK_UP = 0
OP_CLAIM = 1
OP_RELEASE = 2


AFFILIATION_MASK = 0xFFFFE0
GENERATION_MASK = 0xFFFF


def state_word(valid, protocol, rate, affiliated=0, owner=0, generation=0):
    return (valid & 1) | (protocol & 3) << 1 | (rate & 3) << 3 | (affiliated & 1) << 5 \
        | (owner & 3) << 6 | (generation & GENERATION_MASK) << 8


def state_fields(word):
    return {
        "valid": word & 1,
        "protocol": (word >> 1) & 3,
        "rate": (word >> 3) & 3,
        "affiliated": (word >> 5) & 1,
        "owner": (word >> 6) & 3,
        "generation": (word >> 8) & GENERATION_MASK,
    }


class Tracker:
    """Entries and generation counts, one operation at a time in acceptance order."""

    def __init__(self):
        self.addresses = [None] * DEVICES
        self.states = [None] * DEVICES
        self.generations = [1] * LANES
        self.staging = 0

    # Clear every state word after core reset; addresses stay as they were
    # Each lane's link_up falls inside the core-reset hold-off, so its generation count is 1 when the hold-off ends.
    def reset(self):
        self.states = [0] * DEVICES
        self.generations = [1] * LANES

    def link_down(self, lane):
        self.generations[lane] = (self.generations[lane] + 1) & GENERATION_MASK

    # Clear every affiliation that is no longer current
    def sweep(self):
        for device in range(DEVICES):
            if self.current_owner(device) is None:
                self.states[device] &= ~AFFILIATION_MASK

    def current_owner(self, device):
        fields = state_fields(self.states[device])
        if fields["affiliated"] and fields["generation"] == self.generations[fields["owner"]]:
            return fields["owner"]
        return None

    # Serve one lane request, returning (grant, address, rate)
    def lane_request(self, lane, op, device):
        word = self.states[device]
        fields = state_fields(word)
        address = self.addresses[device] if fields["valid"] else 0
        owner = self.current_owner(device)
        if op == OP_CLAIM:
            grant = bool(fields["valid"]) and owner in (None, lane)
            if grant:
                self.states[device] = (word & ~AFFILIATION_MASK) | 1 << 5 | lane << 6 | self.generations[lane] << 8
        elif op == OP_RELEASE:
            grant = owner == lane
            if grant:
                self.states[device] = word & ~(1 << 5)
        else:
            grant = bool(fields["valid"])
        return grant, address, fields["rate"]

    # Register operations through the staging register
    def register_command(self, device, op):
        if op == 0:
            self.staging = self.addresses[device]
        elif op == 1:
            self.addresses[device] = self.staging
        elif op == 2:
            word = self.states[device]
            self.staging = word if self.current_owner(device) is not None else word & ~AFFILIATION_MASK
        else:
            self.states[device] = (self.states[device] & AFFILIATION_MASK) | (self.staging & 0x1F)
