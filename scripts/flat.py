import os

import results
from results import CheckError

CORNERS = ("slow", "fast")
SIGNOFF_CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
PARTITIONS = 8
MEMORIES = ("fakeram_256x128.lib", "fakeram_256x64.lib")
CLOCKED_STAGES = ("4_cts", "5_route", "6_final")

WRITE_NETLIST = """
read_db $::env(TIMING_DATABASE)
write_verilog $::env(TIMING_NETLIST)
"""

EXTRACT = """
read_db $::env(TIMING_DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TIMING_RULES)
write_spef $::env(TIMING_SPEF_OUT)
"""


def script(directory, name, text):
    path = os.path.join(directory, name)
    with open(path, "w") as out:
        out.write(text)
    return path


def level_source(level, variant, signoff, directory, corners=CORNERS):
    # sign-off's files first
    if signoff and os.path.isfile(os.path.join(signoff, "layout/final.v")):
        spefs = {corner: os.path.join(signoff, "parasitics", f"{SIGNOFF_CORNERS[corner]}.spef") for corner in corners}
        notes = []
        if "typical" in spefs and not os.path.isfile(spefs["typical"]):
            spefs["typical"] = os.path.join(signoff, "parasitics", f"{SIGNOFF_CORNERS['slow']}.spef")
            notes.append(f"{level} has no typical parasitics from sign-off, so the typical corner reads "
                         f"{SIGNOFF_CORNERS['slow']}.spef")
        missing = [path for path in spefs.values() if not os.path.isfile(path)]
        if missing:
            raise CheckError(f"{signoff} has a final netlist but no {', '.join(missing)}")
        return {"netlist": os.path.join(signoff, "layout/final.v"), "spef": spefs, "clocked": True, "notes": notes,
                "note": f"sign-off's final netlist and per-corner parasitics from {os.path.relpath(signoff, results.ROOT)}"}

    folder = results.results(level, variant)
    final = os.path.join(folder, "6_final.v")
    spef = os.path.join(folder, "6_final.spef")
    if os.path.isfile(final) and os.path.isfile(spef):
        return {"netlist": final, "spef": {corner: spef for corner in corners}, "clocked": True, "notes": [],
                "note": "6_final.v with 6_final.spef (one extraction for every corner)"}

    stage, database = results.newest_database(level, variant)
    netlist = os.path.join(directory, f"{level}_{stage}.v")
    results.openroad(script(directory, "write_netlist.tcl", WRITE_NETLIST), os.path.join(directory, f"{level}_netlist.log"),
                     {"TIMING_DATABASE": database, "TIMING_NETLIST": netlist})
    clocked = stage in CLOCKED_STAGES
    if stage in ("5_route", "6_final"):
        extracted = os.path.join(directory, f"{level}_{stage}.spef")
        results.openroad(script(directory, "extract.tcl", EXTRACT), os.path.join(directory, f"{level}_extract.log"),
                         {"TIMING_DATABASE": database, "TIMING_SPEF_OUT": extracted,
                          "TIMING_RULES": os.path.join(results.PLATFORM, "rcx_patterns.rules")})
        return {"netlist": netlist, "spef": {corner: extracted for corner in corners}, "clocked": True, "notes": [],
                "note": f"{stage}.odb, extracted here for every corner"}
    clocks = "propagated clocks" if clocked else "ideal clocks"
    return {"netlist": netlist, "spef": None, "clocked": clocked, "notes": [],
            "note": f"{stage}.odb without parasitics (not routed yet), {clocks}"}


def sram_derates(mode):
    # the partition's constraints derate its SRAMs, which the top's do not repeat
    lines = open(os.path.join(results.ROOT, "constraints", f"freshet_partition_{mode}.sdc")).read().splitlines()
    derates = [line for line in lines if line.startswith("set_timing_derate") and "fakeram" in line]
    if not derates:
        raise CheckError(f"freshet_partition_{mode}.sdc derates no SRAM")
    return "\n".join(derates)


def liberty(corner):
    return results.liberty_files(corner) + [os.path.join(results.LIBERTY, name) for name in MEMORIES]


def sources(arguments, directory, corners=CORNERS):
    found = {"partition": level_source("partition", results.variant("partition", arguments.partition_variant),
                                       arguments.signoff_partition, directory, corners),
             "top": level_source("top", results.variant("top", arguments.top_variant), arguments.signoff_top,
                                 directory, corners)}
    for level, source in found.items():
        print(f"{level}: {source['note']}")
        for note in source["notes"]:
            print(f"note: {note}")
    return found


def flat_spef(found, corner, partial=False):
    # one level's parasitics alone are read only with partial
    if not partial and not (found["top"]["spef"] and found["partition"]["spef"]):
        return []
    spef = []
    if found["top"]["spef"]:
        spef += ["-", found["top"]["spef"][corner]]
    if found["partition"]["spef"]:
        for p in range(PARTITIONS):
            spef += [f"u_partition_{p}", found["partition"]["spef"][corner]]
    return spef


def add_arguments(parser):
    parser.add_argument("--partition-variant")
    parser.add_argument("--top-variant")
    parser.add_argument("--signoff-partition", default=os.path.join(results.ROOT, "build/signoff/freshet_partition"))
    parser.add_argument("--signoff-top", default=os.path.join(results.ROOT, "build/signoff/freshet_top"))
