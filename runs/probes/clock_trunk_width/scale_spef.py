"""Probe of the clock trunk's drawn width (record: Clock trunk width probe 01).

Writes a copy of a top SPEF in which the resistors of the clock trunk's nets
(clk_trunk_*_clk, the nets drawn at three times the minimum width on M6 and
M7) are multiplied by R_SCALE and their capacitances (grounded and coupling)
by C_SCALE. Every other net is copied unchanged.

usage: scale_spef.py SOURCE DEST R_SCALE C_SCALE

Fails when no trunk net is found or when a trunk net named in the name map
has no D_NET section.
"""
import re
import sys

TRUNK = re.compile(r"^clk_trunk_\w+_clk$")


def main(source, dest, r_scale, c_scale):
    trunk_ids = set()
    scaled = 0
    in_map = False
    in_trunk = False
    section = None
    with open(source) as src, open(dest, "w") as out:
        for line in src:
            fields = line.split()
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and re.match(r"^\*\d+\s", line):
                if TRUNK.match(fields[1]):
                    trunk_ids.add(fields[0])
            elif line.startswith("*D_NET"):
                in_map = False
                in_trunk = fields[1] in trunk_ids
                section = None
                if in_trunk:
                    scaled += 1
                    line = "*D_NET %s %g\n" % (fields[1], float(fields[2]) * c_scale)
            elif line.startswith("*CAP"):
                section = "CAP"
            elif line.startswith("*RES"):
                section = "RES"
            elif line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                section = None
                in_trunk = False
            elif in_trunk and section and fields and fields[0].isdigit():
                if section == "RES" and len(fields) == 4:
                    fields[3] = "%g" % (float(fields[3]) * r_scale)
                elif section == "CAP" and len(fields) in (3, 4):
                    fields[-1] = "%g" % (float(fields[-1]) * c_scale)
                else:
                    sys.exit("unparsed line in a trunk net: " + line.rstrip())
                line = " ".join(fields) + "\n"
            out.write(line)
    print("trunk nets scaled: %d of %d in the name map" % (scaled, len(trunk_ids)))
    if scaled == 0 or scaled != len(trunk_ids):
        sys.exit("trunk nets not all found")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]))
