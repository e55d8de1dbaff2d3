#!/usr/bin/env python3
"""Dates each tracked, unmodified file at the last commit that changed it."""
import os
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def main():
    os.chdir(git("rev-parse", "--show-toplevel").strip())
    tracked = set(git("ls-files", "-z").split("\0")) - {""}
    modified = set(git("diff", "--name-only", "-z", "HEAD").split("\0")) - {""}
    pending = tracked - modified
    when = None
    dated = 0
    for line in git("log", "--no-renames", "--format=%x00%ct", "--name-only", "HEAD").splitlines():
        if line.startswith("\0"):
            when = int(line[1:])
        elif line and when is not None and line in pending:
            os.utime(line, (when, when), follow_symlinks=False)
            pending.discard(line)
            dated += 1
    if pending:
        print(f"commit-times: {len(pending)} tracked files without a commit, e.g. {sorted(pending)[0]}",
              file=sys.stderr)
        return 1
    print(f"commit-times: {dated} files dated from their last commit, {len(modified)} modified files left as they are")
    return 0


if __name__ == "__main__":
    sys.exit(main())
