#!/usr/bin/env python3
# Netlist copy without some output ports

import re
import sys


def main():
    if len(sys.argv) < 4:
        print("usage: drop_port.py NETLIST COPY PORT...")
        return 1
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as file:
        text = file.read()
    header_end = text.index(";")
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        count = len(re.findall(rf"\b{re.escape(port)}\b", header))
        if count != 1:
            print(f"drop_port: {port} appears {count} times in the port list of {source}")
            return 1

        # Take the port off the list and keep its net as a plain wire
        header = re.sub(rf"\s*\b{re.escape(port)}\b,|,\s*\b{re.escape(port)}\b(?=\s*\))", "", header)
        body, declared = re.subn(rf"\n(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"\n\1wire\2 {port};",
                                 body, count=1)
        if declared != 1:
            print(f"drop_port: no output declaration of {port} in {source}")
            return 1
        print(f"drop_port: {port} removed")
    with open(target, "w") as file:
        file.write(header + body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
