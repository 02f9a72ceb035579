#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from combiner_model import CLOCK_PERIOD, ModelError, simulate  # noqa: E402

CORE_DIGITS = (1, 1, 1, 2, 4, 4, 4, 4, 4, 4, 4, 4)
CORE_NAMES = ("rst_n", "grp_start", "grp_inverted", "grp_valid") + tuple(f"grp_sum_{group}" for group in range(8))
CORE_LIMITS = (1, 1, 1, 0xFF) + (0xFFFF,) * 8
RING_DIGITS = (1, 1, 1, 1, 1)
RING_NAMES = ("ring_rst_n", "ring_shift", "ring_capture", "ring_update", "ring_in")
RING_LIMITS = (1, 1, 1, 1, 1)
RESERVED_KEYS = ("cycles", "ring_cycles")
# keys of a run in test mode, which the bench applies as well
TEST_KEYS = ("scan_mode", "reset_pulse", "scan_en_first", "scan_en_cycles")
HEX = set("0123456789abcdefABCDEF")
# the bench reads the core period that a folder was made for from this file
PERIOD_FILE = "core_period"


class VectorError(Exception):
    pass


def parse_rows(path, digits, names, limits):
    rows = []
    with open(path) as stream:
        for number, text in enumerate(stream, start=1):
            fields = text.split()
            if text.rstrip("\n") != " ".join(fields) or len(fields) != len(digits):
                raise VectorError(f"{path}:{number}: expected {len(digits)} fields separated by single spaces")
            row = []
            for field, width, name, limit in zip(fields, digits, names, limits):
                if len(field) != width or not set(field) <= HEX:
                    raise VectorError(f"{path}:{number}: {name} must be {width} hexadecimal digits, not '{field}'")
                value = int(field, 16)
                if value > limit:
                    raise VectorError(f"{path}:{number}: {name} is {field}, at most {limit:x}")
                row.append(value)
            rows.append(tuple(row))
    return rows


def parse_info(path):
    entries = []
    if not os.path.exists(path):
        return entries
    with open(path) as stream:
        for number, text in enumerate(stream, start=1):
            fields = text.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise VectorError(f"{path}:{number}: expected 'key value'")
            if fields[0] in RESERVED_KEYS:
                raise VectorError(f"{path}:{number}: {fields[0]} is written by the model")
            entries.append(tuple(fields))
    return entries


def mode_settings(info, cycles):
    # scan_mode for the whole run, one core reset pulse, and one window of scan_en
    values = {}
    for key, value in info:
        if key in TEST_KEYS:
            if not value.isdigit():
                raise VectorError(f"{key} must be a whole number, not '{value}'")
            values[key] = int(value)
    scan_mode = values.get("scan_mode", 0)
    if scan_mode > 1:
        raise VectorError(f"scan_mode is {scan_mode}, not 0 or 1")
    pulse = values.get("reset_pulse")
    if pulse is not None and not 1 < pulse <= cycles:
        raise VectorError(f"reset_pulse {pulse} is outside core cycles 2 to {cycles}")
    first = values.get("scan_en_first")
    length = values.get("scan_en_cycles")
    if (first is None) != (length is None):
        raise VectorError("scan_en_first and scan_en_cycles come together")
    if first is not None and not (1 < first and length > 0 and first + length - 1 <= cycles):
        raise VectorError(f"scan_en from core cycle {first} for {length} cycles is not inside the run")
    return {"scan_mode": bool(scan_mode), "reset_pulses": () if pulse is None else (pulse,), "scan_shift_from": first}


def expected_rows(core_rows, ring_rows=(), lines=6, clock_period=CLOCK_PERIOD, **test):
    result = simulate(core_rows, ring_rows, lines, clock_period, **test)
    core = [None if row is None else (row[0], row[1], row[2] & 0xFFFF, row[3] & 0xFFFF) for row in result.core]
    return core, list(result.ring), result.lags


def format_core(inputs, outputs):
    fields = [f"{value:0{width}x}" for value, width in zip(inputs, CORE_DIGITS)]
    if outputs is None:
        fields += ["x", "x", "xxxx", "xxxx"]
    else:
        valid, line, total, difference = outputs
        fields += [f"{valid:x}", f"{line:x}", f"{total:04x}", f"{difference:04x}"]
    return " ".join(fields)


def format_ring(inputs, out):
    shown = "x" if out is None else f"{out:x}"
    return " ".join(f"{value:x}" for value in inputs) + f" {shown}"


def convert(in_dir, out_dir, name, lines=6, lag_trace=False, clock_period=CLOCK_PERIOD):
    core_rows = parse_rows(os.path.join(in_dir, f"{name}.core.in"), CORE_DIGITS, CORE_NAMES, CORE_LIMITS)
    ring_rows = parse_rows(os.path.join(in_dir, f"{name}.ring.in"), RING_DIGITS, RING_NAMES, RING_LIMITS)
    info = parse_info(os.path.join(in_dir, f"{name}.info.in"))
    core, ring, lags = expected_rows(core_rows, ring_rows, lines, clock_period, **mode_settings(info, len(core_rows)))

    with open(os.path.join(out_dir, f"{name}.core"), "w") as stream:
        for inputs, outputs in zip(core_rows, core):
            stream.write(format_core(inputs, outputs) + "\n")
    with open(os.path.join(out_dir, f"{name}.ring"), "w") as stream:
        for inputs, out in zip(ring_rows, ring):
            stream.write(format_ring(inputs, out) + "\n")
    with open(os.path.join(out_dir, f"{name}.info"), "w") as stream:
        stream.write(f"cycles {len(core_rows)}\n")
        stream.write(f"ring_cycles {len(ring_rows)}\n")
        for key, value in info:
            stream.write(f"{key} {value}\n")
    if lag_trace:
        with open(os.path.join(out_dir, f"{name}.lag"), "w") as stream:
            for line, cycle, lag in lags:
                stream.write(f"{line} {cycle} {lag}\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Expected port values of the combiner for stimulus files.")
    parser.add_argument("in_dir")
    parser.add_argument("out_dir")
    parser.add_argument("names", nargs="+", metavar="NAME")
    parser.add_argument("--lines", type=int, default=6, help="LINES of the design (default 6)")
    parser.add_argument("--lag", action="store_true", help="also write NAME.lag: line, window end cycle, new lag")
    parser.add_argument("--core-period-ps", type=int, default=CLOCK_PERIOD,
                        help=f"core clock period that the stimulus is timed for (default {CLOCK_PERIOD})")
    arguments = parser.parse_args(argv)

    os.makedirs(arguments.out_dir, exist_ok=True)
    with open(os.path.join(arguments.out_dir, PERIOD_FILE), "w") as stream:
        stream.write(f"core_period_ps {arguments.core_period_ps}\n")
    failed = False
    for name in arguments.names:
        try:
            convert(arguments.in_dir, arguments.out_dir, name, arguments.lines, arguments.lag,
                    arguments.core_period_ps)
        except (OSError, VectorError, ModelError) as error:
            print(f"vectors: {name}: {error}", file=sys.stderr)
            failed = True
            # no stale expectations may survive a failed run
            for suffix in ("core", "ring", "info", "lag"):
                path = os.path.join(arguments.out_dir, f"{name}.{suffix}")
                if os.path.exists(path):
                    os.remove(path)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
