import os
import sys

# The kit's deck counts a diffusion anywhere on a net as protection, also a driver that only a higher metal joins,
# which does not exist yet while the lower metals are etched. That is the case at a hardened block's edge, whose
# abstract shows the router no driver. This copy gives a layer's ratio no credit for a diode unless the net reaches
# the diode through that layer or the ones below it, and drops the net-wide exemption.
kit_deck, strict_deck = sys.argv[1], sys.argv[2]
text = open(kit_deck).read()

edits = [
    ("{ var => eval(layer.to_s) }", '{ "d" => diode, var => eval(layer.to_s) }'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"", "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
]
for old, new in edits:
    count = text.count(old)
    if count != 1:
        sys.exit(f"antenna deck {kit_deck}: {count} matches of {old}, expected 1")
    text = text.replace(old, new)

# The copy reads the kit's rule files from the kit's folder
lines = text.split("\n")
found = [i for i, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
if len(found) != 1:
    sys.exit(f"antenna deck {kit_deck}: {len(found)} script_dir lines, expected 1")
lines[found[0]] = f"script_dir = '{os.path.dirname(os.path.abspath(kit_deck))}'"

with open(strict_deck, "w") as out:
    out.write("\n".join(lines))
