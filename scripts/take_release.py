#!/usr/bin/env python3
import argparse
import hashlib
import shutil
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def recorded(sums_path, name):
    found = []
    for number, line in enumerate(sums_path.read_text().splitlines(), 1):
        parts = line.split()
        if len(parts) != 2 or len(parts[0]) != 64:
            raise ValueError(f"{sums_path}:{number}: unreadable line {line!r}")
        if parts[1].lstrip("*") == name:
            found.append(parts[0])
    if len(found) != 1:
        raise ValueError(f"{sums_path} lists {name} {len(found)} times")
    return found[0]


def main():
    parser = argparse.ArgumentParser(
        description="Copy a view of a handed-off revision after checking it against the revision's SHA256SUMS.")
    parser.add_argument("release", type=Path, help="the revision's hand-off folder, holding LEVEL/SHA256SUMS")
    parser.add_argument("view", help="LEVEL/FILE inside that folder")
    parser.add_argument("copy", type=Path, help="where the checked copy goes")
    args = parser.parse_args()

    source = args.release / args.view
    level = Path(args.view).parent
    try:
        expected = recorded(args.release / level / "SHA256SUMS", source.name)
        actual = sha256(source)
    except (OSError, ValueError) as error:
        sys.exit(f"RELEASE CHECK FAIL {args.view}: {error}")
    if actual != expected:
        sys.exit(f"RELEASE CHECK FAIL {args.view}: SHA256 {actual}, the hand-off recorded {expected}")

    # An equal copy keeps its date, so that make does not redo what follows.
    if not args.copy.is_file() or sha256(args.copy) != expected:
        args.copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, args.copy)
    if sha256(args.copy) != expected:
        sys.exit(f"RELEASE CHECK FAIL {args.view}: the copy at {args.copy} differs")
    print(f"release view {args.view} {expected}")


if __name__ == "__main__":
    main()
