#!/usr/bin/env python3
# ============================================================================
# accuracy.py : reference model against floating-point MMSE
# ============================================================================
"""Run the reference model on bundle cases and compare with float64 MMSE."""

import argparse
import importlib.util
import math
import pathlib
import re
import shutil
import subprocess
import sys

import numpy as np

# keep the generator import from leaving a cache beside it
sys.dont_write_bytecode = True

ROOT = pathlib.Path(__file__).resolve().parent.parent
ANTENNAS = 64
LAYERS = 16
WORDS = 256
SOURCES = [
    ROOT / "rtl" / "gavotte_pkg.sv",
    ROOT / "model" / "gavotte_model_pkg.sv",
    ROOT / "model" / "dump_model.sv",
]
# Condition number above which G + sI counts as singular and the reference
# becomes the pseudo-inverse
SINGULAR = 1e12


class CaseError(Exception):
    pass


# ---------------------------------------------------------------- case files
def read_case(path):
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise CaseError(f"{path}: cannot read ({error})") from error
    words = []
    for number, line in enumerate(lines, start=1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        digits = 8 if not words else 32
        if not re.fullmatch(f"[0-9a-fA-F]{{{digits}}}", text):
            raise CaseError(f"{path}:{number}: expected {digits} hex digits, got '{text}'")
        words.append(int(text, 16))
    if len(words) != WORDS + 1:
        raise CaseError(f"{path}: {len(words)} words, expected {WORDS + 1}")
    return words[0], unpack(words[1:])


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def unpack(words):
    values = np.zeros((ANTENNAS, LAYERS), dtype=complex)
    for beat, word in enumerate(words):
        antenna, quad = divmod(beat, 4)
        for lane in range(4):
            part = (word >> (32 * lane)) & 0xFFFFFFFF
            values[antenna, 4 * quad + lane] = complex(signed16(part & 0xFFFF),
                                                       signed16(part >> 16))
    return values


# ---------------------------------------------------------------- harness
def build(build_dir, jobs):
    verilator = shutil.which("verilator")
    if verilator is None:
        sys.exit("verilator not found on PATH")
    command = [verilator, "--binary", "-j", str(jobs), "--top-module", "dump_model",
               "--Mdir", str(build_dir / "obj"), "-o", "dump_model"]
    command += [str(source) for source in SOURCES]
    log = build_dir / "verilate.log"
    with log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"harness build failed, see {log}")
    return build_dir / "obj" / "dump_model"


def run(binary, arguments, timeout=600):
    try:
        result = subprocess.run([str(binary)] + arguments, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"{binary.name} {' '.join(arguments)}: timed out")
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        sys.exit(f"{binary.name} {' '.join(arguments)}: exit code {result.returncode}")
    return result.stdout


def self_test(binary):
    output = run(binary, ["+selftest"])
    if "self-test passed" not in output:
        sys.exit("self-test did not report a pass")

    spec = importlib.util.spec_from_file_location("gen_isqrt_table",
                                                  ROOT / "scripts" / "gen_isqrt_table.py")
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    seeds = {int(j): int(t) for j, t in re.findall(r"^seed (\d+) (\d+)$", output, re.M)}
    if seeds != generator.seed_table():
        sys.exit("seed table of the model differs from the generator's")

    match = re.search(r"^isqrt_sweep (\S+) (\d+)$", output, re.M)
    if match is None:
        sys.exit("self-test printed no inverse square root sweep")
    return float(match.group(1)), int(match.group(2))


def read_result(path):
    exponent, clamp, pivots, words, tuser = None, None, [], [], []
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[0] == "exponent":
            exponent = int(fields[1])
        elif fields[0] == "pivot_clamp":
            clamp = int(fields[1])
        elif fields[0] == "pivot":
            pivots.append(tuple(int(value) for value in fields[2:]))
        elif fields[0] == "word":
            tuser.append(int(fields[2], 16))
            words.append(int(fields[3], 16))
    if exponent is None or len(pivots) != LAYERS or len(words) != WORDS:
        sys.exit(f"{path}: incomplete model output")
    for beat, value in enumerate(tuser):
        if value != ((0x20 if beat == 0 else 0) | exponent):
            sys.exit(f"{path}: beat {beat} has tuser {value:02x}")
    # the weight stream has the word order of the channel stream, transposed
    weights = unpack(words).T
    return exponent, clamp, pivots, weights


# ---------------------------------------------------------------- comparison
def reference(h, s):
    gram = h.conj().T @ h + s * np.eye(LAYERS)
    if np.linalg.cond(gram) > SINGULAR:
        return np.linalg.pinv(gram, hermitian=True) @ h.conj().T, "pinv"
    return np.linalg.solve(gram, h.conj().T), "solve"


def pivot_error(pivots):
    worst = 0.0
    for pivot, mantissa, shift, _, _ in pivots:
        if pivot > 0:
            r = mantissa * 2.0 ** (shift - 16)
            worst = max(worst, abs(r * math.sqrt(pivot / 2**17) - 1))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cases", type=pathlib.Path, nargs="+",
                        default=sorted((ROOT / "tests" / "cases").glob("*.hex")),
                        help="case files (default: tests/cases/*.hex)")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "model")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    if not args.cases:
        sys.exit("no case files")

    args.build.mkdir(parents=True, exist_ok=True)
    binary = build(args.build, args.jobs)
    sweep_error, sweep_pivot = self_test(binary)

    try:
        cases = [(path, *read_case(path)) for path in args.cases]
    except CaseError as error:
        sys.exit(str(error))

    header = (f"{'case':24s} {'e':>2s} {'clamp':>5s} {'ref':>5s} {'frobenius':>10s} "
              f"{'element':>10s} {'pivot r':>10s} {'sat':>4s} {'early':>5s}")
    print(header)
    print("-" * len(header))
    worst_pivot = 0.0
    for path, s, h in cases:
        output = args.build / "out" / (path.stem + ".txt")
        output.parent.mkdir(exist_ok=True)
        run(binary, [f"+case={path}", f"+out={output}"])
        exponent, clamp, pivots, weights = read_result(output)

        expected, method = reference(h, s)
        model = weights * 2.0 ** -(exponent + 15)
        frobenius = np.linalg.norm(model - expected) / np.linalg.norm(expected)
        element = np.abs(model - expected).max() / np.abs(expected).max()
        saturated = int(np.sum((np.abs(weights.real) >= 32767) | (np.abs(weights.imag) >= 32767)))
        early = max(abs(pivot[0] - pivot[4]) for pivot in pivots)
        pivot = pivot_error(pivots)
        worst_pivot = max(worst_pivot, pivot)
        print(f"{path.stem:24s} {exponent:2d} {clamp:5d} {method:>5s} {frobenius:10.2e} "
              f"{element:10.2e} {pivot:10.2e} {saturated:4d} {early:5d}")

    print()
    print(f"r over every pivot of the cases: largest relative error {worst_pivot:.2e}")
    print(f"r over every positive pivot 1 to 131071: largest relative error "
          f"{sweep_error:.2e} (D = {sweep_pivot})")


if __name__ == "__main__":
    main()
