#!/bin/sh
# Proofs for surviving mutants 91 and 100 of the sign-off's mutant run, and
# the hold of the request words against their reads in clk_core
# Usage: formal/run.sh [output folder] [RTL folder]
set -u

here=$(cd "$(dirname "$0")" && pwd) || exit 1
out=${1:-$here/../build/formal}
rtl=${2:-$here/../rtl}

mkdir -p "$out" || exit 1
out=$(cd "$out" && pwd) || exit 1
if ! LDV_RTL=$(cd "$rtl" 2> /dev/null && pwd); then
    echo "FAIL: RTL folder $rtl not found"
    exit 1
fi
export LDV_RTL
cd "$here" || exit 1

for tool in sby yosys yosys-smtbmc yosys-abc z3 yices-smt2; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL: $tool not found"
        exit 1
    fi
done

echo "RTL: $LDV_RTL"

# Tasks named port, ports or first_stage are expected to fail. The first two
# compare the unit's own outputs and show that the mutation is applied and
# reaches them. first_stage reads the request words after one synchronizer
# stage and shows that the handshake check catches an early read. The reach
# tasks show that the assumptions leave the checked case open.
status=0
for job in "mutant_100 sampled" "mutant_100 reach" "mutant_100 ports" "mutant_91 system" "mutant_91 port" \
           "handshake prove" "handshake reach" "handshake enables" "handshake first_stage"; do
    set -- $job
    log="$out/$1_$2.log"
    if sby -f "$1.sby" -d "$out/$1_$2" "$2" > "$log" 2>&1; then
        case $2 in
            port|ports|first_stage) verdict="PASS (counterexample expected)" ;;
            *) verdict=PASS ;;
        esac
    else
        verdict=FAIL
        status=1
    fi
    seconds=$(sed -n 's/.*summary: Elapsed clock time.*(\([0-9]*\))$/\1/p' "$log")
    echo "$verdict: $1 $2 ($(grep -o 'DONE (.*)' "$log" || echo 'no result'), ${seconds:-?} s)"
    grep -E 'summary: (engine|successful|counterexample|cover trace|reached|  failed|  unreached)' "$log" | sed 's/^.*summary: /    /'
done

exit $status
