import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;?$")


class DefError(Exception):
    pass


def components(path, masters):
    """Placed components of the given masters in a DEF: name -> (master, x, y, orientation, status)."""
    found = {}
    units = None
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    if not match:
        raise DefError(f"{path}: no UNITS line")
    units = int(match.group(1))
    section = re.search(r"^COMPONENTS (\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise DefError(f"{path}: no COMPONENTS section")
    statements = " ".join(section.group(2).split("\n")).split(";")
    for statement in statements:
        statement = " ".join(statement.split())
        if not statement:
            continue
        fields = statement.split()
        if len(fields) < 2 or fields[0] != "-":
            raise DefError(f"{path}: unread component line: {statement[:80]}")
        if not any(fnmatch.fnmatchcase(fields[2], pattern) for pattern in masters):
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise DefError(f"{path}: a macro is not placed, or its line is unread: {statement[:80]}")
        name, master, status, x, y, orientation = match.groups()
        found[name] = (master, int(x) / units, int(y) / units, orientation, status)
    return found


def main():
    parser = argparse.ArgumentParser(description="compare the places of macros between two layouts")
    parser.add_argument("base")
    parser.add_argument("final")
    parser.add_argument("--master", action="append", required=True, help="master name pattern, repeatable")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        base = components(args.base, args.master)
        final = components(args.final, args.master)
    except (OSError, DefError) as error:
        print(f"macros: {error}")
        return 1
    if not base:
        print(f"macros: no macro of {', '.join(args.master)} in {args.base}")
        return 1

    rows = []
    faults = 0
    for name in sorted(set(base) | set(final)):
        if name not in final:
            rows.append((name, base[name], None, "removed"))
            faults += 1
        elif name not in base:
            rows.append((name, None, final[name], "added"))
            faults += 1
        elif base[name] != final[name]:
            rows.append((name, base[name], final[name], "moved"))
            faults += 1
        else:
            rows.append((name, base[name], final[name], "kept"))

    def place(entry):
        if entry is None:
            return "-"
        master, x, y, orientation, status = entry
        return f"{master} ({x:.3f}, {y:.3f}) {orientation} {status}"

    with open(args.report, "w") as handle:
        handle.write("Macro places, base against final\n")
        handle.write("================================\n\n")
        handle.write(f"Base: {args.base}\n\nFinal: {args.final}\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        handle.write("   * - instance\n     - base\n     - final\n     - result\n")
        for name, before, after, result in rows:
            handle.write(f"   * - {name}\n     - {place(before)}\n     - {place(after)}\n     - {result}\n")
    for name, before, after, result in rows:
        if result != "kept":
            print(f"macros: {name} {result}: {place(before)} -> {place(after)}")
    kept = sum(1 for row in rows if row[3] == "kept")
    print(f"FIGURE macros_kept {kept}")
    print(f"FIGURE macros_changed {faults}")
    if faults:
        print(f"macros: {faults} of {len(rows)} macros changed")
        return 1
    print(f"macros: all {kept} macros kept")
    return 0


if __name__ == "__main__":
    sys.exit(main())
