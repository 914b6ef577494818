#!/usr/bin/env python3
"""Write designs/bde.json and designs/bde_lane.json from the RTL file lists."""
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent


def read_list(*names):
    files = []
    for name in names:
        for line in (ROOT / name).read_text().splitlines():
            line = line.strip()
            if line and line not in files:
                files.append(line)
    return files


lane = read_list("rtl/lane/files.f")
top = read_list("rtl/lane/files.f", "rtl/top/infra_files.f", "rtl/top/engine_files.f")
bench = read_list("tb/files.f")
runs = [line.strip() for line in (ROOT / "tb/runs.txt").read_text().splitlines() if line.strip()]

common = {
    "inc": [],
    "spec": "doc/interface.rst",
    "model": "tb/bde_ref_pkg.sv",
    "platform": "asap7",
    "lineage": {"kind": "own", "documents": []},
}

top_design = {
    "top": "bde",
    "files": top,
    "clocks": [
        {"port": "clk_core", "period_ns": 0.9375, "target_ns": 0.9375},
        {"port": "clk_fab", "period_ns": 2.5, "target_ns": 2.5},
    ],
    "reset": {"port": "rst_core_n", "active": "low", "sync": False},
    "more_resets": [
        {"port": "rst_div_n", "active": "low", "sync": False},
        {"port": "rst_fab_n", "active": "low", "sync": False},
    ],
    "bench": {"top": "bde_tb", "files": bench, "inc": [], "data": [], "seconds": 40,
              "plusargs": runs, "timescale": "1ns/1ps"},
    "macros": ["fakeram_256x128", "bde_lane"],
    "flow": {"config": "flow/top/top.mk", "sdc": ["constraints/bde.func.sdc"]},
    "goal": {"figure": "bench_div4_cycles_per_write", "claimed": None},
}

lane_design = {
    "top": "bde_lane",
    "files": lane,
    "clocks": [
        {"port": "clk_core", "period_ns": 0.9375, "target_ns": 0.9375},
        {"port": "clk_div2", "period_ns": 1.875, "target_ns": 1.875},
    ],
    "reset": {"port": "rst_core_n", "active": "low", "sync": True},
    "more_resets": [{"port": "rst_div2_n", "active": "low", "sync": True}],
    "bench": {"top": "bde_tb", "files": [name for name in top if name not in lane] + bench,
              "inc": [], "data": [], "seconds": 40, "instance": "dut.u_lane0",
              "plusargs": runs, "timescale": "1ns/1ps"},
    "macros": [],
    "flow": {"config": "flow/lane/lane.mk", "sdc": ["constraints/bde_lane.func.sdc"]},
    "goal": {"figure": None, "claimed": None},
}

for name, design in (("bde", top_design), ("bde_lane", lane_design)):
    design.update(common)
    text = json.dumps(design, indent=2) + "\n"
    (ROOT / "designs" / f"{name}.json").write_text(text)
