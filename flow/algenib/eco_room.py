import re
import sys

# the touched nets, then every held net that a trial route of them left in a violation
report, touched = sys.argv[1], sys.argv[2]
names = [line.split()[0] for line in open(touched) if line.split()]
found = []
for line in open(report):
    match = re.match(r"\s*srcs:(.*)", line)
    if match:
        for source in match.group(1).split():
            if source.startswith("net:") and source[4:] not in names and source[4:] not in found:
                found.append(source[4:])
for name in names + found:
    print(name)
print(f"{len(found)} held nets make room: {' '.join(found)}", file=sys.stderr)
