#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# remove_ports.py
# Netlist copy with output ports turned into wires
# -----------------------------------------------------------------------------
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST COPY PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    # Port list of the first module
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        sys.exit("remove_ports: no module in %s" % source)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("remove_ports: %s has no port %s" % (source, ", ".join(missing)))
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Declarations
    for port in ports:
        pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port)
        text, count = re.subn(pattern, r"\1wire\g<2>%s;" % port, text, count=1, flags=re.M)
        if count != 1:
            sys.exit("remove_ports: %s declares no output %s" % (source, port))

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
