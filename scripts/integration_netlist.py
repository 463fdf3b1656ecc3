#!/usr/bin/env python3
"""Netlist of one quad beside one SerDes."""

import argparse
import re
import sys
from pathlib import Path


def serdes_ports(path):
    """Direction, range and name of each port of the black box."""
    text = Path(path).read_text()
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not module:
        raise SystemExit(f"integration netlist: no module in {path}")
    ports = re.findall(r"(input|output)\s+wire\s+(\[\d+:\d+\])?\s*(\w+)", module.group(2))
    return module.group(1), ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--serdes", required=True, help="Verilog black box of the SerDes")
    parser.add_argument("--quad-cell", default="ecrins_spl")
    parser.add_argument("--top", default="quad_phy_pair")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cell, ports = serdes_ports(args.serdes)
    if not ports:
        print(f"integration netlist: FAIL, {args.serdes} declares no ports")
        return 1

    # Join every SerDes port to the quad pin of the same name
    lines = [f"// One quad and one SerDes, joined pin to pin", f"module {args.top} ();"]
    for _direction, bits, name in ports:
        lines.append(f"  wire {bits + ' ' if bits else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for _direction, _bits, name in ports)
    lines += ["", f"  {cell} u_serdes (", connections, "  );", "",
              f"  {args.quad_cell} u_quad (", connections, "  );", "endmodule", ""]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines))
    print(f"integration netlist: {len(ports)} ports of {cell} joined to {args.quad_cell} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
