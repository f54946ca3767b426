#!/usr/bin/env python3
# Stage input fingerprint
"""Keep a flow stage's results only while its inputs keep their content.

    stage_inputs.py STAMP --results FILE... --inputs FILE...

When the hash of the inputs equals STAMP's, the inputs are dated a second
before the oldest result, so that make's date test sees the results as current
even after a fresh checkout. Results that are missing are left to make, which
then resumes a stage that stopped part way. The results keep their dates, since touching them
would put a stage's results after those of the stages that follow it, and make
would run those stages again. Otherwise every result is deleted and the new
hash is written, so the stage runs again.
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

    # Date unchanged inputs before their results
    if current == previous:
        oldest = min((path.stat().st_mtime for path in present), default=time.time())
        for path in arguments.inputs:
            if Path(path).stat().st_mtime >= oldest:
                os.utime(path, (oldest - 1, oldest - 1))
        print(f"{stamp.stem}: inputs unchanged, {len(present)} of {len(arguments.results)} results kept")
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
