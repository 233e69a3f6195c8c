from .bch import decode_word, encode_payload, encode_word, solve, syndromes
from .channel import (
    MINUS_ZERO,
    QUANT_STEP,
    channel_llrs,
    clean_llrs,
    flip_bits,
    hard_bits,
    llr_code,
    llr_pair,
    llr_value,
    set_magnitudes,
)
from .decoder import decode_frame, hard, saturate
from .stream import (
    MARKER_BEAT,
    config_word,
    llr_beats,
    llrs_from_beats,
    read_config,
    status_fields,
    stream_model,
)
