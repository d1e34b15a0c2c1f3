#!/usr/bin/env python3
# ============================================================================
# gen_designs.py : writes designs/*.json from the RTL file names
# ============================================================================
"""Writes the sign-off design descriptions of the three levels, and those of
the probe and the top in the eco revision. The eco ones name the patched
copy that make eco-src writes under build/eco/src.

Run from the repository root: python3 scripts/gen_designs.py
The files it writes say that they are generated.
"""
import glob
import json
import os
import sys

# ---- file groups ------------------------------------------------------------
PACKAGE = ["rtl/rsq_pkg.sv"]
SHARED = ["rtl/rsq_assertion_enable.sv", "rtl/rsq_clock_gate.sv", "rtl/rsq_clock_mux.sv",
          "rtl/rsq_sync.sv"]
BANK = ["rtl/rsq_window_ram.sv"] + sorted(glob.glob("rtl/rsq_bank*.sv"))
PROBE = (["rtl/rsq_tag_ram.sv"] + sorted(glob.glob("rtl/rsq_secded*.sv"))
         + sorted(glob.glob("rtl/rsq_probe*.sv")))
TOP_ONLY = sorted(set(glob.glob("rtl/*.sv")) - set(PACKAGE + SHARED + BANK + PROBE))
BENCH = ["tb/models/fakeregfile_128x64.sv", "tb/models/fakeram_256x128.sv",
         "tb/rsq_tb_random.sv", "tb/rsq_tb_store.sv", "tb/rsq_tb_pins.sv",
         "tb/rsq_ref_model.sv", "tb/rsq_tb_link.sv", "tb/rsq_tb_l2.sv",
         "tb/rsq_tb_ready.sv", "tb/rsq_tb_axi.sv", "tb/rsq_tb_env.sv",
         "tb/rsq_tb_traffic_tests.sv", "tb/rsq_tb_model_cases.sv",
         "tb/rsq_tb_update_tests.sv", "tb/rsq_tb_control_tests.sv",
         "tb/rsq_tb.sv"]

PLUSARGS = [
    "+test=workload",
    "+test=random +seed=1",
    "+test=random +seed=2",
    "+test=bursts",
    "+test=updates",
    "+test=backpressure",
    "+test=sequence_errors",
    "+test=ecc",
    "+test=axi",
    "+test=reset_core",
    "+test=reset_axi",
    "+test=reset_joint",
]

# ---- eco revision -----------------------------------------------------------
ECO_SRC = "build/eco/src"
ECO_BENCH = BENCH[:-1] + ["tb/rsq_tb_eco_tests.sv", BENCH[-1]]
ECO_PLUSARGS = [entry for entry in PLUSARGS if entry != "+test=updates"] + ["+test=eco"]

CLOCK = {"port": "clk", "period_ns": 0.941176, "target_ns": 0.941176}
# The high-speed grade (1.125 GHz) has descriptions of its own, so that the
# power workload runs at its clock
CLOCK_HS = {"port": "clk", "period_ns": 0.888888, "target_ns": 0.888888}
SCAN_CLOCK = {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
RESET = {"port": "rst_core_n", "active": "low", "sync": False}
PARTITION_RESET = {"port": "rst_n", "active": "low", "sync": True}


def bench(instance, rest, files=BENCH, plusargs=PLUSARGS):
    entry = {"top": "rsq_tb", "files": rest + files, "inc": [], "data": [],
             "seconds": 40, "plusargs": plusargs, "timescale": "1ns/1ps"}
    if instance:
        entry["instance"] = instance
    return entry


def eco(paths):
    return [f"{ECO_SRC}/{path}" for path in paths]


def design(top, files, reset, bench_entry, macros, more_resets=None, clocks=(CLOCK,),
           model="tb/rsq_ref_model.sv"):
    entry = {
        "generated": "by scripts/gen_designs.py; do not edit",
        "top": top,
        "files": files,
        "inc": [],
        "clocks": list(clocks),
        "reset": reset,
        "bench": bench_entry,
        "spec": "doc/interface.rst",
        "model": model,
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": f"flow/{top}.tcl",
                 "sdc": [f"constraints/{top}.func.sdc"]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if more_resets:
        entry["more_resets"] = more_resets
    return entry


def main():
    top_files = PACKAGE + SHARED + BANK + PROBE + TOP_ONLY
    bank_files = PACKAGE + SHARED + BANK
    probe_files = PACKAGE + SHARED + PROBE
    designs = {
        "rsq_top": design("rsq_top", top_files, RESET, bench(None, []),
                          ["fakeregfile_128x64", "fakeram_256x128", "rsq_bank", "rsq_probe"],
                          [{"port": "rst_axi_n", "active": "low", "sync": False}],
                          (CLOCK, SCAN_CLOCK)),
        "rsq_bank": design("rsq_bank", bank_files, PARTITION_RESET,
                           bench("dut.u_bank0", PACKAGE + SHARED + PROBE + TOP_ONLY),
                           ["fakeregfile_128x64"]),
        "rsq_probe": design("rsq_probe", probe_files, PARTITION_RESET,
                            bench("dut.u_probe", PACKAGE + SHARED + BANK + TOP_ONLY),
                            ["fakeram_256x128"]),
        "rsq_top_eco": design("rsq_top", eco(top_files), RESET,
                              bench(None, [], eco(ECO_BENCH), ECO_PLUSARGS),
                              ["fakeregfile_128x64", "fakeram_256x128", "rsq_bank", "rsq_probe"],
                              [{"port": "rst_axi_n", "active": "low", "sync": False}],
                              (CLOCK, SCAN_CLOCK), model=eco(["tb/rsq_ref_model.sv"])[0]),
        "rsq_probe_eco": design("rsq_probe", eco(probe_files), PARTITION_RESET,
                                bench("dut.u_probe", eco(PACKAGE + SHARED + BANK + TOP_ONLY),
                                      eco(ECO_BENCH), ECO_PLUSARGS),
                                ["fakeram_256x128"], model=eco(["tb/rsq_ref_model.sv"])[0]),
    }
    for name in list(designs):
        entry = json.loads(json.dumps(designs[name]))
        entry["clocks"] = [CLOCK_HS if clock == CLOCK else clock for clock in entry["clocks"]]
        designs[f"{name}_hs"] = entry
    os.makedirs("designs", exist_ok=True)
    for name, entry in designs.items():
        with open(f"designs/{name}.json", "w") as handle:
            json.dump(entry, handle, indent=2)
            handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
