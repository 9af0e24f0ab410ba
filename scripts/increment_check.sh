#!/usr/bin/env bash
# Proves lb_increment equal to "+ 1" at the widths that the design uses (28 and 29 bits), by
# Yosys's equivalence checker on the two modules. Exits 0 only when every output bit is proven at
# every width; an unproven bit, a read error or a missing file fails.
# usage: increment_check.sh [FILE]   (FILE defaults to rtl/lb_increment.v)
set -euo pipefail
file=${1:-rtl/lb_increment.v}
[ -f "$file" ] || { echo "FAIL increment check: no file $file"; exit 1; }
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0
for width in 28 29; do
    cat > "$work/reference.v" <<REF
module reference (input [$((width - 1)):0] value, output [$((width - 1)):0] value_plus_one);
  assign value_plus_one = value + 1'b1;
endmodule
REF
    if yosys -q -l "$work/log_$width.txt" -p "read_verilog -sv $work/reference.v; read_verilog -sv $file; \
            chparam -set WIDTH $width lb_increment; proc; opt_clean; \
            equiv_make reference lb_increment equal; hierarchy -top equal; equiv_simple; equiv_status -assert" \
            > /dev/null 2>&1; then
        echo "pass increment check: lb_increment equals + 1 at $width bits"
    else
        echo "FAIL increment check: lb_increment differs from + 1 at $width bits, or the proof did not run"
        grep -E "Unproven|ERROR" "$work/log_$width.txt" | head -5 || true
        status=1
    fi
done
exit $status
