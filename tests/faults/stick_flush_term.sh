#!/bin/sh
# Flush term of the control held at one value

set -eu
value=$1
file=rtl/top/sync_control.sv

# Hold the qualifying term of the plateau test at the value given
sed -i "s/metric_valid \&\& metric_plateau \&\& !ctrl_flush)/metric_valid \&\& metric_plateau \&\& 1'b$value)/" $file
grep -q "metric_valid && metric_plateau && 1'b$value)" $file || { echo "stick_flush_term: no flush term in $file"; exit 1; }
echo "stick_flush_term: the flush term of $file held at $value"
