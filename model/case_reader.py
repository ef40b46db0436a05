import os

from .config import decode, held_offsets
from .frame import beat_word, run_frame


def read_hex(path, width):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    for line in lines:
        if len(line) != width:
            raise ValueError("%s: line %r is not %d hex digits" % (path, line, width))
    return [int(line, 16) for line in lines]


def read_counted(path, width):
    words = read_hex(path, width)
    if not words or words[0] != len(words) - 1:
        raise ValueError("%s: count does not match the number of lines" % path)
    return words[1:]


def replay(directory):
    """Return the list of mismatch messages between the expect files and a fresh model run."""
    frames = read_hex(os.path.join(directory, "frames.hex"), 8)
    if len(frames) != 1 or frames[0] < 1:
        raise ValueError("%s: bad frames.hex" % directory)

    held = set(held_offsets())
    image = {}
    mismatches = []
    for number in range(frames[0]):
        for write in read_counted(os.path.join(directory, "apb_%d.hex" % number), 11):
            offset, data = write >> 32, write & 0xFFFFFFFF
            if offset not in held:
                raise ValueError("%s: write to 0x%03x is not a held register" % (directory, offset))
            image[offset] = data
        pose_word = read_hex(os.path.join(directory, "pose_%d.hex" % number), 32)[0]
        expected = read_counted(os.path.join(directory, "expect_%d.hex" % number), 16)
        beats = [beat_word(beat) for beat in run_frame(decode(image), pose_word).beats]
        if len(beats) != len(expected):
            mismatches.append("frame %d: %d beats expected, model gives %d" % (number, len(expected), len(beats)))
        for index, (want, have) in enumerate(zip(expected, beats)):
            if want != have:
                mismatches.append("frame %d beat %d: file %016x, model %016x" % (number, index, want, have))
                break
    return mismatches
