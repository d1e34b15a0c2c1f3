#!/usr/bin/env python3
# ============================================================================
# gen_grades.py : writes each grade's modes and port budgets of every level
# ============================================================================
"""Writes signoff/LEVEL.grade.toml (1.0625 GHz) and signoff/LEVEL_hs.grade.toml
(high-speed grade, 1.125 GHz) for the bank, the probe and the top.

A grade sets the clk period of its modes (CLK_PERIOD, read by the shared
constraints) and the port budgets that follow from it. The partitions' port
budgets are the external delays that leave each partition its share of one
core cycle (specification 7.2): period - setup uncertainty - late derate x
share. The shares, the top's port budgets and the strips are read from
constraints/rsq_budget.sdc, so both grades come from the same shares. The
top's "*" budget is half the core period (clk_axi_phase, scan ports).

A budget here is a floor on the constraints' external delay, so each is
rounded down to 0.1 ps.

Run from the repository root: python3 scripts/gen_grades.py [--check]
With --check it writes nothing and fails if a committed file differs.
The files it writes say that they are generated.
"""
import math
import re
import sys

BUDGET_SDC = "constraints/rsq_budget.sdc"
GRADES = {"": ("1.0625 GHz", 941.176), "_hs": ("high-speed grade, 1.125 GHz", 888.888)}


def read_budget():
    """Plain numeric 'set NAME VALUE' lines of the budget file."""
    values = {}
    with open(BUDGET_SDC) as handle:
        for line in handle:
            match = re.match(r"^set\s+(\w+)\s+(-?[0-9.]+)\s*$", line)
            if match:
                values[match.group(1)] = float(match.group(2))
    needed = ["setup_uncertainty", "late_derate", "share_grant", "share_ingress", "share_registered",
              "share_present", "share_release_out", "share_release_in", "share_reset", "share_config",
              "share_scan_out", "budget_l2", "budget_memory", "strip_north", "strip_east"]
    missing = [name for name in needed if name not in values]
    if missing:
        raise SystemExit(f"gen_grades: {BUDGET_SDC} lacks {', '.join(missing)}")
    return values


def floor_ns(picoseconds):
    """ps to ns, rounded down to 0.1 ps (a floor on the SDC's delay)."""
    return math.floor(picoseconds * 10 + 1e-6) / 10000.0


def port(name, modes=None, input_ns=None, output_ns=None, driver=None, load_ff=None):
    lines = ["[[timing.port]]", f'name = "{name}"']
    if modes:
        lines.append("modes = [" + ", ".join(f'"{mode}"' for mode in modes) + "]")
    if input_ns is not None:
        lines.append(f"input_ns = [{input_ns[0]}, {input_ns[1]:.4f}]")
    if output_ns is not None:
        lines.append(f"output_ns = [{output_ns[0]}, {output_ns[1]:.4f}]")
    if driver:
        lines.append(f'driver = "{driver}"')
    if load_ff is not None:
        lines.append(f"load_ff = {load_ff}")
    return "\n".join(lines) + "\n\n"


def modes(level, period):
    text = ""
    for mode in ("func", "shift"):
        text += (f'[[mode]]\nname = "{mode}"\nsdc  = ["constraints/{level}.{mode}.sdc"]\n'
                 f'vars = {{ CLK_PERIOD = "{period}" }}\n\n')
    return text


def bank(budget, outside):
    return "".join([
        port("clk", driver="BUFx8_ASAP7_75t_R"),
        port("*", ["func"], (0.02, outside(budget["share_reset"])), (0.0, outside(budget["share_scan_out"])),
             "BUFx4_ASAP7_75t_R", 4),
        port("grant", ["func"], (0.02, outside(budget["share_grant"]))),
        port("in_*", ["func"], (0.02, outside(budget["share_ingress"]))),
        port("scan_in*", ["func"], (0.02, outside(budget["share_ingress"]))),
        port("credit_*", ["func"], output_ns=(0.0, outside(budget["share_registered"]))),
        port("event_*", ["func"], output_ns=(0.0, outside(budget["share_registered"]))),
        port("present_valid", ["func"], output_ns=(0.0, outside(budget["share_present"]))),
        port("present_line*", ["func"], output_ns=(0.0, outside(budget["share_present"]))),
        port("present_repeat", ["func"], output_ns=(0.0, outside(budget["share_present"]))),
        port("release_*", ["func"], output_ns=(0.0, outside(budget["share_release_out"]))),
        port("*", ["shift"], (0.02, 5.0), (0.0, 5.0), "BUFx4_ASAP7_75t_R", 4),
    ])


def probe(budget, outside):
    l2 = floor_ns(budget["budget_l2"] + budget["late_derate"] * budget["strip_north"])
    memory = floor_ns(budget["budget_memory"] + budget["late_derate"] * budget["strip_east"])
    return "".join([
        port("clk", driver="BUFx8_ASAP7_75t_R"),
        port("release_credit", ["func"], output_ns=(0.0, outside(budget["share_registered"]))),
        port("release_*", ["func"], (0.02, outside(budget["share_release_in"]))),
        port("scan_in*", ["func"], (0.02, outside(budget["share_ingress"]))),
        port("l2_*", ["func"], (0.02, l2), (0.0, l2)),
        port("mem_*", ["func"], (0.02, memory), (0.0, memory)),
        port("event_*", ["func"], output_ns=(0.0, outside(budget["share_registered"]))),
        port("init_done", ["func"], output_ns=(0.0, outside(budget["share_registered"]))),
        port("ecc_inject_done", ["func"], output_ns=(0.0, outside(budget["share_registered"]))),
        port("*", ["func"], (0.02, outside(budget["share_reset"])), (0.0, outside(budget["share_scan_out"])),
             "BUFx4_ASAP7_75t_R", 4),
        port("*", ["shift"], (0.02, 5.0), (0.0, 5.0), "BUFx4_ASAP7_75t_R", 4),
    ])


def top(budget, period, suffix):
    half = floor_ns(period / 2)
    text = "".join([
        port("clk", driver="BUFx8_ASAP7_75t_R"),
        port("scan_clk", driver="BUFx8_ASAP7_75t_R"),
        port("*", ["func"], (0.0, half), (0.0, half), "BUFx4_ASAP7_75t_R", 6),
        port("*", ["shift"], (0.0, 5.0), (0.0, 5.0), "BUFx4_ASAP7_75t_R", 6),
    ])
    # The partitions' runs of the same grade, which the levels check reads
    text += "\n# ---- hardened partitions: views of the routed partitions and this grade's runs\n"
    text += "# Each corner's timing view is written in a session of its own, from\n"
    text += "# constraints without port drivers.\n"
    for name, revision in (("rsq_bank", "base"), ("rsq_probe", "$revision")):
        views = f"$build/rsq_top/{revision}/views"
        libs = ", ".join(f'{corner} = "{views}/{name}_{corner}.lib"' for corner in ("SS", "TT", "FF"))
        text += (f'\n[[macro]]\nname   = "{name}"\nlef    = "{views}/{name}.lef"\n'
                 f'gds    = "$build/{name}/{revision}/final.gds"\nlib    = {{ {libs} }}\n'
                 f'report = "$build/signoff/{name}{suffix}-{revision}/report.json"\n')
    return text


def render(level, suffix, budget):
    title, period = GRADES[suffix]

    def outside(share):
        return floor_ns(period - budget["setup_uncertainty"] - budget["late_derate"] * share)

    head = ("# " + "=" * 76 + "\n"
            f"# {level}{suffix}.grade.toml : modes and port budgets, {title}\n"
            "# " + "=" * 76 + "\n"
            "# generated by scripts/gen_grades.py from constraints/rsq_budget.sdc; do not edit\n\n")
    if level == "rsq_bank":
        ports = bank(budget, outside)
    elif level == "rsq_probe":
        ports = probe(budget, outside)
    else:
        ports = top(budget, period, suffix)
    return head + modes(level, period) + "# ---- port budgets of the level's own constraints\n" + ports


def main():
    check = "--check" in sys.argv[1:]
    budget = read_budget()
    differ = []
    for level in ("rsq_bank", "rsq_probe", "rsq_top"):
        for suffix in GRADES:
            path = f"signoff/{level}{suffix}.grade.toml"
            text = render(level, suffix, budget)
            if check:
                try:
                    with open(path) as handle:
                        same = handle.read() == text
                except OSError:
                    same = False
                if not same:
                    differ.append(path)
            else:
                with open(path, "w") as handle:
                    handle.write(text)
    if differ:
        print("gen_grades: not as generated: " + " ".join(differ))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
