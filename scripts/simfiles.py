"""Source lists for simulating the aligner on either kit, from RTL or from a netlist."""

import json
import os
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

KITS = {
    "sky130": {
        "design": "design.json",
        "netlist": "build/syn/sky130/swa.v",
        "defines": ["FUNCTIONAL", "UNIT_DELAY="],
        "models": [
            "sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
            "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v",
            "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v",
            "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v",
        ],
    },
    "ihp": {
        "design": "designs/swa_ihp.json",
        "netlist": "build/syn/ihp/swa.v",
        "defines": ["FUNCTIONAL"],
        "models": [
            "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
            "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
            "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
            "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
            "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        ],
    },
}


class MissingInput(Exception):
    pass


def require(path):
    if not Path(path).is_file():
        raise MissingInput(f"{path} does not exist")
    return str(path)


def design_sources(kit, design=None):
    """RTL files, include folders and defines of the kit's design description."""
    path = ROOT / (design or KITS[kit]["design"])
    description = json.loads(Path(require(path)).read_text())
    files = []
    for pattern in description["files"]:
        matches = sorted(ROOT.glob(pattern)) if "*" in pattern else [ROOT / pattern]
        if not matches:
            raise MissingInput(f"{pattern} matches no file")
        files += [require(name) for name in matches if str(name) not in files]
    include = [str(ROOT / name) for name in description.get("inc") or []]
    defines = description.get("defines") or []
    if isinstance(defines, dict):
        defines = [f"{name}={value}" for name, value in defines.items()]
    return files, include, list(defines)


def kit_models(kit):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise MissingInput("PDK_ROOT is not set")
    return [require(Path(pdk_root) / name) for name in KITS[kit]["models"]]


def write_list(path, kit, view, harness, design=None, netlist=None):
    """Writes a file list in the usual +define+/+incdir+ form and returns its path."""
    if view == "rtl":
        sources, include, defines = design_sources(kit, design)
    elif view == "netlist":
        sources = [require(ROOT / (netlist or KITS[kit]["netlist"]))]
        include = []
        # The harness takes the depth from the design description's defines
        defines = design_sources(kit, design)[2] if design else []
    else:
        raise ValueError(f"unknown view {view}")

    lines = [f"+define+{name}" for name in KITS[kit]["defines"] + defines]
    lines += [f"+incdir+{folder}" for folder in include]
    lines += kit_models(kit)
    lines += sources
    lines += [require(ROOT / name) for name in harness]

    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")
    return path
