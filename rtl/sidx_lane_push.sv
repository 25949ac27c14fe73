// Push unit of one lane: builds the new label stack of the oldest descriptor in two stages and holds
// the results in a two-entry output buffer.
// The first stage checks the entries, decides the result and registers the fields with one-hot label
// counts (MERGE1), behind a clock gate that is open whenever MERGE1 can move on. The second stage picks
// each of the eight output slots from the stored binding label, the labels of both entries and the input
// LSEs below the active one, and counts the slots used. The
// output buffer takes a result only while it had a free entry before the edge, so hdr_ready feeds
// nothing but the buffer's own registers, and hdr_desc comes straight from a register.
module sidx_lane_push
  import sidx_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        port_reset,
  input  logic                        scan_en,

  // oldest descriptor and its entries
  input  logic                        head_ready,
  output logic                        take,
  input  logic [IN_LSES*LSE_W-1:0]    head_lse,
  input  logic [DESC_HANDLE_W-1:0]    head_handle,
  input  logic [DESC_COUNT_W-1:0]     head_count,
  input  logic [DESC_PASS_W-1:0]      head_pass,
  input  logic                        head_binding,
  input  logic                        head_adjacency,
  input  logic                        head_invalid,
  input  logic [IN_LSES*LABEL_W-1:0]  a_labels,
  input  logic [SEG_COUNT_W-1:0]      a_count,
  input  logic [2:0]                  a_tc,
  input  logic                        a_next_valid,
  input  logic                        a_seg_bad,
  input  logic                        a_adj_valid,
  input  logic [OUT_EGRESS_W-1:0]     a_egress,
  input  logic [OUT_NEXT_HOP_W-1:0]   a_next_hop,
  input  logic [IN_LSES*LABEL_W-1:0]  b_labels,
  input  logic [SEG_COUNT_W-1:0]      b_count,
  input  logic [2:0]                  b_tc,
  input  logic                        b_next_valid,
  input  logic                        b_bad,
  input  logic [LABEL_W-1:0]          b_bind_label,

  // header editor
  output logic                        hdr_valid,
  input  logic                        hdr_ready,
  output logic [OUT_W-1:0]            hdr_desc,

  // counter events
  output logic                        emitted,
  output logic                        continued,
  output logic                        invalid,

  output logic                        busy
);

  localparam int UPPER = IN_LSES + 1;
  localparam int SLOTS_W = OUT_LSES * LSE_W;

  // input LSEs below the active one that still fit under so many pushed labels
  function automatic int kept_lses(input int pushed, input int count);
    return (count - 1 < OUT_LSES - pushed) ? count - 1 : OUT_LSES - pushed;
  endfunction

  logic                               continues;
  logic                               binding_bad;
  logic                               entry_invalid;
  logic                               keep;
  logic                               recirculate;
  logic [2:0]                         result;
  logic [SEG_COUNT_W-1:0]             b_push;
  logic [2:0]                         upper_count;

  logic                               merge_valid;
  logic                               merge_load;
  logic                               merge_clk;
  logic                               merge_advance;
  logic                               merge_keep;
  logic [DESC_COUNT_W-1:0]            merge_count;
  logic [IN_LSES*LSE_W-1:0]           merge_lse;
  logic [DESC_HANDLE_W-1:0]           merge_handle;
  logic [DESC_PASS_W-1:0]             merge_pass;
  logic                               merge_recirculate;
  logic [2:0]                         merge_result;
  logic [OUT_EGRESS_W-1:0]            merge_egress;
  logic [OUT_NEXT_HOP_W-1:0]          merge_next_hop;
  logic [IN_LSES*LABEL_W-1:0]         merge_a_labels;
  logic [2:0]                         merge_a_tc;
  logic [IN_LSES:0]                   merge_a_is;
  logic [IN_LSES*LABEL_W-1:0]         merge_b_labels;
  logic [2:0]                         merge_b_tc;
  logic                               merge_continues;
  logic [LABEL_W-1:0]                 merge_bind_label;
  logic [UPPER:0]                     merge_upper_is;

  logic                               act_s;
  logic [7:0]                         act_ttl;
  logic [IN_LSES-1:0]                 lse_here;
  logic [OUT_LSES-1:0]                from_bind;
  logic [OUT_LSES-1:0][IN_LSES-1:0]   from_b;
  logic [OUT_LSES-1:0][IN_LSES-1:0]   from_a;
  logic [OUT_LSES-1:0][IN_LSES-1:0]   from_lse;
  logic [OUT_LSES-1:0][LSE_W-1:0]     out_slots;
  logic [OUT_COUNT_W-1:0]             out_count;
  logic [OUT_REPLACED_W-1:0]          replaced;
  logic [OUT_W-1:0]                   out_word;

  logic [1:0][OUT_W-1:0]              buffer;
  logic [1:0]                         buffer_count;
  logic [1:0]                         buffer_count_next;
  logic                               buffer_full;
  logic                               pop;
  logic                               valid_q;

  // entry checks, each entry's own checked as it arrived
  assign continues = a_next_valid & b_next_valid;
  assign binding_bad = a_seg_bad | ~a_adj_valid | (a_next_valid & b_bad);

  assign entry_invalid = (head_binding & binding_bad) | (head_adjacency & ~a_adj_valid);

  // A descriptor that pushes nothing keeps its input LSEs, active label included.
  assign keep = ~(head_binding | head_adjacency) | entry_invalid;
  assign recirculate = ~keep & continues;

  always_comb begin
    if (head_invalid || entry_invalid) begin
      result = RESULT_INVALID;
    end else if (head_binding) begin
      result = continues ? RESULT_CONTINUE : RESULT_BINDING;
    end else if (head_adjacency) begin
      result = RESULT_ADJACENCY;
    end else begin
      result = RESULT_PASS;
    end
  end

  // The labels above the first entry are the second entry's, with the stored binding label on top.
  // An adjacency read leaves the segment half zero, so it pushes nothing and only pops the active label.
  assign b_push = a_next_valid ? b_count : '0;
  assign upper_count = b_push + 3'(continues);

  // The first merge stage (MERGE1) loads whenever it can move on, and holds only behind a full buffer.
  assign buffer_full = (buffer_count == 2'd2);
  assign merge_load = ~(merge_valid & buffer_full);
  assign merge_advance = merge_valid & ~buffer_full;
  assign take = head_ready & merge_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= take | (merge_valid & buffer_full);
    end
  end

  // MERGE1 clock gate, open in reset like the others
  sidx_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (reset | merge_load),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_keep <= keep;
    merge_count <= head_count;
    merge_lse <= head_lse;
    merge_handle <= head_handle;
    merge_pass <= head_pass;
    merge_recirculate <= recirculate;
    merge_result <= result;
    merge_egress <= a_egress;
    merge_next_hop <= a_next_hop;
    merge_a_labels <= a_labels;
    merge_a_tc <= a_tc;
    merge_b_labels <= b_labels;
    merge_b_tc <= b_tc;
    merge_continues <= continues;
    merge_bind_label <= b_bind_label;
    for (int count = 0; count <= IN_LSES; count++) begin
      merge_a_is[count] <= (a_count == SEG_COUNT_W'(count));
    end
    for (int count = 0; count <= UPPER; count++) begin
      merge_upper_is[count] <= (upper_count == 3'(count));
    end
  end

  // Second merge stage. From the top, slot j takes the stored binding label, the second entry's labels
  // in reverse, the first entry's labels in reverse, then the LSEs below the active one, as the counts
  // place them.
  assign act_s = merge_lse[LSE_S_BIT];
  assign act_ttl = merge_lse[LSE_TTL_LSB +: 8];

  always_comb begin
    for (int lse = 0; lse < IN_LSES; lse++) begin
      lse_here[lse] = (merge_count > DESC_COUNT_W'(lse));
    end
  end

  always_comb begin
    for (int slot = 0; slot < OUT_LSES; slot++) begin
      from_bind[slot] = 1'b0;
      from_b[slot] = '0;
      from_a[slot] = '0;
      from_lse[slot] = '0;
      if (merge_keep) begin
        if (slot < IN_LSES) begin
          from_lse[slot][slot] = lse_here[slot];
        end
      end else begin
        for (int upper = 0; upper <= UPPER; upper++) begin
          for (int first = 0; first <= IN_LSES; first++) begin
            if (merge_upper_is[upper] && merge_a_is[first]) begin
              if (slot < upper) begin
                if (merge_continues && slot == 0) begin
                  from_bind[slot] = 1'b1;
                end else if (upper - 1 - slot < IN_LSES) begin
                  from_b[slot][upper - 1 - slot] = 1'b1;
                end
              end else if (slot - upper < first) begin
                from_a[slot][first - 1 - slot + upper] = 1'b1;
              end else if (1 + slot - upper - first < IN_LSES) begin
                from_lse[slot][1 + slot - upper - first] = lse_here[1 + slot - upper - first];
              end
            end
          end
        end
      end
    end
  end

  // Pushed labels take their entry's TC and the active label's TTL, and S goes on the deepest one only.
  always_comb begin
    for (int slot = 0; slot < OUT_LSES; slot++) begin
      out_slots[slot] = '0;
      if (from_bind[slot]) begin
        out_slots[slot][LSE_LABEL_LSB +: LABEL_W] = merge_bind_label;
      end
      for (int label = 0; label < IN_LSES; label++) begin
        if (from_b[slot][label]) begin
          out_slots[slot][LSE_LABEL_LSB +: LABEL_W] |= merge_b_labels[label * LABEL_W +: LABEL_W];
        end
        if (from_a[slot][label]) begin
          out_slots[slot][LSE_LABEL_LSB +: LABEL_W] |= merge_a_labels[label * LABEL_W +: LABEL_W];
        end
        if (from_lse[slot][label]) begin
          out_slots[slot] = out_slots[slot] | merge_lse[label * LSE_W +: LSE_W];
        end
      end
      if (from_bind[slot] || (|from_b[slot])) begin
        out_slots[slot][LSE_TC_LSB +: 3] = out_slots[slot][LSE_TC_LSB +: 3] | merge_b_tc;
      end
      if (|from_a[slot]) begin
        out_slots[slot][LSE_TC_LSB +: 3] = out_slots[slot][LSE_TC_LSB +: 3] | merge_a_tc;
      end
      if (from_a[slot][0]) begin
        out_slots[slot][LSE_S_BIT] = act_s;
      end
      if (from_bind[slot] || (|from_b[slot]) || (|from_a[slot])) begin
        out_slots[slot][LSE_TTL_LSB +: 8] = out_slots[slot][LSE_TTL_LSB +: 8] | act_ttl;
      end
    end
  end

  // Counts: the pushed labels, then as many LSEs from below the active one as fit. They are read from a
  // table over the one-hot counts rather than added up, to keep this stage short.
  always_comb begin
    out_count = OUT_COUNT_W'(merge_count);
    replaced = merge_count;
    if (!merge_keep) begin
      out_count = '0;
      replaced = '0;
      for (int upper = 0; upper <= UPPER; upper++) begin
        for (int first = 0; first <= IN_LSES; first++) begin
          for (int count = 1; count <= IN_LSES; count++) begin
            if (merge_upper_is[upper] && merge_a_is[first] && merge_count == DESC_COUNT_W'(count)) begin
              out_count = out_count | OUT_COUNT_W'(upper + first + kept_lses(upper + first, count));
              replaced = replaced | OUT_REPLACED_W'(1 + kept_lses(upper + first, count));
            end
          end
        end
      end
    end
  end

  always_comb begin
    out_word = '0;
    out_word[SLOTS_W-1:0] = out_slots;
    out_word[OUT_HANDLE_LSB +: DESC_HANDLE_W] = merge_handle;
    out_word[OUT_COUNT_LSB +: OUT_COUNT_W] = out_count;
    out_word[OUT_REPLACED_LSB +: OUT_REPLACED_W] = replaced;
    out_word[OUT_PASS_LSB +: DESC_PASS_W] = merge_pass + DESC_PASS_W'(merge_recirculate);
    out_word[OUT_RECIRC_BIT] = merge_recirculate;
    out_word[OUT_RESULT_LSB +: OUT_RESULT_W] = merge_result;
    out_word[OUT_EGRESS_LSB +: OUT_EGRESS_W] = merge_keep ? '0 : merge_egress;
    out_word[OUT_NEXT_HOP_LSB +: OUT_NEXT_HOP_W] = merge_keep ? '0 : merge_next_hop;
  end

  // Output buffer (OUT). The older result always sits in entry 0, which drives hdr_desc directly, and
  // entry 1 holds a second result while the header editor stalls.
  assign pop = hdr_valid & hdr_ready;

  always_comb begin
    buffer_count_next = buffer_count;
    if (merge_advance && !pop) begin
      buffer_count_next = buffer_count + 1'b1;
    end else if (pop && !merge_advance) begin
      buffer_count_next = buffer_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_count == 2'd2) begin
      if (pop) begin
        buffer[0] <= buffer[1];
      end
    end else if (merge_advance && (buffer_count == 2'd0 || pop)) begin
      buffer[0] <= out_word;
    end
    if (merge_advance && buffer_count == 2'd1 && !pop) begin
      buffer[1] <= out_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_reset) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= (buffer_count_next != '0);
    end
  end

  // masked like lkp_ready, so that no result leaves while port_reset is asserted
  assign hdr_valid = valid_q & ~port_reset;

  assign hdr_desc = buffer[0];

  // counter events
  assign emitted = pop;
  assign continued = pop & (hdr_desc[OUT_RESULT_LSB +: OUT_RESULT_W] == RESULT_CONTINUE);
  assign invalid = pop & (hdr_desc[OUT_RESULT_LSB +: OUT_RESULT_W] == RESULT_INVALID);

  assign busy = merge_valid | (buffer_count != '0);

endmodule
