// Context buffer of release 1.0 (commit c1bba62), kept as the reference of the equivalence proof
// Context buffer of one lane: descriptors in arrival order, with the table entries returned for them.
// A descriptor takes the next slot when it leaves the input register and frees it when the push unit
// takes it, oldest first. An entry is checked in the cycle that it sits in the return register, against
// its own slot's descriptor, and written into that slot with one flag that says whether it is bad.
// The oldest slot also sees the return register directly, so an entry is merged in the cycle it arrives.
module sidx_lane_ctx_1_0
  import sidx_pkg::*;
#(
  parameter int SLOTS = 8,
  parameter int SLOT_W = 3
) (
  input  logic                            clk,
  input  logic                            reset,

  // allocation
  input  logic                            alloc_valid,
  input  logic [IN_LSES*LSE_W-1:0]        alloc_lse,
  input  logic [DESC_HANDLE_W-1:0]        alloc_handle,
  input  logic [DESC_COUNT_W-1:0]         alloc_count,
  input  logic [DESC_PASS_W-1:0]          alloc_pass,
  input  logic                            alloc_binding,
  input  logic                            alloc_adjacency,
  input  logic                            alloc_invalid,
  output logic [SLOT_W-1:0]               alloc_slot,
  output logic [SLOT_W:0]                 slot_count,

  // return register
  input  logic [SLOTS-1:0]                lret_first_select,
  input  logic [SLOTS-1:0]                lret_second_select,
  input  logic                            lret_next_self,
  input  logic [WORD_W-1:0]               lret_word,

  // oldest descriptor
  output logic                            head_ready,
  input  logic                            take,
  output logic [IN_LSES*LSE_W-1:0]        head_lse,
  output logic [DESC_HANDLE_W-1:0]        head_handle,
  output logic [DESC_COUNT_W-1:0]         head_count,
  output logic [DESC_PASS_W-1:0]          head_pass,
  output logic                            head_binding,
  output logic                            head_adjacency,
  output logic                            head_invalid,

  // first entry
  output logic [IN_LSES*LABEL_W-1:0]      a_labels,
  output logic [SEG_COUNT_W-1:0]          a_count,
  output logic [2:0]                      a_tc,
  output logic                            a_next_valid,
  output logic                            a_seg_bad,
  output logic                            a_adj_valid,
  output logic [OUT_EGRESS_W-1:0]         a_egress,
  output logic [OUT_NEXT_HOP_W-1:0]       a_next_hop,

  // second entry
  output logic [IN_LSES*LABEL_W-1:0]      b_labels,
  output logic [SEG_COUNT_W-1:0]          b_count,
  output logic [2:0]                      b_tc,
  output logic                            b_next_valid,
  output logic                            b_bad,
  output logic [LABEL_W-1:0]              b_bind_label,

  output logic                            busy
);

  // returned entry fields
  logic [IN_LSES*LABEL_W-1:0]             entry_labels;
  logic [SEG_COUNT_W-1:0]                 entry_count;
  logic [2:0]                             entry_tc;
  logic                                   entry_next_valid;
  logic                                   entry_bind_valid;
  logic [LABEL_W-1:0]                     entry_bind_label;
  logic                                   entry_adj_valid;
  logic [OUT_EGRESS_W-1:0]                entry_egress;
  logic [OUT_NEXT_HOP_W-1:0]              entry_next_hop;
  logic                                   entry_count_bad;
  logic                                   entry_seg_bad;
  logic                                   entry_b_bad;
  logic [LABEL_W-1:0]                     entry_act_label;
  logic [DESC_PASS_W-1:0]                 entry_pass;
  logic [SEG_COUNT_W-1:0]                 entry_a_count;
  logic [SEG_COUNT_W:0]                   entry_count_sum;

  // slots
  logic [SLOTS-1:0][IN_LSES*LSE_W-1:0]    slot_lse;
  logic [SLOTS-1:0][DESC_HANDLE_W-1:0]    slot_handle;
  logic [SLOTS-1:0][DESC_COUNT_W-1:0]     slot_count_field;
  logic [SLOTS-1:0][DESC_PASS_W-1:0]      slot_pass;
  logic [SLOTS-1:0]                       slot_binding;
  logic [SLOTS-1:0]                       slot_adjacency;
  logic [SLOTS-1:0]                       slot_invalid;
  logic [SLOTS-1:0]                       slot_done;
  logic [SLOTS-1:0][IN_LSES*LABEL_W-1:0]  slot_a_labels;
  logic [SLOTS-1:0][SEG_COUNT_W-1:0]      slot_a_count;
  logic [SLOTS-1:0][2:0]                  slot_a_tc;
  logic [SLOTS-1:0]                       slot_a_next_valid;
  logic [SLOTS-1:0]                       slot_a_seg_bad;
  logic [SLOTS-1:0]                       slot_a_adj_valid;
  logic [SLOTS-1:0][OUT_EGRESS_W-1:0]     slot_a_egress;
  logic [SLOTS-1:0][OUT_NEXT_HOP_W-1:0]   slot_a_next_hop;
  logic [SLOTS-1:0][IN_LSES*LABEL_W-1:0]  slot_b_labels;
  logic [SLOTS-1:0][SEG_COUNT_W-1:0]      slot_b_count;
  logic [SLOTS-1:0][2:0]                  slot_b_tc;
  logic [SLOTS-1:0]                       slot_b_next_valid;
  logic [SLOTS-1:0]                       slot_b_bad;
  logic [SLOTS-1:0][LABEL_W-1:0]          slot_b_bind_label;

  logic [SLOTS-1:0]                       read_select;
  logic                                   head_done;
  logic                                   bypass_a;
  logic                                   bypass_b;

  // entry decode
  assign entry_labels = lret_word[SEG_LABEL0_LSB +: IN_LSES*LABEL_W];
  assign entry_count = lret_word[SEG_COUNT_LSB +: SEG_COUNT_W];
  assign entry_tc = lret_word[SEG_TC_LSB +: 3];
  assign entry_next_valid = lret_word[SEG_NEXT_VALID_BIT];
  assign entry_bind_valid = lret_word[SEG_BIND_VALID_BIT];
  assign entry_bind_label = lret_word[SEG_BIND_LABEL_LSB +: LABEL_W];
  assign entry_adj_valid = lret_word[WORD_ADJ_LSB + ADJ_VALID_BIT];
  assign entry_egress = lret_word[WORD_ADJ_LSB + ADJ_EGRESS_LSB +: OUT_EGRESS_W];
  assign entry_next_hop = lret_word[WORD_ADJ_LSB + ADJ_NEXT_HOP_LSB +: OUT_NEXT_HOP_W];

  // the descriptor that a second entry belongs to
  always_comb begin
    entry_act_label = '0;
    entry_pass = '0;
    entry_a_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (lret_second_select[slot]) begin
        entry_act_label = entry_act_label | slot_lse[slot][LSE_LABEL_LSB +: LABEL_W];
        entry_pass = entry_pass | slot_pass[slot];
        entry_a_count = entry_a_count | slot_a_count[slot];
      end
    end
  end

  // Entry checks. An adjacency read has no segment half, so its count matters only for a binding SID.
  assign entry_count_bad = (entry_count == '0) | (entry_count > SEG_COUNT_W'(IN_LSES));
  assign entry_seg_bad = entry_count_bad | lret_next_self;
  assign entry_count_sum = {1'b0, entry_a_count} + {1'b0, entry_count};

  // A continuing second entry must carry a binding label other than the active label, at most seven
  // labels must have been read, and the pass count must be below its limit.
  assign entry_b_bad = entry_seg_bad
                   | (entry_next_valid & ~entry_bind_valid)
                   | (entry_next_valid & (entry_bind_label == entry_act_label))
                   | (entry_next_valid & (entry_count_sum == (SEG_COUNT_W + 1)'(2 * IN_LSES)))
                   | (entry_next_valid & (entry_pass == PASS_LIMIT));

  // descriptor fields at allocation
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      slot_lse[alloc_slot] <= alloc_lse;
      slot_handle[alloc_slot] <= alloc_handle;
      slot_count_field[alloc_slot] <= alloc_count;
      slot_pass[alloc_slot] <= alloc_pass;
      slot_binding[alloc_slot] <= alloc_binding;
      slot_adjacency[alloc_slot] <= alloc_adjacency;
      slot_invalid[alloc_slot] <= alloc_invalid;
    end
  end

  // Allocation and a return never name the same slot at one edge, because a slot that is waiting for an
  // entry is not free.
  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      slot_done[alloc_slot] <= ~(alloc_binding | alloc_adjacency);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (lret_first_select[slot]) begin
        slot_done[slot] <= ~entry_next_valid;
      end
      if (lret_second_select[slot]) begin
        slot_done[slot] <= 1'b1;
      end
    end
  end

  // first entry
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (lret_first_select[slot]) begin
        slot_a_labels[slot] <= entry_labels;
        slot_a_count[slot] <= entry_count;
        slot_a_tc[slot] <= entry_tc;
        slot_a_next_valid[slot] <= entry_next_valid;
        slot_a_seg_bad[slot] <= entry_seg_bad;
        slot_a_adj_valid[slot] <= entry_adj_valid;
        slot_a_egress[slot] <= entry_egress;
        slot_a_next_hop[slot] <= entry_next_hop;
      end
    end
  end

  // second entry
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (lret_second_select[slot]) begin
        slot_b_labels[slot] <= entry_labels;
        slot_b_count[slot] <= entry_count;
        slot_b_tc[slot] <= entry_tc;
        slot_b_next_valid[slot] <= entry_next_valid;
        slot_b_bad[slot] <= entry_b_bad;
        slot_b_bind_label[slot] <= entry_bind_label;
      end
    end
  end

  // pointers, oldest slot one-hot
  always_ff @(posedge clk) begin
    if (reset) begin
      alloc_slot <= '0;
      read_select <= SLOTS'(1);
      slot_count <= '0;
    end else begin
      if (alloc_valid) begin
        alloc_slot <= (alloc_slot == SLOT_W'(SLOTS - 1)) ? '0 : alloc_slot + 1'b1;
      end
      if (take) begin
        read_select <= {read_select[SLOTS-2:0], read_select[SLOTS-1]};
      end
      slot_count <= slot_count + (SLOT_W + 1)'(alloc_valid) - (SLOT_W + 1)'(take);
    end
  end

  // oldest slot, with the return register passed straight through
  assign bypass_a = |(lret_first_select & read_select);
  assign bypass_b = |(lret_second_select & read_select);

  always_comb begin
    head_lse = '0;
    head_handle = '0;
    head_count = '0;
    head_pass = '0;
    head_binding = 1'b0;
    head_adjacency = 1'b0;
    head_invalid = 1'b0;
    head_done = 1'b0;
    a_labels = '0;
    a_count = '0;
    a_tc = '0;
    a_next_valid = 1'b0;
    a_seg_bad = 1'b0;
    a_adj_valid = 1'b0;
    a_egress = '0;
    a_next_hop = '0;
    b_labels = '0;
    b_count = '0;
    b_tc = '0;
    b_next_valid = 1'b0;
    b_bad = 1'b0;
    b_bind_label = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (read_select[slot]) begin
        head_lse = head_lse | slot_lse[slot];
        head_handle = head_handle | slot_handle[slot];
        head_count = head_count | slot_count_field[slot];
        head_pass = head_pass | slot_pass[slot];
        head_binding = head_binding | slot_binding[slot];
        head_adjacency = head_adjacency | slot_adjacency[slot];
        head_invalid = head_invalid | slot_invalid[slot];
        head_done = head_done | slot_done[slot];
        a_labels = a_labels | slot_a_labels[slot];
        a_count = a_count | slot_a_count[slot];
        a_tc = a_tc | slot_a_tc[slot];
        a_next_valid = a_next_valid | slot_a_next_valid[slot];
        a_seg_bad = a_seg_bad | slot_a_seg_bad[slot];
        a_adj_valid = a_adj_valid | slot_a_adj_valid[slot];
        a_egress = a_egress | slot_a_egress[slot];
        a_next_hop = a_next_hop | slot_a_next_hop[slot];
        b_labels = b_labels | slot_b_labels[slot];
        b_count = b_count | slot_b_count[slot];
        b_tc = b_tc | slot_b_tc[slot];
        b_next_valid = b_next_valid | slot_b_next_valid[slot];
        b_bad = b_bad | slot_b_bad[slot];
        b_bind_label = b_bind_label | slot_b_bind_label[slot];
      end
    end
    if (bypass_a) begin
      a_labels = entry_labels;
      a_count = entry_count;
      a_tc = entry_tc;
      a_next_valid = entry_next_valid;
      a_seg_bad = entry_seg_bad;
      a_adj_valid = entry_adj_valid;
      a_egress = entry_egress;
      a_next_hop = entry_next_hop;
    end
    if (bypass_b) begin
      b_labels = entry_labels;
      b_count = entry_count;
      b_tc = entry_tc;
      b_next_valid = entry_next_valid;
      b_bad = entry_b_bad;
      b_bind_label = entry_bind_label;
    end
  end

  // complete when every entry it needs is here
  assign head_ready = (slot_count != '0) & (head_done | (bypass_a & ~entry_next_valid) | bypass_b);

  assign busy = (slot_count != '0);

endmodule
