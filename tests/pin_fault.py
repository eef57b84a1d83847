import argparse
import re
import sys

PLACEMENT = re.compile(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \)")


def move(text, tracks, die):
    layer = re.search(r"\+ LAYER (\S+)", text)
    found = PLACEMENT.search(text)
    if not layer or not found or die is None:
        sys.exit("pin fault: the pin has no rectangle or placement, or the DEF no DIEAREA, to move it by")
    layer = layer.group(1)
    x, y = int(found.group(2)), int(found.group(3))

    # along the edge that the pin sits on
    axis = "Y" if min(abs(x - die[0]), abs(x - die[2])) < min(abs(y - die[1]), abs(y - die[3])) else "X"
    if (axis, layer) not in tracks:
        sys.exit(f"pin fault: no {axis} tracks on {layer}")
    step = tracks[(axis, layer)]
    x, y = (x, y + step) if axis == "Y" else (x + step, y)
    print(f"pin fault: one {layer} track of {step} in {axis}, placed at ( {x} {y} )")
    return PLACEMENT.sub(f"+ {found.group(1)} ( {x} {y} )", text, count=1)


def garble(text):
    changed = re.sub(r"(\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+) -?\d+ \)", r"\1 )", text, count=1)
    if changed == text:
        sys.exit("pin fault: the pin has no rectangle to cut")
    return changed


def copy_of(text, name):
    changed = text.replace(f"- {name} + NET {name} ", f"- {name}_added + NET {name}_added ", 1)
    if changed == text:
        sys.exit(f"pin fault: the pin and its net are not both named {name}")
    return text + changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    faults = parser.add_mutually_exclusive_group(required=True)
    faults.add_argument("--move", metavar="PIN")
    faults.add_argument("--remove", metavar="PIN")
    faults.add_argument("--add", metavar="PIN", help="a copy of PIN, named PIN_added")
    faults.add_argument("--garble", metavar="PIN", help="a coordinate of PIN's shape cut off")
    options = parser.parse_args()
    name = options.move or options.remove or options.add or options.garble

    tracks = {}
    die = None
    done = False
    in_pins = False
    statement = []
    with open(options.source) as source, open(options.copy, "w") as copy:
        for line in source:
            words = line.split()
            if words[:1] == ["TRACKS"]:
                tracks[(words[1], words[-2])] = int(words[6])
            elif words[:1] == ["DIEAREA"]:
                die = [int(words[2]), int(words[3]), int(words[6]), int(words[7])]
            elif words[:1] == ["PINS"]:
                count = int(words[1]) + (1 if options.add else -1 if options.remove else 0)
                line = f"PINS {count} ;\n"
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                in_pins = False
            elif in_pins and (statement or words[:2] == ["-", name]):
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                line = "".join(statement)
                statement = []
                done = True
                if options.move:
                    line = move(line, tracks, die)
                elif options.remove:
                    line = ""
                elif options.add:
                    line = copy_of(line, name)
                else:
                    line = garble(line)
            copy.write(line)
    if not done:
        print(f"pin fault: no pin {name} in {options.source}")
        return 1
    print(f"pin fault: {options.copy} is {options.source} with pin {name} "
          f"{'moved' if options.move else 'removed' if options.remove else 'copied' if options.add else 'garbled'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
