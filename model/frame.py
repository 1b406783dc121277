import zlib

from model.code import INFO_COLUMNS
from model.decoder import CORRECTED, FAILED

BEAT_BYTES = 16
COUNT_LIMIT = 0xFFFF


def descriptor(sequence, die, result):
    return ((sequence & 0xFF)
            | (die & 0xFF) << 8
            | result.status << 16
            | result.iterations << 24
            | result.weight_before << 32
            | result.weight_after << 48)


def header(channel, sequence, die, result):
    return descriptor(sequence, die, result) | (channel & 0xFF) << 64


def payload(received, result):
    source = received if result.status == FAILED else result.word
    return list(source[:INFO_COLUMNS])


def crc(beats):
    return zlib.crc32(b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats))


def frame(channel, sequence, die, received, result):
    beats = [header(channel, sequence, die, result)] + payload(received, result)
    return beats + [crc(beats)]


def link_beats(sequence, die, received, result):
    return [descriptor(sequence, die, result)] + payload(received, result)


def counters(statuses):
    """CHc_FRAMES, CHc_FAILED and CHc_CORRECTED once frames of these statuses have left the port."""
    counts = (len(statuses), statuses.count(FAILED), statuses.count(CORRECTED))
    return tuple(min(count, COUNT_LIMIT) for count in counts)
