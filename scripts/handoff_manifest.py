#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py
# Fills the hand-off folder and writes its manifest
# ============================================================================

import argparse
import hashlib
import os
import shutil
import subprocess
import sys

NOTES = """\
.. ============================================================================
.. README.rst
.. Hand-off views of tmu_slice and tmu_top (generated)
.. ============================================================================

===========================
Baluster-TMU hand-off views
===========================

This folder is written by ``make handoff`` from the final databases of both
levels. ``MANIFEST`` lists every file with its SHA-256, the database that it
was written from and the commit of the repository. ``tmu_top.gds`` holds the
four slices merged in.

The Liberty views are written one corner a session (slow SS, typical TT and
fast FF), from the layout SDC without its driving cell. The SRAM macros
(fakeram_256x64, fakeram7_64x28, fakeram7_256x32) have a typical Liberty view
only, which serves every corner with a 10% derate. Every timing figure that
passes through a macro, in these views and in the netlists timed with them,
is therefore an estimate.

The router's extraction rules have one model, so each level has one SPEF,
which serves the slow, typical and fast corners alike. ``LEVEL.v`` is the
routed netlist without supply pins and ``LEVEL_pg.v`` the same netlist with
them. The SDC files are the constraints of the functional and the scan shift
mode.

The files are listed below.

{table}
"""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True)
    return head.stdout.strip()[:12] + ("+changes" if changed.stdout.strip() else "")


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--manifest", action="store_true")
    parser.add_argument("entries", nargs="+", help="NAME:SOURCE:DATABASE")
    args = parser.parse_args()

    entries = []
    for entry in args.entries:
        parts = entry.split(":")
        if len(parts) != 3:
            print(f"handoff: entry {entry} is not NAME:SOURCE:DATABASE")
            return 1
        entries.append(parts)

    # Copy
    if not args.manifest:
        os.makedirs(args.out, exist_ok=True)
        for name, source, _ in entries:
            if not os.path.isfile(source) or os.path.getsize(source) == 0:
                print(f"handoff: {source} is missing or empty")
                return 1
            shutil.copyfile(source, os.path.join(args.out, name))
        rows = [[name, source] for name, source, _ in entries]
        with open(os.path.join(args.out, "README.rst"), "w") as stream:
            stream.write(NOTES.format(table=table(["File", "Source"], rows)))
        print(f"handoff: {len(entries)} files copied to {args.out}")
        return 0

    # Manifest
    revision = commit()
    databases = {}
    lines = []
    for name, source, database in entries + [["README.rst", "-", "-"]]:
        path = os.path.join(args.out, name)
        if not os.path.isfile(path):
            print(f"handoff: {path} is missing")
            return 1
        if source != "-" and sha256(source) != sha256(path):
            print(f"handoff: {path} differs from {source}")
            return 1
        if database != "-" and database not in databases:
            databases[database] = sha256(database)[:12]
        stage = f"{database} ({databases[database]})" if database != "-" else "-"
        lines.append([name, sha256(path), source, stage, revision])
    header = ["# file", "sha256", "source", "database", "commit"]
    widths = [max(len(row[index]) for row in lines + [header]) for index in range(len(header))]
    with open(os.path.join(args.out, "MANIFEST"), "w") as stream:
        for row in [header] + lines:
            stream.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
