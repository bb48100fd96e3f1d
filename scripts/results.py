import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRATCH = os.environ.get("CHECKS_SCRATCH", os.path.join(ROOT, "build/checks"))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
LIBERTY = os.path.join(PLATFORM, "lib/NLDM")

DESIGNS = {"partition": "freshet_partition", "top": "freshet_top"}
STAGES = ("6_final", "5_route", "4_cts", "3_place")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


class CheckError(Exception):
    pass


# the released variants, as RELEASE_PARTITION_VARIANT and RELEASE_TOP_VARIANT
# in the Makefile
RELEASE_VARIANTS = {"partition": "clocked", "top": "shallow"}


def variant(level, given=None):
    return given or os.environ.get(f"{level.upper()}_VARIANT") or os.environ.get("FLOW_VARIANT") or RELEASE_VARIANTS[level]


def results(level, name):
    return os.path.join(ROOT, "build", level, "results/asap7", DESIGNS[level], name)


def reports(level, name):
    return os.path.join(ROOT, "build", level, "reports/asap7", DESIGNS[level], name)


def required(path, what):
    if not path or not os.path.isfile(path):
        raise CheckError(f"no {what} at {path}")
    return path


def newest_database(level, name, stages=STAGES):
    for stage in stages:
        path = os.path.join(results(level, name), f"{stage}.odb")
        if os.path.isfile(path):
            return stage, path
    raise CheckError(f"no {level} database of variant {name} at any of {', '.join(stages)}")


def scratch(*parts):
    path = os.path.join(SCRATCH, *parts)
    os.makedirs(path, exist_ok=True)
    return path


def package_value(name):
    text = open(os.path.join(ROOT, "rtl/freshet_pkg.sv")).read()
    match = re.search(rf"\b{name}\s*=\s*(\d+)", text)
    if not match:
        raise CheckError(f"{name} is not in freshet_pkg")
    return int(match.group(1))


def run(command, log, environment=None, timeout=None, cwd=None):
    merged = dict(os.environ, **(environment or {}))
    with open(log, "w") as out:
        done = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=merged, timeout=timeout, cwd=cwd)
    if done.returncode:
        tail = open(log).read().splitlines()[-15:]
        raise CheckError(f"{command[0]} stopped with {done.returncode} (log {log}):\n  " + "\n  ".join(tail))
    return open(log).read()


def openroad(script, log, environment=None, timeout=None):
    return run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script], log, environment, timeout)


# dates in the platform's corner lists
LIBERTY_GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
                  "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}


def liberty_files(corner, flavours=("R", "L", "SL")):
    corner_code = {"slow": "SS", "fast": "FF", "typical": "TT"}[corner]
    files = []
    for flavour in flavours:
        for group, ending in LIBERTY_GROUPS.items():
            path = os.path.join(LIBERTY, f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_{corner_code}_nldm_{ending}")
            files.append(required(path, f"{corner} Liberty"))
    return files


def main(body):
    try:
        code = body()
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    sys.exit(code)
