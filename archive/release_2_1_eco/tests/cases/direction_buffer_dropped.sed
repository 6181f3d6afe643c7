# sets read from the record buffer lose bit 30, as in release 2.0. every run
# with dir 1 records through the buffer must report them
s/memory_data\[k\] = {read_data\[k\]\[63:40\], 9'd0, read_data\[k\]\[30:0\]};/memory_data[k] = {read_data[k][63:40], 10'd0, read_data[k][29:0]};/
