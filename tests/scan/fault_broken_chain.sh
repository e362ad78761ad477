#!/usr/bin/env bash
# Broken scan chain fault case
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=/var/cache/jesi-rxb/scan/fault
ODB=${ODB:-build/rxb_port/results/asap7/rxb_port/base/3_place.odb}
CHAINS=${CHAINS:-build/rxb_port/results/asap7/rxb_port/base/scan_chains.tcl}
CHAIN=2
POSITION=300
mkdir -p "$BUILD"

# Write a fresh copy of the netlist
echo "fault_broken_chain: writing the netlist from $ODB"
if ! SCAN_ODB="$ODB" SCAN_NETLIST="$BUILD/good.v" \
    openroad -no_init -no_splash -threads 4 -exit tests/scan/write_netlist.tcl >"$BUILD/write_netlist.log" 2>&1; then
  echo "FAIL fault_broken_chain: cannot write the netlist, see $BUILD/write_netlist.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Bypass one register of the chain by moving the next register's SI onto its input
echo "fault_broken_chain: bypassing register $POSITION of chain $CHAIN"
if ! python3 - "$CHAINS" "$CHAIN" "$POSITION" "$BUILD/good.v" "$BUILD/broken.v" <<'PYTHON'
import re, sys
chains, chain, position, good, broken = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), sys.argv[4], sys.argv[5]
line = next(l for l in open(chains) if l.startswith(f"set scan_chain({chain}) "))
names = [re.sub(r"\\(.)", r"\1", n) for n in re.findall(r"\{([^{}]*)\}", line.split(" ", 2)[2][1:-2])]
bypassed, next_register = names[position], names[position + 1]
text = open(good).read()

def si_pin(name):
    match = re.search(r"\\" + re.escape(name) + r" \s*\((?:[^;]*?)\.SI\(([^()]*)\)", text)
    if not match:
        sys.exit(f"no SI pin found on {name}")
    return match

source_net = si_pin(bypassed).group(1)
target = si_pin(next_register)
text = text[:target.start(1)] + source_net + text[target.end(1):]
open(broken, "w").write(text)
print(f"fault_broken_chain: SI of {next_register} moved to {source_net.strip()}, {bypassed} left out")
PYTHON
then
  echo "FAIL fault_broken_chain: cannot edit the netlist"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run the shift check on the broken copy, which must fail on that chain alone
python3 tests/scan/run_scan.py --netlist "$BUILD/broken.v" --build "$BUILD" | tee "$BUILD/run_scan.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] && grep -q "^FAIL chain  *$CHAIN " "$BUILD/run_scan.log" \
    && grep -q "^7 passed, 1 failed$" "$BUILD/run_scan.log"; then
  echo "PASS fault_broken_chain: chain $CHAIN reported broken, the others pass"
  echo "1 passed, 0 failed"
  exit 0
fi
echo "FAIL fault_broken_chain: the broken chain was not reported (exit $status)"
echo "0 passed, 1 failed"
exit 1
