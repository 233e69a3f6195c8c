import argparse
import sys

from .beatfile import read_input_file, write_output_file
from .stream import stream_model


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model",
        description="Write the decoded-stream beats that follow a reset and the given LLR-stream beats.",
    )
    parser.add_argument("input", help="LLR-stream beat file")
    parser.add_argument("output", help="decoded-stream beat file to write")
    arguments = parser.parse_args(argv)

    try:
        beats = read_input_file(arguments.input)
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    write_output_file(arguments.output, stream_model(beats))
    return 0


if __name__ == "__main__":
    sys.exit(main())
