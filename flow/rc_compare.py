"""Compares the flow's slew and wire capacitance on the global routes with the extraction of the
detailed routes, from the two listings of flow/rc_compare.tcl.

usage: rc_compare.py ESTIMATE.tsv EXTRACTED.tsv LIMIT_PS
"""
import statistics
import sys


def read(path):
    table = {}
    with open(path) as channel:
        next(channel)
        for line in channel:
            name, pins, wire, driver_slew, load_slew, driver = line.rstrip("\n").split("\t")
            table[name] = (int(pins), float(wire), float(driver_slew), float(load_slew), driver)
    return table


def quantiles(values):
    values = sorted(values)
    pick = lambda share: values[min(len(values) - 1, int(share * len(values)))]
    return f"median {pick(0.5):.3f}, 90% {pick(0.9):.3f}, 99% {pick(0.99):.3f}, max {values[-1]:.3f}"


def main():
    estimate = read(sys.argv[1])
    extracted = read(sys.argv[2])
    limit = float(sys.argv[3])
    common = sorted(set(estimate) & set(extracted))
    print(f"nets: {len(estimate)} estimated, {len(extracted)} extracted, {len(common)} in both")

    # wire capacitance
    for low, high in ((1, 5), (5, 20), (20, 1e9)):
        ratios = [extracted[name][1] / estimate[name][1] for name in common
                  if low <= estimate[name][1] < high]
        if ratios:
            print(f"wire capacitance, extracted over estimated, nets of {low} to {high:g} fF estimated "
                  f"({len(ratios)}): {quantiles(ratios)}")
    total_estimate = sum(estimate[name][1] for name in common)
    total_extracted = sum(extracted[name][1] for name in common)
    print(f"wire capacitance in all: {total_estimate:.0f} fF estimated, {total_extracted:.0f} fF extracted "
          f"({total_extracted / total_estimate:.3f})")

    # worst load slew
    for low in (40, 80, 120):
        ratios = [extracted[name][3] / estimate[name][3] for name in common if estimate[name][3] >= low]
        if ratios:
            print(f"worst load slew, extracted over estimated, nets of {low} ps and more estimated "
                  f"({len(ratios)}): {quantiles(ratios)}")
    over = [name for name in common if extracted[name][3] > limit]
    print(f"nets over {limit:g} ps extracted: {len(over)}")
    for margin in (0, 5, 10, 15, 20, 25, 30):
        bound = limit * (1 - margin / 100)
        missed = [name for name in over if estimate[name][3] <= bound]
        repaired = sum(1 for name in common if estimate[name][3] > bound)
        print(f"  slew margin {margin:2d}%: {len(missed)} of them estimated at or below {bound:.0f} ps; "
              f"{repaired} nets estimated above it")

    # named samples
    longest = sorted(common, key=lambda name: -extracted[name][1])[:12]
    ports = [name for name in common if extracted[name][4].count("/") == 0 or estimate[name][4].count("/") == 0]
    broadcast = [name for name in common if name.startswith("probe_ctrl.")]
    samples = [("longest nets", longest),
               ("port nets, worst 8 by extracted slew", sorted(ports, key=lambda n: -extracted[n][3])[:8]),
               ("probe broadcast, worst 8 by extracted slew", sorted(broadcast, key=lambda n: -extracted[n][3])[:8]),
               ("worst 12 by extracted slew", sorted(common, key=lambda n: -extracted[n][3])[:12])]
    for title, names in samples:
        print(f"\n{title}")
        print(f"{'net':52s} {'pins':>4s} {'wire est':>9s} {'wire ext':>9s} {'slew est':>9s} {'slew ext':>9s}")
        for name in names:
            pins, wire_estimate, _, slew_estimate, _ = estimate[name]
            _, wire_extracted, _, slew_extracted, _ = extracted[name]
            print(f"{name[:52]:52s} {pins:4d} {wire_estimate:9.2f} {wire_extracted:9.2f} "
                  f"{slew_estimate:9.1f} {slew_extracted:9.1f}")


if __name__ == "__main__":
    main()
