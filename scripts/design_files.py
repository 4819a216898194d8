#!/usr/bin/env python3
# Design file lists
"""Writes designs/plhd.json and designs/plhd_slice.json from the RTL tree.

Run from the project's root: python3 scripts/design_files.py (--check only compares).
The file lists follow rtl/ (every .v file, slice and wrappers first), so a new
module needs no hand edit of the JSON files.
"""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent


def listed(folder):
    return sorted(str(path.relative_to(root)) for path in (root / folder).glob("*.v"))


common = listed("rtl/common")
model = ["rtl/common/fakeram_256x64.v"]
wrappers = [name for name in common if name not in model]
slice_files = wrappers + listed("rtl/slice")
top_files = slice_files + listed("rtl/top") + ["rtl/plhd.v"]
bench_files = sorted(str(path.relative_to(root)) for path in (root / "tb").glob("*.sv"))
runs = ["+test=workload", "+test=bands", "+test=gaps", "+test=edges", "+test=periods",
        "+test=back_to_back", "+test=resets", "+test=reset_commit", "+test=apb", "+test=bist",
        "+test=tap_parked", "+test=full_scale"]

clocks = [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "apb_pclk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "tap_tck", "period_ns": 20.0, "target_ns": 20.0},
]

top = {
    "top": "plhd",
    "files": top_files,
    "inc": [],
    "clocks": clocks,
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [
        {"port": "apb_presetn", "active": "low", "sync": False},
        {"port": "tap_trst_n", "active": "low", "sync": False},
    ],
    "bench": {"top": "plhd_tb", "files": bench_files, "inc": [], "data": ["tests/cases"],
              "seconds": 40, "plusargs": runs, "timescale": "1ns/1ps"},
    "spec": "doc/specification.rst",
    "model": "model/plhd_model.py",
    "macros": ["fakeram_256x64", "plhd_slice"],
    "platform": "asap7",
    "flow": {"config": "Makefile", "sdc": ["constraints/plhd/func.sdc"]},
    "goal": {"figure": None, "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

block = {
    "top": "plhd_slice",
    "files": slice_files,
    "inc": [],
    "clocks": [clocks[0]],
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "bench": {"top": "plhd_tb", "files": [name for name in top_files if name not in slice_files] + bench_files,
              "inc": [], "data": ["tests/cases"], "seconds": 40, "instance": "dut.u_slice0",
              "plusargs": runs, "timescale": "1ns/1ps"},
    "spec": "doc/specification.rst",
    "model": "model/plhd_model.py",
    "macros": ["fakeram_256x64"],
    "platform": "asap7",
    "flow": {"config": "Makefile", "sdc": ["constraints/plhd_slice/func.sdc"]},
    "goal": {"figure": None, "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

check = "--check" in sys.argv[1:]
stale = 0
for name, data in (("plhd", top), ("plhd_slice", block)):
    path = root / "designs" / f"{name}.json"
    text = json.dumps(data, indent=2) + "\n"
    changed = not path.exists() or path.read_text() != text
    if check:
        stale += changed
        print(f"design_files: {path.relative_to(root)} {'differs from rtl/ and tb/' if changed else 'matches rtl/ and tb/'}")
        continue
    path.write_text(text)
    print(f"design_files: {path.relative_to(root)} {'written' if changed else 'unchanged'}, {len(data['files'])} RTL files")

if not top_files or not bench_files:
    print("design_files: rtl/ or tb/ is empty", file=sys.stderr)
    sys.exit(1)
if stale:
    print("design_files: run python3 scripts/design_files.py and commit designs/", file=sys.stderr)
    sys.exit(1)
