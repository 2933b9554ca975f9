"""Copy a structural netlist with some ports of its top turned into inner wires."""
import argparse
import re
import sys


def drop_ports(text, top, ports):
    match = re.search(r"\bmodule\s+(\\?%s)\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not match:
        sys.exit("module %s not found" % top)
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("no port %s on %s" % (" ".join(missing), top))
    kept = ", ".join(name for name in names if name not in ports)
    head = "module %s(%s);" % (match.group(1), kept)

    end = text.index("endmodule", match.end())
    body = text[match.end():end]
    for port in ports:
        body, count = re.subn(
            r"\b(output|inout)\b(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
            r"wire\2%s;" % port,
            body,
        )
        if count != 1:
            sys.exit("declaration of %s not found" % port)
    return text[:match.start()] + head + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as target:
        target.write(drop_ports(text, args.top, args.port))


if __name__ == "__main__":
    main()
