import os
import subprocess
import sys

import numpy as np
import pytest

import vectors
from combiner_model import CLOCK_PERIOD, FIRST, INVERTED, RING_OFFSET, RING_PERIOD, simulate
from model_expect import make_table
from model_stimulus import Stimulus, first_copying_cycle, zero

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "..", "..", "model", "vectors.py")
# the core periods of the 111 MHz and 125 MHz grades, in ps
PERIODS = [CLOCK_PERIOD, 8000]


def data(line, depth, group):
    return ((depth * 31 + group * 7 + line) % 200 - 100) * 37


def scenario(period=CLOCK_PERIOD):
    stimulus = Stimulus(6, period)
    stimulus.core_reset()
    stimulus.ring_reset()
    stimulus.ring_idle(2)
    update = stimulus.load_table(make_table(6, [[line] * 8 for line in range(6)], [2] * 6))
    stimulus.idle(first_copying_cycle(update, period) - stimulus.cycle)
    stimulus.firing(FIRST, 8 * 40, data)
    stimulus.firing(INVERTED, 8 * 40, data)
    stimulus.firing(FIRST, 8 * 3, zero)
    return stimulus.finish()


def core_text(row):
    fields = [f"{row[0]:x}", f"{row[1]:x}", f"{row[2]:x}", f"{row[3]:02x}"]
    fields += [f"{value & 0xFFFF:04x}" for value in row[4:]]
    return " ".join(fields)


def ring_text(row):
    return " ".join(f"{value:x}" for value in row)


def write_inputs(folder, name, core, ring, info=None):
    with open(folder / f"{name}.core.in", "w") as stream:
        stream.writelines(core_text(row) + "\n" for row in core)
    with open(folder / f"{name}.ring.in", "w") as stream:
        stream.writelines(ring_text(row) + "\n" for row in ring)
    if info is not None:
        (folder / f"{name}.info.in").write_text(info)


@pytest.mark.parametrize("period", PERIODS)
def test_files_match_model(tmp_path, period):
    core, ring = scenario(period)
    write_inputs(tmp_path, "pair", core, ring, "steady_first 100\nsteady_cycles 50\n")
    assert vectors.main([str(tmp_path), str(tmp_path / "out"), "pair", "--lag", "--core-period-ps", str(period)]) == 0

    result = simulate(core, ring, clock_period=period)
    core_lines = (tmp_path / "out" / "pair.core").read_text().splitlines()
    assert len(core_lines) == len(core)
    valid = 0
    for row, line, expected in zip(core, core_lines, result.core):
        fields = line.split(" ")
        assert len(fields) == 16
        assert " ".join(fields[:12]) == core_text(row)
        assert [int(field, 16) for field in fields[12:]] == [
            expected[0], expected[1], expected[2] & 0xFFFF, expected[3] & 0xFFFF]
        valid += expected[0]
    assert valid > 0

    ring_lines = (tmp_path / "out" / "pair.ring").read_text().splitlines()
    assert [line.split(" ")[5] for line in ring_lines] == [f"{value:x}" for value in result.ring]
    assert (tmp_path / "out" / "pair.info").read_text() == (
        f"cycles {len(core)}\nring_cycles {len(ring)}\nsteady_first 100\nsteady_cycles 50\n")
    lag_lines = (tmp_path / "out" / "pair.lag").read_text().splitlines()
    assert len(lag_lines) == len(result.lags) > 0
    assert (tmp_path / "out" / vectors.PERIOD_FILE).read_text() == f"core_period_ps {period}\n"


def test_period_reaches_the_model(tmp_path):
    # The start comes in the first cycle that copies at 9009 ps. At 8000 ps the update's ring edge
    # falls 367 core cycles later, so the pair runs on the cleared table and the outputs differ.
    core, ring = scenario()
    write_inputs(tmp_path, "pair", core, ring)
    for period in PERIODS:
        assert vectors.main([str(tmp_path), str(tmp_path / str(period)), "pair", "--core-period-ps", str(period)]) == 0
    outputs = [(tmp_path / str(period) / "pair.core").read_text() for period in PERIODS]
    assert outputs[0] != outputs[1]


def check_scan_mode_settings(tmp_path, period=CLOCK_PERIOD):
    # a reset pulse reaches the model, and nothing is expected from the first cycle of scan_en on
    core, ring = scenario(period)
    pulse = len(core) // 3
    shift = 2 * len(core) // 3
    write_inputs(tmp_path, "test", core, ring, f"scan_mode 1\nreset_pulse {pulse}\nscan_en_first {shift}\n"
                 "scan_en_cycles 8\n")
    assert vectors.main([str(tmp_path), str(tmp_path / "out"), "test", "--core-period-ps", str(period)]) == 0

    result = simulate(core, ring, clock_period=period, scan_mode=True, reset_pulses=(pulse,))
    core_lines = (tmp_path / "out" / "test.core").read_text().splitlines()
    for cycle, (line, expected) in enumerate(zip(core_lines, result.core), start=1):
        outputs = line.split(" ")[12:]
        if cycle < shift:
            assert [int(field, 16) for field in outputs] == [
                expected[0], expected[1], expected[2] & 0xFFFF, expected[3] & 0xFFFF], f"cycle {cycle}"
        else:
            assert outputs == ["x", "x", "xxxx", "xxxx"], f"cycle {cycle}"
    rise = period * (shift - 1) + 2000
    ring_lines = (tmp_path / "out" / "test.ring").read_text().splitlines()
    for cycle, line in enumerate(ring_lines, start=1):
        known = RING_OFFSET + RING_PERIOD * (cycle - 1) < rise
        assert (line.split(" ")[5] != "x") == known, f"ring cycle {cycle}"


@pytest.mark.parametrize("period", PERIODS)
def test_scan_mode_settings(tmp_path, period):
    check_scan_mode_settings(tmp_path, period)


def test_scan_mode_settings_fail_when_they_stay_out_of_the_model(tmp_path, monkeypatch):
    monkeypatch.setattr(vectors, "simulate", lambda core, ring, lines, clock_period, **test: simulate(
        core, ring, lines, clock_period))
    with pytest.raises(AssertionError):
        check_scan_mode_settings(tmp_path)


def test_empty_ring_file(tmp_path):
    core, _ = scenario()
    write_inputs(tmp_path, "bare", core, [])
    assert vectors.main([str(tmp_path), str(tmp_path), "bare"]) == 0
    assert (tmp_path / "bare.ring").read_text() == ""
    assert "ring_cycles 0\n" in (tmp_path / "bare.info").read_text()


def test_arrays_give_the_same_result():
    core, ring = scenario()
    from_lists = vectors.expected_rows(core, ring)
    from_arrays = vectors.expected_rows(np.array(core), np.array(ring))
    assert from_lists == from_arrays


@pytest.mark.parametrize("period", PERIODS)
def test_command_line(tmp_path, period):
    core, ring = scenario(period)
    write_inputs(tmp_path, "pair", core, ring)
    completed = subprocess.run([sys.executable, SCRIPT, str(tmp_path), str(tmp_path / "out"), "pair",
                                "--core-period-ps", str(period)], cwd="/", capture_output=True, text=True)
    assert completed.returncode == 0, completed.stderr
    assert (tmp_path / "out" / "pair.core").exists()


def broken(core, ring, case):
    core = [list(row) for row in core]
    ring = [list(row) for row in ring]
    core_lines = [core_text(row) for row in core]
    ring_lines = [ring_text(row) for row in ring]
    info = None
    if case == "short field":
        core_lines[10] = core_lines[10][:-1]
    elif case == "missing field":
        core_lines[10] = core_lines[10].rsplit(" ", 1)[0]
    elif case == "double space":
        core_lines[10] = core_lines[10].replace(" ", "  ", 1)
    elif case == "not hexadecimal":
        core_lines[10] = "g" + core_lines[10][1:]
    elif case == "reset out of range":
        core_lines[10] = "2" + core_lines[10][1:]
    elif case == "no core reset":
        core_lines[0] = "1" + core_lines[0][1:]
    elif case == "no ring reset":
        ring_lines[0] = "1" + ring_lines[0][1:]
    elif case == "short ring reset":
        ring_lines[3:6] = ["1 0 0 0 0"] * 3
    elif case == "ring longer than run":
        ring_lines += ["1 0 0 0 0"] * 2000
    elif case == "reserved key":
        info = "cycles 5\n"
    elif case == "scan_mode out of range":
        info = "scan_mode 2\n"
    elif case == "reset pulse past the run":
        info = f"scan_mode 1\nreset_pulse {len(core) + 1}\n"
    elif case == "scan_en without a length":
        info = "scan_mode 1\nscan_en_first 100\n"
    return core_lines, ring_lines, info


@pytest.mark.parametrize("case", [
    "short field", "missing field", "double space", "not hexadecimal", "reset out of range",
    "no core reset", "no ring reset", "short ring reset", "ring longer than run", "reserved key",
    "scan_mode out of range", "reset pulse past the run", "scan_en without a length",
])
def test_bad_input_is_refused(tmp_path, case):
    core, ring = scenario()
    core_lines, ring_lines, info = broken(core, ring, case)
    (tmp_path / "bad.core.in").write_text("".join(line + "\n" for line in core_lines))
    (tmp_path / "bad.ring.in").write_text("".join(line + "\n" for line in ring_lines))
    if info is not None:
        (tmp_path / "bad.info.in").write_text(info)
    out = tmp_path / "out"
    out.mkdir()
    (out / "bad.core").write_text("stale\n")
    assert vectors.main([str(tmp_path), str(out), "bad"]) == 1
    assert not (out / "bad.core").exists()
