#!/usr/bin/env python3
"""Static IR drop of the four cluster instances, each at its own activity."""

import argparse
import concurrent.futures
import csv
import glob
import gzip
import json
import pathlib
import re
import subprocess
import sys
import threading
import time
import tomllib

import numpy

import ir_map

INSTANCES = ["u_cluster0", "u_cluster1", "u_cluster2", "u_cluster3"]
NETS = ["VDD", "VSS"]


class Failure(Exception):
    pass


def nominal_volts(platform):
    paths = sorted(glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*"))
    if not paths:
        raise Failure(f"no SS Liberty file in {platform}/lib/NLDM")
    opener = gzip.open if paths[0].endswith(".gz") else open
    with opener(paths[0], "rt") as stream:
        match = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", stream.read())
    if match is None:
        raise Failure(f"{paths[0]} states no nom_voltage")
    return float(match[1])


def write_configs(folder, definition):
    """One configuration and design description for each instance, the cluster's own with the instance named."""
    base = pathlib.Path("signoff/mud_cluster.toml").read_text()
    design = json.loads(pathlib.Path("designs/mud_cluster.json").read_text())
    runs = [",".join(word.lstrip("+") for word in plusargs.split()) for plusargs in design["bench"]["plusargs"]]
    workload = tomllib.loads(base)["power"]["workload"]
    if workload not in runs and not any(set(workload.split()) <= set(plusargs.split()) for plusargs in design["bench"]["plusargs"]):
        # A workload that names no run stops the power check, so the run that it abbreviates is named instead.
        matches = [run for run in runs if run.startswith(workload + ",")]
        if len(matches) != 1:
            raise Failure(f"power.workload {workload!r} names none of the bench's runs")
        print(f"ir instances: power.workload {workload!r} names no bench run; the instance runs use {matches[0]!r}")
        base = base.replace(f'workload = "{workload}"', f'workload = "{matches[0]}"')
    configs = {}
    for instance in INSTANCES:
        number = instance[-1]
        design["bench"]["instance"] = f"dut.{instance}"
        json_path = folder / f"mud_cluster_u{number}.json"
        json_path.write_text(json.dumps(design, indent=2) + "\n")
        text = base.replace('design = "designs/mud_cluster.json"', f'design = "{json_path}"')
        if f'design = "{json_path}"' not in text:
            raise Failure("signoff/mud_cluster.toml has no design line to replace")
        if definition:
            text = re.sub(r'^def = ".*"$', f'def = "{definition}"', text, count=1, flags=re.M)
        toml_path = folder / f"mud_cluster_u{number}.toml"
        toml_path.write_text(f"# Cluster sign-off for the IR drop of {instance}, written by scripts/ir_instances.py\n\n" + text)
        configs[instance] = toml_path
    return configs


def wait_for_memory(needed_gb, timeout_s):
    """Wait until the machine has the memory that a power and IR run takes."""
    start = time.time()
    while True:
        with open("/proc/meminfo") as stream:
            fields = dict(line.split(":", 1) for line in stream)
        available = int(fields["MemAvailable"].split()[0]) / 1024 / 1024
        if available >= needed_gb:
            return available
        if time.time() - start > timeout_s:
            raise Failure(f"only {available:.0f} GB free after {timeout_s} s, against {needed_gb} GB needed")
        print(f"ir instances: {available:.0f} GB free, waiting for {needed_gb} GB")
        time.sleep(60)


PRINT_LOCK = threading.Lock()


def run_signoff(config, out, cores, tag):
    command = ["signoff", "run", str(config), "--only", "power,ir", "--out", str(out), "-j", str(cores)]
    with PRINT_LOCK:
        print("ir instances: " + " ".join(command), flush=True)
    with open(f"{out}.log", "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            with PRINT_LOCK:
                print(f"  {tag}: " + line.rstrip(), flush=True)
        return process.wait()


def read_drops(out, volts):
    """Worst drop of each net from the run's report, checked against its voltage file."""
    report_path = out / "report.json"
    if not report_path.exists():
        raise Failure(f"no {report_path}")
    report = json.loads(report_path.read_text())
    checks = report["checks"]
    if "ir" not in checks or checks["ir"]["status"] not in ("pass", "fail"):
        state = checks.get("ir", {}).get("status", "missing")
        raise Failure(f"the ir check of {out} did not run to a figure ({state})")
    power = report["figures"].get("power_mw")
    if power is None:
        raise Failure(f"{report_path} gives no power_mw")
    result = {"power_mw": float(power), "nets": {}}
    items = {item["name"]: item for item in checks["ir"]["items"]}
    for net in NETS:
        item = items.get(f"drop/{net}")
        if item is None:
            raise Failure(f"{report_path} has no item drop/{net}")
        match = re.match(r"\s*(-?[\d.]+)\s*%", item["text"])
        if match is None:
            raise Failure(f"unreadable item drop/{net}: {item['text']}")
        share = float(match[1])
        path = out / "ir" / f"{net}.voltage.csv"
        if not path.exists():
            raise Failure(f"no {path}")
        nominal = volts if net == "VDD" else 0.0
        points = []
        with open(path) as stream:
            for row in csv.DictReader(stream):
                if not row.get("Instance"):
                    continue
                try:
                    points.append((float(row["X location"]), float(row["Y location"]),
                                   abs(float(row["Voltage"]) - nominal)))
                except (KeyError, ValueError) as error:
                    raise Failure(f"unreadable row in {path}: {row}") from error
        if not points:
            raise Failure(f"{path} gives no instance voltages")
        worst = max(drop for _, _, drop in points)
        own = 100 * worst / volts
        if abs(own - share) > max(0.01, 0.02 * share):
            raise Failure(f"{path} gives {own:.3f}% for {net}, the report {share:.3f}%")
        result["nets"][net] = {"share": share, "mv": 1e3 * worst, "points": numpy.array(points)}
    return result


def top_drops(out):
    """Each net's drop at the top, from the top's own sign-off run."""
    path = out / "report.json"
    if not path.exists():
        raise Failure(f"no {path}")
    checks = json.loads(path.read_text())["checks"]
    if "ir" not in checks or checks["ir"]["status"] not in ("pass", "fail"):
        raise Failure(f"the ir check of {out} did not run to a figure")
    drops = {}
    for item in checks["ir"]["items"]:
        match = re.match(r"drop/(\w+)$", item["name"])
        figure = re.match(r"\s*(-?[\d.]+)\s*%", item["text"])
        if match and figure:
            drops[match[1]] = float(figure[1])
    if set(drops) != set(NETS):
        raise Failure(f"{path} gives drops for {sorted(drops)}, not for {NETS}")
    return drops


def top_instance_drops(out, volts):
    """Each net's drop of the top grid at each cluster instance, from the top's own sign-off run."""
    drops = {}
    for net in NETS:
        path = out / "ir" / f"{net}.voltage.csv"
        if not path.exists():
            raise Failure(f"no {path}")
        nominal = volts if net == "VDD" else 0.0
        with open(path) as stream:
            for row in csv.DictReader(stream):
                if row.get("Instance") in INSTANCES:
                    try:
                        drop = abs(float(row["Voltage"]) - nominal)
                    except (KeyError, ValueError) as error:
                        raise Failure(f"unreadable row in {path}: {row}") from error
                    key = (row["Instance"], net)
                    drops[key] = max(drops.get(key, 0.0), drop)
        missing = [instance for instance in INSTANCES if (instance, net) not in drops]
        if missing:
            raise Failure(f"{path} has no point of {', '.join(missing)}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=pathlib.Path, required=True, help="analysis folder")
    parser.add_argument("--pictures", type=pathlib.Path, required=True, help="folder of the IR maps")
    parser.add_argument("--def", dest="definition", help="layout to judge in place of the cluster's final DEF")
    parser.add_argument("--only", nargs="+", choices=INSTANCES, default=INSTANCES)
    parser.add_argument("--judge-only", action="store_true", help="judge earlier runs without running again")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    parser.add_argument("--cores", type=int, default=4)
    parser.add_argument("--memory-gb", type=float, default=14.0)
    parser.add_argument("--wait-s", type=int, default=3600)
    parser.add_argument("--parallel", type=int, default=2, help="instances run at once, each with --cores")
    parser.add_argument("--top", type=pathlib.Path, help="a sign-off run of the top, for the split of the limit")
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)

    limits = tomllib.loads(pathlib.Path("signoff/mud_cluster.limits.toml").read_text())
    limit = float(limits["limits"]["ir_drop_pct"])
    volts = nominal_volts(args.platform)
    folder = args.out / "ir"
    folder.mkdir(parents=True, exist_ok=True)
    configs = write_configs(folder, args.definition)
    print(f"ir instances: limit {limit}% of {volts} V, configurations in {folder}")

    # run the instances, --parallel at a time
    # Each run waits, when it starts, until the machine has the memory that it takes.
    start_lock = threading.Lock()

    def run_one(instance):
        out = args.out / f"ir_u{instance[-1]}"
        if not args.judge_only:
            # The next start waits a minute, so that it sees this run's memory.
            start_lock.acquire()
            try:
                available = wait_for_memory(args.memory_gb, args.wait_s)
            except Failure:
                start_lock.release()
                raise
            threading.Timer(60, start_lock.release).start()
            with PRINT_LOCK:
                print(f"ir instances: {instance}, {available:.0f} GB free")
            process_start = time.time()
            status = run_signoff(configs[instance], out, args.cores, instance)
            with PRINT_LOCK:
                print(f"ir instances: {instance} run ended with {status} after {time.time() - process_start:.0f} s")
        return read_drops(out, volts)

    failures = []
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.parallel)) as pool:
        futures = {instance: pool.submit(run_one, instance) for instance in args.only}
        for instance in args.only:
            try:
                results[instance] = futures[instance].result()
                picture = args.pictures / f"ir_{instance}.png"
                ir_map.draw(results[instance], instance, 1.25 * limit, picture, volts, factor=1.25)
                print(f"ir instances: {instance} map in {picture}")
            except Failure as failure:
                print(f"FAIL: {instance}: {failure}")
                failures.append(instance)

    # judge each instance against the limit
    print(f"\n{'instance':<12} {'power':>9} {'VDD drop':>15} {'VSS drop':>15} {'limit':>7}")
    for instance, result in results.items():
        nets = result["nets"]
        verdict = "pass" if all(nets[net]["share"] <= limit for net in NETS) else "FAIL"
        print(f"{instance:<12} {result['power_mw']:6.1f} mW "
              + " ".join(f"{nets[net]['share']:5.3f}% {nets[net]['mv']:5.2f} mV" for net in NETS)
              + f" {limit:6.2f}%  {verdict}")
        if verdict != "pass":
            failures.append(instance)

    # compare both levels with their shares at 1.25 times peak power
    # The locked limits are the shares divided by 1.25, so the shares are judged here on scaled drops.
    if args.top and results:
        try:
            top = top_drops(args.top)
        except Failure as failure:
            print(f"FAIL: top: {failure}")
            failures.append("top")
        else:
            # each instance with the top grid's drop at its own pins, per net
            try:
                at_pins = top_instance_drops(args.top, volts)
            except Failure as failure:
                print(f"FAIL: top: {failure}")
                failures.append("top")
                at_pins = {}
            if at_pins:
                print(f"\n{'instance':<12} {'net':<4} {'top':>8} {'own':>8} {'sum':>8} {'at 1.25 x':>10} {'limit':>7}")
            for instance, result in results.items():
                for net in NETS:
                    if (instance, net) not in at_pins:
                        continue
                    top_mv = 1e3 * at_pins[(instance, net)]
                    own_mv = result["nets"][net]["mv"]
                    scaled = 1.25 * (top_mv + own_mv)
                    share = 100 * scaled / (1e3 * volts)
                    verdict = "pass" if share <= 3.0 else "FAIL"
                    print(f"{instance:<12} {net:<4} {top_mv:5.2f} mV {own_mv:5.2f} mV {top_mv + own_mv:5.2f} mV "
                          f"{scaled:6.2f} mV {share:5.2f}% of 3%  {verdict}")
                    if verdict != "pass":
                        failures.append(instance)
            cluster = {net: max(result["nets"][net]["share"] for result in results.values()) for net in NETS}
            try:
                picture = args.pictures / "ir_mud_top.png"
                ir_map.draw(read_drops(args.top, volts), "mud_top", 2.0, picture, volts, factor=1.25, frame="die",
                            bin_um=5.0)
                print(f"ir instances: mud_top map in {picture}")
            except Failure as failure:
                print(f"FAIL: top map: {failure}")
                failures.append("top")
            print(f"\n{'level':<12} {'net':<4} {'at peak':>8} {'at 1.25 x':>10} {'share':>6}")
            for net in NETS:
                print(f"{'mud_cluster':<12} {net:<4} {cluster[net]:7.3f}% {1.25 * cluster[net]:9.3f}% {1.0:5.1f}%")
                print(f"{'mud_top':<12} {net:<4} {top[net]:7.3f}% {1.25 * top[net]:9.3f}% {2.0:5.1f}%")
                print(f"{'both':<12} {net:<4} {cluster[net] + top[net]:7.3f}% "
                      f"{1.25 * (cluster[net] + top[net]):9.3f}% {3.0:5.1f}%")
    if failures or len(results) != len(args.only):
        print(f"ir instances: FAIL ({', '.join(sorted(set(failures)))})")
        return 1
    print("ir instances: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
