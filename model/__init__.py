from .bch import decode_word, encode_payload, encode_word, solve, syndromes
