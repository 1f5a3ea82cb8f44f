import re
import sys

# Copies a SPEF with one planted fault: "drop" leaves out the net whose name matches, "resist" multiplies the
# resistances of the net that reaches a matching pin by ten thousand.
mode, source, target, pattern = sys.argv[1:5]
match = re.compile(pattern)

with open(source) as stream:
    lines = stream.read().split("\n")

names = {}
for line in lines:
    found = re.match(r"^(\*\d+) (\S+)$", line)
    if found:
        names[found.group(1)] = found.group(2)
    if line.startswith("*D_NET"):
        break


def expand(text):
    return re.sub(r"\*\d+", lambda name: names.get(name.group(0), name.group(0)), text)


# NETS
out = []
planted = 0
index = 0
while index < len(lines):
    line = lines[index]
    if not line.startswith("*D_NET") or planted:
        out.append(line)
        index += 1
        continue
    end = index
    while not lines[end].startswith("*END"):
        end += 1
    block = lines[index:end + 1]
    net = expand(block[0].split()[1])
    connections = [expand(item) for item in block if item.startswith(("*I ", "*P "))]
    if mode == "drop" and match.fullmatch(net):
        planted = 1
        print(f"left out net {net}")
    elif mode == "resist" and any(match.search(item) for item in connections):
        planted = 1
        section = None
        for item in block:
            if item.startswith("*"):
                section = item.split()[0]
            elif section == "*RES" and item.strip():
                fields = item.split()
                fields[-1] = str(float(fields[-1]) * 10000)
                item = " ".join(fields)
            out.append(item)
        print(f"net {net}: resistances times 10000")
    else:
        out.extend(block)
    index = end + 1

if not planted:
    sys.exit(f"FAULT NOT PLANTED: no net matches {pattern}")
with open(target, "w") as stream:
    stream.write("\n".join(out))
