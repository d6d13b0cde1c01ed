#!/usr/bin/env python3
"""Parasitics of the nets on the ports, cut from the block's SPEF with every name spelt out."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = open(arguments.spef).read()
    try:
        name_map = text.index("*NAME_MAP")
        ports = text.index("*PORTS")
        first_net = text.index("*D_NET")
    except ValueError:
        print(f"views_spef: {arguments.spef} has no name map, ports or nets", file=sys.stderr)
        return 1
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text[name_map:ports], re.M))
    declared = set(re.findall(r"^(\S+) [IO]\b", text[ports:first_net], re.M))

    nets = [net for net in re.findall(r"^\*D_NET .*?^\*END\n", text[first_net:], re.S | re.M)
            if re.search(r"^\*P \S+ [IO]\b", net, re.M)]
    found = {port for net in nets for port in re.findall(r"^\*P (\S+) [IO]\b", net, re.M)}
    if not nets:
        print(f"views_spef: no port nets in {arguments.spef}", file=sys.stderr)
        return 1
    missing = sorted(names.get(port, port) for port in declared - found)

    body = re.sub(r"\*\d+(?=[:\s])", lambda match: names.get(match.group(0), match.group(0)), "\n".join(nets))
    with open(arguments.output, "w") as handle:
        handle.write(text[:name_map] + text[ports:first_net] + body)
    print(f"views_spef: {len(nets)} port nets" + (f", none for {' '.join(missing)}" if missing else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
