module dispatch (
  input              clk,
  input              rst_n,

  input              cmd_valid,
  input              cmd_read,
  input              cmd_write,
  input              cmd_error,
  input              cmd_crc_error,
  input              cmd_forward,
  input              cmd_wait,
  input              cmd_match,
  input              cmd_to_bank,
  input              cmd_to_ext,
  input      [11:0]  cmd_tag,
  input      [31:0]  cmd_addr,
  input      [15:0]  cmd_be,
  input      [127:0] cmd_data,
  output             issue,

  input      [5:0]   free_entry,
  input              table_full,
  input              watch_busy,
  output             alloc,
  output             retire,
  output             forward_read,

  input              ext_full,
  output             ext_push,
  output reg [6:0]   rob_index,

  input              rob_credit,
  input      [3:0]   bank_credit,

  output reg         issue_req_valid,
  output reg         issue_req_write,
  output reg [1:0]   issue_req_bank,
  output reg [8:0]   issue_req_row,
  output reg [15:0]  issue_req_be,
  output reg [127:0] issue_req_wdata,
  output reg [5:0]   issue_req_slot,
  output reg [2:0]   issue_owner,
  output reg [6:0]   issue_rob,
  output reg         issue_alloc_valid,
  output reg [11:0]  issue_alloc_tag,
  output reg [3:0]   issue_alloc_op,
  output reg [1:0]   issue_alloc_status,
  output reg         issue_alloc_done,
  output reg         issue_alloc_ext,
  output reg         issue_error,
  output reg         issue_forward
);

  reg [7:0] rob_count;
  reg [1:0] rotation;

  wire [1:0] bank = cmd_addr[1:0];

  // credits
  wire       rob_open = |rob_count;
  wire [3:0] bank_open;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : credit
      reg [4:0] count;

      always @(posedge clk) begin
        if (!rst_n)
          count <= 5'd16;
        else
          count <= count + {4'd0, bank_credit[b]} - {4'd0, issue && cmd_to_bank && bank == b};
      end

      assign bank_open[b] = |count;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      rob_count <= 8'd128;
    else
      rob_count <= rob_count + {7'd0, rob_credit} - {7'd0, issue};
  end

  // issue decision
  wire hold = ~rob_open
            | cmd_to_bank & ~bank_open[bank]
            | cmd_to_ext & ext_full
            | cmd_write & table_full
            | cmd_wait & watch_busy;

  assign issue = cmd_valid & ~hold;
  assign alloc = issue & cmd_write;
  assign retire = alloc & cmd_match;
  assign ext_push = issue & cmd_to_ext;

  // a forwarded read needs only a reorder entry, so the write buffer port is known early
  assign forward_read = cmd_valid & cmd_forward & rob_open;

  always @(posedge clk) begin
    if (!rst_n) begin
      rob_index <= 7'd0;
      rotation <= 2'd0;
    end else begin
      if (issue)
        rob_index <= rob_index + 7'd1;
      rotation <= rotation + 2'd1;
    end
  end

  // slot owner
  reg [2:0] owner;

  always @* begin
    if (issue && cmd_forward)
      owner = 3'd4;
    else if (issue && cmd_read && cmd_to_ext)
      owner = 3'd5;
    else if (issue && cmd_read && cmd_to_bank)
      owner = {1'b0, bank};
    else
      owner = {1'b0, rotation};
  end

  // issue register
  always @(posedge clk) begin
    if (!rst_n) begin
      issue_req_valid <= 1'b0;
      issue_owner <= 3'd0;
      issue_alloc_valid <= 1'b0;
      issue_error <= 1'b0;
      issue_forward <= 1'b0;
    end else begin
      issue_req_valid <= issue & cmd_to_bank;
      issue_owner <= owner;
      issue_alloc_valid <= issue;
      issue_error <= issue & cmd_error;
      issue_forward <= forward_read;
    end
  end

  always @(posedge clk) begin
    issue_req_write <= cmd_write;
    issue_req_bank <= bank;
    issue_req_row <= cmd_addr[10:2];
    issue_req_be <= cmd_be;
    issue_req_wdata <= cmd_data;
    issue_req_slot <= free_entry;
    issue_rob <= rob_index;
    issue_alloc_tag <= cmd_tag;
    issue_alloc_op <= cmd_error ? 4'hF : cmd_write ? 4'h2 : 4'h1;
    issue_alloc_status <= cmd_crc_error ? 2'd1 : cmd_error ? 2'd2 : 2'd0;
    issue_alloc_done <= cmd_error | cmd_write;
    issue_alloc_ext <= cmd_read & cmd_to_ext;
  end

endmodule
