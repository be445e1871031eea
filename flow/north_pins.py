#!/usr/bin/env python3
"""Writes the north pin order of d2dcap, west to east: trace A and B interleaved bit by bit."""

import argparse


def north_pins():
    pins = []
    for bit in range(256):
        pins += [f"trc_a_data[{bit}]", f"trc_b_data[{bit}]"]
    for bit in range(16):
        pins += [f"trc_a_tag[{bit}]", f"trc_b_tag[{bit}]"]
    pins += ["trc_a_valid", "trc_b_valid", "trc_a_ready", "trc_b_ready"]
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default="views/north_pins.txt")
    args = parser.parse_args()
    with open(args.out, "w") as out:
        out.write("# North edge pins of d2dcap, west to east, one a line. Written by flow/north_pins.py.\n")
        for pin in north_pins():
            out.write(pin + "\n")


if __name__ == "__main__":
    main()
