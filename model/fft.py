import pathlib
import sys

import numpy as np

N = 256
INPUT_WIDTH = 16
OUTPUT_WIDTH = 24
TWIDDLE_WIDTH = 18
TWIDDLE_FRACTION = TWIDDLE_WIDTH - 2  # 1.0 is 2^16, so that -1 and +1 are exact
TWIDDLE_SIZES = (256, 64, 16)

# The W16 multiplier uses constants, the others read a ROM of c, d - c and c + d
TABLE_SIZES = (256, 64)
CONSTANT_SIZE = 16
CONSTANT_TWIDDLES = {
    0: (65536, 0),
    1: (60547, -25080),
    2: (46340, -46341),
    3: (25080, -60547),
    4: (0, -65536),
    6: (-46340, -46341),
    9: (-60547, 25080),
}

# Component width after each butterfly, and after each twiddle multiplier
BUTTERFLY_WIDTHS = (17, 18, 20, 21, 22, 23, 24, 25)
TWIDDLE_OUTPUT_WIDTHS = (19, 21, 23)


def bit_reverse(value, bits=8):
    return int(format(value, f"0{bits}b")[::-1], 2)


def output_order():
    """Bin index of each output position."""
    return [bit_reverse(position) for position in range(N)]


def twiddle_exponent(size, position):
    quarter = size // 4
    return (position % quarter) * (0, 2, 1, 3)[position // quarter]


def twiddle_table(size):
    """Quantized W_size^e for each stream position, as (real, imaginary) integers.

    Each value is rounded to nearest and then pulled toward zero until its
    magnitude is at most 1.0, so that a multiply never grows a word.
    """
    scale = 1 << TWIDDLE_FRACTION
    table = []
    for position in range(size):
        angle = -2.0 * np.pi * twiddle_exponent(size, position) / size
        real = int(round(np.cos(angle) * scale))
        imaginary = int(round(np.sin(angle) * scale))
        while real * real + imaginary * imaginary > scale * scale:
            if abs(real) >= abs(imaginary):
                real -= int(np.sign(real))
            else:
                imaginary -= int(np.sign(imaginary))
        table.append((real, imaginary))
    return table


def _check_width(values, width, where):
    limit = 1 << (width - 1)
    if np.any(values < -limit) or np.any(values >= limit):
        raise OverflowError(f"{where} exceeds {width} bits")


def _butterfly(real, imaginary, delay, rotate):
    """One radix-2 SDF butterfly on blocks of 2*delay samples, in stream order."""
    real = real.reshape(-1, 2, delay)
    imaginary = imaginary.reshape(-1, 2, delay)
    first_real, second_real = real[:, 0, :], real[:, 1, :]
    first_imaginary, second_imaginary = imaginary[:, 0, :], imaginary[:, 1, :]

    # -j on the second sample of blocks in the odd half of each 4*delay group
    if rotate:
        odd = (np.arange(real.shape[0]) % 2 == 1)[:, None]
        rotated_real = np.where(odd, second_imaginary, second_real)
        rotated_imaginary = np.where(odd, -second_real, second_imaginary)
        second_real, second_imaginary = rotated_real, rotated_imaginary

    out_real = np.stack([first_real + second_real, first_real - second_real], axis=1)
    out_imaginary = np.stack([first_imaginary + second_imaginary, first_imaginary - second_imaginary], axis=1)
    return out_real.reshape(-1), out_imaginary.reshape(-1)


def _twiddle(real, imaginary, size):
    """Rounded complex product with three real multiplies, as in the W256 and W64 RTL.

    With the twiddle c + jd, c(a + b) - b(c + d) and c(a + b) + a(d - c) are
    exactly the real and imaginary parts of the product.
    """
    table = np.array(twiddle_table(size), dtype=np.int64)
    twiddle_real = np.tile(table[:, 0], N // size)
    twiddle_imaginary = np.tile(table[:, 1], N // size)
    half = 1 << (TWIDDLE_FRACTION - 1)
    shared = twiddle_real * (real + imaginary)
    product_real = (shared - imaginary * (twiddle_real + twiddle_imaginary) + half) >> TWIDDLE_FRACTION
    product_imaginary = (shared + real * (twiddle_imaginary - twiddle_real) + half) >> TWIDDLE_FRACTION
    return product_real, product_imaginary


def fft(window_i, window_q):
    """FFT of one window of 256 signed 16-bit samples.

    Returns (bins_i, bins_q) as int64 arrays in output order: position n holds
    bin bit_reverse(n). Every butterfly keeps its full growth, each twiddle
    product is rounded half up to an integer, and the result saturates to 24 bits.
    """
    real = np.array(window_i, dtype=np.int64)
    imaginary = np.array(window_q, dtype=np.int64)
    if real.shape != (N,) or imaginary.shape != (N,):
        raise ValueError("a window holds 256 samples")
    _check_width(real, INPUT_WIDTH, "input")
    _check_width(imaginary, INPUT_WIDTH, "input")

    stage = 0
    for pair, size in enumerate((256, 64, 16, 4)):
        for rotate in (False, True):
            delay = size // 2 if not rotate else size // 4
            real, imaginary = _butterfly(real, imaginary, delay, rotate)
            _check_width(real, BUTTERFLY_WIDTHS[stage], f"butterfly {stage + 1}")
            _check_width(imaginary, BUTTERFLY_WIDTHS[stage], f"butterfly {stage + 1}")
            stage += 1
        if size in TWIDDLE_SIZES:
            real, imaginary = _twiddle(real, imaginary, size)
            _check_width(real, TWIDDLE_OUTPUT_WIDTHS[pair], f"twiddle {pair + 1}")
            _check_width(imaginary, TWIDDLE_OUTPUT_WIDTHS[pair], f"twiddle {pair + 1}")

    high = (1 << (OUTPUT_WIDTH - 1)) - 1
    low = -(1 << (OUTPUT_WIDTH - 1))
    return np.clip(real, low, high), np.clip(imaginary, low, high)


def check_constant_twiddles():
    """The W16 multiplier in the RTL holds these powers as constants."""
    for position, value in enumerate(twiddle_table(CONSTANT_SIZE)):
        exponent = twiddle_exponent(CONSTANT_SIZE, position)
        if CONSTANT_TWIDDLES.get(exponent) != value:
            raise ValueError(f"W16^{exponent} is {value}, not a constant of the W16 multiplier")


def write_twiddle_rom(path):
    check_constant_twiddles()
    mask = (1 << TWIDDLE_WIDTH) - 1
    lines = [
        "// Twiddle constants for the FFT, generated by model/fft.py from its twiddle table.",
        "module twiddle_rom #(",
        "  parameter int SIZE = 256",
        ") (",
        "  input  logic [$clog2(SIZE)-1:0]  position,",
        f"  output logic [{TWIDDLE_WIDTH - 1}:0] twiddle_real,",
        f"  output logic [{TWIDDLE_WIDTH - 1}:0] twiddle_difference,",
        f"  output logic [{TWIDDLE_WIDTH - 1}:0] twiddle_sum",
        ");",
        "",
    ]
    for index, size in enumerate(TABLE_SIZES):
        keyword = "if" if index == 0 else "end else if"
        bits = size.bit_length() - 1
        lines.append(f"  {keyword} (SIZE == {size}) begin : g_size_{size}")
        lines.append("    always_comb begin")
        lines.append("      case (position)")
        for position, (real, imaginary) in enumerate(twiddle_table(size)):
            fields = (real, imaginary - real, real + imaginary)
            _check_width(np.array(fields), TWIDDLE_WIDTH, f"W{size} ROM word {position}")
            word = 0
            for field in fields:
                word = (word << TWIDDLE_WIDTH) | (field & mask)
            lines.append(
                f"        {bits}'d{position}: {{twiddle_real, twiddle_difference, twiddle_sum}}"
                f" = {3 * TWIDDLE_WIDTH}'h{word:014x};"
            )
        lines.append(f"        default: {{twiddle_real, twiddle_difference, twiddle_sum}} = {3 * TWIDDLE_WIDTH}'h0;")
        lines.append("      endcase")
        lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    root = pathlib.Path(__file__).resolve().parent.parent
    target = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else root / "rtl" / "twiddle_rom.sv"
    write_twiddle_rom(target)
