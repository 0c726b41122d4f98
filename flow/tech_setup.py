#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import sys

# VT PLAN
# The first flavour gives the flops, ties, taps and clock cells.
VTS = ["LVT", "RVT", "SLVT"]
VT_TAG = {"LVT": "L", "RVT": "R", "SLVT": "SL"}

CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}

LIB_GROUPS = [
    ("AO", "211120", True),
    ("INVBUF", "220122", True),
    ("OA", "211120", True),
    ("SIMPLE", "211120", True),
    ("SEQ", "220123", False),
]

MACROS = ["fakeram_256x128", "fakeram7_256x32"]

# LAYER RC
# Scales on the platform's per-layer capacitance and resistance, so that the
# global-route estimate meets the extracted slack of the routed partition
# (runs/npe_partition_correlation.rst). The platform's figures came from
# other designs, whose routing is denser than this partition's.
RC_SCALE = {
    "M2": (0.68, 1.10),
    "M3": (0.80, 1.17),
    "M4": (0.85, 0.94),
    "M5": (0.85, 0.85),
    "M6": (0.68, 1.02),
}

# CELL RULES
# Drive strength as the cell name gives it (x1p5, xp33, x12f, DCx5p33).
def drive_of(cell):
    match = re.search(r"(?:x|DCx)(\d*)(?:p(\d+))?f?_ASAP7_75t_", cell)
    if not match:
        return None
    whole = match.group(1) or "0"
    frac = match.group(2) or "0"
    return float(f"{whole}.{frac}")


def is_buffer(cell):
    return cell.startswith("BUF")


def is_inverter(cell):
    return cell.startswith("INV") or cell.startswith("CKINV")


def is_delay(cell):
    return cell.startswith("HB")


def cell_names(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return re.findall(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", handle.read(), re.M)


def filter_liberty(source, target, drop):
    """Copy a Liberty file without the cells for which drop(name) holds."""
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as handle:
        text = handle.read()
    out = []
    position = 0
    header = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", re.M)
    while True:
        match = header.search(text, position)
        if not match:
            out.append(text[position:])
            break
        depth = 0
        index = match.end() - 1
        while True:
            char = text[index]
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = index + 1
        if drop(match.group(1)):
            out.append(text[position:match.start()])
        else:
            out.append(text[position:end])
        position = end
    with open(target + ".tmp", "w") as handle:
        handle.write("".join(out))
    os.replace(target + ".tmp", target)


def scale_rc(source, target):
    """Copy the platform's RC script with the layer scales applied."""
    out = []
    with open(source) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
            if match and match.group(1) in RC_SCALE:
                layer = match.group(1)
                cap_scale, res_scale = RC_SCALE[layer]
                resistance = float(match.group(2)) * res_scale
                capacitance = float(match.group(3)) * cap_scale
                line = f"set_layer_rc -layer {layer} -resistance {resistance:.6g} -capacitance {capacitance:.6g}\n"
            out.append(line)
    with open(target + ".tmp", "w") as handle:
        handle.write("".join(out))
    os.replace(target + ".tmp", target)


def tcl_list(items):
    return "[list \\\n    " + " \\\n    ".join(items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--synth-vts", default="LVT RVT SLVT",
                        help="flavours that Yosys may map to")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    platform = os.path.join(flow_home, "platforms", "asap7")
    lib_dir = os.path.join(platform, "lib", "NLDM")
    lef_dir = os.path.join(platform, "lef")
    # Paths inside the build folder stay relative to the project's root, where
    # every tool runs, so that a copied build folder reads its own files.
    out = os.path.normpath(args.out)
    os.makedirs(os.path.join(out, "lib"), exist_ok=True)
    primary = VT_TAG[VTS[0]]

    # LIBERTY BY CORNER
    libs = {}
    for role, corner in CORNERS.items():
        files = []
        for vt in VTS:
            for group, date, packed in LIB_GROUPS:
                name = f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{date}.lib"
                path = os.path.join(lib_dir, name + (".gz" if packed else ""))
                if not os.path.exists(path):
                    sys.exit(f"tech_setup: missing {path}")
                files.append(path)
        for macro in MACROS:
            files.append(os.path.join(lib_dir, f"{macro}.lib"))
        libs[role] = files

    cells = set()
    for path in libs["slow"]:
        cells.update(cell_names(path))

    # DONT USE
    # Delay cells stay out of synthesis, placement and setup repair. Hold
    # repair frees them with unset_dont_use $tech(hold_cells).
    weak = sorted(c for c in cells
                  if (is_buffer(c) or is_inverter(c)) and not is_delay(c)
                  and drive_of(c) is not None and drive_of(c) < 1)
    delay = sorted(c for c in cells if is_delay(c))
    no_scan_twin = sorted(c for c in cells if c.startswith("DFFHQx4_"))
    dont_use = weak + delay + no_scan_twin

    # CLOCK TREE CELLS
    clock_buffers = sorted(
        (c for c in cells
         if c.endswith("_" + primary) and (is_buffer(c) or is_inverter(c))
         and not is_delay(c) and drive_of(c) is not None and drive_of(c) >= 4),
        key=lambda c: (c[:3], drive_of(c), c))
    clock_gates = sorted(c for c in cells if c.startswith("ICG") and c.endswith("_" + primary))

    # SYNTHESIS LIBERTY
    # Yosys and ABC get plain copies of the slow corner, with the dont_use cells
    # and the flavours that synthesis must not map to taken out.
    synth_tags = ["_" + VT_TAG[vt] for vt in args.synth_vts.split()]
    synth_libs = []
    for path in libs["slow"]:
        base = os.path.basename(path).replace(".gz", "")
        if base.startswith("fakeram"):
            target = os.path.join(out, "lib", base)
            filter_liberty(path, target, lambda name: False)
            synth_libs.append(target)
            continue
        vt = re.search(r"_(LVT|RVT|SLVT)_", base).group(1)
        if "_" + VT_TAG[vt] not in synth_tags:
            continue
        target = os.path.join(out, "lib", base)
        filter_liberty(path, target,
                       lambda name: any(fnmatch.fnmatchcase(name, p) for p in dont_use))
        synth_libs.append(target)
    dff_lib = [p for p in synth_libs if f"SEQ_{VTS[0]}_" in p][0]

    # LEF
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    for vt in VTS:
        lefs.append(os.path.join(lef_dir, f"asap7sc7p5t_28_{VT_TAG[vt]}_1x_220121a.lef"))
    for macro in MACROS:
        lefs.append(os.path.join(lef_dir, f"{macro}.lef"))
    gds = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{VT_TAG[vt]}_220121a.gds") for vt in VTS]
    for path in lefs + gds:
        if not os.path.exists(path):
            sys.exit(f"tech_setup: missing {path}")

    # The filler placer matches the implant on either side, so every flavour
    # needs its own fill cells.
    fill = [f"{name}{VT_TAG[vt]}" for vt in VTS for name in
            ("DECAPx10_ASAP7_75t_", "DECAPx6_ASAP7_75t_", "DECAPx4_ASAP7_75t_", "DECAPx2_ASAP7_75t_",
             "DECAPx1_ASAP7_75t_", "FILLER_ASAP7_75t_", "FILLERxp5_ASAP7_75t_")]
    rc = os.path.join(out, "rc.tcl")
    scale_rc(os.path.join(platform, "setRC.tcl"), rc)

    lines = [
        "# Generated by flow/tech_setup.py from the installed ASAP7 kit.",
        f"set tech(platform) {platform}",
        f"set tech(vts) {{{' '.join(VTS)}}}",
        f"set tech(primary_vt) {primary}",
        "set tech(site) asap7sc7p5t",
        "set tech(row_height) 0.270",
        f"set tech(tech_lef) {lefs[0]}",
        f"set tech(lefs) {tcl_list(lefs)}",
        f"set tech(gds) {tcl_list(gds)}",
    ]
    for role, files in libs.items():
        lines.append(f"set tech(libs,{role}) {tcl_list(files)}")
    lines += [
        f"set tech(synth_libs) {tcl_list(synth_libs)}",
        f"set tech(dff_lib) {dff_lib}",
        f"set tech(macros) {{{' '.join(MACROS)}}}",
        f"set tech(dont_use) {tcl_list(dont_use)}",
        f"set tech(hold_cells) {tcl_list(delay)}",
        f"set tech(clock_buffers) {tcl_list(clock_buffers)}",
        f"set tech(clock_gates) {tcl_list(clock_gates)}",
        f"set tech(icg) ICGx1_ASAP7_75t_{primary}",
        f"set tech(tie_hi) {{TIEHIx1_ASAP7_75t_{primary} H}}",
        f"set tech(tie_lo) {{TIELOx1_ASAP7_75t_{primary} L}}",
        f"set tech(port_buffer) BUFx4_ASAP7_75t_{primary}",
        f"set tech(buffer) BUFx2_ASAP7_75t_{primary}",
        f"set tech(tap) TAPCELL_ASAP7_75t_{primary}",
        f"set tech(fill) {tcl_list(fill)}",
        f"set tech(rc) {rc}",
        f"set tech(tracks) {os.path.join(platform, 'openRoad', 'make_tracks.tcl')}",
        f"set tech(rcx_rules) {os.path.join(platform, 'rcx_patterns.rules')}",
        "",
    ]
    with open(os.path.join(out, "tech.tcl.tmp"), "w") as handle:
        handle.write("\n".join(lines))
    os.replace(os.path.join(out, "tech.tcl.tmp"), os.path.join(out, "tech.tcl"))

    print(f"tech_setup: {len(dont_use)} cells dont_use, {len(clock_buffers)} clock buffers, "
          f"{len(synth_libs)} synthesis Libertys ({args.synth_vts})")


if __name__ == "__main__":
    main()
