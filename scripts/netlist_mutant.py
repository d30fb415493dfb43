"""Usage: python3 scripts/netlist_mutant.py cut|loop NETLIST MUTANT INSTANCE [PIN]

cut ties PIN of INSTANCE low; loop feeds a flop's QN back to its D, so that
it has no reset. INSTANCE must match exactly one instance, with * as the only
wildcard and backslashes ignored.
"""
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+|[\w$]+)\s*\(\s*(\..*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    kind, netlist, mutant, pattern = sys.argv[1:5]
    pin = sys.argv[5] if len(sys.argv) > 5 else "D"
    text = open(netlist).read()

    wanted = re.compile(re.escape(pattern.replace("\\", "")).replace(r"\*", ".*") + "$")
    found = [match for match in INSTANCE.finditer(text) if wanted.match(match.group(3).lstrip("\\"))]
    if len(found) != 1:
        sys.exit(f"netlist_mutant: {pattern} matches {len(found)} instances")
    match = found[0]
    pins = {name: net for name, net in CONNECTION.findall(match.group(4))}
    if pin not in pins:
        sys.exit(f"netlist_mutant: {match.group(3)} has no pin {pin}")

    source = "1'b0" if kind == "cut" else pins["QN"].strip()
    body = CONNECTION.sub(lambda item: f".{pin}({source})" if item.group(1) == pin else item.group(0), match.group(4))
    open(mutant, "w").write(text[:match.start(4)] + body + text[match.end(4):])
    print(f"netlist_mutant: {kind} {match.group(3).strip()} {pin} ({pins[pin].strip()} -> {source})")


if __name__ == "__main__":
    main()
