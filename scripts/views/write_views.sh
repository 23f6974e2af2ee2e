#!/usr/bin/env bash
# Hand-off views of ldv_top from the final database and GDS
set -euo pipefail
if [ $# -lt 2 ] || [ $# -gt 3 ] || [ ! -f "$1" ] || [ ! -f "$2" ]; then
    echo "usage: [SDC_STEM=ldv_top_175] $0 FINAL_ODB FINAL_GDS [OUT]"
    echo "VIEWS FAIL: no final database or GDS"
    exit 1
fi
# Paths stay as given (no link resolved), so that a copy of the project with
# a linked build folder writes into its own.
root=$(cd "$(dirname "$0")/../.." && pwd -L)
odb=$(realpath -s "$1")
gds=$(realpath -s "$2")
out=$(realpath -s -m "${3:-$root/build/views}")
cd "$root"

# The mode constraints are flow/$SDC_STEM.func.sdc and .shift.sdc, those of
# releases 1.1 and 1.2 unless a grade names its own.
stem=${SDC_STEM-ldv_top}
for mode in func shift; do
    if [ ! -f "flow/$stem.$mode.sdc" ]; then
        echo "VIEWS FAIL: no constraints flow/$stem.$mode.sdc"
        exit 1
    fi
done
mkdir -p "$out/log"
rm -f "$out"/ldv_top*

# GDS, with the SRAM layouts merged as signed off
cp "$gds" "$out/ldv_top.gds"

# netlists, LEF abstract and the corners' parasitics
ODB=$odb OUT=$out openroad -no_init -threads 3 -exit scripts/views/layout_views.tcl \
    > "$out/log/layout_views.log" 2>&1 || {
    tail -5 "$out/log/layout_views.log"
    echo "VIEWS FAIL: layout views, see $out/log/layout_views.log"
    exit 1
}

# timing models, one corner a session
for corner in slow typ fast; do
    ODB=$odb SDC=flow/$stem.func.sdc CORNER=$corner SPEF=$out/ldv_top_$corner.spef OUT=$out/ldv_top_$corner.lib \
        openroad -no_init -threads 3 -exit scripts/views/timing_model.tcl > "$out/log/timing_model_$corner.log" 2>&1 || {
        tail -5 "$out/log/timing_model_$corner.log"
        echo "VIEWS FAIL: $corner timing model, see $out/log/timing_model_$corner.log"
        exit 1
    }
done

# Hand-off constraints, one plain SDC a mode with numbers, written from the
# flow's mode constraints on the final layout with the tree built
for mode in func shift; do
    ODB=$odb MODE=$mode SDC=flow/$stem.$mode.sdc SPEF_DIR=$out OUT=$out/ldv_top.$mode.sdc \
        openroad -no_init -threads 3 -exit scripts/views/write_sdc.tcl > "$out/log/write_sdc_$mode.log" 2>&1 || {
        tail -5 "$out/log/write_sdc_$mode.log"
        echo "VIEWS FAIL: $mode constraints, see $out/log/write_sdc_$mode.log"
        exit 1
    }
done

# Each one read back in fresh sessions that never source the sign-off
# tool's helper, a corner a session, with the ports' worst slacks
for mode in func shift; do
    for corner in slow typ fast; do
        ODB=$odb CORNER=$corner MODE=$mode SPEF=$out/ldv_top_$corner.spef SDCS="view=$out/ldv_top.$mode.sdc" \
            openroad -no_init -threads 3 -exit scripts/views/port_slacks.tcl > "$out/log/read_sdc_${mode}_$corner.log" 2>&1 || {
            grep '^PORTS' "$out/log/read_sdc_${mode}_$corner.log" || tail -5 "$out/log/read_sdc_${mode}_$corner.log"
            echo "VIEWS FAIL: the $mode constraints do not read back at the $corner corner, see $out/log/read_sdc_${mode}_$corner.log"
            exit 1
        }
        grep '^PORTS' "$out/log/read_sdc_${mode}_$corner.log"
    done
done

VIEWS=$out openroad -no_init -threads 3 -exit scripts/views/check_views.tcl 2>&1 | tee "$out/log/check_views.log" \
    | grep '^VIEWS'
