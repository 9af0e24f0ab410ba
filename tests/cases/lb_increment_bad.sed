# Bad input for scripts/increment_check.sh: applied to rtl/lb_increment.v, it makes the mask within
# a group one bit short, so the check must fail on the result (make increment-check).
s/4 - position % 4/3 - position % 4/
