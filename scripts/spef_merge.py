#!/usr/bin/env python3
"""Extraction for unchanged nets, estimate for changed ones: spef_merge.py BASE.spef NETS.txt EST.spef OUT.spef

The incremental ECO round (flow/eco_retime.tcl) times its repairs on the legalised cells. read_spef
gives parasitics only to the nets that the file holds and none to the others, so a session that
estimates every net from the placement and then reads the extraction leaves each net that is not in
the extraction with its pins' capacitance alone. This script writes one SPEF with both: every net of
BASE (the extraction of the routed database) except those named in NETS.txt (the nets that the
round changed, whose extraction holds their old connections), and for each named net its D_NET
from EST (estimate_parasitics -placement -spef_file), in BASE's units. Names are compared with and
without the backslashes that escape brackets and other characters.

It stops with an error when a named net is in neither file, or none of the named nets is in BASE
(the names then do not match), or a unit is not understood.
"""
import os
import sys

UNITS = {"FS": 1e-15, "PS": 1e-12, "NS": 1e-9, "FF": 1e-15, "PF": 1e-12, "NF": 1e-9,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def plain(name):
    return name.replace("\\", "")


def unit(line):
    fields = line.split()
    if len(fields) != 3 or fields[2].upper() not in UNITS:
        sys.exit(f"unit not understood: {line.strip()}")
    return float(fields[1]) * UNITS[fields[2].upper()]


def read_units(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                found["C"] = unit(line)
            elif line.startswith("*R_UNIT"):
                found["R"] = unit(line)
            elif line.startswith("*D_NET"):
                break
    if set(found) != {"C", "R"}:
        sys.exit(f"{path}: no *C_UNIT or *R_UNIT before the first net")
    return found


def estimated_nets(path, wanted, c_scale, r_scale):
    """D_NET sections of the named nets, scaled, keyed by plain name"""
    sections = {}
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                sys.exit(f"{path}: a name map is not expected in the estimate")
            if line.startswith("*D_NET"):
                fields = line.split()
                current = plain(fields[1]) if plain(fields[1]) in wanted else None
                if current is not None:
                    lines = [f"*D_NET {fields[1]} {float(fields[2]) * c_scale:.6g}\n"]
                continue
            if current is None:
                continue
            if line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*CONN"):
                section = line.split()[0]
                lines.append(line)
            elif line.startswith("*END"):
                lines.append(line)
                lines.append("\n")
                sections[current] = lines
                current = None
            elif section in ("*CAP", "*RES") and line.strip():
                fields = line.split()
                scale = c_scale if section == "*CAP" else r_scale
                fields[-1] = f"{float(fields[-1]) * scale:.6g}"
                lines.append(" ".join(fields) + "\n")
            else:
                lines.append(line)
    return sections


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    base, listing, estimate, target = sys.argv[1:]
    with open(listing) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    base_units = read_units(base)
    est_units = read_units(estimate)
    sections = estimated_nets(estimate, wanted, est_units["C"] / base_units["C"], est_units["R"] / base_units["R"])
    index_names = {}
    dropped = set()
    kept = 0
    skipping = False
    in_map = False
    with open(base) as spef, open(target + ".part", "w") as out:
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
                name = plain(index_names.get(fields[1], fields[1]))
                if name in wanted:
                    dropped.add(name)
                    skipping = True
                    continue
                kept += 1
            out.write(line)
        out.write("\n")
        for name in sorted(sections):
            out.writelines(sections[name])
    missing = sorted(wanted - set(sections) - dropped)
    problems = []
    if skipping:
        problems.append(f"{base}: a left-out net has no *END")
    if wanted and not dropped:
        problems.append(f"{base}: none of the {len(wanted)} named nets is in it; the names do not match")
    if missing:
        problems.append(f"{len(missing)} named nets are in neither file, first {missing[0]}")
    if problems:
        os.remove(target + ".part")
        sys.exit("\n".join(problems))
    os.replace(target + ".part", target)
    print(f"{target}: {kept} nets from {base}, {len(sections)} estimated nets from {estimate} "
          f"({len(dropped)} of them in place of their extraction)")


if __name__ == "__main__":
    main()
