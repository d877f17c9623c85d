# ============================================================================
# views_compare.py : port slacks of the timing model against the block
# ============================================================================
"""Usage: views_compare.py BLOCK.tsv MODEL.tsv [--tolerance NS] [--summary FILE]"""

import argparse
import sys

# In mode func core_rst_n is bounded by set_max_delay -ignore_clock_latency
# inside the block, while a Liberty setup arc counts the clock latency, so
# its setup slack is not compared. Its hold is a false path on both sides,
# and in mode shift the port is held by case analysis.
NOT_COMPARED = {
    ("core_rst_n", "setup"): "set_max_delay -ignore_clock_latency, which a Liberty arc can't carry",
}


def read_slacks(path):
    ports = {}
    clocks = set()
    latencies = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("# latency"):
                latencies[fields[1]] = float(fields[2])
                continue
            if line.startswith("#"):
                continue
            if len(fields) != 4 or fields[1] not in ("input", "output", "clock"):
                sys.exit(f"{path}:{number}: unparsed line: {line.strip()}")
            name, direction, setup, hold = fields
            if direction == "clock":
                clocks.add(name)
                continue
            try:
                ports[name] = (direction, *(None if value == "-" else float(value) for value in (setup, hold)))
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed slack: {line.strip()}")
    if not ports:
        sys.exit(f"{path}: no ports")
    return ports, clocks, latencies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("block")
    parser.add_argument("model")
    parser.add_argument("--tolerance", type=float, default=0.020)
    parser.add_argument("--summary")
    arguments = parser.parse_args()

    block, block_clocks, latencies = read_slacks(arguments.block)
    model, model_clocks, _ = read_slacks(arguments.model)
    failures = []
    if block.keys() != model.keys() or block_clocks != model_clocks:
        missing = sorted(set(block) ^ set(model) | block_clocks ^ model_clocks)
        failures.append(f"ports differ between the block and the model: {' '.join(missing[:10])}")

    worst = {"setup": (0.0, "-"), "hold": (0.0, "-")}
    compared = 0
    left_out = []
    for name in sorted(set(block) & set(model)):
        if block[name][0] != model[name][0]:
            failures.append(f"{name}: {block[name][0]} on the block, {model[name][0]} on the model")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            block_slack = block[name][index]
            model_slack = model[name][index]
            if block_slack is None and model_slack is None:
                continue
            if (name, check) in NOT_COMPARED:
                left_out.append((name, check))
                continue
            if block_slack is None or model_slack is None:
                failures.append(f"{name} {check}: timed on only one side (block {block_slack}, model {model_slack})")
                continue
            difference = model_slack - block_slack
            compared += 1
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, name)
            if abs(difference) > arguments.tolerance:
                failures.append(f"{name} {check}: block {block_slack:.4f} ns, model {model_slack:.4f} ns, "
                                f"difference {difference * 1000:+.1f} ps")
    if not compared:
        failures.append("no port slack compared")

    lines = [
        f"block {arguments.block}",
        f"model {arguments.model}",
        f"checks compared: {compared}, tolerance {arguments.tolerance * 1000:.0f} ps",
        f"worst setup difference: {worst['setup'][0] * 1000:+.1f} ps at {worst['setup'][1]}",
        f"worst hold difference:  {worst['hold'][0] * 1000:+.1f} ps at {worst['hold'][1]}",
    ]
    lines += [f"not compared: {name} {check}, {NOT_COMPARED[name, check]}" for name, check in left_out]
    lines += [f"clock port {name}: timed through its arcs" for name in sorted(block_clocks)]
    lines += [f"mean register arrival of {clock}: {value:.3f} ns" for clock, value in sorted(latencies.items())]
    lines += [f"FAIL {failure}" for failure in failures[:40]]
    if len(failures) > 40:
        lines.append(f"FAIL ... {len(failures) - 40} more")
    lines.append("FAIL" if failures else "PASS")
    print("\n".join(lines))
    if arguments.summary:
        with open(arguments.summary, "w") as file:
            file.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
