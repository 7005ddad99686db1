import filecmp

import pytest

import make_cases
from whitener_model import CHANNELS, ChirpSettings, WhitenerModel

HEADER_WORDS = 8


def read_words(path, digits):
    lines = path.read_text().splitlines()
    assert lines[0] == make_cases.HEADER
    for line in lines[1:]:
        assert len(line) == digits, f"{path.name}: bad line {line!r}"
    return [int(line, 16) for line in lines[1:]]


@pytest.mark.parametrize("name", sorted(make_cases.CASES))
def test_case_matches_model(name):
    commands = read_words(make_cases.CASE_DIR / f"{name}.cmd.hex", 8)
    expected = read_words(make_cases.CASE_DIR / f"{name}.out.hex", 10)

    count, delta_shift = commands[0], commands[1]
    model = WhitenerModel(delta_shift)
    position = 2
    outputs = []
    for _ in range(count):
        header = commands[position:position + HEADER_WORDS]
        assert header[6:] == [0, 0]
        settings = ChirpSettings(*header[:6])
        position += HEADER_WORDS
        words = commands[position:position + CHANNELS * settings.bins]
        position += CHANNELS * settings.bins
        outputs += model.run_chirp_words(settings, words)
    assert position == len(commands)
    assert len(outputs) == len(expected)
    mismatches = [index for index, (got, want) in enumerate(zip(outputs, expected)) if got != want]
    assert not mismatches, f"{len(mismatches)} beats differ, first at {mismatches[0]}"


def test_cases_are_current(tmp_path):
    """The committed cases are exactly what make_cases.py writes now.

    The input samples depend on numpy beyond the model itself. They come from
    the legacy RandomState, whose stream numpy keeps frozen across releases,
    and from floating-point mixing (QR, matrix products) rounded to whole
    LSBs, so a numpy or LAPACK build that moves a sample across a rounding
    boundary would fail this test while test_case_matches_model still passes.
    The expected outputs are pure integer arithmetic and never depend on numpy.
    """
    make_cases.main([], tmp_path)
    for name in make_cases.CASES:
        for suffix in ("cmd", "out"):
            file_name = f"{name}.{suffix}.hex"
            assert filecmp.cmp(tmp_path / file_name, make_cases.CASE_DIR / file_name,
                               shallow=False), f"{file_name} differs from make_cases.py output"
