#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : writes the reference model's bundle cases
# ============================================================================
"""Write the bundle case files (s and one bundle of H) into this folder."""

import argparse
import pathlib

import numpy as np

ANTENNAS = 64
LAYERS = 16
H_MAX = 32767
H_MIN = -32768
S_MAX = (1 << 32) - 1

# Gaussian channels: per-part deviation at full scale, and a noise floor
# 30 dB below the full-scale element power
SIGMA_FULL = 32768 / 4
POWER_FULL = 2 * SIGMA_FULL**2
S_FLOOR = round(POWER_FULL / 1000)


# ---------------------------------------------------------------- helpers
def gaussian(seed, sigma, shape=(ANTENNAS, LAYERS)):
    rng = np.random.default_rng(seed)
    parts = rng.normal(0.0, sigma, shape + (2,))
    parts = np.clip(np.round(parts), H_MIN, H_MAX).astype(np.int64)
    return parts[..., 0] + 1j * parts[..., 1]


def constant(value):
    return np.full((ANTENNAS, LAYERS), value, dtype=complex)


def diagonals(h):
    return (h.real.astype(np.int64) ** 2 + h.imag.astype(np.int64) ** 2).sum(axis=0)


def block_exponent(h, s):
    largest = int(diagonals(h).max()) + s
    return max(0, largest.bit_length() - 1 - 16)


def db(level):
    return 10 ** (level / 20)


def hadamard(order):
    matrix = np.array([[1]])
    while matrix.shape[0] < order:
        matrix = np.block([[matrix, matrix], [matrix, -matrix]])
    return matrix


# ---------------------------------------------------------------- cases
def gauss_full_snr30():
    return gaussian(101, SIGMA_FULL), S_FLOOR, "i.i.d. Gaussian at full scale, SNR 30 dB"


def gauss_full_snr10():
    return gaussian(102, SIGMA_FULL), round(POWER_FULL / 10), \
        "i.i.d. Gaussian at full scale, SNR 10 dB"


def gauss_full_s0():
    return gaussian(103, SIGMA_FULL), 0, "i.i.d. Gaussian at full scale, s = 0 (zero forcing)"


def gauss_m12db():
    return gaussian(104, SIGMA_FULL * db(-12)), S_FLOOR, "i.i.d. Gaussian at -12 dB, SNR 18 dB"


def gauss_m30db():
    return gaussian(105, SIGMA_FULL * db(-30)), S_FLOOR, "i.i.d. Gaussian at -30 dB, SNR 0 dB"


def s_8pct():
    h = gaussian(106, SIGMA_FULL)
    return h, round(0.08 * int(diagonals(h).max())), "s at 8% of the largest diagonal"


def s_below_lsb():
    h = gaussian(107, SIGMA_FULL)
    s = 1 << (block_exponent(h, 0) - 2)
    return h, s, "s a quarter of the LSB of the rounded Gram matrix"


def weak_s_max():
    return constant(8 + 8j), S_MAX, "every H = 8 + j8, s = 2^32 - 1"


def weak_s_524288():
    return constant(8 + 8j), 524288, "every H = 8 + j8, s = 524288"


def rank1_max():
    return constant(H_MAX + 1j * H_MAX), 0, "every H = 32767 + j32767, s = 0 (rank 1)"


def rank1_min():
    return constant(H_MIN + 1j * H_MIN), 0, "every H = -32768 - j32768, s = 0 (rank 1)"


def zero_layer():
    h = gaussian(108, SIGMA_FULL)
    h[:, 5] = 0
    return h, 0, "layer 5 all zero, s = 0"


def strong_layer(layer, seed):
    h = gaussian(seed, SIGMA_FULL * db(-12))
    h[:, layer] = gaussian(seed + 1000, SIGMA_FULL)[:, layer]
    return h, S_FLOOR, f"largest diagonal in tile {layer}, other layers at -12 dB"


def early_pivot():
    # Layers 0 and 1 come from the seed that gives C[1][0] = 208 + j979 with
    # D0 = 38778. The early pivot D1 is then 76699 and the pivot through
    # L[1][0] is 76700 (exact value 76700.17). All diagonals stay below 2^17,
    # so the exponent is 0.
    rng = np.random.default_rng(17156)
    first = np.round(rng.normal(0, 15, (ANTENNAS, 2))).astype(np.int64)
    second = np.round(rng.normal(0, 25, (ANTENNAS, 2))).astype(np.int64)
    h = gaussian(109, 25)
    h[:, 0] = first[:, 0] + 1j * first[:, 1]
    h[:, 1] = second[:, 0] + 1j * second[:, 1]
    s = 38778 - int(diagonals(h)[0])
    return h, s, "D0 = 38778, C[1][0] = 208 + j979, early pivot one LSB from column pivot"


def all_max():
    return constant(H_MAX + 1j * H_MAX), S_MAX, "every H = 32767 + j32767, s = 2^32 - 1"


def all_min():
    return constant(H_MIN + 1j * H_MIN), S_MAX, "every H = -32768 - j32768, s = 2^32 - 1"


def alternating_signs():
    signs = hadamard(ANTENNAS)
    real = np.where(signs[:, :LAYERS] > 0, H_MAX, H_MIN)
    imag = np.where(signs[:, LAYERS:2 * LAYERS] > 0, H_MAX, H_MIN)
    return real + 1j * imag, 0, "full-scale values with Walsh-Hadamard signs, s = 0"


def single_antenna():
    h = np.zeros((ANTENNAS, LAYERS), dtype=complex)
    h[17] = gaussian(110, SIGMA_FULL)[17]
    return h, S_FLOOR, "antenna 17 alone nonzero, SNR 30 dB"


CASES = [
    ("full_scale", gauss_full_snr30),
    ("gauss_full_snr10", gauss_full_snr10),
    ("gauss_full_s0", gauss_full_s0),
    ("gauss_m12db", gauss_m12db),
    ("gauss_m30db", gauss_m30db),
    ("s_8pct", s_8pct),
    ("s_below_lsb", s_below_lsb),
    ("weak_largest_s", weak_s_max),
    ("weak_s_524288", weak_s_524288),
    ("rank1", rank1_max),
    ("rank1_min", rank1_min),
    ("zero_layer", zero_layer),
    ("diag_tile0", lambda: strong_layer(0, 111)),
    ("diag_tile7", lambda: strong_layer(7, 112)),
    ("diag_tile15", lambda: strong_layer(15, 113)),
    ("early_pivot", early_pivot),
    ("all_max", all_max),
    ("all_min", all_min),
    ("alternating_signs", alternating_signs),
    ("single_antenna", single_antenna),
]


# ---------------------------------------------------------------- file format
def stream_words(h):
    words = []
    for antenna in range(ANTENNAS):
        for quad in range(LAYERS // 4):
            word = 0
            for lane in range(4):
                value = h[antenna, 4 * quad + lane]
                real = int(value.real) & 0xFFFF
                imag = int(value.imag) & 0xFFFF
                word |= (imag << 16 | real) << (32 * lane)
            words.append(word)
    return words


def write_case(path, name, h, s, description):
    assert 0 <= s <= S_MAX
    assert h.shape == (ANTENNAS, LAYERS)
    for part in (h.real, h.imag):
        assert (part == np.round(part)).all()
        assert part.min() >= H_MIN and part.max() <= H_MAX
    lines = [
        f"// {name}: {description}",
        "// word 0 is s, words 1 to 256 are input stream beats 0 to 255",
        f"{s:08x}",
    ]
    lines += [f"{word:032x}" for word in stream_words(h)]
    path.write_text("\n".join(lines) + "\n")


def write_bad_cases(folder):
    folder.mkdir(exist_ok=True)
    h, s, _ = gauss_full_snr30()
    lines = [f"{s:08x}"] + [f"{word:032x}" for word in stream_words(h)]

    truncated = ["// truncated: stream beats 100 to 255 are missing"] + lines[:101]
    (folder / "truncated.hex").write_text("\n".join(truncated) + "\n")

    corrupted = list(lines)
    corrupted[11] = corrupted[11][:20] + "g" + corrupted[11][21:]
    corrupted = ["// not_hex: beat 10 holds a character that is not hexadecimal"] + corrupted
    (folder / "not_hex.hex").write_text("\n".join(corrupted) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent)
    args = parser.parse_args()

    for name, make in CASES:
        h, s, description = make()
        path = args.output / f"{name}.hex"
        write_case(path, name, h, s, description)
        print(f"{path.name:24s} s = {s:10d}  {description}")

    # inputs that the accuracy script must reject
    write_bad_cases(args.output / "bad")


if __name__ == "__main__":
    main()
