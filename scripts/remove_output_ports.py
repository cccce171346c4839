#!/usr/bin/env python3
"""Turn output ports of a netlist's top module into plain wires.

Equivalence checking compares the shard without its scan outputs, which
the RTL ties low and the flow rewires to the chains.
"""
import re
import sys


def remove_ports(text, top, ports):
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit(f"remove_output_ports: no module {top}")
    header_end = text.index(";", start.end())
    end = text.index("endmodule", header_end)
    header = text[start.end():header_end]
    body = text[header_end:end]

    names = [name.strip() for name in header.rstrip().rstrip(")").split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_output_ports: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body)
        if count != 1:
            sys.exit(f"remove_output_ports: {port} is not declared once as an output")

    return text[:start.end()] + ",\n    ".join(kept) + ")" + body + text[end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: remove_output_ports.py TOP IN.v OUT.v PORT...")
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(remove_ports(text, top, ports))


if __name__ == "__main__":
    main()
