#!/usr/bin/env python3
"""Content stamps for the flow's stages.

A fresh checkout gives every source a new date, so make alone would redo every stage of a build folder kept
from an earlier run. This script keys each stage on the content of what it reads: the RTL, the flow
settings and the stage's own scripts, the make arguments and DCF_ settings in the environment, the thread
count, the tools' versions and the ORFS scripts, chained through the earlier stages' keys.

    stamps.py restore WORK_HOME VARIANT [ARGS...]   before make: keep the stages whose key matches and give
                                                    their files new dates in stage order; delete the rest
    stamps.py record WORK_HOME VARIANT [ARGS...]    after make: write the key of each stage whose result exists

A stage is kept only if every earlier stage is kept too. A stage whose key is missing or different is
removed with all later ones, so that make builds them again.
"""
import glob
import hashlib
import os
import shutil
import subprocess
import sys
import time

FLOW_DIR = os.path.dirname(os.path.abspath(__file__))
PROJECT_DIR = os.path.dirname(FLOW_DIR)
PLATFORM = "ihp-sg13g2"
DESIGN = "dace_dcf"

# Stage, the ORFS file prefixes that it writes, the results that mark it complete, and the project files
# that it reads beyond those of the earlier stages.
STAGES = [
    ("synth", ("1_",), "1_synth.sdc",
     ["design.json", "rtl/*", "flow/config.mk", "flow/sdc/*"]),
    ("floorplan", ("2_",), "2_floorplan.odb",
     ["flow/floorplan.py", "flow/scripts/floorplan_size.tcl", "flow/scripts/floorplan_place.tcl",
      "flow/scripts/scan_replace.tcl", "flow/scripts/rows.tcl", "flow/scripts/tracks.tcl",
      "flow/scripts/pdn.tcl", "flow/scripts/pdn_taps.tcl", "flow/scripts/fastroute.tcl"]),
    ("place", ("3_",), "3_place.odb",
     ["flow/scan_chains.py", "flow/scripts/place_pre.tcl", "flow/scripts/place_global_post.tcl",
      "flow/scripts/scan_stitch.tcl", "flow/scripts/place_post.tcl",
      "flow/scripts/tie_share.tcl", "flow/scripts/spares.tcl", "flow/scripts/scan_out_buffers.tcl"]),
    ("cts", ("4_",), "4_cts.odb",
     ["flow/scripts/cts_pre.tcl", "flow/scripts/clock_trunk.tcl", "flow/scripts/cts_post.tcl",
      "flow/scripts/clock_gates.tcl", "flow/scripts/clock_leaves.tcl", "flow/scripts/clock_balance.tcl",
      "flow/scripts/apb_balance.tcl", "flow/scripts/rebuffer_chains.tcl"]),
    ("grt", ("5_1_",), "5_1_grt.odb",
     ["flow/scripts/grt_layers.tcl", "flow/scripts/macro_diodes.tcl", "flow/scripts/grt_repair.tcl",
      "flow/scripts/guides.tcl"]),
    ("route", ("5_2_", "5_3_", "5_route"), "5_route.odb",
     ["flow/scripts/route_pre.tcl", "flow/scripts/decap.tcl", "flow/scripts/cut_spacing.tcl",
      "flow/scripts/route_post.tcl", "flow/scripts/reroute.tcl"]),
    ("eco", ("5_4_", "6_1_fill", "eco_"), ("6_1_fill.odb", "eco_after.spef"),
     ["flow/scripts/eco_extract.tcl", "flow/scripts/eco_shift.tcl", "flow/scripts/eco.tcl",
      "flow/scripts/eco_route.tcl", "flow/scripts/eco_antenna.tcl", "flow/scripts/eco_spef.tcl", "flow/scripts/route_post.tcl", "flow/scripts/decap_keep.tcl",
      "flow/scripts/reroute.tcl",
      "flow/scripts/guides.tcl", "flow/spef_opens.py"]),
    ("touchup", ("5_5_",), "5_5_touchup.odb",
     ["flow/scripts/touchup.tcl", "flow/scripts/guides.tcl", "flow/scripts/reroute.tcl",
      "flow/scripts/decap_keep.tcl", "flow/scripts/eco_spef.tcl", "flow/spef_opens.py"]),
    ("finish", ("6_",), "6_final.gds", []),
]
# Results without a stage prefix
UNPREFIXED = {"clock_period.txt": "synth", "mem.json": "synth", "route.guide": "grt"}


def sha(data):
    return hashlib.sha256(data).hexdigest()


def file_digest(paths):
    h = hashlib.sha256()
    for path in paths:
        h.update(os.path.relpath(path, PROJECT_DIR).encode() + b"\0")
        with open(path, "rb") as f:
            h.update(sha(f.read()).encode())
    return h.hexdigest()


def project_files(patterns):
    paths = []
    for pattern in patterns:
        found = sorted(p for p in glob.glob(os.path.join(PROJECT_DIR, pattern)) if os.path.isfile(p))
        if not found:
            sys.exit(f"stamps: no file matches {pattern}")
        paths += found
    return paths


def tool_versions():
    out = []
    for cmd in (["openroad", "-version"], ["yosys", "-V"]):
        try:
            out.append(subprocess.run(cmd, capture_output=True, text=True, timeout=60).stdout.strip())
        except (OSError, subprocess.TimeoutExpired) as err:
            sys.exit(f"stamps: cannot read the version of {cmd[0]}: {err}")
    return "\n".join(out)


def base_key(args):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        sys.exit("stamps: FLOW_HOME is not set")
    orfs = sorted(glob.glob(os.path.join(flow_home, "Makefile")) +
                  glob.glob(os.path.join(flow_home, "scripts", "*")) +
                  glob.glob(os.path.join(flow_home, "platforms", PLATFORM, "*.*")))
    h = hashlib.sha256()
    for path in orfs:
        if os.path.isfile(path):
            with open(path, "rb") as f:
                h.update(path.encode() + b"\0" + sha(f.read()).encode())
    env = sorted(f"{k}={v}" for k, v in os.environ.items() if k.startswith("DCF_"))
    settings = [f"NUM_CORES={os.environ.get('NUM_CORES', '8')}"] + env + sorted(args)
    return sha("\n".join([tool_versions(), h.hexdigest()] + settings).encode())


def stage_keys(args):
    keys, key = [], base_key(args)
    for name, _, _, patterns in STAGES:
        key = sha((key + name + file_digest(project_files(patterns))).encode())
        keys.append(key)
    return keys


def complete(results, marker):
    markers = marker if isinstance(marker, tuple) else (marker,)
    return all(os.path.isfile(os.path.join(results, name)) for name in markers)


def stage_of(filename):
    if filename in UNPREFIXED:
        return UNPREFIXED[filename]
    for name, prefixes, _, _ in STAGES:
        if filename.startswith(prefixes):
            return name
    return None


def folders(work_home, variant):
    return {kind: os.path.join(work_home, kind, PLATFORM, DESIGN, variant)
            for kind in ("results", "logs", "reports", "objects")}


def stamp_path(work_home, variant, name):
    return os.path.join(work_home, "stamps", variant, name + ".key")


def restore(work_home, variant, args):
    keys = stage_keys(args)
    dirs = folders(work_home, variant)
    kept = []
    for (name, _, marker, _), key in zip(STAGES, keys):
        path = stamp_path(work_home, variant, name)
        ok = os.path.isfile(path) and open(path).read().strip() == key and complete(dirs["results"], marker)
        if not ok:
            break
        kept.append(name)
    order = [name for name, _, _, _ in STAGES]
    dropped = order[len(kept):]
    for name in dropped:
        path = stamp_path(work_home, variant, name)
        if os.path.exists(path):
            os.remove(path)
    # Delete the files of the stages to be built again, and give the kept ones new dates in stage order,
    # all later than the sources of a fresh checkout.
    now = time.time_ns()
    step = 1_000_000  # 1 ms
    for kind in ("results", "logs", "reports"):
        d = dirs[kind]
        if not os.path.isdir(d):
            continue
        for entry in sorted(os.listdir(d)):
            path = os.path.join(d, entry)
            stage = stage_of(entry)
            if stage is None:
                continue
            if stage in dropped:
                if os.path.isdir(path):
                    shutil.rmtree(path)
                else:
                    os.remove(path)
            else:
                # Results without a prefix (the clock period) come first within their stage.
                t = now - step * (len(order) - order.index(stage)) - (step // 2 if entry in UNPREFIXED else 0)
                os.utime(path, ns=(t, t))
    if not kept:
        if os.path.isdir(dirs["objects"]):
            shutil.rmtree(dirs["objects"])
    elif os.path.isdir(dirs["objects"]):
        t = now - step * (len(order) + 1)
        for root, subdirs, files in os.walk(dirs["objects"]):
            for entry in files + subdirs:
                os.utime(os.path.join(root, entry), ns=(t, t), follow_symlinks=False)
    print(f"stamps: kept {', '.join(kept) if kept else 'no stage'}; "
          f"to build: {', '.join(dropped) if dropped else 'none'}")


def record(work_home, variant, args):
    keys = stage_keys(args)
    dirs = folders(work_home, variant)
    os.makedirs(os.path.dirname(stamp_path(work_home, variant, "x")), exist_ok=True)
    written = []
    for (name, _, marker, _), key in zip(STAGES, keys):
        if not complete(dirs["results"], marker):
            break
        with open(stamp_path(work_home, variant, name), "w") as f:
            f.write(key + "\n")
        written.append(name)
    print(f"stamps: recorded {', '.join(written) if written else 'no stage'}")


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("restore", "record"):
        sys.exit(__doc__)
    cmd, work_home, variant, args = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    (restore if cmd == "restore" else record)(work_home, variant, args)


if __name__ == "__main__":
    main()
