#!/usr/bin/env python3
import re
import sys

T0 = re.compile(r"\(T0 (\d+)\)")


# WINDOW
# The trace started at the window's start and ended at its end, and Verilator counted
# the time before the start as T0 of every net. That time is taken out.
def window(source, target, from_ns, to_ns):
    from_ps, to_ps = round(1000 * from_ns), round(1000 * to_ns)
    nets = 0
    duration = None
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
                if abs(duration - to_ps) > 1000:
                    return f"the trace lasts {duration} ps and the window ends at {to_ps} ps"
                line = f"(DURATION {to_ps - from_ps})\n"
            elif "(T0 " in line:
                low = int(T0.search(line).group(1)) - from_ps
                if low < 0:
                    return f"a net is low for less than the time before the window: {line.strip()}"
                line = T0.sub(f"(T0 {low})", line)
                nets += 1
            writing.write(line)
    if duration is None or not nets:
        return f"no DURATION or no net in {source}"
    print(f"Run virus: window {from_ns:.1f} to {to_ns:.1f} ns, {nets} nets")
    return None


if __name__ == "__main__":
    problem = window(sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4]))
    if problem:
        print(f"Run virus: {problem}")
        sys.exit(1)
