#!/usr/bin/env python3
"""Fit the wire capacitance per routing layer from the CSV that rc_dump.tcl writes.

Least squares of each signal net's extracted wire capacitance against the lengths of its global
route on M2 to M7, over nets longer than 20 um, beside the same fit of the global-route estimate,
then the ratio of extracted to estimated capacitance by net length, for all signal nets and for
those of u_credit. Prints a table; exits 1 on an empty or unreadable file.
"""
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: rc_fit.py NET_RC.csv")
    stack = None
    rows = []
    with open(sys.argv[1]) as stream:
        for line in stream:
            if line.startswith("# stack:"):
                stack = [name.split("(")[0] for name in line.split(":", 1)[1].split()]
                continue
            fields = line.strip().split(",")
            if len(fields) < 7:
                sys.exit(f"rc_fit: unparsed line: {line.strip()}")
            rows.append((fields[0], fields[1], float(fields[3]), float(fields[5]),
                         [float(value) for value in fields[6:]]))
    if stack is None or not rows:
        sys.exit("rc_fit: no layer stack or no nets in the file")
    column = {name: index for index, name in enumerate(stack)}
    signal = [row for row in rows if row[1] == "signal" and row[2] > 0 and row[3] > 0]

    def length(row):
        return sum(row[4][column[layer]] for layer in LAYERS)

    long_nets = [row for row in signal if length(row) > 20]
    lengths = np.array([[row[4][column[layer]] for layer in LAYERS] for row in long_nets])
    extracted = np.linalg.lstsq(lengths, np.array([row[3] for row in long_nets]), rcond=None)[0]
    estimated = np.linalg.lstsq(lengths, np.array([row[2] for row in long_nets]), rcond=None)[0]
    print(f"layer fit over {len(long_nets)} signal nets longer than 20 um (fF/um)")
    print("layer  extracted  estimated  ratio")
    for layer, value, estimate in zip(LAYERS, extracted, estimated):
        print(f"{layer:5}  {value * 1e15:9.4f}  {estimate * 1e15:9.4f}  {value / estimate:5.2f}")
    for label, group in (("signal nets", signal),
                         ("u_credit nets", [row for row in signal if row[0].startswith("u_credit/")])):
        print(f"\nextracted / estimated wire capacitance, {label}")
        print("length (um)  nets   ratio of sums  share above 1.3")
        for low, high in ((0, 20), (20, 50), (50, 100), (100, 10000)):
            part = [row for row in group if low <= length(row) < high]
            if not part:
                continue
            ratio = sum(row[3] for row in part) / sum(row[2] for row in part)
            above = sum(row[3] > 1.3 * row[2] for row in part) / len(part)
            print(f"{low:4} to {high:<5}  {len(part):5}  {ratio:13.3f}  {above:15.2f}")


if __name__ == "__main__":
    main()
