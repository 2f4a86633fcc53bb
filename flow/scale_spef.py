import sys

# copy of a SPEF with every capacitance scaled, totals included
source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
section = None
scaled = 0
with open(source) as infile, open(target, "w") as outfile:
    for line in infile:
        fields = line.split()
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
            section = keyword
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            scaled += 1
        outfile.write(line)
if not scaled:
    sys.exit(f"scale_spef: no capacitance found in {source}")
print(f"scale_spef: {scaled} capacitances times {factor}")
