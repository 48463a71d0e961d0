#!/bin/bash
# Usage: scripts/scan_en_timing.sh ODB SPEF_DIR OUT [SDC]
# Setup and hold from scan_en at each corner in shift mode (scripts/scan_en_timing.tcl), on the
# parasitics that sign-off extracted into SPEF_DIR. Fails when a corner fails or cannot run.
set -u
odb=$1
spef_dir=$2
out=$3
sdc=${4:-constraints/shift.sdc}
source scripts/corner_libs.sh

mkdir -p $out
status=0
for corner in ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95; do
    if [ ! -f $spef_dir/$corner.spef ]; then
        echo "$corner: no parasitics in $spef_dir"
        status=1
        continue
    fi
    TIMING_LIBS="${libs[$corner]}" TIMING_ODB=$odb TIMING_SDC=$sdc TIMING_SPEF=$spef_dir/$corner.spef \
        TIMING_REPORT=$out/$corner.txt \
        openroad -exit -no_splash -no_init -threads 4 scripts/scan_en_timing.tcl > $out/$corner.log 2>&1
    result=$?
    echo "$corner: $(tail -n 2 $out/$corner.txt 2>/dev/null | tr '\n' ' ' || echo 'no report')"
    if [ $result -ne 0 ]; then
        status=1
    fi
done
exit $status
