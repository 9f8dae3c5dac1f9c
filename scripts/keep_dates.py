#!/usr/bin/env python3
"""Give each tracked source file the date at which its content last changed.

make rebuilds by date, and a new checkout dates every file at the moment of
the checkout. Run at the start of every make, this script keeps one record
per source file under build/dates/: the file's SHA-256 and the date that
goes with it. Where the content matches the record, the file gets the
recorded date back, so that a stage whose inputs are unchanged is not
redone. Where the content differs, or a file has no record yet, the record
takes the file's present date; a file without a record that is unchanged
since its last commit takes the commit's date instead, so that a build
folder that predates this script is judged by commit dates.

Usage: keep_dates.py BUILD_DIR
Prints nothing on success; any failure stops make.
"""

import hashlib
import os
import subprocess
import sys


def tracked_files():
    out = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout
    return [name for name in out.decode().split("\0") if name]


def modified_files():
    out = subprocess.run(["git", "diff", "--name-only", "-z", "HEAD"], capture_output=True, check=True).stdout
    return {name for name in out.decode().split("\0") if name}


def commit_dates():
    """Date of the last commit that touched each tracked file, in ns."""
    out = subprocess.run(["git", "log", "--format=@%ct", "--name-only", "-z"],
                         capture_output=True, check=True).stdout.decode()
    dates = {}
    current = None
    for field in out.replace("\n", "\0").split("\0"):
        if field.startswith("@") and field[1:].isdigit():
            current = int(field[1:]) * 1_000_000_000
        elif field and current is not None and field not in dates:
            dates[field] = current
    return dates


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: keep_dates.py BUILD_DIR")
    record_dir = os.path.join(sys.argv[1], "dates")
    modified = modified_files()
    commits = None
    for name in tracked_files():
        if not os.path.isfile(name) or os.path.islink(name):
            continue
        record = os.path.join(record_dir, name + ".date")
        sha = digest(name)
        kept = None
        if os.path.exists(record):
            with open(record) as file:
                fields = file.read().split()
            if len(fields) != 2 or not fields[1].isdigit():
                sys.exit(f"keep_dates: unreadable record {record}")
            if fields[0] == sha:
                kept = int(fields[1])
        elif name not in modified:
            if commits is None:
                commits = commit_dates()
            kept = commits.get(name)
        if kept is None:
            kept = os.stat(name).st_mtime_ns
        if os.stat(name).st_mtime_ns != kept:
            os.utime(name, ns=(kept, kept))
        os.makedirs(os.path.dirname(record), exist_ok=True)
        line = f"{sha} {kept}\n"
        if not os.path.exists(record) or open(record).read() != line:
            temporary = f"{record}.{os.getpid()}"
            with open(temporary, "w") as file:
                file.write(line)
            os.replace(temporary, record)


if __name__ == "__main__":
    main()
