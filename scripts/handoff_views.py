#!/usr/bin/env python3
# Hand-off views of the hardened levels

import argparse
import csv
import hashlib
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

parser = argparse.ArgumentParser(description="Copy and write the hand-off views of each level into one folder, with a manifest")
parser.add_argument("--level", nargs=4, action="append", required=True,
                    metavar=("NAME", "RESULTS", "FINAL_STAMP", "VIEWS_STAMP"),
                    help="design name, its results folder, the stamp of the stage that wrote 6_final, and that of its views")
parser.add_argument("--out", default=os.path.join(ROOT, "build/views"))
parser.add_argument("--logs", default=os.path.join(ROOT, "build/views_logs"))
parser.add_argument("--corners", default="slow typ fast")
parser.add_argument("--modes", default="func shift capture mbist")
parser.add_argument("--rules", default=os.path.join(FLOW, "platforms/asap7/rcx_patterns.rules"), help="extraction rules")
parser.add_argument("--timeout", type=int, default=3600, help="seconds for each extraction")
options = parser.parse_args()
corners = options.corners.split()
modes = options.modes.split()


def say(text):
    print(f"views: {text}", flush=True)


def fail(text):
    say(f"FAIL {text}")
    sys.exit(1)


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


digests = {}


def sha256(path):
    path = os.path.abspath(path)
    if path not in digests:
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 22), b""):
                digest.update(chunk)
        digests[path] = digest.hexdigest()
    return digests[path]


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{shown(path)} is missing or empty")
    return path


def stamp(path):
    need(path)
    with open(path) as stream:
        fields = stream.read().split()
    if not fields or len(fields[0]) != 64:
        fail(f"{shown(path)} holds no stage hash")
    return os.path.basename(path).removesuffix(".hash"), fields[0]


def commit():
    try:
        head = subprocess.run(["git", "-C", ROOT, "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git gives no commit: {error}")
    return head.stdout.strip()


def committed(path):
    changed = subprocess.run(["git", "-C", ROOT, "diff", "--quiet", "HEAD", "--", path])
    untracked = subprocess.run(["git", "-C", ROOT, "ls-files", "--error-unmatch", path], capture_output=True)
    return changed.returncode == 0 and untracked.returncode == 0


# Start from an empty folder, removing only an earlier hand-off
if os.path.isdir(options.out) and os.listdir(options.out):
    if not os.path.isfile(os.path.join(options.out, "manifest.csv")):
        fail(f"{shown(options.out)} is not empty and holds no manifest, so it is left alone")
    shutil.rmtree(options.out)
os.makedirs(options.out)
os.makedirs(options.logs, exist_ok=True)
head = commit()
rows = []


def record(name, copied_from, database, stage):
    path = os.path.join(options.out, name)
    need(path)
    stage_name, stage_hash = stage if stage else ("", "")
    rows.append({"file": name, "bytes": os.path.getsize(path), "sha256": sha256(path),
                 "copied_from": shown(copied_from) if copied_from else "",
                 "database": shown(database) if stage else database,
                 "database_sha256": sha256(database) if stage else "",
                 "stage": stage_name, "stage_hash": stage_hash})


for name, results, final_stamp, views_stamp in options.level:
    say(f"{name}: from {shown(results)}")
    database = need(os.path.join(results, "6_final.odb"))
    final = stamp(final_stamp)
    views = stamp(views_stamp)

    # Copy the layout, abstract, timing views and netlist
    copies = [("6_final.gds", f"{name}.gds", final), (f"{name}.lef", f"{name}.lef", views)]
    copies += [(f"{name}_{corner}.lib", f"{name}_{corner}.lib", views) for corner in corners]
    copies += [("6_final.v", f"{name}.v", final)]
    for source, target, stage in copies:
        source = need(os.path.join(results, source))
        shutil.copyfile(source, os.path.join(options.out, target))
        record(target, source, database, stage)
        say(f"{name}: copied {target}")

    # Extract parasitics for every corner
    log = os.path.join(options.logs, f"{name}_spef.log")
    environment = dict(os.environ, SPEF_ODB=os.path.abspath(database), SPEF_RULES=need(options.rules),
                       SPEF_CORNERS=" ".join(corners), SPEF_PREFIX=os.path.abspath(os.path.join(options.out, name)))
    say(f"{name}: extracting parasitics, log in {shown(log)}")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts/write_spef.tcl")],
                                    env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{name}: extraction ran past {options.timeout} s")
    except OSError as error:
        fail(f"{name}: openroad did not start: {error}")
    with open(log) as stream:
        text = stream.read()
    if result.returncode != 0 or "[ERROR" in text:
        fail(f"{name}: extraction failed (exit {result.returncode}), see {shown(log)}")
    for corner in corners:
        spef = os.path.join(options.out, f"{name}_{corner}.spef")
        need(spef)
        with open(spef) as stream:
            header = stream.read(4096)
        if f'*DESIGN "{name}"' not in header:
            fail(f"{name}_{corner}.spef does not name {name}")
        record(f"{name}_{corner}.spef", None, database, final)
        say(f"{name}: wrote {name}_{corner}.spef")

    # Copy the constraints of each mode
    for mode in modes:
        source = need(os.path.join(ROOT, "sdc", f"{name}_{mode}.sdc"))
        relative = shown(source)
        if not committed(relative):
            fail(f"{relative} differs from commit {head[:10]}, so the hand-off could not name its source")
        shutil.copyfile(source, os.path.join(options.out, f"{name}_{mode}.sdc"))
        record(f"{name}_{mode}.sdc", source, f"commit {head}", None)
        say(f"{name}: copied {name}_{mode}.sdc")

# Write the manifest
manifest = os.path.join(options.out, "manifest.csv")
with open(manifest, "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=list(rows[0]))
    writer.writeheader()
    writer.writerows(rows)
size = sum(row["bytes"] for row in rows)
say(f"wrote {shown(manifest)}: {len(rows)} files, {size / 1e6:.1f} MB")
