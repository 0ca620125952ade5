# ============================================================================
# test_fp32.py : hand-worked cases for the binary32 model
# ============================================================================

import sys

from fp32 import add, multiply

# a, b, expected a * b
PRODUCTS = [
    (0x3F800000, 0x3F800000, 0x3F800000),
    (0x40400000, 0xC0000000, 0xC0C00000),
    (0x3F800001, 0x3F800001, 0x3F800002),
    (0x3FFFFFFF, 0x3FFFFFFF, 0x407FFFFE),
    (0x3FC00001, 0x3FC00001, 0x40100002),

    # flush boundary
    (0x3F7FFFFF, 0x00800000, 0x00000000),
    (0xBF7FFFFF, 0x00800000, 0x80000000),
    (0x3F350F52, 0x00B4FA95, 0x00800000),
    (0x3F042108, 0x00F80000, 0x00800000),
    (0x80800000, 0x3F000000, 0x80000000),
    (0x00800000, 0x3F800000, 0x00800000),

    # subnormal inputs read as zero
    (0x00000001, 0x7F000000, 0x00000000),
    (0x807FFFFF, 0x3F800000, 0x80000000),
    (0x00400000, 0x7F800000, 0x7FC00000),

    # zeros and infinities
    (0x80000000, 0x3F800000, 0x80000000),
    (0x80000000, 0x80000000, 0x00000000),
    (0xFF800000, 0x40000000, 0xFF800000),
    (0x7F800000, 0x80000000, 0x7FC00000),

    # overflow
    (0x7F7FFFFF, 0x40000000, 0x7F800000),
    (0x7F7FFFFF, 0xBF800001, 0xFF800000),
    (0x7F000000, 0x3FFFFFFF, 0x7F7FFFFF),

    # NaN inputs
    (0x7F800001, 0x3F800000, 0x7FC00000),
    (0xFFC00000, 0x00000000, 0x7FC00000),
]

# a, b, expected a + b
SUMS = [
    (0x3F800000, 0x3F800000, 0x40000000),
    (0x3F800000, 0xC0000000, 0xBF800000),

    # ties to even
    (0x3F800000, 0x33800000, 0x3F800000),
    (0x3F800001, 0x33800000, 0x3F800002),
    (0x3F800000, 0x33800001, 0x3F800001),
    (0x4B7FFFFF, 0x3F000000, 0x4B800000),
    (0x4B7FFFFE, 0x3F000000, 0x4B7FFFFE),

    # cancellation
    (0x3F800000, 0xBF800000, 0x00000000),
    (0xBF800000, 0x3F800000, 0x00000000),
    (0x3F800001, 0xBF800000, 0x34000000),

    # signed zeros
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x80000001, 0x80000000, 0x80000000),
    (0x80000000, 0x3F800000, 0x3F800000),
    (0x00000001, 0xBF800000, 0xBF800000),

    # flush boundary
    (0x01000000, 0x80800001, 0x00000000),
    (0x81000000, 0x00800001, 0x80000000),
    (0x00800001, 0x80800000, 0x00000000),
    (0x00800000, 0x00800000, 0x01000000),

    # overflow
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    (0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),

    # infinities and NaN
    (0x7F800000, 0xFF800000, 0x7FC00000),
    (0xFF800000, 0xFF800000, 0xFF800000),
    (0x7F800000, 0x7F7FFFFF, 0x7F800000),
    (0x3F800000, 0x7FC00001, 0x7FC00000),
    (0xFFFFFFFF, 0x7F800000, 0x7FC00000),
]


def main():
    failures = 0

    for name, operation, cases in (("multiply", multiply, PRODUCTS), ("add", add, SUMS)):
        for a, b, expected in cases:
            result = operation(a, b)
            if result != expected:
                failures += 1
                print(f"FAIL {name} {a:08x} {b:08x}: {result:08x}, expected {expected:08x}")

    # both operand orders give the same sum
    for a, b, expected in SUMS:
        if add(b, a) != expected:
            failures += 1
            print(f"FAIL add {b:08x} {a:08x}: {add(b, a):08x}, expected {expected:08x}")

    total = len(PRODUCTS) + 2 * len(SUMS)
    print(f"{total - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
