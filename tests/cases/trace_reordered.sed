# trace_compare.py's bad input: the order digest of the first random run changed,
# as if the working RTL sent that run's records in another order
/^TRACE random seed 1:/s/order [0-9a-f]\{16\}$/order 0123456789abcdef/
