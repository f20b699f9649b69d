import math
import struct

LANES = 2
SLICES = 4
BEAT_BITS = 256
MAX_BEATS = 64
MASK64 = (1 << 64) - 1

PRED_RANGE = 0
PRED_ABOVE = 1
PRED_BELOW = 2
PRED_ALL = 3

ST_OK = 0
ST_QUERY = 1
ST_LENGTH = 2
ST_OVERRUN = 3
ST_FIELD = 4

STATUS_NAMES = {0: "OK", 1: "QUERY", 2: "LENGTH", 3: "OVERRUN", 4: "FIELD"}

TS_CODES = {
    "0": (0b0, 1, 0),
    "10": (0b10, 2, 7),
    "110": (0b110, 3, 9),
    "1110": (0b1110, 4, 12),
    "1111": (0b1111, 4, 32),
}


# FP64 HELPERS

def bits_of(value):
    return struct.unpack(">Q", struct.pack(">d", value))[0]


def double_of(bits):
    return struct.unpack(">d", struct.pack(">Q", bits & MASK64))[0]


def is_nan_bits(bits):
    return (bits >> 52) & 0x7FF == 0x7FF and bits & ((1 << 52) - 1) != 0


def fp_less(a_bits, b_bits):
    """IEEE a < b on bit patterns, without going through a float conversion of NaNs."""
    if is_nan_bits(a_bits) or is_nan_bits(b_bits):
        return False
    return double_of(a_bits) < double_of(b_bits)


def fp_less_equal(a_bits, b_bits):
    if is_nan_bits(a_bits) or is_nan_bits(b_bits):
        return False
    return double_of(a_bits) <= double_of(b_bits)


# BIT STRINGS

class BitWriter:
    def __init__(self):
        self.value = 0
        self.length = 0

    def put(self, value, width):
        if width == 0:
            return
        assert 0 <= value < (1 << width), (value, width)
        self.value = (self.value << width) | value
        self.length += width

    def beats(self, padding):
        """Pad to whole beats with the given random source and split MSB first."""
        count = max(1, (self.length + BEAT_BITS - 1) // BEAT_BITS)
        pad_bits = count * BEAT_BITS - self.length
        value = (self.value << pad_bits) | (padding(pad_bits) if pad_bits else 0)
        total = count * BEAT_BITS
        return [(value >> (total - BEAT_BITS * (k + 1))) & ((1 << BEAT_BITS) - 1) for k in range(count)]


class BitReader:
    def __init__(self, beats):
        self.length = len(beats) * BEAT_BITS
        self.value = 0
        for beat in beats:
            self.value = (self.value << BEAT_BITS) | beat
        self.cursor = 0

    def has(self, width):
        return self.cursor + width <= self.length

    def take(self, width):
        if width == 0:
            return 0
        assert self.has(width)
        shift = self.length - self.cursor - width
        self.cursor += width
        return (self.value >> shift) & ((1 << width) - 1)


# ENCODERS

def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


def smallest_ts_code(dod):
    if dod == 0:
        return "0"
    for name in ("10", "110", "1110", "1111"):
        if fits_signed(dod, TS_CODES[name][2]):
            return name
    raise ValueError("delta of delta %d does not fit 32 bits" % dod)


def encode_timestamps(times, codes=None):
    """Writes the timestamp stream. codes[i] may force the code of point i."""
    writer = BitWriter()
    if not times:
        return writer
    writer.put(times[0] & MASK64, 64)
    previous_delta = 0
    for index in range(1, len(times)):
        delta = (times[index] - times[index - 1]) & MASK64
        dod = (delta - previous_delta) & MASK64
        if dod >= 1 << 63:
            dod -= 1 << 64
        name = codes[index] if codes and codes[index] else smallest_ts_code(dod)
        prefix, prefix_width, field_width = TS_CODES[name]
        if field_width == 0:
            assert dod == 0
        else:
            assert fits_signed(dod, field_width), (name, dod)
        writer.put(prefix, prefix_width)
        writer.put(dod & ((1 << field_width) - 1), field_width)
        previous_delta = delta
    return writer


def leading_zeros(value):
    return 64 - value.bit_length()


def trailing_zeros(value):
    if value == 0:
        return 64
    return (value & -value).bit_length() - 1


def encode_values(values, codes=None):
    """Writes the value stream. codes[i] is None, 'repeat', 'reuse' or ('new', L, M)."""
    writer = BitWriter()
    if not values:
        return writer
    writer.put(values[0] & MASK64, 64)
    stored_lead = 0
    stored_length = 64
    for index in range(1, len(values)):
        xor = (values[index] ^ values[index - 1]) & MASK64
        choice = codes[index] if codes and codes[index] else None
        lead = min(leading_zeros(xor), 31)
        trail = trailing_zeros(xor) if xor else 0
        fits_stored = xor == 0 or (
            leading_zeros(xor) >= stored_lead and trailing_zeros(xor) >= 64 - stored_lead - stored_length)
        if choice is None:
            if xor == 0:
                choice = "repeat"
            else:
                exact_length = 64 - lead - trail
                if fits_stored and 2 + stored_length <= 13 + exact_length:
                    choice = "reuse"
                else:
                    choice = ("new", lead, exact_length)
        if choice == "repeat":
            assert xor == 0
            writer.put(0, 1)
        elif choice == "reuse":
            assert fits_stored
            writer.put(0b10, 2)
            writer.put(xor >> (64 - stored_lead - stored_length), stored_length)
        else:
            _, lead, length = choice
            assert 0 <= lead <= 31 and 1 <= length <= 64 and lead + length <= 64
            shift = 64 - lead - length
            assert xor >> shift << shift == xor and xor >> (shift + length) == 0, "window does not hold the xor"
            writer.put(0b11, 2)
            writer.put(lead, 5)
            writer.put(length & 63, 6)
            writer.put(xor >> shift, length)
            stored_lead = lead
            stored_length = length
    return writer


# DECODERS

def decode_timestamps(beats, count):
    """Returns (times, failing point or None). A point fails when its code runs past the stream."""
    reader = BitReader(beats)
    times = []
    if count == 0:
        return times, None
    if not reader.has(64):
        return times, 0
    times.append(reader.take(64))
    delta = 0
    for index in range(1, count):
        ones = 0
        while ones < 4:
            if not reader.has(1):
                return times, index
            if reader.take(1) == 0:
                break
            ones += 1
        field_width = (0, 7, 9, 12, 32)[ones]
        if not reader.has(field_width):
            return times, index
        field = reader.take(field_width)
        if field_width and field >> (field_width - 1):
            field -= 1 << field_width
        delta = (delta + field) & MASK64
        times.append((times[-1] + delta) & MASK64)
    return times, None


def decode_values(beats, count):
    """Returns (values, failing point or None, status of the failure)."""
    reader = BitReader(beats)
    values = []
    if count == 0:
        return values, None, ST_OK
    if not reader.has(64):
        return values, 0, ST_OVERRUN
    values.append(reader.take(64))
    stored_lead = 0
    stored_length = 64
    for index in range(1, count):
        if not reader.has(1):
            return values, index, ST_OVERRUN
        if reader.take(1) == 0:
            values.append(values[-1])
            continue
        if not reader.has(1):
            return values, index, ST_OVERRUN
        if reader.take(1) == 1:
            if not reader.has(11):
                return values, index, ST_OVERRUN
            lead = reader.take(5)
            length = reader.take(6) or 64
            if lead + length > 64:
                if not reader.has(length):
                    # Both FIELD and OVERRUN describe this code; the generator avoids it.
                    return values, index, "ambiguous"
                return values, index, ST_FIELD
            stored_lead = lead
            stored_length = length
        if not reader.has(stored_length):
            return values, index, ST_OVERRUN
        meaningful = reader.take(stored_length)
        xor = meaningful << (64 - stored_lead - stored_length)
        values.append(values[-1] ^ xor)
    return values, None, ST_OK


# FILTER

def point_passes(time, value, entry, predicate):
    value_low, value_high, time_low, time_high = entry
    if not time_low <= time <= time_high:
        return False
    if predicate == PRED_ALL:
        return True
    if predicate == PRED_RANGE:
        return fp_less_equal(value_low, value) and fp_less_equal(value, value_high)
    if predicate == PRED_ABOVE:
        return fp_less(value_low, value)
    return fp_less(value, value_high)


def entry_words(entry):
    value_low, value_high, time_low, time_high = entry
    word = value_low | value_high << 64 | time_low << 128 | time_high << 192
    return [(word >> (32 * k)) & 0xFFFFFFFF for k in range(8)]


def entry_bits(entry):
    value_low, value_high, time_low, time_high = entry
    return value_low | value_high << 64 | time_low << 128 | time_high << 192


# BLOCKS

def header_beat(series, query, predicate, count, ts_beats, value_beats):
    return (series & 0xFFFFFFFF
            | (query & 0x3F) << 32
            | (predicate & 3) << 40
            | (count & 0x1FFF) << 48
            | (ts_beats & 0x3F) << 64
            | (value_beats & 0x3F) << 72)


def parse_header(beat):
    return {
        "series": beat & 0xFFFFFFFF,
        "query": (beat >> 32) & 0x3F,
        "predicate": (beat >> 40) & 3,
        "count": (beat >> 48) & 0x1FFF,
        "ts_beats": (beat >> 64) & 0x3F,
        "value_beats": (beat >> 72) & 0x3F,
    }


def trailer_bits(header, tag, passed, status):
    return (header["series"]
            | (tag & 0xFF) << 32
            | header["query"] << 40
            | header["predicate"] << 46
            | header["count"] << 48
            | (passed & 0x1FFF) << 64
            | (status & 7) << 80)


def evaluate_packet(beats, entry):
    """Expected rows and trailer of one input packet.

    entry is the query table entry (value_low, value_high, time_low, time_high) as the
    header sees it, or None when the entry is not valid. Returns a dict with the header,
    status, rows [(time, value)], the index of each row's point, whether point 0 passes,
    and the trailer (tag 0).
    """
    header = parse_header(beats[0])
    ts_beats = header["ts_beats"]
    value_beats = header["value_beats"]
    rows = []
    points = []
    first_passes = False
    first_pass = None
    length_ok = (ts_beats != 0 and value_beats != 0 and len(beats) <= MAX_BEATS
                 and len(beats) == 1 + ts_beats + value_beats)
    if not length_ok:
        status = ST_LENGTH
    elif entry is None:
        status = ST_QUERY
    else:
        ts_stream = beats[1:1 + ts_beats]
        value_stream = beats[1 + ts_beats:]
        times, ts_fail = decode_timestamps(ts_stream, header["count"])
        values, value_fail, value_status = decode_values(value_stream, header["count"])
        if value_status == "ambiguous":
            raise ValueError("value code is both a field error and an overrun")
        good = header["count"]
        status = ST_OK
        if ts_fail is not None:
            good = ts_fail
            status = ST_OVERRUN
        if value_fail is not None and value_fail < good:
            good = value_fail
            status = value_status
        for index in range(good):
            if point_passes(times[index], values[index], entry, header["predicate"]):
                rows.append((times[index], values[index]))
                points.append(index)
                if first_pass is None:
                    first_pass = index
                if index == 0:
                    first_passes = True
    return {
        "header": header,
        "status": status,
        "rows": rows,
        "points": points,
        "first_passes": first_passes,
        "first_pass": first_pass,
        "trailer": trailer_bits(header, 0, len(rows), status),
    }


def build_packet(series, query, predicate, times, values, padding, ts_codes=None, value_codes=None,
                 count=None, ts_beats=None, value_beats=None):
    """Encodes points into a packet. Lengths and count may be overridden for malformed blocks."""
    ts_stream = encode_timestamps(times, ts_codes).beats(padding)
    value_stream = encode_values(values, value_codes).beats(padding)
    header = header_beat(series, query, predicate,
                         len(times) if count is None else count,
                         len(ts_stream) if ts_beats is None else ts_beats,
                         len(value_stream) if value_beats is None else value_beats)
    return [header] + ts_stream + value_stream


def check_round_trip(times, values, packet):
    """The decoder gives back what the encoder took, on a well formed packet."""
    header = parse_header(packet[0])
    ts_stream = packet[1:1 + header["ts_beats"]]
    value_stream = packet[1 + header["ts_beats"]:1 + header["ts_beats"] + header["value_beats"]]
    decoded_times, ts_fail = decode_timestamps(ts_stream, len(times))
    decoded_values, value_fail, _ = decode_values(value_stream, len(values))
    assert ts_fail is None and value_fail is None
    assert decoded_times == [t & MASK64 for t in times]
    assert decoded_values == [v & MASK64 for v in values]


def bits_per_point(packet, count):
    return len(packet) * BEAT_BITS / count if count else math.inf
