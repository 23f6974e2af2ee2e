#!/usr/bin/env bash
# Layout figures of doc/integration.rst, recomputed from one build folder
set -uo pipefail
if [ $# -ne 1 ] || [ ! -d "$1" ]; then
    echo "usage: $0 BUILD"
    echo "FIGURES FAIL: no build folder"
    exit 1
fi
start=$(date +%s)
build=$(realpath "$1")
root=$(cd "$(dirname "$0")/.." && pwd)
odb=$build/flow/results/ihp-sg13g2/ldv_top/eco/6_final.odb
sdc=$root/flow/ldv_top.func.sdc
sources=$root/signoff/ldv_top.sources.toml
signoff=$build/signoff/ldv_top

# inputs
missing=0
for tool in openroad tclsh sha256sum; do
    if ! command -v $tool > /dev/null; then
        echo "FIGURES FAIL: $tool is not installed"
        missing=1
    fi
done
for path in "$odb" "$sdc" "$sources" \
        "$build"/views/ldv_top_{slow,typ,fast}.lib "$build"/views/ldv_top_{slow,typ,fast}.spef \
        "$signoff/report.json" "$signoff"/ir/{VDD,VSS}.log \
        "$build/flow/logs/ihp-sg13g2/ldv_top/base/5_2_route.log" "$build/flow/logs/ihp-sg13g2/ldv_top/eco/5_4_eco.log"; do
    if [ ! -r "$path" ]; then
        echo "FIGURES FAIL: missing $path"
        missing=1
    fi
done
[ $missing -eq 0 ] || exit 1

work=$(mktemp -d /tmp/integration_figures.XXXXXX)

# The sign-off report names its inputs by these paths.
{
    echo "FIG sha256 build/flow/results/ihp-sg13g2/ldv_top/eco/6_final.odb $(sha256sum < "$odb" | cut -d' ' -f1)"
    for corner in slow typ fast; do
        echo "FIG sha256 build/views/ldv_top_$corner.lib $(sha256sum < "$build/views/ldv_top_$corner.lib" | cut -d' ' -f1)"
    done
    echo "FIG sha256 flow/ldv_top.func.sdc $(sha256sum < "$sdc" | cut -d' ' -f1)"
} > "$work/inputs.txt"

# OpenROAD sessions, two at a time
# A session counts only when it ends with its 'FIG done' line.
failed=0
session() {
    local name=$1
    shift
    env "$@" openroad -no_init -threads 1 -exit "$root/scripts/integration_${name%%_*}.tcl" > "$work/$name.txt" 2>&1
}
check() {
    local name=$1
    if ! grep -q '^FIG done' "$work/$name.txt"; then
        grep '^FIGURES FAIL' "$work/$name.txt" || tail -3 "$work/$name.txt"
        echo "FIGURES FAIL: the $name session did not finish, see $work/$name.txt"
        failed=1
    fi
}
clocks() {
    session clocks_$1 ODB="$odb" SDC="$sdc" SPEF="$build/views/ldv_top_$1.spef" CORNER=$1
}
clocks slow &
clocks typ &
wait
clocks fast &
session layout ODB="$odb" &
wait
for name in clocks_slow clocks_typ clocks_fast layout; do
    check $name
done
if [ $failed -ne 0 ]; then
    exit 1
fi

tclsh "$root/scripts/integration_figures.tcl" "$build" "$sources" \
    "$work"/inputs.txt "$work"/layout.txt "$work"/clocks_{slow,typ,fast}.txt
status=$?
echo "computed in $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
    echo "FIGURES FAIL: see the sections above; session logs in $work"
    exit 1
fi
rm -rf "$work"
