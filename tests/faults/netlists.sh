#!/bin/sh
# ============================================================================
# netlists.sh : final netlists of the named levels for the faults
# ============================================================================

# Sign-off keeps its own netlists in its run folder, which a copy of the
# project does not carry, so each level's netlist is written again from its
# routed DEF. A netlist already there is kept, since a fault may have
# damaged it.
#
# Each argument is NAME, read from build/NAME/final.def, or NAME=FOLDER,
# read from FOLDER/final.def. The netlist is
# build/faults/NAME.v either way.

set -e
mkdir -p build/faults
for item in "$@"; do
  name=${item%%=*}
  folder=build/$name
  case $item in
    *=*) folder=${item#*=} ;;
  esac
  if [ ! -s build/faults/$name.v ]; then
    test -s $folder/final.def || { echo "netlists.sh: no $folder/final.def"; exit 1; }
    level=$(awk '$1 == "DESIGN" {print $2; exit}' $folder/final.def)
    LEVEL=$level NETLIST_DEF=$folder/final.def NETLIST_OUT=build/faults/$name.v \
      openroad -no_init -no_splash -threads 1 -exit tests/faults/final_netlist.tcl \
      > build/faults/$name.log 2>&1 || { tail -5 build/faults/$name.log; exit 1; }
  fi
done
