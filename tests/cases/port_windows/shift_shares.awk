# Bank port shares with every share moved by the given amount
/^#/ || NF != 5 { print; next }
{ printf "%s %s %s %s %.3f\n", $1, $2, $3, $4, $5 + shift }
