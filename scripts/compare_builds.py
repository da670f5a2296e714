#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

LEVELS = ("pjc_slice", "pjc_estimator", "pjc_top")

# Reports that record run times or dates differ between equal builds.
TIMED = (".signoff.json", ".signoff.txt", ".equiv.txt", "SHA256SUMS")


def release_files(build):
    files = []
    for level in LEVELS:
        files += [f"{level}/11_final.def", f"{level}/11_final.v", f"{level}/{level}.gds",
                  f"{level}/11_final.odb", f"{level}/11_final.spef"]
    for level in ("pjc_estimator", "pjc_top"):
        files += [f"bstep/{level}/11_final.def", f"bstep/{level}/11_final.v", f"bstep/{level}/{level}.gds"]
    files += ["bstep/pjc_estimator/11_final.odb", "bstep/pjc_estimator/11_final.spef"]
    for revision in ("a", "b"):
        folder = build / "handoff" / revision
        if folder.is_dir():
            for path in sorted(folder.glob("*/*")):
                if path.is_file() and not path.name.endswith(TIMED):
                    files.append(str(path.relative_to(build)))
    return files


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def write_sums(build):
    missing = 0
    for name in release_files(build):
        path = build / name
        if path.is_file():
            print(f"{sha256(path)}  {name}")
        else:
            print(f"missing  {name}")
            missing += 1
    return 1 if missing else 0


def read_sums(path):
    sums = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        parts = line.split()
        if len(parts) != 2 or not (len(parts[0]) == 64 or parts[0] == "missing"):
            raise ValueError(f"{path}:{number}: unreadable line {line!r}")
        sums[parts[1]] = parts[0]
    if not sums:
        raise ValueError(f"{path}: no sums")
    return sums


def compare(first_path, second_path):
    first = read_sums(first_path)
    second = read_sums(second_path)
    equal = []
    differ = []
    for name in sorted(set(first) | set(second)):
        one = first.get(name, "missing")
        other = second.get(name, "missing")
        if one == other and one != "missing":
            equal.append(name)
        else:
            differ.append((name, one, other))
    print(f"files {len(equal) + len(differ)}, equal {len(equal)}, differ or missing {len(differ)}")
    for name, one, other in differ:
        print(f"differs {name} {one[:16]} {other[:16]}")
    print("BUILDS EQUAL" if not differ else "BUILDS DIFFER")
    return 1 if differ else 0


def main():
    parser = argparse.ArgumentParser(description="SHA256 sums of a build's released files, and their comparison.")
    commands = parser.add_subparsers(dest="command", required=True)
    sums = commands.add_parser("sums", help="print the sums of a build folder's final views and hand-offs")
    sums.add_argument("build", type=Path)
    both = commands.add_parser("compare", help="compare two files written by sums")
    both.add_argument("first")
    both.add_argument("second")
    args = parser.parse_args()
    try:
        if args.command == "sums":
            sys.exit(write_sums(args.build))
        sys.exit(compare(args.first, args.second))
    except (OSError, ValueError) as error:
        sys.exit(f"compare_builds: {error}")


if __name__ == "__main__":
    main()
