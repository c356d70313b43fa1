#!/bin/sh
# ============================================================================
# ir_top_window.sh : IR drop of the top alone in one workload window
# ============================================================================

# The own IR check takes its window from the top's sign-off bench log and
# its layout from the sign-off folder, neither of which a copy of the
# project carries. The window comes from the lane's sign-off report instead,
# whose bench is the same workload with the same seed, and the layout from
# the routed DEF with the flow's own typical extraction. The lanes' own
# windows are not run, to keep the fault short. The window is the 125 MHz
# grade's, which the own IR check judges.
#
# The first argument names the window. A second, NAME=FOLDER, takes the
# top from FOLDER, with its taps from signoff/NAME_common.toml.

set -e
window=$1
top=${2:-stawell=build/stawell}
name=${top%%=*}
folder=${top#*=}
power=build/faults/checks/power
mkdir -p $power/$window/top
sh tests/faults/netlists.sh stawell_lane $top

python3 -c '
import json, sys
figures = json.load(open("build/signoff/stawell_lane_125/report.json"))["figures"]
for edge in ("start", "end"):
    name = f"power_{sys.argv[1]}_{edge}_ns"
    print("FIGURE", name, figures[f"bench_{name}"])
' $window > build/faults/workload.log

make --no-print-directory CHECK_DIR=build/faults/checks CHECK_THREADS=1 WORKLOAD_LOG=build/faults/workload.log \
  LANE_FINAL=build/faults/stawell_lane.v TOP_FINAL=build/faults/$name.v \
  $power/$window.vcd $power/${name}_taps.tcl

LEVEL=stawell LANE_VIEWS=build/stawell_lane WINDOW_DEF=$folder/final.def \
  WINDOW_SPEF=$folder/extracted_typ_typ.spef WINDOW_VCD=$power/$window.vcd WINDOW_SCOPE=stawell_tb/dut \
  WINDOW_SOURCES=$power/${name}_taps.tcl WINDOW_OUT=$power/$window/top \
  openroad -no_init -threads 1 -exit scripts/ir_window.tcl > $power/$window/top/run.log 2>&1 \
  || { tail -20 $power/$window/top/run.log; exit 1; }
grep "^power:" $power/$window/top/run.log
