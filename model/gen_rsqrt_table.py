#!/usr/bin/env python3
"""Generates the 64-entry reciprocal square root seed table of rtl/dfb_rsqrt_seed.sv."""
import math


def seed(index):
    p, u = divmod(index, 32)
    value = math.floor(256 / math.sqrt((1 + (u + 0.5) / 32) * 2 ** p) + 0.5)
    return min(255, value)


def main():
    for index in range(64):
        print(f"      6'd{index:<2}: table_value = 8'd{seed(index)};")


if __name__ == "__main__":
    main()
