"""Packing of residual beats, headers and level words."""

SAMPLE_BITS = 16
SAMPLES_PER_BEAT = 8
LEVELS_PER_WORD = 4
RESIDUAL_MIN = -256
RESIDUAL_MAX = 255

HEADER_FIELDS = {
    "size": (0, 2),
    "chroma": (2, 1),
    "qp": (3, 6),
    "intra": (9, 1),
    "cand": (10, 4),
    "last": (14, 1),
    "sop": (15, 1),
    "tag": (16, 8),
}


def header_word(**fields):
    word = 0
    for name, value in fields.items():
        low, width = HEADER_FIELDS[name]
        if not 0 <= int(value) < (1 << width):
            raise ValueError(f"header field {name} out of range: {value}")
        word |= int(value) << low
    return word


def parse_header(word):
    return {name: (word >> low) & ((1 << width) - 1) for name, (low, width) in HEADER_FIELDS.items()}


def to_unsigned16(value):
    return value & 0xFFFF


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_candidate_beats(residual, chroma, qp, intra, cand, last, tag, junk=None):
    """Beats of one candidate as (data, header) pairs.

    With a random.Random as junk, the unused sample bits [15:9] and every header bit
    but sop on the later beats are filled at random, since the block must ignore them.
    """
    size = len(residual)
    samples = [value for row in residual for value in row]
    if any(not RESIDUAL_MIN <= value <= RESIDUAL_MAX for value in samples):
        raise ValueError("residual outside -256 to 255")
    first = header_word(size=size.bit_length() - 3, chroma=chroma, qp=qp, intra=intra,
                        cand=cand, last=last, sop=1, tag=tag)

    beats = []
    for start in range(0, len(samples), SAMPLES_PER_BEAT):
        data = 0
        for offset, value in enumerate(samples[start:start + SAMPLES_PER_BEAT]):
            sample = to_unsigned16(value)
            if junk is not None:
                sample = (junk.getrandbits(7) << 9) | (sample & 0x1FF)
            data |= sample << (SAMPLE_BITS * offset)
        if start == 0:
            header = first
        elif junk is not None:
            header = junk.getrandbits(24) & ~(1 << HEADER_FIELDS["sop"][0])
        else:
            header = first & ~(1 << HEADER_FIELDS["sop"][0])
        beats.append((data, header))
    return beats


def unpack_candidate_beats(beats):
    """Residual and header fields of one candidate, reading sample bits [8:0] only."""
    fields = parse_header(beats[0][1])
    size = 4 << fields["size"]
    if len(beats) != size * size // SAMPLES_PER_BEAT:
        raise ValueError("beat count does not match the size field")
    samples = []
    for data, _ in beats:
        for offset in range(SAMPLES_PER_BEAT):
            value = (data >> (SAMPLE_BITS * offset)) & 0x1FF
            samples.append(value - 0x200 if value & 0x100 else value)
    return [samples[row * size:(row + 1) * size] for row in range(size)], fields


def pack_level_words(levels_in_order):
    words = []
    for start in range(0, len(levels_in_order), LEVELS_PER_WORD):
        word = 0
        for offset, level in enumerate(levels_in_order[start:start + LEVELS_PER_WORD]):
            word |= to_unsigned16(level) << (SAMPLE_BITS * offset)
        words.append(word)
    return words


def unpack_level_words(words):
    return [to_signed16(word >> (SAMPLE_BITS * offset)) for word in words for offset in range(LEVELS_PER_WORD)]
