module front_end #(
  parameter HAZARD_ENTRIES = 64
) (
  input              core_clk,
  input              rst_n,
  input              scan_en,
  input              scan_in,
  output             scan_out,

  input              cmd_valid,
  input      [255:0] cmd_data,
  output reg         cmd_credit,
  input      [20:0]  window_base,

  output reg         req_valid,
  output reg         req_write,
  output reg [1:0]   req_bank,
  output reg [8:0]   req_row,
  output reg [15:0]  req_be,
  output reg [127:0] req_wdata,
  output reg [6:0]   req_rob,
  output reg [5:0]   req_slot,
  output reg [2:0]   req_owner,

  output             fwd_valid,
  output     [127:0] fwd_data,
  output     [6:0]   fwd_rob,

  output reg         alloc_valid,
  output reg [6:0]   alloc_rob,
  output reg [11:0]  alloc_tag,
  output reg [3:0]   alloc_op,
  output reg [1:0]   alloc_status,
  output reg         alloc_done,
  output reg         alloc_ext,

  input              rob_credit,
  input      [3:0]   bank_credit,
  input      [3:0]   bank_free_valid,
  input      [23:0]  bank_free_slot,

  output             mreq_valid,
  output             mreq_write,
  output     [31:0]  mreq_addr,
  output     [15:0]  mreq_be,
  output     [127:0] mreq_wdata,
  output     [6:0]   mreq_id,
  input              mem_credit,

  output reg         cmd_error
);

  assign scan_out = 1'b0;

  // input registers
  reg         rst_n_q;
  reg         cmd_valid_q;
  reg [255:0] cmd_data_q;
  reg [20:0]  window_base_q;
  reg         rob_credit_q;
  reg [3:0]   bank_credit_q;
  reg [3:0]   bank_free_valid_q;
  reg [23:0]  bank_free_slot_q;
  reg         mem_credit_q;

  always @(posedge core_clk)
    rst_n_q <= rst_n;

  always @(posedge core_clk) begin
    if (!rst_n_q) begin
      cmd_valid_q <= 1'b0;
      rob_credit_q <= 1'b0;
      bank_credit_q <= 4'd0;
      bank_free_valid_q <= 4'd0;
      mem_credit_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      rob_credit_q <= rob_credit;
      bank_credit_q <= bank_credit;
      bank_free_valid_q <= bank_free_valid;
      mem_credit_q <= mem_credit;
    end
  end

  always @(posedge core_clk) begin
    cmd_data_q <= cmd_data;
    window_base_q <= window_base;
    bank_free_slot_q <= bank_free_slot;
  end

  // command queue
  wire         queue_valid;
  wire [255:0] queue_word;
  wire         queue_taken;
  wire         decoder_ready;

  cmd_queue u_cmd_queue (
    .clk       (core_clk),
    .rst_n     (rst_n_q),
    .scan_en   (scan_en),
    .in_valid  (cmd_valid_q),
    .in_word   (cmd_data_q),
    .out_ready (decoder_ready),
    .out_valid (queue_valid),
    .out_word  (queue_word),
    .out_taken (queue_taken)
  );

  // decode and hazard compare
  wire [31:0]  lookup_addr;
  wire         lookup_match;
  wire [5:0]   lookup_entry;
  wire         lookup_full;
  wire         issue;
  wire         decoded_valid;
  wire         decoded_read;
  wire         decoded_write;
  wire         decoded_error;
  wire         decoded_crc_error;
  wire         decoded_forward;
  wire         decoded_wait;
  wire         decoded_match;
  wire [5:0]   decoded_entry;
  wire         decoded_to_bank;
  wire         decoded_to_ext;
  wire [11:0]  decoded_tag;
  wire [31:0]  decoded_addr;
  wire [15:0]  decoded_be;
  wire [127:0] decoded_data;
  wire         decoded_full;

  cmd_decoder u_cmd_decoder (
    .clk           (core_clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .window_base   (window_base_q),
    .in_valid      (queue_valid),
    .in_word       (queue_word),
    .in_ready      (decoder_ready),
    .lookup_addr   (lookup_addr),
    .lookup_match  (lookup_match),
    .lookup_entry  (lookup_entry),
    .lookup_full   (lookup_full),
    .issue         (issue),
    .cmd_valid     (decoded_valid),
    .cmd_read      (decoded_read),
    .cmd_write     (decoded_write),
    .cmd_error     (decoded_error),
    .cmd_crc_error (decoded_crc_error),
    .cmd_forward   (decoded_forward),
    .cmd_wait      (decoded_wait),
    .cmd_match     (decoded_match),
    .cmd_entry     (decoded_entry),
    .cmd_to_bank   (decoded_to_bank),
    .cmd_to_ext    (decoded_to_ext),
    .cmd_tag       (decoded_tag),
    .cmd_addr      (decoded_addr),
    .cmd_be        (decoded_be),
    .cmd_data      (decoded_data),
    .cmd_full      (decoded_full)
  );

  wire       alloc;
  wire       retire;
  wire [5:0] free_entry;
  wire       table_full;
  wire       watch_busy;
  wire       ext_free_valid;
  wire [5:0] ext_free_slot;

  hazard_table #(
    .ENTRIES (HAZARD_ENTRIES)
  ) u_hazard_table (
    .clk             (core_clk),
    .rst_n           (rst_n_q),
    .scan_en         (scan_en),
    .lookup_addr     (lookup_addr),
    .lookup_match    (lookup_match),
    .lookup_entry    (lookup_entry),
    .lookup_full     (lookup_full),
    .alloc           (alloc),
    .alloc_addr      (decoded_addr),
    .alloc_full      (decoded_full),
    .free_entry      (free_entry),
    .table_full      (table_full),
    .retire          (retire),
    .retire_entry    (decoded_entry),
    .watch_entry     (decoded_entry),
    .watch_busy      (watch_busy),
    .bank_free_valid (bank_free_valid_q),
    .bank_free_slot  (bank_free_slot_q),
    .ext_free_valid  (ext_free_valid),
    .ext_free_slot   (ext_free_slot)
  );

  // dispatch
  wire         forward_read;
  wire         ext_full;
  wire         ext_push;
  wire [6:0]   rob_index;
  wire         issue_req_valid;
  wire         issue_req_write;
  wire [1:0]   issue_req_bank;
  wire [8:0]   issue_req_row;
  wire [15:0]  issue_req_be;
  wire [127:0] issue_req_wdata;
  wire [5:0]   issue_req_slot;
  wire [2:0]   issue_owner;
  wire [6:0]   issue_rob;
  wire         issue_alloc_valid;
  wire [11:0]  issue_alloc_tag;
  wire [3:0]   issue_alloc_op;
  wire [1:0]   issue_alloc_status;
  wire         issue_alloc_done;
  wire         issue_alloc_ext;
  wire         issue_error;
  wire         issue_forward;

  dispatch u_dispatch (
    .clk                (core_clk),
    .rst_n              (rst_n_q),
    .cmd_valid          (decoded_valid),
    .cmd_read           (decoded_read),
    .cmd_write          (decoded_write),
    .cmd_error          (decoded_error),
    .cmd_crc_error      (decoded_crc_error),
    .cmd_forward        (decoded_forward),
    .cmd_wait           (decoded_wait),
    .cmd_match          (decoded_match),
    .cmd_to_bank        (decoded_to_bank),
    .cmd_to_ext         (decoded_to_ext),
    .cmd_tag            (decoded_tag),
    .cmd_addr           (decoded_addr),
    .cmd_be             (decoded_be),
    .cmd_data           (decoded_data),
    .issue              (issue),
    .free_entry         (free_entry),
    .table_full         (table_full),
    .watch_busy         (watch_busy),
    .alloc              (alloc),
    .retire             (retire),
    .forward_read       (forward_read),
    .ext_full           (ext_full),
    .ext_push           (ext_push),
    .rob_index          (rob_index),
    .rob_credit         (rob_credit_q),
    .bank_credit        (bank_credit_q),
    .issue_req_valid    (issue_req_valid),
    .issue_req_write    (issue_req_write),
    .issue_req_bank     (issue_req_bank),
    .issue_req_row      (issue_req_row),
    .issue_req_be       (issue_req_be),
    .issue_req_wdata    (issue_req_wdata),
    .issue_req_slot     (issue_req_slot),
    .issue_owner        (issue_owner),
    .issue_rob          (issue_rob),
    .issue_alloc_valid  (issue_alloc_valid),
    .issue_alloc_tag    (issue_alloc_tag),
    .issue_alloc_op     (issue_alloc_op),
    .issue_alloc_status (issue_alloc_status),
    .issue_alloc_done   (issue_alloc_done),
    .issue_alloc_ext    (issue_alloc_ext),
    .issue_error        (issue_error),
    .issue_forward      (issue_forward)
  );

  // write buffer and external queue
  wire         queue_read;
  wire [5:0]   queue_slot;
  wire [127:0] buffer_data;

  write_buffer u_write_buffer (
    .clk          (core_clk),
    .write_enable (alloc),
    .write_slot   (free_entry),
    .write_data   (decoded_data),
    .forward_read (forward_read),
    .forward_slot (decoded_entry),
    .queue_read   (queue_read),
    .queue_slot   (queue_slot),
    .read_data    (buffer_data)
  );

  ext_queue u_ext_queue (
    .clk          (core_clk),
    .rst_n        (rst_n_q),
    .scan_en      (scan_en),
    .push         (ext_push),
    .push_write   (decoded_write),
    .push_addr    (decoded_addr),
    .push_be      (decoded_be),
    .push_slot    (free_entry),
    .push_id      (rob_index),
    .full         (ext_full),
    .forward_read (forward_read),
    .read_enable  (queue_read),
    .read_slot    (queue_slot),
    .read_data    (buffer_data),
    .mem_credit   (mem_credit_q),
    .mreq_valid   (mreq_valid),
    .mreq_write   (mreq_write),
    .mreq_addr    (mreq_addr),
    .mreq_be      (mreq_be),
    .mreq_wdata   (mreq_wdata),
    .mreq_id      (mreq_id),
    .free_valid   (ext_free_valid),
    .free_slot    (ext_free_slot)
  );

  forward_delay u_forward_delay (
    .clk       (core_clk),
    .rst_n     (rst_n_q),
    .scan_en   (scan_en),
    .start     (issue_forward),
    .start_rob (issue_rob),
    .read_data (buffer_data),
    .fwd_valid (fwd_valid),
    .fwd_data  (fwd_data),
    .fwd_rob   (fwd_rob)
  );

  // output registers
  always @(posedge core_clk) begin
    if (!rst_n_q) begin
      cmd_credit <= 1'b0;
      req_valid <= 1'b0;
      req_owner <= 3'd0;
      alloc_valid <= 1'b0;
      cmd_error <= 1'b0;
    end else begin
      cmd_credit <= queue_taken;
      req_valid <= issue_req_valid;
      req_owner <= issue_owner;
      alloc_valid <= issue_alloc_valid;
      cmd_error <= issue_error;
    end
  end

  always @(posedge core_clk) begin
    req_write <= issue_req_write;
    req_bank <= issue_req_bank;
    req_row <= issue_req_row;
    req_be <= issue_req_be;
    req_wdata <= issue_req_wdata;
    req_rob <= issue_rob;
    req_slot <= issue_req_slot;
    alloc_rob <= issue_rob;
    alloc_tag <= issue_alloc_tag;
    alloc_op <= issue_alloc_op;
    alloc_status <= issue_alloc_status;
    alloc_done <= issue_alloc_done;
    alloc_ext <= issue_alloc_ext;
  end

endmodule
