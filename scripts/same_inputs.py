import argparse
import fnmatch
import hashlib
import json
import sys


def inputs(path):
    with open(path) as handle:
        report = json.load(handle)
    if not isinstance(report.get("inputs"), dict):
        raise ValueError(f"{path}: no inputs table")
    return report["inputs"]


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="the files of one level that a run read, against the runs that signed them off")
    parser.add_argument("--run", required=True, help="report of the run whose inputs are judged")
    parser.add_argument("--reference", action="append", required=True, help="report of a signed-off run, repeatable")
    parser.add_argument("--files", action="append", required=True, help="path pattern of the files judged, repeatable")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        judged = inputs(args.run)
        signed = {}
        for reference in args.reference:
            for path, sha in inputs(reference).items():
                signed.setdefault(path, set()).add(sha)
    except (OSError, ValueError) as error:
        print(f"inputs: {error}")
        return 1

    rows = []
    for path, sha in sorted(judged.items()):
        if not any(fnmatch.fnmatchcase(path, pattern) for pattern in args.files):
            continue
        try:
            now = digest(path)
        except OSError as error:
            rows.append((path, sha, "unreadable now", False))
            continue
        if path not in signed:
            rows.append((path, sha, "read by no signed-off run", False))
        elif signed[path] != {sha}:
            rows.append((path, sha, "differs from the signed-off file", False))
        elif now != sha:
            rows.append((path, sha, "changed since the run", False))
        else:
            rows.append((path, sha, "identical", True))

    with open(args.report, "w") as handle:
        handle.write("Shared files, against their signed-off runs\n")
        handle.write("===========================================\n\n")
        handle.write(f"Run: {args.run}\n\nSigned-off runs: {', '.join(args.reference)}\n\n")
        handle.write(".. list-table::\n   :header-rows: 1\n\n")
        handle.write("   * - file\n     - sha256\n     - result\n")
        for path, sha, result, _ in rows:
            handle.write(f"   * - {path}\n     - {sha[:16]}\n     - {result}\n")
    bad = [row for row in rows if not row[3]]
    for path, _, result, _ in bad:
        print(f"inputs: {path}: {result}")
    print(f"FIGURE shared_files_identical {len(rows) - len(bad)}")
    if not rows:
        print(f"inputs: the run read no file of {', '.join(args.files)}")
        return 1
    if bad:
        print(f"inputs: {len(bad)} of {len(rows)} files differ")
        return 1
    print(f"inputs: all {len(rows)} files identical")
    return 0


if __name__ == "__main__":
    sys.exit(main())
