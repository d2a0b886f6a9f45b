#!/usr/bin/env python3
# ------------------------------------------------------------------
# strip_ports.py    Netlist copy with output ports made internal
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


def strip(text, top, ports):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError(f"module {top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Declarations keep their range as wires
    for port in ports:
        pattern = rf"(^\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;"
        text, count = re.subn(pattern, rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            raise ValueError(f"no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist, with some output ports turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", nargs="+", required=True)
    args = parser.parse_args()
    try:
        text = strip(Path(args.netlist).read_text(), args.top, args.ports)
    except (OSError, ValueError) as error:
        print(f"strip_ports: {error}")
        return 1
    Path(args.copy).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
