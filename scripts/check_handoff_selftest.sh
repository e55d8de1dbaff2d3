#!/usr/bin/env bash
# The hand-off checks must fail on damaged copies of one revision's views
set -euo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 HANDOFF_DIR WORK_DIR" >&2
  exit 2
fi
views=$(realpath "$1")
work=$2
openroad=${OPENROAD:-openroad}
sta=${STA:-sta}
klayout=${KLAYOUT:-klayout}
threads=${NUM_THREADS:-2}
period=${HANDOFF_PERIOD:-904.22}
lyt=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/KLayout/asap7.lyt

for view in nsss.lef nsss_SS.lib nsss_FF.lib nsss_shift_SS.lib nsss_shift_FF.lib nsss.v nsss_all_cells.v \
    nsss_lvs.v nsss_TT.spef nsss_func.sdc nsss_shift.sdc nsss.gds reports/design.json; do
  [ -s "$views/$view" ] || { echo "FAIL selftest: $views/$view is missing, run the hand-off first"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# A fresh folder of hard links, in which a damaged view is a new file
fresh() {
  cp -al "$views" "$work/$1"
  echo "$work/$1"
}

# Rewrites a view of the case folder through a command that reads stdin
damage() {
  local dir=$1 view=$2
  shift 2
  "$@" < "$dir/$view" > "$dir/$view.new"
  cmp -s "$dir/$view" "$dir/$view.new" && { echo "FAIL selftest: the damage left $view unchanged"; exit 1; }
  mv "$dir/$view.new" "$dir/$view"
}

failed=0
expect() {
  local case=$1 log=$2
  shift 2
  if grep -q '^CHECK-SUMMARY .* 0$' "$log"; then
    echo "FAIL selftest/$case: the check passed on damaged views, see $log"
    failed=1
    return
  fi
  for line in "$@"; do
    if grep -qF "FAIL $line" "$log"; then
      echo "PASS selftest/$case: FAIL $line"
    else
      echo "FAIL selftest/$case: no FAIL $line, see $log"
      failed=1
    fi
  done
}

run_check() {
  local tool=$1 check=$2 dir=$3 log=$4
  shift 4
  env HANDOFF_CHECK="$check" HANDOFF_DIR="$dir" HANDOFF_PERIOD="$period" "$@" \
    $tool -no_init -exit -threads "$threads" scripts/check_handoff.tcl > "$log" 2>&1 || true
}

# Abstract without VDD, with an undefined layer in place of the M7
# obstruction and the wrong size; SS model without irq; FF model whose clocks
# lost their insertion delay
dir=$(fresh abstract)
damage "$dir" nsss.lef awk '
  /^  PIN VDD$/ { skip = 1 } skip && /^  END VDD$/ { skip = 0; next } skip { next }
  /^  OBS$/ { obs = 1 } obs && /^    LAYER M7 ;$/ { sub(/M7/, "M77") }
  /^  SIZE / { $0 = "  SIZE 230.526 BY 100 ;" } { print }'
damage "$dir" nsss_SS.lib sed 's/pin("irq")/pin("irq_renamed")/'
damage "$dir" nsss_FF.lib sed 's/max_clock_tree_path/min_clock_tree_path/'
run_check "$openroad" abstract "$dir" "$work/abstract.log"
expect abstract "$work/abstract.log" lef/read lef/size lef/pins lef/supply/VDD lef/obstructions \
  lib/SS/read lib/SS/pins lib/SS/arcs lib/FF/clocks

dir=$(fresh no_lef)
rm "$dir/nsss.lef"
run_check "$openroad" abstract "$dir" "$work/no_lef.log"
expect no_lef "$work/no_lef.log" "nsss.lef: missing or empty"

# The slow model under the fast model's name, as a session with both corners
# would write it
dir=$(fresh models)
sed 's/^library (nsss_SS)/library (nsss_FF)/' "$dir/nsss_SS.lib" > "$dir/nsss_FF.lib.new"
mv "$dir/nsss_FF.lib.new" "$dir/nsss_FF.lib"
run_check "$sta" models "$dir" "$work/models.log"
expect models "$work/models.log" models/corners

# FF model with an arc from a write valid to a write ready
dir=$(fresh through)
damage "$dir" nsss_FF.lib awk '
  { print }
  /^    pin\("s_axil_awready"\) \{/ {
    print "      timing() {"
    print "        related_pin : \"s_axil_awvalid\" ;"
    print "        timing_sense : positive_unate ;"
    print "        cell_rise(scalar) { values(\"20\") ; }"
    print "        cell_fall(scalar) { values(\"20\") ; }"
    print "        rise_transition(scalar) { values(\"10\") ; }"
    print "        fall_transition(scalar) { values(\"10\") ; }"
    print "      }"
  }'
run_check "$openroad" abstract "$dir" "$work/through.log"
expect through "$work/through.log" lib/FF/through

# Shift models: SS without the arcs of scan_in, FF with scan_out[7] on the
# other clock; and without the FF model
dir=$(fresh shift_models)
damage "$dir" nsss_shift_SS.lib awk '
  /^    pin\(/ { scan = ($0 ~ /pin\("scan_in\[/) }
  scan && /^      timing\(\) \{/ { skip = 1; depth = 0 }
  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next }
  { print }'
damage "$dir" nsss_shift_FF.lib awk '
  /^    pin\(/ { last = ($0 ~ /pin\("scan_out\[7\]"\)/) }
  last { sub(/related_pin : "axi_clk"/, "related_pin : \"core_clk\"") } { print }'
run_check "$sta" shift_models "$dir" "$work/shift_models.log"
expect shift_models "$work/shift_models.log" lib/shift_SS/arcs lib/shift_SS/scan shift/SS/slack lib/shift_FF/scan

dir=$(fresh no_shift_model)
rm "$dir/nsss_shift_FF.lib"
run_check "$sta" shift_models "$dir" "$work/no_shift_model.log"
expect no_shift_model "$work/no_shift_model.log" "nsss_shift_FF.lib: missing or empty"

# One tap cell dropped; one cell's VDD pin on VSS
dir=$(fresh netlist)
damage "$dir" nsss_all_cells.v awk '!done && /^ TAPCELL_ASAP7_75t_L .*\(\);$/ { done = 1; next } { print }'
run_check "$openroad" netlist "$dir" "$work/netlist.log"
expect netlist "$work/netlist.log" netlist/instances

dir=$(fresh lvs)
damage "$dir" nsss_lvs.v awk '!done && /\.VDD\(VDD\)/ { sub(/\.VDD\(VDD\)/, ".VDD(VSS)"); done = 1 } { print }'
run_check "$openroad" lvs "$dir" "$work/lvs.log"
expect lvs "$work/lvs.log" lvs/supplies

# TT parasitics naming a net that does not exist; func SDC without its first
# line, with a port that does not exist, and one input delay back to the bare
# budget without the mean arrival
dir=$(fresh func)
damage "$dir" nsss_TT.spef sed '0,/^\*D_NET \*1 /s//*D_NET *99999999 /'
damage "$dir" nsss_func.sdc awk '
  NR == 1 { next }
  !done && /^set_input_delay .* -max .*s_axis_tvalid/ { $2 = "587.800"; done = 1 }
  { print } END { print "set_input_delay 0 -clock [get_clocks {core_clk}] [get_ports {no_such_port}]" }'
run_check "$sta" timing "$dir" "$work/func.log" HANDOFF_MODE=func
expect func "$work/func.log" spef/TT sdc/func/read sdc/func/header sdc/func/slack

# A cell of the functional netlist that no library has
dir=$(fresh link)
damage "$dir" nsss.v awk '!done && /^ BUFx2_ASAP7_75t_L / { sub(/BUFx2_ASAP7_75t_L/, "BUFx2_NO_SUCH_CELL"); done = 1 } { print }'
run_check "$sta" timing "$dir" "$work/link.log" HANDOFF_MODE=func
expect link "$work/link.log" netlist/link

# Shift SDC without the input delays of scan_in[6]. With scan_en held at 1 the
# registers behind clock gates get no rising edge in OpenSTA, and of the scan
# ports only scan_in[6] keeps a timed path in this check's reference.
dir=$(fresh shift)
damage "$dir" nsss_shift.sdc grep -v 'set_input_delay .*scan_in\[6\]'
run_check "$sta" timing "$dir" "$work/shift.log" HANDOFF_MODE=shift
expect shift "$work/shift.log" sdc/shift/check_setup sdc/shift/slack

# GDS under another name, without the irq label, one cell and the top's M7,
# with a shape beyond the die and an empty cell placed in it
dir=$(fresh gds)
rm "$dir/nsss.gds"
cat > "$work/damage_gds.py" <<'EOF'
import pya
layout = pya.Layout()
layout.read(source)
top = layout.top_cells()[0]
top.name = "nsss_renamed"
for index in layout.layer_indexes():
    for shape in list(top.shapes(index).each()):
        if shape.is_text() and shape.text_string == "irq":
            shape.delete()
top.shapes(layout.find_layer(70, 0)).clear()
top.shapes(layout.find_layer(19, 0)).insert(pya.DBox(240, 0, 241, 1))
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith("BUFx2_"):
        instance.delete()
        break
spare = layout.create_cell("spare")
top.insert(pya.DCellInstArray(spare.cell_index(), pya.DTrans()))
layout.write(target)
EOF
$klayout -b -r "$work/damage_gds.py" -rd source="$views/nsss.gds" -rd target="$dir/nsss.gds" > "$work/damage_gds.log" 2>&1
$klayout -b -r scripts/check_handoff_gds.py -rd gds="$dir/nsss.gds" -rd design="$dir/reports/design.json" \
  -rd tech="$lyt" > "$work/gds.log" 2>&1 || true
expect gds "$work/gds.log" gds/top gds/outline gds/metals gds/labels gds/instances gds/empty_cells

exit $failed
