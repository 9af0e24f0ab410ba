# Compares two port slack lists written by flow/view_ports.tcl for one corner: the project's
# constraints (first file) and a view's SDC (second file). Fails when the lists name different
# ports, when a port is timed in one and not the other, when either list is empty, or when a
# setup or hold slack differs by more than tol ns (default 0.002).
# usage: awk -v tol=0.002 -v label=NAME -f scripts/port_slack_compare.awk PROJECT.txt VIEW.txt
BEGIN { if (tol == "") tol = 0.002; bad = 0 }
FNR == NR { if (NF != 4) { print label ": unparsed line in " FILENAME ": " $0; bad = 1 }
            key[FNR] = $1 " " $2; a3[FNR] = $3; a4[FNR] = $4; n1 = FNR; next }
{
    if (NF != 4) { print label ": unparsed line in " FILENAME ": " $0; bad = 1; next }
    n2 = FNR
    if (key[FNR] != $1 " " $2) { print label ": line " FNR " names " key[FNR] " and " $1 " " $2; bad = 1; next }
    split(a3[FNR] " " a4[FNR], p, " ")
    for (i = 1; i <= 2; i++) {
        what = i == 1 ? "setup" : "hold"
        v = $(i + 2)
        if (p[i] == "-" || v == "-") {
            if (p[i] != v) { print label ": " $2 " " what " timed on one side only (" p[i] " against " v ")"; bad = 1 }
            continue
        }
        timed[i]++
        d = p[i] - v; if (d < 0) d = -d
        d = sprintf("%.4f", d) + 0
        if (d > worst[i]) { worst[i] = d; at[i] = $2 " " p[i] " against " v }
        if (d > tol) { over[i]++ }
    }
}
END {
    if (n1 == 0 || n2 == 0) { print label ": a slack list is empty"; bad = 1 }
    if (n1 != n2) { print label ": " n1 " ports against " n2; bad = 1 }
    for (i = 1; i <= 2; i++) {
        what = i == 1 ? "setup" : "hold"
        printf "%s: %s %d ports timed, %d more than %.3f ns apart, largest %.4f ns (%s)\n", label, what, timed[i], over[i], tol, worst[i], at[i]
        if (over[i] > 0) bad = 1
    }
    print label ": " (bad ? "FAIL" : "PASS")
    exit bad
}
