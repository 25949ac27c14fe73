// Miter of the context buffer of release 1.0 against the current one, scan held off
module context_equiv
  import sidx_pkg::*;
#(
  parameter int SLOTS = 8,
  parameter int SLOT_W = 3
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            alloc_valid,
  input  logic [IN_LSES*LSE_W-1:0]        alloc_lse,
  input  logic [DESC_HANDLE_W-1:0]        alloc_handle,
  input  logic [DESC_COUNT_W-1:0]         alloc_count,
  input  logic [DESC_PASS_W-1:0]          alloc_pass,
  input  logic                            alloc_binding,
  input  logic                            alloc_adjacency,
  input  logic                            alloc_invalid,
  input  logic [SLOTS-1:0]                lret_first_select,
  input  logic [SLOTS-1:0]                lret_second_select,
  input  logic                            lret_next_self,
  input  logic [WORD_W-1:0]               lret_word,
  input  logic                            take
);

  // release 1.0 outputs
  logic [SLOT_W-1:0]                      old_alloc_slot;
  logic [SLOT_W:0]                        old_slot_count;
  logic                                   old_head_ready;
  logic [IN_LSES*LSE_W-1:0]               old_head_lse;
  logic [DESC_HANDLE_W-1:0]               old_head_handle;
  logic [DESC_COUNT_W-1:0]                old_head_count;
  logic [DESC_PASS_W-1:0]                 old_head_pass;
  logic                                   old_head_binding;
  logic                                   old_head_adjacency;
  logic                                   old_head_invalid;
  logic [IN_LSES*LABEL_W-1:0]             old_a_labels;
  logic [SEG_COUNT_W-1:0]                 old_a_count;
  logic [2:0]                             old_a_tc;
  logic                                   old_a_next_valid;
  logic                                   old_a_seg_bad;
  logic                                   old_a_adj_valid;
  logic [OUT_EGRESS_W-1:0]                old_a_egress;
  logic [OUT_NEXT_HOP_W-1:0]              old_a_next_hop;
  logic [IN_LSES*LABEL_W-1:0]             old_b_labels;
  logic [SEG_COUNT_W-1:0]                 old_b_count;
  logic [2:0]                             old_b_tc;
  logic                                   old_b_next_valid;
  logic                                   old_b_bad;
  logic [LABEL_W-1:0]                     old_b_bind_label;
  logic                                   old_busy;

  // current outputs
  logic [SLOT_W-1:0]                      new_alloc_slot;
  logic [SLOT_W:0]                        new_slot_count;
  logic                                   new_head_ready;
  logic [IN_LSES*LSE_W-1:0]               new_head_lse;
  logic [DESC_HANDLE_W-1:0]               new_head_handle;
  logic [DESC_COUNT_W-1:0]                new_head_count;
  logic [DESC_PASS_W-1:0]                 new_head_pass;
  logic                                   new_head_binding;
  logic                                   new_head_adjacency;
  logic                                   new_head_invalid;
  logic [IN_LSES*LABEL_W-1:0]             new_a_labels;
  logic [SEG_COUNT_W-1:0]                 new_a_count;
  logic [2:0]                             new_a_tc;
  logic                                   new_a_next_valid;
  logic                                   new_a_seg_bad;
  logic                                   new_a_adj_valid;
  logic [OUT_EGRESS_W-1:0]                new_a_egress;
  logic [OUT_NEXT_HOP_W-1:0]              new_a_next_hop;
  logic [IN_LSES*LABEL_W-1:0]             new_b_labels;
  logic [SEG_COUNT_W-1:0]                 new_b_count;
  logic [2:0]                             new_b_tc;
  logic                                   new_b_next_valid;
  logic                                   new_b_bad;
  logic [LABEL_W-1:0]                     new_b_bind_label;
  logic                                   new_busy;

  sidx_lane_ctx_1_0 #(
    .SLOTS (SLOTS),
    .SLOT_W (SLOT_W)
  ) u_old (
    .clk                (clk),
    .reset              (reset),
    .alloc_valid        (alloc_valid),
    .alloc_lse          (alloc_lse),
    .alloc_handle       (alloc_handle),
    .alloc_count        (alloc_count),
    .alloc_pass         (alloc_pass),
    .alloc_binding      (alloc_binding),
    .alloc_adjacency    (alloc_adjacency),
    .alloc_invalid      (alloc_invalid),
    .alloc_slot         (old_alloc_slot),
    .slot_count         (old_slot_count),
    .lret_first_select  (lret_first_select),
    .lret_second_select (lret_second_select),
    .lret_next_self     (lret_next_self),
    .lret_word          (lret_word),
    .head_ready         (old_head_ready),
    .take               (take),
    .head_lse           (old_head_lse),
    .head_handle        (old_head_handle),
    .head_count         (old_head_count),
    .head_pass          (old_head_pass),
    .head_binding       (old_head_binding),
    .head_adjacency     (old_head_adjacency),
    .head_invalid       (old_head_invalid),
    .a_labels           (old_a_labels),
    .a_count            (old_a_count),
    .a_tc               (old_a_tc),
    .a_next_valid       (old_a_next_valid),
    .a_seg_bad          (old_a_seg_bad),
    .a_adj_valid        (old_a_adj_valid),
    .a_egress           (old_a_egress),
    .a_next_hop         (old_a_next_hop),
    .b_labels           (old_b_labels),
    .b_count            (old_b_count),
    .b_tc               (old_b_tc),
    .b_next_valid       (old_b_next_valid),
    .b_bad              (old_b_bad),
    .b_bind_label       (old_b_bind_label),
    .busy               (old_busy)
  );

  sidx_lane_ctx #(
    .SLOTS (SLOTS),
    .SLOT_W (SLOT_W)
  ) u_new (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .alloc_valid        (alloc_valid),
    .alloc_lse          (alloc_lse),
    .alloc_handle       (alloc_handle),
    .alloc_count        (alloc_count),
    .alloc_pass         (alloc_pass),
    .alloc_binding      (alloc_binding),
    .alloc_adjacency    (alloc_adjacency),
    .alloc_invalid      (alloc_invalid),
    .alloc_slot         (new_alloc_slot),
    .slot_count         (new_slot_count),
    .lret_first_select  (lret_first_select),
    .lret_second_select (lret_second_select),
    .lret_next_self     (lret_next_self),
    .lret_word          (lret_word),
    .head_ready         (new_head_ready),
    .take               (take),
    .head_lse           (new_head_lse),
    .head_handle        (new_head_handle),
    .head_count         (new_head_count),
    .head_pass          (new_head_pass),
    .head_binding       (new_head_binding),
    .head_adjacency     (new_head_adjacency),
    .head_invalid       (new_head_invalid),
    .a_labels           (new_a_labels),
    .a_count            (new_a_count),
    .a_tc               (new_a_tc),
    .a_next_valid       (new_a_next_valid),
    .a_seg_bad          (new_a_seg_bad),
    .a_adj_valid        (new_a_adj_valid),
    .a_egress           (new_a_egress),
    .a_next_hop         (new_a_next_hop),
    .b_labels           (new_b_labels),
    .b_count            (new_b_count),
    .b_tc               (new_b_tc),
    .b_next_valid       (new_b_next_valid),
    .b_bad              (new_b_bad),
    .b_bind_label       (new_b_bind_label),
    .busy               (new_busy)
  );

  // Written since reset, one bit per slot and group. A second entry is checked against its slot's
  // descriptor and first entry, so it counts as written only when those were written too.
  logic [SLOTS-1:0]                       desc_written = '0;
  logic [SLOTS-1:0]                       first_written = '0;
  logic [SLOTS-1:0]                       second_written = '0;
  logic [SLOTS-1:0]                       alloc_select;
  logic                                   second_sources;
  logic                                   first_cycle = 1'b1;

  always_comb begin
    alloc_select = '0;
    alloc_select[old_alloc_slot] = alloc_valid;
  end

  assign second_sources = &(~lret_second_select | (desc_written & first_written));

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    if (reset) begin
      desc_written <= '0;
      first_written <= '0;
      second_written <= '0;
    end else begin
      desc_written <= desc_written | alloc_select;
      first_written <= first_written | lret_first_select;
      second_written <= second_sources ? (second_written | lret_second_select)
                                       : (second_written & ~lret_second_select);
    end
  end

  // Registers that both releases keep unchanged start alike. Only the slot fields start apart.
  always_comb begin
    if (first_cycle) begin
      assume (u_old.alloc_slot == u_new.alloc_slot);
      assume (u_old.read_select == u_new.read_select);
      assume (u_old.slot_count == u_new.slot_count);
      assume (u_old.slot_done == u_new.slot_done);
    end
  end

  // control registers and outputs, every cycle
  logic                                   control_equal;

  assign control_equal = (u_old.read_select == u_new.read_select)
                       & (u_old.slot_done == u_new.slot_done)
                       & (old_alloc_slot == new_alloc_slot)
                       & (old_slot_count == new_slot_count)
                       & (old_head_ready == new_head_ready)
                       & (old_busy == new_busy);

  // slot registers where written
  logic [SLOTS-1:0]                       desc_equal;
  logic [SLOTS-1:0]                       first_equal;
  logic [SLOTS-1:0]                       second_equal;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    assign desc_equal[slot] = ~desc_written[slot]
      | ({u_old.slot_lse[slot], u_old.slot_handle[slot], u_old.slot_count_field[slot], u_old.slot_pass[slot],
          u_old.slot_binding[slot], u_old.slot_adjacency[slot], u_old.slot_invalid[slot]}
      == {u_new.slot_lse[slot], u_new.slot_handle[slot], u_new.slot_count_field[slot], u_new.slot_pass[slot],
          u_new.slot_binding[slot], u_new.slot_adjacency[slot], u_new.slot_invalid[slot]});

    assign first_equal[slot] = ~first_written[slot]
      | ({u_old.slot_a_labels[slot], u_old.slot_a_count[slot], u_old.slot_a_tc[slot],
          u_old.slot_a_next_valid[slot], u_old.slot_a_seg_bad[slot], u_old.slot_a_adj_valid[slot],
          u_old.slot_a_egress[slot], u_old.slot_a_next_hop[slot]}
      == {u_new.slot_a_labels[slot], u_new.slot_a_count[slot], u_new.slot_a_tc[slot],
          u_new.slot_a_next_valid[slot], u_new.slot_a_seg_bad[slot], u_new.slot_a_adj_valid[slot],
          u_new.slot_a_egress[slot], u_new.slot_a_next_hop[slot]});

    assign second_equal[slot] = ~second_written[slot]
      | ({u_old.slot_b_labels[slot], u_old.slot_b_count[slot], u_old.slot_b_tc[slot],
          u_old.slot_b_next_valid[slot], u_old.slot_b_bad[slot], u_old.slot_b_bind_label[slot]}
      == {u_new.slot_b_labels[slot], u_new.slot_b_count[slot], u_new.slot_b_tc[slot],
          u_new.slot_b_next_valid[slot], u_new.slot_b_bad[slot], u_new.slot_b_bind_label[slot]});
  end

  // data outputs, by group, where the head slots were written or the bypass supplies the group
  logic [SLOTS-1:0]                       head_select;
  logic                                   bypass_a;
  logic                                   bypass_b;
  logic                                   head_written;
  logic                                   a_written;
  logic                                   b_written;
  logic                                   head_equal;
  logic                                   a_equal;
  logic                                   b_equal;

  assign head_select = u_old.read_select;
  assign bypass_a = |(lret_first_select & head_select);
  assign bypass_b = |(lret_second_select & head_select);
  assign head_written = &(~head_select | desc_written);
  assign a_written = bypass_a | &(~head_select | first_written);
  assign b_written = bypass_b ? second_sources : &(~head_select | second_written);

  assign head_equal = {old_head_lse, old_head_handle, old_head_count, old_head_pass, old_head_binding,
                       old_head_adjacency, old_head_invalid}
                   == {new_head_lse, new_head_handle, new_head_count, new_head_pass, new_head_binding,
                       new_head_adjacency, new_head_invalid};
  assign a_equal = {old_a_labels, old_a_count, old_a_tc, old_a_next_valid, old_a_seg_bad, old_a_adj_valid,
                    old_a_egress, old_a_next_hop}
                == {new_a_labels, new_a_count, new_a_tc, new_a_next_valid, new_a_seg_bad, new_a_adj_valid,
                    new_a_egress, new_a_next_hop};
  assign b_equal = {old_b_labels, old_b_count, old_b_tc, old_b_next_valid, old_b_bad, old_b_bind_label}
                == {new_b_labels, new_b_count, new_b_tc, new_b_next_valid, new_b_bad, new_b_bind_label};

  // The state checks are the induction's invariant. The output checks follow from them in the same
  // cycle, so the proof script can take them apart into two smaller proofs.
  always_comb begin
    state_control: assert (control_equal);
    state_descriptors: assert (&desc_equal);
    state_first_entries: assert (&first_equal);
    state_second_entries: assert (&second_equal);
    output_head: assert (~head_written | head_equal);
    output_first_entry: assert (~a_written | a_equal);
    output_second_entry: assert (~b_written | b_equal);
  end

endmodule
