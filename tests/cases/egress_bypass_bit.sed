# bit 53 of lane 2 of the bypass register stuck at 0
/^      bypass_data <= incoming_data;$/a\
      bypass_data[2][53] <= 1'b0;
