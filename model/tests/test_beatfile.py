import os
import subprocess
import sys
import tempfile
import unittest

from model import config_word, read_input_file, read_output_file, stream_model, write_input_file
from model.tests.test_stream import WORDS, data_beats

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def run_model(*arguments):
    return subprocess.run(
        [sys.executable, "-m", "model", *arguments],
        cwd=REPOSITORY,
        capture_output=True,
        text=True,
    )


class BeatFileTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.input = os.path.join(self.folder.name, "in.hex")
        self.output = os.path.join(self.folder.name, "out.hex")

    def tearDown(self):
        self.folder.cleanup()

    def test_line_format(self):
        beats = [(config_word(2, [1, 2, 3, 4]), 1, 0), ((1 << 191) | 5, 0, 1), (0, 1, 1)]
        write_input_file(self.input, beats)
        with open(self.input) as handle:
            lines = handle.read().split()
        self.assertEqual(lines[0], "2" + "0" * 43 + "43212")
        self.assertEqual(lines[1], "1" + "8" + "0" * 46 + "5")
        self.assertEqual(lines[2], "3" + "0" * 48)
        self.assertEqual(read_input_file(self.input), beats)

    def test_command_line(self):
        beats = data_beats(WORDS[:3]) + [(config_word(1, [2, 0, 0, 0]), 1, 0)] + data_beats(WORDS)
        write_input_file(self.input, beats)
        result = run_model(self.input, self.output)
        self.assertEqual(result.returncode, 0, result.stderr)

        expected = stream_model(beats)
        self.assertEqual(read_output_file(self.output), expected)
        with open(self.output) as handle:
            lines = handle.read().split()
        self.assertEqual(len(lines), 258)
        self.assertEqual(lines[0], "1" + "0" * 15 + "1")
        self.assertTrue(all(len(line) == 17 for line in lines))
        self.assertEqual(lines[-1][0], "1")

    def test_rejects_bad_line(self):
        with open(self.input, "w") as handle:
            handle.write("0" * 49 + "\n" + "0" * 48 + "\n")
        result = run_model(self.input, self.output)
        self.assertEqual(result.returncode, 1)
        self.assertIn(":2: expected 49 hex digits", result.stderr)

    def test_rejects_missing_file(self):
        result = run_model(os.path.join(self.folder.name, "missing.hex"), self.output)
        self.assertNotEqual(result.returncode, 0)
        self.assertFalse(os.path.exists(self.output))
