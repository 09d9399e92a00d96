#!/usr/bin/env python3
"""Copy a SPEF file without the nets named in a list, one name a line.

The ECO's second repair session reads the routed layout's parasitics for every net except those
that the first session changed, which keep their global-route estimate (flow/eco.tcl). Nets that
the repair created are not in the file. Names are compared without their escapes, so that a
difference of escaping cannot leave stale parasitics in.
"""
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_without.py IN.spef NETS OUT.spef")
    spef_in, nets_file, spef_out = sys.argv[1:]
    with open(nets_file) as stream:
        names = {line.strip().replace("\\", "") for line in stream if line.strip()}
    wanted = set()
    dropped = 0
    in_map = False
    skipping = False
    with open(spef_in) as source, open(spef_out, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map:
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit():
                    if fields[1].replace("\\", "") in names:
                        wanted.add(fields[0])
                elif fields:
                    in_map = False
            if line.startswith("*D_NET"):
                net = line.split()[1]
                skipping = net in wanted or net.replace("\\", "") in names
            if not skipping:
                target.write(line)
            elif line.startswith("*END"):
                skipping = False
                dropped += 1
    print(f"spef_without: {dropped} nets dropped for {len(names)} listed")


if __name__ == "__main__":
    main()
