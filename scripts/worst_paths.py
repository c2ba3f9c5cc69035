#!/usr/bin/env python3
"""Worst setup paths of a sign-off run, by unit."""

import argparse
import pathlib
import sys

UNITS = {
    "u_inv_engine": "inversion engine",
    "u_slot_params": "slot parameters",
    "u_lane_array": "lane array",
    "u_vector_unit": "vector unit",
    "u_chn_writer": "channel writer",
    "u_smp_buffer": "sample buffer",
    "u_frame_seq": "frame sequencer",
    "u_slot_queue": "slot queue",
    "u_mbist": "MBIST",
    "u_fusion": "fusion node",
    "u_out_buffer": "output buffer",
    "u_issue_ctrl": "issue control",
    "u_gain_unit": "gain unit",
    "u_apb_regs": "APB registers",
    "u_apb_bridge": "APB bridge",
    "u_tap": "TAP",
    "u_antenna_dist": "antenna distribution",
    "u_slot_list": "slot list",
}


class Failure(Exception):
    pass


def unit(name, ports):
    head = name.split(".")[0].split("[")[0].split("/")[0]
    if name in ports or head in ports:
        return "port"
    if head.startswith("u_cluster"):
        return "cluster " + head[len("u_cluster"):]
    if head in UNITS:
        return UNITS[head]
    if "." not in name:
        return "own registers"
    return head


def read_run(folder):
    rows = []
    files = sorted(folder.glob("timing/*/*/sta.tsv"))
    if not files:
        raise Failure(f"no timing/MODE/CORNER/sta.tsv under {folder}")
    for path in files:
        mode, corner = path.parts[-3], path.parts[-2]
        ports = set()
        slacks = []
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if fields[0] == "sdc" and fields[1] in ("set_input_delay", "set_output_delay"):
                for field in fields[2:]:
                    if field.startswith("ports:"):
                        ports.update(field[len("ports:"):].split(","))
            if fields[:2] != ["slack", "max"]:
                continue
            if len(fields) < 7:
                raise Failure(f"{path}:{number}: cannot read the slack line")
            try:
                slack = float(fields[4])
            except ValueError:
                raise Failure(f"{path}:{number}: slack {fields[4]!r} is not a number")
            slacks.append((slack, fields[6], fields[5]))
        if not slacks:
            raise Failure(f"{path} holds no setup slack")
        for slack, start, end in slacks:
            rows.append((slack, mode, corner, start, end, unit(start, ports), unit(end, ports)))
    return rows


def table(title, rows, count):
    print(title)
    print("| slack ps | mode | corner | from | to | startpoint | endpoint |")
    print("|---|---|---|---|---|---|---|")
    for slack, mode, corner, start, end, start_unit, end_unit in rows[:count]:
        print(f"| {1000 * slack:+.1f} | {mode} | {corner} | {start_unit} | {end_unit} | {start} | {end} |")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", nargs="+", type=pathlib.Path, help="sign-off run folders")
    parser.add_argument("--count", type=int, default=10)
    arguments = parser.parse_args()
    try:
        for folder in arguments.run:
            print(f"worst paths: reading {folder}")
            rows = sorted(read_run(folder))
            table(f"{folder.name}: {arguments.count} worst setup endpoints", rows, arguments.count)
            inner = [row for row in rows if row[5] != "port" and row[6] != "port"]
            table(f"{folder.name}: {arguments.count} worst between registers", inner, arguments.count)
    except (Failure, OSError) as error:
        print(f"worst paths: FAIL: {error}")
        return 1
    print("worst paths: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
