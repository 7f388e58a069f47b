`ifdef FORMAL
  // the capture unit's word tag, kept in every cycle whatever test_mode is
  logic       formal_first = 1'b1;
  logic       tag_valid;
  logic       tag_slot;
  logic [1:0] tag_site;
  logic [9:0] tag_index;

  always_ff @(posedge clock) begin
    formal_first <= 1'b0;
    tag_valid    <= reset ? 1'b0 : capture_read;
    tag_slot     <= capture_read_slot;
    tag_site     <= capture_read_site;
    tag_index    <= capture_read_index;
  end

  // a reset first, and a job starts only with no site left to read
  always_comb begin
    if (formal_first)
      assume (reset);
    if (start)
      assume (read_sites == '0);
    if (!formal_first && running) begin
      assert (group <= 4'd4);
      assert (group_base == 10'(29 * group));
      assert (step <= (last_group ? 10'(LAST_GROUP_END) : 10'(FULL_GROUP_END)));
      assert (index == group_base + step);
    end
    if (!formal_first)
      assert (!(tag_valid && capture_read && capture_read_slot == tag_slot && capture_read_site == tag_site &&
                capture_read_index == tag_index));
  end
`endif

endmodule
