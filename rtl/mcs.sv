module mcs #(
  parameter int LANES = `MCS_LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ing0_valid,
  output logic        ing0_ready,
  input  logic [63:0] ing0_desc,
  input  logic        ing1_valid,
  output logic        ing1_ready,
  input  logic [63:0] ing1_desc,
  input  logic        ing2_valid,
  output logic        ing2_ready,
  input  logic [63:0] ing2_desc,
  input  logic        ing3_valid,
  output logic        ing3_ready,
  input  logic [63:0] ing3_desc,
  input  logic        ret_valid,
  output logic        ret_ready,
  input  logic [63:0] ret_desc,
  output logic        egr0_valid,
  input  logic        egr0_ready,
  output logic [39:0] egr0_copy,
  output logic        egr1_valid,
  input  logic        egr1_ready,
  output logic [39:0] egr1_copy,
  output logic        egr2_valid,
  input  logic        egr2_ready,
  output logic [39:0] egr2_copy,
  output logic        egr3_valid,
  input  logic        egr3_ready,
  output logic [39:0] egr3_copy,
  output logic        egr4_valid,
  input  logic        egr4_ready,
  output logic [39:0] egr4_copy,
  output logic        egr5_valid,
  input  logic        egr5_ready,
  output logic [39:0] egr5_copy,
  output logic        egr6_valid,
  input  logic        egr6_ready,
  output logic [39:0] egr6_copy,
  output logic        egr7_valid,
  input  logic        egr7_ready,
  output logic [39:0] egr7_copy,
  output logic        egr8_valid,
  input  logic        egr8_ready,
  output logic [39:0] egr8_copy,
  output logic        egr9_valid,
  input  logic        egr9_ready,
  output logic [39:0] egr9_copy,
  output logic        egr10_valid,
  input  logic        egr10_ready,
  output logic [39:0] egr10_copy,
  output logic        egr11_valid,
  input  logic        egr11_ready,
  output logic [39:0] egr11_copy,
  output logic        egr12_valid,
  input  logic        egr12_ready,
  output logic [39:0] egr12_copy,
  output logic        egr13_valid,
  input  logic        egr13_ready,
  output logic [39:0] egr13_copy,
  output logic        egr14_valid,
  input  logic        egr14_ready,
  output logic [39:0] egr14_copy,
  output logic        egr15_valid,
  input  logic        egr15_ready,
  output logic [39:0] egr15_copy,
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out
);

  localparam int DESC_LANES = LANES - 1;
  localparam int RET = LANES - 1;

  // scan chains are stitched after placement
  assign scan_out = '0;

  // core reset
  logic reset;
  logic port_enable;
  logic accept_enable;

  mcs_reset_sync u_reset_sync (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .reset         (reset),
    .port_enable   (port_enable),
    .accept_enable (accept_enable)
  );

  // port vectors
  logic [3:0]   ing_valid;
  logic [3:0]   ing_ready;
  logic [255:0] ing_desc;
  logic [15:0]  egr_valid;
  logic [15:0]  egr_ready;
  logic [39:0]  egr_copy [16];

  assign ing_valid = {ing3_valid, ing2_valid, ing1_valid, ing0_valid};
  assign ing_desc = {ing3_desc, ing2_desc, ing1_desc, ing0_desc};
  assign ing0_ready = ing_ready[0];
  assign ing1_ready = ing_ready[1];
  assign ing2_ready = ing_ready[2];
  assign ing3_ready = ing_ready[3];
  assign egr_ready = {egr15_ready, egr14_ready, egr13_ready, egr12_ready, egr11_ready, egr10_ready, egr9_ready, egr8_ready, egr7_ready, egr6_ready, egr5_ready, egr4_ready, egr3_ready, egr2_ready, egr1_ready, egr0_ready};
  assign egr0_valid = egr_valid[0];
  assign egr1_valid = egr_valid[1];
  assign egr2_valid = egr_valid[2];
  assign egr3_valid = egr_valid[3];
  assign egr4_valid = egr_valid[4];
  assign egr5_valid = egr_valid[5];
  assign egr6_valid = egr_valid[6];
  assign egr7_valid = egr_valid[7];
  assign egr8_valid = egr_valid[8];
  assign egr9_valid = egr_valid[9];
  assign egr10_valid = egr_valid[10];
  assign egr11_valid = egr_valid[11];
  assign egr12_valid = egr_valid[12];
  assign egr13_valid = egr_valid[13];
  assign egr14_valid = egr_valid[14];
  assign egr15_valid = egr_valid[15];
  assign egr0_copy = egr_copy[0];
  assign egr1_copy = egr_copy[1];
  assign egr2_copy = egr_copy[2];
  assign egr3_copy = egr_copy[3];
  assign egr4_copy = egr_copy[4];
  assign egr5_copy = egr_copy[5];
  assign egr6_copy = egr_copy[6];
  assign egr7_copy = egr_copy[7];
  assign egr8_copy = egr_copy[8];
  assign egr9_copy = egr_copy[9];
  assign egr10_copy = egr_copy[10];
  assign egr11_copy = egr_copy[11];
  assign egr12_copy = egr_copy[12];
  assign egr13_copy = egr_copy[13];
  assign egr14_copy = egr_copy[14];
  assign egr15_copy = egr_copy[15];

  // register port
  logic         request;
  logic         request_write;
  logic [15:0]  request_addr;
  logic [31:0]  request_wdata;
  logic         acknowledge;
  logic [31:0]  response_data;
  logic [2:0]   threshold;
  logic         prune_enable;
  logic         group_request;
  logic         group_write;
  logic [10:0]  group_index;
  logic [127:0] group_write_data;
  logic         group_done;
  logic [127:0] group_read_data;
  logic [2:0]   malformed_events;
  logic [2:0]   descriptor_events;
  logic         return_event;
  logic         drop_valid;
  logic [8:0]   drop_handle;
  logic [2:0]   drop_cause;
  logic [8:0]   free_pairs;
  logic [8:0]   uncommitted_pairs;

  mcs_regs u_regs (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .test_mode     (test_mode),
    .test_enable   (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .response_data (response_data)
  );

  mcs_control u_control (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (scan_en),
    .request           (request),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .threshold         (threshold),
    .prune_enable      (prune_enable),
    .group_request     (group_request),
    .group_write       (group_write),
    .group_index       (group_index),
    .group_write_data  (group_write_data),
    .group_done        (group_done),
    .group_read_data   (group_read_data),
    .malformed_events  (malformed_events),
    .descriptor_events (descriptor_events),
    .return_event      (return_event),
    .copy_events       (egr_valid & egr_ready),
    .drop_valid        (drop_valid),
    .drop_handle       (drop_handle),
    .drop_cause        (drop_cause),
    .free_pairs        (free_pairs),
    .uncommitted_pairs (uncommitted_pairs)
  );

  // intake
  logic                     advance;
  logic [1:0]               admit_limit;
  logic [7:0]               blocked_banks;
  logic [DESC_LANES-1:0]    desc_valid;
  logic [19*DESC_LANES-1:0] desc_pointer;
  logic [11*DESC_LANES-1:0] desc_group;
  logic [3*DESC_LANES-1:0]  desc_class;
  logic [7*DESC_LANES-1:0]  desc_source;
  logic [1:0]               placed;
  logic                     return_valid;
  logic [18:0]              return_pointer;
  logic [8:0]               return_handle;
  logic [2:0]               return_class;
  logic                     return_malformed;

  mcs_intake #(
    .LANES (LANES)
  ) u_intake (
    .clk               (clk),
    .reset             (reset),
    .test_enable       (scan_en),
    .port_enable       (port_enable),
    .ing_valid         (ing_valid),
    .ing_ready         (ing_ready),
    .ing_desc          (ing_desc),
    .ret_valid         (ret_valid),
    .ret_ready         (ret_ready),
    .ret_desc          (ret_desc),
    .advance           (advance),
    .admit_limit       (admit_limit),
    .blocked_banks     (blocked_banks),
    .desc_valid        (desc_valid),
    .desc_pointer      (desc_pointer),
    .desc_group        (desc_group),
    .desc_class        (desc_class),
    .desc_source       (desc_source),
    .placed            (placed),
    .return_valid      (return_valid),
    .return_pointer    (return_pointer),
    .return_handle     (return_handle),
    .return_class      (return_class),
    .return_malformed  (return_malformed),
    .malformed_events  (malformed_events),
    .descriptor_events (descriptor_events),
    .return_event      (return_event)
  );

  // lanes
  logic [DESC_LANES-1:0]    table_read_valid;
  logic [11*DESC_LANES-1:0] table_read_group;
  logic [16*DESC_LANES-1:0] table_bank_busy;
  logic                     table_hold;
  logic                     table_reread;
  logic                     read_held;
  logic [LANES-1:0]         stage2_valid;
  logic [LANES-1:0]         stage3_valid;
  logic [1023:0]            table_data;
  logic                     residue_read_valid;
  logic [8:0]               residue_read_handle;
  logic [511:0]             residue_data;
  logic [33:0]              context_data;
  logic [1:0]               grant_valid;
  logic [15:0]              grant_pair;
  logic [2*LANES-1:0]       grant_lane;
  logic [8:0]               lookup_handle;
  logic [8:0]               lookup_next_handle;
  logic                     lookup_pending;
  logic [1:0]               context_ready;
  logic                     context_blocked;

  logic [LANES-1:0]         work_pending;
  logic [LANES-1:0]         work_nocopy;
  logic [LANES-1:0]         work_needs_pair;
  logic [LANES-1:0]         work_has_pair;
  logic [LANES-1:0]         work_busy;
  logic [LANES-1:0]         work_half1;
  logic [16*LANES-1:0]      work_mask;
  logic [3*LANES-1:0]       work_release;
  logic [LANES-1:0]         work_completes;
  logic [LANES-1:0]         work_drop;
  logic [3*LANES-1:0]       work_cause;
  logic [9*LANES-1:0]       work_handle;
  logic [34*LANES-1:0]      work_context;
  logic [256*LANES-1:0]     work_residue;

  logic [LANES-1:0]         take;
  logic [LANES-1:0]         finish;
  logic [LANES-1:0]         grant;
  logic [8*LANES-1:0]       granted_pair;
  logic [48*LANES-1:0]      reserve_slot;
  logic                     reserve_hold;

  logic [2*LANES-1:0]       issue_valid;
  logic [8*LANES-1:0]       issue_pipeline;
  logic [6*LANES-1:0]       issue_slot;
  logic [80*LANES-1:0]      issue_copy;

  assign stage2_valid = {return_valid, desc_valid};

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        s1_valid;
    logic [18:0] s1_pointer;
    logic [10:0] s1_group;
    logic [8:0]  s1_handle;
    logic [2:0]  s1_class;
    logic [6:0]  s1_source;
    logic        s1_malformed;
    logic        read_valid;
    logic [10:0] read_group;
    logic [8:0]  read_handle;
    logic [15:0] bank_busy;
    logic [8:0]  lane_lookup_handle;
    logic [8:0]  lane_lookup_next_handle;

    if (l == RET) begin : g_return
      assign s1_valid = return_valid;
      assign s1_pointer = return_pointer;
      assign s1_group = 11'd0;
      assign s1_handle = return_handle;
      assign s1_class = return_class;
      assign s1_source = 7'd0;
      assign s1_malformed = return_malformed;
      assign residue_read_valid = read_valid;
      assign residue_read_handle = read_handle;
      assign lookup_handle = lane_lookup_handle;
      assign lookup_next_handle = lane_lookup_next_handle;
    end else begin : g_descriptor
      assign s1_valid = desc_valid[l];
      assign s1_pointer = desc_pointer[19*l +: 19];
      assign s1_group = desc_group[11*l +: 11];
      assign s1_handle = 9'd0;
      assign s1_class = desc_class[3*l +: 3];
      assign s1_source = desc_source[7*l +: 7];
      assign s1_malformed = 1'b0;
      assign table_read_valid[l] = read_valid;
      assign table_read_group[11*l +: 11] = read_group;
      assign table_bank_busy[16*l +: 16] = bank_busy;
    end

    mcs_lane #(
      .RETURN_LANE (l == RET)
    ) u_lane (
      .clk                (clk),
      .reset              (reset),
      .test_enable        (scan_en),
      .advance            (advance),
      .read_held          (read_held),
      .threshold          (threshold),
      .prune_enable       (prune_enable),
      .s1_valid           (s1_valid),
      .s1_pointer         (s1_pointer),
      .s1_group           (s1_group),
      .s1_handle          (s1_handle),
      .s1_class           (s1_class),
      .s1_source          (s1_source),
      .s1_malformed       (s1_malformed),
      .stage3_valid       (stage3_valid[l]),
      .read_valid         (read_valid),
      .read_group         (read_group),
      .read_handle        (read_handle),
      .bank_busy          (bank_busy),
      .table_data         (table_data),
      .residue_data       (residue_data),
      .context_data       (context_data),
      .grant_valid        (grant_valid),
      .grant_pair         (grant_pair),
      .lookup_handle      (lane_lookup_handle),
      .lookup_next_handle (lane_lookup_next_handle),
      .lookup_pending     (lookup_pending),
      .work_pending       (work_pending[l]),
      .work_nocopy        (work_nocopy[l]),
      .work_needs_pair    (work_needs_pair[l]),
      .work_has_pair      (work_has_pair[l]),
      .work_busy          (work_busy[l]),
      .work_half1         (work_half1[l]),
      .work_mask          (work_mask[16*l +: 16]),
      .work_release       (work_release[3*l +: 3]),
      .work_completes     (work_completes[l]),
      .work_drop          (work_drop[l]),
      .work_cause         (work_cause[3*l +: 3]),
      .work_handle        (work_handle[9*l +: 9]),
      .work_context       (work_context[34*l +: 34]),
      .work_residue       (work_residue[256*l +: 256]),
      .take               (take[l]),
      .finish             (finish[l]),
      .grant              (grant[l]),
      .granted_pair       (granted_pair[8*l +: 8]),
      .reserve_slot       (reserve_slot[48*l +: 48]),
      .issue_valid        (issue_valid[2*l +: 2]),
      .issue_pipeline     (issue_pipeline[8*l +: 8]),
      .issue_slot         (issue_slot[6*l +: 6]),
      .issue_copy         (issue_copy[80*l +: 80])
    );
  end

  // group table
  mcs_group_table #(
    .LANES (LANES)
  ) u_group_table (
    .clk              (clk),
    .reset            (reset),
    .test_enable      (scan_en),
    .read_valid       (table_read_valid),
    .read_group       (table_read_group),
    .bank_busy        (table_bank_busy),
    .table_data       (table_data),
    .blocked_banks    (blocked_banks),
    .table_hold       (table_hold),
    .table_reread     (table_reread),
    .group_request    (group_request),
    .group_write      (group_write),
    .group_index      (group_index),
    .group_write_data (group_write_data),
    .group_done       (group_done),
    .group_read_data  (group_read_data)
  );

  // residue store
  mcs_residue_store #(
    .LANES (LANES)
  ) u_residue_store (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (scan_en),
    .advance         (advance),
    .read_held       (read_held),
    .read_valid      (residue_read_valid),
    .read_handle     (residue_read_handle),
    .residue_data    (residue_data),
    .context_data    (context_data),
    .grant_valid     (grant_valid),
    .grant_pair      (grant_pair),
    .grant_lane      (grant_lane),
    .work_residue    (work_residue),
    .work_context    (work_context),
    .context_ready   (context_ready),
    .context_blocked (context_blocked)
  );

  // handle allocator
  mcs_handle_alloc #(
    .LANES (LANES)
  ) u_handle_alloc (
    .clk                (clk),
    .reset              (reset),
    .work_pending       (work_pending),
    .work_nocopy        (work_nocopy),
    .work_needs_pair    (work_needs_pair),
    .work_has_pair      (work_has_pair),
    .work_busy          (work_busy),
    .work_half1         (work_half1),
    .work_release       (work_release),
    .work_completes     (work_completes[RET]),
    .work_drop          (work_drop[RET]),
    .work_cause         (work_cause[3*RET +: 3]),
    .work_handle        (work_handle[9*RET +: 9]),
    .reserve_hold       (reserve_hold),
    .table_hold         (table_hold),
    .table_reread       (table_reread),
    .stage2_valid       (stage2_valid),
    .stage3_valid       (stage3_valid),
    .context_ready      (context_ready),
    .context_blocked    (context_blocked),
    .lookup_handle      (lookup_handle),
    .lookup_next_handle (lookup_next_handle),
    .lookup_pending     (lookup_pending),
    .placed             (placed),
    .advance            (advance),
    .read_held          (read_held),
    .take               (take),
    .finish             (finish),
    .grant              (grant),
    .granted_pair       (granted_pair),
    .grant_valid        (grant_valid),
    .grant_pair         (grant_pair),
    .grant_lane         (grant_lane),
    .admit_limit        (admit_limit),
    .free_pairs         (free_pairs),
    .uncommitted_pairs  (uncommitted_pairs),
    .drop_valid         (drop_valid),
    .drop_handle        (drop_handle),
    .drop_cause         (drop_cause)
  );

  // egress side
  logic [15:0]          slot_release;
  logic [16*LANES-1:0]  write_valid;
  logic [48*LANES-1:0]  write_slot;
  logic [640*LANES-1:0] write_copy;

  mcs_order_tracker #(
    .LANES (LANES),
    .DEPTH (8)
  ) u_order_tracker (
    .clk          (clk),
    .reset        (reset),
    .reserve_take (take),
    .reserve_mask (work_mask),
    .reserve_slot (reserve_slot),
    .reserve_hold (reserve_hold),
    .slot_release (slot_release)
  );

  mcs_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .issue_valid    (issue_valid),
    .issue_pipeline (issue_pipeline),
    .issue_slot     (issue_slot),
    .issue_copy     (issue_copy),
    .write_valid    (write_valid),
    .write_slot     (write_slot),
    .write_copy     (write_copy)
  );

  for (genvar j = 0; j < 16; j++) begin : g_egress
    mcs_egress_queue #(
      .LANES (LANES),
      .DEPTH (8)
    ) u_queue (
      .clk           (clk),
      .reset         (reset),
      .test_enable   (scan_en),
      .write_valid   (write_valid[LANES*j +: LANES]),
      .write_slot    (write_slot[3*LANES*j +: 3*LANES]),
      .write_copy    (write_copy[40*LANES*j +: 40*LANES]),
      .slot_release  (slot_release[j]),
      .egress_valid  (egr_valid[j]),
      .egress_ready  (egr_ready[j]),
      .egress_copy   (egr_copy[j]),
      .port_enable   (port_enable),
      .accept_enable (accept_enable)
    );
  end

endmodule
