#!/usr/bin/env python3
"""The scan flush must fail on a copy of the netlist in which chain 3 is cut
halfway along, and only on that chain.

Usage: broken_chain.py NETLIST CHAIN_REPORT WORK_DIR
"""

import pathlib
import re
import subprocess
import sys

CHAIN = 3

netlist_path, report_path, work = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3])
work.mkdir(parents=True, exist_ok=True)
netlist = pathlib.Path(netlist_path).read_text()

# Scan flops by the net on their SI pin
instance = re.compile(r"^ *(SDFH\w+) +(\S+) +\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
by_scan_input = {}
for match in instance.finditer(netlist):
    pins = dict(pin.findall(match.group(3)))
    by_scan_input[pins["SI"]] = (match, pins["QN"])

# Follow the chain from its scan input
chain = []
net = f"scan_in[{CHAIN}]"
while net in by_scan_input and len(chain) <= len(by_scan_input):
    match, net = by_scan_input[net]
    chain.append(match)
if len(chain) < 4:
    sys.exit(f"broken_chain: chain {CHAIN} has {len(chain)} flops in {netlist_path}")

# Tie the scan input of the middle flop low
middle = chain[len(chain) // 2]
cut = re.sub(r"\.SI\([^()]*\)", ".SI(1'b0)", middle.group(0))
broken = work / "broken_netlist.v"
broken.write_text(netlist[: middle.start()] + cut + netlist[middle.end() :])
print(f"broken_chain: cut chain {CHAIN} ({len(chain)} flops) at {middle.group(2)}")

result = subprocess.run(
    ["tests/scan/run_flush.sh", str(broken), report_path, str(work / "flush")],
    capture_output=True,
    text=True,
)
print(result.stdout, end="")
wrong = dict(
    (int(chain_index), int(count))
    for chain_index, count in re.findall(r"^scan_flush: chain (\d+) on \w+, .* (\d+) of \d+ bits wrong$", result.stdout, re.M)
)
expected = result.returncode != 0 and len(wrong) == 16 and wrong[CHAIN] > 0
expected = expected and all(count == 0 for index, count in wrong.items() if index != CHAIN)
if expected:
    print("broken_chain: the cut chain failed and the others passed, 1 passed, 0 failed")
else:
    print("broken_chain: the cut was not caught as expected, 0 passed, 1 failed")
sys.exit(0 if expected else 1)
