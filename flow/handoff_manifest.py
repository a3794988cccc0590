#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py : every hand-off file, its level, run and commit
# ============================================================================

import argparse
import csv
import hashlib
import json
import subprocess
import sys
from pathlib import Path

FIELDS = ["file", "level", "kind", "run", "commit", "source", "signoff", "made_at", "bytes", "sha256"]


def fail(text):
    print(f"MANIFEST FAIL {text}")
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


digests = {}


def digest(path):
    if str(path) in digests:
        return digests[str(path)]
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    digests[str(path)] = sha.hexdigest()
    return digests[str(path)]


# The files of the repository that a level's stage stamps hash. The last
# commit that changed any of them is the commit that the level's databases
# were built from, provided that the stamps still hold.
def stamped_files(build, level):
    stamps = sorted((build / level).glob("*.hash"))
    if not stamps:
        fail(f"no stage stamps in {build / level}")
    tracked = set(git("ls-files").splitlines())
    files = set()
    for stamp in stamps:
        for line in stamp.read_text().splitlines():
            words = line.split()
            if len(words) == 2 and len(words[0]) == 40 and words[1] in tracked:
                files.add(words[1])
    return sorted(files)


def level_commit(build, levels):
    files = sorted({name for level in levels for name in stamped_files(build, level)})
    commit = git("log", "-1", "--format=%h", "--", *files)
    changed = git("status", "--porcelain", "--", *files)
    return commit + (" with changes" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--sources", required=True, help="FILE LEVEL KIND SOURCE, one a line")
    parser.add_argument("--build", required=True)
    parser.add_argument("--runs", nargs="+", required=True, help="LEVEL=RUN")
    parser.add_argument("--signoff", nargs="+", default=[], help="LEVEL=report.json of its whole sign-off run")
    parser.add_argument("--top-stamps", nargs="+", default=["tc_slice", "mooreite_tc"],
                        help="build folders whose stage stamps date the top's databases")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    build = Path(arguments.build)
    folder = Path(arguments.dir)
    runs = dict(entry.split("=", 1) for entry in arguments.runs)
    commits = {"tc_slice": level_commit(build, ["tc_slice"]),
               "mooreite_tc": level_commit(build, arguments.top_stamps)}
    head = git("rev-parse", "--short", "HEAD")
    if git("status", "--porcelain", "--", "flow", "checks", "constraints", "signoff"):
        head += " with changes"

    # What each whole sign-off run read, by content
    readers = {}
    for entry in arguments.signoff:
        level, report = entry.split("=", 1)
        if not Path(report).is_file():
            print(f"MANIFEST NOTE no sign-off report {report}: its inputs are not compared")
            continue
        inputs = json.loads(Path(report).read_text()).get("inputs", {})
        for path, sha in inputs.items():
            readers.setdefault(sha, []).append(level)
    signed = {sha: f"read by the {' and '.join(levels)} sign-off run{'s' if len(levels) > 1 else ''}"
              for sha, levels in readers.items()}

    entries = []
    for line in Path(arguments.sources).read_text().splitlines():
        if not line.strip():
            continue
        name, level, kind, source = line.split(None, 3)
        entries.append((name, level, kind, source))
    listed = {name for name, _, _, _ in entries}
    present = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file()}
    present.discard("MANIFEST.csv")
    if listed - present:
        fail(f"listed but not built: {' '.join(sorted(listed - present))}")
    if present - listed:
        fail(f"built but not listed: {' '.join(sorted(present - listed))}")

    rows = []
    for name, level, kind, source in sorted(entries):
        path = folder / name
        sha = digest(path)
        levels = ["tc_slice", "mooreite_tc"] if level == "both" else [level]
        run = " and ".join(f"{runs[item]} ({item})" for item in levels) if level == "both" \
            else runs[level]
        commit = " and ".join(f"{commits[item]} ({item})" for item in levels) if level == "both" \
            else commits[level]
        source_sha = digest(source) if Path(source).is_file() else None
        if sha in signed:
            state = signed[sha]
        elif source_sha in signed:
            state = f"made from a file {signed[source_sha]}"
        else:
            state = "-"
        rows.append([name, level, kind, run, commit, source, state, head, path.stat().st_size, sha])

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(FIELDS)
        writer.writerows(rows)
    print(f"MANIFEST {len(rows)} files, slice run {runs['tc_slice']} from commit {commits['tc_slice']}, "
          f"top run {runs['mooreite_tc']} from commit {commits['mooreite_tc']}, hand-off made at {head}")


if __name__ == "__main__":
    main()
