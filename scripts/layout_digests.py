#!/usr/bin/env python3
"""Digests of the layouts of releases 1.0 to 1.3, written as a reference or compared with one.

The netlists, DEF and parasitics are compared by SHA-256, the GDS by gds_digest.py, which leaves out the time
stamps of its records.
"""
import argparse
import hashlib
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_digest import digest as gds_digest  # noqa: E402

LAYOUTS = {
    "1.0": ["dedup_port", "dedup_top"],
    "1.1": ["eco/dedup_port", "eco/dedup_top"],
    "1.2": ["compact/dedup_top"],
    "1.3": ["spares/dedup_port", "spares/dedup_top"],
}
FILES = ["1_synth.v", "6_final.def", "6_final.v", "6_final.spef", "6_final.gds"]
# The spare layouts start from release 1.2's databases and have no synthesis of their own.
RELEASE_FILES = {"1.3": FILES[1:]}


def file_digest(path):
    if path.endswith(".gds"):
        return gds_digest(path)
    summary = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            summary.update(block)
    return summary.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--write", help="write the digests to this file")
    parser.add_argument("--compare", help="compare the digests with this file")
    parser.add_argument("--releases", default="1.0,1.1", help="releases to digest, comma-separated")
    arguments = parser.parse_args()
    releases = arguments.releases.split(",")
    unknown = [release for release in releases if release not in LAYOUTS]
    if unknown:
        sys.exit(f"layout_digests: no release {', '.join(unknown)}")
    if bool(arguments.write) == bool(arguments.compare):
        sys.exit("layout_digests: give --write or --compare")

    rows = []
    missing = []
    for release in releases:
        for folder in LAYOUTS[release]:
            for name in RELEASE_FILES.get(release, FILES):
                path = os.path.join(arguments.build, folder, name)
                if not os.path.isfile(path):
                    missing.append(path)
                    continue
                rows.append((release, f"{folder}/{name}", file_digest(path)))
    for path in missing:
        print(f"missing {path}")
    if missing:
        print("LAYOUT_DIGESTS FAIL")
        return 1

    if arguments.write:
        with open(arguments.write, "w") as output:
            output.write("# release file digest, written by scripts/layout_digests.py --write\n")
            for row in rows:
                output.write(" ".join(row) + "\n")
        print(f"wrote {len(rows)} digests to {arguments.write}")
        return 0

    reference = {}
    with open(arguments.compare) as listing:
        for number, line in enumerate(listing, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                print(f"unreadable line {number} in {arguments.compare}: {line.rstrip()}")
                print("LAYOUT_DIGESTS FAIL")
                return 1
            reference[fields[1]] = (fields[0], fields[2])
    failed = 0
    for release, name, value in rows:
        if name not in reference:
            print(f"FAIL {release} {name}: not in {arguments.compare}")
            failed += 1
        elif reference[name][1] != value:
            print(f"FAIL {release} {name}: {value[:16]} against {reference[name][1][:16]}")
            failed += 1
        else:
            print(f"same {release} {name} {value[:16]}")
    for name in sorted(set(reference) - {row[1] for row in rows}):
        print(f"FAIL {name}: in {arguments.compare} but not built")
        failed += 1
    print(f"LAYOUT_DIGESTS {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
