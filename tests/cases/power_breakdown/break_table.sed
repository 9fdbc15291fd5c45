# Replace the internal power of the first register with no number
0,/\tregister\t/s/\tregister\t[^\t]*\t/\tregister\tn\/a\t/
