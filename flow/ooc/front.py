#!/usr/bin/env python3
"""Summary line of one out-of-context run against the unit's resource estimate."""
import json
import re
import sys

# LUTs, EBR and multipliers estimated for each unit in the architecture plan
ESTIMATES = {
    "sweep_binner": (2500, 8, 4),
    "clutter_normalizer": (4000, 12, 8),
    "plot_extractor": (3500, 10, 4),
    "packet_tee": None,
}


def main():
    unit, report_path, log_path, target = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    report = json.load(open(report_path))
    clocks = report["fmax"]
    if "clk" not in clocks:
        sys.exit(f"FAIL {unit}: no fmax for clk in {report_path}")
    achieved = clocks["clk"]["achieved"]
    used = {name: entry["used"] for name, entry in report["utilization"].items()}
    # LUTs are the TRELLIS_COMB cells, carry-chain halves and distributed-RAM
    # LUTs included, so the count is an upper bound on plain LUT4s
    luts = used.get("TRELLIS_COMB", 0)
    flops = used.get("TRELLIS_FF", 0)
    ebr = used.get("DP16KD", 0)
    multipliers = used.get("MULT18X18D", 0)

    # The routed figure in the log is the one that counts, so both must agree
    routed = re.findall(r"Max frequency for clock 'clk': ([0-9.]+) MHz \((PASS|FAIL)", open(log_path).read())
    if not routed:
        sys.exit(f"FAIL {unit}: no routed fmax line in {log_path}")
    routed_mhz, verdict = float(routed[-1][0]), routed[-1][1]

    line = (f"{unit}: fmax {routed_mhz:.1f} MHz ({verdict} at {target:.0f}), "
            f"{luts} LUT, {flops} FF, {ebr} EBR, {multipliers} MULT18X18D")
    estimate = ESTIMATES.get(unit)
    if estimate:
        over = [name for name, value, limit in zip(("LUT", "EBR", "MULT"), (luts, ebr, multipliers), estimate)
                if value > limit]
        line += f", estimate {estimate[0]}/{estimate[1]}/{estimate[2]}"
        line += f", over on {' '.join(over)}" if over else ", within"
    print(line)
    if verdict != "PASS" or routed_mhz < target or abs(routed_mhz - achieved) > 0.5:
        sys.exit(f"FAIL {unit}: routed fmax {routed_mhz:.1f} MHz against {target:.0f} MHz")


if __name__ == "__main__":
    main()
