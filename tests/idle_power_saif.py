#!/usr/bin/env python3
import re
import sys

# Verilator counts toggles and high time from $dumpvars on, but writes the
# whole simulated time as DURATION and puts the time before the window into
# T0. Both are set here to the window, or every density would come out low.
UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6, "s": 1e9}

# Verilator writes a package's variables as a top-level instance of their
# own, which the timer's SAIF reader rejects. Only the bench top is kept.
TOP = "idle_power_top"


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: idle_power_saif.py IN.saif OUT.saif FROM_NS TO_NS")
    source, target = sys.argv[1], sys.argv[2]
    window_ns = float(sys.argv[4]) - float(sys.argv[3])
    if window_ns <= 0:
        sys.exit("idle_power_saif: empty window")

    duration = None
    nets = 0
    skipping = None
    top_found = False
    state = re.compile(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)")
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if skipping is not None:
                if line.rstrip("\n") == " )":
                    skipping = None
                continue
            top = re.match(r"^ \(INSTANCE (\S+)", line)
            if top and top.group(1) != TOP:
                skipping = top.group(1)
                continue
            if top:
                top_found = True
            if line.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us|ms|s)\)", line)
                if not match:
                    sys.exit(f"idle_power_saif: cannot read {line.strip()}")
                duration = round(window_ns / (int(match.group(1)) * UNITS[match.group(2)]))
            elif line.startswith("(DURATION"):
                if duration is None:
                    sys.exit("idle_power_saif: DURATION before TIMESCALE")
                line = f"(DURATION {duration})\n"
            else:
                match = state.search(line)
                if match:
                    high, floating, unknown = (int(match.group(index)) for index in (2, 3, 4))
                    low = duration - high - floating - unknown
                    if low < 0:
                        sys.exit(f"idle_power_saif: high time over the window in {line.strip()}")
                    line = line[:match.start()] + f"(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown})" \
                        + line[match.end():]
                    nets += 1
            writer.write(line)
    if duration is None or nets == 0 or not top_found:
        sys.exit(f"idle_power_saif: no TIMESCALE, no nets or no instance {TOP} in {source}")
    print(f"idle_power_saif: {nets} nets over {window_ns:.0f} ns")


if __name__ == "__main__":
    main()
