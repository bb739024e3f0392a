#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drop_ports.py  Netlist copy without the named top outputs
# ------------------------------------------------------------------------------
"""Usage: drop_ports.py TOP PORT[,PORT..] IN.v OUT.v

The ports leave the top module's header and become plain wires, so that the
equivalence check compares a netlist whose scan outputs the RTL lacks."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    top, ports, source, target = sys.argv[1], sys.argv[2].split(","), sys.argv[3], sys.argv[4]
    text = open(source).read()

    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top} in {source}")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {', '.join(missing)} not in the ports of {top}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(2)] + kept + text[header.end(2):]

    body_start = header.start(2) + len(kept)
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = declaration.subn(lambda match: "wire" + match.group(1) + port + ";", body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port} in {top}")
    text = text[:body_start] + body + text[body_end:]

    with open(target, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
