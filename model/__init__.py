from .bch import encode_payload
from .beatfile import read_input_file, read_output_file, write_input_file, write_output_file
from .channel import MINUS_ZERO, QUANT_STEP, channel_llrs, clean_llrs, flip_bits, hard_bits, set_magnitudes
from .decoder import clean_iterations, decode_frame, decode_frame_status
from .stream import MARKER_BEAT, config_word, llr_beats, status_fields, stream_model
