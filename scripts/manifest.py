import argparse
import csv
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
MANIFEST = "manifest.csv"
SUMS = "SHA256SUMS"
COLUMNS = ("file", "kind", "corner_or_mode", "level", "revision", "commit", "work_tree", "sha256")


# the kind and the corner or mode of each file a hand-off folder may hold, by name
def expected_files(level):
    files = {
        f"{level}.odb": ("routed database", "-"),
        f"{level}.def": ("final DEF", "-"),
        f"{level}.gds": ("GDS", "-"),
        f"{level}.lef": ("LEF abstract", "-"),
        f"{level}.v": ("netlist", "-"),
    }
    for mode in MODES:
        files[f"{level}.{mode}.sdc"] = ("constraints, resolved", mode)
    files["constraints_check.txt"] = ("constraints check report", "-")
    for corner in CORNERS:
        files[f"{level}_{corner}.lib"] = ("Liberty timing model", corner)
        files[f"{level}_{corner}.spef"] = ("SPEF parasitics", corner)
    return files


OPTIONAL_FILES = {"pin_identity.txt": ("pin identity report", "-"),
                  "pin_identity_release_1.0.txt": ("pin identity report against release 1.0", "-"),
                  "pin_identity_release_1.1.txt": ("pin identity report against release 1.1", "-"),
                  "pin_identity_release_1.2.txt": ("pin identity report against release 1.2", "-"),
                  "pin_identity_release_1.3.txt": ("pin identity report against release 1.3", "-"),
                  "pin_identity_release_2.0.txt": ("pin identity report against release 2.0", "-"),
                  "pin_identity_release_2.1.txt": ("pin identity report against release 2.1", "-"),
                  "spare_cells.csv": ("spare cells and their places", "-")}


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# the work tree's commit, and whether tracked files differ from it
def work_tree_state(tree):
    def git(*arguments):
        result = subprocess.run(["git", "--no-optional-locks", "-C", str(tree), *arguments],
                                capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"manifest: git {' '.join(arguments)} failed in {tree}: {result.stderr.strip()}")
        return result.stdout

    commit = git("rev-parse", "HEAD").strip()
    if not re.fullmatch(r"[0-9a-f]{40}", commit):
        sys.exit(f"manifest: unexpected commit '{commit}'")
    changed = git("status", "--porcelain", "--untracked-files=no").strip()
    return commit, "modified" if changed else "clean"


def main():
    parser = argparse.ArgumentParser(description="list a hand-off folder's files with their kind, origin and sums")
    parser.add_argument("folder", type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--tree", type=Path, default=Path(__file__).resolve().parent.parent)
    arguments = parser.parse_args()

    required = expected_files(arguments.level)
    known = {**required, **OPTIONAL_FILES}
    present = sorted(path.name for path in arguments.folder.iterdir() if path.name not in (MANIFEST, SUMS))
    unknown = [name for name in present if name not in known]
    missing = [name for name in required if name not in present]
    if unknown or missing:
        for name in unknown:
            print(f"manifest: {arguments.folder / name} is not a hand-off file")
        for name in missing:
            print(f"manifest: {arguments.folder / name} is missing")
        return 1

    commit, state = work_tree_state(arguments.tree)
    rows = []
    for name in present:
        kind, corner_or_mode = known[name]
        rows.append((name, kind, corner_or_mode, arguments.level, arguments.revision, commit, state,
                     checksum(arguments.folder / name)))

    with open(arguments.folder / MANIFEST, "w", newline="") as stream:
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(COLUMNS)
        writer.writerows(rows)
    with open(arguments.folder / SUMS, "w") as stream:
        stream.writelines(f"{row[-1]}  {row[0]}\n" for row in rows)
    print(f"{arguments.folder / MANIFEST}: {len(rows)} files, commit {commit} ({state})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
