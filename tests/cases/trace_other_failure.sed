# trace_compare.py's bad input: a reference run that fails the egress rules gets
# one failure of another rule as well
0,/^ERROR run two_column/s/^\(ERROR run two_column seed [0-9]* edge [0-9]*\): .*$/\1: packet 1 0 accepted at edge 1: latency 9, expected 8/
