"""Limit between a check's late-only figure and its figure with early arrivals"""
import re
import sys


def figures(log, word):
    found = {}
    for line in open(log):
        match = re.match(r"(ok|FAIL)\s+(.+?):?\s+(?:sinks .*?, )?(?:insertion \S+ ns, )?%s (-?[0-9.]+) ns.*?late only (-?[0-9.]+)" % word, line)
        if not match or "(no limits)" in line:
            continue
        status, name, figure, late_only = match.groups()
        found[" ".join(name.split())] = (status, float(figure), float(late_only), line)
    if not found:
        sys.exit(f"{log}: no {word} line with a late-only figure")
    return found


def main():
    command, log, word = sys.argv[1:4]
    found = figures(log, word)
    if command == "pick":
        name, (status, figure, late_only, line) = max(found.items(), key=lambda item: item[1][1] - item[1][2])
        # Figures are printed to 1 ps
        if figure - late_only < 0.004:
            sys.exit(f"{log}: no line where the {word} and the late-only figure differ by 4 ps")
        print(f"{name}\t{(figure + late_only) / 2:.4f}")
    elif command == "verify":
        name, limit = sys.argv[4], float(sys.argv[5])
        if name not in found:
            sys.exit(f"{log}: no {word} line for {name}")
        status, figure, late_only, line = found[name]
        if status != "FAIL" or not late_only <= limit < figure:
            sys.exit(f"{log}: expected {name} to fail on {word} {figure} over {limit} with late only {late_only}:\n{line}")
        print(f"{name}: {word} {figure:.3f} ns fails a limit of {limit:.4f} ns that late only, {late_only:.3f} ns, passes")
    else:
        sys.exit(f"unknown command {command}")


main()
