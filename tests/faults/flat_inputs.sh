#!/bin/sh
# ============================================================================
# flat_inputs.sh : sign-off style folders for flat timing in a copy
# ============================================================================

# Flat timing reads each level's netlist and parasitics from its sign-off
# folder, which a copy of the project does not carry. The folders are made
# from the netlists of netlists.sh and the flow's own extraction at the
# slow corner. A file already there is kept, since a fault may have
# damaged it.
#
# The arguments name the levels as netlists.sh takes them, by default the
# lane and the top; each folder is build/faults/flat/NAME.

set -e
test $# -gt 0 || set -- stawell_lane stawell
sh tests/faults/netlists.sh "$@"
for item in "$@"; do
  name=${item%%=*}
  source=build/$name
  case $item in
    *=*) source=${item#*=} ;;
  esac
  folder=build/faults/flat/$name
  mkdir -p $folder/layout $folder/parasitics
  test -s $folder/layout/final.v || cp build/faults/$name.v $folder/layout/final.v
  test -s $folder/parasitics/slow_1p08V_125C.spef \
    || cp $source/extracted_slow_slow.spef $folder/parasitics/slow_1p08V_125C.spef
done
