s/localparam int COALESCER_ENTRIES = 13;/localparam int COALESCER_ENTRIES = 12;/
