# Round-trip check of the test cases

import argparse
import sys
import time
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lfc_decoder  # noqa: E402
import lfc_model  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
META_FIELDS = 8
RESET_COLUMN = 600


class CheckFailure(Exception):
    pass


def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if digits is not None and len(text) != digits:
                raise CheckFailure("{} line {}: {} digits, expected {}".format(path.name, number, len(text), digits))
            values.append(int(text, 16))
    return values


class Scene:
    def __init__(self, folder):
        self.name = folder.name
        meta = read_hex(folder / "meta.hex", None)
        if len(meta) != META_FIELDS:
            raise CheckFailure("meta.hex has {} values, expected {}".format(len(meta), META_FIELDS))
        (self.columns, motion_count, expect_count, zero_motion, load_cosine,
         self.lanes, cos_valid, self.junk) = meta
        self.zero_motion = bool(zero_motion)
        self.load_cosine = bool(load_cosine)
        self.cos_valid = bool(cos_valid)

        # Read and size every file
        self.beats = []
        for k in range(4):
            lines = read_hex(folder / "pix{}.hex".format(k), 17)
            if len(lines) != 4 * self.columns + self.junk:
                raise CheckFailure("pix{}.hex has {} beats, expected {}".format(
                    k, len(lines), 4 * self.columns + self.junk))
            self.beats.append([(value >> 64, value & (2 ** 64 - 1)) for value in lines])
        self.motion_words = read_hex(folder / "motion.hex", 8)
        if len(self.motion_words) != motion_count:
            raise CheckFailure("motion.hex has {} words, meta gives {}".format(len(self.motion_words), motion_count))
        self.cosine = read_hex(folder / "cos.hex", 4)
        if len(self.cosine) != 1024:
            raise CheckFailure("cos.hex has {} entries".format(len(self.cosine)))
        expect = read_hex(folder / "expect.hex", 17)
        if len(expect) != expect_count:
            raise CheckFailure("expect.hex has {} words, meta gives {}".format(len(expect), expect_count))
        self.expect = [(value >> 64, value & (2 ** 64 - 1)) for value in expect]
        if any(last > 1 for last, _ in self.expect) or any(first > 1 for beats in self.beats for first, _ in beats):
            raise CheckFailure("bits above the flag bit are set")

        # Note a scene in which pixK_first also marks columns at other azimuths
        self.resynchronized = any(first for beats in self.beats for n, (first, _) in enumerate(beats[self.junk::4])
                                  if n % 1024)

    def source_columns(self):
        """Return the ranges of each partition's columns, read from the beats after the junk.

        pixK_first must mark beat 0 of azimuth 0 and may mark beat 0 of another column, which
        resynchronizes the partition.
        """
        columns = []
        for k in range(4):
            beats = self.beats[k][self.junk:]
            if any(first for first, _ in self.beats[k][:self.junk]):
                raise CheckFailure("pix{}.hex: junk beat with first set".format(k))
            partition = []
            for n in range(self.columns):
                ranges = []
                for j in range(4):
                    first, data = beats[4 * n + j]
                    if (j == 0 and n % 1024 == 0 and not first) or (j > 0 and first):
                        raise CheckFailure("pix{}.hex: first flag wrong at column {} beat {}".format(k, n, j))
                    ranges.extend((data >> (16 * i)) & 0xFFFF for i in range(4))
                partition.append(ranges)
            columns.append(partition)
        return columns

    def config(self, lanes=None, temporal_off=(False,) * 4, motion_words=None):
        return lfc_model.BlockConfig(
            lanes=lanes or self.lanes,
            motion_words=self.motion_words if motion_words is None else motion_words,
            cosine=self.cosine if self.load_cosine else None,
            zero_motion=self.zero_motion,
            cos_valid=self.cos_valid,
            temporal_off=temporal_off)

    def decoder(self, lanes=None, temporal_off=(False,) * 4, check_enable=True, motion_words=None):
        return lfc_decoder.BlockDecoder(
            lanes or self.lanes, self.motion_words if motion_words is None else motion_words,
            self.cosine if self.load_cosine else None,
            self.zero_motion,
            cos_valid=self.cos_valid if check_enable else None,
            temporal_off=temporal_off if check_enable else None)


def compare_columns(decoded, expected):
    for k in range(4):
        if len(decoded[k]) != len(expected[k]):
            raise CheckFailure("partition {}: {} columns decoded, {} expected".format(
                k, len(decoded[k]), len(expected[k])))
        for n, (got, want) in enumerate(zip(decoded[k], expected[k])):
            if got != want:
                c = next(i for i in range(16) if got[i] != want[i])
                raise CheckFailure("partition {} column {} channel {}: decoded {}, source {}".format(
                    k, n, c, got[c], want[c]))


def compare_words(got, want):
    for n, (a, b) in enumerate(zip(got, want)):
        if a != b:
            raise CheckFailure("word {}: model {:d}/{:016x}, file {:d}/{:016x}".format(n, a[0], a[1], b[0], b[1]))
    if len(got) != len(want):
        raise CheckFailure("model gives {} words, file {}".format(len(got), len(want)))


def encode(streams, config):
    _, words, held, _ = lfc_model.encode_block(streams, config)
    if held:
        raise CheckFailure("{} packets held back by the merge".format(held))
    return words


def check_model(scene):
    compare_words(encode(scene.beats, scene.config()), scene.expect)


def check_decode(scene):
    decoded = scene.decoder().decode(scene.expect)
    compare_columns(decoded, scene.source_columns())


def check_other_lanes(scene):
    lanes = 6 - scene.lanes
    words = encode(scene.beats, scene.config(lanes=lanes))
    compare_columns(scene.decoder(lanes=lanes).decode(words), scene.source_columns())


def check_temporal_off(scene):
    off = (False, True, False, False)
    words = encode(scene.beats, scene.config(temporal_off=off))
    compare_columns(scene.decoder(temporal_off=off).decode(words), scene.source_columns())


def check_resynchronize(scene):
    """Raise pixK_first on beat 0 of column 300 of every stream, which restarts the history.

    The next pixK_first, at column 1024, resynchronizes again. The motion words still change
    every 1,024 columns, so the scene's own words serve it.
    """
    streams = []
    for beats in scene.beats:
        beats = list(beats)
        index = scene.junk + 4 * 300
        beats[index] = (1, beats[index][1])
        streams.append(beats)
    words = encode(streams, scene.config())
    compare_columns(scene.decoder().decode(words), scene.source_columns())


def check_drop(scene):
    """Clear pixK_first at azimuth 0 of revolution 1, so that beats are dropped until revolution 2."""
    streams = []
    for beats in scene.beats:
        beats = list(beats)
        index = scene.junk + 4 * 1024
        beats[index] = (0, beats[index][1])
        streams.append(beats)
    words = encode(streams, scene.config())
    expected = [columns[:1024] + columns[2048:] for columns in scene.source_columns()]
    compare_columns(scene.decoder(check_enable=False).decode(words), expected)


def reset_streams(scene, column):
    """Cut every stream at a column boundary, as a core reset there leaves it for the block."""
    index = scene.junk + 4 * column
    return [beats[index:] for beats in scene.beats]


def check_core_reset(scene):
    """Reset the core at column 600 of revolution 0, with a source that restarts its word count.

    The block drops beats until the pixK_first of revolution 1, which starts its revolution 0,
    so the source's word n + 1 is the block's word n. A source that misses the reset is the open
    item S2 of the design review; how it shows is printed, and it is not a failure.
    """
    streams = reset_streams(scene, RESET_COLUMN)
    restarted = scene.motion_words[1:]
    expected = [columns[1024:] for columns in scene.source_columns()]
    words = encode(streams, scene.config(motion_words=restarted))
    compare_columns(scene.decoder(motion_words=restarted).decode(words), expected)

    # The block held words 0 and 1 at the reset and lost them, so a source that goes on takes
    # its word 2 for the block's word 0
    missed = scene.motion_words[2:] + scene.motion_words[-1:] * 2
    words = encode(streams, scene.config(motion_words=missed))
    try:
        decoded = scene.decoder(motion_words=restarted + restarted[-1:] * 2).decode(words)
        wrong = sum(1 for k in range(4) for got, want in zip(decoded[k], expected[k]) if got != want)
        shown = "{} of {} columns decode wrong".format(wrong, sum(len(columns) for columns in expected))
    except lfc_decoder.DecodeError as error:
        shown = "the decoder stops: {}".format(error)
    return "S2 (open), a source that misses the reset pairs its word 2 with revolution 1 after it: " + shown


def check_motion_wait(scene):
    """Withhold the last motion word that the scene uses: the model must stop at its columns."""
    used = (scene.columns - 1) // 1024
    try:
        encode(scene.beats, scene.config(motion_words=scene.motion_words[:used - 1]))
    except lfc_model.MissingMotionWord:
        return
    raise CheckFailure("the model coded a revolution without its motion word")


def checks_of(scene):
    checks = [
        ("model output equals expect.hex", check_model),
        ("decoder rebuilds the ranges from expect.hex", check_decode),
        ("round trip at LANES = {}".format(6 - scene.lanes), check_other_lanes),
        ("round trip with temporal_off on partition 1", check_temporal_off),
    ]
    if scene.columns > 300:
        checks.append(("round trip with a resynchronization at column 300", check_resynchronize))
    if scene.columns > 2048 and not scene.resynchronized:
        checks.append(("round trip with beats dropped from azimuth 0 of revolution 1", check_drop))
    if scene.columns > 1024 and not scene.zero_motion:
        checks.append(("stop without the motion word", check_motion_wait))
    if scene.columns > 2048 and not scene.zero_motion and len(scene.motion_words) >= 3:
        checks.append(("round trip after a core reset at column {}".format(RESET_COLUMN), check_core_reset))
    return checks


def main():
    parser = argparse.ArgumentParser(description="Check the model and decoder against the test cases.")
    parser.add_argument("--cases", type=Path, default=REPOSITORY / "tests" / "cases")
    arguments = parser.parse_args()

    folders = sorted(path.parent for path in arguments.cases.glob("*/meta.hex"))
    if not folders:
        print("no scenes found under {}".format(arguments.cases))
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    for folder in folders:
        print("scene {}".format(folder.name), flush=True)
        try:
            scene = Scene(folder)
        except (CheckFailure, OSError, ValueError) as error:
            print("  FAIL reading the files: {}".format(error))
            failed += 1
            continue
        print("  {} columns, LANES = {}, {} output words".format(scene.columns, scene.lanes, len(scene.expect)))
        for title, check in checks_of(scene):
            start = time.time()
            try:
                note = check(scene)
            except (CheckFailure, lfc_decoder.DecodeError) as error:
                print("  FAIL {}: {}".format(title, error), flush=True)
                failed += 1
                continue
            except Exception:
                print("  FAIL {}: unexpected error".format(title))
                traceback.print_exc()
                failed += 1
                continue
            print("  ok   {} ({:.1f} s)".format(title, time.time() - start), flush=True)
            if note:
                print("       note: {}".format(note), flush=True)
            passed += 1

    print("{} passed, {} failed".format(passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
