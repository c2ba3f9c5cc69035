#!/usr/bin/env python3
"""Run each bench run of a sign-off bench folder twice more, one at a time, and compare the logs.

Usage: bench_repeat.py SIGNOFF_RUN_FOLDER

The folder is that of a sign-off run that ran the bench (its bench/ holds a run.NAME.log and its .cmd
for each run). Each command is run twice in turn, and the run passes when both copies print BENCH PASS and
no BENCH FAIL, and equal the sign-off log line for line, leaving out the simulator's closing report of wall and CPU
time. The CPU seconds of each copy are printed, so that runs near a CPU-time limit show. No command
file, a run that fails, a log that differs or a command that cannot start fails the script.
"""

import pathlib
import resource
import subprocess
import sys

TIMING = ("- Verilator: $finish", "- Verilator: cpu", "- S i m u l a t i o n")


def kept(text):
    return [line for line in text.splitlines() if not line.startswith(TIMING)]


def main():
    if len(sys.argv) != 2:
        print(__doc__.splitlines()[2], file=sys.stderr)
        return 2
    bench = pathlib.Path(sys.argv[1]) / "bench"
    commands = sorted(bench.glob("run.*.log.cmd"))
    if not commands:
        print(f"bench repeat: FAIL, no run command in {bench}")
        return 1
    failed = 0
    for cmd in commands:
        name = cmd.name[len("run."):-len(".log.cmd")]
        log = cmd.with_suffix("")
        if not log.exists():
            print(f"bench repeat: FAIL {name}: no sign-off log {log}")
            failed += 1
            continue
        reference = kept(log.read_text(errors="replace"))
        command = cmd.read_text().strip()
        results = []
        for copy in (1, 2):
            before = resource.getrusage(resource.RUSAGE_CHILDREN)
            done = subprocess.run(["bash", "-c", command], capture_output=True, text=True, errors="replace",
                                  timeout=600)
            after = resource.getrusage(resource.RUSAGE_CHILDREN)
            cpu = (after.ru_utime - before.ru_utime) + (after.ru_stime - before.ru_stime)
            lines = kept(done.stdout + done.stderr)
            passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
            problem = None
            if done.returncode != 0 or not passed:
                problem = f"exit {done.returncode}, {'no BENCH PASS' if not passed else 'BENCH PASS'}"
            elif lines != reference:
                first = next((i for i, (a, b) in enumerate(zip(lines, reference)) if a != b),
                             min(len(lines), len(reference)))
                problem = f"log differs from the sign-off log at line {first + 1}"
            results.append((cpu, problem))
        problems = [f"copy {i + 1}: {problem}" for i, (_, problem) in enumerate(results) if problem]
        cpus = " and ".join(f"{cpu:.1f}" for cpu, _ in results)
        if problems:
            failed += 1
            print(f"bench repeat: FAIL {name}: {'; '.join(problems)} (CPU {cpus} s)")
        else:
            print(f"bench repeat: pass {name}: two copies equal to the sign-off log (CPU {cpus} s)")
    print(f"bench repeat: {'FAIL' if failed else 'pass'}, {len(commands) - failed} of {len(commands)} runs repeat")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
