module spine_stage #(
  parameter TAP = 0
) (
  input              core_clk,
  input              rst_n,

  input              in_req_valid,
  input              in_req_write,
  input      [1:0]   in_req_bank,
  input      [8:0]   in_req_row,
  input      [15:0]  in_req_be,
  input      [127:0] in_req_wdata,
  input      [6:0]   in_req_rob,
  input      [5:0]   in_req_slot,
  input      [2:0]   in_req_owner,
  input              in_alloc_valid,
  input      [6:0]   in_alloc_rob,
  input      [11:0]  in_alloc_tag,
  input      [3:0]   in_alloc_op,
  input      [1:0]   in_alloc_status,
  input              in_alloc_done,
  input              in_alloc_ext,

  output reg         out_req_valid,
  output reg         out_req_write,
  output reg [1:0]   out_req_bank,
  output reg [8:0]   out_req_row,
  output reg [15:0]  out_req_be,
  output reg [127:0] out_req_wdata,
  output reg [6:0]   out_req_rob,
  output reg [5:0]   out_req_slot,
  output reg [2:0]   out_req_owner,
  output reg         out_alloc_valid,
  output reg [6:0]   out_alloc_rob,
  output reg [11:0]  out_alloc_tag,
  output reg [3:0]   out_alloc_op,
  output reg [1:0]   out_alloc_status,
  output reg         out_alloc_done,
  output reg         out_alloc_ext,

  output reg         north_req_valid,
  output reg         north_slot_mine,
  output reg         south_req_valid,
  output reg         south_slot_mine,

  input              north_ret_valid,
  input      [127:0] north_ret_data,
  input      [6:0]   north_ret_rob,
  input              south_ret_valid,
  input      [127:0] south_ret_data,
  input      [6:0]   south_ret_rob,

  input              in_ret_valid,
  input      [127:0] in_ret_data,
  input      [6:0]   in_ret_rob,
  output reg         out_ret_valid,
  output reg [127:0] out_ret_data,
  output reg [6:0]   out_ret_rob
);

  // tap 0 serves banks 0 and 2, tap 1 banks 1 and 3
  localparam [1:0] NORTH_BANK = TAP;
  localparam [1:0] SOUTH_BANK = TAP + 2;

  always @(posedge core_clk) begin
    if (!rst_n) begin
      out_req_valid <= 1'b0;
      out_alloc_valid <= 1'b0;
      north_req_valid <= 1'b0;
      north_slot_mine <= 1'b0;
      south_req_valid <= 1'b0;
      south_slot_mine <= 1'b0;
      out_ret_valid <= 1'b0;
    end else begin
      out_req_valid <= in_req_valid;
      out_alloc_valid <= in_alloc_valid;
      north_req_valid <= in_req_valid && in_req_bank == NORTH_BANK;
      north_slot_mine <= in_req_owner == {1'b0, NORTH_BANK};
      south_req_valid <= in_req_valid && in_req_bank == SOUTH_BANK;
      south_slot_mine <= in_req_owner == {1'b0, SOUTH_BANK};
      out_ret_valid <= north_ret_valid || south_ret_valid || in_ret_valid;
    end
  end

  // request bus
  always @(posedge core_clk) begin
    out_req_write <= in_req_write;
    out_req_bank <= in_req_bank;
    out_req_row <= in_req_row;
    out_req_be <= in_req_be;
    out_req_wdata <= in_req_wdata;
    out_req_rob <= in_req_rob;
    out_req_slot <= in_req_slot;
    out_req_owner <= in_req_owner;
    out_alloc_rob <= in_alloc_rob;
    out_alloc_tag <= in_alloc_tag;
    out_alloc_op <= in_alloc_op;
    out_alloc_status <= in_alloc_status;
    out_alloc_done <= in_alloc_done;
    out_alloc_ext <= in_alloc_ext;
  end

  // return bus, at most one source valid by slot ownership
  always @(posedge core_clk) begin
    if (north_ret_valid) begin
      out_ret_data <= north_ret_data;
      out_ret_rob <= north_ret_rob;
    end else if (south_ret_valid) begin
      out_ret_data <= south_ret_data;
      out_ret_rob <= south_ret_rob;
    end else begin
      out_ret_data <= in_ret_data;
      out_ret_rob <= in_ret_rob;
    end
  end

endmodule
