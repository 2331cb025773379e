"""Checks every view of the hand-off to the fabric array, copies it and lists it in a manifest."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

MANIFEST = "MANIFEST"

# Supply of each corner, as the Liberty views must state it (specification, Timing and grade)
CORNER_VOLTAGE = {"SS": "0.63", "TT": "0.70", "FF": "0.77"}


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout.strip()


def tracked(path):
    return subprocess.run(["git", "ls-files", "--error-unmatch", path],
                          capture_output=True).returncode == 0


def head_commit():
    commit = git("rev-parse", "--short", "HEAD")
    if git("status", "--porcelain", "--untracked-files=no"):
        commit += "+local"
    return commit


def source_commit(path):
    commit = git("log", "-1", "--format=%h", "--", path)
    if subprocess.run(["git", "diff", "--quiet", "HEAD", "--", path]).returncode != 0:
        commit += "+local"
    return commit


def level_of(name, levels):
    matches = [level for level in levels if re.match(re.escape(level) + r"[._]", name)]
    return max(matches, key=len) if matches else None


def text_head(path, size=None):
    with open(path, "rb") as handle:
        return handle.read(size).decode("latin-1") if size else handle.read().decode("latin-1")


# What each kind of view must hold besides bytes. Returns the first problem found, or None.
def content_problem(name, path, level):
    kind = os.path.splitext(name)[1]
    cell = level or r"\S+"
    if kind == ".gds":
        with open(path, "rb") as handle:
            if handle.read(4) != b"\x00\x06\x00\x02":
                return "no GDSII header record"
    elif kind == ".lef":
        text = text_head(path)
        for label, pattern in (("macro", rf"MACRO {cell}\b"), ("signal pin", r"USE SIGNAL"),
                               ("power pin", r"USE POWER"), ("ground pin", r"USE GROUND"),
                               ("obstructions", r"^\s*OBS\b")):
            if not re.search(pattern, text, re.M):
                return f"no {label}"
    elif kind == ".lib":
        text = text_head(path, 1 << 16)
        corner = re.search(r"_(SS|TT|FF)\.lib$", name)
        library = f"{level}_{corner.group(1)}" if level and corner else r"\S+"
        if not re.search(rf"^library \({library}\)", text, re.M):
            return f"no library {library}"
        if not re.search(rf'cell \("?{cell}"?\)', text_head(path)):
            return f"no cell {cell}"
        if corner:
            voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
            expected = CORNER_VOLTAGE[corner.group(1)]
            if not voltage or voltage.group(1) != expected:
                found = voltage.group(1) if voltage else "none"
                return f"nominal voltage {found}, not the {corner.group(1)} corner's {expected} V"
    elif kind == ".v":
        if not re.search(rf"^module {cell}\b", text_head(path), re.M):
            return f"no module {cell}"
    elif kind == ".spef":
        text = text_head(path, 4096)
        if not text.startswith("*SPEF") or not re.search(rf'^\*DESIGN "{cell}"', text, re.M):
            return f"no SPEF header for {cell}"
    elif kind == ".sdc":
        # The receiving side has neither the project's scripts nor the sign-off installation
        commands = "\n".join(line for line in text_head(path).splitlines()
                              if not line.lstrip().startswith("#"))
        if "create_clock" not in commands:
            return "no clock"
        call = re.search(r"(?:^|[;\[])\s*(source)\s|\b(at_mean_arrival|mean_clock_arrival|grade::\w+)",
                         commands, re.M)
        if call:
            return f"not stand-alone, calls {call.group(1) or call.group(2)}"
    elif kind == ".rpt":
        if "Trunk nets" not in text_head(path):
            return "no trunk table"
    elif kind == ".log":
        if not re.search(r"^(pass|FAIL)  trunk layers", text_head(path), re.M):
            return "no trunk-layer verdict"
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="hand-off folder, written afresh")
    parser.add_argument("--level", action="append", default=[],
                        help="LEVEL, LEVEL=RUN or LEVEL=RUN@COMMIT for the views of one level")
    parser.add_argument("views", nargs="+", help="NAME=SOURCE, one for each file handed off")
    arguments = parser.parse_args()

    # Levels and the run that made their views
    runs = {}
    for entry in arguments.level:
        level, _, run = entry.partition("=")
        run, _, commit = run.partition("@")
        runs[level] = (run or "unnamed", commit or None)
    checkout = head_commit()

    # Every view is judged before anything is written
    entries = []
    failed = False
    for view in arguments.views:
        name, separator, source = view.partition("=")
        if not separator or not name or not source or os.sep in name:
            print(f"FAIL  {view}: not NAME=SOURCE")
            failed = True
            continue
        if not os.path.isfile(source):
            print(f"FAIL  {name}: missing {source}")
            failed = True
            continue
        if os.path.getsize(source) == 0:
            print(f"FAIL  {name}: empty {source}")
            failed = True
            continue
        level = level_of(name, runs)
        problem = content_problem(name, source, level)
        if problem:
            print(f"FAIL  {name}: {problem} in {source}")
            failed = True
            continue
        entries.append((name, source, level))

    names = [view.partition("=")[0] for view in arguments.views]
    for name in sorted(set(names)):
        if names.count(name) > 1:
            print(f"FAIL  {name}: named {names.count(name)} times")
            failed = True

    # A folder is only cleared when an earlier hand-off wrote it, and a failed hand-off leaves none
    out = arguments.out
    if os.path.isdir(out) and os.listdir(out):
        if not os.path.isfile(os.path.join(out, MANIFEST)):
            print(f"FAIL  {out}: holds files that no hand-off wrote, so it is left as it is")
            return 1
        shutil.rmtree(out)
    if failed:
        print(f"FAIL  hand-off: not written to {out}")
        return 1

    os.makedirs(out)
    rows = []
    for name, source, level in entries:
        target = os.path.join(out, name)
        shutil.copyfile(source, target)
        if tracked(source):
            run, commit = "repository", source_commit(source)
        else:
            run, commit = runs.get(level, ("unnamed", None))
            commit = commit or checkout
        size = os.path.getsize(target)
        if size != os.path.getsize(source):
            print(f"FAIL  {name}: copy holds {size} of {os.path.getsize(source)} bytes")
            return 1
        rows.append((name, str(size), sha256(target), run, commit, source))
        print(f"pass  {name}: {size} bytes from {source}")

    # Manifest
    header = ("file", "bytes", "sha256", "run", "commit", "source")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = [
        "Hand-off of the routing unit, written by scripts/handoff_manifest.py",
        f"Checkout {checkout}, written {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}",
        "Run names the layout run of each level's views. Files kept in the repository show the",
        "last commit that changed them, and +local marks changes not yet committed.",
        "",
    ]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += ["", f"{len(rows)} files, {sum(int(row[1]) for row in rows)} bytes"]
    with open(os.path.join(out, MANIFEST), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"pass  hand-off: {len(rows)} files in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
