#!/bin/bash
# Usage: scripts/clock_slew.sh ODB SPEF_DIR OUT [LIMIT]
# Clock transition at each corner and mode (scripts/clock_slew.tcl), from the parasitics that
# sign-off extracted into SPEF_DIR. Fails when a corner or mode fails or cannot run.
set -u
odb=$1
spef_dir=$2
out=$3
limit=${4:-0.5}
source scripts/corner_libs.sh

mkdir -p $out
status=0
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
    for mode in func shift; do
        if [ ! -f $spef_dir/$corner.spef ]; then
            echo "$corner $mode: no parasitics in $spef_dir"
            status=1
            continue
        fi
        SLEW_LIBS="${libs[$corner]}" SLEW_ODB=$odb SLEW_SDC=constraints/$mode.sdc SLEW_SPEF=$spef_dir/$corner.spef \
            SLEW_LIMIT=$limit SLEW_REPORT=$out/${corner}_$mode.txt \
            openroad -exit -no_splash -no_init -threads 4 scripts/clock_slew.tcl > $out/${corner}_$mode.log 2>&1
        result=$?
        echo "$corner $mode: $(tail -n 1 $out/${corner}_$mode.txt 2>/dev/null || echo 'no report')"
        if [ $result -ne 0 ]; then
            status=1
        fi
    done
done
exit $status
