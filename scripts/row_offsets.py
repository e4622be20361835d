#!/usr/bin/env python3
# ==============================================================================
# row_offsets.py    bump offsets and estimated drop of each lane in a row
# ==============================================================================
# The module places eight lanes in a row, each lane's east edge against the
# next, under one bump array of 50 um pitch whose rails alternate, so the
# array repeats every 100 um along the row. One lane stands on the bumps as
# built; every other lane sees the array shifted by its distance from that
# lane, modulo 100 um. This script gives each lane's shift (east, 0 to
# 100 um) and an estimate of its workload drop from the ratios to nominal of
# the bump studies already run (integration notes, sections 4.3, 9.3 and
# 12.3), interpolated linearly between the shifts studied: 0, 12.5 and 25 um
# east, 50 um east (rails swapped) and 100 um (the array as built again).
# Between 50 and 100 um nothing was studied, so a lane there gets no
# estimate. No new run is made. It prints the integration notes' table:
#
#   scripts/row_offsets.py

import math

LANES = 8
PERIOD = 100.0
LIMIT = 2.4

# Ratio of the drop to nominal at each east shift studied, (VDD, VSS), and
# the build's signed-off drop in % (run of release 2.0 or 2.1).
BUILDS = {
    "dmttx": {
        "width": 193.968,
        "drop": (1.14, 1.35),
        "run": "signoff-20",
        "study": "ir-02",
        "ratios": {0.0: (1.0, 1.0), 12.5: (1.66 / 1.72, 2.10 / 2.05), 25.0: (2.03 / 1.72, 2.56 / 2.05),
                   50.0: (1.50 / 1.72, 2.12 / 2.05)},
    },
    "dmttx4": {
        "width": 212.112,
        "drop": (1.73, 2.03),
        "run": "signoff-21",
        "study": "ir-03",
        "ratios": {0.0: (1.0, 1.0), 12.5: (1.92 / 2.12, 2.29 / 2.11), 25.0: (2.08 / 2.12, 2.75 / 2.11),
                   50.0: (1.60 / 2.12, 2.27 / 2.11)},
    },
    "dmttx4_1250": {
        "width": 212.112,
        "drop": (2.14, 2.38),
        "run": "signoff-22",
        "study": "ir_bumps of signoff-22",
        "ratios": {0.0: (1.0, 1.0), 12.5: (2.32 / 2.14, 2.54 / 2.38), 25.0: (2.76 / 2.14, 3.08 / 2.38),
                   50.0: (2.27 / 2.14, 2.35 / 2.38)},
    },
}


def shift_of(lane, width, reference):
    """East shift of the array seen by a lane, counted from the lane placed as built."""
    return ((reference - lane) * width) % PERIOD


def ratio(shift, ratios):
    """Linear between studied shifts; None where the nearest studied shifts lie 50 um apart."""
    points = sorted(ratios.items()) + [(PERIOD, ratios[0.0])]
    for (x0, r0), (x1, r1) in zip(points, points[1:]):
        if x0 <= shift <= x1 + 1e-9:
            if x1 - x0 > 25.0 + 1e-9 and not (math.isclose(shift, x0) or math.isclose(shift, x1)):
                return None
            t = (shift - x0) / (x1 - x0)
            return tuple(a + t * (b - a) for a, b in zip(r0, r1))
    raise ValueError(shift)


def best_reference(build):
    """The lane placed as built that leaves the fewest lanes unestimated, then the lowest worst drop."""
    def score(reference):
        worst, missing = 0.0, 0
        for lane in range(LANES):
            found = ratio(shift_of(lane, build["width"], reference), build["ratios"])
            if found is None:
                missing += 1
            else:
                worst = max(worst, max(d * r for d, r in zip(build["drop"], found)))
        return missing, worst
    return min(range(LANES), key=score)


def main():
    for name, build in BUILDS.items():
        reference = best_reference(build)
        print(f"{name}: width {build['width']} um, drop {build['drop'][0]} / {build['drop'][1]}% "
              f"(run {build['run']}), ratios of {build['study']}, lane {reference + 1} placed as built")
        print("=====  ==========  ==========  ==========  ========")
        print("Lane   Shift east  VDD (%)     VSS (%)     Limit")
        print("=====  ==========  ==========  ==========  ========")
        for lane in range(LANES):
            shift = shift_of(lane, build["width"], reference)
            found = ratio(shift, build["ratios"])
            if found is None:
                vdd = vss = "not studied"
                verdict = "unknown"
            else:
                vdd_value, vss_value = (d * r for d, r in zip(build["drop"], found))
                vdd, vss = f"{vdd_value:.2f}", f"{vss_value:.2f}"
                verdict = "over" if max(vdd_value, vss_value) > LIMIT else "within"
            print(f"{lane + 1:<5}  {shift:6.1f} um   {vdd:<10}  {vss:<10}  {verdict}")
        print("=====  ==========  ==========  ==========  ========")
        print()


if __name__ == "__main__":
    main()
