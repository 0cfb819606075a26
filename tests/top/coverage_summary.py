import collections
import sys

# Line coverage per RTL folder from the lcov file that verilator_coverage writes.
lines = collections.defaultdict(dict)
source = None
for text in open(sys.argv[1]):
    text = text.strip()
    if text.startswith("SF:"):
        source = text[3:]
    elif text.startswith("DA:") and source:
        number, hits = text[3:].split(",")[:2]
        lines[source][int(number)] = max(lines[source].get(int(number), 0), int(hits))

folders = collections.defaultdict(lambda: [0, 0])
for source, hits in lines.items():
    if "/rtl/" not in "/" + source:
        continue
    folder = source[source.index("rtl/"):].rsplit("/", 1)[0]
    folders[folder][0] += sum(1 for count in hits.values() if count > 0)
    folders[folder][1] += len(hits)
if not folders:
    sys.exit("no RTL lines in " + sys.argv[1])

total_hit = total = 0
for folder in sorted(folders):
    hit, count = folders[folder]
    total_hit += hit
    total += count
    print("%-12s %5d of %5d lines, %5.1f %%" % (folder, hit, count, 100.0 * hit / count))
print("%-12s %5d of %5d lines, %5.1f %%" % ("total", total_hit, total, 100.0 * total_hit / total))
