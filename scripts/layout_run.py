#!/usr/bin/env python3
# Layout run behind a report

import argparse
import glob
import hashlib
import json
import os
import subprocess
import sys

TOP = "drava_trg"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def stage_inputs(build_dir):
    """Tracked files named in the stage signatures, with the content hash each stage saw."""
    tracked = {}
    for path in git("ls-files").split():
        tracked.setdefault(os.path.basename(path), []).append(path)
    inputs = {}
    for signature in sorted(glob.glob(os.path.join(build_dir, "*", "*.sig"))):
        with open(signature) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 2 or len(fields[0]) != 64:
                    continue
                paths = tracked.get(fields[1], [])
                # Build products such as the netlists and databases are not tracked and pin nothing.
                if len(paths) == 1:
                    inputs[paths[0]] = fields[0]
    return inputs


def layout_commit(build_dir):
    """Oldest commit of the newest stretch of history whose tracked inputs match the signatures."""
    inputs = stage_inputs(build_dir)
    if not inputs:
        return None, 0
    blob_hashes = {}
    history = []
    for commit in git("rev-list", "HEAD").split():
        listing = git("ls-tree", "-r", commit, "--", *inputs)
        blobs = {}
        for entry in listing.splitlines():
            meta, path = entry.split("\t", 1)
            blobs[path] = meta.split()[2]
        for blob in blobs.values():
            if blob not in blob_hashes:
                content = subprocess.run(["git", "cat-file", "blob", blob], check=True, capture_output=True).stdout
                blob_hashes[blob] = hashlib.sha256(content).hexdigest()
        history.append((commit, {path: blob_hashes[blob] for path, blob in blobs.items()}))

    # Drop a build product that shares its name with a tracked file whose content no commit held,
    # such as a patched copy of the RTL
    held = {path: {digests.get(path) for _, digests in history} for path in inputs}
    inputs = {path: digest for path, digest in inputs.items() if digest in held[path]}
    matching = None
    for commit, digests in history:
        same = all(digests.get(path) == digest for path, digest in inputs.items())
        if same:
            matching = commit
        elif matching:
            break
    return matching, len(inputs)


def describe(build_dir, signoff_run, def_file=None):
    """Name the run and check that the sign-off run read this layout. Exits on a mismatch."""
    def_file = def_file or os.path.join(build_dir, "final", f"{TOP}.def")
    report_file = os.path.join(signoff_run, "report.json")
    for what, path in (("final DEF", def_file), ("sign-off report", report_file)):
        if not os.path.isfile(path):
            sys.exit(f"layout run: FAIL no {what} {path}")
    with open(report_file) as handle:
        report = json.load(handle)
    signed = report.get("inputs", {}).get(os.path.normpath(def_file))
    layout = sha256(def_file)
    if signed != layout:
        sys.exit(f"layout run: FAIL the sign-off run {signoff_run} read another layout "
                 f"(DEF {str(signed)[:12]}, this layout {layout[:12]})")
    figures = report.get("figures", {})
    for name in ("setup_slack_func_SS_ns", "hold_slack_func_FF_ns"):
        if name not in figures:
            sys.exit(f"layout run: FAIL the sign-off report {report_file} has no figure {name}")
    commit, count = layout_commit(build_dir)
    if commit is None:
        sys.exit(f"layout run: FAIL no commit has the inputs recorded in the stage signatures of {build_dir}")
    short = git("rev-parse", "--short", commit).strip()
    return {
        "commit": short,
        "inputs": count,
        "build": build_dir,
        "signoff": signoff_run,
        "def_sha256": layout,
        "verdict": report.get("verdict", "unknown"),
        "setup_ss": 1000.0 * figures["setup_slack_func_SS_ns"],
        "hold_ff": 1000.0 * figures["hold_slack_func_FF_ns"],
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--signoff-run", required=True)
    parser.add_argument("--def", dest="def_file", help="final DEF, when it is not in the build folder's final/")
    args = parser.parse_args()
    run = describe(args.build, args.signoff_run, args.def_file)
    print(f"layout run: commit {run['commit']} ({run['inputs']} tracked inputs match the stage signatures), "
          f"build folder {run['build']}, DEF {run['def_sha256'][:12]}")
    print(f"layout run: sign-off run {run['signoff']} read the same DEF, verdict {run['verdict']}")


if __name__ == "__main__":
    main()
