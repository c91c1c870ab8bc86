"""ImageMagick draw commands that circle the cells of an ECO layout that its start layout does not hold."""
import re
import sys

def_path, start_path, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])


def components(path):
    text = open(path).read()
    return text, text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]


PLACE = r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
start = {name for name, master, x, y in re.findall(PLACE, components(start_path)[1], re.M)}
text, placed = components(def_path)
die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
marks = 0
for name, master, x, y in re.findall(PLACE, placed, re.M):
    if name in start or master.startswith("sg13g2_fill"):
        continue
    column = (int(x) - die[0]) * width / (die[2] - die[0])
    row = height - (int(y) - die[1]) * height / (die[3] - die[1])
    print(f"circle {column:.0f},{row:.0f} {column + 4:.0f},{row:.0f}")
    marks += 1
if marks == 0:
    sys.exit("no added cell found in " + def_path)
print(f"marked {marks} cells", file=sys.stderr)
