#!/usr/bin/env python3
"""Copy a SPEF without the nets named in a list: spef_without.py IN.spef NETS.txt OUT.spef

The top's third ECO round (flow/eco_retime.tcl) times its repairs with the extraction of the routed
database for every net that the round did not change. A changed net keeps its old connections in
the SPEF, and read_spef would give it those, so such nets are left out here and keep their
placement estimate. Names are compared with and without the backslashes that escape brackets.
The copy stops with an error when no listed net is found, since the names then do not match.
"""
import os
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, listing, target = sys.argv[1:]
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    index_names = {}
    dropped = 0
    kept = 0
    skipping = False
    in_map = False
    with open(source) as spef, open(target + ".part", "w") as out:
        for line in spef:
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                fields = line.split()
                if len(fields) == 2 and fields[0][1:].isdigit():
                    index_names[fields[0]] = fields[1]
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                name = index_names.get(fields[1], fields[1])
                if plain(name) in wanted:
                    dropped += 1
                    skipping = True
                    continue
                kept += 1
            out.write(line)
    if skipping:
        os.remove(target + ".part")
        sys.exit(f"{source}: a left-out net has no *END")
    if wanted and not dropped:
        os.remove(target + ".part")
        sys.exit(f"{source}: none of the {len(wanted)} listed nets is in the SPEF; the names do not match")
    os.replace(target + ".part", target)
    print(f"{target}: {kept} nets kept, {dropped} of {len(wanted)} listed nets left out "
          f"(the rest are new nets, not in {source})")


if __name__ == "__main__":
    main()
