#!/usr/bin/env python3
"""Worst port of each interface from the flat port timing of make port-timing: setup at SS and
hold at FF in function mode, and hold at FF in shift mode, in ps."""
import argparse
import re
import sys

GROUPS = [
    ("West reqP_* in", r"req\d_(?!ready)", "input"),
    ("West reqP_ready out", r"req\d_ready", "output"),
    ("West retP_* out", r"ret\d_", "output"),
    ("East xltP_* out", r"xlt\d_(?!ready)", "output"),
    ("East xltP_ready in", r"xlt\d_ready", "input"),
    ("East mem_req_* out", r"mem_req_(?!ready)", "output"),
    ("East mem_req_ready in", r"mem_req_ready", "input"),
    ("East mem_rsp_* in", r"mem_rsp_(?!ready)", "input"),
    ("East mem_rsp_ready out", r"mem_rsp_ready", "output"),
    ("North clk_axi_en in", r"clk_axi_en", "input"),
    ("North register port in", r"axi_", "input"),
    ("North register port out", r"axi_", "output"),
    ("North irq_fault out", r"irq_fault", "output"),
    ("South scan_in in", r"scan_in", "input"),
    ("South scan_out out", r"scan_out", "output"),
    ("South resets, maximum delay", r"rst_(axi_)?n", "input"),
]


def read(path):
    rows = []
    try:
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                rows.append((fields[1], fields[2], fields[3], float(fields[4])))
    except (OSError, ValueError, IndexError) as error:
        sys.exit(f"port_summary: {path}: {error}")
    if not rows:
        sys.exit(f"port_summary: {path}: no port lines")
    return rows


def worst(rows, pattern, direction, check):
    found = [slack for name, kind, side, slack in rows
             if re.match(pattern, name) and kind == direction and side == check]
    return min(found) if found else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ports", help="folder of make port-timing's tables")
    arguments = parser.parse_args()
    setup = read(f"{arguments.ports}/func_SS.tsv")
    hold = read(f"{arguments.ports}/func_FF.tsv")
    shift = read(f"{arguments.ports}/shift_FF.tsv")
    print(f"{'Interface':<30} {'setup':>9} {'hold':>9} {'shift hold':>11}")
    for name, pattern, direction in GROUPS:
        cells = [worst(setup, pattern, direction, "max"), worst(hold, pattern, direction, "min"),
                 worst(shift, pattern, direction, "min")]
        if cells[0] is None:
            sys.exit(f"port_summary: no setup figure for {name}")
        text = [f"{value:+.1f}" if value is not None else "not timed" for value in cells]
        print(f"{name:<30} {text[0]:>9} {text[1]:>9} {text[2]:>11}")


if __name__ == "__main__":
    main()
