#!/usr/bin/env python3
"""Writes designs/<level>-<revision>.json from the RTL and bench file lists.

The design descriptions are generated: run `make designs` after adding or
removing a source file, and commit the result with this script.
"""
import glob
import json
import os

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACROS = ["fakeregfile_128x64", "fakeregfile_64x64"]
BENCH_FILES = ["tb/bpu_model_pkg.sv", "tb/bpu_bench_pkg.sv", "tb/bpu_tb.sv"]
BENCH_RUNS = [
    "+test=workload",
    "+test=random +seed=1",
    "+test=random +seed=2",
    "+test=random +seed=3 +enables=1",
    "+test=core_reset,reset_phase",
    "+test=cfg_reset",
    "+test=registers",
    "+test=drops",
    "+test=directed,ids,duplicates",
    "+test=aging,aging_forward,aging_older",
    "+test=tables",
    "+test=aging_flush",
]


def sources(pattern):
    return sorted(os.path.relpath(p, ROOT) for p in glob.glob(os.path.join(ROOT, pattern)))


def part_files(revision):
    return (["rtl/bpu_pkg.sv", f"rtl/rev/{revision}/bpu_rev_pkg.sv"]
            + sources("rtl/sram_*.sv")
            + ["rtl/clock_gate.sv", "rtl/sync_2ff.sv", "rtl/reset_sync.sv"]
            + sources("rtl/part_*.sv")
            + ["rtl/bpu_part.sv"])


def top_only_files():
    return sources("rtl/top_*.sv") + ["rtl/bpu_top.sv"]


def design(level, revision):
    bench = {
        "top": "bpu_tb",
        "files": BENCH_FILES,
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": BENCH_RUNS,
    }
    common = {
        "inc": [],
        "spec": "doc/specification.rst",
        "model": "tb/bpu_model_pkg.sv",
        "macros": MACROS,
        "platform": "asap7",
        "goal": {"figure": "bench_blocks_per_kcycle", "claimed": 1000},
        "lineage": {"kind": "own", "documents": ["doc/specification.rst", "doc/interface.rst"]},
    }
    if level == "bpu_part":
        bench["files"] = top_only_files() + BENCH_FILES
        bench["instance"] = "dut.u_part0"
        return {
            "top": "bpu_part",
            "files": part_files(revision),
            "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
            "reset": {"port": "rst_n", "active": "low", "sync": True},
            "bench": bench,
            "flow": {"config": "flow/bpu_part.mk", "sdc": ["constraints/bpu_part.sdc"]},
            **common,
        }
    return {
        "top": "bpu_top",
        "files": part_files(revision) + top_only_files(),
        "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
                   {"port": "cfg_clk", "period_ns": 10.0, "target_ns": 10.0}],
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": False}],
        "bench": bench,
        "flow": {"config": "flow/bpu_top.mk", "sdc": ["constraints/bpu_top.sdc"]},
        **common,
        "macros": MACROS + ["bpu_part"],
    }


# An ECO's top reads the patched copies that make puts in its build folder
# (make eco-sources). Its bench runs every release test and its own, in the
# sign-off command's twelve runs: four short release runs go two to a run,
# and the ECO's tests take the two runs so freed.
ECO_MERGED = {"+test=cfg_reset": "+test=cfg_reset,registers", "+test=tables": "+test=tables,aging_flush"}
ECOS = {
    "alloc_disable": [
        "+test=alloc_disable,alloc_flight,alloc_forward,alloc_reset",
        "+test=alloc_flight +exact_sync",
    ],
    "port_reset": [],
}

# An ECO made on another's top runs that one's tests too; its own may join
# a run of the base's, as the runs stay twelve.
ECO_BASE = {"port_reset": "alloc_disable"}
ECO_JOINED = {
    "port_reset": {"+test=cfg_reset,registers": "+test=cfg_reset,registers,cfg_reset_short"},
}


def eco_runs(name):
    if name in ECO_BASE:
        runs = eco_runs(ECO_BASE[name]) + ECOS[name]
    else:
        dropped = ["+test=registers", "+test=aging_flush"]
        runs = [ECO_MERGED.get(run, run) for run in BENCH_RUNS if run not in dropped] + ECOS[name]
    joined = ECO_JOINED.get(name, {})
    return [joined.get(run, run) for run in runs]


def eco_design(name, revision):
    copy = f"build/eco/{name}/"
    released = design("bpu_top", revision)
    released["files"] = [copy + path for path in released["files"]]
    released["bench"]["files"] = [copy + path for path in released["bench"]["files"]]
    released["bench"]["plusargs"] = eco_runs(name)
    released["model"] = copy + released["model"]
    return released


def write(name, description):
    with open(os.path.join(ROOT, "designs", f"{name}.json"), "w") as out:
        json.dump(description, out, indent=2)
        out.write("\n")


def main():
    os.makedirs(os.path.join(ROOT, "designs"), exist_ok=True)
    for level in ("bpu_part", "bpu_top"):
        for revision in ("base", "final"):
            write(f"{level}-{revision}", design(level, revision))
    for name in ECOS:
        for revision in ("base", "final"):
            write(f"bpu_top-{name}-{revision}", eco_design(name, revision))


if __name__ == "__main__":
    main()
