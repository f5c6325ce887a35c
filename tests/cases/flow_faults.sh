#!/usr/bin/env bash
# Flow fault cases
#
# Each case plants one fault in a copy of the project and expects the layout to stop at the named stage.
set -uo pipefail

out=$(realpath -m "$1")
mkdir -p "$out"
missed=0

plant() {
    local name=$1 stage=$2 file=$3 edit=$4
    local copy=$out/$name
    rm -rf "$copy" && mkdir -p "$copy"
    tar --exclude=./build --exclude=./.git -cf - . | tar -xf - -C "$copy"
    if ! sed -i "$edit" "$copy/$file" || cmp -s "$file" "$copy/$file"; then
        echo "flow_faults: $name could not be planted in $file"
        missed=1
        return
    fi
    echo "flow_faults: $name, expecting $stage to fail"
    if make -C "$copy" BUILD_DIR="$copy/build" RTL_FILES="$RTL_FILES" DESIGN_JSON="$DESIGN_JSON" place_global > "$copy/make.log" 2>&1; then
        echo "flow_faults: $name passed the flow"
        missed=1
    elif ! grep -q "$stage.odb\] Error" "$copy/make.log"; then
        echo "flow_faults: $name failed elsewhere, see $copy/make.log"
        missed=1
    else
        echo "flow_faults: $name stopped $stage as it must"
    fi
}

plant unconstrained_endpoint place_global constraints/func.sdc 's/^set_output_delay {\*}$outside -max 3.3 $chan_out$/# dropped/'
plant unmatched_constraint floorplan constraints/func.sdc '$a set_false_path -from [get_ports no_such_port]'
plant illegal_macro floorplan flow/config.tcl 's/^set macro_slot 40.0$/set macro_slot -100.0/'
plant unconnected_supply pdn flow/pdn.tcl '/VDDARRAY/d'
plant wide_top_metal pdn flow/config.tcl 's/^set strap_width_tm2 4.8$/set strap_width_tm2 6.0/'

exit $missed
