s/localparam int COALESCER_ADMIT = 8;/localparam int COALESCER_ADMIT = 9;/
