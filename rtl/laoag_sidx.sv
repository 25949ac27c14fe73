// Laoag-SIDX top
module laoag_sidx
  import sidx_pkg::*;
#(
  parameter int LANES = 4
) (
  // clocks and resets
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  pclk,
  input  logic                  presetn,

  // lookup stage, west edge
  input  logic [LANES-1:0]      lkp_valid,
  output logic [LANES-1:0]      lkp_ready,
  input  logic [LANES*192-1:0]  lkp_desc,

  // header editor, east edge
  output logic [LANES-1:0]      hdr_valid,
  input  logic [LANES-1:0]      hdr_ready,
  output logic [LANES*320-1:0]  hdr_desc,

  // APB, north edge
  input  logic                  apb_psel,
  input  logic                  apb_penable,
  input  logic                  apb_pwrite,
  input  logic [11:0]           apb_paddr,
  input  logic [31:0]           apb_pwdata,
  output logic [31:0]           apb_prdata,
  output logic                  apb_pready,
  output logic                  apb_pslverr,

  // scan, north edge
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [47:0]           scan_in,
  output logic [47:0]           scan_out
);

  localparam int POINTER_W = (LANES > 4) ? 3 : (LANES > 2) ? 2 : 1;
  localparam int SLOTS = 8;
  localparam int SLOT_W = 3;

  logic                                    core_reset;
  logic                                    core_port_reset;
  logic                                    apb_clk;
  logic                                    apb_reset;
  logic                                    apb_port_reset;
  logic                                    core_reset_apb;
  logic                                    core_reset_apb_early;
  logic                                    apb_reset_core;
  logic                                    apb_reset_core_early;

  logic                                    hs_req;
  logic [1:0]                              hs_op;
  logic                                    hs_seg;
  logic                                    hs_adj;
  logic [INDEX_W-1:0]                      hs_index;
  logic [WORD_W-1:0]                       hs_wdata;
  logic [2*RANGE_W-1:0]                    hs_ranges;
  logic [5:0]                              hs_addr;
  logic                                    hs_ack;
  logic [WORD_W-1:0]                       hs_rdata;

  logic [RANGE_W-1:0]                      global_range;
  logic [RANGE_W-1:0]                      local_range;
  logic [LABEL_W-1:0]                      global_base;
  logic [LABEL_W:0]                        global_limit;
  logic [INDEX_W-1:0]                      global_offset;
  logic [LABEL_W-1:0]                      local_base;
  logic [LABEL_W:0]                        local_limit;
  logic [INDEX_W-1:0]                      local_offset;
  logic                                    tbl_valid;
  logic                                    tbl_write;
  logic                                    tbl_seg;
  logic                                    tbl_adj;
  logic [INDEX_W-1:0]                      tbl_index;
  logic [WORD_W-1:0]                       tbl_wdata;
  logic                                    tbl_rvalid;
  logic [WORD_W-1:0]                       tbl_rdata;

  logic [LANES-1:0]                        count_accepted;
  logic [LANES-1:0]                        count_emitted;
  logic [LANES-1:0]                        count_continued;
  logic [LANES-1:0]                        count_invalid;
  logic [LANES-1:0]                        count_conflicts;

  logic [LANES-1:0]                        offer_valid;
  logic [LANES-1:0][INDEX_W-1:0]           offer_index;
  logic [LANES-1:0]                        offer_seg;
  logic [LANES-1:0]                        offer_adj;
  logic [BANKS-1:0][LANES-1:0]             bank_lane_request;
  logic [BANKS-1:0]                        bank_table_request;
  logic [LANES-1:0][ROW_W-1:0]             lane_row;
  logic [ROW_W-1:0]                        table_row;
  logic [BANKS-1:0][WORD_W-1:0]            bank_word;
  logic [BANKS-1:0][POINTER_W-1:0]         bank_arbiter_state;
  logic [LANES-1:0][BANKS-1:0][POINTER_W-1:0] lane_arbiter_copy;
  logic [LANES-1:0][BANKS-1:0]             return_select;
  logic [LANES-1:0][WORD_W-1:0]            return_word;

  // resets and the APB clock
  sidx_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n    (rst_n),
    .scan_mode  (scan_mode),
    .reset      (core_reset),
    .port_reset (core_port_reset)
  );

  sidx_clock_mux u_apb_clock_mux (
    .func_clk    (pclk),
    .test_clk    (clk),
    .test_select (scan_mode),
    .clk_out     (apb_clk)
  );

  sidx_reset_sync u_apb_reset_sync (
    .clk        (apb_clk),
    .reset_n    (presetn),
    .scan_mode  (scan_mode),
    .reset      (apb_reset),
    .port_reset (apb_port_reset)
  );

  sidx_reset_sync u_core_reset_apb_sync (
    .clk        (apb_clk),
    .reset_n    (rst_n),
    .scan_mode  (scan_mode),
    .reset      (core_reset_apb),
    .port_reset (core_reset_apb_early)
  );

  sidx_reset_sync u_apb_reset_core_sync (
    .clk        (clk),
    .reset_n    (presetn),
    .scan_mode  (scan_mode),
    .reset      (apb_reset_core),
    .port_reset (apb_reset_core_early)
  );

  // registers
  sidx_apb #(
    .LANES (LANES)
  ) u_apb (
    .clk         (apb_clk),
    .reset       (apb_reset),
    .port_reset  (apb_port_reset),
    .core_reset  (core_reset_apb),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .hs_req      (hs_req),
    .hs_op       (hs_op),
    .hs_seg      (hs_seg),
    .hs_adj      (hs_adj),
    .hs_index    (hs_index),
    .hs_wdata    (hs_wdata),
    .hs_ranges   (hs_ranges),
    .hs_addr     (hs_addr),
    .hs_ack      (hs_ack),
    .hs_rdata    (hs_rdata)
  );

  sidx_core_regs #(
    .LANES (LANES)
  ) u_core_regs (
    .clk             (clk),
    .reset           (core_reset),
    .apb_reset       (apb_reset_core),
    .hs_req          (hs_req),
    .hs_op           (hs_op),
    .hs_seg          (hs_seg),
    .hs_adj          (hs_adj),
    .hs_index        (hs_index),
    .hs_wdata        (hs_wdata),
    .hs_ranges       (hs_ranges),
    .hs_addr         (hs_addr),
    .hs_ack          (hs_ack),
    .hs_rdata        (hs_rdata),
    .global_range    (global_range),
    .local_range     (local_range),
    .tbl_valid       (tbl_valid),
    .tbl_write       (tbl_write),
    .tbl_seg         (tbl_seg),
    .tbl_adj         (tbl_adj),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .tbl_rvalid      (tbl_rvalid),
    .tbl_rdata       (tbl_rdata),
    .count_accepted  (count_accepted),
    .count_emitted   (count_emitted),
    .count_continued (count_continued),
    .count_invalid   (count_invalid),
    .count_conflicts (count_conflicts)
  );

  sidx_range_hold u_range_hold (
    .clk           (clk),
    .reset         (core_reset),
    .global_range  (global_range),
    .local_range   (local_range),
    .global_base   (global_base),
    .global_limit  (global_limit),
    .global_offset (global_offset),
    .local_base    (local_base),
    .local_limit   (local_limit),
    .local_offset  (local_offset)
  );

  // lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                           lane_clk;
    logic                           gate_enable;
    logic                           in_busy;
    logic                           ctx_busy;
    logic                           push_busy;
    logic [SLOT_W:0]                slot_count;
    logic                           take;
    logic                           alloc_valid;
    logic [IN_LSES*LSE_W-1:0]       alloc_lse;
    logic [DESC_HANDLE_W-1:0]       alloc_handle;
    logic [DESC_COUNT_W-1:0]        alloc_count;
    logic [DESC_PASS_W-1:0]         alloc_pass;
    logic                           alloc_binding;
    logic                           alloc_adjacency;
    logic                           alloc_invalid;
    logic [SLOT_W-1:0]              alloc_slot;
    logic                           new_valid;
    logic [INDEX_W-1:0]             new_index;
    logic                           new_binding;
    logic [SLOTS-1:0]               lret_first_select;
    logic [SLOTS-1:0]               lret_second_select;
    logic                           lret_next_self;
    logic [WORD_W-1:0]              lret_word;
    logic                           head_ready;
    logic [IN_LSES*LSE_W-1:0]       head_lse;
    logic [DESC_HANDLE_W-1:0]       head_handle;
    logic [DESC_COUNT_W-1:0]        head_count;
    logic [DESC_PASS_W-1:0]         head_pass;
    logic                           head_binding;
    logic                           head_adjacency;
    logic                           head_invalid;
    logic [IN_LSES*LABEL_W-1:0]     a_labels;
    logic [SEG_COUNT_W-1:0]         a_count;
    logic [2:0]                     a_tc;
    logic                           a_next_valid;
    logic                           a_seg_bad;
    logic                           a_adj_valid;
    logic [OUT_EGRESS_W-1:0]        a_egress;
    logic [OUT_NEXT_HOP_W-1:0]      a_next_hop;
    logic [IN_LSES*LABEL_W-1:0]     b_labels;
    logic [SEG_COUNT_W-1:0]         b_count;
    logic [2:0]                     b_tc;
    logic                           b_next_valid;
    logic                           b_bad;
    logic [LABEL_W-1:0]             b_bind_label;

    // The input register runs on the free clock, so the port's valid and ready need not reach the gate's
    // enable, which is timed at the gate's clock pin far ahead of the lane's registers. A descriptor in the
    // input register opens the gate for the edge that allocates its slot. Requests queued or in flight
    // belong to occupied context slots, which hold the gate open for them. The clock may stop with a stale
    // entry in the return register after its slot was taken straight from it. That entry is written at
    // the next edge into its slot, which is then free and not being allocated.
    assign gate_enable = core_port_reset | in_busy | ctx_busy | push_busy;

    sidx_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    sidx_lane_in #(
      .SLOTS  (SLOTS),
      .SLOT_W (SLOT_W)
    ) u_in (
      .clk             (clk),
      .reset           (core_reset),
      .port_reset      (core_port_reset),
      .lkp_valid       (lkp_valid[lane]),
      .lkp_ready       (lkp_ready[lane]),
      .lkp_desc        (lkp_desc[lane*DESC_W +: DESC_W]),
      .global_base     (global_base),
      .global_limit    (global_limit),
      .global_offset   (global_offset),
      .local_base      (local_base),
      .local_limit     (local_limit),
      .local_offset    (local_offset),
      .slot_count      (slot_count),
      .take            (take),
      .alloc_valid     (alloc_valid),
      .alloc_lse       (alloc_lse),
      .alloc_handle    (alloc_handle),
      .alloc_count     (alloc_count),
      .alloc_pass      (alloc_pass),
      .alloc_binding   (alloc_binding),
      .alloc_adjacency (alloc_adjacency),
      .alloc_invalid   (alloc_invalid),
      .new_valid       (new_valid),
      .new_index       (new_index),
      .new_binding     (new_binding),
      .accepted        (count_accepted[lane]),
      .busy            (in_busy)
    );

    sidx_lane_ctx #(
      .SLOTS  (SLOTS),
      .SLOT_W (SLOT_W)
    ) u_ctx (
      .clk             (lane_clk),
      .reset           (core_reset),
      .scan_en         (scan_en),
      .alloc_valid     (alloc_valid),
      .alloc_lse       (alloc_lse),
      .alloc_handle    (alloc_handle),
      .alloc_count     (alloc_count),
      .alloc_pass      (alloc_pass),
      .alloc_binding   (alloc_binding),
      .alloc_adjacency (alloc_adjacency),
      .alloc_invalid   (alloc_invalid),
      .alloc_slot      (alloc_slot),
      .slot_count      (slot_count),
      .lret_first_select  (lret_first_select),
      .lret_second_select (lret_second_select),
      .lret_next_self  (lret_next_self),
      .lret_word       (lret_word),
      .head_ready      (head_ready),
      .take            (take),
      .head_lse        (head_lse),
      .head_handle     (head_handle),
      .head_count      (head_count),
      .head_pass       (head_pass),
      .head_binding    (head_binding),
      .head_adjacency  (head_adjacency),
      .head_invalid    (head_invalid),
      .a_labels        (a_labels),
      .a_count         (a_count),
      .a_tc            (a_tc),
      .a_next_valid    (a_next_valid),
      .a_seg_bad       (a_seg_bad),
      .a_adj_valid     (a_adj_valid),
      .a_egress        (a_egress),
      .a_next_hop      (a_next_hop),
      .b_labels        (b_labels),
      .b_count         (b_count),
      .b_tc            (b_tc),
      .b_next_valid    (b_next_valid),
      .b_bad           (b_bad),
      .b_bind_label    (b_bind_label),
      .busy            (ctx_busy)
    );

    sidx_lane_req #(
      .LANES     (LANES),
      .LANE      (lane),
      .POINTER_W (POINTER_W),
      .SLOTS     (SLOTS),
      .SLOT_W    (SLOT_W)
    ) u_req (
      .clk                (clk),
      .lane_clk           (lane_clk),
      .reset              (core_reset),
      .new_valid          (new_valid),
      .new_index          (new_index),
      .new_binding        (new_binding),
      .new_slot           (alloc_slot),
      .offer_valid        (offer_valid[lane]),
      .offer_index        (offer_index[lane]),
      .offer_seg          (offer_seg[lane]),
      .offer_adj          (offer_adj[lane]),
      .bank_lane_request  (bank_lane_request),
      .bank_table_request (bank_table_request),
      .arbiter_copy       (lane_arbiter_copy[lane]),
      .return_select      (return_select[lane]),
      .return_word        (return_word[lane]),
      .lret_first_select  (lret_first_select),
      .lret_second_select (lret_second_select),
      .lret_next_self     (lret_next_self),
      .lret_word          (lret_word),
      .conflict           (count_conflicts[lane])
    );

    sidx_lane_push u_push (
      .clk            (lane_clk),
      .reset          (core_reset),
      .port_reset     (core_port_reset),
      .scan_en        (scan_en),
      .head_ready     (head_ready),
      .take           (take),
      .head_lse       (head_lse),
      .head_handle    (head_handle),
      .head_count     (head_count),
      .head_pass      (head_pass),
      .head_binding   (head_binding),
      .head_adjacency (head_adjacency),
      .head_invalid   (head_invalid),
      .a_labels       (a_labels),
      .a_count        (a_count),
      .a_tc           (a_tc),
      .a_next_valid   (a_next_valid),
      .a_seg_bad      (a_seg_bad),
      .a_adj_valid    (a_adj_valid),
      .a_egress       (a_egress),
      .a_next_hop     (a_next_hop),
      .b_labels       (b_labels),
      .b_count        (b_count),
      .b_tc           (b_tc),
      .b_next_valid   (b_next_valid),
      .b_bad          (b_bad),
      .b_bind_label   (b_bind_label),
      .hdr_valid      (hdr_valid[lane]),
      .hdr_ready      (hdr_ready[lane]),
      .hdr_desc       (hdr_desc[lane*OUT_W +: OUT_W]),
      .emitted        (count_emitted[lane]),
      .continued      (count_continued[lane]),
      .invalid        (count_invalid[lane]),
      .busy           (push_busy)
    );
  end

  // crossbars and banks
  sidx_xbar_req #(
    .LANES (LANES)
  ) u_xbar_req (
    .lane_valid         (offer_valid),
    .lane_index         (offer_index),
    .tbl_valid          (tbl_valid),
    .tbl_index          (tbl_index),
    .bank_lane_request  (bank_lane_request),
    .bank_table_request (bank_table_request),
    .lane_row           (lane_row),
    .table_row          (table_row)
  );

  // Table write data goes to the macros without a register of its own, because the core registers hold
  // it from the command's acceptance until the next command (checked below).
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sidx_bank #(
      .LANES     (LANES),
      .POINTER_W (POINTER_W)
    ) u_bank (
      .clk           (clk),
      .reset         (core_reset),
      .scan_en       (scan_en),
      .lane_request  (bank_lane_request[bank]),
      .lane_row      (lane_row),
      .lane_seg      (offer_seg),
      .lane_adj      (offer_adj),
      .table_request (bank_table_request[bank]),
      .table_write   (tbl_write),
      .table_seg     (tbl_seg),
      .table_adj     (tbl_adj),
      .table_row     (table_row),
      .write_data    (tbl_wdata),
      .read_word     (bank_word[bank]),
      .arbiter_state (bank_arbiter_state[bank])
    );
  end

  sidx_xbar_ret #(
    .LANES (LANES)
  ) u_xbar_ret (
    .clk         (clk),
    .reset       (core_reset),
    .bank_word   (bank_word),
    .lane_select (return_select),
    .lane_word   (return_word),
    .tbl_valid   (tbl_valid),
    .tbl_write   (tbl_write),
    .tbl_bank    (tbl_index[BANK_W-1:0]),
    .tbl_rvalid  (tbl_rvalid),
    .tbl_rdata   (tbl_rdata)
  );

  // chains are stitched in layout
  assign scan_out = '0;

  // The checks are off while rst_n is low or the synchronized reset is asserted, because before the
  // first reset the copies and the banks start from unrelated states.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_copy_check
    assert property (@(posedge clk) disable iff (core_reset || !rst_n)
      lane_arbiter_copy[lane] == bank_arbiter_state);
  end

  // table write data held for the cycle after the request
  assert property (@(posedge clk) disable iff (core_reset || !rst_n)
    !$past(tbl_valid) || tbl_wdata == $past(tbl_wdata));

endmodule
