#!/usr/bin/env bash
# Scan shift through every chain of an ldv_top netlist, in Icarus.
set -euo pipefail
if [ $# -ne 1 ] || [ ! -f "$1" ]; then
    echo "usage: $0 NETLIST"
    echo "SCAN SHIFT FAIL: no netlist"
    exit 1
fi
netlist=$(realpath "$1")
cd "$(dirname "$0")/.."
out=build/scan
mkdir -p "$out"
rm -f "$out/lengths.txt" "$out/netlist.v" "$out/sim" "$out/run.log"

# Chain lengths from the netlist. Each chain is walked back from its scan_out
# port through buffers, inverters and the scan_en gate (its A input), then
# from flop to flop by SCD, until it reaches a scan_in port. The same pass
# writes the copy that is simulated.
if ! python3 - "$netlist" "$out/netlist.v" > "$out/lengths.txt" <<'PYTHON'
import re
import sys

source = open(sys.argv[1]).read()
text = re.sub(r'/\*.*?\*/', '', source, flags=re.S)
text = re.sub(r'//[^\n]*', '', text)
keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}
outputs = {'X', 'Y', 'Q', 'GCLK'}
cells = {}
driver = {}
flop_count = 0
for statement in text.split(';'):
    match = re.match(r'\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', statement, re.S)
    if not match or match.group(1) in keywords:
        continue
    cell, name, body = match.groups()
    pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\s*\(([^()]*)\)', body)}
    cells[name] = (cell, pins)
    if 'SCD' in pins:
        flop_count += 1
    for pin, net in pins.items():
        if pin in outputs and net:
            driver[net] = (name, pin)

chained = 0
for chain in range(8):
    net = 'scan_out[%d]' % chain
    flops = 0
    inversions = 0
    visited = set()
    problem = None
    while problem is None:
        if net in visited:
            problem = 'loops at %s' % net
            break
        visited.add(net)
        if net not in driver:
            if not re.fullmatch(r'scan_in\[\d+\]', net):
                problem = 'ends at undriven net %s' % net
            break
        name, pin = driver[net]
        cell, pins = cells[name]
        if 'SCD' in pins and pin == 'Q':
            flops += 1
            net = pins['SCD']
        elif set(pins) == {'A', pin}:
            inversions += pin == 'Y'
            net = pins['A']
        elif flops == 0 and cell.startswith('sg13g2_and2_'):
            net = pins['A']
        else:
            problem = 'ends at %s %s' % (cell, name)
    chained += flops
    if problem is None and net != 'scan_in[%d]' % chain:
        problem = 'starts at %s' % net
    if problem is None and inversions % 2:
        problem = 'inverts the data'
    length = flops if problem is None else -1
    print(chain, length, problem or '')
print('flops', flop_count, chained)

# Icarus rejects an instance named like a net, which the flow's tie cells
# are, so those instances get a suffix in the copy.
nets = set(re.findall(r'^\s*wire\s+(?:\[[^]]*\]\s*)?(\\\S+|\w+)\s*;', text, re.M))
clashes = {name for name in cells if name in nets}
def rename(match):
    indent, cell, name = match.groups()
    cell = re.sub(r'^sg13g2_(sdfrbpq_[12])$', r'ldv_scan_\1', cell)
    if name in clashes:
        name = name + '_cell'
    return '%s%s %s ' % (indent, cell, name)
copy = re.sub(r'^( *)(\w+) (\\\S+|\w+)\s+(?=\()', rename, source, flags=re.M)
open(sys.argv[2], 'w').write(copy)
print('renamed', len(clashes), '')
PYTHON
then
    echo "SCAN SHIFT FAIL: netlist not read"
    exit 1
fi

echo "chain lengths in $netlist:"
plusargs=()
while read -r chain length problem; do
    if [ "$chain" = flops ]; then
        echo "  $length scan flops, $problem of them on the chains"
        plusargs+=("+unchained=$((length - problem))")
        continue
    fi
    if [ "$chain" = renamed ]; then
        [ "$length" -eq 0 ] || echo "  $length instances share a net's name, renamed in the simulated copy"
        continue
    fi
    plusargs+=("+length$chain=$length")
    if [ "$length" -ge 0 ]; then
        echo "  chain $chain: $length flops"
    else
        echo "  chain $chain: $problem"
    fi
done < "$out/lengths.txt"
longest=$(awk '$1 ~ /^[0-9]+$/ && $2 > max { max = $2 } END { print max + 0 }' "$out/lengths.txt")
cycles=$((longest > 0 ? longest + 256 : 2048))

# The kit's scan flops lose bits in a zero-delay simulation behind clock
# buffers, so the copy uses the delayed models in tb/ldv_scan_flops.v.
if grep -Eq '^ *sg13g2_s?df' "$out/netlist.v"; then
    grep -Eo '^ *sg13g2_s?df[a-z0-9_]*' "$out/netlist.v" | sort -u
    echo "SCAN SHIFT FAIL: flops without a delayed model"
    exit 1
fi

verilog=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
iverilog -g2005 -DFUNCTIONAL -o "$out/sim" -s ldv_scan_tb tb/ldv_scan_tb.v tb/ldv_scan_flops.v "$out/netlist.v" \
    "$verilog/sg13g2_udp.v" "$verilog/sg13g2_stdcell.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "SCAN SHIFT FAIL: build"; exit 1; }
if ! timeout 600 vvp -n "$out/sim" "+cycles=$cycles" "${plusargs[@]}" | tee "$out/run.log"; then
    echo "SCAN SHIFT FAIL: simulation did not finish"
    exit 1
fi
grep -q "^SCAN SHIFT PASS" "$out/run.log"
