# input lines hold {cfg, last} in one hex digit and then the 192 data bits in
# 48 digits. Output lines hold the status flag in one digit and then the 64
# data bits in 16 digits. Both are written MSB first, one beat per line, as
# $readmemh reads them.

INPUT_DIGITS = 1 + 48
OUTPUT_DIGITS = 1 + 16


def _hex_lines(path, digits):
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            if len(text) != digits:
                raise ValueError(f"{path}:{number}: expected {digits} hex digits, found {len(text)}")
            try:
                yield int(text[0], 16), int(text[1:], 16)
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex number") from None


def read_input_file(path):
    beats = []
    for flags, data in _hex_lines(path, INPUT_DIGITS):
        if flags > 3:
            raise ValueError(f"{path}: flag digit {flags:x} has bits above cfg and last")
        beats.append((data, flags >> 1, flags & 1))
    return beats


def write_input_file(path, beats):
    with open(path, "w") as handle:
        for data, cfg, last in beats:
            handle.write(f"{(int(cfg) << 1) | int(last):x}{data:048x}\n")


def read_output_file(path):
    return list(_hex_lines(path, OUTPUT_DIGITS))


def write_output_file(path, beats):
    with open(path, "w") as handle:
        for status, data in beats:
            handle.write(f"{int(status):x}{data:016x}\n")
