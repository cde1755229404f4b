# twenty times the ground capacitance on every clock tree net of a SPEF
$1 ~ /^\*[0-9]+$/ && $2 ~ /^clknet_/ && !in_nets { tree[$1] = 1 }
/^\*D_NET / { in_nets = 1; in_tree = ($2 in tree); in_cap = 0 }
/^\*CAP/ { in_cap = 1; print; next }
/^\*(RES|END)/ { in_cap = 0 }
in_tree && in_cap && NF == 3 { $3 = $3 * 20 }
{ print }
