#!/usr/bin/env python3
"""Run the CI stages, independent ones in parallel, and print 'N passed, N failed'."""

import os
import signal
import subprocess
import sys
import threading
import time
from contextlib import nullcontext

ROOT = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
LOGS = os.path.join(ROOT, "build", "ci")

# Name, command, stages it needs first, heavy, timeout in minutes, exit codes that pass
STAGES = [
    ("lint", ["make", "lint"], [], False, 10, {0}),
    ("pin-plan", ["make", "pin-check"], [], False, 5, {0}),
    ("unit", ["make", "unit"], [], False, 30, {0}),
    ("fifo-stream", ["make", "-C", "tb", "unit-async_fifo_stream"], [], False, 20, {0}),
    ("model-test", ["make", "model-test"], [], False, 30, {0}),
    ("model-build", ["make", "model-build"], [], False, 30, {0}),
    # The MDIO PHY model against its own malformed frames, and the MDIO
    # masters of the whole image through the register bus
    ("mdio-phy", ["make", "-C", "tb/dev/host", "mdio_phy"], [], False, 10, {0}),
    ("mdio", ["make", "-C", "tb/dev/host", "mdio"], [], True, 30, {0}),
    # The mask unit at the testbench grid and at the product grid
    ("mask-control", ["make", "-C", "tb/dev/host", "mask_control", "mask_control_product"], [], False, 15, {0}),
    ("smoke", ["make", "smoke"], [], True, 60, {0}),
    # After smoke, which builds the golden testbench that these reuse
    ("boot-cases", ["make", "boot-cases"], ["~smoke"], True, 30, {0}),
    ("preload", ["tests/run_case.sh", "preload"], ["~smoke"], True, 30, {0}),
    # Two of the mask scenes, about 5 min of simulation together. The
    # others run in the coverage run (tb/Makefile MASK_CASES).
    ("mask-load", ["tests/run_case.sh", "mask_load"], ["~smoke"], True, 30, {0}),
    ("mask-pll-loss", ["tests/run_case.sh", "mask_pll_loss"], ["~smoke"], True, 10, {0}),
    ("synth", ["make", "synth"], [], True, 60, {0}),
    # Full-size place and route is a release target. CI places the link
    # receiver on its own pins, which runs the same tools on the same device.
    ("link-pins", ["flow/ooc/link.sh"], [], False, 15, {0}),
    ("link-pins-grade7", ["env", "SPEED=7", "flow/ooc/link.sh"], [], False, 15, {0}),
    # The whole image through the packer, and the registers of the SDRAM and
    # RGMII pins checked in their I/O cells, one stage per interface so that
    # a known miss on one cannot hide a new one on the other
    ("pack", ["make", "packed"], ["synth"], False, 15, {0}),
    ("io-rgmii", ["make", "io-registers", "IO_GROUP=rgmii"], ["pack"], False, 5, {0}),
    ("io-sdram", ["make", "io-registers", "IO_GROUP=sdram"], ["pack"], False, 5, {0}),
    ("io-planted", ["make", "io-registers-planted"], ["pack"], False, 10, {0}),
    ("worst-paths", ["make", "worst-paths-test"], [], False, 10, {0}),
    ("route-congestion", ["make", "route-congestion-test"], [], False, 5, {0}),
    # Three cases of the link eye testbench side by side, the full sweep is
    # make -C tb/dev/infra link_eye_sweep
    ("link-eye", ["make", "-C", "tb/dev/infra", "link_eye"], [], True, 15, {0}),
    # Both SDRAM buses at their pins: READ to WRITE turns checked by the part
    # model, and reads held at the crossing's stop level
    ("sdram-pins", ["make", "-C", "tb/dev/sdram", "pins"], [], False, 10, {0}),
    # The binner's developer testbench with sweeps past the cap of eight at
    # full rate
    ("binner-cap", ["make", "-C", "tb/dev/front", "sweep_binner_cap"], [], False, 10, {0}),
    # The normalizer's mask against the specification's rules
    ("normalizer-mask", ["make", "-C", "tb/dev/front", "normalizer_mask", "normalizer_mask_late_clutter"],
     [], False, 10, {0}),
    # The binner's bounded check over 48 cycles, and its planted faults
    ("binner-bmc", ["make", "-C", "formal/binner"], [], False, 15, {0}),
    # After smoke, so that its testbench build can be reused
    ("faults-quick", ["make", "faults-quick"], ["~smoke"], True, 120, {0}),
]
# Stages that are known to fail, each with its reason. A listed stage that
# fails is reported as a known miss, and one that passes fails CI until it is
# taken off the list, so the list cannot go stale.
KNOWN_MISSES = os.path.join(ROOT, "tests", "known_misses.txt")

HEAVY_SLOTS = 2
TOTAL_SLOTS = 4
DEADLINE_MINUTES = 175


def known_misses():
    misses = {}
    if not os.path.exists(KNOWN_MISSES):
        return misses
    stage_names = {stage[0] for stage in STAGES}
    with open(KNOWN_MISSES) as listing:
        for number, line in enumerate(listing, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, _, reason = line.partition(" ")
            if name not in stage_names or not reason.strip():
                sys.exit(f"ci: {KNOWN_MISSES}:{number}: not a stage name followed by a reason: {line}")
            misses[name] = reason.strip()
    return misses


def main():
    misses = known_misses()
    os.makedirs(LOGS, exist_ok=True)
    heavy = threading.Semaphore(HEAVY_SLOTS)
    total = threading.Semaphore(TOTAL_SLOTS)
    done = {}
    finished = threading.Condition()
    start_all = time.time()

    def run(stage):
        name, command, needs, is_heavy, minutes, passing = stage
        # A need written as "~stage" only orders the two, it does not need a pass
        names = [n.lstrip("~") for n in needs]
        with finished:
            finished.wait_for(lambda: all(n in done for n in names))
            blocked = [n for n in needs if not n.startswith("~") and not done[n][0]]
        log_path = os.path.join(LOGS, f"{name}.log")
        if blocked:
            with open(log_path, "w") as log:
                log.write(f"not run, because {', '.join(blocked)} failed\n")
            result = (False, 0.0, f"not run, {', '.join(blocked)} failed")
        else:
            with (heavy if is_heavy else nullcontext()), total:
                left = DEADLINE_MINUTES * 60 - (time.time() - start_all)
                began = time.time()
                with open(log_path, "w") as log:
                    # Own process group, so a time-out also stops the tools make started
                    process = subprocess.Popen(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT,
                                               start_new_session=True)
                    try:
                        status = process.wait(timeout=max(1, min(minutes * 60, left)))
                        note = f"exit {status}"
                    except subprocess.TimeoutExpired:
                        os.killpg(process.pid, signal.SIGKILL)
                        process.wait()
                        status, note = None, "timed out"
                ok = status in passing
                result = (ok, time.time() - began, note)
        with finished:
            done[name] = result
            finished.notify_all()
        ok, seconds, note = result
        print(f"ci: {name:<14} {'PASS' if ok else 'FAIL'} ({note}, {seconds:.0f} s)", flush=True)
        if not ok:
            with open(log_path) as log:
                tail = log.read().splitlines()[-15:]
            for line in tail:
                print(f"ci:   | {line}", flush=True)

    threads = [threading.Thread(target=run, args=(stage,)) for stage in STAGES]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    passed = failed = missed = 0
    for name, (ok, _, _) in done.items():
        if name in misses and not ok:
            missed += 1
            print(f"ci: {name:<14} known miss: {misses[name]}")
        elif name in misses:
            failed += 1
            print(f"ci: {name:<14} passes but is listed in tests/known_misses.txt, take it off the list")
        elif ok:
            passed += 1
        else:
            failed += 1
    print(f"ci: logs in {os.path.relpath(LOGS, ROOT)}, {time.time() - start_all:.0f} s in all")
    print(f"ci: {missed} known misses, listed with their reasons in tests/known_misses.txt")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
