"""Host credit and receive reservations"""

START_WORDS = 256
BUFFER_WORDS = 256
RESERVATION_WORDS = 66
WATERMARK_WORDS = 32


def frame_words(beats):
    return (beats + 1) // 2


class HostCredit:
    """The host's side: spends a word on every even beat of a frame."""

    def __init__(self):
        self.words = START_WORDS
        self.beat_index = 0

    def can_send(self):
        return self.beat_index % 2 == 1 or self.words > 0

    def send_beat(self, last):
        if self.beat_index % 2 == 0:
            assert self.words > 0, "beat sent without credit"
            self.words -= 1
        self.beat_index = 0 if last else self.beat_index + 1

    def credit_pulse(self):
        self.words += 1
        assert self.words <= START_WORDS, "more credit returned than spent"


class TransmitBuffer:
    """The block's side for one lane: words held, returned as frames leave or are discarded."""

    def __init__(self):
        self.frames = []
        self.arriving = 0
        self.link_up = True
        self.dropping = False
        self.pulses = 0
        self.discarded = 0
        self.steering_drops = 0

    def held_words(self):
        return sum(self.frames) + self.arriving

    def accept_beat(self, beat_index, last):
        word_start = beat_index % 2 == 0
        if beat_index == 0:
            self.dropping = not self.link_up
            if self.dropping:
                self.steering_drops += 1
        if self.dropping:
            self.pulses += int(word_start)
            return
        self.arriving += int(word_start)
        assert self.held_words() <= BUFFER_WORDS, "transmit buffer overflow"
        if last:
            self.frames.append(self.arriving)
            self.arriving = 0

    # Send the oldest complete frame to the lane
    def send_frame(self):
        if self.frames:
            self.pulses += self.frames.pop(0)

    # Discard every queued frame and the rest of the arriving one
    def link_down(self):
        self.link_up = False
        self.discarded += len(self.frames) + int(self.arriving > 0)
        self.pulses += self.held_words()
        self.frames = []
        if self.arriving:
            self.arriving = 0
            self.dropping = True

    def take_pulses(self):
        pulses, self.pulses = self.pulses, 0
        return pulses


class ReceiveBuffer:
    """Free room, reservations and the HOLD watermark of one receive buffer."""

    def __init__(self):
        self.used = 0
        self.reservations = 0

    def free_words(self):
        return BUFFER_WORDS - self.used - self.reservations * RESERVATION_WORDS

    def hold(self):
        return self.free_words() < WATERMARK_WORDS

    def request_reservation(self):
        if self.free_words() >= RESERVATION_WORDS:
            self.reservations += 1
            return True
        return False

    def release_reservation(self):
        assert self.reservations > 0
        self.reservations -= 1

    # Store a frame of the given words, using a reservation for SAS frames
    def store_frame(self, words, reserved):
        if reserved:
            assert words <= RESERVATION_WORDS
            self.release_reservation()
        self.used += words
        assert self.used + self.reservations * RESERVATION_WORDS <= BUFFER_WORDS, "receive buffer overflow"

    def drain(self, words):
        self.used -= words
