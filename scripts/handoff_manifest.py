#!/usr/bin/env python3
"""Hand-off folder of a level and its manifest."""

import argparse
import datetime
import hashlib
import json
import pathlib
import shutil
import subprocess
import sys


class Failure(Exception):
    pass


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"git {' '.join(words)} failed: {result.stderr.strip()}")
    return result.stdout


def judged(report_path, gds_source, gds_digest):
    """The sign-off run recorded for the level, or 'not judged'."""
    path = pathlib.Path(report_path)
    if not path.exists():
        return {"report": str(path), "verdict": "not judged", "reason": "no report"}
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    if "verdict" not in report or "inputs" not in report:
        raise Failure(f"{path} has no verdict or inputs")
    judged_gds = {name: value for name, value in report["inputs"].items() if name.endswith(".gds")}
    run_gds = judged_gds.get(gds_source)
    return {
        "report": str(path),
        "verdict": report["verdict"],
        "name": report.get("name"),
        "report_written": datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc).isoformat(timespec="seconds"),
        "gds_judged": run_gds if run_gds else "no GDS among the run's inputs",
        "gds_matches": run_gds == gds_digest,
        "not_run": report.get("not_run", []),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, help="hand-off folder, emptied first")
    parser.add_argument("--signoff", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--gds", required=True, help="name of the GDS among the files")
    parser.add_argument("files", nargs="+", metavar="NAME=SOURCE", help="file of the folder and where it comes from")
    args = parser.parse_args()

    # check every source before touching the folder
    files = []
    for item in args.files:
        name, separator, source = item.partition("=")
        if not separator or not name or "/" in name:
            raise Failure(f"not NAME=SOURCE: {item}")
        if not pathlib.Path(source).is_file():
            raise Failure(f"{name}: {source} is missing")
        files.append((name, source))
    names = [name for name, _ in files]
    if args.gds not in names:
        raise Failure(f"the GDS {args.gds} is not among the files")
    if len(set(names)) != len(names):
        raise Failure("a file name is listed twice")

    # copy the files
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    listed = []
    for name, source in files:
        target = out / name
        print(f"handoff: {args.level}: {name} from {source}")
        shutil.copyfile(source, target)
        listed.append({"name": name, "source": source, "bytes": target.stat().st_size, "sha256": digest(target)})

    # record the commit and the run that judged the GDS
    head = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain", "--untracked-files=normal").splitlines() if line]
    gds = next(entry for entry in listed if entry["name"] == args.gds)
    run = judged(args.signoff, next(source for name, source in files if name == args.gds), gds["sha256"])
    manifest = {
        "level": args.level,
        "written": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
        "commit": head,
        "tree_clean": not changes,
        "tree_changes": changes,
        "signoff": run,
        "files": listed,
    }

    # check the folder against the list
    present = sorted(path.name for path in out.iterdir())
    if present != sorted(names):
        raise Failure(f"{out} holds {present}, not the listed files")
    (out / "MANIFEST.json").write_text(json.dumps(manifest, indent=2) + "\n")
    print(f"handoff: {args.level}: {len(listed)} files, commit {head[:10]}{'' if not changes else ' with local changes'}, "
          f"sign-off {run['verdict']}"
          + ("" if run["verdict"] == "not judged" else f", GDS {'as judged' if run['gds_matches'] else 'NOT the one judged'}"))
    print(f"handoff: {out / 'MANIFEST.json'}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"handoff: FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
