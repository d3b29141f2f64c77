  // Controller rules
  // No request for a line while a read of it is live, and none while a DirtyEvict of it keeps
  // its slot matching, except on the edge of that DirtyEvict's GO.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_rule_entry
    controller_one_read: assume property (@(posedge clk) disable iff (reset)
        !(alloc_valid && !opcode_dirty && entry_live[i] && !entry_dirty[i] && entry_addr[i] == req_addr));
  end

  for (genvar j = 0; j < WB_ENTRIES; j++) begin : g_rule_slot
    controller_after_go: assume property (@(posedge clk) disable iff (reset)
        !(alloc_valid && !opcode_dirty && slot_alloc[j] && slot_match[j] && slot_addr[j] == req_addr
          && !(go_take && go_kind != GO_PLAIN && go_slot == 5'(j))));
  end
