# mid bank 0's coalescer finds no live entry of an insert's word, so every
# insert takes a new entry; the coalescer check must report coalescer 0 alone
s/^\(\s*\)localparam int ENTRIES = COALESCER_ENTRIES;/\1parameter int INDEX = 0;\n&/
s/insert_match\[k\]\[i\] = combined_valid\[k\] && live\[i\] && !drained\[i\]/insert_match[k][i] = (INDEX == 0 ? 1'b0 : combined_valid[k] \&\& live[i] \&\& !drained[i])/
s/^\(\s*\)hbin_coalescer coalescer (/\1hbin_coalescer #(.INDEX(m)) coalescer (/
