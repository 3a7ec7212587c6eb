"""Netlist preparation for simulation beside the RTL"""

import re
import sys


def main():
    path = sys.argv[1]
    with open(path) as source:
        text = source.read()

    # Rename the top, so that the RTL's hanoi_chest can sit in the same bench
    text, tops = re.subn(r"^module hanoi_chest \(", "module hanoi_chest_netlist (", text, flags=re.M)
    if tops != 1:
        sys.exit(f"prepare_netlist: {path} has {tops} hanoi_chest modules, 1 expected")

    # Give a suffix to instances named like a net
    # Verilator refuses an instance and a net of one name, and the placer names its buffers after their nets.
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\S+)\s*;", text, flags=re.M))
    instance = re.compile(r"^( [A-Za-z_][A-Za-z0-9_]* )(\S+)(\s+\()", flags=re.M)
    counts = {"instances": 0, "renamed": 0}

    def rename(match):
        counts["instances"] += 1
        if match.group(2) not in nets:
            return match.group(0)
        counts["renamed"] += 1
        return match.group(1) + match.group(2) + "_cell" + match.group(3)

    text = instance.sub(rename, text)
    with open(path, "w") as target:
        target.write(text)
    print(f"prepare_netlist: {counts['instances']} instances, {counts['renamed']} renamed apart from their nets")


if __name__ == "__main__":
    main()
