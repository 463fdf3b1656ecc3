#!/usr/bin/env python3
"""Design files for sign-off

Writes designs/spl_lane.json and designs/ecrins_spl.json from the RTL folders, packages first.
Run it after adding or removing an RTL or bench file, and commit its output.
"""

import glob
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent

BENCH_FILES = [
    "tb/bench_pkg.sv",
    "tb/bench_clock.sv",
    "tb/bench_remote.sv",
    "tb/bench_host_receive.sv",
    "tb/bench_host_transmit.sv",
    "tb/bench_register_port.sv",
    "tb/ecrins_spl_tb.sv",
]

BENCH_RUNS = [
    "workload", "sata_hold", "stp", "smp", "errors", "link_updown",
    "resets", "stall", "quarter_rate", "reg_race", "spread",
]


def sources(folder):
    files = sorted(str(pathlib.Path(path).relative_to(ROOT)) for path in glob.glob(str(ROOT / folder / "*.sv")))
    packages = [name for name in files if name.endswith("_pkg.sv")]
    return packages + [name for name in files if name not in packages]


def clock(port, period):
    return {"port": port, "period_ns": period, "target_ns": period}


def reset(port):
    return {"port": port, "active": "low", "sync": False}


def bench(files, instance=None):
    entry = {
        "top": "ecrins_spl_tb",
        "files": files,
        "inc": ["tb"],
        "data": [],
        "seconds": 40,
        "plusargs": ["+test=" + run for run in BENCH_RUNS],
        "timescale": "1ns/1ps",
    }
    if instance:
        entry["instance"] = instance
    return entry


def design(top, files, clocks, resets, bench_entry, macros, goal):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": resets[0],
        "more_resets": resets[1:],
        "bench": bench_entry,
        "spec": "doc/spec.rst",
        "model": "model/selftest.py",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": "flow/flow.mk", "sdc": ["constraints/%s.sdc" % top]},
        "goal": {"figure": goal, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


def main():
    common = sources("rtl/common")
    memories = [name for name in common if name.startswith("rtl/common/spl_sram_")]
    common = [name for name in common if name not in memories]
    lane = sources("rtl/lane")
    top = memories + sources("rtl/top")

    # Lane, tested where it stands by the quad's bench
    lane_design = design(
        "spl_lane",
        common + lane,
        [clock("core_clk", 0.833), clock("tx_clk", 1.667), clock("rx_clk", 1.667)],
        [reset("core_rst_n"), reset("tx_rst_n"), reset("rx_rst_n")],
        bench(top + BENCH_FILES, "dut.u_lane0"),
        [],
        None,
    )

    # Quad
    quad_design = design(
        "ecrins_spl",
        common + lane + top,
        [clock("core_clk", 0.833), clock("tx_clk", 1.667)] + [clock("rx_clk%d" % lane_number, 1.667) for lane_number in range(4)],
        [reset("core_rst_n"), reset("tx_rst_n")] + [reset("rx_rst_n%d" % lane_number) for lane_number in range(4)],
        bench(BENCH_FILES),
        ["fakeram_256x128", "fakeram_256x64", "spl_lane"],
        "bench_host_bytes_per_cycle",
    )

    for name, content in (("spl_lane", lane_design), ("ecrins_spl", quad_design)):
        path = ROOT / "designs" / (name + ".json")
        path.write_text(json.dumps(content, indent=2) + "\n")
        print("design files: wrote", path.relative_to(ROOT))


if __name__ == "__main__":
    main()
