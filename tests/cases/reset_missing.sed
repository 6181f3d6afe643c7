# lane 3 shifts its tag valid bits on through reset, and the level selector's
# propagation copy never sees its reset; the reset check must report both
/^\s*if (!rst_local_n) begin$/{
  N
  s/if (!rst_local_n) begin\(\n\s*prop_slot_valid <= 1'b0;\)/if (1'b0) begin\1/
}
s/tag_valid <= '0;/tag_valid <= LANE == 3 ? {tag_valid[2:0], issue_valid} : '0;/
s/^\(\s*\)logic \[3:0\]  tag_valid;/\1parameter int LANE = 0;\n&/
s/^\(\s*\)hbin_lane lane (/\1hbin_lane #(.LANE(k)) lane (/
