#!/usr/bin/env python3
# Stage input fingerprint
"""Keep a flow stage's results only while its inputs keep their content.

    stage_inputs.py STAMP --results FILE... --inputs FILE...

When the hash of the inputs equals STAMP's, the results are touched in the
order given, so that make's date test sees them as current even after a fresh
checkout. Otherwise every result is deleted and the new hash is written, so the
stage runs again.
"""

import argparse
import hashlib
import os
import sys
import time
from pathlib import Path


def fingerprint(paths):
    digest = hashlib.sha256()
    for path in sorted(set(paths)):
        digest.update(path.encode())
        digest.update(b"\0")
        digest.update(Path(path).read_bytes())
        digest.update(b"\0")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--results", nargs="*", default=[])
    parser.add_argument("--inputs", nargs="+", required=True)
    arguments = parser.parse_args()

    missing = [path for path in arguments.inputs if not Path(path).is_file()]
    if missing:
        print(f"stage inputs missing: {' '.join(missing)}", file=sys.stderr)
        return 1

    stamp = Path(arguments.stamp)
    current = fingerprint(arguments.inputs)
    previous = stamp.read_text().strip() if stamp.is_file() else ""
    present = [Path(path) for path in arguments.results if Path(path).exists()]

    # Refresh dates of unchanged results
    if current == previous and len(present) == len(arguments.results):
        now = time.time()
        for offset, path in enumerate(present):
            os.utime(path, (now + offset, now + offset))
        print(f"{stamp.stem}: inputs unchanged, {len(present)} results kept")
        return 0

    # Drop results of changed inputs
    for path in present:
        path.unlink()
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(current + "\n")
    print(f"{stamp.stem}: inputs changed, {len(present)} results removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
